Release 1.1: shared buckets freed (C1, G1, P1 to P14, E12 to E14, L1, R16 to R20)
==================================================================================

Release 1.0 (commit e91b11a, release run R14) left case M3 of the design
review partly open. A bucket that DELETEs emptied while other rows pointed
at it stayed allocated, and so did a bucket above such rows that held a
covering copy, because no DELETE reached it. A control plane that churns
routes could drain the free list that way. Release 1.1 changes the update
engine for it. The review finding is the reason for changing the frozen RTL.

Rule and cost
-------------

A DELETE now releases its row from the bucket when no entry of the bucket,
besides the route's own, lies under the row or covers it. The row's
pointer is cleared, the node count falls by one, and the bucket is freed at
0. The buckets above lose the covering copies and are released in turn when
that empties them, as release 1.0 did for buckets with one row. A bucket
that stays with other rows answers the new status SHARED (code 6), and the
interface (Suevite-LPM interface, Shared buckets) tells the control plane
to release it from those rows with a DELETE through each. The engine cannot
find the other rows within the slots allowed, but the control plane issues
every NODE_COPY and knows them. The specification (Update engine, Changes
to the plan) gives the reason for this choice over a reclaim in idle
cycles.

The cost is one slot (bubble W, which writes the bucket without the route)
when the bucket was shared and held the route, so a DELETE takes at most 6
slots, 7 after waiting. Lookups keep one per cycle and a latency of 12
cycles. No unit of the lookup path changed (run U1 below).

Engine changes
--------------

Only ``rtl/lpm_engine.sv`` changed, and ``rtl/lpm_pkg.sv`` gained the
status code. The change is in the walk's NOT_FOUND decision, the choice
after DELETE_COUNT, the new write bubble before the freeing sequence, one
new register (``release_b``) and the chain's condition, which no longer asks
for one node above.

The release 1.1 testbench also found a fault of release 1.0. FREE_HOLD left
when the write bubble reached the capture stage, two edges before its
select pulse, so the read that followed took the write's pulse as its own
and rewrote the bucket above from the write's lanes. Release 1.0's chain (X2
then X3) has the same timing. FREE_HOLD now waits for the select pulse, which
adds two cycles of latency to those packets and no slot. With the old wait
in an otherwise current engine, three runs fail:

.. code-block:: text

   BENCH FAIL review edge 20014: lookup ... vrf 93 key c27188de381b74ef: seen lookup hit 0 ...
     allowed ... hit 1 length 24 next_hop 1392
   BENCH FAIL merges edge 19383: ... expected status OK ... bucket 11 occupancy 0, seen NOT_FOUND ... occupancy 2
   lpm_tb: churn: 248 of 256 buckets free after every route was deleted

Testbench (C1)
--------------

The bench follows the new rule in its reference model. New are the churn
run (``+test=churn``) and three directed sections of the review run: M3 case
two by NODE_COPY and by a merge, and M3 case three (a /5 covering copy
above two rows that share a bucket). The churn run inserts and deletes
random routes over 32 VRFs and all depths, with merges and with NODE_COPY
sharing that keeps the interface's rules, then deletes every route and
releases what the interface asks. It then counts the free buckets at the
ports alone: first routes into VRFs the churn never touched, then splits in
a probe structure on rows it never used, until the first NO_BUCKET.

==================================  ===========================================  =========================
Run                                 Release 1.0's RTL (e91b11a)                  Release 1.1's RTL
==================================  ===========================================  =========================
churn, free buckets at the end      246 of 256 (10 leaked), 524 failures         256 of 256
review, M3 case two, NODE_COPY      fails: DELETE vrf 105 /3 expects SHARED,     passes
                                    sees OK
review, M3 case two, merge          fails: DELETE /5 expects SHARED bucket 2,    passes
                                    sees OK
review, M3 case three               fails: DELETE /5 expects SHARED bucket 2,    passes
                                    sees OK
==================================  ===========================================  =========================

On release 1.0's RTL the sections also show the leak through the free-list
order: the next first route gets another bucket than the one the section
emptied. The first failing churn line on release 1.0's RTL is:

.. code-block:: text

   BENCH FAIL churn edge 66920: status of DELETE vrf 7 ... length 12: expected status SHARED ...
     bucket 33 occupancy 2, seen status OK ... bucket 33 occupancy 2

The sign-off command allows twelve bench runs, so the two random runs of
release 1.0 (seeds 1 and 2) are one run now. Each seed restarts with a reset
and its own seed, so the stimulus is the same as before, and the counts are
the sums of the two old runs. Other runs changed where the interface did:

