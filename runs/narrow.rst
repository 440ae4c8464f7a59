Narrowed revision on the frozen netlist
=======================================

Run R
-----

Run R is ``make narrow`` at 8 threads on a clean clone of 6a0b17d, whose
narrowed scripts (``eco/``) and flow are those of 6a88466. Its frozen start
is run K's build folder (``build/aligner`` of the clean clone of 6a88466,
whose ``6_final.odb`` passed sign-off at ccdc0b6), linked into the clone
and kept out of make's reach (``make -o build/aligner/6_final.odb -o
build/aligner/scan_chains.txt``). This is the frozen netlist that both
sign-off configurations name. Run N, the earlier narrowed build, started
from run G's database and is superseded.

Floorplan, 19:45 to 19:52 (7 minutes with placement)::

    removed 408 diodes and 7018 buffers and dummy loads
    merged 23 clock gate clones into their gates
    chain 0 keeps its 1072 flops in the frozen order        (chains 1 to 7 alike)
    south edge moves north by 79.38 um (21 rows)
    Die BBox:  (  0.000 79.380 ) ( 2685.120 1300.320 ) um
    moved 22 south pins to y 79.38 um

Stage by stage, from the stage reports (placement estimate, flow derates):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - slow setup (ns)
     - slow hold (ns)
     - fast hold (ns)
     - other
   * - placement
     - 7
     - +0.79
     - -0.65 (no tree)
     -
     - 51.9 % of the core by the placer's count
   * - clock tree and repair
     - 34
     - +0.177
     - +0.006
     - +0.037
     - SRAM pins 0.84 to 1.01 ns ahead of the registers' mean (2.466 ns);
       ``axil_clk`` 0.061 ns from ``clk`` after one delay cell
   * - global route, before repair
     - 5
     - -0.162
     - +0.099
     - -0.112
     - 16.95 % of resources, no overflow (frozen run K: 15.2 %)
   * - global route, after two repair rounds
     -
     - +0.071
     - +0.096
     - +0.051
     -
   * - detailed route, extracted
     - 102
     - -0.364 (one endpoint)
     - -0.039
     - +0.003
     - 0 router violations, 24 electrical limits broken
   * - ECO, three rounds
     - 48
     - +0.381
     - +0.057
     - +0.050
     - see below
   * - final stage, GDS and views
     - 8
     -
     -
     -
     -

The ECO on the extracted wires::

    routed and extracted, before the ECO   slow setup -0.364  hold -0.039  fast hold 0.003  electrical 24
    round 1 (104 cells, 194 nets rerouted), estimate before routing   slow setup 0.438  hold 0.058  fast hold 0.050
    round 1 after routing, extracted       slow setup -0.195  hold 0.057  fast hold 0.030  electrical 1
    round 2 (2 cells, 4 nets), extracted   slow setup 0.381  hold 0.057  fast hold 0.050  electrical 1
    round 3 (0 cells)                      slow setup 0.381  hold 0.057  fast hold 0.050

Round 1's estimate before routing read 0.633 ns better than its routed
result, on a path whose rerouted wires the estimate had taken from
placement; round 2, which read the extracted wires, closed it. This is why
the ECO goes on in rounds until a round changes nothing. The one slew
limit that the ECO's repair still counts after rounds 2 and 3 is not a
violation in the sign-off constraints: ``report_check_types -max_slew
-violators`` with the functional SDC and the ECO's extracted parasitics
lists none, the worst being ``u_store1.u_img1.u_macro/A_DIN[43]`` at
0.507 ns against 0.595 ns, and sign-off's ``electrical`` passes.

Sign-off
~~~~~~~~

``signoff run signoff/aligner_narrow.toml -j 8 --record`` on the build of
run R, from the checkout at 6a0b17d with ``build/aligner`` and
``build/aligner_narrow`` linked to the two builds::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  crossings    2 of 2 items passed, 190 s
    PASS  placement    3 of 3 items passed, 222 s
    PASS  antenna      1 of 1 items passed, 378 s
    PASS  frozen       4 of 4 items passed, 417 s
    PASS  rtl          6 of 6 items passed, 419 s
    PASS  bench        14 of 14 items passed, 419 s
    PASS  grid         7 of 7 items passed, 458 s
    PASS  coverage     3 of 3 items passed, 526 s
    PASS  macros       11 of 11 items passed, 556 s
    PASS  electrical   19 of 19 items passed, 566 s
    PASS  parasitics   3 of 3 items passed, 567 s
    PASS  slack        30 of 30 items passed, 569 s
    PASS  corners      12 of 12 items passed, 569 s
    PASS  routing      6 of 6 items passed, 719 s
    PASS  power        4 of 4 items passed, 781 s
    PASS  exceptions   3 of 3 items passed, 870 s
    PASS  clocks       16 of 16 items passed, 870 s
    PASS  constrained  19 of 19 items passed, 870 s
    PASS  sdc          21 of 21 items passed, 871 s
    PASS  gatesim      20 of 20 items passed, 953 s
    PASS  mutants      2 of 2 items passed, 1168 s
            note: survivor 12 (all): rtl/aligner.sv:245: u_store1.tpl_rd_en stuck at 1
    PASS  ir           2 of 2 items passed, 1168 s
    PASS  drc          3 of 3 items passed, 1194 s
    PASS  lvs          11 of 11 items passed, 1230 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aligner_narrow: 30 passed; not applicable: rebuilt, levels, faults, record

