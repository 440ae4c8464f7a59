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

**Current build, runs T and U.** The notch is the stage-correction
block's share rounded up to whole sites and rows (RTL freeze and outline,
below; run record Notch rounded up, run S). Run T laid out both revisions
again with the ECO's clock balance of 313d3fc, which also treats late
gated branches (run record Late gated branches, run T). Run U ran the
narrowed revision's ECO and later stages again at 3c8ebd9, whose balance
no longer resizes a buffer on the SRAM hub's shared net (run record Shared
SRAM hub net, run U); the same ECO rewrites the frozen revision's
databases byte for byte. `aligner` is signed off: `signoff run
signoff/aligner.toml -j 6 --record` gave `SIGNOFF PASS aligner: 29
passed` (run T) and every own check passes, with the spread of `clk` at
the slow corner at 0.416 ns against the specification's 0.5 ns.
`aligner_narrow` is signed off: `signoff run signoff/aligner_narrow.toml
-j 8 --record` gave `SIGNOFF PASS aligner_narrow: 30 passed` (run U) and
every own check passes, with its SRAM clock pins 0.743 to 0.904 ns ahead
of the registers' mean against 0.7 to 1.3 ns and its `clk` spread at
0.495 ns at slow. Run V, one `make signoff THREADS=8` on a clean clone
of 3c8ebd9, built the same databases byte for byte and gave both verdicts
and every own check again. Release 1.1's power goals are met on both.

| `aligner`, run T | `aligner_narrow`, run U |
|---|---|
| ![routed aligner, run T](runs/late_gates/aligner/layout.png) | ![routed aligner_narrow, run U](runs/hub_net/aligner_narrow/layout.png) |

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
`power_mw` at most 62 mW. Run T meets both goals on `aligner` (57.15 and
9.16 mW), and run U on `aligner_narrow` (57.23 and 9.11 mW).

## Targets and results

Sign-off figures are run T's sign-off run on `aligner`, built at 313d3fc
(run record Late gated branches, run T), whose final database the ECO of
3c8ebd9 gives again byte for byte, and run U's on `aligner_narrow`, built
at 3c8ebd9 (run record Shared SRAM hub net, run U), each on the final
database with extracted parasitics and 5 % OCV. Own-check figures are
those runs' own checks on those builds. Both revisions share one netlist,
so the function rows hold for both.

| target | specification | `aligner`, run T | `aligner_narrow`, run U | source |
|---|---|---|---|---|
| core clock | 133 MHz (7.518 ns), slow corner, 5 % OCV | setup +0.126 ns | setup +0.142 ns | sign-off `slack` |
| AXI4-Lite clock | 66.5 MHz, synchronous to `clk` | within the same figure | within the same figure | sign-off `slack` |
| hold | uncertainty 50 ps, slow and fast | +0.035 ns fast, +0.101 ns slow | +0.043 ns fast, +0.129 ns slow | sign-off `slack` |
| scan shift | 25 MHz | setup +14.84 ns, hold +0.035 ns | setup +15.21 ns, hold +0.043 ns | sign-off `slack`, mode `shift` |
| uncertainty, port budgets, modes | as the locked limits | `sdc`, `constrained`, `exceptions`, `corners` pass | the same pass | sign-off |
| products per cycle | 16 to 32 | 16 | 16 | bench workload, sign-off `goals` |
| site overhead | under 300 cycles | 29 cycles (18,525 - 18,496) | 29 cycles | bench workload, sign-off `goals` |
| die area (bounding box) | frozen: at most 3,491,516 um2; narrowed: at most 3,282,024 um2 | 3,491,515 um2 | 3,278,370 um2 | sign-off `goals` |
| cells | about 32,000 | 34,335 without buffers and ties (35,641 in all) | the same netlist | sign-off `size` |
| utilization of the L | frozen 50 % at sizing; narrowed about 55 % (plan: 56.7 % placed) | 53.0 % placed, 54.0 % routed | 57.0 % placed, 58.1 % routed | own floorplan and clock checks |
| clock tree | specification, Clocks and resets: spread 0.5 ns, SRAMs 0.7 to 1.3 ns ahead, `axil_clk` within 0.2 ns | spread 0.416 ns slow, 0.199 ns fast; SRAMs 0.779 to 0.907 ns ahead; `axil_clk` +0.049 ns; insertion 2.22 ns at slow | spread 0.495 ns slow, 0.227 ns fast; SRAMs 0.743 to 0.904 ns ahead; `axil_clk` +0.084 ns; insertion 2.16 ns at slow | own clock check |
| clock slew | 150 ps at typical | 130.4 ps | 128.9 ps | sign-off `clocks` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew 0.491 of 0.595 ns, capacitance 272.4 of 300 fF | no pin over; worst slew 0.562 of 0.595 ns, capacitance 266.7 of 300 fF | sign-off `electrical` |
| parasitics | every loaded net extracted | met | met | sign-off `parasitics` |
| power | reported; release 1.1 goal at most 62 mW | 57.15 mW | 57.23 mW | sign-off `power`, `goals` |
| clock network power | reported; release 1.1 goal at most 13 mW | 9.16 mW | 9.11 mW | sign-off `clock_power_mw`, `goals` |
| static IR drop | 3 % per rail, fed at the chip's 200 um rows | 0.144 % VDD, 0.100 % VSS | 0.206 % VDD, 0.335 % VSS | sign-off `ir` |
| DRC, LVS, antennas | clean | 0 markers (main rules), LVS clean, 0 antenna violations | the same | sign-off `drc`, `lvs`, `antenna` |
| netlist against RTL | equal | `rtl`, `equiv`, `gatesim` pass | `rtl`, `equiv`, `gatesim` pass | sign-off |
| narrowed netlist frozen | logic, pins and pin order kept; only the 22 south pins move | - | `frozen`: 0 changes of logic, pins and order against run T's frozen database, 22 excepted south pins | sign-off `frozen`, own pin check |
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

