Top supply grid and slice views
===============================

The whole sign-off run of layout T10 failed the top's static IR drop, and the first run on the mended grid (T11) then showed, in flat timing, that the slice's timing views were too fast. Layout T12 carries both fixes.

IR drop at the slices
---------------------

T10 dropped 2.64% on VDD and 3.17% on VSS against the top's 1% share, worst at u_slice0:

::

    FAIL  ir           0 of 2 items passed, 3784 s
            fail drop/VDD: 2.635 % (at most 1), 18.4 mV at u_slice0 (351.27, 71.289)
            fail drop/VSS: 3.1719 % (at most 1), 22.2 mV at u_slice0 (351.27, 70.905)

The analysis loads a slice's 95 mW evenly onto its 17 M6 supply pins of each net, each at one point on the slice's vertical centre line (x 351.27 um), so each point takes about 8 mA. The nearest M7 strap crossed the M6 pin 1.95 um to the west, and 6.4 mA ran through that length of 0.288 um M6, which gave most of the 18.4 mV. In the slice, the current is spread over all the crossings of its M6 pins with the top's M7 straps, so the drop at the real slice is far smaller. The grid now has one more M7 pair, VSS and VDD, that straddles the slices' centre line, so each of those points sits 0.05 um from a strap with its via array.

Own cells of the top also failed. A clock buffer (``clkbuf_leaf_242_clk``, 47 uW) at the east end of a row beside ``u_table_low`` dropped 1.37%. Rows there are cut by the table and its halo, and the first M5 strap that reached the rails stood 4.7 um into the row, so the rail end was fed from one side along M1 and M2 only. Every row end beside a table, the keep-out and the strip east of the slices that lies more than 3 um from the nearest M5 strap of a net now gets a strap of that net just inside it (nine straps in all). The slices' west edge, 2.7 um from its straps, is left as it is, because the wires into the slices' pins crowd there.

A first try halved the M5 pitch everywhere instead. The router then left 913 violations after its rounds, 252 of them in the channel beside the slices' west edge and 381 under the two tables, so that version was dropped before sign-off.

Slice views
-----------

Flat timing of T11 with the sign-off parasitics of both levels missed setup by 13.7 ps at the slow corner, from ``u_slice0/u_stamp_pipe.u_access.cfg_ready`` to ``u_state_bridge.state[0]``. The top's own sign-off timed the same path on the slice's view at +9.2 ps. The views were written on the router's own extraction of the slice, while the sign-off command extracts with OpenROAD and the platform's cut resistances (a SPEF of 80.6 MB against 96.2 MB for the same layout). On the sign-off SPEF the slow view's clk to cfg_ready arc grows from 647.5 to 668.7 ps at its smallest slew and load, which is the difference seen flat.

The slice's views are now written on a SPEF that OpenROAD extracts from the slice's final DEF with those cut resistances (``flow/tso_top/extract.tcl``). Below its header it equals the sign-off command's SPEF of the slice byte for byte. The slice's own layout and its sign-off run S8 are unchanged. The top's repair now sees the slower arcs. T12, built at commit eaee616, closed its ECO stage at +1.0 ps of setup in the flow's own timing, its sign-off slack is +1.2 ps at func SS (into u_slice0's ``mac_tready``), and flat timing meets setup by 2.1 ps and hold by 10.6 ps, worst from u_slice0's ``cfg_rdata[8]`` to the state bridge.

Figures
-------

Flow figures are the flow's own timing after the ECO stage (slow corner for setup, the worse corner for hold). The other figures are the sign-off command's, or flat timing on its parasitics.

=====================================  ====================  ====================  ====================
Figure                                 T10                   T11                   T12
=====================================  ====================  ====================  ====================
static IR drop, VDD / VSS              2.64% / 3.17%         0.41% / 0.41%         0.47% / 0.46%
setup after the ECO stage (flow)       +4.7 ps               +6.5 ps               +1.0 ps
hold after the ECO stage (flow)        +10.4 ps              not kept              +11.3 ps
setup before the ECO stage (flow)      +13.1 ps              +2.4 ps               -15.6 ps
flat timing setup, func SS             +3.3 ps               -13.7 ps              +2.1 ps
router violations                      0                     0                     0
own standard cells and taps            68,368 and 13,058     68,167 and 13,058     70,264 and 13,058
=====================================  ====================  ====================  ====================

The sign-off run of T11 was stopped after its IR drop check, which passed on both nets and then failed only because the pending row ``tso_top:ir`` had nothing left to excuse. Its DRC, LVS, slack (54 of 54 items), power and every earlier check had passed. Its clock, constraint-audit and routing checks had not finished.

The slice's sign-off SPEF for the slow corner in the local results of S8 was overwritten once by a make call that wrote through a link, and was restored from the run's fast-corner SPEF. A new extraction of the same layout by the sign-off command matched that file below its header, since the run writes one extraction for every corner. The flat figure of T11 above was taken before that happened.

The whole sign-off run of T12 ended SIGNOFF FAIL. Its IR check read the pending row ``tso_top:ir`` at the start of the run and failed on it, although both nets passed. The row was removed, and a run of the IR check alone on the same layout passed with 0.47% on VDD and 0.46% on VSS. The other failure is real: 25 of the top's 9,412 clock pins exceed the 60 ps slew limit at the typical corner, worst 80.4 ps at ``u_send_table.set_send[7]``, in every mode. The slow and fast corners pass. It is listed in ``signoff/pending`` and was not repaired before this record. All other checks passed, among them slack in every mode and corner (setup +1.2 ps, hold +10.0 ps), DRC, LVS, routing, the clock tree and port skews, and the constraint audits.
