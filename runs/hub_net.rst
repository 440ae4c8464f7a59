Shared SRAM hub net, run U
==========================

The miss
--------

The specification (Clocks and resets) holds each SRAM clock pin 0.7 to
1.3 ns ahead of the mean of the ``clk`` registers at the slow corner. Run
T's narrowed build (run record Late gated branches, run T; built at
32c9a04) passed sign-off and missed that window in the own clock check
(``late_gates/aligner_narrow/clock_check_slow.log``)::

    FAIL clk slow: 12 macro clock pins, min 1.319 mean 1.403 max 1.496 ns, 0.675 to 0.852 ns ahead of the registers' mean (target 0.7 to 1.3)
        latest macro pin u_store0.u_tpl.u_macro/A_CLK

Run T's record put the gap between the ECO's reading of that pin (0.846 ns
ahead) and the check's (0.675 ns) down to the two extractions. That was
not the cause.

The cause
---------

The pin's branch was traced back to the clock port on the narrowed
database before the ECO (``6_route.odb``) and after it (``6_eco.odb``),
each with its own extraction at the slow corner and the SDC's derate
(``hub_net/trace/clock_branch.tcl`` and ``hub_net/trace/hub_net.tcl``,
run by hand, outside the flow; outputs in ``hub_net/trace/``). Before the
ECO (``run_t_route_branches.txt``)::

    == u_store0.u_tpl.u_macro/A_CLK 1.546
      sram_clock5 sg13g2_buf_16 out 1.543 fanout 2 at 2311 427
      sram_clock_repeater28268 sg13g2_buf_8 out 1.408 fanout 1 at 2276 635
      sram_clock_repeater28269 sg13g2_buf_8 out 1.255 fanout 1 at 1979 687
      sram_clock_repeater28270 sg13g2_buf_8 out 1.100 fanout 1 at 1680 635
      sram_clock_hub sg13g2_buf_16 out 0.875 fanout 6 at 1287 695

and after it (``run_t_eco_branches.txt``)::

    == u_store0.u_tpl.u_macro/A_CLK 1.637
      sram_clock5 sg13g2_buf_16 out 1.634 fanout 2 at 2311 427
      sram_clock_repeater28268 sg13g2_buf_8 out 1.500 fanout 1 at 2276 635
      sram_clock_repeater28269 sg13g2_buf_8 out 1.347 fanout 1 at 1979 687
      sram_clock_repeater28270 sg13g2_buf_8 out 1.181 fanout 1 at 1680 635
      sram_clock_hub sg13g2_buf_16 out 0.867 fanout 6 at 1287 695

The pin came 0.091 ns later, 0.089 ns of it on the stage from the SRAM hub
to the first repeater (0.225 ns before, 0.314 ns after). That stage is the
hub's net, which feeds the six SRAM branches. The ECO's branch step of
32c9a04 had swapped the top repeater of ``u_img0``'s branch,
``sram_clock_repeater28262``, whose input hangs on that net, to
``sg13g2_buf_16``. The new master moved a load pin of the hub's net, so
the ECO round destroyed and routed the whole net again. Its extraction
before and after (``run_t_route_hub_net.txt``, ``run_t_eco_hub_net.txt``)::

    before the ECO:  Wire capacitance: 0.2242-0.2242   sram_clock_repeater28270/A arr 0.913 slew 0.150
    after the ECO:   Wire capacitance: 0.3270-0.3270   sram_clock_repeater28270/A arr 0.956 slew 0.229

The balance reads the routed extraction and keeps it on nets that it
changes until the round routes them, so it read ``u_store0.u_tpl`` at
1.550 ns and the new wire was never read before the clock check. Every
branch on the hub lost lead the same way (``sram_clock_repeater28266``'s
input slew rose from 0.139 to 0.320 ns). The own clock check read the
same late pin.

The fix
-------

``flow/clock_eco.tcl`` (3c8ebd9), in the step for late SRAM branches: a
buffer is swapped only where its input net has no other load, so the step
stops below a shared net and the hub's route is left as it is. The
``u_img0`` branch now gets its two lower repeaters swapped and not the
top one (``hub_net/aligner_narrow/eco.rpt``)::

    u_store0.u_img0.u_macro/A_CLK: 0.745 ns ahead with no cell of its own, branch sram_clock0 < sram_clock_repeater28260 < sram_clock_repeater28261; sram_clock_repeater28260 from sg13g2_buf_8 to sg13g2_buf_16, 1.629 ns, sram_clock_repeater28261 from sg13g2_buf_8 to sg13g2_buf_16, 1.597 ns; 0.800 ns ahead
    late SRAM branches: 2 buffers tried, 2 swapped

``flow/eco.tcl`` (3c8ebd9) now also writes the clock figures on the last
round's extraction at the end of the ECO report, so that what the new
wires did is read in the stage that made them::

    clock figures on the last round's extraction
      slow clk mean 2.375 ns, axil_clk mean 2.434 ns, clk minus axil_clk -0.059 ns, SRAM pins 0.830 to 1.007 ns ahead
      fast clk mean 0.948 ns, axil_clk mean 0.994 ns, clk minus axil_clk -0.046 ns, SRAM pins 0.332 to 0.417 ns ahead

After the ECO the hub's net keeps its route (``run_u_eco_hub_net.txt``:
wire capacitance 0.2122 pF, 0.143 ns of slew at ``sram_clock_repeater28270``),
and ``u_store0.u_tpl`` arrives at 1.519 ns (``run_u_eco_branches.txt``).

The frozen build
----------------

