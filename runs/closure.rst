Closure on the frozen outline
=============================

Run D, the first full pass, ended SIGNOFF OPEN with four failed checks
(``rtl``, ``slack``, ``clocks``, ``electrical``) and the own clock check
failing. Each class was taken at its cause, judged at placement, at the
clock tree or at global route on a development build, and then built again
from a clean clone.

Changes
-------

Setup at the result port
~~~~~~~~~~~~~~~~~~~~~~~~

Eleven of run D's twelve setup misses started at ``m_res_tready``::

    Startpoint: m_res_tready (input port clocked by clk)
    Endpoint: m_res_tuser[4]$_DFFE_PP_
                                           -0.5127   slack (VIOLATED)

The record load decode (``record_accept = !m_res_tvalid || m_res_tready``)
drove the enable of all 69 record flops through an and3_1 at 222 fF and
an a22oi_1 at 165 fF. A record now loads only into an empty output register
(ae7c640), so ``m_res_tready`` reaches the valid flag and the handshake
count alone. Two records leave at least one cycle apart, which the interface
document states. Records keep their order and the stall rules are unchanged.
The bench, coverage and mutants pass as before (29 of 30 and 20 of 20, the
survivor unchanged). The twelfth miss, a lane register at -0.009 ns, reads so in run D::

    Startpoint: lane_half$_SDFF_PN0_
    Endpoint: u_match_array.LANE[0].u_lane.product_carry_m1[14]$_DFF_P_
        3.142 ^ lane_half$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_2)      seven delaybuf_* on the way
        6.521 ^ hold19377/X (sg13g2_dlygate4sd3_1)              four such hold cells, 2.8 ns
       10.430 ^ ...product_carry_m1[14]$_DFF_P_/CLK            through u_lane_gate, 2.912 ns
       -0.009   slack (VIOLATED)

The launch register sits on the register tree behind the builder's chain of
seven ``sg13g2_buf_16`` delay buffers and the capture register behind the
lane gate, 0.23 ns earlier at the slow corner. At the fast corner the skew
turns the other way, which is why hold repair put 2.8 ns of delay cells on
the data path. The cause is the skew between the two branches, which the
clock tree below removes, so the path gets no change of its own.

Register names for the ``rtl`` check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl`` left 8 outputs, 82 registers and 8 macro inputs unmatched in run D
(23 minutes). Its points file showed merged equal registers (the sign bits
of the offsets, ``m_res_tdata[7:6]`` and ``[15:14]``, constant ID bits of
``s_axil_rdata``, ``odd_read_address`` with ``score_lag``), the gradient
units' state registers recoded to one-hot (``u_cam.state[5]`` only in the
netlist) and the row fetch capture arrays merged into one 12-bit register.
Synthesis now maps arrays to registers first, keeps every flip-flop until
technology mapping, does no FSM recoding, and splits nets before renaming
the flip-flops (adacd4e).

.. list-table::
   :header-rows: 1

   * - figure
     - run D's synthesis
     - registers kept
   * - flip-flops
     - 7,614
     - 7,740
   * - logic cells without buffers and ties
     - 34,170
     - 34,335
   * - cell area
     - 689,342 um2
     - 694,129 um2
   * - placed setup WNS, slow
     - +0.61 ns
     - +0.453 ns
   * - ``rtl`` on the placed database
     - 8 outputs, 82 registers, 8 macro inputs unmatched (run D, final)
     - 6 of 6 items pass in 65 s

Clock tree
~~~~~~~~~~

Run D's tree came from the builder's stock balancing: the gates and SRAMs
on a macro tree, the registers on a register tree, and delay buffers to
match them. On this landing's placement the builder put 84 to 103
``delaybuf`` cells into the trees, with eight ``sg13g2_buf_16`` in a chain at
the root of the register tree (0.9 ns). Its register skew after routing in
run D was 0.766 ns at the slow corner.

We built the tree in steps and read the branch means (slow corner,
placement estimate) at each:

.. list-table::
   :header-rows: 1

   * - tree
     - ungated registers (ns)
     - latest branch (ns)
     - earliest branch (ns)
   * - builder's delay buffers removed, trunks every 100 um
     - 2.365
     - 3.160 (lane gate)
     - 2.081
   * - trunks every 200 um
     - 2.076
     - 2.817 (lane gate)
     - 1.904
   * - delay at the register tree's root to the lane branch
     - 2.786
     - 3.527 (lane gate)
     - 2.728
   * - gates cloned by span (600 um), balanced to the ungated registers
     - 2.062
     - 2.486 (lane copy)
     - 1.963
   * - gates cloned by span and count (400), late gates retapped
     - 2.094
     - 2.235 (lane copy)
     - 1.964

