// Directed test of the state bridge alone: each slice may hold cfg_ready low while the bridge offers an
// access, which the top's bench cannot bring about, since a slice's cfg_ready is low only while it still
// serves an earlier access and the bridge offers one access at a time. Here each slice is a model that
// stalls its ready for a chosen number of cycles and answers after a chosen delay. The bench checks the
// valid and ready handshake on every cycle, the payload that each slice takes, the read data and the
// four-phase handshake with the register file, and prints one line at the end that names the result.
module tso_state_bridge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tso_pkg::*;

  logic                          clk = 1'b0;
  logic                          rst_n;
  logic                          request;
  logic                          request_write;
  logic [PORT_W-1:0]             request_port;
  logic [CONN_W-1:0]             request_conn;
  logic [STATE_W-1:0]            request_data;
  wire                           busy;
  wire                           done;
  wire  [STATE_W-1:0]            read_data;
  wire  [PORTS-1:0]              cfg_valid;
  logic [PORTS-1:0]              cfg_ready;
  wire  [PORTS-1:0]              cfg_write;
  wire  [PORTS-1:0][CONN_W-1:0]  cfg_conn;
  wire  [PORTS-1:0][STATE_W-1:0] cfg_wdata;
  logic [PORTS-1:0]              cfg_rvalid;
  logic [PORTS-1:0][STATE_W-1:0] cfg_rdata;

  tso_state_bridge dut (.*);

  always #0.5 clk = ~clk;

  int errors = 0;
  int accesses = 0;
  int stalled_cycles = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  // Each slice model: while it is idle, cfg_ready stays low for the first stall cycles of an offer and is
  // high after them; the slice takes the access, holds cfg_ready low while it serves it, and answers
  // answer_delay cycles later with one rvalid pulse and its own read data.
  int unsigned stall[PORTS];
  int unsigned answer_delay[PORTS];
  int unsigned offer_cycles[PORTS];
  int unsigned answer_left[PORTS];
  logic [PORTS-1:0] serving;
  logic [PORTS-1:0] taken_write;
  logic [PORTS-1:0][CONN_W-1:0] taken_conn;
  logic [PORTS-1:0][STATE_W-1:0] taken_wdata;
  int taken_count[PORTS];

  function automatic logic [STATE_W-1:0] answer_of(input int slice, input logic [CONN_W-1:0] conn,
                                                   input logic write, input logic [STATE_W-1:0] wdata);
    // a write returns the state that it wrote, a read some state of the connection
    return write ? wdata : {16'(slice), 7'd0, conn, 32'hC0DE_0000 | 32'(conn)};
  endfunction

  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      cfg_ready[s] = rst_n && !serving[s] && (offer_cycles[s] >= stall[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= '0;
      serving <= '0;
      for (int s = 0; s < PORTS; s++) begin
        offer_cycles[s] <= 0;
        answer_left[s] <= 0;
        taken_count[s] <= 0;
      end
    end else begin
      for (int s = 0; s < PORTS; s++) begin
        cfg_rvalid[s] <= 1'b0;
        if (cfg_valid[s] && cfg_ready[s]) begin
          serving[s] <= 1'b1;
          taken_write[s] <= cfg_write[s];
          taken_conn[s] <= cfg_conn[s];
          taken_wdata[s] <= cfg_wdata[s];
          taken_count[s] <= taken_count[s] + 1;
          answer_left[s] <= answer_delay[s];
          offer_cycles[s] <= 0;
        end else if (serving[s]) begin
          if (answer_left[s] == 0) begin
            cfg_rvalid[s] <= 1'b1;
            cfg_rdata[s] <= answer_of(s, taken_conn[s], taken_write[s], taken_wdata[s]);
            serving[s] <= 1'b0;
          end else begin
            answer_left[s] <= answer_left[s] - 1;
          end
        end else if (cfg_valid[s]) begin
          offer_cycles[s] <= offer_cycles[s] + 1;
        end
      end
    end
  end

  // handshake rules, checked on every cycle after reset
  logic [PORTS-1:0] last_valid;
  logic [PORTS-1:0] last_ready;
  logic [PORTS-1:0] last_write;
  logic [PORTS-1:0][CONN_W-1:0] last_conn;
  logic [PORTS-1:0][STATE_W-1:0] last_wdata;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if ($countones(cfg_valid) > 1) begin
        fail($sformatf("cfg_valid %b offers to more than one slice", cfg_valid));
      end
      for (int s = 0; s < PORTS; s++) begin
        if (cfg_valid[s] && !cfg_ready[s]) begin
          stalled_cycles++;
        end
        if (last_valid[s] && !last_ready[s]) begin
          if (!cfg_valid[s]) begin
            fail($sformatf("slice %0d: cfg_valid fell while cfg_ready was low", s));
          end
          if (cfg_valid[s] && (cfg_write[s] != last_write[s] || cfg_conn[s] != last_conn[s]
                               || cfg_wdata[s] != last_wdata[s])) begin
            fail($sformatf("slice %0d: the offered access changed while cfg_ready was low", s));
          end
        end
        if (last_valid[s] && last_ready[s] && cfg_valid[s]) begin
          fail($sformatf("slice %0d: cfg_valid stayed high after the access was taken", s));
        end
      end
    end
    last_valid <= cfg_valid;
    last_ready <= cfg_ready;
    last_write <= cfg_write;
    last_conn <= cfg_conn;
    last_wdata <= cfg_wdata;
  end

  // one access by the register file's four-phase handshake: request held until done, then dropped
  task automatic access(input int slice, input logic write, input logic [CONN_W-1:0] conn,
                        input logic [STATE_W-1:0] data, input int unsigned stall_cycles,
                        input int unsigned delay);
    int taken_before;
    int cycles;
    logic [STATE_W-1:0] expected;
    stall[slice] = stall_cycles;
    answer_delay[slice] = delay;
    taken_before = taken_count[slice];
    request <= 1'b1;
    request_write <= write;
    request_port <= PORT_W'(slice);
    request_conn <= conn;
    request_data <= data;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!done && cycles < 200);
    if (!done) begin
      fail($sformatf("slice %0d: no done within 200 cycles (stall %0d, delay %0d)", slice, stall_cycles, delay));
    end
    // done: the read data is the answer of the addressed slice
    #0.1;
    expected = answer_of(slice, conn, write, data);
    if (read_data !== expected) begin
      fail($sformatf("slice %0d: read_data %h, expected %h", slice, read_data, expected));
    end
    if (taken_count[slice] != taken_before + 1) begin
      fail($sformatf("slice %0d took %0d accesses for one request", slice, taken_count[slice] - taken_before));
    end
    if (taken_write[slice] !== write || taken_conn[slice] !== conn || (write && taken_wdata[slice] !== data)) begin
      fail($sformatf("slice %0d took write %b conn %0d data %h, offered write %b conn %0d data %h", slice,
                     taken_write[slice], taken_conn[slice], taken_wdata[slice], write, conn, data));
    end
    if (!busy) begin
      fail($sformatf("slice %0d: busy low while done is high", slice));
    end
    @(negedge clk);
    request <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (busy && cycles < 10);
    if (busy) begin
      fail($sformatf("slice %0d: still busy 10 cycles after the request fell", slice));
    end
    accesses++;
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    request = 1'b0;
    request_write = 1'b0;
    request_port = '0;
    request_conn = '0;
    request_data = '0;
    for (int s = 0; s < PORTS; s++) begin
      stall[s] = 0;
      answer_delay[s] = 0;
    end
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);

    // every slice, with ready held low for 0 to 6 cycles of the offer and answers after 0 to 3 cycles
    for (int s = 0; s < PORTS; s++) begin
      for (int stall_cycles = 0; stall_cycles <= 6; stall_cycles++) begin
        for (int delay = 0; delay <= 3; delay++) begin
          access(s, 1'b0, CONN_W'(37 * s + stall_cycles), '0, stall_cycles, delay);
          access(s, 1'b1, CONN_W'(101 * s + delay), {$urandom(seed), $urandom}, stall_cycles, delay);
        end
      end
    end

    // random mix of slices, stalls and delays
    for (int i = 0; i < 400; i++) begin
      access(int'($urandom % PORTS), 1'($urandom), CONN_W'($urandom), {$urandom, $urandom},
             $urandom % 9, $urandom % 5);
    end

    repeat (4) @(posedge clk);
    if (stalled_cycles == 0) begin
      fail("no cycle with cfg_valid high and cfg_ready low: the wait in the offer state was not reached");
    end
    if (errors == 0) begin
      $display("state bridge test passed: %0d accesses, %0d offered cycles with cfg_ready low", accesses,
               stalled_cycles);
    end else begin
      $display("state bridge test failed: %0d errors in %0d accesses", errors, accesses);
      $fatal(1, "state bridge test failed");
    end
    $finish;
  end

endmodule
