// Far-end link model and fiber channel

`timescale 1ns/1ps

package flit_far_end_pkg;

  import flit_codec_pkg::*;

  // Channel faults
  typedef enum int {
    F_NONE,
    F_SYMBOL,
    F_SYMBOL3,
    F_SYMBOL_HEADER,
    F_UNCORRECTABLE,
    F_CRC,
    F_LOST,
    F_HEADER_SEQ,
    F_HEADER_SEQ_UNCORRECTABLE,
    F_REPLACE,
    F_SYMBOL_AT,
    F_UNCORRECTABLE_PAYLOAD
  } fault_t;

  typedef struct {
    int ftype;      // flit type to match, -1 any
    int seq;        // sequence to match, -1 any
    int occurrence; // transmission of that type and sequence, 0 any
    int count;      // flits still to hit
    int base;       // transmissions before the rule was added
    fault_t fault;
    int param;
  } rule_t;

  class fiber;
    string name;
    int delay;
    bit line_valid [1024];
    bit line_sof [1024];
    beat_t line_data [1024];
    int drop_from = -1;
    int drop_to = -1;
    int lose_type = -1;

    // Flit being assembled at the input
    beat_t beats [8];
    int first_cycle;
    int beat_count;
    bit assembling;

    rule_t rules [$];
    int seen [int];
    int rate_symbol;
    int rate_crc;
    int rate_lost;
    int rate_uncorrectable;
    flit_t replacements [int];
    bit verbose;

    function new(string name, int delay);
      this.name = name;
      this.delay = delay;
    endfunction

    function void add_rule(int ftype, int seq, int occurrence, int count, fault_t fault,
                           int param = 0);
      rule_t r;
      r.ftype = ftype;
      r.seq = seq;
      r.occurrence = occurrence;
      r.count = count;
      r.fault = fault;
      r.param = param;
      r.base = seen.exists(ftype * 1024 + seq) ? seen[ftype * 1024 + seq] : 0;
      rules.push_back(r);
    endfunction

    function int rules_left();
      foreach (rules[i])
        $display("%s: fault %s for type %0d seq %0d occurrence %0d not applied", name, rules[i].fault.name(),
                 rules[i].ftype, rules[i].seq, rules[i].occurrence);
      return rules.size();
    endfunction

    // Take one beat from the sender
    function void push(int cycle, bit valid, bit sof, beat_t data);
      int slot = cycle % 1024;
      bit dropped = (cycle >= drop_from && cycle < drop_to);
      line_valid[slot] = valid && !dropped;
      line_sof[slot] = sof;
      line_data[slot] = data;
      if (valid && sof) begin
        assembling = 1;
        first_cycle = cycle;
        beat_count = 0;
      end
      if (valid && assembling) begin
        beats[beat_count] = data;
        beat_count++;
        if (beat_count == 8) begin
          assembling = 0;
          if (!dropped) inject();
        end
      end else if (!valid) begin
        assembling = 0;
      end
    endfunction

    // Give the beat that leaves the fiber in this cycle
    function void pop(int cycle, output bit valid, output bit sof, output beat_t data);
      int slot = (cycle - delay + 1024) % 1024;
      valid = line_valid[slot];
      sof = line_sof[slot];
      data = line_data[slot];
      line_valid[slot] = 0;
    endfunction

    function bit take_rule(header_t h, int occurrence, output rule_t hit);
      foreach (rules[i]) begin
        if (rules[i].ftype >= 0 && rules[i].ftype != h.ftype) continue;
        if (rules[i].seq >= 0 && rules[i].seq != h.seq) continue;
        if (rules[i].occurrence > 0 && rules[i].occurrence != occurrence - rules[i].base) continue;
        hit = rules[i];
        rules[i].count--;
        if (rules[i].count <= 0) rules.delete(i);
        return 1;
      end
      return 0;
    endfunction

    // Apply a fault to the complete flit in the line
    function void inject();
      flit_t flit;
      header_t h;
      int key, occurrence;
      rule_t hit;
      fault_t fault = F_NONE;
      for (int b = 0; b < 8; b++) flit[256 * b +: 256] = beats[b];
      h = get_header(flit);
      key = h.ftype * 1024 + h.seq;
      occurrence = seen.exists(key) ? seen[key] + 1 : 1;
      seen[key] = occurrence;
      if (h.ftype == lose_type) begin
        fault = F_LOST;
        if (verbose) $display("%s: F_LOST on %s, every flit of its type", name, header_text(h));
      end else if (take_rule(h, occurrence, hit)) begin
        fault = hit.fault;
        if (verbose) $display("%s: %s on %s, transmission %0d", name, fault.name(), header_text(h), occurrence);
      end else if (h.ftype == T_DATA) begin
        hit.param = 0;
        if (rnd(1000) < rate_symbol) fault = F_SYMBOL;
        else if (rnd(1000) < rate_crc) fault = F_CRC;
        else if (rnd(1000) < rate_lost) fault = F_LOST;
        else if (rnd(1000) < rate_uncorrectable) fault = F_UNCORRECTABLE;
      end
      if (fault == F_NONE) return;
      if (fault == F_LOST) begin
        for (int b = 0; b < 8; b++) line_valid[(first_cycle + b) % 1024] = 0;
        return;
      end
      if (fault == F_REPLACE) flit = replacements[hit.param];
      else flit = corrupt(flit, fault, hit.param);
      for (int b = 0; b < 8; b++) line_data[(first_cycle + b) % 1024] = flit[256 * b +: 256];
    endfunction

    static function bit [7:0] nonzero();
      return 8'(1 + rnd(255));
    endfunction

    // Two equal errors in one codeword always leave S0 at zero
    static function flit_t two_errors(flit_t flit, int avoid_from, int avoid_to);
      int cw = rnd(3);
      int m1, m2;
      bit [7:0] value = nonzero();
      do m1 = rnd(codeword_length(cw));
      while (3 * m1 + cw >= avoid_from && 3 * m1 + cw <= avoid_to);
      do m2 = rnd(codeword_length(cw));
      while (m2 == m1 || (3 * m2 + cw >= avoid_from && 3 * m2 + cw <= avoid_to));
      flit[8 * (3 * m1 + cw) +: 8] ^= value;
      flit[8 * (3 * m2 + cw) +: 8] ^= value;
      return flit;
    endfunction

    static function flit_t corrupt(flit_t flit, fault_t fault, int param);
      int k;
      case (fault)
        F_SYMBOL: begin
          k = rnd(256);
          flit[8 * k +: 8] ^= nonzero();
        end
        F_SYMBOL3: begin
          k = 3 * rnd(83);
          for (int cw = 0; cw < 3; cw++) flit[8 * (k + cw) +: 8] ^= nonzero();
        end
        F_SYMBOL_HEADER: begin
          k = HDR_BYTE + rnd(6);
          flit[8 * k +: 8] ^= nonzero();
        end
        F_SYMBOL_AT: flit[8 * param +: 8] ^= nonzero();
        F_UNCORRECTABLE: flit = two_errors(flit, 256, 256);
        F_UNCORRECTABLE_PAYLOAD: flit = two_errors(flit, HDR_BYTE, 255);
        F_CRC: begin
          k = rnd(HDR_BYTE);
          flit[8 * k +: 8] ^= nonzero();
          flit = ecc_encode(flit);
        end
        F_HEADER_SEQ, F_HEADER_SEQ_UNCORRECTABLE: begin
          flit[8 * HDR_BYTE + 8 +: 10] = 10'(param);
          flit = ecc_encode(flit);
          if (fault == F_HEADER_SEQ_UNCORRECTABLE) flit = two_errors(flit, HDR_BYTE, 255);
        end
        default: ;
      endcase
      return flit;
    endfunction
  endclass

  class far_end;
    string name;
    int stream = 1;

    // Thresholds
    int ack_coalesce = 16;
    int ack_timer = 256;
    int replay_timer = 1024;
    int init_interval = 64;
    int depth = 128;
    int start_seq = 0;

    // Source of new flits
    int source_index;
    int source_budget = -1;
    bit source_hold;
    bit use_case_flits;
    bit use_queue;
    flit_t source_queue [$];
    flit_t case_flits [int];

    // Wire shaping
    int gap_mode;
    int gap_after [int];
    int cut_after [int];
    bit cut_by_sof [int];
    int hole_before [int];
    int defer_seq = -1;
    int deferred_seq = -1;
    int repeat_seq = -1;
    bit hold_ack;
    flit_t extra [$];
    flit_t behind_request [$];
    int behind_gap;
    bit behind_now;
    int probe_due;
    int probe_gap;

    // Initialization
    int epoch;
    int far_epoch;
    bit requesting;
    bit answering;
    bit answer_armed;
    int request_timer;
    int answer_timer;
    bit request_due;
    bit answer_due;
    bit confirm_due;
    int far_depth;

    // Transmitter
    int next_seq;
    int ack_base;
    flit_t replay [128];
    bit marked [128];
    int replay_count;
    bit control_waited;
    int released_total;

    // Receiver
    int expected;
    bit slot_valid [128];
    flit_t slot_flit [128];
    bit nak_sent [1024];
    int unacked;
    int ack_wait;
    bit ack_due;
    bit nak_due;
    bit nak_goback;
    int nak_first;
    int nak_count;
    int last_ack_sent;

    // Results for the bench
    flit_t delivered [$];
    bit epoch_break;
    int seq_of_index [int];
    flit_t clean_of_index [int];
    header_t control_seen [$];

    // Statistics
    int retried;
    int naks_sent;
    int naks_received;
    int goback_naks_received;
    int gobacks;
    int duplicates;
    int crc_failures;
    int beyond;
    int dropped_link_down;

    // Wire state
    flit_t current;
    int current_seq;
    int current_type;
    int current_beat;
    int current_length;
    int current_hole;
    bit current_active;
    bit hole_pending;
    int gap_left;
    int cycle;
    flit_t rx_flit;
    int rx_beat;
    bit rx_active;

    function new(string name, int stream);
      this.name = name;
      this.stream = stream;
      reset();
    endfunction

    // Start over as after a reset of the far block
    function void reset();
      epoch = (epoch + 1) & 255;
      requesting = 1;
      answering = 0;
      answer_armed = 0;
      request_due = 1;
      answer_due = 0;
      confirm_due = 0;
      request_timer = 0;
      answer_timer = 0;
      far_depth = 0;
      next_seq = start_seq & 1023;
      ack_base = next_seq;
      replay_count = 0;
      control_waited = 0;
      expected = 0;
      clear_window();
      current_active = 0;
      gap_left = 0;
      rx_active = 0;
      extra.delete();
      probe_due = 0;
      epoch_break = 1;
    endfunction

    function void clear_window();
      for (int i = 0; i < 128; i++) begin
        marked[i] = 0;
        slot_valid[i] = 0;
      end
      for (int i = 0; i < 1024; i++) nak_sent[i] = 0;
      unacked = 0;
      ack_wait = 0;
      ack_due = 0;
      nak_due = 0;
      last_ack_sent = (expected - 1) & 1023;
    endfunction

    function bit link_up();
      return !requesting && !answering;
    endfunction

    function int outstanding();
      return (next_seq - ack_base) & 1023;
    endfunction

    // One core_clk cycle: take a beat from the fiber, give one to it
    function void step(int now, bit rx_valid, bit rx_sof, beat_t rx_data,
                       output bit tx_valid, output bit tx_sof, output beat_t tx_data);
      cycle = now;
      timers();
      receive_beat(rx_valid, rx_sof, rx_data);
      transmit_beat(tx_valid, tx_sof, tx_data);
    endfunction

    function void timers();
      if (requesting) request_timer++;
      if (requesting && request_timer >= init_interval) begin
        request_timer = 0;
        request_due = 1;
      end
      if (answering && answer_armed) answer_timer++;
      if (answering && answer_armed && answer_timer >= init_interval) begin
        answer_timer = 0;
        answer_due = 1;
      end
      if (unacked > 0) ack_wait++;
      if (unacked > 0 && ack_wait >= ack_timer) ack_due = 1;
      if (link_up() && outstanding() > 0) begin
        replay_count++;
        if (replay_count >= replay_timer) begin
          replay_count = 0;
          gobacks++;
          for (int i = 0; i < outstanding(); i++) marked[(ack_base + i) % 128] = 1;
        end
      end else begin
        replay_count = 0;
      end
    endfunction

    // Receive assembly, same rules as the block
    function void receive_beat(bit valid, bit sof, beat_t data);
      if (valid && sof) begin
        rx_active = 1;
        rx_beat = 0;
      end
      if (valid && rx_active) begin
        rx_flit[256 * rx_beat +: 256] = data;
        rx_beat++;
        if (rx_beat == 8) begin
          rx_active = 0;
          receive_flit(rx_flit);
        end
      end else if (!valid) begin
        rx_active = 0;
      end
    endfunction

    function void receive_flit(flit_t raw);
      decoded_t d = decode(raw);
      header_t h = get_header(d.flit);
      if (!d.crc_good) begin
        crc_failures++;
        if (h.ftype == T_DATA && link_up() && h.seq == expected) queue_nak(expected, 1, 0);
        return;
      end
      case (h.ftype)
        T_REQ: begin
          expected = h.seq;
          far_depth = h.field2 & 255;
          far_epoch = h.field3;
          ack_base = next_seq;
          clear_window();
          answering = 1;
          answer_armed = 1;
          answer_due = 1;
          answer_timer = 0;
          epoch_break = 1;
        end
        T_ANS: begin
          // an answer to an older request is ignored
          if (requesting && h.field3 != epoch) return;
          if (requesting) begin
            expected = h.seq;
            far_depth = h.field2 & 255;
            last_ack_sent = (expected - 1) & 1023;
            requesting = 0;
            request_due = 0;
            if (h.goback && !answering) begin
              answering = 1;
              answer_armed = 0;
            end
          end
          confirm_due = 1;
        end
        T_CFM: begin
          answering = 0;
          answer_due = 0;
        end
        T_DATA: begin
          if (!link_up()) dropped_link_down++;
          else receive_data(h, d.flit);
        end
        T_CTRL: begin
          control_seen.push_back(h);
          if (!link_up()) dropped_link_down++;
          else receive_control(h);
        end
        default: ;
      endcase
    endfunction

    function void deliver(flit_t flit);
      delivered.push_back(flit);
      nak_sent[expected] = 0;
      expected = (expected + 1) & 1023;
      unacked++;
      if (unacked >= ack_coalesce) ack_due = 1;
    endfunction

    function void receive_data(header_t h, flit_t flit);
      int distance = (h.seq - expected) & 1023;
      int low = -1;
      int high = -1;
      int s;
      if (distance == 0) begin
        deliver(flit);
        while (slot_valid[expected % 128]) begin
          slot_valid[expected % 128] = 0;
          deliver(slot_flit[expected % 128]);
        end
      end else if (distance < depth) begin
        if (!slot_valid[h.seq % 128]) begin
          slot_valid[h.seq % 128] = 1;
          slot_flit[h.seq % 128] = flit;
        end
        // report the part of the gap not yet reported
        for (int i = 0; i < distance; i++) begin
          s = (expected + i) & 1023;
          if (!slot_valid[s % 128] && !nak_sent[s]) begin
            if (low < 0) low = i;
            high = i;
          end
        end
        if (low >= 0) begin
          for (int i = low; i <= high; i++) nak_sent[(expected + i) & 1023] = 1;
          queue_nak((expected + low) & 1023, high - low + 1, 0);
        end
      end else if (distance >= 1024 - 128) begin
        duplicates++;
        ack_due = 1;
      end else begin
        beyond++;
        queue_nak(expected, 0, 1);
      end
    endfunction

    // Merge into the range that covers both
    function void queue_nak(int first, int count, bit goback);
      int low, high, new_low, new_high;
      if (!nak_due) begin
        nak_due = 1;
        nak_first = first;
        nak_count = count;
        nak_goback = goback;
        return;
      end
      low = (nak_first - expected) & 1023;
      high = low + nak_count;
      new_low = (first - expected) & 1023;
      new_high = new_low + count;
      if (new_low < low) low = new_low;
      if (new_high > high) high = new_high;
      nak_first = (expected + low) & 1023;
      nak_count = (high - low > 255) ? 255 : high - low;
      nak_goback |= goback;
    endfunction

    function void receive_control(header_t h);
      int released;
      int offset;
      if (((h.seq - ack_base) & 1023) < outstanding()) begin
        released = ((h.seq - ack_base) & 1023) + 1;
        for (int i = 0; i < released; i++) marked[(ack_base + i) % 128] = 0;
        ack_base = (h.seq + 1) & 1023;
        released_total += released;
        replay_count = 0;
      end
      if (h.goback || h.field3 > 0) naks_received++;
      if (h.goback) goback_naks_received++;
      offset = (h.field2 - ack_base) & 1023;
      if (offset >= outstanding()) return;
      if (h.goback) begin
        gobacks++;
        for (int i = offset; i < outstanding(); i++) marked[(ack_base + i) % 128] = 1;
      end else begin
        for (int i = offset; i < outstanding() && i < offset + h.field3; i++)
          marked[(ack_base + i) % 128] = 1;
      end
    endfunction

    function int oldest_marked();
      for (int i = 0; i < outstanding(); i++)
        if (marked[(ack_base + i) % 128]) return (ack_base + i) & 1023;
      return -1;
    endfunction

    function bit control_ready();
      if (confirm_due || answer_due || request_due) return 1;
      if (!link_up()) return 0;
      return extra.size() > 0 || probe_due > 0 || ((ack_due || nak_due) && !hold_ack);
    endfunction

    function bit data_ready();
      return link_up() && !source_hold && source_budget != 0 && outstanding() < far_depth &&
             (!use_queue || source_queue.size() > 0);
    endfunction

    function flit_t init_flit(int ftype);
      header_t h = make_header(ftype, next_seq, depth);
      if (ftype == T_REQ) h.field3 = epoch;
      if (ftype == T_ANS) begin
        h.field3 = far_epoch;
        h.goback = requesting;
      end
      return make_flit('0, h);
    endfunction

    function flit_t control_flit();
      header_t h;
      flit_t flit;
      if (confirm_due) begin
        confirm_due = 0;
        return init_flit(T_CFM);
      end
      if (answer_due) begin
        answer_due = 0;
        return init_flit(T_ANS);
      end
      if (request_due) begin
        request_due = 0;
        behind_now = behind_request.size() > 0;
        return init_flit(T_REQ);
      end
      if (extra.size() > 0) return extra.pop_front();
      if (probe_due > 0) begin
        // a NAK whose ACK releases nothing new, so the flit is resent
        probe_due--;
        naks_sent++;
        return make_flit('0, make_header(T_CTRL, last_ack_sent, (expected - 1) & 1023, 1));
      end
      h = make_header(T_CTRL, (expected - 1) & 1023);
      if (nak_due) begin
        h.goback = nak_goback;
        h.field2 = nak_first;
        h.field3 = nak_goback ? 1 : nak_count;
        naks_sent++;
      end
      nak_due = 0;
      ack_due = 0;
      unacked = 0;
      ack_wait = 0;
      last_ack_sent = h.seq;
      return make_flit('0, h);
    endfunction

    function flit_t new_flit();
      flit_t payload;
      flit_t flit;
      int index = source_index++;
      if (source_budget > 0) source_budget--;
      // case flits are sent exactly as given
      if (use_case_flits) begin
        flit = case_flits[index];
      end else if (use_queue) begin
        flit = make_flit(source_queue.pop_front(), make_header(T_DATA, next_seq));
      end else begin
        payload = make_payload(stream, index);
        flit = make_flit(payload, make_header(T_DATA, next_seq));
      end
      replay[next_seq % 128] = flit;
      marked[next_seq % 128] = 0;
      seq_of_index[index] = next_seq;
      clean_of_index[index] = flit;
      current_seq = next_seq;
      next_seq = (next_seq + 1) & 1023;
      return flit;
    endfunction

    // Choose the flit for the next slot
    function bit pick();
      int retry;
      bit control;
      bit take_control = 0;
      if (deferred_seq >= 0) begin
        marked[deferred_seq % 128] = 1;
        deferred_seq = -1;
      end
      retry = link_up() ? oldest_marked() : -1;
      control = control_ready();
      current_seq = -1;
      if (retry >= 0 && control && control_waited) take_control = 1;
      else if (retry < 0 && control) take_control = 1;
      if (behind_now) begin
        // a queued flit follows the request whatever the link state
        behind_now = 0;
        current = behind_request.pop_front();
      end else if (retry >= 0 && !take_control) begin
        control_waited = control;
        marked[retry % 128] = 0;
        current = replay[retry % 128];
        current_seq = retry;
        retried++;
      end else if (take_control) begin
        control_waited = 0;
        current = control_flit();
      end else if (data_ready()) begin
        current = new_flit();
        if (current_seq == defer_seq && data_ready()) begin
          // hold this one back and send it right after the next
          defer_seq = -1;
          deferred_seq = current_seq;
          current = new_flit();
        end
        if (current_seq == repeat_seq) begin
          // mark it again, so its retry takes the next slot
          repeat_seq = -1;
          deferred_seq = current_seq;
        end
      end else begin
        return 0;
      end
      current_type = get_header(current).ftype;
      current_beat = 0;
      current_length = 8;
      current_hole = -1;
      current_active = 1;
      if (current_type == T_DATA && cut_after.exists(current_seq)) begin
        current_length = cut_after[current_seq];
        cut_after.delete(current_seq);
      end
      if (current_type == T_DATA && hole_before.exists(current_seq)) begin
        current_hole = hole_before[current_seq];
        hole_before.delete(current_seq);
      end
      return 1;
    endfunction

    function void transmit_beat(output bit valid, output bit sof, output beat_t data);
      valid = 0;
      sof = 0;
      data = '0;
      if (!current_active) begin
        if (gap_left > 0) begin
          gap_left--;
          return;
        end
        if (!pick()) return;
      end
      if (current_beat == current_hole) begin
        current_hole = -1;
        return;
      end
      valid = 1;
      sof = (current_beat == 0);
      data = current[256 * current_beat +: 256];
      current_beat++;
      if (current_beat == current_length) begin
        current_active = 0;
        gap_left = 0;
        if (current_length < 8 && !(cut_by_sof.exists(current_seq) && cut_by_sof[current_seq]))
          gap_left = 1;
        if (current_type == T_DATA && gap_after.exists(current_seq)) begin
          gap_left = gap_after[current_seq];
          gap_after.delete(current_seq);
        end else if (gap_mode == 1) begin
          gap_left += (rnd(2) == 1) ? 1 : 3;
        end else if (gap_mode == 2) begin
          gap_left += rnd(8);
        end
        if (probe_due > 0 && probe_gap > 0) gap_left += rnd(probe_gap);
        if (behind_now) gap_left = behind_gap;
      end
    endfunction
  endclass

endpackage
