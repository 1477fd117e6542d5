#!/usr/bin/env python3
"""Timing exceptions of the at-speed capture constraints, and the clk observe points that they could mask."""

import argparse
import os
import re
import sys

CAPTURE_CLOCK = "clk"
RESET_PORTS = ("rst_n", "cfg_rst_n", "trst_n")
SCAN_OUT = re.compile(r"scan_out(\*|\[\d+\])?$")

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing",
              "set_clock_groups")
SETTINGS = ("create_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
            "set_propagated_clock", "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load",
            "set_max_fanout", "set_max_transition", "set_max_capacitance", "set_input_delay", "set_output_delay",
            "set_case_analysis", "set_units", "set")
OBJECTS = {"get_clocks": "clocks", "get_ports": "ports", "get_pins": "pins", "get_cells": "cells",
           "get_nets": "nets", "all_clocks": "clocks", "all_inputs": "ports", "all_outputs": "ports",
           "all_registers": "cells"}
PATH_OPTIONS = {"-from": "from", "-rise_from": "from", "-fall_from": "from",
                "-to": "to", "-rise_to": "to", "-fall_to": "to",
                "-through": "through", "-rise_through": "through", "-fall_through": "through"}
FLAGS = {
    "set_false_path": {"-setup", "-hold", "-rise", "-fall"},
    "set_multicycle_path": {"-setup", "-hold", "-rise", "-fall", "-start", "-end"},
    "set_max_delay": {"-rise", "-fall", "-ignore_clock_latency"},
    "set_min_delay": {"-rise", "-fall", "-ignore_clock_latency"},
}


class Unread(Exception):
    pass


# Tcl words

def skip_braces(text, index):
    depth = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            index += 2
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise Unread("unbalanced braces")


def skip_brackets(text, index):
    depth = 0
    while index < len(text):
        character = text[index]
        if character == "\\":
            index += 2
            continue
        if character == "{":
            index = skip_braces(text, index)
            continue
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise Unread("unbalanced brackets")


def commands(text):
    """(line, words) of every command; words keep their braces, quotes and brackets."""
    found = []
    words = []
    line = 1
    start = 1
    index = 0
    while index < len(text):
        character = text[index]
        if character == "\\" and text[index + 1:index + 2] == "\n":
            index += 2
            line += 1
        elif character in " \t\r":
            index += 1
        elif character in "\n;":
            if words:
                found.append((start, words))
                words = []
            line += character == "\n"
            index += 1
        elif character == "#" and not words:
            while index < len(text) and text[index] != "\n":
                if text[index] == "\\" and text[index + 1:index + 2] == "\n":
                    line += 1
                    index += 1
                index += 1
        else:
            if not words:
                start = line
            begin = index
            if text.startswith("{*}", index):
                index += 3
            if index < len(text) and text[index] == "{":
                index = skip_braces(text, index)
            elif index < len(text) and text[index] == '"':
                index += 1
                while index < len(text) and text[index] != '"':
                    if text[index] == "[":
                        index = skip_brackets(text, index)
                    else:
                        index += 2 if text[index] == "\\" else 1
                index += 1
            else:
                while index < len(text) and text[index] not in " \t\r\n;":
                    if text[index] == "[":
                        index = skip_brackets(text, index)
                    elif text[index] == "\\":
                        index += 2
                    else:
                        index += 1
            word = text[begin:index]
            line += word.count("\n")
            words.append(word)
    if words:
        found.append((start, words))
    return found


def plain(word):
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1]
    if word.startswith('"') and word.endswith('"'):
        return word[1:-1]
    return word


def objects(word):
    """(kind, names) of an object argument such as [get_clocks clk] or {a b}."""
    if "$" in word:
        raise Unread(f"the argument {word} holds a variable")
    if word.startswith("[") and word.endswith("]"):
        inner = commands(word[1:-1])
        if len(inner) != 1:
            raise Unread(f"the argument {word} is not one command")
        command, *arguments = inner[0][1]
        if command not in OBJECTS:
            raise Unread(f"the argument {word} uses {command}")
        if any(argument.startswith("-") for argument in arguments):
            raise Unread(f"the argument {word} has an option")
        names = [name for argument in arguments for name in plain(argument).split()]
        if not names and not command.startswith("all_"):
            raise Unread(f"the argument {word} names nothing")
        return OBJECTS[command], names or ["*"]
    return "objects", plain(word).split()


# Exceptions

def read_exception(command, words):
    exception = {"command": command, "flags": set(), "from": [], "to": [], "through": [], "values": []}
    index = 0
    while index < len(words):
        word = words[index]
        if word in PATH_OPTIONS:
            if index + 1 >= len(words):
                raise Unread(f"{word} has no argument")
            exception[PATH_OPTIONS[word]].append(objects(words[index + 1]))
            index += 2
        elif word in FLAGS.get(command, ()):
            exception["flags"].add(word)
            index += 1
        elif word == "-comment":
            index += 2
        elif word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", word):
            raise Unread(f"{command} option {word} is not understood")
        elif re.fullmatch(r"-?\d+(\.\d+)?", word):
            exception["values"].append(float(word))
            index += 1
        else:
            raise Unread(f"{command} argument {word} is not understood")
    expected = {"set_false_path": 0, "set_multicycle_path": 1, "set_max_delay": 1, "set_min_delay": 1}[command]
    if len(exception["values"]) != expected:
        raise Unread(f"{command} takes {expected} number{'s' if expected != 1 else ''}")
    if not (exception["from"] or exception["to"] or exception["through"]):
        raise Unread(f"{command} names no path")
    return exception


