// Transmit slot arbiter and stamp

module tx_stamp
  import fec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         w_tx_valid,
  output logic         w_tx_ready,
  input  logic         w_tx_sof,
  input  logic [255:0] w_tx_data,

  input  logic         ctrl_valid,
  input  logic [3:0]   ctrl_type,
  input  logic         ctrl_goback,
  input  logic [9:0]   ctrl_seq,
  input  logic [9:0]   ctrl_field2,
  input  logic [7:0]   ctrl_field3,
  output logic         ctrl_taken,

  input  logic         retry_valid,
  input  logic         retry_pending,
  output logic         retry_taken,

  input  logic         tx_allow,
  input  logic [9:0]   tx_seq,
  output logic         tx_new_flit,

  output logic         stamp_valid,
  output logic [2:0]   stamp_beat,
  output logic         stamp_data_flit,
  output logic [9:0]   stamp_seq,
  output logic [7:0]   stamp_last,
  output logic [255:0] stamp_data
);

  // host flit in progress at w_tx
  logic       host_active;
  logic [2:0] host_count;
  logic       ready_q;
  logic [9:0] flit_seq;
  logic       new_flit_q;

  // control flit being injected
  logic       ctrl_active;
  logic [2:0] ctrl_count;
  header_t    ctrl_header;
  logic       ctrl_waited;

  // retry slot bookkeeping
  logic [2:0] retry_hold;
  logic [2:0] slot_used;
  logic [4:0] odd_data;

  // input register
  logic         s1_valid;
  logic         s1_ctrl;
  logic [2:0]   s1_beat;
  logic [255:0] s1_data;

  logic boundary;
  logic host_beat;
  logic host_start;
  logic retry_first;
  logic retry_go;
  logic ctrl_go;

  logic       host_active_next;
  logic       ctrl_active_next;
  logic [2:0] retry_hold_next;
  logic       boundary_next;

  logic       entry_valid;
  logic [2:0] entry_beat;
  logic       entry_last;

  // arbitrate the slot at a flit boundary
  assign boundary = !host_active && !ctrl_active && retry_hold == 3'd0;
  assign host_beat = ready_q && w_tx_valid && (host_active || w_tx_sof);
  assign host_start = host_beat && !host_active;
  assign retry_first = retry_valid && !(ctrl_valid && ctrl_waited);

  // A retried flit reaches e_tx three cycles after its grant, so its slot
  // covers the three cycles before the grant, the grant and four cycles
  // after it. The grant waits until the first three were empty. An odd data
  // beat accepted five cycles back would write its replay row in the cycle
  // of the first read, so the grant also waits one cycle for that.
  assign retry_go = !rst && boundary && retry_first && !host_start && slot_used == 3'd0 && !odd_data[4];
  assign ctrl_go = !rst && boundary && !ready_q && ctrl_valid && !retry_first;

  assign retry_taken = retry_go;
  assign ctrl_taken = ctrl_go;

  // next slot state
  always_comb begin
    host_active_next = host_active;
    if (host_start) host_active_next = 1'b1;
    if (host_active && host_beat && host_count == 3'd7) host_active_next = 1'b0;

    ctrl_active_next = ctrl_active;
    if (ctrl_go) ctrl_active_next = 1'b1;
    if (ctrl_active && ctrl_count == 3'd7) ctrl_active_next = 1'b0;

    retry_hold_next = retry_hold;
    if (retry_go) retry_hold_next = 3'd4;
    else if (retry_hold != 3'd0) retry_hold_next = retry_hold - 3'd1;

    boundary_next = !host_active_next && !ctrl_active_next && retry_hold_next == 3'd0;
  end

  // choose the beat entering the pipeline
  assign entry_valid = host_beat || ctrl_go || ctrl_active;
  always_comb begin
    if (host_beat) entry_beat = host_active ? host_count : 3'd0;
    else entry_beat = ctrl_active ? ctrl_count : 3'd0;
  end

  assign entry_last = entry_beat == 3'd7;

  // update slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      host_active <= 1'b0;
      host_count <= 3'd0;
      ready_q <= 1'b0;
      new_flit_q <= 1'b0;
      ctrl_active <= 1'b0;
      ctrl_count <= 3'd0;
      ctrl_waited <= 1'b0;
      retry_hold <= 3'd0;
      slot_used <= 3'd0;
      odd_data <= 5'd0;
    end else begin
      host_active <= host_active_next;
      if (host_beat) host_count <= host_count + 3'd1;
      // keep new flits out while marked flits wait, also when the retry output is empty for a few cycles
      ready_q <= host_active_next || (boundary_next && tx_allow && !retry_valid && !retry_pending && !ctrl_valid);
      new_flit_q <= host_start;

      ctrl_active <= ctrl_active_next;
      if (ctrl_go) ctrl_count <= 3'd1;
      else if (ctrl_active) ctrl_count <= ctrl_count + 3'd1;

      if (ctrl_go || !ctrl_valid) ctrl_waited <= 1'b0;
      else if (retry_go) ctrl_waited <= 1'b1;

      retry_hold <= retry_hold_next;
      slot_used <= {slot_used[1:0], entry_valid || retry_go || retry_hold != 3'd0};
      odd_data <= {odd_data[3:0], host_beat && entry_beat[0]};
    end
  end

  // capture headers
  header_t ctrl_fields;

  always_comb begin
    ctrl_fields = '0;
    ctrl_fields.ftype = ctrl_type;
    ctrl_fields.goback = ctrl_goback;
    ctrl_fields.seq = ctrl_seq;
    ctrl_fields.field2 = ctrl_field2;
    ctrl_fields.field3 = ctrl_field3;
  end

  always_ff @(posedge clk) begin
    if (host_start) flit_seq <= tx_seq;
    if (ctrl_go) ctrl_header <= ctrl_fields;
  end

  assign w_tx_ready = ready_q;
  assign tx_new_flit = new_flit_q;

  // load the input register
  always_ff @(posedge clk) begin
    if (rst) s1_valid <= 1'b0;
    else s1_valid <= entry_valid;
  end

  always_ff @(posedge clk) begin
    s1_ctrl <= !host_beat;
    s1_beat <= entry_beat;
  end

  // Load the data in every cycle. A clock gate here would take its enable
  // straight from w_tx_valid, and the gate's early clock leaves that path
  // short of the west input budget. The payload selects mask idle beats.
  always_ff @(posedge clk) begin
    s1_data <= w_tx_data;
  end

  // register the data selects
  // Copies of a select sit in separate blocks marked keep, because synthesis
  // would otherwise merge them into one flop that drives every data bit.
  logic [6:0] s1_payload;
  logic       s1_body;
  logic       s1_data_header;
  logic       s1_ctrl_header;

  for (genvar copy = 0; copy < 7; copy++) begin : g_payload
    (* keep *) always_ff @(posedge clk) s1_payload[copy] <= host_beat;
  end

  for (genvar copy = 0; copy < 8; copy++) begin : g_last
    (* keep *) always_ff @(posedge clk) stamp_last[copy] <= entry_last;
  end

  always_ff @(posedge clk) begin
    s1_body <= host_beat && !entry_last;
    s1_data_header <= host_beat && entry_last;
    s1_ctrl_header <= !host_beat && entry_last;
  end

  // stamp the link header into beat 7
  header_t data_header;

  always_comb begin
    data_header = '0;
    data_header.ftype = FT_DATA;
    data_header.seq = flit_seq;
  end

  always_comb begin
    for (int i = 0; i < HDR_LSB; i++) stamp_data[i] = s1_data[i] && s1_payload[i / 32];
    for (int i = HDR_LSB + 48; i < 256; i++) stamp_data[i] = s1_data[i] && s1_payload[(i - 48) / 32];
    stamp_data[HDR_LSB +: 48] = (s1_data[HDR_LSB +: 48] & {48{s1_body}})
                              | (data_header & {48{s1_data_header}})
                              | (ctrl_header & {48{s1_ctrl_header}});
  end

  assign stamp_valid = s1_valid;
  assign stamp_beat = s1_beat;
  assign stamp_data_flit = !s1_ctrl;
  assign stamp_seq = flit_seq;

endmodule
