#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xsim.py : four-state reset simulation of the netlists in Icarus
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import subprocess
import sys
import time

THRESHOLD = re.compile(r"_ASAP7_75t_(?:L|SL|SRAM)\b")
KIT_FILES = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v"]


def fail(message):
    print(f"XSIM FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the netlists.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob("model/sram/*.sv")))
    parser.add_argument("--bench", default="tb/xsim_tb.sv")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    started = time.time()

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
    for path in cell_models + list(args.macros) + [args.bench]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # The kit's sequential models carry specify paths that Icarus only
    # reports as unsupported, so its messages do not decide the build.
    program = os.path.join(args.work, "xsim.vvp")
    if os.path.exists(program):
        os.remove(program)
    command = ["iverilog", "-g2012", "-s", "xsim_tb", "-o", program,
               args.bench] + cell_models + list(args.macros) + netlists
    with open(os.path.join(args.work, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"Icarus build ran past {args.timeout} s")
    if result.returncode != 0 or not os.path.isfile(program):
        fail(f"Icarus build failed, see {args.work}/build.log")
    built = time.time()

    try:
        result = subprocess.run(["vvp", "-n", program], capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    output = result.stdout + result.stderr
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write(output)
    print(output, end="")
    print(f"build {built - started:.0f} s, run {time.time() - built:.0f} s")
    verdicts = [line for line in output.splitlines() if line.startswith("XSIM ")]
    if result.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("XSIM PASS"):
        if not verdicts:
            print("XSIM FAIL: the simulation gave no verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
