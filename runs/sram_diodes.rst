SRAM pin diodes, run W
======================

The fault
---------

The narrowed GDS of 1ea2e7d (run V) breaks the kit's antenna rule on one
net when the rule is counted strictly, with the metal and gates inside the
SRAMs: ``u_store0.u_tpl.u_macro/A_ADDR[4]`` (net ``net26133``) reached a
cumulative ratio of 229 on Metal2 against the technology LEF's 200. The
figure was reported against that commit and was not measured here, since
no build of 1ea2e7d was kept. Sign-off's ``antenna`` check passed it, and
so did the router's ``check_antennas``.

The cause
---------

Two things hide such a net.

* ``check_antennas`` reads the SRAM's abstract, which gives each pin a
  gate area and a partial metal area but not the macro's own wire behind
  the pin. That wire takes up to 41 % of the limit. The router's repair
  runs with ``-ratio_margin 30``, so it leaves up to 70 % of the limit to
  routed metal, and the two together pass 100 %.
* The kit's antenna deck counts a diffusion on every layer of a net once
  any metal joins it to the gate, and gives a gate with a diode a limit a
  hundred times higher. A driver that only an upper metal reaches then
  protects the Metal2 below it, which is not the case while Metal2 is
  etched.

The fix
-------

**Diodes (fdce20e).** Every SRAM input that logic drives, the clock pins
included, and every gate that an SRAM output drives, has an
``sg13g2_antennanp`` of its own beside its pin (specification, Macro
pins). An input held by a tie cell has none, because its tie cell stands
as near. ``flow/common.tcl`` places them:

* placement adds the data diodes just outside the macro's 20 um keep-out,
  or on the gate, before legalization, then fixes them (FIRM);
* the route stage adds the diodes of the SRAM clock pins after the tree;
* each ECO round adds a diode wherever a repair gave a pin a new net, and
  the ECO fails on a pin left without one.

Each diode names its pin in a property, so the steps can run again after
every repair. The first frozen build placed the diodes without fixing
them: the tree stage's legalization pushed 53 of them up to 83 um away
from their pins, and adding more at the route stage did not converge. The
fixed diodes stay where placement put them.

**ECO clock balance.** The ECO's SRAM step takes a pin's delay cell as its
own only when the cell drives that pin alone. With a diode on the net the
first ECO of this build found no cell on any of the twelve SRAM clock
pins and reported every pin "late with no cell of its own". The step and
the late-branch step now leave antenna diodes out of the count.

**Own check (f7b4039, 781f46d).** ``make check-antenna`` copies the kit's
deck into the build folder with three lines changed, so that a diffusion
counts for a layer only once the layers up to it join it to the gate and
no gate gets the higher limit, and runs it on the built GDS.
``checks/antenna_markers.py`` fails on a marker, on a missing rule
category or on a report that it cannot read. ``make check-antenna-bad``
builds three gates with a 50 um2 Metal2 run each
(``tests/cases/antenna_cases.py``). The check marks the gate with no diode
and the gate whose diode only Metal3 reaches, both at 251, and passes the
gate whose diode is on the run's own Metal2; the kit's deck marks only the
first. The bad case runs in CI. Its first run on the frozen GDS found the
deck writing its report beside the GDS, so the paths are now absolute.

Run W
-----

Both revisions were built again at fdce20e in one build folder
(``make OUT=build/aligner final views THREADS=8``, then ``make narrow
THREADS=8``). The frozen revision's placement, tree and route came from
the first try, and its ECO and later stages were run again after the
balance fix.

Diodes in the frozen build (``sram_diodes/aligner/route.rpt``,
``eco.rpt``)::

    macro diodes: 584 SRAM inputs, farthest 47.1 um (u_store0.u_img1.u_macro/A_DIN[46]); 448 gates on SRAM outputs, farthest 26.1 um (store0_img_rd_data\[112\]$_DFF_P_/D); 0 pins without one
    round 1: 121 diodes placed beside SRAM pins
    round 2: 7 diodes placed beside SRAM pins

The ECO's hold repair put 121 buffers in front of SRAM inputs in its first
round, each of which took a new diode; the earlier diode stays on the
buffer's input net. The final frozen netlist holds 1,162 of these diodes
and 376 from the router's antenna repair.

The narrowed build (``sram_diodes/aligner_narrow/``) placed its diodes
afresh, since its floorplan removes the frozen ones: 584 SRAM inputs and
448 gates, farthest 52.3 and 19.9 um after its ECO, whose two rounds
added 66 and 43 diodes behind new hold buffers.

Sign-off passed on both revisions, and two own checks missed:

* The strict antenna check marks no SRAM net, and four other gates of the
  frozen layout and two of the narrowed one (``antenna_strict.txt`` in each
  folder). The nets and the router's reading of them from the abstract's
  gate areas (``check_antennas -net ... -verbose`` on the final
  databases, run by hand)::

      aligner         cam_write_data[15]                         strict 200.3  router 184.4 (Metal4)
      aligner         net16711 (scan input of u_ren.line_second[116])  strict 201.3  router 198.8
      aligner_narrow  clock leaf of u_row_fetch TEMPLATE_CHUNK[6]  strict 200.1  router 198.6

  The route and ECO stages repair only nets that ``check_antennas`` reads
  over the limit, so these stay. A margin on that check, or a repair of
  every net above it, was not tried.
* The narrowed clock check at slow reads ``u_store1.u_img0``'s SRAM clock
  pin 0.662 ns ahead of the ``clk`` registers' mean, against 0.7 ns
  (``aligner_narrow/clock_check_slow.log``). The ECO read 0.771 ns before
  its rounds and 0.735 ns on its last extraction
  (``aligner_narrow/eco.rpt``). Against run U the registers' mean came
  0.09 ns earlier on the ECO's extraction (2.30 against 2.40 ns) and the
  SRAM branch 0.07 ns; the branch has no delay cell left and both its
  repeaters are already ``sg13g2_buf_16``. No fix was tried in this run.

Both stand in ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``aligner``, run T
     - ``aligner``, run W
     - ``aligner_narrow``, run U
     - ``aligner_narrow``, run W
   * - sign-off
     - PASS, 29
     - PASS, 29
     - PASS, 30
     - PASS, 30
   * - setup at slow (ns)
     - +0.126
     - +0.159
     - +0.142
     - +0.178
   * - hold at fast (ns)
     - +0.035
     - +0.043
     - +0.043
     - +0.016
   * - power, clock power (mW)
     - 57.15, 9.16
     - 57.21, 9.20
     - 57.23, 9.11
     - 57.41, 9.13
   * - ``clk`` spread at slow (ns)
     - 0.416
     - 0.397
     - 0.495
     - 0.392
   * - SRAM lead at slow (ns)
     - 0.779 to 0.907
     - 0.777 to 0.876
     - 0.743 to 0.904
     - 0.662 to 0.918 (missed)
   * - cell area (um2)
     - 927,828
     - 933,407
     - 929,818
     - 936,174
   * - strict antenna check
     - not run
     - 4 gates marked
     - 1 net at 229 (reported)
     - 2 gates marked
   * - own checks
     - pass
     - pass but strict antenna
     - pass
     - pass but strict antenna and SRAM lead

Sign-off verdicts are in ``signoff.txt`` of each folder, the worst paths
in ``paths/``, and the ECO and route reports beside them.

Not run or unchecked
--------------------

* The strict deck was not run on a build without the diodes, so the
  figure before the fix is the reported one.
* The density rules were not run.
* The distance from a pin to its diode is a placement figure. The strict
  deck, not the distance, judges whether the route joins them low enough.
