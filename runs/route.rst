Clock tree, routing and final views
===================================

We took the placed ``aligner`` at ``PRODUCTS`` = 16 through the clock tree,
global and detailed routing and the final views with the new stage scripts.
The routed database below was built from the RTL with the registered core
reset. One later RTL change (records counted one cycle after the handshake)
has not been through these stages yet. Figures come from the flow's own
sessions, both corners loaded, with 5 % derates. At global route they use
the router's wires, after detailed routing the kit's extraction rules with
capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one,
as sign-off scales it.

Commands
--------

From the repository root::

    make final
    make signoff

``make signoff`` builds every stage under ``build/aligner`` and then runs
``signoff run signoff/aligner.toml -j 8``.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - checkpoint
     - time on 8 threads
   * - clock tree and repair
     - ``flow/cts.tcl``
     - ``5_cts.odb``
     - 4 min
   * - global route, repair, antennas
     - ``flow/route.tcl``
     - ``6_1_grt.odb``
     - 20 min
   * - detailed route and antenna rounds
     - ``flow/route.tcl``
     - ``6_route.odb``
     - 47 min, then 28 min for three more antenna rounds
   * - fill, views, GDS
     - ``flow/final.tcl``, ``flow/stream_gds.py``
     - ``6_final.odb``, ``.def``, ``.v``, ``.gds``
     - 1.5 min

``flow/timing.tcl`` holds what the three stages share: wire parasitics by
corner, the slack summary by corner and the removal of buffer chains.

Clock tree
----------

The tree is built for ``clk`` and ``axil_clk`` with leaf clusters of eight
sinks, ``sg13g2_buf_16`` at the root and a buffer every 100 um, and the SDC
is read again once ``::clock_tree_built`` is set, so that the port budgets
count from the mean arrival. ``scan_en`` and ``scan_mode`` stay free, as in
placement, so that the shift paths get hold repair too.

* 1,954 clock buffers, 28 clock nets, 13 to 14 buffers from ``clk`` to a
  register.
* 2,221 hold buffers (``sg13g2_dlygate4sd3_1``), most of them at SRAM data
  and address pins, with a hold margin of 0.05 ns.
* Setup repair on the older database strung 20 ``sg13g2_buf_1`` onto the
  side path from ``m_res_tready`` to ``site_count``, which cost 0.3 ns. The
  stage now removes such chains and repairs again without buffering.
* The tree builder gave the ``u_axil_regs.staging_clock`` tree a root that
  drives 16 branches. ``flow/cts.tcl`` now splits such a net between
  buffers of eight loads each. That change came after the routed database
  below, which still has the 16 loads.

Insertion delay and skew over all clock pins of the routed database
(``checks/clock_tree.tcl``, extracted, no derates):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion min / mean / max (ns)
     - skew (ns)
   * - ``clk``, 7,399 pins
     - slow
     - 2.647 / 3.026 / 3.317
     - 0.670
   * - ``clk``, 7,399 pins
     - fast
     - 1.206 / 1.367 / 1.522
     - 0.316
   * - ``axil_clk``, 226 pins
     - slow
     - 1.658 / 1.753 / 1.808
     - 0.150
   * - ``axil_clk``, 226 pins
     - fast
     - 0.805 / 0.839 / 0.862
     - 0.057

The twelve macro clock pins lie at 3.039 to 3.278 ns (slow) and 1.363 to
1.470 ns (fast). ``clk`` misses the check's 0.5 ns at the slow corner, and
``axil_clk`` arrives 1.27 ns before ``clk`` there, which the crossings
between the two clocks pay for in hold buffers. Trial trees on the earlier
placement, estimated with derates, spread the slow corner by 0.735 ns with a
buffer every 200 um and by 0.645 ns with ``-balance_levels``, against
0.62 ns for the settings kept.

Global route
------------

The first global route used the layer adjustments usual on this kit (0.65
on Metal2, 0.5 on Metal3, 0.15 above) and overflowed::

    Metal2          209983        102695           48.91%             0 /  2 / 573
    Metal3          367037        161374           43.97%             4 /  0 / 394
    Metal4          517530         73079           14.12%             1 /  3 / 1771
    Metal5          625881         97695           15.61%             3 /  0 / 86
    Total          1720431        434843           25.28%             8 /  5 / 2824

Of the overflowing gcells, 993 had no capacity at all, and all of them lay
between y = 662 and 777 um, which is strip 1. Strip 1 blocks Metal1 to
Metal4 across the die, so 569 nets (42 of them clock nets) must cross it
through its four channels, and the router ran the surplus straight over the
macros. One example is ``_20570_``, from (1,380, 938) in the north band to
(1,380, 580) in the array band, 18 um east of the gap. The congestion map
(``reports/6_congestion.png``) shows the three channels and the gap in
red. We lowered the reserve on the layers instead of moving the floorplan.

.. list-table:: Overflow on the earlier placement, by adjustment
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4 / Metal5
     - overflow (Metal2 / 3 / 4 / 5)
     - global route time
   * - 0.65 / 0.5 / 0.15 / 0.15
     - 2,824 (573 / 394 / 1,771 / 86)
     - 16 min 40 s
   * - 0.4 / 0.3 / 0.15 / 0.15
     - 1,043 (130 / 82 / 788 / 43)
     - 8 min 24 s
   * - 0.2 / 0.2 / 0.05 / 0.05
     - 0
     - 1 min 33 s
   * - 0.05 / 0.05 / 0 / 0
     - 0
     - 46 s

The stage keeps 0.2, 0.2, 0.05 and 0.05, and on the current placement it
routed with no overflow in 1 min 47 s at 16.5 % use::

    Total          2405130        395788           16.46%             0 /  0 /  0

