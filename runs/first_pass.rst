First full pass
===============

We ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on clean clones
of main, which builds every stage from synthesis to GDS under
``build/aligner``, runs ``signoff run signoff/aligner.toml`` and then the
project's own checks. Three clean runs stopped before detailed routing, and
each stop led to a change of the flow. The fourth went through.

Changes ahead of the runs
-------------------------

The development run (record Clock tree, routing and final views) called
for four changes before the first clean run.

* ``score_released`` leaves the peak unit from a flop (3313b98). It was
  decoded from ``post_active`` and fed ``site_start`` and the template read
  request in the same cycle, across strip 1, which missed setup by 0.592 ns
  after detailed routing. The flop is loaded from the unit's next state, so
  the bench gives the same 18,525 cycles per site.
* The SRAMs are clocked about 1 ns ahead of the registers (8cfe5e1). The
  tree builder balanced the SRAM clock pins against the registers with
  chains of ``delaybuf`` cells, and with 0.85 to 1.08 ns of SRAM input hold
  at the slow corner nearly every address, data and mask pin then got two
  hold buffers. ``flow/cts.tcl`` removes those delay buffers until each SRAM
  clock pin is about 1 ns ahead of the registers' mean.
* Delay cells at the ``axil_clk`` port bring its mean arrival to that of
  ``clk`` (1.393 ns apart before, 0.015 ns after three cells).
* An ECO stage (``flow/eco.tcl``) repairs setup and hold on the extracted
  routes of ``6_route.odb`` and reroutes only the nets that changed.

On the placement of 46930cd the clock tree stage gave:

.. list-table::
   :header-rows: 1

   * - tree
     - hold before repair, slow (ns)
     - hold buffers
     - setup after repair, slow (ns)
   * - SRAMs balanced with the registers (one ``axil_clk`` delay cell)
     - -1.120
     - 2,230
     - +0.113
   * - SRAMs 1 ns ahead, ``axil_clk`` balanced
     - -0.491
     - 1,117
     - +0.214

Runs that stopped
-----------------

Run A (b688a19) stopped at the global route gate, which then let detailed
routing start only within 0.3 ns::

    after global route, before repair
      slow  setup WNS   -6.239 TNS  -1199.831  hold WNS   -0.287 TNS     -1.783 ns
    after global route and repair round 1
      slow  setup WNS   -0.786 TNS     -6.285  hold WNS    0.055 TNS      0.000 ns
    after global route and repair round 2
      slow  setup WNS   -0.654 TNS     -1.066  hold WNS    0.087 TNS      0.000 ns
    FAIL: setup slack -0.654 ns at global route

After the tree the same database had +0.169 ns. The worst endpoints were
``u_cam.gradient_x[10]`` and ``u_cam.gradient_y[9]``. Routed globally again
from ``6_1_grt_failed.odb``, the path to ``gradient_y[9]`` ran through XOR
cells at y = 824 um, then 620 um, then 805 um::

     Cap      Slew     Delay      Time   Description
     0.121    1.560    1.327    6.312 ^ _27475_/X (sg13g2_xor2_1)     at (185, 824)
     0.012    0.419    0.602    6.913 ^ _27476_/Y (sg13g2_xnor2_1)    at (186, 620)
     ...
     0.179    1.163    0.883    9.946 ^ _53777_/Y (sg13g2_nor2_2)     at (235, 809)

Strip 1 lies between y = 665 and 784 um, and its west macro is flush with
the core's west edge, so these nets detour through the channel east of
``u_store1.u_img0``. The placer had put 1,083 of the camera unit's 2,185
registers in the array band and 1,102 north of strip 1. Global placement
measures wire length only, and to it the strip is free to cross.

Run B (a832c4b) made the gradient units' registers members of an
inclusive region over the array band. Global placement reported only its
top-level region (``GPL-0014 Region name: top-level``) and the camera unit
was split as before, so the run was stopped after placement and the region
removed.

Run C (14bd25b) let detailed routing start within 1.0 ns, leaving the rest
to the ECO stage. Its placement equalled run A's, and global route started
at the same -6.239 ns. It was stopped in the first repair round once the
placement trial below had its figures.

Placement density
-----------------

Trial runs of the run C netlist (four threads each, through global route):

