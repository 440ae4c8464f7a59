Placement after the reset and count fixes
=========================================

Two RTL changes followed from the placed and the post-tree reports, and
this run (``make report OUT=build/aligner PRODUCTS=16 THREADS=6`` at commit
46930cd) shows their effect. Flow, floorplan and constraints are those of
the first placement at ``PRODUCTS`` = 16 (``place_p16.rst``).

Causes and fixes
----------------

* ``rst_n`` reached 330 control flip-flops across the die inside its budget
  of half a period. It was the worst path after placement (-0.113 ns to the
  record flops beside the notch) and again after a trial clock tree
  (-0.057 ns to the shadow weight table). The core's control state now takes
  a copy registered beside the pin, and only the stream handshake flops keep
  ``rst_n`` itself, so the ports keep their specified reset behaviour.
* With the reset gone, ``m_res_tready`` through the 16-bit site counter came
  out worst at -0.312 ns: the input arrives with 3.0 ns of external delay and
  met eleven gates of the counter's carry chain. The handshake is now
  registered before the count, which the interface's two-cycle lag allows.

Bench, coverage and mutants pass on both changes, and so does the
four-state reset check.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (a9e15b1)
     - reset registered (8ae0078)
     - count registered (46930cd)
   * - setup WNS, slow corner
     - -0.113 ns
     - -0.312 ns
     - +0.801 ns
   * - setup TNS, slow corner
     - -1.652 ns
     - -0.701 ns
     - 0
   * - worst endpoint
     - ``m_res_tdata`` from ``rst_n``
     - ``site_count[15]`` from ``m_res_tready``
     - ``u_store_ctrl.error_pending``
   * - hold WNS, fast corner, before the tree
     - -0.654 ns
     - -0.647 ns
     - -0.644 ns
   * - placed cells
     - 47,776
     - 48,154
     - 48,235
   * - utilization of the L
     - 52.9 %
     - 52.9 %
     - 53.0 %

The 20 worst endpoints of each clock are in ``place_p16_fixed/worst_paths.txt``.
The slowest ``clk`` paths now end in the store controller's error queue and
the peak unit's divider, at +0.80 to +0.90 ns. ``axil_clk`` keeps at least
3.2 ns. The hold misses are the SRAM input pins, left for repair after the
clock tree.

.. image:: place_p16_fixed/layout.png

What was not checked
--------------------

These figures come from placement parasitics with ideal clocks. No clock
tree, routing or extraction has been run on this netlist yet.
