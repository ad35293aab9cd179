Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Each finding below was shown with a failing case, and the
plan carries its fix. The first group comes from the design review of the architecture and the
second from a second review of the revised plan. The third group was found by the protocol models
and the fourth while these specification documents were derived. Open rows are known issues.

A row names every test or run that covers it and says whether it has run. "Run, passed" means that
the named make target passed on 2026-12-21, as its run record or its unit section states. Tests
named ``tests/top/<name>`` belong to the top-level testbench (``tests/top/tb_top.sv``,
``make top-test`` and ``make top-test-all``), whose runs are recorded in ``runs/top_tests.md`` (commit f2e158a). ``lane_tb`` cases run in ``make lane-test`` and ``tests/mac`` cases in ``make mac-test``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A commit moved a Gray pointer by a whole frame, from 64 to 128 words, changing two bits at once.
       A sample that caught one bit new read 191 or 127 words.
     - high
     - Pointers count words and move by one between samples. A reader frees a frame one word per
       cycle.
     - Gray assertions in every pointer source, held in ``make mac-test`` and caught a planted binary
       code in ``make mac-selfcheck`` (run, passed). ``tests/top/test_gray_one_bit`` with drifting clocks (run, passed on both grades).
   * - O2
     - A 64-byte frame behind a 1,518-byte frame on one ingress, to an idle egress, arrived 5.7 µs
       late on grade 7.
     - high
     - Two transfer slots per lane and a separate header buffer for the parser.
     - ``lane_tb`` ``latency_behind_long_other_sink`` and ``short_behind_long`` in ``make lane-test``
       (run, passed). ``tests/top/test_short_behind_long`` (run, passed on both grades).
   * - O3
     - Every inbound frame on a subscriber port got the one next-hop address, so only one subscriber
       router behind a sector radio was reachable.
     - high
     - Neighbour table keyed by internal address, filled by the host, with a miss sent to the host.
     - ``lane_tb`` ``inbound_translation`` (run, passed). ``tests/top/test_two_subscribers_one_port`` (run, passed on both grades).
   * - O4
     - Four full-size frames from the four provider ports into one subscriber port overflowed a 4 KB
       egress buffer, and two were dropped.
     - medium
     - 8 KB subscriber egress buffers.
     - ``tests/top/test_four_into_one`` (run, passed on both grades).
   * - O5
     - A DHCP DISCOVER from a subscriber router created a binding and left with a public source
       address.
     - medium
     - Broadcast, multicast and box-addressed frames go to the host, and sources outside the port's
       prefix are dropped.
     - ``lane_tb`` ``exceptions``, broadcast and box-addressed frames to the host (run, passed).
       ``tests/top/test_box_addressed`` (run, passed on both grades).
   * - L1
     - A receive reset cleared a Gray pointer, so the core read stale data as frames and the writer
       overwrote unread frames after the release.
     - high
     - Pointers and their synchronizers are cleared only at power-on, and a side that lost its place
       skips to the next frame boundary.
     - ``tests/mac`` ``rx_reset``, ``tx_reset`` and ``core_reset`` in ``make mac-test`` (run, passed).
       ``tests/top/test_domain_resets`` (run, failed on both grades: a cut frame after a transmit reset).
   * - L2
     - A host write to the core reset register reset the core again and again, because the reset
       cleared the acknowledge of the still-raised request.
     - high
     - The register handshake and reset control sit outside the core reset, which starts after the
       access completes.
     - ``tests/top/test_core_reset_register`` (run, passed on both grades).
   * - L3
     - After a core reset an old record stayed valid while the high-water counter restarted, so two
       external slots could hold one key. During the sweep a binding was in one index only.
     - high
     - The sweep also clears the pool, lookups miss during the sweep, and the scanner reads only
       records below the high-water count.
     - The sweep and a reset in mid-traffic in ``tb_lookup`` (``make lookup-test``, run, passed).
       ``tests/top/test_core_reset_full_table`` (run, passed on both grades).
   * - L4
     - A PHY that renegotiated at 100 Mb/s returned RXC at 25 MHz and its port never rejoined.
     - medium
     - The MDIO master replays a write list after each PHY reset, and a clock back at another rate
       raises an event.
     - ``tests/mac`` ``clock_rate`` (run, passed). ``tests/top/test_rate_change_event`` (run, passed on both grades).
   * - L5
     - A double-bit error in a record's internal address sent inbound frames to the wrong subscriber,
       and the full poison sweep overflowed a port holding a parked frame.
     - high
     - An uncorrectable record is a miss, the engine poisons it at once, and the sweep runs one row at
       a time between other operations.
     - Single-bit and double-bit errors in ``tb_lookup`` (``make lookup-test``, run, passed).
       ``tests/top/test_record_errors`` (run on 42fb94d, passed on both grades after the fix of G2).
   * - B1
     - With the provider egress chosen by a hash of the internal address, the busiest address was
       offered 12 % over line rate.
     - high
     - Each subscriber port maps to one public address and each address to one provider port.
     - ``make rate-test`` (run, failed on both grades: no egress drop, but half the bindings asked
       for and a fifth of the frames dropped at the ingress, see ``runs/rate_test.md``).
   * - B2
     - Four provider lanes at 20 % each into one subscriber port gave 3.32 µs on grade 7.
     - medium
     - Parse and look up while the tail arrives, and start the transmitter once the frame has
       begun. The derivation in :doc:`budgets` showed this was not enough, see N1.
     - ``tests/top/test_four_lanes_latency`` (run, failed on both grades: 3,071 and 3,167 ns).
   * - B3
     - An 11-bit idle count at a 1 s epoch reached 2,047 s, short of the 7,440 s TCP timeout.
     - medium
     - A 4 s epoch, reaching 8,188 s.
     - ``tb_aging_scanner`` in ``make engine-test``, no run recorded. ``tests/top/test_aging`` (run, passed on both grades).
   * - B4
     - The clock monitor's toggle was held in the reset that isolation asserts, so a lost port never
       rejoined.
     - high
     - A divided toggle that no domain reset clears, counted in 100 µs windows.
     - ``tests/mac`` ``clock_stop`` and ``power_on_rejoin`` (run, passed).
       ``tests/top/test_clock_loss`` (run, passed on both grades).
   * - B5
     - A receive clock constraint changed to 12.5 MHz, or an RXC moved off its clock pin, passed every
       CI step.
     - medium
     - A CI check of the constraints and flow settings against the documented pin and clock tables.
     - ``make check-constraints-selftest`` on ``tests/cases/lpf_bad_*.lpf`` and the planted-fault
       table, no run recorded.
   * - B6
     - A 9-bit write with a 36-bit read is not a native block RAM mode.
     - low
     - Two 1024x18 blocks written through their byte enables.
     - ``make mac-synth`` report, two DP16KD per 4 KB buffer (run, passed).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A 64-byte frame directly behind a 1,518-byte frame on one ingress, to the same egress, waited
       for the long frame's status and its whole transmission, and left more than 12 µs late.
     - high
     - Cut-through for established frames, paced by the ingress write pointer, with a bad end word
       and an inverted FCS when the status arrives bad.
     - ``lane_tb`` ``cut_through_hit``, ``cut_through_bad_status``, ``cut_through_short_frame`` and
       ``latency_behind_long_same_sink`` (run, passed). ``tests/mac`` ``tx_bad_end`` and ``tx_underrun``
       (run, passed). ``tests/top/test_short_behind_long_same_egress`` (run, passed on both grades).
   * - S2
     - With one neighbour bank of 1,024 entries, 300 subscriber addresses on one port give about 44
       pairs that share an entry, so those subscribers' replies went to the host.
     - high
     - Two banks with different hashes, both read on every lookup, and the host relocating entries
       on a collision. The tag addr[31:10] makes each entry identify its address exactly.
     - ``lane_tb`` ``inbound_translation``, with hits in both banks and a miss to the host (run,
       passed). ``tests/top/test_neighbour_collision``, with the host relocating an entry (run, passed on both grades).
   * - S3
     - A fifth frame overwrote the header slot of a frame whose status had not yet been taken, so
       that frame left with another frame's header.
     - high
     - A slot is freed only after its header and status have both been taken. A frame that finds no
       free slot is not written and is counted. At most 12 parked frames per port.
     - ``tests/mac`` ``rx_no_header_slot`` and ``lane_tb`` ``park_limit`` (run, passed).
       ``tests/top/test_header_slots_full`` (run, passed on both grades).
   * - S4
     - While slot 0 of a lane sent a long frame, frame A waited in slot 1 for a busy sink. Frame B of
       the same flow resolved, took the next free slot and was granted before A.
     - high
     - A frame requests its sink only after every older frame of its port and flow has been granted
       or dropped.
     - ``lane_tb`` ``two_slot_order`` and ``order_after_drop`` (run, passed), and the ordering rule
       planted off in ``make lane-test-planted`` (caught). ``tests/top/test_two_slot_order`` (run, passed on both grades).
   * - S5
     - During a poison sweep an insert moved a slot that pointed to the poisoned record from an
       unswept row to a swept one. The stale slot survived the sweep and its external port was never
       released.
     - medium
     - During the sweep a move whose victim points to the poisoned record clears the victim instead,
       and an external victim releases its port.
     - ``make model-mutants`` mutant "sweep without move rule" (caught), kept as
       ``tests/cases/table_poison_move.txt``. ``tb_table_engine`` ``test_sweep_move`` (internal
       victim) and ``test_sweep_move_external`` (external victim, whose port is released and handed
       out again) in ``make engine-test`` (run, passed). With the external rule, or only its port
       release, removed from a copy of the engine, ``test_sweep_move_external`` failed (run, caught).
       ``tests/top/test_record_errors`` (run on 42fb94d, passed on both grades after the fix of G2).

