// Receive input register and syndromes

module rx_syndrome
  import fec_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            e_rx_valid,
  input  logic            e_rx_sof,
  input  logic [255:0]    e_rx_data,

  output logic            in_valid,
  output logic [2:0]      in_beat,
  output logic [255:0]    in_data,

  output logic            syn_valid,
  output logic [2:0][7:0] syn_s0,
  output logic [2:0][7:0] syn_s1,
  output logic [47:0]     syn_header
);

  // bytes of one lane class of a beat, byte b is in lane b % 3
  function automatic logic [255:0] lane_mask(input int lane, input int bit_index);
    logic [255:0] mask;
    mask = '0;
    for (int b = lane; b < BEAT_BYTES; b += 3) mask[8 * b + bit_index] = 1'b1;
    return mask;
  endfunction

  // the same lane with byte b weighted by alpha^(b / 3)
  function automatic logic [255:0] lane_weight_mask(input int lane, input int bit_index);
    logic [255:0] mask;
    mask = '0;
    for (int b = lane; b < BEAT_BYTES; b += 3) mask[8 * b +: 8] = gf_const_row(gf_exp(b / 3), bit_index);
    return mask;
  endfunction

  // Input register

  logic in_open;
  logic in_clk;

  assign in_open = in_valid && (in_beat != 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_beat <= 3'd0;
    end else begin
      in_valid <= e_rx_valid && (e_rx_sof || in_open);
      if (e_rx_valid) in_beat <= e_rx_sof ? 3'd0 : in_beat + 3'd1;
    end
  end

  clock_gate u_in_gate (
    .clk(clk),
    .en(e_rx_valid),
    .scan_en(scan_en),
    .gclk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= e_rx_data;
  end

  // Lane sums of the beat

  logic [2:0][7:0] lane_sum;
  logic [2:0][7:0] lane_weighted;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    for (genvar j = 0; j < 8; j++) begin : g_bit
      localparam logic [255:0] PLAIN = lane_mask(lane, j);
      localparam logic [255:0] WEIGHTED = lane_weight_mask(lane, j);
      assign lane_sum[lane][j] = ^(in_data & PLAIN);
      assign lane_weighted[lane][j] = ^(in_data & WEIGHTED);
    end
  end

  logic            part_valid;
  logic [2:0]      part_beat;
  logic [2:0][7:0] part_sum;
  logic [2:0][7:0] part_weighted;
  logic [47:0]     part_header;

  always_ff @(posedge clk) begin
    if (rst) part_valid <= 1'b0;
    else part_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    part_beat <= in_beat;
    part_sum <= lane_sum;
    part_weighted <= lane_weighted;
    if (in_valid && in_beat == 3'd7) part_header <= in_data[HDR_LSB +: 48];
  end

  // Place lanes into codewords

  // Byte b of beat k is flit byte 32k + b, so lane L of beat k belongs to
  // codeword (32k + L) % 3 and starts at symbol (32k + L) / 3.
  logic [7:0][2:0][7:0] beat_s0;
  logic [7:0][2:0][7:0] beat_s1;

  for (genvar k = 0; k < FLIT_BEATS; k++) begin : g_beat
    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      localparam int CW = (BEAT_BYTES * k + lane) % 3;
      localparam logic [7:0] COEF = gf_exp((BEAT_BYTES * k + lane) / 3);
      assign beat_s0[k][CW] = part_sum[lane];
      assign beat_s1[k][CW] = gf_mul(part_weighted[lane], COEF);
    end
  end

  // Accumulate over the flit

  logic [2:0][7:0] acc_s0;
  logic [2:0][7:0] acc_s1;

  assign acc_s0 = part_beat == 3'd0 ? '0 : syn_s0;
  assign acc_s1 = part_beat == 3'd0 ? '0 : syn_s1;

  always_ff @(posedge clk) begin
    if (rst) syn_valid <= 1'b0;
    else syn_valid <= part_valid && part_beat == 3'd7;
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      syn_s0 <= acc_s0 ^ beat_s0[part_beat];
      syn_s1 <= acc_s1 ^ beat_s1[part_beat];
    end
    if (part_valid && part_beat == 3'd7) syn_header <= part_header;
  end

endmodule
