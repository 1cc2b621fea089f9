import argparse
import os
import re
import subprocess
import sys
from collections import Counter

SLVT_LIMIT = 0.28                  # the specification's leakage bar, as a share of standard cells
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = (("TAPCELL", "tap"), ("FILLER", "fill"), ("DECAP", "decap"))
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")


def fail(message):
    print(f"VT FAIL: {message}")
    sys.exit(1)


def masters_from_db(path, timeout):
    try:
        import odb
    except ImportError:
        # Plain Python has no odb, so the script runs itself again inside OpenROAD.
        command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-python", "-exit", *sys.argv]
        try:
            result = subprocess.run(command, timeout=timeout)
        except FileNotFoundError:
            fail("missing tool: openroad")
        except subprocess.TimeoutExpired:
            fail(f"openroad ran past {timeout} s on {path}")
        if result.returncode != 0:
            fail(f"openroad exit code {result.returncode} on {path}")
        sys.exit(0)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    masters = []
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        masters.append("BLOCK " + master.getName() if master.isBlock() else master.getName())
    return masters


# One master a line, as "name" or "count name"
def masters_from_list(path):
    masters = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 1:
                masters.append(words[0])
            elif len(words) == 2 and words[0].isdigit():
                masters.extend([words[1]] * int(words[0]))
            elif words:
                fail(f"{path} line {number} not understood: {line.strip()}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="share of SLVT, LVT and RVT standard cells")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="OpenROAD database")
    source.add_argument("--cells", help="cell list, one master a line")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for OpenROAD")
    args = parser.parse_args()

    path = args.db or args.cells
    if not os.path.isfile(path):
        fail(f"{path} not found")
    masters = masters_from_db(path, args.timeout) if args.db else masters_from_list(path)

    # CLASSIFY
    flavours = Counter()
    physical = Counter()
    macros = 0
    unknown = Counter()
    for name in masters:
        if name.startswith("BLOCK ") or name.startswith("fakeram"):
            macros += 1
            continue
        kind = next((kind for prefix, kind in PHYSICAL if name.startswith(prefix)), None)
        if kind:
            physical[kind] += 1
            continue
        match = CELL_NAME.match(name)
        if match:
            flavours[FLAVOURS[match.group(1)]] += 1
        else:
            unknown[name] += 1
    if unknown:
        fail(f"{sum(unknown.values())} instances of masters with no known flavour: {', '.join(sorted(unknown))}")
    cells = sum(flavours.values())
    if cells == 0:
        fail(f"no standard cells in {path}")

    # REPORT
    print(f"VT {path}")
    print(f"VT {cells} standard cells, without {physical['tap']} tap, {physical['fill']} fill "
          f"and {physical['decap']} decap cells and {macros} macros")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"VT {flavour:4} {flavours[flavour]:7} cells {100.0 * flavours[flavour] / cells:6.2f}%")
    share = flavours["SLVT"] / cells
    if share > SLVT_LIMIT:
        fail(f"SLVT share {100.0 * share:.2f}% is over {100.0 * SLVT_LIMIT:.0f}%")
    print(f"VT PASS: SLVT share {100.0 * share:.2f}% within {100.0 * SLVT_LIMIT:.0f}%")


if __name__ == "__main__":
    main()
