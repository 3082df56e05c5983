// Receive CRC check and flit decode

module rx_check
  import fec_pkg::*;
#(
  parameter int REORDER_DEPTH = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         loc_valid,
  input  logic         loc_uncorrectable,
  input  logic [1:0]   loc_count,
  input  logic [47:0]  loc_header,

  input  logic         fix_valid,
  input  logic [2:0]   fix_beat,
  input  logic [255:0] fix_data,

  input  logic [9:0]   rx_expected,
  input  logic [9:0]   rx_head,
  input  logic         rx_link_up,
  input  logic         rx_rebase,
  input  logic [9:0]   rx_rebase_seq,
  input  logic         rx_stored,

  output logic         hdr_store,
  output logic [9:0]   hdr_seq,

  output logic         chk_valid,
  output logic [2:0]   chk_beat,
  output logic         chk_pass,
  output logic [255:0] chk_data,

  output logic         rx_ctrl_valid,
  output logic [3:0]   rx_ctrl_type,
  output logic         rx_ctrl_goback,
  output logic [9:0]   rx_ctrl_seq,
  output logic [9:0]   rx_ctrl_field2,
  output logic [7:0]   rx_ctrl_field3,
  output logic         rx_dup,
  output logic         rx_nak_valid,
  output logic [9:0]   rx_nak_seq,
  output logic [7:0]   rx_nak_count,
  output logic         rx_nak_goback,

  output logic [1:0]   ev_corrected,
  output logic         ev_uncorrectable,
  output logic         ev_crc_fail
);

  // hold the checks off until the first reset, since the state is arbitrary before it
  logic checks_live = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) checks_live <= 1'b1;
  end

  localparam int REPLAY_DEPTH = 128;

  // CRC matrices

  // Beat 7 is folded as a whole beat with bytes 18 to 31 zero, which leaves
  // the CRC of bytes 0 to 241 multiplied by x^112. The stored CRC in bytes
  // 18 to 25 is multiplied by x^112 in the same tree, so the flit is good
  // when the final state is zero.
  function automatic logic [16383:0] data_matrix(input bit last);
    logic [16383:0] matrix;
    logic [63:0] column;
    for (int j = 0; j < 256; j++) begin
      if (!last || j < 144) column = crc_serial(64'd0, 256'd1 << j, 32);
      else if (j < 208) column = crc_serial(64'd1 << (56 - 8 * (j / 8 - 18) + j % 8), 256'd0, 14);
      else column = 64'd0;
      for (int i = 0; i < 64; i++) matrix[256 * i + j] = column[i];
    end
    return matrix;
  endfunction

  function automatic logic [4095:0] state_matrix();
    logic [4095:0] matrix;
    logic [63:0] column;
    for (int j = 0; j < 64; j++) begin
      column = crc_serial(64'd1 << j, 256'd0, 32);
      for (int i = 0; i < 64; i++) matrix[64 * i + j] = column[i];
    end
    return matrix;
  endfunction

  localparam logic [16383:0] DATA_MATRIX = data_matrix(1'b0);
  localparam logic [16383:0] LAST_MATRIX = data_matrix(1'b1);
  localparam logic [4095:0] STATE_MATRIX = state_matrix();
  localparam logic [255:0] LOW_BYTES = {112'd0, {144{1'b1}}};

  // Classify the patched header

  header_t    head_in;
  logic [9:0] seq_offset;
  logic       class_expected;
  logic       class_ahead;
  logic       class_dup;
  logic       is_data;
  logic       is_ctrl;

  assign head_in = loc_header;
  assign seq_offset = head_in.seq - rx_expected;
  assign class_expected = head_in.seq == rx_head || seq_offset == 10'd0;
  assign class_ahead = !class_expected && seq_offset < 10'(REORDER_DEPTH);
  assign class_dup = !class_expected && seq_offset >= 10'(1024 - REPLAY_DEPTH);
  assign is_data = head_in.ftype == FT_DATA;
  assign is_ctrl = head_in.ftype >= FT_CTRL && head_in.ftype <= FT_INIT_CFM;

  logic       hdr_valid;
  logic       hdr_fwd;
  logic       hdr_data;
  logic       hdr_live;
  logic       hdr_ctrl;
  logic       hdr_expected;
  logic       hdr_ahead;
  logic       hdr_dup;
  logic       hdr_beyond;
  logic       hdr_uncorrectable;
  logic       hdr_stale;
  header_t    hdr_fields;

  // Check flits of every type, so that idle flits, unknown types and damaged
  // type fields reach the uncorrectable count too.
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
      hdr_store <= 1'b0;
      ev_corrected <= 2'd0;
    end else begin
      hdr_valid <= loc_valid;
      hdr_store <= loc_valid && is_data && rx_link_up && (class_expected || class_ahead) && !rx_rebase;
      ev_corrected <= loc_valid ? loc_count : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (loc_valid) begin
      hdr_seq <= head_in.seq;
      hdr_fields <= head_in;
      hdr_fwd <= is_data && rx_link_up && (class_expected || class_ahead);
      hdr_data <= is_data;
      hdr_live <= is_data && rx_link_up;
      hdr_ctrl <= is_ctrl;
      hdr_expected <= class_expected;
      hdr_ahead <= class_ahead;
      hdr_dup <= class_dup;
      hdr_beyond <= !class_expected && !class_ahead && !class_dup;
      hdr_uncorrectable <= loc_uncorrectable;
      hdr_stale <= rx_rebase;
    end else if (rx_rebase) begin
      hdr_stale <= 1'b1;
    end
  end

  // Pick the beats of decoded flits

  logic hdr_take;
  logic run_keep;
  logic run_fwd;
  logic keep;
  logic fwd;

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_take <= 1'b0;
      run_keep <= 1'b0;
      run_fwd <= 1'b0;
    end else begin
      hdr_take <= hdr_valid;
      if (fix_valid && fix_beat == 3'd0) begin
        run_keep <= hdr_take;
        run_fwd <= hdr_take && hdr_fwd;
      end
    end
  end

  assign keep = fix_valid && (fix_beat == 3'd0 ? hdr_take : run_keep);
  assign fwd = keep && (fix_beat == 3'd0 ? hdr_fwd : run_fwd);

  always @(posedge clk) begin
    if (!rst && checks_live && hdr_take) assert (fix_valid && fix_beat == 3'd0);
  end

  // CRC data tree

  logic [63:0] tree;

  for (genvar i = 0; i < 64; i++) begin : g_tree
    localparam logic [255:0] COMMON = DATA_MATRIX[256 * i +: 256] & LOW_BYTES;
    localparam logic [255:0] HIGH = DATA_MATRIX[256 * i +: 256] & ~LOW_BYTES;
    localparam logic [255:0] HIGH_LAST = LAST_MATRIX[256 * i +: 256] & ~LOW_BYTES;
    assign tree[i] = ^(fix_data & COMMON) ^ (fix_beat == 3'd7 ? ^(fix_data & HIGH_LAST) : ^(fix_data & HIGH));
  end

  logic         s15_valid;
  logic         s15_fwd;
  logic [2:0]   s15_beat;
  logic [63:0]  s15_tree;
  logic [255:0] s15_data;
  logic         s15_clk;

  clock_gate u_s15_gate (
    .clk(clk),
    .en(keep),
    .scan_en(scan_en),
    .gclk(s15_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) s15_valid <= 1'b0;
    else s15_valid <= keep;
  end

  always_ff @(posedge clk) begin
    s15_fwd <= fwd;
    s15_beat <= fix_beat;
    s15_tree <= tree;
  end

  always_ff @(posedge s15_clk) begin
    s15_data <= fix_data;
  end

  // CRC state and compare

  logic [63:0] crc_state;
  logic [63:0] crc_base;
  logic [63:0] crc_next;

  assign crc_base = s15_beat == 3'd0 ? 64'd0 : crc_state;

  for (genvar i = 0; i < 64; i++) begin : g_state
    localparam logic [63:0] ROW = STATE_MATRIX[64 * i +: 64];
    assign crc_next[i] = ^(crc_base & ROW) ^ s15_tree[i];
  end

  always_ff @(posedge clk) begin
    if (s15_valid && s15_beat != 3'd7) crc_state <= crc_next;
  end

  logic s16_keep;
  logic s16_clk;

  clock_gate u_s16_gate (
    .clk(clk),
    .en(s15_valid),
    .scan_en(scan_en),
    .gclk(s16_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s16_keep <= 1'b0;
      chk_valid <= 1'b0;
    end else begin
      s16_keep <= s15_valid;
      chk_valid <= s15_valid && s15_fwd;
    end
  end

  always_ff @(posedge clk) begin
    chk_beat <= s15_beat;
    chk_pass <= crc_next == 64'd0;
  end

  always_ff @(posedge s16_clk) begin
    chk_data <= s15_data;
  end

  // Flit record for the verdict

  logic       rec_data;
  logic       rec_live;
  logic       rec_ctrl;
  logic       rec_expected;
  logic       rec_ahead;
  logic       rec_dup;
  logic       rec_beyond;
  logic       rec_uncorrectable;
  logic       rec_stale;
  header_t    rec_fields;

  always_ff @(posedge clk) begin
    if (s15_valid && s15_beat == 3'd0) begin
      rec_fields <= hdr_fields;
      rec_data <= hdr_data;
      rec_live <= hdr_live;
      rec_ctrl <= hdr_ctrl;
      rec_expected <= hdr_expected;
      rec_ahead <= hdr_ahead;
      rec_dup <= hdr_dup;
      rec_beyond <= hdr_beyond;
      rec_uncorrectable <= hdr_uncorrectable;
      rec_stale <= hdr_stale || rx_rebase;
    end else if (rx_rebase) begin
      rec_stale <= 1'b1;
    end
  end

  // Verdict and NAK requests

  logic       verdict;
  logic       live;
  logic [9:0] seq_dist;
  logic [9:0] limit_raw;
  logic [9:0] limit_dist;
  logic       in_window;
  logic       range_nak;
  logic       single_nak;
  logic       goback_nak;
  logic       raise_limit;
  logic [9:0] nak_limit;
  logic       goback_armed;
  logic [9:0] goback_seq;

  // A good flit that the reorder buffer dropped at header decode counts as
  // missing, so it neither raises the limit nor sends a NAK. The next stored
  // ahead flit reports the gap with it.
  assign verdict = s16_keep && chk_beat == 3'd7;
  assign live = verdict && rec_live && !rec_stale && !rx_rebase;
  assign seq_dist = rec_fields.seq - rx_expected;
  assign limit_raw = nak_limit - rx_expected;
  assign limit_dist = limit_raw <= 10'(REORDER_DEPTH) ? limit_raw : 10'd0;
  assign in_window = seq_dist < 10'(REORDER_DEPTH);
  assign range_nak = live && rx_stored && rec_ahead && chk_pass && in_window && seq_dist > limit_dist;
  assign single_nak = live && rec_expected && !chk_pass;
  assign goback_nak = live && rec_beyond && chk_pass && goback_armed;
  assign raise_limit = live && rx_stored && (rec_expected || rec_ahead) && chk_pass && in_window && seq_dist >= limit_dist;

  // A beyond flit is usually followed by more of them, so one go-back-N
  // request is made for each value of expected.
  always_ff @(posedge clk) begin
    if (rst) begin
      nak_limit <= 10'd0;
      goback_armed <= 1'b1;
      goback_seq <= 10'd0;
    end else if (rx_rebase) begin
      nak_limit <= rx_rebase_seq;
      goback_armed <= 1'b1;
    end else begin
      if (raise_limit) nak_limit <= rec_fields.seq + 10'd1;
      if (goback_nak) begin
        goback_armed <= 1'b0;
        goback_seq <= rx_expected;
      end else if (rx_expected != goback_seq) begin
        goback_armed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_ctrl_valid <= 1'b0;
      rx_dup <= 1'b0;
      rx_nak_valid <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_crc_fail <= 1'b0;
    end else begin
      rx_ctrl_valid <= verdict && rec_ctrl && chk_pass;
      rx_dup <= live && rec_dup && chk_pass;
      rx_nak_valid <= range_nak || single_nak || goback_nak;
      ev_uncorrectable <= verdict && rec_uncorrectable && !chk_pass;
      ev_crc_fail <= verdict && rec_data && !chk_pass;
    end
  end

  // present a control flit's fields two cycles ahead of its verdict
  // The window looks them up before acceptance, so they are loaded from the
  // record at beat 5 and held until the next control flit.
  always_ff @(posedge clk) begin
    if (s15_valid && s15_beat == 3'd5 && rec_ctrl) begin
      rx_ctrl_type <= rec_fields.ftype;
      rx_ctrl_goback <= rec_fields.goback;
      rx_ctrl_seq <= rec_fields.seq;
      rx_ctrl_field2 <= rec_fields.field2;
      rx_ctrl_field3 <= rec_fields.field3;
    end
  end

  always_ff @(posedge clk) begin
    if (verdict) begin
      rx_nak_goback <= goback_nak;
      if (goback_nak) begin
        rx_nak_seq <= rx_expected;
        rx_nak_count <= 8'd0;
      end else if (single_nak) begin
        rx_nak_seq <= rec_fields.seq;
        rx_nak_count <= 8'd1;
      end else begin
        rx_nak_seq <= rx_expected + limit_dist;
        rx_nak_count <= 8'(seq_dist - limit_dist);
      end
    end
  end

endmodule
