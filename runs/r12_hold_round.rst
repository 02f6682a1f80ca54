.. ============================================================================
.. r12_hold_round.rst : hold round of the top ECO stage
.. ============================================================================

==================================
R12 Hold round of the top ECO
==================================

Run R11 failed the top's sign-off only on hold at FF: -11.9 ps on five
endpoints, which its ECO had timed at +5.3 ps or better. This record
finds why and adds a second round to the top's ECO stage. Both runs below
start from R11's routed ECO database, which the stage now calls its
repair round (``eco1``).

=====  ========  =========================================================
Run    Level     What it is
=====  ========  =========================================================
R12    rsc_top   Hold round on R11's repair round, 10 ps margin; sign-off
                 with ``--record``, project checks
R13    rsc_top   Hold round again, with 10 ps more margin into the
                 partitions; sign-off, project checks
=====  ========  =========================================================

1. Why R11's ECO missed
=======================

R11's ECO judged hold once, on sign-off's extraction of the database
before the ECO, in a session with the slow and fast corners loaded. Two
things moved the figures after it:

* It put 26 repeaters on long nets first, and their new nets had no
  parasitics (EST-0027) when hold was repaired. The worst path,
  ``g_chan[7].u_chan_stage/fast_delta[4]`` to ``u_fast_count/delta[53]``,
  read 17.2 ps worse after routing.
* The port budgets count from the register nearest the mean clock arrival
  of the corners loaded (``at_mean_arrival``). With two corners that is a
  compromise register, while sign-off loads one corner at a time. The four
  ``scan_in`` paths into ``u_slot_sync`` that missed at FF were timed
  from a different reference register in the ECO.

2. The hold round
=================

The ECO stage now has two rounds (``top.mk``, ``eco.tcl``). The repair
round is the former stage. The hold round reads sign-off's extraction of
the routed repair round, loads the fast corner alone, and runs
``repair_timing -hold`` with 10 ps of margin; nothing else changes. On
R11's repair round it read -11.9 ps, the figure of R11's sign-off, found
37 endpoints under the margin and added 38 hold buffers (run R12).

Sign-off of R12 passed (``SIGNOFF PASS rsc_top``, recorded):

======================================= ===============================
Item                                    R12
======================================= ===============================
Setup, func, SS / TT / FF               +39.4 / +179.5 / +256.5 ps
Hold, func, SS / TT / FF                +18.8 / +15.4 / +3.1 ps
Setup and hold, shift, worst            +1,056.4 ps, +3.1 ps
DRC, routing, LVS                       pass, 0, pass
Static drop, VDD / VSS                  0.534% / 0.685%
Power, workload                         243.2 mW
Clock skew, clock slew                  63.2 ps, 34.7 ps
Port-register skew                      20.6 ps
Cell area, wire                         2,604.1 um2, 363,783 um
Mutants caught, all / control           29 of 30, 18 of 20
======================================= ===============================

The worst hold endpoint is ``scan_in[101]`` into ``u_slot_sync`` at
+3.1 ps, against +10 ps in the round's own timing: the routed hold buffers
and their nets cost up to 7 ps at FF.

3. Flat timing of R12
=====================

The project's flat timing of R12 passed setup in both modes and failed
hold at FF by 5.2 ps (total -17.8 ps), on nine chain heads inside the
partitions, all fed from ``scan_in`` ports:

==================================================== ========== ==========
Path                                                 Sign-off   Flat
==================================================== ========== ==========
``scan_in[81]`` to ``u_part6/u_sched/cmd_bank[0]``   +3.5 ps    -5.2 ps
``scan_in[83]`` to ``u_part6/u_class/stage_wdata``   +4.5 ps    -5.1 ps
``scan_in[63]`` to ``u_part5`` walker 3              --         -2.4 ps
==================================================== ========== ==========

The top's sign-off times these paths on the partition views. The
timing-model check of the top puts the views' input hold up to 10.4 ps
better than flat timing at FF (19.2 ps at SS), and 12.2 ps on average at
SS: the views' checks are written with an ideal edge at the partition's
clock pin, which in the layout has the slew of the top's tree. The hold
round therefore gives the partitions' clock pins 10 ps more hold
uncertainty than the SDC's 8 ps (``ECO_PART_HOLD_EXTRA``), so that paths
into the partitions are repaired with 20 ps of margin in its own timing.
On R11's repair round it found 52 endpoints instead of 37 and added 53
hold buffers (run R13).

