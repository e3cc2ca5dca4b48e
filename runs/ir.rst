Static IR drop on the corrected power (I1)
==========================================

The locked limits now add their ``macro_mw`` to each memory's own Liberty
power, where R8 had counted 9, 6 and 4 mW a memory. Run I1 is the sign-off
IR check on the unchanged R8 layout with that power, from the command::

    signoff run build/ir-config/lpm.toml --only ir --out build/signoff-i1

The configuration is ``signoff/lpm.toml`` with one change: it includes a copy
of the limits without the rows ``macro_mw.fakeram_256x128 = 0.0`` and
``macro_mw.fakeram7_256x32 = 0.0``. With those rows the command stops before
the power is known::

    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

A row of 0 adds nothing, so the copy gives the same power. The run on
``signoff/lpm.toml`` itself (``build/signoff-ir``) ends with that error, and
so will the power check of a whole run, until the limits drop the two rows.

Found later: the limits were at fault, not the command, whose rule is that an
added macro power must be above zero. The corrected limits list only the
256x256 memories, and power and IR ran in R13 (``signoff_r13.rst``).

Power and drop
--------------

``power/instances.tsv`` of I1 gives every memory 2.98 to 3.05 mW of Liberty
power, so with the limits' figure each fakeram7_256x256 draws 6.0 mW and each
fakeram_256x128 and the fakeram7_256x32 3.0 mW: 75.3 mW of memories and
7.1 mW of cells, 82.4 mW in all (R8: 125.4 mW).

::

    PASS  drop/VDD: 2.7313 % (at most 3), 19.1 mV at clkbuf_4_1__f__11895_ (229.5, 116.37)
    PASS  drop/VSS: 2.8099 % (at most 3), 19.7 mV at clkbuf_leaf_4__11895_ (265.572, 150.66)

======  ==================  ==================
Rail    R8 (125.4 mW)       I1 (82.4 mW)
======  ==================  ==================
VDD     3.78%, 26.5 mV      2.73%, 19.1 mV
VSS     3.82%, 26.8 mV      2.81%, 19.7 mV
======  ==================  ==================

Both rails now meet the 3% limit, and VDD meets the aim of 2.8%. VSS misses
the aim by 0.01 points. The maps ``ir_I1_VDD.png`` and ``ir_I1_VSS.png``
(``make ir-map``) show where the drop lies. It grows along the north-south
path across the macro rows and peaks in the middle band between x = 160 and
250 um, and the worst pins are clock buffers at the edge of the band. The
channels read 5 to 7 mV within a few microns of the feed edges, so about a
third of the drop arises where the one-track M7 straps carry all of the
current to the first M6 strap (3.5 um in for VDD, 6.2 um for VSS). The west
region's macro clock buffers, R8's worst VSS point, are no longer the worst.

Runs I2 and I3
--------------

I2 and I3 are the same check, from the same scratch configuration, on the
R10 layout and on the R11 layout (``signoff_r11.rst``)::

    I2  PASS  drop/VDD: 2.6357 % (at most 3), 18.4 mV at clkbuf_leaf_23__11896_ (250.452, 152.01)
    I2  PASS  drop/VSS: 2.6889 % (at most 3), 18.8 mV at clkbuf_leaf_13__11896_ (152.28, 85.86)
    I3  PASS  drop/VDD: 2.637 % (at most 3), 18.5 mV at clkbuf_leaf_23__11896_ (250.452, 152.01)
    I3  PASS  drop/VSS: 2.6821 % (at most 3), 18.8 mV at clkbuf_leaf_13__11896_ (152.28, 85.86)

