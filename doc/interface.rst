Interface
=========

Splugen-TSO restores the order of the TCP segments that four segmentation engines deliver out of order, stamps each segment head with its connection's sequence number, IPv4 identification and checksums, and sends it to the MAC of its port. This chapter specifies what is seen at the ports and registers of tso_top, in enough detail to verify the block from it. The slice ports are given at the end for integration of the two levels.

All core-domain ports are sampled and driven on the rising edge of ``clk``. AXI4-Lite ports are sampled and driven on the edges of ``axil_clk``, the rising edges of ``clk`` at which ``s_axil_aclken`` was high in the cycle before. Byte 0 of a frame is ``tdata[7:0]`` of its first beat. Multi-byte header fields are in network order, so the most significant byte of a 16-bit field at byte offset b is byte b.

Ports of tso_top
----------------

=========================  ======  ========  =================================================
Port                       Dir     Width     Description
=========================  ======  ========  =================================================
clk                        in      1         core clock, also the scan clock in the test modes
rst_n                      in      1         core reset, active low, asynchronous to clk
s_engN_tvalid              in      1         engine N segment stream (N = 0 to 3)
s_engN_tready              out     1
s_engN_tdata               in      256
s_engN_tkeep               in      32        byte valid, contiguous from byte 0
s_engN_tlast               in      1         last beat of a segment
s_engN_tuser               in      90        segment fields, read on the first beat only
s_post_valid               in      1         descriptor post from the transmit scheduler
s_post_ready               out     1
s_post_data                in      96
m_cpl_valid                out     1         send completion to the transmit scheduler
m_cpl_ready                in      1
m_cpl_data                 out     32
s_axil_aclken              in      1         high in every other core cycle, gives axil_clk
s_axil_aresetn             in      1         AXI4-Lite reset, active low, asynchronous
s_axil_awvalid, _awready   in/out  1         write address channel
s_axil_awaddr              in      12
s_axil_wvalid, _wready     in/out  1         write data channel
s_axil_wdata               in      32
s_axil_wstrb               in      4
s_axil_bvalid, _bready     out/in  1         write response channel
s_axil_bresp               out     2
s_axil_arvalid, _arready   in/out  1         read address channel
s_axil_araddr              in      12
s_axil_rvalid, _rready     out/in  1         read data channel
s_axil_rdata               out     32
s_axil_rresp               out     2
m_macN_tvalid              out     1         egress stream to MAC N (N = 0 to 3)
m_macN_tready              in      1
m_macN_tdata               out     256
m_macN_tkeep               out     32
m_macN_tlast               out     1
scan_en                    in      1         scan shift enable
test_mode                  in      1         test mode, opens every clock gate
scan_in                    in      138       one bit per scan chain
scan_out                   out     138
=========================  ======  ========  =================================================

Every AXI4-Stream and valid/ready port follows the AXI4-Stream handshake: a transfer happens at an edge where valid and ready are both high, and a valid that is high stays high with its data unchanged until the transfer.

Segment fields
~~~~~~~~~~~~~~

``s_engN_tuser`` is read on the first beat of each segment and ignored on the others.

=========  ============  =======================================================================
Bits       Field         Meaning
=========  ============  =======================================================================
10:0       send          send id, as posted
19:11      index         segment index within the send, from 0
30:20      frame_len     frame length in bytes, 1 to 1,792
41:31      payload_len   TCP payload length in bytes, added to the sequence number
48:42      ip_offset     offset of the IPv4 header in 16-bit words from byte 0
55:49      tcp_offset    offset of the TCP header in 16-bit words from byte 0
71:56      ip_sum        ones'-complement sum of the IPv4 header, identification and checksum taken as 0
87:72      tcp_sum       ones'-complement sum of the pseudo-header length and protocol, the TCP header with sequence number and checksum taken as 0, and the payload
89:88      port          MAC port of the send
=========  ============  =======================================================================

