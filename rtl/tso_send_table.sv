module tso_send_table
  import tso_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            intake_enable,
  input  logic                            s_post_valid,
  output logic                            s_post_ready,
  input  logic [POST_TAG_LSB+TAG_W-1:0]   s_post_data,
  output logic                            post_error,
  input  logic                            clear_valid,
  input  logic [SEND_W-1:0]               clear_send,
  input  logic [PORTS-1:0]                completion_full,
  output logic [PORTS-1:0]                send_valid,
  input  logic [PORTS-1:0]                send_ready,
  output logic [PORTS-1:0][SEND_W-1:0]    send_id,
  output logic [PORTS-1:0][CONN_W-1:0]    send_conn,
  output logic [PORTS-1:0][COUNT_W-1:0]   send_count,
  output logic [PORTS-1:0]                send_seq_load,
  output logic [PORTS-1:0][SEQ_W-1:0]     send_seq,
  output logic [PORTS-1:0][TAG_W-1:0]     send_tag
);

  localparam int POST_KEEP_W = POST_TAG_LSB + TAG_W;
  localparam int SHADOW_W = LINK_LSB - TABLE_WORD_W;
  localparam int COLUMN_W = 5;
  localparam int COLUMNS = 1 << COLUMN_W;
  localparam int ROWS = 1 << (SEND_W - COLUMN_W);
  localparam int PORT_INDEX_W = $clog2(PORTS);

  // post intake
  logic                    post_ready;
  logic                    post_full;
  logic                    post_checked;
  logic                    post_accept;
  logic [COLUMNS-1:0]      post_row;
  logic                    post_take;
  logic                    post_done;
  logic                    post_full_next;
  logic [POST_KEEP_W-1:0]  post;
  logic [SEND_W-1:0]       post_send;
  logic [PORT_W-1:0]       post_port;
  logic [LINK_LSB-1:0]     post_entry;

  // descriptor valid bits
  logic [SENDS-1:0]        valid_bits;
  logic                    set_valid;
  logic [SEND_W-1:0]       set_send;
  logic [ROWS-1:0]         set_row;
  logic [COLUMNS-1:0]      set_column;
  logic [ROWS-1:0]         clear_row;
  logic [COLUMNS-1:0]      clear_column;

  // port lists
  logic [PORTS-1:0]                 next_valid;
  logic [PORTS-1:0][SEND_W-1:0]     next_slot;
  logic [PORTS-1:0][SEND_W-1:0]     tail;
  logic [PORTS-1:0][SHADOW_W-1:0]   tail_shadow;
  logic [PORTS-1:0]                 one_left;
  logic [PORTS-1:0]                 fetch_busy;
  logic [PORTS-1:0]                 staged;

  // table accesses
  logic                       link_pending;
  logic [SEND_W-1:0]          link_slot;
  logic [SEND_W-1:0]          link_send;
  logic [SHADOW_W-1:0]        link_shadow;
  logic                       post_request;
  logic [PORTS-1:0]           fetch_request;
  logic                       fetch_any;
  logic                       fetch_turn;
  logic [PORTS-1:0]           fetch_pick;
  logic [PORT_INDEX_W-1:0]    fetch_port;
  logic                       grant_post;
  logic                       grant_fetch;
  logic                       fetch_empties;
  logic                       command_low;
  logic                       command_high;
  logic                       command_write;
  logic [SEND_W-1:0]          command_address;
  logic [ENTRY_W-1:0]         command_data;
  logic [ENTRY_W-1:0]         read_entry;
  logic                       issued_valid;
  logic [PORT_INDEX_W-1:0]    issued_port;
  logic                       issued_follow;
  logic                       read_valid;
  logic [PORT_INDEX_W-1:0]    read_port;
  logic                       read_follow;
  logic [SEND_W-1:0]          read_slot;

  // post intake register at the pins
  assign post_take = s_post_valid && post_ready;
  assign post_done = post_checked && (!post_accept || grant_post);
  assign post_full_next = post_take || (post_full && !post_done);
  assign s_post_ready = post_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_ready <= 1'b0;
      post_full <= 1'b0;
      post_checked <= 1'b0;
    end else begin
      post_ready <= intake_enable && !post_full_next;
      post_full <= post_full_next;
      post_checked <= post_full && !post_done;
    end
  end

  always_ff @(posedge clk) begin
    if (post_ready) begin
      post <= s_post_data;
    end
  end

  assign post_send = post[POST_SEND_LSB +: SEND_W];
  assign post_port = post[POST_PORT_LSB +: PORT_W];

  // busy check in two steps: the row of 32 valid bits, then the bit
  always_ff @(posedge clk) begin
    post_row <= valid_bits[post_send[SEND_W-1:COLUMN_W] * COLUMNS +: COLUMNS];
  end

  assign post_accept = !post_row[post_send[COLUMN_W-1:0]] && (post[POST_COUNT_LSB +: COUNT_W] != '0);
  assign post_error = post_checked && !post_accept;

  always_comb begin
    post_entry = '0;
    post_entry[ENTRY_CONN_LSB +: CONN_W] = post[POST_CONN_LSB +: CONN_W];
    post_entry[ENTRY_COUNT_LSB +: COUNT_W] = post[POST_COUNT_LSB +: COUNT_W];
    post_entry[ENTRY_SEQ_LOAD_BIT] = post[POST_SEQ_LOAD_BIT];
    post_entry[ENTRY_SEQ_LSB +: SEQ_W] = post[POST_SEQ_LSB +: SEQ_W];
    post_entry[ENTRY_TAG_LSB +: TAG_W] = post[POST_TAG_LSB +: TAG_W];
  end

  // valid bits, set by an accepted post and cleared by its completion
  // The set is applied one cycle after the grant, to keep the arbiter off the 2,048 bits. The next post is
  // checked two cycles after the grant at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= grant_post;
    end
  end

  always_ff @(posedge clk) begin
    set_send <= post_send;
  end

  always_comb begin
    set_row = '0;
    set_column = '0;
    clear_row = '0;
    clear_column = '0;
    if (rst_n && set_valid) begin
      set_row[set_send[SEND_W-1:COLUMN_W]] = 1'b1;
      set_column[set_send[COLUMN_W-1:0]] = 1'b1;
    end
    if (!rst_n) begin
      clear_row = '1;
      clear_column = '1;
    end else if (clear_valid) begin
      clear_row[clear_send[SEND_W-1:COLUMN_W]] = 1'b1;
      clear_column[clear_send[COLUMN_W-1:0]] = 1'b1;
    end
  end

  // the reset goes through the clear decode, to avoid a reset gate on each of the 2,048 bits
  always_ff @(posedge clk) begin
    for (int send = 0; send < SENDS; send++) begin
      valid_bits[send] <= (set_row[send / COLUMNS] && set_column[send % COLUMNS])
        || (valid_bits[send] && !(clear_row[send / COLUMNS] && clear_column[send % COLUMNS]));
    end
  end

  // access choice: a pending link write first, then posts and fetches in turn
  assign post_request = post_checked && post_accept;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      fetch_request[port] = next_valid[port] && !fetch_busy[port] && !staged[port] && !completion_full[port];
    end
  end

  assign fetch_any = |fetch_request;
  assign grant_post = !link_pending && post_request && !(fetch_any && fetch_turn);
  assign grant_fetch = !link_pending && fetch_any && !(post_request && !fetch_turn);

  tso_round_robin #(
    .WIDTH (PORTS)
  ) u_fetch_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (fetch_request),
    .take    (grant_fetch),
    .pick    (fetch_pick)
  );

  always_comb begin
    fetch_port = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (fetch_pick[port]) begin
        fetch_port = PORT_INDEX_W'(port);
      end
    end
  end

  // a fetch of the tail empties the list at issue, so no later post links behind a fetched send
  assign fetch_empties = |(fetch_pick & one_left);

  // Whether the next send is the tail is compared a cycle ahead, to keep the compare off the arbiter.
  // The compare lags a change of the list by a cycle, in which no fetch of that port can be granted:
  // a post into an empty list sets the flag at once, a linked post holds off every access with its link
  // write, and a fetch read leaves its port staged.
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      one_left[port] <= (grant_post && post_port == PORT_INDEX_W'(port) && !next_valid[port])
        || next_slot[port] == tail[port];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pending <= 1'b0;
      fetch_turn <= 1'b0;
    end else begin
      link_pending <= grant_post && next_valid[post_port];
      if (grant_post) begin
        fetch_turn <= 1'b1;
      end else if (grant_fetch) begin
        fetch_turn <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_post) begin
      link_slot <= tail[post_port];
      link_send <= post_send;
      link_shadow <= tail_shadow[post_port];
    end
  end

  // list heads and tails
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= '0;
      fetch_busy <= '0;
    end else begin
      if (grant_post) begin
        if (!next_valid[post_port]) begin
          next_valid[post_port] <= 1'b1;
          next_slot[post_port] <= post_send;
        end
        tail[post_port] <= post_send;
        tail_shadow[post_port] <= post_entry[LINK_LSB-1:TABLE_WORD_W];
      end
      if (grant_fetch) begin
        fetch_busy[fetch_port] <= 1'b1;
        if (fetch_empties) begin
          next_valid[fetch_port] <= 1'b0;
        end
      end
      if (read_valid) begin
        fetch_busy[read_port] <= 1'b0;
        if (read_follow) begin
          next_slot[read_port] <= read_entry[LINK_LSB +: SEND_W];
        end
      end
    end
  end

  // command register in front of the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_low <= 1'b0;
      command_high <= 1'b0;
      issued_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      command_low <= grant_post || grant_fetch;
      command_high <= link_pending || grant_post || grant_fetch;
      issued_valid <= grant_fetch;
      read_valid <= issued_valid;
    end
  end

  // a link write rewrites the high word of the old tail from its shadow
  always_ff @(posedge clk) begin
    command_write <= link_pending || grant_post;
    if (link_pending) begin
      command_address <= link_slot;
      command_data[ENTRY_W-1:TABLE_WORD_W] <= {link_send, link_shadow};
    end else if (grant_post) begin
      command_address <= post_send;
      command_data <= {SEND_W'(0), post_entry};
    end else begin
      command_address <= next_slot[fetch_port];
    end
    issued_port <= fetch_port;
    issued_follow <= !fetch_empties;
    read_port <= issued_port;
    read_follow <= issued_follow;
    read_slot <= command_address;
  end

  tso_sram_2048x39 u_table_low (
    .clk        (clk),
    .enable     (command_low),
    .write      (command_write),
    .address    (command_address),
    .write_data (command_data[TABLE_WORD_W-1:0]),
    .read_data  (read_entry[TABLE_WORD_W-1:0])
  );

  tso_sram_2048x39 u_table_high (
    .clk        (clk),
    .enable     (command_high),
    .write      (command_write),
    .address    (command_address),
    .write_data (command_data[ENTRY_W-1:TABLE_WORD_W]),
    .read_data  (read_entry[ENTRY_W-1:TABLE_WORD_W])
  );

  // next send of each slice, held until its prefetch slot is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (read_valid && (read_port == PORT_INDEX_W'(port))) begin
          staged[port] <= 1'b1;
        end else if (send_ready[port]) begin
          staged[port] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (read_valid && (read_port == PORT_INDEX_W'(port))) begin
        send_id[port] <= read_slot;
        send_conn[port] <= read_entry[ENTRY_CONN_LSB +: CONN_W];
        send_count[port] <= read_entry[ENTRY_COUNT_LSB +: COUNT_W];
        send_seq_load[port] <= read_entry[ENTRY_SEQ_LOAD_BIT];
        send_seq[port] <= read_entry[ENTRY_SEQ_LSB +: SEQ_W];
        send_tag[port] <= read_entry[ENTRY_TAG_LSB +: TAG_W];
      end
    end
  end

  assign send_valid = staged;

  // Checks start once the reset has been low at eight edges in a row. Registers start at random, and
  // so does the reset's own pipeline, which can let the block out of a reset of a few cycles before the
  // real one arrives.
  logic [3:0] reset_edges = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 1'b1;
    end
    if (!rst_n && reset_edges == 4'd7) begin
      checks_armed <= 1'b1;
    end
  end

  // the flag stands for the compare whenever a fetch is granted
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(grant_fetch && fetch_empties != (next_slot[fetch_port] == tail[fetch_port])));
    end
  end

endmodule
