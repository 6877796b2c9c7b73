module tso_state_access
  import tso_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_valid,
  output logic               cfg_ready,
  input  logic               cfg_write,
  input  logic [CONN_W-1:0]  cfg_conn,
  input  logic [STATE_W-1:0] cfg_wdata,
  output logic               cfg_rvalid,
  output logic [STATE_W-1:0] cfg_rdata,
  input  logic               look_head,
  output logic               slot_request,
  output logic               take,
  output logic               slot,
  output logic               access_write,
  output logic [CONN_W-1:0]  access_conn,
  output logic [STATE_W-1:0] access_data,
  input  logic [STATE_W-1:0] slot_state
);

  logic accept;
  logic busy;
  logic busy_next;

  assign accept = cfg_valid && cfg_ready;

  // a cycle with no head behind it gives the slot in the next cycle
  assign take = busy && !slot && !look_head;
  assign busy_next = accept || (busy && !slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= 1'b0;
      cfg_ready <= 1'b0;
      slot_request <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      busy <= busy_next;
      slot <= take;
      cfg_ready <= !busy_next;
      slot_request <= busy_next && !take;
      cfg_rvalid <= slot;
    end
  end

  // held access
  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= cfg_write;
      access_conn <= cfg_conn;
      access_data <= cfg_wdata;
    end
  end

  // a write returns the state that it wrote
  always_ff @(posedge clk) begin
    if (slot) begin
      cfg_rdata <= slot_state;
    end
  end

endmodule
