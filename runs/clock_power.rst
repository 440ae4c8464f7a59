Clock power (release 1.1)
=========================

Release 1.0 draws 77.3 mW, of which sign-off's ``clock_power_mw`` is
28.8 mW. The specification's section "Clocks and resets" now builds the
levels of the tree in the flow and sizes each buffer to its load; this
record holds the baseline, each trial that decided something, and what it
changed. The goals are ``clock_power_mw`` at most 13 mW and ``power_mw`` at
most 62 mW on each revision (typical corner, workload activity), with every
other figure within its limit.

How the trials are judged
-------------------------

``flow/clock_estimate.tcl`` reads a database of any stage, counts its tree
(cells by type, dummy loads, buffers of fanout one or two, depth of every
register below the port, wire and pin capacitance of the clock nets),
estimates power at the typical corner with the wires of the stage
(placement estimate, global route, or a SPEF), and traces the clock path to
the latest register of each clock at the slow corner. The gated branches
toggle only while their enables let them, so the estimate reads the
workload activity that a sign-off run wrote; every trial here used run K's
(sign-off of ccdc0b6). On run K's own final database with sign-off's
typical SPEF it gives ``clock_power_mw`` 28.78 mW, equal to sign-off's
28.78 mW, and 76.96 mW in all against sign-off's 77.32 mW (sign-off reads
the SRAMs' power from its own copies of their views). The estimate is a
trial's measure, not a sign-off figure.

The own clock check (``checks/clock_tree.tcl``) was run on each trial's
databases too; before routing it reads the placement estimate. All trials
ran at four threads (trial 4 at three) beside the clean build of release
1.0, so their times are not comparable with that build's.

Baseline: release 1.0
---------------------

Sign-off power of run K's database, summed by class from sign-off's power
table with ``flow/power_table.py`` (``clock_power/release10_classes_runK.txt``):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - power (mW)
   * - clock tree buffers
     - 1,656 (1,637 sg13g2_buf_16)
     - 26.85
   * - dummy loads
     - 445 (342 inverters, 66 sg13g2_buf_16, 37 sg13g2_buf_8)
     - 1.45
   * - clock delay cells
     - 48
     - 0.32
   * - clock gates
     - 47
     - 0.14
   * - flip-flops
     - 7,740
     - 27.80
   * - SRAMs
     - 10
     - 6.52
   * - repair buffers and hold delay cells
     - 5,586
     - 3.84
   * - logic, ties and fill
     - 131,181
     - 10.39
   * - all (sign-off ``power_mw``)
     - 
     - 77.32

The same by sign-off's groups: ``clock_power_mw`` 28.78, sequential 27.80,
combinational 14.22, macros 6.52 mW. The clean build of release 1.0 in one
piece gives each revision's baseline again (run record Release 1.0 in one
piece).

Release 1.0's tree on the estimate (run K's databases):

.. list-table::
   :header-rows: 1

   * - stage
     - clock (mW)
     - block (mW)
     - clock wire (pF)
     - clock pins (pF)
   * - tree stage, after repair (placement estimate)
     - 28.32
     - 75.95
     - 37.42
     - 55.36
   * - global route
     - 30.00
     - 79.25
     - 51.07
     - 55.36
   * - final, sign-off's typical SPEF
     - 28.78
     - 76.96
     - 41.42
     - 55.36

2,197 tree cells on 1,754 clock nets: 1,704 sg13g2_buf_16, 445 dummy loads,
198 buffers driving one or two loads. The ungated ``clk`` registers lie 15
cells below the port (2,066 of them), the gated ones 12 to 14
(``clock_power/release10_*.rpt``).

Trial 1: levels rebuilt, frozen outline (tree stage)
----------------------------------------------------

The tree builder's leaf clusters kept, its inner buffers removed, the
levels rebuilt eight loads to a buffer with each load at its own height,
each buffer sized to its load. Three faults showed on the way:

* Sizing read every net's load with the wire missing. A resized cell
  leaves the estimate of its nets stale until the next estimate, so once
  the leaves were sized, every level above read pins only and took
  sg13g2_buf_2: a buf_2 drove 163 to 254 fF, and the ungated registers came
  at a mean of 4.93 ns at the slow corner. Fix: each level is read in full,
  sized, and estimated again before the level above.
