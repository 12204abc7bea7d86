// ----------------------------------------------------------------------
// oba_top.v    Top stand-in with four unbalanced slices
// ----------------------------------------------------------------------

// The top's own register hangs off the root, ahead of every slice tree,
// so the block's skew exceeds that of each slice.

module oba_top (core_clk, data_in, data_out);
  input  core_clk;
  input  data_in;
  output data_out;

  wire clock_root;
  wire [3:0] link;

  BUFx4_ASAP7_75t_R root (.A(core_clk), .Y(clock_root));

  oba_slice u_slice0 (.core_clk(clock_root), .data_in(data_in), .data_out(link[0]));
  oba_slice u_slice1 (.core_clk(clock_root), .data_in(link[0]), .data_out(link[1]));
  oba_slice u_slice2 (.core_clk(clock_root), .data_in(link[1]), .data_out(link[2]));
  oba_slice u_slice3 (.core_clk(clock_root), .data_in(link[2]), .data_out(link[3]));

  DFFHQNx1_ASAP7_75t_R top_register (.CLK(core_clk), .D(link[3]), .QN(data_out));
endmodule
