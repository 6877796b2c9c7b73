Closure by violation class
==========================

The whole sign-off run of layout T12 left the top's clock slew at the typical corner open and its setup margin at +1.2 ps, and both levels had far more repair buffers than the plan. Each class below was taken back to its cause and mended in the flow or the constraints. Layouts S9 and T13 carry every fix. Both were built by one ``make signoff`` from a clean checkout of commit 78ceea0, at eight threads, and that run's sign-off figures are in the section Figures.

Clock slew at the typical corner
--------------------------------

T12 had 25 clock pins over the 60 ps limit at the typical corner, all on one leaf, ``clkbuf_leaf_286_clk`` (BUFx6f). The leaf drove 24 registers of the send table and the clock pin of the descriptor table ``u_table_high``, which the clock-tree stage hangs on the register leaf nearest to it:

::

    Net clknet_leaf_286_clk
     Pin capacitance: 33.608-36.599
     Wire capacitance: 8.244
     Load pins
     u_send_table.u_table_high.u_macro/clk input (fakeram7_2048x39) 25.000 (62, 437)

The table's pin takes 25 fF, as much as the registers together, and lies 44 um north of the buffer at (69, 393), so the leaf reached 80.4 ps. Each table now gets a buffer of its own, of the leaf buffer's type, on the leaf buffer's input net and placed at the table's clock pin, so that the table's clock arrives with the leaf's registers and the leaf keeps only its registers.

AXI4-Lite clock
---------------

axil_clk was created as clk divided by two, which describes a 50% clock. The gate passes one whole high phase of clk in every other cycle, so the clock is high for half a core period and low for one and a half. It is now created from edges 1, 2 and 5 of clk. The definition holds only while s_axil_aclken alternates: the RTL asserts it in every simulation (kept out of synthesis), and the testbench checks it at the port in every test, each seen to fire once with the enable held high for two cycles.

Repair buffers
--------------

The added cells of S8 and T12 were classified by the stage that first holds them and by the net they serve. The largest classes at the top were buffers added at global routing on nets into or over the slices (15,712 of the 19,420 added there, named ``load_slew``), hold buffers (10,188, of them 2,847 on scan paths) and buffers on the scan enable and test mode trees. The causes:

- Repair gave every net into or over a hardened block sharper edges against crosstalk (``Found 13071 net(s) into or over blocks that need sharper edges``, to an edge target of 71.5 ps), which no sign-off limit asks for. A chain of three such buffers on ``s_eng3_tuser[78]`` ran at 24 to 35 ps of slew with +106 ps of setup slack. The option is now off in the router's settings (``tools/layout_options.tcl``). The slice has no hardened block, so it is unchanged there.
- The flow left scan_en and test_mode free for hold repair, but timed their setup at one core cycle. No sign-off mode times their trees, because every mode holds them constant. They now carry a bound of 3,000 ps in the flow, half of the 6,000 ps that the 10 ns scan clock leaves after the tester's 40%, so that the top's and the slice's trees add up within it.
- Hold repair could use only BUFx2 and larger buffers, because the kit's delay cells fall under the bar on its weakest cells (``*xp*``). Up to eight buffers of about 11 ps stood on one path. The delay cells HB1 to HB4 are now freed for hold repair alone, with the input port buffers held meanwhile: a port buffer resized to a delay cell drove its wire to 324 ps of slew in a trial, over the 320 ps limit.
- The scan chains were ordered by position only, so neighbours behind different clock gates followed each other. In S8 the 7,157 links between flops of different clock nets took 3,302 hold buffers, and the 2,596 links within one clock net took one. The chains now keep the flops behind one clock gate together, at the place of the first of them.

Slew and capacitance targets were checked against the limits: the top's 320 ps equals the library's default limit, repair runs at no margin, and the slice's 100 ps on its outputs costs at most its 629 output buffers. Hold buffers on the engine inputs (4,000 to 6,500 at the top) follow from the ports' zero minimum delay against registers behind clock gates and stay. The 10 ps hold margin stays.

Placed standard cells by origin, from ``scripts/cell_breakdown.py`` on the final DEF and the synthesized netlist of each level (taps separate):

