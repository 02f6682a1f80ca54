#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================

import argparse
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
MODEL_DIR = ROOT / "tb/models"
CASE_DIR = ROOT / "tests/cases"

MAX_CHAIN_LENGTH = 600
MARGIN_CYCLES    = 128
MIN_OVERLAP      = 64
PERIOD_NS        = 10

SCAN_FLOP  = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
BUFFER     = re.compile(r"^(BUF|HB)")
INVERTER   = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

CLOCK_PORT = re.compile(r"(^|_)(clk|clock)(_|$)")
RESET_PORT = re.compile(r"(^|_)(rst|reset)")
TEST_PORTS = ("scan_en", "test_mode")


class ToolError(Exception):
    pass


def log(message):
    print(message, flush=True)


# ============================================================================
# Tools
# ============================================================================

class Deadline:
    def __init__(self, seconds):
        self.end = time.monotonic() + seconds

    def left(self):
        return self.end - time.monotonic()


# A tool runs in a process group of its own, so that a timeout also ends
# the compilers that Verilator starts.
def run_tool(name, command, log_path, deadline, cwd=None):
    if shutil.which(command[0]) is None:
        raise ToolError(f"{name}: {command[0]} not found")
    if deadline.left() <= 0:
        raise ToolError(f"{name}: timeout before start")
    start = time.monotonic()
    with open(log_path, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                   env=dict(os.environ, TMPDIR="/tmp"), start_new_session=True)
        try:
            status = process.wait(timeout=deadline.left())
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ToolError(f"{name}: timeout after {time.monotonic() - start:.0f} s (log {log_path})")
    if status != 0:
        lines = Path(log_path).read_text(errors="replace").splitlines()
        errors = [line for line in lines if re.search(r"error", line, re.I)]
        shown = "\n  ".join((errors or lines)[-12:])
        raise ToolError(f"{name}: exit status {status} (log {log_path})\n  {shown}")
    return time.monotonic() - start


# ============================================================================
# Netlist and cell models
# ============================================================================

def module_names(path):
    return re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", path.read_text(errors="replace"), re.M)


# The project's models stand in for the clock gate, which has no Liberty
# function, and for the SRAM macros. They are read as black boxes, so that
# Yosys knows their pin directions and writes no cell model for them.
def read_design(netlists, design_names, top, work, liberty_dir, deadline):
    libraries = sorted(liberty_dir.glob("*_TT_*.lib*"))
    if not libraries:
        raise ToolError(f"no typical Liberty files in {liberty_dir}")
    models = sorted(MODEL_DIR.glob("*.sv"))

    script = [f"read_verilog -sv -lib {model}" for model in models]
    script += [f"read_liberty -ignore_miss_func -nooverwrite {library}" for library in libraries]
    script += [f"read_verilog {path}" for path in netlists]
    script += [
        f"hierarchy -check {'-top ' + top if top else '-auto-top'}",
        f"write_json {work}/design.json",
        f"delete {' '.join(design_names)}",
        f"write_verilog -noattr {work}/cells.v",
    ]
    (work / "read_design.ys").write_text("\n".join(script) + "\n")
    seconds = run_tool("yosys", ["yosys", "-q", "-l", str(work / "yosys.log"), str(work / "read_design.ys")],
                       work / "yosys.stdout", deadline, cwd=work)
    design = json.loads((work / "design.json").read_text())
    return design, models, seconds


# ============================================================================
# Module graph
# ============================================================================

