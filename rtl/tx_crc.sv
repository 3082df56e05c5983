// Transmit CRC-64

module tx_crc
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [2:0]   in_beat,
  input  logic         in_data_flit,
  input  logic [9:0]   in_seq,
  input  logic [7:0]   in_last,
  input  logic [255:0] in_data,

  output logic         out_valid,
  output logic [2:0]   out_beat,
  output logic         out_data_flit,
  output logic [9:0]   out_seq,
  output logic         out_last,
  output logic [255:0] out_data
);

  // Row i of a matrix is the mask of input bits that feed CRC bit i. The CRC
  // with zero initial value is linear, so the data matrix is built from one-hot
  // beats and the state matrices from one-hot states.
  function automatic logic [64*256-1:0] data_rows();
    logic [64*256-1:0] rows;
    logic [63:0] column;
    for (int k = 0; k < 256; k++) begin
      column = crc_serial(64'd0, 256'd1 << k, BEAT_BYTES);
      for (int i = 0; i < 64; i++) rows[256 * i + k] = column[i];
    end
    return rows;
  endfunction

  function automatic logic [64*64-1:0] state_rows(input int nbytes);
    logic [64*64-1:0] rows;
    logic [63:0] column;
    for (int k = 0; k < 64; k++) begin
      column = crc_serial(64'd1 << k, 256'd0, nbytes);
      for (int i = 0; i < 64; i++) rows[64 * i + k] = column[i];
    end
    return rows;
  endfunction

  localparam int LAST_BYTES = CRC_BYTE - 7 * BEAT_BYTES;
  localparam int LAST_PAD = (BEAT_BYTES - LAST_BYTES) * 8;

  localparam logic [64*256-1:0] DATA_ROWS = data_rows();
  localparam logic [64*64-1:0] FULL_ROWS = state_rows(BEAT_BYTES);
  localparam logic [64*64-1:0] LAST_ROWS = state_rows(LAST_BYTES);

  // Shift the 18 covered bytes of beat 7 to the top of the beat. Leading zero
  // bytes leave a zero CRC unchanged, so the full-beat matrix serves for both.
  // Each copy of in_last selects 32 bits of the beat.
  logic [255:0] shifted;
  logic [255:0] tree_in;
  logic [63:0]  tree_out;

  assign shifted = {in_data[LAST_BYTES*8-1:0], {LAST_PAD{1'b0}}};

  always_comb begin
    for (int i = 0; i < 256; i++) tree_in[i] = in_last[i / 32] ? shifted[i] : in_data[i];
  end

  // run the data tree
  always_comb begin
    for (int i = 0; i < 64; i++) tree_out[i] = ^(tree_in & DATA_ROWS[256 * i +: 256]);
  end

  // stage 2 register
  logic         s2_valid;
  logic [2:0]   s2_beat;
  logic         s2_last;
  logic         s2_data_flit;
  logic [9:0]   s2_seq;
  logic [255:0] s2_data;
  logic [63:0]  s2_partial;
  logic         s2_gclk;

  always_ff @(posedge clk) begin
    if (rst) s2_valid <= 1'b0;
    else s2_valid <= in_valid;
  end

  clock_gate u_s2_gate (
    .clk(clk),
    .en(in_valid),
    .scan_en(scan_en),
    .gclk(s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    s2_beat <= in_beat;
    s2_last <= in_last[0];
    s2_data_flit <= in_data_flit;
    s2_seq <= in_seq;
    s2_data <= in_data;
    s2_partial <= tree_out;
  end

  // fold the running state
  logic [63:0] crc_state;
  logic [63:0] full_fold;
  logic [63:0] last_fold;
  logic [63:0] crc_next;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      full_fold[i] = ^(crc_state & FULL_ROWS[64 * i +: 64]);
      last_fold[i] = ^(crc_state & LAST_ROWS[64 * i +: 64]);
    end
  end

  always_comb begin
    if (s2_beat == 3'd0) crc_next = s2_partial;
    else if (s2_last) crc_next = s2_partial ^ last_fold;
    else crc_next = s2_partial ^ full_fold;
  end

  // insert the CRC, most significant byte first
  logic [255:0] stage3_data;

  always_comb begin
    stage3_data = s2_data;
    if (s2_last) begin
      for (int n = 0; n < 8; n++) stage3_data[CRC_LSB + 8 * n +: 8] = crc_next[56 - 8 * n +: 8];
    end
  end

  // stage 3 register
  logic         s3_valid;
  logic [2:0]   s3_beat;
  logic         s3_last;
  logic         s3_data_flit;
  logic [9:0]   s3_seq;
  logic [255:0] s3_data;
  logic         s3_gclk;

  always_ff @(posedge clk) begin
    if (rst) s3_valid <= 1'b0;
    else s3_valid <= s2_valid;
  end

  clock_gate u_s3_gate (
    .clk(clk),
    .en(s2_valid),
    .scan_en(scan_en),
    .gclk(s3_gclk)
  );

  always_ff @(posedge s3_gclk) begin
    s3_beat <= s2_beat;
    s3_last <= s2_last;
    s3_data_flit <= s2_data_flit;
    s3_seq <= s2_seq;
    s3_data <= stage3_data;
    crc_state <= crc_next;
  end

  assign out_valid = s3_valid;
  assign out_beat = s3_beat;
  assign out_last = s3_last;
  assign out_data_flit = s3_data_flit;
  assign out_seq = s3_seq;
  assign out_data = s3_data;

endmodule
