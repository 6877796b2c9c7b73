module tso_slice_admission
  import tso_pkg::*;
#(
  parameter int RETURN_STAGES = 1
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   port_enable,
  input  logic [ENGINES-1:0]                     head_valid,
  input  logic [ENGINES-1:0]                     head_waited,
  input  logic [ENGINES-1:0][SEND_W-1:0]         head_send,
  input  logic [ENGINES-1:0][INDEX_W-1:0]        head_index,
  input  logic [ENGINES-1:0][STRIPE_NEED_W-1:0]  head_stripes,
  input  logic [ENGINES-1:0]                     beat_valid,
  input  logic [ENGINES-1:0]                     beat_last,
  input  logic [CREDIT_ENTRIES_W-1:0]            credit_entries,
  input  logic [CREDIT_STRIPES_W-1:0]            credit_stripes,
  input  logic                                   expect_valid,
  input  logic [SEND_W-1:0]                      expect_send,
  input  logic [INDEX_W-1:0]                     expect_index,
  output logic [ENGINES-1:0]                     select,
  output logic                                   refused
);

  localparam int ENTRY_COUNT_W = $clog2(TRACKER_ENTRIES + 1);
  localparam int STRIPE_COUNT_W = $clog2(STRIPES + 1);
  localparam int RETURN_W = CREDIT_ENTRIES_W + CREDIT_STRIPES_W + 1 + SEND_W + INDEX_W;

  // The largest grant takes one entry and 9 stripes (a frame_len of up to 2,047). Room is left when two
  // of them, the one still being taken off and the next, leave one entry and the reserve. Credits count
  // here one cycle later.
  localparam int LARGEST_STRIPES = 9;
  localparam int ROOM_ENTRIES = 3;
  localparam int ROOM_STRIPES = 2 * LARGEST_STRIPES + RESERVE_STRIPES;

  logic [RETURN_W-1:0]             return_pipe [RETURN_STAGES + 1];
  logic [CREDIT_ENTRIES_W-1:0]     returned_entries;
  logic [CREDIT_STRIPES_W-1:0]     returned_stripes;
  logic                            key_valid;
  logic [SEND_W-1:0]               key_send;
  logic [INDEX_W-1:0]              key_index;
  logic [ENTRY_COUNT_W-1:0]        entries_free;
  logic [STRIPE_COUNT_W-1:0]       stripes_free;
  logic [ENTRY_COUNT_W-1:0]        entries_left;
  logic [STRIPE_COUNT_W-1:0]       stripes_left;
  logic [ENTRY_COUNT_W-1:0]        entries_next;
  logic [STRIPE_COUNT_W-1:0]       stripes_next;
  logic                            debit_entry;
  logic [STRIPE_NEED_W-1:0]        debit_stripes;
  logic                            room;
  logic [ENGINES-1:0]              admitted;
  logic [ENGINES-1:0]              checked;
  logic [ENGINES-1:0]              settled;
  logic [ENGINES-1:0]              request;
  logic [ENGINES-1:0]              pick;
  logic [ENGINES-1:0]              grant;
  logic [STRIPE_NEED_W-1:0]        pick_stripes;
  logic                            busy;
  logic                            open;
  logic                            granted;
  logic                            segment_end;

  // credits and expected key from the slice, with more stages where the forward path is shorter
  assign return_pipe[0] = {credit_entries, credit_stripes, expect_valid, expect_send, expect_index};

  for (genvar stage = 0; stage < RETURN_STAGES; stage++) begin : g_return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_pipe[stage + 1] <= '0;
      end else begin
        return_pipe[stage + 1] <= return_pipe[stage];
      end
    end
  end

  assign {returned_entries, returned_stripes, key_valid, key_send, key_index} = return_pipe[RETURN_STAGES];

  // credit counters, each grant taken off in the next cycle to keep the adder out of the arbiter's path
  assign entries_left = entries_free - ENTRY_COUNT_W'(debit_entry);
  assign stripes_left = stripes_free - STRIPE_COUNT_W'(debit_stripes);
  assign entries_next = entries_left + ENTRY_COUNT_W'(returned_entries);
  assign stripes_next = stripes_left + STRIPE_COUNT_W'(returned_stripes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_free <= ENTRY_COUNT_W'(TRACKER_ENTRIES);
      stripes_free <= STRIPE_COUNT_W'(STRIPES);
      debit_entry <= 1'b0;
      debit_stripes <= '0;
      room <= 1'b0;
    end else begin
      entries_free <= entries_next;
      stripes_free <= stripes_next;
      debit_entry <= granted;
      debit_stripes <= granted ? pick_stripes : '0;
      room <= (entries_left >= ENTRY_COUNT_W'(ROOM_ENTRIES)) && (stripes_left >= STRIPE_COUNT_W'(ROOM_STRIPES));
    end
  end

  // window check of each head, registered
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      logic expected;
      logic fits_expected;
      logic fits_other;
      expected = key_valid && (head_send[engine] == key_send) && (head_index[engine] == key_index);
      fits_expected = (entries_left != '0) && (stripes_left >= STRIPE_COUNT_W'(head_stripes[engine]));
      fits_other = (entries_left >= ENTRY_COUNT_W'(2))
        && (stripes_left >= STRIPE_COUNT_W'(head_stripes[engine]) + STRIPE_COUNT_W'(RESERVE_STRIPES));
      admitted[engine] = expected ? fits_expected : fits_other;
    end
  end

  always_ff @(posedge clk) begin
    checked <= admitted;
  end

  // With room for any head, a head goes at once. Otherwise it waits one cycle for its registered check,
  // which holds while the head stayed in place and no grant was taken since.
  assign settled = head_waited & {ENGINES{!debit_entry}};
  assign open = port_enable && !busy;
  assign request = head_valid & {ENGINES{open}} & ({ENGINES{room}} | (checked & settled));

  tso_round_robin #(
    .WIDTH (ENGINES)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .take    (granted),
    .pick    (pick)
  );

  always_comb begin
    pick_stripes = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (pick[engine]) begin
        pick_stripes = head_stripes[engine];
      end
    end
  end

  assign granted = |request;
  assign select = busy ? grant : pick;
  assign segment_end = |(grant & beat_valid & beat_last);

  // grant held to the last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      grant <= '0;
    end else if (granted) begin
      busy <= !(|(pick & beat_last));
      grant <= pick;
    end else if (busy && segment_end) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= open && !room && |(head_valid & settled & ~checked);
    end
  end

endmodule
