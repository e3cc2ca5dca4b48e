Integration notes, lpm36
========================

``lpm36`` is the derivative of ``lpm`` at 36 prefixes, with twelve bucket
memories and 17 memories in all, hardened as a block of its own. Its RTL is
release 1.1's, so the ports, packets, statuses, clocks, modes, reset, scan
modes and port budgets are exactly ``lpm``'s, and the Integration notes of
``lpm`` hold for it except where this page gives other figures. The block
is closed on ASAP7 with M8 and M9 removed, draws nothing above M7, and
leaves every third M7 track to the top.

Every figure on this page comes from the layout of run X5 (``make
LEVEL=lpm36 final gds views`` in the tree of commit c401f6e), which
sign-off run R22 recorded and release runs R23 (release 1.2) and R27
(release 1.3) released. The layout figures come from ``make LEVEL=lpm36
views figures`` on that build. Release 1.3 keeps that layout and changes
the views: an abstract that leaves the reserved M7 tracks open and closes
the rest of the block, and timing models of the shift mode.

Views
-----

``make LEVEL=lpm36 views`` writes the GDS and the hand-off views into
``build/lpm36/views/``, with the same files and contents as ``lpm``'s under
the name ``lpm36``. The abstract and the six timing models are committed
as ``views/lpm36.lef``, ``views/lpm36_ss.lib``, ``_tt.lib`` and ``_ff.lib``
(functional mode) and ``views/lpm36_shift_ss.lib``, ``_tt.lib`` and
``_ff.lib`` (scan shift), and sign-off checks that all seven equal the ones just
built. The models are written in a
session for each corner and mode, from that mode's constraints without
``set_driving_cell``, and are used as the Integration notes of ``lpm``
describe.

``make LEVEL=lpm36 view-check`` agrees with flat timing at every port
(run V4). In the functional mode the models agree within 1.22 ps at SS
(the late arrival at ``rsp_data[24]``), 0.50 ps at TT and 0.68 ps at FF;
in the shift mode within 1.21 ps at SS (``rsp_data[24]``), 0.51 ps at TT
(``scan_out[7]``) and 0.68 ps at FF. The hand-off constraints agree within
0.5 ps of the block's own at every corner in both modes.

The abstract is built as ``lpm``'s is (Integration notes, Routing over the
block): on M7 it obstructs each of the 4,108 tracks that the block owns
over the block's whole height and leaves the 2,054 reserved tracks open; it
obstructs M1 to M6 over the whole block except a channel on M4 to each of
the 200 signal pins. No drawn shape of another net lies in a channel.
``make LEVEL=lpm36 check-layers`` checks that contract, and ``make
LEVEL=lpm36 top-trial`` routes ``lpm``'s trial top around this block
(Integration notes, Top routing trial): a die of 411.642 um by 265.410 um,
2,032 supply pin squares continued by straps, 300 crossing nets and 52
sampled pin nets. With the committed abstract it passes, with 0 router
violations, all 300 crossings on reserved M7 tracks, no top shape below M7
inside the block but the 52 pin wires in their channels, and every sampled
pin reached (run A3). With release 1.2's abstract it fails (run A4): 141
router violations, 2,585 M7 shapes inside the block off the reserved
tracks and 8,594 shapes below M7 inside it.

Outline and placement
---------------------

==================  =============================================================
Item                Value
==================  =============================================================
Die                 394.362 um by 248.130 um (97,853 um2), origin at the south-west corner
Core                390.042 um by 243.810 um, 2.16 um inside the die on every side
Layers              M1 to M7, nothing on M8 or above
Signal pins         200, on M4 at the west edge, y 102.96 to 144.85 um
Supply pins         VDD and VSS, 1,016 each, on M7 at the north and south edges
Orientations        R0, and MX with the pin order reversed
Placed instances    63,028 without fill (53,451 logic cells, 9,560 taps and end caps, 17 memories)
==================  =============================================================

The rules for placing ``lpm`` hold here. Place the west edge on the top's M7
track grid, keep a halo of at least 2 um along the west edge for the pin
wires, and use R0 or MX only. The block's cells stay 2.16 um inside its
outline on every side.

Straps and reserved tracks
--------------------------

Both blocks keep one M7 pattern, counted from their west edge, so the top's
M7 straps and its reserved tracks continue across either block:

==============================  ====================  ====================
Item                            ``lpm``               ``lpm36``
==============================  ====================  ====================
Die width                       365.85 um             394.362 um
M7 track k                      0.016 + 0.064 k um    0.016 + 0.064 k um
M7 tracks                       5,716                 6,162
Reserved for the top (k = 3 n)  1,906                 2,054
VDD straps (k = 12 n + 1)       471                   508
VSS straps (k = 12 n + 7)       470                   508
Supply pins, both nets          1,882                 2,032
==============================  ====================  ====================

Each strap is one track wide (0.032 um) and runs the full height of the
block, and its two ends are the supply pins. Put each block's west edge a
whole number of strap periods (0.768 um) from the top's own pattern, so
that the top's VDD and VSS straps meet the block's on the same tracks at the
north and south edges. The top routes over the block only on the reserved
tracks, which the abstract leaves open over the block's whole height while
it obstructs every other M7 track, as for ``lpm``.

