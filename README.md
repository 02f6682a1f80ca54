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

![rsc_top after routing, run R09](runs/rsc_top_routed_r09.png)

The RTL is frozen (specification, section 14). Both levels were rebuilt
in run R09 (runs/r09_closure.rst, commits 47ebe28 to the commit that
records it). **rsc_part is signed off**: SIGNOFF PASS with its figures
recorded in runs/signoff.csv (run R09B). **rsc_top is not signed off**: it
passes setup and hold in both modes at every corner, its IR share, DRC,
LVS, the macro and level checks and its die-area goal, and is open on the
clock slew of 42 channel-stage clock pins (78.5 ps at the typical corner
against 60 ps), on one slew pin left by its ECO (528 ps against 320 ps,
run R09D), and on its record, which waits for a passing run. The committed
views of the top are R09D's. The project's flat timing across
the hierarchy fails by 24.2 ps (setup, slow) and 8.4 ps (hold, fast); the
clock-tree, SLVT, outline and scan-shift checks pass. Every open item
stands in `signoff/pending` with its figure and cause.

## Targets and results

The table lists the specification's targets against the measured results,
with the run that made each figure. Runs R09B and R09C are the sign-off
runs of the partition and the top (runs/r09_closure.rst); their figures
are those of commit 26df2dd (partition) and of the commit that records
run R09 (top).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Demand rate, lowest partition | >= 0.85 per cycle | 0.914 | R09B and R09C, bench |
| Demand latency | <= 4 cycles | 3 | same |
| Class-update latency | <= 5 cycles | 5 | same |
| Refresh delay under a report flood | within the class interval | 11 slots | same |
| rsc_part setup slack, func, SS / TT / FF | >= 0 | +8.1 / +143.7 / +211.7 ps | R09B |
| rsc_part hold slack, func, SS / TT / FF | >= 0 | +19.9 / +14.8 / +5.1 ps | R09B |
| rsc_part setup and hold, shift | >= 0 | +3,584 ps, +5.1 ps | R09B |
| rsc_part DRC, routing, LVS | clean | pass, 0, pass | R09B |
| rsc_part static IR drop, VDD / VSS | <= 1.0% | 0.244% / 0.240% | R09B |
| rsc_part power, workload | -- | 29.5 mW | R09B |
| rsc_part clock skew, clock slew (TT) | slew <= 60 ps | 58.3 ps, 45.4 ps | R09B |
| rsc_part cell area, utilization | 53% at the floorplan | 4,783 um2, 56.8% after routing | R09B |
| rsc_part SLVT share | <= 25% | 0.4% | R09B, `scripts/slvt_share.py` |
| rsc_part outline, die area | 107.892 x 110.160 um, 11,886 um2 | same, goal met | R09B |
| rsc_top outline, die area | 932.256 x 130.140 um, 121,324 um2 | same, goal met | R09C |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | R09B, R09C |
| Mutants caught | 26 of 30, 14 of 20 | all at both levels | R09B, R09C |
| rsc_top setup slack, func, SS / TT / FF | >= 0 | +18.2 / +170.0 / +256.0 ps | R09C |
| rsc_top hold slack, func, SS / TT / FF | >= 0 | +22.0 / +15.1 / +3.0 ps | R09C |
| rsc_top setup and hold, shift | >= 0 | +1,057 ps, +3.0 ps | R09C |
| rsc_top DRC, routing, LVS | clean | pass, 0, pass | R09C |
| rsc_top static IR drop, VDD / VSS | <= 1.5% (top share) | 1.17% / 1.44% | R09C |
| rsc_top power, workload, with the partitions | -- | 242.8 mW | R09C |
| rsc_top clock slew (TT) | <= 60 ps | 78.5 ps (R09C), 79.7 ps (R09D), on 42 of 2,117 pins | R09C, R09D |
| rsc_top port-register skew | <= 55.6 ps | 14.4 ps | R09C |
| rsc_top slew pins | <= 320 ps | 8 pins over, worst 403 ps (R09C); 1 pin, 528 ps, after the midpoint ECO (R09D) | R09C, R09D |
| rsc_top SLVT share | <= 25% | 0.1% | R09C, `scripts/slvt_share.py` |
| Flat timing, func, slow / fast | >= 0 | setup -24.2 ps / hold -8.4 ps | R09C, `scripts/flat_timing.tcl` |
| Flat timing, shift, slow / fast | >= 0 | pass / hold -8.4 ps | R09C, `scripts/flat_timing.tcl` |
| Clock balance across levels, slow / fast | within 55.6 ps | partitions 23.7 / 20.7 ps apart, top -11.9 / -12.9 ps, clk_cfg -18.9 / -43.9 ps | R09C, `scripts/clock_tree.tcl` |
| Scan shift, every chain | pass | rsc_part 12 chains, rsc_top 104 chains (47,687 flops), pass | R09B, R09C, `make scan-shift-part scan-shift-top` |
| Sign-off, rsc_part | SIGNOFF PASS | SIGNOFF PASS | R09B |
| Sign-off, rsc_top | SIGNOFF PASS | FAIL: open on clocks, electrical and record; slack, macros and levels failed only on their pending rows, which had nothing left to fail and are removed | R09C |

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
