Plan
====

Splugen-TSO is the transmit segmentation ordering unit of an 800G DPU. Four TCP segmentation engines split large sends into segments and deliver them out of order on 256-bit AXI4-Stream inputs. The unit restores the order of each send, stamps every segment head with its connection's sequence number, IPv4 identification and both checksums, and passes the segments to four 200GbE MACs. The transmit scheduler posts a descriptor for each send and receives a completion when the send's last segment has left for its MAC. The ports, registers and rules that are seen from outside are specified in the chapter Interface.

The block is built in ASAP7 and closed at 1.0625 GHz (941.176 ps) in its base revision. A later revision raises the core clock by 3.5% to 1.1 GHz (909.091 ps) by timing ECO rounds on the routed database, with the RTL frozen, so the RTL is pipelined for 909 ps from the start.

Levels
------

The design has two hardened levels. tso_slice is laid out once and placed four times in tso_top.

=========  =========================  ===============================================================  ===================  ===========================
Level      Instances                  Contents                                                         Own cells (plan)     Macros
=========  =========================  ===============================================================  ===================  ===========================
tso_top    1                          engine inputs, 4x4 crossbar with admission, send-descriptor       16,000               2 fakeram7_2048x39
                                      table, completions, AXI4-Lite register file, status, clock
                                      gate, reset synchronizers
tso_slice  4 (u_slice0 to u_slice3)   ingress, reorder tracker, payload buffer, connection state and    27,000 each          8 fakeram7_64x256,
                                      carry, checksum update and stamp, egress                                               4 fakeregfile_128x64
=========  =========================  ===============================================================  ===================  ===========================

That is about 124,000 placed cells and 50 macros. The tracker size TRACKER_ENTRIES (32 planned, 16 to 48 accepted) is the sizing parameter, in the package tso_pkg. It is set to 32, the planned size. No more than 30 entries can be in use at once (run record Surviving mutants), so entries above 32 would only add cells.

The routed levels place more cells than that estimate. In the layouts S14 and T20 (``scripts/cell_breakdown.py`` on their final DEFs and synthesized netlists) they come from these sources:

=====================  =============  =============
Source                 tso_slice      tso_top own
=====================  =============  =============
synthesis, placed      26,580         30,953
clock tree             363            437
port buffers           509            2,612
hold buffers           740            3,461
other repair           5,304          7,505
standard cells         33,496         44,968
taps                   4,817          13,024
=====================  =============  =============

The whole design therefore places 178,952 standard cells besides 32,292 taps. The top's own synthesized netlist (31,755 cells in T20) is twice the planned 16,000, because the engine skid buffers, the crossbar's per-slice registers and the descriptor valid bits alone are about 7,000 flip-flops. Most of the other repair at both levels comes from the repair passes of timing-driven global placement, which are kept, and from setup repair at placement. The hold buffers of the top are mostly on the engine inputs, whose minimum input delay of 0 counts from the reference register's early arrival while the capturing register takes its late one (run record Clock structure and added cells).

Data path
---------

A segment crosses the unit in these stages, each one register deep unless stated.

=======================  ==========  ====================================================================
Stage                    Level       Work
=======================  ==========  ====================================================================
engine input             tso_top     two-entry skid buffer at the west edge, tready from a register, late mark of a held head
crossbar                 tso_top     per slice, round-robin among admitted heads, held for a segment, 4:1 select
crossbar output          tso_top     register beside each slice, and a second one on the path to u_slice0
I0                       tso_slice   input register, head decode, drop rules, stripe allocation
I1                       tso_slice   bank write through the one-beat write holding register
T                        tso_slice   tracker insert, expected-key match, read issue
R0, R1                   tso_slice   buffer read, pair select in each pair's channel, chained merge into a register
S                        tso_slice   carry (select between forwarded and macro state, 32-bit add), then the stamp of both checksums and the fields
E                        tso_slice   egress skid buffer and the MAC output register
=======================  ==========  ====================================================================

