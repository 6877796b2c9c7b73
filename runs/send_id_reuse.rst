Kept segments and send id reuse
===============================

Release 1.1 could release a segment kept in the tracker as a segment of a later send of its id. Three cases showed it, on both TRACKER_ENTRIES 32 and 16. A range segment given before its send was posted waited, and left as segment 5 of the id's next use with count 8. A copy of a one-segment send, given after both its beats had been read and before its completion, left as the next use's segment 0. A range segment of a send that six waiting completions held in the table kept an entry and 2 stripes, so a window of 28 waiting 3-beat segments was refused. In each case the next use's own segment was then dropped as a duplicate.

Cause and fix
-------------

The slice applied the late and range rules only against the current and prefetched keys when a head arrived, and inserted every other head. Nothing removed a waiting entry when its send ended, and an entry matched on send id and index alone. In the second case the copy came after its send had left the current slot and its original had been retired, so it met no rule.

Each slice now keeps the sends that it has released in full, in release order, until the top reports their completion on the new input ``done_taken``. tso_completion drives it from the transfer on ``m_cpl``, one stage later for u_slice0 to match the extra stage on port 0's segment path. A head of such a retired send is dropped as late. The list holds eight sends, against at most four in the top's completion queue, two in its output stages and the completions still on their way to the slice. When the current send's last segment is released, every other waiting entry of that send holds a segment at or above its count. Such an entry leaves the match and the duplicate check, and is dropped as range once all its beats are written, one a cycle, in a cycle with no head at the slice and an idle reader with nothing matched. Its entry and stripes return with the drop. The tracker keeps each segment's last stripe for that. A first form compared every entry with the prefetched send's id and count. It took 645 more cells and was replaced.

The slice's state-access outputs were also signed off with a quarter of the period on the top's side, while the state bridge reaches them through its 4:1 select at the middle of the stack. They now have 45% outside in the slice's constraints and in both slice sign-off configurations.

Tests
-----

