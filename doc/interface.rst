.. ============================================================================
.. interface.rst : ports, registers and ordering rules of Friarbird-RSC
.. ============================================================================

===================================
Friarbird-RSC interface
===================================

1. Design
=========

``rsc_top`` drives the commands to the 32 eDRAM sub-banks of one LLC slice.
Eight hardened partitions ``rsc_part`` (``u_part0`` to ``u_part7``) each
serve four sub-banks and have separate LLC request, response and report
ports. The top holds the AXI4-Lite register file, the refresh time base, the
UE log and the fast-row counts. This document gives what is seen at the ports
and registers of both levels. The internal structure is in the Friarbird-RSC
specification.

The top's ``bank_`` and ``llc_`` ports reach the partition pins through port
buffers only. The latencies given in cycles for a partition therefore hold at
the top ports as well. Sub-bank ``b = 4p + s`` of the top is local sub-bank
``s`` of partition ``p``. Only the resets differ between the levels, because
the top synchronizes them (section 3.2).

2. Conventions
==============

Cycle ``n`` of a clock ends at a rising edge, and a signal "in cycle ``n``"
is its value at that edge. A transfer on a valid and ready pair is accepted in
the cycle in which both are 1. A result ``k`` cycles after cycle ``n`` is
present in cycle ``n + k``. Cycles are ``clk_core`` cycles unless another
clock is named.

When a valid signal is 0, the fields that go with it have no defined value,
except ``evt_rsp_*`` and ``evt_fast_*``, which are 0 because the top merges
them by OR. Register fields not listed read 0 and ignore writes.

3. Clocks and resets
====================

3.1 Clocks
----------

The clocks are listed below.

============ ========= ============================================ ======================
Clock        Period    Relation                                     Ports timed against it
============ ========= ============================================ ======================
clk_core     1.111 ns  Reference                                    ``bank_``, ``llc_``
clk_cfg      2.222 ns  Divided from clk_core, rising edges aligned  ``cfg_``
clk_ref      10 ns     Asynchronous to both                         None
============ ========= ============================================ ======================

In ``shift`` every clock runs at 10 ns with ``scan_en`` and ``test_mode`` at
1, and only the scan ports carry data. In ``func`` both are 0.

3.2 Resets
----------

The resets are listed below. Each resets only the logic of its clock domain.

============ ========= ====================================================
Reset        Domain    Logic reset
============ ========= ====================================================
rst_core_n   clk_core  Partitions, core-side top logic, UE log, fast-row counts
rst_cfg_n    clk_cfg   AXI4-Lite slave and the clk_cfg registers
rst_ref_n    clk_ref   Time base and ``BASE_INTERVAL``
============ ========= ====================================================

Each reset may be asserted asynchronously at its top pin and is released
through a two-flip-flop synchronizer. The logic of the domain is in reset
from no later than 4 cycles of its clock after the pin falls until 2 or 3
cycles after the pin rises in the top, and 2 cycles later in the eastern
partitions and 3 in the western ones ("Friarbird-RSC specification",
section 2.2). The clock of the domain must run while its reset
is asserted, and the reset must be held for at least 8 cycles of that clock.
A partition receives the synchronized core reset on its ``rst_core_n`` pin,
synchronous to ``clk_core``. At the partition pins the first cycle after
reset is the first cycle in which ``rst_core_n`` is 1.

4. Ports
========

4.1 Clock, reset and scan ports
-------------------------------

The clock, reset and scan ports are listed below. Widths are given for the
top and for one partition.

============ ===== ===== ===== ====================================================
Port         Top   Part  Dir   Function
============ ===== ===== ===== ====================================================
clk_core     1     1     in    Core clock
clk_cfg      1     n/a   in    Configuration clock
clk_ref      1     n/a   in    Time-base clock
rst_core_n   1     1     in    Core reset, active low (partition: synchronous)
rst_cfg_n    1     n/a   in    Configuration reset, active low
rst_ref_n    1     n/a   in    Time-base reset, active low
scan_en      1     1     in    Scan shift enable
test_mode    1     1     in    Test mode
scan_in      104   12    in    Scan chain inputs, partition p on 12p to 12p+11, top on 96 to 103
scan_out     104   12    out   Scan chain outputs, same order
============ ===== ===== ===== ====================================================

4.2 Bank ports
--------------

The bank ports are listed below. Per-sub-bank fields are packed with
sub-bank ``b`` in slice ``b`` (for example ``bank_cmd_row[12*b +: 12]``).

=============== ===== ===== ===== ======= ================================================
Port            Top   Part  Dir   Reset   Function
=============== ===== ===== ===== ======= ================================================
bank_cmd_valid  32    4     out   0       Command valid, one bit per sub-bank
bank_cmd_op     64    8     out   n/a     0 read, 1 write, 2 refresh
bank_cmd_row    384   48    out   n/a     Row
bank_cmd_col    64    8     out   n/a     Column, read and write only
bank_cmd_wdata  4608  576   out   n/a     Write data, write only
bank_rd_valid   32    4     in    n/a     Read data valid, 2 cycles after a read command
bank_rd_data    4608  576   in    n/a     Read data
=============== ===== ===== ===== ======= ================================================

A 144-bit word holds two (72,64) SEC-DED code words, half 0 in bits 71:0 and
half 1 in bits 143:72, with the check bits in bits 71:64 of each half. The
code is given in the Friarbird-RSC specification, section 4.1.