* With the inner buffers removed through ``remove_buffers`` by name, the
  names' escaped brackets matched nothing, and ``remove_buffers`` with an
  unmatched argument stripped every buffer of the design, the tree with it.
  Fix: each cell is found by its exact name (``sta::find_instance``) and the
  step fails if one is missing.
* At the top, the SRAM branch held six of the trunk centre buffer's eight
  loads, so the register tree had to narrow to two nodes, one level more
  than its loads need (six levels below the trunk).

With the first two fixed, at the tree stage before balancing
(``clock_power/trial1_levels.rpt``): clock 9.02 mW and block 56.24 mW on the
estimate, 1,489 tree cells, no dummy load, every one of the 7,510 registers
9 cells below the port, slow arrivals 2.070 to 2.635 ns.

Trial 2: SRAM hub and balance, frozen outline (tree stage)
----------------------------------------------------------

The SRAM branch moved behind one hub buffer beside the trunk centre
buffer, which freed seven loads for the register tree and took a level out.
After the balance (``clock_power/trial2_tree.rpt``): clock 9.35 mW, block
56.57 mW; own clock check on the placement estimate: ``clk`` insertion
1.999 to 2.466 ns at slow (spread 0.467 ns against 0.5), 0.993 to 1.281 ns
at fast, SRAMs 0.780 to 0.948 ns ahead, ``axil_clk`` +0.032 ns.

Diagnosis: eleven gates ended 0.05 to 0.24 ns later than the ungated
registers. The balance swaps a delay cell's master and reads the group's
mean without a new estimate; the swap leaves the tree net above it stale,
read without its wire, so the group read early and the swap chose too slow
a cell. Fix: the group's mean is read once on a new estimate with the first
cell in place, and every other cell's mean is predicted from it by the
difference of the cells' own delays (``flow/clock_balance.tcl``, delay
cells).

The narrowed outline with trial 2's scripts, on run R's placed database
(``clock_power/narrow_trial2_tree.rpt``): clock 9.20 mW, block 56.79 mW,
``clk`` insertion 2.040 to 2.462 ns at slow (spread 0.422 ns), SRAMs 0.617
to 1.058 ns ahead at slow, which misses the 0.7 ns floor; the plan
rebalances the SRAM delay cells on the routed database in the ECO stage.

Trial 3: predicted swaps, frozen outline (tree stage and global route)
----------------------------------------------------------------------

Tree stage after repair (``clock_power/trial3_tree.rpt``): clock 9.36 mW,
block 56.56 mW, against 28.32 and 75.95 mW for release 1.0's tree on the
same estimate. 1,544 tree cells (1,295 sg13g2_buf_2, 111 sg13g2_buf_4,
31 sg13g2_buf_8, 17 sg13g2_buf_16, 43 delay cells, 47 gates); registers 8
to 10 cells below the port. Own clock check: ``clk`` 1.993 to 2.386 ns at
slow (spread 0.393 ns), 0.991 to 1.277 ns at fast, SRAMs 0.783 to 0.951 ns
ahead, ``axil_clk`` +0.028 ns. Setup +0.145 ns, hold +0.047 ns slow and
+0.038 ns fast after repair (run K: +0.293, +0.045, +0.017).

Global route (``clock_power/trial3_grt.rpt``): 15.01 % of the resources,
no overflow (run K 15.21 %); clock 10.48 mW and block 59.26 mW on the
estimate, against 30.00 and 79.25 mW for release 1.0's tree; setup
+0.077 ns, hold +0.149 ns slow and +0.050 ns fast after the two repair
rounds. Own clock check at global route: spread 0.406 ns slow, 0.287 ns
fast, latest register 2.398 ns slow and 1.277 ns fast.

Diagnosis at global route: the antenna repair put diodes on four clock
nets. On one net of the upper levels, 1.4 mm long, five diodes sat beside
five delay cells in front of gates' clock pins, whose inputs are the
smallest of the tree, and with the net's seven loads they made twelve
loads against the fanout limit of eight; an eight-load net took one diode
beside a buffer and made nine. A leaf built from two registers that had
hung far apart on an inner buffer carried 216 fF of wire. Fixes for trial
4: the delay cell of an early gate goes behind the gate, in front of its
top buffer (where it also toggles only while the gate is open); the levels
above the leaves' parents take seven loads, leaving room for one diode; a
register that hung on an inner buffer joins the nearest leaf with room
within 60 um.

Trial 4: delay cells behind the gates, frozen outline (tree stage)
-----------------------------------------------------------------

