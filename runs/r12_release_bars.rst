=============================================
r12: release bars on the build of r11
=============================================

``signoff run signoff/khella_du.toml -j 6 --release`` from a second clean
checkout of f1ae577, on the build that r11 made, while r11's own sign-off
was still running. It took 53 minutes. The verdict::

    SIGNOFF FAIL khella_du (not signed off): 28 passed; failed: mutants, record;
    not applicable: frozen, antenna, levels, faults

The release bars allow nothing open, so the mutant miss of r11 fails here,
as the configuration's pending list says it will. The lock check compared
the project's copy of the locked limits and passed. Every other figure
equals r11's.

The record check failed on three figures::

    fail cell_area_um2: 9245.8, recorded as 9809.5 (within 196)
    fail excepted_endpoints: 14364, recorded as 268 (within 0.02)
    fail synth_cells: 56338, recorded as 60606 (within 1.21e+03)

This checkout of f1ae577 still held the ``signoff.csv`` of r04, because r11
wrote its own record at the end of its run, after this run had started.
The three figures moved on purpose since r04: synthesis at the higher effort
(r09), the chains ordered after the tree (r10), and the reset bypass, whose
bound from the reset ports now covers every register in scan mode. The
record of r11 is committed in d2b0a2e, and run r13 repeats the release bars
on the same build with it.

The report's lines are in ``r12/signoff_summary.txt``.
