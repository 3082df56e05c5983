// Forth-FEC top level

module forth_fec #(
  parameter int REORDER_DEPTH = 128
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         w_tx_valid,
  output logic         w_tx_ready,
  input  logic         w_tx_sof,
  input  logic [255:0] w_tx_data,
  output logic         w_crd_valid,
  output logic [7:0]   w_crd_flits,
  output logic         w_link_up,
  output logic         w_rx_valid,
  output logic         w_rx_sof,
  output logic         w_rx_eof,
  output logic         w_rx_bad,
  output logic [255:0] w_rx_data,

  output logic         e_tx_valid,
  output logic         e_tx_sof,
  output logic [255:0] e_tx_data,
  input  logic         e_rx_valid,
  input  logic         e_rx_sof,
  input  logic [255:0] e_rx_data,

  input  logic         r_in_valid,
  input  logic [15:0]  r_in_data,
  output logic         r_out_valid,
  output logic [15:0]  r_out_data,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_sync;
  logic ring_rst_sync;
  logic core_rst_ring_sync;
  logic ring_rst_core_sync;

  reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst(core_rst_sync)
  );

  reset_sync u_ring_rst_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst(ring_rst_sync)
  );

  reset_sync u_core_rst_ring_sync (
    .clk(ring_clk),
    .rst_n_in(core_rst_n),
    .rst(core_rst_ring_sync)
  );

  reset_sync u_ring_rst_core_sync (
    .clk(core_clk),
    .rst_n_in(ring_rst_n),
    .rst(ring_rst_core_sync)
  );

  // reset fan-out, one register per unit
  logic rst_tx;
  logic rst_rx;
  logic rst_reorder;
  logic rst_window;
  logic rst_regs;
  logic ring_rst_regs;
  logic rst_ring;
  logic core_rst_ring;

  always_ff @(posedge core_clk) begin
    rst_tx <= core_rst_sync;
    rst_rx <= core_rst_sync;
    rst_reorder <= core_rst_sync;
    rst_window <= core_rst_sync;
    rst_regs <= core_rst_sync;
    ring_rst_regs <= ring_rst_core_sync;
  end

  always_ff @(posedge ring_clk) begin
    rst_ring <= ring_rst_sync;
    core_rst_ring <= core_rst_ring_sync;
  end

  // window to transmit units
  logic        ctrl_valid;
  logic [3:0]  ctrl_type;
  logic        ctrl_goback;
  logic [9:0]  ctrl_seq;
  logic [9:0]  ctrl_field2;
  logic [7:0]  ctrl_field3;
  logic        ctrl_taken;
  logic        retry_valid;
  logic [9:0]  retry_seq;
  logic        retry_taken;
  logic        retry_pending;
  logic        tx_allow;
  logic [9:0]  tx_seq;
  logic        tx_new_flit;
  logic        replay_done;
  logic [9:0]  replay_done_seq;

  // receive units to window
  logic        rx_ctrl_valid;
  logic [3:0]  rx_ctrl_type;
  logic        rx_ctrl_goback;
  logic [9:0]  rx_ctrl_seq;
  logic [9:0]  rx_ctrl_field2;
  logic [7:0]  rx_ctrl_field3;
  logic [9:0]  rx_expected;
  logic [9:0]  rx_head;
  logic        rx_deliver;
  logic        rx_dup;
  logic        rx_nak_valid;
  logic [9:0]  rx_nak_seq;
  logic [7:0]  rx_nak_count;
  logic        rx_nak_goback;
  logic        rx_link_up;
  logic        rx_rebase;
  logic [9:0]  rx_rebase_seq;

  // counters, status and thresholds
  logic [1:0]  ev_corrected;
  logic        ev_uncorrectable;
  logic        ev_crc_fail;
  logic        ev_nak_sent;
  logic        ev_nak_received;
  logic        ev_retried;
  logic        ev_goback;
  logic        ev_link_init;
  logic        st_link_up;
  logic        st_requesting;
  logic        st_answering;
  logic [7:0]  st_far_depth;
  logic [5:0]  cfg_ack_coalesce;
  logic [11:0] cfg_ack_timer;
  logic [15:0] cfg_replay_timer;
  logic [11:0] cfg_init_interval;

  // transmit pipeline
  logic         stamp_valid;
  logic [2:0]   stamp_beat;
  logic         stamp_data_flit;
  logic [9:0]   stamp_seq;
  logic [255:0] stamp_data;
  logic [7:0]   stamp_last;
  logic         crc_valid;
  logic [2:0]   crc_beat;
  logic         crc_data_flit;
  logic [9:0]   crc_seq;
  logic [255:0] crc_data;
  logic         crc_last;
  logic         ecc_valid;
  logic [2:0]   ecc_beat;
  logic         ecc_data_flit;
  logic [9:0]   ecc_seq;
  logic [255:0] ecc_data;
  logic         replay_valid;
  logic         replay_sof;
  logic [255:0] replay_data;

  tx_stamp u_tx_stamp (
    .clk(core_clk),
    .rst(rst_tx),
    .w_tx_valid(w_tx_valid),
    .w_tx_ready(w_tx_ready),
    .w_tx_sof(w_tx_sof),
    .w_tx_data(w_tx_data),
    .ctrl_valid(ctrl_valid),
    .ctrl_type(ctrl_type),
    .ctrl_goback(ctrl_goback),
    .ctrl_seq(ctrl_seq),
    .ctrl_field2(ctrl_field2),
    .ctrl_field3(ctrl_field3),
    .ctrl_taken(ctrl_taken),
    .retry_valid(retry_valid),
    .retry_pending(retry_pending),
    .retry_taken(retry_taken),
    .tx_allow(tx_allow),
    .tx_seq(tx_seq),
    .tx_new_flit(tx_new_flit),
    .stamp_valid(stamp_valid),
    .stamp_beat(stamp_beat),
    .stamp_data_flit(stamp_data_flit),
    .stamp_seq(stamp_seq),
    .stamp_data(stamp_data),
    .stamp_last(stamp_last)
  );

  tx_crc u_tx_crc (
    .clk(core_clk),
    .rst(rst_tx),
    .scan_en(scan_en),
    .in_valid(stamp_valid),
    .in_beat(stamp_beat),
    .in_data_flit(stamp_data_flit),
    .in_seq(stamp_seq),
    .in_data(stamp_data),
    .in_last(stamp_last),
    .out_valid(crc_valid),
    .out_beat(crc_beat),
    .out_data_flit(crc_data_flit),
    .out_seq(crc_seq),
    .out_data(crc_data),
    .out_last(crc_last)
  );

  tx_ecc u_tx_ecc (
    .clk(core_clk),
    .rst(rst_tx),
    .scan_en(scan_en),
    .in_valid(crc_valid),
    .in_beat(crc_beat),
    .in_data_flit(crc_data_flit),
    .in_seq(crc_seq),
    .in_data(crc_data),
    .in_last(crc_last),
    .out_valid(ecc_valid),
    .out_beat(ecc_beat),
    .out_data_flit(ecc_data_flit),
    .out_seq(ecc_seq),
    .out_data(ecc_data)
  );

  replay u_replay (
    .clk(core_clk),
    .rst(rst_tx),
    .scan_en(scan_en),
    .wr_valid(ecc_valid),
    .wr_beat(ecc_beat),
    .wr_data_flit(ecc_data_flit),
    .wr_seq(ecc_seq),
    .wr_data(ecc_data),
    .retry_taken(retry_taken),
    .retry_seq(retry_seq),
    .replay_valid(replay_valid),
    .replay_sof(replay_sof),
    .replay_data(replay_data),
    .replay_done(replay_done),
    .replay_done_seq(replay_done_seq)
  );

  tx_merge u_tx_merge (
    .clk(core_clk),
    .rst(rst_tx),
    .scan_en(scan_en),
    .pipe_valid(ecc_valid),
    .pipe_beat(ecc_beat),
    .pipe_data(ecc_data),
    .replay_valid(replay_valid),
    .replay_sof(replay_sof),
    .replay_data(replay_data),
    .e_tx_valid(e_tx_valid),
    .e_tx_sof(e_tx_sof),
    .e_tx_data(e_tx_data)
  );

  // receive pipeline
  logic            in_valid;
  logic [2:0]      in_beat;
  logic [255:0]    in_data;
  logic            syn_valid;
  logic [2:0][7:0] syn_s0;
  logic [2:0][7:0] syn_s1;
  logic [47:0]     syn_header;
  logic            dly_valid;
  logic [2:0]      dly_beat;
  logic [255:0]    dly_data;
  logic            loc_valid;
  logic [2:0]      loc_hit;
  logic [2:0][7:0] loc_pos;
  logic [2:0][7:0] loc_value;
  logic            loc_uncorrectable;
  logic [1:0]      loc_count;
  logic [47:0]     loc_header;
  logic            fix_valid;
  logic [2:0]      fix_beat;
  logic [255:0]    fix_data;
  logic            hdr_store;
  logic [9:0]      hdr_seq;
  logic            chk_valid;
  logic [2:0]      chk_beat;
  logic            chk_pass;
  logic [255:0]    chk_data;
  logic            rx_stored;

  rx_syndrome u_rx_syndrome (
    .clk(core_clk),
    .rst(rst_rx),
    .scan_en(scan_en),
    .e_rx_valid(e_rx_valid),
    .e_rx_sof(e_rx_sof),
    .e_rx_data(e_rx_data),
    .in_valid(in_valid),
    .in_beat(in_beat),
    .in_data(in_data),
    .syn_valid(syn_valid),
    .syn_s0(syn_s0),
    .syn_s1(syn_s1),
    .syn_header(syn_header)
  );

  rx_delay u_rx_delay (
    .clk(core_clk),
    .rst(rst_rx),
    .in_valid(in_valid),
    .in_beat(in_beat),
    .in_data(in_data),
    .dly_valid(dly_valid),
    .dly_beat(dly_beat),
    .dly_data(dly_data)
  );

  rx_locate u_rx_locate (
    .clk(core_clk),
    .rst(rst_rx),
    .syn_valid(syn_valid),
    .syn_s0(syn_s0),
    .syn_s1(syn_s1),
    .syn_header(syn_header),
    .loc_valid(loc_valid),
    .loc_hit(loc_hit),
    .loc_pos(loc_pos),
    .loc_value(loc_value),
    .loc_uncorrectable(loc_uncorrectable),
    .loc_count(loc_count),
    .loc_header(loc_header)
  );

  rx_correct u_rx_correct (
    .clk(core_clk),
    .rst(rst_rx),
    .scan_en(scan_en),
    .loc_valid(loc_valid),
    .loc_hit(loc_hit),
    .loc_pos(loc_pos),
    .loc_value(loc_value),
    .dly_valid(dly_valid),
    .dly_beat(dly_beat),
    .dly_data(dly_data),
    .fix_valid(fix_valid),
    .fix_beat(fix_beat),
    .fix_data(fix_data)
  );

  rx_check #(
    .REORDER_DEPTH(REORDER_DEPTH)
  ) u_rx_check (
    .clk(core_clk),
    .rst(rst_rx),
    .scan_en(scan_en),
    .loc_valid(loc_valid),
    .loc_uncorrectable(loc_uncorrectable),
    .loc_count(loc_count),
    .loc_header(loc_header),
    .fix_valid(fix_valid),
    .fix_beat(fix_beat),
    .fix_data(fix_data),
    .rx_expected(rx_expected),
    .rx_head(rx_head),
    .rx_link_up(rx_link_up),
    .rx_rebase(rx_rebase),
    .rx_rebase_seq(rx_rebase_seq),
    .rx_stored(rx_stored),
    .hdr_store(hdr_store),
    .hdr_seq(hdr_seq),
    .chk_valid(chk_valid),
    .chk_beat(chk_beat),
    .chk_pass(chk_pass),
    .chk_data(chk_data),
    .rx_ctrl_valid(rx_ctrl_valid),
    .rx_ctrl_type(rx_ctrl_type),
    .rx_ctrl_goback(rx_ctrl_goback),
    .rx_ctrl_seq(rx_ctrl_seq),
    .rx_ctrl_field2(rx_ctrl_field2),
    .rx_ctrl_field3(rx_ctrl_field3),
    .rx_dup(rx_dup),
    .rx_nak_valid(rx_nak_valid),
    .rx_nak_seq(rx_nak_seq),
    .rx_nak_count(rx_nak_count),
    .rx_nak_goback(rx_nak_goback),
    .ev_corrected(ev_corrected),
    .ev_uncorrectable(ev_uncorrectable),
    .ev_crc_fail(ev_crc_fail)
  );

  reorder #(
    .REORDER_DEPTH(REORDER_DEPTH)
  ) u_reorder (
    .clk(core_clk),
    .rst(rst_reorder),
    .scan_en(scan_en),
    .hdr_store(hdr_store),
    .hdr_seq(hdr_seq),
    .chk_valid(chk_valid),
    .chk_beat(chk_beat),
    .chk_pass(chk_pass),
    .chk_data(chk_data),
    .rx_rebase(rx_rebase),
    .rx_rebase_seq(rx_rebase_seq),
    .rx_expected(rx_expected),
    .rx_head(rx_head),
    .rx_deliver(rx_deliver),
    .rx_stored(rx_stored),
    .w_rx_valid(w_rx_valid),
    .w_rx_sof(w_rx_sof),
    .w_rx_eof(w_rx_eof),
    .w_rx_bad(w_rx_bad),
    .w_rx_data(w_rx_data)
  );

  // link protocol
  window #(
    .REORDER_DEPTH(REORDER_DEPTH)
  ) u_window (
    .clk(core_clk),
    .rst(rst_window),
    .rx_ctrl_valid(rx_ctrl_valid),
    .rx_ctrl_type(rx_ctrl_type),
    .rx_ctrl_goback(rx_ctrl_goback),
    .rx_ctrl_seq(rx_ctrl_seq),
    .rx_ctrl_field2(rx_ctrl_field2),
    .rx_ctrl_field3(rx_ctrl_field3),
    .rx_expected(rx_expected),
    .rx_deliver(rx_deliver),
    .rx_dup(rx_dup),
    .rx_nak_valid(rx_nak_valid),
    .rx_nak_seq(rx_nak_seq),
    .rx_nak_count(rx_nak_count),
    .rx_nak_goback(rx_nak_goback),
    .rx_link_up(rx_link_up),
    .rx_rebase(rx_rebase),
    .rx_rebase_seq(rx_rebase_seq),
    .ctrl_valid(ctrl_valid),
    .ctrl_type(ctrl_type),
    .ctrl_goback(ctrl_goback),
    .ctrl_seq(ctrl_seq),
    .ctrl_field2(ctrl_field2),
    .ctrl_field3(ctrl_field3),
    .ctrl_taken(ctrl_taken),
    .retry_valid(retry_valid),
    .retry_seq(retry_seq),
    .retry_taken(retry_taken),
    .retry_pending(retry_pending),
    .tx_allow(tx_allow),
    .tx_seq(tx_seq),
    .tx_new_flit(tx_new_flit),
    .replay_done(replay_done),
    .replay_done_seq(replay_done_seq),
    .w_crd_valid(w_crd_valid),
    .w_crd_flits(w_crd_flits),
    .w_link_up(w_link_up),
    .cfg_ack_coalesce(cfg_ack_coalesce),
    .cfg_ack_timer(cfg_ack_timer),
    .cfg_replay_timer(cfg_replay_timer),
    .cfg_init_interval(cfg_init_interval),
    .ev_nak_sent(ev_nak_sent),
    .ev_nak_received(ev_nak_received),
    .ev_retried(ev_retried),
    .ev_goback(ev_goback),
    .ev_link_init(ev_link_init),
    .st_link_up(st_link_up),
    .st_requesting(st_requesting),
    .st_answering(st_answering),
    .st_far_depth(st_far_depth)
  );

  // registers and ring
  logic        access_req;
  logic        access_write;
  logic [5:0]  access_index;
  logic [15:0] access_wdata;
  logic        access_ack;
  logic [15:0] access_rdata;

  regs u_regs (
    .clk(core_clk),
    .rst(rst_regs),
    .ring_rst_core(ring_rst_regs),
    .scan_en(scan_en),
    .access_req(access_req),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .ev_corrected(ev_corrected),
    .ev_uncorrectable(ev_uncorrectable),
    .ev_crc_fail(ev_crc_fail),
    .ev_nak_sent(ev_nak_sent),
    .ev_nak_received(ev_nak_received),
    .ev_retried(ev_retried),
    .ev_goback(ev_goback),
    .ev_link_init(ev_link_init),
    .st_link_up(st_link_up),
    .st_requesting(st_requesting),
    .st_answering(st_answering),
    .st_far_depth(st_far_depth),
    .cfg_ack_coalesce(cfg_ack_coalesce),
    .cfg_ack_timer(cfg_ack_timer),
    .cfg_replay_timer(cfg_replay_timer),
    .cfg_init_interval(cfg_init_interval)
  );

  ring_node u_ring_node (
    .clk(ring_clk),
    .rst(rst_ring),
    .core_rst_ring(core_rst_ring),
    .scan_en(scan_en),
    .r_in_valid(r_in_valid),
    .r_in_data(r_in_data),
    .r_out_valid(r_out_valid),
    .r_out_data(r_out_data),
    .access_req(access_req),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata)
  );

endmodule
