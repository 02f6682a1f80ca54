#!/usr/bin/env python3
# ============================================================================
# derate_view.py : block's on-chip variation into one corner's views
# ============================================================================
#
# write_timing_model sets the SDC's derates aside while it times the view,
# so its arcs carry none of the block's on-chip variation. Sign-off times
# the block with it, and a slice that times the ports from the view
# applies no derate to the view's own arcs. Each arc of the late and the
# early view is therefore moved by the difference that the level's derates
# make to the same port arc in flat timing (scripts/port_timing.tcl, run
# once with and once without them): input setup and hold checks per data
# transition, and the clock-to-output tables per output transition, the
# late view by the latest and the early view by the earliest arrival.

import argparse
import re
import sys

KINDS = ("setup", "hold", "late", "early")
CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
          "recovery_rising": "setup", "recovery_falling": "setup",
          "removal_rising": "hold", "removal_falling": "hold"}
EDGES = ("rising_edge", "falling_edge")

# Derates only add pessimism, so a move the other way beyond rounding
# means that the two timing runs do not belong together
ROUNDING_PS = 0.5


def read_arcs(path):
    arcs = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] in KINDS and len(words) == 5:
                arcs[tuple(words[:4])] = float(words[4])
            elif words[0] in ("ports", "latency"):
                continue
            else:
                raise ValueError(f"{path} line {number} unread: {line.rstrip()}")
    if not arcs:
        raise ValueError(f"{path} holds no arc")
    return arcs


def differences(derated, underated):
    moves = {}
    for key, value in derated.items():
        if key not in underated:
            raise ValueError(f"{' '.join(key)} is timed with derates only")
        move = value - underated[key]
        sign = -1 if key[0] == "early" else 1
        if sign * move < -ROUNDING_PS:
            raise ValueError(f"the derates move {' '.join(key)} by {move:+.1f} ps, "
                             f"which is less pessimistic")
        moves[key] = move
    return moves


def shift_values(line, move):
    match = re.search(r'values\("([^"]*)"\)', line)
    if not match:
        raise ValueError(f"no values in: {line.strip()}")
    numbers = [float(word) for word in match.group(1).split(",")]
    shifted = ",".join(f"{number + move:.5f}" for number in numbers)
    return line[:match.start(1)] + shifted + line[match.end(1):]


def derate_view(text, moves, output_kind):
    lines = text.split("\n")
    if not lines[0].startswith("/*") or " timing view," not in lines[0] or not lines[0].endswith("*/"):
        raise ValueError("the view does not open with its title comment")
    if "on-chip variation" in lines[0]:
        raise ValueError("the view already holds the on-chip variation")
    lines[0] = lines[0][:-2].rstrip() + ", with the block's on-chip variation */"

    pin = related = kind = table = None
    shifted, largest = 0, {}
    for index, line in enumerate(lines):
        if match := re.match(r'\s*pin\("([^"]+)"\)\s*\{', line):
            pin, related, kind, table = match.group(1), None, None, None
        elif re.match(r"\s*timing\(\)\s*\{", line):
            related, kind, table = None, None, None
        elif match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line):
            related = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
            kind = match.group(1)
        elif match := re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(", line):
            table = "rise" if "rise" in match.group(1) else "fall"
        elif re.match(r"\s*(rise_transition|fall_transition)\s*\(", line):
            table = None
        elif table and re.match(r"\s*values\(", line):
            if kind in CHECKS:
                arc = CHECKS[kind]
            elif kind in EDGES:
                arc = output_kind
            else:
                table = None
                continue
            key = (arc, pin, related, table)
            if key not in moves:
                raise ValueError(f"no flat {arc} arc of {pin} {table} on {related}")
            lines[index] = shift_values(line, moves[key])
            shifted += 1
            if abs(moves[key]) > abs(largest.get(arc, (0.0, ""))[0]):
                largest[arc] = (moves[key], f"{pin} {table}")
            table = None
    if not shifted:
        raise ValueError("the view has no check and no clock-to-output arc")
    return "\n".join(lines), shifted, largest


def main():
    parser = argparse.ArgumentParser(description="Late and early view of one corner with the block's derates")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--derated", required=True, help="port arcs of flat timing with the level's derates")
    parser.add_argument("--underated", required=True, help="the same arcs without derates")
    parser.add_argument("--out-late", required=True)
    parser.add_argument("--out-early", required=True)
    arguments = parser.parse_args()
    try:
        moves = differences(read_arcs(arguments.derated), read_arcs(arguments.underated))
        results = []
        for view, output_kind, out in ((arguments.late, "late", arguments.out_late),
                                       (arguments.early, "early", arguments.out_early)):
            with open(view) as stream:
                text = stream.read()
            results.append((out, *derate_view(text, moves, output_kind)))
    except (OSError, ValueError) as error:
        print(f"derate_view.py: {error}", file=sys.stderr)
        return 1
    for out, text, shifted, largest in results:
        with open(out, "w") as stream:
            stream.write(text)
        moved = ", ".join(f"{arc} {value:+.1f} ps ({where})" for arc, (value, where) in sorted(largest.items()))
        print(f"derate_view.py: {out}, {shifted} tables moved, largest {moved or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
