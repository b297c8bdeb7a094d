Bael-NPU specification
======================

Bael-NPU runs the first two 3x3 convolution layers of the camera's denoising
network on one vertical stripe of a 3840 by 2160 frame. Eight engines stand
side by side, each on a stripe 480 pixels wide, and together they carry the
frame at 24 frames per second. Both layers have eight input and eight output
channels of signed 8-bit data. The engine is one flat hard block,
``bael_npu``, in ASAP7, with its core clock at 1.125 GHz (889 ps).

What you see at the ports and registers is defined in *Bael-NPU interface*,
which this specification cites by section and does not repeat. If the two
ever seem to disagree, the interface document decides.

Function
--------

The stripe is cut into tiles of 16 by 16 pixels, which arrive in raster
order, one tile row after another. The engine takes each tile through layer 1
and then layer 2 before it starts work on the next tile, so the layer-1
results never leave the block. A 3x3 layer needs a halo of neighbouring
pixels around the tile. The part of the halo above and to the left was seen
with earlier tiles, and the engine keeps it in row and column caches instead
of fetching or recomputing it. The input stream therefore carries only the
256 new pixels of each tile, and the output stream returns 256 layer-2 pixels
a tile.

The halo below and to the right belongs to tiles that have not arrived yet,
so each layer's results lie one pixel up and left of its input. The output
tile stands two pixels up and left of the input tile, as defined in
*Bael-NPU interface*, section Stripe geometry.

The engine is built from the units below, each one module under
``bael_npu``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Function
   * - ``npu_axis_in``
     - Input skid buffer, beat and tile counting, pairing of two pixels into
       one word, writes into the free tile buffer
   * - ``npu_tile_sched``
     - Tile, layer, group and slot counters, group start, write-back
       ordering
   * - ``npu_fetch``
     - Sample and weight addresses, memory port arbitration, read and
       transport registers
   * - ``npu_mac_array``, ``npu_mac``
     - ``LANES`` by 8 multiply-accumulate units, lane registers, weight
       chain, per-lane control bits
   * - ``npu_requant``
     - Holding registers, carry-save resolution and the requantizer
   * - ``npu_writeback``
     - Layer-1 results into the result buffer, cache write-back jobs
   * - ``npu_axis_out``
     - Output FIFO, credits, port and skid registers
   * - ``npu_apb``, ``npu_regs``
     - APB3 slave on ``apb_clk``, request handshake, configuration registers
       on ``core_clk``
   * - ``npu_sram_256x128``, ``npu_sram_256x64``, ``npu_rf_128x64``,
       ``npu_clock_gate``, ``npu_sync``, ``npu_reset_sync``
     - Wrappers of the memory macros, the clock gate cell and the
       synchronizers

Tile window and caches
----------------------

Each layer computes its 16 by 16 results from an 18 by 18 window. The window's
rows and columns run from -2 to 15 around the tile's own pixels, and it is
assembled from three sources.

.. list-table:: Window sources
   :header-rows: 1

   * - Window part
     - Layer 1 reads
     - Layer 2 reads
   * - Rows 0 to 15, columns 0 to 15
     - Tile buffer
     - Result buffer
   * - Rows -2 and -1, columns 0 to 15
     - Layer-1 row cache
     - Layer-2 row cache
   * - Columns -2 and -1, rows -2 to 15
     - Layer-1 half of the column cache
     - Layer-2 half of the column cache

Layer-1 result (r, c) of a tile is centred on input pixel (r - 1, c - 1), so
layer 1 covers rows and columns -1 to 14 of the input tile. Layer 2 is
centred one pixel further and covers -2 to 13.

.. list-table:: Memories
   :header-rows: 1
   :widths: 18 22 10 50

   * - Instance
     - Macro
     - Words used
     - Contents
   * - ``u_tb0``, ``u_tb1``
     - fakeram_256x128
     - 128
     - Layer-1 input tile, two horizontally adjacent pixels a word, used as a
       ping-pong pair
   * - ``u_l1r``
     - fakeram_256x128
     - 128
     - Layer-1 results of the tile, which are the layer-2 input
   * - ``u_rc1_0``, ``u_rc1_1``
     - fakeram_256x128
     - 256
     - Layer-1 input rows -2 and -1 across the stripe, eight words for each of
       up to 32 tile columns
   * - ``u_rc2_0``, ``u_rc2_1``
     - fakeram_256x128
     - 256
     - The same rows of the layer-2 input
   * - ``u_cc``
     - fakeregfile_128x64, one read and one write port
     - 72
     - Columns -2 and -1 of rows -2 to 15, one pixel a word, 36 words for
       each layer (layer 1 from word 0, layer 2 from word 64)
   * - ``u_wgt``
     - fakeram_256x64
     - 144
     - One word for each layer, tap and input channel, holding the weights
       of the eight output channels

The 256x128 and 256x64 macros have a single port. No macro has a write mask,
so every write is a whole word, and this is why the input stream and the
write-back pair pixels before they write. The macro models have typical
timing only. Sign-off therefore derates their delays by 10%, and every timing
figure that rests on them is an estimate. The simulation model of the register
file is the project's own, written from the macro's LEF and Liberty views,
because the ports of the kit's model do not match the macro.

Write-back jobs
~~~~~~~~~~~~~~~

After a layer has read its window, the tile's bottom rows and right columns
replace the halo for the tiles that follow. One write-back job for each layer
copies them in 52 steps.

.. list-table:: Steps of a write-back job
   :header-rows: 1

   * - Steps
     - Copied from
     - Copied to
   * - 0 to 3
     - Row cache, rows -2 and -1 at tile columns 14 and 15
     - Column cache, rows -2 and -1 (the corner)
   * - 4 to 19
     - Tile rows 14 and 15, eight words each
     - Row cache at the tile's column, row 14 into ``_0`` and row 15 into
       ``_1``
   * - 20 to 51
     - Tile columns 14 and 15 of rows 0 to 15
     - Column cache, rows 0 to 15

The corner is copied first because the row copies that follow overwrite it.
The layer-1 job reads the tile buffer and the layer-2 job reads the result
buffer.

Zero rules
~~~~~~~~~~

The caches are never cleared. Where the halo lies outside the stripe, the
engine uses zero instead, by these rules:

* In the first tile row of a frame, samples from the row cache are not read
  and count as zero. The corner copies of that tile row also write zero into
  the column cache, so no word of an earlier frame reaches the next tile's
  corner.
* In the first tile column of the stripe, samples from the column cache are
  not read and count as zero, whatever the edge bits.
* The pixels of padding tiles are written into the tile buffer as zero by the
  input stream.
* Layer-1 results outside the frame are written as zero by the requantizer,
  from the tile's flags, so that layer 2 and the caches see the frame's zero
  padding.

.. list-table:: Layer-1 results written as zero
   :header-rows: 1

   * - Tile
     - Result pixels
     - Frame position
   * - First tile row
     - Row 0
     - Row -1
   * - Padding tile row
     - Rows 1 to 15
     - Rows 16 x ``HEIGHT`` and below
   * - First tile column, with ``LEFT_EDGE``
     - Column 0
     - Column -1
   * - Last tile column, with ``RIGHT_EDGE``
     - Columns 1 to 15
     - Columns 16 x (``WIDTH`` - 1) and beyond

Padding tiles
~~~~~~~~~~~~~

The last tile row of every frame carries no frame pixels. The stripe DMA
sends it so that the last two output rows of the frame are produced, and the
engine treats it as padding. ``HEIGHT`` counts the frame's tile rows without
it, so a frame of 2160 rows has ``HEIGHT`` = 135 and 136 tile rows are sent.

The rightmost stripe of the frame receives a padding tile column on its right
for the same reason, with ``RIGHT_EDGE`` set. ``RIGHT_EDGE`` zeroes the input
of that column and the layer-1 results from its first pixel on. Without the
padding column, the frame's last two output columns, which fall in the output
tile of the column past the edge, would never be produced. The settings of
each stripe are listed in *Bael-NPU interface*, section Stripe geometry.

Lane schedule and read path
---------------------------

The MAC array computes a group of ``LANES`` output pixels at a time, each for
all eight output channels. Lane l of group g computes tile pixel
p = g x ``LANES`` + l in raster order. A group takes 72 slots, one a cycle.
It walks the taps k = 3 x ky + kx row first, and within each tap the input
channels c = 0 to 7, so slot s = 8k + c. A layer takes ceil(256 / ``LANES``)
groups. At five lanes the last group holds one pixel and at six lanes four,
and its idle lanes are masked.

The weight word of slot s is read in every slot, at the slot number in
layer 1 and at the slot number plus 72 in layer 2. It reaches lane 0 and then
passes from lane to lane through one register a lane, so lane l uses it l
cycles after lane 0. Lane l's pixel for tap k is read once, in slot 8k + l,
which in the lane's own time is the slot of input channel 0. The pixel stays
in the lane's pixel register for the eight slots of the tap and shifts down by
one byte a cycle, so the byte of the current input channel is always the
lowest and needs no select. Lane l therefore runs lane 0's instruction stream
l cycles later, with the right byte under every weight. At most one sample is
read in a cycle, in ``LANES`` of every eight slots.

Each lane carries its own control bits down the chain with the weight (valid,
first, last, layer and the group's lane count). A lane is active when its
valid bit is set and its index is below the lane count. The active bit is
registered in stage 5. Stage 6 registers a copy of the valid and first bits
for each MAC, eight a lane, and synthesis keeps the copies. The last bit
becomes the lane's done bit.

.. list-table:: Read path, in cycles after the address register
   :header-rows: 1
   :widths: 8 37 55

   * - Cycle
     - Register
     - Work
   * - 0
     - Address register of the macro, in ``npu_fetch``
     - Source and address from the slot's pixel and tap
   * - 1
     - Macro
     - Read
   * - 2
     - Read register beside the macro
     - 64-bit pixel selected from the 128-bit word
   * - 3
     - Transport register at the array edge
     - Sources merged, zero forced where the zero rules apply
   * - 4
     - Lane pixel register
     - Lowest byte Booth-recoded once for the lane
   * - 5
     - Partial-product registers in each MAC
     - Four partial products and their negate bits in carry-save form
   * - 6
     - Product register
     - 16-bit product resolved
   * - 7
     - Accumulator, two rows
     - Product added in carry-save form, or bias and product loaded

The scheduler's slot registers come one cycle before cycle 0. The weight
takes the same path, with lane l's weight register at cycle 4 + l. A sample
that the zero rules make zero is not read from its macro, and its transport
register loads zero.

MAC
---

Each MAC multiplies its lane's sample byte by its output channel's weight.
The sample byte is recoded once a lane into four radix-4 Booth digits, each
selecting zero, one or two times the weight with a sign. Every MAC selects
its four partial products from these digits, and stage 5 adds them with the
negate bits into carry-save form. Stage 6 resolves the 16-bit product and
registers the bias of the group's layer beside it.

The accumulator is kept in carry-save form, as a sum row and a carry row of 24
bits each, so that its loop holds a single full-adder row. When its lane's
valid bit is set, it computes ::

    if first:  sum <= bias,  carry <= product
    else:      sum, carry <= full-adder row of (sum, carry, product)

with bias and product sign-extended to 24 bits, and it holds otherwise. The
two rows add up, modulo 2**24, to the running total, and the requantizer
resolves them.

The bias is a 23-bit signed value, sign-extended to 24 bits. A product is at
most 128 x 128 = 16,384 in magnitude, so 72 products reach at most 1,179,648.
With the largest bias of 4,194,303 the sum reaches 5,373,951, and with the
most negative bias and 72 products of -128 x 127 it reaches -5,364,736. Both
lie inside the 24-bit range of -8,388,608 to 8,388,607, so the resolved
total never wraps. A 24-bit bias would not fit, because 0x7FFFFF plus 72
products of -128 x -128 wraps to a negative sum.

The accumulator holds by its enable, not by a clock gate, so the accumulator
loop and the stall that holds it are timed on one clock branch. A stall is
always a bubble between groups, carried down the pipeline as valid = 0, and
no combinational stall signal reaches the array.

In the cycle after a lane has added its last product, its done bit is set. At
the next edge the lane's eight accumulators move to its holding register
(8 x 2 x 24 bits), and at the same edge the accumulators load the bias and the
first product of the next group. Lanes finish one cycle apart, so the holding
registers load one lane a cycle.

Requantizer
-----------

The requantizer works through one channel a cycle. When lane 0 of a group is
done, it takes the group's descriptor (layer, first pixel, lane count and tile
flags) from a four-entry queue that the scheduler fills when the group starts.
It then steps through the ``LANES`` x 8 totals lane by lane, so a group drains
in at most 48 of the next group's 72 cycles.

.. list-table:: Requantizer stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - Carry-save pair selected from the holding registers, the channel's
       scale, shift and ReLU enable looked up, outside-frame and frame-start
       flags computed
   * - 2
     - Sum and carry rows added, then ReLU, which sets a negative total to
       zero when enabled
   * - 3
     - Two products of the 24-bit value, by the scale's low and high bytes
   * - 4
     - Exact 40-bit product
   * - 5
     - Arithmetic shift right, with the round bit (the first bit shifted out)
       and the sticky bit (any bit below it)
   * - 6
     - Rounding, saturation to -128..127, zero for layer-1 results outside
       the frame, byte collected into the pixel

