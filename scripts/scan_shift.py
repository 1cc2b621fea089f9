import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
SYNCHRONISER = "u_reset_sync"
BENCH = "tests/scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")

# Clock gates have no Liberty function that Yosys can read. The latch is open while CLK is low.
GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout, what):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            print(log.read()[-3000:])
        fail(f"{what} stopped with exit code {result.returncode}, see {log_path}")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 5 and words[0] == "chain":
                if int(words[1]) != len(chains) or words[2] != f"scan_in[{len(chains)}]" \
                        or words[3] != f"scan_out[{len(chains)}]":
                    fail(f"{path} line {number}: chain {len(chains)} expected, found {line.strip()}")
                chains.append({"length": int(words[4]), "flops": []})
            elif len(words) == 1 and chains:
                chains[-1]["flops"].append(words[0].replace("\\", ""))
            else:
                fail(f"{path} line {number} not understood: {line.strip()}")
    if len(chains) != CHAINS:
        fail(f"{path} has {len(chains)} chains, {CHAINS} expected")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


def read_instances(path):
    instances = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                name = match.group(2).lstrip("\\")
                instances[name] = (match.group(1), match.group(3).strip().startswith(")"))
    if not instances:
        fail(f"no instances found in {path}")
    return instances


def module_bodies(path):
    bodies = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
        bodies[match.group(1)] = match.group(2)
    return bodies


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain in a netlist")
    parser.add_argument("--db", required=True, help="OpenROAD database with stitched chains")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt", help="chain order from stitching")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    args = parser.parse_args()

    missing = [tool for tool in ("openroad", "yosys", "verilator") if shutil.which(tool) is None]
    if missing:
        fail(f"missing tools: {' '.join(missing)}")
    for path in (args.db, args.chains, BENCH):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    macros = sorted(glob.glob("tb/macros/*.sv"))
    if not macros:
        fail("no macro models in tb/macros")
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # NETLIST
    netlist = os.path.join(args.out, "vse.v")
    script = os.path.join(args.out, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(args.db)}}}\n")
        handle.write(f"write_verilog {{{os.path.abspath(netlist)}}}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
        os.path.join(args.out, "write_netlist.log"), args.timeout, "openroad")
    if not os.path.isfile(netlist):
        fail(f"openroad wrote no netlist from {args.db}")
    instances = read_instances(netlist)
    masters = {master for master, _ in instances.values()}

    # CELL MODELS
    # Behavioural modules from the kit's Liberty, one flavour set for each suffix in the netlist.
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    suffixes = {match.group(1) for match in (re.search(r"_ASAP7_75t_(SL|L|R)$", name) for name in masters) if match}
    liberty = []
    for suffix in sorted(suffixes):
        for group in LIBERTY_GROUPS:
            found = glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{FLAVOURS[suffix]}_TT_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"{len(found)} Liberty files for {group} {FLAVOURS[suffix]} TT in {library}")
            liberty.extend(found)
    cells = os.path.join(args.out, "cells.v")
    with open(os.path.join(args.out, "cells.ys"), "w") as handle:
        for path in liberty:
            handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write(f"write_verilog -noattr {cells}\n")
    run(["yosys", "-q", "-s", os.path.join(args.out, "cells.ys")], os.path.join(args.out, "cells.log"),
        args.timeout, "yosys")
    bodies = module_bodies(cells)
    for path in macros:
        bodies.update(module_bodies(path))

    hand_models = os.path.join(args.out, "hand_models.v")
    with open(hand_models, "w") as handle:
        for master in sorted(masters - set(bodies)):
            unconnected = all(empty for name, (cell, empty) in instances.items() if cell == master)
            if master.startswith("ICG"):
                handle.write(GATE_MODEL.format(name=master))
            elif unconnected:
                handle.write(f"module {master} ();\nendmodule\n")
            else:
                fail(f"no model for {master}")

    # FLOP COUNT
    flop_masters = {name for name, body in bodies.items() if re.search(r"always @\((pos|neg)edge", body)
                    and not name.startswith("fakeram")}
    flops = {name for name, (master, _) in instances.items() if master in flop_masters}
    scan_flops = {name for name in flops if instances[name][0].startswith("SDF")}
    plain = sorted(flops - scan_flops)
    print(f"SCAN netlist {netlist}: {len(instances)} instances, {len(flops)} flops, "
          f"{len(scan_flops)} scan flops, plain: {' '.join(plain)}")
    if len(plain) != 2 or not all(name.startswith(SYNCHRONISER + ".") for name in plain):
        fail(f"every flop but the two of {SYNCHRONISER} must be a scan flop; plain flops: {' '.join(plain)}")

    # CHAINS
    # Every chain stage inverts when its flop has only QN. The simulation proves each length, and
    # since chains cannot share a flop, lengths that add up to the scan flop count cover them all.
    chains = read_chains(args.chains)
    plusargs = []
    listed = set()
    for index, chain in enumerate(chains):
        inversions = 0
        for name in chain["flops"]:
            if name not in scan_flops:
                fail(f"chain {index}: {name} is not a scan flop of the netlist")
            if name in listed:
                fail(f"chain {index}: {name} is listed twice")
            listed.add(name)
            body = bodies[instances[name][0]]
            if re.search(r"^\s*output\s+QN\s*;", body, re.M) and not re.search(r"^\s*output\s+Q\s*;", body, re.M):
                inversions += 1
        chain["inversions"] = inversions
        plusargs += [f"+length{index}={chain['length']}", f"+invert{index}={inversions % 2}"]
    if len(listed) != len(scan_flops):
        fail(f"the chains hold {len(listed)} flops, the netlist {len(scan_flops)} scan flops")

    # BUILD
    prepared = time.time()
    objects = os.path.join(args.out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", BENCH_TOP, "-Mdir", objects, cells, hand_models, *macros, netlist, BENCH],
        os.path.join(args.out, "verilator.log"), args.timeout, "verilator")
    built = time.time()

    # SHIFT
    run_log = os.path.join(args.out, "scan_shift.log")
    try:
        with open(run_log, "w") as log:
            result = subprocess.run([os.path.join(objects, "V" + BENCH_TOP), *plusargs], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {run_log}")
    with open(run_log) as log:
        lines = [line.rstrip("\n") for line in log if line.startswith("SCAN")]
    for line in lines:
        print(line)
    print(f"SCAN {time.time() - start:.0f} s in all: netlist and models {prepared - start:.0f} s, "
          f"Verilator {built - prepared:.0f} s, shift {time.time() - built:.1f} s; log {run_log}")
    passed = [line for line in lines if re.match(r"^SCAN chain \d+: \d+ flops", line)]
    if result.returncode != 0:
        fail(f"simulation stopped with exit code {result.returncode}")
    if lines[-1:] != ["SCAN PASS"] or len(passed) != CHAINS or any("ERROR" in line for line in lines):
        fail("a chain did not return its pattern")
    print(f"SCAN PASS: {CHAINS} chains of {' '.join(str(chain['length']) for chain in chains)} flops, "
          f"{len(scan_flops)} of {len(flops)} flops on chains")


if __name__ == "__main__":
    main()
