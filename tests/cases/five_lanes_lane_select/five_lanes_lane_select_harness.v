// Requantizer lane select miter for the five-lane derivative

module five_lanes_lane_select_harness #(
  parameter LANES = 5
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input  [LANES*384-1:0]   accumulators,
  input  [LANES-1:0]       lane_done,
  input                    group_push,
  input                    group_layer,
  input  [7:0]             group_base,
  input  [2:0]             group_lanes,
  input  [4:0]             group_flags,
  input  [1:0]             relu_enable,
  input  [255:0]           scale,
  input  [79:0]            shift
);

  // first-pass and changed requantizers on the same inputs
  wire         first_pass_valid;
  wire         first_pass_layer;
  wire [7:0]   first_pass_index;
  wire [63:0]  first_pass_pixel;
  wire         first_pass_first;
  wire         first_pass_busy;
  wire         changed_valid;
  wire         changed_layer;
  wire [7:0]   changed_index;
  wire [63:0]  changed_pixel;
  wire         changed_first;
  wire         changed_busy;

  npu_requant_first_pass #(
    .LANES (LANES)
  ) u_first_pass (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accumulators (accumulators),
    .lane_done    (lane_done),
    .group_push   (group_push),
    .group_layer  (group_layer),
    .group_base   (group_base),
    .group_lanes  (group_lanes),
    .group_flags  (group_flags),
    .relu_enable  (relu_enable),
    .scale        (scale),
    .shift        (shift),
    .result_valid (first_pass_valid),
    .result_layer (first_pass_layer),
    .result_index (first_pass_index),
    .result_pixel (first_pass_pixel),
    .result_first (first_pass_first),
    .busy         (first_pass_busy)
  );

  npu_requant #(
    .LANES (LANES)
  ) u_changed (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .accumulators (accumulators),
    .lane_done    (lane_done),
    .group_push   (group_push),
    .group_layer  (group_layer),
    .group_base   (group_base),
    .group_lanes  (group_lanes),
    .group_flags  (group_flags),
    .relu_enable  (relu_enable),
    .scale        (scale),
    .shift        (shift),
    .result_valid (changed_valid),
    .result_layer (changed_layer),
    .result_index (changed_index),
    .result_pixel (changed_pixel),
    .result_first (changed_first),
    .busy         (changed_busy)
  );

  // Every register of the requantizer but the hold registers
`define REQUANT_STATE(u) { \
    u.queue[0], u.queue[1], u.queue[2], u.queue[3], u.queue_write, u.queue_read, u.queue_count, \
    u.step_valid, u.step, u.step_end, u.step_layer, u.step_base, u.step_flags, u.stage_valid, \
    u.pair_1, u.scale_1, u.shift_1, u.relu_1, u.channel_1, u.index_1, u.layer_1, u.zero_1, u.first_1, \
    u.value_2, u.scale_2, u.shift_2, u.channel_2, u.index_2, u.layer_2, u.zero_2, u.first_2, \
    u.low_3, u.high_3, u.shift_3, u.channel_3, u.index_3, u.layer_3, u.zero_3, u.first_3, \
    u.product_4, u.shift_4, u.channel_4, u.index_4, u.layer_4, u.zero_4, u.first_4, \
    u.shifted_5, u.round_5, u.sticky_5, u.channel_5, u.index_5, u.layer_5, u.zero_5, u.first_5, \
    u.bytes_q, u.result_valid, u.result_layer, u.result_index, u.result_pixel, u.result_first }

  // Both copies power up in the same, otherwise arbitrary, state. Reset is
  // a free input like the others.
  reg power_up = 1'b1;

  always @(posedge clk) begin
    power_up <= 1'b0;
  end

  // Hold scan shift off as in operation
  always @* begin
    assume (!scan_en);
    if (power_up) begin
      assume (`REQUANT_STATE(u_first_pass) == `REQUANT_STATE(u_changed));
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_check_lane

      // start both hold registers alike
      always @* begin
        if (power_up) begin
          assume (u_first_pass.g_hold[lane].hold_q == u_changed.g_hold[lane].hold_q);
        end
      end

`ifndef OUTPUTS_ONLY
      // check that the hold registers stay alike
      always @* begin
        same_hold: assert (u_first_pass.g_hold[lane].hold_q == u_changed.g_hold[lane].hold_q);
      end
`endif
    end
  endgenerate

  // Helper lemma for the induction, left out when only a trace is sought
`ifndef OUTPUTS_ONLY
  always @* begin
    same_state: assert (`REQUANT_STATE(u_first_pass) == `REQUANT_STATE(u_changed));
  end
`endif

  // check the changed outputs against the first pass in every cycle
  always @* begin
    outputs_as_first_pass: assert (changed_valid == first_pass_valid && changed_layer == first_pass_layer
                                   && changed_index == first_pass_index && changed_pixel == first_pass_pixel
                                   && changed_first == first_pass_first && changed_busy == first_pass_busy);
  end

endmodule
