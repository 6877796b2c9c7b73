module tso_engine_input
  import tso_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     intake_enable,
  input  logic                     s_tvalid,
  output logic                     s_tready,
  input  logic [DATA_W-1:0]        s_tdata,
  input  logic [KEEP_W-1:0]        s_tkeep,
  input  logic                     s_tlast,
  input  logic [ENGINE_USER_W-1:0] s_tuser,
  output logic                     beat_valid,
  output logic                     beat_waited,
  output logic                     beat_first,
  output logic [DATA_W-1:0]        beat_data,
  output logic [KEEP_W-1:0]        beat_keep,
  output logic                     beat_last,
  output logic [ENGINE_USER_W-1:0] beat_user,
  output logic [PORT_W-1:0]        head_port,
  output logic [STRIPE_NEED_W-1:0] head_stripes,
  input  logic                     done_take,
  input  logic [SEND_W-1:0]        done_send,
  input  logic [PORT_W-1:0]        done_port,
  output logic                     head_late,
  input  logic                     beat_pop
);

  localparam int BEAT_W = ENGINE_USER_W + 1 + KEEP_W + DATA_W;

  logic [BEAT_W-1:0] port_beat;
  logic [BEAT_W-1:0] main_beat;
  logic [BEAT_W-1:0] skid_beat;
  logic              skid_valid;
  logic              skid_next;
  logic              ready;
  logic              take;
  logic              main_load;
  logic [LEN_W-1:0]  frame_len;
  logic              main_late;
  logic              skid_late;
  logic              main_done;
  logic              skid_done;

  assign port_beat = {s_tuser, s_tlast, s_tkeep, s_tdata};
  assign take = s_tvalid && ready;
  assign main_load = !beat_valid || beat_pop;
  assign s_tready = ready;

  always_comb begin
    skid_next = skid_valid;
    if (main_load) begin
      skid_next = 1'b0;
    end else if (take) begin
      skid_next = 1'b1;
    end
  end

  // main and skid registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_waited <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
      beat_first <= 1'b1;
    end else begin
      if (main_load) begin
        beat_valid <= skid_valid || take;
      end
      beat_waited <= beat_valid && !beat_pop;
      skid_valid <= skid_next;
      ready <= intake_enable && !skid_next;
      if (beat_pop) begin
        beat_first <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_beat <= skid_valid ? skid_beat : port_beat;
    end
    if (ready) begin
      skid_beat <= port_beat;
    end
  end

  assign {beat_user, beat_last, beat_keep, beat_data} = main_beat;

  // heads held across their send's completion
  // A head that waits here when its send's completion is transferred was taken before that edge, so it
  // belongs to the send that is ending and is marked to be dropped as late. The skid beat is a head when
  // the main beat ends its segment.
  assign main_done = done_take && beat_valid && beat_first
    && main_beat[DATA_W + KEEP_W + 1 + USER_SEND_LSB +: SEND_W] == done_send
    && main_beat[DATA_W + KEEP_W + 1 + USER_PORT_LSB +: PORT_W] == done_port;
  assign skid_done = done_take && skid_valid && beat_last
    && skid_beat[DATA_W + KEEP_W + 1 + USER_SEND_LSB +: SEND_W] == done_send
    && skid_beat[DATA_W + KEEP_W + 1 + USER_PORT_LSB +: PORT_W] == done_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_late <= 1'b0;
      skid_late <= 1'b0;
    end else begin
      if (main_load) begin
        main_late <= skid_valid && (skid_late || skid_done);
      end else begin
        main_late <= main_late || main_done;
      end
      if (ready) begin
        skid_late <= 1'b0;
      end else begin
        skid_late <= skid_late || skid_done;
      end
    end
  end

  assign head_late = beat_valid && beat_first && main_late;

  // head fields for the crossbar
  assign head_port = beat_user[USER_PORT_LSB +: PORT_W];
  assign frame_len = beat_user[USER_FRAME_LEN_LSB +: LEN_W];

  // ceil(ceil(frame_len / 32) / 8) + 1 equals ceil(frame_len / 256) + 1
  assign head_stripes = STRIPE_NEED_W'(frame_len[LEN_W-1:8]) + STRIPE_NEED_W'(|frame_len[7:0]) + 1'b1;

endmodule