==============  ==========  ==========  ==========  ==========
Origin          S8          S9          T12         T13
==============  ==========  ==========  ==========  ==========
synthesis       26,137      25,738      31,932      31,461
clock tree      315         401         558         652
port buffers    485         488         2,884       2,563
hold            5,068       1,907       10,188      6,190
repair          6,935       6,192       24,702      8,071
total           38,940      34,726      70,264      48,937
taps            4,817       4,817       13,058      13,058
==============  ==========  ==========  ==========  ==========

The whole design therefore places 187,841 standard cells besides 32,326 taps, against the requirements' estimate of about 124,000. The top's synthesized netlist alone is 32,117 cells against the 16,000 that the plan gave for all its cells.

Double OCV on the slice's boundary
----------------------------------

The slice's timing views were written with the slice's own 5% derate on every cell and wire, and the top applies its 5% to every arc of a view as to its own cells, so a path through a slice pin carried about 10% on the slice's side. The views are now written with the standard cells and wires underated and the memories at 1.10/1.05 late and 0.90/0.95 early, which the top's 5% brings to the 5% and 10% of flat timing. ``make flat-boundary`` times the top's 20 worst paths into the slices and its 20 worst paths out of them flat, on both levels' sign-off netlists and parasitics, and compares each with the sign-off command's hierarchical figure. Port paths, such as m_mac0_tready into u_slice0, are judged by the top's own sign-off only, since flat timing leaves the ports out. On T13 (func mode, slow corner, sign-off outputs of the clean run):

::

    endpoint                                     startpoint              hier ps  flat ps flat-hier
    u_state_bridge.cfg_valid[3]$_SDFFE_PP0P_/D   u_slice0/cfg_ready          3.8      4.0       0.2
    u_state_bridge.read_data[35]$_DFFE_PP_/D     u_slice0/cfg_rdata[35]     15.9     18.7       2.8
    u_slice3/cfg_valid                           u_state_bridge.cfg_valid[3] 156.5    117.0     -39.5
    u_slice0/send_id[9]                          u_send_table.send_id[9]    184.1    157.7     -26.4
    paths 40, flat minus hierarchical: mean -15.8 ps, least -40.4 ps, most 2.8 ps