The shift rounds to nearest, and an exact half goes to the even neighbour,
which gives a rounding error of zero mean (A. Marganitz, "Untersuchungen zur
Implementierung digitaler Filter auf FPGAs", section 3). In hardware the
shifted value is incremented when the round bit is set and either the sticky
bit or the lowest bit of the shifted value is set. With a shift of 0 nothing
is rounded. The exact arithmetic is given in *Bael-NPU interface*, section
Convolution.

When channel 7 of a pixel leaves stage 6, its eight bytes are registered as
one 64-bit pixel together with its index in the tile. Layer-1 pixels go to the
write-back and layer-2 pixels to the output FIFO.

Scheduler
---------

Group start
~~~~~~~~~~~

A group starts only when everything it reads is in place and its results have
room. The next group may start in the cycle after the previous group's last
slot, so a tile runs without gaps when nothing waits.

.. list-table:: Group start
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Starts when
   * - First group of a tile (layer 1)
     - ``RUN`` is set, the tile's buffer is full, and the previous tile's
       layer-1 write-back has finished
   * - Further layer-1 groups
     - At once
   * - Layer-2 group
     - The previous tile's layer-2 write-back has finished, every result row
       that the group reads is in the result buffer, and the output FIFO has
       a credit for each of the group's pixels

A layer-2 group whose last pixel lies in tile row r reads result rows up to
r, so it waits until r + 1 rows have been written.

Once started, a group runs its 72 slots without a bubble. A bubble inside a
tap would shift the lanes' read slots against their pixels, and the lanes
after it would multiply the previous tap's pixel. The scheduler therefore
asserts that every slot of a group follows the one before in the next cycle,
and the engine stalls only between groups.

Write-back order
~~~~~~~~~~~~~~~~

Each layer's write-back job starts nine cycles after slot 71 of the layer's
last group, at every lane count. Every read of the rows and columns that the
job overwrites is then done.

* The layer-1 job runs while the same tile computes layer 2. When it ends,
  the tile's buffer returns to the input stream.
* The layer-2 job runs as soon as layer 2 has read its window. That is the
  start of the next tile's layer 1 when that tile is ready, and an idle
  engine otherwise. It never waits for a next tile.
* Only one job runs at a time, which the scheduler asserts. A tile is
  finished when both of its jobs are.

The gap between the layer's last sample read and the job's start depends on
the lane count. With n lanes in the layer's last group (256 mod ``LANES``,
or ``LANES`` when that is zero), the last read is issued in slot 64 + n - 1
and its address is registered in slot 64 + n, so the job starts 16 - n
cycles after that address.

.. list-table:: Write-back gap by lane count
   :header-rows: 1

   * - ``LANES``
     - Lanes in the last group
     - Slot of the last read
     - Gap after its address (cycles)
   * - 1
     - 1
     - 64
     - 15
   * - 2
     - 2
     - 65
     - 14
   * - 3
     - 1
     - 64
     - 15
   * - 4
     - 4
     - 67
     - 12
   * - 5
     - 1
     - 64
     - 15
   * - 6
     - 4
     - 67
     - 12
   * - 7
     - 4
     - 67
     - 12
   * - 8, beyond the RTL's three-bit lane counts
     - 8
     - 71
     - 8

Eight lanes would give the least gap, but the RTL takes at most seven. The
gaps for one to seven lanes were also seen in simulation. The testbench's
``registers`` test (seed 4) was run once for each of these lane counts with
``LANES`` overridden, and each of the eight write-back jobs in a run started
at the gap of the table, on the RTL of commit e6ae6c4. The probe top that
overrode ``LANES`` and traced the jobs is not kept in the repository, so the
table stands on the derivation above. The gap for eight lanes is derived
only. Section Five-lane derivative traces the timing slot
by slot (Write-back window at five lanes).

From the last issue of layer 2 until its layer-2 job ends, layer-1 results
wait in a four-word queue and are not written into the result buffer. This
keeps the next tile's results from overwriting the rows and columns that the
job still has to copy. The write-back models (see the guide to the models)
found that a hold only while the job runs leaves a window while it is due
but not yet started. At the engine's timing the next tile's first results
come more than 80 cycles later, so the wider hold costs no cycle.

Decisions that the models settled:

* A stop discards only the buffers of tiles that have not started. The tile
  in flight keeps its buffer until its layer-1 job ends, so a frame that
  starts at once after a stop waits for that buffer.
* A tile whose last beat arrives in the cycle in which ``RUN`` clears is
  discarded.
* The first tile of a frame waits for the write-backs of the previous frame's
  last tile like any other tile.
* Reads forced to zero in the first tile row and column are ordered like real
  reads, and the corner copy in the first tile row writes zero.

Port ownership
~~~~~~~~~~~~~~

Each memory port has one owner in each phase of a tile, assigned by layer, so
a write-back never meets a sample read.

.. list-table:: Port owners
   :header-rows: 1

   * - Port
     - While a tile computes layer 1
     - While a tile computes layer 2
   * - Tile buffer of the tile
     - Samples
     - Layer-1 write-back reads
   * - Other tile buffer
     - Input stream
     - Input stream
   * - Result buffer
     - Layer-2 write-back of the previous tile, then this tile's results
     - Samples, and this tile's last layer-1 results in slots without a
       sample
   * - Layer-1 row caches
     - Samples
     - Layer-1 write-back
   * - Layer-2 row caches
     - Layer-2 write-back of the previous tile
     - Samples
   * - Column cache, read port
     - Samples, layer-1 half
     - Samples, layer-2 half
   * - Column cache, write port
     - Layer-2 write-back of the previous tile
     - Layer-1 write-back
   * - Weight memory
     - A read in every slot
     - A read in every slot

The column cache's two ports work on different halves in every phase, so one
address is never read and written in the same cycle. The weight memory is
written only while the engine is idle, and the fetch unit asserts that no
weight write meets a running group.

The fetch unit loads one address register for each 256x128 port and gives
the port to one user a cycle, in the order sample read, write-back read,
write-back write, result write, input write. Only the result write ever
yields, in layer-2 slots that read a sample and in cycles in which the
write-back reads the result buffer. The fetch unit asserts that no two users
meet on a port.

Output credits
~~~~~~~~~~~~~~

The output FIFO holds 16 pixels and starts with 16 credits. A layer-2 group
takes one credit for each of its pixels when it starts, and each pixel that
moves from the FIFO to a port register returns one. A group therefore
starts only when its pixels and those of every group in flight will fit, and
backpressure on ``m_axis_tready`` holds the engine between groups without
losing data.

``STATUS.BUSY`` is set while ``RUN`` is set, a tile is in progress, a
write-back is pending or running, a group is in the requantizer, or a pixel
has not yet left the output port.

Streams
-------

A two-entry skid buffer takes the input beats, so ``s_axis_tready`` comes
straight from a register. The engine counts beats, tile columns and tile rows
itself. Outside a frame it takes and drops beats until one with
``s_axis_tuser`` high, which becomes pixel 0 of tile 0 and latches
``GEOMETRY`` for the frame. Each even beat waits in a pairing register, and
each odd beat writes the pair as one word of the free tile buffer, so a tile
fills 128 words. The first beat of a tile stays in the skid buffer until a
tile buffer is free. Note that the skid buffer can therefore hold up to two
beats of a tile that has no buffer yet. After the 256th beat, the tile's
buffer, column and flags (first row, first column, padding row, left edge,
right edge, frame start) pass to the scheduler.