A segment has exactly ceil(frame_len / 32) beats. Every beat but the last has all 32 ``tkeep`` bits set. The stamped fields (IPv4 identification at ip_offset * 2 + 4, IPv4 checksum at ip_offset * 2 + 10, TCP sequence number at tcp_offset * 2 + 4, TCP checksum at tcp_offset * 2 + 16) must lie inside the frame. They are 16-bit aligned, so the unit writes whole 16-bit words. A field may lie in any beat of the segment and may cross a beat boundary.

An engine may lower ``tvalid`` between the beats of a segment. The pause can reach the MAC as a gap in ``m_macN_tvalid`` and is not a fault.

Descriptor post
~~~~~~~~~~~~~~~

=========  ============  =======================================================================
Bits       Field         Meaning
=========  ============  =======================================================================
10:0       send          send id, 0 to 2,047
12:11      port          MAC port
21:13      conn          connection, 0 to 511, within the port
30:22      count         number of segments, 1 to 511
31         seq_load      the first segment takes seq_start in place of the connection's sequence number
63:32      seq_start     sequence number of the first segment when seq_load is set
79:64      tag           returned in the completion
95:80      (reserved)    ignored
=========  ============  =======================================================================

A send id is busy from the post that is accepted for it until its completion is transferred on ``m_cpl``. A post to a busy send id, or with a count of 0, is accepted and discarded. A post for a send id whose completion is transferred at the same edge finds it busy. It sets STATUS.post_error and increments POST_ERRORS, and the busy send is not affected.

Completion
~~~~~~~~~~

=========  ============  =======================================================================
Bits       Field         Meaning
=========  ============  =======================================================================
15:0       tag           tag of the send
26:16      send          send id
28:27      port          MAC port
31:29      (zero)
=========  ============  =======================================================================

A completion is given when the last beat of the last segment of a send has been transferred to the MAC. Completions of one port are given in post order. The next completion is chosen, in round-robin order among the ports with a completion waiting, in the cycle in which the one before it is first offered on ``m_cpl``. ``m_cpl`` therefore offers at most one completion every two cycles.

When ``m_cpl_ready`` is high at every edge after the transfer of a send's last beat at the MAC, the send's completion can be transferred on ``m_cpl`` 5 cycles after that transfer when no other completion is waiting or held, and at most 34 cycles after it. The 34 cycles are reached when the completion output holds two completions, three earlier completions of the same port wait, each other port has four waiting and the round robin comes to the port last, so that 15 completions are chosen before it.

A port's next send is fetched only while fewer than four of its sends have been taken into its slice and wait for their completion to be chosen. The completion output holds two more, one offered on ``m_cpl`` and one behind it. Under a long ``m_cpl_ready`` stall each port therefore finishes four to six sends and stops, loses nothing, and goes on when completions are taken.

Operation
---------

Ordering
~~~~~~~~

Each port transmits its sends in the order of their posts, and the segments of each send in index order, index 0 first. Every send needs exactly ``count`` segments with indexes 0 to count - 1. Segments may arrive in any order and on any engine, within the window below. The MAC stream of a port is the concatenation of these segments, each ending with ``tlast``, with ``tkeep`` as the engine gave it.

For each port the unit keeps a current send, whose segments it is releasing, and a prefetched send, the next one posted for that port. The expected segment is the current send's segment with the lowest index that has not been released. When the current send's last segment has been released, the prefetched send becomes current with expected index 0. A send whose last segment has been released is retired until its completion has been transferred on ``m_cpl``.

Window
~~~~~~

The payload buffer of a port holds 64 stripes of 8 beats. A waiting segment of L beats takes ceil(L / 8) + 1 stripes of the window, whatever the bank it starts in. The tracker of a port holds TRACKER_ENTRIES (32) segments. A segment holds its entry and stripes from its admission until its last beat has been read for the MAC, or until it is dropped.

The engines must keep the disorder of each port within the window: at most TRACKER_ENTRIES - 1 segments and at most 56 stripes may be taken by segments other than the expected one. A segment takes its share from the moment an engine offers its head, including a head that waits at the crossbar, until its last beat has been read, so two engines that each offer a segment that would fit alone must count both. Only the expected segment itself is exempt. A faulty segment counts until the slice drops it, even when it carries the expected key, and a segment that is kept for a range drop counts until that drop. The unit holds one entry and 8 stripes for the expected segment, so the expected segment is always admitted when it arrives.

