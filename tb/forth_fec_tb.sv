// Forth-FEC top-level testbench

`timescale 1ns/1ps

module forth_fec_tb;

  import flit_codec_pkg::*;
  import flit_far_end_pkg::*;

  // Ports
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic ring_clk = 0;
  logic ring_rst_n = 0;
  logic w_tx_valid = 0;
  logic w_tx_ready;
  logic w_tx_sof = 0;
  logic [255:0] w_tx_data = '0;
  logic w_crd_valid;
  logic [7:0] w_crd_flits;
  logic w_link_up;
  logic w_rx_valid;
  logic w_rx_sof;
  logic w_rx_eof;
  logic w_rx_bad;
  logic [255:0] w_rx_data;
  logic e_tx_valid;
  logic e_tx_sof;
  logic [255:0] e_tx_data;
  logic e_rx_valid = 0;
  logic e_rx_sof = 0;
  logic [255:0] e_rx_data = '0;
  logic r_in_valid = 0;
  logic [15:0] r_in_data = '0;
  logic r_out_valid;
  logic [15:0] r_out_data;
  logic scan_en = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  forth_fec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .w_tx_valid(w_tx_valid),
    .w_tx_ready(w_tx_ready),
    .w_tx_sof(w_tx_sof),
    .w_tx_data(w_tx_data),
    .w_crd_valid(w_crd_valid),
    .w_crd_flits(w_crd_flits),
    .w_link_up(w_link_up),
    .w_rx_valid(w_rx_valid),
    .w_rx_sof(w_rx_sof),
    .w_rx_eof(w_rx_eof),
    .w_rx_bad(w_rx_bad),
    .w_rx_data(w_rx_data),
    .e_tx_valid(e_tx_valid),
    .e_tx_sof(e_tx_sof),
    .e_tx_data(e_tx_data),
    .e_rx_valid(e_rx_valid),
    .e_rx_sof(e_rx_sof),
    .e_rx_data(e_rx_data),
    .r_in_valid(r_in_valid),
    .r_in_data(r_in_data),
    .r_out_valid(r_out_valid),
    .r_out_data(r_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Register map
  localparam int R_ID = 'h00;
  localparam int R_STATUS = 'h01;
  localparam int R_ACK_COALESCE = 'h02;
  localparam int R_ACK_TIMER = 'h03;
  localparam int R_REPLAY_TIMER = 'h04;
  localparam int R_INIT_INTERVAL = 'h05;
  localparam int R_CNT_CORRECTED = 'h10;
  localparam int R_CNT_UNCORRECTABLE = 'h11;
  localparam int R_CNT_CRC_FAIL = 'h12;
  localparam int R_CNT_NAK_SENT = 'h13;
  localparam int R_CNT_NAK_RECEIVED = 'h14;
  localparam int R_CNT_RETRIED = 'h15;
  localparam int R_CNT_GOBACK = 'h16;
  localparam int R_CNT_LINK_INIT = 'h17;

  localparam int OP_ENUM = 1;
  localparam int OP_READ = 2;
  localparam int OP_WRITE = 3;
  localparam int OP_READ_DATA = 4;
  localparam int OP_WRITE_ACK = 5;
  localparam int OP_NOT_READY = 6;
  localparam int OP_BUSY = 7;

  localparam int DEPTH = 128;
  localparam int CHECK_DEPTH = 17;

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.909;
  int errors = 0;
  int cycle = 0;
  int ring_cycle = 0;
  int fiber_cycles;

  far_end fe;
  fiber f2d;
  fiber d2f;

  // Clocks
  // verilator lint_off ZERODLY
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) core_clk = 1;
      #(high_ns) core_clk = 0;
    end
  end

  initial begin
    #1.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Reporting
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
    if (errors >= 25) begin
      $display("BENCH FAIL %0d errors, stopped early", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Reset tracking in core_clk
  int core_fall_cycle = 0;
  int core_rise_cycle = -100;
  bit core_pin_seen = 0;
  bit core_zone = 1;

  // Host state
  bit host_enable;
  int host_budget = -1;
  bit host_overrun;
  int host_credits = 0;
  int host_next = 0;
  int host_beat = 0;
  flit_t host_flit;
  int host_accept [int];
  int host_last_accept = -1000;
  int host_beat_now = -1;
  int grant_since_up = 0;
  int up_cycle = -1;
  bit link_seen;
  int link_falls = 0;
  int link_rises = 0;
  int link_fall_cycle = -1;

  // w_rx state
  flit_t wrx_flit;
  int wrx_beat = 0;
  bit wrx_active;
  int wrx_time [8];
  int w_last = -1;
  bit w_epoch = 1;
  int w_epoch_cycle = 0;
  int w_good = 0;
  int w_drained = 0;
  int w_bad = 0;
  int w_last_start = -1;
  int wrx_beat_at_fall = -1;
  int wrx_starts_down = 0;
  bit header_fixed_seq [1024];

  // e_tx state
  flit_t etx_flit;
  int etx_beat = 0;
  bit etx_active;
  int etx_time [8];
  int etx_last_new = -1;
  bit etx_epoch = 1;
  int etx_epoch_cycle = 0;
  flit_t etx_by_seq [int];
  int etx_resent = 0;
  int etx_resent_run = 0;
  int etx_last_ack = -1;
  int w_last_seq = -1;
  int ack_coalesce_now = 16;
  int ack_pending_since = -1;
  int ack_wait_max = 0;
  int etx_resent_run_max = 0;
  int etx_last_valid = -1000;
  int etx_resent_seq [$];
  int etx_resent_cycle [$];
  int etx_ack_seq [$];
  int etx_ack_cycle [$];
  int etx_request_epoch = -1;
  bit etx_requesting = 1;
  int etx_unflagged = -1;
  int etx_init_type [$];
  int etx_init_cycle [$];

  // e_rx state
  flit_t erx_flit;
  int erx_beat = 0;
  bit erx_active;
  int erx_time [1024][8];
  int erx_beat_time [8];
  int erx_control_accept = -1;
  int erx_data_accept = -1;
  int erx_request_accept = -1;
  int mon_symbols = 0;
  int mon_uncorrectable = 0;
  int mon_crc_fail = 0;
  int mon_naks = 0;
  flit_t override_flit;
  int override_cycle = -100;
  bit override_after_reset;
  bit watch_corrected;
  int corrected_open [int];
  int corrected_total = 0;
  int erx_good_cycle [1024];
  int erx_first_valid = -1;
  int wrx_good_cycle [1024];

  // Retry marks seen from the ports
  bit watch_marks;
  int marked_since [int];
  int mark_accept [$];
  int mark_first [$];
  int mark_count [$];
  int nak_accept_cycle [$];
  int mark_hits = 0;
  string mark_hit_text;

  // far-end delivery check
  int f_last = -1;
  bit lossless;

  // Figures
  int tx_latency_max = 0;
  int rx_latency_max = 0;
  bit probe_armed;
  int probe_accept = -1;
  int probe_seq = -1;
  int retry_latency = -1;
  bit probe_idle_ok;
  int accept_queue [$];
  int offset_hits [9];

  // Host payload without the overwritten tail
  function automatic flit_t host_payload(int index);
    return make_payload(0, index);
  endfunction

  // Watch the core reset pin
  task automatic track_core_reset();
    if (!core_rst_n && core_pin_seen) core_fall_cycle = cycle;
    if (core_rst_n && !core_pin_seen) core_rise_cycle = cycle;
    core_pin_seen = core_rst_n;
    core_zone = !core_rst_n || cycle <= core_rise_cycle + 6;
    if (!core_rst_n && cycle >= core_fall_cycle + 5) begin
      if (w_tx_ready || e_tx_valid || w_rx_valid || w_crd_valid || w_link_up)
        fail($sformatf("core ports still active %0d cycles into core reset (ready %0b e_tx %0b w_rx %0b crd %0b up %0b)",
                       cycle - core_fall_cycle, w_tx_ready, e_tx_valid, w_rx_valid, w_crd_valid,
                       w_link_up));
    end
    if (core_rst_n && cycle <= core_rise_cycle + 2 && core_rise_cycle > 0 && cycle > core_rise_cycle) begin
      if (w_tx_ready || e_tx_valid || w_rx_valid || w_crd_valid || w_link_up)
        fail("core ports active before 4 cycles after core reset");
    end
  endtask

  // Credits and link state
  task automatic watch_credits();
    if (core_zone && !core_rst_n) begin
      ack_coalesce_now = 16;
      host_credits = 0;
      etx_requesting = 1;
      etx_unflagged = -1;
      if (link_seen) begin
        link_seen = 0;
        link_falls++;
        w_epoch = 1;
        etx_epoch = 1;
      end
      w_epoch_cycle = cycle;
      etx_epoch_cycle = cycle;
      return;
    end
    if (w_link_up && !link_seen) begin
      etx_last_ack = -1;
      w_last_seq = -1;
      up_cycle = cycle;
      grant_since_up = 0;
      link_rises++;
      note("w_link_up rises");
    end
    if (!w_link_up && link_seen) begin
      host_credits = 0;
      link_falls++;
      link_fall_cycle = cycle;
      w_epoch = 1;
      etx_epoch = 1;
      w_epoch_cycle = cycle;
      etx_epoch_cycle = cycle;
      note("w_link_up falls");
    end
    link_seen = w_link_up;
    if (w_crd_valid) begin
      if (w_crd_flits == 0) fail("credit grant of zero flits");
      if (!w_link_up) fail("credit grant while w_link_up is low");
      host_credits += int'(w_crd_flits);
      if (cycle <= up_cycle + 8) grant_since_up += int'(w_crd_flits);
    end
    if (!w_link_up && host_beat == 0 && w_tx_ready && cycle > w_epoch_cycle + 8)
      fail("w_tx_ready high at a flit boundary while w_link_up is low");
    if (host_credits > DEPTH) fail($sformatf("host holds %0d credits, more than the far depth", host_credits));
    if (w_link_up && cycle == up_cycle + 8 && grant_since_up != DEPTH)
      fail($sformatf("%0d credits granted in the 8 cycles after w_link_up rose, expected %0d",
                     grant_since_up, DEPTH));
  endtask

  // An ACK leaves soon after ACK_COALESCE deliveries
  task automatic watch_ack_due();
    int pending = (w_last_seq - etx_last_ack) & 1023;
    if (!link_seen || core_zone || etx_last_ack < 0 || w_last_seq < 0 || pending >= 512 ||
        pending < ack_coalesce_now) begin
      ack_pending_since = -1;
    end else if (ack_pending_since < 0) begin
      ack_pending_since = cycle;
    end else if (cycle - ack_pending_since > ack_wait_max) begin
      ack_wait_max = cycle - ack_pending_since;
    end
    if (ack_pending_since >= 0 && cycle - ack_pending_since > 40) begin
      fail($sformatf("no ACK at e_tx 40 cycles after %0d flits were delivered unacknowledged", pending));
      ack_pending_since = -1;
      etx_last_ack = w_last_seq;
    end
  endtask

  // Host transmit driver
  task automatic drive_host();
    bit present = 0;
    host_beat_now = -1;
    if (host_beat > 0) begin
      if (!w_tx_ready) begin
        if (!core_zone) fail($sformatf("w_tx_ready fell inside a flit at beat %0d", host_beat));
        host_beat = 0;
      end else begin
        present = 1;
      end
    end else if (host_enable && host_budget != 0 && (host_credits > 0 || host_overrun) && w_link_up &&
                 !core_zone) begin
      if (!w_tx_valid || !w_tx_sof) begin
        host_flit = host_payload(host_next);
        for (int k = HDR_BYTE; k < 256; k++) host_flit[8 * k +: 8] = 8'(rnd(256));
      end
      present = 1;
    end
    w_tx_valid = present;
    w_tx_sof = present && host_beat == 0;
    w_tx_data = present ? host_flit[256 * host_beat +: 256] : {8{32'(rnd(1 << 30))}};
    if (present && w_tx_ready) begin
      host_beat_now = host_beat;
      host_last_accept = cycle;
      if (host_beat == 0) begin
        host_accept[host_next] = cycle;
        host_credits--;
        if (host_budget > 0) host_budget--;
        host_next++;
      end
      host_beat = (host_beat + 1) % 8;
    end
  endtask

  // Host receive checker
  task automatic watch_w_rx();
    bit judge = !core_zone;
    if (cycle == link_fall_cycle) wrx_beat_at_fall = !w_rx_valid ? -1 : w_rx_sof ? 0 : wrx_active ? wrx_beat : -1;
    if (w_rx_valid && w_rx_sof && !link_seen && cycle > link_fall_cycle) wrx_starts_down++;
    if (!w_rx_valid) begin
      if (wrx_active && judge) fail("w_rx flit stopped before w_rx_eof");
      wrx_active = 0;
      return;
    end
    if (w_rx_sof) begin
      if (wrx_active && judge) fail("w_rx_sof inside a flit");
      wrx_active = 1;
      wrx_beat = 0;
    end else if (!wrx_active) begin
      if (judge) fail("w_rx beat without a flit");
      return;
    end
    if (wrx_beat < 8) begin
      wrx_flit[256 * wrx_beat +: 256] = w_rx_data;
      wrx_time[wrx_beat] = cycle;
    end
    wrx_beat++;
    if (w_rx_eof) begin
      wrx_active = 0;
      if (!judge) return;
      if (wrx_beat != 8) fail($sformatf("w_rx_eof on beat %0d", wrx_beat - 1));
      else complete_w_rx(w_rx_bad);
    end else if (wrx_beat == 8) begin
      if (judge) fail("w_rx beat 7 without w_rx_eof");
      wrx_active = 0;
    end else if (w_rx_bad && judge) begin
      fail("w_rx_bad without w_rx_eof");
    end
  endtask

  task automatic complete_w_rx(bit bad);
    header_t h = get_header(wrx_flit);
    int index = -1;
    int diff;
    int latency;
    if (h.ftype != T_DATA) fail($sformatf("flit of type %0d on w_rx", h.ftype));
    if (corrected_open.exists(h.seq)) begin
      if (bad) fail($sformatf("flit seq %0d with correctable errors flagged w_rx_bad", h.seq));
      corrected_open.delete(h.seq);
    end
    if (bad) begin
      w_bad++;
      return;
    end
    if (fe.seq_of_index.exists(w_last + 1) && fe.seq_of_index[w_last + 1] == h.seq) begin
      index = w_last + 1;
    end else if (w_epoch && !lossless) begin
      for (int i = w_last + 1; i < fe.source_index; i++)
        if (fe.seq_of_index[i] == h.seq) begin
          index = i;
          break;
        end
    end
    if (index < 0) begin
      fail($sformatf("w_rx delivered seq %0d out of order, expected seq %0d", h.seq,
                     fe.seq_of_index.exists(w_last + 1) ? fe.seq_of_index[w_last + 1] : -1));
      return;
    end
    diff = first_difference(wrx_flit, fe.clean_of_index[index], 256);
    if (diff >= 0)
      fail($sformatf("w_rx flit seq %0d differs at byte %0d: %h, expected %h", h.seq, diff,
                     get_byte(wrx_flit, diff), get_byte(fe.clean_of_index[index], diff)));
    latency = 0;
    for (int b = 0; b < 8; b++)
      if (wrx_time[b] - erx_time[h.seq][b] > latency) latency = wrx_time[b] - erx_time[h.seq][b];
    if (latency > rx_latency_max) rx_latency_max = latency;
    if (latency > 18) w_drained++;
    if (header_fixed_seq[h.seq]) begin
      header_fixed_seq[h.seq] = 0;
      if (latency > 18) fail($sformatf("flit seq %0d with a corrected header took %0d cycles", h.seq, latency));
    end
    w_last = index;
    w_last_seq = h.seq;
    if (wrx_good_cycle[h.seq] < 0) wrx_good_cycle[h.seq] = cycle;
    w_last_start = wrx_time[0];
    if (wrx_time[0] > w_epoch_cycle) w_epoch = 0;
    w_good++;
    fe.clean_of_index.delete(index - 200);
  endtask

  // e_tx checker, then into the fiber
  task automatic watch_e_tx();
    bit judge = !core_zone;
    if (e_tx_valid) etx_last_valid = cycle;
    if (e_tx_valid) begin
      if (e_tx_sof) begin
        if (etx_active && judge) fail("e_tx flit cut by e_tx_sof");
        etx_active = 1;
        etx_beat = 0;
      end else if (!etx_active && judge) begin
        fail("e_tx beat without a flit");
      end
      if (etx_active) begin
        etx_flit[256 * etx_beat +: 256] = e_tx_data;
        etx_time[etx_beat] = cycle;
        etx_beat++;
        if (etx_beat == 8) begin
          etx_active = 0;
          if (judge) complete_e_tx();
        end
      end
    end else if (etx_active) begin
      if (judge) fail("e_tx flit with a gap");
      etx_active = 0;
    end
    d2f.push(cycle, e_tx_valid && core_pin_seen, e_tx_sof, e_tx_data);
  endtask

  task automatic complete_e_tx();
    decoded_t d = decode(etx_flit);
    header_t h = get_header(etx_flit);
    bit [47:0] raw = get_raw_header(etx_flit);
    int index;
    int diff;
    if (d.symbols != 0 || d.uncorrectable || !d.crc_good) begin
      fail($sformatf("e_tx flit is not a clean codeword (%0d symbols, uncorrectable %0b, CRC good %0b, %s)",
                     d.symbols, d.uncorrectable, d.crc_good, header_text(h)));
      return;
    end
    if ((raw & ~48'hFF_03FF_03FF_1F) != 0) fail($sformatf("e_tx header reserved bits set: %h", raw));
    if (!link_seen && etx_time[0] > etx_epoch_cycle + 16 && (h.ftype == T_DATA || h.ftype == T_CTRL))
      fail($sformatf("e_tx flit of type %0d while w_link_up is low", h.ftype));
    case (h.ftype)
      T_DATA: begin
        if (h.goback || h.field2 != 0 || h.field3 != 0) fail($sformatf("e_tx data header %s", header_text(h)));
        index = payload_index(etx_flit);
        if (index > etx_last_new) begin
          if (index != etx_last_new + 1 && !etx_epoch)
            fail($sformatf("e_tx new flit %0d follows %0d", index, etx_last_new));
          if (!host_accept.exists(index)) begin
            fail($sformatf("e_tx flit %0d was never accepted at w_tx", index));
            return;
          end
          diff = first_difference(etx_flit, host_payload(index), HDR_BYTE);
          if (diff >= 0) fail($sformatf("e_tx flit %0d payload differs at byte %0d", index, diff));
          for (int b = 0; b < 8; b++)
            if (etx_time[b] - host_accept[index] - b > tx_latency_max)
              tx_latency_max = etx_time[b] - host_accept[index] - b;
          if (watch_marks) check_marks(index, h.seq);
          etx_by_seq[h.seq] = etx_flit;
          etx_last_new = index;
          if (etx_time[0] > etx_epoch_cycle) etx_epoch = 0;
          host_accept.delete(index - 300);
        end else begin
          if (!etx_by_seq.exists(h.seq) || etx_by_seq[h.seq] != etx_flit)
            fail($sformatf("resent flit seq %0d differs from its first copy", h.seq));
          if (marked_since.exists(h.seq)) marked_since.delete(h.seq);
          etx_resent++;
          etx_resent_run++;
          if (etx_resent_run > etx_resent_run_max) etx_resent_run_max = etx_resent_run;
          etx_resent_seq.push_back(h.seq);
          etx_resent_cycle.push_back(etx_time[0]);
          if (probe_accept > 0 && retry_latency < 0 && h.seq == probe_seq && etx_time[0] > probe_accept)
            retry_latency = etx_time[0] - probe_accept;
        end
      end
      T_CTRL, T_IDLE, T_REQ, T_ANS, T_CFM: begin
        if (!payload_zero(etx_flit)) fail($sformatf("e_tx flit of type %0d with a payload", h.ftype));
        if (h.ftype == T_CTRL) begin
          etx_resent_run = 0;
          etx_last_ack = h.seq;
          etx_ack_seq.push_back(h.seq);
          etx_ack_cycle.push_back(etx_time[0]);
        end
        if (h.ftype == T_REQ) etx_request_epoch = h.field3;
        if (h.ftype == T_CFM && h.field3 != 0) fail($sformatf("confirmation with field3 %0d", h.field3));
        if (h.ftype == T_ANS && h.field3 != fe.epoch)
          fail($sformatf("answer carries epoch %0d, the far end's request carried %0d", h.field3, fe.epoch));

        // Judge the answer flag by the block's own requesting
        if (h.ftype == T_ANS && h.goback && !etx_requesting) fail("answer flagged after the block confirmed");
        if (h.ftype == T_ANS && !h.goback && etx_requesting && etx_unflagged < 0) etx_unflagged = etx_time[0];
        if (h.ftype == T_CFM) begin
          // An answer built in the cycle that the block takes the far end's answer
          // is already unflagged and leaves just ahead of the confirmation.
          if (etx_unflagged >= 0 && etx_time[0] - etx_unflagged > 40)
            fail($sformatf("answer at cycle %0d not flagged while the block was still requesting", etx_unflagged));
          etx_requesting = 0;
          etx_unflagged = -1;
        end
        if (h.ftype >= T_REQ) begin
          etx_init_type.push_back(h.ftype);
          etx_init_cycle.push_back(etx_time[0]);
          if ((h.field2 & 255) != DEPTH) fail($sformatf("initialization flit carries depth %0d", h.field2));
        end
      end
      default: fail($sformatf("e_tx flit of unknown type %0d", h.ftype));
    endcase
  endtask

  // e_rx driver and monitor
  task automatic drive_e_rx();
    bit valid, sof;
    beat_t data;
    f2d.pop(cycle, valid, sof, data);
    if (cycle >= override_cycle && cycle < override_cycle + 8) begin
      valid = 1;
      sof = (cycle == override_cycle);
      data = get_beat(override_flit, cycle - override_cycle);
    end
    if (valid && erx_first_valid < 0) erx_first_valid = cycle;
    e_rx_valid = valid;
    e_rx_sof = sof;
    e_rx_data = valid ? data : {8{32'(rnd(1 << 30))}};
    if (valid && sof) begin
      erx_active = 1;
      erx_beat = 0;
    end
    if (valid && erx_active) begin
      erx_flit[256 * erx_beat +: 256] = data;
      erx_beat_time[erx_beat] = cycle;
      erx_beat++;
      if (erx_beat == 8) begin
        erx_active = 0;
        complete_e_rx();
      end
    end else if (!valid) begin
      erx_active = 0;
    end
  endtask

  task automatic complete_e_rx();
    decoded_t d = decode(erx_flit);
    header_t h = get_header(d.flit);
    if (core_zone) return;
    mon_symbols += d.symbols;
    if (d.uncorrectable && !d.crc_good) mon_uncorrectable++;
    if (!d.crc_good && h.ftype == T_DATA) mon_crc_fail++;
    if (h.ftype == T_DATA)
      for (int b = 0; b < 8; b++) erx_time[h.seq][b] = erx_beat_time[b];
    if (h.ftype == T_DATA && d.crc_good && erx_good_cycle[h.seq] < 0) erx_good_cycle[h.seq] = cycle;

    // A correctable flit must get through on its first transmission
    if (watch_corrected && h.ftype == T_DATA) begin
      if (corrected_open.exists(h.seq))
        fail($sformatf("flit seq %0d with correctable errors was sent again", h.seq));
      if (d.symbols > 0 && !d.uncorrectable && d.crc_good) begin
        corrected_open[h.seq] = cycle;
        corrected_total++;
      end
    end
    if (d.crc_good && h.ftype == T_CTRL) erx_control_accept = cycle + CHECK_DEPTH;
    if (d.crc_good && h.ftype == T_DATA) erx_data_accept = cycle + CHECK_DEPTH;
    if (d.crc_good && h.ftype == T_REQ && erx_request_accept < 0) erx_request_accept = cycle + CHECK_DEPTH;
    if (d.crc_good && h.ftype == T_CTRL && (h.field3 > 0 || h.goback)) begin
      mon_naks++;
      accept_queue.push_back(cycle + CHECK_DEPTH);
      if (watch_marks && !h.goback) begin
        mark_accept.push_back(cycle + CHECK_DEPTH);
        mark_first.push_back(h.field2);
        mark_count.push_back(h.field3);
        nak_accept_cycle.push_back(cycle + CHECK_DEPTH);
      end
      if (probe_armed) begin
        probe_armed = 0;
        probe_accept = cycle + CHECK_DEPTH;
        probe_seq = h.field2;
      end
    end
  endtask

  // NAK acceptance against the w_tx beat in flight
  task automatic watch_accepts();
    while (accept_queue.size() > 0 && accept_queue[0] <= cycle) begin
      if (accept_queue[0] == cycle && host_beat_now >= 0) offset_hits[host_beat_now]++;
      else if (accept_queue[0] == cycle) offset_hits[8]++;
      void'(accept_queue.pop_front());
    end
    if (cycle == probe_accept)
      probe_idle_ok = !etx_active && host_last_accept < cycle - 10 && etx_last_valid < cycle - 1;
  endtask

  // Mark the NAKed flits in the cycle the NAK is accepted
  task automatic watch_mark_queue();
    int s;
    while (mark_accept.size() > 0 && mark_accept[0] <= cycle) begin
      for (int i = 0; i < mark_count[0]; i++) begin
        s = (mark_first[0] + i) & 1023;
        if (!marked_since.exists(s)) marked_since[s] = mark_accept[0];
      end
      void'(mark_accept.pop_front());
      void'(mark_first.pop_front());
      void'(mark_count.pop_front());
    end
  endtask

  // A new flit taken at w_tx well after a mark must follow every marked flit
  task automatic check_marks(int index, int seq);
    foreach (marked_since[s]) begin
      if (marked_since[s] + 16 < host_accept[index]) begin
        if (mark_hits == 0)
          mark_hit_text = $sformatf("new flit seq %0d, taken at w_tx in cycle %0d, left e_tx in cycle %0d while seq %0d waited, marked in cycle %0d",
                                    seq, host_accept[index], etx_time[0], s, marked_since[s]);
        mark_hits++;
        return;
      end
    end
  endtask

  // Flits delivered at the far end
  task automatic watch_far_delivery();
    flit_t flit;
    int index;
    int diff;
    while (fe.delivered.size() > 0) begin
      flit = fe.delivered.pop_front();
      index = payload_index(flit);
      if (get_byte(flit, 8) != 0) fail("far end received a flit of the wrong stream");
      if (index != f_last + 1 && !(fe.epoch_break && index > f_last && !lossless))
        fail($sformatf("far end received host flit %0d after %0d", index, f_last));
      if (index >= host_next) fail($sformatf("far end received host flit %0d never sent", index));
      diff = first_difference(flit, host_payload(index), HDR_BYTE);
      if (diff >= 0) fail($sformatf("far end flit %0d differs at byte %0d", index, diff));
      fe.epoch_break = 0;
      f_last = index;
    end
  endtask

  // Core cycle
  always @(negedge core_clk) begin
    bit in_valid, in_sof, out_valid, out_sof;
    beat_t in_data, out_data;
    cycle++;
    if (fe != null) begin
      track_core_reset();
      watch_credits();
      watch_w_rx();
      watch_e_tx();
      watch_ack_due();
      d2f.pop(cycle, in_valid, in_sof, in_data);
      fe.step(cycle, in_valid, in_sof, in_data, out_valid, out_sof, out_data);
      f2d.push(cycle, out_valid, out_sof, out_data);
      if (override_after_reset && core_rst_n && cycle == core_rise_cycle + 4) begin
        override_after_reset = 0;
        override_cycle = cycle;
      end
      drive_e_rx();
      drive_host();
      watch_accepts();
      watch_mark_queue();
      watch_far_delivery();
    end
  end

  // Ring master
  typedef struct {
    bit [15:0] header;
    bit [15:0] data;
    realtime stamp;
  } ring_msg_t;

  ring_msg_t ring_seen [$];
  bit ring_half;
  bit [15:0] ring_header;
  realtime ring_header_time;
  int ring_fall = 0;
  int ring_rise = -100;
  bit ring_pin_seen;
  int ring_address = -1;

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n && ring_pin_seen) ring_fall = ring_cycle;
    if (ring_rst_n && !ring_pin_seen) ring_rise = ring_cycle;
    ring_pin_seen = ring_rst_n;
    if (!ring_rst_n) begin
      if (ring_cycle >= ring_fall + 5 && r_out_valid) fail("r_out_valid high during ring reset");
      ring_half = 0;
    end else if (ring_cycle > ring_rise + 1 || ring_rise < 0) begin
      if (r_out_valid && !ring_half) begin
        ring_header = r_out_data;
        ring_header_time = $realtime;
        ring_half = 1;
      end else if (r_out_valid) begin
        if (f2d.verbose) $display("ring out %h %h", ring_header, r_out_data);
        ring_seen.push_back('{ring_header, r_out_data, ring_header_time});
        ring_half = 0;
      end else if (ring_half) begin
        fail("ring message without its data word");
        ring_half = 0;
      end
    end
  end

  function automatic bit [15:0] ring_word(int op, int address, int index);
    return {4'(op), 6'(address), 6'(index)};
  endfunction

  task automatic ring_send(bit [15:0] header, bit [15:0] data, output realtime stamp);
    @(negedge ring_clk);
    if (f2d.verbose) $display("ring in %h %h at ring cycle %0d", header, data, ring_cycle);
    r_in_valid = 1;
    r_in_data = header;
    stamp = $realtime;
    @(negedge ring_clk);
    r_in_data = data;
    @(negedge ring_clk);
    r_in_valid = 0;
    r_in_data = '0;
  endtask

  // Wait for the response to our own request
  task automatic ring_wait(int address, int index, output int op, output int data, input int limit = 60);
    op = 0;
    data = 0;
    repeat (limit) begin
      foreach (ring_seen[i]) begin
        if (int'(ring_seen[i].header[15:12]) >= OP_READ_DATA && int'(ring_seen[i].header[11:6]) == address &&
            int'(ring_seen[i].header[5:0]) == index) begin
          op = int'(ring_seen[i].header[15:12]);
          data = int'(ring_seen[i].data);
          ring_seen.delete(i);
          return;
        end
      end
      @(negedge ring_clk);
    end
  endtask

  task automatic ring_access(int op, int index, int value, output int rop, output int rdata);
    realtime stamp;
    ring_send(ring_word(op, ring_address, index), 16'(value), stamp);
    ring_wait(ring_address, index, rop, rdata);
  endtask

  task automatic ring_read(int index, output int value);
    int op;
    ring_access(OP_READ, index, 0, op, value);
    if (op != OP_READ_DATA) fail($sformatf("ring read of 0x%02h answered with opcode %0d", index, op));
  endtask

  task automatic ring_write(int index, int value);
    int op, data;
    int coalesce = ((value & 63) == 0) ? 1 : (value & 63);
    // the block may take the new value before the answer comes back
    if (index == R_ACK_COALESCE && coalesce > ack_coalesce_now) ack_coalesce_now = coalesce;
    ring_access(OP_WRITE, index, value, op, data);
    if (index == R_ACK_COALESCE && op == OP_WRITE_ACK) ack_coalesce_now = coalesce;
    if (op != OP_WRITE_ACK) fail($sformatf("ring write of 0x%02h answered with opcode %0d", index, op));
  endtask

  task automatic ring_expect(int index, int expected, int mask = 'hFFFF);
    int value;
    ring_read(index, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h", index, value, expected));
  endtask

  // Enumerate and check the address is passed on plus one
  task automatic ring_enumerate(int address);
    realtime stamp;
    bit found = 0;
    ring_seen.delete();
    ring_send(ring_word(OP_ENUM, address, 0), 0, stamp);
    repeat (20) begin
      foreach (ring_seen[i])
        if (ring_seen[i].header == ring_word(OP_ENUM, address + 1, 0) && ring_seen[i].data == 0) found = 1;
      if (found) break;
      @(negedge ring_clk);
    end
    if (!found) fail("ENUM not passed on with the address plus one");
    ring_seen.delete();
    ring_address = address;
  endtask

  // A message not for us comes out unchanged two ring cycles later
  task automatic ring_forward_check(bit [15:0] header, bit [15:0] data);
    realtime stamp;
    bit found = 0;
    ring_seen.delete();
    ring_send(header, data, stamp);
    repeat (10) begin
      foreach (ring_seen[i])
        if (ring_seen[i].header == header && ring_seen[i].data == data) begin
          found = 1;
          if (ring_seen[i].stamp - stamp != 20.0)
            fail($sformatf("message 0x%04h passed on after %0.1f ns, expected two ring cycles", header,
                           ring_seen[i].stamp - stamp));
        end
      if (found) break;
      @(negedge ring_clk);
    end
    if (!found) fail($sformatf("message 0x%04h/0x%04h not passed on", header, data));
    ring_seen.delete();
  endtask

  typedef int counters_t [8];

  task automatic read_counters(output counters_t values);
    for (int i = 0; i < 8; i++) ring_read(R_CNT_CORRECTED + i, values[i]);
  endtask

  function automatic int init_count(int ftype);
    int count = 0;
    foreach (etx_init_type[i]) if (etx_init_type[i] == ftype) count++;
    return count;
  endfunction

  // Common steps
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_link(int limit = 8000);
    int waited = 0;
    while (!(link_seen && fe.link_up() && cycle > up_cycle + 10)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("link not up after %0d cycles: w_link_up %0b, far end requesting %0b answering %0b, block sent %0d requests %0d answers %0d confirmations",
                       limit, w_link_up, fe.requesting, fe.answering, init_count(T_REQ), init_count(T_ANS),
                       init_count(T_CFM)));
        return;
      end
    end
  endtask

  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;
  endtask

  function automatic real core_reset_min();
    return (4 * period_ns > 50.0) ? 4 * period_ns : 50.0;
  endfunction

  function automatic real ring_reset_min();
    return (4 * period_ns > 40.0) ? 4 * period_ns : 40.0;
  endfunction

  task automatic start_up(bit enumerate = 1);
    note($sformatf("starting test %s, seed %0d, period %0.3f ns, fiber %0d cycles each way",
                   test_name, seed, period_ns, fiber_cycles));
    core_rst_n = 0;
    ring_rst_n = 0;
    #(60);
    ring_rst_n = 1;
    #(3.1);
    core_rst_n = 1;
    wait_link();
    if (!link_seen) begin
      $display("BENCH FAIL %0d errors, link never came up", errors);
      $finish;
    end
    note("link up");
    if (enumerate) ring_enumerate(5);
  endtask

  // Stop both sources and check that everything arrives
  task automatic drain_and_check(int limit = 30000);
    int waited = 0;
    host_enable = 0;
    fe.source_hold = 1;
    while (waited < limit) begin
      wait_cycles(100);
      waited += 100;
      if (host_beat == 0 && f_last == host_next - 1 && w_last == fe.source_index - 1) break;
    end
    if (f_last != host_next - 1)
      fail($sformatf("far end received up to host flit %0d of %0d", f_last, host_next - 1));
    if (w_last != fe.source_index - 1)
      fail($sformatf("host received up to far flit %0d of %0d", w_last, fe.source_index - 1));
    note($sformatf("drained: %0d host flits and %0d far flits delivered, %0d of them from the reorder store, %0d flagged bad at w_rx, %0d resent by the block",
                   host_next, w_good, w_drained, w_bad, etx_resent));
    wait_cycles(1200);
    if (w_link_up && host_credits != DEPTH)
      fail($sformatf("host holds %0d credits with nothing outstanding, expected %0d", host_credits, DEPTH));
    note($sformatf("longest wait for a due ACK %0d cycles, most resent flits between two control flits %0d",
                   ack_wait_max, etx_resent_run_max));
    note($sformatf("far end: %0d resent, %0d timeouts, %0d NAKs sent, %0d NAKs received, %0d duplicates, %0d CRC failures, %0d dropped while down",
                   fe.retried, fe.gobacks, fe.naks_sent, fe.naks_received, fe.duplicates, fe.crc_failures,
                   fe.dropped_link_down));
  endtask

  task automatic expect_counters(counters_t count_start, counters_t count_end, int corrected, int uncorrectable,
                                 int crc_fail, int nak_sent, int nak_received, int retried);
    int expected [6] = '{corrected, uncorrectable, crc_fail, nak_sent, nak_received, retried};
    string names [6] = '{"CNT_CORRECTED", "CNT_UNCORRECTABLE", "CNT_CRC_FAIL", "CNT_NAK_SENT",
                          "CNT_NAK_RECEIVED", "CNT_RETRIED"};
    for (int i = 0; i < 6; i++) begin
      if (expected[i] < 0) continue;
      if (((count_end[i] - count_start[i]) & 'hFFFF) != expected[i])
        fail($sformatf("%s moved by %0d, expected %0d", names[i], (count_end[i] - count_start[i]) & 'hFFFF,
                       expected[i]));
      else
        note($sformatf("%s moved by %0d as expected", names[i], expected[i]));
    end
  endtask

  function automatic int init_spacing(int ftype, int from_cycle, output int low, output int high);
    int last = -1;
    int count = 0;
    low = 1 << 30;
    high = 0;
    foreach (etx_init_type[i]) begin
      if (etx_init_type[i] != ftype || etx_init_cycle[i] < from_cycle) continue;
      if (last >= 0) begin
        if (etx_init_cycle[i] - last < low) low = etx_init_cycle[i] - last;
        if (etx_init_cycle[i] - last > high) high = etx_init_cycle[i] - last;
      end
      last = etx_init_cycle[i];
      count++;
    end
    return count;
  endfunction

  function automatic int init_between(int ftype, int from_cycle, int to_cycle);
    int count = 0;
    foreach (etx_init_type[i])
      if (etx_init_type[i] == ftype && etx_init_cycle[i] >= from_cycle && etx_init_cycle[i] < to_cycle) count++;
    return count;
  endfunction

  // Lose every request on one fiber until one end has taken an answer
  task automatic lose_requests(fiber line, bit until_block_confirms, output int released);
    line.lose_type = T_REQ;
    while (until_block_confirms ? etx_requesting : fe.requesting) wait_cycles(1);
    line.lose_type = -1;
    released = cycle;
  endtask

  // Saturated error-free traffic and the figures
  task automatic test_workload();
    int tx_start, rx_start, window_start;
    int window = 6000;
    real window_ns, tx_gbps, rx_gbps;
    start_up();
    // the far end holds its ACKs for the retry probe, so keep go-back-N away
    ring_write(R_REPLAY_TIMER, 'hFFFF);
    wait_cycles(1500);

    // Measure over a steady window
    tx_start = host_next;
    rx_start = w_good;
    window_start = cycle;
    wait_cycles(window);
    window_ns = (cycle - window_start) * period_ns;
    tx_gbps = (host_next - tx_start) * 2048.0 / window_ns;
    rx_gbps = (w_good - rx_start) * 2048.0 / window_ns;
    note($sformatf("window of %0d cycles: %0d flits in, %0d flits out", cycle - window_start,
                   host_next - tx_start, w_good - rx_start));

    // Probe the retry path with traffic stopped
    host_enable = 0;
    fe.source_hold = 1;
    fe.hold_ack = 1;
    wait_cycles(400);
    probe_armed = 1;
    fe.probe_due = 1;
    note("far end sends a NAK for an outstanding flit");
    for (int i = 0; i < 3000 && retry_latency < 0; i++) wait_cycles(1);
    fe.hold_ack = 0;
    if (retry_latency < 0) fail("no retried flit seen after the NAK");
    if (!probe_idle_ok) fail("transmit side was not idle when the NAK was accepted");

    $display("FIGURE tx_gbps %0.1f", tx_gbps);
    $display("FIGURE rx_gbps %0.1f", rx_gbps);
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
    $display("FIGURE retry_latency_cycles %0d", retry_latency);
    if (tx_gbps < 256.0) fail($sformatf("tx throughput %0.1f Gb/s below 256", tx_gbps));
    if (rx_gbps < 256.0) fail($sformatf("rx throughput %0.1f Gb/s below 256", rx_gbps));
    if (tx_latency_max > 8) fail($sformatf("tx latency %0d above 8", tx_latency_max));
    if (rx_latency_max > 18) fail($sformatf("rx latency %0d above 18", rx_latency_max));
    if (retry_latency > 5) fail($sformatf("retry latency %0d above 5", retry_latency));
    drain_and_check();
  endtask

  // Corrected, uncorrectable and CRC errors from the far end
  task automatic test_errors();
    counters_t count_start, count_end;
    int m_symbols, m_uncorrectable, m_crc, m_naks, f_naks, resent;
    int s;
    start_up();
    wait_cycles(1500);
    read_counters(count_start);
    m_symbols = mon_symbols;
    m_uncorrectable = mon_uncorrectable;
    m_crc = mon_crc_fail;
    m_naks = mon_naks;
    f_naks = fe.naks_received;
    resent = etx_resent;

    // Correctable symbols, one and three per flit
    watch_corrected = 1;
    note("single symbol errors");
    f2d.add_rule(T_DATA, -1, 0, 20, F_SYMBOL);
    wait_cycles(600);
    note("one symbol in each codeword");
    f2d.add_rule(T_DATA, -1, 0, 10, F_SYMBOL3);
    wait_cycles(400);

    // Sweep one symbol over every byte, so every lane of every codeword is corrected
    note("one symbol at each byte of the flit in turn");
    for (int k = 0; k < 256; k++) f2d.add_rule(T_DATA, -1, 0, 1, F_SYMBOL_AT, k);
    wait_cycles(2600);

    // A corrected header symbol must not slow the flit down
    note("corrected symbol in the link header");
    for (int i = 0; i < 10; i++) begin
      s = (fe.next_seq + 4) & 1023;
      header_fixed_seq[s] = 1;
      f2d.add_rule(T_DATA, s, 1, 1, F_SYMBOL_HEADER);
      wait_cycles(60);
    end
    wait_cycles(800);
    foreach (header_fixed_seq[i])
      if (header_fixed_seq[i]) fail($sformatf("flit seq %0d with a corrected header never delivered", i));
    note($sformatf("%0d flits with correctable errors, each delivered good without a resend",
                   corrected_total - corrected_open.size()));
    foreach (corrected_open[i]) fail($sformatf("flit seq %0d with correctable errors never delivered", i));
    if (f2d.rules_left() > 0) fail("correctable faults never applied");
    watch_corrected = 0;
    corrected_open.delete();

    // Flit s uncorrectable, s+1 clean
    note("uncorrectable flit followed by a clean one");
    s = (fe.next_seq + 6) & 1023;
    f2d.add_rule(T_DATA, s, 1, 1, F_UNCORRECTABLE);
    wait_cycles(2500);

    note("CRC failures with clean check symbols");
    for (int i = 0; i < 5; i++) begin
      f2d.add_rule(T_DATA, (fe.next_seq + 3) & 1023, 1, 1, F_CRC);
      wait_cycles(300);
    end
    wait_cycles(2000);

    // Corrupted headers that alias stored slots, and failed resends
    note("uncorrectable flit aliasing a stored slot, and failed resends");
    s = (fe.next_seq + 8) & 1023;
    f2d.add_rule(T_DATA, s, 1, 1, F_UNCORRECTABLE);
    f2d.add_rule(T_DATA, s, 2, 1, F_UNCORRECTABLE);
    f2d.add_rule(T_DATA, (s + 4) & 1023, 1, 1, F_HEADER_SEQ_UNCORRECTABLE, (s + 1) & 1023);
    f2d.add_rule(T_DATA, (s + 5) & 1023, 1, 1, F_HEADER_SEQ, (s + 2) & 1023);
    f2d.add_rule(T_DATA, (s + 3) & 1023, 2, 1, F_UNCORRECTABLE);
    while (((fe.next_seq - s - 8) & 1023) > 512) wait_cycles(1);
    fe.marked[(s + 3) % 128] = 1;
    wait_cycles(5000);
    if (f2d.rules_left() > 0) fail($sformatf("%0d channel faults never applied", f2d.rules_left()));

    read_counters(count_end);
    expect_counters(count_start, count_end, mon_symbols - m_symbols, mon_uncorrectable - m_uncorrectable,
                    mon_crc_fail - m_crc, fe.naks_received - f_naks, mon_naks - m_naks,
                    etx_resent - resent);

    uncorrectable_types();
    for (int gap = 0; gap < 3; gap++) copy_behind_failed(gap);
    drain_and_check();
  endtask

  // CNT_UNCORRECTABLE for one uncorrectable flit of every header type
  task automatic uncorrectable_types();
    int previous, value, seq;
    string missed = "";
    flit_t flit, damaged;
    decoded_t d;
    note("uncorrectable payload codeword in a flit of each header type, then one with its type field hit");
    fe.source_hold = 1;
    wait_cycles(600);
    ring_read(R_CNT_UNCORRECTABLE, previous);
    for (int t = 0; t <= 16; t++) begin
      seq = (fe.next_seq - 5) & 1023;
      if (t == T_DATA || t == 16) flit = fe.replay[seq % 128];
      else flit = make_flit('0, make_header(t, seq, DEPTH));

      // Hit the type field and one payload byte of its codeword with the same value
      if (t == 16) begin
        damaged = flit;
        damaged[8 * HDR_BYTE +: 8] ^= 8'h08;
        damaged[8 * 2 +: 8] ^= 8'h08;
      end else begin
        do damaged = fiber::two_errors(flit, HDR_BYTE, 255);
        while (decode(damaged).crc_good);
      end
      d = decode(damaged);
      if (!d.uncorrectable || d.crc_good) fail("bench built a flit that is not uncorrectable");
      fe.extra.push_back(damaged);
      wait_cycles(fiber_cycles + 80);
      ring_read(R_CNT_UNCORRECTABLE, value);
      note($sformatf("type %0d as received: CNT_UNCORRECTABLE moved by %0d", get_header(damaged).ftype,
                     (value - previous) & 'hFFFF));
      if (((value - previous) & 'hFFFF) != 1) begin
        missed = {missed, $sformatf(" %0d", get_header(damaged).ftype)};
        if (t == 16) missed = {missed, " (type field hit)"};
      end
      previous = value;
    end
    if (missed != "") fail($sformatf("CNT_UNCORRECTABLE did not move by one for the uncorrectable flits of type%s", missed));
    fe.source_hold = 0;
  endtask

  // A failed copy of an ahead flit with an intact copy right behind it
  // Flit s is lost, s+1 comes twice with the first copy uncorrectable, and s+2 follows.
  // The far end's replay timer is set long, so only the block's NAKs bring s+1 and s+2 in time.
  task automatic copy_behind_failed(int gap);
    int s, index, naks, resent, late;
    int bound = 2 * fiber_cycles + 100;
    string text = "";
    note($sformatf("flit s lost, s+1 failed then intact %0d cycles behind, then s+2", gap));
    host_enable = 0;
    fe.source_hold = 1;
    wait_cycles(1500);
    s = fe.next_seq;
    index = fe.source_index;
    for (int i = 0; i < 3; i++) begin
      erx_good_cycle[(s + i) & 1023] = -1;
      wrx_good_cycle[(s + i) & 1023] = -1;
    end
    f2d.add_rule(T_DATA, s, 1, 1, F_LOST);
    f2d.add_rule(T_DATA, (s + 1) & 1023, 1, 1, F_UNCORRECTABLE_PAYLOAD);
    fe.repeat_seq = (s + 1) & 1023;
    fe.gap_after[(s + 1) & 1023] = gap;
    naks = fe.control_seen.size();
    fe.replay_timer = 8000;
    fe.source_budget = 3;
    fe.source_hold = 0;
    for (int i = 0; i < 5000 && w_last < index + 2; i++) begin
      if (erx_good_cycle[s] >= 0 && cycle > erx_good_cycle[s] + bound + 50) break;
      wait_cycles(1);
    end
    for (int i = naks; i < fe.control_seen.size(); i++)
      if (fe.control_seen[i].field3 > 0 || fe.control_seen[i].goback)
        text = {text, $sformatf(" %0d for %0d", fe.control_seen[i].field2, fe.control_seen[i].field3)};
    if (f2d.rules_left() > 0) fail("faults on the copies never applied");

    // Both flits must follow the resent one within a round trip
    resent = erx_good_cycle[s];
    late = 0;
    for (int i = 1; i < 3; i++) begin
      if (wrx_good_cycle[(s + i) & 1023] < 0) late = 1 << 20;
      else if (wrx_good_cycle[(s + i) & 1023] - resent > late) late = wrx_good_cycle[(s + i) & 1023] - resent;
    end
    note($sformatf("seq %0d resent at e_rx in cycle %0d, NAKs%s, seq %0d and %0d at w_rx in cycles %0d and %0d",
                   s, resent, text == "" ? " none" : text, (s + 1) & 1023, (s + 2) & 1023,
                   wrx_good_cycle[(s + 1) & 1023], wrx_good_cycle[(s + 2) & 1023]));
    if (resent < 0) fail($sformatf("lost flit seq %0d never resent", s));
    else if (late > bound)
      fail($sformatf("seq %0d and %0d not both at w_rx %0d cycles after the resent seq %0d arrived in cycle %0d (gap %0d)",
                     (s + 1) & 1023, (s + 2) & 1023, bound, s, resent, gap));

    // Let the far end's timer repair what is still missing
    fe.replay_timer = 1024;
    for (int i = 0; i < 3000 && w_last < index + 2; i++) wait_cycles(1);
    fe.source_budget = -1;
    host_enable = 1;
    wait_cycles(1000);
  endtask

  // Gaps between flits, cut flits and flits the host must never see
  task automatic test_gaps();
    int s, confirms;
    start_up();
    fe.gap_mode = 1;
    note("one- and three-cycle gaps between far-end flits");
    wait_cycles(4000);

    note("flits cut short by valid falling and by a new sof");
    for (int k = 1; k < 8; k++) begin
      s = (fe.next_seq + 3) & 1023;
      fe.cut_after[s] = k;
      fe.cut_by_sof[s] = (k % 2 == 1);
      wait_cycles(200);
    end

    note("flits with a hole between beats");
    for (int k = 1; k < 8; k++) begin
      fe.hole_before[(fe.next_seq + 3) & 1023] = k;
      wait_cycles(200);
    end

    note("idle, confirmation and answer flits while up");
    confirms = 0;
    foreach (etx_init_type[i]) if (etx_init_type[i] == T_CFM) confirms++;
    for (int i = 0; i < 4; i++) begin
      fe.extra.push_back(make_flit('0, make_header(T_IDLE, 0)));
      fe.extra.push_back(make_flit('0, make_header(T_CFM, fe.next_seq, DEPTH)));
      fe.extra.push_back(make_flit('0, make_header(7 + i, fe.next_seq)));
      wait_cycles(100);
    end
    fe.extra.push_back(make_flit('0, make_header(T_ANS, fe.next_seq, DEPTH)));
    wait_cycles(1000);
    foreach (etx_init_type[i]) if (etx_init_type[i] == T_CFM) confirms--;
    if (confirms != -1) fail($sformatf("answer while up brought %0d confirmations, expected 1", -confirms));
    if (link_falls != 0) fail("link went down in the gap test");

    fe.gap_mode = 2;
    note("random gaps of zero to seven cycles");
    wait_cycles(4000);
    drain_and_check();
  endtask

  // Lost flits in both directions and a flit beyond the window
  task automatic test_loss();
    int gobacks;
    start_up();
    wait_cycles(1000);

    note("scattered losses both ways");
    f2d.rate_lost = 20;
    d2f.rate_lost = 20;
    wait_cycles(4000);
    f2d.rate_lost = 0;
    d2f.rate_lost = 0;
    wait_cycles(2000);

    note("burst of 40 lost data flits from the far end");
    f2d.add_rule(T_DATA, -1, 0, 40, F_LOST);
    wait_cycles(3000);

    note("burst of 200 lost flits from the far end");
    f2d.add_rule(-1, -1, 0, 200, F_LOST);
    wait_cycles(6000);

    note("bursts of 30 and 160 lost flits from the block");
    d2f.add_rule(-1, -1, 0, 30, F_LOST);
    wait_cycles(3000);
    d2f.add_rule(-1, -1, 0, 160, F_LOST);
    wait_cycles(6000);

    note("data flit beyond the window");
    gobacks = fe.goback_naks_received;
    fe.extra.push_back(make_flit(make_payload(9, 0), make_header(T_DATA, fe.next_seq + 300)));
    wait_cycles(2000);
    if (fe.goback_naks_received == gobacks) fail("no go-back-N NAK after a flit beyond the window");
    if (link_falls != 0) fail("link went down in the loss test");
    drain_and_check(60000);
  endtask

  // Both directions cross the sequence wrap with a gap open
  task automatic test_wrap();
    fe.start_seq = 1000;
    fe.reset();
    f2d.add_rule(T_DATA, 1020, 1, 1, F_LOST);
    f2d.add_rule(T_DATA, 2, 1, 1, F_UNCORRECTABLE);
    f2d.add_rule(T_DATA, 1023, 1, 1, F_CRC);
    start_up();
    d2f.add_rule(T_DATA, 1021, 1, 1, F_LOST);
    d2f.add_rule(T_DATA, 1023, 1, 1, F_CRC);
    d2f.add_rule(T_DATA, 0, 1, 1, F_LOST);
    while (host_next < 1150 && errors == 0) wait_cycles(500);
    note($sformatf("block seq now %0d, far seq now %0d", fe.expected, fe.next_seq));
    if (f2d.rules_left() > 0 || d2f.rules_left() > 0) fail("wrap faults never applied");
    drain_and_check();
  endtask

  // Stored flits draining while the next ones arrive
  task automatic test_drain();
    int k, hits;
    int gaps [3] = '{0, 1, 3};
    start_up();
    fe.source_hold = 1;
    wait_cycles(500);
    for (int g1 = 0; g1 < 3; g1++) begin
      note($sformatf("drain sweep with gap %0d after the late flit", gaps[g1]));
      for (int g2 = 0; g2 <= 24; g2++) begin
        k = fe.next_seq;
        fe.defer_seq = k;
        fe.gap_after[(k + 1) & 1023] = 0;
        fe.gap_after[k] = gaps[g1];
        fe.gap_after[(k + 2) & 1023] = g2;
        fe.source_budget = 4;
        fe.source_hold = 0;
        wait_cycles(90);
        fe.source_hold = 1;
        wait_cycles(10);
      end
      wait_cycles(1500);
    end

    for (int behind = 0; behind < 2; behind++) begin
      if (behind) note("far-end resets during a drain, a data flit behind the request");
      else note("far-end resets during a drain, no flit behind the request");
      hits = 0;
      for (int delay = 0; delay < 24; delay++) reset_in_drain(delay, behind, hits);
      note($sformatf("%0d of 24 resets took w_link_up down in the cycle of a drained w_rx_eof", hits));
      if (hits == 0) fail("no far-end reset met the last beat of a drained flit");
    end
    fe.source_budget = -1;
    drain_and_check();
  endtask

  // Far-end reset while the block drains stored flits
  // The request leaves the far end a fixed time after the resent flit that starts the drain,
  // so each step of delay moves the fall of w_link_up by one cycle against the drained beats.
  task automatic reset_in_drain(int delay, bit behind, inout int hits);
    int retried, falls, rises, bad, good, starts, mark, accept, beat, first, drained;
    flit_t flit;

    // Lose one flit and store eight behind it
    fe.source_hold = 1;
    wait_cycles(100);
    first = fe.source_index;
    f2d.add_rule(T_DATA, fe.next_seq, 1, 1, F_LOST);
    retried = fe.retried;
    fe.source_budget = 9;
    fe.source_hold = 0;
    for (int i = 0; i < 3000 && fe.retried == retried; i++) wait_cycles(1);
    if (fe.retried == retried) fail("far end never resent the lost flit");
    while (fe.current_active) wait_cycles(1);
    wait_cycles(delay);

    // Reset the far end, its first request optionally followed by its next data flit
    falls = link_falls;
    rises = link_rises;
    bad = w_bad;
    starts = wrx_starts_down;
    mark = cycle;
    erx_request_accept = -1;
    flit = make_flit(make_payload(fe.stream, fe.source_index), make_header(T_DATA, fe.next_seq));
    fe.start_seq = (fe.next_seq + 256) & 1023;
    fe.reset();
    if (behind) begin
      fe.behind_gap = 0;
      fe.behind_request.push_back(flit);
    end
    for (int i = 0; i < 1000 && link_seen; i++) wait_cycles(1);
    wait_cycles(10);
    good = w_good;
    drained = w_last - first + 1;
    accept = erx_request_accept;
    beat = wrx_beat_at_fall;
    wait_link(4000);

    // Check the fall against the drain
    note($sformatf("reset %0d cycles after the resend: request accepted at cycle %0d, w_link_up fell at %0d on w_rx beat %0d, %0d of 9 flits delivered from the store",
                   delay, accept, link_fall_cycle, beat, drained));
    if (link_falls - falls != 1 || link_rises - rises != 1)
      fail($sformatf("w_link_up fell %0d and rose %0d times, expected once each", link_falls - falls,
                     link_rises - rises));
    if (accept < 0 || link_fall_cycle != accept + 1)
      fail($sformatf("w_link_up fell at cycle %0d, the request was accepted at cycle %0d", link_fall_cycle, accept));
    if (beat < 0 || drained < 1 || drained >= 8)
      fail($sformatf("the fall missed the drain (w_rx beat %0d, %0d flits delivered)", beat, drained));
    if (beat == 7) hits++;
    if (wrx_starts_down != starts) fail("a flit started at w_rx while w_link_up was low");
    if (w_bad != bad) fail("a flit was flagged w_rx_bad");
    if (init_between(T_ANS, mark, cycle) == 0) fail("block never answered the request");

    // Send two new flits once both ends are up
    fe.source_budget = 2;
    for (int i = 0; i < 2000 && (fe.source_budget > 0 || w_last != fe.source_index - 1); i++) wait_cycles(1);
    if (w_good - good != 2 || w_last != fe.source_index - 1)
      fail($sformatf("%0d of the 2 flits sent after w_link_up rose were delivered", w_good - good));
  endtask

  // NAKs landing on every beat of a saturated w_tx
  task automatic test_naks();
    string hits;
    start_up();
    d2f.rate_crc = 10;
    fe.probe_gap = 8;
    for (int i = 0; i < 160; i++) begin
      fe.probe_due++;
      wait_cycles(150);
    end
    d2f.rate_crc = 0;
    hits = "";
    for (int b = 0; b < 9; b++) hits = {hits, $sformatf(" %0d", offset_hits[b])};
    note($sformatf("NAKs accepted per w_tx beat 0 to 7 and idle:%s", hits));
    for (int b = 0; b < 8; b++)
      if (offset_hits[b] == 0) fail($sformatf("no NAK accepted during w_tx beat %0d", b));
    nak_during_resends();
    window_rules();
    drain_and_check();
  endtask

  // A second NAK while the first one's flits are resent, with w_tx saturated
  // The far end holds its ACKs meanwhile, so every flit of both ranges stays outstanding.
  task automatic nak_during_resends();
    int first, mark, accept1, accept2, early, hit_offsets, under_way, starved;
    string hit_text = "";
    note("second NAK of 10 flits, 2 before the first, at offsets 8 to 82 while the first one's flits are resent");
    fe.source_hold = 1;
    wait_cycles(1000);
    watch_marks = 1;
    hit_offsets = 0;
    under_way = 0;
    starved = 0;
    for (int offset = 8; offset < 83; offset++) begin
      while (fe.current_active || fe.control_ready()) wait_cycles(1);
      fe.hold_ack = 1;
      marked_since.delete();
      mark_hits = 0;
      mark = nak_accept_cycle.size();
      first = (fe.last_ack_sent + 3) & 1023;
      fe.extra.push_back(make_flit('0, make_header(T_CTRL, fe.last_ack_sent, first, 10)));
      wait_cycles(offset);
      fe.extra.push_back(make_flit('0, make_header(T_CTRL, fe.last_ack_sent, first - 2, 10)));
      for (int i = 0; i < 2000 && nak_accept_cycle.size() < mark + 2; i++) wait_cycles(1);
      if (nak_accept_cycle.size() < mark + 2) begin
        fail("the two NAKs were not both accepted");
        break;
      end
      accept1 = nak_accept_cycle[mark];
      accept2 = nak_accept_cycle[mark + 1];

      // Count the first NAK's resends before the second one
      early = 0;
      foreach (etx_resent_cycle[i])
        if (etx_resent_cycle[i] > accept1 && etx_resent_cycle[i] <= accept2) early++;
      if (early < 10) under_way++;
      while (cycle < accept2 + 120) wait_cycles(1);
      if (host_credits == 0) starved++;
      while (cycle < accept2 + 250) wait_cycles(1);
      if (mark_hits > 0) begin
        hit_offsets++;
        hit_text = {hit_text, $sformatf(" %0d", offset)};
        if (hit_offsets <= 4)
          fail($sformatf("second NAK %0d cycles after the first (accepted in cycles %0d and %0d): %s", offset,
                         accept1, accept2, mark_hit_text));
      end
      if (marked_since.size() > 0) note($sformatf("offset %0d: %0d marked flits never resent", offset, marked_since.size()));
      fe.hold_ack = 0;
      wait_cycles(100);
    end
    watch_marks = 0;
    marked_since.delete();
    note($sformatf("75 offsets: first NAK's resends not all sent at the second NAK in %0d, host out of credits in %0d, a new flit ahead of a marked one in %0d",
                   under_way, starved, hit_offsets));
    if (hit_offsets > 0) note($sformatf("offsets with a new flit ahead of a marked one:%s", hit_text));
    if (hit_offsets > 4) fail($sformatf("a new flit went ahead of a marked flit at %0d of 75 offsets", hit_offsets));
    if (under_way < 60) fail($sformatf("the first NAK's resends were under way at only %0d of 75 second NAKs", under_way));
    fe.source_hold = 0;
  endtask

  // Compare the flits resent since mark with a list
  task automatic expect_resent(int mark, int seqs [$], string label);
    string got = "";
    bit same = (etx_resent_seq.size() - mark == seqs.size());
    for (int i = mark; i < etx_resent_seq.size(); i++) begin
      got = {got, $sformatf(" %0d", etx_resent_seq[i])};
      if (same && etx_resent_seq[i] != (seqs[i - mark] & 1023)) same = 0;
    end
    if (!same) fail($sformatf("%s: resent%s, expected %0d flits from %0d", label, got, seqs.size(),
                              seqs.size() > 0 ? seqs[0] & 1023 : -1));
    else note($sformatf("%s: resent%s", label, got));
  endtask

  // Resend rules with the transmit side quiet
  task automatic window_rules();
    int base, mark, accept, value, dup_accept, first_accept, resent_start;
    int found;
    int none [$];
    counters_t count_start, count_end;
    note("resend rules with the transmit side quiet");
    host_enable = 0;
    fe.source_hold = 1;
    wait_cycles(1500);
    ring_write(R_REPLAY_TIMER, 'hFFFF);
    fe.hold_ack = 1;
    base = fe.expected;
    host_budget = 10;
    host_enable = 1;
    wait_cycles(800);
    if (fe.expected != ((base + 10) & 1023)) fail("far end did not receive the ten flits");
    read_counters(count_start);
    resent_start = etx_resent_seq.size();

    // ACK and NAK of one flit, the ACK wins and base+3 goes within the retry bound
    mark = etx_resent_seq.size();
    erx_control_accept = -1;
    fe.extra.push_back(make_flit('0, make_header(T_CTRL, base + 2, base + 2, 3)));
    while (erx_control_accept < 0) wait_cycles(1);
    accept = erx_control_accept;
    while (cycle < accept) wait_cycles(1);
    if (etx_active || host_last_accept >= accept - 10 || etx_last_valid >= accept - 1)
      fail("transmit side was not idle when the ACK and NAK were accepted");
    wait_cycles(700);
    expect_resent(mark, {base + 3, base + 4}, "ACK to base+2 with NAK of base+2 to base+4");
    if (etx_resent_seq.size() > mark) begin
      value = etx_resent_cycle[mark] - accept;
      note($sformatf("first retried beat %0d cycles after acceptance", value));
      if (value > 5) fail($sformatf("retry latency %0d above 5 for the flit after the ACK", value));
    end

    // NAK of released flits
    mark = etx_resent_seq.size();
    fe.extra.push_back(make_flit('0, make_header(T_CTRL, base + 2, base - 5, 4)));
    wait_cycles(700);
    expect_resent(mark, none, "NAK of released flits");

    // go-back-N from base+6
    mark = etx_resent_seq.size();
    fe.extra.push_back(make_flit('0, make_header(T_CTRL, base + 2, base + 6, 1, 1)));
    wait_cycles(700);
    expect_resent(mark, {base + 6, base + 7, base + 8, base + 9}, "go-back-N from base+6");

    // NAK of base+3 to base+5, then an ACK to base+4 in the next flit slot
    mark = etx_resent_seq.size();
    erx_control_accept = -1;
    fe.extra.push_back(make_flit('0, make_header(T_CTRL, base + 2, base + 3, 3)));
    fe.extra.push_back(make_flit('0, make_header(T_CTRL, base + 4, 0, 0)));
    while (erx_control_accept < 0) wait_cycles(1);
    first_accept = erx_control_accept;
    erx_control_accept = -1;
    while (erx_control_accept < 0) wait_cycles(1);
    accept = erx_control_accept;
    if (accept - first_accept != 8) fail($sformatf("ACK accepted %0d cycles after the NAK, expected 8", accept - first_accept));
    wait_cycles(700);
    expect_resent(mark, {base + 3, base + 5}, "ACK to base+4 while base+4 waits for its retry");

    // a released flit may still go only if its retry was taken by the ACK's cycle
    for (int i = mark; i < etx_resent_seq.size(); i++)
      if (((base + 4 - etx_resent_seq[i]) & 1023) < 2 && etx_resent_cycle[i] > accept + 2)
        fail($sformatf("released flit %0d resent %0d cycles after the ACK", etx_resent_seq[i],
                       etx_resent_cycle[i] - accept));

    // replay timer from the last move of ack_base
    mark = etx_resent_seq.size();
    erx_control_accept = -1;
    fe.extra.push_back(make_flit('0, make_header(T_CTRL, base + 5, 0, 0)));
    while (erx_control_accept < 0) wait_cycles(1);
    accept = erx_control_accept;
    ring_write(R_REPLAY_TIMER, 500);
    while (cycle < accept + 560) wait_cycles(1);
    fe.hold_ack = 0;
    expect_resent(mark, {base + 6, base + 7, base + 8, base + 9}, "replay timer of 500 cycles");
    if (etx_resent_seq.size() > mark) begin
      value = etx_resent_cycle[mark] - accept;
      note($sformatf("first beat resent %0d cycles after ack_base moved", value));
      if (value < 500 || value > 520) fail("replay timer did not expire after 500 cycles");
    end
    wait_cycles(1500);
    ring_write(R_REPLAY_TIMER, 1024);
    read_counters(count_end);
    if (((count_end[6] - count_start[6]) & 'hFFFF) != 2)
      fail($sformatf("CNT_GOBACK moved by %0d, expected 2", (count_end[6] - count_start[6]) & 'hFFFF));
    expect_counters(count_start, count_end, 0, 0, 0, -1, 4, etx_resent_seq.size() - resent_start);

    // a duplicate brings an ACK soon
    mark = etx_ack_seq.size();
    erx_data_accept = -1;
    fe.extra.push_back(fe.replay[(fe.next_seq - 3) % 128]);
    while (erx_data_accept < 0) wait_cycles(1);
    dup_accept = erx_data_accept;
    wait_cycles(300);
    found = -1;
    for (int i = mark; i < etx_ack_seq.size(); i++)
      if (found < 0 && etx_ack_cycle[i] >= dup_accept) found = etx_ack_cycle[i] - dup_accept;
    note($sformatf("ACK %0d cycles after a duplicate", found));
    if (found < 0 || found > 64) fail("no ACK soon after a duplicate");
    host_budget = -1;
    host_enable = 1;
    fe.source_hold = 0;
    wait_cycles(500);
  endtask

  // Both ends replay after a fiber dropout
  task automatic test_dropout();
    int replay_cycles;
    start_up();
    replay_cycles = int'(800.0 / period_ns + 0.5);
    ring_write(R_REPLAY_TIMER, replay_cycles);
    ring_expect(R_REPLAY_TIMER, replay_cycles);
    fe.replay_timer = replay_cycles;
    wait_cycles(2000);
    note($sformatf("fiber dark for 1 us, replay timers at %0d cycles", replay_cycles));
    f2d.drop_from = cycle + 5;
    f2d.drop_to = cycle + 5 + int'(1000.0 / period_ns);
    d2f.drop_from = f2d.drop_from;
    d2f.drop_to = f2d.drop_to;
    wait_cycles(12000);
    note($sformatf("far end timeouts %0d, block resent %0d flits, at most %0d between two control flits", fe.gobacks,
                   etx_resent, etx_resent_run_max));
    if (link_falls != 0) fail("link went down after the dropout");
    drain_and_check();
  endtask

  // A far-end request with a data flit behind it while the link is up
  // A working far end never sends this, but a faulty one can. The flit is built with the
  // sequence numbers from before the far end's reset.
  task automatic request_then_data(bit in_order, int gap, bit bad_crc);
    int seq, index, previous, falls, rises, good, bad, mark, fall_cycle;
    bit delivered = in_order && gap == 0;
    flit_t flit;
    fe.source_hold = 1;
    for (int i = 0; i < 4000 && w_last != fe.source_index - 1; i++) wait_cycles(1);
    wait_cycles(300);
    seq = (fe.seq_of_index[w_last] + (in_order ? 1 : 2)) & 1023;
    index = fe.source_index++;
    flit = make_flit(make_payload(fe.stream, index), make_header(T_DATA, seq));
    fe.seq_of_index[index] = seq;
    fe.clean_of_index[index] = flit;
    if (bad_crc) f2d.add_rule(T_DATA, seq, 0, 1, F_CRC);
    note($sformatf("far end resets and sends data seq %0d, %0d ahead of expected, %0d cycles behind its request, CRC %s",
                   seq, in_order ? 0 : 1, gap, bad_crc ? "failed" : "passed"));

    // Reset the far end with the flit queued behind its request
    previous = w_last;
    falls = link_falls;
    rises = link_rises;
    good = w_good;
    bad = w_bad;
    mark = cycle;
    fe.start_seq = (seq + 127) & 1023;
    fe.reset();
    fe.behind_gap = gap;
    fe.behind_request.push_back(flit);
    while (link_seen) wait_cycles(1);
    fall_cycle = cycle;
    wait_link(20000);
    wait_cycles(300);

    // Check the outcome at the ports
    if (link_falls - falls != 1 || link_rises - rises != 1)
      fail($sformatf("w_link_up fell %0d and rose %0d times, expected once each", link_falls - falls,
                     link_rises - rises));
    if (init_between(T_ANS, mark, cycle) == 0) fail("block never answered the request");
    if (delivered && !bad_crc && (w_last != index || w_good - good != 1 || w_bad != bad))
      fail($sformatf("flit seq %0d behind the request not delivered good (last far flit %0d of %0d)", seq,
                     w_last, index));
    if (delivered && bad_crc && (w_last != previous || w_good != good || w_bad - bad != 1))
      fail($sformatf("flit seq %0d with a failed CRC behind the request not flagged w_rx_bad", seq));
    if (delivered && !bad_crc && w_last_start != fall_cycle)
      fail($sformatf("flit behind the request started at w_rx in cycle %0d, w_link_up fell in cycle %0d",
                     w_last_start, fall_cycle));
    if (!delivered && (w_last != previous || w_good != good || w_bad != bad))
      fail($sformatf("flit seq %0d behind the request reached w_rx", seq));
    note($sformatf("w_link_up fell at cycle %0d and rose at cycle %0d, %0d good and %0d bad flits at w_rx since",
                   fall_cycle, up_cycle, w_good - good, w_bad - bad));
    if (f2d.rules_left() > 0) fail("channel fault never applied");

    // Lose the first new flit, so the next one is stored and drained from the same slot
    f2d.add_rule(T_DATA, fe.next_seq, 1, 1, F_LOST);
    fe.source_hold = 0;
    wait_cycles(1500);
  endtask

  // Initialization with lost answers and confirmations
  task automatic test_init();
    int count, low, high, mark, confirms, value, op, old_epoch, released, rises, dropped;
    counters_t values;

    // Power on with the far end's requests lost until the block confirms
    lossless = 1;
    fork
      start_up();
      lose_requests(f2d, 1, released);
    join
    note($sformatf("far-end requests lost until cycle %0d, block answers before and after: %0d and %0d", released,
                   init_between(T_ANS, 0, released), init_between(T_ANS, released, cycle)));
    check_request_spacing(0, "power-on");
    if (init_between(T_ANS, 0, released + fiber_cycles) != 0)
      fail("block answered before any far-end request reached it");
    if (link_rises != 1) fail($sformatf("w_link_up rose %0d times at power-on, expected 1", link_rises));
    if (fe.dropped_link_down != 0)
      fail($sformatf("far end dropped %0d flits from the block before its link was up", fe.dropped_link_down));
    ring_expect(R_CNT_LINK_INIT, 1);
    wait_cycles(1000);
    note($sformatf("in order from power-on: %0d host flits at the far end, %0d far flits at the host", f_last + 1,
                   w_last + 1));
    if (f_last < 50 || w_last < 50) fail("too few flits delivered after power-on");
    lossless = 0;

    note("far end resets; first answer and first confirmation lost");
    d2f.add_rule(T_ANS, -1, 0, 1, F_LOST);
    f2d.add_rule(T_CFM, -1, 0, 1, F_LOST);
    mark = cycle;
    fe.start_seq = 700;
    fe.reset();
    while (link_seen) wait_cycles(1);
    ring_read(R_STATUS, value);
    if ((value & 7) != 4) fail($sformatf("STATUS reads 0x%04h while answering", value));
    wait_link(20000);
    count = init_spacing(T_ANS, mark, low, high);
    note($sformatf("block sent %0d answers, spaced %0d to %0d cycles", count, low, high));
    if (count < 2) fail("block did not repeat its answer");
    if (link_rises != 2) fail($sformatf("w_link_up rose %0d times, expected 2", link_rises));
    wait_cycles(2000);

    note("INIT_INTERVAL 200, far end resets, two answers lost");
    ring_write(R_INIT_INTERVAL, 200);
    d2f.add_rule(T_ANS, -1, 0, 2, F_LOST);
    mark = cycle;
    fe.start_seq = 100;
    fe.init_interval = 4000;
    fe.reset();
    wait_cycles(100);
    wait_link(20000);
    fe.init_interval = 64;
    count = init_spacing(T_ANS, mark, low, high);
    note($sformatf("block sent %0d answers, spaced %0d to %0d cycles", count, low, high));
    if (count < 3 || low < 192 || high > 208) fail("answers not spaced by the new INIT_INTERVAL");
    ring_expect(R_STATUS, 'h8001);
    wait_cycles(2000);

    note("answer while up is confirmed again");
    confirms = 0;
    foreach (etx_init_type[i]) if (etx_init_type[i] == T_CFM) confirms++;
    fe.extra.push_back(make_flit('0, make_header(T_ANS, fe.next_seq, DEPTH)));
    wait_cycles(1000);
    foreach (etx_init_type[i]) if (etx_init_type[i] == T_CFM) confirms--;
    if (confirms != -1) fail("answer while up not confirmed once");

    note("block resets; a stale answer, then six answers and the first confirmation lost");
    f2d.add_rule(T_ANS, -1, 0, 6, F_LOST);
    d2f.add_rule(T_CFM, -1, 0, 1, F_LOST);
    old_epoch = etx_request_epoch;
    override_flit = make_flit('0, make_header(T_ANS, fe.next_seq, DEPTH, old_epoch));
    override_after_reset = 1;
    core_reset_pulse(core_reset_min());
    op = OP_NOT_READY;
    for (int tries = 0; tries < 10 && op == OP_NOT_READY; tries++) ring_access(OP_READ, R_STATUS, 0, op, value);
    if (op != OP_READ_DATA || (value & 7) != 2) fail($sformatf("STATUS reads 0x%04h while requesting", value));
    ring_expect(R_INIT_INTERVAL, 64);

    // Change the interval while requesting and check the spacing of requests
    ring_write(R_INIT_INTERVAL, 100);
    mark = cycle;
    wait_link(20000);
    count = init_spacing(T_REQ, mark, low, high);
    note($sformatf("block sent %0d requests after INIT_INTERVAL 100, spaced %0d to %0d cycles", count, low, high));
    if (count < 3 || low < 92 || high > 108) fail("requests not spaced by INIT_INTERVAL");
    if (etx_request_epoch != ((old_epoch + 1) & 255))
      fail($sformatf("block requested with epoch %0d after a core reset, before it was %0d", etx_request_epoch,
                     old_epoch));
    foreach (etx_init_type[i])
      if (etx_init_type[i] == T_CFM && etx_init_cycle[i] >= override_cycle && etx_init_cycle[i] < override_cycle + 300)
        fail("block confirmed an answer carrying the epoch from before its reset");
    ring_read(R_CNT_LINK_INIT, value);
    if (value != 1) fail($sformatf("CNT_LINK_INIT reads %0d after one initialization", value));
    if (f2d.rules_left() > 0 || d2f.rules_left() > 0) fail("initialization faults never applied");
    wait_cycles(2000);

    host_enable = 0;
    for (int i = 0; i < 8000 && host_credits != DEPTH; i++) wait_cycles(1);
    note($sformatf("host ignores its credits while the far end holds its ACKs, %0d credits held", host_credits));
    if (host_credits != DEPTH) fail("credits not returned with the host stopped");
    // keep the replay timer out of the way, or go-back-N fills the slots
    ring_write(R_REPLAY_TIMER, 'hFFFF);
    fe.hold_ack = 1;
    mark = host_next;
    host_overrun = 1;
    host_enable = 1;
    wait_cycles(3000);
    note($sformatf("block took %0d flits without an ACK", host_next - mark));
    if (host_next - mark != DEPTH) fail($sformatf("block took %0d flits without an ACK, expected %0d", host_next - mark, DEPTH));
    host_overrun = 0;
    fe.hold_ack = 0;
    ring_write(R_REPLAY_TIMER, 1024);
    wait_cycles(2000);
    drain_and_check();

    note("both ends reset together; block requests lost until the far end takes an answer");
    lossless = 1;
    rises = link_rises;
    dropped = fe.dropped_link_down;
    fe.start_seq = 300;
    core_reset_pulse(core_reset_min());
    fe.reset();
    mark = cycle;
    host_enable = 1;
    fe.source_hold = 0;
    lose_requests(d2f, 0, released);
    wait_link(20000);
    note($sformatf("block requests lost until cycle %0d, %0d answers before that, link up at cycle %0d", released,
                   init_between(T_ANS, mark, released), up_cycle));
    if (init_between(T_ANS, mark, released) == 0) fail("block never answered while its requests were lost");
    if (link_rises - rises != 1)
      fail($sformatf("w_link_up rose %0d times after the reset, expected 1", link_rises - rises));
    if (fe.dropped_link_down != dropped)
      fail($sformatf("far end dropped %0d flits from the block before its link was up", fe.dropped_link_down - dropped));
    ring_expect(R_CNT_LINK_INIT, 1);
    wait_cycles(1500);
    drain_and_check();

    lossless = 0;
    host_enable = 1;
    request_then_data(1, 0, 0);
    request_then_data(1, 0, 1);
    request_then_data(0, 0, 0);
    for (int gap = 1; gap <= 5; gap++) request_then_data(1, gap, 0);
    drain_and_check();

    quiet_block_reset();
    note("far-end resets with one request each, around the cycle in which the block's ACK falls due");
    fe.source_hold = 1;
    fe.init_interval = 4000;
    for (int delay = 0; delay < 16; delay++) reset_at_ack_timer(delay);
    fe.init_interval = 64;
    fe.source_hold = 0;
    drain_and_check();
  endtask

  // Requests up to the first beat at e_rx go exactly INIT_INTERVAL apart
  task automatic check_request_spacing(int from_cycle, string label);
    int last = -1;
    int count = 0;
    int wrong = -1;
    int wrong_gap = 0;
    string text = "";
    foreach (etx_init_type[i]) begin
      if (etx_init_type[i] != T_REQ || etx_init_cycle[i] < from_cycle) continue;
      if (erx_first_valid >= from_cycle && etx_init_cycle[i] > erx_first_valid) break;
      if (last >= 0 && etx_init_cycle[i] - last != 64 && wrong < 0) begin
        wrong = etx_init_cycle[i];
        wrong_gap = etx_init_cycle[i] - last;
      end
      text = {text, $sformatf(" %0d", etx_init_cycle[i])};
      last = etx_init_cycle[i];
      count++;
    end
    note($sformatf("%s: requests before the first beat at e_rx (cycle %0d) at cycles%s", label, erx_first_valid,
                   text));
    if (count < 3) fail($sformatf("%s: only %0d requests before the far end was heard", label, count));
    if (wrong >= 0)
      fail($sformatf("%s: request at cycle %0d came %0d cycles after the one before, INIT_INTERVAL is 64", label,
                     wrong, wrong_gap));
  endtask

  // Block reset with a quiet far end, so no control flit may follow the exchange
  task automatic quiet_block_reset();
    int mark, reset_cycle, good;
    note("block resets while both sides are quiet, the far end answers");
    host_enable = 0;
    fe.source_hold = 1;
    wait_cycles(1500);
    mark = etx_ack_seq.size();
    reset_cycle = cycle;
    erx_first_valid = -1;
    core_reset_pulse(core_reset_min());
    wait_link(20000);
    good = w_good;
    wait_cycles(1000);
    check_request_spacing(reset_cycle, "block reset");
    note($sformatf("w_link_up rose at cycle %0d, %0d control flits at e_tx since the reset", up_cycle,
                   etx_ack_seq.size() - mark));
    if (etx_ack_seq.size() > mark)
      fail($sformatf("control flit with ACK %0d at e_tx in cycle %0d, %0d cycles after w_link_up rose, with no flit received since the reset",
                     etx_ack_seq[mark], etx_ack_cycle[mark], etx_ack_cycle[mark] - up_cycle));
    if (w_good != good) fail("a flit reached w_rx with the far end quiet");
    host_enable = 1;
    fe.source_hold = 0;
    wait_cycles(1500);
  endtask

  // Far-end reset around the cycle in which the block's ACK falls due by ACK_TIMER
  // The request is accepted 538 to 553 cycles after the last beat of one far-end flit left
  // the far end, which spans the ACK of that flit (two fiber delays, check depth and 256
  // cycles), so one reset meets the ACK's grant. The host keeps w_tx busy, so the ACK
  // waits for a slot.
  task automatic reset_at_ack_timer(int delay);
    int count, good, ack_cycle, ack_seq, flit_end;
    wait_cycles(100);
    while (fe.current_active || fe.control_ready()) wait_cycles(1);

    // Send one flit and time the request from its last beat
    fe.source_budget = 1;
    fe.source_hold = 0;
    while (!fe.current_active) wait_cycles(1);
    while (fe.current_active) wait_cycles(1);
    fe.source_hold = 1;
    fe.source_budget = -1;
    flit_end = cycle;
    wait_cycles(243 + delay);
    fe.start_seq = (fe.next_seq - 122) & 1023;
    fe.reset();
    erx_request_accept = -1;
    for (int i = 0; i < 2000 && link_seen; i++) wait_cycles(1);
    wait_link(20000);
    good = w_good;
    wait_cycles(300);
    ack_cycle = -1;
    ack_seq = -1;
    foreach (etx_ack_cycle[i])
      if (etx_ack_cycle[i] > flit_end && etx_ack_cycle[i] < up_cycle && ack_cycle < 0) begin
        ack_cycle = etx_ack_cycle[i];
        ack_seq = etx_ack_seq[i];
      end

    // Nothing delivered since the link rose, so no control flit is due
    count = 0;
    foreach (etx_ack_cycle[i]) if (etx_ack_cycle[i] >= up_cycle) count++;
    note($sformatf("request accepted in cycle %0d, %0d cycles after the flit left the far end; ACK %0d at e_tx in cycle %0d; w_link_up rose at cycle %0d, %0d control flits since",
                   erx_request_accept, erx_request_accept - flit_end, ack_seq, ack_cycle, up_cycle, count));
    foreach (etx_ack_cycle[i]) begin
      if (etx_ack_cycle[i] < up_cycle) continue;
      if (w_good == good)
        fail($sformatf("control flit with ACK %0d at e_tx in cycle %0d, %0d cycles after w_link_up rose, with nothing delivered since",
                       etx_ack_seq[i], etx_ack_cycle[i], etx_ack_cycle[i] - up_cycle));
      break;
    end
  endtask

  // A ring access with a reset pulse at a given ring cycle
  task automatic access_with_reset(int which, int offset, int value, output int response);
    int op, data;
    realtime stamp;
    response = 0;
    fork
      begin
        ring_send(ring_word(OP_WRITE, ring_address, R_ACK_TIMER), 16'(value), stamp);
      end
      begin
        repeat (offset) @(negedge ring_clk);
        #(3.3);
        if (which == 0) core_reset_pulse(core_reset_min());
        else if (which == 1) ring_reset_pulse(ring_reset_min());
        else begin
          fork
            core_reset_pulse(core_reset_min());
            ring_reset_pulse(core_reset_min());
          join
        end
      end
    join
    if (which == 0) begin
      ring_wait(ring_address, R_ACK_TIMER, op, data, 40);
      response = op;
    end else begin
      // the pin rose 3.3 ns after a falling edge, so the fifth rising
      // edge after it is the first one past the end of ring reset
      repeat (3) @(negedge ring_clk);
      response = 0;
    end
  endtask

  // Resets alone and together, in every cycle of a ring access
  task automatic test_reset();
    int response, value, op, was_falls;
    bit first_ok;
    realtime stamp;
    start_up();
    wait_cycles(2000);

    note("core reset alone in traffic, e_rx flit in the first cycle after it");
    override_flit = fe.clean_of_index[fe.source_index - 1];
    override_after_reset = 1;
    core_reset_pulse(core_reset_min());
    wait_link(20000);
    wait_cycles(1500);

    note("ring reset in each cycle of a ring write");
    was_falls = link_falls;
    for (int k = 0; k < 14; k++) begin
      access_with_reset(1, k, 300 + k, response);
      ring_enumerate(5);
      ring_read(R_ACK_TIMER, value);
      if (value != 256 && value != 300 + k)
        fail($sformatf("ACK_TIMER reads %0d after a ring reset during its write of %0d", value, 300 + k));
      ring_write(R_ACK_TIMER, 256);
    end
    if (link_falls != was_falls) fail("ring reset took the link down");

    note("ring read in the first ring cycle after core reset ends");
    core_reset_pulse(core_reset_min());
    wait_cycles(4);
    first_ok = 0;
    for (int tries = 0; tries < 20 && !first_ok; tries++) begin
      ring_access(OP_READ, R_STATUS, 0, op, value);
      if (op == OP_READ_DATA) first_ok = 1;
      else if (op != OP_NOT_READY) fail($sformatf("read after core reset answered with opcode %0d", op));
    end
    if (!first_ok) fail("core registers never ready after core reset");
    wait_link(20000);

    note("core reset in each cycle of a ring write");
    for (int k = 0; k < 14; k++) begin
      access_with_reset(0, k, 400 + k, response);
      if (response != OP_WRITE_ACK && response != OP_NOT_READY)
        fail($sformatf("write during core reset answered with opcode %0d", response));
      // read in the first ring cycle after the core reset ends
      first_ok = 0;
      for (int tries = 0; tries < 20 && !first_ok; tries++) begin
        ring_access(OP_READ, R_ACK_TIMER, 0, op, value);
        if (op == OP_READ_DATA) first_ok = 1;
        else if (op != OP_NOT_READY) fail($sformatf("read after core reset answered with opcode %0d", op));
      end
      if (!first_ok) fail("core registers never ready after core reset");
      if (value != 256 && !(response == OP_WRITE_ACK && value == 400 + k))
        fail($sformatf("ACK_TIMER reads %0d after core reset, write answered %0d", value, response));
      wait_link(20000);
      wait_cycles(300);
    end

    note("both resets together");
    for (int k = 0; k < 3; k++) begin
      override_flit = fe.clean_of_index[fe.source_index - 1];
      override_after_reset = 1;
      access_with_reset(2, 2 + 4 * k, 500, response);
      ring_enumerate(5);
      wait_link(20000);
      ring_expect(R_ACK_TIMER, 256);
      wait_cycles(500);
    end
    drain_and_check();
  endtask

  // With error-free saturated traffic from the far end and ACK_TIMER well
  // above the spacing, each control flit that leaves e_tx after another one
  // sent once the value was written acknowledges at least `coalesce`
  // deliveries more than that one (no early ACK), and at most one more, since
  // an ACK waits for a slot at e_tx and one more flit can slip in. The caller
  // has the write answered before this starts.
  task automatic check_ack_steps(int coalesce, int cycles);
    int mark = etx_ack_seq.size();
    int step;
    int step_min = 1024;
    int step_max = 0;
    int step_sum = 0;
    int steps = 0;
    wait_cycles(cycles);
    for (int i = mark + 1; i < etx_ack_seq.size(); i++) begin
      step = (etx_ack_seq[i] - etx_ack_seq[i - 1]) & 1023;
      step_sum += step;
      steps++;
      if (step > step_max) step_max = step;
      if (step < step_min) step_min = step;
    end
    note($sformatf("ACK steps with ACK_COALESCE %0d: smallest %0d, largest %0d, %0d flits over %0d steps",
                   coalesce, step_min, step_max, step_sum, steps));
    if (steps < 10) fail($sformatf("only %0d ACK steps with ACK_COALESCE %0d", steps, coalesce));
    if (step_min < coalesce)
      fail($sformatf("an ACK after %0d deliveries with ACK_COALESCE %0d", step_min, coalesce));
    if (step_max > coalesce + 1 || step_sum > (coalesce + 1) * steps)
      fail($sformatf("ACKs do not follow ACK_COALESCE %0d (largest step %0d)", coalesce, step_max));
  endtask

  // Ring enumeration, registers, counters, NOT_READY and BUSY
  task automatic test_ring();
    int value, op, data, s, first_op, second_op;
    counters_t count_start, count_end;
    realtime stamp;
    start_up(0);
    note("requests pass through before enumeration");
    ring_forward_check(ring_word(OP_READ, 7, R_STATUS), 'h0000);
    ring_forward_check(ring_word(OP_WRITE, 0, R_ACK_TIMER), 'h1234);
    ring_enumerate(9);
    ring_forward_check(ring_word(OP_READ, 3, R_ID), 'h0000);
    ring_forward_check(ring_word(OP_READ_DATA, 9, R_ID), 'hABCD);
    ring_forward_check(ring_word(OP_BUSY, 2, 5), 'h0000);

    note("identity, status and reset values");
    ring_expect(R_ID, 'hFEC4);
    ring_expect(R_STATUS, 'h8001);
    ring_expect(R_ACK_COALESCE, 16);
    ring_expect(R_ACK_TIMER, 256);
    ring_expect(R_REPLAY_TIMER, 1024);
    ring_expect(R_INIT_INTERVAL, 64);
    for (int i = 0; i < 8; i++) ring_expect(R_CNT_CORRECTED + i, (i == 7) ? 1 : 0);
    ring_expect(6, 0);
    ring_expect('h0F, 0);
    ring_expect('h18, 0);
    ring_expect('h3F, 0);

    note("writes, read back and read-only registers");
    ring_write(R_ACK_COALESCE, 4);
    ring_expect(R_ACK_COALESCE, 4);
    ring_write(R_ACK_TIMER, 4095);
    ring_expect(R_ACK_TIMER, 4095);
    ring_write(R_INIT_INTERVAL, 5);
    ring_expect(R_INIT_INTERVAL, 5, 'h0FFF);
    ring_write(R_INIT_INTERVAL, 64);
    ring_write(R_REPLAY_TIMER, 2000);
    ring_expect(R_REPLAY_TIMER, 2000);
    ring_write(R_ID, 'h0000);
    ring_write(R_STATUS, 'hFFFF);
    ring_write(R_CNT_LINK_INIT, 'h0055);
    ring_expect(R_ID, 'hFEC4);
    ring_expect(R_STATUS, 'h8001);
    ring_expect(R_CNT_LINK_INIT, 1);

    // ACK spacing follows ACK_COALESCE, with ACK_TIMER at 4095
    check_ack_steps(4, 3000);
    ring_write(R_ACK_COALESCE, 37);
    ring_expect(R_ACK_COALESCE, 37);
    check_ack_steps(37, 4500);

    note("ACK_TIMER forces an ACK after a short burst");
    ring_write(R_ACK_COALESCE, 63);
    ring_write(R_ACK_TIMER, 100);
    fe.source_hold = 1;
    wait_cycles(1500);
    begin
      int mark = etx_ack_seq.size();
      int good = w_good;
      int first = 0;
      int found = -1;
      fe.source_budget = 5;
      fe.source_hold = 0;
      while (w_good == good) wait_cycles(1);
      first = cycle;
      wait_cycles(400);
      for (int i = mark; i < etx_ack_seq.size(); i++)
        if (found < 0 && etx_ack_cycle[i] >= first) found = etx_ack_cycle[i] - first;
      note($sformatf("ACK %0d cycles after the first of five deliveries", found));
      if (found < 98 || found > 116) fail("ACK not sent ACK_TIMER cycles after the first unacknowledged delivery");
      fe.source_budget = -1;
    end
    ring_write(R_ACK_COALESCE, 16);
    ring_write(R_ACK_TIMER, 256);

    note("counters follow channel errors");
    wait_cycles(1000);
    read_counters(count_start);
    s = fe.naks_received;
    f2d.add_rule(T_DATA, -1, 0, 3, F_SYMBOL);
    wait_cycles(200);
    f2d.add_rule(T_DATA, (fe.next_seq + 2) & 1023, 1, 1, F_LOST);
    wait_cycles(1500);
    f2d.add_rule(T_DATA, (fe.next_seq + 2) & 1023, 1, 1, F_CRC);
    wait_cycles(3000);
    read_counters(count_end);
    if (fe.naks_received - s < 2) fail("block sent fewer than two NAKs for two missing flits");
    expect_counters(count_start, count_end, 3, 0, 1, fe.naks_received - s, 0, 0);

    note("BUSY for a second request during an access");
    ring_seen.delete();
    @(negedge ring_clk);
    r_in_valid = 1;
    r_in_data = ring_word(OP_READ, 9, R_ACK_TIMER);
    @(negedge ring_clk);
    r_in_data = 0;
    @(negedge ring_clk);
    r_in_data = ring_word(OP_READ, 9, R_REPLAY_TIMER);
    @(negedge ring_clk);
    r_in_data = 0;
    @(negedge ring_clk);
    r_in_valid = 0;
    ring_wait(9, R_ACK_TIMER, first_op, data);
    ring_wait(9, R_REPLAY_TIMER, second_op, value);
    if (first_op != OP_READ_DATA || data != 256) fail($sformatf("first access answered %0d/%0d", first_op, data));
    if (second_op != OP_BUSY || value != 0) fail($sformatf("second access answered %0d/%0d, expected BUSY", second_op, value));

    note("NOT_READY during core reset");
    core_rst_n = 0;
    repeat (4) @(negedge ring_clk);
    ring_access(OP_READ, R_STATUS, 0, op, data);
    if (op != OP_NOT_READY || data != 0) fail($sformatf("read during core reset answered %0d/%0d", op, data));
    ring_access(OP_WRITE, R_ACK_COALESCE, 7, op, data);
    if (op != OP_NOT_READY) fail($sformatf("write during core reset answered %0d", op));
    ring_expect(R_ID, 'hFEC4);
    ring_forward_check(ring_word(OP_READ, 3, R_ID), 'h0000);
    core_rst_n = 1;
    wait_link(20000);
    ring_expect(R_ACK_COALESCE, 16);
    ring_expect(R_REPLAY_TIMER, 1024);
    for (int i = 0; i < 7; i++) ring_expect(R_CNT_CORRECTED + i, 0);
    ring_expect(R_CNT_LINK_INIT, 1);
    drain_and_check();
  endtask

  // Reference cases from the FEC model
  task automatic test_cases();
    bit [255:0] lines [0:64 * 17 - 1];
    flit_t received, corrected, clean;
    decoded_t d;
    int flags;
    int symbols_expected = 0;
    int uncorrectable_expected = 0;
    int crc_expected = 0;
    counters_t count_start, count_end;
    for (int i = 0; i < 64 * 17; i++) lines[i] = '1;
    $readmemh("tests/cases/fec_cases.memh", lines);
    for (int i = 0; i < 64; i++) begin
      if (lines[17 * i + 16] > 15) begin
        fail("tests/cases/fec_cases.memh missing or incomplete");
        return;
      end
    end

    // Cross-check the cases against the bench decoder
    for (int i = 0; i < 64; i++) begin
      for (int b = 0; b < 8; b++) begin
        received[256 * b +: 256] = lines[17 * i + b];
        corrected[256 * b +: 256] = lines[17 * i + 8 + b];
      end
      flags = int'(lines[17 * i + 16]);
      d = decode(received);
      if (d.crc_good != flags[0] || d.symbols != ((flags >> 1) & 3) || d.uncorrectable != flags[3])
        fail($sformatf("case %0d: bench decoder gives CRC %0b symbols %0d uncorrectable %0b, file flags %0h",
                       i, d.crc_good, d.symbols, d.uncorrectable, flags));
      if (flags[0] && d.flit != corrected) fail($sformatf("case %0d: corrected beats differ", i));
      if (flags[0] && (get_header(corrected).seq != i || get_header(corrected).ftype != T_DATA))
        fail($sformatf("case %0d: header %s", i, header_text(get_header(corrected))));
      clean = flags[0] ? corrected : make_flit(corrected & {{(2048 - 8 * HDR_BYTE){1'b0}}, {(8 * HDR_BYTE){1'b1}}},
                                               make_header(T_DATA, i));
      fe.case_flits[i] = clean;
      f2d.replacements[i] = received;
      f2d.add_rule(T_DATA, i, 1, 1, F_REPLACE, i);
      symbols_expected += (flags >> 1) & 3;
      if (flags[3] && !flags[0]) uncorrectable_expected++;
      if (!flags[0]) crc_expected++;
    end
    note($sformatf("cases loaded: %0d symbols to correct, %0d uncorrectable, %0d CRC failures",
                   symbols_expected, uncorrectable_expected, crc_expected));

    fe.start_seq = 0;
    fe.use_case_flits = 1;
    fe.source_budget = 0;
    fe.reset();
    start_up();
    read_counters(count_start);
    fe.source_budget = 64;
    for (int i = 0; i < 20000 && w_last < 63; i++) wait_cycles(1);
    wait_cycles(2000);
    if (w_last != 63) fail($sformatf("only cases up to %0d delivered", w_last));
    if (f2d.rules_left() > 0) fail("some cases never sent");
    read_counters(count_end);
    note($sformatf("%0d case flits flagged bad at w_rx", w_bad));
    expect_counters(count_start, count_end, symbols_expected, uncorrectable_expected, crc_expected, -1, -1, -1);
    drain_and_check();
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    codec_init();
    rng_seed(seed);
    foreach (erx_good_cycle[i]) erx_good_cycle[i] = -1;
    foreach (wrx_good_cycle[i]) wrx_good_cycle[i] = -1;
    fiber_cycles = int'(245.0 / period_ns + 0.5);
    f2d = new("far to block", fiber_cycles);
    d2f = new("block to far", fiber_cycles);
    fe = new("far end", 1);
    f2d.verbose = $test$plusargs("verbose");
    d2f.verbose = f2d.verbose;
    host_enable = 1;
    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "gaps": test_gaps();
      "loss": test_loss();
      "wrap": test_wrap();
      "drain": test_drain();
      "naks": test_naks();
      "dropout": test_dropout();
      "init": test_init();
      "reset": test_reset();
      "ring": test_ring();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(150_000);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
