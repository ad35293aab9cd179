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
``descriptor_queue``        16 descriptors, flow order, lookup, insert and neighbour requests,
                            statuses, reclaim of the ingress buffer, frame outcomes
``ready_lists``             nine ready lists, sink requests, offer acceptance, head drops
``transfer`` (two)          one frame at a time: read pacing, word operations, isolation
``word_path``               the lane's one read port and word bus, rewrite of every word
``lane``                    the above, slot loading, checksum finish, lookup formatting
``fabric``                  9 sinks, each picking among the lanes and host injection
``neighbour_table``         two banks of 1,024 entries, read by lanes 4 to 7, written by the host
=========================== ==================================================================

The configuration comes from ``lane_pkg`` as ``global_config_t`` (public addresses,
``sub_addr_index``, ``addr_owner``, port range) and one ``port_config_t`` per port (``port_mac``,
``port_gateway``, ``sub_prefix``, ``sub_mask``, ``next_hop_mac``). The register block drives them.

Frame path
----------

The ingress buffer publishes a header when 4 words (16 bytes) are written, and the parser follows
the rest of the header as it arrives. It starts in the cycle it sees ``header_valid`` and reads
words 3 to 8, words 0 and 1 and then word 9, one per cycle, because the header port reads one word
at a time and word 2 holds only source MAC bytes. Words 3 to 9 are read only once ``write_count``
shows them written, so the parser waits on each of them while the frame arrives. It stops waiting
when the frame's status is out (a status is waiting and every parsed frame's status has been
taken), because a frame shorter than the header is then complete. Words 0 and 1 are read while
word 9 is still arriving. Each field is compared with the configuration as its word arrives, and
the checks of :doc:`processing` are applied in order and registered in the cycle after the read
of word 9. The result is offered in the next cycle. The descriptor queue passes the lookup to the
pipeline in the cycle it takes the result and registers it only if the pipeline does not take it
then. A frame whose header is complete costs the parser 11 cycles, against 50 cycles per minimum
frame at 75 MHz.

The header checksum is summed from words 3 to 8 as they pass, Ethertype included, starting from
0xF7FF so that an IPv4 Ethertype (0x0800) adds nothing. The raw 20-bit sum S is then a nonzero
multiple of 0xFFFF exactly when the header checksum is good, which is tested without a fold as
S[15:0] equal to the inverse of S[19:16], with S[19:16] nonzero. The two partial sums below are
also built as the words pass. An inverted half word is taken as 0xFFFF less the half word, so each
sum subtracts its half words from a constant, and its last half word is subtracted when the result
is registered.

The result carries the decision (lookup, host with a reason, or drop with a cause), the egress
length max(60, 14 + total length), the lookup key, an 8-bit flow tag (an XOR fold of the key) and
two partial sums. The IPv4 sum holds the old checksum, the TTL decrement and the removal of the old
address. The ICMP sum holds the old checksum and the removal of the old identifier. For TCP and UDP
the checksum lies beyond word 9, so the sum holds only the removal of the old address and port, and
the word path patches the checksum as it streams past.

A frame then takes a descriptor and waits for its lookup. A subscriber hit knows its sink at once.
A provider hit first reads the neighbour table, straight from the lookup result when the table
port is free, and a missing entry sends the frame to the host. The neighbour table has usually
read that entry already, from the record that the external lookup read, and then answers in the
cycle after the request (see `Neighbour table`_). Statuses are taken in frame order as
the ingress buffer publishes them, whether or not the lookup has returned. Once its sink is known
and the rules below allow it, the frame is appended to the ready list of that sink. The head of
each list asks its sink for a grant, and a granted frame is loaded into a transfer slot, which
reads it from the ingress buffer and sends it through the word path.

Cut-through and complete frames
-------------------------------

A hit can be forwarded before its status is known (cut-through) only when more than 16 of its
egress words were still to be written when it was parsed (``CUT_MIN_WORDS``). Any other frame
waits until its status is known and good, and its start word then carries ``START_COMPLETE_BIT``,
so that the transmitter starts after the start word and one data word. A 64-byte frame is
therefore never sent by cut-through. Its lookup returns at about the time its status does, and the
transmitter could not start before its end word in any case. A cut-through frame whose status is
known when its grant is accepted also starts complete, and it then moves at the full word rate.
Parked misses, frames sent to the host and frames that an insert resolved always wait for their
status.

Such a frame enters its ready list before its status is known only once it has passed its
trailer gate (see `Trailer gate`_). Without a trailer that happens only for frames of about 780
bytes or more. Shorter frames wait for their status like any other.

Descriptors
-----------

A frame that the parser sends to a lookup or to the host takes one of 16 descriptors. A frame that
the parser drops takes none. Its outcome is written into the reclaim ring at once.

