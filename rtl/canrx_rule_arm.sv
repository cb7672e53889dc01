// Arms a module's design rules once its reset has been low for four clock cycles.
// Registers start random in gate-level runs, where a reset synchronizer's first state can pull the reset
// low for a cycle or two before the real reset arrives, while the registers around it are still random.
module canrx_rule_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  logic [1:0] low_cycles;

  initial begin
    low_cycles = 2'd0;
    armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_cycles <= 2'd0;
    end else if (low_cycles != 2'd3) begin
      low_cycles <= low_cycles + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n && low_cycles == 2'd3) begin
      armed <= 1'b1;
    end
  end

endmodule