The run's figures: setup +0.381 ns at slow (func), hold +0.050 ns at fast
and +0.058 ns at slow, shift setup +15.85 ns, 77.5 mW, IR drop 0.383 %
(VDD) and 0.238 % (VSS), clock slew 121.9 ps, worst slew 0.508 ns of
0.595 ns and worst capacitance 265.6 fF of 300 fF, die area 3,278,370 um2
against 3,282,024 um2. ``frozen`` counted 5,491 cells added, 5,300
removed, 263 resized and 45,613 moved, all buffers, diodes, tree cells and
placement, which ``[frozen]`` logic allows, and 0 changes of logic, pins
and pin order beside the 22 excepted south pins.

Own checks
~~~~~~~~~~

``make -k narrow-own-checks check-narrow-floorplan check-narrow-pins
check-narrow-floorplan-bad check-narrow-pins-bad
NARROW_PINS_ODB=build/aligner_narrow/6_final.odb`` and ``make
check-lef-bad`` on the narrowed folder, in the clone, all passed::

    SCAN PASS: 8 chains, 7740 flops, 1137 bits each
    RESET PASS: 8 control outputs known for 32 clk cycles after reset        (RTL)
    RESET PASS: 8 control outputs known for 32 clk cycles after reset        (routed netlist)
    PASS clk slow: 7510 register clock pins, insertion delay min 1.978 mean 2.241 max 2.441 ns (limit 3.000), skew 0.463 ns, bound 0.500 ns
    PASS clk slow: 12 macro clock pins, min 1.202 mean 1.317 max 1.436 ns, 0.804 to 1.039 ns ahead of the registers' mean (target 0.7 to 1.3)
    PASS axil_clk slow: 230 register clock pins, insertion delay min 1.820 mean 2.098 max 2.215 ns (limit 3.000), skew 0.395 ns, bound 0.500 ns
    PASS axil_clk mean minus clk mean at slow: -0.143 ns, limit 0.200 ns
    PASS clk fast: 7510 register clock pins, insertion delay min 0.905 mean 1.009 max 1.149 ns (limit 1.500), skew 0.244 ns, bound 0.500 ns
    PASS clk fast: 12 macro clock pins, min 0.537 mean 0.584 max 0.639 ns, 0.369 to 0.472 ns ahead of the registers' mean (target 0.2 to 0.8)
    PASS axil_clk fast: 230 register clock pins, insertion delay min 0.807 mean 0.927 max 0.982 ns (limit 1.500), skew 0.175 ns, bound 0.500 ns
    PASS axil_clk mean minus clk mean at fast: -0.081 ns, limit 0.200 ns
    utilization of the L 60.4 % (cells 999074 um2, macros 759332 um2, L 2913023 um2)
    PASS: signoff/aligner.sources.toml matches build/aligner_narrow/6_final.odb
    LEF PASS build/aligner_narrow/views/aligner.lef: origin at the die's corner (0, 79.38), SIZE 2685.12 BY 1220.94, L of 6 vertices on OVERLAP, 12 obstructions on 6 layers clear of the notch, 231 pins
    PASS south_edge: die starts at y 79.38 um, expected 79.38 um
    PASS utilization: 57.0 % of the L (0.902 mm2 of cells, 0.759 mm2 of macros, L 2.913 mm2), target 48.3 to 60.1 %
    PINS PASS: 229 signal pins, 22 of them moved to the south edge at 79.38 um in their frozen order

And each check's bad input failed as it must::

    FAIL south_edge: die starts at y 0.00 um, expected 79.38 um                (frozen placed database)
    FAIL m_res_tvalid: at Metal4 (2022.12, 845.72) to (2022.36, 846.72), expected Metal4 (2020.20, 845.72) to (2020.44, 846.72)
    LEF FAIL build/aligner_narrow/views_work/notch_obstruction.lef: 7 fault(s)

The floorplan check reads the placed database (57.0 % of the L, within the
narrowed window of 48.3 to 60.1 %); the clock check reads the routed one,
where the tree, the repair and hold buffers and the diodes bring the cells
to 60.4 % of the L. The narrowed clock tree is 0.10 ns slower than the
frozen one at the slow corner (2.241 against 2.14 ns) and its spread wider
(0.463 against 0.427 ns), both within the specification's bounds; its
``axil_clk`` registers come 0.143 ns before ``clk``'s mean, against
0.048 ns after it in the frozen revision.

Pictures: ``narrow_r/layout.png`` (routed), ``narrow_r/layout_small.png``
and ``narrow_r/congestion.png`` (global route); the worst path of each
sign-off timing report is in ``narrow_r/paths/``.
