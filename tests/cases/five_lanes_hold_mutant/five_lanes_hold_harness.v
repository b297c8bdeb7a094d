// Requantizer hold miter for the five-lane derivative

module five_lanes_hold_harness #(
  parameter LANES = 5
) (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          run,
  input          hold,
  input          tile_filled,
  input          tile_filled_buffer,
  input  [4:0]   tile_filled_column,
  input  [5:0]   tile_filled_flags,
  input  [4:0]   credits,
  input  [8:0]   results_written,
  input          job_busy,
  input          job_done,
  input          job_done_layer,
  input          job_done_buffer,
  input          output_idle,
  input          requant_busy,
  input          cache_read,
  input  [2:0]   cache_read_source,
  input  [7:0]   cache_read_address,
  input          cache_write,
  input  [2:0]   cache_write_target,
  input  [7:0]   cache_write_address,
  input  [127:0] cache_write_data,
  input          result_write,
  input  [6:0]   result_address,
  input  [127:0] result_data,
  input          fill_write,
  input          fill_buffer,
  input  [6:0]   fill_address,
  input  [127:0] fill_data,
  input          weight_write,
  input  [7:0]   weight_address,
  input  [63:0]  weight_data,
  input  [895:0] ram_read_data,
  input  [63:0]  column_read_data,
  input  [63:0]  weight_read_data,
  input  [367:0] bias,
  input  [1:0]   relu_enable,
  input  [255:0] scale,
  input  [79:0]  shift
);

  // Control inputs. When only a trace is sought, they are constants that
  // run one tile from a reset in the first cycle, because assumptions alone
  // leave the unrolled model too large to search. A trace of the fixed
  // harness is a trace of the free one as well.
  wire       reset_n;
  wire       scan_enable;
  wire       sched_run;
  wire       sched_hold;
  wire       sched_tile_filled;
  wire       sched_tile_filled_buffer;
  wire [4:0] sched_credits;
  wire [8:0] sched_results_written;
  wire       sched_job_busy;
  wire       sched_job_done;
  wire       sched_output_idle;
  wire       sched_requant_busy;

`ifdef OUTPUTS_ONLY
  reg [7:0] cycle = 8'd0;

  always @(posedge clk) begin
    if (cycle != 8'd255) begin
      cycle <= cycle + 8'd1;
    end
  end

  assign reset_n = cycle != 8'd0;
  assign scan_enable = 1'b0;
  assign sched_run = 1'b1;
  assign sched_hold = 1'b0;
  assign sched_tile_filled = cycle == 8'd1;
  assign sched_tile_filled_buffer = 1'b0;
  assign sched_credits = 5'd31;
  assign sched_results_written = 9'd511;
  assign sched_job_busy = 1'b0;
  assign sched_job_done = 1'b0;
  assign sched_output_idle = 1'b1;
  assign sched_requant_busy = 1'b0;
`else
  assign reset_n = rst_n;
  assign scan_enable = scan_en;
  assign sched_run = run;
  assign sched_hold = hold;
  assign sched_tile_filled = tile_filled;
  assign sched_tile_filled_buffer = tile_filled_buffer;
  assign sched_credits = credits;
  assign sched_results_written = results_written;
  assign sched_job_busy = job_busy;
  assign sched_job_done = job_done;
  assign sched_output_idle = output_idle;
  assign sched_requant_busy = requant_busy;