Protocol model findings
-----------------------

The models and their sizes are described in :doc:`protocol_models`. Each mutant is a planted fault
that ``make model-mutants`` must catch, and its counterexample is kept as a test case that the
engine must pass.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - With a record quarantine of 4 cycles after the port release, a lookup with two tag matches,
       stalled behind another lookup and by the other pipeline on pool port A, read its second record
       after the record was freed. A quarantine of 6 still fails.
     - high
     - The quarantine must outlast the longest lookup from its bucket read to its last pool read, and
       pool port A is shared by alternate cycles, so that bound exists. The model passes with 7. In
       the RTL the bound is 50 cycles against a quarantine of 64 engine operations.
     - ``make model-mutants`` mutants "quarantine 6" and "quarantine 0" (caught), kept as
       ``tests/cases/table_quarantine_latency.txt``, ``table_quarantine_cycle.txt`` and
       ``table_quarantine_reuse.txt``. ``tests/top/test_table_races`` (run, passed on both grades).
   * - M2
     - A hit issued just before the epoch advance set its activity bit in the map of the epoch at
       issue, which the scanner had already read, so the stale bit survived into the next epoch.
     - medium
     - The bit is set in the map of the epoch current in the cycle of the write, and the epoch
       advances only after the scanner has read and cleared the whole previous map.
     - ``make model-mutants`` mutant "activity map by issue epoch" (caught), kept as
       ``tests/cases/table_activity_epoch.txt``. Activity after an epoch change in ``tb_lookup``
       (run, passed). ``tests/top/test_aging`` (run, passed on both grades).
   * - M3
     - Poison reports are not ordered with the sweep, so a report could arrive after its record was
       swept, freed and reused, and poison a live record that has no error.
     - medium
     - The engine poisons a record only if it is still live and still uncorrectable when it takes
       the report.
     - The errors run of ``make model`` (run, passed with the rule). No mutant removes the rule, so no
       case file exists. Not covered by an RTL test.

