Chonburi-ALN specification
==========================

Chonburi-ALN registers each inspection site of the wafer inspection ASIC to
the layout rendering. For every site it takes a 50 x 50 camera tile and a
34 x 34 rendered tile, turns both into edge gradients, correlates the 32 x 32
template gradients against the 48 x 48 image gradients over a 17 x 17 window
of lags, and sends the best lag with subpixel offsets and its score as one
64-bit record. The block is ``aligner``, one flat level in IHP SG13G2 at
133 MHz with ten SRAM macros. There is no hardened partition, so the flat
timing is the level's own timing.

The ports and registers are specified in the interface document
(Chonburi-ALN interface). This document gives the function, exactly enough to
build a bit-exact model from it, and the physical plan.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - clock
     - function
   * - ``grad_unit`` (camera)
     - clk
     - AXI4-Stream slave for 50-pixel rows, two line buffers in flip-flops,
       3 x 3 Sobel, magnitude and bin, four gradients packed into each
       48-bit word, writes into the filling buffer's image macros
   * - ``grad_unit`` (render)
     - clk
     - the same for the 34-pixel template rows, into the template macro
   * - ``store_ctrl``
     - clk
     - buffer states, pairing of camera and render tiles by site tag,
       framing errors and the ordered error record
   * - ``row_fetch``
     - clk
     - reads the next image row and template row into shadow registers
   * - ``match_array``
     - clk
     - image shift register, template row register, ``PRODUCTS`` lanes and
       one carry-save adder tree
   * - ``match_ctrl``
     - clk
     - row and lag counters, site start and end, weight shadow load
   * - ``score_unit``
     - clk
     - read-modify-write of the lag scores in the two score macros
   * - ``peak_unit``
     - clk
     - running argmax, neighbour reads, parabola fits, result record
   * - ``axil_regs``
     - axil_clk
     - AXI4-Lite slave, weight tables, control, status
   * - ``tile_store``
     - clk
     - one buffer, three image macros and one template macro
   * - ``clock_gate``, ``sram_sp_256x48``, ``sram_dp_256x32``
     -
     - wrappers of sg13g2_slgcp_1, RM_IHPSG13_1P_256x48_c2_bm_bist and
       RM_IHPSG13_2P_256x32_c2_bm_bist

The sizing parameter ``PRODUCTS`` (P) is the number of lanes. It is 16 or 32
and must divide the template width. It is reported in the configuration
register. At P = 16 a lag takes two cycles, one for each half of the template
row, and the two half sums are added before the score update.

Gradients
---------

A tile is sent row by row, top row first, each row from x = 0 upwards. Let
p(x, y) be the pixel in column x and row y of a tile of width N (50 for the
camera, 34 for the render stream). A gradient is formed for every interior
pixel, x and y from 1 to N - 2, and stored at column x - 1 and row y - 1, so
the camera gives 48 x 48 gradients and the render stream 32 x 32.

.. code-block:: text

   gx = p(x+1,y-1) + 2 p(x+1,y) + p(x+1,y+1) - p(x-1,y-1) - 2 p(x-1,y) - p(x-1,y+1)
   gy = p(x-1,y+1) + 2 p(x,y+1) + p(x+1,y+1) - p(x-1,y-1) - 2 p(x,y-1) - p(x+1,y-1)

Both lie in -1020 to 1020. The magnitude is ``m = (|gx| + |gy|) >> 3``, which
lies in 0 to 255 without saturation.

The bin b is a 4-bit orientation over 180 degrees in steps of 11.25 degrees.
Reversed contrast keeps its bin, so the vector is first folded into the upper
half plane. It is computed with integer compares only.

#. If gy < 0, or gy = 0 and gx < 0, negate both.
#. ax = abs(gx), ay = gy, u = min(ax, ay), v = max(ax, ay).
#. If v = 0 the bin is 0.
#. Otherwise f is the number of the compares 256 u >= 51 v, 256 u >= 106 v
   and 256 u >= 171 v that hold (51, 106 and 171 are 256 tan 11.25,
   22.5 and 33.75 degrees, rounded).
#. q = f if ay <= ax, else q = 7 - f.
#. b = q if the folded gx >= 0, else b = 15 - q.

A gradient is stored as 12 bits, the magnitude in bits 7:0 and the bin in
bits 11:8. Four gradients of one row form a 48-bit word, column 4 k + j in
bits 12 j + 11 to 12 j.

Matching
--------

A site correlates the template gradients T(c, r), c and r from 0 to 31, with
the image gradients I(x, y) over the lags dx and dy from 0 to 16:

.. code-block:: text

   S(dx, dy) = sum over r, c of  w(d) * mT(c, r) * mI(c + dx, r + dy)
   d = min(e, 16 - e),  e = (bT(c, r) - bI(c + dx, r + dy)) mod 16

