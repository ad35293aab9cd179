Table engine
============

The table engine owns port B of every table memory and changes the binding table one operation at a
time, so its writes never need locking against each other. It serves lane inserts, host table
commands, deletes decided by the aging scanner, poison reports and the rows of a poison sweep. The
lookup pipelines keep reading on port A throughout, and every engine write is ordered so that a
lookup sees a binding in both indexes or in neither. The algorithm is the bit-exact one of
:doc:`table`, and the engine produces the same slots, records, ports, free list and LFSR states as
``ref/table_model_pkg.sv`` for the same sequence of inserts and deletes.

``binding_table`` is the unit that the top level instantiates. It holds the memories, both lookup
pipelines and the engine.

====================== ====================================================================== =====
Module                 Job                                                                    EBR
====================== ====================================================================== =====
``binding_table``      memories, both lookup pipelines, pool port A sharing, engine, events   0
``table_engine``       operation sequencer, free list, quarantine, poison queue and sweep     0
``port_allocator``     four 65,536-bit port bitmaps, preservation, LFSR probes, release       16
``engine_planner``     plans one index's cuckoo path, reading only (two instances)            0
``aging_scanner``      epoch timer, record pass, idle count and timeout decision              0
``engine_pkg``         scan actions, engine event and status types                            0
====================== ====================================================================== =====

Interface
---------

The port list of ``binding_table`` is fixed. Internal lookups come from lanes 0 to 3 on requesters 0
to 3 of the internal pipeline, whose requesters 4 to 7 are tied off for hairpinning. External
lookups come from lanes 4 to 7 on requesters 0 to 3 of the external pipeline.

======================== ==========================================================================
Port                     Use
======================== ==========================================================================
``global_config``        ``port_low`` and ``port_high`` (allocator range), ``sub_addr_index``
``table_config``         ``epoch_length`` and the three timeouts of the scanner
``int_lookup_*``         valid, ready and request of lanes 0 to 3, one response bus
``ext_lookup_*``         valid, ready and request of lanes 4 to 7, one response bus
``insert_*``             valid, ready and request of lanes 0 to 3, one response bus with lane and
                         descriptor
``command_*``            one host command (``table_command_t``), ready when the engine takes it
``response_*``           the result of the host command, one cycle
``events``               counter pulses (``exception_queue_drop`` stays 0, the top sets it)
``sweeping``             core-reset sweep running, lookups answer ``RESULT_SWEEPING``
``sweep_done``           one pulse when the core-reset sweep ends
``poisoned``             one pulse when a record is poisoned and its sweep starts, or when the free
                         list is given up at an uncorrectable link
``poison_*``             pointer under sweep, sweep running, reports waiting (at most 15 shown)
``high_water``           records handed out by the high-water counter
``bound``                records holding a binding
======================== ==========================================================================

Each lane has a holding register, so ``insert_ready`` is a flop and a lane can offer its next
insert once the engine has taken the previous one. The engine takes the subscriber port from the
request and the public address index from ``sub_addr_index`` of that port. A host ``INSERT`` uses
the address index of the command instead. Note that the end of a poison sweep has no port of its
own. It shows as ``poison_running`` falling.

Operations
----------

The engine picks one operation whenever it is idle. A sweep step comes first when the last operation
was not a sweep step, so a sweep step never waits behind more than one other operation. Then come the
end of a finished sweep, a waiting poison report, a host command, the lanes in round robin and the
scanner. A waiting scanner request is served first once seven other operations have passed it, so
a lane insert rarely waits behind a scan and the aging pass still advances at full insert load.

The choice is made every cycle into a register and taken only after the engine has spent one whole
cycle idle, so it always reflects the state that the previous operation left. Every request stays
raised until the engine takes it, so a registered choice is never stale. The cost is one idle
cycle between operations, which the throughput figures below include.

