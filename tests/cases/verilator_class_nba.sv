// Stale net in Verilator --timing: an NBA in a module task called from a class method does not re-evaluate its fan-out
`timescale 1ns/1ps
module dut(input wire [0:0] clk, input wire [0:0] sel, input wire [0:0] scan_clk, input wire [0:0] req, output wire [0:0] ack);
  wire gclk, n1, n2, n3, n4, qa_n, qb_n, qc_n;
  assign gclk = (clk & ~sel) | (scan_clk & sel);
  logic qa; always @(posedge gclk) qa <= n3; assign qa_n = ~qa;
  logic qb = 0; always @(posedge gclk) qb <= qb & ~req; assign qb_n = ~qb;
  logic qc = 0; always @(posedge gclk) qc <= qc & n4; assign qc_n = ~qc;
  assign n1 = (qb_n & req) | ~qc_n;
  assign n2 = (~qb_n | qa_n) | n1;
  assign n3 = n2 & (~n1 | qa);
  assign n4 = n1 ^ qa_n;
  assign ack = qa;
endmodule

module master(input wire clk, output logic req);
  initial req = 1;
  task automatic drop();
    @(posedge clk);
    req <= 0;
  endtask
  always @(posedge clk) if (req === 1'bx) req <= 0;
endmodule

module top;
  logic clk = 0;
  wire req, ack;
  always #5 clk = ~clk;
  master u_m(.clk(clk), .req(req));
  dut u_d(.clk(clk), .sel(1'b0), .scan_clk(1'b0), .req(req), .ack(ack));

  class prog;
    task run(); u_m.drop(); endtask
  endclass

  prog p;
  always @(req or u_d.n1)
    $display("MINI t=%0t req=%b n1=%b expected %b %s", $time, req, u_d.n1, (u_d.qb_n & req) | ~u_d.qc_n,
             (u_d.n1 === ((u_d.qb_n & req) | ~u_d.qc_n)) ? "ok" : "STALE");
  initial begin
    p = new;
    #12;
    p.run();
    #13 $finish;
  end
endmodule
