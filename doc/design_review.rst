.. ============================================================================
.. design_review.rst : review findings against the architecture plan
.. ============================================================================

===================================
Friarbird-RSC design review
===================================

1. Review of the architecture plan
==================================

The architecture plan was reviewed before any design work by reviewers who
had no part in it and who read only the requirements and the plan. Each
finding is a failing case worked through the plan. The plan was changed for
every finding, and the fix is carried by the Friarbird-RSC specification.
Severity is serious when the case loses data, breaks a fixed latency or a
port budget, and moderate otherwise.

The findings, their fixes and the runs that cover them are listed below.
Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_ref_n`` alone with ``ctl_slot`` at 8192. A count that never
       goes back holds every walker for 128 us or more. A false Gray sample
       (16383) gives a burst and then a 256 us hold. A plain compare stops
       at the 32767 wrap.
     - serious
     - Core side follows the synchronized count in modular steps, re-bases
       on a restart without moving, and paces from ``clk_core`` while the
       time base is in reset.
     - ``test=resets`` (no refresh gap beyond a row's class interval,
       no burst), ``test=refresh`` across the wrap
   * - R2
     - Reports to one class-map word in cycles 0 and 3 (or 2). The second
       skips its read because the word is in U4, but the word has left U4
       by its merge, so it merges onto another word and corrupts 31 rows.
     - serious
     - The merge takes the newest copy of its word from U4, the dirty
       buffer or the macro read, in that order.
     - ``model/class_pipeline.m``, ``test=class_update`` at distances 1
       to 5
   * - R3
     - Single-port macros without a write mask serve 0.5 reports to
       distinct words per cycle and sub-bank. ``llc_rpt`` has no ready, so
       a 4-entry FIFO overflowed after about 11 reports, and its fallback
       lost promotions or held demand at 0.70.
     - serious
     - 4-word dirty buffer per sub-bank seen by walkers and reads. Reads
       win the macro and writes drain in free cycles. Overflow sweeps the
       sub-bank to 1x with a status bit and the interrupt.
     - ``model/class_pipeline.m``, ``test=registers`` (one report a cycle
       to distinct words of one sub-bank)
   * - R4
     - A class-map access in the first cycle after ``rst_core_n`` waits
       behind the 128-cycle sweep. The bridge times out and the late
       untagged answer is taken as the next access's data. Two late
       answers can be ORed on the common response bus.
     - serious
     - 2-bit request tag, answer within 32 cycles with a busy error,
       bridge timeout of 64 cycles, answers with another tag dropped.
     - ``test=resets``, ``test=resets``, ``test=resets`` (access
       in the first cycle after each reset), ``test=registers`` during a
       report flood
   * - R5
     - Patrol on unwritten eDRAM after reset. 92% of random words decode
       as uncorrectable, about 60,000 false UEs per partition and pass.
     - serious
     - ``PATROL_CTRL.EN`` resets to 0 and software sets it once the arrays
       are written.
     - ``test=resets`` (no patrol command and no UE until enabled)
   * - R6
     - The reset sweep commits 128 rows a cycle, beyond the 7-bit
       ``evt_fast_delta``, and deltas from power-up contents are unknown.
     - moderate
     - Core reset presets every fast-row count to 16,384, and the reset
       sweep sends no delta.
     - ``test=class_update`` checks ``FAST_COUNT`` after reset, profile
       load and reports
   * - R7
     - During the reset sweep a walker decides on unswept words, so
       ``bank_cmd_valid`` is unknown.
     - moderate
     - Every row is treated as 1x until the sweep ends.
     - Four-state reset simulation (Icarus)
   * - R8
     - A base interval below 4096 ``clk_ref`` cycles cannot be kept at one
       slot per cycle, and ``rst_cfg_n`` alone restored the default
       interval.
     - moderate
     - ``BASE_INTERVAL`` lives in the ``clk_ref`` domain, is reset only by
       ``rst_ref_n`` and refuses values below 4096.
     - ``test=registers``, ``test=resets`` (refresh rate kept)
   * - R9
     - The 4-cycle demand path had no slack and patrol ranked above
       demand, so about 1.6% of lone requests took 5 cycles. The figure's
       idle filter hid them.
     - serious
     - Empty-queue bypass (3 cycles). Patrol ranks below demand until it
       has waited 16 cycles. The figure covers every request with no
       earlier demand pending and no urgent walker.
     - ``test=latency`` with patrol and refresh running
   * - R10
     - ``class_update_cycles`` measured through walker decisions gave up
       to one round (57,600 cycles), not the update latency.
     - serious
     - The bench places each report a known distance before the walker's
       decision on its row, using the fixed walker delays, and finds the
       shortest distance honoured.
     - ``test=class_update``
   * - R11
     - A walker prefetch started while an update of the same word is in U2
       to U4 loads the old word. The U4 compare saw only the held word, so
       the promoted row waits a round.
     - serious
     - Each commit updates the walker's current and next word and a
       prefetch in flight, and the commit wins in the load cycle.
     - ``model/class_pipeline.m``, ``test=class_update`` directed case
   * - R12
     - A ``clk_core`` trunk from the east edge spreads the partition clock
       pins by 0.44 to 0.54 ns at SS. ``u_part0`` outputs then miss the
       445 ps budget by 30 to 130 ps, and moving the reference breaks hold
       at the other end.
     - serious
     - Balanced tree from the middle of the strip. Top registers are
       balanced to partition pin latency plus internal insertion, and the
       partition budgets are derived on that basis.
     - ``signoff`` timing of ``rsc_top`` (clocks, port skew), flat timing
       script
   * - R13
     - ``clk_cfg`` has a short local tree while the top's ``clk_core``
       registers carry the partition insertion delay. Hold on paths from
       ``clk_cfg`` to ``clk_core`` is 0 to -100 ps, and -600 ps once R12
       is fixed.
     - serious
     - ``clk_cfg`` gets a root delay matched to the top's ``clk_core``
       registers, and flat timing reports their skew.
     - ``signoff`` timing of ``rsc_top``, flat timing script
   * - R14
     - 8 x 95 + 7 x 5 + 30 is 825 um, not 810. Squeezed to 810 um, the
       partitions reach 54.3% utilization.
     - moderate
     - Die estimate 830 x 117 um. The outline is set at RTL freeze from
       the measured partition.
     - Floorplan check script (outline, utilization)
   * - R15
     - 216 UE wires and 128 scan wires fill the south channel to about
       113% of its derated M4 and M6 tracks.
     - moderate
     - UE details stay in the partition and are fetched over the register
       path. Scan pins go straight to the die edge.
     - Global route of ``rsc_top`` with no overflow
   * - R16
     - About 12,600 top port buffers nearly fill the 13,000-instance top
       estimate.
     - moderate
     - The estimate counts the top's logic and registers. Port buffers and
       repeaters are counted apart, and the first synthesis corrects the
       planned size.
     - First synthesis cell count in the run table

