Derivative lpm36 (X1 to X5, R22, R23)
=====================================

``lpm36`` is release 1.1's RTL at ``PREFIXES`` = 36 under its own top
(``rtl/lpm36.sv``, which sets the parameter on ``lpm``), with twelve bucket
memories and 17 memories in all. You build it with ``make LEVEL=lpm36``
into ``build/lpm36``, and ``lpm``'s build folder and figures do not move.
Each flow change below is keyed to the level in ``flow/settings.tcl``, so
``lpm`` keeps the flow that it was released with. Slack is in ps at SS from
the flow's own extraction unless a row names a sign-off run.

First synthesis and placement, X1
---------------------------------

X1 ran the release 1.1 flow unchanged at 36 prefixes (tree of commit
35e8b28). The synthesis gave 42,176 cells, 10,038 of them registers,
against the plan's 40,000 and the locked ceiling of 80,000::

    Note: [FLOW-040] 42176 cells, 10038 of them registers, area 44908.7; the clock of 943 ps is met with 1 ps to spare
    floorplan: cell area 6038.4 um2, macro area 39485.0 um2
    floorplan: core 390.042 x 243.810 um (1.60 to 1), die 394.362 x 248.130 um
    floorplan: west region 107.5 um, middle band 75.8 um
    floorplan: utilization 48.2% (cells, taps and macros over the core)

The die is 97,853 um2, under the locked 100,000 um2. The floorplan script
took the twelve bucket memories as three facing pairs in each row with no
change, and the outline is the plan's 395 um by 248 um.

The plan's watch path (design review, DV3) runs from the level-two count
registers into the level-three memory's address and enables. At placement
(ideal clock) it had +119.8 ps, with the count registers at the level-two
memory's address end (x 23 to 28 um, y 75 to 82 um), about 85 um south of
the level-three address pins. After the clock tree the worst path was the
root counts into the level-two address at +1.5 ps, through a hold delay
cell, and the routed layout closed at +23.1 ps, hold +14.8 ps at FF.

The flow's IR at placement, at the default activity of 0.05 and the
specification's memory power, read VDD 3.61% and VSS 4.79% at 116.6 mW. As
in ``lpm`` (run I4) that figure is a bound, since the cells read 27.5 mW
against the 5.6 mW of the workload. Sign-off's power check on the X1 layout
read 95.6 mW, and its activity was used for every later placement figure.

Counts at the level-three pins and port buffers, X2
---------------------------------------------------

X2 (the flow of commit 3b6c186) made two changes:

- The 32 level-two count registers are held in a placement region 21 um
  by 12 um between the level-three pair's address pins (x 20.9 to 41.9 um,
  y 155.5 to 167.5 um), so that the wire across the band falls into the
  level-two read cycle (design review, DV3).
- Each output ends in a ``BUFx4_ASAP7_75t_R`` placed at its pin, whose net
  to the pin is fixed before the clock tree, so hold repair puts its delay
  cells ahead of the buffer. In ``lpm`` a hold delay cell drives 48 outputs.

=============================================  ==========  ==========
Path at placement, ideal clock                 X1          X2
=============================================  ==========  ==========
Level-two read into the counts                 +286.1 ps   +160.4 ps
Counts into the level-three address            +119.8 ps   +150.1 ps
Setup after the clock tree and repair          +1.5 ps     +35.3 ps
Routed setup / hold at FF                      +23.1 ps    +25.0 ps / +14.9 ps
=============================================  ==========  ==========

``make check-outputs`` passes on X2 and fails on ``lpm``'s released layout
(55 outputs, each driven by a hold delay cell or far from its pin), which is
the check's bad input.

The IR of X2, with the activity of X1's sign-off power check, showed the
grid short on VSS:

=====================  ======  ======  =============================================
Stage                  VDD     VSS     Worst point
=====================  ======  ======  =============================================
Placement              2.21%   2.86%   VSS at ``g_ram[10].u_gate_held`` (309.7, 99.4)
Routed                 2.49%   3.04%   VSS at (246.0, 119.9), over the limit
=====================  ======  ======  =============================================