Inserts, deletes and sweep ends are the operations counted for the quarantine. Each one first
releases the quarantine head if it entered 64 or more counted operations ago, writing it to the
free list. Only deletes and sweep ends add records, at most one each, so the head of a full
quarantine entered at least 64 counted operations before the next one starts, and that operation
always makes room. Two simulation checks in the engine raise an error, which stops the Verilator
runs of its testbenches, if two entries share a counted operation or a sweep end is held by a full
quarantine.

Insert
~~~~~~

An insert hashes the key, reads both internal buckets and, in the same cycle, starts the allocator
check of the preferred port. The allocator writes nothing until the engine claims the port, so the
check can run while the engine still looks for an existing binding. The record of every tag match
is read in slot order, and the first valid record that holds the key is returned as
``INSERT_EXISTING``. A match whose record is uncorrectable is skipped and reported as poisoned.

Otherwise the engine checks for a free record, claims the port, reads the external buckets and plans
the internal path and then the external path, so that a failed internal plan never steps the
external victim LFSR. A failed plan releases the port again. The record is written, the external
moves and then the internal moves are made last first, one slot write per cycle, and the commit
writes both slots in one cycle. Each move writes the new slot one cycle before the next write
overwrites the old one. The link of the free-list head is read while the buckets are read, so taking
a record never waits for the pool.

The external buckets are hashed from the port that the allocator offers, in the same register that
hashes a delete's external key, and they are read as soon as the allocation is known.

Each planner keeps its path entries and the displaced slot contents in distributed RAM. The engine
reads an entry through ``entry_index`` once the plan is done. While it plans, the planner reads its
own entries to find the slots of the next bucket that are already on the path. The banks of a path
alternate, so only every second entry back can share the next bucket, and one entry is compared per
cycle while the bucket is read. The read wait covers the compare up to the ninth move, and each
later pair of moves adds one cycle. When both candidate buckets are full, the first victim's
bucket is read again through the same port as every later bucket, so all victims come from one
multiplexer. This costs about 7 cycles on each index that needs a move.

Every pool write is made one cycle after the state that asks for it, from registers, so the SECDED
encoder never drives the block RAM inputs. The record of an insert is therefore still written one
cycle before the commit makes a slot point to it, and the record of a delete is still rewritten
after both slots are cleared. A pool read that the engine issues in the cycle after a write, which
happens only when a ``DELETE_POINTER`` releases the quarantine head, waits one more cycle for its
data.

Operation cycles
~~~~~~~~~~~~~~~~

The figures below were measured by ``tb_table_engine`` in ``make engine-test``. An insert counts
from the edge that starts it to the edge that presents the response, so the time a request waits
for the operation in progress is not included. The stream figure counts from the first acceptance
to the last response while all four lanes offer inserts back to back, at about 90 % of the pool,
and so includes the idle cycle between operations and the moves that occurred.

======================================================= ===========================================
Operation                                               Cycles
======================================================= ===========================================
new binding, no move (12,403 inserts)                   20, worst 21
new binding with 1, 2, 3 or 4 moves (mean)              33.4, 42.5, 53.0, 59.0
first move of an index                                  about 13 (the first victim's bucket is read
                                                        again, then one move)
each further move                                       about 9 (planner read and choice, then one
                                                        write)
host ``DELETE_POINTER`` of a live binding               22, acceptance to response
four-lane insert stream, 400 inserts with 38 moves      23.1 per insert
poison sweep, otherwise idle engine                     3,866 for 2,048 rows (1.89 per row)
poison sweep behind four lane inserts                   3,954
======================================================= ===========================================

One million inserts a second allow 75 engine cycles per insert on grade 7 and 94 on grade 8. The
bit-exact table model (``make table-load``, table load run record) shows at most two inserts per
seed with a move up to 80 % of the pool. Filling the whole pool, seed 3, the worst for path length,
made 80 internal and 88 external moves in 12,288 inserts, or 0.014 moves per insert, and its longest
paths were 4 internal and 6 external moves. Counting every one of those moves at the 13 cycles of a
first move gives 23.1 + 0.014 x 13 = 23.3 cycles per insert, against 75 and 94. The stream figure
already holds 0.095 moves per insert, seven times the load of that fill. The longest single insert
of that run would take about 20 + 2 x 13 + 8 x 9 = 118 cycles, which the lane request queues absorb
because the rate is an average. A poison sweep adds one sweep step of at most 14 cycles between
inserts, about 38 cycles per insert during the sweep. Scans take about 9 cycles each, one per record
per epoch, which is negligible at the default 4 s epoch.

