"""Reader for the flat gate-level Verilog that the layout flow writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield re.sub(r"\s+", "", token)


class Netlist:
    """Instances with their pin connections, ports, and aliases from assign statements."""

    def __init__(self, path, top):
        self.instances = {}
        self.cells = {}
        self.ports = {}
        self.alias = {}
        self.buses = {}
        self.unread = []
        with open(path) as source:
            stream = list(tokens(source.read()))
        self._parse(stream, top)

    def _parse(self, stream, top):
        position = 0
        in_top = False
        while position < len(stream):
            word = stream[position]
            if word == "module":
                in_top = stream[position + 1] == top
                position = stream.index(";", position) + 1
                continue
            if word == "endmodule":
                in_top = False
                position += 1
                continue
            end = stream.index(";", position)
            statement = stream[position:end]
            position = end + 1
            if not in_top:
                continue
            if word in ("input", "output", "inout"):
                self._declare(statement)
            elif word in ("wire", "supply0", "supply1"):
                continue
            elif word == "assign":
                equals = statement.index("=")
                self.alias[statement[1]] = statement[equals + 1]
                if equals != 2 or len(statement) != 4:
                    self.unread.append(" ".join(statement))
            else:
                self._instance(statement)
        if not self.instances:
            raise ValueError(f"no instances of module {top} in the netlist")

    def _declare(self, statement):
        direction = statement[0]
        rest = statement[1:]
        width = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            high, low = int(rest[1]), int(rest[3])
            width = (high, low)
            rest = rest[close + 1:]
        for name in rest:
            if name == ",":
                continue
            if width:
                high, low = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def _instance(self, statement):
        cell, name = statement[0], statement[1]
        pins = {}
        index = 2
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                close = statement.index(")", index)
                value = statement[index + 3:close]
                pins[pin] = value[0] if len(value) == 1 else None
                if len(value) > 1:
                    self.buses.setdefault(name, {})[pin] = value
                index = close + 1
            else:
                index += 1
        self.instances[name] = pins
        self.cells[name] = cell

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def connectivity(self, output_pin):
        """Driver (instance, pin) and loads [(instance, pin)] of every net; port nets included."""
        drivers = {}
        loads = {}
        for name, pins in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                if output_pin(self.cells[name], pin):
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            net = self.resolve(port)
            if direction == "input":
                drivers.setdefault(net, (None, port))
            else:
                loads.setdefault(net, []).append((None, port))
        return drivers, loads
