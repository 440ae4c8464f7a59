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
at 05:02:15 UTC. This machine ran the stages about two to three times
slower than the one of the release 1.1 candidate (synthesis 62 s against
20 s, the tree stage 56 min against 17 min), so the build was stopped while
the narrowed revision was routing. The build folder was kept, the clone
was brought to the landed main (ecd0928: checks and documents only), and
``make narrow THREADS=8`` went on from the narrowed tree checkpoint,
since the content stamps of every earlier stage were unchanged. The
narrowed ECO ended with a setup miss, so the sizing stage of 0c0259d was
added (below) and the rest of both builds ran at that commit:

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
   * - route, narrowed (first started at 09:17:50 and stopped with the session)
     - 09:29:48
     - 56 min
   * - ECO, narrowed (three rounds)
     - 10:26:04
     - 64 min
   * - sizing stage, both revisions (0c0259d)
     - 11:59:06
     - frozen 1 min (no change), narrowed 12 min
   * - final, GDS and views, frozen again (0c0259d)
     - 12:00:25
     - 2 min
   * - final, GDS and views, narrowed
     - 12:21:47
     - 6 min

Sign-off ran beside the builds, on the same clone and build folder, each
with ``--record``:

* ``signoff run signoff/aligner.toml -j 6 --record`` on the frozen build
  at 9b4edd3 (08:13:47 to 08:37:24), and again at 0c0259d (12:05:04 to
  12:29:19) once the sizing stage had copied the ECO result and the final
  stage had streamed the GDS again: the same verdict and figures, since
  the final database is byte-identical (md5
  ``620e846be7ef8228b3a28ab9c0a5d1f1`` before and after).
* ``signoff run signoff/aligner_narrow.toml -j 8 --record`` on the
  narrowed build (12:37:46 to 12:53:57).
* The own checks: ``make -k own-checks OUT=build/aligner THREADS=2`` on the
  frozen build at 9b4edd3, and ``make -k narrow-own-checks
  check-narrow-floorplan check-narrow-pins
  NARROW_PINS_ODB=build/aligner_narrow/6_final.odb THREADS=4`` on the
  narrowed one (``notch/narrow_own_checks.txt``).
* ``make drc-extra-aligner THREADS=6`` and ``make drc-extra-aligner_narrow
  THREADS=8``, the kit's extra DRC rules on each GDS.

``runs/signoff.csv`` carries the 15 figures of each revision from these
``--record`` runs.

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

The sizing stage found the ECO result clean at both corners (``no sizing:
the ECO result meets setup and hold at both corners``) and copied it, so
the final database of 0c0259d is that of 9b4edd3.

The kit's extra DRC rules on this GDS (``make drc-extra-aligner
THREADS=6``, ``notch/extra_drc_aligner.txt``)::

    PASS  drc          3 of 3 items passed, 3114 s

with 862 KLayout rules and no marker in any of the nine marker files.
The SRAM macros are black boxes to it, and density was not checked.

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

``SIGNOFF PASS aligner_narrow: 30 passed; not applicable: rebuilt, levels,
faults, record`` (``notch/signoff_aligner_narrow.txt``), with ``frozen``
passing against run S's frozen final database (22 pin changes excepted)
and both goals met (57.43 and 9.17 mW). The narrowed floorplan log::

    south edge moves north by 79.38 um (21 rows)

Every own check passed (``notch/narrow_own_checks.txt``): scan shift,
four-state reset of the RTL and of the routed netlist, the clock check at
both corners, the feed points, the LEF, the floorplan and scan checks and
the pins::

    PASS clk slow: 7510 register clock pins, insertion delay min 2.120 mean 2.315 max 2.575 ns (limit 3.000), skew 0.454 ns, bound 0.500 ns
    PASS clk fast: 7510 register clock pins, insertion delay min 0.930 mean 1.038 max 1.153 ns (limit 1.500), skew 0.223 ns, bound 0.500 ns
    PASS notch: north-east yes, inner corner at (1879.20, 842.94), expected (1879.20, 842.94)
    PASS utilization: 57.0 % of the L (0.899 mm2 of cells, 0.759 mm2 of macros, L 2.910 mm2), target 48.3 to 60.1 %
    PINS PASS: 229 signal pins, 22 of them moved to the south edge at 79.38 um in their frozen order

So the narrowed revision takes the new notch pins' coordinates from the
frozen database and keeps the south pin order.

The ECO's setup miss and the sizing stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing had no overflow; five rounds of diodes after detailed
routing left no antenna violation. The narrowed ECO then ran its three
rounds and ended with a setup miss (``notch/aligner_narrow/eco.rpt``)::

    round 1 after routing, extracted
      slow  setup WNS    0.036 TNS      0.000  hold WNS    0.126 TNS      0.000 ns
    round 2 after routing, extracted
      slow  setup WNS   -0.226 TNS     -0.666  hold WNS    0.126 TNS      0.000 ns
    round 3 after repair, estimated before routing
      slow  setup WNS    0.267 TNS      0.000  hold WNS    0.126 TNS      0.000 ns
    round 3 after routing, extracted
      slow  setup WNS   -0.673 TNS     -1.149  hold WNS    0.126 TNS      0.000 ns

and sign-off's timing groups on that build agreed
(``notch/signoff_narrow_before_sizing.txt``)::

    fail setup/func/slow_1p08V_125C: -0.67274 ns (at least 0), core_rst_n$_DFF_P_/Q to tpl_rd_addr[6]$_SDFFE_PN0P_/D; 2 of 16106 endpoints miss, by 1.149 ns in all

