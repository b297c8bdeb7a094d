// Bael-NPU top-level testbench

module bael_npu_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] GEOMETRY = 12'h010;
  localparam logic [11:0] RELU = 12'h014;
  localparam logic [11:0] WADDR = 12'h020;
  localparam logic [11:0] WDATA_LO = 12'h024;
  localparam logic [11:0] WDATA_HI = 12'h028;
  localparam logic [11:0] BIAS1 = 12'h100;
  localparam logic [11:0] BIAS2 = 12'h120;
  localparam logic [11:0] QUANT1 = 12'h200;
  localparam logic [11:0] QUANT2 = 12'h220;

  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] FRAME = 32'h2;
  localparam logic [31:0] LAST_ERROR = 32'h100;
  localparam logic [31:0] USER_ERROR = 32'h200;
  localparam logic [31:0] GEOMETRY_RESET = 32'h101;

  localparam int PIXELS = 256;
  localparam int WEIGHT_WORDS = 144;
  localparam int MAX_CONFIG = 64;
  localparam int MAX_INPUT = 32 * PIXELS;
  localparam int MAX_OUTPUT = 64 * PIXELS;
  localparam int APB_TIMEOUT = 400;
  localparam int OUTPUT_TIMEOUT = 40000;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  wire m_axis_tuser;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  bael_npu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  string cases_dir = "tests/cases";
  int seed = 1;
  real period_ns = 0.889;
  int period_ps = 889;
  int apb_phase_ps = 3001;
  int watchdog_us = 3000;
  bit keep_going = 1'b0;
  int failures = 0;
  longint core_cycle = 0;
  bit test_started = 1'b0;

  // Loop bounds held in variables keep the simulator from unrolling the loops
  int channels = 8;
  int rounds = 4;

  // Random numbers
  int unsigned test_state = 32'h1234_5678;
  int unsigned stream_state = 32'h8765_4321;

  function automatic int unsigned test_random(input int unsigned limit);
    test_state ^= test_state << 13;
    test_state ^= test_state >> 17;
    test_state ^= test_state << 5;
    return limit == 0 ? test_state : test_state % limit;
  endfunction

  function automatic int unsigned stream_random(input int unsigned limit);
    stream_state ^= stream_state << 13;
    stream_state ^= stream_state >> 17;
    stream_state ^= stream_state << 5;
    return limit == 0 ? stream_state : stream_state % limit;
  endfunction

  function automatic string now();
    return $sformatf("%.3f ns, core cycle %0d", $realtime, core_cycle);
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: %s (%s)", test_name, message, now());
    if (!keep_going) begin
      $fatal(1, "bench check failed");
    end
  endtask

  // Stream state of the test and the stream process
  typedef struct packed {
    logic user;
    logic last;
    logic [63:0] data;
  } beat_t;

  typedef struct packed {
    logic user;
    logic last;
    logic [63:0] data;
    logic [15:0] tile;
    logic [8:0] pixel;
  } expect_t;

  beat_t input_queue[$];
  expect_t expect_queue[$];
  longint tile_end_cycle[$];
  longint input_beats = 0;
  longint output_beats = 0;
  longint input_starved = 0;
  longint output_waits = 0;
  int core_reset_edges = 0;
  bit streams_quiet = 1'b0;
  bit input_closed = 1'b0;
  bit input_abort = 1'b0;
  bit outputs_live = 1'b0;
  bit reset_checks = 1'b0;
  bit output_enabled = 1'b0;
  bit output_hold = 1'b0;
  longint output_hold_at = -1;
  int input_idle_percent = 0;
  int input_idle_max = 0;
  int input_idle_left = 0;
  int output_stall_percent = 0;
  int output_stall_max = 0;
  int output_stall_left = 0;

  // Stream driver and checker
  always @(posedge core_clk) begin : streams
    bit input_taken;
    expect_t expected;
    core_cycle = core_cycle + 1;

    // Track the core reset: the engine enters reset at the third edge, so
    // the streams must be quiet from the fourth on
    if (core_rst_n == 1'b0 && reset_checks) begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges >= 4) begin
        streams_quiet = 1'b1;
      end
    end else begin
      core_reset_edges = 0;
    end

    if (outputs_live && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid))) begin
      fail("s_axis_tready or m_axis_tvalid unknown");
    end
    if (streams_quiet && (s_axis_tready === 1'b1 || m_axis_tvalid === 1'b1)) begin
      fail($sformatf("s_axis_tready %b, m_axis_tvalid %b in reset or before RUN was set again (core_rst_n %b for %0d edges)",
                     s_axis_tready, m_axis_tvalid, core_rst_n, core_reset_edges));
    end

    // Count stalls: engine ready without a beat, beat waiting for the bench
    if (!s_axis_tvalid && s_axis_tready === 1'b1 && input_queue.size() > 0) begin
      input_starved = input_starved + 1;
    end
    if (m_axis_tvalid === 1'b1 && !m_axis_tready) begin
      output_waits = output_waits + 1;
    end

    // Input transfer at this edge
    input_taken = s_axis_tvalid && s_axis_tready === 1'b1;
    if (input_taken) begin
      if (input_closed) begin
        fail("input beat taken after RUN was cleared");
      end
      input_beats = input_beats + 1;
      if (input_queue.size() > 0) begin
        void'(input_queue.pop_front());
      end
    end

    // Next input beat
    if (input_abort) begin
      s_axis_tvalid <= 1'b0;
      input_abort = 1'b0;
      input_idle_left = 0;
    end else if (s_axis_tvalid && !input_taken) begin
      s_axis_tvalid <= 1'b1;
    end else if (input_queue.size() == 0) begin
      s_axis_tvalid <= 1'b0;
    end else if (input_idle_left > 0) begin
      input_idle_left = input_idle_left - 1;
      s_axis_tvalid <= 1'b0;
    end else if (input_idle_percent > 0 && stream_random(100) < input_idle_percent) begin
      input_idle_left = stream_random(input_idle_max);
      s_axis_tvalid <= 1'b0;
    end else begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= input_queue[0].data;
      s_axis_tlast <= input_queue[0].last;
      s_axis_tuser <= input_queue[0].user;
    end

    // Output transfer at this edge
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      output_beats = output_beats + 1;
      if (m_axis_tlast === 1'b1) begin
        tile_end_cycle.push_back(core_cycle);
      end
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected output beat %h (user %b, last %b)",
                       m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end else begin
        expected = expect_queue.pop_front();
        if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== {expected.user, expected.last, expected.data}) begin
          fail($sformatf("tile %0d pixel %0d: expected %h (user %b, last %b), seen %h (user %b, last %b)",
                         expected.tile, expected.pixel, expected.data, expected.user, expected.last,
                         m_axis_tdata, m_axis_tuser, m_axis_tlast));
        end
      end
      if (output_beats == output_hold_at) begin
        output_hold = 1'b1;
      end
    end

    // Output ready for the next edge
    if (output_hold || !output_enabled) begin
      m_axis_tready <= 1'b0;
    end else if (output_stall_left > 0) begin
      output_stall_left = output_stall_left - 1;
      m_axis_tready <= 1'b0;
    end else if (output_stall_percent > 0 && stream_random(100) < output_stall_percent) begin
      output_stall_left = stream_random(output_stall_max);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // APB reset watch: apb_pready stays low while the APB side is in reset
  int apb_reset_edges = 0;
  int apb_release_edges = 0;
  bit apb_live = 1'b0;

  always @(posedge apb_clk) begin : apb_watch
    if (apb_rst_n == 1'b0 && reset_checks) begin
      apb_reset_edges = apb_reset_edges + 1;
      apb_release_edges = 0;
    end else if (apb_reset_edges > 0) begin
      apb_release_edges = apb_release_edges + 1;
      if (apb_release_edges > 2) begin
        apb_reset_edges = 0;
      end
    end
    if (apb_reset_edges >= 4 && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready %b while the APB side is in reset (apb_rst_n %b, %0d edges low, %0d edges since release)",
                     apb_pready, apb_rst_n, apb_reset_edges, apb_release_edges));
    end
    if (apb_live && $isunknown(apb_pready)) begin
      fail("apb_pready unknown");
    end
  end

  // Register accesses, carried out in order by the APB master
  localparam int WRITE = 0;
  localparam int WRITE_REFUSED = 1;
  localparam int READ = 2;
  localparam int READ_REFUSED = 3;
  localparam int WRITE_ANY = 4;
  localparam int READ_ANY = 5;

  // Each queued access holds {kind, align, address, data} and a read mask
  longint access_queue[$];
  int unsigned access_masks[$];
  int accesses_queued = 0;
  int accesses_done = 0;
  logic [31:0] access_data = 32'd0;
  bit access_refused = 1'b0;
  realtime apb_done_time = -1.0;

  initial begin : apb_master
    int kind;
    bit align;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int waits;
    forever begin
      wait (accesses_done != accesses_queued);
      {kind, align, address, data} = {29'd0, access_queue[0][47:0]};
      mask = access_masks[0];

      // Setup phase at the next edge, or at once after an access or when unaligned
      if (align && $realtime != apb_done_time) begin
        @(posedge apb_clk);
      end
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= kind == WRITE || kind == WRITE_REFUSED || kind == WRITE_ANY;
      apb_paddr <= address;
      apb_pwdata <= data;
      @(posedge apb_clk);
      apb_penable <= 1'b1;

      // Access phase until apb_pready
      waits = 0;
      do begin
        @(posedge apb_clk);
        waits++;
      end while (apb_pready !== 1'b1 && waits < APB_TIMEOUT);
      if (waits >= APB_TIMEOUT) begin
        fail($sformatf("APB access to %h not answered in %0d cycles", address, APB_TIMEOUT));
      end
      if ($isunknown(apb_pslverr)) begin
        fail($sformatf("apb_pslverr unknown on an access to %h", address));
      end
      access_data = apb_prdata;
      access_refused = apb_pslverr === 1'b1;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_done_time = $realtime;

      // Check the outcome
      case (kind)
        WRITE: begin
          if (access_refused) begin
            fail($sformatf("write of %h to %h refused", data, address));
          end
        end
        WRITE_REFUSED: begin
          if (!access_refused) begin
            fail($sformatf("write of %h to %h not refused", data, address));
          end
        end
        READ: begin
          if (access_refused) begin
            fail($sformatf("read of %h refused", address));
          end else if ((access_data & mask) !== (data & mask)) begin
            fail($sformatf("register %h reads %h, expected %h (mask %h)",
                           address, access_data, data, mask));
          end
        end
        READ_REFUSED: begin
          if (!access_refused) begin
            fail($sformatf("read of %h not refused", address));
          end
        end
        default: begin
        end
      endcase

      // A refused read returns zero, wherever it was refused
      if (access_refused && (kind == READ_REFUSED || kind == READ_ANY) && access_data !== 32'd0) begin
        fail($sformatf("refused read of %h returns %h, expected 0", address, access_data));
      end
      void'(access_queue.pop_front());
      void'(access_masks.pop_front());
      accesses_done++;
    end
  end

  function automatic void queue_access(input int kind, input logic [11:0] address, input logic [31:0] data,
                                       input logic [31:0] mask, input bit align);
    access_queue.push_back({16'd0, kind[2:0], align, address, data});
    access_masks.push_back(mask);
    accesses_queued++;
  endfunction

  function automatic void reg_write(input logic [11:0] address, input logic [31:0] data);
    queue_access(WRITE, address, data, 32'hFFFF_FFFF, 1'b1);
  endfunction

  function automatic void reg_write_refused(input logic [11:0] address, input logic [31:0] data);
    queue_access(WRITE_REFUSED, address, data, 32'hFFFF_FFFF, 1'b1);
  endfunction

  function automatic void reg_expect(input logic [11:0] address, input logic [31:0] value,
                                     input logic [31:0] mask = 32'hFFFF_FFFF);
    queue_access(READ, address, value, mask, 1'b1);
  endfunction

  function automatic void reg_read_refused(input logic [11:0] address);
    queue_access(READ_REFUSED, address, 32'd0, 32'hFFFF_FFFF, 1'b1);
  endfunction

  task automatic reg_sync();
    wait (accesses_done == accesses_queued);
  endtask

  // One access, carried out when the queue is empty, without a check. With
  // align clear its setup phase starts at once instead of at the next edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit align, output logic [31:0] read_data, output bit refused);
    reg_sync();
    queue_access(write ? WRITE_ANY : READ_ANY, address, data, 32'hFFFF_FFFF, align);
    reg_sync();
    read_data = access_data;
    refused = access_refused;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit refused;
    apb_access(1'b0, address, 32'd0, 1'b1, data, refused);
    if (refused) begin
      fail($sformatf("read of %h refused", address));
    end
  endtask

  function automatic void expect_busy(input bit busy);
    reg_expect(STATUS, busy ? BUSY : 32'd0, BUSY);
  endfunction

  task automatic wait_not_busy(input int limit = 600);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      reg_read(STATUS, data);
      if (!data[0]) begin
        return;
      end
    end
    fail($sformatf("BUSY still set after %0d reads of STATUS", limit));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // Case files
  logic [43:0] config_words [0:MAX_CONFIG-1];
  logic [64:0] weight_words [0:WEIGHT_WORDS];
  logic [64:0] input_words [0:MAX_INPUT];
  logic [67:0] output_words [0:MAX_OUTPUT];
  int config_count = 0;
  logic [31:0] configured_geometry = GEOMETRY_RESET;
  logic [31:0] frame_geometry = GEOMETRY_RESET;
  int frame_tiles = 0;
  beat_t frame_beats[$];
  expect_t frame_expect[$];

  function automatic string case_file(input string name, input string kind);
    return {cases_dir, "/", name, ".", kind, ".hex"};
  endfunction

  task automatic read_config(input string name);
    for (int i = 0; i < MAX_CONFIG; i++) begin
      config_words[i] = '1;
    end
    $readmemh(case_file(name, "cfg"), config_words);
    config_count = 0;
    while (config_count < MAX_CONFIG && config_words[config_count] !== '1) begin
      config_count++;
    end
    if (config_count == 0) begin
      fail({"no register writes in ", case_file(name, "cfg")});
    end
  endtask

  function automatic logic [31:0] config_value(input logic [11:0] address);
    for (int i = 0; i < config_count; i++) begin
      if (config_words[i][43:32] == address) begin
        return config_words[i][31:0];
      end
    end
    return 32'd0;
  endfunction

  task automatic load_config(input string name, input bit weights);
    $display("bench: configure %s%s", name, weights ? " with weights" : "");
    read_config(name);
    for (int i = 0; i < config_count; i++) begin
      reg_write(config_words[i][43:32], config_words[i][31:0]);
    end
    configured_geometry = config_value(GEOMETRY);
    if (weights) begin
      for (int i = 0; i <= WEIGHT_WORDS; i++) begin
        weight_words[i] = {1'b1, 64'd0};
      end
      $readmemh(case_file(name, "wgt"), weight_words);
      if (weight_words[WEIGHT_WORDS - 1][64] || !weight_words[WEIGHT_WORDS][64]) begin
        fail({"weight file is not 144 words: ", case_file(name, "wgt")});
      end
      reg_write(WADDR, 32'd0);
      for (int i = 0; i < WEIGHT_WORDS; i++) begin
        reg_write(WDATA_LO, weight_words[i][31:0]);
        reg_write(WDATA_HI, weight_words[i][63:32]);
      end
    end
  endtask

  // Build the input beats and the expected output of one frame. Padding
  // tiles get random data, since the engine reads them as zero.
  task automatic load_frame(input string name);
    int width;
    int height;
    bit right_edge;
    int real_beats;
    int next;
    read_config(name);
    frame_geometry = config_value(GEOMETRY);
    width = frame_geometry[5:0];
    height = frame_geometry[15:8];
    right_edge = frame_geometry[17];
    frame_tiles = width * (height + 1);
    real_beats = (width - (right_edge ? 1 : 0)) * height * PIXELS;
    if (frame_geometry !== configured_geometry) begin
      fail($sformatf("case %s has geometry %h, the engine holds %h", name, frame_geometry, configured_geometry));
    end

    for (int i = 0; i <= MAX_INPUT; i++) begin
      input_words[i] = {1'b1, 64'd0};
    end
    $readmemh(case_file(name, "in"), input_words);
    if ((real_beats > 0 && input_words[real_beats - 1][64]) || !input_words[real_beats][64]) begin
      fail($sformatf("%s does not hold %0d beats", case_file(name, "in"), real_beats));
    end
    for (int i = 0; i <= MAX_OUTPUT; i++) begin
      output_words[i] = {4'hF, 64'd0};
    end
    $readmemh(case_file(name, "out"), output_words);
    if (output_words[frame_tiles * PIXELS - 1][67:66] != 2'b00 || output_words[frame_tiles * PIXELS][67:66] != 2'b11) begin
      fail($sformatf("%s does not hold %0d beats", case_file(name, "out"), frame_tiles * PIXELS));
    end

    frame_beats.delete();
    frame_expect.delete();
    next = 0;
    for (int tile = 0; tile < frame_tiles; tile++) begin
      bit padding;
      padding = tile / width == height || (right_edge && tile % width == width - 1);
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        beat_t beat;
        beat.user = tile == 0 && pixel == 0;
        beat.last = pixel == PIXELS - 1;
        if (padding) begin
          beat.data = {test_random(0), test_random(0)};
        end else begin
          beat.data = input_words[next][63:0];
          next++;
        end
        frame_beats.push_back(beat);
      end
    end
    for (int i = 0; i < frame_tiles * PIXELS; i++) begin
      expect_t expected;
      expected.user = output_words[i][65];
      expected.last = output_words[i][64];
      expected.data = output_words[i][63:0];
      expected.tile = 16'(i / PIXELS);
      expected.pixel = 9'(i % PIXELS);
      frame_expect.push_back(expected);
    end
  endtask

  // Case loading runs in its own process, so that its code exists once
  string load_name = "";
  int load_kind = 0;
  bit load_weights = 1'b0;

  initial begin : loader
    forever begin
      wait (load_kind != 0);
      if (load_kind == 1) begin
        load_config(load_name, load_weights);
      end else begin
        load_frame(load_name);
      end
      load_kind = 0;
    end
  end

  task automatic configure(input string name, input bit weights);
    load_name = name;
    load_weights = weights;
    load_kind = 1;
    wait (load_kind == 0);
  endtask

  task automatic build_frame(input string name);
    reg_sync();
    load_name = name;
    load_kind = 2;
    wait (load_kind == 0);
  endtask

  task automatic send_garbage(input int count);
    reg_sync();
    @(negedge core_clk);
    for (int i = 0; i < count; i++) begin
      beat_t beat;
      beat.user = 1'b0;
      beat.last = test_random(4) == 0;
      beat.data = {test_random(0), test_random(0)};
      input_queue.push_back(beat);
    end
  endtask

  task automatic send_beats(input int first, input int count);
    reg_sync();
    @(negedge core_clk);
    for (int i = first; i < first + count; i++) begin
      input_queue.push_back(frame_beats[i]);
    end
  endtask

  task automatic send_frame();
    send_beats(0, frame_tiles * PIXELS);
  endtask

  task automatic expect_tiles(input int first, input int count);
    @(negedge core_clk);
    for (int i = first * PIXELS; i < (first + count) * PIXELS; i++) begin
      expect_queue.push_back(frame_expect[i]);
    end
  endtask

  // Keep only the expected beats up to the end of tile count-1 of the frame that began at base.
  task automatic trim_expect(input longint base, input int count);
    longint keep;
    @(negedge core_clk);
    keep = longint'(count * PIXELS) - (output_beats - base);
    while (expect_queue.size() > keep) begin
      void'(expect_queue.pop_back());
    end
  endtask

  task automatic flush_input();
    @(negedge core_clk);
    input_queue.delete();
    input_abort = 1'b1;
    wait_core(2);
  endtask

  task automatic clear_expect();
    @(negedge core_clk);
    expect_queue.delete();
  endtask

  task automatic wait_input_drained(input int limit);
    int cycles;
    cycles = 0;
    while (input_queue.size() > 0 || s_axis_tvalid) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%0d input beats not taken after %0d cycles", input_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_output_count(input longint count, input int limit = OUTPUT_TIMEOUT);
    longint seen;
    int idle;
    seen = output_beats;
    idle = 0;
    while (output_beats < count) begin
      @(negedge core_clk);
      if (output_beats != seen) begin
        seen = output_beats;
        idle = 0;
      end else if (++idle > limit) begin
        fail($sformatf("no output beat for %0d cycles, %0d of %0d beats seen", limit, output_beats, count));
        return;
      end
    end
  endtask

  task automatic wait_outputs(input int limit = OUTPUT_TIMEOUT);
    wait_output_count(output_beats + expect_queue.size(), limit);
    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d expected output beats missing", expect_queue.size()));
    end
  endtask

  // Run control
  task automatic start_run();
    reg_sync();
    streams_quiet = 1'b0;
    input_closed = 1'b0;
    reg_write(CTRL, 32'h1);
    reg_sync();
  endtask

  task automatic stop_run();
    reg_write(CTRL, 32'h0);
    reg_sync();
    input_closed = 1'b1;
  endtask

  task automatic run_frames(input string first, input string second = "");
    start_run();
    build_frame(first);
    send_garbage(3);
    send_frame();
    expect_tiles(0, frame_tiles);
    if (second != "") begin
      build_frame(second);
      send_garbage(2);
      send_frame();
      expect_tiles(0, frame_tiles);
    end
    wait_outputs();
    stop_run();
    wait_not_busy();
    flush_input();
    $display("bench: %s%s%s checked (%s)", first, second != "" ? " and " : "", second, now());
  endtask

  // Resets
  task automatic bring_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_apb(4);
    #(1000ps + test_random(5000) * 1ps);
    apb_rst_n = 1'b1;
    #(1000ps + test_random(5000) * 1ps);
    core_rst_n = 1'b1;
    wait_apb(2);
    outputs_live = 1'b1;
    apb_live = 1'b1;
    output_enabled = 1'b1;
    reset_checks = 1'b1;
    streams_quiet = 1'b1;
    wait_apb(6);
  endtask

  task automatic core_reset_pulse(input int length_ps);
    core_rst_n = 1'b0;
    #(length_ps * 1ps);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(input int length_ps);
    apb_rst_n = 1'b0;
    #(length_ps * 1ps);
    apb_rst_n = 1'b1;
  endtask

  task automatic expect_reset_values();
    reg_expect(CTRL, 32'd0);
    reg_expect(STATUS, 32'd0);
    reg_expect(GEOMETRY, GEOMETRY_RESET);
    reg_expect(RELU, 32'd0);
    reg_expect(WADDR, 32'd0);
    reg_expect(WDATA_LO, 32'd0);
    reg_expect(WDATA_HI, 32'd0);
    for (int o = 0; o < channels; o++) begin
      reg_expect(BIAS1 + 12'(4 * o), 32'd0);
      reg_expect(BIAS2 + 12'(4 * o), 32'd0);
      reg_expect(QUANT1 + 12'(4 * o), 32'd0);
      reg_expect(QUANT2 + 12'(4 * o), 32'd0);
    end
  endtask

  // Tests

  task automatic test_workload();
    real mean;
    int figure;
    bit matched;
    int allowed[$] = '{9216, 7488, 6192};
    configure("mixed", 1'b1);
    start_run();
    build_frame("mixed");
    send_garbage(5);
    send_frame();
    expect_tiles(0, frame_tiles);
    build_frame("mixed_b");
    send_garbage(3);
    send_frame();
    expect_tiles(0, frame_tiles);
    wait_outputs();
    $display("bench: two frames back to back checked (%s)", now());

    // Mean tile period over tiles 2 to 8 of the first frame
    if (tile_end_cycle.size() < 9) begin
      fail("fewer than nine tiles seen");
    end else begin
      mean = real'(tile_end_cycle[8] - tile_end_cycle[2]) / 6.0;
      figure = int'($ceil(mean));
      $display("bench: first and last tile periods %0d and %0d cycles, mean %.2f",
               tile_end_cycle[3] - tile_end_cycle[2], tile_end_cycle[8] - tile_end_cycle[7], mean);
      $display("FIGURE tile_cycles %0d", figure);
      matched = 1'b0;
      foreach (allowed[i]) begin
        if (mean >= allowed[i] && mean <= allowed[i] * 1.01) begin
          matched = 1'b1;
        end
      end
      if (!matched || mean > 9216.0) begin
        fail($sformatf("tile period %.2f is not 2 x ceil(256/LANES) x 72 for LANES 4, 5 or 6", mean));
      end
    end
    reg_expect(STATUS, 32'd0, LAST_ERROR | USER_ERROR);
    stop_run();
    wait_not_busy();
  endtask

  task automatic test_stalls();
    string name;
    name = case_name != "" ? case_name : "mixed";
    input_idle_percent = 1 + test_random(3);
    input_idle_max = 200 + test_random(2500);
    output_stall_percent = 2 + test_random(8);
    output_stall_max = 20 + test_random(400);
    $display("bench: input idles %0d%% up to %0d cycles, output stalls %0d%% up to %0d cycles",
             input_idle_percent, input_idle_max, output_stall_percent, output_stall_max);
    configure(name, 1'b1);
    run_frames(name, {name, "_b"});
    reg_expect(STATUS, 32'd0);
    $display("bench: input starved %0d cycles, output held back %0d cycles", input_starved, output_waits);
    if (input_starved == 0 || output_waits < 1000) begin
      fail("stall pattern gave too little starvation or backpressure");
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] geometry;
    logic [11:0] unmapped[$] = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h02C, 12'h030, 12'h0FC,
                                   12'h140, 12'h1FC, 12'h240, 12'h300, 12'h810, 12'h904, 12'hFFC};
    logic [11:0] misaligned[$] = '{12'h001, 12'h011, 12'h012, 12'h013, 12'h102, 12'h227};
    logic [31:0] bad_bias[$] = '{32'h0040_0000, 32'hFFBF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF,
                                 32'h4000_0000, 32'h807F_FFFF};
    logic [31:0] bad_geometry[$] = '{32'h0000_0100, 32'h0000_0121, 32'h0000_013F, 32'h0000_0005,
                                     32'h0003_0000};

    $display("bench: reset values");
    expect_reset_values();

    $display("bench: write and read back");
    for (int round = 0; round < rounds; round++) begin
      geometry = (1 + test_random(32)) | (1 + test_random(255)) << 8 | test_random(4) << 16
                 | (test_random(0) & 32'hFFFC_00C0);
      reg_write(GEOMETRY, geometry);
      reg_expect(GEOMETRY, geometry & 32'h0003_FF3F);
      value = test_random(0);
      reg_write(RELU, value);
      reg_expect(RELU, value & 32'h3);
      value = test_random(0);
      reg_write(WADDR, value);
      reg_expect(WADDR, value & 32'hFF);
      value = test_random(0);
      reg_write(WDATA_LO, value);
      reg_expect(WDATA_LO, value);
      for (int o = 0; o < channels; o++) begin
        value = 32'(signed'(23'(test_random(0))));
        reg_write(BIAS1 + 12'(4 * o), value);
        reg_expect(BIAS1 + 12'(4 * o), value);
        value = 32'(signed'(23'(test_random(0))));
        reg_write(BIAS2 + 12'(4 * o), value);
        reg_expect(BIAS2 + 12'(4 * o), value);
        value = test_random(0);
        reg_write(QUANT1 + 12'(4 * o), value);
        reg_expect(QUANT1 + 12'(4 * o), value & 32'h001F_FFFF);
        value = test_random(0);
        reg_write(QUANT2 + 12'(4 * o), value);
        reg_expect(QUANT2 + 12'(4 * o), value & 32'h001F_FFFF);
      end
    end
    reg_write(GEOMETRY, 32'h0000_0101);
    reg_expect(GEOMETRY, 32'h0000_0101);
    reg_write(GEOMETRY, 32'h0003_FF20);
    reg_expect(GEOMETRY, 32'h0003_FF20);
    reg_write(BIAS1, 32'h003F_FFFF);
    reg_expect(BIAS1, 32'h003F_FFFF);
    reg_write(BIAS2 + 12'd28, 32'hFFC0_0000);
    reg_expect(BIAS2 + 12'd28, 32'hFFC0_0000);

    $display("bench: weight word store and WADDR increment");
    reg_write(WADDR, 32'd200);
    reg_write(WDATA_LO, 32'h1122_3344);
    reg_write(WDATA_HI, 32'h5566_7788);
    reg_expect(WADDR, 32'd201);
    reg_write(WDATA_HI, 32'h99AA_BBCC);
    reg_expect(WADDR, 32'd202);
    reg_expect(WDATA_LO, 32'h1122_3344);
    reg_expect(WDATA_HI, 32'h99AA_BBCC);

    $display("bench: unmapped and misaligned addresses");
    foreach (unmapped[i]) begin
      reg_write_refused(unmapped[i], 32'h0000_0205);
      reg_read_refused(unmapped[i]);
    end
    foreach (misaligned[i]) begin
      reg_write_refused(misaligned[i], 32'h0000_0205);
      reg_read_refused(misaligned[i]);
    end
    reg_expect(GEOMETRY, 32'h0003_FF20);
    reg_expect(CTRL, 32'd0);
    reg_expect(BIAS1, 32'h003F_FFFF);

    $display("bench: refused GEOMETRY and BIAS values");
    foreach (bad_geometry[i]) begin
      reg_write_refused(GEOMETRY, bad_geometry[i]);
    end
    reg_expect(GEOMETRY, 32'h0003_FF20);
    foreach (bad_bias[i]) begin
      reg_write_refused(BIAS1, bad_bias[i]);
      reg_write_refused(BIAS2 + 12'd12, bad_bias[i]);
    end
    reg_expect(BIAS1, 32'h003F_FFFF);

    $display("bench: STATUS and CTRL unused bits");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'd0);
    reg_write(CTRL, 32'hFFFF_FFFE);
    reg_expect(CTRL, 32'd0);
    expect_busy(1'b0);

    $display("bench: writes refused while BUSY");
    configure("small", 1'b1);
    start_run();
    expect_busy(1'b1);
    reg_write_refused(GEOMETRY, 32'h0000_0101);
    reg_write_refused(RELU, 32'h0);
    reg_write_refused(WADDR, 32'h0);
    reg_write_refused(WDATA_LO, 32'h0);
    reg_write_refused(WDATA_HI, 32'h0);
    for (int o = 0; o < channels; o++) begin
      reg_write_refused(BIAS1 + 12'(4 * o), 32'h0);
      reg_write_refused(BIAS2 + 12'(4 * o), 32'h0);
      reg_write_refused(QUANT1 + 12'(4 * o), 32'h0);
      reg_write_refused(QUANT2 + 12'(4 * o), 32'h0);
    end
    reg_expect(GEOMETRY, configured_geometry);
    reg_expect(RELU, config_value(RELU));
    reg_expect(WADDR, 32'd144);
    reg_expect(WDATA_LO, weight_words[WEIGHT_WORDS - 1][31:0]);
    reg_expect(WDATA_HI, weight_words[WEIGHT_WORDS - 1][63:32]);
    for (int o = 0; o < channels; o++) begin
      reg_expect(BIAS1 + 12'(4 * o), config_value(BIAS1 + 12'(4 * o)));
      reg_expect(QUANT2 + 12'(4 * o), config_value(QUANT2 + 12'(4 * o)));
    end
    reg_write(CTRL, 32'h1);
    reg_write(STATUS, LAST_ERROR | USER_ERROR);

    $display("bench: frame with a wrong tlast, STATUS write-1-to-clear");
    build_frame("small");
    frame_beats[PIXELS + 10].last = 1'b1;
    send_garbage(4);
    send_frame();
    expect_tiles(0, frame_tiles);
    wait_output_count(output_beats + 8);
    reg_expect(STATUS, BUSY | FRAME | LAST_ERROR, BUSY | FRAME | LAST_ERROR | USER_ERROR);
    wait_outputs();
    reg_write(STATUS, USER_ERROR);
    reg_expect(STATUS, LAST_ERROR, LAST_ERROR | USER_ERROR);
    reg_write(STATUS, LAST_ERROR);
    reg_expect(STATUS, 32'd0, LAST_ERROR | USER_ERROR);
    stop_run();
    wait_not_busy();
    reg_expect(STATUS, 32'd0);
    flush_input();

    $display("bench: every register cleared by a core reset");
    reg_write(STATUS, LAST_ERROR);
    reg_sync();
    core_reset_pulse(30000 + test_random(20000));
    wait_apb(8);
    expect_reset_values();
  endtask

  task automatic test_malformed();
    configure("small", 1'b1);
    start_run();

    $display("bench: beats before the first tuser are dropped");
    send_garbage(40);
    wait_input_drained(2000);
    reg_expect(STATUS, BUSY, BUSY | LAST_ERROR | USER_ERROR);

    $display("bench: tlast early");
    build_frame("small");
    expect_tiles(0, frame_tiles);
    frame_beats[100].last = 1'b1;
    send_beats(0, PIXELS);
    wait_input_drained(2000);
    reg_expect(STATUS, LAST_ERROR, LAST_ERROR | USER_ERROR);
    reg_write(STATUS, LAST_ERROR);
    reg_expect(STATUS, 32'd0, LAST_ERROR | USER_ERROR);

    $display("bench: tlast missing");
    frame_beats[2 * PIXELS - 1].last = 1'b0;
    send_beats(PIXELS, PIXELS);
    wait_input_drained(20000);
    reg_expect(STATUS, LAST_ERROR, LAST_ERROR | USER_ERROR);
    reg_write(STATUS, LAST_ERROR);

    $display("bench: tlast late and tuser inside the frame");
    frame_beats[3 * PIXELS - 1].last = 1'b0;
    frame_beats[3 * PIXELS].last = 1'b1;
    frame_beats[3 * PIXELS + 17].user = 1'b1;
    send_beats(2 * PIXELS, 2 * PIXELS);
    wait_input_drained(40000);
    reg_expect(STATUS, LAST_ERROR | USER_ERROR, LAST_ERROR | USER_ERROR);
    reg_write(STATUS, LAST_ERROR);
    reg_expect(STATUS, USER_ERROR, LAST_ERROR | USER_ERROR);
    reg_write(STATUS, USER_ERROR);
    reg_expect(STATUS, 32'd0, LAST_ERROR | USER_ERROR);
    wait_outputs();
    $display("bench: malformed frame checked (%s)", now());

    $display("bench: beats between frames are dropped");
    send_garbage(30);
    build_frame("small_b");
    send_frame();
    expect_tiles(0, frame_tiles);
    wait_outputs();
    reg_expect(STATUS, 32'd0, LAST_ERROR | USER_ERROR);
    stop_run();
    wait_not_busy();
  endtask

  task automatic test_borders();
    string narrow[$] = '{"narrow_none", "narrow_left", "narrow_right", "narrow_both"};
    configure("edges", 1'b1);
    run_frames("edges");
    foreach (narrow[i]) begin
      configure(narrow[i], 1'b0);
      run_frames(narrow[i]);
    end
  endtask

  task automatic test_wide();
    configure("wide", 1'b1);
    run_frames("wide");
  endtask

  task automatic test_stop();
    longint base;
    logic [31:0] bias;
    configure("mixed", 1'b1);
    bias = config_value(BIAS1);

    $display("bench: stop before input");
    start_run();
    send_garbage(20);
    wait_input_drained(2000);
    stop_run();
    expect_busy(1'b0);

    $display("bench: stop in the middle of the first tile's input");
    start_run();
    build_frame("mixed");
    send_garbage(3);
    send_beats(0, PIXELS / 2);
    wait_input_drained(2000);
    stop_run();
    expect_busy(1'b0);
    flush_input();
    wait_core(3000);

    $display("bench: stop in layer 1 of tile 4");
    start_run();
    build_frame("mixed_b");
    send_garbage(2);
    send_frame();
    base = output_beats;
    expect_tiles(0, frame_tiles);
    wait_output_count(base + 4 * PIXELS);
    wait_core(300);
    trim_expect(base, 5);
    stop_run();
    flush_input();
    expect_busy(1'b1);
    reg_write_refused(BIAS1, 32'h1234);
    wait_not_busy();
    if (expect_queue.size() != 0) begin
      fail($sformatf("stopped tile incomplete, %0d beats missing", expect_queue.size()));
      clear_expect();
    end
    wait_core(2000);
    reg_expect(BIAS1, bias);

    $display("bench: stop in layer 2 of tile 1, RUN set again before BUSY clears");
    start_run();
    build_frame("mixed");
    send_garbage(2);
    send_frame();
    base = output_beats;
    expect_tiles(0, frame_tiles);
    wait_output_count(base + PIXELS + 64);
    trim_expect(base, 2);
    stop_run();
    start_run();
    expect_busy(1'b1);
    flush_input();
    build_frame("mixed_b");
    send_garbage(5);
    send_frame();
    expect_tiles(0, frame_tiles);
    wait_outputs();
    $display("bench: resumed frame checked (%s)", now());
    stop_run();
    wait_not_busy();

    $display("bench: stop while tile 2 drains from the output FIFO");
    start_run();
    build_frame("mixed");
    send_garbage(2);
    send_beats(0, 3 * PIXELS + PIXELS / 2);
    base = output_beats;
    expect_tiles(0, 3);
    @(negedge core_clk);
    output_hold_at = base + 2 * PIXELS + 246;
    wait_output_count(output_hold_at);
    wait_core(1500);
    stop_run();
    expect_busy(1'b1);
    wait_core(300);
    expect_busy(1'b1);
    reg_sync();
    @(negedge core_clk);
    output_hold = 1'b0;
    output_hold_at = -1;
    wait_outputs();
    wait_not_busy();
    flush_input();
    wait_core(2000);
  endtask

  // Core reset in mid-traffic. Kind 0 hits the input of tile 0, kind 1 both
  // streams while the output FIFO drains, kind 2 layer 1 with no transfers.
  task automatic core_reset_case(input int kind, input int phase_percent, input int length_ps,
                                 input string name);
    logic [31:0] unused;
    bit refused;
    longint base;
    $display("bench: core reset, kind %0d, %0d%% into the cycle, %0d ps", kind, phase_percent, length_ps);
    configure("small", 1'b0);
    start_run();
    build_frame(name);
    send_garbage(2);
    base = input_beats;
    case (kind)
      0: begin
        send_frame();
        expect_tiles(0, frame_tiles);
        while (input_beats < base + 2 + 100) begin
          @(negedge core_clk);
        end
      end
      1: begin
        @(negedge core_clk);
        output_hold = 1'b1;
        send_beats(0, 2 * PIXELS);
        expect_tiles(0, frame_tiles);
        for (int stuck = 0, cycles = 0; stuck < 300; cycles++) begin
          @(negedge core_clk);
          stuck = m_axis_tvalid === 1'b1 ? stuck + 1 : 0;
          if (cycles > OUTPUT_TIMEOUT) begin
            fail("output FIFO never filled under backpressure");
            break;
          end
        end
        send_beats(2 * PIXELS, 2 * PIXELS);
        @(negedge core_clk);
        output_hold = 1'b0;
        wait_core(6);
      end
      default: begin
        send_beats(0, 2 * PIXELS);
        expect_tiles(0, frame_tiles);
        wait_input_drained(20000);
        wait_core(1500);
      end
    endcase

    @(posedge core_clk);
    #(period_ps * phase_percent / 100 * 1ps);
    core_reset_pulse(length_ps);
    // An access in the first APB cycle after the reset ends is refused.
    apb_access(1'b1, RELU, 32'h3, 1'b0, unused, refused);
    if (!refused) begin
      fail("write right after the core reset not refused");
    end
    clear_expect();
    flush_input();
    send_garbage(64);
    wait_apb(8);
    expect_reset_values();
    wait_core(200);
  endtask

  task automatic test_core_reset();
    configure("small", 1'b1);
    core_reset_case(0, 20, 30000, "small");
    core_reset_case(0, 70, 41000, "small_b");
    core_reset_case(1, 45, 30000, "small");
    core_reset_case(1, 90, 100000, "small_b");
    core_reset_case(2, 5, 30000, "small");

    $display("bench: access window after the core reset");
    reg_sync();
    core_reset_pulse(30000);
    wait_apb(6);
    reg_write(RELU, 32'h3);
    reg_expect(RELU, 32'h3);

    configure("small", 1'b0);
    run_frames("small", "small_b");
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] word_hi;
    bit refused;
    configure("small", 1'b1);
    start_run();
    build_frame("small");
    send_garbage(3);
    send_frame();
    expect_tiles(0, frame_tiles);
    build_frame("small_b");
    send_garbage(3);
    send_frame();
    expect_tiles(0, frame_tiles);
    wait_core(3000);

    $display("bench: APB reset of minimum length during a read");
    fork
      apb_access(1'b0, QUANT1 + 12'd12, 32'd0, 1'b1, data, refused);
      begin
        wait_apb(3);
        #(1300ps);
        apb_reset_pulse(30000);
      end
    join
    if (refused || data !== config_value(QUANT1 + 12'd12)) begin
      fail($sformatf("read held over the APB reset gave %h (refused %b)", data, refused));
    end

    $display("bench: access in the first cycle after the APB reset");
    apb_reset_pulse(30000);
    apb_access(1'b0, GEOMETRY, 32'd0, 1'b0, data, refused);
    if (refused || data !== configured_geometry) begin
      fail($sformatf("read right after the APB reset gave %h (refused %b)", data, refused));
    end
    reg_expect(CTRL, 32'h1);
    expect_busy(1'b1);

    $display("bench: long APB reset while the engine runs");
    wait_apb(20);
    apb_reset_pulse(250000 + test_random(1000) * 7);
    reg_expect(CTRL, 32'h1);
    wait_outputs();
    $display("bench: frames under APB resets checked (%s)", now());

    $display("bench: stop request held over an APB reset");
    fork
      stop_run();
      begin
        wait_apb(4);
        #(4100ps);
        apb_reset_pulse(30000);
      end
    join
    wait_not_busy();
    reg_expect(CTRL, 32'd0);
    flush_input();

    $display("bench: WDATA_HI write held over an APB reset");
    reg_write(WADDR, 32'd10);
    reg_write(WDATA_LO, 32'h0102_0304);
    reg_sync();
    fork
      begin
        reg_write(WDATA_HI, 32'h0506_0708);
        reg_sync();
      end
      begin
        wait_apb(3);
        #(2900ps);
        apb_reset_pulse(30000);
      end
    join
    reg_read(WADDR, data);
    $display("bench: WADDR is %0d after the held write", data);
    if (data != 32'd11 && data != 32'd12) begin
      fail($sformatf("WADDR is %0d after a held WDATA_HI write, expected 11 or 12", data));
    end
    reg_expect(WDATA_HI, 32'h0506_0708);
    reg_write(WADDR, 32'd10);
    for (int i = 10; i < 12; i++) begin
      reg_write(WDATA_LO, weight_words[i][31:0]);
      reg_write(WDATA_HI, weight_words[i][63:32]);
    end
    reg_sync();

    $display("bench: both resets together at minimum length");
    fork
      core_reset_pulse(30000);
      apb_reset_pulse(30000);
    join
    // Either outcome is allowed here, but a write that was served must stay.
    apb_access(1'b1, RELU, 32'h3, 1'b0, data, refused);
    wait_apb(8);
    reg_expect(RELU, refused ? 32'd0 : 32'd3);
    reg_expect(GEOMETRY, GEOMETRY_RESET);

    configure("small", 1'b0);
    run_frames("small_b");
  endtask

  // Core reset started at every core cycle across an APB register access:
  // a read gives the value from before the reset or is refused, and a write
  // never outlives the reset.
  task automatic reset_sweep(input bit write, input int offset_ps);
    logic [31:0] geometry;
    logic [31:0] data;
    bit refused;
    geometry = 32'h0002_1F05;
    if (!write) begin
      reg_write(GEOMETRY, geometry);
    end
    reg_sync();
    @(posedge apb_clk);
    fork
      apb_access(write, write ? RELU : GEOMETRY, 32'h3, 1'b0, data, refused);
      begin
        #((10000 + offset_ps) * 1ps);
        core_reset_pulse(30000);
      end
    join
    if (offset_ps < -6000 && !refused) begin
      fail($sformatf("access started in core reset not refused (offset %0d ps)", offset_ps));
    end
    if (!write && !refused && data !== geometry) begin
      fail($sformatf("read with a core reset %0d ps after its start gave %h", offset_ps, data));
    end
    wait_apb(8);
    if (write) begin
      reg_expect(RELU, 32'd0);
    end else begin
      reg_expect(GEOMETRY, GEOMETRY_RESET);
    end
  endtask

  task automatic test_reset_handshake();
    $display("bench: core reset across register reads");
    reset_sweep(1'b0, -8000);
    for (int step = 0; step < 80; step++) begin
      reset_sweep(1'b0, -2000 + step * (period_ps + 84));
    end
    $display("bench: core reset across register writes");
    reset_sweep(1'b1, -8000);
    for (int step = 0; step < 80; step++) begin
      reset_sweep(1'b1, -2000 + step * (period_ps + 84));
    end
    configure("small", 1'b1);
    run_frames("small");
  endtask

  task automatic test_extremes();
    configure("extreme_relu", 1'b1);
    run_frames("extreme_relu");
    configure("extreme_plain", 1'b0);
    run_frames("extreme_plain");
    configure("round1", 1'b1);
    run_frames("round1");
    configure("round2", 1'b1);
    run_frames("round2");
  endtask

  // Main sequence
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($value$plusargs("period_ns=%f", period_ns));
    keep_going = $test$plusargs("keep_going");
    period_ps = int'(period_ns * 1000.0);
    test_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'h5A5A_0000;
    stream_state = 32'h7F4A_7C15 ^ (seed * 32'h0003_0007);
    void'(test_random(0));
    void'(stream_random(0));
    apb_phase_ps = 1001 + 2 * ((seed * 1237) % 4000);
    $display("bench: test %s, seed %0d, core clock %0d ps, APB clock 10000 ps from %0d ps",
             test_name, seed, period_ps, apb_phase_ps);

    fork
      forever begin
        #((period_ps - period_ps / 2) * 1ps);
        core_clk = 1'b1;
        #((period_ps / 2) * 1ps);
        core_clk = 1'b0;
      end
      begin
        #(apb_phase_ps * 1ps);
        forever begin
          apb_clk = 1'b1;
          #5ns;
          apb_clk = 1'b0;
          #5ns;
        end
      end
      begin
        #(watchdog_us * 1us);
        $display("BENCH FAIL %s: watchdog after %0d us", test_name, watchdog_us);
        $fatal(1, "watchdog");
      end
    join_none

    if (!(test_name inside {"workload", "stalls", "registers", "malformed", "borders", "wide", "stop", "core_reset", "apb_reset", "reset_handshake", "extremes"})) begin
      fail({"unknown test ", test_name});
    end
    bring_up();
    test_started = 1'b1;
  end

  task automatic finish_test();
    reg_sync();
    wait_core(100);
    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d expected output beats never seen", expect_queue.size()));
    end
    if (failures != 0) begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
      $fatal(1, "bench failed");
    end
    $display("bench: %0d input and %0d output beats in %0d core cycles", input_beats, output_beats, core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Each test runs in its own process, which keeps the simulator's code small

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin : run_stalls
    wait (test_started);
    if (test_name == "stalls") begin
      test_stalls();
      finish_test();
    end
  end

  initial begin : run_registers
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      finish_test();
    end
  end

  initial begin : run_malformed
    wait (test_started);
    if (test_name == "malformed") begin
      test_malformed();
      finish_test();
    end
  end

  initial begin : run_borders
    wait (test_started);
    if (test_name == "borders") begin
      test_borders();
      finish_test();
    end
  end

  initial begin : run_wide
    wait (test_started);
    if (test_name == "wide") begin
      test_wide();
      finish_test();
    end
  end

  initial begin : run_stop
    wait (test_started);
    if (test_name == "stop") begin
      test_stop();
      finish_test();
    end
  end

  initial begin : run_core_reset
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_test();
    end
  end

  initial begin : run_apb_reset
    wait (test_started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_test();
    end
  end

  initial begin : run_reset_handshake
    wait (test_started);
    if (test_name == "reset_handshake") begin
      test_reset_handshake();
      finish_test();
    end
  end

  initial begin : run_extremes
    wait (test_started);
    if (test_name == "extremes") begin
      test_extremes();
      finish_test();
    end
  end

endmodule
