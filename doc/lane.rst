Lanes, fabric and neighbour table
=================================

Every port has one lane on ``core_clk``. The lane reads each frame's header from the ingress
buffer's header slots, decides what happens to the frame, asks the table for its binding and moves
the frame through the fabric into an egress buffer, rewriting it on the way. Lanes 0 to 3
(subscriber) look up the internal index and send inserts to the table engine. Lanes 4 to 7
(provider) look up the external index and read the neighbour table for the destination Ethernet
address. The ``LANE`` parameter selects the kind, and both kinds are built from the same sources.

=========================== ==================================================================
Module                      Job
=========================== ==================================================================
``parser``                  reads header words 0 to 12, applies the checks, builds the key and
                            the partial checksums
``descriptor_queue``        16 descriptors from parse to reclaim, lookup, insert and neighbour
                            requests, departure order, dispatch to the slots
``transfer`` (two)          one frame at a time from the ingress buffer to its sink, rewritten
``lane``                    the above, the shared ingress read port, lookup formatting
``fabric``                  17 sources to 9 sinks, one frame per grant
``neighbour_table``         two banks of 1,024 entries, read by lanes 4 to 7, written by the host
``port_stats``              32-bit event counters with a read, a write and a clear
=========================== ==================================================================

The configuration comes from ``lane_pkg`` as ``global_config_t`` (public addresses,
``sub_addr_index``, ``addr_owner``, port range) and one ``port_config_t`` per port (``port_mac``,
``port_gateway``, ``sub_prefix``, ``sub_mask``, ``next_hop_mac``). The register block drives them.

Frame path
----------

The parser waits for ``header_valid``, reads words 0 to 12 of the slot one per cycle, compares the
fields with the configuration in the next cycle and applies the checks of :doc:`processing` in
order in the cycle after. It then offers one result to the descriptor queue and pulses
``header_take``. A frame therefore costs the parser 18 cycles, against 50 cycles per minimum frame
at 75 MHz. Words 13 to 15 are never read, because a long frame writes them after the header is
published.

The result carries the decision (lookup, host with a reason, or drop with a cause), the egress
length max(60, 14 + total length), the lookup key, an 8-bit flow hash of that key, and two partial
ones' complement sums. The IPv4 partial sum already holds the TTL decrement and the removal of the
old address. The layer 4 partial sum holds the removal of the old address and port (TCP, UDP) or of
the identifier (ICMP).

The queue takes a descriptor for the frame and sends the lookup. A hit makes the frame ready at
once on a subscriber lane. On a provider lane the neighbour table is read first, and a missing
entry sends the frame to the host. Statuses are taken in frame order as the ingress buffer
publishes them, whether or not the lookup has returned.

A ready frame is handed to a free transfer slot by the dispatcher. The dispatcher reads the
descriptor in one cycle, adds the new address and port into the partial sums in the next, folds the
sums into the final checksums in the third and loads the slot in the fourth. It handles one frame at
a time, and the two slots share it. The slot asks its sink for the frame's word count, writes the
start word when granted, then the data words and finally the end word.

Descriptor states
-----------------

============= ====================================================================
State         Meaning
============= ====================================================================
free          not in use
lookup        lookup sent, no result yet
nb pending    provider hit, neighbour read not sent yet
nb wait       neighbour read sent
parked        subscriber miss, waiting for a good status and the insert port
insert        insert sent, no result yet
ready         can depart once the departure rule allows
moving        in a transfer slot
done          granted and sent, or dropped, waiting for reclaim
============= ====================================================================

Besides its state a descriptor holds whether it may go by cut-through, whether it goes to the host
and with which reason, its outcome for the counters, its status once taken, its flow hash, and one
bit per older descriptor that it must wait for.

Departure rules
---------------

A ready frame departs when both of the following hold.

* It is a hit (cut-through) and its status is not known to be bad, or it is any other frame and its
  status is known and good. Parked misses, frames sent to the host and frames that an insert
  resolved are store-and-forward.
* Every older descriptor with the same flow hash has been granted its sink or dropped.

The second rule is kept with a dependency mask. When a frame gets its descriptor, it records every
live descriptor with its flow hash that has not yet been granted or dropped. A bit clears when that
descriptor is granted or dropped. A hash collision only adds a wait, so order within a flow is never
broken. The oldest departing frame is dispatched first.

A status is bad when the receiver marked it bad, or when the frame is shorter than 14 bytes plus its
IPv4 total length and the decision was taken after that check in the order of :doc:`processing`. A
ready or parked frame whose status turns bad is dropped. A frame already in a slot is finished with
a bad end word: the slot stops reading, fills the remaining data words with zeros, so that the
egress buffer sees as many data words as the start word announced, and marks the end word bad.

At most 12 frames can be parked or waiting for their insert. A miss that finds 12 is dropped and
counted. One insert is outstanding per lane at a time, the oldest parked frame with a good status
first. A new or existing binding makes the frame ready as a store-and-forward hit, and a failed
insert sends it to the host with ``EXC_INSERT_FAIL``.

Reclaim
-------

