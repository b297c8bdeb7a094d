// Bael-NPU convolution tile engine

module bael_npu #(
  parameter LANES = 4
) (
  input         core_clk,
  input         core_rst_n,
  input         apb_clk,
  input         apb_rst_n,
  input  [63:0] s_axis_tdata,
  input         s_axis_tvalid,
  output        s_axis_tready,
  input         s_axis_tlast,
  input         s_axis_tuser,
  output [63:0] m_axis_tdata,
  output        m_axis_tvalid,
  input         m_axis_tready,
  output        m_axis_tlast,
  output        m_axis_tuser,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // Scan chains are stitched in the layout, which rewires these outputs.
  assign scan_out = 8'd0;

  // reset synchronizers
  wire core_reset_n;
  wire core_port_reset_n;
  wire core_crossing_reset_n;
  wire apb_reset_n;
  wire apb_port_reset_n;

  npu_reset_sync u_core_reset (
    .clk            (core_clk),
    .rst_n_in       (core_rst_n),
    .test_mode      (test_mode),
    .rst_n          (core_reset_n),
    .port_rst_n     (core_port_reset_n),
    .crossing_rst_n (core_crossing_reset_n)
  );

  npu_reset_sync u_apb_reset (
    .clk            (apb_clk),
    .rst_n_in       (apb_rst_n),
    .test_mode      (test_mode),
    .rst_n          (apb_reset_n),
    .port_rst_n     (apb_port_reset_n),
    .crossing_rst_n ()
  );

  // register access across the two clocks
  wire         request;
  wire [11:0]  request_address;
  wire         request_write;
  wire [31:0]  request_data;
  wire         acknowledge;
  wire [31:0]  acknowledge_data;
  wire         acknowledge_error;

  npu_apb u_apb (
    .apb_clk           (apb_clk),
    .rst_n             (apb_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .core_rst_n        (core_crossing_reset_n),
    .port_rst_n        (apb_port_reset_n)
  );

  wire         busy;
  wire         frame_active;
  wire         last_error;
  wire         user_error;
  wire         run;
  wire [5:0]   width_tiles;
  wire [7:0]   height_tiles;
  wire         left_edge;
  wire         right_edge;
  wire [1:0]   relu_enable;
  wire [367:0] bias;
  wire [255:0] scale;
  wire [79:0]  shift;
  wire         weight_write;
  wire [7:0]   weight_address;
  wire [63:0]  weight_data;

  npu_regs u_regs (
    .core_clk          (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .busy              (busy),
    .frame_active      (frame_active),
    .last_error        (last_error),
    .user_error        (user_error),
    .run               (run),
    .width_tiles       (width_tiles),
    .height_tiles      (height_tiles),
    .left_edge         (left_edge),
    .right_edge        (right_edge),
    .relu_enable       (relu_enable),
    .bias              (bias),
    .scale             (scale),
    .shift             (shift),
    .weight_write      (weight_write),
    .weight_address    (weight_address),
    .weight_data       (weight_data)
  );

  // input stream into the tile buffers
  wire [1:0]   buffer_free;
  wire         fill_write;
  wire         fill_buffer;
  wire [6:0]   fill_address;
  wire [127:0] fill_data;
  wire         tile_filled;
  wire         tile_filled_buffer;
  wire [4:0]   tile_filled_column;
  wire [5:0]   tile_filled_flags;

  npu_axis_in u_axis_in (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .port_rst_n         (core_port_reset_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tuser       (s_axis_tuser),
    .run                (run),
    .width_tiles        (width_tiles),
    .height_tiles       (height_tiles),
    .left_edge          (left_edge),
    .right_edge         (right_edge),
    .buffer_free        (buffer_free),
    .fill_write         (fill_write),
    .fill_buffer        (fill_buffer),
    .fill_address       (fill_address),
    .fill_data          (fill_data),
    .tile_filled        (tile_filled),
    .tile_filled_buffer (tile_filled_buffer),
    .tile_filled_column (tile_filled_column),
    .tile_filled_flags  (tile_filled_flags),
    .frame_active       (frame_active),
    .last_error         (last_error),
    .user_error         (user_error)
  );

  // scheduler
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
  wire         credit_take;
  wire [2:0]   credit_count;
  wire [4:0]   credits;
  wire [8:0]   results_written;
  wire         results_clear;
  wire         job_start;
  wire         job_layer;
  wire         job_buffer;
  wire [4:0]   job_column;
  wire         job_top_row;
  wire         job_due;
  wire         job_busy;
  wire         job_done;
  wire         job_done_layer;
  wire         job_done_buffer;
  wire         output_idle;
  wire         requant_busy;

  npu_tile_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .run                (run),
    .tile_filled        (tile_filled),
    .tile_filled_buffer (tile_filled_buffer),
    .tile_filled_column (tile_filled_column),
    .tile_filled_flags  (tile_filled_flags),
    .buffer_free        (buffer_free),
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
    .credit_take        (credit_take),
    .credit_count       (credit_count),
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
    .busy               (busy)
  );

  // fetch and the memory ports
  wire         cache_read;
  wire [2:0]   cache_read_source;
  wire [7:0]   cache_read_address;
  wire [127:0] cache_read_data;
  wire         cache_write;
  wire [2:0]   cache_write_target;
  wire [7:0]   cache_write_address;
  wire [127:0] cache_write_data;
  wire         result_write;
  wire [6:0]   result_address;
  wire [127:0] result_data;
  wire         result_taken;
  wire [6:0]   ram_enable;
  wire [6:0]   ram_write;
  wire [55:0]  ram_address;
  wire [127:0] ram_tile_data;
  wire [127:0] ram_result_data;
  wire [127:0] ram_cache_data;
  wire [895:0] ram_read_data;
  wire         column_read_enable;
  wire [6:0]   column_read_address;
  wire [63:0]  column_read_data;
  wire         column_write_enable;
  wire [6:0]   column_write_address;
  wire [63:0]  column_write_data;
  wire         weight_enable;
  wire         weight_ram_write;
  wire [7:0]   weight_ram_address;
  wire [63:0]  weight_ram_data;
  wire [63:0]  weight_read_data;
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
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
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
    .cache_read_data      (cache_read_data),
    .cache_write          (cache_write),
    .cache_write_target   (cache_write_target),
    .cache_write_address  (cache_write_address),
    .cache_write_data     (cache_write_data),
    .result_write         (result_write),
    .result_address       (result_address),
    .result_data          (result_data),
    .result_taken         (result_taken),
    .fill_write           (fill_write),
    .fill_buffer          (fill_buffer),
    .fill_address         (fill_address),
    .fill_data            (fill_data),
    .weight_write         (weight_write),
    .weight_address       (weight_address),
    .weight_data          (weight_data),
    .ram_enable           (ram_enable),
    .ram_write            (ram_write),
    .ram_address          (ram_address),
    .ram_tile_data        (ram_tile_data),
    .ram_result_data      (ram_result_data),
    .ram_cache_data       (ram_cache_data),
    .ram_read_data        (ram_read_data),
    .column_read_enable   (column_read_enable),
    .column_read_address  (column_read_address),
    .column_read_data     (column_read_data),
    .column_write_enable  (column_write_enable),
    .column_write_address (column_write_address),
    .column_write_data    (column_write_data),
    .weight_enable        (weight_enable),
    .weight_ram_write     (weight_ram_write),
    .weight_ram_address   (weight_ram_address),
    .weight_ram_data      (weight_ram_data),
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

  // memories: two tile buffers, the result buffer and four row caches
  npu_sram_256x128 u_tb0 (
    .clk        (core_clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[7:0]),
    .write_data (ram_tile_data),
    .read_data  (ram_read_data[127:0])
  );

  npu_sram_256x128 u_tb1 (
    .clk        (core_clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[15:8]),
    .write_data (ram_tile_data),
    .read_data  (ram_read_data[255:128])
  );

  npu_sram_256x128 u_l1r (
    .clk        (core_clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[23:16]),
    .write_data (ram_result_data),
    .read_data  (ram_read_data[383:256])
  );

  npu_sram_256x128 u_rc1_0 (
    .clk        (core_clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[31:24]),
    .write_data (ram_cache_data),
    .read_data  (ram_read_data[511:384])
  );

  npu_sram_256x128 u_rc1_1 (
    .clk        (core_clk),
    .enable     (ram_enable[4]),
    .write      (ram_write[4]),
    .address    (ram_address[39:32]),
    .write_data (ram_cache_data),
    .read_data  (ram_read_data[639:512])
  );

  npu_sram_256x128 u_rc2_0 (
    .clk        (core_clk),
    .enable     (ram_enable[5]),
    .write      (ram_write[5]),
    .address    (ram_address[47:40]),
    .write_data (ram_cache_data),
    .read_data  (ram_read_data[767:640])
  );

  npu_sram_256x128 u_rc2_1 (
    .clk        (core_clk),
    .enable     (ram_enable[6]),
    .write      (ram_write[6]),
    .address    (ram_address[55:48]),
    .write_data (ram_cache_data),
    .read_data  (ram_read_data[895:768])
  );

  // column cache and weights
  npu_rf_128x64 u_cc (
    .clk           (core_clk),
    .read_enable   (column_read_enable),
    .read_address  (column_read_address),
    .read_data     (column_read_data),
    .write_enable  (column_write_enable),
    .write_address (column_write_address),
    .write_data    (column_write_data)
  );

  npu_sram_256x64 u_wgt (
    .clk        (core_clk),
    .enable     (weight_enable),
    .write      (weight_ram_write),
    .address    (weight_ram_address),
    .write_data (weight_ram_data),
    .read_data  (weight_read_data)
  );

  // MAC array
  wire [LANES*384-1:0] accumulators;
  wire [LANES-1:0]     lane_done;

  npu_mac_array #(
    .LANES (LANES)
  ) u_mac_array (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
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

  // requantizer
  wire         result_valid;
  wire         result_layer;
  wire [7:0]   result_index;
  wire [63:0]  result_pixel;
  wire         result_first;

  npu_requant #(
    .LANES (LANES)
  ) u_requant (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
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
    .result_valid (result_valid),
    .result_layer (result_layer),
    .result_index (result_index),
    .result_pixel (result_pixel),
    .result_first (result_first),
    .busy         (requant_busy)
  );

  // layer-1 results and cache write-back
  npu_writeback u_writeback (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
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
    .read_request    (cache_read),
    .read_source     (cache_read_source),
    .read_address    (cache_read_address),
    .read_data       (cache_read_data),
    .write_request   (cache_write),
    .write_target    (cache_write_target),
    .write_address   (cache_write_address),
    .write_data      (cache_write_data),
    .result_write    (result_write),
    .result_address  (result_address),
    .result_data     (result_data),
    .result_taken    (result_taken)
  );

  // output stream
  npu_axis_out u_axis_out (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (core_port_reset_n),
    .scan_en       (scan_en),
    .push          (result_valid && result_layer),
    .push_data     (result_pixel),
    .push_last     (result_index == 8'd255),
    .push_user     (result_first),
    .credit_take   (credit_take),
    .credit_count  (credit_count),
    .credits       (credits),
    .idle          (output_idle),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

endmodule
