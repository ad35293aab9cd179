Budgets
=======

This section derives the main rates, sizes and margins for both speed grades. The figures come from
``make doc-budgets``, which runs ``scripts/doc_budgets.py`` and prints every number used here. Stage
latencies that depend on RTL not yet measured are marked as allowances, and the top-level test
``test_four_lanes_latency`` measures the result. The figures were printed by ``make doc-budgets`` on
2026-12-21.

============ ============ ============ =====================
Grade        Core clock   Core period  Cycles per µs
============ ============ ============ =====================
8            93.75 MHz    10.67 ns     93.75
7            75 MHz       13.33 ns     75
============ ============ ============ =====================

Lookup rate
-----------

A minimum frame occupies 84 bytes on the wire (64 bytes of frame, 8 of preamble and SFD and 12 of
gap), which is 672 ns at 1 Gb/s. One port therefore carries 1.488 Mpps and eight ports need
11.90 M lookups/s. Each index pipeline serves four lanes and accepts one lookup per cycle.

======================================= ============ ============
Resource                                Grade 8      Grade 7
======================================= ============ ============
Lookups per pipeline (5.95 M/s)         6.3 %        7.9 %
Pool port A reads (11.90 M/s)           12.7 %       15.9 %
Lane cycles per minimum frame           63.0         50.4
Transfer slot, read port alone          3.00 Gb/s    2.40 Gb/s
Transfer slot, read port alternating    1.50 Gb/s    1.20 Gb/s
======================================= ============ ============

A 60-byte frame moves as 17 words through the fabric, so a lane uses about a third of its read port
at line rate on grade 7. Every transfer slot runs faster than the line even when the two slots of a
lane alternate, so a transfer that is not paced by its ingress writer never starves its transmitter.

Insert rate
-----------

The customer's load case fills 80 % of the 12,288 records, 9,830 bindings, at 1 M inserts/s, which
takes 9.83 ms. The four subscriber lanes share the load, 250,000 inserts/s each, so 16.8 % of the
minimum frames on a subscriber port miss while the other ports run at line rate in both directions.

====================================== ============ ============
Engine time                            Grade 8      Grade 7
====================================== ============ ============
Cycles per insert at 1 M/s             93.75        75.00
Common insert without moves            24           24
Spare cycles per insert                69.75        51.00
Engine busy with common inserts        26 %         32 %
Core-reset sweep, 2,100 cycles         22.4 µs      28.0 µs
Poison sweep, 4,096 cycles             43.7 µs      54.6 µs
====================================== ============ ============

Port B of every table memory belongs to the engine, so lookups take none of this time. The scanner
reads each record below the high-water count once per epoch. At about three port-B cycles per record
it needs 9,216 cycles a second, below 0.02 % of either core clock. A poison sweep reads and, where
needed, writes each of the 2,048 index rows once, and it runs one row at a time between other
operations. An insert waits for at most one sweep row. The spare cycles pay for cuckoo moves. At an
allowance of four cycles per move, grade 7 affords 12 moves per insert on average, far above the
mean displacement reported by ``make table-load`` at 80 % load.

Latency of a 64-byte frame
--------------------------

Latency is measured from the first bit of the destination address at the ingress pins to the same
bit at the egress pins. The limit is 3 µs with three minimum frames ahead of the frame at its egress,
which is the worst round-robin case when four provider lanes send to one subscriber port at 20 %
each. The three frames take 3 × 672 = 2,016 ns of the egress line, so the frame's own latency must
stay under 984 ns.

A 64-byte frame has fully arrived before its lookup returns, so cut-through does not shorten its own
path. Its header is published when 14 words (56 bytes) are written, and the rest of the path is a
chain of stages.

========================================== ========== ========== ==========
Stage                                      Allowance  Grade 8    Grade 7
========================================== ========== ========== ==========
Header of 56 bytes on the wire             fixed      448 ns     448 ns
Receive pipeline to the buffer             4 rx       32 ns      32 ns
Header slot counter crossing               3 core     32 ns      40 ns
Parse and lookup                           18 core    192 ns     240 ns
Descriptor, sink request and grant         3 core     32 ns      40 ns
Ingress read and 17 words into the egress  18 core    192 ns     240 ns
Egress pointer crossing                    3 tx       24 ns      24 ns
Transmit start, preamble and SFD, output   11 tx      88 ns      88 ns
Own latency, read port alone                          1,040 ns   1,152 ns
Own latency, other slot of the lane busy              1,221 ns   1,379 ns
With three frames ahead, other slot busy              3,237 ns   3,395 ns
========================================== ========== ========== ==========

The 3 µs limit is not met on either grade with these allowances. The transmitter waits for the whole
frame of a short frame, so the 17-word transfer stands in the path, and it doubles when the other
slot of the lane is moving a long frame. The design review table lists this as an open finding. Two
changes together bring the own latency under the limit:

* Start a frame after its first two words when its ingress copy was complete before the transfer
  began. The transfer then outruns the transmitter on both grades, as shown above, so no underrun
  can follow. This gives 880 ns on grade 8 and 952 ns on grade 7.
* Publish the header when 10 words (40 bytes) are written, which holds every field of the lookup
  key. This saves a further 128 ns, giving 752 ns and 824 ns, and 2,768 ns and 2,840 ns with three
  frames ahead.

