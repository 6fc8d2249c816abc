#!/usr/bin/env python3
# usage: scripts/scan_shift/break_netlist.py NETLIST --top NAME --fault cut|swap|enable --chain N --out FILE
import argparse
import re
import sys
from pathlib import Path

from scan_shift import CheckFailed, Level, netlist_from_odb, parse_netlist


def pin_span(text, instance, pin):
    written = instance + " " if instance.startswith("\\") else instance
    header = re.search(r"(?m)^\s*\S+\s+" + re.escape(written) + r"\s*\(", text)
    if header is None:
        raise CheckFailed(f"instance {instance} not found in the netlist text")
    end = text.index(";", header.end())
    connection = re.compile(r"\.\s*" + pin + r"\s*\(([^()]*)\)").search(text, header.end(), end)
    if connection is None:
        raise CheckFailed(f"{instance} has no {pin} connection")
    return connection.start(1), connection.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", required=True, choices=("cut", "swap", "enable"))
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist)
    if netlist.suffix == ".odb":
        netlist = netlist_from_odb(netlist, out.parent / "original")
    modules = {}
    parse_netlist(netlist, modules)
    if arguments.top not in modules:
        raise CheckFailed(f"no module {arguments.top} in {netlist}")
    level = Level(modules[arguments.top], modules, {})
    if level.faults:
        raise CheckFailed(f"{netlist} is already broken: {level.faults[0]}")
    flops = [name for name, length in level.chains[arguments.chain].order if length == 1 and "/" not in name]
    first, second = flops[len(flops) // 2], flops[len(flops) // 2 + 1]

    # one fault at the middle flop of the chain
    text = netlist.read_text()
    if arguments.fault == "swap":
        first_span = pin_span(text, first, "SI")
        second_span = pin_span(text, second, "SI")
        edits = [(first_span, text[slice(*second_span)]), (second_span, text[slice(*first_span)])]
        for (start, end), net in sorted(edits, reverse=True):
            text = text[:start] + net + text[end:]
        print(f"break_netlist: {first} and {second} of chain {arguments.chain} swap scan inputs")
    else:
        # with SE tied off the flop loads its functional input and the chain still traces
        pin = "SI" if arguments.fault == "cut" else "SE"
        start, end = pin_span(text, first, pin)
        text = text[:start] + "1'b0" + text[end:]
        print(f"break_netlist: {first} of chain {arguments.chain} has {pin} tied to 0")
    out.write_text(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as error:
        sys.exit(f"break_netlist: {error}")
