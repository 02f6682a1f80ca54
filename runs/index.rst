.. ============================================================================
.. index.rst : table of implementation runs
.. ============================================================================

====================
Implementation runs
====================

Every run that decided something is listed below, with its record. Slack
is at the slow corner, after global placement with ideal clocks up to R03
and from the sign-off run where the stage says so; hold is at the fast
corner from R04 on. Area is the synthesized cell area with macros up to
R03 and the placed cell area from R04 on. Overflow and DRC are blank until a
run reaches global or detailed routing.

===== ======== ======= =============== ========== =========== ========= ======== ===== ============ ====================
Run   Level    Commit  Stage reached   WNS (ps)   TNS (ps)    Hold (ps) Overflow DRC   Area (um2)   Record
===== ======== ======= =============== ========== =========== ========= ======== ===== ============ ====================
R01a  rsc_part --      synthesis       --         --          --        --       --    5,763.8      r01_first_synthesis
R01b  rsc_part --      synthesis       --         --          --        --       --    5,450        r01_first_synthesis
R02A  rsc_part --      global place    -30.1      -1,094.7    +11.3     --       --    5,450        r02_part_placement
R02B  rsc_part --      global place    -25.2      -106.9      +11.5     --       --    5,547.7      r02_part_placement
R02C  rsc_part c74d473 global place    -64.0      -792.4      +11.3     --       --    5,555.4      r02_part_placement
R02D  rsc_part 760df21 global place    +40.2      0           +11.4     --       --    5,489.6      r02_part_placement
R03A  rsc_top  --      global place    +14.9      0           +41.2     --       --    --           r03_top_placement
R03B  rsc_top  760df21 global place    +5.1       0           +40.7     --       --    --           r03_top_placement
R04A  rsc_part --      clock tree      +4.9       0           -2.9      --       --    --           r04_part_route
R04B  rsc_part 126c255 sign-off        +22.9      0           +3.9      0        0     5,017.6      r04_part_route
R04C  rsc_part 91d9538 sign-off (ECO)  +22.6      0           +4.7      0        0     5,020.7      r04_part_route
R05A  rsc_top  --      global route    --         --          --        246      --    --           r05_top_route
R05B  rsc_top  --      clock tree      -681.4     --          -53.0     --       --    --           r05_top_route
R05C  rsc_top  126c255 global route    -522.7     -9,293      +5.6      0        --    --           r05_top_route
R05D  rsc_top  e3212cb sign-off        -521.4     -16,220     -217.6    0        0     --           r05_top_route
R06A  rsc_part --      clock tree      --         --          --        --       --    --           r06_part_rebuild
R06B  rsc_part --      sign-off (base) +23.8      0           -5.0      0        0     4,785.1      r06_part_rebuild
R07A  rsc_top  --      clock tree      --         --          --        --       --    --           r07_top_route
R07B  rsc_top  --      detailed route  -2.7       --          --        0        0     --           r07_top_route
R08A  rsc_part --      ECO routing     --         --          --        --       --    --           r08_closure
R08B  rsc_part 0f77a40 sign-off (ECO)  +21.2      0           +5.5      0        0     4,800        r08_closure
R08C  rsc_top  0f77a40 sign-off (ECO)  +15.1      0           -120.0    0        0     2,720.6      r08_closure
R09A  rsc_part --      clock tree      --         --          --        --       --    --           r09_closure
R09X  rsc_top  --      detailed route  --         --          -12.4     0        0     --           r09_closure
R09B  rsc_part 8d76798 sign-off (ECO)  +8.1       0           +5.1      0        0     4,782.8      r09_closure
R09C  rsc_top  bc1ec3c sign-off (ECO)  +18.2      0           +3.0      0        0     2,716.8      r09_closure
R09D  rsc_top  720de05 sign-off, part  pass       0           pass      0        --    --           r09_closure
R10   rsc_top  af762ec sign-off, part  +13.6      0           -3.8      0        --    --           r10_closure
R10P  rsc_part f9b929d sign-off (ECO)  +1.4       0           +5.2      0        0     4,857.6      r10_closure
R11   rsc_top  f9b929d sign-off (ECO)  +37.1      0           -11.9     0        0     2,601.3      r10_closure
R12   rsc_top  8fccae3 sign-off (ECO)  +39.4      0           +3.1      0        0     2,604.1      r12_hold_round
R13   rsc_top  b928a8a sign-off (ECO)  +39.4      0           +3.2      0        0     2,605.2      r12_hold_round
RL1P  rsc_part 6a3b569 release         +1.4       0           +5.2      0        0     4,857.6      r12_hold_round
RL1T  rsc_top  6a3b569 release         +39.4      0           +3.2      0        0     2,605.2      r12_hold_round
V1    both     0b5bffe views           --         --          --        --       --    --           r14_timing_views
V2    both     31cfd48 sign-off, views --         --          --        --       --    --           r14_timing_views
RL2P  rsc_part 31cfd48 release         +1.4       0           +5.2      0        0     4,857.6      r14_timing_views
RL3P  rsc_part 110dbb8 release         +1.4       0           +5.2      0        0     4,857.6      r14_timing_views
RL3T  rsc_top  110dbb8 release         +39.4      0           +3.2      0        0     2,605.2      r14_timing_views
B11P  rsc_part 3178921 ECO (rebuild)   --         --          --        --       --    4,857.6      r15_recovery
B11T  rsc_top  3178921 ECO (rebuild)   --         --          --        --       --    2,605.2      r15_recovery
X0-10 rsc_part --      clock tree      --         --          --        --       --    --           r15_recovery
R15A  rsc_part d82d1be detailed route  --         --          --        --       --    4,613.2      r15_recovery
R15B  rsc_part b054de8 global route    --         --          --        --       --    4,608.5      r15_recovery
R15C  rsc_part b7ad103 sign-off (ECO)  +1.6       0           +7.2      --       0     4,588.3      r15_recovery
R15D  rsc_part 7333885 sign-off (ECO)  +3.3       0           +4.7      0        0     4,547.3      r15_recovery
R15E  rsc_part a34c405 sign-off (ECO)  +0.5       0           +3.7      0        0     4,555.7      r15_recovery
T1    rsc_top  7333885 sign-off (ECO)  +39.6      0           +10.2     0        0     2,641.3      r15_recovery
T2    rsc_top  f48fbfb sign-off (ECO)  +38.9      0           +5.8      0        0     2,537.8      r15_recovery
B12P  rsc_part 5d3741b sign-off (ECO)  +0.1       0           +4.1      0        0     4,556.5      r15_recovery
B12T  rsc_top  5d3741b sign-off (ECO)  +41.7      0           +6.0      0        0     2,588.3      r15_recovery
B13P  rsc_part 38c9c4d sign-off (ECO)  +7.0       0           +5.0      0        0     4,570.6      r15_recovery
B13T  rsc_top  38c9c4d detailed route   --         --          --        --       --    --           r15_recovery
B14P  rsc_part 4597d63 sign-off (ECO)  +7.0       0           +2.2      0        0     4,552.1      r15_recovery
B14T  rsc_top  4597d63 sign-off (ECO)  +52.3      0           +4.9      0        0     2,580.6      r15_recovery
RL4P  rsc_part 4597d63 release         +7.0       0           +2.2      0        0     4,552.1      r15_recovery
RL4T  rsc_top  1d9a1df release         +52.3      0           +4.9      0        0     2,580.6      r15_recovery
B15P  rsc_part c2b7310 sign-off (ECO)  +13.6      0           +1.1      0        0     4,540.0      r16_reset_and_views
B15T  rsc_top  c2b7310 sign-off (ECO)  +66.7      0           +5.8      0        0     2,534.3      r16_reset_and_views
RL5P  rsc_part c2b7310 release         +13.6      0           +1.1      0        0     4,540.0      r16_reset_and_views
===== ======== ======= =============== ========== =========== ========= ======== ===== ============ ====================

