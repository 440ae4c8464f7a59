# Chonburi-ALN

Chonburi-ALN is the edge-gradient design-to-image aligner of the wafer
inspection ASIC. For every inspection site it turns a 50 x 50 camera tile and
a 34 x 34 rendered layout tile into Sobel gradients, correlates the template
against the image over a 17 x 17 window of lags with a squared-cosine weight
of the orientation difference, and sends the best lag with 8-bit subpixel
offsets and the peak score as one 64-bit AXI4-Stream record. It is one flat
block, `aligner`, in IHP SG13G2 at 133 MHz, with ten SRAM macros on an
L-shaped outline. The frozen revision, `aligner`, is **signed off**:
SIGNOFF PASS in run K of closure, on the build of 6a88466, signed off at
ccdc0b6, with every own check passing. The narrowed revision,
`aligner_narrow`, is **not signed off**, and release 1.0 is not declared.

![routed aligner, run K of closure](runs/closure_k/layout_small.png)

## Targets and results

Figures come from run K of closure (run record Closure on the frozen
outline, in `runs/`): `make final views` and `make own-checks` on a clean
clone of 6a88466, and `signoff run signoff/aligner.toml` on that build at
ccdc0b6, which ended `SIGNOFF PASS aligner: 29 passed`. Timing figures are
the sign-off command's, on the final database with extracted parasitics
and 5 % OCV.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 133 MHz (7.518 ns), slow corner, 5 % OCV | setup +0.162 ns | sign-off `slack`, run K |
| AXI4-Lite clock | 66.5 MHz, synchronous to `clk` | met within the same figure | sign-off `slack`, run K |
| hold | uncertainty 50 ps, slow and fast | +0.051 ns (fast), +0.090 ns (slow); shift +0.051 ns | sign-off `slack`, run K |
| scan shift | 25 MHz | setup +15.13 ns | sign-off `slack`, mode `shift`, run K |
| uncertainty, port budgets, modes | as the locked limits | `sdc`, `constrained`, `exceptions`, `corners` pass | sign-off, run K |
| products per cycle | 16 to 32 | 16 | bench workload, sign-off `goals`, run K |
| site overhead | under 300 cycles | 18,525 - 18,496 = 29 cycles | bench workload, sign-off `goals`, run K |
| die area (bounding box) | at most 3,491,516 um2 | 3,491,515 um2 | sign-off `goals`, run K |
| cells | about 32,000 | 34,335 without buffers and ties (35,641 in all) | sign-off `size`, run K |
| utilization of the L | 50 % at sizing | 56.2 % routed | `make own-checks`, run K |
| clock tree | plan, Clocks and resets: spread 0.5 ns, SRAMs 0.7 to 1.3 ns ahead, `axil_clk` within 0.2 ns | `clk` spread 0.427 ns at slow and 0.220 ns at fast, SRAMs 0.877 to 1.036 ns ahead, `axil_clk` +0.048 ns; insertion 2.14 ns mean at slow | `make own-checks`, run K |
| clock slew | 150 ps at typical | 97.7 ps | sign-off `clocks`, run K |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew 0.489 ns against 0.595 ns, capacitance 280.5 fF against 300 fF | sign-off `electrical`, run K |
| parasitics | every loaded net extracted | met | sign-off `parasitics`, run K |
| power, static IR drop | 3 % per rail, fed at the chip's 200 um rows | 77.3 mW, 0.175 % (VDD) and 0.460 % (VSS) | sign-off `power`, `ir`, run K |
| DRC, LVS, antennas | clean | 0 markers (main rules), LVS clean, 0 antenna violations | sign-off `drc`, `lvs`, `antenna`, run K |
| netlist against RTL | equal | `rtl`, `equiv` and `gatesim` pass | sign-off, run K |
| coverage, mutants | 90 % lines and branches; 85 % of mutants | lines 99.4 %, branches 98.5 %; 29 of 30 and 20 of 20 control mutants caught | sign-off, run K |
| scan chains, reset | every chain shifts; no control output unknown after reset | 8 chains of 7,740 flops shift; 8 control outputs known on the RTL and the routed netlist | `make own-checks`, run K |

Timing is flat: `aligner` has no hardened partition, so the timing that the
sign-off command reports is the block's flat timing.

## RTL freeze and outline

