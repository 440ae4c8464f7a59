Floorplan, power grid, scan and placement
=========================================

We took the synthesized ``aligner`` at ``PRODUCTS`` = 32 through floorplan,
scan insertion, power grid and placement with the flow's own OpenROAD
scripts, and held the placed database to the floorplan and scan targets.
Timing figures come from placement-based parasitics with ideal clocks.

Commands
--------

From the repository root::

    make report check-floorplan check-floorplan-bad early

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - checkpoint
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
   * - scan flops
     - ``flow/scan_swap.tcl``
     - ``3_1_scan.odb``
   * - power grid
     - ``flow/pdn.tcl``
     - ``3_2_pdn.odb``
   * - placement and stitching
     - ``flow/place.tcl``, ``flow/scan_stitch.tcl``
     - ``4_place.odb``
   * - report
     - ``flow/report_placed.tcl``
     - ``reports/4_place.rpt``, ``reports/4_place.png``

From the netlist to the report took 11 min 22 s on 8 threads, nine of them
in placement. Each stage reruns only when the md5 of its inputs changes, so
a fresh checkout with the build folder in place rebuilds nothing.

Outline
-------

The die and the core are the six-vertex L. ``initialize_floorplan`` took
both polygons and built rows only inside the core::

    [INFO IFP-0106] Initializing floorplan in polygon mode.
    [INFO IFP-1002] Added 379 polygon-aware rows for site CoreSite.

It also covers the notch with a placement blockage and an obstruction on
every layer, so the placer and pdngen kept out of it. No tool of these
stages failed on the polygon.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cell area from synthesis
     - 951,636 um2
   * - growth of 8,976 flops to their scan twins
     - 130,288 um2
   * - ten macros
     - 759,332 um2
   * - L at 50 %
     - 3.682 mm2
   * - die (bounding box)
     - 2,827.68 x 1,455.30 um
   * - notch
     - 848.16 x 510.30 um from (1,979.52, 945.00)
   * - core margin
     - 9.60 um (x), 11.34 um (y)

The outline keeps an aspect of 2,720 to 1,400 and is rounded to the site
width (0.48 um) and the row height (3.78 um). When the strips of four store
macros do not fit the width that 50 % gives, the width is raised to fit them
and the height follows. At ``PRODUCTS`` = 16 that happens: the die is
2,685.12 x 1,300.32 um, and the same flow placed 47,776 cells at 52.9 % of
the L with a setup WNS of -0.113 ns.

Macros
------

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - lower left (um)
     - pins face
   * - ``u_store0.u_img0.u_macro``
     - MX
     - 9.60, 11.34
     - north
   * - ``u_store0.u_img1.u_macro``
     - MX
     - 666.24, 11.34
     - north
   * - ``u_store0.u_img2.u_macro``
     - MX
     - 1,362.72, 11.34
     - north
   * - ``u_store0.u_tpl.u_macro``
     - MX
     - 2,019.36, 11.34
     - north
   * - ``u_store1.u_img0.u_macro``
     - R0
     - 9.60, 763.56
     - south
   * - ``u_store1.u_img1.u_macro``
     - R0
     - 666.24, 763.56
     - south
   * - ``u_store1.u_img2.u_macro``
     - R0
     - 1,362.72, 763.56
     - south
   * - ``u_store1.u_tpl.u_macro``
     - R0
     - 2,019.36, 763.56
     - south
   * - ``u_score_even.u_macro``
     - R0
     - 498.72, 1,304.10
     - south
   * - ``u_score_odd.u_macro``
     - R0
     - 1,206.72, 1,304.10
     - south

Both strips leave the 100 um gap from 1,262.72 to 1,362.72 um. Strip 1's top
edge lies 62.66 um below the notch, and the score pair ends 60 um west of
it. Rows are cut 20 um around every macro.

Pins
----

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - layer
     - pins
     - pitch (um)
   * - ``s_cam_*``, ``s_ren_*``
     - west, centred on the array band
     - Metal3
     - 30
     - 8.40
   * - ``s_axil_*``
     - north, west of ``u_score_even``
     - Metal4
     - 106
     - 3.84
   * - ``m_res_*``, first half
     - west-facing edge of the notch, upwards from its corner
     - Metal3
     - 36
     - 4.20
   * - ``m_res_*``, second half
     - south-facing edge of the notch, eastwards from its corner
     - Metal4
     - 35
     - 3.84
   * - clocks, resets, scan
     - south, in the strip 0 gap, ``scan_in`` west and ``scan_out`` east
     - Metal4
     - 22
     - 1.92
   * - VDD, VSS
     - TopMetal1 straps
     - TopMetal1
     - 74
     - 37.8

Power grid
----------

* Metal1 followpins, 0.44 um, on every row.
* TopMetal1 straps, 2.2 um wide, VDD and VSS alternating every 37.8 um. They
  are the block's supply pins and reach Metal1 by via stacks.
* Over each SRAM, Metal5 straps 2.0 um wide every 10 um cross its Metal4
  ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes and meet the TopMetal1 straps.
* Nothing on TopMetal2, and no strap in the notch.

``check_power_grid`` passes on both nets in the power grid and placement
stages::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Scan
----