Delete
~~~~~~

A delete reads the record, reads its four candidate buckets, clears every slot of either index that
holds the pointer in one cycle, releases the port, rewrites the record with ``valid`` cleared and
puts the pointer into the quarantine. A host ``DELETE_POINTER`` of a pointer at or above the
high-water count, of a record that is not valid or uncorrectable, or of the record under a poison
sweep reports "not found" and still counts as an operation. ``DELETE_KEY`` finds the binding as an
insert does and counts as one operation whether it finds one or not. A scanner delete uses the
record the scan has just read, in the same operation.

Host commands
~~~~~~~~~~~~~

``READ_RECORD`` returns the corrected record, the stored check bits and the error flags.
``READ_INT_SLOT`` and ``READ_EXT_SLOT`` return the raw slot. ``FIND_INT`` and ``FIND_EXT`` return
the pointer and record of a live binding, or "not found". ``FLIP_BITS`` reads the raw pool word and
writes it back inverted under the mask, without new check bits. An unknown opcode is answered at
once with an empty response. Every host command is answered exactly once.

Scanner
~~~~~~~

The scanner fixes the end of its pass at the high-water count when the epoch begins. A record
taken from the high-water counter later in the epoch is first read in the next epoch, because the
map read in this epoch cannot show activity for it and the scan would count its first epoch as
idle.

A record taken from the free list can lie ahead of the open pass, which would then count its first
epoch as idle in the same way. The insert therefore marks such a record active in the map under
scan. It reads the map word when it takes the record and writes it back with the bit set as it
responds. When the pass is already inside that word, the engine sets the bit in its cached copy
instead.

A scan operation reads the record and, when the pointer starts a 16-bit activity word, reads and
clears that word of the previous epoch's map in the same cycle. The engine keeps the word for the
next 15 records. The scanner decides one cycle after it gets the record, and the engine then keeps
the record, rewrites it (new idle count or corrected error), deletes it or reports it as poisoned.

Poison
~~~~~~

Reports come from both lookup pipelines, from the scanner and from the insert's own record checks.
Each source has one register, and one report per cycle is compared with a queue of 16 entries and
filed in the next cycle. A
report whose pointer is already queued or under sweep is dropped, and so is a report that finds the
queue full, because a later lookup or scan will report the record again. A queued report is taken
only when no sweep runs. The engine reads the record again and starts a sweep only if it lies below
the high-water count and is still uncorrectable, because a report can arrive after its record was
swept, freed and reused.

The sweep visits the 2,048 bucket rows of all four banks in steps of eight rows. A step reads one row
per cycle, compares the slots of each row with the pointer four cycles after its read and clears
them a cycle later. A clear takes port B, so the step ends there, and the rows already read are read
again by the next step. The sweep clears every slot of either index that holds the pointer and
releases the port of each external slot it clears. On an otherwise idle engine it ends within
4,000 cycles (53 µs on grade 7), and a lane insert waits at most one 14-cycle step.
While the sweep runs, a move whose victim holds the pointer writes an empty slot instead, and an
external victim also releases its port, because a victim moved behind the sweep would otherwise
survive it. When the last row is done, the record is cleared and quarantined, if any slot held it.
A record that no slot held was not live, so it is left where it is.

The two slots of the poisoned record lie in different rows in general, so for part of the sweep one
index still holds a slot of it while the other does not, and the record itself stays valid until
the sweep ends. This is allowed because every lookup that reaches the record through either index
finds it uncorrectable and answers with a miss. A reachability check must therefore exempt the
pointer under sweep from the rule that a valid record has exactly one slot in each index, while
still allowing it at most one slot per index.

Free-list errors
~~~~~~~~~~~~~~~~