4. R13
======

R13 runs the hold round again on the same repair round with the extra
margin into the partitions. Its sign-off passed and is recorded in
``runs/signoff.csv``, and every project check passed on it:

======================================= =============== ===============
Item                                    R12             R13
======================================= =============== ===============
Hold buffers of the round               38              53
Sign-off verdict                        SIGNOFF PASS    SIGNOFF PASS
Setup, func, SS / TT / FF (ps)          +39.4 / +179.5  +39.4 / +177.6
                                        / +256.5        / +256.6
Hold, func, SS / TT / FF (ps)           +18.8 / +15.4   +18.8 / +15.5
                                        / +3.1          / +3.2
Setup and hold, shift, worst (ps)       +1,056.4, +3.1  +1,056.4, +3.2
Cell area (um2)                         2,604.1         2,605.2
Flat timing, hold at FF (ps)            -5.2            +1.5
Flat timing, setup at SS (ps)           +7.9            +7.9
======================================= =============== ===============

The other sign-off figures of R13 equal R12's within rounding: DRC and
LVS pass with 0 routing violations, the drop is 0.534% on VDD and 0.685%
on VSS (``rsc_top_ir_drop_r13.png``), power is 243.2 mW, clock skew
63.2 ps, clock slew 34.7 ps at TT, port-register skew 20.6 ps, and the
mutant check catches 29 of 30 and 18 of 20. The layout picture is
``rsc_top_routed_r13.png``.

The project checks on R13 (``make own-checks``, ``make scan-shift-top``,
``make abstract-check``) passed:

* Flat timing passes in both modes at both corners with 0 unconstrained
  endpoints: func SS setup +7.9 ps and hold +11.7 ps, FF setup +231.3 ps
  and hold +1.5 ps; shift setup +1,056.4 ps (SS).
* The clock-tree check passes: partition means 18.4 / 16.5 ps apart at SS
  / FF, the top's registers -3.7 / -10.1 ps from them, ``clk_cfg``
  -23.2 / -44.8 ps.
* SLVT share 0.4% in the partition and 0.1% at the top; outline and
  utilization (52.05% placed) pass.
* The scan shift simulation passes on 104 chains and 47,687 flops, the
  longest 475.
* The abstract check passes on both levels.

The timing-model check of the top fails on R13's views, as on R11's: up to
205.1 ps on early clock-to-output (``cfg_awready``), 32.2 ps on late
clock-to-output and 27.9 ps on input setup at SS. The partition's view
fails on early clock-to-output as before (run R10P). Both stand in the
``timing_model`` row of ``signoff/pending``.

5. Release runs
===============

``signoff run --release`` passed at both levels at commit 6a3b569, on
R10P's partition (``SIGNOFF PASS rsc_part: 30 passed``) and R13's top
(``SIGNOFF PASS rsc_top: 31 passed``), runs RL1P and RL1T.

``make signoff`` from a clean checkout of commit 3566b8d, whose RTL,
constraints and flow equal those of the release, rebuilt both levels from
synthesis. Its partition and top netlists and DEF files are identical to
R10P's and R13's, as are the views that it wrote. Both levels gave
SIGNOFF PASS with ``--record``, whose figures equal the committed ones,
and the own checks and both scan shift simulations passed: ``signoff:
rsc_part exit 0, rsc_top exit 0, own checks exit 0, scan shift exit 0``.

5. Open
=======

* ``timing_model``: the views of both levels against flat timing, as
  above. A Liberty arc carries one clock-to-output value, and the views'
  checks are written at an ideal edge on the clock pin.
* The top's ECO now takes two detailed routes of the whole top, about
  25 minutes each at 8 threads.
* The three surviving mutants of the top's draw are the ones for which
  the specification's verification section (13.1) gives the reason; the
  run record of R10 had left them unanalysed in error.
