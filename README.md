# Chonburi-ALN

Chonburi-ALN is the edge-gradient design-to-image aligner of the wafer
inspection ASIC. For every inspection site it turns a 50 x 50 camera tile and
a 34 x 34 rendered layout tile into Sobel gradients, correlates the template
against the image over a 17 x 17 window of lags with a squared-cosine weight
of the orientation difference, and sends the best lag with 8-bit subpixel
offsets and the peak score as one 64-bit AXI4-Stream record. It is one flat
block, `aligner`, in IHP SG13G2 at 133 MHz, with ten SRAM macros on an
L-shaped outline. The design is **not signed off yet**.

![placed aligner at PRODUCTS = 16](runs/place_p16_fixed/layout_small.png)

## Targets and results

Figures come from the run named in each row (records in `runs/`). A
development run has taken the netlist of 8ae0078 through the clock tree,
routing and GDS without closing timing (`runs/route.rst`). No sign-off run
has been made yet.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 133 MHz (7.518 ns), slow corner, 5 % OCV | placed WNS +0.801 ns, TNS 0 (ideal clocks) | placement P = 16, 46930cd |
| AXI4-Lite clock | 66.5 MHz | placed WNS +3.238 ns (ideal clocks) | placement P = 16, 46930cd |
| trial netlist timing | placed WNS no worse than -0.38 ns | +0.801 ns, met (-0.113 ns before the reset and count fixes) | placement P = 16, 46930cd |
| products per cycle | 16 to 32 | 16 (the value nearer 32,000 cells) | bench workload, 46930cd |
| site overhead | under 300 cycles | 18,525 - 18,496 = 29 cycles | bench workload, 46930cd |
| cells | about 32,000 | 34,186 without buffers and ties at b5f0d62, 48,235 placed | synthesis and placement P = 16, 46930cd |
| starting utilization of the L | 50 % | 53.0 % placed | placement P = 16, 46930cd |
| outline | L, notch 30 % x 35 % north-east | die 2,685.12 x 1,300.32 um, notch 805.44 x 453.60 um | placement P = 16, 46930cd |
| SRAM outputs | straight into a flip-flop | 448 of 448 nets | placement P = 16, 46930cd |
| uncertainty, port budgets, modes | as the locked limits | `signoff --early` passes sdc, constrained, exceptions | early run on the placed database, 46930cd |
| routed timing | slack not negative at both corners | setup -0.592 ns (slow), hold -0.117 ns (slow), -0.045 ns (fast), extracted in the flow | routing development run, 8ae0078 |
| clock skew | own check bound 0.5 ns | clk 0.670 ns at slow, 0.316 ns at fast; axil_clk 0.150 ns | routing development run, 8ae0078 |
| router DRC, antennas | clean | 0 router markers, 1 antenna violation | routing development run, 8ae0078 |
| static IR drop | 3 % per rail | not run | |
| DRC, LVS (KLayout decks) | clean | not run | |

Timing is flat: `aligner` has no hardened partition, so the timing that the
sign-off command reports is the block's flat timing.

## Status

Closed:

* Specification, interface and review table (`doc/`).
* Bit-exact reference model and generated cases (`model/`, `tests/cases/`).
* Full-size RTL (`rtl/`) and the self-checking testbench (`tb/`): ten runs
  pass, coverage passes and 49 of 50 mutants are caught. The survivor holds a
  store's template read enable at 1, which only repeats reads of the address
  already held, so no output can show it.
* Constraints for the `func` and `shift` modes, synthesis, floorplan on the
  L, power grid, scan insertion (eight chains, chain 7 on `axil_clk`) and
  placement, with the floorplan check in CI.

* Clock tree, routing and GDS stages (`flow/cts.tcl`, `flow/route.tcl`,
  `flow/final.tcl`) and the project's own checks (`checks/`): scan shift
  through all eight chains, four-state reset of the RTL, and clock skew,
  insertion delay and utilization of the L. Each check is seen to fail on a
  bad input.

Open:

* Routed timing does not close: setup -0.592 ns and hold -0.117 ns after
  detailed routing, one antenna violation, and the `clk` tree spreads
  0.670 ns at the slow corner.
* No `make signoff` run and no full `signoff run` yet, so there is no
  signoff/pending list, no DRC, LVS or IR drop figure, and no RTL freeze.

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
| `make final` | clock tree, routing, fill and GDS |
| `make signoff` | every stage under `build/aligner`, then `signoff run signoff/aligner.toml` |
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