With trial 3's three fixes, after the balance (``clock_power/trial4_tree.rpt``):
clock 9.02 mW and block 56.24 mW on the estimate. Each gate's delay cell
was predicted within 10 ps of its result, since the gate's output net now
isolates it from the stale tree net. Own clock check: ``clk`` 1.986 to
2.448 ns at slow (spread 0.462 ns), 0.971 to 1.424 ns at fast (spread
0.453 ns), SRAMs 0.761 to 0.928 ns ahead, ``axil_clk`` +0.052 ns.

Two findings. First, the estimate had read 10.35 mW for this database:
the workload file names its pins by the simulated netlist, and a delay cell
that stood in front of a gate in release 1.0 lends its name, and its
ungated activity, to one behind a gate now, which the timer then carried
down the gated tree. The estimate now gives no tree buffer or delay cell
the file's activity and lets the timer propagate it from the clock and the
gates; on run K's final database it still reads 28.78 mW, and every
figure in this record is of the corrected estimate. Second, the latest
fast-corner register hung on a leaf of six registers that had been left at
height 0, far apart, with 341 fF of wire. Fix: registers left at height 0
are grouped within 120 um (half-perimeter), like the builder's leaf
clusters.

Trial 5: height-0 groups held together, frozen outline (tree stage)
-------------------------------------------------------------------

After the balance (``clock_power/trial5_tree.rpt``): clock 8.81 mW and
block 56.03 mW on the estimate, against 28.32 and 75.95 mW for release
1.0's tree; 1,550 tree cells (1,307 sg13g2_buf_2, 109 sg13g2_buf_4, 30
sg13g2_buf_8, 14 sg13g2_buf_16, 43 delay cells, 47 gates), no dummy load,
33.4 pF of clock wire against 37.4 pF and 27.8 pF of pins against 55.4 pF.
Own clock check: ``clk`` 1.987 to 2.440 ns at slow (spread 0.453 ns),
0.971 to 1.381 ns at fast (spread 0.410 ns), SRAMs 0.857 to 0.934 ns ahead
at slow and 0.428 to 0.490 ns at fast, ``axil_clk`` +0.046 ns slow,
-0.030 ns fast. The specification's clock section takes its level table
from this database.

The spread of 0.453 ns at slow leaves 0.047 ns of the 0.5 ns bound. Its
two ends are both registers of the score unit under the ungated tree: the
latest hangs below three levels of 274 to 307 fF nets, the earliest below
short ones. The ungated tree is balanced by its levels only, not by delay
cells; this is the figure to watch on the routed databases.

Trial 6: early ungated branches lifted, frozen outline (tree stage)
-------------------------------------------------------------------

A second-level buffer whose ungated registers arrive more than 0.1 ns
before their mean takes a delay cell in front of it. Six branches were
lifted (``clock_power/trial6_tree.rpt``): clock 8.85 mW and block 56.07 mW
on the estimate; own clock check ``clk`` 2.050 to 2.440 ns at slow (spread
0.391 ns, from 0.453), 1.011 to 1.381 ns at fast (spread 0.370 ns), SRAMs
0.827 to 0.924 ns ahead, ``axil_clk`` +0.014 ns. These six cells were
predicted 55 to 65 ps short of their result: their inputs hang on long
nets, whose stale estimate gives a sharper slew. A cell that overshoots
on the new estimate now gives way to the next faster one while that lands
nearer the target; that step was written after trial 6 and has not run yet.

Trial 3 routed, frozen outline
------------------------------

Trial 3's build (tree of trial 3, before trials 4 to 6's fixes) was routed
and taken through the ECO stage with the routed clock balance
(``clock_power/trial3_eco_excerpt.txt``). Before the ECO the extracted
tree read ``axil_clk`` -0.035 ns against ``clk`` at slow and the SRAMs
0.745 to 0.975 ns ahead; the balance removed the two score-macro delay
cells and kept the rest, leaving the SRAMs 0.832 to 1.051 ns ahead. After
ECO round 1, extracted: setup +0.139 ns at slow, hold +0.100 ns slow and
+0.050 ns fast. On the extracted wires of that round (nominal SPEF, run K's
workload activity) the estimate reads the clock network at 9.54 mW and the
block at 57.28 mW, with 37.4 pF of clock wire
(``clock_power/trial3_eco_routed.rpt``); the net with five diodes and
twelve loads is still there, as expected of trial 3's tree. The build was
stopped in ECO round 2 at the session's landing time, so it has no final
database and no sign-off run.

