#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def section(text, name):
    start = text.index(f"\n{name} ")
    return start, text.index(f"\nEND {name}", start)


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"def_fault: {what} not found")
    return result


def move_macro(text, name, dx):
    pattern = r"^(\s*- " + re.escape(name) + r" fakeregfile_64x64 \+ FIXED \( )(\d+) (\d+)"
    print(f"def_fault: {name} moved {dx / 1000:g} um east")
    return replace_once(text, pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {m.group(3)}", f"macro {name}")


def move_pin(text, name):
    die_top = int(re.search(r"^DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", text, re.M).group(1))
    pattern = r"(^\s*- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)"
    print(f"def_fault: port {name} moved to the north edge")
    return replace_once(text, pattern, lambda m: f"{m.group(1)}{m.group(2)} {die_top - int(m.group(3))}", f"port {name}")


def drop_net_pin(text, pin, driver):
    start, end = section(text, "NETS")
    for net in re.finditer(r"^\s*- (\S+) [^;]*;", text[start:end], re.M):
        load = re.search(r"\( \S+ " + pin + r" \) ", net.group(0))
        if load and re.search(r"\( \S+ " + driver + r" \) ", net.group(0)):
            print(f"def_fault: {load.group(0).strip()} taken off net {net.group(1)}")
            cut = start + net.start() + load.start()
            return text[:cut] + text[cut + len(load.group(0)):]
    sys.exit(f"def_fault: no net from a {driver} pin to a {pin} pin")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["macro", "pin", "scan-cut", "scan-enable"])
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    text = pathlib.Path(args.def_file).read_text()
    if args.fault == "macro":
        text = move_macro(text, r"g_load\[1\].u_load_pipe.g_data\[2\].u_data.u_macro", 2000)
    elif args.fault == "pin":
        text = move_pin(text, "ld0_valid")
    elif args.fault == "scan-cut":
        text = drop_net_pin(text, "SI", "QN")
    else:
        text = drop_net_pin(text, "SE", "Y")
    pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
