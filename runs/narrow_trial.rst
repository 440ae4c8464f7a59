Narrowed revision, placement trial
==================================

We built ``aligner_narrow`` through global route with the scripts of
bd24dc3 (``eco/narrow.mk``), four threads, from run D's final database as a
stand-in for the frozen netlist, which closure was still changing. The
clock tree and global route stages were the frozen scripts of 250012c, run
on the narrowed folder. The run answers the review's question on the array
band (design review, row 17) and tries the floorplan, pin and early checks.
Detailed routing was not run, and no figure here belongs to the netlist that
the narrowed revision will finally use.

The floorplan script removed 497 diodes and 7,896 buffers (clock tree, port,
repair and hold) and 331 dummy loads of the tree builder, checked all eight
chains flop by flop against the frozen chain order, and kept the 43,591
logic cells of the frozen database, of which placement repair resized three.

Array band
----------

At the frozen density of 0.75 the placer pushed 328 of the camera unit's
2,185 named cells through the first strip 1 channel into the north band
(y 784 to 934 um), which cost 0.43 ns of setup after the clock tree. A
partial blockage over the 150 um above ``u_store1.u_img0``, from the core's
west edge, with a fifth of its sites open and removed after global
placement, left two cells there, a flop and its tie cell at the channel's
north mouth. The render unit stayed in the band in both trials.

.. list-table::
   :header-rows: 1

   * - figure
     - run D (frozen)
     - 0.75
     - 0.75 and blockage (kept)
   * - utilization of the L, placed
     - 52.8 %
     - 57.0 %
     - 57.0 %
   * - camera unit cells north of strip 1
     - 0 of 2,185
     - 328
     - 2
   * - placed setup WNS, slow (ns)
     - +0.61
     - +0.535
     - +0.660
   * - setup WNS after the tree and repair, slow (ns)
     - +0.203
     - -0.428 (TNS -1.451)
     - +0.016
   * - global route overflow
     - 0
     - 0
     - 0
   * - global route usage, wire length
     - 15.77 %, 3.664 m
     - 18.23 %, 3.827 m
     - 17.90 %, 3.776 m
   * - setup WNS at global route before repair, slow (ns)
     - -0.819
     - -0.964 (TNS -38.64)
     - -0.570 (TNS -2.54)
   * - setup WNS after two repair rounds, slow (ns)
     - +0.058
     - +0.124
     - +0.058
   * - hold after two repair rounds, slow and fast (ns)
     - +0.050, -0.318
     - +0.110, +0.051
     - +0.160, +0.050

Global route of the kept variant, from ``reports/6_route.rpt``::

    global route: Total          2187486        391530           17.90%             0 /  0 /  0
    after global route and repair round 2
      slow  setup WNS    0.058 TNS      0.000  hold WNS    0.160 TNS      0.000 ns
      fast  setup WNS    1.960 TNS      0.000  hold WNS    0.050 TNS      0.000 ns

The routing capacity falls by 9 % (2,187,486 against 2,405,130) while the
demand rises by 3 %. ``narrow_trial/layout.png`` is the placed database and
``narrow_trial/congestion.png`` the global route's congestion map.

Checks
------

* ``make check-narrow-floorplan`` passes, with 57.0 % of the narrowed L
  against the window of 48.3 to 60.1 %. ``check-narrow-floorplan-bad`` gives
  the frozen placed database to the narrowed settings and fails on
  ``south_edge`` alone.
* ``make check-narrow-pins`` passes: 229 signal pins, 22 of them moved to
  the south edge at 79.38 um in their frozen order. ``check-narrow-pins-bad``
  moves ``m_res_tvalid`` by 1.92 um along the notch edge and fails on that
  pin alone.
* ``signoff run signoff/aligner_narrow.toml --early`` on the placed database
  gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing.
* ``frozen``, ``equiv`` and the rest of sign-off were not run, since the
  narrowed revision has no final database yet.

Placement took 12.4 minutes, the clock tree 6.0 and global route with two
repair rounds 11.5.
