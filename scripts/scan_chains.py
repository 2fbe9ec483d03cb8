#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^SDF[HL]x")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICGx")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*$", re.S)


def read_netlist(path):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]

    cells = {}
    drivers = {}
    for statement in body.split(";"):
        # A port driven through an assign is traced to the assign's source.
        alias = ASSIGN.match(statement)
        if alias:
            target, source = (net.strip() for net in alias.groups())
            cells[f"assign {target}"] = ("ASSIGN", {"A": source})
            drivers[target] = f"assign {target}"
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        cells[name] = (master, connections)
        for pin in ("Y", "QN", "GCLK", "CON", "SN", "H", "L"):
            if pin in connections:
                drivers[connections[pin]] = name
    return cells, drivers


def cell_type(master):
    return re.sub(r"_ASAP7_75t_[RLS]L?$", "", master)


def clock_root(net, cells, drivers):
    """Port that clocks a net, through the clock tree and its gates."""
    for _ in range(64):
        name = drivers.get(net)
        if name is None:
            return net
        master, pins = cells[name]
        kind = cell_type(master)
        if CLOCK_GATE.match(kind):
            net = pins["CLK"]
        elif kind == "ASSIGN" or BUFFER.match(kind) or INVERTER.match(kind):
            net = pins["A"]
        else:
            return name
    return "none"


def trace_chain(index, cells, drivers, in_port, out_port):
    """Walks back from the scan output to the port that feeds it."""
    net = f"{out_port}[{index}]"
    flops = []
    inversions = 0
    buffers = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net.startswith(f"{in_port}["):
            return net, list(reversed(flops)), inversions, buffers
        name = drivers.get(net)
        if name is None:
            return f"undriven net {net}", list(reversed(flops)), inversions, buffers
        master, pins = cells[name]
        kind = cell_type(master)
        if FLOP.match(kind):
            flops.append(name)
            inversions += 1
            net = pins["SI"]
        elif kind == "ASSIGN":
            net = pins["A"]
        elif INVERTER.match(kind):
            inversions += 1
            buffers += 1
            net = pins["A"]
        elif BUFFER.match(kind):
            buffers += 1
            net = pins["A"]
        else:
            return f"{kind} {name}", list(reversed(flops)), inversions, buffers
    return f"loop at {net}", list(reversed(flops)), inversions, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--in-port", default="scan_in")
    parser.add_argument("--out-port", default="scan_out")
    parser.add_argument("--clock", default="clk_core", help="clock of every chain but the last")
    parser.add_argument("--last-clock", default="clk_apb", help="clock of the last chain")
    parser.add_argument("--include", help="SystemVerilog include for the shift bench")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    flop_count = sum(1 for master, _ in cells.values() if FLOP.match(cell_type(master)))

    rows = []
    errors = []
    stitched = set()
    for index in range(args.chains):
        start, flops, inversions, buffers = trace_chain(index, cells, drivers, args.in_port, args.out_port)
        domains = sorted({clock_root(cells[flop][1]["CLK"], cells, drivers) for flop in flops})
        if start != f"{args.in_port}[{index}]":
            errors.append(f"chain {index}: {args.out_port}[{index}] traces back to {start}, "
                          f"not {args.in_port}[{index}]")
        expected = args.last_clock if index == args.chains - 1 else args.clock
        if domains != [expected]:
            errors.append(f"chain {index}: flops clocked by {', '.join(domains) or 'nothing'}, "
                          f"not by {expected} alone")
        stitched.update(flops)
        rows.append((index, len(flops), inversions % 2, buffers, "/".join(domains) or "-", start))

    print(f"{'chain':>5} {'flops':>6} {'inverts':>7} {'buffers':>7}  clock")
    for index, length, inverts, buffers, domain, _ in rows:
        print(f"{index:5d} {length:6d} {'yes' if inverts else 'no':>7} {buffers:7d}  {domain}")
    print(f"scan_chains: {len(stitched)} of {flop_count} scan flops on {args.chains} chains, "
          f"longest {max(row[1] for row in rows)}")
    if len(stitched) != flop_count:
        errors.append(f"{flop_count - len(stitched)} scan flops are on no chain")

    if args.include:
        lengths = ", ".join(str(row[1]) for row in rows)
        inverts = ", ".join(str(row[2]) for row in rows)
        clocks = ", ".join(f'"{row[4]}"' for row in rows)
        with open(args.include, "w") as include:
            include.write(f"localparam int CHAINS = {args.chains};\n")
            include.write(f"localparam int NETLIST_LENGTH [CHAINS] = '{{{lengths}}};\n")
            include.write(f"localparam bit NETLIST_INVERTS [CHAINS] = '{{{inverts}}};\n")
            include.write(f"localparam string CHAIN_CLOCK [CHAINS] = '{{{clocks}}};\n")

    for error in errors:
        print(f"scan_chains: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
