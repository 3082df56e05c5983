// Reset X testbench

`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_HALF = 454;
  localparam int RING_HALF = 5000;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  wire          w_tx_ready;
  wire          w_crd_valid;
  wire  [7:0]   w_crd_flits;
  wire          w_link_up;
  wire          w_rx_valid;
  wire          w_rx_sof;
  wire          w_rx_eof;
  wire          w_rx_bad;
  wire  [255:0] w_rx_data;
  wire          e_tx_valid;
  wire          e_tx_sof;
  wire  [255:0] e_tx_data;
  wire          r_out_valid;
  wire  [15:0]  r_out_data;
  wire  [8:0]   scan_out;

  forth_fec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .w_tx_valid(1'b0),
    .w_tx_ready(w_tx_ready),
    .w_tx_sof(1'b0),
    .w_tx_data(256'd0),
    .w_crd_valid(w_crd_valid),
    .w_crd_flits(w_crd_flits),
    .w_link_up(w_link_up),
    .w_rx_valid(w_rx_valid),
    .w_rx_sof(w_rx_sof),
    .w_rx_eof(w_rx_eof),
    .w_rx_bad(w_rx_bad),
    .w_rx_data(w_rx_data),
    .e_tx_valid(e_tx_valid),
    .e_tx_sof(e_tx_sof),
    .e_tx_data(e_tx_data),
    .e_rx_valid(1'b0),
    .e_rx_sof(1'b0),
    .e_rx_data(256'd0),
    .r_in_valid(1'b0),
    .r_in_data(16'd0),
    .r_out_valid(r_out_valid),
    .r_out_data(r_out_data),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // control outputs, data buses left out
  localparam int CONTROLS = 19;
  string control_names [CONTROLS] = '{
    "w_tx_ready", "w_crd_valid", "w_link_up", "w_rx_valid", "w_rx_sof", "w_rx_eof", "w_rx_bad",
    "e_tx_valid", "e_tx_sof", "r_out_valid",
    "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]",
    "scan_out[6]", "scan_out[7]", "scan_out[8]"
  };
  wire [CONTROLS-1:0] controls = {
    w_tx_ready, w_crd_valid, w_link_up, w_rx_valid, w_rx_sof, w_rx_eof, w_rx_bad,
    e_tx_valid, e_tx_sof, r_out_valid,
    scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4], scan_out[5],
    scan_out[6], scan_out[7], scan_out[8]
  };

  // unit resets after their synchronizers
  localparam int UNIT_RESETS = 8;
  string unit_reset_names [UNIT_RESETS] = '{
    "rst_tx", "rst_rx", "rst_reorder", "rst_window", "rst_regs", "ring_rst_regs", "rst_ring", "core_rst_ring"
  };
  wire [UNIT_RESETS-1:0] unit_resets = {
    dut.rst_tx, dut.rst_rx, dut.rst_reorder, dut.rst_window, dut.rst_regs, dut.ring_rst_regs,
    dut.rst_ring, dut.core_rst_ring
  };

  // outputs that must be low while a reset is in effect
  bit core_low [CONTROLS];
  bit ring_low [CONTROLS];

  int core_hold_core;
  int core_hold_ring;
  int ring_hold_core;
  int ring_hold_ring;
  int core_stop;
  int ring_stop;
  int after;
  int problems = 0;
  int core_edges = 0;
  int ring_edges = 0;
  int core_edges_after = 0;
  bit core_released = 1'b0;
  bit ring_released = 1'b0;
  bit done = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  // report a problem, the first 20 in full
  int reported = 0;
  task automatic complain(string what);
    problems++;
    if (reported < 20)
      $display("reset_x_tb: %0t ps: %s", $time, what);
    reported++;
  endtask

  initial begin
    string watched;
    string core_text;
    string ring_text;
    if (!$value$plusargs("core_hold_core=%d", core_hold_core) || !$value$plusargs("core_hold_ring=%d", core_hold_ring)
        || !$value$plusargs("ring_hold_core=%d", ring_hold_core) || !$value$plusargs("ring_hold_ring=%d", ring_hold_ring)
        || !$value$plusargs("core_stop=%d", core_stop) || !$value$plusargs("ring_stop=%d", ring_stop)
        || !$value$plusargs("after=%d", after)) begin
      $display("reset_x_tb: reset lengths, stop latencies and +after are required");
      $finish;
    end
    watched = "";
    core_text = "";
    ring_text = "";
    for (int index = 0; index < CONTROLS; index++) begin
      core_low[index] = $test$plusargs({"low_core_", control_names[index], "="});
      ring_low[index] = $test$plusargs({"low_ring_", control_names[index], "="});
      watched = {watched, " ", control_names[index]};
      if (core_low[index])
        core_text = {core_text, " ", control_names[index]};
      if (ring_low[index])
        ring_text = {ring_text, " ", control_names[index]};
    end
    $display("reset_x_tb: watching%s", watched);
    $display("reset_x_tb: low in core reset%s", core_text);
    $display("reset_x_tb: low in ring reset%s", ring_text);
    $display("reset_x_tb: core_rst_n held for %0d core_clk and %0d ring_clk edges, ring_rst_n for %0d and %0d",
             core_hold_core, core_hold_ring, ring_hold_core, ring_hold_ring);
  end

  // release each reset on a falling edge once its minimum length has passed
  always @(negedge core_clk)
    if (!core_released && core_edges >= core_hold_core && ring_edges >= core_hold_ring) begin
      core_rst_n = 1'b1;
      core_released = 1'b1;
      $display("reset_x_tb: %0t ps: core_rst_n released after %0d core_clk and %0d ring_clk edges",
               $time, core_edges, ring_edges);
    end

  always @(negedge ring_clk)
    if (!ring_released && core_edges >= ring_hold_core && ring_edges >= ring_hold_ring) begin
      ring_rst_n = 1'b1;
      ring_released = 1'b1;
      $display("reset_x_tb: %0t ps: ring_rst_n released after %0d core_clk and %0d ring_clk edges",
               $time, core_edges, ring_edges);
    end

  // outputs stopped in reset
  always @(negedge core_clk)
    if (!core_released && core_edges >= core_stop)
      for (int index = 0; index < CONTROLS; index++)
        if (core_low[index] && controls[CONTROLS - 1 - index] !== 1'b0)
          complain($sformatf("%s is %b during core reset", control_names[index], controls[CONTROLS - 1 - index]));

  always @(negedge ring_clk)
    if (!ring_released && ring_edges >= ring_stop)
      for (int index = 0; index < CONTROLS; index++)
        if (ring_low[index] && controls[CONTROLS - 1 - index] !== 1'b0)
          complain($sformatf("%s is %b during ring reset", control_names[index], controls[CONTROLS - 1 - index]));

  // every control output is known after the resets
  task automatic known(string clock);
    logic value;
    for (int index = 0; index < CONTROLS; index++) begin
      value = controls[CONTROLS - 1 - index];
      if (value !== 1'b0 && value !== 1'b1)
        complain($sformatf("%s is %b at a %s edge after reset", control_names[index], value, clock));
    end
  endtask

  always @(negedge core_clk)
    if (core_released && ring_released && !done) begin
      known("core_clk");
      core_edges_after++;
      if (core_edges_after == after)
        done = 1'b1;
    end

  always @(negedge ring_clk)
    if (core_released && ring_released && !done)
      known("ring_clk");

  initial begin
    wait (done);
    for (int index = 0; index < UNIT_RESETS; index++)
      if (unit_resets[UNIT_RESETS - 1 - index] !== 1'b0)
        complain($sformatf("unit reset %s is %b, never released", unit_reset_names[index],
                           unit_resets[UNIT_RESETS - 1 - index]));
    $display("reset_x_tb: %0d core_clk edges watched after both resets", after);
    $display("reset_x_tb: done, %0d problems", problems);
    $finish;
  end

endmodule