.. list-table::
   :header-rows: 1

   * - target density
     - camera registers north of strip 1
     - placed WNS (ns)
     - setup after the tree and repair (ns)
     - global route before repair, WNS / TNS (ns)
     - after one repair round (ns)
     - routing use
   * - 0.60 (run A)
     - 1,102
     - +0.24
     - +0.169
     - -6.239 / -1,199.8
     - -0.786
     - 16.62 %
   * - 0.75
     - 0
     - +0.61
     - +0.203
     - -0.819 / -4.826
     - -0.137
     - 15.77 %
   * - 0.85
     - 0
     - +0.48
     - -0.399
     - -0.975 / -29.49
     - -0.229
     - 15.92 %

``flow/place.tcl`` now places at 0.75 (b39e1df).

Run D
-----

Run D is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone
at b39e1df, with the RTL of 3313b98. It reached GDS in 2 h 21 min and then
ran ``signoff run`` in both modes. The clone took 1ef31ca (the plan's clock
section and the macro rule of the clock check) before the own checks ran,
and 6ce4701 (the pending list and the recorded figures) before the second
sign-off run below. No stage input changed with either.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 8 min
     - placed WNS +0.61 ns, 52.8 % of the L
   * - clock trees and repair
     - 5 min
     - 1,879 clock buffers, SRAM clock pins 0.86 to 1.00 ns ahead of the
       registers' mean, 3 delay cells on ``axil_clk``, 1,087 hold buffers
   * - global route and two repair rounds
     - 16 min
     - 0 overflow at 15.77 % use
   * - detailed route
     - 55 min
     - violations 24,149, 9,347, 8,911, 238, 23, 0
   * - antenna rounds
     - 32 min
     - 99 nets over the ratio, then 13, 5, 3, 0
   * - ECO
     - 24 min
     - 186 new or resized cells (124 hold buffers), 356 nets rerouted,
       13 antenna nets, then 0
   * - fill and GDS
     - 1 min
     - 2,934,443 um of wire, 353,917 vias

Slack from the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS / TNS slow (ns)
     - hold WNS slow (ns)
     - hold WNS fast (ns)
   * - after the tree and repair
     - +0.203 / 0
     - +0.026
     - -0.003
   * - global route, before repair
     - -0.819 / -4.826
     - -0.575
     - -0.513
   * - global route, second repair
     - +0.058 / 0
     - +0.050
     - -0.318
   * - detailed route, extracted
     - -0.515 / -1.770
     - -0.032
     - -0.025
   * - after the ECO, extracted
     - -0.505 / -1.178
     - +0.058
     - +0.045

The ECO fixed every hold miss with 124 buffers. On setup it resized four
cells and swapped one pin pair, and estimated +0.033 ns. A resized cell's
net loses its extracted parasitics and is estimated from placement, which
does not see the detour, so the extracted result gained only 0.010 ns. The
worst path comes from ``m_res_tready`` on the notch edge. An ``and3_1``
drives 222 fF and then an ``a22oi_1`` drives 165 fF with a 2.16 ns slew to
``m_res_tuser[4]``::

     Cap     Slew    Delay     Time   Description
                    3.000    6.181 v input external delay
    0.050    0.264    0.282    6.471 v input16643/X (sg13g2_buf_1)
    0.005    0.196    0.238    6.710 v _34892_/Y (sg13g2_nand2b_1)
    0.222    1.134    1.044    7.754 v _34893_/X (sg13g2_and3_1)
    0.165    2.161    2.174    9.928 ^ _54014_/Y (sg13g2_a22oi_1)
    0.004    0.285    0.429   10.357 v _54015_/Y (sg13g2_nand2_1)
                             10.358   data arrival time
                             -0.515   slack (VIOLATED)

The next attempts are to size the drivers of long nets on their routed
load in the ECO, to estimate a resized cell's net from its routed length,
and to register the ``m_res_tready`` decode next to its pin.

Sign-off
--------

``signoff run signoff/aligner.toml -j 8 --record`` on run D took 21 min
(DRC 19 min of it, with the kit's extra rules left out as a release of this
size does) and ended::

    SIGNOFF FAIL aligner (not signed off): 24 passed; failed: rtl, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's folder, and
