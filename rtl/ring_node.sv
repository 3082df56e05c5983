// Register ring node

module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst_ring,
  input  logic        scan_en,

  // ring
  input  logic        r_in_valid,
  input  logic [15:0] r_in_data,
  output logic        r_out_valid,
  output logic [15:0] r_out_data,

  // core handshake, access_ack and access_rdata belong to the core clock
  output logic        access_req,
  output logic        access_write,
  output logic [5:0]  access_index,
  output logic [15:0] access_wdata,
  input  logic        access_ack,
  input  logic [15:0] access_rdata
);

  localparam logic [3:0] OP_ENUM = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_WRITE = 4'h3;
  localparam logic [3:0] OP_READ_DATA = 4'h4;
  localparam logic [3:0] OP_WRITE_ACK = 4'h5;
  localparam logic [3:0] OP_NOT_READY = 4'h6;
  localparam logic [3:0] OP_BUSY = 4'h7;
  localparam logic [15:0] BLOCK_ID = 16'hFEC4;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_REQ,
    HS_DRAIN
  } hs_state_t;

  // acknowledge from the core clock
  logic ack_seen;

  sync_2ff u_ack_sync (
    .clk(clk),
    .d(access_ack),
    .q(ack_seen)
  );

  // node address
  logic       addressed;
  logic [5:0] address;

  // word framing, a header is a valid word that does not follow a header
  logic       in_header;
  logic       after_header;
  logic [3:0] in_opcode;
  logic [5:0] in_address;
  logic       in_enum;
  logic       in_own_request;

  assign in_header = r_in_valid && !after_header;
  assign in_opcode = r_in_data[15:12];
  assign in_address = r_in_data[11:6];
  assign in_enum = in_header && in_opcode == OP_ENUM;
  assign in_own_request = in_header && addressed && in_address == address && (in_opcode == OP_READ || in_opcode == OP_WRITE);

  // first ring stage
  logic        stage_valid;
  logic        stage_header;
  logic        stage_taken;
  logic [15:0] stage_data;
  logic        in_forward;

  // the data word goes where its header went
  assign in_forward = r_in_valid && (in_header ? !in_own_request : !(stage_header && stage_taken));

  always_ff @(posedge clk) begin
    if (rst) begin
      after_header <= 1'b0;
      stage_valid <= 1'b0;
      stage_header <= 1'b0;
      stage_taken <= 1'b0;
      addressed <= 1'b0;
      address <= 6'd0;
    end else begin
      after_header <= in_header;
      stage_valid <= in_forward;
      stage_header <= in_header;
      stage_taken <= in_own_request;
      if (in_enum) begin
        addressed <= 1'b1;
        address <= in_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_enum) stage_data <= {r_in_data[15:12], in_address + 6'd1, r_in_data[5:0]};
    else stage_data <= r_in_data;
  end

  // own request header, completed by the next word
  logic        request_write;
  logic [11:0] request_tag;
  logic        request_done;

  always_ff @(posedge clk) begin
    if (in_own_request) begin
      request_write <= in_opcode == OP_WRITE;
      request_tag <= r_in_data[11:0];
    end
  end

  // a request whose data word is missing is dropped
  assign request_done = stage_header && stage_taken && r_in_valid && !rst;

  // response slots, one for the access and one for a BUSY refusal
  hs_state_t   hs_state;
  logic        queued;
  logic        response_due;
  logic [15:0] response_head;
  logic [15:0] response_data;
  logic        refusal_due;
  logic [15:0] refusal_head;
  logic        busy;

  assign busy = queued || hs_state == HS_REQ || response_due;

  // what the completed request becomes
  logic accept_local;
  logic accept_not_ready;
  logic accept_core;
  logic refuse;

  assign refuse = request_done && busy;
  assign accept_local = request_done && !busy && request_tag[5:0] == 6'd0;
  assign accept_not_ready = request_done && !busy && request_tag[5:0] != 6'd0 && core_rst_ring;
  assign accept_core = request_done && !busy && request_tag[5:0] != 6'd0 && !core_rst_ring;

  // handshake outcome
  logic core_done;
  logic core_abort;
  logic launch;
  logic launch_refused;

  assign core_done = hs_state == HS_REQ && ack_seen;
  assign core_abort = hs_state == HS_REQ && !ack_seen && core_rst_ring;
  assign launch = hs_state == HS_IDLE && queued && !core_rst_ring && !ack_seen;
  assign launch_refused = hs_state == HS_IDLE && queued && core_rst_ring;

  // ring output arbitration, a response needs two free cycles
  logic send_head;
  logic send_tail;
  logic send_refusal;
  logic sending_refusal;
  logic free_pair;

  assign free_pair = !stage_valid && !in_forward && !send_tail && !rst;
  assign send_head = free_pair && (response_due || refusal_due);
  assign send_refusal = send_head && !response_due;

  // handshake, core access data is written only while no request is up
  always_ff @(posedge clk) begin
    if (rst) begin
      hs_state <= HS_DRAIN;
      access_req <= 1'b0;
      queued <= 1'b0;
    end else begin
      case (hs_state)
        HS_IDLE: begin
          if (launch) begin
            hs_state <= HS_REQ;
            access_req <= 1'b1;
          end
        end
        HS_REQ: begin
          if (core_done || core_abort) begin
            hs_state <= HS_DRAIN;
            access_req <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) hs_state <= HS_IDLE;
        end
      endcase
      if (accept_core) queued <= 1'b1;
      else if (launch || launch_refused) queued <= 1'b0;
    end
  end

  logic gclk_access;

  clock_gate u_cg_access (.clk(clk), .en(accept_core), .scan_en(scan_en), .gclk(gclk_access));

  always_ff @(posedge gclk_access) begin
    access_write <= request_write;
    access_index <= request_tag[5:0];
    access_wdata <= r_in_data;
  end

  // response slot
  logic        response_load;
  logic [15:0] response_head_next;
  logic [15:0] response_data_next;
  logic        gclk_response;

  always_comb begin
    response_load = 1'b1;
    response_head_next = {OP_NOT_READY, request_tag};
    response_data_next = 16'd0;
    if (core_done) begin
      response_head_next = {access_write ? OP_WRITE_ACK : OP_READ_DATA, response_head[11:0]};
      response_data_next = access_write ? 16'd0 : access_rdata;
    end else if (core_abort || launch_refused) begin
      response_head_next = {OP_NOT_READY, response_head[11:0]};
    end else if (accept_local) begin
      response_head_next = {request_write ? OP_WRITE_ACK : OP_READ_DATA, request_tag};
      response_data_next = request_write ? 16'd0 : BLOCK_ID;
    end else if (accept_core) begin
      response_head_next = {OP_NOT_READY, request_tag};
    end else if (!accept_not_ready) begin
      response_load = 1'b0;
    end
  end

  clock_gate u_cg_response (.clk(clk), .en(response_load), .scan_en(scan_en), .gclk(gclk_response));

  // the slot keeps the request's tag while the access is in flight
  always_ff @(posedge gclk_response) begin
    response_head <= response_head_next;
    response_data <= response_data_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_due <= 1'b0;
      refusal_due <= 1'b0;
    end else begin
      if (core_done || core_abort || launch_refused || accept_local || accept_not_ready) response_due <= 1'b1;
      else if (send_head && !send_refusal) response_due <= 1'b0;
      if (refuse) refusal_due <= 1'b1;
      else if (send_refusal) refusal_due <= 1'b0;
    end
  end

  // a second refusal while one is waiting replaces it
  always_ff @(posedge clk) begin
    if (refuse) refusal_head <= {OP_BUSY, request_tag};
  end

  // ring output
  always_ff @(posedge clk) begin
    if (rst) begin
      r_out_valid <= 1'b0;
      send_tail <= 1'b0;
      sending_refusal <= 1'b0;
    end else begin
      r_out_valid <= stage_valid || send_head || send_tail;
      send_tail <= send_head;
      sending_refusal <= send_refusal;
    end
  end

  always_ff @(posedge clk) begin
    if (send_tail) r_out_data <= sending_refusal ? 16'd0 : response_data;
    else if (send_head) r_out_data <= send_refusal ? refusal_head : response_head;
    else r_out_data <= stage_data;
  end

  // hold the checks off until the first reset, since the state is arbitrary before it
  logic checks_live = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) checks_live <= 1'b1;
  end

  // invariants
  no_request_while_acked: assert property (@(posedge clk) disable iff (rst || !checks_live) $rose(access_req) |-> !ack_seen);
  access_stable: assert property (@(posedge clk) disable iff (rst || !checks_live) access_req |=> $stable(access_index) && $stable(access_wdata) && $stable(access_write));
  output_no_collision: assert property (@(posedge clk) disable iff (rst || !checks_live) send_tail |-> !stage_valid);

endmodule
