module tso_tracker
  import tso_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [SEND_W-1:0]          head_send,
  input  logic [INDEX_W-1:0]         head_index,
  output logic                       duplicate,

  output logic [TRACKER_ID_W-1:0]    free_entry,
  input  logic                       fill,
  input  logic                       insert,
  input  logic [STAMP_FIELDS_W-1:0]  fill_fields,
  input  logic [BEAT_NUMBER_W-1:0]   fill_number,
  input  logic [STRIPE_W-1:0]        fill_stripe,
  input  logic [STRIPE_NEED_W-1:0]   fill_credit,

  input  logic [TRACKER_ID_W-1:0]    update_entry,
  input  logic                       bound_write,
  input  logic [BEAT_INDEX_W-1:0]    bound_index,
  input  logic                       keep_write,
  input  logic [KEEP_INDEX_W-1:0]    last_byte,
  input  logic [STRIPE_W-1:0]        last_stripe,

  input  logic                       written_valid,
  input  logic [TRACKER_ID_W-1:0]    written_entry,
  input  logic                       written_head,
  input  logic                       written_end,

  input  logic                       expected_valid,
  input  logic [SEND_W-1:0]          expected_send,
  input  logic [INDEX_W-1:0]         expected_index,
  input  logic                       successor_valid,
  input  logic [SEND_W-1:0]          successor_send,
  input  logic [INDEX_W-1:0]         successor_index,
  input  logic                       advance,
  input  logic                       release_match,

  input  logic                       release_last,
  input  logic                       head,
  input  logic                       reader_active,
  output logic                       scrub,
  output logic [STRIPE_NEED_W-1:0]   scrub_credit,
  output logic [STRIPE_W-1:0]        scrub_first,
  output logic [STRIPE_W-1:0]        scrub_last,

  output logic [TRACKER_ENTRIES-1:0] match,
  output logic [BEAT_NUMBER_W-1:0]   start_number,
  output logic [STRIPE_W-1:0]        start_stripe,
  output logic [BEAT_INDEX_W-1:0]    start_last_index,
  output logic                       start_ready,

  input  logic [TRACKER_ENTRIES-1:0] read_select,
  output logic [BEAT_INDEX_W-1:0]    read_last_index,
  output logic                       read_complete,

  input  logic [TRACKER_ID_W-1:0]    out_entry,
  output logic [STAMP_FIELDS_W-1:0]  out_fields,
  output logic [KEEP_INDEX_W-1:0]    out_last_byte,
  output logic [STRIPE_NEED_W-1:0]   out_credit,

  input  logic                       retire,
  input  logic [TRACKER_ID_W-1:0]    retire_entry
);

  logic [SEND_W-1:0]          entry_send [TRACKER_ENTRIES];
  logic [INDEX_W-1:0]         entry_index [TRACKER_ENTRIES];
  logic [STAMP_FIELDS_W-1:0]  entry_fields [TRACKER_ENTRIES];
  logic [BEAT_NUMBER_W-1:0]   entry_number [TRACKER_ENTRIES];
  logic [STRIPE_W-1:0]        entry_stripe [TRACKER_ENTRIES];
  logic [STRIPE_NEED_W-1:0]   entry_credit [TRACKER_ENTRIES];
  logic [BEAT_INDEX_W-1:0]    entry_last_index [TRACKER_ENTRIES];
  logic [KEEP_INDEX_W-1:0]    entry_last_byte [TRACKER_ENTRIES];
  logic [STRIPE_W-1:0]        entry_last_stripe [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] entry_valid;
  logic [TRACKER_ENTRIES-1:0] entry_waiting;
  logic [TRACKER_ENTRIES-1:0] entry_complete;
  logic [TRACKER_ENTRIES-1:0] entry_head_written;
  logic [TRACKER_ENTRIES-1:0] entry_doomed;

  logic [TRACKER_ENTRIES-1:0] expected_send_hit;
  logic [TRACKER_ENTRIES-1:0] expected_hit;
  logic [TRACKER_ENTRIES-1:0] successor_hit;
  logic [TRACKER_ENTRIES-1:0] duplicate_hit;
  logic [TRACKER_ENTRIES-1:0] insert_select;
  logic [TRACKER_ENTRIES-1:0] match_next;
  logic                       head_expected;
  logic                       head_successor;
  logic [TRACKER_ENTRIES-1:0] candidates;
  logic [TRACKER_ENTRIES-1:0] lowest_select;
  logic [TRACKER_ID_W-1:0]    lowest;
  logic                       written_match;
  logic                       free_entry_valid;
  logic [TRACKER_ENTRIES-1:0] doom_hit;
  logic [TRACKER_ENTRIES-1:0] drainable;
  logic [TRACKER_ENTRIES-1:0] drain_select;
  logic                       scrub_pending;
  logic [TRACKER_ENTRIES-1:0] scrub_select;
  logic                       scrub_load;

  // key compares
  always_comb begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      expected_send_hit[entry] = entry_send[entry] == expected_send;
      expected_hit[entry] = expected_send_hit[entry] && entry_index[entry] == expected_index;
      successor_hit[entry] = entry_send[entry] == successor_send && entry_index[entry] == successor_index;
      duplicate_hit[entry] = entry_valid[entry] && !entry_doomed[entry] && entry_send[entry] == head_send
        && entry_index[entry] == head_index;
      doom_hit[entry] = release_match && release_last && entry_waiting[entry] && !match[entry]
        && expected_send_hit[entry];
    end
  end

  assign duplicate = |duplicate_hit;
  assign head_expected = expected_valid && head_send == expected_send && head_index == expected_index;
  assign head_successor = successor_valid && head_send == successor_send && head_index == successor_index;

  // expected-key match, registered
  // The match is computed against both the current key and its successor, so
  // a release can pick the next segment in the following cycle.
  always_comb begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      match_next[entry] = entry_waiting[entry] && !(release_match && match[entry])
        && (advance ? successor_valid && successor_hit[entry] : expected_valid && expected_hit[entry]);
      if (insert && insert_select[entry]) begin
        match_next[entry] = advance ? head_successor : head_expected;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
    end else begin
      match <= match_next;
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_waiting <= '0;
      entry_doomed <= '0;
    end else begin
      for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
        if (insert && insert_select[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_waiting[entry] <= 1'b1;
          entry_doomed[entry] <= 1'b0;
        end else begin
          if ((retire && retire_entry == TRACKER_ID_W'(entry)) || (scrub && scrub_select[entry])) begin
            entry_valid[entry] <= 1'b0;
          end
          if ((release_match && match[entry]) || doom_hit[entry]) begin
            entry_waiting[entry] <= 1'b0;
          end
          if (doom_hit[entry]) begin
            entry_doomed[entry] <= 1'b1;
          end else if (scrub && scrub_select[entry]) begin
            entry_doomed[entry] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (insert && insert_select[entry]) begin
        entry_complete[entry] <= 1'b0;
        entry_head_written[entry] <= 1'b0;
      end else if (written_valid && written_entry == TRACKER_ID_W'(entry)) begin
        if (written_end) begin
          entry_complete[entry] <= 1'b1;
        end
        if (written_head) begin
          entry_head_written[entry] <= 1'b1;
        end
      end
    end
  end

  // segment fields
  // A head writes its fields into the free entry whether or not it is admitted.
  // A dropped head leaves that entry free, so the fields are never read.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (fill && insert_select[entry]) begin
        entry_send[entry] <= head_send;
        entry_index[entry] <= head_index;
        entry_fields[entry] <= fill_fields;
        entry_number[entry] <= fill_number;
        entry_stripe[entry] <= fill_stripe;
        entry_credit[entry] <= fill_credit;
      end
      if (bound_write && update_entry == TRACKER_ID_W'(entry)) begin
        entry_last_index[entry] <= bound_index;
      end
      if (keep_write && update_entry == TRACKER_ID_W'(entry)) begin
        entry_last_byte[entry] <= last_byte;
        entry_last_stripe[entry] <= last_stripe;
      end
    end
  end

  // free entry, chosen a cycle ahead as a number and as a select
  assign candidates = ~entry_valid & ~insert_select;
  assign lowest_select = candidates & ~(candidates - 1'b1);
  assign free_entry_valid = insert_select != '0;

  always_comb begin
    lowest = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (lowest_select[entry]) begin
        lowest = lowest | TRACKER_ID_W'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_select <= '0;
    end else if (insert || !free_entry_valid) begin
      insert_select <= lowest_select;
    end
  end

  always_ff @(posedge clk) begin
    if (insert || !free_entry_valid) begin
      free_entry <= lowest;
    end
  end

  // fields of the matched entry
  always_comb begin
    start_number = '0;
    start_stripe = '0;
    start_last_index = '0;
    written_match = 1'b0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      start_number = start_number | (entry_number[entry] & {BEAT_NUMBER_W{match[entry]}});
      start_stripe = start_stripe | (entry_stripe[entry] & {STRIPE_W{match[entry]}});
      start_last_index = start_last_index | (entry_last_index[entry] & {BEAT_INDEX_W{match[entry]}});
      written_match = written_match || (match[entry] && written_entry == TRACKER_ID_W'(entry));
    end
  end

  assign start_ready = |(match & entry_head_written) || (written_valid && written_head && written_match);

  // fields of the segment being read
  always_comb begin
    read_last_index = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      read_last_index = read_last_index | (entry_last_index[entry] & {BEAT_INDEX_W{read_select[entry]}});
    end
  end

  assign read_complete = |(read_select & entry_complete);

  // fields of the beat leaving the buffer
  always_comb begin
    out_fields = '0;
    out_last_byte = '0;
    out_credit = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      if (out_entry == TRACKER_ID_W'(entry)) begin
        out_fields = entry_fields[entry];
        out_last_byte = entry_last_byte[entry];
        out_credit = entry_credit[entry];
      end
    end
  end

  // kept segments beyond their send's count
  // Once the last segment of the current send is released, every other entry of that send holds a
  // segment at or above its count, which came before the send was current. Such an entry leaves the
  // match and is dropped once all its beats are written, one a cycle. A drop waits for a cycle without a head, so that its range event never meets an
  // admission drop, and for an idle reader with nothing matched, so that its stripes never meet a
  // chain returned by the reader.
  assign drainable = entry_doomed & entry_complete & ~(scrub_pending ? scrub_select : '0);
  assign drain_select = drainable & ~(drainable - 1'b1);
  assign scrub = scrub_pending && !head && !reader_active && match == '0;
  assign scrub_load = !scrub_pending || scrub;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_pending <= 1'b0;
    end else if (scrub_load) begin
      scrub_pending <= drainable != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_load) begin
      scrub_select <= drain_select;
    end
  end

  always_comb begin
    scrub_credit = '0;
    scrub_first = '0;
    scrub_last = '0;
    for (int entry = 0; entry < TRACKER_ENTRIES; entry++) begin
      scrub_credit = scrub_credit | (entry_credit[entry] & {STRIPE_NEED_W{scrub_select[entry]}});
      scrub_first = scrub_first | (entry_stripe[entry] & {STRIPE_W{scrub_select[entry]}});
      scrub_last = scrub_last | (entry_last_stripe[entry] & {STRIPE_W{scrub_select[entry]}});
    end
  end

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

  // the crossbar's credits keep an entry free for every admitted head
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(insert && !free_entry_valid));
      assert (!((match & (match - 1'b1)) != '0));
      assert (!((match & entry_doomed) != '0));
    end
  end

endmodule
