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
``poisoned``             one pulse when a record is poisoned and its sweep starts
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

The engine picks one operation whenever it is idle. A sweep row comes first when the last operation
was not a sweep row, so a sweep row never waits behind more than one other operation. Then come the
end of a finished sweep, a waiting poison report, a host command, the lanes in round robin and the
scanner. A waiting scanner request is served first once seven other operations have passed it, so
a lane insert rarely waits behind a scan and the aging pass still advances at full insert load.

Inserts and deletes are the operations counted for the quarantine. Each one first releases the
quarantine head if it entered 64 or more counted operations ago, writing it to the free list.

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

=================================================== ============ ===================================
Insert                                              Cycles       Run
=================================================== ============ ===================================
new binding, no move                                20           ``make engine-test``, 2026-12-21
new binding, no move, worst seen                    21           the same run
with moves, worst seen                              52           the same run
=================================================== ============ ===================================

The cycles count from the edge that starts the insert to the edge that presents the response, and
12,403 of the run's 12,476 lane inserts were new bindings without a move. The time a request waits
for the operation in progress is not included. In the same run the scanner had work all the time,
because the epoch never ended, and 11,006 common inserts took 27 cycles from the edge that accepted
the request, because a 7-cycle scan operation had just started. With the default 4 s epoch the pass
over 12,288 records ends within about 100,000 cycles, and the scanner is then idle.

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

A scan operation reads the record and, when the pointer starts a 16-bit activity word, reads and
clears that word of the previous epoch's map in the same cycle. The engine keeps the word for the
next 15 records. The scanner decides one cycle after it gets the record, and the engine then keeps
the record, rewrites it (new idle count or corrected error), deletes it or reports it as poisoned.

Poison
~~~~~~

Reports come from both lookup pipelines, from the scanner and from the insert's own record checks.
Each source has one register, and one report per cycle is filed into a queue of 16 entries. A
report whose pointer is already queued or under sweep is dropped, and so is a report that finds the
queue full, because a later lookup or scan will report the record again. A queued report is taken
only when no sweep runs. The engine reads the record again and starts a sweep only if it lies below
the high-water count and is still uncorrectable, because a report can arrive after its record was
swept, freed and reused.

The sweep visits the 2,048 bucket rows of all four banks, one row per operation. It clears every
slot of either index that holds the pointer and releases the port of each external slot it clears.
While the sweep runs, a move whose victim holds the pointer writes an empty slot instead, and an
external victim also releases its port, because a victim moved behind the sweep would otherwise
survive it. When the last row is done and the quarantine has room, the record is cleared and
quarantined, if any slot held it. A record that no slot held was not live, so it is left where it
is.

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
``engine-mutants``  the four testbenches on 14 planted faults, each of which must fail          5 min
``engine-timing``   each unit alone on both grades, then ``binding_table`` on grade 7           see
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

======================= ===============================================================================
Test                    What it checks
======================= ===============================================================================
``test_host_reads``     ``FIND_INT``, ``FIND_EXT``, ``READ_RECORD`` and both slot reads on 200 bindings
``test_delete_race``    a host ``DELETE_KEY`` and a lane insert of the same key, 40 times with offsets,
                        replayed in the model in the order the engine answered (both orders occur)
``test_same_key``       lanes 0 and 1 insert one key in the same cycle, 40 times, one ``INSERT_NEW``
                        and one ``INSERT_EXISTING`` with the same pointer
``test_sweep_move``     a live record is given a double-bit error and reported, then keys aimed at its
                        internal bucket are inserted ahead of the sweep, with new records, until a move
                        of its slot lands in a row the sweep has passed, then the invariant check on
                        the RTL memories
``test_core_reset``     a core reset in the middle of an insert, every word clear after the sweep,
                        the sweep length, then 500 inserts against a fresh model
``test_aging``          a 3,000-cycle epoch and a UDP timeout of 2, every UDP binding deleted by the
                        scanner and none other, then the invariant check
======================= ===============================================================================

On 2026-12-21 ``make engine-test`` gave 15 passed and 0 failed for ``tb_table_engine`` and passed
the three unit testbenches, and ``make engine-mutants`` caught every planted fault. With the sweep
rule removed from internal moves, the invariant check of ``test_sweep_move`` reports an internal slot
that points to the swept record after it was freed.

Timing
------

The binding table does not meet its grade-7 target of 100 MHz. Its first netlist routed at
59.40 MHz with the worst path inside the engine's move sequence, which has since been rebuilt to
fetch each path entry a cycle before its write. The second netlist had not finished routing when
this was written. The lookup pipelines alone stop at 79.33 MHz, so the table cannot pass 100 MHz
before their pool path is registered. The engine units run record gives the paths and the runs.

Limitations
-----------

* The binding table misses its grade-7 timing target (see Timing).

* The directed cases ``tests/cases/table_*.txt`` are not run. They come from the protocol models,
  whose tables have two buckets of one slot, and no mapping of their keys and slots onto the real
  geometry has been written.
* ``engine_unit`` leaves port A idle, so ``tb_table_engine`` checks the memory contents after each
  operation and not the lookups running beside it. The ordering against live lookups rests on the
  protocol models and on ``make lookup-test``.
* The decision-5 test clears an internal victim. An external victim of the sweep was not produced,
  so the port release of that branch has no test.
* A record on the free list whose link becomes uncorrectable is not handled. Its sweep finds no
  slot, the record is left in place, and the next pop takes the corrupt link.
* The poison queue drops a report when it is full or when its source register is overwritten before
  it is filed. A record is reported again by the next lookup or scan that reads it.
