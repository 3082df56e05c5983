// Reorder buffer and west receive port

module reorder #(
  parameter int REORDER_DEPTH = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         hdr_store,
  input  logic [9:0]   hdr_seq,

  input  logic         chk_valid,
  input  logic [2:0]   chk_beat,
  input  logic         chk_pass,
  input  logic [255:0] chk_data,

  input  logic         rx_rebase,
  input  logic [9:0]   rx_rebase_seq,

  output logic [9:0]   rx_expected,
  output logic [9:0]   rx_head,
  output logic         rx_deliver,
  output logic         rx_stored,

  output logic         w_rx_valid,
  output logic         w_rx_sof,
  output logic         w_rx_eof,
  output logic         w_rx_bad,
  output logic [255:0] w_rx_data
);

  // hold the checks off until the first reset, since the state is arbitrary before it
  logic checks_live = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) checks_live <= 1'b1;
  end

  // Slot state

  logic [127:0] slot_valid;
  logic [127:0] slot_filling;
  logic [127:0] slot_cutting;
  logic [1:0]   cut_count;
  logic [9:0]   cut_tail;
  logic         cut_live;
  logic         last_cut_good;
  logic         drain_busy;

  // Decide at header decode

  // Slots of flits being cut through do not hold back the next flit, so
  // back-to-back flits in order are all cut through.
  logic [6:0] hdr_slot;
  logic [9:0] hdr_dist;
  logic       hdr_free;
  logic       held;
  logic       take;
  logic       cut;

  assign hdr_slot = hdr_seq[6:0];
  assign hdr_dist = hdr_seq - rx_expected;
  assign hdr_free = !slot_valid[hdr_slot] && !slot_filling[hdr_slot] && !slot_cutting[hdr_slot];
  assign held = |slot_valid || |slot_filling || drain_busy;
  assign take = hdr_store && hdr_dist < 10'(REORDER_DEPTH) && hdr_free && !rx_rebase;
  assign cut = take && hdr_seq == rx_head && (cut_count == 2'd0 || cut_live) && !held;

  // Carry the decision to beat 0 at the check output

  logic [2:0]      dec_valid;
  logic [2:0]      dec_cut;
  logic [2:0]      dec_chained;
  logic [2:0][9:0] dec_seq;

  always_ff @(posedge clk) begin
    if (rst || rx_rebase) dec_valid <= 3'd0;
    else dec_valid <= {dec_valid[1:0], take};
  end

  always_ff @(posedge clk) begin
    dec_cut <= {dec_cut[1:0], cut};
    dec_chained <= {dec_chained[1:0], cut_count != 2'd0};
    dec_seq <= {dec_seq[1:0], hdr_seq};
  end

  always @(posedge clk) begin
    if (!rst && checks_live && dec_valid[2]) assert (chk_valid && chk_beat == 3'd0);
  end

  // Flit at the check output

  logic       cur_store;
  logic       cur_cut;
  logic       cur_chained;
  logic [9:0] cur_seq;
  logic       first;
  logic       beat_store;
  logic       beat_cut;
  logic [9:0] beat_seq;
  logic       verdict;
  logic       cut_good;

  assign first = chk_valid && chk_beat == 3'd0;
  assign beat_store = chk_valid && !rx_rebase && (first ? dec_valid[2] : cur_store);
  assign beat_cut = chk_valid && (first ? dec_valid[2] && dec_cut[2] && !rx_rebase : cur_cut);
  assign beat_seq = first ? dec_seq[2] : cur_seq;
  assign verdict = beat_store && chk_beat == 3'd7;
  assign cut_good = chk_pass && (!cur_chained || last_cut_good);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_store <= 1'b0;
      cur_cut <= 1'b0;
    end else if (first) begin
      cur_store <= dec_valid[2] && !rx_rebase;
      cur_cut <= dec_valid[2] && dec_cut[2] && !rx_rebase;
    end else begin
      if (rx_rebase || (chk_valid && chk_beat == 3'd7)) cur_store <= 1'b0;
      if (chk_valid && chk_beat == 3'd7) cur_cut <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      cur_chained <= dec_chained[2];
      cur_seq <= dec_seq[2];
    end
  end

  assign rx_stored = cur_store;

  // Row staging and write

  logic         write_now;
  logic [255:0] stage_data;
  logic         stage_clk;
  logic         write_bank;
  logic [7:0]   write_addr;
  logic [511:0] write_row;

  assign write_now = beat_store && chk_beat[0];
  assign write_bank = beat_seq[6];
  assign write_addr = {beat_seq[5:0], chk_beat[2:1]};
  assign write_row = {chk_data, stage_data};

  clock_gate u_stage_gate (
    .clk(clk),
    .en(beat_store && !chk_beat[0]),
    .scan_en(scan_en),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= chk_data;
  end

  // Drain read side

  logic       flush;
  logic       read_go;
  logic       read_bank;
  logic [7:0] read_addr;
  logic [9:0] read_seq;
  logic [9:0] read_flit;
  logic [1:0] read_row;
  logic       read_buf;
  logic       read_pending;
  logic       read_pending_buf;
  logic       read_pending_bank;
  logic       target_free;
  logic       row_ok;

  logic [1:0]       buf_full;
  logic             out_active;
  logic [2:0]       out_beat;
  logic             out_buf;
  logic [9:0]       out_seq;
  logic             out_start;
  logic             out_take;
  logic             out_done;

  assign drain_busy = out_active || |buf_full || read_pending || read_row != 2'd0;
  assign read_flit = drain_busy ? read_seq : rx_expected;
  assign target_free = !buf_full[read_buf] || (out_take && out_buf == read_buf);

  // While flushing, only the rows of the flit already on w_rx are read.
  always_comb begin
    if (flush) row_ok = read_row != 2'd0 && out_active && read_seq == out_seq;
    else if (read_row != 2'd0) row_ok = 1'b1;
    else row_ok = slot_valid[read_flit[6:0]] && cut_count == 2'd0 && !rx_rebase;
  end

  assign read_go = row_ok && target_free && !write_now;
  assign read_bank = read_flit[6];
  assign read_addr = {read_flit[5:0], read_row};

  // Drain output side

  // A flit starts on w_rx only when its first row is held and its second is
  // on the way, so its remaining rows can be read around the row writes,
  // which never come in two cycles running.
  assign out_start = !out_active && !flush && !rx_rebase && buf_full[out_buf] &&
                     (buf_full[!out_buf] || (read_pending && read_pending_buf == !out_buf));
  assign out_take = out_active || out_start;
  assign out_done = out_take && out_beat == 3'd7;

  // Macros, bank by slot bit 6

  logic [1:0][511:0] bank_rdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_now && write_bank == 1'(bank);
    assign read_here = read_go && read_bank == 1'(bank);

    for (genvar column = 0; column < 4; column++) begin : g_column
      sram_256x128 u_ram (
        .clk(clk),
        .ce(write_here || read_here),
        .we(write_here),
        .addr(write_here ? write_addr : read_addr),
        .wdata(write_row[128 * column +: 128]),
        .rdata(bank_rdata[bank][128 * column +: 128])
      );
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_live) assert (!(write_now && read_go));
  end

  // Row buffers

  logic [511:0] buf_row0;
  logic [511:0] buf_row1;
  logic         buf_clk0;
  logic         buf_clk1;

  clock_gate u_buf0_gate (
    .clk(clk),
    .en(read_pending && !read_pending_buf),
    .scan_en(scan_en),
    .gclk(buf_clk0)
  );

  clock_gate u_buf1_gate (
    .clk(clk),
    .en(read_pending && read_pending_buf),
    .scan_en(scan_en),
    .gclk(buf_clk1)
  );

  always_ff @(posedge buf_clk0) begin
    buf_row0 <= bank_rdata[read_pending_bank];
  end

  always_ff @(posedge buf_clk1) begin
    buf_row1 <= bank_rdata[read_pending_bank];
  end

  always @(posedge clk) begin
    if (!rst && checks_live && read_pending) assert (!buf_full[read_pending_buf] || (out_take && out_beat[0] && out_buf == read_pending_buf));
  end

  // Drain state

  logic flush_done;

  assign flush_done = flush && !out_active;

  always_ff @(posedge clk) begin
    if (rst || flush_done || (rx_rebase && !out_active)) begin
      read_row <= 2'd0;
      read_buf <= 1'b0;
      read_pending <= 1'b0;
      buf_full <= 2'b00;
      out_active <= 1'b0;
      out_beat <= 3'd0;
      out_buf <= 1'b0;
    end else begin
      read_pending <= read_go;
      if (read_go) begin
        read_row <= read_row + 2'd1;
        read_buf <= !read_buf;
        read_seq <= read_row == 2'd3 ? read_flit + 10'd1 : read_flit;
        read_pending_buf <= read_buf;
        read_pending_bank <= read_bank;
      end

      if (out_take && out_beat[0]) begin
        buf_full[out_buf] <= 1'b0;
        out_buf <= !out_buf;
      end
      if (read_pending) buf_full[read_pending_buf] <= 1'b1;

      if (out_start) out_seq <= rx_expected;
      if (out_take) begin
        out_beat <= out_beat + 3'd1;
        out_active <= !out_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) flush <= 1'b0;
    else if (rx_rebase && out_active) flush <= 1'b1;
    else if (flush_done) flush <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst && checks_live && out_active && !flush) assert (out_seq == rx_expected);
  end

  // Expected, slots and cut-through state

  logic       deliver;
  logic [9:0] expected_next;
  logic [1:0] cut_count_next;
  logic [9:0] cut_tail_next;
  logic       cut_live_next;

  always_comb begin
    expected_next = rx_expected;
    cut_count_next = cut_count;
    cut_tail_next = cut_tail;
    cut_live_next = cut_live;
    deliver = 1'b0;

    if (rx_rebase) begin
      expected_next = rx_rebase_seq;
      cut_count_next = 2'd0;
      cut_live_next = 1'b1;
    end else begin
      if (cut) begin
        cut_tail_next = hdr_seq + 10'd1;
      end
      if (verdict && cur_cut) begin
        if (cut_good) begin
          expected_next = cur_seq + 10'd1;
          deliver = 1'b1;
        end else begin
          cut_live_next = 1'b0;
        end
      end
      if (out_done && !flush) begin
        expected_next = out_seq + 10'd1;
        deliver = 1'b1;
      end
      cut_count_next = cut_count + 2'(cut) - 2'(verdict && cur_cut);
      if (cut_count_next == 2'd0) cut_live_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_expected <= 10'd0;
      rx_head <= 10'd0;
      rx_deliver <= 1'b0;
      cut_count <= 2'd0;
      cut_live <= 1'b1;
      last_cut_good <= 1'b1;
    end else begin
      rx_expected <= expected_next;
      rx_head <= cut_count_next != 2'd0 && cut_live_next ? cut_tail_next : expected_next;
      rx_deliver <= deliver;
      cut_count <= cut_count_next;
      cut_live <= cut_live_next;
      if (verdict && cur_cut) last_cut_good <= cut_good;
    end
  end

  always_ff @(posedge clk) begin
    cut_tail <= cut_tail_next;
  end

  always_ff @(posedge clk) begin
    if (rst || rx_rebase) begin
      slot_valid <= '0;
      slot_filling <= '0;
      slot_cutting <= '0;
    end else begin
      if (take && cut) slot_cutting[hdr_slot] <= 1'b1;
      if (take && !cut) slot_filling[hdr_slot] <= 1'b1;
      if (verdict && cur_cut) begin
        slot_cutting[cur_seq[6:0]] <= 1'b0;
        if (!cut_good) slot_valid[cur_seq[6:0]] <= chk_pass;
      end
      if (verdict && !cur_cut) begin
        slot_filling[cur_seq[6:0]] <= 1'b0;
        slot_valid[cur_seq[6:0]] <= chk_pass;
      end
      if (out_done && !flush) slot_valid[out_seq[6:0]] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_live) assert (cut_count != 2'd3);
  end

  // West receive register

  logic         drain_beat;
  logic [511:0] drain_row;
  logic [255:0] drain_data;
  logic         w_rx_clk;

  assign drain_beat = out_take;
  assign drain_row = out_buf ? buf_row1 : buf_row0;
  assign drain_data = out_beat[0] ? drain_row[511:256] : drain_row[255:0];

  always @(posedge clk) begin
    if (!rst && checks_live) assert (!(beat_cut && drain_beat));
  end

  clock_gate u_w_rx_gate (
    .clk(clk),
    .en(beat_cut || drain_beat),
    .scan_en(scan_en),
    .gclk(w_rx_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      w_rx_valid <= 1'b0;
      w_rx_sof <= 1'b0;
      w_rx_eof <= 1'b0;
      w_rx_bad <= 1'b0;
    end else begin
      w_rx_valid <= beat_cut || drain_beat;
      w_rx_sof <= beat_cut ? chk_beat == 3'd0 : drain_beat && out_beat == 3'd0;
      w_rx_eof <= beat_cut ? chk_beat == 3'd7 : drain_beat && out_beat == 3'd7;
      w_rx_bad <= beat_cut && chk_beat == 3'd7 && !cut_good;
    end
  end

  always_ff @(posedge w_rx_clk) begin
    w_rx_data <= beat_cut ? chk_data : drain_data;
  end

endmodule
