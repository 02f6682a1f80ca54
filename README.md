# Friarbird-RSC

Friarbird-RSC is the adaptive refresh and scrub controller of one eDRAM
last-level-cache slice. It schedules every access to the slice's 32 eDRAM
sub-banks: LLC demand reads and writes, refresh of each row at its own
retention class (1x to 8x a 64 us base interval), and a patrol scrubber that
corrects and writes back single-bit errors. A corrected error moves its row
to the 1x class. The block is eight hardened partitions (`rsc_part`, four
sub-banks each) and a top level (`rsc_top`) with the AXI4-Lite register file,
the refresh time base, the uncorrectable-error log and the fast-row counts.
It is implemented in ASAP7 with OpenROAD-flow-scripts at 900 MHz.

![rsc_top after routing, run R11](runs/rsc_top_routed_r11.png)

The RTL is frozen (specification, section 14). In run R10
(runs/r10_closure.rst) the partition was rebuilt with port budgets that
carry the top's clock and the top was rebuilt on it (run R11). **rsc_part is
signed off**: SIGNOFF PASS with its figures recorded in runs/signoff.csv
(run R10P, commit f9b929d). **rsc_top is not signed off**: run R11 fails
only on hold at FF, by 11.9 ps on five endpoints (0.8 ps on one at TT), the
worst on a one-inverter path from a south channel stage into the east
region, which the ECO's single hold round timed on the extraction from
before its own routing. It passes setup in both modes at every corner, DRC,
LVS, IR (VDD 0.53%, VSS 0.69% against its 1.5% share), clock slew and skew,
electrical, macros, levels and its die-area goal; its record waits for a
passing run. The committed views of both levels are R10P's and R11's. The
project's flat timing across the hierarchy passes setup in both modes and
fails hold at the fast corner by 13.1 ps (the same top path, and two scan
inputs of `u_part6`); the clock-tree, SLVT, outline and scan-shift checks
pass. Every open item stands in `signoff/pending` with its figure and cause;
the mutants that survived sign-off's draw are listed in
runs/r10_closure.rst, section 6.

## Targets and results

