// Link window and retry control

module window
  import fec_pkg::*;
#(
  parameter int REORDER_DEPTH = 128
) (
  input  logic        clk,
  input  logic        rst,

  // received control and initialization flits
  input  logic        rx_ctrl_valid,
  input  logic [3:0]  rx_ctrl_type,
  input  logic        rx_ctrl_goback,
  input  logic [9:0]  rx_ctrl_seq,
  input  logic [9:0]  rx_ctrl_field2,
  input  logic [7:0]  rx_ctrl_field3,

  // receive progress
  input  logic [9:0]  rx_expected,
  input  logic        rx_deliver,
  input  logic        rx_dup,
  input  logic        rx_nak_valid,
  input  logic [9:0]  rx_nak_seq,
  input  logic [7:0]  rx_nak_count,
  input  logic        rx_nak_goback,
  output logic        rx_link_up,
  output logic        rx_rebase,
  output logic [9:0]  rx_rebase_seq,

  // control flit to send
  output logic        ctrl_valid,
  output logic [3:0]  ctrl_type,
  output logic        ctrl_goback,
  output logic [9:0]  ctrl_seq,
  output logic [9:0]  ctrl_field2,
  output logic [7:0]  ctrl_field3,
  input  logic        ctrl_taken,

  // retry
  output logic        retry_valid,
  output logic [9:0]  retry_seq,
  input  logic        retry_taken,
  output logic        retry_pending,

  // new flits
  output logic        tx_allow,
  output logic [9:0]  tx_seq,
  input  logic        tx_new_flit,
  input  logic        replay_done,
  input  logic [9:0]  replay_done_seq,

  // host credits
  output logic        w_crd_valid,
  output logic [7:0]  w_crd_flits,
  output logic        w_link_up,

  // thresholds
  input  logic [5:0]  cfg_ack_coalesce,
  input  logic [11:0] cfg_ack_timer,
  input  logic [15:0] cfg_replay_timer,
  input  logic [11:0] cfg_init_interval,

  // counter events and status
  output logic        ev_nak_sent,
  output logic        ev_nak_received,
  output logic        ev_retried,
  output logic        ev_goback,
  output logic        ev_link_init,
  output logic        st_link_up,
  output logic        st_requesting,
  output logic        st_answering,
  output logic [7:0]  st_far_depth
);

  localparam int SLOTS = 128;

  // slots first .. first+count-1, wrapping at 128
  function automatic logic [SLOTS-1:0] slot_range(input logic [6:0] first, input logic [7:0] count);
    logic [7:0] stop;
    logic [SLOTS-1:0] from_first;
    logic [SLOTS-1:0] below_stop;
    stop = {1'b0, first} + count;
    for (int i = 0; i < SLOTS; i++) begin
      from_first[i] = 7'(i) >= first;
      below_stop[i] = 7'(i) < stop[6:0];
    end
    if (count[7]) slot_range = '1;
    else if (stop[7]) slot_range = from_first | below_stop;
    else slot_range = from_first & below_stop;
  endfunction

  // slots at or above point, decoded by group and bit so that no compare ripples across slots
  function automatic logic [SLOTS-1:0] at_or_above(input logic [6:0] point);
    logic [15:0] group_above;
    logic [15:0] group_equal;
    logic [7:0]  bit_at_or_above;
    logic [SLOTS-1:0] result;
    for (int g = 0; g < 16; g++) begin
      group_above[g] = 4'(g) > point[6:3];
      group_equal[g] = 4'(g) == point[6:3];
    end
    for (int b = 0; b < 8; b++) bit_at_or_above[b] = 3'(b) >= point[2:0];
    for (int i = 0; i < SLOTS; i++) result[i] = group_above[i / 8] || (group_equal[i / 8] && bit_at_or_above[i % 8]);
    return result;
  endfunction

  // slots no younger than point, in age order from the base given by its thermometer
  function automatic logic [SLOTS-1:0] at_or_after(input logic [SLOTS-1:0] base_up, input logic [6:0] point, input logic point_up);
    logic [SLOTS-1:0] above;
    above = at_or_above(point);
    if (point_up) return ~base_up | above;
    else return ~base_up & above;
  endfunction

  // lowest set bit in two levels: first group of eight, then first bit of that group, both one-hot
  function automatic logic [23:0] lowest_one(input logic [SLOTS-1:0] bits, input logic [15:0] group_any);
    logic [15:0] group_first;
    logic [7:0]  bit_first [16];
    logic [7:0]  chosen;
    for (int g = 0; g < 16; g++) group_first[g] = group_any[g] && (group_any & 16'((17'd1 << g) - 17'd1)) == 16'd0;
    for (int g = 0; g < 16; g++) begin
      for (int b = 0; b < 8; b++) bit_first[g][b] = bits[8*g + b] && (bits[8*g +: 8] & 8'((9'd1 << b) - 9'd1)) == 8'd0;
    end
    chosen = 8'd0;
    for (int g = 0; g < 16; g++) chosen = chosen | (group_first[g] ? bit_first[g] : 8'd0);
    return {group_first, chosen};
  endfunction

  function automatic logic [3:0] index16(input logic [15:0] one_hot);
    logic [3:0] result;
    result = 4'd0;
    for (int i = 0; i < 16; i++) if (one_hot[i]) result = result | 4'(i);
    return result;
  endfunction

  function automatic logic [2:0] index8(input logic [7:0] one_hot);
    logic [2:0] result;
    result = 3'd0;
    for (int i = 0; i < 8; i++) if (one_hot[i]) result = result | 3'(i);
    return result;
  endfunction

  // a below b, written out bit by bit so that no carry chain is built
  function automatic logic slot_less(input logic [6:0] a, input logic [6:0] b);
    logic result;
    logic higher_equal;
    result = 1'b0;
    higher_equal = 1'b1;
    for (int i = 6; i >= 0; i--) begin
      result = result | (higher_equal & !a[i] & b[i]);
      higher_equal = higher_equal & (a[i] == b[i]);
    end
    return result;
  endfunction

  // three operands through one carry-save row and a single add
  function automatic logic [9:0] sum3(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    logic [9:0] partial;
    logic [9:0] carry;
    partial = a ^ b ^ c;
    carry = {(a[8:0] & b[8:0]) | (a[8:0] & c[8:0]) | (b[8:0] & c[8:0]), 1'b0};
    return partial + carry;
  endfunction

  // covering range of a pending and a new NAK, as seq, count, end and the end of a full count
  function automatic logic [37:0] nak_merge(input logic [9:0] base_seq, input logic [7:0] base_count, input logic [9:0] base_end,
                                            input logic [9:0] base_full_end, input logic [9:0] new_seq, input logic [7:0] new_count,
                                            input logic [9:0] new_end, input logic [9:0] new_full_end);
    logic [9:0] start_offset;
    logic [9:0] end_offset;
    logic [9:0] size_from_base;
    logic [9:0] size_from_new;
    logic       far;
    logic       new_first;
    logic       new_last;
    logic [9:0] size;
    logic       full;
    logic [37:0] result;
    start_offset = new_seq - base_seq;
    end_offset = new_end - base_end;
    size_from_base = new_end - base_seq;
    size_from_new = base_end - new_seq;
    far = start_offset[9] != start_offset[8];
    new_first = start_offset[9];
    new_last = !end_offset[9] && new_end != base_end;
    case ({new_first, new_last})
      2'b00: size = 10'(base_count);
      2'b01: size = size_from_base;
      2'b10: size = size_from_new;
      default: size = 10'(new_count);
    endcase
    full = far || size[9:8] != 2'd0;
    result[37:28] = new_first ? new_seq : base_seq;
    result[27:20] = full ? 8'd255 : size[7:0];
    if (full) result[19:10] = new_first ? new_full_end : base_full_end;
    else result[19:10] = new_last ? new_end : base_end;
    result[9:0] = new_first ? new_full_end : base_full_end;
    return result;
  endfunction

  // slot mask from a group one-hot and a bit one-hot
  function automatic logic [SLOTS-1:0] slot_mask(input logic [15:0] group, input logic [7:0] bits);
    logic [SLOTS-1:0] result;
    for (int i = 0; i < SLOTS; i++) result[i] = group[i / 8] && bits[i % 8];
    return result;
  endfunction

  // initialization state
  logic        requesting;
  logic        answering;
  logic        answer_held;
  logic        link_up;
  logic        req_due;
  logic        ans_due;
  logic        cfm_due;
  logic [11:0] init_count;
  logic [7:0]  far_depth;
  logic [7:0]  epoch;
  logic [7:0]  far_epoch;
  logic        rst_last;

  // transmit state
  logic [9:0]       next_seq;
  logic [9:0]       ack_base;
  logic [7:0]       outstanding;
  logic [SLOTS-1:0] window_slots;
  logic [SLOTS-1:0] queued;
  logic [SLOTS-1:0] written;
  logic [15:0]      replay_count;
  logic             replay_due;
  logic             grant_due;

  // acknowledge state
  logic [9:0]  acked;
  logic [1:0]  rebase_recent;
  logic        ack_due;
  logic        ack_cause_seen;
  logic        dup_due;
  logic        dup_last;
  logic [11:0] ack_count;
  logic        nak_due;
  logic [9:0]  nak_seq;
  logic [7:0]  nak_count;
  logic [9:0]  nak_end;
  logic [9:0]  nak_full_end;
  logic        nak_goback;

  // thresholds less one, registered
  logic [11:0] init_limit;
  logic [11:0] ack_limit;
  logic [15:0] replay_limit;

  // lookups of the received header, registered ahead of acceptance
  // rx_check holds the header from two cycles ahead of rx_ctrl_valid, and control flits
  // are accepted at least eight cycles apart, so no release or clear can land between
  // a lookup and its use. A flit started or written in between is allowed for.
  logic        ahead_req;
  logic        ahead_ans;
  logic        ahead_cfm;
  logic        ahead_ctrl;
  logic        ahead_nak;
  logic        ahead_epoch;
  logic        ahead_ack_in;
  logic        ahead_ack_in_new;
  logic [7:0]  ahead_release;
  logic        ahead_release_all;
  logic [9:0]  ahead_ack_next;
  logic        ahead_base_up;
  logic [7:0]  ahead_span_with_new;
  logic [7:0]  ahead_span_without_new;
  logic        ahead_beyond;
  logic        ahead_beyond_new;
  logic [7:0]  ahead_depth;
  logic        ahead_fast;
  logic [9:0]  ahead_first_seq;
  logic [15:0] ahead_first_group;
  logic [7:0]  ahead_first_bit;
  logic        started_last;

  // decode the received flit
  logic got_req;
  logic got_ans;
  logic got_cfm;
  logic got_ctrl;

  assign got_req = rx_ctrl_valid && ahead_req;
  assign got_ans = rx_ctrl_valid && ahead_ans;
  assign got_cfm = rx_ctrl_valid && ahead_cfm;
  assign got_ctrl = rx_ctrl_valid && ahead_ctrl && link_up;

  // register the slot grants before any use
  // tx_stamp holds a granted slot for a whole flit, so it never grants the still-presented
  // retry or control flit again in the next cycle. The window acts on the grant then.
  logic retry_sent;
  logic ctrl_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_sent <= 1'b0;
      ctrl_sent <= 1'b0;
    end else begin
      retry_sent <= retry_taken;
      ctrl_sent <= ctrl_taken;
    end
  end

  // count core resets into the epoch, which has no reset
  // The count is taken on the first cycle of a reset rather than as it ends. The value
  // after the reset is the same, and the first request out of reset already carries it.
  always_ff @(posedge clk) begin
    rst_last <= rst;
    if (rst && !rst_last) epoch <= epoch + 8'd1;
  end

  // note the epoch of the request being answered
  logic [7:0] far_epoch_next;

  assign far_epoch_next = got_req ? rx_ctrl_field3 : far_epoch;

  always_ff @(posedge clk) begin
    far_epoch <= far_epoch_next;
  end

  // link initialization
  logic epoch_match;
  logic answering_kept;
  logic rebase;
  logic requesting_next;
  logic answering_next;
  logic link_up_next;
  logic init_tick;

  assign epoch_match = ahead_epoch;
  assign answering_kept = got_req || (answering && !got_cfm);
  assign rebase = got_req || (got_ans && !link_up && (!requesting || epoch_match));
  assign requesting_next = requesting && !(got_ans && epoch_match);
  assign answering_next = answering_kept || (requesting && got_ans && epoch_match && rx_ctrl_goback);
  assign link_up_next = !requesting_next && !answering_next;
  assign init_tick = (requesting || answering) && init_count >= init_limit;

  // hold answers after a flagged answer until a request arrives
  always_ff @(posedge clk) begin
    if (rst) answer_held <= 1'b0;
    else if (got_req || got_cfm) answer_held <= 1'b0;
    else if (requesting && !answering && got_ans && epoch_match && rx_ctrl_goback) answer_held <= 1'b1;
  end

  // replay buffer empties on a far-end request and stays empty while the link is down
  logic empty_replay;

  assign empty_replay = got_req || !link_up;

  // ACK against the outstanding flits
  logic [9:0] ack_offset;
  logic       ack_hit;
  logic [7:0] release_count;

  assign ack_offset = rx_ctrl_seq - ack_base;
  assign ack_hit = got_ctrl && (started_last ? ahead_ack_in_new : ahead_ack_in);
  assign release_count = ack_hit ? ahead_release : 8'd0;

  // window edges, with both spans computed ahead of the new-flit select
  logic [9:0] next_seq_next;
  logic [9:0] ack_seq_next;
  logic [9:0] span_with_new;
  logic [9:0] span_without_new;
  logic [9:0] ack_base_next;
  logic [7:0] outstanding_next;

  assign next_seq_next = next_seq + 10'(tx_new_flit);
  assign ack_seq_next = rx_ctrl_seq + 10'd1;
  assign span_with_new = next_seq_next - rx_ctrl_seq;
  assign span_without_new = next_seq_next + ~rx_ctrl_seq;

  always_comb begin
    if (empty_replay) begin
      ack_base_next = next_seq_next;
      outstanding_next = 8'd0;
    end else if (ack_hit) begin
      ack_base_next = ahead_ack_next;
      outstanding_next = tx_new_flit ? ahead_span_with_new : ahead_span_without_new;
    end else begin
      ack_base_next = ack_base;
      outstanding_next = outstanding + 8'(tx_new_flit);
    end
  end

  // NAK start against the window, behind means before ack_base
  logic       nak_in;
  logic [9:0] nak_offset;
  logic       nak_behind;
  logic [9:0] nak_last;

  assign nak_in = got_ctrl && ahead_nak;
  assign nak_offset = rx_ctrl_field2 - ack_base;
  assign nak_behind = nak_offset[9];
  assign nak_last = rx_ctrl_field2 + 10'(rx_ctrl_field3);

  // NAK end against ack_base, for the marks
  logic [9:0] base_to_end;

  assign base_to_end = ack_base - rx_ctrl_field2;

  // work handed to the next cycle: release and NAK marks
  logic              release_pending;
  logic              release_all;
  logic              mark_pending;
  logic              base_up;
  logic [6:0]        mark_start;
  logic              start_up;
  logic              mark_behind;
  logic [6:0]        mark_last;
  logic              last_up;
  logic              stop_none;
  logic              stop_all;
  logic              mark_skip_new;
  logic [6:0]        mark_new_slot;
  logic              slots_clear;

  // the end of the NAK range against next_seq, meaningful when the start is not beyond
  logic [9:0] last_to_next;

  assign last_to_next = nak_last - next_seq;

  always_ff @(posedge clk) begin
    if (rst || empty_replay) begin
      release_pending <= 1'b0;
      mark_pending <= 1'b0;
    end else begin
      release_pending <= ack_hit;
      mark_pending <= nak_in && !(started_last ? ahead_beyond_new : ahead_beyond);
    end
  end

  // bitmaps are emptied a cycle after the event, from a register
  always_ff @(posedge clk) begin
    if (rst) slots_clear <= 1'b1;
    else slots_clear <= empty_replay;
  end

  always_ff @(posedge clk) begin
    release_all <= ahead_release_all;
    base_up <= ahead_base_up;
    mark_start <= rx_ctrl_field2[6:0];
    start_up <= rx_ctrl_field2[6:0] >= ack_base[6:0];
    mark_behind <= nak_behind;
    mark_last <= nak_last[6:0];
    last_up <= nak_last[6:0] >= ack_base[6:0];
    stop_none <= !rx_ctrl_goback && nak_behind && base_to_end >= 10'(rx_ctrl_field3);
    stop_all <= rx_ctrl_goback || !last_to_next[9];
    mark_skip_new <= tx_new_flit;
    mark_new_slot <= next_seq[6:0];
  end

  // thermometer of the previous ack_base, which the pending work is relative to
  logic [9:0]       base_prev;
  logic [SLOTS-1:0] from_base;

  logic [9:0]       base_negated;

  always_ff @(posedge clk) begin
    base_prev <= ack_base;
    base_negated <= 10'd0 - ack_base;
    from_base <= at_or_above(ack_base[6:0]);
  end

  // slot maps for the NAK bypass, exact while no release or clear is pending
  // Then ack_base has not moved for a cycle, so it equals base_prev and the thermometer is current.
  logic [SLOTS-1:0] base_slot;
  logic [SLOTS-1:0] slots_up;
  logic [SLOTS-1:0] slots_wrap;
  logic [SLOTS-1:0] open_after;
  logic [SLOTS-1:0] written_after;
  logic [2:0]       base_high;
  logic [2:0]       wrap_high;

  assign base_slot = from_base & ~{from_base[SLOTS-2:0], 1'b0};
  assign slots_up = window_slots & from_base;
  assign slots_wrap = window_slots & ~from_base;
  assign open_after = {window_slots[0], window_slots[SLOTS-1:1]} & ~{base_slot[0], base_slot[SLOTS-1:1]};
  assign written_after = {written[0], written[SLOTS-1:1]};
  assign base_high = base_prev[9:7];
  assign wrap_high = base_prev[9:7] + 3'd1;

  // lookups are void after a release or clear, and for an ACK of a flit started meanwhile
  // Such a NAK falls back to the scheduler. The ACK case cannot arise on a real link.
  logic ahead_clean;

  assign ahead_clean = !release_pending && !slots_clear && !mark_pending && !(tx_new_flit && rx_ctrl_seq == next_seq);

  // look up the NAK start and the ACK, two cycles ahead of acceptance
  // A replay row written in the cycle after the lookup is added before use.
  logic nak_slot_up;
  logic nak_slot_wrap;
  logic nak_slot_written;
  logic nak_slot_from_base;
  logic ack_slot_up;
  logic ack_slot_wrap;
  logic ack_slot_from_base;
  logic ack_next_open;
  logic ack_next_written;
  logic base_written;
  logic look_clean;
  logic look_open;

  always_ff @(posedge clk) begin
    nak_slot_up <= slots_up[rx_ctrl_field2[6:0]];
    nak_slot_wrap <= slots_wrap[rx_ctrl_field2[6:0]];
    nak_slot_written <= written[rx_ctrl_field2[6:0]] || (replay_done && replay_done_seq[6:0] == rx_ctrl_field2[6:0]);
    nak_slot_from_base <= from_base[rx_ctrl_field2[6:0]];
    ack_slot_up <= slots_up[rx_ctrl_seq[6:0]];
    ack_slot_wrap <= slots_wrap[rx_ctrl_seq[6:0]];
    ack_slot_from_base <= from_base[rx_ctrl_seq[6:0]];
    ack_next_open <= open_after[rx_ctrl_seq[6:0]];
    ack_next_written <= written_after[rx_ctrl_seq[6:0]] || (replay_done && replay_done_seq[6:0] == ack_seq_next[6:0]);
    base_written <= written[base_prev[6:0]] || (replay_done && replay_done_seq[6:0] == base_prev[6:0]);
    look_clean <= ahead_clean;
    look_open <= outstanding != 8'd0;
  end

  logic start_written;
  logic ack_next_done;
  logic base_done;

  assign start_written = nak_slot_written || (replay_done && replay_done_seq[6:0] == rx_ctrl_field2[6:0]);
  assign ack_next_done = ack_next_written || (replay_done && replay_done_seq[6:0] == ack_seq_next[6:0]);
  assign base_done = base_written || (replay_done && replay_done_seq[6:0] == base_prev[6:0]);

  // the upper bits pick which copy of a slot is outstanding
  logic nak_in_window;
  logic fast_ack;

  assign nak_in_window = (nak_slot_up && rx_ctrl_field2[9:7] == base_high) || (nak_slot_wrap && rx_ctrl_field2[9:7] == wrap_high);
  assign fast_ack = ((ack_slot_up && rx_ctrl_seq[9:7] == base_high) || (ack_slot_wrap && rx_ctrl_seq[9:7] == wrap_high));

  // start behind ack_base, from the upper bits less the borrow of the slot
  logic [2:0] high_gap;
  logic [2:0] high_gap_borrow;
  logic       fast_behind;

  assign high_gap = rx_ctrl_field2[9:7] - base_high;
  assign high_gap_borrow = rx_ctrl_field2[9:7] - wrap_high;
  assign fast_behind = nak_slot_from_base ? high_gap[2] : high_gap_borrow[2];

  // start at or before the ACK in window order
  logic start_first;

  assign start_first = (nak_slot_from_base && !ack_slot_from_base)
                       || (nak_slot_from_base == ack_slot_from_base && !slot_less(rx_ctrl_seq[6:0], rx_ctrl_field2[6:0]));

  // NAK end past the flit after the ACK and past ack_base
  // Both distances from the start are below 640 here, so a result of 1 to 255 means covered.
  logic [9:0] end_past_ack;
  logic [9:0] end_past_base;
  logic       ack_next_covered;
  logic       base_covered;

  assign end_past_ack = sum3(rx_ctrl_field2, 10'(rx_ctrl_field3), ~rx_ctrl_seq);
  assign end_past_base = sum3(rx_ctrl_field2, 10'(rx_ctrl_field3), base_negated);

  always_ff @(posedge clk) begin
    ack_next_covered <= end_past_ack[9:8] == 2'd0 && end_past_ack[7:0] != 8'd0;
    base_covered <= end_past_base[9:8] == 2'd0 && end_past_base[7:0] != 8'd0;
  end

  // first flit of the NAK: its start, else the flit after the ACK, else ack_base
  logic       first_at_start;
  logic       first_after_ack;
  logic       first_at_base;
  logic       first_written;
  logic [9:0] first_seq;

  assign first_at_start = nak_in_window && !(fast_ack && start_first);
  assign first_after_ack = fast_ack && (fast_behind || (nak_in_window && start_first)) && ack_next_open
                           && (rx_ctrl_goback || ack_next_covered);
  assign first_at_base = !fast_ack && fast_behind && look_open && (rx_ctrl_goback || base_covered);
  assign first_written = (first_at_start && start_written) || (first_after_ack && ack_next_done) || (first_at_base && base_done);
  assign first_seq = first_at_start ? rx_ctrl_field2 : (fast_ack ? ack_seq_next : ack_base);

  // its slot as group and bit one-hots, each candidate decoded ahead of the select
  logic [15:0] ack_group;
  logic [7:0]  ack_bit;
  logic [15:0] after_group;
  logic [7:0]  after_bit;
  logic [15:0] first_group;
  logic [7:0]  first_bit;

  assign ack_group = 16'd1 << rx_ctrl_seq[6:3];
  assign ack_bit = 8'd1 << rx_ctrl_seq[2:0];
  assign after_bit = {ack_bit[6:0], ack_bit[7]};
  assign after_group = ack_bit[7] ? {ack_group[14:0], ack_group[15]} : ack_group;

  always_comb begin
    if (first_at_start) begin
      first_group = 16'd1 << rx_ctrl_field2[6:3];
      first_bit = 8'd1 << rx_ctrl_field2[2:0];
    end else if (fast_ack) begin
      first_group = after_group;
      first_bit = after_bit;
    end else begin
      first_group = 16'd1 << base_prev[6:3];
      first_bit = 8'd1 << base_prev[2:0];
    end
  end

  // register the lookups for the acceptance cycle
  always_ff @(posedge clk) begin
    ahead_req <= rx_ctrl_type == FT_INIT_REQ;
    ahead_ans <= rx_ctrl_type == FT_INIT_ANS;
    ahead_cfm <= rx_ctrl_type == FT_INIT_CFM;
    ahead_ctrl <= rx_ctrl_type == FT_CTRL;
    ahead_nak <= rx_ctrl_goback || rx_ctrl_field3 != 8'd0;
    ahead_epoch <= rx_ctrl_field3 == epoch;
    ahead_depth <= (rx_ctrl_field2[7:0] > 8'(SLOTS)) ? 8'(SLOTS) : rx_ctrl_field2[7:0];
    started_last <= tx_new_flit;
  end

  always_ff @(posedge clk) begin
    ahead_ack_in <= ack_offset < 10'(outstanding);
    ahead_ack_in_new <= ack_offset <= 10'(outstanding);
    ahead_release <= 8'(ack_offset + 10'd1);
    ahead_release_all <= ack_offset == 10'd127;
    ahead_ack_next <= ack_seq_next;
    ahead_base_up <= ack_seq_next[6:0] >= ack_base[6:0];
    ahead_span_with_new <= 8'(span_with_new);
    ahead_span_without_new <= 8'(span_without_new);
    ahead_beyond <= !nak_offset[9] && nak_offset >= 10'(outstanding);
    ahead_beyond_new <= !nak_offset[9] && nak_offset > 10'(outstanding);
  end

  always_ff @(posedge clk) begin
    ahead_fast <= first_written && ahead_clean && look_clean;
    ahead_first_seq <= first_seq;
    ahead_first_group <= first_group;
    ahead_first_bit <= first_bit;
  end

  // slots kept by the release and marked by the NAK, as range intersections
  logic [SLOTS-1:0] from_start;
  logic [SLOTS-1:0] before_stop;
  logic [SLOTS-1:0] kept;
  logic [SLOTS-1:0] nak_marks;

  assign from_start = mark_behind ? '1 : at_or_after(from_base, mark_start, start_up);
  assign before_stop = stop_none ? '0 : (stop_all ? '1 : ~at_or_after(from_base, mark_last, last_up));

  always_comb begin
    kept = '1;
    if (release_pending) kept = release_all ? '0 : at_or_after(from_base, ack_base[6:0], base_up);
  end

  // a presented retry absorbs a new mark of its own flit
  logic [15:0]      retry_group;
  logic [7:0]       retry_bit;
  logic [SLOTS-1:0] retry_mask;
  logic [SLOTS-1:0] retry_held_mask;
  logic [SLOTS-1:0] skip_new_mask;

  assign retry_mask = slot_mask(retry_valid ? retry_group : 16'd0, retry_bit);
  assign retry_held_mask = retry_sent ? '0 : retry_mask;
  assign skip_new_mask = SLOTS'(mark_skip_new) << mark_new_slot;
  assign nak_marks = mark_pending ? (window_slots & from_start & before_stop & kept & ~skip_new_mask & ~retry_mask) : '0;

  // replay timer, due one cycle ahead so that the expiry starts from a register
  logic             replay_expire;
  logic             replay_restart;
  logic [SLOTS-1:0] timer_marks;

  // the count restarts whenever the link is down or nothing is outstanding, so due implies both
  assign replay_expire = replay_due;
  assign replay_restart = empty_replay || outstanding == 8'd0 || release_pending || replay_expire;
  assign timer_marks = replay_expire ? (window_slots & ~retry_held_mask) : '0;

  // retry candidate, oldest first from the base, excluding the held candidate
  // A candidate leaves the queue as it moves to the retry output, so the presented retry
  // needs no mask here and retry_valid stays off this path. The search runs on the ready
  // slots of the previous cycle. Retries are granted at least eight cycles apart, so the
  // extra cycle costs no slot.
  logic             pick_valid;
  logic [9:0]       pick_seq;
  logic [15:0]      pick_group;
  logic [7:0]       pick_bit;
  logic [SLOTS-1:0] pick_mask;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] ready_seen;
  logic [SLOTS-1:0] ready_up;
  logic [15:0]      group_ready;
  logic [15:0]      group_ready_up;
  logic [23:0]      pick_one_up;
  logic [23:0]      pick_one_all;
  logic [15:0]      pick_group_next;
  logic [7:0]       pick_bit_next;
  logic             pick_found;
  logic             pick_found_up;
  logic [6:0]       pick_slot_up;
  logic [6:0]       pick_slot_all;
  logic [9:0]       pick_seq_next;

  assign pick_mask = slot_mask(pick_group, pick_bit);
  assign ready = queued & written & ~pick_mask;

  always_ff @(posedge clk) begin
    ready_seen <= ready;
    for (int g = 0; g < 16; g++) begin
      group_ready[g] <= |ready[8*g +: 8];
      group_ready_up[g] <= |(ready[8*g +: 8] & from_base[8*g +: 8]);
    end
  end

  assign ready_up = ready_seen & from_base;
  assign pick_one_up = lowest_one(ready_up, group_ready_up);
  assign pick_one_all = lowest_one(ready_seen, group_ready);
  assign pick_found_up = group_ready_up != 16'd0;
  assign pick_found = group_ready != 16'd0;
  assign pick_slot_up = {index16(pick_one_up[23:8]), index8(pick_one_up[7:0])};
  assign pick_slot_all = {index16(pick_one_all[23:8]), index8(pick_one_all[7:0])};
  assign pick_seq_next = pick_found_up ? {base_prev[9:7], pick_slot_up} : {base_prev[9:7] + 3'd1, pick_slot_all};
  assign pick_group_next = pick_found_up ? pick_one_up[23:8] : pick_one_all[23:8];
  assign pick_bit_next = pick_found_up ? pick_one_up[7:0] : pick_one_all[7:0];

  // registered candidate, dropped when anything may have changed the order
  // The ready slots seen are usable only if nothing changed the marks and no candidate
  // was loaded in the cycle they were taken, since that candidate is still among them.
  logic             pick_stale;
  logic             pick_used;
  logic             pick_fresh;
  logic             pick_load;

  assign pick_stale = rx_ctrl_valid || release_pending || mark_pending || replay_expire || replay_done || empty_replay || slots_clear;
  assign pick_used = pick_valid && !(retry_valid && !retry_sent) && !rx_ctrl_valid && !replay_expire && !empty_replay;
  assign pick_load = !pick_stale && pick_fresh && (pick_used || !pick_valid);

  always_ff @(posedge clk) begin
    if (rst) pick_fresh <= 1'b0;
    else pick_fresh <= !pick_stale && !pick_load;
  end

  // the candidate that moves to the retry output this cycle
  logic [SLOTS-1:0] pick_moved;

  assign pick_moved = pick_used ? pick_mask : '0;

  always_ff @(posedge clk) begin
    if (rst || empty_replay) begin
      pick_valid <= 1'b0;
    end else if (pick_stale) begin
      pick_valid <= 1'b0;
    end else if (pick_load) begin
      pick_valid <= pick_found;
    end else if (pick_used) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || empty_replay || pick_stale) begin
      pick_group <= 16'd0;
    end else if (pick_load) begin
      pick_group <= pick_group_next;
    end else if (pick_used) begin
      pick_group <= 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_seq <= pick_seq_next;
      pick_bit <= pick_bit_next;
    end
  end

  // the direct path for a NAK with nothing else waiting
  logic fast_retry;
  logic retry_drop;
  logic [9:0] retry_to_ack;

  assign fast_retry = nak_in && ahead_fast && (!retry_valid || retry_sent) && ready == '0 && !pick_valid && !release_pending
                      && !mark_pending && !replay_expire && !slots_clear;

  // withdraw a presented retry that this ACK releases
  assign retry_to_ack = rx_ctrl_seq - retry_seq;
  assign retry_drop = empty_replay || (ack_hit && !retry_to_ack[9]);

  // control flit bookkeeping, from the fields presented in the grant cycle
  // The fields follow rx_expected and the NAK merge, so they may have moved since the grant.
  logic [9:0] ctrl_seq_last;
  logic       ctrl_is_nak;
  logic       sent_ctrl;
  logic       sent_nak;

  assign ctrl_is_nak = ctrl_type == FT_CTRL && (ctrl_goback || ctrl_field3 != 8'd0);

  // ACK due on coalesce count, timer or duplicate, the count and timer seen a cycle late
  logic [9:0] unacked;
  logic       ack_timer_hit;
  logic       ack_cause;
  logic       ack_due_next;

  assign unacked = rx_expected - acked;
  assign ack_timer_hit = ack_count >= ack_limit;
  assign ack_cause = unacked >= 10'(cfg_ack_coalesce) || (unacked != 10'd0 && ack_timer_hit);
  assign ack_due_next = link_up && link_up_next && !sent_ctrl && (ack_due || ack_cause_seen || dup_due);

  // incoming NAK, registered before the merge
  logic       nak_new;
  logic [9:0] nak_new_seq;
  logic [7:0] nak_new_count;
  logic [9:0] nak_new_end;
  logic [9:0] nak_new_full_end;
  logic       nak_new_goback;

  always_ff @(posedge clk) begin
    if (rst) nak_new <= 1'b0;
    else nak_new <= rx_nak_valid && link_up;
  end

  always_ff @(posedge clk) begin
    ctrl_seq_last <= ctrl_seq;
  end

  always_ff @(posedge clk) begin
    nak_new_seq <= rx_nak_seq;
    nak_new_count <= (rx_nak_count == 8'd0) ? 8'd1 : rx_nak_count;
    nak_new_end <= rx_nak_seq + ((rx_nak_count == 8'd0) ? 10'd1 : 10'(rx_nak_count));
    nak_new_full_end <= rx_nak_seq + 10'd255;
    nak_new_goback <= rx_nak_goback;
  end

  // a NAK merged in the grant cycle was not in the granted flit, so it is restored alone
  logic [9:0] nak_late_seq;
  logic [7:0] nak_late_count;
  logic [9:0] nak_late_end;
  logic [9:0] nak_late_full_end;
  logic       nak_late_goback;
  logic       nak_restore;
  logic [9:0] nak_base_seq;
  logic [7:0] nak_base_count;
  logic [9:0] nak_base_end;
  logic [9:0] nak_base_full_end;
  logic       nak_base_goback;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_ctrl <= 1'b0;
      sent_nak <= 1'b0;
      nak_restore <= 1'b0;
    end else begin
      sent_ctrl <= ctrl_valid && ctrl_taken && ctrl_type == FT_CTRL;
      sent_nak <= ctrl_valid && ctrl_taken && ctrl_is_nak;
      nak_restore <= ctrl_valid && ctrl_taken && ctrl_is_nak && nak_new && link_up;
    end
  end

  always_ff @(posedge clk) begin
    nak_late_seq <= nak_new_seq;
    nak_late_count <= nak_new_count;
    nak_late_end <= nak_new_end;
    nak_late_full_end <= nak_new_full_end;
    nak_late_goback <= nak_new_goback;
  end

  assign nak_base_seq = nak_restore ? nak_late_seq : nak_seq;
  assign nak_base_count = nak_restore ? nak_late_count : nak_count;
  assign nak_base_end = nak_restore ? nak_late_end : nak_end;
  assign nak_base_full_end = nak_restore ? nak_late_full_end : nak_full_end;
  assign nak_base_goback = nak_restore ? nak_late_goback : nak_goback;

  // NAK merge into the covering range, by comparing starts and ends
  // The merge is built against both possible bases and selected last, to keep the
  // restore select off the subtractors.
  logic [37:0] merged_kept;
  logic [37:0] merged_late;
  logic [37:0] merged;
  logic        nak_keep;
  logic        nak_due_next;
  logic [9:0]  nak_seq_next;
  logic [7:0]  nak_count_next;
  logic [9:0]  nak_end_next;
  logic [9:0]  nak_full_end_next;
  logic        nak_goback_next;

  assign merged_kept = nak_merge(nak_seq, nak_count, nak_end, nak_full_end, nak_new_seq, nak_new_count, nak_new_end, nak_new_full_end);
  assign merged_late = nak_merge(nak_late_seq, nak_late_count, nak_late_end, nak_late_full_end, nak_new_seq, nak_new_count, nak_new_end,
                                 nak_new_full_end);
  assign merged = nak_restore ? merged_late : merged_kept;
  assign nak_keep = nak_restore || (nak_due && !sent_nak);

  always_comb begin
    nak_due_next = nak_keep;
    nak_seq_next = nak_base_seq;
    nak_count_next = nak_base_count;
    nak_end_next = nak_base_end;
    nak_full_end_next = nak_base_full_end;
    nak_goback_next = nak_base_goback;
    if (nak_new && link_up) begin
      nak_due_next = 1'b1;
      if (nak_keep) begin
        {nak_seq_next, nak_count_next, nak_end_next, nak_full_end_next} = merged;
        nak_goback_next = nak_base_goback || nak_new_goback;
      end else begin
        nak_seq_next = nak_new_seq;
        nak_count_next = nak_new_count;
        nak_end_next = nak_new_end;
        nak_full_end_next = nak_new_full_end;
        nak_goback_next = nak_new_goback;
      end
    end
    if (!link_up_next) nak_due_next = 1'b0;
  end

  // initialization flits due
  logic req_due_next;
  logic ans_due_next;
  logic cfm_due_next;
  logic req_set;
  logic ans_set;
  logic cfm_set;
  logic req_set_last;
  logic ans_set_last;
  logic cfm_set_last;

  assign req_set = init_tick;
  assign ans_set = (init_tick && answering && !answer_held) || got_req;
  assign cfm_set = got_ans && (!requesting || epoch_match);

  // a flag set in the grant cycle is owed a further flit, since the granted one was built before it
  always_ff @(posedge clk) begin
    req_set_last <= req_set;
    ans_set_last <= ans_set;
    cfm_set_last <= cfm_set;
  end

  always_comb begin
    req_due_next = req_due;
    if (ctrl_valid && ctrl_sent && ctrl_type == FT_INIT_REQ && !req_set_last) req_due_next = 1'b0;
    if (req_set) req_due_next = 1'b1;
    if (!requesting_next) req_due_next = 1'b0;

    // answering_kept stands in for answering_next to keep the epoch compare off this path
    // They differ only when answers are held, and then none is due.
    ans_due_next = ans_due;
    if (ctrl_valid && ctrl_sent && ctrl_type == FT_INIT_ANS && !ans_set_last) ans_due_next = 1'b0;
    if (ans_set) ans_due_next = 1'b1;
    if (!answering_kept) ans_due_next = 1'b0;

    // a confirmation owed to the far end's previous reset is dropped
    cfm_due_next = cfm_due;
    if (ctrl_valid && ctrl_sent && ctrl_type == FT_INIT_CFM && !cfm_set_last) cfm_due_next = 1'b0;
    if (got_req) cfm_due_next = 1'b0;
    if (cfm_set) cfm_due_next = 1'b1;
  end

  // next control flit, held until taken
  logic       ctrl_hold;
  logic       ack_want_next;
  logic [3:0] ctrl_type_next;

  assign ctrl_hold = ctrl_valid && !ctrl_sent;
  assign ack_want_next = link_up_next && (ack_due_next || nak_due_next);

  always_comb begin
    if (ctrl_hold) ctrl_type_next = ctrl_type;
    else if (cfm_due_next) ctrl_type_next = FT_INIT_CFM;
    else if (ans_due_next) ctrl_type_next = FT_INIT_ANS;
    else if (req_due_next) ctrl_type_next = FT_INIT_REQ;
    else ctrl_type_next = FT_CTRL;
  end

  // far end's depth, clipped to the replay depth
  logic [7:0] far_depth_next;
  logic [7:0] usable_depth;
  logic [7:0] usable_depth_next;
  logic       grant_due_next;

  assign far_depth_next = rebase ? rx_ctrl_field2[7:0] : far_depth;
  assign usable_depth = (far_depth > 8'(SLOTS)) ? 8'(SLOTS) : far_depth;
  assign usable_depth_next = rebase ? ahead_depth : usable_depth;

  always_comb begin
    grant_due_next = grant_due;
    if (link_up_next && !link_up) grant_due_next = 1'b1;
    else if (link_up && !ack_hit && usable_depth_next != 8'd0) grant_due_next = 1'b0;
    if (!link_up_next) grant_due_next = 1'b0;
  end

  // slot masks of this cycle's events
  logic [SLOTS-1:0] new_flit_mask;
  logic [SLOTS-1:0] done_mask;

  assign new_flit_mask = SLOTS'(tx_new_flit) << next_seq[6:0];
  assign done_mask = SLOTS'(replay_done) << replay_done_seq[6:0];

  // thresholds change rarely, so their compare limits are registered
  always_ff @(posedge clk) begin
    init_limit <= cfg_init_interval - 12'd1;
    ack_limit <= cfg_ack_timer - 12'd1;
    replay_limit <= cfg_replay_timer - 16'd2;
  end

  // state registers
  always_ff @(posedge clk) begin
    if (rst) begin
      requesting <= 1'b1;
      answering <= 1'b0;
      link_up <= 1'b0;
      req_due <= 1'b1;
      ans_due <= 1'b0;
      cfm_due <= 1'b0;
      init_count <= 12'd0;
      far_depth <= 8'd0;
      next_seq <= 10'd0;
      ack_base <= 10'd0;
      outstanding <= 8'd0;
      window_slots <= '0;
      queued <= '0;
      written <= '0;
      replay_count <= 16'd0;
      replay_due <= 1'b0;
      grant_due <= 1'b0;
      acked <= 10'd0;
      ack_due <= 1'b0;
      ack_cause_seen <= 1'b0;
      dup_due <= 1'b0;
      dup_last <= 1'b0;
      ack_count <= 12'd0;
      nak_due <= 1'b0;
    end else begin
      requesting <= requesting_next;
      answering <= answering_next;
      link_up <= link_up_next;
      req_due <= req_due_next;
      ans_due <= ans_due_next;
      cfm_due <= cfm_due_next;
      far_depth <= far_depth_next;
      grant_due <= grant_due_next;

      // hold the count in the first cycle out of reset, because the first request is presented a cycle late
      if (init_tick || rst_last || !(requesting || answering)) init_count <= 12'd0;
      else init_count <= init_count + 12'd1;

      // transmit bookkeeping
      next_seq <= next_seq_next;
      ack_base <= ack_base_next;
      outstanding <= outstanding_next;
      // a presented retry leaves the queue a cycle after it is loaded
      if (slots_clear) begin
        window_slots <= new_flit_mask;
        queued <= '0;
      end else begin
        window_slots <= (window_slots & kept) | new_flit_mask;
        queued <= ((queued & ~retry_mask & ~pick_moved) | nak_marks | timer_marks) & kept & ~new_flit_mask;
      end
      written <= (written | done_mask) & ~new_flit_mask;

      // replay timer restarts whenever ack_base moves
      if (replay_restart) begin
        replay_count <= 16'd0;
        replay_due <= 1'b0;
      end else begin
        replay_count <= replay_count + 16'd1;
        replay_due <= !ack_hit && replay_count >= replay_limit;
      end

      // acknowledge bookkeeping
      // acked takes the re-base in the cycle that rx_expected does. A control flit granted
      // up to two cycles later was built from the old rx_expected, so it is not counted.
      if (rx_rebase) acked <= rx_rebase_seq;
      else if (sent_ctrl && rebase_recent == 2'd0) acked <= ctrl_seq_last + 10'd1;
      ack_due <= ack_due_next;
      ack_cause_seen <= ack_cause && !sent_ctrl && !rebase && !rx_rebase;
      dup_last <= rx_dup && link_up;
      if (rx_dup && link_up) dup_due <= 1'b1;
      else if ((sent_ctrl && !dup_last) || !link_up) dup_due <= 1'b0;
      if (sent_ctrl || !link_up || unacked == 10'd0 || ack_due) ack_count <= 12'd0;
      else ack_count <= ack_count + 12'd1;
      nak_due <= nak_due_next;
    end
  end

  // NAK fields, datapath
  always_ff @(posedge clk) begin
    nak_seq <= nak_seq_next;
    nak_count <= nak_count_next;
    nak_end <= nak_end_next;
    nak_full_end <= nak_full_end_next;
    nak_goback <= nak_goback_next;
  end

  // control flit outputs, fields follow next_seq and rx_expected until taken
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_valid <= 1'b0;
      ctrl_type <= FT_IDLE;
      ctrl_goback <= 1'b0;
      ctrl_seq <= 10'd0;
      ctrl_field2 <= 10'd0;
      ctrl_field3 <= 8'd0;
    end else begin
      ctrl_valid <= ctrl_hold || cfm_due_next || ans_due_next || req_due_next || ack_want_next;
      ctrl_type <= ctrl_type_next;
      if (ctrl_type_next == FT_CTRL) begin
        ctrl_seq <= rx_expected - 10'd1;
        ctrl_goback <= nak_due_next && nak_goback_next;
        ctrl_field2 <= nak_due_next ? nak_seq_next : 10'd0;
        ctrl_field3 <= nak_due_next ? nak_count_next : 8'd0;
      end else begin
        ctrl_seq <= next_seq_next;
        ctrl_goback <= ctrl_type_next == FT_INIT_ANS && requesting_next;
        ctrl_field2 <= 10'(REORDER_DEPTH[7:0]);
        case (ctrl_type_next)
          FT_INIT_REQ: ctrl_field3 <= epoch;
          FT_INIT_ANS: ctrl_field3 <= far_epoch_next;
          default: ctrl_field3 <= 8'd0;
        endcase
      end
    end
  end

  // retry output, held until taken unless released
  logic retry_hold;

  assign retry_hold = retry_valid && !retry_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_valid <= 1'b0;
    end else if (retry_hold && !retry_drop) begin
      retry_valid <= 1'b1;
    end else if (fast_retry) begin
      retry_valid <= 1'b1;
    end else if (rx_ctrl_valid || replay_expire || empty_replay) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= pick_valid;
    end
  end

  // marked flits not yet on the retry output, or being marked
  assign retry_pending = queued != '0 || nak_in || mark_pending || replay_expire;

  // sequence and slot follow shallow selects, they only matter while retry_valid is high
  logic [9:0]  retry_seq_load;
  logic [15:0] retry_group_load;
  logic [7:0]  retry_bit_load;

  assign retry_seq_load = rx_ctrl_valid ? ahead_first_seq : pick_seq;
  assign retry_group_load = rx_ctrl_valid ? ahead_first_group : pick_group;
  assign retry_bit_load = rx_ctrl_valid ? ahead_first_bit : pick_bit;

  always_ff @(posedge clk) begin
    if (retry_sent) begin
      retry_seq <= retry_seq_load;
      retry_group <= retry_group_load;
      retry_bit <= retry_bit_load;
    end else if (!retry_valid) begin
      retry_seq <= retry_seq_load;
      retry_group <= retry_group_load;
      retry_bit <= retry_bit_load;
    end
  end

  // host credits and transmit permission, the release reaches tx_allow a cycle late
  logic [7:0] outstanding_new;

  assign outstanding_new = outstanding + 8'(tx_new_flit);

  always_ff @(posedge clk) begin
    if (rst) begin
      w_crd_valid <= 1'b0;
      w_crd_flits <= 8'd0;
      tx_allow <= 1'b0;
    end else begin
      // a release never meets the first grant, since nothing is outstanding then
      w_crd_valid <= link_up_next && (ack_hit || (grant_due && usable_depth_next != 8'd0));
      if (grant_due) w_crd_flits <= usable_depth_next;
      else w_crd_flits <= ahead_release;
      tx_allow <= link_up_next && !grant_due_next && outstanding_new < usable_depth_next;
    end
  end

  assign tx_seq = next_seq;
  assign w_link_up = link_up;
  assign rx_link_up = link_up;
  assign st_link_up = link_up;
  assign st_requesting = requesting;
  assign st_answering = answering;
  assign st_far_depth = far_depth;

  // receive re-base, events
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_rebase <= 1'b0;
      rebase_recent <= 2'd0;
      ev_nak_sent <= 1'b0;
      ev_nak_received <= 1'b0;
      ev_retried <= 1'b0;
      ev_goback <= 1'b0;
      ev_link_init <= 1'b0;
    end else begin
      rx_rebase <= rebase;
      rebase_recent <= {rebase_recent[0], rx_rebase};
      ev_nak_sent <= sent_nak;
      ev_nak_received <= nak_in;
      ev_retried <= retry_valid && retry_taken;
      ev_goback <= (nak_in && rx_ctrl_goback) || replay_expire;
      ev_link_init <= link_up_next && !link_up;
    end
  end

  always_ff @(posedge clk) begin
    if (rebase) rx_rebase_seq <= rx_ctrl_seq;
  end

  // invariants
  logic [SLOTS-1:0] outstanding_mask;
  logic [SLOTS-1:0] mark;
  logic [9:0]       retry_offset;

  assign outstanding_mask = slot_range(ack_base[6:0], outstanding);
  assign mark = queued | pick_mask | retry_mask;
  assign retry_offset = retry_seq - ack_base;

  // hold the checks off until the first reset, since the state is arbitrary before it
  logic checks_live = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) checks_live <= 1'b1;
  end

  outstanding_bound: assert property (@(posedge clk) disable iff (rst || !checks_live) outstanding <= 8'(SLOTS) && 10'(outstanding) == 10'(next_seq - ack_base));
  depth_bound: assert property (@(posedge clk) disable iff (rst || !checks_live) link_up |-> outstanding <= usable_depth);
  retry_outstanding: assert property (@(posedge clk) disable iff (rst || !checks_live) retry_valid |-> retry_offset < 10'(outstanding));
  window_follows: assert property (@(posedge clk) disable iff (rst || !checks_live) !release_pending && !slots_clear |-> window_slots == outstanding_mask);
  marks_outstanding: assert property (@(posedge clk) disable iff (rst || !checks_live) !release_pending && !slots_clear |-> (mark & ~outstanding_mask) == '0);
  retry_decoded: assert property (@(posedge clk) disable iff (rst || !checks_live) retry_mask == (SLOTS'(retry_valid) << retry_seq[6:0]));
  pick_decoded: assert property (@(posedge clk) disable iff (rst || !checks_live) pick_mask == (SLOTS'(pick_valid) << pick_seq[6:0]));
  retry_once: assert property (@(posedge clk) disable iff (rst || !checks_live) retry_valid && pick_valid |-> pick_seq[6:0] != retry_seq[6:0]);
  retry_dequeued: assert property (@(posedge clk) disable iff (rst || !checks_live) retry_valid && $past(retry_valid) && $past(retry_seq) == retry_seq |-> !queued[retry_seq[6:0]]);
  pick_outstanding: assert property (@(posedge clk) disable iff (rst || !checks_live) pick_valid && !release_pending |-> 10'(pick_seq - ack_base) < 10'(outstanding));
  link_state: assert property (@(posedge clk) disable iff (rst || !checks_live) link_up == (!requesting && !answering));
  ctrl_held: assert property (@(posedge clk) disable iff (rst || !checks_live) ctrl_valid && !ctrl_taken && !ctrl_sent |=> ctrl_valid && $stable(ctrl_type));
  grant_alone: assert property (@(posedge clk) disable iff (rst || !checks_live) grant_due |-> outstanding == 8'd0);
  credit_nonzero: assert property (@(posedge clk) disable iff (rst || !checks_live) w_crd_valid |-> w_crd_flits != 8'd0);
  retry_taken_valid: assert property (@(posedge clk) disable iff (rst || !checks_live) retry_taken |-> retry_valid);
  ctrl_taken_valid: assert property (@(posedge clk) disable iff (rst || !checks_live) ctrl_taken |-> ctrl_valid);
  grants_spaced: assert property (@(posedge clk) disable iff (rst || !checks_live) !(retry_sent && retry_taken) && !(ctrl_sent && ctrl_taken));
  held_silent: assert property (@(posedge clk) disable iff (rst || !checks_live) answer_held |-> answering && !ans_due);
  full_end_follows: assert property (@(posedge clk) disable iff (rst || !checks_live) nak_due |-> nak_full_end == nak_seq + 10'd255);
  ctrl_spaced: assert property (@(posedge clk) disable iff (rst || !checks_live) rx_ctrl_valid |-> !$past(rx_ctrl_valid, 1) && !$past(rx_ctrl_valid, 2)
                                && !$past(rx_ctrl_valid, 3) && !$past(rx_ctrl_valid, 4) && !$past(rx_ctrl_valid, 5) && !$past(rx_ctrl_valid, 6)
                                && !$past(rx_ctrl_valid, 7));
  // rx_deliver is registered in reorder, so the last beat of a drained flit
  // can report one cycle after a far-end request has taken the link down.
  deliver_when_up: assert property (@(posedge clk) disable iff (rst || !checks_live) rx_deliver |-> link_up || $past(link_up));

endmodule
