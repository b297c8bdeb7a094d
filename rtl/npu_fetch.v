// Sample and weight fetch

module npu_fetch (
  input              clk,
  input              rst_n,
  input              issue_valid,
  input              issue_layer,
  input      [6:0]   issue_slot,
  input              issue_sample,
  input      [7:0]   issue_pixel,
  input      [1:0]   issue_row_tap,
  input      [1:0]   issue_column_tap,
  input              issue_first,
  input              issue_last,
  input      [2:0]   issue_lanes,
  input              tile_buffer,
  input      [4:0]   tile_column,
  input              tile_top_row,
  input              tile_first_column,
  input              cache_read,
  input      [2:0]   cache_read_source,
  input      [7:0]   cache_read_address,
  output reg [127:0] cache_read_data,
  input              cache_write,
  input      [2:0]   cache_write_target,
  input      [7:0]   cache_write_address,
  input      [127:0] cache_write_data,
  input              result_write,
  input      [6:0]   result_address,
  input      [127:0] result_data,
  output             result_taken,
  input              fill_write,
  input              fill_buffer,
  input      [6:0]   fill_address,
  input      [127:0] fill_data,
  input              weight_write,
  input      [7:0]   weight_address,
  input      [63:0]  weight_data,
  output reg [6:0]   ram_enable,
  output reg [6:0]   ram_write,
  output     [55:0]  ram_address,
  output reg [127:0] ram_tile_data,
  output reg [127:0] ram_result_data,
  output reg [127:0] ram_cache_data,
  input      [895:0] ram_read_data,
  output reg         column_read_enable,
  output reg [6:0]   column_read_address,
  input      [63:0]  column_read_data,
  output reg         column_write_enable,
  output reg [6:0]   column_write_address,
  output reg [63:0]  column_write_data,
  output reg         weight_enable,
  output reg         weight_ram_write,
  output reg [7:0]   weight_ram_address,
  output reg [63:0]  weight_ram_data,
  input      [63:0]  weight_read_data,
  output reg [63:0]  sample,
  output reg         sample_valid,
  output reg [2:0]   sample_lane,
  output reg [63:0]  weight,
  output reg         slot_valid,
  output reg         slot_first,
  output reg         slot_last,
  output reg         slot_layer,
  output reg [2:0]   slot_lanes
);

  localparam SOURCE_L1R = 3'd2;
  localparam SOURCE_RC1 = 3'd3;
  localparam SOURCE_RC2 = 3'd5;
  localparam SOURCE_CC = 3'd7;

  // locate the sample in the 18x18 window
  wire [4:0] window_row = {1'b0, issue_pixel[7:4]} + {3'd0, issue_row_tap};
  wire [4:0] window_column = {1'b0, issue_pixel[3:0]} + {3'd0, issue_column_tap};
  wire [4:0] tile_row = window_row - 5'd2;
  wire [4:0] tile_word_column = window_column - 5'd2;
  wire       above = window_row < 5'd2;
  wire       left = window_column < 5'd2;

  // choose the source: column cache, row cache or the tile itself
  reg  [2:0] source;
  reg  [7:0] address;
  reg        zero;

  always @(*) begin
    if (left) begin
      source = SOURCE_CC;
      address = {1'b0, issue_layer, window_row, window_column[0]};
      zero = tile_first_column;
    end else if (above) begin
      source = (issue_layer ? SOURCE_RC2 : SOURCE_RC1) + {2'b00, window_row[0]};
      address = {tile_column, tile_word_column[3:1]};
      zero = tile_top_row;
    end else begin
      source = issue_layer ? SOURCE_L1R : {2'b00, tile_buffer};
      address = {1'b0, tile_row[3:0], tile_word_column[3:1]};
      zero = 1'b0;
    end
  end

  wire sample_read = issue_valid && issue_sample && !zero;

  // Result words take the result buffer only in slots that read no sample
  // in layer 2, and never beside a write-back read of it.
  assign result_taken = !(issue_valid && issue_sample && issue_layer)
                     && !(cache_read && cache_read_source == SOURCE_L1R);

  // drive the seven 256x128 ports
  wire [6:0] sample_hit;
  wire [6:0] cache_read_hit;
  wire [6:0] cache_write_hit;
  wire [6:0] result_hit;
  wire [6:0] fill_hit;
  reg  [7:0] ram_address_q [0:6];

  genvar ram;
  generate
    for (ram = 0; ram < 7; ram = ram + 1) begin : g_port
      localparam [0:0] TILE_INDEX = (ram == 1) ? 1'b1 : 1'b0;

      assign sample_hit[ram] = sample_read && source == ram;
      assign cache_read_hit[ram] = cache_read && cache_read_source == ram;
      assign cache_write_hit[ram] = cache_write && cache_write_target == ram;
      assign result_hit[ram] = (ram == SOURCE_L1R) && result_write && result_taken;
      assign fill_hit[ram] = (ram < 2) && fill_write && fill_buffer == TILE_INDEX;

      always @(posedge clk) begin
        if (sample_hit[ram]) begin
          ram_address_q[ram] <= address;
        end else if (cache_read_hit[ram]) begin
          ram_address_q[ram] <= cache_read_address;
        end else if (cache_write_hit[ram]) begin
          ram_address_q[ram] <= cache_write_address;
        end else if (result_hit[ram]) begin
          ram_address_q[ram] <= {1'b0, result_address};
        end else if (fill_hit[ram]) begin
          ram_address_q[ram] <= {1'b0, fill_address};
        end
      end

      assign ram_address[ram * 8 +: 8] = ram_address_q[ram];

      // check that one user at most owns the port in a cycle
      wire [2:0] users = {2'd0, sample_hit[ram]} + {2'd0, cache_read_hit[ram]} + {2'd0, cache_write_hit[ram]}
                       + {2'd0, result_hit[ram]} + {2'd0, fill_hit[ram]};
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1) users <= 3'd1);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 7'd0;
      ram_write <= 7'd0;
    end else begin
      ram_enable <= sample_hit | cache_read_hit | cache_write_hit | result_hit | fill_hit;
      ram_write <= cache_write_hit | result_hit | fill_hit;
    end
  end

  always @(posedge clk) begin
    if (fill_write) begin
      ram_tile_data <= fill_data;
    end
    if (result_write && result_taken) begin
      ram_result_data <= result_data;
    end
    if (cache_write) begin
      ram_cache_data <= cache_write_data;
    end
  end

  // drive the column cache, read by samples and written back alone
  wire column_read = sample_read && source == SOURCE_CC;
  wire column_write = cache_write && cache_write_target == SOURCE_CC;

  always @(posedge clk) begin
    if (!rst_n) begin
      column_read_enable <= 1'b0;
      column_write_enable <= 1'b0;
    end else begin
      column_read_enable <= column_read;
      column_write_enable <= column_write;
    end
  end

  always @(posedge clk) begin
    if (column_read) begin
      column_read_address <= address[6:0];
    end
    if (column_write) begin
      column_write_address <= cache_write_address[6:0];
      column_write_data <= cache_write_data[63:0];
    end
  end

  // check that the column cache never reads and writes one word at once
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(column_read && column_write && address[6:0] == cache_write_address[6:0]));

  // read one weight word a slot, or take a configuration write while idle
  wire [7:0] slot_address = issue_layer ? {1'b0, issue_slot} + 8'd72 : {1'b0, issue_slot};

  always @(posedge clk) begin
    if (!rst_n) begin
      weight_enable <= 1'b0;
      weight_ram_write <= 1'b0;
    end else begin
      weight_enable <= issue_valid || weight_write;
      weight_ram_write <= weight_write;
    end
  end

  always @(posedge clk) begin
    if (issue_valid) begin
      weight_ram_address <= slot_address;
    end else if (weight_write) begin
      weight_ram_address <= weight_address;
    end
    if (weight_write) begin
      weight_ram_data <= weight_data;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(issue_valid && weight_write));

  // carry the sample and slot through the macro read
  reg        sample_valid_0;
  reg        sample_valid_1;
  reg        sample_valid_2;
  reg  [2:0] source_0;
  reg  [2:0] source_1;
  reg  [2:0] source_2;
  reg        half_0;
  reg        half_1;
  reg        zero_0;
  reg        zero_1;
  reg        zero_2;
  reg  [2:0] lane_0;
  reg  [2:0] lane_1;
  reg  [2:0] lane_2;
  reg        cache_read_0;
  reg        cache_read_1;
  reg  [2:0] cache_source_0;
  reg  [2:0] cache_source_1;
  reg  [3:0] slot_valid_pipe;
  reg  [2:0] first_pipe;
  reg  [2:0] last_pipe;
  reg  [2:0] layer_pipe;
  reg  [8:0] lanes_pipe;

  always @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_0 <= 1'b0;
      sample_valid_1 <= 1'b0;
      sample_valid_2 <= 1'b0;
      sample_valid <= 1'b0;
      cache_read_0 <= 1'b0;
      cache_read_1 <= 1'b0;
      slot_valid_pipe <= 4'd0;
      slot_valid <= 1'b0;
    end else begin
      sample_valid_0 <= issue_valid && issue_sample;
      sample_valid_1 <= sample_valid_0;
      sample_valid_2 <= sample_valid_1;
      sample_valid <= sample_valid_2;
      cache_read_0 <= cache_read;
      cache_read_1 <= cache_read_0;
      slot_valid_pipe <= {slot_valid_pipe[2:0], issue_valid};
      slot_valid <= slot_valid_pipe[2];
    end
  end

  always @(posedge clk) begin
    source_0 <= source;
    source_1 <= source_0;
    source_2 <= source_1;
    half_0 <= tile_word_column[0];
    half_1 <= half_0;
    zero_0 <= zero;
    zero_1 <= zero_0;
    zero_2 <= zero_1;
    lane_0 <= issue_slot[2:0];
    lane_1 <= lane_0;
    lane_2 <= lane_1;
    cache_source_0 <= cache_read_source;
    cache_source_1 <= cache_source_0;
    first_pipe <= {first_pipe[1:0], issue_first};
    last_pipe <= {last_pipe[1:0], issue_last};
    layer_pipe <= {layer_pipe[1:0], issue_layer};
    lanes_pipe <= {lanes_pipe[5:0], issue_lanes};
  end

  // Source 7 is the column cache, which write-backs never read.
  wire [1023:0] ram_words = {128'd0, ram_read_data};

  // read registers beside each macro
  reg  [63:0] read_q [0:7];
  reg  [63:0] weight_read_q;

  generate
    for (ram = 0; ram < 7; ram = ram + 1) begin : g_read
      always @(posedge clk) begin
        if (sample_valid_1 && !zero_1 && source_1 == ram) begin
          read_q[ram] <= half_1 ? ram_read_data[ram * 128 + 64 +: 64] : ram_read_data[ram * 128 +: 64];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (sample_valid_1 && !zero_1 && source_1 == SOURCE_CC) begin
      read_q[7] <= column_read_data;
    end
    if (slot_valid_pipe[1]) begin
      weight_read_q <= weight_read_data;
    end
    if (cache_read_1) begin
      cache_read_data <= ram_words[cache_source_1 * 128 +: 128];
    end
  end

  // transport registers at the array edge
  always @(posedge clk) begin
    sample <= zero_2 ? 64'd0 : read_q[source_2];
    sample_lane <= lane_2;
    weight <= weight_read_q;
    slot_first <= first_pipe[2];
    slot_last <= last_pipe[2];
    slot_layer <= layer_pipe[2];
    slot_lanes <= lanes_pipe[8:6];
  end

endmodule
