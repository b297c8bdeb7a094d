--- a/tb/bael_npu_tb.sv
+++ b/tb/bael_npu_tb.sv
@@ -6,6 +6,7 @@
   localparam logic [11:0] STATUS = 12'h004;
   localparam logic [11:0] GEOMETRY = 12'h010;
   localparam logic [11:0] RELU = 12'h014;
+  localparam logic [11:0] HOLD = 12'h018;
   localparam logic [11:0] WADDR = 12'h020;
   localparam logic [11:0] WDATA_LO = 12'h024;
   localparam logic [11:0] WDATA_HI = 12'h028;
@@ -16,6 +17,7 @@
 
   localparam logic [31:0] BUSY = 32'h1;
   localparam logic [31:0] FRAME = 32'h2;
+  localparam logic [31:0] HELD = 32'h4;
   localparam logic [31:0] LAST_ERROR = 32'h100;
   localparam logic [31:0] USER_ERROR = 32'h200;
   localparam logic [31:0] GEOMETRY_RESET = 32'h101;
@@ -27,6 +29,8 @@
   localparam int MAX_OUTPUT = 64 * PIXELS;
   localparam int APB_TIMEOUT = 400;
   localparam int OUTPUT_TIMEOUT = 40000;
+  localparam int TILE_CYCLES = 9216;
+  localparam int HOLD_WATCH = 2 * TILE_CYCLES;
 
   // Ports
   logic core_clk = 1'b0;
@@ -87,6 +91,8 @@
 
   // Run settings
   string test_name = "workload";
+  string test_list = "workload";
+  string seed_list = "1";
   string case_name = "";
   string cases_dir = "tests/cases";
   int seed = 1;
@@ -97,7 +103,8 @@
   bit keep_going = 1'b0;
   int failures = 0;
   longint core_cycle = 0;
-  bit test_started = 1'b0;
+  int tests_finished = 0;
+  event test_go;
 
   // Loop bounds held in variables keep the simulator from unrolling the loops
   int channels = 8;
@@ -170,6 +177,11 @@
   int output_stall_percent = 0;
   int output_stall_max = 0;
   int output_stall_left = 0;
+  bit hold_output_watch = 1'b0;
+  bit hold_input_watch = 1'b0;
+  longint output_limit = 0;
+  longint input_limit = 0;
+  longint last_input_cycle = 0;
 
   // Stream driver and checker
   always @(posedge core_clk) begin : streams
@@ -211,6 +223,12 @@
         fail("input beat taken after RUN was cleared");
       end
       input_beats = input_beats + 1;
+      last_input_cycle = core_cycle;
+      if (hold_input_watch && input_beats > input_limit) begin
+        fail($sformatf("input beat %0d taken past the full buffers and the two ahead (%0d allowed)",
+                       input_beats, input_limit));
+        hold_input_watch = 1'b0;
+      end
       if (input_queue.size() > 0) begin
         void'(input_queue.pop_front());
       end
@@ -241,6 +259,10 @@
     // Output transfer at this edge
     if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
       output_beats = output_beats + 1;
