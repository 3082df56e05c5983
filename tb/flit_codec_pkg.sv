// Flit codec for the testbench

`timescale 1ns/1ps

package flit_codec_pkg;

  typedef bit [2047:0] flit_t;
  typedef bit [255:0] beat_t;

  localparam int T_IDLE = 0;
  localparam int T_DATA = 1;
  localparam int T_CTRL = 2;
  localparam int T_REQ = 3;
  localparam int T_ANS = 4;
  localparam int T_CFM = 5;

  localparam int HDR_BYTE = 236;
  localparam int CRC_BYTE = 242;
  localparam int ECC_BYTE = 250;

  typedef struct {
    int ftype;
    bit goback;
    int seq;
    int field2;
    int field3;
  } header_t;

  typedef struct {
    flit_t flit;
    int symbols;
    bit uncorrectable;
    bit crc_good;
  } decoded_t;

  bit [63:0] crc_table [256];
  bit [7:0] gf_exp [512];
  int gf_log [256];
  bit [31:0] rng_state = 32'h1234_5678;

  // Build the CRC and field tables
  function automatic void codec_init();
    bit [63:0] value;
    bit [7:0] element;
    for (int i = 0; i < 256; i++) begin
      value = 64'(i) << 56;
      for (int b = 0; b < 8; b++)
        value = value[63] ? ((value << 1) ^ 64'h42F0_E1EB_A9EA_3693) : (value << 1);
      crc_table[i] = value;
    end
    element = 8'h01;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = element;
      gf_exp[i + 255] = element;
      gf_log[element] = i;
      element = element[7] ? ((element << 1) ^ 8'h1D) : (element << 1);
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = -1;
  endfunction

  // Seed and draw from the bench generator
  function automatic void rng_seed(int seed);
    rng_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0) rng_state = 32'h1;
  endfunction

  function automatic int rnd(int range);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return (range <= 1) ? 0 : int'(rng_state % 32'(range));
  endfunction

  function automatic bit [7:0] get_byte(flit_t flit, int k);
    return flit[8 * k +: 8];
  endfunction

  function automatic flit_t put_byte(flit_t flit, int k, bit [7:0] value);
    flit[8 * k +: 8] = value;
    return flit;
  endfunction

  function automatic beat_t get_beat(flit_t flit, int b);
    return flit[256 * b +: 256];
  endfunction

  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    if (a == 0 || b == 0) return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic bit [7:0] gf_div(bit [7:0] a, bit [7:0] b);
    if (a == 0) return 8'h00;
    return gf_exp[(gf_log[a] - gf_log[b] + 255) % 255];
  endfunction

  // CRC-64/ECMA-182 over the first count bytes
  function automatic bit [63:0] crc64(flit_t flit, int count);
    bit [63:0] crc = '0;
    for (int k = 0; k < count; k++)
      crc = (crc << 8) ^ crc_table[crc[63:56] ^ flit[8 * k +: 8]];
    return crc;
  endfunction

  function automatic int codeword_length(int cw);
    return (cw == 0) ? 86 : 85;
  endfunction

  // Fill the six check symbols
  function automatic flit_t ecc_encode(flit_t flit);
    int p, q;
    bit [7:0] sum_a, sum_b, cq;
    for (int cw = 0; cw < 3; cw++) begin
      p = (cw == 0) ? 84 : 83;
      q = p + 1;
      sum_a = 0;
      sum_b = 0;
      for (int m = 0; m < codeword_length(cw); m++) begin
        if (m == p || m == q) continue;
        sum_a ^= flit[8 * (3 * m + cw) +: 8];
        sum_b ^= gf_mul(flit[8 * (3 * m + cw) +: 8], gf_exp[m]);
      end
      cq = gf_div(sum_b ^ gf_mul(sum_a, gf_exp[p]), gf_exp[p] ^ gf_exp[q]);
      flit[8 * (3 * q + cw) +: 8] = cq;
      flit[8 * (3 * p + cw) +: 8] = sum_a ^ cq;
    end
    return flit;
  endfunction

  // Fill CRC and check symbols
  function automatic flit_t encode(flit_t flit);
    bit [63:0] crc = crc64(flit, CRC_BYTE);
    for (int j = 0; j < 8; j++) flit[8 * (CRC_BYTE + j) +: 8] = crc[63 - 8 * j -: 8];
    return ecc_encode(flit);
  endfunction

  function automatic bit crc_matches(flit_t flit);
    bit [63:0] crc = crc64(flit, CRC_BYTE);
    for (int j = 0; j < 8; j++)
      if (flit[8 * (CRC_BYTE + j) +: 8] != crc[63 - 8 * j -: 8]) return 0;
    return 1;
  endfunction

  // Correct each codeword and check the CRC
  function automatic decoded_t decode(flit_t flit);
    decoded_t result;
    bit [7:0] s0, s1, value;
    int m;
    result.flit = flit;
    result.symbols = 0;
    result.uncorrectable = 0;
    for (int cw = 0; cw < 3; cw++) begin
      s0 = 0;
      s1 = 0;
      for (int pos = 0; pos < codeword_length(cw); pos++) begin
        value = flit[8 * (3 * pos + cw) +: 8];
        s0 ^= value;
        s1 ^= gf_mul(value, gf_exp[pos]);
      end
      if (s0 == 0 && s1 == 0) continue;
      if (s0 != 0 && s1 != 0) begin
        m = (gf_log[s1] - gf_log[s0] + 255) % 255;
        if (m < codeword_length(cw)) begin
          result.flit[8 * (3 * m + cw) +: 8] ^= s0;
          result.symbols++;
          continue;
        end
      end
      result.uncorrectable = 1;
    end
    result.crc_good = crc_matches(result.flit);
    return result;
  endfunction

  function automatic header_t get_header(flit_t flit);
    header_t h;
    bit [47:0] raw = flit[8 * HDR_BYTE +: 48];
    h.ftype = int'(raw[3:0]);
    h.goback = raw[4];
    h.seq = int'(raw[17:8]);
    h.field2 = int'(raw[33:24]);
    h.field3 = int'(raw[47:40]);
    return h;
  endfunction

  function automatic bit [47:0] get_raw_header(flit_t flit);
    return flit[8 * HDR_BYTE +: 48];
  endfunction

  function automatic flit_t put_header(flit_t flit, header_t h);
    bit [47:0] raw = '0;
    raw[3:0] = 4'(h.ftype);
    raw[4] = h.goback;
    raw[17:8] = 10'(h.seq);
    raw[33:24] = 10'(h.field2);
    raw[47:40] = 8'(h.field3);
    flit[8 * HDR_BYTE +: 48] = raw;
    return flit;
  endfunction

  function automatic header_t make_header(int ftype, int seq, int field2 = 0, int field3 = 0,
                                          bit goback = 0);
    header_t h;
    h.ftype = ftype;
    h.goback = goback;
    h.seq = seq & 1023;
    h.field2 = field2 & 1023;
    h.field3 = field3 & 255;
    return h;
  endfunction

  // Payload of flit index of a stream, index in bytes 0 to 7
  function automatic flit_t make_payload(int stream, int index);
    flit_t flit = '0;
    bit [31:0] x;
    flit[63:0] = 64'(index);
    flit[71:64] = 8'(stream);
    for (int k = 9; k < HDR_BYTE; k++) begin
      x = 32'(index) * 32'h9E37_79B1 + 32'(k) * 32'h85EB_CA77 + 32'(stream) * 32'hC2B2_AE3D;
      x ^= x >> 15;
      x *= 32'h2C1B_3C6D;
      x ^= x >> 12;
      flit[8 * k +: 8] = x[7:0];
    end
    return flit;
  endfunction

  function automatic flit_t make_flit(flit_t payload, header_t h);
    return encode(put_header(payload, h));
  endfunction

  function automatic int payload_index(flit_t flit);
    return int'(flit[31:0]);
  endfunction

  function automatic bit payload_zero(flit_t flit);
    return flit[8 * HDR_BYTE - 1:0] == '0;
  endfunction

  function automatic int first_difference(flit_t a, flit_t b, int count);
    for (int k = 0; k < count; k++)
      if (a[8 * k +: 8] != b[8 * k +: 8]) return k;
    return -1;
  endfunction

  function automatic string header_text(header_t h);
    return $sformatf("type %0d seq %0d goback %0d field2 %0d field3 %0d",
                     h.ftype, h.seq, h.goback, h.field2, h.field3);
  endfunction

endpackage
