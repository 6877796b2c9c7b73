Clock structure and added cells
===============================

Release 1.0 built both clock trees with the builder's defaults from wherever the clock pin lay. The slice's clock pin sat on its west edge among the data pins, so the trunk ran the whole 433 um of the strip, and the top's port sat on the north edge west of the slices. This record covers the clock structure of the plan (section Clock structure), TRACKER_ENTRIES at 32, and the cells that the layouts add after synthesis. All runs were on eight threads, and every figure below is the flow's own (clock tree stage log, ``reports/cts_clock_groups.txt``, ``scripts/cell_breakdown.py``) unless it names the sign-off command.

Tracker at 32 entries
---------------------

With TRACKER_ENTRIES at 32 the slice synthesizes to 25,847 cells (26,681 at 34) and the top to 32,345. The slice's floorplan, which follows the cell area, shrank from 432.97 to 429.35 um. On the release's west-edge clock pin its detailed routing then stopped with 119 violations, 41 of them shorts on M6, around the hotspot that global routing reported at 136% of capacity near (194.9, 65.0) um. The bench, coverage and mutation checks at both levels gave the release's figures (28 of 30 and 29 of 30 mutants caught, the same survivors, top branches 494 of 495).

Slice
-----

The clock pin moved to mid-length of the south edge. On the same placement the builder's tree became one level shallower and 70 ps faster:

=======================  =======================  ======================
Figure                   S10 (west-edge pin)      mid-length pin
=======================  =======================  ======================
latency (builder, SS)    360.5 to 385.1 ps        295.6 to 316.6 ps
skew (builder)           24.6 ps                  21.0 ps
levels                   7 to 8                   6 to 8
clock wire               18,617 um                19,141 um
=======================  =======================  ======================

Each group's mean arrival at SS with the late derate lies between 316.8 and 322.5 ps (banks and read select 320.0, state and carry 316.8, tracker 318.8, ingress and stripes 322.5, stamp and egress 318.8), within the plan's 10 ps. A BUFx24 root with a skew bound of 30 ps was tried on the same placement and gave 345.1 to 361.8 ps, one level more, so the builder keeps its own root. With this pin the slice at 32 entries also routed without violations.

Top
---

The builder balances the slices' clock pins against the top's registers with the insertion delay of the slices' views, and its summary line counts the slices' pins at their pin arrival, without that delay. Its skew figure at the top is therefore at least the slices' insertion delay (235 to 280 ps at SS after the change, 310 to 368 ps before). The builder's own report of the skew among the registers, derates included, gives the figure for the registers themselves. The runs on the mid-length slice pins:

===================================================  ======================  =====================  ================
Top clock tree                                        Latency (builder, SS)   Registers apart        Registers (SS)
===================================================  ======================  =====================  ================
port west of the slices (release position)           367.7 to 664.2 ps       not reported           about 660 ps
port over the slices' clock pins                      291.0 to 604.3 ps       not reported           about 600 ps
same, skew bound 100 ps                                   273.0 to 601.9 ps       142.5 ps               586 to 640 ps
same, root buffer, buffer distance, NDR, slew aim,    271.4 to 634.2 ps       131.9 to 149.0 ps      583 to 651 ps
clustering or no timing (one setting at a time)
===================================================  ======================  =====================  ================

The port over the slices' pins and the bound on register skew were kept. Latency did not fall below about 600 ps at SS. With the insertion delays ignored, as a diagnosis only, the top's own registers came out at 490 to 546 ps, so the top's own tree from the port takes about 500 ps. Its 9,400 sinks span the whole height of the die west of the slices, 250 to 650 um from the port.

A root at the centre of the top's own sinks (94.8, 298.6 um) was built by hand, with the slices on a root of their own at the port and the builder given both nets as the roots of its trees. The top's tree then took 173 to 290 ps from its root and the slices' 97 to 99 ps. The builder does not build the trees behind the 427 clock gates of nets that it is given, and when those nets were listed too, it built each as a tree of its own without balancing them against each other: the register file came out at 815 to 1,028 ps against 544 ps for the rest. That structure would need each gate's tree balanced by hand and was not taken further.

The top's slices moved 3.5 um west. With the narrower slice, a regular M5 supply strap of the top lay 1.9 um from the slices' west edge, and the router left 326 violations at the slices' west pins ("pins or wires hemmed in by obstructions or supply wires"). The floorplan now keeps every top M5 strap west of the stack at least 3 um from its edge (``TOP_PIN_CLEARANCE``). The M7 supply pair on the slices' centre line also came onto a regular strap, and now moves aside by the least step that clears it (0.3 um).

Hold repair
-----------

Global routing read the top's clock up to 731.6 ps where detailed routing gave 588.7 ps, and its hold repair added 4,658 cells that extraction did not need: a MAC output that got three hold cells there had +88.5 ps of hold after routing, while the cells cost it 53.7 ps of setup. At the top, hold is now repaired only on extracted wires after routing (``EARLY_HOLD_REPAIR = 0``), and at both levels only where an end misses the hold margin, rather than padding ends that meet it.

Taking the engine registers 60 ps before the rest (pin latencies of -60 ps, which the builder builds as skew) put that group at 584 ps against 643 to 659 ps for the others and cut the top's hold cells from 8,921 to 6,067. The builder reached it by delaying every other group, so setup at 941.176 ps fell from +51.1 to +19.3 ps, and the ECO revision at 909.091 ps would have had no slack to start from. It was not kept.

Added cells by cause
--------------------

``scripts/cell_breakdown.py`` with ``--stages`` splits the repair cells of a layout by the prefix that repair gave their names and by the first stage DEF that holds them. On the release layouts S10 and T16:

