#!/usr/bin/env python3
# ============================================================================
# count_instances.py : instances of a placed database by kind
# ============================================================================
"""Run under OpenROAD's Python (openroad -no_init -no_splash -exit -python
count_instances.py --odb FILE --level NAME --out FILE.json). Exits 1 on any
failure."""

import argparse
import json
import os
import re
import sys

import odb

KINDS = ("sequential", "clock", "hold", "repeater", "logic", "macro")
PHYSICAL_KINDS = ("tap", "fill")

# Master families
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|DFH)\w*$")
CLOCK_GATE = re.compile(r"^ICGx\w+$")
BUFFER = re.compile(r"^(BUF|INV|CKINVDC)x\w+$")
DELAY = re.compile(r"^HB\dx\w+$")
LOGIC = re.compile(r"^(AND[2-5]|NAND[2-5]|OR[2-5]|NOR[2-5]|XOR2|XNOR2|AO\d+|AOI\d+|OA\d+|OAI\d+"
                   r"|A2O1A1I|A2O1A1O1I|O2A1O1I|MAJ|MAJI|FA|HA|TIEHI|TIELO)x\w+$")
TAP = re.compile(r"^TAPCELL\w*$")
FILL = re.compile(r"^(FILLER|DECAP)\w*$")

# Hold buffers are the resizer's hold<N>, from hold repair in both levels'
# post_cts.tcl and in both ECO rounds, and every HB delay cell, because the
# flow frees the HB cells for hold repair alone.
HOLD_NAME = re.compile(r"^hold\d+$")

# Repeaters and port buffers: the resizer's port buffers and its repair
# buffers (place<N> from the repair inside timing-driven global placement),
# the scan ports' buffers of scan_stitch.tcl, and the ECO's port buffers and
# midpoint repeaters
REPEATER_NAME = re.compile(r"^((input|output|place|rebuffer|split|wire|drvr|load|left|right|fanout|gain|buffer"
                           r"|max_cap|max_length|load_slew)\d+"
                           r"|scan_(in|out)_buffer_\d+|eco_port_buffer_\d+|eco_midpoint_\d+_\d+)$")

# Divider of a hierarchical name; the tree builder names its buffers after
# their nets, with the divider escaped
HIERARCHY = re.compile(r"(?<!\\)/")

# Clock pins of macros: the SRAM's clk and a hardened partition's clk_core.
# Their LEF gives them USE SIGNAL, unlike the cells' CLK.
BLOCK_CLOCK_PINS = {"clk", "clk_core"}


def fail(level, message):
    print(f"FAIL  instance-count {level}: {message}")
    return 1


def family(master):
    """Family of a master, or None when no rule knows it."""
    if master.isBlock():
        return "macro"
    kind = master.getType()
    if kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
        return "tap"
    if kind == "CORE_SPACER":
        return "fill"
    match = FLAVOUR.search(master.getName())
    if not match:
        return None
    base = master.getName()[:match.start()]
    for name, pattern in (("tap", TAP), ("fill", FILL), ("sequential", SEQUENTIAL),
                          ("clock gate", CLOCK_GATE), ("buffer", BUFFER), ("delay", DELAY),
                          ("logic", LOGIC)):
        if pattern.match(base):
            return name
    return None


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def clock_pin(iterm):
    mterm = iterm.getMTerm()
    if mterm.getSigType() == "CLOCK":
        return True
    return iterm.getInst().getMaster().isBlock() and mterm.getName() in BLOCK_CLOCK_PINS


