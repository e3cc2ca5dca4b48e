Integration notes
=================

Suevite-LPM is delivered as one hardened block, ``lpm``, for the top of the
switch, which instantiates eight copies. This page lists what the top needs
to know to place, route, time and power it.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/views/``.

=====================  ==========================================================
File                   Contents
=====================  ==========================================================
``lpm.gds``            Layout merged with the kit's cells, M1 to M7 only (``make gds``)
``lpm.lef``            Abstract with pins, supply pins and obstructions, the reserved M7 tracks included
``lpm_ss.lib``         Timing model at SS, 0.63 V, 100 C
``lpm_tt.lib``         Timing model at TT
``lpm_ff.lib``         Timing model at FF
``lpm.v``              Final netlist
``lpm.spef``           Parasitics of the routed block
``lpm.sdc``            Functional constraints as the block was signed off
=====================  ==========================================================

Each Liberty view is written in a session with only its own corner loaded,
and from a copy of the constraints without ``set_driving_cell``, so the
port's driver is not counted into every arc. The memories have typical
Liberty only, so every figure that rests on them is an estimate.

The block is a single hardened level with no partitions inside it, so its
sign-off timing is already flat. No flat run across levels is needed for
the block itself, but the top's own flat timing must read the final netlist
and SPEF of each copy.

Reduced stack
-------------

The block uses M1 to M7. ``scripts/reduced_stack.tcl`` writes the
technology LEF without M8, V8, M9, V9, the pad layer and every via and via
rule that names them, and leaves every other line of the kit's file as it is.
The top reuses the same script::

    tclsh scripts/reduced_stack.tcl KIT_TECH_LEF OUTPUT_LEF

Top-level tracks and the grid
-----------------------------

Top-level nets own every M7 track whose index, counted from the die's west
edge, is a multiple of three. M7 track k lies at 0.016 + 0.064 k um from the
west die edge. The block draws nothing on those tracks, and its abstract
shows each of them as an M7 obstruction over the whole block height.

The block's M7 straps are one track wide (0.032 um) and meet the top's M7
straps at the north and south die edges.

======  ================  ===========================
Net     M7 tracks         Pitch of each supply
======  ================  ===========================
VDD     12 n + 1          0.768 um
VSS     12 n + 7          0.768 um
======  ================  ===========================

The supply pins are the strap ends on the north and south edges. The block's
own static IR figure is computed with the supply applied at exactly those
points, so the top's drop adds to it. The 3% limit has to be shared between
the top and the block, and the block's share is set by the top's budget.

Pins
----

Every signal pin is on M4 on the west edge, within the middle band. From
south to north: the request channel (``req_data`` ascending, then
``req_valid`` and ``req_ready``), then ``rst_n``, ``clk``, ``scan_clk``,
``scan_mode``, ``scan_en`` and the scan chain pairs, then the response
channel (``rsp_valid``, then ``rsp_data`` ascending). The request channel lies south of the response channel, as the
key extractor and the next-hop stage expect.

Ports are budgeted against the mean clock arrival at the block's registers:
380 ps outside on the request channel and on the other inputs, 425 ps outside
on the response channel, 2 ns on every port in shift mode, with a
``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

Clocks and modes
----------------

``clk`` and ``scan_clk`` enter on the west edge and meet in the block's
clock mux. Keep ``scan_mode`` at 0 and ``scan_en`` at 0 in functional
operation. In shift mode the eight chains run from ``scan_in[i]`` to
``scan_out[i]``, and the chains invert data in places.
