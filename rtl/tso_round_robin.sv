module tso_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             take,
  output logic [WIDTH-1:0] pick
);

  localparam int PAIRS = WIDTH * (WIDTH - 1) / 2;

  logic [PAIRS-1:0]            high_first;
  logic [PAIRS-1:0]            high_first_next;
  logic [WIDTH-1:0][WIDTH-1:0] ahead;

  // Priority starts after the last pick. For each pair of requesters a register tells whether the
  // higher-numbered one comes first, which keeps the pick two gates deep.
  function automatic logic [PAIRS-1:0] order_after(int last);
    logic [PAIRS-1:0] order;
    int pair;
    pair = 0;
    for (int low = 0; low < WIDTH; low++) begin
      for (int high = low + 1; high < WIDTH; high++) begin
        order[pair] = ((high - last - 1 + WIDTH) % WIDTH) < ((low - last - 1 + WIDTH) % WIDTH);
        pair++;
      end
    end
    return order;
  endfunction

  always_comb begin
    int pair;
    ahead = '0;
    pair = 0;
    for (int low = 0; low < WIDTH; low++) begin
      for (int high = low + 1; high < WIDTH; high++) begin
        ahead[low][high] = high_first[pair];
        ahead[high][low] = !high_first[pair];
        pair++;
      end
    end
  end

  always_comb begin
    for (int line = 0; line < WIDTH; line++) begin
      pick[line] = request[line] && !(|(request & ahead[line]));
    end
  end

  always_comb begin
    high_first_next = high_first;
    for (int line = 0; line < WIDTH; line++) begin
      if (pick[line]) begin
        high_first_next = order_after(line);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_first <= order_after(WIDTH - 1);
    end else if (take) begin
      high_first <= high_first_next;
    end
  end

endmodule
