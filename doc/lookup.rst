Table memories and lookup pipelines
===================================

The binding table lives in 126 block RAMs, all inferred as DP16KD. Port A of every memory belongs
to the two lookup pipelines and port B to the table engine. Each pipeline takes lookups from eight
requesters, hashes the key, reads both candidate buckets in one cycle, reads the record of every
matching slot from the shared pool, corrects it and compares its key with the request.

============================ ============================================ =====
Module                       Job                                          EBR
============================ ============================================ =====
``table_memories``           index banks, record pool, activity maps      126
``lookup_pipeline``          one index, ``EXTERNAL`` selects which        0
``lookup_pool_share``        alternates pool port A, merges activity sets 0
``secded``                   82-bit Hsiao code with 8 check bits          0
============================ ============================================ =====

Memories
--------

================ ============================================= ============ =====
Memory           Arrangement                                   DP16KD mode  EBR
================ ============================================= ============ =====
Internal index   2 banks, 2 rows of 1,024 buckets, one array   1024x18      32
                 per slot (36 bits, two EBR)
External index   the same                                      1024x18      32
Record pool      12 rows of 1,024 records of 90 bits           1024x18      60
Activity maps    2 maps of 16,384 bits, 12,288 used            A 16384x1,   2
                                                               B 1024x18
================ ============================================= ============ =====

Every read returns its data two cycles after the address: the address is valid in cycle *t* and
the data in cycle *t* + 2. The index banks register their data after the row select. The pool
instead registers each row's output next to its EBR, clears every row but the addressed one, and
delivers the OR of the twelve row registers, so ``pool_a_data`` and ``pool_b_read_data`` leave
``table_memories`` through two LUT levels and no flop. You must register pool port B data before
deep logic in the engine. A port-B read during a port-B write of the same word returns the old
word. A port-A read of a word that port B writes in the same cycle returns the written data, because
each index slot, the pool and the activity maps carry a bypass that replaces the undefined EBR
result. The slot bypass is per slot, so unwritten slots of the bucket come from the EBR. A pool
word is ``{check[7:0], record_t}``, and the engine encodes it with ``secded``.

==================================== ========================================================
Port B signal                        Use
==================================== ========================================================
``int_b_bucket[b]``, ``ext_b_...``   bucket of bank *b*, both banks usable in one cycle
``int_b_write[b][s]``                write slot *s* of that bucket with ``int_b_write_data``
``int_b_read_data[b]``               the whole bucket, two cycles later
``pool_b_address``, ``pool_b_write`` one record, ``pool_b_write_data`` is 90 bits
``pool_b_write_all_rows``            with ``pool_b_write``, write the word at
                                     ``pool_b_address[9:0]`` in all 12 rows
``activity_b_word[m]``               16-bit word of map *m* (768 words), read and written
                                     as one, so a read with a write of zero reads and clears
==================================== ========================================================

A core-reset sweep can therefore clear both index banks of both indexes in 2,048 cycles, the pool
in 1,024 cycles and both activity maps in 768 cycles, all in parallel.

A port-A set of an activity bit whose word port B writes in the same cycle is dropped, and the bit
is merged into the port-B read data instead. The set is thus ordered before the write, and a
read-and-clear by the scanner never loses it.

Pipeline
--------

============ ==================================================================================
Cycle        Step
============ ==================================================================================
0            a request is granted round robin if one of three credits is free, and is captured
             in its requester's holding register at the same edge
1            the granted request is selected
2            both buckets are hashed, and for the internal index the tag
3            both buckets are read on port A, and the ``sweeping`` input is sampled
4            the memories select the row and apply the bypass
5            eight slots are compared, bank 0 slots 0 to 3 then bank 1, and the matches are
             registered
6            the match list is queued and its first pool read is chosen
7 or 8       the first record is read on the pipeline's own pool slot, then one record per own
             slot, every other cycle
read + 1     each pool row is registered next to its EBR
read + 2     the rows are merged and registered in the pipeline
read + 3     the syndrome is registered
read + 4     the record is corrected, its key is compared in byte groups, and the result is
             registered
