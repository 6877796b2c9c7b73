module tso_slice_ingress
  import tso_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      in_valid,
  input  logic [DATA_W-1:0]         in_data,
  input  logic [KEEP_W-1:0]         in_keep,
  input  logic                      in_last,
  input  logic [SLICE_USER_W-1:0]   in_user,

  input  logic                      current_valid,
  input  logic [SEND_W-1:0]         current_send,
  input  logic [COUNT_W-1:0]        current_count,
  input  logic [INDEX_W-1:0]        expected_index,
  input  logic                      prefetch_valid,
  input  logic [SEND_W-1:0]         prefetch_send,
  input  logic [COUNT_W-1:0]        prefetch_count,

  output logic [SEND_W-1:0]         head_send,
  output logic [INDEX_W-1:0]        head_index,
  input  logic                      head_retired,
  input  logic                      duplicate,
  input  logic [TRACKER_ID_W-1:0]   free_entry,
  output logic                      fill,
  output logic                      insert,
  output logic [STAMP_FIELDS_W-1:0] fill_fields,
  output logic [BEAT_NUMBER_W-1:0]  fill_number,
  output logic [STRIPE_W-1:0]       fill_stripe,
  output logic [STRIPE_NEED_W-1:0]  fill_credit,
  output logic [TRACKER_ID_W-1:0]   update_entry,
  output logic                      bound_write,
  output logic [BEAT_INDEX_W-1:0]   bound_index,
  output logic                      keep_write,
  output logic [KEEP_INDEX_W-1:0]   last_byte,
  output logic [STRIPE_W-1:0]       last_stripe,

  input  logic [STRIPE_W-1:0]       next_stripe,
  output logic                      take,
  output logic                      link_write,
  output logic [STRIPE_W-1:0]       link_from,
  output logic [STRIPE_W-1:0]       link_to,

  output logic                      beat_valid,
  output logic [DATA_W-1:0]         beat_data,
  output logic [BEAT_NUMBER_W-1:0]  beat_number,
  output logic [STRIPE_W-1:0]       beat_stripe,
  output logic [TRACKER_ID_W-1:0]   beat_entry,
  output logic                      beat_head,
  output logic                      beat_end,

  output logic                      head,
  output logic                      drop,
  output logic [STRIPE_NEED_W-1:0]  drop_credit,
  input  logic                      scrub,
  output logic [EVENT_W-1:0]        cfg_event
);

  localparam int STRIPE_BYTES_W = KEEP_INDEX_W + BANK_W;

  logic                     arrival_valid;
  logic [KEEP_W-1:0]        arrival_keep;
  logic                     arrival_last;
  logic [SLICE_USER_W-1:0]  arrival_user;

  logic                     in_segment;
  logic [BEAT_INDEX_W-1:0]  index_count;
  logic [BEAT_INDEX_W-1:0]  segment_last_index;
  logic                     segment_dropped;
  logic                     segment_past;
  logic [TRACKER_ID_W-1:0]  segment_entry;
  logic [STRIPE_W-1:0]      segment_stripe;
  logic [BEAT_NUMBER_W-1:0] write_number;

  logic [LEN_W-1:0]         frame_len;
  logic [BEAT_INDEX_W-1:0]  head_last_index;
  logic                     is_current;
  logic                     is_prefetch;
  logic                     late;
  logic                     out_of_range;
  logic                     drop_late;
  logic                     drop_range;
  logic                     drop_duplicate;
  logic [BEAT_INDEX_W-1:0]  beat_index;
  logic [BEAT_INDEX_W-1:0]  last_index;
  logic                     dropped;
  logic                     past_end;
  logic                     at_end;
  logic                     body_kept;
  logic                     new_stripe;
  logic                     length_error;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    arrival_keep <= in_keep;
    arrival_last <= in_last;
    arrival_user <= in_user;
  end

  // head decode
  assign head = arrival_valid && !in_segment;
  assign head_send = arrival_user[USER_SEND_LSB +: SEND_W];
  assign head_index = arrival_user[USER_INDEX_LSB +: INDEX_W];
  assign frame_len = arrival_user[USER_FRAME_LEN_LSB +: LEN_W];
  assign head_last_index = frame_len == '0 ? '0 : BEAT_INDEX_W'((frame_len - 1'b1) >> KEEP_INDEX_W);

  // ceil(ceil(frame_len / 32) / 8) is ceil(frame_len / 256)
  assign fill_credit = STRIPE_NEED_W'(frame_len[LEN_W-1:STRIPE_BYTES_W]) + STRIPE_NEED_W'(frame_len[STRIPE_BYTES_W-1:0] != '0) + 1'b1;

  // admission
  assign is_current = current_valid && head_send == current_send;
  assign is_prefetch = prefetch_valid && head_send == prefetch_send;
  assign late = (is_current && head_index < expected_index) || head_retired;
  assign out_of_range = (is_current && head_index >= current_count) || (is_prefetch && head_index >= prefetch_count);
  assign drop_late = head && late;
  assign drop_range = head && !late && out_of_range;
  assign drop_duplicate = head && !late && !out_of_range && duplicate;
  assign drop = drop_late || drop_range || drop_duplicate;
  assign drop_credit = fill_credit;

  // beat position and length rule
  // Beats after the segment's last beat by frame_len are discarded, and an
  // early tlast ends the segment with the beats that it had.
  assign beat_index = head ? '0 : index_count;
  assign last_index = head ? head_last_index : segment_last_index;
  assign dropped = head ? drop : segment_dropped;
  assign past_end = !head && segment_past;
  assign at_end = beat_index == last_index;
  assign beat_valid = arrival_valid && !dropped && !past_end;
  assign beat_end = arrival_last || at_end;
  assign length_error = arrival_valid && arrival_last && (past_end || !at_end);
  assign body_kept = arrival_valid && in_segment && !segment_dropped && !segment_past;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_segment <= 1'b0;
    end else if (arrival_valid) begin
      in_segment <= !arrival_last;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      index_count <= beat_index == '1 ? beat_index : beat_index + 1'b1;
      segment_last_index <= last_index;
      segment_dropped <= dropped;
      segment_past <= past_end || (at_end && !arrival_last);
    end
    if (head) begin
      segment_entry <= free_entry;
    end
    if (take) begin
      segment_stripe <= next_stripe;
    end
  end

  // write bank and stripes
  // Beats written are numbered in order, and the low bits of the number give
  // the bank. A segment therefore starts in the bank after the last beat written.
  assign new_stripe = head || write_number[BANK_W-1:0] == '0;
  assign take = beat_valid && new_stripe;
  assign link_write = beat_valid && !head && write_number[BANK_W-1:0] == '0;
  assign link_from = segment_stripe;
  assign link_to = next_stripe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_number <= '0;
    end else if (beat_valid) begin
      write_number <= write_number + 1'b1;
    end
  end

  assign beat_number = write_number;
  assign beat_stripe = new_stripe ? next_stripe : segment_stripe;
  assign beat_entry = update_entry;
  assign beat_head = head;
  assign last_stripe = beat_stripe;

  // tracker entry
  assign fill = head;
  assign insert = head && !drop;
  assign fill_fields = arrival_user[USER_PAYLOAD_LEN_LSB +: STAMP_FIELDS_W];
  assign fill_number = write_number;
  assign fill_stripe = next_stripe;
  assign update_entry = head ? free_entry : segment_entry;
  assign bound_write = head || (body_kept && beat_end);
  assign bound_index = beat_end ? beat_index : head_last_index;
  assign keep_write = (head || body_kept) && beat_end;

  // Only the last beat of a segment keeps its tkeep, as the index of its last
  // valid byte. Every other beat is full.
  always_comb begin
    last_byte = '0;
    for (int byte_index = 0; byte_index < KEEP_W; byte_index++) begin
      if (arrival_keep[byte_index]) begin
        last_byte = KEEP_INDEX_W'(byte_index);
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_event <= '0;
    end else begin
      cfg_event[EVENT_LATE] <= drop_late;
      cfg_event[EVENT_RANGE] <= drop_range || scrub;
      cfg_event[EVENT_DUPLICATE] <= drop_duplicate;
      cfg_event[EVENT_LENGTH] <= length_error;
    end
  end

endmodule
