#!/usr/bin/env python3
# ============================================================================
# view_figures.py : datasheet figures from the hand-off views
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("slow", "typ", "fast")

# Output loads of the constraints, in fF
LOADS = (("bank_cmd_", 2.0), ("llc_", 4.0), ("scan_out", 4.0), ("cfg_", 4.0), ("evt_", 4.0))
GROUPS = (("bank_", "bank_"), ("llc_", "llc_"), ("cfg_", "cfg_"), ("scan_in", "scan_"),
          ("scan_out", "scan_"), ("ctl_", "ctl_"), ("evt_", "evt_"))


def group_of(pin):
    for prefix, group in GROUPS:
        if pin.startswith(prefix):
            return group
    return None


def load_of(pin):
    for prefix, load in LOADS:
        if pin.startswith(prefix):
            return load
    raise ValueError(f"no load is known for output {pin}")


# ----------------------------------------------------------------------------
# Abstract and pin order
# ----------------------------------------------------------------------------

def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    supplies = defaultdict(list)
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                supplies[name].append((layer, x0, y0, x1, y1))
    return float(size.group(1)), float(size.group(2)), supplies


def read_pins(path):
    pins = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            raise ValueError(f"{path}: line not understood: {line}")
        pins.append((words[0], words[1], words[2]))
    return pins


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def values(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def interpolate(index, table, load):
    if load <= index[0]:
        position = 0
    else:
        position = max(i for i in range(len(index) - 1) if index[i] <= load)
    x0, x1 = index[position], index[position + 1]
    y0, y1 = table[position], table[position + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_liberty(path, early=False):
    """Arcs as (pin, related clock, kind, worst value in ps). In an early
    view the clock-to-output arcs are of kind early and take the smaller
    of rise and fall."""
    text = path.read_text()
    if 'time_unit                      : "1ps"' not in text:
        raise ValueError(f"{path}: time unit is not 1ps")
    arcs = []
    trees = {}
    for pin, body in re.findall(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}$', text, re.M | re.S):
        for timing in re.findall(r"timing\(\) \{\n(.*?)^      \}$", body, re.M | re.S):
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            related = re.search(r'related_pin : "([^"]+)"', timing)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tables = re.findall(r"cell_(?:rise|fall)\(scalar\) \{\s*values\(\"([^\"]+)\"\)", timing)
                trees[(pin, kind[:3])] = [float(value) for value in tables]
                continue
            if related is None:
                raise ValueError(f"{path}: arc of {pin} without a related pin")
            if kind in ("setup_rising", "hold_rising"):
                numbers = re.findall(r"_constraint\(scalar\) \{\s*values\(\"([^\"]+)\"\)", timing)
                arcs.append((pin, related.group(1), kind.split("_")[0], max(map(float, numbers))))
            elif kind == "rising_edge":
                delays = []
                for index, table in re.findall(r"cell_(?:rise|fall)\(template_\d+\) \{\s*index_1\(\"([^\"]+)\"\);"
                                               r"\s*values\(\"([^\"]+)\"\)", timing):
                    delays.append(interpolate(values(index), values(table), load_of(pin)))
                if not delays:
                    raise ValueError(f"{path}: clock-to-output arc of {pin} without a table")
                arcs.append((pin, related.group(1), "early", min(delays)) if early
                            else (pin, related.group(1), "output", max(delays)))
            else:
                raise ValueError(f"{path}: timing type {kind} of {pin} not understood")
    return arcs, trees


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Print datasheet figures from a level's views")
    parser.add_argument("views", type=Path, help="folder of LEF, pin order and Liberty views")
    parser.add_argument("level")
    arguments = parser.parse_args()
    folder, level = arguments.views, arguments.level

    width, height, supplies = read_lef(folder / f"{level}.lef")
    print(f"outline {width:.3f} x {height:.3f} um")
    for name, shapes in sorted(supplies.items()):
        layers = sorted({shape[0] for shape in shapes})
        widths = sorted({round(min(s[3] - s[1], s[4] - s[2]), 3) for s in shapes})
        upright = all(s[4] - s[2] > s[3] - s[1] for s in shapes)
        centres = sorted((s[1] + s[3]) / 2 if upright else (s[2] + s[4]) / 2 for s in shapes)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        print(f"supply {name}: {len(shapes)} {'upright' if upright else 'level'} shapes on "
              f"{' '.join(layers)}, widths {widths} um, first at {centres[0]:.3f} um, pitches {pitches} um")

    counts = defaultdict(int)
    for edge, _, layer in read_pins(folder / f"{level}_pins.txt"):
        counts[(edge, layer)] += 1
    for edge in "NSEW":
        row = {layer: count for (side, layer), count in counts.items() if side == edge}
        if row:
            print(f"pins {edge}: " + " ".join(f"{layer} {row[layer]}" for layer in sorted(row))
                  + f" total {sum(row.values())}")

    for corner in CORNERS:
        arcs, trees = read_liberty(folder / f"{level}_{corner}.lib")
        early, _ = read_liberty(folder / f"{level}_{corner}_early.lib", early=True)
        arcs += [arc for arc in early if arc[2] == "early"]
        for (clock, side), numbers in sorted(trees.items()):
            print(f"{corner} clock tree {clock} {side} rise {numbers[0]:.1f} fall {numbers[1]:.1f} ps")
        worst = {}
        for pin, clock, kind, value in arcs:
            group = group_of(pin)
            if group is None:
                continue
            key = (group, kind)
            sign = -1 if kind == "early" else 1
            if key not in worst or sign * value > sign * worst[key][0]:
                worst[key] = (value, pin, clock)
        for (group, kind), (value, pin, clock) in sorted(worst.items()):
            print(f"{corner} {group:6s} {kind:6s} {value:8.1f} ps  {pin} on {clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
