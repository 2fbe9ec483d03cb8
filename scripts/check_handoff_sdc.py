#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TOLERANCE_PS = 0.1
FORBIDDEN = ("source", "/opt/signoff", "at_mean_arrival", "mean_clock_arrival")
NAME = r"(?:\{([^}]*)\}|([^\s\]]+))"
PORT_DELAY = re.compile(r"^set_(?:input|output)_delay\b.*\[get_ports " + NAME + r"\]$")
CLOCK = re.compile(r"-clock \[get_clocks " + NAME + r"\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins " + NAME + r"\]")


# SESSIONS
def run_session(args, mode, kind, sdc, helper):
    report = os.path.join(args.out, f"{mode}_{kind}.txt")
    log = os.path.join(args.out, f"{mode}_{kind}.log")
    if os.path.exists(report):
        os.remove(report)
    session_env = dict(os.environ, KIT_TCL=os.path.abspath(args.kit), THREADS=str(args.threads),
                       DB_FILE=os.path.abspath(args.db), SPEF_FILE=os.path.abspath(args.spef),
                       SDC_FILE=os.path.abspath(sdc), SDC_HELPER="1" if helper else "0",
                       REPORT_FILE=os.path.abspath(report))
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.call(shlex.split(args.layout) + [args.session], env=session_env,
                                 stdout=output, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if status != 0 or not os.path.exists(report):
        reason = ""
        with open(log) as source:
            errors = [line.strip() for line in source if line.startswith(("Error", "[ERROR"))]
        if errors:
            reason = f": {errors[0]}"
        raise RuntimeError(f"the {kind} session stopped with exit {status}{reason} (see {log})")
    return read_report(report), seconds


def read_report(path):
    constraints = []
    slacks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "constraint" and len(fields) == 2:
                constraints.append(fields[1])
            elif fields[0] == "slack" and len(fields) == 6:
                _, port, direction, check, clock, slack = fields
                slacks[(port, check)] = (direction, clock, None if slack == "-" else float(slack))
            else:
                raise RuntimeError(f"{path}:{number} is not a row of the report")
    if not constraints or not slacks:
        raise RuntimeError(f"{path} holds no constraints or no ports")
    return constraints, slacks


# PORT DELAYS
# {port: sorted delay commands} and {clock: reference pins}.
def port_delays(constraints):
    delays = {}
    references = {}
    for command in constraints:
        match = PORT_DELAY.match(command)
        if not match:
            continue
        delays.setdefault(match.group(1) or match.group(2), []).append(command)
        clock = CLOCK.search(command)
        reference = REFERENCE.search(command)
        if clock:
            pin = "none"
            if reference:
                pin = reference.group(1) or reference.group(2)
            references.setdefault(clock.group(1) or clock.group(2), set()).add(pin)
    return {port: sorted(commands) for port, commands in delays.items()}, references


# COMPARISON
def compare(mode, committed, copy, say):
    faults = []
    committed_constraints, committed_slacks = committed
    copy_constraints, copy_slacks = copy

    # Constrained ports, their delays and references.
    committed_delays, committed_references = port_delays(committed_constraints)
    copy_delays, copy_references = port_delays(copy_constraints)
    for port in sorted(set(committed_delays) ^ set(copy_delays)):
        side = "committed SDC" if port in committed_delays else "copy"
        faults.append(f"{mode} port {port} has a delay in the {side} only")
    changed = [port for port in sorted(set(committed_delays) & set(copy_delays))
               if committed_delays[port] != copy_delays[port]]
    if changed:
        port = changed[0]
        first = next(pair for pair in zip(committed_delays[port], copy_delays[port]) if pair[0] != pair[1])
        faults.append(f"{mode} delays of {len(changed)} ports differ, first {port}: committed SDC '{first[0]}', "
                      f"copy '{first[1]}'")
    count = sum(len(commands) for commands in committed_delays.values())
    say(f"{mode}: {len(committed_delays)} ports with {count} delays in the committed SDC, "
        f"{len(copy_delays)} ports with {sum(len(c) for c in copy_delays.values())} in the copy")
    for clock in sorted(set(committed_references) | set(copy_references)):
        say(f"{mode}: {clock} reference committed SDC {' '.join(sorted(committed_references.get(clock, {'none'})))}, "
            f"copy {' '.join(sorted(copy_references.get(clock, {'none'})))}")

    # Every other constraint.
    others = [sorted(c for c in constraints if not PORT_DELAY.match(c))
              for constraints in (committed_constraints, copy_constraints)]
    missing = sorted(set(others[0]) - set(others[1]))
    extra = sorted(set(others[1]) - set(others[0]))
    for command in missing[:5]:
        faults.append(f"{mode} the copy lacks '{command}'")
    for command in extra[:5]:
        faults.append(f"{mode} the copy adds '{command}'")
    if len(missing) + len(extra) > 10:
        faults.append(f"{mode} and {len(missing) + len(extra) - 10} more constraints differ")
    say(f"{mode}: other constraints {len(others[0])} in the committed SDC, {len(others[1])} in the copy, "
        f"{len(missing) + len(extra)} differ")

    # Slack of every port, with the worst of each group.
    groups = {}
    largest = None
    apart = set()
    for key in sorted(set(committed_slacks) | set(copy_slacks)):
        port, check = key
        if key not in committed_slacks or key not in copy_slacks:
            faults.append(f"{mode} port {port} {check} is timed in one session only")
            continue
        direction, clock, committed_slack = committed_slacks[key]
        copy_clock, copy_slack = copy_slacks[key][1:]
        if (committed_slack is None) != (copy_slack is None) or clock != copy_clock:
            faults.append(f"{mode} port {port} {check}: committed SDC {clock} {committed_slack}, "
                          f"copy {copy_clock} {copy_slack}")
            continue
        if committed_slack is None:
            continue
        difference = copy_slack - committed_slack
        if largest is None or abs(difference) > largest[0]:
            largest = (abs(difference), f"{port} {check}", committed_slack, copy_slack)
        if abs(difference) > TOLERANCE_PS:
            apart.add(port)
        group = groups.setdefault((direction, clock, check), [None, None, 0])
        group[0] = committed_slack if group[0] is None else min(group[0], committed_slack)
        group[1] = copy_slack if group[1] is None else min(group[1], copy_slack)
        group[2] += 1
    for (direction, clock, check), (worst_committed, worst_copy, ports) in sorted(groups.items()):
        corner = "SS" if check == "setup" else "FF"
        clock = "no clock" if clock == "-" else clock
        say(f"{mode}: {direction}s on {clock}, {check} {corner} worst {worst_committed:.2f} ps committed SDC, "
            f"{worst_copy:.2f} ps copy, {ports} ports")
    if largest is None:
        faults.append(f"{mode} no port has a timed path")
        return faults
    size, label, committed_slack, copy_slack = largest
    say(f"{mode}: largest port slack difference {size:.3f} ps ({label})")
    if apart:
        faults.append(f"{mode} slack of {len(apart)} ports differs by more than {TOLERANCE_PS} ps, largest {label}: "
                      f"committed SDC {committed_slack:.2f} ps, copy {copy_slack:.2f} ps")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Times the stand-alone hand-off SDCs against the committed ones.")
    parser.add_argument("--layout", required=True, help="command that runs a layout script")
    parser.add_argument("--session", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--mode", nargs=3, action="append", required=True, metavar=("NAME", "COMMITTED", "COPY"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    def say(text):
        print(f"check_handoff_sdc: {text}", flush=True)

    os.makedirs(args.out, exist_ok=True)
    faults = []
    for mode, committed_sdc, copy_sdc in args.mode:
        # Words that would tie the copy to this machine.
        try:
            with open(copy_sdc) as source:
                text = source.read()
        except OSError as error:
            faults.append(f"{mode} cannot read the copy: {error}")
            continue
        for number, line in enumerate(text.splitlines(), 1):
            for word in FORBIDDEN:
                if word in line:
                    faults.append(f"{mode} {copy_sdc}:{number} holds '{word}': {line.strip()}")

        # The committed SDC with the helper, the copy without it.
        try:
            committed, committed_seconds = run_session(args, mode, "committed", committed_sdc, True)
            copy, copy_seconds = run_session(args, mode, "copy", copy_sdc, False)
        except (OSError, RuntimeError) as error:
            faults.append(f"{mode} {error}")
            continue
        say(f"{mode}: committed SDC session {committed_seconds:.1f} s, copy session {copy_seconds:.1f} s ({copy_sdc})")
        faults += compare(mode, committed, copy, say)

    # VERDICT
    modes = " ".join(mode for mode, _, _ in args.mode)
    for fault in faults[:30]:
        say(f"FAIL {fault}")
    if len(faults) > 30:
        say(f"FAIL and {len(faults) - 30} more")
    if faults:
        say(f"FAIL {len(faults)} {'fault' if len(faults) == 1 else 'faults'}, modes {modes}")
        return 1
    say(f"PASS modes {modes}: same constraints, port delays and references, every port's setup SS and "
        f"hold FF slack within {TOLERANCE_PS} ps, no helper read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
