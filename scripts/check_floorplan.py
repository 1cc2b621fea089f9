import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # Plain Python has no odb, so the script runs itself again inside OpenROAD.
    os.execvp("openroad", ["openroad", "-no_splash", "-python", "-exit", *sys.argv])

BUFFER_CHANNEL_UM = 17.0
MEMORY_CHANNEL_UM = 30.0
CHANNEL_TOLERANCE_UM = 0.2
# Set at RTL freeze by 52% utilization of the synthesised netlist, macros included
FROZEN_DIE = (230.364, 287.820)
FROZEN_DIE_AREA = (66303.0, 66304.0)
MAX_PLACED_UTILISATION = 0.75       # taps, repair and the clock tree still come on top
FLUSH_UM = 2.2                      # a macro this close to an edge leaves no row beside it
CHAIN_COUNT = 8
SIGNAL_TOP_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
DEFAULT_CHAINS = "build/flow/scan_chains.txt"


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"FAIL: {message}")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^export\s+(\w+)\s*\??=\s*(.*)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def find_macros(block, master, pattern, count, check):
    found = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != master:
            continue
        match = re.search(pattern, inst.getName())
        if match:
            index = int(match.group(1)) if match.groups() else 0
            found.append((index, inst))
    check.expect(len(found) == count, f"{count} {master} expected, {len(found)} found")
    return [inst for _, inst in sorted(found, key=lambda entry: entry[0])]


def check_outline(block, settings, check):
    die = box_microns(block, block.getDieArea())
    core = box_microns(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    row_height = microns(block, block.getRows()[0].getSite().getHeight())
    check.expect(abs(height - width * 1.25) <= row_height + 1e-6,
                 f"outline {width:.2f} x {height:.2f} um is not 4:5")
    settings_die = (float(settings.get("VSE_DIE_WIDTH", "0")), float(settings.get("VSE_DIE_HEIGHT", "0")))
    check.expect(settings_die == FROZEN_DIE,
                 f"the settings give a die of {settings_die[0]} x {settings_die[1]} um, not the frozen "
                 f"{FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")
    check.expect(abs(width - FROZEN_DIE[0]) < 0.001 and abs(height - FROZEN_DIE[1]) < 0.001,
                 f"die {width:.3f} x {height:.3f} um is not the frozen {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")
    check.expect(FROZEN_DIE_AREA[0] <= width * height <= FROZEN_DIE_AREA[1],
                 f"die area {width * height:.1f} um2 is outside {FROZEN_DIE_AREA[0]:.0f} to {FROZEN_DIE_AREA[1]:.0f} um2")

    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            # Fill and decap fill the free rows of a routed block; like sign-off, the share counts
            # cells, taps and macros only.
            continue
        else:
            cell_area += area
    utilisation = (cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1]))
    print(f"utilisation {100 * utilisation:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    check.expect(utilisation <= MAX_PLACED_UTILISATION,
                 f"utilisation {100 * utilisation:.1f}% is over {100 * MAX_PLACED_UTILISATION:.0f}%")
    return die, core


def check_macros(block, core, check):
    buffers = find_macros(block, "fakeram7_2048x39", r"u_half(\d+)[./]u_macro$", 2, check)
    memories = find_macros(block, "fakeram7_256x256", r"g_line_mem\\?\[(\d+)\\?\][./]u_ram[./]u_macro$", 6, check)
    matrix = find_macros(block, "fakeram7_64x256", r"u_matrix_ram[./]u_macro$", 1, check)
    if len(buffers) != 2 or len(memories) != 6 or len(matrix) != 1:
        return None
    flush = FLUSH_UM

    def box(inst):
        return box_microns(block, inst.getBBox())

    def orient(inst):
        return inst.getOrient()

    check.expect(orient(buffers[0]) == "MY" and box(buffers[0])[0] <= core[0] + 1e-6,
                 "line buffer half 0 must sit on the west edge, mirrored (MY)")
    check.expect(orient(buffers[1]) == "R0", "line buffer half 1 must face west (R0)")
    for inst in buffers:
        check.expect(core[3] - box(inst)[3] < flush, f"{inst.getName()} must reach the top edge")
    channel = box(buffers[1])[0] - box(buffers[0])[2]
    check.expect(abs(channel - BUFFER_CHANNEL_UM) <= CHANNEL_TOLERANCE_UM,
                 f"line-buffer channel {channel:.2f} um, not {BUFFER_CHANNEL_UM}")

    for index, inst in enumerate(memories):
        inner = index < 3
        check.expect(orient(inst) == ("MY" if inner else "R0"),
                     f"{inst.getName()} must face {'east (MY)' if inner else 'west (R0)'}")
        if not inner:
            check.expect(core[2] - box(inst)[2] < flush, f"{inst.getName()} must sit on the east edge")
            channel = box(inst)[0] - box(memories[index - 3])[2]
            check.expect(abs(channel - MEMORY_CHANNEL_UM) <= CHANNEL_TOLERANCE_UM,
                         f"line-memory channel {channel:.2f} um, not {MEMORY_CHANNEL_UM}")
    check.expect(orient(matrix[0]) == "MY" and box(matrix[0])[0] - box(buffers[1])[2] < 10.0,
                 "the matrix memory must sit beside the line buffers and face east (MY)")
    check.expect(core[3] - box(matrix[0])[3] < flush, "the matrix memory must reach the top edge")
    outer = sorted((box(inst) for inst in memories[3:]), key=lambda b: b[1])
    gaps = [(outer[i][3], outer[i + 1][1]) for i in range(2) if outer[i + 1][1] - outer[i][3] > 10.0]
    check.expect(len(gaps) == 1, "the east line-memory column must leave one gap")
    return gaps[0] if gaps else None


