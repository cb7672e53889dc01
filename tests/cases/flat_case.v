// Flat timing self-test netlist: a top flop on the bare clock feeds a flop of the block whose clock passes six
// buffers, which must fail hold at the fast corner, flat
module flat_case (clk, d, q);
  input clk;
  input d;
  output q;

  wire launch_q;
  wire block_out;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_q));
  flat_case_block u_block_0 (.clk(clk), .in(launch_q), .out(block_out));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(block_out), .QN(q));
endmodule
