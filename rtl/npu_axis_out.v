// Output stream

module npu_axis_out (
  input             clk,
  input             rst_n,
  input             port_rst_n,
  input             scan_en,
  input             push,
  input      [63:0] push_data,
  input             push_last,
  input             push_user,
  input             credit_take,
  input      [2:0]  credit_count,
  output reg [4:0]  credits,
  output            idle,
  output     [63:0] m_axis_tdata,
  output            m_axis_tvalid,
  input             m_axis_tready,
  output            m_axis_tlast,
  output            m_axis_tuser
);

  // sixteen-pixel FIFO
  reg  [65:0] storage [0:15];
  reg  [3:0]  write_pointer;
  reg  [3:0]  read_pointer;
  reg  [4:0]  count;
  wire        storage_clk;

  npu_clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (push | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always @(posedge storage_clk) begin
    if (push) begin
      storage[write_pointer] <= {push_user, push_last, push_data};
    end
  end

  // The port register holds the word on offer and a skid register the next
  // one, so that the ready input reaches only the port's own state and never
  // the FIFO pointers or the credits.
  reg  [63:0] port_data;
  reg  [1:0]  port_flags;
  reg  [65:0] skid_q;
  reg  [1:0]  port_count;
  wire        taken = (port_count != 2'd0) && m_axis_tready;
  wire        pop = (count != 5'd0) && (port_count != 2'd2);
  wire [65:0] head_word = storage[read_pointer];
  wire        load_head = (port_count == 2'd0 && pop) || (port_count == 2'd1 && pop && taken);
  wire        load_skid = port_count == 2'd2 && taken;
  wire        fill_skid = port_count == 2'd1 && pop && !taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
      port_count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, pop};
      port_count <= port_count + {1'b0, pop} - {1'b0, taken};
    end
  end

  always @(posedge clk) begin
    if (load_head) begin
      port_data <= head_word[63:0];
    end else if (load_skid) begin
      port_data <= skid_q[63:0];
    end
    if (fill_skid) begin
      skid_q <= head_word;
    end
  end

  // Clear the tile and frame flags in reset, so that no control output is
  // unknown while tvalid is low.
  always @(posedge clk) begin
    if (!rst_n) begin
      port_flags <= 2'b00;
    end else if (load_head) begin
      port_flags <= head_word[65:64];
    end else if (load_skid) begin
      port_flags <= skid_q[65:64];
    end
  end

  // Credits count the free FIFO entries that no started group has claimed,
  // so a group starts only when all its pixels will fit.
  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'd16;
    end else begin
      credits <= credits - (credit_take ? {2'd0, credit_count} : 5'd0) + {4'd0, pop};
    end
  end

  assign idle = credits == 5'd16 && port_count == 2'd0;

  // The reset register gates the valid output, so that no beat is offered
  // from the edge at which the engine enters reset.
  assign m_axis_tvalid = (port_count != 2'd0) && port_rst_n;
  assign m_axis_tdata = port_data;
  assign m_axis_tlast = port_flags[0];
  assign m_axis_tuser = port_flags[1];

  // check that no pixel arrives without its credit
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && count == 5'd16));

endmodule