Admission is decided in tso_top from credits. Each slice returns one entry and ceil(L / 8) + 1 stripes when a segment of L beats is dropped or has been read out of the buffer, and reports its expected key. The crossbar debits the same amounts at the grant, so the slice input needs no ready and no round trip is spent on a segment boundary. A head without the slice's expected key is admitted only while at most 56 stripes are taken, so one entry and 8 stripes always stay free for the expected segment (chapter Interface, section Window). Every segment takes at least two stripes, so at most 28 such segments wait, and with the two released segments whose entries are still being freed no more than 30 entries are in use at once.

The payload buffer of a slice is 64 stripes of 8 beats, one address across all eight macros. A segment starts in the bank after the last beat written, and beat k lies in bank (start + k) mod 8 of the segment's stripes in turn. Written beats therefore rotate through the banks without a break. When the incoming beat and the held beat both wait for the write port, the one that is not in the bank being read is written. A read may stay in one bank for two cycles at a segment boundary, and the read engine never reads the held beat's bank a third time in a row, so the held beat is written within three cycles and the holding register never overflows.

The connection state is read once for every head, with the read address one cycle ahead of the carry, so that the only write-back still in flight is the previous head's. The carry selects the forwarded state of that head, or of a register write, when the connection matches, and otherwise the macro's read data. It then adds the payload length in the same cycle, so heads of one connection are stamped back to back.

Clocks, resets and modes
------------------------

=========  =====================================  ===================================  ===================================================
Clock      Source                                 Period                               Notes
=========  =====================================  ===================================  ===================================================
core_clk   port clk, mode func                    941.176 ps; 909.091 ps after ECO     every slice port is on this clock
axil_clk   clock gate u_axil_clock_gate on clk    two core periods, high for one half  enable s_axil_aclken, test enable test_mode
scan_clk   port clk, modes shift and capture      10 ns
=========  =====================================  ===================================  ===================================================

There are no asynchronous clocks. s_axil_aclken is high in exactly every other core cycle, and the gate then passes one whole high phase of clk, so axil_clk is high for half a core period and low for one and a half. The constraints create it from the edges of clk that it keeps (edges 1, 2 and 5) rather than as a clock divided by two, so that pulse-width checks see its real waveform. Paths between core_clk and axil_clk are synchronous and are timed over one core period, because the AXI4-Lite master and the register file share the phase that s_axil_aclken gives. The top's RTL asserts in simulation that the enable alternates, and the testbench checks it at the port in every test.

=========  =======  ==========  ==========
Mode       scan_en  test_mode   clk
=========  =======  ==========  ==========
func       0        0           core_clk
shift      1        1           scan_clk
capture    0        1           scan_clk
=========  =======  ==========  ==========

Both resets enter tso_top and pass through a two-stage synchronizer on their own clock, both edges, with no asynchronous clear. Every other register has a synchronous reset, because the ASAP7 scan flip-flops have none. The core reset is registered once more in the top and again at each slice, and the AXI4-Lite domain lowers its ready outputs from the core reset request onwards, so that no AXI4-Lite access is accepted while the logic behind it is in reset.

Clock structure
~~~~~~~~~~~~~~~

Each level has one tree on core_clk, built by the router's clock tree builder from a root that the floorplan places. Clock wires use M4 to M6 in the slice and M4 to M7 in the top. The same tree carries scan_clk in the test modes, where the 10 ns period leaves setup free and hold is checked on the same tree at both corners.

In the slice, data flows west to east along a strip of about 429 x 90 um. With the clock pin on the west edge among the data pins, the trunk ran the whole length of the strip, and the tree had seven levels of 55 to 68 ps at SS, with a latency of 360.5 to 385.1 ps (layout S10). The clock pin is therefore placed at mid-length of the south edge, on M5 over the cell band, so that no sink lies more than half the strip and the band's height from the root. The builder's tree from there has six to eight levels. The macros' clock pins stay on the register tree and are balanced with the registers. The sink groups follow the data flow:

=========================  ===========================================================  =======
Group                      Instances                                                    Sinks
=========================  ===========================================================  =======
banks and read select      ``u_reorder.u_payload_buffer``, ``u_reorder.u_read_engine``  2,243
state and carry            ``u_stamp_pipe.u_state``, ``u_carry``, ``u_access``          224
tracker                    ``u_reorder.u_tracker``, ``u_reorder.u_send_slots``          3,759
ingress and stripes        ``u_reorder.u_ingress``, ``u_reorder.u_stripe_allocator``    819
stamp and egress           the rest of ``u_stamp_pipe``                                 2,547
=========================  ===========================================================  =======