The RTL was frozen at 3313b98 and changed once since, at ae7c640, where a
result record loads only into an empty output register. Run D's report was
the reason: eleven setup misses ran from `m_res_tready` through the record
load decode. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

The frozen outline is the L below, in um, with the notch at the north-east
corner for the stage-correction block. `die_area_um2` at most 3,491,516 um2
is the specification's limit on its bounding box.

| quantity | value |
|---|---|
| die width W | 2,685.12 |
| die height H | 1,300.32 |
| L polygon | (0, 0), (2,685.12, 0), (2,685.12, 846.72), (1,879.68, 846.72), (1,879.68, 1,300.32), (0, 1,300.32) |
| notch | 805.44 x 453.60 (0.300 of W by 0.349 of H) |
| die_area_um2 (bounding box) | 3,491,515 |
| area of the L | 3,126,168 um2 |
| starting utilization of the L | 52.8 % (placed database of run D, `flow/check_floorplan.tcl`) |

The narrowed revision, `aligner_narrow`, starts at y0 = 79.38 um with the
same frame, north edge and notch (specification, Narrowed revision). Its
bounding box is 2,685.12 x 1,220.94 um, 3,278,369 um2, against its limit of
3,282,024 um2.

## Status

`aligner` is signed off: run K gave `SIGNOFF PASS aligner: 29 passed` at
ccdc0b6 on the build of 6a88466, and `make own-checks` passed on the same
build. The narrowed revision, `aligner_narrow`, is **not signed off**, and
release 1.0 is not declared.

**Frozen netlist.** The netlist that passed is the frozen netlist of the
narrowed revision: run K's final database (`build/aligner/6_final.odb` as
`make final` builds it at 6a88466), whose logical netlist is synthesis's
output, unchanged since adacd4e. `signoff/aligner_narrow.toml` names that
database as its `[frozen]` start and that synthesis netlist for `equiv`.

Closed in closure (runs E, G and K):

* Setup at the slow corner (+0.162 ns in run K, from -0.513 ns in run D),
  capacitance, clock slew, the `rtl` check, parasitics, power, IR drop and
  the frozen die area.
* Slew: the ECO buffers, beside their driver, nets whose extracted wires
  still break a limit (03154db); run K's electrical check has no pin over.
* The ECO repairs in rounds on the extracted routes; in run K its last
  round read the same setup and hold slack as sign-off (+0.162 and
  +0.051 ns).
* The clock tree meets the specification's targets on the routed database
  (run K): trunks from the pins, an SRAM branch of its own, gate copies by
  side of strip 1 beside their trees' roots, gate taps and delay cells
  chosen by trial, and no delay chains. Insertion is 2.14 ns at slow, spread
  0.427 ns.
* The IR check reads the chip's feed points (`signoff/aligner.sources.toml`,
  generated by `flow/feed_points.tcl`).
* The four-state reset check runs on the routed netlist as well.

Open:

* The narrowed revision. Run N took it from run G's final database (the
  same logical netlist and chain order, an older tree) through detailed
  route and into its ECO, and was ended with the session before its
  sign-off; it has no sign-off result, and it must be built again from run
  K's database, the frozen netlist, before its figures count (run record
  Closure on the frozen outline, Run N).
* Release 1.0: needs a clean `make signoff` with SIGNOFF PASS on both
  revisions and `signoff run --release` on both.
* The store template read enable held at 1 survives as a mutant. No port can
  show it, and the specification does not state when a store macro is read.
* The delay-cell swaps of the tree stage are timed without a new estimate
  since 6a88466, and in run K the step's estimate read up to 0.155 ns above
  the target that a swap had met; the routed tree still met its targets.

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
`make check-floorplan-bad`, which must see that check fail).

| command | what it does |
|---|---|
| `make place` | synthesis, floorplan, scan flops, power grid, placement into `build/aligner` |
| `make final` | clock tree, routing, the ECO stage on the routed database, fill and GDS |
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

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated cases and the floorplan check's bad input |
| `constraints/` | one SDC for each mode |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, and the view writers |
| `eco/` | the narrowed revision's own scripts and checks |
| `signoff/` | sign-off configurations of both revisions, the locked limits, the generated feed points and the pending list |
| `checks/` | the project's own checks: scan shift, four-state reset, clock tree, LEF |
| `runs/` | run table and records |
