Placement at PRODUCTS = 16
==========================

This is the placed design at the kept ``PRODUCTS`` = 16, the run that
decides the trial netlist's timing target. It was made at commit a9e15b1
with ``make report OUT=build/p16 PRODUCTS=16 THREADS=6``, and the CI run of
the same commit (8 threads) gave the same figures. Timing uses placement
parasitics, ideal clocks, both corners, 5 % derates and the specification's
uncertainties. Scan flops, the 24 clock gates and the stitched chains are in.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die (bounding box of the L)
     - 2,685.12 x 1,300.32 um, notch 805.44 x 453.60 um
   * - L area
     - 3.126 mm2
   * - placed cells
     - 47,776 (35,485 after synthesis)
   * - cell area, macro area
     - 0.893 mm2, 0.759 mm2
   * - utilization of the L
     - 52.9 %
   * - setup WNS and TNS, slow corner
     - -0.113 ns, -1.652 ns
   * - hold WNS, fast corner, before the tree
     - -0.654 ns (SRAM input pins)
   * - SRAM outputs with logic before their capture flop
     - 0 of 448 nets

The target of the trial netlist is a WNS no worse than -0.38 ns (5 % of the
period) at the slow corner, so it is met with 0.27 ns to spare. The hold
misses are at the macros' data and address pins, whose hold time is 0.85 to
1.08 ns at the slow corner. They belong to hold repair after the clock tree.

Worst paths
-----------

The worst endpoints are the result record's data flip-flops in the peak unit,
reached from ``rst_n`` within its budget of half a period::

    m_res_tdata[11]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)    6.954    7.067   -0.113 (VIOLATED)
    m_res_tdata[3]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)     6.957    7.065   -0.108 (VIOLATED)
    m_res_tdata[5]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)     6.959    7.055   -0.096 (VIOLATED)

``rst_n`` enters at the south pin gap with 3.759 ns of external delay and
crosses 1.2 mm to the notch through a buffer tree of 3.3 ns. The peak unit
sits at the notch beside the result pins, as the floorplan places it. The
full list of the 20 worst endpoints of each clock and the worst path with its
buffers are in ``runs/place_p16/worst_paths.txt``. Every other clock path
has positive slack, and ``axil_clk`` has at least 1.02 ns.

Diagnosis and next step
-----------------------

* The reset reaches 330 control flip-flops across the die inside half a
  period, so it is the block's longest wire by budget. Registering ``rst_n``
  once near its pin, and distributing the registered copy with a whole
  cycle, would remove the path. It moves the reset release by one cycle, so
  it is a change of the specification and the bench, and is left for the
  RTL freeze after the clock tree shows the path's real slack.
* The global placer's timing-driven mode printed a worst slack of exactly
  -7.518 ns (one period) in both of its iterations, while the report after
  placement shows -0.113 ns. We did not find the cause in this run, so the
  timing-driven weighting is suspect and its effect is unmeasured.

Picture
-------

.. image:: place_p16/layout.png

The score macros lie along the north edge west of the notch, strip 1 below
the notch faces south, and strip 0 along the south edge faces north. The
stream pins are on the west edge, the AXI4-Lite pins on the north edge, the
result pins on the notch's inner edges and the clock, reset and scan pins in
the strip 0 gap.

What was not checked
--------------------

No clock tree, routing, parasitic extraction or sign-off timing has been run
on this database, so every figure above is an estimate from placement.