On the frozen routed database no SRAM pin is under the step's 0.8 ns
(``late SRAM branches: 0 buffers tried, 0 swapped``), so the change does
not act there. Run U ran the frozen ECO, sizing and final stages again at
3c8ebd9 on run T's frozen build (``make OUT=build/aligner -o
build/aligner/6_route.odb final views THREADS=8``): the ECO database came
out byte for byte as before (md5 ``bf4adfc84b77787ff27ab10ba4d108c7``),
and so did the final database (md5 ``295c9807251fe870036f1650a2f64534``),
so run T's sign-off and own checks of ``aligner`` hold for 3c8ebd9. Its
ECO report gains the new lines (``hub_net/aligner/eco.rpt``)::

    clock figures on the last round's extraction
      slow clk mean 2.435 ns, axil_clk mean 2.469 ns, clk minus axil_clk -0.034 ns, SRAM pins 0.868 to 1.010 ns ahead
      fast clk mean 0.980 ns, axil_clk mean 1.008 ns, clk minus axil_clk -0.028 ns, SRAM pins 0.351 to 0.411 ns ahead

The narrowed build
------------------

The narrowed ECO, sizing, final and view stages ran again at 3c8ebd9 on
run T's narrowed tree and routes (``make -f Makefile
OUT=build/aligner_narrow NARROW_STAGE=1 -o build/aligner_narrow/4_place.odb
final views THREADS=8``, 21:44 to 22:25 UTC). ``signoff run
signoff/aligner_narrow.toml -j 8 --record`` gave ``SIGNOFF PASS
aligner_narrow: 30 passed; not applicable: rebuilt, levels, faults,
record`` (``hub_net/signoff_aligner_narrow.txt``), with ``frozen`` passing
against the frozen final database (22 pin changes excepted). The own
checks, from the narrowed rules' own call of ``own-checks`` and ``make
check-narrow-floorplan check-narrow-pins``, all passed
(``hub_net/narrow_own_checks.txt``); the clock check at slow
(``hub_net/aligner_narrow/clock_check_slow.log``)::

    PASS clk slow: 7510 register clock pins, insertion delay min 1.964 mean 2.156 max 2.458 ns (limit 3.000), skew 0.495 ns, bound 0.500 ns
    PASS clk slow: 12 macro clock pins, min 1.252 mean 1.323 max 1.413 ns, 0.743 to 0.904 ns ahead of the registers' mean (target 0.7 to 1.3)
        latest macro pin u_store1.u_img0.u_macro/A_CLK
    PASS axil_clk mean minus clk mean at slow: 0.084 ns, limit 0.200 ns

The clock check's nominal extraction still reads less lead than the
ECO's on the same database: 0.743 against 0.830 ns for the smallest lead.
The ECO's arrivals carry the SDC's 5 % derate and the corner's
capacitance scale of 1.12, the check's neither.

.. list-table::
   :header-rows: 1

   * - figure (``aligner_narrow``)
     - run U (3c8ebd9)
     - run T (32c9a04)
   * - SRAM pins ahead at slow / fast (ns)
     - 0.743 to 0.904 / 0.340 to 0.425
     - 0.675 to 0.852 (missed) / 0.267 to 0.394
   * - ``clk`` spread slow / fast (ns)
     - 0.495 / 0.227
     - 0.493 / 0.227
   * - setup slow / hold fast (ns)
     - +0.142 / +0.043
     - +0.149 / +0.019
   * - ``power_mw`` / ``clock_power_mw``
     - 57.23 / 9.11
     - 57.26 / 9.15
   * - clock-pin slew at typical (ps)
     - 128.85
     - 128.85
   * - IR drop VDD / VSS
     - 0.206 % / 0.335 %
     - 0.207 % / 0.336 %
   * - utilization of the L, routed
     - 58.1 %
     - 58.1 %

The worst setup path at sign-off
(``hub_net/aligner_narrow/paths/func_slow_setup_worst.txt``) runs from
``lane_half`` into ``LANE[7]``'s ``shift_b[2]``; the worst hold path at
fast runs from ``scan_in[6]`` into the scan input of
``u_store0.img_data[2][24]``. Both were read from the report only. By
class (``hub_net/classes_aligner_narrow.txt``): 1,505 clock tree buffers
take 8.82 mW, with no dummy load.

The kit's extra DRC rules ran on this build's GDS (``make
drc-extra-aligner_narrow THREADS=8``): 862 KLayout rules, 0 markers in
the nine marker files, 2,021 s (``hub_net/extra_drc_aligner_narrow.txt``).

``runs/signoff.csv`` carries run T's frozen rows and this run's narrowed
rows.

One clean make signoff, run V
-----------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
3c8ebd9 with an empty build folder, from 22:40 to 02:08 UTC (3 h 29 min,
with run U's extra DRC and a landing check beside it for the first hour),
and ended with exit status 0 (``hub_net/make_signoff.txt``)::

    SIGNOFF PASS aligner: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aligner_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

Every own check of both revisions passed, with the figures of runs T
(``aligner``) and U (``aligner_narrow``). The databases are those of the
staged builds byte for byte: the frozen route
(``db1cfe65ed446308b3e588b8b36148e3``), ECO (``bf4adfc8...``) and final
(``295c9807...``) databases, and the narrowed placement
(``f2f538772410001744816953788daacd``), route
(``e40971479372f7cfba1d753ea5f0c56d``), ECO
(``99d4af6dbd16fbdbce195f63989ee5da``) and final
(``8abb392466b115e0ec9f25cced6a693e``) databases. The GDS files differ in
their bytes from the staged ones, and both runs' sign-off read their own.
The run's ``--record`` wrote the same ``runs/signoff.csv`` as runs T and U
together.
