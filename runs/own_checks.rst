Own checks
==========

We keep three short checks for targets that ``signoff`` does not measure.
``make own-checks`` runs all three, and ``make own-checks-bad`` shows each
of them failing on a broken input for the right reason. Every check fails
when a tool, an input file or an expected line of its own output is missing.

.. list-table::
   :header-rows: 1

   * - target
     - tool
     - reads
   * - ``check-scan``
     - Verilator
     - ``SCAN_NETLIST`` (default ``$(OUT)/6_final.v``) and ``SCAN_CHAINS``
       (default ``$(OUT)/scan_chains.txt``)
   * - ``check-reset``
     - Icarus Verilog
     - the RTL listed in ``design.json``
   * - ``check-clocks``
     - OpenROAD
     - ``CLOCKS_ODB`` (default ``$(OUT)/6_final.odb``) and the functional SDC

Outputs go to ``$(OUT)/checks`` unless ``CHECKS_OUT`` says otherwise.

Scan shift
----------

``checks/liberty_models.py`` writes a model for each cell type that the
netlist uses, from the functions in the kit's typical Liberty. The scan flops
and the clock gate ``sg13g2_slgcp_1`` have hand-written models in
``checks/scan_cells.v``, and the generator stops on any other sequential or
tri-state cell. The SRAMs take the kit's Verilog with ``FUNCTIONAL``, and
``scan_mode`` keeps them disabled. The bench ``checks/scan_shift_tb.sv``
holds ``scan_en`` and ``scan_mode`` at 1, drives both clock ports from one
40 ns clock and starts every flop at a random value. It reads the chain file,
checks that each header's length equals the number of flops listed below it
and that chain 7 is on ``axil_clk``, and shifts a 16-bit LFSR sequence, 64
bits longer than the longest chain, into each chain with its own seed. Every
scan output must return its chain's sequence bit for bit after exactly the
chain's length. On a mismatch the bench searches for the length at which the
sequence does come out and prints it.

Reset
-----

``checks/reset_tb.sv`` starts the RTL with every input unknown for two
``axil_clk`` cycles, holds ``rst_n`` and ``axil_rst_n`` low for four with
the valid and ready inputs low, releases both after a common edge and runs 32
``clk`` cycles. Data inputs stay unknown throughout. The clock gate is the
kit's ``sg13g2_stdcell.v`` model, which Icarus accepts. The outputs checked
are those that the interface gives a reset value: ``s_cam_tready``,
``s_ren_tready``, ``m_res_tvalid``, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_bvalid``, ``s_axil_arready`` and ``s_axil_rvalid``. We leave out
``m_res_tuser``, because it is qualified by ``m_res_tvalid`` like the record
data and has no reset value in the interface.

Clock tree
----------

``checks/clock_tree.tcl`` runs once at the slow and once at the fast corner,
each in its own session with only that corner's Liberty loaded. It reads the
functional SDC, propagates the clocks and removes the derates, so each pin
has one arrival. Wires take the flow's nominal values, estimated from
placement, or are extracted with the kit's rules when the database is
routed. It measures the rising-edge arrival at every register clock pin and
at every macro's ``A_CLK`` and ``B_CLK``, for ``clk`` and ``axil_clk``
apart, and prints the minimum, mean and maximum insertion delay, the skew
(maximum minus minimum), the macro pins alone and the difference of the two
clocks' means. A register or macro clock pin that no clock reaches fails.

The specification states no insertion delay or skew inside the block. We
therefore bound the skew by ``signoff``'s own clock rule for port registers
in a block with macros, the larger of 3 % of the period and 500 ps, which
is 500 ps for both clocks. ``signoff`` applies that rule to each port
register's distance from the mean, and we apply it to the whole spread of
all registers, which is stricter. Since the clock tree stage clocks the
SRAMs about 1 ns ahead of the registers on purpose (specification, Clocks
and resets), the macro clock pins are reported apart, and one of them fails
when it arrives after the registers' mean. The specification sizes the
outline for 50 % utilization at the start only, so the check prints the
utilization of the L (cell and macro area over the L's area, fillers and
decaps left out) and does not judge it.

Results
-------

