Integration notes
=================

Suevite-LPM is delivered as one hardened block, ``lpm``, for the top of the
switch, which instantiates eight copies. The block is closed on ASAP7 with M8
and M9 removed, draws nothing above M7, and leaves every third M7 track to
the top.

This page describes ``lpm`` as release 1.1 left it, which releases 1.2 and
1.3 keep unchanged; release 1.3 changes the views only (Changes in release
1.3). The derivative ``lpm36`` has a page of its own (Integration
notes, lpm36). Every figure on it comes from the build
whose final stage is the patch of release 1.0's routed layout (runs P14 and
E14, from the tree of commit 697ddb7), on which sign-off run R19 and release
runs R20, R24 and R28 ran. The layout figures come from ``make views`` and ``make
figures`` on that build, which print them again on any later layout.
Changes from release 1.0 lists what moved at the interface.

Views
-----

``make views`` builds the GDS and the hand-off views from the final database
into ``build/views/``. The LEF abstract and the six timing models are also
committed under ``views/``, and sign-off checks that they equal the ones just
built. The committed copies are those of the E14 build. Write them again
with ``make views update-views`` whenever the layout changes.

==========================  ====================================================================
File                        Contents
==========================  ====================================================================
``build/gds/lpm.gds``       Layout merged with the kit's cells, M1 to M7 only, memories as empty cells
``views/lpm.lef``           Abstract: pins, supply pins and obstructions on M1 to M7
``views/lpm_ss.lib``        Timing model of the functional mode at SS (0.63 V, 100 C)
``views/lpm_tt.lib``        Timing model of the functional mode at TT
``views/lpm_ff.lib``        Timing model of the functional mode at FF
``views/lpm_shift_ss.lib``  Timing model of scan shift at SS
``views/lpm_shift_tt.lib``  Timing model of scan shift at TT
``views/lpm_shift_ff.lib``  Timing model of scan shift at FF
``lpm.v``                   Final netlist, without taps and fill
``lpm.spef``                Parasitics of the routed block, for every corner
``lpm_func_CORNER.sdc``     Functional constraints at SS, TT or FF, with the budgets as numbers
``lpm_shift_CORNER.sdc``    Scan shift constraints at SS, TT or FF, with the budgets as numbers
==========================  ====================================================================

Use the views by corner and mode as follows:

======  ===============  ======================================  ==============================
Corner  Check            Timing model                            Constraints
======  ===============  ======================================  ==============================
SS      Setup            ``lpm_ss.lib``                          ``lpm_func_ss.sdc``
TT      Power, typical   ``lpm_tt.lib``                          ``lpm_func_tt.sdc``
FF      Hold             ``lpm_ff.lib``                          ``lpm_func_ff.sdc``
SS      Shift setup      ``lpm_shift_ss.lib``                    ``lpm_shift_ss.sdc``
TT      Shift, typical   ``lpm_shift_tt.lib``                    ``lpm_shift_tt.sdc``
FF      Shift hold       ``lpm_shift_ff.lib``                    ``lpm_shift_ff.sdc``
any     Flat sign-off    none, time the netlist and SPEF flat    the top's own
======  ===============  ======================================  ==============================

Each timing model is written in a session with only its own corner loaded,
and from a copy of that corner's constraints of its mode without
``set_driving_cell``, so that no driver is counted into the arcs. The kit's
extraction rules hold one RC model, so the single SPEF serves all three
corners. A shift model holds the block with ``scan_mode`` at 1: its clock is
``scan_clk``, with the pulse width, period and clock tree arcs of that pin;
``scan_en`` and ``scan_in`` have setup and hold arcs, and ``scan_out`` has
its clock-to-output arcs. ``scan_en`` is free in that mode, so the other
inputs and outputs keep the arcs of their capture and launch under
``scan_clk``. ``clk`` and ``scan_mode`` have no arcs.

``make view-check`` times the block's ports at each corner and in each mode
once through the model and once flat from the netlist and SPEF, under the
same constraints. Setup and hold at every input and clock-to-output at every
output agree within 5 ps. On the E14 build the largest difference in the
functional mode is 1.13 ps (SS, the late arrival at ``rsp_data[32]``),
against 0.58 ps at TT and 0.63 ps at FF (runs V3 and V5), and in the shift
mode 1.14 ps at SS (``rsp_data[32]`` again), 0.56 ps at TT and 0.63 ps
at FF (run V5, run record Release 1.3).