============= =========================================================================
State         Meaning
============= =========================================================================
free          not in use
lookup        lookup sent, no result yet (a first lookup or a lookup again on release)
neighbour     provider hit, neighbour read waiting for the table port or sent
parked        subscriber miss, waiting for a good status and the insert port
insert        insert sent, no answer yet
follower      miss behind an older frame of the same flow tag, waiting for its release
waiting       sink known, waiting for its predecessors and its status
listed        in the ready list of its sink
moving        granted and loaded into a transfer slot
done          left or dropped, its outcome waiting to be written into the reclaim ring
============= =========================================================================

The states are held one-hot in flip-flops, and a free descriptor has none set. A sent neighbour
read and an insert share one flip-flop, because only provider lanes read the neighbour table and
only subscriber lanes insert, and a lookup again on release sets a second flip-flop beside lookup.
Besides its state, a descriptor keeps in flip-flops only what the lane must see for all descriptors
at once: a status-known and a bad-status flag, the cut-through and host flags, the flow tag, the
predecessor mask and a 2-bit done kind. The done kind names the LUT RAM that holds the outcome of a
done frame, written by the result port, by a head drop or by the slot, and a frame dropped for its
bad status needs none. A lookup result or an answer is decided once, for the descriptor that it
names, so each descriptor decodes only the decision. The predecessor masks are cleared through the
flip-flop reset and loaded through the clock enable, and they take no LUTs.

Every other field is held in LUT RAM (``TRELLIS_DPR16X4``, 16 words with one synchronous write
port and asynchronous read ports) and is written from exactly one place. Yosys gives each read
address its own copy of the RAM.

================== ===================================== ========================================
Field              Written                               Read
================== ===================================== ========================================
start, egress      at the parse                          at the load into a slot
length, rewrite
terms, reason
key                at the parse (subscriber lanes)       for an insert or a second lookup
reclaim entry      at the parse                          at the status, to check the owner, and
                                                         by the pressure scan
binding, sink,     by the result port (lookup result,    at the append, the load and a late
late reason        insert answer, neighbour answer)      neighbour read
neighbour MAC      by the neighbour answer               at the load
status length,     by the status port, for the frame     at the load and by the slot for its end
bad kind           that still owns the descriptor        word
word count, short  at the parse, and by the status port  at the append, the second for host
flag               for the received length               frames
next pointer,      at the append, into the link of the   at a pop, one read for all lists
words, short flag  frame ahead
================== ===================================== ========================================

A descriptor is freed within two cycles after its frame has left or been dropped, whether or not
its status has arrived, but never while a lookup, an insert or a neighbour read that names it is
outstanding and never while it is in a transfer slot. A frame whose status turns bad while its
lookup or neighbour read is outstanding is dropped when the answer arrives. One descriptor is freed
per cycle, the lowest-numbered first, so several frames that end together are freed in turn.

Reclaim ring
------------

Every parsed frame, dropped or not, takes the next of 64 entries of the reclaim ring in arrival
order. An entry holds the frame's start address, its descriptor, its outcome code and its bad kind
once the status is taken. Statuses are matched to frames through a 16-entry FIFO filled in parse
order, which holds the descriptor and the length rule of each frame. A status is taken at most
every second cycle, and not in the cycle after the parse that wrote the only FIFO entry, because
the FIFO head is read a cycle ahead. A status whose descriptor has meanwhile been freed and reused
is written only into the ring.

An entry is done once its frame's outcome has been written. The ring head moves past an entry that
is done and whose status has been taken, at most one per cycle, and the frame's outcome pulses of
``lane_event_t`` fire then. Outcomes are therefore counted in arrival order. ``release_count`` is
the start of the entry at the ring head. With every entry passed, it stays at the start of the
newest frame until the next frame is parsed, because a frame's end is the next frame's start. Until
the lane is enabled after ``resync_done``, ``release_count`` follows the buffer's ``read_count``.
The 11-bit start of a frame is formed from the 10-bit ``header_start`` and ``release_count``,
because a frame never starts more than 1,023 words after the release point. The parser is held
while the ring is full.

Flow order
----------

A frame that goes to a lookup takes a predecessor mask at the parse. The mask holds every live
descriptor with the same flow tag that has not yet entered a ready list, taken from the state at
the start of the cycle. A bit is cleared when its descriptor enters a list or is freed. Frames of
one flow therefore enter one ready list in arrival order and leave in that order. Frames that the
parser sends to the host take no part in the order. A tag collision between two flows only adds a
wait.

A hit with a non-empty mask waits. A miss with a non-empty mask becomes a follower. It sends no
insert, and when its mask empties it looks up again, because equal tags do not prove equal keys. A
second hit then enters its list, and a second miss parks with its own insert. A miss with an empty
mask parks, and its insert request is sent once its status is known and good, so a bad frame never
creates a binding. Every parked frame whose status is good can have its insert in flight at once,
and the answer is matched by ``desc``. A new or existing binding makes the frame a store-and-forward
hit, and a failed insert sends it to the host with ``EXC_INSERT_FAIL``.