Neither ``6_final.v`` nor ``6_final.odb`` exists yet, so we ran the checks
on what the flow has built so far, by setting the input variables. The
placed netlist came from ``read_db`` and ``write_verilog`` in OpenROAD::

    make -k own-checks own-checks-bad CHECKS_OUT=build/checks_dev/final \
        SCAN_NETLIST=build/checks_dev/p16_place.v SCAN_CHAINS=build/p16/scan_chains.txt \
        CLOCKS_ODB=build/pnr_dev/5_cts.odb

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - run time
   * - scan
     - placed netlist, written from ``build/p16/4_place.odb``
     - pass
     - 55 s
   * - scan
     - netlist after the clock tree and its repair (development run)
     - pass
     - 55 s
   * - reset
     - RTL, ``PRODUCTS`` = 16
     - pass
     - 0.6 s
   * - clocks
     - ``5_cts.odb`` of the development run
     - fail at slow, ``clk`` skew 0.625 ns
     - 44 s
   * - clocks
     - ``build/p16/4_place.odb``, no tree
     - fail, as expected without a tree
     - 40 s

The Verilator build takes 52 of the 55 s of the scan check. The shift
itself takes 2 s.

.. list-table:: Chains of the placed netlist
   :header-rows: 1

   * - chain
     - clock
     - flops
     - result
   * - 0 to 5
     - clk
     - 1,055 each
     - 1,120 bits equal after 1,055 cycles
   * - 6
     - clk
     - 1,056
     - 1,120 bits equal after 1,056 cycles
   * - 7
     - axil_clk
     - 226
     - 1,120 bits equal after 226 cycles

.. list-table:: Clock tree of the development run, after repair (ns)
   :header-rows: 1

   * - clock
     - corner
     - pins
     - min
     - mean
     - max
     - skew
     - macros min to max
   * - clk
     - slow
     - 7,398
     - 2.620
     - 2.937
     - 3.244
     - 0.625
     - 2.916 to 3.153
   * - axil_clk
     - slow
     - 226
     - 1.726
     - 1.752
     - 1.779
     - 0.052
     -
   * - clk
     - fast
     - 7,398
     - 1.288
     - 1.422
     - 1.632
     - 0.344
     - 1.391 to 1.513
   * - axil_clk
     - fast
     - 226
     - 0.903
     - 0.938
     - 0.990
     - 0.087
     -

The utilization of the L is 57.1 % after the tree and repair, against
52.9 % after placement. The ``axil_clk`` tree arrives 1.185 ns before the
``clk`` tree on average at the slow corner and 0.484 ns before it at the
fast corner. The paths between the two clocks carry that difference.

Broken inputs
-------------

.. list-table::
   :header-rows: 1

   * - target
     - broken input
     - the check reports
   * - ``check-scan-bad``
     - the netlist with ``scan_in[1]`` and ``scan_in[2]`` swapped and
       ``scan_in[3]`` tied low, made by ``sed``
     - chains 1, 2 and 3 fail, each with its sequence at no length up to
       1,057, and ``SCAN FAIL: 3 of 8 chains``
   * - ``check-reset-bad``
     - a copy of the RTL without the reset of ``s_axil_bvalid``
     - ``s_axil_bvalid`` unknown in 32 of 32 cycles, and
       ``s_axil_awready`` and ``s_axil_wready`` in 30
   * - ``check-clocks-bad``
     - the database with ``u_score_odd.u_macro/B_CLK`` disconnected, made by
       ``checks/open_macro_clock.tcl``
     - ``clock pins without a clock: u_score_odd.u_macro/B_CLK`` at both
       corners

Each broken-input target passes only when its check fails with those lines.
We also swapped the scan inputs of two flops ten places apart in chain 5 by
hand once, and the bench reported the sequence after 1,045 cycles instead
of 1,055. The broken inputs ran on the same inputs as the results above,
the clock one on the development ``5_cts.odb``.

Not run
-------

* None of the checks has run on its default input, since routing has not
  produced ``6_final.v`` and ``6_final.odb`` yet.
* The extraction branch of ``checks/clock_tree.tcl`` runs only on a routed
  database and has not run.
* The wires in the clock check take nominal values at both corners, while
  sign-off scales the extracted capacitance by corner, so its figures are
  estimates.