Layer-2 pixels enter the output FIFO with their markers (``m_axis_tlast`` on
pixel 255, ``m_axis_tuser`` on pixel 0 of a frame's first tile). They leave
through one port register, which drives ``m_axis_tdata`` directly, with a
skid register behind it. ``m_axis_tready`` reaches only the port register's
load enable, the skid register and the port's count, never the FIFO pointers
or the credits. The FIFO moves a word out whenever the port holds fewer than
two, from registered state alone.

Stop and restart
~~~~~~~~~~~~~~~~

Clearing ``RUN`` abandons the frame. The input stops at once. The skid buffer
and every tile buffer that holds a tile not yet started are emptied, a partly
received tile included, and the input position returns to the start of a
frame. A tile whose layer 1 has started still runs through both layers, its
256 pixels are delivered, and both of its write-backs finish.

After you set ``RUN`` again, the engine drops beats until a frame start, so
the stripe DMA must restart at a frame start. The caches need no clearing,
because the first tile row and column of the new frame read them as zero. A
core reset abandons the frame in the same way and also drops the tile in
progress. The outcomes at the ports are given in *Bael-NPU interface*,
sections Run and stop and Resets.

Registers
---------

The register map, field layout, reset values and refused accesses are given
in *Bael-NPU interface*, section Registers. This section describes how an
access reaches the registers.

The APB slave runs on ``apb_clk``. For each access it raises a request to the
core and holds the address, direction and write data stable until the answer
returns. The core sees the request through a two-flop synchronizer, captures
the access, carries it out in the next cycle and raises its acknowledge with
the read data and the error bit. The APB side sees the acknowledge through its
own two-flop synchronizer, ends the access with ``apb_pready`` and lowers the
request. The core lowers the acknowledge once it sees the request low, which
completes the four-phase handshake.

The core's captured address, direction and data, and its read-data and error
registers, have no reset and load only on a request. An access answered just
before a core reset therefore ends normally with the value read before the
reset.

The APB side also synchronizes the core's reset. While it sees the core in
reset, a new access ends with ``apb_pslverr`` after one wait state, and an
access still waiting for its answer is abandoned in the same way.

After a core reset the engine takes a request only after it has seen the
request line low. A request that was refused or abandoned while the core was
in reset can still read high for a few cycles after the reset ends, and it is
not carried out. The request synchronizer is not reset, so that it shows the
level of the line at all times. If the reset cleared it, the request that is
still high would appear afterwards as a new one.

The bias registers hold 23-bit signed values. A write whose bits 31:22 are not
all equal is refused with ``apb_pslverr`` and has no effect, and a read
returns the bias sign-extended to 32 bits. A bias that does not fit therefore
fails visibly instead of wrapping in the accumulator.

A weight word is staged in ``WDATA_LO`` and ``WDATA_HI``. In the cycle after a
``WDATA_HI`` write, the word is written into the weight memory at ``WADDR``,
and ``WADDR`` steps on. Configuration writes are refused while ``BUSY`` is
set, so weight writes reach the memory only while no group runs.

Resets
------

Each clock domain has its own reset, synchronized to its clock by two
flip-flops on assertion as well as on release. No register in the block has
an asynchronous reset, because the kit has no scan flip-flop with one. Logic
and ports therefore enter and leave reset on a clock edge.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 18 34 34

   * - Reset
     - Synchronizer
     - Clears
     - Keeps
   * - ``core_rst_n``
     - ``u_core_reset``, on ``core_clk``
     - The engine's control state and every configuration register. Both
       streams are abandoned, with the tile in progress.
     - The contents of every memory, the core's access capture and answer
       registers, and the request synchronizer. The APB side runs on.
   * - ``apb_rst_n``
     - ``u_apb_reset``, on ``apb_clk``
     - The APB slave's request, ready, error and read-data registers
     - The engine and its registers, which run on

Each synchronizer's second flip-flop feeds two registers at once: the
domain's logic reset and a port reset of small fanout. Both fall at the third
rising edge of the clock after the reset input falls. ``s_axis_tready`` and
``m_axis_tvalid`` are their registers ANDed with the core's port reset, and
``apb_pready`` is its register ANDed with the APB side's port reset. A port
thus closes at the edge at which its domain enters reset, and a transfer
taken at that edge is the last. The registers behind the port clear at the
following edge. The gating is an ordinary timed path from the port reset
register to the port and needs no maximum-delay exception. One port reset
register serves both streams, whose pins are 345 um apart on the north and
south edges, so one of the two paths crosses the die. Sign-off measured it
with 148.5 ps to spare on ``m_axis_tvalid`` at SS, the worse of the two. The APB side sees the core's logic reset register
itself, not the test-mode bypass select, so that the select needs no
glitch-free form. Every clock gate's enable includes its domain's
synchronized reset, so the registers behind the gates also see clock edges
in reset.

Minimum length
~~~~~~~~~~~~~~

*Bael-NPU interface*, section Resets, requires each reset to stay low for at
least three cycles of ``apb_clk`` plus three of ``core_clk``. The length
follows from what each reset must clear:

* Two edges of a domain's own clock carry the low level through its
  synchronizer, and a third loads the reset registers, so each reset needs
  three cycles of its own clock.
* A core reset must also be seen by the APB side, which samples the
  synchronized core reset on ``apb_clk``. Only then is a waiting access
  abandoned and its request lowered. If the APB side missed the reset, the
  request would stay high, the core would never see it low, and no later
  access would be taken. Three ``apb_clk`` cycles give that synchronizer at
  least two edges inside the pulse.
* The armed rule and the APB side's wait for the answer to fall need the
  other domain's clock too: with a slow core clock, 3 ``apb_clk`` cycles
  alone let an abandoned request be carried out after the reset. The sum of
  the two lengths held in simulations of the control path with core clock
  periods up to about 14 ns; slower core clocks are not covered.

In test mode (``test_mode`` high) the reset inputs bypass the synchronizers
and act on the registers directly.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Serves
   * - ``core_clk``
     - 889 ps
     - 10 ns
     - The engine, both streams, the memories and the configuration registers
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - The APB slave

The two clocks are asynchronous. Three signals cross between them, each
through a two-flop synchronizer: the request into the core, and the
acknowledge and the synchronized core reset into the APB side. The address,
data and answer buses that go with them are held stable while their
handshake signal is high, so they are captured only after they have settled.
The constraints bound each crossing wire to one core period and check no hold
on it. The clock uncertainties and the port budgets are the sign-off limits of
the block and are not repeated here.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the north edge and runs down the centre of the strip.
The macros get their clock early. Their clock pins see each edge at least
45 ps before the register leaves at the FF corner, which is about 80 ps at
SS. The macros need 50 ps of input hold, and the early clock, together with
the launching register's clock-to-output delay, covers it with the 8 ps hold
uncertainty. The advance is stated at FF because clock-tree delay shrinks at
the fast corner. An advance of 50 ps at SS is only about 29 ps at FF, which
leaves the 1,184 macro inputs between -1 and +6 ps of hold slack.

The early clock costs the macro input paths the same amount of setup time.
The longest of them, from a fetch address register to the farthest row
cache, needs about 300 ps, which leaves ample margin in the 889 ps cycle. The
read paths out of the macros gain the same amount.

Clock gates
~~~~~~~~~~~

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 30 40 30

   * - Gate
     - Registers
     - Open when
   * - ``u_regs.u_gate_setup``
     - ``GEOMETRY``, ``RELU``, ``WADDR``, ``WDATA_LO``, ``WDATA_HI``
     - One of them is written, or a weight word is stored
   * - ``u_regs.u_gate_tables``
     - Bias, scale and shift of the 16 output channels
     - A ``BIAS`` or ``QUANT`` register is written
   * - ``u_requant.g_hold[l].u_gate``
     - Holding register of lane l (384 bits)
     - Lane l is done
   * - ``u_requant.u_datapath_gate``
     - Requantizer stages 1 to 6
     - A group drains or the stages still hold one
   * - ``u_axis_in.u_pair_gate``
     - Input pairing register
     - An even beat is taken
   * - ``u_axis_out.u_storage_gate``
     - Output FIFO storage (16 x 66 bits)
     - A pixel is pushed

Every gate is also open during reset. Each is an ICG cell behind the
``npu_clock_gate`` wrapper, with its test enable on ``scan_en``. The MAC array
is not gated. Its accumulators hold by their enable, so the accumulator loop
and its stall share one ungated clock branch, and no gate's insertion delay or
enable timing enters the loop.

Modes and scan
--------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``apb_clk``
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - 889 ps
     - 10 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

The block has full scan. Every flip-flop except those of the synchronizers is
a scan flip-flop on one of eight chains. Chain 0 holds the APB domain alone,
and chains 1 to 7 hold the core domain. The synchronizer flip-flops
(``sync_meta`` and ``sync_q`` in ``npu_sync`` and ``npu_reset_sync``) stay off
the chains. The flip-flops are swapped for scan flip-flops after the
floorplan, and the chains are stitched by location after a first global
placement, so ``scan_out`` is 0 in the RTL. In test mode the reset inputs
bypass the reset synchronizers, which gives the tester direct control of
reset. Synchronous resets are used throughout because ASAP7 has no scan
flip-flop with an asynchronous reset. In release 1.4 the spare flops are scan
flip-flops on the core chains too (section Spare cells).

The layout's constraints leave ``scan_en`` free, and only the sign-off modes
hold it by case analysis. With ``scan_en`` held at 1, an ASAP7 clock gate
passes no edge in the timer, and the registers behind the gates would get no
shift-mode hold repair. ``scan_en`` changes only while the clocks stand still,
so its tree is bounded to one core period and its hold is not checked.

Floorplan
---------

The block is a rectangle 3.5 times as tall as it is wide, placed between
sibling engines to the east and west. Placement starts at 53% utilization,
counting standard cells and macros over the core area, which gives a core of
about 101 by 352 um (see Sizes and margins).

The macros stand in two columns against the west and east core edges. Each
macro has all its pins on one edge, and that edge faces the central channel,
so the west column is mirrored and the east column is not. The arrangement
follows the data flow from the input at the north edge, through the tile
buffers and the MAC array at mid-height, to the output at the south edge.

.. list-table:: Macro placement
   :header-rows: 1

   * - Position
     - West column (mirrored)
     - East column
   * - North end
     - ``u_rc1_0``
     - ``u_rc1_1``
   * - Middle
     - ``u_tb0``, ``u_tb1``
     - ``u_wgt``, ``u_cc``, ``u_l1r``
   * - South end
     - ``u_rc2_0``
     - ``u_rc2_1``

* The tile buffers, the result buffer and the weight memory are read in
  nearly every slot and feed the array, so they take the middle slots, level
  with the MAC array. The tile buffers are in the west column, on the side of
  the input stream's pins.
* The column cache is read by both layers and sits in the middle with them.
* The row caches are read for only two of the 18 window rows, and otherwise
  only by the write-backs, so they take the ends. The layer-1 pair is at the
  north end, where the input enters, and the layer-2 pair at the south end,
  towards the output. Each pair is split across the two columns.

A placement region holds the MAC array compact at mid-height in the central
channel. The other units have no region and are placed around it by the
placer, which puts the scheduler and the fetch unit south of the array and
most of the requantizer north of it. Regions that held the requantizer south
of the array and the output FIFO at the south pins made setup 300 to 480 ps
worse, because the scheduler's path to the FIFO credits then crosses the die.
The input path runs from the north pins to the tile buffers.

The west column carries four 256x128 macros, 4 x 84 = 336 um tall, and the
east column 3 x 84 + 42 + 33.6 = 327.6 um. Macros in a column either abut or
stand at least 14 um apart, because narrower rows between them get no tap
cells. In a column they stand 0.48 um apart instead, ten M4 tracks, with no
row between them: abutted, the lowest pin of the upper macro, 0.048 um above
its edge, cannot be reached within the M4 spacing to the macro below. With
one gap per macro the west column is 4 x 84.48 = 337.92 um tall and the east
column 329.52 um. Both columns are flush with the core's east and west
edges. The core at 53% utilization is 345.06 um tall, so the west column
fits with 7.14 um to spare. Should a smaller netlist give a core shorter than
the column, the flow raises the core to the column height, gaps included,
rather than moving a macro into the channel, where it would cover the pins of
its neighbour, and the utilization check then reports the lower utilization.

.. list-table:: Pins
   :header-rows: 1
   :widths: 20 25 45 10

   * - Edge
     - Interface
     - Ports
     - Count
   * - North, west part
     - Input stream
     - ``s_axis_*``
     - 68
   * - North, middle
     - Clocks, resets, test
     - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - 14
   * - North, east part
     - Control
     - ``apb_*``
     - 81
   * - South
     - Output stream
     - ``m_axis_*``
     - 68
   * - South
     - Scan outputs
     - ``scan_out[7:0]``
     - 8

No signal pin is on the east or west edge. The north edge carries 163 pins and
the south edge 76, well within the routing tracks of a 101 um edge.

Power grid and layers
---------------------

.. list-table:: Metal layers
   :header-rows: 1

   * - Layers
     - Power
     - Signals
   * - M1, M2
     - Standard-cell rails
     - Yes
   * - M3, M4
     - None
     - Yes
   * - M5, M6
     - Straps over the cells, and each macro's own straps
     - Yes
   * - M7
     - Straps that step up to the top grid
     - Yes
   * - M8, M9
     - Straps, with the block's supply pins on M9
     - No

Signals route on M1 to M7 only, and M8 and M9 carry power alone. Static IR
drop must stay within 3% of the supply on each rail. The analysis takes the
macros' power as 2.5 mW for each 256x128, 1.5 mW for the 256x64 and 1.2 mW
for the 128x64, 20.2 mW in all.

Power figures
~~~~~~~~~~~~~

The sign-off power run computes the block's power on the sustained workload
of the testbench at TT in the functional mode. The figures below come from
``make signoff`` at commit 3e47903.

.. list-table:: Power on the sustained workload, TT
   :header-rows: 1

   * - Part
     - Power (mW)
     - Source
   * - Standard cells
     - 21.9
     - Liberty, with the simulated activity and the extracted wires
   * - Macros, own views
     - 31.5
     - The macros' Liberty, mostly the internal power of their clock pins,
       which switch every cycle (3.0 mW for each 256x128 and the 256x64,
       6.1 mW for the 128x64, 0.13 mW of leakage in each)
   * - Macros, estimate
     - 20.2
     - This specification's estimate, which sign-off adds to each macro
   * - Block
     - 73.6
     -

Sign-off reports 51.7 mW as the macro power, the sum of the macros' own
Liberty figures and the estimate. The static-drop analysis counts both for
every macro too (5.67 mW for ``u_tb0``, 4.68 mW for ``u_wgt`` and 7.38 mW
for ``u_cc``, for example), so it loads the grid with 51.7 mW of macro power
where the estimate gives 20.2 mW. The drop figures are therefore pessimistic
by the 31.5 mW of the macros' own views. The macro figures themselves are
estimates, because the kit's memories are models without a layout of their
bit cells.

Synthesis maps to RVT and LVT cells. SLVT cells are allowed only in timing
repair, after the clock tree, and the project's own check keeps them at 25%
of the cells or fewer. The accumulator loop is the path most likely to need
them.

The block has one level. Flat timing across a hierarchy therefore does not
apply inside it, and its sign-off holds the drop from its M9 pins to the
cells within the whole 3%. In the chip the drop of the chip grid adds to the
block's, so the chip grid gets what the block leaves (*Bael-NPU
integration*, section Static drop).

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A 480-pixel stripe is 30 tiles wide. The stripe DMA adds one tile column on
each inner side of a stripe, and the rightmost stripe receives a padding
column on its right, so an engine handles at most 32 tile columns. A frame of
2160 rows is 135 tile rows plus the padding row, 136 in all. A frame
therefore has at most 32 x 136 = 4,352 tiles, and 24 frames a second make
104,448 tiles a second. At 1.125 GHz that leaves 10,771 cycles a tile.

One output pixel of one layer needs 9 taps x 8 input channels x 8 output
channels = 576 products. The array makes ``LANES`` x 8 products a cycle, so a
group takes 72 cycles and a tile takes 2 x ceil(256 / ``LANES``) x 72 cycles.
At four lanes that is 9,216 cycles, so a frame takes 40.1 M of its 46.9 M
cycles (86%). The figure of 72 / ``LANES`` cycles a pixel holds only where
``LANES`` divides 256, because the last group of a layer is partly masked
otherwise. Input and output each need 256 beats a tile and never limit the
rate.

Memory sizes
~~~~~~~~~~~~

The row cache keeps two rows of up to 32 x 16 = 512 pixels for each layer.
At two pixels a 128-bit word that is 256 words a row, so one 256x128 macro
serves each row of each layer, four in all. The column cache keeps two
columns of 18 rows, 36 pixels for each layer, in 72 of its 128 words. The
weight memory holds 2 layers x 9 taps x 8 input channels = 144 words of eight
8-bit weights. A tile buffer holds 256 pixels in 128 words.

Core area
~~~~~~~~~

The estimate before synthesis is about 8,000 um2 of standard cells at four
lanes. The macros take 7 x 16.72 x 84 + 16.72 x 42 + 8.36 x 33.6 = 10,815 um2.
At 53% utilization the core is (8,000 + 10,815) / 0.53 = 35,500 um2, which at
3.5 to 1 is about 101 by 352 um. Both macro columns fit that height (336 and
327.6 um), and the central channel is about 101 - 2 x 16.72 = 67.6 um wide
before halos. The cell area is recomputed from the first synthesis, and the
outline follows it.

Accumulator loop
~~~~~~~~~~~~~~~~