Parked frames (parked, insert, follower, or looking up again) and host frames (from the parse until
they leave the host list) together hold at most 12 descriptors, and at most four of them are host
frames. A miss that finds 12, and an exception that finds 12 or four host frames, is dropped and
counted in ``drop_park_full``. Four descriptors therefore always remain for established traffic.
The counts are taken from the states of the previous cycle plus the admissions of that cycle, so a
frame that left the park or the host list in the previous cycle still counts.

Ready lists
-----------

A lane has nine ready lists, one for each egress port and one for the host (list 8). They are
singly linked through one 16-entry next-pointer RAM, with a head, a tail and a non-empty flag per
list. A link also holds the word count and short flag of the frame behind it. Each list keeps
with its head the head's word count, its short flag and its status-known, bad-status and
cut-through flags. They are loaded when the head changes and updated when a status names the head
or ``rx_down`` clears the cut-through flag, so no list selects among the flags of all descriptors.
One frame is appended per cycle, the lowest-numbered eligible descriptor first. A descriptor
is eligible when it is waiting, its predecessor mask is empty, and either its status is known and
good, or it is a cut-through hit whose status is not yet known, which has passed its trailer gate
(see `Trailer gate`_), while ``rx_down`` is low. A waiting
frame whose status turns bad is dropped at once.

The head of every non-empty list requests its sink (``sink_request``) with its descriptor
(``sink_head``) and its word count (``sink_words``). A head requests only while its status is known
and good, or while it is a cut-through frame whose status is not yet known and ``rx_down`` is low,
and only while a transfer slot that can take it is free. The readiness of each head is registered,
so a head that becomes ready requests a cycle late. The request and the acceptance also check the
head's current readiness. A head neither requests nor accepts a grant offer from the cycle after
its bad status is taken, and a cut-through head whose status is unknown does neither while the lane
sees ``rx_down`` high. A head with a bad status is then dropped by the scan below. A grant offered
in the cycle in which a bad status is taken is accepted, and the frame runs in cut-through and ends
with a bad end word.

==================== ===== ========== ==========================================================
Port                 Dir   Width      Meaning
==================== ===== ========== ==========================================================
``sink_request``     out   [8:0]      bit k, the head of list k asks sink k
``sink_words``       out   [8:0][8:0] egress words of the head of list k (start, data and end
                                      words, at most 384)
``sink_head``        out   [8:0][3:0] descriptor of the head of list k
``sink_offer``       in    [8:0]      one-cycle pulse from sink k, a grant offer
``sink_offer_head``  in    [8:0][3:0] the ``sink_head`` that sink k registered at its pick
``sink_offer_drop``  in    [8:0]      one-cycle pulse from sink k, it refuses the head
``sink_accept``      out   [8:0]      in the cycle of the offer, the lane takes the grant or
                                      drops the head
``sink_accept_slot`` out   [8:0]      with an accepted grant, the slot that carries the frame
==================== ===== ========== ==========================================================

An offer for list k is accepted only if ``sink_offer_head[k]`` equals the current head and the
list is not empty. A grant offer also needs the head still to request and a free slot that can take
it. A short head goes to slot 1 when it is free and otherwise to slot 0. When several offers need
slot 0, the lane accepts one by its own rotating priority over the lists and declines the others.
Both slots can be granted in one cycle. Of several drop offers in one cycle the lowest-numbered list
is accepted. An accepted drop offer drops the head and counts it in ``drop_no_room``. A declined
offer changes nothing in the lane. One list is advanced per cycle, the lowest-numbered first,
because the next-pointer RAM has one read port. A list is advanced two cycles after its head
leaves, or later when lower-numbered lists lost their heads at the same time, and until then it
neither requests nor accepts an offer. Its next head can request in the cycle after that.

The lane drops at most one head per cycle by itself, and not in a cycle with any drop offer or with
a grant offer for the same list. In order of priority it drops:

* a head whose status is known and bad, counted by its status,
* a head whose status is still unknown after ``rx_down`` has been high for 16 cycles, which can
  only be the frame that the reset left open and which will close aborted,
* under pressure, the head of a list that takes part, as described below, for space before
  descriptors, counted in ``drop_no_room`` and ``drop_pressure``.

Dead heads are found by a scan that visits one list per cycle, so a pass over the nine lists takes
nine cycles. A frame in the middle of a list whose status turns bad stays there until it reaches
the head.

Pressure drop
~~~~~~~~~~~~~

Space pressure holds while the free ingress space, 1,024 words less the distance from
``release_count`` to ``write_count``, is below one full-size frame (382 words). Only the frame at
the reclaim head returns space, because the ring is reclaimed in order, so under space pressure the
lane drops the head of the list that holds the reclaim-head frame, one frame per pass, until that
frame itself has been dropped or sent. That list must take part, as for descriptor pressure below,
so a reclaim-head frame for a loaded sink is left to leave by itself. A reclaim-head frame that is parked, not yet listed or
moving causes no drop, and the MAC then refuses frames that do not fit.

