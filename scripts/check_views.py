#!/usr/bin/env python3
"""Timing-model check: the block's Liberty model of one corner against flat timing of the same corner.

For every port bit, the worst setup and hold slack is read twice with the same boundary constraints: once flat, from
the final database with its SPEF and that corner's cell libraries, and once with the Liberty model in place of the
block, instantiated in a wrapper. The check fails where the model gives more slack than flat timing by more than the
margin (an optimistic model hides misses at the top), where a port is timed in one analysis and not in the other,
or where either analysis cannot run or leaves a port without a figure.

write_timing_model keeps one value per arc, taken from the max analysis, so the model's early delays are optimistic
against the block's min analysis. It also sets the SDC's timing derates aside while it
writes. views.mk puts the block's derates back into the input setup and hold checks (scripts/model_derates.py, with
the offsets that flow/views.tcl measures) and leaves the delay arcs to the top's derates. The check therefore tests
the model together with the port margins that the integration notes ask the top to add: it fails where the model,
with the margin taken off, still gives more slack than flat timing. Ports that the notes tell the top to time
flat (the resets, whose max-delay exception ignores clock latency, which the model has folded into its arcs) are
listed with their figures and left out of the comparison.

The boundary constraints are the model's SDC (views.mk's model.sdc) with each I/O delay's reference pin dropped, so
that both analyses count the delays from the clock port, and, in the model's analysis, without the commands that name
the block's inside (the SRAMs' derates, exceptions to internal pins). The global derates stay in both, because at the
top they apply to the model's delay arcs as to any cell's. They do not reach its check arcs, which carry the block's
own derates.

Usage: check_views.py --corner fast --liberty wimble_ahc_fast.lib --odb 6_final.odb --netlist 6_final.v
                      --spef 6_final.spef --sdc model.sdc --work DIR --setup-margin 35 --hold-margin 25
                      [--exempt rst_n apb_presetn]
The corner's cell libraries come from SLOW_LIB_FILES, TYP_LIB_FILES or FAST_LIB_FILES in the environment (the flow's
vars.sh, where make views sets the typical list).
Exit status: 0 pass, 1 a model optimistic beyond the margin, 2 the check could not run.
"""
import argparse
import os
import re
import subprocess
import sys

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    """A check that cannot run: exit status 2, never a pass."""
    print("check_views: cannot run: " + message)
    sys.exit(2)

KEEP = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay", "set_output_delay",
        "set_load", "set_max_delay", "set_false_path", "set_clock_latency", "set_timing_derate"}


