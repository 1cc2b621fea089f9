#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

GROUPS = re.compile(r"\b(internal_power|leakage_power)\s*\(")
LEAKAGE = re.compile(r"^\s*cell_leakage_power\s*:.*;\s*$\n?", re.MULTILINE)


def group_end(text, start):
    """Index just past the brace that closes the group whose header starts at start."""
    depth = 0
    index = text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


def strip_power(text):
    kept = []
    position = 0
    count = 0
    for match in GROUPS.finditer(text):
        if match.start() < position:
            continue
        line_start = text.rfind("\n", 0, match.start()) + 1
        end = group_end(text, match.start())
        if text[end:end + 1] == "\n":
            end += 1
        kept.append(text[position:line_start])
        position = end
        count += 1
    kept.append(text[position:])
    stripped, leakage = LEAKAGE.subn("", "".join(kept))
    return stripped, count, leakage


def main():
    parser = argparse.ArgumentParser(description="Copies macro Liberty files without their power tables.")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.liberty:
        source = Path(name)
        text, groups, leakage = strip_power(source.read_text())
        if not groups and not leakage:
            raise SystemExit(f"{source}: no power tables found")
        header = f"/* Written by flow/liberty_nopower.py from {source.name}, without its power tables. */\n"
        (out / source.name).write_text(header + text)
        print(f"{out / source.name}: {groups} power groups and {leakage} leakage figures removed")


if __name__ == "__main__":
    main()
