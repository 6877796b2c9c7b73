module tso_slice
  import tso_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  input  logic [DATA_W-1:0]           in_data,
  input  logic [KEEP_W-1:0]           in_keep,
  input  logic                        in_last,
  input  logic [SLICE_USER_W-1:0]     in_user,
  output logic [CREDIT_ENTRIES_W-1:0] in_credit_entries,
  output logic [CREDIT_STRIPES_W-1:0] in_credit_stripes,
  output logic                        in_expect_valid,
  output logic [SEND_W-1:0]           in_expect_send,
  output logic [INDEX_W-1:0]          in_expect_index,

  input  logic                        send_valid,
  output logic                        send_ready,
  input  logic [SEND_W-1:0]           send_id,
  input  logic [CONN_W-1:0]           send_conn,
  input  logic [COUNT_W-1:0]          send_count,
  input  logic                        send_seq_load,
  input  logic [SEQ_W-1:0]            send_seq,
  output logic                        done_valid,
  input  logic                        done_taken,

  output logic                        mac_tvalid,
  input  logic                        mac_tready,
  output logic [DATA_W-1:0]           mac_tdata,
  output logic [KEEP_W-1:0]           mac_tkeep,
  output logic                        mac_tlast,

  input  logic                        cfg_valid,
  output logic                        cfg_ready,
  input  logic                        cfg_write,
  input  logic [CONN_W-1:0]           cfg_conn,
  input  logic [STATE_W-1:0]          cfg_wdata,
  output logic                        cfg_rvalid,
  output logic [STATE_W-1:0]          cfg_rdata,
  output logic [EVENT_W-1:0]          cfg_event,

  // scan is inserted after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SLICE_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]     scan_out
);

  logic                rel_valid;
  logic [DATA_W-1:0]   rel_data;
  logic [KEEP_W-1:0]   rel_keep;
  logic                rel_last;
  logic                rel_head;
  logic [3:0]          rel_beat;
  logic [CONN_W-1:0]   rel_conn;
  logic [LEN_W-1:0]    rel_payload_len;
  logic [OFFSET_W-1:0] rel_ip_offset;
  logic [OFFSET_W-1:0] rel_tcp_offset;
  logic [SUM_W-1:0]    rel_ip_sum;
  logic [SUM_W-1:0]    rel_tcp_sum;
  logic                rel_seq_load;
  logic [SEQ_W-1:0]    rel_seq;
  logic                rel_send_last;
  logic                look_head;
  logic [CONN_W-1:0]   look_conn;
  logic                slot_request;
  logic                egress_credit;

  tso_reorder u_reorder (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_keep           (in_keep),
    .in_last           (in_last),
    .in_user           (in_user),
    .in_credit_entries (in_credit_entries),
    .in_credit_stripes (in_credit_stripes),
    .in_expect_valid   (in_expect_valid),
    .in_expect_send    (in_expect_send),
    .in_expect_index   (in_expect_index),
    .send_valid        (send_valid),
    .send_ready        (send_ready),
    .send_id           (send_id),
    .send_conn         (send_conn),
    .send_count        (send_count),
    .send_seq_load     (send_seq_load),
    .send_seq          (send_seq),
    .done_taken        (done_taken),
    .cfg_event         (cfg_event),
    .rel_valid         (rel_valid),
    .rel_data          (rel_data),
    .rel_keep          (rel_keep),
    .rel_last          (rel_last),
    .rel_head          (rel_head),
    .rel_beat          (rel_beat),
    .rel_conn          (rel_conn),
    .rel_payload_len   (rel_payload_len),
    .rel_ip_offset     (rel_ip_offset),
    .rel_tcp_offset    (rel_tcp_offset),
    .rel_ip_sum        (rel_ip_sum),
    .rel_tcp_sum       (rel_tcp_sum),
    .rel_seq_load      (rel_seq_load),
    .rel_seq           (rel_seq),
    .rel_send_last     (rel_send_last),
    .look_head         (look_head),
    .look_conn         (look_conn),
    .slot_request      (slot_request),
    .egress_credit     (egress_credit)
  );

  tso_stamp_pipe u_stamp_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .rel_valid       (rel_valid),
    .rel_data        (rel_data),
    .rel_keep        (rel_keep),
    .rel_last        (rel_last),
    .rel_head        (rel_head),
    .rel_beat        (rel_beat),
    .rel_conn        (rel_conn),
    .rel_payload_len (rel_payload_len),
    .rel_ip_offset   (rel_ip_offset),
    .rel_tcp_offset  (rel_tcp_offset),
    .rel_ip_sum      (rel_ip_sum),
    .rel_tcp_sum     (rel_tcp_sum),
    .rel_seq_load    (rel_seq_load),
    .rel_seq         (rel_seq),
    .rel_send_last   (rel_send_last),
    .look_head       (look_head),
    .look_conn       (look_conn),
    .slot_request    (slot_request),
    .egress_credit   (egress_credit),
    .mac_tvalid      (mac_tvalid),
    .mac_tready      (mac_tready),
    .mac_tdata       (mac_tdata),
    .mac_tkeep       (mac_tkeep),
    .mac_tlast       (mac_tlast),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_write       (cfg_write),
    .cfg_conn        (cfg_conn),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .done_valid      (done_valid)
  );

  assign scan_out = '0;

endmodule