Out of the slices the two agree within 0.0 to 2.8 ps on all 20 paths, the thinnest among them. Into the slices flat timing reads 26 to 40 ps less slack than the views on all 20. A view's setup arc at an input is the data path inside the slice less its clock path, and the top derates that difference by 5% as one delay, while flat timing derates the data late and the clock inside the slice early. Views written with the slice's own derates inside, and given none by the top (a derate of 1.0 on the tso_slice cell in the top's constraints), should take each part with its own derate in both directions. They were neither built nor measured in this round. The paths into the slices keep 117 ps or more of setup slack flat, and flat hold is judged by ``make flat-timing`` in the same run.

Fast corner's libraries
-----------------------

The flow names one file a cell family for each corner. At the fast corner the name asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120 is a link, in the platform, to asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407, and that library's name is what the flow's logs print, so one file is read. The warnings STA-1122 on XOR2 and XNOR2 arcs come from that library. On T13's database (run of ``make signoff THREADS=8`` at the commit above) the flow's final hold at the fast corner is +10.1 ps and the sign-off command's is +9.4 ps, and at the slow corner +38.0 and +37.1 ps.

MAC ready budget
----------------

The top's MAC ports take 45% and the slice's mac pins took 50%, which left the top 47 ps for its port buffer, its wire across the edge strip and the skew between the levels, and 45 ps at 909.091 ps. The slice now times its mac pins with 55% outside, so the top keeps a tenth (94 ps, and 91 ps in the ECO revision). The slice closed to it by placement and sizing, with no change to its RTL. Its worst path is still mac_tready to ``u_stamp_pipe.u_egress.count``.

Register guides at the top
--------------------------

The crossbar, the send table and the state bridge keep a register for each slice on most paths into it, and these were placed anywhere in the top's west region. A new stage after pin placement finds by query the registers whose output reaches only one slice's pins (with the inverter behind each scan flop's inverted output), and those that only one slice feeds, 1,006 and 33 for each slice, and holds them to a strip 15 um wide along that slice's west edge. The 65 registers fed through a select by all four slices (the state bridge's read data and state) go to a 15 x 40 um strip west of those, centred on the stack. Without it the read data registers lay 207 um from u_slice0's pins, and the path from u_slice0 ``cfg_rdata[44]`` to ``u_state_bridge.read_data[44]`` was the worst in the flow's final timing at -0.3 ps.

Trial builds on the same slice views, at eight threads (setup slack in ps from the flow's own timing, at global route after its repair, after detailed routing and after the ECO stage; the slack of the top's slice input pins is on placement estimates at the global-route database):

======================================  ==========  ==========  ==========  ==================
Top                                     Global      Detailed    Final       Slice input pins,
                                        route       route                   worst and mean
======================================  ==========  ==========  ==========  ==================
no guides                               +24.2       +6.0        +6.0        +50.3, +394.3
slice guides only                       +0.4        -33.9       -0.3        not measured
slice guides and the gathering strip    +15.5       +11.8       +11.8       not measured
every guide                             +14.6       +10.9       +10.9       +69.0, +530.1
======================================  ==========  ==========  ==========  ==================

Global routing read the unguided layout best, and detailed routing then reversed the order, so the guides were judged on the routed figures. With the buffer changes above, T13 closed the flow at +7.4 ps. A first trial without the scan port bound lost 24.7 ps at global route on the scan enable tree into the guided crossbar registers, and a trial of a scan port multicycle with its hold check counted in the launching clock's cycles read -3.76 ns of hold on axil_clk's registers, which the bound replaces.

Shared stage scripts
--------------------

The scripts that both levels run (setup, scan swap, placement, global and detailed routing, finish, the ECO stage, the GDS merge and the netlist writer) are now in ``flow/common``. ``flow/tso_slice`` and ``flow/tso_top`` keep each level's own stages, and each level's settings stay in its make file.

Figures
-------

The sign-off command's figures of the clean ``make signoff`` run of commit 78ceea0 (``--record``; excerpts in ``runs/signoff/``), and of its slack and electrical groups alone on T14 at commit 762a0af. Slack in ps, setup at SS and every corner's hold.

==================================  ======================  ======================  ======================
Figure                              S9                      T13                     T14
==================================  ======================  ======================  ======================
verdict                             SIGNOFF PASS            stopped after 22 of 29  slack and electrical
                                                            checks; electrical      groups passed
                                                            failed
setup func SS / TT / FF             +43.7 / +150.1 / +207.7 +3.8 / +144.5 / +208.6  +3.8 / +144.4 / +208.9
hold func SS / TT / FF              +37.4 / +21.0 / +12.8   +32.5 / +24.3 / +11.4   +30.8 / +24.3 / +11.4
setup shift and capture SS          +4,120                  +4,559                  +4,560
hold shift and capture FF           +12.8                   +11.4                   +11.4
max slew (limit 320)                passed                  327.9 on 2 pins         264.9
clock slew at TT (limit 60)         28.9                    not ended               not run
global-route overflow               none                    none                    none
router and DRC violations           0 and 0                 0 and 0                 0, DRC not run
utilization                         52.6%                   68%                     68%
outline (um)                        432.97 x 89.91          574.24 x 441.72         574.24 x 441.72
power, sustained workload           94.8 mW                 not reported            not run
static IR drop                      0.90% VDD, 0.91% VSS    0.50% VDD, 0.42% VSS    not run
placed standard cells and taps      34,726 and 4,817        48,937 and 13,058       49,046 and 13,058
flat timing, setup and hold         not run                 +4.0 and +11.4          not run
==================================  ======================  ======================  ======================

The whole top run was stopped by the machine's memory limit while other jobs ran beside it, so its clocks, sdc, constrained, exceptions, routing, levels and goals checks did not end, and it wrote no report. Every own check of the clean run passed: both layout checks, the bad layout, both scan shift simulations and their bad cases, the four-state simulation and its bad case, flat timing and its bad inputs, and both hand-off targets.
