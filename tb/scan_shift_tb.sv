module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_chains_pkg::*;

  localparam time PERIOD = 10ns;

  // a sequence longer than the longest chain, shifted on until it has left that chain
  localparam int SEQUENCE = LONGEST + 64;
  localparam int CYCLES = SEQUENCE + LONGEST;

  logic clk = 1'b0;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES + 1];

  // Only the clock and the scan ports are driven. Functional inputs and resets are left open, so that a
  // shift path that depends on them shows up as X at a scan output.
  `SCAN_DESIGN dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // the same bits at a later capture, shifted by lag and inverted or not
  function automatic bit carries(int chain, int source, int lag, bit invert);
    for (int capture = lag; capture <= CYCLES; capture++) begin
      if (seen[capture][chain] !== (sent[capture - lag][source] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string diagnose(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int lag = 1; lag <= CYCLES - 32; lag++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (carries(chain, source, lag, invert)) begin
            return $sformatf("it carries scan_in[%0d] after %0d captures, %s", source, lag,
                             invert ? "inverted" : "true");
          end
        end
      end
    end
    return "it carries no scan input at any lag";
  endfunction

  initial begin
    int failed;
    int wrong;
    int first;
    logic expected;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = 1'($urandom);
      end
    end

    // shift mode, with test_mode holding every clock gate open
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = sent[0];
    for (int capture = 1; capture <= CYCLES; capture++) begin
      @(negedge clk);
      seen[capture] = scan_out;
      if (capture < CYCLES) begin
        scan_in = sent[capture];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      first = -1;
      for (int capture = LENGTH[chain]; capture <= CYCLES; capture++) begin
        expected = sent[capture - LENGTH[chain]][chain] ^ INVERT[chain];
        if (seen[capture][chain] !== expected) begin
          wrong++;
          if (first < 0) begin
            first = capture;
          end
        end
      end
      if (wrong == 0) begin
        $display("PASS chain %0d: %0d flops, %s, %0d bits", chain, LENGTH[chain],
                 INVERT[chain] ? "inverting" : "true", CYCLES - LENGTH[chain] + 1);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong, first at capture %0d (%b, expected %b), %s",
                 chain, LENGTH[chain], INVERT[chain] ? "inverting" : "true", wrong, CYCLES - LENGTH[chain] + 1,
                 first, seen[first][chain], sent[first - LENGTH[chain]][chain] ^ INVERT[chain], diagnose(chain));
      end
    end

    if (failed == 0) begin
      $display("scan shift passed: %0d chains, longest %0d, %0d captures", CHAINS, LONGEST, CYCLES);
    end else begin
      $error("scan shift failed: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
