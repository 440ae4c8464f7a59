Late gated branches, run T
==========================

The miss
--------

The specification (Clocks and resets) bounds the spread of ``clk`` over its
registers at 0.5 ns at the slow and the fast corner. Run S's frozen build
(run record Notch rounded up, run S) missed it at slow. Run T rebuilt that
database from a clean clone of 06f46ca at ``THREADS=8``: its final
database has run S's md5 (``620e846be7ef8228b3a28ab9c0a5d1f1``), and the own
clock check on it (``late_gates/run_s_clock_check_slow.log``)::

    FAIL clk slow: 7510 register clock pins, insertion delay min 1.964 mean 2.224 max 2.517 ns (limit 3.000), skew 0.553 ns, bound 0.500 ns
        earliest u_store1.tpl_data[15]$_DFFE_PP_/CLK, latest u_match_array.u_tree.LEVEL[4].row[56]$_DFF_P_/CLK

The cause
---------

Every register's clock arrival at slow was read on the routed database
before the ECO, with its own extraction and the flow's derate of 5 %, and
grouped by the clock gate above it (a script outside the tree, run once).
The mean was 2.435 ns. The late side was one gate's tree::

    gate                                         registers  from mean  mean     to mean
    u_match_array.u_lane_gate.u_cell_clone4         363      +0.136   +0.233   +0.298
    u_row_fetch.IMAGE_CHUNK[2].u_gate.u_cell          72      +0.064   +0.138   +0.223
    u_match_array.u_lane_gate.u_cell_clone1          277      +0.053   +0.151   +0.209
    ungated registers                               2078      -0.329   -0.051   +0.181

The fourth copy of the lane gate hangs on the clock trunk, so its output
comes early (0.797 ns), and the tree stage had put two delay cells behind
it on the placement estimate, an ``sg13g2_dlygate4sd3_1`` (0.60 ns) and an
``sg13g2_buf_4``. Below them four levels of ``sg13g2_buf_2`` came out
later once routed, and all 363 registers ended 0.136 to 0.298 ns after the
mean. The ECO's routed balance sized leaves, lifted early branches and
balanced the ``axil_clk`` port and the SRAM pins; nothing in it made a
late branch earlier.

The early side had a second cause. The lift of early branches read each
branch in turn, and a lift leaves the net above it estimated from
placement until it is routed. With a debug line added to a copy of the
lift (outside the tree), run S's routed database showed::

    DEBUG group ctree_clk_h2_207 earliest 2.222 early bound 2.225
    DEBUG group ctree_clk_h2_192 earliest 2.286 early bound 2.225

``ctree_clk_h2_207`` was lifted, and ``ctree_clk_h2_192``, under the same
buffer and 2.170 ns on the extraction, then read 2.286 ns and kept no
cell. It holds ``u_store1.tpl_data[15]``, the earliest register of the
failing check.

The fix
-------

``flow/clock_eco.tcl`` (313d3fc), both in the ECO's routed clock balance,
so both revisions get them:

* Late gated branches. Before the lift, a gate whose latest register comes
  more than 0.2 ns after the mean of ``clk`` has the delay cells of the
  tree stage behind its output sized again. Every combination of the delay
  masters is tried on the first two cells, and the gate keeps the one that
  brings its latest register nearest to 0.12 ns after the mean without
  putting its earliest more than 0.2 ns before it. A swap keeps every net's
  extraction, so the trials read routed wires.
* Early branches are chosen on the extraction before any cell goes in;
  each chosen branch's master is then tried as before.

The tool's lines on the frozen build (``late_gates/aligner/eco.rpt``)::

    gate u_row_fetch.IMAGE_CHUNK\[2\].u_gate.u_cell: 72 pins 2.499 to 2.658 ns, clock_delay1718320 and clock_delay1818321 from sg13g2_dlygate4sd2_1 and sg13g2_buf_4 to sg13g2_dlygate4sd1_1 and sg13g2_buf_4, 2.415 to 2.575 ns
    gate u_match_array.u_lane_gate.u_cell_clone4: 363 pins 2.571 to 2.733 ns, clock_delay2418327 and clock_delay2518328 from sg13g2_dlygate4sd3_1 and sg13g2_buf_4 to sg13g2_dlygate4sd2_1 and sg13g2_dlygate4sd2_1, 2.413 to 2.575 ns
    late gates: clk mean 2.435 ns, 46 gates, 2 of them late, delay cells sized again behind 2
    early branches: clk mean 2.426 ns, 156 buffers above leaves, 11 of them lifted

