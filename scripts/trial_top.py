#!/usr/bin/env python3
import argparse
import re
import sys

from check_lef import Unreadable, read_lef

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


# PORTS
# Bit pins such as apb_paddr[3] are gathered into buses, which must run
# without gaps so that a bus port of the top matches the block's.
def top_ports(block):
    ports = {}
    for name, pin in block["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] not in DIRECTIONS:
            raise ValueError(f"pin {name} has direction {pin['direction']}")
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        port = ports.setdefault(base, {"direction": pin["direction"], "indices": []})
        if port["direction"] != pin["direction"]:
            raise ValueError(f"bus {base} mixes {port['direction']} and {pin['direction']} pins")
        port["indices"].append(index)
    for base, port in ports.items():
        indices = port["indices"]
        if None in indices and len(indices) > 1:
            raise ValueError(f"{base} is both a pin and a bus")
        if None not in indices and sorted(indices) != list(range(min(indices), max(indices) + 1)):
            raise ValueError(f"bus {base} has gaps in {min(indices)} to {max(indices)}")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Writes a top that wires every signal pin of a block's abstract to a top port.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", default="block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        block = read_lef(args.lef, 1000)
        ports = top_ports(block)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"trial_top: FAIL cannot read the abstract: {error}")
        return 1
    if not ports:
        print(f"trial_top: FAIL {args.lef} has no signal pins")
        return 1

    # TOP
    names = sorted(ports)
    lines = [f"module {args.top} ({', '.join(identifier(name) for name in names)});"]
    for name in names:
        indices = ports[name]["indices"]
        width = "" if indices == [None] else f"[{max(indices)}:{min(indices)}] "
        lines.append(f"  {DIRECTIONS[ports[name]['direction']]} {width}{identifier(name)};")
    connections = ",\n    ".join(f".{identifier(name)}({identifier(name)})" for name in names)
    lines.append(f"  {block['name']} {args.instance} (\n    {connections});")
    lines.append("endmodule")
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")

    pins = sum(len(port["indices"]) for port in ports.values())
    supplies = sum(1 for pin in block["pins"].values() if pin["use"] in ("POWER", "GROUND"))
    print(f"trial_top: {args.top} wires {pins} signal pins of {block['name']} in {len(ports)} ports, "
          f"{supplies} supply pins left to the grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
