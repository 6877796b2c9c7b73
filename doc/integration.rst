Integration
===========

tso_top is delivered as a hardened block with four tso_slice instances inside it. It is placed in the chip as one rectangle with its own supply grid up to M7 and a keep-out for the process and thermal monitor at its south-west corner. Each figure below names the run that produced it. Timing of the memories rests on their typical-only models with a 10% derate, so every figure that comes from them is an estimate.

Hand-off views
--------------

``make handoff`` collects the views of one revision into ``build/handoff/<revision>/`` from results that are already built. It builds no stage of the flow and stops with the name of the first missing file. The base revision is the default. For another revision, its name, period and folders are given on the command line:

.. code-block:: text

   make handoff REVISION=eco HANDOFF_PERIOD=909.091 HANDOFF_SLICE_DIR=... HANDOFF_TOP_DIR=... \
       HANDOFF_SLICE_SIGNOFF=... HANDOFF_TOP_SIGNOFF=...

===========================================  ====================================================================
File                                         Content
===========================================  ====================================================================
``gds/tso_top.gds``, ``gds/tso_slice.gds``   merged layout of each level; the top's contains the slice
``netlist/tso_top.v``, ``tso_slice.v``       routed netlists with the scan chains, as the sign-off command wrote them
``spef/<level>_{SS,TT,FF}.spef``             the sign-off extraction of each level at each corner
``sdc/<level>_{func,shift,capture}.sdc``     the constraints of each mode, resolved at the revision's period
``lef/tso_top.lef``                          abstract of the top, open below M6 over the keep-out
``lef/tso_slice.lef``, ``lib/tso_slice_*``   abstract of the slice, with Liberty views at slow, typical and fast
``README``, ``SHA256SUMS``                   revision, period, sources, the estimate caveat and the file list
===========================================  ====================================================================

The sign-off command writes one extraction for all corners, so the three SPEF files of a level are the same file (see the run record Top supply grid and slice views). The project's SDC files read their port references from the sign-off command's helper at run time. The hand-off copies are therefore written by a timer session on the routed netlist and parasitics, in which each port delay names its reference register clock pin. They load in any STA after the level's netlist and SPEF, with the slice's Liberty view standing for the slice at the top.

Outline and pins
----------------

=================================  ============================  ================================
Figure                             tso_top                       tso_slice
=================================  ============================  ================================
outline                            574.236 x 441.72 um (T13)     432.972 x 89.91 um (S9)
die area                           253,652 um2                   38,928.5 um2
highest routing layer              M7                            M6
supply pins                        M7 straps                     M6 straps
=================================  ============================  ================================

The slices sit on the east edge of the top, u_slice0 at the south, in R0, with channels of 9.93 um between them and a 10.4 um strip east of them for the MAC port buffers. The top's pins are placed on M4 on the west and east edges and on M5 on the north edge. The south edge has no pins.

===========  =====  ======================================================================  =======
Edge         Layer  Ports, in order                                                         Pins
===========  =====  ======================================================================  =======
west         M4     ``s_eng0_`` to ``s_eng3_`` in four equal bands from the keep-out's       1,524
                    north edge up, ``s_eng0_`` lowest
