Whole sign-off runs R9 and R10
==============================

R9 ran on the build of commit b381b85, after the port buffers moved into the
placement repair. It used the new locked limits and failed three checks:

- power, whose error also stopped ir::

    error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

  The limits set 0 for fakeram_256x128 and fakeram7_256x32, which means the
  Liberty power alone. The command refuses the figure, so power and ir are
  listed as tool rows in ``signoff/pending``.
  Found later: the limits were at fault, not the command, whose rule is that
  an added macro power must be above zero. The corrected limits list only
  the 256x256 memories, and power and IR ran in R13 (``signoff_r13.rst``).
- electrical, at two macro clock buffers::

    fail slew/func/SS: 2 pins over; worst macro_clock_buffer_10/A 0.5137 ns (at most 0.32), macro_clock_buffer_5/A 0.339 ns (at most 0.32)

  The two east bucket macros had been hung on the root net and its first
  level, which run across the die. Once routed, they were clocked 172 and
  213 ps ahead of their registers against an aim of 60 ps. The clock stage
  now tries no net whose driver is more than 300 um from the pin. The leads
  became 62 to 79 ps, and the mean insertion delay at SS fell from 603 to
  445 ps (clock report of the rebuilt layout). On that layout
  ``--only electrical,clocks,slack`` passed, with setup +80.6 ps and hold
  +13.3 ps.
- record, because power_mw was not measured.

R10 ran on the build of commit 468b160 (RTL with the M1 and M3 fixes, the
macro clock fix, ECO hold margin 6 ps, rebuilt views), with ``--record``::

    OPEN  power        0 of 1 items passed, 713 s
    OPEN  ir           0 of 1 items passed, 713 s
    PASS  slack        36 of 36 items passed, 789 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    SIGNOFF OPEN lpm (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, levels, faults, record

============================  =========  =========
Figure                        R8         R10
============================  =========  =========
Setup slack, SS               +31.3 ps   +34.4 ps
Hold slack                    +12.0 ps   +4.3 ps
Synthesized cells             36,200     36,241
Cell area                     6,572 um2  6,568 um2
Power                         125.4 mW   not run
============================  =========  =========

The hold slack of R10 is below the +5 ps that the block must keep for flat
timing at the top, although the flow's own timing of the same layout reads
+8.8 ps at FF. That gap is listed in ``signoff/pending``. The pending row for
ir shown above is the R8 text. The row was replaced by the tool row after R10.