Both revisions are signed off on the current outline: `aligner` in run T
and `aligner_narrow` in run U, each with SIGNOFF PASS and every own check
passing. `signoff/pending` is empty. Release 1.0 (above) is signed off on
the notch rounded down.

* `aligner`: run T built it on a clean clone of 06f46ca through routing
  (`make route OUT=build/aligner THREADS=8`), and with the clone at
  313d3fc the ECO, sizing, final and view stages (`make final views`).
  `signoff run signoff/aligner.toml -j 6 --record` on that build gave
  `SIGNOFF PASS aligner: 29 passed`, and `make -k own-checks
  OUT=build/aligner THREADS=2` passed: scan shift, four-state reset of the
  RTL and the routed netlist, the clock check at both corners (`clk`
  spread 0.416 ns at slow, 0.199 ns at fast), feed points and LEF. Run U
  ran its ECO, sizing and final stages again at 3c8ebd9 on that build
  (`make OUT=build/aligner -o build/aligner/6_route.odb final views
  THREADS=8`): the ECO database (md5 `bf4adfc8...`) and the final
  database (md5 `295c9807...`) came out byte for byte as in run T, so run
  T's sign-off and own checks hold for 3c8ebd9.
* `aligner_narrow`: run T's `make narrow THREADS=8` started from that
  frozen final database at 313d3fc; run U ran its ECO and later stages
  again at 3c8ebd9 (`make -f Makefile OUT=build/aligner_narrow
  NARROW_STAGE=1 -o build/aligner_narrow/4_place.odb final views
  THREADS=8`). `signoff run signoff/aligner_narrow.toml -j 8 --record` on
  that build gave `SIGNOFF PASS aligner_narrow: 30 passed`. The own checks
  passed: scan shift, four-state reset of the RTL and the routed netlist,
  the clock check at both corners (`clk` spread 0.495 ns at slow, 0.227 ns
  at fast; SRAM clock pins 0.743 to 0.904 ns ahead at slow), feed points,
  LEF, the narrowed floorplan check and the pin check (22 south pins moved
  in frozen order, notch pins at the frozen coordinates).
* Run V: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean clone
  of 3c8ebd9 with an empty build folder took 3 h 29 min and ended with
  exit status 0, `SIGNOFF PASS aligner: 29 passed`, `SIGNOFF PASS
  aligner_narrow: 30 passed` and every own check of both revisions
  passing. Its frozen and narrowed databases, from placement to the final
  database, are those of runs T and U byte for byte (run record Shared
  SRAM hub net, run U, section One clean make signoff, run V).

**Frozen netlist.** The frozen revision's final database
(`build/aligner/6_final.odb` as `make final` builds it) carries
synthesis's logical netlist, unchanged since adacd4e.
`signoff/aligner_narrow.toml` names that database as its `[frozen]` start
and that synthesis netlist for `equiv`; in runs T and U `frozen` found 0
changes of logic, pins and pin order against run T's frozen database,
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
* Not run: the density rules, and the stricter antenna deck, which was
  started on run K's GDS and stopped at its two-hour limit in rule Ant.i
  without a result.
* Run T, `aligner`: setup at slow is +0.126 ns, from `lane_half` into
  `LANE[8]`'s enable register, read from the report only; hold at fast is
  +0.035 ns.
* Run U, `aligner_narrow`: the `clk` spread at slow, 0.495 ns, is 5 ps
  inside its bound, and the smallest SRAM lead at slow, 0.743 ns
  (`u_store1.u_img0`), 43 ps above its bound; setup at slow is +0.142 ns,
  from `lane_half` into `LANE[7]`; hold at fast is +0.043 ns, from
  `scan_in[6]` into the scan input of `u_store0.img_data[2][24]`; all read
  from the reports only.
* The ECO judges the clock on the flow's extraction, with the SDC's 5 %
  derate and the slow corner's capacitance scale of 1.12, and reads a net
  that it changes on its old extraction until the round routes it, so a
  new route can move a branch that it did not judge: in run T the route
  of the SRAM hub's net, made again after a swap on it, made every SRAM
  branch later, `u_store0.u_tpl`'s by 0.09 ns (run record Shared SRAM hub
  net, run U). Since 3c8ebd9 the ECO no longer swaps a buffer on a shared
  net in its SRAM step, and its report gives the clock figures on the last
  round's extraction, but no round acts on those figures. The clock
  check's nominal extraction reads less SRAM lead than the ECO (0.743
  against 0.830 ns for the smallest lead in run U), so the SRAM step's
  bound of 0.8 ns on the ECO's reading lies near the check's 0.7 ns.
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
macro moved into the notch and on a notch rounded down).

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan flops, power grid, placement into `build/aligner` |
| `make final` | clock tree, routing, the ECO stage and the sizing stage on the routed database, fill and GDS |
| `make views` | hand-off views into `build/aligner/views`: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode |
| `make narrow` | the narrowed revision into `build/aligner_narrow`, from the frozen final database, with its views |
| `make signoff` | both revisions to GDS and views, `signoff run` on `signoff/aligner.toml` and `signoff/aligner_narrow.toml`, and the own checks of both (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make own-checks` | scan shift, four-state reset of the RTL and the netlist, clock tree, feed points and LEF checks (`make own-checks-bad` must see each fail) |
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
| `checks/` | the project's own checks: scan shift, four-state reset, clock tree, LEF |
| `runs/` | run table and records |
