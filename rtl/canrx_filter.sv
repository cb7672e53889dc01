// Acceptance filter engine shared by the group's four channels. A round-robin picks a channel with a
// waiting header and the engine walks that channel's standard or extended list, one filter RAM row
// request per cycle. Each returned row is registered, compared element by element in one stage, and
// reduced to the first matching element in the next, which also registers the decision. A match ends
// the walk, and the rows still in flight are dropped by their walk tag when they come back.
module canrx_filter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       header_valid,
  input  logic [3:0][31:0] header_word,
  input  logic [3:0][3:0]  std_base,
  input  logic [3:0][7:0]  std_size,
  input  logic [3:0][3:0]  ext_base,
  input  logic [3:0][6:0]  ext_size,
  input  logic [3:0][5:0]  global_policy,
  output logic             flt_req,
  output logic [5:0]       flt_row,
  input  logic             flt_gnt,
  input  logic             flt_rvalid,
  input  logic [255:0]     flt_rdata,
  output logic             decision_valid,
  output logic [1:0]       decision_channel,
  output logic [1:0]       decision_action,
  output logic [2:0]       decision_buffer,
  output logic [6:0]       decision_index,
  output logic             decision_no_match,
  output logic             busy
);

  localparam int TAG_DEPTH = 8;
  localparam int TAG_POINTER_BITS = 3;

  // Rows in flight are capped below the tag FIFO depth. An uncontended walk keeps three.
  localparam logic [3:0] ROW_LIMIT = 4'd6;

  localparam logic [1:0] ACTION_REJECT = 2'd0;
  localparam logic [1:0] ACTION_FIFO0 = 2'd1;
  localparam logic [1:0] ACTION_FIFO1 = 2'd2;
  localparam logic [1:0] ACTION_BUFFER = 2'd3;

  typedef struct packed {
    logic [3:0] walk;
    logic [1:0] channel;
    logic       extended;
    logic [3:0] row_count;
    logic       last_row;
    logic [2:0] lane_limit;
  } row_tag_t;

  // Action of a non-matching frame
  function automatic logic [1:0] policy_action(input logic [1:0] policy);
    case (policy)
      2'd0:    return ACTION_FIFO0;
      2'd1:    return ACTION_FIFO1;
      default: return ACTION_REJECT;
    endcase
  endfunction

  // Decision action of an element, used only when the element hits
  function automatic logic [1:0] element_action(input logic [2:0] action);
    case (action)
      3'd1:    return ACTION_FIFO0;
      3'd2:    return ACTION_FIFO1;
      3'd4:    return ACTION_BUFFER;
      default: return ACTION_REJECT;
    endcase
  endfunction

  function automatic logic element_hit(
    input logic [2:0] action,
    input logic [1:0] filter_type,
    input logic       equal_first,
    input logic       equal_second,
    input logic       in_range,
    input logic       masked_equal
  );
    logic type_hit;
    case (filter_type)
      2'd0:    type_hit = in_range;
      2'd1:    type_hit = equal_first | equal_second;
      2'd2:    type_hit = masked_equal;
      default: type_hit = 1'b0;
    endcase
    case (action)
      3'd1, 3'd2, 3'd3: return type_hit;
      3'd4:             return equal_first;
      default:          return 1'b0;
    endcase
  endfunction

  //--------------------------------------------------------------------------------------------
  // Header intake and channel choice

  logic [3:0]        pending;
  logic [3:0]        header_held;
  logic [28:0]       header_identifier [4];
  logic [3:0]        header_extended;
  logic [3:0]        header_remote;
  logic [3:0]        candidate;
  logic [3:0]        candidate_extended;
  logic [3:0]        candidate_no_walk;
  logic [3:0][1:0]   candidate_quick_action;
  logic [3:0][3:0]   candidate_base;
  logic [3:0][3:0]   candidate_last_row;
  logic [3:0][2:0]   candidate_lane_limit;
  logic [3:0]        candidate_multi_row;
  logic [3:0][3:0]   candidate_second_row;
  logic [3:0]        priority_mask;
  logic [3:0]        masked_candidate;
  logic [3:0]        grant;
  logic              select_valid;
  logic              select_no_walk;
  logic [1:0]        select_channel;
  logic              select_extended;
  logic [1:0]        select_quick_action;
  logic [3:0]        select_base;
  logic [3:0]        select_last_row;
  logic [2:0]        select_lane_limit;
  logic              select_multi_row;
  logic [3:0]        select_second_row;

  // A header is taken in the cycle of header_valid, so the first row request leaves one cycle later
  for (genvar channel = 0; channel < 4; channel++) begin : g_candidate
    logic [7:0] std_clamped;
    logic [6:0] ext_clamped;
    logic [6:0] std_minus_one;
    logic [5:0] ext_minus_one;
    logic       remote;
    logic       list_empty;
    logic       remote_reject;

    assign candidate[channel] = pending[channel] | header_valid[channel];
    assign candidate_extended[channel] = header_valid[channel] ? header_word[channel][30] : header_extended[channel];
    assign remote = header_valid[channel] ? header_word[channel][29] : header_remote[channel];

    assign std_clamped = (std_size[channel] > 8'd128) ? 8'd128 : std_size[channel];
    assign ext_clamped = (ext_size[channel] > 7'd64) ? 7'd64 : ext_size[channel];
    assign std_minus_one = 7'(std_clamped - 8'd1);
    assign ext_minus_one = 6'(ext_clamped - 7'd1);

    assign list_empty = candidate_extended[channel] ? (ext_size[channel] == 7'd0) : (std_size[channel] == 8'd0);
    assign remote_reject = remote & (candidate_extended[channel] ? global_policy[channel][5] : global_policy[channel][4]);
    assign candidate_no_walk[channel] = list_empty | remote_reject;

    always_comb begin
      if (remote_reject) begin
        candidate_quick_action[channel] = ACTION_REJECT;
      end else if (candidate_extended[channel]) begin
        candidate_quick_action[channel] = policy_action(global_policy[channel][3:2]);
      end else begin
        candidate_quick_action[channel] = policy_action(global_policy[channel][1:0]);
      end
    end

    always_comb begin
      if (candidate_extended[channel]) begin
        candidate_base[channel] = ext_base[channel];
        candidate_last_row[channel] = ext_minus_one[5:2];
        candidate_lane_limit[channel] = {1'b0, ext_minus_one[1:0]};
        candidate_multi_row[channel] = ext_clamped > 7'd4;
      end else begin
        candidate_base[channel] = std_base[channel];
        candidate_last_row[channel] = std_minus_one[6:3];
        candidate_lane_limit[channel] = std_minus_one[2:0];
        candidate_multi_row[channel] = std_clamped > 8'd8;
      end
    end

    assign candidate_second_row[channel] = candidate_base[channel] + 4'd1;

    // The header registers follow the input until a header arrives, which keeps header_valid off
    // their enables.
    always_ff @(posedge clk) begin
      if (!header_held[channel]) begin
        header_identifier[channel] <= header_word[channel][28:0];
        header_extended[channel] <= header_word[channel][30];
        header_remote[channel] <= header_word[channel][29];
      end
    end
  end

  // Round robin: channels above the last grant first, then from channel 0
  assign masked_candidate = candidate & priority_mask;

  always_comb begin
    logic [3:0] requests;
    requests = (masked_candidate != 4'd0) ? masked_candidate : candidate;
    grant[0] = requests[0];
    grant[1] = requests[1] & ~requests[0];
    grant[2] = requests[2] & ~(|requests[1:0]);
    grant[3] = requests[3] & ~(|requests[2:0]);
  end

  always_comb begin
    select_valid = |candidate;
    select_no_walk = |(grant & candidate_no_walk);
    select_channel = {grant[3] | grant[2], grant[3] | grant[1]};
    select_extended = |(grant & candidate_extended);
    select_multi_row = |(grant & candidate_multi_row);
    select_quick_action = '0;
    select_base = '0;
    select_last_row = '0;
    select_lane_limit = '0;
    select_second_row = '0;
    for (int channel = 0; channel < 4; channel++) begin
      select_quick_action = select_quick_action | ({2{grant[channel]}} & candidate_quick_action[channel]);
      select_base = select_base | ({4{grant[channel]}} & candidate_base[channel]);
      select_last_row = select_last_row | ({4{grant[channel]}} & candidate_last_row[channel]);
      select_lane_limit = select_lane_limit | ({3{grant[channel]}} & candidate_lane_limit[channel]);
      select_second_row = select_second_row | ({4{grant[channel]}} & candidate_second_row[channel]);
    end
  end

  //--------------------------------------------------------------------------------------------
  // Row requests

  logic              walk_active;
  logic [1:0]        walk_channel;
  logic              walk_extended;
  logic [3:0]        walk_row;
  logic [3:0]        walk_row_count;
  logic [3:0]        walk_last_row;
  logic [2:0]        walk_lane_limit;
  logic [3:0]        walk_tag;
  logic              walk_stop;
  row_tag_t          request_tag;
  logic              quick_valid;
  logic [1:0]        quick_channel;
  logic [1:0]        quick_action;
  logic [3:0]        rows_in_flight;
  logic              request_slot_free;
  logic              room_for_row;
  logic              walk_issue;
  logic              walk_start;
  logic              quick_start;
  logic              request_moves;
  logic              decision_from_walk;
  logic [3:0]        decision_tag;
  logic              walk_decide;

  assign request_slot_free = ~flt_req | flt_gnt;
  assign room_for_row = (rows_in_flight + {3'd0, flt_req}) < ROW_LIMIT;
  assign request_moves = flt_req & flt_gnt;
  assign walk_stop = decision_valid & decision_from_walk & (decision_tag == walk_tag);
  assign walk_issue = walk_active & ~walk_stop & request_slot_free & room_for_row;
  assign walk_start = select_valid & ~select_no_walk & ~walk_active & request_slot_free & room_for_row;
  assign quick_start = select_valid & select_no_walk & ~quick_valid;

  // A header is held from its arrival until the decision for its channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_held <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        if (header_valid[channel]) begin
          header_held[channel] <= 1'b1;
        end else if (decision_valid && decision_channel == 2'(channel)) begin
          header_held[channel] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      priority_mask <= '0;
      walk_active <= 1'b0;
      walk_tag <= '0;
      flt_req <= 1'b0;
      quick_valid <= 1'b0;
    end else begin
      if (walk_start | quick_start) begin
        pending <= candidate & ~grant;
        priority_mask <= {grant[2:0], 1'b0} | {grant[1:0], 2'b0} | {grant[0], 3'b0};
      end else begin
        pending <= candidate;
      end

      if (request_slot_free) begin
        flt_req <= walk_issue | walk_start;
      end

      if (walk_start) begin
        walk_active <= select_multi_row;
        walk_tag <= walk_tag + 4'd1;
      end else if (walk_stop | (walk_issue & (walk_row_count == walk_last_row))) begin
        walk_active <= 1'b0;
      end

      if (quick_start) begin
        quick_valid <= 1'b1;
      end else if (quick_valid & ~walk_decide) begin
        quick_valid <= 1'b0;
      end
    end
  end

  // Payload registers load whenever they may, since flt_req or walk_active qualifies them
  always_ff @(posedge clk) begin
    if (request_slot_free) begin
      if (walk_active) begin
        flt_row <= {walk_channel, walk_row};
        request_tag.walk <= walk_tag;
        request_tag.channel <= walk_channel;
        request_tag.extended <= walk_extended;
        request_tag.row_count <= walk_row_count;
        request_tag.last_row <= walk_row_count == walk_last_row;
        request_tag.lane_limit <= walk_lane_limit;
      end else begin
        flt_row <= {select_channel, select_base};
        request_tag.walk <= walk_tag + 4'd1;
        request_tag.channel <= select_channel;
        request_tag.extended <= select_extended;
        request_tag.row_count <= 4'd0;
        request_tag.last_row <= ~select_multi_row;
        request_tag.lane_limit <= select_lane_limit;
      end
    end

    if (!walk_active) begin
      walk_channel <= select_channel;
      walk_extended <= select_extended;
      walk_row <= select_second_row;
      walk_row_count <= 4'd1;
      walk_last_row <= select_last_row;
      walk_lane_limit <= select_lane_limit;
    end else if (walk_issue) begin
      walk_row <= walk_row + 4'd1;
      walk_row_count <= walk_row_count + 4'd1;
    end

    if (!quick_valid) begin
      quick_channel <= select_channel;
      quick_action <= select_quick_action;
    end
  end

  //--------------------------------------------------------------------------------------------
  // Tags of rows in flight, in request order

  row_tag_t                    tag_store [TAG_DEPTH];
  logic [TAG_POINTER_BITS-1:0] tag_write;
  logic [TAG_POINTER_BITS-1:0] tag_read;
  logic [TAG_POINTER_BITS-1:0] tag_next_return;
  logic                        rvalid_capture;
  logic [255:0]                rdata_capture;
  row_tag_t                    next_return_tag;
  row_tag_t                    capture_tag;
  logic [28:0]                 capture_identifier;

  // The tag of the row returning in this cycle is one past the head when the head's own row
  // is in the capture register now, since the head is released only after capture.
  assign tag_next_return = tag_read + TAG_POINTER_BITS'(rvalid_capture);
  assign next_return_tag = tag_store[tag_next_return];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      rows_in_flight <= '0;
      rvalid_capture <= 1'b0;
    end else begin
      if (request_moves) begin
        tag_write <= tag_write + 1'b1;
      end
      if (rvalid_capture) begin
        tag_read <= tag_read + 1'b1;
      end
      rows_in_flight <= rows_in_flight + {3'd0, request_moves} - {3'd0, rvalid_capture};
      rvalid_capture <= flt_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_moves) begin
      tag_store[tag_write] <= request_tag;
    end
    rdata_capture <= flt_rdata;
    capture_tag <= next_return_tag;
    capture_identifier <= header_identifier[next_return_tag.channel];
  end

  //--------------------------------------------------------------------------------------------
  // Compare stage

  logic [10:0]     std_identifier;
  logic [7:0]      std_hit;
  logic [3:0]      ext_hit;
  logic [7:0]      lane_in_list;
  logic [7:0]      lane_hit;
  logic [7:0][1:0] lane_action;
  logic [7:0][2:0] lane_buffer;
  logic            compare_valid;
  logic [3:0]      compare_walk;
  logic [1:0]      compare_channel;
  logic            compare_extended;
  logic [3:0]      compare_row_count;
  logic            compare_last_row;
  logic [7:0]      compare_hit;
  logic [7:0][1:0] compare_action;
  logic [7:0][2:0] compare_buffer;

  assign std_identifier = capture_identifier[28:18];

  // Standard element: type [31:30], action [29:27], ID1 [26:16], ID2 [10:0]
  for (genvar lane = 0; lane < 8; lane++) begin : g_std_lane
    assign std_hit[lane] = element_hit(
      rdata_capture[32*lane+27 +: 3],
      rdata_capture[32*lane+30 +: 2],
      std_identifier == rdata_capture[32*lane+16 +: 11],
      std_identifier == rdata_capture[32*lane +: 11],
      (std_identifier >= rdata_capture[32*lane+16 +: 11]) & (std_identifier <= rdata_capture[32*lane +: 11]),
      ((std_identifier ^ rdata_capture[32*lane+16 +: 11]) & rdata_capture[32*lane +: 11]) == 11'd0
    );
  end

  // Extended element: action A[31:29], ID1 A[28:0], type B[31:30], ID2 B[28:0]
  for (genvar lane = 0; lane < 4; lane++) begin : g_ext_lane
    assign ext_hit[lane] = element_hit(
      rdata_capture[64*lane+29 +: 3],
      rdata_capture[64*lane+62 +: 2],
      capture_identifier == rdata_capture[64*lane +: 29],
      capture_identifier == rdata_capture[64*lane+32 +: 29],
      (capture_identifier >= rdata_capture[64*lane +: 29]) & (capture_identifier <= rdata_capture[64*lane+32 +: 29]),
      ((capture_identifier ^ rdata_capture[64*lane +: 29]) & rdata_capture[64*lane+32 +: 29]) == 29'd0
    );
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_in_list[lane] = ~capture_tag.last_row | (3'(lane) <= capture_tag.lane_limit);
      if (!capture_tag.extended) begin
        lane_hit[lane] = lane_in_list[lane] & std_hit[lane];
        lane_action[lane] = element_action(rdata_capture[32*lane+27 +: 3]);
        lane_buffer[lane] = (rdata_capture[32*lane+27 +: 3] == 3'd4) ? rdata_capture[32*lane +: 3] : 3'd0;
      end else if (lane < 4) begin
        lane_hit[lane] = lane_in_list[lane] & ext_hit[lane];
        lane_action[lane] = element_action(rdata_capture[64*lane+29 +: 3]);
        lane_buffer[lane] = (rdata_capture[64*lane+29 +: 3] == 3'd4) ? rdata_capture[64*lane+32 +: 3] : 3'd0;
      end else begin
        lane_hit[lane] = 1'b0;
        lane_action[lane] = ACTION_REJECT;
        lane_buffer[lane] = 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= rvalid_capture;
    end
  end

  always_ff @(posedge clk) begin
    compare_walk <= capture_tag.walk;
    compare_channel <= capture_tag.channel;
    compare_extended <= capture_tag.extended;
    compare_row_count <= capture_tag.row_count;
    compare_last_row <= capture_tag.last_row;
    compare_hit <= lane_hit;
    compare_action <= lane_action;
    compare_buffer <= lane_buffer;
  end

  //--------------------------------------------------------------------------------------------
  // Priority stage and decision

  logic [3:0] closed_walk;
  logic       compare_live;
  logic       any_hit;
  logic [2:0] first_lane;
  logic [3:0] compare_policy;
  logic [1:0] miss_action;

  always_comb begin
    first_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (compare_hit[lane]) begin
        first_lane = 3'(lane);
      end
    end
  end

  // Rows of a walk that has already been decided still come back and are dropped here
  assign compare_live = compare_valid & (compare_walk != closed_walk);
  assign any_hit = |compare_hit;
  assign walk_decide = compare_live & (any_hit | compare_last_row);
  assign compare_policy = 4'(global_policy[compare_channel]);
  assign miss_action = compare_extended ? policy_action(compare_policy[3:2]) : policy_action(compare_policy[1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      closed_walk <= '0;
    end else begin
      decision_valid <= walk_decide | quick_valid;
      if (walk_decide) begin
        closed_walk <= compare_walk;
      end
    end
  end

  always_ff @(posedge clk) begin
    decision_from_walk <= walk_decide;
    decision_tag <= compare_walk;
    if (walk_decide) begin
      decision_channel <= compare_channel;
      decision_no_match <= ~any_hit;
      if (any_hit) begin
        decision_action <= compare_action[first_lane];
        decision_buffer <= compare_buffer[first_lane];
        if (compare_extended) begin
          decision_index <= {1'b0, compare_row_count, first_lane[1:0]};
        end else begin
          decision_index <= {compare_row_count, first_lane};
        end
      end else begin
        decision_action <= miss_action;
        decision_buffer <= 3'd0;
        decision_index <= 7'd0;
      end
    end else begin
      decision_channel <= quick_channel;
      decision_no_match <= 1'b1;
      decision_action <= quick_action;
      decision_buffer <= 3'd0;
      decision_index <= 7'd0;
    end
  end

  assign busy = (|pending) | walk_active | flt_req | (rows_in_flight != 4'd0) | rvalid_capture
              | compare_valid | quick_valid | decision_valid;

  // Design rules armed
  logic rules_armed;

  canrx_rule_arm u_rule_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (rules_armed)
  );

  // Design rules
  always @(posedge clk) begin
    if (rst_n && rules_armed) begin
      assert (!flt_rvalid || rows_in_flight > {3'd0, rvalid_capture})
        else $error("canrx_filter: row returned with none requested");
      assert (rows_in_flight <= 4'(TAG_DEPTH))
        else $error("canrx_filter: tag store overflow");
      for (int channel = 0; channel < 4; channel++) begin
        assert (!(header_valid[channel] && header_held[channel]))
          else $error("canrx_filter: second header on channel %0d before its decision", channel);
      end
    end
  end

endmodule
