#!/usr/bin/env python3
# ============================================================================
# hold_margin.py : flat against stand-alone hold slack of partition pins
# ============================================================================
"""Compare the worst hold slack of each partition data pin in flat timing
with the partition's own timing (files of hold_compare.tcl) and print, for
pins fed from the partition's input ports and for the others, how much
worse or better flat timing reads them. With --top, compare the top's own
timing on the partition views (HOLD_SCOPE top) with flat timing, for the
partition input pins and the top's register pins."""

import argparse
import collections
import re
import sys


def read(path, flat):
    pins = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}: unparsed line {line.strip()!r}")
        name, slack, kind = fields[0], float(fields[1]), fields[2]
        pins[name] = (slack, kind)
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", help="hold_compare.tcl file of the partition alone")
    parser.add_argument("--top", help="hold_compare.tcl file of the top on the partition views")
    parser.add_argument("--flat", required=True, help="hold_compare.tcl file of the flat strip")
    parser.add_argument("--below", type=float, default=60.0,
                        help="only pins whose own slack is below this many ps count")
    arguments = parser.parse_args()
    if (arguments.part is None) == (arguments.top is None):
        print("FAIL  hold-margin: give one of --part and --top")
        return 1
    if arguments.top is not None:
        return compare_top(arguments)

    try:
        part = read(arguments.part, False)
        flat = read(arguments.flat, True)
    except (OSError, ValueError) as error:
        print(f"FAIL  hold-margin: {error}")
        return 1

    differences = collections.defaultdict(list)
    missing = 0
    for name, (slack, _) in flat.items():
        match = re.match(r"^(u_part\d+)/(.*)$", name)
        if not match or match.group(2) not in part:
            missing += 1
            continue
        own, kind = part[match.group(2)]
        if own >= arguments.below:
            continue
        differences[kind].append((slack - own, own, slack, name))
    if missing:
        print(f"FAIL  hold-margin: {missing} flat pins have no partition pin")
        return 1

    print(f"{'Pins':10} {'Count':>7} {'Worst':>8} {'1st pct':>8} {'Median':>8}  (flat minus own, ps)")
    for kind in ("internal", "port"):
        values = sorted(differences[kind])
        if not values:
            print(f"FAIL  hold-margin: no {kind} pins below {arguments.below} ps")
            return 1
        count = len(values)
        print(f"{kind:10} {count:7d} {values[0][0]:8.1f} {values[count // 100][0]:8.1f} "
              f"{values[count // 2][0]:8.1f}")
    for kind in ("internal", "port"):
        print(f"\nWorst {kind} pins")
        for difference, own, slack, name in sorted(differences[kind])[:10]:
            print(f"  {name:60} own {own:7.1f}  flat {slack:7.1f}  {difference:+7.1f}")
    return 0


def compare_top(arguments):
    """The top's pins by their own names, in both files."""
    try:
        top = read(arguments.top, False)
        flat = read(arguments.flat, True)
    except (OSError, ValueError) as error:
        print(f"FAIL  hold-margin: {error}")
        return 1
    missing = sorted(set(top) ^ set(flat))
    if missing:
        print(f"FAIL  hold-margin: {len(missing)} pins are in one file only, such as {missing[0]}")
        return 1
    differences = collections.defaultdict(list)
    for name, (own, kind) in top.items():
        if own >= arguments.below:
            continue
        slack = flat[name][0]
        group = kind
        if kind == "part_input":
            port = re.sub(r"\[\d+\]$", "", name.split("/", 1)[1])
            group = "scan_in" if port.startswith("scan_in") else re.sub(r"_.*", "_", port)
        differences[group].append((slack - own, own, slack, name))
    if not differences:
        print(f"FAIL  hold-margin: no pins below {arguments.below} ps")
        return 1
    print(f"{'Pins':10} {'Count':>7} {'Worst':>8} {'1st pct':>8} {'Median':>8}  (flat minus top, ps)")
    for group in sorted(differences):
        values = sorted(differences[group])
        count = len(values)
        print(f"{group:10} {count:7d} {values[0][0]:8.1f} {values[count // 100][0]:8.1f} "
              f"{values[count // 2][0]:8.1f}")
    for group in sorted(differences):
        print(f"\nWorst {group} pins")
        for difference, own, slack, name in sorted(differences[group])[:10]:
            print(f"  {name:60} top {own:7.1f}  flat {slack:7.1f}  {difference:+7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
