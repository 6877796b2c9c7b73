Top placement: scan ports in the functional mode
================================================

T1 placed the first complete top with views of a placed slice. Its worst paths ran from a slice's ``scan_out`` to the top's ``scan_out`` (-601 ps) and from the top's ``scan_in`` to a slice's ``scan_in`` (-470 ps). The locked limits give the scan ports 40% of the period in the functional mode too, and a path from a port of the top to the first flip-flop of a slice chain crosses up to 440 um of the die.

In the functional mode ``scan_en`` is 0, so every scan flip-flop takes its data input and nothing that enters on ``scan_in`` is captured, and nothing outside reads ``scan_out``. T2 added ``set_false_path -setup`` from ``scan_in*`` and to ``scan_out*`` in the functional constraints, each with its reason. Hold stays checked, and the shift mode times the chains at the scan clock. The slice's placed netlist is proved equal to its RTL with ``scan_en`` held at 0, which shows that ``scan_in`` reaches no functional register there. The top's netlist has not been proved yet.

T3 is the first run by the make flow end to end (``make slice-place top-place``) with the views of S4.

=====  =========  =========  ===========  ============================
Run    WNS (ps)   TNS (ps)   Hold (ps)    Global-route overflow
=====  =========  =========  ===========  ============================
T1     -601       -32,500    -7.4         not run
T2     -50.5      -171       -7.8         94 edges
T3     -13.8      -55.0      -6.6         27 edges, free tracks beside
=====  =========  =========  ===========  ============================

The only failing paths of T3 are ``m_macN_tready`` into ``u_sliceN/mac_tready``: 31 ps in the top and 470 ps inside the slice against its 50% budget, the same cause as in S4. The worst hold is at the ``wd_in`` pins of the descriptor macros, which need about 60 ps and are left to hold repair after the clock tree. The top had 31,090 synthesized cells (9,183 flip-flops, 399 clock gates) and 43,252 placed cells without taps, of which 12,147 are buffers, on a die of 577.0 x 443.9 um.