Changes from release 1.0
------------------------

Release 1.1 changes the update engine so that buckets emptied while they
are shared are freed (Suevite-LPM interface, DELETE and Shared buckets).
The ports, the packet formats and every lookup result are unchanged, and
DELETE answers the new status SHARED (code 6). The control plane must
release shared buckets as the interface describes, or they stay allocated
as in release 1.0.

The layout is release 1.0's routed layout with a functional patch and a
timing ECO, whose new wires were routed inside release 1.0's abstract. The
outline, rows, pins, memory places, power grid and reserved tracks are
release 1.0's. Releases 1.1 and 1.2 handed off release 1.0's abstract
unchanged; release 1.3 replaces its obstructions (Changes in release 1.3).

``make arc-compare`` lists every arc of the timing models that moved by more
than 1 ps against release 1.0's, in the generated table Timing arcs of the
models in views against release commit e91b11a (``doc/arc_changes_1_1.rst``).
The largest change of each group, at any index point of its tables, is:

=========================================  ======  =========  =========  =========
Ports and arcs                             Arcs    SS (ps)    TT (ps)    FF (ps)
=========================================  ======  =========  =========  =========
``req_data`` setup                         119     +31.5      +19.6      +13.5
``req_data`` hold                          119     -26.4      -16.6      -10.7
``rst_n`` setup, hold                      2       +11.5      -9.3       +8.8
``scan_in`` setup, hold                    16      +6.0       +4.6       +3.8
``req_valid`` setup, hold                  2       +4.8       +4.0       +3.4
``clk`` period, pulse width, tree paths    4       +5.5       +4.8       +4.3
``req_ready``, ``rsp_valid`` to output     4       +4.6       +3.8       +3.3
``rsp_data`` to output                     96      +1488.2    +853.9     +509.0
=========================================  ======  =========  =========  =========

The port budgets are the same as in release 1.0, and the block meets them
at every corner, so a top that was closed to the budgets still meets them.
Time the top again with the new models; no other action is needed. Most
arcs moved by 4 to 6 ps, because the clock's mean insertion at SS is 5.3 ps
later than in release 1.0 (419.1 against 413.8 ps), which the models
carry. The patch and its ECO placed a new register and routed the clock
nets of the cells they added or moved again, which is the likely cause;
it was not traced path by path.
The output changes of several hundred ps are transitions at the models'
largest loads on ``rsp_data[30]``, ``rsp_data[32]``, ``rsp_data[44]`` and
``rsp_data[45]``, which the patch's hold repair now drives through a hold
delay cell, as 44 other outputs were in release 1.0 (see Known limits of
the views). Keep the load on those four near the budgets' 10 fF.

Changes in release 1.3
----------------------

The layout is unchanged: the final DEF is E14's, byte for byte (SHA-256
5ed3b62c...f714797). Two views change.

- The abstract now states the routing contract (Routing over the block). It
  obstructs every M7 track that the block owns and leaves the reserved
  tracks open, where release 1.0's obstructed each reserved track and only
  the block's own M7 metal; and it obstructs M1 to M6 over the whole block
  but for the pin channels, where release 1.0's obstructed only the shapes
  that the block draws. Take the new abstract, and drop any copy of the old
  one edited to open the reserved tracks. The outline and all 202 pins
  (2,082 pin shapes) are release 1.0's (``make abstract-check``), so the
  top's placement and pin wires stand.
- Timing models of scan shift are new (Views). The functional models are
  unchanged.

Outline and placement
---------------------

==================  =============================================================
Item                Value
==================  =============================================================
Die                 365.85 um by 230.31 um, origin at the south-west corner
Core                361.53 um by 225.99 um, 2.16 um inside the die on every side
Layers              M1 to M7, nothing on M8 or above
Signal pins         200, on M4 at the west edge
Supply pins         VDD and VSS, 1,882 in all, on M7 at the north and south edges
Orientations        R0, and MX with the pin order reversed
==================  =============================================================

Place the block with its west edge on the top's M7 track grid, so that its M7
track k (at 0.016 + 0.064 k um from its west edge) is a track of the top.
The supply straps and reserved tracks then line up with the top's. R90 and
R270 are not allowed, because M7 runs north to south. MY and R180 move the
pins to the east edge and the straps off the top's pattern, so they are not
allowed either. MX keeps every track, but turns the pin order shown below
upside down.

