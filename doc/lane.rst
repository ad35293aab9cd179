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
``parser``                  reads header words 0 to 9, applies the checks, builds the key and
                            the partial checksums
``descriptor_queue``        16 descriptors, lookup, insert and neighbour requests, statuses,
                            departure order, dispatch, reclaim of the ingress buffer
``transfer`` (two)          one frame at a time: fabric request, read pacing, word operations
``word_path``               the lane's one read port and word bus, rewrite of every word
``lane``                    the above, lookup formatting
``fabric``                  17 requesters, 9 word buses, 9 sinks, one frame per grant
``neighbour_table``         two banks of 1,024 entries, read by lanes 4 to 7, written by the host
``port_stats``              32-bit event counters with a read, a write and a clear
=========================== ==================================================================

The configuration comes from ``lane_pkg`` as ``global_config_t`` (public addresses,
``sub_addr_index``, ``addr_owner``, port range) and one ``port_config_t`` per port (``port_mac``,
``port_gateway``, ``sub_prefix``, ``sub_mask``, ``next_hop_mac``). The register block drives them.

Frame path
----------

The ingress buffer publishes a header when 10 words (40 bytes) are written. The parser starts
reading in the cycle it sees ``header_valid`` and reads words 0, 1 and 3 to 9, one per cycle,
because the header port reads one word at a time and word 2 holds only source MAC bytes. Each
field is compared with the configuration as its word arrives, so the checks of :doc:`processing`
are applied in order in the cycle after the last word. The result is offered in the next cycle,
and the lookup request is registered when the queue takes it. A frame costs the parser 13 cycles,
against 50 cycles per minimum frame at 75 MHz.

The result carries the decision (lookup, host with a reason, or drop with a cause), the egress
length max(60, 14 + total length), the lookup key, an 8-bit flow hash of that key, and two partial
sums. The IPv4 sum holds the old checksum, the TTL decrement and the removal of the old address.
The ICMP sum holds the old checksum and the removal of the old identifier. For TCP and UDP the
checksum lies beyond word 9, so the sum holds only the removal of the old address and port, and
the word path patches the checksum as it streams past.

On a hit a subscriber frame is ready at once. A provider frame first reads the neighbour table,
straight from the lookup result when the table port is free, and a missing entry sends the frame
to the host. Statuses are taken in frame order as the ingress buffer publishes them, whether or
not the lookup has returned.

Cut-through and complete frames
-------------------------------

A hit departs by cut-through only when more than 16 of its egress words were still to be written
when it was parsed (``CUT_MIN_WORDS``). Any other frame waits until its status is known and good,
and its start word then carries ``START_COMPLETE_BIT``, so that the transmitter starts after the
start word and one data word. A 64-byte frame is therefore never sent by cut-through. Its lookup
returns at about the time its status does, and the transmitter could not start before its end
word in any case. Starting complete saves the 17-word transfer from its latency, and when the
other slot is busy the saving doubles. A frame whose status is known when it is dispatched starts
complete whatever its length. Parked misses, frames sent to the host and frames that an insert
resolved always wait for their status.

Descriptors
-----------

A frame takes a free descriptor and an entry of the reclaim queue when it is parsed. The
descriptor is freed when the frame has left or been dropped and its status has been taken, in any
order. The frame's outcome pulses are counted then, at most one frame per cycle.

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
done          granted and sent, or dropped, waiting to be freed
============= ====================================================================

Besides its state a descriptor holds its cut-through and host flags, its exception reason, its
outcome for the counters, its status once taken, its flow hash and a pointer to its predecessor.

What every descriptor must show at once is kept in flip-flops: the one-hot state, the
cut-through, status-known, bad-status, ordering and newest flags, the flow hash and a one-hot
predecessor. Every field read for one descriptor at a time is kept in LUT RAM (``TRELLIS_DPR16X4``,
16 words with one synchronous write port and one asynchronous read port). Each such array is
written from one place, and yosys gives each read address its own copy. Where a field can change
after the parse from several places, the flip-flops hold only a short code that says where its
value lives.

================= ================================== ==============================================
Field             Written                            Read
================= ================================== ==============================================
start, length,    at the parse                       at the fetch into a slot
rewrite terms
host and reason   at the parse                       at the fetch, unless a 2-bit code in flops
                                                     names a later host reason (uncorrectable
                                                     record, failed insert, no neighbour)
drop outcome      at the parse                       at the free, when the 3-bit outcome code in
                                                     flops names the parse
