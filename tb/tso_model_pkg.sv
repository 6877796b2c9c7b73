package tso_model_pkg;

  import tso_pkg::*;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_DROPS = 12'h010;
  localparam bit [11:0] REG_POST_ERRORS = 12'h020;
  localparam bit [11:0] REG_CONN_SELECT = 12'h030;
  localparam bit [11:0] REG_CONN_SEQ = 12'h034;
  localparam bit [11:0] REG_CONN_ID_SEED = 12'h038;
  localparam bit [11:0] REG_CONN_COMMAND = 12'h03C;

  localparam bit [31:0] ID_VALUE = 32'h54534F01;
  localparam bit [31:0] CONTROL_RESET = 32'h0000000F;
  localparam bit [31:0] CONN_SELECT_MASK = 32'h0003_01FF;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  localparam int COMMAND_WRITE = 1;
  localparam int COMMAND_READ = 2;

  // status bits of a port
  localparam int STATUS_LATE = 0;
  localparam int STATUS_RANGE = 1;
  localparam int STATUS_DUPLICATE = 2;
  localparam int STATUS_LENGTH = 3;
  localparam int STATUS_OVERRUN = 4;
  localparam int STATUS_POST_ERROR = 31;

  localparam int CONNECTIONS = 512;

  // Heads stamped before a state write's slot can still be in the egress pipeline
  // when the write responds, so a few may leave with the old state after it.
  localparam int OLD_HEADS_ALLOWED = 6;

  function automatic bit [31:0] status_bit(int port, int kind);
    return 32'd1 << (8 * port + kind);
  endfunction

  function automatic string response_name(bit [1:0] response);
    case (response)
      RESP_OKAY: return "OKAY";
      2'b01: return "EXOKAY";
      RESP_SLVERR: return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  // ones'-complement arithmetic
  function automatic bit [15:0] fold(longint unsigned sum);
    while ((sum >> 16) != 0)
      sum = (sum & 64'hFFFF) + (sum >> 16);
    return sum[15:0];
  endfunction

  function automatic longint unsigned word_sum(const ref byte unsigned bytes[], input int first, input int last);
    longint unsigned sum;
    sum = 0;
    for (int offset = first; offset < last; offset += 2) begin
      if (offset + 1 < last)
        sum += {bytes[offset], bytes[offset + 1]};
      else
        sum += {bytes[offset], 8'h00};
    end
    return sum;
  endfunction

  function automatic bit [15:0] word_at(const ref byte unsigned bytes[], input int offset);
    return {bytes[offset], bytes[offset + 1]};
  endfunction

  // IPv4 header offsets in 16-bit words: Ethernet, VLAN, none, tunnels, and
  // offsets whose sequence number crosses a beat boundary
  localparam int HEADER_OFFSETS[9] = '{7, 9, 0, 3, 19, 25, 43, 67, 115};

  // xorshift generator, so that stimulus follows the seed alone
  class tso_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h632BE59BD9B4E019;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      if (high <= low)
        return low;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32 * i +: 32] = next();
      return value;
    endfunction
  endclass

  typedef class tso_send;

  class tso_segment;
    int port;
    int send;
    int index;
    int conn;
    int frame_len;
    int payload_len;
    int ip_offset;
    int tcp_offset;
    bit [15:0] ip_sum;
    bit [15:0] tcp_sum;
    bit real_headers;
    int outer_offset;
    int engine_beats;
    bit [31:0] keep[];
    byte unsigned data[];
    tso_send owner;

    // engine pause inside the segment
    int gap_beat;
    int gap_cycles;

    // dropped at admission, never seen at the MAC
    bit drop;

    // progress
    bit dispatched;
    bit sent;
    bit retired;
    longint engine_first_cycle;
    longint engine_last_cycle;
    longint mac_first_cycle;
    longint mac_last_cycle;

    function new();
      gap_beat = -1;
      outer_offset = -1;
      engine_first_cycle = -1;
      engine_last_cycle = -1;
      mac_first_cycle = -1;
      mac_last_cycle = -1;
    endfunction

    function int beats();
      return (frame_len + 31) / 32;
    endfunction

    function int stripes();
      return (beats() + 7) / 8 + 1;
    endfunction

    function int mac_beats();
      return engine_beats < beats() ? engine_beats : beats();
    endfunction

    function string name();
      return $sformatf("port %0d send %0d index %0d", port, send, index);
    endfunction

    function bit [ENGINE_USER_W-1:0] user();
      bit [ENGINE_USER_W-1:0] value;
      value = '0;
      value[USER_SEND_LSB +: SEND_W] = send[SEND_W-1:0];
      value[USER_INDEX_LSB +: INDEX_W] = index[INDEX_W-1:0];
      value[USER_FRAME_LEN_LSB +: LEN_W] = frame_len[LEN_W-1:0];
      value[USER_PAYLOAD_LEN_LSB +: LEN_W] = payload_len[LEN_W-1:0];
      value[USER_IP_OFFSET_LSB +: OFFSET_W] = ip_offset[OFFSET_W-1:0];
      value[USER_TCP_OFFSET_LSB +: OFFSET_W] = tcp_offset[OFFSET_W-1:0];
      value[USER_IP_SUM_LSB +: SUM_W] = ip_sum;
      value[USER_TCP_SUM_LSB +: SUM_W] = tcp_sum;
      value[USER_PORT_LSB +: PORT_W] = port[PORT_W-1:0];
      return value;
    endfunction

    function bit [DATA_W-1:0] beat_data(int beat);
      bit [DATA_W-1:0] value;
      for (int i = 0; i < KEEP_W; i++)
        value[8 * i +: 8] = data[KEEP_W * beat + i];
      return value;
    endfunction

    // byte offsets of the stamped fields
    function int ip_id_at();
      return 2 * ip_offset + 4;
    endfunction

    function int ip_checksum_at();
      return 2 * ip_offset + 10;
    endfunction

    function int seq_at();
      return 2 * tcp_offset + 4;
    endfunction

    function int tcp_checksum_at();
      return 2 * tcp_offset + 16;
    endfunction

    function string field_at(int offset);
      if (offset >= ip_id_at() && offset < ip_id_at() + 2)
        return "IPv4 identification";
      if (offset >= ip_checksum_at() && offset < ip_checksum_at() + 2)
        return "IPv4 checksum";
      if (offset >= seq_at() && offset < seq_at() + 4)
        return "TCP sequence number";
      if (offset >= tcp_checksum_at() && offset < tcp_checksum_at() + 2)
        return "TCP checksum";
      return "payload";
    endfunction

    function bit stamped_byte(int offset);
      return field_at(offset) != "payload";
    endfunction

    // frame contents
    function void fill(tso_random random_source, bit [31:0] source_address, bit [31:0] destination_address, bit allow_real);
      int candidates[$];
      int last_bytes;
      bit placed;

      engine_beats = beats();
      data = new[engine_beats * KEEP_W];
      for (int i = 0; i < data.size(); i++)
        data[i] = random_source.range(0, 255);
      keep = new[engine_beats];
      for (int b = 0; b < engine_beats; b++)
        keep[b] = '1;
      last_bytes = frame_len - KEEP_W * (engine_beats - 1);
      keep[engine_beats - 1] = last_bytes == KEEP_W ? 32'hFFFF_FFFF : (32'd1 << last_bytes) - 1;

      // real IPv4 and TCP headers where the frame holds them
      foreach (HEADER_OFFSETS[i])
        if (2 * HEADER_OFFSETS[i] + 40 <= frame_len)
          candidates.push_back(HEADER_OFFSETS[i]);
      real_headers = allow_real && candidates.size() > 0 && random_source.chance(85);
      if (real_headers) begin
        if (candidates[0] == 7 && random_source.chance(50))
          ip_offset = 7;
        else
          ip_offset = candidates[random_source.range(0, candidates.size() - 1)];
        put_headers(source_address, destination_address);
      end else begin
        // odd layout: only the four fields must fit without overlap
        placed = 0;
        for (int attempt = 0; attempt < 40 && !placed; attempt++) begin
          int ip_words;
          int tcp_words;
          ip_words = (frame_len - 12) / 2;
          tcp_words = (frame_len - 18) / 2;
          if (ip_words < 0 || tcp_words < 0)
            break;
          ip_offset = random_source.range(0, ip_words > 127 ? 127 : ip_words);
          tcp_offset = random_source.range(0, tcp_words > 127 ? 127 : tcp_words);
          placed = fields_apart();
        end
        if (!placed) begin
          ip_offset = 2;
          tcp_offset = 0;
        end
        payload_len = random_source.range(0, 2047);
        ip_sum = random_source.range(0, 65535);
        tcp_sum = random_source.range(0, 65535);
        if (random_source.chance(5))
          ip_sum = random_source.chance(50) ? 16'hFFFF : 16'h0000;
        if (random_source.chance(5))
          tcp_sum = random_source.chance(50) ? 16'hFFFF : 16'h0000;
      end
    endfunction

    // IPv4 and TCP headers at ip_offset, with the sums that the engine would give
    function void put_headers(bit [31:0] source_address, bit [31:0] destination_address);
      int header;
      int transport;
      tcp_offset = ip_offset + 10;
      header = 2 * ip_offset;
      transport = 2 * tcp_offset;
      if (header >= 14) begin
        data[header - 2] = 8'h08;
        data[header - 1] = 8'h00;
      end
      data[header + 0] = 8'h45;
      data[header + 1] = 8'h00;
      data[header + 2] = (frame_len - header) >> 8;
      data[header + 3] = (frame_len - header) & 8'hFF;
      data[header + 6] = 8'h40;
      data[header + 7] = 8'h00;
      data[header + 8] = 8'd64;
      data[header + 9] = 8'd6;
      for (int i = 0; i < 4; i++) begin
        data[header + 12 + i] = source_address[31 - 8 * i -: 8];
        data[header + 16 + i] = destination_address[31 - 8 * i -: 8];
      end
      data[transport + 12] = 8'h50;
      data[transport + 13] = 8'h18;
      data[transport + 18] = 8'h00;
      data[transport + 19] = 8'h00;
      payload_len = frame_len - transport - 20;
      ip_sum = fold(word_sum(data, header, header + 20) - word_at(data, header + 4) - word_at(data, header + 10));
      tcp_sum = fold(6 + (frame_len - transport) + word_sum(data, transport, frame_len)
                     - word_at(data, transport + 4) - word_at(data, transport + 6) - word_at(data, transport + 16));
    endfunction

    // VXLAN: outer Ethernet, optionally VLAN-tagged, outer IPv4, UDP to port 4789, VXLAN, then the inner
    // Ethernet frame, so the inner IPv4 header lies at byte 64, or 68 with the tag
    function void fill_tunnel(tso_random random_source, bit [31:0] source_address, bit [31:0] destination_address,
                              bit [31:0] outer_source, bit [31:0] outer_destination, bit vlan);
      int udp;
      int vxlan;
      int inner;
      int last_bytes;
      bit [15:0] checksum;

      engine_beats = beats();
      data = new[engine_beats * KEEP_W];
      for (int i = 0; i < data.size(); i++)
        data[i] = random_source.range(0, 255);
      keep = new[engine_beats];
      for (int b = 0; b < engine_beats; b++)
        keep[b] = '1;
      last_bytes = frame_len - KEEP_W * (engine_beats - 1);
      keep[engine_beats - 1] = last_bytes == KEEP_W ? 32'hFFFF_FFFF : (32'd1 << last_bytes) - 1;

      // outer Ethernet and IPv4
      outer_offset = vlan ? 18 : 14;
      if (vlan) begin
        data[12] = 8'h81;
        data[13] = 8'h00;
        data[14] = data[14] & 8'h0F;
      end
      data[outer_offset - 2] = 8'h08;
      data[outer_offset - 1] = 8'h00;
      data[outer_offset + 0] = 8'h45;
      data[outer_offset + 1] = 8'h00;
      data[outer_offset + 2] = (frame_len - outer_offset) >> 8;
      data[outer_offset + 3] = (frame_len - outer_offset) & 8'hFF;
      data[outer_offset + 6] = 8'h40;
      data[outer_offset + 7] = 8'h00;
      data[outer_offset + 8] = 8'd64;
      data[outer_offset + 9] = 8'd17;
      data[outer_offset + 10] = 8'h00;
      data[outer_offset + 11] = 8'h00;
      for (int i = 0; i < 4; i++) begin
        data[outer_offset + 12 + i] = outer_source[31 - 8 * i -: 8];
        data[outer_offset + 16 + i] = outer_destination[31 - 8 * i -: 8];
      end
      checksum = ~fold(word_sum(data, outer_offset, outer_offset + 20));
      data[outer_offset + 10] = checksum[15:8];
      data[outer_offset + 11] = checksum[7:0];

      // UDP without a checksum, as IPv4 allows, and VXLAN with a valid network identifier
      udp = outer_offset + 20;
      data[udp + 0] = data[udp + 0] | 8'hC0;
      data[udp + 2] = 8'h12;
      data[udp + 3] = 8'hB5;
      data[udp + 4] = (frame_len - udp) >> 8;
      data[udp + 5] = (frame_len - udp) & 8'hFF;
      data[udp + 6] = 8'h00;
      data[udp + 7] = 8'h00;
      vxlan = udp + 8;
      data[vxlan + 0] = 8'h08;
      data[vxlan + 1] = 8'h00;
      data[vxlan + 2] = 8'h00;
      data[vxlan + 3] = 8'h00;
      data[vxlan + 7] = 8'h00;

      inner = vxlan + 8 + 14;
      ip_offset = inner / 2;
      real_headers = 1;
      put_headers(source_address, destination_address);
    endfunction

    function bit fields_apart();
      int starts[4];
      int sizes[4];
      starts[0] = ip_id_at();
      starts[1] = ip_checksum_at();
      starts[2] = seq_at();
      starts[3] = tcp_checksum_at();
      sizes = '{2, 2, 4, 2};
      for (int i = 0; i < 4; i++) begin
        if (starts[i] + sizes[i] > frame_len)
          return 0;
        for (int j = i + 1; j < 4; j++)
          if (starts[i] < starts[j] + sizes[j] && starts[j] < starts[i] + sizes[i])
            return 0;
      end
      return 1;
    endfunction

    // the unit's writes at release
    function void stamp(ref byte unsigned image[], input bit [31:0] seq, input bit [15:0] id, input bit [15:0] seed);
      bit [15:0] ip_checksum;
      bit [15:0] tcp_checksum;
      ip_checksum = ~fold(longint'(ip_sum) + longint'(id));
      tcp_checksum = ~fold(longint'(tcp_sum) + longint'(seed) + longint'(seq[31:16]) + longint'(seq[15:0]));
      put(image, ip_id_at(), id[15:8]);
      put(image, ip_id_at() + 1, id[7:0]);
      put(image, ip_checksum_at(), ip_checksum[15:8]);
      put(image, ip_checksum_at() + 1, ip_checksum[7:0]);
      for (int i = 0; i < 4; i++)
        put(image, seq_at() + i, seq[31 - 8 * i -: 8]);
      put(image, tcp_checksum_at(), tcp_checksum[15:8]);
      put(image, tcp_checksum_at() + 1, tcp_checksum[7:0]);
    endfunction

    static function void put(ref byte unsigned image[], input int offset, input byte unsigned value);
      if (offset < image.size())
        image[offset] = value;
    endfunction

    // checks as a receiver makes them
    function string receiver_check(const ref byte unsigned image[], input bit [31:0] source_address, input bit [31:0] destination_address);
      int header;
      int transport;
      bit [15:0] ip_total;
      bit [15:0] tcp_total;
      if (!real_headers || engine_beats < beats())
        return "";
      header = 2 * ip_offset;
      transport = 2 * tcp_offset;
      ip_total = fold(word_sum(image, header, header + 20));
      tcp_total = fold(longint'(source_address[31:16]) + source_address[15:0] + destination_address[31:16] + destination_address[15:0]
                       + 6 + (frame_len - transport) + word_sum(image, transport, frame_len));
      if (outer_offset >= 0 && fold(word_sum(image, outer_offset, outer_offset + 20)) != 16'hFFFF)
        return $sformatf("outer IPv4 header sums to %h, not ffff", fold(word_sum(image, outer_offset, outer_offset + 20)));
      if (ip_total != 16'hFFFF)
        return $sformatf("IPv4 header sums to %h, not ffff", ip_total);
      if (tcp_total != 16'hFFFF)
        return $sformatf("TCP segment and pseudo-header sum to %h, not ffff", tcp_total);
      return "";
    endfunction

    function tso_segment copy();
      tso_segment twin;
      twin = new();
      twin.port = port;
      twin.send = send;
      twin.index = index;
      twin.conn = conn;
      twin.frame_len = frame_len;
      twin.payload_len = payload_len;
      twin.ip_offset = ip_offset;
      twin.tcp_offset = tcp_offset;
      twin.ip_sum = ip_sum;
      twin.tcp_sum = tcp_sum;
      twin.real_headers = real_headers;
      twin.outer_offset = outer_offset;
      twin.engine_beats = engine_beats;
      twin.keep = keep;
      twin.data = data;
      twin.owner = owner;
      return twin;
    endfunction
  endclass

  class tso_send;
    int id;
    int port;
    int conn;
    int count;
    bit seq_load;
    bit [31:0] seq_start;
    bit [15:0] tag;
    bit [15:0] reserved;
    tso_segment segments[$];

    // discarded post: busy id or count 0
    bit discard;

    // posted only once this send's completion has been taken
    tso_send after_completion;

    longint post_after;
    bit accepted;
    longint accept_cycle;
    bit done;
    longint done_cycle;
    bit completed;
    longint complete_cycle;
    bit gapless;

    function new();
      accept_cycle = -1;
      done_cycle = -1;
      complete_cycle = -1;
    endfunction

    function bit [POST_W-1:0] descriptor();
      bit [POST_W-1:0] value;
      value = '0;
      value[POST_SEND_LSB +: SEND_W] = id[SEND_W-1:0];
      value[POST_PORT_LSB +: PORT_W] = port[PORT_W-1:0];
      value[POST_CONN_LSB +: CONN_W] = conn[CONN_W-1:0];
      value[POST_COUNT_LSB +: COUNT_W] = count[COUNT_W-1:0];
      value[POST_SEQ_LOAD_BIT] = seq_load;
      value[POST_SEQ_LSB +: SEQ_W] = seq_start;
      value[POST_TAG_LSB +: TAG_W] = tag;
      value[POST_W-1 -: 16] = reserved;
      return value;
    endfunction

    function bit [CPL_W-1:0] completion();
      bit [CPL_W-1:0] value;
      value = '0;
      value[15:0] = tag;
      value[26:16] = id[SEND_W-1:0];
      value[28:27] = port[1:0];
      return value;
    endfunction

    function string name();
      return $sformatf("send %0d (port %0d, tag %h)", id, port, tag);
    endfunction
  endclass

  class tso_connection;
    bit [31:0] seq;
    bit [15:0] id;
    bit [15:0] seed;
    bit [31:0] source_address;
    bit [31:0] destination_address;
    bit known;

    // state write whose slot is not placed yet
    bit pending;
    bit answered;
    int old_heads;
    bit [31:0] pending_seq;
    bit [15:0] pending_id;
    bit [15:0] pending_seed;

    // every state the connection has held, for reads made during traffic
    bit [63:0] history[$];

    function bit [63:0] word();
      return {seed, id, seq};
    endfunction

    function void remember();
      history.push_back(word());
      if (history.size() > 65536)
        void'(history.pop_front());
    endfunction

    function void load(bit [31:0] new_seq, bit [15:0] new_id, bit [15:0] new_seed);
      seq = new_seq;
      id = new_id;
      seed = new_seed;
      known = 1;
      pending = 0;
      remember();
    endfunction
  endclass

  class tso_model;
    tso_connection connections[PORTS][CONNECTIONS];
    tso_send order[PORTS][$];
    tso_send completions[PORTS][$];
    tso_send busy[int];

    // egress cursor of each port
    int segment_cursor[PORTS];
    int beat_cursor[PORTS];
    byte unsigned images[PORTS][2][];
    bit alive[PORTS][2];
    bit reported[PORTS];
    int candidates[PORTS];
    bit stamp_checked[PORTS];
    bit [31:0] head_seq[PORTS][2];
    bit [15:0] head_id[PORTS][2];
    bit [15:0] head_seed[PORTS][2];

    // register file
    bit [31:0] control;
    bit [31:0] conn_select;
    bit [31:0] conn_seq;
    bit [31:0] conn_id_seed;
    bit [31:0] status_must;
    bit [31:0] status_may;
    bit [31:0] status_ongoing;
    int drops[PORTS];
    int post_errors;
    int receiver_checks;

    function new();
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < CONNECTIONS; c++)
          connections[p][c] = new();
      power_up();
    endfunction

    function void power_up();
      axil_reset();
      core_reset();
    endfunction

    // what each reset clears
    function void core_reset();
      for (int p = 0; p < PORTS; p++) begin
        foreach (order[p][i])
          connections[p][order[p][i].conn].known = 0;
        for (int c = 0; c < CONNECTIONS; c++)
          if (connections[p][c].pending)
            connections[p][c].known = 0;
        order[p].delete();
        completions[p].delete();
        segment_cursor[p] = 0;
        beat_cursor[p] = 0;
        drops[p] = 0;
      end
      busy.delete();
      status_must = 0;
      status_may = status_ongoing;
      post_errors = 0;
    endfunction

    function void axil_reset();
      control = CONTROL_RESET;
      conn_select = 0;
      conn_seq = 0;
      conn_id_seed = 0;
    endfunction

    // status events
    function void event_may(int port, int kind);
      status_may |= status_bit(port, kind);
    endfunction

    function void event_must(int port, int kind);
      status_must |= status_bit(port, kind);
    endfunction

    function void drop_counted(int port);
      if (drops[port] < 65535)
        drops[port]++;
    endfunction

    // descriptor post
    function string post(bit [POST_W-1:0] descriptor, tso_send send, longint cycle);
      int id;
      int count;
      id = descriptor[POST_SEND_LSB +: SEND_W];
      count = descriptor[POST_COUNT_LSB +: COUNT_W];
      if (count == 0 || busy.exists(id)) begin
        if (post_errors < 65535)
          post_errors++;
        status_must |= 32'd1 << STATUS_POST_ERROR;
        if (send != null && !send.discard)
          return $sformatf("bench posted %s while the id is busy", send.name());
        return "";
      end
      if (send == null || send.discard)
        return $sformatf("post of send %0d is accepted by the model although it must be discarded", id);
      busy[id] = send;
      send.accepted = 1;
      send.accept_cycle = cycle;
      order[send.port].push_back(send);
      return "";
    endfunction

    // egress beat
    function string mac_beat(int port, bit [DATA_W-1:0] data, bit [KEEP_W-1:0] keep, bit last, longint cycle, output tso_segment finished);
      tso_send send;
      tso_segment segment;
      int beat;
      int survivors;
      string message;
      string mismatch;
      finished = null;
      mismatch = "";
      if (order[port].size() == 0)
        return "beat with no send posted for the port";
      send = order[port][0];
      segment = send.segments[segment_cursor[port]];
      beat = beat_cursor[port];
      if (beat == 0) begin
        segment.mac_first_cycle = cycle;
        prepare_head(port, send, segment);
      end

      message = "";
      if (keep != segment.keep[beat])
        message = $sformatf("%s beat %0d: tkeep %h, expected %h", segment.name(), beat, keep, segment.keep[beat]);
      else if (last != (beat == segment.mac_beats() - 1))
        message = $sformatf("%s beat %0d: tlast %0d, expected %0d (segment of %0d beats)", segment.name(), beat, last,
                            beat == segment.mac_beats() - 1, segment.mac_beats());

      survivors = 0;
      for (int k = 0; k < candidates[port]; k++) begin
        if (alive[port][k]) begin
          for (int i = 0; i < KEEP_W; i++) begin
            int offset;
            offset = KEEP_W * beat + i;
            if (alive[port][k] && keep[i] && data[8 * i +: 8] != images[port][k][offset]
                && (stamp_checked[port] || !segment.stamped_byte(offset))) begin
              alive[port][k] = 0;
              if (k == 0)
                mismatch = $sformatf("%s beat %0d byte %0d (%s): %h, expected %h", segment.name(), beat, offset,
                                     segment.field_at(offset), data[8 * i +: 8], images[port][k][offset]);
            end
          end
          if (alive[port][k])
            survivors++;
        end
      end
      if (survivors == 0 && !reported[port]) begin
        reported[port] = 1;
        if (message == "")
          message = candidates[port] == 2 ? {mismatch, ", nor the written connection state"} : mismatch;
        if (message == "")
          message = $sformatf("%s beat %0d matches neither the old nor the written connection state", segment.name(), beat);
      end

      beat_cursor[port]++;
      if (beat_cursor[port] == segment.mac_beats() || last) begin
        string receiver;
        receiver = finish_head(port, send, segment);
        if (message == "" && receiver != "")
          message = $sformatf("%s: %s", segment.name(), receiver);
        segment.mac_last_cycle = cycle;
        segment.retired = 1;
        finished = segment;
        beat_cursor[port] = 0;
        segment_cursor[port]++;
        if (segment_cursor[port] == send.count) begin
          segment_cursor[port] = 0;
          send.done = 1;
          send.done_cycle = cycle;
          void'(order[port].pop_front());
          completions[port].push_back(send);
        end
      end
      return message;
    endfunction

    // stamp images for the old state and, while a write is pending, the written one
    function void prepare_head(int port, tso_send send, tso_segment segment);
      tso_connection connection;
      bit [31:0] seq;
      connection = connections[port][segment.conn];
      stamp_checked[port] = connection.known;
      candidates[port] = connection.known && connection.pending ? 2 : 1;
      for (int k = 0; k < candidates[port]; k++) begin
        if (k == 0) begin
          head_seq[port][k] = connection.seq;
          head_id[port][k] = connection.id;
          head_seed[port][k] = connection.seed;
        end else begin
          head_seq[port][k] = connection.pending_seq;
          head_id[port][k] = connection.pending_id;
          head_seed[port][k] = connection.pending_seed;
        end
        if (segment.index == 0 && send.seq_load)
          head_seq[port][k] = send.seq_start;
        images[port][k] = segment.data;
        segment.stamp(images[port][k], head_seq[port][k], head_id[port][k], head_seed[port][k]);
        alive[port][k] = 1;
      end
      reported[port] = 0;
    endfunction

    function string finish_head(int port, tso_send send, tso_segment segment);
      tso_connection connection;
      int chosen;
      string message;
      connection = connections[port][segment.conn];
      message = "";
      if (!stamp_checked[port])
        return "";
      chosen = 0;
      if (candidates[port] == 2 && alive[port][1])
        chosen = 1;
      if (chosen == 1) begin
        connection.seq = connection.pending_seq;
        connection.id = connection.pending_id;
        connection.seed = connection.pending_seed;
        connection.pending = 0;
        connection.remember();
      end else if (connection.pending && connection.answered) begin
        connection.old_heads++;
        if (connection.old_heads > OLD_HEADS_ALLOWED)
          message = $sformatf("connection %0d still stamped from its old state %0d heads after the state write responded",
                              segment.conn, connection.old_heads);
      end
      connection.seq = head_seq[port][chosen] + segment.payload_len;
      connection.id = head_id[port][chosen] + 1;
      connection.remember();
      if (message == "" && alive[port][chosen]) begin
        message = segment.receiver_check(images[port][chosen], connection.source_address, connection.destination_address);
        if (segment.real_headers && segment.engine_beats >= segment.beats())
          receiver_checks++;
      end
      return message;
    endfunction

    // connection state commands
    function void state_write_issued(int port, int conn, bit [31:0] seq, bit [15:0] id, bit [15:0] seed);
      tso_connection connection;
      connection = connections[port][conn];
      if (!connection.known) begin
        connection.pending = 0;
        return;
      end
      connection.pending = 1;
      connection.answered = 0;
      connection.old_heads = 0;
      connection.pending_seq = seq;
      connection.pending_id = id;
      connection.pending_seed = seed;
    endfunction

    function void state_write_answered(int port, int conn, bit [31:0] seq, bit [15:0] id, bit [15:0] seed, bit in_flight);
      tso_connection connection;
      connection = connections[port][conn];
      if (!in_flight || !connection.known)
        connection.load(seq, id, seed);
      else
        connection.answered = 1;
    endfunction

    function void state_write_lost(int port, int conn);
      connections[port][conn].known = 0;
      connections[port][conn].pending = 0;
    endfunction

    // register file
    function void register_expect(bit [11:0] address, output bit [31:0] value, output bit [31:0] care, output bit [1:0] response);
      care = '1;
      response = RESP_OKAY;
      value = 0;
      case (address)
        REG_ID: value = ID_VALUE;
        REG_CONTROL: value = control;
        REG_STATUS: begin
          value = status_must;
          care = ~(status_may & ~status_must);
        end
        REG_DROPS, REG_DROPS + 4, REG_DROPS + 8, REG_DROPS + 12: value = drops[(address - REG_DROPS) / 4];
        REG_POST_ERRORS: value = post_errors;
        REG_CONN_SELECT: value = conn_select;
        REG_CONN_SEQ: value = conn_seq;
        REG_CONN_ID_SEED: value = conn_id_seed;
        REG_CONN_COMMAND: value = 0;
        default: response = RESP_DECERR;
      endcase
    endfunction

    function bit [1:0] register_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output int command);
      bit [31:0] mask;
      for (int i = 0; i < 4; i++)
        mask[8 * i +: 8] = {8{strobe[i]}};
      command = 0;
      case (address)
        REG_CONTROL: control = ((control & ~mask) | (data & mask)) & CONTROL_RESET;
        REG_STATUS: begin
          status_must &= ~(data & mask);
          status_may &= ~(data & mask) | status_ongoing;
        end
        REG_CONN_SELECT: conn_select = ((conn_select & ~mask) | (data & mask)) & CONN_SELECT_MASK;
        REG_CONN_SEQ: conn_seq = (conn_seq & ~mask) | (data & mask);
        REG_CONN_ID_SEED: conn_id_seed = (conn_id_seed & ~mask) | (data & mask);
        REG_CONN_COMMAND: begin
          if ((data & mask) == COMMAND_WRITE)
            command = COMMAND_WRITE;
          else if ((data & mask) == COMMAND_READ)
            command = COMMAND_READ;
        end
        REG_ID, REG_DROPS, REG_DROPS + 4, REG_DROPS + 8, REG_DROPS + 12, REG_POST_ERRORS: ;
        default: return RESP_DECERR;
      endcase
      return RESP_OKAY;
    endfunction

    // completion
    function string completion(bit [CPL_W-1:0] data, longint cycle, output tso_send send);
      int port;
      send = null;
      port = data[28:27];
      if (data[31:29] != 0)
        return $sformatf("completion %h has bits 31:29 set", data);
      if (completions[port].size() == 0) begin
        if (order[port].size() > 0 && order[port][0].id == data[26:16])
          return $sformatf("completion %h for %s before its last beat reached the MAC", data, order[port][0].name());
        return $sformatf("completion %h with no send of port %0d finished at the MAC", data, port);
      end
      send = completions[port][0];
      if (data != send.completion())
        return $sformatf("completion %h, expected %h for %s (completions of a port follow post order)", data, send.completion(), send.name());
      void'(completions[port].pop_front());
      send.completed = 1;
      send.complete_cycle = cycle;
      busy.delete(send.id);
      return "";
    endfunction
  endclass

endpackage
