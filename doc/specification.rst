.. ============================================================================
.. specification.rst : Friarbird-RSC specification
.. ============================================================================

=====================================
Friarbird-RSC specification
=====================================

1. Overview
===========

Friarbird-RSC schedules every access to the 32 eDRAM sub-banks of one LLC
slice. It contains eight identical hardened partitions (``rsc_part``,
instances ``u_part0`` to ``u_part7``), each owning four sub-banks of 4,096
rows, and a top level (``rsc_top``) with the AXI4-Lite register file, the
refresh time base, the uncorrectable-error (UE) log and the fast-row counts.
Sub-bank ``b = 4p + s`` belongs to partition ``p`` as its local sub-bank
``s``.

Each partition issues at most one bank command per clock cycle, chosen
among LLC demand requests, refresh of rows that are due and patrol scrub
reads and write-backs. Every row has a 2-bit retention class held in the
class map. A corrected error, reported by the patrol or by the LLC, moves
its row to the 1x class until software changes it.

The design is implemented in ASAP7 at 900 MHz (``clk_core`` period
1.111 ns at SS, 0.63 V, 100 C).

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has three clocks.

============ ========= ============================================================
Clock        Period    Source and use
============ ========= ============================================================
clk_core     1.111 ns  Core clock of the partitions and the core side of the top
clk_cfg      2.222 ns  Divided from clk_core outside the block, rising edges aligned
clk_ref      10 ns     Always-on oscillator, asynchronous, time base only
============ ========= ============================================================

Paths between ``clk_cfg`` and ``clk_core`` are registered at both ends and
are timed as synchronous with one core period. A signal sent from the core
side to the ``clk_cfg`` side must be held for at least two core cycles,
because ``clk_cfg`` samples every second core edge. ``clk_ref`` crosses
only through ``sync_2ff`` synchronizers, on Gray-coded counts or levels
of a request and acknowledge handshake.

2.2 Resets
----------

Each clock domain has its own active-low reset, asserted asynchronously at
its pin and synchronized inside the top by ``rst_sync`` (two flip-flops,
then synchronous distribution). Every other flip-flop has a synchronous
reset or none. The partitions receive the synchronized core reset from the
top on their ``rst_core_n`` pin, synchronous to ``clk_core``. The reset
leaves the core synchronizer at the east end of the strip and reaches the
four eastern partitions (``u_part4`` to ``u_part7``) through their channel
stage, and the four western partitions (``u_part0`` to ``u_part3``) through
the channel repeater as well, one cycle later. The ``ctl_`` bus, the slot
count and the event levels of the western partitions pass the same
repeater, so a western partition sees its register requests and slot count
in the same cycle relative to its own reset as an eastern one. A partition
registers its reset pin once before it reaches its units, so its logic
enters and leaves reset one cycle after the pin does. When ``rst_core_n``
falls at the top pin in cycle 0, the top's core-side logic is in reset from
cycle 0, the eastern partitions' logic from cycle 2 and the western
partitions' logic from cycle 3.

The table below gives the release of each level after ``rst_core_n`` has
been high at the pin for the two cycles of the synchronizer.

=========================== ==============================================
Logic                       Leaves reset
=========================== ==============================================
Top core-side logic         cycle 0
``u_part4`` to ``u_part7``  cycle 2 (channel stage, partition register)
``u_part0`` to ``u_part3``  cycle 3 (channel stage, repeater, partition
                            register)
=========================== ==============================================

Each reset must be held low at its pin for at least 8 cycles of its clock
("Friarbird-RSC interface", section 3.2). The top's core logic then stays
in reset for at least 10 cycles, so every partition has entered reset, and
the last events and responses that it sent before have reached the top,
before the top leaves reset.

Cycle counts after a reset below count from the release of the partition's
internal reset.

The behaviour of each reset asserted alone is given in section 9.

2.3 Modes
---------

Two modes are timed. In ``func`` the clocks run at the periods above and
``scan_en`` and ``test_mode`` are 0. In ``shift`` every clock runs at 10 ns
and ``scan_en`` and ``test_mode`` are 1. Scan chains are stitched per clock
domain after synthesis, with at most about 600 flip-flops each. The scan
ports exist in the RTL with ``scan_out`` tied low.