def commands(path):
    """The SDC's commands, continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def boundary_sdc(source, flat_path, model_path):
    flat, model = [], []
    for command in commands(source):
        name = command.split()[0]
        if name == "current_design":
            continue
        if name not in KEEP:
            fail(f"unexpected SDC command '{name}' in {source}")
        command = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", command)
        flat.append(command)
        if "get_pins" in command or "get_cells" in command or "get_lib_cells" in command:
            continue
        model.append(command)
    open(flat_path, "w").write("\n".join(flat) + "\n")
    open(model_path, "w").write("\n".join(model) + "\n")
    return len(flat), len(model)


def wrapper(netlist, path):
    """A top that instantiates the block's model with every port brought out under its own name."""
    text = open(netlist).read()
    match = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)(?=^\s*(?!input|output|inout|wire)\w+\s+\S+\s*\()", text,
                      re.S | re.M)
    if not match:
        fail(f"no module header in {netlist}")
    name, ports = match.group(1), [p.strip() for p in match.group(2).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([\w$]+)\s*;", match.group(3), re.M)
    declared = {d[2] for d in declarations}
    if set(ports) != declared:
        fail(f"ports and declarations of {name} differ: {sorted(set(ports) ^ declared)[:5]}")
    lines = [f"module {name}_model_top ({', '.join(ports)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{port};" for kind, width, port in declarations]
    lines.append(f"  {name} u_model ({', '.join(f'.{p}({p})' for p in ports)});")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return name, len(ports)


def run(work, stem, environment):
    log = os.path.join(work, stem + ".log")
    env = dict(os.environ, **environment)
    # The flat analysis reads the database in OpenROAD; the model needs no layout, so OpenSTA links it alone.
    tool = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4"] if stem == "flat" else \
        ["sta", "-no_init", "-no_splash", "-threads", "4", "-exit"]
    result = subprocess.run(tool + [os.path.join(SCRIPT_DIR, "check_views.tcl")],
                            env=env, stdout=open(log, "w"), stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the {stem} analysis failed (exit {result.returncode}), see {log}")
    table = os.path.join(work, stem + ".slacks")
    if not os.path.exists(table):
        fail(f"the {stem} analysis wrote no table, see {log}")
    slacks = {}
    for number, line in enumerate(open(table), 1):
        fields = line.split()
        if len(fields) != 4:
            fail(f"{table} line {number} unparsed: {line.strip()}")
        slacks[fields[0]] = fields[1:]
    if not slacks:
        fail(f"the {stem} analysis timed no port")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    for option in ("corner", "liberty", "odb", "netlist", "spef", "sdc", "work"):
        parser.add_argument("--" + option, required=True)
    parser.add_argument("--setup-margin", type=float, required=True,
                        help="ps of setup margin that the integration notes ask for at the block's ports")
    parser.add_argument("--hold-margin", type=float, required=True,
                        help="ps of hold margin that the integration notes ask for at the block's ports")
    parser.add_argument("--exempt", nargs="*", default=[],
                        help="ports that the integration notes tell the top to time flat, with no model figure")
    args = parser.parse_args()

    libraries = os.environ.get(args.corner.upper() + "_LIB_FILES", "").split()
    if not libraries:
        fail(f"{args.corner.upper()}_LIB_FILES is not set (source the flow's vars.sh)")
    for path in [args.liberty, args.odb, args.netlist, args.spef, args.sdc] + libraries:
        if not os.path.exists(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)
    flat_sdc = os.path.join(args.work, "flat.sdc")
    model_sdc = os.path.join(args.work, "model_boundary.sdc")
    counts = boundary_sdc(args.sdc, flat_sdc, model_sdc)
    top_netlist = os.path.join(args.work, "model_top.v")
    block, port_count = wrapper(args.netlist, top_netlist)
    print(f"check_views: corner {args.corner}, {counts[0]} flat and {counts[1]} boundary SDC commands, "
          f"{port_count} ports of {block}")

    flat = run(args.work, "flat", {"CHECK_VIEWS_MODE": "flat", "CHECK_VIEWS_LIBS": " ".join(libraries),
                                   "ODB_FILE": args.odb, "SPEF_FILE": args.spef, "SDC_FILE": flat_sdc,
                                   "TABLE_FILE": os.path.join(args.work, "flat.slacks")})
    model = run(args.work, "model", {"CHECK_VIEWS_MODE": "model", "CHECK_VIEWS_LIBS": args.liberty,
                                     "NETLIST_FILE": top_netlist, "TOP_MODULE": block + "_model_top",
                                     "SDC_FILE": model_sdc, "TABLE_FILE": os.path.join(args.work, "model.slacks")})

    margins = {"setup": args.setup_margin, "hold": args.hold_margin}
    misses, worst = [], {"setup": None, "hold": None}
    if set(flat) != set(model):
        misses.append(f"port sets differ: {sorted(set(flat) ^ set(model))[:5]}")
    unknown = [port for port in args.exempt if port not in flat]
    if unknown:
        misses.append(f"exempt ports that the block does not have: {unknown}")
    for port in sorted(set(flat) & set(model)):
        if port in args.exempt:
            print(f"check_views: {port} exempt (flat {flat[port][1]} / {flat[port][2]} ps, "
                  f"model {model[port][1]} / {model[port][2]} ps setup / hold)")
            continue
        direction, *flat_slacks = flat[port]
        for index, check in enumerate(("setup", "hold")):
            a, b = flat_slacks[index], model[port][1 + index]
            if (a == "none") != (b == "none"):
                misses.append(f"{port} {check}: flat {a}, model {b}")
                continue
            if a == "none":
                continue
            optimism = float(b) - float(a)
            if worst[check] is None or optimism > worst[check][0]:
                worst[check] = (optimism, port, float(a), float(b))
            if optimism > margins[check]:
                misses.append(f"{port} {check}: model {float(b):.1f} ps, flat {float(a):.1f} ps, "
                              f"{optimism:+.1f} ps over a margin of {margins[check]} ps")
    for check, figure in worst.items():
        if figure is None:
            misses.append(f"no port has a {check} figure")
        else:
            print(f"check_views: {check}: most optimistic port {figure[1]}, model {figure[3]:.1f} ps against flat "
                  f"{figure[2]:.1f} ps ({figure[0]:+.1f} ps)")
    if misses:
        print(f"check_views: FAIL, {len(misses)} misses:")
        for miss in misses[:20]:
            print("  " + miss)
        return 1
    print(f"check_views: PASS, with {args.setup_margin} ps of setup and {args.hold_margin} ps of hold margin the "
          f"{args.corner} model is not optimistic against flat timing at any of {len(flat) - len(args.exempt)} "
          f"port bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