slot outcome      by each slot when it finishes,     at the free, when the outcome code names
                  one array per slot                 that slot
status length,    when the status is taken           at the fetch, at the free and, for the bad
bad kind                                             kind, by each slot (``BAD_NONE`` until the
                                                     status is known)
binding           by a lookup or insert result       at the fetch and, on a provider lane, for a
                                                     late neighbour read
neighbour MAC     by the neighbour result            at the fetch
key               at the parse                       for the insert request
reclaim entry     at the parse                       for the reclaim head
================= ================================== ==============================================

The other outcome codes (status drop, full park, inbound miss) are constants, so they need no
array.

Statuses are matched to descriptors through a 16-entry FIFO filled in parse order. The reclaim
queue has 64 entries, one per parsed frame in arrival order, each with the frame's start word and
its descriptor. An entry is done when its descriptor is free or holds a later entry. A live
descriptor never holds the head's index for another frame, because the queue never wraps onto
its head. ``release_count`` is the start of the oldest entry not yet done. Done entries leave the head one per cycle. With every entry done,
``release_count`` stays at the start of the newest frame until the next frame is parsed, because
a frame's end is the next frame's start. Until the lane is enabled after ``resync_done``,
``release_count`` follows the buffer's ``read_count``. The 11-bit start of a frame is formed from
the 10-bit ``header_start`` and ``release_count``, because a frame never starts more than 1,023
words after the release point.

Departure rules
---------------

A ready frame is dispatched when both of the following hold.

* It goes by cut-through and its status is not known to be bad, or its status is known and good.
* It has no predecessor. A frame that goes to a lookup or to the host takes as predecessor the
  newest live frame with the same flow hash that is not yet cleared. A frame is cleared once it
  has been granted its sink or dropped and has no predecessor itself, and its successor drops the
  pointer in the next cycle.

A dropped frame therefore keeps the place of its own predecessor, so a frame of the flow behind it
cannot pass an older frame still waiting. A descriptor is freed only when cleared. A hash
collision only adds a wait. Among eligible frames the dispatcher rotates from the last one picked.

A status is bad when the receiver marked it bad, or when the frame is shorter than 14 bytes plus its
IPv4 total length and the decision was taken after that check in the order of :doc:`processing`. A
ready or parked frame whose status turns bad is dropped. A frame already in a slot is finished with
a bad end word: the slot stops reading, fills the remaining data words with zeros, so that the
egress buffer sees as many data words as the start word announced, and marks the end word bad.

At most 12 frames can be parked or waiting for their insert. A miss that finds 12 is dropped and
counted. One insert is outstanding per lane at a time. A new or existing binding makes the frame
ready as a store-and-forward hit, and a failed insert sends it to the host with
``EXC_INSERT_FAIL``.

Dispatch and transfer slots
---------------------------

The eligible frames are registered, the pick is registered in the next cycle, and the descriptor
is read and loaded into an idle slot in the cycle after. The slot then asks its sink at once. One
adder, shared by both slots, finishes the checksums in the next three cycles: the IPv4 checksum
first, then the ICMP checksum or the TCP and UDP patch term. They are in place long before data
word 6, which cannot leave before the grant, the start word and six more words. A testbench
assertion checks this.

A slot issues one operation per cycle on the lane's read port: the start word, a data word, a
zero fill word or the end word. When both slots have one, they alternate, so each still moves
37.5 million words a second (1.2 Gb/s) at 75 MHz. A single slot gets every cycle. A data word is
read only when the synchronized ``write_count`` shows it written, which paces a cut-through frame
behind its own arrival. A distance of more than 1,984 words from the frame start to
``write_count`` is read as a pointer that still trails the header. The end word waits for the
frame's status.

The word path takes three cycles. It registers the operation, then the read word with the new
half words chosen for it, the checksum half to patch and its two tests (zero, and equal to the
patch term), then the rewritten word, which drives ``source_valid``,
``source_slot`` and ``source_word``. A slot can be loaded again two cycles after its end word is
issued, because the word path has by then taken every field of the old job.

A slot on the host sink sends the frame as received (``length`` from the status) with the start
word carrying the reason and the source port. A slot on an egress port sends the egress length and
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
10     UDP checksum, patched                        UDP checksum, patched
12     TCP checksum, patched                        TCP checksum, patched
====== ============================================ ============================================

