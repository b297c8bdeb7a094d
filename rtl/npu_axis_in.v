// Input stream

module npu_axis_in (
  input              clk,
  input              rst_n,
  input              port_rst_n,
  input              scan_en,
  input      [63:0]  s_axis_tdata,
  input              s_axis_tvalid,
  output             s_axis_tready,
  input              s_axis_tlast,
  input              s_axis_tuser,
  input              run,
  input      [5:0]   width_tiles,
  input      [7:0]   height_tiles,
  input              left_edge,
  input              right_edge,
  input      [1:0]   buffer_free,
  output             fill_write,
  output             fill_buffer,
  output     [6:0]   fill_address,
  output     [127:0] fill_data,
  output reg         tile_filled,
  output reg         tile_filled_buffer,
  output reg [4:0]   tile_filled_column,
  output reg [5:0]   tile_filled_flags,
  output             frame_active,
  output reg         last_error,
  output reg         user_error
);

  // skid buffer, so that the ready output is a register
  reg  [65:0] entry [0:1];
  reg         entry_head;
  reg  [1:0]  entry_count;
  reg         ready_q;
  wire        accept = s_axis_tvalid && s_axis_tready;
  wire [65:0] head = entry[entry_head];
  wire        head_valid = entry_count != 2'd0;
  wire [63:0] beat_data = head[63:0];
  wire        beat_last = head[64];
  wire        beat_user = head[65];
  wire        pop;
  wire [1:0]  count_after = entry_count + {1'b0, accept} - {1'b0, pop};

  always @(posedge clk) begin
    if (accept) begin
      entry[entry_head ^ (entry_count != 2'd0)] <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !run) begin
      entry_head <= 1'b0;
      entry_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (pop) begin
        entry_head <= ~entry_head;
      end
      entry_count <= count_after;
      ready_q <= count_after != 2'd2;
    end
  end

  assign s_axis_tready = ready_q && port_rst_n;

  // frame and tile position
  reg        in_frame;
  reg  [7:0] beat;
  reg  [4:0] column;
  reg  [7:0] row;
  reg  [5:0] width_q;
  reg  [7:0] height_q;
  reg        left_q;
  reg        right_q;
  reg        buffer;

  wire starting = !in_frame && beat_user;
  wire [4:0] beat_column = starting ? 5'd0 : column;
  wire [7:0] beat_row = starting ? 8'd0 : row;
  wire [7:0] beat_index = starting ? 8'd0 : beat;
  wire [5:0] frame_width = starting ? width_tiles : width_q;
  wire [7:0] frame_height = starting ? height_tiles : height_q;
  wire       frame_left = starting ? left_edge : left_q;
  wire       frame_right = starting ? right_edge : right_q;
  wire       last_column = {1'b0, beat_column} == frame_width - 6'd1;
  wire       last_row = beat_row == frame_height;
  wire       padding = last_row || (frame_right && last_column);

  // Outside a frame, beats are dropped until one marks a frame start. The
  // first beat of a tile waits for a free buffer.
  wire dropping = !in_frame && !beat_user;
  wire writable = beat_index != 8'd0 || buffer_free[buffer];

  assign pop = head_valid && (dropping || writable);

  wire take = pop && !dropping;
  wire tile_end = take && beat_index == 8'd255;

  always @(posedge clk) begin
    if (!rst_n || !run) begin
      in_frame <= 1'b0;
      beat <= 8'd0;
      column <= 5'd0;
      row <= 8'd0;
      buffer <= 1'b0;
    end else if (take) begin
      beat <= beat_index + 8'd1;
      if (starting) begin
        in_frame <= 1'b1;
      end
      if (tile_end) begin
        buffer <= ~buffer;
        if (last_column) begin
          column <= 5'd0;
          row <= beat_row + 8'd1;
          if (last_row) begin
            in_frame <= 1'b0;
          end
        end else begin
          column <= beat_column + 5'd1;
          row <= beat_row;
        end
      end else begin
        column <= beat_column;
        row <= beat_row;
      end
    end
  end

  always @(posedge clk) begin
    if (take && starting) begin
      width_q <= width_tiles;
      height_q <= height_tiles;
      left_q <= left_edge;
      right_q <= right_edge;
    end
  end

  // pair two pixels into one buffer word
  wire pair_clk;
  reg  [63:0] even_pixel;
  wire even_beat = take && !beat_index[0];

  npu_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (even_beat | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always @(posedge pair_clk) begin
    if (even_beat) begin
      even_pixel <= padding ? 64'd0 : beat_data;
    end
  end

  assign fill_write = take && beat_index[0];
  assign fill_buffer = buffer;
  assign fill_address = beat_index[7:1];
  assign fill_data = {padding ? 64'd0 : beat_data, even_pixel};

  // hand the finished tile to the scheduler
  always @(posedge clk) begin
    if (!rst_n) begin
      tile_filled <= 1'b0;
    end else begin
      tile_filled <= tile_end && run;
    end
  end

  always @(posedge clk) begin
    if (tile_end) begin
      tile_filled_buffer <= buffer;
      tile_filled_column <= beat_column;
      tile_filled_flags <= {beat_column == 5'd0 && beat_row == 8'd0,
                            frame_left && beat_column == 5'd0,
                            frame_right && last_column,
                            last_row,
                            beat_column == 5'd0,
                            beat_row == 8'd0};
    end
  end

  // check the tile and frame markers against the beat count
  always @(posedge clk) begin
    if (!rst_n) begin
      last_error <= 1'b0;
      user_error <= 1'b0;
    end else begin
      last_error <= take && (beat_last != (beat_index == 8'd255));
      user_error <= take && beat_user && !starting;
    end
  end

  assign frame_active = in_frame;

endmodule