Below M7, the grid differs from ``lpm``'s in one place. ``lpm36`` has one
extra VSS strap on M6 along each of the north and south core edges, so that
the first VSS strap lies within 3.3 um of the die edge, as VDD's does. The
grid takes 23.3% of the unreserved tracks on M5, 16.2% on M6 and 24.7% on M7
(``make LEVEL=lpm36 grid-share``).

Supply
------

The block's own static IR drop, with the supply applied at exactly its strap
ends, is 2.47% (17.3 mV) on VDD and 2.43% (17.0 mV) on VSS at 95.4 mW (sign-off run R22).
The drop of your grid up to the strap ends adds to these figures.

Clocks
------

The clock pins, the clock mux and the constraints are ``lpm``'s. The
insertion delays below come from the views stage of the X5 layout:

=========  ======  ==========  =================  ===============
Clock      Corner  Registers   Mean insertion     Earliest, latest
=========  ======  ==========  =================  ===============
clk        SS      10,055      427.2 ps           335.4, 496.8 ps
clk        TT      10,055      319.8 ps           259.0, 367.8 ps
clk        FF      10,055      260.5 ps           215.0, 298.2 ps
scan_clk   SS      10,055      425.7 ps           334.4, 494.9 ps
scan_clk   TT      10,055      318.6 ps           258.1, 366.2 ps
scan_clk   FF      10,055      259.3 ps           214.2, 296.7 ps
=========  ======  ==========  =================  ===============

The register count holds the 10,038 flops and the 17 memories. The mean
lies 8.1 ps later than ``lpm``'s at SS, so a top with both blocks balances
them separately or takes the difference from the models.

Port budgets
------------

The budgets are ``lpm``'s, and the hand-off constraints turn them into
numbers in the same way. For ``lpm36`` they read:

======================================  =======  =======  =======
Functional delay (ps)                   SS       TT       FF
======================================  =======  =======  =======
Request and other inputs, max           839.26   724.34   658.78
Request and other inputs, min           395.06   295.36   242.39
``req_ready``, max                      -64.15   55.21    113.53
``rsp_valid``, max                      -19.15   100.21   158.53
``rsp_data``, max                       -9.34    93.27    158.53
``scan_out``, max                       29.94    129.64   182.61
``req_ready`` and ``rsp_valid``, min    -410.16  -314.91  -254.70
``rsp_data``, min                       -419.98  -307.97  -254.70
``scan_out``, min                       -459.26  -344.34  -278.78
======================================  =======  =======  =======

======================================  =======  =======  =======
Shift delay (ps)                        SS       TT       FF
======================================  =======  =======  =======
Inputs, max                             2457.34  2342.68  2277.19
Inputs, min                             394.04   294.45   241.56
Outputs, max, lowest                    1557.76  1669.93  1731.10
Outputs, max, highest                   1576.83  1684.11  1741.23
Outputs, min, lowest                    -428.21  -321.24  -259.98
Outputs, min, highest                   -409.14  -307.06  -249.86
======================================  =======  =======  =======

Pins
----

The pin order is ``lpm``'s. From south to north: ``req_data`` ascending,
``req_valid``, ``req_ready``, ``rst_n``, ``clk``, ``scan_clk``,
``scan_mode``, ``scan_en``, the scan pairs, ``rsp_valid`` and ``rsp_data``
ascending. The pins lie between y = 102.96 um (``req_data[0]``) and
y = 144.85 um (``rsp_data[47]``), in the middle band.

Outputs
-------

Each of the 58 outputs is driven by a ``BUFx4_ASAP7_75t_R`` within 10 um of
its pin (``make LEVEL=lpm36 check-outputs``), and any hold delay lies ahead
of that buffer. The models' output transitions are therefore the buffer's:

======  =====================  =====================
Corner  At 10 fF               At 40 fF
======  =====================  =====================
SS      46.6 to 51.9 ps        160.5 to 162.7 ps
TT      29.9 to 32.8 ps        101.5 to 103.2 ps
FF      21.2 to 23.2 ps        70.9 to 72.5 ps
======  =====================  =====================

The figure of each output at both loads and every corner is in the
generated table Output transitions of lpm36
(``doc/lpm36_output_transitions.rst``, ``make LEVEL=lpm36
output-transitions``). The eight ``scan_out`` ports have no arc in the
functional models, so they have no figure there; the shift models give
their arcs. For comparison,
``lpm``'s outputs driven by a hold delay cell reach 230.3 ps at 10 fF and
908.4 ps at 40 fF at SS (Output transitions of lpm).

Scan
----

The eight chains hold 1,254 or 1,255 flops each, 10,038 in all, cut into
stripes from south to north as in ``lpm``. ``make LEVEL=lpm36 scan-shift``
shifts a pattern through every chain of the routed netlist with 0
mismatches.

Known limits of the views
-------------------------

- The memories have a typical Liberty view only, and the models rest on the
  block's 10% derate of them at SS and FF, as for ``lpm``.
- The shift models are ``lpm``'s kind and carry its limits: they share the
  cell name ``lpm36`` with the functional ones, so read one mode's models
  in a session, and they hold only with ``scan_mode`` at 1.
- The models' delay arcs carry no derate. Derate the block's cells by the
  same 5% as its own constraints to agree with them.
- The hand-off constraints derate the memories by name, which matches
  nothing where only the models are read.
- ``lpm36`` holds about 63,000 placed instances, 26% over the requirements'
  figure of about 50,000 (README, Size).
