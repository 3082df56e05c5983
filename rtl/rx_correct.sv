// Receive byte correction

module rx_correct (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            loc_valid,
  input  logic [2:0]      loc_hit,
  input  logic [2:0][7:0] loc_pos,
  input  logic [2:0][7:0] loc_value,

  input  logic            dly_valid,
  input  logic [2:0]      dly_beat,
  input  logic [255:0]    dly_data,

  output logic            fix_valid,
  output logic [2:0]      fix_beat,
  output logic [255:0]    fix_data
);

  logic [2:0][255:0] flip_cw;

  for (genvar cw = 0; cw < 3; cw++) begin : g_cw
    logic [9:0]  flit_byte;
    logic        err_hit;
    logic [2:0]  err_beat;
    logic [31:0] err_lane;
    logic [7:0]  err_value;
    logic        beat_hit;

    // Hold the location as beat and lane

    // The next flit's locations arrive while the last beat of this flit is
    // still being corrected, so they are copied as beat 0 is read.
    assign flit_byte = 10'd3 * 10'(loc_pos[cw]) + 10'(cw);

    always_ff @(posedge clk) begin
      if (rst) err_hit <= 1'b0;
      else if (loc_valid) err_hit <= loc_hit[cw];
    end

    always_ff @(posedge clk) begin
      if (loc_valid) begin
        err_beat <= flit_byte[7:5];
        err_lane <= 32'd1 << flit_byte[4:0];
        err_value <= loc_value[cw];
      end
    end

    // Flip the located byte

    assign beat_hit = err_hit && err_beat == dly_beat;

    for (genvar b = 0; b < 32; b++) begin : g_lane
      assign flip_cw[cw][8 * b +: 8] = beat_hit && err_lane[b] ? err_value : 8'd0;
    end
  end

  // Corrected beat register

  logic fix_clk;

  clock_gate u_fix_gate (
    .clk(clk),
    .en(dly_valid),
    .scan_en(scan_en),
    .gclk(fix_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) fix_valid <= 1'b0;
    else fix_valid <= dly_valid;
  end

  always_ff @(posedge clk) begin
    fix_beat <= dly_beat;
  end

  always_ff @(posedge fix_clk) begin
    fix_data <= dly_data ^ flip_cw[0] ^ flip_cw[1] ^ flip_cw[2];
  end

endmodule
