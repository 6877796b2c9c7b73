module tso_connection_state
  import tso_pkg::*;
(
  input  logic               clk,
  input  logic               read_enable,
  input  logic [CONN_W-1:0]  read_conn,
  input  logic [1:0]         read_bank,
  output logic [STATE_W-1:0] read_data,
  input  logic               write_enable,
  input  logic [CONN_W-1:0]  write_conn,
  input  logic [STATE_W-1:0] write_data
);

  localparam int STATE_BANKS = 4;
  localparam int WORD_W = CONN_W - 2;

  logic [STATE_W-1:0] bank_data [STATE_BANKS];

  // one macro per quarter of the connections, selected by conn[8:7]
  for (genvar bank = 0; bank < STATE_BANKS; bank++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = read_enable && (read_conn[CONN_W-1:WORD_W] == bank);
    assign bank_write = write_enable && (write_conn[CONN_W-1:WORD_W] == bank);

    tso_rf_128x64 u_rf (
      .clk           (clk),
      .read_enable   (bank_read),
      .read_address  (read_conn[WORD_W-1:0]),
      .read_data     (bank_data[bank]),
      .write_enable  (bank_write),
      .write_address (write_conn[WORD_W-1:0]),
      .write_data    (write_data)
    );
  end

  assign read_data = bank_data[read_bank];

endmodule
