module tso_top
  import tso_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     s_eng0_tvalid,
  output logic                     s_eng0_tready,
  input  logic [DATA_W-1:0]        s_eng0_tdata,
  input  logic [KEEP_W-1:0]        s_eng0_tkeep,
  input  logic                     s_eng0_tlast,
  input  logic [ENGINE_USER_W-1:0] s_eng0_tuser,
  input  logic                     s_eng1_tvalid,
  output logic                     s_eng1_tready,
  input  logic [DATA_W-1:0]        s_eng1_tdata,
  input  logic [KEEP_W-1:0]        s_eng1_tkeep,
  input  logic                     s_eng1_tlast,
  input  logic [ENGINE_USER_W-1:0] s_eng1_tuser,
  input  logic                     s_eng2_tvalid,
  output logic                     s_eng2_tready,
  input  logic [DATA_W-1:0]        s_eng2_tdata,
  input  logic [KEEP_W-1:0]        s_eng2_tkeep,
  input  logic                     s_eng2_tlast,
  input  logic [ENGINE_USER_W-1:0] s_eng2_tuser,
  input  logic                     s_eng3_tvalid,
  output logic                     s_eng3_tready,
  input  logic [DATA_W-1:0]        s_eng3_tdata,
  input  logic [KEEP_W-1:0]        s_eng3_tkeep,
  input  logic                     s_eng3_tlast,
  input  logic [ENGINE_USER_W-1:0] s_eng3_tuser,
  input  logic                     s_post_valid,
  output logic                     s_post_ready,
  // bits 95:80 are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [POST_W-1:0]        s_post_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     m_cpl_valid,
  input  logic                     m_cpl_ready,
  output logic [CPL_W-1:0]         m_cpl_data,
  input  logic                     s_axil_aclken,
  input  logic                     s_axil_aresetn,
  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [AXIL_ADDR_W-1:0]   s_axil_awaddr,
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  input  logic [AXIL_DATA_W-1:0]   s_axil_wdata,
  input  logic [AXIL_DATA_W/8-1:0] s_axil_wstrb,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  output logic [1:0]               s_axil_bresp,
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  input  logic [AXIL_ADDR_W-1:0]   s_axil_araddr,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,
  output logic [AXIL_DATA_W-1:0]   s_axil_rdata,
  output logic [1:0]               s_axil_rresp,
  output logic                     m_mac0_tvalid,
  input  logic                     m_mac0_tready,
  output logic [DATA_W-1:0]        m_mac0_tdata,
  output logic [KEEP_W-1:0]        m_mac0_tkeep,
  output logic                     m_mac0_tlast,
  output logic                     m_mac1_tvalid,
  input  logic                     m_mac1_tready,
  output logic [DATA_W-1:0]        m_mac1_tdata,
  output logic [KEEP_W-1:0]        m_mac1_tkeep,
  output logic                     m_mac1_tlast,
  output logic                     m_mac2_tvalid,
  input  logic                     m_mac2_tready,
  output logic [DATA_W-1:0]        m_mac2_tdata,
  output logic [KEEP_W-1:0]        m_mac2_tkeep,
  output logic                     m_mac2_tlast,
  output logic                     m_mac3_tvalid,
  input  logic                     m_mac3_tready,
  output logic [DATA_W-1:0]        m_mac3_tdata,
  output logic [KEEP_W-1:0]        m_mac3_tkeep,
  output logic                     m_mac3_tlast,
  input  logic                     scan_en,
  input  logic                     test_mode,
  // the top's own chains are connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ALL_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ALL_CHAINS-1:0]    scan_out
);

  localparam int PORT_INDEX_W = $clog2(PORTS);

  // resets and clocks
  logic core_sync_n;
  logic core_request_n;
  logic core_reset_n;
  logic [PORTS-1:0] slice_reset_n;
  logic intake_enable;
  logic core_ready;
  logic axil_clk;
  logic axil_reset_n;

  // engines
  logic [ENGINES-1:0]                      engine_tvalid;
  logic [ENGINES-1:0]                      engine_tready;
  logic [ENGINES-1:0][DATA_W-1:0]          engine_tdata;
  logic [ENGINES-1:0][KEEP_W-1:0]          engine_tkeep;
  logic [ENGINES-1:0]                      engine_tlast;
  logic [ENGINES-1:0][ENGINE_USER_W-1:0]   engine_tuser;
  logic [ENGINES-1:0]                      beat_valid;
  logic [ENGINES-1:0]                      beat_waited;
  logic [ENGINES-1:0]                      beat_first;
  logic [ENGINES-1:0][DATA_W-1:0]          beat_data;
  logic [ENGINES-1:0][KEEP_W-1:0]          beat_keep;
  logic [ENGINES-1:0]                      beat_last;
  logic [ENGINES-1:0][ENGINE_USER_W-1:0]   beat_user;
  logic [ENGINES-1:0][SLICE_USER_W-1:0]    beat_slice_user;
  logic [ENGINES-1:0][PORT_W-1:0]          head_port;
  logic [ENGINES-1:0][STRIPE_NEED_W-1:0]   head_stripes;
  logic [ENGINES-1:0][SEND_W-1:0]          head_send;
  logic [ENGINES-1:0][INDEX_W-1:0]         head_index;
  logic [ENGINES-1:0]                      beat_pop;
  logic [ENGINES-1:0]                      head_late;
  logic [ENGINES-1:0]                      discard;
  logic [PORTS-1:0]                        late_drop;
  logic                                    done_take;

  // crossbar
  logic [PORTS-1:0][ENGINES-1:0]           select;
  logic [ENGINES-1:0][PORTS-1:0]           selected_by;
  logic [PORTS-1:0]                        window_refused;
  logic [PORTS-1:0]                        port_enable;

  // slice ports
  logic [PORTS-1:0]                        in_valid;
  logic [PORTS-1:0][DATA_W-1:0]            in_data;
  logic [PORTS-1:0][KEEP_W-1:0]            in_keep;
  logic [PORTS-1:0]                        in_last;
  logic [PORTS-1:0][SLICE_USER_W-1:0]      in_user;
  logic [PORTS-1:0][CREDIT_ENTRIES_W-1:0]  credit_entries;
  logic [PORTS-1:0][CREDIT_STRIPES_W-1:0]  credit_stripes;
  logic [PORTS-1:0]                        expect_valid;
  logic [PORTS-1:0][SEND_W-1:0]            expect_send;
  logic [PORTS-1:0][INDEX_W-1:0]           expect_index;
  logic [PORTS-1:0]                        send_valid;
  logic [PORTS-1:0]                        send_ready;
  logic [PORTS-1:0][SEND_W-1:0]            send_id;
  logic [PORTS-1:0][CONN_W-1:0]            send_conn;
  logic [PORTS-1:0][COUNT_W-1:0]           send_count;
  logic [PORTS-1:0]                        send_seq_load;
  logic [PORTS-1:0][SEQ_W-1:0]             send_seq;
  logic [PORTS-1:0][TAG_W-1:0]             send_tag;
  logic [PORTS-1:0]                        done_valid;
  logic [PORTS-1:0]                        done_taken;
  logic                                    done_taken_relay;
  logic [PORTS-1:0]                        cfg_valid;
  logic [PORTS-1:0]                        cfg_ready;
  logic [PORTS-1:0]                        cfg_write;
  logic [PORTS-1:0][CONN_W-1:0]            cfg_conn;
  logic [PORTS-1:0][STATE_W-1:0]           cfg_wdata;
  logic [PORTS-1:0]                        cfg_rvalid;
  logic [PORTS-1:0][STATE_W-1:0]           cfg_rdata;
  logic [PORTS-1:0][EVENT_W-1:0]           cfg_event;

  // sends, completions and registers
  logic                                    post_error;
  logic [PORTS-1:0]                        completion_full;
  logic                                    clear_valid;
  logic [SEND_W-1:0]                       clear_send;
  logic                                    clear_toggle;
  logic [CLEAR_W-1:0]                      clear_mask;
  logic [AXIL_DATA_W-1:0]                  status;
  logic [PORTS-1:0][15:0]                  drops;
  logic [15:0]                             post_errors;
  logic                                    request;
  logic                                    request_write;
  logic [PORT_W-1:0]                       request_port;
  logic [CONN_W-1:0]                       request_conn;
  logic [STATE_W-1:0]                      request_data;
  logic                                    bridge_busy;
  logic                                    bridge_done;
  logic [STATE_W-1:0]                      bridge_data;

  // core reset through two synchronizer stages, a request register, then a register for the top and one
  // more for each slice
  tso_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_request_n <= core_sync_n;
    core_reset_n <= core_request_n;
    slice_reset_n <= {PORTS{core_reset_n}};
  end

  // Input readies fall one edge before the top enters reset, so that no transfer is taken into it. The
  // register file updates only on axil_clk edges, so it sees the synchronizer output itself, which leaves
  // it one axil_clk edge to lower its readies before the request register lets the top enter reset. It
  // sees the core domain as ready only once the slices have left reset.
  assign intake_enable = core_request_n && core_reset_n;
  assign core_ready = core_sync_n && core_request_n && core_reset_n && (&slice_reset_n);

  // register file clock and reset
  tso_clock_gate u_axil_clock_gate (
    .clk         (clk),
    .enable      (s_axil_aclken),
    .test_enable (test_mode),
    .gated_clk   (axil_clk)
  );

  // The constraints create axil_clk from the edges of clk that the gate keeps, which holds only while the
  // enable is high in exactly every other cycle. This checks that any bench or source drives it so.