Review of the changed plan
--------------------------

The plan with the changes of the second review, the latency derivation and the build was reviewed
again against the requirements alone, by working cases through it. The rows below are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Port 4 sends a 1,518-byte cut-through frame to port 0 and its receive clock stops at word 125.
       The transfer waits for ingress words that never come, so sink 0 is never released, and frames
       from ports 5 to 7 to port 0 fill their lanes until those ports discard everything.
     - high
     - While a port's receive domain is in reset, its lane ends an open cut-through transfer at once
       with zero words to the announced length and a bad end word, and reclaims the frame when the
       aborted status arrives on rejoin.
     - ``lane_tb`` ``cut_through_port_down`` (run, passed). ``tests/top/test_clock_loss`` (run,
       passed on both grades), which stops a receive clock between frames only.
   * - R2
     - A frame waiting for a busy sink holds the reclaim queue of its port. Back-to-back runts (two
       words each) behind it could need more than the 64 entries.
     - high
     - None needed in the design: a full reclaim queue stops the parser, the header slots fill and
       the receiver discards and counts further frames (``RX_NO_HEADER_SLOT``).
     - ``tests/top/test_header_slots_full`` with runts (run, passed on both grades).
   * - R3
     - Port 4 alternates 64-byte frames between port 0 and port 1 while port 0's egress is held by
       long frames from ports 5 and 6. The two frames for port 0 fill both request ports of lane 4,
       so a frame for the idle port 1 waits about 16 µs.
     - high
     - Requests per sink rather than per transfer slot, a lane taking a slot only when granted. Built
       with the ready lists, but frames for the busy egress can still take every descriptor (G6).
     - ``tests/top/test_idle_egress_behind_busy`` (run, failed on both grades, see G6). ``lane_tb``
       ``busy_sink_holds_no_slot`` (run, passed).
   * - R4
     - A core reset in the middle of a frame being written into an egress buffer leaves it open. The
       next frame is appended, and the transmitter sends both as one frame with a valid FCS.
     - medium
     - The egress buffer closes a frame left open by a core reset with zero words to its announced
       length and a bad end word before it accepts another frame.
     - ``tests/mac`` ``core_reset_open_frame`` (run, passed).
   * - R5
     - A core reset between a header being taken and its status being taken could leak the header
       slot, and four such resets would leave the port with none.
     - medium
     - None needed: after a core reset the ingress buffer skips every published slot and frees each
       once its status has passed.
     - ``tests/mac`` ``core_reset_header_taken`` (run, passed, and seen to fail on the planted
       ``header_rewind`` fault).
   * - R6
     - A cut-through frame with a trailer of more than about 90 bytes beyond its IPv4 total length
       reaches its last data word before its status has crossed, so the transmitter underruns and a
       good frame leaves with an inverted FCS.
     - low
     - The transmitter starts on 16 data words and cannot know the trailer, so the lane holds the
       frame back. A frame whose status is unknown enters its ready list only once word 380 − E + 8
       of it has arrived (E egress data words), so even a 1,522-byte frame ends in time on both
       grades. :doc:`lane` derives the margin under Trailer gate, and the rows T1 to T4 below give
       the review of this change. A frame of up to about 780 bytes without a trailer now waits for
       its status, and the 64-byte latency is unchanged.
     - ``test_cut_through_trailers`` (top level, both grades, passed) and ``lane_tb``
       ``cut_through_gate_trailer`` (passed). ``tests/mac`` ``tx_late_end`` (passed) holds the
       transmitter to an end word 450 ns after the last data word.
   * - R7
     - The block RAM budget still gave the neighbour table 4 blocks.
     - low
     - The budgets give 8 blocks and the synthesis count.
     - :doc:`budgets`
   * - R8
     - A neighbour entry written 32 bits at a time could be read half written.
     - low
     - None needed: the entry is staged in registers and written whole by ``NB_COMMAND``.
     - ``bridge-test`` neighbour command (run, passed).
   * - R9
     - A late poison report for a record already swept and in quarantine could start a second sweep,
       and the record could reach the free list twice.
     - low
     - The engine ignores a report for a pointer under sweep, waiting or in quarantine, and checks
       that the record is still uncorrectable.
     - ``tb_table_engine`` poison cases (run, passed).
   * - R10
     - The plan said every Gray pointer moves by one between samples, which is false where a fast
       writer is sampled by a slow reader (the exception queue at 60 MHz, a transmitter skipping a
       frame). A pointer changes one bit per source-clock cycle, which is what the crossings need.
     - low
     - The statement is made per source cycle, and the routed-delay bound is one source period.
     - ``tests/top/test_gray_one_bit`` (run, passed on both grades).

