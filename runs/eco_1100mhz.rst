ECO revision at 1.1 GHz
=======================

The ECO revision was first built at 909.091 ps on copies of the routed databases of S8 (``9_eco.odb``) and T12 (``10_eco.odb``), the slice first and the top on the views of the slice's round. The slice took one round (SE1) and the top two (TE1, TE2). Every round consists of SLVT swaps on the failing paths and a few hold buffers, with no sizing and no setup buffers. The same scripts then ran unchanged on the base layouts S9 (commit 78ceea0) and T14 (commit 762a0af), the rounds SE2, TE3 and TE4. Their figures are in the last section.

Paths across the slice pins
---------------------------

At 909.091 ps the slice of S8 still met setup in the flow's own timing, by 17.1 ps, while the top of T12 on the base views missed by 31.1 ps into the state bridge and by 14.4 ps into u_slice0's ``mac_tready``:

::

    u_state_bridge.read_data[8]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1349.68 1380.79  -31.11 (VIOLATED)
    u_slice1/mac_tready (tso_slice)      1072.67 1087.29  -14.63 (VIOLATED)
    u_slice0/mac_tready (tso_slice)      1072.47 1086.86  -14.39 (VIOLATED)

The slow view gave 811 ps from the slice's clock pin to ``cfg_rdata[8]``. Inside the slice the same path had 164 ps of slack at its quarter of the period, so no repair had ever looked at it, and it ran from an RVT flop through RVT buffers and an inverter that drove 14 fF at a slew of 132 ps. The top's side of these paths (its wire, the state bridge's select and setup) takes about 45% of the period, not the quarter that the slice's budgets leave it.

The slice's round therefore asks the state-access outputs for 45% of the period, the MAC outputs for 60% and ``mac_tready`` for 55% (``eco/tso_slice_ports.sdc``), for its repair only. That put 62 endpoints at up to -77.3 ps, and one pass of 262 SLVT swaps left them at +10.2 ps. Two hold buffers followed on scan inputs. The views of the round give 647 ps to ``cfg_rdata[8]``, and the top then started at -14.0 ps (TNS -64.5 ps). One pass of 139 SLVT swaps took it to +10.0 ps before routing, and two hold buffers followed.

Extraction at the top
---------------------

Sign-off timing of TE1 met setup by only 2.5 ps at func SS, from ``s_eng3_tuser[84]`` into ``g_engine[3].u_input.main_beat[373]``, where the round's own timing had 12.0 ps. The round times on the router's own extraction, which is faster than the sign-off command's, as the slice's views had shown (``top_supply_grid``). The second round of the top therefore times on a SPEF that OpenROAD extracts from the first round's DEF with the platform's cut resistances (``flow/tso_top/extract.tcl``), as sign-off does. It started at +1.5 ps, and 39 more SLVT swaps took it to +10.7 ps before routing, with three hold buffers.

A first version of the rounds also swapped the cell at each path's end. In the slice that took ``clockgate$_11``, whose enable ends the ``mac_tready`` path, to ICGx5_ASAP7_75t_SL, and sign-off's frozen check failed its clock tree. The swaps now leave out the end of each path.

Swaps outside the routing session
---------------------------------

In an incremental routing session every net of a swapped cell loses its wires: a first try rerouted 422 nets for 265 swaps. The swaps now run before the session opens, and the round then routes only the nets of the hold buffers (four or five nets a round). The base database also bars every SLVT cell, so the round sets the bar again from the flow's own list once it has read the SLVT LEF.

Figures
-------

Flow figures are the round's own timing after routing, on the router's extraction, in functional mode. Sign-off figures are from partial runs (lock, design, timing and frozen groups), worst over the modes. The T12 column is on the base views of S8, and the top's rounds on the views of SE1.

====================================  ===============  ===============  ===============  ===============  ===============
Figure                                S8 at 909 ps     SE1              T12 at 909 ps    TE1              TE2
====================================  ===============  ===============  ===============  ===============  ===============
setup, flow, slow corner              +17.1 ps         +17.1 ps         -31.1 ps         +9.4 ps          +10.0 ps
hold, flow, fast corner               +12.5 ps         +10.8 ps         +11.3 ps         +10.8 ps         +10.8 ps
setup, sign-off, SS / TT / FF (ps)    not run          +24.4 / +168.4   not run          +2.5 / +150.8    +11.9 / +150.8
                                                       / +220.4                          / +217.3         / +217.3
hold, sign-off, SS / TT / FF (ps)     not run          +28.8 / +18.3    not run          +28.4 / +21.7    +28.4 / +21.7
                                                       / +9.6                            / +10.0          / +10.0
SLVT swaps in the round               none             262              none             139              39
hold buffers in the round             none             2                none             2                3
instances changed against the base    none             264 (0.60%)      none             141 (0.17%)      181 (0.22%)
SLVT share of standard cells          0%               0.7%             0%               0.2%             0.3%
router violations                     0                0                0                0                0
====================================  ===============  ===============  ===============  ===============  ===============

No round sized, moved or buffered a cell for setup. The top's change count holds over both rounds: 176 swaps and 5 hold buffers in 83,328 base instances (two of the first round's hold buffers were swapped in the second).