Descriptor pressure holds while fewer than three of the 16 descriptors are free. The scan visits
one list per cycle and keeps the list with the most frames, and of equal lists the first that takes
part. When the pass ends, the head of that list is dropped if the list takes part and the frame is
still its head. Otherwise nothing is dropped in that pass, so a small list never loses a frame for
a larger one that is between two of its grants. At most one frame is dropped per pass, and the drop
is decided within nine cycles.

A list takes part when its head has requested its sink while other sources held it, either for 2
ticks with at least four frames in the list, or for 6 ticks. A tick comes every 32 cycles, so the
two waits are 33 to 64 and 161 to 192 cycles. The wait is held, neither counted nor restarted,
while the head is ready but no slot of its own lane can take it, and while its sink carries a frame
from one of the lane's own slots, because neither says anything about the egress. It starts again
in any other cycle in which the head does not request, when a frame enters an empty list, and when
a head leaves by a grant, a drop offer or as a dead head, but not when it is dropped under pressure.
The head behind a pressure drop therefore takes part at once, and a list whose sink is
oversubscribed loses a frame every 9 or 18 cycles, which is faster than minimum frames arrive. It
is 18 for lists 0 to 4, because the next pass visits them before their pop and keeps the dropped
head. In both kinds of pressure no frame is dropped in a cycle with an offer for its own list, so a
head is never dropped in the cycle in which it accepts a grant. Parked frames, frames not yet listed
and moving frames are never dropped. A predecessor bit clears when that frame enters its list or is
freed for any reason, so a follower never waits for a dropped frame.

The thresholds follow from the sink's service. From one pick to the next a sink carries a minimum
frame in 25 cycles when the owner lane's other slot is idle and in 41 cycles when it is busy,
because the two slots share the read port. At an egress that is not oversubscribed a 64-byte frame
has at most three frames of other lanes ahead of it (see :doc:`budgets`), so its head requests for
at most 126 to 129 cycles, under the 161 of the long wait. For steady minimum frames the fourth
frame of a lane (at least 151 cycles after the first on grade 7, 189 on grade 8) comes after that
offer, so the list holds at most three frames and never takes part by the short wait either. A
head for a sink that no other source uses waits only for its own lane's frames, which holds its
wait. A list for an egress that is not oversubscribed therefore never takes part, and the drop
takes only frames for an oversubscribed sink. A sink whose egress buffer is still filling is
oversubscribed in this sense as soon as the fabric cannot keep up with it, because its lists then
grow.

The pressure starts with two descriptors free. Two more parses take them, and the third comes at
least 151 cycles after the start on grade 7 and 189 on grade 8. A list that takes part by the short
wait loses its head well before that: its head's own transfer holds the wait for up to 41 cycles,
the two ticks take up to 64 and the drop up to two passes. Only when the largest list can take part
by the long wait alone can a parse wait for the drop.

Frames held by an oversubscribed sink therefore fill neither the ingress buffer nor the
descriptors, and they cannot starve frames for idle or loaded ports. Note that a sink held for
more than 161 cycles by other sources, such as a cut-through full-size frame of another lane paced
by the wire, makes the heads waiting for it take part, although its egress may not be
oversubscribed. Under descriptor pressure such a head is dropped only when its list is the largest.
The margin of the long wait, about 32 cycles over the worst head at a loaded egress, must be
derived again when hairpinning adds sources to the subscriber sinks.

The lane testbench covers both kinds (``space_pressure_reclaim_head``,
``space_pressure_oldest_behind_head``, ``descriptor_pressure_idle_port``,
``descriptor_pressure_oldest_head``, ``descriptor_pressure_grant_race`` and ``oldest_head_drop``),
minimum frames at line rate for both grades, nine in ten for a sink that never grants
(``descriptor_pressure_line_rate`` and ``descriptor_pressure_line_rate_grade8``), and a head for an
idle sink that waits for a slot under pressure (``descriptor_pressure_waiting_slot``). It also
covers a head at a busy sink that must not take part, the largest list and the reserve
(``descriptor_pressure_busy_sink``, ``descriptor_pressure_most_frames``,
``descriptor_pressure_two_lists`` and ``descriptor_pressure_reserve``). At the top level
``test_idle_egress_behind_busy`` covers the descriptor case with three ports, and
``test_pressure_idle_port_provider`` and ``test_pressure_idle_port_subscriber`` send minimum frames
at line rate from one port, nine in ten to an egress that two other ports oversubscribe and one in
ten to an idle egress, in both lane kinds. ``test_pressure_loaded_egress_bursts`` and
``test_pressure_loaded_egress_in_phase`` load port 0 to 80 % from four provider lanes while port 1
is oversubscribed, and require every frame for port 0 within 3 µs.

Transfer slots
--------------

