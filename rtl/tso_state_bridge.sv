module tso_state_bridge
  import tso_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           request,
  input  logic                           request_write,
  input  logic [PORT_W-1:0]              request_port,
  input  logic [CONN_W-1:0]              request_conn,
  input  logic [STATE_W-1:0]             request_data,
  output logic                           busy,
  output logic                           done,
  output logic [STATE_W-1:0]             read_data,
  output logic [PORTS-1:0]               cfg_valid,
  input  logic [PORTS-1:0]               cfg_ready,
  output logic [PORTS-1:0]               cfg_write,
  output logic [PORTS-1:0][CONN_W-1:0]   cfg_conn,
  output logic [PORTS-1:0][STATE_W-1:0]  cfg_wdata,
  input  logic [PORTS-1:0]               cfg_rvalid,
  input  logic [PORTS-1:0][STATE_W-1:0]  cfg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    OFFER,
    WAIT,
    FINISHED
  } state_t;

  state_t            state;
  logic [PORT_W-1:0] port;

  // four-phase handshake, in which the register file holds its request until it sees done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_valid <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= OFFER;
            cfg_valid[request_port] <= 1'b1;
          end
        end
        OFFER: begin
          if (cfg_ready[port]) begin
            state <= WAIT;
            cfg_valid <= '0;
          end
        end
        WAIT: begin
          if (cfg_rvalid[port]) begin
            state <= FINISHED;
          end
        end
        FINISHED: begin
          if (!request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // one copy of the access for each slice
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      port <= request_port;
      for (int slice = 0; slice < PORTS; slice++) begin
        cfg_write[slice] <= request_write;
        cfg_conn[slice] <= request_conn;
        cfg_wdata[slice] <= request_data;
      end
    end
    if ((state == WAIT) && cfg_rvalid[port]) begin
      read_data <= cfg_rdata[port];
    end
  end

  assign busy = state != IDLE;
  assign done = state == FINISHED;

endmodule