A patched checksum is the ones' complement of the old value plus the patch term. A UDP checksum of
zero is sent as zero, and a computed zero is sent as 0xFFFF. For a nonzero old value the sum
is zero exactly when the patch term equals the old value, so the word path tests that equality a
stage early, and a simulation assertion compares it with the adder on every patched UDP word. A
subscriber lane sends to
``addr_owner`` of the binding's address, which must be a provider port (4 to 7). A provider lane
sends to the binding's ``sub_port``.

Receive port down
-----------------

The ``rx_down`` input is high while the port's receive domain is held in reset for any cause,
isolation by the clock monitor or a reset from a register. The top level drives it from
``rx_in_reset`` of the port's MAC, which is already synchronized to ``core_clk``, and the lane
registers it once more. A frame that was arriving when the domain went into reset will never be
written further, and the receive side closes it with an aborted status only when the domain
leaves reset. Its cut-through transfer, paced by a ``write_count`` that no longer moves, would
otherwise hold its sink until then.

While ``rx_down`` is high, a slot whose frame did not start complete stops waiting for ingress
words. When its next data word is not yet written, it fills the remaining data words with zeros
and ends the frame with a bad end word marked aborted. A slot that has sent every data word and
waits for the status sends that end word at once. The sink is released and the slot is free two
cycles after the end word. The descriptor goes to done with outcome ``OUT_CUT_BAD`` and waits
for its status. When the domain leaves reset and the aborted status arrives, the descriptor is
freed without a second transfer, and the frame is counted in ``cut_through_bad`` and
``drop_aborted``. An end word sent this way is aborted even if a good status turns up later.

A frame whose status is not yet known when ``rx_down`` is high loses its cut-through flag for
good, so it waits for its status like a store-and-forward frame. The frame left open by the
reset is then dropped when its aborted status arrives and never takes a sink. Frames whose
status is already known, and every frame of other lanes, leave as usual.

The sink is freed at most two cycles per data word still owed, plus 16 cycles, after ``rx_down``
reaches the lane. The factor of two covers the other slot taking every second read cycle. For a
1,518-byte frame (380 data words) this is at most 776 cycles, 10.3 µs at 75 MHz, in the worst
case of a frame stopped just after its start word with the other slot busy.

Fabric
------

Every transfer slot and the host injection source request a sink with the frame's word count
(17 requesters). Words travel on one bus per lane, tagged with the slot, and on the host's own bus
(9 word buses). Each sink selects among the 9 buses, which costs a 9-to-1 multiplexer per sink
instead of a 17-to-1.

Each sink runs its own arbiter. When idle, it picks among the requesters that ask for it, starting
after the one it served last, and registers the chosen word count with the pick. In the next cycle
it compares the count with ``free_words`` and checks ``port_ready``. If both allow, it pulses
``source_grant`` and writes every word that the owner's bus carries with the owner's slot until the
end word passes. Otherwise it pulses ``source_drop`` for one cycle, and the requester drops the
frame and counts it. The grant is a pulse, so a slot that already asks for its next frame cannot
take the grant of a frame whose end word is still in its word path.

========== =============================================================
Phase      Cycles
========== =============================================================
pick       1, the chosen requester and its word count are registered
decide     1, grant or drop
busy       one per word, the source may leave gaps between words
settle     3 after the end word, so that ``free_words`` counts the frame
dropped    1 after a drop, while the dropped requester still asks
========== =============================================================

The data, slot and valid bits of the word buses are selected and registered once on their way to
the sink. Only two flag bits pass the switch, because a word is a data, start or end word. A count
above 511 words is refused. The fabric assumes that ``free_words`` counts a written word within
three cycles of the write.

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
frame                 a descriptor is freed, whatever its outcome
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

The frame outcome pulses (the first 14) fire when the descriptor is freed, at most one frame per cycle. A status error
takes precedence over the decision, as in :doc:`processing`. ``port_stats`` counts the pulses in
32-bit wrapping counters. A write to a counter, or a clear of all counters, takes effect first and
an event in the same cycle is then added, so the counter reads the written value plus one. A read
returns the counter two cycles after ``read_index`` is set.

Verification
------------

