import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

KIT_SEQUENTIAL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_GATE = "ICGx1_ASAP7_75t_R"
GATE = "ICGx1_ASAP7_75t_L"
BENCH_TOP = "vse_tb"
PROBE = ["tests/workload/vse_accum_probe.sv", "tests/workload/vse_accum_probe_bind.sv"]
CONFIG = "signoff/vse.toml"
COUNTS = ["active_cycles", "output_beats", "four_lane_cycles", "rewrite_cycles", "collision_cycles",
          "stall_cycles", "pixel_slots", "upstep_slots", "line_end_slots", "outside_slots", "off_line_slots",
          "zero_weight_slots", "dropped_slots", "unexplained_slots"]


def fail(message):
    print(f"WORKLOAD FAIL: {message}")
    sys.exit(1)


# The LVT gate has no Verilog in the kit, so the RVT cell is copied under the LVT name together
# with the latch primitive it uses. Both cells have the same function.
def write_gate_model(path):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_SEQUENTIAL)
    if not os.path.isfile(kit):
        fail(f"kit cell Verilog {kit} not found")
    with open(kit) as handle:
        text = handle.read()
    primitive = re.search(r"^primitive altos_latch \(.*?^endprimitive", text, re.M | re.S)
    module = re.search(rf"^module {KIT_GATE} \(.*?^endmodule", text, re.M | re.S)
    if not primitive or not module:
        fail(f"{KIT_GATE} or its latch primitive not found in {kit}")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write(primitive.group(0) + "\n\n")
        handle.write(module.group(0).replace(KIT_GATE, GATE) + "\n")


def run_logged(command, log_path, timeout, what):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {timeout} s, see {log_path}")
    with open(log_path, errors="replace") as log:
        return result.returncode, [line.rstrip("\n") for line in log]


