module tso_late_discard
  import tso_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [ENGINES-1:0]             head_late,
  input  logic [ENGINES-1:0]             beat_valid,
  input  logic [ENGINES-1:0]             beat_last,
  input  logic [ENGINES-1:0][PORT_W-1:0] head_port,
  output logic [ENGINES-1:0]             discard,
  output logic [PORTS-1:0]               late_drop
);

  logic [ENGINES-1:0] pick;
  logic [ENGINES-1:0] body;
  logic [PORTS-1:0]   drop_port;

  // one head a cycle, so that the drop counters take one late drop from here at most
  always_comb begin
    pick = '0;
    for (int engine = ENGINES - 1; engine >= 0; engine--) begin
      if (head_late[engine]) begin
        pick = '0;
        pick[engine] = 1'b1;
      end
    end
  end

  // the rest of a dropped segment follows its head out, up to tlast
  assign discard = pick | (body & beat_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (discard[engine]) begin
          body[engine] <= !beat_last[engine];
        end
      end
    end
  end

  always_comb begin
    drop_port = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (pick[engine]) begin
        drop_port[head_port[engine]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_drop <= '0;
    end else begin
      late_drop <= drop_port;
    end
  end

endmodule