- merges: the DELETE of a row's last route in a merged bucket expects SHARED
  with the entries the bucket keeps, where release 1.0 expected OK.
- reset: the DELETE that empties a bucket shared at random expects SHARED.
- review, DR4: routes leave the merged bucket from both ends in turn, and
  the node count stays 2.
- review, case c: a second route keeps the copied bucket shared, and the
  row is released by DELETE where release 1.0 used NODE_WRITE.
- review, M3 with siblings: the run releases the emptied buckets and expects
  every bucket back, where release 1.0 accepted them allocated.

The runs workload, inserts, splits, nodes, race, bad, random and sweep are
unchanged, and pass on release 1.0's RTL in Verilator.

======================================  ============  ============  ==========
Figure                                  Release 1.0   Release 1.1   Bar
======================================  ============  ============  ==========
Bench runs (Verilator, sign-off)        12 of 12      12 of 12
Bench runs, simulator, 30, 36, 42       12 of 12      12 of 12
Line coverage                           100 %         100 %
Branch coverage                         99.3 %        99.3 %
                                        (413 of 416)  (423 of 426)
Mutants, all modules                    29 of 30      29 of 30      85 %
Mutants, control                        20 of 20      20 of 20      70 %
Churn run, Verilator / simulator at 42  n/a           0.9 s / 17 s
======================================  ============  ============  ==========

The three branches not taken are the ``else`` arms of the engine's waits for
a busy free list. The surviving mutant is the same as in release 1.0 (a
capture clock gate held open), which the capture gate check of ``make
bench-size`` catches.

Protocol models
---------------

The packet model now has a control plane that shares buckets by NODE_COPY
under the interface's rules and releases them, and the check that every
bucket is free once every route is removed. The pipeline model has a
scenario in which a row releases a shared bucket (W, X1 and X2) with lookups
in flight. ``make model`` on the merged models:

================  ===========  ========  =======  ==============================================
Model             States       Check     Verdict  With release 1.0's rule
================  ===========  ========  =======  ==============================================
``lpm_packets``   11,753,477   217 s     pass     fails "every bucket is free once every route
                                                  is removed" (1,419,439 states, one thread)
``lpm_pipeline``  6,980,221    174 s     pass     fails only covers that need SHARED
================  ===========  ========  =======  ==============================================

Before the sharing rules were tightened, the packet model found a copy onto
a row that still pointed at a shared bucket bringing back a deleted covering
copy (Update protocol models, Findings). The interface now asks the control
plane to release a target's bucket before a copy. The pipeline model still
does not carry the chain X3 to X5.

Unit equivalence (U1)
---------------------

``make unit-equiv`` synthesizes each unit of release 1.0 and proves it
equal to the current RTL, unit by unit. In the tree of commit ef4b976, all
28 units other than the engine are proven equal in 70 s, with registers
paired one to one in every unit with one clock. The top with the engine held as a black box is proven equal
too (registers free, since the clock mux puts two clocks on it). The same
target on a copy with one operator of ``lpm_select`` changed ends
DIFFERENT for ``lpm_select``, ``lpm_respond`` and the top, and exits 2.

Layout
------

The change calls for a patch of the routed database, since that keeps the
interface to the top: the abstract's obstructions stay as handed off, and
the port paths and the clock tree change only where the patch and its ECO
touch them. Release 1.1's layout is that patch: the
functional patch (run P14) and a timing ECO on it (run E14), both routed
inside release 1.0's abstract, with ``FINAL_STAGE = 14_patch_eco``. The
first attempts at a patch did not close, and a full rebuild on release
1.0's floorplan (run L1) was signed off first (R16 to R18). Its abstract
differed from release 1.0's, so the patch was taken up again; L1 stays
buildable with ``FINAL_STAGE = 12_eco``.

====  ============  ==========================================================  ===============================================
Run   Commit        Layout                                                      Result
====  ============  ==========================================================  ===============================================
G1    993213c       Full rebuild, global routing inside release 1.0's           Congestion: 145,254 tracks over on 54,736 gcell
                    abstract obstructions (M2 to M6), M7 closed to signals      edges at first, 1,603 after 25 passes, stopped
P1    993213c       Patch (``make patch``): 801 cells copied, 268 swept,        42,610 router violations at first, 3,669 at the
                    routed inside the obstructions, M7 closed                   end, setup -286.3 ps, hold -80.5 ps