The cause. The path runs from ``core_rst_n`` through ``_36570_`` into a
reset fanout net with loads over about 1,000 um of the array band, and
each ECO round's ``repair_design`` had hung one more ``sg13g2_buf_1`` on
it: ``fanout29195`` (round 1), ``fanout29289`` (round 2) and
``fanout29297`` (round 3), each driving 0.14 to 0.23 pF of routed wire
with up to 1.46 ns of slew. The ECO stage's log, gathered one line a round::

    round 1: [INFO RSZ-0035] Found 17 fanout violations.   [INFO RSZ-0038] Inserted 34 buffers in 21 nets.
    round 2: [INFO RSZ-0035] Found 1 fanout violations.    [INFO RSZ-0038] Inserted 1 buffers in 3 nets.
    round 3: [INFO RSZ-0035] Found 2 fanout violations.    [INFO RSZ-0038] Inserted 2 buffers in 4 nets.
    each round's routing: [INFO GRT-0015] Inserted 11 diodes. / 2 diodes. / 2 diodes.

and its final report::

    fanout29297/X                             8      9        (VIOLATED)
    fanout29298/X                             8      9        (VIOLATED)

The nets of ``fanout29297`` and ``fanout29298`` each hold eight cells and
a diode (``ANTENNA_265``, ``ANTENNA_266``): the flow's fanout count takes
the diode as a load and reads nine against Liberty's eight, and
``repair_design`` splits such a net with the smallest buffer. Each new net
was estimated from placement until routed, so round 3 read +0.267 ns
before routing and -0.673 ns after. Sign-off counts diodes as capacitance
and not as fanout, so its ``electrical`` passed on that build.

The fix. ``flow/eco_size.tcl`` (0c0259d) is a stage of its own between the
ECO and the final stage, for both revisions. It reads the ECO's routed
database with its own extraction and, while setup or hold fails, repairs
setup by sizing alone (no buffer, clone or pin swap), so that no net is
created and every net keeps its extracted wire; the extraction is read
again after the repair, then only resized cells are legalized and only
their nets routed again. A clean database is copied byte for byte. The
ECO's rounds themselves are unchanged: changing them would change the
frozen revision's signed-off layout. On the narrowed build
(``notch/aligner_narrow/size.rpt``)::

    round 1 after sizing, extracted wires
      slow  setup WNS    0.090 TNS      0.000  hold WNS    0.126 TNS      0.000 ns
    round 1: 1 resized cells (fanout29297 sg13g2_buf_2), 2 nets to route again, 0 wires removed
    round 1: router DRC violations 0, antenna violations 0
    round 1 after routing, extracted
      slow  setup WNS    0.063 TNS      0.000  hold WNS    0.126 TNS      0.000 ns
      fast  setup WNS    2.322 TNS      0.000  hold WNS    0.050 TNS      0.000 ns

The two nets' wires had already gone with the incremental global route's
own update, so none was left to remove; the router routed both, and
sign-off's ``routing`` and ``lvs`` passed on the result.

Sign-off then read +0.063 ns of setup at slow and +0.050 ns of hold at
fast. The worst setup path is the same reset fanout
(``notch/aligner_narrow/paths/func_slow_setup_worst.txt``): ``place25311``,
``fanout29195`` and ``fanout29289`` are still ``sg13g2_buf_1``, each over
0.14 pF. It was read from the report only. Stage by stage (flow's own
reports, flow derates):

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - fast hold (ns)
   * - tree, after repair
     - +0.239
     - +0.042
   * - global route, after two rounds of repair
     - +0.202
     - +0.050
   * - detailed route, extracted
     - +0.052
     - -0.028
   * - ECO round 1, extracted
     - +0.036
     - +0.043
   * - ECO round 3, extracted
     - -0.673
     - +0.050
   * - sizing stage, extracted
     - +0.063
     - +0.050
   * - sign-off
     - +0.063
     - +0.050

.. list-table::
   :header-rows: 1

   * - figure (``aligner_narrow``)
     - run S
     - release 1.1 candidate (old notch)
     - release 1.0 (run R, old notch)
   * - inner corner of the notch
     - (1,879.20, 842.94)
     - (1,879.68, 846.72)
     - (1,879.68, 846.72)
   * - area of the L (um2)
     - 2,909,759
     - 2,913,023
     - 2,913,023
   * - setup slow / hold fast (ns)
     - +0.063 / +0.050
     - +0.055 / +0.050
     - +0.381 / +0.050
   * - ``power_mw`` / ``clock_power_mw``
     - 57.43 / 9.17
     - 58.25 / 9.29
     - 77.52 / 28.70
   * - clock-pin slew at typical (ps)
     - 130.7
     - 130.0
     - not read
   * - ``clk`` spread slow / fast (ns)
     - 0.454 / 0.223
     - 0.539 / 0.214
     - 0.46 / 0.24
   * - IR drop VDD / VSS
     - 0.190 % / 0.187 %
     - 0.337 % (worst rail)
     - 0.383 % / 0.238 %
   * - cells placed
     - 50,766
     - 52,145
     - not read
   * - utilization of the L, routed
     - 58.1 %
     - not read
     - 60.4 %

By class (``notch/classes_aligner_narrow.txt``): 1,507 clock tree buffers
take 8.82 mW, with no dummy load.

The kit's extra DRC rules on this GDS (``make drc-extra-aligner_narrow
THREADS=8``, ``notch/extra_drc_aligner_narrow.txt``)::

    PASS  drc          3 of 3 items passed, 3114 s

with 862 KLayout rules and no marker in any of the nine marker files.
The SRAM macros are black boxes to it, and density was not checked.
