#!/usr/bin/env python3
"""Add each input port's derate offsets to the setup and hold check tables of a Liberty timing model, in place.

OFFSETS has one line per input port bit (flow/views.tcl writes it): name, setup and hold offset in ps, or "none" where
the port has no path of that kind. Delay arcs are left as written.

Usage: model_derates.py OFFSETS MODEL
Exit status: 0 written, 2 the offsets or the model cannot be used, and the model is then left as it was.
"""
import os
import re
import sys

CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
TABLES = ("rise_constraint", "fall_constraint")
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^"()]*)"?\s*\)\s*\{\s*$')
VALUES = re.compile(r'^(\s*values\s*\()(.*)(\)\s*;\s*)$', re.S)


def fail(message):
    print("model_derates: " + message)
    sys.exit(2)


def read_offsets(path):
    offsets = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            figures = [None if field == "none" else float(field) for field in fields[1:]]
        except ValueError:
            figures = []
        if len(fields) != 3 or len(figures) != 2:
            fail(f"{path} line {number} unparsed: {line.strip()}")
        if fields[0] in offsets:
            fail(f"{path} names {fields[0]} twice")
        offsets[fields[0]] = dict(zip(("setup", "hold"), figures))
    if not offsets:
        fail(f"{path} names no port")
    return offsets


def statements(lines):
    """Join the continuation lines of a statement, so that a values table split over lines is one item."""
    joined, pending = [], ""
    for line in lines:
        pending += line
        if pending.rstrip().endswith("\\"):
            continue
        joined.append(pending)
        pending = ""
    if pending:
        joined.append(pending)
    return joined


def shift_values(statement, offset, where):
    match = VALUES.match(statement)
    if not match:
        fail(f"unparsed table in {where}: {statement.strip()[:80]}")
    rows = re.findall(r'"([^"]*)"', match.group(2))
    if not rows or re.sub(r'"[^"]*"|[\s,\\]', "", match.group(2)):
        fail(f"unparsed table in {where}: {statement.strip()[:80]}")
    shifted = []
    for row in rows:
        try:
            numbers = [float(value) for value in row.split(",")]
        except ValueError:
            fail(f"unparsed table in {where}: {row[:80]}")
        shifted.append('"' + ", ".join(f"{number + offset:.5f}" for number in numbers) + '"')
    indent = re.match(r"[ \t]*", match.group(1)).group(0) + "  "
    return match.group(1) + (", \\\n" + indent).join(shifted) + match.group(3)


def main():
    if len(sys.argv) != 3:
        fail("usage: model_derates.py OFFSETS MODEL")
    offsets_path, model_path = sys.argv[1:]
    offsets = read_offsets(offsets_path)
    try:
        text = open(model_path).read()
    except OSError as error:
        fail(f"cannot read {model_path}: {error}")
    unit = re.search(r'^\s*time_unit\s*:\s*"?([^";\s]+)"?\s*;', text, re.M)
    if not unit or unit.group(1) != "1ps":
        fail(f"{model_path} has no time unit of 1ps")

    output, stack, pins, arcs = [], [], set(), 0
    largest = {"setup": (0.0, None), "hold": (0.0, None)}
    for statement in statements(text.splitlines(keepends=True)):
        group = GROUP.match(statement)
        if group:
            stack.append({"kind": group.group(1), "name": group.group(2), "type": None, "count": 0})
            if group.group(1) == "pin":
                pins.add(group.group(2))
        elif statement.strip() == "}":
            if not stack:
                fail(f"unbalanced braces in {model_path}")
            closed = stack.pop()
            if closed["kind"] in TABLES and stack and stack[-1]["type"] in CHECKS:
                if closed["count"] != 1:
                    fail(f"unparsed table in {model_path} ({stack[-2]['name']} {stack[-1]['type']} {closed['kind']})")
                stack[-1]["count"] += 1
            if closed["type"] in CHECKS:
                if not closed["count"]:
                    fail(f"a {closed['type']} group in {model_path} has no table that could be read")
                arcs += 1
        elif stack and stack[-1]["kind"] == "timing":
            timing_type = re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", statement)
            if timing_type:
                stack[-1]["type"] = timing_type.group(1)
        elif len(stack) > 2 and stack[-1]["kind"] in TABLES and stack[-2]["kind"] == "timing":
            timing, pin = stack[-2], stack[-3]
            where = f"{pin['name']} {timing['type']} {stack[-1]['kind']}"
            if timing["type"] is None:
                fail(f"a table precedes its timing type in {model_path} ({where})")
            if timing["type"].startswith(("recovery", "removal", "skew", "non_seq")):
                fail(f"{model_path} has a check that the offsets do not cover ({where})")
            if timing["type"] in CHECKS and not re.match(r"^\s*index_\d\s*\(", statement):
                check = CHECKS[timing["type"]]
                port = pin["name"] if pin["kind"] == "pin" else None
                if port not in offsets or offsets[port][check] is None:
                    fail(f"{port} has a {check} check in {model_path} but no {check} offset in {offsets_path}")
                statement = shift_values(statement, offsets[port][check], where)
                stack[-1]["count"] += 1
                if abs(offsets[port][check]) > abs(largest[check][0]):
                    largest[check] = (offsets[port][check], port)
        output.append(statement)
    if stack:
        fail(f"unbalanced braces in {model_path}")

    missing = sorted(set(offsets) - pins)
    if missing:
        fail(f"{len(missing)} ports of {offsets_path} are not in {model_path}: {', '.join(missing[:5])}")
    if not arcs:
        fail(f"no setup or hold check table in {model_path}")

    temporary = model_path + ".derated"
    with open(temporary, "w") as file:
        file.write("".join(output))
    os.replace(temporary, model_path)
    figures = ", ".join(f"largest {check} offset {offset:+.2f} ps ({port})" for check, (offset, port) in
                        largest.items())
    print(f"model_derates: {arcs} check arcs changed in {model_path}, {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
