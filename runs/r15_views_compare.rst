========================================================
r15: SDC views for each corner, model compared in range
========================================================

``make views THREADS=4`` at commit ca7ee48, in a copy of the base build of
commit 67f3e3d. The layout scripts and constraints of the two commits are the
same, so make took every stage as built and redid only the views, the grade
check and the model comparison. The written SDC files were then read back in
timing sessions of their own, and each new check was run on its bad input.
Sign-off was not run, since it reads ``constraints/`` and not these views.

SDC by corner
=============

Before this run ``make views`` wrote one SDC for each mode, in a session with
both corners loaded and the grade at the slow corner. Its clock cells
therefore carried the aged late derate of 1.1235 at FF as well, where the
grade gives 1.05. The file also named the SS library in its
``set_driving_cell`` lines, so a session with only the fast corner loaded
could not read it::

    [ERROR STA-0115] set_driving_cell: no library is named asap7sc7p5t_INVBUF_LVT_SS_nldm_211120.

Each mode is now written once for SS and once for FF, each in a session with
that corner alone loaded and the grade set to it. The FF file of the
functional mode carries::

    set_timing_derate -early 0.9500
    set_timing_derate -cell_delay -late -clock 1.0500
    set_timing_derate -cell_delay -late -data 1.1235
    set_timing_derate -net_delay -late 1.0500
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
    set_timing_derate -cell_delay -late 1.1770 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]

``flow/sdc_grade_check.tcl`` runs ``constraints/grade.tcl`` at the corner
that a file's name gives, with the derate and transition commands recording
what they set, and compares that with the file's ``set_timing_derate`` and
``set_max_transition`` lines, both expanded as the timer expands their
options. It found every file equal to the grade::

    CHECK sdc_grade khella_du.func.ss.sdc slow 0 differences in 30 settings from 8 lines PASS
    CHECK sdc_grade khella_du.func.ff.sdc fast 0 differences in 30 settings from 9 lines PASS
    CHECK sdc_grade khella_du.shift.ss.sdc slow 0 differences in 30 settings from 8 lines PASS
    CHECK sdc_grade khella_du.shift.ff.sdc fast 0 differences in 30 settings from 9 lines PASS

Each written file, read alone at its own corner on the build's SPEF, gives
the same worst slacks as the committed mode SDC with the grade at that
corner. The old functional file gave FF hold 1.2 ps short, through the aged
capture clock.

.. list-table:: Worst slack, flow timing on the SPEF of the base build (ps)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Constraints read
     - Hold at FF
     - Hold at SS
     - Setup at SS
   * - ``constraints/func.sdc``, grade at the session's corner
     - +10.94
     - +29.67
     - +47.21
   * - ``khella_du.func.ff.sdc`` and ``khella_du.func.ss.sdc``
     - +10.94
     - +29.67
     - +47.21
   * - the former ``khella_du.func.sdc``, both corners loaded
     - +9.75
     - +29.67
     - +47.21
   * - ``constraints/shift.sdc``, grade at the session's corner
     - +10.94
     - +29.67
     - +412.52
   * - ``khella_du.shift.ff.sdc`` and ``khella_du.shift.ss.sdc``
     - +10.94
     - +29.67
     - +412.52

The port budgets now count from the register nearest the mean clock arrival
at each file's own corner (``u_dispatch.ren_uop[249]`` at SS and
``u_rob.g_row[44].seq_row_q[4]`` at FF for ``clk``). The register that the
former file took for both corners lay within 0.02 ps of the SS mean and
0.17 ps of the FF mean, so the budgets hardly move. The per-mode files of the
base build also hold ``set_max_fanout 32``, which the constraints gained in
470cf2d after this branch's base. The r15 files, written from the
constraints of 67f3e3d, do not. The grade check does not look at fanout.

The bad input ``tests/cases/sdc_grade/khella_du.func.ff.sdc`` carries the
slow corner's derates under the fast corner's name, as the former view did.
``make check-sdc-grade-case`` refuses it::

    khella_du.func.ff.sdc: design cell_delay clock rise late: grade 1.05, written 1.1235
    khella_du.func.ff.sdc: design cell_delay clock fall late: grade 1.05, written 1.1235
    CHECK sdc_grade khella_du.func.ff.sdc fast 2 differences in 30 settings from 8 lines FAIL

Model against block
===================

