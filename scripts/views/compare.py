import argparse
import sys

KINDS = ("setup", "hold", "arrival")


def read_timing(file_name):
    timing = {}
    for line in open(file_name):
        name, side, kind, value = line.split()
        timing[(name, side)] = (kind, None if value == "-" else float(value))
    return timing


def main():
    parser = argparse.ArgumentParser(description="Timing views against the block's own timing at one corner.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed (ps)")
    parser.add_argument("--arrival", required=True, choices=("early", "late"),
                        help="the clock-to-output arc that the models carry")
    parser.add_argument("--mode", nargs=4, action="append", required=True,
                        metavar=("NAME", "MODEL", "BLOCK", "BLOCK_OCV"),
                        help="port timing of the model, of the block and of the block with OCV")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    other = "late" if args.arrival == "early" else "early"
    unjudged_side = "max" if args.arrival == "early" else "min"
    lines = [f"Timing views against the netlist and SPEF at the {args.corner} corner, written by scripts/views/compare.py",
             "",
             f"The models carry the OCV derates and the {args.arrival} clock-to-output arc. The limit is {args.limit:.1f} ps",
             f"on setup, hold and {args.arrival} arrival against the block with its derates. The {other} arrival is",
             "not in the models, so it is listed for reference and not judged.",
             "",
             f"{'mode':<6} {'side':<4} {'kind':<8} {'ports':>5} {'largest':>9}  {'port':<22} {'OCV share':>9}  judged"]
    errors = []
    for mode, model_file, block_file, ocv_file in args.mode:
        model = read_timing(model_file)
        block = read_timing(block_file)
        ocv = read_timing(ocv_file)
        if set(model) != set(block):
            errors.append(f"{mode}: the model and the block list different ports")
        worst = {}
        unjudged = 0
        for key, (kind, value) in sorted(block.items()):
            if kind not in KINDS:
                unjudged += 1
                continue
            model_kind, model_value = model.get(key, (None, None))
            if model_kind != kind or model_value is None:
                errors.append(f"{mode}: the model has no {kind} for {key[0]} ({key[1]})")
                continue
            if ocv.get(key, (None, None))[0] != kind:
                errors.append(f"{mode}: the block with OCV has no {kind} for {key[0]} ({key[1]})")
                continue
            difference = model_value - ocv[key][1]
            share = abs(ocv[key][1] - value)
            group = (key[1], kind)
            count, largest, port, largest_share = worst.get(group, (0, 0.0, "", 0.0))
            if abs(difference) >= abs(largest):
                largest, port = difference, key[0]
            worst[group] = (count + 1, largest, port, max(largest_share, share))
            if not (key[1] == unjudged_side and kind == "arrival") and abs(difference) > args.limit:
                errors.append(f"{mode}: {key[0]} {kind} ({key[1]}) differs by {difference:+.2f} ps")
        for (side, kind), (count, largest, port, share) in sorted(worst.items()):
            judged = "no" if (side, kind) == (unjudged_side, "arrival") else "yes"
            lines.append(f"{mode:<6} {side:<4} {kind:<8} {count:>5} {largest:>+9.2f}  {port:<22} {share:>9.2f}  {judged}")
        lines.append(f"{mode:<6} {unjudged} port sides timed by a path delay or not at all")

    lines.append("")
    lines.extend(f"VIEWS ERROR: {error}" for error in errors)
    lines.append(f"VIEWS {'FAIL' if errors else 'PASS'}: {args.corner} corner")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
