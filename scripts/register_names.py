#!/usr/bin/env python3
"""Copy of a netlist whose registers take the names that a reference synthesis gives the same RTL signals."""

import argparse
import re
import sys
from collections import defaultdict

# A register instance: the cell, then the escaped name that synthesis gives it, ending in
# its cell type such as $_DFFE_PN1P_, whose letters follow the clock edge and the reset.
INSTANCE = re.compile(r"^(\s*\w+\s+)\\(\S+?)(\$_[A-Za-z0-9]+(?:_[A-Za-z0-9]+)*_)(\s+\()", re.M)


def registers(text):
    """RTL name to the full register names that carry it."""
    found = defaultdict(list)
    for match in INSTANCE.finditer(text):
        found[match.group(2)].append(match.group(2) + match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the RTL of the check")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.reference) as source:
        wanted = registers(source.read())
    have = registers(text)
    taken = {name for names in have.values() for name in names}

    renames = {}
    for key, names in have.items():
        other = wanted.get(key, [])
        if len(names) == 1 and len(other) == 1 and names[0] != other[0] and other[0] not in taken:
            renames[names[0]] = other[0]

    def rename(match):
        name = match.group(2) + match.group(3)
        return f"{match.group(1)}\\{renames.get(name, name)}{match.group(4)}"

    with open(args.out, "w") as output:
        output.write(INSTANCE.sub(rename, text))
    print(f"register_names: {len(renames)} registers take the reference's names")
    for old, new in sorted(renames.items()):
        print(f"  {old} -> {new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
