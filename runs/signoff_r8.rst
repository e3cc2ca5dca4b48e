Whole sign-off runs (R7, R8)
============================

R7 was the first run of every check on the routed block of R4, with the
corrected bench. It was stopped during the VSS drop analysis, after every
other group had reported. It failed two checks:

- structure: nine unread inputs, ``req_data[24:16]``. They are the reserved
  bits of every packet format, which the interface specification ignores, so
  they are listed under ``[[allow]]`` with that reason.
- drc, in two rules that stock blocks do not break::

    fail rule/M4.W.2: 64 of 'Max. vertical width of M4 : 480nm' at (230.26, 115.16) ...
    fail rule/V2.M2.EN.1: 53 of 'Min. enclosure of V2 by M2 on at least two opposite sides : 5nm' at (2.17, 100.98) ...

  The M4 markers were 0.22 um by 54 um shapes across the middle band: each
  M3 strap lay under an M5 strap of its own supply, and the grid joined the
  two along their whole length with one M4 shape. The V2 markers sat on the
  M3 strap at the core's west edge, whose rail vias lay past the rails' ends.
  The grid now keeps only the M3 straps halfway between the M5 straps, the
  first half a pitch in from the edge.

The same rebuild gates each scan output with ``scan_mode``, after the
four-state reset check found the outputs unknown for up to 2,836 edges after
reset (each chain ends on a data register without reset), and lets the ECO
stage repair hold below 3 ps, since the flow had left FF hold at +0.1 ps.

R8 is the whole sign-off run on that rebuild::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.7844 % (at most 3), 26.5 mV at clkbuf_leaf_23__11895_ (304.074, 168.21)
            fail drop/VSS: 3.8243 % (at most 3), 26.8 mV at macro_clock_buffer_12 (21.168, 85.86)
    SIGNOFF FAIL lpm (not signed off): 27 passed; failed: ir

The figures of the R4 layout come from R5 (timing and layout groups) and
R7 (DRC), since R7 wrote no report.

================================  ==================  ===============
Figure                            R4 layout, R5 / R7  R8
================================  ==================  ===============
Setup slack, func SS              +31.4 ps            +31.3 ps
Hold slack, FF                    +8.7 ps             +12.0 ps
Setup slack, shift SS             +6.17 ns            +6.29 ns
Clock latency, SS                 388 ps              444 ps
Port-register skew                37.2 ps             33.0 ps
Clock slew at TT                  29.6 ps             26.8 ps
DRC markers outside stock rules   117                 0
Static drop VDD / VSS             3.58% / 13.40%      3.78% / 3.82%
Placed cells                      42,640              44,050
Utilization                       49.7%               49.8%
Power                             n/a                 125.4 mW
================================  ==================  ===============

R5 read 13.40% on VSS, at a macro clock buffer and the row-end cells of the
east edge. R8 reads 3.82%, with its worst point at a
macro clock buffer in the west region, and VDD's worst point sits in a
channel between two north bucket macros. The power that the drop rests on is
125 mW, of which 118 mW is the memories' (their Liberty power plus the
limits' 6, 3 and 1 mW), against the 110 mW of the plan's calculation. IR is
the one check that fails, after three attempts: the plan's calculation, the
placement runs (R3 and R8's placement, 4.8% and 6.2%) and the sign-off runs.
It stays in ``signoff/pending``. The current of the macro rows reaches the
feed edges on M5 and M7 alone, and both are near their 25% share, so the next
attempt has to find metal that the limit does not count, such as wider M3
straps in the channels and the middle band.

The project's own checks on the R8 build, all passing: the layer and track
check on the GDS and DEF, grid share (M5 23.0%, M6 15.7%, M7 24.7%), the
floorplan and scan check, SLVT 7.1%, the scan shift simulation through all
eight chains, and the four-state reset check on the RTL and the final
netlist. The layer and track check was seen to fail on three copies: a GDS
with one M7 wire on a reserved track, a GDS with one M8 wire, and a DEF with
an M7 stripe on a reserved track.