The accumulator loop runs from the two accumulator rows through one full-adder
row, the first select that loads the bias and product instead, and the hold
select of the enable, back to the rows. The carry propagation of the total is
outside the loop, in stage 2 of the requantizer. In the same cycle a MAC's
copy of the first bit and its copy of the valid bit each drive the selects of
48 register bits (one channel's two 24-bit rows), which is why they are
registered once for each MAC.

.. list-table:: Accumulator loop budget at SS
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 889
   * - Setup uncertainty
     - -27
   * - Left for the loop, setup included
     - 862
   * - Nominal delay that fits under the 5% late derate
     - about 820

The loop's own cells take a small part of that: a clock-to-output delay, one
full adder, two selects and a setup time. The rest covers the wires and the
fanout of the select copies, which depend on how closely placement keeps each
lane's control registers to its accumulators. The project's loop report
measures the loop's worst slack and the SLVT share of its cells at SS in both
modes, and the block is accepted only with that slack non-negative.

Size by lane count
~~~~~~~~~~~~~~~~~~

The first synthesis is made at four, five and six lanes. ``LANES`` is then set
to the count whose placed cell count is nearest 48,000. Placement adds hold
buffers at the macro pins (about 1,200), the clock trees and roughly 15% of
repair to the synthesized count. The locked ceiling is 96,000 cells.

The synthesized counts below come from ``make lanes`` on the RTL with
carry-save accumulators, with registers kept for the equivalence checks.
The estimate adds 15% and 1,200 hold buffers.

.. list-table:: Size by lane count
   :header-rows: 1

   * - ``LANES``
     - Synthesized cells
     - Estimated placed cells
     - Tile cycles
   * - 4
     - 43,992
     - 52,363
     - 9,216
   * - 5
     - 49,294
     - 58,535
     - 7,488
   * - 6
     - 55,369
     - 65,596
     - 6,192

``LANES`` is 4. Its estimate lies 4,363 cells from 48,000, against 10,535 at
five lanes. The first placement at four lanes held 46,825 standard cells
(taps excluded) before the clock trees and hold repair. A first placement at
five lanes, from an earlier netlist, held 53,562.

RTL freeze
----------

The RTL is frozen at commit 59d7ef7, after the first complete sign-off run of
the routed block. From then on a change to ``rtl/`` needs a reason from a
report, a review or a failing test, and its commit message gives that reason.
The testbench, the models and the layout scripts are not frozen.

Release 1.0 is commit 7261b0f. Since then its RTL and testbench are locked,
and later changes of function are made as ECOs on its layout. Release 1.1 is
release 1.0 with one functional ECO, ``symmetric_saturation``, which
saturates every requantizer result to -127..127 (*Bael-NPU interface*,
section Convolution). Release 1.2 is release 1.1's RTL laid out again at
1.25 GHz (section Speed grade at 1.25 GHz) and changes no RTL. Release 1.3
is release 1.1's RTL laid out again at its own clock with less standard-cell
power (section Low-power implementation) and changes no RTL either.

ECO stage
---------

The layout flow ends with a routed timing ECO between routing and finish.
Routing (``8_1_route``) stops after detailed routing and extraction. The ECO
stage (``flow/eco.tcl``, ``8_2_eco``) times the routed block at ss and ff,
raises the hold uncertainty of the registers that capture the APB and scan
inputs to 25 ps for its own repair, repairs setup, hold and limits on the
extracted wires with 5 ps of hold margin, and routes what it changed. Its
report, ``build/flow/reports/eco.rpt``, lists the cells added, removed and
resized, the nets rerouted and the slack before and after.

A change asked for as an ECO leaves ``rtl/``, ``tb/`` and the release's
stages as they are, so that make still rebuilds the released database. Its
RTL, testbench and model changes are patches in ``eco/NAME/``, which make
applies to copies under ``build/eco/NAME/src/`` (``make eco-sources``), and
the patched RTL is synthesized again with the release's script
(``make eco-synth``). The layout change is a change list,
``eco/NAME/changes.tcl``, derived from that netlist by
``scripts/derive_change_list.py``. ``make eco-run ECO=NAME`` runs it on the
release's finished database in the functional ECO stage
(``flow/eco_change.tcl``, ``10_eco_change``), which takes out the fill, runs
the change list between the two calls of incremental global routing, locks
every start cell while the new cells are legalized, repairs slew and sizes
the new cells for setup on placement estimates while every start cell is
held by dont_touch, and routes the nets whose wires the change list
destroyed. The finish stage (``11_finish``) then
fills the rows again. The stage's report, ``build/eco/NAME/reports/eco_change.rpt``,
lists the cells added, removed, resized and moved, the nets rerouted and the
slack before and after at ss and ff. With an empty change list the two
stages rebuild the release's finished DEF byte for byte. Every ECO has a
sign-off configuration of its own, ``signoff/bael_npu_NAME.toml``, with the
same limits, a ``[frozen]`` table and goals on the frozen figures.

Speed grade at 1.25 GHz
-----------------------

Release 1.2 is a faster grade of release 1.1 for the SoC's faster product. It
implements release 1.1's RTL and testbench again at a core period of 800 ps
(1.25 GHz), in release 1.0's outline and with its pins and macros, so that it
drops into the same slot between its sibling engines. Its RTL is release
1.1's sources as ``make eco-sources`` writes them, and no RTL changes. Its
limits are release 1.1's with the functional core period at 800 ps and the
SRAM power estimates scaled by 889/800 and rounded up (2.78 mW for each
256x128, 1.67 mW for the 256x64 and 1.34 mW for the 128x64). The scan shift
mode, the APB clock, the uncertainties, the I/O delays and every other limit
are unchanged. The grade's sign-off configuration is
``signoff/bael_npu_1250mhz.toml``, and it builds in ``build/bael_npu_1250mhz/``
(``make grade-finish``, ``make grade-views``, ``make grade-checks``). The
grade changes none of the released stages, constraints or settings, which
still rebuild release 1.0 and release 1.1 byte for byte.

Budget
~~~~~~

The budget is taken from release 1.1's signed-off database by path class,
with the requantizer's last stage, whose saturation logic changed in release
1.1, as a class of its own. The worst setup slack of each class at SS in the
functional mode comes from ``make timing-paths`` on release 1.1's sign-off
run. Every core-clock budget is absolute or one core period, so each of these
classes loses 89 ps at 800 ps. The APB classes keep their slack, because the
APB clock and its budgets do not change.

.. list-table:: Setup budget at SS, functional mode (ps)
   :header-rows: 1

   * - Path class
     - Release 1.1 at 889 ps
     - At 800 ps
     - Measure in the grade
   * - Output stream in (``m_axis_tready``)
     - +63.9
     - -25.1
     - Repair margin, padding on short branches, clock balance
   * - Input stream in (``s_axis_t*``)
     - +81.2
     - -7.8
     - Repair margin, clock balance
   * - Requantizer, last stage
     - +82.4
     - -6.6
     - Synthesis at 800 ps, repair margin
   * - MAC product sums
     - +86.3
     - -2.7
     - Synthesis at 800 ps
   * - Requantizer, before the last stage
     - +87.0
     - -2.0
     - Synthesis at 800 ps
   * - Other core registers
     - +116.3
     - +27.3
     -
   * - Output stream out (``m_axis_t*``)
     - +134.6
     - +45.6
     -
   * - Clock-gate enables
     - +150.8
     - +61.8
     -
   * - Macro input pins
     - +155.9
     - +66.9
     -
   * - Accumulator loop
     - +195.0
     - +106.0
     - No SLVT planned

Five classes fall short at 800 ps, by 2 to 25 ps. The stream input paths
count from the reference register's late clock arrival, about 50 ps after
their capture registers' early arrival, and about 33 ps of that gap is the
5% derate on the part of the tree that the two do not share. Balancing the
two arrivals can therefore recover at most about 15 ps, and the budget takes
no more from it. The rest must come from synthesis at the grade's period and
from repair with a margin.

Constraints and synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis and every layout stage read the flow constraints, so the grade has
its own: ``constraints/bael_npu_1250mhz_flow.sdc``,
``constraints/bael_npu_1250mhz_func.sdc`` and
``constraints/bael_npu_1250mhz_interfaces.sdc``. They are the release's with
the core period and every bound of one core period at 800 ps (the crossings,
the reset inputs and scan enable). The shift mode keeps the release's file.
Each stage's log states the period that it timed (``flow: timed at a
core_clk period of 800 ps from constraints/bael_npu_1250mhz_flow.sdc``).

Synthesis uses the release's script at the grade's period, so the adders and
the requantizer are built for 800 ps. It maps to RVT and LVT only, keeps
every register under its RTL name, and keeps the clock gates of the RTL, and
the layout swaps the same flops for scan flops and stitches the same eight
chains. The netlist must stay within the cell ceiling of 96,000.

Floorplan
~~~~~~~~~

The release derives the outline from the synthesized cell area at 53%, and
about 1.6% more cell area would move the core up one width step to
100.224 x 350.73 um (35,152 um2), over the outline goal and off the pins. The
grade therefore sets release 1.0's core (95.472 x 345.060 um, die
99.792 x 349.380 um) in ``flow/settings_1250mhz.tcl``, and places every pin
where release 1.0's floorplan has it. The floorplan log reports the
utilization that the grade reaches. Macro placement and orientation, the
power grid, the placement region of the MAC array and the scan structure are
the release's, and the grade's abstract must equal release 1.0's
(``make grade-views`` fails otherwise).

Threshold voltages
~~~~~~~~~~~~~~~~~~

.. list-table:: Vt plan
   :header-rows: 1

   * - Step
     - Flavours
     - Where
   * - Synthesis
     - RVT, LVT
     - Every unit
   * - Repair after the clock tree and on routes
     - RVT, LVT, SLVT
     - Paths with less than 15 ps of setup slack at SS, in any unit
   * - Flops that drive a direct scan link
     - RVT, LVT
     - Swapped back from SLVT after each setup repair

Every setup repair of the grade aims 15 ps beyond zero slack, because the
flow's extraction and sign-off differ by a few ps, in either direction from
class to class. SLVT is budgeted at 10% of the cells at most, which keeps 15
points of the 25% cap in reserve. The accumulator loop keeps about 106 ps at
800 ps without SLVT, so none is planned on it, and its report gives its SLVT
share as for release 1.0. An SLVT scan flop would cut about 3.7 ps from the
thinnest hold paths, the direct scan links, so the flow swaps every SLVT flop
whose output drives a scan input back to LVT before hold is repaired.

Hold
~~~~

Hold is met at FF in both modes with the same 8 ps uncertainty. Every
internal class must keep at least 6 ps, the movement of a flat chip run, and
every input-port class at least 17 ps, the 6 ps of a flat run and up to 11 ps
of clock arrival with the chip's drive at the clock pins (see *Bael-NPU
integration*). The routed repair raises the hold uncertainty to 25 ps at the
registers that capture a port class that would otherwise fall under 17 ps.
In release 1.0 those were the APB and scan inputs, and in the grade they are
the same, because the stream inputs keep 18.1 and 22.9 ps without it.

Hold padding belongs on the short branches of a port rather than on the
trunk that its setup paths share. The grade's routed repair put one pad on
the trunk of ``m_axis_tready``, 27 ps at SS on its worst setup path. A
trial that held both trunk nets of ``m_axis_tready`` and ``s_axis_tvalid``
free of padding moved the pads onto the next shared net and the registers'
data pins, and lost 7 ps, so the grade keeps the repair's placement (see the
grade's run record). Only the RTL change named there would free these paths
of padding.

Power
~~~~~

Power is reported at 1.25 GHz on the sustained workload at TT and split as
for release 1.0. Static IR drop is reported per rail with the scaled SRAM
estimates.

Low-power implementation
------------------------

Release 1.3 is release 1.1 laid out again with a tenth less standard-cell
power at the same clock, in the same slot, for the SoC's power budget of its
eight engines. It builds release 1.1's sources (the released ``rtl/`` with
the ``symmetric_saturation`` patch, as ``make eco-sources`` writes them),
with release 1.1's testbench and sustained workload and the released
constraint files (functional, shift, interfaces and the flow's), unchanged.
The RTL does not change. Its limits are the release's with one more goal,
``cell_power_mw = power_mw - macro_power_mw`` at most 19.7 mW: release 1.1's
21.95 mW less a tenth. Its sign-off configuration is
``signoff/bael_npu_low_power.toml``, its settings over the release's are
``flow/settings_low_power.tcl``, and it builds in ``build/bael_npu_low_power/``
(``make low-power-finish``, ``make low-power-views``, ``make low-power-checks``).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The split comes from a sign-off run of release 1.1's configuration with
``--only power,ir`` on its finished layout, rebuilt at commit 309e0b8 (DEF
SHA-256 a9234675…, sustained workload, TT, 188,516 core cycles), summed
by ``scripts/power_split.py`` from the run's report and instance table with
the nine macros left out. Sign-off gives 73.641 mW in all and 51.687 mW of
macro power (the macros' own Liberty, 31.5 mW, and this specification's
estimates, 20.2 mW), so the standard cells take 21.954 mW. Its three groups,
clock 4.940, sequential 12.744 and combinational 4.270 mW, add up to that
figure and each holds its cells' leakage. Sign-off's leakage figure,
1.190 mW, also holds the macros' (1.160 mW); the standard cells leak only
0.030 mW at TT.

.. list-table:: Standard-cell power of release 1.1 by role, TT (mW)
   :header-rows: 1

   * - Role
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock tree buffers (tree, macro spine and branches)
     - 375
     - 1.582
     - 3.296
     - 0.002
     - 4.879
   * - Root delays
     - 3
     - 0.038
     - 0.015
     - 0.000
     - 0.053
   * - Clock gates
     - 9
     - 0.006
     - 0.001
     - 0.000
     - 0.007
   * - Registers
     - 11,440
     - 11.567
     - 1.172
     - 0.005
     - 12.744
   * - Hold buffers
     - 2,385
     - 0.076
     - 0.025
     - 0.000
     - 0.102
   * - Repair and port buffers
     - 3,840
     - 0.079
     - 0.630
     - 0.013
     - 0.722
   * - Logic
     - 32,089
     - 1.223
     - 2.214
     - 0.009
     - 3.447
   * - Standard cells
     - 50,141
     - 14.572
     - 7.352
     - 0.030
     - 21.954

.. list-table:: Standard-cell power of release 1.1 by unit, TT (mW)
   :header-rows: 1

   * - Unit
     - Clock tree
     - Registers
     - Logic
     - Repair and hold
     - Total
   * - ``u_mac_array``
     - 2.458
     - 8.040
     - 2.930
     - 0.389
     - 13.817
   * - ``u_fetch``
     - 0.920
     - 2.170
     - 0.138
     - 0.279
     - 3.507
   * - ``u_writeback``
     - 0.485
     - 1.118
     - 0.004
     - 0.006
     - 1.612
   * - ``u_requant``
     - 0.298
     - 0.661
     - 0.342
     - 0.105
     - 1.464 (with 0.057 of root delays and gates)
   * - Other units and the macro branches
     - 0.821
     - 0.755
     - 0.033
     - 0.045
     - 1.554

A cell that the flow added takes the unit that most of the cells it drives
belong to. The registers are 58% of the standard-cell power, and almost all
of it is the internal power of their clock pins: 7,537 of the 11,440
registers take over 1 uW each (11.2 mW together), which only a clock that
runs in nearly every cycle gives. Those that hold their data, such as the
write-back registers, take about 1.3 uW each from the clock alone, about
9 mW for all of them, and their clock pins add about 1.8 mW of switching
to the tree's leaves. Liberty's internal energy of
the scan flop's clock pin changes by under 1% between 20 and 80 ps of clock
slew. That 11 mW moves only with the register's clock, that is with clock
gates. 3,528 of the ungated registers change in under 2% of the
workload's cycles and take 4.6 mW: the bias registers of the MACs (736,
0.96 mW), the write-back queue (540, 0.71 mW), the fetch unit's read
registers (341, 0.44 mW) and the memory read and write data registers of
fetch and write-back.

Most of these load by an enable that the RTL already writes. Outside the
RTL's own clock gates, 2,289 registers load only under an enable: the
write-back queue and its even-pixel register, the fetch unit's read, cache
read, weight read and memory address and data registers, the output skid
and port registers, the requantizer's queue and result registers, and small
sets in the scheduler and the input stream. In run 20 of the run record
they take 3.05 mW, clock pin and data together. Synthesis can turn such an
enable into a clock gate without a change to the RTL. The MACs' bias
registers load in every cycle and have no enable, so they need the RTL
change below.

What the layout can move is the rest: the clock tree's buffers, wires and
buffer inputs (about 3.1 mW), the data wires and pins that the registers,
logic and repair buffers drive (about 4.0 mW), the logic's internal power
(1.2 mW) and the hold buffers (0.1 mW).

Budget
~~~~~~

