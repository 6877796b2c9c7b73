Model checking
==============

The ordering of segments and the carry of connection state are checked in two Murphi models before the tracker RTL is fixed. ``model/segment_protocol.m`` holds the messages between the engines, the crossbar, the slice and the transmit scheduler. ``model/carry_pipeline.m`` holds the slice's stamp pipeline cycle by cycle. Both are run with Rumur, which translates a model into a C verifier that explores every reachable state.

Each model is cut to the smallest sizes at which requests still collide. Fields that carry no information in a state are undefined, which keeps states that differ only in such fields from being stored twice. Every case that a model must reach is written as a cover, and a cover that is never reached fails the run like an error.

Segment protocol
----------------

The model has two ports and two engines. The scheduler posts each port's sends in order, and the top fetches the next posted send into the slice's prefetch slot, or makes it current when the slice has none. An engine holds a head, which it offers, and one segment queued behind it. It may queue any segment that has not been sent, in any order, within the engines' window rule. A queued segment is offered only after the head's last beat. An engine with a refused head therefore holds back its next segment, even one for the other port.

The crossbar decides admission from its credit counts and from its copy of the expected key. The copy follows the slice's key after any delay, which covers the lag of up to four cycles. A head that the copy marks as expected needs one entry and its own stripes, and any other head must leave one entry and the reserve free. A granted head is taken by the slice in the same step, where the drop rules are applied or an entry and stripes are taken. The input stays busy until the last beat. The slice releases the waiting entry that matches its expected key, one read at a time per port, and the read ends only after the segment's last beat has been written. Credits of a finished read or of a dropped segment return to the crossbar after any delay. The last segment of a send gives a done to the top, which gives the completions.

An engine fault puts a faulty copy ahead of a segment of the same send on the same engine, where it must arrive before its send can complete. The copy repeats a released segment, also one that is still being read (late), repeats a waiting segment (duplicate), or carries index ``count`` of the current or prefetched send (range). At most one copy is sent in a run.

=================================  ======================================  ======================================
Quantity                           Design                                  Model
=================================  ======================================  ======================================
ports, engines                     4, 4                                    2, 2
tracker entries per port           32                                      3
stripes per port                   64 of 8 beats                           7 of 2 beats
largest segment                    56 beats                                4 beats
reserve                            1 entry, 8 stripes                      1 entry, 3 stripes
engines' window                    31 segments, 56 stripes                 2 segments, 4 stripes
sends                              any                                     two of 2 segments on port 0, one of 1 segment on port 1
segment lengths                    1 to 56 beats                           4, 1, 2 and 4 beats on port 0, 2 beats on port 1
=================================  ======================================  ======================================

The lengths are chosen so that both limits of the window bind. Two waiting segments of 2 stripes fill the window in entries and stripes at once, while a 3-stripe and a 2-stripe segment exceed the stripes with an entry to spare. A segment of L beats starting in bank b spans ceil((b + L) / 2) stripes, and the start bank rotates as in the design.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Failing condition
   * - order
     - A released segment is not the next one of its port (sends in post order, segments in index order), or a send is done or completed out of post order or before its last segment has been read.
   * - data
     - The segment read out carries the payload of another segment.
   * - ownership
     - Credits, credits on their way back and held segments do not add up to the entries or stripes of the port, or a granted head finds no free entry or too few free stripes, or a segment spans more stripes than its credits.
   * - reserve
     - An expected head is refused while the key copy is current and no read, input transfer or credit return is in flight.
   * - deadlock
     - A state from which no rule makes progress, or from which not every send can complete.
   * - unexpected message
     - Credits beyond the pool, a last beat without a grant, a done for a send that was never fetched, a segment of the workload dropped, a faulty copy admitted or released, or two entries with the expected key.

A second run lets the engines queue segments beyond the window. Deadlock is then possible and not checked, but every other check must hold. A head beyond the window must be refused without loss, and the reserve must still admit the expected segment.

Carry pipeline
--------------

