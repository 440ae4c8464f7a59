# Chonburi-ALN

Chonburi-ALN is the edge-gradient design-to-image aligner of the wafer
inspection ASIC. For every inspection site it turns a 50 x 50 camera tile and
a 34 x 34 rendered layout tile into Sobel gradients, correlates the template
against the image over a 17 x 17 window of lags with a squared-cosine weight
of the orientation difference, and sends the best lag with 8-bit subpixel
offsets and the peak score as one 64-bit AXI4-Stream record. It is one flat
block in IHP SG13G2 at 133 MHz, with ten SRAM macros on an L-shaped
outline, delivered in two revisions: `aligner`, the frozen outline, and
`aligner_narrow`, the same netlist placed and routed again on an outline
whose south edge lies 79.38 um further north for the next stepping's
frame-store controller.

**Current build, run X.** One clean `make signoff THREADS=12
SIGNOFF_FLAGS=--record` ran at 24477db, with the SRAM clock hub beside
the trunk's centre buffer, the ECO's SRAM steps reading the lead as the
clock check does, and antenna diodes beside pins near the limit (run
record SRAM clock lead and antenna margin, run X). It gave `SIGNOFF PASS
aligner_narrow: 29 passed`, and every own check of `aligner_narrow`
passed, the clock check's SRAM window and the strict antenna check
included. It gave `SIGNOFF FAIL aligner: 27 passed; failed: antenna`:
the ECO's antenna margin routed 54 nets again, and the router's repair
left `cam_write_data[16]` at 361.13 on Metal2 against 200. The frozen
revision's own checks passed apart from the strict antenna check (4 gates
marked). Since 05ce1b5 the ECO keeps the margin's routes only when the
router then reads no violation; that commit has not been laid out. The
misses stand in `signoff/pending`, and neither revision is signed off
under the rule that one `make signoff` must give SIGNOFF PASS on both
with every own check passing.

| `aligner`, run X | `aligner_narrow`, run X |
|---|---|
| ![routed aligner, run X](runs/sram_lead/aligner/layout.png) | ![routed aligner_narrow, run X](runs/sram_lead/aligner_narrow/layout.png) |

