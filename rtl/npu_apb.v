// APB slave and request handshake

module npu_apb (
  input         apb_clk,
  input         rst_n,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  output        request,
  output [11:0] request_address,
  output        request_write,
  output [31:0] request_data,
  input         acknowledge,
  input  [31:0] acknowledge_data,
  input         acknowledge_error,
  input         core_rst_n,
  input         port_rst_n
);

  // Synchronize the answer and the core reset
  wire acknowledge_seen;
  wire core_running;

  npu_sync u_sync_acknowledge (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  npu_sync u_sync_core_reset (
    .clk (apb_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  reg        request_q;
  reg [11:0] address_q;
  reg        write_q;
  reg [31:0] data_q;
  reg        ready_q;
  reg        error_q;
  reg [31:0] read_data_q;

  // Decode the access step
  // An access is taken in its access phase, so that one still held by the bus after an APB reset starts again.
  // The cycle with apb_pready still shows the access that is just ending, so it is skipped.
  wire access_new = apb_psel & apb_penable & ~ready_q & ~request_q;
  wire issue = access_new & core_running & ~acknowledge_seen;
  wire refused = access_new & ~core_running;
  wire answered = request_q & acknowledge_seen;
  wire abandoned = request_q & ~acknowledge_seen & ~core_running;

  // Raise and drop the request
  always @(posedge apb_clk)
    if (!rst_n)
      request_q <= 1'b0;
    else if (issue)
      request_q <= 1'b1;
    else if (answered | abandoned)
      request_q <= 1'b0;

  // Hold the access for the core
  always @(posedge apb_clk)
    if (issue) begin
      address_q <= apb_paddr;
      write_q <= apb_pwrite;
      data_q <= apb_pwdata;
    end

  // End the access
  always @(posedge apb_clk)
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= answered | refused | abandoned;

  // Take the answer, which is stable while the acknowledge is high
  always @(posedge apb_clk)
    if (!rst_n) begin
      error_q <= 1'b0;
      read_data_q <= 32'd0;
    end else if (answered) begin
      error_q <= acknowledge_error;
      read_data_q <= acknowledge_data;
    end else if (refused | abandoned) begin
      error_q <= 1'b1;
      read_data_q <= 32'd0;
    end

  assign apb_pready = ready_q & port_rst_n;
  assign apb_pslverr = error_q;
  assign apb_prdata = read_data_q;

  assign request = request_q;
  assign request_address = address_q;
  assign request_write = write_q;
  assign request_data = data_q;

endmodule
