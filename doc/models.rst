Bael-NPU write-back ordering models
===================================

The tile scheduler decides when each tile buffer, the result buffer, the row
caches and the column cache may be read and written, so that every layer reads
the halo that the tiles before it left and no write-back overwrites a word
that is still being read. Two Murphi models check this order against the rules
in *Bael-NPU specification*, sections Write-back jobs, Scheduler and Stop and
restart:

* ``model/writeback_messages.m`` follows the messages between the input
  unit, the scheduler, the fetch unit and the write-back unit. It has no
  clock, so every step can come at any time after the step it waits for.
* ``model/scheduler_pipeline.m`` follows the scheduler cycle by cycle, with
  its buffer, tile and write-back tables, the seven-cycle read window and the
  port of every memory.

Both models pass. They found that the hold on layer-1 results needs a wider
condition than the specification gives, and that a stop must keep the tile
buffer of the tile in flight, as the specification already says. Both are
described under Findings.

Running the models
------------------

You need rumur (the Debian package ``rumur``) and a C compiler. Then run::

    make model

or ``make -f model/model.mk model`` without the top Makefile. Each model is
translated by rumur, compiled with ``cc -O2 -mcx16`` and run on four threads
with a limit of five minutes. The target also builds the variants below from
the same sources and expects each to end as the table says. A variant that
must fail runs on one thread, so that its counterexample is always the
shortest one and the same. Generated sources, verifiers and logs go to
``build/model/``. The target fails when a model reports an error, when a
variant does not fail with its own message, when a run exceeds the limit, or
when rumur is missing. It takes about three minutes and is not part of CI.

.. list-table:: Runs of ``make model``
   :header-rows: 1
   :widths: 12 8 50 30

   * - Model
     - Variant
     - Rules
     - Expected
   * - messages
     - 0
     - As specified, with results held while a job is due or running
     - No error found
   * - messages
     - 1
     - The layer-1 job writes the row cache before it reads the corner
     - ``data: row cache read returned the wrong tile``
   * - messages
     - 2
     - Layer-1 results are never held
     - ``order: result buffer written while a read of the word is in flight``
   * - messages
     - 3
     - A stop frees both tile buffers
     - ``ownership: input overwrites a tile buffer still being read``
   * - messages
     - 4
     - The layer-2 job waits until the next tile starts
     - ``deadlock``
   * - messages
     - 5
     - Results are held only while the write-back unit runs a job
     - ``data: buffer read returned another tile``
   * - pipeline
     - 0
     - As specified, with results held while a job is due or running
     - No error found
   * - pipeline
     - 1
     - A tile buffer returns to the input at layer 1's last slot
     - ``order: word written while a read of it is in flight``
   * - pipeline
     - 2
     - Layer-1 results are never held
     - No error found
   * - pipeline
     - 3
     - A stop frees both tile buffers
     - ``ownership: input writes a buffer in use``
   * - pipeline
     - 4
     - The layer-2 job waits until the next tile starts
     - ``deadlock``
   * - pipeline
     - 5
     - Results are held only while a job runs
     - No error found

Variants 1 and 4 are planted faults. They show that the data, order and
deadlock checks fire on an ordering error. Variants 2, 3 and 5 are the
findings.

What both models contain
------------------------

A tile is cut down to the smallest size at which its readers and writers still
meet. Every memory keeps one or two words, and each word stands for the part
of the memory that the same readers and writers use.

.. list-table:: Words of the models
   :header-rows: 1
   :widths: 25 20 55

   * - Memory
     - Words
     - Stand for
   * - Each tile buffer, and the result buffer
     - body, edge
     - Pixels that every group reads; rows 14 and 15 with columns 14 and 15,
       which the last group and the write-back job read
   * - Row cache of each layer, at tile columns 0 and 1
     - middle, corner
     - Columns 0 to 13; columns 14 and 15
   * - Column cache, each layer's half
     - top, side
     - Rows -2 and -1 (the corner); rows 0 to 15

A layer is two groups. The first group reads the row cache, the column-cache
top and the body word, and the second reads the column-cache side, the body
and the edge. In the message model the first group also reads the
column-cache side. The first layer-1 group writes the result body and the second
the result edge. A write-back job reads the row-cache corner and the edge
word, then writes the corner into the column-cache top, the edge into the row
cache and the column-cache side.

