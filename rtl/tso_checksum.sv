module tso_checksum
  import tso_pkg::*;
(
  input  logic [SUM_W-1:0] ip_sum,
  input  logic [SUM_W-1:0] ip_id,
  input  logic [SUM_W-1:0] tcp_partial_sum,
  input  logic [SUM_W-1:0] tcp_partial_carry,
  output logic [SUM_W-1:0] ip_checksum,
  output logic [SUM_W-1:0] tcp_checksum
);

  // end-around carry, both carry-in cases in parallel
  function automatic logic [SUM_W-1:0] add_ones(input logic [SUM_W-1:0] left, input logic [SUM_W-1:0] right);
    logic [SUM_W:0]   plain;
    logic [SUM_W-1:0] plus_one;
    plain = {1'b0, left} + {1'b0, right};
    plus_one = left + right + SUM_W'(1);
    return plain[SUM_W] ? plus_one : plain[SUM_W-1:0];
  endfunction

  assign ip_checksum = ~add_ones(ip_sum, ip_id);
  assign tcp_checksum = ~add_ones(tcp_partial_sum, tcp_partial_carry);

endmodule
