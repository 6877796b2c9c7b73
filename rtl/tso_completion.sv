module tso_completion
  import tso_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [PORTS-1:0]              push,
  input  logic [PORTS-1:0][SEND_W-1:0]  push_send,
  input  logic [PORTS-1:0][TAG_W-1:0]   push_tag,
  input  logic [PORTS-1:0]              done_valid,
  output logic [PORTS-1:0]              full,
  output logic                          m_cpl_valid,
  input  logic                          m_cpl_ready,
  output logic [CPL_W-1:0]              m_cpl_data,
  output logic                          clear_valid,
  output logic [SEND_W-1:0]             clear_send,
  output logic [PORTS-1:0]              taken
);

  // sends handed to a slice and not yet completed: prefetch slot, current send and those in its egress
  localparam int DEPTH = 4;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int OCCUPANCY_W = $clog2(DEPTH + 1);
  localparam int ITEM_W = SEND_W + TAG_W;
  localparam int PORT_INDEX_W = $clog2(PORTS);
  localparam int STAGE_W = CPL_PORT_LSB + PORT_W;

  logic [PORTS-1:0]                  done_seen;
  logic [ITEM_W-1:0]                 items [PORTS][DEPTH];
  logic [PORTS-1:0][POINTER_W-1:0]   write_pointer;
  logic [PORTS-1:0][POINTER_W-1:0]   read_pointer;
  logic [PORTS-1:0][OCCUPANCY_W-1:0] count;
  logic [PORTS-1:0][OCCUPANCY_W-1:0] done_count;
  logic [PORTS-1:0]                  waiting;
  logic [PORTS-1:0][ITEM_W-1:0]      head_item;
  logic [ITEM_W-1:0]                 pick_item;
  logic [PORTS-1:0]                  pick;
  logic [PORT_INDEX_W-1:0]           pick_port;
  logic                              picked;
  logic [STAGE_W-1:0]                pick_data;
  logic                              stage_valid;
  logic [STAGE_W-1:0]                stage_data;
  logic [CPL_W-1:0]                  stage_word;
  logic                              take;
  logic                              out_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
    end else begin
      done_seen <= done_valid;
    end
  end

  // per-port queues in hand-over order
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[port] <= '0;
        read_pointer[port] <= '0;
        count[port] <= '0;
        done_count[port] <= '0;
      end else begin
        if (push[port]) begin
          write_pointer[port] <= write_pointer[port] + 1'b1;
        end
        if (pick[port]) begin
          read_pointer[port] <= read_pointer[port] + 1'b1;
        end
        count[port] <= count[port] + OCCUPANCY_W'(push[port]) - OCCUPANCY_W'(pick[port]);
        done_count[port] <= done_count[port] + OCCUPANCY_W'(done_seen[port]) - OCCUPANCY_W'(pick[port]);
      end
    end

    always_ff @(posedge clk) begin
      if (push[port]) begin
        items[port][write_pointer[port]] <= {push_send[port], push_tag[port]};
      end
    end

    assign head_item[port] = items[port][read_pointer[port]];
    assign full[port] = count[port] == OCCUPANCY_W'(DEPTH);
    assign waiting[port] = done_count[port] != '0;
  end

  // Round robin among ports into a stage register, which takes one completion every two cycles at most.
  // The table hands out one send every three cycles at most.
  assign picked = !stage_valid && (|waiting);

  tso_round_robin #(
    .WIDTH (PORTS)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (waiting & {PORTS{!stage_valid}}),
    .take    (picked),
    .pick    (pick)
  );

  always_comb begin
    pick_port = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (pick[port]) begin
        pick_port = PORT_INDEX_W'(port);
      end
    end
  end

  always_comb begin
    pick_item = '0;
    for (int port = 0; port < PORTS; port++) begin
      pick_item = pick_item | (head_item[port] & {ITEM_W{pick[port]}});
    end
  end

  always_comb begin
    pick_data = '0;
    pick_data[CPL_TAG_LSB +: TAG_W] = pick_item[TAG_W-1:0];
    pick_data[CPL_SEND_LSB +: SEND_W] = pick_item[ITEM_W-1:TAG_W];
    pick_data[CPL_PORT_LSB +: PORT_W] = pick_port;
  end

  // the bits above the port are zero
  assign stage_word = CPL_W'(stage_data);

  assign take = m_cpl_valid && m_cpl_ready;
  assign out_load = !m_cpl_valid || m_cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      m_cpl_valid <= 1'b0;
      m_cpl_data <= '0;
    end else begin
      if (picked) begin
        stage_valid <= 1'b1;
      end else if (out_load) begin
        stage_valid <= 1'b0;
      end
      if (out_load) begin
        m_cpl_valid <= stage_valid;
        if (stage_valid) begin
          m_cpl_data <= stage_word;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (picked) begin
      stage_data <= pick_data;
    end
  end

  // the send id is free once its completion has been taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    clear_send <= m_cpl_data[CPL_SEND_LSB +: SEND_W];
  end

  // each slice learns of its completions, to stop dropping copies of those sends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        taken[port] <= take && m_cpl_data[CPL_PORT_LSB +: PORT_W] == PORT_W'(port);
      end
    end
  end

endmodule