``record`` wrote the figures to ``runs/signoff.csv``. The failed items:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - ``slack`` setup, func, slow
     - -0.513 ns, 12 of 15,822 endpoints, 1.256 ns in all
     - eleven paths from ``m_res_tready`` to the record registers, whose
       decode drives long nets with weak cells (above), and one lane
       register at -0.009 ns
   * - ``electrical`` capacitance, slow, both modes
     - 7 drivers over 300 fF, worst 319.2 fF
     - the ECO's electrical repair ran before its antenna diodes
   * - ``clocks`` slew, typical, both modes
     - 193.5 ps against 150 ps at 2 of 7,615 clock pins
     - a lane clock buffer north of strip 1 drives leaves south of it
   * - ``rtl`` outputs, registers, macros
     - 8 outputs, 82 registers and 8 macro inputs unmatched
     - synthesis merged equal registers and rebuilt the gradient units'
       state registers, so 155 RTL registers have no partner

Setup and hold met everywhere else: hold is +0.045 ns at the fast corner in
both modes, and shift setup has 15 ns to spare. ``equiv`` proves the final
netlist equal to the synthesized one, and ``gatesim`` passes the bench on
both netlists. DRC (main rules), LVS, antennas, routing, the grid and IR
drop pass. The worst path of every mode, corner and side is in
``first_pass/paths/``, copied unchanged from sign-off's ``setup.rpt`` and
``hold.rpt``.

Every failed item has a row in ``signoff/pending``. With that list in place
we ran ``make signoff`` again on the same build, which repeated only the
sign-off run and the own checks (below). It took 23 min and ended::

    SIGNOFF OPEN aligner (not signed off): 25 passed; open: rtl, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

``record`` passed against ``runs/signoff.csv``. Static IR drop is 0.237 %
on VDD and 0.189 % on VSS, power 79.2 mW on the workload, and coverage
99.4 % of lines and 98.5 % of branches.

Own checks
----------

``make own-checks`` on run D:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, final netlist
     - pass, 8 chains, 7,615 flops, 1,120 bits through each
   * - four-state reset
     - pass, 8 control outputs known for 32 cycles
   * - clock tree, slow
     - fail, ``clk`` registers 2.564 to 3.330 ns, skew 0.766 ns against
       0.5 ns; SRAM pins 1.856 to 2.205 ns, 0.74 to 1.09 ns ahead;
       ``axil_clk`` skew 0.164 ns, mean 0.096 ns before ``clk``
   * - clock tree, fast
     - pass, ``clk`` skew 0.336 ns; SRAM pins 0.34 to 0.50 ns ahead;
       ``axil_clk`` skew 0.066 ns
   * - utilization of the L after routing
     - 56.8 % (1.017 mm2 of cells, 0.759 mm2 of macros)

The skew miss stands in ``signoff/pending`` under ``check-clocks``. The
earliest register is ``u_match_array.template_register[8]`` and the latest
``store1_img_rd_data[41]``.

Pictures
--------

The routed layout and the congestion map of the global route:

.. image:: first_pass/layout.png

.. image:: first_pass/congestion.png

RTL freeze
----------

The RTL is frozen at 3313b98, the last change that these runs called for.
Run D placed it in the frozen outline: a die of 2,685.12 x 1,300.32 um
(die_area_um2 3,491,515 for the bounding box), the L
(0, 0), (2,685.12, 0), (2,685.12, 846.72), (1,879.68, 846.72),
(1,879.68, 1,300.32), (0, 1,300.32) of 3,126,168 um2, and a starting
utilization of 52.8 % of the L on the placed database
(``flow/check_floorplan.tcl``)::

    PASS notch: north-east yes, 0.300 of the width by 0.349 of the height from (1879.68, 846.72)
    PASS utilization: 52.8 % of the L (0.891 mm2 of cells, 0.759 mm2 of macros, L 3.126 mm2), target 45 to 56 %

Not done or not checked
-----------------------

* Setup misses by 0.513 ns, and the clock slew, capacitance and clock skew
  misses above are open.
* The kit's extra DRC rules and the density rules were not run on run D.
  They passed on the development database of the record Clock tree,
  routing and final views, in a
  sign-off run of its own with them included.
* The kit's stricter antenna deck was not run.
* The narrowed outline has not been started.
