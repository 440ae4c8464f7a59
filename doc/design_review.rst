Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked through as a
concrete case. A second set of cases (rows 10 to 13) came from a later
reading of the plan and the requirements, a third (rows 14 to 18) from
the review of the narrowed revision's plan, and a fourth (rows 19 to 22)
from the review of the clock power plan of release 1.1. The fix column says what the
specification now requires. The last column names the bench run or flow run
that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Tiles paired by order never recover. A camera tile without its tile
       start is dropped, the rendered tile waits, and from then on camera
       tile N + 1 is matched with rendered tile N without a flag. A core
       reset in mid-tile does the same.
     - high
     - Joint framing rule. A framing error ends the pair, both halves are
       dropped, one error record is sent and both units wait for a tile
       start. Rows 10 and 11 extend it with site tags.
     - bench runs ``test=framing_cam``, ``test=framing_ren`` and
       ``test=framing_pairing``
   * - 2
     - The fraction +0.5 does not fit. Scores 1,000,000, 5,000,000 and
       5,000,000 at dx = 3, 4, 5 give dx = 4 and +128/256, which wraps to
       -128 in 8 signed bits, one pixel wrong.
     - high
     - A fraction of +128 is sent as the next integer offset with -128. The
       rounding is stated exactly.
     - model self-test, bench run ``test=peaks`` (``plateaus`` cases)
   * - 3
     - A reset of one domain alone clears the sender's toggle, and the other
       domain sees an event that never happened.
     - medium
     - The toggle receiver copies the sender while either reset is asserted.
       Each reset lasts at least two ``axil_clk`` cycles.
     - bench runs ``test=core_reset`` and ``test=axil_reset``
   * - 4
     - The weight table can be torn. Nine writes take at least 18 ``clk``
       cycles, and a site start between two of them runs with a table that
       nobody wrote.
     - medium
     - Staging table with a commit bit. A site start copies the live table
       into the shadow table. ``COMMIT_PENDING`` shows a waiting commit.
     - bench run ``test=commit``
   * - 5
     - The buffer switch can meet the last write. With the render pixel
       (33, 33) taken at cycle t, the first row read of ``u_tpl`` at t + 1
       meets the last template write at about t + 5 in a single-port macro.
     - medium
     - A buffer is full only when each gradient unit reports its last macro
       write done.
     - bench run ``test=commit`` (both tiles ending on one edge with the
       matcher idle), every record checked
   * - 6
     - A rectangular die with a blocked notch keeps the neighbour's area
       inside ours, and the result pins face our own blockage.
     - high
     - The die and core are the six-vertex L. The hand-off LEF leaves the
       notch free.
     - floorplan check in CI (``make check-floorplan``)
   * - 7
     - The cell budget assumed adder cells that the kit lacks. A lane is
       about 800 cells, so P = 32 is about 40,000 cells and the first
       outline starts at 52 to 57 %.
     - medium
     - Budgets raised. Cells are counted at P = 16 and 32, the value nearer
       32,000 is kept, and the outline is derived from it.
     - runs/synthesis.rst
   * - 8
     - The strip 1 gap could not lie under the score unit with a three and
       one split of the four macros, since the gap lands under the notch.
     - low
     - Gap at the two and two split (x of about 1,250 to 1,350 um),
       ``score_unit`` above it.
     - placed layout picture (``runs/place_p16.rst``)
   * - 9
     - The plan quoted address hold for the SRAM data pins. Data hold is
       1.08 ns at the slow corner, and the read path leaves 1.1 to 1.4 ns
       for the wire.
     - low
     - Figures corrected. Capture flip-flops beside each macro, hold buffers
       on the data pins.
     - placed timing (``runs/place_p16.rst``); routed timing is not run yet
   * - 10
     - After a framing error the streams can pair tiles of different sites
       for good. The camera errs in tile N before the rendered tile N has
       begun, so the camera's next tile N + 1 meets the rendered tile N.
       A stray camera pixel and a core reset between the two tile starts
       slip the other way. Counting tiles cannot tell these apart.
     - high
     - Each tile start carries a 3-bit site tag. Tiles pair by tag, an
       older tile is dropped, a dead tag's late tile is dropped, and a
       record goes out once for each tag. Pairing holds within the window
       that the specification, section Buffers and framing, gives.
     - bench run ``test=framing_pairing``
   * - 11
     - An error record can overtake the record of an earlier site. Pair
       N + 1 fails while site N is matching, and its error record leaves
       thousands of cycles before N's, so the neighbour applies N's offsets
       to N + 1.
     - high
     - Records leave in site order, with the one exception that the
       specification, section Buffers and framing, gives (a late tile
       dropped after its partner stream has moved on). The error record
       waits in a one-entry queue behind every older site, both streams
       stall while it is full, and every record carries its site tag.
     - bench runs ``test=framing_cam`` and ``test=framing_ren`` (error
       records behind a matching site)
   * - 12
     - Single-cycle crossings have no allowance for skew between the two
       clock ports. An ``axil_clk`` 200 ps late turns 10 ps of hold slack
       into -140 ps at the chip level while block sign-off is clean.
     - medium
     - The integration rule bounds the port skew to 150 ps in either
       direction, and the constraints add it to the setup and hold
       uncertainty between the two clocks.
     - ``constraints/func.sdc``, sign-off timing in both directions
   * - 13
     - ``COMMIT_PENDING`` can clear while the running site uses the old
       weights. A commit and a site start on one edge give the site the old
       table, and a site-start toggle then clears the pending flag.
     - medium
     - Each table carries a 2-bit tag. A commit picks a tag unlike both the
       live and the shadow tag, and the commit is pending while those two
       differ.
     - bench run ``test=commit`` (commit swept across the site start)
   * - 14
     - A netlist cannot serve as the start of the narrowed revision's
       ``[frozen]`` table. It shows no pins, so keeping pin order fails.
       Against the synthesized netlist every scan flop has another next
       state, and a placement that stitches the chains again changes most
       scan inputs, so ``logic`` fails or, with everything excepted, proves
       nothing.
     - high
     - The start is the frozen revision's final database. ``logic``, pins
       and pin order are kept, and only the south pins are excepted from the
       pins. The narrowed placement keeps the frozen chain order.
     - sign-off ``frozen`` on ``aligner_narrow`` (run R: 0 changes of
       logic, pins and pin order, 22 south pins excepted), and the own scan
       shift check on its routed netlist (run R: 8 chains of 7,740 flops
       shift)
   * - 15
     - The frozen floorplan check fails on the narrowed outline. The notch
       becomes 0.372 of the height against 0.35, and the placed cells and
       macros take 56.7 % or more of the narrowed L, above the 56 % window.
     - medium
     - The narrowed revision has its own settings of the check: the notch's
       inner corner in um, the south edge at y0 and the frozen window's area
       bounds on the narrowed L (48.3 to 60.1 %).
     - ``make check-narrow-floorplan`` (run R: 57.0 % of the L, pass), and
       ``check-narrow-floorplan-bad``, which failed as it must on the frozen
       placed database (run R)
   * - 16
     - The hand-off LEF claims the neighbours' area. The abstract writer
       takes SIZE from the die's upper corner with the origin at (0, 0), so
       the narrowed LEF would overlap the frame-store controller by
       209,493 um2, and in both revisions the notch lies inside SIZE with an
       obstruction on every layer up to TopMetal2.
     - high
     - Each LEF has its origin at the die's lower-left corner, SIZE of the
       bounding box, an OVERLAP polygon of the L and no obstruction in the
       notch.
     - ``make check-lef`` on the views of each revision (runs K and R,
       pass), and ``check-lef-bad``, which failed as it must on a LEF with
       the notch obstruction of each revision (runs K and R)
   * - 17
     - The array band falls from 130 to 109 rows, so the density that kept
       the camera unit on one side of strip 1 may no longer hold it there.
     - medium
     - A placement and global-route trial on the narrowed outline. At 0.75
       the camera unit was split (328 cells north of strip 1), so a partial
       blockage above strip 1's west end holds it in the band during global
       placement.
     - narrowed placement trial, run record Narrowed revision; run R placed
       and routed the final netlist with the blockage (global route 16.95 %
       of resources, no overflow)
   * - 18
     - The frozen netlist is not settled while closure still changes
       synthesis and the result port, so a narrowed build started early
       reuses a netlist that fails ``rtl`` and misses setup at the notch,
       where ``[frozen]`` logic then allows only sizing and buffering.
     - medium
     - The narrowed revision starts from the netlist that passes closure,
       named by commit in both configurations and the README.
     - sign-off ``equiv`` and ``frozen`` on ``aligner_narrow`` against that
       netlist (run R: both pass, start run K's final database)
   * - 19
     - The clock power budget was counted on pins only. The clock nets carry
       41.4 pF of wire, about half of the clock switching power, a tree of
       small buffers still draws about 2.4 mW inside its cells, and the
       445 dummy loads draw 1.9 mW with their input pins, so sizing every
       buffer down alone does not reach 12 mW.
     - high
     - The dummy loads and the register tree's repeaters go first: the
       levels are rebuilt eight loads to a buffer with no dummy load, then
       each buffer is sized to its load. Each trial is estimated with wire
       and every tree cell counted, at the tree stage and at global route,
       against release 1.0's tree on the same estimate; the budget is
       ``clock_power_mw`` at most 13 mW and ``power_mw`` at most 62 mW.
     - ``flow/clock_estimate.tcl`` on each trial (run record Clock power:
       release 1.0's tree 28.3 mW at the tree stage and 30.0 mW at global
       route; trial 3 9.4 and 10.5 mW, block 56.6 and 59.3 mW), and sign-off
       ``goals`` on both revisions: passed in the release 1.1 candidate run
       at 7d406e1 (run record Release 1.1 candidate run: clock 9.05 and
       9.29 mW, block 57.15 and 58.25 mW); the release run itself is still
       to be made
   * - 20
     - The sizes that reach the budget break the 3.0 ns insertion limit.
       Twelve sized levels of 45 to 85 fF each take 0.21 to 0.25 ns at the
       slow corner as sg13g2_buf_4, which puts the latest register at 2.7 to
       2.9 ns before routing.
     - high
     - Depth is cut, not drive: registers lie 8 to 10 cells below the port
       instead of 12 to 15. The specification's clock section estimates
       insertion level by level before the sizes are fixed and keeps its
       targets.
     - own clock check on each trial's tree-stage and global-route
       databases (trial 3: latest register 2.39 ns slow and 1.28 ns fast at
       the tree stage, 2.40 and 1.28 ns at global route), and on both routed
       revisions in the release 1.1 candidate run: insertion within its
       limits (latest register 2.343 and 2.501 ns slow, 1.055 and 1.113 ns
       fast), but the spread of ``clk`` at slow failed its bound (0.532 and
       0.539 ns against 0.5 ns); the ECO's lift of early branches that
       answers it has not yet run in a full build
   * - 21
     - The ``axil_clk`` offset drifts from the estimate to the route. It
       read +0.061 ns at the tree stage and -0.143 ns routed in run R, with
       sg13g2_buf_16 throughout, and a small buffer moves four to seven
       times as far for the same wire error.
     - medium
     - The ECO stage balances the ``axil_clk`` port delay cells and the
       SRAM delay cells again on the routed, extracted database of both
       revisions (``flow/clock_eco.tcl``), before its repair.
     - the step's own trial on run K's routed database (a port cell forced
       to the slowest master, -0.422 ns, came back to -0.019 ns; a missing
       port cell, +0.252 ns, ended at -0.007 ns), and the own clock check
       on both routed revisions in the release 1.1 candidate run:
       ``axil_clk`` minus ``clk`` +0.028 and +0.075 ns at slow, -0.005 ns at
       fast on both (limit 0.2 ns), passed
   * - 22
     - Nothing held the clock network budget: sign-off reports
       ``clock_power_mw`` (28.78 mW in run K) and ``power_mw``, but neither
       had a goal, so a clock network over its budget would pass.
     - low
     - A goal on ``clock_power_mw`` (at most 13 mW) and on ``power_mw``
       (at most 62 mW) in both configurations.
     - sign-off ``goals`` on both revisions: passed in the release 1.1
       candidate run at 7d406e1 (6 of 6 and 7 of 7 items)
