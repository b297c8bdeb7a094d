// Result and cache write-back

module npu_writeback (
  input              clk,
  input              rst_n,
  input              result_valid,
  input              result_layer,
  input      [7:0]   result_index,
  input      [63:0]  result_pixel,
  input              results_clear,
  output     [8:0]   results_written,
  input              job_start,
  input              job_layer,
  input              job_buffer,
  input      [4:0]   job_column,
  input              job_top_row,
  input              job_due,
  output             job_busy,
  output reg         job_done,
  output reg         job_done_layer,
  output reg         job_done_buffer,
  output reg         read_request,
  output reg [2:0]   read_source,
  output reg [7:0]   read_address,
  input      [127:0] read_data,
  output reg         write_request,
  output reg [2:0]   write_target,
  output reg [7:0]   write_address,
  output reg [127:0] write_data,
  output             result_write,
  output     [6:0]   result_address,
  output     [127:0] result_data,
  input              result_taken
);

  localparam SOURCE_TB0 = 3'd0;
  localparam SOURCE_L1R = 3'd2;
  localparam SOURCE_RC1 = 3'd3;
  localparam SOURCE_RC2 = 3'd5;
  localparam SOURCE_CC = 3'd7;
  localparam LAST_OPERATION = 6'd51;

  // write-back job state
  reg        job_active;
  reg  [5:0] operation;
  reg        layer_q;
  reg        buffer_q;
  reg  [4:0] column_q;
  reg        top_row_q;

  // pair layer-1 results into whole words
  reg  [63:0]  even_pixel;
  reg  [134:0] queue [0:3];
  reg  [1:0]   queue_write;
  reg  [1:0]   queue_read;
  reg  [2:0]   queue_count;
  reg  [7:0]   words_written;
  wire         result_pair = result_valid && !result_layer && result_index[0];
  wire         queue_pop = result_write && result_taken;

  always @(posedge clk) begin
    if (result_valid && !result_layer && !result_index[0]) begin
      even_pixel <= result_pixel;
    end
  end

  always @(posedge clk) begin
    if (result_pair) begin
      queue[queue_write] <= {result_index[7:1], result_pixel, even_pixel};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      words_written <= 8'd0;
    end else begin
      if (result_pair) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, result_pair} - {2'd0, queue_pop};
      if (results_clear) begin
        words_written <= 8'd0;
      end else if (queue_pop) begin
        words_written <= words_written + 8'd1;
      end
    end
  end

  // Result words wait while a layer-2 write-back is due or runs, so that the
  // next tile's layer-1 results never overwrite the result buffer before it
  // is copied.
  wire result_hold = job_due || (job_active && layer_q);

  assign result_write = (queue_count != 3'd0) && !result_hold;
  assign result_address = queue[queue_read][134:128];
  assign result_data = queue[queue_read][127:0];
  assign results_written = {words_written, 1'b0};

  // run the 52 copies of one write-back job

  always @(posedge clk) begin
    if (job_start) begin
      layer_q <= job_layer;
      buffer_q <= job_buffer;
      column_q <= job_column;
      top_row_q <= job_top_row;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      operation <= 6'd0;
    end else if (job_start) begin
      job_active <= 1'b1;
      operation <= 6'd0;
    end else if (job_active && operation == LAST_OPERATION) begin
      job_active <= 1'b0;
    end else if (job_active) begin
      operation <= operation + 6'd1;
    end
  end

  // decode the copy: corners, rows 14 and 15, then columns 14 and 15
  wire [2:0] tile_source = layer_q ? SOURCE_L1R : {2'b00, buffer_q};
  wire [2:0] row_cache = layer_q ? SOURCE_RC2 : SOURCE_RC1;
  wire [6:0] cache_base = {layer_q, 6'd0};
  wire       is_corner = operation < 6'd4;
  wire       is_row = !is_corner && operation < 6'd20;
  wire [5:0] row_step = operation - 6'd4;
  wire [5:0] column_step = operation - 6'd20;
  wire [3:0] column_row = column_step[4:1];
  wire [4:0] cache_row = {1'b0, column_row} + 5'd2;

  reg  [2:0] next_source;
  reg  [7:0] next_address;
  reg  [2:0] next_target;
  reg  [7:0] next_target_address;
  reg        next_half;
  reg        next_zero;

  always @(*) begin
    if (is_corner) begin
      next_source = row_cache + {2'b00, operation[1]};
      next_address = {column_q, 3'd7};
      next_target = SOURCE_CC;
      next_target_address = {1'b0, cache_base + {5'd0, operation[1:0]}};
      next_half = operation[0];
      next_zero = top_row_q;
    end else if (is_row) begin
      next_source = tile_source;
      next_address = {1'b0, 3'b111, row_step[0], row_step[3:1]};
      next_target = row_cache + {2'b00, row_step[0]};
      next_target_address = {column_q, row_step[3:1]};
      next_half = 1'b0;
      next_zero = 1'b0;
    end else begin
      next_source = tile_source;
      next_address = {1'b0, column_row, 3'd7};
      next_target = SOURCE_CC;
      next_target_address = {1'b0, cache_base + {1'b0, cache_row, column_step[0]}};
      next_half = column_step[0];
      next_zero = 1'b0;
    end
  end

  // issue the read, and carry the write along until its data returns
  reg  [2:0] target_1;
  reg  [2:0] target_2;
  reg  [2:0] target_3;
  reg  [2:0] target_4;
  reg  [7:0] target_address_1;
  reg  [7:0] target_address_2;
  reg  [7:0] target_address_3;
  reg  [7:0] target_address_4;
  reg  [2:0] half_zero_1;
  reg  [2:0] half_zero_2;
  reg  [2:0] half_zero_3;
  reg  [2:0] half_zero_4;
  reg  [2:0] pending;
  reg        last_write;

  always @(posedge clk) begin
    read_source <= next_source;
    read_address <= next_address;
    target_1 <= next_target;
    target_address_1 <= next_target_address;
    half_zero_1 <= {next_half, next_zero, operation == LAST_OPERATION};
    target_2 <= target_1;
    target_address_2 <= target_address_1;
    half_zero_2 <= half_zero_1;
    target_3 <= target_2;
    target_address_3 <= target_address_2;
    half_zero_3 <= half_zero_2;
    target_4 <= target_3;
    target_address_4 <= target_address_3;
    half_zero_4 <= half_zero_3;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      pending <= 3'd0;
    end else begin
      read_request <= job_active;
      pending <= {pending[1:0], read_request};
    end
  end

  // write the copied word, or the selected pixel of it
  wire [63:0] half_word = half_zero_4[2] ? read_data[127:64] : read_data[63:0];
  wire [63:0] cache_word = half_zero_4[1] ? 64'd0 : half_word;

  always @(posedge clk) begin
    write_target <= target_4;
    write_address <= target_address_4;
    write_data <= (target_4 == SOURCE_CC) ? {64'd0, cache_word} : read_data;
    last_write <= half_zero_4[0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      job_done <= 1'b0;
    end else begin
      write_request <= pending[2];
      job_done <= write_request && last_write;
    end
  end

  always @(posedge clk) begin
    if (job_start) begin
      job_done_layer <= job_layer;
      job_done_buffer <= job_buffer;
    end
  end

  assign job_busy = job_active || read_request || (|pending) || write_request;

endmodule
