// Tile scheduler

module npu_tile_sched #(
  parameter LANES = 4
) (
  input            clk,
  input            rst_n,
  input            run,
  input            tile_filled,
  input            tile_filled_buffer,
  input      [4:0] tile_filled_column,
  input      [5:0] tile_filled_flags,
  output     [1:0] buffer_free,
  output reg       issue_valid,
  output reg       issue_layer,
  output reg [6:0] issue_slot,
  output reg       issue_sample,
  output reg [7:0] issue_pixel,
  output reg [1:0] issue_row_tap,
  output reg [1:0] issue_column_tap,
  output reg       issue_first,
  output reg       issue_last,
  output reg [2:0] issue_lanes,
  output reg       tile_buffer,
  output reg [4:0] tile_column,
  output           tile_top_row,
  output           tile_first_column,
  output           group_push,
  output           group_layer,
  output     [7:0] group_base,
  output     [2:0] group_lanes,
  output     [4:0] group_flags,
  output           credit_take,
  output     [2:0] credit_count,
  input      [4:0] credits,
  input      [8:0] results_written,
  output           results_clear,
  output reg       job_start,
  output reg       job_layer,
  output reg       job_buffer,
  output reg [4:0] job_column,
  output reg       job_top_row,
  output           job_due,
  input            job_busy,
  input            job_done,
  input            job_done_layer,
  input            job_done_buffer,
  input            output_idle,
  input            requant_busy,
  output           busy
);

  localparam FLAG_TOP = 0;
  localparam FLAG_FIRST_COLUMN = 1;
  localparam FLAG_BOTTOM = 2;
  localparam FLAG_RIGHT = 3;
  localparam FLAG_LEFT = 4;
  localparam FLAG_FRAME = 5;
  localparam [8:0] PIXELS = 9'd256;
  localparam [8:0] STEP = LANES[8:0];

  // tile buffers: full and waiting, or in use until written back
  reg  [1:0] buffer_full;
  reg  [1:0] buffer_in_use;
  reg  [4:0] buffer_column [0:1];
  reg  [5:0] buffer_flags [0:1];
  reg        compute_buffer;

  assign buffer_free = ~(buffer_full | buffer_in_use);

  always @(posedge clk) begin
    if (tile_filled) begin
      buffer_column[tile_filled_buffer] <= tile_filled_column;
      buffer_flags[tile_filled_buffer] <= tile_filled_flags;
    end
  end

  // the tile being computed and the last group started
  reg        tile_valid;
  reg  [5:0] tile_flags;
  reg  [8:0] group_first;
  reg        group_last;

  assign tile_top_row = tile_flags[FLAG_TOP];
  assign tile_first_column = tile_flags[FLAG_FIRST_COLUMN];

  // choose the next group
  wire       group_end = issue_valid && issue_slot == 7'd71;
  wire       slot_free = !issue_valid || group_end;
  wire       next_tile = !tile_valid || (group_last && issue_layer);
  wire       next_layer = next_tile ? 1'b0 : (group_last ? 1'b1 : issue_layer);
  wire [8:0] next_first = (next_tile || group_last) ? 9'd0 : group_first + STEP;
  wire [8:0] next_remaining = PIXELS - next_first;
  wire [2:0] next_lanes = (next_remaining < STEP) ? next_remaining[2:0] : STEP[2:0];
  wire       next_last = next_first + STEP >= PIXELS;
  wire [8:0] next_final = next_first + {6'd0, next_lanes} - 9'd1;
  wire [4:0] rows_needed = {1'b0, next_final[7:4]} + 5'd1;
  wire [5:0] next_flags = next_tile ? buffer_flags[compute_buffer] : tile_flags;

  // start a group only when all it reads is there, and room for its output
  reg        layer1_pending;
  reg        layer2_pending;
  reg        trigger_pending;

  wire tile_ready = run && buffer_full[compute_buffer] && !layer1_pending;
  wire layer2_ready = !layer2_pending
                   && results_written[8:4] >= rows_needed
                   && credits >= {2'd0, next_lanes};
  wire start = slot_free && (next_tile ? tile_ready : (!next_layer || layer2_ready));

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_slot <= 7'd0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
    end else if (start) begin
      issue_valid <= 1'b1;
      issue_slot <= 7'd0;
      issue_first <= 1'b1;
      issue_last <= 1'b0;
    end else if (group_end) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
    end else if (issue_valid) begin
      issue_slot <= issue_slot + 7'd1;
      issue_first <= 1'b0;
      issue_last <= issue_slot == 7'd70;
    end
  end

  // walk taps row first, and input channels within each tap
  wire [2:0] channel = issue_slot[2:0];
  wire [2:0] next_channel = start ? 3'd0 : channel + 3'd1;
  wire [8:0] lane_pixel = (start ? next_first : group_first) + {6'd0, next_channel};

  always @(posedge clk) begin
    if (start) begin
      issue_layer <= next_layer;
      issue_lanes <= next_lanes;
      issue_row_tap <= 2'd0;
      issue_column_tap <= 2'd0;
      group_first <= next_first;
      group_last <= next_last;
    end else if (issue_valid && channel == 3'd7) begin
      if (issue_column_tap == 2'd2) begin
        issue_column_tap <= 2'd0;
        issue_row_tap <= issue_row_tap + 2'd1;
      end else begin
        issue_column_tap <= issue_column_tap + 2'd1;
      end
    end
    issue_pixel <= lane_pixel[7:0];
    issue_sample <= {1'b0, next_channel} < (start ? {1'b0, next_lanes} : {1'b0, issue_lanes});
  end

  // take a new tile
  always @(posedge clk) begin
    if (start && next_tile) begin
      tile_buffer <= compute_buffer;
      tile_column <= buffer_column[compute_buffer];
      tile_flags <= buffer_flags[compute_buffer];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      compute_buffer <= 1'b0;
      buffer_full <= 2'b00;
      buffer_in_use <= 2'b00;
    end else begin
      if (start && next_tile) begin
        tile_valid <= 1'b1;
      end else if (group_end && group_last && issue_layer) begin
        tile_valid <= 1'b0;
      end

      // A stop abandons the frame, so buffered tiles that have not started
      // are dropped and the next frame starts again in buffer 0.
      if (!run) begin
        compute_buffer <= 1'b0;
      end else if (start && next_tile) begin
        compute_buffer <= ~compute_buffer;
      end

      if (!run) begin
        buffer_full <= 2'b00;
      end else begin
        if (tile_filled) begin
          buffer_full[tile_filled_buffer] <= 1'b1;
        end
        if (start && next_tile) begin
          buffer_full[compute_buffer] <= 1'b0;
        end
      end

      if (start && next_tile) begin
        buffer_in_use[compute_buffer] <= 1'b1;
      end
      if (job_done && !job_done_layer) begin
        buffer_in_use[job_done_buffer] <= 1'b0;
      end
    end
  end

  assign results_clear = start && next_tile;

  // tell the requantizer and the output FIFO about each group
  assign group_push = start;
  assign group_layer = next_layer;
  assign group_base = next_first[7:0];
  assign group_lanes = next_lanes;
  assign group_flags = {next_flags[FLAG_FRAME], next_flags[FLAG_RIGHT], next_flags[FLAG_LEFT], next_flags[FLAG_BOTTOM], next_flags[FLAG_TOP]};
  assign credit_take = start && next_layer;
  assign credit_count = next_lanes;

  // Each write-back starts eight cycles after the last read of its layer
  // was issued, when every read of the same rows and columns is done.
  reg  [2:0] trigger_count;
  reg        trigger_layer;
  reg        trigger_buffer;
  reg  [4:0] trigger_column;
  reg        trigger_top_row;
  wire       layer_end = group_end && group_last;

  always @(posedge clk) begin
    if (layer_end) begin
      trigger_layer <= issue_layer;
      trigger_buffer <= tile_buffer;
      trigger_column <= tile_column;
      trigger_top_row <= tile_flags[FLAG_TOP];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      trigger_pending <= 1'b0;
      trigger_count <= 3'd0;
      job_start <= 1'b0;
      layer1_pending <= 1'b0;
      layer2_pending <= 1'b0;
    end else begin
      job_start <= 1'b0;
      if (layer_end) begin
        trigger_pending <= 1'b1;
        trigger_count <= 3'd7;
      end else if (trigger_pending && trigger_count == 3'd0) begin
        trigger_pending <= 1'b0;
        job_start <= 1'b1;
      end else if (trigger_pending) begin
        trigger_count <= trigger_count - 3'd1;
      end

      if (layer_end && !issue_layer) begin
        layer1_pending <= 1'b1;
      end else if (job_done && !job_done_layer) begin
        layer1_pending <= 1'b0;
      end

      if (layer_end && issue_layer) begin
        layer2_pending <= 1'b1;
      end else if (job_done && job_done_layer) begin
        layer2_pending <= 1'b0;
      end
    end
  end

  // A layer-2 write-back is due from its layer's last issue until it starts,
  // and the result buffer takes no new results meanwhile.
  assign job_due = trigger_pending && trigger_layer;

  always @(posedge clk) begin
    if (trigger_pending && trigger_count == 3'd0) begin
      job_layer <= trigger_layer;
      job_buffer <= trigger_buffer;
      job_column <= trigger_column;
      job_top_row <= trigger_top_row;
    end
  end

  assign busy = run || tile_valid || trigger_pending || job_start || job_busy
             || layer1_pending || layer2_pending || !output_idle || requant_busy;

  // check that no bubble falls inside a group
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (issue_valid && issue_slot != 7'd71) |=> (issue_valid && issue_slot == $past(issue_slot) + 7'd1));

  // check that write-backs never overlap
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(layer_end && trigger_pending));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(job_start && job_busy));

  // check that the input stream fills only a free buffer
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(tile_filled && !buffer_free[tile_filled_buffer]));

endmodule
