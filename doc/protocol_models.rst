Protocol models
===============

The binding table keeps two indexes and a record pool consistent while eight lanes look them up.
Two Murphi models check the ordering rules of that protocol with rumur at the smallest size at which
requests collide. ``model/table_messages.m`` models the messages between lookups, the table engine,
the aging scanner and the host. ``model/lookup_pipeline.m`` models one internal lookup pipeline
against the engine's port-B writes, cycle by cycle. The rules they check are those of the table behaviour in
:doc:`interface`, and the rules that the models had to fix are listed below under Decided rules.

Running the models
------------------

You run the checked configurations with ``make model`` and the planted faults with
``make model-mutants``. Each takes about a minute on 15 threads. ``make model-cases`` runs the
planted faults again with only the lookup checks and rewrites the test cases described under Test
cases. The runner is ``model/run_models.py``. It builds each verifier with
``rumur --threads 15 --pack-state off`` and ``gcc -O2 -mcx16``, reuses a verifier whose source and
options are unchanged, and gives each run 300 s. A run fails when a tool is missing, a run times out,
or its summary cannot be parsed, and the runner ends with a line ``N passed, N failed``.

Note that the verifiers preallocate their state sets (8 GB for the message model, 4 GB for the
pipeline model, touched only as used), which avoids set expansion and makes them about four times
faster.

Sizes
-----

======================= ==================================================================
Item                    Size in both models
======================= ==================================================================
Internal keys           2, which alias (same bank-0 bucket and tag)
External ports          2, one public address
Records                 2, handed out by the high-water count or from the free list
Index geometry          2 banks of 2 buckets of 1 slot, per index
Moves                   at most 1 per index per insert
======================= ==================================================================

Every key and both ports share bank-0 bucket 0, so every insert, move and delete meets every
lookup on one address. Bucket 1 of bank 0 is never a candidate, which leaves three live slots per
index. The message model has both indexes. The pipeline model has the internal index only and keeps
the external slot as an abstract map entry written in the commit cycle.

Message model
-------------

One outbound lane looks up the internal index, one inbound lane looks up the external index, one
lane sends inserts for any key at any time, and the host sends deletes. Each lookup reads both
banks in one step and then the pool once for each tag match, as separate steps. The engine serves
one request at a time and interleaves its port-B writes with the lookups one write per step: the
record write, each half of a move, the commit of both slots, the clear of both slots, the port
release and the free-list write. The scanner deletes any live record or finds an uncorrectable one.
A double-bit error can hit any live record when no other record is corrupt, which starts the
poison path: report, sweep of one index row per engine step between other requests, quarantine and
free list.

Requests and replies are typed messages. A receiver that gets a message its state does not expect
stops the check with an error (for example "lane got an unexpected message"). Quarantine is
modelled by its purpose, so a deleted record returns to the free list only after every lookup that
had read its buckets before the clear has finished. The pipeline model checks the cycle count that
this needs.

The model is checked in two runs because the full product did not fit the time limit.

=========== ======================================= ===========================================
Run         Contents                                Left out
=========== ======================================= ===========================================
errors      record errors, poisoning and the sweep  host deletes
host        host deletes                            record errors
=========== ======================================= ===========================================

Both together give 18,004,434 states and took 141 s to 233 s on a loaded machine, which left too
little margin below 300 s. Host deletes and scanner deletes share the delete sequence, so the
errors run still covers every delete racing the sweep. What it leaves out is a host delete that
reads an uncorrectable record.

Pipeline model
--------------

The pipeline model runs one cycle per step. In each cycle the engine makes at most one port-B
step, the pipeline may accept one lookup, the other pipeline may hold pool port A, and the clock
edge applies the writes and moves the stages.

======= =========================================================================================
Stage   Work in the cycle
======= =========================================================================================
0       The lookup is granted and reads both banks on port A. A port-B write to the same address
        in the same cycle is returned through the bypass.
