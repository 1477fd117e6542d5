#!/usr/bin/env python3
"""Fail when the layout flow's logs show any of the message kinds listed in a pattern file."""

import argparse
import pathlib
import re
import sys


def read_patterns(path):
    patterns = []
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        kind, expression = line.split("\t", 1)
        patterns.append((kind, re.compile(expression)))
    if not patterns:
        raise SystemExit(f"{path}: no patterns")
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--upto", default="3_5", help="last stage prefix to read, such as 3_5 for detailed placement")
    parser.add_argument("logs", help="folder of the flow's stage logs")
    args = parser.parse_args()

    patterns = read_patterns(args.patterns)
    logs = sorted(path for path in pathlib.Path(args.logs).glob("*.log") if path.name[:3] <= args.upto)
    if not logs:
        print(f"no logs in {args.logs}")
        return 1

    findings = []
    for log in logs:
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            for kind, expression in patterns:
                if expression.search(line):
                    findings.append(f"{log.name}:{number}: {kind}: {line.strip()}")
                    break

    for finding in findings:
        print(finding)
    print(f"{len(logs)} logs read, {len(findings)} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