The grid of the top was sized on run R07A's placement (r07_top_power_grid).
Run R07B's slack is the flow's after repair at global routing. Run R08C's
hold figure is the shift mode's at the fast corner; func hold passes at every corner.
Run R09X's hold figure is shift's at the fast corner in the flow's own
extraction, before any ECO. Run R09D is a sign-off of the layout and
timing checks only, whose DRC had not finished when it was recorded.
Run R10 is a sign-off that was stopped before DRC and the mutants had
ended; its other checks ran in full.
Runs RL1P and RL1T are ``signoff run --release`` of release 1.0 on the
databases of R10P and R13; both gave SIGNOFF PASS.
Runs B11P and B11T rebuild release 1.1 for its instance count, with no
sign-off run of their own; their areas equal R10P's and R13's. Runs X0 to
X10 are the clock-tree step alone, with the hold buffers and latencies in
their record, and R15A and R15B were stopped before sign-off; the
area of R15A is that of its routed database and of R15B that at global
routing. R15C's sign-off failed on its clock check, which could not read
its offset entry, and on the rebuilt and record checks. R15D, R15E and T1
failed only the rebuilt and record checks, each with an offset entry in
an uncommitted copy of the partition's configuration; flat timing of T1
on R15D missed setup at SS by 4.1 ps. T2 is the top on R15E with the
margins derived from flat timing; its sign-off failed only the record
check and the levels check (R15E's own report was a failure for want of
built views when it ran), and flat timing of T2 on R15E passes.
B12P and B12T are make signoff from a clean checkout of the release
candidate: both gave SIGNOFF PASS with --record (recorded on the branch
``r12``), and flat timing of the pair missed setup at SS by 4.4 ps.
B13P is make signoff from a clean checkout of 38c9c4d on a new build
machine, and B13T, its top, was stopped in detailed routing. B14P is make
signoff at 4597d63 in the same build, where the partition's stages up to
routing were up to date and its ECO stage ran again; B14T is its top.
Both gave SIGNOFF PASS with --record, and flat timing of the pair passes.
RL4P and RL4T are ``signoff run --release`` of the partition and the top on
B14P's and B14T's databases; both gave SIGNOFF PASS.
The commits of B12P, B12T, B13P, B13T, B14P, B14T and RL4P (5d3741b,
38c9c4d and 4597d63) were made on a branch that did not land, so they are
not in the repository, and no document cites those runs for the current
design. B15P and B15T are one ``make signoff`` from a clean checkout, whose
every step ran on the files of c2b7310 (r16_reset_and_views, section 4),
with the RTL mends of that record; both gave SIGNOFF PASS with --record.
RL5P is ``signoff run --release`` of the partition on B15P's database,
with B15's views and recorded figures in the work area; it gave SIGNOFF
PASS.
Runs V1 and V2 write the views of release 1.1 from the same databases; V2
is make signoff's part after the ECO stages, in the build that make
signoff made from a clean checkout of 3566b8d. Runs RL2P, RL3P and RL3T
are ``signoff run --release`` of release 1.1; RL2T, at 31cfd48, was
stopped when V2 found the order of the top views' timing groups unstable.
