Slice placement: port budgets
=============================

Runs S1 and S2 placed the first complete slice at 941.176 ps. S1 gave every slice port 50% of the period. Its worst paths came from ``mac_tready`` and ``rst_n``, whose external delay left too little for the fan-out inside the slice, and the register-to-register WNS was -9.3 ps.

Every slice pin except the ``mac_`` ones is driven or captured by a register of tso_top beside the slice, so the top's part of such a path is one clock-to-output or setup, the wire, and the skew between the two clock trees. S2 therefore gave those ports 25% of the period and the slice 75%. The ``mac_`` pins run on to the top's own MAC ports, whose locked budget is 45%, so the slice keeps 50% there.

=====  =========  =========  ================  ============
Run    WNS (ps)   TNS (ns)   reg-to-reg (ps)   Utilization
=====  =========  =========  ================  ============
S1     -134.0     -43.5      -9.3              52.2%
S2     -118.0     -27.3      -35.1             51.9%
=====  =========  =========  ================  ============

The worst path of S2 was still ``mac_tready``, now with the full 50% budget: the egress credit was a combinational function of the pin and ran into the read engine. The register-to-register figure moved with the placement draw and was not read further, since the RTL changed next.
