// ----------------------------------------------------------------------
// oba_ray_axis.sv    Sample position along one axis
// ----------------------------------------------------------------------

module oba_ray_axis (
  input  logic               core_clk,
  input  logic [15:0]        sample,
  input  logic signed [17:0] direction,
  input  logic [15:0]        origin,
  output logic [6:0]         brick,
  output logic               in_range
);

  // The 16x18 product is built over three cycles: four 4x18 nibble
  // products, two byte sums, then the whole with the origin. Adding
  // origin * 4096 before the shift gives the same floor as adding the
  // origin after it.
  logic signed [22:0]      nibble_product [4];
  logic signed [26:0]      byte_low;
  logic signed [26:0]      byte_high;
  logic signed [34:0]      position_sum;
  logic [14:0]             position_high;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      nibble_product[i] <= $signed({1'b0, sample[4*i +: 4]}) * direction;
    end
  end

  always_ff @(posedge core_clk) begin
    byte_low  <= 27'(nibble_product[0]) + (27'(nibble_product[1]) <<< 4);
    byte_high <= 27'(nibble_product[2]) + (27'(nibble_product[3]) <<< 4);
  end

  assign position_sum = 35'(byte_low) + (35'(byte_high) <<< 8) + $signed({7'd0, origin, 12'd0});

  always_ff @(posedge core_clk) begin
    position_high <= position_sum[34:20];
  end

  // Inside when 0 <= position < 32768, in units of 1/256 brick
  assign brick    = position_high[6:0];
  assign in_range = position_high[14:7] == 8'd0;

endmodule
