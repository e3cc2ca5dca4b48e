Bench sizes and capture gates (B1 to B3)
========================================

The testbench now runs at each size of the ``PREFIXES`` table in the
specification (Suevite-LPM specification, Names and size), and a check of
the bucket memories' capture gates runs around it. You run both with one
target, which runs the twelve runs of the design's bench list in the
simulator on the RTL, one after another:

.. code-block:: text

   make bench-size PREFIXES=36

The target defines ``LPM_PREFIXES``, which sizes the reference model, and
the wrapper around the bench gives the design the same ``PREFIXES``. Logs
are written to ``build/bench-size/36/``, one for each run. The sign-off
bench still runs at 30 prefixes alone, and its stimulus there is unchanged.
Every line of the twelve run logs at 30 is the same before and after the
change.

Directed cases at other sizes
-----------------------------

At 36 and 42 prefixes, 7 of the 12 runs stopped at their first directed
split. Their fills put 30 routes into a bucket, which was then not full, so
the insert meant to split it went into a free entry instead:

.. code-block:: text

   BENCH FAIL splits edge 1458: stimulus did not reach its case: full root bucket splits at the
     level-two node: model gave status OK split 0 merge 0 bucket 0 occupancy 31 zero 000 tag 01e1
   BENCH FAIL merges edge 1357: stimulus did not reach its case: split of the first sibling: model
     gave status OK split 0 merge 0 bucket 0 occupancy 31 zero 000 tag 01cf

Every failure was the bench's own. No run reached a point where the design
and the reference model disagreed. Each fill that builds a full bucket now
takes its count from ``PREFIXES``. The merge cases build each sibling from
``QUARTER + 3`` routes, so that its bucket starts a few deletes above a
quarter at every size, and the merge rounds give each round next hops for
all of its entries. The expected occupancies follow from the same counts.

=================  =====================  ========  ========  ========
Run                Before, at 36 and 42   30        36        42
=================  =====================  ========  ========  ========
``workload``       pass                   6 s       6 s       8 s
``inserts``        FAIL                   2 s       2 s       2 s
``splits``         FAIL                   1 s       2 s       2 s
``merges``         FAIL                   8 s       8 s       11 s
``nodes``          FAIL                   1 s       1 s       1 s
``race``           pass                   4 s       5 s       5 s
``bad``            FAIL                   1 s       1 s       1 s
``reset``          FAIL                   2 s       3 s       3 s
``review``         FAIL                   6 s       7 s       9 s
``random`` seed 1  pass                   1 s       1 s       1 s
``random`` seed 2  pass                   1 s       2 s       1 s
``sweep``          pass                   6 s       7 s       10 s
All runs           5 of 12                39 s      45 s      54 s
=================  =====================  ========  ========  ========

The last three columns are the runs after the change, all of which pass,
with the wall time of each on 4 threads. Before the change all 12 runs
passed at 30.

Capture gates of the bucket memories
------------------------------------

The one survivor of the sign-off command's mutant check, mutant 9, holds the
result gate of bucket memory 9 open:

.. code-block:: text

   note: survivor 9 (all): rtl/lpm_clock_gate.sv:9: u_compare.capture_read stuck at 1 at pin ENA
     of u_compare.g_ram[9].u_gate_result.u_icg

Each bucket memory has two capture gates. The held-row gate clocks the row
read at edge 7 into the held row at edge 8, and the result gate clocks the
entry flags at edge 9 (Suevite-LPM specification, Lookup pipeline). The
response uses the flags only after a read, and no run of the bench has shown
the open gate at a port. The earlier records take it to change power alone
(Bench and mutants (R6)).

The new check fails a run when a held-row gate opens without a read of its
memory (chip enable 1, write enable 0) at the edge before, or a result gate
without one two edges before. Probes are bound into every bucket macro and
every clock gate cell, and they find their memory by the instance name
``g_ram[N]``, which the RTL and a flattened netlist both carry, so the check
covers every memory at any size. Once reset has acted, it fails unless
exactly one probe stands on each memory and on each of its two gates. A run
prints its counts at the end:

.. code-block:: text

   lpm_gate_tb: 235910 bucket memory reads, held-row gates opened 235910 times and result gates
     235910 times

The check was seen to fail on two scratch copies of the RTL, one with the
result gate of ``g_ram[9]`` held open at 30 prefixes, and one with the
held-row gate of ``g_ram[11]`` held open at 36. Every run failed at the
first edge after reset:

.. code-block:: text

   BENCH FAIL workload edge 269: the result gate of bucket memory 9 opened with no read of that
     memory 2 edges before
   BENCH FAIL workload edge 269: the held-row gate of bucket memory 11 opened with no read of that
     memory 1 edge before

The sign-off bench cannot carry this check. The command's design check
refuses a bench that reaches inside the design, and it counts a bind as
such, as it does a hierarchical name:

.. code-block:: text

   fail bench/inside: 2 places where the bench reaches inside the design: tb/lpm_tb.sv:2927 bind
     fakeram7_256x256, tb/lpm_tb.sv:2928 bind ICGx1_ASAP7_75t_R

The check therefore stands in its own wrapper of the bench (``lpm_gate_tb``),
which only ``make bench-size`` runs, and mutant 9 still survives the sign-off
command's check.

Results
-------

The sign-off figures come from ``signoff run signoff/lpm.toml --only
design,bench,coverage,mutants`` on the tree of commit 4ee30b5 (run B1,
2 min 14 s). The size runs B2 and B3 are ``make bench-size`` at 36 and 42
on the same tree.

==========================================  ===================  ======================
Figure                                      M2                   B1
==========================================  ===================  ======================
Bench runs passed                           12 of 12             12 of 12
Line coverage                               100 %                100 % (1,059 of 1,059)
Branch coverage                             99.3 % (413 of 416)  99.3 % (413 of 416)
Mutants caught, all modules                 29 of 30             29 of 30
Mutants caught, control logic               20 of 20             20 of 20
==========================================  ===================  ======================

The design check passes all 14 items in B1, among them ``bench/parameters``
and ``bench/inside``, since the sign-off bench neither sizes the design nor
binds the probes. M2 is the last such run (Protocol fix, Case M2).

Not checked
-----------

- The sign-off command judges the bench at 30 prefixes alone. At 36 and 42
  the bench ran only in the simulator through ``make bench-size``, not in
  Verilator, which does not take the wrapper's ``defparam`` two levels down.
- The wrapper sets the design's parameter, so it runs on the RTL alone. One
  run (``splits``) on the synthesized netlist of this tree, with a scratch
  copy of the wrapper that leaves the parameter out, found the probes on
  all 10 memories and 20 gates and passed. The routed netlist was not run.
  A netlist in which the bucket macros or the gate cells are renamed fails
  at the probe count rather than passing unchecked.
- The check does not fail a gate that stays shut after a read. The bench's
  lookup and status checks are left to find that.
- No other size than 30, 36 and 42 was run.