The cells in the edge rows already read 9.2 mV on VSS and 4.9 mV on VDD.
The feed current runs on the one-track M7 straps from the die edge until
it reaches an M6 strap of its own supply, and the edge rows read about
1.5 mV for each um of that run on both rails. The grid's regular M6
pattern (5.4 um pitch per supply) starts at the south core edge, so where
it ends at the north edge follows the core height:

======  ====================  ====================
Block   VDD, south / north    VSS, south / north
======  ====================  ====================
lpm     3.39 / 6.47 um        6.14 / 3.72 um
lpm36   3.39 / 2.27 um        6.14 / 5.03 um
======  ====================  ====================

In ``lpm`` each rail has one short run, and the two rails read within
0.05 points of each other. In ``lpm36`` the 18 um of added height left VSS
with a long run at both edges. The plan's column estimate (design review,
DV1) of about 2.7% holds for VDD (2.49% routed) and missed this.

VSS straps by the feed edges, X3 and X4
---------------------------------------

X3 adds one VSS strap on M6 near each of the north and south core edges
(commit 9f05f06). The first VSS strap now lies 2.22 um from the south die
edge and 3.30 um from the north, and VDD's stay at 3.39 and 2.27 um. Wider
M5 straps and more M3 straps, the other levers of the design review (DV2),
were not needed. At placement, with the same activity:

=====================  ======  ======
Run                    VDD     VSS
=====================  ======  ======
X2                     2.21%   2.86%
X3                     2.26%   2.12%
=====================  ======  ======

X4 is the whole flow of the same commit into ``build/lpm36``, with the views
and own checks. Its figures:

=============================================  ==============================
Figure                                         X4
=============================================  ==============================
Routed setup SS / hold FF (flow)               +58.4 ps / +14.1 ps
Logic cells, SLVT share                        53,451, 12.2%
Placed instances without fill                  63,028
Fill cells                                     1,433,827
Grid share M5 / M6 / M7                        23.3% / 16.2% / 24.7%
Scan chains                                    8 of 1,254 to 1,255 flops
Router violations                              0
=============================================  ==============================

The 63,028 placed instances are 3% over the design review's estimate of
about 61,000 (DV4): 53,451 logic cells against the estimated 50,400, and
9,560 taps and end caps against 10,300, with the 17 memories.

The own checks all passed on X4: layers and reserved tracks, grid share,
floorplan and scan, SLVT share, scan shift through all eight chains (0
mismatches), the four-state reset check on the RTL and the routed netlist,
and the output check (58 outputs, each a ``BUFx4_ASAP7_75t_R`` at its pin).
``make LEVEL=lpm36 equiv EQ_NETLIST=build/lpm36/pnr/final.v`` proved the
routed netlist equal to the RTL in 10 s. The view check passed at SS, TT and
FF, within 0.5 ps of flat timing for the hand-off constraints and within
5 ps for the models.

``make own-checks-negative`` now also runs the output check on both
layouts: it passes on ``lpm36``'s and fails on ``lpm``'s with
``check_outputs: FAIL, 55 outputs``. On the X5 and E14 builds the suite
passed 23 of 23 cases, and its view cases 22 of 22, in 150 s.

Rebuild on a new machine, X5
----------------------------

The build folder of X4 was lost with its machine, so X5 rebuilt ``lpm36``
from synthesis with ``make LEVEL=lpm36 final gds`` in the tree of commit
c401f6e, whose flow and RTL are those of X4 (the later commits change the
testbench and CI only). It took 429 s on 4 threads. Every figure of the
flow's log equals X4's, from the 42,176 cells of synthesis to the final
1,496,855 instances, and ``make LEVEL=lpm36 views`` wrote a LEF and three
Liberty models equal to the committed ones. The final DEF's SHA-256 is
6f0d3289...c51cb1. X5 is the layout that R22 and R23 signed off.

==================================================  ==============================
Check on X5                                         Result
==================================================  ==============================
``make LEVEL=lpm36 own-checks``                     all pass, 126 s
``make LEVEL=lpm36 equiv EQ_NETLIST=.../final.v``   equivalent, 21 s
``make LEVEL=lpm36 view-check``                     pass; models within 1.22 ps
                                                    (SS), 0.50 (TT), 0.68 (FF)
