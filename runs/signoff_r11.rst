Whole sign-off run R11
======================

R10 had left fast-corner hold at +4.3 ps, below the +5 ps that the block
keeps for flat timing at the top. The flow's own timing of that layout read
+8.8 ps, so the flow read hold 4.5 ps higher than sign-off on the path from
``u_engine.node_data[68]`` to the write data of ``u_trie.u_l3_low_ram``.
The hold margin of the repair after the tree went from 8 to 12 ps and the
ECO's from 6 to 10 ps (commit 57caa04). The ECO then found FF at +5.1 ps
after routing and repaired it::

    eco: routed: func_ff  setup WNS   319.6 ps, TNS       0.0 ps, hold WNS    5.1 ps, TNS      0.0 ps
    eco: 1318 cells added, resized or moved, 2584 nets to route again
    eco: 0 router violations
    eco: repaired: func_ff  setup WNS   319.6 ps, TNS       0.0 ps, hold WNS   14.8 ps, TNS      0.0 ps

Run S11 (``--only slack,electrical``) read hold +14.3 ps and setup +29.2 ps
on this layout. A second build from commit d46ba52, whose changes after
57caa04 touch only the IR analysis, gave the same DEF (same SHA-256). The
views were rebuilt from it (commit 4584be5).

R11 is the whole run on that build, with ``--record``::

    PASS  slack        36 of 36 items passed, 911 s
    PASS  drc          3 of 3 items passed, 774 s
    PASS  lvs          7 of 7 items passed, 417 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    OPEN  power        0 of 1 items passed, 837 s
    OPEN  ir           0 of 1 items passed, 837 s
    SIGNOFF OPEN lpm (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, levels, faults, record

Power and IR stop on the limits' macro power of 0, as in R9 and R10 (the
tool rows of ``signoff/pending``). Run I3 of ``ir.rst`` measured the drop on
this layout with the command's own IR check, from a scratch copy of the
limits without the two rows of 0: VDD 2.64% and VSS 2.68%.

=======================  ==========  ==========  ==========
Slack (ps)               SS          TT          FF
=======================  ==========  ==========  ==========
Setup, func              +29.2       +274.6      +333.7
Hold, func               +35.9       +22.0       +14.3
Setup, shift             +5,777.6    +6,457.3    +6,841.0
Hold, shift              +35.9       +22.0       +14.3
=======================  ==========  ==========  ==========

============================  =========  =========
Figure                        R10        R11
============================  =========  =========
Setup slack, SS               +34.4 ps   +29.2 ps
Hold slack                    +4.3 ps    +14.3 ps
Placed cells (logic)          43,501     44,922
Cell area                     6,568 um2  6,639 um2
Wire length                   612.7 mm   613.7 mm
Clock arrival, SS              408 ps     404 ps
Mutants caught                29 of 30   29 of 30
============================  =========  =========

The worst setup path runs from ``u_trie.l2_q_count[21]`` to the chip enable
of ``u_trie.u_l3_high_ram``, and the worst hold path at FF from
``u_compare.g_ram[5].g_entry[0].length_q[3]`` into the scan input of the
hit register beside it. The mutant that survives is the one of R10, the
capture-read clock gate of bucket memory 9 held on.

The project's own checks ran on this build and passed: ``make own-checks``
(layer and track check, grid share with M5 23.0%, M6 15.7% and M7 24.7%,
floorplan and scan check, SLVT 5.2%, scan shift through all eight chains,
four-state reset check on the RTL and the routed netlist) and ``make equiv``
on the stitched netlist and on the routed netlist
(``EQ_NETLIST=build/pnr/final.v``), both equivalent.

Release run R12
---------------

R12 is ``signoff run signoff/lpm.toml --release`` on the same build, after the
pending list had been cut to the two tool rows. The release bars allow
nothing open, so the tool rows count as failures::

    ERROR power        0 of 1 items passed, 544 s
    ERROR ir           0 of 1 items passed, 544 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL lpm (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, levels, faults

Both errors are the refusal of the limits' macro power of 0. Every other
check passed, and the record check found every figure of
``runs/signoff.csv`` within its tolerance. Release 1.0 is therefore not made.

Found later: the limits were at fault, not the command, whose rule is that an
added macro power must be above zero. The corrected limits list only the
256x256 memories, and power and IR ran in R13 (``signoff_r13.rst``).