read + 5     the result is merged with earlier matches of the lookup and the response is
             registered
============ ==================================================================================

``request_ready`` is the inverse of the holding register's flag, so it comes from a flop. A request
that is not granted in its first cycle waits in the holding register and blocks its requester until
it is granted. A lookup takes effect in cycle 3, when its buckets are read. An internal slot
matches when it is valid and its tag equals the tag of the key, and an external slot when it is
valid and holds the external key. Each match costs one pool read, and the first record whose key
equals the request is the hit, so a tag alias or a stale pointer is a miss. The record's ``valid``
bit is not tested, so a lookup that read its buckets before a delete still hits the quarantined
record, as the table behaviour of the interface specification requires.

Each pipeline registers the pool address of its next read. A new head, from the match register or
from the queue, is chosen at once, so a fresh match reads the pool in the cycle after it is
registered. The head's own next match is chosen one cycle late, and a lookup leaves the queue in
the cycle after its last read, so the queue enables depend on flops only. Both are safe only
because a read is always followed by a cycle without a pool slot. ``lookup_pool_share`` passes the address of the pipeline that owns the cycle straight to
the EBR. The two pipelines own pool port A on alternate cycles, so a read waits at most one cycle and
the two response streams never set an activity bit in the same cycle. An activity set is written
into the map that ``activity_map`` selects in the cycle of the write, not the cycle of the hit.

A pipeline holds at most three lookups between their grants and their last pool reads. With at most
eight matches each, the last pool read of a lookup comes at most 49 cycles after its bucket read,
which is inside the record quarantine of 64 engine operations. ``tb_lookup`` checks the bound of
50 cycles on every lookup and reaches 49 with three eight-match lookups queued behind each other.

=========================== ==================================================================
Result                      Condition
=========================== ==================================================================
``RESULT_SWEEPING``         ``sweeping`` was high in the bucket-read cycle
``RESULT_HIT``              a matched record, corrected, holds the key (``ptr`` and ``record``)
``RESULT_UNCORRECTABLE``    no hit and a matched record had an uncorrectable error (``ptr``)
``RESULT_MISS``             anything else, with ``ptr`` and ``record`` zero
=========================== ==================================================================

For every read of the external pipeline, the binding table registers the internal address from
the merged pool word in the same cycle as the pipeline registers the word, and shows it on
``ext_record_valid`` and ``ext_record_addr`` at read + 3, three cycles before a response can carry
it. The neighbour table
reads that address ahead of the lane (see :doc:`lane`). This copy takes no part in the lookup.

Every uncorrectable record read pulses ``poison_valid`` with its pointer, even when another match
hits. Every corrected record read pulses ``corrected_valid`` with its pointer. Neither waits for
the engine. A hit sets the record's bit through port A. Responses of one pipeline leave in the
order the requests were granted.

Alone, a single-match lookup answers 13 or 14 cycles after its request is first valid, depending on
the pool slot, and each further match adds two cycles. By the stage timing a lookup with no match
answers in cycle 13, which no test measures alone. With all sixteen requesters busy each pipeline
completes 0.314 lookups per cycle (23.5 M/s at 75 MHz, against 5.95 M/s needed), because the three
credits now span more stages. These figures are from ``make lookup-test`` on the uncommitted tree
of 2026-12-21 at 14:55. The four added stages (selection, match register, merged pool word and
result register) cost about 53 ns on grade 7, which the header parse hides while the tail of a
64-byte frame still arrives.

Comparison with the pipeline model
----------------------------------

The protocol model of the lookup pipeline against port B (see :doc:`protocol_models`) was compared
with the RTL stage by stage. The ordering rules agree. The differences below are in timing and
size, or were fixed.

============================== =============================== ====================================
Model                          RTL                             Outcome
============================== =============================== ====================================
buckets read in the grant      buckets read two cycles after   no effect on order, because the
cycle                          the grant                       lookup takes effect at the read in
                                                               both
stage 1 holds and new lookups  three credits from grant to     same order, because nothing after
wait while stage 2 reads       last pool read, and a           the bucket read looks at the table
                               three-entry match queue         except the pool reads