The delay at the register tree's root moved the lane gate with it, so the
target had to be the ungated registers, which sit on leaves all over the
register tree and have no branch root of their own. The final tree
(``flow/cts.tcl``, ``flow/clock_balance.tcl``) clones every gate whose
registers span more than 600 um or number more than 400, builds the trees
obstruction aware with trunks every 200 um and no delay buffers, puts the
root buffer beside each clock pin, retaps a late gate from higher up the
tree and gives each early gate and each SRAM clock pin one delay cell.

Electrical limits and the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run D's ECO repaired capacitance before its antenna rounds, and the diodes
left 7 drivers at 301 to 319 fF. Every ``repair_design`` now keeps 10 %
margins on capacitance and slew, and the ECO works in rounds on the
extracted routes (51b5134): repair, report its own estimate, route what
changed and its antennas, extract, and go on while a limit or a slack is
missed. The flow's extraction is sign-off's: nominal rules with the
capacitance scaled by 1.12 and 0.88, and the ECO reads it by corner.

IR feed points
~~~~~~~~~~~~~~

Sign-off fed every TopMetal1 strap over its whole length. It now reads the
chip's feed points, one on each strap at every 200 um row
(``signoff/aligner.sources.toml``, 198 VDD and 194 VSS points), on run D's
database:

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - every TopMetal1 strap (run D)
     - 0.237 %, 2.85 mV
     - 0.189 %, 2.27 mV
   * - 200 um crossings (run D's database)
     - 0.249 %, 2.98 mV
     - 0.196 %, 2.35 mV

The worst drop lies in the lane clock buffers near (904, 809) um on VDD
and near (1,330, 684) um on VSS, set by Metal1 and the via stacks rather
than by the feed.

Four-state reset of the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-reset-netlist`` runs the reset bench on the routed netlist
with the kit's cell models in Icarus. On run D's netlist all 8 control
outputs are known for 32 cycles after reset; ``check-reset-netlist-bad``
fails on ``m_res_tvalid`` alone.

Surviving mutant
~~~~~~~~~~~~~~~~

The template read enable of ``u_store1`` held at 1 still survives. The
specification does not state when a store macro is read, and the extra read
only captures the word already held, which ``row_fetch`` never loads, so no
port can show it. A count of macro reads would need the bench to look inside
the design, which the sign-off design check does not allow. It stays listed.

Run E
-----

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone, with the
flow of 25cbb05 (the CTS stage started again twice on that clone as the
tree changed, from the same placement). Flow times: synthesis to placement
13 minutes, the clock tree's last start about 26 (22 of them after the tree was
built, in balancing and repair), global route with two repair rounds 6,
detailed route with its antenna rounds 91, the ECO's two rounds 64, final
and views 10, sign-off 20.

``signoff run`` gave SIGNOFF FAIL with 20 checks passed::

    FAIL  parasitics   0 of 3 items passed, 580 s
            fail slow_1p08V_125C: 6 of 51843 loaded nets have no or partial parasitics (unrouted or open?):
            clknet_0_u_row_fetch.IMAGE_CHUNK\[3\].u_gate.u_cell_clone1_gclk, clknet_0_u_row_fetch.IMAGE_CHUNK\[1\].chunk_clock,
            net19031, net19032, net19033 and 1 more
    ERROR power        0 of 1 items passed, 916 s
            error run: the parasitics do not fit the layout (net clknet_0_u_row_fetch.IMAGE_CHUNK\[3\].u_gate.u_cell_clone1_gclk_split019039 not found)
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 3.5017e+06 (at most 3.4915e+06)

The other failed checks (``rtl``, ``slack``, ``clocks``, ``electrical``)
failed only on their pending rows from run D, under which nothing fails any
more. ``ir`` needs the power run and did not run.