2. Later findings
=================

The cases below were found after the review by reading the plan against the
requirements. Each was worked through the plan and held there. Nothing has
been run for them yet, and the runs named are the ones that will cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Two reports to one class-map word two or three cycles apart. The
       word has left U4 and the dirty buffer before the second merge, so
       the first correction is lost.
     - serious
     - Commit history in the merge and the dirty buffer searched in U2,
       after the macro read. Each commit replaces any dirty copy of its
       word. One history entry is enough once the search is in U2.
     - ``model/class_pipeline.m``, ``test=class_update`` at distances 2
       and 3
   * - N2
     - ``clk_core`` pauses or runs slower than the slot rate. The core side
       accepted only single steps, so refresh slots were discarded.
     - serious
     - The count advances by the full modulo difference. A time-base
       restart is flagged by a held ``clk_ref`` level with an acknowledge.
     - ``test=refresh`` (``clk_core`` paused and slowed)
   * - N3
     - ``rst_ref_n`` released after ``rst_core_n``. ``ctl_slot`` jumped
       under live traffic.
     - serious
     - The first sample is loaded only if pacing has not advanced the
       count, and otherwise becomes the reference.
     - ``test=resets`` with ``rst_ref_n`` released last
   * - N4
     - A dirty-buffer overflow broke the 5-cycle update, and the bench
       excluded it from the figure.
     - serious
     - An all-1x flag is set in the overflow cycle and obeyed by walkers
       and class reads until the sweep ends. The latency figure includes
       bursts past the buffer depth.
     - ``model/class_pipeline.m``, ``test=registers``, ``test=class_update``
   * - N5
     - A software class-map write undid a correction that software had
       never read.
     - serious
     - The half word that software last read is remembered, and a write to
       it after a correction has committed is refused with an error
       response.
     - ``model/class_pipeline.m``, ``test=class_update``
   * - N6
     - A ``BASE_INTERVAL`` write hung the AXI4-Lite port while the time
       base was in reset. Toggle handshakes could go out of phase after a
       short reset.
     - serious
     - SLVERR when the time base is in reset or enters reset before it
       acknowledges. Level handshake that returns to idle after a reset of
       either side.
     - ``test=resets``, ``test=resets``
   * - N7
     - LLC reports to one sub-bank in every cycle hold its class-map macro's
       read port, so the walker cannot fetch its next class word and waits
       for as long as the reports last. On the walker before the fix,
       ``test=flood`` refreshed a 1x row of sub-bank 0 1.168 us after its
       deadline.
     - serious
     - A walker still without its class word at a backlog of 12 rows
       refreshes each row as 1x until the word arrives.
     - ``test=flood``