class Module:
    def __init__(self, name, body, modules):
        self.name = name
        self.ports = {}
        self.cells = body["cells"]
        self.drivers = {}
        self.loads = {}

        for port, entry in body["ports"].items():
            bits = entry["bits"]
            offset = entry.get("offset", 0)
            upto = entry.get("upto", 0)
            names = [offset + (len(bits) - 1 - i if upto else i) for i in range(len(bits))]
            self.ports[port] = (entry["direction"], bits, names)
            for position, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                endpoint = ("port", port, position)
                if entry["direction"] == "input":
                    self.drivers[bit] = endpoint
                else:
                    self.loads.setdefault(bit, []).append(endpoint)

        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions") or {
                pin: modules[cell["type"]]["ports"][pin]["direction"] for pin in cell["connections"]
            }
            for pin, bits in cell["connections"].items():
                for position, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    endpoint = (cell_name, pin, position)
                    if directions.get(pin) == "output":
                        self.drivers[bit] = endpoint
                    else:
                        self.loads.setdefault(bit, []).append(endpoint)

    def cell_type(self, cell_name):
        return self.cells[cell_name]["type"]

    def pin_bit(self, cell_name, pin, position=0):
        bits = self.cells[cell_name]["connections"].get(pin)
        if not bits or position >= len(bits):
            return None
        bit = bits[position]
        return bit if isinstance(bit, int) else None

    def port_bit_name(self, port, position):
        return f"{port}[{self.ports[port][2][position]}]"

    # Clock port behind buffers, inverters and clock gates
    def clock_root(self, bit, depth=0):
        if bit is None or depth > 64:
            return "?"
        driver = self.drivers.get(bit)
        if driver is None:
            return "?"
        if driver[0] == "port":
            return driver[1]
        cell_type = self.cell_type(driver[0])
        if BUFFER.match(cell_type) or INVERTER.match(cell_type):
            return self.clock_root(self.pin_bit(driver[0], "A"), depth + 1)
        if CLOCK_GATE.match(cell_type):
            return self.clock_root(self.pin_bit(driver[0], "CLK"), depth + 1)
        return "?"


# ============================================================================
# Chain trace
# ============================================================================

class Chain:
    def __init__(self, index):
        self.index = index
        self.in_name = f"scan_in[{index}]"
        self.out_name = f"scan_out[{index}]"
        self.length = 0
        self.parity = 0
        self.domains = set()
        self.error = None
        self.observed = None
        self.polarity = None
        self.problems = []


class Level:
    def __init__(self, module):
        self.module = module
        self.chains = []
        self.scan_flops = set()
        self.plain_flops = {}
        self.flop_total = 0
        self.problems = []