**Release 1.0** is commit b2f5fb6, and it is signed off on both revisions
with the notch rounded down: `signoff run --release` gave `SIGNOFF PASS
aligner` and `SIGNOFF PASS aligner_narrow`, reading the files of 6a0b17d
with run R's rows of `runs/signoff.csv`; every own check passed on both.
The frozen revision is run K of closure (built at 6a88466), the narrowed
revision run R (built at 6a0b17d from run K's final database). Its layouts
overlap a stage-correction block drawn to its share by that 1.512 um strip,
and its result pins on the notch's south edge lie inside that block.
Release 1.0 is built from b2f5fb6 or 1ffaace.

**Release 1.1 (clock power; deferred, not declared).** The clock tree is
rebuilt to cut its power (specification, Clocks and resets; run record
Clock power): levels of eight loads built by the flow, no dummy loads,
each buffer sized to its load, and the `axil_clk` and SRAM delay cells,
the clock leaves, the late gates' delay cells and the early branches
balanced, sized or lifted again on the routed database. Both
configurations carry goals of `clock_power_mw` at most 13 mW and
`power_mw` at most 62 mW. Run X meets both goals on `aligner` (57.22 and
9.22 mW) and on `aligner_narrow` (57.56 and 9.29 mW).

## Targets and results

Sign-off figures are run X's sign-off runs on both revisions, one clean
`make signoff` at 24477db (run record SRAM clock lead and antenna margin,
run X), each on the final database with extracted parasitics and 5 % OCV.
Own-check figures are run X's own checks on those builds. Both revisions share one netlist,
so the function rows hold for both.

| target | specification | `aligner`, run X | `aligner_narrow`, run X | source |
|---|---|---|---|---|
| core clock | 133 MHz (7.518 ns), slow corner, 5 % OCV | setup +0.086 ns | setup +0.190 ns | sign-off `slack` |
| AXI4-Lite clock | 66.5 MHz, synchronous to `clk` | within the same figure | within the same figure | sign-off `slack` |
| hold | uncertainty 50 ps, slow and fast | +0.035 ns fast, +0.098 ns slow | +0.043 ns fast, +0.099 ns slow | sign-off `slack` |
| scan shift | 25 MHz | setup +14.91 ns, hold +0.035 ns | setup +15.45 ns, hold +0.051 ns | sign-off `slack`, mode `shift` |
| uncertainty, port budgets, modes | as the locked limits | `sdc`, `constrained`, `exceptions`, `corners` pass | the same pass | sign-off |
| products per cycle | 16 to 32 | 16 | 16 | bench workload, sign-off `goals` |
| site overhead | under 300 cycles | 29 cycles (18,525 - 18,496) | 29 cycles | bench workload, sign-off `goals` |
| die area (bounding box) | frozen: at most 3,491,516 um2; narrowed: at most 3,282,024 um2 | 3,491,515 um2 | 3,278,370 um2 | sign-off `goals` |
| cells | about 32,000 | 34,335 without buffers and ties (35,641 in all) | the same netlist | sign-off `size` |
| utilization of the L | frozen 50 % at sizing; narrowed about 55 % (plan: 56.7 % placed) | 53.2 % placed, 54.2 % routed | 57.2 % placed, 58.1 % routed | own floorplan and clock checks |
| clock tree | specification, Clocks and resets: spread 0.5 ns, SRAMs 0.7 to 1.3 ns ahead, `axil_clk` within 0.2 ns | spread 0.386 ns slow, 0.165 ns fast; SRAMs 0.907 to 1.058 ns ahead at slow, 0.398 to 0.457 ns at fast; `axil_clk` +0.023 ns; latest register 2.43 ns at slow | spread 0.393 ns slow, 0.180 ns fast; SRAMs 0.842 to 0.979 ns ahead at slow, 0.368 to 0.427 ns at fast; `axil_clk` -0.037 ns; latest register 2.41 ns at slow | own clock check |
| clock slew | 150 ps at typical | 130.9 ps | 135.6 ps | sign-off `clocks` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew 0.563 of 0.595 ns (`u_store0.u_img1` `A_MEN`), capacitance 268.1 of 300 fF | no pin over; worst slew 0.570 of 0.595 ns (`u_score_even` `A_MEN`), capacitance 279.5 of 300 fF | sign-off `electrical` |
| parasitics | every loaded net extracted | met | met | sign-off `parasitics` |
| power | reported; release 1.1 goal at most 62 mW | 57.22 mW | 57.56 mW | sign-off `power`, `goals` |
| clock network power | reported; release 1.1 goal at most 13 mW | 9.22 mW | 9.29 mW | sign-off `clock_power_mw`, `goals` |
| static IR drop | 3 % per rail, fed at the chip's 200 um rows | 0.144 % VDD, 0.086 % VSS | 0.128 % VDD, 0.097 % VSS | sign-off `ir` |
| DRC, LVS, antennas | clean | 0 markers (main rules), LVS clean; antenna missed: `cam_write_data[16]` at 361.13 on Metal2 against 200 | 0 markers (main rules), LVS clean, 0 antenna violations | sign-off `drc`, `lvs`, `antenna` |
| antennas, strict counting | the kit's limit of 200, a diffusion counting only from the metal that joins it | missed: 4 gates, 2 at 362.1 (the net above) and 2 at 200.3 | passes: no marker in 31 rules | own strict antenna check |
| netlist against RTL | equal | `rtl`, `equiv`, `gatesim` pass | `rtl`, `equiv`, `gatesim` pass | sign-off |
| narrowed netlist frozen | logic, pins and pin order kept; only the 22 south pins move | - | `frozen`: 0 changes of logic, pins and order against run X's frozen database, 22 excepted south pins | sign-off `frozen`, own pin check |
| coverage, mutants | 90 % lines and branches; 85 % of mutants | lines 99.4 %, branches 98.5 %; 29 of 30 and 20 of 20 control mutants | the same | sign-off |
| scan chains, reset | every chain shifts; no control output unknown after reset | 8 chains of 7,740 flops shift; 8 control outputs known on the RTL and the routed netlist | the same, on its own routed netlist | own checks |
| hand-off LEF | origin at the die's corner, SIZE of the bounding box, the L on OVERLAP, notch free | passes | passes | own LEF check |

Timing is flat: `aligner` has no hardened partition, so the timing that the
sign-off command reports is the block's flat timing.

## RTL freeze and outline

The RTL was frozen at 3313b98 and changed once since, at ae7c640, where a
result record loads only into an empty output register. Run D's report was
the reason: eleven setup misses ran from `m_res_tready` through the record
load decode. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

The frozen outline is the L below, in um, with the notch at the north-east
corner for the stage-correction block. The notch is that block's share,
0.30 of W by 0.35 of H, rounded up to whole sites (0.48 um) and rows
(3.78 um), and the floorplan check holds it to at least the share and at
most one site and one row more. `die_area_um2` at most 3,491,516 um2 is the
specification's limit on its bounding box.

| quantity | value |
|---|---|
| die width W | 2,685.12 |
| die height H | 1,300.32 |
| L polygon | (0, 0), (2,685.12, 0), (2,685.12, 842.94), (1,879.20, 842.94), (1,879.20, 1,300.32), (0, 1,300.32) |
| notch | 805.92 x 457.38 (1,679 sites by 121 rows), against a share of 805.536 x 455.112 |
| die_area_um2 (bounding box) | 3,491,515 |
| area of the L | 3,122,904 um2 |
| utilization of the L, placed | 53.0 % (runs S and T, `flow/check_floorplan.tcl`) |

The narrowed revision, `aligner_narrow`, starts at y0 = 79.38 um with the
same frame, north edge and notch (specification, Narrowed revision). Its
L covers 2,909,759 um2 and its bounding box is 2,685.12 x 1,220.94 um,
3,278,370 um2, against its limit of 3,282,024 um2.

No ECO script or metal patch held a coordinate of the earlier notch (the
flow takes the notch from the die size alone), so none was set aside when
it was rounded up.

## Status

Neither revision is signed off at the current build, run X (24477db),
one clean `make signoff`: `aligner_narrow` gave SIGNOFF PASS with every
own check passing, and `aligner` failed sign-off's `antenna` check on one
net and the strict antenna check; these stand in `signoff/pending` with
their figures. The ECO's fix for them (05ce1b5) has not been laid out.
Release 1.0 (above) is signed off on the notch rounded down. Runs T to V
signed off both revisions at 3c8ebd9, before the strict check and the
SRAM diodes (run record Shared SRAM hub net, run U).

* `aligner`: `SIGNOFF FAIL aligner (not signed off): 27 passed; failed:
  antenna` (`lock` not applicable in the clone). The own checks passed
  apart from the strict antenna check: scan shift, four-state reset of
  the RTL and the routed netlist, the clock check at both corners (`clk`
  spread 0.386 ns at slow, 0.165 ns at fast; SRAM clock pins 0.907 to
  1.058 ns ahead at slow), feed points and LEF; the floorplan check reads
  53.2 % placed on its placement, which is run W's byte for byte.
* `aligner_narrow`: `SIGNOFF PASS aligner_narrow: 29 passed` (`lock` not
  applicable in the clone). Every own check passed: scan shift,
  four-state reset of the RTL and the routed netlist, the clock check at
  both corners (`clk` spread 0.393 ns at slow; SRAM clock pins 0.842 to
  0.979 ns ahead at slow, 0.368 to 0.427 ns at fast), feed points, LEF,
  the strict antenna check, the narrowed floorplan check (57.2 % placed)
  and the pin check (22 south pins moved in frozen order).
* The run took 3 h 51 min at `THREADS=12` on 15 cores, and ended with
  exit status 2 for the frozen revision's two misses.

**Frozen netlist.** The frozen revision's final database
(`build/aligner/6_final.odb` as `make final` builds it) carries
synthesis's logical netlist, unchanged since adacd4e.
`signoff/aligner_narrow.toml` names that database as its `[frozen]` start
and that synthesis netlist for `equiv`; in runs T, U, W and X `frozen` found
0 changes of logic, pins and pin order against the frozen database of its
build,
beside the 22 south pins that the configuration excepts.

**What the release rests on.** Release 1.0 was first released from parts:
run K is `make final views` and the own checks on a clean clone of
6a88466, run R is `make narrow` and the narrowed checks on a clean clone of
6a0b17d started from run K's build folder, and the release runs read those
two builds from a checkout of 6a0b17d. It has since been built in one
piece (run record Release 1.0 in one piece): `make signoff THREADS=8` on a
clean clone of 1ffaace, with one four-thread build beside it, took 2 h
51 min (frozen build 1 h 20 min, narrowed build 1 h 10 min, the two
sign-off runs 16 min, the own checks 3 min) and ended with exit status 0,
`SIGNOFF PASS aligner: 29 passed` and `SIGNOFF PASS aligner_narrow: 30
passed` (`lock` not applicable in a clone with no locked limits beside
it), `record` passing on both, and every own check of both revisions
passing with the figures of runs K and R. A clean `make signoff` took
about three hours at `THREADS=8` on the 15 cores of that run's machine;
run S's machine, also of 15 cores, took 3 h 15 min for the frozen build
alone, and run T's, of 15 cores too, 1 h 45 min for the frozen build to
GDS and views; run V, on run T's machine, took 3 h 29 min for the whole
`make signoff`.

Closed in closure (runs E, G and K), and held in run R:

* Setup at the slow corner (+0.162 ns in run K, from -0.513 ns in run D;
  +0.381 ns in run R), capacitance, clock slew, the `rtl` check,
  parasitics, power, IR drop and both die areas.
* Slew: the ECO buffers, beside their driver, nets whose extracted wires
  still break a limit (03154db); neither revision has a pin over.
* The ECO repairs in rounds on the extracted routes; its last round read
  the same setup and hold slack as sign-off in run K (+0.162 and
  +0.051 ns) and in run R (+0.381 and +0.050 ns).
* In runs K and R the clock tree met the specification's targets on both
  routed databases: trunks from the pins, an SRAM branch of its own, gate copies
  by side of strip 1 beside their trees' roots, gate taps and delay cells
  chosen by trial, and no delay chains.
* The IR check reads the chip's feed points (`signoff/aligner.sources.toml`,
  generated by `flow/feed_points.tcl`, checked against both databases).
