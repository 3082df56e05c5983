// Receive one-flit delay

module rx_delay (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [2:0]   in_beat,
  input  logic [255:0] in_data,

  output logic         dly_valid,
  output logic [2:0]   dly_beat,
  output logic [255:0] dly_data
);

  // hold the checks off until the first reset, since the state is arbitrary before it
  logic checks_live = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) checks_live <= 1'b1;
  end

  // The read trails the write by an odd count, so in every cycle one macro
  // writes and the other reads.
  localparam int DELAY = 11;

  // Write and read counters

  logic [6:0] write_count;
  logic [6:0] read_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 7'd0;
      read_count <= 7'(128 - DELAY);
    end else begin
      write_count <= write_count + 7'd1;
      read_count <= read_count + 7'd1;
    end
  end

  // Beat tags beside the macros

  logic [DELAY-1:0]      pipe_valid;
  logic [DELAY-1:0][2:0] pipe_beat;

  always_ff @(posedge clk) begin
    if (rst) pipe_valid <= '0;
    else pipe_valid <= {pipe_valid[DELAY-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    pipe_beat <= {pipe_beat[DELAY-2:0], in_beat};
  end

  logic read_go;

  assign read_go = pipe_valid[DELAY-1];

  // Macros by cycle parity

  logic [1:0][255:0] macro_rdata;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic write_here;
    logic read_here;

    assign write_here = in_valid && write_count[0] == 1'(m);
    assign read_here = read_go && read_count[0] == 1'(m);

    sram_64x256 u_ram (
      .clk(clk),
      .ce(write_here || read_here),
      .we(write_here),
      .addr(write_here ? write_count[6:1] : read_count[6:1]),
      .wdata(in_data),
      .rdata(macro_rdata[m])
    );

    always @(posedge clk) begin
      if (!rst && checks_live) assert (!(write_here && read_here));
    end
  end

  // Read side

  logic read_macro;

  always_ff @(posedge clk) begin
    if (rst) dly_valid <= 1'b0;
    else dly_valid <= read_go;
  end

  always_ff @(posedge clk) begin
    dly_beat <= pipe_beat[DELAY-1];
    read_macro <= read_count[0];
  end

  assign dly_data = macro_rdata[read_macro];

endmodule
