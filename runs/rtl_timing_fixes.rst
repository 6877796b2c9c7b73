RTL fixes from the placed paths
===============================

Runs S4 and T3 left three causes in the RTL. The egress credit was ``mac_tvalid && mac_tready``, so the slice's ``mac_tready`` pin ran through the read issue into the tracker match and the stripe links. One register set in the top's state bridge drove the configuration ports of all four slices, and one flip-flop drove all four slices' ``rst_n``, each through five buffer stages across the top. The send table's test for "the next send is the tail" was 19 logic stages deep.

The credit is now a register, which makes the credit loop 7 cycles against 8 credits, so one beat every cycle still flows. ``mac_tready`` now reaches only the 43 endpoints of the egress output stage, and its path inside the slice fell from 474 to 340 ps. Each slice has its own configuration and reset registers in the top, and the tail test is computed a cycle ahead into a flag for each port (14 stages). The workload also showed one lost beat on port 1, where a segment started in the bank of the previous segment's last beat while a held beat waited for that bank, and the read engine refused to read one bank twice in a row. It now allows one repeat and refuses the third, which still writes the held beat within three cycles.

Both levels were then rebuilt by ``make slice-place top-place`` from commit fa3a049.

==========================  ==============  ==============
Figure                      before          after
==========================  ==============  ==============
slice placed WNS, 941 ps    -55.8 ps        +21.6 ps
slice placed TNS            -18.3 ns        0
top placed WNS, 941 ps      -24.0 ps        +40.9 ps
top placed TNS              -0.128 ns       0
slice synthesized cells     27,044          26,780
top synthesized cells       31,126          31,647
workload slice_gbps         271.93          272.00
==========================  ==============  ==============

The before figures come from a build of the previous commit through the same flow. The slice was also timed at 909 ps (-10.5 ps, not on the ``mac_tready`` paths) and the top at 909 ps with slice views characterized at 941 ps (+8.9 ps); those are estimates for the ECO revision. The per-slice copies did not land beside their slices, and the reset copy of u_slice0 sits about 187 um from its pin, which is the top's worst path at 909 ps. The third repeated bank read is never reached by the bench, so that rule rests on the argument above.
