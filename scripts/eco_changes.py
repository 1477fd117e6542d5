#!/usr/bin/env python3
"""Instances whose connections changed and nets whose routing changed between two DEFs."""

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                match = re.match(r"\s*-\s+(\S+)", text)
                if match:
                    nets[match.group(1)] = text
    if not inside:
        raise ValueError(f"{path}: no NETS section")
    return nets


def connections(nets):
    pins = {}
    for name, text in nets.items():
        head = text.split("+")[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN":
                pins.setdefault(instance, set()).add((pin, name))
    return pins


def routing(text):
    return text.partition("+")[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF before the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--instances", required=True, help="file for the instances whose connections changed")
    parser.add_argument("--nets", required=True, help="file for the nets whose routing changed")
    args = parser.parse_args()

    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except (OSError, ValueError) as error:
        print(f"eco_changes: {error}", file=sys.stderr)
        return 2

    before_pins = connections(before)
    after_pins = connections(after)
    instances = sorted(name for name in set(before_pins) | set(after_pins)
                       if before_pins.get(name) != after_pins.get(name))
    nets = sorted(name for name in set(before) | set(after)
                  if name not in before or name not in after or routing(before[name]) != routing(after[name]))

    with open(args.instances, "w") as stream:
        stream.writelines(f"{name}\n" for name in instances)
    with open(args.nets, "w") as stream:
        stream.writelines(f"{name}\n" for name in nets)
    print(f"eco_changes: {len(instances)} instances with changed connections, {len(nets)} rerouted nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
