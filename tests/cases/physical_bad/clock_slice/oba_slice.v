// ----------------------------------------------------------------------
// oba_slice.v    Slice stand-in with an unbalanced clock tree
// ----------------------------------------------------------------------

// The second register's clock passes eight more buffers than the first
// register's, about 100 ps later at the slow corner.

module oba_slice (core_clk, data_in, data_out);
  input  core_clk;
  input  data_in;
  output data_out;

  wire clock_root;
  wire clock_near;
  wire [8:0] clock_far;
  wire stage;

  BUFx4_ASAP7_75t_R root (.A(core_clk), .Y(clock_root));
  BUFx2_ASAP7_75t_R near (.A(clock_root), .Y(clock_near));

  BUFx2_ASAP7_75t_R far_0 (.A(clock_root), .Y(clock_far[0]));
  BUFx2_ASAP7_75t_R far_1 (.A(clock_far[0]), .Y(clock_far[1]));
  BUFx2_ASAP7_75t_R far_2 (.A(clock_far[1]), .Y(clock_far[2]));
  BUFx2_ASAP7_75t_R far_3 (.A(clock_far[2]), .Y(clock_far[3]));
  BUFx2_ASAP7_75t_R far_4 (.A(clock_far[3]), .Y(clock_far[4]));
  BUFx2_ASAP7_75t_R far_5 (.A(clock_far[4]), .Y(clock_far[5]));
  BUFx2_ASAP7_75t_R far_6 (.A(clock_far[5]), .Y(clock_far[6]));
  BUFx2_ASAP7_75t_R far_7 (.A(clock_far[6]), .Y(clock_far[7]));
  BUFx2_ASAP7_75t_R far_8 (.A(clock_far[7]), .Y(clock_far[8]));

  DFFHQNx1_ASAP7_75t_R first_register (.CLK(clock_near), .D(data_in), .QN(stage));
  DFFHQNx1_ASAP7_75t_R second_register (.CLK(clock_far[8]), .D(stage), .QN(data_out));
endmodule
