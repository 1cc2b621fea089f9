import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Constraints for writing and reading back the timing views.")
    parser.add_argument("source", help="the mode's SDC")
    parser.add_argument("target", help="the SDC to write")
    parser.add_argument("--derates", required=True, help="file that takes the OCV derates")
    args = parser.parse_args()

    kept = []
    derates = []
    counts = {"driving cells": 0, "port budgets": 0, "derates": 0}
    for line in open(args.source).read().replace("\\\n", " ").split("\n"):
        words = line.split()
        command = words[0] if words else ""

        # DRIVING CELLS
        # The timing model would count the clock port's driving cell into every arc, and a data port's
        # into its setup and hold, so the top supplies its own drivers.
        if command == "set_driving_cell":
            counts["driving cells"] += 1
            continue

        # PORT BUDGETS
        # The model takes no port delays. The budgets refer to the mean clock arrival by a reference pin,
        # which can't be replaced later in the session, so they are left out and each port is measured
        # at zero delay.
        if "$outside" in line or line.startswith("set outside") or (command == "source" and line.endswith("sdc.tcl")):
            counts["port budgets"] += 1
            continue

        # DERATES
        # write_timing_model ignores set_timing_derate, so the derates go to a file of their own. The
        # model is written nominal and then moved to the block's timing with them (derate_model.py).
        if command == "set_timing_derate":
            counts["derates"] += 1
            derates.append(line)
            continue

        kept.append(line)

    if counts["port budgets"] == 0 or counts["derates"] == 0:
        sys.exit(f"VIEWS ERROR: {args.source} has no port budgets or no derates to take out")
    with open(args.target, "w") as out:
        out.write("\n".join(kept) + "\n")
    with open(args.derates, "w") as out:
        out.write("\n".join(derates) + "\n")
    print(f"VIEWS: {args.target} from {args.source} without "
          + ", ".join(f"{count} {what}" for what, count in counts.items()))


if __name__ == "__main__":
    main()
