// AXI4 slave for the host: message RAM reads through the crossbar's host port, filter RAM writes and the
// FIFO status window, each beat decoded by its own address. Accepted ARs wait in a four-entry queue and the
// read engine sends one beat per cycle. A beat reserves its place in the R buffer when it is sent, so a
// stalled rready never drops a beat, and a status or error beat waits until the message RAM beats ahead of
// it have returned, so R keeps the order of the ARs. Writes are served one beat at a time, with one B per
// AW in AW order.
module canrx_axi_slave (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [3:0]   axi_awid,
  input  logic [15:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_arid,
  input  logic [15:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  output logic         host_rd_valid,
  output logic [10:0]  host_rd_addr,
  input  logic         host_rd_ready,
  input  logic         host_rdata_valid,
  input  logic [127:0] host_rdata,

  output logic [3:0]   host_req,
  output logic [5:0]   host_row,
  output logic         host_half,
  output logic [127:0] host_wdata,
  output logic [15:0]  host_strb,
  input  logic [3:0]   host_ack,
  output logic [3:0]   flt_host_pending,

  output logic         axi_csr_req,
  output logic         axi_csr_write,
  output logic [1:0]   axi_csr_group,
  output logic [7:0]   axi_csr_addr,
  output logic [31:0]  axi_csr_wdata,
  input  logic         axi_csr_ack,
  input  logic [31:0]  axi_csr_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [1:0] KIND_ERROR   = 2'd0;
  localparam logic [1:0] KIND_MESSAGE = 2'd1;
  localparam logic [1:0] KIND_STATUS  = 2'd2;
  localparam logic [1:0] KIND_FILTER  = 2'd3;

  localparam logic [1:0] PHASE_BEAT     = 2'd0;
  localparam logic [1:0] PHASE_FILTER   = 2'd1;
  localparam logic [1:0] PHASE_STATUS   = 2'd2;
  localparam logic [1:0] PHASE_RESPONSE = 2'd3;

  localparam int AR_DEPTH = 4;

  // A beat holds a credit from launch until its R handshake, six cycles at a four-cycle crossbar return.
  // The count is registered, so a seventh credit is needed for one beat per cycle.
  localparam int CREDITS = 7;
  localparam int R_DEPTH = CREDITS - 1;
  localparam int TAG_DEPTH = 8;

  localparam logic [1:0] REGION_NONE    = 2'd0;
  localparam logic [1:0] REGION_MESSAGE = 2'd1;
  localparam logic [1:0] REGION_FILTER  = 2'd2;
  localparam logic [1:0] REGION_STATUS  = 2'd3;

  // Address decode
  function automatic logic [1:0] region(input logic [4:0] top_bits);
    logic [1:0] result;
    result = REGION_NONE;
    if (!top_bits[4]) begin
      result = REGION_MESSAGE;
    end
    if (top_bits[4:2] == 3'b100) begin
      result = REGION_FILTER;
    end
    if (top_bits == 5'b11000) begin
      result = REGION_STATUS;
    end
    return result;
  endfunction

  function automatic logic [1:0] read_kind(input logic [4:0] top_bits, input logic [2:0] size, input logic incr);
    logic [1:0] kind;
    kind = KIND_ERROR;
    if (incr && region(top_bits) == REGION_MESSAGE && size == 3'd4) begin
      kind = KIND_MESSAGE;
    end
    if (incr && region(top_bits) == REGION_STATUS && size <= 3'd4) begin
      kind = KIND_STATUS;
    end
    return kind;
  endfunction

  function automatic logic [1:0] write_kind(input logic [4:0] top_bits, input logic [2:0] size, input logic incr);
    logic [1:0] kind;
    kind = KIND_ERROR;
    if (incr && region(top_bits) == REGION_FILTER && size == 3'd4) begin
      kind = KIND_FILTER;
    end
    if (incr && region(top_bits) == REGION_STATUS && size <= 3'd4) begin
      kind = KIND_STATUS;
    end
    return kind;
  endfunction

  // Used only for beats of KIND_ERROR: SLVERR inside a window or for a FIXED or WRAP burst, DECERR elsewhere
  function automatic logic [1:0] error_resp(input logic [4:0] top_bits, input logic incr);
    return (region(top_bits) != REGION_NONE || !incr) ? RESP_SLVERR : RESP_DECERR;
  endfunction

  function automatic logic [15:0] next_address(input logic [15:0] address, input logic [2:0] size);
    logic [15:0] step;
    step = 16'd1 << size;
    return (address & ~(step - 16'd1)) + step;
  endfunction

  // CSR port of the read and write engines
  logic csr_owner_write;
  logic csr_prefer_write;
  logic read_wants_csr;
  logic write_wants_csr;
  logic csr_grant_read;
  logic csr_grant_write;
  logic read_status_done;
  logic write_status_done;

  // Read side declarations
  logic        ar_handshake;
  logic [3:0]  ar_queue_id    [AR_DEPTH];
  logic [15:0] ar_queue_addr  [AR_DEPTH];
  logic [7:0]  ar_queue_len   [AR_DEPTH];
  logic [2:0]  ar_queue_size  [AR_DEPTH];
  logic        ar_queue_incr  [AR_DEPTH];
  logic [1:0]  ar_queue_head;
  logic [1:0]  ar_queue_tail;
  logic [2:0]  ar_queue_count;
  logic [2:0]  ar_queue_count_next;
  logic        ar_queue_push;
  logic        ar_queue_pop;

  logic        read_busy;
  logic        read_valid;
  logic [1:0]  read_kind_q;
  logic [1:0]  read_resp_q;
  logic [15:0] read_address;
  logic [3:0]  read_id;
  logic [2:0]  read_size;
  logic        read_incr;
  logic [7:0]  read_remaining;
  logic        read_final;

  logic        read_move;
  logic        read_error_done;
  logic        read_beat_done;
  logic        read_slot_free;
  logic        read_take_burst;
  logic        read_advance;
  logic        read_retry;
  logic        read_from_queue;
  logic        read_from_port;
  logic        read_next_exists;
  logic        read_launch;

  logic [15:0] next_read_address;
  logic [3:0]  next_read_id;
  logic [2:0]  next_read_size;
  logic        next_read_incr;
  logic [7:0]  next_read_remaining;
  logic [1:0]  next_read_kind;
  logic [1:0]  next_read_resp;
  logic [15:0] advance_address;
  logic [1:0]  advance_kind;
  logic [1:0]  advance_resp;
  logic [1:0]  queue_kind;
  logic [1:0]  queue_resp;
  logic        port_incr;
  logic [1:0]  port_kind;
  logic [1:0]  port_resp;

  logic [2:0]  credit_used;
  logic [2:0]  credit_used_next;
  logic        credit_ok;

  logic [2:0]  inflight;
  logic        inflight_empty;
  logic [3:0]  tag_id   [TAG_DEPTH];
  logic        tag_last [TAG_DEPTH];
  logic [2:0]  tag_head;
  logic [2:0]  tag_tail;

  logic         in_valid;
  logic [127:0] in_data;
  logic [3:0]   in_id;
  logic [1:0]   in_resp;
  logic         in_last;
  logic         local_push;

  logic [127:0] r_buffer_data [R_DEPTH];
  logic [3:0]   r_buffer_id   [R_DEPTH];
  logic [1:0]   r_buffer_resp [R_DEPTH];
  logic         r_buffer_last [R_DEPTH];
  logic [2:0]   r_head;
  logic [2:0]   r_tail;
  logic [2:0]   r_count;
  logic         r_handshake;
  logic         r_out_load;
  logic         r_pop;
  logic         r_bypass;
  logic         r_push;

  // Write side declarations
  logic        aw_held;
  logic [3:0]  aw_id;
  logic [15:0] aw_addr;
  logic [7:0]  aw_len;
  logic [2:0]  aw_size;
  logic        aw_incr;
  logic        w_held;
  logic        w_held_next;
  logic        w_pop;
  logic [127:0] w_data;
  logic [15:0] w_strb;
  logic        w_last;

  logic        write_busy;
  logic [1:0]  write_phase;
  logic [15:0] write_address;
  logic [3:0]  write_id;
  logic [2:0]  write_size;
  logic        write_incr;
  logic [7:0]  write_remaining;
  logic [1:0]  write_resp;
  logic [1:0]  write_kind_now;
  logic [1:0]  write_lane;
  logic        write_lane_strobe;
  logic        write_beat_done;
  logic [1:0]  write_beat_resp;
  logic        write_filter_start;

  // Read engine: next pending beat
  assign ar_handshake = axi_arvalid && axi_arready;

  assign read_final = read_remaining == 8'd0;
  assign read_move = host_rd_valid && host_rd_ready;
  assign read_error_done = read_valid && read_kind_q == KIND_ERROR && inflight_empty;
  assign read_beat_done = read_move || read_error_done || read_status_done;
  assign read_slot_free = !read_valid || read_beat_done;

  assign read_advance = read_beat_done && !read_final;
  assign read_retry = read_busy && !read_valid;
  assign read_take_burst = !read_busy || (read_beat_done && read_final);
  assign read_from_queue = read_take_burst && ar_queue_count != 3'd0;
  assign read_from_port = read_take_burst && ar_queue_count == 3'd0 && ar_handshake;
  assign read_next_exists = read_advance || read_retry || read_from_queue || read_from_port;
  assign read_launch = read_slot_free && read_next_exists && credit_ok;

  // Each source is decoded on its own and only the result is selected, so the late host_rd_ready and the
  // AR inputs reach the registers through the select alone.
  assign advance_address = next_address(read_address, read_size);
  assign advance_kind = read_kind(advance_address[15:11], read_size, read_incr);
  assign advance_resp = error_resp(advance_address[15:11], read_incr);
  assign queue_kind = read_kind(ar_queue_addr[ar_queue_head][15:11], ar_queue_size[ar_queue_head],
                               ar_queue_incr[ar_queue_head]);
  assign queue_resp = error_resp(ar_queue_addr[ar_queue_head][15:11], ar_queue_incr[ar_queue_head]);
  assign port_incr = axi_arburst == 2'b01;
  assign port_kind = read_kind(axi_araddr[15:11], axi_arsize, port_incr);
  assign port_resp = error_resp(axi_araddr[15:11], port_incr);

  always_comb begin
    next_read_address = read_address;
    next_read_id = read_id;
    next_read_size = read_size;
    next_read_incr = read_incr;
    next_read_remaining = read_remaining;
    next_read_kind = read_kind_q;
    next_read_resp = read_resp_q;
    if (read_advance) begin
      next_read_address = advance_address;
      next_read_remaining = read_remaining - 8'd1;
      next_read_kind = advance_kind;
      next_read_resp = advance_resp;
    end else if (read_from_queue) begin
      next_read_address = ar_queue_addr[ar_queue_head];
      next_read_id = ar_queue_id[ar_queue_head];
      next_read_size = ar_queue_size[ar_queue_head];
      next_read_incr = ar_queue_incr[ar_queue_head];
      next_read_remaining = ar_queue_len[ar_queue_head];
      next_read_kind = queue_kind;
      next_read_resp = queue_resp;
    end else if (read_from_port) begin
      next_read_address = axi_araddr;
      next_read_id = axi_arid;
      next_read_size = axi_arsize;
      next_read_incr = port_incr;
      next_read_remaining = axi_arlen;
      next_read_kind = port_kind;
      next_read_resp = port_resp;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_busy <= 1'b0;
      read_valid <= 1'b0;
      host_rd_valid <= 1'b0;
      read_kind_q <= KIND_ERROR;
      read_resp_q <= RESP_OKAY;
      read_address <= 16'd0;
      read_id <= 4'd0;
      read_size <= 3'd0;
      read_incr <= 1'b0;
      read_remaining <= 8'd0;
    end else if (read_slot_free) begin
      read_busy <= read_next_exists;
      read_valid <= read_launch;
      host_rd_valid <= read_launch && next_read_kind == KIND_MESSAGE;
      read_kind_q <= next_read_kind;
      read_resp_q <= next_read_resp;
      read_address <= next_read_address;
      read_id <= next_read_id;
      read_size <= next_read_size;
      read_incr <= next_read_incr;
      read_remaining <= next_read_remaining;
    end
  end

  assign host_rd_addr = read_address[14:4];

  // AR queue
  assign ar_queue_pop = read_slot_free && read_from_queue;
  assign ar_queue_push = ar_handshake && !(read_slot_free && read_from_port);
  assign ar_queue_count_next = ar_queue_count + {2'd0, ar_queue_push} - {2'd0, ar_queue_pop};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ar_queue_head <= 2'd0;
      ar_queue_tail <= 2'd0;
      ar_queue_count <= 3'd0;
      axi_arready <= 1'b0;
    end else begin
      if (ar_queue_push) begin
        ar_queue_tail <= ar_queue_tail + 2'd1;
      end
      if (ar_queue_pop) begin
        ar_queue_head <= ar_queue_head + 2'd1;
      end
      ar_queue_count <= ar_queue_count_next;
      axi_arready <= ar_queue_count_next < 3'(AR_DEPTH);
    end
  end

  always_ff @(posedge core_clk) begin
    if (ar_queue_push) begin
      ar_queue_id[ar_queue_tail] <= axi_arid;
      ar_queue_addr[ar_queue_tail] <= axi_araddr;
      ar_queue_len[ar_queue_tail] <= axi_arlen;
      ar_queue_size[ar_queue_tail] <= axi_arsize;
      ar_queue_incr[ar_queue_tail] <= axi_arburst == 2'b01;
    end
  end

  // Credits for the R buffer
  assign r_handshake = axi_rvalid && axi_rready;
  assign credit_used_next = credit_used + {2'd0, read_launch} - {2'd0, r_handshake};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_used <= 3'd0;
      credit_ok <= 1'b0;
    end else begin
      credit_used <= credit_used_next;
      credit_ok <= credit_used_next < 3'(CREDITS);
    end
  end

  // Message RAM beats in flight and their tags
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inflight <= 3'd0;
      inflight_empty <= 1'b1;
      tag_head <= 3'd0;
      tag_tail <= 3'd0;
    end else begin
      inflight <= inflight + {2'd0, read_move} - {2'd0, host_rdata_valid};
      inflight_empty <= (inflight + {2'd0, read_move} - {2'd0, host_rdata_valid}) == 3'd0;
      if (read_move) begin
        tag_tail <= tag_tail + 3'd1;
      end
      if (host_rdata_valid) begin
        tag_head <= tag_head + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_move) begin
      tag_id[tag_tail] <= read_id;
      tag_last[tag_tail] <= read_final;
    end
  end

  // Beats entering the R buffer
  assign local_push = read_error_done || read_status_done;

  always_comb begin
    in_valid = host_rdata_valid || local_push;
    in_data = host_rdata;
    in_id = tag_id[tag_head];
    in_last = tag_last[tag_head];
    in_resp = RESP_OKAY;
    if (!host_rdata_valid) begin
      in_data = 128'd0;
      // Place the status word with one fixed select per lane. A variable-offset write here becomes a
      // part-select with a negative base in the netlist Yosys writes, and Verilator reads that as zero.
      if (read_status_done) begin
        for (int i = 0; i < 4; i++) begin
          if (read_address[3:2] == 2'(i)) begin
            in_data[32 * i +: 32] = axi_csr_rdata;
          end
        end
      end
      in_id = read_id;
      in_last = read_final;
      in_resp = read_error_done ? read_resp_q : RESP_OKAY;
    end
  end

  // R register and skid buffer
  assign r_out_load = !axi_rvalid || axi_rready;
  assign r_pop = r_out_load && r_count != 3'd0;
  assign r_bypass = r_out_load && r_count == 3'd0 && in_valid;
  assign r_push = in_valid && !r_bypass;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rid <= 4'd0;
      axi_rresp <= RESP_OKAY;
      axi_rlast <= 1'b0;
      r_head <= 3'd0;
      r_tail <= 3'd0;
      r_count <= 3'd0;
    end else begin
      if (r_out_load) begin
        axi_rvalid <= r_count != 3'd0 || in_valid;
      end
      if (r_pop) begin
        axi_rid <= r_buffer_id[r_head];
        axi_rresp <= r_buffer_resp[r_head];
        axi_rlast <= r_buffer_last[r_head];
        r_head <= (r_head == 3'(R_DEPTH - 1)) ? 3'd0 : r_head + 3'd1;
      end else if (r_bypass) begin
        axi_rid <= in_id;
        axi_rresp <= in_resp;
        axi_rlast <= in_last;
      end
      if (r_push) begin
        r_tail <= (r_tail == 3'(R_DEPTH - 1)) ? 3'd0 : r_tail + 3'd1;
      end
      r_count <= r_count + {2'd0, r_push} - {2'd0, r_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (r_pop) begin
      axi_rdata <= r_buffer_data[r_head];
    end else if (r_bypass) begin
      axi_rdata <= in_data;
    end
    if (r_push) begin
      r_buffer_data[r_tail] <= in_data;
      r_buffer_id[r_tail] <= in_id;
      r_buffer_resp[r_tail] <= in_resp;
      r_buffer_last[r_tail] <= in_last;
    end
  end

  // AW and W holding registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      aw_held <= 1'b0;
      axi_awready <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_held <= 1'b1;
        axi_awready <= 1'b0;
      end else if (!write_busy && aw_held) begin
        aw_held <= 1'b0;
        axi_awready <= 1'b1;
      end else begin
        axi_awready <= !aw_held;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (axi_awvalid && axi_awready) begin
      aw_id <= axi_awid;
      aw_addr <= axi_awaddr;
      aw_len <= axi_awlen;
      aw_size <= axi_awsize;
      aw_incr <= axi_awburst == 2'b01;
    end
  end

  assign w_held_next = (w_held && !w_pop) || (axi_wvalid && axi_wready);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      w_held <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      w_held <= w_held_next;
      axi_wready <= !w_held_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (axi_wvalid && axi_wready) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
      w_last <= axi_wlast;
    end
  end

  // Write engine
  assign write_kind_now = write_kind(write_address[15:11], write_size, write_incr);
  assign write_lane = write_address[3:2];
  assign write_lane_strobe = |w_strb[4 * write_lane +: 4];
  assign write_filter_start = write_busy && write_phase == PHASE_BEAT && w_held && write_kind_now == KIND_FILTER;

  always_comb begin
    w_pop = 1'b0;
    write_beat_done = 1'b0;
    write_beat_resp = RESP_OKAY;
    if (write_busy) begin
      case (write_phase)
        PHASE_BEAT: begin
          // A filter beat starts its port request here and ends in PHASE_FILTER
          if (w_held && write_kind_now == KIND_STATUS) begin
            w_pop = !write_lane_strobe || csr_grant_write;
            write_beat_done = !write_lane_strobe;
          end
          if (w_held && write_kind_now == KIND_ERROR) begin
            w_pop = 1'b1;
            write_beat_done = 1'b1;
            write_beat_resp = error_resp(write_address[15:11], write_incr);
          end
        end
        PHASE_FILTER: begin
          w_pop = |(host_ack & host_req);
          write_beat_done = w_pop;
        end
        PHASE_STATUS: begin
          write_beat_done = write_status_done;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_busy <= 1'b0;
      write_phase <= PHASE_BEAT;
      write_address <= 16'd0;
      write_id <= 4'd0;
      write_size <= 3'd0;
      write_incr <= 1'b0;
      write_remaining <= 8'd0;
      write_resp <= RESP_OKAY;
      axi_bvalid <= 1'b0;
      axi_bid <= 4'd0;
      axi_bresp <= RESP_OKAY;
    end else begin
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
      end

      if (!write_busy) begin
        if (aw_held) begin
          write_busy <= 1'b1;
          write_phase <= PHASE_BEAT;
          write_address <= aw_addr;
          write_id <= aw_id;
          write_size <= aw_size;
          write_incr <= aw_incr;
          write_remaining <= aw_len;
          write_resp <= RESP_OKAY;
        end
      end else if (write_phase == PHASE_RESPONSE) begin
        if (!axi_bvalid || axi_bready) begin
          axi_bvalid <= 1'b1;
          axi_bid <= write_id;
          axi_bresp <= write_resp;
          write_busy <= 1'b0;
        end
      end else if (write_beat_done) begin
        if (write_beat_resp > write_resp) begin
          write_resp <= write_beat_resp;
        end
        if (write_remaining == 8'd0) begin
          write_phase <= PHASE_RESPONSE;
        end else begin
          write_phase <= PHASE_BEAT;
          write_address <= next_address(write_address, write_size);
          write_remaining <= write_remaining - 8'd1;
        end
      end else if (write_filter_start) begin
        write_phase <= PHASE_FILTER;
      end else if (write_phase == PHASE_BEAT && csr_grant_write) begin
        write_phase <= PHASE_STATUS;
      end
    end
  end

  // Filter RAM host port
  // The W beat and the beat address stay in their registers until host_ack, so they drive the payload directly.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      host_req <= 4'd0;
    end else if (write_filter_start) begin
      host_req <= 4'd1 << write_address[12:11];
    end else if (|(host_ack & host_req)) begin
      host_req <= 4'd0;
    end
  end

  assign host_row = write_address[10:5];
  assign host_half = write_address[4];
  assign host_wdata = w_data;
  assign host_strb = w_strb;

  assign flt_host_pending = host_req;

  // CSR port arbitration, round robin between reads and writes
  assign read_wants_csr = read_valid && read_kind_q == KIND_STATUS && inflight_empty;
  assign write_wants_csr = write_busy && write_phase == PHASE_BEAT && w_held && write_kind_now == KIND_STATUS
                           && write_lane_strobe;
  assign csr_grant_read = !axi_csr_req && read_wants_csr && (!write_wants_csr || !csr_prefer_write);
  assign csr_grant_write = !axi_csr_req && write_wants_csr && (!read_wants_csr || csr_prefer_write);
  assign read_status_done = axi_csr_req && axi_csr_ack && !csr_owner_write;
  assign write_status_done = axi_csr_req && axi_csr_ack && csr_owner_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      axi_csr_req <= 1'b0;
      csr_owner_write <= 1'b0;
      csr_prefer_write <= 1'b0;
      axi_csr_write <= 1'b0;
      axi_csr_group <= 2'd0;
      axi_csr_addr <= 8'd0;
    end else begin
      if (csr_grant_read) begin
        axi_csr_req <= 1'b1;
        csr_owner_write <= 1'b0;
        axi_csr_write <= 1'b0;
        axi_csr_group <= read_address[10:9];
        axi_csr_addr <= {1'b1, read_address[8:2]};
      end else if (csr_grant_write) begin
        axi_csr_req <= 1'b1;
        csr_owner_write <= 1'b1;
        axi_csr_write <= 1'b1;
        axi_csr_group <= write_address[10:9];
        axi_csr_addr <= {1'b1, write_address[8:2]};
      end else if (axi_csr_ack) begin
        axi_csr_req <= 1'b0;
        csr_prefer_write <= !csr_owner_write;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (csr_grant_write) begin
      axi_csr_wdata <= w_data[32 * write_lane +: 32];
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
      assert (!host_rdata_valid || tag_head != tag_tail || inflight != 3'd0)
        else $error("host read data without a beat in flight");
      assert (!(r_push && r_count == 3'(R_DEPTH)))
        else $error("R buffer overflow");
      assert (!(host_rdata_valid && local_push))
        else $error("local beat collides with message RAM data");
      assert (!w_pop || w_last == (write_remaining == 8'd0))
        else $error("WLAST does not match the AW length");
      assert (!(|(host_ack & ~host_req)))
        else $error("filter RAM acknowledge without a request");
    end
  end

endmodule