Both rails are at or below the aim of 2.8%, with no change to the grid. The
power of I3 is 82.7 mW, of which the memories draw 75.3 mW. From
``power/instances.tsv`` each fakeram7_256x256 draws 3.02 to 3.05 mW of
Liberty power (6.02 to 6.05 mW with the limits' figure), each
fakeram_256x128 2.98 to 3.00 mW, and the fakeram7_256x32 2.98 mW, as the
limits state. The maps ``ir_I3_VDD.png`` and ``ir_I3_VSS.png`` show the drop
rising from the feed edges to the middle band, with the worst pins at clock
leaf buffers between x = 150 and 250 um. The channels between the bucket
macros carry the current across the macro rows. The west region reads at
most 14 mV and is not the worst place on either rail.

Placement against sign-off
--------------------------

The flow's analysis had read 4.45% and 3.94% on the I1 layout. Two causes
were found by running the open solver by hand on the R10 and R11 layouts
with sign-off's per-instance power:

- The solver feeds a net over the shapes of its pins. A pin one wire width
  long at the north edge holds no node of the strap, so the north edge went
  unfed and VDD read 70.2 mV. With the pin shapes 0.231 um long at both
  edges it read 18.4 mV, sign-off's figure. ``flow/ir.tcl`` now turns the
  pins into strap wire and feeds the last 0.25 um of each strap.
- With the cells' Liberty loaded in the same session, the solver read
  29.7 mV on VDD for the same power and feeds. The power is therefore found
  in ``flow/ir_power.tcl`` and handed to ``flow/ir.tcl``, which solves the
  grid in a session without Liberty. The cause inside the solver was not
  looked for. This also removed the VSS peak at the west edge that the old
  analysis read at placement (VSS 3.99% at a port buffer on the west edge).

At placement the memories read 13.8 mW of Liberty power where the routed
layout reads 45.3 mW. Before the tree is built the timer takes each
memory's clock pin at 27% of the workload's clock rate, whatever activity
the pin is given. ``flow/ir_power.tcl`` therefore scales each memory's
internal power to the workload's rate. The cells still read less at
placement (4.8 mW against 7.7 mW), because the clock tree is not yet built.

The figures below are on the R11 layout, but for the first row, which is on
the R10 layout. The flow took the activity of I2's workload run
(``IR_ACTIVITY``), which annotates 98% of the routed layout's pins.

==========================  ========  ==================  ==================
Analysis                    Power     VDD                 VSS
==========================  ========  ==================  ==================
Old flow, routed (R10)      83.0 mW   4.31%, 30.2 mV      not run
New flow, placement         79.7 mW   2.49%, 17.4 mV      2.49%, 17.5 mV
New flow, routed            83.0 mW   2.64%, 18.5 mV      2.68%, 18.8 mV
Sign-off solver (I3)        82.7 mW   2.64%, 18.5 mV      2.68%, 18.8 mV
==========================  ========  ==================  ==================

On the routed layout the flow now reads sign-off's figure on both rails, at
the same worst pin for VDD. At placement it reads about 1.3 mV low, from the
cells' power before the tree, so a placement figure of 2.6% or more leaves
no margin to the aim of 2.8%.

Run I4 is the flow's analysis at placement (``make ir``) on the build of
commit 5f2a59e, whose layout is R11's, without the workload's activity.
Every net then toggles at the default rate of 0.05, and no memory's internal
power is scaled::

    ir: macros 76.8 mW (46.8 mW Liberty), cells 23.6 mW, 100.4 mW in all
    ir: VDD fed at 942 M7 strap ends, worst drop 27.4 mV, 3.92% of 0.70 V at u_compare.g_ram[2].u_lane.u_lane_gate.u_icg (250.0, 135.3), limit 3%: FAIL
    ir: VSS fed at 940 M7 strap ends, worst drop 29.1 mV, 4.16% of 0.70 V at rebuffer3558 (265.9, 87.5), limit 3%: FAIL

The cells read 23.6 mW against 4.8 mW with the workload's activity and
7.4 mW at sign-off (I3), so a placement figure without ``IR_ACTIVITY`` is a
bound and not a forecast of sign-off.

Not done
--------

No grid change was made, since both rails meet the aim of 2.8% on the R11
layout. The M6 straps stay at 15.7% of their tracks. The figures above are
the diagnostic runs I2 and I3, not a sign-off. Sign-off run R13, on the
corrected limits, read the same drop as I3 on both rails.