``flow/model_compare.tcl`` now sets the transition at both clock ports to
10, 40 and 80 ps, the clock limit. At each it compares setup and hold of
``dec_valid``, ``cmp_valid[0]`` and ``cfg_req`` at data transitions of 10,
40 and 80 ps, clock to output of ``ren_valid[0]`` and ``ret_valid[0]`` at
the 10 fF port load, and the insertion delay of both clocks. That is 78
entries. The model side interpolates the model's tables at each point. The
block side is ``report_checks`` and ``report_clock_latency`` on the routed
block with the same SDC and grade. An entry must agree within 1 ps, or within
the tolerance of a cause written in the script, or the script ends with a
failing CHECK line and exit code 1::

    CHECK model_arcs 78 compared, worst 0.3 ps, 0 over their limit PASS

No entry is off by more than 1 ps, so no cause is written. The largest is
+0.29 ps on the late clock to output of ``ren_valid[0]`` at 10 ps.

Before this change, clock to output was read from the model's tables at
10 fF, and the model came out 0.6 to 0.9 ps under the block (run r11 gave
the same). The model writer gives each output pin a capacitance of its
own, for ``ren_valid[0]`` the 0.32 fF of wire between its output buffer and
the pin, and the timer adds that to the load at which it reads the tables. The script now does the same. As a check of that reading, the model was
timed once in OpenSTA in a small netlist that drives a 10 fF port from
``ren_valid[0]`` and ``ret_valid[0]``. It gave 480.35 and 385.18 ps late at
the 10 ps clock, within 0.01 ps of the script's model figures.

