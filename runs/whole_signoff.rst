Whole sign-off runs of both revisions
=====================================

This record holds the whole runs of the sign-off command on the final layouts of both revisions: S9 and T14 at 941.176 ps, SE2 and TE4 at 909.091 ps, then, once the fill had become decap cells, S10 and T16 at 941.176 ps and SE3 and TE5 at 909.091 ps, then those of release 1.1, S12 and T18 at 941.176 ps and SE5 and TE7 at 909.091 ps, then those of the admission repair, S13, T19, SE6 and TE8, and the project's own checks on them. All were built from committed files in empty build folders.

Runs in an earlier build folder (commit 0a29736)
------------------------------------------------

A clone of commit 0a29736 was built in a new, empty build folder with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Its layouts S9, T14, SE2 and TE4 had the same final DEF (equal MD5 sums) as the build folder in which the earlier runs had been made. In that folder:

- ``signoff run signoff/tso_slice.toml --release`` on S9 gave SIGNOFF PASS, 29 checks passed, with the record check comparing 16 of 16 figures against the record of commit 78ceea0.
- The whole run of tso_slice (``--record``) gave SIGNOFF PASS, 28 checks passed.
- The whole run of tso_slice_eco on SE2 gave SIGNOFF PASS, 29 checks passed: bench 281.6 Gb/s a slice at 909.091 ps, latency 7 cycles, power 97.198 mW, setup +19.2 ps, hold +12.8 ps, die 38,929 um2. Its figures are the rows of tso_slice_eco in ``runs/signoff.csv``.
- The whole run of tso_top on T14 had passed 21 checks (lock to macros, electrical 19 of 19 and slack 54 of 54 among them) when the build machine was shut down, before its clock, constraint-audit, routing, levels and goals checks had ended. The run of tso_top_eco had been stopped before it by a memory watchdog, because it ran beside the base top's run and the two went past 43.5 GB within half an hour.

That folder and its reports were lost with the machine; what stands here is what was copied out of it.

Memory
------

Memory was logged every 30 seconds (``free``) during the runs in this record. The figures are the highest used memory while the run went alone or with light jobs beside it.

===================================  =========================  ================
Run                                  Peak used memory           Wall time
===================================  =========================  ================
tso_slice whole run, -j 8            24.3 GB                    20 min
tso_top whole run, -j 8              27.7 GB                    2 h 29 min
tso_slice_eco whole run, -j 8        20.4 GB                    26 min
===================================  =========================  ================

In the top's run the last 85 minutes are a single constraint-audit process of the timing tool (one thread, about 2.6 GB) per mode, and the run's other work waits for it. The project's light checks (floorplan checks, scan shift simulations of both revisions, four-state simulation and their bad inputs) ran beside it in under two minutes.

The first attempt of this record's ``make signoff`` was stopped: its tso_slice run was killed by the kernel for lack of memory twice, both times while a CI run (``.ci/run``, 13.5 GB resident at its peak) went beside it, and the first time the ECO rounds as well. The lock in ``make signoff`` keeps the four sign-off runs apart, but nothing keeps other jobs on the machine away from them. The remaining steps were then run as their make targets one after another, in the order that ``make signoff`` gives them, with nothing else heavy beside them.

Runs in the empty build folder (commit b5a1d4d)
-----------------------------------------------

The layouts of both levels and the ECO rounds were built from commit b5a1d4d in an empty build folder in seven minutes. The whole runs gave:

================  =======  ==========================================================================
Configuration     Layout   Verdict
================  =======  ==========================================================================
tso_slice         S9       SIGNOFF PASS, 28 checks passed
tso_top           T14      SIGNOFF FAIL, 28 of 29 checks passed; clocks failed on its pending item only
tso_slice_eco     SE2      SIGNOFF PASS, 29 checks passed
tso_top_eco       TE4      SIGNOFF PARTIAL, 23 groups run and passed (``--only``, see below)
================  =======  ==========================================================================