Flat timing of SE1 with TE2, on the flow's own extraction of each level (``make flat-timing`` with the round databases, mode func), met setup by 12.9 ps at the slow corner and hold by 10.8 ps at the fast corner. Its worst setup path lies in the top, from ``u_regfile.control[0]`` into ``g_engine[1]``'s input register, and no path into the state bridge is among its 20 worst (the 20th has 21.1 ps). The worst setup path of TE2's sign-off runs from ``m_mac1_tready`` into u_slice1 (+11.9 ps), and ``cfg_rdata[8]`` of u_slice0 reaches the state bridge with 135.6 ps to spare in the round's own timing.

Not run
-------

Neither level has had a whole sign-off run. The partial runs passed every check that they ran (lock, design, frozen, parasitics, electrical, slack, corners), and the slice's run of SE1 also passed sdc, exceptions, constrained and clocks on the layout of its first version. That version had three more swaps, among them the clock gate, and the same constraints. On the final SE1 those four checks stopped when the disk filled, and TE2's were still running when this record was written. The bench of the slice's configuration ran at 909.091 ps and gave ``bench_slice_gbps`` 281.6, which meets the goal of 281.6 with no margin, and a latency of 7 cycles. Not run: DRC, LVS, equivalence, gate simulation, power and IR drop, the top's bench and its levels check, the scan shift simulations of the revision's netlists and the other own checks of ``make signoff`` on the revision.

On the base layouts S9 and T14
------------------------------