1       Tags of both words are compared, giving up to two pointers.
2       The pool is read on port A for the first pointer, then the second in the next cycle,
        which holds stages 0 and 1. A cycle in which the other pipeline holds pool port A delays
        the read. The stage frees in the cycle after its last read, as the RTL queue does.
3       The key of the registered record word is compared. The last word gives the result and
        sets the record's activity bit on port A.
======= =========================================================================================

The other pipeline may hold pool port A for at most one cycle in two. The engine writes the record
one cycle before the commit, writes the new slot of a move one cycle before clearing the old one,
clears the slot of a delete, releases the port in the next cycle and then counts the quarantine
before the free-list write. The scanner reads and clears one bit of the previous epoch's map per
cycle, and the epoch advances only after its pass.

Note that this stage timing is shorter than the RTL's, which reads the buckets two cycles after the
grant and may read eight records (see :doc:`lookup`). The model checks the ordering of
writes, bypasses and stalls, not the RTL's cycle counts. It runs in two configurations.

=========== ===================================================== ===========================
Run         Contents                                              Left out
=========== ===================================================== ===========================
deletes     inserts, moves, deletes, quarantine, pool port stalls the scanner and epochs
activity    inserts, moves, scanner, epochs, pool port stalls     deletes
=========== ===================================================== ===========================

Properties
----------

A lookup takes effect when it reads its buckets. Both models record the abstract binding map at
that moment, after the writes of the same cycle, and the result must match it: a hit must return
the bound translation, and a miss is allowed only if the key was unbound. A result of
``RESULT_UNCORRECTABLE`` is accepted. The invariants are checked in every state (in the pipeline
model, at every clock edge).

=================================================== ========================= ===================
Property                                            Message model             Pipeline model
=================================================== ========================= ===================
Hit or miss matches the map at the bucket read      every lookup              every lookup
No lookup returns a translation for another key     key compare, checked      key compare,
                                                    on every record read      checked
A live binding is in both indexes                   invariant                 invariant
                                                                              (internal only)
A written, quarantined or freed record is not       invariant, slots and      invariant, slots
reachable                                           lookups in flight         and stage 2
Slots agree with their record (tag, bucket, port)   invariant                 by construction
No internal key is bound twice                      invariant                 invariant
No two external slots hold one key                  invariant                 not modelled
A free port is held by no slot and no record        invariant                 not modelled
No port leaks once the table is quiet               invariant                 not modelled
The map matches the pool                            invariant                 not modelled
No hit is lost by the scanner                       not modelled              scanner check
No stale activity bit enters an epoch               not modelled              epoch check
Quarantine waits only on lookups in flight          invariant                 counter
A waiting requester is in service                   invariant                 not applicable
A poisoned record is being swept                    invariant                 not modelled
=================================================== ========================= ===================

Deadlock is covered by rumur's stuttering deadlock detection, by the progress invariants in the
last three rows, and by construction: every busy engine state has an unconditional exit or two
exits whose guards complement each other, and lookups never wait. Rumur's liveness check was tried
on an earlier, larger configuration of the message model and its liveness pass did not finish
within 300 s, so it is not used.

Results
-------

These figures are from ``make model`` and ``make model-mutants`` on 2026-12-21. The pipeline rows
are from the run after the stage-2 change, on a loaded machine, and the planted fault of
quarantine 7 was seen to fail in the ``make model`` run before the quarantine was raised to 8.
``make model-mutants`` was not run again after that change.

=================== ========== ============ ========= ========
Run                 Result     States       Rules     Time
=================== ========== ============ ========= ========
messages, errors    no error   5,153,678    23.0 M    35 s
messages, host      no error   386,817      1.85 M    4 s
pipeline, deletes   no error   2,724,092    4.11 M    10 s
pipeline, activity  no error   716,454      1.09 M    3 s
=================== ========== ============ ========= ========

Every planted fault is caught. The fault is selected by the ``MUTANT`` constant, or by
``QUARANTINE`` for the short quarantine.

==================== ================================= ==================================================
Run                  Fault                             First failing check
==================== ================================= ==================================================
messages, errors     commit writes the two slots in    a record outside the table is reachable
                     two steps