def main():
    parser = argparse.ArgumentParser(description="register-file figures of the sustained workload on the RTL")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    parser.add_argument("--rtl", help="folder that replaces the folder of every design file")
    parser.add_argument("--out", default="build/checks/workload")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for the run")
    args = parser.parse_args()

    # INPUTS
    if shutil.which("verilator") is None:
        fail("verilator not found")
    if not os.path.isfile(args.design) or not os.path.isfile(CONFIG):
        fail(f"{args.design} or {CONFIG} not found; run from the project root")
    with open(args.design) as handle:
        design = json.load(handle)
    with open(CONFIG, "rb") as handle:
        config = tomllib.load(handle)

    files = design["files"]
    if args.rtl:
        files = [os.path.join(args.rtl, os.path.basename(name)) for name in files]
    macros = {entry["name"]: entry.get("model", []) for entry in config.get("macro", [])}
    if sorted(macros) != sorted(design["macros"]) or not all(macros.values()):
        fail(f"{CONFIG} models {sorted(macros)}, {args.design} lists {sorted(design['macros'])}")
    models = [model for name in design["macros"] for model in macros[name]]
    bench = design["bench"]["files"]
    for name in files + models + bench + PROBE:
        if not os.path.isfile(name):
            fail(f"{name} not found")

    workload = [entry for entry in design["bench"]["plusargs"] if entry.split()[0] == "+test=workload"]
    if len(workload) != 1:
        fail(f"{args.design} lists {len(workload)} runs with +test=workload")
    plusargs = workload[0].split()

    os.makedirs(args.out, exist_ok=True)
    gate_model = os.path.join(args.out, f"{GATE}.v")
    write_gate_model(gate_model)

    # BUILD
    # The model runs on one thread and its C++ builds with two jobs, to leave the
    # machine to the flow.
    start = time.time()
    build = os.path.join(args.out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-sv", "--threads", "1", "-j", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", BENCH_TOP, "-Mdir", build,
               gate_model, *files, *models, *bench, *PROBE]
    build_log = os.path.join(args.out, "build.log")
    status, lines = run_logged(command, build_log, args.timeout, "verilator")
    if status != 0:
        errors = [line for line in lines if line.startswith("%Error")]
        for line in errors[:5]:
            print(line)
        if any(any(name in line for name in PROBE) for line in errors):
            fail(f"the probe did not attach to the design, see {build_log}")
        fail(f"verilator stopped with exit code {status}, see {build_log}")

    # RUN
    run_log = os.path.join(args.out, "workload.log")
    status, lines = run_logged([os.path.join(build, f"V{BENCH_TOP}"), *plusargs], run_log, args.timeout,
                               "the workload")
    seconds = time.time() - start

    bench_figures = {}
    counts = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?\d+)", line)
        if match:
            bench_figures[match.group(1)] = int(match.group(2))
        match = re.fullmatch(r"PROBE (\w+) (-?\d+)", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    for line in lines:
        if line.startswith(("ERROR", "FIGURE", "BENCH")):
            print(line)

    if status != 0:
        fail(f"the workload stopped with exit code {status}, see {run_log}")
    if "BENCH FAIL" in lines or "BENCH PASS" not in lines:
        fail(f"the testbench did not pass the workload, see {run_log}")
    if "pixels_per_kcycle" not in bench_figures:
        fail("the testbench printed no pixels_per_kcycle")
    if not counts:
        fail(f"the probe printed no counts, so it never attached, see {run_log}")
    missing = [name for name in COUNTS if name not in counts]
    if missing:
        fail(f"the probe printed no {', '.join(missing)}")
    if counts["active_cycles"] == 0:
        fail("the probe saw no cycle with status_pass_active high")

    # FIGURES
    active = counts["active_cycles"]
    permille = 1000 * counts["four_lane_cycles"] // active
    print(f"FIGURE four_lane_write_permille {permille}")
    print(f"FIGURE entry_rewrite_cycles {counts['rewrite_cycles']}")

    short = active - counts["four_lane_cycles"]
    print(f"workload: {active} active cycles, {counts['four_lane_cycles']} with four lane writes, {short} with fewer")
    print(f"workload: fewer than four by cause: {counts['outside_slots']} pixels wholly outside the line, "
          f"{counts['line_end_slots']} at a line end, {counts['upstep_slots']} up-step slots, "
          f"{counts['off_line_slots']} off-line, {counts['zero_weight_slots']} zero weight, "
          f"{counts['dropped_slots']} dropped, {counts['unexplained_slots']} unexplained")
    print(f"workload: {counts['stall_cycles']} stall cycles, {seconds:.1f} s, log {run_log}")

    # RULES
    # The active cycles must be the testbench's own, and every one of them must
    # hold exactly one pixel or up-step slot, or the split above does not add up.
    problems = []
    if 1000 * counts["output_beats"] // active != bench_figures["pixels_per_kcycle"]:
        problems.append(f"{counts['output_beats']} beats in {active} active cycles do not give the testbench's "
                        f"pixels_per_kcycle {bench_figures['pixels_per_kcycle']}")
    if counts["pixel_slots"] + counts["upstep_slots"] != active:
        problems.append(f"{counts['pixel_slots']} pixel and {counts['upstep_slots']} up-step slots "
                        f"for {active} active cycles")
    if counts["rewrite_cycles"] == 0:
        problems.append("no entry was written in two successive cycles")
    if counts["collision_cycles"] != 0:
        problems.append(f"two lanes wrote one entry in {counts['collision_cycles']} cycles")
    unwritten = sum(counts[name] for name in ("off_line_slots", "zero_weight_slots", "dropped_slots",
                                              "unexplained_slots"))
    if unwritten != 0:
        problems.append(f"{unwritten} pixel slots left a tap inside the line unwritten")
    for problem in problems:
        print(f"WORKLOAD ERROR {problem}")
    if problems:
        fail(f"{len(problems)} rules broken")
    print("WORKLOAD PASS")


if __name__ == "__main__":
    main()
