#!/usr/bin/env python3
"""Four-state reset simulation: no control output of the RTL may be unknown once reset has acted."""

import argparse
import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = ["sim/macros/fakeram_256x128.v", "sim/macros/fakeregfile_64x64.v", "sim/cells/ICGx1_ASAP7_75t_L.sv"]
BENCH = "tests/reset/spm_reset_tb.sv"
TOP = "spm_reset_tb"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files} (a file list) and {top} in it")
    parser.add_argument("--rtl", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as source:
        design = json.load(source)
    sources = []
    for name in design["files"]:
        if args.rtl and name.startswith("rtl/"):
            sources.append(os.path.join(os.path.abspath(args.rtl), name[len("rtl/"):]))
        else:
            sources.append(os.path.join(ROOT, name))
    sources = [os.path.join(ROOT, name) for name in MODELS] + sources + [os.path.join(ROOT, BENCH)]

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "reset_xcheck.f")
    with open(file_list, "w") as target:
        target.write("\n".join(sources) + "\n")

    command = args.simulate.format(files=shlex.quote(file_list), top=TOP)
    log_path = os.path.join(args.out, "reset_xcheck.log")
    try:
        result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"reset check: simulator did not run: {error}")
        return 1
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)

    lines = (result.stdout + result.stderr).splitlines()
    for line in lines:
        if line.startswith("RESET X"):
            print(line)
    passed = result.returncode == 0 and "RESET X PASS" in lines and not any("RESET X FAIL" in line for line in lines)
    if not passed:
        print(f"reset check FAILED (simulator exit {result.returncode}, log {log_path})")
        return 1
    print("reset check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
