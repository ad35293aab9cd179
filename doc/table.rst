Binding table algorithm
=======================

The binding table keeps one 82-bit record per binding in a pool of 12,288 records and
reaches it from two cuckoo indexes, one keyed by the internal address, port and protocol
and one keyed by the external address index, port and protocol. Each index has two banks
of 2,048 buckets of four 36-bit slots. The bit-exact model of this algorithm is the class
``table_model`` in ``ref/table_model_pkg.sv``, and the table engine RTL must produce the
same slots, records, ports and LFSR states for the same sequence of operations. This
document gives every rule you need to build or check the engine.

Hashes
------

All hashes are H3 matrices. For an input of *n* bits and an output of *m* bits there is
one *m*-bit row per input bit, and the hash is the XOR of the rows whose input bit is set.
``scripts/gen_h3.py`` draws the rows from Python's ``random`` with the fixed seed
0x48335F43 and redraws the whole set until the rank conditions below hold. It writes
``rtl/pkg/h3_tables_pkg.sv``, whose functions the RTL calls directly. Run
``make table-h3`` to regenerate it, and ``make table-h3-check`` fails if the committed
file differs from the generator output.

======================  =======  =======  =====================================================
Function                Input    Output   Use
======================  =======  =======  =====================================================
``int_bucket0(key)``    50       11       bank-0 bucket of an ``int_key_t``
``int_tag(key)``        50       21       tag stored in the internal slot
``int_other_bucket``    11 + 21  11       ``bucket ^ h3_int_alt(tag)``, the bucket in the other bank
``int_bucket1(key)``    50       11       ``int_other_bucket(int_bucket0(key), int_tag(key))``
``ext_bucket(b, key)``  20       11       bank-*b* bucket of an ``ext_key_t``, two matrices
``neighbour_index``     32       10       ``addr[9:0] ^ Hb(addr[31:10])`` for neighbour bank *b*
======================  =======  =======  =====================================================

The stacked bucket and tag matrix has rank 32, so the bucket and tag together are
uniformly distributed. The two external bucket matrices stacked have rank 20, so two
different external keys never share both buckets. The alternate hash has rank 11, and
both neighbour hashes have rank 10 singly and 20 together. The bucket and tag give only
32 of the 50 key bits, so two internal keys can share a bucket and tag. Every tag match
must therefore be confirmed against the key in the record.

Because the bank-1 bucket is the bank-0 bucket XOR a hash of the tag, the same
``int_other_bucket`` function maps a slot in either bank to its bucket in the other
bank. An external slot holds the whole external key, so its other bucket is recomputed
with ``ext_bucket``. Neither move reads the record.

Synthesized alone with ``synth_ecp5``, the seven hashes take 638 LUT4 (checked with a
throwaway wrapper, not a committed target).

Formats
-------

The record, slot and key types are those of ``cgnat_pkg``. A record at a pointer is in
one of four states.

=============  ===============================================================================
State          Contents
=============  ===============================================================================
Unused         All zero. Every pointer at or above the high-water count is unused.
Live           ``valid`` set, all fields of the binding, ``idle`` zero when written.
Quarantined    The live record with ``valid`` cleared, other fields unchanged.
Free           All zero except ``int_addr[13:0]``, which holds the next free pointer.
=============  ===============================================================================

The null pointer is 0x3FFF, which is above the last record (12,287). An internal slot is
``{valid, tag, ptr}`` and an external slot is ``{valid, addr_index, port, proto, spare, ptr}``
with ``spare`` zero. An empty slot is all zero.

Lookups
-------

An internal lookup computes the tag and both buckets and scans bank 0 slots 0 to 3, then
bank 1 slots 0 to 3. The first valid slot whose tag matches and whose record is valid
and holds the key is the hit. An external lookup scans the same order for a valid slot
whose key fields equal the request and whose record is valid and holds the same
external key. Anything else is a miss. A hit returns the pointer and the record.

Insert
------

An insert takes the internal key, the subscriber port and the external address index,
which the caller takes from the subscriber port map. The engine counts every insert and
every delete as one operation. The steps are as follows.

1. Release the quarantine head if it is due (see Quarantine).
2. Read both internal candidate buckets. Read the record of every valid slot whose tag
   matches, in the lookup order, and return ``INSERT_EXISTING`` with the first record that
   is valid and holds the key.
3. If the free list is empty and the high-water count is 12,288, fail with
   ``FAIL_NO_RECORD``.
