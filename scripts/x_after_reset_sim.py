#!/usr/bin/env python3
import argparse
import glob
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import CannotRun, write_models  # noqa: E402

CONTROL_OUTPUTS = ["req_ready", "hdr_valid", "fetch_valid", "fill_ready", "apb_pready", "apb_pslverr"]
# The block has left reset when these have risen: after a core reset they rise once the sweep of the tags and the
# push of CTRL, TICK and the profiles are done (Wimble-AHC interface, Reset), about 920 core cycles after rst_n.
READY_OUTPUTS = ["req_ready", "fill_ready"]
CLOCKS = {"clk": ("rst_n", 1250), "apb_pclk": ("apb_presetn", 10000)}  # clock: reset, period in ps
RESET_CYCLES = 20
SETTLE_CYCLES = 8


def top_ports(files, top):
    for path in files:
        text = re.sub(r"//.*", "", Path(path).read_text())
        header = re.search(rf"\bmodule\s+{top}\b(.*?)\)\s*;", text, re.S)
        if not header:
            continue
        ports = []
        declaration = r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(\[[^\]]*\]\s*)?(\w+)"
        for direction, width, name in re.findall(declaration, header.group(1)):
            if direction == "inout":
                raise CannotRun(f"{path}: inout port {name} is not supported")
            if width and not re.fullmatch(r"\[\s*\d+\s*:\s*\d+\s*\]\s*", width):
                raise CannotRun(f"{path}: port {name} has a range that is not numeric: {width}")
            ports.append((direction, width.strip(), name))
        if not ports:
            raise CannotRun(f"{path}: no ports found on {top}")
        return ports
    raise CannotRun(f"module {top} not found in {', '.join(files)}")


