// Replay buffer

module replay
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [2:0]   wr_beat,
  input  logic         wr_data_flit,
  input  logic [9:0]   wr_seq,
  input  logic [255:0] wr_data,

  input  logic         retry_taken,
  input  logic [9:0]   retry_seq,

  output logic         replay_valid,
  output logic         replay_sof,
  output logic [255:0] replay_data,

  output logic         replay_done,
  output logic [9:0]   replay_done_seq
);

  // stage the even and odd beats of a row
  logic even_load;
  logic odd_load;

  assign even_load = wr_valid && wr_data_flit && !wr_beat[0];
  assign odd_load = wr_valid && wr_data_flit && wr_beat[0];

  logic         even_gclk;
  logic         odd_gclk;
  logic [255:0] even_beat;
  logic [255:0] odd_beat;

  clock_gate u_even_gate (
    .clk(clk),
    .en(even_load),
    .scan_en(scan_en),
    .gclk(even_gclk)
  );

  clock_gate u_odd_gate (
    .clk(clk),
    .en(odd_load),
    .scan_en(scan_en),
    .gclk(odd_gclk)
  );

  always_ff @(posedge even_gclk) begin
    even_beat <= wr_data;
  end

  always_ff @(posedge odd_gclk) begin
    odd_beat <= wr_data;
  end

  // The row is written in the cycle after its odd beat. That keeps every
  // write off the read cycles of a retry placed in a freed slot.
  logic       wr_pending;
  logic       wr_last;
  logic [8:0] wr_row;
  logic [9:0] wr_flit_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_pending <= 1'b0;
      wr_last <= 1'b0;
    end else begin
      wr_pending <= odd_load;
      wr_last <= odd_load && wr_beat == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (odd_load) begin
      wr_row <= {wr_seq[SLOT_BITS-1:0], wr_beat[2:1]};
      wr_flit_seq <= wr_seq;
    end
  end

  assign replay_done = wr_last;
  assign replay_done_seq = wr_flit_seq;

  // read a row every other cycle, after any write waiting
  logic       rd_active;
  logic       rd_wait;
  logic [1:0] rd_row;
  logic [SLOT_BITS-1:0] rd_slot;
  logic       rd_go;

  assign rd_go = rd_active && !rd_wait && !wr_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_active <= 1'b0;
      rd_wait <= 1'b0;
      rd_row <= 2'd0;
    end else if (retry_taken) begin
      rd_active <= 1'b1;
      rd_wait <= 1'b0;
      rd_row <= 2'd0;
    end else if (rd_go) begin
      rd_wait <= 1'b1;
      rd_row <= rd_row + 2'd1;
      if (rd_row == 2'd3) rd_active <= 1'b0;
    end else begin
      rd_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (retry_taken) rd_slot <= retry_seq[SLOT_BITS-1:0];
  end

  // drive the macros
  logic [1:0]   ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [511:0] ram_wdata;
  logic [1:0][511:0] ram_rdata;

  assign ram_we = wr_pending;
  assign ram_wdata = {odd_beat, even_beat};
  assign ram_addr = wr_pending ? wr_row[7:0] : {rd_slot[5:0], rd_row};
  assign ram_ce[0] = wr_pending ? !wr_row[8] : rd_go && !rd_slot[6];
  assign ram_ce[1] = wr_pending ? wr_row[8] : rd_go && rd_slot[6];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar part = 0; part < 4; part++) begin : g_part
      sram_256x128 u_ram (
        .clk(clk),
        .ce(ram_ce[bank]),
        .we(ram_we),
        .addr(ram_addr),
        .wdata(ram_wdata[128 * part +: 128]),
        .rdata(ram_rdata[bank][128 * part +: 128])
      );
    end
  end

  // select the bank and the beat
  logic         rd_data_valid;
  logic         rd_first;
  logic         rd_bank;
  logic         hold_valid;
  logic [511:0] row_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_data_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      rd_data_valid <= rd_go;
      hold_valid <= rd_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_go) begin
      rd_first <= rd_row == 2'd0;
      rd_bank <= rd_slot[6];
    end
  end

  assign row_data = rd_bank ? ram_rdata[1] : ram_rdata[0];

  // hold the odd beat for one cycle
  logic         hold_gclk;
  logic [255:0] hold_beat;

  clock_gate u_hold_gate (
    .clk(clk),
    .en(rd_data_valid),
    .scan_en(scan_en),
    .gclk(hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_beat <= row_data[511:256];
  end

  assign replay_valid = rd_data_valid || hold_valid;
  assign replay_sof = rd_data_valid && rd_first;
  assign replay_data = rd_data_valid ? row_data[255:0] : hold_beat;

endmodule