The block's own cells stay 2.16 um inside its outline, so the top's cells may
be placed against the north, south and east edges. Keep a placement halo of
at least 2 um along the west edge, so that the top's wires can reach the 200
M4 pins.

Routing over the block
----------------------

The top may route over the block only on the reserved M7 tracks, which are
the tracks whose index k is a multiple of three (1,906 of 5,716). The block
draws nothing on them and nothing within 0.048 um of their centre lines.
Every other M7 track and all of M1 to M6 belong to the block. The abstract
gives a router that reads it exactly that:

- **M7.** One obstruction a wire wide (0.032 um) over the block's whole
  height on each of the 3,810 tracks that the block owns, the supply
  straps' tracks included. The 1,906 reserved tracks are open, and a
  minimum wire on one of them stands 0.032 um from the obstructions on its
  neighbours, the technology LEF's spacing for wires of that width. The
  obstructions are a wire wide because one rectangle over two neighbouring
  tracks would be a wide shape, which the LEF's spacing table keeps
  0.072 um from a wire, more than the 0.032 um gap.
- **M1 to M3, M5 and M6.** One obstruction over the whole block.
- **M4.** One obstruction over the whole block but for a channel to each of
  the 200 signal pins. The pins lie on M4 at the west edge, and M4 runs east
  to west, so a channel is the pin's own track from the west edge to the
  pin's east end (0.084 um in): it spans the pin's height and clears the pin
  by 0.072 um to the north and south, the spacing that the LEF's table asks
  between a wire and its widest shapes, since the rest of M4 is one
  obstruction the size of the block. A top wire reaches a pin on M4 from the
  west, in line with it. One wire of the block's own on M4 runs beside
  ``scan_out[5]`` inside its channel (x 0.037 to 0.084 um, y 123.888 to
  123.912 um) and stays obstructed as drawn.
- **Pins.** The signal pins and the 1,882 supply pins at the strap ends
  keep their names, layers, places and sizes. Nothing lies above M7.

``make check-layers`` checks the GDS, the DEF and the abstract: nothing above
M7, no block shape on or beside a reserved track, no obstruction on or
within spacing of a reserved track, an obstruction over the whole height of
every owned M7 track, M1 to M6 obstructed over the whole block except the
pin channels, no signal pin under an obstruction, and one supply pin at each
M7 strap end of the DEF.

Top routing trial
~~~~~~~~~~~~~~~~~

``make top-trial`` shows what a top's router makes of the abstract. It
builds a small top from the reduced technology LEF and the committed
abstract alone: a die of 383.13 um by 247.59 um with the block FIRM at
(8.64, 8.64) um, its west edge on the top's M7 track grid, and M7 straps
that continue each of the block's 1,882 supply pin squares to the die's
north or south edge. It then routes 300 nets from pins on the die's south
edge to pins on its north edge, spread over the block's width on whatever
track lies nearest (152 of the 600 pins lie on reserved tracks, the others
off them), and 52 nets from the die's west edge to a sample of the block's
west pins from both channels: every fourth ``req_data`` bit, every third
``rsp_data`` bit, ``req_valid``, ``req_ready``, ``rsp_valid`` and
``scan_out[5]``, which has the block's wire beside it. The router runs
globally, then in detail for at most 12 iterations, on four threads.

The trial passes when the router ends with no violation and a fresh check
of the saved top finds none, every M7 shape of a top net inside the block
lies on a reserved track and every south-to-north net crosses the block on
M7, no top shape lies inside the block on M1 to M6 or a via layer outside
its own pin's channel, no top shape overlaps an obstruction, every sampled
pin is reached by its net's wire, every net is joined, and every supply pin
square meets a strap of its net. With the committed abstract it passes:
0 violations, 300 M7 crossings all on reserved tracks, no shape below M7
inside the block but the 52 pin wires in their channels, and all 52 pins
reached, in seconds (run A1). With release 1.2's abstract it fails (run A2):
the router crosses on the block's own tracks (2,184 M7 shapes inside the
block off the reserved tracks, and only 138 of the 300 nets cross on M7),
runs 9,514 shapes through the block on M1 to M6, and ends with 508
violations. CI runs the trial for both blocks.

.. image:: trial_lpm.png
   :width: 400
   :alt: Trial A1: pin wires on M4 end at the block's west edge, crossings on open M7 tracks

