module tso_stamp_pipe
  import tso_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rel_valid,
  input  logic [DATA_W-1:0]   rel_data,
  input  logic [KEEP_W-1:0]   rel_keep,
  input  logic                rel_last,
  input  logic                rel_head,
  input  logic [3:0]          rel_beat,
  input  logic [CONN_W-1:0]   rel_conn,
  input  logic [LEN_W-1:0]    rel_payload_len,
  input  logic [OFFSET_W-1:0] rel_ip_offset,
  input  logic [OFFSET_W-1:0] rel_tcp_offset,
  input  logic [SUM_W-1:0]    rel_ip_sum,
  input  logic [SUM_W-1:0]    rel_tcp_sum,
  input  logic                rel_seq_load,
  input  logic [SEQ_W-1:0]    rel_seq,
  input  logic                rel_send_last,
  input  logic                look_head,
  input  logic [CONN_W-1:0]   look_conn,
  output logic                slot_request,
  output logic                egress_credit,
  output logic                mac_tvalid,
  input  logic                mac_tready,
  output logic [DATA_W-1:0]   mac_tdata,
  output logic [KEEP_W-1:0]   mac_tkeep,
  output logic                mac_tlast,
  input  logic                cfg_valid,
  output logic                cfg_ready,
  input  logic                cfg_write,
  input  logic [CONN_W-1:0]   cfg_conn,
  input  logic [STATE_W-1:0]  cfg_wdata,
  output logic                cfg_rvalid,
  output logic [STATE_W-1:0]  cfg_rdata,
  output logic                done_valid
);

  localparam int ID_W = STATE_SEED_LSB - STATE_IPID_LSB;
  localparam int SEED_W = STATE_W - STATE_SEED_LSB;

  logic                    head;
  logic                    take;
  logic                    slot;
  logic                    access_write;
  logic [CONN_W-1:0]       access_conn;
  logic [STATE_W-1:0]      access_data;
  logic                    read_enable;
  logic [CONN_W-1:0]       read_conn;
  logic [1:0]              read_bank;
  logic [STATE_W-1:0]      read_data;
  logic                    write_enable;
  logic [CONN_W-1:0]       write_conn;
  logic [STATE_W-1:0]      write_data;
  logic [STATE_W-1:0]      state;

  logic [SUM_W-1:0]        tcp_partial_sum;
  logic [SUM_W-1:0]        tcp_partial_carry;
  logic [KEEP_INDEX_W-1:0] last_byte;

  logic                    stamp_valid;
  logic [DATA_W-1:0]       stamp_data;
  logic [KEEP_INDEX_W-1:0] stamp_last_byte;
  logic                    stamp_last;
  logic                    stamp_done;
  logic [3:0]              stamp_beat;
  logic [7:0]              stamp_id_position;
  logic [7:0]              stamp_ip_checksum_position;
  logic [7:0]              stamp_seq_high_position;
  logic [7:0]              stamp_seq_low_position;
  logic [7:0]              stamp_tcp_checksum_position;
  logic [SUM_W-1:0]        stamp_ip_sum;
  logic [SEQ_W-1:0]        stamp_seq;
  logic [ID_W-1:0]         stamp_id;
  logic [SUM_W-1:0]        stamp_tcp_partial_sum;
  logic [SUM_W-1:0]        stamp_tcp_partial_carry;
  logic [SUM_W-1:0]        ip_checksum;
  logic [SUM_W-1:0]        tcp_checksum;
  logic [DATA_W-1:0]       stamped_data;

  assign head = rel_valid && rel_head;

  // register access
  tso_state_access u_access (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .cfg_write    (cfg_write),
    .cfg_conn     (cfg_conn),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .look_head    (look_head),
    .slot_request (slot_request),
    .take         (take),
    .slot         (slot),
    .access_write (access_write),
    .access_conn  (access_conn),
    .access_data  (access_data),
    .slot_state   (state)
  );

  // state read, one cycle ahead of its head or slot
  assign read_enable = look_head || (take && !access_write);
  assign read_conn = look_head ? look_conn : access_conn;

  tso_connection_state u_state (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_conn    (read_conn),
    .read_bank    (read_bank),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_conn   (write_conn),
    .write_data   (write_data)
  );

  // carry stage
  tso_carry u_carry (
    .clk          (clk),
    .rst_n        (rst_n),
    .next_conn    (read_conn),
    .head         (head),
    .head_conn    (rel_conn),
    .payload_len  (rel_payload_len),
    .seq_load     (rel_seq_load),
    .seq_start    (rel_seq),
    .slot         (slot),
    .access_write (access_write),
    .access_conn  (access_conn),
    .access_data  (access_data),
    .read_bank    (read_bank),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_conn   (write_conn),
    .write_data   (write_data),
    .state        (state)
  );

  // tcp sum reduced to two words beside the carry
  tso_checksum_compress u_compress (
    .tcp_sum       (rel_tcp_sum),
    .seed          (state[STATE_SEED_LSB +: SEED_W]),
    .seq           (state[STATE_SEQ_LSB +: SEQ_W]),
    .partial_sum   (tcp_partial_sum),
    .partial_carry (tcp_partial_carry)
  );

  // tkeep is contiguous from byte 0, so the pipeline and the queue keep the index of the last valid byte
  always_comb begin
    last_byte = '0;
    for (int byte_index = 1; byte_index < KEEP_W; byte_index++) begin
      if (rel_keep[byte_index]) begin
        last_byte = KEEP_INDEX_W'(byte_index);
      end
    end
  end

  // stamp stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_valid <= 1'b0;
    end else begin
      stamp_valid <= rel_valid;
    end
  end

  // fields of every beat
  // positions count 16-bit words from byte 0, so their upper four bits give the beat
  always_ff @(posedge clk) begin
    stamp_data <= rel_data;
    stamp_last_byte <= last_byte;
    stamp_last <= rel_last;
    stamp_done <= rel_last && rel_send_last;
    stamp_beat <= rel_beat;
    stamp_id_position <= {1'b0, rel_ip_offset} + 8'd2;
    stamp_ip_checksum_position <= {1'b0, rel_ip_offset} + 8'd5;
    stamp_seq_high_position <= {1'b0, rel_tcp_offset} + 8'd2;
    stamp_seq_low_position <= {1'b0, rel_tcp_offset} + 8'd3;
    stamp_tcp_checksum_position <= {1'b0, rel_tcp_offset} + 8'd8;
    stamp_ip_sum <= rel_ip_sum;
  end

  // held for every beat of the segment
  always_ff @(posedge clk) begin
    if (head) begin
      stamp_seq <= state[STATE_SEQ_LSB +: SEQ_W];
      stamp_id <= state[STATE_IPID_LSB +: ID_W];
      stamp_tcp_partial_sum <= tcp_partial_sum;
      stamp_tcp_partial_carry <= tcp_partial_carry;
    end
  end

  // stamp stage
  tso_checksum u_checksum (
    .ip_sum            (stamp_ip_sum),
    .ip_id             (stamp_id),
    .tcp_partial_sum   (stamp_tcp_partial_sum),
    .tcp_partial_carry (stamp_tcp_partial_carry),
    .ip_checksum       (ip_checksum),
    .tcp_checksum      (tcp_checksum)
  );

  tso_field_stamp u_stamp (
    .data_in               (stamp_data),
    .beat                  (stamp_beat),
    .id_position           (stamp_id_position),
    .ip_checksum_position  (stamp_ip_checksum_position),
    .seq_high_position     (stamp_seq_high_position),
    .seq_low_position      (stamp_seq_low_position),
    .tcp_checksum_position (stamp_tcp_checksum_position),
    .ip_id                 (stamp_id),
    .ip_checksum           (ip_checksum),
    .seq                   (stamp_seq),
    .tcp_checksum          (tcp_checksum),
    .data_out              (stamped_data)
  );

  tso_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (stamp_valid),
    .in_data       (stamped_data),
    .in_last_byte  (stamp_last_byte),
    .in_last       (stamp_last),
    .in_done       (stamp_done),
    .mac_tvalid    (mac_tvalid),
    .mac_tready    (mac_tready),
    .mac_tdata     (mac_tdata),
    .mac_tkeep     (mac_tkeep),
    .mac_tlast     (mac_tlast),
    .egress_credit (egress_credit),
    .done_valid    (done_valid)
  );

endmodule
