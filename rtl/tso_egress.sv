module tso_egress
  import tso_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [DATA_W-1:0]       in_data,
  input  logic [KEEP_INDEX_W-1:0] in_last_byte,
  input  logic                    in_last,
  input  logic                    in_done,
  output logic                    mac_tvalid,
  input  logic                    mac_tready,
  output logic [DATA_W-1:0]       mac_tdata,
  output logic [KEEP_W-1:0]       mac_tkeep,
  output logic                    mac_tlast,
  output logic                    egress_credit,
  output logic                    done_valid
);

  // the output register holds one of the EGRESS_DEPTH beats
  localparam int ENTRIES = EGRESS_DEPTH - 1;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int OCCUPANCY_W = $clog2(ENTRIES + 1);
  localparam logic [POINTER_W-1:0] LAST_ENTRY = POINTER_W'(ENTRIES - 1);

  logic [DATA_W-1:0]       entry_data [ENTRIES];
  logic [KEEP_INDEX_W-1:0] entry_last_byte [ENTRIES];
  logic                    entry_last [ENTRIES];
  logic                    entry_done [ENTRIES];
  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    read_pointer;
  logic [OCCUPANCY_W-1:0]  count;
  logic                    empty;
  logic                    transfer;
  logic                    load_output;
  logic                    push;
  logic                    pop;
  logic                    mac_done;
  logic [DATA_W-1:0]       oldest_data;
  logic [KEEP_INDEX_W-1:0] oldest_last_byte;
  logic                    oldest_last;
  logic                    oldest_done;

  assign empty = (count == '0);
  assign transfer = mac_tvalid && mac_tready;
  assign load_output = !mac_tvalid || mac_tready;

  // Every beat is written into the queue, and an empty queue hands it to the output register in the same
  // cycle. The queue's writes therefore never wait for mac_tready, which reaches only the pop.
  assign push = in_valid;
  assign pop = load_output && (in_valid || !empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      count <= count + OCCUPANCY_W'(push) - OCCUPANCY_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= in_data;
      entry_last_byte[write_pointer] <= in_last_byte;
      entry_last[write_pointer] <= in_last;
      entry_done[write_pointer] <= in_done;
    end
  end

  function automatic logic [KEEP_W-1:0] contiguous_keep(input logic [KEEP_INDEX_W-1:0] last_byte);
    logic [KEEP_W-1:0] keep;
    for (int byte_index = 0; byte_index < KEEP_W; byte_index++) begin
      keep[byte_index] = KEEP_INDEX_W'(byte_index) <= last_byte;
    end
    return keep;
  endfunction

  // oldest entry
  always_comb begin
    oldest_data = '0;
    oldest_last_byte = '0;
    oldest_last = 1'b0;
    oldest_done = 1'b0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (read_pointer == POINTER_W'(index)) begin
        oldest_data = entry_data[index];
        oldest_last_byte = entry_last_byte[index];
        oldest_last = entry_last[index];
        oldest_done = entry_done[index];
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_tvalid <= 1'b0;
    end else if (load_output) begin
      mac_tvalid <= in_valid || !empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_tkeep <= '0;
      mac_tlast <= 1'b0;
      mac_done <= 1'b0;
    end else if (pop) begin
      mac_tkeep <= contiguous_keep(empty ? in_last_byte : oldest_last_byte);
      mac_tlast <= empty ? in_last : oldest_last;
      mac_done <= empty ? in_done : oldest_done;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      mac_tdata <= empty ? in_data : oldest_data;
    end
  end

  // credits and completions
  // The credit is registered to keep mac_tready out of the read issue. The loop from an issue to its
  // returned credit is then seven cycles, within the EGRESS_DEPTH credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_credit <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      egress_credit <= transfer;
      done_valid <= transfer && mac_done;
    end
  end

endmodule