Before a segment's first beat is taken, the crossbar checks it against the window of its port, from credit counts kept in tso_top. The expected segment is admitted when one entry and its stripes are free. Any other segment is admitted only when, after taking it, one entry and 8 stripes remain free. A segment that is not admitted is refused and waits in its engine's input register until it is admitted or dropped as late (see Admission and drops), so a refused segment holds no slice input and other engines' segments for that port go on. Because ``tready`` comes from a register, the engine input takes the refused head and at most one more beat of it before ``tready`` falls, and takes no further beat of that engine until the segment is admitted or dropped as late. Each refusal sets STATUS.window_overrun of the port. The crossbar's copy of the expected key can lag the slice by up to four cycles, so a segment that has just become expected can be refused for those cycles, and a copy of a segment that has just been released can take the reserve for a few cycles until the slice drops it.

Admission and drops
~~~~~~~~~~~~~~~~~~~

Segments are never reordered across sends or dropped for lack of space. At admission the slice drops a segment, without passing any of its beats, in these cases:

===================================================================================  ============  ===============
Case                                                                                 STATUS bit    Counted in
===================================================================================  ============  ===============
send is the current send and index is below the expected index, or send is retired   late          DROPS_N
send is the current or prefetched send and index >= count                            range         DROPS_N
a segment with the same send and index is waiting or being read                      duplicate     DROPS_N
===================================================================================  ============  ===============

When a segment meets more than one case, it is dropped once, as late before range before duplicate. A dropped segment returns its entry and stripes at once. A copy of a released segment of the current send is late, also while the original is still being read.

For the heads of a retired send, the retired state ends at the edge that transfers its completion on ``m_cpl``. Every head is judged by the edge at which it is transferred at the engine port. A head transferred before that edge is late, whatever holds it in the top (a disabled port, another engine's segment on the port's input or a window refusal), and a head transferred at that edge or later is taken as a segment of the next use of the send id. A head that still waits in its engine input at that edge is marked there and is never offered to the crossbar. Once it is at the front of its engine input it is dropped as late with the rest of its segment up to ``tlast``, also while its port is disabled. Such drops are made one head a cycle and set STATUS.late and DROPS_N of the port that the head names. Their length is not checked, so they never set STATUS.length_error.

A segment for a send id that has not been posted yet is admitted and waits, and when its index turns out below the count it is released in its send. A segment whose index is at or above its send's count, and whose send is neither current nor prefetched when it arrives (not yet posted, or posted and not yet fetched), is admitted and waits, holding its entry and stripes. When its send's last segment has been released, it is dropped as range and counted in DROPS_N, and its entry and stripes are returned. Such kept segments are dropped one a cycle, each once all its beats have arrived, in cycles in which no segment head reaches the slice, the read-out is between segments and the expected segment is not waiting. After a release that leaves the port with nothing to read, the drop follows within a few cycles. While the port's later segments are read without a break, it waits for the first such cycle, which can come after the send's completion.

A completion stall stops the fetch of the port's next send (see Completion), so it also delays the drop of a kept range segment until completions are taken again.

Segments of a send that has completed are forbidden. A copy whose head is transferred at the engine port at or after the edge that transfers its send's completion is taken as a segment of the next use of its id. It is released in that use if the use's count is above its index. Otherwise it is dropped as range, at admission when that use is current or prefetched and after the use's last segment has been released when it is not. While the id is not posted again, the copy waits in the tracker.

A segment whose ``tlast`` does not come on beat ceil(frame_len / 32) sets STATUS.length_error. Beats after that beat are discarded. A segment that ends early is released with the beats that it had. The length rule also applies to a segment that the slice drops, so a drop and a length error can be reported for one segment. The MAC stream carries the last beat's ``tkeep`` as the engine gave it and all 32 bits on every other beat.

Latency
~~~~~~~

