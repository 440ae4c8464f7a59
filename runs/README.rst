Runs
====

One row for each run that decided something. WNS and TNS are setup at the
slow corner, hold is the worst hold slack at the fast corner. Each run has
its record beside this file. The RTL was frozen at 3313b98 and changed
once since, at the result port (ae7c640). The outline is the one that
``first_pass.rst`` states up to 7d9c324; from 9b4edd3 its notch is rounded
up to whole sites and rows (``notch.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, P = 32
     - b5f0d62
     - synthesis
     - +1.320
     - 0
     - not run
     - not run
     - not run
     - 0.952 mm2 cells
     - synthesis.rst
   * - first synthesis, P = 16 (kept)
     - b5f0d62
     - synthesis
     - +1.254
     - 0
     - not run
     - not run
     - not run
     - 0.689 mm2 cells
     - synthesis.rst
   * - placement, P = 32
     - a9e15b1
     - placement
     - -0.218
     - -0.616
     - -0.648, before the tree
     - 509 (trial global route)
     - not run
     - 3.682 mm2 L
     - floorplan.rst
   * - placement, P = 16
     - a9e15b1
     - placement
     - -0.113
     - -1.652
     - -0.654, before the tree
     - not run
     - not run
     - 3.126 mm2 L
     - place_p16.rst
   * - placement after the reset and count fixes, P = 16
     - 46930cd
     - placement
     - +0.801
     - 0
     - -0.644, before the tree
     - not run
     - not run
     - 3.126 mm2 L
     - place_p16_fixed.rst
   * - clock tree and routing, development run, P = 16
     - 8ae0078 RTL, route scripts of this landing
     - detailed route, GDS
     - -0.592 (extracted)
     - -4.02
     - -0.117 (slow), -0.045 (fast)
     - 0
     - 0 router, 1 antenna
     - 3.126 mm2 L
     - route.rst
   * - first full pass, run A
     - b688a19
     - global route (stopped at the gate)
     - -0.654 (global route)
     - -1.07
     - +0.026
     - 0
     - not run
     - 3.126 mm2 L
     - first_pass.rst
   * - placement trial at density 0.75
     - 14bd25b netlist
     - global route
     - +0.058 (global route)
     - 0
     - -0.318
     - 0
     - not run
     - 3.126 mm2 L
     - first_pass.rst
   * - placement trial at density 0.85
     - 14bd25b netlist
     - global route, one repair round
     - -0.229 (global route)
     - -0.35
     - -0.024
     - 0
     - not run
     - 3.126 mm2 L
     - first_pass.rst
   * - first full pass, run D
     - b39e1df
     - GDS and sign-off
     - -0.513 (sign-off)
     - -1.26
     - +0.045
     - 0
     - 0 (main rules), 0 antenna
     - 3.126 mm2 L, 56.8 % used
     - first_pass.rst
   * - narrowed revision, placement trial on run D's database
     - bd24dc3 (narrowed scripts), 250012c (tree and route)
     - global route, two repair rounds
     - +0.058 (global route)
     - 0
     - +0.050
     - 0
     - not run
     - 2.913 mm2 L, 57.0 % placed
     - narrow_trial.rst
   * - closure, run E
     - 25cbb05
     - GDS and sign-off
     - +0.080 (sign-off)
     - 0
     - +0.051
     - 0
     - 0 (main rules), 0 antenna
     - 3.134 mm2 L (die one row taller), 56.3 % used
     - closure.rst
   * - closure, run F (tree with retapped gates)
     - 7e84c80, run E's placement
     - detailed route (stopped in its antenna rounds)
     - +0.066 (extracted, before the ECO)
     - 0
     - -0.154 (before the ECO)
     - 0
     - 0 router
     - as run E
     - closure.rst
   * - closure, run G
     - 8254097
     - GDS and sign-off (SIGNOFF FAIL: electrical, 5 pins on 2 nets)
     - +0.215 (sign-off)
     - 0
     - +0.019
     - 0
     - 0 (main rules), 0 antenna
     - 3.126 mm2 L, 56.3 % used
     - closure.rst
   * - closure, runs H and I (trunks; taps by trial)
     - f8d74bc, 132b560
     - H routed, stopped before its ECO (axil_clk offset -0.036 ns routed); I stopped in detailed route
     - not read
     - not read
     - not read
     - 0
     - not read
     - as run G
     - closure.rst
   * - closure, run K (gate copies by side of strip 1; signed off)
     - 6a88466 (build), ccdc0b6 (sign-off)
     - GDS, views, sign-off (SIGNOFF PASS at ccdc0b6 after SIGNOFF FAIL on a stale pending row), own checks all pass
     - +0.162 (sign-off)
     - 0
     - +0.051
     - 0
     - 0 (main rules), 0 antenna
     - 3.126 mm2 L, 56.2 % used
     - closure.rst
   * - narrowed, run N (on run G's final database; superseded by run R)
     - aa7a5e7
     - detailed route; ECO running when the session ended
     - see record
     - see record
     - see record
     - 0
     - see record
     - 3.278 mm2 bounding box
     - closure.rst
   * - narrowed, run R (on run K's final database; signed off)
     - 6a0b17d (build and sign-off)
     - GDS, views, sign-off (SIGNOFF PASS), narrowed own checks all pass
     - +0.381 (sign-off)
     - 0
     - +0.050
     - 0
     - 0 (main rules), 0 antenna
     - 3.278 mm2 bounding box, 2.913 mm2 L, 60.4 % used
     - narrow.rst
   * - release 1.0, both configurations
     - 6a0b17d, builds of runs K and R
     - ``signoff run --release`` on both
     - +0.162 and +0.381
     - 0
     - +0.051 and +0.050
     - 0
     - 0 (main rules), 0 antenna
     - as runs K and R
     - release.rst
   * - release 1.0 in one piece, make signoff THREADS=8
     - 1ffaace
     - sign-off and own checks, both revisions (2 h 51 min)
     - +0.162 and +0.381
     - 0
     - +0.051 and +0.050
     - 0
     - 0 (main rules), 0 antenna
     - as runs K and R; 77.32 and 77.52 mW
     - release10_one_piece.rst
   * - clock power trials 1 to 6 (release 1.1)
     - 5a9f9cc to 4502ea7
     - tree stage; trial 3 global route and ECO round 1
     - +0.139 (trial 3, ECO round 1, extracted)
     - 0
     - +0.050 (trial 3, fast)
     - 0 (trial 3)
     - not run
     - clock 8.85 mW estimated (trial 6)
     - clock_power.rst
   * - clock power trial 7 (release 1.1), make signoff THREADS=4
     - b29d22d
     - sign-off, frozen; narrowed clocks read
     - +0.246 (frozen)
     - 0
     - +0.032 (frozen)
     - not read
     - not read
     - 57.14 mW, clock 9.05 mW; clock slew 150.56 ps missed
     - clock_power.rst
   * - release 1.1 candidate, make signoff THREADS=8 SIGNOFF_FLAGS=--record
     - 7d406e1
     - sign-off and own checks, both revisions (3 h 20 min); own clock check missed
     - +0.224 and +0.055
     - 0
     - +0.033 and +0.050
     - 0
     - 0 (main and extra rules, frozen), 0 antenna
     - 57.15 and 58.25 mW, clock 9.05 and 9.29 mW
     - release11.rst
   * - notch rounded up, run S: make signoff THREADS=8 SIGNOFF_FLAGS=--record, sign-off runs beside it
     - 9b4edd3, sizing stage 0c0259d
     - sign-off and own checks, both revisions; own clock check missed at slow on the frozen one; narrowed ECO -0.673 before the sizing stage
     - +0.035 and +0.063
     - 0
     - +0.037 and +0.050
     - 0
     - 0 (main and extra rules, both), 0 antenna
     - 3.123 and 2.910 mm2 L, 54.0 and 58.1 % routed; 57.14 and 57.43 mW, clock 9.15 and 9.17 mW
     - notch.rst
   * - late gated branches, run T: make route THREADS=8 on a clean clone, the later stages and sign-off runs on that build
     - 313d3fc (frozen), 32c9a04 (narrowed from its ECO on)
     - sign-off and own checks, both revisions; the narrowed builds of 313d3fc and 32c9a04 miss the clock check's SRAM window at slow
     - +0.126 and +0.149
     - 0
     - +0.035 and +0.019
     - 0
     - 0 (main rules, both; extra rules, frozen), 0 antenna
     - 3.123 and 2.910 mm2 L; 57.15 and 57.26 mW, clock 9.16 and 9.15 mW; clk spread 0.416 and 0.493 ns at slow; narrowed SRAM lead 0.675 ns missed
     - late_gates.rst
   * - shared SRAM hub net, run U: the narrowed ECO and later stages again on run T's build, sign-off on that build; the frozen ECO and later stages again on run T's frozen build
     - 3c8ebd9
     - sign-off and own checks, narrowed; the frozen ECO and final databases came out byte for byte as in run T
     - +0.142 (narrowed)
     - 0
     - +0.043 (narrowed)
     - 0
     - 0 (main and extra rules, narrowed), 0 antenna
     - 2.910 mm2 L, 58.1 % routed; 57.23 mW, clock 9.11 mW; clk spread 0.495 ns, SRAM lead 0.743 to 0.904 ns at slow
     - hub_net.rst
   * - one clean make signoff, run V: make signoff THREADS=8 SIGNOFF_FLAGS=--record on a clean clone, empty build folder
     - 3c8ebd9
     - sign-off and own checks, both revisions (3 h 29 min); the databases of runs T and U byte for byte
     - +0.126 and +0.142
     - 0
     - +0.035 and +0.043
     - 0
     - 0 (main rules, both), 0 antenna
     - 57.15 and 57.23 mW, clock 9.16 and 9.11 mW; every own check passes
     - hub_net.rst
   * - SRAM pin diodes, run W: both revisions laid out again with a diode beside every SRAM input and every gate on an SRAM output
     - fdce20e
     - sign-off and own checks, both revisions, built stage by stage
     - +0.159 and +0.178
     - 0
     - +0.043 and +0.016
     - 0
     - 0 (main rules, both), 0 antenna; strict antenna check 4 and 2 gates marked at up to 201.3 against 200
     - 3.123 and 2.910 mm2 L; 57.21 and 57.41 mW, clock 9.20 and 9.13 mW; clk spread 0.397 and 0.392 ns at slow; narrowed SRAM lead 0.662 ns missed
     - sram_diodes.rst
   * - one clean make signoff, run X: make signoff THREADS=12 SIGNOFF_FLAGS=--record on a clean clone, empty build folder, with the SRAM hub beside the trunk's centre buffer, the ECO's SRAM steps read as the clock check, and antenna margin diodes
     - 24477db
     - sign-off and own checks, both revisions (3 h 51 min)
     - +0.086 and +0.190
     - 0
     - +0.035 and +0.043
     - 0
     - 0 (main rules, both); sign-off antenna fails 1 net of the frozen revision (361.13 against 200); strict antenna check 4 gates marked on the frozen revision, none on the narrowed one
     - 3.123 and 2.910 mm2 L; 57.22 and 57.56 mW, clock 9.22 and 9.29 mW; clk spread 0.386 and 0.393 ns at slow; SRAM lead 0.907 to 1.058 and 0.842 to 0.979 ns at slow
     - sram_lead.rst