``make eco THREADS=8`` ran on the databases of S9 and of T13 at commit b471193, and its top rounds again on T14 at commit 762a0af, which differs from T13 only in the base's ECO stage. The top's rounds gave the same swaps and slack on both. S9 and T13 had been built in that build folder from the same content as the clean ``make signoff`` run of commit 78ceea0 (their final DEFs are equal). The slice's round took 3 minutes and the top's two 5. The slice round (SE2) started at -67.5 ps with the port shares of ``eco/tso_slice_ports.sdc``, and three swap passes (268, 5 and 0 cells) took it to +11.1 ps; three hold buffers followed. The top's first round (TE3), on the views of SE2, started at -23.9 ps and swapped 109 cells and resized 6, to +3.7 ps. The second (TE4), on the sign-off style extraction, started at +4.7 ps, swapped 10 more cells, resized 2 and added 2 hold buffers, and ended at +7.0 ps. The worst path of TE4 in its own timing runs from u_slice1's clock pin to ``m_mac1_tdata[245]`` (+8.7 ps in the round's report).

====================================  ===============  ===============  ===============
Figure                                SE2              TE3              TE4
====================================  ===============  ===============  ===============
setup at start of the round, flow     -67.5 ps         -23.9 ps         +4.7 ps
setup after the round, flow           +11.1 ps         +3.7 ps          +7.0 ps
setup, sign-off, SS / TT / FF (ps)    +19.2 / +135.8   not run          +13.4 / +128.4
                                      / +193.2                          / +191.9
hold, sign-off, SS / TT / FF (ps)     +33.5 / +20.2    not run          +26.5 / +16.7
                                      / +12.8                           / +10.7
SLVT swaps, resizes, added cells      273, 0, 3        109, 6, 0        10, 2, 2
instances changed against the base    276 of 39,555    not counted      127 of 62,110
                                      (0.70%)                           (0.20%), both
                                                                        rounds
SLVT share of standard cells          0.8%             not counted      0.3%
====================================  ===============  ===============  ===============

The sign-off figures come from partial runs of ``signoff/tso_slice_eco.toml`` and ``signoff/tso_top_eco.toml`` with the checks lock, design, frozen, slack and electrical, worst over the three modes. Frozen passed at both levels (ports, logic, clock tree, pins, pin order and outline against the base's DEF). The worst setup path of TE4 in sign-off is s_axil_aclken into the AXI4-Lite clock gate's enable, and its worst hold path is at the fast corner, from ``g_engine[0].u_input.beat_valid`` to a scan input in the crossbar's admission. Neither level has had a whole sign-off run of the revision, and the DRC, LVS, power, IR drop, the audits, the bench at the revision's period and the own checks of ``make signoff`` have not run on SE2 and TE4.

On the decap-filled layouts S10 and T16
---------------------------------------

With decap fill (``flow/common/fill.tcl``) the base layouts became S10 and T16, and ``make eco`` ran on them at commit 26c535c and again, from an empty build folder, at commit ba6b222, with the same swaps and slack. The slice round (SE3) started at -68.9 ps with the port shares of ``eco/tso_slice_ports.sdc`` (+13.1 ps at the slice's own budgets), and three swap passes (268, 5 and 0 cells) took it to +10.3 ps; three hold buffers followed. The top's first round (TE5, round 1), on the views of SE3, started at -12.8 ps and one swap pass of 264 cells took it to +20.1 ps; the second round, on the sign-off style extraction, started at +17.4 ps and changed nothing. Neither level resized, moved or buffered a cell for setup.

====================================  =========================  =========================
Figure                                SE3                        TE5
====================================  =========================  =========================
setup at start, flow                  -68.9 ps                   -12.8 ps (round 1),
                                                                 +17.4 ps (round 2)
setup after the rounds, flow          +10.3 ps                   +17.4 ps
setup, sign-off, func SS / TT / FF    +19.1 / +136.3 / +193.7    +22.2 / +172.8 / +229.1
hold, sign-off, SS / TT / FF          +33.5 / +20.2 / +12.8      +31.8 / +21.2 / +10.0
SLVT swaps, resizes, added cells      273, 0, 3                  264, 0, 0
instances changed against the base    276 of 39,550 (0.70%)      264 of 64,819 (0.41%)
SLVT share of standard cells          0.8%                       0.5%
flat timing, func SS / FF             not run alone              setup +17.4 ps, hold
                                                                 +10.0 ps, with four SE3
====================================  =========================  =========================

Sign-off figures are from the whole runs of ``signoff/tso_slice_eco.toml`` (SIGNOFF PASS, 30 checks, 23 minutes) and ``signoff/tso_top_eco.toml`` (``--record``, SIGNOFF PASS, 30 checks, 56 minutes) at commit ba6b222, in a build folder made from scratch; the slice's run gave SE3's figures of the earlier run to the last digit. The worst setup path of TE5 in sign-off is ``u_send_table.staged[0]`` to ``u_send_table.command_address[6]`` (func SS), and its worst hold path is ``u_crossbar.g_port[0].g_detour.detour_payload[23]`` into the scan input of ``detour_payload[9]`` (FF). Flat timing of TE5 with four copies of SE3 (``make flat-timing-eco``, the sign-off run's parasitics of each level) met setup by 17.4 ps at func SS and hold by 10.0 ps at func FF, the shift and capture modes included. The scan shift simulations of the revision's netlists passed (28 chains in the slice, longest 351; 138 in the top, longest 362).
