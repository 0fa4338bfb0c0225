// ============================================================================
// parallel_arcs.v : one block between two capture registers
// ============================================================================

module parallel_top (
  input  wire clk,
  input  wire in,
  input  wire mode,
  output wire q_out,
  output wire y_out
);
  wire q;
  wire y;

  parallel_block u_block (.clk(clk), .d(mode), .a(in), .q(q), .y(y));
  DFFHQNx1_ASAP7_75t_R u_q_reg (.CLK(clk), .D(q), .QN(q_out));
  DFFHQNx1_ASAP7_75t_R u_y_reg (.CLK(clk), .D(y), .QN(y_out));
endmodule