Each insert that will take a free record reads the link of the free-list head while it reads its
buckets. When that link is uncorrectable, the engine gives up the rest of the free list. The head
itself is still taken, because its record is rewritten whole with fresh check bits, but the next
record comes from the high-water counter. The engine adds the records left behind on the free list
to ``records_lost`` in its status and raises the ``free_list_lost`` event, which ``binding_table``
reports as ``poisoned`` and counts in ``RECORDS_POISONED``, with no sweep, because no slot points to
a free record. Records pushed to the free list later by the quarantine form a new list, so only the
records behind the broken link are lost until the next core reset.

The engine keeps the length of the free list in ``free_length``. Note that the lost records are not
recovered, so a pool that has lost records reaches ``FAIL_NO_RECORD`` that much earlier.

Core reset
~~~~~~~~~~

After ``core_rst`` the engine clears all 2,048 rows of both index banks of both indexes, the 1,024
words of all 12 pool rows at once, the 768 words of both activity maps and, in the allocator, the
8,192 bitmap words, all in parallel. ``sweeping`` stays high for 2,049 cycles after the reset ends
(``make engine-test``, 2026-12-21), the lookups answer ``RESULT_SWEEPING`` and no operation starts.
The free list, the high-water count, the quarantine, the poison queue and every LFSR restart.

Verification
------------

=================== =========================================================================== =======
Target              What it runs                                                                Time
=================== =========================================================================== =======
``engine-lint``     Verilator ``-Wall``, Icarus and ``read_slang`` on every unit and            5 s
                    ``binding_table``
``engine-test``     the three unit testbenches and ``tb_table_engine``                          3 min
``engine-mutants``  the four testbenches on 16 planted faults, each of which must fail          25 min
``engine-timing``   each unit alone on both grades, then ``binding_table`` on both grades       see
                                                                                                below
=================== =========================================================================== =======

``tb_table_engine`` runs ``table_engine`` with the real ``table_memories`` (through
``engine_unit``) against the bit-exact model. It makes 11,000 random inserts from four lanes,
reaching 89 % of the pool, then 3,000 steps of host deletes and inserts. After every step it
compares the result, the touched slots, record and bitmap word, the free-list head, the high-water
count, the quarantine count, the bound count and all three LFSRs with the model, checks in the RTL
memories that the binding is reached exactly once from each index and from no stale slot, and then
compares every slot, record, check byte and bitmap word and runs the model's invariant check. The
other tests are these.

============================= ===============================================================================
Test                          What it checks
============================= ===============================================================================
``test_host_reads``           ``FIND_INT``, ``FIND_EXT``, ``READ_RECORD`` and both slot reads on 200 bindings
``test_delete_race``          a host ``DELETE_KEY`` and a lane insert of the same key, 40 times with offsets,
                              replayed in the model in the order the engine answered (both orders occur)
``test_same_key``             lanes 0 and 1 insert one key in the same cycle, 40 times, one ``INSERT_NEW``
                              and one ``INSERT_EXISTING`` with the same pointer
``test_sweep_move``           a live record is given a double-bit error and reported, then keys aimed at its
                              internal bucket are inserted ahead of the sweep, with new records, until a move
                              of its slot lands in a row the sweep has passed, then the invariant check on
                              the RTL memories
``test_sweep_move_external``  after a random fill, an insert whose external key must move a victim that
                              points to a poisoned record, placed so that the victim's slot lies in a row
                              the sweep has not reached and its target in one it has passed. The victim
                              must be cleared and not moved, its port handed out again, the new binding
                              committed, and no slot left holding the record after the sweep
``test_sweep_time``           a poison sweep on an idle engine within 4,000 cycles, and one with four lane
                              inserts at its start within 7,500 cycles (100 µs on grade 7, the time the
                              top-level record-error test allows), then the invariant check
``test_free_link``            a double-bit error in the link of the next free-list record, then inserts
                              until that record is taken and one comes from the high-water count. The
                              lost count must equal the records behind it, the event must be raised
                              once, no record behind it may be handed out, and every new binding must
                              be reached once from each index with fresh check bits