# Follows a net through buffers and inverters to the chain elements it feeds:
# a scan input, a partition's scan_in pin or a scan_out port.
def chain_sinks(module, bit, levels):
    sinks = []
    pending = [(bit, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for endpoint in module.loads.get(net, []):
            name, pin, _ = endpoint
            if name == "port":
                if pin == "scan_out":
                    sinks.append((endpoint, inversions))
                continue
            cell_type = module.cell_type(name)
            if SCAN_FLOP.match(cell_type) and pin == "SI":
                sinks.append((endpoint, inversions))
            elif cell_type in levels and pin == "scan_in":
                sinks.append((endpoint, inversions))
            elif (BUFFER.match(cell_type) or INVERTER.match(cell_type)) and pin == "A":
                output = module.pin_bit(name, "Y")
                if output is not None:
                    pending.append((output, inversions ^ (1 if INVERTER.match(cell_type) else 0)))
    return sinks


def trace_level(module, levels, max_length):
    level = Level(module)
    for cell_name, cell in module.cells.items():
        if SCAN_FLOP.match(cell["type"]):
            level.scan_flops.add(cell_name)
        elif PLAIN_FLOP.match(cell["type"]):
            level.plain_flops[cell_name] = cell["type"]
    instances = {name: cell["type"] for name, cell in module.cells.items() if cell["type"] in levels}
    level.flop_total = len(level.scan_flops) + sum(levels[part].flop_total for part in instances.values())

    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        level.problems.append(f"{module.name} has no scan_in or scan_out port")
        return level
    _, in_bits, in_names = module.ports["scan_in"]
    _, _, out_names = module.ports["scan_out"]
    if in_names != out_names:
        level.problems.append(f"scan_in has bits {in_names}, scan_out {out_names}")

    # Walk each chain from its scan_in port
    visited = {}
    used = {}
    for position, index in enumerate(in_names):
        chain = Chain(index)
        level.chains.append(chain)
        bit = in_bits[position]
        last = chain.in_name
        if not isinstance(bit, int):
            chain.error = f"{chain.in_name} is tied"
            continue

        while chain.error is None:
            sinks = chain_sinks(module, bit, levels)
            if not sinks:
                chain.error = f"broken after {last}"
                break
            if len(sinks) > 1:
                chain.error = f"{last} feeds {len(sinks)} chain inputs"
                break
            (name, pin, sink_position), inversions = sinks[0]
            chain.parity ^= inversions

            if name == "port":
                reached = module.port_bit_name(pin, sink_position)
                if reached != chain.out_name:
                    chain.error = f"ends at {reached}"
                break

            if SCAN_FLOP.match(module.cell_type(name)):
                if name in visited:
                    chain.error = f"reaches {name} of chain {visited[name]}"
                    break
                visited[name] = index
                chain.length += 1
                chain.domains.add(module.clock_root(module.pin_bit(name, "CLK")))
                output = "QN" if "QN" in module.cells[name]["connections"] else "Q"
                chain.parity ^= 1 if output == "QN" else 0
                bit = module.pin_bit(name, output)
                last = name
            else:
                part_chains = levels[module.cell_type(name)].chains
                part_chain = part_chains[sink_position] if sink_position < len(part_chains) else None
                if part_chain is None or part_chain.error:
                    chain.error = f"enters {name} chain {sink_position}, which is broken"
                    break
                if (name, sink_position) in used:
                    chain.error = f"enters {name} chain {sink_position} of chain {used[name, sink_position]}"
                    break
                used[name, sink_position] = index
                chain.length += part_chain.length
                chain.parity ^= part_chain.parity
                connections = module.cells[name]["connections"]
                for domain in part_chain.domains:
                    chain.domains.add(module.clock_root(module.pin_bit(name, domain))
                                      if domain in connections else "?")
                bit = module.pin_bit(name, "scan_out", sink_position)
                last = f"{name}/scan_out[{sink_position}]"

            if bit is None:
                chain.error = f"broken after {last}, output open"

        if chain.error is None and chain.length == 0:
            chain.error = "holds no flop"
        if chain.error is None and chain.length > max_length:
            chain.problems.append(f"longer than {max_length}")

    # Every scan flop and every partition chain in exactly one chain
    loose = sorted(level.scan_flops - set(visited))
    if loose:
        shown = ", ".join(loose[:4]) + (" ..." if len(loose) > 4 else "")
        level.problems.append(f"{len(loose)} scan flop{'s' if len(loose) > 1 else ''} in no chain: {shown}")
    for name, part in sorted(instances.items()):
        for position, part_chain in enumerate(levels[part].chains):
            if (name, position) not in used and part_chain.error is None:
                level.problems.append(f"{name} chain {part_chain.index} ({part_chain.length} flops) in no chain")
    chained = sum(chain.length for chain in level.chains)
    if not level.problems and not any(chain.error for chain in level.chains) and chained != level.flop_total:
        level.problems.append(f"chains hold {chained} flops of {level.flop_total}")
    return level


# ============================================================================
# Testbench
# ============================================================================

def port_role(port):
    if port == "scan_in":
        return "pattern"
    if CLOCK_PORT.search(port):
        return "clock"
    if port in TEST_PORTS:
        return "high"
    if RESET_PORT.search(port):
        return "high" if port.endswith(("_n", "_b")) else "low"
    return "low"


# Every clock port takes the one shift clock. scan_in changes after the
# falling edge and scan_out is sampled 1 ns before the rising edge, so the
# sample of cycle c shows the pattern bit of cycle c minus the chain length.
def write_testbench(module, cycles, pattern_path, path):
    chains = len(module.ports["scan_in"][1])
    declarations = []
    connections = []
    for port, (direction, bits, _) in module.ports.items():
        width = len(bits)
        role = port_role(port) if direction == "input" else "output"
        if role == "clock":
            connections.append(f"    .{port} ({{{width}{{clock}}}})")
            continue
        if role == "pattern":
            connections.append(f"    .{port} (scan_in)")
            continue
        if role == "output":
            declarations.append(f"  wire  [{width - 1}:0] {port};")
        else:
            value = "'1" if role == "high" else "'0"
            declarations.append(f"  logic [{width - 1}:0] {port} = {value};")
        connections.append(f"    .{port} ({port})")

    declaration_text = "\n".join(declarations)
    connection_text = ",\n".join(connections)
    path.write_text(f"""module scan_shift_tb;

  localparam int CYCLES = {cycles};
  localparam int CHAINS = {chains};

  logic              clock = 1'b0;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] scan_in;
{declaration_text}

  {module.name} dut (
{connection_text}
  );

  initial begin
    $readmemb("{pattern_path}", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #{PERIOD_NS // 2 - 1};
      $display("SHIFT %0d %b", cycle, scan_out);
      #1 clock = 1'b1;
      #{PERIOD_NS // 2} clock = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
""")


def make_patterns(chains, cycles, seed):
    generator = random.Random(seed)
    return [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]


def write_patterns(patterns, path):
    lines = []
    for cycle in range(len(patterns[0])):
        lines.append("".join(str(pattern[cycle]) for pattern in reversed(patterns)))
    path.write_text("\n".join(lines) + "\n")


# ============================================================================
# Simulation
# ============================================================================

# The shift itself takes well under a second, so the model is compiled
# without C++ optimization, which halves the build time.
def build_verilator(sources, work, threads, deadline):
    objects = work / "verilator"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", "scan_shift_tb", "-j", str(threads), "--build-jobs", str(threads),
               "-Mdir", str(objects), "-o", "scan_shift_sim"] + [str(source) for source in sources]
    seconds = run_tool("verilator", command, work / "verilator.log", deadline)
    return objects / "scan_shift_sim", seconds


# Verilator has two states. Every uninitialized or undriven bit is set to 0
# in one run, to 1 in the next and at random in the third, and an output
# bit that differs between the runs stands for an unknown.
def run_verilator(binary, work, deadline):
    outputs = []
    seconds = 0.0
    for name, options in (("zeros",  ["+verilator+rand+reset+0"]),
                          ("ones",   ["+verilator+rand+reset+1"]),
                          ("random", ["+verilator+rand+reset+2", "+verilator+seed+11"])):
        log_path = work / f"shift_{name}.log"
        seconds += run_tool(f"simulation ({name})", [str(binary)] + options, log_path, deadline)
        outputs.append(log_path)
    return outputs, seconds


def read_shift_log(path, chains, cycles):
    samples = {}
    done = False
    for line in path.read_text(errors="replace").splitlines():
        fields = line.split()
        if fields == ["SHIFT", "DONE"]:
            done = True
        elif len(fields) == 3 and fields[0] == "SHIFT" and re.fullmatch(r"[01]+", fields[2]):
            samples[int(fields[1])] = fields[2]
    if not done or len(samples) != cycles:
        raise ToolError(f"simulation log {path} holds {len(samples)} of {cycles} cycles")
    traces = [[] for _ in range(chains)]
    for cycle in range(cycles):
        bits = samples[cycle]
        if len(bits) != chains:
            raise ToolError(f"simulation log {path}: cycle {cycle} has {len(bits)} bits for {chains} chains")
        for position in range(chains):
            traces[position].append(bits[chains - 1 - position])
    return traces


# Smallest delay at which the output repeats the pattern, true or inverted,
# over the whole overlap
def find_delay(trace, pattern):
    cycles = len(pattern)
    value = int("".join(reversed(trace)), 2)
    source = int("".join(str(bit) for bit in reversed(pattern)), 2)
    for delay in range(cycles - MIN_OVERLAP + 1):
        mask = (1 << (cycles - delay)) - 1
        difference = ((value >> delay) ^ source) & mask
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None, None


def judge_chain(chain, position, runs, pattern):
    cycles = len(pattern)
    chain.observed, chain.polarity = find_delay(runs[0][position], pattern)

    if chain.error is None:
        loaded = chain.length
    elif chain.observed is not None:
        loaded = chain.observed
    else:
        loaded = cycles - MIN_OVERLAP
    if any(len({run[position][cycle] for run in runs}) > 1 for cycle in range(loaded, cycles)):
        chain.problems.append("unknown after loading")

    if chain.observed is None:
        chain.problems.append("pattern not seen")
    elif chain.error is None:
        if chain.observed != chain.length:
            chain.problems.append(f"delay {chain.observed} for {chain.length} flops")
        if chain.polarity != chain.parity:
            chain.problems.append("wrong polarity")


# ============================================================================
# Report
# ============================================================================

def chain_line(chain):
    flops = "-" if chain.error else str(chain.length)
    observed = "-" if chain.observed is None else str(chain.observed)
    output = {None: "-", 0: "true", 1: "inverted"}[chain.polarity]
    domain = "+".join(sorted(chain.domains)) or "-"
    result = "; ".join(([chain.error] if chain.error else []) + chain.problems) or "ok"
    return f"{chain.index:<6d} {chain.out_name:<14s} {domain:<18s} {flops:>6s} {observed:>9s}  {output:<9s} {result}"


def level_summary(level):
    plain = {}
    for cell_type in level.plain_flops.values():
        plain[cell_type] = plain.get(cell_type, 0) + 1
    plain_text = ", ".join(f"{count} {cell_type}" for cell_type, count in sorted(plain.items())) or "none"
    return (f"{level.module.name}: {len(level.chains)} chains, {level.flop_total} scan flops "
            f"({len(level.scan_flops)} own), flops without scan: {plain_text}")


# ============================================================================
# Check
# ============================================================================

def check(args):
    start = time.monotonic()
    deadline = Deadline(args.timeout)
    netlist = Path(args.netlist).resolve()
    parts = [Path(path).resolve() for path in args.part]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in parts + [netlist]:
        if not path.is_file():
            raise ToolError(f"no netlist {path}")

    # Design and cell models
    design_names = []
    for path in parts + [netlist]:
        design_names += module_names(path)
    if not design_names:
        raise ToolError(f"no module in {netlist}")
    design, models, read_seconds = read_design(parts + [netlist], design_names, args.top, work,
                                               Path(args.liberty_dir), deadline)
    modules = design["modules"]
    instantiated = {cell["type"] for name in design_names if name in modules
                    for cell in modules[name]["cells"].values()}
    tops = [args.top] if args.top else [name for name in design_names
                                        if name in modules and name not in instantiated]
    if len(tops) != 1 or tops[0] not in modules:
        raise ToolError(f"cannot choose the top module among {sorted(design_names)}")

    # Levels from the bottom up
    order = []

    def visit(name):
        for cell in modules[name]["cells"].values():
            if cell["type"] in design_names and cell["type"] not in order:
                visit(cell["type"])
        order.append(name)

    visit(tops[0])
    levels = {}
    for name in order:
        levels[name] = trace_level(Module(name, modules[name], modules), levels, args.max_length)
    level = levels[tops[0]]
    module = level.module
    if args.chains is not None and len(level.chains) != args.chains:
        level.problems.append(f"{len(level.chains)} chains, {args.chains} expected")
    if not level.chains:
        raise ToolError(f"{module.name} has no scan chain to simulate")

    # Patterns, testbench and simulation
    traced = [chain.length for chain in level.chains if chain.error is None]
    cycles = max(traced + [args.max_length]) + MARGIN_CYCLES
    patterns = make_patterns(len(level.chains), cycles, args.seed)
    write_patterns(patterns, work / "pattern.mem")
    write_testbench(module, cycles, work / "pattern.mem", work / "scan_shift_tb.sv")

    used_types = {cell["type"] for name in order for cell in modules[name]["cells"].values()}
    sources = [work / "scan_shift_tb.sv", work / "cells.v"]
    sources += [model for model in models if model.stem in used_types] + parts + [netlist]
    binary, build_seconds = build_verilator(sources, work, args.threads, deadline)
    logs, run_seconds = run_verilator(binary, work, deadline)
    runs = [read_shift_log(path, len(level.chains), cycles) for path in logs]
    for position, chain in enumerate(level.chains):
        judge_chain(chain, position, runs, patterns[position])

    # Report
    for name in order:
        log(level_summary(levels[name]))
        for problem in levels[name].problems:
            log(f"  {problem}")
    inputs = [port for port, entry in module.ports.items() if entry[0] == "input"]
    clocks = sorted(port for port in inputs if port_role(port) == "clock")
    high = sorted(port for port in inputs if port_role(port) == "high")
    log(f"shift: {cycles} cycles of {PERIOD_NS} ns on {', '.join(clocks) or 'no clock'}, "
        f"held high: {', '.join(high) or 'none'}")
    log(f"{'chain':<6s} {'port':<14s} {'domain':<18s} {'flops':>6s} {'observed':>9s}  {'output':<9s} result")
    for chain in level.chains:
        log(chain_line(chain))

    failed = [chain for chain in level.chains if chain.error or chain.problems]
    problems = [problem for name in order for problem in levels[name].problems]
    log(f"times: read {read_seconds:.0f} s, build {build_seconds:.0f} s, shift {run_seconds:.1f} s, "
        f"total {time.monotonic() - start:.0f} s")
    if failed or problems:
        log(f"scan_shift: FAIL ({len(failed)} of {len(level.chains)} chains failed, {len(problems)} other problems)")
        return 1
    log(f"scan_shift: PASS ({len(level.chains)} chains, {level.flop_total} flops, longest {max(traced)})")
    return 0


# ============================================================================
# Self-test
# ============================================================================

# Each case runs the check on a small netlist, damaged or not, and expects
# an exit status and, for a failure, a phrase in the report.
SELFTEST_CASES = [
    # name            damage       options                  status  phrase
    ("clean",         None,        [],                      0,      None),
    ("open_si",       "open-si",   [],                      1,      "broken after f0"),
    ("drop_flop",     "drop-flop", [],                      1,      "1 scan flop in no chain: f0"),
    ("open_se",       "open-se",   [],                      1,      "unknown after loading"),
    ("swap_out",      "swap-out",  [],                      1,      "ends at scan_out[1]"),
    ("too_long",      None,        ["--max-length", "4"],   1,      "longer than 4"),
    ("missing_chain", None,        ["--chains", "3"],       1,      "2 chains, 3 expected"),
    ("timeout",       None,        ["--timeout", "2"],      1,      "timeout"),
    ("top_clean",     None,        ["--part", "PART"],      0,      None),
    ("top_open_si",   "open-si",   ["--part", "PART"],      1,      "broken after t0"),
]


def selftest(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    part = CASE_DIR / "scan_case_part.v"
    top = CASE_DIR / "scan_case_top.v"
    failures = []

    for name, damage, options, expected, phrase in SELFTEST_CASES:
        case_work = work / name
        shutil.rmtree(case_work, ignore_errors=True)
        case_work.mkdir(parents=True)
        netlist = top if "PART" in options else part
        if damage:
            damaged = case_work / netlist.name
            subprocess.run([sys.executable, str(CASE_DIR / "scan_break.py"), damage, str(netlist), str(damaged)],
                           check=True)
            netlist = damaged
        options = [str(part) if option == "PART" else option for option in options]
        command = [sys.executable, str(Path(__file__).resolve()), str(netlist), "--work", str(case_work),
                   "--liberty-dir", args.liberty_dir, "--threads", str(args.threads)] + options
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (case_work / "report.txt").write_text(result.stdout)

        verdicts = [line for line in result.stdout.splitlines() if line.startswith("scan_shift: ")]
        status = 0 if result.returncode == 0 else 1
        good = bool(verdicts) and status == expected and (phrase is None or phrase in result.stdout)
        log(f"selftest {name:<14s} exit {result.returncode}  {'expected' if good else 'WRONG':<8s}  "
            f"{verdicts[-1] if verdicts else 'no verdict'}")
        if not good:
            failures.append(name)
            log("  " + "\n  ".join(result.stdout.splitlines()[-15:]))

    if failures:
        log(f"scan_shift: selftest FAIL ({', '.join(failures)})")
        return 1
    log(f"scan_shift: selftest PASS ({len(SELFTEST_CASES)} cases)")
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", help="gate-level netlist of the level")
    parser.add_argument("--part", action="append", default=[], help="netlist of a hardened partition")
    parser.add_argument("--top", help="top module, found from the netlists when left out")
    parser.add_argument("--work", default=str(ROOT / "build/scan_dev/run"))
    parser.add_argument("--chains", type=int, help="expected number of chains")
    parser.add_argument("--max-length", type=int, default=MAX_CHAIN_LENGTH)
    parser.add_argument("--liberty-dir", default=str(LIBERTY_DIR))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for the whole check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args)
    if not args.netlist:
        parser.error("a netlist is needed")
    try:
        return check(args)
    except ToolError as error:
        log(f"scan_shift: {error}")
        log("scan_shift: FAIL (tool error)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
