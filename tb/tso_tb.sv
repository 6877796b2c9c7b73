module tso_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tso_pkg::*;
  import tso_model_pkg::*;

  localparam real DEFAULT_PERIOD_NS = 0.941176;
  localparam int DROP_SETTLE = 24;
  localparam int ROUND_ROBIN_SLACK = 16;
  localparam int COMPLETIONS_IN_FLIGHT = 2;
  localparam int MAX_PRINTED = 40;
  localparam longint FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // The specification bounds the first-beat latency through an idle slice at 10 cycles. The bench holds
  // the RTL to its own 7, so that a cycle lost in the cut-through path fails.
  localparam int SLICE_LATENCY = 7;
  localparam int COUNTER_MAX = 65535;

  // run settings
  string test_name;
  string test_list[$];
  int seed;
  real period_ns;
  longint cycle_limit;
  longint aclken_fault;

  tso_random random_source;
  tso_model model;

  longint cycle;
  int errors;
  bit checking;
  bit finished;
  event step_done;

  // clock, resets and test inputs
  logic clk;
  logic rst_n;
  logic s_axil_aclken;
  logic s_axil_aresetn;
  logic scan_en;
  logic test_mode;
  logic [ALL_CHAINS-1:0] scan_in;
  wire [ALL_CHAINS-1:0] scan_out;
  bit axil_edge_now;
  bit axil_edge_before;
  bit aclken_started;

  // engines
  logic eng_tvalid[PORTS];
  logic [DATA_W-1:0] eng_tdata[PORTS];
  logic [KEEP_W-1:0] eng_tkeep[PORTS];
  logic eng_tlast[PORTS];
  logic [ENGINE_USER_W-1:0] eng_tuser[PORTS];
  wire eng_tready[PORTS];

  // scheduler
  logic s_post_valid;
  wire s_post_ready;
  logic [POST_W-1:0] s_post_data;
  wire m_cpl_valid;
  logic m_cpl_ready;
  wire [CPL_W-1:0] m_cpl_data;

  // register access
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [AXIL_ADDR_W-1:0] s_axil_awaddr;
  logic s_axil_wvalid;
  wire s_axil_wready;
  logic [AXIL_DATA_W-1:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  wire s_axil_bvalid;
  logic s_axil_bready;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  wire s_axil_arready;
  logic [AXIL_ADDR_W-1:0] s_axil_araddr;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire [AXIL_DATA_W-1:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;

  // MACs
  wire mac_tvalid[PORTS];
  logic mac_tready[PORTS];
  wire [DATA_W-1:0] mac_tdata[PORTS];
  wire [KEEP_W-1:0] mac_tkeep[PORTS];
  wire mac_tlast[PORTS];

  tso_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_eng0_tvalid(eng_tvalid[0]),
    .s_eng0_tready(eng_tready[0]),
    .s_eng0_tdata(eng_tdata[0]),
    .s_eng0_tkeep(eng_tkeep[0]),
    .s_eng0_tlast(eng_tlast[0]),
    .s_eng0_tuser(eng_tuser[0]),
    .s_eng1_tvalid(eng_tvalid[1]),
    .s_eng1_tready(eng_tready[1]),
    .s_eng1_tdata(eng_tdata[1]),
    .s_eng1_tkeep(eng_tkeep[1]),
    .s_eng1_tlast(eng_tlast[1]),
    .s_eng1_tuser(eng_tuser[1]),
    .s_eng2_tvalid(eng_tvalid[2]),
    .s_eng2_tready(eng_tready[2]),
    .s_eng2_tdata(eng_tdata[2]),
    .s_eng2_tkeep(eng_tkeep[2]),
    .s_eng2_tlast(eng_tlast[2]),
    .s_eng2_tuser(eng_tuser[2]),
    .s_eng3_tvalid(eng_tvalid[3]),
    .s_eng3_tready(eng_tready[3]),
    .s_eng3_tdata(eng_tdata[3]),
    .s_eng3_tkeep(eng_tkeep[3]),
    .s_eng3_tlast(eng_tlast[3]),
    .s_eng3_tuser(eng_tuser[3]),
    .s_post_valid(s_post_valid),
    .s_post_ready(s_post_ready),
    .s_post_data(s_post_data),
    .m_cpl_valid(m_cpl_valid),
    .m_cpl_ready(m_cpl_ready),
    .m_cpl_data(m_cpl_data),
    .s_axil_aclken(s_axil_aclken),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .m_mac0_tvalid(mac_tvalid[0]),
    .m_mac0_tready(mac_tready[0]),
    .m_mac0_tdata(mac_tdata[0]),
    .m_mac0_tkeep(mac_tkeep[0]),
    .m_mac0_tlast(mac_tlast[0]),
    .m_mac1_tvalid(mac_tvalid[1]),
    .m_mac1_tready(mac_tready[1]),
    .m_mac1_tdata(mac_tdata[1]),
    .m_mac1_tkeep(mac_tkeep[1]),
    .m_mac1_tlast(mac_tlast[1]),
    .m_mac2_tvalid(mac_tvalid[2]),
    .m_mac2_tready(mac_tready[2]),
    .m_mac2_tdata(mac_tdata[2]),
    .m_mac2_tkeep(mac_tkeep[2]),
    .m_mac2_tlast(mac_tlast[2]),
    .m_mac3_tvalid(mac_tvalid[3]),
    .m_mac3_tready(mac_tready[3]),
    .m_mac3_tdata(mac_tdata[3]),
    .m_mac3_tkeep(mac_tkeep[3]),
    .m_mac3_tlast(mac_tlast[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // stimulus state
  tso_segment plan_order[PORTS][$];
  tso_segment dispatch_queue[PORTS][$];
  tso_segment forced[PORTS][$];
  tso_segment drop_settle[$];
  tso_send post_queue[$];
  tso_send post_current;
  tso_send reserved[int];
  int held_stripes[PORTS];
  int held_entries[PORTS];
  int window_limit;
  int entry_limit;

  tso_segment engine_segment[PORTS];
  int engine_beat[PORTS];
  int engine_shown[PORTS];
  int engine_gap[PORTS];
  int engine_ports[PORTS];
  int engine_rotor[PORTS];
  bit engine_paused[PORTS];
  bit engine_abort;
  bit post_abort;
  int gap_percent;

  int mac_ready_percent;
  bit mac_stopped[PORTS];
  int cpl_ready_percent;
  bit cpl_hold;

  // feeder settings
  bit feeding;
  int feed_ports;
  int feed_depth;
  int feed_sends;
  int feed_count_min;
  int feed_count_max;
  int feed_beats_min;
  int feed_beats_max;
  int feed_disorder_percent;
  int feed_displacement;
  int feed_seq_load_percent;
  int feed_late_post_percent;
  int feed_conns[PORTS][$];
  int length_list[PORTS][$];
  bit feed_displaced[PORTS];
  bit tunnel_headers;

  // measurements
  longint mac_beats[PORTS];
  bit watch_idle;
  int idle_reported[PORTS];
  int latency_max;
  bit latency_record;
  longint first_accept_cycle;
  longint last_accept_cycle;
  int completion_ports[$];
  tso_segment last_retired[PORTS];
  longint retired_count;

  // reset windows, in core edges
  longint core_quiet_at;
  longint core_ready_at;
  longint core_reset_first;
  longint core_reset_release;
  longint axil_reset_first;
  longint axil_reset_release;

  // register access monitor
  bit axil_abort;
  longint axil_aw_count;
  longint axil_w_count;
  longint axil_b_count;
  longint axil_ar_count;
  longint axil_r_count;
  longint axil_last_aw;
  longint axil_last_w;
  longint axil_last_ar;
  longint first_awready;
  longint first_wready;
  longint first_arready;
  logic [40:0] axil_outputs_before;
  bit axil_armed;
  bit b_hold;
  bit r_hold;
  logic [1:0] b_held;
  logic [33:0] r_held;

  // egress monitor
  bit mac_hold[PORTS];
  logic [DATA_W+KEEP_W:0] mac_held[PORTS];
  bit cpl_held_valid;
  logic [CPL_W-1:0] cpl_held;

  // sends that hold each port's current slot while the counters are driven to saturation
  tso_send saturation_sends[PORTS];

  // reads made during traffic, checked against the connection's history at the end
  int deferred_port[$];
  int deferred_conn[$];
  bit [63:0] deferred_value[$];

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    else if (errors == MAX_PRINTED + 1)
      $display("BENCH FAIL: cycle %0d: further errors are counted only", cycle);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic string describe();
    string text;
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      text = {text, $sformatf("\n  port %0d: %0d planned segments, %0d to dispatch, %0d stripes held, %0d sends in the model, %0d completions waiting",
                              p, plan_order[p].size(), dispatch_queue[p].size(), held_stripes[p], model.order[p].size(), model.completions[p].size())};
      if (plan_order[p].size() > 0)
        text = {text, $sformatf(", next %s (dispatched %0d, sent %0d)", plan_order[p][0].name(), plan_order[p][0].dispatched, plan_order[p][0].sent)};
    end
    for (int e = 0; e < PORTS; e++)
      if (engine_segment[e] != null)
        text = {text, $sformatf("\n  engine %0d: %s beat %0d, tready %0d", e, engine_segment[e].name(), engine_beat[e], eng_tready[e])};
    text = {text, $sformatf("\n  posts waiting %0d, current %0d", post_queue.size(), post_current != null)};
    return text;
  endfunction

  // clock
  task automatic run_clock();
    real low;
    real high;
    longint total;
    total = longint'(period_ns * 1000.0 + 0.5);
    low = real'(total / 2) / 1000.0;
    high = real'(total - total / 2) / 1000.0;
    forever begin
      #(low) clk = 1;
      #(high) clk = 0;
    end
  endtask

  task automatic tick(int count = 1);
    repeat (count)
      @(step_done);
  endtask

  // one step per core edge; every DUT output is read as sampled at the edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    axil_edge_before = axil_edge_now;
    axil_edge_now = s_axil_aclken;
    if (aclken_fault > 0 && cycle >= aclken_fault && s_axil_aclken)
      aclken_fault = 0;
    else
      s_axil_aclken <= !s_axil_aclken;
    if (checking) begin
      reset_window_check();
      axil_monitor();
      completion_step();
      for (int p = 0; p < PORTS; p++)
        mac_step(p);
    end
    for (int e = 0; e < PORTS; e++)
      engine_step(e);
    post_step();
    settle_drops();
    ready_policy();
    if (cycle > cycle_limit && !finished) begin
      fail($sformatf("watchdog: run %s did not finish within %0d cycles%s", test_name, cycle_limit, describe()));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    -> step_done;
  end

  // The constraints define axil_clk by the edges of clk, which holds only while s_axil_aclken is high in
  // exactly every other core cycle. +aclken_fault=N holds it high for two cycles once, from cycle N.
  always @(posedge clk)
    aclken_started <= 1;

  assert property (@(posedge clk) aclken_started |-> s_axil_aclken != $past(s_axil_aclken))
    else fail("s_axil_aclken held its level over two core edges, so axil_clk lost an edge");

  // ports must stay quiet while the logic behind them is in reset
  task automatic reset_window_check();
    bit any_ready;
    any_ready = s_post_ready;
    for (int e = 0; e < PORTS; e++)
      any_ready |= eng_tready[e];
    if (core_reset_first >= 0 && core_quiet_at < 0 && cycle > core_reset_first && !any_ready)
      core_quiet_at = cycle;
    if (core_reset_release >= 0 && core_reset_release < FOREVER && core_ready_at < 0 && cycle > core_reset_release && any_ready) begin
      core_ready_at = cycle;
      note($sformatf("core reset: s_post_ready and every s_engN_tready sampled low from E+%0d, a ready sampled high again at R+%0d",
                     core_quiet_at - core_reset_first, core_ready_at - core_reset_release));
    end
    if (core_reset_first >= 0 && cycle >= core_reset_first + 4 && cycle <= core_reset_release + 4) begin
      for (int e = 0; e < PORTS; e++)
        if (eng_tready[e])
          fail($sformatf("s_eng%0d_tready high while the core is in reset (rst_n first sampled low at %0d)", e, core_reset_first));
      if (s_post_ready)
        fail($sformatf("s_post_ready high while the core is in reset (rst_n first sampled low at %0d)", core_reset_first));
    end
    if (core_reset_first >= 0 && cycle >= core_reset_first + 5 && cycle <= core_reset_release + 4)
      if (m_cpl_valid)
        fail($sformatf("m_cpl_valid high while the core is in reset (rst_n first sampled low at %0d)", core_reset_first));
    if (core_reset_first >= 0 && cycle >= core_reset_first + 6 && cycle <= core_reset_release + 5)
      for (int p = 0; p < PORTS; p++)
        if (mac_tvalid[p])
          fail($sformatf("m_mac%0d_tvalid high while the core is in reset (rst_n first sampled low at %0d)", p, core_reset_first));
    if (axil_edge_now && core_reset_first >= 0 && cycle >= core_reset_first + 4 && cycle <= core_reset_release + 4)
      if (s_axil_awready || s_axil_wready || s_axil_arready)
        fail($sformatf("AXI4-Lite ready high (aw %0d w %0d ar %0d) while the core is in reset (rst_n first sampled low at %0d)",
                       s_axil_awready, s_axil_wready, s_axil_arready, core_reset_first));
    if (axil_edge_now && axil_reset_first >= 0 && cycle >= axil_reset_first + 8 && cycle <= axil_reset_release + 4)
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail($sformatf("AXI4-Lite output high (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d) in the AXI4-Lite reset",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
  endtask

  function automatic bit in_core_reset_span();
    return core_reset_first >= 0 && cycle > core_reset_first && cycle <= core_reset_release + 5;
  endfunction

  // beats and completions here are already reported by the window check
  function automatic bit in_core_reset_hold(int first);
    return core_reset_first >= 0 && cycle >= core_reset_first + first && cycle <= core_reset_release + 4;
  endfunction

  function automatic bit in_axil_reset_span();
    return axil_reset_first >= 0 && cycle > axil_reset_first && cycle <= axil_reset_release + 4;
  endfunction

  // AXI4-Lite handshakes and output rules
  task automatic axil_monitor();
    logic [40:0] outputs;
    bit aw;
    bit w;
    bit b;
    bit ar;
    bit r;
    outputs = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp, s_axil_rdata};
    if (axil_edge_now) begin
      if (first_awready < 0 && s_axil_awready)
        first_awready = cycle;
      if (first_wready < 0 && s_axil_wready)
        first_wready = cycle;
      if (first_arready < 0 && s_axil_arready)
        first_arready = cycle;
    end
    if (axil_armed && !axil_edge_before && outputs !== axil_outputs_before && !in_axil_reset_span())
      fail($sformatf("AXI4-Lite outputs changed after a core edge that is not an axil_clk edge (%h to %h)", axil_outputs_before, outputs));
    axil_outputs_before = outputs;
    axil_armed = 1;
    if (!axil_edge_now)
      return;

    if (in_axil_reset_span() && cycle >= axil_reset_first + 4) begin
      axil_aw_count = 0;
      axil_w_count = 0;
      axil_b_count = 0;
      axil_ar_count = 0;
      axil_r_count = 0;
      b_hold = 0;
      r_hold = 0;
    end

    if (b_hold && (!s_axil_bvalid || s_axil_bresp != b_held) && !in_axil_reset_span())
      fail("s_axil_bvalid or bresp changed before the response was taken");
    if (r_hold && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_held) && !in_axil_reset_span())
      fail("s_axil_rvalid, rresp or rdata changed before the response was taken");

    aw = s_axil_awvalid && s_axil_awready;
    w = s_axil_wvalid && s_axil_wready;
    b = s_axil_bvalid && s_axil_bready;
    ar = s_axil_arvalid && s_axil_arready;
    r = s_axil_rvalid && s_axil_rready;
    if (aw) begin
      axil_aw_count++;
      axil_last_aw = cycle;
    end
    if (w) begin
      axil_w_count++;
      axil_last_w = cycle;
    end
    if (ar) begin
      axil_ar_count++;
      axil_last_ar = cycle;
    end
    if (b) begin
      if ((axil_aw_count < axil_w_count ? axil_aw_count : axil_w_count) <= axil_b_count)
        fail("write response with no write taken");
      axil_b_count++;
    end
    if (r) begin
      if (axil_ar_count <= axil_r_count)
        fail("read response with no read taken");
      axil_r_count++;
    end
    b_hold = s_axil_bvalid && !s_axil_bready;
    b_held = s_axil_bresp;
    r_hold = s_axil_rvalid && !s_axil_rready;
    r_held = {s_axil_rresp, s_axil_rdata};
  endtask

  // completions, checked before the MAC beats of the same edge
  task automatic completion_step();
    tso_send send;
    string message;
    int port;
    if (cpl_held_valid && (!m_cpl_valid || m_cpl_data != cpl_held) && !in_core_reset_span())
      fail($sformatf("m_cpl_valid or m_cpl_data changed before the completion was taken (%h)", cpl_held));
    cpl_held_valid = m_cpl_valid && !m_cpl_ready;
    cpl_held = m_cpl_data;
    if (!(m_cpl_valid && m_cpl_ready) || in_core_reset_hold(4))
      return;
    port = m_cpl_data[28:27];
    message = model.completion(m_cpl_data, cycle, send);
    if (message != "") begin
      fail(message);
      return;
    end
    reserved.delete(send.id);
    completion_ports.push_back(port);
  endtask

  // egress check of one port
  task automatic mac_step(int port);
    tso_segment retired;
    string message;
    if (mac_hold[port] && (!mac_tvalid[port] || {mac_tdata[port], mac_tkeep[port], mac_tlast[port]} != mac_held[port])
        && !in_core_reset_span())
      fail($sformatf("m_mac%0d_tvalid, tdata, tkeep or tlast changed before the beat was taken", port));
    mac_hold[port] = mac_tvalid[port] && !mac_tready[port];
    mac_held[port] = {mac_tdata[port], mac_tkeep[port], mac_tlast[port]};
    if (!(mac_tvalid[port] && mac_tready[port])) begin
      if (watch_idle && mac_tready[port] && idle_reported[port] < 3) begin
        idle_reported[port]++;
        if (plan_order[port].size() > 0 && last_retired[port] != null)
          note($sformatf("MAC %0d idle after %s (engine %0d to %0d, MAC %0d to %0d), next %s (engine %0d to %0d)", port,
                         last_retired[port].name(), last_retired[port].engine_first_cycle, last_retired[port].engine_last_cycle,
                         last_retired[port].mac_first_cycle, last_retired[port].mac_last_cycle, plan_order[port][0].name(),
                         plan_order[port][0].engine_first_cycle, plan_order[port][0].engine_last_cycle));
      end
      return;
    end
    mac_beats[port]++;
    if (in_core_reset_hold(5))
      return;
    message = model.mac_beat(port, mac_tdata[port], mac_tkeep[port], mac_tlast[port], cycle, retired);
    if (message != "")
      fail($sformatf("MAC %0d: %s", port, message));
    if (retired != null) begin
      retire(retired);
      last_retired[port] = retired;
    end
  endtask

  task automatic retire(tso_segment segment);
    int port;
    tso_send send;
    port = segment.port;
    retired_count++;
    if (plan_order[port].size() > 0 && plan_order[port][0] == segment)
      void'(plan_order[port].pop_front());
    else
      fail($sformatf("MAC %0d finished %s, which the stimulus had not planned next", port, segment.name()));
    if (segment.dispatched) begin
      held_stripes[port] -= segment.stripes();
      held_entries[port]--;
    end
    if (latency_record && segment.engine_first_cycle >= 0) begin
      int latency;
      // the top's stages from the engine port to the slice input register: 3, and 4 on port 0
      latency = int'(segment.mac_first_cycle - segment.engine_first_cycle) - (segment.port == 0 ? 4 : 3);
      note($sformatf("%s of %0d beats: first beat at the MAC %0d cycles after it entered the slice", segment.name(), segment.beats(), latency));
      if (latency != SLICE_LATENCY)
        fail($sformatf("%s reached the MAC %0d cycles after the slice input register, expected exactly %0d (engine port at %0d, MAC at %0d)",
                       segment.name(), latency, SLICE_LATENCY, segment.engine_first_cycle, segment.mac_first_cycle));
      if (latency > latency_max)
        latency_max = latency;
    end
    send = segment.owner;
    if (send.done && send.gapless) begin
      int beats;
      int span;
      beats = 0;
      foreach (send.segments[i])
        beats += send.segments[i].mac_beats();
      span = int'(send.done_cycle - send.segments[0].mac_first_cycle) + 1;
      if (span != beats)
        fail($sformatf("MAC %0d took %0d cycles for the %0d beats of %s, whose segments came in order at full rate", port, span, beats, send.name()));
    end
  endtask

  // engines
  task automatic engine_step(int engine);
    tso_segment segment;
    segment = engine_segment[engine];
    if (eng_tvalid[engine] && eng_tready[engine] && segment != null) begin
      if (engine_beat[engine] == 0)
        segment.engine_first_cycle = cycle;
      engine_beat[engine]++;
      if (engine_beat[engine] == segment.engine_beats) begin
        segment.sent = 1;
        segment.engine_last_cycle = cycle;
        if (segment.drop)
          drop_settle.push_back(segment);
        segment = null;
        engine_segment[engine] = null;
      end else if (segment.gap_beat == engine_beat[engine])
        engine_gap[engine] = segment.gap_cycles;
      else if (gap_percent > 0 && random_source.chance(gap_percent))
        engine_gap[engine] = random_source.range(1, 3);
    end

    if (engine_abort) begin
      engine_segment[engine] = null;
      eng_tvalid[engine] <= 0;
      return;
    end

    if (segment == null && !engine_paused[engine]) begin
      segment = dispatch(engine);
      engine_segment[engine] = segment;
      engine_beat[engine] = 0;
      engine_shown[engine] = -1;
      engine_gap[engine] = 0;
    end

    if (segment != null && engine_gap[engine] == 0) begin
      if (engine_shown[engine] != engine_beat[engine]) begin
        int beat;
        bit [DATA_W-1:0] junk;
        beat = engine_beat[engine];
        engine_shown[engine] = beat;
        eng_tvalid[engine] <= 1;
        eng_tdata[engine] <= segment.beat_data(beat);
        eng_tkeep[engine] <= segment.keep[beat];
        eng_tlast[engine] <= beat == segment.engine_beats - 1;
        junk = random_source.wide();
        eng_tuser[engine] <= beat == 0 ? segment.user() : junk[ENGINE_USER_W-1:0];
      end
    end else begin
      eng_tvalid[engine] <= 0;
      if (engine_gap[engine] > 0)
        engine_gap[engine]--;
    end
  endtask

  // engine window: other segments hold at most window_limit stripes
  function automatic bit fits(int port, tso_segment segment);
    int stripes;
    int entries;
    tso_segment expected;
    stripes = held_stripes[port];
    entries = held_entries[port];
    if (plan_order[port].size() > 0) begin
      expected = plan_order[port][0];
      if (expected == segment)
        return 1;
      if (expected.dispatched) begin
        stripes -= expected.stripes();
        entries--;
      end
    end
    return stripes + segment.stripes() <= window_limit && entries + 1 <= entry_limit;
  endfunction

  function automatic tso_segment pick(int port);
    tso_segment head;
    tso_segment expected;
    if (dispatch_queue[port].size() == 0)
      return null;
    head = dispatch_queue[port][0];
    if (fits(port, head)) begin
      void'(dispatch_queue[port].pop_front());
      return head;
    end
    if (plan_order[port].size() == 0)
      return null;
    expected = plan_order[port][0];
    if (expected.dispatched)
      return null;
    foreach (dispatch_queue[port][i])
      if (dispatch_queue[port][i] == expected) begin
        dispatch_queue[port].delete(i);
        return expected;
      end
    return null;
  endfunction

  function automatic tso_segment dispatch(int engine);
    tso_segment segment;
    segment = null;
    if (forced[engine].size() > 0)
      segment = forced[engine].pop_front();
    else
      for (int step = 0; step < PORTS && segment == null; step++) begin
        int port;
        port = (engine_rotor[engine] + step) % PORTS;
        if (engine_ports[engine] & (1 << port)) begin
          segment = pick(port);
          if (segment != null)
            engine_rotor[engine] = (port + 1) % PORTS;
        end
      end
    if (segment != null) begin
      segment.dispatched = 1;
      held_stripes[segment.port] += segment.stripes();
      held_entries[segment.port]++;
    end
    return segment;
  endfunction

  task automatic settle_drops();
    while (drop_settle.size() > 0 && drop_settle[0].engine_last_cycle + DROP_SETTLE <= cycle) begin
      tso_segment segment;
      segment = drop_settle.pop_front();
      held_stripes[segment.port] -= segment.stripes();
      held_entries[segment.port]--;
    end
  endtask

  // descriptor posts
  task automatic post_step();
    string message;
    bit [DATA_W-1:0] junk;
    if (s_post_valid && s_post_ready && post_current != null) begin
      message = model.post(post_current.descriptor(), post_current, cycle);
      if (message != "")
        fail(message);
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      post_current = null;
    end
    if (post_abort) begin
      post_current = null;
      s_post_valid <= 0;
      return;
    end
    if (post_current == null && post_queue.size() > 0 && post_queue[0].post_after <= cycle
        && (post_queue[0].after_completion == null || post_queue[0].after_completion.completed)) begin
      post_current = post_queue.pop_front();
      s_post_valid <= 1;
      s_post_data <= post_current.descriptor();
    end else if (post_current == null) begin
      junk = random_source.wide();
      s_post_valid <= 0;
      s_post_data <= junk[POST_W-1:0];
    end
  endtask

  task automatic ready_policy();
    for (int p = 0; p < PORTS; p++)
      mac_tready[p] <= !mac_stopped[p] && (mac_ready_percent >= 100 || random_source.chance(mac_ready_percent));
    m_cpl_ready <= !cpl_hold && (cpl_ready_percent >= 100 || random_source.chance(cpl_ready_percent));
  endtask

  // planning sends and segments
  function automatic int allocate_id();
    int id;
    id = random_source.range(0, SENDS - 1);
    while (reserved.exists(id))
      id = (id + 1) % SENDS;
    return id;
  endfunction

  function automatic int frame_length(int beats);
    int low;
    if (tunnel_headers && beats == MAX_FRAME_BEATS && random_source.chance(25))
      return 32 * MAX_FRAME_BEATS;
    low = 32 * (beats - 1) + 1;
    if (low < 18)
      low = 18;
    return random_source.range(low, 32 * beats);
  endfunction

  function automatic tso_segment make_segment(tso_send send, int index, int beats, int header_offset = -1);
    tso_segment segment;
    tso_connection connection;
    segment = new();
    connection = model.connections[send.port][send.conn];
    segment.port = send.port;
    segment.send = send.id;
    segment.index = index;
    segment.conn = send.conn;
    segment.owner = send;
    segment.frame_len = frame_length(beats);
    if (tunnel_headers) begin
      segment.fill_tunnel(random_source, connection.source_address, connection.destination_address,
                          {8'd172, 8'd16, 8'(send.port), 8'd1}, {8'd172, 8'd16, 8'(send.port), 8'd2}, random_source.chance(30));
      return segment;
    end
    segment.fill(random_source, connection.source_address, connection.destination_address, 1);
    if (header_offset >= 0 && 2 * header_offset + 40 <= segment.frame_len) begin
      while (!segment.real_headers || segment.ip_offset != header_offset)
        segment.fill(random_source, connection.source_address, connection.destination_address, 1);
    end
    return segment;
  endfunction

  function automatic tso_send new_send(int port, int conn, int count, bit seq_load = 0);
    tso_send send;
    send = new();
    send.id = allocate_id();
    send.port = port;
    send.conn = conn;
    send.count = count;
    send.seq_load = seq_load;
    send.seq_start = random_source.next();
    send.tag = random_source.range(0, 65535);
    send.reserved = random_source.range(0, 65535);
    reserved[send.id] = send;
    return send;
  endfunction

  // a send whose segments the feeder or a test hands to the engines
  function automatic tso_send plan_send(int port, int conn, int count, int beats_min, int beats_max, bit automatic_dispatch,
                                        int post_delay = 0, bit seq_load = 0);
    tso_send send;
    send = new_send(port, conn, count, seq_load);
    for (int i = 0; i < count; i++) begin
      int beats;
      if (length_list[port].size() > 0)
        beats = length_list[port].pop_front();
      else
        beats = random_source.range(beats_min, beats_max);
      send.segments.push_back(make_segment(send, i, beats));
    end
    foreach (send.segments[i]) begin
      plan_order[port].push_back(send.segments[i]);
      if (automatic_dispatch)
        queue_for_dispatch(send.segments[i]);
    end
    send.post_after = cycle + post_delay;
    post_queue.push_back(send);
    return send;
  endfunction

  function automatic void queue_for_dispatch(tso_segment segment, int displacement = -1);
    int port;
    int position;
    port = segment.port;
    if (displacement < 0) begin
      displacement = 0;
      if (!feed_displaced[port] && random_source.chance(feed_disorder_percent))
        displacement = random_source.range(1, feed_displacement);
      feed_displaced[port] = displacement > 0;
    end
    position = dispatch_queue[port].size() - displacement;
    if (position < 0)
      position = 0;
    dispatch_queue[port].insert(position, segment);
  endfunction

  function automatic void post_discarded(int id, int port, int count);
    tso_send send;
    send = new();
    send.id = id;
    send.port = port;
    send.conn = random_source.range(0, CONNECTIONS - 1);
    send.count = count;
    send.tag = random_source.range(0, 65535);
    send.discard = 1;
    send.post_after = cycle;
    post_queue.push_back(send);
  endfunction

  function automatic int outstanding_sends(int port);
    int count;
    count = 0;
    foreach (reserved[id])
      if (reserved[id].port == port)
        count++;
    return count;
  endfunction

  task automatic feeder();
    while (feeding) begin
      for (int p = 0; p < PORTS; p++)
        if ((feed_ports & (1 << p)) && dispatch_queue[p].size() < feed_depth && outstanding_sends(p) < feed_sends
            && feed_conns[p].size() > 0) begin
          int conn;
          int delay;
          conn = feed_conns[p][random_source.range(0, feed_conns[p].size() - 1)];
          delay = random_source.chance(feed_late_post_percent) ? random_source.range(20, 150) : 0;
          void'(plan_send(p, conn, random_source.range(feed_count_min, feed_count_max), feed_beats_min, feed_beats_max, 1,
                          delay, random_source.chance(feed_seq_load_percent)));
        end
      tick();
    end
  endtask

  function automatic bit idle();
    if (post_queue.size() > 0 || post_current != null || drop_settle.size() > 0)
      return 0;
    for (int p = 0; p < PORTS; p++)
      if (plan_order[p].size() > 0 || dispatch_queue[p].size() > 0 || forced[p].size() > 0 || engine_segment[p] != null
          || model.completions[p].size() > 0 || model.order[p].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic drain(int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    while (!idle()) begin
      tick();
      if (cycle > deadline) begin
        fail($sformatf("traffic did not drain within %0d cycles%s", limit, describe()));
        return;
      end
    end
  endtask

  task automatic wait_accepted(tso_send send, int limit = 4000);
    longint deadline;
    deadline = cycle + limit;
    while (!send.accepted) begin
      tick();
      if (cycle > deadline) begin
        fail($sformatf("post of %s not taken within %0d cycles", send.name(), limit));
        return;
      end
    end
  endtask

  task automatic wait_sent(tso_segment segment, int limit = 4000);
    longint deadline;
    deadline = cycle + limit;
    while (!segment.sent) begin
      tick();
      if (cycle > deadline) begin
        fail($sformatf("engine could not send %s within %0d cycles%s", segment.name(), limit, describe()));
        return;
      end
    end
  endtask

  task automatic wait_retired(tso_segment segment, int limit = 4000);
    longint deadline;
    deadline = cycle + limit;
    while (!segment.retired) begin
      tick();
      if (cycle > deadline) begin
        fail($sformatf("%s did not reach the MAC within %0d cycles%s", segment.name(), limit, describe()));
        return;
      end
    end
  endtask

  task automatic wait_completed(tso_send send, int limit = 4000);
    longint deadline;
    deadline = cycle + limit;
    while (!send.completed) begin
      tick();
      if (cycle > deadline) begin
        fail($sformatf("no completion for %s within %0d cycles%s", send.name(), limit, describe()));
        return;
      end
    end
  endtask

  function automatic void force_segment(int engine, tso_segment segment);
    forced[engine].push_back(segment);
  endfunction

  function automatic tso_segment drop_copy(tso_segment segment);
    tso_segment twin;
    twin = segment.copy();
    twin.drop = 1;
    return twin;
  endfunction

  // a segment of the send outside its planned list, to be dropped
  function automatic tso_segment stray_segment(tso_send send, int index, int beats);
    tso_segment segment;
    segment = make_segment(send, index, beats);
    segment.drop = 1;
    return segment;
  endfunction

  // a send built by a test, planned and posted now
  function automatic void post_planned(tso_send send);
    foreach (send.segments[i])
      plan_order[send.port].push_back(send.segments[i]);
    send.post_after = cycle;
    post_queue.push_back(send);
  endfunction

  // the id of a completed send, taken again on its port
  function automatic tso_send reuse_id(tso_send old, int count, int beats);
    tso_send send;
    send = new_send(old.port, old.conn, count);
    reserved.delete(send.id);
    send.id = old.id;
    reserved[send.id] = send;
    for (int i = 0; i < count; i++)
      send.segments.push_back(make_segment(send, i, beats));
    return send;
  endfunction

  // length errors
  function automatic void lengthen(tso_segment segment, int extra);
    int old_beats;
    old_beats = segment.engine_beats;
    segment.engine_beats = old_beats + extra;
    segment.data = new[segment.engine_beats * KEEP_W](segment.data);
    for (int i = old_beats * KEEP_W; i < segment.data.size(); i++)
      segment.data[i] = random_source.range(0, 255);
    segment.keep = new[segment.engine_beats](segment.keep);
    for (int b = 0; b < segment.engine_beats - 1; b++)
      segment.keep[b] = '1;
    segment.keep[segment.engine_beats - 1] = (33'd1 << random_source.range(1, 32)) - 1;
  endfunction

  function automatic void shorten(tso_segment segment, int beats);
    segment.engine_beats = beats;
    segment.data = new[beats * KEEP_W](segment.data);
    segment.keep = new[beats](segment.keep);
    segment.keep[beats - 1] = '1;
  endfunction

  // register access; every signal changes just after an axil_clk edge
  task automatic axil_wait_edge();
    do
      @(step_done);
    while (!axil_edge_now);
  endtask

  task automatic axil_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, output bit [1:0] response,
                            output bit answered, input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
    bit address_done;
    bit data_done;
    int waited;
    response = 2'bxx;
    answered = 0;
    address_done = 0;
    data_done = 0;
    waited = 0;
    axil_wait_edge();
    while (!(address_done && data_done)) begin
      if (!address_done) begin
        if (address_delay == 0) begin
          s_axil_awvalid <= 1;
          s_axil_awaddr <= address;
        end else
          address_delay--;
      end
      if (!data_done) begin
        if (data_delay == 0) begin
          s_axil_wvalid <= 1;
          s_axil_wdata <= data;
          s_axil_wstrb <= strobe;
        end else
          data_delay--;
      end
      axil_wait_edge();
      if (s_axil_awvalid && s_axil_awready && !address_done) begin
        address_done = 1;
        s_axil_awvalid <= 0;
        s_axil_awaddr <= random_source.range(0, 4095);
      end
      if (s_axil_wvalid && s_axil_wready && !data_done) begin
        data_done = 1;
        s_axil_wvalid <= 0;
        s_axil_wdata <= random_source.next();
      end
      if (axil_abort) begin
        s_axil_awvalid <= 0;
        s_axil_wvalid <= 0;
        return;
      end
      if (++waited > 300) begin
        fail($sformatf("AXI4-Lite write to %h not taken (address %0d, data %0d)", address, address_done, data_done));
        s_axil_awvalid <= 0;
        s_axil_wvalid <= 0;
        return;
      end
    end
    s_axil_bready <= response_delay == 0;
    waited = 0;
    forever begin
      axil_wait_edge();
      if (s_axil_bready && s_axil_bvalid) begin
        response = s_axil_bresp;
        answered = 1;
        s_axil_bready <= 0;
        return;
      end
      if (response_delay > 0) begin
        response_delay--;
        if (response_delay == 0)
          s_axil_bready <= 1;
      end
      if (axil_abort) begin
        s_axil_bready <= 0;
        return;
      end
      if (++waited > 300) begin
        fail($sformatf("no AXI4-Lite write response for %h", address));
        s_axil_bready <= 0;
        return;
      end
    end
  endtask

  task automatic axil_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response, output bit answered,
                           input int response_delay = 0);
    int waited;
    data = 'x;
    response = 2'bxx;
    answered = 0;
    waited = 0;
    axil_wait_edge();
    s_axil_arvalid <= 1;
    s_axil_araddr <= address;
    forever begin
      axil_wait_edge();
      if (s_axil_arvalid && s_axil_arready) begin
        s_axil_arvalid <= 0;
        s_axil_araddr <= random_source.range(0, 4095);
        break;
      end
      if (axil_abort) begin
        s_axil_arvalid <= 0;
        return;
      end
      if (++waited > 300) begin
        fail($sformatf("AXI4-Lite read of %h not taken", address));
        s_axil_arvalid <= 0;
        return;
      end
    end
    s_axil_rready <= response_delay == 0;
    waited = 0;
    forever begin
      axil_wait_edge();
      if (s_axil_rready && s_axil_rvalid) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        answered = 1;
        s_axil_rready <= 0;
        return;
      end
      if (response_delay > 0) begin
        response_delay--;
        if (response_delay == 0)
          s_axil_rready <= 1;
      end
      if (axil_abort) begin
        s_axil_rready <= 0;
        return;
      end
      if (++waited > 300) begin
        fail($sformatf("no AXI4-Lite read response for %h", address));
        s_axil_rready <= 0;
        return;
      end
    end
  endtask

  function automatic string register_name(bit [11:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CONTROL: return "CONTROL";
      REG_STATUS: return "STATUS";
      REG_DROPS: return "DROPS_0";
      REG_DROPS + 4: return "DROPS_1";
      REG_DROPS + 8: return "DROPS_2";
      REG_DROPS + 12: return "DROPS_3";
      REG_POST_ERRORS: return "POST_ERRORS";
      REG_CONN_SELECT: return "CONN_SELECT";
      REG_CONN_SEQ: return "CONN_SEQ";
      REG_CONN_ID_SEED: return "CONN_ID_SEED";
      REG_CONN_COMMAND: return "CONN_COMMAND";
      default: return $sformatf("offset %h", address);
    endcase
  endfunction

  // compare a read with the register model
  function automatic void check_read(bit [11:0] address, bit [31:0] value, bit [1:0] response);
    bit [31:0] expected;
    bit [31:0] care;
    bit [1:0] expected_response;
    model.register_expect(address, expected, care, expected_response);
    if (response != expected_response)
      fail($sformatf("read of %s responds %s, expected %s", register_name(address), response_name(response), response_name(expected_response)));
    else if ((value & care) != (expected & care))
      fail($sformatf("read of %s gives %h, expected %h (bits %h checked)", register_name(address), value, expected, care));
  endfunction

  task automatic read_register(input bit [11:0] address, output bit [31:0] value, input int response_delay = 0);
    bit [1:0] response;
    bit answered;
    axil_read(address, value, response, answered, response_delay);
    if (answered)
      check_read(address, value, response);
  endtask

  task automatic check_register(bit [11:0] address);
    bit [31:0] value;
    read_register(address, value);
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF,
                                input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
    bit [1:0] response;
    bit [1:0] expected;
    bit answered;
    int command;
    axil_write(address, data, strobe, response, answered, address_delay, data_delay, response_delay);
    if (!answered)
      return;
    expected = model.register_write(address, data, strobe, command);
    if (response != expected)
      fail($sformatf("write of %h to %s responds %s, expected %s", data, register_name(address), response_name(response), response_name(expected)));
  endtask

  function automatic bit in_flight(int port, int conn);
    foreach (plan_order[port][i])
      if (plan_order[port][i].conn == conn && plan_order[port][i].dispatched)
        return 1;
    return 0;
  endfunction

  // connection state through the register file
  task automatic state_command(input int command, output bit [1:0] response);
    int port;
    int conn;
    bit answered;
    int ignored;
    port = model.conn_select[17:16];
    conn = model.conn_select[8:0];
    if (command == COMMAND_WRITE)
      model.state_write_issued(port, conn, model.conn_seq, model.conn_id_seed[15:0], model.conn_id_seed[31:16]);
    axil_write(REG_CONN_COMMAND, command, 4'hF, response, answered);
    if (!answered)
      return;
    void'(model.register_write(REG_CONN_COMMAND, command, 4'hF, ignored));
    if (response != RESP_OKAY) begin
      fail($sformatf("CONN_COMMAND %0d for port %0d connection %0d responds %s", command, port, conn, response_name(response)));
      if (command == COMMAND_WRITE)
        model.state_write_lost(port, conn);
      return;
    end
    if (command == COMMAND_WRITE)
      model.state_write_answered(port, conn, model.conn_seq, model.conn_id_seed[15:0], model.conn_id_seed[31:16], in_flight(port, conn));
  endtask

  task automatic write_connection(int port, int conn, bit [31:0] seq, bit [15:0] id, bit [15:0] seed);
    bit [1:0] response;
    write_register(REG_CONN_SELECT, {14'd0, port[1:0], 7'd0, conn[8:0]});
    write_register(REG_CONN_SEQ, seq);
    write_register(REG_CONN_ID_SEED, {seed, id});
    state_command(COMMAND_WRITE, response);
  endtask

  // a read during traffic is checked against the connection's history at the end
  task automatic read_connection(input int port, input int conn, output bit [63:0] value);
    bit [1:0] response;
    bit [31:0] seq;
    bit [31:0] id_seed;
    tso_connection connection;
    write_register(REG_CONN_SELECT, {14'd0, port[1:0], 7'd0, conn[8:0]});
    state_command(COMMAND_READ, response);
    if (response != RESP_OKAY)
      return;
    axil_read_raw(REG_CONN_SEQ, seq);
    axil_read_raw(REG_CONN_ID_SEED, id_seed);
    model.conn_seq = seq;
    model.conn_id_seed = id_seed;
    value = {id_seed, seq};
    connection = model.connections[port][conn];
    if (!connection.known)
      return;
    if (!connection.pending && !in_flight(port, conn)) begin
      if (value != connection.word())
        fail($sformatf("state read of port %0d connection %0d: seq %h id %h seed %h, expected seq %h id %h seed %h", port, conn,
                       value[31:0], value[47:32], value[63:48], connection.seq, connection.id, connection.seed));
    end else begin
      deferred_port.push_back(port);
      deferred_conn.push_back(conn);
      deferred_value.push_back(value);
    end
  endtask

  task automatic axil_read_raw(input bit [11:0] address, output bit [31:0] value);
    bit [1:0] response;
    bit answered;
    axil_read(address, value, response, answered);
    if (answered && response != RESP_OKAY)
      fail($sformatf("read of %s responds %s", register_name(address), response_name(response)));
  endtask

  function automatic void check_deferred_reads();
    foreach (deferred_value[i]) begin
      tso_connection connection;
      bit found;
      connection = model.connections[deferred_port[i]][deferred_conn[i]];
      found = 0;
      foreach (connection.history[j])
        if (connection.history[j] == deferred_value[i])
          found = 1;
      if (!found && connection.known) begin
        string recent;
        recent = "";
        for (int j = connection.history.size() - 4; j < connection.history.size(); j++)
          if (j >= 0)
            recent = {recent, $sformatf(" %h", connection.history[j])};
        fail($sformatf("state read of port %0d connection %0d during traffic gave %h (seed, id, seq), a state the connection never held; its last states%s",
                       deferred_port[i], deferred_conn[i], deferred_value[i], recent));
      end
    end
  endfunction

  // connections with real addresses, so that the seed covers the pseudo-header
  task automatic configure_connection(int port, int conn);
    tso_connection connection;
    bit [31:0] source;
    bit [31:0] destination;
    bit [15:0] seed;
    connection = model.connections[port][conn];
    source = {8'd10, 8'(port), 16'(random_source.next())};
    destination = {8'd192, 8'd168, 16'(random_source.next())};
    seed = fold(longint'(source[31:16]) + source[15:0] + destination[31:16] + destination[15:0]);
    connection.source_address = source;
    connection.destination_address = destination;
    if (random_source.chance(25))
      write_connection(port, conn, 32'hFFFF_F000 + random_source.range(0, 4095), 16'hFFF8 + random_source.range(0, 7), seed);
    else
      write_connection(port, conn, random_source.next(), random_source.range(0, 65535), seed);
  endtask

  function automatic int fresh_conn(int port);
    int conn;
    bit taken;
    do begin
      conn = random_source.range(0, CONNECTIONS - 1);
      taken = 0;
      foreach (feed_conns[port][i])
        if (feed_conns[port][i] == conn)
          taken = 1;
      if (model.connections[port][conn].known)
        taken = 1;
    end while (taken);
    return conn;
  endfunction

  // each port's connections spread over the four state macros
  task automatic setup_connections(int per_port);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < per_port; k++) begin
        int conn;
        do
          conn = (k % 4) * 128 + random_source.range(0, 127);
        while (model.connections[p][conn].known);
        configure_connection(p, conn);
        feed_conns[p].push_back(conn);
      end
  endtask

  task automatic check_counters();
    check_register(REG_STATUS);
    for (int p = 0; p < PORTS; p++)
      check_register(REG_DROPS + 4 * p);
    check_register(REG_POST_ERRORS);
  endtask

  task automatic clear_status();
    write_register(REG_STATUS, 32'hFFFF_FFFF);
  endtask

  task automatic settle(int cycles = 64);
    tick(cycles);
  endtask

  function automatic void expect_overrun_possible(int ports);
    for (int p = 0; p < PORTS; p++)
      if (ports & (1 << p))
        model.status_ongoing |= status_bit(p, STATUS_OVERRUN);
      else
        model.status_ongoing &= ~status_bit(p, STATUS_OVERRUN);
    model.status_may |= model.status_ongoing;
  endfunction

  // bench state lost with a core reset
  function automatic void forget_traffic();
    for (int p = 0; p < PORTS; p++) begin
      plan_order[p].delete();
      dispatch_queue[p].delete();
      forced[p].delete();
      held_stripes[p] = 0;
      held_entries[p] = 0;
      engine_segment[p] = null;
    end
    drop_settle.delete();
    post_queue.delete();
    post_current = null;
    reserved.delete();
  endfunction

  task automatic start_feeder();
    feeding = 1;
    fork
      feeder();
    join_none
  endtask

  task automatic stop_feeder();
    feeding = 0;
    tick();
  endtask

  // power-up: both resets held for more than eight cycles of their clocks
  task automatic power_up();
    rst_n <= 0;
    s_axil_aresetn <= 0;
    core_reset_first = 1;
    core_reset_release = FOREVER;
    axil_reset_first = 2;
    axil_reset_release = FOREVER;
    tick(5);
    checking = 1;
    tick(20);
    rst_n <= 1;
    s_axil_aresetn <= 1;
    core_reset_release = cycle + 1;
    axil_reset_release = cycle + (axil_edge_now ? 2 : 1);
    tick(16);
  endtask

  // all four ports at full rate; lowest gives the slowest slice over the window in Gb/s
  task automatic sustained_traffic(output real lowest, input bit full_rate);
    int window;
    longint start;
    longint beats_begin[PORTS];
    longint beats_start[PORTS];
    setup_connections(2);
    for (int e = 0; e < PORTS; e++)
      engine_ports[e] = 1 << e;
    feed_ports = 4'hF;
    feed_depth = 12;
    feed_sends = 3;
    feed_count_min = 4;
    feed_count_max = 8;
    feed_beats_min = 48;
    feed_beats_max = 56;
    feed_disorder_percent = 20;
    feed_displacement = 1;

    // three segments ahead of the first give the MAC a backlog that hides later swaps
    for (int p = 0; p < PORTS; p++) begin
      tso_send send;
      send = plan_send(p, feed_conns[p][0], 8, 48, 56, 0);
      foreach (send.segments[i])
        queue_for_dispatch(send.segments[i], i < 4 ? i : 0);
      feed_displaced[p] = 1;
    end
    for (int p = 0; p < PORTS; p++)
      beats_begin[p] = mac_beats[p];
    start_feeder();

    start = cycle + 6000;
    while (cycle < start) begin
      bit warm;
      warm = 1;
      for (int p = 0; p < PORTS; p++)
        if (mac_beats[p] - beats_begin[p] < 400)
          warm = 0;
      if (warm)
        break;
      tick();
    end
    window = 4000;
    start = cycle;
    for (int p = 0; p < PORTS; p++)
      beats_start[p] = mac_beats[p];
    watch_idle = 1;
    tick(window);
    watch_idle = 0;
    lowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      real rate;
      rate = real'(mac_beats[p] - beats_start[p]) * DATA_W / (real'(window) * period_ns);
      note($sformatf("slice %0d: %0d beats in %0d cycles, %.2f Gb/s", p, mac_beats[p] - beats_start[p], window, rate));
      if (rate < lowest)
        lowest = rate;
      if (full_rate && mac_beats[p] - beats_start[p] < window)
        fail($sformatf("MAC %0d took %0d beats in %0d cycles, %.2f Gb/s against %.2f Gb/s at one beat a cycle", p,
                       mac_beats[p] - beats_start[p], window, rate, DATA_W / period_ns));
    end
    stop_feeder();
  endtask

  // workload: all four ports at full rate
  task automatic test_workload();
    real lowest;
    sustained_traffic(lowest, 0);
    $display("FIGURE slice_gbps %.2f", lowest);
  endtask

  // the workload with a VXLAN header in front of every segment, and frames of up to 1,792 bytes, each
  // checked at the MAC as a receiver checks it
  task automatic test_tunnel();
    real lowest;
    longint retired_before;
    int checks_before;
    tunnel_headers = 1;
    retired_before = retired_count;
    checks_before = model.receiver_checks;
    sustained_traffic(lowest, 1);
    drain();
    tunnel_headers = 0;
    note($sformatf("%0d tunneled segments reached the MACs, %0d of them checked as a receiver checks them",
                   retired_count - retired_before, model.receiver_checks - checks_before));
    if (model.receiver_checks - checks_before != retired_count - retired_before)
      fail($sformatf("%0d of %0d tunneled segments had their checksums checked", model.receiver_checks - checks_before,
                     retired_count - retired_before));
    $display("FIGURE slice_gbps %.2f", lowest);
  endtask

  // first-beat latency through an idle slice
  task automatic test_latency();
    int lengths[4];
    setup_connections(1);
    lengths = '{1, 4, 17, 56};
    latency_record = 1;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 5; k++) begin
        tso_send send;
        if (k < 4) begin
          send = plan_send(p, feed_conns[p][0], 1, lengths[k], lengths[k], 0);
          wait_accepted(send);
          tick(40);
          force_segment((p + k) % PORTS, send.segments[0]);
        end else begin
          send = plan_send(p, feed_conns[p][0], 2, 9, 9, 0);
          wait_accepted(send);
          tick(40);
          force_segment(p, send.segments[0]);
          wait_retired(send.segments[0]);
          tick(40);
          force_segment((p + 1) % PORTS, send.segments[1]);
        end
        wait_completed(send);
        tick(20);
      end
    latency_record = 0;
    note("latency counted from the slice input register, the engine-to-MAC cycles less the top's 3 or 4");
    $display("FIGURE slice_latency_cycles %0d", latency_max);
  endtask

  // every length, disorder inside the window, several engines per port
  task automatic test_ordering();
    int lengths[6];
    setup_connections(4);
    window_limit = 56;
    entry_limit = 31;
    expect_overrun_possible(4'hF);

    mac_ready_percent = 85;
    cpl_ready_percent = 80;
    feed_disorder_percent = 40;
    feed_displacement = 8;
    for (int p = 0; p < PORTS; p++) begin
      int list[$];
      for (int beats = 1; beats <= MAX_FRAME_BEATS; beats++)
        list.push_back(beats);
      list.shuffle();
      length_list[p] = list;
      while (length_list[p].size() > 0) begin
        int count;
        count = random_source.range(1, 8);
        if (count > length_list[p].size())
          count = length_list[p].size();
        void'(plan_send(p, feed_conns[p][random_source.range(0, 3)], count, 1, 1, 1,
                        random_source.chance(30) ? random_source.range(20, 120) : 0, random_source.chance(25)));
      end
    end
    drain();
    note("all lengths done");

    // back-to-back in-order segments, one engine per port, must leave at full rate
    mac_ready_percent = 100;
    cpl_ready_percent = 100;
    window_limit = 48;
    entry_limit = 24;
    lengths = '{1, 9, 10, 17, 33, 34};
    for (int e = 0; e < PORTS; e++) begin
      engine_ports[e] = 1 << e;
      engine_paused[e] = 1;
    end
    foreach (lengths[i])
      for (int p = 0; p < PORTS; p++) begin
        tso_send send;
        feed_disorder_percent = 0;
        send = plan_send(p, feed_conns[p][i % 4], 8, lengths[i], lengths[i], 1);
        send.gapless = 1;
      end
    while (post_queue.size() > 0 || post_current != null)
      tick();
    tick(40);
    for (int e = 0; e < PORTS; e++)
      engine_paused[e] = 0;
    drain();
    note("in-order runs done");

    // a send of 300 segments uses every index bit
    begin
      tso_send send;
      send = plan_send(1, feed_conns[1][0], 300, 1, 2, 1);
    end
    drain();

    // the same lengths out of order from every engine
    window_limit = 56;
    entry_limit = 31;
    mac_ready_percent = 90;
    feed_disorder_percent = 50;
    feed_displacement = 3;
    for (int e = 0; e < PORTS; e++)
      engine_ports[e] = 4'hF;
    foreach (lengths[i])
      for (int p = 0; p < PORTS; p++)
        void'(plan_send(p, feed_conns[p][(i + 1) % 4], 6, lengths[i], lengths[i], 1));
    drain();

    // expected heads behind a held beat as a read ends in their bank
    mac_ready_percent = 100;
    for (int e = 0; e < PORTS; e++)
      engine_ports[e] = 1 << e;
    fork
      heads_behind_held_beat(0);
      heads_behind_held_beat(1);
      heads_behind_held_beat(2);
      heads_behind_held_beat(3);
    join
    fork
      heads_held_twice(0);
      heads_held_twice(1);
      heads_held_twice(2);
      heads_held_twice(3);
    join
    note("held heads done");
  endtask

  // one send, given back to back by one engine in the listed order once it is current
  task automatic give_in_order(int port, int lengths[$], int order[$]);
    tso_send send;
    send = new_send(port, feed_conns[port][0], lengths.size());
    foreach (lengths[i])
      send.segments.push_back(make_segment(send, i, lengths[i]));
    foreach (send.segments[i])
      plan_order[port].push_back(send.segments[i]);
    send.post_after = cycle;
    post_queue.push_back(send);
    wait_accepted(send);
    tick(20);
    foreach (order[i])
      force_segment(port, send.segments[order[i]]);
    wait_completed(send);
  endtask

  // Segment 1 waits and segment 0 is cut through, so segment 1 is read out while segments 4, 3 and 2
  // arrive. When the lengths of segments 0 and 1 add up to 7 modulo 8, the 1-beat segment 3 is held
  // in the bank of the last read, and the expected head of segment 2 reaches the write stage behind it.
  task automatic heads_behind_held_beat(int port);
    for (int waiting = 2; waiting <= 5; waiting++)
      for (int shift = -1; shift <= 1; shift++)
        for (int fill = -1; fill <= 1; fill++) begin
          int lengths[$];
          lengths = '{7 - waiting + shift, waiting, 2, 1, waiting + fill};
          give_in_order(port, lengths, '{1, 0, 4, 3, 2});
        end
  endtask

  // The reads of the 8-beat segment 1 and the 1-beat segment 2 stay in one bank for two cycles, while
  // the expected head of segment 3 waits in the holding register. 1-beat segments of high index wait
  // from the start and move segment 3 through the tracker entries.
  task automatic heads_held_twice(int port);
    for (int parked = 0; parked <= 6; parked++)
      for (int shift = -1; shift <= 1; shift++)
        for (int fill = -1; fill <= 1; fill++) begin
          int lengths[$];
          int order[$];
          lengths = '{7 + shift, 8, 1, 2, 1, 7 + fill};
          order = '{};
          for (int k = 0; k < parked; k++) begin
            lengths.push_back(1);
            order.push_back(6 + k);
          end
          order = {order, 2, 1, 0, 5, 4, 3};
          give_in_order(port, lengths, order);
        end
  endtask

  // engines try to hold more than the window; the expected segment must still enter
  task automatic window_phase(int port, int waiting, int beats, int lead_beats = 0);
    tso_send send;
    int admitted;
    int sent;
    int stable;
    int last_sent;
    int taken;
    bit [31:0] value;

    // A lead segment that is not a multiple of 8 beats moves the later ones off
    // bank 0, so that each of them spans every stripe it was counted for and the
    // expected one takes the last free stripe.
    if (lead_beats > 0) begin
      send = plan_send(port, feed_conns[port][0], 1, lead_beats, lead_beats, 0);
      force_segment(port, send.segments[0]);
      wait_completed(send);
    end

    send = new_send(port, feed_conns[port][0], waiting + 1);
    send.segments.push_back(make_segment(send, 0, MAX_FRAME_BEATS));
    for (int i = 1; i <= waiting; i++)
      send.segments.push_back(make_segment(send, i, beats));
    foreach (send.segments[i])
      plan_order[port].push_back(send.segments[i]);
    send.post_after = cycle;
    post_queue.push_back(send);
    admitted = (STRIPES - RESERVE_STRIPES) / send.segments[1].stripes();
    if (admitted > TRACKER_ENTRIES - 1)
      admitted = TRACKER_ENTRIES - 1;
    wait_accepted(send);
    tick(40);

    // ascending per engine, so the lowest refused index is always at a head
    for (int i = 1; i <= waiting; i++)
      force_segment((i - 1) % 3, send.segments[i]);
    stable = 0;
    last_sent = -1;
    while (stable < 100) begin
      tick();
      sent = 0;
      for (int i = 1; i <= waiting; i++)
        if (send.segments[i].sent)
          sent++;
      stable = sent == last_sent ? stable + 1 : 0;
      last_sent = sent;
    end
    // an engine input takes a refused head and at most one more beat before its tready falls
    taken = 0;
    for (int i = 1; i <= waiting; i++)
      if (send.segments[i].sent)
        taken += beats;
      else if (send.segments[i].engine_first_cycle >= 0)
        for (int e = 0; e < 3; e++)
          if (engine_segment[e] == send.segments[i]) begin
            taken += engine_beat[e];
            if (engine_beat[e] > 2)
              fail($sformatf("engine %0d gave %0d beats of %s, which the window refuses", e, engine_beat[e], send.segments[i].name()));
          end
    if (taken < admitted * beats || taken > admitted * beats + 2 * 3)
      fail($sformatf("engines gave %0d beats of waiting %0d-beat segments for port %0d, the window admits %0d segments and each engine input holds 2 more beats",
                     taken, beats, port, admitted));
    else
      note($sformatf("port %0d admitted %0d waiting segments of %0d beats and refused the rest (%0d beats taken)", port, admitted, beats, taken));
    model.event_must(port, STATUS_OVERRUN);
    read_register(REG_STATUS, value);

    force_segment(3, send.segments[0]);
    wait_completed(send, 6000);
    settle();
    expect_overrun_possible(0);
    model.status_may = model.status_must;
    check_register(REG_STATUS);
    write_register(REG_STATUS, status_bit(port, STATUS_OVERRUN));
    check_register(REG_STATUS);
  endtask

  task automatic test_window();
    setup_connections(1);
    expect_overrun_possible(4'b0001);
    window_phase(0, 20, 17);
    expect_overrun_possible(4'b1000);
    window_phase(3, 30, 9);
    expect_overrun_possible(4'b0010);
    window_phase(1, 31, 1);
    expect_overrun_possible(4'b0100);
    window_phase(2, 9, 56, 1);

    // in-window traffic afterwards refuses nothing
    for (int e = 0; e < PORTS; e++)
      engine_ports[e] = 4'hF;
    mac_ready_percent = 90;
    feed_ports = 4'hF;
    feed_depth = 6;
    feed_sends = 4;
    feed_count_min = 2;
    feed_count_max = 8;
    feed_beats_min = 1;
    feed_beats_max = 56;
    feed_disorder_percent = 40;
    feed_displacement = 6;
    start_feeder();
    tick(1500);
    stop_feeder();
  endtask

  // Short segments fill the window, the expected one enters behind them, and
  // longer ones of unlike lengths wait at the crossbar until the short ones
  // leave. Entries are taken lowest first, so the first longer segment waits in
  // the entry just above the expected one's, or one higher with 28 short ones.
  task automatic tracker_fill(int port, int shorts);
    tso_send send;
    int longer;
    int offset;
    longer = 5;
    offset = random_source.range(0, 5);
    send = new_send(port, feed_conns[port][0], 1 + shorts + longer);
    send.segments.push_back(make_segment(send, 0, MAX_FRAME_BEATS));
    for (int i = 1; i <= shorts; i++)
      send.segments.push_back(make_segment(send, i, random_source.range(1, 2)));

    // 3 to 8 beats, still two stripes each, and no two alike
    for (int k = 0; k < longer; k++)
      send.segments.push_back(make_segment(send, shorts + 1 + k, 3 + (offset + 5 * k) % 6));
    foreach (send.segments[i])
      plan_order[port].push_back(send.segments[i]);
    send.post_after = cycle;
    post_queue.push_back(send);
    wait_accepted(send);
    tick(40);

    for (int i = 1; i <= shorts; i++)
      force_segment((i - 1) % 3, send.segments[i]);
    for (int i = 1; i <= shorts; i++)
      wait_sent(send.segments[i]);
    force_segment(3, send.segments[0]);
    while (send.segments[0].engine_first_cycle < 0)
      tick();
    tick(8);
    for (int i = shorts + 1; i < send.segments.size(); i++)
      force_segment((i - 1) % 3, send.segments[i]);
    model.event_must(port, STATUS_OVERRUN);
    wait_completed(send, 6000);
  endtask

  // A segment of the next send waits while the current send takes well over
  // the 64 stripes of the buffer, so every other stripe is reused around it.
  task automatic held_over(int port);
    tso_send current;
    tso_send next;
    current = plan_send(port, feed_conns[port][0], 64, 1, 16, 0);
    next = plan_send(port, feed_conns[port][0], 2, 1, 16, 0);
    wait_accepted(next);
    tick(20);
    force_segment(port, next.segments[1]);
    foreach (current.segments[i])
      force_segment(port, current.segments[i]);
    force_segment(port, next.segments[0]);
    wait_completed(next, 8000);
  endtask

  // the tracker and the buffer at their limits on every port
  task automatic test_occupancy();
    setup_connections(1);
    expect_overrun_possible(4'hF);
    for (int p = 0; p < PORTS; p++) begin
      tracker_fill(p, 27);
      tracker_fill(p, 28);
    end
    fork
      held_over(0);
      held_over(1);
      held_over(2);
      held_over(3);
    join
    settle();
    expect_overrun_possible(0);
    model.status_may = model.status_must;
    check_register(REG_STATUS);
    clear_status();
    check_register(REG_STATUS);
  endtask

  // pauses inside segments that are cut through
  task automatic test_gaps();
    setup_connections(2);
    for (int e = 0; e < PORTS; e++)
      engine_ports[e] = 1 << e;
    feed_disorder_percent = 0;
    for (int p = 0; p < PORTS; p++) begin
      tso_send send;
      send = plan_send(p, feed_conns[p][0], 16, 48, 48, 1);
      foreach (send.segments[i]) begin
        send.segments[i].gap_beat = 1 + (7 * i + 3 * p) % 47;
        send.segments[i].gap_cycles = 1 + (i + p) % 3;
      end
    end
    drain();
    note("single pauses done");

    gap_percent = 8;
    mac_ready_percent = 85;
    for (int e = 0; e < PORTS; e++)
      engine_ports[e] = 4'hF;
    feed_ports = 4'hF;
    feed_depth = 8;
    feed_sends = 4;
    feed_count_min = 1;
    feed_count_max = 8;
    feed_beats_min = 1;
    feed_beats_max = 56;
    feed_disorder_percent = 30;
    feed_displacement = 4;
    start_feeder();
    tick(2000);
    mac_ready_percent = 25;
    tick(1500);
    mac_ready_percent = 85;
    stop_feeder();
  endtask

  // drop rules, one engine per port, ports in parallel
  task automatic drop_late(int port);
    tso_send send;
    send = plan_send(port, feed_conns[port][0], 3, 2, 8, 0);
    wait_accepted(send);
    tick(30);
    force_segment(port, send.segments[0]);
    force_segment(port, send.segments[1]);
    wait_retired(send.segments[1]);
    force_segment(port, drop_copy(send.segments[0]));
    force_segment(port, drop_copy(send.segments[1]));
    model.event_must(port, STATUS_LATE);
    model.drop_counted(port);
    model.drop_counted(port);
    tick(30);
    force_segment(port, send.segments[2]);
    wait_completed(send);
  endtask

  task automatic drop_range_current(int port);
    tso_send send;
    send = plan_send(port, feed_conns[port][0], 2, 1, 6, 0);
    wait_accepted(send);
    tick(40);
    force_segment(port, stray_segment(send, 2, 3));
    force_segment(port, stray_segment(send, 500, 1));
    model.event_must(port, STATUS_RANGE);
    model.drop_counted(port);
    model.drop_counted(port);
    tick(30);
    force_segment(port, send.segments[0]);
    force_segment(port, send.segments[1]);
    wait_completed(send);
  endtask

  task automatic drop_range_prefetched(int port);
    tso_send current;
    tso_send next;
    current = plan_send(port, feed_conns[port][0], 2, 1, 6, 0);
    next = plan_send(port, feed_conns[port][0], 2, 1, 6, 0);
    wait_accepted(next);
    tick(40);
    force_segment(port, stray_segment(next, 2, 2));
    model.event_must(port, STATUS_RANGE);
    model.drop_counted(port);
    tick(30);
    force_segment(port, current.segments[0]);
    force_segment(port, current.segments[1]);
    force_segment(port, next.segments[1]);
    force_segment(port, next.segments[0]);
    wait_completed(next);
  endtask

  task automatic drop_duplicate(int port);
    tso_send send;
    send = plan_send(port, feed_conns[port][0], 3, 2, 12, 0);
    wait_accepted(send);
    tick(30);
    force_segment(port, send.segments[2]);
    force_segment(port, drop_copy(send.segments[2]));
    force_segment(port, send.segments[1]);
    force_segment(port, drop_copy(send.segments[1]));
    force_segment(port, drop_copy(send.segments[2]));
    model.event_must(port, STATUS_DUPLICATE);
    model.drop_counted(port);
    model.drop_counted(port);
    model.drop_counted(port);
    tick(60);
    force_segment(port, send.segments[0]);
    wait_completed(send);
  endtask

  // the copy comes while the original is read out, or just after it
  task automatic drop_back_to_back(int port);
    tso_send send;
    send = new_send(port, feed_conns[port][0], 2);
    send.segments.push_back(make_segment(send, 0, MAX_FRAME_BEATS));
    send.segments.push_back(make_segment(send, 1, 4));
    foreach (send.segments[i])
      plan_order[port].push_back(send.segments[i]);
    send.post_after = cycle;
    post_queue.push_back(send);
    wait_accepted(send);
    tick(30);
    force_segment(port, send.segments[0]);
    force_segment(port, drop_copy(send.segments[0]));
    model.event_may(port, STATUS_DUPLICATE);
    model.event_may(port, STATUS_LATE);
    model.drop_counted(port);
    tick(100);
    force_segment(port, send.segments[1]);
    wait_completed(send);
  endtask

  task automatic drop_two_engines(int port);
    tso_send send;
    send = plan_send(port, feed_conns[port][0], 2, 3, 20, 0);
    wait_accepted(send);
    tick(30);
    force_segment((port + 1) % PORTS, send.segments[1]);
    force_segment((port + 2) % PORTS, drop_copy(send.segments[1]));
    model.event_must(port, STATUS_DUPLICATE);
    model.drop_counted(port);
    tick(80);
    force_segment(port, send.segments[0]);
    wait_completed(send);
  endtask

  task automatic length_errors(int port);
    tso_send send;
    send = new_send(port, feed_conns[port][0], 5);
    send.segments.push_back(make_segment(send, 0, 5));
    send.segments.push_back(make_segment(send, 1, 6, 7));
    send.segments.push_back(make_segment(send, 2, 9, 7));
    send.segments.push_back(make_segment(send, 3, 7));
    send.segments.push_back(make_segment(send, 4, 2));
    lengthen(send.segments[0], 3);
    shorten(send.segments[1], 3);
    shorten(send.segments[2], 2);
    lengthen(send.segments[3], 2);

    // a tail longer than any frame
    lengthen(send.segments[4], 64);
    foreach (send.segments[i])
      plan_order[port].push_back(send.segments[i]);
    send.post_after = cycle;
    post_queue.push_back(send);
    wait_accepted(send);
    tick(30);
    force_segment(port, send.segments[4]);
    force_segment(port, send.segments[3]);
    force_segment(port, send.segments[2]);
    force_segment(port, send.segments[0]);
    force_segment(port, send.segments[1]);
    model.event_must(port, STATUS_LENGTH);
    wait_completed(send);
  endtask

  task automatic drop_scenario(int port, int scenario);
    case (scenario)
      0: drop_late(port);
      1: drop_range_current(port);
      2: drop_range_prefetched(port);
      3: drop_duplicate(port);
      4: drop_back_to_back(port);
      default: length_errors(port);
    endcase
  endtask

  task automatic drop_round(int scenario);
    fork
      drop_scenario(0, scenario);
      drop_scenario(1, scenario);
      drop_scenario(2, scenario);
      drop_scenario(3, scenario);
    join
    settle();
  endtask

  task automatic test_drops();
    bit [31:0] value;
    setup_connections(1);
    for (int scenario = 0; scenario < 6; scenario++) begin
      drop_round(scenario);
      if (scenario == 4) begin
        read_register(REG_STATUS, value);
        for (int p = 0; p < PORTS; p++) begin
          bit late;
          bit duplicate;
          late = value[8 * p + STATUS_LATE];
          duplicate = value[8 * p + STATUS_DUPLICATE];
          if (late == duplicate)
            fail($sformatf("back-to-back copy on port %0d set late %0d and duplicate %0d, expected exactly one", p, late, duplicate));
          else if (late)
            note($sformatf("back-to-back copy on port %0d counted as late", p));
          else
            note($sformatf("back-to-back copy on port %0d counted as duplicate", p));
        end
      end else
        check_register(REG_STATUS);
      for (int p = 0; p < PORTS; p++)
        check_register(REG_DROPS + 4 * p);
      clear_status();
      check_register(REG_STATUS);
    end
    for (int p = 0; p < PORTS; p++) begin
      drop_two_engines(p);
      settle();
      check_counters();
      clear_status();
    end
  endtask

  // drops that must not carry over to the next use of a send id
  task automatic range_before_post(int port);
    tso_send send;
    tso_send again;
    tso_segment stray;
    note($sformatf("port %0d: segment beyond the count given before its send is posted", port));
    send = new_send(port, feed_conns[port][0], 3);
    for (int i = 0; i < 3; i++)
      send.segments.push_back(make_segment(send, i, 2));
    stray = stray_segment(send, 5, 2);
    force_segment((port + 1) % PORTS, stray);
    wait_sent(stray);
    tick(60);
    post_planned(send);
    wait_accepted(send);

    // dropped before the send completes
    for (int i = 2; i >= 0; i--)
      force_segment((port + i) % PORTS, send.segments[i]);
    wait_completed(send);
    model.drop_counted(port);
    model.event_must(port, STATUS_RANGE);
    check_register(REG_DROPS + 4 * port);
    check_register(REG_STATUS);

    again = reuse_id(send, 8, 4);
    post_planned(again);
    wait_accepted(again);
    tick(20);
    foreach (again.segments[i])
      force_segment((port + i) % PORTS, again.segments[i]);
    wait_completed(again);
  endtask

  task automatic copy_after_read(int port);
    tso_send send;
    tso_send again;
    tso_segment copy;
    note($sformatf("port %0d: copy of a send's last segment after its read, before its completion", port));
    send = plan_send(port, feed_conns[port][1], 1, 2, 2, 0);
    wait_accepted(send);
    tick(40);
    mac_stopped[port] = 1;
    force_segment(port, send.segments[0]);
    wait_sent(send.segments[0]);
    tick(40);
    if (!mac_tvalid[port] || send.segments[0].mac_first_cycle >= 0)
      fail($sformatf("first beat of %s is not waiting at MAC %0d, whose tready is held low", send.segments[0].name(), port));

    copy = drop_copy(send.segments[0]);
    force_segment((port + 1) % PORTS, copy);
    wait_sent(copy);
    tick(100);
    model.drop_counted(port);
    model.event_must(port, STATUS_LATE);
    check_register(REG_DROPS + 4 * port);
    check_register(REG_STATUS);
    mac_stopped[port] = 0;
    wait_completed(send);

    again = reuse_id(send, 1, 3);
    post_planned(again);
    wait_accepted(again);
    tick(20);
    force_segment(port, again.segments[0]);
    wait_completed(again);
  endtask

  // Six completions fill the top's queue and output stages, so the next send
  // stays in the table until m_cpl_ready rises.
  task automatic range_in_stall(int port);
    tso_send held[$];
    tso_send send;
    tso_send filler;
    tso_segment stray;
    longint deadline;
    int taken;
    note($sformatf("port %0d: segment beyond the count of a send that waits behind held completions", port));
    cpl_hold = 1;
    for (int k = 0; k < 6; k++)
      held.push_back(plan_send(port, feed_conns[port][2], 1, 1, 1, 0));
    foreach (held[k])
      wait_accepted(held[k]);
    foreach (held[k])
      force_segment(port, held[k].segments[0]);
    foreach (held[k])
      wait_retired(held[k].segments[0]);

    send = plan_send(port, feed_conns[port][2], 2, 1, 1, 0);
    wait_accepted(send);
    tick(200);
    stray = stray_segment(send, 5, 1);
    force_segment((port + 1) % PORTS, stray);
    wait_sent(stray);

    // the send is still in the table, so the stray waits
    tick(300);
    check_register(REG_DROPS + 4 * port);
    check_register(REG_STATUS);
    cpl_hold = 0;
    foreach (held[k])
      wait_completed(held[k]);
    force_segment(port, send.segments[0]);
    force_segment((port + 2) % PORTS, send.segments[1]);
    wait_completed(send);

    // dropped before the send completes
    model.drop_counted(port);
    model.event_must(port, STATUS_RANGE);
    check_register(REG_DROPS + 4 * port);
    check_register(REG_STATUS);

    // 28 waiting segments of 2 stripes each fill the window only if the stray gave its stripes back
    filler = new_send(port, feed_conns[port][2], 29);
    filler.segments.push_back(make_segment(filler, 0, MAX_FRAME_BEATS));
    for (int i = 1; i <= 28; i++)
      filler.segments.push_back(make_segment(filler, i, 3));
    post_planned(filler);
    wait_accepted(filler);
    tick(40);
    for (int i = 1; i <= 28; i++)
      force_segment((i - 1) % 3, filler.segments[i]);
    deadline = cycle + 400;
    do begin
      tick();
      taken = 0;
      for (int i = 1; i <= 28; i++)
        if (filler.segments[i].sent)
          taken++;
    end while (taken < 28 && cycle < deadline);
    if (taken < 28)
      fail($sformatf("port %0d took %0d of 28 waiting 3-beat segments, which hold 56 stripes, within the window", port, taken));
    force_segment(3, filler.segments[0]);
    wait_completed(filler);
  endtask

  // seven waiting segments of 56 beats and then the expected one, which take every stripe of the port
  task automatic fill_buffer(int port, int conn);
    tso_send filler;
    longint deadline;
    int taken;
    filler = new_send(port, conn, 8);
    for (int i = 0; i < 8; i++)
      filler.segments.push_back(make_segment(filler, i, MAX_FRAME_BEATS));
    post_planned(filler);
    wait_accepted(filler);
    tick(40);
    for (int i = 7; i >= 1; i--)
      force_segment(i % 3, filler.segments[i]);
    deadline = cycle + 1000;
    do begin
      tick();
      taken = 0;
      for (int i = 1; i <= 7; i++)
        if (filler.segments[i].sent)
          taken++;
    end while (taken < 7 && cycle < deadline);
    if (taken < 7)
      fail($sformatf("port %0d took %0d of 7 waiting 56-beat segments", port, taken));
    force_segment(3, filler.segments[0]);
    wait_completed(filler);
  endtask

  // Twenty segments beyond the count wait in entries 0 to 19 before their send is posted, so that the
  // drops after its last release come one a cycle. A full buffer before them hands them stripes from
  // all over the buffer. A full buffer takes 56 of the 64 stripes, so two after them take every stripe
  // of the free list, and a stripe that came back wrong, even among the last ones returned, is handed
  // out twice or not at all.
  task automatic range_many(int port);
    tso_send send;
    tso_segment strays[$];
    note($sformatf("port %0d: twenty segments beyond the count given before their send is posted", port));
    fill_buffer(port, feed_conns[port][3]);
    send = new_send(port, feed_conns[port][3], 2);
    for (int i = 0; i < 2; i++)
      send.segments.push_back(make_segment(send, i, 1));
    for (int i = 0; i < 20; i++)
      strays.push_back(stray_segment(send, 2 + i, 1));
    foreach (strays[i])
      force_segment((port + i) % PORTS, strays[i]);
    foreach (strays[i])
      wait_sent(strays[i]);
    tick(20);
    post_planned(send);
    wait_accepted(send);
    force_segment(port, send.segments[1]);
    force_segment((port + 1) % PORTS, send.segments[0]);
    wait_completed(send);
    tick(40);
    foreach (strays[i])
      model.drop_counted(port);
    model.event_must(port, STATUS_RANGE);
    check_register(REG_DROPS + 4 * port);
    check_register(REG_STATUS);
    fill_buffer(port, feed_conns[port][3]);
    fill_buffer(port, feed_conns[port][3]);
  endtask

  // Five sends released in full wait for their completions, so copies are checked against every
  // place of the slice's list of retired sends.
  task automatic retired_copies(int port);
    tso_send held[$];
    note($sformatf("port %0d: copies of five sends that wait for their completions", port));
    cpl_hold = 1;
    for (int k = 0; k < 5; k++)
      held.push_back(plan_send(port, feed_conns[port][4], 1, 2, 2, 0));
    foreach (held[k])
      wait_accepted(held[k]);
    foreach (held[k])
      force_segment((port + k) % PORTS, held[k].segments[0]);
    foreach (held[k])
      wait_retired(held[k].segments[0]);
    tick(20);
    for (int k = 4; k >= 0; k--)
      force_segment((port + k + 1) % PORTS, drop_copy(held[k].segments[0]));
    tick(100);
    foreach (held[k])
      model.drop_counted(port);
    model.event_must(port, STATUS_LATE);
    check_register(REG_DROPS + 4 * port);
    check_register(REG_STATUS);
    cpl_hold = 0;
    foreach (held[k])
      wait_completed(held[k]);
  endtask

  // a connection for each case, so that a wrong segment does not move the others' sequence numbers
  task automatic test_send_reuse();
    setup_connections(5);
    for (int p = 0; p < PORTS; p++) begin
      range_before_post(p);
      copy_after_read(p);
      range_in_stall(p);
      range_many(p);
      retired_copies(p);
      settle();
      check_counters();
      clear_status();
    end
  endtask

  // copies whose heads wait in an engine input across their send's completion
  // Each port starts at another engine, so that every engine holds and drops a copy and then takes
  // further segments.
  function automatic void check_held(tso_segment copy, tso_send send);
    if (copy.engine_first_cycle < 0 || send.complete_cycle <= copy.engine_first_cycle)
      fail($sformatf("copy of %s taken at the engine port at %0d, not before the completion of %s at %0d", copy.name(),
                     copy.engine_first_cycle, send.name(), send.complete_cycle));
  endfunction

  task automatic mac_one_beat(int port);
    mac_stopped[port] = 0;
    tick();
    mac_stopped[port] = 1;
  endtask

  task automatic held_copy_disabled(int port);
    tso_send send;
    tso_send again;
    tso_segment copy;
    note($sformatf("port %0d: copy held by a disabled port across its send's completion", port));
    send = plan_send(port, feed_conns[port][0], 1, 1, 1, 0);
    wait_accepted(send);
    tick(40);
    cpl_hold = 1;
    force_segment(port % ENGINES, send.segments[0]);
    wait_retired(send.segments[0]);
    tick(20);
    if (!m_cpl_valid)
      fail($sformatf("completion of %s is not offered on m_cpl, whose ready is held low", send.name()));

    write_register(REG_CONTROL, 32'hF & ~(1 << port));
    copy = drop_copy(send.segments[0]);
    force_segment((1 + port) % ENGINES, copy);
    wait_sent(copy);
    tick(4);
    cpl_hold = 0;
    wait_completed(send);
    check_held(copy, send);

    again = reuse_id(send, 1, 3);
    post_planned(again);
    wait_accepted(again);
    tick(40);

    // dropped while the port is still disabled
    model.drop_counted(port);
    model.event_must(port, STATUS_LATE);
    check_register(REG_DROPS + 4 * port);
    write_register(REG_CONTROL, 32'hF);
    force_segment(port % ENGINES, again.segments[0]);
    wait_completed(again);
    settle();
    check_register(REG_DROPS + 4 * port);
    check_register(REG_STATUS);
  endtask

  task automatic held_copy_busy(int port);
    tso_send send;
    tso_send long_send;
    tso_send again;
    tso_segment copy;
    note($sformatf("port %0d: copy held behind a 56-beat segment across its send's completion", port));
    send = plan_send(port, feed_conns[port][1], 1, 1, 1, 0);
    long_send = plan_send(port, feed_conns[port][1], 1, MAX_FRAME_BEATS, MAX_FRAME_BEATS, 0);
    wait_accepted(long_send);
    tick(40);
    force_segment(port % ENGINES, send.segments[0]);
    wait_sent(send.segments[0]);
    force_segment((1 + port) % ENGINES, long_send.segments[0]);
    while (long_send.segments[0].engine_first_cycle < 0)
      tick();
    copy = drop_copy(send.segments[0]);
    force_segment((2 + port) % ENGINES, copy);
    wait_completed(send);
    check_held(copy, send);

    again = reuse_id(send, 1, 3);
    post_planned(again);
    wait_accepted(again);
    wait_completed(long_send);
    force_segment(port % ENGINES, again.segments[0]);
    wait_completed(again);
    settle();
    model.drop_counted(port);
    model.event_must(port, STATUS_LATE);
    check_register(REG_DROPS + 4 * port);
    check_register(REG_STATUS);
  endtask

  // Segments 0 and 2 to 8 of the long send hold 54 stripes in 8 entries while its segment 1 waits as the
  // expected one, so the 2-stripe copy finds no room beside the reserve.
  task automatic held_copy_refused(int port);
    tso_send send;
    tso_send filler;
    tso_send again;
    tso_segment copy;
    int lengths[9];
    note($sformatf("port %0d: copy refused by the window across its send's completion", port));
    lengths = '{16, 1, MAX_FRAME_BEATS, MAX_FRAME_BEATS, MAX_FRAME_BEATS, MAX_FRAME_BEATS, MAX_FRAME_BEATS, MAX_FRAME_BEATS, 9};
    send = plan_send(port, feed_conns[port][2], 1, 1, 1, 0);
    filler = new_send(port, feed_conns[port][2], 9);
    foreach (lengths[i])
      filler.segments.push_back(make_segment(filler, i, lengths[i]));
    post_planned(filler);
    wait_accepted(filler);
    tick(40);

    // the beat of the short send waits at the MAC
    mac_stopped[port] = 1;
    force_segment(port % ENGINES, send.segments[0]);
    wait_sent(send.segments[0]);
    tick(20);
    if (!mac_tvalid[port] || send.segments[0].mac_first_cycle >= 0)
      fail($sformatf("first beat of %s is not waiting at MAC %0d, whose tready is held low", send.segments[0].name(), port));
    force_segment((1 + port) % ENGINES, filler.segments[0]);
    wait_sent(filler.segments[0]);
    tick(20);
    for (int i = 1; i < 9; i++)
      force_segment((1 + port) % ENGINES, filler.segments[i]);
    wait_sent(filler.segments[8], 1000);

    copy = drop_copy(send.segments[0]);
    force_segment((2 + port) % ENGINES, copy);
    wait_sent(copy);
    tick(4);
    model.event_must(port, STATUS_OVERRUN);
    check_register(REG_STATUS);
    mac_one_beat(port);
    wait_completed(send);
    check_held(copy, send);

    again = reuse_id(send, 1, 3);
    post_planned(again);
    wait_accepted(again);
    mac_stopped[port] = 0;
    wait_completed(filler);
    force_segment(port % ENGINES, again.segments[0]);
    wait_completed(again);
    settle();
    model.drop_counted(port);
    model.event_must(port, STATUS_LATE);
    check_register(REG_DROPS + 4 * port);
    check_register(REG_STATUS);
  endtask

  task automatic test_held_copies();
    setup_connections(3);

    // the window case goes first, so that a segment kept by an earlier case cannot narrow its window
    for (int p = 0; p < PORTS; p++) begin
      held_copy_refused(p);
      held_copy_disabled(p);
      held_copy_busy(p);
      settle();
      check_counters();
      clear_status();
    end
  endtask

  // one-beat segments beyond the count of the port's current send, each dropped as out of range
  task automatic range_drops(int port, int count);
    tso_segment stray;
    stray = stray_segment(saturation_sends[port], 500, 1);
    repeat (count) begin
      force_segment(port, stray);
      model.drop_counted(port);
    end
    model.event_must(port, STATUS_RANGE);
    while (forced[port].size() > 0 || engine_segment[port] != null)
      tick();
  endtask

  // posts of count 0, each discarded
  task automatic discarded_posts(int count);
    for (int i = 0; i < count; i++) begin
      while (post_queue.size() > 2)
        tick();
      post_discarded(random_source.range(0, SENDS - 1), i % PORTS, 0);
    end
    while (post_queue.size() > 0 || post_current != null)
      tick();
  endtask

  task automatic saturation_step(int count);
    fork
      range_drops(0, count);
      range_drops(1, count);
      range_drops(2, count);
      range_drops(3, count);
      discarded_posts(count);
    join
    settle();
    check_counters();
  endtask

  // DROPS_N and POST_ERRORS driven one short of 65,535, to it, and past it
  task automatic test_saturation();
    bit [31:0] value;
    setup_connections(1);
    for (int e = 0; e < PORTS; e++)
      engine_ports[e] = 0;
    for (int p = 0; p < PORTS; p++)
      saturation_sends[p] = plan_send(p, feed_conns[p][0], 1, 1, 1, 0);
    for (int p = 0; p < PORTS; p++)
      wait_accepted(saturation_sends[p]);
    tick(40);

    saturation_step(COUNTER_MAX - 1);
    saturation_step(1);
    saturation_step(300);
    for (int p = 0; p < PORTS; p++) begin
      read_register(REG_DROPS + 4 * p, value);
      if (value != COUNTER_MAX)
        fail($sformatf("DROPS_%0d reads %h after %0d drops, expected it to hold at %h", p, value, COUNTER_MAX + 300, COUNTER_MAX));
    end
    read_register(REG_POST_ERRORS, value);
    if (value != COUNTER_MAX)
      fail($sformatf("POST_ERRORS reads %h after %0d discarded posts, expected it to hold at %h", value, COUNTER_MAX + 300, COUNTER_MAX));
    note($sformatf("DROPS_0 to DROPS_3 and POST_ERRORS hold at %h after %0d events each", COUNTER_MAX, COUNTER_MAX + 300));

    for (int p = 0; p < PORTS; p++)
      force_segment(p, saturation_sends[p].segments[0]);
    for (int p = 0; p < PORTS; p++)
      wait_completed(saturation_sends[p]);
  endtask

  // connection state, carry and register writes
  task automatic test_connections();
    bit [63:0] value;
    tso_segment chain_first[PORTS];
    tso_segment chain_last[PORTS];
    int chain_beats;
    setup_connections(4);
    for (int e = 0; e < PORTS; e++)
      engine_ports[e] = 1 << e;
    feed_disorder_percent = 0;

    // sends N, D, N+2 and back-to-back heads of one connection
    for (int e = 0; e < PORTS; e++)
      engine_paused[e] = 1;
    for (int p = 0; p < PORTS; p++) begin
      int first;
      int second;
      tso_send send;
      first = feed_conns[p][0];
      second = feed_conns[p][1];
      send = plan_send(p, first, 8, 1, 1, 1);
      send.gapless = 1;
      void'(plan_send(p, second, 3, 1, 2, 1));
      void'(plan_send(p, first, 4, 1, 3, 1));
      void'(plan_send(p, first, 3, 1, 2, 1, 0, 1));
      void'(plan_send(p, second, 2, 2, 5, 1, 0, 1));
      send = plan_send(p, first, 6, 1, 1, 1);
      send.gapless = 1;
    end
    while (post_queue.size() > 0 || post_current != null)
      tick();
    tick(40);
    for (int e = 0; e < PORTS; e++)
      engine_paused[e] = 0;
    drain();
    feed_disorder_percent = 60;
    feed_displacement = 4;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 6; k++)
        void'(plan_send(p, feed_conns[p][k % 3], random_source.range(1, 5), 1, 12, 1, 0, random_source.chance(20)));
    drain();
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 3; k++)
        read_connection(p, feed_conns[p][k], value);

    // a state write between a send's fetch and its first head
    for (int p = 0; p < PORTS; p++) begin
      tso_send send;
      tso_connection connection;
      send = plan_send(p, feed_conns[p][3], 3, 1, 4, 0);
      wait_accepted(send);
      tick(20);
      connection = model.connections[p][feed_conns[p][3]];
      write_connection(p, feed_conns[p][3], random_source.next(), random_source.range(0, 65535), connection.seed);
      foreach (send.segments[i])
        force_segment(p, send.segments[i]);
      wait_completed(send);
    end

    // state writes and reads to connections in use
    feed_ports = 4'hF;
    feed_depth = 6;
    feed_sends = 6;
    feed_count_min = 1;
    feed_count_max = 6;
    feed_beats_min = 1;
    feed_beats_max = 3;
    feed_disorder_percent = 20;
    feed_displacement = 2;
    for (int p = 0; p < PORTS; p++) begin
      int keep_first;
      keep_first = feed_conns[p][0];
      feed_conns[p].delete();
      feed_conns[p].push_back(keep_first);
    end
    start_feeder();
    for (int round = 0; round < 3; round++)
      for (int p = 0; p < PORTS; p++) begin
        tso_connection connection;
        int conn;
        tick(random_source.range(10, 60));
        conn = feed_conns[p][0];
        connection = model.connections[p][conn];
        write_connection(p, conn, random_source.next(), random_source.range(0, 65535), connection.seed);
        tick(random_source.range(5, 40));
        read_connection(p, conn, value);
      end
    tick(200);
    stop_feeder();
    drain();
    settle();
    for (int p = 0; p < PORTS; p++)
      read_connection(p, feed_conns[p][0], value);

    // Back-to-back heads whose connections differ in one address bit of the
    // same state macro, so that each write meets a read of its neighbor.
    // Sends of 12 one-beat segments are long enough for the table to fetch the
    // next send of all four ports in time, so the chain leaves without a gap.
    feed_disorder_percent = 0;
    for (int e = 0; e < PORTS; e++)
      engine_paused[e] = 1;
    for (int p = 0; p < PORTS; p++) begin
      int chain[$];
      tso_send send;
      for (int bank = 0; bank < 4; bank++) begin
        int conn;
        conn = bank * 128 + random_source.range(0, 127);
        chain.push_back(conn);
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          conn ^= 1 << bit_index;
          chain.push_back(conn);
        end
      end
      foreach (chain[i]) begin
        if (!model.connections[p][chain[i]].known)
          configure_connection(p, chain[i]);
        send = plan_send(p, chain[i], 12, 1, 1, 1);
        if (i == 0)
          chain_first[p] = send.segments[0];
        chain_last[p] = send.segments[11];
      end
      chain_beats = 12 * chain.size();
    end
    while (post_queue.size() > 0 || post_current != null)
      tick();
    tick(40);
    for (int e = 0; e < PORTS; e++)
      engine_paused[e] = 0;
    drain();
    for (int p = 0; p < PORTS; p++)
      if (chain_last[p].mac_last_cycle - chain_first[p].mac_first_cycle + 1 != chain_beats)
        fail($sformatf("MAC %0d took %0d cycles for %0d one-beat segments that were all waiting", p,
                       chain_last[p].mac_last_cycle - chain_first[p].mac_first_cycle + 1, chain_beats));
  endtask

  // posts, descriptor lists and completions
  task automatic test_posts();
    int count;
    longint cycles;
    setup_connections(1);
    for (int e = 0; e < PORTS; e++)
      engine_ports[e] = 1 << e;
    feed_disorder_percent = 0;

    // one-segment sends against one send every three cycles
    count = 96;
    first_accept_cycle = -1;
    for (int i = 0; i < count; i++)
      void'(plan_send(i % PORTS, feed_conns[i % PORTS][0], 1, 1, 1, 1));
    drain();
    cycles = last_accept_cycle - first_accept_cycle;
    note($sformatf("%0d one-segment sends posted in %0d cycles (%.2f cycles a send), all complete %0d cycles after the first post",
                   count, cycles, real'(cycles) / (count - 1), cycle - first_accept_cycle));
    if (cycles > 3 * (count - 1) + 6)
      fail($sformatf("%0d one-segment sends took %0d cycles to post, the table takes one send every three cycles", count, cycles));

    post_busy_and_empty();
    post_after_fetch();
    send_id_reuse();
    completion_order();
    settle();
    check_counters();
  endtask

  task automatic post_busy_and_empty();
    tso_send busy_send;
    tso_send late_send;
    tso_send reuse;
    int free_id;
    busy_send = plan_send(0, feed_conns[0][0], 2, 2, 5, 0);
    wait_accepted(busy_send);

    // busy id on another port, count 0 on a free id, count 0 on the busy id
    post_discarded(busy_send.id, 1, 3);
    free_id = allocate_id();
    post_discarded(free_id, 2, 0);
    post_discarded(busy_send.id, 0, 0);
    while (post_queue.size() > 0 || post_current != null)
      tick();
    foreach (busy_send.segments[i])
      force_segment(0, busy_send.segments[i]);
    wait_completed(busy_send);

    // the freed id is posted normally
    reuse = new_send(2, feed_conns[2][0], 1);
    reserved.delete(reuse.id);
    reuse.id = free_id;
    reserved[free_id] = reuse;
    reuse.segments.push_back(make_segment(reuse, 0, 3));
    plan_order[2].push_back(reuse.segments[0]);
    reuse.post_after = cycle;
    post_queue.push_back(reuse);
    wait_accepted(reuse);
    force_segment(2, reuse.segments[0]);
    wait_completed(reuse);

    // a send stays busy while its completion waits
    cpl_hold = 1;
    late_send = plan_send(3, feed_conns[3][0], 1, 2, 2, 0);
    force_segment(3, late_send.segments[0]);
    wait_retired(late_send.segments[0]);
    tick(20);
    post_discarded(late_send.id, 1, 1);
    while (post_queue.size() > 0 || post_current != null)
      tick();
    tick(4);

    // reused in the cycle after its completion
    reuse = new_send(3, feed_conns[3][0], 1);
    reserved.delete(reuse.id);
    reuse.id = late_send.id;
    reuse.segments.push_back(make_segment(reuse, 0, 2));
    plan_order[3].push_back(reuse.segments[0]);
    reuse.post_after = cycle;
    reuse.after_completion = late_send;
    post_queue.push_back(reuse);
    cpl_hold = 0;
    wait_completed(late_send);
    reserved[reuse.id] = reuse;
    if (reuse.accept_cycle >= 0 && reuse.accept_cycle != late_send.complete_cycle + 1)
      note($sformatf("reused id posted %0d cycles after its completion", reuse.accept_cycle - late_send.complete_cycle));
    force_segment(3, reuse.segments[0]);
    wait_completed(reuse);
  endtask

  // the second post lands around the fetch of the port's only send
  task automatic post_after_fetch();
    for (int delay = 0; delay < 12; delay++)
      for (int variant = 0; variant < 2; variant++) begin
        tso_send first;
        tso_send second;
        int port;
        port = (delay + variant) % PORTS;
        first = plan_send(port, feed_conns[port][0], 1, 1, 3, 0);
        if (variant == 0)
          force_segment(port, first.segments[0]);
        wait_accepted(first);
        tick(delay);
        second = plan_send(port, feed_conns[port][0], 1, 1, 3, 0);
        wait_accepted(second);
        if (variant == 1) begin
          tick(5);
          force_segment(port, first.segments[0]);
        end
        force_segment(port, second.segments[0]);
        wait_completed(second);
      end
  endtask

  // an id that finished on one port is reused on another
  task automatic send_id_reuse();
    for (int round = 0; round < 4; round++) begin
      tso_send first;
      tso_send behind;
      tso_send moved;
      tso_send after;
      int port;
      int other;
      port = round;
      other = (round + 1 + round / 2) % PORTS;
      first = plan_send(port, feed_conns[port][0], 1, 2, 2, 0);
      behind = round >= 2 ? plan_send(port, feed_conns[port][0], 1, 2, 2, 0) : null;
      force_segment(port, first.segments[0]);
      wait_completed(first);

      moved = new_send(other, feed_conns[other][0], 2);
      reserved.delete(moved.id);
      moved.id = first.id;
      reserved[moved.id] = moved;
      moved.segments.push_back(make_segment(moved, 0, 2));
      moved.segments.push_back(make_segment(moved, 1, 3));
      foreach (moved.segments[i])
        plan_order[other].push_back(moved.segments[i]);
      moved.post_after = cycle;
      post_queue.push_back(moved);
      after = plan_send(port, feed_conns[port][0], 1, 2, 2, 0);
      wait_accepted(after);
      tick(10);
      force_segment(other, moved.segments[1]);
      force_segment(other, moved.segments[0]);
      if (behind != null)
        force_segment(port, behind.segments[0]);
      force_segment(port, after.segments[0]);
      wait_completed(moved);
      wait_completed(after);
    end
  endtask

  // Completions are held back, then drained in round-robin order. The first
  // ones may have been chosen before the others were waiting.
  task automatic completion_order();
    tso_send sends[$];
    longint deadline;
    bit done;
    string text;
    cpl_hold = 1;
    for (int k = 0; k < 3; k++)
      for (int p = 0; p < PORTS; p++)
        sends.push_back(plan_send(p, feed_conns[p][0], random_source.range(1, 3), 1, 6, 1));
    deadline = cycle + 1500;
    do begin
      tick();
      done = 1;
      foreach (sends[i])
        if (!sends[i].done)
          done = 0;
    end while (!done && cycle < deadline);
    tick(ROUND_ROBIN_SLACK);
    completion_ports.delete();
    cpl_hold = 0;
    drain();
    text = "";
    foreach (completion_ports[i])
      text = {text, $sformatf("%0d", completion_ports[i])};
    note($sformatf("completions held back were taken from ports %s", text));
    if (!done) begin
      note("the MACs stopped while completions were held, so the order is not checked");
      return;
    end
    for (int i = COMPLETIONS_IN_FLIGHT; i < completion_ports.size(); i++) begin
      int remaining[PORTS];
      int expected;
      remaining = '{default: 0};
      for (int j = i; j < completion_ports.size(); j++)
        remaining[completion_ports[j]]++;
      expected = -1;
      for (int step = 1; step <= PORTS && expected < 0; step++)
        if (remaining[(completion_ports[i - 1] + step) % PORTS] > 0)
          expected = (completion_ports[i - 1] + step) % PORTS;
      if (completion_ports[i] != expected)
        fail($sformatf("completion %0d of the held-back ones came from port %0d, round robin after port %0d gives port %0d (order %s)",
                       i, completion_ports[i], completion_ports[i - 1], expected, text));
    end
  endtask

  // A state command offered at each core cycle around the end of a core reset reaches the bridge as
  // early as the register file passes it on, and must act once the core is ready.
  task automatic test_bridge();
    bit [63:0] state;
    setup_connections(1);
    for (int offset = -8; offset <= 8; offset++) begin
      int port;
      int conn;
      longint offered;
      tso_connection connection;
      port = (offset + 8) % PORTS;
      conn = feed_conns[port][0];
      connection = model.connections[port][conn];
      write_register(REG_CONN_SELECT, {14'd0, port[1:0], 7'd0, conn[8:0]});
      write_register(REG_CONN_SEQ, random_source.next());
      write_register(REG_CONN_ID_SEED, {connection.seed, 16'(random_source.range(0, 65535))});
      if (offset % 2 != 0)
        tick();
      fork
        begin
          rst_n <= 0;
          core_quiet_at = -1;
          core_ready_at = -1;
          core_reset_first = cycle + 1;
          core_reset_release = FOREVER;
          tick(4);
          model.core_reset();
          tick(8);
          rst_n <= 1;
          core_reset_release = cycle + 1;
        end
        begin
          bit [1:0] response;
          tick(12 + offset);
          offered = cycle;
          state_command(COMMAND_WRITE, response);
          if (axil_last_aw <= core_reset_release + 4 || axil_last_w <= core_reset_release + 4)
            fail($sformatf("CONN_COMMAND taken at %0d and %0d, before the slices left reset at %0d", axil_last_aw, axil_last_w,
                           core_reset_release + 4));
        end
      join
      note($sformatf("CONN_COMMAND offered %0d cycles after R, taken at R+%0d", offered - core_reset_release,
                     (axil_last_aw > axil_last_w ? axil_last_aw : axil_last_w) - core_reset_release));
      read_connection(port, conn, state);
    end
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    int kept[PORTS];
    int first_use[PORTS];
    int scratch;
    bit [31:0] value;
    bit [63:0] state;
    longint reset_edge;
    longint command_aw;
    longint command_w;
    longint control_ar;
    tso_send first_sends[PORTS];
    tso_connection connection;

    setup_connections(2);
    for (int p = 0; p < PORTS; p++) begin
      kept[p] = fresh_conn(p);
      configure_connection(p, kept[p]);
      first_use[p] = fresh_conn(p);
      configure_connection(p, first_use[p]);
    end
    scratch = fresh_conn(1);
    configure_connection(1, scratch);
    for (int e = 0; e < PORTS; e++)
      engine_ports[e] = 1 << e;
    mac_ready_percent = 90;
    cpl_ready_percent = 90;
    feed_ports = 4'hF;
    feed_depth = 6;
    feed_sends = 4;
    feed_count_min = 2;
    feed_count_max = 6;
    feed_beats_min = 4;
    feed_beats_max = 40;
    feed_disorder_percent = 20;
    feed_displacement = 2;
    start_feeder();
    tick(400);

    // settings and counters before the reset
    post_discarded(allocate_id(), 2, 0);
    write_register(REG_CONTROL, 32'h7);
    write_register(REG_CONN_SELECT, {14'd0, 2'd1, 7'd0, 9'(scratch)});
    write_register(REG_CONN_SEQ, random_source.next());
    write_register(REG_CONN_ID_SEED, {model.connections[1][scratch].seed, 16'(random_source.range(0, 65535))});
    tick(40);
    check_register(REG_STATUS);
    check_register(REG_POST_ERRORS);

    // a CONN_COMMAND and a STATUS read offered so as to be taken at the edge that first samples rst_n low
    axil_wait_edge();
    reset_edge = cycle + 4;
    fork
      begin
        bit [1:0] response;
        bit answered;
        longint offered;
        longint taken;
        tick(1);
        axil_write(REG_CONN_COMMAND, COMMAND_WRITE, 4'hF, response, answered);
        taken = axil_last_aw > axil_last_w ? axil_last_aw : axil_last_w;
        if (!answered)
          fail("CONN_COMMAND taken as the core reset began got no response");
        else if (taken <= reset_edge && response != RESP_SLVERR)
          fail($sformatf("CONN_COMMAND taken at %0d, as the core reset began at %0d, responds %s, expected SLVERR", taken, reset_edge,
                         response_name(response)));
        else if (taken > reset_edge)
          note($sformatf("CONN_COMMAND offered for the reset edge was taken at %0d, after the reset", taken));
        else
          note($sformatf("CONN_COMMAND taken at E+%0d responded %s at E+%0d", taken - reset_edge, response_name(response),
                         cycle - reset_edge));
        model.state_write_lost(1, scratch);

        // the same command again, offered while the core is still in reset
        offered = cycle;
        if (offered >= core_reset_release)
          fail($sformatf("CONN_COMMAND meant for the end of the reset was offered at %0d, after the reset", offered));
        state_command(COMMAND_WRITE, response);
        command_aw = axil_last_aw;
        command_w = axil_last_w;
      end
      begin
        bit [1:0] response;
        bit answered;
        longint offered;
        tick(1);
        axil_read(REG_STATUS, value, response, answered);
        if (!answered)
          fail("STATUS read taken as the core reset began got no response");
        else if (response == RESP_OKAY)
          note("STATUS read taken as the core reset began was answered before the reset took effect");
        else if (response != RESP_SLVERR)
          fail($sformatf("STATUS read taken as the core reset began responds %s, expected SLVERR", response_name(response)));
        else
          note($sformatf("STATUS read taken as the core reset began responded SLVERR at E+%0d", cycle - reset_edge));

        // CONTROL keeps its setting, read from inside the reset
        while (cycle < reset_edge + 6)
          tick();
        offered = cycle;
        if (offered >= core_reset_release)
          fail($sformatf("CONTROL read meant for the end of the reset was offered at %0d, after the reset", offered));
        read_register(REG_CONTROL, value);
        control_ar = axil_last_ar;
      end
      begin
        tick(3);
        rst_n <= 0;
        core_quiet_at = -1;
        core_ready_at = -1;
        core_reset_first = cycle + 1;
        core_reset_release = FOREVER;
        feeding = 0;
        engine_abort = 1;
        post_abort = 1;
        tick(5);
        model.core_reset();
        forget_traffic();
        engine_abort = 0;
        post_abort = 0;

        // offered while the reset is held, taken when the readies rise
        for (int p = 0; p < PORTS; p++) begin
          first_sends[p] = plan_send(p, first_use[p], 2, 1, 12, 0, 0, p == 2);
          force_segment(p, first_sends[p].segments[0]);
          force_segment(p, first_sends[p].segments[1]);
        end
        tick(6);
        rst_n <= 1;
        core_reset_release = cycle + 1;
        first_awready = -1;
        first_wready = -1;
        first_arready = -1;
      end
    join
    if (core_reset_first != reset_edge)
      fail($sformatf("bench placed the reset at %0d instead of %0d", core_reset_first, reset_edge));
    for (int p = 0; p < 3; p++)
      wait_completed(first_sends[p]);

    // Every port had a transfer waiting when the reset ended, and each is taken at the first edge at
    // which its ready is high. The engine and post readies are registers that the top computes normally
    // from R+4, so they are high at R+5, and the AXI4-Lite readies rise within four axil_clk cycles
    // after R+5.
    for (int p = 0; p < PORTS; p++)
      if (first_sends[p].segments[0].engine_first_cycle != core_reset_release + 5)
        fail($sformatf("s_eng%0d_tready took its first beat after the core reset at R+%0d, expected R+5", p,
                       first_sends[p].segments[0].engine_first_cycle - core_reset_release));
    if (first_sends[0].accept_cycle != core_reset_release + 5)
      fail($sformatf("s_post_ready took the first post after the core reset at R+%0d, expected R+5",
                     first_sends[0].accept_cycle - core_reset_release));
    if (first_awready < 0 || first_wready < 0 || first_arready < 0
        || first_awready > core_reset_release + 13 || first_wready > core_reset_release + 13 || first_arready > core_reset_release + 13)
      fail($sformatf("AXI4-Lite readies after the core reset rose at R+%0d, R+%0d and R+%0d (aw, w, ar), expected by R+13",
                     first_awready - core_reset_release, first_wready - core_reset_release, first_arready - core_reset_release));
    if (command_aw != first_awready || command_w != first_wready || control_ar != first_arready)
      fail($sformatf("accesses waiting through the core reset were taken at R+%0d, R+%0d and R+%0d, their readies rose at R+%0d, R+%0d and R+%0d",
                     command_aw - core_reset_release, command_w - core_reset_release, control_ar - core_reset_release,
                     first_awready - core_reset_release, first_wready - core_reset_release, first_arready - core_reset_release));
    note($sformatf("after the core reset: engines and posts taken at R+5, AXI4-Lite aw, w and ar at R+%0d, R+%0d and R+%0d",
                   command_aw - core_reset_release, command_w - core_reset_release, control_ar - core_reset_release));

    // cleared and kept
    check_counters();
    check_register(REG_CONN_SELECT);
    check_register(REG_CONN_SEQ);
    check_register(REG_CONN_ID_SEED);
    write_register(REG_CONTROL, 32'hF);
    wait_completed(first_sends[3]);
    for (int p = 0; p < PORTS; p++)
      read_connection(p, kept[p], state);
    read_connection(1, scratch, state);

    // fresh traffic on rewritten connections
    for (int p = 0; p < PORTS; p++)
      foreach (feed_conns[p][i]) begin
        connection = model.connections[p][feed_conns[p][i]];
        write_connection(p, feed_conns[p][i], random_source.next(), random_source.range(0, 65535), connection.seed);
      end
    start_feeder();
    tick(600);
    stop_feeder();
    drain();

    // counter reads that wait through a core reset, then traffic again
    for (int p = 0; p < PORTS; p++)
      read_across_reset(REG_DROPS + 4 * p);
    read_across_reset(REG_POST_ERRORS);
    read_across_reset(REG_STATUS);
    for (int p = 0; p < PORTS; p++)
      void'(plan_send(p, feed_conns[p][0], 3, 1, 20, 1));
  endtask

  // The counter read is taken while the response to an ID read waits untaken,
  // so it starts only once the core is in reset and must answer SLVERR.
  task automatic read_across_reset(bit [11:0] address);
    int accepted;
    int answered;
    int waited;

    axil_wait_edge();
    s_axil_rready <= 0;
    s_axil_arvalid <= 1;
    s_axil_araddr <= REG_ID;
    accepted = 0;
    waited = 0;
    while (accepted < 2 && waited < 60) begin
      axil_wait_edge();
      waited++;
      if (s_axil_arvalid && s_axil_arready) begin
        accepted++;
        s_axil_arvalid <= accepted < 2;
        s_axil_araddr <= address;
      end
    end
    if (accepted < 2) begin
      fail($sformatf("%s read behind an untaken response was not taken", register_name(address)));
      s_axil_arvalid <= 0;
      return;
    end

    rst_n <= 0;
    core_quiet_at = -1;
    core_ready_at = -1;
    core_reset_first = cycle + 1;
    core_reset_release = FOREVER;
    tick(6);
    model.core_reset();

    axil_wait_edge();
    s_axil_rready <= 1;
    answered = 0;
    waited = 0;
    while (answered < 2 && waited < 20) begin
      axil_wait_edge();
      waited++;
      if (s_axil_rvalid && s_axil_rready) begin
        answered++;
        if (answered == 1)
          check_read(REG_ID, s_axil_rdata, s_axil_rresp);
        else if (s_axil_rresp != RESP_SLVERR)
          fail($sformatf("%s read taken before the core reset and started inside it responds %s, expected SLVERR",
                         register_name(address), response_name(s_axil_rresp)));
      end
    end
    s_axil_rready <= 0;
    if (answered < 2)
      fail($sformatf("%s read taken before the core reset got no response", register_name(address)));

    while (cycle < core_reset_first + 10)
      tick();
    rst_n <= 1;
    core_reset_release = cycle + 1;
    tick(20);
  endtask

  // AXI4-Lite reset alone in mid-traffic
  task automatic test_axil_reset();
    int scratch;
    bit [31:0] value;
    bit [63:0] state;
    bit [63:0] original;
    bit [31:0] written_seq;
    bit [15:0] written_id;
    bit [1:0] response;
    bit answered;
    tso_connection connection;

    setup_connections(2);
    scratch = fresh_conn(2);
    configure_connection(2, scratch);
    connection = model.connections[2][scratch];
    original = connection.word();
    for (int e = 0; e < PORTS; e++)
      engine_ports[e] = 1 << e;
    mac_ready_percent = 90;
    feed_ports = 4'hF;
    feed_depth = 6;
    feed_sends = 4;
    feed_count_min = 2;
    feed_count_max = 6;
    feed_beats_min = 4;
    feed_beats_max = 40;
    feed_disorder_percent = 20;
    feed_displacement = 2;
    start_feeder();
    tick(300);

    // settings, and an event that the reset must not clear
    write_register(REG_CONTROL, 32'h7);
    post_discarded(allocate_id(), 0, 0);
    written_seq = random_source.next();
    written_id = random_source.range(0, 65535);
    write_register(REG_CONN_SELECT, {14'd0, 2'd2, 7'd0, 9'(scratch)});
    write_register(REG_CONN_SEQ, written_seq);
    write_register(REG_CONN_ID_SEED, {connection.seed, written_id});
    tick(100);

    // accesses in progress are abandoned
    fork
      axil_write(REG_CONN_COMMAND, COMMAND_WRITE, 4'hF, response, answered);
      axil_read(REG_STATUS, value, response, answered, 30);
      begin
        axil_wait_edge();
        axil_wait_edge();
        axil_wait_edge();
        s_axil_aresetn <= 0;
        axil_abort = 1;
        axil_reset_first = cycle + 2;
        axil_reset_release = FOREVER;
      end
    join
    model.state_write_lost(2, scratch);
    repeat (10)
      axil_wait_edge();
    model.axil_reset();
    s_axil_aresetn <= 1;
    axil_reset_release = cycle + 2;
    axil_abort = 0;
    s_axil_bready <= 0;
    s_axil_rready <= 0;
    first_awready = -1;
    first_wready = -1;
    first_arready = -1;

    // A write and a read are offered from the edge that first samples the reset high, and each is taken
    // at the first edge at which its ready is high. The readies are registers behind the two synchronizer
    // stages, so they rise by the third axil_clk edge after that one.
    fork
      read_register(REG_CONTROL, value);
      write_register(REG_CONN_SELECT, {14'd0, 2'd1, 7'd0, 9'(scratch)});
    join
    if (first_awready < 0 || first_wready < 0 || first_arready < 0 || first_awready > axil_reset_release + 6
        || first_wready > axil_reset_release + 6 || first_arready > axil_reset_release + 6)
      fail($sformatf("AXI4-Lite readies after the AXI4-Lite reset rose at A+%0d, A+%0d and A+%0d (aw, w, ar), expected by A+6",
                     first_awready - axil_reset_release, first_wready - axil_reset_release, first_arready - axil_reset_release));
    if (axil_last_aw != first_awready || axil_last_w != first_wready || axil_last_ar != first_arready)
      fail($sformatf("first accesses after the AXI4-Lite reset taken at A+%0d, A+%0d and A+%0d, their readies rose at A+%0d, A+%0d and A+%0d",
                     axil_last_aw - axil_reset_release, axil_last_w - axil_reset_release, axil_last_ar - axil_reset_release,
                     first_awready - axil_reset_release, first_wready - axil_reset_release, first_arready - axil_reset_release));
    note($sformatf("after the AXI4-Lite reset: aw, w and ar taken at A+%0d, A+%0d and A+%0d, A the first edge sampling s_axil_aresetn high",
                   axil_last_aw - axil_reset_release, axil_last_w - axil_reset_release, axil_last_ar - axil_reset_release));
    check_register(REG_CONN_SELECT);
    check_register(REG_CONN_SEQ);
    check_register(REG_CONN_ID_SEED);
    check_register(REG_ID);
    check_register(REG_STATUS);
    check_register(REG_POST_ERRORS);

    // the command either reached the slice or was lost
    write_register(REG_CONN_SELECT, {14'd0, 2'd2, 7'd0, 9'(scratch)});
    state_command(COMMAND_READ, response);
    axil_read_raw(REG_CONN_SEQ, value);
    state[31:0] = value;
    axil_read_raw(REG_CONN_ID_SEED, value);
    state[63:32] = value;
    model.conn_seq = state[31:0];
    model.conn_id_seed = state[63:32];
    if (state != original && state != {connection.seed, written_id, written_seq})
      fail($sformatf("connection %0d of port 2 holds %h after a write cut by the AXI4-Lite reset, expected %h or %h", scratch, state,
                     original, {connection.seed, written_id, written_seq}));
    write_connection(2, scratch, random_source.next(), random_source.range(0, 65535), connection.seed);

    tick(400);
    stop_feeder();
  endtask

  // register file
  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] care;
    bit [31:0] read_value;
    bit [11:0] unmapped[8];
    bit [11:0] writable[4];
    bit [1:0] response;
    bit answered;
    int command;

    // reset values
    for (int address = 0; address <= 'h3C; address += 4)
      check_register(address);
    unmapped = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      check_register(unmapped[i]);
      write_register(unmapped[i], 32'hFFFF_FFFF);
    end
    for (int address = 0; address <= 'h20; address += 4)
      if (address != REG_CONTROL && address != REG_STATUS)
        write_register(address, 32'hFFFF_FFFF);
    for (int address = 0; address <= 'h3C; address += 4)
      check_register(address);

    // byte strobes
    writable = '{REG_CONTROL, REG_CONN_SELECT, REG_CONN_SEQ, REG_CONN_ID_SEED};
    foreach (writable[i])
      for (int k = 0; k < 6; k++) begin
        write_register(writable[i], random_source.next(), random_source.range(0, 15));
        check_register(writable[i]);
      end
    write_register(REG_CONTROL, 32'hF);

    // address and data apart, slow response takers
    write_register(REG_CONN_SEQ, random_source.next(), 4'hF, 3, 0, 4);
    check_register(REG_CONN_SEQ);
    write_register(REG_CONN_SEQ, random_source.next(), 4'hF, 0, 4, 0);
    read_register(REG_CONN_SEQ, value, 5);

    // a read and a write of one register in one cycle return the old value
    foreach (writable[i]) begin
      bit [31:0] old;
      bit [1:0] read_response;
      bit read_answered;
      model.register_expect(writable[i], old, care, response);
      fork
        write_register(writable[i], random_source.next());
        axil_read(writable[i], read_value, read_response, read_answered);
      join
      if (read_answered && read_value != old)
        fail($sformatf("read of %s in the cycle of a write gives %h, expected the old value %h", register_name(writable[i]), read_value, old));
      check_register(writable[i]);
    end
    write_register(REG_CONTROL, 32'hF);

    // commands: values without effect, and byte strobes
    setup_connections(1);
    begin
      int port;
      int conn;
      bit [63:0] state;
      tso_connection connection;
      port = 1;
      conn = feed_conns[port][0];
      connection = model.connections[port][conn];
      write_register(REG_CONN_SELECT, {14'd0, port[1:0], 7'd0, conn[8:0]});
      write_register(REG_CONN_SEQ, random_source.next());
      write_register(REG_CONN_ID_SEED, {connection.seed, 16'(random_source.range(0, 65535))});
      write_register(REG_CONN_COMMAND, 3);
      write_register(REG_CONN_COMMAND, 32'h101);
      write_register(REG_CONN_COMMAND, COMMAND_WRITE, 4'h0);
      write_register(REG_CONN_COMMAND, COMMAND_READ, 4'h2);
      check_register(REG_CONN_SEQ);
      check_register(REG_CONN_ID_SEED);
      read_connection(port, conn, state);

      write_register(REG_CONN_SEQ, random_source.next());
      write_register(REG_CONN_ID_SEED, {connection.seed, 16'(random_source.range(0, 65535))});
      model.state_write_issued(port, conn, model.conn_seq, model.conn_id_seed[15:0], model.conn_id_seed[31:16]);
      axil_write(REG_CONN_COMMAND, 32'h0000_0201, 4'h1, response, answered);
      if (answered && response != RESP_OKAY)
        fail($sformatf("CONN_COMMAND write with byte 0 strobed responds %s", response_name(response)));
      model.state_write_answered(port, conn, model.conn_seq, model.conn_id_seed[15:0], model.conn_id_seed[31:16], 0);
      read_connection(port, conn, state);
    end

    // STATUS is write-one-to-clear per byte
    post_discarded(allocate_id(), 3, 0);
    settle(32);
    check_register(REG_STATUS);
    check_register(REG_POST_ERRORS);
    write_register(REG_STATUS, 32'h7FFF_FFFF);
    check_register(REG_STATUS);
    write_register(REG_STATUS, 32'h8000_0000, 4'h7);
    check_register(REG_STATUS);
    write_register(REG_STATUS, 32'h8000_0000, 4'h8);
    check_register(REG_STATUS);
    check_register(REG_POST_ERRORS);
    status_clear_sweep();

    for (int p = 0; p < PORTS; p++)
      port_enable_check(p);
    settle();
    check_counters();
  endtask

  // A clear that meets a new event must leave the bit set. The ports show only
  // which of the two came first, so the sweep checks that order.
  task automatic status_clear_sweep();
    bit pattern[20];
    bit [31:0] value;
    int changes;
    for (int offset = 0; offset < 20; offset++) begin
      clear_status();
      axil_wait_edge();
      fork
        begin
          tick(offset);
          post_discarded(allocate_id(), offset % PORTS, 0);
        end
        begin
          tick(8);
          write_register(REG_STATUS, 32'h8000_0000);
        end
      join
      settle(32);
      model.status_must &= ~32'h8000_0000;
      model.status_may |= 32'h8000_0000;
      read_register(REG_STATUS, value);
      pattern[offset] = value[31];
    end
    changes = 0;
    for (int offset = 1; offset < 20; offset++)
      if (pattern[offset] != pattern[offset - 1])
        changes++;
    note($sformatf("post_error after a clear at a moving offset from the event: %p", pattern));
    if (pattern[0] != 0 || pattern[19] != 1 || changes != 1)
      fail($sformatf("post_error against a clear at moving offsets gives %p, expected cleared for early events and set for late ones", pattern));
    clear_status();
    model.status_may &= ~32'h8000_0000;
  endtask

  // a disabled port finishes the segment it is taking and grants no new one
  task automatic port_enable_check(int port);
    tso_send first;
    tso_send second;
    tso_send other;
    longint disabled_at;
    int engine;
    int other_port;
    engine = (port + 1) % PORTS;
    other_port = (port + 2) % PORTS;
    first = plan_send(port, feed_conns[port][0], 1, MAX_FRAME_BEATS, MAX_FRAME_BEATS, 0);
    second = plan_send(port, feed_conns[port][0], 1, 12, 12, 0);
    wait_accepted(second);
    tick(20);
    force_segment(engine, first.segments[0]);
    while (first.segments[0].engine_first_cycle < 0)
      tick();
    write_register(REG_CONTROL, 32'hF & ~(1 << port));
    disabled_at = cycle;
    force_segment(engine, second.segments[0]);
    wait_sent(first.segments[0]);
    if (first.segments[0].engine_last_cycle - first.segments[0].engine_first_cycle != MAX_FRAME_BEATS - 1)
      fail($sformatf("segment being taken when port %0d was disabled stalled at the engine", port));
    wait_completed(first);
    other = plan_send(other_port, feed_conns[other_port][0], 2, 3, 9, 0);
    force_segment(other_port, other.segments[0]);
    force_segment(other_port, other.segments[1]);
    wait_completed(other);
    tick(200);
    if (second.segments[0].engine_first_cycle >= 0)
      note($sformatf("s_eng%0d_tready took %0d beats of a segment for disabled port %0d", engine, engine_beat[engine], port));
    if (second.segments[0].sent || second.segments[0].mac_first_cycle >= 0)
      fail($sformatf("disabled port %0d granted a new segment (engine done at %0d, MAC at %0d), disabled at %0d", port,
                     second.segments[0].engine_last_cycle, second.segments[0].mac_first_cycle, disabled_at));
    write_register(REG_CONTROL, 32'hF);
    wait_completed(second);
  endtask

  // stimulus settings as every test starts with them
  function automatic void stimulus_defaults();
    for (int p = 0; p < PORTS; p++) begin
      engine_ports[p] = 4'hF;
      engine_paused[p] = 0;
      mac_stopped[p] = 0;
      feed_displaced[p] = 0;
      feed_conns[p].delete();
      length_list[p].delete();
    end
    window_limit = 48;
    entry_limit = 24;
    gap_percent = 0;
    mac_ready_percent = 100;
    cpl_ready_percent = 100;
    cpl_hold = 0;
    feed_ports = 4'hF;
    feed_depth = 8;
    feed_sends = 6;
    feed_count_min = 1;
    feed_count_max = 8;
    feed_beats_min = 1;
    feed_beats_max = 56;
    feed_disorder_percent = 0;
    feed_displacement = 1;
    feed_seq_load_percent = 10;
    feed_late_post_percent = 0;
    tunnel_headers = 0;
    latency_record = 0;
    watch_idle = 0;
  endfunction

  function automatic longint test_cycles(string name);
    case (name)
      "workload": return 30000;
      "ordering": return 40000;
      "connections": return 30000;
      "posts": return 30000;
      "tunnel": return 30000;
      "saturation": return 250000;
      default: return 25000;
    endcase
  endfunction

  // checks at the end of a test
  task automatic test_end();
    drain();
    settle();
    check_counters();
    check_deferred_reads();
    deferred_port.delete();
    deferred_conn.delete();
    deferred_value.delete();
  endtask

  // both resets between two tests of one run, so that each starts as after power-up
  task automatic reset_both();
    axil_wait_edge();
    rst_n <= 0;
    s_axil_aresetn <= 0;
    core_quiet_at = -1;
    core_ready_at = -1;
    core_reset_first = cycle + 1;
    core_reset_release = FOREVER;
    axil_reset_first = cycle + 2;
    axil_reset_release = FOREVER;
    tick(6);
    model.status_ongoing = 0;
    model.power_up();
    stimulus_defaults();
    tick(14);
    axil_wait_edge();
    rst_n <= 1;
    s_axil_aresetn <= 1;
    core_reset_release = cycle + 1;
    axil_reset_release = cycle + 2;
    tick(16);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "ordering": test_ordering();
      "window": test_window();
      "occupancy": test_occupancy();
      "gaps": test_gaps();
      "drops": test_drops();
      "connections": test_connections();
      "posts": test_posts();
      "core_reset": test_core_reset();
      "axil_reset": test_axil_reset();
      "registers": test_registers();
      "tunnel": test_tunnel();
      "saturation": test_saturation();
      "bridge": test_bridge();
      "send_reuse": test_send_reuse();
      "held_copies": test_held_copies();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // final checks of every run
  task automatic finish_run();
    test_end();
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = DEFAULT_PERIOD_NS;
    if (!$value$plusargs("aclken_fault=%d", aclken_fault))
      aclken_fault = 0;

    // +test= takes one test or a comma-separated list, run in order with both resets between them
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
    end
    cycle_limit = 0;
    foreach (test_list[i])
      cycle_limit += test_cycles(test_list[i]) + 100;
    random_source = new(seed);
    model = new();

    // inputs at rest
    clk = 0;
    rst_n = 0;
    s_axil_aresetn = 0;
    s_axil_aclken = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    s_post_valid = 0;
    s_post_data = '0;
    m_cpl_ready = 0;
    s_axil_awvalid = 0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_araddr = '0;
    s_axil_rready = 0;
    for (int p = 0; p < PORTS; p++) begin
      eng_tvalid[p] = 0;
      eng_tdata[p] = '0;
      eng_tkeep[p] = '0;
      eng_tlast[p] = 0;
      eng_tuser[p] = '0;
      mac_tready[p] = 0;
      held_stripes[p] = 0;
      held_entries[p] = 0;
      engine_segment[p] = null;
      engine_beat[p] = 0;
      engine_shown[p] = -1;
      engine_gap[p] = 0;
      engine_rotor[p] = p;
      mac_beats[p] = 0;
      mac_hold[p] = 0;
      idle_reported[p] = 0;
      last_retired[p] = null;
    end
    stimulus_defaults();
    cycle = 0;
    errors = 0;
    checking = 0;
    finished = 0;
    axil_edge_now = 0;
    axil_edge_before = 0;
    aclken_started = 0;
    post_current = null;
    engine_abort = 0;
    post_abort = 0;
    feeding = 0;
    latency_max = 0;
    retired_count = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    core_reset_first = -1;
    core_reset_release = -1;
    core_quiet_at = -1;
    core_ready_at = -1;
    axil_reset_first = -1;
    axil_reset_release = -1;
    axil_abort = 0;
    axil_aw_count = 0;
    axil_w_count = 0;
    axil_b_count = 0;
    axil_ar_count = 0;
    axil_r_count = 0;
    axil_last_aw = -1;
    axil_last_w = -1;
    axil_last_ar = -1;
    first_awready = -1;
    first_wready = -1;
    first_arready = -1;
    axil_armed = 0;
    axil_outputs_before = '0;
    b_hold = 0;
    r_hold = 0;
    cpl_held_valid = 0;

    fork
      run_clock();
    join_none
    $display("run %s, seed %0d, clock period %.6f ns", test_name, seed, period_ns);
    power_up();
    foreach (test_list[i]) begin
      if (i > 0) begin
        test_end();
        reset_both();
      end
      if (test_list.size() > 1)
        note($sformatf("test %s", test_list[i]));
      run_test(test_list[i]);
    end
    finish_run();
  end

endmodule
