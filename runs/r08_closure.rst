.. ============================================================================
.. r08_closure.rst : partition and top rebuilt with repair at the cause
.. ============================================================================

==============================================
R08 Partition and top with repair at the cause
==============================================

Run R06B left the partition's sign-off with 5 ps of hold, 18 slew pins and
5 scan inputs without a port buffer, and its ECO stage stopped in detailed
routing. This run puts those fixes into the flow, so that the ECO stage has
little or nothing left, and builds both levels again.

1. ECO routing
==============

The partition ECO stage of run R06B was repeated on a base database
rebuilt with the flow of commit 32f019e (R08A). It put in the same 40 cells
(5 port buffers, 19 slew buffers and 11 hold buffers, and 5 cells resized
or moved) and stopped in the first pass of detailed routing on an unchanged flip-flop::

    [INFO FLW-0081] 40 cells changed, 73 nets rerouted
    [ERROR DRT-1231] Pin u_class/dirty_word\[53\]$_DFFE_PP_/D does not have access point

No changed cell stands within 1 um of that flip-flop, whose neighbours in
the base database are decap and filler cells, so a new cell's position is
not the cause that record r06_part_rebuild supposed. Four ways round it
were tried, none of which is kept:

============================================ ==================================================
Attempt                                      Outcome
============================================ ==================================================
One site of padding around every changed     Same error on the same pin
cell
Routing again in the same session after the  Routed every net again and stopped at 382
error                                        violations (178 spacing, 110 shorts) after 64 passes
Routing in a session of its own, on the      Same error on the same pin
database that the ECO session wrote
Taking the wires off the stopped cell's      Passed that pin, then stopped in the third pass on
nets and running again                       g_bank\[3\].u_bank/bank_cmd_wdata\[20\]/D
``detailed_route -no_pin_access``            Crashed in guide processing (assertion in
                                             the pin access table)
============================================ ==================================================

The stage now routes in a session of its own, skips the router when no
net lost its wires, and on DRT-1231 lists the stopped cell and runs again
with that cell's nets unrouted. A third run takes the wires off every net
and routes along the old guides; no run of this record reached it. The
fixes themselves went into the flow instead.

2. Fixes in the flow
====================

The scan inputs had no port buffer because the flow buffers ports while
``scan_in`` is still open in the netlist, and the chains are stitched after
global placement. The stitch script now puts a BUFx2 at each chain's input
pin, which also adds the delay that the 5 ps hold miss lacked. The slew
misses were pins that the flow's repair saw under the 320 ps limit with its
estimated parasitics, so repair now runs with a slew margin of 20% and a
load margin of 10% (``SLEW_MARGIN`` and ``CAP_MARGIN``), at both levels.

3. Runs
=======

The partition was rebuilt from global placement with these fixes (R08B).
Hold repair after the tree put in 1,602 cells, and repair after global
routing 3 slew buffers and 269 hold buffers; detailed routing reached 0
violations. Its ECO stage, repairing from sign-off's extraction, still
found 19 slew buffers and 2 hold buffers to insert. The first run stopped
on another unchanged flip-flop, and the second, with that cell's nets
unrouted, routed clean::

    [INFO FLW-0081] 23 cells changed, 0 cells from the reroute list, 41 nets rerouted
    [ERROR DRT-1231] Pin u_class/select_dirty\[2\]$_DFF_P_/SE does not have access point
    [INFO FLW-0081] 23 cells changed, 1 cells from the reroute list, 46 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.

The top (R08C) was built from placement with the same flow, on the views
of the partition before this rebuild, because it was started while the
partition was routed. Its clock balance read a partition latency of
241.9 ps, and the rebuilt partition's views give 240.3 ps at SS. Repair
after global routing put in 311 slew buffers and 125 hold buffers with no
overflow, and detailed routing reached 0 violations. The ECO stage put in
55 slew buffers and 19 hold buffers (74 cells, 148 nets) and routed clean
at its first run. The top was signed off on the rebuilt partition's views
and its base GDS (``-D part_stage=base``), from which those views were
written.

4. Sign-off
===========

The sign-off results of both levels are listed below.

=================================== ======================== ==========================
Item                                rsc_part (R08B, ECO)     rsc_top (R08C, ECO)
=================================== ======================== ==========================
Verdict                             FAIL: ir                 FAIL: macros, ir (row
                                                             only), levels; open:
                                                             slack, clocks, electrical
Setup slack, worst                  +21.2 ps                 +15.1 ps
Hold slack, worst                   +5.5 ps                  func pass; shift -120 ps
Slew over 320 ps                    0                        19 pins (SS), worst 444 ps
Static IR drop, VDD / VSS           pass / 1.059%            1.20% / 1.34%
DRC, LVS                            pass, pass               pass, pass
Power, workload                     29.6 mW                  6.3 mW (sign-off figure)
Cell area                           4,800 um2                2,720.6 um2
Wire length                         288,410 um               366,790 um
Mutants, coverage, bench            pass                     pass
=================================== ======================== ==========================

The partition fails only its VSS drop, at one clock buffer at the east end
of a row that stops against the halo of the eastern class-map column
(picture ``rsc_part_ir_drop_r08.png``). Those row ends are fed from the
west only, so the fix is a rail connection along the macro halo or a
keep-out for clock buffers at those row ends, which needs a rebuild from
the floorplan and was not run.

At the top, func timing passes at every corner, the port-register skew
passes, and the static drop is within the top's 1.5% share
(``rsc_top_ir_drop_r08.png``), so its pending row is removed. Open are the
shift hold of the clk_ref to clk_core synchronizer inputs (the flow and
the ECO repair hold with the func constraints only), 19 slew pins, and a
clock slew of 91 ps at the typical corner on 84 channel-stage clock pins.
``macros`` and ``levels`` fail because the top was built on the earlier
partition's views and merged the partition's base GDS; a ``make signoff``
run builds the top on the current views and merges the ECO database.

Not run: the project's own checks (flat timing, clock tree, SLVT share,
outline, scan shift) on these databases, ``top-channel-delay``, and the
``--record`` runs.