S is a 32-bit unsigned number. The weight w(d) is taken from the shadow
weight table, whose nine entries (d = 0 to 8) each lie in 0 to 64.
65,025 x 1,024 x 64 = 4,261,478,400 is below 2^32, so the score cannot wrap.

Matching runs three nested loops: template row r from 0 to 31, then dy from
0 to 16, then dx from 0 to 16. The template row is held for 289 lags. Image
row r + dy is loaded into the image shift register once for every 17 lags and
moves one pixel a lag, so lane i multiplies template pixel i by image pixel
i + dx. A site therefore takes 32 x 289 = 9,248 lag cycles at P = 32, or
295,936 / P cycles in general.

The lag index is L = 17 dy + dx. The score of lag L lies in the even score
macro (``u_score_even``) when L is even and in the odd one
(``u_score_odd``) when L is odd, at address L / 2 (rounded down). Pass r = 0
writes without reading. Every other pass reads the old score, adds the
lag's partial sum and writes the result. A lag is revisited only 289 lags
later, so a read and a write never meet on one address.

Weights
-------

Each weight is stored encoded as at most two power-of-two terms, so a lane
multiplies by shift and add (as in "A Design of Low Power MAC Operator with
Fault Tolerance", its barrel-shift multiplier). A weight register holds

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 2:0
     - ``shift_a``
     - exponent of the first term, 0 to 6
   * - 3
     - ``enable_a``
     - the first term is present
   * - 6:4
     - ``shift_b``
     - exponent of the second term, 0 to 6
   * - 7
     - ``enable_b``
     - the second term is present
   * - 8
     - ``subtract_b``
     - the second term is subtracted

The weight value is ``enable_a * 2^shift_a + s * enable_b * 2^shift_b`` with
s = -1 when ``subtract_b`` is set and +1 otherwise. An encoding is legal when
both exponents are at most 6 and the value lies in 0 to 64. The largest weight
is therefore 64, which keeps the score within 32 bits as shown above. A write
of an illegal encoding is refused (see the interface document).

The default table is cos^2(d x 11.25 degrees) x 64, each entry rounded to the
nearest value that two terms can encode.

.. list-table::
   :header-rows: 1

   * - d
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - cos^2 x 64
     - 64.0
     - 61.6
     - 54.6
     - 44.2
     - 32.0
     - 19.8
     - 9.4
     - 2.4
     - 0.0
   * - weight
     - 64
     - 62
     - 56
     - 48
     - 32
     - 20
     - 9
     - 2
     - 0
   * - encoding
     - 0x00E
     - 0x19E
     - 0x1BE
     - 0x0CD
     - 0x00D
     - 0x0AC
     - 0x08B
     - 0x009
     - 0x000

Lane pipeline
-------------

Each lane hands its product to the tree in carry-save form, so no lane has a
carry-propagate adder (as in "A Design of Arithmetic Unit for Supporting
Kinds of Decimal with Different Precisions", section 3.2).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work at P = 32
   * - M1
     - bin difference, weight select, partial products of the 8 x 8
       magnitude product
   * - M2
     - magnitude product weighted by shift and add, two carry-save vectors a
       lane
   * - T1, T2
     - carry-save tree, 2 P vectors down to two
   * - C
     - carry-propagate add, the lag's partial sum
   * - X
     - transport to the score unit beside the score macros
   * - A
     - old score plus partial sum; the old score was read two cycles before
       and captured in a flip-flop beside the macro
   * - W
     - write into the even or odd score macro

From the operand registers to the score write is eight cycles. Every SRAM
output bit goes straight into a flip-flop beside its macro, because the
macro's clock-to-output at the slow corner leaves little more than a wire in
the cycle.

Peak and record
---------------

The peak unit keeps a running argmax of the scores written in pass r = 31.
A score replaces the best only when it is strictly greater, so ties go to
the lower lag index. After the last write it reads the four neighbours of the
best lag, which all lie in the macro of the other parity, and fits a parabola
on each axis. For the x axis, with s0 the best score, sm = S(dx - 1, dy) and
sp = S(dx + 1, dy):

.. code-block:: text

   D  = 2 s0 - sm - sp                    (always > 0, see below)
   n  = 256 (sp - sm) + 257 D
   q  = floor(n / (2 D))                  (0 to 256)
   fx = q - 128

fx is the subpixel fraction in 1/256 pixel, which is 256 (sp - sm) / (2 D)
rounded to the nearest integer with halves rounded upwards. Because ties go
to the lower index, sm < s0 and sp <= s0, so D > 0 and the fraction lies in
-128 to +128. The y axis is the same with S(dx, dy - 1) and S(dx, dy + 1).

The integer offsets are ox = dx - 8 and oy = dy - 8. A fraction of +128 does
not fit 8 signed bits, so it is sent as the next integer offset with -128,
which is the same position (ox + 1 and fx = -128). The next offset is at most
+8, because a right neighbour exists only for dx up to 15.

A best lag on the window edge (dx of 0 or 16) gets no fit on the x axis. Its
fraction is 0 and the edge flag of the record is set. The same holds for dy.

.. list-table:: Result record
   :header-rows: 1
   :widths: 20 80

   * - bits
     - contents
   * - tdata 7:0
     - ox, signed
   * - tdata 15:8
     - oy, signed
   * - tdata 23:16
     - fx, signed, 1/256 pixel
   * - tdata 31:24
     - fy, signed, 1/256 pixel
   * - tdata 63:32
     - peak score s0
   * - tuser 0
     - edge flag, the best lag lies on the window edge on either axis
   * - tuser 1
     - tile error flag, tdata and tuser 0 are zero
   * - tuser 4:2
     - site tag of the pair

Buffers and framing
-------------------

There are two buffers (``u_store0``, ``u_store1``), each with three image
macros and one template macro. Each buffer is empty, filling, full or
matching. Both gradient units write the filling buffer. A buffer becomes
full only when both units have finished their tiles and reported their last
macro write done, because a single-port macro cannot take that write and the
first row read in one cycle. The matcher takes the oldest full buffer. A
buffer returns to empty after its last row has been read.

.. list-table:: Memory map
   :header-rows: 1
   :widths: 35 65

   * - macro
     - contents and address
   * - ``u_img0``, ``u_img1``, ``u_img2``
     - image word w = x / 4 of row y lies in ``u_img(w mod 3)`` at
       4 y + w / 3 (addresses 0 to 191)
   * - ``u_tpl``
     - template word x / 4 of row y at 8 y + x / 4 (addresses 0 to 255)
   * - ``u_score_even``, ``u_score_odd``
     - score of lag L at L / 2, port A reads and port B writes

A tile starts with the tile-start bit of ``tuser`` on its first pixel, and
each row ends with ``tlast`` on its last pixel. The tile-start pixel also
carries a 3-bit site tag. The upstream numbers its sites and gives the
camera and the rendered tile of one site the same tag. Tiles pair by tag,
not by order, so that a lost tile start or a reset of the core cannot pair
the tiles of two different sites within the window given below. The rules,
for each stream:

* A pixel that arrives while the unit waits for a tile start and that has no
  tile start is dropped, and the stream's framing error flag is set.
* A framing error inside a tile (a tile start that is not the first pixel, a
  row end at any other pixel than the last of a row, or no row end on the
  last pixel of a row) ends that unit's tile. The tile's pair is dead. One
  error record with the pair's tag is sent, and the stream's framing error
  flag is set.
* A tile whose tag is dead is dropped at its start, or when its pair dies
  if it has already started. No second record is sent for the same tag.
* When both units hold a tile and the tags differ, the older tile is
  dropped, one error record is sent for its tag unless one has been sent
  already, and the tag mismatch flag is set. The dropped tile's tag becomes
  the dead tag. Tag t is older than tag u when (u - t) mod 8 lies in 1 to 3.
  At a distance of 4 the camera tile is taken as the older one.
* A pair whose tags match and that completes clears the dead tag, so the
  same tag can return eight sites later.

A unit holds a tile from its tile-start pixel until the pair completes or the
tile is dropped. The pixel that ends a tile with a framing error is dropped
with it, so a tile start inside a tile does not begin a new tile. The rest of
a dropped tile is taken and discarded up to its last pixel. Its framing is
still checked, and an error in it sets the stream's framing flag but sends no
record, and a framing error ends the discarding, so the unit then waits for a
tile start. After its own framing error a unit waits for a tile start at once,
so the rest of that tile arrives as stray pixels. A tile start whose pixel
also carries ``tlast`` is a framing error of that tile. Such a tile starts
and is compared like any other, and then ends with its framing error. At a
tile start the dead tag is checked before the tags of the two units are
compared.

A unit that has finished its tile holds ``tready`` low until the other unit
has finished its own and a buffer is free.

Four limits follow from these rules.

* Only the latest dead tag is kept, so when a second pair dies before the
  late tile of an earlier dead pair arrives, that tile is dropped as an older
  tile and its tag gets a second error record.
* A site whose two tile starts are both lost gets no record at all, and the
  gap shows only in the tags of the records.
* Pairing by tag holds while the camera stream is at most three sites ahead
  of the render stream and the render stream at most four ahead of the camera
  stream. A stream runs ahead when it loses tile starts while the other unit
  holds a tile, or when its tiles fail while the other stream waits. A wider
  drift pairs the tiles of two different sites until ``rst_n``. No design on
  these ports can tell a camera stream four sites ahead from a render stream
  four sites behind.
* A site whose tile start is lost in one stream is answered when that
  stream's next tile start arrives. Until then the other unit holds the
  site's tile with ``tready`` low, as there is no time-out.

Records leave in site order, except that a tile that arrives after its partner
stream has moved past its site gets its error record when it is dropped. An
error record can only belong to the filling buffer, which is younger than
every full or matching buffer, so ``store_ctrl`` holds it in a one-entry queue
until every older site has sent its record and then sends it. While the queue
is full both streams hold ``tready`` low.

Site timing
-----------

The steady-state site period is the lag cycles plus a fixed overhead. At
P = 32 the overhead is the pipeline drain (8), the neighbour reads (4), the
two parallel divisions (9 steps), the record hand-off and the first row reads
of the next site, about 30 cycles. The specification's limit is 299 cycles of
overhead. The next site may start its pass r = 0 only after the peak unit has
read the neighbours, and only once the result of the previous site has left
the peak unit, so a stalled result stream stalls matching.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - clock
     - port
     - period
     - notes
   * - ``clk``
     - clk
     - 7.518 ns
     - 133 MHz, every unit but ``axil_regs``, every macro
   * - ``axil_clk``
     - axil_clk
     - 15.036 ns
     - 66.5 MHz, the chip divider's output, rising edges on rising edges of
       ``clk``; a generated clock of ``clk`` divided by 2 at its port

Paths between the two clocks are synchronous and are timed as single-cycle
paths, with no exception. The chip must deliver the two clock edges at our
ports within 150 ps of each other in either direction. We add these 150 ps
to the setup and the hold uncertainty of every path between the two clocks,
so the block closes with that skew at any sign. The integration notes repeat
this requirement.

Both trees are built from their ports. The root buffer of each tree sits
beside its pin, so the port drives one short net. Both pins are on the south
edge and both trees start 700 to 1,900 um further north, so from the root
buffer a trunk runs to a buffer at the centre of the tree's first buffers,
with a repeater every 300 um. Unbuffered, the ``axil_clk`` root net was
estimated at 0.7 ns from placement and routed at 0.19 ns, which left the
tree balanced on the placed database 0.6 ns early once routed; a repeated
trunk is estimated close to its route. Leaf clusters of at most eight
sinks, which Liberty's fanout limit of eight sets, keep out of the macro
strips, so no leaf net crosses a strip. The ``clk`` tree has three kinds of
branch.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - branch
     - sinks
     - placement
   * - ungated registers
     - 2,078
     - leaves of the register tree over the whole die
   * - clock gates
     - 22 gates, 47 with their copies
     - in the register tree at the height of their own trees
   * - SRAM clock pins
     - 12
     - a branch of their own from the top of the tree

Levels (release 1.1). The tree builder's register tree is binary, with
repeaters between its branching points and dummy loads for balance, so in
release 1.0 the ungated registers lay twelve sized levels below the trunk,
and 1,697 sg13g2_buf_16 cells, about 4.6 sinks each, with 445 dummy loads
drew 28.8 mW of the block's 77.3 mW. The flow therefore keeps only the
builder's leaf clusters. Its inner buffers go, it makes no dummy load, and
the levels between the leaves and the trunk are built again: the loads of
a level are split along the longer side of their extent into groups of
eight, seven above the leaves' parents so that an antenna diode on those
long nets stays under the fanout limit, and each group gets a buffer at
its centre, outside the macros. A load joins the level of its own height: a
leaf buffer at 1, and a clock gate at one more than the top of its own
tree, so every register of a clock lies the same number of cells below the
trunk, gated or not, and balance comes from the topology. A register that
hung on an inner buffer joins the nearest leaf within 60 um that has room.
Each gate's own tree is rebuilt the same way up to one top buffer, beside
which the gate then stands, since sg13g2_slgcp_1 is the only gate cell and
drives a long net slowly. The SRAM branch takes its clock through one hub
buffer that stands beside the trunk's centre buffer on that buffer's
input, so the SRAM pins do not pay the centre buffer's delay, and all
eight of its loads are left to the register tree.

Each buffer of the levels and each leaf is then sized to its load, leaves
first, each level on a new estimate: sg13g2_buf_2 up to 70 fF, which it
drives with about 150 ps of slew at the typical corner, the sign-off limit
at register clock pins, then sg13g2_buf_4 up to 150 fF and sg13g2_buf_8 up
to 300 fF, each driving twice the load of the one before in the same time,
and sg13g2_buf_16 above that. The roots, trunks and the SRAM branch keep
sg13g2_buf_16 and sg13g2_buf_8.

A gated register is clocked through its gate and the gate's own tree. The
lane gate drives 1,557 registers over 1.2 mm of the array band, so every
gate is cloned before the tree is built, so that no copy drives more than
400 registers or spans more than 600 um, each copy with the registers of
its own stretch and of one side of strip 1, since a gated tree across the
strip detours round its macros. The ungated registers then set the target.
A gate that is still late may take its clock from a buffer higher up the
tree, below the trunk and with room under the fanout limit. Each such
buffer is tried on the placement estimate, since the wire to a higher buffer
can cost more than the levels that it saves, and the gate keeps the tap that
leaves its registers nearest the target, or else the latest tap that leaves
them early. Every early gate then gets a delay cell behind its output, in
front of its top buffer, chosen from the kit's delay cells so that its
registers end near the target; there it toggles only while the gate is
open, and its small input does not hang on a long net of the upper levels,
where the antenna repair would give it a diode. Each cell is chosen on one
new estimate, the others' effect predicted by the difference of their own
delays. No chain of buffers serves as delay.

Level by level, the path to the latest ``clk`` register on the placed
frozen database after the balance, slow corner with the SDC's derate (run
record Clock power, trial 5):

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 14 14 22

   * - level
     - cell
     - loads
     - wire (fF)
     - pins (fF)
     - output at (ns)
   * - root, beside the pin
     - sg13g2_buf_16
     - 1
     - 62
     - 8
     - 0.18
   * - trunk repeater
     - sg13g2_buf_8
     - 1
     - 48
     - 16
     - 0.36
   * - trunk centre
     - sg13g2_buf_16
     - 5
     - 225
     - 49
     - 0.53
   * - level 5
     - sg13g2_buf_8
     - 7
     - 248
     - 44
     - 1.13
   * - level 4
     - sg13g2_buf_16
     - 7
     - 274
     - 48
     - 1.44
   * - level 3
     - sg13g2_buf_16
     - 7
     - 307
     - 23
     - 1.74
   * - level 2
     - sg13g2_buf_4
     - 8
     - 70
     - 20
     - 2.30
   * - leaf
     - sg13g2_buf_2
     - 8
     - 24
     - 22
     - 2.59

This register is the latest of the 7,510 at the slow corner; the arrivals
run from 2.09 to 2.59 ns with the derate of the SDC, and from 1.99 to
2.44 ns without it as the own clock check reads them (0.97 to 1.38 ns at
the fast corner). On the narrowed outline the same levels gave a latest
register at 2.46 ns (trial 2's scripts). The clock network with its wires
and every tree cell counted is estimated at 8.8 mW on this database and
10.5 mW at global route (trial 3, the same levels before the last fixes)
with the workload's activity, against 28.3 and 30.0 mW for release 1.0's
tree on the same estimate (sign-off read 28.8 mW routed), and the block at
56.0 and 59.3 mW.

The SRAM clock pins are clocked 1.0 ns ahead of the registers' mean at the
slow corner. SRAM inputs need 0.85 to 1.08 ns of hold there, so an SRAM
clocked with the registers costs two delay cells on nearly every address,
data and mask pin, and the early clock gives the same time to the SRAM read
paths, which are the tightest in the block. The tree builder hangs the
SRAMs beside the gates, whose own trees give them only about 0.7 ns of
advance, and taps higher up that tree slow every gate below them. The SRAM
clock pins therefore leave the tree for a branch of their own from its top:
one buffer for each group of pins within 600 um (a strip 0 macro with the
one above it in strip 1, and each score macro), fed by repeaters every
300 um from the hub beside the trunk's centre buffer, and then one delay
cell of their own at most to reach their advance. The ``axil_clk`` tree has about a thirtieth of the sinks
of the ``clk`` tree, so delay cells at its port bring its mean arrival to
that of ``clk``.

Both balances are made on the placement estimate, and the routed wires move
them, the more so with small tree buffers: a small buffer moves four to
seven times as far as a sg13g2_buf_16 for the same error of a wire's
estimate. The ECO stage of each revision therefore sizes the
delay cells again on the routed database's extraction at the slow corner,
in its first round. The ``axil_clk`` port cells are swapped among the delay
cells, or one is added or removed, until the two means are within 0.05 ns.
An SRAM clock pin more than 0.1 ns from its 1.0 ns advance has its own delay
cell swapped, added beside the pin or removed. The SRAM steps read the
slow corner as the own clock check does, on the nominal extraction and
without the SDC's derate, which put the lead about 0.07 ns higher. Before these balances the
same round sizes each buffer that drives register clock pins on its
extracted load (``sg13g2_buf_2`` up to 64 fF, about 140 ps of slew at the
typical corner against the limit of 150 ps). It then treats both ends of
the spread of ``clk``, since the routed wires spread the registers wider
than the placement estimate. A clock gate whose latest register lies more
than 0.2 ns after the mean has the delay cells behind its output swapped
among the delay masters, so that its latest register comes nearest to
0.12 ns after the mean and its earliest stays within 0.2 ns before it. A
buffer above the leaves whose earliest register lies more than 0.2 ns
before the mean, read on the extraction before any cell is added, gets
one delay cell in front of it, chosen so that its earliest register comes
nearest to 0.12 ns before the mean and its latest stays within 0.2 ns
after it. An SRAM clock pin with no delay cell of its own and less than
0.8 ns of lead, so read, has the buffers of its branch
swapped to ``sg13g2_buf_16`` where that brings it nearer its target, up to
the last whose input net has no other load: a new master on the SRAM
hub's net would have the round route that net again, which moves every
SRAM branch. The ECO report ends with the same clock figures on the last
round's extraction, and with the SRAM leads on it as the clock check reads
them.

The own clock check holds the routed tree to these targets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - slow corner
     - fast corner
   * - latest register clock pin
     - 3.0 ns
     - 1.5 ns
   * - spread over the registers of a clock
     - 0.5 ns
     - 0.5 ns
   * - SRAM clock pins ahead of the registers' mean
     - 0.7 to 1.3 ns
     - 0.2 to 0.8 ns
   * - ``axil_clk`` mean against ``clk`` mean
     - within 0.2 ns
     - within 0.2 ns

The insertion limit at the slow corner is the trunk and levels' 2.4 to
2.5 ns on the placed database, half the spread allowed below, and the rest for the
routed wires and the repair after the tree, since a tree of small buffers
moves further than release 1.0's for the same wire error (trial 3's latest
register moved from 2.39 to 2.40 ns between the tree stage and global
route). The fast limit scales it by the fast corner's delays, about half of
the slow ones. The spread of 0.5 ns is the larger of 3 % of the period and
500 ps. The SRAM window is the 1.0 ns target with 0.3 ns for the routed
wires, and about half of it at the fast corner. These targets stand for
release 1.1's tree as they did for release 1.0's: the level estimate above
leaves each of them a margin.

A one-cycle event of ``clk`` could be missed by ``axil_clk``, so counts and
states cross as levels and events cross as toggles. A toggle receiver copies
the sender's toggle while either reset is asserted, so a reset of one domain
alone makes no event.

The weight table has three copies. The nine weight registers are the staging
table. Writing the commit bit copies it into the live table in one
``axil_clk`` cycle. Each site start copies the live table into the shadow
table in the ``clk`` domain, which the lanes read. A site starts when the
matcher takes the oldest full buffer, after the previous site's neighbour
reads. Every table carries a
2-bit tag. Tag 0 marks the default table. A commit gives the live table the
lowest tag from 1 to 3 that differs from both the live and the shadow tag,
and the shadow copies the tag with the table. The commit is pending while the
live tag and the shadow tag differ, so a commit that meets a site start on
one edge stays pending until the next site start.

``rst_n`` and ``axil_rst_n`` are active low and are asserted and released
synchronously to their own clock by the chip's reset controller. Each is held
for at least two ``axil_clk`` cycles, so each domain sees the other's reset.
Only control state is reset. The reset of one domain alone acts as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` low
     - Neither stream accepts a pixel and the result stream is not valid.
       Tiles in progress, full buffers, the site in progress, a waiting error
       record and a record not yet accepted are dropped, the dead tag is
       cleared, the site count returns to 0, and the shadow table returns to
       the default table with tag 0. The AXI4-Lite slave keeps working.
   * - ``axil_rst_n`` low
     - The AXI4-Lite ports accept nothing, a transfer in progress is dropped,
       and the staging and live tables, control and status return to their
       reset values. The core finishes the site in progress with its shadow
       table, and the next site start loads the default table.

A reset ends at the first rising edge of its clock at which the reset input
is sampled high. The ports behind it are ready from the cycle after that
edge.

``rst_n`` must reach every control flip-flop of the core, across the whole
die, within half a period of its input budget. It is therefore registered
once beside its pin, and the core's control state takes the registered copy,
one cycle later than the input. The stream handshake flip-flops (``tready``
of both inputs, their input and skid registers, and ``m_res_tvalid``) take
``rst_n`` itself, so the ports follow the reset exactly as stated above. The
core is still in reset in the first cycle in which the ports are ready, and a
pixel taken in that cycle waits in its input register until the next.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the
25 MHz scan clock in phase (40 ns). There are eight scan chains. Chain 7
holds the ``axil_clk`` flip-flops and chains 0 to 6 the ``clk`` flip-flops,
so no chain mixes clocks. ``scan_en`` selects shift and is the test enable of
every clock gate. ``scan_mode`` is held at 1 in test and keeps every macro's
memory enable low. Both are 0 in ``func``.

Clock gates stand on the line buffers and the window registers of each
gradient unit, on the shadow registers of ``row_fetch``, on the image,
template and lane registers of ``match_array``, on the read capture flops of
each store, and on the staging, live and shadow weight tables. The lanes'
pipeline registers run on the gated array clock, which stops between sites.

Macro pins
----------

The bit masks of every macro are tied to all ones, the BIST inputs to zero
and the DLY inputs to one, as the macro's datasheet asks. A macro never sees
a read and a write in one cycle on one port.

Each SRAM input that logic drives, its clock pins included, has an antenna
diode (``sg13g2_antennanp``) of its own just outside the macro's 20 um
keep-out, and so has each gate that an SRAM output drives. The macro's own
wire behind a pin takes up to 41 % of the antenna limit and is not in the
abstract that the router's antenna check reads, and a diode protects a gate
only through the metal that joins them, so the diode must sit where the
first routed metal reaches it. A tied input needs none, because its tie
cell stands as near. The flow places the diodes before legalization, fixes
them, and adds one wherever a repair gives a pin a new net.

The router's antenna repair takes its ratio margin only at global route,
and on detailed routes it repairs only nets over the limit, while the
strict counting of the own antenna check reads some nets up to 9 % above
the router's check. At the end of the ECO, once the router's repair leaves
no violation, every gate pin that the router's check reads above 85 % of
its required ratio on any layer therefore gets a diode beside it, named in
its ``protects`` property like the SRAM diodes, and its net is routed
again, in two passes at most, each followed by the router's repair. The
new routes can break the rule on other nets, so the ECO keeps the result
only when the router then reads no antenna or DRC violation, and keeps its
last round's database otherwise. Each pass costs a detailed route of the
whole block, so the other stages leave it out.

Floorplan
---------

The die is the six-vertex L polygon. The north-east notch, 30 % of the width
by 35 % of the height rounded up to whole sites and rows, belongs to the
stage-correction block, so it lies outside our die, and the result pins lie
on its inner edges. The outline is
sized so that cells and macros fill 50 % of the L. The macros' pins lie on one
long edge, on Metal2, and the macros block Metal1 to Metal4, so every macro
row faces its pin edge to the logic that it serves, and no macro is rotated.

The outline was frozen with the RTL. The die is 2,685.12 by 1,300.32 um with
the vertices (0, 0), (2,685.12, 0), (2,685.12, 842.94), (1,879.20, 842.94),
(1,879.20, 1,300.32) and (0, 1,300.32). The notch is 805.92 um (1,679 sites)
by 457.38 um (121 rows), against a share of 805.536 by 455.112 um. The L
covers 3,122,904 um2 and its bounding box 3,491,515 um2. The specification's limit on the bounding box
(``die_area_um2``) is 3,491,516 um2, so the outline can no longer grow.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - contents
   * - strip 0, south edge
     - ``u_store0``, pins facing north, with a 100 um gap in the middle for
       the south pins
   * - array band
     - both gradient units at the west end beside the stream pins, row fetch
       capture flops along both strips' pin edges, the lanes from west to
       east, the tree converging at the east centre
   * - strip 1, 60 um below the notch
     - ``u_store1``, pins facing south, two macros each side of a 100 um gap
       at x of about 1,250 to 1,350 um, which carries the partial sums, clock
       and scan north
   * - north band, west of the notch
     - ``u_score_even`` and ``u_score_odd`` along the north edge with pins
       facing south, the AXI4-Lite pins and ``axil_regs`` west of them,
       ``score_unit`` above the strip 1 gap, ``peak_unit`` at the east end
       beside the notch and the result pins

.. code-block:: text

    +--------------------------------------------+---------------+
    | AXI pins | u_score_even   | u_score_odd    |               |
    | axil_regs       score_unit   peak_unit -> result |  notch  |
    +-----[ strip 1: u_store1, two macros | gap | two ]----------+
    | stream pins   grad units   lanes west to east   tree root  |
    +-----[ strip 0: u_store0, south pin gap in the middle ]-----+

Pins: both input streams on the west edge, the result stream on the notch's
inner edges, the AXI4-Lite slave on the north edge, clocks, resets and scan on
the south edge.

Power grid
----------

Metal1 followpins feed the rows. Metal5 horizontal straps cross each SRAM's
Metal4 supply pins in a macro grid. TopMetal1 vertical straps are the
block's supply pins. Nothing of ours lies on TopMetal2, which is the chip's,
and no strap enters the notch. The chip feeds the block where its TopMetal2
straps cross our TopMetal1 straps, taken as every 200 um. The static IR drop
limit of 3 % is the block's own share of the chip's budget.

Narrowed revision
-----------------

For the next stepping the frame-store controller takes 6 % of the frozen
height along the south edge, 78.02 um, which we round up to 21 rows. The
die and the core of ``aligner_narrow`` therefore start at y0 = 79.38 um and
keep the frozen frame, north edge and notch. Its L is (0, y0), (2,685.12, y0),
(2,685.12, 842.94), (1,879.20, 842.94), (1,879.20, 1,300.32), (0, 1,300.32),
2,909,759 um2, and its bounding box 2,685.12 by 1,220.94 um, 3,278,370 um2,
under the specification's limit of 3,282,024 um2. Because y0 is 21 rows of
3.78 um and 189 tracks of 0.42 um, every row, Metal1 to Metal5 track and
macro edge north of it stays on the frozen grid. The notch is now 0.375 of
the height.

The revision reuses the frozen revision's final database. Nothing is
resynthesized, the scan chains keep their frozen order, and placement, clock
trees, repair buffers and routes are made anew on the new floorplan.

.. list-table::
   :header-rows: 1

   * - band (west half)
     - frozen (um)
     - narrowed (um)
   * - die and core south edges
     - 0 and 11.34
     - 79.38 and 90.72
   * - strip 0 (``u_store0``)
     - 11.34 to 130.12
     - 90.72 to 209.50
   * - array band between the halos
     - 150.12 to 641.50, 129 rows, 1.30 mm2
     - 229.50 to 641.50, 108 rows, 1.09 mm2
   * - strip 1 (``u_store1``)
     - 661.50 to 780.28
     - unchanged
   * - north band
     - 780.28 to 1,149.12
     - unchanged

* Strip 0 stays on the core's south edge and moves north by y0. Strip 1,
  the score pair and the north band keep their places, so the notch
  clearance (62.66 um) and the north band (368.84 um) are unchanged and the
  whole loss of 21 rows falls on the array band.
* Channels. The strips keep their x positions, so the 60 um channels between
  macro pairs, the 100 um gap from 1,262.72 to 1,362.72 um and the 60 um east
  column stay. Their widths follow from the 540 nets that cross strip 1 and
  from the clock, scan and partial sums in the gap, none of which depends on
  the height.
* South pins. The 22 pins keep x = 1,292.52 to 1,333.08 um at a 1.92 um
  pitch, 25 um inside each end of the gap, and lie from 79.38 to 80.38 um.
  The core margin stays 11.34 um, so the way from the pins into the gap is
  as before. West, north and notch pins keep their coordinates, layers and
  shapes.
* Stream pins. The west pins keep y = 275.82 to 519.66 um. They were
  centred on the frozen band and now lie 46 um above the new band's south
  halo, so every one still faces the array band.
* Grid. The TopMetal1 straps keep their x (75.6 um pitch from the core
  edge) and are 79 um shorter, so the chip's feed rows at y = 100 + 200 k um
  still cross every strap. The Metal5 straps over each SRAM move with
  strip 0.
* Utilization. In runs S and T the placed cells and macros took 1.658 mm2 of the
  2.910 mm2 L, 57.0 % (53.0 % frozen), and 58.1 % once routed with the
  tree, repair and hold buffers and the diodes, against 54.0 % routed on
  the frozen outline. The floorplan check
  keeps the area bounds of the frozen window, 45 to 56 % of the 3.123 mm2
  frozen L or 1.405 to 1.749 mm2, which is 48.3 to 60.1 % of the 2.910 mm2
  narrowed L.
* Density. At the frozen density of 0.75 the placer pushed 328 of the
  camera unit's 2,185 named cells through the first strip 1 channel into
  the north band. A partial blockage over the 150 um above strip 1's west
  macro, with a fifth of its sites open, holds the unit in the band during
  global placement, and is removed after it.

.. figure:: ../runs/hub_net/aligner_narrow/layout.png
   :width: 100%

   ``aligner_narrow`` routed, run U (run record Shared SRAM hub net, run U):
   strip 0 on the new south edge, the array band of 108 rows between the
   halos, strip 1, the north band and the score pair unchanged, and the
   notch free.

Sizes and margins
-----------------

* Lanes. The kit has no full or half adder cell, so a 3:2 counter costs three
  to five cells and a lane about 800 cells. At P = 32 we expect about 40,000
  cells with about 8,000 flip-flops, and about 25,000 at P = 16. The first
  synthesis counts both, and the value nearer 32,000 is kept (see runs/).
* Score width. 65,025 x 32 x 32 x 64 < 2^32 (above), so 32 bits and a largest
  weight of 64.
* Partial sum width. 65,025 x 64 x 32 < 2^27, so the tree and the transport
  carry 27 bits.
* Outline. Cells and macros fill 50 % of the L. The L is 0.895 of its bounding
  box. The ten macros take 0.759 mm2.
* SRAM read. Clock to output is 5.25 to 5.57 ns at the slow corner and an
  output drives at most 64 fF, so every output bit is captured beside its
  macro, with 1.1 to 1.4 ns left for the wire.
* SRAM hold. Input hold at the slow corner is 0.85 ns on address and enables
  and 1.08 ns on data (0.34 and 0.42 ns at the fast corner), so the SRAMs
  are clocked about 1 ns ahead of the registers and the remaining misses get
  hold buffers after the clock tree.
* Stream ports. 4.1 ns of the rendered stream's input budget leaves about
  3.2 ns inside after uncertainty and derates, so every stream input goes
  into a flip-flop or skid buffer beside its pin, and every stream output
  comes from a flip-flop.
* Write paths from the gradient units run up to 2.4 mm along a strip and get
  a register stage on the way.