.. list-table::
   :header-rows: 1

   * - figure
     - run D
     - run E
   * - setup, func, slow
     - -0.513 ns, 12 endpoints
     - +0.080 ns
   * - hold, fast and slow
     - +0.045, +0.059 ns
     - +0.051, +0.088 ns
   * - shift setup, slow
     - +14.97 ns
     - +15.72 ns
   * - capacitance over 300 fF
     - 7 drivers, worst 319.2 fF
     - none
   * - clock slew over 150 ps (typical)
     - 2 pins, 193.5 ps
     - none
   * - ``rtl``
     - 8 outputs, 82 registers, 8 macro inputs unmatched, 23 minutes
     - every item passes, 8 minutes
   * - clock latency, ``clk``, slow (sign-off)
     - 2.94 ns
     - 1.89 ns
   * - clock skew (sign-off's figure)
     - not recorded
     - 0.551 ns
   * - logic cells
     - 34,173
     - 34,335
   * - die
     - 2,685.12 x 1,300.32 um
     - 2,685.12 x 1,304.10 um
   * - wire length
     - not recorded
     - 2.76 m
   * - router violations, DRC, LVS, antennas
     - 0, clean, clean, 0
     - 0, clean, clean, 0
   * - coverage, mutants
     - 99.4 / 98.5 %, 29 of 30 and 20 of 20
     - 99.4 / 98.5 %, 29 of 30 and 20 of 20

The six nets without parasitics lie on the buffers with which the tree stage
splits a root that drives more than eight branches. They were named after
their gated net (``clknet_0_u_row_fetch.IMAGE_CHUNK\[1\].chunk_clock_split0``),
and the SPEF reader takes such a dotted name as a hierarchical path
(STA-1650, ``net ... not found``). The buffers are named ``clock_split<N>``
since 4be4230. To confirm the cause we renamed the ten split buffers so on a
copy of run E's final database (four of them carried brackets) and ran
``signoff run --only parasitics,power,ir`` on it: every net was annotated
at all three corners, power came to 76.0 mW on the workload at the typical
corner (79.2 mW in run D), and the static IR drop, fed at the chip's 198 VDD
and 194 VSS points, to 0.229 % on VDD (2.75 mV at ``clkbuf_leaf_157_clk_regs``,
(1,862, 1,133) um) and 0.185 % on VSS (2.22 mV, (1,337, 676) um). The
renamed copy is a check of the cause only, not a deliverable. The die grew by a row because the floorplan still sized the
outline from the synthesized area, which keeping every register raised by
0.7 %. It keeps the frozen outline since 5298de6. Neither fix has been
through a full run yet, and both stand in signoff/pending.

ECO estimate against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``reports/6_eco.rpt`` of run E (worst slack in ns, slow corner for
setup and both corners for hold):

.. list-table::
   :header-rows: 1

   * - point
     - setup, slow
     - hold, slow
     - hold, fast
   * - routed and extracted, before the ECO
     - +0.134
     - -0.057
     - -0.118
   * - round 1, repair estimate before routing
     - +0.134
     - +0.091
     - +0.050
   * - round 1, routed and extracted
     - -0.194
     - +0.087
     - +0.049
   * - round 2, repair estimate before routing
     - +0.109
     - +0.087
     - +0.050
   * - round 2, routed and extracted
     - +0.105
     - +0.088
     - +0.049
   * - sign-off
     - +0.080
     - +0.088
     - +0.051

Round 1 repaired 34 electrical misses (``cam_write_data`` flops and
buffers driving the long write nets to the strips) with 180 new or resized
cells, whose nets the repair saw only as placement estimates, so its
estimate was 328 ps better than the routed result. Round 2 repaired the 4
misses that remained on the extracted routes with 9 cells, and its
estimate came within 29 ps of sign-off's setup slack and within 2 ps of
its hold slack. The flow's own extraction and sign-off's differ by 25 ps
of setup (+0.105 against +0.080 ns), a difference whose cause was not
traced.

Own checks
~~~~~~~~~~

On run E's final database, with the checks of 36217e2:

* Scan shift passes: 8 chains, 7,740 flops, 1,137 bits each.
* Four-state reset passes on the RTL and on the routed netlist (8 control
  outputs known for 32 cycles).
* The clock check fails at both corners::

      FAIL clk slow: 7510 register clock pins, insertion delay min 1.575 mean 1.841 max 2.087 ns (limit 3.000), skew 0.512 ns, bound 0.500 ns
      FAIL clk slow: 12 macro clock pins, min 0.972 mean 1.081 max 1.147 ns, 0.694 to 0.869 ns ahead of the registers' mean (target 0.7 to 1.3)
      FAIL axil_clk mean minus clk mean at slow: -0.580 ns, limit 0.200 ns
      PASS clk fast: 7510 register clock pins, insertion delay min 0.739 mean 0.865 max 1.042 ns (limit 1.500), skew 0.303 ns, bound 0.500 ns
      FAIL axil_clk mean minus clk mean at fast: -0.203 ns, limit 0.200 ns

  The insertion delay fell from 2.94 to 1.84 ns (mean, slow), and the
  spread from 0.766 to 0.512 ns. The lane gate's copies still come 0.2 to
  0.4 ns after the ungated registers, and the SRAM pins miss their lead by
  6 ps because they were balanced on the placement estimate. The
  ``axil_clk`` tree was balanced to ``clk`` on a placement estimate in which
  the long net from its south pin to the tree took 1.19 ns, far more than
  the routed wire, so no delay cell went in and the routed tree is 0.58 ns
  early. Sign-off times every path between the two clocks with this offset
  and passes.
* Utilization of the L on the routed database is 56.3 %, on the L of the
  grown die.

Run F
~~~~~

Run F took run E's placement and the tree of 7e84c80, which also retaps a
late gate from higher up the tree (6 threads). It reached detailed routing
(0 violations, setup +0.066 ns, hold -0.15 ns before its ECO) and was
stopped in its antenna rounds, since it could not finish before this
landing. The clock check of 36217e2 on its routed database, before the
ECO, gave::

    PASS clk slow: 7510 register clock pins, insertion delay min 1.587 mean 1.844 max 2.010 ns (limit 3.000), skew 0.423 ns, bound 0.500 ns
    FAIL clk slow: 12 macro clock pins, min 1.047 mean 1.132 max 1.176 ns, 0.668 to 0.797 ns ahead of the registers' mean (target 0.7 to 1.3)
    FAIL axil_clk mean minus clk mean at slow: -0.594 ns, limit 0.200 ns

The retapping closes the spread. The SRAM lead and the ``axil_clk`` offset
need the same cure for both: the SRAM pins retapped like the gates rather
than only delayed, and the ``axil_clk`` balance judged with the root net
routed, or with a repeater on it, rather than on its placement estimate.

Run G
-----

Run G is ``make final views``, ``signoff run`` and ``make own-checks`` on a
clean clone of 8254097 at 8 threads, with the split buffers' plain names
(4be4230) and the frozen die (5298de6). It ended::

    SIGNOFF FAIL aligner (not signed off): 23 passed; failed: power, ir, parasitics, electrical, goals, record

Four of the six failures are pending rows whose items now pass
(``nothing fails under the pending row``): parasitics (every loaded net
annotated), power (76.0 mW), IR drop (0.251 %, fed at the chip's feed
points) and ``die_area_um2`` (3,491,515 um2, the frozen outline). Their rows
are gone from ``signoff/pending``. ``record`` failed because the recorded
figures were run D's (setup -0.513 ns, 79.2 mW, 2.93 m of wire); they were
recorded again from run G's build.

.. list-table::
   :header-rows: 1

   * - figure
     - run E
     - run G
   * - setup, func, slow
     - +0.080 ns
     - +0.215 ns
   * - hold, func, fast / slow
     - +0.051 / +0.088 ns
     - +0.019 / +0.052 ns
   * - setup, shift, slow
     - +15.72 ns
     - +16.01 ns
   * - die area
     - 3,501,665 um2
     - 3,491,515 um2
   * - power, IR drop
     - not run
     - 76.0 mW, 0.251 %
   * - wire length
     - 2.93 m (run D)
     - 2.78 m
   * - DRC, LVS, antennas
     - clean
     - clean

The ECO's figures and sign-off's agree: after routing, round 3 read
+0.215 ns of setup and +0.019 ns of hold at the fast corner on its own
extraction, and sign-off read the same.

The one check that failed on its own is ``electrical``::

    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_match_array.u_tree.LEVEL[4].row[1]$_DFF_P_/D 2.73 ns (at most 2.507), ANTENNA_84/A 2.73 ns (at most 2.507)

Both nets run from an ``sg13g2_xnor2_1`` at y = 610 um to a flop at
y = 1,050 um, across strip 1, and their routes go round the strip: 214 fF
of wire for 440 um between the pins. ``repair_design`` judges a net by
its Steiner estimate, which is short and clean, so each of the three ECO
rounds counted the miss and changed nothing. 03154db buffers every net
whose extracted wires still break a limit after ``repair_design``, beside
its driver; on a copy of run G's final database with sign-off's
parasitics it found exactly these two nets.

Own checks on run G: scan shift passes (8 chains, 7,740 flops), four-state
reset passes on the RTL and the routed netlist, the feed points and the
LEF pass, utilization of the L is 56.3 %. The clock check fails::

    FAIL clk slow: 7510 register clock pins, insertion delay min 1.597 mean 1.865 max 2.675 ns (limit 3.000), skew 1.078 ns, bound 0.500 ns
    FAIL clk slow: 12 macro clock pins, min 0.977 mean 1.045 max 1.196 ns, 0.670 to 0.888 ns ahead of the registers' mean (target 0.7 to 1.3)
    FAIL axil_clk mean minus clk mean at slow: -0.673 ns, limit 0.200 ns
    FAIL clk fast: 7510 register clock pins, insertion delay min 0.743 mean 0.885 max 1.299 ns (limit 1.500), skew 0.556 ns, bound 0.500 ns
    PASS clk fast: 12 macro clock pins, min 0.432 mean 0.519 max 0.654 ns, 0.232 to 0.454 ns ahead of the registers' mean (target 0.2 to 0.8)
    FAIL axil_clk mean minus clk mean at fast: -0.275 ns, limit 0.200 ns

The latest register is a lane register behind a lane gate copy that took
its clock from the first buffer up the tree with room (7e84c80): the wire
to that buffer cost more than the levels it saved. Run F's routed tree,
with the same scripts, had spread 0.423 ns, so the first-tap rule is not
dependable either way.

Clock tree trials after run G
-----------------------------

Each trial ran the tree balancing alone on a tree stage's first checkpoint
(``5_1_tree``), then global route, and read the branch means at the slow
corner without derates (a development script, not committed).

Run F's routed database shows where the ``axil_clk`` offset comes from.
Traced from the pin, the root net of ``axil_clk`` runs 1,900 um from the
buffer beside the south pin to the tree's two first buffers::

    placement estimate   wire19038 out 0.197 ns -> clkbuf_regs_1_axil_clk/A 0.895 ns (slew 1.396 ns)
    routed, extracted    wire19038 out 0.189 ns -> clkbuf_regs_1_axil_clk/A 0.380 ns (slew 0.397 ns)

The balance had put no delay cell at the port because the estimate made
``axil_clk`` as late as ``clk``. After routing it was 0.6 ns early.

.. list-table::
   :header-rows: 1

   * - trial (tree)
     - change
     - registers, placement (ns)
     - SRAMs ahead (ns)
     - ``axil_clk`` minus ``clk`` (ns)
     - verdict
   * - 1 (run F)
     - ``repair_clock_nets -max_wire_length 300`` after the root
     - 1.916 to 2.567
     - 0.96 to 1.13
     - -0.009
     - rejected: it buffered 41 nets inside the tree (88 cells) and spread
       the registers by 0.65 ns
   * - 2 (run F)
     - a buffer at the centre of each root net's loads, repeaters every
       300 um back to the root buffer; SRAMs retapped like gates
     - 1.941 to 2.466; global route 2.035 to 2.707
     - 1.0 to 1.2
     - -0.087; global route -0.033
     - kept the trunks (f8d74bc, run H)
   * - 3 (run F)
     - gate taps chosen by trial on the estimate
     - lane gate copies 2.225, 2.317, 2.346, 2.404 against 2.220 with the
       first rule of choice
     - 
     - 
     - kept, with a rule that prefers an early tap (132b560, run I)
   * - 4 (run I)
     - SRAMs retapped before the gates
     - gates 0.1 to 0.45 late
     - 
     - 
     - rejected: the SRAM taps fill the high nets and slow every gate
   * - 5 (run I)
     - SRAM branch from the trunk's centre buffer, six buffers
     - 1.996 to 2.425; global route 2.096 to 3.057
     - 0.68 to 1.04; global route 0.96 to 1.13
     - -0.091; global route -0.027
     - kept (03154db), with each delay cell trial on a new estimate: one
       SRAM delay cell overshot by 0.25 ns without it

Trial 5's spread at global route (3.057 ns at the latest register) was not
traced before this landing; global route read every branch 0.1 to 0.15 ns
later than the placement estimate, and run F's routed tree 0.1 ns earlier.

Runs H and I
------------

Run H (f8d74bc, trunks) and run I (132b560, trunks and taps by trial) were
started from clean clones at 8 threads beside run G. Run I was stopped in
detailed routing to free the cores. Run H finished its route stage and was
stopped before its ECO. The clock check of 36217e2 on run H's routed
database, before the ECO::

    FAIL clk slow: 7510 register clock pins, insertion delay min 1.819 mean 2.206 max 3.056 ns (limit 3.000), skew 1.237 ns, bound 0.500 ns
    FAIL clk slow: 12 macro clock pins, min 0.831 mean 1.038 max 1.265 ns, 0.941 to 1.374 ns ahead of the registers' mean (target 0.7 to 1.3)
    PASS axil_clk mean minus clk mean at slow: -0.036 ns, limit 0.200 ns
    FAIL clk fast: 7510 register clock pins, insertion delay min 0.827 mean 1.032 max 1.483 ns (limit 1.500), skew 0.656 ns, bound 0.500 ns
    PASS clk fast: 12 macro clock pins, min 0.382 mean 0.490 max 0.594 ns, 0.438 to 0.651 ns ahead of the registers' mean (target 0.2 to 0.8)
    PASS axil_clk mean minus clk mean at fast: -0.062 ns, limit 0.200 ns

The trunks close the ``axil_clk`` offset after routing (-0.036 ns against
-0.673 ns in run G). The spread is not closed, and its latest register is
the same as in run G. Traced on run H's routed database (slow corner, no
derates)::

    clkbuf_1_1_0_clk/A                      0.618   fanout 20
    clkbuf_1_1_1_clk (1589, 529) out        1.124   fanout 8
    u_lane_gate.u_cell_clone1/CLK (1100, 639)  1.331   slew 0.450
    u_lane_gate.u_cell_clone1/GCLK          2.089
    clkbuf_0_..._clone1_gclk/A (1104, 816)  2.122   slew 0.752
    clkbuf_1_0_0_... (1104, 593) out        2.674
    clkbuf_3_1__f_... (1048, 609) out       2.845
    clkbuf_leaf_5_... (1032, 820) out       3.056   LANE[13] product_sum_m1[14]

