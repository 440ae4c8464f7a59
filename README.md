# Chonburi-ALN

Chonburi-ALN is the edge-gradient design-to-image aligner of the wafer
inspection ASIC. For every inspection site it turns a 50 x 50 camera tile and
a 34 x 34 rendered layout tile into Sobel gradients, correlates the template
against the image over a 17 x 17 window of lags with a squared-cosine weight
of the orientation difference, and sends the best lag with 8-bit subpixel
offsets and the peak score as one 64-bit AXI4-Stream record. It is one flat
block, `aligner`, in IHP SG13G2 at 133 MHz, with ten SRAM macros on an
L-shaped outline. The design is **not signed off yet**.

![routed aligner, run G of closure](runs/closure_g/layout_small.png)

## Targets and results

Figures come from run G of closure (run record Closure on the frozen
outline, in `runs/`): `make final views`, `signoff run` and
`make own-checks` on a clean clone of 8254097. Timing figures are the
sign-off command's, on the final database with extracted parasitics and
5 % OCV. Run G ended SIGNOFF FAIL on one check, `electrical`, which stands
in `signoff/pending` with the own clock check.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 133 MHz (7.518 ns), slow corner, 5 % OCV | setup +0.215 ns | sign-off `slack`, run G |
| AXI4-Lite clock | 66.5 MHz, synchronous to `clk` | met within the same figure | sign-off `slack`, run G |
| hold | uncertainty 50 ps, slow and fast | +0.019 ns (fast), +0.052 ns (slow); shift +0.019 ns | sign-off `slack`, run G |
| scan shift | 25 MHz | setup +16.01 ns | sign-off `slack`, mode `shift`, run G |
| uncertainty, port budgets, modes | as the locked limits | `sdc`, `constrained`, `exceptions`, `corners` pass | sign-off, run G |
| products per cycle | 16 to 32 | 16 | bench workload, sign-off `goals`, run G |
| site overhead | under 300 cycles | 18,525 - 18,496 = 29 cycles | bench workload, sign-off `goals`, run G |
| die area (bounding box) | at most 3,491,516 um2 | 3,491,515 um2 | sign-off `goals`, run G |
| cells | about 32,000 | 34,335 without buffers and ties (35,641 in all) | sign-off `size`, run G |
| utilization of the L | 50 % at sizing | 56.3 % routed | `make own-checks`, run G |
| clock tree | plan, Clocks and resets: spread 0.5 ns, SRAMs 0.7 to 1.3 ns ahead, `axil_clk` within 0.2 ns | `clk` spread 1.078 ns at slow, SRAMs 0.670 to 0.888 ns ahead, `axil_clk` 0.673 ns early: **not met**; insertion 1.87 ns mean at slow | `make own-checks`, run G |
| clock slew | 150 ps at typical | 114 ps | sign-off `clocks`, run G |
| slew, capacitance, fanout | Liberty and SDC limits | 5 pins on 2 nets over the slew limit (2.73 ns against 2.507 ns): **not met** | sign-off `electrical`, run G |
| parasitics | every loaded net extracted | met | sign-off `parasitics`, run G |
| power, static IR drop | 3 % per rail, fed at the chip's 200 um rows | 76.0 mW, 0.251 % | sign-off `power`, `ir`, run G |
| DRC, LVS, antennas | clean | 0 markers (main rules), LVS clean, 0 antenna violations | sign-off `drc`, `lvs`, `antenna`, run G |
| netlist against RTL | equal | `rtl`, `equiv` and `gatesim` pass | sign-off, run G |
| coverage, mutants | 90 % lines and branches; 85 % of mutants | lines 99.4 %, branches 98.5 %; 29 of 30 and 20 of 20 control mutants caught | sign-off, run G |
| scan chains, reset | every chain shifts; no control output unknown after reset | 8 chains of 7,740 flops shift; 8 control outputs known on the RTL and the routed netlist | `make own-checks`, run G |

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

The design is **not signed off**. Neither revision has a SIGNOFF PASS, no
netlist is frozen for the narrowed revision yet, and release 1.0 is not
declared.

Closed in closure (runs E and G):

* Setup at the slow corner (+0.215 ns in run G, from -0.513 ns in run D),
  capacitance, clock slew, the `rtl` check, parasitics, power, IR drop and
  the frozen die area.
* The ECO repairs in rounds on the extracted routes; in run G its last
  round read the same setup and hold slack as sign-off (+0.215 and
  +0.019 ns).
* The clock tree is built from the pin with no delay chains: gates cloned to
  at most 400 registers, one delay cell per early branch. Insertion fell
  from 2.94 to 1.87 ns.
* The IR check reads the chip's feed points (`signoff/aligner.sources.toml`,
  generated by `flow/feed_points.tcl`).
* The four-state reset check runs on the routed netlist as well.

Open (each miss stands in `signoff/pending`):

* Two nets whose routes detour round strip 1 break the slew limit at 5 pins
  (run G). The ECO buffers such nets since 03154db, not yet run.
* The own clock check: spread 1.078 ns against 0.5 ns, the SRAM lead 30 ps
  short of 0.7 ns and `axil_clk` 0.67 ns early (run G). The cause of the
  offset is the unbuffered root net of `axil_clk`, which the placement
  estimate made 0.5 ns slower than its route. Repeated trunks on both root
  nets brought the offset to -0.036 ns on run H's routed tree, whose spread
  still comes from one lane gate copy's slow clock input, weak output and
  tree across strip 1. 03154db adds an SRAM branch of its own and gate taps
  chosen by trial, judged at placement and global route only.
* The store template read enable held at 1 survives as a mutant. No port can
  show it, and the specification does not state when a store macro is read.
* The narrowed revision: its scripts, checks and sign-off configuration are
  in place and were tried through global route on run D's database (run
  record Narrowed revision, placement trial) and through placement on run
  E's, but it has not been built on a netlist that passes.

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
