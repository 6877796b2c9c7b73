module tso_status
  import tso_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [PORTS-1:0][EVENT_W-1:0] slice_event,
  input  logic [PORTS-1:0]              late_drop,
  input  logic [PORTS-1:0]              window_refused,
  input  logic                          post_error,
  input  logic                          clear_toggle,
  input  logic [CLEAR_W-1:0]            clear_mask,
  output logic [AXIL_DATA_W-1:0]        status,
  output logic [PORTS-1:0][15:0]        drops,
  output logic [15:0]                   post_errors
);

  logic [PORTS-1:0][EVENT_W-1:0]          event_seen;
  logic                                   post_error_seen;
  logic                                   clear_seen;
  logic                                   clear_now;
  logic [PORTS-1:0][STATUS_PORT_BITS-1:0] port_status;
  logic                                   post_error_status;

  // events, registered because those of the slices come from far
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
      post_error_seen <= 1'b0;
    end else begin
      event_seen <= slice_event;
      post_error_seen <= post_error;
    end
  end

  // a clear is written on axil_clk and lasts two core cycles, so only its first core cycle counts
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear_now = clear_toggle != clear_seen;

  // sticky bits, where an event wins over a clear in the same cycle
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [STATUS_PORT_BITS-1:0] port_set;
    logic [STATUS_PORT_BITS-1:0] port_clear;
    logic [1:0]                  drop_step;

    assign port_set = {window_refused[port], event_seen[port]} | STATUS_PORT_BITS'(late_drop[port]);
    assign port_clear = clear_now ? clear_mask[STATUS_PORT_BITS * port +: STATUS_PORT_BITS] : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_status[port] <= '0;
      end else begin
        port_status[port] <= (port_status[port] & ~port_clear) | port_set;
      end
    end

    // drops at admission, saturating
    // A slice's drop and a late drop of a head held in the top can come in the same cycle.
    assign drop_step = 2'(|event_seen[port][EVENT_DUPLICATE:EVENT_LATE]) + 2'(late_drop[port]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drops[port] <= '0;
      end else if (drops[port] > 16'hFFFF - 16'(drop_step)) begin
        drops[port] <= '1;
      end else begin
        drops[port] <= drops[port] + 16'(drop_step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_error_status <= 1'b0;
      post_errors <= '0;
    end else begin
      post_error_status <= (post_error_status && !(clear_now && clear_mask[CLEAR_W-1])) || post_error_seen;
      if (post_error_seen && (post_errors != '1)) begin
        post_errors <= post_errors + 1'b1;
      end
    end
  end

  always_comb begin
    status = '0;
    for (int port = 0; port < PORTS; port++) begin
      status[STATUS_PORT_STRIDE * port +: STATUS_PORT_BITS] = port_status[port];
    end
    status[STATUS_POST_ERROR_BIT] = post_error_status;
  end

endmodule