The goal needs at least 21.954 - 19.7 = 2.254 mW, and the plan keeps a
reserve of 0.25 mW for the difference between layouts of the same settings,
2.5 mW in all. Each measure's saving below is taken from the split.

.. list-table:: Savings budget, standard cells at TT (mW)
   :header-rows: 1

   * - Measure
     - Part of the split it acts on
     - Expected saving
   * - Registers lined up along their clock: placement and every later
       repair price power at 1% of area for 1% of power
     - Clock wire (about 1.2) and leaf buffers
     - 0.4
   * - Clock tree of RVT buffers whose leaves aim at 100 ps at SS (about
       51 ps at TT in a trial, under sign-off's 60 ps), so that smaller
       buffers drive the register clusters; the tree's own delay then
       gives most of the macro lead, and at most one root delay is added
     - Buffer internal power (1.6) and inputs; root delays (0.05)
     - 0.3
   * - Cells placed closer: placement density 0.80 against 0.60
     - Data wires (about 2.4) and clock leaf wires
     - 0.4
   * - Leaf clusters of up to 64 registers within 60 um
     - Leaf buffers and the tree above them
     - 0.1
   * - Repair buffers: fewer on shorter wires
     - Their internal power (0.08) and inputs
     - 0.05
   * - Downsizing on paths with spare setup slack (power recovery after
       setup repair, or slack spent on area and power)
     - Logic internal power (1.2) and pins
     - 0.1
   * - Threshold swaps
     - Leakage of the cells (0.03) and 3 to 5% of a cell's internal power
     - 0.0
   * - Cheaper hold padding (scan links by chain order, pads on the least
       active branch)
     - Hold buffers (0.10)
     - 0.0
   * - Clock gates from synthesis over the 2,289 registers that load by an
       enable outside the RTL's gates (4 to 32 bits a gate, none over the
       accumulators)
     - Those registers' clock pins and leaf wires (3.05)
     - 2.0
   * - Sum
     -
     - 3.35

The measures that the layout alone can take add up to about 1.35 mW, which
would leave about 20.6 mW, 0.9 mW over the goal, so the budget closes only
with the registers' clock. The gates from synthesis are expected to save
2.0 mW of the 3.05 mW that their registers take: the read registers load in
about one sample of eight and a queue entry in one result pair of four, and
the gates and the deeper leaves take some back. The hold buffers take only
0.10 mW, so cheaper padding is not a measure, and the stream ports' hold
margin below costs little.

The gates from synthesis keep the architecture's clocking. Their test
enable is ``scan_en``, as for the RTL's gates: synthesis ties it low and the
scan swap connects it, so every register still shifts. The accumulators
keep their enable, so the loop and its stall share one clock branch. No
register behind an RTL gate gets a second one, and the APB side and the
configuration registers keep their enables, so the crossings stay as
released. A
register with a synchronous reset loads in reset, so its gate opens in
reset. The equivalence proof takes the gates as enables.

The RTL change that remains is clock gates, behind the ``npu_clock_gate``
wrapper, over the MACs' bias registers, which hold their value in nearly
every cycle (736 registers, 0.96 mW). That change is not made in this
implementation.

What recovery must keep
~~~~~~~~~~~~~~~~~~~~~~~

- Every setup class at least 15 ps from zero at SS in the functional mode at
  sign-off, so every setup repair aims 15 ps beyond zero.
- Every hold class at its allowance at FF: ports at least 17 ps, internal
  classes at least 6 ps. The routed repair's 25 ps hold margin at the
  registers that capture the APB and scan inputs is extended to ``s_axis_t*``
  and ``m_axis_tready``, because release 1.2 showed a fresh layout of the
  same RTL dropping the input stream from 23.7 to 18.1 ps with nothing aimed
  at it.
- The accumulator loop's slack non-negative in both modes.
- The clock tree's targets: every macro clock leads the registers by at
  least 45 ps at FF, the port registers stay within 5% of the period or
  30 ps of the mean arrival, and the clock slew at register pins at most
  60 ps at TT.
- SLVT within the 25% cap.

Floorplan
~~~~~~~~~

The outline, macro placement and orientation, pin positions, power grid,
placement region and scan structure are release 1.0's: the implementation
sets release 1.0's core (95.472 x 345.060 um) and places every pin where
release 1.0's floorplan has it, and its LEF must equal release 1.0's
(``make low-power-views`` fails otherwise). The MAC array takes 13.8 of the
21.95 mW, so a region sized for 60% of its cells' area rather than 45% was
tried; it saved 0.10 mW of logic power and cost as much in the clock tree
and repair buffers (run record), so the region stays as it is.

Implementation and result
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis gates the registers that load by an enable outside the RTL's
gates, as the budget above describes: 92 ICGs for 2,289 register bits, each
for 4 to 32 bits, with their test enables moved to ``scan_en`` by the scan
swap. The make call of the low-power implementation asks for them, and the
released syntheses are unchanged. ``flow/settings_low_power.tcl`` holds the
layout measures that the runs kept:

- Placement at a density of 0.76 (0.60 in the release), with 1% of power
  worth 1% of area in placement and in every later repair, which lines
  registers up along their clock. At 0.80 the gated netlist overflowed
  global routing by a track in the fetch unit.
- A register tree of RVT buffers whose leaves aim at 100 ps of slew at SS
  within a bound of 125 ps, in clusters of up to 64 registers within 60 um.
  The clock-tree stage adds one root delay for the macro lead (52.6 ps at
  FF at finish).
- Every setup repair aims 15 ps beyond zero slack, and every repair of
  limits keeps 10% of the slew limit in hand, because the power-priced
  repair left small drivers on long nets that sign-off read over the limit.
- The routed repair's 25 ps port hold margin covers the stream inputs and
  ``m_axis_tready`` as well as the APB and scan inputs.

Power recovery after setup repair, spending setup slack on area and power,
a higher weight of power, density 0.85 and 0.90 and a denser MAC array
region were tried and not kept (run record *Low-power implementation*).

The layout (run 24 of that record) takes 18.369 mW of standard-cell power
on the sustained workload at TT, 3.585 mW (16.3%) under release 1.1's
21.954 mW and 1.331 mW under the goal of 19.7 mW. The registers fell from
12.74 to 10.06 mW, the clock tree from 4.93 to 4.01 mW, and the repair
buffers and logic by 0.26 mW, while the gates and hold buffers took
0.28 mW more. Every setup class keeps at least 53.4 ps at SS and every
hold class its allowance at FF (scan links 10.6 ps, ports 31.9 ps).

The gated netlist fills release 1.0's outline to 52.1% at the floorplan,
against the 53% that sized that outline from release 1.0's own netlist
(52.9%). The outline and pins stay release 1.0's, as this implementation
requires, so its starting utilization is not held to 53%. The floorplan
check holds the outline to release 1.0's floorplan instead.

Spare cells
-----------

Release 1.4 is release 1.3 laid out again with groups of spare cells, so
that the next change to the function can be made in metal alone: wires and
vias on M1 to M7, with every cell, tap and fill cell where it is. M8 and M9
carry power and do not change. Release 1.4 builds release 1.3's sources,
testbench and sustained workload, the released constraint files unchanged,
release 1.3's synthesis with clock gates and release 1.3's settings, in
release 1.0's outline and with its pins, macros, power grid, placement
region and scan structure. Its LEF must equal release 1.0's, and the RTL
does not change. Its limits are release 1.3's, the standard-cell power goal
of 19.7 mW included. Its sign-off configuration is
``signoff/bael_npu_spare_cells.toml``, its settings over release 1.3's are
``flow/settings_spare_cells.tcl``, and it builds in
``build/bael_npu_spare_cells/`` (``make spare-cells-finish``,
``make spare-cells-views``, ``make spare-cells-checks``).

The figures of the two worked cases below come from
``scripts/spare_case.py`` (``make spare-case``), which maps release 1.1's
change list onto the spare functions and times the mapped paths from the
kit's SS Liberty and the platform's M2 and M3 wire estimates (41.3 ohm and
0.169 fF a micron).

Spare-cell mix
~~~~~~~~~~~~~~

Every group holds the base cells, one scan flop and its two tie cells.
Groups on alternate grid points and at the grid's four corners also hold a
clock gate. Groups whose tile
is at least a quarter requantizer or scheduler logic after global placement
are datapath groups: they hold the datapath cells as well, and all their
logic is LVT.

.. list-table:: Cells of a group
   :header-rows: 1

   * - Part
     - Cells
     - Vt
     - Area
   * - Base
     - INVx1 2, NAND2x1 2, NOR2x1 2, NAND3x1, NOR3x1, AOI21x1, OAI21x1,
       AO21x1, AOI22x1, OAI22x1, XOR2x1, XNOR2x1, BUFx2 2
     - RVT (LVT in datapath groups)
     - 1.82 um2
   * - Flop and ties
     - SDFHx1, TIEHIx1, TIELOx1
     - RVT
     - 0.50 um2
   * - Clock gate, alternate and corner groups
     - ICGx1
     - RVT
     - 0.26 um2
   * - Datapath cells, datapath groups
     - AO21x1 2, OR3x1 2, AND2x2, OR2x2, AND3x1
     - LVT
     - 0.61 um2

The mix is derived from the changes that this block is likely to need.
Control changes in the scheduler and the configuration registers need
NAND, NOR and AOI gates, inverters, a flop and sometimes a clock gate.
Datapath changes in the requantizer, like release 1.1's saturation change,
are wide ORs and AND-ORs about ten levels deep, which the datapath cells
carry in one level where a NAND-NOR mix needs two to four.

Datapath case
~~~~~~~~~~~~~

Release 1.1's change list has 36 cells, 11 levels deep near the
requantizer's last stage: 7 AO21, 6 OR5, 5 INV, 3 OR3, 3 AND2, 2 OR2, and
one each of AND3, AND5, OR4, AO32, AO221, OA21, OAI21, NAND2, XOR2 and
XNOR2. Mapped onto the spare functions it becomes:

.. list-table:: Release 1.1's change on spare cells, SS, reach 20 um
   :header-rows: 1

   * - Mix
     - Gates
     - Levels
     - Groups drawn on
     - Longest path
   * - NAND2, NOR2, AOI and INV only, RVT
     - 99
     - 22
     - 16
     - 613 ps
   * - Planned mix, RVT
     - 50
     - 14
     - 8
     - 494 ps
   * - Planned mix, datapath groups in LVT
     - 50
     - 14
     - 8
     - 372 ps

The planned mix halves the gates and takes the path from 22 to 14 levels
and from 613 to 372 ps, with OR5 as two OR3 and AND5, AO32 and AO221 as two
levels each. The eight groups that it draws on are set by its 16 OR3. It is
still not a change that metal alone can make on this class: the class has
137.4 ps of slack at SS in release 1.3, and release 1.1's cone itself stood
at -91.1 ps as placed and closed only after 20 of its cells were resized,
18 of them to another threshold, which a metal-only change cannot do. A
change of that depth needs new base layers. The figures count the mapped
path in series with the class's worst path; a change that replaces logic
gives that logic's delay back.

Control case
~~~~~~~~~~~~

One new configuration bit in the core domain, at the free address 0x018,
reset to 0, which holds back the start of new tiles when set. It is loaded
from the held write data ``data_q[0]`` of the configuration registers under
the existing synchronized request, so it adds no crossing: an APB-domain
flop read by the scheduler would be a new, unsynchronized one. The spare
flop has no enable and no reset, so its D takes a hold multiplexer and the
reset.

.. list-table:: Control change on spare cells
   :header-rows: 1

   * - Part
     - Gates
   * - Decode of ``address_q == 0x018``
     - NOR3 2, NOR2 3, NAND3 2 (3 levels)
   * - The address into ``mapped``, so that the access is not refused
     - NOR2, INV
   * - Load enable, ``store & select``
     - NAND2, INV
   * - Hold and reset into the flop's D
     - NOR2 2, AOI21, INV
   * - Read-back into ``read_value[0]``
     - INV, AO21
   * - Gate on the scheduler's ``tile_ready``
     - NAND2, INV

The register side takes 17 gates and the flop from three base groups (set
by its six NOR2), 8 levels from ``address_q`` to the flop, about 262 ps at
SS in RVT on a path of its own with a full period. Three parts stand in
series with existing paths of the class of other core logic (+77.1 ps):
the ``mapped`` term (two levels), the read-back (one) and the scheduler's
gate (two). One RVT level with its wires fits that class at the planned
reach, so the two-level parts fit only on paths with more slack than the
class's worst; the run record gives those paths' slack.

Count, pitch and reach
~~~~~~~~~~~~~~~~~~~~~~

A change adds two wires of up to the reach: from the existing logic to the
group and back. At SS, an RVT level costs about 33 ps (NAND2x1 25 ps,
AO21x1 41 ps) and an LVT level 25 ps, and the two wires cost 20 ps at a
reach of 15 um, 27 ps at 20 um and 34 ps at 25 um on an RVT level (23 ps
at 20 um on an LVT level). The
reach is set so that one RVT level with its wires fits the class of other
core logic with the 15 ps margin: 77.1 - 15 - 33 = 29 ps for the wires,
so the reach is 20 um.

.. list-table:: Largest change by class, reach 20 um, 15 ps kept
   :header-rows: 1

   * - Path class
     - Slack at SS
     - RVT levels
     - LVT levels
   * - Input stream in, ``m_axis_tready``
     - +53.4, +54.1
     - 0
     - 0
   * - Other core logic
     - +77.1
     - 1
     - 1
   * - MAC product sums
     - +86.9
     - 1
     - 1
   * - Requantizer, before the last stage
     - +97.6
     - 1
     - 2
   * - Clock-gate enables
     - +105.4
     - 1
     - 2
   * - Requantizer, last stage
     - +137.4
     - 2
     - 3
   * - Output stream out
     - +162.8
     - 3
     - 5
   * - Macro input pins
     - +170.1
     - 3
     - 5