two tag matches at most        eight matches at most           bound of 48 cycles against the
                                                               64-operation quarantine, checked by
                                                               ``tb_lookup``
other pipeline holds pool      strict alternation              a case the model covers
port A at most one cycle in
two
activity set in the map of the map was sampled one cycle       fixed, the map is now taken in the
the write cycle                before the write                write cycle
key compare after the read,    the same, three cycles after    agrees
no ``valid`` test              the read
bypass on the bucket read and  the same, in the cycle the EBR  agrees
the pool read                  sees the address
not modelled                   ECC, poison reports, the sweep, covered by ``tb_lookup`` only
                               the external index
============================== =============================== ====================================

Verification
------------

=================== ======================================================================= ======
Target              What it runs                                                            Time
=================== ======================================================================= ======
``lookup-lint``     Verilator ``-Wall`` on each unit, Icarus and ``read_slang`` elaboration  5 s 
``lookup-test``     ``tb_secded``, ``tb_table_memories`` and ``tb_lookup`` in Verilator      40 s
``lookup-mutants``  the three testbenches on 18 copies of the RTL with one planted fault     3 min
``lookup-ebr``      maps ``table_memories`` alone and counts DP16KD by port widths, then a   25 s
                    copy without the collision attribute, which must fail
``lookup-timing``   place and route of the memories and both pipelines, grade 7 at 100 MHz  20 min
                    or grade 8 at 125 MHz (``LOOKUP_OOC_GRADE=8 LOOKUP_OOC_MHZ=125``)
=================== ======================================================================= ======

``tb_lookup`` fills the bit-exact table model with 11,000 inserts and 1,100 deletes (9,916
bindings, 81 % of the pool), copies it in through port B and compares every response with the
model: 100,000 random lookups of live, deleted, aliased and random keys, two saturating runs, the
activity maps after an epoch change, aliased keys with two tag matches, duplicate and stale
external slots, three lookups of eight tag matches each queued at once, every single-bit error
position, 200 double-bit errors, slot writes one cycle before, in and after the bucket-read cycle,
a record write in the pool-read cycle, the sweep, and a reset in mid-traffic followed by requests
in the first cycle after it. It also checks on every lookup that the last pool read comes at most
50 cycles after the bucket read, and that no pipeline reads the pool in two cycles running. ``tb_table_memories`` drives
random traffic on every port of ``table_memories`` in a narrow address window against a reference
model. ``tb_secded`` checks clean words, every single-bit error and every double-bit error of three
words.

On the uncommitted tree of 2026-12-21 at 14:30, ``make lookup-test`` gave 21 passed and 0 failed and
``make lookup-mutants`` caught all 18 faults. Earlier the same day ``make lookup-ebr`` found 124
DP16KD at 1024x18 and 2 at 16384x1 with 1024x18, and the memories have not changed since.
The results of ``make lookup-timing`` are in the run record ``runs/lookup_units.md``.

Limitations
-----------

* ``make lookup-timing`` has not been run on the current pipelines. The last figures of the units
  alone, 78.46 MHz on grade 7 and 101.82 MHz on grade 8 (heap placer, seed 1), are from the RTL
  before the third round. In the binding table the pipelines no longer set the worst path on either
  grade (see the lookup units run record).
* Pool port A and port B data leave ``table_memories`` through an OR of twelve row registers, so
  the pool's consumers must keep the logic behind them short. The lookup pipelines register the
  merged word before the syndrome, and the engine does not.
* In simulation the EBR model returns the old word on a same-cycle port-A read and port-B write,
  so the testbenches show that the bypass replaces it but cannot show the undefined hardware value.
* The cases ``tests/cases/table_*.txt`` from the protocol models are not replayed by
  ``tb_lookup``. Its own directed tests cover the bypasses and the read bound behind the
  quarantine. No test changes ``activity_map`` while sets are in flight, so the rule that a set
  takes the map of its write cycle is not tested.
* Hairpinning is not built. The four spare requesters of each pipeline are tested with lookups of
  the pipeline's own kind only.
