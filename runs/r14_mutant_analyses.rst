=========================================
r14: what both mutant analyses decided
=========================================

The sign-off's mutant check has two analyses for a drawn mutant that the
bench does not catch. The equivalence proof compares the mutated design with
the original and cuts out the kit's clock-gate cell like a macro, so every
gate enable is a compared point. The spread analysis follows the mutant's
difference through the design to the outputs and takes the clock gate as an
enable, so a change that only widens a gate enable can be shown harmless
there. Record r08 named only the first. This run looked at both for every
survivor.

What was run
============

Two runs of ``--only design,bench,mutants`` on the RTL and bench of 67f3e3d
(the released RTL), each on its own output folder::

    signoff run signoff/khella_du.toml -j 4 --only design,bench,mutants --out MUT
    signoff run TRIAL.toml -j 4 --only design,bench,mutants --out MUT10

``TRIAL.toml`` is the configuration with ``patience = 10`` in place of 3.
Both drew the same mutants and gave the same verdict, 25 of 30 caught over
all modules and 19 of 20 in control logic, in 660 s and 749 s of the mutant
check. Each analysis runs as a command with a CPU limit (``prlimit``), which
the folder ``mutants/proofs/`` keeps beside its log:

.. list-table::
   :header-rows: 1

   * - Analysis
     - CPU limit at patience 3
     - CPU limit at patience 10
   * - equivalence proof
     - 20 s
     - 20 s
   * - spread analysis
     - 29 s
     - 29 s

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Equivalence proof
     - Spread analysis
   * - 4
     - empty log, no verdict (both runs)
     - progress lines up to 18.7 s (19.2 s at patience 10), then stopped
       by the CPU limit, no verdict
   * - 8
     - empty log, no verdict
     - progress lines up to 18.8 s (17.4 s), then stopped, no verdict
   * - 16
     - empty log, no verdict
     - empty log, no verdict
   * - 24
     - empty log, no verdict
     - empty log, no verdict
   * - 29
     - empty log, no verdict
     - empty log, no verdict
   * - 95 (control)
     - empty log, no verdict
     - empty log, no verdict

For comparison, the spread analysis proved control mutant 92 (a read gate
enabled through reset) in 18.3 s in both runs ("Property proved"), and the
check then set it aside by its rule and redrew it. The spread analysis thus
works on this design, and the survivors need more CPU than its fixed limit
gives. r08 found that the equivalence proof needs about 250 s for mutant 29
and had no answer for 16, 24 and 95 after 900 to 1,500 s. The check deletes
its per-mutant models after the run, so the spread analysis was not repeated
here with a higher limit.

Neither analysis answered that any survivor may show at a port, so no case
had to be worked through the RTL. The port traces of r08 (twelve runs with
each survivor, identical to the unmutated runs) still stand.

Result
======

Both analyses stop at a fixed CPU limit whatever the patience, 20 s for the
proof and 29 s for the spread analysis. The row in ``signoff/pending`` and
record r08 now say so, and the row stays marked as a limit of the check.
