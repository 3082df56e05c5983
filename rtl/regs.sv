// Core registers and counters

module regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_rst_core,
  input  logic        scan_en,

  // ring handshake, ring side signals are held while access_req is high
  input  logic        access_req,
  input  logic        access_write,
  input  logic [5:0]  access_index,
  input  logic [15:0] access_wdata,
  output logic        access_ack,
  output logic [15:0] access_rdata,

  // counter events
  input  logic [1:0]  ev_corrected,
  input  logic        ev_uncorrectable,
  input  logic        ev_crc_fail,
  input  logic        ev_nak_sent,
  input  logic        ev_nak_received,
  input  logic        ev_retried,
  input  logic        ev_goback,
  input  logic        ev_link_init,

  // status
  input  logic        st_link_up,
  input  logic        st_requesting,
  input  logic        st_answering,
  input  logic [7:0]  st_far_depth,

  // thresholds
  output logic [5:0]  cfg_ack_coalesce,
  output logic [11:0] cfg_ack_timer,
  output logic [15:0] cfg_replay_timer,
  output logic [11:0] cfg_init_interval
);

  localparam logic [15:0] BLOCK_ID = 16'hFEC4;
  localparam int COUNTERS = 8;

  // request from the ring clock
  logic req_seen;
  logic armed;
  logic start;

  sync_2ff u_req_sync (
    .clk(clk),
    .d(access_req),
    .q(req_seen)
  );

  // after either reset a request still high from before is ignored until it falls
  assign start = req_seen && armed && !access_ack;

  always_ff @(posedge clk) begin
    if (rst || ring_rst_core) begin
      armed <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      if (!req_seen) armed <= 1'b1;
      if (start) access_ack <= 1'b1;
      else if (!req_seen) access_ack <= 1'b0;
    end
  end

  // write strobes
  logic write_coalesce;
  logic write_ack_timer;
  logic write_replay_timer;
  logic write_init_interval;

  assign write_coalesce = start && access_write && access_index == 6'h02;
  assign write_ack_timer = start && access_write && access_index == 6'h03;
  assign write_replay_timer = start && access_write && access_index == 6'h04;
  assign write_init_interval = start && access_write && access_index == 6'h05;

  // threshold registers as written, and their values limited to range
  logic [15:0] coalesce_raw;
  logic [15:0] ack_timer_raw;
  logic [15:0] replay_timer_raw;
  logic [15:0] init_interval_raw;

  logic gclk_coalesce;
  logic gclk_ack_timer;
  logic gclk_replay_timer;
  logic gclk_init_interval;

  clock_gate u_cg_coalesce (.clk(clk), .en(rst || write_coalesce), .scan_en(scan_en), .gclk(gclk_coalesce));
  clock_gate u_cg_ack_timer (.clk(clk), .en(rst || write_ack_timer), .scan_en(scan_en), .gclk(gclk_ack_timer));
  clock_gate u_cg_replay_timer (.clk(clk), .en(rst || write_replay_timer), .scan_en(scan_en), .gclk(gclk_replay_timer));
  clock_gate u_cg_init_interval (.clk(clk), .en(rst || write_init_interval), .scan_en(scan_en), .gclk(gclk_init_interval));

  always_ff @(posedge gclk_coalesce) begin
    if (rst) begin
      coalesce_raw <= 16'd16;
      cfg_ack_coalesce <= 6'd16;
    end else begin
      coalesce_raw <= access_wdata;
      if (access_wdata == 16'd0) cfg_ack_coalesce <= 6'd1;
      else if (access_wdata > 16'd63) cfg_ack_coalesce <= 6'd63;
      else cfg_ack_coalesce <= access_wdata[5:0];
    end
  end

  always_ff @(posedge gclk_ack_timer) begin
    if (rst) begin
      ack_timer_raw <= 16'd256;
      cfg_ack_timer <= 12'd256;
    end else begin
      ack_timer_raw <= access_wdata;
      if (access_wdata < 16'd16) cfg_ack_timer <= 12'd16;
      else if (access_wdata > 16'd4095) cfg_ack_timer <= 12'd4095;
      else cfg_ack_timer <= access_wdata[11:0];
    end
  end

  always_ff @(posedge gclk_replay_timer) begin
    if (rst) begin
      replay_timer_raw <= 16'd1024;
      cfg_replay_timer <= 16'd1024;
    end else begin
      replay_timer_raw <= access_wdata;
      if (access_wdata < 16'd64) cfg_replay_timer <= 16'd64;
      else cfg_replay_timer <= access_wdata;
    end
  end

  always_ff @(posedge gclk_init_interval) begin
    if (rst) begin
      init_interval_raw <= 16'd64;
      cfg_init_interval <= 12'd64;
    end else begin
      init_interval_raw <= access_wdata;
      if (access_wdata < 16'd16) cfg_init_interval <= 12'd16;
      else if (access_wdata > 16'd4095) cfg_init_interval <= 12'd4095;
      else cfg_init_interval <= access_wdata[11:0];
    end
  end

  // counters, in index order from 0x10
  logic [15:0] count [COUNTERS];
  logic [1:0]  increment [COUNTERS];

  assign increment[0] = ev_corrected;
  assign increment[1] = {1'b0, ev_uncorrectable};
  assign increment[2] = {1'b0, ev_crc_fail};
  assign increment[3] = {1'b0, ev_nak_sent};
  assign increment[4] = {1'b0, ev_nak_received};
  assign increment[5] = {1'b0, ev_retried};
  assign increment[6] = {1'b0, ev_goback};
  assign increment[7] = {1'b0, ev_link_init};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    logic        gclk_count;
    logic [15:0] value;

    clock_gate u_cg_count (.clk(clk), .en(rst || increment[i] != 2'd0), .scan_en(scan_en), .gclk(gclk_count));

    always_ff @(posedge gclk_count) begin
      if (rst) value <= 16'd0;
      else value <= value + 16'(increment[i]);
    end

    assign count[i] = value;
  end

  // read, counters from their value before this cycle's update
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    case (access_index)
      6'h00: read_value = BLOCK_ID;
      6'h01: read_value = {st_far_depth, 5'd0, st_answering, st_requesting, st_link_up};
      6'h02: read_value = coalesce_raw;
      6'h03: read_value = ack_timer_raw;
      6'h04: read_value = replay_timer_raw;
      6'h05: read_value = init_interval_raw;
      6'h10, 6'h11, 6'h12, 6'h13, 6'h14, 6'h15, 6'h16, 6'h17: read_value = count[access_index[2:0]];
      default: read_value = 16'd0;
    endcase
  end

  // response data stays put while access_ack is high
  logic gclk_read;

  clock_gate u_cg_read (.clk(clk), .en(start), .scan_en(scan_en), .gclk(gclk_read));

  always_ff @(posedge gclk_read) begin
    access_rdata <= read_value;
  end

  // hold the checks off until the first reset, since the state is arbitrary before it
  logic checks_live = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) checks_live <= 1'b1;
  end

  // invariants
  ack_needs_request: assert property (@(posedge clk) disable iff (rst || !checks_live) $rose(access_ack) |-> $past(req_seen));
  start_once: assert property (@(posedge clk) disable iff (rst || !checks_live) start |=> !start);

endmodule