* The four-state reset check runs on the routed netlists as well.

Open, and weaknesses:

* The store template read enable held at 1 survives as a mutant. No port can
  show it, and the specification does not state when a store macro is read.
* The delay-cell swaps of the tree stage are timed without a new estimate
  since 6a88466, and in run K the step's estimate read up to 0.155 ns above
  the target that a swap had met; both routed trees still met their
  targets.
* In run R the ECO's first round estimated +0.438 ns of setup before
  routing and read -0.195 ns once routed; its second round closed it. A
  round's estimate before routing is not a sign-off figure.
* The kit's extra DRC rules, which sign-off leaves out at this size
  (`decks.extra_rules = false`), ran on run T's frozen GDS (`make
  drc-extra-aligner`: 862 rules, 0 markers, 2,070 s) and on run U's
  narrowed GDS (`make drc-extra-aligner_narrow`: 862 rules, 0 markers in
  nine marker files, 2,021 s). The SRAM macros are black boxes to them.
* Not run: the density rules.
* The strict antenna check (run X, 8 minutes on each revision at twelve
  threads) marks 4 gates of `aligner`: 2 at 362.1 on Metal2, on
  `cam_write_data[16]`, which sign-off's `antenna` check also fails, and 2
  at 200.3 on Metal3 of another net (`signoff/pending`). The ECO's
  antenna margin routed 54 nets again to put diodes beside pins near the
  limit, those routes broke the rule on 7 nets, and five passes of the
  router's repair left that one; its diodes do not protect the Metal2
  piece that reaches the gate. Since 05ce1b5 the ECO keeps the margin's
  routes only when the router then reads no violation, which on run X's
  frozen build keeps its last round's database, clean to the router, on
  which the strict check still marks 2 gates at 200.7 (trial Y, run
  record SRAM clock lead and antenna margin). 05ce1b5 has not been laid
  out in a `make signoff`.
* Run X, `aligner`: setup at slow is +0.086 ns, from `lane_half` into
  `LANE[15]`'s `product_sum_m1` register; hold at fast is +0.035 ns, from
  `site_count[15]` into `s_axil_rdata[15]`; both read from the reports
  only.
* Run X, `aligner_narrow`: setup at slow is +0.190 ns, from `LANE[6]`'s
  `carry_vector` into the adder tree; hold at fast is +0.043 ns, from
  `u_store0.tpl_data[39]` into its SRAM; both read from the reports only.
  The ECO's third round read setup at -1.363 ns once routed, on a reset
  fanout chain whose repair it had estimated at +0.097 ns, and the sizing
  stage mended it (+0.190 ns).
* The ECO's SRAM steps read the lead as the clock check does, and in run
  X both readings agree to the picosecond on both revisions. The rest of
  the ECO judges the clock with the SDC's 5 % derate and the slow
  corner's capacitance scale of 1.12, and reads a net that it changes on
  its old extraction until the round routes it, so a new route can still
  move a branch that it did not judge. The narrowed revision's smallest
  lead, 0.842 ns at `u_store1.u_tpl`, is on a pin with no delay cell of
  its own.
* The ECO's `repair_design` counts an antenna diode as a load against
  Liberty's fanout limit of 8, where sign-off does not, and splits such a
  net with the smallest buffer (run record Notch rounded up, run S). The
  sizing stage mends the result, not the cause.

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only its SIGNOFF PASS counts as signed off. It also needs Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

The test command is `make ci`, which `.ci/run` calls on a clean clone. It
checks the model and its cases, runs `signoff run signoff/aligner.toml
--only lock,design,bench,coverage,mutants`, takes the design through
placement, runs `signoff run --early` on the placed database and holds it to
the floorplan and scan targets (`make check-floorplan`, and
`make check-floorplan-bad`, which must see that check fail on a score
macro moved into the notch and on a notch rounded down). It also runs
`make check-antenna-bad`, which must see the strict antenna check mark two
small test gates and pass a third.

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan flops, power grid, placement into `build/aligner` |
| `make final` | clock tree, routing, the ECO stage and the sizing stage on the routed database, fill and GDS |
| `make views` | hand-off views into `build/aligner/views`: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode |
| `make narrow` | the narrowed revision into `build/aligner_narrow`, from the frozen final database, with its views |
| `make signoff` | both revisions to GDS and views, `signoff run` on `signoff/aligner.toml` and `signoff/aligner_narrow.toml`, and the own checks of both (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make own-checks` | scan shift, four-state reset of the RTL and the netlist, clock tree, feed points, LEF and strict antenna checks (`make own-checks-bad` must see each fail) |
| `make check-narrow-floorplan`, `make check-narrow-pins` | the narrowed revision's floorplan and pin checks (each with a `-bad` target) |
| `make report` | placed timing, utilization and layout picture |
| `make early` | `signoff run --early` on the placed database |
| `make function` | the sign-off command's function checks |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Each stage reruns only when the content of its inputs changes.

