First routed pass
=================

Both levels were carried from placement to GDS for the first time: the clock tree, global and detailed routing, fill, a timing repair stage on the routed database (``eco.tcl``), and the GDS merge. The slice's LEF and Liberty views for the top now come from its routed database and its extracted wires, one session a corner. Each level's whole flow takes between two and four minutes at eight threads, so every run below rebuilt the level from synthesis.

Top resets
----------

The first routed top (T5) missed setup by 53.3 ps on ``rst_n`` into the first stage of the core reset synchronizer, and by 11.5 ps on ``s_axil_aresetn``:

.. code-block:: text

                         376.5  900.3 ^ input external delay
   1   11.0   29.6   25.7  926.1 ^ input6/Y (BUFx6f_ASAP7_75t_L)
                         941.2  941.2   max_delay
                                -53.3   slack (VIOLATED)

The input delay counted from the register nearest the mean clock arrival, so it carried the tree's 524 ps of latency, while the bound of one period ignores clock latency. The wire was left 41 ps. In functional mode the reset inputs now count their delay from the clock edge. The test modes keep the earlier form, where the 10 ns scan period leaves room.

Slice outputs at the top
------------------------

The next top (T6) missed by 17.2 ps from ``u_slice0/cfg_rdata[6]``, whose pin drove 57.9 fF at a slew of 752 ps. The slice's views state no slew limit on their outputs, so repair at the top never buffered those wires. The top now sets the kit cells' 320 ps limit on the whole level, and T7 closed at -5.2 ps before its repair stage and +9.4 ps after it.

A later sign-off timing run of the top still found ``cfg_rdata`` pins of every slice over 320 ps (up to 705 ps). The slice view lumps the 51 fF of wire behind such an output at its driver, which sits at the state macros at the slice's east end, so the view gives 567 ps of slew into no load, where the slice's own sign-off timing reads 277 ps at the pin. The slice's outputs now carry a 100 ps slew limit, so that repair puts the last driver of each output next to its pin.

Assertions from random starts
-----------------------------

The slice's first sign-off run failed every gate-level simulation at time 0 on the top's clock-enable property, and then on the immediate assertions in six units. The simulations start from random and all-ones states, in which the assertions fired before any reset had acted. Each unit now arms its checks at its first reset, and the property is also disabled while ``rst_n`` is low. The same run found ``in_keep[0]`` unread in the slice, which is correct because the slice keeps only the index of the last valid byte, and the top's reserved post bits 95:80. Both are now listed as allowed unread inputs with their reasons.

Top sign-off findings
---------------------

The first whole sign-off run of the top (on T9) passed slack in every mode and corner, DRC, LVS, power and the bench checks, and failed three items. The slices' scan inputs come straight from the top's ports and are false paths in functional mode, so the crossing check took them as 112 asynchronous inputs into the slices. The reset inputs were unlisted crossings in capture mode. Both now have crossing entries with their reasons. Repair had also taken out the input buffer of ``s_axil_aresetn``, which left the port meeting the synchronizer directly. Every port now keeps a buffer of its own, and runs S8 and T10 were built with that setting. The run was stopped before its constraint audits had finished, because they took more than 20 minutes a mode at the top.

With the port buffers kept, repair put two CKINVDC inverters on the scan output of one slice chain, which the layout check and the scan trace did not pass through. Both now do.

Flat timing of T9 with all four slices' netlists and parasitics first failed by 45.9 ps of setup and 30.2 ps of hold, all on port paths. The top's port delays count from the mean clock arrival at the registers, and flat, that mean takes in the slices' registers too, so the reference moves. The top's own sign-off judges the port paths, so the flat run judges only paths between registers and macros. On those, T9 met setup by 15.8 ps and hold by 12.4 ps.

Flat timing of T10, with the final netlists and sign-off parasitics of both levels, meets setup by 3.3 ps and hold by 12.3 ps (func, SS and FF). Its worst path runs from ``u_slice0/u_stamp_pipe.u_access.cfg_rdata[43]`` to the top's state bridge, across the wire from u_slice0 around the keep-out, which is the thinnest margin of the design.

Figures
-------

Flow figures are the flow's own timing on its extracted wires (slow corner for setup, worst of both corners for hold). Sign-off figures are from ``signoff run`` on the same layouts.

====================================  ==============  ==============  ==============
Figure                                T5              T7              T8
====================================  ==============  ==============  ==============
top setup after routing               -53.3 ps        -5.2 ps         +4.9 ps
top setup after the repair stage      not run         +9.4 ps         +4.9 ps
top hold after the repair stage       not run         +10.1 ps        +7.4 ps
router violations                     0               0               0
====================================  ==============  ==============  ==============

==========================================  ======================
Slice figure, run S6 (commit 1763015)       Value
==========================================  ======================
setup after placement, ideal clocks          +21.6 ps
setup after global route and repair         +45.6 ps
setup after detailed route (flow)           +55.6 ps
hold after the repair stage (flow)          +13.2 ps fast, +37.7 ps slow
router violations                           0
utilization, routed                         53.3%
standard cells, routed                      37,295 and 4,817 taps
sign-off setup and hold, func SS / worst    +62.8 ps, +13.0 ps
sign-off power, workload                    94.9 mW
==========================================  ======================

Global routing reported no overflow at either level, and detailed routing ended with no violation in every run.

Still open
----------

The first whole run on T10 was killed by the kernel for lack of memory after 30 minutes, while the slice's run went beside it (the sign-off process of the top alone held 15 GB). It was started again alone with six cores. That run failed the top's static drop, 2.64% on VDD and 3.17% on VSS against the 1% share, worst at each slice's centre line, where the analysis places the slice's current. Its clock, constraint-audit and routing checks had not ended when the run was stopped. The grid fix and the next runs are in :doc:`top_supply_grid`.


The bench now reaches every line and branch of the slice, and every line and all but one branch of the top. The one left is the wait in the state bridge's offer state while a slice's ``cfg_ready`` is low, which the bridge never meets because it makes one access at a time and the slice raises ``cfg_ready`` again before its read data returns. Mutants that survived these runs are taken up in :doc:`mutant_survivors`. A first look at them here, by reasoning only, took slice 22 for harmless and slice 103 for unreachable. Both corrupt MAC data, and the bench now catches them.


The top's own cells grew from 31,647 after synthesis to 66,921 after routing, most of them buffers on the wires across the 134 um region west of the slices. The ECO stage reroutes every net of a cell that it adds, resizes or moves, which was 1,722 to 3,505 nets a round, more than its few changes need.
