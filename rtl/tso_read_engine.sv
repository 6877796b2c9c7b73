module tso_read_engine
  import tso_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [TRACKER_ENTRIES-1:0] match,
  input  logic [BEAT_NUMBER_W-1:0]   start_number,
  input  logic [STRIPE_W-1:0]        start_stripe,
  input  logic [BEAT_INDEX_W-1:0]    start_last_index,
  input  logic                       start_ready,
  output logic                       release_segment,
  output logic                       reader_active,

  output logic [TRACKER_ENTRIES-1:0] read_select,
  input  logic [BEAT_INDEX_W-1:0]    read_last_index,
  input  logic                       read_complete,

  input  logic [CONN_W-1:0]          release_conn,
  input  logic                       release_seq_load,
  input  logic [SEQ_W-1:0]           release_seq,
  input  logic                       release_send_last,

  input  logic [BEAT_NUMBER_W-1:0]   write_number,
  input  logic                       stage_valid,
  input  logic                       stage_written,
  input  logic                       hold_valid,
  input  logic                       hold_written,
  input  logic                       hold_blocked,
  input  logic [BEAT_NUMBER_W-1:0]   hold_number,

  output logic [STRIPE_W-1:0]        follow_from,
  input  logic [STRIPE_W-1:0]        follow_to,
  output logic                       chain_free,
  output logic [STRIPE_W-1:0]        chain_first,
  output logic [STRIPE_W-1:0]        chain_last,

  output logic                       read_valid,
  output logic [BANK_W-1:0]          read_bank,
  output logic [STRIPE_W-1:0]        read_stripe,

  output logic [TRACKER_ID_W-1:0]    out_entry,
  input  logic [STAMP_FIELDS_W-1:0]  out_fields,
  input  logic [KEEP_INDEX_W-1:0]    out_last_byte,
  input  logic [STRIPE_NEED_W-1:0]   out_credit,
  output logic                       retire,
  output logic [STRIPE_NEED_W-1:0]   retire_credit,

  input  logic                       slot_request,
  input  logic                       egress_credit,

  output logic                       rel_valid,
  output logic [KEEP_W-1:0]          rel_keep,
  output logic                       rel_last,
  output logic                       rel_head,
  output logic [3:0]                 rel_beat,
  output logic [CONN_W-1:0]          rel_conn,
  output logic [LEN_W-1:0]           rel_payload_len,
  output logic [OFFSET_W-1:0]        rel_ip_offset,
  output logic [OFFSET_W-1:0]        rel_tcp_offset,
  output logic [SUM_W-1:0]           rel_ip_sum,
  output logic [SUM_W-1:0]           rel_tcp_sum,
  output logic                       rel_seq_load,
  output logic [SEQ_W-1:0]           rel_seq,
  output logic                       rel_send_last,
  output logic                       look_head,
  output logic [CONN_W-1:0]          look_conn
);

  localparam int CREDIT_COUNT_W = $clog2(EGRESS_DEPTH + 1);
  localparam int BEAT_W = 4;

  // places of the stamp fields as the tracker keeps them
  localparam int PAYLOAD_LEN_FIELD = USER_PAYLOAD_LEN_LSB - USER_PAYLOAD_LEN_LSB;
  localparam int IP_OFFSET_FIELD = USER_IP_OFFSET_LSB - USER_PAYLOAD_LEN_LSB;
  localparam int TCP_OFFSET_FIELD = USER_TCP_OFFSET_LSB - USER_PAYLOAD_LEN_LSB;
  localparam int IP_SUM_FIELD = USER_IP_SUM_LSB - USER_PAYLOAD_LEN_LSB;
  localparam int TCP_SUM_FIELD = USER_TCP_SUM_LSB - USER_PAYLOAD_LEN_LSB;

  logic                      active;
  logic [TRACKER_ID_W-1:0]   reader_entry;
  logic [BEAT_INDEX_W-1:0]   reader_index;
  logic [BEAT_NUMBER_W-1:0]  reader_number;
  logic [STRIPE_W-1:0]       reader_stripe;
  logic [STRIPE_W-1:0]       reader_first;
  logic [CONN_W-1:0]         reader_conn;
  logic                      reader_seq_load;
  logic [SEQ_W-1:0]          reader_seq;
  logic                      reader_send_last;
  logic [CREDIT_COUNT_W-1:0] credits;

  logic [TRACKER_ID_W-1:0]   match_entry;
  logic [BEAT_NUMBER_W-1:0]  pending;
  logic [BEAT_NUMBER_W-1:0]  distance;
  logic                      held_back;
  logic                      continue_written;
  logic [BANK_W-1:0]         continue_bank;
  logic [STRIPE_W-1:0]       continue_stripe;
  logic                      candidate;
  logic                      written;
  logic [BANK_W-1:0]         bank;
  logic [STRIPE_W-1:0]       stripe;
  logic                      last;
  logic [BEAT_INDEX_W-1:0]   beat_index;
  logic                      blocked;
  logic                      hold_was_blocked;
  logic                      credit_ok;
  logic                      issue;

  logic [TRACKER_ID_W-1:0]   read_entry;
  logic                      read_head;
  logic                      read_last;
  logic [BEAT_W-1:0]         read_beat;

  logic                      macro_valid;
  logic [TRACKER_ID_W-1:0]   macro_entry;
  logic                      macro_head;
  logic                      macro_last;
  logic [BEAT_W-1:0]         macro_beat;
  logic [CONN_W-1:0]         macro_conn;
  logic                      macro_seq_load;
  logic [SEQ_W-1:0]          macro_seq;
  logic                      macro_send_last;

  logic                      select_valid;
  logic                      select_head;
  logic                      select_last;
  logic [BEAT_W-1:0]         select_beat;
  logic [CONN_W-1:0]         select_conn;
  logic                      select_seq_load;
  logic [SEQ_W-1:0]          select_seq;
  logic                      select_send_last;

  always_comb begin
    match_entry = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (match[entry]) begin
        match_entry = match_entry | TRACKER_ID_W'(entry);
      end
    end
  end

  // beat availability
  // Every beat numbered below the write stage's beat has left it, into a bank
  // or into the holding register. A read is issued in the cycle its beat is
  // written, since the macro takes the address a cycle later. Numbers wrap, so
  // a complete segment counts as written whatever its number.
  assign pending = write_number - BEAT_NUMBER_W'(stage_valid);
  assign distance = pending - reader_number;
  assign held_back = hold_valid && !hold_written && hold_number == reader_number;
  assign continue_written = read_complete
    || (distance != '0 && !distance[BEAT_NUMBER_W-1] && !held_back)
    || (stage_written && distance == '0);

  assign continue_bank = reader_number[BANK_W-1:0];
  assign continue_stripe = continue_bank == '0 ? follow_to : reader_stripe;
  assign follow_from = reader_stripe;

  // read issue
  assign candidate = active || (match != '0 && !slot_request);
  assign written = active ? continue_written : start_ready;
  assign bank = active ? continue_bank : start_number[BANK_W-1:0];
  assign stripe = active ? continue_stripe : start_stripe;
  assign beat_index = active ? reader_index : '0;
  assign last = beat_index == (active ? read_last_index : start_last_index);
  assign credit_ok = credits != '0 || egress_credit;

  // A beat held while its bank was read in two cycles in a row must be written
  // next cycle, so that bank is not read a third time and the holding register
  // never overflows. One repeat is allowed, because the last beat of a segment
  // and the first beat of the next one can lie in the same bank, and blocking
  // there would cost a cycle at the MAC.
  assign blocked = hold_blocked && hold_was_blocked && bank == hold_number[BANK_W-1:0];

  always_ff @(posedge clk) begin
    hold_was_blocked <= hold_blocked;
  end

  assign issue = candidate && written && credit_ok && !blocked;
  assign release_segment = issue && !active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (issue) begin
      active <= !last;
    end
  end

  // While idle the reader follows the match, so a start needs no load enable.
  always_ff @(posedge clk) begin
    if (!active) begin
      reader_entry <= match_entry;
      read_select <= match;
      reader_first <= start_stripe;
      reader_conn <= release_conn;
      reader_seq_load <= release_seq_load;
      reader_seq <= release_seq;
      reader_send_last <= release_send_last;
    end
    if (issue) begin
      reader_index <= beat_index + 1'b1;
      reader_number <= (active ? reader_number : start_number) + 1'b1;
      reader_stripe <= stripe;
    end
  end

  assign chain_free = issue && last;
  assign reader_active = active;
  assign chain_first = active ? reader_first : start_stripe;
  assign chain_last = stripe;

  // egress credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_COUNT_W'(EGRESS_DEPTH);
    end else begin
      credits <= credits + CREDIT_COUNT_W'(egress_credit) - CREDIT_COUNT_W'(issue);
    end
  end

  // read address, then macro output, then pair select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      macro_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      macro_valid <= read_valid;
      select_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= bank;
    read_stripe <= stripe;
    read_entry <= active ? reader_entry : match_entry;
    read_head <= !active;
    read_last <= last;
    read_beat <= beat_index > BEAT_INDEX_W'(15) ? '1 : BEAT_W'(beat_index);

    macro_entry <= read_entry;
    macro_head <= read_head;
    macro_last <= read_last;
    macro_beat <= read_beat;
    macro_conn <= reader_conn;
    macro_seq_load <= reader_seq_load;
    macro_seq <= reader_seq;
    macro_send_last <= reader_send_last;

    out_entry <= macro_entry;
    select_head <= macro_head;
    select_last <= macro_last;
    select_beat <= macro_beat;
    select_conn <= macro_conn;
    select_seq_load <= macro_seq_load;
    select_seq <= macro_seq;
    select_send_last <= macro_send_last;
  end

  // release to the stamp pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      look_head <= 1'b0;
    end else begin
      rel_valid <= select_valid;
      look_head <= macro_valid && macro_head;
    end
  end

  always_ff @(posedge clk) begin
    look_conn <= macro_conn;
    rel_head <= select_head;
    rel_last <= select_last;
    rel_beat <= select_beat;
    rel_conn <= select_conn;
    rel_seq_load <= select_seq_load;
    rel_seq <= select_seq;
    rel_send_last <= select_send_last;
    rel_payload_len <= out_fields[PAYLOAD_LEN_FIELD +: LEN_W];
    rel_ip_offset <= out_fields[IP_OFFSET_FIELD +: OFFSET_W];
    rel_tcp_offset <= out_fields[TCP_OFFSET_FIELD +: OFFSET_W];
    rel_ip_sum <= out_fields[IP_SUM_FIELD +: SUM_W];
    rel_tcp_sum <= out_fields[TCP_SUM_FIELD +: SUM_W];
    for (int byte_index = 0; byte_index < KEEP_W; byte_index++) begin
      rel_keep[byte_index] <= !select_last || KEEP_INDEX_W'(byte_index) <= out_last_byte;
    end
  end

  // the entry and its credits return as the last beat leaves the buffer
  assign retire = select_valid && select_last;
  assign retire_credit = out_credit;

  // Checks start once the reset has been low at eight edges in a row. Registers start at random, and
  // so does the reset's own pipeline, which can let the block out of a reset of a few cycles before the
  // real one arrives.
  logic [3:0] reset_edges = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 1'b1;
    end
    if (!rst_n && reset_edges == 4'd7) begin
      checks_armed <= 1'b1;
    end
  end

  // no more egress credits than the stamp pipeline absorbs
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(credits > CREDIT_COUNT_W'(EGRESS_DEPTH)));
    end
  end

endmodule