Each word carries a tag, the tile whose pixels it holds, counted as an age
from the tile that the input began last. A stripe is one or two tile columns
wide, chosen at every frame start, and a frame ends after any tile row but the
first. The input delivers tiles with any gaps. The host clears ``RUN`` at most
once a run, at any point, and then sets it again at once or waits until the
engine is idle.

.. list-table:: Checks
   :header-rows: 1
   :widths: 15 85

   * - Check
     - Fails when
   * - Data
     - A read returns another tile than it must: its own tile from a tile
       buffer or the result buffer, the tile above from the row cache, the
       tile to the left from the column-cache side, and the tile above and to
       the left, or zero in the first tile row, from the column-cache top.
       Reads that the first tile row or column forces to zero are not
       compared.
   * - Ownership
     - The input writes a tile buffer whose tile has not finished its layer-1
       write-back.
   * - Order
     - A word is written while a read of it is in flight.
   * - Messages and tables
     - A message arrives that the receiver's state does not expect, a link
       or queue overflows, or the tile table is inconsistent.
   * - Deadlock
     - The engine can make no move. Because the waiting host sets ``RUN``
       only when the engine is idle, an engine that needs another tile to
       finish the one it holds ends here.

Message model
-------------

The units exchange the messages below. Any enabled step may follow any other,
so the model covers every relative timing of the units.

.. list-table:: Links of the message model
   :header-rows: 1
   :widths: 20 20 20 40

   * - Message
     - From
     - To
     - Carries
   * - Tile full
     - Input
     - Scheduler
     - Tile position and buffer, in order, two deep
   * - Buffer free
     - Scheduler
     - Input
     - One for each buffer
   * - Read completion
     - Fetch
     - Scheduler
     - Tile, layer and group, in issue order, four deep
   * - Job start
     - Scheduler
     - Write-back
     - Tile, one for each layer
   * - Job done
     - Write-back
     - Scheduler
     - Tile and layer, in order, two deep

A group's reads take their data when the group issues and stay in flight until
its completion arrives. Layer-1 results are written after their group's
completion. A job reads when its start arrives and writes after its reads are
done. The two layers' jobs may overlap, which is looser than the engine, where
one job runs at a time.

The message model explores 9,751,315 states and fires 31.2 million rules in
33 s on four threads.

Pipeline model
--------------

Each rule of the pipeline model is one clock cycle of the whole scheduler. In
a cycle the model counts down the read windows and result timers, starts a
group if one may start, issues one slot, runs one step of the write-back job,
writes a layer-1 result if the result buffer's port is free, and takes an input
beat. It then checks that no single-port memory was used twice and that the
column cache was not read and written at one word. A group starts only
between groups and then issues its four slots in four cycles, so a group never
has a bubble.

.. list-table:: Timing of the pipeline model
   :header-rows: 1
   :widths: 35 30 35

   * - Item
     - Model
     - Engine
   * - Group
     - 4 slots, the last group's last slot idle
     - 72 slots
   * - Groups in a layer
     - 2
     - ceil(256 / ``LANES``)
   * - Read done after its slot
     - 7 cycles
     - 7 cycles
   * - Job start after the layer's last read
     - 8 cycles, with no lane count
     - 12 cycles at four lanes, 8 to 15 by lane count
   * - Layer-1 results ready after the group's last slot
     - 8 cycles
     - tens of cycles
   * - Write-back read
     - 2 cycles
     - not specified
   * - Write-back job
     - 6 steps
     - 52 steps
   * - Input tile
     - 2 beats
     - 256 beats

The scheduler's tables are the buffer states, the queue of full buffers, a
tile table of two entries (groups issued, read window, results written,
result timers, state of each write-back job) and the write-back queue with
the running job. The output FIFO enters as a choice, made each time a layer-2
group could start, of whether its credits are there.

The pipeline model explores 5,391,366 states and fires 15.6 million rules in
33 s on four threads.

Findings
--------

Layer-2 write-back and the next tile's results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without a hold on the results, the next tile's layer-1 results overwrite the
result buffer while the layer-2 job of the tile before is still copying it
(messages, variant 2, 29 steps). Tile A runs both layers and its layer-2 job
takes its read of the result edge. Tile B's layer 1 starts as soon as A's
layer-1 job is done, B's two groups complete, and B's second result overwrites
the edge word while that read is still in flight. The rule that the layer-2 job reads
the result buffer before the next tile overwrites it was stated as a
requirement, and no start condition enforced it.