The record of tso_slice equals the one of commit 78ceea0 in all 14 figures, so the rebuild reproduced S9. The one failure of tso_top is ``fail pending/*: nothing fails under the pending row tso_top:clocks: remove the row``: all 18 clock items passed, with the clock slew at the typical corner at 30.8 ps against 60 ps (worst ``u_state_bridge.cfg_write[1]``), where T12 had failed at 80.4 ps. The row is removed in the commit after this run, and the verdict of tso_top waits for its next whole run.

Figures of the whole runs, worst over each mode's paths, setup at the slow (SS), typical (TT) and fast (FF) corner and hold at each:

==============  ===================================  ===================================
Mode and level  Setup SS / TT / FF (ps)              Hold SS / TT / FF (ps)
==============  ===================================  ===================================
S9 func         +43.7 / +150.1 / +207.7              +37.4 / +21.0 / +12.8
S9 shift        +4,120.2 / +4,226.6 / +4,284.2        +37.4 / +21.0 / +12.8
S9 capture      +4,120.2 / +4,226.6 / +4,284.2        +37.4 / +21.0 / +12.8
T14 func        +3.8 / +144.4 / +208.9               +30.8 / +24.3 / +11.4
T14 shift       +4,559.8 / +4,673.8 / +4,738.3        +31.7 / +24.3 / +11.4
T14 capture     +4,559.8 / +4,673.8 / +4,738.3        +31.7 / +24.3 / +11.4
SE2 func        +19.2 / +135.8 / +193.2               +33.5 / +20.2 / +12.8
SE2 shift       +4,119.6 / +4,226.7 / +4,284.2        +33.5 / +20.2 / +12.8
SE2 capture     +4,119.6 / +4,226.7 / +4,284.2        +33.5 / +20.2 / +12.8
==============  ===================================  ===================================

====================================  ================  ================  ================
Figure                                S9                T14               SE2
====================================  ================  ================  ================
clock slew at TT (limit 60 ps)        28.9 ps           30.8 ps           28.9 ps  
clock skew                            44.3 ps           67.2 ps           44.3 ps  
max slew at SS (limit 320 ps)         296.8 ps          264.9 ps          296.8 ps   
router violations, DRC violations     0, 0              0, 0              0, 0
utilization                           52.6%             67.5%             52.6%    
die                                   433.0 x 89.9 um   574.2 x 441.7 um  433.0 x 89.9 um
power, sustained workload             94.8 mW           423.1 mW in all   97.2 mW   
static IR drop (VDD)                  0.91%             0.50%             0.94%  
placed standard cells                 34,726            49,046            34,729   
synthesized cells                     26,681            32,346            26,681
bench throughput a slice              272.0 Gb/s        272.0 Gb/s        281.6 Gb/s
====================================  ================  ================  ================

SE2 is timed at 909.091 ps, and its bench ran every test at that period: the sustained workload and the tunnel test (398 segments with an outer header, each checked as a receiver checks it) each gave 281.60 Gb/s a slice. The top's power counts each slice at the 94.78 mW of its own run, and its own share is 44.0 mW. Global routing reported no gcell edge short of free tracks at either level.

The project's own checks passed on these layouts: the floorplan checks of both levels (channels 9.93 um, 138 scan chains of at most 362 flops in the top), the scan shift simulations of both revisions (28 chains in the slice, longest 351; 138 in the top, longest 362), the four-state simulation, flat timing of T14 with four copies of S9 (setup +4.0 ps at func SS, hold +11.4 ps at func FF), the boundary comparison (40 paths, flat minus hierarchical -15.8 ps on average, -40.4 ps at the least, +2.8 ps at the most) and the hand-off of the base revision, each with its bad input failing as it must.

The run of tso_top_eco ran 23 groups with ``--only`` (lock, design, bench, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, electrical, levels, goals) in 63 minutes, so that it ended within the session; all passed. It left out coverage, mutants and gatesim, whose RTL and synthesized netlist are the base's, and clocks, sdc, constrained and exceptions, which wait for the constraint audits. Its figures at 909.091 ps:

- setup SS / TT / FF: func +13.4 / +128.4 / +191.9 ps (``s_axil_aclken`` to the enable of the AXI4-Lite clock gate), shift and capture +4,558.8 / +4,673.9 / +4,738.3 ps
- hold SS / TT / FF: +26.5 / +16.7 / +10.7 ps in every mode
- max slew 264.9 ps at SS, router and DRC violations 0, utilization 67.5%
- power 434.2 mW in all, static IR drop 0.52% on VDD and 0.44% on VSS
- 49,048 placed standard cells; the ECO changed 127 of 62,110 instances (0.20%), 125 of 49,048 cells are SLVT (0.3%); the slice's round changed 276 of 39,555 (0.70%), 273 SLVT
- bench at 909.091 ps: 281.6 Gb/s a slice, latency 7 cycles

On the outputs of the SE2 and TE4 runs, flat timing at 909.091 ps gave setup +18.2 ps at func SS and hold +10.7 ps at func FF, and the hand-off of the ECO revision was written (``make flat-timing-eco handoff-eco``).

The whole run of tso_top_eco on TE4
-----------------------------------

The whole run of tso_top_eco on TE4 (commit 2e9dbdb, ``--record``, eight cores) gave SIGNOFF PASS with 30 checks passed in 2 h 46 min, the clock check and the three constraint audits included. Its figures equal those of the partial run above (setup +13.4 ps at func SS, hold +10.7 ps at func FF, 434.2 mW, IR drop 0.52%), and its rows were the first of tso_top_eco in ``runs/signoff.csv`` (commit 16b3775). The three constraint audits went one after another, about 30 minutes each, as in T14's run, and the top's database was 699 MB. The log of free memory, every 10 seconds, read 30.3 GB used six minutes into the run, and about 16.7 GB through the audits.

Fill by decap cells
-------------------

The fill stage laid the gaps of the top with fillers of one and two sites: 2,195,693 fill cells, against 62,110 other instances, took the top's final database from 146 MB after routing to 699 MB, and the slice's to 234 MB. ``flow/common/fill.tcl`` now lays each run of fillers again as decap cells, widest first, between two sites of filler at each end, so that no decap's first metal stands beside a logic cell's pin pad. On the top this gives 204,006 decaps and 88,391 fillers, and the databases drop to 262 MB (top) and 127 MB (slice).

OpenROAD's extraction counts the decaps' first metal, so the wires over them gain a little capacitance (6.235 to 6.261 fF on the slice's net ``*1``), and the ECO stage of each level, which repairs on those wires, came out differently: the slice differs from S9 in 342 instances (five cells fewer), its views changed, and the top was placed anew on them. These are layouts S10, T15 and T16, and SE3 and TE5 for the ECO revision. The layouts of both levels and the ECO rounds took 11 minutes to build on eight cores.

- S10 (tso_slice, whole run, no ``--record``): SIGNOFF PASS, 29 checks passed, the record check comparing against S9's record within 2%, in 19 minutes beside TE4's constraint audits. Setup SS / TT / FF +43.0 / +150.5 / +207.6 ps in func, hold +37.4 / +21.0 / +12.8 ps in every mode, power 94.78 mW, IR drop 0.91%, 34,721 placed standard cells.
- SE3 (tso_slice_eco, whole run): SIGNOFF PASS, 30 checks passed, in 28 minutes beside TE4's audits. Setup SS / TT / FF +19.1 / +136.3 / +193.7 ps in func, hold +33.5 / +20.2 / +12.8 ps, 281.6 Gb/s a slice at 909.091 ps, 97.20 mW, IR drop 0.94%.
- T15 (tso_top): its first run went beside TE4's constraint audits and was stopped by the kernel for lack of memory after five minutes (47.7 GB used); the run was marked to be the one stopped, and TE4's went on. Run again alone, it failed the electrical check on max slew: two delay cells that hold repair in the ECO stage had put beside their drivers drove 22 um of wire into ``u_state_bridge.cfg_wdata[253]`` and ``[254]`` at 459 and 426 ps against 320 ps. The strongest hold cell still gave 387 ps there. In the same run the three constraint audits went side by side; it had passed 20 checks and was still running drc, mutants and the audits when it was stopped, 37 minutes in, once the cause was known.
- The ECO stage now moves an added cell that misses its slew limit on the extracted wires beside the pins that it drives and routes it again (``flow/common/eco.tcl``). On the slice it moved none, and S10 and SE3 came out with the same final DEF and GDS (equal MD5 sums), so their runs stand for the new commit; on the top it moved the two cells, and no pin missed its slew limit in the stage's own timing (setup +19.3 ps, hold +10.4 ps). This is T16.
- T16 (tso_top, whole run, ``--record``): SIGNOFF PASS, 29 checks passed, in 51 minutes alone on eight cores; the three constraint audits went side by side in 21 minutes, and DRC was the last check to end. Setup SS / TT / FF +29.8 / +188.9 / +245.3 ps in func (``g_port[1].u_admission.room`` to ``g_engine[1].u_input.main_beat[165]``), +4,594.3 / +4,718.0 / +4,774.8 ps in shift and capture; hold +37.2 / +22.8 / +10.0 ps in every mode. Max slew 283.6 ps at SS, clock slew at TT 37.1 ps, clock skew 81.6 ps, no router or DRC violations, utilization 67.6%, power 423.2 mW in all (own 44.1 mW), static IR drop 0.54%, 51,755 placed standard cells and 13,058 taps, synthesis 32,942 cells (the slice's new slow view changed the top's synthesis from 32,346). Its figures replace T14's rows in ``runs/signoff.csv``. On its outputs and S10's, flat timing of the top with four copies of the slice gave setup +29.4 ps at func SS and hold +10.0 ps at func FF; the boundary comparison of 40 paths gave flat minus hierarchical -15.7 ps on average, -40.0 ps at the least and +4.1 ps at the most; the hand-off of the base revision was written; each with its bad input failing as it must.

The first run on T16 was stopped by the kernel for lack of memory 37 minutes in, when a CI run went beside it, and the run of tso_top_eco on TE5, which started after it, was stopped the same way 16 minutes in, beside a second CI run and the project's scan shift simulations, after 15 checks had passed (lock, size, structure, design, frozen, placement, equiv, parasitics, electrical, slack, corners, crossings, grid, lvs, rtl). The 10 s log of free memory read 41.2 and 42.3 GB used at the two samples around the first stop. T16 was then run again alone.

The project's own checks on S10, T16, SE3 and TE5 passed, each with its bad input failing as it must: the floorplan checks of both levels (top: 51,755 standard cells, 13,058 taps, channels 9.93 um, 138 scan chains of at most 362 flops; slice: utilization 52.6%), the change count and floorplan checks of both ECO levels (slice 276 of 39,550 instances, 0.70%, 273 SLVT cells, 0.8%; top 264 of 64,819, 0.41%, 264 SLVT cells, 0.5%), the scan shift simulations of both levels, the four-state simulation and the state bridge's directed test.



Release 1.0
-----------

A clone of commit 9b664a2 was made in a new, empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran in it as one command on eight cores, from 02:00 to 04:37 (2 h 37 min), with no other heavy job on the machine. It rebuilt both levels from the RTL to GDS in 7 minutes, ran the ECO rounds beside the first run, and ran ``signoff run --release`` on each of the four configurations, one at a time under the lock, in the order in which they took it: tso_slice (18 min), tso_slice_eco (23 min), tso_top (50 min) and tso_top_eco (58 min). The release bars compare every figure with ``runs/signoff.csv``, so the record of tso_top_eco was renewed on TE5 before it (commit 9b664a2). The log of used memory, every 10 seconds, read at most 29.2 GB, in the first minutes of tso_top.

=====================  ==========  ===========================  ======================================
Configuration          Layout      Verdict                      Record check
=====================  ==========  ===========================  ======================================
tso_slice              S10         SIGNOFF PASS, 29 checks      16 of 16 figures within 2%
tso_slice_eco          SE3         SIGNOFF PASS, 30 checks      16 of 16 figures within 2%
tso_top                T16         SIGNOFF PASS, 30 checks      17 of 17 figures within 2%
tso_top_eco            TE5         SIGNOFF PASS, 31 checks                 17 of 17 figures within 2%
=====================  ==========  ===========================  ======================================

The figures of tso_top and tso_top_eco equal their records, written on T16 and TE5, to the digits that ``runs/signoff.csv`` keeps, and those of the slices equal the earlier runs of S10 and SE3. The slices' records had been written on S9 and SE2 and differed only in setup slack (+43.7 against +43.0 ps, +19.2 against +19.1 ps); these two rows were then renewed from the release build with ``signoff run --only slack --record`` on each slice configuration (3.5 minutes each), so that the record now holds the release run's figures at both levels. All 26 steps of ``build/signoff/summary.txt`` passed: the four runs, the ECO rounds with their change count and its bad input, the floorplan checks of both levels with the slice's bad input, the scan shift simulations of both revisions (28 chains in the slice, longest 351; 138 in the top, longest 362) with their bad inputs, the four-state simulation, the state bridge's directed test, flat timing of both revisions, the boundary comparison and the hand-off of both revisions, each with its bad input where it has one.

Figures of the release run, per mode and corner (slack in ps; hold is the same in the three modes; flat timing is the top with four copies of its revision's slice):

=============================  ==========================  ==========================  ==========================  ==========================
Figure                         tso_slice (S10)             tso_top (T16)               tso_slice_eco (SE3)         tso_top_eco (TE5)
=============================  ==========================  ==========================  ==========================  ==========================
period                         941.176                     941.176                     909.091                     909.091
setup func SS / TT / FF        +43.0 / +150.5 / +207.6     +29.8 / +188.9 / +245.3     +19.1 / +136.3 / +193.7     +22.2 / +172.8 / +229.1
setup shift, capture SS        +4,119.5                    +4,594.3                    +4,122.0                    +4,594.3
setup shift, capture TT        +4,226.9                    +4,718.0                    +4,227.2                    +4,718.0
setup shift, capture FF        +4,284.1                    +4,774.8                    +4,284.6                    +4,774.8
hold SS / TT / FF              +37.4 / +21.0 / +12.8       +37.2 / +22.8 / +10.0       +33.5 / +20.2 / +12.8       +31.8 / +21.2 / +10.0
flat setup SS, hold FF         not applicable              +29.4, +10.0                not applicable              +17.4, +10.0
clock slew TT                  28.9                        37.1                        28.9                        37.1
power (mW)                     94.8                        423.2 in all                97.2                        434.3 in all
static IR drop, worse rail     0.91%                       0.54%                       0.94%                       0.56%
bench a slice                  272.0 Gb/s, 7 cycles        272.0 Gb/s, 7 cycles        281.6 Gb/s, 7 cycles        281.6 Gb/s, 7 cycles
instances changed, SLVT        none, 0%                    none, 0%                    276 (0.70%), 0.8%           264 (0.41%), 0.5%
router, DRC violations         0, 0                        0, 0                        0, 0                        0, 0
=============================  ==========================  ==========================  ==========================  ==========================

The boundary comparison of T16's 40 worst paths into and out of the slices gave flat minus hierarchical -15.7 ps on average, -40.0 ps at the least and +4.1 ps at the most. Global routing left no gcell edge short of free tracks at either level. Placed standard cells: 34,721 in the slice and 51,755 in the top (190,639 in the whole design) besides 4,817 and 13,058 taps.

Release 1.1 record run
----------------------

A clone of commit 72ac8fc was made in a new, empty build folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in it as one command on eight cores from 15:27, with no other heavy job on the machine. It rebuilt both levels from the RTL to GDS in 13 minutes and renewed all four configurations' rows of ``runs/signoff.csv``, which the release run compares with. Two earlier attempts at the same command were stopped in the slice's detailed routing by the first fix of the spacing faults (run record Clock structure and added cells, section Spacing faults at the memories' pin edges). A trial of ``--release --record`` together stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``, so the record and the release need two runs.

=====================  ==========  ===========================
Configuration          Layout      Verdict
=====================  ==========  ===========================
tso_slice              S12         SIGNOFF PASS, 28 checks
tso_slice_eco          SE5         SIGNOFF PASS, 29 checks
tso_top                T18         SIGNOFF PASS, 29 checks
tso_top_eco            TE7         SIGNOFF PASS, 30 checks
=====================  ==========  ===========================

The record check is not applicable in a run that writes the record. The slices' figures equal those of S11 and SE4 in the run at commit 8635cc9, because taking out the vias at the memories' pin edges left the placement as it was. All 26 steps of ``build/signoff/summary.txt`` passed, each project check with its bad input, and the command ended at 18:26, after 2 h 59 min. Flat timing of TE7 with four copies of SE5 gave setup +31.4 ps at func SS and hold +7.6 ps at func FF.

Figures of the record run, per mode and corner (slack in ps; flat timing is the top with four copies of its revision's slice):

=============================  ==========================  ==========================  ==========================  ==========================
Figure                         tso_slice (S12)             tso_top (T18)               tso_slice_eco (SE5)         tso_top_eco (TE7)
=============================  ==========================  ==========================  ==========================  ==========================
period                         941.176                     941.176                     909.091                     909.091
setup func SS / TT / FF        +58.0 / +160.5 / +206.6     +32.1 / +181.0 / +238.4     +45.5 / +145.7 / +192.0     +46.5 / +164.9 / +215.5
setup shift, capture SS        +4,140.1                    +4,604.9                    +4,140.7                    +4,605.4
hold func SS / TT / FF         +9.0 / +9.3 / +7.7          +19.5 / +11.8 / +6.5        +9.5 / +9.0 / +7.7          +23.6 / +18.3 / +9.9
hold shift, capture SS/TT/FF   +9.0 / +9.3 / +7.7          +19.4 / +12.0 / +5.6        +9.5 / +9.0 / +7.7          +23.6 / +18.3 / +5.6
flat setup SS, hold FF         not applicable              +32.9, +6.4                 not applicable              +31.4, +7.6
clock slew TT                  28.8                        48.6                        28.8                        48.6
power (mW)                     94.7                        422.3 in all                97.1                        433.4 in all
clock network power (mW)       5.42                        6.23                        5.61                        6.45
static IR drop, worse rail     1.12%                       0.70%                       1.16%                       0.73%
bench a slice                  272.0 Gb/s, 7 cycles        272.0 Gb/s, 7 cycles        281.6 Gb/s, 7 cycles        281.6 Gb/s, 7 cycles
instances changed, SLVT        none, 0%                    none, 0%                    259 (0.69%), 0.8%           246 (0.42%), 0.3%
router, DRC violations         0, 0                        0, 0                        0, 0                        0, 0
=============================  ==========================  ==========================  ==========================  ==========================

The worst setup path of T18 runs from ``u_slice0/cfg_rdata[5]`` to ``u_state_bridge.read_data[5]``, and its worst hold path at FF in func from ``u_send_table.send_tag[12]`` to ``u_completion.items[0][93]``. The boundary comparison of T18's 40 worst paths into and out of the slices gave flat minus hierarchical -15.8 ps on average, -37.7 ps at the least and +3.8 ps at the most. Placed standard cells: 32,501 in the slice and 46,021 in the top (176,025 in the whole design) besides 4,817 and 12,868 taps. The used memory peaked at 30,072 MB (``free -m`` every 10 seconds), early in the top's run.

Release 1.1
-----------

A clone of commit 3dacebc, which adds the record of the run above to the same design and flow, was made in a new, empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` ran in it as one command on eight cores, from 18:52 to 21:49 (2 h 57 min). It rebuilt both levels from the RTL to GDS in 13 minutes, ran the ECO rounds beside the first run, and ran ``signoff run --release`` on each configuration under the lock: tso_slice (23 min), tso_slice_eco (24 min), tso_top (55 min) and tso_top_eco (the rest). A CI run (``.ci/run`` on a clean clone of 3dacebc with an empty HOME) went beside the slices' runs and passed in 23 minutes.

=====================  ==========  ===========================  ======================================
Configuration          Layout      Verdict                      Record check
=====================  ==========  ===========================  ======================================
tso_slice              S12         SIGNOFF PASS, 29 checks      16 of 16 figures within 2%
tso_slice_eco          SE5         SIGNOFF PASS, 30 checks      16 of 16 figures within 2%
tso_top                T18         SIGNOFF PASS, 30 checks      17 of 17 figures within 2%
tso_top_eco            TE7         SIGNOFF PASS, 31 checks      17 of 17 figures within 2%
=====================  ==========  ===========================  ======================================

All 26 steps of ``build/signoff/summary.txt`` passed (``runs/signoff/release_summary.txt``). The figures are those of the record run above.

Record run of the admission repair
----------------------------------

A clone of commit 78a6885 was made in a new, empty build folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in it as one command on eight cores from 08:58. It rebuilt both levels from the RTL to GDS and ran the ECO rounds in 9 minutes, and renewed all four configurations' rows of ``runs/signoff.csv``. A first attempt at commit bb5e4bb, at 52% slice utilization, was stopped after its slice run failed the slice's die-area goal (39,113 against 39,000 um2, the slice 435.02 um wide). The top's die would have been 576.34 x 443.34 um, over its goal of 254,000 um2 too. A CI run (``.ci/run`` on a clean clone of 78a6885 with an empty HOME) went beside the slices' runs and passed in 20 minutes.

=====================  ==========  ===========================
Configuration          Layout      Verdict
=====================  ==========  ===========================
tso_slice              S13         SIGNOFF PASS, 28 checks
tso_slice_eco          SE6         SIGNOFF PASS, 29 checks
tso_top                T19         SIGNOFF PASS, 29 checks
tso_top_eco            TE8         SIGNOFF PASS, 30 checks
=====================  ==========  ===========================

All 26 steps of ``build/signoff/summary.txt`` passed, each project check with its bad input. The command ended at 11:57, after 2 h 58 min. Excerpts of the four runs are in ``runs/signoff/`` and the step results in ``runs/signoff/record_summary.txt``.

Figures of the record run, per mode and corner (slack in ps; flat timing is the top with four copies of its revision's slice):

=============================  ==========================  ==========================  ==========================  ==========================
Figure                         tso_slice (S13)             tso_top (T19)               tso_slice_eco (SE6)         tso_top_eco (TE8)
=============================  ==========================  ==========================  ==========================  ==========================
period                         941.176                     941.176                     909.091                     909.091
setup func SS / TT / FF        +59.0 / +163.0 / +213.9     +12.8 / +150.1 / +205.3     +26.9 / +149.0 / +199.4     +24.0 / +134.0 / +173.2
setup shift, capture SS        +4139.7                     +4572.0                     +4141.0                     +4571.9
hold func SS / TT / FF         +27.8 / +15.4 / +4.3        +20.4 / +13.2 / +5.0        +23.9 / +15.4 / +4.3        +22.4 / +18.5 / +10.1
hold shift, capture SS/TT/FF   +27.8 / +15.4 / +4.3        +21.7 / +11.8 / +4.9        +23.9 / +15.4 / +4.3        +23.7 / +18.5 / +8.7
flat setup SS, hold FF         not applicable              +12.3, +4.3                 not applicable              +26.7, +4.3
clock slew TT                  33.4                        37.3                        33.4                        37.3
power (mW)                     94.1                        420.0 in all                96.5                        431.0 in all
static IR drop, worse rail     0.84%                       0.53%                       0.87%                       0.55%
bench a slice                  272.0 Gb/s, 7 cycles        272.0 Gb/s, 7 cycles        281.6 Gb/s, 7 cycles        281.6 Gb/s, 7 cycles
instances changed, SLVT        none, 0%                    none, 0%                    36 (0.09%), 0.1%            208 (0.35%), 0.2%
router, DRC violations         0, 0                        0, 0                        0, 0                        0, 0
=============================  ==========================  ==========================  ==========================  ==========================

The worst setup path of T19 runs from ``g_engine[3].u_input.beat_valid`` to ``g_engine[1].u_input.main_beat[238]`` (+12.8 ps), and its worst hold path at FF from ``s_eng3_tuser[29]`` to ``g_engine[3].u_input.skid_beat[318]``. The slice's state-access outputs keep +93.2 ps at their 45% budget in S13 (``cfg_rdata[44]``). The boundary comparison of T19's 40 worst paths into and out of the slices gave flat minus hierarchical -14.7 ps on average, -37.8 ps at the least and +1.8 ps at the most. Placed standard cells: 33,496 in the slice and 46,110 in the top (180,094 in the whole design) besides 4,817 and 13,024 taps. The layouts of this clean build are not those of the same commit built in the working build folder beside other jobs (the slice there had 1,145 hold cells against 740), so a layout repeats only when built alone. Clock network power was not taken from this run.

Record run of the held-head mend
--------------------------------

A record run on commit 43295e0 was stopped after its layouts, when its CI run showed two surviving mutants in the new logic (run record Surviving mutants). A second record run on a clean clone of commit 6e0f141 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, from 14:02) passed S14 and SE7, and the top's run then failed gatesim in 12 of 24 runs. Every bench entry of the synthesized top failed from random register values of seed 2, two cycles in:

.. code-block:: text

   fail synth/test=registers,seed=11: fails from seed2: %Error: tso_send_slots.sv:255: Assertion failed in
   tso_tb.dut.u_u_slice0.u_reorder.u_send_slots: 'assert' failed.

The assertion checks armed at the first cycle of reset, and the reset pipeline in front of the slices (the two synchronizer stages, the request and core registers and slice_reset_n) also starts at random. It could give the slice a one-cycle reset and release it with a random ``done_taken`` before the real reset arrived. The same RTL had passed gatesim at 78a6885, where the random values fell otherwise. The run was stopped at 15:49, while the top's run was still in its DRC, before the ECO top's run. Commit 039e91b arms the checks once the reset has been low at eight edges in a row, more than the five random stages in front of the slices. The change is simulation-only, and the gatesim check alone (``signoff run signoff/tso_top.toml --only gatesim``) then passed all 24 runs on the netlists of the working build.

A clean clone of 039e91b was then made in a new, empty build folder, and ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran in it from 15:49. The sign-off command ran with twelve jobs in place of eight, to finish in the session, and the layouts stayed at eight threads. It rebuilt both levels and the ECO rounds in 10 minutes, and renewed all four rows of ``runs/signoff.csv``.

=====================  ==========  ===========================
Configuration          Layout      Verdict
=====================  ==========  ===========================
tso_slice              S14         SIGNOFF PASS, 28 checks
tso_slice_eco          SE7         SIGNOFF PASS, 29 checks
tso_top                T20         SIGNOFF PASS, 29 checks
tso_top_eco            TE9         SIGNOFF PASS, 30 checks
=====================  ==========  ===========================

All 26 steps of ``build/signoff/summary.txt`` passed, each project check with its bad input. The command ended at 17:45, after 1 h 56 min. Excerpts of the four runs are in ``runs/signoff/`` and the step results in ``runs/signoff/record_summary.txt``.

Figures of the record run, per mode and corner (slack in ps; flat timing is the top with four copies of its revision's slice):

=============================  ==========================  ==========================  ==========================  ==========================
Figure                         tso_slice (S14)             tso_top (T20)               tso_slice_eco (SE7)         tso_top_eco (TE9)
=============================  ==========================  ==========================  ==========================  ==========================
period                         941.176                     941.176                     909.091                     909.091
setup func SS / TT / FF        +59.0 / +163.0 / +213.9     +71.9 / +183.5 / +237.0     +26.9 / +149.0 / +199.4     +39.8 / +167.5 / +220.9
setup shift, capture SS        +4139.7                     +4583.6                     +4141.0                     +4583.6
hold func SS / TT / FF         +27.8 / +15.4 / +4.3        +16.0 / +14.1 / +6.6        +23.9 / +15.4 / +4.3        +12.4 / +16.0 / +9.4
hold shift, capture SS/TT/FF   +27.8 / +15.4 / +4.3        +16.8 / +13.5 / +6.6        +23.9 / +15.4 / +4.3        +13.2 / +15.5 / +9.4
flat setup SS, hold FF         not applicable              +58.8, +4.3                 not applicable              +26.7, +4.3
clock slew TT                  33.4                        34.9                        33.4                        34.9
power (mW)                     94.1                        419.6 in all                96.5                        430.6 in all
static IR drop, worse rail     0.84%                       0.49%                       0.87%                       0.51%
bench a slice                  272.0 Gb/s, 7 cycles        272.0 Gb/s, 7 cycles        281.6 Gb/s, 7 cycles        281.6 Gb/s, 7 cycles
instances changed, SLVT        none, 0%                    none, 0%                    36 (0.09%), 0.1%            93 (0.16%), 0%
router, DRC violations         0, 0                        0, 0                        0, 0                        0, 0
=============================  ==========================  ==========================  ==========================  ==========================

The slice's layouts are those of S13 and SE6, figure for figure, since the slice's netlist did not change. The top's final DEF equals that of the same commit's layout in the working build. The top's clock tree came out about 80 ps earlier than in T19 at the slices' pins and about 95 ps earlier at the top's registers, and the worst setup path of T20, from ``g_port[0].u_admission.checked[3]`` to ``g_engine[1].u_input.main_beat[151]``, has +71.9 ps (+12.8 ps in T19). Its worst hold path at FF runs from ``g_port[3].u_admission.return_pipe[2][14]`` to the scan input of ``u_send_table.send_id[6]`` (+6.6 ps). The boundary comparison of T20's 40 worst paths into and out of the slices gave flat minus hierarchical -15.2 ps on average, -37.7 ps at the least and +3.1 ps at the most. Placed standard cells: 33,496 in the slice and 44,968 in the top (178,952 in the whole design) besides 4,817 and 13,024 taps. Clock network power was not taken from this run.

Not run
-------

- A CI run (``.ci/run``) beside the release run, which would have shared its memory; CI runs on each landing.
- The boundary comparison on the ECO revision: ``make flat-boundary`` compares the base revision only.


Record run of the two-pass stripe test
--------------------------------------

Commit 69ac3f4 changes the bench alone: ``range_many`` in ``send_reuse`` gives two full buffers after the drops of its kept segments, for slice mutant 25 (run record Surviving mutants, section Slice survivor 25). A clean clone of 69ac3f4 in a new, empty build folder ran ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from 20:51 to 22:35 (1 h 44 min). The layouts and ECO rounds were rebuilt by 20:59. The final DEFs of both base levels equal, byte for byte, those of the working build from which T20 was recorded, and the run wrote ``runs/signoff.csv`` unchanged, so the layouts are S14, T20, SE7 and TE9 again.

=====================  ==========  ===========================
Configuration          Layout      Verdict
=====================  ==========  ===========================
tso_slice              S14         SIGNOFF PASS, 28 checks
tso_slice_eco          SE7         SIGNOFF PASS, 29 checks
tso_top                T20         SIGNOFF PASS, 29 checks
tso_top_eco            TE9         SIGNOFF PASS, 30 checks
=====================  ==========  ===========================

All 26 steps of ``build/signoff/summary.txt`` passed. The excerpts of the two top runs are the same as the first record's, line for line. Those of the two slice runs differ only in the mutation check, which now catches 29 of 30 mutants of the full draw (96.7%, 93.3% before) and 19 of 20 of the control draw (95%), with survivors 7 and 94. Coverage stays at 100% of lines and 99.35% of branches in the slice (308 of 310), and 100% and 99.46% in the top (555 of 558).
