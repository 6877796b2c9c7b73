module tso_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic first_n;

  // plain flops with the raw reset as data, so both edges are synchronized
  always_ff @(posedge clk) begin
    first_n <= reset_in_n;
    reset_out_n <= first_n;
  end

endmodule
