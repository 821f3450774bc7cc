=============================
r03: first full sign-off run
=============================

``signoff run signoff/khella_du.toml`` at commit 1e04026 on the routed
database of r02, every check in both modes and at every corner, in a
checkout without the locked copy beside it (so lock read N/A). It took 54
minutes at six jobs. The verdict was SIGNOFF FAIL with 17 checks passed::

    SIGNOFF FAIL khella_du (not signed off): 17 passed; failed: bench, coverage,
    mutants, gatesim, structure, crossings, power, ir, drc, goals, record

Timing, routing and the layout checks passed as in r02: slack 42 of 42,
electrical 13 of 13, clocks 16 of 16, sdc 23 of 23, constrained 19 of 19,
routing 6 of 6, lvs 7 of 7, equiv 6 of 6 and rtl 7 of 7. Each failure, its
cause and what followed:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Check
     - Report line
     - Cause and fix
   * - bench, goals, coverage, mutants
     - ``fail bench_dispatch_per_cycle: 3.2 (at least 4)``; runs listed in
       tb/pending
     - The bench of this commit ran the workload at *L* = 10, beyond the
       largest latency for four per cycle (6), and still had checks that the
       interface had since settled otherwise. Fixed in the bench (4c9596b):
       4.000 per cycle at *L* = 6, all twelve runs pass.
   * - gatesim
     - ``ERROR at 1.250 ns, cycle 1: core outputs are not 0 while the core is
       in reset`` on the final netlist only
     - The stitched scan outputs show the inverted state of each chain's last
       flop. The interface now exempts them and the bench no longer checks
       them in reset (f03ba43).
   * - structure
     - ``fail unread_input: 15 unread inputs``
     - The write-data bits that no register field uses and ``scan_mode``.
       Listed with reasons (ebcbaf8).
   * - crossings
     - ``fail unlisted/func: 67 crossings with no [[crossing]] entry``
     - The register port's synchronizers, its held address, data and read
       data, and both resets. Listed by scheme (ebcbaf8).
   * - drc
     - ``fail rule/M8.S.5: 6 ... at (119.36, 30.45)`` and five more
     - M8 straps of 80 nm lay 75 nm from the rail stacks' M8 pads, and the
       deck wants 80 nm beside an edge of 80 to 120 nm. Where a bank's halo
       cut a strap beside a stack its end edge met a pad. Straps are now 64
       nm wide (48de2a8).
   * - power, ir
     - ``error run: the workload test=workload fails on the final netlist``
     - The same scan-output check as gatesim. Run again in r04.
   * - record
     - ``runs/signoff.csv has no row for khella_du``
     - Recorded by the next full run.
