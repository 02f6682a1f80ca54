#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the instances of one level
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SLVT_MAX_PCT = 25.0

# An instance is every standard cell of the level that has a signal pin, so
# buffers, inverters, clock buffers and ties count. Physical-only cells are
# left aside as in the sign-off netlist and size figures: fill and decap
# (LEF class CORE SPACER) and taps (CORE WELLTAP). Macros are left aside too,
# because an SRAM or a hardened partition has no threshold flavour and the
# requirements count macros apart from instances. A partition's cells count
# at its own level, never at the top.
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_FEEDTHROUGH", "CORE_ANTENNACELL"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam", "genvar",
            "specify", "endspecify", "function", "endfunction", "task", "endtask", "initial", "always"}


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path, top):
    """Count the masters under the top module, through any hierarchy."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = {}
    for match in re.finditer(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        children = collections.Counter()
        body = match.group(2).split(";", 1)[1] if ";" in match.group(2) else ""
        for statement in body.split(";"):
            found = re.match(rf"\s*({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(",
                             statement, re.S)
            if found and found.group(1) not in KEYWORDS:
                children[found.group(1).lstrip("\\")] += 1
        modules[name] = children
    if top not in modules:
        raise RuntimeError(f"module {top} not found in {path}")

    counts = collections.Counter()

    def expand(module, copies, depth):
        if depth > 64:
            raise RuntimeError(f"module hierarchy under {top} is deeper than 64 levels")
        for child, number in modules[module].items():
            if child in modules:
                expand(child, copies * number, depth + 1)
            else:
                counts[child] += copies * number

    expand(top, 1, 0)
    return {master: (count, None) for master, count in counts.items()}


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

MASTERS_TCL = r"""
read_db $::env(LEVEL_ODB)
set used {}
foreach inst [[ord::get_db_block] getInsts] { dict incr used [$inst getMaster] }
set out [open $::env(LEVEL_MASTERS) w]
dict for {master count} $used {
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    puts $out "[$master getName] [$master getType] $signals $count"
}
close $out
"""


def read_database(path):
    """Count the masters of a database, with their LEF class and signal pins."""
    if not Path(path).is_file():
        raise RuntimeError(f"no database {path}")
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch, "masters.tcl")
        listing = Path(scratch, "masters.txt")
        script.write_text(MASTERS_TCL)
        environment = dict(os.environ, LEVEL_ODB=str(path), LEVEL_MASTERS=str(listing))
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(script)],
                                    capture_output=True, text=True, env=environment, timeout=600)
        except subprocess.TimeoutExpired:
            raise RuntimeError("OpenROAD did not read the database within 600 s")
        if result.returncode != 0 or not listing.is_file():
            sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise RuntimeError(f"OpenROAD could not read {path}")
        counts = {}
        for line in listing.read_text().splitlines():
            master, kind, signals, count = line.split()
            physical = kind in PHYSICAL_TYPES or int(signals) == 0
            counts[master] = (int(count), physical)
        return counts


# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

def share(level, counts):
    flavours = collections.Counter()
    physical = 0
    macros = collections.Counter()
    for master, (count, physical_only) in counts.items():
        if physical_only or (physical_only is None and PHYSICAL_ONLY.match(master)):
            physical += count
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[FLAVOUR_NAMES[match.group(1)]] += count
        else:
            macros[master] += count

    instances = sum(flavours.values())
    print(f"{level}: {instances:,} instances")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavours[name]:
            print(f"  {name:<6} {flavours[name]:>9,}  {100.0 * flavours[name] / instances:5.1f}%")
    print(f"  physical-only cells aside: {physical:,}")
    print(f"  macros aside: {', '.join(f'{count} {name}' for name, count in sorted(macros.items())) or 'none'}")

    if not instances:
        print(f"FAIL  slvt_share  {level}: no standard cell found")
        return False
    percent = 100.0 * flavours["SLVT"] / instances
    passed = percent <= SLVT_MAX_PCT
    print(f"{'PASS' if passed else 'FAIL'}  slvt_share  {level}: {percent:.1f}% SLVT "
          f"({flavours['SLVT']:,} of {instances:,}, at most {SLVT_MAX_PCT:g}%)")
    return passed


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the instances of one level")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level Verilog of the level")
    source.add_argument("--odb", help="database of the level")
    parser.add_argument("--top", help="top module of the netlist (default: the level)")
    parser.add_argument("--level", required=True, help="level name, rsc_part or rsc_top")
    arguments = parser.parse_args()

    try:
        if arguments.netlist:
            if not Path(arguments.netlist).is_file():
                raise RuntimeError(f"no netlist {arguments.netlist}")
            counts = read_netlist(arguments.netlist, arguments.top or arguments.level)
        else:
            counts = read_database(arguments.odb)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL  slvt_share  {arguments.level}: {error}")
        return 1
    return 0 if share(arguments.level, counts) else 1


if __name__ == "__main__":
    sys.exit(main())
