Notch rounded up, run S
=======================

The fault
---------

The requirements give the stage-correction block the north-east 30 % of
the width by 35 % of the height. On the frozen die of 2,685.12 x
1,300.32 um that share is 805.536 x 455.112 um. The floorplan rounded each
share to the nearest site (0.48 um) and row (3.78 um), and both rounded
down. The floorplan log of 7d9c324::

    die 2685.12 x 1300.32 um, notch 805.44 x 453.60 um from (1879.68, 846.72)

A neighbour drawn to its share has its south edge at y = 845.208 um and its
west edge at x = 1,879.584 um, so the L kept a strip 1.512 um high under
the whole notch and 0.096 um wide along its west side, and the result pins
on the notch's south-facing edge (Metal4, from y = 846.72 um down) lay
inside the neighbour. Every layout up to 7d9c324 has this notch: release
1.0 (runs K and R) and the release 1.1 candidate.

The floorplan check accepted a share within 0.005 of its target on either
side, which allows a notch 6.5 um too low or 13.4 um too narrow. Its line on
the placed database of 7d9c324::

    PASS notch: north-east yes, 0.300 of the width by 0.349 of the height from (1879.68, 846.72)

The fix
-------

* ``flow/floorplan.tcl`` rounds the share up: 1,679 sites by 121 rows,
  805.92 x 457.38 um, with the inner corner at (1,879.20, 842.94) (9b4edd3).
  The narrowed floorplan takes its notch from the frozen database, so only
  the narrowed check's corner changes (``eco/narrow/floorplan_check.tcl``).
  The narrowed south strip was already rounded up to whole rows; no other
  area that the outline must leave free is rounded.
* ``flow/check_floorplan.tcl`` holds the notch to at least the share and at
  most one site and one row more. ``tests/cases/notch_rounded_down.tcl``
  moves the inner corner of a placed database one site east and one row
  north, with the result pins on its edges, which on the frozen outline is
  the corner of 7d9c324, and ``make check-floorplan-bad`` must see the check
  fail on it with the notch item alone (ff5179d).
* The checks were seen to fail before the fix: the check of ff5179d on the
  placed database of 7d9c324 (``make place`` on a clean clone at four
  threads) exits 1 with ``FAIL notch: north-east yes, 805.44 x 453.60 um
  from (1879.68, 846.72), share 805.536 x 455.112 um, allowed up to 806.016
  x 458.892 um`` and no other failure. The lines of all four runs of the
  check are in ``notch/floorplan_check.txt``.
* Strip 1 hangs 60 um below the notch, so it moved one row south with it,
  and the score macros moved one site west. The array band lost a row (129
  rows between the halos) and the north band gained one (368.84 um). The
  TopMetal1 straps and the feed points are unchanged:
  ``flow/feed_points.tcl`` in check mode passed on the new power grid
  database and on the final one.
* No script or patch of an ECO or a metal change depends on the old notch:
  the flow has no coordinate of it beyond the die size, so nothing was set
  aside.

Run S
-----

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
9b4edd3, with ``build/`` linked to an empty folder, started on 2026-12-23
at 05:02:15 UTC. The later commits of this landing change checks and
documents only, so the frozen build is that of the landed flow. This
machine ran the stages about two to three times slower than the one of the
release 1.1 candidate (synthesis 62 s against 20 s, the tree stage 56 min
against 17 min), so the narrowed build could not end within the session:

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - time
   * - synthesis to placement, frozen
     - 05:02:15
     - 8 min
   * - clock tree, frozen
     - 05:10:30
     - 56 min
   * - route, frozen (five rounds of diodes after detailed routing)
     - 06:06:01
     - 87 min
   * - ECO, frozen (two rounds)
     - 07:32:35
     - 39 min
   * - final, GDS and views, frozen
     - 08:11:32
     - 6 min
   * - narrowed floorplan to placement
     - 08:17:26
     - 7 min
   * - clock tree, narrowed
     - 08:23:57
     - 54 min
   * - route, narrowed
     - 09:17:50
     - still running when this landing was made

Because ``make signoff`` signs off both revisions only after the narrowed
build, the frozen revision was signed off beside it, on the same clone and
build, with ``signoff run signoff/aligner.toml -j 6 --record`` (08:13:47 to
08:37:24), and its own checks ran as ``make -k own-checks OUT=build/aligner
THREADS=2``. ``runs/signoff.csv`` carries that run's 15 figures for
``aligner``; its ``aligner_narrow`` rows are still those of the release 1.1
candidate, on the old notch.

Frozen revision
---------------

``SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` (``record`` is not applicable with ``--record``). The
floorplan check on the placed database::

    PASS notch: north-east yes, 805.92 x 457.38 um from (1879.20, 842.94), share 805.536 x 455.112 um, allowed up to 806.016 x 458.892 um
    PASS utilization: 53.0 % of the L (0.897 mm2 of cells, 0.759 mm2 of macros, L 3.123 mm2), target 45 to 56 %
    PASS notch_free: no cell, row, pin, strap or wire

The own checks: scan shift (8 chains of 7,740 flops), four-state reset of
the RTL and of the routed netlist, feed points and the LEF passed. The
clock check failed at the slow corner and passed at the fast one
(``notch/aligner/clock_check_slow.log`` and ``clock_check_fast.log``)::

    FAIL clk slow: 7510 register clock pins, insertion delay min 1.964 mean 2.224 max 2.517 ns (limit 3.000), skew 0.553 ns, bound 0.500 ns
    PASS clk slow: 12 macro clock pins, min 1.313 mean 1.378 max 1.441 ns, 0.783 to 0.911 ns ahead of the registers' mean (target 0.7 to 1.3)
    PASS axil_clk mean minus clk mean at slow: 0.045 ns, limit 0.200 ns
    PASS clk fast: 7510 register clock pins, insertion delay min 0.878 mean 0.979 max 1.087 ns (limit 1.500), skew 0.209 ns, bound 0.500 ns

The ECO lifted 6 of 156 early branches (``notch/aligner/eco.rpt``). The
spread is now set by the late side, 0.293 ns above the mean, which the ECO
does not treat. The miss stands in ``signoff/pending``; the clock power work
that would treat it is deferred, and nothing was tried.

Global routing had no overflow. After detailed routing the flow's antenna
check still found 2 nets after five rounds of diodes; the ECO's first round
left none, and sign-off's ``antenna`` passed. Stage by stage (flow's own
reports, flow derates):

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - fast hold (ns)
   * - tree, after repair
     - +0.137
     - +0.046
   * - global route, after two rounds of repair
     - +0.046
     - +0.050
   * - detailed route, extracted
     - +0.100
     - -0.049
   * - ECO round 2, extracted
     - +0.035
     - +0.050
   * - sign-off
     - +0.035
     - +0.037

The worst setup path (``notch/aligner/paths/func_slow_setup_worst.txt``;
the other path files hold the first path of each report) runs from
``lane_half`` through eight placement and fanout buffers, three of them
``sg13g2_buf_1`` (two driving 93 fF each), into the lane adder of
``LANE[11]``, whose capture clock comes through the lane gate's fourth copy
and a delay cell. It was read from the report only.

Figures before and after
------------------------

Before is the release 1.1 candidate (7d406e1, the same flow with the
notch rounded down, less the ECO's branch lift) and release 1.0 (run K);
after is run S.

.. list-table::
   :header-rows: 1

   * - figure (``aligner``)
     - run S
     - release 1.1 candidate
     - release 1.0 (run K)
   * - notch (um)
     - 805.92 x 457.38 from (1,879.20, 842.94)
     - 805.44 x 453.60 from (1,879.68, 846.72)
     - as the candidate
   * - area of the L (um2)
     - 3,122,904
     - 3,126,168
     - 3,126,168
   * - setup slow / hold fast (ns)
     - +0.035 / +0.037
     - +0.224 / +0.033
     - +0.162 / +0.051
   * - ``power_mw`` / ``clock_power_mw``
     - 57.14 / 9.15
     - 57.15 / 9.05
     - 77.32 / 28.78
   * - clock-pin slew at typical (ps)
     - 130.4
     - 129.3
     - 97.7
   * - ``clk`` spread slow / fast (ns)
     - 0.553 / 0.209
     - 0.532 / 0.249
     - 0.427 / 0.220
   * - IR drop VDD / VSS
     - 0.144 % / 0.100 %
     - 0.155 % (worst rail)
     - 0.175 % / 0.460 %
   * - cells placed
     - 50,558
     - 50,729
     - not read
   * - utilization of the L, routed
     - 54.0 %
     - not read
     - 56.2 %

By class (``flow/power_table.py`` on the sign-off folder,
``notch/classes_aligner.txt``): 1,463 clock tree buffers take 8.86 mW,
with no dummy load.

Narrowed revision
-----------------

Not yet laid out on the new notch: the build had passed its floorplan,
placement and clock tree stages and was routing when this landing was
made. After the tree's repair the flow read +0.239 ns of setup at slow and
+0.042 ns of hold at fast (placement estimate, flow derates).
The narrowed floorplan log::

    south edge moves north by 79.38 um (21 rows)

On its placed database the narrowed floorplan check and the pin check
pass (``notch/narrow_placed_checks.txt``)::

    PASS notch: north-east yes, inner corner at (1879.20, 842.94), expected (1879.20, 842.94)
    PASS utilization: 57.0 % of the L (0.899 mm2 of cells, 0.759 mm2 of macros, L 2.910 mm2), target 48.3 to 60.1 %
    PINS PASS: 229 signal pins, 22 of them moved to the south edge at 79.38 um in their frozen order

So the narrowed revision takes the new notch pins' coordinates from the
frozen database and keeps the south pin order. Its sign-off and own checks
have not run on the current outline, since it has no routed database, and
``signoff/pending`` says so. The stages rerun from the
last checkpoint whose inputs are unchanged, so a later session that gets the
build folder back goes on from there.
