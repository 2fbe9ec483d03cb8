#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.01


# COMPARISON CONSTRAINTS
# The functional SDC counts port budgets from the mean clock arrival at the
# block's registers, which a black box does not have. Both sessions time
# every port against the clock at the block's clock pin instead: the flat
# one through the propagated tree, the model one through the insertion
# delay that the model's arcs carry. For the same reason both drop
# -ignore_clock_latency from the bounds on resets and crossings, because a
# model's check always counts from its clock pin and keeps the insertion.
# The wrapper leaves out the derates on the block's own cells, which it
# does not hold.
def comparison_sdcs(functional):
    text = re.sub(r"^source\s+/opt/signoff/sdc\.tcl\s*\n", "", functional, flags=re.M)
    text = re.sub(r"\[at_mean_arrival\s+(\w+)\]", r"[list -clock \1]", text)
    if re.search(r"at_mean_arrival|mean_clock_arrival", text):
        raise ValueError("the functional SDC uses the mean clock arrival in a form this check does not rewrite")
    flat = text.replace(" -ignore_clock_latency", "")
    top = re.sub(r"^set_timing_derate\b.*\[get_lib_cells [^\]]*\].*\n", "", flat, flags=re.M)
    return flat, top


# WRAPPER TOP
def wrapper_verilog(netlist, design):
    with open(netlist) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    match = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"{netlist} has no module {design}")
    order = [name.strip() for name in match.group(1).split(",") if name.strip()]
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, width.replace(" ", ""))
    missing = [name for name in order if name not in declared]
    if missing:
        raise ValueError(f"{netlist}: no direction for ports {' '.join(missing[:5])}")
    lines = [f"module {design}_wrapper ({', '.join(order)});"]
    for name in order:
        direction, width = declared[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in order)
    lines.append(f"  {design} u_{design} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(order)


# SESSIONS
def run_session(args, kind, corner, environment):
    report = os.path.join(args.out, f"{kind}_{corner}.txt")
    log = os.path.join(args.out, f"{kind}_{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    session_env = dict(os.environ, KIT_TCL=os.path.abspath(args.kit), THREADS=str(args.threads),
                       VIEW_CORNER=corner, VIEW_KIND=kind, DESIGN=args.design, REPORT_FILE=os.path.abspath(report),
                       SFC_SCAN_EN_FREE="1", **environment)
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.call(shlex.split(args.layout) + [args.session], env=session_env,
                                 stdout=output, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if status != 0 or not os.path.exists(report):
        raise RuntimeError(f"the {kind} session at {corner} stopped with exit {status}, see {log}")
    return read_report(report), seconds


def read_report(path):
    ports = {}
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise RuntimeError(f"{path}:{number} is not a row of six fields")
            port, direction, clock, kind, slack, arrival = fields
            ports[port] = direction
            if clock == "clock":
                continue
            figures[(port, clock, kind, "slack")] = None if slack == "-" else float(slack)
            if direction != "input":
                figures[(port, clock, kind, "arrival")] = None if arrival == "-" else float(arrival)
    if not ports:
        raise RuntimeError(f"{path} holds no ports")
    return ports, figures


# COMPARISON
def compare(corner, flat, model, skipped, say):
    flat_ports, flat_figures = flat
    model_ports, model_figures = model
    faults = []
    for port in sorted(set(flat_ports) ^ set(model_ports)):
        faults.append(f"{corner} port {port} is in the {'flat' if port in flat_ports else 'model'} session only")

    for port in sorted(skipped - set(flat_ports)):
        faults.append(f"{corner} port {port} is listed as not compared, but the block has no such port")

    by_port = {}
    for key in set(flat_figures) | set(model_figures):
        by_port.setdefault(key[0], []).append(key)
    worst = {}
    compared = set()
    for port in sorted(set(flat_ports) & set(model_ports)):
        if flat_ports[port] != model_ports[port]:
            faults.append(f"{corner} port {port} is {flat_ports[port]} flat and {model_ports[port]} in the model")
            continue
        keys = sorted(by_port.get(port, []))
        timed = [key for key in keys if flat_figures.get(key) is not None or model_figures.get(key) is not None]
        if port in skipped:
            if timed:
                faults.append(f"{corner} port {port} is listed as not compared, but has timed paths")
            continue
        if not timed:
            faults.append(f"{corner} port {port} has no timed path in either session and is not listed")
            continue
        for key in timed:
            _, clock, kind, figure = key
            flat_value, model_value = flat_figures.get(key), model_figures.get(key)
            label = f"{port} {kind} {figure} on {clock}"
            if flat_value is None or model_value is None:
                faults.append(f"{corner} {label} is timed only in the {'model' if flat_value is None else 'flat'} session")
                continue
            difference = model_value - flat_value
            limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat_value))
            entry = (abs(difference), f"{port} {kind}", flat_value, model_value)
            if (figure, clock) not in worst or entry[0] > worst[(figure, clock)][0]:
                worst[(figure, clock)] = entry
            if abs(difference) > limit:
                faults.append(f"{corner} {label}: flat {flat_value:.1f} ps, model {model_value:.1f} ps, "
                              f"{difference:+.1f} ps beyond {limit:.1f}")
        compared.add(port)

    say(f"{corner}: {len(compared)} ports compared, {len(skipped & set(flat_ports))} listed as not compared")
    for (figure, clock), (size, label, flat_value, model_value) in sorted(worst.items(), reverse=True):
        name = "slack" if figure == "slack" else "clock to output"
        say(f"{corner}: worst {name} difference on {clock} {size:.1f} ps, {label}: "
            f"flat {flat_value:.1f} ps, model {model_value:.1f} ps")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Times a block's abstract and timing models against flat timing.")
    parser.add_argument("--layout", required=True, help="command that runs a layout script")
    parser.add_argument("--session", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--view-name", help="file name of the views, NAME.lef and NAME_CORNER.lib; DESIGN by default")
    parser.add_argument("--views", required=True, help="folder of NAME.lef and NAME_CORNER.lib")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--skip", nargs="+", action="append", default=[], metavar=("REASON", "PORT"),
                        help="ports that are not compared, after the reason")
    args = parser.parse_args()

    def say(text):
        print(f"check_views: {text}", flush=True)

    os.makedirs(args.out, exist_ok=True)
    skipped = {}
    for reason, *ports in args.skip:
        for port in ports:
            skipped[port] = reason

    # INPUTS
    try:
        with open(args.sdc) as source:
            flat_sdc, top_sdc = comparison_sdcs(source.read())
        wrapper, count = wrapper_verilog(args.netlist, args.design)
    except (OSError, ValueError) as error:
        say(f"FAIL cannot prepare the comparison: {error}")
        return 1
    files = {}
    for name, text in (("flat.sdc", flat_sdc), ("top.sdc", top_sdc), (f"{args.design}_wrapper.v", wrapper)):
        files[name] = os.path.abspath(os.path.join(args.out, name))
        with open(files[name], "w") as output:
            output.write(text)
    say(f"wrapper top {files[args.design + '_wrapper.v']} with {count} ports")
    view_name = args.view_name or args.design
    lef = os.path.abspath(os.path.join(args.views, f"{view_name}.lef"))

    # FLAT AND MODEL TIMING
    faults = []
    for corner in args.corners:
        model_lib = os.path.abspath(os.path.join(args.views, f"{view_name}_{corner}.lib"))
        try:
            flat, flat_seconds = run_session(args, "flat", corner, {
                "NETLIST": os.path.abspath(args.netlist), "SPEF": os.path.abspath(args.spef),
                "SDC_FILE": files["flat.sdc"]})
            model, model_seconds = run_session(args, "model", corner, {
                "MODEL_LIB": model_lib, "MODEL_LEF": lef, "WRAPPER": files[f"{args.design}_wrapper.v"],
                "SDC_FILE": files["top.sdc"]})
        except (OSError, RuntimeError, ValueError) as error:
            faults.append(f"{corner} {error}")
            continue
        say(f"{corner}: flat session {flat_seconds:.1f} s, model session {model_seconds:.1f} s ({model_lib})")
        faults += compare(corner, flat, model, set(skipped), say)

    # NOT COMPARED
    reasons = {}
    for port, reason in skipped.items():
        reasons.setdefault(reason, []).append(port)
    for reason, ports in reasons.items():
        shown = " ".join(ports[:4]) + (f" and {len(ports) - 4} more" if len(ports) > 4 else "")
        say(f"not compared, {reason}: {shown}")

    # VERDICT
    for fault in faults[:30]:
        say(f"FAIL {fault}")
    if len(faults) > 30:
        say(f"FAIL and {len(faults) - 30} more")
    if faults:
        say(f"FAIL {len(faults)} {'fault' if len(faults) == 1 else 'faults'}, corners {' '.join(args.corners)}")
        return 1
    say(f"PASS every compared port within {TOLERANCE_PS:.0f} ps or {TOLERANCE_SHARE:.0%}, corners {' '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