def write_testbench(top, ports, outputs, ready, cycles, path):
    names = {name for _, _, name in ports}
    for name in outputs + ready + [reset for reset, _ in CLOCKS.values()] + list(CLOCKS):
        if name not in names:
            raise CannotRun(f"{top} has no port {name}")
    core_period = CLOCKS["clk"][1]
    lines = ["`timescale 1ps/1ps", "module x_after_reset_tb;"]
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  wire {width} {name};")
        elif name in CLOCKS:
            lines.append(f"  reg {name} = 1'b0;")
        elif name in (reset for reset, _ in CLOCKS.values()):
            lines.append(f"  reg {name} = 1'b0;")
        elif name.endswith("_ready"):
            lines.append(f"  reg {width} {name} = '1;")
        else:
            lines.append(f"  reg {width} {name} = '0;")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("  integer errors = 0;")
    lines.append("  reg checking = 1'b0;")
    lines.append("  time released = 0;")
    # First time at which each ready output is sampled 1 after rst_n is released (0: never)
    for name in ready:
        lines.append(f"  time {name}_rise = 0;")
        lines.append(f"  always @(negedge clk) if (released != 0 && {name}_rise == 0 && {name} === 1'b1) {name}_rise = $time;")

    for clock, (reset, period) in CLOCKS.items():
        lines.append(f"  always #{period // 2} {clock} = ~{clock};")
        domain_outputs = [name for name in outputs if name.startswith("apb_") == (clock == "apb_pclk")]
        for name in domain_outputs:
            lines.append(f"  always @(negedge {clock}) if (checking && ^{name} === 1'bx) begin")
            lines.append("    errors = errors + 1;")
            lines.append(f"    if (errors <= 10) $display(\"{name} is %b at %0t ps\", {name}, $time);")
            lines.append("  end")

    # Both resets are asserted from the start and released one APB cycle
    # apart, so that the check covers reset, release and the idle state after.
    apb_period = CLOCKS["apb_pclk"][1]
    lines.append("  initial begin")
    lines.append(f"    #{SETTLE_CYCLES * apb_period};")
    lines.append("    checking = 1'b1;")
    lines.append(f"    #{(RESET_CYCLES - SETTLE_CYCLES) * apb_period};")
    lines.append("    rst_n = 1'b1;")
    lines.append("    released = $time;")
    lines.append(f"    #{apb_period};")
    lines.append("    apb_presetn = 1'b1;")
    lines.append(f"    #{cycles * core_period};")
    for name in ready:
        lines.append(f"    $display(\"READY {name} %b %0d %0d\", {name}, {name}_rise != 0, "
                     f"{name}_rise == 0 ? 0 : ({name}_rise - released) / {core_period});")
    lines.append("    $display(\"X CHECK DONE %0d\", errors);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Four-state check that control outputs are known after reset")
    parser.add_argument("--design", default="design.json", help="gives the RTL files in order and the top")
    parser.add_argument("--files", nargs="+", help="RTL files in compile order, in place of the design's list")
    parser.add_argument("--rtl-dir", help="read the design's files from this folder instead of their own")
    parser.add_argument("--models", default="tb/models/*.sv", help="macro models (glob)")
    parser.add_argument("--outputs", nargs="+", default=CONTROL_OUTPUTS)
    parser.add_argument("--ready", nargs="+", default=READY_OUTPUTS,
                        help="outputs that must have risen and be 1 at the end, once the block has left reset")
    parser.add_argument("--cycles", type=int, default=2000,
                        help="core cycles checked after rst_n is released; must reach past the rise of ready")
    parser.add_argument("--work", default="build/scan/x_after_reset")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(args.design).read_text())
        top = design["top"]
        files = list(args.files or design["files"])
        if args.rtl_dir:
            files = [str(Path(args.rtl_dir) / Path(name).name) for name in files]
        models = sorted(glob.glob(args.models))
        if not models:
            raise CannotRun(f"no macro models match {args.models}")
        for name in files + models:
            if not Path(name).exists():
                raise CannotRun(f"{name} is missing")
        ports = top_ports(files, top)

        # Kit cells that the RTL instantiates (clock gates) get the kit's models
        kit_cells = set()
        for name in files:
            kit_cells |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", Path(name).read_text()))
        if kit_cells:
            write_models(kit_cells, set(), [], work / "cells.v")
            models.append(str(work / "cells.v"))
        write_testbench(top, ports, args.outputs, args.ready, args.cycles, work / "x_after_reset_tb.sv")

        includes = [f"-I{directory}" for directory in design.get("inc") or []]
        command = ["iverilog", "-g2012", "-o", str(work / "x_after_reset.vvp"), "-s", "x_after_reset_tb", *includes,
                   *files, *models, str(work / "x_after_reset_tb.sv")]
        build = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        (work / "iverilog.log").write_text(" ".join(command) + "\n" + build.stdout + build.stderr)
        if build.returncode != 0:
            messages = [line for line in (build.stdout + build.stderr).splitlines() if line.strip()]
            # Errors are listed ahead of the rest, because Icarus prints a "sorry" note for
            # every constant select in an always_comb, and those notes hid the errors.
            errors = [line for line in messages if re.search(r": (syntax )?error\b|error\(s\)|I give up", line)]
            notes = [line for line in messages if line not in errors]
            raise CannotRun("Icarus did not compile the RTL:\n" + "\n".join((errors + notes)[:40]))
        run = subprocess.run(["vvp", "-n", str(work / "x_after_reset.vvp")], capture_output=True, text=True,
                             timeout=args.timeout)
        (work / "vvp.log").write_text(run.stdout + run.stderr)
    except CannotRun as error:
        print(f"X AFTER RESET CANNOT RUN: {error}")
        return 2
    except subprocess.TimeoutExpired as error:
        print(f"X AFTER RESET CANNOT RUN: time-out after {error.timeout} s")
        return 2

    done = [line for line in run.stdout.splitlines() if line.startswith("X CHECK DONE")]
    ready = {}
    for line in run.stdout.splitlines():
        if line.startswith("READY "):
            fields = line.split()
            if len(fields) != 5 or fields[3] not in ("0", "1") or not fields[4].isdigit():
                print(f"X AFTER RESET CANNOT RUN: unparsed line: {line}")
                return 2
            ready[fields[1]] = (fields[2], int(fields[4]) if fields[3] == "1" else None)
        elif not line.startswith("X CHECK DONE") and "$finish called" not in line:
            print(line)
    if not done:
        print("X AFTER RESET CANNOT RUN: simulation did not finish")
        return 2
    missing = [name for name in args.ready if name not in ready]
    if missing:
        print(f"X AFTER RESET CANNOT RUN: no end value reported for {', '.join(missing)}")
        return 2
    errors = int(done[0].split()[-1])
    print(f"checked {', '.join(args.outputs)} from {SETTLE_CYCLES} APB cycles into reset to {args.cycles} core cycles "
          f"after rst_n")
    not_ready = 0
    for name in args.ready:
        value, rise = ready[name]
        risen = f"first 1 at {rise} core cycles after rst_n" if rise is not None else "never 1 after rst_n"
        print(f"{name} is {value} at the end ({risen})")
        if value != "1":
            not_ready += 1
    if errors:
        print(f"X AFTER RESET FAIL: {errors} unknown samples")
    if not_ready:
        print(f"X AFTER RESET FAIL: {not_ready} of {', '.join(args.ready)} not 1 at the end: "
              f"the block has not left reset within the window")
    if errors or not_ready:
        return 1
    print("X AFTER RESET PASS")
    return 0

if __name__ == "__main__":
    sys.exit(main())
