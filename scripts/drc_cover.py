import argparse
import collections
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

WINDOW_UM = 10.0                   # window size that the drc check states for ASAP7
HALO_UM = 0.7                      # a little over the halo seen around each window
WINDOW_NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")


def fail(message):
    print(f"DRC COVER FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The GDS and the database that the drc check reads, with their checksums
def layout_files(config):
    try:
        with open(config, "rb") as handle:
            files = tomllib.load(handle)["files"]
        paths = {key: files[key] for key in ("gds", "odb")}
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no files.gds and files.odb in {config}: {error}")
    for path in paths.values():
        if "$" in path:
            fail(f"{config} names {path}; give it without variables")
        if not os.path.isfile(path):
            fail(f"{path} of {config} does not exist")
    return {path: sha256(path) for path in paths.values()}


# A run counts only when every layout file that it names is the one on disk now
def same_layout(report, layout):
    inputs = report.get("inputs", {})
    return all(inputs.get(path) == checksum for path, checksum in layout.items())


# Which grid window a window GDS of the check holds
# The check writes each window as a flat GDS of every shape and whole cell that touches the window
# and a halo of about 0.6 um, and names neither its place nor its index. Shapes therefore reach out
# of the window by up to a cell's width, so the window is the one whose halo box every shape but a
# few stray cells touches, looked for around the densest spot, and a window that no box fits
# clearly is an error rather than a guess.
def window_place(path, columns, rows, pitch_x, pitch_y, database):
    layout = database.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    boxes = []
    for index in layout.layer_indexes():
        for shape in tops[0].shapes(index).each():
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        fail(f"{path} holds no shapes")

    density = collections.Counter(
        (int((left + right) / 2 // pitch_x), int((bottom + top) / 2 // pitch_y)) for left, bottom, right, top in boxes)
    peak_column, peak_row = density.most_common(1)[0][0]
    away = {}
    for column in range(max(0, peak_column - 1), min(columns, peak_column + 2)):
        for row in range(max(0, peak_row - 1), min(rows, peak_row + 2)):
            west, south = column * pitch_x - HALO_UM, row * pitch_y - HALO_UM
            east, north = (column + 1) * pitch_x + HALO_UM, (row + 1) * pitch_y + HALO_UM
            away[(column, row)] = sum(1 for left, bottom, right, top in boxes
                                      if right < west or left > east or top < south or bottom > north)
    ranked = sorted(away, key=away.get)
    best = away[ranked[0]]
    if 2 * best > len(boxes) or (len(ranked) > 1 and away[ranked[1]] < 4 * best + 10):
        fail(f"{path} fits no single window: shapes outside each halo box {away}")
    return ranked[0]


def die_size(path, database):
    layout = database.Layout()
    layout.read(str(path))
    box = layout.top_cell().dbbox()
    return box.width(), box.height()


def read_report(folder):
    path = Path(folder) / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read: {error}")


# One finished run of the drc check: its windows and its markers with their places
def read_run(folder, report, database):
    try:
        check = report["checks"]["drc"]
        status = check["status"]
        items = check["items"]
        notes = check.get("notes", [])
    except (KeyError, TypeError) as error:
        fail(f"{folder}/report.json has no drc result: {error}")
    failed = [item for item in items if item.get("status") != "pass"]
    markers = [item for item in failed if item.get("name", "").startswith("rule/")]
    others = [item for item in failed if not item.get("name", "").startswith("rule/")]
    if status not in ("pass", "fail") or others or (status == "fail" and not markers):
        reasons = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in others) or f"status {status}"
        fail(f"drc in {folder} did not judge the GDS: {reasons}")

    counts = None
    for note in notes:
        match = WINDOW_NOTE.search(note)
        if match:
            counts = int(match.group(1)), int(match.group(2))
    if counts is None:
        fail(f"{folder}/report.json states no window count")
    files = sorted((Path(folder) / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    if len(files) != counts[0]:
        fail(f"{folder}/drc holds {len(files)} window files, its report {counts[0]} windows")

    # Window grid
    # The count in the report fixes the grid: windows of about 10 um, spread evenly over the die.
    width, height = die_size(files[0], database)
    columns = math.ceil(round(width, 3) / WINDOW_UM)
    rows = math.ceil(round(height, 3) / WINDOW_UM)
    if columns * rows != counts[1]:
        fail(f"a die of {width} x {height} um is {columns} x {rows} windows, its report says {counts[1]}")
    places = [window_place(path, columns, rows, width / columns, height / rows, database) for path in files]
    if len(set(places)) != len(places):
        fail(f"{folder}/drc places two windows at one spot")

    places_by_rule = collections.defaultdict(list)
    if markers:
        violations = Path(folder) / "drc" / "violations.txt"
        try:
            for line in violations.read_text().splitlines():
                words = line.split()
                if words:
                    places_by_rule[words[0]].append(" ".join(words[1:]))
        except OSError as error:
            fail(f"{violations} can't be read: {error}")
    found = []
    for item in markers:
        rule = item["name"].split("/", 1)[1]
        found.append({"rule": rule, "text": item.get("text", ""), "places": places_by_rule.get(rule, [])})

    return {"total": counts[1], "columns": columns, "rows": rows, "width_um": width, "height_um": height,
            "windows": sorted(places), "markers": found}


def run_seed(config, seed, folder, cores, log_path):
    command = ["signoff", "run", config, "--only", "drc", "--seed", str(seed), "--out", str(folder),
               "-j", str(cores)]
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            fail("missing tool: signoff")
        _, status, usage = os.wait4(process.pid, 0)
    seconds = time.monotonic() - start
    code = os.waitstatus_to_exitcode(status)
    lines = Path(log_path).read_text().splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("SIGNOFF ")), "no verdict")
    # ru_maxrss of a reaped tree is its largest single process, in kB on Linux
    return code, verdict, seconds, usage.ru_maxrss / 1024 / 1024


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--seeds", type=int, default=120, help="draws allowed before the target counts as missed")
    parser.add_argument("--share", type=float, default=0.9)
    parser.add_argument("--with", dest="earlier", action="append", default=[],
                        help="a finished run folder whose windows count too, if it judged the same layout")
    parser.add_argument("--reuse", action="store_true", help="keep a seed's earlier run of the same layout")
    parser.add_argument("--runs", default="build/signoff")
    parser.add_argument("--out", default="build/drc_cover")
    parser.add_argument("-j", dest="cores", type=int, default=2)
    arguments = parser.parse_args()

    try:
        import klayout.db as database
    except ImportError:
        fail("missing Python module: klayout")
    layout = layout_files(arguments.config)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("summary.json", "windows.txt", "map.txt", "markers.txt"):
        (out / stale).unlink(missing_ok=True)

    # EARLIER RUNS
    draws = []
    union = set()
    for folder in arguments.earlier:
        report = read_report(folder)
        if "drc" not in report.get("checks", {}) or not same_layout(report, layout):
            print(f"DRC COVER skip {folder}: no drc run on this GDS and database")
            continue
        run = read_run(folder, report, database)
        union |= set(run["windows"])
        draws.append({"name": folder, "seed": None, "seconds": None, "peak_gb": None, **run})
        print(f"DRC COVER {folder}: {len(run['windows'])} windows, union {len(union)} of {run['total']}")

    # SEED DRAWS
    total = draws[0]["total"] if draws else None
    seed = arguments.first_seed
    while total is None or len(union) < arguments.share * total:
        if seed >= arguments.first_seed + arguments.seeds:
            break
        folder = Path(arguments.runs) / f"drc_{seed}"
        reused = False
        if arguments.reuse and (folder / "report.json").is_file():
            report = read_report(folder)
            reused = "drc" in report.get("checks", {}) and same_layout(report, layout)
        if reused:
            code, seconds, peak = None, None, None
        else:
            code, verdict, seconds, peak = run_seed(arguments.config, seed, folder, arguments.cores,
                                                    out / f"seed_{seed}.log")
            if code not in (0, 1):
                fail(f"seed {seed}: signoff exit code {code}, {verdict} (log {out}/seed_{seed}.log)")
            report = read_report(folder)
            if not same_layout(report, layout):
                fail(f"seed {seed} judged another GDS or database than {', '.join(layout)}")
        run = read_run(folder, report, database)
        if total is not None and run["total"] != total:
            fail(f"seed {seed} splits the die into {run['total']} windows, earlier runs into {total}")
        total = run["total"]

        # A marker does not end the draws, so that one pass finds every marker of the die.
        if code == 1 and not run["markers"]:
            fail(f"seed {seed}: {verdict}, with no marker in its report")

        overlap = len(union & set(run["windows"]))
        union |= set(run["windows"])
        draws.append({"name": str(folder), "seed": seed, "seconds": seconds, "peak_gb": peak, **run})
        spent = "reused" if reused else f"{seconds:.0f} s, peak {peak:.2f} GB"
        print(f"DRC COVER seed {seed}: {len(run['windows'])} windows, {overlap} judged before, "
              f"union {len(union)} of {total} ({100 * len(union) / total:.1f}%), "
              f"{sum(len(marker['places']) for marker in run['markers'])} markers, {spent}")
        seed += 1

    # RECORD
    if not draws:
        fail("no run was read")
    last = draws[-1]
    columns, rows = last["columns"], last["rows"]
    seen = collections.Counter(place for draw in draws for place in draw["windows"])
    with open(out / "windows.txt", "w") as handle:
        handle.write(f"# column row draws; {columns} x {rows} windows of {last['width_um'] / columns:.3f} x "
                     f"{last['height_um'] / rows:.3f} um from the southwest corner\n")
        for column, row in sorted(seen):
            handle.write(f"{column} {row} {seen[(column, row)]}\n")
    grid = ["".join("#" if (column, row) in union else "." for column in range(columns))
            for row in reversed(range(rows))]
    (out / "map.txt").write_text("\n".join(grid) + "\n")
    markers = [(draw["name"], marker) for draw in draws for marker in draw["markers"]]
    with open(out / "markers.txt", "w") as handle:
        for name, marker in markers:
            for place in marker["places"] or ["(no place in violations.txt)"]:
                handle.write(f"{marker['rule']} {place} {name}\n")
    summary = {"config": arguments.config, "layout": layout, "windows": total, "union": len(union),
               "share": len(union) / total,
               "draws": [{key: draw[key] for key in ("name", "seed", "seconds", "peak_gb", "markers")}
                         | {"windows": draw["windows"]} for draw in draws]}
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")

    # VERDICT
    share = 100 * len(union) / total
    for name, marker in markers:
        print(f"DRC COVER MARKER {marker['rule']} in {name}: {marker['text']}")
    if markers:
        fail(f"{len(markers)} broken rules over {len(draws)} draws; places in {out}/markers.txt")
    if len(union) < arguments.share * total:
        fail(f"{len(draws)} draws judged {len(union)} of {total} windows ({share:.1f}%), "
             f"under {100 * arguments.share:.0f}%")
    print(f"DRC COVER PASS: {len(draws)} draws judged {len(union)} of {total} windows ({share:.1f}%), no marker")


if __name__ == "__main__":
    main()