`ifndef SYNTHESIS
  property aclken_alternates;
    @(posedge clk) disable iff (test_mode || !rst_n || !core_reset_n) s_axil_aclken != $past(s_axil_aclken);
  endproperty

  assert property (aclken_alternates);
`endif

  tso_reset_sync u_axil_reset_sync (
    .clk         (axil_clk),
    .reset_in_n  (s_axil_aresetn),
    .reset_out_n (axil_reset_n)
  );

  // engine inputs at the west edge
  assign engine_tvalid = {s_eng3_tvalid, s_eng2_tvalid, s_eng1_tvalid, s_eng0_tvalid};
  assign engine_tdata = {s_eng3_tdata, s_eng2_tdata, s_eng1_tdata, s_eng0_tdata};
  assign engine_tkeep = {s_eng3_tkeep, s_eng2_tkeep, s_eng1_tkeep, s_eng0_tkeep};
  assign engine_tlast = {s_eng3_tlast, s_eng2_tlast, s_eng1_tlast, s_eng0_tlast};
  assign engine_tuser = {s_eng3_tuser, s_eng2_tuser, s_eng1_tuser, s_eng0_tuser};
  assign {s_eng3_tready, s_eng2_tready, s_eng1_tready, s_eng0_tready} = engine_tready;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    tso_engine_input u_input (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .intake_enable (intake_enable),
      .s_tvalid      (engine_tvalid[engine]),
      .s_tready      (engine_tready[engine]),
      .s_tdata       (engine_tdata[engine]),
      .s_tkeep       (engine_tkeep[engine]),
      .s_tlast       (engine_tlast[engine]),
      .s_tuser       (engine_tuser[engine]),
      .beat_valid    (beat_valid[engine]),
      .beat_waited   (beat_waited[engine]),
      .beat_first    (beat_first[engine]),
      .beat_data     (beat_data[engine]),
      .beat_keep     (beat_keep[engine]),
      .beat_last     (beat_last[engine]),
      .beat_user     (beat_user[engine]),
      .head_port     (head_port[engine]),
      .head_stripes  (head_stripes[engine]),
      .done_take     (done_take),
      .done_send     (m_cpl_data[CPL_SEND_LSB +: SEND_W]),
      .done_port     (m_cpl_data[CPL_PORT_LSB +: PORT_W]),
      .head_late     (head_late[engine]),
      .beat_pop      (beat_pop[engine])
    );

    assign beat_slice_user[engine] = beat_user[engine][SLICE_USER_W-1:0];
    assign head_send[engine] = beat_user[engine][USER_SEND_LSB +: SEND_W];
    assign head_index[engine] = beat_user[engine][USER_INDEX_LSB +: INDEX_W];

    for (genvar port = 0; port < PORTS; port++) begin : g_selected
      assign selected_by[engine][port] = select[port][engine];
    end

    assign beat_pop[engine] = beat_valid[engine] && ((|selected_by[engine]) || discard[engine]);
  end

  // heads that waited across their send's completion, dropped here as late
  assign done_take = m_cpl_valid && m_cpl_ready;

  tso_late_discard u_late_discard (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .head_late  (head_late),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .head_port  (head_port),
    .discard    (discard),
    .late_drop  (late_drop)
  );

  // admission and arbitration for each slice input
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [ENGINES-1:0] head_valid;

    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_head
      assign head_valid[engine] = beat_valid[engine] && beat_first[engine] && !head_late[engine]
        && (head_port[engine] == PORT_INDEX_W'(port));
    end

    // u_slice0 gets its beats one cycle later, so its credits and key come back one stage sooner
    tso_slice_admission #(
      .RETURN_STAGES ((port == 0) ? 1 : 2)
    ) u_admission (
      .clk            (clk),
      .rst_n          (core_reset_n),
      .port_enable    (port_enable[port]),
      .head_valid     (head_valid),
      .head_waited    (beat_waited),
      .head_send      (head_send),
      .head_index     (head_index),
      .head_stripes   (head_stripes),
      .beat_valid     (beat_valid),
      .beat_last      (beat_last),
      .credit_entries (credit_entries[port]),
      .credit_stripes (credit_stripes[port]),
      .expect_valid   (expect_valid[port]),
      .expect_send    (expect_send[port]),
      .expect_index   (expect_index[port]),
      .select         (select[port]),
      .refused        (window_refused[port])
    );
  end

  tso_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_last  (beat_last),
    .beat_user  (beat_slice_user),
    .select     (select),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_last    (in_last),
    .in_user    (in_user)
  );

  // sends and completions
  tso_send_table u_send_table (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .intake_enable   (intake_enable),
    .s_post_valid    (s_post_valid),
    .s_post_ready    (s_post_ready),
    .s_post_data     (s_post_data[POST_TAG_LSB+TAG_W-1:0]),
    .post_error      (post_error),
    .clear_valid     (clear_valid),
    .clear_send      (clear_send),
    .completion_full (completion_full),
    .send_valid      (send_valid),
    .send_ready      (send_ready),
    .send_id         (send_id),
    .send_conn       (send_conn),
    .send_count      (send_count),
    .send_seq_load   (send_seq_load),
    .send_seq        (send_seq),
    .send_tag        (send_tag)
  );

  tso_completion u_completion (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .push        (send_valid & send_ready),
    .push_send   (send_id),
    .push_tag    (send_tag),
    .done_valid  (done_valid),
    .full        (completion_full),
    .m_cpl_valid (m_cpl_valid),
    .m_cpl_ready (m_cpl_ready),
    .m_cpl_data  (m_cpl_data),
    .clear_valid (clear_valid),
    .clear_send  (clear_send),
    .taken       (done_taken)
  );

  // u_slice0's segments take one more stage around the keep-out, and so does its completion notice, so
  // that a head and a completion that meet at the pins meet in the slice in the same order
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      done_taken_relay <= 1'b0;
    end else begin
      done_taken_relay <= done_taken[0];
    end
  end

  // status, connection access and registers
  tso_status u_status (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .slice_event    (cfg_event),
    .late_drop      (late_drop),
    .window_refused (window_refused),
    .post_error     (post_error),
    .clear_toggle   (clear_toggle),
    .clear_mask     (clear_mask),
    .status         (status),
    .drops          (drops),
    .post_errors    (post_errors)
  );

  tso_state_bridge u_state_bridge (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .request       (request),
    .request_write (request_write),
    .request_port  (request_port),
    .request_conn  (request_conn),
    .request_data  (request_data),
    .busy          (bridge_busy),
    .done          (bridge_done),
    .read_data     (bridge_data),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_write     (cfg_write),
    .cfg_conn      (cfg_conn),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata)
  );

  tso_regfile u_regfile (
    .axil_clk       (axil_clk),
    .rst_n          (axil_reset_n),
    .core_ready     (core_ready),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .port_enable    (port_enable),
    .clear_toggle   (clear_toggle),
    .clear_mask     (clear_mask),
    .status         (status),
    .drops          (drops),
    .post_errors    (post_errors),
    .request        (request),
    .request_write  (request_write),
    .request_port   (request_port),
    .request_conn   (request_conn),
    .request_data   (request_data),
    .bridge_busy    (bridge_busy),
    .bridge_done    (bridge_done),
    .bridge_data    (bridge_data)
  );

  // slices
  assign scan_out[TOP_CHAINS-1:0] = '0;

  tso_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_reset_n[0]),
    .in_valid          (in_valid[0]),
    .in_data           (in_data[0]),
    .in_keep           (in_keep[0]),
    .in_last           (in_last[0]),
    .in_user           (in_user[0]),
    .in_credit_entries (credit_entries[0]),
    .in_credit_stripes (credit_stripes[0]),
    .in_expect_valid   (expect_valid[0]),
    .in_expect_send    (expect_send[0]),
    .in_expect_index   (expect_index[0]),
    .send_valid        (send_valid[0]),
    .send_ready        (send_ready[0]),
    .send_id           (send_id[0]),
    .send_conn         (send_conn[0]),
    .send_count        (send_count[0]),
    .send_seq_load     (send_seq_load[0]),
    .send_seq          (send_seq[0]),
    .done_valid        (done_valid[0]),
    .done_taken        (done_taken_relay),
    .mac_tvalid        (m_mac0_tvalid),
    .mac_tready        (m_mac0_tready),
    .mac_tdata         (m_mac0_tdata),
    .mac_tkeep         (m_mac0_tkeep),
    .mac_tlast         (m_mac0_tlast),
    .cfg_valid         (cfg_valid[0]),
    .cfg_ready         (cfg_ready[0]),
    .cfg_write         (cfg_write[0]),
    .cfg_conn          (cfg_conn[0]),
    .cfg_wdata         (cfg_wdata[0]),
    .cfg_rvalid        (cfg_rvalid[0]),
    .cfg_rdata         (cfg_rdata[0]),
    .cfg_event         (cfg_event[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[TOP_CHAINS + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[TOP_CHAINS + 0 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  tso_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_reset_n[1]),
    .in_valid          (in_valid[1]),
    .in_data           (in_data[1]),
    .in_keep           (in_keep[1]),
    .in_last           (in_last[1]),
    .in_user           (in_user[1]),
    .in_credit_entries (credit_entries[1]),
    .in_credit_stripes (credit_stripes[1]),
    .in_expect_valid   (expect_valid[1]),
    .in_expect_send    (expect_send[1]),
    .in_expect_index   (expect_index[1]),
    .send_valid        (send_valid[1]),
    .send_ready        (send_ready[1]),
    .send_id           (send_id[1]),
    .send_conn         (send_conn[1]),
    .send_count        (send_count[1]),
    .send_seq_load     (send_seq_load[1]),
    .send_seq          (send_seq[1]),
    .done_valid        (done_valid[1]),
    .done_taken        (done_taken[1]),
    .mac_tvalid        (m_mac1_tvalid),
    .mac_tready        (m_mac1_tready),
    .mac_tdata         (m_mac1_tdata),
    .mac_tkeep         (m_mac1_tkeep),
    .mac_tlast         (m_mac1_tlast),
    .cfg_valid         (cfg_valid[1]),
    .cfg_ready         (cfg_ready[1]),
    .cfg_write         (cfg_write[1]),
    .cfg_conn          (cfg_conn[1]),
    .cfg_wdata         (cfg_wdata[1]),
    .cfg_rvalid        (cfg_rvalid[1]),
    .cfg_rdata         (cfg_rdata[1]),
    .cfg_event         (cfg_event[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[TOP_CHAINS + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[TOP_CHAINS + 1 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  tso_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_reset_n[2]),
    .in_valid          (in_valid[2]),
    .in_data           (in_data[2]),
    .in_keep           (in_keep[2]),
    .in_last           (in_last[2]),
    .in_user           (in_user[2]),
    .in_credit_entries (credit_entries[2]),
    .in_credit_stripes (credit_stripes[2]),
    .in_expect_valid   (expect_valid[2]),
    .in_expect_send    (expect_send[2]),
    .in_expect_index   (expect_index[2]),
    .send_valid        (send_valid[2]),
    .send_ready        (send_ready[2]),
    .send_id           (send_id[2]),
    .send_conn         (send_conn[2]),
    .send_count        (send_count[2]),
    .send_seq_load     (send_seq_load[2]),
    .send_seq          (send_seq[2]),
    .done_valid        (done_valid[2]),
    .done_taken        (done_taken[2]),
    .mac_tvalid        (m_mac2_tvalid),
    .mac_tready        (m_mac2_tready),
    .mac_tdata         (m_mac2_tdata),
    .mac_tkeep         (m_mac2_tkeep),
    .mac_tlast         (m_mac2_tlast),
    .cfg_valid         (cfg_valid[2]),
    .cfg_ready         (cfg_ready[2]),
    .cfg_write         (cfg_write[2]),
    .cfg_conn          (cfg_conn[2]),
    .cfg_wdata         (cfg_wdata[2]),
    .cfg_rvalid        (cfg_rvalid[2]),
    .cfg_rdata         (cfg_rdata[2]),
    .cfg_event         (cfg_event[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS])
  );

  tso_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_reset_n[3]),
    .in_valid          (in_valid[3]),
    .in_data           (in_data[3]),
    .in_keep           (in_keep[3]),
    .in_last           (in_last[3]),
    .in_user           (in_user[3]),
    .in_credit_entries (credit_entries[3]),
    .in_credit_stripes (credit_stripes[3]),
    .in_expect_valid   (expect_valid[3]),
    .in_expect_send    (expect_send[3]),
    .in_expect_index   (expect_index[3]),
    .send_valid        (send_valid[3]),
    .send_ready        (send_ready[3]),
    .send_id           (send_id[3]),
    .send_conn         (send_conn[3]),
    .send_count        (send_count[3]),
    .send_seq_load     (send_seq_load[3]),
    .send_seq          (send_seq[3]),
    .done_valid        (done_valid[3]),
    .done_taken        (done_taken[3]),
    .mac_tvalid        (m_mac3_tvalid),
    .mac_tready        (m_mac3_tready),
    .mac_tdata         (m_mac3_tdata),
    .mac_tkeep         (m_mac3_tkeep),
    .mac_tlast         (m_mac3_tlast),
    .cfg_valid         (cfg_valid[3]),
    .cfg_ready         (cfg_ready[3]),
    .cfg_write         (cfg_write[3]),
    .cfg_conn          (cfg_conn[3]),
    .cfg_wdata         (cfg_wdata[3]),
    .cfg_rvalid        (cfg_rvalid[3]),
    .cfg_rdata         (cfg_rdata[3]),
    .cfg_event         (cfg_event[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS])
  );

endmodule
