Bael-NPU interface
==================

Bael-NPU runs the first two 3x3 convolution layers of a denoising network on
one stripe of a camera frame. You feed it input pixels tile by tile on an
AXI4-Stream port, and it returns the layer-2 result of every tile on a second
stream port. Weights, biases, requantizer settings and the stripe geometry are
written over APB. This document gives everything that is visible at the ports
and registers, which is what the testbench checks against.

Ports
-----

All ports are single-bit unless a width is given. Inputs are sampled on the
rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Engine clock, 889 ps nominal (800 ps in release 1.2), up to 14 ns
   * - ``core_rst_n``
     - in
     - async
     - Engine reset, active low
   * - ``apb_clk``
     - in
     -
     - Control clock, 10 ns nominal or slower, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - async
     - Control reset, active low
   * - ``s_axis_tdata[63:0]``
     - in
     - core
     - Input pixel, channel ``c`` in bits ``8c+7:8c``
   * - ``s_axis_tvalid``
     - in
     - core
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - core
     - Input beat accepted when high together with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - in
     - core
     - Last beat of a tile
   * - ``s_axis_tuser``
     - in
     - core
     - First beat of a frame
   * - ``m_axis_tdata[63:0]``
     - out
     - core
     - Output pixel, channel ``c`` in bits ``8c+7:8c``
   * - ``m_axis_tvalid``
     - out
     - core
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - core
     - Output beat taken when high together with ``m_axis_tvalid``
   * - ``m_axis_tlast``
     - out
     - core
     - Last beat of a tile
   * - ``m_axis_tuser``
     - out
     - core
     - First beat of a frame
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB
     - APB3 select, enable and direction
   * - ``apb_paddr[11:0]``
     - in
     - APB
     - Byte address
   * - ``apb_pwdata[31:0]``
     - in
     - APB
     - Write data
   * - ``apb_prdata[31:0]``
     - out
     - APB
     - Read data, valid when ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - APB
     - End of the access phase
   * - ``apb_pslverr``
     - out
     - APB
     - Access refused, valid when ``apb_pready`` is high
   * - ``test_mode``
     - in
     - static
     - Test mode, 0 in operation
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, 0 in operation
   * - ``scan_in[7:0]``
     - in
     - core, APB
     - Scan chain inputs, chain 0 in the APB domain
   * - ``scan_out[7:0]``
     - out
     - core, APB
     - Scan chain outputs, low until the chains are stitched in the layout

Every output comes from registers of its own clock with no more than a select
or the AND with its domain's registered reset behind them, so no input reaches
an output in the same cycle.

Convolution
-----------

Both layers compute the same function with their own weights. For output
channel ``o`` at pixel ``(y, x)``::

    acc[o] = bias[o] + sum over ky, kx in 0..2 and c in 0..7 of
             w[ky][kx][c][o] * in[y + ky - 1][x + kx - 1][c]

Pixels, weights and results are signed 8-bit integers. The bias is a signed
23-bit integer, so the sum (at most 5,373,951 in magnitude) always fits the
24-bit accumulator and never wraps. The requantizer then computes, for each
channel:

1. ``v = max(acc, 0)`` if the layer's ReLU is enabled, else ``v = acc``.
2. ``p = v * scale``, with ``scale`` unsigned 16-bit, exact (40 bits signed).
3. ``q = round(p / 2**shift)``, with ``shift`` from 0 to 31. Exact halves
   round to the even neighbour, which gives a rounding error of zero mean
   (A. Marganitz, "Untersuchungen zur Implementierung digitaler Filter auf
   FPGAs", section 3, rounding with zero mean error). With ``shift`` 0, ``q``
   is ``p``.
4. The result is ``q`` saturated to the bound of the release in the table
   below.

For ``shift`` greater than 0, let ``t = p >> shift`` (arithmetic) and
``r = p - (t << shift)``, with ``h = 2**(shift-1)``. Then ``q = t + 1`` when
``r > h``, or when ``r = h`` and ``t`` is odd, and ``q = t`` otherwise.

.. list-table::
   :header-rows: 1

   * - Release
     - Saturation bound
     - Result for ``q`` of -128 or below
   * - 1.0
     - -128..127
     - -128
   * - 1.1
     - -127..127
     - -127

Both layers use the same bound, so from release 1.1 on no layer-1 result of
-128 enters layer 2 and no output byte is -128 (0x80). With ReLU enabled a
result is never negative, and nothing changes. Input pixels are not
saturated, so the input stream may still carry -128.

Stripe geometry
---------------

A stripe is cut into tiles of 16 by 16 pixels. The geometry register gives the
stripe width ``W`` in tile columns (1 to 32) and the frame height ``H`` in tile
rows (1 to 255), and two edge bits. The input stream carries ``W x (H + 1)``
tiles a frame in raster order: tile row 0 from left to right, then tile row 1,
and so on. Each tile carries its 256 pixels in raster order (row 0 from left
to right first). Let tile ``(tx, ty)`` hold the stripe pixels ``S(y, x)`` with
``16ty <= y < 16ty + 16`` and ``16tx <= x < 16tx + 16``.

Some tiles lie outside the frame. The engine reads their pixels as zero,
whatever the stream carries:

* every tile of the last tile row (``ty = H``), which the stripe DMA sends so
  that the last two output rows of the frame are produced;
* with ``RIGHT_EDGE`` set, every tile of the last tile column
  (``tx = W - 1``), which the DMA sends for the stripe that ends at the
  frame's right edge.

``S`` is also zero at every row and column below 0.

Layer 1 produces the results ``R1(y, x)`` for ``-1 <= y <= 16(H + 1) - 2``
and ``-1 <= x <= 16W - 2``, as the convolution of ``S`` with the layer-1
weights. A result is then forced to zero when it lies outside the frame:

* ``y = -1`` (above the frame),
* ``y >= 16H`` (below the frame),
* ``x = -1``, if ``LEFT_EDGE`` is set (left of the frame),
* ``x >= 16(W - 1)``, if ``RIGHT_EDGE`` is set (right of the frame).

``R1`` is also zero at every row and column below -1. Layer 2 produces
``O(y, x)`` for ``-2 <= y`` and ``-2 <= x`` as the convolution of ``R1`` with
the layer-2 weights. Output tile ``(tx, ty)`` carries ``O(16ty - 2 + r,
16tx - 2 + c)`` at its pixel ``(r, c)``, so the output frame stands two pixels
up and left of the input frame. Every output tile has 256 pixels, and the write
DMA keeps those that belong to the stripe.

For a frame 3840 pixels wide cut into eight stripes of 480 pixels, the stripe
DMA of a middle stripe sends one extra tile column on each side (``W`` = 32,
no edge bit). The leftmost stripe has ``LEFT_EDGE`` and one extra column on
its right (``W`` = 31). The rightmost stripe has one extra column on its left
and one padding column on its right, with ``RIGHT_EDGE`` (``W`` = 32). A
frame of 2160 rows has ``H`` = 135, and 136 tile rows are sent.

Input stream
------------

The engine accepts beats while ``RUN`` is set and a tile buffer is free, and
it can take up to two beats of a tile ahead of a free buffer. After
``RUN`` is set, and after the last beat of each frame, it accepts and drops
beats until one with ``s_axis_tuser`` high, which is then pixel 0 of tile 0.
The engine counts the beats itself:

* ``s_axis_tlast`` high on a beat other than the 256th of a tile, or low on
  the 256th, sets ``STATUS.LAST_ERROR`` and is otherwise ignored.
* ``s_axis_tuser`` high on a beat that is not the first of a frame sets
  ``STATUS.USER_ERROR`` and is otherwise ignored. Dropped beats set no error.

A beat's markers are checked when it enters a tile buffer, so a beat taken
ahead of a free buffer sets its error only then, and none if a stop discards
it.

Output stream
-------------

Output tiles leave in the order of the input tiles. ``m_axis_tuser`` is high
on pixel 0 of tile 0 of a frame and ``m_axis_tlast`` on pixel 255 of every
tile. The output FIFO holds 16 pixels. The engine starts a group of pixels only
when the FIFO has room for it, so backpressure on ``m_axis_tready`` slows the
engine down and loses nothing.

Throughput
----------

With ``LANES`` pixel lanes the engine computes one tile through both layers in
``2 x ceil(256 / LANES) x 72`` cycles of ``core_clk`` when neither stream
stalls: 9,216 cycles at four lanes, 7,488 at five and 6,192 at six. Input and
output each take 256 beats a tile and never limit the rate.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Bits not listed read
as 0 and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - [0] ``RUN``
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0x0
     - [0] ``BUSY`` (RO), [1] ``FRAME`` (RO, from when a frame's first
       beat enters a tile buffer until its last beat does),
       [8] ``LAST_ERROR`` (W1C), [9] ``USER_ERROR`` (W1C)
   * - 0x010
     - ``GEOMETRY``
     - RW
     - 0x101
     - [5:0] ``WIDTH`` (1 to 32), [15:8] ``HEIGHT`` (1 to 255),
       [16] ``LEFT_EDGE``, [17] ``RIGHT_EDGE``
   * - 0x014
     - ``RELU``
     - RW
     - 0x0
     - [0] layer 1, [1] layer 2
   * - 0x020
     - ``WADDR``
     - RW
     - 0x0
     - [7:0] weight word address
   * - 0x024
     - ``WDATA_LO``
     - RW
     - 0x0
     - weights of output channels 0 to 3, channel ``o`` in bits ``8o+7:8o``
   * - 0x028
     - ``WDATA_HI``
     - RW
     - 0x0
     - weights of output channels 4 to 7; a write stores
       ``{WDATA_HI, WDATA_LO}`` at ``WADDR`` and then increments ``WADDR``
   * - 0x100 + 4o
     - ``BIAS1[o]``
     - RW
     - 0x0
     - layer-1 bias of output channel ``o``, signed, bits 31:22 equal
   * - 0x120 + 4o
     - ``BIAS2[o]``
     - RW
     - 0x0
     - layer-2 bias of output channel ``o``, signed, bits 31:22 equal
   * - 0x200 + 4o
     - ``QUANT1[o]``
     - RW
     - 0x0
     - layer-1 requantizer of output channel ``o``: [15:0] ``SCALE``,
       [20:16] ``SHIFT``
   * - 0x220 + 4o
     - ``QUANT2[o]``
     - RW
     - 0x0
     - the same for layer 2

The weight memory holds one word of eight weights for each layer, tap and input
channel, at address ``72 x (layer - 1) + 8k + c`` with tap ``k = 3ky + kx``.
Only addresses 0 to 143 are used. The weight memory is not readable, and no
reset clears it. ``WDATA_LO`` and ``WDATA_HI`` read back the last value
written.

An access is refused, with ``apb_pslverr`` high, ``apb_prdata`` 0 and no
effect, when:

* the address is not in the table, or ``apb_paddr[1:0]`` is not 0;
* it writes ``GEOMETRY`` with ``WIDTH`` outside 1 to 32 or ``HEIGHT`` 0;
* it writes a ``BIAS`` register whose bits 31:22 are not all equal;
* it writes any register but ``CTRL`` and ``STATUS`` while ``BUSY`` is set;
* the engine is in reset (see Resets).

Every access has wait states while it crosses to the engine's clock and back,
typically four wait states at the nominal clocks (six cycles of ``apb_clk`` in
all), more with a slower ``core_clk``. Configuration can change only while
``BUSY`` is clear, so it holds for a whole run. The engine takes ``GEOMETRY``
at the start of each frame.

Run and stop
------------

Setting ``RUN`` starts the engine, which then waits for a frame start on the
input stream. Writing ``RUN`` = 1 while it is set has no effect. ``BUSY`` is
set while ``RUN`` is set and until a stop has completed. Clearing ``RUN``
requests a stop, which abandons the frame:

* the input stream is no longer accepted, and tiles that are buffered but not
  yet started, including a partly received tile, are discarded;
* a tile whose layer 1 has started is computed through both layers, and its
  256 output pixels are delivered;
* ``BUSY`` clears once no tile is being computed, no cache write-back is due
  or running, and the output FIFO and port registers are empty.

When you set ``RUN`` again the engine waits for the next beat with
``s_axis_tuser`` high, so the stripe DMA must restart at a frame start. Setting
``RUN`` before ``BUSY`` has cleared is allowed and starts the wait at once.

Resets
------

Each domain has its own reset, which is synchronized to its clock on
assertion and on release. A domain enters reset at the third rising edge of its clock after its
reset input falls, and leaves reset at the third rising edge after it rises.
Hold each reset low for at least 3 cycles of ``apb_clk`` plus 3 cycles of
``core_clk`` (33 ns at the nominal clocks), so that the other domain's side
of the register access path sees it too. In test mode (``test_mode`` high)
both reset inputs act directly.

A core reset clears the engine and every register to its reset value. It
abandons the frame in both streams: ``s_axis_tready`` and ``m_axis_tvalid``
fall at the edge at which the core enters reset, so a beat taken at that edge
is the last, and an output tile can end early without ``m_axis_tlast``.
Transfers resume only after ``RUN`` is set again. The weight memory keeps its
contents, but you must rewrite the weights after a power-up.

An APB reset clears only the APB side of the register access path; the engine
and its registers run on. While the APB side is in reset, ``apb_pready`` stays
low, so an access in progress waits. Once the APB side leaves reset, an access
still held by the bus is carried out as a new access.

.. list-table:: Where an access meets a reset
   :header-rows: 1

   * - Case
     - Outcome
   * - Access starts while the engine is in reset
     - Ends with ``apb_pslverr`` within two wait states, no effect.
   * - Access whose setup phase is sampled at one of the first five rising
       ``apb_clk`` edges after ``core_rst_n`` rises
     - Ends with ``apb_pslverr`` and no effect, or is served, depending on
       the phase of the two clocks. An access sampled at the first edge is
       always refused. From the sixth edge on, and from 3 ``apb_clk`` plus 3
       ``core_clk`` cycles after the rise, every access is served.
   * - Core reset asserted while an access waits for the engine
     - If the APB side sees the engine's answer before it sees the reset, the
       access ends normally: a read returns the value read before the reset.
       A write's effect is then reset with every register, and a ``WDATA_HI``
       write answered in the last two engine cycles before the reset may not
       reach the weight memory. Otherwise the access ends with
       ``apb_pslverr``, and a ``WDATA_HI`` write answered less than one
       ``apb_clk`` cycle before the reset may still have stored its word,
       since no reset clears the weight memory.
   * - APB reset asserted during an access
     - If the APB side ends the access at or before the edge at which it
       enters reset (``apb_pready`` high there), the access ends normally.
       Otherwise the access is held until the APB side leaves reset and is
       then carried out again. A write to ``WDATA_HI`` can therefore store a
       word twice and advance ``WADDR`` by two.
   * - Access in the first cycle after the APB reset ends
     - Served normally, after the APB side has seen the engine's last answer
       end.

A request that the engine has not yet seen when it enters reset is never
carried out later: after a core reset the engine takes a new request only
after it has seen the request line low.

Where requests meet
-------------------

The engine computes a tile's layers from its tile buffers and from row and
column caches that earlier tiles wrote. The order of these internal reads and
writes is fixed by the scheduler and is not visible at the ports: every
cache write-back waits until the reads of the same rows and columns are done,
and each layer reads the values of the preceding tile. Configuration writes
never meet a running engine, because they are refused while ``BUSY`` is set.
Reads of ``STATUS`` while the engine runs return its value at a point during
the access. Writing ``CTRL`` and ``STATUS`` is always allowed; a write of 1 to
an error bit in the same engine cycle in which the error recurs leaves the bit
set.

Test ports
----------

In operation, ``test_mode`` and ``scan_en`` must be 0. After test mode, reset
both domains with ``test_mode`` at 0 before operation. With ``test_mode`` high
the reset inputs bypass their synchronizers. With ``scan_en`` high every
flip-flop but the synchronizers shifts along its scan chain, eight chains in
all, of which chain 0 holds the APB domain alone. The scan chains are stitched
in the layout; in the RTL, ``scan_out`` is constant 0.

Five-lane derivative
--------------------

The five-lane derivative, made for the SoC's 4K30 product, computes release
1.5's function with five pixel lanes instead of four. Its ports, their
budgets and its register map, ``HOLD`` and ``STATUS.HELD`` included, are
release 1.5's, and so is everything else that this document states at the
ports. Only the cycle counts in the table differ.

.. list-table:: Cycle counts of release 1.5 and of the five-lane derivative
   :header-rows: 1

   * - Item
     - Release 1.5
     - Five-lane derivative
   * - Cycles of ``core_clk`` a tile, through both layers, when neither
       stream stalls (see Throughput)
     - 9,216
     - 7,488
   * - Pixels of a group, for which the output FIFO must have room before
       the group starts (see Output stream)
     - 4
     - 5, and 1 for the last group of a tile (256 = 51 x 5 + 1)
   * - Output pixels produced while a tile's layer 2 runs
     - 4 every 72 cycles
     - 5 every 72 cycles

The output FIFO holds 16 pixels in both. With ``HOLD`` clear the derivative
runs at its own cycle counts above, so where section Tile hold compares cycle
counts with release 1.4, read the derivative's instead.