The head of an in-order segment that is admitted at once and finds its slice idle can be transferred at the MAC port 10 cycles after its transfer at the engine port, 11 on port 0: 3 (4) cycles to the slice's input register and 7 through the slice. Each of those cycles is spent in one register, 3 (4) of them up to and including the slice's input register and 7 behind it in the slice, the last of which drives the MAC port. Port 0's path has one more register stage around the keep-out. The requirement allows at most 10 cycles through the slice. The figure ``slice_latency_cycles`` is the longest first-beat latency from the engine port to the MAC port less these 3 or 4 cycles.

Two engines for one port
~~~~~~~~~~~~~~~~~~~~~~~~

Each slice input takes one segment at a time. When several engines offer a segment head for one port in the same cycle, the crossbar grants them in round-robin order among the admitted heads, and holds the grant until ``tlast``. The order of segments of one port that come from different engines is free, since the tracker restores it. An engine whose head targets a port waits while that port's input is busy; it does not pass the waiting head to carry a later one.

Stamping
~~~~~~~~

When a segment of connection C is released, the unit reads C's state (next sequence number S, IPv4 identification I and checksum seed K) and writes these fields:

=====================  ====================================================================
Field                  Value
=====================  ====================================================================
TCP sequence number    S, or seq_start for segment 0 of a send with seq_load set
IPv4 identification    I
IPv4 checksum          not(fold(ip_sum + I))
TCP checksum           not(fold(tcp_sum + K + S[31:16] + S[15:0]))
=====================  ====================================================================

Sums are ones'-complement sums of 16-bit words, and fold adds the carries back until 16 bits remain. ``not`` is the 16-bit complement. The seed K is the ones'-complement sum of the pseudo-header's source and destination addresses, so that tcp_sum and K together cover the whole pseudo-header. After the segment, C's state is S + payload_len (modulo 2^32) and I + 1 (modulo 2^16), where S is the stamped sequence number. Consecutive segments of one connection are stamped in consecutive cycles when they follow each other.

Send descriptor table
~~~~~~~~~~~~~~~~~~~~~

Posts are kept per port as a list in the send-descriptor table. A post for port P is linked behind P's last send that has not been fetched yet, or becomes the next send to fetch when every send of P has been fetched. A post takes one table access, and two when it is linked. Fetching a port's next send into its slice takes one access. The table makes one access per cycle, so the unit accepts at most one send every three cycles. Full rate on all four ports therefore needs sends of 12 beats or more on average per port.

A fetch reads a port's next send into a staging register in 3 cycles, and starts when the send before it has left that register for the slice's prefetch slot, so a port takes at most one send every four cycles. The slice raises ``send_ready`` for single cycles, never in two cycles in a row, so when each send is made current as soon as it reaches the prefetch slot, the next one is taken five cycles after it. A port starts a new send about every five cycles, so a send boundary costs no cycle at the MAC when its segments are waiting and the send before it has six beats or more. Shorter sends leave the rest of those cycles idle. The sixth beat covers a fetch that waits up to two cycles for a post's accesses. Fetches of other ports and completions can hold a port back further when sends are short on several ports at once (see Completion).

When a post and a fetch are both waiting, the table alternates between them. A post that is being linked makes its second access in the next cycle. A post to a port is never lost or linked behind a send that has already been fetched, whatever the order of posts and fetches.

Connection state and register writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port has 512 connections of 64 bits: next sequence number (bits 31:0), IPv4 identification (47:32) and checksum seed (63:48). Software writes and reads them through CONN_SELECT, CONN_SEQ, CONN_ID_SEED and CONN_COMMAND. A state write takes a slot in the slice's stamp pipeline between two heads and is applied there in full. Heads stamped before the slot use the old state, and heads stamped after it use the written state as their start. A head in flight can come before or after the slot. Heads whose first beat reaches the MAC more than eight beats of the port after the write's response use the written state, because the beats between the stamp and the MAC port never exceed the EGRESS_DEPTH (8) credits of the slice's read-out, and the response comes after the slot. A write to a connection in use therefore places one break in the chain of sequence numbers, after which the chain continues from the written value. A state read returns the state as of its slot, including every head stamped before it. The connection state is kept across both resets.

