Release 1.1 candidate run (not released)
========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
7d406e1 (trial 7's scripts with the ECO's clock leaf sizing), with
``build/`` linked to an empty folder, on 2026-12-22 from 16:57:24 to
20:16:57 UTC: 3 h 20 min, **exit status 2**. Beside it ran, at four
threads or fewer, a short sign-off run of the frozen clock checks, the
extra DRC rules on each revision's GDS and a CI run at three threads. The
commands and their start times are in ``release11/stage_starts.txt``, the
verdict and own-check lines in ``release11/verdicts.txt``.

Both revisions are signed off by the sign-off command with the power
goals met, but the own clock check fails on both at the slow corner: the
spread of ``clk`` over its registers is 0.532 ns (frozen) and 0.539 ns
(narrowed) against the specification's bound of 0.5 ns. Release 1.1 is
therefore not declared on this build, and no ``--release`` run was made.

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - time
   * - synthesis to placement, frozen
     - 16:57:24
     - 3 min
   * - clock tree, frozen
     - 17:00:13
     - 17 min
   * - route, frozen
     - 17:17:34
     - 33 min
   * - ECO, frozen (two rounds)
     - 17:51:00
     - 21 min
   * - final, GDS and views, frozen
     - 18:12:12
     - 3 min
   * - narrowed floorplan to placement
     - 18:14:49
     - 3 min
   * - clock tree, narrowed
     - 18:17:28
     - 23 min
   * - route, narrowed
     - 18:40:30
     - 38 min
   * - ECO, narrowed (three rounds)
     - 19:18:29
     - 34 min
   * - final, GDS and views, narrowed
     - 19:52:20
     - 3 min
   * - sign-off, ``aligner`` and ``aligner_narrow``
     - 19:54:57
     - 18 min
   * - own checks, both revisions
     - 20:12:38
     - 4 min

Verdicts
--------

- ``SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record``
- ``SIGNOFF PASS aligner_narrow: 30 passed; not applicable: rebuilt,
  levels, faults, record``

``record`` is not applicable with ``--record``: the run wrote its 15
figures to ``runs/signoff.csv`` instead of comparing them. ``lock``
passed on both. ``goals`` passed 6 of 6 and 7 of 7, ``clocks`` 16 of 16
on both (clock-pin slew at typical 129.3 and 130.0 ps, against 150.56 ps
in trial 7).

Own checks: scan shift, four-state reset of RTL and netlist, the source
list against each final database, both LEFs, the narrowed floorplan and
scan checks and the narrowed pins passed. The clock check failed at the
slow corner on both revisions and passed at the fast corner:

::

  frozen, slow: FAIL clk slow: 7510 register clock pins, insertion delay min 1.811 mean 2.104 max 2.343 ns
                (limit 3.000), skew 0.532 ns, bound 0.500 ns
                PASS SRAM pins 0.763 to 0.947 ns ahead; axil_clk skew 0.109 ns; axil_clk minus clk +0.028 ns
  frozen, fast: PASS clk 0.806 to 1.055 ns, skew 0.249 ns; SRAM 0.345 to 0.420 ns ahead; axil_clk minus clk -0.005 ns
  narrowed, slow: FAIL clk slow: 7510 register clock pins, insertion delay min 1.962 mean 2.241 max 2.501 ns
                (limit 3.000), skew 0.539 ns, bound 0.500 ns
                PASS SRAM pins 0.848 to 0.936 ns ahead; axil_clk skew 0.090 ns; axil_clk minus clk +0.075 ns
  narrowed, fast: PASS clk 0.899 to 1.113 ns, skew 0.214 ns; SRAM 0.395 to 0.440 ns ahead; axil_clk minus clk -0.005 ns

The full logs are ``release11/aligner/clock_check_*.log`` and
``release11/aligner_narrow/clock_check_*.log``.

Figures against release 1.0
---------------------------

Sign-off's report of this run; release 1.0 is its run in one piece
(runs K and R).

