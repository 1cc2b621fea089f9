"""Worst setup slack of each interface of the block, from the path list of the sign-off command's timing.

Reads the sta.tsv that the sign-off run writes for one mode and corner (for example
build/signoff/vse/timing/func/SS/sta.tsv) and prints, for each interface of the integration notes, the
worst setup slack among the listed paths that start or end at one of its ports. It fails if the file has
no slack rows or an interface has no path in it.
"""
import argparse
import re
import sys

INTERFACES = [
    ("source stream inputs", re.compile(r"s_axis_(tdata|tuser)\[\d+\]$|s_axis_(tlast|tvalid)$"), "start"),
    ("s_axis_tready", re.compile(r"s_axis_tready$"), "end"),
    ("m_axis_tready", re.compile(r"m_axis_tready$"), "start"),
    ("subpixel stream outputs", re.compile(r"m_axis_(tdata|tuser)\[\d+\]$|m_axis_(tlast|tvalid)$"), "end"),
    ("status outputs", re.compile(r"status_\w+(\[\d+\])?$"), "end"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    args = parser.parse_args()

    worst = {}
    rows = 0
    with open(args.tsv, errors="replace") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"port_slacks: unparsed slack row: {line.strip()}")
            rows += 1
            if fields[1] != "max":
                continue
            slack, end, start = float(fields[4]), fields[5], fields[6]
            for name, pattern, side in INTERFACES:
                port = start if side == "start" else end
                if pattern.match(port) and (name not in worst or slack < worst[name][0]):
                    worst[name] = (slack, port)
    if not rows:
        sys.exit(f"port_slacks: no slack rows in {args.tsv}")
    missing = [name for name, _, _ in INTERFACES if name not in worst]
    for name, _, _ in INTERFACES:
        if name in worst:
            slack, port = worst[name]
            print(f"{name:26} {slack * 1000:8.1f} ps  {port}")
    if missing:
        sys.exit(f"port_slacks: no path listed for {', '.join(missing)}")


if __name__ == "__main__":
    main()
