`timescale 1ns/1ps
// Self-checking top-level testbench of canrx
module canrx_tb;
  import canrx_model::*;

  // Run selection
  string test_name;
  int unsigned seed;
  real period_ns;
  int period_ps;
  int core_high_ps;
  int core_first_edge_ps;
  realtime watchdog_ns;

  // Clocks and resets
  logic core_clk;
  logic cfg_clk;
  logic scan_clk;
  logic [3:0] can_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [3:0] can_rst_n;
  logic scan_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  int can_phase_ps[4];
  int cfg_phase_ps;
  int scan_phase_ps;

  // Links
  logic rx_valid[16];
  logic [31:0] rx_data[16];
  logic rx_last[16];
  logic rx_abort[16];
  logic rx_ready[16];

  // AXI
  logic [3:0] axi_awid;
  logic [15:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [3:0] axi_arid;
  logic [15:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready;
  logic [3:0] axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready;

  // Interrupts and register port
  logic [15:0] irq;
  logic reg_req;
  logic reg_write;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  canrx dut (
    .rx0_valid(rx_valid[0]),
    .rx0_data(rx_data[0]),
    .rx0_last(rx_last[0]),
    .rx0_abort(rx_abort[0]),
    .rx0_ready(rx_ready[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_data(rx_data[1]),
    .rx1_last(rx_last[1]),
    .rx1_abort(rx_abort[1]),
    .rx1_ready(rx_ready[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_data(rx_data[2]),
    .rx2_last(rx_last[2]),
    .rx2_abort(rx_abort[2]),
    .rx2_ready(rx_ready[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_data(rx_data[3]),
    .rx3_last(rx_last[3]),
    .rx3_abort(rx_abort[3]),
    .rx3_ready(rx_ready[3]),
    .rx4_valid(rx_valid[4]),
    .rx4_data(rx_data[4]),
    .rx4_last(rx_last[4]),
    .rx4_abort(rx_abort[4]),
    .rx4_ready(rx_ready[4]),
    .rx5_valid(rx_valid[5]),
    .rx5_data(rx_data[5]),
    .rx5_last(rx_last[5]),
    .rx5_abort(rx_abort[5]),
    .rx5_ready(rx_ready[5]),
    .rx6_valid(rx_valid[6]),
    .rx6_data(rx_data[6]),
    .rx6_last(rx_last[6]),
    .rx6_abort(rx_abort[6]),
    .rx6_ready(rx_ready[6]),
    .rx7_valid(rx_valid[7]),
    .rx7_data(rx_data[7]),
    .rx7_last(rx_last[7]),
    .rx7_abort(rx_abort[7]),
    .rx7_ready(rx_ready[7]),
    .rx8_valid(rx_valid[8]),
    .rx8_data(rx_data[8]),
    .rx8_last(rx_last[8]),
    .rx8_abort(rx_abort[8]),
    .rx8_ready(rx_ready[8]),
    .rx9_valid(rx_valid[9]),
    .rx9_data(rx_data[9]),
    .rx9_last(rx_last[9]),
    .rx9_abort(rx_abort[9]),
    .rx9_ready(rx_ready[9]),
    .rx10_valid(rx_valid[10]),
    .rx10_data(rx_data[10]),
    .rx10_last(rx_last[10]),
    .rx10_abort(rx_abort[10]),
    .rx10_ready(rx_ready[10]),
    .rx11_valid(rx_valid[11]),
    .rx11_data(rx_data[11]),
    .rx11_last(rx_last[11]),
    .rx11_abort(rx_abort[11]),
    .rx11_ready(rx_ready[11]),
    .rx12_valid(rx_valid[12]),
    .rx12_data(rx_data[12]),
    .rx12_last(rx_last[12]),
    .rx12_abort(rx_abort[12]),
    .rx12_ready(rx_ready[12]),
    .rx13_valid(rx_valid[13]),
    .rx13_data(rx_data[13]),
    .rx13_last(rx_last[13]),
    .rx13_abort(rx_abort[13]),
    .rx13_ready(rx_ready[13]),
    .rx14_valid(rx_valid[14]),
    .rx14_data(rx_data[14]),
    .rx14_last(rx_last[14]),
    .rx14_abort(rx_abort[14]),
    .rx14_ready(rx_ready[14]),
    .rx15_valid(rx_valid[15]),
    .rx15_data(rx_data[15]),
    .rx15_last(rx_last[15]),
    .rx15_abort(rx_abort[15]),
    .rx15_ready(rx_ready[15]),
    .can_clk_0(can_clk[0]),
    .can_rst_n_0(can_rst_n[0]),
    .can_clk_1(can_clk[1]),
    .can_rst_n_1(can_rst_n[1]),
    .can_clk_2(can_clk[2]),
    .can_rst_n_2(can_rst_n[2]),
    .can_clk_3(can_clk[3]),
    .can_rst_n_3(can_rst_n[3]),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .irq(irq),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  canrx_tb_axi u_axi (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready)
  );

  canrx_tb_reg u_reg (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .req(reg_req),
    .write(reg_write),
    .addr(reg_addr),
    .wdata(reg_wdata),
    .ack(reg_ack),
    .rdata(reg_rdata)
  );

  // Errors and end of run
  int errors = 0;
  canrx_ref model;

  function void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors + u_axi.errors + u_reg.errors > 60) begin
      $display("BENCH FAIL too many errors in test %s", test_name);
      $finish;
    end
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_axi.errors + u_reg.errors;
    $display("summary: %0d frames sent, %0d committed, %0d dropped by the model, %0d reg accesses, %0d R beats",
             frames_sent, model.commits, model.drops, u_reg.accesses, u_axi.beats_total);
    if (total != 0) $display("BENCH FAIL %0d errors in test %s", total, test_name);
    else $display("BENCH PASS");
    $finish;
  endtask

  // Clocks
  initial begin
    core_clk = 0;
    cfg_clk = 0;
    scan_clk = 0;
    can_clk = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "filters";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    void'($urandom(seed));
    period_ps = int'(period_ns * 1000.0);
    core_high_ps = period_ps / 2;
    core_first_edge_ps = period_ps - core_high_ps;
    for (int p = 0; p < 4; p++) can_phase_ps[p] = $urandom_range(0, 12499);
    cfg_phase_ps = $urandom_range(0, 9999);
    scan_phase_ps = (cfg_phase_ps * 7 + 3331) % 10000;
    fork
      // scan_clk runs in func mode too, and the test muxes must keep it off every clock tree. The
      // workload run holds it at 0, since its activity gives the functional power figures.
      if (test_name != "workload") begin
        #(scan_phase_ps * 1ps);
        forever begin
          scan_clk = 1;
          #5ns;
          scan_clk = 0;
          #5ns;
        end
      end
      forever begin
        #((period_ps - core_high_ps) * 1ps);
        core_clk = 1;
        #(core_high_ps * 1ps);
        core_clk = 0;
      end
      begin
        #(cfg_phase_ps * 1ps);
        forever begin
          cfg_clk = 1;
          #5ns;
          cfg_clk = 0;
          #5ns;
        end
      end
      begin
        #(can_phase_ps[0] * 1ps);
        forever begin
          can_clk[0] = 1;
          #6.25ns;
          can_clk[0] = 0;
          #6.25ns;
        end
      end
      begin
        #(can_phase_ps[1] * 1ps);
        forever begin
          can_clk[1] = 1;
          #6.25ns;
          can_clk[1] = 0;
          #6.25ns;
        end
      end
      begin
        #(can_phase_ps[2] * 1ps);
        forever begin
          can_clk[2] = 1;
          #6.25ns;
          can_clk[2] = 0;
          #6.25ns;
        end
      end
      begin
        #(can_phase_ps[3] * 1ps);
        forever begin
          can_clk[3] = 1;
          #6.25ns;
          can_clk[3] = 0;
          #6.25ns;
        end
      end
    join_none
  end

  // Edges are measured rather than computed, since delays round to the precision
  bit core_edge_seen = 0;
  realtime core_edge_time;
  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    if (!core_edge_seen && core_edge_time > 0) begin
      core_first_edge_ps = int'(core_edge_time * 1000.0);
      core_edge_seen = 1;
    end
  end

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic cfg_cycles(int n);
    repeat (n) @(posedge cfg_clk);
  endtask

  // Reset times, for the link checks below
  realtime core_reset_fall = 0;
  realtime core_reset_rise = 0;
  realtime can_reset_fall[4];
  realtime cfg_reset_fall = 0;
  // Time after a reset pin falls by which the link must have dropped ready (4 can_clk cycles)
  realtime reset_reach_ns = 50.0;

  // Reset pins, with their times noted before the pin moves so that the link checks see them
  function automatic void drive_core_reset(bit value);
    if (core_rst_n === 1'b1 && !value) core_reset_fall = $realtime;
    if (core_rst_n !== 1'b1 && value) core_reset_rise = $realtime;
    core_rst_n = value;
  endfunction

  function automatic void drive_cfg_reset(bit value);
    if (cfg_rst_n === 1'b1 && !value) cfg_reset_fall = $realtime;
    cfg_rst_n = value;
  endfunction

  function automatic void drive_can_reset(int p, bit value);
    if (can_rst_n[p] === 1'b1 && !value) can_reset_fall[p] = $realtime;
    can_rst_n[p] = value;
  endfunction

  // Ports held quiet while their logic is in reset
  int core_reset_cycles = 0;
  int cfg_reset_cycles = 0;
  always @(posedge core_clk) begin
    if (!core_rst_n) core_reset_cycles++;
    else core_reset_cycles = 0;
    if (core_reset_cycles > 4 && $realtime > 300.0 &&
        (axi_arready !== 1'b0 || axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_rvalid !== 1'b0 ||
         axi_bvalid !== 1'b0 || irq !== 16'h0))
      fail($sformatf("core reset: AXI readies/valids or irq not low (ar %b aw %b w %b r %b b %b irq %04h)",
                     axi_arready, axi_awready, axi_wready, axi_rvalid, axi_bvalid, irq));
  end
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_reset_cycles++;
    else cfg_reset_cycles = 0;
    if (cfg_reset_cycles > 3 && $realtime > 300.0 && reg_ack !== 1'b0) fail("cfg reset: reg_ack not low");
  end

  // Last time the host addressed the status window, which may delay register accesses
  realtime status_window_time = -1.0e9;
  always @(posedge core_clk)
    if ((axi_arvalid && axi_araddr >= 16'hC000 && axi_araddr < 16'hC800) ||
        (axi_awvalid && axi_awaddr >= 16'hC000 && axi_awaddr < 16'hC800) || !u_axi.idle())
      status_window_time = $realtime;

  // Link drivers, one protocol engine per channel
  canrx_frame link_queue[16][$];
  canrx_frame sent[16][$];
  int applied_upto[16];
  bit link_hold[16];
  bit quiet_links = 0;
  bit abort_without_last = 0;

  // can_clk edges from a reset's release to the edge that raises ready
  bit ready_armed[16];
  int ready_edges[16];
  int ready_rise_edge[16];
  int worst_ready_edges = 0;
  int frames_sent = 0;
  int next_serial = 0;

  // Ready low under a continuous offer, which only a full ingest FIFO explains
  localparam int INGEST_DEPTH = 18;
  bit fill_watch = 0;
  int stream_words[16];
  int full_edges[16];

  for (genvar c = 0; c < 16; c++) begin : link
    initial begin
      rx_valid[c] = 0;
      rx_data[c] = 0;
      rx_last[c] = 0;
      rx_abort[c] = 0;
      link_hold[c] = 0;
      applied_upto[c] = 0;
      ready_armed[c] = 0;
    end

    always @(posedge can_clk[c / 4])
      if (fill_watch) begin
        if (rx_valid[c] === 1'b1 && rx_ready[c] === 1'b0 && stream_words[c] > 0) begin
          full_edges[c]++;
          if (stream_words[c] < INGEST_DEPTH)
            fail($sformatf("link %0d: ready low under a continuous offer after only %0d words", c, stream_words[c]));
        end
        if (rx_valid[c] === 1'b1 && rx_ready[c] === 1'b1) stream_words[c]++;
      end

    always @(posedge can_clk[c / 4])
      if (ready_armed[c]) begin
        if (rx_ready[c] === 1'b1) begin
          ready_rise_edge[c] = ready_edges[c];
          ready_armed[c] = 0;
        end
        ready_edges[c]++;
      end

    always @(posedge can_clk[c / 4]) begin
      canrx_frame f;
      bit [31:0] word;
      bit last;
      bit abort;
      if (rx_valid[c] === 1'b1 && rx_ready[c] === 1'b1) begin
        if (link_queue[c].size() == 0) begin
          fail($sformatf("link %0d: handshake with nothing offered", c));
        end else begin
          f = link_queue[c][0];
          f.taken_time.push_back($realtime);
          f.taken++;
          if (!core_rst_n && $realtime - core_reset_fall > reset_reach_ns)
            fail($sformatf("link %0d took a word %0.1f ns into a core reset", c, $realtime - core_reset_fall));
          if (!can_rst_n[c / 4] && $realtime - can_reset_fall[c / 4] > reset_reach_ns)
            fail($sformatf("link %0d took a word %0.1f ns into its can reset", c, $realtime - can_reset_fall[c / 4]));
          if (f.taken == f.link_words()) void'(link_queue[c].pop_front());
        end
      end
      if (rx_ready[c] !== 1'b0 && rx_ready[c] !== 1'b1 && core_rst_n && can_rst_n[c / 4] && $realtime > 200)
        fail($sformatf("link %0d: rx_ready unknown", c));

      if (!can_rst_n[c / 4]) begin
        if (link_queue[c].size() > 0 && link_queue[c][0].taken > 0) begin
          link_queue[c][0].cut = 1;
          void'(link_queue[c].pop_front());
        end
        rx_valid[c] <= 0;
      end else if (rx_valid[c] === 1'b1 && rx_ready[c] !== 1'b1) begin
        rx_valid[c] <= 1;
      end else if (link_queue[c].size() > 0 && !link_hold[c] &&
                   (link_queue[c][0].taken >= link_queue[c][0].not_before.size() ||
                    $realtime >= link_queue[c][0].not_before[link_queue[c][0].taken])) begin
        f = link_queue[c][0];
        f.link_word(f.taken, word, last, abort);
        if (abort && abort_without_last) last = 0;
        rx_valid[c] <= 1;
        rx_data[c] <= word;
        rx_last[c] <= last;
        rx_abort[c] <= abort;
      end else begin
        rx_valid[c] <= 0;
        if (!quiet_links) begin
          rx_data[c] <= $urandom();
          rx_last[c] <= 1'($urandom());
          rx_abort[c] <= 1'($urandom());
        end
      end
    end
  end

  function automatic bit links_idle();
    for (int c = 0; c < 16; c++)
      if (link_queue[c].size() != 0 || rx_valid[c] === 1'b1) return 0;
    return 1;
  endfunction

  function automatic void send(canrx_frame f);
    sent[f.channel].push_back(f);
    link_queue[f.channel].push_back(f);
    frames_sent++;
  endfunction

  // Interrupt pin rise times
  realtime irq_rise[16];
  logic [15:0] irq_last = 0;
  always @(irq) begin
    for (int c = 0; c < 16; c++)
      if (irq[c] === 1'b1 && irq_last[c] !== 1'b1) begin
        irq_rise[c] = $realtime;
      end
    irq_last = irq;
  end

  // Channel configuration
  typedef struct {
    int std_base;
    int std_size;
    int ext_base;
    int ext_size;
    bit [5:0] policy;
    int f0_base;
    int f0_size;
    bit f0_overwrite;
    int f0_watermark;
    int f1_base;
    int f1_size;
    bit f1_overwrite;
    int f1_watermark;
    int buffer_base;
    bit buffer_enable;
    bit [10:0] irq_enable;
  } channel_config_t;

  channel_config_t channel_config[16];

  localparam bit [10:0] STD_POOL = 11'h120;
  localparam bit [28:0] EXT_POOL = 29'h0ABC_D00;

  // Standard frames carry random bits below the identifier
  bit std_low_bits = 0;

  // Minimum reset lengths at the pins
  localparam realtime CORE_RESET_MIN = 50.0;
  localparam realtime CAN_RESET_MIN = 50.0;
  localparam realtime CFG_RESET_MIN = 40.0;

  bit background_host = 0;

  // A read of the early commit poll, of kind 0 status, 1 word 0 or 2 another row of that bank
  typedef struct {
    int tag;
    int kind;
  } poll_read_t;

  // Test program. It lives in a class so that Verilator keeps each task a function of its own
  // instead of inlining them all into one process.
  class canrx_tb_program;
    // Wait for the links to empty and the store to finish, then let the model take the frames
    task settle(int cycles = 300, int limit_cycles = 200000);
      int waited;
      waited = 0;
      while (!links_idle() && waited < limit_cycles) begin
        @(posedge core_clk);
        waited++;
      end
      if (!links_idle()) begin
        for (int c = 0; c < 16; c++)
          if (link_queue[c].size() != 0)
            fail($sformatf("link %0d stalled with %0d frames left, head %s", c, link_queue[c].size(), link_queue[c][0].describe()));
        for (int c = 0; c < 16; c++) begin
          link_queue[c].delete();
          rx_valid[c] <= 0;
        end
      end
      core_cycles(cycles);
      apply_frames();
    endtask

    function void apply_frames();
      for (int c = 0; c < 16; c++) begin
        while (applied_upto[c] < sent[c].size()) begin
          canrx_frame f;
          f = sent[c][applied_upto[c]];
          if (!f.applied) model.apply_frame(f);
          applied_upto[c]++;
        end
      end
    endfunction

    // Time of the first core_clk edge at or after t, in ps
    function longint core_edge_after(realtime t);
      longint t_ps;
      longint n;
      t_ps = longint'(t * 1000.0);
      if (t_ps <= core_first_edge_ps) return core_first_edge_ps;
      n = (t_ps - core_first_edge_ps + period_ps - 1) / period_ps;
      return core_first_edge_ps + n * period_ps;
    endfunction

    // Register port access with model bookkeeping
    function bit [9:0] channel_register(int c, int word);
      return 10'((c / 4) * 128 + (c % 4) * 16 + word);
    endfunction

    task register_access(input bit is_write, input bit [9:0] address, input bit [31:0] value, output bit [31:0] data);
      bit ok;
      realtime start;
      start = $realtime;
      u_reg.access(is_write, address, value, data, ok);
      if (!ok && u_reg.abandoned) fail($sformatf("register access to %03h ended by a reset", address));
      if (ok && u_reg.last_ack_cycles > 17 && status_window_time < start - 200.0 && core_reset_fall < start - 500.0 &&
          core_reset_rise < start - 500.0)
        fail($sformatf("reg_ack came %0d cfg_clk cycles after reg_req (addr %03h)", u_reg.last_ack_cycles, address));
    endtask

    task register_write(bit [9:0] address, bit [31:0] value);
      bit [31:0] data;
      register_access(1, address, value, data);
      if (address[9:7] < 4) model.csr_write(address[9:7], {1'b0, address[6:0]}, value);
      else if (address[9:7] == 4) model.global_write(address, value);
    endtask

    function bit [31:0] reg_expected(bit [9:0] address, output bit [31:0] uncertain);
      uncertain = 0;
      if (address[9:7] < 4) return model.csr_read(address[9:7], {1'b0, address[6:0]}, uncertain);
      if (address[9:7] == 4) return model.global_read(address, uncertain);
      return 0;
    endfunction

    task register_check(bit [9:0] address, string what = "");
      bit [31:0] data;
      bit [31:0] expected;
      bit [31:0] uncertain;
      register_access(0, address, 0, data);
      expected = reg_expected(address, uncertain);
      if ((data & ~uncertain) !== (expected & ~uncertain))
        fail($sformatf("register %03h %s read %08h, expected %08h (unchecked bits %08h)", address, what, data, expected, uncertain));
    endtask

    task register_read(bit [9:0] address, output bit [31:0] data);
      register_access(0, address, 0, data);
    endtask

    // AXI accesses
    function bit [15:0] ram_address(int word);
      return 16'(word * 16);
    endfunction

    function bit [15:0] status_address(int group, bit [7:0] csr);
      return 16'h C000 | 16'(group << 9) | 16'(csr[6:0] << 2);
    endfunction

    function bit [15:0] filter_address(int group, int row, int half);
      return 16'h8000 | 16'(group << 11) | 16'(row << 5) | 16'(half << 4);
    endfunction

    task status_read(input int group, input bit [7:0] csr, output bit [31:0] value);
      bit [127:0] data[$];
      bit [1:0] resp[$];
      bit [15:0] address;
      int lane;
      address = status_address(group, csr);
      lane = address[3:2];
      u_axi.read(address, 0, data, resp, 2);
      value = 0;
      if (data.size() != 1) begin
        fail($sformatf("status read %04h returned %0d beats", address, data.size()));
        return;
      end
      if (resp[0] != 0) fail($sformatf("status read %04h resp %0d", address, resp[0]));
      value = data[0][32 * lane +: 32];
      for (int k = 0; k < 4; k++)
        if (k != lane && data[0][32 * k +: 32] != 0)
          fail($sformatf("status read %04h lane %0d not 0: %08h", address, k, data[0][32 * k +: 32]));
    endtask

    task status_write(int group, bit [7:0] csr, bit [31:0] value);
      bit [127:0] data[$];
      bit [15:0] strobe[$];
      bit [1:0] resp;
      bit [15:0] address;
      int lane;
      address = status_address(group, csr);
      lane = address[3:2];
      data.push_back(128'(value) << (32 * lane));
      strobe.push_back(16'hF << (4 * lane));
      u_axi.write(address, 0, data, strobe, resp, 2);
      if (resp != 0) fail($sformatf("status write %04h resp %0d", address, resp));
      model.csr_write(group, csr, value);
    endtask

    // One beat into the status window with only some strobes of its lane, the other lanes random
    task status_write_lane(int group, bit [7:0] csr, bit [31:0] value, bit [3:0] lane_strobe);
      bit [127:0] data[$];
      bit [15:0] strobe[$];
      bit [1:0] resp;
      bit [15:0] address;
      bit [127:0] beat;
      int lane;
      address = status_address(group, csr);
      lane = address[3:2];
      beat = {$urandom(), $urandom(), $urandom(), $urandom()};
      beat[32 * lane +: 32] = value;
      data.push_back(beat);
      strobe.push_back(16'(lane_strobe) << (4 * lane));
      u_axi.write(address, 0, data, strobe, resp, 4);
      if (resp != 0) fail($sformatf("status write %04h with strobes %04h resp %0d", address, strobe[0], resp));
      if (lane_strobe != 0) model.csr_write(group, csr, value);
    endtask

    task status_check(int group, bit [7:0] csr, string what = "");
      bit [31:0] value;
      bit [31:0] expected;
      bit [31:0] uncertain;
      status_read(group, csr, value);
      expected = model.csr_read(group, csr, uncertain);
      if ((value & ~uncertain) != (expected & ~uncertain))
        fail($sformatf("group %0d status %02h %s read %08h, expected %08h", group, csr, what, value, expected));
    endtask

    // Filter RAM rows
    task filter_write(int group, int row, int half, bit [127:0] value, bit [15:0] strobe);
      bit [127:0] data[$];
      bit [15:0] strobes[$];
      bit [1:0] resp;
      data.push_back(value);
      strobes.push_back(strobe);
      u_axi.write(filter_address(group, row, half), 0, data, strobes, resp);
      if (resp != 0) fail($sformatf("filter write g%0d row %0d resp %0d", group, row, resp));
      model.filter_write(group, row, half, value, strobe);
    endtask

    task filter_write_rows(int group, int first_row, bit [255:0] rows[$]);
      bit [127:0] data[$];
      bit [15:0] strobes[$];
      bit [1:0] resp;
      foreach (rows[i]) begin
        data.push_back(rows[i][127:0]);
        data.push_back(rows[i][255:128]);
        strobes.push_back(16'hFFFF);
        strobes.push_back(16'hFFFF);
      end
      u_axi.write(filter_address(group, first_row, 0), 2 * rows.size() - 1, data, strobes, resp);
      if (resp != 0) fail($sformatf("filter write g%0d rows %0d+%0d resp %0d", group, first_row, rows.size(), resp));
      foreach (rows[i]) begin
        model.filter_write(group, first_row + i, 0, rows[i][127:0], 16'hFFFF);
        model.filter_write(group, first_row + i, 1, rows[i][255:128], 16'hFFFF);
      end
    endtask

    // Whole message RAM against the model's image
    task check_ram(string where = "");
      int mismatches;
      mismatches = 0;
      for (int burst = 0; burst < 8; burst++) begin
        bit [127:0] data[$];
        bit [1:0] resp[$];
        u_axi.read(ram_address(burst * 256), 255, data, resp);
        if (data.size() != 256) begin
          fail($sformatf("message RAM read %0d returned %0d beats", burst, data.size()));
          continue;
        end
        for (int i = 0; i < 256; i++) begin
          bit [127:0] expected;
          int word;
          word = burst * 256 + i;
          if (resp[i] != 0) fail($sformatf("message RAM word %0d resp %0d", word, resp[i]));
          if (!model.check_word(word, data[i], expected)) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("%s element %0d word %0d (RAM word %0d): read %032h, expected %032h",
                             where, word / 5, word % 5, word, data[i], expected));
          end
        end
      end
      if (mismatches > 8) fail($sformatf("%s %0d message RAM words differ in all", where, mismatches));
    endtask

    // FIFO status window and buffer flags of every channel
    task check_status_window(int group);
      bit [127:0] data[$];
      bit [1:0] resp[$];
      bit [31:0] value;
      bit [31:0] expected;
      bit [31:0] uncertain;
      u_axi.read(status_address(group, 8'h80), 31, data, resp, 2);
      if (data.size() != 32) begin
        fail($sformatf("status window of group %0d returned %0d beats", group, data.size()));
        return;
      end
      for (int k = 0; k < 32; k++) begin
        bit [7:0] csr;
        int c;
        csr = 8'h80 + 8'(k);
        c = group * 4 + k / 8;
        value = data[k][32 * (k % 4) +: 32];
        expected = model.csr_read(group, csr, uncertain);
        if (resp[k] != 0) fail($sformatf("status window %02h resp %0d", csr, resp[k]));
        for (int lane = 0; lane < 4; lane++)
          if (lane != k % 4 && data[k][32 * lane +: 32] != 0)
            fail($sformatf("status window %02h lane %0d not 0", csr, lane));
        if (model.fifo_unknown[c][(k / 4) % 2]) continue;
        if ((value & ~uncertain) != (expected & ~uncertain))
          fail($sformatf("channel %0d FIFO %0d %s read %08h, expected %08h", c, (k / 4) % 2,
                         (k % 4 == 0) ? "STATUS" : (k % 4 == 1) ? "GET_INDEX" : (k % 4 == 2) ? "GET_COUNT" : "ACK",
                         value, expected));
      end
      status_read(group, CSR_NEW_DATA, value);
      expected = model.csr_read(group, CSR_NEW_DATA, uncertain);
      uncertain = 0;
      for (int k = 0; k < 32; k++)
        if (model.channel[group * 4 + k / 8].new_data_uncertain[k % 8]) uncertain[k] = 1;
      if ((value & ~uncertain) != (expected & ~uncertain))
        fail($sformatf("group %0d NEW_DATA read %08h, expected %08h", group, value, expected));
    endtask

    // IRQ_STATUS of every channel, the summary and the pins
    task check_irq(bit clear = 1);
      bit [15:0] pins;
      bit [15:0] uncertain;
      for (int c = 0; c < 16; c++) register_check(channel_register(c, CSR_IRQ_STATUS), $sformatf("IRQ_STATUS of channel %0d", c));
      register_check(10'h203, "IRQ_SUMMARY");
      pins = model.irq_pins(uncertain);
      if ((irq & ~uncertain) !== (pins & ~uncertain)) fail($sformatf("irq pins %04h, expected %04h", irq, pins));
      if (clear)
        for (int c = 0; c < 16; c++)
          if (model.channel[c].irq_status != 0 || model.channel[c].irq_uncertain != 0)
            register_write(channel_register(c, CSR_IRQ_STATUS), IRQ_MASK);
    endtask

    task check_all(string where, bit clear_irq = 1);
      check_ram(where);
      for (int g = 0; g < 4; g++) check_status_window(g);
      check_irq(clear_irq);
    endtask

    // The gates of the groups and bank pairs are closed once everything is quiet
    task check_gates_closed(string where);
      bit [31:0] data;
      register_read(10'h202, data);
      if (data[7:0] != 0) fail($sformatf("%s: GATE_STATUS %02h with everything quiet", where, data[7:0]));
    endtask

    function channel_config_t default_config(int c);
      channel_config_t cfg;
      cfg.std_base = 0;
      cfg.std_size = 16;
      cfg.ext_base = 8;
      cfg.ext_size = 8;
      cfg.policy = 6'b00_0100;
      cfg.f0_base = 25 * c;
      cfg.f0_size = 6;
      cfg.f0_overwrite = 0;
      cfg.f0_watermark = 3;
      cfg.f1_base = 25 * c + 6;
      cfg.f1_size = 6;
      cfg.f1_overwrite = 1;
      cfg.f1_watermark = 4;
      cfg.buffer_base = 25 * c + 12;
      cfg.buffer_enable = 1;
      cfg.irq_enable = 11'h7FF;
      return cfg;
    endfunction

    // Write the registers that differ from the model (a FIFO's CFG also when forced, which empties it)
    task configure_channel(int c, channel_config_t cfg, bit force_fifos = 0);
      canrx_channel_state cs;
      bit [31:0] value;
      cs = model.channel[c];
      channel_config[c] = cfg;
      value = {16'h0, 8'(cfg.std_size), 4'h0, 4'(cfg.std_base)};
      if (value != {16'h0, cs.std_size, 4'h0, cs.std_base}) register_write(channel_register(c, CSR_FLT_STD), value);
      value = {17'h0, 7'(cfg.ext_size), 4'h0, 4'(cfg.ext_base)};
      if (value != {17'h0, cs.ext_size, 4'h0, cs.ext_base}) register_write(channel_register(c, CSR_FLT_EXT), value);
      if (cfg.policy != cs.global_policy) register_write(channel_register(c, CSR_FLT_GLOBAL), 32'(cfg.policy));
      value = {cfg.f0_overwrite, 6'h0, 9'(cfg.f0_size), 7'h0, 9'(cfg.f0_base)};
      if (force_fifos || model.fifo_unknown[c][0] || cfg.f0_base != cs.fifo[0].base || cfg.f0_size != cs.fifo[0].size ||
          cfg.f0_overwrite != cs.fifo[0].overwrite)
        register_write(channel_register(c, CSR_F0_CFG), value);
      if (cfg.f0_watermark != cs.fifo[0].watermark) register_write(channel_register(c, CSR_F0_WM), 32'(cfg.f0_watermark));
      value = {cfg.f1_overwrite, 6'h0, 9'(cfg.f1_size), 7'h0, 9'(cfg.f1_base)};
      if (force_fifos || model.fifo_unknown[c][1] || cfg.f1_base != cs.fifo[1].base || cfg.f1_size != cs.fifo[1].size ||
          cfg.f1_overwrite != cs.fifo[1].overwrite)
        register_write(channel_register(c, CSR_F1_CFG), value);
      if (cfg.f1_watermark != cs.fifo[1].watermark) register_write(channel_register(c, CSR_F1_WM), 32'(cfg.f1_watermark));
      if (cfg.buffer_base != cs.buffer_base || cfg.buffer_enable != cs.buffer_enable)
        register_write(channel_register(c, CSR_DBUF_CFG), {cfg.buffer_enable, 22'h0, 9'(cfg.buffer_base)});
      if (32'(cfg.irq_enable) != cs.irq_enable) register_write(channel_register(c, CSR_IRQ_ENABLE), 32'(cfg.irq_enable));
    endtask

    // Filter elements
    function bit [31:0] std_element(bit [1:0] kind, bit [2:0] action, bit [10:0] id1, bit [10:0] id2);
      return {kind, action, id1, 5'h0, id2};
    endfunction

    function bit [63:0] ext_element(bit [1:0] kind, bit [2:0] action, bit [28:0] id1, bit [28:0] id2);
      return {kind, 1'b0, id2, action, id1};
    endfunction

    function bit [2:0] random_action();
      int r;
      r = $urandom_range(0, 99);
      if (r < 30) return 3'd1;
      if (r < 60) return 3'd2;
      if (r < 72) return 3'd3;
      if (r < 87) return 3'd4;
      case ($urandom_range(0, 3))
        0: return 3'd0;
        1: return 3'd5;
        2: return 3'd6;
        default: return 3'd7;
      endcase
    endfunction

    function bit [1:0] random_kind();
      int r;
      r = $urandom_range(0, 99);
      if (r < 30) return 2'd0;
      if (r < 60) return 2'd1;
      if (r < 90) return 2'd2;
      return 2'd3;
    endfunction

    function bit [31:0] random_std_element();
      bit [1:0] kind;
      bit [2:0] action;
      bit [10:0] id1;
      bit [10:0] id2;
      kind = random_kind();
      action = random_action();
      id1 = STD_POOL + 11'($urandom_range(0, 63));
      case (kind)
        2'd0: id2 = ($urandom_range(0, 7) == 0) ? id1 - 11'($urandom_range(1, 3)) : id1 + 11'($urandom_range(0, 5));
        2'd2: id2 = 11'h7FF & ~11'($urandom_range(0, 7)) & ~(11'($urandom_range(0, 1)) << $urandom_range(3, 10));
        default: id2 = STD_POOL + 11'($urandom_range(0, 63));
      endcase
      if (action == 3'd4) id2 = {8'($urandom()), id2[2:0]};
      return std_element(kind, action, id1, id2);
    endfunction

    function bit [63:0] random_ext_element();
      bit [1:0] kind;
      bit [2:0] action;
      bit [28:0] id1;
      bit [28:0] id2;
      kind = random_kind();
      action = random_action();
      id1 = EXT_POOL + 29'($urandom_range(0, 63));
      case (kind)
        2'd0: id2 = ($urandom_range(0, 7) == 0) ? id1 - 29'($urandom_range(1, 3)) : id1 + 29'($urandom_range(0, 5));
        2'd2: id2 = 29'h1FFF_FFFF & ~29'($urandom_range(0, 7)) & ~(29'($urandom_range(0, 1)) << $urandom_range(3, 28));
        default: id2 = EXT_POOL + 29'($urandom_range(0, 63));
      endcase
      return ext_element(kind, action, id1, id2);
    endfunction

    // Lists of a channel, laid into its 16 rows (the ext list goes in last where they overlap)
    task program_lists(int c, bit [31:0] std_list[$], int std_base, bit [63:0] ext_list[$], int ext_base);
      bit [255:0] rows[$];
      int group;
      int first;
      group = c / 4;
      first = (c % 4) * 16;
      for (int r = 0; r < 16; r++) rows.push_back(model.filter_row[group][first + r]);
      for (int k = 0; k < std_list.size(); k++)
        rows[(std_base + k / 8) % 16][32 * (k % 8) +: 32] = std_list[k];
      if (std_list.size() % 8 != 0)
        for (int k = std_list.size(); k % 8 != 0; k++)
          rows[(std_base + k / 8) % 16][32 * (k % 8) +: 32] = random_std_element();
      for (int k = 0; k < ext_list.size(); k++)
        rows[(ext_base + k / 4) % 16][64 * (k % 4) +: 64] = ext_list[k];
      if (ext_list.size() % 4 != 0)
        for (int k = ext_list.size(); k % 4 != 0; k++)
          rows[(ext_base + k / 4) % 16][64 * (k % 4) +: 64] = random_ext_element();
      filter_write_rows(group, first, rows);
    endtask

    task random_lists(int c, int std_size, int ext_size);
      bit [31:0] std_list[$];
      bit [63:0] ext_list[$];
      for (int k = 0; k < std_size; k++) std_list.push_back(random_std_element());
      for (int k = 0; k < ext_size; k++) ext_list.push_back(random_ext_element());
      program_lists(c, std_list, channel_config[c].std_base, ext_list, channel_config[c].ext_base);
    endtask

    // An identifier that some element of the channel's list takes (or a random one)
    function bit [28:0] element_identifier(bit ide, bit [63:0] element);
      bit [1:0] kind;
      bit [2:0] action;
      bit [28:0] id1;
      bit [28:0] id2;
      bit [28:0] mask;
      if (ide) begin
        action = element[31:29];
        id1 = element[28:0];
        kind = element[63:62];
        id2 = element[60:32];
        mask = 29'h1FFF_FFFF;
      end else begin
        kind = element[31:30];
        action = element[29:27];
        id1 = 29'(element[26:16]);
        id2 = 29'(element[10:0]);
        mask = 29'h7FF;
      end
      if (action == 3'd4) return id1;
      case (kind)
        2'd0: return (id1 <= id2) ? id1 + 29'($urandom_range(0, int'(id2 - id1 > 8 ? 8 : id2 - id1))) : id1;
        2'd1: return $urandom_range(0, 1) ? id1 : id2;
        2'd2: return ((id1 & id2) | (29'($urandom()) & ~id2)) & mask;
        default: return id1;
      endcase
    endfunction

    function bit [28:0] pick_identifier(int c, bit ide);
      canrx_channel_state cs;
      int size;
      int k;
      int row;
      bit [255:0] bits;
      cs = model.channel[c];
      size = ide ? int'(cs.ext_size) : int'(cs.std_size);
      if (size == 0 || $urandom_range(0, 99) < 25) begin
        if (ide) return ($urandom_range(0, 3) == 0) ? 29'($urandom()) : EXT_POOL + 29'($urandom_range(0, 70));
        return 29'(($urandom_range(0, 3) == 0) ? 11'($urandom()) : STD_POOL + 11'($urandom_range(0, 70)));
      end
      k = $urandom_range(0, size - 1);
      row = (c % 4) * 16 + ((ide ? cs.ext_base : cs.std_base) + k / (ide ? 4 : 8)) % 16;
      bits = model.filter_row[c / 4][row];
      if (ide) return element_identifier(1, bits[64 * (k % 4) +: 64]);
      return element_identifier(0, {32'h0, bits[32 * (k % 8) +: 32]});
    endfunction

    function canrx_frame new_frame(int c, bit ide, bit [28:0] identifier, bit fdf, bit rtr, bit [3:0] dlc);
      canrx_frame f;
      bit [28:0] id;
      id = ide ? identifier : {identifier[10:0], std_low_bits ? 18'($urandom()) : 18'h0};
      f = make_frame(c, next_serial++, ide, id, fdf, rtr, dlc);
      return f;
    endfunction

    function bit [3:0] dlc_for(bit fdf, int max_bytes);
      bit [3:0] dlc;
      do dlc = 4'($urandom_range(0, 15)); while (data_bytes(fdf, 0, dlc) > max_bytes);
      return dlc;
    endfunction

    function canrx_frame random_frame(int c, int max_bytes = 64);
      bit ide;
      bit fdf;
      bit rtr;
      ide = $urandom_range(0, 1);
      fdf = $urandom_range(0, 2) == 0;
      rtr = !fdf && $urandom_range(0, 9) == 0;
      return new_frame(c, ide, pick_identifier(c, ide), fdf, rtr, dlc_for(fdf, max_bytes));
    endfunction

    // Word pacing of a frame from an absolute start, one word per step
    function void pace(canrx_frame f, realtime start, realtime step);
      f.not_before.delete();
      for (int k = 0; k < f.link_words(); k++) f.not_before.push_back(start + k * step);
    endfunction

    // Empty every FIFO through the acknowledge window and clear every buffer flag
    task drain_all();
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < 8; k++) begin
          int c;
          int f;
          canrx_fifo_state fs;
          c = g * 4 + k / 2;
          f = k % 2;
          fs = model.channel[c].fifo[f];
          if (model.fifo_unknown[c][f] || fs.fill == 0) continue;
          status_write(g, 8'h80 + 8'(c % 4) * 8 + 8'(f) * 4 + 3, 32'(fs.get_count + 24'(fs.fill - 1)));
        end
        if ({model.channel[4 * g + 3].new_data, model.channel[4 * g + 2].new_data, model.channel[4 * g + 1].new_data,
             model.channel[4 * g].new_data} != 0 ||
            {model.channel[4 * g + 3].new_data_uncertain, model.channel[4 * g + 2].new_data_uncertain,
             model.channel[4 * g + 1].new_data_uncertain, model.channel[4 * g].new_data_uncertain} != 0)
          status_write(g, CSR_NEW_DATA, 32'hFFFF_FFFF);
      end
    endtask

    // Resets
    task reset_all();
      drive_core_reset(0);
      drive_cfg_reset(0);
      for (int q = 0; q < 4; q++) drive_can_reset(q, 0);
      #(100ns + $urandom_range(0, 20000) * 1ps);
      fork
        begin
          #($urandom_range(0, 20000) * 1ps);
          drive_cfg_reset(1);
        end
        begin
          #($urandom_range(0, 20000) * 1ps);
          for (int q = 0; q < 4; q++) drive_can_reset(q, 1);
        end
        begin
          #($urandom_range(0, 20000) * 1ps);
          drive_core_reset(1);
        end
      join
      #100ns;
      @(posedge core_clk);
      learn_ram();
    endtask

    // The message RAM is not reset, so the model takes its first contents from a read. From then
    // on a write to any word that no frame should touch shows up in the next comparison.
    task learn_ram();
      for (int burst = 0; burst < 8; burst++) begin
        bit [127:0] data[$];
        bit [1:0] resp[$];
        u_axi.read(ram_address(burst * 256), 255, data, resp);
        if (data.size() != 256) begin
          fail($sformatf("message RAM read %0d after reset returned %0d beats", burst, data.size()));
          continue;
        end
        for (int i = 0; i < 256; i++) begin
          model.ram[burst * 256 + i] = data[i];
          model.known[burst * 256 + i] = 1;
        end
      end
    endtask

    // Sustained workload, then an idle window
    task run_workload();
      realtime start;
      realtime full_start;
      realtime full_end;
      realtime idle_start;
      realtime idle_end;
      bit host_stop;
      int outstanding;
      int host_bursts;
      quiet_links = 1;
      u_axi.quiet_inputs = 1;
      u_reg.quiet_inputs = 1;

      // every frame is stored: FIFO 0 takes standard frames, FIFO 1 extended ones
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        bit [31:0] std_list[$];
        bit [63:0] ext_list[$];
        cfg = default_config(c);
        cfg.std_size = 1;
        cfg.ext_size = 1;
        cfg.f0_size = 8;
        cfg.f0_overwrite = 1;
        cfg.f1_size = 8;
        cfg.f1_overwrite = 1;
        configure_channel(c, cfg);
        std_list.push_back(std_element(2'd0, 3'd1, 11'h000, 11'h7FF));
        ext_list.push_back(ext_element(2'd0, 3'd2, 29'h0, 29'h1FFF_FFFF));
        program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);
      end

      // two frames per link, one word every 4 us, links spread over the 4 us slot
      start = $realtime + 2000.0;
      full_end = 0;
      for (int c = 0; c < 16; c++) begin
        realtime t;
        t = start + c * 250.0;
        for (int n = 0; n < 2; n++) begin
          canrx_frame f;
          f = new_frame(c, n == 1, n == 1 ? EXT_POOL + 29'(c) : 29'(STD_POOL + 11'(c)), 0, 0, n == 0 ? 4'd8 : 4'd5);
          pace(f, t, 4000.0);
          t += f.link_words() * 4000.0;
          if (f.not_before[f.link_words() - 1] > full_end) full_end = f.not_before[f.link_words() - 1];
          send(f);
        end
      end
      full_start = start;
      full_end += 100.0;

      // the host streams the message RAM, four bursts in flight
      host_stop = 0;
      host_bursts = 0;
      fork
        begin
          int tags[$];
          while (!host_stop) begin
            int tag;
            while (tags.size() > 0 && u_axi.read_done[tags[0]]) begin
              u_axi.read_release(tags[0]);
              void'(tags.pop_front());
            end
            if (tags.size() < 4) begin
              u_axi.read_start(ram_address((host_bursts % 8) * 256), 255, 4, 1, 4'(host_bursts % 16), 0, tag);
              tags.push_back(tag);
              host_bursts++;
            end
            @(posedge core_clk);
          end
          foreach (tags[i]) begin
            u_axi.read_wait(tags[i]);
            u_axi.read_release(tags[i]);
          end
        end
        begin
          while ($realtime < full_start) @(posedge core_clk);
          u_axi.window = 1;
          while ($realtime < full_end) @(posedge core_clk);
          u_axi.window = 0;
          host_stop = 1;
        end
      join

      settle(400);
      if (u_axi.window_beats == 0) fail("no beats in the sustained window");
      $display("sustained window %0.1f to %0.1f ns: %0d beats, %0d bursts", full_start, full_end, u_axi.window_beats, host_bursts);
      check_gates_closed("before the idle window");
      idle_start = $realtime;
      #4000ns;
      idle_end = $realtime;
      check_all("workload");
      $display("FIGURE host_beat_gaps %0d", u_axi.window_gaps);
      $display("FIGURE full_start_ns %0d", longint'(full_start));
      $display("FIGURE full_end_ns %0d", longint'(full_end));
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'(idle_end));
      if (u_axi.window_gaps != 0) fail($sformatf("%0d cycles without a beat in the sustained window", u_axi.window_gaps));
    endtask

    // Decision latency with the group asleep, and the host's first beat
    task run_latency();
      localparam bit [10:0] STD_HIT = 11'h5A5;
      localparam bit [28:0] EXT_HIT = 29'h0F0F_1234;
      int worst_decision;
      int worst_first_beat;
      int samples;
      int late;
      int phases[int];
      worst_decision = 0;
      worst_first_beat = 0;
      samples = 0;
      late = 0;

      // Each group has full standard and extended lists that match in their last element, which
      // selects a buffer marked new, and full lists that match nothing and go to FIFO 0 of size 0.
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        bit [31:0] std_list[$];
        bit [63:0] ext_list[$];
        cfg = default_config(c);
        cfg.std_base = 5;
        cfg.ext_base = 11;
        cfg.f0_size = 0;
        cfg.policy = 6'b00_0000;
        cfg.std_size = (c % 4 == 0 || c % 4 == 2) ? 128 : 0;
        cfg.ext_size = (c % 4 == 1 || c % 4 == 3) ? 64 : 0;
        cfg.irq_enable = 0;
        configure_channel(c, cfg);
        for (int k = 0; k < 128; k++) std_list.push_back(std_element(2'd1, 3'd1, STD_HIT + 11'(k + 1), STD_HIT - 11'(k + 1)));
        for (int k = 0; k < 64; k++) ext_list.push_back(ext_element(2'd1, 3'd1, EXT_HIT + 29'(k + 1), EXT_HIT - 29'(k + 1)));
        if (c % 4 == 0) std_list[127] = std_element(2'd3, 3'd4, STD_HIT, 11'd3);
        if (c % 4 == 3) ext_list[63] = ext_element(2'd3, 3'd4, EXT_HIT, 29'd5);
        if (c % 4 == 0 || c % 4 == 2) ext_list.delete();
        else std_list.delete();
        program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);
      end

      // mark the two buffers new
      for (int g = 0; g < 4; g++) begin
        send(new_frame(4 * g, 0, 29'(STD_HIT), 0, 0, 4'd8));
        send(new_frame(4 * g + 3, 1, EXT_HIT, 0, 0, 4'd8));
      end
      settle();
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        cfg = channel_config[c];
        cfg.irq_enable = (c % 4 == 0 || c % 4 == 3) ? 11'h200 : 11'h008;
        configure_channel(c, cfg);
      end
      check_irq();

      // one header per group at a time, each group asleep before it. From round 24 on the frames
      // end badly after their header, which must neither delay nor undo the drop's status bit.
      for (int round = 0; round < 36; round++) begin
        int k;
        canrx_frame f[4];
        k = round % 4;
        core_cycles(300);
        check_gates_closed($sformatf("latency round %0d", round));
        for (int g = 0; g < 4; g++) begin
          int c;
          c = 4 * g + k;
          // long frames, so that a status bit set at the end of the frame cannot pass for the decision
          f[g] = new_frame(c, k % 2, (k % 2) ? EXT_HIT : 29'(STD_HIT), 1, 0, 4'd15);
          if (round >= 24)
            case ((round + g) % 3)
              0: f[g].abort_at = 1 + (3 * round + g) % 18;
              1: f[g].early_last_at = 1 + (5 * round + g) % 17;
              default: begin
                f[g].extra_words = 1 + g;
                for (int j = 0; j < f[g].extra_words; j++) f[g].extra_data.push_back($urandom());
              end
            endcase
          irq_rise[c] = 0;
        end
        fork
          begin
            #($urandom_range(0, 12499) * 1ps);
            send(f[0]);
          end
          begin
            #($urandom_range(0, 12499) * 1ps);
            send(f[1]);
          end
          begin
            #($urandom_range(0, 12499) * 1ps);
            send(f[2]);
          end
          begin
            #($urandom_range(0, 12499) * 1ps);
            send(f[3]);
          end
        join
        core_cycles(300);
        for (int g = 0; g < 4; g++) begin
          int c;
          longint header_edge;
          longint rise_ps;
          int cycles;
          c = 4 * g + k;
          if (f[g].taken == 0) begin
            fail($sformatf("latency: channel %0d took no header", c));
            continue;
          end
          if (irq_rise[c] == 0 || irq_rise[c] < f[g].taken_time[0]) begin
            fail($sformatf("latency: irq[%0d] did not rise for the header taken at %0.3f ns", c, f[g].taken_time[0]));
            continue;
          end
          header_edge = core_edge_after(f[g].taken_time[0]);
          rise_ps = longint'(irq_rise[c] * 1000.0);
          if ((rise_ps - header_edge) % period_ps != 0)
            fail($sformatf("latency: irq[%0d] rose off a core_clk edge (%0d ps, header edge %0d ps, first edge %0d ps)", c, rise_ps, header_edge, core_first_edge_ps));
          cycles = int'((rise_ps - header_edge) / period_ps) - 3;
          phases[int'((longint'(f[g].taken_time[0] * 1000.0) - core_first_edge_ps) % period_ps) / 100] = 1;
          samples++;
          if (cycles > worst_decision) worst_decision = cycles;
          if (cycles > 24) begin
            late++;
            if (late <= 4)
              $display("latency: channel %0d header at %0.3f ns, irq at %0.3f ns, decided after %0d cycles", c,
                       f[g].taken_time[0], irq_rise[c], cycles);
          end
        end
        settle(50);
        for (int g = 0; g < 4; g++) begin
          int c;
          c = 4 * g + k;
          register_check(channel_register(c, CSR_IRQ_STATUS), "after a dropped header");
          register_write(channel_register(c, CSR_IRQ_STATUS), IRQ_MASK);
        end
      end
      $display("latency: %0d headers over %0d of %0d phase bins of 100 ps", samples, phases.num(), (period_ps + 99) / 100);

      // headers of all four channels at one can_clk edge are walked round-robin, after the channel taken last
      for (int batch = 0; batch < 4; batch++) begin
        canrx_frame alone[4];
        core_cycles(300);
        for (int g = 0; g < 4; g++) begin
          alone[g] = new_frame(4 * g + batch, batch % 2, (batch % 2) ? EXT_HIT : 29'(STD_HIT), 1, 0, 4'd15);
          send(alone[g]);
        end
        settle(50);
        for (int g = 0; g < 4; g++) register_write(channel_register(4 * g + batch, CSR_IRQ_STATUS), IRQ_MASK);
        core_cycles(50);
        for (int c = 0; c < 16; c++) irq_rise[c] = 0;
        for (int c = 0; c < 16; c++) send(new_frame(c, c % 2, (c % 2) ? EXT_HIT : 29'(STD_HIT), 1, 0, 4'd15));
        settle(300);
        for (int g = 0; g < 4; g++) begin
          for (int step = 1; step < 4; step++) begin
            int earlier;
            int later;
            earlier = 4 * g + (batch + step) % 4;
            later = 4 * g + (batch + step + 1) % 4;
            if (irq_rise[earlier] == 0 || irq_rise[later] == 0 || irq_rise[later] <= irq_rise[earlier])
              fail($sformatf("round-robin after channel %0d: irq[%0d] at %0.3f ns, irq[%0d] at %0.3f ns", 4 * g + batch,
                             earlier, irq_rise[earlier], later, irq_rise[later]));
          end
          for (int k = 0; k < 4; k++) begin
            register_check(channel_register(4 * g + k, CSR_IRQ_STATUS), "after headers at one edge");
            register_write(channel_register(4 * g + k, CSR_IRQ_STATUS), IRQ_MASK);
          end
        end
      end

      work_keeps_gate_open();

      // first beat of an uncontended read, every bank
      for (int n = 0; n < 16; n++) begin
        int tag;
        int cycles;
        core_cycles(60);
        u_axi.read_start(ram_address(n * 9 + 3 * (n / 8)), (n % 3 == 0) ? 3 : 0, 4, 1, 4'(n), 1, tag);
        u_axi.read_wait(tag);
        cycles = int'((longint'(u_axi.first_beat_time[tag] * 1000.0) - longint'(u_axi.ar_time[tag] * 1000.0)) / period_ps);
        if (cycles > worst_first_beat) worst_first_beat = cycles;
        if (cycles > 6) fail($sformatf("first beat %0d cycles after AR (read %0d)", cycles, n));
        if (cycles < 1) fail($sformatf("first beat %0d cycles after AR (read %0d)", cycles, n));
        u_axi.read_release(tag);
      end

      settle();
      check_all("latency");
      $display("FIGURE filter_decision_cycles %0d", worst_decision);
      $display("FIGURE host_first_beat_cycles %0d", worst_first_beat);
      if (late > 0) fail($sformatf("latency: %0d of %0d headers decided after more than 24 cycles, worst %0d", late, samples, worst_decision));
    endtask

    // Two short frames on every link at once, each header walking 16 rows to a drop at its decision.
    // The group's work outlasts the link words by far, so only its busy output keeps its gate open
    // at the end. No port moves until every irq pin has risen, since any access would open the gate.
    task work_keeps_gate_open();
      localparam bit [10:0] HIT = 11'h2D6;
      localparam bit [10:0] MISS = 11'h6D6;
      canrx_frame first[16];
      int worst;
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        bit [31:0] std_list[$];
        bit [63:0] ext_list[$];
        cfg = channel_config[c];
        cfg.std_base = 5;
        cfg.std_size = 128;
        cfg.ext_size = 0;
        cfg.policy = 6'b00_0000;
        cfg.f0_size = 0;
        cfg.buffer_enable = 0;
        cfg.irq_enable = 11'h200;
        configure_channel(c, cfg);
        for (int k = 0; k < 127; k++) std_list.push_back(std_element(2'd1, 3'd1, HIT + 11'(k + 1), HIT - 11'(k + 1)));
        std_list.push_back(std_element(2'd3, 3'd4, HIT, 11'd6));
        program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);
      end
      check_irq();
      core_cycles(300);
      check_gates_closed("before two short frames on every link");

      // the first frame misses every element and is lost to FIFO 0 (bit 3, masked), the second
      // matches the last element and is lost to the disabled buffers (bit 9, enabled)
      for (int c = 0; c < 16; c++) irq_rise[c] = 0;
      for (int c = 0; c < 16; c++) begin
        first[c] = new_frame(c, 0, 29'(MISS), 0, 0, 4'd0);
        send(first[c]);
        send(new_frame(c, 0, 29'(HIT), 0, 0, 4'd0));
      end
      while (!links_idle()) @(posedge core_clk);
      core_cycles(2000);
      worst = 0;
      for (int g = 0; g < 4; g++) begin
        longint header_edge;
        header_edge = core_edge_after(first[4 * g].taken_time[0]);
        for (int c = 4 * g; c < 4 * g + 4; c++) begin
          int cycles;
          if (irq_rise[c] == 0) begin
            fail($sformatf("irq[%0d] did not rise within 2000 cycles with every port quiet after its frames", c));
            continue;
          end
          cycles = int'((longint'(irq_rise[c] * 1000.0) - header_edge) / period_ps);
          if (cycles > worst) worst = cycles;
        end
      end
      $display("two short frames per link: the last irq pin of a group rose %0d cycles after its first header", worst);
      settle(50);
      check_irq();
    endtask

    // Acceptance filter: every type and action, list ends and wrap, policy and remote rejection
    task run_filters();
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        cfg = default_config(c);
        cfg.f0_size = 9;
        cfg.f0_overwrite = c % 2;
        cfg.f1_base = 25 * c + 9;
        cfg.f1_size = 8;
        cfg.f1_overwrite = !(c % 2);
        cfg.buffer_base = 25 * c + 17;
        cfg.std_base = $urandom_range(0, 15);
        cfg.ext_base = $urandom_range(0, 15);
        cfg.std_size = $urandom_range(1, 40);
        cfg.ext_size = $urandom_range(1, 20);
        cfg.policy = 6'($urandom());
        cfg.irq_enable = 11'($urandom());
        case (c)
          0: begin
            cfg.std_size = 0;
            cfg.ext_size = 0;
          end
          1: begin
            cfg.std_size = 128;
            cfg.ext_size = 64;
          end
          2: begin
            cfg.std_size = 1;
            cfg.ext_size = 1;
          end
          3: begin
            cfg.std_base = 15;
            cfg.std_size = 9;
            cfg.ext_base = 14;
            cfg.ext_size = 7;
          end
          4: begin
            cfg.std_size = 200;
            cfg.ext_size = 100;
          end
          10: cfg.policy = 6'b01_0000 | cfg.policy[3:0];
          11: cfg.policy = 6'b10_0000 | cfg.policy[3:0];
          default: ;
        endcase
        configure_channel(c, cfg);
        random_lists(c, cfg.std_size > 128 ? 128 : cfg.std_size, cfg.ext_size > 64 ? 64 : cfg.ext_size);
      end

      // two rounds of frames at full speed, the lists renewed in between
      for (int round = 0; round < 2; round++) begin
        for (int n = 0; n < 14; n++)
          for (int c = 0; c < 16; c++) begin
            canrx_frame f;
            f = random_frame(c, 12);
            if ((c == 10 || c == 11) && n % 3 == 0) begin
              f.header0[29] = 1;
              f.header1[5] = 0;
            end
            send(f);
          end
        settle();
        check_all($sformatf("filters round %0d", round));
        drain_all();
        if (round == 0) begin
          check_gates_closed("before renewing the lists");
          for (int c = 0; c < 16; c++) random_lists(c, channel_config[c].std_size > 128 ? 128 : channel_config[c].std_size,
                                                    channel_config[c].ext_size > 64 ? 64 : channel_config[c].ext_size);
        end
      end
      check_all("filters after draining");

      filter_idle_load();
      filter_partial_writes();
      filter_write_during_walk();
      filter_list_edges();
    endtask

    // Every channel, eight rounds: each global policy for an empty list and for a walk without a
    // match, and a match in the last element of a list whose last row is partly or wholly used
    // (lanes 4 to 7 for standard lists), with the element after it left out of the list
    task filter_list_edges();
      int std_sizes[4] = '{5, 14, 47, 128};
      int ext_sizes[4] = '{4, 7, 26, 61};
      for (int round = 0; round < 8; round++) begin
        for (int c = 0; c < 16; c++) begin
          channel_config_t cfg;
          bit [31:0] std_list[$];
          bit [63:0] ext_list[$];
          bit std_walks;
          int size;
          cfg = channel_config[c];
          std_walks = round >= 4;
          cfg.std_base = $urandom_range(0, 15);
          cfg.ext_base = $urandom_range(0, 15);
          cfg.std_size = std_walks ? std_sizes[(round + c) % 4] : 0;
          cfg.ext_size = std_walks ? 0 : ext_sizes[(round + c) % 4];
          cfg.policy = {2'($urandom()), 2'((round + 1) % 4), 2'(round % 4)};
          // the layout moves by one element a round, so the low base bits of every FIFO take both values
          cfg.f0_base = 25 * c + round;
          cfg.f0_size = 8;
          cfg.f0_overwrite = 0;
          cfg.f1_base = 25 * c + 8 + round;
          cfg.f1_size = 8;
          cfg.f1_overwrite = 0;
          cfg.buffer_base = 25 * c + 16 + round;
          cfg.buffer_enable = 1;
          configure_channel(c, cfg);
          size = std_walks ? cfg.std_size : cfg.ext_size;
          for (int k = 0; k <= size && k < (std_walks ? 128 : 64); k++) begin
            bit [2:0] action;
            bit [28:0] identifier;
            action = 3'(1 + (k + round + c) % 2);
            identifier = (k == size - 1) ? list_edge_identifier(c, !std_walks, 0) :
                         (k == size) ? list_edge_identifier(c, !std_walks, 1) :
                         std_walks ? 29'(11'h400 + 11'(k)) : 29'h0600_0000 + 29'(k);
            if (std_walks) std_list.push_back(std_element(2'd1, action, 11'(identifier), 11'(identifier)));
            else ext_list.push_back(ext_element(2'd1, action, identifier, identifier));
          end
          program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);

          // the model must see the intended case, or the round would test nothing
          begin
            decision_t last_hit;
            decision_t after_hit;
            last_hit = model.decide(c, list_edge_header(c, !std_walks, 0));
            after_hit = model.decide(c, list_edge_header(c, !std_walks, 1));
            if (last_hit.no_match || last_hit.index != size - 1 || !after_hit.no_match)
              fail($sformatf("list edge round %0d channel %0d: the model matches index %0d (no match %0d) and %0d after it",
                             round, c, last_hit.index, last_hit.no_match, !after_hit.no_match));
          end
        end

        // the last element, the one after it, an identifier no element takes, and a remote frame
        for (int c = 0; c < 16; c++)
          for (int ide = 0; ide < 2; ide++) begin
            for (int which = 0; which < 3; which++)
              send(new_frame(c, ide, list_edge_identifier(c, ide, which), 0, 0, 4'(which + 2 * ide)));
            send(new_frame(c, ide, list_edge_identifier(c, ide, 0), 0, 1, 4'd3));
          end
        settle();
        check_all($sformatf("list edges and global policies, round %0d", round));
        drain_all();
      end
    endtask

    // Identifiers of the list edge rounds: 0 the last element, 1 the element after it, 2 none
    function bit [28:0] list_edge_identifier(int c, bit ide, int which);
      if (ide) return 29'h1A00_0000 + 29'(which << 8) + 29'(c);
      return 29'(11'h7A0 + 11'(which << 4) + 11'(c));
    endfunction

    function bit [31:0] list_edge_header(int c, bit ide, int which);
      bit [28:0] identifier;
      identifier = list_edge_identifier(c, ide, which);
      return {1'b0, ide, 1'b0, ide ? identifier : {identifier[10:0], 18'h0}};
    endfunction

    // A list loaded into a sleeping group takes effect for the next frame
    task filter_idle_load();
      bit [31:0] std_list[$];
      bit [63:0] ext_list[$];
      channel_config_t cfg;
      int c;
      c = 9;
      cfg = channel_config[c];
      cfg.std_base = 3;
      cfg.std_size = 2;
      cfg.ext_base = 7;
      cfg.ext_size = 3;
      cfg.policy = 6'b1010;
      configure_channel(c, cfg);
      core_cycles(200);
      check_gates_closed("before loading a list into a sleeping group");
      std_list.push_back(std_element(2'd1, 3'd2, 11'h3A1, 11'h3A2));
      std_list.push_back(std_element(2'd0, 3'd1, 11'h3B0, 11'h3BF));
      ext_list.push_back(ext_element(2'd2, 3'd3, 29'h1111_0000, 29'h1FFF_FF00));
      ext_list.push_back(ext_element(2'd1, 3'd2, 29'h1111_00AA, 29'h0222_0000));
      ext_list.push_back(ext_element(2'd0, 3'd1, 29'h1111_0100, 29'h1111_0180));
      program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);
      send(new_frame(c, 0, 29'h3A2, 0, 0, 4'd2));
      send(new_frame(c, 0, 29'h3B5, 0, 0, 4'd8));
      send(new_frame(c, 1, 29'h0222_0000, 1, 0, 4'd9));
      send(new_frame(c, 1, 29'h1111_0155, 0, 0, 4'd1));
      send(new_frame(c, 1, 29'h1111_0055, 0, 0, 4'd1));
      send(new_frame(c, 1, 29'h1111_0200, 0, 0, 4'd1));
      settle();
      check_all("list loaded while asleep");
      drain_all();
    endtask

    // Partial strobes merge into a row and leave its other elements intact
    task filter_partial_writes();
      bit [31:0] std_list[$];
      bit [63:0] ext_list[$];
      channel_config_t cfg;
      int c;
      int row;
      bit [127:0] value;
      bit [127:0] data[$];
      bit [15:0] strobes[$];
      int tags[$];
      c = 5;
      cfg = channel_config[c];
      cfg.std_base = 2;
      cfg.std_size = 8;
      cfg.ext_base = 9;
      cfg.ext_size = 4;
      cfg.policy = 6'b1111;
      configure_channel(c, cfg);
      for (int i = 0; i < 8; i++) std_list.push_back(std_element(2'd1, 3'(1 + i % 2), 11'h200 + 11'(i), 11'h210 + 11'(i)));
      for (int i = 0; i < 4; i++) ext_list.push_back(ext_element(2'd1, 3'(1 + i % 2), 29'h0300_0000 + 29'(i), 29'h0310_0000 + 29'(i)));
      program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);

      // element 3 alone (bytes 12 to 15 of half 0), one byte of element 6, element 2 of the ext row
      row = (c % 4) * 16 + 2;
      value = '0;
      value[127:96] = std_element(2'd1, 3'd2, 11'h2F3, 11'h2F4);
      filter_write(c / 4, row, 0, value, 16'hF000);
      value = {4{32'hA5A5_5A5A}};
      value[71:64] = 8'h00;
      filter_write(c / 4, row, 1, value, 16'h0100);
      row = (c % 4) * 16 + 9;
      value = '0;
      value[63:0] = ext_element(2'd0, 3'd1, 29'h0320_0000, 29'h0320_00FF);
      filter_write(c / 4, row, 1, value, 16'h00FF);

      // two writes to one row, in AW order
      value = '0;
      value[31:0] = std_element(2'd1, 3'd3, 11'h2E0, 11'h2E0);
      data.push_back(value);
      strobes.push_back(16'h000F);
      begin
        int tag;
        u_axi.write_start(filter_address(c / 4, (c % 4) * 16 + 2, 0), 0, 4, 1, 4'd3, data, strobes, tag);
        tags.push_back(tag);
        data[0][31:0] = std_element(2'd1, 3'd1, 11'h2E1, 11'h2E1);
        u_axi.write_start(filter_address(c / 4, (c % 4) * 16 + 2, 0), 0, 4, 1, 4'd4, data, strobes, tag);
        tags.push_back(tag);
        foreach (tags[i]) begin
          u_axi.write_wait(tags[i]);
          if (u_axi.write_resp[tags[i]] != 0) fail("filter write in a pair answered with an error");
        end
        model.filter_write(c / 4, (c % 4) * 16 + 2, 0, {96'h0, std_element(2'd1, 3'd1, 11'h2E1, 11'h2E1)}, 16'h000F);
      end

      for (int i = 0; i < 8; i++) begin
        send(new_frame(c, 0, 29'(11'h200 + 11'(i)), 0, 0, 4'(i)));
        send(new_frame(c, 0, 29'(11'h210 + 11'(i)), 0, 0, 4'(i)));
      end
      send(new_frame(c, 0, 29'h2F3, 0, 0, 4'd1));
      send(new_frame(c, 0, 29'h2F4, 0, 0, 4'd1));
      send(new_frame(c, 0, 29'h2E0, 0, 0, 4'd1));
      send(new_frame(c, 0, 29'h2E1, 0, 0, 4'd1));
      settle();
      check_all("partial strobes, standard");
      drain_all();
      for (int i = 0; i < 4; i++) begin
        send(new_frame(c, 1, 29'h0300_0000 + 29'(i), 0, 0, 4'(i)));
        send(new_frame(c, 1, 29'h0310_0000 + 29'(i), 0, 0, 4'(i)));
      end
      send(new_frame(c, 1, 29'h0320_0080, 0, 0, 4'd3));
      settle();
      check_all("partial strobes, extended");
      drain_all();
    endtask

    // Host writes to the filter RAM while a walk of 16 rows is under way
    task filter_write_during_walk();
      localparam bit [10:0] HIT = 11'h4C4;
      bit [31:0] std_list[$];
      bit [31:0] other_list[$];
      bit [63:0] no_ext[$];
      channel_config_t cfg;
      int c;
      int other;
      c = 8;
      other = 9;
      cfg = channel_config[c];
      cfg.std_base = 0;
      cfg.std_size = 128;
      cfg.ext_size = 0;
      cfg.f0_base = 200;
      cfg.f0_size = 25;
      cfg.f0_overwrite = 0;
      cfg.f1_size = 0;
      cfg.buffer_enable = 0;
      cfg.policy = 6'b1111;
      configure_channel(c, cfg, 1);
      cfg = channel_config[other];
      cfg.std_base = 0;
      cfg.std_size = 16;
      cfg.ext_size = 0;
      cfg.policy = 6'b1111;
      configure_channel(other, cfg);
      for (int k = 0; k < 128; k++) std_list.push_back(std_element(2'd1, 3'd2, HIT + 11'(k + 1), HIT - 11'(k + 1)));
      std_list[127] = std_element(2'd1, 3'd1, HIT, HIT);
      program_lists(c, std_list, 0, no_ext, 0);

      for (int k = 0; k < 36; k++) begin
        canrx_frame f;
        bit [127:0] data[$];
        bit [15:0] strobes[$];
        bit [1:0] resp;
        int tag;
        int waited;
        data.delete();
        strobes.delete();
        f = new_frame(c, 0, 29'(HIT), 0, 0, 4'(k % 9));
        send(f);
        waited = 0;
        while (f.taken == 0 && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        core_cycles(k % 28);

        // the walked channel's last row again, unchanged, then the next channel's first row anew
        other_list.delete();
        for (int i = 0; i < 8; i++)
          other_list.push_back(std_element(2'd1, 3'(1 + (i + k) % 2), 11'h500 + 11'(i + 8 * (k % 2)), 11'h520 + 11'(i)));
        data.push_back(model.filter_row[2][15][127:0]);
        data.push_back(model.filter_row[2][15][255:128]);
        data.push_back({other_list[3], other_list[2], other_list[1], other_list[0]});
        data.push_back({other_list[7], other_list[6], other_list[5], other_list[4]});
        for (int i = 0; i < 4; i++) strobes.push_back(16'hFFFF);
        u_axi.write(filter_address(2, 15, 0), 3, data, strobes, resp);
        if (resp != 0) fail("filter write during a walk answered with an error");
        model.filter_write(2, 16, 0, data[2], 16'hFFFF);
        model.filter_write(2, 16, 1, data[3], 16'hFFFF);
        if (k % 12 == 11) begin
          settle();
          check_all($sformatf("filter writes during walks, step %0d", k));
          drain_all();
        end
      end
      for (int i = 0; i < 8; i++) send(new_frame(other, 0, 29'(11'h500 + 11'(i + 8)), 0, 0, 4'd1));
      for (int i = 0; i < 8; i++) send(new_frame(other, 0, 29'(11'h520 + 11'(i)), 0, 0, 4'd1));
      settle();
      check_all("list written during walks");
      drain_all();
    endtask

    // FIFO and buffer access
    function bit [7:0] fifo_csr(int c, int f, int k);
      return 8'h80 + 8'((c % 4) * 8 + f * 4 + k);
    endfunction

    task read_element(input int element, output bit [127:0] words[5]);
      bit [127:0] data[$];
      bit [1:0] resp[$];
      int first;
      int split;
      first = element * 5;
      split = 5;
      if (first / 256 != (first + 4) / 256) split = 256 - first % 256;
      u_axi.read(ram_address(first), split - 1, data, resp);
      if (split < 5) begin
        bit [127:0] more[$];
        bit [1:0] more_resp[$];
        u_axi.read(ram_address(first + split), 4 - split, more, more_resp);
        data = {data, more};
        resp = {resp, more_resp};
      end
      foreach (words[w]) words[w] = 0;
      if (data.size() != 5) begin
        fail($sformatf("element %0d read returned %0d beats", element, data.size()));
        return;
      end
      foreach (words[w]) begin
        words[w] = data[w];
        if (resp[w] != 0) fail($sformatf("element %0d word %0d resp %0d", element, w, resp[w]));
      end
    endtask

    task check_element(int element, string where);
      bit [127:0] words[5];
      bit [127:0] expected;
      read_element(element, words);
      if (!model.known[element * 5]) fail($sformatf("%s: element %0d has no known contents (bench)", where, element));
      for (int w = 0; w < 5; w++)
        if (!model.check_word(element * 5 + w, words[w], expected))
          fail($sformatf("%s: element %0d word %0d read %032h, expected %032h", where, element, w, words[w], expected));
    endtask

    task fifo_ack(int c, int f, bit [23:0] count);
      status_write(c / 4, fifo_csr(c, f, 3), 32'(count));
    endtask

    task check_fifo(int c, int f, string where);
      for (int k = 0; k < 3; k++) status_check(c / 4, fifo_csr(c, f, k), $sformatf("%s ch %0d FIFO %0d", where, c, f));
    endtask

    function canrx_frame frame_to(int c, bit ide, bit [28:0] identifier, int bytes);
      bit fdf;
      bit [3:0] dlc;
      fdf = bytes > 8;
      dlc = 0;
      while (data_bytes(fdf, 0, dlc) < bytes && dlc < 15) dlc++;
      return new_frame(c, ide, identifier, fdf, 0, dlc);
    endfunction

    // Receive FIFOs and dedicated buffers
    task run_fifos();
      bit [31:0] value;
      bit [23:0] count;

      // every channel: FIFO 0 takes standard frames, FIFO 1 extended ones, buffer b takes 0x300+b
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        bit [31:0] std_list[$];
        bit [63:0] ext_list[$];
        cfg = default_config(c);
        cfg.f0_size = 4;
        cfg.f0_watermark = 2;
        cfg.f1_base = 25 * c + 4;
        cfg.f1_size = 4;
        cfg.f1_watermark = 3;
        cfg.buffer_base = 25 * c + 8;
        cfg.std_base = 0;
        cfg.std_size = 9;
        cfg.ext_base = 4;
        cfg.ext_size = 1;
        cfg.policy = 6'b1010;
        cfg.irq_enable = 11'($urandom());
        for (int b = 0; b < 8; b++) std_list.push_back(std_element(2'($urandom()), 3'd4, 11'h300 + 11'(b), {8'($urandom()), 3'(b)}));
        std_list.push_back(std_element(2'd0, 3'd1, 11'h000, 11'h2FF));
        ext_list.push_back(ext_element(2'd0, 3'd2, 29'h0, 29'h1FFF_FFFF));
        case (c)
          1: begin
            cfg.f0_size = 0;
            cfg.f1_size = 1;
          end
          2: begin
            cfg.f0_size = 2;
            cfg.f1_size = 2;
            cfg.f1_overwrite = 1;
          end
          5: cfg.buffer_enable = 0;
          default: ;
        endcase
        configure_channel(c, cfg);
        program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);
      end

      // blocking FIFO 0 and overwrite FIFO 1 of channel 0 past full
      channel_config[0].f1_overwrite = 1;
      configure_channel(0, channel_config[0]);
      for (int n = 0; n < 5; n++) send(frame_to(0, 0, 29'(n), 8));
      for (int n = 0; n < 6; n++) send(frame_to(0, 1, 29'(n), 12));
      // N of 0 and 1, N of 2, and frames for every buffer
      for (int n = 0; n < 3; n++) begin
        send(frame_to(1, 0, 29'(n), 4));
        send(frame_to(1, 1, 29'(n), 4));
        send(frame_to(2, 0, 29'(n), 4));
        send(frame_to(2, 1, 29'(n), 4));
      end
      for (int b = 0; b < 8; b++) begin
        send(frame_to(4, 0, 29'(11'h300 + 11'(b)), b * 8));
        send(frame_to(5, 0, 29'(11'h300 + 11'(b)), 8));
      end
      send(frame_to(4, 0, 29'h302, 8));
      settle();
      check_all("FIFOs filled");

      // acknowledges on the blocking FIFO: one, a stale one, one past the fill, then the rest
      count = model.channel[0].fifo[0].get_count;
      fifo_ack(0, 0, count);
      check_fifo(0, 0, "after one acknowledge");
      fifo_ack(0, 0, count);
      fifo_ack(0, 0, count + 24'd5);
      fifo_ack(0, 0, model.channel[0].fifo[0].get_count + 24'(model.channel[0].fifo[0].fill));
      fifo_ack(0, 0, 24'hFF_FFFF);
      check_fifo(0, 0, "after ignored acknowledges");
      fifo_ack(0, 0, count + 24'd2);
      check_fifo(0, 0, "after the last acknowledge");
      for (int n = 0; n < 3; n++) send(frame_to(0, 0, 29'(n + 10), 8));
      settle();
      check_all("blocking FIFO refilled");

      // overwrite FIFO: a late acknowledge with a stale count is ignored
      begin
        bit [31:0] previous;
        bit [31:0] after;
        bit [127:0] words[5];
        status_read(0, fifo_csr(0, 1, 2), previous);
        read_element(channel_config[0].f1_base + model.channel[0].fifo[1].get, words);
        for (int n = 0; n < 2; n++) send(frame_to(0, 1, 29'(n + 20), 12));
        settle();
        status_read(0, fifo_csr(0, 1, 2), after);
        if (after == previous) fail("overwrite FIFO: GET_COUNT did not move past the element read");
        fifo_ack(0, 1, previous[23:0]);
        check_fifo(0, 1, "after a stale acknowledge");
        fifo_ack(0, 1, after[23:0]);
        check_fifo(0, 1, "after a fresh acknowledge");
      end

      // rewriting F0_CFG empties the FIFO and restarts the counts
      for (int n = 0; n < 2; n++) send(frame_to(3, 0, 29'(n), 8));
      settle();
      check_fifo(3, 0, "before the rewrite");
      configure_channel(3, channel_config[3], 1);
      check_fifo(3, 0, "after the rewrite");
      for (int n = 0; n < 2; n++) send(frame_to(3, 0, 29'(n + 5), 8));
      settle();
      check_all("after a FIFO rewrite");

      // two buffers released and refilled, disabled buffers left as they were
      status_write(1, CSR_NEW_DATA, 32'h0000_0024);
      send(frame_to(4, 0, 29'h302, 16));
      send(frame_to(4, 0, 29'h305, 16));
      send(frame_to(4, 0, 29'h303, 16));
      channel_config[5].buffer_enable = 1;
      configure_channel(5, channel_config[5]);
      for (int b = 0; b < 8; b++) send(frame_to(5, 0, 29'(11'h300 + 11'(b)), 64));
      settle();
      status_write(1, CSR_NEW_DATA, 32'h0000_FF00);
      channel_config[5].buffer_enable = 0;
      configure_channel(5, channel_config[5]);
      for (int b = 0; b < 8; b++) send(frame_to(5, 0, 29'(11'h300 + 11'(b)), 64));
      settle();
      check_all("buffers");

      // a NEW_DATA clear strobed in byte 1 alone writes the whole lane, so it clears buffers of channel 4
      status_write_lane(1, CSR_NEW_DATA, 32'h0000_0003, 4'b0010);
      status_check(1, CSR_NEW_DATA, "after a clear with partial strobes");
      send(frame_to(4, 0, 29'h300, 24));
      send(frame_to(4, 0, 29'h301, 24));
      settle();
      check_all("buffers refilled after a clear with partial strobes");

      fifo_watermark_writes();
      buffer_flag_in_mid_frame();
      visible_slots_during_aborts();
      store_races();
      commit_then_read();
      commit_poll_early();
      buffer_back_to_back();
      overwrite_host_procedure();
      config_write_at_decision();
      drain_all();
      settle();
      check_all("fifos end");
    endtask

    // The watermark bit follows the rise of STATUS[17], also on a watermark write
    task fifo_watermark_writes();
      int c;
      c = 12;
      channel_config[c].f0_size = 6;
      channel_config[c].f0_watermark = 0;
      configure_channel(c, channel_config[c], 1);
      for (int n = 0; n < 3; n++) send(frame_to(c, 0, 29'(n), 4));
      settle();
      check_all("watermark disabled");
      register_write(channel_register(c, CSR_F0_WM), 2);
      check_irq();
      register_write(channel_register(c, CSR_F0_WM), 4);
      check_irq();
      register_write(channel_register(c, CSR_F0_WM), 3);
      check_fifo(c, 0, "watermark at the fill");
      check_irq();
      fifo_ack(c, 0, model.channel[c].fifo[0].get_count);
      send(frame_to(c, 0, 29'h7, 4));
      settle();
      check_all("watermark reached again");
      channel_config[c].f0_watermark = 3;
    endtask

    // The buffer flag is sampled at the decision, not at commit
    task buffer_flag_in_mid_frame();
      int c;
      canrx_frame f;
      int waited;
      c = 6;
      channel_config[c].irq_enable = 11'h200;
      configure_channel(c, channel_config[c]);
      send(frame_to(c, 0, 29'h302, 64));
      settle();
      check_all("buffer 2 marked new");

      // set at the decision, cleared in mid-frame: dropped
      f = frame_to(c, 0, 29'h302, 64);
      pace(f, $realtime, 400.0);
      f.not_before[0] = 0;
      send(f);
      while (f.taken == 0) @(posedge core_clk);
      core_cycles(150);
      if (f.taken >= f.link_words()) fail("bench: frame ended before the flag was cleared");
      model.apply_frame(f);
      status_write(1, CSR_NEW_DATA, 32'h0004_0000);
      settle();
      check_all("flag cleared in mid-frame");

      // clear at the decision, written to by the host in mid-frame: stored
      f = frame_to(c, 0, 29'h302, 64);
      pace(f, $realtime, 300.0);
      send(f);
      #600ns;
      status_write(1, CSR_NEW_DATA, 32'h0004_0000);
      settle();
      check_all("clear flag written in mid-frame");
    endtask

    // Visible elements stay whole while frames for the full FIFO abort after every word
    task visible_slots_during_aborts();
      int reader_errors;
      bit reading;
      channel_config[7].f0_overwrite = 1;
      configure_channel(7, channel_config[7], 1);
      configure_channel(9, channel_config[9], 1);
      for (int n = 0; n < 3; n++) begin
        send(frame_to(7, 0, 29'(n), 64));
        send(frame_to(9, 0, 29'(n), 64));
      end
      send(frame_to(10, 0, 29'h301, 64));
      settle();
      check_all("full FIFOs and a buffer marked new");

      reading = 1;
      fork
        begin
          int turn;
          turn = 0;
          while (reading) begin
            int elements[$];
            bit [23:0] counts[$];
            int ch;
            ch = (turn % 2) ? 9 : 7;
            model.fifo_elements(ch, 0, elements, counts);
            check_element(elements[0], $sformatf("get slot of channel %0d during aborts", ch));
            check_element(elements[2], $sformatf("newest element of channel %0d during aborts", ch));
            check_element(channel_config[10].buffer_base + 1, "buffer marked new during aborts");
            turn++;
          end
        end
        begin
          for (int a = 1; a < 19; a++) begin
            canrx_frame f;
            f = frame_to(7, 0, 29'(a), 64);
            f.abort_at = a;
            send(f);
            f = frame_to(9, 0, 29'(a), 64);
            f.abort_at = a;
            send(f);
            f = frame_to(10, 0, 29'h301, 64);
            f.abort_at = a;
            pace(f, $realtime, 12.5);
            if (a < 4) f.not_before[a] = $realtime + 200.0;
            send(f);
            while (!links_idle()) @(posedge core_clk);
          end
          core_cycles(100);
          begin
            canrx_frame f;
            f = frame_to(9, 0, 29'h55, 64);
            send(f);
            f = frame_to(10, 0, 29'h301, 64);
            send(f);
            while (!links_idle()) @(posedge core_clk);
          end
          core_cycles(200);
          reading = 0;
        end
      join
      settle();
      check_all("after aborts into full FIFOs");

      // the complete frame for the overwrite FIFO commits and drops the oldest
      send(frame_to(7, 0, 29'h56, 64));
      settle();
      check_all("overwrite commit after aborts");
    endtask

    // Store races: full at the decision but acknowledged before the commit, configuration
    // writes in mid-frame, and an acknowledge meeting a commit
    task store_races();
      int c;
      canrx_frame f;
      int ack_first;
      int commit_first;

      c = 8;
      for (int n = 0; n < 3; n++) send(frame_to(c, 0, 29'(n), 8));
      settle();
      check_all("blocking FIFO full before a decision");
      f = frame_to(c, 0, 29'h10, 64);
      pace(f, $realtime, 50.0);
      send(f);
      while (f.taken < 4) @(posedge core_clk);
      fifo_ack(c, 0, model.channel[c].fifo[0].get_count);
      settle();
      check_all("acknowledged between the decision and the commit");

      c = 11;
      send(frame_to(c, 0, 29'h1, 8));
      settle();
      f = frame_to(c, 0, 29'h2, 64);
      pace(f, $realtime, 50.0);
      send(f);
      while (f.taken < 5) @(posedge core_clk);
      begin
        int slot;
        bit lost;
        slot = model.target_element(c, model.decide(c, f.header0), lost);
        configure_channel(c, channel_config[c], 1);
        f.cancelled = 1;
        model.forget_element(slot);
      end
      settle();
      check_all("F0_CFG written in mid-frame");
      send(frame_to(c, 0, 29'h3, 16));
      settle();
      check_all("first frame after a cancelling F0_CFG write");

      c = 14;
      f = frame_to(c, 0, 29'h303, 64);
      pace(f, $realtime, 50.0);
      send(f);
      while (f.taken < 5) @(posedge core_clk);
      begin
        int slot;
        bit lost;
        slot = model.target_element(c, model.decide(c, f.header0), lost);
        register_write(channel_register(c, CSR_DBUF_CFG), {1'b1, 22'h0, 9'(channel_config[c].buffer_base)});
        f.cancelled = 1;
        model.forget_element(slot);
      end
      settle();
      check_all("DBUF_CFG written in mid-frame");

      // acknowledge swept over the cycles around a commit, either order but nothing else
      c = 15;
      ack_first = 0;
      commit_first = 0;
      for (int k = 0; k < 48; k++) begin
        bit [127:0] data[$];
        bit [15:0] strobes[$];
        bit [1:0] resp;
        bit [31:0] status;
        bit [23:0] count;
        while (model.channel[c].fifo[0].fill < 3) begin
          send(frame_to(c, 0, 29'(k), 4));
          settle(100);
        end
        count = model.channel[c].fifo[0].get_count;
        f = frame_to(c, 0, 29'(k + 64), 4);
        send(f);
        while (!f.complete()) @(posedge core_clk);
        core_cycles(k / 2);
        data.push_back(128'(count) << 96);
        strobes.push_back(16'hF000);
        u_axi.write(status_address(c / 4, fifo_csr(c, 0, 3)), 0, data, strobes, resp, 2);
        core_cycles(150);
        status_read(c / 4, fifo_csr(c, 0, 0), status);
        if (status[8:0] == 3) begin
          ack_first++;
          model.acknowledge(c, 0, count);
          apply_frames();
        end else if (status[8:0] == 2) begin
          commit_first++;
          apply_frames();
          model.acknowledge(c, 0, count);
        end else begin
          fail($sformatf("acknowledge meeting a commit left fill %0d", status[8:0]));
          apply_frames();
          configure_channel(c, channel_config[c], 1);
        end
        check_fifo(c, 0, "acknowledge meeting a commit");
      end
      $display("acknowledge against commit: %0d times first, %0d times second", ack_first, commit_first);
      if (ack_first == 0 || commit_first == 0) fail("the acknowledge sweep did not cross the commit");
      check_all("acknowledges against commits into a full FIFO");

      // with room in the FIFO, both orders leave one state
      while (model.channel[c].fifo[0].fill > 1) fifo_ack(c, 0, model.channel[c].fifo[0].get_count);
      if (model.channel[c].fifo[0].fill == 0) begin
        send(frame_to(c, 0, 29'h7F, 4));
        settle(100);
      end
      for (int k = 0; k < 24; k++) begin
        bit [23:0] count;
        count = model.channel[c].fifo[0].get_count;
        f = frame_to(c, 0, 29'(k + 128), 4);
        send(f);
        while (!f.complete()) @(posedge core_clk);
        core_cycles(k);
        fifo_ack(c, 0, count);
        settle(100);
        model.channel[c].irq_uncertain[IRQ_F0_WATERMARK] = 1;
        check_fifo(c, 0, "acknowledge meeting a commit with room");
      end

      // overwrite: an acknowledge of the second element meeting a commit that drops the first
      channel_config[c].f1_size = 3;
      channel_config[c].f1_overwrite = 1;
      configure_channel(c, channel_config[c], 1);
      for (int k = 0; k < 24; k++) begin
        bit [127:0] data[$];
        bit [15:0] strobes[$];
        bit [1:0] resp;
        bit [23:0] count;
        while (model.channel[c].fifo[1].fill < 2) begin
          send(frame_to(c, 1, 29'(k), 4));
          settle(100);
        end
        count = model.channel[c].fifo[1].get_count + 24'd1;
        f = frame_to(c, 1, 29'(k + 64), 4);
        send(f);
        while (!f.complete()) @(posedge core_clk);
        core_cycles(k);
        data.push_back(128'(count) << 96);
        strobes.push_back(16'hF000);
        u_axi.write(status_address(c / 4, fifo_csr(c, 1, 3)), 0, data, strobes, resp, 2);
        settle(100);
        model.acknowledge(c, 1, count);
        model.channel[c].irq_uncertain[IRQ_F0_LOST + 4] = 1;
        check_fifo(c, 1, "acknowledge of the second element meeting an overwrite commit");
      end

      // overwrite, full at the decision, both elements released before the commit
      f = frame_to(c, 1, 29'h99, 64);
      pace(f, $realtime, 50.0);
      send(f);
      while (f.taken < 4) @(posedge core_clk);
      fifo_ack(c, 1, model.channel[c].fifo[1].get_count + 24'd1);
      settle();
      check_all("overwrite FIFO released between the decision and the commit");
    endtask

    // A cfg_clk edge after which group p's next can_clk edge comes within 2.5 ns. It recurs every
    // 50 ns, so register writes and link words launched from it keep one phase to each other.
    task wait_launch_edge(int p);
      longint t_ps;
      longint since;
      do begin
        @(posedge cfg_clk);
        t_ps = longint'($realtime * 1000.0);
        since = (t_ps - longint'(can_phase_ps[p])) % 12500;
        if (since < 0) since += 12500;
      end while (since < 10000);
    endtask

    // An Fn_CFG write meets the decision of a frame for the FIFO it writes, or for the other FIFO.
    // The element that catches frame r lies in row r of a 16-row list, so the decision edge moves
    // by one core_clk edge a step while the write keeps its phase to the link. A write that takes
    // effect before the decision edge leaves the frame to be stored at slot 0 with count 0, and one
    // from the decision edge to the commit drops it without a status bit. A write of the other
    // FIFO changes nothing for the frame.
    int decision_frame_delay = 0;
    int decision_write_delay = 0;
    int decision_edge_row = 8;
    bit decision_stored;

    task config_write_at_decision();
      int channels[7] = '{0, 1, 2, 3, 5, 10, 15};
      int frame_fifos[7] = '{0, 1, 0, 1, 0, 1, 0};
      int written_fifos[7] = '{0, 1, 1, 0, 0, 1, 1};
      for (int i = 0; i < 7; i++) begin
        int c;
        int f;
        int w;
        int last_drop;
        string pattern;
        c = channels[i];
        f = frame_fifos[i];
        w = written_fifos[i];
        config_at_decision_setup(c);
        if (f != w) begin
          pattern = "";
          for (int r = decision_edge_row - 2; r <= decision_edge_row + 2; r++) begin
            config_at_decision_trial(c, f, w, r < 0 ? 0 : r > 15 ? 15 : r);
            pattern = {pattern, decision_stored ? "s" : "d"};
          end
          $display("F%0d_CFG writes against decisions for FIFO %0d of channel %0d: %s", w, f, c, pattern);
          continue;
        end

        // The write must fall inside the 16 decision edges. Otherwise the launch moves: the write a
        // cfg_clk cycle later, or the frame a can_clk cycle later.
        last_drop = -1;
        for (int tries = 0; tries < 6 && last_drop < 0; tries++) begin
          bit stored[16];
          pattern = "";
          for (int r = 0; r < 16; r++) begin
            config_at_decision_trial(c, f, w, r);
            stored[r] = decision_stored;
            pattern = {pattern, decision_stored ? "s" : "d"};
          end
          $display("F%0d_CFG writes against decisions for it, channel %0d, frame %0d and write %0d cycles on: %s", w, c,
                   decision_frame_delay, decision_write_delay, pattern);
          for (int r = 1; r < 16 && last_drop < 0; r++)
            if (stored[r] && !stored[r - 1]) last_drop = r - 1;
          if (last_drop < 0) begin
            if (stored[0]) decision_write_delay++;
            else decision_frame_delay++;
          end
        end
        if (last_drop < 0) begin
          fail($sformatf("channel %0d: no decision edge swept across the F%0d_CFG write", c, w));
          continue;
        end
        decision_edge_row = last_drop;

        // The last drop is the write at the decision edge itself. The edges on either side of it
        // once more.
        pattern = "";
        for (int n = 0; n < 6; n++) begin
          int r;
          r = last_drop - 1 + n % 3;
          if (r < 0) r = 0;
          config_at_decision_trial(c, f, w, r);
          pattern = {pattern, decision_stored ? "s" : "d"};
        end
        $display("F%0d_CFG writes against decisions %0d to %0d, channel %0d: %s", w, last_drop - 1, last_drop + 1, c, pattern);
      end
      check_all("Fn_CFG writes against decisions");
      drain_all();
    endtask

    task config_at_decision_setup(int c);
      channel_config_t cfg;
      bit [31:0] std_list[$];
      bit [63:0] ext_list[$];
      cfg = channel_config[c];
      cfg.std_base = 0;
      cfg.std_size = 128;
      cfg.ext_size = 0;
      cfg.policy = 6'b00_1010;
      cfg.f0_base = 25 * c;
      cfg.f0_size = 8;
      cfg.f0_overwrite = 0;
      cfg.f0_watermark = 0;
      cfg.f1_base = 25 * c + 8;
      cfg.f1_size = 8;
      cfg.f1_overwrite = 0;
      cfg.f1_watermark = 0;
      cfg.buffer_enable = 0;
      configure_channel(c, cfg, 1);
      for (int k = 0; k < 128; k++) std_list.push_back(std_element(2'd1, 3'(1 + k % 2), 11'h400 + 11'(k), 11'h400 + 11'(k)));
      program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);
      settle(50);
    endtask

    // One Fn_CFG write against one frame for FIFO f, caught by element 8r + f
    task config_at_decision_trial(int c, int f, int w, int r);
      canrx_frame frame;
      channel_config_t cfg;
      int slot_before;
      bit lost;
      bit [31:0] value;
      bit [31:0] data;
      bit [31:0] fill;
      int elements[$];
      bit [23:0] counts[$];
      cfg = channel_config[c];

      // A FIFO that holds an element before the write, so that its put slot and count differ
      // from the ones that the write restores
      if (f == w && model.channel[c].fifo[f].put == 0) begin
        send(new_frame(c, 0, 29'(11'h400 + 11'(f)), 0, 0, 4'd0));
        settle(40);
      end
      apply_frames();
      frame = new_frame(c, 0, 29'(11'h400 + 11'(8 * r + f)), 0, 0, 4'd8);
      slot_before = model.target_element(c, model.decide(c, frame.header0), lost);
      if (w == 0) value = {cfg.f0_overwrite, 6'h0, 9'(cfg.f0_size), 7'h0, 9'(cfg.f0_base)};
      else value = {cfg.f1_overwrite, 6'h0, 9'(cfg.f1_size), 7'h0, 9'(cfg.f1_base)};

      wait_launch_edge(c / 4);
      pace(frame, $realtime + 12.5 * decision_frame_delay, 40.0);
      send(frame);
      repeat (decision_write_delay) @(posedge cfg_clk);
      register_access(1, channel_register(c, w ? CSR_F1_CFG : CSR_F0_CFG), value, data);
      while (!frame.complete()) @(posedge core_clk);
      core_cycles(60);
      model.csr_write(c / 4, 8'((c % 4) * 16 + (w ? CSR_F1_CFG : CSR_F0_CFG)), value);

      // the outcome, then the FIFO and the element against it
      status_read(c / 4, fifo_csr(c, f, 0), fill);
      decision_stored = f != w || fill[8:0] == 1;
      if (!decision_stored) begin
        if (fill[8:0] != 0) fail($sformatf("channel %0d: FIFO %0d fill %0d after its F%0d_CFG write met a frame", c, f, fill[8:0], w));
        frame.cancelled = 1;
      end
      model.apply_frame(frame);
      if (!decision_stored && slot_before >= 0) model.forget_element(slot_before);
      check_fifo(c, f, $sformatf("F%0d_CFG write against decision row %0d", w, r));
      if (f != w) check_fifo(c, w, $sformatf("F%0d_CFG write against decision row %0d", w, r));
      if (decision_stored) begin
        model.fifo_elements(c, f, elements, counts);
        if (elements.size() > 0) begin
          check_element(elements[elements.size() - 1], $sformatf("frame caught in row %0d beside an F%0d_CFG write", r, w));
          if (f != w) fifo_ack(c, f, counts[counts.size() - 1]);
        end
      end
    endtask

    // After the host sees a commit, a read of the element returns it
    task commit_then_read();
      int c;
      c = 13;
      channel_config[c].f0_size = 4;
      configure_channel(c, channel_config[c], 1);
      for (int n = 0; n < 12; n++) begin
        canrx_frame f;
        bit [31:0] status;
        int polls;
        int elements[$];
        bit [23:0] counts[$];
        int word0;
        bit hammer;
        bit buffer_case;

        // the host keeps the bank of the element's word 0 busy, so the group's write waits there
        buffer_case = n % 3 == 2;
        if (buffer_case) word0 = 5 * (channel_config[c].buffer_base + 1);
        else word0 = 5 * (channel_config[c].f0_base + model.channel[c].fifo[0].put);
        f = frame_to(c, 0, buffer_case ? 29'h301 : 29'(n), 64);
        hammer = 1;
        fork
          begin
            int k;
            k = 1;
            while (hammer) begin
              int tag;
              if (u_axi.ar_queue.size() < 2) begin
                u_axi.read_start(ram_address((word0 + 8 * k) % 2048), 0, 4, 1, 4'd7, 0, tag);
                k++;
              end
              @(posedge core_clk);
            end
          end
          begin
            send(f);
            polls = 0;
            do begin
              if (buffer_case) status_read(c / 4, CSR_NEW_DATA, status);
              else status_read(c / 4, fifo_csr(c, 0, 0), status);
              polls++;
            end while (status[buffer_case ? 8 * (c % 4) + 1 : 0] == 0 && polls < 300);
            hammer = 0;
          end
        join
        if (status[buffer_case ? 8 * (c % 4) + 1 : 0] != 1) fail("commit poll: no commit seen");
        while (!links_idle()) @(posedge core_clk);
        apply_frames();
        if (buffer_case) begin
          check_element(channel_config[c].buffer_base + 1, "buffer read right after its flag was seen");
          status_write(c / 4, CSR_NEW_DATA, 32'h1 << (8 * (c % 4) + 1));
        end else begin
          model.fifo_elements(c, 0, elements, counts);
          check_element(elements[0], "element read right after its commit was seen");
          fifo_ack(c, 0, counts[0]);
        end
      end
      check_all("commit then read");
    endtask

    // The host polls for a commit and reads the new element's word 0 as early as it can, while its
    // own reads keep that bank busy. Every word 0 read whose AR moves after the poll that showed
    // the commit must return the committed word.
    task commit_poll_early();
      int c;
      int checked_reads;
      int earliest_cycles;
      c = 13;
      checked_reads = 0;
      earliest_cycles = 1000;
      channel_config[c].f0_size = 4;
      channel_config[c].f0_overwrite = 0;
      channel_config[c].f1_size = 4;
      channel_config[c].f1_overwrite = 1;
      configure_channel(c, channel_config[c], 1);
      for (int n = 0; n < 3; n++) send(frame_to(c, 1, 29'(n), 64));
      settle();
      status_write(c / 4, CSR_NEW_DATA, 32'h1 << (8 * (c % 4) + 1));
      check_all("before early commit polls");

      for (int n = 0; n < 18; n++) begin
        poll_read_t pending[$];
        realtime read_ar[$];
        bit [127:0] read_word[$];
        canrx_frame f;
        int variant;
        int word0;
        bit [7:0] poll_csr;
        bit [31:0] previous;
        bit seen;
        realtime seen_time;
        int after_seen;
        int step;
        int hammer;
        int waited;
        bit [127:0] expected;

        // variant 0 polls STATUS of a blocking FIFO, 1 GET_COUNT of a full overwrite FIFO, 2 NEW_DATA
        variant = n % 3;
        case (variant)
          0: begin
            word0 = 5 * (channel_config[c].f0_base + model.channel[c].fifo[0].put);
            poll_csr = fifo_csr(c, 0, 0);
            previous = 32'(model.channel[c].fifo[0].fill);
            f = frame_to(c, 0, 29'(n), 4 * (n % 17));
          end
          1: begin
            word0 = 5 * (channel_config[c].f1_base + model.channel[c].fifo[1].put);
            poll_csr = fifo_csr(c, 1, 2);
            previous = 32'(model.channel[c].fifo[1].get_count);
            f = frame_to(c, 1, 29'(n + 40), 64);
          end
          default: begin
            word0 = 5 * (channel_config[c].buffer_base + 1);
            poll_csr = CSR_NEW_DATA;
            previous = 0;
            f = frame_to(c, 0, 29'h301, 4 * (n % 17));
          end
        endcase

        seen = 0;
        seen_time = 0;
        after_seen = 0;
        step = 0;
        hammer = 1;
        waited = 0;
        send(f);
        while ((after_seen < 24 || pending.size() > 0) && waited < 4000) begin
          while (pending.size() > 0 && u_axi.read_done[pending[0].tag]) begin
            poll_read_t done;
            done = pending.pop_front();
            if (done.kind == 0 && !seen) begin
              bit [31:0] value;
              value = u_axi.read_data[done.tag][0][32 * poll_csr[1:0] +: 32];
              case (variant)
                0: seen = value[8:0] != previous[8:0];
                1: seen = value[23:0] != previous[23:0];
                default: seen = value[8 * (c % 4) + 1];
              endcase
              if (seen) seen_time = u_axi.first_beat_time[done.tag];
            end
            if (done.kind == 1) begin
              read_ar.push_back(u_axi.ar_time[done.tag]);
              read_word.push_back(u_axi.read_data[done.tag][0]);
            end
            u_axi.read_release(done.tag);
          end

          // status poll, word 0, then reads of other rows of word 0's bank
          if (after_seen < 24 && u_axi.ar_queue.size() < 2) begin
            poll_read_t issued;
            case (step % 5)
              0: begin
                u_axi.read_start(status_address(c / 4, poll_csr), 0, 2, 1, 4'd1, 1, issued.tag);
                issued.kind = 0;
              end
              1, 3: begin
                u_axi.read_start(ram_address(word0), 0, 4, 1, 4'd2, 1, issued.tag);
                issued.kind = 1;
              end
              default: begin
                u_axi.read_start(ram_address((word0 + 8 * hammer) % 2048), 0, 4, 1, 4'd3, 1, issued.tag);
                issued.kind = 2;
                hammer = hammer % 40 + 1;
              end
            endcase
            pending.push_back(issued);
            step++;
          end
          if (seen) after_seen++;
          @(posedge core_clk);
          waited++;
        end
        if (!seen) fail($sformatf("early poll %0d: no commit seen", n));
        while (!links_idle()) @(posedge core_clk);
        core_cycles(50);
        apply_frames();

        expected = model.ram[word0];
        if (!model.known[word0]) fail($sformatf("early poll %0d: word %0d not known (bench)", n, word0));
        foreach (read_ar[i])
          if (seen && read_ar[i] > seen_time) begin
            int cycles;
            cycles = int'((read_ar[i] - seen_time) / period_ns + 0.5);
            checked_reads++;
            if (cycles < earliest_cycles) earliest_cycles = cycles;
            if (read_word[i] != expected)
              fail($sformatf("early poll %0d: word 0 read %0d cycles after the commit was seen is %032h, committed %032h",
                             n, cycles, read_word[i], expected));
          end

        case (variant)
          0: fifo_ack(c, 0, model.channel[c].fifo[0].get_count);
          2: status_write(c / 4, CSR_NEW_DATA, 32'h1 << (8 * (c % 4) + 1));
          default: ;
        endcase
      end
      $display("early commit polls: %0d word 0 reads checked, the first AR %0d cycles after the poll's R beat",
               checked_reads, earliest_cycles);
      if (checked_reads < 18) fail("early commit polls: too few reads after a seen commit");
      check_all("early commit polls");
    endtask

    // Frames A and B back to back for one dedicated buffer, while the host holds the bank of A's
    // word 0. Long walks of channels 0 and 1 just ahead of A, and host filter writes, hold A's
    // decision back until B waits behind it, so that B is decided before A is committed. B must be
    // dropped with message lost and A kept whole.
    task buffer_back_to_back();
      localparam bit [10:0] FIRST_ID = 11'h3E0;
      localparam bit [10:0] SECOND_ID = 11'h3E1;
      bit [31:0] std_list[$];
      bit [31:0] miss_list[$];
      bit [63:0] ext_list[$];
      int c;
      int element;
      int commit_cycles[8];
      int decision_cycles[8];
      c = 2;
      channel_config[c].std_base = 0;
      channel_config[c].std_size = 128;
      channel_config[c].ext_size = 0;
      channel_config[c].buffer_enable = 1;
      configure_channel(c, channel_config[c]);

      // B matches in the first element, A only in the last, and both select buffer 3
      std_list.push_back(std_element(2'd3, 3'd4, SECOND_ID, 11'd3));
      for (int k = 1; k < 127; k++) std_list.push_back(std_element(2'd1, 3'd1, 11'h7C0, 11'h7C1));
      std_list.push_back(std_element(2'd3, 3'd4, FIRST_ID, 11'd3));
      program_lists(c, std_list, 0, ext_list, 0);
      element = channel_config[c].buffer_base + 3;

      // channels 0 and 1 walk 16 rows without a match and reject
      for (int k = 0; k < 128; k++) miss_list.push_back(std_element(2'd1, 3'd1, 11'h7C0, 11'h7C1));
      for (int q = 0; q < 2; q++) begin
        channel_config[q].std_base = 0;
        channel_config[q].std_size = 128;
        channel_config[q].ext_size = 0;
        channel_config[q].policy = 6'b1010;
        configure_channel(q, channel_config[q]);
        program_lists(q, miss_list, 0, ext_list, 0);
      end

      // each case twice, the interrupt showing A's commit and then B's drop
      for (int n = 0; n < 16; n++) begin
        canrx_frame first;
        canrx_frame second;
        bit hammer;
        longint header_edge;
        int shape;
        shape = n / 2;
        if (model.channel[c].new_data[3]) status_write(c / 4, CSR_NEW_DATA, 32'h1 << (8 * (c % 4) + 3));
        register_write(channel_register(c, CSR_IRQ_STATUS), IRQ_MASK);
        register_write(channel_register(c, CSR_IRQ_ENABLE), (n % 2) ? 32'h200 : 32'h100);
        core_cycles(100);
        first = frame_to(c, 0, 29'(FIRST_ID), (shape % 4) * 4);
        second = frame_to(c, 0, 29'(SECOND_ID), 4 * (shape % 5));
        if (shape % 4 == 3) second.abort_at = 1 + shape % 3;
        irq_rise[c] = 0;
        hammer = 1;
        fork
          begin
            int k;
            k = 1;
            while (hammer) begin
              int tag;
              if (u_axi.ar_queue.size() < 2) begin
                u_axi.read_start(ram_address((5 * element + 8 * k) % 2048), 0, 4, 1, 4'd5, 0, tag);
                k = k % 60 + 1;
              end
              @(posedge core_clk);
            end
          end
          begin
            // rows 8 to 15 of channel 1 rewritten as they are
            while (hammer && shape < 6) begin
              bit [127:0] data[$];
              bit [15:0] strobes[$];
              bit [1:0] resp;
              for (int r = 24; r < 32; r++) begin
                data.push_back(model.filter_row[0][r][127:0]);
                data.push_back(model.filter_row[0][r][255:128]);
                strobes.push_back(16'hFFFF);
                strobes.push_back(16'hFFFF);
              end
              u_axi.write(filter_address(0, 24, 0), 15, data, strobes, resp);
              if (resp != 0) fail("filter rewrite beside a walk answered with an error");
            end
          end
          begin
            realtime start;
            core_cycles(10);
            start = $realtime;
            if (shape < 4) begin
              send(frame_to(0, 0, 29'h555, 0));
              send(frame_to(1, 0, 29'h555, 0));
            end
            pace(first, start + 12.5, 0);
            send(first);
            send(second);
            while (!links_idle()) @(posedge core_clk);
            core_cycles(100);
            hammer = 0;
          end
        join
        while (!u_axi.idle()) @(posedge core_clk);
        apply_frames();
        if (irq_rise[c] == 0) begin
          fail($sformatf("buffer back to back %0d: irq[%0d] did not rise", n, c));
        end else begin
          header_edge = core_edge_after(first.taken_time[0]);
          if (n % 2) decision_cycles[shape] = int'((longint'(irq_rise[c] * 1000.0) - header_edge) / period_ps) - 3;
          else commit_cycles[shape] = int'((longint'(irq_rise[c] * 1000.0) - header_edge) / period_ps) - 3;
        end
        check_element(element, $sformatf("buffer back to back %0d", n));
        status_check(c / 4, CSR_NEW_DATA, $sformatf("buffer back to back %0d", n));
        register_check(channel_register(c, CSR_IRQ_STATUS), $sformatf("buffer back to back %0d", n));
      end
      // the engine takes B only once A is committed, which the two halves of each case show
      for (int k = 0; k < 8; k++) begin
        $display("buffer back to back, case %0d: A committed %0d cycles and B decided %0d cycles after A's header", k,
                 commit_cycles[k], decision_cycles[k]);
        if (decision_cycles[k] <= commit_cycles[k])
          fail($sformatf("buffer back to back, case %0d: B decided %0d cycles after A's header, A committed after %0d",
                         k, decision_cycles[k], commit_cycles[k]));
      end
      check_all("buffer back to back");
      drain_all();
    endtask

    // Host software reading an overwrite FIFO by the specified procedure while frames stream in
    task overwrite_host_procedure();
      int c;
      int frames;
      bit streaming;
      bit [23:0] kept_counts[$];
      bit [127:0] kept_words[$];
      int discarded;
      c = 3;
      frames = 48;
      channel_config[c].f0_size = 3;
      channel_config[c].f0_overwrite = 1;
      channel_config[c].f0_watermark = 0;
      configure_channel(c, channel_config[c], 1);
      for (int n = 0; n < frames; n++) send(frame_to(c, 0, 29'(n), (n % 5 == 0) ? 64 : (n % 3) * 4));
      streaming = 1;
      discarded = 0;
      fork
        begin
          while (streaming) begin
            bit [31:0] fill;
            bit [31:0] index;
            bit [31:0] count_after;
            bit [127:0] word0[$];
            bit [127:0] rest[$];
            bit [1:0] resp[$];
            bit [23:0] count;
            int element;
            status_read(c / 4, fifo_csr(c, 0, 0), fill);
            if (fill[8:0] == 0) continue;
            status_read(c / 4, fifo_csr(c, 0, 1), index);
            element = channel_config[c].f0_base + int'(index[8:0]);
            #($urandom_range(0, 60) * 1ns);
            u_axi.read(ram_address(5 * element), 0, word0, resp);
            #($urandom_range(0, 60) * 1ns);
            u_axi.read(ram_address(5 * element + 1), 3, rest, resp);
            #($urandom_range(0, 60) * 1ns);
            status_read(c / 4, fifo_csr(c, 0, 2), count_after);
            count = word0[0][127:104];
            if (count_after[23:0] == count) begin
              bit [127:0] data[$];
              bit [15:0] strobes[$];
              bit [1:0] bresp;
              kept_counts.push_back(count);
              kept_words.push_back(word0[0]);
              for (int w = 0; w < 4; w++) kept_words.push_back(rest[w]);
              data.push_back(128'(count) << 96);
              strobes.push_back(16'hF000);
              u_axi.write(status_address(c / 4, fifo_csr(c, 0, 3)), 0, data, strobes, bresp, 2);
            end else begin
              discarded++;
            end
          end
        end
        begin
          while (!links_idle()) @(posedge core_clk);
          core_cycles(300);
          streaming = 0;
        end
      join
      apply_frames();

      // kept elements are whole frames in count order, and the FIFO still ends at the last count
      foreach (kept_counts[i]) begin
        if (i > 0 && kept_counts[i] <= kept_counts[i - 1]) fail("overwrite host: counts kept out of order");
        if (!model.history_has(c, 0, kept_counts[i])) begin
          fail($sformatf("overwrite host: kept count %0d was never committed", kept_counts[i]));
          continue;
        end
        for (int w = 0; w < 5; w++) begin
          bit [127:0] committed;
          bit [127:0] seen;
          seen = kept_words[5 * i + w];
          if (model.history_word(c, 0, kept_counts[i], w, committed) && seen != committed)
            fail($sformatf("overwrite host: kept element %0d word %0d is %032h, committed %032h", kept_counts[i], w,
                           seen, committed));
        end
      end
      begin
        bit [31:0] fill;
        bit [31:0] count;
        status_read(c / 4, fifo_csr(c, 0, 0), fill);
        status_read(c / 4, fifo_csr(c, 0, 2), count);
        if (count[23:0] + 24'(fill[8:0]) != 24'(frames))
          fail($sformatf("overwrite host: GET_COUNT %0d and fill %0d after %0d commits", count[23:0], fill[8:0], frames));
      end
      $display("overwrite host: %0d elements kept, %0d reads discarded", kept_counts.size(), discarded);
      if (kept_counts.size() == 0) fail("overwrite host kept nothing");
      model.forget_fifo(c, 0);
      model.channel[c].irq_uncertain |= 32'hF;
      configure_channel(c, channel_config[c], 1);
      check_all("overwrite host procedure");
    endtask

    // Frame format and length rules, aborts and malformed frames
    task run_frames();
      std_low_bits = 1;
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        bit [31:0] std_list[$];
        bit [63:0] ext_list[$];
        cfg = default_config(c);
        cfg.f0_size = 12;
        cfg.f0_overwrite = 0;
        cfg.f1_base = 25 * c + 12;
        cfg.f1_size = 12;
        cfg.f1_overwrite = 0;
        cfg.buffer_enable = 0;
        cfg.std_size = 1;
        cfg.ext_size = 1;
        cfg.policy = 6'b0001;
        std_list.push_back(std_element(2'd0, 3'd1, 11'h100, 11'h4FF));
        ext_list.push_back(ext_element(2'd2, 3'd2, 29'h0, 29'h0000_0001));

        // long walks on the upper channels, so that an abort can overtake its own decision
        if (c >= 8 && c < 12) begin
          cfg.std_size = 128;
          cfg.ext_size = 0;
          for (int k = 0; k < 127; k++) std_list.push_front(std_element(2'd1, 3'd2, 11'h7C0, 11'h7C1));
        end
        if (c >= 12) begin
          cfg.std_size = 0;
          cfg.ext_size = 64;
          for (int k = 0; k < 63; k++) ext_list.push_front(ext_element(2'd1, 3'd1, 29'h1F00_0000, 29'h1F00_0001));
        end
        configure_channel(c, cfg);
        program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);
      end

      // every DLC, classic and FD, remote frames, both identifier types
      for (int n = 0; n < 48; n++) begin
        canrx_frame f;
        int c;
        bit fdf;
        bit rtr;
        c = n % 16;
        fdf = (n / 16) == 1;
        rtr = (n / 16) == 2;
        f = new_frame(c, n % 2, n % 2 ? 29'($urandom()) : 29'(11'h100 + 11'($urandom_range(0, 1023))), fdf, rtr, 4'(n % 16));
        send(f);
        f = new_frame(c, (n + 1) % 2, 29'($urandom()), fdf, rtr, 4'((n + 7) % 16));
        send(f);
      end
      settle();
      check_all("every length");
      drain_all();

      // an abort at every word of a 3-, 5- and 19-word frame, each followed by a whole frame
      for (int a = 0; a < 19; a++) begin
        for (int kind = 0; kind < 3; kind++) begin
          canrx_frame f;
          int c;
          c = (a + 5 * kind) % 16;
          f = frame_to(c, a % 2, (a % 2) ? 29'(2 * a) : 29'(11'h200 + 11'(a)), kind == 0 ? 0 : kind == 1 ? 8 : 64);
          if (a >= f.expected_words()) continue;
          f.abort_at = a;
          send(f);
          send(frame_to(c, a % 2, (a % 2) ? 29'(2 * a + 1) : 29'(11'h050 + 11'(a)), 4 * kind));
        end
        if (a % 6 == 5) begin
          settle();
          check_all($sformatf("aborts up to word %0d", a));
          drain_all();
        end
      end
      settle();
      check_all("aborts");
      drain_all();

      // last too early at every word, each followed by a whole frame
      for (int e = 0; e < 18; e++) begin
        for (int kind = 0; kind < 3; kind++) begin
          canrx_frame f;
          int c;
          c = (e + 3 * kind) % 16;
          f = frame_to(c, e % 2, (e % 2) ? 29'(2 * e) : 29'(11'h200 + 11'(e)), kind == 0 ? 0 : kind == 1 ? 8 : 64);
          if (e >= f.expected_words() - 1) continue;
          f.early_last_at = e;
          send(f);
          send(frame_to(c, e % 2, (e % 2) ? 29'(2 * e + 1) : 29'(11'h050 + 11'(e)), 4 * kind + 1));
        end
        if (e % 6 == 5) begin
          settle();
          check_all($sformatf("early last up to word %0d", e));
          drain_all();
        end
      end
      settle();
      check_all("early last");
      drain_all();

      // last missing on the final word: the words up to the next last are dropped
      for (int n = 0; n < 16; n++) begin
        canrx_frame f;
        int c;
        c = n;
        f = frame_to(c, n % 2, 29'(11'h240 + 11'(n)), (n % 4) * 20);
        f.extra_words = 1 + (n % 5);
        for (int k = 0; k < f.extra_words; k++) f.extra_data.push_back($urandom());
        send(f);
        send(frame_to(c, (n + 1) % 2, 29'(11'h340 + 11'(n)), 12));
        f = frame_to(c, n % 2, 29'(11'h250 + 11'(n)), 8);
        f.extra_words = 1;
        f.extra_data.push_back(32'hFFFF_FFFF);
        send(f);
        send(frame_to(c, 0, 29'(11'h350 + 11'(n)), 0));
      end
      settle();
      check_all("missing last");
      drain_all();

      // a word with abort and without last ends the frame as if last were set
      for (int c = 0; c < 16; c++) begin
        canrx_frame f;
        f = frame_to(c, 0, 29'(11'h260 + 11'(c)), 16);
        f.abort_at = 2 + c % 5;
        send(f);
        send(frame_to(c, 1, 29'(11'h360 + 11'(c)), 16));
      end
      abort_without_last = 1;
      settle();
      abort_without_last = 0;
      check_all("abort without last");
      drain_all();

      // drops at the decision for lack of room keep message lost when the frame then aborts or is malformed
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        cfg = channel_config[c];
        cfg.f0_size = 1;
        cfg.f1_size = 0;
        configure_channel(c, cfg);
      end
      for (int n = 0; n < 64; n++) begin
        canrx_frame f;
        int c;
        c = n % 16;
        f = frame_to(c, (n / 16) % 2, ((n / 16) % 2) ? 29'(2 * n) : 29'(11'h100 + 11'(7 * n)), 8 * (1 + n % 8));
        case ((n + n / 16) % 3)
          0: f.abort_at = 1 + n % (f.expected_words() - 1);
          1: f.early_last_at = 1 + n % (f.expected_words() - 2);
          default: begin
            f.extra_words = 1 + n % 3;
            for (int k = 0; k < f.extra_words; k++) f.extra_data.push_back($urandom());
          end
        endcase
        send(f);
        if (n % 16 == 15) begin
          settle();
          check_all($sformatf("decision-time drops with bad ends, %0d", n / 16));
        end
      end
      // a configuration write after the decision leaves the drop's bit set
      for (int n = 0; n < 8; n++) begin
        canrx_frame f;
        int c;
        c = 3 * n % 16;
        f = frame_to(c, n % 2, (n % 2) ? 29'(2 * n) : 29'(11'h100 + 11'(n)), 64);
        if (n % 4 == 3) f.abort_at = 12;
        pace(f, $realtime, 12.5);
        send(f);
        while (f.taken == 0) @(posedge core_clk);
        core_cycles(30 + 5 * n);
        register_write(channel_register(c, (n % 2) ? CSR_F1_CFG : CSR_F0_CFG), (n % 2) ? 32'h0 : 32'h0001_0000 | 32'(25 * c));
        settle();
        register_check(channel_register(c, CSR_IRQ_STATUS), "after a configuration write behind a drop at the decision");
      end
      check_all("configuration writes behind drops at the decision");

      for (int c = 0; c < 16; c++) begin
        channel_config[c].f0_size = 12;
        channel_config[c].f1_size = 12;
        configure_channel(c, channel_config[c]);
      end
      std_low_bits = 0;
      irq_enable_masks();
    endtask

    // Every IRQ_STATUS bit of every channel is set, then each IRQ_ENABLE bit is shown to pass
    // its own status bit to the pin and to mask it when clear
    task irq_enable_masks();
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        bit [31:0] std_list[$];
        bit [63:0] ext_list[$];
        cfg = channel_config[c];
        cfg.std_base = $urandom_range(0, 15);
        cfg.std_size = 3;
        cfg.ext_size = 0;
        cfg.policy = 6'b1111;
        cfg.f0_base = 25 * c;
        cfg.f0_size = 2;
        cfg.f0_overwrite = 0;
        cfg.f0_watermark = 1;
        cfg.f1_base = 25 * c + 2;
        cfg.f1_size = 2;
        cfg.f1_overwrite = 0;
        cfg.f1_watermark = 1;
        cfg.buffer_base = 25 * c + 4;
        cfg.buffer_enable = 1;
        cfg.irq_enable = 11'h0;
        std_list.push_back(std_element(2'd1, 3'd1, 11'h3C0, 11'h3C0));
        std_list.push_back(std_element(2'd1, 3'd2, 11'h3C1, 11'h3C1));
        std_list.push_back(std_element(2'd3, 3'd4, 11'h3C2, 11'(c % 8)));
        configure_channel(c, cfg, 1);
        program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);
        register_write(channel_register(c, CSR_IRQ_STATUS), IRQ_MASK);
      end

      // two frames into each FIFO of N = 2 and into one buffer, and a malformed frame
      for (int n = 0; n < 2; n++)
        for (int c = 0; c < 16; c++)
          for (int k = 0; k < 3; k++) send(frame_to(c, 0, 29'(11'h3C0 + 11'(k)), 4 * (n + k)));
      for (int c = 0; c < 16; c++) begin
        canrx_frame f;
        f = frame_to(c, 0, 29'h3C0, 8);
        f.early_last_at = 1;
        send(f);
      end
      settle();
      for (int c = 0; c < 16; c++)
        if (model.channel[c].irq_status != IRQ_MASK || model.channel[c].irq_uncertain != 0)
          fail($sformatf("IRQ mask sweep: the model expects IRQ_STATUS %03h on channel %0d, not every bit", model.channel[c].irq_status, c));
      check_irq(0);

      // status holds bits k to 10: the lower enables leave the pin low, enable k alone raises it,
      // and clearing status bit k drops it again
      for (int k = 0; k < 11; k++)
        for (int c = 0; c < 16; c++) begin
          register_write(channel_register(c, CSR_IRQ_ENABLE), (32'h1 << k) - 1);
          check_irq_pin(c, $sformatf("IRQ_ENABLE %03h with IRQ_STATUS bits %0d to 10", (32'h1 << k) - 1, k));
          register_write(channel_register(c, CSR_IRQ_ENABLE), 32'h1 << k);
          check_irq_pin(c, $sformatf("IRQ_ENABLE bit %0d alone", k));
          register_write(channel_register(c, CSR_IRQ_STATUS), 32'h1 << k);
          check_irq_pin(c, $sformatf("IRQ_ENABLE bit %0d alone after its status bit was cleared", k));
        end
      check_all("IRQ enable masks");
      drain_all();
    endtask

    // The pin follows IRQ_STATUS & IRQ_ENABLE two edges after a write, long before reg_ack
    task check_irq_pin(int c, string where);
      bit [15:0] pins;
      bit [15:0] uncertain;
      pins = model.irq_pins(uncertain);
      if (uncertain[c]) fail($sformatf("channel %0d %s: the model cannot tell the pin", c, where));
      else if (irq[c] !== pins[c]) fail($sformatf("channel %0d %s: irq pin %b, expected %b", c, where, irq[c], pins[c]));
    endtask

    // Bank contention: the host hammers one bank, then streams all eight, while every group writes
    task run_contention();
      int stable_words[$];
      bit hammer;
      longint hammer_beats;
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        bit [31:0] std_list[$];
        bit [63:0] ext_list[$];
        cfg = default_config(c);
        cfg.f0_size = 8;
        cfg.f0_overwrite = 1;
        cfg.f1_base = 25 * c + 8;
        cfg.f1_size = 8;
        cfg.f1_overwrite = 1;
        cfg.buffer_base = 25 * c + 16;
        cfg.std_size = 9;
        cfg.ext_size = 0;
        cfg.policy = 6'b0100;
        for (int b = 0; b < 8; b++) std_list.push_back(std_element(2'd3, 3'd4, 11'h300 + 11'(b), 11'(b)));
        std_list.push_back(std_element(2'd0, 3'd1, 11'h000, 11'h2FF));
        configure_channel(c, cfg);
        program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);
      end

      // fill every buffer, so that their words stay put and can be checked under contention
      for (int c = 0; c < 16; c++)
        for (int b = 0; b < 8; b++) send(frame_to(c, 0, 29'(11'h300 + 11'(b)), 64));
      settle();
      check_all("buffers filled");
      // the host reads one bank every cycle (bursts of one beat, 8 words apart) while every link
      // streams, so group writes to that bank wait four cycles and then take it once; each bank in
      // turn with buffer words whose contents are known, then bank 0 at any word
      for (int round = 0; round < 9; round++) begin
        int tags[$];
        int words[$];
        stable_words.delete();
        for (int c = 0; c < 16; c++)
          for (int w = 0; w < 40; w++)
            if ((channel_config[c].buffer_base * 5 + w) % 8 == round % 8) stable_words.push_back(channel_config[c].buffer_base * 5 + w);
        for (int c = 0; c < 16; c++)
          for (int n = 0; n < 4; n++) send(frame_to(c, n % 2, 29'(n * 16 + c), 64));
        hammer = 1;
        hammer_beats = 0;
        fork
          begin
            int next;
            next = 0;
            while (hammer || tags.size() > 0) begin
              while (tags.size() > 0 && u_axi.read_done[tags[0]]) begin
                bit [127:0] expected;
                if (u_axi.read_data[tags[0]].size() != 1) fail("hammer read lost its beat");
                else if (!model.check_word(words[0], u_axi.read_data[tags[0]][0], expected))
                  fail($sformatf("hammer read of word %0d: %032h, expected %032h", words[0], u_axi.read_data[tags[0]][0], expected));
                if (u_axi.read_resp[tags[0]][0] != 0) fail("hammer read resp");
                hammer_beats++;
                u_axi.read_release(tags[0]);
                void'(tags.pop_front());
                void'(words.pop_front());
              end
              if (hammer && tags.size() < 8 && u_axi.ar_queue.size() < 2) begin
                int tag;
                int word;
                word = (round < 8) ? stable_words[next % stable_words.size()] : (next * 8) % 2048;
                u_axi.read_start(ram_address(word), 0, 4, 1, 4'(next), round < 8, tag);
                if (round < 8) begin
                  tags.push_back(tag);
                  words.push_back(word);
                end
                next++;
              end
              @(posedge core_clk);
            end
          end
          begin
            while (!links_idle()) @(posedge core_clk);
            core_cycles(200);
            hammer = 0;
          end
        join
        while (!u_axi.idle()) @(posedge core_clk);
        settle();
        check_all($sformatf("bank %0d hammered, round %0d", round % 8, round));
      end

      // back-to-back bursts over all eight banks, with and without rready stalls, while frames end on every channel
      for (int round = 0; round < 2; round++) begin
        bit streaming;
        u_axi.rready_percent = (round == 0) ? 100 : 60;
        for (int c = 0; c < 16; c++)
          for (int n = 0; n < 3; n++) send(frame_to(c, (n + c) % 2, 29'(n * 16 + c + 64), 8 + 28 * n));
        streaming = 1;
        fork
          begin
            int tags[$];
            int bursts;
            bursts = 0;
            while (streaming || tags.size() > 0) begin
              while (tags.size() > 0 && u_axi.read_done[tags[0]]) begin
                u_axi.read_release(tags[0]);
                void'(tags.pop_front());
              end
              if (streaming && tags.size() < 4) begin
                int tag;
                u_axi.read_start(ram_address((bursts % 16) * 128), 127, 4, 1, 4'(bursts), 0, tag);
                tags.push_back(tag);
                bursts++;
              end
              @(posedge core_clk);
            end
          end
          begin
            while (!links_idle()) @(posedge core_clk);
            core_cycles(200);
            streaming = 0;
          end
        join
        u_axi.rready_percent = 100;
        settle();
        check_all($sformatf("streaming over all banks, round %0d", round));
        drain_all();
      end
      ingest_fifo_full();
    endtask

    // Every link streams three-word frames whose headers each walk 16 rows, which the engine decides
    // more slowly than the four links of its group deliver them. Host beats without strobes into
    // group 0's filter RAM slow its engine further, so that its FIFOs stay full while the core side
    // waits. The ingest FIFOs fill to their depth, ready falls only then, and every frame still
    // arrives whole and once.
    task ingest_fifo_full();
      localparam int FRAMES = 24;
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        bit [31:0] std_list[$];
        bit [63:0] ext_list[$];
        cfg = channel_config[c];
        cfg.std_base = 0;
        cfg.std_size = 128;
        cfg.ext_size = 0;
        cfg.policy = 6'b00_0000;
        cfg.f0_base = 25 * c;
        cfg.f0_size = FRAMES + 1;
        cfg.f0_overwrite = 0;
        cfg.f1_base = 25 * c + FRAMES + 1;
        cfg.f1_size = 0;
        cfg.buffer_enable = 0;
        configure_channel(c, cfg, 1);
        for (int k = 0; k < 128; k++) std_list.push_back(std_element(2'd1, 3'd2, 11'h600 + 11'(k), 11'h600 + 11'(k)));
        program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);
      end
      check_all("before the ingest FIFOs fill");

      for (int c = 0; c < 16; c++) begin
        stream_words[c] = 0;
        full_edges[c] = 0;
      end
      fill_watch = 1;
      for (int n = 0; n < FRAMES; n++)
        for (int c = 0; c < 16; c++) send(new_frame(c, 0, 29'(11'h100 + 11'(16 * n + c)), 0, 0, 4'd0));
      fork
        begin
          int burst;
          burst = 0;
          while (!links_idle()) begin
            bit [127:0] data[$];
            bit [15:0] strobes[$];
            bit [1:0] resp;
            for (int beat = 0; beat < 16; beat++) begin
              data.push_back({4{$urandom()}});
              strobes.push_back(16'h0000);
            end
            u_axi.write(filter_address(0, 8 * (burst % 8), 0), 15, data, strobes, resp);
            if (resp != 0) fail($sformatf("filter write without strobes answered %0d", resp));
            burst++;
          end
        end
        while (!links_idle()) @(posedge core_clk);
      join
      fill_watch = 0;
      begin
        int fewest;
        int most;
        fewest = 1 << 30;
        most = 0;
        for (int c = 0; c < 16; c++) begin
          if (full_edges[c] == 0) fail($sformatf("link %0d: the ingest FIFO never filled", c));
          if (full_edges[c] < fewest) fewest = full_edges[c];
          if (full_edges[c] > most) most = full_edges[c];
        end
        $display("ingest FIFOs full: ready low for %0d to %0d can_clk edges per link", fewest, most);
      end
      settle();
      check_all("after the ingest FIFOs filled");
      drain_all();
    endtask

    // Beat address of an INCR burst
    function bit [15:0] beat_address(bit [15:0] start, int size, int beat);
      bit [15:0] aligned;
      if (beat == 0) return start;
      aligned = start & ~16'((1 << size) - 1);
      return aligned + 16'(beat << size);
    endfunction

    // Expected response of a read beat
    function bit [1:0] read_response(bit [15:0] address, int size, int burst);
      if (address < 16'h8000) return (burst != 1 || size != 4) ? 2'b10 : 2'b00;
      if (address < 16'hA000) return 2'b10;
      if (address >= 16'hC000 && address < 16'hC800) return (burst != 1) ? 2'b10 : 2'b00;
      return 2'b11;
    endfunction

    function bit [1:0] write_response(bit [15:0] address, int size, int burst);
      if (address < 16'h8000) return 2'b10;
      if (address < 16'hA000) return (burst != 1 || size != 4) ? 2'b10 : 2'b00;
      if (address >= 16'hC000 && address < 16'hC800) return (burst != 1) ? 2'b10 : 2'b00;
      return 2'b11;
    endfunction

    // AXI4 slave and register port
    task run_axi();
      bit [127:0] data[$];
      bit [1:0] resp[$];
      bit [15:0] strobes[$];
      bit [1:0] bresp;
      bit [31:0] value;

      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        bit [31:0] std_list[$];
        bit [63:0] ext_list[$];
        cfg = default_config(c);
        cfg.std_size = 1;
        cfg.ext_size = 0;
        cfg.policy = 6'b0100;
        std_list.push_back(std_element(2'd0, 3'd1, 11'h000, 11'h7FF));
        configure_channel(c, cfg);
        program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);
      end
      for (int c = 0; c < 16; c++)
        for (int n = 0; n < 4; n++) send(random_frame(c));
      settle();
      check_all("axi setup");

      // error responses: every beat answered, data 0 where no data
      begin
        bit [15:0] starts[$];
        int sizes[$];
        int bursts[$];
        int lens[$];
        starts = '{16'h0040, 16'h0100, 16'h8000, 16'h9FC0, 16'hA000, 16'hBFF0, 16'hC7E0, 16'hC800, 16'hE000, 16'h0200, 16'h0300, 16'hC010, 16'h0400, 16'h8100};
        sizes  = '{4, 3, 4, 4, 4, 2, 4, 4, 4, 4, 4, 2, 2, 4};
        bursts = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 2, 0, 1, 2};
        lens   = '{3, 2, 1, 3, 7, 0, 3, 2, 15, 3, 3, 1, 0, 1};
        foreach (starts[i]) begin
          u_axi.read(starts[i], lens[i], data, resp, sizes[i], bursts[i], 4'(i));
          if (data.size() != lens[i] + 1) begin
            fail($sformatf("read at %04h len %0d size %0d burst %0d: %0d beats", starts[i], lens[i], sizes[i], bursts[i], data.size()));
            continue;
          end
          for (int beat = 0; beat <= lens[i]; beat++) begin
            bit [15:0] address;
            bit [1:0] expected;
            address = (bursts[i] == 1) ? beat_address(starts[i], sizes[i], beat) : starts[i];
            expected = read_response(address, sizes[i], bursts[i]);
            if (resp[beat] != expected)
              fail($sformatf("read at %04h beat %0d (%04h) size %0d burst %0d: resp %0d, expected %0d",
                             starts[i], beat, address, sizes[i], bursts[i], resp[beat], expected));
            if (expected != 0 && data[beat] != 0)
              fail($sformatf("read at %04h beat %0d: error beat carries data %032h", starts[i], beat, data[beat]));
            if (expected == 0 && address < 16'h8000) begin
              bit [127:0] word;
              if (!model.check_word(address[14:4], data[beat], word))
                fail($sformatf("read at %04h beat %0d: %032h, expected %032h", starts[i], beat, data[beat], word));
            end
          end
        end

        // writes: one B per burst, the OR of the beats' responses, and no effect
        starts = '{16'h0000, 16'hA000, 16'h8000, 16'h8040, 16'h9FE0, 16'hC7F0, 16'hF000, 16'h8080};
        sizes  = '{4, 4, 3, 4, 4, 4, 2, 4};
        bursts = '{1, 1, 1, 0, 2, 1, 1, 1};
        lens   = '{3, 1, 1, 1, 1, 1, 4, 2};
        foreach (starts[i]) begin
          bit [1:0] expected;
          data.delete();
          strobes.delete();
          expected = 0;
          for (int beat = 0; beat <= lens[i]; beat++) begin
            bit [15:0] address;
            address = (bursts[i] == 1) ? beat_address(starts[i], sizes[i], beat) : starts[i];
            expected |= write_response(address, sizes[i], bursts[i]);
            data.push_back({4{32'hDEAD_BEEF}});
            strobes.push_back((address >= 16'hC000 && address < 16'hC800) ? 16'h0000 : 16'hFFFF);
          end
          u_axi.write(starts[i], lens[i], data, strobes, bresp, sizes[i], bursts[i], 4'(i + 1));
          if (bresp != expected)
            fail($sformatf("write at %04h len %0d size %0d burst %0d: bresp %0d, expected %0d", starts[i], lens[i], sizes[i], bursts[i], bresp, expected));
          if (starts[i] == 16'h8080) model.filter_write(0, 4, 0, {4{32'hDEAD_BEEF}}, 16'hFFFF);
          if (starts[i] == 16'h8080) model.filter_write(0, 4, 1, {4{32'hDEAD_BEEF}}, 16'hFFFF);
          if (starts[i] == 16'h8080) model.filter_write(0, 5, 0, {4{32'hDEAD_BEEF}}, 16'hFFFF);
        end
        // the rejected filter writes left row 0 of group 0 alone, and the list still stores
        for (int n = 0; n < 2; n++) send(new_frame(0, 0, 29'(11'h123), 0, 0, 4'd4));
        settle();
        check_all("after error responses");
        drain_all();
      end

      // several reads outstanding, IDs echoed in order, with rready stalls
      for (int round = 0; round < 3; round++) begin
        int tags[$];
        bit [15:0] starts[$];
        int lens[$];
        int sizes[$];
        u_axi.rready_percent = (round == 0) ? 100 : (round == 1) ? 50 : 10;
        for (int n = 0; n < 10; n++) begin
          int tag;
          bit [15:0] start;
          int len;
          int size;
          case (n % 5)
            0: begin
              start = ram_address($urandom_range(0, 1900));
              len = $urandom_range(0, 40);
              size = 4;
            end
            1: begin
              start = status_address($urandom_range(0, 3), 8'h80 + 8'($urandom_range(0, 31)));
              len = $urandom_range(0, 5);
              size = $urandom_range(0, 4);
            end
            2: begin
              start = 16'hA000 + 16'($urandom_range(0, 255) * 16);
              len = $urandom_range(0, 3);
              size = 4;
            end
            3: begin
              start = ram_address($urandom_range(0, 2047));
              len = 0;
              size = 4;
            end
            default: begin
              start = 16'h8000 + 16'($urandom_range(0, 127) * 16);
              len = $urandom_range(0, 2);
              size = 4;
            end
          endcase
          if ((start & 16'h0FFF) + 16'((len + 1) << size) > 16'h1000) len = 0;
          if (start >= 16'hC000 && start < 16'hC800 && (start & 16'h07FF) + 16'((len + 1) << size) > 16'h0200) len = 0;
          u_axi.read_start(start, len, size, 1, 4'(n + round), 1, tag);
          tags.push_back(tag);
          starts.push_back(start);
          lens.push_back(len);
          sizes.push_back(size);
        end
        foreach (tags[i]) begin
          u_axi.read_wait(tags[i]);
          if (u_axi.read_data[tags[i]].size() != lens[i] + 1) fail("outstanding read lost beats");
          else
            for (int beat = 0; beat <= lens[i]; beat++) begin
              bit [15:0] address;
              bit [127:0] got;
              bit [1:0] expected;
              address = beat_address(starts[i], sizes[i], beat);
              got = u_axi.read_data[tags[i]][beat];
              expected = read_response(address, sizes[i], 1);
              if (u_axi.read_resp[tags[i]][beat] != expected)
                fail($sformatf("outstanding read %04h beat %0d resp %0d, expected %0d", starts[i], beat, u_axi.read_resp[tags[i]][beat], expected));
              if (address < 16'h8000) begin
                bit [127:0] word;
                if (!model.check_word(address[14:4], got, word))
                  fail($sformatf("outstanding read %04h beat %0d: %032h, expected %032h", starts[i], beat, got, word));
              end else if (address >= 16'hC000 && address < 16'hC800) begin
                bit [31:0] uncertain;
                bit [31:0] expected_value;
                int lane;
                lane = address[3:2];
                expected_value = model.csr_read(address[10:9], {1'b1, address[8:2]}, uncertain);
                if ((got & ~(128'(uncertain) << (32 * lane))) != (128'(expected_value & ~uncertain) << (32 * lane)))
                  fail($sformatf("status read %04h size %0d: %032h, expected %08h in lane %0d", address, sizes[i], got, expected_value, lane));
              end else if (got != 0) begin
                fail($sformatf("error beat at %04h carries data", address));
              end
            end
          u_axi.read_release(tags[i]);
        end
      end
      u_axi.rready_percent = 100;

      // status window: sizes, lanes and strobes of the acknowledge
      begin
        int c;
        c = 6;
        for (int n = 0; n < 4; n++) send(frame_to(c, 0, 29'(n), 8));
        settle();
        check_fifo(c, 0, "before lane tests");
        // an ACK whose strobes miss its lane does nothing
        data.delete();
        strobes.delete();
        data.push_back({4{32'(model.channel[c].fifo[0].get_count)}});
        strobes.push_back(16'hFFFF & ~(16'hF << (4 * fifo_csr(c, 0, 3)[1:0])));
        u_axi.write(status_address(c / 4, fifo_csr(c, 0, 3)), 0, data, strobes, bresp, 2);
        if (bresp != 0) fail("status write without its lane answered with an error");
        check_fifo(c, 0, "after an ACK with no strobe in its lane");
        // one strobe byte of the lane is enough, and a 16-byte beat writes only its own lane
        strobes[0] = 16'h1 << (4 * fifo_csr(c, 0, 3)[1:0]);
        u_axi.write(status_address(c / 4, fifo_csr(c, 0, 3)), 0, data, strobes, bresp, 4);
        if (bresp != 0) fail("status write of one byte answered with an error");
        model.acknowledge(c, 0, model.channel[c].fifo[0].get_count);
        check_fifo(c, 0, "after an ACK with one strobe");
        // a burst of 32-bit writes: GET_COUNT of FIFO 0 ignores it, then ACK takes the count
        data.delete();
        strobes.delete();
        for (int k = 0; k < 4; k++) begin
          data.push_back({4{32'(model.channel[c].fifo[0].get_count + 24'd1)}});
          strobes.push_back(16'hFFFF);
        end
        u_axi.write(status_address(c / 4, fifo_csr(c, 0, 0)), 3, data, strobes, bresp, 2);
        if (bresp != 0) fail("status burst write answered with an error");
        model.acknowledge(c, 0, model.channel[c].fifo[0].get_count + 24'd1);
        check_fifo(c, 0, "after a burst into the status window");
        status_read(c / 4, fifo_csr(c, 0, 3), value);
        if (value != 0) fail("ACK reads back non-zero");
        for (int a = 8'hA1; a < 8'hC0; a += 7) begin
          status_read(c / 4, 8'(a), value);
          if (value != 0) fail($sformatf("unmapped status word %02h reads %08h", a, value));
        end
        check_all("status window");

        // an ACK with partial strobes in its lane acts on all 32 bits of the lane
        for (int n = 0; n < 3; n++) send(frame_to(c, 0, 29'(n + 8), 8));
        settle();
        status_write_lane(c / 4, fifo_csr(c, 0, 3), {8'hA5, model.channel[c].fifo[0].get_count}, 4'b1000);
        check_fifo(c, 0, "after an ACK strobed in bits 31:24 alone");
        status_write_lane(c / 4, fifo_csr(c, 0, 3), {8'h5A, model.channel[c].fifo[0].get_count}, 4'b0010);
        check_fifo(c, 0, "after an ACK strobed in bits 15:8 alone");
        status_write_lane(c / 4, fifo_csr(c, 0, 3), {8'h00, model.channel[c].fifo[0].get_count + 24'd1}, 4'b0101);
        check_fifo(c, 0, "after an ACK strobed in bytes 0 and 2");
        check_all("partial ACK strobes");
      end

      // W ahead of AW, and writes with stalled W and B
      u_axi.wvalid_percent = 40;
      u_axi.awvalid_delay = 6;
      u_axi.bready_percent = 30;
      for (int n = 0; n < 6; n++) begin
        bit [255:0] rows[$];
        rows.push_back({8{32'($urandom())}});
        rows.push_back({8{32'($urandom())}});
        filter_write_rows(3, 60 + (n % 3), rows);
      end
      u_axi.wvalid_percent = 100;
      u_axi.bready_percent = 100;
      u_axi.awvalid_delay = 0;

      // B held back while later writes finish, then every B in AW order
      begin
        int tags[$];
        bit [1:0] expected[$];
        u_axi.bready_percent = 0;
        for (int n = 0; n < 4; n++) begin
          int tag;
          bit [15:0] address;
          data.delete();
          strobes.delete();
          address = (n % 2) ? 16'hE000 + 16'(n * 16) : status_address(n % 4, 8'hBF);
          data.push_back({4{32'hFFFF_FFFF}});
          strobes.push_back(16'hFFFF);
          u_axi.write_start(address, 0, 4, 1, 4'(n + 8), data, strobes, tag);
          tags.push_back(tag);
          expected.push_back((n % 2) ? 2'b11 : 2'b00);
        end
        core_cycles(150);
        if (axi_bvalid !== 1'b1) fail("B held back: no B pending");
        u_axi.bready_percent = 100;
        foreach (tags[i]) begin
          u_axi.write_wait(tags[i]);
          if (u_axi.write_resp[tags[i]] != expected[i])
            fail($sformatf("B held back: write %0d resp %0d, expected %0d", i, u_axi.write_resp[tags[i]], expected[i]));
        end
      end
      check_axi_write_order();

      run_register_port();
      register_port_during_status_bursts();
      check_all("axi end");
    endtask

    // A register access that reaches canrx_regs while a status window beat is served goes next,
    // ahead of the beats that the AXI slave presents after it, so a long burst of byte reads in
    // the status window delays reg_ack by about one status beat and never to the burst's end
    task register_port_during_status_bursts();
      localparam int ACK_LIMIT_CYCLES = 10;
      for (int g = 0; g < 4; g++) begin
        int tags[$];
        bit [15:0] starts[$];
        int accesses;
        for (int n = 0; n < 2; n++) begin
          int tag;
          starts.push_back(status_address(g, 8'h80 + 8'(64 * n)));
          u_axi.read_start(starts[n], 255, 0, 1, 4'(n), 1, tag);
          tags.push_back(tag);
        end
        while (u_axi.read_beats_seen[tags[0]] < 8) @(posedge core_clk);
        accesses = 0;
        for (int n = 0; n < 12; n++) begin
          int c;
          int word;
          c = 4 * g + n % 4;
          word = (n < 4) ? CSR_FLT_STD : (n < 8) ? CSR_F0_CFG : CSR_IRQ_ENABLE;
          if (n % 3 == 1) register_write(channel_register(c, CSR_F0_WM), 32'(model.channel[c].fifo[0].watermark));
          else register_check(channel_register(c, word), "during a status window burst");
          if (u_axi.read_done[tags[1]]) break;
          accesses++;
          if (u_reg.last_ack_cycles > ACK_LIMIT_CYCLES)
            fail($sformatf("group %0d: reg_ack %0d cfg_clk cycles after reg_req while status window beats stream",
                           g, u_reg.last_ack_cycles));
        end
        if (accesses < 12)
          fail($sformatf("group %0d: the status bursts ended after %0d of 12 register accesses", g, accesses));
        foreach (tags[i]) begin
          u_axi.read_wait(tags[i]);
          if (u_axi.read_data[tags[i]].size() != 256) begin
            fail($sformatf("status burst at %04h returned %0d beats", starts[i], u_axi.read_data[tags[i]].size()));
          end else begin
            for (int beat = 0; beat < 256; beat++) begin
              bit [15:0] address;
              bit [31:0] expected;
              bit [31:0] uncertain;
              bit [127:0] got;
              int lane;
              address = beat_address(starts[i], 0, beat);
              lane = address[3:2];
              got = u_axi.read_data[tags[i]][beat];
              expected = model.csr_read(g, {1'b1, address[8:2]}, uncertain);
              if (u_axi.read_resp[tags[i]][beat] != 0 ||
                  (got & ~(128'(uncertain) << (32 * lane))) != (128'(expected & ~uncertain) << (32 * lane)))
                fail($sformatf("status burst beat %0d at %04h: resp %0d data %032h, expected %08h in lane %0d",
                               beat, address, u_axi.read_resp[tags[i]][beat], got, expected, lane));
            end
          end
          u_axi.read_release(tags[i]);
        end
      end
    endtask

    // Write bursts are carried out in AW order, even with W beats waiting ahead of them
    task check_axi_write_order();
      int tags[$];
      bit [127:0] data[$];
      bit [15:0] strobes[$];
      bit [31:0] std_list[$];
      bit [63:0] ext_list[$];
      channel_config_t cfg;
      int c;
      c = 15;
      cfg = channel_config[c];
      cfg.std_base = 0;
      cfg.std_size = 8;
      configure_channel(c, cfg);
      for (int i = 0; i < 8; i++) std_list.push_back(std_element(2'd1, 3'd1, 11'h600 + 11'(i), 11'h600 + 11'(i)));
      program_lists(c, std_list, 0, ext_list, 0);
      for (int n = 0; n < 4; n++) begin
        int tag;
        data.delete();
        strobes.delete();
        data.push_back({96'h0, std_element(2'd1, 3'(1 + n % 2), 11'h600, 11'h600)});
        strobes.push_back(16'h000F);
        u_axi.write_start(filter_address(3, 48, 0), 0, 4, 1, 4'(n), data, strobes, tag);
        tags.push_back(tag);
      end
      foreach (tags[i]) u_axi.write_wait(tags[i]);
      model.filter_write(3, 48, 0, {96'h0, std_element(2'd1, 3'd2, 11'h600, 11'h600)}, 16'h000F);
      send(new_frame(c, 0, 29'h600, 0, 0, 4'd3));
      settle();
      check_all("AW order of filter writes");
    endtask

    // Register port: map, readback masks, globals, unmapped space
    task run_register_port();
      bit [31:0] data;
      register_check(10'h200, "ID");
      register_write(10'h201, 32'hA5C3_0F96);
      register_check(10'h201, "SCRATCH");
      register_write(10'h201, 32'h5A3C_F069);
      register_check(10'h201, "SCRATCH");
      register_check(10'h202, "GATE_STATUS");
      register_check(10'h203, "IRQ_SUMMARY");
      for (int a = 10'h204; a < 10'h280; a += 13) register_check(10'(a), "unused global");
      register_write(10'h204, 32'hFFFF_FFFF);
      register_check(10'h201, "SCRATCH after a write to an unused global");
      for (int a = 640; a < 1024; a += 61) begin
        register_write(10'(a), 32'hFFFF_FFFF);
        register_check(10'(a), "address in targets 5 to 7");
      end

      // readback of every configuration field of every channel, each bit written both ways
      for (int c = 0; c < 16; c++) begin
        for (int word = 0; word < 16; word++) begin
          if (word == CSR_IRQ_STATUS) continue;
          for (int pass = 0; pass < ((word <= CSR_IRQ_ENABLE) ? 3 : 1); pass++)
            register_write_check(c, word, configuration_pattern(word, pass));
        end
        for (int word = 8'h40; word < 8'h80; word += 9) register_check(channel_register(c, 0) + 10'(word), "unmapped group word");
        configure_channel(c, channel_config[c], 1);
      end
      check_all("register port");
    endtask

    task register_write_check(int c, int word, bit [31:0] value);
      register_write(channel_register(c, word), value);
      register_check(channel_register(c, word), $sformatf("config word %0d of channel %0d after writing %08h", word, c, value));
    endtask

    // Bases, sizes and watermarks stay inside the 409 elements, with their nine bits alternating
    function bit [31:0] configuration_pattern(int word, int pass);
      bit [31:0] ones;
      bit [8:0] field;
      bit [8:0] size;
      ones = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom();
      field = (pass == 0) ? 9'h155 : (pass == 1) ? 9'h0AA : 9'($urandom_range(0, 408));
      size = (pass < 2) ? ~field : 9'($urandom_range(0, 409));
      case (word)
        CSR_F0_CFG, CSR_F1_CFG: return {ones[31], 6'h0, size, 7'h0, field};
        CSR_F0_WM, CSR_F1_WM: return {ones[31:9], field};
        CSR_DBUF_CFG: return {ones[31:9], field};
        default: return ones;
      endcase
    endfunction

    // The model follows a core reset at its release: frames with a word taken before then are
    // lost, and everything else starts from the reset state.
    task core_reset_pulse(realtime length);
      drive_core_reset(0);
      #(length * 1ns);
      drive_core_reset(1);
      core_reset_release();
    endtask

    function void core_reset_release();
      for (int c = 0; c < 16; c++) begin
        while (applied_upto[c] < sent[c].size()) begin
          if (sent[c][applied_upto[c]].taken == 0) break;
          sent[c][applied_upto[c]].applied = 1;
          applied_upto[c]++;
        end
        for (int i = applied_upto[c]; i < sent[c].size(); i++)
          if (sent[c][i].taken != 0) fail("bench: frame order after a core reset");
      end
      model.reset_core();
    endfunction

    // Frames of group p around a CAN reset at time t: a header or a final word taken shortly
    // before it leaves the frame's fate open
    function void can_reset_frames(int p, realtime t);
      for (int c = 4 * p; c < 4 * p + 4; c++) begin
        while (applied_upto[c] < sent[c].size()) begin
          canrx_frame f;
          bit uncertain;
          f = sent[c][applied_upto[c]];
          if (f.taken == 0 || (!f.cut && !f.complete())) break;
          uncertain = 0;
          if (f.taken_time[0] > t - 150.0 && f.taken_time[0] < t + 100.0) uncertain = 1;
          if (f.complete() && f.taken_time[f.taken - 1] > t - 250.0 && f.taken_time[f.taken - 1] < t + 100.0) uncertain = 1;
          if (!f.applied) model.apply_frame(f, uncertain);
          applied_upto[c]++;
        end
      end
    endfunction

    // Frames whose first word moved after a core reset, decided by the reset state
    function void apply_started_frames();
      for (int c = 0; c < 16; c++)
        while (applied_upto[c] < sent[c].size() && sent[c][applied_upto[c]].taken != 0) begin
          if (!sent[c][applied_upto[c]].applied) model.apply_frame(sent[c][applied_upto[c]]);
          applied_upto[c]++;
        end
    endfunction

    task cfg_reset_pulse(realtime length);
      drive_cfg_reset(0);
      #(length * 1ns);
      drive_cfg_reset(1);
    endtask

    // Everything back to the configuration in channel_config after a core reset
    task reconfigure_all();
      for (int c = 0; c < 16; c++) configure_channel(c, channel_config[c], 1);
    endtask

    function channel_config_t reset_test_config(int c);
      channel_config_t cfg;
      cfg = default_config(c);
      cfg.f0_size = 8;
      cfg.f0_overwrite = 1;
      cfg.f1_base = 25 * c + 8;
      cfg.f1_size = 8;
      cfg.f1_overwrite = 1;
      cfg.buffer_base = 25 * c + 16;
      cfg.std_size = 9;
      cfg.ext_size = 1;
      cfg.policy = 6'b0100;
      return cfg;
    endfunction

    task reset_test_setup();
      for (int c = 0; c < 16; c++) begin
        bit [31:0] std_list[$];
        bit [63:0] ext_list[$];
        channel_config[c] = reset_test_config(c);
        for (int b = 0; b < 8; b++) std_list.push_back(std_element(2'd3, 3'd4, 11'h300 + 11'(b), 11'(b)));
        std_list.push_back(std_element(2'd0, 3'd1, 11'h000, 11'h2FF));
        ext_list.push_back(ext_element(2'd0, 3'd2, 29'h0, 29'h1FFF_FFFF));
        configure_channel(c, channel_config[c], 1);
        program_lists(c, std_list, channel_config[c].std_base, ext_list, channel_config[c].ext_base);
      end
    endtask

    // Host traffic that a reset may cut: message RAM bursts and status reads, data unchecked
    task host_background();
      int n;
      n = 0;
      while (background_host) begin
        int tag;
        if (core_rst_n && u_axi.ar_queue.size() < 2) begin
          if (n % 3 == 2) u_axi.read_start(status_address(n % 4, 8'h80), 7, 2, 1, 4'(n), 0, tag);
          else u_axi.read_start(ram_address((n * 37) % 2000), 15, 4, 1, 4'(n), 0, tag);
          n++;
        end
        @(posedge core_clk);
      end
    endtask

    // Cycles from a reset's release to the first transfer on each port
    task first_transfers_after_core_reset(string where);
      bit [127:0] data[$];
      bit [1:0] resp[$];
      bit [31:0] value;
      realtime released;
      released = $realtime;
      fork
        begin
          int tag;
          u_axi.read_start(status_address(0, 8'h80), 0, 2, 1, 4'd9, 1, tag);
          u_axi.read_wait(tag);
          if (u_axi.ar_time[tag] - released > 8 * period_ns + 0.001)
            fail($sformatf("%s: AR taken %0.1f ns after the core reset ended", where, u_axi.ar_time[tag] - released));
          if (u_axi.read_data[tag].size() != 1 || u_axi.read_data[tag][0] != 0)
            fail($sformatf("%s: first STATUS read after the core reset is not 0", where));
          u_axi.read_release(tag);
          status_write(0, fifo_csr(0, 0, 3), 32'h0);
          check_fifo(0, 0, "acknowledge of an empty FIFO right after a core reset");
        end
        begin
          bit [31:0] d;
          register_access(1, channel_register(1, CSR_IRQ_ENABLE), 32'h0000_0400, d);
          model.csr_write(0, 8'h19, 32'h0000_0400);
        end
      join
      register_check(channel_register(1, CSR_IRQ_ENABLE), $sformatf("%s: IRQ_ENABLE written in the first cycle", where));
    endtask

    // Called as the last reset pin rises. Each link offers a word from the first can_clk edge, and
    // ready must rise within 8 can_clk cycles.
    task offer_on_every_link(int group_first, int group_last, string where);
      canrx_frame heads[$];
      int next_word[$];
      int earliest;
      int latest;
      realtime offered;
      offered = $realtime;
      for (int c = 4 * group_first; c < 4 * group_last + 4; c++) begin
        ready_edges[c] = 0;
        ready_rise_edge[c] = -1;
        ready_armed[c] = 1;
      end
      for (int c = 4 * group_first; c < 4 * group_last + 4; c++) begin
        canrx_frame f;
        f = frame_to(c, c % 2, 29'(c + 1), 8);
        send(f);
        heads.push_back(link_queue[c][0]);
        next_word.push_back(link_queue[c][0].taken);
      end
      while (!links_idle()) @(posedge core_clk);
      foreach (heads[i])
        if (heads[i].taken_time[next_word[i]] - offered > 10 * 12.5)
          fail($sformatf("%s: link %0d took its first word %0.1f ns after the reset ended", where, heads[i].channel,
                         heads[i].taken_time[next_word[i]] - offered));
      earliest = 1000;
      latest = 0;
      for (int c = 4 * group_first; c < 4 * group_last + 4; c++) begin
        if (ready_armed[c] || ready_rise_edge[c] > 8)
          fail($sformatf("%s: rx%0d_ready rose %0d can_clk cycles after the reset ended, limit 8", where, c,
                         ready_armed[c] ? ready_edges[c] : ready_rise_edge[c]));
        if (ready_rise_edge[c] > worst_ready_edges) worst_ready_edges = ready_rise_edge[c];
        if (ready_rise_edge[c] > latest) latest = ready_rise_edge[c];
        if (ready_rise_edge[c] < earliest) earliest = ready_rise_edge[c];
        ready_armed[c] = 0;
      end
      $display("%s: ready rose %0d to %0d can_clk cycles after the reset", where, earliest, latest);
    endtask

    // Every register that the host can read holds its reset value, on every channel of every group
    task check_reset_values(string where);
      bit [15:0] pins;
      bit [15:0] uncertain;
      for (int c = 0; c < 16; c++)
        for (int word = 0; word <= CSR_IRQ_ENABLE; word++)
          register_check(channel_register(c, word), $sformatf("%s: word %0d of channel %0d", where, word, c));
      for (int g = 0; g < 4; g++) check_status_window(g);
      register_check(10'h200, $sformatf("%s: ID", where));
      register_check(10'h201, $sformatf("%s: SCRATCH", where));
      register_check(10'h203, $sformatf("%s: IRQ_SUMMARY", where));
      pins = model.irq_pins(uncertain);
      if (irq !== pins) fail($sformatf("%s: irq pins %04h, expected %04h", where, irq, pins));
    endtask

    // Each reset alone, in mid-traffic and on sleeping groups
    task run_resets();
      check_reset_values("after the first reset");
      reset_test_setup();
      for (int c = 0; c < 16; c++)
        for (int b = 0; b < 8; b++) send(frame_to(c, 0, 29'(11'h300 + 11'(b)), 16));
      settle();
      check_all("resets setup");

      // core reset on sleeping groups at its minimum, then an access on every port in the first cycle
      core_cycles(300);
      check_gates_closed("before a core reset of sleeping groups");
      core_reset_pulse(CORE_RESET_MIN);
      fork
        first_transfers_after_core_reset("core reset of sleeping groups");
        offer_on_every_link(0, 3, "core reset of sleeping groups");
      join
      settle();
      check_all("first transfers after a core reset");
      reconfigure_all();

      // core reset with every link in mid-frame at a different word, then the next whole frames
      for (int shot = 0; shot < 2; shot++) begin
        canrx_frame cut[16];
        canrx_frame next[16];
        int position[16];
        bit all_there;
        background_host = 1;
        fork
          host_background();
        join_none
        for (int c = 0; c < 16; c++) begin
          position[c] = shot * 16 + c;
          if (position[c] > 18) position[c] = (position[c] * 7) % 19;
          cut[c] = frame_to(c, c % 2, 29'(c + 64), 64);
          pace(cut[c], 0, 0);
          for (int k = position[c] + 1; k < cut[c].link_words(); k++) cut[c].not_before[k] = 1.0e9;
          send(cut[c]);
          next[c] = frame_to(c, (c + 1) % 2, 29'(c + 96), 4 * (c % 5));
          pace(next[c], 1.0e9, 0);
          send(next[c]);
        end
        do begin
          @(posedge core_clk);
          all_there = 1;
          for (int c = 0; c < 16; c++)
            if (cut[c].taken < position[c] + 1) all_there = 0;
        end while (!all_there);
        core_cycles(20);
        core_reset_pulse(shot == 0 ? CORE_RESET_MIN : 200.0);
        background_host = 0;
        if (shot == 0) begin
          while (!u_axi.idle()) @(posedge core_clk);
          check_reset_values("after a core reset in mid-frame");
        end
        reconfigure_all();
        for (int c = 0; c < 16; c++) begin
          pace(cut[c], $realtime, 12.5);
          pace(next[c], $realtime, 0);
        end
        settle();
        check_all($sformatf("core reset in mid-frame, shot %0d", shot));
      end

      // each CAN reset alone in mid-traffic: group p in mid-frame, the other groups streaming
      for (int p = 0; p < 4; p++) begin
        realtime t;
        background_host = 1;
        fork
          host_background();
        join_none
        for (int c = 0; c < 16; c++)
          for (int n = 0; n < 2; n++) send(frame_to(c, n % 2, 29'(c + 16 * n), 64));
        while (link_queue[4 * p].size() == 0 || link_queue[4 * p][0].taken < 6 ||
               link_queue[4 * p + 1].size() == 0 || link_queue[4 * p + 1][0].taken < 6 ||
               link_queue[4 * p + 2].size() == 0 || link_queue[4 * p + 2][0].taken < 6 ||
               link_queue[4 * p + 3].size() == 0 || link_queue[4 * p + 3][0].taken < 6)
          @(posedge can_clk[p]);
        t = $realtime;
        drive_can_reset(p, 0);
        #(200ns);
        drive_can_reset(p, 1);
        offer_on_every_link(p, p, $sformatf("CAN reset %0d in mid-traffic", p));
        background_host = 0;
        while (!links_idle()) @(posedge core_clk);
        core_cycles(300);
        can_reset_frames(p, t);
        apply_frames();
        check_all($sformatf("CAN reset %0d in mid-traffic", p));
        drain_all();
      end

      // each CAN reset alone on a sleeping group, then a frame on every link in the first cycle
      for (int p = 0; p < 4; p++) begin
        realtime t;
        core_cycles(300);
        check_gates_closed($sformatf("before CAN reset %0d of a sleeping group", p));
        t = $realtime;
        drive_can_reset(p, 0);
        #(CAN_RESET_MIN * 1ns);
        drive_can_reset(p, 1);
        offer_on_every_link(p, p, $sformatf("CAN reset %0d of a sleeping group", p));
        settle();
        check_all($sformatf("CAN reset %0d of a sleeping group", p));
      end
      drain_all();

      // a sleeping group's gate opens during its CAN reset and closes after it
      for (int p = 0; p < 4; p++) begin
        bit [31:0] gates;
        string where;
        where = $sformatf("long CAN reset %0d of a sleeping group", p);
        core_cycles(300);
        check_gates_closed($sformatf("before %s", where));
        drive_can_reset(p, 0);
        #60ns;
        register_read(10'h202, gates);
        if (gates[7:0] != 8'(1 << p)) fail($sformatf("%s: GATE_STATUS %02h during the reset", where, gates[7:0]));
        #200ns;
        drive_can_reset(p, 1);
        offer_on_every_link(p, p, where);
        settle();
        check_gates_closed($sformatf("after %s", where));
      end

      // core and CAN resets together on sleeping groups, released at once, CAN last and core last
      for (int shot = 0; shot < 3; shot++) begin
        string where;
        where = $sformatf("core and CAN resets together, shot %0d", shot);
        core_cycles(300);
        check_gates_closed($sformatf("before %s", where));
        fork
          begin
            if (shot == 2) #20ns;
            drive_core_reset(0);
            #(CORE_RESET_MIN * 1ns);
            drive_core_reset(1);
          end
          begin
            if (shot == 1) #20ns;
            for (int q = 0; q < 4; q++) drive_can_reset(q, 0);
            #(CAN_RESET_MIN * 1ns);
            for (int q = 0; q < 4; q++) drive_can_reset(q, 1);
          end
        join
        core_reset_release();
        fork
          first_transfers_after_core_reset(where);
          offer_on_every_link(0, 3, where);
        join
        settle();
        check_all(where);
        reconfigure_all();
      end
      $display("resets: ready rose at most %0d can_clk cycles after the last reset pin", worst_ready_edges);

      // cfg reset alone: an access in flight is abandoned, the next one in the first cycle is served
      begin
        bit [31:0] value;
        bit [31:0] previous;
        bit ok;
        for (int c = 0; c < 16; c++)
          for (int n = 0; n < 3; n++) send(frame_to(c, n % 2, 29'(c + 32 * n), 64));
        previous = model.scratch;
        fork
          begin
            bit [31:0] d;
            u_reg.access(1, 10'h201, 32'h1234_5678, d, ok);
          end
          begin
            @(posedge reg_req);
            cfg_cycles(2);
            cfg_reset_pulse(CFG_RESET_MIN);
          end
        join
        u_reg.access(0, 10'h200, 0, value, ok);
        if (!ok || value != ID_VALUE) fail($sformatf("first access after a cfg reset: ok %0d ID %08h", ok, value));
        u_reg.access(0, 10'h201, 0, value, ok);
        if (value != previous && value != 32'h1234_5678) fail($sformatf("SCRATCH %08h after a cfg reset cut its write", value));
        model.scratch = value;
        settle();
        check_all("cfg reset in mid-traffic");
        for (int c = 0; c < 16; c++) register_check(channel_register(c, CSR_F0_CFG), "config kept through a cfg reset");
        drain_all();
      end

      // core reset during a register write: the write may or may not land, the handshake completes
      begin
        bit [31:0] d;
        bit [31:0] value;
        register_write(10'h201, 32'h1357_9BDF);
        fork
          begin
            bit ok;
            u_reg.access(1, 10'h201, 32'hCAFE_F00D, d, ok);
            if (!ok) fail("register write open at a core reset did not complete its handshake");
          end
          begin
            @(posedge reg_req);
            core_cycles(3);
            core_reset_pulse(CORE_RESET_MIN);
          end
        join
        register_read(10'h201, value);
        if (value != 32'h0 && value != 32'hCAFE_F00D)
          fail($sformatf("SCRATCH %08h after a core reset met its write, expected 0 or cafef00d", value));
        register_write(10'h201, 32'h2468_ACE0);
        register_check(10'h201, "SCRATCH written after a core reset met a write");
        register_check(10'h200, "ID after a core reset met a write");
        reconfigure_all();
        settle();
        check_all("resets end");
      end
    endtask

    // Random traffic on every link, with a share of aborted and malformed frames
    function canrx_frame random_shaped_frame(int c, int max_bytes = 64);
      canrx_frame f;
      int r;
      f = random_frame(c, max_bytes);
      r = $urandom_range(0, 99);
      if (r < 8) f.abort_at = $urandom_range(0, f.expected_words() - 1);
      else if (r < 12 && f.expected_words() > 1) f.early_last_at = $urandom_range(0, f.expected_words() - 2);
      else if (r < 15) begin
        f.extra_words = $urandom_range(1, 3);
        for (int k = 0; k < f.extra_words; k++) f.extra_data.push_back($urandom());
      end
      return f;
    endfunction

    // Minimum-length resets, alone and together, from random start states, and swept over the
    // cycles of a register-port transfer and of a link word crossing
    task run_reset_min();
      reset_test_setup();
      settle();
      check_all("reset_min setup");

      for (int trial = 0; trial < 10; trial++) begin
        int kind;
        int p;
        realtime t;
        realtime scratch_done;
        realtime scratch_request;
        bit scratch_finished;
        bit [31:0] scratch_before;
        bit [31:0] scratch_value;
        kind = trial % 5;
        p = $urandom_range(0, 3);
        for (int c = 0; c < 16; c++)
          for (int n = 0; n < 3; n++) send(random_shaped_frame(c, 32));
        background_host = 1;
        fork
          host_background();
        join_none
        scratch_before = model.scratch;
        scratch_value = 32'h0BAD_0000 + 32'(trial);
        scratch_done = 1.0e12;
        scratch_request = 1.0e12;
        scratch_finished = 0;
        fork
          begin
            bit [31:0] d;
            bit ok;
            #(($urandom_range(0, 300)) * 1ns);
            u_reg.access(1, 10'h201, scratch_value, d, ok);
            if (!ok && kind != 2 && kind != 3) fail("register write not completed across a reset without cfg_rst_n");
            scratch_done = u_reg.ack_time;
            scratch_request = u_reg.req_time;
            scratch_finished = 1;
          end
        join_none
        #($urandom_range(100, 900) * 1ns);
        t = $realtime;
        if (kind == 0 || kind == 3 || kind == 4) for (int c = 0; c < 16; c++) link_hold[c] = 1;
        case (kind)
          0: core_reset_pulse(CORE_RESET_MIN);
          1: begin
            drive_can_reset(p, 0);
            #(CAN_RESET_MIN * 1ns);
            drive_can_reset(p, 1);
          end
          2: cfg_reset_pulse(CFG_RESET_MIN);
          3: begin
            drive_core_reset(0);
            drive_cfg_reset(0);
            for (int q = 0; q < 4; q++) drive_can_reset(q, 0);
            fork
              begin
                #(CORE_RESET_MIN * 1ns);
                drive_core_reset(1);
              end
              begin
                #(CFG_RESET_MIN * 1ns);
                drive_cfg_reset(1);
              end
              begin
                #(CAN_RESET_MIN * 1ns);
                for (int q = 0; q < 4; q++) drive_can_reset(q, 1);
              end
            join
            core_reset_release();
          end
          4: begin
            realtime core_delay;
            realtime can_delay;
            core_delay = $urandom_range(0, 1) ? 0.0 : $urandom_range(0, 40000) / 1000.0;
            can_delay = (core_delay > 0.0) ? 0.0 : $urandom_range(0, 40000) / 1000.0;
            fork
              begin
                #(core_delay * 1ns);
                drive_core_reset(0);
                #(CORE_RESET_MIN * 1ns);
                drive_core_reset(1);
              end
              begin
                #(can_delay * 1ns);
                drive_can_reset(p, 0);
                #(CAN_RESET_MIN * 1ns);
                drive_can_reset(p, 1);
              end
            join
            core_reset_release();
          end
          default: ;
        endcase
        background_host = 0;

        // a word already offered may still move and start a frame that the reset state decides
        if (kind == 0 || kind == 3 || kind == 4) begin
          core_cycles(300);
          apply_started_frames();
          reconfigure_all();
          for (int c = 0; c < 16; c++) link_hold[c] = 0;
        end
        wait (scratch_finished);
        while (!links_idle()) @(posedge core_clk);
        core_cycles(300);
        if (kind == 1) can_reset_frames(p, t);
        apply_frames();
        for (int c = 0; c < 16; c++) configure_channel(c, channel_config[c]);
        begin
          bit [31:0] value;
          bit good;
          register_read(10'h201, value);
          case (kind)
            1: good = value == scratch_value;
            2: good = value == scratch_value || (scratch_done >= t && value == scratch_before);
            default: good = scratch_after_core_reset(value, scratch_value, scratch_request, scratch_done);
          endcase
          if (!good) fail($sformatf("SCRATCH %08h after reset kind %0d (write of %08h %s the reset)", value, kind,
                                    scratch_value, scratch_done < t ? "before" : "across"));
          model.scratch = value;
        end
        check_all($sformatf("minimum reset trial %0d kind %0d", trial, kind));
        drain_all();
      end

      register_port_sweep();
      link_crossing_sweep();
      settle();
      check_all("reset_min end");
    endtask

    // SCRATCH after a core reset met a register write. A write acknowledged before the reset is
    // cleared by it and one requested after the pin fell is held and lands, but one open when the
    // pin fell may or may not take effect.
    function bit scratch_after_core_reset(bit [31:0] value, bit [31:0] written, realtime requested, realtime acknowledged);
      if (acknowledged < core_reset_fall) return value == 0;
      if (requested > core_reset_fall) return value == written;
      return value == 0 || value == written;
    endfunction

    // A reset started at every point of a register-port access
    task register_port_sweep();
      int open_write_taken;
      int open_write_lost;
      int open_read_old;
      int open_read_reset;
      open_write_taken = 0;
      open_write_lost = 0;
      open_read_old = 0;
      open_read_reset = 0;
      for (int step = 0; step < 36; step++) begin
        bit [31:0] value;
        bit [31:0] written;
        bit [31:0] previous;
        bit ok;
        bit core_kind;
        realtime requested;
        realtime done;
        realtime t;
        core_kind = step % 2;
        written = 32'h5EED_0000 + 32'(step);
        previous = model.scratch;
        fork
          begin
            bit [31:0] d;
            u_reg.access(1, 10'h201, written, d, ok);
            requested = u_reg.req_time;
            done = u_reg.ack_time;
          end
          begin
            @(posedge reg_req);
            #((step / 2) * 5.0ns + $urandom_range(0, 1110) * 1ps);
            t = $realtime;
            if (core_kind) core_reset_pulse(CORE_RESET_MIN);
            else cfg_reset_pulse(CFG_RESET_MIN);
          end
        join
        if (core_kind && !ok) fail($sformatf("register write cut by a core reset %0d ns in", (step / 2) * 5));
        u_reg.access(0, 10'h200, 0, value, ok);
        if (!ok || value != ID_VALUE) fail($sformatf("access after a reset in a register transfer: ok %0d ID %08h", ok, value));
        register_read(10'h201, value);
        if (core_kind) begin
          if (!scratch_after_core_reset(value, written, requested, done))
            fail($sformatf("SCRATCH %08h after a core reset %0.1f ns after reg_req rose (write of %08h, acknowledged %0s)",
                           value, (step / 2) * 5.0, written, done < t ? "before the reset" : "after it"));
          if (value == written) open_write_taken++;
          else if (done >= t) open_write_lost++;
        end else if (value != written && !(done >= t && value == previous)) begin
          fail($sformatf("SCRATCH %08h after a cfg reset, expected %08h or %08h", value, previous, written));
        end
        model.scratch = value;

        // the port works on after either outcome
        register_write(10'h201, ~written);
        register_check(10'h201, "SCRATCH written after a reset in a register transfer");
      end

      // a write that starts during a core reset is held and served after it
      for (int step = 0; step < 12; step++) begin
        bit [31:0] written;
        bit [31:0] d;
        bit ok;
        written = 32'h5EED_1000 + 32'(step);
        fork
          core_reset_pulse(CORE_RESET_MIN);
          begin
            #(step * 4.0ns + $urandom_range(0, 3999) * 1ps);
            @(posedge cfg_clk);
            u_reg.access(1, 10'h201, written, d, ok);
            if (!ok) fail($sformatf("register write started %0.1f ns into a core reset not completed", step * 4.0));
          end
        join
        model.scratch = written;
        register_check(10'h201, $sformatf("SCRATCH written from %0.1f ns into a core reset", step * 4.0));
      end

      // a read open at a core reset returns the value before it or the reset value
      for (int step = 0; step < 12; step++) begin
        bit [31:0] previous;
        bit [31:0] value;
        bit ok;
        realtime done;
        realtime t;
        previous = 32'h0DD5_0000 + 32'(step);
        register_write(10'h201, previous);
        fork
          begin
            u_reg.access(0, 10'h201, 0, value, ok);
            done = u_reg.ack_time;
          end
          begin
            @(posedge reg_req);
            #(step * 5.0ns + $urandom_range(0, 1110) * 1ps);
            t = $realtime;
            core_reset_pulse(CORE_RESET_MIN);
          end
        join
        if (!ok) fail($sformatf("register read cut by a core reset %0d ns in", step * 5));
        if (value != previous && (done < t || value != 0))
          fail($sformatf("read of SCRATCH %08h across a core reset %0d ns in, expected %08h%s", value, step * 5, previous,
                         done < t ? "" : " or 0"));
        if (done >= t && value == previous) open_read_old++;
        if (done >= t && value == 0) open_read_reset++;
        register_check(10'h201, "SCRATCH after a read met a core reset");
      end
      $display("register access open at a core reset: writes %0d taken and %0d lost, reads %0d old and %0d reset",
               open_write_taken, open_write_lost, open_read_old, open_read_reset);
      reconfigure_all();
    endtask

    // A reset started at every core cycle of a link word's crossing, mid-frame and on the final word
    task link_crossing_sweep();
      for (int step = 0; step < 48; step++) begin
        canrx_frame x;
        canrx_frame y;
        int c;
        int p;
        int kind;
        int at;
        realtime t;
        kind = step % 3;
        c = (step * 5) % 16;
        p = c / 4;
        at = 5;
        x = frame_to(c, step % 2, 29'(step), 64);
        pace(x, 0, 0);
        if (kind != 2)
          for (int k = at + 1; k < x.link_words(); k++) x.not_before[k] = 1.0e9;
        else
          at = x.link_words() - 1;
        send(x);
        while (x.taken < at + 1) @(posedge can_clk[p]);
        #((step / 3) * period_ns * 1ns);
        t = $realtime;
        if (kind == 0) begin
          core_reset_pulse(CORE_RESET_MIN);
          configure_channel(c, channel_config[c], 1);
        end else begin
          drive_can_reset(p, 0);
          #(CAN_RESET_MIN * 1ns);
          drive_can_reset(p, 1);
        end
        pace(x, $realtime, 12.5);
        y = frame_to(c, (step + 1) % 2, 29'(step + 100), 12);
        send(y);
        while (!links_idle()) @(posedge core_clk);
        core_cycles(200);
        if (kind != 0) can_reset_frames(p, t);
        apply_frames();
        if (model.fifo_unknown[c][0] || model.fifo_unknown[c][1]) configure_channel(c, channel_config[c]);
        if (step % 6 == 5) begin
          check_all($sformatf("link crossing sweep, step %0d", step));
          drain_all();
        end
      end
      reconfigure_all();
    endtask

    // Random configuration, traffic and host actions
    task run_random();
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        int left;
        cfg = default_config(c);
        cfg.f0_size = $urandom_range(0, 10);
        cfg.f0_overwrite = $urandom_range(0, 1);
        cfg.f0_watermark = $urandom_range(0, 6);
        cfg.f1_base = cfg.f0_base + cfg.f0_size;
        left = 25 - 8 - cfg.f0_size;
        cfg.f1_size = $urandom_range(0, left);
        cfg.f1_overwrite = $urandom_range(0, 1);
        cfg.f1_watermark = $urandom_range(0, 6);
        cfg.buffer_base = 25 * c + 17;
        cfg.buffer_enable = $urandom_range(0, 7) != 0;
        cfg.std_base = $urandom_range(0, 15);
        cfg.ext_base = $urandom_range(0, 15);
        cfg.std_size = $urandom_range(0, 48);
        cfg.ext_size = $urandom_range(0, 24);
        cfg.policy = 6'($urandom());
        cfg.irq_enable = 11'($urandom());
        configure_channel(c, cfg, 1);
        random_lists(c, cfg.std_size, cfg.ext_size);
      end
      for (int batch = 0; batch < 9; batch++) begin
        bit reading;
        int reset_group;
        realtime reset_time;
        for (int c = 0; c < 16; c++) begin
          realtime t;
          t = $realtime;
          for (int n = $urandom_range(0, 8); n > 0; n--) begin
            canrx_frame f;
            f = random_shaped_frame(c);
            if ($urandom_range(0, 3) == 0) begin
              pace(f, t, 12.5 * $urandom_range(1, 4));
              t += f.link_words() * 50.0;
            end
            send(f);
          end
        end
        u_axi.rready_percent = $urandom_range(20, 100);
        reading = 1;
        fork
          begin
            int n;
            n = 0;
            while (reading) begin
              int tag;
              if (u_axi.ar_queue.size() < 2) begin
                u_axi.read_start(ram_address($urandom_range(0, 2000)), $urandom_range(0, 31), 4, 1, 4'(n), 0, tag);
                n++;
              end
              core_cycles($urandom_range(1, 20));
            end
          end
          begin
            while (!links_idle()) @(posedge core_clk);
            reading = 0;
          end
          begin
            // now and then a CAN reset somewhere in the traffic
            if (batch % 3 == 2) begin
              #($urandom_range(50, 600) * 1ns);
              reset_group = $urandom_range(0, 3);
              reset_time = $realtime;
              drive_can_reset(reset_group, 0);
              #($urandom_range(int'(CAN_RESET_MIN), 120) * 1ns);
              drive_can_reset(reset_group, 1);
            end
          end
        join
        while (!u_axi.idle()) @(posedge core_clk);
        u_axi.rready_percent = 100;
        core_cycles(300);
        if (batch % 3 == 2) can_reset_frames(reset_group, reset_time);
        settle();
        for (int c = 0; c < 16; c++) configure_channel(c, channel_config[c]);
        for (int c = 0; c < 16; c++)
          if (model.channel[c].new_data_uncertain != 0)
            status_write(c / 4, CSR_NEW_DATA, 32'(model.channel[c].new_data_uncertain) << (8 * (c % 4)));
        check_all($sformatf("random batch %0d", batch));

        // acknowledge part of every FIFO, some with stale counts, and release some buffers
        for (int c = 0; c < 16; c++)
          for (int f = 0; f < 2; f++) begin
            canrx_fifo_state fs;
            fs = model.channel[c].fifo[f];
            if (fs.fill == 0 || $urandom_range(0, 2) == 0) continue;
            if ($urandom_range(0, 4) == 0) fifo_ack(c, f, fs.get_count - 24'($urandom_range(1, 3)));
            else fifo_ack(c, f, fs.get_count + 24'($urandom_range(0, fs.fill - 1)));
          end
        for (int g = 0; g < 4; g++)
          if ($urandom_range(0, 1)) status_write(g, CSR_NEW_DATA, $urandom());
        if (batch % 2 == 1)
          for (int c = 0; c < 16; c += $urandom_range(1, 5))
            random_lists(c, channel_config[c].std_size, channel_config[c].ext_size);
        for (int g = 0; g < 4; g++) check_status_window(g);
      end
      settle();
      check_all("random end");
    endtask

    // Round-robin order among the four channels of a group, starting after the channel taken last
    function void round_robin_order(int last, bit [3:0] waiting, output int order[$]);
      order.delete();
      for (int step = 1; step <= 4; step++)
        if (waiting[(last + step) % 4]) order.push_back((last + step) % 4);
    endfunction

    function bit [3:0] rotate_channels(bit [3:0] channels, int by);
      return 4'({channels, channels} >> (4 - by % 4));
    endfunction

    function string channel_list(int g, int order[$]);
      string text;
      text = "";
      foreach (order[i]) begin
        if (i > 0) text = {text, " "};
        text = {text, $sformatf("%0d", 4 * g + order[i])};
      end
      return text;
    endfunction

    // Channels of group g whose irq pin rose after a time, in the order of their rises. Every channel
    // of the waiting set must rise, no other channel may, and no two at one edge.
    task rise_order(int g, bit [3:0] waiting, realtime since, string what, canrx_frame frames[$], int word,
                    output int order[$]);
      order.delete();
      foreach (frames[i])
        if (frames[i].taken_time.size() <= word || frames[i].taken_time[word] != frames[0].taken_time[word]) begin
          fail($sformatf("%s: word %0d of the set did not move at one can_clk edge, so the round cannot judge the order",
                         what, word));
          return;
        end
      for (int k = 0; k < 4; k++) begin
        int c;
        bit rose;
        c = 4 * g + k;
        rose = irq_rise[c] > since;
        if (rose && !waiting[k]) fail($sformatf("%s: irq of channel %0d rose with no frame sent", what, c));
        if (!rose && waiting[k]) fail($sformatf("%s: irq of channel %0d never rose", what, c));
        if (!rose || !waiting[k]) continue;
        begin
          int position;
          position = order.size();
          for (int i = 0; i < order.size(); i++)
            if (irq_rise[c] < irq_rise[4 * g + order[i]]) begin
              position = i;
              break;
            end
          order.insert(position, k);
        end
      end
      for (int i = 1; i < order.size(); i++)
        if (irq_rise[4 * g + order[i]] == irq_rise[4 * g + order[i - 1]])
          fail($sformatf("%s: irq of channels %0d and %0d rose at one edge", what, 4 * g + order[i - 1], 4 * g + order[i]));
    endtask

    // Waiting sets of the rounds, rotated by one channel per group. The first is a single header,
    // which gives the channel taken last.
    bit [3:0] arbitration_rounds[12] = '{4'b0100, 4'b1011, 4'b0110, 4'b1111, 4'b0101, 4'b1001, 4'b1110, 4'b0011,
                                         4'b1111, 4'b1010, 4'b1101, 4'b0111};

    task run_arbitration();
      engine_order();
      bank_port_order();
      drain_all();
      settle();
      check_all("arbitration end");
    endtask

    // Header word 0 of a set of channels moves at one can_clk edge, and every walk covers 16 rows
    // without a match. The policy sends each frame to FIFO 0 with N = 1, so it is dropped at its
    // decision and the irq pin, which follows message lost alone, rises exactly three edges after
    // the decision edge. The rises give the order of the decisions.
    task engine_order();
      int last[4];
      canrx_frame set_frames[4][$];
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        bit [31:0] std_list[$];
        bit [63:0] ext_list[$];
        cfg = default_config(c);
        cfg.std_base = 0;
        cfg.std_size = 128;
        cfg.ext_size = 0;
        cfg.policy = 6'b00_1000;
        cfg.f0_size = 1;
        cfg.f0_watermark = 0;
        cfg.buffer_enable = 0;
        cfg.irq_enable = 11'(1 << IRQ_F0_LOST);
        configure_channel(c, cfg, 1);
        for (int k = 0; k < 128; k++) std_list.push_back(std_element(2'd3, 3'd1, 11'h200 + 11'(k), 11'h200 + 11'(k)));
        program_lists(c, std_list, cfg.std_base, ext_list, cfg.ext_base);
      end
      check_all("before the engine rounds");

      for (int round = 0; round < 12; round++) begin
        realtime since;
        realtime start;
        since = $realtime;
        start = $realtime + 20.0;
        for (int g = 0; g < 4; g++) begin
          bit [3:0] waiting;
          set_frames[g].delete();
          waiting = rotate_channels(arbitration_rounds[round], g);
          for (int k = 0; k < 4; k++)
            if (waiting[k]) begin
              canrx_frame f;
              f = new_frame(4 * g + k, 0, 29'(11'h180 + 11'(16 * round + 4 * g + k)), 0, 0, 4'd0);
              pace(f, start, 12.5);
              send(f);
              set_frames[g].push_back(f);
            end
        end
        settle(150);
        for (int g = 0; g < 4; g++) begin
          bit [3:0] waiting;
          int expected[$];
          int seen[$];
          string what;
          waiting = rotate_channels(arbitration_rounds[round], g);
          round_robin_order(last[g], waiting, expected);
          what = $sformatf("engine round %0d, group %0d", round, g);
          rise_order(g, waiting, since, what, set_frames[g], 0, seen);
          if (round > 0 && seen != expected)
            fail($sformatf("%s: headers of channels %s taken after channel %0d were decided in the order %s, expected %s",
                           what, channel_list(g, expected), 4 * g + last[g], channel_list(g, seen), channel_list(g, expected)));
          else if (round > 0)
            $display("%s: after channel %0d, decisions %s", what, 4 * g + last[g], channel_list(g, seen));
          if (seen.size() > 0) last[g] = seen[seen.size() - 1];
        end
        check_irq();
      end
    endtask

    // Frames without data on a set of channels end at one can_clk edge and are decided without a
    // walk, so their word-0 beats reach the bank port together. The irq pin follows the FIFO 0
    // commit alone and rises a fixed number of edges after word 0 moves, so the rises give the
    // order of the bank port. A rejected frame ahead of each round leaves the engine's last channel
    // away from the bank port's. It comes ten can_clk cycles ahead, since a link whose FIFO the can
    // side does not yet see empty takes its next word a cycle sooner than an idle one.
    task bank_port_order();
      int last[4];
      canrx_frame set_frames[4][$];
      for (int c = 0; c < 16; c++) begin
        channel_config_t cfg;
        cfg = default_config(c);
        cfg.std_size = 0;
        cfg.ext_size = 0;
        cfg.policy = 6'b00_1000;
        cfg.f0_size = 8;
        cfg.f0_overwrite = 1;
        cfg.f0_watermark = 0;
        cfg.buffer_enable = 0;
        cfg.irq_enable = 11'(1 << IRQ_F0_NEW);
        configure_channel(c, cfg, 1);
      end
      check_all("before the bank port rounds");

      for (int round = 0; round < 12; round++) begin
        realtime since;
        realtime start;
        since = $realtime;
        start = $realtime + 20.0;
        for (int g = 0; g < 4; g++) begin
          bit [3:0] waiting;
          int order[$];
          int other[$];
          int rejected;
          canrx_frame f;
          set_frames[g].delete();
          waiting = rotate_channels(arbitration_rounds[round], g);
          round_robin_order(last[g], waiting, order);
          rejected = (last[g] + 2) % 4;
          for (int r = 0; r < 4; r++) begin
            round_robin_order(r, waiting, other);
            if (other != order) begin
              rejected = r;
              break;
            end
          end
          if (round > 0) begin
            f = new_frame(4 * g + rejected, 1, 29'(EXT_POOL + 29'(16 * round + g)), 0, 0, 4'd0);
            pace(f, start, 12.5);
            send(f);
          end
          for (int k = 0; k < 4; k++)
            if (waiting[k]) begin
              f = new_frame(4 * g + k, 0, 29'(11'h180 + 11'(16 * round + 4 * g + k)), 0, 0, 4'd0);
              pace(f, start + 10 * 12.5, 12.5);
              send(f);
              set_frames[g].push_back(f);
            end
        end
        settle(150);
        for (int g = 0; g < 4; g++) begin
          bit [3:0] waiting;
          int expected[$];
          int seen[$];
          string what;
          string gaps;
          waiting = rotate_channels(arbitration_rounds[round], g);
          round_robin_order(last[g], waiting, expected);
          what = $sformatf("bank port round %0d, group %0d", round, g);
          rise_order(g, waiting, since, what, set_frames[g], 2, seen);
          gaps = "";
          for (int i = 1; i < seen.size(); i++)
            gaps = {gaps, $sformatf(" %0d", int'((irq_rise[4 * g + seen[i]] - irq_rise[4 * g + seen[i - 1]]) * 1000.0) / period_ps)};
          if (round > 0 && seen != expected)
            fail($sformatf("%s: word-0 beats of channels %s after channel %0d were committed in the order %s, expected %s (cycles apart:%s)",
                           what, channel_list(g, expected), 4 * g + last[g], channel_list(g, seen), channel_list(g, expected), gaps));
          else if (round > 0)
            $display("%s: after channel %0d, commits %s, cycles apart:%s", what, 4 * g + last[g], channel_list(g, seen), gaps);
          if (seen.size() > 0) last[g] = seen[seen.size() - 1];
        end
        check_irq();
      end
      check_all("after the bank port rounds");
    endtask

    // An Fn_CFG write meets a frame that its decision drops, since the FIFO has N = 1. The write
    // raises N to 8. The element that catches frame r lies in row r of a 16-row list, so the
    // decision edge moves by one core_clk edge a step while the write keeps its phase to the link.
    // A write that takes effect before the decision edge lets the frame be stored at slot 0. One
    // from the decision edge on, including the edge after it at which the message-lost bit is set,
    // leaves the drop as it was: the bit set and the FIFO empty.
    int drop_frame_delay;
    int drop_write_delay;

    task run_config_drop();
      int channels[2] = '{6, 9};
      for (int i = 0; i < 2; i++) configure_channel(channels[i], default_config(channels[i]));
      drop_frame_delay = 0;
      drop_write_delay = 0;
      for (int i = 0; i < 2; i++) begin
        int c;
        int f;
        int last_drop;
        string pattern;
        c = channels[i];
        f = i;
        config_at_decision_setup(c);
        if (f == 0) channel_config[c].f0_size = 1;
        else channel_config[c].f1_size = 1;
        configure_channel(c, channel_config[c]);

        // The write must fall inside the 16 decision edges, with one drop before the last. Otherwise
        // the launch moves: the write a cfg_clk cycle later, or the frame a can_clk cycle later.
        last_drop = -1;
        for (int tries = 0; tries < 6 && last_drop < 1; tries++) begin
          bit stored[16];
          pattern = "";
          for (int r = 0; r < 16; r++) begin
            config_drop_trial(c, f, r, stored[r]);
            pattern = {pattern, stored[r] ? "s" : "d"};
          end
          $display("F%0d_CFG writes against drops at the decision, channel %0d, frame %0d and write %0d cycles on: %s", f, c,
                   drop_frame_delay, drop_write_delay, pattern);
          last_drop = -1;
          for (int r = 1; r < 16 && last_drop < 0; r++)
            if (stored[r] && !stored[r - 1]) last_drop = r - 1;
          if (last_drop < 1) begin
            if (stored[0] || last_drop == 0) drop_write_delay++;
            else drop_frame_delay++;
          end
        end
        if (last_drop < 1) begin
          fail($sformatf("channel %0d: no decision edge swept across the F%0d_CFG write", c, f));
          continue;
        end

        // The last drop has the write at its decision edge, the one before it at its message-lost edge
        pattern = "";
        for (int n = 0; n < 6; n++) begin
          bit stored;
          config_drop_trial(c, f, last_drop - 1 + n % 3, stored);
          pattern = {pattern, stored ? "s" : "d"};
        end
        $display("F%0d_CFG writes against drops at decisions %0d to %0d, channel %0d: %s", f, last_drop - 1, last_drop + 1,
                 c, pattern);
      end
      settle();
      check_all("Fn_CFG writes against drops at the decision");
    endtask

    // One Fn_CFG write of N = 8 against one frame for FIFO f, caught by element 8r + f while N = 1
    task config_drop_trial(int c, int f, int r, output bit stored);
      canrx_frame frame;
      channel_config_t cfg;
      bit [31:0] narrow;
      bit [31:0] wide;
      bit [31:0] data;
      bit [31:0] fill;
      bit [7:0] csr;
      string where;
      cfg = channel_config[c];
      csr = 8'((c % 4) * 16 + (f ? CSR_F1_CFG : CSR_F0_CFG));
      if (f == 0) narrow = {cfg.f0_overwrite, 6'h0, 9'(cfg.f0_size), 7'h0, 9'(cfg.f0_base)};
      else narrow = {cfg.f1_overwrite, 6'h0, 9'(cfg.f1_size), 7'h0, 9'(cfg.f1_base)};
      wide = {narrow[31:25], 9'd8, narrow[15:0]};
      where = $sformatf("F%0d_CFG write against a drop at decision row %0d", f, r);
      apply_frames();

      frame = new_frame(c, 0, 29'(11'h400 + 11'(8 * r + f)), 0, 0, 4'd8);
      wait_launch_edge(c / 4);
      pace(frame, $realtime + 12.5 * drop_frame_delay, 40.0);
      send(frame);
      repeat (drop_write_delay) @(posedge cfg_clk);
      register_access(1, channel_register(c, f ? CSR_F1_CFG : CSR_F0_CFG), wide, data);
      while (!frame.complete()) @(posedge core_clk);
      core_cycles(60);

      // a stored frame means that the decision saw N = 8, and a dropped one N = 1
      status_read(c / 4, fifo_csr(c, f, 0), fill);
      stored = fill[8:0] != 0;
      if (fill[8:0] > 1) fail($sformatf("%s: FIFO %0d of channel %0d holds %0d elements", where, f, c, fill[8:0]));
      if (stored) begin
        model.csr_write(c / 4, csr, wide);
        model.apply_frame(frame);
      end else begin
        model.apply_frame(frame);
        model.csr_write(c / 4, csr, wide);
      end
      register_check(channel_register(c, CSR_IRQ_STATUS), $sformatf("of channel %0d after an %s", c, where));
      check_irq_pin(c, where);
      check_fifo(c, f, where);
      if (stored) check_element(f ? cfg.f1_base : cfg.f0_base, where);

      register_write(channel_register(c, f ? CSR_F1_CFG : CSR_F0_CFG), narrow);
      register_write(channel_register(c, CSR_IRQ_STATUS), IRQ_MASK);
    endtask

  endclass

  // Run
  canrx_tb_program test_program;

  initial begin : main
    core_rst_n = 0;
    cfg_rst_n = 0;
    can_rst_n = 0;
    model = new();
    #1ps;
    $display("test %s seed %0d core_clk %0d ps, can_clk phases %0d %0d %0d %0d ps", test_name, seed, period_ps,
             can_phase_ps[0], can_phase_ps[1], can_phase_ps[2], can_phase_ps[3]);
    test_program = new();
    test_program.reset_all();
    case (test_name)
      "workload": test_program.run_workload();
      "latency": test_program.run_latency();
      "filters": test_program.run_filters();
      "fifos": test_program.run_fifos();
      "frames": test_program.run_frames();
      "contention": test_program.run_contention();
      "axi": test_program.run_axi();
      "resets": test_program.run_resets();
      "reset_min": test_program.run_reset_min();
      "random": test_program.run_random();
      "arbitration": test_program.run_arbitration();
      "config_drop": test_program.run_config_drop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) watchdog_ns = 1_000_000.0;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
    finish_run();
  end

endmodule
