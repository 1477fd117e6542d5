"""Verilog models of standard cells, made from the functions in the kit's Liberty files."""

import gzip
import re


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def block_end(text, start):
    """Index just past the brace that closes the block opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        brace = re.compile(r"[{}]").search(text, index)
        if brace is None:
            raise ValueError("unbalanced braces in Liberty")
        depth += 1 if brace.group(0) == "{" else -1
        index = brace.end()
        if depth == 0:
            return index


def groups(text, name):
    """(argument, body) of each group called name at the top level of text."""
    found = []
    pattern = re.compile(r"\b" + name + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if match is None:
            return found
        end = block_end(text, match.start())
        found.append((match.group(1).strip().strip('"'), text[match.end():end - 1]))
        position = end


def attribute(body, name):
    match = re.search(r"\b" + name + r'\s*:\s*"?([^";]*)"?\s*;', body)
    return match.group(1).strip() if match else None


def expression(text):
    if text in ("0", "1"):
        return f"1'b{text}"
    if re.search(r"[^A-Za-z0-9_!*+&|^() ]", text):
        raise ValueError(f"Liberty function {text!r} is not supported")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def cells(paths, wanted):
    """Liberty bodies of the wanted cells, from the first file that has each."""
    found = {}
    for path in paths:
        text = read(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in found:
                found[name] = text[match.end():block_end(text, match.start()) - 1]
    return found


def model(name, body):
    pins = []
    assigns = []
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        pins.append((pin, direction))
        function = attribute(pin_body, "function")
        if direction == "output" and function:
            assigns.append(f"  assign {pin} = {expression(function)};")
    lines = [f"module {name} ({', '.join(pin for pin, _ in pins)});"]
    for pin, direction in pins:
        lines.append(f"  {direction} {pin};")

    for variables, ff_body in groups(body, "ff"):
        state, inverse = [v.strip() for v in variables.split(",")]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire clock_event = {expression(attribute(ff_body, 'clocked_on'))};")
        lines.append(f"  wire next_state = {expression(attribute(ff_body, 'next_state'))};")
        events = ["posedge clock_event"]
        branches = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            condition = attribute(ff_body, kind)
            if condition:
                lines.append(f"  wire {kind} = {expression(condition)};")
                events.append(f"posedge {kind}")
                branches.append(f"if ({kind}) {state} <= {value}; else ")
        lines.append(f"  always @({' or '.join(events)}) {''.join(branches)}{state} <= next_state;")

    for variables, latch_body in groups(body, "latch"):
        state, inverse = [v.strip() for v in variables.split(",")]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @* if ({expression(attribute(latch_body, 'enable'))}) "
                     f"{state} <= {expression(attribute(latch_body, 'data_in'))};")

    if "statetable" in body:
        raise ValueError(f"{name} is described by a state table; give it a model of its own")
    lines.extend(assigns)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
