Release 1.0 in one piece
========================

``make signoff THREADS=8`` from a clean clone of 1ffaace (release 1.0 as
named in the README), with ``build/`` linked to an empty folder, on
2026-12-22 from 11:26:25 to 14:17:10 UTC: **2 h 51 min, exit status 0**.
Beside it ran one other build at four threads (the release 1.1
candidate, trial 7 in the run record Clock power) and nothing else. The
stage starts are in ``release10_one_piece/stage_starts.txt``, the
verdict lines and own-check lines in ``release10_one_piece/verdicts.txt``
and the power by class of both sign-off folders in
``release10_one_piece/classes_aligner.txt`` and
``classes_aligner_narrow.txt`` (written by ``flow/power_table.py``).

An earlier attempt on the same day was stopped in the narrowed route
stage by the session's landing time; its frozen build had matched run K
byte for byte. It is superseded by this run.

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - time
   * - synthesis to placement, frozen
     - 11:26:25
     - 2 min
   * - clock tree, frozen
     - 11:28:58
     - 13 min
   * - route, frozen
     - 11:41:33
     - 38 min
   * - ECO, frozen (three rounds)
     - 12:19:41
     - 24 min
   * - final, GDS and views, frozen
     - 12:43:55
     - 3 min
   * - narrowed floorplan to placement
     - 12:46:29
     - 2 min
   * - clock tree, narrowed
     - 12:48:39
     - 14 min
   * - route, narrowed
     - 13:02:29
     - 36 min
   * - ECO, narrowed
     - 13:38:14
     - 17 min
   * - final, GDS and views, narrowed
     - 13:54:51
     - 2 min
   * - sign-off, ``aligner``
     - 13:57:18
     - 8 min
   * - sign-off, ``aligner_narrow``
     - 14:05:38
     - 8 min
   * - own checks, both revisions
     - 14:14:00
     - 3 min

The frozen build took 1 h 20 min and the narrowed build 1 h 10 min.

Verdicts
--------

- ``SIGNOFF PASS aligner: 29 passed; not applicable: lock, frozen,
  rebuilt, levels, faults``
- ``SIGNOFF PASS aligner_narrow: 30 passed; not applicable: lock,
  rebuilt, levels, faults``

``lock`` was not applicable in this run because the clone was made in a
folder with no locked limits beside it; it is judged in the working
checkout (``signoff lock``), where it passes. ``record`` passed on both
(17 of 17 items), so the figures lie within 2 % of ``runs/signoff.csv``.

Every own check passed on both revisions: scan shift (8 chains of 1,137
bits, 7,740 flops), four-state reset on RTL and netlist, the clock check
at slow and fast, the source list against the final database, the LEF,
the narrowed floorplan and scan checks, and the pins of the narrowed
revision.

Figures against runs K and R
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen, this run
     - run K
     - narrowed, this run
     - run R
   * - setup slack, slow (ns)
     - +0.162
     - +0.162
     - +0.381
     - +0.381
   * - hold slack, fast (ns)
     - +0.051
     - +0.051
     - +0.050
     - +0.050
   * - ``power_mw`` (typical, workload)
     - 77.32
     - 77.32
     - 77.52
     - 77.52
   * - ``clock_power_mw``
     - 28.78
     - 28.78
     - 28.70
     - 28.70
   * - ``sequential_power_mw``
     - 27.80
     - 27.80
     - 27.79
     - 27.79
   * - ``combinational_power_mw``
     - 14.22
     - 14.22
     - 14.50
     - 14.50
   * - ``macro_power_mw``
     - 6.52
     - 6.52
     - 6.53
     - 6.53
   * - clk insertion max / skew, slow (ns)
     - 2.332 / 0.427
     - 2.332 / 0.427
     - 2.441 / 0.463
     - 2.441 / 0.463
   * - clk insertion max / skew, fast (ns)
     - 1.080 / 0.220
     - 1.080 / 0.220
     - 1.149 / 0.244
     - 1.149 / 0.244
   * - ``axil_clk`` minus ``clk``, slow (ns)
     - +0.048
     - +0.048
     - -0.143
     - -0.143

The run repeats runs K and R in every figure above. Its power by class is
release 1.1's baseline (run record Clock power): on the frozen revision
1,656 tree buffers (1,637 of them ``sg13g2_buf_16``) take 26.85 mW and
445 dummy loads 1.45 mW; on the narrowed revision 1,707 tree buffers and
426 dummy loads.

Time of ``make signoff``
------------------------

About three hours at ``THREADS=8`` on a machine of 15 cores with one
four-thread build beside it. The README's earlier estimate of about
eight hours came from runs that shared the machine with several other
builds.