Descriptors are reclaimed in order. The head is reclaimed once it is done and its status has been
taken, and its outcome is counted then. Note that the counters of a frame therefore wait for every
older frame of the port, including a parked one.

``release_count`` is the first word of the oldest live frame. While the queue is empty it stays at
the first word of the last reclaimed frame, and it moves past that frame when the next header is
parsed. Until the lane is enabled after ``resync_done``, ``release_count`` follows the buffer's
``read_count``, so the two agree when the buffer starts to use it. The 11-bit start of a frame is
formed from the 10-bit ``header_start`` and ``release_count``, because a frame never starts more than
1,023 words after the release point.

Transfer slots
--------------

A lane has one ingress read port and two slots. When both slots want a word, they take the port in
turn, so each still moves 37.5 million words a second (1.2 Gb/s) at 75 MHz. A single slot gets every
cycle. A slot reads a word only when the synchronized ``write_count`` shows it written, which paces a
cut-through frame behind its own arrival. A distance of more than 1,984 words from the frame start
to ``write_count`` is read as a pointer that still trails the header, and nothing is read until it
catches up.

A slot on the host sink sends the frame as received (``length`` from the status) with the start word
carrying the reason and the source port. A slot on an egress port sends the egress length and
rewrites the words below.

====== ============================================ ============================================
Word   Subscriber lane (outbound)                   Provider lane (inbound)
====== ============================================ ============================================
0      destination MAC (next hop of egress port)    destination MAC (neighbour entry)
1      destination MAC, source MAC                  destination MAC, source MAC
2      source MAC (``port_mac`` of egress port)     source MAC (``port_mac`` of egress port)
5      TTL minus one                                TTL minus one
6      IPv4 checksum, new source address            IPv4 checksum
7      new source address                           new destination address
8      new source port (TCP, UDP)                   new destination address
9      ICMP checksum and identifier                 new destination port (TCP, UDP), or ICMP
                                                    checksum and identifier
10     UDP checksum                                 UDP checksum
12     TCP checksum                                 TCP checksum
====== ============================================ ============================================

A UDP checksum of zero is sent as zero, and a computed zero is sent as 0xFFFF. A subscriber lane
sends to ``addr_owner`` of the binding's address, which must be a provider port (4 to 7). A provider
lane sends to the binding's ``sub_port``.

Fabric
------

Each sink runs its own arbiter. When idle, it picks among the sources that request it, starting
after the source it served last. It then compares the chosen frame's word count with
``free_words`` and checks ``port_ready``. If both allow, it grants the source until the source's
end word passes. Otherwise it pulses ``source_drop`` for one cycle, and the source drops the frame
and counts it. A source must not hold its request after a drop, and the fabric ignores a dropped
source's request in the cycle of the drop pulse.

========== =============================================================
Phase      Cycles
========== =============================================================
pick       1, from the request to the chosen source
fetch      1, the chosen word count is registered
decide     1, grant or drop
busy       one per word, the source may leave gaps between words
settle     3 after the end word, so that ``free_words`` counts the frame
========== =============================================================

Every word is registered once on its way to the sink. The fabric assumes that ``free_words``
counts a written word within three cycles of the write.

Neighbour table
---------------

The table has two banks of 1,024 entries in eight DP16KD. An entry holds a valid bit, a 22-bit tag
(``addr[31:10]``) and a 48-bit Ethernet address. Bank b is indexed by ``addr[9:0]`` xor
``h3_neighbour<b>(addr[31:10])`` from ``h3_tables_pkg``. A lookup reads both banks in the same cycle,
and a valid entry whose tag matches is a hit. The four provider lanes share the read port round
robin, one lookup per cycle. The response (``response_valid`` for the requesting lane,
``response_hit``, ``response_mac``) comes four cycles after the request is accepted.

The host writes one entry per cycle through ``host_write`` with the bank, the index and the entry.
A lookup that reads an entry in the cycle it is written returns the written entry, because the
block RAM result is undefined in that case. The host places entries and moves them on a collision.

Events and statistics
---------------------

A lane reports each event as a one-cycle pulse in ``lane_event_t``.

===================== ====================================================================
Field                 Pulse
===================== ====================================================================
frame                 a frame is reclaimed, whatever its outcome
forwarded             it was sent with a good end word
to_host               it was sent to the host exception queue
drop_fcs              its status had an FCS error
drop_length           its status had a length error
drop_aborted          its status was aborted
drop_overflow         its status was an overflow
drop_not_for_box      unicast to another address, or inbound to an address not ours
drop_malformed        IPv4 header checksum, total length, short layer 4 header, or a frame
                      shorter than its total length
drop_policy           source address outside the port's prefix
drop_inbound_miss     inbound lookup miss or uncorrectable record
drop_park_full        a miss found 12 frames parked
drop_no_room          the sink refused the frame (no room or port not ready)
cut_through_bad       a cut-through frame was ended with a bad end word
lookup_hit            a lookup result was a hit
lookup_miss           a lookup result was not a hit
insert_sent           an insert was accepted by the table engine
insert_failed         an insert result was a failure
neighbour_miss        a neighbour read found no entry
===================== ====================================================================

