Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Each finding below was shown with a failing case, and the
plan carries its fix. The first group comes from the design review of the architecture. The second
group comes from a second review of the revised plan. The third group was found while these
specification documents were derived, and its open rows are known issues.

Tests named ``tests/top/<name>`` belong to the top-level testbench and run with ``make top-test``.
A row names its test or run as it will exist. No test in this table has been run yet.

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
     - ``tests/top/test_gray_one_bit``
   * - O2
     - A 64-byte frame behind a 1,518-byte frame on one ingress, to an idle egress, arrived 5.7 µs
       late on grade 7.
     - high
     - Two transfer slots per lane and a separate header buffer for the parser.
     - ``tests/top/test_short_behind_long``
   * - O3
     - Every inbound frame on a subscriber port got the one next-hop address, so only one subscriber
       router behind a sector radio was reachable.
     - high
     - Neighbour table keyed by internal address, filled by the host, with a miss sent to the host.
     - ``tests/top/test_two_subscribers_one_port``
   * - O4
     - Four full-size frames from the four provider ports into one subscriber port overflowed a 4 KB
       egress buffer, and two were dropped.
     - medium
     - 8 KB subscriber egress buffers.
     - ``tests/top/test_four_into_one``
   * - O5
     - A DHCP DISCOVER from a subscriber router created a binding and left with a public source
       address.
     - medium
     - Broadcast, multicast and box-addressed frames go to the host, and sources outside the port's
       prefix are dropped.
     - ``tests/top/test_box_addressed``
   * - L1
     - A receive reset cleared a Gray pointer, so the core read stale data as frames and the writer
       overwrote unread frames after the release.
     - high
     - Pointers and their synchronizers are cleared only at power-on, and a side that lost its place
       skips to the next frame boundary.
     - ``tests/top/test_domain_resets``
   * - L2
     - A host write to the core reset register reset the core again and again, because the reset
       cleared the acknowledge of the still-raised request.
     - high
     - The register handshake and reset control sit outside the core reset, which starts after the
       access completes.
     - ``tests/top/test_core_reset_register``
   * - L3
     - After a core reset an old record stayed valid while the high-water counter restarted, so two
       external slots could hold one key. During the sweep a binding was in one index only.
     - high
     - The sweep also clears the pool, lookups miss during the sweep, and the scanner reads only
       records below the high-water count.
     - ``tests/top/test_core_reset_full_table``
   * - L4
     - A PHY that renegotiated at 100 Mb/s returned RXC at 25 MHz and its port never rejoined.
     - medium
     - The MDIO master replays a write list after each PHY reset, and a clock back at another rate
       raises an event.
     - ``tests/top/test_rate_change_event``
   * - L5
     - A double-bit error in a record's internal address sent inbound frames to the wrong subscriber,
       and the full poison sweep overflowed a port holding a parked frame.
     - high
     - An uncorrectable record is a miss, the engine poisons it at once, and the sweep runs one row at
       a time between other operations.
     - ``tests/top/test_record_errors``
   * - B1
     - With the provider egress chosen by a hash of the internal address, the busiest address was
       offered 12 % over line rate.
     - high
     - Each subscriber port maps to one public address and each address to one provider port.
     - ``make rate-test``
   * - B2
     - Four provider lanes at 20 % each into one subscriber port gave 3.32 µs on grade 7.
     - medium
     - Parse and look up while the tail arrives, and start the transmitter once the frame has
       begun. The derivation in :doc:`budgets` shows this is not enough, see N1.
     - ``tests/top/test_four_lanes_latency``
   * - B3
     - An 11-bit idle count at a 1 s epoch reached 2,047 s, short of the 7,440 s TCP timeout.
     - medium
     - A 4 s epoch, reaching 8,188 s.
     - ``tests/top/test_aging``
   * - B4
     - The clock monitor's toggle was held in the reset that isolation asserts, so a lost port never
       rejoined.
     - high
     - A divided toggle that no domain reset clears, counted in 100 µs windows.
     - ``tests/top/test_clock_loss``
   * - B5
     - A receive clock constraint changed to 12.5 MHz, or an RXC moved off its clock pin, passed every
       CI step.
     - medium
     - A CI check of the constraints and flow settings against the documented pin and clock tables.
     - ``make check-constraints-selftest`` and the planted-fault table
   * - B6
     - A 9-bit write with a 36-bit read is not a native block RAM mode.
     - low
     - Two 1024x18 blocks written through their byte enables.
     - ``make synth`` report, two EBR per 4 KB buffer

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
     - ``tests/top/test_short_behind_long_same_egress``
   * - S2
     - With one neighbour bank of 1,024 entries, 300 subscriber addresses on one port give about 44
       pairs that share an entry, so those subscribers' replies went to the host.
     - high
     - Two banks with different hashes, both read on every lookup, and the host relocating entries
       on a collision. The tag addr[31:10] makes each entry identify its address exactly.
     - ``tests/top/test_neighbour_collision``
   * - S3
     - A fifth frame overwrote the header slot of a frame whose status had not yet been taken, so
       that frame left with another frame's header.
     - high
     - A slot is freed only after its header and status have both been taken. A frame that finds no
       free slot is not written and is counted. At most 12 parked frames per port.
     - ``tests/top/test_header_slots_full``
   * - S4
     - While slot 0 of a lane sent a long frame, frame A waited in slot 1 for a busy sink. Frame B of
       the same flow resolved, took the next free slot and was granted before A.
     - high
     - A frame requests its sink only after every older frame of its port and flow has been granted
       or dropped.
     - ``tests/top/test_two_slot_order``
   * - S5
     - During a poison sweep an insert moved a slot that pointed to the poisoned record from an
       unswept row to a swept one. The stale slot survived the sweep and its external port was never
       released.
     - medium
     - During the sweep a move whose victim points to the poisoned record clears the victim instead,
       and an external victim releases its port.
     - ``tests/table`` ``test_sweep_move``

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
       frame, gives 3.40 µs on grade 7 and 3.24 µs on grade 8. The transmitter waits for all 17 words
       of a short frame, and the header is only published at 56 bytes.
     - high
     - Open. Starting a frame after two words when its ingress copy is complete, and publishing the
       header at 40 bytes, gives 2.84 µs and 2.77 µs (see :doc:`budgets`).
     - ``tests/top/test_four_lanes_latency``, ``tests/top/test_short_behind_long``
   * - N2
     - After the four-frame burst of O4, the last burst frame waits 20.4 µs on grade 7 while 30
       minimum frames arrive behind it. Descriptors released in arrival order run out after 16, and
       frames for idle egress ports are discarded.
     - medium
     - Descriptors are released when their frame departs (see :doc:`budgets`).
     - ``tests/top/test_burst_with_traffic_behind``
   * - N3
     - The default MDIO write list cannot turn downshift off, because that register is vendor-specific.
       A PHY could still link at 100 Mb/s.
     - low
     - None in the logic. You must add the entry for the fitted PHY. The port stays isolated and the
       rate event is raised in any case.
     - ``tests/top/test_rate_change_event``
   * - N4
     - Two full-size frames from the feeding subscriber lane fill 764 of the 1,024 words of a
       provider egress, so a full-size injected frame for that port at the same time is refused.
     - low
     - None. The refusal is counted in ``INJECT_DROPS`` and the host can send the frame again.
     - no test planned

Protocol model findings
-----------------------

The faults found by the protocol models, with the failing case of each counterexample and the test
that replays it, are added here when the models have run. :doc:`protocol_models` describes the models.