In test the tester drives ``clk_core``, ``clk_cfg`` and ``clk_ref`` from one
source with aligned rising edges, at the 10 ns shift period and in capture
alike. The three clocks are therefore timed as one clock in ``shift``,
including the paths from the time base into the slot synchronizer, and the
layout balances the ``clk_ref`` tree to the top's ``clk_core`` registers
within the same window as ``clk_cfg`` (see "Friarbird-RSC floorplan, clock
and power", section 6). No path between the three clocks is excepted in
``shift``. In ``func``, ``clk_ref`` is asynchronous to the other two and its
crossings are bounded as given in the constraints.

3. Ports
========

3.1 Partition ports
-------------------

The partition ports are listed below. Per-sub-bank signals are packed with
sub-bank ``s`` in slice ``s`` (for example ``bank_cmd_row[12*s +: 12]``).

==================== ===== ===== ==============================================
Port                 Width Dir   Function
==================== ===== ===== ==============================================
clk_core             1     in    Core clock
rst_core_n           1     in    Core reset, active low, synchronous
bank_cmd_valid       4     out   Command valid, one bit per sub-bank
bank_cmd_op          8     out   Command, 2 bits per sub-bank (0 read, 1 write, 2 refresh)
bank_cmd_row         48    out   Row, 12 bits per sub-bank
bank_cmd_col         8     out   Column, 2 bits per sub-bank
bank_cmd_wdata       576   out   Write data, 144 bits per sub-bank
bank_rd_valid        4     in    Read data valid, 2 cycles after the read command
bank_rd_data         576   in    Read data, 144 bits per sub-bank
llc_req_valid        1     in    Demand request valid
llc_req_ready        1     out   Demand request ready (from a flip-flop)
llc_req_write        1     in    1 for a write
llc_req_bank         2     in    Local sub-bank
llc_req_row          12    in    Row
llc_req_col          2     in    Column
llc_req_tag          6     in    Tag returned with read data
llc_req_wdata        144   in    Write data
llc_rsp_valid        1     out   Read response valid
llc_rsp_tag          6     out   Tag of the read
llc_rsp_data         144   out   Read data as stored, uncorrected
llc_rpt_valid        1     in    ECC report valid, accepted in every cycle
llc_rpt_bank         2     in    Local sub-bank of the reported word
llc_rpt_row          12    in    Row of the reported word
llc_rpt_half         1     in    Half of the 144-bit word (0 bits 71:0, 1 bits 143:72)
llc_rpt_syndrome     8     in    Syndrome seen by the LLC
llc_rpt_fatal        1     in    1 for an uncorrectable error
ctl_req_valid        1     in    Register request for this partition
ctl_req_write        1     in    1 for a write
ctl_req_addr         12    in    Byte address in the partition window
ctl_req_wdata        32    in    Write data
ctl_req_tag          2     in    Request tag, returned with the response
ctl_slot             15    in    Time-base slot (round 14:12, row 11:0)
evt_rsp_valid        1     out   Register response valid, one cycle
evt_rsp_tag          2     out   Tag of the request
evt_rsp_err          1     out   Error response
evt_rsp_data         32    out   Read data, 0 for writes and errors
evt_ue_pending       1     out   UE capture holds an error
evt_ovf_pending      1     out   OR of the sticky OVF bits of PART_STATUS
evt_fast_valid       1     out   Fast-row count change valid
evt_fast_delta       7     out   Change in the number of 1x rows, signed
scan_en              1     in    Scan shift enable
test_mode            1     in    Test mode
scan_in              12    in    Scan chain inputs
scan_out             12    out   Scan chain outputs
==================== ===== ===== ==============================================

``evt_rsp_*`` and ``evt_fast_*`` are 0 when not valid, because the top
merges the responses of the eight partitions by OR. ``bank_cmd_row``,
``bank_cmd_col`` and ``bank_cmd_wdata`` of a sub-bank are defined only while
its ``bank_cmd_valid`` is 1, and ``bank_cmd_op`` is 0 after reset.
Refresh commands drive column 0. Every other output is
defined from the first cycle after ``rst_core_n`` has been sampled low.

3.2 Top ports
-------------

The top has the partition's ``bank_`` and ``llc_`` ports for all 32
sub-banks and eight partitions, packed with sub-bank ``b`` or partition
``p`` in slice ``b`` or ``p``, and the ports below.

==================== ===== ===== ==============================================
Port                 Width Dir   Function
==================== ===== ===== ==============================================
clk_core             1     in    Core clock
clk_cfg              1     in    Configuration clock
clk_ref              1     in    Time-base clock
rst_core_n           1     in    Core reset, active low
rst_cfg_n            1     in    Configuration reset, active low
rst_ref_n            1     in    Time-base reset, active low
cfg_aw*, cfg_w*      --    in    AXI4-Lite write address and data (16-bit address, 32-bit data, no PROT or WSTRB)
cfg_b*               --    out   AXI4-Lite write response
cfg_ar*, cfg_r*      --    --    AXI4-Lite read address and data
cfg_irq              1     out   Interrupt, active high level
scan_en, test_mode   1     in    Scan controls
scan_in, scan_out    104   --    Scan chains: partition p uses 12p to 12p+11, the top 96 to 103
==================== ===== ===== ==============================================

The bank and LLC ports have the port budgets of the specification's limits
(445 ps for ``bank_``, 555 ps for ``llc_``, 1.2 ns for ``cfg_``).

4. Data formats
===============

4.1 Code word
-------------

A 144-bit eDRAM word holds two (72,64) Hsiao SEC-DED code words, half 0 in
bits 71:0 and half 1 in bits 143:72. Within a half, bits 63:0 are data and
bits 71:64 are check bits ``c[7:0]``.

The parity-check matrix is fixed as follows. Data bit ``j`` for ``j`` from 0
to 55 has as its column the ``j``-th smallest 8-bit value with exactly three
bits set (0x07, 0x0B, 0x0D, 0x0E, 0x13, ...). Data bits 56 to 63 have the
eight smallest 8-bit values with exactly five bits set (0x1F, 0x2F, 0x37,
0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit ``i`` has the column ``1 << i``.
The check bits are the XOR of the columns of the data bits that are 1. The
syndrome is the XOR of the received check bits and the check bits computed
from the received data.

A syndrome of 0 means no error. A syndrome equal to a column marks a single
error in that bit, which is corrected. Any other syndrome is uncorrectable.

4.2 Class field
---------------

A row's class is 2 bits, ``k`` from 0 to 3 for 1x, 2x, 4x and 8x the base
interval. Class-map word ``w`` of sub-bank ``s`` is 64 bits and holds rows
``32w`` to ``32w+31``. Row ``r`` is in word ``r[11:5]``, bits
``2*r[4:0]+1 : 2*r[4:0]``. A 32-bit register access covers half a word,
16 rows.

4.3 Correction log entry
------------------------

A correction log entry is 32 bits.

======= ========== =====================================================
Bits    Field      Content
======= ========== =====================================================
31:30   bank       Local sub-bank
29:18   row        Row
17      source     0 LLC report, 1 patrol
16      half       Half of the 144-bit word
15:8    syndrome   Syndrome
7:0     timestamp  Time-base rounds, modulo 256 (see 6.4)
======= ========== =====================================================

5. Demand path
==============

5.1 Requests
------------

A request is accepted in the cycle in which ``llc_req_valid`` and
``llc_req_ready`` are both 1 (cycle 0). It is held in the ingress register
in cycle 1, in the demand queue in cycle 2, in the scheduler's command
register in cycle 3 and in the bank port's output register in cycle 4, so
its command is on the ``bank_cmd_*`` pins in cycle 4. A request that finds
the queue empty and wins arbitration from the ingress register skips the
queue, so its command is on the pins in cycle 3. If it loses, it enters the
queue and the path above applies.

The demand latency of a request is the cycle of its bank command on the
pins minus its acceptance cycle. It is at most 4 for every request that
finds no earlier demand request pending and no walker at the urgent
threshold in cycles 0 to 3 of the request.

The demand queue holds ``DQ_DEPTH`` requests (8 planned, 4 to 12 accepted).
Requests are issued strictly in order. ``llc_req_ready`` is a flip-flop
output and allows for one request in flight, so an accepted request always
finds room. ``llc_req_ready`` is 0 while ``rst_core_n`` is asserted and in
the first cycle after it is released.

5.2 Read response
-----------------

Read data arrives on ``bank_rd_valid`` and ``bank_rd_data`` of the
sub-bank exactly 2 cycles after the read command is on the pins. It is
captured in the bank port's input register and returned unchanged on
``llc_rsp_valid``, ``llc_rsp_tag`` and ``llc_rsp_data`` 2 cycles after it
arrived, 4 cycles after the read command. Responses leave in the order of
the read commands. Data of patrol reads is not returned to the LLC. When
``bank_rd_valid`` is 0 in the cycle in which a demand read's data is due,
no response is sent for it.

6. Refresh
==========

6.1 Time base
-------------

The time base in the top counts a 15-bit slot number, a 3-bit round (bits
14:12) and a 12-bit row (bits 11:0), on ``clk_ref``. A fractional
accumulator adds 4096 in every ``clk_ref`` cycle and, when the sum reaches
the base interval ``BASE_INTERVAL`` (in ``clk_ref`` cycles, 6400 for 64 us
at 100 MHz), subtracts it and advances the slot by one. One round therefore
lasts one base interval. ``BASE_INTERVAL`` lives in the ``clk_ref`` domain
and is reset only by ``rst_ref_n``. Values below 4096 are refused.

The slot count crosses to ``clk_core`` in Gray code through ``sync_2ff``.

6.2 Core-side slot count
------------------------

``slot_sync`` keeps the core-side slot count that is sent to every
partition as ``ctl_slot``. It has three states.

* Following: in every cycle the count advances by the modulo-32768
  difference between the new synchronized sample and the previous one, so a
  paused or slow ``clk_core`` loses no slots. The difference must stay
  below 32768 slots (8 base intervals).
* Pacing: while the time base is in reset or restarting, the count
  advances by one slot every ``PACE_PERIOD`` core cycles (16ths of a cycle,
  225 for 14.0625 cycles, which is 64 us per 4096 slots at 900 MHz).
* Start: after ``rst_core_n``, until the first valid sample.

A restart of the time base is signalled by a level ``restart_req`` in the
``clk_ref`` domain, set by ``rst_ref_n`` and held until the core side
acknowledges it with ``restart_ack`` (both through ``sync_2ff``). The Gray
output of the time base holds its value while the time base is in reset and
while ``restart_req`` is set, and loads the restarted count one ``clk_ref``
cycle before ``restart_req`` falls, so the core side never sees the count
fall to 0 as a step. While ``restart_req`` is seen, the core side paces and
raises ``restart_ack``. After four samples in a row without
``restart_req`` (one more than the synchronizer and sample registers hold),
it lowers ``restart_ack``, takes the current sample as its new reference and
returns to following, without moving the count. This needs no ratio between
the two clocks and survives a ``clk_core`` pause during a restart.

In the start state, the first valid sample is loaded into the count only if
pacing has not started since ``rst_core_n``; otherwise it only becomes the
reference. ``ctl_slot`` therefore never
jumps when ``rst_ref_n`` is released after ``rst_core_n``.

6.3 Refresh walkers
-------------------

Each sub-bank has a walker with its own position (round, row). A row of
class ``2^k`` is due in round ``r`` when ``(r - row) mod 2^k`` is 0, which
spreads each class evenly over the rounds. A walker is behind while its
position differs from ``ctl_slot``. When behind, it decides on the row at
its position in one cycle: a row that is not due is skipped and the
position advances in the next cycle; a due row raises a refresh request and
the position advances when the scheduler grants it.

The fixed delays are: a decision in cycle ``D`` is registered as a request
in cycle ``D+1``, a granted request is in the scheduler's command register in
cycle ``D+2`` and the refresh command is on the bank pins in cycle ``D+3``
when it wins arbitration at once. A class-map commit in cycle ``C`` (U4,
see 7.1) is seen by every decision in cycle ``C+1`` or later.

The walker's backlog is ``(ctl_slot - position) mod 32768``. At a backlog of
8 rows or more its request is urgent.

A walker holds its current class word and the next one, and prefetches the
word after next through the class-map read port when it moves to a new
word. The request names the first word at or after the walker's position
that it does not hold, and follows the position while it waits. While the
word of its position is missing, the walker decides only at a backlog of
12 rows or more, and then as 1x, so that the row is requested and not
skipped. Reports in every cycle to one sub-bank hold that sub-bank's read
port for as long as they last, because U1 reads win the macro (7.2), and
under such a flood the walker refreshes one row a slot at a backlog of 12,
as urgent requests. A row that is not due is therefore refreshed only when
it is decided at a backlog of 12 rows or more, apart from the all-1x cases
below.

A walker loads its position from ``ctl_slot`` 16 cycles after
``rst_core_n`` is released and runs from then. Until the reset sweep has
ended (7.4), it treats every row as 1x. It also treats every row of its
sub-bank as 1x while that sub-bank's overflow flag is set (7.3).

6.4 Round counter
-----------------

Each partition counts the changes of ``ctl_slot[14:12]`` in an 8-bit
counter, reset by ``rst_core_n``. The first sample after reset is not
counted as a change. Its value is the timestamp of correction
log entries.

7. Class map
============

7.1 Update pipeline
-------------------

``class_update`` is the only writer of the four class-map macros (one
``sram_128x64`` per sub-bank). Every operation passes through five stages,
one per cycle:

===== ==========================================================
Stage Action
===== ==========================================================
U0    Ingress register (the LLC report port is sampled into it)
U1    Macro read at the word address, row[11:5]
U2    Sub-bank multiplexer into a register
U3    Merge: the row's field is set to 1x
U4    Commit: the merged word is written (a read writes nothing)
===== ==========================================================

An LLC report presented on the pins in cycle ``a`` is in U0 in cycle
``a+1`` and commits in U4 in cycle ``a+5``. The class-update latency is 5
cycles. It holds for every LLC report, whatever the traffic, including
bursts beyond the dirty buffer's depth (7.3).

U0 takes, in order of priority: an LLC report; the patrol's report, which
waits in the patrol's output register until a cycle with no LLC report; a
software class-map access; an overflow-sweep word.

The merge takes the newest copy of its word from, in order: the word in U4
in the same cycle, the word committed in the previous cycle (the commit
history), the dirty-buffer entry found in U2, and the macro read. The
commit history holds every committed word for one cycle after its commit,
whether it went to the macro or to the dirty buffer, because the operation
that read in U1 in the commit's own cycle does not see it. A commit in the
same cycle as a U1 read of its sub-bank finds the macro busy and goes to the
dirty buffer, where the U2 search finds it, so one history entry is enough. The dirty
buffer is searched in U2, in the cycle after the macro read, and a hit
replaces the read data. A search in U3 would miss an entry that drained to
the macro in the U2 cycle, after the read.

7.2 Commit and dirty buffer
---------------------------

Each sub-bank has a 4-word dirty buffer of merged words not yet written to
its macro. Walkers and software reads see the macro and the dirty buffer
together. At U4 the word is written to the macro if the macro has no read in
that cycle, and any dirty copy of the word is dropped. Otherwise the word
replaces its dirty copy, or enters a free entry. Reads always win the
macro. The oldest dirty entry is written in a cycle with no read and no
commit to that macro.

Each commit updates a walker's current word, next word and prefetch in
flight when the word address matches. For a prefetch, the word loaded is, in
order: the commit of the load cycle, the dirty buffer, the macro data.

7.3 Dirty-buffer overflow
-------------------------

When a commit must enter a full dirty buffer, the sub-bank's overflow flag
is set in that cycle, the commit is dropped and sends no
``evt_fast_delta``, and an overflow sweep of the sub-bank starts. While the
flag is set, walkers and software class reads treat every row of the
sub-bank as 1x. The commits of that sub-bank behind the dropped one in U1 to
U3, and every operation of the sub-bank that enters U0 while the flag is
set, neither read nor commit, because the sweep turns their words to 1x
after them. No log entry is written for an overflow. A correction report
whose commit the overflow drops still appends its log entry. The status bit
and the interrupt record it.

The dirty buffer keeps its entries and drains as usual, and the sweep drops
each entry when it writes its word. The sweep passes each of the 128 words
through the pipeline at the lowest priority. No sweep word is sent while
another sweep word of the same sub-bank is in U2, so a sweep write never
meets a read of its own sweep and the sweep takes at least 256 cycles. Each
sweep word reads the macro and is merged from the newest copy, so the
``evt_fast_delta`` that it sends counts only the rows that it changes.

The flag is cleared when the last sweep word has committed. The sticky
status bit ``OVF[s]`` in ``PART_STATUS`` and ``evt_ovf_pending`` stay set
until software clears them. Every report is honoured, since every row of
the sub-bank is 1x from the overflow cycle on.

7.4 Reset sweep
---------------

After ``rst_core_n`` the four macros are written to all 1x, one word of
each per cycle, 128 cycles in all. During the sweep only the sweep writes
the macros, reports are logged and captured but commit nothing (every row
is already treated as 1x), ``CM_DATA`` accesses get an error response
(the other registers and log reads are served), and no ``evt_fast_delta`` is sent, because the top presets each
fast-row count to 16,384. ``SWEEP_DONE`` in ``PART_STATUS`` is set when it
ends.

7.5 Fast-row count
------------------

Each commit sends ``evt_fast_valid`` with ``evt_fast_delta``, the change in
the number of 1x rows in its word (new minus old, from -32 to +32), unless
the change is 0.

7.6 Software access
-------------------

Software reads and writes a half word through ``CM_INDEX`` and ``CM_DATA``.
A read passes the pipeline and returns the newest copy of the half word. A
``CM_DATA`` write that has not committed when its sub-bank overflows gets
SLVERR and changes nothing, and a read returns all 1x or gets SLVERR. While a
sub-bank's overflow sweep runs, software accesses to it get an error
response. A write is a read-modify-write of the half word.

The write guard holds the half word of the last ``CM_DATA`` read that was
answered without error. It is tripped by any report that commits to that
word (correction or fatal) and by an overflow of its sub-bank, and cleared
by ``rst_core_n``. A write to the guarded half word after the guard has
tripped is refused with an error response and changes nothing, so that
software reads it again. A write to another half word is taken as a profile
load and accepted. Note that a profile load can therefore still undo a
correction that committed just before it, so software reloads a swept
sub-bank by reading each half word before writing it.

8. Patrol and errors
====================

8.1 Patrol
----------

When ``PATROL_CTRL.EN`` is 1, a timer requests one patrol read every
``PATROL_INTERVAL`` cycles (default 64). Patrol addresses advance column
first, then row, then sub-bank, and wrap. A patrol word is in progress from
its timer tick to its end, and only one is in progress at a time. One timer tick during that time is kept and served
when the word ends; further ticks are lost.
Clearing ``PATROL_CTRL.EN`` clears the timer and the kept tick, and a word
already in progress finishes. A new ``PATROL_INTERVAL`` takes effect at the
next reload of the timer. If ``bank_rd_valid`` is 0 when a patrol read's
data is due, the word is dropped without write-back or report and the
address moves on. ``PATROL_CTRL.EN`` resets to 0, because the arrays hold
no valid code words until the LLC has written them.

The read data is captured (P0), the syndromes of both halves are computed
and registered (P1), the word is corrected and classified (P2), and in P3
the result is acted on:

* No error: nothing.
* Correctable errors only: a write-back command of the corrected word and a
  correction report for each corrected half, half 0 first.
* An uncorrectable error in either half: no write-back, and a fatal report
  for the first uncorrectable half.

When one half is uncorrectable and the other correctable, only the fatal
report is sent.

8.2 Write-back cancel
---------------------

The scheduler holds the address of the patrol word from its read command to
its write-back or to P3 when none is needed. A demand write to the same
sub-bank, row and column whose command is issued in that time cancels the
write-back, so that corrected stale data never overwrites newer demand
data. The correction report is still sent.

8.3 Reports
-----------

A correction report (LLC with ``llc_rpt_fatal`` 0, or patrol) moves its row
to 1x through the update pipeline and appends a log entry in its U4 cycle.
A fatal report (LLC with ``llc_rpt_fatal`` 1, or a patrol uncorrectable
error) also moves its row to 1x, appends no log entry, and is held in the
UE capture.

8.4 UE capture
--------------

The UE capture holds the first fatal report since it was last cleared
(source, sub-bank, row, column, half, syndrome; the column is 0 for LLC
reports) and sets ``evt_ue_pending``. Every fatal report increments
``UE_TOTAL``. Writing ``UE_CLEAR`` clears the capture; a later report is
captured again, including one in the cycle in which the clear takes
effect. ``evt_ue_pending`` is 0 by the cycle in which the ``UE_CLEAR``
response leaves the partition, unless such a report arrived.

8.5 Correction log
------------------

``corr_log`` appends each correction entry to ``sram_256x32`` at the write
pointer in the entry's U4 cycle, overwriting the oldest. Software reads
entries and the write pointer through ``part_regs``. A log read waits for a
cycle with no log write.

9. Resets
=========

Each reset asserted alone behaves as follows.

* ``rst_core_n``: the partitions and the core side of the top reset. The
  demand queue, reads and reports in flight are dropped, the class map is
  swept to 1x, refresh restarts from the current slot, and fast-row counts
  return to 16,384. eDRAM contents are not retained. The western
  partitions enter and leave reset one cycle after the eastern ones (2.2).
  No ``llc_`` or ``bank_`` port of a partition accepts a transfer while that
  partition is in reset, and register accesses that reach the core side get
  SLVERR. The ``llc_req_ready`` flip-flop takes the partition's reset pin as
  well as its registered reset, so ``llc_req_ready`` is 0 from the first
  cycle of the partition's reset. An LLC report to a partition is honoured from the first cycle
  after reset in which that partition's ``llc_req_ready`` is 1, and one sent
  earlier may be dropped.
* ``rst_cfg_n``: the AXI4-Lite slave and the ``clk_cfg`` registers return
  to their reset values, which take effect at once; ``BASE_INTERVAL`` is not
  among them. The AXI4-Lite port accepts nothing while in reset. An access
  in flight at the core side completes and its response is dropped.
* ``rst_ref_n``: the time base restarts from slot 0. The core side paces
  the slot count meanwhile and then follows the restarted count without a
  jump. ``BASE_INTERVAL`` returns to 6400. An access to ``BASE_INTERVAL``
  while the time base is in reset, or that is in progress when it enters
  reset, gets SLVERR.

10. Registers
=============

10.1 Top address map
--------------------

The AXI4-Lite address is a 16-bit byte address. Accesses are 32 bits wide
and word aligned (bits 1:0 are ignored). The map is given below.

================= =====================================================
Address           Target
================= =====================================================
0x0000 to 0x7FFF  Partition ``p`` at ``0x1000*p``, offset bits 11:0
0x8000 to 0x80FF  Top registers
other             SLVERR
================= =====================================================

A partition access is forwarded by ``cfg_bridge`` as a ``ctl_req`` with a
2-bit tag that advances with every request. It gets SLVERR when the core
domain is in reset, on an error response, or when no response with the
matching tag arrives within 64 core cycles. Responses with another tag are
dropped.

10.2 Top registers
------------------

The top registers are listed below. Writes to read-only registers and
refused values get SLVERR and change nothing.

====== ================ ==== ======== ========================================================
Offset Name             Type Reset    Content
====== ================ ==== ======== ========================================================
0x8000 TOP_ID           RO   see text Identification, 0x52534301
0x8004 BASE_INTERVAL    RW   6400     Base interval in clk_ref cycles, 15:0; below 4096 refused
0x8008 PACE_PERIOD      RW   225      Core cycles per slot while pacing, 16ths, 11:0; below 16 refused
0x800C IRQ_STATUS       W1C  0        0 UE logged, 1 UE log lost an entry; 15:8 overflow pending per partition (RO level)
0x8010 IRQ_ENABLE       RW   0        Enables for IRQ_STATUS bits, same positions
0x8014 TIMEBASE_STATUS  RO   --       14:0 ctl_slot, 16 following, 17 pacing
0x8018 UE_LOG_STATUS    RO   0        3:0 entries held (0 to 8)
0x801C UE_LOG_POP       WO   --       Writing any value removes the oldest entry
0x8020 UE_LOG_HEAD      RO   0        Oldest entry: 2:0 partition, 3 source, 5:4 bank, 17:6 row, 19:18 col, 20 half, 28:21 syndrome
0x8040 FAST_COUNT[p]    RO   16384    Number of 1x rows of partition p, at 0x8040+4p, 14:0
0x8060 UE_COUNT[p]      RO   0        UE_TOTAL of partition p at its last fetch, at 0x8060+4p, 15:0
====== ================ ==== ======== ========================================================

``cfg_irq`` is 1 when any bit of ``IRQ_STATUS`` is 1 together with the
same bit of ``IRQ_ENABLE``.
``BASE_INTERVAL`` reads and writes pass a level request and acknowledge
handshake to the ``clk_ref`` domain. A write restarts the slot fraction. The
request and its data are not reset by ``rst_cfg_n``, so a write already
taken by the time base still lands. After ``rst_ref_n`` the time base takes a
request only once it has seen the request low, so accesses get SLVERR for
about 5 ``clk_ref`` cycles after release. ``IRQ_STATUS`` bits 1:0 are held
in the ``clk_cfg`` domain and reset by ``rst_cfg_n``. ``ue_log`` serves
pending partitions round robin. Registers of the core domain (``TIMEBASE_STATUS``,
``UE_LOG_*``, ``FAST_COUNT``, ``UE_COUNT``) return SLVERR while the core
domain is in reset.

``ue_log`` watches ``evt_ue_pending``. For a pending partition it reads
``UE_STATUS`` and stops if its valid bit is 0, reads ``UE_ADDR`` and
``UE_SYNDROME``, writes ``UE_CLEAR`` and then reads ``UE_TOTAL`` into
``UE_COUNT[p]``, over the register path that it shares with
``cfg_bridge``. It pushes an entry into its 8-entry log and sets
``IRQ_STATUS[0]``. When the log is full the entry is lost and
``IRQ_STATUS[1]`` is set. A step that gets an error response ends the fetch
without an entry. ``cfg_bridge`` and ``ue_log`` together keep at most one
request outstanding on the register path and take turns when both wait.

10.3 Partition registers
------------------------

The partition registers are listed below, at byte offsets in the partition
window. ``part_regs`` answers every request within 32 cycles, with an error
response when the target is busy (the reset sweep, an overflow sweep of the
addressed sub-bank, or the update pipeline occupied by reports for that
long), for an unmapped offset, for a write to a read-only register and for
a refused value.

====== ================ ==== ====== ==========================================================
Offset Name             Type Reset  Content
====== ================ ==== ====== ==========================================================
0x000  PART_STATUS      RO   0      0 SWEEP_DONE, 7:4 OVF per sub-bank (sticky), 8 UE pending
0x004  PART_CLEAR       W1C  --     7:4 clear OVF
0x008  PATROL_CTRL      RW   0      0 EN
0x00C  PATROL_INTERVAL  RW   64     15:0 cycles per patrol read; below 16 refused
0x010  PATROL_ADDR      RO   0      Address of the word in progress, or of the next word when none is: 17:16 bank, 15:4 row, 3:2 col
0x014  UE_STATUS        RO   0      0 valid, 1 source (0 LLC, 1 patrol)
0x018  UE_ADDR          RO   0      17:16 bank, 15:4 row, 3:2 col, 0 half
0x01C  UE_SYNDROME      RO   0      7:0 syndrome
0x020  UE_CLEAR         WO   --     Writing any value clears the UE capture
0x024  UE_TOTAL         RO   0      15:0 fatal reports since rst_core_n, saturating
0x028  LOG_WPTR         RO   0      7:0 next entry index, 8 wrapped at least once
0x02C  CORR_COUNT       RO   0      31:0 correction entries appended since rst_core_n
0x030  CM_INDEX         RW   0      9:8 bank, 7:1 word, 0 half
0x034  CM_DATA          RW   --     Class fields of the half word: row 32*word+16*half+i in bits 2i+1:2i
0x400  LOG[i]           RO   --     Log entry i at 0x400+4i, i from 0 to 255
====== ================ ==== ====== ==========================================================

11. Scheduler
=============

``cmd_sched`` issues at most one command per cycle, in this order of
priority:

1. a walker whose request is urgent (round robin among the four);
2. a patrol command (read or write-back) that has waited 16 cycles or more;
3. the demand queue head, or the ingress register when the queue is empty;
4. a pending patrol command;
5. any walker with a due row (round robin).

A patrol command's wait is counted from the cycle in which it becomes
pending.

At the throughput point (every row 4x, 64 us base interval, patrol 1 in
64) refresh takes 4096 x 4 / 4 commands per 57,600 cycles (0.071) and patrol
0.016, which leaves 0.913 of the cycles for demand against the required
0.85.

12. Partition internal interfaces
=================================

The partition is built from the units below. Signals named here are
registered at their source unless stated.

============== ====================================================================
Unit           Function
============== ====================================================================
bank_port x4   Output register of one sub-bank's command and input register of its read data
dmd_queue      In-order queue of DQ_DEPTH requests with bypass from the ingress register
cmd_sched      Arbitration and command register, patrol address hold and cancel, read tracking
ref_walker x4  Refresh walker of one sub-bank with current, next and prefetched class words
patrol_scrub   Patrol timer and address, P0 to P3, two secded72_dec, write-back and reports
class_update   Update pipeline U0 to U4, dirty buffers, commit history, sweeps, fast-row deltas
corr_log       Correction log in sram_256x32, write pointer, log reads
part_regs      Register decode, UE capture, responses on evt_rsp
============== ====================================================================

12.1 Walker and scheduler
-------------------------

``ref_walker`` ``s`` drives ``ref_req_valid``, ``ref_req_urgent`` and
``ref_req_row[11:0]`` from registers. ``cmd_sched`` returns
``ref_grant[s]`` combinationally in the cycle in which it loads the refresh
into its command register; the walker advances on it.

12.2 Reports into class_update
------------------------------

The LLC report pins feed U0 directly. The patrol offers ``pat_rpt_valid``
with ``pat_rpt_bank``, ``pat_rpt_row``, ``pat_rpt_col``, ``pat_rpt_half``,
``pat_rpt_syndrome`` and ``pat_rpt_fatal`` from its output register, and
``class_update`` returns ``pat_rpt_ready`` combinationally in a cycle with
no LLC report. ``class_update`` gives
``part_regs`` each fatal report as ``ue_valid`` with its fields, and writes
the log through ``corr_log``.

12.3 Class-map read port of the walkers
---------------------------------------

Walker ``s`` raises ``cm_pf_req[s]`` with ``cm_pf_word[s]``;
``class_update`` returns ``cm_pf_grant[s]`` combinationally when sub-bank
``s``'s macro has no U1 read in that cycle and ``cm_all_1x[s]`` is 0, and
delivers the word one cycle
later on ``cm_pf_valid[s]`` and ``cm_pf_data[s]`` (already merged with U4
and the dirty buffer). ``cm_pf_word[s]`` follows the walker's position
while the request waits, and is held from the grant to the data cycle.
``class_update`` broadcasts every commit as ``cm_commit_valid``,
``cm_commit_bank``, ``cm_commit_word`` and ``cm_commit_data``, and holds
``cm_all_1x[s]`` while sub-bank ``s`` must be treated as all 1x (reset
sweep or overflow flag).

12.4 Software class-map access
------------------------------

``part_regs`` raises ``cm_req_valid`` with ``cm_req_write``,
``cm_req_bank``, ``cm_req_word``, ``cm_req_half`` and ``cm_req_wdata``,
held until ``cm_req_ready``. ``class_update`` answers with ``cm_rsp_valid``,
``cm_rsp_err`` and ``cm_rsp_data`` at U4. ``part_regs`` withdraws the
request and answers with an error if it is not accepted in time for the
32-cycle bound.

12.5 Register requests
----------------------

``part_regs`` serves one request at a time, because the top keeps at most
one outstanding. Simple registers answer 2 cycles after the request is on
the pins. A class-map access must be accepted by ``class_update`` within 26
cycles and a log read granted within 30, or it is withdrawn and answered
with an error, so that every request is answered within 32 cycles. Reads of
write-only registers return 0 without error. ``UE_CLEAR`` returns every
capture field to 0.

12.6 Log reads
--------------

``part_regs`` raises ``log_rd_req`` with ``log_rd_index``, held until
``log_rd_grant``; ``corr_log`` delivers ``log_rd_data`` with
``log_rd_valid`` a fixed number of cycles later, and drives ``log_wptr``,
``log_wrapped`` and ``corr_count``.

13. Measured figures
====================

The top-level testbench prints three figures.

* ``demand_rate``: demand commands per cycle of the lowest partition over a
  sustained run with every row at 4x, a 64 us base interval with ``clk_ref``
  at 100 MHz, patrol at 1 in 64 and the LLC offering a request in every
  cycle.
* ``demand_latency_cycles``: the largest demand latency (5.1) over requests
  that found no earlier demand request pending and no walker at the urgent
  threshold.
* ``class_update_cycles``: the largest class-update latency over LLC
  reports, including bursts within and beyond the dirty buffer's depth,
  measured at the ports. The testbench places a report a known number of
  cycles before the walker's decision on its row, using the delays of 6.3,
  and finds the shortest distance at which the row is refreshed as 1x. A
  distance of ``d`` cycles between the report's cycle and the decision's
  gives a latency of ``d - 1``.

13.1 Mutants that no test catches
---------------------------------

The mutant checks of both levels, run on the RTL with the channel repeater
and the walker change, leave the survivors listed below after the test
``sweeps`` was added: the top's check kills 29 of 30 and 18 of 20 mutants,
and the partition's 30 of 30 and 19 of 20. None of them changes a port
value that this
specification defines, so no test written from it can catch them. The
first two change no port value at all, and the last two change only timing
or values that the specification leaves free.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Place
     - Change
     - Why no test catches it
   * - ``patrol_scrub``, clock gate of P1
     - Test enable held at 1, so the P1 registers are clocked in every
       cycle
     - P0 loads only with patrol read data and holds it until the next
       patrol word, because one word is in progress at a time. P1 copies P0
       in the cycle after each capture, so in every other cycle P1 already
       equals P0 and a load changes nothing. The one exception is read data
       captured in the first cycle of a core reset, which P1 takes only in
       the mutant. Nothing reads P1 before the next capture has been copied
       into it, so no output changes.
   * - ``class_update``, word and data registers of the dirty buffer
     - The free entry is also loaded by a commit that hits another entry
     - The extra load goes to an entry whose valid bit is 0 and stays 0.
       The U2 search, the U3 merge, the drain and the walker read all
       qualify an entry with its valid bit, and an entry becomes valid only
       in a cycle that also loads its word and data. The extra value is
       therefore never read.
   * - ``ref_walker``, class-word read request
     - The request is not withdrawn while the sub-bank is treated as all 1x
     - ``class_update`` grants no read while ``cm_all_1x`` is set, so a
       request raised before an overflow waits and is granted in the first
       cycle after the sweep. In that cycle the macro of the sub-bank has no
       other read, commit or drain, because operations that entered U0
       during the sweep were dropped and the sweep has emptied the dirty
       buffer. The word returned is all 1x, which the walker already holds.
       The only other change is that a walker which moves to a new word in
       exactly that cycle asks for its next word one cycle later. This shows
       at the ports only if reports then hold the read port until the
       walker reaches that word, and the walker then decides its rows at a
       backlog of 12 rows, as section 6.3 allows for a word not loaded.
       Every row of the swept sub-bank is 1x at that time, so the same rows
       are refreshed within the same bound.
   * - ``bank_port``, write-data register
     - Load enable held on, so ``bank_cmd_wdata`` follows the scheduler's
       data register in every cycle
     - At each write command the pins carry the same word as in the
       design. In every other cycle section 3.1 leaves ``bank_cmd_wdata``
       undefined. The enable keeps the 144 data pins of a sub-bank from
       toggling between writes. If that hold is to be relied on, section 3.1
       must state it, and the testbench can then check it.

14. Outline and RTL freeze
==========================

The RTL is frozen, and the outline below is the one that sign-off holds
the layout to. Until release, a change that a report, a review or a
failing test calls for is made in the RTL itself, and the level that holds
it is rebuilt and signed off again. Each such change is listed in the
table at the end of this section with its reason. After release, a change
asked for as an ECO leaves the released RTL and scripts as they are: it is
a script on the released database, with any RTL or test change as a patch
that the build applies to a copy, and it has its own sign-off
configuration.

The outline follows from the measured partition at 53% utilization and the
strip described in "Friarbird-RSC floorplan, clock and power", section 1.
The partition core holds the cells of the synthesized and scan-swapped
netlist (4,185 um2), one port buffer for each pin, the taps and the five
macros (1,796 um2). At 53% this needs a core of 106.81 x 109.08 um, with
the planned height-to-width ratio of 97:95 rounded to sites and rows, and
0.54 um of margin on every side gives the partition outline.

The strip adds a 10 um channel north and south of the partition row,
partitions at a pitch of 112.75 um (the partition width and a 4.86 um gap,
rounded to the M5 pitch), 2.59 um at the west end and the 30 um top region
with 2.5 um of margin at the east end. The outline is listed below.

========= =================== ============ ============
Level     Width x height (um) Area (um2)   Aspect
========= =================== ============ ============
rsc_part  107.892 x 110.160   11,885.4     0.98:1
rsc_top   932.256 x 130.140   121,323.8    7.16:1
========= =================== ============ ============

The top's ``die_area_um2`` target is therefore 121,323.8 um2 and the
partition's 11,885.4 um2. The partition flow sets this outline as a fixed
die and core, so that a later change to the netlist raises the utilization
instead of moving the partition and every top pin. After the walker change
of section 14.2 the synthesized partition would have been 0.108 um wider
at 53%.

14.1 Partition size
-------------------

The planned 22,000 cells per partition were an estimate made before the
RTL existed. The synthesized partition has 29,036 cells with ``DQ_DEPTH``
at 4, the lowest setting accepted, and the table below shows where they
go (synthesis of the frozen RTL at the slow corner, before scan swap and
port buffers). The class-map update pipeline holds most of them, because
each sub-bank's four-word dirty buffer is 256 flip-flops with its merge
and bypass multiplexers, and the four walkers each keep a current word,
a next word and a prefetch of 64 bits. These structures follow from the
5-cycle class-update latency and from design-review items R2, R3 and R11,
so the planned size is corrected to the measured one rather than the
logic being cut. The size check's bar of 1.5 times the planned figure is
not reached.

================ ========= ====== ==================================================
Unit             Cells     Flops  Main content
================ ========= ====== ==================================================
class_update     10,643    1,810  U0 to U4 pipeline, 4 x 4-word dirty buffers, merge
ref_walker x 4   6,896     704    class words, prefetch, round and row position
cmd_sched        2,938     369    four-way arbitration, patrol address in flight
dmd_queue        2,563     846    4 entries of 144-bit data, address and tag
bank_port x 4    2,516     1,224  command and read-data registers at the edges
patrol_scrub     2,174     503    capture, two secded72_dec, write-back
part_regs        933       166    register file and ``ctl_`` and ``evt_`` interface
corr_log         245       42     log write pointer and read port
rsc_part, glue   133       33     reset register, clock gates, macros
Total            29,041    5,697
================ ========= ====== ==================================================

The total in the table counts five more cells than the 29,036 given
elsewhere, because the synthesis statistics count the five macros as
cells.

14.2 Changes after freeze
-------------------------

Each change to the frozen RTL is listed below with what called for it.

================== =================================================================
Unit               Change and reason
================== =================================================================
rsc_top            Channel repeater beside ``u_part3`` for the core reset, ``ctl_``
                   bus, slot and event levels of the four western partitions.
                   Sign-off of the routed top (run R05D) found the synchronized core
                   reset 521 ps late at the channel stage of ``u_part0``, about
                   850 um from the top logic, and the event levels and ``ctl_`` bus
                   of the western stages up to 497 ps late.
rsc_top            Core clock entry on the north edge over the gap between
                   ``u_part3`` and ``u_part4``, in place of the east edge. The trunk
                   from the east edge to the middle of the strip took about 300 ps
                   of the 681 ps from the pin to the partitions' clock pins in run
                   R05D, and the on-chip variation of that trunk is not shared with
                   the partitions' port paths. This changes the floorplan and the
                   port list's edges only.
ref_walker         A walker without its class word at a backlog of 12 rows refreshes
                   each row as 1x until the word arrives, and the prefetch address
                   follows the walker's position while the request waits. An
                   unbroken flood of reports to one sub-bank held the class-map read
                   port and stopped that sub-bank's refresh for as long as the flood
                   lasted (testbench test ``flood``).
dmd_queue          The ``llc_req_ready`` flip-flop also clears from the partition's
                   ``rst_core_n`` pin, so ready is 0 from the partition's first
                   cycle in reset. A request offered in that cycle was accepted and
                   lost.
ue_log, cfg_bridge ``cfg_bridge`` reports granted software writes to ``UE_CLEAR``,
                   and ``ue_log`` drops a fetch of that partition, without its own
                   ``UE_CLEAR`` and without an entry, when such a write falls after
                   the fetch's ``UE_STATUS`` read. An entry could hold zeroed fields
                   or the fields of two errors.
================== =================================================================