3. Checked and found sound
==========================

The reviewers also recomputed the following and found no fault: the demand
rate (0.071 for refresh and 0.016 for patrol leave 0.913 against 0.85, also
at a queue depth of 4), the field widths and the 32-bit log entry, the patrol
write-back cancel, the macro read and merge timing at 900 MHz with a 10%
derate, one ECC stage per cycle, partition area at 53% and pins per edge
against the M3 and M5 tracks, the port budgets and the AXI4-Lite budget with
a balanced clock, the IR-drop split and the layer directions.

4. Review of the changes after freeze
=====================================

The first three changes in the specification (section 14.2) were reviewed
against the requirements and the changed plan only. These are the channel
repeater for the western partitions, the walker's fallback when its class
word is late, and the core clock entry on the north edge. Rows C1 and C2
concern the repeater, C3 and C4 the walker and C5 and C6 the clock entry.
Cycles in C1 and C2 are counted as in the release table of the
specification, section 2.2, and those in C3 from the partition's own
release. Figures without a run are computed from the plan. Severity is high
when the case can lose a refresh, medium when it breaks a count, a register
answer or a timing budget, and low when the plan leaves the outcome open.
Rows C1 to C4 are covered by the top testbench and the four-state run,
which pass. The copies of the RTL used to show that each check can fail
were built outside the repository and are not kept.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``rst_core_n`` pulsed for less than one cycle. The top leaves reset
       in cycle 0, but ``u_part0`` enters reset only in cycle 1, so the
       deltas of its last four cycles reach the top through the channel
       stage and repeater in cycles 0 to 3 and land on the 16,384 preset.
       Four corrections give ``FAST_COUNT[0]`` 16,388, more than the
       partition has rows, until the next reset. A read answered by
       ``u_part0`` in cycle 1 reaches the bridge in cycle 2, while its
       first request after reset waits, and is taken as its answer if the
       tag counter has returned to the old tag. Western partitions fail
       for top resets of up to 5 cycles, eastern ones up to 3.
     - medium
     - No design change. The interface already requires every reset to
       be held for at least 8 cycles of its clock, which keeps the top in
       reset for at least 10 cycles, and the last western delta reaches
       the top in cycle 6. The specification (section 2.2) now states the
       minimum and this reason.
     - ``test=resets``: reports to ``u_part0`` in every cycle up to and
       through an 8-cycle core reset, then ``FAST_COUNT[0]`` reads
       16,384. With a 1-cycle pulse (``+core_reset_cycles=1``) the same
       step reads 16,385 and fails.
   * - C2
     - Fatal LLC reports to ``u_part0`` and to ``u_part4`` in cycle 2.
       ``u_part4`` has left reset and captures its report, while ``u_part0``
       is still in reset and drops its report without a trace, although the
       port list says that reports are accepted in every cycle. The LLC
       sees neither partition's reset and cannot tell which reports count.
     - low
     - Taken. Section 9 states that a report is honoured from the first
       cycle after reset in which its partition's ``llc_req_ready`` is 1,
       one rule for all eight partitions.
     - ``test=resets``: reports to ``u_part0`` (ready in cycle 6) and
       ``u_part4`` (cycle 5) in the cycle in which ready rises are
       counted in ``CORR_COUNT`` and ``LOG``. A report one cycle earlier
       is honoured too, which section 9 allows, so it is printed and not
       judged.
   * - C3
     - After ``rst_core_n`` a walker starts in cycle 16 with its position
       in word 100 and no word loaded. The macro has no U1 read, so its
       request is granted (12.3) while the reset sweep writes word 16 of
       the same single-port macro. Either that sweep write is lost, or the
       walker gets power-up contents, since word 100 is swept only in
       cycle 100. The sweep writes four words a cycle and does not
       broadcast them on ``cm_commit_*``, so the walker keeps the old word
       and decides on it once ``cm_all_1x`` falls in cycle 128. The
       four-state simulation then shows an unknown ``bank_cmd_valid``. In
       silicon a 1x row read as 8x is refreshed once in 512 us.
     - high
     - No design change. The RTL grants no walker read while
       ``cm_all_1x`` is set (reset sweep or overflow), and a walker holds
       both words as all 1x and valid while it is set, which equals the
       swept map. The plan left the grant condition out, and section 12.3
       now states it.
     - ``make xcheck``, second run: a second core release with the
       walkers at row 1543 (word 48), 400 cycles on, no unknown control
       output and no row passed over. Unknowns alone cannot show this
       case, because the walker decodes an unknown class as 8x, so the run
       also checks that each walker refreshes consecutive rows while every
       row is 1x. A copy of the RTL without the fix passes over 93 rows and
       fails.
   * - C4
     - A flood to sub-bank 0 with the word of the walker's position
       missing. The backlog reaches 12, row r is refreshed as 1x and the
       backlog falls to 11. Section 6.3 first says that from then on every
       row is decided as 1x, which refreshes row r+1 (4x, not due) at once.
       It then says that each row is decided at a backlog of 12 and that a
       row that is not due is refreshed only at 12 or more, which puts the
       same command one slot later. Which word the waiting request names is
       not stated either, so a testbench cannot predict the commands.
     - low
     - Taken. Section 6.3 now gives this one rule, which the RTL
       implements: while the word of its position is missing, the walker
       decides only at a backlog of 12 or more and as 1x, and the waiting
       request names the first word at or after its position that it does
       not hold.
     - ``test=flood``: 293 refreshes of rows that are not due, each at a
       backlog of 12, the backlog read from the other three walkers of the
       partition. A copy of the walker with the threshold at 11 fails.
   * - C5
     - A ``bank_`` output of a partition that meets its 485 ps budget with
       no slack, with the 40 ps port buffer and wire of the estimate. At the
       top its launch clock also passes the tree from the north pin to the
       partition clock pin, about 380 ps at SS (681 ps less the 300 ps
       trunk in run R05D). The 5% late variation of that tree, about 19 ps,
       is in neither figure, so the path misses the 445 ps top budget by
       about 19 ps (38 ps at the floorplan's rate for the trunk). The
       floorplan charged this variation to the removed trunk only.
     - medium
     - Taken. Flat timing of the routed top (run R09C) put the partition's
       worst ``llc_`` path 32.3 ps below its own slack, and a hold path
       26.6 ps below, from the variation of the top's tree and the
       partitions' offsets from the strip's mean arrival. The partition
       budgets now add 40 ps for the clock to the 40 ps for the wire
       (525 and 635 ps), and the inputs may change 30 ps before the
       partition's clock ("Friarbird-RSC floorplan, clock and power",
       section 7). The partition was closed again at them (run R10P).
     - ``signoff`` port budgets of ``rsc_part``, and the flat timing script
       on run R11
   * - C6
     - ``clk_core`` now enters about 480 um from the ``clk_cfg`` and
       ``clk_ref`` pins. The block times ``clk_cfg`` with ``clk_core`` as
       synchronous, and all three as one clock in ``shift``, with aligned
       edges at its pins and 8 ps of hold uncertainty. A chip route of that
       length is about 300 ps at SS (the trunk of run R05D), and 5% of it
       is 15 ps. A ``clk_cfg`` to ``clk_core`` path with 10 ps of hold slack
       in the block's sign-off then fails in the chip when ``clk_core`` is
       late at its pin. The plan gives the integrator no skew limit between
       the pins.
     - medium
     - ``clk_cfg`` stays on the east edge, because it is the clock of the
       AXI4-Lite port, which the requirements place there. The integration
       notes give the skew allowed between the ``clk_core`` and
       ``clk_cfg`` pins, and between ``clk_core`` and ``clk_ref`` in test,
       as part of the constraints' clock uncertainty.
     - open: ``signoff`` timing of ``rsc_top`` in ``func`` and ``shift``
       with that uncertainty

