First synthesis
===============

We synthesized ``aligner`` at both values of ``PRODUCTS`` that the
specification allows and kept the one whose cell count lies nearer the
planned 32,000 cells. Mapping used the slow corner Liberty (1.08 V, 125 C)
and the kit's SRAM views, and the netlist is flat.

Commands
--------

From the repository root, at each value::

    OUT=build/f1dev/p16 PRODUCTS=16 yosys -c flow/synth.tcl
    OUT=build/f1dev/p16 MODE=func sta -threads 4 -no_splash -exit flow/synth_timing.tcl
    OUT=build/f1dev/p16 MODE=shift sta -threads 4 -no_splash -exit flow/synth_timing.tcl
    signoff run signoff/aligner.toml --early build/f1dev/p16/1_synth.v

Synthesis takes 43 s at 16 and 69 s at 32. Each run writes ``1_synth.v``,
``1_synth.stat.txt`` and a one-line ``1_synth.summary.json``. The timing
script reads both corners and writes ``1_synth.timing.MODE.txt``.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - PRODUCTS
     - cells
     - without buffers and ties
     - flip-flops
     - clock gates
     - cell area (um2)
     - setup WNS, slow, unplaced (ns)
   * - 32
     - 54,419
     - 52,022
     - 8,976
     - 24
     - 951,526
     - +1.320
   * - 16
     - 35,485
     - 34,186
     - 7,612
     - 24
     - 688,862
     - +1.254

The ten macros add 759,332 um2 at both values.

We keep ``PRODUCTS`` = 16. Without buffers and ties it comes to 34,186
cells, 2,186 above 32,000, against 20,022 above at 32. A site then takes
18,496 lag cycles instead of 9,248. The specification expected about 40,000
cells at 32 and 25,000 at 16, and both counts came out higher. A read of the
same RTL with its hierarchy kept (``read_slang --keep-hierarchy`` in a
scratch copy of the script) shows where the cells go.

.. list-table::
   :header-rows: 1

   * - unit
     - PRODUCTS = 32
     - PRODUCTS = 16
   * - ``match_lane``, 953 cells each
     - 30,496
     - 15,248
   * - ``carry_save_tree``
     - 7,665
     - 3,652
   * - ``match_array`` (operand registers, half select, final add)
     - 1,808
     - 2,383
   * - ``grad_unit``, camera and render
     - 4,879
     - 4,862
   * - ``peak_unit``
     - 3,943
     - 3,943
   * - ``row_fetch``
     - 1,123
     - 1,123
   * - ``tile_store``, both
     - 1,378
     - 1,378
   * - ``axil_regs``
     - 1,128
     - 1,127
   * - ``score_unit``, ``match_ctrl``, ``store_ctrl`` and the top
     - 1,478
     - 1,488
   * - wrappers of macros and clock gates
     - 74
     - 74
   * - total
     - 53,972
     - 35,278

A lane takes 953 cells where the plan allowed 800, and the lanes and the
tree together are 71 % of the count at 32 and 54 % at 16.

Mapping
-------

The first run used the ABC script that Yosys gives a Liberty with
constraints. Its area rewriting (``dc2``) turned the 43-bit subtractor of the
peak unit's first divider into a carry chain, 8.5 ns at the slow corner::

    -1.401  u_peak_unit.divisor_y[0]$_SDFFCE_PN0P_/Q  u_peak_unit.remainder_y[25]$_DFF_P_/D

We now map straight from the choice network (``&dch -f``, ``&nf``) and then
buffer and size against 70 % of the period. On that peak unit alone ABC's own
delay estimate fell from 7.37 to 3.38 ns. The divider has since been
rewritten, and on the present RTL the two scripts compare as follows.

.. list-table::
   :header-rows: 1

   * - ABC script
     - PRODUCTS
     - without buffers and ties
     - setup WNS, slow, unplaced (ns)
   * - Yosys default
     - 32
     - 53,314
     - +0.958
   * - Yosys default
     - 16
     - 34,547
     - +0.688
   * - choice network
     - 32
     - 52,022
     - +1.320
   * - choice network
     - 16
     - 34,186
     - +1.254

Constraints
-----------

``check_setup -verbose`` is clean in both modes on both netlists. The early
sign-off run passes lock, sdc, constrained and exceptions on both netlists
(SIGNOFF PARTIAL, as every early run ends). The timing script was seen to
fail once, with exit code 1, on a copy of the functional SDC without the
result stream's output delays::

    check_setup:
    Warning: There are 70 output ports missing set_output_delay.

Worst paths
-----------

These are the worst setup paths of each startpoint group at ``PRODUCTS`` = 16,
functional mode, slow corner, with ideal clocks and no wires.

.. list-table::
   :header-rows: 1

   * - startpoint
     - slack (ns)
     - endpoints among the 5,000 worst
     - worst endpoint
   * - ``m_res_tready``
     - 1.254
     - 8
     - ``site_count[15]``
   * - ``rst_n``
     - 1.541
     - 323
     - ``m_res_tdata[19]``
   * - DOUT of the eight ``tile_store`` macros
     - 1.569
     - 48 each
     - their capture flip-flops
   * - DOUT of ``u_score_even`` and ``u_score_odd``
     - 1.572
     - 32 each
     - ``captured_even``, ``captured_odd``
   * - ``s_ren_tvalid``
     - 1.974
     - 26
     - ``u_ren.skid_pixel[0]``
   * - ``lane_half``
     - 2.057
     - 1,149
     - ``LANE[9].u_lane.enable_b``
   * - ``u_peak_unit.partial_y``
     - 2.376
     - 33
     - ``u_peak_unit.partial_y[35]``
   * - ``fill_buffer``
     - 2.393
     - 494
     - ``u_cam.state[1]``
   * - ``u_score_unit.a_lag``
     - 2.789
     - 31
     - ``even_write_data[31]``

What was not checked
--------------------

* Slack here has no wires and no clock tree. The SRAM read paths leave
  1.57 ns for the wire to their capture flip-flops, and ``rst_n``
  reaches 332 register inputs across the die within its 3.759 ns budget.
* The scan chains are not stitched yet, so shift mode times only its ports.
* Hold fails before the tree at 572 SRAM input pins (down to -0.825 ns at
  the slow corner) and on 90 crossings between ``clk`` and ``axil_clk`` at
  the fast corner (down to -0.061 ns, with the 150 ps allowance for the skew
  between the clock ports). Both are left to hold repair after the tree.
* Every flip-flop's reset pin is tied high by one tie cell (7,629 loads at
  16), which the floorplan stage must split.
