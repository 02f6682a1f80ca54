#!/usr/bin/env python3
# ============================================================================
# scan_break.py : damaged netlist copies for the scan shift selftest
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(?P<type>[A-Za-z_][\w$]*)[ \t]+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<body>.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.(?P<pin>\w+)\s*\((?P<net>[^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


class Instance:
    def __init__(self, match):
        self.type = match.group("type")
        self.name = match.group("name").strip()
        self.start, self.end = match.span("body")
        self.pins = {}
        for pin in PIN.finditer(match.group("body")):
            self.pins[pin.group("pin")] = (pin.group("net").strip(), self.start + pin.start("net"),
                                           self.start + pin.end("net"))


def instances(text):
    found = []
    for match in INSTANCE.finditer(text):
        if match.group("type") not in KEYWORDS:
            found.append(Instance(match))
    return found


# Replaces pin nets from the end of the text backwards, so that earlier
# offsets stay valid
def rewrite(text, changes):
    for start, end, net in sorted(changes, reverse=True):
        text = text[:start] + net + text[end:]
    return text


# First scan flop whose SI is taken straight from another scan flop's QN
def flop_pair(cells, wanted):
    flops = [cell for cell in cells if cell.type.startswith("SDF")]
    by_output = {cell.pins["QN"][0]: cell for cell in flops if "QN" in cell.pins}
    for cell in flops:
        source = by_output.get(cell.pins.get("SI", ("",))[0])
        if source is not None and source is not cell and (wanted is None or cell.name == wanted):
            return source, cell
    sys.exit(f"scan_break: no scan flop fed from another flop's QN{' named ' + wanted if wanted else ''}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan fault.")
    parser.add_argument("mode", choices=("open-si", "drop-flop", "open-se", "swap-out"))
    parser.add_argument("source")
    parser.add_argument("destination")
    parser.add_argument("--instance", help="flop whose scan input is changed")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    cells = instances(text)

    if args.mode == "open-si":
        source, flop = flop_pair(cells, args.instance)
        _, start, end = flop.pins["SI"]
        text = rewrite(text, [(start, end, "")])
        message = f"SI of {flop.name} opened, was QN of {source.name}"

    elif args.mode == "drop-flop":
        source, flop = flop_pair(cells, args.instance)
        source_in, source_start, source_end = source.pins["SI"]
        _, start, end = flop.pins["SI"]
        text = rewrite(text, [(start, end, source_in), (source_start, source_end, source.pins["QN"][0])])
        message = f"{source.name} taken out of its chain, {flop.name} fed from {source_in}"

    elif args.mode == "open-se":
        gates = [cell for cell in cells if cell.type.startswith("ICG")]
        if not gates:
            sys.exit("scan_break: no clock gate")
        _, start, end = gates[0].pins["SE"]
        text = rewrite(text, [(start, end, "1'b0")])
        message = f"SE of {gates[0].name} tied low"

    else:
        changes = []
        for cell in cells:
            for net, start, end in cell.pins.values():
                if net in ("scan_out[0]", "scan_out[1]"):
                    changes.append((start, end, "scan_out[1]" if net == "scan_out[0]" else "scan_out[0]"))
        if len(changes) != 2:
            sys.exit(f"scan_break: {len(changes)} connections to scan_out[0] and scan_out[1], 2 expected")
        text = rewrite(text, changes)
        message = "drivers of scan_out[0] and scan_out[1] swapped"

    Path(args.destination).write_text(text)
    print(f"scan_break: {args.mode}: {message}")


if __name__ == "__main__":
    main()
