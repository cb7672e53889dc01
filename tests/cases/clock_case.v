// Clock check self-test netlist: flop core_late hangs behind six more buffers than the other core_clk flops,
// which must fail the core_clk skew limit, while the can_clk tree is balanced
module clock_case (core_clk, can_clk, d, d_can, q_core, q_can);
  input core_clk;
  input can_clk;
  input d;
  input d_can;
  output q_core;
  output q_can;

  wire core_root;
  wire delay_1;
  wire delay_2;
  wire delay_3;
  wire delay_4;
  wire delay_5;
  wire delay_6;
  wire can_root;
  wire core_q_0;
  wire core_q_1;
  wire can_q_0;

  BUFx4_ASAP7_75t_R core_root_buffer (.A(core_clk), .Y(core_root));
  BUFx2_ASAP7_75t_R delay_buffer_1 (.A(core_root), .Y(delay_1));
  BUFx2_ASAP7_75t_R delay_buffer_2 (.A(delay_1), .Y(delay_2));
  BUFx2_ASAP7_75t_R delay_buffer_3 (.A(delay_2), .Y(delay_3));
  BUFx2_ASAP7_75t_R delay_buffer_4 (.A(delay_3), .Y(delay_4));
  BUFx2_ASAP7_75t_R delay_buffer_5 (.A(delay_4), .Y(delay_5));
  BUFx2_ASAP7_75t_R delay_buffer_6 (.A(delay_5), .Y(delay_6));
  DFFHQNx1_ASAP7_75t_R core_early_0 (.CLK(core_root), .D(d), .QN(core_q_0));
  DFFHQNx1_ASAP7_75t_R core_early_1 (.CLK(core_root), .D(core_q_0), .QN(core_q_1));
  DFFHQNx1_ASAP7_75t_R core_late (.CLK(delay_6), .D(core_q_1), .QN(q_core));

  BUFx4_ASAP7_75t_R can_root_buffer (.A(can_clk), .Y(can_root));
  DFFHQNx1_ASAP7_75t_R can_0 (.CLK(can_root), .D(d_can), .QN(can_q_0));
  DFFHQNx1_ASAP7_75t_R can_1 (.CLK(can_root), .D(can_q_0), .QN(q_can));
endmodule
