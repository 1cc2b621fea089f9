import argparse
import os
import re
import sys

from liberty import groups, pins, timing_type

EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
CHECKS = {"setup_rising": ("max", "setup"), "hold_rising": ("min", "hold")}
UNTOUCHED = ("min_clock_tree_path", "max_clock_tree_path")


def read_edges(file_name):
    timing = {}
    for line in open(file_name):
        name, edge, side, kind, value = line.split()
        timing[(name, edge, side)] = (kind, None if value == "-" else float(value))
    return timing


# Global cell derates, such as set_timing_derate -early 0.95 -cell_delay
def read_cell_derates(file_name):
    derates = {}
    for line in open(file_name):
        words = line.split()
        if len(words) == 4 and words[0] == "set_timing_derate" and words[3] == "-cell_delay":
            derates[words[1].lstrip("-")] = float(words[2])
    return derates


def main():
    parser = argparse.ArgumentParser(description="A timing model moved to the block's timing with OCV derates.")
    parser.add_argument("nominal", help="the model as write_timing_model wrote it")
    parser.add_argument("edges", help="port timing by edge without the derates")
    parser.add_argument("edges_ocv", help="port timing by edge with the derates")
    parser.add_argument("--derates", required=True, help="the mode's OCV derates")
    parser.add_argument("--arrival", required=True, choices=("early", "late"),
                        help="the clock-to-output arc to carry")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nominal = read_edges(args.edges)
    ocv = read_edges(args.edges_ocv)
    derates = read_cell_derates(args.derates)
    if set(derates) != {"early", "late"}:
        sys.exit(f"VIEWS ERROR: {args.derates} has no global early and late cell derate")
    derate = derates[args.arrival]
    arrival_side = "min" if args.arrival == "early" else "max"
    text = open(args.nominal).read()
    errors = []
    moves = {}

    def measured(timing, name, edge, side, kind):
        found_kind, value = timing.get((name, edge, side), (None, None))
        if found_kind != kind or value is None:
            errors.append(f"no {kind} ({side}, {edge}) measured for {name}")
            return None
        return value

    # ARCS
    # A setup or hold constraint moves by the derates' share at the pin. An output's table is moved to
    # the chosen arrival with derates at the load of the measurement, and its slope to the load is
    # derated like the output's own driver.
    def move_arc(name, kind_of_arc, group):
        def move_table(match):
            table, body = match.group(1), match.group(2)
            edge = EDGES[table]
            if kind_of_arc in CHECKS:
                side, kind = CHECKS[kind_of_arc]
                base = measured(nominal, name, edge, side, kind)
                target = measured(ocv, name, edge, side, kind)
                new = None if None in (base, target) else (lambda value: value + target - base)
            else:
                base = measured(nominal, name, edge, "max", "arrival")
                target = measured(ocv, name, edge, arrival_side, "arrival")
                new = None if None in (base, target) else (lambda value: target + derate * (value - base))
            if new is None:
                return match.group(0)
            values = re.search(r'values\("([^"]*)"\)', body)
            old = [float(value) for value in values.group(1).split(",")]
            moved = [new(value) for value in old]
            key = (kind_of_arc, name, edge)
            moves[key] = max(abs(a - b) for a, b in zip(old, moved))
            joined = ",".join(f"{value:.5f}" for value in moved)
            return match.group(0).replace(values.group(0), f'values("{joined}")')

        return re.sub(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{([^{}]*)\}", move_table, group)

    pieces = []
    position = 0
    counts = {"setup_rising": 0, "hold_rising": 0, "rising_edge": 0}
    for name, start, end in pins(text):
        for match, group_end in groups(text, r"timing\(\)", start, end):
            group = text[match.start():group_end]
            kind_of_arc = timing_type(group)
            if kind_of_arc in UNTOUCHED:
                continue
            if kind_of_arc not in counts:
                errors.append(f"arc {kind_of_arc} of {name} is not handled")
                continue
            counts[kind_of_arc] += 1
            pieces.append(text[position:match.start()])
            pieces.append(move_arc(name, kind_of_arc, group))
            position = group_end
    pieces.append(text[position:])
    text = "".join(pieces)

    text = re.sub(r'comment\s*: "";',
                  f'comment : "{args.arrival} clock-to-output arcs; setup, hold and arrivals with the block\'s OCV '
                  f'derates (cells and nets early {derates["early"]:.2f}, late {derates["late"]:.2f})";', text, count=1)

    if errors:
        for error in errors:
            print(f"VIEWS ERROR: {error}")
        sys.exit(1)
    with open(args.out, "w") as out:
        out.write(text)
    largest = {}
    for (kind_of_arc, name, edge), move in moves.items():
        if move >= largest.get(kind_of_arc, (0.0, ""))[0]:
            largest[kind_of_arc] = (move, f"{name} {edge}")
    print(f"VIEWS: {os.path.basename(args.nominal)} moved to {args.arrival} arrivals and OCV derates: "
          + ", ".join(f"{counts[kind]} {kind} arcs moved by up to {largest[kind][0]:.2f} ps ({largest[kind][1]})"
                      for kind in counts if counts[kind]))


if __name__ == "__main__":
    main()