A lane has two transfer slots that share its read port. Slot 0 takes any frame and slot 1 only
frames whose egress length (the received length for the host) is at most 128 bytes. A slot is
filled only with a frame that its sink has granted, so a frame waiting for a busy sink holds no
slot, and a short frame never waits for more than one short transfer of its own lane. A slot is
busy from the cycle its grant is accepted and counts as free again two cycles after it issues its
end word, because the word path has taken every field of the old frame by then.

The granted descriptor is read and loaded into its slot two cycles after the acceptance. Two loads
are at least two cycles apart, because the checksum adder takes a new frame every second cycle,
so the second of two grants accepted together, or a grant accepted a cycle after another, is
loaded a cycle later. ``START_COMPLETE_BIT`` is set when the frame's good status was known in the
cycle of the acceptance. One adder, shared by both slots, finishes the checksums in the next three
cycles: the IPv4 checksum first, then the ICMP checksum or the TCP and UDP patch term. The slot number and the ICMP flag are copied into the result stage with the IPv4
checksum, because the next load can change the job fields before the layer 4 result is written.
A slot holds data words from word 5 on until its checksums are in.

A slot issues one operation per cycle on the lane's read port: the start word, a data word, a zero
fill word or the end word. The start word is issued in the cycle of the load and built by the word
path a cycle later from the loaded fields. When both slots have an operation, they alternate, so
each still moves 37.5 million words a second (1.2 Gb/s) at 75 MHz. A single slot gets every cycle.
A data word is read only when the synchronized ``write_count`` shows it written, which paces a
cut-through frame behind its own arrival. A word counts as written when the distance from its
address to ``write_count`` is 1 to 1,535 words. The buffer holds 1,024 words, and a pointer that
still trails the frame start shows 1,601 words or more. Word 0 counts as written at the load,
because the frame's header was published and parsed before its lookup, and a simulation assertion
checks it at every load. The end word waits for the frame's status.

A cut-through frame whose status turns bad during its transfer stops reading, fills the remaining
data words with zeros, so that the egress buffer sees as many data words as the start word announced, and ends with a bad end word that carries the status's
error bits. It is counted in ``cut_through_bad`` and by its status.

The word path takes three cycles. It registers the operation. It then registers the read word,
every replacement half word of both slots, the start or end word built from the slot's fields,
the checksum half to patch and its two tests (zero, and equal to the patch term). Each of these
registers is cleared unless the operation selects it, so the rewritten word is the OR of them and
needs no multiplexer. The rewritten word drives ``source_valid``, ``source_slot`` and
``source_word``. A sink takes the words of this lane whose ``source_slot`` equals the slot it was
given with the grant.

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
subscriber lane sends to ``addr_owner`` of the binding's address, which must be a provider port
(4 to 7). A provider lane sends to the binding's ``sub_port``.

Trailer gate
~~~~~~~~~~~~

A frame can carry a trailer beyond its IPv4 packet. The trailer is not forwarded, but the frame's
status crosses only after the trailer and the FCS have arrived, and the end word waits for the
status. The transmitter, which starts a cut-through frame on its first 16 data words, must find
that end word at the head of its queue in the second FCS cycle, or it sends the frame as an
underrun (see :doc:`mac`). A hit flagged for cut-through whose status is not yet known is therefore
appended to its ready list only once ``write_count`` shows 389 − E words of the frame written
(``CUT_GATE_WORDS``), E being its number of egress data words, ceil(length / 4). The last of those
words is word 380 − E + 8, counted from 0. Word 380 holds the last byte of a 1,522-byte frame, the
longest that the receiver passes as good. A frame whose status becomes known first is listed as a
complete frame, and one whose status is bad is dropped without a word written to the egress.

The gate follows the newest parsed frame only. A register holds its descriptor, its start and its
gate distance, and one comparison a cycle opens it. Every parse drops the tracked frame, because an
earlier frame has ended once a later header is parsed, so its status is close. A frame that loses
the tracker waits for its status. Because nothing is listed before the gate opens, a frame that
waits at its gate holds neither a slot nor a sink.

The margin is set by the worst delay from the last byte of a frame at the receive pins to its end
word at the head of the transmitter's queue. The cycles below are counted from the RTL. Each
crossing includes the wait for the first edge of the receiving clock and one missed sample.

=========== ======= ======= ==========================================================
Cycles      Grade 8 Grade 7 Path
=========== ======= ======= ==========================================================
7 rx_clk    56 ns   56 ns   pins to the status pointer (IDDR, decode, receiver, end
                            word, ``publish_status``, Gray source)
5 core_clk  53 ns   67 ns   status pointer crossing and ``statuses_seen``
3 core_clk  32 ns   40 ns   status taken, descriptor flag, slot flag, and one cycle
                            lost to the other slot on the read port
5 core_clk  53 ns   67 ns   word path, fabric register, egress write and Gray source
7 tx_clk    56 ns   56 ns   egress pointer crossing, ``waiting``, block RAM read and
                            advance to the head
D           251 ns  285 ns  total
=========== ======= ======= ==========================================================