P2    993213c       Patch, routed below M7 without blockages                    432 router violations, setup -74.5 ps, new
                                                                                wires outside the obstructions on M3 to M6
P3    993213c       Patch, inside the obstructions, the pin strip left open     4,150 violations after 23 router passes, stopped
L1    2b19776       Full rebuild on release 1.0's floorplan                     0 router violations, setup +48.1 ps, hold
                                                                                +14.0 ps (the flow's own extraction)
P4    2abd014 and   M7 kept as the top layer, blockages on the obstructions'    37,754 router violations at first, spacing to
      changes       edges                                                       the blockages
P5    2abd014 and   Blockages grown across the tracks only                      17,000 at first, 549 after the first route,
      changes                                                                   2,379 at the end: line-end keep-out
P6    2abd014 and   Blockages grown across and along the tracks                 1 violation held through ten minutes of passes
      changes
P7    2abd014 and   Route stopped after five minutes, cells under what is       The mend round moved 0 cells: none stood under
      changes       left shifted                                                the violation
P8    2abd014 and   The drivers of its nets moved where no cell stands under    1 violation, setup -108.8 ps, TNS -1,140 ps,
      changes       a violation                                                 hold +37.0 / +14.8 ps, 82 wire pieces outside
                                                                                the abstract on 76 nets
P9    c7a8dc4       Blockages beside the wires that stay, not beside every      63 violations after the first route, 719 at the
                    obstruction                                                 end, setup -68.4 ps, hold -9.7 ps (FF)
P10   e771e6d       P8's blockages, then up to four containment rounds          0 violations; nets with wire outside 76, 25, 7,
                                                                                3, then 5 (27 pieces); setup -89.3 ps, 1,424 s
P11   e771e6d and   As P10, without the margins across the tracks               1,582 violations after the first route, 2,597
      a change                                                                  in containment round 2, stopped
P12   e771e6d       As P10, with six containment rounds                         0 violations, 8 pieces on 3 port nets in the
                                                                                open pin strip left, setup -84.6 ps, 1,425 s
E12   e771e6d       Timing ECO on P12 in the footprint                          144 cells changed, 0 violations after the first
                                                                                route, 38 in the containment rounds, 24 pieces
                                                                                on 6 nets left, setup -17.2 ps, 762 s
P13   bda21e3       The pin strip blocked but for the pins; a 30 ps setup       0 violations, 0 pieces after five containment
                    margin in the ECO                                           rounds, setup -93.8 ps, 1,182 s
E13   bda21e3       Timing ECO on P13                                           6 violations after the first route, then one
                                                                                M2 short held through eight mend rounds;
                                                                                stopped in containment round 2 (nets outside
                                                                                54, then 17)
P14   9f7ddb7       Cells under a marker move to open M2 and M3 tracks          0 violations after one mend round, 0 pieces
                                                                                after four containment rounds, setup -111.7 ps,
                                                                                hold +37.0 / +14.8 ps, 515 s
E14   9f7ddb7       Timing ECO on P14                                           133 cells changed, 0 violations, 0 pieces after
                                                                                three containment rounds, setup +18.5 ps, hold
                                                                                +37.0 / +14.8 ps, 169 s
====  ============  ==========================================================  ===============================================

Setup and hold are the flow's own extraction at SS (hold at SS and FF). P4
to P8 and P11 ran on working trees: P4 to P8 on commit 2abd014 with
uncommitted changes, whose kept parts went into commits c7a8dc4 and
e771e6d, and P11 on e771e6d with the margins across the tracks set to 0;
each row gives what the run changed. The figures of P4 to P12 and E12 were
read from the stage logs when the runs ended; those logs were on a machine
that has since been replaced and are not kept. The figures of P13 to E14
come from their stage logs (``build/pnr/13_patch.log`` and
``14_patch_eco.log`` of each run), which are not committed either; the
lines above quote them.

The patch stage finds the cone ends whose logic changed by proving each of
the 8,930 against release 1.0's synthesis. 35 stayed unproven (the engine's
state, status and request registers, the free list's pending occupancy and
step, eight response bits and the response clock gate), and their cones,
801 cells with the new register, were copied. 268 cells of release 1.0 that
then drove nothing were removed. After placement and repair the patch met
setup (+20.2 ps with the released parasitics in P14).

