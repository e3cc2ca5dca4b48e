Trial synthesis (R1)
====================

The first synthesis of the whole RTL at 30 prefixes per bucket, at SS with
RVT and LVT cells, registers kept under their own names and every flop
mapped to a scan-capable DFFHQN.

=========================  ==========
Figure                     R1
=========================  ==========
Cells                      36,215
Registers                  8,786
Inverters                  7,963
Standard cell area         5,202 um2
Macro area (LEF)           33,899 um2
SLVT share                 0%
Worst slack, estimate      +3 ps
=========================  ==========

The inverter count is high because the only scan-capable flop of the kit has
an inverted output alone. The estimate's four worst paths run from the match
registers through the longest-match select to the select registers, so the
select stage is the one to watch at placement. Before buffering, the worst
path is the enable fan-out from the level-three stage to the ten bucket
macros (-195 ps), which placement repair is left to buffer.

Choice of PREFIXES
------------------

The specification's IR calculation ranks the sizes by power, and only 30
keeps a margin below the 3% limit. The trial placement (R2) has 48,512
instances with taps, and the routed block (R4) 42,640 logic cells. At 33
prefixes the count would rise by about 2,000 cells, and at 36 by about 4,000,
which would bring the block nearer the instance target of about 50,000, but
the IR figures of R3 already miss the limit at 30, so the larger sizes were
not tried. PREFIXES stays at 30.
