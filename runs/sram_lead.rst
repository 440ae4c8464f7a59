SRAM clock lead and antenna margin, run X
=========================================

The miss
--------

Run W (fdce20e, run record SRAM pin diodes) laid both revisions out again
with the SRAM pin diodes. The own clock check on the narrowed final
database then read, at the slow corner::

    FAIL clk slow: 12 macro clock pins, min 1.177 mean 1.294 max 1.433 ns, 0.662 to 0.918 ns ahead of the registers' mean (target 0.7 to 1.3)
        latest macro pin u_store1.u_img0.u_macro/A_CLK
    FAIL: the clock tree fails at the slow corner

Run U (3c8ebd9) had met the window on the same revision (0.743 to
0.904 ns). The strict antenna check also marked 4 gates of the frozen
layout and 2 of the narrowed one, at 200.1 to 201.3 against 200. Both
stood in ``signoff/pending``.

The cause
---------

**The SRAM branch paid the trunk's centre buffer.** The path to
``u_store1.u_img0``'s clock pin on run W's narrowed final database, slow
corner without derate, on the clock check's extraction (output arrival of
each cell, ns)::

    clk_root            sg13g2_buf_16  (1320.7,  100.2)  0.176
    clk_repeater        sg13g2_buf_8   (1263.1,  379.9)  0.321
    clk_trunk0          sg13g2_buf_16  (1289.0,  674.7)  0.519   the trunk's centre buffer
    sram_clock_hub      sg13g2_buf_16  (1295.3,  689.9)  0.735   on the centre buffer's output
    sram_clock_repeater sg13g2_buf_8   ( 964.1,  636.9)  0.979
    sram_clock_repeater sg13g2_buf_16  ( 640.1,  697.4)  1.155
    sram_clock_repeater sg13g2_buf_16  ( 363.1,  618.0)  1.294
    sram_clock0         sg13g2_buf_16  ( 324.2,  425.2)  1.422   pin at 1.433

The hub, added for the clock power work, hung below the centre buffer, so
every SRAM pin paid that buffer's 0.2 ns. On the tree stage's estimate the
farthest pins (``u_img0`` and ``u_tpl`` of both stores) already came late
against the 1.0 ns target, got no delay cell of their own, and the ECO had
nothing left to take out.

