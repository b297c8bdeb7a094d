// Configuration registers

module npu_regs (
  input          core_clk,
  input          rst_n,
  input          scan_en,
  input          request,
  input  [11:0]  request_address,
  input          request_write,
  input  [31:0]  request_data,
  output         acknowledge,
  output [31:0]  acknowledge_data,
  output         acknowledge_error,
  input          busy,
  input          frame_active,
  input          last_error,
  input          user_error,
  output         run,
  output [5:0]   width_tiles,
  output [7:0]   height_tiles,
  output         left_edge,
  output         right_edge,
  output [1:0]   relu_enable,
  output [367:0] bias,
  output [255:0] scale,
  output [79:0]  shift,
  output         weight_write,
  output [7:0]   weight_address,
  output [63:0]  weight_data
);

  // Synchronize the request
  wire request_seen;

  npu_sync u_sync_request (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  reg armed;
  reg pending;
  reg acknowledge_q;

  wire take = armed & request_seen & ~pending & ~acknowledge_q;

  // Arm once the request line is seen low
  // A request that was refused or abandoned while the core was in reset can still be high when the reset ends, and must not be carried out.
  always @(posedge core_clk)
    if (!rst_n)
      armed <= 1'b0;
    else if (!request_seen)
      armed <= 1'b1;

  // Apply the request in the cycle after it is captured
  always @(posedge core_clk)
    if (!rst_n)
      pending <= 1'b0;
    else
      pending <= take;

  // Answer, and wait for the request to fall
  always @(posedge core_clk)
    if (!rst_n)
      acknowledge_q <= 1'b0;
    else if (pending)
      acknowledge_q <= 1'b1;
    else if (!request_seen)
      acknowledge_q <= 1'b0;

  // Capture the access
  reg [11:0] address_q;
  reg        write_q;
  reg [31:0] data_q;

  always @(posedge core_clk)
    if (take) begin
      address_q <= request_address;
      write_q <= request_write;
      data_q <= request_data;
    end

  // Decode the address
  wire       aligned = address_q[1:0] == 2'b00;
  wire       select_ctrl = address_q == 12'h000;
  wire       select_status = address_q == 12'h004;
  wire       select_geometry = address_q == 12'h010;
  wire       select_relu = address_q == 12'h014;
  wire       select_waddr = address_q == 12'h020;
  wire       select_wdata_lo = address_q == 12'h024;
  wire       select_wdata_hi = address_q == 12'h028;
  wire       select_bias = aligned & (address_q[11:6] == 6'h04);
  wire       select_quant = aligned & (address_q[11:6] == 6'h08);
  wire [3:0] entry = address_q[5:2];

  wire mapped = select_ctrl | select_status | select_geometry | select_relu | select_waddr |
                select_wdata_lo | select_wdata_hi | select_bias | select_quant;

  // Check the write
  wire width_valid = data_q[5] ? data_q[4:0] == 5'd0 : data_q[4:0] != 5'd0;
  wire height_valid = data_q[15:8] != 8'd0;
  wire bias_valid = (&data_q[31:22]) | ~(|data_q[31:22]);
  wire locked = busy & ~select_ctrl & ~select_status;
  wire refused = ~mapped |
                 write_q & locked |
                 write_q & select_geometry & ~(width_valid & height_valid) |
                 write_q & select_bias & ~bias_valid;
  wire store = pending & write_q & ~refused;

  wire ctrl_write = store & select_ctrl;
  wire status_write = store & select_status;
  wire geometry_write = store & select_geometry;
  wire relu_write = store & select_relu;
  wire waddr_write = store & select_waddr;
  wire wdata_lo_write = store & select_wdata_lo;
  wire wdata_hi_write = store & select_wdata_hi;
  wire bias_write = store & select_bias;
  wire quant_write = store & select_quant;

  // Run control
  reg run_q;

  always @(posedge core_clk)
    if (!rst_n)
      run_q <= 1'b0;
    else if (ctrl_write)
      run_q <= data_q[0];

  // Set the sticky errors, and let a pulse win over a clear in the same cycle
  reg last_error_q;
  reg user_error_q;

  always @(posedge core_clk)
    if (!rst_n)
      last_error_q <= 1'b0;
    else if (last_error)
      last_error_q <= 1'b1;
    else if (status_write & data_q[8])
      last_error_q <= 1'b0;

  always @(posedge core_clk)
    if (!rst_n)
      user_error_q <= 1'b0;
    else if (user_error)
      user_error_q <= 1'b1;
    else if (status_write & data_q[9])
      user_error_q <= 1'b0;

  // Strobe the weight word after a write of its upper half
  reg weight_write_q;

  always @(posedge core_clk)
    if (!rst_n)
      weight_write_q <= 1'b0;
    else
      weight_write_q <= wdata_hi_write;

  // Gate the geometry, ReLU and weight staging registers
  wire setup_clk;
  wire setup_enable = geometry_write | relu_write | waddr_write | wdata_lo_write | wdata_hi_write |
                      weight_write_q | ~rst_n;

  npu_clock_gate u_gate_setup (
    .clk         (core_clk),
    .enable      (setup_enable),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  reg [5:0]  width_q;
  reg [7:0]  height_q;
  reg        left_q;
  reg        right_q;
  reg [1:0]  relu_q;
  reg [7:0]  waddr_q;
  reg [31:0] wdata_lo_q;
  reg [31:0] wdata_hi_q;

  always @(posedge setup_clk)
    if (!rst_n) begin
      width_q <= 6'd1;
      height_q <= 8'd1;
      left_q <= 1'b0;
      right_q <= 1'b0;
    end else if (geometry_write) begin
      width_q <= data_q[5:0];
      height_q <= data_q[15:8];
      left_q <= data_q[16];
      right_q <= data_q[17];
    end

  always @(posedge setup_clk)
    if (!rst_n)
      relu_q <= 2'd0;
    else if (relu_write)
      relu_q <= data_q[1:0];

  // Step the weight address past each stored word
  always @(posedge setup_clk)
    if (!rst_n)
      waddr_q <= 8'd0;
    else if (waddr_write)
      waddr_q <= data_q[7:0];
    else if (weight_write_q)
      waddr_q <= waddr_q + 8'd1;

  always @(posedge setup_clk)
    if (!rst_n)
      wdata_lo_q <= 32'd0;
    else if (wdata_lo_write)
      wdata_lo_q <= data_q;

  always @(posedge setup_clk)
    if (!rst_n)
      wdata_hi_q <= 32'd0;
    else if (wdata_hi_write)
      wdata_hi_q <= data_q;

  // Gate the bias and requantizer tables
  wire tables_clk;
  wire tables_enable = bias_write | quant_write | ~rst_n;

  npu_clock_gate u_gate_tables (
    .clk         (core_clk),
    .enable      (tables_enable),
    .test_enable (scan_en),
    .gated_clk   (tables_clk)
  );

  reg [367:0] bias_q;
  reg [255:0] scale_q;
  reg [79:0]  shift_q;

  wire [15:0] entry_select = 16'd1 << entry;

  genvar index;

  generate
    for (index = 0; index < 16; index = index + 1) begin : g_entry
      always @(posedge tables_clk)
        if (!rst_n)
          bias_q[index*23 +: 23] <= 23'd0;
        else if (bias_write & entry_select[index])
          bias_q[index*23 +: 23] <= data_q[22:0];

      always @(posedge tables_clk)
        if (!rst_n) begin
          scale_q[index*16 +: 16] <= 16'd0;
          shift_q[index*5 +: 5] <= 5'd0;
        end else if (quant_write & entry_select[index]) begin
          scale_q[index*16 +: 16] <= data_q[15:0];
          shift_q[index*5 +: 5] <= data_q[20:16];
        end
    end
  endgenerate

  // Read the register
  wire [22:0] bias_entry = bias_q[entry*23 +: 23];
  wire [15:0] scale_entry = scale_q[entry*16 +: 16];
  wire [4:0]  shift_entry = shift_q[entry*5 +: 5];

  wire [31:0] read_value =
    {32{select_ctrl}} & {31'd0, run_q} |
    {32{select_status}} & {22'd0, user_error_q, last_error_q, 6'd0, frame_active, busy} |
    {32{select_geometry}} & {14'd0, right_q, left_q, height_q, 2'd0, width_q} |
    {32{select_relu}} & {30'd0, relu_q} |
    {32{select_waddr}} & {24'd0, waddr_q} |
    {32{select_wdata_lo}} & wdata_lo_q |
    {32{select_wdata_hi}} & wdata_hi_q |
    {32{select_bias}} & {{9{bias_entry[22]}}, bias_entry} |
    {32{select_quant}} & {11'd0, shift_entry, scale_entry};

  // Load the answer
  // These registers have no reset, so that an access answered just before a core reset still ends with the value read.
  reg [31:0] read_data_q;
  reg        error_q;

  always @(posedge core_clk)
    if (pending) begin
      read_data_q <= (write_q | refused) ? 32'd0 : read_value;
      error_q <= refused;
    end

  assign acknowledge = acknowledge_q;
  assign acknowledge_data = read_data_q;
  assign acknowledge_error = error_q;

  assign run = run_q;
  assign width_tiles = width_q;
  assign height_tiles = height_q;
  assign left_edge = left_q;
  assign right_edge = right_q;
  assign relu_enable = relu_q;
  assign bias = bias_q;
  assign scale = scale_q;
  assign shift = shift_q;
  assign weight_write = weight_write_q;
  assign weight_address = waddr_q;
  assign weight_data = {wdata_hi_q, wdata_lo_q};

endmodule