Three faults show. The gate copy took its clock from a buffer 500 um away
(the first tap up the tree with room), whose wire gives 0.45 ns of slew at
the gate. The gate's own output, an ``sg13g2_slgcp_1``, drives its tree's
root 180 um away at 0.75 ns of slew. And the gate's tree runs back and
forth across strip 1 (y = 816, 593, 609, 820 um) for registers on both
sides of it. ``clkbuf_1_1_0_clk`` drives 20 loads after the SRAM and gate
taps of this version, over the fanout limit of eight; 03154db takes the
SRAMs off the tree and tries each tap, but does not yet mend the other two
faults. Their tree stages
logged, on the placement estimate with the flow's derates: run H gates
2.197 to 2.620 ns against an ungated mean of 2.288 ns, run I gates 2.197
to 2.470 ns, and in run I the SRAM taps taken after the gates moved the
registers' mean to 2.505 ns, which is what trial 4 and 5 answer.

What was not run
----------------

The narrowed revision was not built on run G's database. A trial of the
narrowed flow on run E's final database found two faults of the narrowed
scripts, both fixed in f8d74bc: the narrowed rules called the Makefile,
which included them again, so make recursed without end; and the frozen
gate clones stayed in the narrowed netlist, so the tree stage could not
clone the gates again under the same names. With both fixed, the trial's
tree stage cloned the gates afresh for the narrowed placement (the lane
gate into four copies of 387 to 390 registers), and the trial was then
stopped in that stage to free the cores for runs H and I. The kit's extra DRC rules,
density rules and the stricter antenna deck were not run. Runs H and I did
not reach their ECO, sign-off or own checks. Run J, a clean clone of
e100c68 with the flow of 03154db, was started at 8 threads and stopped at
this landing in its tree stage, where its SRAM branches came out as in
trial 5 (six buffers, 13 repeaters).

