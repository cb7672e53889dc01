// Filter RAM of one group, a 64 x 256 macro shared by the filter engine's row reads and the host's
// writes. An engine request reaches the macro in the cycle it moves while the port is free, else it
// waits in a two-entry skid buffer, and flt_rvalid follows each read by one cycle. The macro has no
// write mask, so a host write reads the row, merges the strobed bytes of one half and writes the
// row back, holding the port for two cycles in which engine requests only queue.
module canrx_filter_ram (
  input  logic         clk,
  input  logic         rst_n,
  output logic         active,

  input  logic         flt_req,
  input  logic [5:0]   flt_row,
  output logic         flt_gnt,
  output logic         flt_rvalid,
  output logic [255:0] flt_rdata,

  input  logic         host_req,
  input  logic [5:0]   host_row,
  input  logic         host_half,
  input  logic [127:0] host_wdata,
  input  logic [15:0]  host_strb,
  output logic         host_ack
);

  logic         accept;
  logic         host_read;
  logic         host_write;
  logic         port_free;
  logic         serve_head;
  logic         serve_input;
  logic         push;
  logic         head_valid;
  logic         head_valid_next;
  logic [5:0]   head_row;
  logic         tail_valid;
  logic         tail_valid_next;
  logic [5:0]   tail_row;
  logic         sram_enable;
  logic [5:0]   sram_row;
  logic [255:0] sram_read_data;
  logic [255:0] merged;

  assign accept = flt_req && flt_gnt;
  assign port_free = !host_read && !host_write;
  assign serve_head = port_free && head_valid;
  assign serve_input = port_free && !head_valid && accept;
  assign push = accept && !serve_input;

  // skid buffer
  assign head_valid_next = (head_valid && !serve_head) || tail_valid || push;
  assign tail_valid_next = head_valid && !serve_head && (tail_valid || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      flt_gnt <= 1'b0;
      flt_rvalid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      flt_gnt <= !tail_valid_next;
      flt_rvalid <= serve_head || serve_input;
    end
  end

  always_ff @(posedge clk) begin
    if ((!head_valid || serve_head) && head_valid_next) begin
      head_row <= tail_valid ? tail_row : flt_row;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && !serve_head && push) begin
      tail_row <= flt_row;
    end
  end

  // Host write phases: read, write, then acknowledge. host_req is still high in the
  // acknowledge cycle, so no new write starts there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_read <= 1'b0;
      host_write <= 1'b0;
      host_ack <= 1'b0;
    end else begin
      host_read <= host_req && port_free && !host_ack;
      host_write <= host_read;
      host_ack <= host_write;
    end
  end

  // byte merge into the row read in the first phase
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if ((i >= 16) == host_half && host_strb[i % 16]) begin
        merged[8 * i +: 8] = host_wdata[8 * (i % 16) +: 8];
      end else begin
        merged[8 * i +: 8] = sram_read_data[8 * i +: 8];
      end
    end
  end

  // port mux
  assign sram_enable = host_read || host_write || serve_head || serve_input;
  assign sram_row = !port_free ? host_row : head_valid ? head_row : flt_row;

  fakeram7_64x256 u_sram (
    .rd_out  (sram_read_data),
    .addr_in (sram_row),
    .we_in   (host_write),
    .wd_in   (merged),
    .clk     (clk),
    .ce_in   (sram_enable)
  );

  assign flt_rdata = sram_read_data;

  // Group gate term. flt_rvalid must fall at the next edge, or the engine would take the row
  // again when the gate reopens. A queued request needs no term of its own, since the read
  // before it or the host's request keeps the gate open.
  assign active = flt_req || flt_rvalid;

  // Design rules armed
  logic rules_armed;

  canrx_rule_arm u_rule_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (rules_armed)
  );

  always_ff @(posedge clk) begin
    if (rst_n && rules_armed) begin
      assert (!(flt_gnt && tail_valid))
        else $error("filter request granted with a full skid buffer");
      assert (32'(head_valid_next) + 32'(tail_valid_next) + 32'(serve_head || serve_input)
              == 32'(head_valid) + 32'(tail_valid) + 32'(accept))
        else $error("filter skid buffer lost or repeated a request");
      assert (!(host_read || host_write || host_ack) || host_req)
        else $error("host filter request dropped before its acknowledge");
    end
  end

endmodule
