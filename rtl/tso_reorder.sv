module tso_reorder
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
  input  logic                        done_taken,

  output logic [EVENT_W-1:0]          cfg_event,

  output logic                        rel_valid,
  output logic [DATA_W-1:0]           rel_data,
  output logic [KEEP_W-1:0]           rel_keep,
  output logic                        rel_last,
  output logic                        rel_head,
  output logic [3:0]                  rel_beat,
  output logic [CONN_W-1:0]           rel_conn,
  output logic [LEN_W-1:0]            rel_payload_len,
  output logic [OFFSET_W-1:0]         rel_ip_offset,
  output logic [OFFSET_W-1:0]         rel_tcp_offset,
  output logic [SUM_W-1:0]            rel_ip_sum,
  output logic [SUM_W-1:0]            rel_tcp_sum,
  output logic                        rel_seq_load,
  output logic [SEQ_W-1:0]            rel_seq,
  output logic                        rel_send_last,
  output logic                        look_head,
  output logic [CONN_W-1:0]           look_conn,
  input  logic                        slot_request,
  input  logic                        egress_credit
);

  // send state
  logic                       release_segment;
  logic                       advance;
  logic                       current_valid;
  logic [SEND_W-1:0]          current_send;
  logic [COUNT_W-1:0]         current_count;
  logic [INDEX_W-1:0]         expected_index;
  logic                       prefetch_valid;
  logic [SEND_W-1:0]          prefetch_send;
  logic [COUNT_W-1:0]         prefetch_count;
  logic                       successor_valid;
  logic [SEND_W-1:0]          successor_send;
  logic [INDEX_W-1:0]         successor_index;
  logic [CONN_W-1:0]          release_conn;
  logic                       release_seq_load;
  logic [SEQ_W-1:0]           release_seq;
  logic                       release_send_last;

  // ingress to tracker and allocator
  logic [SEND_W-1:0]          head_send;
  logic [INDEX_W-1:0]         head_index;
  logic                       head_retired;
  logic                       duplicate;
  logic [TRACKER_ID_W-1:0]    free_entry;
  logic                       fill;
  logic                       insert;
  logic [STAMP_FIELDS_W-1:0]  fill_fields;
  logic [BEAT_NUMBER_W-1:0]   fill_number;
  logic [STRIPE_W-1:0]        fill_stripe;
  logic [STRIPE_NEED_W-1:0]   fill_credit;
  logic [TRACKER_ID_W-1:0]    update_entry;
  logic                       bound_write;
  logic [BEAT_INDEX_W-1:0]    bound_index;
  logic                       keep_write;
  logic [KEEP_INDEX_W-1:0]    last_byte;
  logic [STRIPE_W-1:0]        last_stripe;
  logic [STRIPE_W-1:0]        next_stripe;
  logic                       take;
  logic                       link_write;
  logic [STRIPE_W-1:0]        link_from;
  logic [STRIPE_W-1:0]        link_to;
  logic                       head;
  logic                       drop;
  logic [STRIPE_NEED_W-1:0]   drop_credit;
  logic                       scrub;
  logic                       reader_active;
  logic [STRIPE_NEED_W-1:0]   scrub_credit;
  logic [STRIPE_W-1:0]        scrub_first;
  logic [STRIPE_W-1:0]        scrub_last;

  // write stream
  logic                       beat_valid;
  logic [DATA_W-1:0]          beat_data;
  logic [BEAT_NUMBER_W-1:0]   beat_number;
  logic [STRIPE_W-1:0]        beat_stripe;
  logic [TRACKER_ID_W-1:0]    beat_entry;
  logic                       beat_head;
  logic                       beat_end;
  logic                       stage_valid;
  logic                       stage_written;
  logic                       hold_valid;
  logic                       hold_written;
  logic                       hold_blocked;
  logic [BEAT_NUMBER_W-1:0]   hold_number;
  logic                       written_valid;
  logic [TRACKER_ID_W-1:0]    written_entry;
  logic                       written_head;
  logic                       written_end;

  // read stream
  logic [TRACKER_ENTRIES-1:0] match;
  logic [BEAT_NUMBER_W-1:0]   start_number;
  logic [STRIPE_W-1:0]        start_stripe;
  logic [BEAT_INDEX_W-1:0]    start_last_index;
  logic                       start_ready;
  logic [TRACKER_ENTRIES-1:0] read_select;
  logic [BEAT_INDEX_W-1:0]    read_last_index;
  logic                       read_complete;
  logic [STRIPE_W-1:0]        follow_from;
  logic [STRIPE_W-1:0]        follow_to;
  logic                       chain_free;
  logic [STRIPE_W-1:0]        chain_first;
  logic [STRIPE_W-1:0]        chain_last;
  logic                       read_valid;
  logic [BANK_W-1:0]          read_bank;
  logic [STRIPE_W-1:0]        read_stripe;
  logic [TRACKER_ID_W-1:0]    out_entry;
  logic [STAMP_FIELDS_W-1:0]  out_fields;
  logic [KEEP_INDEX_W-1:0]    out_last_byte;
  logic [STRIPE_NEED_W-1:0]   out_credit;
  logic                       retire;
  logic [STRIPE_NEED_W-1:0]   retire_credit;

  tso_send_slots u_send_slots (
    .clk               (clk),
    .rst_n             (rst_n),
    .send_valid        (send_valid),
    .send_ready        (send_ready),
    .send_id           (send_id),
    .send_conn         (send_conn),
    .send_count        (send_count),
    .send_seq_load     (send_seq_load),
    .send_seq          (send_seq),
    .in_expect_valid   (in_expect_valid),
    .in_expect_send    (in_expect_send),
    .in_expect_index   (in_expect_index),
    .done_taken        (done_taken),
    .head_send         (head_send),
    .head_retired      (head_retired),
    .release_segment   (release_segment),
    .advance           (advance),
    .current_valid     (current_valid),
    .current_send      (current_send),
    .current_count     (current_count),
    .expected_index    (expected_index),
    .prefetch_valid    (prefetch_valid),
    .prefetch_send     (prefetch_send),
    .prefetch_count    (prefetch_count),
    .successor_valid   (successor_valid),
    .successor_send    (successor_send),
    .successor_index   (successor_index),
    .release_conn      (release_conn),
    .release_seq_load  (release_seq_load),
    .release_seq       (release_seq),
    .release_send_last (release_send_last)
  );

  tso_slice_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_keep        (in_keep),
    .in_last        (in_last),
    .in_user        (in_user),
    .current_valid  (current_valid),
    .current_send   (current_send),
    .current_count  (current_count),
    .expected_index (expected_index),
    .prefetch_valid (prefetch_valid),
    .prefetch_send  (prefetch_send),
    .prefetch_count (prefetch_count),
    .head_send      (head_send),
    .head_index     (head_index),
    .head_retired   (head_retired),
    .duplicate      (duplicate),
    .free_entry     (free_entry),
    .fill           (fill),
    .insert         (insert),
    .fill_fields    (fill_fields),
    .fill_number    (fill_number),
    .fill_stripe    (fill_stripe),
    .fill_credit    (fill_credit),
    .update_entry   (update_entry),
    .bound_write    (bound_write),
    .bound_index    (bound_index),
    .keep_write     (keep_write),
    .last_byte      (last_byte),
    .last_stripe    (last_stripe),
    .next_stripe    (next_stripe),
    .take           (take),
    .link_write     (link_write),
    .link_from      (link_from),
    .link_to        (link_to),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_number    (beat_number),
    .beat_stripe    (beat_stripe),
    .beat_entry     (beat_entry),
    .beat_head      (beat_head),
    .beat_end       (beat_end),
    .head           (head),
    .drop           (drop),
    .drop_credit    (drop_credit),
    .scrub          (scrub),
    .cfg_event      (cfg_event)
  );

  tso_tracker u_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_send        (head_send),
    .head_index       (head_index),
    .duplicate        (duplicate),
    .free_entry       (free_entry),
    .fill             (fill),
    .insert           (insert),
    .fill_fields      (fill_fields),
    .fill_number      (fill_number),
    .fill_stripe      (fill_stripe),
    .fill_credit      (fill_credit),
    .update_entry     (update_entry),
    .bound_write      (bound_write),
    .bound_index      (bound_index),
    .keep_write       (keep_write),
    .last_byte        (last_byte),
    .last_stripe      (last_stripe),
    .written_valid    (written_valid),
    .written_entry    (written_entry),
    .written_head     (written_head),
    .written_end      (written_end),
    .expected_valid   (current_valid),
    .expected_send    (current_send),
    .expected_index   (expected_index),
    .successor_valid  (successor_valid),
    .successor_send   (successor_send),
    .successor_index  (successor_index),
    .advance          (advance),
    .release_match    (release_segment),
    .release_last     (release_send_last),
    .head             (head),
    .reader_active    (reader_active),
    .scrub            (scrub),
    .scrub_credit     (scrub_credit),
    .scrub_first      (scrub_first),
    .scrub_last       (scrub_last),
    .match            (match),
    .start_number     (start_number),
    .start_stripe     (start_stripe),
    .start_last_index (start_last_index),
    .start_ready      (start_ready),
    .read_select      (read_select),
    .read_last_index  (read_last_index),
    .read_complete    (read_complete),
    .out_entry        (out_entry),
    .out_fields       (out_fields),
    .out_last_byte    (out_last_byte),
    .out_credit       (out_credit),
    .retire           (retire),
    .retire_entry     (out_entry)
  );

  tso_stripe_allocator u_stripe_allocator (
    .clk           (clk),
    .rst_n         (rst_n),
    .next_stripe   (next_stripe),
    .take          (take),
    .link_write    (link_write),
    .link_from     (link_from),
    .link_to       (link_to),
    .follow_from   (follow_from),
    .follow_to     (follow_to),
    .release_valid (chain_free),
    .release_first (chain_first),
    .release_last  (chain_last),
    .scrub_valid   (scrub),
    .scrub_first   (scrub_first),
    .scrub_last    (scrub_last)
  );

  tso_payload_buffer u_payload_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_number   (beat_number),
    .beat_stripe   (beat_stripe),
    .beat_entry    (beat_entry),
    .beat_head     (beat_head),
    .beat_end      (beat_end),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_stripe   (read_stripe),
    .stage_valid   (stage_valid),
    .stage_written (stage_written),
    .hold_valid    (hold_valid),
    .hold_written  (hold_written),
    .hold_blocked  (hold_blocked),
    .hold_number   (hold_number),
    .written_valid (written_valid),
    .written_entry (written_entry),
    .written_head  (written_head),
    .written_end   (written_end),
    .read_data     (rel_data)
  );

  tso_read_engine u_read_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .match             (match),
    .start_number      (start_number),
    .start_stripe      (start_stripe),
    .start_last_index  (start_last_index),
    .start_ready       (start_ready),
    .release_segment   (release_segment),
    .reader_active     (reader_active),
    .read_select       (read_select),
    .read_last_index   (read_last_index),
    .read_complete     (read_complete),
    .release_conn      (release_conn),
    .release_seq_load  (release_seq_load),
    .release_seq       (release_seq),
    .release_send_last (release_send_last),
    .write_number      (beat_number),
    .stage_valid       (stage_valid),
    .stage_written     (stage_written),
    .hold_valid        (hold_valid),
    .hold_written      (hold_written),
    .hold_blocked      (hold_blocked),
    .hold_number       (hold_number),
    .follow_from       (follow_from),
    .follow_to         (follow_to),
    .chain_free        (chain_free),
    .chain_first       (chain_first),
    .chain_last        (chain_last),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_stripe       (read_stripe),
    .out_entry         (out_entry),
    .out_fields        (out_fields),
    .out_last_byte     (out_last_byte),
    .out_credit        (out_credit),
    .retire            (retire),
    .retire_credit     (retire_credit),
    .slot_request      (slot_request),
    .egress_credit     (egress_credit),
    .rel_valid         (rel_valid),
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
    .look_conn         (look_conn)
  );

  // credits at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit_entries <= '0;
      in_credit_stripes <= '0;
    end else begin
      in_credit_entries <= CREDIT_ENTRIES_W'(drop) + CREDIT_ENTRIES_W'(retire) + CREDIT_ENTRIES_W'(scrub);
      in_credit_stripes <= (drop ? CREDIT_STRIPES_W'(drop_credit) : '0) + (retire ? CREDIT_STRIPES_W'(retire_credit) : '0)
        + (scrub ? CREDIT_STRIPES_W'(scrub_credit) : '0);
    end
  end

endmodule