4.3 LLC ports
-------------

The LLC ports are listed below. Per-partition fields are packed with
partition ``p`` in slice ``p``, and the widths given are those of one
partition.

================= ===== ===== ======= ===============================================
Port              Width Dir   Reset   Function
================= ===== ===== ======= ===============================================
llc_req_valid     1     in    n/a     Demand request valid
llc_req_ready     1     out   0       Demand request ready, from a flip-flop
llc_req_write     1     in    n/a     1 for a write
llc_req_bank      2     in    n/a     Local sub-bank
llc_req_row       12    in    n/a     Row
llc_req_col       2     in    n/a     Column
llc_req_tag       6     in    n/a     Tag, returned with read data
llc_req_wdata     144   in    n/a     Write data, written unchanged
llc_rsp_valid     1     out   0       Read response valid, one cycle, no ready
llc_rsp_tag       6     out   n/a     Tag of the read
llc_rsp_data      144   out   n/a     Read data as stored, uncorrected
llc_rpt_valid     1     in    n/a     ECC report valid, accepted in every cycle
llc_rpt_bank      2     in    n/a     Local sub-bank of the reported word
llc_rpt_row       12    in    n/a     Row of the reported word
llc_rpt_half      1     in    n/a     Half of the 144-bit word
llc_rpt_syndrome  8     in    n/a     Syndrome seen by the LLC
llc_rpt_fatal     1     in    n/a     1 for an uncorrectable error
================= ===== ===== ======= ===============================================

4.4 Configuration port
----------------------

The configuration port is an AXI4-Lite slave on ``clk_cfg`` with a 16-bit
byte address and 32-bit data, without WSTRB and PROT. Its signals are listed
below.

============ ===== ===== ======= ==========================================
Port         Width Dir   Reset   Function
============ ===== ===== ======= ==========================================
cfg_awvalid  1     in    n/a     Write address valid
cfg_awready  1     out   0       Write address ready
cfg_awaddr   16    in    n/a     Write address
cfg_wvalid   1     in    n/a     Write data valid
cfg_wready   1     out   0       Write data ready
cfg_wdata    32    in    n/a     Write data
cfg_bvalid   1     out   0       Write response valid
cfg_bready   1     in    n/a     Write response ready
cfg_bresp    2     out   n/a     0 OKAY, 2 SLVERR
cfg_arvalid  1     in    n/a     Read address valid
cfg_arready  1     out   0       Read address ready
cfg_araddr   16    in    n/a     Read address
cfg_rvalid   1     out   0       Read data valid
cfg_rready   1     in    n/a     Read data ready
cfg_rdata    32    out   n/a     Read data, 0 with SLVERR
cfg_rresp    2     out   n/a     0 OKAY, 2 SLVERR
cfg_irq      1     out   0       Interrupt, active-high level
============ ===== ===== ======= ==========================================

The reset values are those while ``rst_cfg_n`` holds the slave in reset.

4.5 Partition interface to the top
----------------------------------

A partition has the bank and LLC ports above for its four sub-banks, and
the ports below towards the top. ``ctl_`` signals are driven by the top and
``evt_`` signals by the partition. All are registered at both ends, and the
channel between them may add register stages, so they cross between the top
logic and the partition pins with a fixed delay of one or more cycles.

================= ===== ===== ======= =========================================================
Port              Width Dir   Reset   Function
================= ===== ===== ======= =========================================================
ctl_req_valid     1     in    n/a     Register request for this partition, one cycle
ctl_req_write     1     in    n/a     1 for a write
ctl_req_addr      12    in    n/a     Byte offset in the partition window
ctl_req_wdata     32    in    n/a     Write data
ctl_req_tag       2     in    n/a     Tag, returned with the response
ctl_slot          15    in    n/a     Slot count, round in 14:12, row in 11:0
evt_rsp_valid     1     out   0       Register response valid, one cycle
evt_rsp_tag       2     out   0       Tag of the request
evt_rsp_err       1     out   0       Error response
evt_rsp_data      32    out   0       Read data, 0 for writes and errors
evt_ue_pending    1     out   0       The UE capture holds an error (``PART_STATUS`` bit 8)
evt_ovf_pending   1     out   0       OR of the sticky ``OVF`` bits of ``PART_STATUS``
evt_fast_valid    1     out   0       Change of the number of 1x rows, one cycle
evt_fast_delta    7     out   0       The change, signed, -32 to +32
================= ===== ===== ======= =========================================================

The top sends at most one request at a time to all partitions together, and
the next only after the response or the timeout (section 8.5). A partition
answers each request 1 to 32 cycles after ``ctl_req_valid``, with
``ctl_req_tag`` returned on ``evt_rsp_tag``.

``ctl_slot`` only moves forward. In one cycle it can advance by any amount
from 0 to 32767 modulo 32768, and while ``clk_core`` runs at 900 MHz it
advances by 0 or 1. The walkers catch up only while the advance and their
backlog together stay below 32768. It is 0 while the core domain is in
reset.

5. Demand path
==============

5.1 Requests
------------

A request is accepted in the cycle in which ``llc_req_valid`` and
``llc_req_ready`` are both 1 (cycle 0). ``llc_req_ready`` does not depend on
``llc_req_valid``, and the LLC may change or withdraw a request that has not
been accepted. ``llc_req_ready`` allows for one request in flight, so an
accepted request always finds room in the queue of ``DQ_DEPTH`` entries (8
planned, 4 to 12 accepted).