Register file
-------------

The register file is on axil_clk. Unmapped and unaligned addresses (the full 12 bits are decoded) read as 0 with DECERR, and writes to them have no effect and respond DECERR. Writes to read-only registers have no effect and respond OKAY. Byte strobes apply to every writable register. Bits that the table does not list read as 0, and writes to them have no effect.

=======  ===================  ======  ==========  ======================================================
Offset   Name                 Access  Reset       Fields
=======  ===================  ======  ==========  ======================================================
0x000    ID                   RO      0x54534F01  constant
0x004    CONTROL              RW      0x0000000F  [3:0] port_enable
0x008    STATUS               RW1C    0           per port N: [8N] late, [8N+1] range, [8N+2] duplicate, [8N+3] length_error, [8N+4] window_overrun; [31] post_error
0x010    DROPS_0              RO      0           [15:0] segments dropped at admission on port 0, saturating
0x014    DROPS_1              RO      0           as DROPS_0 for port 1
0x018    DROPS_2              RO      0           as DROPS_0 for port 2
0x01C    DROPS_3              RO      0           as DROPS_0 for port 3
0x020    POST_ERRORS          RO      0           [15:0] posts discarded, saturating
0x030    CONN_SELECT          RW      0           [8:0] connection, [17:16] port
0x034    CONN_SEQ             RW      0           next sequence number
0x038    CONN_ID_SEED         RW      0           [15:0] IPv4 identification, [31:16] checksum seed
0x03C    CONN_COMMAND         WO      0           write 1: write the selected connection from CONN_SEQ and CONN_ID_SEED; write 2: read it into them
=======  ===================  ======  ==========  ======================================================

port_enable[N] low stops the crossbar from granting new segments to port N. A segment that is being taken completes. Sends are still fetched and completions still given, and a waiting head that becomes late at its send's completion is still dropped.

A CONN_COMMAND write responds only when the slice access has been made, so after a read command's response CONN_SEQ and CONN_ID_SEED hold the state read. The access waits for a cycle without a head in the slice's stamp pipeline, and a waiting access stops new segments from being released. The response can therefore be transferred 12 cycles after the edge that takes the write's later channel when no head is in flight on the port, and at most 16 cycles after it under an unbroken stream of heads. CONN_COMMAND acts only when the written value, with unstrobed bytes taken as 0, is exactly 1 or 2, and other values have no effect. A read of CONN_COMMAND returns 0 with OKAY.

Status bits are set in the core domain and cleared by writing 1. When an event and a clear meet in one cycle, the bit stays set. A counter read returns its value before or after an update in the same cycle, and a counter never loses an update. Status bits and counters are cleared by a core reset.

Accesses
~~~~~~~~

The write address and write data channels are taken independently into one holding register each. The write is made when both are held, and its response follows. While a write waits for its response, the holding registers can take the next write, which is made after that response. Reads have a holding register of their own and go on independently of writes. A read whose address is taken at the edge that takes a write's later channel returns the value before that write, unless an earlier read response is still waiting. A read taken after the write's response returns the written value. In between, either value may be returned.

Resets
------

Both resets are asserted and released through two-stage synchronizers on their own clocks, so each edge takes effect two edges after it is first sampled. Each reset must be held low for at least eight cycles of its clock. No port accepts a transfer while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

Let E be the first core edge that samples ``rst_n`` low, and R the first that samples it high again. The top's core logic takes its reset values at edges E + 4 to R + 3 and runs normally from edge R + 4. The slices take their reset values at edges E + 5 to R + 4 and run normally from edge R + 5. A core reset clears the datapath, the tracker and buffer allocation, the sends and descriptor valid bits, the port lists, the credits, and the status bits and counters. Because the ports are registered, ``s_engN_tready`` and ``s_post_ready`` are low at edges E + 4 to R + 4 and rise again at edge R + 5, ``m_cpl_valid`` at edges E + 5 to R + 4 and ``m_macN_tvalid`` at edges E + 6 to R + 5, so no transfer happens at those edges. Segments and posts that were in progress are lost, and the scheduler must post its sends again. Connection state and the register file's settings are kept. The kept state includes every head stamped before the reset, also those that had not reached the MAC, so after a core reset in traffic the scheduler writes the state of each connection in use again (CONN_COMMAND 1) or posts with seq_load.

