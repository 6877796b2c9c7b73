Surviving mutants
=================

The sign-off runs S8 and T10 left four mutants alive in the slice and five in the top. Each was built by hand into a copy of the RTL, at the entry that the mutation check's own mutated netlist names, and the whole bench was run on it. Every test passed on every one of them, so each was then either given a test or shown to change nothing that the specification defines.

Two of them corrupt MAC data, and the ``ordering`` test now ends with a phase that catches both:

- Slice 22 (``written_match`` held true in the tracker). A one-beat segment that is held in the bank of the last read is written just as the expected head reaches the write stage behind it, and the mutant starts reading that head from a bank it has not been written to. This happens when the lengths of the waiting and the cut-through segment add up to 7 modulo 8. The earlier record took it for harmless, which was wrong.
- Slice 103 (``entry_head_written`` set on any written beat). The read stays in one bank for two cycles, after an 8-beat segment and a 1-beat one, and entry 5's head is marked written too early.

The new phase gives short sends through one engine each, back to back in a set order, with their lengths stepped by one either way (``heads_behind_held_beat`` and ``heads_held_twice``). On the mutants it fails on every port, for example ``MAC 0: port 0 send 1088 index 2 beat 0 byte 0 (payload): 58, expected 19``, and it passes on the frozen RTL. The test takes about 12,500 cycles in place of 5,300. Both levels already have twelve bench runs, the most that the sign-off command takes, so the phase went into an existing test.

The other seven change nothing that the specification defines:

==========  =============================================  ==============================================================
Mutant      Effect                                         Evidence
==========  =============================================  ==============================================================
slice 94    one cycle of rate inside a segment that is     k-induction on the read engine: ``held_back`` is never true in
            still arriving                                 a reachable state of the original, so the mutant only stalls
slice 6     only a head or read of a connection never      k-induction on a miter of both carries over one state memory,
            written since power-up                         assuming the first state write comes before any head or read
top 20      none                                           the same miter, k-induction and 20 steps bounded
top 4       none                                           induction over all 3,248 registers and outputs of the send table
top 90      stripes are handed out in another order,       simulation of the allocator through every counter state, with
            each of the 64 once                            0, 30 and 70% pauses; a bounded proof did not end in 30 min
top 109     cut-through starts one cycle later, latency    not proved
            8 cycles against the limit of 10
top 92      tracker entry 31 of slice 3 only, latency      not proved; entry 31 was never used in any bench run (at most
            only                                           29 entries, in ``occupancy``)
==========  =============================================  ==============================================================

The proofs ran on set-ups outside the repository (the carry against a model of ``fakeregfile_128x64`` written for the purpose, the send table with its SRAM cut at its pins) and are not part of ``make``. A deliberately broken carry gave a counterexample at step 7, so the miter is not vacuous. The ``held_back`` term of ``tso_read_engine.sv`` is redundant, and stays, since the RTL is frozen.

With the new phase, the mutation check catches 29 of 30 and 19 of 20 in the slice (96.7% and 95%, survivors 6 and 94), and 28 of 30 and 17 of 20 in the top (93.3% and 85%, survivors 4, 20, 90, 92 and 109), on the same draw. These figures are from ``signoff run --only lock,design,bench,coverage,mutants`` at both levels on commit aa9845e, where the bench passed all twelve runs at both levels with the same coverage as before (slice 100% of lines and branches, top 100% of lines and 494 of 495 branches).

Latency mutants
---------------

Top mutants 109 and 92 start a cut-through read one cycle late. Mutant 109 does it in u_slice0 whenever the expected head is written in the cycle it matches, and mutant 92 only when that head lies in tracker entry 31 of u_slice3. The specification bounds the first-beat latency through an idle slice at 10 cycles, and the ``latency`` test reported only the longest, so 8 cycles passed. The test now requires each of its 24 segments to reach the MAC exactly 7 cycles after the slice input register, which is 10 cycles after its transfer at the engine port and 11 on port 0. Seven is the RTL's own figure, recorded as ``bench_slice_latency_cycles`` in every run so far, and a change to the cut-through path must change the bench's constant with it. Mutant 109 now fails on every segment of port 0, for example ``port 0 send 1821 index 0 reached the MAC 8 cycles after the slice input register, expected exactly 7``.

Mutant 92 cannot be reached with frames of 1 to 1,792 bytes. Entries are taken lowest first, and the next free entry is chosen at each insert, so entry 31 is chosen only at an insert that finds entries 0 to 30 held. The crossbar admits a segment other than the expected one only while at most 56 stripes are then in use, and every segment takes at least two, so at most 28 segments are held when the last such segment enters. After it only segments with the expected key enter, each once the one before has been released. A released segment gives up its entry four cycles after its last read is issued, before the next key has reached the crossbar, so at most two of them are held beside the 28, and no more than 30 entries are in use at once. A probe outside the repository saw entry 29 as the highest in any run of the bench (in ``occupancy`` and ``window``). A frame_len of 0, which the specification forbids, takes one stripe and could reach entry 31. This is an argument from the RTL and was not proved by a tool.

