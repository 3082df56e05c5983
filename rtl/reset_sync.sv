// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic rst_n_sync;

  // no scan flop has an asynchronous reset, so the level is synchronized
  sync_2ff u_sync (
    .clk(clk),
    .d(rst_n_in),
    .q(rst_n_sync)
  );

  assign rst = !rst_n_sync;

endmodule