.. list-table::
   :header-rows: 1

   * - figure
     - ``aligner``, this run
     - ``aligner``, release 1.0
     - ``aligner_narrow``, this run
     - ``aligner_narrow``, release 1.0
   * - ``power_mw`` (goal at most 62)
     - 57.15
     - 77.32
     - 58.25
     - 77.52
   * - ``clock_power_mw`` (goal at most 13)
     - 9.05
     - 28.78
     - 9.29
     - 28.70
   * - sequential / combinational / macros (mW)
     - 27.35 / 14.22 / 6.52
     - 27.80 / 14.22 / 6.52
     - 27.33 / 15.10 / 6.53
     - 27.79 / 14.50 / 6.53
   * - setup slack, slow (ns)
     - +0.224
     - +0.162
     - +0.055
     - +0.381
   * - hold slack, fast (ns)
     - +0.033
     - +0.051
     - +0.050
     - +0.050
   * - clock slew at typical (ps)
     - 129.3
     - not read
     - 130.0
     - not read
   * - IR drop
     - 0.155 %
     - as run K
     - 0.337 %
     - as run R
   * - cells placed
     - 50,729
     - not read
     - 52,145
     - not read

By class (``flow/power_table.py`` on each sign-off folder,
``release11/classes_aligner.txt`` and ``classes_aligner_narrow.txt``):
the clock tree buffers take 8.83 mW on the frozen revision (1,445 cells:
1,292 ``sg13g2_buf_2``, 110 ``sg13g2_buf_4``, 30 ``sg13g2_buf_8``, 13
``sg13g2_buf_16``) against 26.85 mW for release 1.0's 1,656 buffers, and
8.96 mW on the narrowed one; neither revision has a dummy load.

The narrowed revision's setup slack fell from +0.381 to +0.055 ns. Its
worst path (``release11/aligner_narrow/paths/func_slow_setup_worst.txt``;
the other path files hold the first path of each report, which sorts by
group) runs from ``u_match_ctrl.pass_row[1]`` to ``tpl_rd_addr[1]``
through three ``sg13g2_buf_1`` placement buffers that drive 133 to 222 fF
of wire each (1.08 ns for the largest alone); the clocks help it (launch
2.344 ns, capture 2.153 ns after the edge at slow with the SDC's
derate). The repair left these buffers at their smallest size because
the path met its margin. It is a weakness, not a miss, and was read
from the report only: no fix has been tried.

Extra DRC rules
---------------

``make drc-extra`` in its first form (the same commands by hand, at four
threads, on this build's GDS, each with its own ``--out``):

- ``aligner``: ``PASS drc 3 of 3 items``, 862 KLayout rules (the
  sign-off run's deck, without them, ran 590), 0 markers in all nine marker files
  (front end, back end, wells and six extra decks), 1,966 s
  (``release11/extra_drc_aligner.txt``).
- ``aligner_narrow``: ``PASS drc 3 of 3 items``, 862 KLayout rules, 0
  markers, 2,102 s (``release11/extra_drc_aligner_narrow.txt``).

These are results on the candidate's GDS. The GDS of release 1.1 will
differ by the ECO's lift of early branches, so the extra rules are to be
run again on it.

Both notes of the tool stand: the kit's SRAM macros are black boxes, and
density was not checked.

Diagnosis of the spread
-----------------------

The check's arrivals on the frozen final database, grouped by leaf
buffer (a session of the check's own kind, read only): the earliest
register, ``u_ren.product_magnitude[3]``, hangs on
``clkbuf_leaf_245_clk_regs`` (fanout 2) at 0.294 ns before the mean, and
about 330 register pins of ungated ``clk_regs`` leaves lie more than
0.2 ns before it; the latest, ``image_shadow[321]``, hangs on a gated
branch of ``u_row_fetch.IMAGE_CHUNK[2]`` behind two delay cells at
0.239 ns after it. At the tree stage trial 6 read a spread of 0.391 ns;
the routed wires moved the ungated branches earlier than the gated ones.
None of the 15 leaves resized by the ECO is among the early ones.

Fix (``flow/clock_eco.tcl``, early register branches): in ECO round 1,
on the routed extraction, each buffer above the leaves with a register
more than 0.2 ns before the mean of ``clk`` takes one delay cell in
front of it, chosen by trial to bring its earliest register nearest to
0.12 ns before the mean while its latest stays within 0.2 ns after it.
The first form of the step, which lifted only branches whose registers
were all early, lifted 2 of 155 buffers on this build's routed database
and was stopped; the second form's trial on the same database is in the
run record Clock power (trial 8).
