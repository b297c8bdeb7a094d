// Scheduler and write-back for the HELD proof

module held_harness #(
  parameter LANES = 4
) (
  input          clk,
  input          rst_n,
  input          run,
  input          hold,
  input          tile_filled,
  input          tile_filled_buffer,
  input  [4:0]   tile_filled_column,
  input  [5:0]   tile_filled_flags,
  input  [4:0]   credits,
  input          output_idle,
  input          requant_busy,
  input          result_valid,
  input          result_layer,
  input  [7:0]   result_index,
  input  [63:0]  result_pixel,
  input  [127:0] read_data,
  input          result_taken,
  output         held
);

  wire [8:0] results_written;
  wire       results_clear;
  wire       job_start;
  wire       job_layer;
  wire       job_buffer;
  wire [4:0] job_column;
  wire       job_top_row;
  wire       job_due;
  wire       job_busy;
  wire       job_done;
  wire       job_done_layer;
  wire       job_done_buffer;

  // wire as in the top level, and leave every other input free
  npu_tile_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk                (clk),
    .rst_n              (rst_n),
    .run                (run),
    .hold               (hold),
    .tile_filled        (tile_filled),
    .tile_filled_buffer (tile_filled_buffer),
    .tile_filled_column (tile_filled_column),
    .tile_filled_flags  (tile_filled_flags),
    .buffer_free        (),
    .issue_valid        (),
    .issue_layer        (),
    .issue_slot         (),
    .issue_sample       (),
    .issue_pixel        (),
    .issue_row_tap      (),
    .issue_column_tap   (),
    .issue_first        (),
    .issue_last         (),
    .issue_lanes        (),
    .tile_buffer        (),
    .tile_column        (),
    .tile_top_row       (),
    .tile_first_column  (),
    .group_push         (),
    .group_layer        (),
    .group_base         (),
    .group_lanes        (),
    .group_flags        (),
    .credit_take        (),
    .credit_count       (),
    .credits            (credits),
    .results_written    (results_written),
    .results_clear      (results_clear),
    .job_start          (job_start),
    .job_layer          (job_layer),
    .job_buffer         (job_buffer),
    .job_column         (job_column),
    .job_top_row        (job_top_row),
    .job_due            (job_due),
    .job_busy           (job_busy),
    .job_done           (job_done),
    .job_done_layer     (job_done_layer),
    .job_done_buffer    (job_done_buffer),
    .output_idle        (output_idle),
    .requant_busy       (requant_busy),
    .busy               (),
    .held               (held)
  );

  npu_writeback u_writeback (
    .clk             (clk),
    .rst_n           (rst_n),
    .result_valid    (result_valid),
    .result_layer    (result_layer),
    .result_index    (result_index),
    .result_pixel    (result_pixel),
    .results_clear   (results_clear),
    .results_written (results_written),
    .job_start       (job_start),
    .job_layer       (job_layer),
    .job_buffer      (job_buffer),
    .job_column      (job_column),
    .job_top_row     (job_top_row),
    .job_due         (job_due),
    .job_busy        (job_busy),
    .job_done        (job_done),
    .job_done_layer  (job_done_layer),
    .job_done_buffer (job_done_buffer),
    .read_request    (),
    .read_source     (),
    .read_address    (),
    .read_data       (read_data),
    .write_request   (),
    .write_target    (),
    .write_address   (),
    .write_data      (),
    .result_write    (),
    .result_address  (),
    .result_data     (),
    .result_taken    (result_taken)
  );

  // Assertions hold from the first reset on. The write-back of a layer is
  // tracked by its age, the cycles since that layer's last group ended, and
  // the scheduler's position in the tile is tied to that age.
  reg       reset_seen = 1'b0;
  reg [6:0] age;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (u_sched.layer_end) begin
      age <= 7'd1;
    end else if (age != 7'd127) begin
      age <= age + 7'd1;
    end
  end

  wire pending = u_sched.layer1_pending || u_sched.layer2_pending;
  wire writeback_busy = u_writeback.job_active || u_writeback.read_request || (|u_writeback.pending)
                   || u_writeback.write_request;

  always @* begin
    if (reset_seen) begin
      // check HELD against the released expression
      // The proof script adds held_released to its copy of the scheduler.
      held_as_released: assert (u_sched.held == u_sched.held_released);
      layer1_pending_in_tile: assert (!u_sched.layer1_pending || u_sched.tile_valid);

      // check that issue stays within a tile
      issue_in_tile: assert (!u_sched.issue_valid || u_sched.tile_valid);

      // check one write-back at a time, of the layer that ended last
      one_layer_pending: assert (!(u_sched.layer1_pending && u_sched.layer2_pending));
      layer1_last: assert (!u_sched.layer1_pending || !u_sched.trigger_layer);
      layer2_last: assert (!u_sched.layer2_pending || u_sched.trigger_layer);
      idle_without_pending: assert (pending || !(u_sched.trigger_pending || u_sched.job_start || writeback_busy
                                                 || u_writeback.job_done));

      // check each write-back step by its age
      age_bound: assert (!pending || (age >= 7'd1 && age <= 7'd67));
      trigger_by_age: assert (!pending || age > 7'd8
                              || (u_sched.trigger_pending && {4'd0, u_sched.trigger_count} == 7'd8 - age
                                  && !u_sched.job_start && !writeback_busy && !u_writeback.job_done));
      start_by_age: assert (!pending || age != 7'd9
                            || (!u_sched.trigger_pending && u_sched.job_start && u_sched.job_layer == u_sched.trigger_layer
                                && !writeback_busy && !u_writeback.job_done));
      copy_by_age: assert (!pending || age < 7'd10 || age > 7'd61
                           || (!u_sched.trigger_pending && !u_sched.job_start && u_writeback.job_active
                               && u_writeback.operation == age - 7'd10 && u_writeback.layer_q == u_sched.trigger_layer
                               && u_writeback.job_done_layer == u_sched.trigger_layer));
      drain_by_age: assert (!pending || age < 7'd62
                            || (!u_sched.trigger_pending && !u_sched.job_start && !u_writeback.job_active
                                && u_writeback.operation == 6'd51 && u_writeback.job_done_layer == u_sched.trigger_layer));
      done_by_age: assert (!pending || u_writeback.job_done == (age == 7'd67));

      // check that the next layer stays in its first group
      layer2_first_group: assert (!u_sched.layer1_pending
                                  || (!u_sched.issue_valid && !u_sched.issue_layer && u_sched.group_last)
                                  || (u_sched.issue_valid && u_sched.issue_layer && u_sched.group_first == 9'd0
                                      && !u_sched.group_last && u_sched.issue_slot < age));
      next_tile_first_group: assert (!u_sched.layer2_pending
                                     || (!u_sched.issue_valid && u_sched.issue_layer && u_sched.group_last
                                         && !u_sched.tile_valid)
                                     || (u_sched.issue_valid && !u_sched.issue_layer && u_sched.group_first == 9'd0
                                         && !u_sched.group_last && u_sched.issue_slot < age));
    end
  end

endmodule