## Testbench

The testbench `tb/aligner_tb.sv` checks every record against the reference
model. `model/gen_cases.py` writes the tiles and the model's records into
`tests/cases/`, and `design.json` lists the runs by their plusargs.

| run | case sets | what it checks |
|---|---|---|
| `test=workload` | `workload` | five sites back to back on the default table, products per cycle and the site period |
| `test=backpressure +seed=1` | `workload` | three sites with random gaps on both streams, random `m_res_tready` and random register traffic |
| `test=core_reset` | `commit` | `rst_n` in mid-traffic with a record waiting and an error record queued, and pixels in the first cycle after it |
| `test=axil_reset` | `commit` | `axil_rst_n` with transfers outstanding, and an access in the first cycle after it |
| `test=registers` | `workload` | reset values, every weight encoding, a read and a write on one edge, status flags and a tag mismatch |
| `test=commit` | `commit`, `weights` | a commit swept across the site start, and one committed table for each site |
| `test=peaks` | `edges`, `plateaus` | best lags on the window's edge, constant tiles, saturated gradients, gradients exactly on each sector limit against gradients one sector below, and fits on plateaus and near -128 |
| `test=framing_cam`, `test=framing_ren +seed=2` | `framing_cam`, `framing_ren` | framing errors of one stream and the order of error records, the second run with random gaps and back-pressure |
| `test=framing_pairing` | `framing_pairing` | lost tiles and pairing by site tag across both streams |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated cases and the floorplan check's bad inputs |
| `constraints/` | one SDC for each mode |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, and the view writers |
| `eco/` | the narrowed revision's own scripts and checks |
| `signoff/` | sign-off configurations of both revisions, the locked limits, the generated feed points and the pending list |
| `checks/` | the project's own checks: scan shift, four-state reset, clock tree, LEF, strict antenna counting |
| `runs/` | run table and records |