The following cases were also worked through the changed plan and held. A
register access in the first cycle after reset reaches each partition's
pins in the cycle in which its internal reset is released (cycle 2 east,
cycle 3 west), with no cycle to spare, and a round trip to a western
partition takes at most 36 cycles against the bridge's 64. A reset of
``clk_cfg`` or ``clk_ref`` alone does not involve the repeater, and
``ue_log`` sees ``evt_ue_pending`` fall before its ``UE_TOTAL`` read ends.
Under a flood a walker reaches its missing word after the 64 to 96 rows
that it holds, waits until its backlog is 12 and then refreshes one row per
slot as an urgent request. No refresh is then more than 13 slots late
(203 ns at the 64 us interval and 130 ns at the shortest interval of
40.96 us), which is inside the testbench's 64.80 us for a 1x row, and every
class keeps its interval within the same lateness. A flood of 160 slots
refreshes 52 to 92 rows as 1x, and one shorter than about 68 slots none.
The throughput point has no flood, so refresh stays at 0.071 and patrol at
0.016, which leaves 0.913 for demand. A flooded walker adds at most 0.053,
which leaves 0.860 at the 64 us interval but 0.79 at the shortest interval,
a case that the requirements do not set. The segment delay chains and the
partition tree use the same LVT buffers and scale alike between corners,
and shift at 10 ns leaves wide margins on the 5 ns scan port budget.

