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

![rsc_part after routing, run B15P](runs/rsc_part_routed_b15p.png) ![rsc_top after routing, run B15T](runs/rsc_top_routed_b15t.png)

This is the **release 1.2 candidate** (doc/release_notes.rst): release
1.1's constraints, floorplans and die areas, rebuilt to recover hold
buffers and clock power ("R15 Hold-buffer and clock power recovery"), with
two RTL mends: a partition's `llc_req_ready` is 0 from its first cycle in
reset, and the UE log fetch drops a fetch that a software `UE_CLEAR`
overtakes. The hand-off timing views carry the block's own on-chip
variation. **Both levels are signed off**: `rsc_part` in run B15P and
`rsc_top` in run B15T, each with SIGNOFF PASS and its figures recorded in
runs/signoff.csv, both from one `make signoff` of a clean checkout at
commit c2b7310 (runs/r16_reset_and_views.rst). The project's checks pass on
the same databases: flat timing across the hierarchy in both modes at SS
and FF, the clock-tree, SLVT, outline, scan shift and abstract checks, and
the timing-model check, which holds the Liberty views of both levels within
10 ps of flat timing with the sign-off derates. `signoff run --release`
passes for the partition (run RL5P); for the top it has not yet been run
on B15T. Release 1.1 (commit 3178921) stays the last named release. The hand-off views under `views/` are
B15's and are described in doc/integration.rst.

The rebuild builds both clock trees from BUFx4 to BUFx12f instead of
BUFx24, clocks the partition's input port registers ahead of its tree's
root, derives the hold margins of both levels from flat timing against
each level's own timing (2 ps in the partition, 6 ps at the top with 9 ps
more at the partition inputs), times the top's ECO hold round at SS and FF
together, and takes out, in each level's ECO, the hold buffers that have
hold slack to spare on the sign-off extraction. The block now holds
7,465 hold buffers against release 1.1's 20,118 and the target of
10,000, and takes 65.0 mW of workload power outside the macros
against 81.2 mW and the target of 73.1 mW.

## Targets and results

