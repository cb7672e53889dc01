// Global registers and the CSR bus to the four groups. Requests from the register port bridge and the AXI
// status window are served one at a time in arrival order, AXI first when both arrive in one cycle. A group
// access raises csr_pending for its gate one cycle before the csr_req pulse and keeps it up until the cycle
// after csr_ack, which the group returns exactly two cycles after csr_req.
module canrx_regs (
  input  logic            core_clk,
  input  logic            core_rst_n,

  input  logic            cfg_csr_req,
  input  logic            cfg_csr_write,
  input  logic [9:0]      cfg_csr_addr,
  input  logic [31:0]     cfg_csr_wdata,
  output logic            cfg_csr_ack,
  output logic [31:0]     cfg_csr_rdata,

  input  logic            axi_csr_req,
  input  logic            axi_csr_write,
  input  logic [1:0]      axi_csr_group,
  input  logic [7:0]      axi_csr_addr,
  input  logic [31:0]     axi_csr_wdata,
  output logic            axi_csr_ack,
  output logic [31:0]     axi_csr_rdata,

  output logic [3:0]      csr_req,
  output logic            csr_write,
  output logic [7:0]      csr_addr,
  output logic [31:0]     csr_wdata,
  input  logic [3:0]      csr_ack,
  input  logic [3:0][31:0] csr_rdata,
  output logic [3:0]      csr_pending,

  input  logic [3:0]      group_enable,
  input  logic [3:0]      pair_enable,
  input  logic [3:0][3:0] group_irq,
  output logic [15:0]     irq
);

  localparam logic [31:0] CHIP_ID = 32'h4352_5801;

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_SELECT   = 3'd1;
  localparam logic [2:0] STATE_REQUEST = 3'd2;
  localparam logic [2:0] STATE_GAP     = 3'd3;
  localparam logic [2:0] STATE_ACK     = 3'd4;
  localparam logic [2:0] STATE_LOCAL   = 3'd5;
  localparam logic [2:0] STATE_FINISH  = 3'd6;

  localparam logic [1:0] TARGET_GROUP  = 2'd0;
  localparam logic [1:0] TARGET_GLOBAL = 2'd1;
  localparam logic [1:0] TARGET_NONE   = 2'd2;

  logic [2:0]  state;
  logic        source_axi;
  logic [1:0]  target;
  logic [1:0]  group;
  logic        cfg_first;
  logic        axi_waiting;
  logic        cfg_waiting;
  logic        serve_axi;
  logic        serve_cfg;
  logic [31:0] scratch;
  logic [31:0] response;
  logic [31:0] local_rdata;
  logic        group_acked;

  // Arrival order
  assign axi_waiting = axi_csr_req && !(state != STATE_IDLE && source_axi);
  assign cfg_waiting = cfg_csr_req && !(state != STATE_IDLE && !source_axi);
  assign serve_axi = state == STATE_IDLE && axi_waiting && (!cfg_waiting || !cfg_first);
  assign serve_cfg = state == STATE_IDLE && cfg_waiting && !serve_axi;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_first <= 1'b0;
    end else if (!cfg_waiting) begin
      cfg_first <= 1'b0;
    end else if (!axi_waiting) begin
      cfg_first <= 1'b1;
    end
  end

  // Global registers
  always_comb begin
    local_rdata = 32'd0;
    if (target == TARGET_GLOBAL && !csr_write) begin
      case (csr_addr[6:0])
        7'd0: local_rdata = CHIP_ID;
        7'd1: local_rdata = scratch;
        7'd2: local_rdata = {24'd0, pair_enable, group_enable};
        7'd3: local_rdata = {16'd0, irq};
        default: local_rdata = 32'd0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      scratch <= 32'd0;
    end else if (state == STATE_LOCAL && target == TARGET_GLOBAL && csr_write && csr_addr[6:0] == 7'd1) begin
      scratch <= csr_wdata;
    end
  end

  // Access sequence
  assign group_acked = csr_ack[group];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= STATE_IDLE;
      source_axi <= 1'b0;
      target <= TARGET_NONE;
      group <= 2'd0;
      csr_write <= 1'b0;
      csr_addr <= 8'd0;
      csr_wdata <= 32'd0;
      csr_req <= 4'd0;
      csr_pending <= 4'd0;
      response <= 32'd0;
      axi_csr_ack <= 1'b0;
      cfg_csr_ack <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (serve_axi) begin
            source_axi <= 1'b1;
            target <= TARGET_GROUP;
            group <= axi_csr_group;
            csr_write <= axi_csr_write;
            csr_addr <= axi_csr_addr;
            csr_wdata <= axi_csr_wdata;
            csr_pending <= 4'd1 << axi_csr_group;
            state <= STATE_SELECT;
          end else if (serve_cfg) begin
            source_axi <= 1'b0;
            group <= cfg_csr_addr[8:7];
            csr_write <= cfg_csr_write;
            csr_addr <= {1'b0, cfg_csr_addr[6:0]};
            csr_wdata <= cfg_csr_wdata;
            if (!cfg_csr_addr[9]) begin
              target <= TARGET_GROUP;
              csr_pending <= 4'd1 << cfg_csr_addr[8:7];
              state <= STATE_SELECT;
            end else begin
              target <= cfg_csr_addr[8:7] == 2'd0 ? TARGET_GLOBAL : TARGET_NONE;
              state <= STATE_LOCAL;
            end
          end
        end
        STATE_SELECT: begin
          csr_req <= 4'd1 << group;
          state <= STATE_REQUEST;
        end
        STATE_REQUEST: begin
          csr_req <= 4'd0;
          state <= STATE_GAP;
        end
        STATE_GAP: begin
          state <= STATE_ACK;
        end
        STATE_ACK: begin
          // Waiting here past the expected cycle keeps the source from hanging if a group is late
          if (group_acked) begin
            response <= csr_rdata[group];
            axi_csr_ack <= source_axi;
            cfg_csr_ack <= !source_axi;
            state <= STATE_FINISH;
          end
        end
        STATE_LOCAL: begin
          response <= local_rdata;
          axi_csr_ack <= source_axi;
          cfg_csr_ack <= !source_axi;
          state <= STATE_FINISH;
        end
        default: begin
          axi_csr_ack <= 1'b0;
          cfg_csr_ack <= 1'b0;
          csr_pending <= 4'd0;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign axi_csr_rdata = response;
  assign cfg_csr_rdata = response;

  // Interrupt outputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq <= 16'd0;
    end else begin
      irq <= group_irq;
    end
  end

  // Design rules armed
  logic rules_armed;

  canrx_rule_arm u_rule_arm (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .armed (rules_armed)
  );

  // Design rules
  always_ff @(posedge core_clk) begin
    if (core_rst_n && rules_armed) begin
      assert (csr_ack == 4'd0 || (state == STATE_ACK && csr_ack == 4'd1 << group))
        else $error("csr_ack outside the cycle two after csr_req");
      assert (!(state != STATE_IDLE && state != STATE_FINISH && !(source_axi ? axi_csr_req : cfg_csr_req)))
        else $error("CSR request dropped before its acknowledge");
    end
  end

endmodule
