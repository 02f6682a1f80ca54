#!/usr/bin/env python3
# ============================================================================
# damage_model.py : timing view with a shifted, a fast and a lost arc
# ============================================================================
#
# damage_model.py LATE DAMAGED_LATE [EARLY DAMAGED_EARLY]: the late view
# gets the three faults below, the early view one of its own.

import re
import sys

source, target = sys.argv[1:3]
early_source, early_target = (sys.argv[3:5] + [None, None])[:2]
text = open(source).read()


def pin_span(name):
    match = re.search(r'pin\("%s"\)\s*\{' % re.escape(name), text)
    if not match:
        sys.exit(f"damage_model.py: no pin {name} in {source}")
    depth, at = 1, match.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        at += 1
    return match.start(), at


def shift(body, kind, delta):
    def move(group):
        values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + delta:.5f}", group.group(2))
        return group.group(1) + values + group.group(3)
    timing = re.search(r"timing\(\)\s*\{[^{}]*timing_type\s*:\s*%s;.*?\n      \}" % kind, body, re.S)
    return body[:timing.start()] + re.sub(r'(values\(")([^"]*)("\))', move, timing.group()) + body[timing.end():]


# Fault: the setup of one bank input is 40 ps late
start, end = pin_span("bank_rd_data[3]")
text = text[:start] + shift(text[start:end], "setup_rising", 40.0) + text[end:]

# Fault: one response output leaves 40 ps early
start, end = pin_span("llc_rsp_valid[5]")
text = text[:start] + shift(text[start:end], "rising_edge", -40.0) + text[end:]

# Fault: the hold check of the configuration input is lost
start, end = pin_span("cfg_wdata")
body = re.sub(r"\s*timing\(\)\s*\{[^{}]*timing_type\s*:\s*hold_rising;.*?\n      \}", "", text[start:end], count=1, flags=re.S)
text = text[:start] + body + text[end:]

open(target, "w").write(text)

# Fault of the early view: one response output leaves 40 ps late, which
# would hide a hold miss in the slice
if early_source:
    source = early_source
    text = open(source).read()
    start, end = pin_span("llc_rsp_valid[4]")
    text = text[:start] + shift(text[start:end], "rising_edge", 40.0) + text[end:]
    open(early_target, "w").write(text)