def check_keepouts(block, settings, check):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x0, y0, x1, y1 = box_microns(block, inst.getBBox())
            zones.append((inst.getName(), x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_microns(block, inst.getBBox())
        for name, zx0, zy0, zx1, zy1 in zones:
            if x0 < zx1 - 1e-6 and zx0 < x1 - 1e-6 and y0 < zy1 - 1e-6 and zy0 < y1 - 1e-6:
                intruders += 1
                if intruders <= 5:
                    print(f"  {inst.getName()} lies in the keep-out of {name}")
                break
    check.expect(intruders == 0, f"{intruders} cells inside macro keep-outs")


def pin_box(block, bterm):
    boxes = [box_microns(block, shape) for pin in bterm.getBPins() for shape in pin.getBoxes()]
    return boxes[0] if boxes else None


def check_pins(block, die, gap, check):
    west, south, east = die[0], die[1], die[2]
    misplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
            check.expect(layers == {SUPPLY_PIN_LAYER}, f"supply pin {name} on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
            continue
        box = pin_box(block, bterm)
        if box is None:
            misplaced.append(f"{name} is not placed")
            continue
        if name.startswith("s_axis_"):
            ok = box[0] <= west + 1e-6
        elif name.startswith("m_axis_"):
            ok = box[2] >= east - 1e-6 and (gap is None or gap[0] <= box[1] and box[3] <= gap[1])
        elif name in ("clk_core", "rst_core_n"):
            ok = box[1] <= south + 1e-6 and box[0] - west < 10.0
        elif name.startswith("status_") or name.startswith("scan_"):
            ok = box[1] <= south + 1e-6
        else:
            ok = False
        if not ok:
            misplaced.append(f"{name} at {box[0]:.2f} {box[1]:.2f}")
    for entry in misplaced[:10]:
        print(f"  {entry}")
    check.expect(not misplaced, f"{len(misplaced)} pins off their edge")


def check_layers(block, settings, check):
    check.expect(settings.get("MAX_ROUTING_LAYER") == SIGNAL_TOP_LAYER,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {SIGNAL_TOP_LAYER}")
    top = block.getTech().findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > top:
                    high.add(bterm.getName())
    check.expect(not high, f"signals above {SIGNAL_TOP_LAYER}: {sorted(high)[:5]}")


def driver_through_buffers(net):
    """The first driver of a net that is not a buffer, or the port that feeds it."""
    for _ in range(64):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return ports[0] if ports else None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith("BUF"):
            return drivers[0]
        net = inst.findITerm("A").getNet()
    return None


def check_chains(block, path, check):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append({"in": words[2], "out": words[3], "flops": []})
            else:
                chains[-1]["flops"].append(words[0])
    check.expect(len(chains) == CHAIN_COUNT, f"{len(chains)} chains, not {CHAIN_COUNT}")
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"chain lengths {lengths}")
    check.expect(lengths and max(lengths) - min(lengths) <= 1, "chains are not balanced")

    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    listed = [name for chain in chains for name in chain["flops"]]
    check.expect(len(listed) == len(set(listed)), "a flop is listed twice")
    check.expect(set(listed) == scan_flops, f"{len(scan_flops ^ set(listed))} scan flops missing from the chains or unknown")
    check.expect(not any("u_reset_sync" in name for name in listed), "a synchroniser flop is in a chain")
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("DFF") and "u_reset_sync" not in inst.getName()]
    check.expect(not plain, f"{len(plain)} plain flops outside the synchroniser")

    broken = []
    for chain in chains:
        previous = chain["in"]
        for name in chain["flops"]:
            inst = block.findInst(name)
            if inst is None or inst.findITerm("SI") is None:
                broken.append(f"{name} is missing or no scan flop")
                break
            source = driver_through_buffers(inst.findITerm("SI").getNet())
            expected = previous
            actual = source if isinstance(source, str) or source is None else source.getInst().getName()
            if actual != expected:
                broken.append(f"{name}: SI from {actual}, expected {expected}")
            if driver_through_buffers(inst.findITerm("SE").getNet()) != "scan_en":
                broken.append(f"{name}: SE is not on scan_en")
            previous = name
        port = block.findBTerm(chain["out"])
        source = driver_through_buffers(port.getNet()) if port else None
        actual = source.getInst().getName() if source is not None and not isinstance(source, str) else source
        if actual != previous:
            broken.append(f"{chain['out']} from {actual}, expected {previous}")
    for entry in broken[:10]:
        print(f"  {entry}")
    check.expect(not broken, f"{len(broken)} breaks in the scan chains")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed vse database and the flow settings to the floorplan and scan targets.")
    parser.add_argument("database", nargs="?", help="placed .odb")
    parser.add_argument("--db", help="placed .odb")
    parser.add_argument("--def", dest="def_file", help="a DEF in place of the database, with --lef")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--chains", help="chain order written by the stitching step")
    args = parser.parse_args()
    args.db = args.db or args.database
    if args.chains is None and args.db and os.path.exists(DEFAULT_CHAINS):
        args.chains = DEFAULT_CHAINS

    database = odb.dbDatabase.create()
    if args.db:
        database = odb.read_db(database, args.db)
    else:
        for lef in args.lef:
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), args.def_file)
    block = database.getChip().getBlock()
    settings = read_settings(args.config)
    check = Checker()

    die, core = check_outline(block, settings, check)
    gap = check_macros(block, core, check)
    check_keepouts(block, settings, check)
    check_pins(block, die, gap, check)
    check_layers(block, settings, check)
    if args.chains:
        check_chains(block, args.chains, check)

    print(f"{check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
