// Round-robin of the four channels' write beats onto the group's bank request port.
module canrx_bank_port (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        beat_valid,
  input  logic [3:0][10:0]  beat_addr,
  input  logic [3:0][127:0] beat_data,
  output logic [3:0]        beat_taken,
  output logic [3:0]        beat_moving,

  output logic              bank_req,
  output logic [10:0]       bank_addr,
  output logic [127:0]      bank_wdata,
  input  logic              bank_gnt,

  output logic              busy
);

  logic [1:0]   last_channel;
  logic [3:0]   owner;
  logic [3:0]   grant;
  logic [1:0]   grant_channel;
  logic         load;
  logic [10:0]  next_addr;
  logic [127:0] next_data;

  // bank_gnt drives the reload of the output registers directly, since a beat must leave them at the
  // edge at which it moves. A granted stream then runs at one beat per cycle.
  assign load = !bank_req || bank_gnt;

  // rotating priority, starting after the last channel served
  always_comb begin
    logic [1:0] candidate;
    grant = 4'd0;
    grant_channel = last_channel;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_channel + 2'(step);
      if (beat_valid[candidate]) begin
        grant = 4'd0;
        grant[candidate] = 1'b1;
        grant_channel = candidate;
      end
    end
  end

  always_comb begin
    next_addr = 11'd0;
    next_data = 128'd0;
    for (int c = 0; c < 4; c++) begin
      next_addr = next_addr | ({11{grant[c]}} & beat_addr[c]);
      next_data = next_data | ({128{grant[c]}} & beat_data[c]);
    end
  end

  assign beat_taken = {4{load}} & grant;
  assign beat_moving = {4{bank_req && bank_gnt}} & owner;

  // request and owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req <= 1'b0;
      bank_addr <= 11'd0;
      owner <= 4'd0;
      last_channel <= 2'd3;
    end else if (load) begin
      bank_req <= |beat_valid;
      if (|beat_valid) begin
        bank_addr <= next_addr;
        owner <= grant;
        last_channel <= grant_channel;
      end
    end
  end

  // beat data
  always_ff @(posedge clk) begin
    if (load && |beat_valid) begin
      bank_wdata <= next_data;
    end
  end

  assign busy = bank_req;

  // Design rules armed
  logic rules_armed;

  canrx_rule_arm u_rule_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (rules_armed)
  );

  // design rules
  always @(posedge clk) begin
    if (rst_n && rules_armed) begin
      assert (!bank_req || (owner != 4'd0 && (owner & (owner - 4'd1)) == 4'd0))
        else $error("bank request without a single owner");
      assert ((grant & (grant - 4'd1)) == 4'd0)
        else $error("more than one channel granted");
    end
  end

endmodule
