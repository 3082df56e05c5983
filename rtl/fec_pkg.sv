// Flit FEC constants and functions

package fec_pkg;

  // flit geometry
  localparam int BEAT_BITS = 256;
  localparam int BEAT_BYTES = 32;
  localparam int FLIT_BEATS = 8;
  localparam int FLIT_BYTES = 256;
  localparam int SEQ_BITS = 10;
  localparam int SLOT_BITS = 7;

  // byte positions
  localparam int HDR_BYTE = 236;
  localparam int CRC_BYTE = 242;
  localparam int ECC_BYTE = 250;

  // bit positions of the link header inside beat 7
  localparam int HDR_LSB = (HDR_BYTE - 7 * BEAT_BYTES) * 8;
  localparam int CRC_LSB = (CRC_BYTE - 7 * BEAT_BYTES) * 8;
  localparam int ECC_LSB = (ECC_BYTE - 7 * BEAT_BYTES) * 8;

  // flit types
  localparam logic [3:0] FT_IDLE = 4'd0;
  localparam logic [3:0] FT_DATA = 4'd1;
  localparam logic [3:0] FT_CTRL = 4'd2;
  localparam logic [3:0] FT_INIT_REQ = 4'd3;
  localparam logic [3:0] FT_INIT_ANS = 4'd4;
  localparam logic [3:0] FT_INIT_CFM = 4'd5;

  // CRC-64 generator, ECMA-182 normal form
  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;

  // GF(2^8) field polynomial x^8+x^4+x^3+x^2+1, alpha = 0x02
  localparam logic [8:0] GF_POLY = 9'h11D;

  // link header fields
  typedef struct packed {
    logic [7:0] field3;
    logic [5:0] spare2;
    logic [9:0] field2;
    logic [5:0] spare1;
    logic [9:0] seq;
    logic [2:0] spare0;
    logic goback;
    logic [3:0] ftype;
  } header_t;

  // multiply by x modulo the field polynomial
  function automatic logic [7:0] gf_xtime(input logic [7:0] a);
    gf_xtime = {a[6:0], 1'b0} ^ (a[7] ? GF_POLY[7:0] : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] acc;
    logic [7:0] term;
    acc = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) acc = acc ^ term;
      term = gf_xtime(term);
    end
    gf_mul = acc;
  endfunction

  // alpha to the power n
  function automatic logic [7:0] gf_exp(input int n);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < (n % 255); i++) value = gf_xtime(value);
    gf_exp = value;
  endfunction

  // discrete log, 0 maps to 0 and must be qualified by the caller
  function automatic logic [7:0] gf_log(input logic [7:0] a);
    logic [7:0] value;
    gf_log = 8'd0;
    value = 8'h01;
    for (int i = 0; i < 255; i++) begin
      if (value == a) gf_log = 8'(i);
      value = gf_xtime(value);
    end
  endfunction

  // codeword index and symbol position of a flit byte
  function automatic int cw_of(input int byte_index);
    cw_of = byte_index % 3;
  endfunction

  function automatic int pos_of(input int byte_index);
    pos_of = byte_index / 3;
  endfunction

  // bit j of the product of a byte with a constant, as a mask over the byte
  function automatic logic [7:0] gf_const_row(input logic [7:0] c, input int j);
    logic [7:0] row;
    for (int k = 0; k < 8; k++) begin
      logic [7:0] prod;
      prod = gf_mul(8'(1 << k), c);
      row[k] = prod[j];
    end
    gf_const_row = row;
  endfunction

  // CRC-64 of a 256-bit beat folded into a running state, one bit at a time
  function automatic logic [63:0] crc_serial(input logic [63:0] state, input logic [255:0] data, input int nbytes);
    logic [63:0] crc;
    crc = state;
    for (int b = 0; b < nbytes; b++) begin
      for (int i = 0; i < 8; i++) begin
        logic feedback;
        feedback = crc[63] ^ data[8 * b + 7 - i];
        crc = {crc[62:0], 1'b0} ^ (feedback ? CRC_POLY : 64'd0);
      end
    end
    crc_serial = crc;
  endfunction

endpackage