**The ECO read the lead higher than the check.** The check reads the
nominal extraction with no derate; the ECO read the slow extraction with
capacitance scaled by 1.12 and the SDC's late derate of 5 %. The same
database read three ways (``u_store1.u_img0``, lead over the ``clk``
registers' mean)::

    nominal capacitance, no derate (the check)   mean 2.095 ns  lead 0.662 ns
    capacitance x 1.12, no derate                mean 2.194 ns  lead 0.700 ns
    capacitance x 1.12, derate (the ECO)         mean 2.304 ns  lead 0.735 ns

**The router does not repair near its limit on detailed routes.**
``repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20`` on
run W's narrowed final database reported ``[INFO GRT-0012] Found 0 antenna
violations``, although ``check_antennas -verbose`` read the clock leaf net
that the strict check marks at 99.3 % of its limit there, and 77 pins on
58 nets above 85 %. The margin acts at global route only, and the strict
counting reads some nets up to 9 % above the router's check.

The fix
-------

* dafc884, ``flow/clock_rebuild.tcl``: the SRAM hub hangs on the centre
  buffer's input net, beside it. On run W's placements (tree stage alone,
  ``TREE_ONLY=1``, placement estimate with derate) the SRAM pins came
  0.94 to 1.04 ns ahead on the narrowed revision (0.86 to 1.01 on run W's
  tree) and 0.93 to 1.02 ns on the frozen one, and every near pin got
  delay cells to spare.
* dafc884, ``flow/clock_eco.tcl``, ``flow/timing.tcl``, ``flow/eco.tcl``:
  the ECO's SRAM steps read the slow corner as the clock check does and
  switch back after; the ECO report gives the leads so read before and
  after the balance and on the last extraction.
* dafc884 and 24477db, ``flow/common.tcl``, ``flow/eco.tcl``: after the
  router's repair, a diode beside each gate pin that ``check_antennas``
  reads above 85 % of its required ratio, and a route of its net, in two
  passes at most. At 24477db these passes run at the end of the ECO and in
  each sizing round, since every pass costs a detailed route of the whole
  block. On run W's
  narrowed sized database this took 34 minutes at four threads (77
  diodes, 6 repair diodes, 1 more margin diode), and the strict check on
  the GDS made from it gave ``ANTENNA PASS: no marker in 31 rules``.

Run X
-----

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` ran on a clean clone
of 24477db with an empty build folder, from 05:46 to 09:37 UTC (3 h
51 min), and ended with exit status 2 (``sram_lead/make_signoff.txt``)::

    SIGNOFF FAIL aligner (not signed off): 27 passed; failed: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS aligner_narrow: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` has nothing to compare in a clone with no locked limits beside
it. The narrowed revision meets every own check: the clock check at both
corners, the strict antenna check (``ANTENNA PASS: no marker in 31
rules``), scan shift, four-state reset of the RTL and the routed netlist,
feed points, LEF, the narrowed floorplan check and the pin check. The
frozen revision meets every own check but the strict antenna check.

**SRAM lead.** The ECO's reading and the check's now agree to the
picosecond on both revisions::

    aligner         ECO, last extraction: SRAM pins 0.907 to 1.058 ns ahead   check: 0.907 to 1.058 ns (PASS slow)
    aligner_narrow  ECO, last extraction: SRAM pins 0.842 to 0.979 ns ahead   check: 0.842 to 0.979 ns (PASS slow)

The narrowed revision's smallest lead is ``u_store1.u_tpl``'s, which has
no delay cell of its own; at the fast corner its pins are 0.368 to
0.427 ns ahead (target 0.2 to 0.8), and the frozen one's 0.398 to
0.457 ns.

**Frozen antenna.** The frozen ECO's margin pass put 54 diodes beside
pins, and the new routes of their nets broke the rule on 7 nets. Five
passes of the router's repair (10, 2, 2, 1 and 1 diodes) left one:
``cam_write_data[16]`` at ``_29299_/A0``, Metal2 at 361.13 against 200,
with seven diodes on the net, none of which the check counts for that
Metal2 piece. The ECO wrote that database, and sign-off's ``antenna``
check fails on it. Routing that net alone again, with new guides, gave the
same route and the same 361.13 (scratch session on the ECO's database).
The strict check marks its two gates at 362.1 and two gates of another
net at 200.3 on Metal3 (``aligner/antenna_strict.txt``). The narrowed
ECO's margin (78 and 4 diodes, 93 in all with the repair) left no
violation.

**After run X (05ce1b5).** The ECO now keeps the margin's result only when
the router then reads no antenna and no DRC violation; otherwise the last
round's database, already written with its extraction, stands. The
sizing rounds leave the margin out. Trial Y ran 05ce1b5's ECO and the
later stages on run X's frozen route database in a scratch folder, at 12
threads (``make OUT=... -o .../6_route.odb final``, then ``make
check-antenna``): its rounds repeated run X's, the margin again ended
with one violation and was dropped (``antenna margin dropped: its routes
leave violations, the last round's database stands``), and the strict
check on that GDS reads::

    GATE (538.14, 904.18) ratio 200.7 on Metal3, marked on 5 layers
    GATE (538.14, 905.76) ratio 200.7 on Metal3, marked on 5 layers
    ANTENNA FAIL: 2 gates over the limit, 0 other markers

So 05ce1b5 keeps sign-off's ``antenna`` check clean on the frozen
revision (the router reads no violation on that database; sign-off was
not run on it) but does not clear the strict check there. The margin
needs routes that do not break other nets, or diodes placed before
detailed routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``aligner``, run W
     - ``aligner``, run X
     - ``aligner_narrow``, run W
     - ``aligner_narrow``, run X
   * - sign-off
     - PASS, 29
     - FAIL (antenna), 27
     - PASS, 30
     - PASS, 29 (``lock`` not applicable)
   * - setup at slow (ns)
     - +0.159
     - +0.086
     - +0.178
     - +0.190
   * - hold at fast (ns)
     - +0.043
     - +0.035
     - +0.016
     - +0.043
   * - scan shift setup, hold (ns)
     - +14.96, +0.051
     - +14.91, +0.035
     - +15.40, +0.042
     - +15.45, +0.051
   * - power, clock power (mW)
     - 57.21, 9.20
     - 57.22, 9.22
     - 57.41, 9.13
     - 57.56, 9.29
   * - clock slew at typical (ps)
     - 127.6
     - 130.9
     - 131.0
     - 135.6
   * - ``clk`` spread slow, fast (ns)
     - 0.397, 0.160
     - 0.386, 0.165
     - 0.392, 0.178
     - 0.393, 0.180
   * - SRAM lead at slow (ns)
     - 0.777 to 0.876
     - 0.907 to 1.058
     - 0.662 to 0.918 (missed)
     - 0.842 to 0.979
   * - ``axil_clk`` mean minus ``clk`` mean, slow (ns)
     - +0.018
     - +0.023
     - +0.030
     - -0.037
   * - IR drop, VDD and VSS (%)
     - 0.144, 0.085
     - 0.144, 0.086
     - 0.197, 0.183
     - 0.128, 0.097
   * - utilization of the L, routed
     - 54.2 %
     - 54.2 %
     - 58.3 %
     - 58.1 %
   * - cell area (um2)
     - 933,407
     - 933,188
     - 936,174
     - 932,108
   * - antenna diodes in the netlist
     - not counted
     - 1,595
     - not counted
     - 1,443
   * - strict antenna check
     - 4 gates marked
     - 4 gates marked
     - 2 gates marked
     - pass
   * - own checks
     - pass but strict antenna
     - pass but strict antenna
     - pass but strict antenna and SRAM lead
     - pass

The narrowed ECO's third round read setup at -1.363 ns once routed, on a
reset fanout chain of ``sg13g2_buf_1`` cells whose repair it had estimated
at +0.097 ns; the sizing stage's first round took four of them to
``sg13g2_buf_2`` and read +0.190 ns (``aligner_narrow/size.rpt``), which
sign-off matched. Sign-off verdicts are in ``signoff.txt`` of each folder,
the worst paths in ``paths/``, the ECO and route reports beside them.
The final databases' md5 sums begin ``f16a2b28619a`` (``aligner``) and
``769f29a82ab5`` (``aligner_narrow``).

Not run or unchecked
--------------------

* 05ce1b5 has not been laid out in a ``make signoff``, so neither
  revision is signed off at it; trial Y above shows that its frozen
  revision would still miss the strict check.
* The density rules were not run, and the extra DRC rules were not run on
  run X's layouts.
