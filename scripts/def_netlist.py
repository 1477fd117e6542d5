"""Connectivity of a DEF layout, read into the same shape as the Verilog reader's."""

import re

from netlist import Netlist

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(text, name):
    """Statements of a DEF section, and the count that its header declares."""
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, flags=re.M | re.S)
    if match is None:
        raise ValueError(f"the DEF has no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";")]
    return int(match.group(1)), [statement for statement in statements if statement]


class DefNetlist(Netlist):
    """Instances, ports and nets of a DEF's COMPONENTS, PINS and NETS sections."""

    def __init__(self, path):
        self.instances = {}
        self.cells = {}
        self.ports = {}
        self.alias = {}
        self.buses = {}
        self.unread = []
        with open(path) as source:
            text = source.read()

        declared, statements = section(text, "COMPONENTS")
        for statement in statements:
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"unread component: {statement[:80]}")
            name = unescape(words[1])
            self.cells[name] = words[2]
            self.instances[name] = {}
        if len(self.cells) != declared:
            raise ValueError(f"the DEF declares {declared} components and lists {len(self.cells)}")

        declared, statements = section(text, "PINS")
        port_nets = {}
        for statement in statements:
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, flags=re.S)
            if match is None:
                raise ValueError(f"unread pin: {statement[:80]}")
            if "+ SPECIAL" in match.group(3):
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", match.group(3))
            if direction is None:
                raise ValueError(f"pin {match.group(1)} has no direction")
            port = unescape(match.group(1))
            self.ports[port] = direction.group(1).lower()
            port_nets[port] = unescape(match.group(2))
        if len(statements) != declared:
            raise ValueError(f"the DEF declares {declared} pins and lists {len(statements)}")

        declared, statements = section(text, "NETS")
        for statement in statements:
            match = re.match(r"-\s+(\S+)(.*)", statement, flags=re.S)
            if match is None:
                raise ValueError(f"unread net: {statement[:80]}")
            net = unescape(match.group(1))
            connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
            if CONNECTION.sub("", connections).strip():
                raise ValueError(f"unread connection in net {net}: {connections.strip()[:80]}")
            for component, pin in CONNECTION.findall(connections):
                if component == "PIN":
                    if port_nets.get(unescape(pin)) != net:
                        raise ValueError(f"net {net} names the pin {pin}, which is on another net")
                    continue
                component = unescape(component)
                if component not in self.instances:
                    raise ValueError(f"net {net} connects {component}, which is no component")
                self.instances[component][unescape(pin)] = net
        if len(statements) != declared:
            raise ValueError(f"the DEF declares {declared} nets and lists {len(statements)}")

        for port, net in port_nets.items():
            if net != port:
                self.alias[port] = net
        if not self.instances:
            raise ValueError(f"no components in {path}")