The command of an accepted request is on the ``bank_cmd_*`` pins in cycle 4,
or in cycle 3 when it finds the queue empty and wins arbitration at once. The
demand latency is that cycle number. It is at most 4 for any request that
finds no earlier demand request pending and no walker at the urgent
threshold. Demand commands leave in the order the requests were
accepted.

5.2 Bank commands
-----------------

A partition sends at most one command per cycle, so at most one of its four
``bank_cmd_valid`` bits is 1 in a cycle. The commands are listed below.

========== ======== ============================= ===========================
Op         Source   Fields used                   Data
========== ======== ============================= ===========================
0 read     Demand   ``row``, ``col``              Returned on ``llc_rsp``
0 read     Patrol   ``row``, ``col``              Checked, not returned
1 write    Demand   ``row``, ``col``, ``wdata``   ``llc_req_wdata`` unchanged
1 write    Patrol   ``row``, ``col``, ``wdata``   Corrected word (write-back)
2 refresh  Walker   ``row``                       None
========== ======== ============================= ===========================

The array is taken to accept a command in each cycle and to return for a
read the data of all writes commanded in earlier cycles. Commands are
chosen in this order of priority: a walker at the urgent threshold, a patrol
command that has waited 16 cycles or more, the oldest demand request, a
pending patrol command, and a walker with a due row.

5.3 Read data and responses
---------------------------

Read data is expected on ``bank_rd_valid`` and ``bank_rd_data`` of the
sub-bank 2 cycles after the read command is on the pins. For a demand read,
the data is returned unchanged on ``llc_rsp_*`` with the request's tag 2
cycles later, 4 cycles after the read command. Responses leave in the order of
the read commands, at most one per cycle. When ``bank_rd_valid`` is 0 in the
cycle in which a read's data is due, no response is sent for it. When it is 1
in a cycle with no read due, it is ignored.

6. Refresh and patrol
=====================

6.1 Time base and slot count
----------------------------

The time base counts a 15-bit slot number on ``clk_ref``, with the round in
bits 14:12 and the row in bits 11:0. It advances 4096 slots per base
interval of ``BASE_INTERVAL`` ``clk_ref`` cycles, so a round lasts one base
interval. At the reset value of 6400 (64 us) a slot lasts 15.625 ns, which is
14.0625 ``clk_core`` cycles.

The core side keeps the slot count ``ctl_slot`` that is sent to the
partitions and read in ``TIMEBASE_STATUS``. It follows the time base through
a synchronizer a few cycles late, adding the whole difference between
samples, so a paused or slow ``clk_core`` loses no slots as long as the
difference stays below 32768 slots (8 base intervals). While the time base is
in reset or restarting, the core side paces the count from ``clk_core`` at
one slot per ``PACE_PERIOD`` sixteenths of a cycle, and afterwards follows
the restarted time base from where it stands, without a jump.

6.2 Refresh commands
--------------------

Each sub-bank has a walker with a position (round, row). A row of class
``2^k`` (``k`` from 0 to 3 for 1x to 8x) is due in round ``r`` when
``(r - row) mod 2^k`` is 0. A walker decides on the row at its position in
one cycle once ``ctl_slot`` has passed that position. A row that is not due
is skipped and the walker moves on in the next cycle. A due row is requested,
and in the normal case its refresh command is on the pins 3 cycles after the
decision. The walker moves on when the refresh is granted.

The walker's backlog is ``(ctl_slot - position) mod 32768``, and at 8 rows or
more its request is urgent. While ``clk_core`` runs without a pause, a due row
is refreshed within 16 slots after ``ctl_slot`` has passed its position.
Successive refreshes of a row whose class and base interval do not change are
therefore ``2^k`` base intervals apart, within 16 slots. After a pause the
walkers catch up at up to one row per cycle, with urgent priority, while
the advance of ``ctl_slot`` and the backlog together stay below 32768
slots.

A walker treats all rows as 1x until the reset sweep has ended (section
9.1), and all rows of its sub-bank as 1x while the overflow flag of the
sub-bank is set (section 10.4). A class-map commit in cycle ``C`` is seen by
all decisions in cycle ``C + 1`` or later. At the throughput point (all rows
at 4x, 64 us, patrol at 1 in 64) refresh takes 0.071 of the cycles and demand
gets at least 0.85 of them in each partition.

6.3 Patrol
----------

While ``PATROL_CTRL.EN`` is 1, a timer requests one patrol read every
``PATROL_INTERVAL`` cycles. Addresses advance column first, then row, then
sub-bank, and wrap. A patrol word is in progress from its timer tick to its
end. ``PATROL_ADDR`` gives the address of the word in progress, or of the
next word when none is. One patrol word is in progress at a time, and one timer tick that falls during it is kept and
served when it ends. A patrol command waits below demand until it has waited
16 cycles, and then ranks above demand.

The patrol checks both halves of the word in four pipeline stages after its
read data arrives, and acts on the result as follows.

* No error: nothing.
* Correctable errors only: a write-back of the corrected word, and a
  correction report for each corrected half, half 0 first.
* An uncorrectable half: no write-back, and a fatal report for the first
  uncorrectable half.

