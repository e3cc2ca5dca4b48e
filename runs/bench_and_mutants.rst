Bench and mutants (R6)
======================

The first run of the bench under the sign-off command failed every test
within 30 cycles of the first request, while all ten tests passed in the
four-state simulator. A probe showed that the design saw ``req_valid`` one
edge late: the stimulus runs in class methods, and Verilator does not wake
the design's logic on a write made there. The ports are now driven from a
module process a tenth of a period after the falling edge, and every run
passes in both simulators.

The mutant check then caught 23 of 30 drawn mutants against a bar of 26.
Each survivor got a test:

======  ==============================================================  ==================
Mutant  Change                                                          Caught by
======  ==============================================================  ==================
2       A write lane takes a partner's empty entries in a merge         ``merges`` rounds
6       The merge partner is never found above the owner's bit          ``merges`` rounds
11      One bit of the longest-match length vector is lost              ``sweep``
20      In scan mode the core clock is clk OR scan_clk                  ``reset`` (scan check)
22      A delete from entry 8 does not free the bucket                  ``sweep``
======  ==============================================================  ==================

With those, 28 of 30 are caught, and 20 of the control-logic draw. Two
survive. Mutant 9 holds a capture register's clock gate open, which changes
power alone. Mutant 23 loads the merge's entry count one state early, where
the value is already the same, so no port can show it.

=================================  ===========
Figure (R6)                        Value
=================================  ===========
Mutants caught, all modules        28 of 30
Bench runs                         12, 5.3 s
Coverage                           passed
=================================  ===========