Each cycle one slot enters the pipeline. It is a head of one of two connections (with its payload length and whether it loads seq_start), a register write, a register read, or a bubble, in any order and back to back. The read address of a slot is presented in the cycle before its carry cycle, so the macro reads the word at the edge that starts the carry cycle. The macro has one read and one write port, and a read and a write of the same word at the same edge return undefined data. In the carry cycle a head takes the forward register when it holds a write of its connection and the macro's read data otherwise, stamps the sequence number and identification, and adds its length. A register write takes a head's place and produces the written state. A register read selects its state as a head does. Heads and register writes load the forward register and write the macro at the edge that ends their carry cycle. The forward register keeps the last write until the next one. There are no stalls.

A sequential model keeps every connection's state in slot order. Every head must be stamped with the sequential state, and every register read must return it, so the sequence numbers of one connection form a chain that a register write breaks once at its slot. A head or read whose selected state is undefined fails at once.

=================================  ======================================  ======================================
Quantity                           Design                                  Model
=================================  ======================================  ======================================
connections                        512 per port                            2
sequence number                    32 bits                                 modulo 8
IPv4 identification                16 bits                                 modulo 4
payload lengths                    up to 1,792 bytes                       1 and 2
seq_start, register write data     any                                     one value each
=================================  ======================================  ======================================

Results
-------

These figures are from one ``make model`` run with four verifier threads, which took 1 min 53 s in all.

=========================================  ===========  ============  ======
Run                                        States       Rules fired   Time
=========================================  ===========  ============  ======
segment protocol                           519,612      2,686,290     59 s
segment protocol, engines beyond window    1,045,606    5,573,547     35 s
carry pipeline                             479,401      6,232,213     4 s
=========================================  ===========  ============  ======

No run found an error, and every cover was reached. The covers of the segment protocol include a refused head that holds back a segment for the other port, both engines waiting with refused heads, an expected segment refused on a stale key copy, a refusal on stripes with two entries free, the expected segment taking the last entry and the reserved stripes, a faulty copy taking the reserve, each drop rule, a segment read while it arrives and a segment that waits for its post. The covers of the carry pipeline include back-to-back heads of one connection, a head of one connection between two of the other, a head right after a register write to its connection, a register read right after a head of its connection, and a carry that takes the forward over undefined read data.

Rules taken by the models
-------------------------

The models rest on these rules.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Interface section
     - Rule
   * - Window
     - The engines' window counts every segment that an engine has offered or queued behind its head, as well as those held. Counting held segments only can deadlock (counterexample 1).
   * - Window
     - Only the expected segment itself is exempt from the window. A faulty copy counts until it is dropped, also one that carries the expected key (counterexample 2).
   * - Window
     - The model also lets the engines leave a released segment out of the window while it is being read. That adds refusals (window_overrun) but never a loss or a deadlock.
   * - Admission and drops
     - A segment with an index at or above the count of a send that is neither current nor prefetched is admitted and waits until its send's last segment has been released, and is then dropped as range. The model sends range copies of the current and prefetched sends only, so that later drop is outside the model.
   * - Connection state and register writes
     - The macro write of a head or register write is made at the edge that ends its carry cycle, the edge that also loads the forward register. A write one cycle later needs a second bypass from the word being written (counterexample 4).
   * - Connection state and register writes
     - The forward register holds the last write, whether of a head or of a register write, and is selected by heads and register reads whenever its connection matches (counterexample 5).

Two other forms of the pipeline were checked and passed. A forward register that is cleared after the slot that follows its writer gave 519,168 states. A macro write one cycle later from a register, with that register as a second bypass, gave 5,300,009 states.

What the models leave out
-------------------------

The segment protocol model leaves out the third and fourth ports and engines, the names of tracker entries and stripes (they are counted, so free lists are not checked), beat timing inside a segment, pauses and length errors, port_enable, the status bits and counters, resets and the register file. The send-descriptor table is a list per port without its accesses. Send ids are never reused and no post is discarded. The crossbar grants and completions may take any order, so starvation under round robin is not checked. At most one faulty copy is sent in a run, and it always arrives before its send's last segment has been released, so the late drop of a copy of a retired send is not checked, in the slice or in the top's engine inputs. A run with two copies in turn passed with 1,122,656 states in 180 s and was left out of ``make model`` for its time.

