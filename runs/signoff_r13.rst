Sign-off and release of the R11 layout (R13 to R15)
===================================================

Runs R9 to R12 stopped in power and IR on the limits' rows of 0 mW for the
256x128 and 256x32 memories. The limits were at fault, since the sign-off
command takes an added macro power only above zero. The corrected limits
list ``macro_mw.fakeram7_256x256 = 3.0`` alone, so the other two memories
take their Liberty power, which is the power that run I3 analysed. The
two tool rows of ``signoff/pending`` were deleted and the list is empty.

The layout is R11's. Each build checked since commit 57caa04 gave the same
``final.def`` (SHA-256 45a94a75...): those of commits d46ba52, 5f2a59e and
4586c8f in the working copy, a build from a clean clone of commit ca13336
in 4 min 57 s, and R15's from a fresh clone of commit 76cee3b. R13 and R14
ran in the tree of commit 2d2f938 on the layout built at 4586c8f. The two
commits in between add the bench's capture gate check and its make target,
and the synthesized netlist, rebuilt afterwards, is the same byte for byte.
The commits since 57caa04 changed comments, documents, the bench, the views
stage's hand-off constraints and the global-route stage's congestion print,
none of which moves the layout. The RTL comment changes also left the
netlist the same.

Whole run R13
-------------

R13 is ``signoff run signoff/lpm.toml --record`` in the tree of commit
2d2f938, in 35 min 36 s::

    PASS  mutants      2 of 2 items passed, 239 s
    PASS  power        3 of 3 items passed, 801 s
    PASS  slack        36 of 36 items passed, 834 s
    PASS  ir           2 of 2 items passed, 2124 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lpm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Power and IR now run::

    total pass 82.74 mW on the run test=workload, mode func, corner TT
    drop/VDD pass 2.637 % (at most 3), 18.5 mV at clkbuf_leaf_23__11896_ (250.452, 152.01)
    drop/VSS pass 2.6821 % (at most 3), 18.8 mV at clkbuf_leaf_13__11896_ (152.28, 85.86)

The memories draw 75.3 mW and the cells 7.4 mW, as in I3, and the drop is
I3's on both rails. The maps ``ir_R13_VDD.png`` and ``ir_R13_VSS.png``
(``make ir-map IR_RUN=R13``) show it rising from the feed edges to the
middle band, with the worst pins at clock leaf buffers.

=======================  ==========  ==========  ==========
Slack (ps)               SS          TT          FF
=======================  ==========  ==========  ==========
Setup, func              +29.2       +274.6      +333.7
Hold, func               +35.9       +22.0       +14.3
Setup, shift             +5,777.6    +6,457.3    +6,841.0
Hold, shift              +35.9       +22.0       +14.3
=======================  ==========  ==========  ==========

The slack is R11's to the tenth of a ps, on the same paths. Hold stays 9.3 ps
above the +5 ps that the block keeps for the top.

============================  ===========  ===========
Figure                        R11          R13
============================  ===========  ===========
Checks passed                 27           29
Open                          power, ir    none
Power                         not run      82.74 mW
IR drop, VDD and VSS          not run      2.64%, 2.68%
Mutants caught                29 of 30     29 of 30
Line and branch coverage      100, 99.3%   100, 99.3%
Bench runs                    12 of 12     12 of 12
============================  ===========  ===========

The surviving mutant is still the result gate of bucket memory 9 held open::

    9,all,survived,,rtl/lpm_clock_gate.sv:10: u_compare.capture_read stuck at 1 at pin ENA of u_compare.g_ram[9].u_gate_result.u_icg

The capture gate check of runs B1 to B3 (Bench sizes and capture gates)
fails on that change, but the sign-off bench may not reach inside the
design, so the command's mutant check cannot run it. CI runs it through
``make bench-size``. The figure stays 29 of 30 (96.7%), above the locked bar
of 85%, and control logic 20 of 20 against 70%.

Release run R14
---------------

R14 is ``signoff run signoff/lpm.toml --release`` on the same build, after
runs/signoff.csv had been committed with R13's figures (commit 81d191c), in
38 min 40 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  power        3 of 3 items passed, 923 s
    PASS  ir           2 of 2 items passed, 2308 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lpm: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found all 17 figures equal to R13's, among them
``setup_slack_ns`` 0.029186, ``hold_slack_ns`` 0.014326 and ``power_mw``
82.736. Slack, power and drop are those of the R13 tables above. Release
1.0 is made from this run.

Rebuild from a fresh clone, R15
-------------------------------

R15 is ``make signoff`` in a fresh clone of commit 76cee3b, with an empty
build folder, on four threads. It took 37 min 18 s in all: synthesis, the
layout to GDS and the views, the project's own checks, then the whole
sign-off run. The layout came out the same (``final.def`` SHA-256
45a94a75...), and the own checks passed (layer and track, grid share M5
23.0%, M6 15.7%, M7 24.7%, floorplan and scan, SLVT 5.2%, scan shift
through all eight chains with 0 mismatches, four-state reset check on the
RTL and the routed netlist)::

    PASS  power        3 of 3 items passed, 517 s
    PASS  ir           2 of 2 items passed, 1854 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lpm: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The record check found all 17 figures equal to runs/signoff.csv, so every
figure of the README that comes from the command is repeated. The lock
check had nothing to compare, because a clone outside the project's own
folder has no locked copy beside it. ``signoff lock`` in the project's
working copy passed before R13.