``make lane-test`` runs two testbenches with Icarus. ``lane_tb`` connects a subscriber lane (0) and
two provider lanes (4 and 5) to behavioural ingress buffers, a lookup model with a six-cycle latency, a table
engine model, the real neighbour table and fabric, and nine egress sinks. The ingress model
publishes a header 3 cycles after its tenth word, a status 4 cycles after its end word and the
write pointer 3 cycles late, and leaves a gap of 5 word times between frames. It can stop
writing a frame at a chosen word and later close it with an aborted status, as the receive side
does around a reset of its domain. Lane 5 shares the external lookup model behind lane 4 and
reads the neighbour table on its second port. Every output frame is
compared byte for byte with a frame that the testbench builds from the binding with checksums
recomputed from scratch, and every IPv4, TCP, UDP and ICMP checksum that leaves is summed again over
the whole frame. A frame whose start word is marked complete must end good, and every frame to the
host must be marked complete. ``port_stats_tb`` checks the counters.

The latency tests send 64-byte frames at 2.4 cycles per word, which is 1 Gb/s at 75 MHz, on an
established binding. They measure from the cycle the frame's last ingress word (its end word) is
written to the cycle the egress sink holds enough of the frame for the transmitter to start: the
start word and one data word of a complete frame, else the end word or 16 data words. The frame's
own latency must stay under 984 ns (:doc:`budgets`). Less 512 ns on the wire, 32 ns of receive
pipeline, 24 ns of egress pointer crossing and 88 ns of transmit start, preamble and output,
328 ns remain, so the target is 24 core cycles.

The results below are from ``make lane-test`` on 2026-12-21.

============================== ====================================================================
Test                           Result
============================== ====================================================================
outbound_translation           pass: UDP, TCP, ICMP echo and a frame with a trailer
inbound_translation            pass: neighbour hits in both banks, neighbour miss to host, inbound
                               miss
cut_through_hit                pass: egress start at cycle 792, before the ingress end at cycle 1,520
cut_through_bad_status         pass: FCS error after the start gives a bad end word
cut_through_short_frame        pass: a frame shorter than its total length ends bad, counted
                               malformed
miss_insert                    pass
park_limit                     pass: 12 parked, the 13th dropped, 12 sent after the inserts
two_slot_order                 pass: A waits in slot 1 for a busy sink, B of the same flow follows it
order_after_drop               pass: B of A, B, C is dropped while A waits, C still follows A
descriptors_any_order          pass: 24 frames leave while an older frame waits for its sink
latency_alone_provider         pass: 20 cycles (first egress word at 19)
latency_alone_subscriber       pass: 16 cycles (first egress word at 15)
latency_behind_long_other_sink pass: 20 cycles behind a 1,518-byte cut-through frame to port 2
latency_behind_long_same_sink  pass: 20 cycles behind a 1,518-byte cut-through frame to port 1
short_behind_long              pass: 21 cycles behind a 1,518-byte frame to the host, which shares
                               the read port, and the short frame leaves first
udp_zero_checksum              pass: zero stays zero, a computed zero is sent as 0xFFFF
sink_without_room              pass: dropped and counted, the next frame is sent
exceptions                     pass: eight reasons to the host, four drop causes
minimum_frame_stream           pass: 24 minimum frames on each lane with lookup stalls
cut_through_port_down          pass: a 1,518-byte cut-through frame stops at word 125 and
                               ``rx_down`` rises 64 cycles later. Its bad end word reaches sink 0
                               263 cycles after ``rx_down`` with 255 words owed (bound 526), a
                               64-byte frame from lane 5 then leaves on sink 0, and the aborted
                               status frees the descriptor with no second frame
port_down_at_frame_end         pass: every data word was sent and the slot waits for the status
                               when ``rx_down`` rises, and the aborted end word follows 7 cycles
                               later
port_down_before_hit           pass: a long frame whose hit returns after ``rx_down`` rose never
                               starts, and is dropped as aborted
port_stats_tb (8 tests)        pass
============================== ====================================================================

With the lane at 20 cycles, the own latency of a 64-byte frame on a provider lane is about
512 + 32 + 267 + 24 + 88 = 923 ns on grade 7. The six-cycle lookup of the model is an assumption.
Each further cycle of the real lookup pipeline adds a cycle on a provider lane, whose lookup and
neighbour read return after the status. A subscriber lane waits for the status, so it has about
eight cycles in hand.

``make lane-test-planted`` runs ``lane_tb`` on copies of the RTL, each with one fault (ordering
rule off, wrong TTL term in the checksum, park limit off by one, TTL not decremented, a dropped
frame giving up its predecessor, a slot that ignores ``rx_down``, a descriptor that keeps its
cut-through flag while ``rx_down`` is high), and passes only if each copy fails a test that the unmodified
design passes. A copy of ``port_stats`` in which an event cancels a racing write was run once by
hand against ``port_stats_tb``, and two of its tests failed.

