module tso_crossbar
  import tso_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [ENGINES-1:0]                    beat_valid,
  input  logic [ENGINES-1:0][DATA_W-1:0]        beat_data,
  input  logic [ENGINES-1:0][KEEP_W-1:0]        beat_keep,
  input  logic [ENGINES-1:0]                    beat_last,
  input  logic [ENGINES-1:0][SLICE_USER_W-1:0]  beat_user,
  input  logic [PORTS-1:0][ENGINES-1:0]         select,
  output logic [PORTS-1:0]                      in_valid,
  output logic [PORTS-1:0][DATA_W-1:0]          in_data,
  output logic [PORTS-1:0][KEEP_W-1:0]          in_keep,
  output logic [PORTS-1:0]                      in_last,
  output logic [PORTS-1:0][SLICE_USER_W-1:0]    in_user
);

  localparam int PAYLOAD_W = SLICE_USER_W + 1 + KEEP_W + DATA_W;

  logic [ENGINES-1:0][PAYLOAD_W-1:0] engine_payload;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    assign engine_payload[engine] = {beat_user[engine], beat_last[engine], beat_keep[engine], beat_data[engine]};
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic                 mux_valid;
    logic [PAYLOAD_W-1:0] mux_payload;
    logic                 out_valid;
    logic [PAYLOAD_W-1:0] out_payload;

    // one-hot select
    always_comb begin
      mux_payload = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        mux_payload = mux_payload | (engine_payload[engine] & {PAYLOAD_W{select[port][engine]}});
      end
    end

    assign mux_valid = |(select[port] & beat_valid);

    // output register beside the slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= mux_valid;
      end
    end

    always_ff @(posedge clk) begin
      out_payload <= mux_payload;
    end

    // the wires to u_slice0 bend around the keep-out and take a second stage
    if (port == 0) begin : g_detour
      logic                 detour_valid;
      logic [PAYLOAD_W-1:0] detour_payload;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          detour_valid <= 1'b0;
        end else begin
          detour_valid <= out_valid;
        end
      end

      always_ff @(posedge clk) begin
        detour_payload <= out_payload;
      end

      assign in_valid[port] = detour_valid;
      assign {in_user[port], in_last[port], in_keep[port], in_data[port]} = detour_payload;
    end else begin : g_direct
      assign in_valid[port] = out_valid;
      assign {in_user[port], in_last[port], in_keep[port], in_data[port]} = out_payload;
    end
  end

endmodule
