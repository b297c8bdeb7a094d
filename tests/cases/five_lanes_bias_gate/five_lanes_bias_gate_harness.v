// Bias clock gate miter for the five-lane derivative

module five_lanes_bias_gate_harness #(
  parameter LANES = 5
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [63:0]  sample,
  input          sample_valid,
  input  [2:0]   sample_lane,
  input  [63:0]  weight,
  input          slot_valid,
  input          slot_first,
  input          slot_last,
  input          slot_layer,
  input  [2:0]   slot_lanes,
  input  [367:0] bias
);

  // When only a trace is sought, reset is held for the first two cycles, so
  // that no accumulator loads under the power-up control and a difference
  // can only arise in operation.
  wire reset_n;

`ifdef OUTPUTS_ONLY
  reg [1:0] cycle = 2'd0;

  always @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign reset_n = rst_n && cycle == 2'd2;
`else
  assign reset_n = rst_n;
`endif

  // first-pass and gated arrays on the same inputs
  wire [LANES*384-1:0] first_pass_accumulators;
  wire [LANES-1:0]     first_pass_lane_done;
  wire [LANES*384-1:0] gated_accumulators;
  wire [LANES-1:0]     gated_lane_done;

  npu_mac_array_first_pass #(
    .LANES (LANES)
  ) u_first_pass (
    .clk          (clk),
    .rst_n        (reset_n),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_lane  (sample_lane),
    .weight       (weight),
    .slot_valid   (slot_valid),
    .slot_first   (slot_first),
    .slot_last    (slot_last),
    .slot_layer   (slot_layer),
    .slot_lanes   (slot_lanes),
    .bias         (bias),
    .accumulators (first_pass_accumulators),
    .lane_done    (first_pass_lane_done)
  );

  npu_mac_array #(
    .LANES (LANES)
  ) u_gated (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sample_lane  (sample_lane),
    .weight       (weight),
    .slot_valid   (slot_valid),
    .slot_first   (slot_first),
    .slot_last    (slot_last),
    .slot_layer   (slot_layer),
    .slot_lanes   (slot_lanes),
    .bias         (bias),
    .accumulators (gated_accumulators),
    .lane_done    (gated_lane_done)
  );

  // Every register of a lane and of a MAC but the bias register
`define LANE_STATE(u, lane) { \
    u.g_lane[lane].weight_q, u.g_lane[lane].lanes_q, u.g_lane[lane].valid_q, u.g_lane[lane].first_q, \
    u.g_lane[lane].last_q, u.g_lane[lane].layer_q, u.g_lane[lane].pixel_q, u.g_lane[lane].valid_5, \
    u.g_lane[lane].first_5, u.g_lane[lane].last_5, u.g_lane[lane].layer_5, u.g_lane[lane].valid_6, \
    u.g_lane[lane].first_6, u.g_lane[lane].last_6, u.g_lane[lane].done_q }

`define MAC_STATE(u, lane, channel) { \
    u.g_lane[lane].g_channel[channel].u_mac.sum_q, u.g_lane[lane].g_channel[channel].u_mac.carry_q, \
    u.g_lane[lane].g_channel[channel].u_mac.product_q, \
    u.g_lane[lane].g_channel[channel].u_mac.accumulator_sum, \
    u.g_lane[lane].g_channel[channel].u_mac.accumulator_carry }

`define MAC_BIAS(u, lane, channel) u.g_lane[lane].g_channel[channel].u_mac.bias_q

  // The two copies power up in the same, otherwise arbitrary, state, and
  // the outputs are compared from the first reset on.
  reg power_up = 1'b1;
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    power_up <= 1'b0;
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // hold scan shift off, as in operation
  always @* begin
    assume (!scan_en);
  end

  genvar lane;
  genvar channel;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_check_lane

      // start both lanes alike
      always @* begin
        if (power_up) begin
          assume (`LANE_STATE(u_first_pass, lane) == `LANE_STATE(u_gated, lane));
        end
      end

`ifndef OUTPUTS_ONLY
      // check that the lanes' control stays alike
      always @* begin
        same_lane_state: assert (`LANE_STATE(u_first_pass, lane) == `LANE_STATE(u_gated, lane));
      end
`endif

      for (channel = 0; channel < 8; channel = channel + 1) begin : g_check_channel

        // start both MACs alike, bias registers included
        always @* begin
          if (power_up) begin
            assume (`MAC_STATE(u_first_pass, lane, channel) == `MAC_STATE(u_gated, lane, channel));
            assume (`MAC_BIAS(u_first_pass, lane, channel) == `MAC_BIAS(u_gated, lane, channel));
          end
        end

`ifndef OUTPUTS_ONLY
        // Helper lemmas for the induction. The bias registers may differ,
        // but never in a cycle whose first bit would load them.
        always @* begin
          same_mac_state: assert (`MAC_STATE(u_first_pass, lane, channel) == `MAC_STATE(u_gated, lane, channel));
          same_bias_when_first: assert (!u_gated.g_lane[lane].first_6[channel]
                                        || `MAC_BIAS(u_first_pass, lane, channel) == `MAC_BIAS(u_gated, lane, channel));
        end
`endif
      end
    end
  endgenerate

  // check the gated array's outputs against the first pass
  always @* begin
    if (reset_seen) begin
      outputs_as_first_pass: assert (gated_accumulators == first_pass_accumulators
                                     && gated_lane_done == first_pass_lane_done);
    end
  end

endmodule