`endif

  // scheduler to fetch
  wire         issue_valid;
  wire         issue_layer;
  wire [6:0]   issue_slot;
  wire         issue_sample;
  wire [7:0]   issue_pixel;
  wire [1:0]   issue_row_tap;
  wire [1:0]   issue_column_tap;
  wire         issue_first;
  wire         issue_last;
  wire [2:0]   issue_lanes;
  wire         tile_buffer;
  wire [4:0]   tile_column;
  wire         tile_top_row;
  wire         tile_first_column;
  wire         group_push;
  wire         group_layer;
  wire [7:0]   group_base;
  wire [2:0]   group_lanes;
  wire [4:0]   group_flags;

  npu_tile_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk                (clk),
    .rst_n              (reset_n),
    .run                (sched_run),
    .hold               (sched_hold),
    .tile_filled        (sched_tile_filled),
    .tile_filled_buffer (sched_tile_filled_buffer),
    .tile_filled_column (tile_filled_column),
    .tile_filled_flags  (tile_filled_flags),
    .buffer_free        (),
    .issue_valid        (issue_valid),
    .issue_layer        (issue_layer),
    .issue_slot         (issue_slot),
    .issue_sample       (issue_sample),
    .issue_pixel        (issue_pixel),
    .issue_row_tap      (issue_row_tap),
    .issue_column_tap   (issue_column_tap),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .issue_lanes        (issue_lanes),
    .tile_buffer        (tile_buffer),
    .tile_column        (tile_column),
    .tile_top_row       (tile_top_row),
    .tile_first_column  (tile_first_column),
    .group_push         (group_push),
    .group_layer        (group_layer),
    .group_base         (group_base),
    .group_lanes        (group_lanes),
    .group_flags        (group_flags),
    .credit_take        (),
    .credit_count       (),
    .credits            (sched_credits),
    .results_written    (sched_results_written),
    .results_clear      (),
    .job_start          (),
    .job_layer          (),
    .job_buffer         (),
    .job_column         (),
    .job_top_row        (),
    .job_due            (),
    .job_busy           (sched_job_busy),
    .job_done           (sched_job_done),
    .job_done_layer     (job_done_layer),
    .job_done_buffer    (job_done_buffer),
    .output_idle        (sched_output_idle),
    .requant_busy       (sched_requant_busy),
    .busy               (),
    .held               ()
  );

  // fetch to the MAC array
  wire [63:0]  sample;
  wire         sample_valid;
  wire [2:0]   sample_lane;
  wire [63:0]  weight;
  wire         slot_valid;
  wire         slot_first;
  wire         slot_last;
  wire         slot_layer;
  wire [2:0]   slot_lanes;

  npu_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (reset_n),
    .issue_valid          (issue_valid),
    .issue_layer          (issue_layer),
    .issue_slot           (issue_slot),
    .issue_sample         (issue_sample),
    .issue_pixel          (issue_pixel),
    .issue_row_tap        (issue_row_tap),
    .issue_column_tap     (issue_column_tap),
    .issue_first          (issue_first),
    .issue_last           (issue_last),
    .issue_lanes          (issue_lanes),
    .tile_buffer          (tile_buffer),
    .tile_column          (tile_column),
    .tile_top_row         (tile_top_row),
    .tile_first_column    (tile_first_column),
    .cache_read           (cache_read),
    .cache_read_source    (cache_read_source),
    .cache_read_address   (cache_read_address),
    .cache_read_data      (),
    .cache_write          (cache_write),
    .cache_write_target   (cache_write_target),
    .cache_write_address  (cache_write_address),
    .cache_write_data     (cache_write_data),
    .result_write         (result_write),
    .result_address       (result_address),
    .result_data          (result_data),
    .result_taken         (),
    .fill_write           (fill_write),
    .fill_buffer          (fill_buffer),
    .fill_address         (fill_address),
    .fill_data            (fill_data),
    .weight_write         (weight_write),
    .weight_address       (weight_address),
    .weight_data          (weight_data),
    .ram_enable           (),
    .ram_write            (),
    .ram_address          (),
    .ram_tile_data        (),
    .ram_result_data      (),
    .ram_cache_data       (),
    .ram_read_data        (ram_read_data),
    .column_read_enable   (),
    .column_read_address  (),
    .column_read_data     (column_read_data),
    .column_write_enable  (),
    .column_write_address (),
    .column_write_data    (),
    .weight_enable        (),
    .weight_ram_write     (),
    .weight_ram_address   (),
    .weight_ram_data      (),
    .weight_read_data     (weight_read_data),
    .sample               (sample),
    .sample_valid         (sample_valid),
    .sample_lane          (sample_lane),
    .weight               (weight),
    .slot_valid           (slot_valid),
    .slot_first           (slot_first),
    .slot_last            (slot_last),
    .slot_layer           (slot_layer),
    .slot_lanes           (slot_lanes)
  );

  // MAC array, with the MAC datapath replaced by free accumulators
  wire [LANES*384-1:0] accumulators;
  wire [LANES-1:0]     lane_done;

  npu_mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_enable),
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
    .accumulators (accumulators),
    .lane_done    (lane_done)
  );

  // released and mutant requantizers on the same inputs
  wire         released_valid;
  wire         released_layer;
  wire [7:0]   released_index;
  wire [63:0]  released_pixel;
  wire         released_first;
  wire         released_busy;
  wire         mutant_valid;
  wire         mutant_layer;
  wire [7:0]   mutant_index;
  wire [63:0]  mutant_pixel;
  wire         mutant_first;
  wire         mutant_busy;

  npu_requant #(
    .LANES (LANES)
  ) u_released (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_enable),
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
    .result_valid (released_valid),
    .result_layer (released_layer),
    .result_index (released_index),
    .result_pixel (released_pixel),
    .result_first (released_first),
    .busy         (released_busy)
  );

  npu_requant_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_enable),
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
    .result_valid (mutant_valid),
    .result_layer (mutant_layer),
    .result_index (mutant_index),
    .result_pixel (mutant_pixel),
    .result_first (mutant_first),
    .busy         (mutant_busy)
  );

  // Every register of the requantizer but the last lane's hold register.
  // Both copies must agree on all of them, in every cycle.
`define REQUANT_STATE(u) { \
    u.queue[0], u.queue[1], u.queue[2], u.queue[3], u.queue_write, u.queue_read, u.queue_count, \
    u.g_hold[0].hold_q, u.g_hold[1].hold_q, u.g_hold[2].hold_q, u.g_hold[3].hold_q, \
    u.step_valid, u.step, u.step_end, u.step_layer, u.step_base, u.step_flags, u.stage_valid, \
    u.pair_1, u.scale_1, u.shift_1, u.relu_1, u.channel_1, u.index_1, u.layer_1, u.zero_1, u.first_1, \
    u.value_2, u.scale_2, u.shift_2, u.channel_2, u.index_2, u.layer_2, u.zero_2, u.first_2, \
    u.low_3, u.high_3, u.shift_3, u.channel_3, u.index_3, u.layer_3, u.zero_3, u.first_3, \
    u.product_4, u.shift_4, u.channel_4, u.index_4, u.layer_4, u.zero_4, u.first_4, \
    u.shifted_5, u.round_5, u.sticky_5, u.channel_5, u.index_5, u.layer_5, u.zero_5, u.first_5, \
    u.bytes_q, u.result_valid, u.result_layer, u.result_index, u.result_pixel, u.result_first }

  wire [383:0] released_hold = u_released.g_hold[4].hold_q;
  wire [383:0] mutant_hold = u_mutant.g_hold[4].hold_q;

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

  // Start both copies alike. Scan shift is held off as in operation,
  // because with scan_en high the mutant's clock gate opens in every cycle.
  always @* begin
    assume (!scan_en);
    if (power_up) begin
      assume (`REQUANT_STATE(u_released) == `REQUANT_STATE(u_mutant));
      assume (released_hold == mutant_hold);
    end
  end

  // check the outputs of the mutant against the released requantizer
  always @* begin
    if (reset_seen) begin
      outputs_as_released: assert (mutant_valid == released_valid && mutant_layer == released_layer
                                   && mutant_index == released_index && mutant_pixel == released_pixel
                                   && mutant_first == released_first && mutant_busy == released_busy);
    end
  end

  // Helper lemmas for the induction, left out when only a trace is sought