The abstract's obstructions show release 1.0's wires, bloated and merged.
A patch keeps them only if every new wire stays under them, and G1 showed
that a new placement cannot be routed so. The patch routes with a
footprint (``make patch``, flow/release.mk): blockages on M2 to M7 over all
of the die but release 1.0's obstructions and pin shapes, each grown by a
margin that passes the layer's spacing and line-end keep-out (P4 and P5
broke both without it, P11 without the margin across the tracks). M7 stays
the top layer, open only where release 1.0 drew M7 wire. A new wire can
still end inside a margin (82 pieces in P8), so after routing the stage
finds every wire piece outside the obstructions and pins, blocks the free
room around it and routes its net again, for up to six rounds. Blocking
beside the wires that stay instead left no room on the tracks that the
patch freed (P9), and leaving the pin strip at the west edge open left port
nets outside (P12).

The router's last violations inside the footprint did not clear by further
passes (P6), so each route stops after five minutes and the cells under
what is left move. A shift of a few sites served outside a footprint but
not inside it: in E13 one short on M2 stayed through all eight mend rounds
under two patch cells at x 126.3 to 127.4 um, where the footprint closed
M3 over all but 0.29 um of 124.79 to 128.38 um, since release 1.0 had no
M3 wire there. Inside a footprint the cells under a marker now
move to the nearest place, within 6 um, with M2 and M3 open above them
(P14). P14 and E14 then closed: 0 router violations and 0 wire pieces
outside the abstract. E14's repair aimed at a 30 ps setup margin, since
E12's routes in the footprint came 17.2 ps short of the repair's estimate,
and E14 ended at +18.5 ps.

``make views`` writes release 1.0's abstract again as the block's abstract,
and the layout's own shapes without bloat beside it, and fails unless each
of those shapes lies under an obstruction or pin of the abstract. On the
E14 build (``make abstract-check`` in the tree of commit 697ddb7):

.. code-block:: text

   abstract_check: drawn M1: 1037257 shapes, 0 pieces over 0.0000 um2 outside the candidate's obstructions and pins
   abstract_check: drawn M4: 91721 shapes, 0 pieces over 0.0000 um2 outside the candidate's obstructions and pins
   abstract_check: drawn M7: 11208 shapes, 0 pieces over 0.0000 um2 outside the candidate's obstructions and pins
   abstract_check: compared 202 pins (2 supply), 2082 pin shapes and 26031 obstructions
     against 202 pins and 26031 obstructions
   abstract_check: pass

M2, M3, M5 and M6 give the same line with 220,802, 149,947, 40,788 and
22,623 shapes. ``views/lpm.lef`` is byte for byte release 1.0's.

On L1 the same check failed on the obstructions alone (45,529 differences:
22,983 removed, 22,546 added); pins, pin shapes, supply pins, size and the
reserved-track obstructions were equal.

The E14 build passed the project's own checks (``make own-checks``: layers
and tracks, grid share M5 23.0 %, M6 15.7 %, M7 24.7 %, SLVT 5.3 %, scan
shift through 8 chains of 1,098 to 1,099 flops, and the four-state reset
check on the RTL and the routed netlist). ``make own-checks`` runs the
floorplan and scan check on this tree's own stitched placement; on release
1.0's stitched placement, which the patch keeps (``make check-floorplan
CHECK_DB=build/release-tree/e91b11a/build/pnr/5_stitch.odb``), it passed
too. ``make equiv`` proved this tree's stitched netlist, and with
``EQ_NETLIST=build/pnr/final.v`` the patched routed netlist, equal to the
RTL. ``make view-check`` (run V3) found the models within 1.13 ps of flat
timing at SS, 0.58 ps at TT and 0.63 ps at FF, and the hand-off constraints
within 0.5 ps of the block's own at every port. ``make arc-compare`` finds
359, 360 and 362 of the 362 arcs moved by more than 1 ps at SS, TT and FF,
most by 4 to 6 ps with the clock's insertion (Integration notes, Changes
from release 1.0).

Sign-off
--------

R16 is ``signoff run signoff/lpm.toml --record`` in the tree of commit
23ad401, on the L1 build, in 37 min 33 s::

    PASS  mutants      2 of 2 items passed
    drop/VDD pass 2.7717 % (at most 3), 19.4 mV at clkbuf_3_1__f__11897_ (229.338, 138.51)
    drop/VSS pass 2.633 % (at most 3), 18.4 mV at _54706_ (188.271, 100.98)
    SIGNOFF PASS lpm: 29 passed; not applicable: frozen, antenna, levels, faults, record