``make lane-trace-compare`` checks that a change to the lane keeps its behaviour to the cycle. It
runs ``lane_tb`` twice, once with the lane sources of the commit named by ``LANE_TRACE_REF``
(``HEAD`` by default) and once with the working copy, and ``lane_trace`` writes every valid lane
output of the three lanes in every cycle: words and requests to the fabric, lookup, insert and
neighbour requests, ingress reads, takes, events and ``release_count``. The two traces must be
identical. ``LANE_TRACE_PLANT`` takes a file and a sed edit, in the form that
``lane-test-planted`` uses, to plant a fault in the working copy. The trace covers only what the
testbench drives, so it says nothing about the cases listed below.

The testbench does not cover core resets, ``resync_done``, uncorrectable or sweeping lookup
results, a drop because ``port_ready`` is low, a host write colliding with a neighbour read, lanes
other than 0, 4 and 5, a full reclaim queue, or the real ingress and egress buffers. Of the
``rx_down`` rules it does not cover ``rx_down`` on a subscriber lane, both slots of one lane
abandoned at once, or a good status that arrives after its frame was abandoned.

Timing and size
---------------

Each unit is placed and routed alone with ``nextpnr-ecp5 --out-of-context`` for the LFE5U-85F,
CABGA381, speed 7, against 100 MHz, a third above the 75 MHz core clock, because the full device
takes that margin back. The figures are from ``make lane-timing-0``, ``lane-timing-4`` and
``lane-timing-fabric`` on 2026-12-21, seed 1. LUT4 and CCU2C are the ``synth_ecp5`` counts, and
the placed LUT4 total also counts the carry and RAM slices. The two lane rows are from the runs
of 2026-12-21 after the descriptor storage moved to LUT RAM. The fabric, the neighbour table and
``port_stats`` did not change and were not run again.

==================== =========== ======== ======= ============ ======= =========================
Unit                 Fmax (MHz)  LUT4     CCU2C   Placed LUT4  FF      RAM
==================== =========== ======== ======= ============ ======= =========================
lane, ``LANE=0``     102.7       3,882    342     5,016        2,246   75 DPR16X4 (LUT RAM)
lane, ``LANE=4``     112.2       3,389    339     4,559        2,173   82 DPR16X4 (LUT RAM)
fabric               113.0       6,221    269     6,759        900     none
neighbour table      129.7       680      0                    440     8 DP16KD
``port_stats``       not placed  1,646    306                  640     none
==================== =========== ======== ======= ============ ======= =========================

Every unit meets 100 MHz alone. The subscriber lane has 2.7% margin, and its critical path runs
in a transfer slot from ``more_data`` to the read address (9.74 ns). The provider lane's runs in
the word path from the registered checksum half through the patch adder to ``source_word``
(8.92 ns). Hold was not analysed in these runs, and only seed 1 was run.

The LUT4 count of ``synth_ecp5`` moved by up to 120 between two builds that differ only in a
register enable, so compare placed totals or the ``-nowidelut`` counts below rather than single
``synth_ecp5`` figures. Synthesized with ``synth_ecp5 -nowidelut``, the descriptor queue takes
2,395 LUT4 on a subscriber lane and 2,153 on a provider lane, and the whole lane 3,691 and 3,207.

The plan allows about 1,800 LUTs per lane and 2,500 for the fabric with the neighbour table. A lane
takes 3,390 to 3,880 LUT4 and the fabric 6,221, so eight lanes and the fabric with the neighbour
table take 29,084 and 6,901 LUT4 and exceed their budgets by about 19,100 LUT4 (:doc:`budgets`).
What remains of the descriptor queue is mostly control that every descriptor needs in parallel.
Measured by removing one part at a time from a subscriber queue (``-nowidelut``, not a design
change), the flow ordering (flow hash compare, newest flag, one-hot predecessor and its clear)
takes about 460 LUT4, the selection of the egress port's two MAC addresses from ``port_config``
about 290, and the shared checksum adder about 125. In the fabric, each 9-to-1 selection of
a 35-bit bus maps to about 280 LUT4 with ``synth_ecp5``, so the nine sinks take about 2,500 LUT4
for data alone. The rest is the per-sink round robin over 17 requesters and the selection of the
word count.