The table lists the specification's targets against the measured results,
with the run that made each figure. B15P is the partition's sign-off run
and B15T the top's, both of one `make signoff` at commit c2b7310
(runs/r16_reset_and_views.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Demand rate, lowest partition | >= 0.85 per cycle | 0.914 | B15P and B15T, bench |
| Demand latency | <= 4 cycles | 3 | same |
| Class-update latency | <= 5 cycles | 5 | same |
| Refresh delay under a report flood | within the class interval | 11 slots | same |
| rsc_part setup slack, func, SS / TT / FF | >= 0 | +13.6 / +136.4 / +201.9 ps | B15P |
| rsc_part hold slack, func, SS / TT / FF | >= 0 | +5.8 / +4.8 / +1.1 ps | B15P |
| rsc_part setup and hold, shift | >= 0 | +3,582.9 ps, +1.1 ps | B15P |
| rsc_part DRC, routing, LVS | clean | pass, 0, pass | B15P |
| rsc_part static IR drop, VDD / VSS | <= 1.0% | 0.247% / 0.262% | B15P |
| rsc_part power, workload | -- | 27.7 mW (7.41 mW outside the SRAMs) | B15P |
| rsc_part clock skew, clock slew (TT) | slew <= 60 ps | 137.8 ps, 40.0 ps | B15P |
| rsc_part port-register skew | <= 55.6 ps | 26.3 ps | B15P |
| rsc_part cell area, utilization | 53% at the floorplan | 4,540 um2; 54.7% after routing | B15P |
| rsc_part SLVT share | <= 25% | 0.3% | B15P, `scripts/slvt_share.py` |
| rsc_part outline, die area | 107.892 x 110.160 um, 11,886 um2 | same, goal met | B15P |
| rsc_top outline, die area | 932.256 x 130.140 um, 121,324 um2 | same, goal met | B15T |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | B15P, B15T |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 (rsc_part), 29 of 30 and 18 of 20 (rsc_top) | B15P, B15T |
| rsc_top setup slack, func, SS / TT / FF | >= 0 | +66.7 / +192.0 / +266.4 ps | B15T |
| rsc_top hold slack, func, SS / TT / FF | >= 0 | +8.9 / +9.9 / +5.8 ps | B15T |
| rsc_top setup and hold, shift | >= 0 | +1,055.6 ps, +5.8 ps | B15T |
| rsc_top DRC, routing, LVS | clean | pass, 0, pass | B15T |
| rsc_top static IR drop, VDD / VSS | <= 1.5% (top share) | 0.465% / 0.575% | B15T |
| rsc_top power, workload, with the partitions | -- | 227.00 mW (5.71 mW in the top's own cells) | B15T |
| rsc_top clock skew, clock slew (TT) | slew <= 60 ps | 41.7 ps, 36.6 ps | B15T |
| rsc_top port-register skew | <= 55.6 ps | 19.3 ps | B15T |
| rsc_top cell area | -- | 2,534.3 um2 | B15T |
| rsc_top SLVT share | <= 25% | 0.1% | B15T, `scripts/slvt_share.py` |
| Instances and SRAM macros of the block | about 189,000 and 40 (estimate) | 271,464 and 40 (8 x 31,046 + 23,096, without taps and fill) | B15P, B15T, `make instance-count` |
| Hold buffers over the block | <= 10,000 | 7,465 (8 x 867 + 529) | B15P, B15T, `make instance-count` |
| Workload power outside the macros | <= 73.1 mW | 65.0 mW (8 x 7.41 + 5.71) | B15P, B15T |
| Flat timing, func, SS / FF | >= 0 | setup +25.5 ps, hold +8.9 ps / setup +247.2 ps, hold +1.9 ps | B15P and B15T, `scripts/flat_timing.tcl` |
| Flat timing, shift, SS / FF | >= 0 | setup +1,055.6 ps, hold +8.9 ps / setup +1,084.6 ps, hold +1.9 ps | B15P and B15T, `scripts/flat_timing.tcl` |
| Clock balance across levels, SS / FF | within 55.6 ps | partitions 20.4 / 16.8 ps apart, top -12.7 / -9.5 ps, clk_cfg -17.4 / -40.1 ps | B15P and B15T, `scripts/clock_tree.tcl` |
| Scan shift, every chain | pass | rsc_part 12 chains, rsc_top 104 chains (47,687 flops), pass | B15P, B15T, `make scan-shift-part scan-shift-top` |
| Abstract against GDS | pass | pass at both levels | B15P, B15T, `make abstract-check` |
| Timing views against flat timing with the sign-off derates, SS / TT / FF | within 10 ps | rsc_part 3.9 / 4.7 / 5.3 ps, rsc_top 4.1 / 5.0 / 5.9 ps (late clock-to-output; inputs within 0.1 ps) | B15P, B15T, `make timing-model-check-part timing-model-check` |
| Sign-off, rsc_part | SIGNOFF PASS | SIGNOFF PASS, and with --release | B15P, RL5P |
| Sign-off, rsc_top | SIGNOFF PASS | SIGNOFF PASS (--release not yet run) | B15T |

The instance count exceeds the requirements' estimate because the planned
22,000 cells per partition were set before the RTL existed. The class-map
update pipeline, its four-word dirty buffers and the walkers' prefetch
words, which the 5-cycle class-update latency and design-review items R2,
R3 and R11 call for, hold most of the difference, and the top's count
includes about 14,500 port buffers and repeaters (specification, section
14.1; design review R16).

## Release 1.1 against 1.2

The instances of each level by kind (`make instance-count`, taps and fill
counted apart) and sign-off's power split are listed below. The top's
power includes its partitions, and its split is of the top's own cells.

| Item | rsc_part 1.1 (B11P) | rsc_part 1.2 (B15P) | rsc_top 1.1 (B11T) | rsc_top 1.2 (B15T) |
|---|---|---|---|---|
| Sequential | 5,697 | 5,697 | 2,117 | 2,117 |
| Clock cells | 1,184 | 1,046 | 550 | 573 |
| Hold buffers | 2,422 | 867 | 742 | 529 |
| Repeaters and port buffers | 3,017 | 3,013 | 14,427 | 14,413 |
| Other logic | 20,423 | 20,423 | 5,450 | 5,464 |
| SRAM macros, partitions | 5 | 5 | 8 | 8 |
| Total | 32,748 | 31,051 | 23,294 | 23,104 |
| Taps, fill | 1,470, 39,037 | 1,470, 40,512 | 9,041, 83,025 | 9,041, 83,321 |
| Power, workload (mW) | 29.58 | 27.66 | 243.2 | 227.00 |
| SRAM macros (mW) | 20.25 | 20.25 | -- | -- |
| Clock network (mW) | 4.23 | 2.39 | 3.39 | 2.46 |
| Registers (mW) | 3.21 | 3.20 | 1.66 | 1.66 |
| Logic (mW) | 1.89 | 1.81 | 1.51 | 1.60 |

Over the block, hold buffers fall from 20,118 to 7,465 and the workload
power outside the macros from 81.2 to 65.0 mW.

## Tools

The project needs the installed tools of its machine: OpenROAD-flow-scripts
(`$FLOW_HOME`) with OpenROAD and Yosys, KLayout, Verilator, Icarus Verilog,
Python 3, and the `signoff` command, which is the project's sign-off. Only
its `SIGNOFF PASS` counts as signed off. The Murphi models need `rumur` from
the distribution's packages and run outside CI.

## Build and test

    make ci              # what continuous integration runs (.ci/run)
    make signoff         # both levels to GDS, sign-off at each level, own checks
    make instance-count  # instances of both levels' ECO databases by kind

`make ci` runs the reference-model tests, the four-state Icarus check, the
project checks against their bad cases, `signoff run --only
lock,design,bench` and coverage at both levels, the mutant check, the
partition flow through global placement with its CI gate and floorplan
check, and `signoff run --early` on both levels.

On this machine `make signoff` from a clean checkout took 6 hours 25
minutes (run B15, 8 threads for the flows and 6 for sign-off): 1 hour 30
minutes to the partition's routed database, 1 hour 35 minutes in its ECO
stage, whose third attempt routed every net again, and 3 hours 20 minutes
for the top, the views and every check. It builds the partition to GDS, repairs its last slew and port misses by the ECO stage on
the routed database (`make part-eco`), writes the partition's views for the
top, one corner per session, builds the top to GDS with its two ECO rounds
(`make top-eco`: repair, then hold on the repaired database's own
extraction), writes the hand-off views of both levels (`make views`), and
runs `signoff run` at both levels, the flat timing and clock-tree scripts
across the hierarchy, the SLVT and outline checks, the abstract and
timing-model checks, which hold the views to the layout, and the scan
shift simulation of every chain.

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
