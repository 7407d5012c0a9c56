#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : build and run the scan shift simulation
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

THRESHOLD = re.compile(r"_ASAP7_75t_(?:L|SL|SRAM)\b")
KIT_FILES = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v"]


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the final netlists.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--chains", required=True, help="chains traced by scan_chains.py")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob("model/sram/*.sv")))
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--sequential", default="tb/asap7_sequential_cells.v")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    started = time.time()

    # Expected chains
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    if len(chains) != 64:
        fail(f"{args.chains} holds {len(chains)} chains")
    expected = {}
    for chain in chains:
        expected[chain["scan_out"]] = (chain["scan_in"], chain["length"], chain["parity"])
    if sorted(expected) != list(range(64)):
        fail(f"{args.chains} does not name every scan_out once")
    cycles = max(length for source, length, parity in expected.values()) + 256
    expected_file = os.path.join(args.work, "chains.hex")
    with open(expected_file, "w") as handle:
        for output_index in range(64):
            handle.write("%x %x %x\n" % expected[output_index])

    # Netlists with every threshold flavour mapped onto the kit's RVT models
    netlists = []
    for source, name in ((args.top, "top.v"), (args.partition, "partition.v")):
        if not os.path.isfile(source):
            fail(f"no netlist {source}")
        with open(source) as handle:
            text = THRESHOLD.sub("_ASAP7_75t_R", handle.read())
        target = os.path.join(args.work, name)
        with open(target, "w") as handle:
            handle.write(text)
        netlists.append(target)

    cell_models = [os.path.join(args.cells, name) for name in KIT_FILES]
    for path in cell_models + list(args.macros) + [args.bench, args.sequential]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Build
    build = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
               "-Mdir", build, "-j", str(args.threads),
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT", "-Wno-LATCH",
               "-Wno-COMBDLY", "-Wno-PINMISSING",
               "-CFLAGS", "-O1",
               args.bench, args.sequential] + cell_models + list(args.macros) + netlists
    with open(os.path.join(args.work, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"Verilator build ran past {args.timeout} s")
    if result.returncode != 0:
        fail(f"Verilator build failed, see {args.work}/build.log")
    built = time.time()

    # Run
    command = [os.path.join(build, "Vscan_shift_tb"), f"+chains={expected_file}",
               f"+cycles={cycles}", "+verilator+rand+reset+2", "+verilator+seed+11"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    output = result.stdout + result.stderr
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(output)
    print(output, end="")
    print(f"build {built - started:.0f} s, run {time.time() - built:.0f} s")
    verdicts = [line for line in output.splitlines() if line.startswith("SCAN ")]
    if result.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("SCAN PASS"):
        if not verdicts:
            print("SCAN FAIL: the simulation gave no verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