The transmitter cannot start the frame before the gate opens, because the frame is not yet listed.
From its start it sends 8 preamble bytes and at least 4E − 3 data bytes before the second FCS
cycle begins, so it needs the end word at the head 32E + 48 ns after its start at the earliest.
When word 380 − E + 8 has arrived, a frame of 1,522 bytes has 4(E − 8) − 2 bytes, or 32(E − 8) − 16
ns, left to arrive. The end word is therefore in time when D is at most 320 ns, which leaves 69 ns
on grade 8 and 35 ns on grade 7. The margin grows by the time from the gate to the transmitter's
start, which the derivation leaves out: the append, the request and grant, the slot load, 16 data
words through the word path and the fabric, the egress crossing and the start rule, together
more than 200 ns. It also covers the 200 ppm by which the receive and transmit clocks may differ,
under 3 ns over a frame. Once listed, a slot reads at least one word every two cycles, faster than
the transmitter sends them, so the data words stay ahead of the transmitter. A frame queued behind
another one on the same egress starts later still.

Receive port down
-----------------

The ``rx_down`` input is high while the port's receive domain is held in reset for any cause,
isolation by the clock monitor or a reset from a register. The top level drives it from
``rx_in_reset`` of the port's MAC, which is already synchronized to ``core_clk``, and the lane
registers it once more. A frame that was arriving when the domain went into reset will never be
written further, and the receive side closes it with an aborted status only when the domain
leaves reset. A transfer paced by a ``write_count`` that no longer moves would otherwise hold its
sink until then.

While the lane sees ``rx_down`` high, every slot running a frame whose status is not yet known,
or starting one, stops reading and ends its frame with an end word marked aborted, without filling
the remaining data words. A slot that has not yet sent its start word sends it first. The end word
leaves at most 8 cycles after the lane sees ``rx_down``, and the slot is free two cycles later. A
slot whose frame has a known good status is not stopped, because every word of that frame is
already in the buffer and the transfer moves at the full word rate. The egress buffer
and the transmitter take such an end word before the announced number of data words and send the
frame with an inverted FCS. The frame is counted in ``cut_through_bad`` and, when its status
arrives, by that status. An end word sent this way is aborted even if a good status turns up
later.

A frame whose status is not yet known while ``rx_down`` is high loses its cut-through flag for
good, so it waits for its status like a store-and-forward frame and never requests a sink before
it. The frame left open by the reset is dropped when its aborted status arrives. Frames whose
status is known and good leave normally, at the full word rate. Every frame of other lanes leaves
as usual.

Fabric
------

The fabric connects the ready lists of the eight lanes and the host injection source to nine sinks,
the eight egress buffers and the host exception queue. Each sink has its own arbiter and its own
selection of word buses, and it carries one frame at a time. A sink takes frames only from its own
sources, so its selection is no wider than the routing needs.

========================== ================================== ===================
Sink                       Sources                            Selection
========================== ================================== ===================
0 to 3 (subscriber ports)  lanes 0 to 7, host injection       9 buses
4 to 7 (provider ports)    lanes 0 to 3, host injection       5 buses
8 (host exception queue)   lanes 0 to 7                       8 buses
========================== ================================== ===================

Lanes 0 to 3 reach the subscriber sinks for hairpinning. A provider lane never has a frame for a
provider port, and a request that it raises there is ignored.

========================= ===== ============================================================
Signal (lane side)        Width Meaning
========================= ===== ============================================================
``sink_request``          9     the head of ready list k asks sink k
``sink_words``            9 x 9 word count of each head (start, data and end words)
``sink_head``             9 x 4 descriptor number of each head
``sink_offer``            9     one-cycle grant offer from sink k
``sink_offer_drop``       9     one-cycle drop offer from sink k
``sink_offer_head``       9 x 4 the head that sink k checked, echoed with its offer
``sink_accept``           9     the lane takes the offer, in the cycle of the offer
``sink_accept_slot``      9     with an accepted grant, the slot that carries the frame
========================= ===== ============================================================

Offers
~~~~~~

An idle sink picks among the lanes that ask for it, round robin per frame, starting after the lane
it picked last. Host injection is picked only when no lane asks in that cycle, so an injected frame
waits while lanes keep the sink busy. In the next cycle the sink compares the word count of the
picked head with its ``free_words`` and checks its ``port_ready``. It then offers the head for one
cycle, with ``sink_offer`` when the whole frame fits and the port is ready, and with
``sink_offer_drop`` otherwise. The fabric delays every ``sink_head`` by one cycle, so
``sink_offer_head`` is exactly the head whose count was checked, even when the list has moved since
the pick.

The lane answers in the same cycle. An accepted grant makes the sink busy with the lane's word bus
and the slot given by ``sink_accept_slot``. After an accepted drop, or an offer that the lane
declines, the sink is idle again in the next cycle, and its next pick starts after that lane. Host
injection keeps its own request, grant and drop, and it always accepts. An injected frame of more
than 511 words is refused.