A patrol read whose data arrives with ``bank_rd_valid`` at 0 is dropped with
no write-back and no report. When ``PATROL_CTRL.EN`` is cleared, the word in
progress is completed and no new read is started. ``PATROL_CTRL.EN`` resets
to 0, because the arrays hold no valid code words until the LLC has written
them.

7. Reports and the class map
============================

7.1 ECC reports
---------------

A report on ``llc_rpt_*`` is taken in each cycle in which ``llc_rpt_valid``
is 1, because the port has no ready. A correction report (``llc_rpt_fatal``
at 0, or a patrol correction) moves its row to 1x and appends a correction
log entry. A fatal report (``llc_rpt_fatal`` at 1, or a patrol
uncorrectable half) moves its row to 1x, appends no log entry, and goes to
the UE capture. A row stays at 1x until software writes its class.

7.2 Class-map update
--------------------

Class-map word ``w`` of sub-bank ``s`` holds rows ``32w`` to ``32w + 31``,
two bits per row, and each half word holds 16 rows. Reports, software
class-map accesses and the overflow sweep pass through one update pipeline of
five stages. The effects of an LLC report on the pins in cycle ``a`` are
listed below.

============== ================================================================
Cycle          Effect
============== ================================================================
a + 5          Commit. The class-map word holds the row at 1x, and a correction
               report writes its log entry.
a + 6          Walker decisions see the row at 1x. ``CORR_COUNT`` and
               ``LOG_WPTR`` include the entry.
a + 7          ``evt_fast_valid`` is 1 at the partition pins if the row was
               not already 1x.
a + 9          Earliest refresh command of the row as 1x on the pins.
============== ================================================================

The class-update latency is 5 cycles for any LLC report, whatever the
traffic, including bursts beyond the dirty buffer's depth. A patrol report
commits 5 cycles after it enters the pipeline, which it does in the first
cycle with no LLC report on the pins.

A commit that changes the number of 1x rows in its word sends that change
on ``evt_fast_delta``, and ``FAST_COUNT[p]`` follows it. ``FAST_COUNT[p]``
equals the number of 1x rows in partition ``p`` once 16 cycles have passed
without a commit. The reset sweep sends no change, because a core reset
presets the counts to 16,384.

7.3 Correction log
------------------

Each correction report appends one 32-bit entry to a circular log of 256
entries in its commit cycle, overwriting the oldest. The entry format is
listed below.

======= ========== =====================================================
Bits    Field      Content
======= ========== =====================================================
31:30   bank       Local sub-bank
29:18   row        Row
17      source     0 LLC report, 1 patrol
16      half       Half of the 144-bit word
15:8    syndrome   Syndrome
7:0     timestamp  Changes of ``ctl_slot[14:12]`` since the core reset, modulo 256
======= ========== =====================================================

``LOG_WPTR`` gives the index of the next entry and whether the log has
wrapped, and ``CORR_COUNT`` counts the entries appended since the core reset.
A core reset clears both but not the entries. Entries not written since
power-up hold unknown data.

7.4 UE capture and UE log
-------------------------

Each partition's UE capture holds the first fatal report since it was last
cleared (source, sub-bank, row, column, half and syndrome, the column being 0
for LLC reports) and raises ``evt_ue_pending``. Each fatal report increments
``UE_TOTAL``, which saturates at 65535. Writing ``UE_CLEAR`` empties the
capture, and ``evt_ue_pending`` is 0 by the cycle in which the write's
response leaves the partition, unless a new fatal report has been captured.

The top's ``ue_log`` fetches each pending capture over the register path. A
fetch reads ``UE_STATUS`` and stops there if its valid bit is 0, then reads
``UE_ADDR`` and ``UE_SYNDROME``, writes ``UE_CLEAR`` and reads ``UE_TOTAL``.
It then pushes one entry into the 8-entry UE log, sets ``IRQ_STATUS[0]`` and
copies ``UE_TOTAL`` into ``UE_COUNT[p]``. A fetch step that gets an error
response ends the fetch without an entry, and a new fetch starts while
``evt_ue_pending`` is 1. A software write to ``UE_CLEAR`` of the partition
that takes the register path after the fetch's ``UE_STATUS`` read and before
the fetch's own ``UE_CLEAR`` ends the fetch in the same way, without its
``UE_CLEAR``. Each entry therefore holds the details of one captured error. When the log is full, the new entry is lost and
``IRQ_STATUS[1]`` is set. Entries leave through ``UE_LOG_HEAD`` and
``UE_LOG_POP`` in the order they were pushed.

8. Register access
==================

8.1 AXI4-Lite slave
-------------------

The slave takes a write when ``cfg_awvalid`` and ``cfg_wvalid`` are both 1,
by raising ``cfg_awready`` and ``cfg_wready`` together for one cycle. It
takes a read by raising ``cfg_arready`` for one cycle. It serves one access
at a time, and its ready signals stay 0 from the acceptance until the
response has been taken with ``cfg_bready`` or ``cfg_rready``. When a write
and a read are offered in the same cycle to a free slave, the write is taken
first. ``cfg_bvalid`` and ``cfg_rvalid`` stay 1 until taken.

Accesses are 32 bits wide and word aligned, and address bits 1:0 are
ignored. The response comes within the bounds listed below, counted in
``clk_cfg`` cycles from the acceptance.

================================================ ======
Target                                           Cycles
================================================ ======
Registers of the ``clk_cfg`` domain              4
Registers of the core domain in the top          8
``BASE_INTERVAL``                                64
Partition registers                              80
================================================ ======

