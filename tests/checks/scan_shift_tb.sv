// Scan shift testbench

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_BITS = 8192;
  localparam int CORE_HALF = 454;
  localparam int RING_HALF = 5000;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain figures from the netlist
  int chains;
  int bits;
  int seed;
  int length [CHAINS];
  bit invert [CHAINS];
  bit ring [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int core_edges = 0;
  int ring_edges = 0;
  int core_last = 0;
  int ring_last = 0;
  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  // compare the chain outputs, then present the next bits
  task automatic step(input bit domain, input int edges);
    bit expected;
    for (int chain = 0; chain < chains; chain++) begin
      if (ring[chain] != domain)
        continue;
      if (edges >= length[chain] && edges - length[chain] < bits) begin
        expected = pattern[chain][edges - length[chain]] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("scan_shift_tb: chain %0d bit %0d: expected %b, got %b",
                     chain, edges - length[chain], expected, scan_out[chain]);
        end
      end
      scan_in[chain] = edges < bits ? pattern[chain][edges] : 1'b0;
    end
  endtask

  initial begin
    bit [31:0] state;
    int value;
    if (!$value$plusargs("chains=%d", chains) || !$value$plusargs("bits=%d", bits)
        || !$value$plusargs("seed=%d", seed)) begin
      $display("scan_shift_tb: +chains, +bits and +seed are required");
      $finish;
    end
    if (chains > CHAINS || bits > MAX_BITS) begin
      $display("scan_shift_tb: %0d chains of %0d bits exceed the bench", chains, bits);
      $finish;
    end
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift_tb: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan_shift_tb: no polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      if (!$value$plusargs($sformatf("ring%0d=%%d", chain), value)) begin
        $display("scan_shift_tb: no clock for chain %0d", chain);
        $finish;
      end
      ring[chain] = value[0];
      if (ring[chain])
        ring_last = length[chain] + bits > ring_last ? length[chain] + bits : ring_last;
      else
        core_last = length[chain] + bits > core_last ? length[chain] + bits : core_last;
    end

    // fill the patterns from a xorshift generator
    state = seed == 0 ? 32'h1234_5678 : seed;
    for (int chain = 0; chain < chains; chain++)
      for (int index = 0; index < bits; index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][index] = state[0] ^ state[16];
      end

    // present the first bits before the first edges
    core_done = core_last == 0;
    ring_done = ring_last == 0;
    step(1'b0, 0);
    step(1'b1, 0);
    $display("scan_shift_tb: %0d core_clk and %0d ring_clk edges to shift", core_last, ring_last);
  end

  // run each clock until its chains are through
  initial begin
    #1;
    while (!core_done) begin
      #CORE_HALF core_clk = 1'b1;
      core_edges++;
      #(CORE_HALF + 1) core_clk = 1'b0;
      step(1'b0, core_edges);
      if (core_edges == core_last)
        core_done = 1'b1;
    end
  end

  initial begin
    #1;
    while (!ring_done) begin
      #RING_HALF ring_clk = 1'b1;
      ring_edges++;
      #RING_HALF ring_clk = 1'b0;
      step(1'b1, ring_edges);
      if (ring_edges == ring_last)
        ring_done = 1'b1;
    end
  end

  // report each chain
  initial begin
    #2;
    wait (core_done && ring_done);
    for (int chain = 0; chain < chains; chain++)
      $display("scan_shift_tb: chain %0d length %0d: %0d bits checked, %0d mismatches",
               chain, length[chain], checked[chain], mismatches[chain]);
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
