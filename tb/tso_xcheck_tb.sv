module tso_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tso_pkg::*;

  logic clk;
  logic rst_n;
  logic s_axil_aclken;
  logic s_axil_aresetn;
  logic scan_en;
  logic test_mode;
  logic [ALL_CHAINS-1:0] scan_in;
  wire [ALL_CHAINS-1:0] scan_out;

  logic eng_tvalid[4];
  logic [DATA_W-1:0] eng_tdata[4];
  logic [KEEP_W-1:0] eng_tkeep[4];
  logic eng_tlast[4];
  logic [ENGINE_USER_W-1:0] eng_tuser[4];
  wire eng_tready[4];

  logic s_post_valid;
  wire s_post_ready;
  logic [POST_W-1:0] s_post_data;
  wire m_cpl_valid;
  logic m_cpl_ready;
  wire [CPL_W-1:0] m_cpl_data;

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

  wire mac_tvalid[4];
  logic mac_tready[4];
  wire [DATA_W-1:0] mac_tdata[4];
  wire [KEEP_W-1:0] mac_tkeep[4];
  wire mac_tlast[4];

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

  int cycle;
  bit checking;
  bit [63:0] reported;
  int unknowns;
  int mac_beats;
  int completions;

  initial begin
    clk = 0;
    forever begin
      #0.470 clk = 1;
      #0.471 clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    s_axil_aclken <= !s_axil_aclken;
  end

  // every control output is known once reset has acted
  task automatic known(int index, string name, logic [1:0] value, int width = 1);
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1;
      unknowns++;
      if (width == 1)
        $error("%s is %b at cycle %0d, after reset", name, value[0], cycle);
      else
        $error("%s is %b at cycle %0d, after reset", name, value, cycle);
    end
  endtask

  always @(posedge clk)
    if (checking) begin
      for (int i = 0; i < 4; i++) begin
        known(i, $sformatf("s_eng%0d_tready", i), {1'b0, eng_tready[i]});
        known(4 + i, $sformatf("m_mac%0d_tvalid", i), {1'b0, mac_tvalid[i]});
        known(8 + i, $sformatf("m_mac%0d_tlast", i), {1'b0, mac_tlast[i]});
        if (mac_tvalid[i] === 1'b1)
          mac_beats++;
      end
      known(12, "s_post_ready", {1'b0, s_post_ready});
      known(13, "m_cpl_valid", {1'b0, m_cpl_valid});
      known(14, "s_axil_awready", {1'b0, s_axil_awready});
      known(15, "s_axil_wready", {1'b0, s_axil_wready});
      known(16, "s_axil_arready", {1'b0, s_axil_arready});
      known(17, "s_axil_bvalid", {1'b0, s_axil_bvalid});
      known(18, "s_axil_rvalid", {1'b0, s_axil_rvalid});
      known(19, "s_axil_bresp", s_axil_bresp, 2);
      known(20, "s_axil_rresp", s_axil_rresp, 2);
      if (m_cpl_valid === 1'b1)
        completions++;
    end

  task automatic axil_edge();
    do
      @(posedge clk);
    while (s_axil_aclken !== 1'b1);
  endtask

  task automatic axil_write(bit [11:0] address, bit [31:0] data);
    int waited;
    axil_edge();
    s_axil_awvalid <= 1;
    s_axil_awaddr <= address;
    s_axil_wvalid <= 1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    s_axil_bready <= 1;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      axil_edge();
      if (s_axil_awready === 1'b1)
        s_axil_awvalid <= 0;
      if (s_axil_wready === 1'b1)
        s_axil_wvalid <= 0;
      if (++waited > 100)
        break;
    end
    waited = 0;
    while (s_axil_bvalid !== 1'b1 && waited++ < 100)
      axil_edge();
    s_axil_bready <= 0;
  endtask

  task automatic axil_read(bit [11:0] address);
    int waited;
    axil_edge();
    s_axil_arvalid <= 1;
    s_axil_araddr <= address;
    s_axil_rready <= 1;
    waited = 0;
    while (s_axil_arvalid && waited++ < 100) begin
      axil_edge();
      if (s_axil_arready === 1'b1)
        s_axil_arvalid <= 0;
    end
    waited = 0;
    while (s_axil_rvalid !== 1'b1 && waited++ < 100)
      axil_edge();
    s_axil_rready <= 0;
  endtask

  // one two-beat segment for each port, stamped fields of an Ethernet frame
  task automatic send_segment(int engine, int port, int send);
    bit [ENGINE_USER_W-1:0] user;
    int waited;
    user = '0;
    user[USER_SEND_LSB +: SEND_W] = send;
    user[USER_FRAME_LEN_LSB +: LEN_W] = 60;
    user[USER_PAYLOAD_LEN_LSB +: LEN_W] = 6;
    user[USER_IP_OFFSET_LSB +: OFFSET_W] = 7;
    user[USER_TCP_OFFSET_LSB +: OFFSET_W] = 17;
    user[USER_IP_SUM_LSB +: SUM_W] = 16'h1234;
    user[USER_TCP_SUM_LSB +: SUM_W] = 16'h5678;
    user[USER_PORT_LSB +: PORT_W] = port;
    @(posedge clk);
    eng_tvalid[engine] <= 1;
    eng_tdata[engine] <= {8{32'hA5A5_0000 + send}};
    eng_tkeep[engine] <= '1;
    eng_tlast[engine] <= 0;
    eng_tuser[engine] <= user;
    waited = 0;
    do
      @(posedge clk);
    while (eng_tready[engine] !== 1'b1 && waited++ < 200);
    eng_tkeep[engine] <= 32'h0FFF_FFFF;
    eng_tlast[engine] <= 1;
    waited = 0;
    do
      @(posedge clk);
    while (eng_tready[engine] !== 1'b1 && waited++ < 200);
    eng_tvalid[engine] <= 0;
    eng_tlast[engine] <= 0;
  endtask

  initial begin
    bit hold_off;
    hold_off = $test$plusargs("no_reset");
    cycle = 0;
    checking = 0;
    reported = '0;
    unknowns = 0;
    mac_beats = 0;
    completions = 0;
    rst_n = hold_off;
    s_axil_aresetn = hold_off;
    s_axil_aclken = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    s_post_valid = 0;
    s_post_data = '0;
    m_cpl_ready = 1;
    s_axil_awvalid = 0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_araddr = '0;
    s_axil_rready = 0;
    for (int i = 0; i < 4; i++) begin
      eng_tvalid[i] = 0;
      eng_tdata[i] = '0;
      eng_tkeep[i] = '0;
      eng_tlast[i] = 0;
      eng_tuser[i] = '0;
      mac_tready[i] = 1;
    end

    // both resets held for twenty core cycles, unless the run leaves them off
    repeat (20)
      @(posedge clk);
    rst_n <= 1;
    s_axil_aresetn <= 1;
    repeat (12)
      @(posedge clk);
    checking = 1;

    axil_read(12'h000);
    for (int port = 0; port < 4; port++) begin
      axil_write(12'h030, (port << 16) | 5);
      axil_write(12'h034, 32'h1000_0000 * port);
      axil_write(12'h038, 32'h2222_0100 + port);
      axil_write(12'h03C, 1);
    end

    for (int port = 0; port < 4; port++) begin
      bit [POST_W-1:0] post;
      int waited;
      post = '0;
      post[POST_SEND_LSB +: SEND_W] = 100 + port;
      post[POST_PORT_LSB +: PORT_W] = port;
      post[POST_CONN_LSB +: CONN_W] = 5;
      post[POST_COUNT_LSB +: COUNT_W] = 1;
      post[POST_TAG_LSB +: TAG_W] = 16'h0011 + port;
      @(posedge clk);
      s_post_valid <= 1;
      s_post_data <= post;
      waited = 0;
      do
        @(posedge clk);
      while (s_post_ready !== 1'b1 && waited++ < 200);
      s_post_valid <= 0;
    end

    fork
      send_segment(0, 0, 100);
      send_segment(1, 1, 101);
      send_segment(2, 2, 102);
      send_segment(3, 3, 103);
    join
    repeat (100)
      @(posedge clk);
    axil_read(12'h008);
    repeat (20)
      @(posedge clk);

    if (unknowns == 0)
      $display("xcheck passed: no control output unknown after reset, %0d MAC beats and %0d completions seen", mac_beats, completions);
    else
      $display("xcheck failed: %0d control outputs unknown after reset", unknowns);
    $finish;
  end

endmodule