The partition bound covers a wait behind one request of ``ue_log`` and the
64-cycle timeout of the register path.

8.2 Address map
---------------

The address map is listed below.

================= ======================================================
Address           Target
================= ======================================================
0x0000 to 0x7FFF  Partition ``p`` at ``0x1000*p``, offset in bits 11:0
0x8000 to 0x80FF  Top registers (section 8.3)
Other             SLVERR
================= ======================================================

An access gets SLVERR for an unmapped address, a write to a read-only register,
a refused value, a target in reset (section 9.4), an error response from a
partition and a timeout of the register path. Apart from a timeout, such an
access changes nothing. A read of a write-only register returns 0.

8.3 Top registers
-----------------

The top registers are listed below. The domain column gives the reset that
returns each to its reset value.

====== ================ ==== ========== ========== =====================================================
Offset Name             Type Reset      Domain     Content
====== ================ ==== ========== ========== =====================================================
0x8000 TOP_ID           RO   0x52534301 n/a        Identification
0x8004 BASE_INTERVAL    RW   6400       rst_ref_n  15:0 base interval in clk_ref cycles, below 4096 refused
0x8008 PACE_PERIOD      RW   225        rst_cfg_n  11:0 core cycles per slot while pacing, in 16ths, below 16 refused
0x800C IRQ_STATUS       W1C  0          rst_cfg_n  0 UE logged, 1 UE log lost an entry, 15:8 overflow pending of partition 0 to 7 (read-only levels)
0x8010 IRQ_ENABLE       RW   0          rst_cfg_n  Enables of the IRQ_STATUS bits, same positions
0x8014 TIMEBASE_STATUS  RO   0          rst_core_n 14:0 ctl_slot, 16 following, 17 pacing
0x8018 UE_LOG_STATUS    RO   0          rst_core_n 3:0 entries held, 0 to 8
0x801C UE_LOG_POP       WO   n/a        rst_core_n Any write removes the oldest entry, no effect when empty
0x8020 UE_LOG_HEAD      RO   0          rst_core_n Oldest entry, 0 when empty: 2:0 partition, 3 source, 5:4 bank, 17:6 row, 19:18 col, 20 half, 28:21 syndrome
0x8040 FAST_COUNT[p]    RO   16384      rst_core_n 14:0 number of 1x rows of partition p, at 0x8040 + 4p
0x8060 UE_COUNT[p]      RO   0          rst_core_n 15:0 UE_TOTAL of partition p at its last fetch, at 0x8060 + 4p
====== ================ ==== ========== ========== =====================================================

``BASE_INTERVAL`` reads and writes pass a request and acknowledge handshake
to the ``clk_ref`` domain, and a written value takes effect there in the
next slot. ``PACE_PERIOD`` takes effect at once. The fraction already paced
is kept, so a lower value can first add up to old/new slots, one per cycle.
Bits 16 and 17 of
``TIMEBASE_STATUS`` are both 0 from a core reset until the first valid sample
of the time base, unless pacing has started.

8.4 Partition registers
-----------------------

The registers of each partition are listed below, at byte offsets in its
window. All are reset by ``rst_core_n``.

====== ================ ==== ====== ==========================================================
Offset Name             Type Reset  Content
====== ================ ==== ====== ==========================================================
0x000  PART_STATUS      RO   0      0 SWEEP_DONE, 7:4 OVF per sub-bank (sticky), 8 UE pending
0x004  PART_CLEAR       W1C  n/a    7:4 clear OVF, reads 0
0x008  PATROL_CTRL      RW   0      0 EN
0x00C  PATROL_INTERVAL  RW   64     15:0 cycles per patrol read, below 16 refused
0x010  PATROL_ADDR      RO   0      Address of the word in progress, or of the next word when none is: 17:16 bank, 15:4 row, 3:2 col
0x014  UE_STATUS        RO   0      0 valid, 1 source (0 LLC, 1 patrol)
0x018  UE_ADDR          RO   0      17:16 bank, 15:4 row, 3:2 col, 0 half
0x01C  UE_SYNDROME      RO   0      7:0 syndrome
0x020  UE_CLEAR         WO   n/a    Any write empties the UE capture
0x024  UE_TOTAL         RO   0      15:0 fatal reports since the core reset, saturating
0x028  LOG_WPTR         RO   0      7:0 next entry index, 8 wrapped at least once
0x02C  CORR_COUNT       RO   0      31:0 entries appended since the core reset, wrapping
0x030  CM_INDEX         RW   0      9:8 bank, 7:1 word, 0 half
0x034  CM_DATA          RW   n/a    Class fields of the half word, row 32*word+16*half+i in bits 2i+1:2i
0x400  LOG[i]           RO   n/a    Log entry i at 0x400 + 4i, i from 0 to 255
====== ================ ==== ====== ==========================================================

A partition answers each request within 32 cycles. It answers with an error
when the target is busy: ``CM_DATA`` during the reset sweep, during an
overflow sweep of the addressed sub-bank, or while reports hold the update
pipeline for that long, and ``LOG[i]`` while log writes fill each cycle for
that long.

A read of ``CM_DATA`` passes the update pipeline and returns the newest copy
of the half word selected by ``CM_INDEX``. A write of ``CM_DATA`` replaces the
16 fields of that half word, subject to the write guard of section 10.3.