The specification holds layer-1 results while a job runs. The message model
shows that this is still not enough when the layer-2 job is due but has not
started (variant 5, 29 steps): A's layer-2 reads complete, A's layer-1 job
runs and ends, B starts and writes both result words while no job runs, and
A's layer-2 job then copies B's results into the caches. The message model
lets the job's start arrive at any time after layer 2's last read completes.
In the engine this gap is closed by timing. The layer-2 job starts nine
cycles after the last slot of layer 2 at every lane count, which is 8 to 15
cycles after the last read of layer 2, with 12 at the default of four lanes
and 15 at five (*Bael-NPU specification*, section Write-back order). Only the
same tile's layer-1 job can hold it back, which holds back the next tile as
well. The next tile starts no earlier than the cycle after that last slot,
and its first results come more than 80 cycles after that tile starts.
The pipeline model agrees: it passes with results held
only while a job runs, and with no hold at all (variants 5 and 2).

The rule should read: layer-1 results wait while a write-back job is due or
running, a job being due from its layer's last sample read. This holds the
order without a timing argument and costs no cycle at the engine's timing.

Stop with a tile in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~

A stop that empties both tile buffers lets the input overwrite the buffer of
the tile in flight (messages, variant 3, 9 steps, and pipeline, variant 3, 4
cycles). Tile A is received into buffer 0 and starts layer 1. ``RUN`` is
cleared and at once set again, a frame start arrives, and the input begins the
next tile in buffer 0 while A's layer 1 still reads it. A stop must therefore
empty only the buffers of tiles that have not started, and the tile in flight
keeps its buffer until its layer-1 job has ended. The specification's section
Stop and restart says so, and the models check that wording.

Bench cases
~~~~~~~~~~~

Each finding needs a testbench case:

* ``stop_restart``: clear ``RUN`` in layer 1 of a tile, and again during its
  layer-1 write-back, and set it again within a few cycles while the stripe
  DMA already offers the next frame start. The stopped tile must deliver its
  256 pixels as the reference model computes them, and the resumed frame must
  be correct.
* ``result_hold``: tiles back to back in stripes of one and of two tile
  columns, with output stalls at the end of each tile's layer 2 and input
  gaps before the next tile, checked in the next tile row and column. The
  scheduler asserts in every run that no layer-1 result is written while a
  write-back job is due or running.

Decisions
---------

The models fix the following points, which the specification should state:

* Layer-1 results wait while a write-back job is due or running.
* A stop empties only the buffers of tiles that have not started layer 1.
* A tile whose last beat arrives in the cycle in which ``RUN`` is cleared is
  discarded with the other waiting tiles. The stop wins over the tile-complete
  notice.
* Read completions reach the scheduler in issue order, which the fixed read
  latency gives. A layer-1 result is written only after its own group's reads
  are done, and so after every read of the tile before.
* A tile buffer returns to the input when the tile's layer-1 job ends, which
  is after layer 1's read window.
* The first tile of a frame waits for the layer-1 job of the previous frame's
  last tile, and its layer 2 for that tile's layer-2 job, like any other
  tile, although it reads no cache word.
* Reads that the first tile row or column forces to zero are ordered like
  real reads, and the corner copy of the first tile row writes zero.
* The layer-2 job never waits for a next tile. Variant 4 shows the deadlock
  that follows a stop otherwise.
* A core reset returns every table to its power-up state and leaves the
  memories stale. The power-up state of the models already has stale
  memories, so it stands for every reset, and no reset step is modelled.
* The pipeline model's write-back unit reads in two cycles through its own
  read register. The specification does not give this latency.

What the models leave out
-------------------------

* Sizes: two words for each memory part, two groups a layer, stripes of one
  and two tile columns, and one stop a run. Wider stripes only move the tile
  above further back, which the two-column stripe already covers.
* Timing in the message model. It does not check port use.
* The engine's timing in the pipeline model, which runs at the short timing
  above and therefore does not check throughput. Its tiles have bubbles that
  the engine does not have.
* Weights, the MAC array, the requantizer and its four-word result queue,
  padding tiles, edge bits, the output order, the registers and the APB side.
* Livelock. Rumur's liveness check, that the engine can always drain, ran
  past the five-minute limit on the message model and was dropped. Deadlock is
  checked through the waiting host instead, which does not catch an engine
  that keeps working without ever finishing a tile.
