"""Wall time and peak memory of each flow step, from the logs of one flow build."""
import argparse
import pathlib
import re
import sys

PATTERN = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\. CPU time: user ([\d.]+) sys ([\d.]+) "
                     r"\((\d+)%\)\. Peak memory: (\d+)KB\.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", default="build/flow/logs/asap7/vse/base")
    args = parser.parse_args()

    logs = sorted(pathlib.Path(args.logs).glob("[1-6]_*.log"))
    if not logs:
        sys.exit(f"stage_times: no flow logs in {args.logs}")
    print(f"{'step':28} {'wall':>10} {'CPU':>10} {'peak GB':>8}")
    total = 0.0
    for log in logs:
        found = PATTERN.findall(log.read_text(errors="replace"))
        if not found:
            print(f"{log.stem:28} {'no timing line':>30}")
            continue
        hours, minutes, seconds, user, system, _, peak = found[-1]
        wall = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
        total += wall
        print(f"{log.stem:28} {wall:9.0f}s {float(user) + float(system):9.0f}s {int(peak) / 1048576:8.1f}")
    print(f"{'total':28} {total:9.0f}s")


if __name__ == "__main__":
    main()
