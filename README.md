# Chonburi-ALN

Chonburi-ALN is the edge-gradient design-to-image aligner of the wafer
inspection ASIC. For every inspection site it turns a 50 x 50 camera tile and
a 34 x 34 rendered layout tile into Sobel gradients, correlates the template
against the image over a 17 x 17 window of lags with a squared-cosine weight
of the orientation difference, and sends the best lag with 8-bit subpixel
offsets and the peak score as one 64-bit AXI4-Stream record. It is one flat
block, `aligner`, in IHP SG13G2 at 133 MHz, with ten SRAM macros on an
L-shaped outline. The design is **not signed off yet**.

![routed aligner, run D of the first full pass](runs/first_pass/layout_small.png)

## Targets and results

Figures come from run D of the first full pass (run record First full pass, in `runs/`):
`make signoff` on a clean clone at b39e1df, with the RTL of 3313b98.
Timing figures are the sign-off command's, on the final database with
extracted parasitics and 5 % OCV.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 133 MHz (7.518 ns), slow corner, 5 % OCV | setup -0.513 ns, 12 of 15,822 endpoints, TNS -1.256 ns: **not met** | sign-off `slack`, run D |
| AXI4-Lite clock | 66.5 MHz, synchronous to `clk` | setup +2.220 ns at the slow corner | sign-off `slack`, run D |
| hold | uncertainty 50 ps, slow and fast | +0.045 ns (fast), +0.059 ns (slow), both modes | sign-off `slack`, run D |
| scan shift | 25 MHz | setup +14.97 ns, hold +0.045 ns | sign-off `slack`, mode `shift`, run D |
| uncertainty, port budgets, modes | as the locked limits | `sdc`, `constrained`, `exceptions`, `corners` pass | sign-off, run D |
| products per cycle | 16 to 32 | 16 | bench workload, sign-off `goals`, run D |
| site overhead | under 300 cycles | 18,525 - 18,496 = 29 cycles | bench workload, sign-off `goals`, run D |
| cells | about 32,000 | 34,173 without buffers and ties (35,469 in all) | sign-off `size`, run D |
| starting utilization of the L | 50 % | 52.8 % placed, 56.8 % routed | `flow/check_floorplan.tcl`, `make own-checks`, run D |
| SRAM clocks | ahead of the registers (specification, Clocks and resets) | 0.74 to 1.09 ns ahead at slow, 0.34 to 0.50 ns at fast | `make own-checks`, run D |
| clock skew | own check bound 0.5 ns | `clk` 0.766 ns at slow: **not met**; 0.336 ns at fast; `axil_clk` 0.164 ns | `make own-checks`, run D |
| clock slew | 150 ps at typical | 193.5 ps at 2 of 7,615 pins: **not met** | sign-off `clocks`, run D |
| slew, capacitance, fanout | Liberty and SDC limits | 7 drivers at 301 to 319 fF against 300 fF: **not met** | sign-off `electrical`, run D |
| static IR drop | 3 % per rail | 0.237 % on VDD, 0.189 % on VSS | sign-off `ir`, run D |
| DRC, LVS, antennas | clean | 0 markers (main rules), LVS clean, 0 antenna violations | sign-off `drc`, `lvs`, `antenna`, run D |
| netlist against RTL | equal | `equiv` and `gatesim` pass; `rtl` leaves 8 outputs unmatched: **open** | sign-off, run D |
| coverage, mutants | 90 % lines and branches; 85 % of mutants | lines 99.4 %, branches 98.5 %; 29 of 30 and 20 of 20 control mutants caught | sign-off, run D |
| scan chains, reset | every chain shifts; no control output unknown after reset | 8 chains of the final netlist shift; 8 control outputs known | `make own-checks`, run D |
| power | | 79.2 mW on the workload at 133 MHz (typical corner) | sign-off `power`, run D |

Timing is flat: `aligner` has no hardened partition, so the timing that the
sign-off command reports is the block's flat timing.

## RTL freeze and outline

The RTL is frozen at 3313b98, the last RTL change, which the routed
development run called for (run record Clock tree, routing and final
views). A later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

The frozen outline is the L below, in um, with the notch at the north-east
corner for the stage-correction block:

| quantity | value |
|---|---|
| die width W | 2,685.12 |
| die height H | 1,300.32 |
| L polygon | (0, 0), (2,685.12, 0), (2,685.12, 846.72), (1,879.68, 846.72), (1,879.68, 1,300.32), (0, 1,300.32) |
| notch | 805.44 x 453.60 (0.300 of W by 0.349 of H) |
| die_area_um2 (bounding box) | 3,491,515 |
| area of the L | 3,126,168 um2 |
| starting utilization of the L | 52.8 % (placed database of run D, `flow/check_floorplan.tcl`) |

## Status

Closed:

* Specification, interface and review table (`doc/`).
* Bit-exact reference model and generated cases (`model/`, `tests/cases/`).
* Full-size RTL (`rtl/`) and the self-checking testbench (`tb/`): ten runs
  pass, coverage passes and 49 of 50 mutants are caught. The survivor holds a
  store's template read enable at 1, which only repeats reads of the address
  already held, so no output can show it.
* Constraints for the `func` and `shift` modes, synthesis, floorplan on the
  L, power grid, scan insertion (eight chains, chain 7 on `axil_clk`),
  placement, clock trees, routing, the ECO stage on the routed database,
  fill and GDS, all driven by `make`.
* The project's own checks (`checks/`): scan shift through all eight chains
  of the final netlist, four-state reset of the RTL, and clock skew,
  insertion delay and utilization of the L. Each is seen to fail on a bad
  input (`make own-checks-bad`).
* CI runs coverage (90 % of lines and branches) and mutants with the bench.

Open (each miss stands in `signoff/pending` with its figure):

* Setup at the slow corner misses by 0.513 ns, on eleven paths from
  `m_res_tready` to the record registers and one lane register.
* The `clk` tree spreads 0.766 ns over the registers at the slow corner, and
  one lane clock net crosses strip 1 with a 193.5 ps slew.
* 7 drivers load 301 to 319 fF against 300 fF.
* The `rtl` check cannot pair registers that synthesis merged or rebuilt.
* The narrowed outline has not been started.

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only its SIGNOFF PASS counts as signed off. It also needs Yosys
with read_slang, OpenROAD, Verilator, Python 3 with NumPy, GNU make and the
IHP SG13G2 kit in `$PDK_ROOT`.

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
| `make signoff` | every stage under `build/aligner`, then `signoff run signoff/aligner.toml` and the own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make own-checks` | scan shift, four-state reset and clock tree checks (`make own-checks-bad` must see each fail) |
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
| `flow/` | Yosys and OpenROAD scripts, one for each stage |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
