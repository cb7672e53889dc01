// Configuration, interrupt and FIFO status registers of the group behind the CSR bus. A request is
// registered at the edge that ends its cycle, decoded in the next cycle, and answered from the
// output registers one cycle later, so csr_ack always follows csr_req by exactly two cycles. Writes
// of F0_CFG, F1_CFG and DBUF_CFG take effect one edge later than the others, together with the
// reset of the FIFO or the cancel of a frame in the store, which keeps that reset off a long path.
module canrx_group_regs (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              csr_req,
  input  logic              csr_write,
  input  logic [7:0]        csr_addr,
  input  logic [31:0]       csr_wdata,
  output logic              csr_ack,
  output logic [31:0]       csr_rdata,

  output logic [3:0][3:0]   std_base,
  output logic [3:0][7:0]   std_size,
  output logic [3:0][3:0]   ext_base,
  output logic [3:0][6:0]   ext_size,
  output logic [3:0][5:0]   global_policy,

  output logic [7:0][8:0]   fifo_base,
  output logic [7:0][8:0]   fifo_size,
  output logic [7:0]        fifo_overwrite,
  output logic [7:0][8:0]   fifo_watermark,
  output logic [7:0]        fifo_config_write,
  output logic [3:0][8:0]   buffer_base,
  output logic [3:0]        buffer_enable,
  output logic [3:0]        buffer_config_write,

  output logic              ack_valid,
  output logic [2:0]        ack_fifo,
  output logic [23:0]       ack_count,
  output logic [31:0]       new_data_clear,

  input  logic [7:0][8:0]   fifo_fill,
  input  logic [7:0]        fifo_full,
  input  logic [7:0]        fifo_at_watermark,
  input  logic [7:0][8:0]   fifo_get,
  input  logic [7:0][23:0]  fifo_get_count,
  input  logic [31:0]       new_data,
  input  logic [3:0][9:0]   irq_event,
  input  logic [3:0]        format_error,

  output logic [3:0]        irq,
  output logic              busy
);

  localparam logic [3:0] REG_FLT_STD    = 4'h0;
  localparam logic [3:0] REG_FLT_EXT    = 4'h1;
  localparam logic [3:0] REG_FLT_GLOBAL = 4'h2;
  localparam logic [3:0] REG_F0_CFG     = 4'h3;
  localparam logic [3:0] REG_F0_WM      = 4'h4;
  localparam logic [3:0] REG_F1_CFG     = 4'h5;
  localparam logic [3:0] REG_F1_WM      = 4'h6;
  localparam logic [3:0] REG_DBUF_CFG   = 4'h7;
  localparam logic [3:0] REG_IRQ_STATUS = 4'h8;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'h9;

  localparam logic [1:0] FIELD_STATUS    = 2'd0;
  localparam logic [1:0] FIELD_GET_INDEX = 2'd1;
  localparam logic [1:0] FIELD_GET_COUNT = 2'd2;
  localparam logic [1:0] FIELD_ACK       = 2'd3;

  localparam logic [7:0] ADDR_NEW_DATA = 8'hA0;

  logic              request;
  logic              request_write;
  logic [7:0]        request_addr;
  logic [31:0]       request_data;

  logic              config_space;
  logic              status_window;
  logic [1:0]        channel;
  logic [3:0]        register;
  logic [2:0]        window_fifo;
  logic [1:0]        window_field;
  logic              write_strobe;
  logic [31:0]       read_data;

  logic [3:0][10:0]  irq_status;
  logic [3:0][10:0]  irq_enable;
  logic [3:0]        irq_next;

  // request capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_req) begin
      request_write <= csr_write;
      request_addr <= csr_addr;
      request_data <= csr_wdata;
    end
  end

  // decode
  assign config_space = request_addr[7:6] == 2'b00;
  assign status_window = request_addr[7:5] == 3'b100;
  assign channel = request_addr[5:4];
  assign register = request_addr[3:0];
  assign window_fifo = request_addr[4:2];
  assign window_field = request_addr[1:0];
  assign write_strobe = request && request_write;

  assign ack_valid = write_strobe && status_window && window_field == FIELD_ACK;
  assign ack_fifo = window_fifo;
  assign ack_count = request_data[23:0];
  assign new_data_clear = {32{write_strobe && request_addr == ADDR_NEW_DATA}} & request_data;

  // per-channel configuration
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic channel_write;

    assign channel_write = write_strobe && config_space && channel == 2'(c);

    // delayed target writes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_config_write[2 * c] <= 1'b0;
        fifo_config_write[2 * c + 1] <= 1'b0;
        buffer_config_write[c] <= 1'b0;
      end else begin
        fifo_config_write[2 * c] <= channel_write && register == REG_F0_CFG;
        fifo_config_write[2 * c + 1] <= channel_write && register == REG_F1_CFG;
        buffer_config_write[c] <= channel_write && register == REG_DBUF_CFG;
      end
    end

    // The request data are still held in the cycle of the delayed write, since the next request
    // loads them at the earliest one edge later.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_base[2 * c] <= 9'd0;
        fifo_size[2 * c] <= 9'd0;
        fifo_overwrite[2 * c] <= 1'b0;
        fifo_base[2 * c + 1] <= 9'd0;
        fifo_size[2 * c + 1] <= 9'd0;
        fifo_overwrite[2 * c + 1] <= 1'b0;
        buffer_base[c] <= 9'd0;
        buffer_enable[c] <= 1'b0;
      end else begin
        if (fifo_config_write[2 * c]) begin
          fifo_base[2 * c] <= request_data[8:0];
          fifo_size[2 * c] <= request_data[24:16];
          fifo_overwrite[2 * c] <= request_data[31];
        end
        if (fifo_config_write[2 * c + 1]) begin
          fifo_base[2 * c + 1] <= request_data[8:0];
          fifo_size[2 * c + 1] <= request_data[24:16];
          fifo_overwrite[2 * c + 1] <= request_data[31];
        end
        if (buffer_config_write[c]) begin
          buffer_base[c] <= request_data[8:0];
          buffer_enable[c] <= request_data[31];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        std_base[c] <= 4'd0;
        std_size[c] <= 8'd0;
        ext_base[c] <= 4'd0;
        ext_size[c] <= 7'd0;
        global_policy[c] <= 6'd0;
        fifo_watermark[2 * c] <= 9'd0;
        fifo_watermark[2 * c + 1] <= 9'd0;
        irq_enable[c] <= 11'd0;
      end else if (channel_write) begin
        case (register)
          REG_FLT_STD: begin
            std_base[c] <= request_data[3:0];
            std_size[c] <= request_data[15:8];
          end
          REG_FLT_EXT: begin
            ext_base[c] <= request_data[3:0];
            ext_size[c] <= request_data[14:8];
          end
          REG_FLT_GLOBAL: begin
            global_policy[c] <= request_data[5:0];
          end
          REG_F0_WM: begin
            fifo_watermark[2 * c] <= request_data[8:0];
          end
          REG_F1_WM: begin
            fifo_watermark[2 * c + 1] <= request_data[8:0];
          end
          REG_IRQ_ENABLE: begin
            irq_enable[c] <= request_data[10:0];
          end
          default: begin
          end
        endcase
      end
    end

    // Interrupt status. An event sets its bit even when a write clears it at the same edge.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        irq_status[c] <= 11'd0;
      end else if (channel_write && register == REG_IRQ_STATUS) begin
        irq_status[c] <= (irq_status[c] & ~request_data[10:0]) | {format_error[c], irq_event[c]};
      end else begin
        irq_status[c] <= irq_status[c] | {format_error[c], irq_event[c]};
      end
    end

    assign irq_next[c] = |(irq_status[c] & irq_enable[c]);
  end

  // read multiplexer
  always_comb begin
    read_data = 32'd0;
    if (config_space) begin
      case (register)
        REG_FLT_STD:    read_data = {16'd0, std_size[channel], 4'd0, std_base[channel]};
        REG_FLT_EXT:    read_data = {17'd0, ext_size[channel], 4'd0, ext_base[channel]};
        REG_FLT_GLOBAL: read_data = {26'd0, global_policy[channel]};
        REG_F0_CFG:     read_data = {fifo_overwrite[{channel, 1'b0}], 6'd0, fifo_size[{channel, 1'b0}], 7'd0, fifo_base[{channel, 1'b0}]};
        REG_F0_WM:      read_data = {23'd0, fifo_watermark[{channel, 1'b0}]};
        REG_F1_CFG:     read_data = {fifo_overwrite[{channel, 1'b1}], 6'd0, fifo_size[{channel, 1'b1}], 7'd0, fifo_base[{channel, 1'b1}]};
        REG_F1_WM:      read_data = {23'd0, fifo_watermark[{channel, 1'b1}]};
        REG_DBUF_CFG:   read_data = {buffer_enable[channel], 22'd0, buffer_base[channel]};
        REG_IRQ_STATUS: read_data = {21'd0, irq_status[channel]};
        REG_IRQ_ENABLE: read_data = {21'd0, irq_enable[channel]};
        default:        read_data = 32'd0;
      endcase
    end else if (status_window) begin
      case (window_field)
        FIELD_STATUS:    read_data = {14'd0, fifo_at_watermark[window_fifo], fifo_full[window_fifo], 7'd0, fifo_fill[window_fifo]};
        FIELD_GET_INDEX: read_data = {23'd0, fifo_get[window_fifo]};
        FIELD_GET_COUNT: read_data = {8'd0, fifo_get_count[window_fifo]};
        default:         read_data = 32'd0;
      endcase
    end else if (request_addr == ADDR_NEW_DATA) begin
      read_data = new_data;
    end
  end

  // response and interrupt lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= 32'd0;
      irq <= 4'd0;
    end else begin
      csr_ack <= request;
      csr_rdata <= request && !request_write ? read_data : 32'd0;
      irq <= irq_next;
    end
  end

  assign busy = request || csr_ack || |fifo_config_write || |buffer_config_write || |irq_event || |format_error || irq != irq_next;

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
      assert (!(csr_req && (request || csr_ack)))
        else $error("CSR request while another access is outstanding");
    end
  end

endmodule
