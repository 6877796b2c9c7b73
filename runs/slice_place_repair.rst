Slice placement: repair past unreachable ends
=============================================

S3 placed the second RTL revision. Its worst register path ran from the write holding register through the write select to ``wd_in`` of the last bank (-51.6 ps), and the input path from ``mac_tready`` was -131.7 ps. The repair spent its effort on the ``mac_tready`` ends, which no sizing could close, and left the register paths behind. S3b set ``set_opt_config -close_reachable 1`` so that repair goes on with the other ends, which halved the register-to-register miss at no area cost.

S4 placed the third revision. Its only paths beyond the target start at ``mac_tready``:

::

    Startpoint: mac_tready (input port clocked by core_clk)
    Endpoint: u_reorder.u_tracker.match[7]$_SDFF_PP0_
                      470.6  470.6 ^ input external delay
                             929.3   data arrival time
                             882.6   data required time

The path is 15 stages over 341 um, of which 288 ps are logic, 114 ps buffers and 115 ps wire. ``egress_credit`` is ``mac_tvalid && mac_tready`` and feeds the read issue, the tracker match and the stripe links. The fix is in the RTL: the credit is registered, and the pin reaches only the egress output stage.

=====  =========  =========  ================  ==================
Run    WNS (ps)   TNS (ns)   reg-to-reg (ps)   Utilization
=====  =========  =========  ================  ==================
S3     -131.7     -62.2      -51.6             51.9%
S3b    -131.1     -51.6      -25.8             51.9%
S4     -74.3      -20.5      -9.8              51.9%
=====  =========  =========  ================  ==================

A trial global route of S4 (not saved) had no edge over the full capacity and 228 edges over the 75% adjusted capacity, the tightest at the mouth of the first pair channel (107%), with WNS -75.5 ps. The slice at that point had 26,408 synthesized cells, 32,094 placed cells and 4,817 taps, 9,792 flip-flops and 793 clock gates, on a die of 431.9 x 89.9 um. The placed netlist was proved equal to the RTL with scan held off.