The stream inputs have no room for a spare level in series, so a change
there must use slack that the change itself frees.

A grid of 4 columns over the 57.7 um channel and 21 rows over the 345.1 um
core gives tiles of 14.43 by 16.43 um, and every cell lies within about
7.2 + 8.2 um of its tile's centre, plus the group's offset to the nearest
free span between straps (up to 2.7 um), so within 20 um of a group: 84
groups. Rows also run past the channel beside the register file ``u_cc``,
which is half as wide as its column (8.4 um over 33.6 um), and above and
below each macro column (2.5 to 7 um of rows across the column's width).
Cells there would lie up to 23.3 um from the grid's groups, so each of these
five pockets gets a group of its own with a clock gate: 89 groups in all. The clock gates, in every
other group, are held to 25 um: a point of a tile without a gate lies within
one tile width of a gate, except at a corner of the grid, which lies 30 um
from the nearest gate unless the corner group has one, so every corner group
holds a gate (44 gates on the grid, 49 in all). The
datapath cells are held to 20 um over the requantizer and scheduler cells
of the datapath tiles. The spare cells take about 228 um2, 2.9% of release
1.3's 7,794 um2 of standard cells. The count is set by the reach and the
mix, not by the utilization that it gives.

Placement
~~~~~~~~~

The spare-cell stage (``flow/spare_cells.tcl``) follows global placement
and finds everything by query. The channel runs between the west macros'
east edge and the east macros' west edge, each with its halo, and a pocket
is wherever rows run at least 4 um past the channel, beside a narrower
macro or beyond a column's end. The M5 straps
in the channel, with 0.108 um on each side for their via stacks to the M2
rails, leave free spans of about 5 um. A group stands in the span nearest
its tile's centre and fills rows outward from the centre row, skipping tap
cells, so it is compact (two or three rows). Groups inside the MAC array's
region are placed there as fixed cells. Every spare cell is placed on
legal sites in its row's orientation and fixed, and the detailed placement
of the stage moves the placed logic off them.

Connections
~~~~~~~~~~~

Every spare input is tied to the group's own TIELO net, apart from the
clock and scan pins, and every output is left open. The TIEHI of each
group stays unloaded, so that a change finds a logic 1 in the group. Cells
and nets are named ``spare_rRR_cC_*`` (row from the south, column from the
west), tie nets ``spare_rRR_cC_low`` and ``spare_rRR_cC_high``. The spare
logic, the tie cells and their nets are dont_touch, so no repair removes,
resizes or buffers them; a change clears it on what it takes.

The spare flops and clock gates are connected to ``core_clk`` before the
clock tree is built, because a register on a tie net is unclocked and
fails the run checks at the end of every layout stage and sign-off's
constrained check. They are not dont_touch, because the tree builder stops
on a dont_touch sink. Their scan enables go to ``scan_en``, and the clock
gates' enables to the tie. The stage stitches the chains again by location
after it creates the spares, so the spare flops are on the core chains
(1 to 7) and a flop that a change takes is already scanned.

The clock tree stage takes the spare flops and gates off the clock while
the tree builder works, because it balanced every register to the farthest
spare, 140 ps later at SS. Each group then gets a clock buffer of its own
beside it, driven from the net that feeds the nearest register leaf
buffer. On a leaf's own net the spare pins read up to 82 ps of slew at TT,
and the wire to a group's buffer there took the leaf's registers to 62 ps. No spare flop stands at
either end of a chain, where it would be a port register of ``scan_in`` or
``scan_out`` with a clock up to 80 ps from the registers' mean. The routed
repair aims at 10 ps of hold, because at 5 ps sign-off read a scan link
3.7 ps clear at FF, under the 6 ps of the internal classes.

The spare flops and gates add 138 clock pins. With their share of leaf wire
and buffers they are expected to cost about 0.15 to 0.2 mW at TT, which the
power goal's 1.33 mW of headroom in release 1.3 carries.

What the base must keep
~~~~~~~~~~~~~~~~~~~~~~~

- Every setup class at least 15 ps at SS in the functional mode, and every
  hold class its allowance at FF (ports 17 ps, internal 6 ps).
- The accumulator loop non-negative in both modes, and every macro clock
  at least 45 ps ahead of the registers at FF.
- SLVT within the 25% cap, the standard-cell power goal of 19.7 mW, and
  static drop within 3% on each rail.
- Clock slew at TT with at least 10% of the 60 ps limit in hand, so at most
  54 ps. Release 1.3's 51.7 ps is at a leaf buffer of 14 requantizer hold
  registers behind a clock gate from synthesis, where the leaves aim at
  100 ps at SS. The spare flops join leaves of the same aim, so no change
  to the tree is planned; leaves aimed lower are the measure if the slew
  exceeds 54 ps.

Readiness for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change may touch M1 to M7 and vias V1 to V6. The run record
gives, for spare groups in the requantizer and scheduler areas, the routing
room on M2 to M5 around the group at global route, so that the next change
knows where its wires can go.

Implementation and result
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is run 7 of the run record *Spare cells* (commit cb1c449): 89
groups of 1,934 spare cells (228.4 um2, 2.8% of the standard-cell area),
every cell within 19.6 um of each base function and within 22.8 um of a
clock gate. Every setup class keeps at least 15 ps at SS and every hold
class its allowance at FF (setup +20.3 ps and hold +10.7 ps at the worst),
SLVT stays far under its cap, and the standard cells take 18.736 mW, under
the goal of 19.7 mW. The spares cost 0.411 mW with their clock buffers,
more than the 0.15 to 0.2 mW planned, and the routed repair's hold margin
of 10 ps 0.174 mW more. Clock slew at TT is 54.8 ps, under the 60 ps limit
but 0.8 ps over the 54 ps that the plan keeps, so that part of the plan is
not met. Static drop is 2.14% and 2.26%, as for release 1.3.

Tile hold
---------

Release 1.5 adds a tile hold, with which the SoC's power manager pauses an
engine between two tiles without abandoning its frame. With ``HOLD`` clear the
engine behaves and counts cycles as release 1.4 does (9,216 cycles a tile on
the sustained workload). The change is a functional ECO on release 1.4's
layout. Its RTL, testbench, model and interface changes are patches in
``eco/tile_hold/``, which make applies to copies after release 1.1's patches
(``make tile-hold-sources``), and the released sources stay as they are. What
you see at the ports and registers is given in *Bael-NPU interface*, sections
Registers, Tile hold and Where requests meet.

``HOLD`` is a register of its own at the free address 0x018, with bit 0
``HOLD``, read and write, reset 0. Like ``CTRL`` and ``STATUS`` it can be
written while ``BUSY`` is set. It is not a bit of ``CTRL``, because the driver
owns ``RUN`` and the power manager owns ``HOLD``, and in one register each
read-modify-write of the one could undo the other's write. A driver's stop
(``CTRL`` = 0x0) followed by the power manager's read-modify-write (0x3) would
set ``RUN`` again and get the driver's configuration writes refused, and a
driver's restart (0x1) would clear a hold.

The hold acts on the start of a tile alone. The scheduler's condition for a
new tile becomes::

    tile_ready = run && !hold && buffer_full[compute_buffer] && !layer1_pending

While ``HOLD`` and ``RUN`` are set, layer 1 of the next tile does not start.
The groups of a started tile, its layer-1 results, both write-back jobs and
the input unit do not see ``HOLD``. A tile whose layer 1 has started is
therefore computed through both layers, its 256 pixels are delivered and its
write-backs complete. The input keeps filling the free
tile buffer, the skid buffer takes the two beats ahead, and ``s_axis_tready``
then stays low. No beat is dropped or lost, and the rules that accept and drop
beats at a frame start do not change.

``STATUS[2]`` is ``HELD``, read only, so that the power manager sees when the
pause has taken effect. It is ``hold && !tile_valid && !layer1_pending &&
!layer2_pending`` in the scheduler. A write-back is due or running only while
its layer's pending flag is set, from the layer's last issue until one cycle
after the job's last write, so the two flags cover every write-back, and the
scheduler asserts that a trigger, a job start or a running job always has one
of them set. ``HELD`` does not include the output FIFO, whose pixels leave as
the stream allows. ``BUSY`` and ``FRAME`` keep their meaning.

Clearing ``HOLD`` lets the next tile start, and the output stream then carries
exactly what an uninterrupted run carries, with other cycle counts. Clearing
``RUN`` while ``HOLD`` is set stops the engine as in Stop and restart, and
``HOLD`` keeps its value. Setting ``RUN`` with ``HOLD`` set lets the input fill
the buffers, and no tile starts. The flop of ``HOLD`` is in the core domain,
cleared by the core's logic reset, and loads ``data_q[0]`` under the new
register's store, as ``run_q`` does under the ``CTRL`` write, so the change
adds no crossing. A core reset clears ``HOLD``, and an APB reset alone leaves
it.

Pipeline model with the hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change's model patch adds the hold to the pipeline model of *Bael-NPU
write-back ordering models*, section Pipeline model. ``HOLD`` is a state bit
that changes between cycles, as the flop does at the edge after the store,
and the model's start condition for a new tile gains ``!hold``. A power
manager sets ``HOLD`` at most once a run, in any cycle, and chooses when it
does so whether to clear it in any later cycle or only once ``HELD`` reads 1.
The bound keeps the deadlock check alive, because with a free toggle every
stuck state could still move to one that differs only in ``HOLD``. ``HELD`` is
computed from the engine's own flags, which the model derives from its tile
table: the tile flag from a tile's start to layer 2's last issue, and each
layer's pending flag from its last issue until its job's last write.

.. list-table:: Checks of the hold
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Fails when
   * - Start under hold
     - A tile starts while ``HOLD`` is set (``hold: a tile started while HOLD
       is set``).
   * - ``HELD``
     - ``HELD`` reads 1 while a tile is in the table, a group runs, or a
       write-back job is queued or running (``hold: HELD while a tile or
       write-back is in progress``).
   * - Completion under hold
     - A started tile cannot finish both layers and its write-backs while
       held, and the engine makes no move while the power manager waits for
       ``HELD`` (``deadlock``).
   * - Deadlock after the hold
     - The released deadlock check, which is in force again once ``HOLD`` is
       cleared, because no hold is left.

The released checks (data, order, ownership, ports and the two tile-table
invariants) run unchanged and pass with the hold. Three planted faults show
that the new checks fire, and the released variants end as before.

.. list-table:: Variants of the hold
   :header-rows: 1
   :widths: 10 55 35

   * - Variant
     - Rules
     - Expected
   * - 6
     - A tile starts while ``HOLD`` is set
     - ``hold: a tile started while HOLD is set``
   * - 7
     - ``HELD`` leaves out layer 2's pending flag
     - ``hold: HELD while a tile or write-back is in progress``
   * - 8
     - ``HOLD`` also stops the layer-2 groups of a started tile
     - ``deadlock``

The figures below come from ``make model`` and ``make tile-hold-model`` at
commit f6b21a5, with passing variants on four threads, run beside a
sign-off build on the same machine, so the times are longer than on an idle
one. The same targets on the working tree at commit 9d36326, before the
hold's target was committed, had given the same state and rule counts. The
hold's target runs the pipeline model alone, since the message model does
not change, with a limit of ten minutes instead of five.

.. list-table:: Pipeline model, released and with the hold
   :header-rows: 1
   :widths: 10 30 30 30

   * - Variant
     - Released
     - With the hold
     - Outcome
   * - 0
     - 5,391,366 states, 15.6 million rules, 38 s
     - 22,062,209 states, 80.2 million rules, 196 s
     - No error found
   * - 2
     - 6,113,734 states, 17.7 million rules, 58 s
     - 24,951,881 states, 90.8 million rules, 214 s
     - No error found
   * - 5
     - 5,995,158 states, 17.5 million rules, 58 s
     - 24,477,545 states, 89.5 million rules, 187 s
     - No error found
   * - 6
     -
     - 78 states
     - Expected failure
   * - 7
     -
     - 15,694 states
     - Expected failure
   * - 8
     -
     - 6,440 states
     - Expected failure

The whole hold target took 10 min 33 s, translation and compilation included.
The planted faults of variants 1, 3 and 4 still fail with their own
messages, after 1,257, 441 and 76,476 states.

The reference model holds only register addresses. Its patch adds ``CTRL``,
``STATUS`` and ``HOLD`` to them, and its self-test checks that no case writes
a register that takes writes while ``BUSY`` is set, because the testbench
writes every word of a case's register file. It has no timing and no
``STATUS``, so ``HELD`` has no place in it. The output pixels do not change.
Run into a scratch folder on the working tree at commit 9d36326,
``python3 model/bael_model.py --out`` writes its 64 case files byte for byte
the same with and without the hold's patch.

The model leaves out the following:

* More than one hold a run. A second hold could start from a state that only
  a held run reaches, and such states are not held again.
* The register path. ``HOLD`` changes between two cycles, which stands for
  the store, and the APB crossing, the refused accesses and both resets are
  not modelled. The power-up state stands for a core reset, with ``HOLD``
  clear.
* The skid buffer and ``s_axis_tready``. The model's input fills a free
  buffer or waits, so the two beats ahead and the stall are not checked.
* The cycle a pending flag stays set after the job's last write. The model's
  ``HELD`` therefore sets a cycle earlier than the engine's, which only makes
  its check harder to pass.
* Timing. The model runs at the short timing of the released model, so it
  does not check that cycle counts with ``HOLD`` clear equal release 1.4's,
  nor how long ``HELD`` takes. Those, and the equality of the output after a
  hold, are left to the testbench.
* Livelock. A hold that stays set forever stops the engine by design, and
  the deadlock check covers only a started tile that cannot finish.

Layout
~~~~~~

The change is made in metal alone on release 1.4's spare cells, as a net
edit of release 1.4's finished netlist (``eco/tile_hold/changes.tcl``).
The patched RTL is synthesized again only as the reference for
equivalence. Release 1.1's derivation from that netlist cannot serve: it
stops on the new register and on clock-gate enables that the new synthesis
changes, and it would copy the whole fan-out of the scheduler's ``start``,
several adder levels deep.

The registers sit at the north end of the strip and the scheduler south of
the MAC array, 165 um apart, and the tile start has the least room of the
new paths. The ``HOLD`` flop is therefore the spare flop of
``spare_r06_c2`` beside the scheduler, where one AND2 of the same group cuts
the ``run`` term of the tile start and one NOR3 forms ``HELD`` from the
scheduler's own flags. The decode of 0x018, the store and read strobes,
the next value with the core reset, the mapped address and the two
read-back gates use the groups ``spare_r15_c2``, ``spare_r16_c2``,
``spare_r17_c2`` and ``spare_r17_c3`` beside the registers. Three wires
cross the channel, each with three spare buffers of column 2: the next
value south, and ``HOLD`` and ``HELD`` north. The strobes take ``pending``,
``write_q`` and the reset from short nets, so that the wide nets of the
register block keep their wiring.

Only the changed nets are routed again, on M2 to M7, with every other wire
held, so M8, M9, the vias above M7 and the fill do not change. A changed
wire that runs within two tracks of a clock wire on M4 to M7 is moved,
because one such wire beside the root trunk moved every register's clock
by 1.6 ps. Every fix of setup and hold is a choice of spares, wire layers
or spare buffers. The change's paths against release 1.4's classes, the
runs and the sign-off are in the run record *Tile hold*.

Five-lane derivative
--------------------

The five-lane derivative carries release 1.5's function with ``LANES`` = 5,
for the SoC's 4K30 product. It is a new hard macro with a slot of its own in
that SoC, laid out afresh with release 1.4's recipe in an outline derived
from its own netlist. Its sources are release 1.5's (release 1.1's and the
tile hold's patches) with one RTL patch and one testbench patch from
``eco/five_lanes/`` applied after them. Its settings over release 1.4's are
``flow/settings_five_lanes.tcl``, its sign-off configuration is
``signoff/bael_npu_five_lanes.toml``, and it builds in
``build/bael_npu_five_lanes/`` (``make five-lanes-finish``,
``make five-lanes-views``, ``make five-lanes-checks``,
``make five-lanes-signoff``). The ports and the register map are release
1.5's, and only cycle counts differ (*Bael-NPU interface*, section Five-lane
derivative).