Eleven branches were lifted, against six in run S; ``ctree_clk_h2_192``
is among them (``sg13g2_buf_2``). No script or patch of an ECO or a metal
change became unneeded: the ECO stage is the same stage with these two
changes, so nothing was set aside.

Run T
-----

A clean clone of 06f46ca with ``build/`` linked to an empty folder ran
``make route OUT=build/aligner THREADS=8`` from 15:54 UTC on 2026-12-23.
The stages up to routing are unchanged since run S, and their
slack matched run S's records (tree +0.137 ns setup, +0.046 ns hold; after
detailed routing +0.100 and -0.049 ns). This machine ran them about three
times faster than run S's (tree stage 19 min against 56, routing 37 min
against 87). The routed database was copied to a folder of its own and
run S's ECO, sizing and final stages run there, which gave run S's final
database byte for byte (the failing check above). The clone was then
brought to 313d3fc and built on:

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - time
   * - synthesis to placement, frozen
     - 15:54
     - 4 min
   * - clock tree, frozen
     - 15:58
     - 19 min
   * - route, frozen
     - 16:17
     - 37 min
   * - ECO, frozen (two rounds)
     - 17:14
     - 23 min
   * - sizing (no change), final, GDS and views, frozen
     - 17:38
     - 13 min
   * - narrowed floorplan to final and views
     - 17:54
     - 98 min (313d3fc); ECO to views again at 32c9a04 from 19:59, 37 min

Frozen revision
---------------

``SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` (``late_gates/signoff_aligner.txt``), from ``signoff run
signoff/aligner.toml -j 6 --record``. Every own check passed (``make -k
own-checks OUT=build/aligner THREADS=2``): scan shift (8 chains of 7,740
flops), four-state reset of the RTL and of the routed netlist, the clock
check at both corners, the feed points and the LEF. The clock check
(``late_gates/aligner/clock_check_slow.log`` and ``clock_check_fast.log``)::

    PASS clk slow: 7510 register clock pins, insertion delay min 2.008 mean 2.220 max 2.424 ns (limit 3.000), skew 0.416 ns, bound 0.500 ns
        earliest m_res_tdata[61]$_SDFFCE_PN0P_/CLK, latest u_match_array.u_tree.LEVEL[4].row[77]$_DFF_P_/CLK
    PASS clk slow: 12 macro clock pins, min 1.312 mean 1.377 max 1.441 ns, 0.779 to 0.907 ns ahead of the registers' mean (target 0.7 to 1.3)
    PASS axil_clk mean minus clk mean at slow: 0.049 ns, limit 0.200 ns
    PASS clk fast: 7510 register clock pins, insertion delay min 0.897 mean 0.978 max 1.095 ns (limit 1.500), skew 0.199 ns, bound 0.500 ns

The ECO ran two rounds and the sizing stage found its result clean::

    routed and extracted, before the ECO
      slow  setup WNS    0.100 TNS      0.000  hold WNS   -0.056 TNS     -0.490 ns
    round 1 after routing, extracted
      slow  setup WNS    0.126 TNS      0.000  hold WNS    0.083 TNS      0.000 ns
      fast  setup WNS    2.245 TNS      0.000  hold WNS    0.012 TNS      0.000 ns
    round 2 after routing, extracted
      slow  setup WNS    0.126 TNS      0.000  hold WNS    0.101 TNS      0.000 ns
      fast  setup WNS    2.244 TNS      0.000  hold WNS    0.036 TNS      0.000 ns

Run S's worst setup path captured behind the lane gate's fourth copy and
its slow delay cell, so that it gained from the late branch. In run T that
copy's registers come 0.16 ns earlier, and the ECO's setup repair left
+0.126 ns at sign-off. The worst setup path
(``late_gates/aligner/paths/func_slow_setup_worst.txt``) runs from
``lane_half`` into ``LANE[8]``'s enable register behind the lane gate
itself and an ``sg13g2_dlygate4sd2_1``. It was read from the report only.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure (``aligner``)
     - run T
     - run S
   * - ``clk`` spread slow / fast (ns)
     - 0.416 / 0.199
     - 0.553 / 0.209
   * - earliest / latest register at slow
     - ``m_res_tdata[61]`` / ``u_tree.LEVEL[4].row[77]``
     - ``u_store1.tpl_data[15]`` / ``u_tree.LEVEL[4].row[56]``
   * - SRAM pins ahead of the registers' mean, slow (ns)
     - 0.779 to 0.907
     - 0.783 to 0.911
   * - setup slow / hold fast (ns)
     - +0.126 / +0.035
     - +0.035 / +0.037
   * - ``power_mw`` / ``clock_power_mw``
     - 57.15 / 9.16
     - 57.14 / 9.15
   * - clock-pin slew at typical (ps)
     - 130.43
     - 130.4
   * - IR drop VDD / VSS
     - 0.144 % / 0.100 %
     - 0.144 % / 0.100 %
   * - utilization of the L, routed
     - 54.0 %
     - 54.0 %

By class (``late_gates/classes_aligner.txt``): 1,463 clock tree buffers
take 8.86 mW, the 81 clock delay cells 0.12 mW, with no dummy load.

Narrowed revision
-----------------

The narrowed floorplan starts from the frozen final database, so run T
laid the narrowed revision out again from its floorplan (``make narrow
THREADS=8`` at 313d3fc, from 17:54). Its ECO treated 14 late gates
(12 of them sized again) and lifted five early branches, and the first
build passed sign-off, ``SIGNOFF PASS aligner_narrow: 30 passed``
(``late_gates/signoff_narrow_313d3fc.txt``: setup +0.145 ns, hold
+0.041 ns, 57.21 mW, clock 9.10 mW). Its own clock check kept the spread
within the bound (0.488 ns at slow) but missed the SRAM window at slow
(``late_gates/narrow_313d3fc_clock_check_slow.log``)::

    FAIL clk slow: 12 macro clock pins, min 1.257 mean 1.345 max 1.489 ns, 0.682 to 0.914 ns ahead of the registers' mean (target 0.7 to 1.3)
        latest macro pin u_store1.u_img0.u_macro/A_CLK

The cause. The clock pins of ``u_store0.u_img0`` and ``u_store1.u_img0``
have no delay cell of their own, so the ECO's SRAM balance could only
report them (``late with no cell of its own to take out``), 0.758 ns ahead
of the mean before the balance and 0.745 ns after it in the ECO's own
figures. Their branch runs from the SRAM hub through three
``sg13g2_buf_8`` repeaters, each with about 300 um of wire, to an
``sg13g2_buf_16`` beside the macros (read with a script outside the tree
on the final database)::

    sram_clock0 sg13g2_buf_16 out 1.631 fanout 4
    sram_clock_repeater28260 sg13g2_buf_8 out 1.481 fanout 1
    sram_clock_repeater28261 sg13g2_buf_8 out 1.306 fanout 1
    sram_clock_repeater28262 sg13g2_buf_8 out 1.109 fanout 1
    sram_clock_hub sg13g2_buf_16 out 0.869 fanout 6

The clock check's nominal extraction reads 0.06 to 0.09 ns less SRAM lead
than the ECO (frozen 0.866 against 0.779 ns, narrowed 0.745 against
0.682 ns).

The fix (32c9a04). Before its SRAM passes the ECO's balance gives an SRAM
clock pin with no cell of its own and less than 0.8 ns of lead the fastest
branch it can: each buffer of the branch that drives one load, from the
pin's driver up, is swapped to ``sg13g2_buf_16`` and kept where that
brings the pin nearer its target. On the frozen routed database no pin is
under 0.8 ns (``late SRAM branches: 0 buffers tried, 0 swapped``), and the
frozen ECO, run again at 32c9a04 in a copy of the frozen build (``make
final OUT=`` the copy), wrote the same ECO database byte for byte (md5
``bf4adfc84b77787ff27ab10ba4d108c7``), so the sizing stage copied it and
the final stage's inputs were unchanged: the frozen final database of
313d3fc (md5 ``295c9807251fe870036f1650a2f64534``) is that of 32c9a04.
On the narrowed one (``late_gates/aligner_narrow/eco.rpt``)::

    u_store0.u_img0.u_macro/A_CLK: 0.745 ns ahead with no cell of its own, branch sram_clock0 < sram_clock_repeater28260 < sram_clock_repeater28261 < sram_clock_repeater28262; sram_clock_repeater28260 from sg13g2_buf_8 to sg13g2_buf_16, 1.629 ns, sram_clock_repeater28261 from sg13g2_buf_8 to sg13g2_buf_16, 1.597 ns, sram_clock_repeater28262 from sg13g2_buf_8 to sg13g2_buf_16, 1.548 ns; 0.848 ns ahead
    late SRAM branches: 3 buffers tried, 3 swapped

The narrowed ECO, sizing, final and view stages then ran again at
32c9a04 (``make -f Makefile OUT=build/aligner_narrow NARROW_STAGE=1 -o
build/aligner_narrow/4_place.odb final views THREADS=8``, the narrowed
rules' own call, from 20:00).

The result: ``SIGNOFF PASS aligner_narrow: 30 passed; not applicable:
rebuilt, levels, faults, record`` (``late_gates/signoff_aligner_narrow.txt``),
with ``frozen`` passing against run T's frozen final database (22 pin
changes excepted) and both goals met (57.26 and 9.15 mW). The own checks
(``late_gates/narrow_own_checks.txt``, from the narrowed rules' own call of
``own-checks`` and ``make check-narrow-floorplan check-narrow-pins``) all
passed but the clock check at slow
(``late_gates/aligner_narrow/clock_check_slow.log``)::

    PASS clk slow: 7510 register clock pins, insertion delay min 1.980 mean 2.171 max 2.473 ns (limit 3.000), skew 0.493 ns, bound 0.500 ns
    FAIL clk slow: 12 macro clock pins, min 1.319 mean 1.403 max 1.496 ns, 0.675 to 0.852 ns ahead of the registers' mean (target 0.7 to 1.3)
        latest macro pin u_store0.u_tpl.u_macro/A_CLK
    PASS clk fast: 7510 register clock pins, insertion delay min 0.868 mean 0.958 max 1.095 ns (limit 1.500), skew 0.227 ns, bound 0.500 ns
    PINS PASS: 229 signal pins, 22 of them moved to the south edge at 79.38 um in their frozen order

The two ``u_img0`` pins are no longer the latest (the check's latest
macro pin went from 1.489 to 1.496 ns); the latest is now
``u_store0.u_tpl``'s. It
has no delay cell of its own either, and the ECO read it 1.550 ns, 0.846 ns
ahead of its mean of 2.396 ns, above the rule's 0.8 ns, so its branch was
left as it was. The check reads the same pin 0.675 ns ahead. Run T took
the gap for the two extractions; run U found that the swap of the
branch's top repeater had the ECO round route the SRAM hub's net again,
which made every SRAM branch later, and repaired it (run record Shared
SRAM hub net, run U). Run T left the miss in ``signoff/pending``.

Stage by stage on the narrowed build (flow's own reports, flow derates):

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - fast hold (ns)
   * - tree, after repair
     - +0.086
     - +0.042
   * - global route, after two rounds of repair
     - +0.071
     - +0.051
   * - detailed route, extracted
     - -0.700
     - -0.028
   * - ECO round 3, extracted (32c9a04)
     - +0.149
     - +0.019
   * - sign-off
     - +0.149
     - +0.019

The routed setup miss of -0.700 ns was not read; the ECO's rounds closed
it. The worst setup path at sign-off
(``late_gates/aligner_narrow/paths/func_slow_setup_worst.txt``) runs from
``lane_half`` into ``LANE[7]``, and the worst hold path at fast into
``u_store1.u_tpl``'s data input; both were read from the report only.

.. list-table::
   :header-rows: 1

   * - figure (``aligner_narrow``)
     - run T (32c9a04)
     - run T (313d3fc)
     - run S
   * - ``clk`` spread slow / fast (ns)
     - 0.493 / 0.227
     - 0.488 / 0.224
     - 0.454 / 0.223
   * - SRAM pins ahead at slow (ns)
     - 0.675 to 0.852 (missed)
     - 0.682 to 0.914 (missed)
     - 0.827 to 0.918
   * - setup slow / hold fast (ns)
     - +0.149 / +0.019
     - +0.145 / +0.041
     - +0.063 / +0.050
   * - ``power_mw`` / ``clock_power_mw``
     - 57.26 / 9.15
     - 57.21 / 9.10
     - 57.43 / 9.17
   * - clock-pin slew at typical (ps)
     - 128.85
     - 128.85
     - 130.7
   * - IR drop VDD / VSS
     - 0.207 % / 0.336 %
     - 0.206 % / 0.335 %
     - 0.190 % / 0.187 %
   * - utilization of the L, routed
     - 58.1 %
     - 58.0 %
     - 58.1 %

By class (``late_gates/classes_aligner_narrow.txt``): 1,505 clock tree
buffers take 8.85 mW, with no dummy load. The kit's extra DRC rules were
not run on this GDS.

Sign-off ran on the clone of the builds, each run with ``--record``;
``runs/signoff.csv`` carries the frozen rows of the frozen run and the
narrowed rows of the run on the build of 32c9a04.