=================================================================  ==========  =========
Cause                                                              tso_slice   tso_top
=================================================================  ==========  =========
repair passes of timing-driven global placement, kept              3,050       4,328
setup repair at placement (buffers and rebuilt logic)              1,917       1,698
repair_design at placement (slew, capacitance) and tie splits      402         413
setup repair at the clock tree stage                               533         468
repair after global routing                                        280         139
scan stitch buffers                                                10          52
=================================================================  ==========  =========

Rebuilt logic replaces synthesized gates, so part of these cells stand in for cells that synthesis placed. In the slice, 1,165 repair buffers sit on the payload write data, which runs 319 um along the strip. At the top, 2,164 sit on nets between the west region and the strips beside the slices, and 1,121 on nets from ports to the slices (scan_en 513, the north scan ports 568).

Of the top's 9,169 hold cells in T16, 87% were on paths from input ports (7,421 at the engine input registers' data pins), and 8% on scan links. The minimum input delay of 0 counts from the reference register's early arrival, while the capturing register takes its late arrival, and the clock paths share no reconvergence credit, so every input bit needs about 35 ps more than the port buffer and its wire give at FF. The 2,741 port buffers are one for each port that kept the buffer that placement put there, 1,160 of them on MAC outputs six um from their slice pins.

Spacing faults at the memories' pin edges
-----------------------------------------

The whole sign-off run at commit 8635cc9 (``make signoff SIGNOFF_FLAGS=--record``, layouts S11, T17, SE4 and TE6) passed tso_slice and tso_slice_eco and failed tso_top and tso_top_eco on two checks. The electrical check found 1,029 MAC ports without a port buffer, because T17 had its MAC feed-through buffers removed, and that removal was dropped again. The drc check found 24 markers of one rule in both top runs:

.. code-block:: text

   rule/M4.S.2  24 of 'Min. horizontal spacing between M4 : 40nm' at (530.53, 169.54) in tso_top,
                (530.49, 169.54) in tso_top, (530.49, 176.45) in tso_top and 21 more

All 24 lie inside the slices u_slice1 and u_slice3, at 400.9 um from the slice's west edge. In the merged GDS a signal wire ends at 530.491 um and the M4 pad of a ``VIA45_1_2_58_58`` begins at 530.528 um, 37 nm apart. The wire runs to a pin of the state macro ``g_bank[1]`` or ``g_bank[3]``, which stand at R0 with their pins on the west edge. The via joins the slice's VSS strap on M5, whose centre lies 0.113 um inside that edge, to the memory's M4 supply pins. The router holds no such end-to-end rule. The slice's own runs judge 78 of its 387 windows and had missed these places, whereas the top's runs judged 502 of 2,508 windows.

Of the 14 memories at both levels only these two had an M5 strap within 0.25 um inside the pin edge. The next nearest lay 0.505 um inside.

================================================  =======================================================
Attempt                                           Result
================================================  =======================================================
move the memory 0.162 um (three sites) west       pins half an M3 pitch off their tracks: detailed
                                                  routing left 724 violations at them
move the memory 0.432 um (whole site and track    placement changed throughout the slice, and 177
pitches) west                                     violations were left in a payload channel
take out the supply vias within 0.25 um of the    placement equal to S11's (the placed DEF's components
pin edge after the grid is built                  are identical), routed with no violations
================================================  =======================================================

The third was kept (``flow/common/macro_pin_edges.tcl``). It takes out 44 vias at each of the two macros, and their VSS pins keep the vias of the strap 5.513 um inside. The power grid stage at both levels then fails if any via onto a memory's M4 pins lies within 0.25 um of its pin edge. On S11's grid that check failed as it must, with 88 vias.

Not done
--------

- The top's tree latency stays about 600 ps at SS, and its skew figure (the builder's summary line) stays above 300 ps, because it counts the slices' pins without their insertion delay. In T18 it reads 252.0 to 609.1 ps and 357.1 ps, and the top's registers lie 168.5 ps apart.
- The MAC output buffers stay. T17 left out the 1,272 buffers on the MAC feed-throughs, and its sign-off run failed the port buffer rule at 1,029 MAC ports, so T18 has them again. The plan's strip and 10% budget at the MAC ports rest on them too.
- Scan chains are stitched by place and not by clock leaf, which leaves about 370 hold cells a slice and 460 at the top on scan links.
- The timing-driven placement's kept repair passes were left as they are. Without them the placed slice had 969 cells fewer, but global routing then failed on congestion.

Whole sign-off runs of S11, T17, SE4 and TE6
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 8635cc9 (layouts S11 and T17, ECO revision SE4 and TE6: 259 changes in the slice and 352 at the top, 0.69% and 0.61%) passed 24 of its 26 steps. tso_slice and tso_slice_eco gave SIGNOFF PASS (28 and 29 checks). tso_top and tso_top_eco failed two checks each:

- electrical: 1,029 MAC output ports meet the slices' pins with no buffer between, which the sign-off's port buffer rule forbids. The removal of the MAC feed-through buffers is therefore switched off again (``FEED_THROUGH_BUFFERS`` unset), and that layout is not yet built or run.
- drc: 24 M4 spacing faults near (530.5, 169.5) um, over u_slice1. Their cause was not looked at.

The scan shift simulations, the floorplan checks, flat timing, the boundary comparison and the hand-off views of both revisions passed, each with its bad input. Before the run, the sign-off command's slack check alone gave setup +58.0 ps and hold +7.7 ps on the slice and setup +35.1 ps and hold +2.7 ps on the top, on the same layouts with the MAC buffers removed.
