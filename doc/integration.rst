Integration notes
=================

These notes list what the chip must give ``aligner`` and what it gets back.
The ports and registers are in the interface document (Chonburi-ALN
interface), the function and the floorplan in the specification
(Chonburi-ALN specification).

Clocks and resets
-----------------

* ``clk`` is 133 MHz. ``axil_clk`` is the chip divider's ``clk`` / 2, with
  its rising edges on rising edges of ``clk``.
* The rising edges of the two clocks must reach our ports within 150 ps of
  each other in either direction. We time every path between the two clocks
  with this skew added to the setup and hold uncertainty, so a larger skew at
  the chip level is not covered by block sign-off.
* ``rst_n`` and ``axil_rst_n`` are asserted and released synchronously to
  their own clocks by the chip's reset controller and are timed inputs. Each
  must stay low for at least two ``axil_clk`` cycles.
* The block's clock insertion delay, from port to the mean register clock
  pin, is 2.94 ns for ``clk`` and 2.85 ns for ``axil_clk`` at the slow
  corner, and 1.34 and 1.27 ns at the fast corner (run record First full
  pass, run D). The chip's tree should balance the block's ports against
  these figures.
* In scan shift both clock ports carry the 25 MHz scan clock in phase.
  ``scan_mode`` must be 1 throughout test, since it keeps the SRAMs
  disabled.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - clock
   * - ``s_cam_*``
     - 3.0 ns in and out
     - clk
   * - ``s_ren_*``
     - 4.1 ns in and out
     - clk
   * - ``m_res_*``
     - 3.0 ns in and out
     - clk
   * - ``s_axil_*``
     - 7.5 ns in and out
     - axil_clk
   * - other ports
     - half the period of their clock
     - own clock
   * - every port in scan shift
     - 20 ns
     - scan clock

Delays count from the mean arrival of the clock at our registers. Each input
is driven by the equivalent of sg13g2_buf_2 and each output sees 20 fF.

Upstream and downstream
-----------------------

* The camera and the rendered tile of one site carry the same site tag,
  counted upwards modulo 8. Tiles pair by tag, so a tile may be dropped and
  answered by an error record when its partner is lost.
* One record leaves for every site, in site order, with the site's tag in
  ``m_res_tuser[4:2]``.

Power
-----

* The block's supply pins are its TopMetal1 straps, VDD and VSS. Nothing of
  ours lies on TopMetal2.
* The chip's TopMetal2 straps must cross and feed our TopMetal1 straps at
  least every 200 um. The block's static IR drop limit of 3 % per rail is its
  own share, so the chip's drop above the block must be budgeted apart.

Outline
-------

* The die is an L. The north-east notch belongs to the stage-correction
  block, and the result pins lie on the notch's inner edges.
* The narrowed revision gives the south 6 % of the height to the frame-store
  controller. West, north and notch pins keep their coordinates, and the
  south pins keep their order on the new south edge.