4. Allocate the external port (see Port allocator). If it fails, fail with
   ``FAIL_NO_PORT``.
5. Plan the internal path, then the external path (see Placement). These steps only read.
   If either fails, clear the port's bitmap bit and fail with ``FAIL_NO_SLOT``.
6. Take a record from the free list, or else at the high-water count, and write it.
7. Apply the external moves, then the internal moves.
8. Commit by writing the internal and the external slot in the same cycle.

A failed insert leaves no trace except the LFSR steps it took. No record is taken and no
slot is moved before both paths are known to succeed.

Placement
---------

The same rule places an entry in either index. If either candidate bucket has a free
slot, the entry goes to the bucket with more free slots (bank 0 on a tie), in its
lowest-numbered free slot, with no move.

If both candidate buckets are full, the engine plans a cuckoo path of at most 16 moves.
Path entry 0 is the slot the new entry takes, and it is chosen by the index's victim LFSR
(bit 2 selects the bank, bits 1:0 the slot). For each move *k* from 1 to 16, the entry now
at path entry *k*-1 must go to its other bucket. If that bucket has a free slot, its
lowest-numbered free slot is path entry *k* and the plan succeeds with *k* moves. If not,
and *k* is 16, the plan fails. Otherwise the victim LFSR is used again, its bits 1:0 give
a starting slot, and the first slot from there (counting up modulo 4) that is not already
on the path becomes path entry *k*. If all four are on the path, the plan fails.

Moves are applied last first: the entry at path entry *k*-1 is written to path entry *k*,
for *k* from the number of moves down to 1. Each write overwrites a slot whose entry has
already been copied onward, so every binding stays readable in at least one bucket, and a
lookup can see one entry in two places for a cycle. The commit then overwrites path
entry 0.

LFSRs
-----

All three LFSRs use the 16-bit Fibonacci polynomial x^16 + x^14 + x^13 + x^11 + 1. One
step is ``{s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}``. Each use reads the current state and
then advances it by 16 steps in the same cycle, so consecutive uses share no bits. Every
LFSR returns to its seed at a core reset.

==================  ========  =============================================================
LFSR                Seed      Used (once per use, then advanced 16 steps)
==================  ========  =============================================================
Port                0xACE1    once per probe sequence, bits 10:0 give the start word
Internal victim     0x1D0B    once per victim choice in the internal index
External victim     0x7A35    once per victim choice in the external index
==================  ========  =============================================================

Port allocator
--------------

The allocator holds one 65,536-bit bitmap per external address, read and written as 2,048
words of 32 bits (port *p* is bit *p* mod 32 of word *p* / 32). The configured range
is ``lo`` to ``hi`` (1024 to 65535 after reset). A range with ``lo`` above ``hi`` is empty:
every allocation fails at once and the LFSR does not step.

1. If the internal port (or ICMP identifier) lies in the range and its bit is clear, set
   the bit and use it. The LFSR does not step.
2. Otherwise let *W* = ``hi/32 - lo/32 + 1`` words and *M* the smallest power of two
   minus one that is at least *W* - 1. The start offset is ``lfsr[10:0] & M``, minus *W*
   if it is *W* or more, and the start word is ``lo/32`` plus that offset.
3. Probe at most min(16, *W*) words from the start, wrapping from ``hi/32`` to ``lo/32``.
   In the first and last word of the range, bits outside the range count as taken. The
   lowest free bit of the first word that has one is set and used.
4. If no probed word has a free bit, the allocation fails.

The TCP, UDP and ICMP bindings of one address share one bitmap, so an external port is
never bound twice on one address, whatever the protocol.

Delete
------

A delete of a live pointer finds the internal and external slots that hold the pointer in
the record's candidate buckets and clears both in the same cycle. It then clears the
port's bitmap bit, rewrites the record with ``valid`` cleared and quarantines the
pointer. A delete of a pointer that is not live changes nothing but still counts as an
operation.

Free list and quarantine
------------------------

The free list is a LIFO stack linked through the free records. Pushing writes the free
record with the old head and makes the pointer the head. Popping reads the head record for
the next pointer. The high-water count hands out pointers that were never used, and only
when the free list is empty. When the RTL finds the head's link uncorrectable, it drops the
rest of the list and goes on with the high-water count, as the table engine specification
describes. The model has no ECC and never does this.