Run K
-----

Run K is ``make final views``, ``signoff run signoff/aligner.toml -j 8``
and ``make -k own-checks`` on a clean clone of 6a88466 at 8 threads, beside
the narrowed run N at 6 threads. It is the first full run with the ECO's
buffers on detoured nets (03154db), the SRAM branch, taps by trial, and
the gate copies split by side of strip 1 with each gate beside its tree's
root (6a88466). The tree stage took 32 minutes; synthesis to placement 9,
global route and its repair 5, detailed route with antenna repair 103, the
three ECO rounds 76, final stage and views 6.

Before the ECO the routed database missed setup by 0.765 ns and broke 36
electrical limits. The worst path ran from ``m_res_tvalid`` through a
``sg13g2_nor3_1`` that drove 176 fF at 3.38 ns of slew, a net of the same
kind as run G's detoured nets. The ECO rounds on the extracted wires::

    routed and extracted, before the ECO   slow setup -0.765  hold 0.026   fast hold 0.011   electrical 36
    round 1 (1 detoured net buffered, 132 cells, 243 nets rerouted)  slow setup 0.162  hold 0.090  fast hold 0.051  electrical 2
    round 2 (8 cells, 10 nets)                                       slow setup 0.162  hold 0.090  fast hold 0.051  electrical 1
    round 3 (1 cell, 2 nets)                                         slow setup 0.162  hold 0.090  fast hold 0.051