Found while deriving the specification
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Four provider lanes at 20 % each into port 0, with the last frame's lane also moving a long
       frame, gave 3.40 µs on grade 7 and 3.24 µs on grade 8. The transmitter waited for all 17 words
       of a short frame, and the header was only published at 56 bytes.
     - high
     - Fixed in the lanes and the transmitter: the header is published at 40 bytes, and a frame whose
       status is good when it starts is marked complete and sent after its first words. Open on grade
       7, where the derived own latency is 963 ns with a six-cycle lookup but 1,043 ns with the lookup
       pipeline as built (see :doc:`budgets`).
     - ``lane_tb`` ``latency_*`` and ``short_behind_long`` (run, passed, with a six-cycle lookup
       model). ``tests/top/test_four_lanes_latency`` and ``tests/top/test_short_behind_long`` (run, passed on both grades).
   * - N2
     - After the four-frame burst of O4, the last burst frame waits 20.4 µs on grade 7 while 31
       minimum frames arrive behind it. Descriptors released in arrival order run out after 16, and
       frames for idle egress ports are discarded.
     - medium
     - Fixed. Descriptors are freed in any order when their frame leaves or is dropped, and the
       ingress is reclaimed in order through a 64-entry reclaim queue (see :doc:`budgets`).
     - ``lane_tb`` ``descriptors_any_order`` (run, passed). No top-level test exists, and a full
       reclaim queue is not tested.
   * - N3
     - The default MDIO write list cannot turn downshift off, because that register is vendor-specific.
       A PHY could still link at 100 Mb/s.
     - low
     - None in the logic. You must add the entry for the fitted PHY. The port stays isolated and the
       rate event is raised in any case.
     - ``tests/mac`` ``clock_rate`` (run, passed). ``tests/top/test_rate_change_event`` (run, passed on both grades).
   * - N4
     - Two full-size frames from the feeding subscriber lane fill 764 of the 1,024 words of a
       provider egress, so a full-size injected frame for that port at the same time is refused.
     - low
     - None. The refusal is counted in ``INJECT_DROPS`` and the host can send the frame again.
     - No test planned.
   * - N5
     - An older frame of a flow waits for a busy sink while 15 later frames with the same flow hash
       are dropped (inbound misses or frames shorter than their total length). Each keeps the place
       of its predecessor, so all 15 are freed on consecutive cycles when the first is granted, and
       their drop counter gains 15 events between two scans of the statistics. The pending count
       holds 14.
     - low
     - Fixed in the port statistics. The pending count holds 62 events and a row is updated at least
       every 452 cycles, so one counter can gain 16 frees in a row plus one per 17 cycles (43 in
       all, derived in :doc:`registers`).
     - ``port_statistics_tb`` ``burst_one_counter`` and ``burst_all_ports`` (run, passed, largest
       pending count 37), and both fail with bursts of 80.

Review of the fit change
------------------------