8.5 Register path to the partitions
-----------------------------------

A partition access is forwarded by the top as one ``ctl_req`` with a 2-bit
tag, which advances with each request of either source on the path
(software or ``ue_log``). The path carries one request at a time. When both
sources wait, they take turns. The tag counter and the state of the
outstanding request belong to the core domain and are reset only by
``rst_core_n``.

The top takes the first response with the matching tag that arrives 1 to 64
cycles after the request leaves its ``ctl_req`` register. If none has
arrived by then, the access gets SLVERR in the next cycle and the path is
free. Responses with another tag are dropped.

8.6 Interrupt
-------------

``cfg_irq`` is the OR of ``IRQ_STATUS`` and ``IRQ_ENABLE`` taken bit by bit,
driven from a flip-flop on ``clk_cfg``. Bits 0 and 1 of ``IRQ_STATUS`` are
cleared by writing 1 to them. Bits 15:8 follow ``evt_ovf_pending`` of each
partition a few cycles late, and fall after software clears the ``OVF`` bits
through ``PART_CLEAR``.

9. Resets
=========

9.1 Core reset
--------------

While the core domain is in reset, each partition holds ``bank_cmd_valid``,
``llc_req_ready``, ``llc_rsp_valid`` and its ``evt_`` outputs at 0, sends no
refresh and no patrol command, and drops ECC reports. ``ctl_slot`` is 0, the
fast-row counts are 16,384 and the UE log is empty. The AXI4-Lite slave keeps
working, with the accesses listed in section 9.4. eDRAM contents are not
retained across a core reset.

An assertion in mid-traffic drops the demand queue, the reads in flight
(their responses are not sent), the reports in the update pipeline (no
commit and no log entry) and the patrol word in progress. A register access
in flight gets SLVERR. ``llc_req_ready`` is 0 from the cycle after the one
in which ``rst_core_n`` is first 0 at the partition pin, which is the
partition's first cycle in reset, so no request is accepted in that cycle.

After the reset, with cycle 1 the first cycle after it at the partition pins:

* ECC reports are taken from cycle 2, and ``llc_req_ready`` is 1 from
  cycle 3. At the top, the LLC may treat a partition as out of reset from the
  first cycle in which its ``llc_req_ready`` is 1.
* The reset sweep writes all rows to 1x in cycles 1 to 128, and
  ``SWEEP_DONE`` is 1 no later than cycle 136. Until then all rows are
  treated as 1x, reports append log entries and reach the UE capture, and
  ``CM_DATA`` accesses get an error.
* The walkers load their position from ``ctl_slot`` in cycle 16. Refresh
  therefore restarts from the current slot.
* ``ctl_slot`` takes the first valid sample of the time base, or keeps the
  paced count if pacing has already moved it (section 9.3).
* Patrol is off and the registers have their reset values.

9.2 Configuration reset
-----------------------

While ``rst_cfg_n`` is asserted, the slave accepts nothing and holds
``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``,
``cfg_rvalid`` and ``cfg_irq`` at 0. ``PACE_PERIOD``, ``IRQ_STATUS`` and
``IRQ_ENABLE`` take their reset values, and the new ``PACE_PERIOD`` is used at
once if the core side is pacing, with the fraction already paced kept
(section 8.3). ``BASE_INTERVAL``, the partition registers,
the class map, the UE log and the fast-row counts are unchanged, and
``ue_log`` keeps fetching. An entry pushed while ``IRQ_STATUS`` is in reset
does not set bit 0, so software reads ``UE_LOG_STATUS`` after a configuration
reset.

An access that had reached the core side when the reset was asserted
completes there and its response is dropped. One that had not is dropped.
The master cannot tell the two apart, so a write without a response may or
may not have taken effect. A ``BASE_INTERVAL`` write interrupted by the reset
takes effect with its value or not at all, because the data it offers to
the ``clk_ref`` domain is not reset.

An access offered in the first cycle after the pin is released waits until
the slave leaves reset (2 to 4 ``clk_cfg`` cycles), and is then served
normally. A partition access may wait further, up to 64 core cycles, for a
request still in flight from before the reset.

9.3 Time-base reset
-------------------

While ``rst_ref_n`` is asserted, the time base is stopped at slot 0,
``BASE_INTERVAL`` is 6400, and the core side paces ``ctl_slot`` from
``clk_core`` (``TIMEBASE_STATUS`` bit 17 is 1), so refresh continues. An
access to ``BASE_INTERVAL`` while the time base is in reset, or in progress
when it enters reset, gets SLVERR and does not hang. The other ports and
registers work as usual.

After the release the time base counts from slot 0. The core side keeps
pacing until the restart handshake has completed, then follows the restarted
count from its current value, and ``ctl_slot`` does not jump. This holds also
when ``rst_ref_n`` is released after ``rst_core_n``. An access to
``BASE_INTERVAL`` in the first cycles after the release may still get SLVERR,
and one accepted 32 ``clk_ref`` cycles (320 ns) or more after the release is
served.

9.4 Register access during each reset
-------------------------------------

The answer to an access while each reset is asserted is listed below.

=========================================== ========== ============ =========
Target                                      rst_core_n rst_cfg_n    rst_ref_n
=========================================== ========== ============ =========
TOP_ID, PACE_PERIOD, IRQ_STATUS, IRQ_ENABLE Served     Not accepted Served
BASE_INTERVAL                               Served     Not accepted SLVERR
Core-domain top registers                   SLVERR     Not accepted Served
Partition registers                         SLVERR     Not accepted Served
=========================================== ========== ============ =========

