#!/usr/bin/env python3
# ============================================================================
# early_view.py : early timing view of one corner from its late view
# ============================================================================
#
# write_timing_model gives each clock-to-output arc one table, from the
# latest arrival at the output. A slice that checks hold against the view
# needs the earliest. The early view is the late view with each such
# table moved by the difference between the latest and the earliest
# arrival that the view session timed at the output (write_output_arrivals
# in view_common.tcl), per clock edge and output transition. The output's
# driver and its load table stay those of the late view. The checks of the
# inputs are copied as they are. The slice reads the early view for its
# minimum analysis (read_liberty -min) and the late view for its maximum.

import argparse
import re
import sys

EDGES = {"rising_edge": "rise", "falling_edge": "fall"}


def read_arrivals(path):
    """Clock of each source port, and (output, clock, edge) -> rise and fall (min, max)."""
    clock_of, arrivals = {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            words = line.split("\t")
            if words[0] == "clock" and len(words) >= 2:
                for source in words[2:]:
                    clock_of[source] = words[1]
            elif words[0] == "arrival" and len(words) == 8:
                values = []
                for word in words[4:]:
                    try:
                        values.append(float(word))
                    except ValueError:
                        values.append(None)
                arrivals[tuple(words[1:4])] = {"rise": tuple(values[0:2]), "fall": tuple(values[2:4])}
            else:
                raise ValueError(f"{path} line {number} unread: {line}")
    if not clock_of or not arrivals:
        raise ValueError(f"{path} names no clock or no arrival")
    return clock_of, arrivals


def shift_values(line, delta):
    match = re.search(r'values\("([^"]*)"\)', line)
    if not match:
        raise ValueError(f"no values in: {line.strip()}")
    numbers = [float(word) for word in match.group(1).split(",")]
    shifted = ",".join(f"{number - delta:.5f}" for number in numbers)
    return line[:match.start(1)] + shifted + line[match.end(1):]


def early_view(late_text, clock_of, arrivals, library):
    lines = late_text.split("\n")
    if not lines[0].startswith("/*") or " timing view," not in lines[0]:
        raise ValueError("the late view does not open with its title comment")
    lines[0] = lines[0].replace(" timing view,", " early timing view,", 1)
    library_line = next((index for index, line in enumerate(lines) if re.match(r"\s*library\s*\(", line)), None)
    if library_line is None:
        raise ValueError("the late view has no library group")
    lines[library_line] = re.sub(r"library\s*\(\s*[^)]*\)", f"library ({library})", lines[library_line])

    if re.search(r"timing_type\s*:\s*combinational", late_text):
        raise ValueError("the late view has an arc from an input to an output, whose early value is unknown")
    pin = related = kind = table = None
    shifted, largest = 0, (0.0, "")
    for index, line in enumerate(lines):
        if match := re.match(r'\s*pin\("([^"]+)"\)\s*\{', line):
            pin, related, kind, table = match.group(1), None, None, None
        elif re.match(r"\s*timing\(\)\s*\{", line):
            related, kind, table = None, None, None
        elif match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line):
            related = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
            kind = match.group(1)
        elif match := re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
            table = "rise" if match.group(1) == "cell_rise" else "fall"
        elif re.match(r"\s*(rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(", line):
            table = None
        elif table and kind in EDGES and re.match(r"\s*values\(", line):
            if related not in clock_of:
                raise ValueError(f"{pin}: related pin {related} is the source of no clock")
            key = (pin, clock_of[related], EDGES[kind])
            if key not in arrivals:
                raise ValueError(f"{pin}: no arrival from {key[1]} {key[2]} in the view session")
            low, high = arrivals[key][table]
            if low is None or high is None:
                raise ValueError(f"{pin}: no {table} arrival from {key[1]} {key[2]} in the view session")
            delta = high - low
            if delta < -0.001:
                raise ValueError(f"{pin}: earliest {table} arrival {low} after the latest {high}")
            lines[index] = shift_values(line, delta)
            shifted += 1
            if delta > largest[0]:
                largest = (delta, f"{pin} {table}")
            table = None
    if not shifted:
        raise ValueError("the late view has no clock-to-output arc")
    return "\n".join(lines), shifted, largest


def main():
    parser = argparse.ArgumentParser(description="Early timing view from the late view and the output arrivals")
    parser.add_argument("--late", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--library", required=True, help="library name of the early view")
    arguments = parser.parse_args()
    try:
        clock_of, arrivals = read_arrivals(arguments.arrivals)
        with open(arguments.late) as stream:
            late_text = stream.read()
        text, shifted, largest = early_view(late_text, clock_of, arrivals, arguments.library)
    except (OSError, ValueError) as error:
        print(f"early_view.py: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as stream:
        stream.write(text)
    print(f"early_view.py: {arguments.out}, {shifted} clock-to-output tables moved, "
          f"at most {largest[0]:.1f} ps earlier ({largest[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
