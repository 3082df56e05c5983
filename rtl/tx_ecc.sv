// Transmit ECC check symbols

module tx_ecc
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [2:0]   in_beat,
  input  logic         in_data_flit,
  input  logic [9:0]   in_seq,
  input  logic         in_last,
  input  logic [255:0] in_data,

  output logic         out_valid,
  output logic [2:0]   out_beat,
  output logic         out_data_flit,
  output logic [9:0]   out_seq,
  output logic [255:0] out_data
);

  // Lane b of a beat is in residue class b % 3. The tree forms, per class,
  // the plain sum of its lanes (rows 8*r + j) and the sum weighted by
  // alpha^(b / 3) (rows 24 + 8*r + j).
  function automatic logic [48*256-1:0] class_rows();
    logic [48*256-1:0] rows;
    logic [7:0] mask;
    for (int r = 0; r < 3; r++) begin
      for (int b = 0; b < BEAT_BYTES; b++) begin
        for (int j = 0; j < 8; j++) begin
          mask = gf_const_row(gf_exp(b / 3), j);
          for (int t = 0; t < 8; t++) begin
            rows[256 * (8 * r + j) + 8 * b + t] = b % 3 == r && t == j;
            rows[256 * (24 + 8 * r + j) + 8 * b + t] = b % 3 == r && mask[t];
          end
        end
      end
    end
    return rows;
  endfunction

  // In beat k, class (i + k) % 3 holds codeword i. Its weighted sum is scaled
  // by alpha to the codeword position of the class's first lane.
  function automatic int class_of(input int k, input int i);
    return (i + k) % 3;
  endfunction

  function automatic int offset_of(input int k, input int i);
    return (BEAT_BYTES * k + class_of(k, i) - i) / 3;
  endfunction

  function automatic logic [2*8*3*8*24-1:0] route_masks();
    logic [2*8*3*8*24-1:0] masks;
    logic [7:0] row;
    for (int k = 0; k < FLIT_BEATS; k++) begin
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 8; j++) begin
          row = gf_const_row(gf_exp(offset_of(k, i)), j);
          for (int r = 0; r < 3; r++) begin
            for (int t = 0; t < 8; t++) begin
              masks[24 * (8 * (3 * k + i) + j) + 8 * r + t] = r == class_of(k, i) && t == j;
              masks[24 * (8 * (3 * (FLIT_BEATS + k) + i) + j) + 8 * r + t] = r == class_of(k, i) && row[t];
            end
          end
        end
      end
    end
    return masks;
  endfunction

  // Check symbols of codeword i sit at positions p and p + 1. With A and B
  // the plain and weighted sums of the other symbols, the upper symbol is
  // K1 * B + K2 * A and the lower one K1 * B + (1 + K2) * A, where
  // K1 = 1 / (alpha^p + alpha^(p+1)) and K2 = alpha^p * K1. Beat 7 adds its
  // own class sums straight into the solution to keep the path short.
  function automatic int check_lane(input int i);
    return ECC_BYTE + (i + 2) % 3 - 7 * BEAT_BYTES;
  endfunction

  function automatic logic [2*3*8*32-1:0] check_masks();
    logic [2*3*8*32-1:0] masks;
    logic [7:0] low;
    logic [7:0] k1;
    logic [7:0] k2;
    logic [7:0] kw;
    int position;
    for (int i = 0; i < 3; i++) begin
      position = (ECC_BYTE + (i + 2) % 3) / 3;
      low = gf_exp(position);
      k1 = gf_exp(255 - int'(gf_log(low ^ gf_exp(position + 1))));
      k2 = gf_mul(low, k1);
      kw = gf_mul(k1, gf_exp(offset_of(FLIT_BEATS - 1, i)));
      for (int j = 0; j < 8; j++) begin
        masks[32 * (8 * i + j) +: 32] = {gf_const_row(k2, j), gf_const_row(k2, j), gf_const_row(kw, j), gf_const_row(k1, j)};
        masks[32 * (8 * (3 + i) + j) +: 32] = {gf_const_row(k2 ^ 8'h01, j), gf_const_row(k2 ^ 8'h01, j), gf_const_row(kw, j), gf_const_row(k1, j)};
      end
    end
    return masks;
  endfunction

  localparam logic [48*256-1:0] CLASS_ROWS = class_rows();
  localparam logic [2*8*3*8*24-1:0] ROUTE_MASKS = route_masks();
  localparam logic [2*3*8*32-1:0] CHECK_MASKS = check_masks();

  // clear the check symbol lanes of beat 7
  logic [255:0] tree_in;

  always_comb begin
    tree_in = in_data;
    if (in_last) tree_in[ECC_LSB +: 48] = '0;
  end

  // run the class trees
  logic [47:0] class_sum;

  always_comb begin
    for (int row = 0; row < 48; row++) class_sum[row] = ^(tree_in & CLASS_ROWS[256 * row +: 256]);
  end

  // stage 4 register
  logic         s4_valid;
  logic [2:0]   s4_beat;
  logic         s4_last;
  logic         s4_data_flit;
  logic [9:0]   s4_seq;
  logic [255:0] s4_data;
  logic [23:0]  s4_plain;
  logic [23:0]  s4_weighted;
  logic         s4_gclk;

  always_ff @(posedge clk) begin
    if (rst) s4_valid <= 1'b0;
    else s4_valid <= in_valid;
  end

  clock_gate u_s4_gate (
    .clk(clk),
    .en(in_valid),
    .scan_en(scan_en),
    .gclk(s4_gclk)
  );

  always_ff @(posedge s4_gclk) begin
    s4_beat <= in_beat;
    s4_last <= in_last;
    s4_data_flit <= in_data_flit;
    s4_seq <= in_seq;
    s4_data <= in_data;
    s4_plain <= class_sum[23:0];
    s4_weighted <= class_sum[47:24];
  end

  // route and scale the class sums into the codewords
  logic [23:0] acc_plain;
  logic [23:0] acc_weighted;
  logic [23:0] beat_plain;
  logic [23:0] beat_weighted;
  logic [23:0] sum_plain;
  logic [23:0] sum_weighted;

  logic [24*24-1:0] plain_mask;
  logic [24*24-1:0] weighted_mask;

  always_comb begin
    plain_mask = ROUTE_MASKS[0 +: 24*24];
    weighted_mask = ROUTE_MASKS[24*24*FLIT_BEATS +: 24*24];
    for (int k = 1; k < FLIT_BEATS; k++) begin
      if (s4_beat == 3'(k)) begin
        plain_mask = ROUTE_MASKS[24*24*k +: 24*24];
        weighted_mask = ROUTE_MASKS[24*24*(FLIT_BEATS + k) +: 24*24];
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 24; row++) begin
      beat_plain[row] = ^(s4_plain & plain_mask[24 * row +: 24]);
      beat_weighted[row] = ^(s4_weighted & weighted_mask[24 * row +: 24]);
    end
  end

  assign sum_plain = s4_beat == 3'd0 ? beat_plain : beat_plain ^ acc_plain;
  assign sum_weighted = s4_beat == 3'd0 ? beat_weighted : beat_weighted ^ acc_weighted;

  // solve for the check symbols
  logic [23:0] check_high;
  logic [23:0] check_low;
  logic [31:0] check_terms [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      check_terms[i] = {s4_plain[8 * class_of(FLIT_BEATS - 1, i) +: 8], acc_plain[8 * i +: 8],
                        s4_weighted[8 * class_of(FLIT_BEATS - 1, i) +: 8], acc_weighted[8 * i +: 8]};
      for (int j = 0; j < 8; j++) begin
        check_high[8 * i + j] = ^(check_terms[i] & CHECK_MASKS[32 * (8 * i + j) +: 32]);
        check_low[8 * i + j] = ^(check_terms[i] & CHECK_MASKS[32 * (8 * (3 + i) + j) +: 32]);
      end
    end
  end

  // insert the check symbols into beat 7
  logic [255:0] stage5_data;

  always_comb begin
    stage5_data = s4_data;
    if (s4_last) begin
      for (int i = 0; i < 3; i++) begin
        stage5_data[8 * check_lane(i) +: 8] = check_low[8 * i +: 8];
        stage5_data[8 * (check_lane(i) + 3) +: 8] = check_high[8 * i +: 8];
      end
    end
  end

  // stage 5 register
  logic         s5_valid;
  logic [2:0]   s5_beat;
  logic         s5_data_flit;
  logic [9:0]   s5_seq;
  logic [255:0] s5_data;
  logic         s5_gclk;

  always_ff @(posedge clk) begin
    if (rst) s5_valid <= 1'b0;
    else s5_valid <= s4_valid;
  end

  clock_gate u_s5_gate (
    .clk(clk),
    .en(s4_valid),
    .scan_en(scan_en),
    .gclk(s5_gclk)
  );

  always_ff @(posedge s5_gclk) begin
    s5_beat <= s4_beat;
    s5_data_flit <= s4_data_flit;
    s5_seq <= s4_seq;
    s5_data <= stage5_data;
    acc_plain <= sum_plain;
    acc_weighted <= sum_weighted;
  end

  assign out_valid = s5_valid;
  assign out_beat = s5_beat;
  assign out_data_flit = s5_data_flit;
  assign out_seq = s5_seq;
  assign out_data = s5_data;

endmodule
