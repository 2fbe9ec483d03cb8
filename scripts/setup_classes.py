#!/usr/bin/env python3
"""Counts failing setup endpoints by class, with each class's worst slack.

Reads a report_checks -format summary listing (startpoint, endpoint,
slack per line), or with --signoff the endpoint slacks (ns) that sign-off's
timing check writes in its sta.tsv. The classes are the speed grade's closure classes in the
plan's section on the speed grade; an endpoint that matches none is
counted as 'other' and printed, so that no endpoint goes uncounted.
"""
import argparse
import re
import sys

CLASSES = [
    ("store broadcast into the load ports' tag macros", r"\.u_macro/(wmask|wdata|waddr|we)\w*"),
    ("clock-gate enables of the partial-tag array", r"^u_tag_array\..*u_icg/ENA$"),
    ("way-byte select of stage 2", r"u_load_pipe\.l2_way_bytes"),
    ("age pick of stage 3", r"u_load_pipe\.l3_oldest"),
    ("store ports' round-robin victims", r"u_store_port\.(round_robin|s1_)"),
    ("window pointers", r"^u_window\."),
    ("commit filter's retire check", r"^u_commit_filter\."),
    ("register file reads into stage 2", r"u_load_pipe\.l2_"),
]

LINE = re.compile(r"^(\S+) \(\S+\) (\S+) \(\S+\)\s+(-?[0-9.]+)$")
PORT_LINE = re.compile(r"^(\S+)(?: \(\S+\))? (\S+)(?: \(\S+\))?\s+(-?[0-9.]+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=0.0, help="count endpoints with slack below this (ps)")
    parser.add_argument("--signoff", action="store_true", help="the report is sign-off's sta.tsv")
    args = parser.parse_args()

    counts = {name: [0, None] for name, _ in CLASSES + [("other", None)]}
    unread = 0
    total = 0
    with open(args.report) as source:
        for line in source:
            if args.signoff:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] != ["slack", "max", "setup"]:
                    continue
                if len(fields) != 7:
                    unread += 1
                    print(f"setup_classes: unread line: {line.strip()}")
                    continue
                start, end, slack = fields[6], fields[5], float(fields[4]) * 1000.0
            else:
                line = line.strip()
                if not line or line.startswith(("Startpoint", "---")):
                    continue
                match = LINE.match(line) or PORT_LINE.match(line)
                if not match:
                    unread += 1
                    print(f"setup_classes: unread line: {line}")
                    continue
                start, end, slack = match.group(1), match.group(2), float(match.group(3))
            if slack >= args.limit:
                continue
            end_name = re.sub(r"\$_\w+?_/", "/", end)
            name = next((name for name, pattern in CLASSES if re.search(pattern, end_name)), "other")
            if name == "other":
                print(f"setup_classes: other: {start} -> {end} {slack:.1f} ps")
            entry = counts[name]
            entry[0] += 1
            entry[1] = slack if entry[1] is None else min(entry[1], slack)
            total += 1
    for name, (count, worst) in counts.items():
        if count:
            print(f"setup_classes: {count:5d} endpoints, worst {worst:7.1f} ps: {name}")
    print(f"setup_classes: {total} endpoints under {args.limit:g} ps")
    if unread:
        print(f"setup_classes: FAIL {unread} lines unread")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