=========== ========== =========================================================================
Phase       Cycles     Work
=========== ========== =========================================================================
pick        1          the requester is registered and the round-robin pointer moves past it
decide      1          word count against ``free_words``, and ``port_ready``
offer       1          grant or drop offered, the answer taken
busy        per word   every word of the owner's slot, from its start word to its end word
=========== ========== =========================================================================

A frame that is picked is therefore offered two cycles later, and the lane loads its slot in the
cycle of the offer.

Word path
~~~~~~~~~

The fabric never stalls a transfer, because it has no back-pressure on the word buses. A busy sink
takes every word that its owner's bus carries with the owner's slot, whenever it comes, so only the
lane can pause a frame, and it does so only for the ingress pointer of a cut-through frame. Each
source's word is registered, cleared unless that source owns the sink, and the OR of the registered
words drives the write directly. A word therefore reaches the buffer one cycle after it is on the
bus. The clear maps onto the flip-flop reset, so the selection costs only an OR tree. Only two flag
bits pass the switch, because a word is a data, start or end word.

A slot can be granted while the end word of its previous frame is still in the lane's word path,
and that word belongs to another sink. A sink therefore writes nothing before its owner's start
word, and it ignores the word registered in its first busy cycle, which was taken before the
owner's slot was known. An end word that comes before the count of data words announced by the
start word (an aborted transfer) ends the frame like any other end word.

The sink leaves busy after the cycle in which its end word is written and takes no later word,
because the owner's slot can already carry its next frame. The next pick comes in the following
cycle and its room check one cycle later, so any buffer that you connect as a sink must
count a word written in cycle t in its ``free_words`` by cycle t + 2. The egress buffers and the
exception queue count it in cycle t + 1.

The top level counts an accepted drop offer in ``DROP_EGRESS`` of the lane's port, or in
``DROP_HOST_QUEUE`` when the sink is the exception queue. A head that the lane dropped under
pressure is counted in ``DROP_EGRESS`` of the lane's port when its ``drop_pressure`` pulse fires.
When several egress ports refuse one lane in the same cycle, the extra refusals are counted in the
following cycles.

Neighbour table
---------------

The table has two banks of 1,024 entries in eight DP16KD. An entry holds a valid bit, a 22-bit tag
(``addr[31:10]``) and a 48-bit Ethernet address. Bank b is indexed by ``addr[9:0]`` xor
``h3_neighbour<b>(addr[31:10])`` from ``h3_tables_pkg``. A lookup reads both banks in the same cycle,
and a valid entry whose tag matches is a hit. The four provider lanes share the read port round
robin, one lookup per cycle. The response (``response_valid`` for the requesting lane,
``response_hit``, ``response_mac``) comes four cycles after the request is accepted.

The binding table shows the internal address of every record that the external lookup pipeline
reads on ``ext_record_valid`` and ``ext_record_addr``, uncorrected, three cycles before a response
can carry it (see :doc:`lookup`). The top level passes each one to the neighbour table as a
prefetch (``prefetch_valid``, ``prefetch_addr``), which takes the read port ahead of the lanes in
that cycle. The results of the last two prefetches are kept with their addresses. A lane request
for a kept address is answered from it in the next cycle, unless a read answers in that cycle,
and any other request goes through the banks. Every host write empties the kept entries, and a
prefetch result is not kept when a host write came in the two cycles after its bank read, because
the bypass covers only a write in the cycle of the read. An answer from a kept entry is therefore
what a bank read in the cycle of the request returns, except that a request in the cycle of a host
write gets the old entry. A record with a corrected error gives an address that no lane asks for,
and two later record reads push an entry out, so such a request goes through the banks.

The host writes one entry per cycle through ``host_write`` with the bank, the index and the entry.
A lookup that reads an entry in the cycle it is written returns the written entry, because the
block RAM result is undefined in that case. The host places entries and moves them on a collision.

Events and statistics
---------------------

A lane reports each event as a one-cycle pulse in ``lane_event_t``.

===================== ====================================================================
Field                 Pulse
===================== ====================================================================
frame                 the ring head passed a frame, whatever its outcome
forwarded             it was sent with a good end word
to_host               it was sent to the host exception queue
drop_fcs              its status had an FCS error
drop_length           its status had a length error
drop_aborted          its status was aborted
drop_overflow         its status was an overflow
drop_not_for_box      unicast to another Ethernet address
drop_ip_not_ours      inbound to an address that is not public
drop_malformed        IPv4 header checksum, total length, short layer 4 header, or a frame
                      shorter than its total length
drop_policy           source address outside the port's prefix
drop_inbound_miss     inbound lookup miss or uncorrectable record
drop_park_full        a miss or an exception found the park and host limits reached
drop_no_room          the sink refused the head, or the head was dropped under pressure
drop_pressure         the head was dropped under buffer or descriptor pressure
cut_through_bad       a transfer was ended with a bad end word (bad status or isolation)
lookup_hit            a lookup result was a hit
lookup_miss           a lookup result was not a hit
insert_sent           an insert was accepted by the table engine
insert_failed         an insert result was a failure
neighbour_miss        a neighbour read found no entry
===================== ====================================================================

