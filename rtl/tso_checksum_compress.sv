module tso_checksum_compress
  import tso_pkg::*;
(
  input  logic [SUM_W-1:0] tcp_sum,
  input  logic [SUM_W-1:0] seed,
  input  logic [SEQ_W-1:0] seq,
  output logic [SUM_W-1:0] partial_sum,
  output logic [SUM_W-1:0] partial_carry
);

  function automatic logic [SUM_W-1:0] rotate(input logic [SUM_W-1:0] word);
    return {word[SUM_W-2:0], word[SUM_W-1]};
  endfunction

  logic [SUM_W-1:0] seq_high;
  logic [SUM_W-1:0] seq_low;
  logic [SUM_W-1:0] first_sum;
  logic [SUM_W-1:0] first_carry;

  assign seq_high = seq[SEQ_W-1:SUM_W];
  assign seq_low = seq[SUM_W-1:0];

  // carry-save, four words to two
  // carries out of bit 15 wrap to bit 0, because 2^16 is 1 in ones' complement arithmetic
  assign first_sum = tcp_sum ^ seed ^ seq_high;
  assign first_carry = rotate((tcp_sum & seed) | (tcp_sum & seq_high) | (seed & seq_high));
  assign partial_sum = first_sum ^ first_carry ^ seq_low;
  assign partial_carry = rotate((first_sum & first_carry) | (first_sum & seq_low) | (first_carry & seq_low));

endmodule
