module tso_buffer_pair
  import tso_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                even_enable,
  input  logic                even_write,
  input  logic [STRIPE_W-1:0] even_address,
  input  logic                odd_enable,
  input  logic                odd_write,
  input  logic [STRIPE_W-1:0] odd_address,
  input  logic [DATA_W-1:0]   write_data,

  input  logic [DATA_W-1:0]   merge_in,
  output logic [DATA_W-1:0]   merge_out
);

  logic [DATA_W-1:0] even_data;
  logic [DATA_W-1:0] odd_data;
  logic              even_select;
  logic              odd_select;
  logic [DATA_W-1:0] pair_data;

  tso_sram_64x256 u_even (
    .clk        (clk),
    .enable     (even_enable),
    .write      (even_write),
    .address    (even_address),
    .write_data (write_data),
    .read_data  (even_data)
  );

  tso_sram_64x256 u_odd (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (odd_write),
    .address    (odd_address),
    .write_data (write_data),
    .read_data  (odd_data)
  );

  // pair select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_select <= 1'b0;
      odd_select <= 1'b0;
    end else begin
      even_select <= even_enable && !even_write;
      odd_select <= odd_enable && !odd_write;
    end
  end

  // The register clears when neither bank was read, so the chain merges by or.
  always_ff @(posedge clk) begin
    pair_data <= (even_data & {DATA_W{even_select}}) | (odd_data & {DATA_W{odd_select}});
  end

  assign merge_out = merge_in | pair_data;

endmodule
