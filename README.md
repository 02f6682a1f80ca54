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

![rsc_top after routing](runs/rsc_top_routed.png)

The RTL is frozen (specification, section 14). Both levels were rebuilt
in run R08 (runs/r08_closure.rst, commit 0f77a40). The partition fails
sign-off only on its VSS drop, 1.059% against 1.0%, at one clock buffer at
a row end beside a macro. The top passes func timing at every corner, the
port-register skew and its IR share (VDD 1.20%, VSS 1.34%), and is open on
shift hold (-120 ps on the clk_ref to clk_core synchronizer inputs), 19
slew pins, the typical-corner clock slew of 84 channel-stage clock pins,
and two items caused by building it on the partition's earlier views. The
block is **not signed off**; its open items stand in `signoff/pending`,
and the table below gives runs R04C and R05D where R08 has no figure yet.

Run R08 figures: rsc_part setup +21.2 ps, hold +5.5 ps, DRC and LVS clean,
VDD drop within 1.0%, VSS 1.059%; rsc_top setup +15.1 ps, func hold met,
shift hold -120 ps, DRC and LVS clean, drop VDD 1.20% and VSS 1.34%.

## Targets and results

The table lists the specification's targets against the measured results,
with the run that made each figure. Partition figures come from the
sign-off run of commit 91d9538 (runs/r04_part_route, run C).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Demand rate, lowest partition | >= 0.85 per cycle | 0.914 | `signoff run`, bench, both levels, commit 91d9538 |
| Demand latency | <= 4 cycles | 3 | same |
| Class-update latency | <= 5 cycles | 5 | same |
| rsc_part setup slack, func, SS / TT / FF | >= 0 | +22.6 / +146.9 / +217.9 ps | R04C |
| rsc_part hold slack, func, SS / TT / FF | >= 0 | +25.0 / +14.5 / +4.7 ps | R04C |
| rsc_part setup and hold, shift | >= 0 | +3,578 ps, +4.7 ps | R04C |
| rsc_part DRC, routing, LVS | clean | 0, 0, pass | R04C |
| rsc_part static IR drop | <= 1.0% | 0.67% (4.7 mV) | R04C |
| rsc_part power, workload | -- | 29.6 mW | R04C |
| rsc_part utilization | 53% | 58.9% after routing (53% at floorplan) | R04C, `scripts/check_outline.py` |
| rsc_part SLVT share | <= 25% | 0.3% | R04C, `scripts/slvt_share.py` |
| rsc_part outline | 107.892 x 110.160 um | 107.892 x 110.160 um | R04C |
| rsc_top outline | 932.256 x 130.140 um (7.16:1) | 932.256 x 130.140 um | specification, section 14 |
| Coverage, lines and branches | >= 90% | 100% and 100% at both levels | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 at both levels | `signoff run --only mutants` |
| Scan shift, every chain | pass | rsc_part 12 chains of 474 or 475, pass | `make scan-shift-part` |
| rsc_top setup slack, func, SS / TT / FF | >= 0 | -521 / -283 / -136 ps | R05D |
| rsc_top hold slack, func, SS / TT / FF | >= 0 | -39 / -150 / -218 ps | R05D |
| rsc_top hold slack, shift, SS / FF | >= 0 | -838 / -639 ps | R05D |
| rsc_top DRC, routing, LVS | clean | 0, 0, pass | R05D |
| rsc_top static IR drop | <= 1.5% | VDD 9.55%, VSS 7.63% | R05D |
| rsc_top power, workload, with the partitions | -- | 243.9 mW | R05D |
| rsc_top SLVT share | <= 25% | 0.2% | R05D, `scripts/slvt_share.py` |
| Flat timing, func slow | >= 0 | setup -521.4 ps, hold -47.4 ps | R05D, `scripts/flat_timing.tcl` |
| Partition clock pins, flat, slow | equal latency | 681 to 697 ps | R05D, `scripts/clock_tree.tcl` |
| Scan shift, top | pass | 104 chains, 47,580 flops, pass | `make scan-shift-top` on R05D |
| Sign-off, rsc_part | SIGNOFF PASS | SIGNOFF PASS | R04C |
| Sign-off, rsc_top | SIGNOFF PASS | FAIL (slack, clocks, electrical, ir, record) | R05D |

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