Every group has the same target, because data passes between all of them in one cycle. The slice's latency must be at most 330 ps at SS by the builder's figure and its skew at most 30 ps, and the mean arrival of each group must lie within 10 ps of the others (``reports/cts_clock_groups.txt`` of the clock tree stage, slow corner with the late derate).

In the top, the four slices are stacked on the east edge, and their clock pins lie on one vertical line at the middle of the stack's width, about 100 um apart. The clock port is placed on the north edge directly above that line, so that the trunk runs straight south to the four pins. The builder reads each slice's insertion delay from its views (their minimum and maximum clock tree paths, 235 to 280 ps at SS) and balances the slices' clock pins with it, so that the slices' registers and the top's meet at the boundary. The top's own sinks are grouped as follows:

=====================  ===========================================================  ==============================
Group                  Instances                                                    Place
=====================  ===========================================================  ==============================
engine inputs          ``g_engine[*]``                                              west edge, one band per engine
crossbar and ports     ``u_crossbar``, ``g_port[*]``                                beside each slice's west edge
send table             ``u_send_table``, with the two descriptor tables             north, under their pins
register file          ``u_regfile``, behind ``u_axil_clock_gate``                  north-west
state bridge           ``u_state_bridge``                                           beside the slices
completion             ``u_completion``                                             north
=====================  ===========================================================  ==============================

Every group of the top has the slices' registers as its target, which are reached at the slice pin's arrival plus the slice's insertion delay. The registers of the top must lie within 100 ps of one another, derates included (the builder's skew bound), and the mean of each group within 20 ps of the slices' registers. The builder's own skew figure counts the slices' clock pins at their pin arrival, without the insertion delay behind them, so at the top it is at least that delay and is read beside the groups' figures, not instead of them.

