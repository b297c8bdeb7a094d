// Requantizer

module npu_requant #(
  parameter LANES = 4
) (
  input                       clk,
  input                       rst_n,
  input                       scan_en,
  input      [LANES*384-1:0]  accumulators,
  input      [LANES-1:0]      lane_done,
  input                       group_push,
  input                       group_layer,
  input      [7:0]            group_base,
  input      [2:0]            group_lanes,
  input      [4:0]            group_flags,
  input      [1:0]            relu_enable,
  input      [255:0]          scale,
  input      [79:0]           shift,
  output reg                  result_valid,
  output reg                  result_layer,
  output reg [7:0]            result_index,
  output reg [63:0]           result_pixel,
  output reg                  result_first,
  output                      busy
);

  localparam FLAG_TOP = 0;
  localparam FLAG_BOTTOM = 1;
  localparam FLAG_LEFT = 2;
  localparam FLAG_RIGHT = 3;
  localparam FLAG_FRAME = 4;

  // group descriptors, in issue order
  reg  [16:0] queue [0:3];
  reg  [1:0]  queue_write;
  reg  [1:0]  queue_read;
  reg  [2:0]  queue_count;
  wire [16:0] queue_head = queue[queue_read];
  wire        group_begin = lane_done[0];

  always @(posedge clk) begin
    if (group_push) begin
      queue[queue_write] <= {group_flags, group_lanes, group_base, group_layer};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (group_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (group_begin) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, group_push} - {2'd0, group_begin};
    end
  end

  // hold each lane's carry-save sums while the next group accumulates
  wire [8*384-1:0] held_sums;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_hold
      wire hold_clk;
      reg [383:0] hold_q;

      npu_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_done[lane] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      always @(posedge hold_clk) begin
        if (lane_done[lane]) begin
          hold_q <= accumulators[lane * 384 +: 384];
        end
      end

      assign held_sums[lane * 384 +: 384] = hold_q;
    end
  endgenerate

  // Unused lanes read as zero, so that the channel select stays in range.
  generate
    if (LANES < 8) begin : g_unused
      assign held_sums[8 * 384 - 1:LANES * 384] = {(8 - LANES) * 384{1'b0}};
    end
  endgenerate

  // step through one channel a cycle
  reg        step_valid;
  reg  [5:0] step;
  reg  [5:0] step_end;
  reg        step_layer;
  reg  [7:0] step_base;
  reg  [4:0] step_flags;

  wire [2:0] step_lane = step[5:3];
  wire [2:0] step_channel = step[2:0];
  wire       step_done = step_valid && (step == step_end);

  always @(posedge clk) begin
    if (group_begin) begin
      step_layer <= queue_head[0];
      step_base <= queue_head[8:1];
      step_end <= {queue_head[11:9], 3'd0} - 6'd1;
      step_flags <= queue_head[16:12];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step <= 6'd0;
    end else if (group_begin) begin
      step_valid <= 1'b1;
      step <= 6'd0;
    end else if (step_done) begin
      step_valid <= 1'b0;
    end else if (step_valid) begin
      step <= step + 6'd1;
    end
  end

  // gate the datapath while no group drains
  reg  [4:0] stage_valid;
  wire       datapath_clk;

  npu_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (step_valid | (|stage_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], step_valid};
    end
  end

  // stage 1: pick the sum and this channel's settings
  reg        [47:0] pair_1;
  reg        [15:0] scale_1;
  reg        [4:0]  shift_1;
  reg               relu_1;
  reg        [2:0]  channel_1;
  reg        [7:0]  index_1;
  reg               layer_1;
  reg               zero_1;
  reg               first_1;

  wire [7:0] pixel_index = step_base + {5'd0, step_lane};
  wire [3:0] pixel_row = pixel_index[7:4];
  wire [3:0] pixel_column = pixel_index[3:0];
  wire [3:0] setting = {step_layer, step_channel};

  // Layer-1 results outside the frame are written as zero, so that layer 2
  // and the caches see the frame's zero padding.
  wire outside = (step_flags[FLAG_TOP] && pixel_row == 4'd0)
              || (step_flags[FLAG_BOTTOM] && pixel_row != 4'd0)
              || (step_flags[FLAG_LEFT] && pixel_column == 4'd0)
              || (step_flags[FLAG_RIGHT] && pixel_column != 4'd0);

  always @(posedge datapath_clk) begin
    pair_1 <= held_sums[48 * {step_lane, step_channel} +: 48];
    scale_1 <= scale[16 * setting +: 16];
    shift_1 <= shift[5 * setting +: 5];
    relu_1 <= relu_enable[step_layer];
    channel_1 <= step_channel;
    index_1 <= pixel_index;
    layer_1 <= step_layer;
    zero_1 <= !step_layer && outside;
    first_1 <= step_flags[FLAG_FRAME] && pixel_index == 8'd0;
  end

  // stage 2: add the carry-save rows and rectify
  wire [23:0] sum_1 = pair_1[23:0] + pair_1[47:24];

  reg signed [23:0] value_2;
  reg        [15:0] scale_2;
  reg        [4:0]  shift_2;
  reg        [2:0]  channel_2;
  reg        [7:0]  index_2;
  reg               layer_2;
  reg               zero_2;
  reg               first_2;

  always @(posedge datapath_clk) begin
    value_2 <= (relu_1 && sum_1[23]) ? 24'd0 : sum_1;
    scale_2 <= scale_1;
    shift_2 <= shift_1;
    channel_2 <= channel_1;
    index_2 <= index_1;
    layer_2 <= layer_1;
    zero_2 <= zero_1;
    first_2 <= first_1;
  end

  // stage 3: two partial products of the scale
  reg signed [32:0] low_3;
  reg signed [32:0] high_3;
  reg        [4:0]  shift_3;
  reg        [2:0]  channel_3;
  reg        [7:0]  index_3;
  reg               layer_3;
  reg               zero_3;
  reg               first_3;

  always @(posedge datapath_clk) begin
    low_3 <= value_2 * $signed({1'b0, scale_2[7:0]});
    high_3 <= value_2 * $signed({1'b0, scale_2[15:8]});
    shift_3 <= shift_2;
    channel_3 <= channel_2;
    index_3 <= index_2;
    layer_3 <= layer_2;
    zero_3 <= zero_2;
    first_3 <= first_2;
  end

  // stage 4: full product
  wire signed [39:0] product_3 = {{7{low_3[32]}}, low_3} + {high_3[31:0], 8'd0};

  reg signed [39:0] product_4;
  reg        [4:0]  shift_4;
  reg        [2:0]  channel_4;
  reg        [7:0]  index_4;
  reg               layer_4;
  reg               zero_4;
  reg               first_4;

  always @(posedge datapath_clk) begin
    product_4 <= product_3;
    shift_4 <= shift_3;
    channel_4 <= channel_3;
    index_4 <= index_3;
    layer_4 <= layer_3;
    zero_4 <= zero_3;
    first_4 <= first_3;
  end

  // stage 5: arithmetic shift, with the round bit and the bits below it
  wire signed [39:0] shifted_4 = product_4 >>> shift_4;
  wire        [39:0] below_mask = (40'd1 << shift_4) - 40'd1;
  wire        [39:0] half_mask = below_mask >> 1;
  wire               round_4 = (shift_4 != 5'd0) && product_4[{1'b0, shift_4 - 5'd1}];
  wire               sticky_4 = |(product_4 & half_mask);

  reg signed [39:0] shifted_5;
  reg               round_5;
  reg               sticky_5;
  reg        [2:0]  channel_5;
  reg        [7:0]  index_5;
  reg               layer_5;
  reg               zero_5;
  reg               first_5;

  always @(posedge datapath_clk) begin
    shifted_5 <= shifted_4;
    round_5 <= round_4;
    sticky_5 <= sticky_4;
    channel_5 <= channel_4;
    index_5 <= index_4;
    layer_5 <= layer_4;
    zero_5 <= zero_4;
    first_5 <= first_4;
  end

  // stage 6: round half to even and saturate
  wire               increment_5 = round_5 && (sticky_5 || shifted_5[0]);
  wire signed [40:0] rounded_5 = {shifted_5[39], shifted_5} + {40'd0, increment_5};
  wire               above_5 = !rounded_5[40] && (rounded_5[39:7] != 33'd0);
  wire               below_5 = rounded_5[40] && (rounded_5[39:7] != {33{1'b1}});
  wire        [7:0]  byte_5 = zero_5 ? 8'd0 : (above_5 ? 8'h7f : (below_5 ? 8'h80 : rounded_5[7:0]));

  reg  [55:0] bytes_q;

  always @(posedge datapath_clk) begin
    if (stage_valid[4]) begin
      bytes_q <= {byte_5, bytes_q[55:8]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid[4] && channel_5 == 3'd7;
    end
  end

  always @(posedge clk) begin
    if (stage_valid[4] && channel_5 == 3'd7) begin
      result_pixel <= {byte_5, bytes_q};
      result_index <= index_5;
      result_layer <= layer_5;
      result_first <= first_5;
    end
  end

  assign busy = step_valid || (|stage_valid) || result_valid || (queue_count != 3'd0);

endmodule
