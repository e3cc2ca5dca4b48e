First routed pass (R4, R5)
==========================

The R2 placement was taken through the clock tree, repair at SS and FF in
both modes, global and detailed routing on M1 to M7, fill, the ECO stage and
extraction (R4), and then judged by the sign-off command's timing and layout
groups (R5).

Clock tree
----------

The tree starts at the clock mux on the west edge, and its first levels run
along the middle band. The memories are taken off the clock before the tree
is built and hung back on the tree net that gives each its aim: bucket
macros about 60 ps ahead of their lanes and capture registers, which covers
most of the macros' input hold, and the trie and free-list macros level with
their registers.

=============================================  ==============  ==============
Figure (R4, extracted wires)                   SS              FF
=============================================  ==============  ==============
Insertion delay                                381 to 459 ps   230 to 302 ps
Port registers from their mean arrival         42.8 ps         35.8 ps
Bucket macros ahead of lanes and capture       60 to 90 ps     31 to 56 ps
Trie and free-list macros ahead                10 to 15 ps     4 to 13 ps
=============================================  ==============  ==============

The bucket macros' lead is set to 60 ps within 8 ps when the tree is built,
but the long branches come out faster once routed, so the lead spreads to 90
ps. The port-register spread of 42.8 ps is close to the sign-off bound of 47
ps (5% of the period).

Timing
------

=========================================  =================  ==========
Stage (R4)                                 func SS setup      Hold, FF
=========================================  =================  ==========
Tree built, before repair                  +33.2 ps           -32.3 ps
After repair                               +19.3 ps           +8.0 ps
Global routes, before repair               -61.3 ps           -18.1 ps
Global routes, after repair                +6.0 ps            +12.3 ps
Routed and extracted                       +20.9 ps           +9.2 ps
=========================================  =================  ==========

Global routing had no overflow, and detailed routing left one violation
after its first pass, cleared by one mending round. The routed block holds
42,640 logic cells (6,456 um2, RVT 81.9%, LVT 13.2%, SLVT 4.9%), about 2,035
hold cells and 625 mm of signal wire.

Sign-off of the routed block (R5)
---------------------------------

A first sign-off run of the timing and layout groups failed two items, and
the flow was changed for both:

- electrical: 119 ports met logic with no buffer. The clock-tree stage now
  buffers every port that does not already end in one buffer.
- hold on input ports, by -4.2 ps (``scan_in[1]`` to a chain's first flop,
  func FF) and -0.7 ps (``rst_n``, func TT). The sign-off command times each
  corner in a session of its own, and so measures port budgets from another
  reference than the flow. The port buffers also cured these.

The second run passed every timing and layout item but IR::

    PASS  slack        setup/func/SS 0.031387 ns, u_trie.l2_q_base[0] to u_trie.u_l3_high_ram.u_macro/ce_in
    PASS  clocks       port_skew/func/SS/clk 0.037229 ns (at most 0.04715)
    PASS  routing      0 violations, 0 of 46070 signal nets open
    FAIL  ir           VSS 13.40%, VDD 3.58%

The power check failed there too, because the workload run of the bench of
that time failed on the final netlist; the bench was corrected before R7.
The IR figure of that run is therefore not comparable with R3. Its worst VSS
points were a macro clock buffer at (265.9, 227.9) and the row-end cells at
the east edge near (363.6, 142), which the flow's own analysis does not show
(5.66% and 5.61% on the same database).