The stage stops when any overflow remains, and writes
``6_1_grt_failed.odb`` for the picture.

Repair on the routed wires
--------------------------

At global route, setup read 1.23 ns short. The worst paths were nets whose
cells sit on both sides of strip 1 and now detour through a channel, for
example an ``xnor2_1`` in ``u_cam`` at y = 825 um driving loads at y = 614
um over 1.4 mm of wire. Nets that a repair creates or moves are estimated
from placement until they are routed again, so one round of repair left
-0.51 ns, and a second round on the new routes left -0.13 ns. The stage then
lets detailed routing start only within 0.3 ns.

Detailed route
--------------

The router converged in 31 minutes::

    [INFO DRT-0199]   Number of violations = 21105.
    [INFO DRT-0199]   Number of violations = 8008.
    ...
    [INFO DRT-0199]   Number of violations = 0.

It laid 2,960,790 um of wire (Metal2 1,125,343, Metal3 1,358,316, Metal4
194,684, Metal5 282,445) and 345,961 vias, nothing above Metal5.

Antennas were repaired at global route (247 jumpers and 176 diodes), but 92
nets broke the rule again on their detailed routes, most of them long
Metal2 and Metal3 runs of the write data and SRAM read data along the
strips. Each later round of diodes reroutes only what it touched:

.. list-table::
   :header-rows: 1

   * - round
     - nets over the ratio after it
   * - detailed route
     - 92
   * - 1 (166 diodes, 3 jumpers)
     - 15
   * - 2
     - 5
   * - 3
     - 2
   * - 4
     - 1 (``store1_tpl_rd_data[30]``)

Every round ended with no router violation. ``flow/route.tcl`` now runs up
to five such rounds. This database got rounds 2 to 4
from a continuation of the script on ``6_route.odb``, because the first run
stopped after writing it when its script was edited under it.

Timing
------

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS / TNS slow (ns)
     - hold WNS slow (ns)
     - hold WNS / TNS fast (ns)
   * - after the tree, before repair
     - -0.721 / -2.757
     - -1.276
     - -0.645 / -270.6
   * - after the tree and repair
     - +0.136 / 0
     - +0.066
     - +0.038 / 0
   * - global route, before repair
     - -1.230 / -43.42
     - -0.207
     - -0.165 / -5.654
   * - global route, second repair
     - -0.132 / -0.359
     - +0.144
     - +0.050 / 0
   * - detailed route, extracted
     - -0.592 / -4.017
     - -0.117
     - -0.045 / -0.182

Setup at the fast corner stays above +2.0 ns throughout. After detailed
routing the setup misses are ``tpl_rd_addr`` and ``tpl_rd_en``, from
``u_peak_unit.post_active`` in the north band across strip 1, and two lanes
(``LANE[12]``) and ``u_match_ctrl.lag_number`` within 0.13 ns. The hold
misses are ``u_store0.u_tpl.u_macro`` pins ``A_DIN[27]`` and ``A_ADDR[6]``
at both corners, and three ``transported_sum`` bits and a few scan inputs
at the fast corner, all within 0.12 ns. Unlike global route, the extracted
routes through the channels came out longer, so the 0.05 ns of setup margin
at global route was not enough.

Final views
-----------

``flow/final.tcl`` places 98,389 fill cells (``sg13g2_fill_1`` to ``_8``,
no decap), connects supplies, and writes ``6_final.odb``, ``6_final.def``
and ``6_final.v`` without the fill cells, and the layout picture
``reports/6_final.png``. ``flow/stream_gds.py`` reads the DEF in KLayout
with the LEF and map files named by full path, fills the cells from the
kit's cell GDS and the SRAM GDS of ``sg13g2_sram``, and writes
``6_final.gds`` (336 cells). The only empty cells are the SRAM's bit-array
placeholders. Pin shapes already lie on drawn metal as well as on the pin
purpose, so the copy step found nothing to add::

    copied 0 pin shapes to drawn metal

Utilization of the L after routing is 57.5 % (1,037,913 um2 of cells and
759,332 um2 of macros).

SRAM views for sign-off
-----------------------

Sign-off looks for a kit macro's views in the flow platform before the PDK,
and the platform's ``RM_IHPSG13_1P_256x48_c2_bm_bist`` Liberty gives the read
data ``max_capacitance : "6.4e-14"``, where the PDK's says 0.064. Both
``[[macro]]`` entries of ``signoff/aligner.toml`` now name the PDK's LEF, GDS
and Liberty by corner role. ``signoff validate`` accepts the file, and an
early run on the placed database read
``sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib`` and
its fast and two-port counterparts (SIGNOFF PARTIAL, lock, sdc, constrained
and exceptions passed).

Not done or not checked
-----------------------

* No sign-off run on a routed database yet. ``make signoff`` has not been
  run, and ``build/aligner`` holds no stage after placement.
* Setup misses by 0.59 ns and hold by 0.12 ns after detailed routing.
  There is no repair on the extracted routes yet. A larger setup margin at
  global route, or moving ``post_active``'s fan-out to the south of strip 1,
  are the next attempts.
* One antenna violation remains on ``store1_tpl_rd_data[30]``.
* ``clk`` skew is 0.670 ns at the slow corner, over the own check's 0.5 ns.
* The clock net split and the antenna loop in the scripts have not run
  end to end. The split was tried on the clock tree database alone, where
  no clock net was left above eight loads.
* DRC and LVS of the GDS, IR drop and the kit's stricter antenna deck were
  not run.

Pictures
--------

The routed layout and the congestion map of the global route, reduced from
the stage reports of this run:

.. image:: route_dev/layout.png

.. image:: route_dev/congestion.png