A 64-byte frame directly behind a 1,518-byte frame on the same ingress sees no extra delay on either
egress. To another egress it uses the second transfer slot, which the row "other slot busy" covers.
To the same egress the long frame leaves in cut-through at line rate and ends on the egress line
about one own latency after its last byte arrived. The short frame arrives 160 ns after that byte
(gap, preamble and SFD), and its own path takes longer than the long frame's remaining time, so it
does not wait for the line.

Buffers
-------

Frame sizes in words are 17 for a 60-byte frame and 382 for a 1,518-byte frame, in the ingress
buffer (with FCS and end word) and in an egress buffer (with start and end words).

Egress buffers
~~~~~~~~~~~~~~

A sink grants a frame only when the whole frame fits. Four full-size frames from the four provider
lanes into one subscriber port need 4 × 382 = 1,528 of its 2,048 words. A provider egress is fed by
one subscriber lane with the default address map, whose two slots need 764 of its 1,024 words. A
full-size injected frame on top of those two would need 1,146 words and can be refused, which is
counted in ``INJECT_DROPS``. Moving several public addresses to one provider port with
``ADDR_OWNER`` has the same effect.

The transmit clock and a receive clock can differ by 200 ppm. A stream at full line rate into a
slower egress then gains 25,000 bytes a second, which fills an empty subscriber egress in 0.33 s and
a provider egress in 0.16 s. After that, about 200 frames in a million are refused and counted, as
in any switch that does not pause its sources.

Ingress buffers, header slots and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane reads far faster than the line writes, so receive clock tolerance does not matter at the
ingress. What matters is how long a frame can hold buffer space and a descriptor while frames
behind it leave, because buffer space is reclaimed in order.

The longest wait in normal operation follows the four-frame burst above. The first frame holds the
sink for its whole arrival time (12.3 µs) because it leaves in cut-through. The next two move at the
transfer rate, so the last one starts 10.2 µs after it has arrived on grade 7, or 20.4 µs when the
other slots of those lanes are busy. On grade 8 the figures are 8.1 µs and 16.3 µs.

================================================= ========== ==========
During the wait of the last burst frame           Grade 8    Grade 7
================================================= ========== ==========
Minimum frames arriving behind it, slots alone    12         15
Minimum frames arriving behind it, slots busy     24         30
Ingress words held, slots busy (of 1,024)         794        897
================================================= ========== ==========

The ingress buffer holds the wait on both grades. Sixteen descriptors cover only 10.75 µs of minimum
frames, so descriptors must be released when their frame departs, not in arrival order. A lane that
released them in order would stop parsing after 16 frames, fill its four header slots and discard
frames whose egress is idle. Parked frames hold up to 12 descriptors. A parked frame waits for its own
status and then for an insert of about 24 cycles.

Clock loss
----------

The receive clock of each port drives a divided toggle that changes every 64 ns, which no domain
reset clears. The core-side monitor isolates the port after 64 core cycles without a change.

================================================ ============ ============
Clock monitor                                    Grade 8      Grade 7
================================================ ============ ============
Core cycles between toggle changes               6.0          4.8
Detection time, 64 core cycles                   683 ns       853 ns
Rejoin window of 100 µs                          9,375        7,500
Toggle changes per window                        1,562.5      1,562.5
================================================ ============ ============

A change lasts more than four core cycles, so the two-flop synchronizer sees each one. Isolation
follows detection within a few cycles, far inside the 10 µs limit. Acceptance within 1,562 ± 8 toggle
changes allows a rate error of 0.5 %, well beyond the 200 ppm that two good oscillators can differ by.
A clock returning at 25 MHz gives about 312 changes per window and is reported as a rate event.

Block RAM and logic
-------------------

======================================== ============ ===========================================
Use                                      EBR          Derivation
======================================== ============ ===========================================
Ingress buffers                          16           8 ports × two 1024x18 blocks
Egress buffers                           24           4 × 4 for subscriber ports, 4 × 2 for
                                                      provider ports
Neighbour table                          8            2 banks of 1,024 × 72 bits
Internal index                           32           2 banks × 2,048 buckets × 4 slots × 36 bits
External index                           32           as the internal index
Record pool                              60           12,288 records × 90 bits
Port bitmaps                             16           4 × 65,536 bits at 32 bits per 36-bit word
Activity maps                            2            two maps of 12,288 bits
Bridge queues                            4            exception 2, injection 1, messages 1
Total                                    194 of 208   93 %
======================================== ============ ===========================================

The customer's table gives 151 blocks. The difference of 43 is the 32 extra blocks of the frame
buffers, the 8 of the neighbour table, one more for the port bitmaps (their 16 blocks use 32 of 36
bits per word, where the customer's 15 pack all 36) and the 2 of the activity maps. The external
figure of 151 cannot hold the buffers that out-of-order departure and the four-frame burst need, so
the design keeps 194 and records this arithmetic.

The logic estimate is 54,900 of 83,640 LUTs (66 %), which is the customer's 52,400 plus 2,500 for the
fabric and the neighbour table. The same figures hold for both grades, because the two parts differ
only in speed.
