--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -273,6 +273,7 @@
      - 0x0
      - [0] ``BUSY`` (RO), [1] ``FRAME`` (RO, from when a frame's first
        beat enters a tile buffer until its last beat does),
+       [2] ``HELD`` (RO, the tile hold has taken effect),
        [8] ``LAST_ERROR`` (W1C), [9] ``USER_ERROR`` (W1C)
    * - 0x010
      - ``GEOMETRY``
@@ -285,6 +286,11 @@
      - RW
      - 0x0
      - [0] layer 1, [1] layer 2
+   * - 0x018
+     - ``HOLD``
+     - RW
+     - 0x0
+     - [0] ``HOLD``, no new tile starts while set (release 1.5)
    * - 0x020
      - ``WADDR``
      - RW
@@ -335,7 +341,8 @@
 * the address is not in the table, or ``apb_paddr[1:0]`` is not 0;
 * it writes ``GEOMETRY`` with ``WIDTH`` outside 1 to 32 or ``HEIGHT`` 0;
 * it writes a ``BIAS`` register whose bits 31:22 are not all equal;
-* it writes any register but ``CTRL`` and ``STATUS`` while ``BUSY`` is set;
+* it writes any register but ``CTRL``, ``STATUS`` and ``HOLD`` while ``BUSY``
+  is set;
 * the engine is in reset (see Resets).
 
 Every access has wait states while it crosses to the engine's clock and back,
@@ -363,6 +370,48 @@
 ``s_axis_tuser`` high, so the stripe DMA must restart at a frame start. Setting
 ``RUN`` before ``BUSY`` has cleared is allowed and starts the wait at once.
 
+Tile hold
+---------
+
+From release 1.5 on, a power manager can pause the engine between two tiles
+without abandoning the frame. The pause is requested with ``HOLD``, a register
+of its own rather than a bit of ``CTRL``. The driver owns ``RUN`` and the power
+manager owns ``HOLD``, and in one register a read-modify-write by either of
+them could undo the other's last write.
+
+While ``HOLD`` and ``RUN`` are set, no new tile starts, that is, the engine
+does not begin layer 1 of the next tile. A tile whose layer 1 has already
+started is computed through both layers, its 256 output pixels are delivered
+and its cache write-backs complete. The input stream goes on filling the free
+tile buffer and takes up to two beats ahead of it (see Input stream), and
+then holds ``s_axis_tready`` low. No beat is dropped or lost, and the rules
+for accepting and dropping beats at a frame start do not change.
+
+``STATUS.HELD`` reads 1 while ``HOLD`` is set, no tile is being computed and
+no cache write-back is due or running. Poll it to learn when the pause has
+taken effect, which takes the rest of the tile in progress and its layer-2
+write-back after the ``HOLD`` store, if the output stream does not stall. ``HELD`` does
+not wait for the output stream. Pixels of the last tile can still be in the
+output FIFO, and they leave as ``m_axis_tready`` allows. ``BUSY`` and
+``FRAME`` keep their meaning, so both normally stay set through a pause.
+You may stop ``core_clk`` while ``HELD`` reads 1 and no APB access is in
+progress.
+
+When you clear ``HOLD``, the next tile starts. The output stream then carries
+exactly what an uninterrupted run carries, and only the cycle counts differ.
+With ``HOLD`` clear the engine behaves as in release 1.4, cycle for cycle.
+
+Clearing ``RUN`` while ``HOLD`` is set stops the engine as described in Run
+and stop: buffered tiles that have not started are discarded and ``BUSY``
+clears once the tile in flight is done. ``HOLD`` keeps its value. If you set
+``RUN`` again while ``HOLD`` is still set, the input fills the tile buffers
+and no tile starts until you clear ``HOLD``.
+
+A core reset clears ``HOLD`` with every other register, so you must write it
+again after a core reset if the pause is still wanted. An APB reset leaves
+``HOLD`` as it is. A ``HOLD`` write that an APB reset interrupts can be
+carried out twice (see Resets), which has the same effect as once.
+
 Resets
 ------
 
@@ -432,9 +481,53 @@
 and each layer reads the values of the preceding tile. Configuration writes
 never meet a running engine, because they are refused while ``BUSY`` is set.
 Reads of ``STATUS`` while the engine runs return its value at a point during
-the access. Writing ``CTRL`` and ``STATUS`` is always allowed; a write of 1 to
-an error bit in the same engine cycle in which the error recurs leaves the bit
-set.
+the access. Writing ``CTRL``, ``STATUS`` and ``HOLD`` is always allowed; a
+write of 1 to an error bit in the same engine cycle in which the error recurs
+leaves the bit set.
+
+A ``HOLD`` write takes effect at the end of the engine cycle in which it is
+carried out, and the scheduler decides each tile start from the value that
+``HOLD`` has during that cycle. The table gives the outcomes where a hold meets
+a tile start, a stop or a core reset. Two APB writes are always many engine
+cycles apart, because each access crosses to the engine's clock and back.
+
+.. list-table:: Where a hold meets other requests
+   :header-rows: 1
+
+   * - Case
+     - Outcome
+   * - ``HOLD`` set in the engine cycle before the one in which the next tile
+       would start
+     - That tile is held. It starts in the engine cycle after ``HOLD`` is
+       cleared, if ``RUN`` is still set.
+   * - ``HOLD`` set in the engine cycle in which the next tile starts
+     - That tile starts, because ``HOLD`` still reads 0 in that cycle, and it
+       is computed and delivered in full. The tile after it is held, and
+       ``HELD`` sets once the started tile's write-backs are done.
+   * - ``HOLD`` set in the engine cycle after a tile has started
+     - The same: the started tile is delivered in full and the tile after it
+       is held.
+   * - ``HOLD`` set, then ``RUN`` cleared
+     - No tile starts after the ``HOLD`` write. The stop discards the held
+       tiles, the tile in flight, if any, is delivered, and ``BUSY`` clears as
+       in Run and stop. ``HOLD`` stays 1, and ``HELD`` reads 1 once the tile
+       in flight and its write-backs are done.
+   * - ``RUN`` cleared, then ``HOLD`` set
+     - The same outcome. The stop discards the buffered tiles, so no tile can
+       start between the two writes.
+   * - ``HOLD`` cleared, then ``RUN`` cleared
+     - A tile that waits full in its buffer starts as it would without the
+       hold. If ``HELD`` was set, it starts in the engine cycle after the
+       ``HOLD`` write, well before the stop, and is delivered in full. The
+       stop discards every tile that has not started by the engine cycle in
+       which it is carried out.
+   * - ``RUN`` cleared, then ``HOLD`` cleared
+     - The stop discards every buffered tile, and no tile starts.
+   * - ``HOLD`` write carried out in the engine cycle in which the core
+       enters reset
+     - The reset wins, and ``HOLD`` reads 0 after the reset. The access ends
+       as given in Resets for a core reset during an access, and the write is
+       never carried out after the reset.
 
 Test ports
 ----------
