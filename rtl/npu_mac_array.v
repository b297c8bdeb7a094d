// MAC array

module npu_mac_array #(
  parameter LANES = 4
) (
  input                     clk,
  input                     rst_n,
  input      [63:0]         sample,
  input                     sample_valid,
  input      [2:0]          sample_lane,
  input      [63:0]         weight,
  input                     slot_valid,
  input                     slot_first,
  input                     slot_last,
  input                     slot_layer,
  input      [2:0]          slot_lanes,
  input      [367:0]        bias,
  output     [LANES*384-1:0] accumulators,
  output     [LANES-1:0]    lane_done
);

  genvar lane;
  genvar channel;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

      // stage 4: weight chain and lane pixel
      reg  [63:0] weight_q;
      reg  [2:0]  lanes_q;
      reg         valid_q;
      reg         first_q;
      reg         last_q;
      reg         layer_q;
      reg  [63:0] pixel_q;

      if (lane == 0) begin : g_head
        always @(posedge clk) begin
          weight_q <= weight;
          lanes_q <= slot_lanes;
          first_q <= slot_first;
          last_q <= slot_last;
          layer_q <= slot_layer;
        end

        always @(posedge clk) begin
          if (!rst_n) begin
            valid_q <= 1'b0;
          end else begin
            valid_q <= slot_valid;
          end
        end
      end else begin : g_link
        always @(posedge clk) begin
          weight_q <= g_lane[lane - 1].weight_q;
          lanes_q <= g_lane[lane - 1].lanes_q;
          first_q <= g_lane[lane - 1].first_q;
          last_q <= g_lane[lane - 1].last_q;
          layer_q <= g_lane[lane - 1].layer_q;
        end

        always @(posedge clk) begin
          if (!rst_n) begin
            valid_q <= 1'b0;
          end else begin
            valid_q <= g_lane[lane - 1].valid_q;
          end
        end
      end

      // The lane pixel arrives in the slot of input channel 0 and shifts one
      // byte a cycle, so that the current channel's byte is always the lowest.
      always @(posedge clk) begin
        if (sample_valid && sample_lane == lane) begin
          pixel_q <= sample;
        end else begin
          pixel_q <= {8'd0, pixel_q[63:8]};
        end
      end

      // recode the current byte once for the lane
      wire [8:0] padded = {pixel_q[7:0], 1'b0};
      wire [11:0] booth;

      genvar digit;
      for (digit = 0; digit < 4; digit = digit + 1) begin : g_booth
        wire low = padded[2 * digit];
        wire middle = padded[2 * digit + 1];
        wire high = padded[2 * digit + 2];
        assign booth[3 * digit] = middle ^ low;
        assign booth[3 * digit + 1] = (high & ~middle & ~low) | (~high & middle & low);
        assign booth[3 * digit + 2] = high & ~(middle & low);
      end

      // stage 5 and 6: lane control
      wire active = valid_q && (lane < lanes_q);
      reg  valid_5;
      reg  first_5;
      reg  last_5;
      reg  layer_5;

      always @(posedge clk) begin
        first_5 <= first_q;
        last_5 <= last_q;
        layer_5 <= layer_q;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_5 <= 1'b0;
        end else begin
          valid_5 <= active;
        end
      end

      // Each MAC gets its own valid and first copy (48 accumulator bits), to
      // keep the stall fanout inside the accumulator cycle short.
      (* keep *) reg [7:0] valid_6;
      (* keep *) reg [7:0] first_6;
      reg        last_6;
      reg        done_q;

      always @(posedge clk) begin
        first_6 <= {8{first_5}};
        last_6 <= last_5;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_6 <= 8'd0;
          done_q <= 1'b0;
        end else begin
          valid_6 <= {8{valid_5}};
          done_q <= valid_6[0] && last_6;
        end
      end

      assign lane_done[lane] = done_q;

      // eight output channels
      for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
        wire [22:0] channel_bias = layer_5 ? bias[(8 + channel) * 23 +: 23] : bias[channel * 23 +: 23];

        npu_mac u_mac (
          .clk         (clk),
          .weight      (weight_q[8 * channel +: 8]),
          .booth       (booth),
          .valid       (valid_6[channel]),
          .first       (first_6[channel]),
          .bias        (channel_bias),
          .accumulator (accumulators[(lane * 8 + channel) * 48 +: 48])
        );
      end
    end
  endgenerate

endmodule