The mutation check, with the draw unchanged, now gives these counts (``signoff run --only lock,design,bench,mutants`` at each level, where the bench passed all twelve runs):

=================  ====================  ====================
Draw               Before                After
=================  ====================  ====================
top, all           28 of 30 (93.3%)      28 of 30 (93.3%)
top, control       17 of 20 (85%)        18 of 20 (90%)
slice, all         29 of 30 (96.7%)      29 of 30 (96.7%)
slice, control     19 of 20 (95%)        19 of 20 (95%)
=================  ====================  ====================

The top's survivors are 4, 20, 90 and 92, and the slice's are still 6 and 94.

After the admission repair
--------------------------

The repair added logic to the slice, so the mutation check drew a new set of 30 and 20 mutants there. In the sign-off run of S13 it caught 28 of 30 and 19 of 20 (93.3% and 95%). Survivor 7 (the carry's ``forward_valid`` stuck at 1) is the mutant listed as slice 6 above, and 94 is the same as before. Survivor 25 loses bit 5 of one tracker entry's first stripe when a kept segment is dropped. The test ``send_reuse`` drops kept segments from entries 0 to 19 with stripes from all over the buffer, and a hand-built copy that loses the bit in every entry fails it (``MAC 0: port 0 send 815 index 2 beat 0 byte 0 (payload): 09, expected 70``), so the surviving mutant most likely sits in an entry from 20 up, which no kept segment of the bench reaches. A test with 27 kept segments set STATUS.window_overrun (README, Open items) and was not kept, so survivor 25 stays open. The top's check caught 28 of 30 and 18 of 20 (93.3% and 90%) in T19, with the survivors 4, 20, 90 and 92 as before.


After the mend of held heads
----------------------------

The top's new late marks and tso_late_discard changed the top's draw. The first function check of the mend (``signoff run --only lock,design,bench,coverage,mutants`` on tso_top) caught 26 of 30 and 18 of 20 with ``held_copies`` giving every copy on engines 1 and 2 (on commit 43295e0, in its CI run), and two survivors lay in the new logic: 6 (the discard's ``!beat_last`` stuck at 1, which would drop every later segment of the engine) and 10 (engine 0's late mark with ``beat_valid`` inverted). Both could only show on engine 0. With each port's cases started at another engine, both are caught, and the check on commit 6e0f141 catches 28 of 30 and 18 of 20 (93.3% and 90%), with survivors 4, 21, 90 and 92, and the record runs of T20 and TE9 on commit 039e91b gave the same. Survivor 21 inverts the reset of the carry's ``forward_valid`` in u_slice1, the same kind of change as top 20 above, and was not built by hand. The slice's RTL did not change, and its check gave the survivors 7, 25 and 94 as before (CI run of commit 43295e0).


Slice survivor 25
-----------------

The mutation check's mutated netlist (``mutated.v`` in its output folder) applies mutant 25 to tracker entry 18, not to an entry from 20 up as guessed above. A debug monitor on a copy of the bench, outside the repository, printed every drop of a kept segment in slice 0 during ``send_reuse`` (seed 8) on the unmutated RTL: in ``range_many`` entry 18 gives back stripe 35 as its first and last stripe, so the mutant returns the chain from stripe 3 to stripe 35. By the allocator's RTL, stripe 3 is then already on the free list, so the list runs from its tail back into its own middle, and stripe 35 and every stripe returned after it drop out of it. Sixty-two distinct stripes lie ahead of that loop, and the one full buffer that followed the drops takes 56, so no stripe was handed out twice and every test passed.

``range_many`` now gives two full buffers after the drops (commit 69ac3f4), which take 112 stripes from the list. On the mutant the entry fails (``MAC 0: port 0 send 1042 index 6 beat 48 byte 1536 (payload): 14, expected e4``, and on port 1 as well), and it passes on the frozen RTL. ``signoff run --only lock,design,bench,coverage,mutants`` on commit 69ac3f4 gave, on the same draws:

=================  ====================  ====================
Draw               Before                After
=================  ====================  ====================
slice, all         28 of 30 (93.3%)      29 of 30 (96.7%)
slice, control     19 of 20 (95%)        19 of 20 (95%)
top, all           28 of 30 (93.3%)      28 of 30 (93.3%)
top, control       18 of 20 (90%)        18 of 20 (90%)
=================  ====================  ====================

The slice's survivors are 7 and 94, and the top's 4, 21, 90 and 92. Coverage is unchanged (slice 100% of lines and 99.35% of branches, top 100% and 99.46%).