Every flop is rebuilt as its scan twin before the power grid
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``). ``swapMaster`` refuses the
swap because the twin has two more pins::

    [WARNING ODB-0045] Failed(termSize) to swap: sg13g2_dfrbpq_1 -> sg13g2_sdfrbpq_1

After global placement the chains are stitched by location. Each clock is
followed from its port through buffers and clock gates. The ``clk`` flops
are cut into seven slices by x, and each chain runs north through the west
half of its slice and south through the east half, so that it starts and
ends near the scan pins. ``scan_chains.txt`` in the build folder lists every
chain in shift order for the scan simulation.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 6
     - ``clk``
     - 1,250
   * - 7
     - ``axil_clk``
     - 226

The functional SDC holds ``scan_en`` at 0, and ``repair_design`` leaves a
constant net alone. The first placement left ``scan_en`` on one net::

    [WARNING GRT-0281] Net scan_en has a large fanout of 9001 terminals.

The placement stage now lifts the case analysis on ``scan_en`` and
``scan_mode`` before the electrical repair, which gave the enable its buffer
tree (1,824 buffers in 222 nets in that repair).

Channels in strip 1
-------------------

Strip 1 blocks Metal1 to Metal4 between the array band and the north band.
In the first placement each pair of store macros stood 4.8 um apart, with a
60 um channel west of strip 1. We counted the nets with cells on both sides
of strip 1 and the distance from their cells to the nearest way through, and
ran a trial global route (not a flow stage; Metal2 0.65, Metal3 0.5, above
0.15). The detours showed up as the worst paths, for example a 0.37 pF net
from ``m_res_tvalid`` towards ``u_match_ctrl``. We then split each pair by a
60 um channel, placed the strips flush with the west core edge and left a
column east of them.

.. list-table::
   :header-rows: 1

   * - figure
     - pairs 4.8 um apart
     - pairs 60 um apart
   * - nets across strip 1
     - 532
     - 540
   * - of them more than 300 um from a way through
     - 167
     - 41
   * - global route overflow (Metal2 / Metal3 / Metal4 / Metal5)
     - 151 / 10 / 526 / 11
     - 127 / 78 / 277 / 27
   * - setup WNS after global route, no repair (ns)
     - -6.99
     - -3.14
   * - setup TNS after global route, no repair (ns)
     - -1,822
     - -1,069

The remaining detours are the weight table from ``axil_regs`` in the north
west, which now crosses at the channel at 606 to 666 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after placement
     - 68,776
   * - cell area
     - 1,188,276 um2
   * - utilization of the L
     - 52.9 %
   * - setup WNS, slow corner
     - -0.218 ns (``m_res_tready`` to ``site_count[14]``)
   * - setup TNS, slow corner
     - -0.616 ns
   * - hold WNS, before the tree
     - -0.648 ns (SRAM inputs)

The hold misses lie at SRAM address, enable and data pins and wait for hold
repair after the clock tree. The worst setup paths are input ports that fan
out across the die (``m_res_tready``, ``rst_n``), driven through
``sg13g2_buf_1`` fanout trees that timing repair has not sized yet.

Checks
------

``flow/check_floorplan.tcl`` passes on the placed database: the L and its
notch, utilization 52.9 % against 45 to 56 %, nothing in the notch, the
macro keep-outs, orientations and pin sides, the pin groups, no signal above
Metal5, supply pins on TopMetal1 and nothing on TopMetal2, and all eight
chains (chain 7 on ``axil_clk`` alone). ``make check-floorplan-bad``
(``tests/macro_in_notch.tcl``) moves ``u_score_odd`` into the notch and
requires the check to fail::

    FAIL notch_free: cell u_score_odd.u_macro
    FAIL macro_placement: u_score_odd.u_macro at (2114.85, 1308.33) outside the L or in the notch, on the manufacturing grid, FIRM
    FAIL: 2 floorplan item(s)

The stages stop on each of these, seen once on a copy of the inputs:

* a constraint that matches nothing
  (``[WARNING STA-0366] port 'nothere' not found.``),
* an unconstrained endpoint (``check_setup`` on a copy of the SDC without
  the AXI4-Lite output delays),
* a supply pin off its net (one cell's ``VDD`` pin disconnected), which
  ``check_power_grid`` alone does not see,
* a cell without a rail under it
  (``[ERROR PSM-0069] Check connectivity failed on VDD.``).

The floorplan stage also stops on a macro off the manufacturing grid,
outside the core, in the notch or on another macro, and the placement stage
on an illegal cell (``check_placement``). Those two have not been seen to
fail yet.

``signoff run signoff/aligner.toml --early build/aligner/4_place.odb``
passes lock, sdc, constrained and exceptions (SIGNOFF PARTIAL).

Not checked
-----------

* Clock tree, routing, antennas, static IR drop and the hand-off LEF have
  not been run on the polygon die yet.
* Global routing here is a trial outside the flow and still overflows by
  509 at single gcells, most of them at the ends of strip 1.
* Timing has ideal clocks and no SRAM hold repair.
* Every flop without a reset gets its own ``sg13g2_tiehi`` on ``RESET_B``
  (9,504 ties, 69,000 um2).