`ifndef OUTPUTS_ONLY
  // Track the last slot of each group, the token, from issue to the
  // requantizer's group_begin. Stages 1 to 4 are the fetch pipeline, 5 to 8
  // lane 0 of the MAC array, and lane k carries the lane count at stage 5 + k.
  wire [8:1] token;
  wire [2:0] token_lanes [1:8];
  wire [8:6] lane_follows;

  assign token[1] = u_fetch.slot_valid_pipe[0] && u_fetch.last_pipe[0];
  assign token[2] = u_fetch.slot_valid_pipe[1] && u_fetch.last_pipe[1];
  assign token[3] = u_fetch.slot_valid_pipe[2] && u_fetch.last_pipe[2];
  assign token[4] = u_fetch.slot_valid && u_fetch.slot_last;
  assign token[5] = u_mac_array.g_lane[0].valid_q && u_mac_array.g_lane[0].last_q;
  assign token[6] = u_mac_array.g_lane[0].valid_5 && u_mac_array.g_lane[0].last_5;
  assign token[7] = u_mac_array.g_lane[0].valid_6[0] && u_mac_array.g_lane[0].last_6;
  assign token[8] = u_mac_array.g_lane[0].done_q;

  assign token_lanes[1] = u_fetch.lanes_pipe[2:0];
  assign token_lanes[2] = u_fetch.lanes_pipe[5:3];
  assign token_lanes[3] = u_fetch.lanes_pipe[8:6];
  assign token_lanes[4] = u_fetch.slot_lanes;
  assign token_lanes[5] = u_mac_array.g_lane[0].lanes_q;
  assign token_lanes[6] = u_mac_array.g_lane[1].lanes_q;
  assign token_lanes[7] = u_mac_array.g_lane[2].lanes_q;
  assign token_lanes[8] = u_mac_array.g_lane[3].lanes_q;

  assign lane_follows[6] = u_mac_array.g_lane[1].valid_q && u_mac_array.g_lane[1].last_q;
  assign lane_follows[7] = u_mac_array.g_lane[2].valid_q && u_mac_array.g_lane[2].last_q;
  assign lane_follows[8] = u_mac_array.g_lane[3].valid_q && u_mac_array.g_lane[3].last_q;

  wire       token_any = |token;
  wire [2:0] lanes_in_flight = token[1] ? token_lanes[1] : token[2] ? token_lanes[2] : token[3] ? token_lanes[3]
                             : token[4] ? token_lanes[4] : token[5] ? token_lanes[5] : token[6] ? token_lanes[6]
                             : token[7] ? token_lanes[7] : token_lanes[8];

  // queue entries of the group in flight and of the group being issued
  wire [16:0] head_entry = u_released.queue_head;
  wire [16:0] next_entry = u_released.queue[u_released.queue_read + 2'd1];

  // the last lane's registers, one stage a cycle after lane 3's
  wire last_lane_follows = u_mac_array.g_lane[4].valid_q && u_mac_array.g_lane[4].last_q
                        && u_mac_array.g_lane[4].lanes_q > 3'd4;
  wire last_lane_active = u_mac_array.g_lane[4].valid_5 && u_mac_array.g_lane[4].last_5;
  wire last_lane_ending = u_mac_array.g_lane[4].valid_6[0] && u_mac_array.g_lane[4].last_6;
  wire last_lane_done = u_mac_array.g_lane[4].done_q;

  wire       step_valid = u_released.step_valid;
  wire [5:0] step = u_released.step;
  wire [5:0] step_end = u_released.step_end;
  wire       full_group = step_valid && step_end == 6'd39;

  always @* begin
    // check that both copies hold the same state
    same_state: assert (`REQUANT_STATE(u_released) == `REQUANT_STATE(u_mutant));
    same_hold_before_reset: assert (reset_seen || released_hold == mutant_hold);

    if (reset_seen) begin
      // check the issue of each group
      issue_last_at_slot_71: assert (issue_last == (issue_valid && issue_slot == 7'd71));
      issue_slot_range: assert (!issue_valid || issue_slot <= 7'd71);
      issue_lanes_range: assert (!issue_valid || (issue_lanes >= 3'd1 && issue_lanes <= 3'd5));
      group_first_range: assert (!u_sched.tile_valid
                                 || (u_sched.group_first <= 9'd255
                                     && u_sched.group_last == (u_sched.group_first + 9'd5 >= 9'd256)));
      push_lanes_range: assert (!group_push || (group_lanes >= 3'd1 && group_lanes <= 3'd5));

      // check that one token at most is in flight, well ahead of the next one
      one_token: assert ((token & (token - 8'd1)) == 8'd0);
      token_lanes_range: assert (!token_any || (lanes_in_flight >= 3'd1 && lanes_in_flight <= 3'd5));
      token_1_ahead: assert (!(token[1] && issue_valid) || issue_slot < 7'd1);
      token_2_ahead: assert (!(token[2] && issue_valid) || issue_slot < 7'd2);
      token_3_ahead: assert (!(token[3] && issue_valid) || issue_slot < 7'd3);
      token_4_ahead: assert (!(token[4] && issue_valid) || issue_slot < 7'd4);
      token_5_ahead: assert (!(token[5] && issue_valid) || issue_slot < 7'd5);
      token_6_ahead: assert (!(token[6] && issue_valid) || issue_slot < 7'd6);
      token_7_ahead: assert (!(token[7] && issue_valid) || issue_slot < 7'd7);
      token_8_ahead: assert (!(token[8] && issue_valid) || issue_slot < 7'd8);
      token_6_lanes: assert (!token[6] || lane_follows[6]);
      token_7_lanes: assert (!token[7] || lane_follows[7]);
      token_8_lanes: assert (!token[8] || lane_follows[8]);

      // check the queue against the groups in flight
      queue_pointers: assert (u_released.queue_write == u_released.queue_read + u_released.queue_count[1:0]);
      queue_count: assert (u_released.queue_count == {2'd0, issue_valid} + {2'd0, token_any});
      head_lanes: assert (u_released.queue_count == 3'd0
                          || head_entry[11:9] == (token_any ? lanes_in_flight : issue_lanes));
      next_lanes: assert (!(token_any && issue_valid) || next_entry[11:9] == issue_lanes);

      // check the drain against the last lane's done
      step_in_range: assert (!step_valid || step <= step_end);
      step_end_whole_lanes: assert (!step_valid || step_end == 6'd7 || step_end == 6'd15 || step_end == 6'd23
                                    || step_end == 6'd31 || step_end == 6'd39);
      step_at_rest: assert (step_valid || step == 6'd0 || step == step_end);
      last_lane_step_0: assert (!(full_group && step == 6'd0) || last_lane_follows);
      last_lane_step_1: assert (!(full_group && step == 6'd1) || last_lane_active);
      last_lane_step_2: assert (!(full_group && step == 6'd2) || last_lane_ending);
      last_lane_step_3: assert (!(full_group && step == 6'd3) || last_lane_done);

      // check the hold registers wherever the drain can read the last lane
      same_hold_when_read: assert (!((full_group && step >= 6'd4) || (!step_valid && step[5:3] == 3'd4))
                                   || released_hold == mutant_hold);
    end
  end
`endif

endmodule