Trial 7: full build of trial 6's scripts, both outlines (sign-off)
-------------------------------------------------------------------

``make signoff THREADS=4`` on a clean clone of b29d22d (trial 6's scripts
with the overshoot step), from 11:39 to about 15:50 UTC on 2026-12-22,
beside release 1.0's run in one piece. Stage starts, frozen: tree 11:41,
route 11:58, ECO 12:50, final 13:21; narrowed: tree 13:26, route 13:46,
ECO 14:42, final 15:18; sign-off from 15:20. The machine was replaced
after the session, and the build folder with it, so only the lines read
during the session are kept here; nothing below was read again.

``aligner``: ``SIGNOFF FAIL`` at 15:34, 27 checks passed, ``clocks`` and
``record`` failed.

- ``goals`` passed, 6 of 6: ``power_mw`` 57.14 (goal at most 62),
  ``clock_power_mw`` 9.05 (at most 13), sequential 27.35, combinational
  14.22, macros 6.52 mW; against release 1.0's 77.32 and 28.78 mW.
- Figures: setup +0.246 ns at slow, hold +0.032 ns at fast, clock latency
  2.207 ns, clock skew 0.573 ns (the tool's figure over all register
  pins, both clocks and both corners; the own check's bound is per clock
  and corner), IR drop 0.155 %, 50,723 placed cells.
- ``clocks``: items ``slew/func/typ_1p20V_25C`` and ``slew/shift/typ``
  failed with 150.56 ps against 150 ps at ``image_shadow[232]$_DFF_P_/CLK``;
  4 of 7,740 register clock pins over, all four on one leaf
  ``sg13g2_buf_2``.
- ``record``: ``power_mw`` 57.14 against the recorded 77.32, cell area
  9.31e5 against 9.96e5 um2. Expected of this job: the file is renewed
  with ``--record`` on the release build.

``aligner_narrow``: ``clocks`` failed as well (14 of 16 items passed); the
failing items and the rest of the narrowed run and own checks were not
read before the session ended.

Diagnosis. The tree stage gives a leaf ``sg13g2_buf_2`` up to 70 fF of
load on the placement estimate. The typical Liberty table of
``sg13g2_buf_2`` reads 104 ps of output transition at 46.8 fF and 167 ps
at 78 fF with 97 ps at its input, about 2 ps per fF, so 70 fF is 150 ps:
the limit itself, with nothing left for the routed wire's extra
capacitance and resistance. The 0.56 ps excess fits a routed net a little
above its estimate; that net's extracted load was not read before the
build was lost.

Fix (``flow/clock_eco.tcl``, clock leaf slew). In ECO round 1, before the
``axil_clk`` and SRAM balance, every buffer that drives register clock
pins is sized again on its extracted load, upwards only:
``sg13g2_buf_2`` up to 64 fF (about 140 ps at typical), ``sg13g2_buf_4``
up to 128 fF, ``sg13g2_buf_8`` up to 256 fF, ``sg13g2_buf_16`` above. The
ECO round then legalizes and routes the resized cells with its repairs.
The tree stage keeps its 70 fF, so the tree and its power estimate stay
those of trials 6 and 7; a leaf moved from ``sg13g2_buf_2`` to
``sg13g2_buf_4`` costs a few microwatts. The hold slack of +0.032 ns at
fast is lower than the +0.050 ns of trial 3; it passes.

The step was first run on the tree stage's database of the same scripts
(frozen outline, ``make cts THREADS=8``, placement estimate in place of the
extraction): 1,214 buffers drive register clock pins, the largest load
is 117.4 fF, and four leaves of 64.2 to 66.2 fF went from
``sg13g2_buf_2`` to ``sg13g2_buf_4``. On the routed extraction it runs in
the release 1.1 build.

Trial 8: release 1.1 candidate, both outlines (sign-off and own checks)
-----------------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
7d406e1, trial 7's scripts with the ECO's leaf sizing (run record Release
1.1 candidate run). The leaf sizing resized 15 leaves on the frozen
outline (64.4 to 76.6 fF of extracted load) and 11 on the narrowed one,
and the clock-pin slew at typical fell to 129.3 and 130.0 ps: ``clocks``
passed 16 of 16 on both. Sign-off passed on both revisions with both
goals met (``power_mw`` 57.15 and 58.25, ``clock_power_mw`` 9.05 and
9.29 mW). The own clock check failed at slow on both: ``clk`` spread
0.532 and 0.539 ns against 0.5 ns.

