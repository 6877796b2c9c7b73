module tso_payload_buffer
  import tso_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     beat_valid,
  input  logic [DATA_W-1:0]        beat_data,
  input  logic [BEAT_NUMBER_W-1:0] beat_number,
  input  logic [STRIPE_W-1:0]      beat_stripe,
  input  logic [TRACKER_ID_W-1:0]  beat_entry,
  input  logic                     beat_head,
  input  logic                     beat_end,

  input  logic                     read_valid,
  input  logic [BANK_W-1:0]        read_bank,
  input  logic [STRIPE_W-1:0]      read_stripe,

  output logic                     stage_valid,
  output logic                     stage_written,
  output logic                     hold_valid,
  output logic                     hold_written,
  output logic                     hold_blocked,
  output logic [BEAT_NUMBER_W-1:0] hold_number,

  output logic                     written_valid,
  output logic [TRACKER_ID_W-1:0]  written_entry,
  output logic                     written_head,
  output logic                     written_end,

  output logic [DATA_W-1:0]        read_data
);

  logic [DATA_W-1:0]        stage_data;
  logic [BEAT_NUMBER_W-1:0] stage_number;
  logic [STRIPE_W-1:0]      stage_stripe;
  logic [TRACKER_ID_W-1:0]  stage_entry;
  logic                     stage_head;
  logic                     stage_end;
  logic                     stage_blocked;

  logic [DATA_W-1:0]        hold_data;
  logic [STRIPE_W-1:0]      hold_stripe;
  logic [TRACKER_ID_W-1:0]  hold_entry;
  logic                     hold_head;
  logic                     hold_end;
  logic                     hold_take;

  logic [DATA_W-1:0]        write_data;
  logic [BANK_W-1:0]        write_bank;
  logic [STRIPE_W-1:0]      write_stripe;

  logic [BANKS-1:0]         bank_enable;
  logic [BANKS-1:0]         bank_write;
  logic [STRIPE_W-1:0]      bank_address [BANKS];
  logic [DATA_W-1:0]        merge [BANKS/2+1];

  // write stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= beat_data;
    stage_number <= beat_number;
    stage_stripe <= beat_stripe;
    stage_entry <= beat_entry;
    stage_head <= beat_head;
    stage_end <= beat_end;
  end

  // write port arbitration
  // The older beat is written first unless its bank is being read. The held
  // beat is at most three beats older than the stage beat, because the reader
  // never blocks it three times in a row, so the two differ in bank and one of
  // them can always be written.
  assign hold_blocked = hold_valid && read_valid && hold_number[BANK_W-1:0] == read_bank;
  assign stage_blocked = stage_valid && read_valid && stage_number[BANK_W-1:0] == read_bank;
  assign hold_written = hold_valid && !hold_blocked;
  assign stage_written = stage_valid && !hold_written && !stage_blocked;
  assign hold_take = stage_valid && (hold_written || (!hold_valid && stage_blocked));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_take || (hold_valid && !hold_written);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_take) begin
      hold_data <= stage_data;
      hold_number <= stage_number;
      hold_stripe <= stage_stripe;
      hold_entry <= stage_entry;
      hold_head <= stage_head;
      hold_end <= stage_end;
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

  // holding register never overflows
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(hold_blocked && stage_blocked));
    end
  end

  assign written_valid = hold_written || stage_written;
  assign write_data = hold_written ? hold_data : stage_data;
  assign write_bank = hold_written ? hold_number[BANK_W-1:0] : stage_number[BANK_W-1:0];
  assign write_stripe = hold_written ? hold_stripe : stage_stripe;
  assign written_entry = hold_written ? hold_entry : stage_entry;
  assign written_head = hold_written ? hold_head : stage_head;
  assign written_end = hold_written ? hold_end : stage_end;

  // bank ports
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write[bank] = written_valid && write_bank == BANK_W'(bank);
      bank_enable[bank] = bank_write[bank] || (read_valid && read_bank == BANK_W'(bank));
      bank_address[bank] = bank_write[bank] ? write_stripe : read_stripe;
    end
  end

  // macro row, merged pair by pair towards the read register
  assign merge[0] = '0;

  for (genvar pair = 0; pair < BANKS / 2; pair++) begin : row
    tso_buffer_pair u_pair (
      .clk          (clk),
      .rst_n        (rst_n),
      .even_enable  (bank_enable[2*pair]),
      .even_write   (bank_write[2*pair]),
      .even_address (bank_address[2*pair]),
      .odd_enable   (bank_enable[2*pair+1]),
      .odd_write    (bank_write[2*pair+1]),
      .odd_address  (bank_address[2*pair+1]),
      .write_data   (write_data),
      .merge_in     (merge[pair]),
      .merge_out    (merge[pair+1])
    );
  end

  always_ff @(posedge clk) begin
    read_data <= merge[BANKS/2];
  end

endmodule
