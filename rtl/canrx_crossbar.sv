// Crossbar from the four group write ports and the host read port to the eight message banks.
// Each group's beats enter a two-entry skid buffer on that group's clock, and every cycle each bank
// takes one access: a group beat that has waited four cycles, else the host's read, else the other
// group beats, with round-robin among groups. A host read of a word that a queued group beat will
// write waits until that beat has left its skid buffer. Bank input registers, banks and pair read
// registers run on the pair clocks, and read data leave through the merge register four cycles after
// the host's beat moved.
module canrx_crossbar (
  input  logic              core_clk,
  input  logic [3:0]        group_clk,
  input  logic [3:0]        pair_clk,
  input  logic              rst_n,

  input  logic [3:0]        bank_req,
  input  logic [3:0][10:0]  bank_addr,
  input  logic [3:0][127:0] bank_wdata,
  output logic [3:0]        bank_gnt,

  input  logic              host_rd_valid,
  input  logic [10:0]       host_rd_addr,
  output logic              host_rd_ready,
  output logic              host_rdata_valid,
  output logic [127:0]      host_rdata,

  output logic [3:0]        pair_active,
  output logic [3:0]        group_side_active
);

  // skid buffer heads
  logic [3:0][7:0]   head_bank;
  logic [3:0][7:0]   head_row;
  logic [3:0][127:0] head_data;
  logic [3:0]        urgent;
  logic [3:0]        pop;
  logic [3:0]        word_queued;
  logic              host_blocked;
  logic              host_yield;

  // arbitration
  logic [7:0]        host_hit;
  logic [7:0]        host_first;
  logic [7:0]        host_grant;
  logic [7:0]        bank_urgent;
  logic [7:0]        group_write_any;
  logic [3:0][7:0]   winner_bank;
  logic [3:0]        selected;
  logic [3:0][7:0]   granted_bank;

  // bank ports
  logic [7:0]        bank_chip_enable;
  logic [7:0]        bank_write_enable;
  logic [7:0][7:0]   bank_row;
  logic [7:0][127:0] bank_write_data;
  logic [7:0][127:0] bank_read_data;

  // pair read stage
  logic [3:0]        read_valid;
  logic [3:0][127:0] read_data;
  logic [127:0]      merged;

  // Group skid buffers on the group clocks. The head is a fixed register, so its bank one-hot
  // feeds the arbiters and the pair gate terms straight from flops. bank_gnt is low while the
  // tail is full, and since it is registered from the next state it never loses a beat.
  // The host's address reaches the pop only through a compare with the head's bank index,
  // because every other arbiter input is a register.
  // Design rules armed
  logic rules_armed;

  canrx_rule_arm u_rule_arm (
    .clk   (core_clk),
    .rst_n (rst_n),
    .armed (rules_armed)
  );

  for (genvar p = 0; p < 4; p++) begin : group_input
    logic         accept;
    logic         head_load;
    logic         head_valid_q;
    logic         head_valid_next;
    logic [10:0]  head_addr_next;
    logic [7:0]   head_bank_q;
    logic [2:0]   head_index;
    logic         host_on_bank;
    logic         head_match;
    logic         tail_match;
    logic [7:0]   head_row_q;
    logic [127:0] head_data_q;
    logic         tail_valid;
    logic         tail_valid_next;
    logic [10:0]  tail_addr;
    logic [127:0] tail_data;
    logic [1:0]   wait_count;
    logic         urgent_q;
    logic         grant_q;

    assign accept = bank_req[p] && grant_q;
    assign host_on_bank = host_rd_valid && host_rd_addr[2:0] == head_index;
    assign pop[p] = selected[p] && (urgent_q || !host_on_bank || host_yield);
    assign head_load = pop[p] || !head_valid_q;
    assign head_valid_next = head_load ? tail_valid || accept : 1'b1;
    assign tail_valid_next = (tail_valid || (head_valid_q && accept)) && !pop[p];
    assign head_addr_next = tail_valid ? tail_addr : bank_addr[p];

    // queued write to the host's word
    assign head_match = head_valid_q && head_row_q == host_rd_addr[10:3] &&
                        head_index == host_rd_addr[2:0];
    assign tail_match = tail_valid && tail_addr == host_rd_addr;
    assign word_queued[p] = head_match || tail_match;

    always_ff @(posedge group_clk[p]) begin
      if (!rst_n) begin
        head_valid_q <= 1'b0;
        head_bank_q <= 8'd0;
        tail_valid <= 1'b0;
        grant_q <= 1'b0;
      end else begin
        head_valid_q <= head_valid_next;
        tail_valid <= tail_valid_next;
        grant_q <= !tail_valid_next;
        if (head_load) begin
          head_bank_q <= head_valid_next ? 8'd1 << head_addr_next[2:0] : 8'd0;
        end
      end
    end

    always_ff @(posedge group_clk[p]) begin
      if (head_load && head_valid_next) begin
        head_index <= head_addr_next[2:0];
        head_row_q <= head_addr_next[10:3];
        head_data_q <= tail_valid ? tail_data : bank_wdata[p];
      end
    end

    always_ff @(posedge group_clk[p]) begin
      if (accept && head_valid_q && !pop[p]) begin
        tail_addr <= bank_addr[p];
        tail_data <= bank_wdata[p];
      end
    end

    // waiting time of the head
    always_ff @(posedge group_clk[p]) begin
      if (head_load) begin
        wait_count <= 2'd0;
        urgent_q <= 1'b0;
      end else begin
        wait_count <= wait_count + 2'd1;
        urgent_q <= urgent_q || wait_count == 2'd3;
      end
    end

    assign head_bank[p] = head_bank_q;
    assign head_row[p] = head_row_q;
    assign head_data[p] = head_data_q;
    assign urgent[p] = urgent_q;
    assign selected[p] = winner_bank[p] != 8'd0;
    assign bank_gnt[p] = grant_q;
    assign group_side_active[p] = head_valid_q || bank_req[p];

    // beat conservation
    always_ff @(posedge group_clk[p]) begin
      if (rst_n && rules_armed) begin
        assert (!(grant_q && tail_valid))
          else $error("group %0d granted with a full skid buffer", p);
        assert (!tail_valid || head_valid_q)
          else $error("group %0d tail without head", p);
        assert ((granted_bank[p] & (granted_bank[p] - 8'd1)) == 8'd0)
          else $error("group %0d beat granted to two banks", p);
        assert (pop[p] == (granted_bank[p] != 8'd0))
          else $error("group %0d beat left the buffer without exactly one bank write", p);
        assert (!pop[p] || head_valid_q)
          else $error("group %0d popped while empty", p);
        assert (32'(head_valid_next) + 32'(tail_valid_next) + 32'(pop[p])
                == 32'(head_valid_q) + 32'(tail_valid) + 32'(accept))
          else $error("group %0d skid buffer lost or repeated a beat", p);
        assert ((head_bank_q & (head_bank_q - 8'd1)) == 8'd0 && (head_bank_q != 8'd0) == head_valid_q)
          else $error("group %0d head bank is not one-hot", p);
      end
    end

    // Every beat in a skid buffer moved before the host's current beat, so a granted host
    // read must not be to its word.
    always_ff @(posedge core_clk) begin
      if (rst_n && rules_armed && (host_rd_valid && host_rd_ready || host_grant != 8'd0)) begin
        assert (!(head_valid_q && {head_row_q, head_index} == host_rd_addr))
          else $error("host read of word %0d passed group %0d's queued head write", host_rd_addr, p);
        assert (!(tail_valid && tail_addr == host_rd_addr))
          else $error("host read of word %0d passed group %0d's queued tail write", host_rd_addr, p);
      end
    end
  end

  // A granted group write spends one more cycle in the bank input registers, but any later
  // host read of that bank reaches the SRAM after it, so only the skid buffers need the compare.
  assign host_blocked = host_rd_valid && word_queued != 4'd0;

  // A host read held back by a same-word write only idles its bank in that cycle, and the
  // groups take every bank from the next cycle on while it waits. Registering the hand-over
  // keeps the eleven-bit compares out of the pops and the skid buffer enables. The host tries
  // again one cycle after the last such write has left its skid buffer.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      host_yield <= 1'b0;
    end else begin
      host_yield <= host_blocked;
    end
  end

  // Bank arbiters and input registers. Each bank's winner among the groups is chosen from
  // registers alone, the waiting beats first, and the host's address only decides whether a
  // winner that has not waited gives way to the host's read.
  for (genvar b = 0; b < 8; b++) begin : bank_port
    logic [3:0]   request;
    logic [3:0]   urgent_request;
    logic [3:0]   eligible;
    logic [3:0]   winner;
    logic         group_write;
    logic [1:0]   candidate;
    logic [1:0]   next_group;
    logic [1:0]   last_group;
    logic [7:0]   write_row;
    logic [127:0] write_data;
    logic         chip_enable;
    logic         write_enable;
    logic [7:0]   row;
    logic [127:0] data;

    assign host_hit[b] = host_rd_valid && host_rd_addr[2:0] == 3'(b);
    assign request = {head_bank[3][b], head_bank[2][b], head_bank[1][b], head_bank[0][b]};
    assign urgent_request = request & urgent;
    assign bank_urgent[b] = urgent_request != 4'd0;
    assign eligible = bank_urgent[b] ? urgent_request : request;

    // round-robin, starting after the bank's last group
    always_comb begin
      winner = 4'd0;
      next_group = last_group;
      for (int k = 4; k >= 1; k--) begin
        candidate = last_group + 2'(k);
        if (eligible[candidate]) begin
          winner = 4'd1 << candidate;
          next_group = candidate;
        end
      end
    end

    assign host_first[b] = host_hit[b] && !bank_urgent[b] && !host_yield;
    assign host_grant[b] = rst_n && host_first[b] && !host_blocked;
    assign group_write = winner != 4'd0 && !host_first[b];

    for (genvar g = 0; g < 4; g++) begin : transpose
      assign winner_bank[g][b] = winner[g];
      assign granted_bank[g][b] = winner[g] && group_write;
    end

    // write select
    assign write_row = ({8{winner[0]}} & head_row[0]) | ({8{winner[1]}} & head_row[1]) |
                       ({8{winner[2]}} & head_row[2]) | ({8{winner[3]}} & head_row[3]);
    assign write_data = ({128{winner[0]}} & head_data[0]) | ({128{winner[1]}} & head_data[1]) |
                        ({128{winner[2]}} & head_data[2]) | ({128{winner[3]}} & head_data[3]);

    // bank input registers
    always_ff @(posedge pair_clk[b / 2]) begin
      if (!rst_n) begin
        chip_enable <= 1'b0;
        last_group <= 2'd0;
      end else begin
        chip_enable <= host_grant[b] || group_write;
        if (group_write) begin
          last_group <= next_group;
        end
      end
    end

    always_ff @(posedge pair_clk[b / 2]) begin
      write_enable <= group_write;
    end

    // A blocked host read leaves the bank idle, so its row may load without the compare.
    always_ff @(posedge pair_clk[b / 2]) begin
      if (host_first[b]) begin
        row <= host_rd_addr[10:3];
      end else if (group_write) begin
        row <= write_row;
      end
    end

    // The data register takes the winner's beat even when the host keeps the bank, so that
    // its enable comes from registers alone. Only a write uses it.
    always_ff @(posedge pair_clk[b / 2]) begin
      if (winner != 4'd0) begin
        data <= write_data;
      end
    end

    assign group_write_any[b] = group_write;
    assign bank_chip_enable[b] = chip_enable;
    assign bank_write_enable[b] = write_enable;
    assign bank_row[b] = row;
    assign bank_write_data[b] = data;

    // one access per bank
    always_ff @(posedge core_clk) begin
      if (rst_n && rules_armed) begin
        assert ((winner & (winner - 4'd1)) == 4'd0 && !(host_grant[b] && group_write))
          else $error("bank %0d has two accesses in one cycle", b);
      end
    end
  end

  assign host_rd_ready = rst_n && (host_hit & bank_urgent) == 8'd0 && !host_blocked && !host_yield;

  // banks
  canrx_msg_ram u_bank_0 (
    .clk          (pair_clk[0]),
    .chip_enable  (bank_chip_enable[0]),
    .write_enable (bank_write_enable[0]),
    .row          (bank_row[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  canrx_msg_ram u_bank_1 (
    .clk          (pair_clk[0]),
    .chip_enable  (bank_chip_enable[1]),
    .write_enable (bank_write_enable[1]),
    .row          (bank_row[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  canrx_msg_ram u_bank_2 (
    .clk          (pair_clk[1]),
    .chip_enable  (bank_chip_enable[2]),
    .write_enable (bank_write_enable[2]),
    .row          (bank_row[2]),
    .write_data   (bank_write_data[2]),
    .read_data    (bank_read_data[2])
  );

  canrx_msg_ram u_bank_3 (
    .clk          (pair_clk[1]),
    .chip_enable  (bank_chip_enable[3]),
    .write_enable (bank_write_enable[3]),
    .row          (bank_row[3]),
    .write_data   (bank_write_data[3]),
    .read_data    (bank_read_data[3])
  );

  canrx_msg_ram u_bank_4 (
    .clk          (pair_clk[2]),
    .chip_enable  (bank_chip_enable[4]),
    .write_enable (bank_write_enable[4]),
    .row          (bank_row[4]),
    .write_data   (bank_write_data[4]),
    .read_data    (bank_read_data[4])
  );

  canrx_msg_ram u_bank_5 (
    .clk          (pair_clk[2]),
    .chip_enable  (bank_chip_enable[5]),
    .write_enable (bank_write_enable[5]),
    .row          (bank_row[5]),
    .write_data   (bank_write_data[5]),
    .read_data    (bank_read_data[5])
  );

  canrx_msg_ram u_bank_6 (
    .clk          (pair_clk[3]),
    .chip_enable  (bank_chip_enable[6]),
    .write_enable (bank_write_enable[6]),
    .row          (bank_row[6]),
    .write_data   (bank_write_data[6]),
    .read_data    (bank_read_data[6])
  );

  canrx_msg_ram u_bank_7 (
    .clk          (pair_clk[3]),
    .chip_enable  (bank_chip_enable[7]),
    .write_enable (bank_write_enable[7]),
    .row          (bank_row[7]),
    .write_data   (bank_write_data[7]),
    .read_data    (bank_read_data[7])
  );

  // Pair read stage. pipe_busy is the next state of the whole pair pipeline, so the pair gate
  // stays open for the edge that clears read_valid after the last read.
  for (genvar q = 0; q < 4; q++) begin : pair_read
    logic         even_read;
    logic         odd_read;
    logic         in_flight;
    logic         from_odd;
    logic         valid_q;
    logic         pipe_busy;
    logic [127:0] data_q;
    logic         head_term;

    assign even_read = bank_chip_enable[2 * q] && !bank_write_enable[2 * q];
    assign odd_read = bank_chip_enable[2 * q + 1] && !bank_write_enable[2 * q + 1];

    always_ff @(posedge pair_clk[q]) begin
      if (!rst_n) begin
        in_flight <= 1'b0;
        valid_q <= 1'b0;
        pipe_busy <= 1'b0;
      end else begin
        in_flight <= even_read || odd_read;
        valid_q <= in_flight;
        pipe_busy <= host_grant[2 * q] || host_grant[2 * q + 1] || group_write_any[2 * q] ||
                     group_write_any[2 * q + 1] || even_read || odd_read || in_flight;
      end
    end

    always_ff @(posedge pair_clk[q]) begin
      if (even_read || odd_read) begin
        from_odd <= odd_read;
      end
    end

    always_ff @(posedge pair_clk[q]) begin
      if (in_flight) begin
        data_q <= from_odd ? bank_read_data[2 * q + 1] : bank_read_data[2 * q];
      end
    end

    assign read_valid[q] = valid_q;
    assign read_data[q] = data_q;

    // pair gate term
    assign head_term = head_bank[0][2 * q +: 2] != 2'd0 || head_bank[1][2 * q +: 2] != 2'd0 ||
                       head_bank[2][2 * q +: 2] != 2'd0 || head_bank[3][2 * q +: 2] != 2'd0;
    assign pair_active[q] = (host_rd_valid && host_rd_addr[2:1] == 2'(q)) || head_term || pipe_busy;

    always_ff @(posedge pair_clk[q]) begin
      if (rst_n && rules_armed) begin
        assert (!(even_read && odd_read))
          else $error("pair %0d reads both banks in one cycle", q);
      end
    end
  end

  // read merge
  assign merged = ({128{read_valid[0]}} & read_data[0]) | ({128{read_valid[1]}} & read_data[1]) |
                  ({128{read_valid[2]}} & read_data[2]) | ({128{read_valid[3]}} & read_data[3]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      host_rdata_valid <= 1'b0;
    end else begin
      host_rdata_valid <= read_valid != 4'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_valid != 4'd0) begin
      host_rdata <= merged;
    end
  end

  // one beat per cycle on the host port
  always_ff @(posedge core_clk) begin
    if (rst_n && rules_armed) begin
      assert ((host_grant & (host_grant - 8'd1)) == 8'd0)
        else $error("host beat granted twice");
      assert ((read_valid & (read_valid - 4'd1)) == 4'd0)
        else $error("two read returns in one cycle");
    end
  end

endmodule
