// Block of the flat timing self-test, whose one flop is clocked through six buffers
module flat_case_block (clk, in, out);
  input clk;
  input in;
  output out;

  wire delay_1;
  wire delay_2;
  wire delay_3;
  wire delay_4;
  wire delay_5;
  wire delay_6;

  BUFx2_ASAP7_75t_R delay_buffer_1 (.A(clk), .Y(delay_1));
  BUFx2_ASAP7_75t_R delay_buffer_2 (.A(delay_1), .Y(delay_2));
  BUFx2_ASAP7_75t_R delay_buffer_3 (.A(delay_2), .Y(delay_3));
  BUFx2_ASAP7_75t_R delay_buffer_4 (.A(delay_3), .Y(delay_4));
  BUFx2_ASAP7_75t_R delay_buffer_5 (.A(delay_4), .Y(delay_5));
  BUFx2_ASAP7_75t_R delay_buffer_6 (.A(delay_5), .Y(delay_6));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(delay_6), .D(in), .QN(out));
endmodule