.. image:: trial_lpm_1_2.png
   :width: 400
   :alt: Trial A2: with release 1.2's abstract the router runs over the block below M7

The pictures show the same 8 um square of the trial's top at the block's
west edge (x 6 to 14 um, y 118 to 126 um of the top; the block starts at
x = 8.64 um), with M4 to M7 wires and the abstract's obstructions, from
run A1 above and run A2 below (``make picture PICTURE_DEF=build/trial-A1/trial.def
PICTURE_LEFS="build/stack/asap7_tech_m7.lef views/lpm.lef" PICTURE_LAYERS="M4 M5 M6 M7"
PICTURE_AREA="6 118 14 126" PICTURE_WIDTH=800``, and for A2 its own folder
and release 1.2's abstract). In A1 the pin wires (green, M4) end in their
channels at the block's edge, and the crossings (pink, M7) run on open
tracks between the owned tracks' obstructions (blue). In A2 the abstract
obstructs only the block's own shapes, layer by layer, and the gaps between
them are open to the router: the check counts 9,514 top shapes below M7
inside the block.

Supply
------

The block's M7 straps are one track wide (0.032 um) and run the full height
of the block. VDD takes the tracks 12 n + 1 and VSS the tracks 12 n + 7, so
each net has a strap every 0.768 um (471 VDD straps and 470 VSS straps). The
supply pins are the strap ends, 0.032 um squares on the north and south
edges. Your M7 straps must continue on the same tracks and meet the block's
at the north and south edges. The block has no other supply pin.

The block's own static IR drop, with the supply applied at exactly those
strap ends, is 2.64% on VDD (18.5 mV) and 2.69% on VSS (18.8 mV) at 82.8 mW
(sign-off run R19 on the E14 layout). Both rails are under the block's 3%
limit. The drop of your grid to the strap ends adds to this figure, so the
budget for the sum has to be shared between the top and the block.

Clocks
------

``clk`` and ``scan_clk`` enter on the west edge and meet in the block's clock
mux, which ``scan_mode`` selects. The insertion delay is the clock arrival at
the block's registers after the edge at the clock pin, driven by a
``BUFx4_ASAP7_75t_R``. The mean is the latency that your clock tree balances
to. The timing models hold it in their arcs.

=========  ======  ==========  =================  ===============
Clock      Corner  Registers   Mean insertion     Earliest, latest
=========  ======  ==========  =================  ===============
clk        SS      8,803       419.1 ps           315.4, 466.2 ps
clk        TT      8,803       314.7 ps           242.4, 352.3 ps
clk        FF      8,803       256.9 ps           192.8, 289.7 ps
scan_clk   SS      8,803       418.1 ps           314.7, 464.8 ps
scan_clk   TT      8,803       313.7 ps           241.9, 351.0 ps
scan_clk   FF      8,803       256.0 ps           192.2, 288.4 ps
=========  ======  ==========  =================  ===============

The register count holds the 8,788 flops and the 15 memories.

``clk`` has a period of 943 ps and ``scan_clk`` of 10 ns. Both carry a setup
uncertainty of 28 ps and a hold uncertainty of 8 ps, and the constraints
derate cells and nets by 5% early and late.

Port budgets
------------

The block was closed with the budgets below, each counted from the clock
arrival at the register nearest the mean arrival. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

=====================================================  ======  ===========================
Ports                                                  Mode    Outside the block
=====================================================  ======  ===========================
``req_valid``, ``req_data``, ``rst_n``, scan inputs    func    380 ps late, 0 ps early
``req_ready``                                          func    380 ps late, 0 ps early
``rsp_valid``, ``rsp_data``, ``scan_out``              func    425 ps late, 0 ps early
every port                                             shift   2,000 ps late, 0 ps early
=====================================================  ======  ===========================

The hand-off constraints give the same budgets as numbers from the edge at
the block's clock pin, so that they stand alone. The views stage measures
them on the final layout, at each corner in a session of its own:

- An input's delay is the budget plus the late arrival at the reference
  register for ``-max``, and the early arrival for ``-min``.
- An output's ``-max`` delay is the budget less the capture time that the
  block's constraints give at the port, which is the early arrival at the
  reference register plus the reconvergence credit between the two clock
  paths. Its ``-min`` delay is the budget less the late arrival less that
  credit. Each output takes the credit of its own launch register, and
  outputs with equal numbers share a line. The scan outputs are constant in
  the functional mode and take the bare arrivals.

``make view-check`` times the block flat under the hand-off constraints and
under its own, and fails on any port whose setup or hold slack differs by more
than 0.5 ps. On the E14 layout none differs by more than 0.5 ps at any
corner in either mode (run V3).

======================================  =======  =======  =======
Functional delay (ps)                   SS       TT       FF
======================================  =======  =======  =======
Request and other inputs, max           827.80   715.90   654.38
Request and other inputs, min           390.44   293.39   239.52
``req_ready``, max                      -39.38   70.57    122.95
``rsp_valid`` and ``rsp_data``, max     5.62     115.57   167.95
``scan_out``, max                       34.56    131.61   185.48
Outputs but ``scan_out``, min           -418.86  -319.86  -256.84
``scan_out``, min                       -447.80  -335.90  -274.38
======================================  =======  =======  =======

======================================  =======  =======  =======
Shift delay (ps)                        SS       TT       FF
======================================  =======  =======  =======
Inputs, max                             2446.37  2334.64  2273.14
Inputs, min                             389.76   292.80   238.96
Outputs, max, lowest                    1582.05  1678.53  1744.19
Outputs, max, highest                   1589.10  1691.83  1748.86
Outputs, min, lowest                    -425.24  -319.27  -260.96
Outputs, min, highest                   -418.18  -305.97  -256.28
======================================  =======  =======  =======

Pins
----

Every signal pin is on M4 at the west edge, within the middle band. From
south to north: the request channel (``req_data`` ascending, then
``req_valid`` and ``req_ready``), then ``rst_n``, ``clk``, ``scan_clk``,
``scan_mode``, ``scan_en`` and the scan chain pairs, then the response
channel (``rsp_valid``, then ``rsp_data`` ascending). The request channel lies
south of the response channel, as the key extractor and the next-hop stage
expect.

Reset
-----

``rst_n`` is active low and sampled at rising edges of ``clk``. Hold it at 0
for at least 4 consecutive rising edges. ``req_ready`` rises within 270
cycles of the first edge that samples it at 1, after the engine has cleared
its tables. The interface specification (Suevite-LPM interface, Reset and
initialization) gives the behaviour in full.

Scan
----

======  =============  =============  ==================================
Mode    ``scan_mode``  ``scan_en``    Clock of every register
======  =============  =============  ==================================
func    0              0              ``clk``
shift   1              1 to shift     ``scan_clk``, memories disabled
======  =============  =============  ==================================

The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. The flops are cut
into eight stripes of equal count from south to north, and chain i takes
stripe i in a serpentine that starts and ends at the west edge. Chains 1, 3,
5 and 7 hold 1,099 flops and the others 1,098. The memories are not in the
chains. Each ``scan_out`` is 0 while ``scan_mode`` is 0, and the chains invert
data in places, so the values that leave a chain are fixed by the netlist.

Known limits of the views
-------------------------

- The memories have a typical Liberty view only. The block's constraints
  derate them by 10% and raise their setup and hold checks by 10%, and every
  model rests on that estimate at SS and FF.
- The functional and shift models of a corner share the cell name
  ``lpm``, so read the models of one mode in a timing session, and the
  other mode's in a session of its own. A shift model holds only with
  ``scan_mode`` at 1.
- A model's delay arcs carry no derate, while its setup and hold checks
  already hold the block's own. The models agree with flat timing when your
  constraints derate the block's cells by the same 5% as its own constraints
  do, which the view check uses.
- The hand-off constraints derate the memories by name
  (``get_lib_cells */fakeram*``), which matches nothing where only the models
  are read.
- The trial's top is small and holds no cells of its own; a top whose own
  cells crowd the west edge has to keep the 2 um halo for the pin wires.
- Every output is driven by the last cell that hold repair left before the
  port, which is a hold delay cell (``HB1xp67``) on 48 outputs of release
  1.1 (44 of release 1.0, the same ones and ``rsp_data[30]``,
  ``rsp_data[32]``, ``rsp_data[44]`` and ``rsp_data[45]``). Its transition
  at the model's largest loads runs to over a nanosecond. Keep the load on
  the outputs near the 10 fF of the budgets. The generated table Output
  transitions of lpm gives each output's transition at 10 fF and 40 fF.
- The committed views and the figures on this page are those of the E14
  layout, signed off in run R19 and released in runs R20, R24 and R28.
