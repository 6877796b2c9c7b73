Runs
====

Every run that reached a saved stage and decided something is listed here, newest last. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps setup uncertainty. Up to S5 and T4 it is on ideal clocks before the clock tree, with wires estimated from placement, and hold is the worst at the fast corner before any hold repair. From S6 and T5 on, the runs are routed, and slack and hold are the sign-off command's where it ran (worst over modes and corners), else the flow's own on its extracted wires after the repair stage. Overflow counts global-route edges over capacity where global routing was tried. Area is the standard-cell area, macros excluded. Figures that rest on the macros' typical-only timing are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Record
   * - S1
     - tso_slice
     - first complete
     - detailed placement
     - -134.0
     - -43.5
     - -6.1
     - not run
     - not run
     - not recorded
     - 52.2%
     - :doc:`slice_place_budgets`
   * - S2
     - tso_slice
     - as S1
     - detailed placement
     - -118.0
     - -27.3
     - -5.8
     - not run
     - not run
     - not recorded
     - 51.9%
     - :doc:`slice_place_budgets`
   * - S3
     - tso_slice
     - second revision
     - detailed placement
     - -131.7
     - -62.2
     - -5.2
     - not run
     - not run
     - not recorded
     - 51.9%
     - :doc:`slice_place_repair`
   * - S3b
     - tso_slice
     - as S3
     - detailed placement
     - -131.1
     - -51.6
     - -5.2
     - not run
     - not run
     - not recorded
     - 51.9%
     - :doc:`slice_place_repair`
   * - S4
     - tso_slice
     - third revision
     - detailed placement, trial global route
     - -74.3
     - -20.5
     - -4.7
     - 228 edges over the 75% adjusted capacity, none over the full capacity
     - not run
     - 4,341 (synthesis)
     - 51.9%
     - :doc:`slice_place_repair`
   * - T1
     - tso_top
     - first complete, slice views of S2
     - detailed placement
     - -601
     - -32.5
     - -7.4
     - not run
     - not run
     - not recorded
     - not recorded
     - :doc:`top_place_scan_ports`
   * - T2
     - tso_top
     - as T1
     - detailed placement
     - -50.5
     - -0.171
     - -7.8
     - 94 edges
     - not run
     - not recorded
     - not recorded
     - :doc:`top_place_scan_ports`
   * - T3
     - tso_top
     - as T1, slice views of S4
     - detailed placement
     - -13.8
     - -0.055
     - -6.6
     - 27 edges, each with free tracks beside it
     - not run
     - 6,600
     - 67.3%
     - :doc:`top_place_scan_ports`
   * - S5
     - tso_slice
     - fa3a049
     - detailed placement
     - +21.6
     - 0
     - -2.4
     - not run
     - not run
     - 6,047 with taps
     - 51.9%
     - :doc:`rtl_timing_fixes`
   * - T4
     - tso_top
     - fa3a049, slice views of S5
     - detailed placement
     - +40.9
     - 0
     - -6.0
     - not run
     - not run
     - not recorded
     - not recorded
     - :doc:`rtl_timing_fixes`
   * - S6
     - tso_slice
     - 1763015
     - GDS; sign-off (not recorded)
     - +62.8
     - 0
     - +13.0
     - none
     - 0
     - 6,425
     - 53.3%
     - :doc:`first_routed_pass`
   * - T5
     - tso_top
     - 1763015 before the reset fix, slice views of S6
     - GDS
     - -53.3
     - -0.065
     - not run
     - none
     - 0
     - not recorded
     - 68%
     - :doc:`first_routed_pass`
   * - T7
     - tso_top
     - as T5, reset and slew fixes
     - GDS, repair stage
     - +9.4
     - 0
     - +10.1
     - none
     - 0
     - not recorded
     - 68%
     - :doc:`first_routed_pass`
   * - T8
     - tso_top
     - 1763015, slice views of S6
     - GDS, repair stage; sign-off timing only
     - +4.9
     - 0
     - +7.4
     - none
     - 0
     - 8,705
     - 68%
     - :doc:`first_routed_pass`
   * - S7
     - tso_slice
     - e0d11dc
     - GDS, whole sign-off: PASS
     - +63.0
     - 0
     - +11.7
     - none
     - 0
     - 6,538
     - 53.6%
     - :doc:`first_routed_pass`
   * - T9
     - tso_top
     - e0d11dc, slice views of S7
     - GDS; sign-off stopped before its audits, slack passed in every mode and corner
     - +18.1 (flow)
     - 0
     - +5.2 (flow)
     - none
     - 0
     - 8,810
     - 68%
     - :doc:`first_routed_pass`
   * - S8
     - tso_slice
     - dad1d41, every port buffer kept
     - GDS, whole sign-off: PASS
     - +40.9
     - 0
     - +12.3
     - none
     - 0
     - 6,552
     - 53.6%
     - :doc:`first_routed_pass`
   * - T10
     - tso_top
     - dad1d41, slice views of S8
     - GDS, sign-off (IR drop failed; stopped before its clock, audit and routing checks ended)
     - +6.2
     - 0
     - +8.3
     - none
     - 0
     - 8,782
     - 68%
     - :doc:`first_routed_pass`
   * - T11
     - tso_top
     - 4d447d0, slice views of S8
     - GDS, sign-off stopped after its IR drop check (0.41% on both nets, passed)
     - +6.5 (flow)
     - 0
     - not kept
     - none
     - 0
     - 8,753
     - 68%
     - :doc:`top_supply_grid`
   * - T12
     - tso_top
     - eaee616, slice views of S8 on the sign-off extraction
     - GDS, whole sign-off: FAIL on clock slew at TT (80.4 ps, 25 pins) and on a stale pending row of the IR check, whose drop passed (0.47%)
     - +1.2
     - 0
     - +10.0
     - none
     - 0
     - 8,866
     - 68.3%
     - :doc:`top_supply_grid`
   * - SE1
     - tso_slice
     - ECO revision at 909.091 ps, one round on S8
     - routed; sign-off timing and frozen groups passed
     - +24.4
     - 0
     - +9.6
     - none
     - not run
     - not recorded
     - not recorded
     - :doc:`eco_1100mhz`
   * - TE1, TE2
     - tso_top
     - ECO revision at 909.091 ps, two rounds on T12 with the views of SE1
     - routed; sign-off timing and frozen groups passed
     - +11.9
     - 0
     - +10.0
     - none
     - not run
     - not recorded
     - not recorded
     - :doc:`eco_1100mhz`
   * - S9
     - tso_slice
     - 78ceea0, MAC pins at 55%, fewer repair buffers
     - GDS, whole sign-off in the clean make signoff run: PASS
     - +43.7
     - 0
     - +12.8
     - none
     - 0
     - 6,166
     - 52.6%
     - :doc:`closure_by_class`
   * - T13
     - tso_top
     - 78ceea0, slice views of S9, clock buffers for the tables, register guides, fewer repair buffers
     - GDS, whole sign-off in the clean make signoff run: stopped by the memory limit after 22 of its 29 checks; electrical failed (slew 327.9 ps on 2 pins), the other 21 passed
     - +3.8
     - 0
     - +11.4
     - none
     - 0
     - not recorded
     - 68%
     - :doc:`closure_by_class`
   * - T14
     - tso_top
     - 762a0af, T13 with its buffers held through the ECO stage's hold repair
     - GDS; whole sign-off at commit b5a1d4d: 28 of 29 checks passed, clocks failed only on its stale pending row (clock slew 30.8 ps at TT)
     - +3.8
     - 0
     - +11.4
     - none
     - 0
     - 6,982
     - 67.5%
     - :doc:`whole_signoff`
   * - SE2
     - tso_slice
     - ECO revision at 909.091 ps, one round on S9
     - GDS; whole sign-off at commit b5a1d4d: PASS
     - +19.2
     - 0
     - +12.8
     - none
     - 0
     - 6,166
     - 52.6%
     - :doc:`whole_signoff`
   * - TE3, TE4
     - tso_top
     - ECO revision at 909.091 ps, two rounds on T14 with the views of SE2
     - GDS; sign-off at commit b5a1d4d with 23 groups: all passed; whole run at commit 2e9dbdb: PASS, 30 checks
     - +13.4
     - 0
     - +10.7
     - none
     - 0
     - 6,982
     - 67.5%
     - :doc:`whole_signoff`
   * - S10
     - tso_slice
     - as S9, fill by decap cells; the ECO stage repairs on wires over decaps
     - GDS; whole sign-off: PASS, 29 checks, record within 2% of S9's
     - +43.0
     - 0
     - +12.8
     - none
     - 0
     - 6,166
     - 52.6%
     - :doc:`whole_signoff`
   * - SE3
     - tso_slice
     - ECO revision at 909.091 ps, one round on S10
     - GDS; whole sign-off: PASS, 30 checks
     - +19.1
     - 0
     - +12.8
     - none
     - 0
     - 6,166
     - 52.6%
     - :doc:`whole_signoff`
   * - T15
     - tso_top
     - as T14 on the views of S10, fill by decap cells; placed anew
     - GDS; sign-off stopped after 20 checks: electrical failed, two added hold cells at 459 and 426 ps of slew
     - not recorded
     - not recorded
     - not recorded
     - none
     - not run
     - not recorded
     - not recorded
     - :doc:`whole_signoff`
   * - T16
     - tso_top
     - T15 with the ECO stage moving weak added cells beside their loads
     - GDS; whole sign-off: PASS, 29 checks (``--record``)
     - +29.8
     - 0
     - +10.0
     - none
     - 0
     - 7,112
     - 67.6%
     - :doc:`whole_signoff`
   * - TE5
     - tso_top
     - ECO revision at 909.091 ps on T16 with the views of SE3: 264 SLVT swaps
     - GDS; whole sign-off: PASS, 30 checks (``--record``, built anew at commit ba6b222); its first run was stopped by the kernel for lack of memory after 15 checks passed
     - +22.2
     - 0
     - +10.0
     - none
     - 0
     - 7,112
     - 67.5%
     - :doc:`whole_signoff`
   * - S11
     - tso_slice
     - TRACKER_ENTRIES 32 (commit c40b043); clock pin at mid-length of the south edge
     - GDS; whole sign-off at commit 8635cc9: PASS, 28 checks
     - +58.0
     - 0
     - +7.7
     - none
     - 0
     - 5,937
     - 52.4%
     - :doc:`clock_structure`
   * - SE4
     - tso_slice
     - ECO revision at 909.091 ps on S11, aiming at +20 ps
     - GDS; whole sign-off at commit 8635cc9: PASS, 29 checks
     - +45.5
     - 0
     - +7.7
     - none
     - 0
     - 5,938
     - 52.4%
     - :doc:`clock_structure`
   * - T17
     - tso_top
     - as S11; clock port over the slices' pins, 100 ps register skew bound, hold repaired on extracted wires only, MAC feed-through buffers removed
     - GDS; whole sign-off at commit 8635cc9: FAIL, electrical (1,029 MAC ports without buffer) and drc (24 M4.S.2 markers inside the slices)
     - +35.1
     - 0
     - +2.7
     - none
     - 24
     - 6,748
     - 68.1%
     - :doc:`clock_structure`
   * - TE6
     - tso_top
     - ECO revision at 909.091 ps on T17 with the views of SE4
     - GDS; whole sign-off at commit 8635cc9: FAIL, as T17
     - +44.4
     - 0
     - +8.7
     - none
     - 24
     - 6,758
     - 68.1%
     - :doc:`clock_structure`
   * - S12
     - tso_slice
     - as S11; no supply via within 0.25 um of a memory's pin edge
     - GDS; whole sign-off (``--record``): PASS, 28 checks
     - +58.0
     - 0
     - +7.7
     - none
     - 0
     - 5,937
     - 52.4%
     - :doc:`whole_signoff`
   * - SE5
     - tso_slice
     - ECO revision at 909.091 ps on S12
     - GDS; whole sign-off (``--record``): PASS, 29 checks
     - +45.5
     - 0
     - +7.7
     - none
     - 0
     - 5,938
     - 52.4%
     - :doc:`whole_signoff`
   * - T18
     - tso_top
     - as T17 with the MAC feed-through buffers, on the views of S12
     - GDS; whole sign-off (``--record``): PASS, 29 checks
     - +32.1
     - 0
     - +5.6
     - none
     - 0
     - 6,853
     - 68.1%
     - :doc:`whole_signoff`
   * - TE7
     - tso_top
     - ECO revision at 909.091 ps on T18 with the views of SE5: 126 SLVT swaps, 107 added cells
     - GDS; whole sign-off (``--record``): PASS, 30 checks
     - +46.5
     - 0
     - +5.6
     - none
     - 0
     - 6,861
     - 68.1%
     - :doc:`whole_signoff`
   * - S13 trials
     - tso_slice
     - admission repair (a4170a5, then ce78136), slice at 52%, with and without global-route derating and the state macros' track offset
     - detailed route; the router stopped with 39 to 1,517 faults in six attempts, none with both fixes
     - not recorded
     - not recorded
     - not recorded
     - none
     - 39 to 1,517
     - not recorded
     - 52%
     - :doc:`send_id_reuse`
   * - S13
     - tso_slice
     - ce78136; state macros on the track offset of S12, global routing derated by 0.15, 52.3%
     - GDS; whole sign-off (``--record``): PASS, 28 checks
     - +59.0
     - 0
     - +4.3
     - none
     - 0
     - 6,145
     - 52.6%
     - :doc:`whole_signoff`
   * - SE6
     - tso_slice
     - ECO revision at 909.091 ps on S13
     - GDS; whole sign-off (``--record``): PASS, 29 checks
     - +26.9
     - 0
     - +4.3
     - none
     - 0
     - 6,145
     - 52.6%
     - :doc:`whole_signoff`
   * - T19
     - tso_top
     - ce78136, on the views of S13
     - GDS; whole sign-off (``--record``): PASS, 29 checks
     - +12.8
     - 0
     - +4.9
     - none
     - 0
     - 6,754
     - 68.1%
     - :doc:`whole_signoff`
   * - TE8
     - tso_top
     - ECO revision at 909.091 ps on T19 with the views of SE6
     - GDS; whole sign-off (``--record``): PASS, 30 checks
     - +24.0
     - 0
     - +8.7
     - none
     - 0
     - 6,761
     - 68.1%
     - :doc:`whole_signoff`
   * - S14
     - tso_slice
     - 039e91b (slice unchanged from ce78136 but for the assertion checks' arming); same settings as S13
     - GDS; whole sign-off (``--record``): PASS, 28 checks; the same layout as S13; rebuilt equal in the record run of 69ac3f4 (bench changed), PASS, 28 checks, mutants 29 of 30
     - +59.0
     - 0
     - +4.3
     - none
     - 0
     - 6,145
     - 52.6%
     - :doc:`whole_signoff`
   * - SE7
     - tso_slice
     - ECO revision at 909.091 ps on S14
     - GDS; whole sign-off (``--record``): PASS, 29 checks; again in the record run of 69ac3f4 with the same figures, PASS, 29 checks, mutants 29 of 30
     - +26.9
     - 0
     - +4.3
     - none
     - 0
     - 6,145
     - 52.6%
     - :doc:`whole_signoff`
   * - T20, first run
     - tso_top
     - 6e0f141 (held heads dropped in the top), on the views of S14
     - GDS; whole sign-off (``--record``) stopped after the top's run failed gatesim (seed 2 of every bench entry, an assertion tripped before the real reset); its report was not kept
     - not recorded
     - not recorded
     - not recorded
     - none
     - not run
     - not recorded
     - not recorded
     - :doc:`whole_signoff`
   * - T20
     - tso_top
     - 039e91b, on the views of S14; the same layout as the working build of 3d63a46 (equal final DEF)
     - GDS; whole sign-off (``--record``): PASS, 29 checks; rebuilt equal in the record run of 69ac3f4 (bench changed), PASS, 29 checks
     - +71.9
     - 0
     - +6.6
     - none
     - 0
     - 6,733
     - 67.5%
     - :doc:`whole_signoff`
   * - TE9
     - tso_top
     - ECO revision at 909.091 ps on T20 with the views of SE7
     - GDS; whole sign-off (``--record``): SIGNOFF PASS, 30 checks; again in the record run of 69ac3f4 with the same figures, PASS, 30 checks
     - +39.8
     - 0
     - +9.4
     - none
     - 0
     - 6,739
     - 67.6%
     - :doc:`whole_signoff`
