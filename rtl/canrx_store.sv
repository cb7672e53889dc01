// Frame store of the channel group. Each channel keeps the header words of its frame, waits for the
// filter's decision and then packs the data words into 128-bit beats for a slot the host cannot see:
// the put slot of FIFO 0 or FIFO 1, or a dedicated buffer whose new-data flag is clear. Word 0 goes
// last, and the frame is committed only after every one of its beats has reached the bank. The FIFO
// indices, fill levels and element counts live here, and the host's acknowledge reaches them
// through a three-stage pipeline.
module canrx_store (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        word_valid,
  input  logic [3:0][31:0]  word_data,
  input  logic [3:0][4:0]   word_index,
  input  logic [3:0]        word_last,
  input  logic [3:0]        word_abort,
  output logic [3:0]        word_ready,
  input  logic [3:0]        header_valid,

  input  logic              decision_valid,
  input  logic [1:0]        decision_channel,
  input  logic [1:0]        decision_action,
  input  logic [2:0]        decision_buffer,
  input  logic [6:0]        decision_index,
  input  logic              decision_no_match,

  input  logic [7:0][8:0]   fifo_base,
  input  logic [7:0][8:0]   fifo_size,
  input  logic [7:0]        fifo_overwrite,
  input  logic [7:0][8:0]   fifo_watermark,
  input  logic [7:0]        fifo_config_write,
  input  logic [3:0][8:0]   buffer_base,
  input  logic [3:0]        buffer_enable,
  input  logic [3:0]        buffer_config_write,

  input  logic              ack_valid,
  input  logic [2:0]        ack_fifo,
  input  logic [23:0]       ack_count,
  input  logic [31:0]       new_data_clear,

  output logic [7:0][8:0]   fifo_fill,
  output logic [7:0]        fifo_full,
  output logic [7:0]        fifo_at_watermark,
  output logic [7:0][8:0]   fifo_get,
  output logic [7:0][23:0]  fifo_get_count,
  output logic [31:0]       new_data,
  output logic [3:0][9:0]   irq_event,

  output logic [3:0]        beat_valid,
  output logic [3:0][10:0]  beat_addr,
  output logic [3:0][127:0] beat_data,
  input  logic [3:0]        beat_taken,
  input  logic [3:0]        beat_moving,

  output logic              busy
);

  localparam logic [1:0] ACTION_REJECT = 2'd0;
  localparam logic [1:0] ACTION_BUFFER = 2'd3;

  // FIFO state, FIFO f = 2 * channel + side
  logic [7:0][8:0]  put_index;
  logic [7:0][8:0]  get_index;
  logic [7:0][8:0]  fill;
  logic [7:0][23:0] get_count;
  logic [7:0]       full_seen;
  logic [7:0]       committed_seen;
  logic [7:0]       watermark_seen;

  // channel to FIFO
  logic [3:0]       commit_now;
  logic [3:0]       commit_to_fifo;
  logic [3:0]       commit_side;
  logic [3:0]       commit_to_buffer;
  logic [3:0][2:0]  commit_buffer;
  logic [3:0]       refused_now;
  logic             ack_lock;
  logic [3:0]       channel_active;

  // acknowledge pipeline
  logic             ack_stage2_valid;
  logic [2:0]       ack_stage2_fifo;
  logic [23:0]      ack_stage2_count;
  logic [8:0]       ack_stage2_distance;
  logic             ack_stage2_borrow;
  logic [14:0]      ack_stage2_count_high;
  logic             ack_stage2_near;
  logic [8:0]       ack_stage2_get;
  logic [8:0]       ack_stage2_size;
  logic [8:0]       ack_stage2_fill;
  logic [23:0]      ack_get_count;
  logic [9:0]       ack_low_difference;
  logic [14:0]      ack_stage2_high_less_one;
  logic [9:0]       ack_stage2_sum;
  logic [8:0]       ack_stage2_wrapped;
  logic             ack_stage2_committed;
  logic [8:0]       ack_stage2_fill_now;
  logic             ack_stage3_valid;
  logic [2:0]       ack_stage3_fifo;
  logic             ack_stage3_release;
  logic [8:0]       ack_stage3_get;
  logic [23:0]      ack_stage3_count;
  logic [8:0]       ack_stage3_fill;
  logic [8:0]       ack_stage3_fill_with_commit;

  // events
  logic [7:0]       stored_event;
  logic [7:0]       lost_event;
  logic [3:0]       buffer_new_event;
  logic [3:0]       buffer_lost_event;

  assign fifo_fill = fill;
  assign fifo_get = get_index;
  assign fifo_get_count = get_count;

  // Slot of an element as seen from its FIFO, for the assertions only
  function automatic logic slot_visible(input logic [8:0] element, input logic [8:0] base,
                                        input logic [8:0] get, input logic [8:0] count,
                                        input logic [8:0] size);
    int offset;
    offset = int'(element) - int'(base);
    if (offset < 0 || offset >= int'(size)) begin
      return 1'b0;
    end
    offset = (offset - int'(get) + int'(size)) % int'(size);
    return offset < int'(count);
  endfunction

  // Channels
  // Design rules armed
  logic rules_armed;

  canrx_rule_arm u_rule_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (rules_armed)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    localparam logic [1:0] CHANNEL = 2'(c);

    logic        frame_active;
    logic [1:0]  header_count;
    logic        ended;
    logic        aborted;
    logic        decision_owed;
    logic        decided;
    logic [1:0]  action;
    logic [2:0]  buffer;
    logic [6:0]  filter_index;
    logic        no_match;
    logic        cancelled;
    logic        discard;
    logic [8:0]  element_base;
    logic [8:0]  element_offset;
    logic [23:0] count_base;
    logic [8:0]  count_fill;
    logic [8:0]  element;
    logic [10:0] element_word;
    logic [1:0]  target_stage;
    logic        target_ready;
    logic [31:0] header_0;
    logic [31:0] header_1;
    logic [31:0] timestamp;
    logic [23:0] element_count;
    logic [1:0]  lane;
    logic [2:0]  data_word;
    logic        word_0_sent;
    logic        beat_full;
    logic [10:0] beat_word_addr;
    logic [127:0] beat_word_data;
    logic [2:0]  beats_pending;
    logic [4:0]  words_written;

    logic        decision_here;
    logic [2:0]  decision_fifo;
    logic        decision_to_fifo;
    logic        decision_to_buffer;
    logic        decision_refused;
    logic [8:0]  decision_base;
    logic [8:0]  decision_offset;
    logic        decision_config_write;
    logic        buffer_claimed;
    logic [2:0]  target_fifo;
    logic        to_fifo;
    logic        to_buffer;
    logic        target_config_write;
    logic        data_phase;
    logic        frame_over;
    logic        word_accept;
    logic        data_store;
    logic        beat_close;
    logic        word_0_due;
    logic        commit_due;
    logic        commit_request;
    logic        discard_done;
    logic        finish;

    // decision for this channel
    assign decision_here = decision_valid && decision_channel == CHANNEL;
    assign decision_fifo = {CHANNEL, decision_action[1]};
    assign decision_to_fifo = decision_action != ACTION_REJECT && decision_action != ACTION_BUFFER;
    assign decision_to_buffer = decision_action == ACTION_BUFFER;
    assign decision_config_write = (decision_to_fifo && fifo_config_write[decision_fifo]) || (decision_to_buffer && buffer_config_write[c]);

    // The new-data flag is sampled here, once, so a host clear at this edge is not seen by this frame.
    // No earlier frame of the channel can still hold the buffer, since word 0 of this frame was taken
    // only after that frame had committed or been dropped.
    assign decision_refused = (decision_to_fifo && fifo_size[decision_fifo] < 9'd2) || (decision_to_buffer && (!buffer_enable[c] || new_data[{CHANNEL, decision_buffer}]));

    assign decision_base = decision_to_buffer ? buffer_base[c] : fifo_base[decision_fifo];
    assign decision_offset = decision_to_buffer ? 9'(decision_buffer) : put_index[decision_fifo];

    // target of the frame in hand
    assign target_fifo = {CHANNEL, action[1]};
    assign to_fifo = action != ACTION_REJECT && action != ACTION_BUFFER;
    assign to_buffer = action == ACTION_BUFFER;
    assign target_config_write = (to_fifo && fifo_config_write[target_fifo]) || (to_buffer && buffer_config_write[c]);

    // word stream
    assign data_phase = header_count == 2'd3;
    assign frame_over = ended || aborted;
    assign word_ready[c] = !frame_active || (!frame_over && (!data_phase || (decided && (discard || (target_ready && !beat_full)))));
    assign word_accept = word_valid[c] && word_ready[c];
    assign data_store = word_accept && data_phase && !discard && !word_abort[c];
    assign beat_close = data_store && (lane == 2'd3 || word_last[c]);

    // end of frame
    assign word_0_due = ended && target_ready && !discard && !beat_full && !word_0_sent;
    assign commit_due = ended && word_0_sent && !discard && !beat_full && beats_pending == 3'd0;
    assign discard_done = !decision_owed && !beat_full && beats_pending == 3'd0 && (aborted || (ended && decided && discard));
    assign finish = commit_request || discard_done;
    assign commit_now[c] = commit_request && !discard;
    assign commit_to_fifo[c] = to_fifo;
    assign commit_side[c] = action[1];
    assign commit_to_buffer[c] = to_buffer;
    assign commit_buffer[c] = buffer;
    assign refused_now[c] = decision_here && decision_refused;
    assign buffer_claimed = decided && to_buffer && !discard;
    assign channel_active[c] = frame_active;

    assign beat_valid[c] = beat_full;
    assign beat_addr[c] = beat_word_addr;
    assign beat_data[c] = beat_word_data;

    // frame control
    always_ff @(posedge clk) begin
      if (!rst_n || finish) begin
        frame_active <= 1'b0;
        header_count <= 2'd0;
        ended <= 1'b0;
        aborted <= 1'b0;
        decided <= 1'b0;
        cancelled <= 1'b0;
        discard <= 1'b0;
        target_stage <= 2'd0;
        target_ready <= 1'b0;
        word_0_sent <= 1'b0;
        lane <= 2'd0;
        data_word <= 3'd1;
      end else begin
        if (word_accept) begin
          frame_active <= 1'b1;
          if (!data_phase) begin
            header_count <= header_count + 2'd1;
          end
          if (word_last[c] && word_abort[c]) begin
            aborted <= 1'b1;
          end
          if (word_last[c] && !word_abort[c]) begin
            ended <= 1'b1;
          end
        end

        // element address and count ready three cycles after the decision
        target_stage <= {target_stage[0], decision_here};
        if (target_stage[1]) begin
          target_ready <= 1'b1;
        end
        if (decision_here) begin
          decided <= 1'b1;
        end

        if ((decision_here && decision_config_write) || (decided && target_config_write)) begin
          cancelled <= 1'b1;
        end
        if ((decision_here && (decision_action == ACTION_REJECT || decision_refused || decision_config_write)) || (decided && target_config_write)) begin
          discard <= 1'b1;
        end

        if (data_store) begin
          lane <= beat_close ? 2'd0 : lane + 2'd1;
        end
        if (beat_close) begin
          data_word <= data_word + 3'd1;
        end
        if (word_0_due) begin
          word_0_sent <= 1'b1;
        end
      end
    end

    // The commit lands one edge after its request, which keeps the FIFO update on registers.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        commit_request <= 1'b0;
      end else begin
        commit_request <= commit_due && !commit_request && !ack_lock;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        decision_owed <= 1'b0;
      end else if (header_valid[c]) begin
        decision_owed <= 1'b1;
      end else if (decision_here) begin
        decision_owed <= 1'b0;
      end
    end

    // Decision, element address and element count. The count is GET_COUNT plus fill, which only a
    // commit of this channel or a FIFO reset can change while the frame is in hand. The operands are
    // taken in every cycle and used only in the one after the decision.
    always_ff @(posedge clk) begin
      if (decision_here) begin
        action <= decision_action;
        buffer <= decision_buffer;
        filter_index <= decision_index;
        no_match <= decision_no_match;
      end
      element_base <= decision_base;
      element_offset <= decision_offset;
      count_base <= decision_to_fifo ? get_count[decision_fifo] : 24'd0;
      count_fill <= decision_to_fifo ? fill[decision_fifo] : 9'd0;
      if (target_stage[0]) begin
        element <= element_base + element_offset;
        element_count <= count_base + 24'(count_fill);
      end
      element_word <= {element, 2'b00} + {2'b00, element};
    end

    // header hold
    always_ff @(posedge clk) begin
      if (word_accept && !data_phase) begin
        case (header_count)
          2'd0: header_0 <= word_data[c];
          2'd1: header_1 <= word_data[c];
          default: timestamp <= word_data[c];
        endcase
      end
    end

    // beat assembly
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_full <= 1'b0;
      end else if (beat_taken[c]) begin
        beat_full <= 1'b0;
      end else if (beat_close || word_0_due) begin
        beat_full <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (word_0_due) begin
        beat_word_data <= {element_count, no_match, filter_index, timestamp, header_1, header_0};
        beat_word_addr <= element_word;
      end else if (data_store) begin
        for (int i = 0; i < 4; i++) begin
          if (lane == 2'(i)) begin
            beat_word_data[32 * i +: 32] <= word_data[c];
          end else if (lane == 2'd0) begin
            beat_word_data[32 * i +: 32] <= 32'd0;
          end
        end
        beat_word_addr <= element_word + 11'(data_word);
      end
    end

    // beats handed to the bank port and not yet written
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beats_pending <= 3'd0;
      end else begin
        beats_pending <= beats_pending + 3'(beat_taken[c]) - 3'(beat_moving[c]);
      end
    end

    // Words of the element handed over, kept for the commit assertion only
    always_ff @(posedge clk) begin
      if (!rst_n || finish) begin
        words_written <= 5'd0;
      end else if (beat_taken[c]) begin
        words_written <= words_written | 5'(5'd1 << (beat_word_addr - element_word));
      end
    end

    // design rules
    always @(posedge clk) begin
      if (rst_n && rules_armed) begin
        if (word_accept && !data_phase) begin
          assert (word_index[c] == 5'(header_count))
            else $error("channel %0d: header word %0d arrived as index %0d", c, header_count, word_index[c]);
        end
        if (word_accept && data_phase) begin
          assert (word_index[c] >= 5'd3)
            else $error("channel %0d: data word with index %0d", c, word_index[c]);
        end
        if (word_accept && word_last[c] && !word_abort[c]) begin
          assert (header_count >= 2'd2)
            else $error("channel %0d: frame ended inside its header without abort", c);
        end
        if (data_store) begin
          assert (data_word <= 3'd4)
            else $error("channel %0d: more than 64 data bytes", c);
        end
        if (decision_here) begin
          assert (decision_owed)
            else $error("channel %0d: decision without a header", c);
        end
        if (decision_here && decision_to_buffer) begin
          assert (!(buffer_claimed && buffer == decision_buffer))
            else $error("channel %0d: decision for buffer %0d while an earlier frame to it is uncommitted", c, decision_buffer);
        end
        if (commit_now[c] && to_buffer) begin
          assert (!new_data[{CHANNEL, buffer}])
            else $error("channel %0d: commit into buffer %0d marked new", c, buffer);
        end
        if (beat_taken[c]) begin
          assert (beat_full && beat_word_addr - element_word <= 11'd4)
            else $error("channel %0d: beat outside element %0d", c, element);
          assert ((words_written & 5'(5'd1 << (beat_word_addr - element_word))) == 5'd0)
            else $error("channel %0d: element word written twice", c);
        end
        if (beat_moving[c]) begin
          assert (beats_pending != 3'd0)
            else $error("channel %0d: beat written that was never handed over", c);
        end
        if (beat_moving[c] && to_fifo && !cancelled) begin
          assert (element == fifo_base[target_fifo] + put_index[target_fifo])
            else $error("channel %0d: element %0d is not the put slot of FIFO %0d", c, element, target_fifo);
          assert (!slot_visible(element, fifo_base[target_fifo], get_index[target_fifo], fill[target_fifo], fifo_size[target_fifo]))
            else $error("channel %0d: bank write into visible element %0d of FIFO %0d", c, element, target_fifo);
        end
        if (beat_moving[c] && to_buffer && !cancelled) begin
          assert (!new_data[{CHANNEL, buffer}])
            else $error("channel %0d: bank write into buffer %0d marked new", c, buffer);
        end
        if (commit_now[c]) begin
          assert (beats_pending == 3'd0 && words_written == 5'((6'd1 << data_word) - 6'd1))
            else $error("channel %0d: commit with words %b written, %0d pending", c, words_written, beats_pending);
        end
      end
    end
  end

  // No commit is requested while an acknowledge is in stage 1, so none lands at the edge that ends
  // stage 2. Stage 2 corrects for a commit that lands at the edge ending stage 1, and an acknowledge
  // in stage 3 meets a commit in the same cycle and goes first. The acknowledge thus acts on the
  // state at the edge that ends stage 3.
  assign ack_lock = ack_valid;

  // Acknowledge stage 1: low bits of the distance from the get slot's count
  // Only a distance below 512 can release anything, so stage 2 compares the upper bits for equality
  // instead of subtracting them, and no 24-bit carry chain follows the FIFO select.
  assign ack_get_count = get_count[ack_fifo];
  assign ack_low_difference = {1'b0, ack_count[8:0]} - {1'b0, ack_get_count[8:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_stage2_valid <= 1'b0;
    end else begin
      ack_stage2_valid <= ack_valid;
    end
  end

  // Stage 1 registers load in every cycle, and stage 2 reads them only after an acknowledge.
  always_ff @(posedge clk) begin
    ack_stage2_fifo <= ack_fifo;
    ack_stage2_count <= ack_count;
    ack_stage2_distance <= ack_low_difference[8:0];
    ack_stage2_borrow <= ack_low_difference[9];
    ack_stage2_count_high <= ack_get_count[23:9];
    ack_stage2_get <= get_index[ack_fifo];
    ack_stage2_size <= fifo_size[ack_fifo];
    ack_stage2_fill <= fill[ack_fifo];
  end

  // Acknowledge stage 2: range check, new get slot and fill
  // A commit at the edge that ended stage 1 moved the next count on by one, so the range and the
  // new fill grow by one. If it dropped the oldest element, GET_COUNT and the get slot moved too,
  // but the slot and count after the acknowledged element stay the same, and an acknowledge of
  // the dropped element itself then leaves every index as the drop left it.
  assign ack_stage2_committed = committed_seen[ack_stage2_fifo];
  assign ack_stage2_fill_now = ack_stage2_fill + 9'(ack_stage2_committed);
  assign ack_stage2_high_less_one = ack_stage2_count[23:9] - 15'd1;
  assign ack_stage2_near = ack_stage2_borrow ? ack_stage2_high_less_one == ack_stage2_count_high : ack_stage2_count[23:9] == ack_stage2_count_high;
  assign ack_stage2_sum = {1'b0, ack_stage2_get} + {1'b0, ack_stage2_distance} + 10'd1;
  assign ack_stage2_wrapped = ack_stage2_sum[8:0] - ack_stage2_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_stage3_valid <= 1'b0;
    end else begin
      ack_stage3_valid <= ack_stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_stage2_valid) begin
      ack_stage3_fifo <= ack_stage2_fifo;
      ack_stage3_release <= ack_stage2_near && ack_stage2_distance < ack_stage2_fill_now;
      ack_stage3_get <= ack_stage2_sum >= {1'b0, ack_stage2_size} ? ack_stage2_wrapped : ack_stage2_sum[8:0];
      ack_stage3_count <= ack_stage2_count + 24'd1;
      ack_stage3_fill <= ack_stage2_fill_now - ack_stage2_distance - 9'd1;
      ack_stage3_fill_with_commit <= ack_stage2_fill_now - ack_stage2_distance;
    end
  end

  // FIFOs
  for (genvar f = 0; f < 8; f++) begin : g_fifo
    localparam int CHANNEL = f / 2;
    localparam logic SIDE = 1'(f % 2);
    localparam logic [1:0] ACTION = 2'(f % 2 + 1);

    logic       commit_here;
    logic       ack_here;
    logic       keeps;
    logic       drops_oldest;
    logic [8:0] put_step;
    logic [8:0] get_step;
    logic [8:0] put_next;
    logic [8:0] get_next;

    assign commit_here = commit_now[CHANNEL] && commit_to_fifo[CHANNEL] && commit_side[CHANNEL] == SIDE;
    assign ack_here = ack_stage3_valid && ack_stage3_fifo == 3'(f) && ack_stage3_release;

    assign fifo_full[f] = fill[f] == fifo_size[f] - 9'd1;
    assign fifo_at_watermark[f] = fifo_watermark[f] != 9'd0 && fill[f] >= fifo_watermark[f];

    assign put_step = put_index[f] + 9'd1;
    assign get_step = get_index[f] + 9'd1;
    assign put_next = put_step == fifo_size[f] ? 9'd0 : put_step;
    assign get_next = get_step == fifo_size[f] ? 9'd0 : get_step;

    // An acknowledge in the same cycle is applied first, so a full FIFO that it releases takes the
    // new element without dropping or refusing it.
    assign keeps = commit_here && (ack_here || !fifo_full[f]);
    assign drops_oldest = commit_here && !ack_here && fifo_full[f] && fifo_overwrite[f];

    always_ff @(posedge clk) begin
      if (!rst_n || fifo_config_write[f]) begin
        put_index[f] <= 9'd0;
        get_index[f] <= 9'd0;
        fill[f] <= 9'd0;
        get_count[f] <= 24'd0;
      end else if (ack_here) begin
        get_index[f] <= ack_stage3_get;
        get_count[f] <= ack_stage3_count;
        fill[f] <= commit_here ? ack_stage3_fill_with_commit : ack_stage3_fill;
        if (commit_here) begin
          put_index[f] <= put_next;
        end
      end else if (keeps) begin
        put_index[f] <= put_next;
        fill[f] <= fill[f] + 9'd1;
      end else if (drops_oldest) begin
        put_index[f] <= put_next;
        get_index[f] <= get_next;
        get_count[f] <= get_count[f] + 24'd1;
      end
    end

    // A reset of the FIFO at the commit edge wins, and the frame is lost without a trace.
    assign stored_event[f] = (keeps || drops_oldest) && !fifo_config_write[f];
    // A drop at the decision posts its event at once, whatever later becomes of the frame or the FIFO.
    assign lost_event[f] = (commit_here && !ack_here && fifo_full[f] && !fifo_config_write[f]) || (refused_now[CHANNEL] && decision_action == ACTION);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full_seen[f] <= 1'b0;
        watermark_seen[f] <= 1'b0;
        committed_seen[f] <= 1'b0;
      end else begin
        full_seen[f] <= fifo_full[f];
        watermark_seen[f] <= fifo_at_watermark[f];
        committed_seen[f] <= stored_event[f];
      end
    end

    // index invariants
    always @(posedge clk) begin
      if (rst_n && rules_armed && ack_stage2_valid && ack_stage2_fifo == 3'(f)) begin
        assert (!commit_here)
          else $error("FIFO %0d: commit while an acknowledge is in stage 2", f);
      end
      if (rst_n && rules_armed && fifo_size[f] >= 9'd2) begin
        assert (fill[f] < fifo_size[f] && put_index[f] < fifo_size[f] && get_index[f] < fifo_size[f])
          else $error("FIFO %0d: index or fill beyond size %0d", f, fifo_size[f]);
        assert ((int'(get_index[f]) + int'(fill[f])) % int'(fifo_size[f]) == int'(put_index[f]))
          else $error("FIFO %0d: put %0d, get %0d and fill %0d disagree", f, put_index[f], get_index[f], fill[f]);
      end
    end
  end

  // dedicated buffers
  for (genvar c = 0; c < 4; c++) begin : g_buffer
    assign buffer_new_event[c] = commit_now[c] && commit_to_buffer[c] && !buffer_config_write[c];
    assign buffer_lost_event[c] = refused_now[c] && decision_action == ACTION_BUFFER;

    for (genvar b = 0; b < 8; b++) begin : g_flag
      // A commit that sets the flag wins over a host clear at the same edge.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          new_data[8 * c + b] <= 1'b0;
        end else if (buffer_new_event[c] && commit_buffer[c] == 3'(b)) begin
          new_data[8 * c + b] <= 1'b1;
        end else if (new_data_clear[8 * c + b]) begin
          new_data[8 * c + b] <= 1'b0;
        end
      end
    end
  end

  // interrupt events
  for (genvar c = 0; c < 4; c++) begin : g_event
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        irq_event[c] <= 10'd0;
      end else begin
        irq_event[c][0] <= stored_event[2 * c];
        irq_event[c][1] <= fifo_at_watermark[2 * c] && !watermark_seen[2 * c];
        irq_event[c][2] <= fifo_full[2 * c] && !full_seen[2 * c];
        irq_event[c][3] <= lost_event[2 * c];
        irq_event[c][4] <= stored_event[2 * c + 1];
        irq_event[c][5] <= fifo_at_watermark[2 * c + 1] && !watermark_seen[2 * c + 1];
        irq_event[c][6] <= fifo_full[2 * c + 1] && !full_seen[2 * c + 1];
        irq_event[c][7] <= lost_event[2 * c + 1];
        irq_event[c][8] <= buffer_new_event[c];
        irq_event[c][9] <= buffer_lost_event[c];
      end
    end
  end

  assign busy = |channel_active || ack_stage2_valid || ack_stage3_valid || |committed_seen || |irq_event || full_seen != fifo_full || watermark_seen != fifo_at_watermark;

endmodule
