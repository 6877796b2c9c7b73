module tso_field_stamp
  import tso_pkg::*;
(
  input  logic [DATA_W-1:0] data_in,
  input  logic [3:0]        beat,
  input  logic [7:0]        id_position,
  input  logic [7:0]        ip_checksum_position,
  input  logic [7:0]        seq_high_position,
  input  logic [7:0]        seq_low_position,
  input  logic [7:0]        tcp_checksum_position,
  input  logic [SUM_W-1:0]  ip_id,
  input  logic [SUM_W-1:0]  ip_checksum,
  input  logic [SEQ_W-1:0]  seq,
  input  logic [SUM_W-1:0]  tcp_checksum,
  output logic [DATA_W-1:0] data_out
);

  localparam int WORDS = DATA_W / 16;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    localparam logic [3:0] WORD_INDEX = 4'(word);

    logic [7:0]  position;
    logic [15:0] original;
    logic [15:0] value;

    assign position = {beat, WORD_INDEX};

    // network order, the first byte holds the high half
    assign original = {data_in[16*word +: 8], data_in[16*word+8 +: 8]};

    // the checksums come last, so that their late arrival passes one select
    always_comb begin
      value = original;
      if (position == id_position) begin
        value = ip_id;
      end
      if (position == seq_high_position) begin
        value = seq[SEQ_W-1:16];
      end
      if (position == seq_low_position) begin
        value = seq[15:0];
      end
      if (position == ip_checksum_position) begin
        value = ip_checksum;
      end
      if (position == tcp_checksum_position) begin
        value = tcp_checksum;
      end
    end

    assign data_out[16*word +: 16] = {value[7:0], value[15:8]};
  end

endmodule