5. Review of the clock tree of release 1.2
==========================================

The partition's clock tree for release 1.2 (``PART_TREE = early``) builds
from BUFx4 to BUFx12f instead of the tree builder's own BUFx24, and clocks
the registers behind the ``bank_rd_data``, ``llc_req_`` and ``ctl_req_``
inputs from a point near the root of the tree ("Friarbird-RSC floorplan,
clock and power", section 6). The top's segment trees take the same
buffers (``TOP_TREE = early``). The change was reviewed by reading the
scripts, the plan and the sign-off rules, with figures timed on the
clock-tree and global-route databases of the first build of the change.
That build had started before the review and was stopped on its finding
D1. The top tree was not reviewed, because no top database of it existed.

The findings are listed below. Severity is serious when the case breaks
sign-off, a port budget or the function, and moderate otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Each SRAM clock pin joins the nearest ungated leaf net. Its 25 fF
       loads a leaf as much as about 40 register clock pins, and the new
       leaves are BUFx8 with 20 registers. At TT on global-route
       parasitics 32 register clock pins on four SRAM leaves exceed the
       60 ps clock slew limit, the worst at 68.1 ps.
     - serious
     - A leaf that takes an SRAM clock is made BUFx12f
       (``post_cts.tcl``). On the clock-tree database the worst register
       clock pin then reads 46.6 ps at TT on placement parasitics.
     - ``signoff`` clock check of the partition
   * - D2
     - After the gates move, the constraints are read before the wires
       are estimated, so the budgets' reference register sits 8.1 ps
       (SS) and 4.2 ps (FF) after the mean, and hold repair of the inputs
       closes against it. The ECO reads its constraints before the
       extraction, which puts the reference 12 to 14 ps off the mean.
     - moderate
     - ``post_cts.tcl`` estimates the wires before reading the
       constraints, and the ECO reads them after the extraction
       (``ECO_SDC_AFTER_SPEF``), as sign-off does.
     - ``signoff`` hold at FF
   * - D3
     - The offset entry's patterns ``u_dmd/ingress*`` and ``u_regs/req_*``
       also match ``u_dmd/ingress_valid`` and ``u_regs/req_valid``, which
       stay at the mean, and the entry does not say that chains 0, 1 and 9
       end on early registers, so ``scan_out[0]``, ``[1]`` and ``[9]``
       start from them.
     - moderate
     - The entry names the data registers only and its reason names the
       three scan outputs.
     - ``signoff`` clock check of the partition, count of offset registers
   * - D4
     - The six moved gates hung on the root net, which runs up to 93.5 um
       to the gates in the north and south bands without a repeater. Their
       clock pins saw 80 to 142 ps of slew at TT, and the gating setup
       check of ``ctl_req_valid`` fell from 86.3 to 19.6 ps at SS.
     - moderate
     - The gates of each band share one BUFx12f at their centroid, fed
       from the root net (``early_ports.tcl``). On the clock-tree database
       no gate's clock pin reads over 40 ps at SS or TT.
     - ``signoff`` gating setup at SS
   * - D5
     - The written reasons claimed over 400 and over 500 ps of setup slack
       on the moved registers' inputs. The worst is 125 ps (``ingress``)
       at SS.
     - moderate
     - The reasons give over 100 ps.
     - reading of the entry against ``signoff`` setup
   * - D6
     - The offset entry in the partition's sign-off configuration would
       apply to release 1.1's tree, whose port registers stand within
       15 ps of the mean.
     - moderate
     - The entry is committed with the change that makes the early tree
       the default.
     - ``make signoff`` from a clean checkout

The following cases of the first review were also worked through and
held. The inputs of the moved registers keep at least 125 ps of setup slack at SS, and the
partition's views give the top 55 to 65 ps more setup time at their
inputs. The paths that leave the early registers keep their hold at FF on
global-route parasitics (``rd_data`` to ``llc_rsp_data`` +21.2 ps, to the
patrol capture +14.5 ps, ``ingress`` to the queue +9.3 ps), and gain in
setup. Scan hops keep 10.2 ps of hold at FF, and shift at 10 ns has wide
margins. The top's clock balance and the partition's budgets both count
from the mean over all registers, so they agree. ``early_ports.tcl``
picked exactly the six gates and 788 registers and left no clock net
without a driver or a load.

After these fixes the band buffers took 15 to 30 ps of the early offset
back, and the SRAMs on upsized leaves were clocked 30 to 40 ps after the
registers that write them, so that 396 SRAM inputs took hold buffers at
global routing. The band buffers were then fed from the clock port's net
and each SRAM clock pin got a BUFx12f of its own beside its leaf buffer
(commit b054de8). That change was reviewed by reading as well, on its
clock-tree and global-route databases:

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The port net now drives the root buffer and both band buffers, one
       of them 112 um from the pin, through the BUFx2 that the
       partition's constraints put on ``clk_core``: 29 fF and 254 ps of
       slew at SS, and 54.6 ps more latency at the root buffer's input.
       That latency is common to every register, but port paths get no
       reconvergence credit for it, so its 5% derate costs each about
       4 ps at SS. ``llc_rpt_valid`` to ``u_class/sweep_word[21]`` fell
       from +3.1 to -0.5 ps at SS on the clock-tree database (+6.5 ps
       after repair at global routing).
     - moderate
     - One BUFx12f at the ``clk_core`` pin as the port net's only load,
       feeding the root buffer and the band buffers (commit b7ad103). On
       the clock-tree database the mean fell from 331.0 to 265.8 ps at SS
       and the worst setup slack rose from -0.5 to +3.9 ps.
     - ``signoff`` setup at SS on the ``llc_`` and ``bank_`` inputs
   * - E2
     - The early gates' clock no longer passes the root buffer, so the
       gating setup of ``ctl_req_valid`` at ``u_regs/_1569_/ENA`` fell
       from 60.4 to 6.1 ps at SS on the clock-tree database (24.9 ps at
       global routing).
     - moderate
     - None needed. With E1's buffer and the repair after routing, the
       gating setup reads +17.8 ps at SS in the sign-off of run R15D
       (``llc_req_valid`` at ``u_dmd/_3942_/ENA`` +17.1 ps).
     - ``signoff`` gating setup at SS
   * - E3
     - The offset entry said the early registers are 35 to 60 ps before
       the mean and fed after the root. They are 48.7 ps (FF) to 76.8 ps
       (SS) before it on average and up to 70.3 and 106.3 ps, fed from
       the port net.
     - moderate
     - The entry's comment and reason give the measured figures.
     - reading of the entry against ``signoff`` clocks and setup

The following cases of the second review held. The 1,766 port
registers outside the offset entry stand within 55.6 ps of the mean, the
entry's six patterns match the 788 early registers and nothing else, the
port net's 254 ps of slew is under the BUFx12f input limit of 320 ps, the
SRAM inputs keep 9.3 ps of hold at FF and 135.2 ps of setup at SS, and
the SRAM buffers' clock slew is under 20 ps at TT.

6. Review of the top's clock tree of release 1.2
================================================

The top's variant ``TOP_TREE = early`` changes only the tree builder's
arguments: the buffer list BUFx4, BUFx8 and BUFx12f with a BUFx12f root
in place of the builder's own BUFx24, at the same clusters of 16 sinks
and 25 um. The partition tree along the north channel, the trunk from the
clock port and the delay chains at the segment roots are the top's own
buffers (``post_cts.tcl``) and do not change. The change was reviewed by
reading ``flow/rsc_top/config.mk``, ``pre_cts.tcl`` and ``post_cts.tcl``,
the flow's clock-tree step and the tree builder's command of run B11T,
before the variant's first run (T1). Its figures come from that run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A north channel's segment holds about 100 registers along a
       column about 4 um wide and 115 um high, with its root at their
       middle. The builder may drive an upper level of up to about 57 um
       of column from a BUFx4, whose edge at TT can come near the 60 ps
       clock slew limit. With BUFx24 there was no such risk.
     - moderate
     - None needed. T1's sign-off clock check passed (22 of 22 items),
       clock slew included.
     - ``signoff`` clock check of the top
   * - F2
     - The hold round still adds 10 ps of margin and 10 ps more into the
       partitions, release 1.1's round figures. The partitions' margin
       was derived from flat timing (section 5); the top's was not.
     - moderate
     - Derived after T1 ("R15 Hold-buffer and clock power recovery",
       sections 9 and 12). In T1 the hold round put 739 buffers on
       partition inputs that had positive slack, to fill these 20 ps.
       Flat timing of T1 and R15D read no top register pin's hold more
       than 5.8 ps worse than the top's own timing, and no partition
       input pin more than 14.7 ps worse, so with ``TOP_TREE = early``
       the margin is 6 ps and the partitions get 9 ps more. The same
       comparison for setup showed the top's own timing up to 54 ps
       better than flat timing at the partition inputs, which T1's hold
       repair spent; the flow's SDC now adds those figures to the inputs'
       delays in the flow.
     - flat timing at SS and FF of the rebuilt block

The following cases held by reading. ``CTS_ARGS`` replaces the flow's
own arguments, and B11T's log shows those as ``-sink_clustering_enable
-repair_clock_nets -sink_clustering_size 16
-sink_clustering_max_diameter 25``, which the variant repeats. The
balance loop of ``post_cts.tcl`` measures every chain's mean in each
round and reads the partition's register latency from the file that the
abstract step writes from the routed partition, so a shorter partition
latency shortens the chains without a figure in the script. That latency
is sign-off's mean over all the partition's registers, the 788 early
ones included, which is the same reference that the partition's port
budgets are timed against. The ``clk_cfg`` and ``clk_ref`` trees take
the same buffer list and their chains balance to the same target.
