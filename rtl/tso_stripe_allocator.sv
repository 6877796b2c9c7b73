module tso_stripe_allocator
  import tso_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  output logic [STRIPE_W-1:0] next_stripe,
  input  logic                take,

  input  logic                link_write,
  input  logic [STRIPE_W-1:0] link_from,
  input  logic [STRIPE_W-1:0] link_to,

  input  logic [STRIPE_W-1:0] follow_from,
  output logic [STRIPE_W-1:0] follow_to,

  input  logic                release_valid,
  input  logic [STRIPE_W-1:0] release_first,
  input  logic [STRIPE_W-1:0] release_last,

  input  logic                scrub_valid,
  input  logic [STRIPE_W-1:0] scrub_first,
  input  logic [STRIPE_W-1:0] scrub_last
);

  localparam int FRESH_W = STRIPE_W + 1;

  logic [STRIPE_W-1:0] link [STRIPES];
  logic [FRESH_W-1:0]  fresh;
  logic                fresh_left;
  logic                list_empty;
  logic [STRIPE_W-1:0] list_head;
  logic [STRIPE_W-1:0] list_tail;
  logic                list_take;
  logic                list_single;
  logic                list_restart;
  logic                list_append;
  logic                free_valid;
  logic [STRIPE_W-1:0] free_first;
  logic [STRIPE_W-1:0] free_last;

  // Stripes are handed out in order once after reset, so the links need no
  // reset. Later a segment's stripes return as one chain through their links.
  assign fresh_left = fresh != FRESH_W'(STRIPES);
  assign next_stripe = fresh_left ? fresh[STRIPE_W-1:0] : list_head;
  assign list_take = take && !fresh_left;
  assign list_single = list_head == list_tail;
  // a dropped segment's chain returns only while the reader is idle
  assign free_valid = release_valid || scrub_valid;
  assign free_first = scrub_valid ? scrub_first : release_first;
  assign free_last = scrub_valid ? scrub_last : release_last;
  assign list_restart = free_valid && (list_empty || (list_take && list_single));
  assign list_append = free_valid && !list_restart;
  assign follow_to = link[follow_from];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
    end else if (take && fresh_left) begin
      fresh <= fresh + 1'b1;
    end
  end

  // free list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_empty <= 1'b1;
    end else if (free_valid) begin
      list_empty <= 1'b0;
    end else if (list_take && list_single) begin
      list_empty <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (list_restart) begin
      list_head <= free_first;
    end else if (list_take) begin
      list_head <= link[list_head];
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      list_tail <= free_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      if (link_write && link_from == STRIPE_W'(stripe)) begin
        link[stripe] <= link_to;
      end else if (list_append && list_tail == STRIPE_W'(stripe)) begin
        link[stripe] <= free_first;
      end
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

  // the crossbar's credits keep a stripe free for every take
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(list_take && list_empty));
      assert (!(release_valid && scrub_valid));
    end
  end

endmodule
