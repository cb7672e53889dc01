// Link receiver and asynchronous FIFO of one channel. The can side writes each accepted link word
// straight into a FIFO entry that has its own clock gate, and the core side reads the entries behind a
// synchronized Gray pointer and parses them into frames for the store. A reset of either side reaches
// the other through a request and acknowledge handshake, and the link stays closed until it is over.
// Header word 0 is announced to the filter as it leaves the FIFO, one cycle before it reaches the
// store, and only once the store has finished the channel's previous frame.
module canrx_ingest #(
  parameter int DEPTH = 16
) (
  input  logic        can_clk,
  input  logic        can_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        rx_valid,
  input  logic [31:0] rx_data,
  input  logic        rx_last,
  input  logic        rx_abort,
  output logic        rx_ready,
  output logic        wake_request,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [4:0]  word_index,
  output logic        word_last,
  output logic        word_abort,
  input  logic        word_ready,
  output logic        header_valid,
  output logic [31:0] header_word,
  output logic        format_error,
  output logic        busy
);

  localparam int POINTER_BITS = $clog2(2 * DEPTH);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int GRAY_OFFSET = 2 ** (POINTER_BITS - 1) - DEPTH;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  if (DEPTH < 8 || DEPTH > 24 || DEPTH % 2 != 0) begin : g_depth_check
    $error("canrx_ingest: DEPTH must be even and from 8 to 24");
  end

  // Pointer code
  // A depth that is not a power of two counts through the middle 2*DEPTH codes of the reflected
  // Gray code, whose first and last codes differ in the top bit only, so the code stays cyclic.
  function automatic logic [POINTER_BITS-1:0] pointer_gray(input logic wrap, input logic [INDEX_BITS-1:0] index);
    logic [POINTER_BITS-1:0] count;
    count = POINTER_BITS'(index) + POINTER_BITS'(GRAY_OFFSET);
    if (wrap) begin
      count = count + POINTER_BITS'(DEPTH);
    end
    return count ^ (count >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_count(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int position = POINTER_BITS - 2; position >= 0; position--) begin
      binary[position] = binary[position+1] ^ gray[position];
    end
    return binary - POINTER_BITS'(GRAY_OFFSET);
  endfunction

  // Final word of a frame from its header
  function automatic logic [4:0] final_word_index(input logic [3:0] dlc, input logic fd_format, input logic remote);
    logic [4:0] data_words;
    if ((remote && !fd_format) || dlc == 4'd0) begin
      data_words = 5'd0;
    end else if (dlc <= 4'd4) begin
      data_words = 5'd1;
    end else if (dlc <= 4'd8 || !fd_format) begin
      data_words = 5'd2;
    end else begin
      case (dlc)
        4'd9:    data_words = 5'd3;
        4'd10:   data_words = 5'd4;
        4'd11:   data_words = 5'd5;
        4'd12:   data_words = 5'd6;
        4'd13:   data_words = 5'd8;
        4'd14:   data_words = 5'd12;
        default: data_words = 5'd16;
      endcase
    end
    return data_words + 5'd2;
  endfunction

  // Cross-domain state
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic                    can_reset_request;
  logic                    can_reset_request_sync;
  logic                    can_reset_ack;
  logic                    can_reset_ack_sync;
  logic                    core_reset_request;
  logic                    core_reset_request_sync;
  logic                    core_reset_ack;
  logic                    core_reset_ack_sync;
  logic [33:0]             entry_word [DEPTH];

  //--------------------------------------------------------------------------------------------
  // Can side

  logic [INDEX_BITS-1:0]   write_index;
  logic                    write_wrap;
  logic                    pointer_cleared;
  logic                    in_frame;
  logic                    drop_frame;
  logic                    can_open;
  logic                    link_accept;
  logic                    link_end;
  logic                    entry_fill;
  logic                    frame_open_next;
  logic                    write_flush;
  logic [INDEX_BITS-1:0]   write_index_next;
  logic                    write_wrap_next;
  logic [POINTER_BITS-1:0] write_gray_next;
  logic [POINTER_BITS-1:0] read_count_sync;
  logic [INDEX_BITS-1:0]   read_index_sync;
  logic                    read_wrap_sync;
  logic                    full_next;
  logic                    empty_next;
  logic [DEPTH-1:0]        entry_write;

  canrx_sync u_core_request_sync (
    .clk      (can_clk),
    .data_in  (core_reset_request),
    .data_out (core_reset_request_sync)
  );

  canrx_sync u_core_ack_sync (
    .clk      (can_clk),
    .data_in  (core_reset_ack),
    .data_out (core_reset_ack_sync)
  );

  canrx_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (can_clk),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  assign can_open = can_reset_request | can_reset_ack | core_reset_request_sync | core_reset_ack_sync;
  assign link_accept = rx_valid & rx_ready;
  assign link_end = rx_last | rx_abort;
  assign entry_fill = link_accept & ~drop_frame & can_rst_n;
  assign frame_open_next = link_accept ? ~link_end : in_frame;

  // The write pointer is not cleared by the can reset itself. It moves to zero only once the core
  // side has stopped reading, since a jump of several bits must never reach a reading synchronizer.
  assign write_flush = core_reset_request_sync | (can_reset_request & core_reset_ack_sync);

  always_comb begin
    write_index_next = write_index;
    write_wrap_next = write_wrap;
    if (entry_fill) begin
      if (write_index == LAST_INDEX) begin
        write_index_next = '0;
        write_wrap_next = ~write_wrap;
      end else begin
        write_index_next = write_index + 1'b1;
      end
    end
  end

  assign write_gray_next = pointer_gray(write_wrap_next, write_index_next);

  // Fill as the can side sees it
  assign read_count_sync = gray_count(read_gray_sync);
  assign read_wrap_sync = read_count_sync >= POINTER_BITS'(DEPTH);
  assign read_index_sync = read_wrap_sync ? INDEX_BITS'(read_count_sync - POINTER_BITS'(DEPTH)) : INDEX_BITS'(read_count_sync);
  assign full_next = (write_index_next == read_index_sync) & (write_wrap_next != read_wrap_sync);
  assign empty_next = write_gray_next == read_gray_sync;

  always_ff @(posedge can_clk) begin
    if (write_flush) begin
      write_index <= '0;
      write_wrap <= 1'b0;
      write_gray <= pointer_gray(1'b0, '0);
    end else if (entry_fill) begin
      write_index <= write_index_next;
      write_wrap <= write_wrap_next;
      write_gray <= write_gray_next;
    end
  end

  // Link state and reset handshake
  always_ff @(posedge can_clk) begin
    if (!can_rst_n) begin
      can_reset_request <= 1'b1;
      can_reset_ack <= 1'b0;
      pointer_cleared <= 1'b0;
      in_frame <= 1'b0;
      drop_frame <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      if (can_reset_request & core_reset_ack_sync) begin
        pointer_cleared <= 1'b1;
      end

      // Hold the request one more cycle after the pointer clear, so the cleared pointer has
      // settled in the core side's synchronizer before the core side may read again.
      if (pointer_cleared & core_reset_ack_sync) begin
        can_reset_request <= 1'b0;
      end

      can_reset_ack <= core_reset_request_sync;
      in_frame <= frame_open_next;

      if (core_reset_request_sync) begin
        drop_frame <= frame_open_next;
      end else if (link_accept & link_end) begin
        drop_frame <= 1'b0;
      end

      // An empty FIFO waits one cycle after valid, which gives the group clock time to start
      rx_ready <= ~can_open & ~full_next & (~empty_next | rx_valid);
    end
  end

  // The group's wake register is set by the can reset itself, and can_open holds it from then on
  assign wake_request = can_open | rx_valid | (write_gray != read_gray_sync);

  // Entry storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [33:0] stored_word;

    assign entry_write[entry] = entry_fill & (write_index == INDEX_BITS'(entry));

    canrx_clock_gate u_entry_gate (
      .clk         (can_clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_word <= {rx_abort, rx_last, rx_data};
    end

    assign entry_word[entry] = stored_word;
  end

  //--------------------------------------------------------------------------------------------
  // Core side

  logic [INDEX_BITS-1:0]   read_index;
  logic [DEPTH-1:0]        read_select;
  logic                    read_wrap;
  logic [INDEX_BITS-1:0]   read_index_step;
  logic                    read_wrap_step;
  logic [POINTER_BITS-1:0] read_gray_step;
  logic                    core_open;
  logic                    fifo_empty;
  logic                    word_slot_free;
  logic                    header_clear;
  logic                    frame_opening;
  logic                    pop_room;
  logic                    fifo_pop;
  logic [3:0]              head_flags;
  logic [31:0]             head_data;
  logic                    head_last;
  logic                    head_abort;
  logic                    head_end;
  logic [4:0]              next_index;
  logic [4:0]              final_index;
  logic                    remote_frame;
  logic                    skip_frame;
  logic                    frame_active;
  logic                    frame_start;
  logic                    at_final;
  logic                    pass_word;
  logic                    abort_word;
  logic                    malformed;
  logic                    frame_done;
  logic                    load_from_fifo;
  logic                    flush_abort;

  canrx_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  canrx_sync u_can_request_sync (
    .clk      (core_clk),
    .data_in  (can_reset_request),
    .data_out (can_reset_request_sync)
  );

  canrx_sync u_can_ack_sync (
    .clk      (core_clk),
    .data_in  (can_reset_ack),
    .data_out (can_reset_ack_sync)
  );

  assign core_open = core_reset_request | core_reset_ack | can_reset_request_sync | can_reset_ack_sync;
  assign fifo_empty = write_gray_sync == read_gray;
  assign word_slot_free = ~word_valid | word_ready;

  // Word 0 leaves the FIFO only into an empty word register and a store that has finished the
  // previous frame, so that it moves in the next cycle and its header can go to the filter now.
  assign frame_opening = frame_start & ~skip_frame;
  assign pop_room = frame_opening ? header_clear : word_slot_free;
  assign fifo_pop = ~core_open & ~fifo_empty & pop_room;

  // Abort, last, IDE and RTR of the head entry through a one-hot select, since they decide
  // header_valid and the filter's first row request in the same cycle
  always_comb begin
    head_flags = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_flags = head_flags | ({4{read_select[entry]}} & {entry_word[entry][33:32], entry_word[entry][30:29]});
    end
  end

  assign head_data = {entry_word[read_index][31], head_flags[1:0], entry_word[read_index][28:0]};
  assign head_last = head_flags[2];
  assign head_abort = head_flags[3];
  assign head_end = head_last | head_abort;

  // Frame parser
  assign frame_active = next_index != 5'd0;
  assign frame_start = ~frame_active;
  assign at_final = next_index == final_index;
  assign pass_word = ~skip_frame & (frame_start ? ~head_end : (~head_abort & (head_last == at_final)));
  assign abort_word = ~skip_frame & frame_active & (head_abort | (head_last != at_final));
  assign malformed = ~skip_frame & ~head_abort & (frame_start ? head_last : (head_last != at_final));
  assign frame_done = ~skip_frame & frame_active & (head_end | at_final);
  assign load_from_fifo = fifo_pop & (pass_word | abort_word);

  // A can reset that finds a frame open ends it with an abort word before the reset is acknowledged
  assign flush_abort = can_reset_request_sync & frame_active & word_slot_free;

  always_comb begin
    read_index_step = read_index + 1'b1;
    read_wrap_step = read_wrap;
    if (read_index == LAST_INDEX) begin
      read_index_step = '0;
      read_wrap_step = ~read_wrap;
    end
  end

  assign read_gray_step = pointer_gray(read_wrap_step, read_index_step);

  // A core reset moves the read pointer to zero at once. The can side may misjudge its fill for the
  // few cycles until the reset request reaches it, which is harmless because it then flushes the FIFO.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || can_reset_request_sync) begin
      read_index <= '0;
      read_select <= DEPTH'(1);
      read_wrap <= 1'b0;
      read_gray <= pointer_gray(1'b0, '0);
    end else if (fifo_pop) begin
      read_index <= read_index_step;
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      read_wrap <= read_wrap_step;
      read_gray <= read_gray_step;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_request <= 1'b1;
      core_reset_ack <= 1'b0;
      next_index <= '0;
      skip_frame <= 1'b0;
      word_valid <= 1'b0;
      header_clear <= 1'b0;
      format_error <= 1'b0;
    end else begin
      if (can_reset_ack_sync) begin
        core_reset_request <= 1'b0;
      end

      core_reset_ack <= can_reset_request_sync & frame_start & ~word_valid;
      format_error <= fifo_pop & malformed;

      // Between frames with the word register empty, the store's ready can only mean that it has
      // finished the last frame, and it stays so until a word moves.
      header_clear <= frame_start & ~word_valid & word_ready & ~header_valid;

      if (word_slot_free) begin
        word_valid <= load_from_fifo | flush_abort;
      end

      if (can_reset_request_sync) begin
        skip_frame <= 1'b0;
        if (flush_abort) begin
          next_index <= '0;
        end
      end else if (fifo_pop) begin
        if (skip_frame) begin
          skip_frame <= ~head_end;
        end else if (frame_start) begin
          next_index <= {4'd0, ~head_end};
        end else if (frame_done) begin
          next_index <= '0;
          skip_frame <= ~head_end;
        end else begin
          next_index <= next_index + 5'd1;
        end
      end
    end
  end

  // Header fields and word register payload
  always_ff @(posedge core_clk) begin
    if (fifo_pop & frame_start) begin
      remote_frame <= head_data[29];
      final_index <= '1;
    end else if (fifo_pop & (next_index == 5'd1)) begin
      final_index <= final_word_index(head_data[3:0], head_data[5], remote_frame);
    end

    if (load_from_fifo) begin
      word_data <= head_data;
      word_index <= next_index;
      word_last <= head_last | abort_word;
      word_abort <= abort_word;
    end else if (flush_abort) begin
      word_index <= next_index;
      word_last <= 1'b1;
      word_abort <= 1'b1;
    end
  end

  // Written out from registers and the head flags, so that the store's ready stays off this path
  assign header_valid = ~core_open & ~fifo_empty & header_clear & frame_opening & ~head_end;
  assign header_word = head_data;
  assign busy = word_valid | format_error | ~fifo_empty | core_open;

  // Design rules armed
  logic rules_armed;

  canrx_rule_arm u_rule_arm (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .armed (rules_armed)
  );

  // Design rules
  always @(posedge core_clk) begin
    if (core_rst_n && rules_armed && word_valid) begin
      assert (!(word_abort && word_index == 5'd0))
        else $error("canrx_ingest: abort word at index 0");
      assert (!word_abort || word_last)
        else $error("canrx_ingest: abort word without last");
      assert (word_ready || word_index != 5'd0)
        else $error("canrx_ingest: header word 0 held back by the store after header_valid");
    end
    if (core_rst_n && rules_armed) begin
      assert (read_select == DEPTH'(1) << read_index)
        else $error("canrx_ingest: one-hot read select out of step with the read index");
    end
  end

endmodule
