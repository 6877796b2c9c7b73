module tso_carry
  import tso_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [CONN_W-1:0]  next_conn,
  input  logic               head,
  input  logic [CONN_W-1:0]  head_conn,
  input  logic [LEN_W-1:0]   payload_len,
  input  logic               seq_load,
  input  logic [SEQ_W-1:0]   seq_start,
  input  logic               slot,
  input  logic               access_write,
  input  logic [CONN_W-1:0]  access_conn,
  input  logic [STATE_W-1:0] access_data,
  output logic [1:0]         read_bank,
  input  logic [STATE_W-1:0] read_data,
  output logic               write_enable,
  output logic [CONN_W-1:0]  write_conn,
  output logic [STATE_W-1:0] write_data,
  output logic [STATE_W-1:0] state
);

  localparam int ID_W = STATE_SEED_LSB - STATE_IPID_LSB;
  localparam int SEED_W = STATE_W - STATE_SEED_LSB;

  logic               slot_write;
  logic [CONN_W-1:0]  conn;
  logic               forward_valid;
  logic [CONN_W-1:0]  forward_conn;
  logic [STATE_W-1:0] forward_state;
  logic               forward_hit;
  logic               next_hit;
  logic               load_seq;
  logic               use_read;
  logic               use_read_seq;
  logic [STATE_W-1:0] early_state;
  logic [SEQ_W-1:0]   early_seq;
  logic [SEQ_W-1:0]   seq;
  logic [ID_W-1:0]    ip_id;
  logic [SEED_W-1:0]  seed;
  logic [SEQ_W-1:0]   seq_step;
  logic [SEQ_W-1:0]   next_seq;
  logic [ID_W-1:0]    next_id;

  assign slot_write = slot && access_write;
  assign conn = slot ? access_conn : head_conn;

  // the forward match and the macro select are decided a cycle ahead, with the read address,
  // to keep the compare out of the carry loop
  assign next_hit = write_enable ? (conn == next_conn) : (forward_valid && (forward_conn == next_conn));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_hit <= 1'b0;
    end else begin
      forward_hit <= next_hit;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= next_conn[CONN_W-1:CONN_W-2];
  end

  // selects that do not wait for the macro
  assign load_seq = head && seq_load;
  assign use_read = !forward_hit && !slot_write;
  assign use_read_seq = use_read && !load_seq;
  assign early_state = slot_write ? access_data : forward_state;
  assign early_seq = load_seq ? seq_start : early_state[STATE_SEQ_LSB +: SEQ_W];

  // state as of this head or slot
  assign seq = use_read_seq ? read_data[STATE_SEQ_LSB +: SEQ_W] : early_seq;
  assign ip_id = use_read ? read_data[STATE_IPID_LSB +: ID_W] : early_state[STATE_IPID_LSB +: ID_W];
  assign seed = use_read ? read_data[STATE_SEED_LSB +: SEED_W] : early_state[STATE_SEED_LSB +: SEED_W];
  assign state = {seed, ip_id, seq};

  // carry
  assign seq_step = head ? {{(SEQ_W - LEN_W){1'b0}}, payload_len} : '0;
  assign next_seq = seq + seq_step;
  assign next_id = ip_id + {{(ID_W - 1){1'b0}}, head};

  // write-back lands at the edge that ends this cycle
  assign write_enable = rst_n && (head || slot_write);
  assign write_conn = conn;
  assign write_data = {seed, next_id, next_seq};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (write_enable) begin
      forward_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      forward_conn <= conn;
      forward_state <= write_data;
    end
  end

endmodule