The last round's estimate equals sign-off's slack (setup +0.162 ns at
slow, hold +0.051 ns at fast). Sign-off on the clone of 6a88466::

    FAIL  electrical   19 of 20 items passed, 825 s
            fail pending/*: nothing fails under the pending row aligner:electrical:*: remove the row
    SIGNOFF FAIL aligner (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every electrical item passed (worst slew ``u_store1.u_tpl.u_macro/A_DIN[36]``
0.489 ns against 0.595 ns, worst capacitance 280.5 fF against 300 fF,
worst fanout 8 against 8); the one failure is the pending row, which
matched nothing. ccdc0b6 removed it, and ``signoff run
signoff/aligner.toml -j 8`` again on the same clone, pulled to ccdc0b6
(pending list and records changed, no input of the build)::

    PASS  electrical   19 of 19 items passed, 361 s
    PASS  slack        30 of 30 items passed, 364 s
    PASS  clocks       16 of 16 items passed, 566 s
    PASS  drc          3 of 3 items passed, 1092 s
    PASS  lvs          11 of 11 items passed, 1114 s
    PASS  ir           2 of 2 items passed, 1133 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aligner: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The other checks passed as in the first sign-off run. The clone has no
copy of the locked limits beside it, so ``lock`` was not applicable there;
``signoff run signoff/aligner.toml --only lock`` in the project's own
checkout at ccdc0b6 gave ``PASS  lock  2 of 2 items passed``.

Figures of run K: setup +0.162 ns (slow), +1.639 ns (typical), +2.190 ns
(fast); hold +0.090 ns (slow), +0.051 ns (fast); shift setup +15.13 ns and
hold +0.051 ns; power 77.3 mW (typical, workload); IR drop 0.175 % (VDD)
and 0.460 % (VSS) from the feed points; clock slew 97.7 ps at typical;
port skew 0.212 ns (``clk``) and 0.278 ns (``axil_clk``) at slow; die
3,491,515 um2; 34,335 cells without buffers and ties; mutants 29 of 30,
lines 99.4 %, branches 98.5 %; DRC, LVS and antennas clean.

Every own check passed (``make -k own-checks``)::

    PASS clk slow: 7510 register clock pins, insertion delay min 1.906 mean 2.143 max 2.332 ns (limit 3.000), skew 0.427 ns, bound 0.500 ns
    PASS clk slow: 12 macro clock pins, min 1.107 mean 1.173 max 1.266 ns, 0.877 to 1.036 ns ahead of the registers' mean (target 0.7 to 1.3)
    PASS axil_clk slow: 230 register clock pins, insertion delay min 1.915 mean 2.191 max 2.303 ns (limit 3.000), skew 0.388 ns, bound 0.500 ns
    PASS axil_clk mean minus clk mean at slow: 0.048 ns, limit 0.200 ns
    PASS clk fast: 7510 register clock pins, insertion delay min 0.861 mean 0.968 max 1.080 ns (limit 1.500), skew 0.220 ns, bound 0.500 ns
    PASS clk fast: 12 macro clock pins, min 0.512 mean 0.529 max 0.565 ns, 0.403 to 0.457 ns ahead of the registers' mean (target 0.2 to 0.8)
    PASS axil_clk fast: 230 register clock pins, insertion delay min 0.860 mean 0.981 max 1.033 ns (limit 1.500), skew 0.173 ns, bound 0.500 ns
    PASS axil_clk mean minus clk mean at fast: 0.013 ns, limit 0.200 ns
    SCAN PASS: 8 chains, 7740 flops, 1137 bits each
    RESET PASS: 8 control outputs known for 32 clk cycles after reset     (RTL and routed netlist)
    PASS: signoff/aligner.sources.toml matches build/aligner/6_final.odb
    LEF PASS build/aligner/views/aligner.lef: origin at the die's corner (0, 0), SIZE 2685.12 BY 1300.32, L of 6 vertices on OVERLAP, 12 obstructions on 6 layers clear of the notch, 231 pins
    utilization of the L 56.2 % (cells 996273 um2, macros 759332 um2, L 3126168 um2)

The routed tree meets every clock target, where the placement estimate of
the tree stage had read a spread of 0.455 ns and trial 6b's global route
0.6 ns: the routed ``clk`` spread is 0.427 ns at slow, against 1.078 ns in
run G and 1.237 ns in run H. The three attempts at the clock class were
run G (tree from the pin, delay cells per branch), run H (trunks) and run
K (SRAM branch, taps by trial, gate copies by side and beside their
roots); the third closed it. Layout picture, congestion map and the worst
paths of sign-off are in ``runs/closure_k/``.

``runs/signoff.csv`` holds run K's figures, written by a third full run of
``signoff run signoff/aligner.toml -j 8 --record`` on the same clone at
ccdc0b6, which ended ``SIGNOFF PASS aligner: 28 passed``, with ``record``
not applicable since it writes the figures instead of comparing them.

The netlist that passed is the frozen netlist of the narrowed revision:
run K's final database, built by 6a88466 and signed off at ccdc0b6. Its
logical netlist is synthesis's output, unchanged since adacd4e; the
narrowed revision removes the buffers and rebuilds the trees, so it takes
from this database the logic, the scan chain order and the pins.

Clock trials on run K's tree
----------------------------

Run K (6a88466) splits each gate's registers by side of strip 1 before
cloning and moves each gate beside its tree's root once the tree is built.
Its tree stage logged gate means of 2.212 to 2.527 ns after balancing
against an ungated mean of 2.365 ns (placement estimate, the flow's
derates). Its delay-cell swaps ran without a new estimate each, and the
step's estimate read up to 0.155 ns above the target that the swap had
met (``u_lane_gate.u_cell_clone3``: 2.520 ns against 2.365 ns), so the
resizer's own estimate of a swapped cell is not dependable after all; the
stage took 32 minutes against more than 45 in run J.

Two trials ran on run K's placed database and tree stage with development
scripts (not committed), read at the slow corner with the flow's derates
over the 7,510 register clock pins of ``clk``:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placement estimate (ns)
     - global route estimate (ns)
     - verdict
   * - 6 (run K's ``5_cts``)
     - none
     - 2.084 to 2.540, spread 0.455
     - 
     - 
   * - 6a
     - a delay cell in front of each leaf buffer whose registers are
       0.06 ns or more before the mean (cell from a table measured on one
       leaf: 0.71, 0.39, 0.31, 0.15 ns)
     - 2.253 to 2.757, spread 0.503
     - 2.359 to 2.896, spread 0.537
     - rejected: a level-6 buffer drives registers and leaf buffers on one
       net, so its delay cell also delayed the leaves below it
   * - 6b
     - as 6a, but registers on a net with leaf buffers get an
       ``sg13g2_buf_8`` of their own (95 cells) and only pure leaves a
       delay cell (82 cells)
     - 2.190 to 2.551, spread 0.360
     - 2.295 to 2.898, spread 0.602
     - kept for the next run; the late tail at global route remains
   * - 7 (run K's placement)
     - the ungated ``clk`` sinks of each side of strip 1 on a root buffer
       of their own before the tree, built with ``-clk_nets``
     - gates 3.07 to 3.86 ns against ungated 3.07 ns after balancing
     - 
     - rejected: the builder skips a net driven by a clock buffer
       (CTS-0105); with an ``sg13g2_buf_2`` as side root it builds both
       sides, but hangs the gates on an unbalanced macro tree of each side

The late tail of trial 6b at global route (p99 2.864 ns against a median
of 2.531 ns) comes from the level above the leaves crossing strip 1
(y = 665 to 784 um)::

    2.897 clknet_leaf_28_clk_regs  <- clkbuf_leaf_28 (188, 616) 2.896 <- clkbuf_6_4__f (323, 805) 2.342
    2.877 clknet_leaf_133_clk_regs <- clkbuf_leaf_133 (1531, 975) 2.874 <- clkbuf_6_54__f (1585, 638) 2.351
    2.854 clknet_leaf_122_clk_regs <- clkbuf_leaf_122 (1650, 1062) 2.852 <- clkbuf_6_62__f (1721, 574) 2.270

Each level-6 buffer on one side drives leaf buffers 250 to 500 um away on
the other side, and global route reads 0.5 ns between them. Leaf clusters
keep out of the strips, but the builder's H-tree does not, so the register
tree's upper levels cross strip 1 as the gate trees did before 6a88466.

Run N
-----

Run N is the narrowed revision's build, ``make narrow``, at 6 threads on a
clean clone of aa7a5e7 (narrowed scripts as in f8d74bc, flow of 03154db),
started beside run K. Run K's database did not exist yet, so its frozen
start was run G's final database, linked as ``build/aligner`` in the clone
and kept out of make's reach (``make -o``): the same synthesis netlist and
scan chain order as run K, but run G's tree, and the tree stage before
6a88466. Its figures therefore do not sign off the narrowed revision; they
show how the narrowed flow behaves on the full netlist.

The narrowed tree stage cloned the gates afresh (the window gate of
``u_ren`` into three copies of 204 to 206 registers) and took 69 minutes
with a new estimate after every delay-cell swap; its SRAM pins came out
0.82 to 1.10 ns ahead of the registers' mean (2.299 ns) and ``axil_clk``
0.071 ns behind ``clk`` on the placement estimate. Global route, from
the narrowed tree's report::

    global route: Total          2187486        378829           17.32%             0 /  0 /  0
    after global route, before repair        slow setup -1.083  hold 0.045   fast hold -0.151
    after global route and repair round 2    slow setup  0.109  hold 0.113   fast hold  0.051
    router DRC violations 0, antenna violations 2
    after detailed route, extracted          slow setup -0.431  hold -0.001  fast hold -0.022

Global route used 17.3 % of the narrowed outline's resources, against
15.2 % on the frozen one, with no overflow. Detailed routing took 127
minutes at 6 threads beside run K. The ECO on the extracted wires::

    routed and extracted, before the ECO   slow setup -0.431  hold -0.001  fast hold -0.022  electrical 34
    round 1 (2 detoured nets buffered, 119 cells, 215 nets rerouted)  slow setup 0.224  hold 0.130  fast hold 0.049  electrical 5
    round 2 (9 cells, 15 nets), estimate before routing               slow setup 0.224  hold 0.130  fast hold 0.051

Round 1's router left one antenna violation for the next round. The
session ended during round 2's routing, so run N has no final database,
no views, no sign-off and no own checks; its checkpoints up to
``6_route`` stay in its build folder.

What was not run (run K's session)
----------------------------------

The narrowed revision was not built from run K's database and has no
sign-off result. ``signoff run --release`` was not run on either
configuration. The kit's extra DRC rules, density rules and the stricter
antenna deck were not run on run K. Trial 6b (leaf cells) is not in the
flow: run K met the clock targets without it. The landing check
(``.ci/run`` with an empty HOME) passed on a clean clone of 05d8b92; the
commit after it changes this record only.
