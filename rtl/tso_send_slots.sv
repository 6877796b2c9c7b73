module tso_send_slots
  import tso_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               send_valid,
  output logic               send_ready,
  input  logic [SEND_W-1:0]  send_id,
  input  logic [CONN_W-1:0]  send_conn,
  input  logic [COUNT_W-1:0] send_count,
  input  logic               send_seq_load,
  input  logic [SEQ_W-1:0]   send_seq,

  output logic               in_expect_valid,
  output logic [SEND_W-1:0]  in_expect_send,
  output logic [INDEX_W-1:0] in_expect_index,

  input  logic               done_taken,
  input  logic [SEND_W-1:0]  head_send,
  output logic               head_retired,

  input  logic               release_segment,
  output logic               advance,

  output logic               current_valid,
  output logic [SEND_W-1:0]  current_send,
  output logic [COUNT_W-1:0] current_count,
  output logic [INDEX_W-1:0] expected_index,
  output logic               prefetch_valid,
  output logic [SEND_W-1:0]  prefetch_send,
  output logic [COUNT_W-1:0] prefetch_count,

  output logic               successor_valid,
  output logic [SEND_W-1:0]  successor_send,
  output logic [INDEX_W-1:0] successor_index,

  output logic [CONN_W-1:0]  release_conn,
  output logic               release_seq_load,
  output logic [SEQ_W-1:0]   release_seq,
  output logic               release_send_last
);

  logic               offer_valid;
  logic               ready_before;
  logic               taken;

  logic [CONN_W-1:0]  current_conn;
  logic               current_seq_load;
  logic [SEQ_W-1:0]   current_seq;
  logic [CONN_W-1:0]  prefetch_conn;
  logic               prefetch_seq_load;
  logic [SEQ_W-1:0]   prefetch_seq;

  logic [INDEX_W:0]   index_after;
  logic [INDEX_W:0]   index_later;
  logic [INDEX_W:0]   index_after_next;
  logic               more_segments;
  logic               more_segments_next;
  logic               more_after_release;
  logic               more_after_switch;
  logic               promote;
  logic               switch_send;
  logic               current_valid_next;
  logic [SEND_W-1:0]  current_send_next;
  logic [INDEX_W-1:0] expected_index_next;

  logic                       taken_seen;
  logic                       retire_push;
  logic [SEND_W-1:0]          retired_send [RETIRED_SENDS];
  logic [RETIRED_SENDS-1:0]   retired_valid;
  logic [RETIRED_SENDS-1:0]   retired_hit;
  logic [RETIRED_POINTER_W-1:0] retired_write;
  logic [RETIRED_POINTER_W-1:0] retired_read;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      offer_valid <= send_valid;
      ready_before <= send_ready;
    end
  end

  // The pin register keeps a send that was taken and is the prefetch slot.
  always_ff @(posedge clk) begin
    if (!prefetch_valid && !taken) begin
      prefetch_send <= send_id;
      prefetch_conn <= send_conn;
      prefetch_count <= send_count;
      prefetch_seq_load <= send_seq_load;
      prefetch_seq <= send_seq;
    end
  end

  // Ready is raised for single cycles only, because a transfer is seen through
  // the pin register a cycle after its edge.
  assign taken = offer_valid && ready_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_ready <= 1'b0;
    end else begin
      send_ready <= (!prefetch_valid || switch_send) && !send_ready && !taken;
    end
  end

  // expected key and its successor
  // The index after the expected one and whether the send has it are kept in
  // registers, because the successor key feeds every entry's compare.
  assign index_later = index_after + 1'b1;
  assign more_after_release = current_valid && index_later < {1'b0, current_count};
  assign more_after_switch = prefetch_valid && prefetch_count > COUNT_W'(1);
  assign successor_valid = more_segments || prefetch_valid;
  assign successor_send = more_segments ? current_send : prefetch_send;
  assign successor_index = more_segments ? index_after[INDEX_W-1:0] : '0;

  assign promote = !current_valid && prefetch_valid;
  assign switch_send = promote || (release_segment && !more_segments);
  assign advance = release_segment || promote;

  always_comb begin
    current_valid_next = current_valid;
    current_send_next = current_send;
    expected_index_next = expected_index;
    index_after_next = index_after;
    more_segments_next = more_segments;
    if (switch_send) begin
      current_valid_next = prefetch_valid;
      current_send_next = prefetch_send;
      expected_index_next = '0;
      index_after_next = (INDEX_W + 1)'(1);
      more_segments_next = more_after_switch;
    end else if (release_segment) begin
      expected_index_next = index_after[INDEX_W-1:0];
      index_after_next = index_later;
      more_segments_next = more_after_release;
    end
  end

  // current and prefetched sends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_send <= '0;
      expected_index <= '0;
      index_after <= (INDEX_W + 1)'(1);
      more_segments <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      current_valid <= current_valid_next;
      current_send <= current_send_next;
      expected_index <= expected_index_next;
      index_after <= index_after_next;
      more_segments <= more_segments_next;
      prefetch_valid <= taken || (prefetch_valid && !switch_send);
    end
  end

  always_ff @(posedge clk) begin
    if (switch_send) begin
      current_conn <= prefetch_conn;
      current_count <= prefetch_count;
      current_seq_load <= prefetch_seq_load;
      current_seq <= prefetch_seq;
    end
  end

  // expected key at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_expect_valid <= 1'b0;
      in_expect_send <= '0;
      in_expect_index <= '0;
    end else begin
      in_expect_valid <= current_valid_next;
      in_expect_send <= current_send_next;
      in_expect_index <= expected_index_next;
    end
  end

  // send fields of a released segment
  assign release_conn = current_conn;
  assign release_seq_load = current_seq_load && expected_index == '0;
  assign release_seq = current_seq;
  assign release_send_last = !more_segments;

  // sends released in full and not yet completed
  // A send leaves the current slot when its last segment is released, and its id stays busy until the
  // top has transferred its completion. A head for such a send can only be a copy, so it is dropped as
  // late. Completions of a port come in release order, so the list is a queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_seen <= 1'b0;
    end else begin
      taken_seen <= done_taken;
    end
  end

  assign retire_push = release_segment && !more_segments;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_valid <= '0;
      retired_write <= '0;
      retired_read <= '0;
    end else begin
      for (int slot = 0; slot < RETIRED_SENDS; slot++) begin
        if (retire_push && retired_write == RETIRED_POINTER_W'(slot)) begin
          retired_valid[slot] <= 1'b1;
        end else if (taken_seen && retired_read == RETIRED_POINTER_W'(slot)) begin
          retired_valid[slot] <= 1'b0;
        end
      end
      if (retire_push) begin
        retired_write <= retired_write + 1'b1;
      end
      if (taken_seen) begin
        retired_read <= retired_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire_push) begin
      retired_send[retired_write] <= current_send;
    end
  end

  always_comb begin
    for (int slot = 0; slot < RETIRED_SENDS; slot++) begin
      retired_hit[slot] = retired_valid[slot] && retired_send[slot] == head_send;
    end
  end

  assign head_retired = |retired_hit;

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

  // handshake and release checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(taken && prefetch_valid));
      assert (!(release_segment && !current_valid));
      assert (!(retire_push && retired_valid[retired_write]));
      assert (!(taken_seen && !retired_valid[retired_read]));
    end
  end

endmodule