``test_insert_rate``          400 inserts offered back to back on four lanes, with the cycles per insert
``test_core_reset``           a core reset in the middle of an insert, every word clear after the sweep,
                              the sweep length, then 500 inserts against a fresh model
``test_aging``                a 3,000-cycle epoch and a UDP timeout of 2, every UDP binding deleted by the
                              scanner and none other, then the invariant check
``test_aging_reuse``          a UDP binding made from the free list just after an epoch begins, ahead of
                              the pass, is aged out three epochs later with a timeout of 2
``test_aging_cached``         the same for a record reused while the pass is inside its activity word
============================= ===============================================================================

With the engine of the cell change, ``make engine-test`` gave 35 passed and 0 failed for
``tb_table_engine`` and passed the three unit testbenches, and ``make engine-mutants`` caught all
16 planted faults (the mutants on the uncommitted tree of 2026-12-21 at 18:54, before
``test_sweep_move_external`` was added). With the marking of reused
records removed, ``test_aging_reuse`` sees the record aged out in the second epoch after the one it
was made in, and ``test_aging_cached`` sees the same with only the cached-word marking removed. With the sweep in steps of one row, ``test_sweep_time`` reports a sweep of 16,543
cycles behind four inserts, which is the record-error failure of the top-level test. With the link
check removed, ``test_free_link`` sees the corrupt link taken. With the sweep rule removed from
internal moves, the invariant check of ``test_sweep_move`` reports an internal slot that points to
the swept record after it was freed. With the external branch of the sweep rule removed from a
copy of the engine before the cell change, ``tb_table_engine`` gave 6 failures, and with only the
victim's port release removed 3, all in ``test_sweep_move_external``.

Timing
------

You run ``make engine-timing-table`` to place and route the binding table out of context on both
grades side by side. ``tests/engine/binding_table_ooc.sv`` registers every port as the top level
does, and ``tests/engine/place_table_ebr.py`` fixes the 142 block RAMs to sites before placement,
because the static placer does not legalize them on its own.

=================== ======= ============================================================
Block RAMs          Row     Sites
=================== ======= ============================================================
internal index      y = 22  32 sites from x = 26
external index      y = 82  32 sites from x = 26
activity maps       y = 82  2 sites after the external index
pool rows 0 to 5    y = 46  30 sites from x = 28
pool rows 6 to 11   y = 70  30 sites from x = 10
port bitmaps        y = 70  16 sites after the pool rows
=================== ======= ============================================================

The binding table meets both targets on seed 1. The last run reached 126.63 MHz on grade 8 against
125 MHz and 105.85 MHz on grade 7 against 100 MHz (uncommitted tree of 2026-12-21 at 18:54). The
worst path on grade 8 is the key compare of a host ``FIND_EXT`` into the match bits, and on grade 7
the planner's path read for its on-path check. Routing is about 80 % of each, and the margin on
grade 8 is 0.1 ns, so a change to the engine can lose it again. The engine units run record gives
the runs, their worst paths and the figures.

Limitations
-----------

* The sequencer with its planners packs at 6,924 cells alone, so with the 804 cells of the pool it
  takes 7,728 against the 7,000 of its budget line. The engine units run record says where the rest
  lies.

* The directed cases ``tests/cases/table_*.txt`` are not run. They come from the protocol models,
  whose tables have two buckets of one slot, and no mapping of their keys and slots onto the real
  geometry has been written.
* ``engine_unit`` leaves port A idle, so ``tb_table_engine`` checks the memory contents after each
  operation and not the lookups running beside it. The ordering against live lookups rests on the
  protocol models and on ``make lookup-test``.
* The decision-5 tests cover a victim at the first entry of a one-move path in each index. A victim
  deeper in a path is not tested.
* Records behind an uncorrectable free-list link are lost until the next core reset (see Free-list
  errors), and ``records_lost`` is not yet brought out to a register.
* The poison queue drops a report when it is full or when its source register is overwritten before
  it is filed. A record is reported again by the next lookup or scan that reads it.
