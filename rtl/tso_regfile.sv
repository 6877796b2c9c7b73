module tso_regfile
  import tso_pkg::*;
(
  input  logic                          axil_clk,
  input  logic                          rst_n,
  input  logic                          core_ready,
  input  logic                          s_axil_awvalid,
  output logic                          s_axil_awready,
  input  logic [AXIL_ADDR_W-1:0]        s_axil_awaddr,
  input  logic                          s_axil_wvalid,
  output logic                          s_axil_wready,
  input  logic [AXIL_DATA_W-1:0]        s_axil_wdata,
  input  logic [AXIL_DATA_W/8-1:0]      s_axil_wstrb,
  output logic                          s_axil_bvalid,
  input  logic                          s_axil_bready,
  output logic [1:0]                    s_axil_bresp,
  input  logic                          s_axil_arvalid,
  output logic                          s_axil_arready,
  input  logic [AXIL_ADDR_W-1:0]        s_axil_araddr,
  output logic                          s_axil_rvalid,
  input  logic                          s_axil_rready,
  output logic [AXIL_DATA_W-1:0]        s_axil_rdata,
  output logic [1:0]                    s_axil_rresp,
  output logic [PORTS-1:0]              port_enable,
  output logic                          clear_toggle,
  output logic [CLEAR_W-1:0]            clear_mask,
  input  logic [AXIL_DATA_W-1:0]        status,
  input  logic [PORTS-1:0][15:0]        drops,
  input  logic [15:0]                   post_errors,
  output logic                          request,
  output logic                          request_write,
  output logic [PORT_W-1:0]             request_port,
  output logic [CONN_W-1:0]             request_conn,
  output logic [STATE_W-1:0]            request_data,
  input  logic                          bridge_busy,
  input  logic                          bridge_done,
  input  logic [STATE_W-1:0]            bridge_data
);

  localparam logic [AXIL_ADDR_W-1:0] ID_ADDRESS = 12'h000;
  localparam logic [AXIL_ADDR_W-1:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [AXIL_ADDR_W-1:0] STATUS_ADDRESS = 12'h008;
  localparam logic [AXIL_ADDR_W-1:0] DROPS_0_ADDRESS = 12'h010;
  localparam logic [AXIL_ADDR_W-1:0] DROPS_1_ADDRESS = 12'h014;
  localparam logic [AXIL_ADDR_W-1:0] DROPS_2_ADDRESS = 12'h018;
  localparam logic [AXIL_ADDR_W-1:0] DROPS_3_ADDRESS = 12'h01C;
  localparam logic [AXIL_ADDR_W-1:0] POST_ERRORS_ADDRESS = 12'h020;
  localparam logic [AXIL_ADDR_W-1:0] CONN_SELECT_ADDRESS = 12'h030;
  localparam logic [AXIL_ADDR_W-1:0] CONN_SEQ_ADDRESS = 12'h034;
  localparam logic [AXIL_ADDR_W-1:0] CONN_ID_SEED_ADDRESS = 12'h038;
  localparam logic [AXIL_ADDR_W-1:0] CONN_COMMAND_ADDRESS = 12'h03C;

  localparam logic [AXIL_DATA_W-1:0] ID_VALUE = 32'h54534F01;
  localparam logic [AXIL_DATA_W-1:0] COMMAND_WRITE = 32'd1;
  localparam logic [AXIL_DATA_W-1:0] COMMAND_READ = 32'd2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // holding registers
  logic                       aw_ready;
  logic                       aw_full;
  logic                       aw_full_next;
  logic [AXIL_ADDR_W-1:0]     aw_address;
  logic                       w_ready;
  logic                       w_full;
  logic                       w_full_next;
  logic [AXIL_DATA_W-1:0]     w_data;
  logic [AXIL_DATA_W/8-1:0]   w_strobe;
  logic                       ar_ready;
  logic                       ar_full;
  logic                       ar_full_next;
  logic [AXIL_ADDR_W-1:0]     ar_address;

  // registers
  logic [PORTS-1:0]           control;
  logic [CONN_W-1:0]          select_conn;
  logic [PORT_W-1:0]          select_port;
  logic [AXIL_DATA_W-1:0]     conn_seq;
  logic [AXIL_DATA_W-1:0]     conn_id_seed;

  // accesses
  logic                       write_start;
  logic                       read_start;
  logic                       command_active;
  logic [AXIL_DATA_W-1:0]     byte_mask;
  logic [AXIL_DATA_W-1:0]     write_bits;
  logic [CLEAR_W-1:0]         status_clear;
  logic                       command_valid;
  logic                       write_response;
  logic [1:0]                 write_code;
  logic                       command_end;
  logic [1:0]                 command_code;
  logic [AXIL_DATA_W-1:0]     read_value;
  logic [1:0]                 read_code;

  assign write_start = aw_full && w_full && !s_axil_bvalid && !command_active;
  assign read_start = ar_full && !s_axil_rvalid;

  assign aw_full_next = (s_axil_awvalid && aw_ready) || (aw_full && !write_start);
  assign w_full_next = (s_axil_wvalid && w_ready) || (w_full && !write_start);
  assign ar_full_next = (s_axil_arvalid && ar_ready) || (ar_full && !read_start);

  // channels taken independently, with readies low while the core domain is in reset
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      aw_ready <= 1'b0;
      aw_full <= 1'b0;
      w_ready <= 1'b0;
      w_full <= 1'b0;
      ar_ready <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_ready <= core_ready && !aw_full_next;
      aw_full <= aw_full_next;
      w_ready <= core_ready && !w_full_next;
      w_full <= w_full_next;
      ar_ready <= core_ready && !ar_full_next;
      ar_full <= ar_full_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_ready) begin
      aw_address <= s_axil_awaddr;
    end
    if (w_ready) begin
      w_data <= s_axil_wdata;
      w_strobe <= s_axil_wstrb;
    end
    if (ar_ready) begin
      ar_address <= s_axil_araddr;
    end
  end

  assign s_axil_awready = aw_ready;
  assign s_axil_wready = w_ready;
  assign s_axil_arready = ar_ready;

  // write decode
  always_comb begin
    for (int lane = 0; lane < AXIL_DATA_W / 8; lane++) begin
      byte_mask[8 * lane +: 8] = {8{w_strobe[lane]}};
    end
  end

  assign write_bits = w_data & byte_mask;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      status_clear[STATUS_PORT_BITS * port +: STATUS_PORT_BITS] =
        write_bits[STATUS_PORT_STRIDE * port +: STATUS_PORT_BITS];
    end
    status_clear[CLEAR_W-1] = write_bits[STATUS_POST_ERROR_BIT];
  end
  assign command_valid = (write_bits == COMMAND_WRITE) || (write_bits == COMMAND_READ);

  always_comb begin
    write_response = 1'b1;
    write_code = OKAY;
    case (aw_address)
      ID_ADDRESS, CONTROL_ADDRESS, STATUS_ADDRESS, DROPS_0_ADDRESS, DROPS_1_ADDRESS, DROPS_2_ADDRESS,
      DROPS_3_ADDRESS, POST_ERRORS_ADDRESS, CONN_SELECT_ADDRESS, CONN_SEQ_ADDRESS, CONN_ID_SEED_ADDRESS: begin
        write_code = OKAY;
      end
      CONN_COMMAND_ADDRESS: begin
        write_response = !(command_valid && core_ready);
        write_code = command_valid ? SLVERR : OKAY;
      end
      default: begin
        write_code = DECERR;
      end
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      control <= '1;
      select_conn <= '0;
      select_port <= '0;
      conn_seq <= '0;
      conn_id_seed <= '0;
      clear_toggle <= 1'b0;
      clear_mask <= '0;
    end else begin
      if (write_start) begin
        case (aw_address)
          CONTROL_ADDRESS: begin
            control <= (control & ~byte_mask[PORTS-1:0]) | write_bits[PORTS-1:0];
          end
          STATUS_ADDRESS: begin
            clear_mask <= status_clear;
            clear_toggle <= !clear_toggle;
          end
          CONN_SELECT_ADDRESS: begin
            select_conn <= (select_conn & ~byte_mask[CONN_W-1:0]) | write_bits[CONN_W-1:0];
            select_port <= (select_port & ~byte_mask[16 +: PORT_W]) | write_bits[16 +: PORT_W];
          end
          CONN_SEQ_ADDRESS: begin
            conn_seq <= (conn_seq & ~byte_mask) | write_bits;
          end
          CONN_ID_SEED_ADDRESS: begin
            conn_id_seed <= (conn_id_seed & ~byte_mask) | write_bits;
          end
          default: begin
          end
        endcase
      end
      if (command_end && core_ready && !request_write) begin
        conn_seq <= bridge_data[SEQ_W-1:0];
        conn_id_seed <= bridge_data[STATE_W-1:SEQ_W];
      end
    end
  end

  assign port_enable = control;
  assign request_port = select_port;
  assign request_conn = select_conn;
  assign request_data = {conn_id_seed, conn_seq};

  // A connection command waits for the bridge to be free, then for its answer. A core reset ends it with
  // SLVERR.
  assign command_end = command_active && (!core_ready || (request && bridge_done));
  assign command_code = core_ready ? OKAY : SLVERR;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      command_active <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
    end else begin
      if (write_start && (aw_address == CONN_COMMAND_ADDRESS) && command_valid && core_ready) begin
        command_active <= 1'b1;
        request_write <= write_bits == COMMAND_WRITE;
      end else if (command_end) begin
        command_active <= 1'b0;
      end
      if (command_end) begin
        request <= 1'b0;
      end else if (command_active && !request && !bridge_busy) begin
        request <= 1'b1;
      end
    end
  end

  // write response
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
    end else begin
      if (write_start && write_response) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_code;
      end else if (command_end) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= command_code;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // read decode, with core-domain values read directly over one core period
  always_comb begin
    read_value = '0;
    read_code = OKAY;
    case (ar_address)
      ID_ADDRESS: begin
        read_value = ID_VALUE;
      end
      CONTROL_ADDRESS: begin
        read_value[PORTS-1:0] = control;
      end
      STATUS_ADDRESS: begin
        read_value = status;
        read_code = core_ready ? OKAY : SLVERR;
      end
      DROPS_0_ADDRESS: begin
        read_value[15:0] = drops[0];
        read_code = core_ready ? OKAY : SLVERR;
      end
      DROPS_1_ADDRESS: begin
        read_value[15:0] = drops[1];
        read_code = core_ready ? OKAY : SLVERR;
      end
      DROPS_2_ADDRESS: begin
        read_value[15:0] = drops[2];
        read_code = core_ready ? OKAY : SLVERR;
      end
      DROPS_3_ADDRESS: begin
        read_value[15:0] = drops[3];
        read_code = core_ready ? OKAY : SLVERR;
      end
      POST_ERRORS_ADDRESS: begin
        read_value[15:0] = post_errors;
        read_code = core_ready ? OKAY : SLVERR;
      end
      CONN_SELECT_ADDRESS: begin
        read_value[CONN_W-1:0] = select_conn;
        read_value[16 +: PORT_W] = select_port;
      end
      CONN_SEQ_ADDRESS: begin
        read_value = conn_seq;
      end
      CONN_ID_SEED_ADDRESS: begin
        read_value = conn_id_seed;
      end
      CONN_COMMAND_ADDRESS: begin
        read_value = '0;
      end
      default: begin
        read_code = DECERR;
      end
    endcase
    if (read_code != OKAY) begin
      read_value = '0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
      s_axil_rresp <= OKAY;
    end else begin
      if (read_start) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rdata <= read_value;
        s_axil_rresp <= read_code;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