The core-domain top registers are ``TIMEBASE_STATUS``, ``UE_LOG_STATUS``,
``UE_LOG_POP``, ``UE_LOG_HEAD``, ``FAST_COUNT`` and ``UE_COUNT``.

The answer to an access offered in the first cycle after each reset pin is
released is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset released
     - First access
   * - ``rst_core_n``
     - Core-domain and partition targets get SLVERR until the core domain
       has left reset, at most 4 ``clk_core`` cycles after the pin, and are
       served from then on. ``CM_DATA`` gets SLVERR until ``SWEEP_DONE``.
       Other targets are served.
   * - ``rst_cfg_n``
     - Waits for the ready signals, at most 4 ``clk_cfg`` cycles, and is
       then served.
   * - ``rst_ref_n``
     - ``BASE_INTERVAL`` may get SLVERR for up to 32 ``clk_ref`` cycles.
       Other targets are served.

10. Requests that meet
======================

10.1 Demand and patrol on one eDRAM word
----------------------------------------

The outcomes on one eDRAM word (sub-bank, row and column) are listed below.
A partition sends one command per cycle, so the order of its commands at
the pins is total. The hold window of a patrol word runs from its read
command to its write-back, or to the end of its check when no write-back is
needed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Order of commands at the pins
     - Outcome
   * - Demand write, then patrol read
     - The patrol checks the demand data.
   * - Patrol read, then demand write, before the write-back
     - The write-back is cancelled and does not appear. The correction
       report is still made (row to 1x, log entry with source 1).
   * - Patrol read, write-back, then demand write
     - Both writes appear, and the demand data is written last.
   * - Demand write and write-back both waiting in one cycle
     - One of them is sent. If the demand write goes first, the
       write-back is cancelled. Either way the word ends with the demand
       data.
   * - Patrol read, then demand read, before the write-back
     - The demand read returns the word as stored, uncorrected. It is not
       delayed.
   * - Patrol read, write-back, then demand read
     - The demand read returns the corrected word.
   * - Patrol read of a word with an uncorrectable half
     - No write-back. A demand write in the hold window has nothing to
       cancel.
   * - Demand write to another column of the patrol row
     - Not affected, and the write-back is sent.
   * - Two demand requests to one word
     - Sent in acceptance order. A read returns the data of the earlier
       writes.

10.2 Reports on one class-map word
----------------------------------

Two reports whose rows lie in one class-map word are both honoured at any
distance, and each commits 5 cycles after it enters the pipeline. The
outcomes for an LLC report in cycle ``a`` followed by a second report to the
same word are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Second report
     - First commit
     - Second commit
     - Word after the second commit
   * - LLC, cycle a + 1
     - a + 5
     - a + 6
     - Both rows at 1x
   * - LLC, cycle a + 2
     - a + 5
     - a + 7
     - Both rows at 1x
   * - LLC, cycle a + 3
     - a + 5
     - a + 8
     - Both rows at 1x
   * - LLC, cycle a + 4
     - a + 5
     - a + 9
     - Both rows at 1x
   * - LLC, cycle a + 5
     - a + 5
     - a + 10
     - Both rows at 1x
   * - LLC, cycle a + 6 or later
     - a + 5
     - 5 cycles after its arrival
     - Both rows at 1x
   * - Patrol, offered in cycle a
     - a + 5
     - 5 cycles after the first cycle from a + 1 on with no LLC report
     - Both rows at 1x

The same holds when other reports, to the same or other words of the
sub-bank, arrive in between. When both reports name the same row, the second
commit changes nothing and sends no ``evt_fast_delta``. Each correction report
appends one log entry in its commit cycle, and the entries follow commit
order. The two halves of one patrol word give two reports, half 0 first.
While LLC reports arrive in each cycle, a waiting patrol report waits with
them, and no bound is given for that wait.

10.3 Reports and software class-map accesses
--------------------------------------------

Software accesses enter the update pipeline below reports. A report that
arrives while a software access waits therefore goes first. The partition
remembers the half word that software last read through ``CM_DATA`` with an
OKAY response. A write to that half word is refused with an error, and changes
nothing, when a report (correction or fatal) has committed to the half word
since the read committed, or an overflow of its sub-bank has occurred since
then. A write to any other half word is taken as a profile load. The outcomes
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Order of commits
     - Outcome
   * - Report, then software read
     - The read shows the row at 1x.
   * - Software read, report, then software write of the same half word
     - The write gets SLVERR and changes nothing. The row stays 1x.
   * - Software read, software write, then report
     - The write takes effect, and then the report sets its row to 1x.
   * - Report to the other half of the word, between read and write
     - The write is accepted. It changes only the half word it names, and
       the other half keeps its 1x row.
   * - Report, then write of a half word not last read
     - The write is a profile load and is accepted. The row takes the
       written class.
   * - Software read, overflow of the sub-bank, then write
     - The write gets SLVERR.
   * - Software access during the reset sweep or the overflow sweep of its
       sub-bank
     - SLVERR, nothing changes.
   * - Software access while reports hold the pipeline for 32 cycles
     - SLVERR, nothing changes.

A software write commits like a report. Walkers see it from the next cycle, and
it sends ``evt_fast_delta`` when it changes the number of 1x rows. A core reset
forgets the half word last read.

