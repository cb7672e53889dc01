`timescale 1ns/1ps
// Register-port master of the bench (four-phase request and acknowledge on cfg_clk)
module canrx_tb_reg (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req,
  output logic        write,
  output logic [9:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  int errors = 0;
  int accesses = 0;
  bit busy = 0;
  bit abandoned = 0;
  bit quiet_inputs = 0;

  // cycles from req to ack, and from req falling to ack falling
  int last_ack_cycles = 0;
  realtime req_time = 0;
  realtime ack_time = 0;

  function void error(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns reg: %s", $realtime, message);
    if (errors > 40) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  initial begin
    req = 0;
    write = 0;
    addr = 0;
    wdata = 0;
  end

  // ack may only rise while req is high, and only fall once req has fallen
  logic ack_seen = 0;
  logic req_seen = 0;
  always @(posedge clk) begin
    if (rst_n && ack_seen === 1'b0 && ack === 1'b1 && req_seen !== 1'b1)
      error("reg_ack rose with no request");
    if (rst_n && ack_seen === 1'b1 && ack === 1'b0 && req_seen === 1'b1)
      error("reg_ack fell while reg_req was high");
    ack_seen <= ack;
    req_seen <= req;
  end

  // Pins change a clock-to-output time after the cfg_clk edge, never at the edge itself. In a zero-delay netlist a
  // change at the edge races the port's flops, so one next-state gate can see the new reg_req and another the old.
  localparam realtime OUTPUT_DELAY = 1ns;

  // One access. Returns ok = 0 when a cfg reset ends it; the master is reset with the port.
  task automatic access(input bit is_write, input bit [9:0] address, input bit [31:0] value,
                        output bit [31:0] data, output bit ok, input int limit_cycles = 400);
    int waited;
    ok = 0;
    data = 0;
    busy = 1;
    ack_time = 1.0e12;
    abandoned = 0;
    while (!rst_n || ack !== 1'b0) @(posedge clk);
    #OUTPUT_DELAY;
    req_time = $realtime;
    req = 1;
    write = is_write;
    addr = address;
    wdata = is_write ? value : 32'($urandom());
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (rst_n && ack !== 1'b1 && waited < limit_cycles);
    if (!rst_n) begin
      #OUTPUT_DELAY;
      req = 0;
      abandoned = 1;
      busy = 0;
      return;
    end
    if (ack !== 1'b1) begin
      error($sformatf("no reg_ack after %0d cycles (addr %03h)", waited, address));
      #OUTPUT_DELAY;
      req = 0;
      busy = 0;
      return;
    end
    last_ack_cycles = waited;
    ack_time = $realtime;
    data = rdata;
    #OUTPUT_DELAY;
    req = 0;
    if (!quiet_inputs) begin
      addr = 10'($urandom());
      wdata = 32'($urandom());
      write = 1'($urandom());
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (rst_n && ack !== 1'b0 && waited < limit_cycles);
    if (!rst_n) begin
      abandoned = 1;
      busy = 0;
      return;
    end
    if (ack !== 1'b0) begin
      error($sformatf("reg_ack stays high after req fell (addr %03h)", address));
      busy = 0;
      return;
    end
    accesses++;
    ok = 1;
    busy = 0;
  endtask

  always @(posedge clk)
    if (!rst_n) begin
      #OUTPUT_DELAY;
      req = 0;
    end

endmodule
