Chonburi-ALN interface
======================

The aligner is one flat block, ``aligner``. It has two clocks, three AXI4-Stream
interfaces, one AXI4-Lite slave and the scan ports. Every output is driven
straight from a flip-flop. Bit 0 of a bus is its least significant bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 133 MHz (7.518 ns)
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by 2 in the chip's divider, rising edges on rising edges of ``clk``
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, asserted and released synchronously to ``clk``
   * - ``axil_rst_n``
     - in
     - 1
     - axil_clk
     - AXI4-Lite reset, active low, asserted and released synchronously to ``axil_clk``
   * - ``s_cam_tdata``
     - in
     - 8
     - clk
     - camera pixel, unsigned
   * - ``s_cam_tvalid``
     - in
     - 1
     - clk
     - camera pixel valid
   * - ``s_cam_tready``
     - out
     - 1
     - clk
     - camera pixel accepted when high together with ``s_cam_tvalid``
   * - ``s_cam_tlast``
     - in
     - 1
     - clk
     - row end, high on the last pixel of each row
   * - ``s_cam_tuser``
     - in
     - 4
     - clk
     - bit 0 tile start, high on the first pixel of a tile; bits 3:1 site tag, read with the tile start
   * - ``s_ren_tdata``, ``s_ren_tvalid``, ``s_ren_tready``, ``s_ren_tlast``, ``s_ren_tuser``
     - 
     - 8, 1, 1, 1, 4
     - clk
     - rendered stream, the same as the camera stream
   * - ``m_res_tdata``
     - out
     - 64
     - clk
     - result record
   * - ``m_res_tvalid``
     - out
     - 1
     - clk
     - record valid
   * - ``m_res_tready``
     - in
     - 1
     - clk
     - record accepted when high together with ``m_res_tvalid``
   * - ``m_res_tuser``
     - out
     - 5
     - clk
     - bit 0 window edge, bit 1 tile error, bits 4:2 site tag
   * - ``s_axil_awaddr``
     - in
     - 12
     - axil_clk
     - write address (byte address)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - axil_clk
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - axil_clk
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - axil_clk
     - write strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - axil_clk
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - axil_clk
     - write response
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - axil_clk
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - axil_clk
     - read address (byte address)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - axil_clk
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - axil_clk
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - axil_clk
     - read response
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - axil_clk
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, test enable of every clock gate; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, keeps every SRAM's memory enable low; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, chain 7 on ``axil_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs; tied low in the RTL and driven by the chains after scan insertion

Streams
-------

The three streams follow AXI4-Stream. A transfer takes place at a rising edge
of ``clk`` at which ``tvalid`` and ``tready`` are both high. The sender holds
a valid transfer unchanged until it is taken. Our outputs (``s_cam_tready``,
``s_ren_tready``, ``m_res_tvalid``, ``m_res_tdata``, ``m_res_tuser``) come
from flip-flops and do not depend on an input in the same cycle.

A tile is N rows of N pixels (N = 50 for the camera and 34 for the render
stream), sent row by row. The first pixel carries ``tuser[0]`` and the site
tag in ``tuser[3:1]``. The last pixel of each row carries ``tlast``.
``tuser[3:1]`` is ignored on every other pixel. Framing errors and the
pairing of tiles by tag are specified in the plan (Chonburi-ALN
specification, section Buffers and framing).

The aligner sends one record for every site, either a result or a tile error,
within the limits that the plan gives (Chonburi-ALN specification, section
Buffers and framing). Records leave in site order, except that a tile that
arrives after its partner stream has moved past its site gets its error record
when it is dropped. A site whose tile start is lost in one stream is answered
when that stream's next tile start arrives. The record layout is in the
specification, section Peak and record. ``m_res_tvalid`` stays high until the
record is taken, and the record does not change meanwhile. A record is loaded
only into an empty output register, so ``m_res_tvalid`` is low for at least
one cycle between two records, and ``m_res_tready`` reaches no record bit.

Either input stream may be stalled by us at any time. A unit that has ended
its tile waits with ``tready`` low for its partner and a free buffer.
``tready`` comes from a flip-flop and falls one cycle after the unit stops, so
up to two pixels can be taken after the stall begins. They are held in the
unit's input and skid registers and are processed once it goes on. A unit
takes one pixel a cycle within a tile. After the last pixel of a tile it stops
for eight cycles while its last writes finish. Both tiles may end in the same
cycle, and the pair then completes as if they had ended in either order.