The frame outcome pulses (the first 14) fire at reclaim, at most one frame per cycle. A status error
takes precedence over the decision, as in :doc:`processing`. ``port_stats`` counts the pulses in
32-bit wrapping counters. A write to a counter, or a clear of all counters, takes effect first and
an event in the same cycle is then added, so the counter reads the written value plus one. A read
returns the counter two cycles after ``read_index`` is set.

Verification
------------

``make lane-test`` runs two testbenches with Icarus. ``lane_tb`` connects a subscriber lane (0) and
a provider lane (4) to behavioural ingress buffers, a lookup model with a six-cycle latency, a table
engine model, the real neighbour table and fabric, and nine egress sinks. Every output frame is
compared byte for byte with a frame that the testbench builds from the binding with checksums
recomputed from scratch, and every IPv4, TCP, UDP and ICMP checksum that leaves is summed again over
the whole frame. ``port_stats_tb`` checks the counters.

The results below are from ``make lane-test`` on 2026-12-21.

======================== ==========================================================================
Test                     Result
======================== ==========================================================================
outbound_translation     pass: UDP, TCP, ICMP echo and a frame with a trailer
inbound_translation      pass: neighbour hits in both banks, neighbour miss to host, inbound miss
cut_through_hit          pass: egress start at cycle 759, before the ingress end at cycle 1,470
cut_through_bad_status   pass: FCS error after the start gives a bad end word
cut_through_short_frame  pass: a frame shorter than its total length ends bad, counted malformed
miss_insert              pass
park_limit               pass: 12 parked, the 13th dropped, 12 sent after the inserts
two_slot_order           pass: A waits in slot 1 for a busy sink, B of the same flow follows it
short_behind_long        fail: see below
udp_zero_checksum        pass: zero stays zero, a computed zero is sent as 0xFFFF
sink_without_room        pass: dropped and counted, the next frame is sent
exceptions               pass: eight reasons to the host, four drop causes
minimum_frame_stream     pass: 24 minimum frames on each lane with lookup stalls
port_stats_tb (8 tests)  pass
======================== ==========================================================================

``short_behind_long`` checks the latency budget of a 64-byte frame. The frame may spend 0.98 µs in
the box. Less 512 ns of arrival and about 100 ns on the way out, its end word must reach the egress
buffer within 27 core cycles (75 MHz) of its last ingress word. The lane needs 56 cycles for such a
frame alone and 70 cycles behind a 1,518-byte store-and-forward frame that shares the read port. The
frame does pass the long frame, which ends 308 cycles later. The header is published only 8 bytes
before the end of a 64-byte frame, so the parse (18 cycles), lookup, neighbour read, dispatch,
grant and the 16-word transfer all follow the frame's arrival. This is a known miss.

``make lane-test-planted`` runs ``lane_tb`` on four copies of the RTL, each with one fault (ordering
rule off, wrong TTL term in the checksum, park limit off by one, TTL not decremented), and passes
only if each copy fails a test that the unmodified design passes. A copy of ``port_stats`` in which
an event cancels a racing write was run once by hand against ``port_stats_tb``, and two of its tests
failed.

The testbench does not cover core resets, ``resync_done``, uncorrectable or sweeping lookup
results, a drop because ``port_ready`` is low, a host write colliding with a neighbour read, lanes
other than 0 and 4, or the real ingress and egress buffers.

Timing and size
---------------

Each unit is placed and routed alone with ``nextpnr-ecp5 --out-of-context`` for the LFE5U-85F,
CABGA381, speed 7, against 100 MHz, a third above the 75 MHz core clock, because the full device
takes that margin back. The figures are from ``make lane-timing`` on 2026-12-21, seed 1.

==================== =========== ======== ======= ======= =========================
Unit                 Fmax (MHz)  LUT4     CCU2C   FF      RAM
==================== =========== ======== ======= ======= =========================
lane, ``LANE=0``     110.8       4,613    296     2,896   50 DPR16X4 (LUT RAM)
lane, ``LANE=4``     104.3       3,563    293     2,801   57 DPR16X4 (LUT RAM)
fabric               106.3       8,157    82      846     none
neighbour table      129.7       680      0       440     8 DP16KD
``port_stats``       not placed  1,646    306     640     none
==================== =========== ======== ======= ======= =========================

Every unit meets 100 MHz alone, and the provider lane has the least margin (4%). Hold was not
analysed in these runs. ``port_stats`` was only synthesized.

The plan allows about 1,800 LUTs per lane, 2,500 for the fabric with the neighbour table, and
500 per port for policy and statistics. Eight lanes take about 32,700 LUT4 and 2,360 CCU2C, and
the fabric with the neighbour table about 8,800 LUT4, which exceeds their budgets by about 24,600
LUT4. Eight ``port_stats`` would take another 13,200 LUT4 against 4,000. The
fabric cost is the full 17-to-1 word multiplexer at each of the nine sinks. The lane cost is the
16-descriptor scan kept in flip-flops, the dependency mask and the two slots. :doc:`budgets` has to
carry the difference until these units are reduced.