The table lists the specification's targets against the measured results,
with the run that made each figure. Runs R10P and R11 are the sign-off
runs of the partition and the top (runs/r10_closure.rst); their figures
are those of commit f9b929d (partition) and of the commit that records
run R11 (top).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Demand rate, lowest partition | >= 0.85 per cycle | 0.914 | R10P and R11, bench |
| Demand latency | <= 4 cycles | 3 | same |
| Class-update latency | <= 5 cycles | 5 | same |
| Refresh delay under a report flood | within the class interval | 11 slots | same |
| rsc_part setup slack, func, SS / TT / FF | >= 0 | +1.4 / +130.8 / +200.9 ps | R10P |
| rsc_part hold slack, func, SS / TT / FF | >= 0 | +21.2 / +15.5 / +5.2 ps | R10P |
| rsc_part setup and hold, shift | >= 0 | +3,648 ps, +5.2 ps | R10P |
| rsc_part DRC, routing, LVS | clean | pass, 0, pass | R10P |
| rsc_part static IR drop, VDD / VSS | <= 1.0% | 0.244% / 0.240% | R10P |
| rsc_part power, workload | -- | 29.6 mW | R10P |
| rsc_part clock skew, clock slew (TT) | slew <= 60 ps | 45.1 ps, 56.7 ps | R10P |
| rsc_part cell area, utilization | 53% at the floorplan | 4,858 um2; 52.1% placed, 57.5% after routing | R10P, `scripts/check_outline.py` |
| rsc_part SLVT share | <= 25% | 0.4% | R10P, `scripts/slvt_share.py` |
| rsc_part outline, die area | 107.892 x 110.160 um, 11,886 um2 | same, goal met | R10P |
| rsc_top outline, die area | 932.256 x 130.140 um, 121,324 um2 | same, goal met | R11 |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | R10P, R11 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 (rsc_part), 29 of 30 and 18 of 20 (rsc_top) | R10P, R11 |
| rsc_top setup slack, func, SS / TT / FF | >= 0 | +37.1 / +179.6 / +256.5 ps | R11 |
| rsc_top hold slack, func, SS / TT / FF | >= 0 | +8.2 / -0.8 / -11.9 ps (5 endpoints at FF) | R11 |
| rsc_top setup and hold, shift | >= 0 | +1,056 ps, -11.9 ps (the same path) | R11 |
| rsc_top DRC, routing, LVS | clean | pass, 0, pass | R11 |
| rsc_top static IR drop, VDD / VSS | <= 1.5% (top share) | 0.53% / 0.69% | R11 |
| rsc_top power, workload, with the partitions | -- | 243.2 mW | R11 |
| rsc_top clock skew, clock slew (TT) | slew <= 60 ps | 63.2 ps, 33.5 ps | R11 |
| rsc_top port-register skew | <= 55.6 ps | 20.4 ps | R11 |
| rsc_top slew pins | <= 320 ps | none over | R11 |
| rsc_top SLVT share | <= 25% | 0.1% | R11, `scripts/slvt_share.py` |
| Flat timing, func, slow / fast | >= 0 | setup +7.9 ps / hold -13.1 ps | R11, `scripts/flat_timing.tcl` |
| Flat timing, shift, slow / fast | >= 0 | setup +1,056 ps, hold +4.7 ps / hold -13.1 ps | R11, `scripts/flat_timing.tcl` |
| Clock balance across levels, slow / fast | within 55.6 ps | partitions 18.4 / 16.5 ps apart, top -3.7 / -10.1 ps, clk_cfg -23.1 / -44.7 ps | R11, `scripts/clock_tree.tcl` |
| Scan shift, every chain | pass | rsc_part 12 chains, rsc_top 104 chains (47,687 flops), pass | R10P, R11, `make scan-shift-part scan-shift-top` |
| Sign-off, rsc_part | SIGNOFF PASS | SIGNOFF PASS | R10P |
| Sign-off, rsc_top | SIGNOFF PASS | FAIL: hold at FF -11.9 ps on 5 endpoints; clocks, electrical and record failed only on their pending rows, which had nothing left to fail | R11 |

Open items stand in `signoff/pending`.

## Tools

The project needs the installed tools of its machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, KLayout, Verilator, Icarus Verilog,
Python 3, and the `signoff` command, which is the project's sign-off. Only
its `SIGNOFF PASS` counts as signed off. The Murphi models need `rumur` from
the distribution's packages and run outside CI.

## Build and test

    make ci          # what continuous integration runs (.ci/run)
    make signoff     # both levels to GDS, sign-off at each level, own checks

`make ci` runs the reference-model tests, the four-state Icarus check, the
project checks against their bad cases, `signoff run --only
lock,design,bench` and coverage at both levels, the mutant check, the
partition flow through global placement with its CI gate and floorplan
check, and `signoff run --early` on both levels.

`make signoff` takes several hours. It builds the partition to GDS, repairs
its last slew and port misses by the ECO stage on the routed database
(`make part-eco`), writes the partition's views for the top, one corner per
session, builds the top to GDS, and runs `signoff run` at both levels, the
flat timing and clock-tree scripts across the hierarchy, the SLVT and
outline checks and the scan shift simulation of every chain.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `part/` the partition, `top/` the top level |
| `tb/` | The top-level testbench and the SRAM and clock-gate models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hook scripts of each level, scan stitching, the ECO stage |
| `scripts/` | Project checks: floorplan, four-state simulation, scan shift, flat timing, clock tree, SLVT share, outline |
| `model/` | Murphi models and the Python reference model |
| `doc/` | Specification, interface, floorplan, design review, integration notes |
| `signoff/` | Sign-off configurations, the specification's limits, open items |
| `runs/` | Table of runs, a record of each run that decided something, and runs/signoff.csv |
| `tests/` | Unit tests, test cases and reference-model tests |