The engine inputs have a minimum input delay of 0 from the mean arrival at the top's registers. Their registers therefore need no hold delay beyond the hold uncertainty (10 ps) and the late derate on their own clock path against the mean (5% of about 300 ps at FF), as long as their group stays at the mean. The descriptor tables are hung on the top's register tree after it is built, each on a buffer of its own (a twin of the nearest register leaf's buffer on the same parent net), because a table's clock pin (25 fF) loads a leaf as much as its registers together.

u_axil_clock_gate is a sink of the core tree, and the builder builds the register file's tree behind it and balances that tree with the rest. The gate is therefore reached earlier than the registers by the depth of the tree behind it. Its enable comes straight from the port s_axil_aclken, whose input delay (50% of the period) counts from the mean arrival at the registers, so the gate's setup check on the enable has that depth less time than a register would have.

Timing budgets
--------------

Every mode is closed at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 30 ps setup and 10 ps hold uncertainty and 5% OCV on cells and nets. The macros have only a typical view, so they carry a 10% derate, and every figure that rests on them is an estimate.

The port budgets of tso_top are shares of the period of the clock that times the port, counted from the mean clock arrival at the port registers.

=====================  ======  ==================  =============================
Interface              Share   External at 941 ps  Left inside at 909 ps
=====================  ======  ==================  =============================
engines (``s_engN_``)  40%     376 ps              545 ps
descriptor post        50%     471 ps              455 ps
completion             50%     471 ps              455 ps
AXI4-Lite              50%     941 ps of axil_clk  909 ps of axil_clk
MAC (``m_macN_``)      45%     424 ps              500 ps
scan and test_mode     40%     4 ns in test modes  not critical
=====================  ======  ==================  =============================

Every port of either level is registered next to its pin, except the clock, the resets, s_axil_aclken and the scan ports, so the time left inside covers one register's clock-to-output or setup and the wire to the pin.

The slice's pins toward the top's registers take a quarter of the period on the top's side, which covers a register's clock-to-output, the wire and the skew between the two levels' trees. The state bridge is the exception. It gathers cfg_ready, cfg_rvalid and cfg_rdata of all four slices through a 4:1 select into its registers at the middle of the stack, so the slice times these three outputs with 45% outside, the top's share that the ECO revision measured on that path. cfg_event enters a register of the top beside the slice and keeps the quarter. The slice's MAC pins run on to the top's MAC ports, whose budget is 45%, so the slice times them with 55% outside. The top keeps 10% for its port buffer, the wire across the edge strip and the skew between the levels, which is 94 ps at 941 ps and 91 ps at 909 ps. mac_tready is the one MAC pin that enters logic in the slice (the egress count and its clock gates).

Cells come from the RVT and LVT libraries. SLVT cells may take at most 25% of each level's standard cells by count (taps and fill excluded) in the base revision, so that the ECO revision stays within 35%.

The slice's timing views lump the wire behind each output pin at its driver, so the slice holds its outputs to a 100 ps slew, which puts the last driver of every output beside its pin. The top holds every net to the kit cells' limit of 320 ps.

The slices' timing views are written without the slice's own 5% OCV, because the top applies its 5% to every arc of a view as to its own cells. The memories inside keep the rest of their 10% (late 1.10 / 1.05, early 0.90 / 0.95), so that a path through a slice pin carries the same derates in the top's timing as in flat timing.

Inside a slice, the known critical paths are the carry loop through the state macros' read data and the forward select (about 240 ps of macro clock-to-output with derate, a 4:1 macro select, the forward select and a 32-bit add), the pair select and chained merge of the buffer read, and the tracker match into the read address. Each of these has a register stage of its own in the table above.

Floorplan
---------

The block is a rectangle 1.3 times as wide as it is tall. The plan's first estimate was a die of 520 x 400 um with slices of about 380 x 90 um. The floorplan scripts derive both from the synthesized netlists, and the figures below are those of the placed runs S5 and T4 (see the run table).

The slice's height is fixed at 90 um (89.91 um on the row grid), and its width follows from the slice utilization of 52.3% with the synthesized cell area, the scan swap, an allowance of 12% for repair and the clock tree, and the channel widths. That gives 432.54 x 89.91 um at TRACKER_ENTRIES 32 with the admission repair. The utilization is set 0.3 points above 52%, so that the slice (38,890 um2) and the top (253,032 um2) stay within their die-area goals of 39,000 and 254,000 um2, which the repair's added cells broke at 52% (435.02 um). The state macros keep the offset to the 144 nm period of the M3 and M5 tracks at which their 24 nm pins are entered clean (53 nm for the west macros, 115 nm for the east ones). The top stacks the four slices on the east edge with channels of 9.93 um (at most 12 um), u_slice0 at the south, and keeps a strip of at least 6.9 um at the east edge for the MAC port buffers. The stack then moves west until every M5 supply strap of the top west of it lies at least 3 um from the slices' west edge, because the via stacks from the rails to a nearer strap hem in the slices' west pins. In T17 to T19 that is 3.5 um. The keep-out for the process and thermal monitor is the south-west corner, a fifth of the die width by a quarter of its height. The die must be wide enough for the keep-out, a strip of about 20 um for the wires into u_slice0 beside it, the slices and the MAC strip: (433.0 + 6.9 + 19.4) / (1 - 0.2) = 574 um, so the die is 573.53 x 441.18 um, with the keep-out a fifth of its width by a quarter of its height. It takes no cells and no signal wires below M6. The top's region west of the slices, about 130 um wide, holds the engine input registers along the west edge above the keep-out, the crossbar beside the slices' west edges, and the two descriptor macros in the north under the post and completion pins, as a facing MY and R0 pair. The wires to u_slice0 run through the strip between the keep-out and the slices, or over the keep-out on M6 and M7.

Pin counts by edge
~~~~~~~~~~~~~~~~~~

============  ==========================================================  =======
Edge          Ports                                                       Pins
============  ==========================================================  =======
top, west     four engines of 381 signals                                 1,524
top, east     four MAC streams of 291 signals                             1,164
top, north    clk, rst_n, post (98), completion (34), AXI4-Lite (108),    520
              scan_en, test_mode, scan_in and scan_out (276)
slice, west   ``in_`` (406 with credits and expected key), ``send_``      676
              (64), ``done_`` (2), ``cfg_`` (145), rst_n and scan (60)
slice, south  clk, at mid-length                                            1
slice, east   ``mac_`` (291)                                              291
============  ==========================================================  =======

The west edge of the top has 331 um above the keep-out, which is 6,900 M4 tracks at 48 nm, so the engine pins take about one track in four on M4 and M6. The west edge of a slice has 89.9 um, or 1,873 M4 tracks, for 676 pins.

Inside a slice
~~~~~~~~~~~~~~

Data flows west to east. The eight payload macros (33.25 x 46.8 um) form one row of four mirrored pairs, MY beside R0, so that each pair shares one pin channel between the two pin edges. Each macro has 521 signal pins on its west edge on M4. The pair select sits in the pair's channel, and the four pair outputs merge along the row onto one 256-bit read bus that runs east to the R1 register. The ingress and the tracker sit at the west end, the band beside the macro row carries the write data and the read bus, and the state macros, carry, stamp and egress sit at the east end beside the MAC pins. Slices route on M1 to M6, and the top crosses the slices only on M7.

Slice utilization is the area of the standard cells (taps included, fill and decap excluded) and the macros over the slice core area, 52% within 2 points on the routed slice. The eight payload macros take 12,449 um2 and the four state macros 1,124 um2, together 36% of the 37,804 um2 slice core. The remaining 16% of the core at 52% holds the cells and taps, which leaves the free area at about a quarter cell density for the pin escape and the 256-bit buses. The pair channels are 11.02 um wide and the channel between the state macros 10.04 um, from the cell area that each must hold and its track count.

Power
-----

Both levels have VDD and VSS only. The slice grid ends in M6 straps, which are its power pins, and the top joins them from M7 straps, which feed the top from the chip above. The static drop limit of 3% per rail (18.9 mV at 0.63 V) is shared as 2% in the slice and 1% in the top, because the two drops add. The drop assumes 2.5 mW for each 64x256 macro, 1.2 mW for each 128x64 macro and 1.5 mW for each 2048x39 macro.

Both grids have M1 and M2 rails, and M5 and M6 straps at 5.4 um pitch (0.12 and 0.288 um wide). The top adds M7 straps of 0.544 um at 10.8 um pitch across the whole die, which are its supply pins, and an M7 pair that straddles the slices' vertical centre line, where the sign-off analysis places each slice's current on its M6 pins. Row ends beside the descriptor tables, the keep-out and the MAC strip that lie more than 3 um from an M5 strap of a net get a strap of that net just inside them. The M5 straps meet the memories' M4 supply pins with vias, except within 0.25 um of the edge that holds a memory's signal pins, where a via's pad would stand closer than the 40 nm end-to-end spacing of M4 to the wires that end at those pins.

Scan and test
-------------

Scan chains hold at most 400 flip-flops and stay inside their level. Each slice brings its SLICE_CHAINS chains to its own scan ports, and the top adds TOP_CHAINS chains of its own, so scan_in and scan_out of tso_top have one bit per chain. Clock gates are ICG cells with test_mode on their test enable. The scan flip-flops are SDFH cells, whose output is inverted, so the chains invert.

RTL freeze
----------

The RTL is frozen at commit 039e91b, the state of ``rtl/`` on which both levels were last routed and signed off. A change to ``rtl/`` needs a reason from a sign-off report, a review or a failing test, and its run record names that reason. The ECO revision at 909.091 ps leaves the RTL as it is.

The freeze was first set at commit b558331, after the assertions were armed at the first reset, and moved to c40b043 with TRACKER_ENTRIES set from 34 to 32, because no more than 30 entries can be in use at once (section Data path). It moved to ce78136 for the repair of row D1 of the design review, in which a segment kept in the tracker was released in a later send of its id: the slices keep their retired sends until their completion (slice input done_taken) and drop kept segments beyond their send's count. The failing cases are the bench run test=posts,send_reuse (run record Kept segments and send id reuse). It moved to 039e91b for row D3, in which a copy whose head waited in the top across its send's completion was sent in the next send of its id: each engine input now marks such a head, and the top drops it as late (commit 3d63a46). The failing cases are the bench run test=posts,send_reuse,held_copies (same record, section Heads held across their send's completion). The same move arms the RTL's assertion checks only after a reset of eight cycles, since the top's gate-level simulation from random register values tripped them before the real reset had reached the slices (run record Whole sign-off runs of both revisions, section Record run of the held-head mend). That change is simulation-only.
