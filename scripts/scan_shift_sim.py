#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_VERILOG = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_LEF = FLOW_HOME / "platforms/asap7/lef"
PERIOD_NS = 10
SNAPSHOTS = 16
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class CannotRun(Exception):
    pass


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_netlist(path, top):
    text = Path(path).read_text()
    modules = {m.group(1): m for m in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M)}
    if not modules:
        raise CannotRun(f"{path}: no module found")
    if top is None:
        top = list(modules)[-1]
    if top not in modules:
        raise CannotRun(f"{path}: no module {top}")
    body = modules[top].group(2)

    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        direction, _, high, low, names = match.groups()
        for name in names.split(","):
            ports.append((direction, name.strip(), None if high is None else (int(high), int(low))))

    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        cell, instance = match.groups()
        if cell in KEYWORDS:
            continue
        cells[instance.lstrip("\\")] = cell
    return top, ports, cells, set(modules)


# CELL MODELS
def kit_models():
    modules = {}
    primitives = {}
    for path in sorted(KIT_VERILOG.glob("asap7sc7p5t_*.v")) + [KIT_VERILOG / "empty.v"]:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        raise CannotRun(f"no cell models under {KIT_VERILOG}")
    return modules, primitives


def lef_stub(name, lef_files):
    for path in lef_files:
        text = Path(path).read_text(errors="replace")
        macro = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.S | re.M)
        if not macro:
            continue
        buses = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
            pin_name, pin_body = pin.groups()
            use = re.search(r"\bUSE\s+(\w+)", pin_body)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
            direction = {"INPUT": "input", "OUTPUT": "output"}.get(direction.group(1) if direction else "", "inout")
            bit = re.fullmatch(r"(.+)\[(\d+)\]", pin_name)
            base, index = (bit.group(1), int(bit.group(2))) if bit else (pin_name, None)
            entry = buses.setdefault(base, [direction, []])
            if index is not None:
                entry[1].append(index)
        lines = [f"module {name} ({', '.join(buses)});"]
        for base, (direction, indices) in buses.items():
            width = f"[{max(indices)}:{min(indices)}] " if indices else ""
            lines.append(f"  {direction} {width}{base};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"
    return None


def write_models(cell_types, defined, lef_files, path):
    modules, primitives = kit_models()
    parts = ["`timescale 1ns/10ps\n"] + list(primitives.values())
    missing = []
    for cell in sorted(cell_types - defined):
        variant = re.fullmatch(r"(.+_ASAP7_75t_)(R|L|SL)", cell)
        source = variant and modules.get(variant.group(1) + "R")
        if source:
            model = source.replace(variant.group(1) + "R", cell, 1)
            # Flops get a clock-to-output delay, because the models have none
            # and a zero-delay clock tree would race the shift data.
            if re.match(r"(DFF|SDF|DHL|DLL)", cell):
                model = re.sub(r"\bbuf\s*\((QN?),", r"buf #(0.02) (\1,", model)
            parts.append(model)
            continue
        stub = lef_stub(cell, lef_files)
        if stub:
            parts.append(stub)
            continue
        missing.append(cell)
    if missing:
        raise CannotRun("no model or LEF for " + ", ".join(missing))
    Path(path).write_text("\n".join(parts))


# TESTBENCH
def make_pattern(length, seed):
    head = [0, 0, 1, 1, 0, 1, 0, 1, 1] + [0] * 15
    state = ((0x5A5A ^ (seed * 0x1F1F)) & 0xFFFF) or 1
    random_bits = []
    while len(head) + len(random_bits) < length:
        bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
        state = ((state << 1) | bit) & 0xFFFF
        random_bits.append(bit)
    return (head + random_bits)[:length]


def write_testbench(top, ports, chains, path):
    clocks = sorted({chain["clock"] for chain in chains})
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for direction, name, width in ports:
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            value = "1" if name == "scan_en" else "0"
            lines.append(f"  reg {range_text}{name} = {value};")
        else:
            lines.append(f"  wire {range_text}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")

    for chain in chains:
        number = chain["chain"]
        bits = "".join(str(bit) for bit in reversed(chain["pattern"]))
        lines.append(f"  reg [{len(chain['pattern']) - 1}:0] pattern_{number} = {len(chain['pattern'])}'b{bits};")
        lines.append(f"  integer out_errors_{number} = 0, state_errors_{number} = 0, out_checks_{number} = 0, state_checks_{number} = 0;")

    # Per-flop state checks tie the chain file's order to the netlist
    for chain in chains:
        number = chain["chain"]
        lines.append(f"  task check_state_{number}(input integer shifts);")
        lines.append("    begin")
        for position, flop in enumerate(chain["flops"]):
            parity = (position + 1) % 2
            reference = f"dut.{verilog_name(flop)}.QN"
            lines.append(
                f"      if ({reference} !== (pattern_{number}[shifts - {position + 1}] ^ 1'b{parity})) begin"
                f" state_errors_{number} = state_errors_{number} + 1;"
                f" if (state_errors_{number} <= 3) $display(\"chain {number}: flop {position} {flop} holds %b after %0d shifts, expected %b\","
                f" {reference}, shifts, pattern_{number}[shifts - {position + 1}] ^ 1'b{parity}); end")
        lines.append(f"      state_checks_{number} = state_checks_{number} + {len(chain['flops'])};")
        lines.append("    end")
        lines.append("  endtask")

    total = max(chain["length"] + len(chain["pattern"]) for chain in chains) + 1
    lines.append("  integer shifts;")
    lines.append("  initial begin")
    lines.append(f"    for (shifts = 0; shifts < {total}; shifts = shifts + 1) begin")
    lines.append("      #1;")
    for chain in chains:
        number, size = chain["chain"], len(chain["pattern"])
        lines.append(f"      scan_in[{number}] = (shifts < {size}) ? pattern_{number}[shifts] : 1'b0;")
    lines.append(f"      #{PERIOD_NS / 2 - 2};")
    for chain in chains:
        number, length, size = chain["chain"], chain["length"], len(chain["pattern"])
        inverting = chain["inverting"]
        lines.append(f"      if (shifts >= {length} && shifts < {length + size}) begin")
        lines.append(f"        out_checks_{number} = out_checks_{number} + 1;")
        lines.append(f"        if (scan_out[{number}] !== (pattern_{number}[shifts - {length}] ^ 1'b{inverting})) begin")
        lines.append(f"          out_errors_{number} = out_errors_{number} + 1;")
        lines.append(f"          if (out_errors_{number} <= 3) $display(\"chain {number}: scan_out bit %0d is %b, expected %b\","
                     f" shifts - {length}, scan_out[{number}], pattern_{number}[shifts - {length}] ^ 1'b{inverting});")
        lines.append("        end")
        lines.append("      end")
        lines.append(f"      if (shifts >= {length} && shifts < {length + SNAPSHOTS}) check_state_{number}(shifts);")
    lines.append(f"      #{PERIOD_NS / 2 + 1};")
    lines.append("    end")
    for chain in chains:
        number = chain["chain"]
        lines.append(f"    $display(\"RESULT {number} %0d %0d %0d %0d\", out_checks_{number}, out_errors_{number},"
                     f" state_checks_{number}, state_errors_{number});")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def check_chains(chains, ports, cells):
    port_names = {name for _, name, _ in ports}
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in port_names:
            raise CannotRun(f"netlist has no port {port}")
    seen = {}
    problems = []
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {chain['chain']}: length {chain['length']} but {len(chain['flops'])} flops listed")
        if chain["inverting"] != chain["length"] % 2:
            problems.append(f"chain {chain['chain']}: inversion parity {chain['inverting']} does not follow from {chain['length']} inverting flops")
        if chain["clock"] not in port_names:
            problems.append(f"chain {chain['chain']}: clock {chain['clock']} is not a port")
        for flop in chain["flops"]:
            if flop not in cells:
                problems.append(f"chain {chain['chain']}: {flop} is not in the netlist")
            elif flop in seen:
                problems.append(f"{flop} is on chains {seen[flop]} and {chain['chain']}")
            seen[flop] = chain["chain"]
    # Spare flops stay out of the chains until a metal fix uses them.
    scan_flops = {name for name, cell in cells.items() if cell.startswith("SDFH") and not name.startswith("spare_c")}
    plain_flops = sorted(name for name, cell in cells.items() if re.match(r"(DFF|SDFL)", cell))
    unchained = sorted(scan_flops - set(seen))
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, for example {unchained[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, for example {plain_flops[0]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a netlist in Icarus")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.json written by scan_stitch.tcl")
    parser.add_argument("--top")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros, which are simulated as empty boxes")
    parser.add_argument("--work", default="build/scan/shift_sim")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        top, ports, cells, defined = read_netlist(args.netlist, args.top)
        chains = json.loads(Path(args.chains).read_text())["chains"]
        if not chains:
            raise CannotRun(f"{args.chains} lists no chain")
        problems = check_chains(chains, ports, cells)
        for chain in chains:
            chain["pattern"] = make_pattern(chain["length"] + 16, chain["chain"])

        lef_files = args.lef + sorted(str(path) for path in KIT_LEF.glob("fake*.lef"))
        write_models(set(cells.values()), defined, lef_files, work / "cells.v")
        write_testbench(top, ports, chains, work / "scan_shift_tb.v")

        build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb",
                                str(work / "scan_shift_tb.v"), args.netlist, str(work / "cells.v")],
                               capture_output=True, text=True, timeout=args.timeout)
        (work / "iverilog.log").write_text(build.stdout + build.stderr)
        errors = [line for line in (build.stdout + build.stderr).splitlines() if "error" in line.lower()]
        if build.returncode != 0:
            raise CannotRun("iverilog failed:\n" + "\n".join(errors[:20]))
        run = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")], capture_output=True, text=True,
                             timeout=args.timeout)
        (work / "vvp.log").write_text(run.stdout + run.stderr)
    except CannotRun as error:
        print(f"SCAN SHIFT CANNOT RUN: {error}")
        return 2
    except subprocess.TimeoutExpired as error:
        print(f"SCAN SHIFT CANNOT RUN: time-out after {error.timeout} s")
        return 2

    output = run.stdout.splitlines()
    if "SHIFT DONE" not in output:
        print("\n".join(output[-20:]))
        print("SCAN SHIFT CANNOT RUN: simulation did not finish")
        return 2
    results = {}
    for line in output:
        if line.startswith("RESULT "):
            number, out_checks, out_errors, state_checks, state_errors = map(int, line.split()[1:])
            results[number] = (out_checks, out_errors, state_checks, state_errors)
        elif line != "SHIFT DONE" and "$finish called" not in line:
            print(line)

    failed = bool(problems)
    for problem in problems:
        print(f"scan chains: {problem}")
    for chain in chains:
        out_checks, out_errors, state_checks, state_errors = results[chain["chain"]]
        verdict = "pass" if out_errors == 0 and state_errors == 0 and out_checks == len(chain["pattern"]) else "FAIL"
        failed |= verdict == "FAIL"
        print(f"chain {chain['chain']}  {chain['clock']:<9} {chain['length']:6d} flops  "
              f"{'inverting' if chain['inverting'] else 'true     '}  "
              f"scan_out {out_checks - out_errors}/{out_checks} bits  "
              f"flop states {state_checks - state_errors}/{state_checks}  {verdict}")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