Throughput at 30 frames a second
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 4K30 product records 3840 by 2160 pixels at 30 frames a second with
eight engines, one on each stripe of 480 pixels. As section Throughput
derives, an engine handles at most 4,352 tiles a frame, so 30 frames a second
make 130,560 tiles a second and leave 1,125 M / 130,560 = 8,617 cycles a tile
at 1.125 GHz.

.. list-table:: Tile cycles against the budget of 8,617 cycles
   :header-rows: 1

   * - ``LANES``
     - Cycles a tile
     - Share of the budget
     - Estimated placed cells (section Size by lane count)
   * - 4
     - 9,216
     - 107%
     - 52,363
   * - 5
     - 7,488
     - 87%
     - 58,535
   * - 6
     - 6,192
     - 72%
     - 65,596

Four lanes cannot carry the rate. Five lanes use 87% of the budget, close to
the 86% that four lanes use at 24 frames a second (9,216 of 10,771 cycles in
section Throughput), so the margin for stalls is kept. Six lanes would carry
the rate too, with about 12% more cells than five and a margin that the
product does not need. ``LANES`` is therefore 5.

Size
~~~~

The derivative's first synthesis is compared below with the netlists of
releases 1.4 and 1.5 and with the estimate of section Size by lane count.

.. list-table:: Synthesized netlists
   :header-rows: 1

   * - Netlist
     - ``LANES``
     - Cells
     - Registers
     - Macros
   * - Estimate of section Size by lane count (``make lanes``, without
       clock gates from synthesis)
     - 5
     - 49,294
     -
     -
   * - Release 1.4 (``make spare-cells-synth``,
       ``build/bael_npu_spare_cells/``)
     - 4
     - 40,996
     - 11,449
     - 9
   * - Release 1.5's reference netlist (``make tile-hold-synth``,
       ``build/eco/tile_hold/``)
     - 4
     - 41,034
     - 11,450
     - 9
   * - Derivative, first synthesis (``make five-lanes-synth`` on the
       working tree after commit 330dac0)
     - 5
     - 46,963
     - 12,945
     - 9

The last three are made with release 1.4's synthesis options, clock gates
inferred by synthesis included, so they compare directly. The fifth lane adds
5,929 cells and 1,495 registers to release 1.5's netlist, close to the 1,493
register bits that the RTL gives one lane (eight MACs of 119 bits, 157 bits of
lane and control registers, and a holding register of 384 bits). The first
synthesis lies 2,331 cells (4.7%) under the estimate, which was made with other
options. The first full pass (commit 831bc01, run record *Five-lane
derivative*) placed 50,710 standard cells and 2,023 spares, taps left out,
and finished with 61,580 and the same spares, against the estimate's 58,535
placed. The locked cell setting stays at 96,000, which five lanes fit.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The release's floorplan script derives the outline from the five-lane netlist
at the starting utilization of 53% and 3.5 times as tall as wide, as section
Core area describes. ``flow/settings_five_lanes.tcl`` unsets the core
outline that the low-power settings take from release 1.0, and the
derivative's floorplan places its pins without a reference. The floorplan
stage (``make five-lanes-floorplan``,
``build/bael_npu_five_lanes/flow/2_floorplan.log``) logged::

    floorplan: outline derivation
      standard cells           46963 cells     7257.4 um2
      macros                       9          10814.5 um2
      core at 53%                           34097.9 um2
      die width from (w - 2*2.16)(3.5 w - 2*2.16) = 34097.9: 101.492 um
      core 97.200 x 351.000 um (width in steps of 0.432, height in rows of 0.270)
      die  101.520 x 355.320 um, height over width 3.500
      utilization after snapping 53.0%

.. list-table:: Outline of releases 1.0 to 1.5 and of the derivative
   :header-rows: 1

   * - Figure
     - Releases 1.0 to 1.5
     - Derivative
   * - Die
     - 99.792 x 349.380 um
     - 101.520 x 355.320 um
   * - Die area
     - 34,865 um2 (goal 34,866 um2 in release 1.4)
     - 36,072 um2
   * - Core
     - 95.472 x 345.060 um, 1,278 rows
     - 97.200 x 351.000 um, 1,300 rows
   * - Channel between the macro columns
     - 18.880 to 80.912 um
     - 18.880 to 82.640 um
   * - MAC array region at 45%
     - 3,087.4 um2, 57.71 x 119.07 um (release 1.4)
     - 3,855.5 um2, 59.44 x 144.18 um
   * - Starting utilization
     - 52.9% (release 1.0), 52.1% (releases 1.3 and 1.4)
     - 53.0%

The die area of 36,072 um2 becomes the derivative's locked goal
``die_area_um2`` once it joins the locked limits.

The pins stand on the north and south edges only, with none on the east or
west edge, in release 1.0's order and split by interface (section Floorplan,
table Pins). They are placed afresh along the new edges, so no pin stands at
release 1.0's position. The macro columns, the order and orientation of the
macros, the 0.48 um gap in a column, and the pitch and widths of the power
grid are the release's. The west column, 337.92 um tall with its gaps, leaves
13.08 um of the 351.000 um core. The MAC array's placement region holds its
40 MACs at the release's density of 0.45, from (21.040, 105.570) to
(80.480, 249.750) um.

The project's floorplan check on the placed layout
(``make five-lanes-check-floorplan``,
``build/bael_npu_five_lanes/flow/check_floorplan.log``) passed. It read the
outline as 101.520 x 355.320 um with height over width 3.500, the starting
utilization as 53.0% of 34,117.2 um2, and found every macro in its column and
orientation, the region, the pins, the layers and the eight scan chains as
planned (``check: all passed``).

Layout settings
~~~~~~~~~~~~~~~

The derivative's settings over release 1.4's change four things, the first
two from this plan and the rest found in the first pass and in closure (run
records *Five-lane derivative* and *Five-lane closure*):

* The outline is derived, not taken from release 1.0.
* No spare group's clock buffer hangs on the input net of a leaf that clocks
  a stream or APB port register (section Timing budget by class).
* The M7 supply straps stand 1.5 um further east (offset 3.5 um), because
  at the release's offset no M7 VSS strap crossed the 8.36 um regfile
  ``u_cc`` in the derived outline.
* The MAC array's region also holds the requantizer's hold registers and
  each lane's channel pick (section Closure for release 1.6), so that 240
  bits, not 1,920, cross its north edge.

Placement density (0.76) and the global router's reserve (0.10) are release
1.4's. The first pass placed at 0.72 with routability-driven placement and
reserved 0.05, because the 1,920 accumulator bits that crossed into the
requantizer overflowed the global routes at release 1.4's settings. With
the picks in the region the global routes closed at release 1.4's settings,
and the routability-driven pass had spread the MAC array's logic over its
whole region, which cost the energy that section Closure for release 1.6
measures.

Timing budget by class
~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps release 1.4's constraint files
(``constraints/bael_npu_flow.sdc``, ``bael_npu_func.sdc``,
``bael_npu_shift.sdc`` and ``bael_npu_interfaces.sdc``) and its budgets.
The limits give the ports 0.400 ns on the input stream, 0.445 ns on the
output stream and 4.0 ns on APB. The reference is release 1.4's sign-off by
class (run record *Spare cells*, sections Setup by class and Hold by class).
At sign-off every setup class must be at or above zero at SS, and every hold
class at its allowance at FF (17 ps for ports, 6 ps for internal classes).
The stream input classes are aimed at release 1.3's margin rather than
release 1.4's.

.. list-table:: Setup at SS, functional mode (ps)
   :header-rows: 1

   * - Class
     - Release 1.3
     - Release 1.4
     - Derivative's aim
   * - Output stream in (``m_axis_tready``)
     - +54.1
     - +20.3
     - About +50
   * - Input stream in
     - +53.4
     - +25.9
     - About +50
   * - Requantizer, before the last stage
     - +97.6
     - +64.4
     - 0 or more
   * - MAC product sums
     - +86.9
     - +98.0
     - 0 or more
   * - Clock-gate enables
     - +105.4
     - +98.7
     - 0 or more
   * - Other core registers
     - +77.1
     - +103.2
     - 0 or more
   * - Requantizer, last stage
     - +137.4
     - +105.0
     - 0 or more
   * - Macro input pins
     - +170.1
     - +146.5
     - 0 or more
   * - Output stream out
     - +162.8
     - +167.7
     - 0 or more
   * - Accumulator loop
     - +179.6
     - +197.9
     - 0 or more

.. list-table:: Hold at FF, functional mode (ps)
   :header-rows: 1

   * - Class
     - Release 1.4
     - Allowance
   * - Scan shift links
     - 10.7
     - 6
   * - Core registers
     - 16.3
     - 6
   * - Synchronizers
     - 17.1
     - 6
   * - Macro input pins
     - 35.8
     - 6
   * - APB inputs
     - 36.1
     - 17
   * - ``m_axis_tready``
     - 43.4
     - 17
   * - Input stream in
     - 45.4
     - 17
   * - Clock-gate enables
     - 46.6
     - 6
   * - APB registers
     - 51.7
     - 6
   * - Output stream out
     - 74.2
     - 17
   * - APB outputs
     - 81.8
     - 17

Release 1.4 lost about 30 ps of setup on the two stream input classes to hold
buffers, after the spare groups' clock buffers had been hung on the input nets
of the leaves that clock their capture registers (run record *Tile hold*,
section Release 1.4's stream input classes). The derivative's clock-tree
stage therefore hangs no spare group on the input net of a leaf that clocks a
register capturing from, or launching to, the stream and APB ports
(``spare_clock_clear_ports`` in ``flow/settings_five_lanes.tcl``, applied
in ``flow/clock_tree.tcl``).

Before the first route, the placed layout's setup by class at
SS, with the scan flops, clock gates, OCV and uncertainty of the functional
mode and ideal clocks, is read against release 1.4's placed layout (``make
five-lanes-placed-classes``). A class that falls short by more than about 5%
of the period (44 ps) is fixed at placement before the layout is routed, and
a class that loses more than that against release 1.4 is named in the run
record with its cause.

Power budget
~~~~~~~~~~~~

The standard-cell power goal lets the sustained workload cost no more
standard-cell energy than in release 1.5. Release 1.5's sign-off took
18.737 mW of standard-cell power on that workload at TT, in a run of
188,516 cycles in which 18 tiles take 9,216 cycles each. At five lanes each
tile takes 1,728 cycles fewer, so the same run takes
188,516 - 18 x 1,728 = 157,412 cycles, and the same energy allows
18.737 x 188,516 / 157,412 = 22.44 mW. The locked goal ``cell_power_mw``
is therefore at most 22.4 mW. Sign-off also records ``cell_energy_nj``,
(``power_mw`` - ``macro_power_mw``) x ``workload_ns`` / 1000, which is
compared with release 1.5's.

.. list-table:: Sustained workload, standard cells at TT
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Derivative
   * - Cycles of the run
     - 188,516
     - 157,412
   * - Tile work
     - 18 x 9,216 = 165,888
     - 18 x 7,488 = 134,784
   * - Outside tile work
     - 22,628
     - 22,628
   * - Power
     - 18.737 mW
     - Goal, at most 22.4 mW
   * - Energy
     - 3,140 nJ
     - About 3,135 nJ at the goal

Release 1.5's figures come from its sign-off run with ``--record`` at commit
6bbbf12 (``cell_power_mw`` 18.737, ``workload_ns`` 167,591.6). A goal scaled
by the tile alone, 18.737 x 9,216 / 7,488 = 23.06 mW, would be 23.0 mW and
admit about 2.5% more energy than release 1.5 spends (23.0 against
22.44 mW). The 22,628 cycles that the run spends outside tile work
(188,516 - 18 x 9,216) do not shrink with more lanes.


