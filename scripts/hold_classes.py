#!/usr/bin/env python3
# ============================================================================
# hold_classes.py : hold buffer paths grouped by class
# ============================================================================
"""Group the min paths that hold_paths.tcl wrote by class and print, for
each class, its paths and buffers and a sample of endpoints with the clock
arrival at both ends and the hold need (the delay that the path lacks
without its hold buffers)."""

import argparse
import collections
import re
import sys

ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(\S+)")


def parse(block):
    lines = block.splitlines()
    name = lines[0].strip()
    start = re.search(r"Startpoint: (\S+)", block)
    end = re.search(r"Endpoint: (\S+)", block)
    slack = re.search(r"(-?\d+\.\d+)\s+slack", block)
    if not (start and end and slack):
        raise ValueError(f"{name}: no complete min path")
    split = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    launch_clock = None
    buffer_delay = 0.0
    buffers = 0
    for line in lines[:split]:
        row = ROW.match(line)
        if not row:
            continue
        delay, time, point = float(row.group(1)), float(row.group(2)), row.group(3)
        if point.endswith("/CLK") or point.endswith("/clk"):
            launch_clock = time
        if re.search(r"(^|/)hold\d+/Y$", point):
            buffer_delay += delay
            buffers += 1
    capture_clock = None
    hold_time = 0.0
    for line in lines[split + 1:]:
        row = ROW.match(line)
        if row and (row.group(3).endswith("/CLK") or row.group(3).endswith("/clk")):
            capture_clock = float(row.group(2))
        if "library hold time" in line:
            hold_time = float(line.split()[0])
    return {
        "buffer": name,
        "start": start.group(1),
        "end": end.group(1),
        "input": "(input port" in block.split("Endpoint:")[0],
        "slack": float(slack.group(1)),
        "launch_clock": launch_clock,
        "capture_clock": capture_clock,
        "hold_time": hold_time,
        "buffer_delay": buffer_delay,
        "buffers": buffers,
    }


def path_class(path):
    end = path["end"]
    if path["input"]:
        port = re.sub(r"\[\d+\]$", "", path["start"])
        prefix = re.match(r"^([a-z]+_)", port)
        return f"input {prefix.group(1) if prefix else port}"
    if "/u_macro" in end or "u_sram" in end:
        return "register to SRAM"
    if not "/" in end:
        return "register to output"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="file written by hold_paths.tcl")
    parser.add_argument("--sample", type=int, default=20)
    arguments = parser.parse_args()

    text = open(arguments.report).read()
    blocks = text.split("=== ")[1:]
    if not blocks:
        print(f"FAIL  no paths in {arguments.report}")
        return 1
    paths = {}
    for block in blocks:
        path = parse(block)
        paths[(path["start"], path["end"])] = path

    classes = collections.defaultdict(list)
    for path in paths.values():
        classes[path_class(path)].append(path)

    print(f"{'Class':26} {'Paths':>6} {'Buffers':>8} {'Need (ps)':>10}")
    for name, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        need = sum(p["buffer_delay"] - p["slack"] for p in members) / len(members)
        print(f"{name:26} {len(members):6d} {sum(p['buffers'] for p in members):8d} {need:10.1f}")

    for name, members in sorted(classes.items(), key=lambda item: -len(item[1])):
        print(f"\n{name}")
        print(f"  {'Startpoint':36} {'Endpoint':50} {'Launch':>7} {'Capture':>7} "
              f"{'Hold':>6} {'Slack':>6} {'Buffers':>7} {'Need':>6}")
        step = max(1, len(members) // arguments.sample)
        for path in sorted(members, key=lambda p: p["end"])[::step][:arguments.sample]:
            launch = path["launch_clock"] if path["launch_clock"] is not None else float("nan")
            capture = path["capture_clock"] if path["capture_clock"] is not None else float("nan")
            print(f"  {path['start'][:36]:36} {path['end'][:50]:50} {launch:7.1f} {capture:7.1f} "
                  f"{path['hold_time']:6.1f} {path['slack']:6.1f} {path['buffer_delay']:7.1f} "
                  f"{path['buffer_delay'] - path['slack']:6.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