The bench test ``send_reuse`` runs after ``posts`` in the eighth bench entry, because the sign-off command takes at most twelve runs. On every port it gives the three cases above, then twenty range segments of one send before its post (entries 0 to 19, dropped one a cycle after the send's last release), after one pass and before two that fill the port's window with 56-beat segments (56 of its 64 stripes a pass, so that the two after the drops hand out every stripe of the free list again), and copies of five sends that wait for their completions, which reach every place of the list of retired sends. The last two cases were added for four mutants that survived the mutation check in the new logic: a wrong place of the list read at a compare, the scrubbed chain's first stripe with entry 31 selected or with bit 5 lost, and two entries selected at once by the drain. Without them the slice's check caught 25 of 30 (83.3%, under the bar of 85%). With the twenty range segments and one fill after them it caught 28 of 30, and the bit-5 mutant still lived, because the kept segments had taken stripes below 32 only. A hand-built copy of that mutant showed it (every scrubbed stripe at most 22). The fill before them hands out stripes above 31, and the copy then fails with ``MAC 0: port 0 send 815 index 2 beat 0 byte 0 (payload): 09, expected 70``. The check's own bit-5 mutant, which lies in entry 18, still lived with one pass after the drops and is caught with two (run record Surviving mutants, section Slice survivor 25). On the RTL of release 1.1 the test fails, for example ``read of DROPS_0 gives 00000000, expected 00000001`` after case A, and the kept segment leaves as segment 5 of the next use.

Layout
------

With the repair's added cells the slice's die grew from 429.35 to 435.02 um, and the state macros moved off the offset to the vertical tracks at which their 24 nm pins had been entered clean. The detailed router then stopped with faults that it could not close, at different places in each attempt:

===========================================  ===================
Slice attempt (eight threads)                Faults left
===========================================  ===================
first form of the repair                     207
repair as kept                               180
as kept, SLICE_UTILIZATION 51                848
as kept, wider channels (track share 0.45)   1,517
as kept, place density 0.5                   135
as kept, global route derated by 0.15        39, all at the state macros' pins
as kept, state macros on the S12 offset      59
both of the last two                         0
===========================================  ===================

The router named wires over the payload macros and more nets than tracks at the channel mouths, and in the derated run only the state macros' pin edges were left. The floorplan now keeps each state macro at the offset to the 144 nm period of the M3 and M5 tracks that S12 had (53 nm west, 115 nm east), and the slice's global routing derates every layer by 0.15. Runs at SLICE_UTILIZATION 51, with wider channels and at place density 0.5 were not kept.

Result
------

Release 1.1's record run against the record run of the repaired state at commit 78a6885 (run record Whole sign-off runs of both revisions):

=====================================  ==========================  ==========================
Figure                                 Release 1.1 (S12, T18)      Repaired (S13, T19)
=====================================  ==========================  ==========================
slice synthesis                        25,847 cells                27,102 cells
slice placed standard cells            32,501                      33,496
slice die                              429.35 x 89.91 um           432.54 x 89.91 um
top die                                569.32 x 437.94 um          573.53 x 441.18 um
whole design, standard cells           176,025                     180,094
setup func SS, slice and top           +58.0 and +32.1 ps          +59.0 and +12.8 ps
hold, slice and top                    +7.7 and +5.6 ps            +4.3 and +4.9 ps
state-access outputs, slice budget     25% outside                 45% outside, +93.2 ps
power, whole design                    422.3 mW                    420.0 mW
=====================================  ==========================  ==========================

Not done: the drop of a kept segment can wait behind a busy reader until after its send's completion, which the Interface chapter states; the refusal of 56 stripes of waiting segments in two trials (README, Open items) was not investigated; the Murphi model of the segment protocol was not extended to the late drop of a retired send's copies or to the range drop of kept segments.


Heads held across their send's completion
-----------------------------------------

The repaired state of commit 78a6885 still sent a copy in a later send of its id when the copy's head had been taken at an engine port before its send's completion and then waited in the top. Three cases showed it on every port, with TRACKER_ENTRIES 32 and 16: the port was disabled, another engine's 56-beat segment held the port's input, or the window refused the copy beside 54 stripes of waiting segments. The copy left as segment 0 of the id's next use, and that use's own segment was dropped or kept.

The slices judge a head against their list of retired sends when it reaches them, and the list times the end of a send's retired state for a head that the crossbar grants at once. A head that waited in its engine input reached the slice after that end. Each engine input now marks a head that is still in its main or skid register when a completion of the same send and port is transferred on ``m_cpl``. A marked head is offered to no port, and tso_late_discard drops it, one head a cycle, with the rest of its segment up to ``tlast``. Each such drop sets STATUS.late and DROPS_N of the head's port, and the drop counter can now take a slice's drop and one from the top in the same cycle. A head that the crossbar grants in the cycle of the completion's transfer is still judged in the slice, which sees it before its retired state ends. The slice is unchanged.

The bench test ``held_copies`` runs after ``posts`` and ``send_reuse`` in the eighth bench entry and gives the three cases on every port, case C first, since the others leave entries and stripes that would shrink its window. Each case checks that the copy's head was taken before the completion, posts the id again and gives the new send's own 3-beat segment. On the RTL of 78a6885 the entry fails, for example ``MAC 0: port 0 send 1386 index 0 beat 0: tkeep 03ffffff, expected ffffffff`` in case C, and passes on the mend. A first form gave every copy on engines 1 and 2, and the top's mutation check then left two mutants of the new logic alive that only engine 0 could show (engine 0's mark with ``beat_valid`` inverted, and the discard's end of segment stuck, which would drop the engine's next segments). Each port now starts its cases at another engine.

The top's synthesized netlist went from 32,241 to 31,755 cells, and its placed standard cells from 46,110 to 44,968, with the 16 new registers and a new clock tree. The record runs of 78a6885 and of 039e91b (run record Whole sign-off runs of both revisions):

=====================================  ==========================  ==========================
Figure                                 78a6885 (T19, TE8)          039e91b (T20, TE9)
=====================================  ==========================  ==========================
top, placed standard cells             46,110                      44,968
top, hold cells                        4,456                       3,461
setup func SS, top and ECO top         +12.8 and +24.0 ps          +71.9 and +39.8 ps
hold, top and ECO top                  +4.9 and +8.7 ps            +6.6 and +9.4 ps
flat timing, setup and hold            +12.3 and +4.3 ps           +58.8 and +4.3 ps
power, whole design                    420.0 mW                    419.6 mW
=====================================  ==========================  ==========================

The slice's figures did not change (S14 and SE7 equal S13 and SE6). Not done: the Murphi model was not extended to the top's late drop; the refusal that case C relies on (README, Open items) stays as it is.