Closure for release 1.6
~~~~~~~~~~~~~~~~~~~~~~~

The first pass missed the power goal by 1.99 mW and the clock slew at TT by
2.3 ps (run record *Five-lane derivative*). Its energy was measured by net
group against release 1.5's before any change (``make five-lanes-energy``),
and three measures came out of that measurement (run record *Five-lane
closure*, sections Where the energy went and Savings budget).

* The MAC array's registers clock in every cycle of the run, so five lanes
  clock 5 x 157,412 = 787,060 lane-cycles against 4 x 188,516 = 754,064.
  Even at release 1.5's energy a lane-cycle, the block would take about
  3,214 nJ against the goal's 3,134 nJ, so the layout alone could not close
  the goal. The 920 bias registers, which load in every cycle, took
  1.195 mW. Each lane's bias registers now sit behind a clock gate of their
  own (``eco/five_lanes/bias_clock_gates.patch``), opened by the lane's
  ``first_5`` and in reset. The accumulator reads a bias register only in the
  cycle after ``first_5``, so every load sees the value the ungated register
  would hold. The accumulators and their valid and first copies keep the
  ungated branch, as section Clock gates requires.
* The first pass's routability-driven placement spread the MAC array's logic
  over its whole region, and that logic's nets took 447 nJ against about
  308 nJ at release 1.5's energy a lane-cycle. It was needed because the
  1,920 held-sum bits crossed the array's north edge to the requantizer. The
  requantizer now picks the step's channel within each lane, as kept nets,
  before the lane select (``eco/five_lanes/lane_select.patch``), and each
  lane's hold registers and pick are placed in the MAC array's region. Only
  240 bits cross, and release 1.4's density routes without the
  routability-driven pass.
* The hold and repair buffers follow from the shorter wires and the tree.

Both patches come after ``eco/five_lanes/rtl.patch``. Each is proved equal
to the first pass's sources by k-induction with ``scan_en`` at 0, and each
proof refutes a wrong version (``make five-lanes-bias-gate-proof`` and
``make five-lanes-lane-select-proof``). The derivative holds 15 clock gates
in its RTL.

.. list-table:: Energy budget of the closure (nJ over the workload run)
   :header-rows: 1

   * - Measure
     - First pass
     - Saving estimated
     - Saving measured
   * - MAC array's logic nets, packed again
     - 447.1
     - 140
     - 232.4
   * - Bias registers behind clock gates
     - 167.1
     - 150
     - 164.5
   * - Repair buffer nets
     - 126.3
     - 30
     - 25.8
   * - Hold buffers
     - 105.6
     - 30
     - 24.0
   * - Carry-save sums beside the hold registers
     - 71.8
     - 10
     - 11.9
   * - Block, all groups
     - 3,412.5
     - 360, with 278 needed and 35 of reserve
     - 517.8, to 2,894.7 (20.688 mW)

Macro clock lead
^^^^^^^^^^^^^^^^

The macros lead the registers by the spine, so the lead moves with the
register tree's depth. Two classes bound it, read from the released layout
at a least lead of 110.0 ps at SS and 57.1 ps at FF.

* Macro-input hold at FF is 33.0 ps with no hold buffer on a macro input. A
  smaller lead takes from it, and the routed repair pads every input whose
  hold falls under its 10 ps margin. The lead at FF must therefore stay over
  57.1 - (33.0 - 10) = 34.1 ps, about 66 ps at SS, since the lead at FF is
  0.52 of the lead at SS.
* Macro-input setup at SS is +128.6 ps. A larger lead takes from it, and
  every setup class keeps 15 ps, so the lead at SS must stay under
  110.0 + 128.6 - 15 = 223.6 ps.
* Macro reads gain setup with the lead, and their hold at FF (86.2 ps) binds
  only above about 250 ps at SS.

The lead is held between about 66 and 224 ps at SS, and the release stands
at 110.0 ps. The bounds are first-order, because the paths into the macros
change with each layout. The first pass stood at 179.7 ps after its tree,
inside them, and its 47.4 ps of macro-input hold at a lead of 110.9 ps at FF
shows that the hold does not fall by the lead alone.

Clock slew
^^^^^^^^^^

The first pass's worst clock slew at TT was 62.3 ps, at the 12 registers
behind an ICGx1 in ``u_axis_in``, itself clocked from a leaf that also drove
six BUFx12f buffers and two clock gates over 45 um. The size of the gate set
that slew. In the release the same gate is an ICGx2, 9.6 um of wire from its
registers, which read 34.7 ps. Its leaf still drives two BUFx12f buffers and
three gates over 44.5 um, and reads 51.8 ps at the gates' inputs. The worst
register clock pin of the release is 51.6 ps, behind an ICGx1 with eight
registers in ``u_fetch``. By the kind of cell that drives the pin (``make
timing-paths``, ``clock_slew_func_TT.txt``), a clock gate reaches 51.6 ps,
a tree buffer 46.4 ps at registers and 51.8 ps at gate inputs, the macro
spine 33.8 ps and a spare group's buffer 17.5 ps, against the limit of
60 ps. The gates are sized by the repair, and no step of the flow holds a
gate's output to the limit, so the 8.4 ps margin is the layout's, not a
rule's.

Spare cells
~~~~~~~~~~~

The derivative takes release 1.4's spare-cell mix and reach: every cell
within 20 um of each base function and of the flop, within 25 um of a clock
gate, and the requantizer and scheduler cells of a datapath tile within
20 um of its datapath cells. The spare-cell stage derives the grid again for
the new outline. The figures below come from its log in the first full pass (``make
five-lanes-place`` at commit 831bc01,
``build/bael_npu_five_lanes/flow/5_1_spare_cells.log``) and from release
1.4's (``build/bael_npu_spare_cells/``).

.. list-table:: Spare grid
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Derivative
   * - Channel
     - 21.040 to 78.752 um
     - 21.040 to 80.480 um
   * - Grid
     - 21 rows by 4 columns, tiles 14.43 x 16.43 um
     - 22 rows by 4 columns, tiles 14.86 x 15.95 um
   * - Groups
     - 89 (84 on the grid, 5 in pockets)
     - 93 (88 on the grid, 5 in pockets)
   * - Datapath groups
     - 15, rows 4 to 8 and 14 to 17
     - 16, rows 3 and 4 and 15 to 17
   * - Spare cells
     - 1,934, 228.37 um2, 2.98% of the placed standard cells
     - 2,023, 238.78 um2, 2.70% of the placed standard cells

.. list-table:: Spare cells by master
   :header-rows: 1

   * - Cells (count of each)
     - Release 1.4, RVT
     - Release 1.4, LVT
     - Derivative, RVT
     - Derivative, LVT
   * - INVx1, NAND2x1, NOR2x1, BUFx2
     - 148
     - 30
     - 154
     - 32
   * - NAND3x1, NOR3x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, XOR2x1,
       XNOR2x1
     - 74
     - 15
     - 77
     - 16
   * - AO21x1
     - 74
     - 45
     - 77
     - 48
   * - OR3x1
     -
     - 30
     -
     - 32
   * - AND2x2, OR2x2, AND3x1
     -
     - 15
     -
     - 16
   * - SDFHx1, TIEHIx1, TIELOx1
     - 89
     -
     - 93
     -
   * - ICGx1
     - 49
     -
     - 51
     -

The spare-cell check on the placed layout
(``make five-lanes-spare-check-placed``) passed every item, and its
self-test failed both damaged copies (a group removed, and a spare input
moved onto a logic net). Its reach is shorter than release 1.4's at the same
stage. In the derivative 95.6% of the requantizer and scheduler cells lie
within 20 um of a datapath group, against 92.3%. The check of the finished
layout (``make five-lanes-spare-check``) passed too, with 16.88 um to each
base function and 23.87 um to a clock gate.

.. list-table:: Reach on the placed layout (um)
   :header-rows: 1

   * - Spare cells
     - Limit
     - Release 1.4
     - Derivative
   * - Every base function and the flop
     - 20
     - 19.09
     - 16.79
   * - Clock gate
     - 25
     - 22.00
     - 21.14
   * - Datapath cells, in the datapath tiles
     - 20
     - 16.52
     - 15.93

What five lanes change
~~~~~~~~~~~~~~~~~~~~~~

The table gives what ``LANES`` = 5 changes in release 1.5's RTL, read from
the patched sources in ``build/bael_npu_five_lanes/src/rtl/``.

.. list-table:: Four and five lanes
   :header-rows: 1
   :widths: 22 22 30 26

   * - Part
     - Four lanes
     - Five lanes
     - In the RTL
   * - MACs
     - 32
     - 40, five lanes of eight channels
     - ``g_lane`` over ``LANES`` and ``g_channel`` over 8 in
       ``npu_mac_array``
   * - Weight chain
     - Four registers, lane 3 at cycle 7
     - Five registers, lane 4 at cycle 8
     - ``weight_q`` of lane l from lane l - 1
   * - Groups of a layer
     - 64 of four pixels
     - 51 of five pixels and a last one of one pixel, with lanes 1 to 4
       masked (256 = 51 x 5 + 1)
     - ``next_lanes``, ``next_last`` in ``npu_tile_sched``, ``active``
       in ``npu_mac_array``
   * - Sample reads
     - Four of every eight slots
     - Five of every eight slots (one in the last group)
     - ``issue_sample``
   * - Requantizer
     - 32 totals a group
     - 40 totals a group, one a cycle, within the next group's 72 cycles
     - ``step_end`` in ``npu_requant``
   * - Holding registers
     - Four, each behind its clock gate
     - Five, so the RTL holds ten clock gates
     - ``g_hold``
   * - Output credits
     - Four a layer-2 group
     - Five a layer-2 group, one for the last
     - ``credit_count``
   * - Layer-1 result pairs
     - Inside a group
     - A pair can span two groups (pixels 4 and 5, for example), and the
       even pixel waits in the write-back's register until the odd one
       arrives
     - ``even_pixel`` in ``npu_writeback``

Write-back window at five lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-back timer keys on the slot counter, not on the reads, so its window
does not depend on ``LANES``. Count cycles from the one in which the
scheduler's slot register holds slot 71 of a layer's last group.

* ``npu_tile_sched`` ends the layer with ``layer_end = group_end &&
  group_last``, where ``group_end = issue_valid && issue_slot == 7'd71``.
  ``trigger_count`` then loads 7 and counts down, and ``job_start`` is set
  in slot 71 + 9. None of these expressions holds ``LANES``.
* A group with n active lanes reads in slots 8k + l with l below n
  (``issue_sample``), so its last read is in slot 64 + n - 1, which is at
  most slot 71 for any n up to eight.
* A read issued in slot s has its address registered in s + 1 in
  ``npu_fetch`` (``ram_address_q``, ``column_read_address``), the read
  register ``read_q`` in s + 3 and the transport register ``sample`` in
  s + 4. ``pixel_q`` in ``npu_mac_array`` follows in s + 5, and ``sum_q``
  and ``carry_q``, ``product_q`` and the accumulator rows in ``npu_mac`` in
  s + 6, s + 7 and s + 8. The data of a group's last read therefore
  reaches the accumulators in slot 71 + n, no later than slot 71 + 5 at
  five lanes. The last group of a layer has one lane at five lanes, so
  there it is slot 71 + 1.
* ``npu_writeback`` sets ``job_active`` in slot 71 + 10 and
  ``read_request`` in 71 + 11, so the job's first address is registered in
  slot 71 + 12 and its first write address in 71 + 16.

For every lane count up to eight, the job starts at least one cycle after the
last read's data has reached the accumulators, and its first access comes at
least 11 cycles after the last read's address. Section Write-back order gives
the gap from that address at every lane count, and only eight lanes reach
its minimum of eight cycles. At five lanes the gap is 15 cycles, because the
layer's last group reads in slot 64 alone (a full group's last read would
leave 11). Note that the RTL's lane counts (``issue_lanes``,
``group_lanes``, ``credit_count`` and ``lanes_q``) are three bits wide, so
the RTL itself takes at most seven lanes.

Models
~~~~~~

The reference model (``model/bael_model.py``) computes output pixels and holds
no lane count and no timing. Of the write-back ordering models, the message
model has no timing, and the pipeline model holds no lane count and runs at a
short timing of its own, groups of four slots and two groups a layer, that
does not follow the engine's cycle counts (*Bael-NPU write-back ordering
models*, section Pipeline model). None of them changes with ``LANES``, so
they are not run again for the derivative, and the argument above stands in
for a five-lane model of the write-back window.

Tests
~~~~~

The testbench cannot override a parameter of the design, so ``LANES`` = 5 is
a short RTL patch (``eco/five_lanes/rtl.patch``), applied after release
1.5's patches. Every make target of the derivative reads its lane count from
the patched ``bael_npu.v`` when its recipe runs (``FIVE_LANES_COUNT``), and
synthesis and equivalence stop if they find none. The derivative's testbench
patch sets a tile to 7,488 cycles (``TILE_CYCLES``), so the hold cases wait
up to two five-lane tiles for ``HELD`` and hold for as long, and the workload
case accepts only 7,488 as its tile figure. The locked goal
``bench_tile_cycles`` is at most 7,488.

A four-lane netlist must fail the derivative's targets.
``make five-lanes-four-lane-check`` runs the derivative's equivalence and gate
simulation on release 1.5's four-lane reference netlist and passes only if
equivalence fails. Its run at commit ebb496e failed both, as it must.
Sign-off's equivalence of the five-lane layout with that netlist found 163
of 11,665 registers whose next state differs (the output credits among
them) and 1,466 registers of the layout with no partner, and the gate
simulation's workload read 9,216 cycles a tile against the bench's 7,488.
