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

Placement against sign-off
--------------------------

The flow's analysis ran in the layout tool's own solver, which reads far more
drop than sign-off's. On the R8 layout, with R8's per-instance power from
``power/instances.tsv`` and the same feed points, it read 49.2 mV on VDD
where the open solver read 26.5 mV, exactly the R8 figure. ``flow/ir.tcl``
therefore now runs in the open solver on the stage's DEF, with the kit's
layer resistance, feeds at the pins (0.1 um sources), each memory at Liberty
plus the limits' figure, and the cells at a sign-off run's activity.

=========================  ===========  ===========  ===========
Analysis                   Power        VDD          VSS
=========================  ===========  ===========  ===========
Old flow, placement (R8)   82.9 mW      4.80%        6.24%
New flow, placement        48.5 mW      2.44%        3.94%
New flow, I1 layout        82.6 mW      4.45%        3.94%
Sign-off (I1)              82.4 mW      2.73%        2.81%
=========================  ===========  ===========  ===========

The new analysis does not yet predict sign-off, and this stays open:

- On the routed layout the flow's power matches sign-off's in total (82.6
  against 82.4 mW) but its drop does not, although the same solver
  reproduced R8's figure from sign-off's per-instance power. The difference
  therefore lies in how the flow spreads the power over the instances, which
  was not found.
- At placement, the memories read only 13.8 mW of Liberty power from the
  sign-off activity, against 45.4 mW on the routed layout, so the placement
  figure is low on the memories.

VSS read worse than VDD at placement (6.24% against 4.80% in R8) at the row
ends of the west edge. There the first VSS strap is the M5 strap at
x = 8.6 um, so the VSS rails run 6.4 um from the core edge, where VDD has an
M5 strap at 4.0 um (1.8 um of rail). At the east edge it is the other way
round: the last VDD strap ends 6.6 um from the core edge and the last VSS M3
strap 2.0 um. The clock mux, the port buffers and the first cells of the
west-edge pins sit on those rail ends. At placement the clock mux drives
every clock pin over one net, and the analysis put 0.3 to 0.5 mA into the
rail node under it. That current stayed when the mux and its two neighbours
were set to no power, so its source was not found either. At sign-off the
mux drives only the root buffer, and its node reads the same as its
neighbours (25.2 mV in R8).

Not done
--------

No grid change was made or run, so DRC, LVS, routing and slack were not run
again for this record. The layout is R8's, which passed them. The next step
on the map is M6 at its share (0.288 um straps at 3.6 um, about 23.6% of the
tracks, from 15.7%), with the first straps of both nets close to the north
and south core edges, together with an M3 strap of each net within 2 um of
the west and east core edges for the row ends.