The quarantine is a FIFO of 64 pointers, counted in engine operations rather than cycles.
A pointer that a delete or a sweep end puts into it in operation *n* may be released at the
start of operation *n* + 64 or later, and each operation releases at most the quarantine head.
Since at most one pointer enters per operation, the head of a full quarantine is always due, 64
entries never overflow, and at most one is due at a time. Every
operation takes more than one cycle, so the 64-cycle minimum of Architecture, Binding
table is met. The model has no notion of time, so counting operations keeps the RTL and
the model bit-exact.

Core reset
----------

``clear()`` empties every slot, record and bitmap word, sets the free-list head to null,
the high-water count, quarantine and operation count to zero, and reseeds the three LFSRs.
The port range is a register and is left as it was. The RTL sweep takes about 2,100
cycles, and the model does it at once.

Invariant check
---------------

``check()`` returns the number of violations and prints the first ten. It checks the
following:

- every valid slot points to a live record, and sits in one of that record's candidate
  buckets with the record's tag or external key
- every live record is reached from exactly one internal and one external slot
- every internal and external key of a live record is found exactly once
- no two live records share a port of one address, and every bitmap word equals the
  ports of the live records
- every pointer at or above the high-water count is unused
- the free list and the quarantine hold only dead records, each once, and live, free and
  quarantined records add up to the high-water count

Model interface
---------------

===========================================================  =====================================================
Method                                                       Result
===========================================================  =====================================================
``new()``                                                    empty table, range 1024..65535
``set_port_range(lo, hi)``                                   rejected with a message unless both bounds lie in 0..65535
``insert(key, sub_port, ext_index)``                         ``insert_resp_t``, ``lane`` and ``desc`` zero
``lookup_int(key)``, ``lookup_ext(key)``                     ``lookup_resp_t``, ``lane`` and ``desc`` zero
``delete_binding(ptr)``                                      none
``clear()``                                                  core-reset sweep
``check()``                                                  number of violations
``get_int_slot``, ``get_ext_slot``, ``get_record``           memory contents
``get_port_word``, ``port_in_use``                           bitmap contents
``get_high_water``, ``get_free_head``                        allocation state
``get_quarantine_count``, ``get_operations``                 quarantine and operation count
``bound_count()``                                            number of live records
``last_int_moves``, ``last_ext_moves``                       moves of the last insert
``last_port_kept``, ``last_port_probes``                     allocation of the last insert
``last_int_bank``, ``last_int_bucket``, ``last_int_slot``    slot of the last commit or existing hit
``last_ext_bank``, ``last_ext_bucket``, ``last_ext_slot``    slot of the last commit
===========================================================  =====================================================

The model keeps its memories at package scope, because Icarus 13 aliases every element of
an unpacked array declared inside a class. You can therefore build only one
``table_model`` per simulation. ``write_int``, ``write_ext``, ``write_record`` and
``write_port_word`` are public so that a testbench can plant faults.

Verification
------------

=========================  ============================================================  ==========
Target                     What it runs                                                  Time
=========================  ============================================================  ==========
``table-h3-check``         regenerates the hash package and compares it                  under 1 s
``table-model-test``       directed checks on Verilator (check after every step) and     about 90 s
                           Icarus (check every 500 churn steps), digests compared
``table-model-mutants``    the Verilator self-test on seven broken copies of the model   about 45 s
``table-load``             fills the pool for five seeds, figures at 80% and 100%        about 25 s
=========================  ============================================================  ==========

The times were taken from runs of these targets on 2026-12-21 (the machine's date). The
directed checks cover a duplicate insert, delete then lookup, port preservation,
range limits with unaligned ends, a full bitmap, a full pool, the 64-operation quarantine,
the checker itself on two planted faults, a churn at about 80% load with the check after
every step, and repeatability after ``clear()``. Every directed check was seen to fail on
a broken model by ``table-model-mutants``. The digest folds every insert response and
move count, so Verilator and Icarus must place every binding alike. The load figures are
in the load run record.

Limitations
-----------

- ``read_slang`` cannot elaborate classes, so the model and its testbenches are checked
  with Verilator and Icarus only. The hash package is accepted by all three tools.
- The model has no ECC, no poisoning and no poison sweep, so ``RESULT_UNCORRECTABLE`` and
  ``RESULT_SWEEPING`` are never returned, and the idle count is always written as zero.
- The model is not cycle-accurate. The order of reads and writes above is the order the
  RTL must follow, but the cycle of each step is left to the engine.
- A plan that fails still steps the victim LFSRs, and a failed allocation still steps the
  port LFSR. The RTL must do the same to stay bit-exact.