R17 is ``signoff run signoff/lpm.toml --release`` in the tree of commit
3174f77, which holds R16's record, on the same build, in 46 min 40 s::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lpm: 30 passed; not applicable: frozen, antenna, levels, faults

R17 measured every figure of R16 again to the last digit. Hold stays 8.7 ps
above the +5 ps that the block keeps for the top.

The review draws below added directed tests to the testbench, so the release
run was made again on the final tree. R18 is ``signoff run signoff/lpm.toml
--release`` in the tree of commit 80aa4a8, on the same build, in 40 min
46 s::

    PASS  bench        16 of 16 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 305 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lpm: 30 passed; not applicable: frozen, antenna, levels, faults

R18 repeats R16's figures, with mutants 29 of 30 and 20 of 20 and line
coverage at 100 %. R16 to R18 signed off the L1 build, which the patch
(E14) supersedes.

R19 is ``signoff run signoff/lpm.toml --record --out build/signoff-R19`` in
the tree of commit 697ddb7, on the E14 build (the patch of release 1.0's
routed layout), in about 28 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 351 s
    PASS  drc          3 of 3 items passed, 651 s
    PASS  slack        36 of 36 items passed, 824 s
    drop/VDD pass 2.6379 % (at most 3), 18.5 mV at clkbuf_leaf_23__11896_ (250.452, 152.01)
    drop/VSS pass 2.6899 % (at most 3), 18.8 mV at clkbuf_leaf_13__11896_ (152.28, 85.86)
    SIGNOFF PASS lpm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Mutants were 29 of 30 and 20 of 20, lines 100 % and branches 99.3 %, as in
R16, since the RTL and testbench are those of commit 80aa4a8. The drop maps
are ``ir_R19_VDD.png`` and ``ir_R19_VSS.png`` (``make ir-map IR_RUN=R19
IR_RUN_DIR=build/signoff-R19``).

R20 is ``signoff run signoff/lpm.toml --release --out build/signoff-R20``
in the tree of commit 35e1703, which holds R19's record, on the same build,
in 26 min 47 s (two DRC draws ran beside it)::

    PASS  bench        16 of 16 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 231 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lpm: 30 passed; not applicable: frozen, antenna, levels, faults

R20 measured R19's figures again, with the same drop on both rails and
mutants 29 of 30 and 20 of 20. Release 1.1 is the tree of commit 35e1703.
Commit 7014246 later changed how the mend finds the cells near a marker,
without changing what it finds: the patch and ECO, run again from that
tree, gave a final DEF with the same SHA-256 as the E14 build.

=========================  ========================  ========================  ========================
Figure                     Release 1.0 (R13)         L1 build (R16)            Release 1.1, E14 (R19)
=========================  ========================  ========================  ========================
Setup, func, SS, TT, FF    +29.2, +274.6, +333.7 ps  +66.0, +290.0, +347.9 ps  +41.3, +272.9, +333.0 ps
Hold, func, SS, TT, FF     +35.9, +22.0, +14.3 ps    +28.6, +19.1, +13.7 ps    +36.7, +22.4, +14.4 ps
Setup, shift, SS, TT, FF   +5,777.6, +6,457.3,       +6,439.9, +6,918.4,       +5,768.5, +6,450.7,
                           +6,841.0 ps               +7,189.2 ps               +6,837.2 ps
Hold, shift                as func                   as func                   as func
Static IR, VDD and VSS     2.64 %, 2.68 %            2.77 %, 2.63 %            2.64 %, 2.69 %
Power at the workload, TT  82.74 mW                  82.58 mW                  82.77 mW
Synthesized cells          36,241                    36,207                    36,207
Cell area                  6,639 um2                 6,656 um2                 6,693 um2
Wire length                613,684 um                612,379 um                622,658 um
Timed endpoints            50,377                    50,382                    50,382
Abstract against 1.0's     n/a                       45,529 differences        equal
=========================  ========================  ========================  ========================

On L1 the VDD drop rose by 0.13 points, and its worst point moved from a
clock leaf buffer north of the band to a clock buffer in the band (drop
maps ``ir_R16_VDD.png`` and ``ir_R16_VSS.png``, from ``make ir-map``). The
E14 build keeps release 1.0's grid and clock tree, and its drop and worst
points are release 1.0's within 0.01 points. Its setup at SS is 24.7 ps
below L1's and 12.1 ps above release 1.0's; its worst path runs from
``u_trie.l2_q_count[14]`` to the address of the level-three memory
``u_trie.u_l3_high_ram``.

