Trial placement (R2, R3)
========================

The R1 netlist was placed on the designed floorplan: bucket rows against the
north and south edges in facing pairs, the unpaired macro of each row in its
own channel at the east end, the trie pairs and the free-list macro in the
west region, every third M7 track blocked.

=====================================  ==================
Figure                                 R2
=====================================  ==================
Core                                   361.5 x 226.0 um, 1.60 to 1
Utilization at the floorplan           48.2%
Utilization after repair               49.3%
Instances after repair                 48,512
Logic cells after repair               39,665
WNS / TNS, ideal clock                 +55.9 ps / 0
Hold, ideal clock                      -2.0 ps
Grid share M5 / M6 / M7                23.0% / 15.7% / 24.7%
Scan chains                            8 of 1,098 to 1,099 flops
=====================================  ==================

The worst setup path runs from the compare array's length registers through
the select to the response stage (571 ps of logic, 109 ps of wire, 21 cells),
then the engine's size counts (about 600 ps of logic). Logic depth is the
cause, not wire, and the margin holds, so the second select stage was not
needed. The only hold miss is from a scan input port to the first flop of a
chain, left to the repair after the clock tree.

Static IR at placement
----------------------

R3 feeds each rail only at its M7 strap ends on the north and south edges
(942 for VDD, 940 for VSS), with macro power from the limits and cells at
default activity, at TT and 0.7 V.

================  ========  ========  ==================================
Supply            Drop      Share     Plan
================  ========  ========  ==================================
VDD               33.3 mV   4.76%     4.5% without M3, 3.2% with M3
VSS               33.6 mV   4.79%
================  ========  ========  ==================================

The calculation in the plan (the first attempt) assumed that M3 straps would
bring the drop to 3.2%. R3 has M3 straps under and between the M5 straps and
still reads 4.8% at only 84 mW, against the plan's 110 mW. The drop comes
from the vertical path across the macro rows, where only M5 and M7 carry
current, and both are already near their 25% share. The limit stays open.
