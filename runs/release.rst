Release 1.0
===========

Release 1.0 is commit b2f5fb6. The landing check (``.ci/run`` with HOME
unset, on a clean clone of b2f5fb6) passed before it landed.

Release 1.0 rests on two builds and four sign-off runs:

* run K of closure: ``make final views`` and ``make own-checks`` on a clean
  clone of 6a88466 (run record Closure on the frozen outline);
* run R: ``make narrow`` on a clean clone of 6a0b17d, started from run K's
  build folder, and the narrowed own checks (run record Narrowed revision on
  the frozen netlist);
* ``signoff run signoff/aligner_narrow.toml -j 8 --record`` on run R's
  build, which wrote the narrowed revision's rows of ``runs/signoff.csv``;
* ``signoff run signoff/aligner.toml --release -j 6`` and ``signoff run
  signoff/aligner_narrow.toml --release -j 8``, from a checkout of
  6a0b17d with those rows added and ``build/aligner`` and
  ``build/aligner_narrow`` linked to the two builds.

No file that the frozen build reads changed between 6a88466 and 6a0b17d
(only records, documents and comments in the sign-off configurations), so
run K's database is what ``make final`` builds at 6a0b17d. A single clean
``make signoff`` takes about eight hours and was not run in one piece; its
parts were, as above.

Frozen revision, ``aligner``
----------------------------

The release run at 6a0b17d on run K's build (23 minutes at 6 threads,
beside run R's tree and routing)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  crossings    2 of 2 items passed, 185 s
    PASS  placement    3 of 3 items passed, 375 s
    PASS  grid         7 of 7 items passed, 400 s
    PASS  bench        14 of 14 items passed, 415 s
    PASS  antenna      1 of 1 items passed, 422 s
    PASS  coverage     3 of 3 items passed, 454 s
    PASS  routing      6 of 6 items passed, 825 s
    PASS  rtl          6 of 6 items passed, 832 s
    PASS  lvs          11 of 11 items passed, 1058 s
    PASS  macros       11 of 11 items passed, 1114 s
    PASS  power        4 of 4 items passed, 1147 s
    PASS  drc          3 of 3 items passed, 1193 s
    PASS  electrical   19 of 19 items passed, 1223 s
    PASS  parasitics   3 of 3 items passed, 1223 s
    PASS  gatesim      20 of 20 items passed, 1225 s
    PASS  slack        30 of 30 items passed, 1226 s
    PASS  corners      12 of 12 items passed, 1226 s
    PASS  exceptions   3 of 3 items passed, 1361 s
    PASS  constrained  19 of 19 items passed, 1362 s
    PASS  clocks       16 of 16 items passed, 1362 s
    PASS  sdc          21 of 21 items passed, 1363 s
    PASS  mutants      2 of 2 items passed, 1380 s
            note: survivor 12 (all): rtl/aligner.sv:245: u_store1.tpl_rd_en stuck at 1
    PASS  ir           2 of 2 items passed, 1416 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aligner: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal run K's (``record`` compares them with
``runs/signoff.csv`` and passed): setup +0.162 ns, hold +0.051 ns at fast,
77.3 mW, IR drop 0.460 %, clock slew 97.7 ps. The ``lock`` check, not
applicable in run K's clone, passed here.

Narrowed revision, ``aligner_narrow``
-------------------------------------

The recording run on run R's build ended ``SIGNOFF PASS aligner_narrow: 30
passed; not applicable: rebuilt, levels, faults, record`` (``record`` is
not compared in a run that writes the file). The release run at 6a0b17d
with those rows::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  crossings    2 of 2 items passed, 158 s
    PASS  antenna      1 of 1 items passed, 167 s
    PASS  bench        14 of 14 items passed, 232 s
    PASS  placement    3 of 3 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 241 s
    PASS  grid         7 of 7 items passed, 261 s
    PASS  parasitics   3 of 3 items passed, 328 s
    PASS  electrical   19 of 19 items passed, 329 s
    PASS  corners      12 of 12 items passed, 332 s
    PASS  slack        30 of 30 items passed, 333 s
    PASS  equiv        6 of 6 items passed, 485 s
    PASS  rtl          6 of 6 items passed, 503 s
    PASS  frozen       4 of 4 items passed, 514 s
    PASS  exceptions   3 of 3 items passed, 571 s
    PASS  constrained  19 of 19 items passed, 571 s
    PASS  clocks       16 of 16 items passed, 571 s
    PASS  sdc          21 of 21 items passed, 571 s
    PASS  macros       11 of 11 items passed, 579 s
    PASS  routing      6 of 6 items passed, 684 s
    PASS  gatesim      20 of 20 items passed, 782 s
    PASS  power        4 of 4 items passed, 814 s
    PASS  mutants      2 of 2 items passed, 1021 s
            note: survivor 12 (all): rtl/aligner.sv:245: u_store1.tpl_rd_en stuck at 1
    PASS  ir           2 of 2 items passed, 1070 s
    PASS  lvs          11 of 11 items passed, 1094 s
    PASS  drc          3 of 3 items passed, 1342 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aligner_narrow: 31 passed; not applicable: rebuilt, levels, faults

It took 22 minutes at 8 threads. Its figures equal the recording run's
(``record`` passed): setup +0.381 ns, hold +0.050 ns at fast, 77.5 mW, IR
drop 0.383 %, clock slew 121.9 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``aligner``, run K
     - ``aligner_narrow``, run R
   * - setup, func, slow (ns)
     - +0.162
     - +0.381
   * - hold, func, fast / slow (ns)
     - +0.051 / +0.090
     - +0.050 / +0.058
   * - setup, shift, slow (ns)
     - +15.13
     - +15.85
   * - die area, bounding box (um2)
     - 3,491,515 (limit 3,491,516)
     - 3,278,370 (limit 3,282,024)
   * - cell area (um2)
     - 996,273
     - 999,074
   * - wire length (mm)
     - 2,765
     - 2,754
   * - power (mW)
     - 77.3
     - 77.5
   * - IR drop, VDD / VSS (%)
     - 0.175 / 0.460
     - 0.383 / 0.238
   * - clock slew (ps)
     - 97.7
     - 121.9
   * - ``clk`` insertion, slow (ns), own check
     - 2.14
     - 2.24
   * - ``clk`` register spread, slow / fast (ns), own check
     - 0.427 / 0.220
     - 0.463 / 0.244
   * - utilization of the L, routed (own check)
     - 56.2 %
     - 60.4 %

What failed or went unchecked
-----------------------------

* Nothing failed in the four sign-off runs or in the own checks of either
  revision.
* Not applicable, with the command's reason: ``rebuilt`` (no committed view
  is listed; the views are generated and never committed), ``levels`` (no
  hardened block), ``faults`` (no project fault is listed), and ``frozen``
  on ``aligner`` (the frozen revision freezes nothing).
* Left out by the command at this size: the kit's extra DRC rules and the
  density rules (``decks.extra_rules = false``); the SRAM macros are black
  boxes to DRC and LVS.
* The stricter antenna deck was started on run K's GDS and stopped at its
  two-hour limit in rule Ant.i, with no result. It was not run on run R.
* The mutant survivor (``u_store1.tpl_rd_en`` stuck at 1) stands, with the
  reason in the README.
* ``make signoff`` was not run in one piece from a clean checkout (see
  above).
