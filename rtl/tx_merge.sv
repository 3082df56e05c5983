// East transmit output

module tx_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         pipe_valid,
  input  logic [2:0]   pipe_beat,
  input  logic [255:0] pipe_data,

  input  logic         replay_valid,
  input  logic         replay_sof,
  input  logic [255:0] replay_data,

  output logic         e_tx_valid,
  output logic         e_tx_sof,
  output logic [255:0] e_tx_data
);

  // register the east outputs
  logic beat_valid;

  assign beat_valid = pipe_valid || replay_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_tx_valid <= 1'b0;
      e_tx_sof <= 1'b0;
    end else begin
      e_tx_valid <= beat_valid;
      e_tx_sof <= pipe_valid ? pipe_beat == 3'd0 : replay_sof;
    end
  end

  logic data_gclk;

  clock_gate u_data_gate (
    .clk(clk),
    .en(beat_valid),
    .scan_en(scan_en),
    .gclk(data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    e_tx_data <= pipe_valid ? pipe_data : replay_data;
  end

  // hold the checks off until the first reset, since the state is arbitrary before it
  logic checks_live = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) checks_live <= 1'b1;
  end

  // A replayed flit only fills a slot freed at w_tx.
  always_ff @(posedge clk) begin
    if (!rst && checks_live) assert (!(pipe_valid && replay_valid));
  end

endmodule