Registers
---------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. Bits 1:0 of
the address are ignored. ``wstrb`` is ignored, so every write writes the
whole register. There is no protection input.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x414C4E01
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x1100 + P
     - bits 7:0 ``PRODUCTS``, bits 15:8 the lag window (17)
   * - 0x008
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``COMMIT``: writing 1 copies the staging table into the live
       table. Reads return 0
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0, see text
     - bit 0 ``COMMIT_PENDING`` (RO), bit 1 ``CAM_FRAMING``, bit 2
       ``REN_FRAMING``, bit 3 ``TAG_MISMATCH`` (each sticky, write 1 to
       clear)
   * - 0x010
     - ``SITE_COUNT``
     - RO
     - 0
     - bits 15:0 records taken since ``rst_n``, error records included,
       modulo 2^16
   * - 0x040 + 4 d
     - ``WEIGHT0`` to ``WEIGHT8``
     - RW
     - default table
     - bits 8:0 staging weight for the folded bin difference d, encoded as
       in the specification, section Weights

Unused bits read 0, and a write ignores them. The exponent limit of a weight
applies to both fields even when a term is disabled. The responses are OKAY
(0) and SLVERR (2).

``COMMIT_PENDING`` is 1 while the live tag differs from the shadow tag. It is
not a stored bit, so a reset of one domain alone can leave it at 1. After
``axil_rst_n`` alone the live table is the default table with tag 0 while the
shadow may still hold a committed table, so it reads 1 until the next site
start loads the default table. After ``rst_n`` alone the shadow is the default
table with tag 0 while the live table may hold a committed one, so it reads 1
until the next site start loads that table.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - access
     - response
     - effect
   * - read of a listed register
     - OKAY
     - its value
   * - read of any other address
     - SLVERR
     - data 0
   * - write of ``CONTROL``, ``STATUS`` or a weight with a legal encoding
     - OKAY
     - as listed
   * - write of a weight with an illegal encoding
     - SLVERR
     - the register keeps its value
   * - write of ``ID``, ``CONFIG``, ``SITE_COUNT`` or any other address
     - SLVERR
     - none

Handshakes and timing
---------------------

* ``awready`` is high while the slave holds no write address and no write
  response waits, and ``wready`` likewise for write data. Address and data
  may come in either order or together.
* The write takes effect at the first rising edge of ``axil_clk`` after both
  address and data are held. ``bvalid`` is high from that edge until
  ``bready`` takes it.
* ``arready`` is high while the slave holds no read address and no read
  response waits. The read data is captured at the edge after the read
  address is taken, and ``rvalid`` is high from that edge until ``rready``
  takes it. The data is the register's value just before that edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - a read and a write of one register taken at the same edge
     - the read returns the value from before the write
   * - a read taken one edge after a write's address and data
     - the read returns the new value
   * - a weight write while a site runs
     - changes only the staging table, never the running site
   * - a commit while a site runs
     - the running site keeps its shadow table. The next site start loads
       the new live table. ``COMMIT_PENDING`` reads 1 until then
   * - a commit and a site start on one rising edge
     - the site gets the old live table and ``COMMIT_PENDING`` stays 1 until
       the next site start, which loads the committed table
   * - two commits before a site start
     - the second commit's table is used. ``COMMIT_PENDING`` stays 1
   * - a framing event and a write clearing its flag in one cycle
     - the flag stays set
   * - ``axil_rst_n`` during a transfer
     - the transfer is dropped. No response is given for it, and a write not
       yet taken effect has no effect
   * - ``rst_n`` during a tile or a site
     - the tiles, the site and any waiting record are dropped (specification,
       section Clocks and resets)
   * - both tiles ending in one cycle
     - the pair completes
   * - an error record and a site record both ready
     - the record of the older site leaves first

The framing flags follow their events by at most three ``axil_clk`` cycles.
A framing event happens when the unit processes the pixel.
``COMMIT_PENDING`` falls at most two ``axil_clk`` cycles after the site start
that loads the committed table. ``SITE_COUNT`` follows a record by at most two
``axil_clk`` cycles. Within those bounds the order is free.

Reset values
------------

While ``rst_n`` is low, ``s_cam_tready``, ``s_ren_tready`` and
``m_res_tvalid`` are low. While ``axil_rst_n`` is low, ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
``s_axil_rvalid`` are low. These outputs come from flip-flops, so they fall
at the first rising edge of their clock at which the reset is sampled low,
and a transfer offered in the cycle before that edge is dropped. Each port is
ready from the cycle after the first rising edge of its clock at which its
reset is sampled high.

Integration
-----------

* The rising edges of ``clk`` and ``axil_clk`` must reach our ports within
  150 ps of each other, in either direction. The block is timed with this
  skew added to the uncertainty between the two clocks.
* The block's supply pins are its TopMetal1 straps. The chip feeds them where
  its TopMetal2 straps cross them, at least every 200 um.
* The upstream must give the camera and the rendered tile of one site the
  same site tag, and count the tags upwards modulo 8.