The carry pipeline model leaves out the checksums and the checksum seed, the positions of the stamped fields, the stages between release and the read address, the register access handshake and the resets. The payload buffer's write path and its one-beat hold register are in neither model.

Counterexamples
---------------

Each counterexample below comes back with ``make model-variants``, which changes the model's constants and expects every run to fail.

.. list-table::
   :header-rows: 1
   :widths: 4 18 39 39

   * - No.
     - Variant
     - Failing case
     - Bench test
   * - 1
     - COUNT_QUEUED false, FAULTS false
     - Engine 0 offers index 1 of send 1 (3 stripes) and engine 1 offers index 0 of send 1 (2 stripes) with the expected segment queued behind it. Nothing is held, so each fits alone. The first is admitted, the second is refused for ever and the port deadlocks.
     - Two engines offer segments ahead of the expected one in the same cycle that fill the window exactly when offered segments are counted, with the expected segment behind one of them. Every segment must reach the MAC in order. A second run exceeds the window by one stripe and must set window_overrun without losing a segment.
   * - 2
     - COUNT_COPIES false
     - A duplicate of the waiting expected segment is queued ahead of index 1 and is exempt while its key is expected. Once the original is released the copy counts, the window is over by one segment, and the copy is refused with the expected segment behind it.
     - An engine repeats the expected segment while it waits behind a read, followed by the next index, with the other engines filling the window counting the copy. The copy must be dropped and counted in DROPS_N, and every segment must reach the MAC.
   * - 3
     - RESERVE 2, FAULTS false
     - The reserve is smaller than the largest segment's 3 stripes. With a 3-stripe and a 2-stripe segment waiting, 2 stripes are free and the expected 4-beat segment is refused with nothing in flight. Left to run, the port deadlocks.
     - The window runs of the design review (30 waiting 9-beat and 20 waiting 17-beat segments) followed by a 56-beat expected segment.
   * - 4
     - WRITE_DELAY 1
     - Heads of connections C, D and C back to back. The second head of C reads the macro at the edge where the first one's state is written and gets undefined data, while the forward register holds the state of D.
     - Interleaved sends of two connections whose heads alternate back to back, and heads of one connection with one-cycle gaps, checking every stamped sequence number.
   * - 5
     - FORWARD_WRITES false
     - A head of C, a bubble, a register write to C, then a head of C. The forward register still holds the first head's state, and the last head is stamped with it instead of the written state.
     - A register write to a connection in use with the next head of that connection in the following slot, checking that the chain breaks once at the written value.

Every check was also seen to fail on a model altered by hand.

==============================================================================  ==================================================================
Altered model                                                                   Check that failed
==============================================================================  ==================================================================
a segment carries another segment's payload                                     payload of another segment read out
a drop returns no credits                                                       credits and held entries make the pool
the top makes the last posted send current instead of the next                  segment released out of post and index order
the late rule also drops the expected index                                     engine segment dropped
engines beyond the window, crossbar without the reserve                         expected segment is always admitted
range copies of a send that is neither current nor prefetched                   fault copy admitted
a faulty copy is not counted in the window                                      deadlock
the carry without the forward register                                          undefined read data reaches the carry
the forward register taken without comparing the connection                     head stamped with a state other than the sequential one
a register read that ignores the forward register                               register read returns a state other than the sequential one
==============================================================================  ==================================================================

Running
-------

``make model`` needs the Debian package rumur (version 2025.02.02 was used). It builds each verifier with ``rumur --threads 4``, compiles it with ``cc -O2 -mcx16`` and fails when a log lacks "No error found". The run with engines beyond the window is generated from the protocol model with ALLOW_VIOLATION set and is built with deadlock detection off. Logs and traces are kept in ``build/model``. Neither target runs in CI.
