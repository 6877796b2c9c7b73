Design review
=============

The plan was reviewed twice before design work, each time by readers who had no part in it and worked concrete cases through the plan. Rows R1 to R11 come from the first review and rows S1 to S5 from the second. Rows C1 to C7 come from a third review, of the clock structure and of TRACKER_ENTRIES at 32, which the plan gained after the RTL freeze. Rows D1 to D3 are faults found in the signed-off design of release 1.1 or of its repair, each shown by a failing case, and mended after the RTL freeze. Each row gives the failing case in short, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their plusargs, and the protocol models are described in the chapter on model checking.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A window counted in bytes admits 29 waiting 9-beat segments that fill 58 stripes, so the expected segment can never enter and the engine stops behind a refused head. A tunnel frame of about 50 beats also exceeds a 6-stripe reserve.
     - high
     - The window is counted in stripes (ceil(L / 8) + 1 per waiting segment, at most 56), the reserve is one entry and 8 stripes, and a head is admitted or refused before the crossbar grants the slice input.
     - segment protocol model; bench runs test=window (20 waiting 17-beat and 30 waiting 9-beat segments, and a phase that takes all 64 stripes) and test=occupancy (a tracker filled with 27 and 28 short segments ahead of the expected one)
   * - R2
     - With every segment starting in bank 0, segments of 1 mod 8 beats meet the read of the previous tail at each boundary, which gives 244.8 Gb/s for 9-beat segments and 136 Gb/s for 1-beat segments.
     - high
     - Each segment starts in the bank after the last beat written, and the write port takes whichever of the held and incoming beats is not in the read bank.
     - bench runs test=workload and test=ordering (back-to-back 1-, 9-, 10-, 17-, 33- and 34-beat segments in and out of order)
   * - R3
     - A two-cycle tvalid gap inside a 48-beat segment that is cut through lets the read of beat 21 come before its write, and stale payload reaches the MAC in a well-framed packet.
     - high
     - Each tracker entry counts its written beats and a read waits for its beat. The engine rule and the gap at the MAC are stated.
     - bench run test=gaps, which checks every payload byte
   * - R4
     - Sends N and N + 2 of one connection with send D between them repeat N's last sequence number when the state is read at send start, and a register write between send start and the first head is lost.
     - high
     - The state is read once per head at a fixed stage, the previous head's write-back is forwarded, and a register write takes a head's slot and takes part in forwarding.
     - carry pipeline model; bench run test=connections (back-to-back heads of neighbouring connections in every state macro)
   * - R5
     - Three table accesses per send limit one-segment sends of 256 bytes to 181 Gb/s per slice.
     - medium
     - The specification states the bound (12 beats per send on average for full rate), and the next send of each slice is prefetched.
     - bench runs test=workload and test=posts,send_reuse
   * - R6
     - With rst_n held, an AXI4-Lite write to connection state is either accepted and lost or held for the whole reset.
     - high
     - The AXI4-Lite ready outputs are low while either domain is in reset.
     - bench run test=core_reset
   * - R7
     - scan_en and test_mode registered at the top and in each slice reach the slices two edges late, so capture finds scan_en high and a shifted 0 closes the clock gates.
     - high
     - scan_en, test_mode and the scan ports are not registered and stay out of the chains. scan_en and test_mode drive buffer trees.
     - scan shift simulation through every chain (``make slice-scan-sim top-scan-sim`` on the routed levels of runs S8 and T12, 138 chains); sign-off timing in the shift and capture modes (sign-off runs S8 and T12)
   * - R8
     - A repeated segment of a send that has left waits in the tracker and, when the send id is reused, leaves with the new send's sequence number and a valid checksum.
     - high
     - Late, out-of-range and duplicate segments of the current or prefetched send are dropped at admission with a status bit and a count. Segments of a completed send are forbidden, and the specification states which of them are detected.
     - bench run test=drops
   * - R9
     - One 8:1 read select at mid-row needs about 1,380 wires through a cut of about 966 tracks, so global routing overflows.
     - high
     - The select is a chain in which each mirrored pair selects in its own channel, channel widths come from track counts, and pins escape over the macros on M5 and M6.
     - slice global routing with no overflow and detailed routing with no violation (runs S6 to S8); sign-off slack of the read path (run S8)
   * - R10
     - The cells setting of 54,000 and 32,000 is twice the estimate.
     - medium
     - No change. The setting is a ceiling, and the size is held by the sizing parameter and the placed-cell count of each level.
     - placed-cell count of each level in the run table (runs S8 and T12)
   * - R11
     - The locked functional budget named rst_n, which is an asynchronous input.
     - medium
     - rst_n was removed from that entry. Both resets are asynchronous inputs with a bounded delay.
     - sdc and constrained checks in the sign-off runs S8 and T12
   * - S1
     - One partial sum over all headers and the payload cannot give both checksums: a payload word that changes by one moves the IPv4 checksum, and a TTL change moves the TCP checksum.
     - high
     - tuser carries two sums, one over the IPv4 header and one over the pseudo-header length and protocol, the TCP header and the payload. The seed covers the pseudo-header addresses.
     - every bench run checks both checksums as a receiver does
   * - S2
     - A post linked behind a tail that has already been fetched is never started, and a post that writes the link of a retired and reused slot overwrites another port's descriptor.
     - high
     - A post is linked only behind a send that has not been fetched. A fetch of the tail marks the port's list empty at issue, so the next post becomes the next send to fetch.
     - bench run test=posts,send_reuse
   * - S3
     - An offer of each head to the slice before the grant costs a round trip of at least two cycles per segment, which gives at most 261 Gb/s with 48-beat frames.
     - high
     - Each slice's credits and a copy of its expected key are kept beside its arbiter in tso_top, so admission needs no round trip.
     - bench run test=workload
   * - S4
     - A connection-state read accepted before rst_n is asserted alone never gets its response, and a ready output that is registered late accepts one more access during the reset.
     - high
     - The ready outputs fall before the core reset takes effect, and an access in flight that waits for the core domain completes with SLVERR.
     - bench run test=core_reset
   * - S5
     - An asynchronously asserted reset output feeds synchronous reset logic and can reach the address bits of a pending request before its valid bit, so the running domain sees a false write.
     - high
     - Both edges of each reset pass through the two synchronizer stages, with no asynchronous clear.
     - bench runs test=core_reset and test=axil_reset; sign-off crossings check (runs S8 and T12)
   * - C1
     - With 32 entries, 32 segments of up to 8 beats take every entry and all 64 stripes ahead of a segment that is not yet granted, so nothing is read and the slice stops. The bound of 30 entries in use was not derived from the plan.
     - high
     - The plan now states the window rule of the specification: a head without the expected key is admitted only while at most 56 stripes are taken, so one entry and 8 stripes stay free for the expected segment, at most 28 such segments wait, and with the two released segments whose entries are still being freed no more than 30 entries are in use.
     - segment protocol model; bench runs test=window and test=occupancy (row R1), which pass at 32 entries
   * - C2
     - The slice's views give an insertion delay of 235 to 280 ps, a spread of 45 ps against the slice's skew target of 30 ps, and the plan's level count did not support its latency target.
     - medium
     - The targets now come from the clock tree stage of the layout on the mid-length pin (296 to 317 ps, skew 21 ps by the builder). The views' minimum and maximum clock tree paths also hold the macros' pins and the spread of the two derates, and are read as such.
     - clock groups report of the slice's clock tree stage; run record Clock structure
   * - C3
     - The top balances its registers to the slices' at SS only, and no figure shows the boundary at FF, where the two trees may scale apart.
     - medium
     - The clock groups report gives each group's earliest and latest arrival at FF beside SS, and the boundary paths are timed flat across both levels at both corners.
     - clock groups report (fast columns); make flat-timing and make flat-boundary
   * - C4
     - The engine inputs' minimum delay of 0 from the mean arrival leaves a register at the mean about 25 ps of hold to mend at FF, and one 50 ps after the mean about 80 ps.
     - medium
     - Taking the engine registers 60 ps early by pin latencies, which the builder built as skew, cut the top's hold cells from 8,921 to 6,067, but the builder delayed every other group by about 60 ps to make it, and setup fell from +51 to +19 ps at 941 ps, which left the ECO revision no room. It was not kept. Hold is repaired only where it misses, and at the top only on extracted wires. The hold cells at the engine inputs stay listed as an open item.
     - run record Clock structure; sign-off hold checks of both levels
   * - C5
     - The builder's skew figure counts the slices' clock pins without their insertion delay, so a bound of 100 ps on it could never be met and would pull the slices' pins late.
     - low
     - The builder applies the bound to the registers (its report of register skew gives 123.4 ps over all ways and edges in T20, derates included, against the plan's 100 ps, an open item) and still balances the slices' pins with their insertion delay. The bound stays, and its figure is read from the groups report and that report, not from the builder's summary line.
     - clock tree stage log of the top
   * - C6
     - The pin table still counted clk among the slice's 676 west pins.
     - low
     - The table counts clk alone on the south edge, apart from the west pins, and the floorplan check holds clk to the south edge.
     - make slice-check and slice-check-final (pin sides)
   * - C7
     - scan_en is constant in every sign-off mode, so its change between shift and capture is timed in none.
     - low
     - No change. Every layout stage times the scan_en and test_mode trees to 3,000 ps, half of the 6 ns that the 10 ns scan clock leaves after the tester's 40%, so the two levels' trees add up within it.
     - layout stage reports; scan shift simulations of both levels
   * - D1
     - A segment kept in the tracker is released as a segment of a later send of its id. A range segment given before its send is posted waits and leaves as segment 5 of the id's next use with count 8, a copy of a one-segment send given after both its beats were read leaves as the next use's segment 0, and a range segment of a send held in the table by six waiting completions keeps an entry and 2 stripes, so a window of 28 waiting segments is refused. In each case the next use's own segment is then dropped as a duplicate.
     - high
     - Each slice keeps the sends that it has released in full until the top reports their completion on the new input done_taken, and drops their heads as late. A segment beyond its send's count that came before the send was fetched is marked when the send's last segment is released, leaves the match and the duplicate check, and is dropped as range with its entry and stripes returned. The Interface chapter states when each is dropped.
     - bench run test=posts,send_reuse (cases A, B and C on every port), which fails on the RTL of release 1.1
   * - D2
     - cfg_ready, cfg_rvalid and cfg_rdata reach the top's registers only through the state bridge's 4:1 select at the middle of the stack, which takes about 45% of the period, while the slice was signed off with a quarter on the top's side, so a slice that passes its own sign-off can fail the top.
     - medium
     - The slice's constraints and both slice sign-off configurations give these three outputs 45% outside. cfg_event enters a register beside the slice and keeps the quarter.
     - slice sign-off timing at both periods; the top's sign-off and flat timing
   * - D3
     - A copy whose head an engine transferred before its send's completion, and which then waits in the top (its port disabled, another engine's segment on the port's input, or a window refusal), reaches the slice after the send's retired state has ended. It is sent as segment 0 of the next send of its id, and that send's own segment is dropped.
     - high
     - Each engine input marks a head that still waits in it when a completion of its send and port is transferred on m_cpl. A marked head is offered to no port and is dropped in the top as late, with the rest of its segment, and counted in the port's STATUS.late and DROPS_N. The Interface chapter judges every head by the edge of its transfer at the engine port.
     - bench run test=posts,send_reuse,held_copies (cases A, B and C), which fails on the RTL before the mend