Review draws (D1 to D8, T1 to T4)
---------------------------------

The sign-off command checks the layout's rules on a draw of 178 of the
die's 888 windows in each run, and its mutants are one draw.

On the E14 build, release 1.1's layout, four more DRC draws ran with seeds
105 to 108 (D5 to D8, ``signoff run signoff/lpm.toml --only drc --seed N
--out build/signoff-drc-N``), D5 and D6 beside R20 and D7 and D8 after it.
Each passed with 0 wires, vias or pins missing from the GDS, 0 cells that
differ, and no violation besides the markers of the rules that stock blocks
break too (281,834 to 296,230 a run), which the command does not judge. R20's
draw and D5 to D8 covered 404 of the 888 windows together (45.5 % of the
die; ``make drc-windows``), D5 to D8 alone 368 (41.4 %). The RTL and the
testbench are those of the L1 draws below, and the mutant draws ran again on
the release tree (35e1703) with ``--only design,bench,coverage,mutants``:
T3 with seed 201 caught 30 of 30 and control 20 of 20, T4 with seed 202
30 of 30 and control 19 of 20. T4's survivor is mutant 92 again (the merge
write's ``if (!free_busy)`` arm for the lanes' load command), which stays
listed below; the draws found nothing new.

Before, four DRC draws and two mutant draws ran on the L1 build, each alone
with its own ``--out``:

====  =========================================  ======  ==========================================
Run   Command                                    Seed    Result
====  =========================================  ======  ==========================================
D1    ``signoff run ... --only drc --seed 101``  101     pass, 0 violations (178 windows)
D2    ``--only drc --seed 102``                  102     pass, 0 violations (178 windows)
D3    ``--only drc --seed 103``                  103     pass, 0 violations (178 windows)
D4    ``--only drc --seed 104``                  104     pass, 0 violations (178 windows)
T1    ``--only mutants --seed 201``              201     29 of 30, control 19 of 20
T2    ``--only mutants --seed 202``              202     28 of 30, control 19 of 20
====  =========================================  ======  ==========================================

``make drc-windows`` places each window of a run on the die's grid of 37 by
24 windows. R17's draw and D1 to D4 covered 399 of the 888 windows together
(44.9 % of the die), and D1 to D4 alone 364 (41.0 %). The draws overlap, so
five runs cover less than half of the die. Every draw found no violation
besides the markers of the rules that stock blocks break too (274,634 to
288,338 a run), which the command does not judge.

The mutant draws left five survivors. Four get directed cases in the
testbench, and each case fails with its mutant applied by hand:

=======  ============================================  ==============================================
Mutant   Change                                        Directed case and its failure with the mutant
=======  ============================================  ==============================================
T1 #22   The room check of a level-three split         review, R2: a full bucket whose level-three
         candidate held true                           candidate fills every entry. ``INSERT vrf 86
                                                       expected FULL, seen OK split 1``
T1 #93   The merge search's upper sibling always       merges, DR7: a merge tried with no sibling
         found                                         above. ``DELETE vrf 26 expected merge 0
                                                       occupancy 7, seen merge 1 occupancy 11``
T2 #3    Bit 0 of the split depth held at 1            review, DR4: a shared level-three bucket split
                                                       at its own row. ``DELETE vrf 82 took 1 slot,
                                                       expected 2``
T2 #22   ``length < 12`` held true in the level-two    review, R1: a release keeps the routes under
         cover flags                                   its row in the bucket above. ``vrf 88 lookup
                                                       seen /26, expected /27``
=======  ============================================  ==============================================

The case R3 of the merges run (a partner bucket shared by a copy may not be
merged) also catches a mutant of draw T2 (#109, the partner's node count
check held true) that the review run's random stimulus had caught only by
chance. With the new cases, draw T1 catches 30 of 30 and 20 of 20, draw T2
30 of 30 and 19 of 20, and the default draw 29 of 30 and 20 of 20, with
line coverage at 100 % (``--only design,bench,coverage,mutants`` with each
seed on the merged testbench).

Mutant 92 of draw T2 survives: the merge write's ``if (!free_busy)`` arm is
never taken for the lanes' load command, which then keeps LOAD_MERGE through
the merge's last bubble. No test was written for it, because by reasoning it
cannot be seen at the ports: a lane load needs an engine read at the bucket
stage, the merge's last bubble only writes, and the next packet is taken
only after that bubble has passed and sets the load command anew. This was
not proven, and coverage shows the free list never busy at that point.