east         M4     ``m_macN_`` beside u_sliceN, so ``m_mac0_`` lowest                       1,164
north        M5     ``s_axil_*`` from the west corner to the descriptor tables,              520
                    ``s_post_*`` and ``m_cpl_*`` over the tables, ``rst_n``,
                    ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` between the
                    tables and the slices, and ``clk`` alone over the middle of the
                    slices' width
===========  =====  ======================================================================  =======

The slice has 676 pins on its west edge on M4 and M6, its 291 ``mac_`` pins on its east edge on M4, and ``clk`` at mid-length of its south edge on M5. These are seen only inside the top.

Keep-out
--------

The keep-out is the south-west corner of the top, a fifth of the die width by a quarter of its height, rounded up to the site and row grid: 114.858 x 110.430 um in T13. The top holds to these rules in it:

- It places no cells there, and its rows, taps and rails stop at the keep-out's east edge, the row on its north edge included.
- It routes no wire or strap on M1 to M5 there.
- It may route signal wires on M6 and M7 over the keep-out, as the wires into u_slice0 do, and its M6 and M7 supply straps cross it (T13).

``make top-check-final`` checks the first two rules on the final DEF (no cell and no net below M6 in the region). The top's hand-off LEF covers the whole die on every layer that the top uses, but the box of the keep-out is cut out of M1 to M5 and of the implant layers. Anything placed there must stay below M6, and the top provides no rails in it.

Clocks
------

All core ports and every slice port are on ``clk``. There are no asynchronous clocks.

=========  ======================================  ============================  ============================
Clock      Definition                              Base revision                 ECO revision
=========  ======================================  ============================  ============================
core_clk   port ``clk``, mode func                 941.176 ps (1.0625 GHz)       909.091 ps (1.1 GHz)
axil_clk   generated on the output of the clock    1,882.352 ps                  1,818.182 ps
           gate ``u_axil_clock_gate``
scan_clk   port ``clk``, modes shift and capture   10 ns                         10 ns
=========  ======================================  ============================  ============================

The clock gate passes ``clk`` in the cycles after those in which ``s_axil_aclken`` was high. axil_clk is defined by its edges on the gate's output as the gate shapes it, with ``create_generated_clock -edges {1 2 5}`` from ``clk``. It rises with a core edge, stays high for half a core period and stays low for one and a half, so it is not a 50% clock. Paths between core_clk and axil_clk are synchronous and are timed over one core period. This holds only while ``s_axil_aclken`` is never high in two cycles in a row, so the chip must drive it high in every other core cycle.

In every mode the constraints use 30 ps of setup and 10 ps of hold uncertainty and 5% OCV on cells and nets, and 10% on the memories. Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast corners. The top's clock tree drives 9,433 register clock pins (T20), and each descriptor table has a clock buffer of its own. It also balances the slices' clock pins with the insertion delay that their views give.

The clock reaches the registers about 0.5 ns after the ``clk`` port at SS. The chip's tree must allow for these arrivals (T20 and S14, clock groups report of the clock tree stage, least and greatest arrival of any group at each corner, and the sign-off command's port mean):

=========================================  ======================  ======================
Point                                      SS                      FF
=========================================  ======================  ======================
slices' clock pins                         224.5 to 229.9 ps       123.9 to 130.0 ps
registers inside a slice, from its pin     316.3 to 343.4 ps       148.8 to 167.9 ps
top's own registers                        508.3 to 553.1 ps       279.3 to 304.3 ps
mean at the top's port registers           520.7 ps                308.4 ps
=========================================  ======================  ======================

The last row is the sign-off command's mean arrival at the registers of the core ports, from which the port budgets below are counted.

The slices' timing views time the paths across a slice's pins more favourably than flat timing, because the top derates a view's setup arc as one delay. On T20 with S14 the 40 worst boundary paths at func SS differ by 15.2 ps on average (flat minus hierarchical), by -37.7 ps at the least and +3.1 ps at the most (``make flat-boundary``). The paths from the slices' ``cfg_rvalid`` into the state bridge kept 88 ps or more of slack flat in T19 (not read again for T20), with the slices signed off at 45% outside on those pins.

Port budgets
------------

A port's budget is a share of the period of the clock that times it. It is counted from the mean clock arrival at the port registers, so the chip's side of a port path may take the share named below, measured from the block's own mean arrival. Every port but the clock, the resets, ``s_axil_aclken`` and the scan ports is registered next to its pin. Every input is driven by a BUFx2_ASAP7_75t_R and every output loaded with 5 fF in the block's timing.

========================  ===========  ======  ======================  ======================
Interface                 Clock        Share   Outside, base           Outside, ECO
========================  ===========  ======  ======================  ======================
``s_engN_``               core_clk     40%     376.5 ps                363.6 ps
``s_post_``               core_clk     50%     470.6 ps                454.5 ps
``m_cpl_``                core_clk     50%     470.6 ps                454.5 ps
``m_macN_``               core_clk     45%     423.5 ps                409.1 ps
``s_axil_`` channels      axil_clk     50%     941.2 ps                909.1 ps
``s_axil_aclken``         core_clk     50%     470.6 ps                454.5 ps
``scan_*``, test_mode     core_clk     40%     376.5 ps                363.6 ps
every port, test modes    scan_clk     40%     4 ns                    4 ns
========================  ===========  ======  ======================  ======================

Both values of each share apply to inputs and outputs alike. Hold is checked with an external delay of 0. The setup check of ``scan_in`` and ``scan_out`` in the func mode is a false path, because ``scan_en`` holds every scan flip-flop on its data input there and nothing reads ``scan_out``. The test modes time these ports.

The resets are asynchronous. Their input delay in the func mode is 40% of the core period counted from the clock edge rather than from the mean arrival, and their path to the first synchronizer stage is bounded by one core period without clock latency. Their hold is not checked, because a reset edge may come at any time.

The slices' own port budgets matter only inside the top. The top takes 25% of the period on its side of every slice pin, with three exceptions. The ``mac_`` pins take 55%, because they run on to the top's MAC ports (whose own budget is 45%). ``cfg_ready``, ``cfg_rvalid`` and ``cfg_rdata`` take 45%, because the state bridge reaches them through its 4:1 select from registers at the middle of the stack. The scan pins take 40%.

Resets
------

``rst_n`` is the core reset and ``s_axil_aresetn`` the AXI4-Lite reset. Both are active low, asserted asynchronously, and pass through a two-stage synchronizer on their own clock, so each edge takes effect two edges after it is first sampled. Each must be held low for at least eight cycles of its own clock. The AXI4-Lite reset is synchronized on axil_clk, so ``clk`` must run with ``s_axil_aclken`` toggling while it is held.

E is the first core edge that samples ``rst_n`` low and R the first that samples it high again.

=================================================  ======================================================
Item                                               Core edges
=================================================  ======================================================
top's core logic in reset                          E + 4 to R + 3, normal operation from R + 4
slices in reset                                    E + 5 to R + 4, normal operation from R + 5
``s_engN_tready`` and ``s_post_ready`` low         E + 4 to R + 4
``m_cpl_valid`` low                                E + 5 to R + 4
``m_macN_tvalid`` low                              E + 6 to R + 5
AXI4-Lite ready outputs low                        from the first axil_clk edge at or after E + 2, up to
                                                   four axil_clk cycles after R + 5
=================================================  ======================================================

A core reset loses every segment and post in progress, so the transmit scheduler must post its sends again. The connection state and the register settings are kept. While the AXI4-Lite reset is held, every AXI4-Lite ready and valid output is low and the register file returns to its reset values, and the datapath runs on. In the test modes the tester drives both resets on the scan clock.

Scan and test
-------------

The block has 138 scan chains, and ``scan_in`` and ``scan_out`` have one bit per chain. Chains 0 to 25 are the top's own, and u_sliceN holds chains 26 + 28N to 53 + 28N. Every chain stays inside its level and holds at most 400 flip-flops. The longest chain has 362 flip-flops in the top and 351 in a slice (T13 and S9). The scan flip-flops are SDFH cells with an inverted output, so a chain passes its data complemented when it holds an odd number of inverting stages.

=========  =======  ==========  ==========  ==================================================
Mode       scan_en  test_mode   clk         Use
=========  =======  ==========  ==========  ==================================================
func       0        0           core_clk    normal operation
shift      1        1           scan_clk    load and unload the chains
capture    0        1           scan_clk    capture the functional data in every flip-flop
=========  =======  ==========  ==========  ==================================================

``test_mode`` opens every clock gate, axil_clk's included, so every flip-flop is clocked by scan_clk in both test modes. ``scan_en`` and ``test_mode`` are not registered and drive buffer trees, and they must be held at 0 in functional operation. Every register outside the two reset synchronizers has a synchronous reset, because the ASAP7 scan flip-flops have no asynchronous one.

The shift was simulated through all 138 chains of the final netlists, with the four slice netlists inside the top (``make top-scan-sim`` on T13 and S9, and again on T16 and S10). Sign-off timing passed in the shift and capture modes at both levels (S9 and T13).

Supplies and power
------------------

The block has one supply pair, VDD and VSS, and no power domains. The top's supply pins are its M7 straps, 0.544 um wide at a 10.8 um pitch across the whole die, with one more pair on the slices' vertical centre line. The chip feeds them from the layer above. Below them both levels have M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch, and the slices' M6 straps are their supply pins.

The static drop limit is 3% per rail (18.9 mV at 0.63 V) from the top's M7 pins to the cells, shared as 2% in the slice and 1% in the top, because the two drops add. The drop of the chip's own grid to those pins comes on top of this.

=======================================  ========================  ==========================
Figure                                   Value                     Run
=======================================  ========================  ==========================
static IR drop, slice                    0.84%, limit 2%           S14 sign-off
static IR drop, top own, worse rail      0.49%, limit 1%           T20 sign-off
power, sustained workload, tso_slice     94.1 mW                   S14 sign-off
power, sustained workload, tso_top       419.6 mW in all           T20 sign-off
=======================================  ========================  ==========================

The top's total is its own 43.3 mW and the four slices at 94.09 mW each, the figure of the slice's own run. The drop analysis assumes this power for each memory:

=====================  ===============  ==========  ===========
Macro                  Power each       Count       Level
=====================  ===============  ==========  ===========
fakeram7_64x256        2.5 mW           8           tso_slice
fakeregfile_128x64     1.2 mW           4           tso_slice
fakeram7_2048x39       1.5 mW           2           tso_top
=====================  ===============  ==========  ===========

Revisions
---------

The base revision is closed at 941.176 ps. Both levels are built from the RTL to GDS by ``make signoff``, the slice first, because the top reads the slice's LEF and Liberty views from its routed database. Both levels are filled with decap cells between two-site fillers. The hand-off views of the base revision come from layouts S14 and T20 and from their whole sign-off runs (run record Whole sign-off runs of both revisions).

The ECO revision raises core_clk to 909.091 ps, with axil_clk at twice the core period and the RTL unchanged (frozen at commit 039e91b). ``make eco`` builds it by timing ECO rounds on the routed databases of both levels, the slice first and the top on the views of the slice's revision, with the constraints at the new period (``CORE_PERIOD_PS=909.091``). SLVT cells may then take up to 35% of each level's standard cells, and all rounds together may change at most 5% of a level's instances. On S14 and T20 the slice took one round (SE7: 36 SLVT swaps, 0.09% of its instances) and the top two (TE9: no SLVT swap, 11 cells resized in place, 9 moved and 73 added, 93 instances or 0.16%). Both levels of the revision passed their whole sign-off runs: SE7 with setup +26.9 ps at func SS, hold +4.3 ps at FF and 96.5 mW, and TE9 with setup +39.8 ps at func SS, hold +9.4 ps at FF, 430.6 mW in all and a static drop of 0.51% on the worse rail. Flat timing of TE9 with four copies of SE7 gave setup +26.7 ps, hold +4.3 ps. Hand-off views of the ECO revision are collected with ``make handoff-eco`` from the runs of SE7 and TE9.

Open items
----------

These items are open in ``signoff/pending`` or in the run records:

- The design places 178,952 standard cells and 32,292 taps (S14, T20) against the requirements' estimate of about 124,000.
- The top's hold cells (3,461), the builder's skew figure at the top (310.8 ps), the spread of the top's registers (123.4 ps) and the distance of its group means from the slices' registers (up to 47 ps) are above the targets of release 1.1 (2,500, 100 ps, the plan's 100 ps and 20 ps).
- The top's hold margin at FF is +6.6 ps and its setup margin at 941.176 ps +71.9 ps, and flat timing gives setup +58.8 ps and hold +4.3 ps.