.. list-table:: Late clock to output of ``ren_valid[0]``, 10 fF (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Reading
     - Model
     - Block
     - Difference
   * - former script: tables at 10 fF, zero clock transition
     - 476.2
     - 476.8
     - -0.6
   * - r15: tables at 10.32 fF, 10 ps clock transition
     - 480.3
     - 480.1
     - +0.29

The whole comparison, from ``build/flow/views/khella_du_ss_aged.compare.txt``.
Each cell gives the model, the block and their difference. Setup and hold
are at the input with the clock at the block's clock port, clock to output
runs from the clock port, and insertion is the latency at the registers.

.. list-table:: Model against block at SS, aged: model, block and difference (ps)
   :header-rows: 1
   :widths: 32 12 19 19 19

   * - Arc
     - Data or load
     - Clock 10 ps
     - Clock 40 ps
     - Clock 80 ps
   * - ``dec_valid`` setup
     - 10 ps
     - -14.1, -14.1, -0.03
     - -21.5, -21.4, -0.04
     - -28.9, -28.8, -0.04
   * - ``dec_valid`` hold
     - 10 ps
     - 109.2, 109.2, 0.00
     - 117.8, 117.8, +0.01
     - 126.4, 126.4, 0.00
   * - ``dec_valid`` setup
     - 40 ps
     - -4.1, -4.1, -0.03
     - -11.4, -11.4, -0.03
     - -18.9, -18.8, -0.03
   * - ``dec_valid`` hold
     - 40 ps
     - 100.7, 100.7, 0.00
     - 109.3, 109.3, +0.01
     - 117.9, 117.9, 0.00
   * - ``dec_valid`` setup
     - 80 ps
     - 4.9, 4.9, -0.03
     - -2.5, -2.5, -0.04
     - -9.9, -9.9, -0.04
   * - ``dec_valid`` hold
     - 80 ps
     - 93.1, 93.1, 0.00
     - 101.7, 101.7, +0.01
     - 110.3, 110.3, 0.00
   * - ``cmp_valid[0]`` setup
     - 10 ps
     - -9.8, -9.8, -0.02
     - -17.2, -17.2, -0.03
     - -24.6, -24.6, -0.03
   * - ``cmp_valid[0]`` hold
     - 10 ps
     - 98.5, 98.5, 0.00
     - 107.2, 107.2, 0.00
     - 115.9, 115.9, 0.00
   * - ``cmp_valid[0]`` setup
     - 40 ps
     - 0.8, 0.9, -0.03
     - -6.5, -6.5, -0.03
     - -14.0, -13.9, -0.02
   * - ``cmp_valid[0]`` hold
     - 40 ps
     - 89.9, 89.9, 0.00
     - 98.6, 98.6, 0.00
     - 107.2, 107.2, 0.00
   * - ``cmp_valid[0]`` setup
     - 80 ps
     - 13.3, 13.3, -0.03
     - 5.9, 5.9, -0.02
     - -1.5, -1.5, -0.03
   * - ``cmp_valid[0]`` hold
     - 80 ps
     - 81.5, 81.5, 0.00
     - 90.1, 90.1, 0.00
     - 98.8, 98.8, 0.00
   * - ``cfg_req`` setup
     - 10 ps
     - 18.6, 18.6, -0.02
     - 10.2, 10.3, -0.03
     - 2.2, 2.2, -0.02
   * - ``cfg_req`` hold
     - 10 ps
     - 45.3, 45.3, 0.00
     - 55.1, 55.1, 0.00
     - 64.7, 64.7, 0.00
   * - ``cfg_req`` setup
     - 40 ps
     - 28.6, 28.6, -0.03
     - 20.2, 20.3, -0.02
     - 12.2, 12.2, -0.03
   * - ``cfg_req`` hold
     - 40 ps
     - 36.9, 36.9, 0.00
     - 46.7, 46.7, 0.00
     - 56.2, 56.2, 0.00
   * - ``cfg_req`` setup
     - 80 ps
     - 37.4, 37.5, -0.03
     - 29.1, 29.2, -0.02
     - 21.1, 21.1, -0.03
   * - ``cfg_req`` hold
     - 80 ps
     - 29.4, 29.4, 0.00
     - 39.2, 39.2, 0.00
     - 48.8, 48.7, 0.00
   * - ``ren_valid[0]`` clock to output, late
     - 10 fF
     - 480.3, 480.1, +0.29
     - 488.9, 488.7, +0.21
     - 497.6, 497.4, +0.16
   * - ``ren_valid[0]`` clock to output, early
     - 10 fF
     - 385.5, 385.6, -0.07
     - 392.9, 393.0, -0.09
     - 400.4, 400.5, -0.08
   * - ``ret_valid[0]`` clock to output, late
     - 10 fF
     - 385.2, 385.2, 0.00
     - 393.8, 393.8, -0.05
     - 402.4, 402.5, -0.08
   * - ``ret_valid[0]`` clock to output, early
     - 10 fF
     - 304.8, 305.0, -0.18
     - 312.2, 312.4, -0.19
     - 319.6, 319.8, -0.20
   * - ``clk`` insertion, late
     - 
     - 249.7, 249.8, -0.02
     - 258.2, 258.3, -0.11
     - 266.7, 266.9, -0.17
   * - ``clk`` insertion, early
     - 
     - 156.7, 156.7, 0.00
     - 164.1, 164.1, 0.00
     - 171.6, 171.6, 0.00
   * - ``cfg_clk`` insertion, late
     - 
     - 126.8, 126.8, -0.01
     - 136.6, 136.6, -0.03
     - 146.1, 146.1, -0.04
   * - ``cfg_clk`` insertion, early
     - 
     - 100.0, 100.0, 0.00
     - 108.3, 108.3, 0.00
     - 116.3, 116.3, 0.00

No compared path passes through a bank. The bad input is a script,
``tests/cases/model_compare/unaged_arc.tcl``, which divides the late clock
to output tables of ``ren_valid[0]`` by the 1.07 aging factor. ``make
check-model-compare-case`` shows the comparison refusing the result::

    ren_valid[0] clock to output, late       10   10 fF     448.9     480.1     -31.14    1.0 FAIL
    ren_valid[0] clock to output, late       40   10 fF     457.0     488.7     -31.77    1.0 FAIL
    ren_valid[0] clock to output, late       80   10 fF     465.0     497.4     -32.39    1.0 FAIL
    CHECK model_arcs 78 compared, worst 32.4 ps, 3 over their limit FAIL

A cause was also tried once on that model, in a copy of the script that
allowed 32 ps on that arc at 10 and 40 ps. Those two entries then passed
with the cause printed beside them, and the entry at 80 ps still failed.
Both new bad inputs also fail as they must in ``make checks-bad-inputs``,
with the seven older ones.

Run time
========

From ``build/flow/logs/times.txt``, at four threads. ``make views`` took
41 s in all, which includes hashing the inputs of every stage.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Time
   * - abstract
     - 3 s
   * - timing model
     - 14 s
   * - SDC, each of four modes and corners
     - 3 to 4 s
   * - grade check of the four SDC files
     - 0.2 s
   * - model comparison
     - 5 s
   * - model comparison on its bad input (``make check-model-compare-case``)
     - 9 s

Not checked
===========

The comparison covers one input of three interfaces and two outputs, at the
10 fF load only, and the model at SS only. No FF model is written. No TT
SDC is written. The grade at TT equals that at SS, and the specification
judges setup and hold at SS and FF. Sign-off was not run on this build, and the
committed abstract and model are unchanged (both equal to the rebuilt ones).
