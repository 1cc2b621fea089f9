import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

KIT_SEQUENTIAL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_GATE = "ICGx1_ASAP7_75t_R"
GATE = "ICGx1_ASAP7_75t_L"
BENCH = "tests/four_state_tb.sv"
BENCH_TOP = "four_state_tb"


def fail(message):
    print(f"FOUR-STATE FAIL: {message}")
    sys.exit(1)


def require_tools(*tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        fail(f"missing tools: {' '.join(missing)}")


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
        handle.write(f"// Written by scripts/four_state.py from {kit}\n")
        handle.write("`timescale 1ns/10ps\n")
        handle.write(primitive.group(0) + "\n\n")
        handle.write(module.group(0).replace(KIT_GATE, GATE) + "\n")


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of the RTL in Icarus Verilog")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    parser.add_argument("--rtl", help="folder that replaces the folder of every design file")
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    require_tools("iverilog", "vvp")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)", version)
    if not match or int(match.group(1)) < 13:
        fail(f"Icarus Verilog 13 or later is needed, found: {version.splitlines()[0] if version else 'no version'}")
    if not os.path.isfile(args.design):
        fail(f"{args.design} not found; run from the project root")
    with open(args.design) as handle:
        design = json.load(handle)
    files = design["files"]
    if args.rtl:
        files = [os.path.join(args.rtl, os.path.basename(name)) for name in files]
    macros = sorted(os.path.join("tb/macros", name) for name in os.listdir("tb/macros") if name.endswith(".sv"))
    for name in files + macros + [BENCH]:
        if not os.path.isfile(name):
            fail(f"{name} not found")
    if len(macros) != len(design["macros"]):
        fail(f"{len(macros)} macro models in tb/macros for {len(design['macros'])} macros")

    os.makedirs(args.out, exist_ok=True)
    gate_model = os.path.join(args.out, f"{GATE}.v")
    write_gate_model(gate_model)

    # COMPILE
    start = time.time()
    program = os.path.join(args.out, "four_state.vvp")
    compile_log = os.path.join(args.out, "compile.log")
    command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", program, gate_model, *files, *macros, BENCH]
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(compile_log) as log:
            print(log.read()[-3000:])
        fail(f"iverilog stopped with exit code {result.returncode}, see {compile_log}")

    # SIMULATE
    run_log = os.path.join(args.out, "four_state.log")
    try:
        with open(run_log, "w") as log:
            result = subprocess.run(["vvp", "-n", program], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s, see {run_log}")
    with open(run_log) as log:
        lines = [line.rstrip("\n") for line in log]
    for line in lines:
        if line.startswith("FOUR-STATE"):
            print(line)
    print(f"four-state: {time.time() - start:.1f} s, log {run_log}")

    verdicts = [line for line in lines if line in ("FOUR-STATE PASS", "FOUR-STATE FAIL")]
    if result.returncode != 0:
        fail(f"vvp stopped with exit code {result.returncode}")
    if verdicts != ["FOUR-STATE PASS"] or any("ERROR" in line for line in lines):
        fail("a control output is unknown after reset, or the run did not finish its traffic")
    print("FOUR-STATE PASS")


if __name__ == "__main__":
    main()