The frame outcome pulses (the first 17) fire when the ring head passes the frame, at most one frame
per cycle. A status error takes precedence over the decision, as in :doc:`processing`. The port
statistics count the pulses.

Verification
------------

``make lane-test`` runs ``lane_tb`` with Icarus against the ready-list ports. The rules that it
must cover are the flow order, the park and host limits, the offer acceptance, the head drops, the
two slots, isolation and the outcomes of :doc:`interface` where requests meet.

``make lane-test-planted`` runs ``lane_tb`` on copies of the RTL, each with one fault (a follower
that ignores its predecessor mask, a wrong TTL term in the checksum, a park limit off by one, TTL
not decremented, a head that keeps requesting with a bad status, a slot that ignores ``rx_down``, a
cut-through head that requests while ``rx_down`` is high), and passes only if each copy fails a
test that the unmodified design passes.

``make lane-trace-compare`` checks that a change to the lane keeps its behaviour to the cycle. It
runs ``lane_tb`` twice, once with the lane sources of the commit named by ``LANE_TRACE_REF``
(``HEAD`` by default) and once with the working copy, and ``lane_trace`` writes every valid lane
output of the three lanes in every cycle. The two traces must be identical. ``LANE_TRACE_PLANT``
takes a file and a sed edit, in the form that ``lane-test-planted`` uses, to plant a fault in the
working copy. The comparison applies only to a change that must keep the lane's behaviour. It does
not apply against a commit whose lane has other behaviour or other ports, such as the per-slot
request lane before the ready lists, and the traces of the two then differ by design.

Timing and size
---------------

Each lane kind is placed and routed alone with ``nextpnr-ecp5 --out-of-context --placer static``
for the LFE5U-85F, CABGA381, at 125 MHz on speed 8 and 100 MHz on speed 7, a third above the core
clock of each grade, because the full device takes that margin back. ``make lane-timing-0`` and
``lane-timing-4`` run it, and ``LANE_OOC_SPEED`` selects the grade (7 by default). Synthesis uses
``synth_ecp5 -nowidelut``. The bar for the eight lanes is 24,000 placed logic cells
(``TRELLIS_COMB``), 3,000 a lane, and :doc:`budgets` derives it.

The figures below are from ``make lane-timing-0`` and ``lane-timing-4`` with
``LANE_OOC_SPEED=8`` and ``7``, seed 1, on the lane of 9354455, which has the trailer gate and
the streamed header parse. The same runs on the lane of a57dc40, before
both changes, gave 109.91 and 91.95 MHz (``LANE=0``) and 101.09 and 87.13 MHz (``LANE=4``) on
speeds 8 and 7, with 5,789 and 5,414 cells. Seed to seed the figure moves by about a tenth, and
neither lane kind meets its clock or its share of the bar.

================ ======== ============ ============= ========== ===================
Lane             Speed    Fmax (MHz)   TRELLIS_COMB  RAMW       FF
================ ======== ============ ============= ========== ===================
``LANE=0``       8        108.87       5,923         100        2,881
``LANE=4``       8        104.22       5,576         99         2,930
``LANE=0``       7        94.61        5,923         100        2,881
``LANE=4``       7        93.83        5,576         99         2,930
================ ======== ============ ============= ========== ===================

Synthesized with the hierarchy kept, the descriptor queue of a subscriber lane takes 2,633 LUT4,
160 carry cells and 95 ``TRELLIS_DPR16X4``, and its ready lists take 1,072 LUT4, 51 carry cells
and 4 ``TRELLIS_DPR16X4``. A carry cell places as two logic cells and a LUT RAM as three, so the two
modules take about 4,400 cells, against about 1,300 that the bar leaves them beside the parser,
the word path and the transfer slots. Their cells lie mainly in four places:

* the 16 descriptors, at about 70 LUT4 each, for the next state of their state flip-flops and
  flags, the predecessor tests, the flow tag compare and seven event decodes,
* the load of a transfer slot, chiefly the selection of the two MAC addresses of the egress port
  (96 bits from four ports, about 290 LUT4), the external address of a binding (32 bits from four)
  and the shared checksum adder,
* 95 LUT RAMs (about 285 cells), of which the reclaim ring takes 24,
* the ready lists, whose nine sets of head registers, offer matching and acceptance picks take
  about 1,100 LUT4 between them.

In these runs the slowest path of a subscriber lane runs from the descriptor states into the
selection of the next insert or second lookup (``key_desc``) on both speeds. On speed 8 a provider
lane is limited by a held neighbour answer into the enable of ``neighbour_desc`` (9.4 ns), and on
speed 7 by the parser's write-count test into the enables of its field registers (11.3 ns).
Placements of nearly the same tree have differed by about 10 % on speed 8, so one seed shows these
figures only to within that. Hold was not analysed, and only seed 1 was run.