10.4 Reports and sweeps
-----------------------

The reset sweep follows each core reset (section 9.1). Reports that arrive
during it append their log entries and reach the UE capture, but change no
class, because all rows are at 1x already. No ``evt_fast_delta`` is sent for
the reset sweep or for these reports.

When a commit finds the dirty buffer of its sub-bank full, the sub-bank's
overflow flag is set in that cycle and its overflow sweep starts. The
outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome
   * - Overflow cycle
     - All rows of the sub-bank are treated as 1x by the walkers and by
       ``CM_DATA`` reads already in the pipeline. The commit that found the
       buffer full is dropped and sends no ``evt_fast_delta``.
       ``PART_STATUS.OVF[s]`` and ``evt_ovf_pending`` are set. A correction
       report whose commit the overflow drops still appends its log entry.
   * - Reports to the sub-bank during the sweep
     - Taken as usual, with their log entries and UE capture. The row is 1x
       through the flag and stays 1x after the sweep.
   * - Sweep commits
     - Each of the 128 words is written as all 1x at the lowest priority,
       with ``evt_fast_delta`` for the rows it changes. The sweep takes at
       least 256 cycles ("Friarbird-RSC specification", section 7.3) and longer under
       report traffic.
   * - End of the sweep
     - The flag is cleared. All rows of the sub-bank are 1x in the class map
       and ``FAST_COUNT`` includes them. ``OVF[s]`` and ``evt_ovf_pending``
       stay set until cleared through ``PART_CLEAR``.
   * - Software access to the sub-bank during the sweep
     - SLVERR. A ``CM_DATA`` write that has not committed when its sub-bank
       overflows gets SLVERR and changes nothing, and a read returns all 1x
       or gets SLVERR.
   * - ``PART_CLEAR`` and a new overflow of the sub-bank in one cycle
     - ``OVF[s]`` stays set.

The class-update latency of 5 cycles holds through an overflow, because the
row is treated as 1x from the overflow cycle on. The other sub-banks of the
partition are not affected.

10.5 Correction log writes and reads
------------------------------------

A log read waits for a cycle with no log write. It returns the entry as it
stands after the writes of earlier cycles. A read of the entry being written
in the cycle of the request therefore returns the new entry. The outcomes are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - ``LOG[i]`` requested in a cycle that writes entry ``i``
     - The read is served in a later cycle and returns the new entry.
   * - Log writes in each cycle for 32 cycles
     - The read gets an error (SLVERR).
   * - ``LOG_WPTR`` or ``CORR_COUNT`` read in a cycle with a log write
     - Returns the value before that write.
   * - Entry overwritten between a ``LOG_WPTR`` read and the entry read
     - The new entry is returned. The order is free, and software detects
       it by reading ``CORR_COUNT`` before and after.

10.6 Register path: software, ``ue_log`` and timeout
----------------------------------------------------

Software accesses and ``ue_log`` fetches share the path to the partitions.
The outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Software access and a ``ue_log`` request waiting together
     - They take turns, one request on the path at a time. Which goes first
       is free, and a software access may fall between two steps of a fetch.
   * - Software reads ``UE_*`` registers during a fetch
     - Each read returns the capture as it stands. The order is free.
   * - Software writes ``UE_CLEAR`` before the fetch reads the capture
     - The details do not reach the UE log. ``UE_TOTAL`` still counts the
       error, and ``UE_COUNT[p]`` catches up at the next fetch.
   * - Software writes ``UE_CLEAR`` after the fetch's ``UE_STATUS`` read and
       before the fetch's own ``UE_CLEAR``
     - The fetch ends without an entry and without its ``UE_CLEAR``, and a
       new fetch starts while ``evt_ue_pending`` is 1. An error captured
       after the software write gets its own entry.
   * - Fetch finds ``UE_STATUS`` valid at 0 (a stale pending level)
     - No entry is pushed.
   * - No response within 64 cycles
     - SLVERR, and the path is free for the next request.
   * - Response that arrives after the timeout
     - Dropped, because the next request carries the next tag. It has no
       effect on any later access.

While the partitions answer within 32 cycles, a late response does not
arise, and the timeout only guards against a fault.

10.7 Two UEs in one partition
-----------------------------

The outcomes of two fatal reports in one partition before the top has
fetched the first are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Second report while the capture holds the first
     - The capture keeps the first. ``UE_TOTAL`` counts both. The fetch
       pushes one entry for the first, and ``UE_COUNT[p]`` shows both.
   * - Second report after the fetch's ``UE_CLEAR``
     - It is captured, ``evt_ue_pending`` rises again, and a second fetch
       pushes its entry.
   * - Second report in the cycle in which ``UE_CLEAR`` takes effect
     - It is captured, as in the row above.
   * - Reports in two partitions
     - Each capture is fetched. The order of their entries in the UE log is
       free.
   * - UE log full at a push
     - The entry is lost and ``IRQ_STATUS[1]`` is set. ``UE_COUNT[p]`` is
       still updated.

10.8 Status bits set and cleared in one cycle
---------------------------------------------

When a status bit is set and cleared in the same cycle, it stays set. This
holds for ``IRQ_STATUS`` bits 0 and 1, ``PART_STATUS.OVF`` and the UE
capture. A ``UE_LOG_POP`` and a push in the same cycle both take effect.