The first full build needed 108 % of the device's logic cells, so the port datapath was changed to
per-sink ready lists in the lanes and restricted sources in the fabric, and the budgets were
rewritten as placed-cell bars under a ceiling. The changed plan was reviewed against the
requirements in the same way, and these rows hold its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The lane and fabric LUT4 savings projected the next build to about 78,800 logic cells (94 %),
       because carry halves and distributed RAM (about 23,000 cells in the first build) were outside
       the LUT4 bars, and the hairpinning allowance sat on top of the 80 % ceiling.
     - high
     - Every bar counts placed cells with carry cells and distributed RAM. The whole design must stay
       at or under 63,500 cells before hairpinning, inside the ceiling of 66,900. The bridge keeps its
       global counters in distributed RAM and the statistics keep theirs in two block RAMs.
     - ``make unit-cells`` (run on 2a2994e, failed): the whole design packs into 77,594 cells, the
       lanes into 44,532 against 24,000 and the engine with its pool into 7,721 against 7,000; the
       other bars are met. ``make cell-gate`` fails on the same figure and is kept out of
       ``make test``.
   * - F2
     - Port 4's 1,518-byte cut-through frame to port 0 stopped at word 62 when its RXC vanished. The
       transfer waited for words that never came and sink 0 served nobody, so lanes 5 to 7 filled
       their ingress buffers in about 40 µs and dropped frames for idle port 1.
     - high
     - A transfer reading an isolated or reset port's ingress buffer ends within a few cycles with an
       aborted end word, which the transmitter ends with a wrong FCS. No frame of such a port is
       granted for cut-through.
     - ``tests/top/test_fit_isolated_cut_through`` (run, passed on both grades: the first frame of
       another lane left port 0 693 ns and 689 ns after the earliest isolation). ``lane_tb``
       ``port_down_frees_sink`` and ``meet_isolation_and_start`` (run, passed).
   * - F3
     - Frame X missed, was parked in descriptor d and sent its insert at once, then had a bad FCS and
       d was freed. Frame Y took d and missed, and X's late answer gave Y another flow's external
       port.
     - high
     - An insert is sent only once the frame's status is good, and a descriptor is never freed while
       a lookup, insert or transfer that names it is outstanding.
     - ``tests/top/test_fit_bad_first_frame`` (run, passed on both grades). ``lane_tb``
       ``bad_first_frame_descriptor`` and ``insert_after_good_status`` (run, passed).
   * - F4
     - Port 4 received two 1,518-byte frames for busy ports 1 and 2, then an established 64-byte
       frame for idle port 0. Both long frames held the two slots, and the short frame left about
       7.8 µs after it arrived on grade 7.
     - medium
     - One transfer slot takes only frames of at most 128 bytes, and a list head requests its sink
       only while a slot that can take it is free.
     - ``tests/top/test_fit_short_slot`` (run, passed on both grades, worst 1,007 ns and 1,132 ns;
       the run does not show that both long frames held the slots when the short one arrived).
       ``lane_tb`` ``short_slot_limit`` (run, passed) and ``short_frame_wait`` (run, failed, see the
       README's known issues).
   * - F5
     - Ports 4 to 6 kept port 0 fully loaded. Port 7's full-size frame for port 0 waited 36.9 µs, while
       port 7's later frames for idle port 1 filled the rest of its ingress buffer in 20.6 µs and
       were dropped.
     - medium
     - When a lane's free ingress space falls below one full-size frame, the oldest frame waiting at
       a list head is dropped and counted.
     - ``tests/top/test_fit_oversubscribed_sink`` (run, passed on both grades once drops under
       pressure were counted). With minimum frames for port 1 the case does not bring the ingress
       space below one full-size frame, so the test does not exercise the drop. ``lane_tb``
       ``oldest_head_drop`` (run, passed).

Found while building the fit change
-----------------------------------

These faults were found by tests, models and run records while the units were rebuilt. Each row
names the test that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A lane filled its two transfer slots two cycles apart. The second fetch overwrote the slot
       number of the shared checksum adder, both checksum loads went to the second slot, and the
       first slot waited at data word 5 for good with its sink held. In the rate run two subscriber
       lanes stopped on each grade, which halved the insert rate and left 21-byte underruns on two
       provider ports.
     - high
     - The adder keeps the slot number and ICMP flag with its result. Fixed in the lane of commit
       176d30b, and the ready-list lane must keep the rule.
     - ``tests/top/test_checksum_slots`` (failed on 176d30b at a gap of 12 bytes on grade 8 and 32
       on grade 7, passed with the fix on both grades).
   * - G2
     - A poison sweep of one index row per engine operation took about 14,300 cycles (191 µs on
       grade 7), longer than the wait of ``test_record_errors``, so no SWEEP_DONE was seen.
     - medium
     - The sweep reads eight rows per step and ends in about 3,950 cycles.
     - ``tb_table_engine`` ``test_sweep_time`` (run, passed, fails with one row per step).
       ``tests/top/test_record_errors`` (run on 42fb94d, passed on both grades).
   * - G3
     - A record on the free list whose link took a double-bit error was handed out by the next
       insert, and the list continued from a corrupt pointer.
     - medium
     - The engine abandons the rest of the free list, takes the head with fresh check bits, falls
       back to the high-water counter and counts the records lost.
     - ``tb_table_engine`` ``test_free_link`` (run, passed, fails with the check planted out). The
       lost count reaches no register yet.
   * - G4
     - With the lookup queue entry released one cycle after its last read, the pipeline model found
       a miss on a binding that was whole at the bucket read, with a quarantine of 7 cycles.
     - medium
     - The model takes 8 cycles, and the RTL's 64-operation quarantine covers the 49 cycles from
       bucket read to last pool read.
     - ``make model`` (run, passed), with 7 cycles kept as a planted model fault.
   * - G5
     - The neighbour table's host read port made Yosys add its own read-write collision logic and a
       second copy of each bank, 16 block RAMs instead of 8.
     - low
     - The banks carry ``no_rw_check``, because the table already forwards a written entry.
     - ``make unit-cells`` (neighbour table at 8 DP16KD).
   * - G6
     - Port 4 alternates 64-byte frames between busy port 0 and idle port 1. Frames for port 0 wait
       in list 0 while sink 0 serves long frames of lanes 5 and 6, and they take all 16 descriptors
       in about 21 µs. The parser stalls, and frames for port 1 are refused at the MAC for want of a
       header slot. Frames of 17 words never bring the ingress space under one full-size frame, so
       the drop of the oldest head does not start.
     - high
     - While a parsed frame waits for want of a free descriptor, the oldest frame waiting at a list
       head is dropped and counted. The change was reviewed (rows P1 to P7).
     - ``tests/top/test_idle_egress_behind_busy`` (failed on both grades before the fix, passed on
       both on the tree of 2a2994e). ``lane_tb`` ``descriptor_pressure_idle_port``,
       ``descriptor_pressure_oldest_head`` and ``descriptor_pressure_grant_race`` (failed on the lane
       without the rule, passed on 48f0f9e).
   * - G7
     - A transfer slot loaded with a new frame read, for one cycle, the status of its previous
       descriptor, which had been reused by an aborted frame. The slot took the new frame as bad,
       filled its 30 data words with zeros and ended it with the frame's own good status, so port 6
       sent 117 zero bytes with a good FCS.
     - high
     - In the first cycle after a load the slot takes its status from the job, which is complete
       exactly when the status is known good. A simulation check stops any filled frame that ends
       good.
     - ``tests/top/test_policy_counters`` (failed on grade 7 before the fix, passed on both grades
       with it). The lane testbench does not reach the case.
   * - G8
     - The aging scanner compared its pointer with the live high-water count, so a record made after
       the pass had finished reopened it and was counted idle in the epoch it was made in. A record
       taken from the free list ahead of the pass aged early the same way. An idle TCP binding lived
       7,436 to 7,440 s instead of 7,440 to 7,448 s.
     - medium
     - The pass limit is latched at each epoch pulse, and a record taken from the free list is
       marked active in the map under scan.
     - ``tests/top/test_aging_boundary`` (failed on both grades before the fix, passed after).
       ``tb_aging_scanner`` and ``tb_table_engine`` ``test_aging_reuse`` and ``test_aging_cached``
       (run, passed, each failed before its fix).

Review of the pressure-drop change
----------------------------------

The drop on descriptor pressure (row G6) changes the plan, so the changed paragraph was reviewed
against the requirements alone before it was built. The proposal dropped the oldest list head when
fewer than two descriptors were free. As built, space pressure drops the head of the list that
holds the reclaim-head frame, and a parsed frame that finds no free descriptor makes the lane drop
the oldest list head. In both cases a head is taken only from a list that has waited 32 to 64
cycles, so an idle sink can still take a head that has just been listed. How that wait is counted
was changed later and reviewed again (rows W1 to W6). Row P7 was found while the tests of the
reviewed rule were written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With 11 misses parked behind slow inserts, a released 1,518-byte follower holds sink 4 for
       5.07 µs on grade 7 while established 64-byte frames for port 4 arrive at line rate. Dropping
       at 15 descriptors in use loses 6 of 8 frames, where stalling the parser and holding frames
       in the four header slots would have lost none.
     - high
     - The descriptor drop starts only when a parsed frame finds no free descriptor, so the last
       descriptor is used first and the header slots hold parsed frames until the drop. A burst
       longer than the free descriptors behind a sink that is held that long is still cut (row
       W2), and is listed.
     - ``lane_tb`` ``descriptor_pressure_idle_port`` (run on 48f0f9e, passed; it fails if a frame
       is dropped while a descriptor is free, and failed so on a copy that kept one spare).
   * - P2
     - Space pressure with a parked frame at the reclaim head, or with the long frame at the
       reclaim head in transfer, made the proposal drop heads for idle ports, which returns no
       space because the reclaim is in order.
     - high
     - Space pressure drops only at the list that holds the frame at the reclaim head, and only
       while that frame waits in a ready list. A reclaim head that is parked or in transfer drops
       nothing, and the MAC then refuses frames that do not fit. The case of four long frames into one subscriber port, with the
       last lane granted only 14 cycles before its ring crosses the limit on grade 7, is listed.
     - ``lane_tb`` ``space_pressure_reclaim_head`` (run on 48f0f9e, passed). Its part (b) holds a
       parked frame at the reclaim head under space pressure and fails on any head drop.
   * - P3
     - The scan kept a head seen early in its pass. If that frame was granted before the end of
       the pass, the proposal dropped it during its transfer, freeing a descriptor still named by
       a transfer and counting the frame twice.
     - high
     - At the end of a pass the kept frame is dropped only if it is still the head of its list and
       the list accepts no grant offer in that cycle; otherwise a new pass starts.
     - ``lane_tb`` ``descriptor_pressure_grant_race`` (run on 48f0f9e, passed), which sweeps an
       offer from 12 cycles before to 4 after the drop decision.
   * - P4
     - A cut-through frame paced by the wire holds a sink for up to 12.3 µs. A lane with 18
       minimum frames for the same sink behind it runs out of descriptors and drops some, although
       the egress buffer would hold them.
     - medium
     - None in the plan. The lane has 16 descriptors and four header slots, and a sink held by a
       slow cut-through frame is treated as busy. Listed in the known issues.
     - none
   * - P5
     - An established frame that shares a flow tag with a parked miss waits behind it but does not
       count against the park limit. With 12 parked, four such frames take the last descriptors
       and none of them is at a list head, so the drop finds no frame and the parser waits until
       an insert ends.
     - medium
     - None; the wait ends with the insert, and tags collide for about one flow in 21 at a full
       park. A predecessor bit clears when its frame enters a list or is freed for any reason, so
       a follower never waits for a dropped frame. Listed in the known issues.
     - none
   * - P6
     - The proposal did not say how arrival order is compared or where the drop is counted.
     - low
     - Arrival order is the reclaim ring's order, which holds every live frame between its head and
       tail. The drop is counted with the space drops (``drop_pressure``, and ``DROP_EGRESS``).
     - ``lane_tb`` ``descriptor_pressure_oldest_head`` (run on 48f0f9e, passed), with two held
       lists; ``descriptor_pressure_idle_port`` checks the pressure count.
   * - P7
     - A miss listed after its insert returned sat behind a newer frame of the same list while it
       was the reclaim head. Read literally, the reviewed sentence dropped nothing, because the
       reclaim-head frame was not at a list head, and frames for an idle sink were lost to overflow.
     - high
     - Under space pressure the head of the list that holds the reclaim-head frame is dropped, one
       frame at a time, until the reclaim-head frame itself has been dropped or sent.
     - ``lane_tb`` ``space_pressure_oldest_behind_head`` (run on 48f0f9e, passed; a copy that
       applied the reviewed sentence literally failed it).

Review of the trailer gate
--------------------------

The fix of row R6 changes the cut-through rule, so the change was reviewed against the
requirements and the plan alone before it was built. The proposal held a cut-through frame's first
data word in its transfer slot until its status was known or word 380 − E + K had arrived. As
built, the frame is not appended to its ready list before that point, so a frame that waits at its
gate holds no slot and no sink.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The receiver passes untagged frames of up to 1,522 bytes as good, so a frame can have 381
       words, not 380. With K = 7 a 1,522-byte frame underruns by about 29 ns on grade 7.
     - medium
     - The gate counts 381 words and adds 8 (``CUT_GATE_WORDS`` = 389). :doc:`lane` derives a
       margin of 69 ns on grade 8 and 35 ns on grade 7 before the time from the gate to the
       transmitter's start, which adds more than 200 ns.
     - ``test_cut_through_trailers`` (top level, both grades, passed; it includes the largest
       trailer that fits in 1,518 bytes). The 1,522-byte case is not run.
   * - T2
     - A frame shorter than 14 + total length with a good FCS: the proposal would read the words
       past its end at the full rate once its status was known.
     - high
     - None needed in the design. The status rule marks such a frame malformed, so its status is
       bad and no word past its end is read. Under the gate it is found bad before it is listed
       and dropped without egress words.
     - ``lane_tb`` ``cut_through_short_frame`` (passed), which now expects the 642-byte frame
       dropped unsent and a 1,242-byte one cut through and ended bad.
   * - T3
     - The proposal wrote the start word at the grant. A frame whose status turned bad, or whose
       port was isolated, before its gate then left as a frame of zero data words with an
       inverted FCS, using egress time for a frame that should have been discarded.
     - medium
     - Nothing is written before the gate opens, because the frame is not listed. A frame whose
       status turns bad first is dropped and counted by its status.
     - ``lane_tb`` ``cut_through_gate_bad_before_gate`` (passed).
   * - T4
     - With the gate in the slot, a 500-byte frame granted at its parse held its sink idle until
       its status. A 64-byte frame from another lane to the same egress arriving 3 µs later left
       after 5.6 µs, over the 3 µs limit on an egress that is not oversubscribed.
     - high
     - The gate is applied at the append, so the frame requests its sink only once its gate is open
       or its status is known, and the sink serves other lanes meanwhile.
     - ``lane_tb`` ``cut_through_gate_trailer`` and ``cut_through_gate_newer_parse`` (passed)
       check that no request is made before the gate. No top-level test runs this case.

Review of the list wait and the counted sweep end
-------------------------------------------------

Two faults changed the plan. On grade 7, minimum frames behind an oversubscribed sink outran the
pressure drop, which waited 32 to 64 cycles for every new head, so the header slots filled and the
receiver refused frames for idle ports. A poison sweep on an idle engine never ended when the
record of an earlier sweep headed a full quarantine, because sweep ends were not counted. The
proposal kept the wait of a list across a pressure drop and counted a sweep end as a quarantine
operation. Both changed paragraphs were reviewed against the requirements and the plan alone, with
the cases worked from the text before the RTL was read. The review found the quarantine rule
sound: a full quarantine holds 64 entries from 64 distinct counted operations, so its head is due
at the next one, and a record stays in it for at least 128 cycles against the 50-cycle lookup
bound. It also found sentences of the lane page, the rows above and the README that still stated
the old rule, and they were corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A sink picks a head two cycles before it offers, and a lane blocks a drop only in the offer
       cycle. Once the head behind a pressure drop takes part at once, a drop can fall between the
       pick and the offer, so the offer is declined and the lane loses its turn at the
       oversubscribed sink, which then drops 14 to 34 more of its frames.
     - low
     - None. No requirement counts a lane's share of an oversubscribed sink, and frames for idle
       sinks are not affected. Listed in the known issues.
     - none
   * - W2
     - A cut-through 1,518-byte frame from port 7 holds sink 1 for about 12.5 µs while port 6
       sends 20 minimum frames for port 1. The 17th finds no descriptor, and the drop takes one
       frame per arrival from then on, although port 1's egress buffer would hold them all.
     - medium
     - None. Holding parsed frames in the header slots for longer would delay frames for idle
       ports behind them past 3 µs. The lane page states that the drop does not tell a busy sink
       from an oversubscribed one, and the case is listed.
     - none
   * - W3
     - The wait counted from the time a frame became head, whether or not it could request. A
       frame for an idle sink that waits longer than 64 cycles for a slot of its own lane, such as
       a 128-byte frame behind a short transfer in slot 1 or a 200-byte frame behind a 760-byte one
       in slot 0, was dropped under descriptor pressure before it was offered.
     - medium
     - The wait starts again in any cycle in which the head does not request its sink, so a list
       takes part only after its head has requested for 32 to 64 cycles in a row.
     - ``lane_tb`` ``descriptor_pressure_waiting_slot`` (the 200-byte case, passed; a copy without
       the restart dropped the frame at each of the 32 phases of the tick)
   * - W4
     - Under steady descriptor pressure every parse, including one for an idle port, waits 6 to
       24 cycles for a drop (80 to 320 ns on grade 7). With port 3 loaded to 70 % by three lanes
       and the case of row W5 on port 6, the reviewed arithmetic gives 3.07 to 3.31 µs for port
       6's frames to port 3 on grade 7.
     - medium
     - None. A drop at 15 live descriptors once a list has recently lost a frame to pressure
       would take the wait out, and is not built. Listed in the known issues; the grade-8 figure
       was not derived.
     - none
   * - W5
     - Ports 4 and 5 send 1,442-byte frames to port 2 at line rate while port 6 sends minimum
       frames, nine in ten to port 2 and one in ten to idle port 3. With the wait kept across
       drops, list 2 loses a frame every 18 cycles, not every 9 as the proposal said, because the
       next pass visits lists 0 to 4 before their pop and keeps the dropped head.
     - low
     - The lane page gives 9 or 18 cycles, which is still faster than the 50-cycle arrivals on
       grade 7.
     - ``test_pressure_idle_port_provider`` and ``test_pressure_idle_port_subscriber`` (top
       level, both grades, passed; on 1d4a35e grade 7 refused 8 and 2 frames), ``lane_tb``
       ``descriptor_pressure_line_rate`` and ``descriptor_pressure_line_rate_grade8`` (passed)
   * - W6
     - The choice of a sweep end still waited for a full quarantine's head to be due, so the new
       check that a sweep end never meets a full quarantine could not fire.
     - low
     - The wait stays as a guard, and the check moved to the choice: it raises an error when a
       sweep end is held by a full quarantine.
     - ``test_poison_sweep_quarantine_head`` (top level, both grades, passed; on 1d4a35e the sweep
       still ran after 100 µs). The check fired on a copy that made the head due one operation
       late, in ``test_poison_sweep_idle`` on grade 8.

Review of the loaded-egress pressure rule
-----------------------------------------

On grade 7 the pressure drop took minimum frames for a port loaded to 80 % by four provider lanes,
because their heads waited longer than the 32 to 64 cycles after which a list took part, while the
list for the oversubscribed port had just restarted its wait after a grant. Descriptor pressure
also began only when a parse found no descriptor, so under steady pressure every parse waited for
a drop. The proposal let a list take part after 32 cycles with four frames or 128 cycles with
fewer, dropped the list with the most frames among those taking part, and started the pressure
with three descriptors still free. It was reviewed against the requirements and the plan alone,
with the cases worked by hand and in a cycle model of the lane and fabric timing. The review found
that the proposal protects minimum frames at a loaded egress, and that the head behind a pressure
drop still loses a frame per arrival without a parse waiting. It found the faults below, and the
rule of the lane page was changed for each before the RTL was tested.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Under space pressure a 1,518-byte head for an oversubscribed port never took part while its
       own lane's slot 0 kept carrying frames of 133 to 348 bytes for an idle port on grade 7
       (133 to 237 bytes on grade 8), because every cycle without a request restarted its wait.
       The ingress filled, and two or three frames for the idle port were refused in 42 of 130
       phases.
     - high
     - The wait is held, neither counted nor restarted, while the head is ready but no slot of
       its own lane can take it.
     - ``lane_tb`` ``space_pressure_takes_part``, which still expects the 128-cycle long wait and
       fails (listed in the known issues)
   * - E2
     - A list whose sink serves only its own lane, such as a provider sink under the default map,
       took part behind its lane's own earlier frame: a head waits 22 cycles behind a minimum
       frame, 80 behind a 296-byte frame and about 390 behind a 1,518-byte frame. With 11 or 12
       frames parked, 5 of 10 established frames were dropped on grade 8.
     - medium
     - The wait is also held while the head's sink carries a frame from one of the lane's own
       slots, so only time at which other sources hold the sink is counted.
     - none
   * - E3
     - A sink held by another lane's cut-through full-size frame made a two-frame list for a port
       loaded to 83 % take part by the long wait while the ten-frame list of an oversubscribed
       port was between two grants, so the small list lost its head.
     - medium
     - Only the list with the most frames can lose its head, and only when it takes part;
       otherwise the pass drops nothing.
     - ``lane_tb`` ``descriptor_pressure_most_frames`` (passed)
   * - E4
     - The proposal's figures were low: a sink carries a minimum frame in 25 cycles from pick to
       pick, or 41 when the owner lane's other slot is busy, so a head at a loaded egress waits
       up to 126 to 129 cycles, not 66. The pressure starts with two descriptors free, and the
       third parse after it comes 151 cycles later on grade 7 and 189 on grade 8.
     - documentation
     - The lane page derives the thresholds from these figures.
     - none
   * - E5
     - With the worst head at a loaded egress at 126 to 129 cycles, a long wait of 128 cycles
       (the fifth tick) left 0 to 6 cycles of margin.
     - medium
     - The long wait is the sixth tick, 161 to 192 cycles. A list that can take part only by the
       long wait can then make a parse wait, which the lane page states. The margin must be
       derived again when hairpinning adds sources.
     - ``test_pressure_loaded_egress_in_phase`` (top level, grade 7, no frame lost, worst
       3,020 ns, listed)
