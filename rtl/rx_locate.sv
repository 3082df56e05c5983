// Error location and early header

module rx_locate
  import fec_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            syn_valid,
  input  logic [2:0][7:0] syn_s0,
  input  logic [2:0][7:0] syn_s1,
  input  logic [47:0]     syn_header,

  output logic            loc_valid,
  output logic [2:0]      loc_hit,
  output logic [2:0][7:0] loc_pos,
  output logic [2:0][7:0] loc_value,
  output logic            loc_uncorrectable,
  output logic [1:0]      loc_count,
  output logic [47:0]     loc_header
);

  function automatic logic [2047:0] log_table();
    logic [2047:0] table_bits;
    for (int a = 0; a < 256; a++) table_bits[8 * a +: 8] = gf_log(8'(a));
    return table_bits;
  endfunction

  localparam logic [2047:0] LOG = log_table();

  // Logs of the syndromes

  logic            log_valid;
  logic [2:0][7:0] log_s0;
  logic [2:0][7:0] log_s1;
  logic [2:0][7:0] log_value;
  logic [2:0]      log_nz0;
  logic [2:0]      log_nz1;
  logic [47:0]     log_header;

  always_ff @(posedge clk) begin
    if (rst) log_valid <= 1'b0;
    else log_valid <= syn_valid;
  end

  always_ff @(posedge clk) begin
    for (int cw = 0; cw < 3; cw++) begin
      log_s0[cw] <= LOG[8 * syn_s0[cw] +: 8];
      log_s1[cw] <= LOG[8 * syn_s1[cw] +: 8];
      log_value[cw] <= syn_s0[cw];
      log_nz0[cw] <= syn_s0[cw] != 8'd0;
      log_nz1[cw] <= syn_s1[cw] != 8'd0;
    end
    log_header <= syn_header;
  end

  // Position and outcome per codeword

  logic [2:0][7:0] pos;
  logic [2:0]      hit;
  logic [2:0]      bad;

  for (genvar cw = 0; cw < 3; cw++) begin : g_cw
    localparam int LAST = cw == 0 ? 85 : 84;
    logic [8:0] diff;

    // subtract modulo 255
    assign diff = {1'b0, log_s1[cw]} - {1'b0, log_s0[cw]};
    assign pos[cw] = diff[8] ? diff[7:0] - 8'd1 : diff[7:0];
    assign hit[cw] = log_nz0[cw] && log_nz1[cw] && pos[cw] <= 8'(LAST);
    assign bad[cw] = (log_nz0[cw] != log_nz1[cw]) || (log_nz0[cw] && log_nz1[cw] && pos[cw] > 8'(LAST));
  end

  // Patch the header

  logic [47:0] header_fixed;

  for (genvar h = 0; h < 6; h++) begin : g_header
    localparam int CW = (HDR_BYTE + h) % 3;
    localparam int POS = (HDR_BYTE + h) / 3;
    assign header_fixed[8 * h +: 8] = log_header[8 * h +: 8] ^ (hit[CW] && pos[CW] == 8'(POS) ? log_value[CW] : 8'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) loc_valid <= 1'b0;
    else loc_valid <= log_valid;
  end

  always_ff @(posedge clk) begin
    loc_hit <= hit;
    loc_pos <= pos;
    loc_value <= log_value;
    loc_uncorrectable <= |bad;
    loc_count <= 2'(hit[0]) + 2'(hit[1]) + 2'(hit[2]);
    loc_header <= header_fixed;
  end

endmodule