+      if (hold_output_watch && output_beats > output_limit) begin
+        fail($sformatf("output beat %0d while held, %0d allowed", output_beats, output_limit));
+        hold_output_watch = 1'b0;
+      end
       if (m_axis_tlast === 1'b1) begin
         tile_end_cycle.push_back(core_cycle);
       end
@@ -322,6 +344,7 @@
   logic [31:0] access_data = 32'd0;
   bit access_refused = 1'b0;
   realtime apb_done_time = -1.0;
+  realtime access_edge_time = -1.0;
 
   initial begin : apb_master
     int kind;
@@ -352,6 +375,9 @@
       do begin
         @(posedge apb_clk);
         waits++;
+        if (waits == 1) begin
+          access_edge_time = $realtime;
+        end
       end while (apb_pready !== 1'b1 && waits < APB_TIMEOUT);
       if (waits >= APB_TIMEOUT) begin
         fail($sformatf("APB access to %h not answered in %0d cycles", address, APB_TIMEOUT));
@@ -790,6 +816,7 @@
     reg_expect(STATUS, 32'd0);
     reg_expect(GEOMETRY, GEOMETRY_RESET);
     reg_expect(RELU, 32'd0);
+    reg_expect(HOLD, 32'd0);
     reg_expect(WADDR, 32'd0);
     reg_expect(WDATA_LO, 32'd0);
     reg_expect(WDATA_HI, 32'd0);
@@ -866,7 +893,7 @@
   task automatic test_registers();
     logic [31:0] value;
     logic [31:0] geometry;
-    logic [11:0] unmapped[$] = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h02C, 12'h030, 12'h0FC,
+    logic [11:0] unmapped[$] = '{12'h008, 12'h00C, 12'h01C, 12'h418, 12'h02C, 12'h030, 12'h0FC,
                                    12'h140, 12'h1FC, 12'h240, 12'h300, 12'h810, 12'h904, 12'hFFC};
     logic [11:0] misaligned[$] = '{12'h001, 12'h011, 12'h012, 12'h013, 12'h102, 12'h227};
     logic [31:0] bad_bias[$] = '{32'h0040_0000, 32'hFFBF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF,
@@ -1416,23 +1443,475 @@
     run_frames("saturate2");
   endtask
 
+  // Tile hold
+
+  task automatic hold_write(input logic [31:0] value);
+    logic [31:0] unused;
+    bit refused;
+    apb_access(1'b1, HOLD, value, 1'b1, unused, refused);
+    if (refused) begin
+      fail($sformatf("HOLD write of %h refused", value));
+    end
+  endtask
+
+  task automatic hold_expect(input bit value);
+    logic [31:0] data;
+    bit refused;
+    apb_access(1'b0, HOLD, 32'd0, 1'b1, data, refused);
+    if (refused) begin
+      fail("HOLD read refused");
+    end else if (data !== {31'd0, value}) begin
+      fail($sformatf("HOLD reads %h, expected %0d", data, value));
+    end
+  endtask
+
+  // Check HELD. The hold cases never stall the output, and the last pixels of
+  // a tile then leave before its layer-2 write-back ends, so a set HELD must
+  // find the started tiles' output complete.
+  task automatic held_expect(input bit value, input string when, input longint out_base = -1);
+    logic [31:0] data;
+    reg_read(STATUS, data);
+    if (data[2] !== value) begin
+      fail($sformatf("HELD reads %b %s, expected %0d (STATUS %h)", data[2], when, value, data));
+    end else if (value && out_base >= 0 && (output_beats - out_base) % PIXELS != 0) begin
+      fail($sformatf("HELD reads 1 %s with %0d beats of a tile still to come", when,
+                     PIXELS - (output_beats - out_base) % PIXELS));
+    end
+  endtask
+
+  // Wait for HELD after the tile that ends at output beat tile_end. A read
+  // started as the tile's last group of four pixels begins to leave is
+  // answered within about 50 cycles of that group's issue, while the layer-2
+  // write-back is still due or running (it ends 67 cycles after the issue), so
+  // HELD must still read 0 there.
+  task automatic wait_held(input longint out_base, input longint tile_end, input string when);
+    logic [31:0] data;
+    bit refused;
+    longint start;
+    if (output_beats < tile_end - 3) begin
+      wait_output_count(tile_end - 3);
+      apb_access(1'b0, STATUS, 32'd0, 1'b0, data, refused);
+      if (!refused && data[2] !== 1'b0) begin
+        fail($sformatf("HELD reads 1 %s as the last group of a tile leaves", when));
+      end
+    end
+    start = core_cycle;
+    do begin
+      reg_read(STATUS, data);
+      if (core_cycle - start > HOLD_WATCH) begin
+        fail($sformatf("HELD still clear %0d cycles %s", HOLD_WATCH, when));
+        return;
+      end
+    end while (data[2] !== 1'b1);
+    if ((output_beats - out_base) % PIXELS != 0) begin
+      fail($sformatf("HELD reads 1 %s with %0d beats of a tile still to come", when,
+                     PIXELS - (output_beats - out_base) % PIXELS));
+    end
+  endtask
+
+  // Watch a held engine for two tile times. No output beat may leave, and the
+  // input must stop at exactly input_allowed beats with s_axis_tready low.
+  task automatic watch_held(input longint input_allowed, input logic [31:0] status, input string when);
+    @(negedge core_clk);
+    output_limit = output_beats;
+    input_limit = input_allowed;
+    hold_output_watch = 1'b1;
+    hold_input_watch = 1'b1;
+    for (int quarter = 0; quarter < 4; quarter++) begin
+      wait_core(HOLD_WATCH / 4);
+      reg_expect(STATUS, status, BUSY | FRAME | HELD);
+    end
+    reg_sync();
+    @(negedge core_clk);
+    if (input_beats != input_allowed) begin
+      fail($sformatf("input stopped at %0d beats %s, expected %0d (full buffers and two ahead)",
+                     input_beats, when, input_allowed));
+    end
+    if (input_queue.size() > 0 && s_axis_tready !== 1'b0) begin
+      fail($sformatf("s_axis_tready %b %s with the buffers full", s_axis_tready, when));
+    end
+    $display("bench: held %0d cycles %s, input at %0d beats (%s)", HOLD_WATCH, when, input_beats, now());
+  endtask
+
+  task automatic release_hold();
+    hold_write(32'd0);
+    @(negedge core_clk);
+    hold_output_watch = 1'b0;
+    hold_input_watch = 1'b0;
+  endtask
+
+  task automatic test_hold_registers();
+    $display("bench: HOLD reset value, read-back and HELD when idle");
+    hold_expect(1'b0);
+    reg_expect(STATUS, 32'd0);
+    hold_write(32'h1);
+    hold_expect(1'b1);
+    reg_expect(STATUS, HELD);
+    reg_write(STATUS, 32'hFFFF_FFFF);
+    reg_expect(STATUS, HELD);
+    hold_write(32'hFFFF_FFFE);
+    hold_expect(1'b0);
+    reg_expect(STATUS, 32'd0);
+    hold_write(32'hFFFF_FFFF);
+    hold_expect(1'b1);
+
+    $display("bench: HOLD apart from its neighbours");
+    reg_write(RELU, 32'h2);
+    reg_write(WADDR, 32'd7);
+    hold_write(32'h0);
+    reg_expect(RELU, 32'h2);
+    reg_expect(WADDR, 32'd7);
+    reg_expect(CTRL, 32'd0);
+    reg_write(RELU, 32'h1);
+    hold_expect(1'b0);
+    hold_write(32'h1);
+    reg_write(WADDR, 32'd0);
+    reg_write(RELU, 32'h0);
+    hold_expect(1'b1);
+    reg_write_refused(12'h418, 32'h0);
+    reg_write_refused(12'h019, 32'h0);
+    hold_expect(1'b1);
+
+    $display("bench: HOLD written while BUSY");
+    configure("small", 1'b1);
+    start_run();
+    reg_expect(STATUS, BUSY | HELD, BUSY | FRAME | HELD);
+    hold_write(32'h0);
+    hold_expect(1'b0);
+    reg_expect(STATUS, BUSY, BUSY | FRAME | HELD);
+    reg_expect(CTRL, 32'h1);
+    hold_write(32'h1);
+    hold_expect(1'b1);
+    reg_expect(STATUS, BUSY | HELD, BUSY | FRAME | HELD);
+    reg_write_refused(RELU, 32'h3);
+    reg_expect(RELU, config_value(RELU));
+    reg_expect(CTRL, 32'h1);
+    stop_run();
+    wait_not_busy();
+    hold_expect(1'b1);
+    reg_expect(STATUS, HELD);
+    hold_write(32'h0);
+    reg_expect(STATUS, 32'd0);
+
+    configure("small", 1'b0);
+    run_frames("small");
+  endtask
+
+  // A hold that lands in layer 2 of tile 1 or in layer 1 of tile 2. The tile
+  // in progress completes, the next two fill the buffers and two beats wait.
+  task automatic test_hold_frame();
+    longint out_base;
+    longint in_base;
+    int done;
+    configure("mixed", 1'b1);
+    start_run();
+    build_frame("mixed");
+    reg_sync();
+    @(negedge core_clk);
+    out_base = output_beats;
+    in_base = input_beats + 3;
+    send_garbage(3);
+    send_frame();
+    expect_tiles(0, frame_tiles);
+    wait_output_count(out_base + 16);
+    held_expect(1'b0, "while running with HOLD clear");
+
+    if (test_random(2) == 0) begin
+      wait_output_count(out_base + PIXELS + 40 + test_random(100));
+      $display("bench: hold set in layer 2 of tile 1 (%s)", now());
+    end else begin
+      wait_output_count(out_base + 2 * PIXELS);
+      wait_core(600 + test_random(2400));
+      $display("bench: hold set in layer 1 of tile 2 (%s)", now());
+    end
+    hold_write(32'h1);
+    @(negedge core_clk);
+    done = int'((output_beats - out_base) / PIXELS) + 1;
+    output_limit = out_base + done * PIXELS;
+    hold_output_watch = 1'b1;
+    held_expect(1'b0, "with a tile in progress");
+    wait_held(out_base, out_base + done * PIXELS, "after the hold");
+    wait_core(200);
+    if (output_beats != out_base + done * PIXELS) begin
+      fail($sformatf("held after %0d output beats, expected %0d tiles", output_beats - out_base, done));
+    end
+    watch_held(in_base + (done + 2) * PIXELS + 2, BUSY | FRAME | HELD, "in the frame");
+
+    $display("bench: hold released");
+    release_hold();
+    held_expect(1'b0, "after the release");
+    wait_outputs();
+    $display("bench: held frame checked (%s)", now());
+    stop_run();
+    wait_not_busy();
+    flush_input();
+
+    $display("bench: frame with HOLD clear after the release");
+    configure("mixed_b", 1'b0);
+    run_frames("mixed_b");
+  endtask
+
+  task automatic test_hold_stop();
+    longint out_base;
+    longint in_base;
+    configure("mixed", 1'b1);
+
+    $display("bench: stop with HOLD set");
+    start_run();
+    build_frame("mixed");
+    reg_sync();
+    @(negedge core_clk);
+    out_base = output_beats;
+    send_garbage(2);
+    send_frame();
+    expect_tiles(0, frame_tiles);
+    wait_output_count(out_base + 64 + test_random(128));
+    hold_write(32'h1);
+    @(negedge core_clk);
+    output_limit = out_base + PIXELS;
+    hold_output_watch = 1'b1;
+    held_expect(1'b0, "with a tile in progress");
+    wait_held(out_base, out_base + PIXELS, "before the stop");
+    wait_core(200);
+    stop_run();
+    wait_not_busy();
+    hold_expect(1'b1);
+    reg_expect(STATUS, HELD);
+    flush_input();
+    if (output_beats != out_base + PIXELS) begin
+      fail($sformatf("%0d output beats in a stopped held frame, expected %0d", output_beats - out_base, PIXELS));
+    end
+    clear_expect();
+    wait_core(2000);
+
+    $display("bench: RUN set with HOLD set");
+    start_run();
+    build_frame("mixed_b");
+    reg_sync();
+    @(negedge core_clk);
+    out_base = output_beats;
+    in_base = input_beats + 5;
+    send_garbage(5);
+    send_frame();
+    expect_tiles(0, frame_tiles);
+    watch_held(in_base + 2 * PIXELS + 2, BUSY | FRAME | HELD, "from the frame start");
+    release_hold();
+    wait_outputs();
+    $display("bench: frame held from its start checked (%s)", now());
+    stop_run();
+    wait_not_busy();
+    hold_expect(1'b0);
+    reg_expect(STATUS, 32'd0);
+    flush_input();
+  endtask
+
+  task automatic test_hold_reset();
+    longint in_base;
+    $display("bench: an APB reset leaves HOLD");
+    hold_write(32'h1);
+    reg_sync();
+    apb_reset_pulse(30000 + test_random(20000));
+    wait_apb(4);
+    hold_expect(1'b1);
+    reg_expect(STATUS, HELD);
+    reg_sync();
+
+    $display("bench: a core reset clears HOLD");
+    core_reset_pulse(30000 + test_random(20000));
+    wait_apb(8);
+    hold_expect(1'b0);
+    reg_expect(STATUS, 32'd0);
+
+    $display("bench: resets of a held engine");
+    configure("small", 1'b1);
+    hold_write(32'h1);
+    start_run();
+    build_frame("small");
+    reg_sync();
+    @(negedge core_clk);
+    in_base = input_beats + 2;
+    send_garbage(2);
+    send_frame();
+    watch_held(in_base + 2 * PIXELS + 2, BUSY | FRAME | HELD, "before the APB reset");
+    apb_reset_pulse(30000 + test_random(20000));
+    wait_apb(4);
+    hold_expect(1'b1);
+    watch_held(in_base + 2 * PIXELS + 2, BUSY | FRAME | HELD, "after the APB reset");
+    @(negedge core_clk);
+    hold_output_watch = 1'b0;
+    hold_input_watch = 1'b0;
+    flush_input();
+    core_reset_pulse(30000 + test_random(20000));
+    wait_apb(8);
+    expect_reset_values();
+    reg_expect(STATUS, 32'd0);
+
+    $display("bench: frame after the core reset, with HOLD clear");
+    configure("small", 1'b1);
+    run_frames("small_b");
+  endtask
+
+  // Sweep the write that sets HOLD across a tile start, one tile per offset.
+  // The tile's last beat is taken at core edge E, tile_filled is set at E + 1,
+  // the buffer counts as full from E + 2, and the scheduler starts the tile at
+  // edge E + 3. The write's request rises at the APB edge of its access
+  // phase, the two-flop synchronizer passes it at the next two core edges, the
+  // access is captured at the third and stored at the fourth, so HOLD is set
+  // at edge c + 3, c being the first core edge after that APB edge. The tile
+  // is held when the store edge comes before its start edge, and starts (with
+  // HOLD set) when the store edge is the start edge or later.
+  task automatic hold_sweep_point(input int tile, input int offset, input longint out_base);
+    realtime edge_time;
+    longint access_ps;
+    longint first_ps;
+    longint store_edge;
+    longint start_edge;
+    bit held;
+    string when;
+    string outcome;
+    logic [31:0] status;
+
+    // Bring in the tile without its last beat, once the tile before is out
+    send_beats(tile * PIXELS, PIXELS - 1);
+    wait_input_drained(4000);
+    wait_output_count(out_base + tile * PIXELS);
+    wait_core(300);
+
+    // Plan the edges from the APB edge of the access phase, two APB cycles on.
+    // The time is copied to a variable before it is scaled, because the
+    // simulator truncates $realtime to whole nanoseconds inside an expression.
+    reg_sync();
+    @(posedge apb_clk);
+    edge_time = $realtime;
+    access_ps = longint'($floor(edge_time * 1000.0 + 0.5)) + 20000;
+
+    // Core edge n comes at first_ps + (n - 1) periods
+    first_ps = period_ps - period_ps / 2;
+    store_edge = (access_ps - first_ps) / period_ps + 2 + 3;
+    start_edge = store_edge + offset;
+    held = store_edge < start_edge;
+    queue_access(WRITE_ANY, HOLD, 32'h1, 32'hFFFF_FFFF, 1'b0);
+
+    // Offer the last beat so that it is taken at edge start_edge - 3
+    while (core_cycle < start_edge - 5) begin
+      @(negedge core_clk);
+    end
+    input_queue.push_back(frame_beats[tile * PIXELS + PIXELS - 1]);
+    reg_sync();
+    if (access_refused) begin
+      fail("HOLD write of 00000001 refused");
+    end
+    edge_time = access_edge_time;
+    if (longint'($floor(edge_time * 1000.0 + 0.5)) != access_ps) begin
+      fail($sformatf("access phase at %.3f ns, planned at %0d ps", access_edge_time, access_ps));
+    end
+    if (last_input_cycle != start_edge - 3) begin
+      fail($sformatf("last beat of tile %0d taken at edge %0d, planned at %0d", tile, last_input_cycle, start_edge - 3));
+    end
+    when = $sformatf("with the HOLD store at edge %0d and the start of tile %0d at edge %0d", store_edge, tile, start_edge);
+    outcome = held ? "held" : "started";
+    $display("bench: tile %0d, HOLD store at edge %0d, start at edge %0d: expect it %s", tile, store_edge, start_edge, outcome);
+
+    // Judge the outcome: the tile is held, or it runs through with HOLD set
+    if (held) begin
+      status = tile == frame_tiles - 1 ? BUSY | HELD : BUSY | FRAME | HELD;
+      held_expect(1'b1, when, out_base);
+      watch_held(input_beats, status, when);
+      release_hold();
+      wait_output_count(out_base + (tile + 1) * PIXELS);
+    end else begin
+      @(negedge core_clk);
+      output_limit = out_base + (tile + 1) * PIXELS;
+      hold_output_watch = 1'b1;
+      held_expect(1'b0, when);
+      wait_held(out_base, out_base + (tile + 1) * PIXELS, when);
+      release_hold();
+    end
+  endtask
+
+  task automatic test_hold_sweep();
+    longint out_base;
+    configure("mixed", 1'b1);
+    start_run();
+    build_frame("mixed");
+    reg_sync();
+    @(negedge core_clk);
+    out_base = output_beats;
+    expect_tiles(0, frame_tiles);
+    send_garbage(2);
+    for (int tile = 0; tile < frame_tiles; tile++) begin
+      hold_sweep_point(tile, tile - frame_tiles / 2, out_base);
+    end
+    wait_outputs();
+    $display("bench: hold sweep checked (%s)", now());
+    stop_run();
+    wait_not_busy();
+    flush_input();
+  endtask
+
+  // Split a list of names or numbers at its commas
+  function automatic void split_list(input string text, ref string items[$]);
+    int first;
+    items.delete();
+    first = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        items.push_back(text.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  function automatic void seed_random(input int value);
+    seed = value;
+    test_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h5A5A_0000;
+    stream_state = 32'h7F4A_7C15 ^ (seed * 32'h0003_0007);
+    void'(test_random(0));
+    void'(stream_random(0));
+  endfunction
+
+  // Reset the engine and the bench's stream state between the tests of a run
+  task automatic restart();
+    reg_sync();
+    @(negedge core_clk);
+    input_queue.delete();
+    expect_queue.delete();
+    input_abort = 1'b1;
+    input_closed = 1'b0;
+    input_idle_percent = 0;
+    input_idle_left = 0;
+    output_stall_percent = 0;
+    output_stall_left = 0;
+    output_hold = 1'b0;
+    output_hold_at = -1;
+    hold_output_watch = 1'b0;
+    hold_input_watch = 1'b0;
+    input_starved = 0;
+    output_waits = 0;
+    tile_end_cycle.delete();
+    wait_core(2);
+    bring_up();
+  endtask
+
   // Main sequence
   initial begin : main
-    void'($value$plusargs("test=%s", test_name));
+    string tests[$];
+    string seeds[$];
+    void'($value$plusargs("test=%s", test_list));
     void'($value$plusargs("case=%s", case_name));
     void'($value$plusargs("cases=%s", cases_dir));
-    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("seed=%s", seed_list));
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
     void'($value$plusargs("period_ns=%f", period_ns));
     keep_going = $test$plusargs("keep_going");
     period_ps = int'(period_ns * 1000.0);
-    test_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h5A5A_0000;
-    stream_state = 32'h7F4A_7C15 ^ (seed * 32'h0003_0007);
-    void'(test_random(0));
-    void'(stream_random(0));
+    split_list(test_list, tests);
+    split_list(seed_list, seeds);
+    test_name = tests[0];
+    seed_random(seeds[0].atoi());
     apb_phase_ps = 1001 + 2 * ((seed * 1237) % 4000);
-    $display("bench: test %s, seed %0d, core clock %0d ps, APB clock 10000 ps from %0d ps",
-             test_name, seed, period_ps, apb_phase_ps);
+    $display("bench: test %s, seed %s, core clock %0d ps, APB clock 10000 ps from %0d ps",
+             test_list, seed_list, period_ps, apb_phase_ps);
 
     fork
       forever begin
@@ -1457,115 +1936,203 @@
       end
     join_none
 
-    if (!(test_name inside {"workload", "stalls", "registers", "malformed", "borders", "wide", "stop", "core_reset", "apb_reset", "reset_handshake", "extremes"})) begin
-      fail({"unknown test ", test_name});
+    foreach (tests[i]) begin
+      if (!(tests[i] inside {"workload", "stalls", "registers", "malformed", "borders", "wide", "stop", "core_reset", "apb_reset", "reset_handshake", "extremes",
+                             "hold_registers", "hold_frame", "hold_stop", "hold_reset", "hold_sweep"})) begin
+        fail({"unknown test ", tests[i]});
+      end
     end
     bring_up();
-    test_started = 1'b1;
-  end
 
-  task automatic finish_test();
-    reg_sync();
-    wait_core(100);
-    if (expect_queue.size() != 0) begin
-      fail($sformatf("%0d expected output beats never seen", expect_queue.size()));
+    // Run the tests in turn, each from reset with its own seed
+    foreach (tests[i]) begin
+      if (i > 0) begin
+        restart();
+        test_name = tests[i];
+        seed_random(i < seeds.size() ? seeds[i].atoi() : seed + 1);
+        $display("bench: test %s, seed %0d (%s)", test_name, seed, now());
+      end
+      -> test_go;
+      wait (tests_finished == i + 1);
     end
+
     if (failures != 0) begin
-      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
+      $display("BENCH FAIL %s: %0d checks failed", test_list, failures);
       $fatal(1, "bench failed");
     end
     $display("bench: %0d input and %0d output beats in %0d core cycles", input_beats, output_beats, core_cycle);
     $display("BENCH PASS");
     $finish;
+  end
+
+  task automatic finish_test();
+    reg_sync();
+    wait_core(100);
+    if (expect_queue.size() != 0) begin
+      fail($sformatf("%0d expected output beats never seen", expect_queue.size()));
+    end
+    tests_finished++;
   endtask
 
   // Each test runs in its own process, which keeps the simulator's code small
 
   initial begin : run_workload
-    wait (test_started);
-    if (test_name == "workload") begin
-      test_workload();
-      finish_test();
+    forever begin
+      @(test_go);
+      if (test_name == "workload") begin
+        test_workload();
+        finish_test();
+      end
     end
   end
 
   initial begin : run_stalls
-    wait (test_started);
-    if (test_name == "stalls") begin
-      test_stalls();
-      finish_test();
+    forever begin
+      @(test_go);
+      if (test_name == "stalls") begin
+        test_stalls();
+        finish_test();
+      end
     end
   end
 
   initial begin : run_registers
-    wait (test_started);
-    if (test_name == "registers") begin
-      test_registers();
-      finish_test();
+    forever begin
+      @(test_go);
+      if (test_name == "registers") begin
+        test_registers();
+        finish_test();
+      end
     end
   end
 
   initial begin : run_malformed
-    wait (test_started);
-    if (test_name == "malformed") begin
-      test_malformed();
-      finish_test();
+    forever begin
+      @(test_go);
+      if (test_name == "malformed") begin
+        test_malformed();
+        finish_test();
+      end
     end
   end
 
   initial begin : run_borders
-    wait (test_started);
-    if (test_name == "borders") begin
-      test_borders();
-      finish_test();
+    forever begin
+      @(test_go);
+      if (test_name == "borders") begin
+        test_borders();
+        finish_test();
+      end
     end
   end
 
   initial begin : run_wide
-    wait (test_started);
-    if (test_name == "wide") begin
-      test_wide();
-      finish_test();
+    forever begin
+      @(test_go);
+      if (test_name == "wide") begin
+        test_wide();
+        finish_test();
+      end
     end
   end
 
   initial begin : run_stop
-    wait (test_started);
-    if (test_name == "stop") begin
-      test_stop();
-      finish_test();
+    forever begin
+      @(test_go);
+      if (test_name == "stop") begin
+        test_stop();
+        finish_test();
+      end
     end
   end
 
   initial begin : run_core_reset
-    wait (test_started);
-    if (test_name == "core_reset") begin
-      test_core_reset();
-      finish_test();
+    forever begin
+      @(test_go);
+      if (test_name == "core_reset") begin
+        test_core_reset();
+        finish_test();
+      end
     end
   end
 
   initial begin : run_apb_reset
-    wait (test_started);
-    if (test_name == "apb_reset") begin
-      test_apb_reset();
-      finish_test();
+    forever begin
+      @(test_go);
+      if (test_name == "apb_reset") begin
+        test_apb_reset();
+        finish_test();
+      end
     end
   end
 
   initial begin : run_reset_handshake
-    wait (test_started);
-    if (test_name == "reset_handshake") begin
-      test_reset_handshake();
-      finish_test();
+    forever begin
+      @(test_go);
+      if (test_name == "reset_handshake") begin
+        test_reset_handshake();
+        finish_test();
+      end
     end
   end
 
   initial begin : run_extremes
-    wait (test_started);
-    if (test_name == "extremes") begin
-      test_extremes();
-      finish_test();
+    forever begin
+      @(test_go);
+      if (test_name == "extremes") begin
+        test_extremes();
+        finish_test();
+      end
+    end
+  end
+
+  initial begin : run_hold_registers
+    forever begin
+      @(test_go);
+      if (test_name == "hold_registers") begin
+        test_hold_registers();
+        finish_test();
+      end
+    end
+  end
+
+  initial begin : run_hold_frame
+    forever begin
+      @(test_go);
+      if (test_name == "hold_frame") begin
+        test_hold_frame();
+        finish_test();
+      end
+    end
+  end
+
+  initial begin : run_hold_stop
+    forever begin
+      @(test_go);
+      if (test_name == "hold_stop") begin
+        test_hold_stop();
+        finish_test();
+      end
+    end
+  end
+
+  initial begin : run_hold_reset
+    forever begin
+      @(test_go);
+      if (test_name == "hold_reset") begin
+        test_hold_reset();
+        finish_test();
+      end
+    end
+  end
+
+  initial begin : run_hold_sweep
+    forever begin
+      @(test_go);
+      if (test_name == "hold_sweep") begin
+        test_hold_sweep();
+        finish_test();
+      end
     end
   end
 