def on_clock_network(inst, families, verdicts):
    """A buffer or inverter is on a clock network when its output net is a
    clock net, or when that net reaches only clock pins and clock buffers.
    A tree builder's dummy load drives nothing and hangs on a clock net."""
    name = inst.getName()
    if name in verdicts:
        return verdicts[name]
    verdicts[name] = False

    inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    net = outputs[0] if outputs else None
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []
    if net and net.getSigType() == "CLOCK":
        verdict = True
    elif not loads and not (net and net.getBTerms()):
        verdict = any(input_net.getSigType() == "CLOCK" for input_net in inputs)
    else:
        verdict = len(net.getBTerms()) == 0
        for load in loads:
            if not verdict:
                break
            other = load.getInst()
            verdict = clock_pin(load) or (families[other.getMaster().getName()] in ("buffer", "delay")
                                         and on_clock_network(other, families, verdicts))
    verdicts[name] = verdict
    return verdict


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def classify(block):
    """Kind of every instance, and the masters that no rule knows, each
    with why and its instances."""
    families = {}
    unknown = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in families:
            families[master.getName()] = family(master)
        found = families[master.getName()]
        if found is None:
            unknown.setdefault(master.getName(), ("matches no rule", []))[1].append(inst.getName())
        # Liberty marks flops, latches, clock gates and SRAMs sequential
        elif master.isSequential() and found not in ("sequential", "clock gate", "macro"):
            unknown.setdefault(master.getName(), (f"is sequential in Liberty but named as {found}", []))[1] \
                .append(inst.getName())

    kinds = {}
    verdicts = {}
    for inst in block.getInsts():
        found = families[inst.getMaster().getName()]
        short_name = HIERARCHY.split(inst.getName())[-1]
        if found in ("macro", "tap", "fill", "sequential", "logic"):
            kinds[inst.getName()] = found
        elif found == "clock gate":
            kinds[inst.getName()] = "clock"
        elif found in ("buffer", "delay"):
            if on_clock_network(inst, families, verdicts):
                kinds[inst.getName()] = "clock"
            elif found == "delay" or HOLD_NAME.match(short_name):
                kinds[inst.getName()] = "hold"
            elif REPEATER_NAME.match(short_name):
                kinds[inst.getName()] = "repeater"
            else:
                kinds[inst.getName()] = "logic"
    return kinds, unknown


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="JSON file of the figures")
    arguments = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])
    level = arguments.level

    # read_db aborts the whole process on a file that is not a database, so
    # the file's tag is checked first
    if not os.path.isfile(arguments.odb):
        return fail(level, f"no database {arguments.odb}")
    with open(arguments.odb, "rb") as stream:
        if stream.read(8) != b"EHTABDAN":
            return fail(level, f"cannot read {arguments.odb}: not an OpenDB database")
    db = odb.dbDatabase.create()
    if odb.read_db(db, arguments.odb) is None or db.getChip() is None or db.getChip().getBlock() is None:
        return fail(level, f"cannot read {arguments.odb}")
    block = db.getChip().getBlock()
    if len(block.getInsts()) == 0:
        return fail(level, f"no instances in {arguments.odb}")

    kinds, unknown = classify(block)
    if unknown:
        for master, (reason, names) in sorted(unknown.items()):
            print(f"FAIL  instance-count {level}: master {master} {reason} "
                  f"({len(names)} instances, first {names[0]})")
        return 1

    # Figures
    dbu = block.getDbUnitsPerMicron()
    figures = {kind: {"instances": 0, "area_um2": 0.0} for kind in KINDS + PHYSICAL_KINDS}
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = figures[kinds[inst.getName()]]
        entry["instances"] += 1
        entry["area_um2"] += master.getWidth() * master.getHeight() / dbu / dbu
    for entry in figures.values():
        entry["area_um2"] = round(entry["area_um2"], 3)
    # Taps and fill stay out of the total
    total = {"instances": sum(figures[kind]["instances"] for kind in KINDS),
             "area_um2": round(sum(figures[kind]["area_um2"] for kind in KINDS), 3)}

    # Report
    print(f"{'kind':<12} {'instances':>10} {'area (um2)':>14}")
    for kind in KINDS:
        print(f"{kind:<12} {figures[kind]['instances']:>10} {figures[kind]['area_um2']:>14.3f}")
    print(f"{'total':<12} {total['instances']:>10} {total['area_um2']:>14.3f}")
    for kind in PHYSICAL_KINDS:
        print(f"{kind:<12} {figures[kind]['instances']:>10} {figures[kind]['area_um2']:>14.3f}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        json.dump({"level": level, "database": os.path.abspath(arguments.odb),
                   "kinds": figures, "total": total}, stream, indent=2)
        stream.write("\n")
    print(f"PASS  instance-count {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