``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` fall at the first axil_clk edge at or after E + 2, so no AXI4-Lite transfer happens at edges E + 4 to R + 4. They rise again within four axil_clk cycles after R + 5. An access that was accepted before its ready fell and waits for the core domain (a CONN_COMMAND, or a read of STATUS, DROPS_N or POST_ERRORS) completes with SLVERR. Other accesses complete normally.

The first transfer offered after the reset ends, on any port, is taken in the first cycle that its ready is high, and acts as it would after power-up.

AXI4-Lite reset alone
~~~~~~~~~~~~~~~~~~~~~

While the synchronized AXI4-Lite reset is held, the register file returns to its reset values, every AXI4-Lite ready and valid output is low, and accesses in progress are abandoned without a response. A CONN_COMMAND that has reached the slice completes there. The datapath, the status bits and the counters run on, and CONTROL returns to all ports enabled. The first access after the reset is taken in the first axil_clk cycle that its ready is high.

Test modes
----------

In the shift mode (``scan_en`` = 1, ``test_mode`` = 1) and the capture mode (``scan_en`` = 0, ``test_mode`` = 1) ``clk`` carries the scan clock, and every clock gate is open. Each scan chain runs from ``scan_in[i]`` to ``scan_out[i]`` inside one level, holds at most 400 flip-flops, and inverts its data, so a bit shifted in reaches ``scan_out`` complemented when the chain has an odd number of inverting flops. ``scan_en`` and ``test_mode`` are held at 0 in functional operation.

Ports of tso_slice
------------------

Every slice port is on ``clk``. ``rst_n`` is the core reset, synchronous and active low, driven by a register in tso_top. The ``in_`` interface has no ready: the crossbar sends a beat only within the credits that the slice returns.

=======================  =====  ======  ==========================================================
Port                     Dir    Width   Description
=======================  =====  ======  ==========================================================
clk                      in     1
rst_n                    in     1       synchronous core reset
in_valid                 in     1       segment beat from the crossbar
in_data                  in     256
in_keep                  in     32
in_last                  in     1
in_user                  in     88      segment fields, bits 87:0 of the engine's tuser
in_credit_entries        out    2       tracker entries returned this cycle
in_credit_stripes        out    5       window stripes returned this cycle
in_expect_valid          out    1       the slice has a current send
in_expect_send           out    11      expected send id
in_expect_index          out    9       expected segment index
send_valid               in     1       next send for the prefetch slot
send_ready               out    1       the prefetch slot is free
send_id                  in     11
send_conn                in     9
send_count               in     9
send_seq_load            in     1
send_seq                 in     32
done_valid               out    1       one cycle for each send whose last beat has reached the MAC
done_taken               in     1       one cycle for each of the port's completions transferred on ``m_cpl``
mac_tvalid               out    1       egress
mac_tready               in     1
mac_tdata                out    256
mac_tkeep                out    32
mac_tlast                out    1
cfg_valid                in     1       connection state access
cfg_ready                out    1
cfg_write                in     1
cfg_conn                 in     9
cfg_wdata                in     64
cfg_rvalid               out    1       one cycle for each access, write or read, when it is made
cfg_rdata                out    64
cfg_event                out    4       one-cycle drop and error events: late, range, duplicate, length
scan_en                  in     1
test_mode                in     1
scan_in                  in     28
scan_out                 out    28
=======================  =====  ======  ==========================================================

The credits that a slice returns for one segment are one entry and ceil(L / 8) + 1 stripes, where L = ceil(frame_len / 32), whether the segment was dropped or read out. ``in_expect_send`` and ``in_expect_index`` give the expected key, and ``in_expect_valid`` is low while the slice has no current send. ``done_taken`` is driven by a register in tso_top, with one stage more for u_slice0 to match the extra register stage on port 0's segment path, so that a head and a completion keep in the slice the order in which they met at the top's ports.