messages, errors     move clears the old slot first    a live binding is missing from an index
messages, errors     quarantine 0                      a freed record is held by a lookup
messages, errors     sweep without the move rule       a freed record is reachable from a stale slot
pipeline, deletes    commit in two cycles              a record outside the table is reachable
pipeline, deletes    move clears the old slot first    a live binding is missing from its buckets
pipeline, deletes    no read bypass                    a lookup holds a pointer to a free record
pipeline, deletes    quarantine 0                      a lookup holds a pointer to a free record
pipeline, deletes    quarantine 6                      a miss on a binding bound at the bucket read
pipeline, deletes    quarantine 7                      a miss on a binding bound at the bucket read
pipeline, activity   activity bit set in the map of    a stale activity bit enters the new epoch
                     the epoch at issue
==================== ================================= ==================================================

With only the lookup checks (``make model-cases``), every fault except the activity one fails a
lookup. A commit in two steps gives a hit that the external index does not yet hold, a move that
clears first gives a miss on a bound key, the missing move rule gives a hit through a stale slot on
a reused record, and the missing bypass or a short quarantine gives a miss on a bound key. Note
that for quarantine 0 both models report a miss on a freed record first, although the same fault
also lets a reused record for the same key give a translation that is not yet committed.

Findings
--------

The models found no fault in the plan as fixed by the decisions below. They did fix three numbers
and rules.

The quarantine must outlast the longest lookup from its bucket read to its last pool read. In the
pipeline model, with two tag matches and the other pipeline taking pool port A every other cycle,
a quarantine of 7 cycles after the port release fails and 8 passes, since stage 2 frees in the
cycle after its last read. In the RTL the same bound is 50 cycles, of which 49 are reached, against
a quarantine of 64 engine operations (see :doc:`lookup`). If pool
port A were shared by plain fixed priority, one pipeline could hold the other off without limit and
no quarantine length would be safe, so the port must be shared by alternate cycles.

The activity bit must be set in the map of the epoch current in the cycle of the write, not the
epoch at issue. Otherwise a hit issued just before the epoch advance sets a bit in the map the
scanner has already read, and that bit survives into the next epoch.

A poison report can arrive after its record was swept, freed and reused, because reports are not
ordered with the sweep. The engine must re-check that the record is live and still uncorrectable
before it poisons it.

Decided rules
-------------

* A lookup takes effect in the cycle it reads its buckets, after that cycle's port-B writes.
* With two tag matches both records are read. A hit wins over an uncorrectable record, which is
  still reported. Two hits with different translations are a fault and never occur.
* A scanner delete reads the record and deletes it in one engine operation, so it never deletes a
  record that was reused between its read and its delete. A hit does not cancel a delete already
  decided.
* A host delete and an insert of the same key are served in arrival order. A host delete of a key
  whose record is uncorrectable finds nothing and reports "not found". The sweep removes it.
* Two inserts of one internal key, from one port or two, give one binding. The first served makes
  it with its own subscriber port and address, and every later one gets ``INSERT_EXISTING``.
* A failed insert returns its record straight to the free list and releases its port, because no
  slot ever pointed to the record.
* The engine holds one pending poison report. A further report while one is pending is dropped,
  because the scanner or a later lookup will report the record again. One record is swept at a
  time.
* After its sweep, a poisoned record goes through the quarantine before the free list, because
  lookups in flight may still hold its pointer.
* A move whose victim points to the record being swept clears the victim instead, and an
  external victim also releases its port (decision on the poison sweep).
* Pool port A is shared between the two pipelines by alternate cycles.
* The epoch advances only after the scanner has read and cleared the whole previous map.

Test cases
----------

Each counterexample is kept as a directed test in ``tests/cases/table_<name>.txt`` for the
table-engine testbench. The files are generated by ``model/trace_to_case.py`` from the runs of
``make model-cases``. Each line is one operation.

.. code-block:: text

   <time> <unit> <operation> [argument ...]