Scan shift                                          8 chains, 0 mismatches
Output check                                        58 ``BUFx4_ASAP7_75t_R``
==================================================  ==============================

The level-two count paths of X5 at SS with the flow's extraction (``make
LEVEL=lpm36 count-paths``):

.. code-block:: text

   count_paths: level-two counts, path to them: setup slack 162.2 ps from
     u_lpm.u_trie.u_l2_ram.u_macro/rd_out[17] to u_lpm.u_trie.l2_q_count[10]$_DFF_P_/D
   count_paths: level-two counts, path from them: setup slack 86.1 ps from
     u_lpm.u_trie.l2_q_count[10]$_DFF_P_/QN to u_lpm.u_trie.u_l3_high_ram.u_macro/addr_in[7]

The path that ``lpm`` signs off at +41.3 ps thus has +86.1 ps here, and it
is no longer the worst path of the block.

Sign-off, R22 and R23
---------------------

R22 is ``signoff run signoff/lpm36.toml --record`` on X5 (tree of commit
c401f6e, with documents being edited) and wrote ``lpm36``'s rows of
``runs/signoff.csv``. It took 57 minutes with ``-j 8``, most of it in the
routing check:

.. code-block:: text

   SIGNOFF PASS lpm36: 29 passed; not applicable: frozen, antenna, levels, faults, record

==========================================  ===============================================
Figure                                      R22
==========================================  ===============================================
Setup, func, SS / TT / FF                   +78.2 / +269.4 / +331.9 ps
Setup, shift, SS / TT / FF                  +6,437.1 / +6,920.4 / +7,196.5 ps
Hold, SS / TT / FF                          +33.1 / +20.6 / +13.6 ps
Static IR drop, VDD / VSS                   2.47% (17.3 mV) / 2.43% (17.0 mV)
Power at the workload, TT                   95.4 mW, 87.3 mW of it in the memories
Clock skew at the port registers, SS        20.5 ps (limit 47.2 ps)
Cells at synthesis, sign-off's count        42,159 (41,873 without buffers and ties)
Mutants caught, all / control               29 of 30 / 19 of 20
Line / branch coverage                      100% / 99.3%
Router, DRC and LVS violations              0
==========================================  ===============================================

The worst setup path at SS runs from an entry length of bucket memory 4's
compare (``g_ram[4].g_entry[2].length_q[6]``) into the select
(``select_hop[1]``), and the worst hold from ``count_b[8]`` into the scan
input of ``count_b[9]`` in the engine. The worst VDD point is a clock
buffer in the middle band (248.3, 88.8), and the worst VSS point one by
the north row (163.1, 163.1). The drop maps are ``runs/ir_R22_VDD.png``
and ``runs/ir_R22_VSS.png``:

.. image:: ir_R22_VSS.png
   :width: 600
   :alt: VSS drop of R22, worst 17.0 mV in the middle band east of the trie memories

Against the flow's own estimates, the routed IR is lower than X3's
placement figure with the X1 activity (VDD 2.26%, VSS 2.12%) on VDD and
higher on VSS, and both stay under the plan's column estimate of about
2.7% (design review, DV1).

The size check reads the locked ceiling of 80,000 synthesized cells as the
planned figure and judges against 120,000 (``cells pass 41873 cells (at most
1.2e+05), buffers and ties aside; 80000 planned``). The block is under
80,000 by either count, so nothing rests on that reading.

Notes that the run printed and that stay open: the RTL comparison rests
41 of its 33,967 compare points on 20,000 random cycles rather than a
proof, the comparisons hold ``scan_en`` at 0 and leave the ``scan_out``
ports out, and the memories' timing is typical only. The mutants that
survive, 7 and 100, are caught by the capture gate check (run record Gate
checks of lpm36).

R23 is ``signoff run signoff/lpm36.toml --release`` on the same layout, in
the tree of commit 009d0c7, which holds R22's recorded figures. It took
53 minutes with ``-j 6``, beside R24, and found all 19 recorded figures
within tolerance, with the same figures as R22:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lpm36: 30 passed; not applicable: frozen, antenna, levels, faults

Its DRC check ran the same draw of 200 windows as R22's, since both use the
default seed. The DRC draws with other seeds are in the run record Release
1.2.