Diagnosis (run record Release 1.1 candidate run): the ungated branches
of the register tree came out of routing early (earliest register 0.294 ns
before the mean, about 330 pins more than 0.2 ns before it), the gated
branches behind delay cells late (latest 0.239 ns after it). Trial 6 had
read 0.391 ns at the tree stage.

Fix (``flow/clock_eco.tcl``, early register branches): in ECO round 1 a
buffer above the leaves with a register more than 0.2 ns before the mean
takes one delay cell in front of it, chosen by trial. A first form, which
lifted a buffer only when all its registers were early, lifted 2 of 155
buffers on the candidate's routed frozen database and was stopped before
its routing. The second form, run as the ECO stage on the same routed
database (``OUT`` a scratch folder holding the candidate's
``6_route.odb`` and its extraction, ``THREADS=8``), lifted 15 of 155
buffers, 12 with ``sg13g2_buf_2``, two with ``sg13g2_buf_4`` and one with
``sg13g2_dlygate4sd1_1`` (``clock_power/trial8_eco_lift.txt``). The own
clock check on the database of its first ECO round
(``clock_power/clocks_trial8_eco1_slow.txt`` and ``_fast.txt``):

::

  PASS clk slow: 7510 register clock pins, insertion delay min 1.894 mean 2.111 max 2.341 ns (limit 3.000),
       skew 0.447 ns, bound 0.500 ns
  PASS clk slow: 12 macro clock pins, 0.766 to 0.875 ns ahead of the registers' mean (target 0.7 to 1.3)
  PASS axil_clk mean minus clk mean at slow: 0.021 ns; at fast: -0.008 ns
  PASS clk fast: insertion delay min 0.847 mean 0.932 max 1.059 ns, skew 0.211 ns

The spread at slow fell from 0.532 to 0.447 ns. ECO rounds of that stage,
extracted: round 1 setup +0.224 ns slow, hold +0.020 ns slow and +0.014 ns
fast; round 2 setup +0.228 ns, hold +0.083 and +0.044 ns; round 3 setup
+0.228 ns, hold +0.115 ns slow and +0.048 ns fast
(``clock_power/trial8_eco.rpt``). The lifted branches cost hold in round
1, which round 2's repair took back. On the database of round 3 the own
clock check at slow read a spread of 0.444 ns
(``clock_power/clocks_trial8_eco3_slow.txt``). The stage's last report
lists one net over the fanout of 8, ``ctree_clk_h3_196/X`` with 9 loads:
six tree buffers, a lift cell and two antenna diodes, which sign-off's
fanout limit leaves aside; the same net had one diode before the ECO.
The same stage on the candidate's routed narrowed database lifted 14 of
168 buffers (``clock_power/trial8_narrow_eco_lift.txt``); after its first
round, extracted, setup read +0.058 ns at slow and hold +0.050 ns slow and
+0.017 ns fast, and the own clock check at slow read a spread of 0.481 ns
(``clock_power/clocks_trial8_narrow_eco1_slow.txt``, from 0.539 ns),
latest register 2.500 ns, mean 2.250 ns. That leaves 19 ps of the bound:
on the narrowed outline the late side, the gated branches behind delay
cells at 0.25 ns after the mean, now sets the spread, and the step does
nothing for it. Its round 3, extracted, read setup +0.053 ns at slow and
hold +0.067 ns slow and +0.050 ns fast (``clock_power/trial8_narrow_eco.rpt``);
the report's one net over the fanout of 8, ``fanout30765/X`` with 15
loads, has eight antenna diodes among them, which sign-off's limit leaves
aside. Neither trial has a final database or a sign-off run.

Where it stands
---------------

Both goals are met at sign-off on both revisions (trial 8: 9.05 and
9.29 mW for the clock network, 57.15 and 58.25 mW for the block). The
clock slew at typical passes. The register spread at slow failed the own
clock check in trial 8 on both revisions; the ECO's lift of early branches
brought it to 0.447 ns on the frozen outline and 0.481 ns on the narrowed
one in partial trials, the latter with 19 ps to spare. Release
1.1 waits for one clean ``make signoff`` of the commit that carries that
step, with every own check passing, followed by ``--release`` runs and the
extra DRC rules on its GDS.