Lines starting with ``#`` are comments. The first names the run and fault, the second the
generator, the third the failing check and the fourth the time at which it fails. ``K0`` and ``K1``
are two internal keys with the same bank-0 bucket and tag, ``P0`` and ``P1`` the external ports
the allocator hands out, and ``R0`` and ``R1`` the records. A testbench maps them to real keys
found from the generated hash tables.

In files from the pipeline model ``<time>`` is a cycle, and every line with one cycle happens in
that cycle. In files from the message model it is a step, which only orders the operations. To
replay a message case, you run the engine operations in order and issue each lookup in every
cycle across the window between its neighbouring engine writes.

=================================== ===============================================================
Line                                Meaning
=================================== ===============================================================
``int lookup K expect=lin``         internal lookup of K; its result must match the binding map
                                    in the cycle it reads its buckets
``ext lookup P expect=lin``         external lookup of P, checked the same way
``int read-record``, ``ext ...``    that lookup reads its next record (message cases)
``int undefined-read A B W``        the EBR returned bucket words A and B and record word W for a
                                    read without bypass (words as coded in the pipeline model)
``pool busy``                       the other pipeline holds pool port A in that cycle
``engine insert K``                 an insert request for K (message cases)
``engine insert K port=P rec=R``    the insert takes P and R and writes the record
``engine allocate port=P rec=R``    the same, in message cases
``engine move-first ...``           first cycle of a move: the new slot is written
``engine move-second``              second cycle of a move: the old slot is cleared
``engine clear-victim ...``         a victim pointing to the swept record is cleared
``engine commit ...``               both slots written
``engine commit-external``          external slot written late (planted fault only)
``engine insert-fail``              the insert gives up and frees its record and port
``engine delete K``                 clear both slots of K (pipeline cases)
``host delete K``                   a host delete request (message cases)
``scanner delete rec=R``            the scanner decides to delete R
``engine delete-clear``             both slots cleared
``engine release``                  the port released
``engine free rec=R``               quarantine over, R written to the free list
``inject uncorrectable rec=R``      two bits of R flipped
``scanner poison rec=R``            the scanner reads R as uncorrectable and starts the sweep
``engine poison-report``            the engine takes a lookup's report
``engine sweep-row``                one sweep row of both banks
``scanner read``                    one activity bit of the previous epoch read and cleared
``scanner epoch``                   the epoch advances
=================================== ===============================================================

Every case must pass on the RTL, which has none of the planted faults. The files and the faults
they come from are listed below.

=============================== =========================================
File                            Fault
=============================== =========================================
``table_commit_split``          commit in two steps (message model)
``table_commit_split_cycle``    commit in two cycles
``table_move_order``            move clears first (message model)
``table_move_order_cycle``      move clears first
``table_quarantine_reuse``      quarantine 0 (message model)
``table_quarantine_cycle``      quarantine 0
``table_quarantine_latency``    quarantine 6 with two matches and stalls
``table_read_bypass``           no read bypass
``table_poison_move``           sweep without the move rule
``table_activity_epoch``        activity bit by issue epoch
=============================== =========================================

Limitations
-----------

* The sizes above are far below the design. The models show the ordering rules, not capacity or
  insert failure rates.
* Moves are any single move of a slot whose other bucket is empty, up to one per index per insert.
  This covers every victim the LFSR can choose, but not chains of moves or the 16-move limit.
* The message model runs host deletes and record errors apart (see Message model).
* The pipeline model has no ECC, no poisoning, no external index pipeline and no core-reset sweep.
  Its deletes and its scanner run apart.
* The pipeline model's stage timing and match count are smaller than the RTL's, so it gives the
  rule for the quarantine, not the RTL's figure.
* Only records that are live take errors. An uncorrectable free-list link is not modelled, and the
  design has no rule for it yet.
* A lookup during a sweep gets ``RESULT_UNCORRECTABLE`` in the models, and ``RESULT_SWEEPING`` and
  the miss after poisoning are not modelled.
* Counterexamples come from a multi-threaded search, so ``make model-cases`` can write a different
  but equally failing trace on each run.
