#!/usr/bin/env python3
"""Hand-made mutants of the MSHR turn logic, each of which the bench must kill."""

import argparse
import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys


class CaseError(Exception):
    pass


def read_cases(path):
    cases = []
    with open(path) as source:
        for number, text in enumerate(source, 1):
            text = text.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 4 or not all(fields):
                raise CaseError(f"{path}:{number}: expected file, original, replacement and description, tab-separated")
            name, original, replacement, description = fields
            original = original.replace("\\n", "\n")
            replacement = replacement.replace("\\n", "\n")
            if original == replacement:
                raise CaseError(f"{path}:{number}: the replacement changes nothing ({description})")
            cases.append({"line": number, "file": name, "original": original, "replacement": replacement,
                          "description": description})
    if not cases:
        raise CaseError(f"{path}: no mutants")
    return cases


def make_copy(root, design, out, case):
    os.makedirs(out, exist_ok=True)
    names = []
    for name in design["files"]:
        target = os.path.join(out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(root, name), target)
        names.append(target)
    if case is not None:
        if case["file"] not in design["files"]:
            raise CaseError(f"line {case['line']}: {case['file']} is not a design file")
        target = os.path.join(out, case["file"])
        with open(target) as source:
            text = source.read()
        count = text.count(case["original"])
        if count != 1:
            raise CaseError(f"line {case['line']}: the original text is found {count} times in {case['file']}, "
                            f"expected once ({case['description']})")
        with open(target, "w") as result:
            result.write(text.replace(case["original"], case["replacement"]))
    return names


def simulate(command, files, top, plusargs, log, timeout):
    text = command.format(files=shlex.quote(files), top=top, plusargs=plusargs)
    try:
        result = subprocess.run(text, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output = result.stdout
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\nturn_mutants: time-out after {timeout} s\n"
        with open(log, "w") as result_log:
            result_log.write(output)
        return "no end"
    with open(log, "w") as result_log:
        result_log.write(output)
    lines = output.splitlines()
    if any(line.startswith("BENCH PASS") for line in lines):
        return "pass"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "fail"
    return "no end"


def first_error(log):
    with open(log) as source:
        for line in source:
            if line.startswith("BENCH ERROR") or line.startswith("BENCH FAIL"):
                return line.strip()
    return ""


def run_one(args, root, design, index, case):
    name = "original" if case is None else f"m{index:02d}"
    out = os.path.join(args.out, name)
    shutil.rmtree(out, ignore_errors=True)
    names = make_copy(root, design, out, case)
    files = os.path.join(out, "files.f")
    with open(files, "w") as listing:
        for path in args.model + names + [os.path.join(root, name) for name in design["bench"]["files"]]:
            listing.write(os.path.abspath(path) + "\n")
    outcomes = []
    for number, plusargs in enumerate(args.runs):
        log = os.path.join(out, f"run{number}.log")
        outcome = simulate(args.simulate, files, design["bench"]["top"], plusargs, log, args.timeout)
        outcomes.append((plusargs, outcome, log))
        if case is not None and outcome != "pass":
            break
    return name, case, outcomes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="plusargs of each bench run, one argument each")
    parser.add_argument("--cases", required=True, help="mutant list")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", nargs="*", default=[], help="own models of macros and clock gates")
    parser.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one simulation")
    args = parser.parse_args()

    root = os.getcwd()
    try:
        with open(args.design) as source:
            design = json.load(source)
        cases = read_cases(args.cases)
        for index, case in enumerate(cases, 1):
            make_copy(root, design, os.path.join(args.out, "check"), case)
    except (CaseError, OSError) as error:
        print(f"turn_mutants: {error}")
        return 1
    shutil.rmtree(os.path.join(args.out, "check"), ignore_errors=True)

    bad = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_one, args, root, design, 0, None)]
        jobs += [pool.submit(run_one, args, root, design, index, case) for index, case in enumerate(cases, 1)]
        for job in jobs:
            name, case, outcomes = job.result()
            if case is None:
                for plusargs, outcome, log in outcomes:
                    print(f"original RTL: {plusargs}: {outcome}")
                    if outcome != "pass":
                        bad += 1
                        print(f"  the bench does not pass on the original RTL, see {log}")
                continue
            plusargs, outcome, log = outcomes[-1]
            if outcome == "fail":
                print(f"{name} killed by {plusargs}: {case['description']}")
                print(f"  {first_error(log)[:200]}")
            elif outcome == "pass":
                bad += 1
                print(f"{name} SURVIVED {len(outcomes)} runs: {case['description']}")
            else:
                bad += 1
                print(f"{name} did not run to its end ({plusargs}), see {log}: {case['description']}")
    print(f"turn mutants: {len(cases)} mutants, {bad} survivors or runs without an end")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