def only(specs, kind):
    return bool(specs) and all(spec_kind == kind for spec_kind, _ in specs)


def names(specs):
    return {name for _, spec_names in specs for name in spec_names}


def classify(exception):
    """Reasons that keep the exception off every clk to clk capture path; none means a masked observe point."""
    command = exception["command"]
    flags = exception["flags"]
    reasons = []
    if command == "set_min_delay" or ("-hold" in flags and "-setup" not in flags
                                      and command in ("set_false_path", "set_multicycle_path")):
        reasons.append("hold only")
    sources, targets = exception["from"], exception["to"]
    if not exception["through"]:
        if only(sources, "clocks") and only(targets, "clocks"):
            launch, capture = names(sources), names(targets)
            if not any("*" in name for name in launch | capture) and not launch & capture:
                reasons.append("cross-clock")
        if only(sources, "ports") and names(sources) <= set(RESET_PORTS):
            reasons.append("from a reset port")
        if only(targets, "ports") and all(SCAN_OUT.match(name) for name in names(targets)):
            reasons.append("to scan_out")
    return reasons


def classify_groups(words):
    groups = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("-asynchronous", "-logically_exclusive", "-physically_exclusive", "-allow_paths"):
            index += 1
        elif word in ("-name", "-comment"):
            index += 2
        elif word == "-group":
            kind, group = objects(words[index + 1]) if index + 1 < len(words) else (None, [])
            if kind not in ("clocks", "objects") or not group:
                raise Unread(f"set_clock_groups group {words[index + 1:index + 2]} is not understood")
            groups.append(set(group))
            index += 2
        else:
            raise Unread(f"set_clock_groups option {word} is not understood")
    if len(groups) < 2:
        raise Unread("set_clock_groups names fewer than two groups")
    if any("*" in name for group in groups for name in group):
        return []
    together = sum(CAPTURE_CLOCK in group for group in groups)
    return ["cross-clock"] if together <= 1 and not set.intersection(*groups) else []


# Files

def read(path, root, found, sources):
    with open(path) as source:
        text = source.read()
    for line, words in commands(text):
        inside = os.path.commonpath([path, root]) == root
        where = f"{os.path.relpath(path, root) if inside else path}:{line}"
        command = words[0]
        if command == "source":
            if len(words) != 2 or "$" in words[1]:
                raise Unread(f"{where}: source {' '.join(words[1:])} is not understood")
            target = plain(words[1])
            if not os.path.isabs(target):
                target = os.path.join(root, target)
            if not os.path.isfile(target):
                raise Unread(f"{where}: the sourced file {words[1]} is missing")
            if os.path.commonpath([os.path.realpath(target), root]) == root:
                read(target, root, found, sources)
            else:
                library(target, where, sources)
        elif command in EXCEPTIONS:
            text_line = " ".join(words)
            try:
                if command == "set_disable_timing":
                    reasons = []
                elif command == "set_clock_groups":
                    reasons = classify_groups(words[1:])
                else:
                    reasons = classify(read_exception(command, words[1:]))
            except Unread as error:
                raise Unread(f"{where}: {error}")
            found.append((where, text_line, reasons))
        elif command not in SETTINGS:
            raise Unread(f"{where}: the command {command} is not understood")


def library(path, where, sources):
    """A sourced file outside the project, which may define procedures but must hold no exception."""
    with open(path) as source:
        text = source.read()
    used = sorted({word for word in re.findall(r"[A-Za-z_]+", text) if word in EXCEPTIONS})
    if used:
        raise Unread(f"{where}: the sourced file {path} uses {', '.join(used)}, which are not read")
    sources.append(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", help="the capture mode's top constraint file")
    parser.add_argument("--root", default=".", help="folder that relative source paths start from")
    parser.add_argument("--expect-masked", type=int, help="pass only when exactly this many observe points are masked")
    arguments = parser.parse_args()
    root = os.path.realpath(arguments.root)

    found = []
    sources = []
    try:
        read(os.path.realpath(arguments.sdc), root, found, sources)
    except (OSError, Unread, IndexError) as error:
        print(f"CAPTURE EXCEPTIONS FAIL: {error}")
        return 1

    for path in sources:
        print(f"{path}: procedures only, no exception")
    width = max((len(where) for where, _, _ in found), default=0)
    for where, text, reasons in found:
        print(f"{where:{width}}  {', '.join(reasons) if reasons else 'MASKED'}: {text}")
    masked = [(where, text) for where, text, reasons in found if not reasons]
    summary = f"{len(found)} exception{'s' if len(found) != 1 else ''}, " \
              f"{len(masked)} masked observe point{'s' if len(masked) != 1 else ''}"

    if arguments.expect_masked is not None:
        if len(masked) == arguments.expect_masked:
            print(f"CAPTURE EXCEPTIONS PLANTED PASS: {summary}, as planted")
            return 0
        print(f"CAPTURE EXCEPTIONS PLANTED FAIL: {summary}, {arguments.expect_masked} planted")
        return 1
    if masked:
        print(f"CAPTURE EXCEPTIONS FAIL: {summary}, such as {masked[0][0]}: {masked[0][1]}")
        return 1
    print(f"CAPTURE EXCEPTIONS PASS: {summary}, every exception classified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
