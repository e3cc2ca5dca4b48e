Gate checks of lpm36 (B4 to B10)
================================

The derivative ``lpm36`` wraps ``lpm`` at 36 prefixes, so its compare stage
holds twelve bucket memories where the released block holds ten. Its bench
is the released one, sized by ``LPM_PREFIXES``. The capture gate check
(Bench sizes and capture gates, Capture gates of the bucket memories) now
also checks the write-lane gate of every bucket memory, and it compares the
occupancy field that the free list keeps for every allocated bucket with the
reference model whenever no update is in flight. You run it at either level
with ``make bench-size`` or ``make bench-size LEVEL=lpm36``.

All runs in this record are on the tree of commit c401f6e, on 4 threads.

Survivors at 36 prefixes
------------------------

The sign-off command's function checks at 36 prefixes (run B7) pass, but
two mutants survive:

.. code-block:: text

   note: survivor 7 (all): rtl/lpm_clock_gate.sv:10: u_lpm.u_compare.g_ram[0].u_lane.u_lane_gate.clk
     inverted at pin CLK of u_lpm.u_compare.g_ram[11].u_lane.u_lane_gate.u_icg
   note: survivor 100 (control): rtl/lpm_free_list.sv:67: u_lpm.u_free_list.start stuck at 0 as the
     condition of 'if (start) begin', in the logic of u_lpm.u_free_list.pending_occupancy

Mutant 7 clocks the write lane of bucket memory 11 on the falling edge of
``clk``. Mutant 100 never loads ``pending_occupancy``, so the occupancy
that the free list writes at an allocation or an update is wrong. The free
list reads that field only to write it back, and the engine takes only the
node count. Neither change reaches a port in any run of the sign-off bench. That bench may not bind
probes into the design, so both stay survivors of the sign-off command, as
mutant 9 does at 30 prefixes.

Both mutants were applied to scratch copies of the RTL outside the
repository, and the wrapper was run on each at 36 prefixes:

- Mutant 7 inverts the clock at pin ``CLK`` of the lane gate's cell in
  ``g_ram[11]`` alone, through a parameter that the copy of
  ``lpm_compare`` sets for that group only (run B8).
- Mutant 100 moves ``pending_occupancy`` into its own block under
  ``if (1'b0)``, while the other registers of that block still load on
  ``start`` (run B9). The simulator is four-state, so the register stays
  unknown. Run B10 repeats B9 with the register starting at 0, as in a
  two-state simulator.

The scratch runs used the target with the sources overridden:

.. code-block:: text

   make bench-size LEVEL=lpm36 RTL="<copy>/rtl/lpm_pkg.sv ... <copy>/rtl/lpm36.sv" \
       BENCH_SIZE_DIR=<copy>/bench

Every run of B8, B9 and B10 failed. The first failure of each, in the
``workload`` run, is:

.. code-block:: text

   B8   BENCH FAIL workload edge 7252: the write-lane gate of bucket memory 11 opened with no read of
          that memory 1 edge before
   B9   BENCH FAIL workload edge 82942: the free list gives bucket 0 occupancy x, the model 36
   B10  BENCH FAIL workload edge 82942: the free list gives bucket 0 occupancy 0, the model 36

The earliest failure of each copy is in the ``inserts`` run, at edge 306
for B8 and at edge 296 for B9 and B10. The wrapper catches both survivors
as it stands, so the bench and the wrapper are unchanged.

==================  ===========================  ===============================
Mutant              Sign-off command at 36 (B7)  Gate check at 36
==================  ===========================  ===============================
7, lane gate clock  survived                     12 of 12 runs fail (B8)
100, occupancy      survived                     12 of 12 runs fail (B9, B10)
==================  ===========================  ===============================

Gate check on the unchanged RTL
-------------------------------

Runs B4 and B5 are ``make bench-size LEVEL=lpm36`` and ``make bench-size``.
Each passes all 12 runs. The times are wall time per run, and the logs are
in ``build/bench-size/lpm-30/`` and ``build/bench-size/lpm36-36/``.

==========================  ==========  ===========
Run                         B5, 30      B4, 36
==========================  ==========  ===========
``workload``                6 s         8 s
``inserts``                 2 s         4 s
``splits``                  3 s         4 s
``merges``                  12 s        21 s
``nodes``                   1 s         1 s
``race``                    5 s         6 s
``bad``                     2 s         2 s
``reset``                   5 s         4 s
``review``                  15 s        18 s
``random`` seeds 1 and 2    3 s         3 s
``sweep``                   10 s        11 s
``churn``                   11 s        14 s
All runs                    75 s        96 s
==========================  ==========  ===========

The ``workload`` run at 36 prints these counts:

.. code-block:: text

   lpm_gate_tb: 282804 bucket memory reads, held-row gates opened 282804 times and result gates 282804 times
   lpm_gate_tb: write-lane gates opened 31572 times, free-list occupancy compared 3 times

Sign-off figures
----------------

B6 and B7 are the sign-off command's function checks at each level:

.. code-block:: text

   signoff run signoff/lpm.toml --only lock,design,bench,coverage,mutants --out build/signoff-function
   signoff run signoff/lpm36.toml --only lock,design,bench,coverage,mutants --out build/lpm36/signoff-function

================================  ======================  ======================  ======================
Figure                            B1, 30                  B6, 30                  B7, 36
================================  ======================  ======================  ======================
Design items passed               14 of 14                14 of 14                14 of 14
Bench runs passed                 12 of 12                12 of 12                12 of 12
Line coverage                     100 % (1,059 of 1,059)  100 % (1,068 of 1,068)  100 % (1,068 of 1,068)
Branch coverage                   99.3 % (413 of 416)     99.3 % (423 of 426)     99.3 % (423 of 426)
Mutants caught, all modules       29 of 30                29 of 30                29 of 30
Mutants caught, control logic     20 of 20                20 of 20                19 of 20
Survivors                         9                       9                       7, 100
Wall time                         2 min 14 s              3 min 51 s              4 min 33 s
================================  ======================  ======================  ======================

The survivor of B6 is mutant 9 of B1, which holds the result gate of bucket
memory 9 open and which the capture gate check catches (Bench sizes and
capture gates, Capture gates of the bucket memories). The three branches
not reached in B6 and B7 are the ``else`` arms of ``if (!free_busy)`` at
lines 1058, 1192 and 1232 of ``lpm_engine``. B1 ran without the lock check.

Not checked
-----------

- The lock check did not run in B6 or B7. The command found no shared lock
  folder beside the work tree, so nothing was compared, and this counts as
  a failure to check, not a pass.
- Mutants 7 and 100 still survive the sign-off command's own check at 36,
  and mutant 9 at 30. Only ``make bench-size`` shows them.
- The occupancy comparison waits for every update to finish, so the
  ``workload`` and ``race`` runs compare it only 3 times each.
- B8 places the inversion in RTL, not at the netlist pin that the sign-off
  command mutates. No netlist of lpm36 was run with the wrapper.
- No other mutant draw (``--seed``) and no size other than 30 and 36 was
  run.
