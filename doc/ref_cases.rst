Reference cases
===============

The reference model (class ``nat_ref`` in ``ref/nat_ref_pkg.sv``) predicts every output frame and
counter of the engine from its input frames, following :doc:`processing`. A reference case is a text
file that configures the model, feeds it frames and states what must come out. The driver
(``tests/ref/ref_driver.sv``) reads the file, runs the model and compares. You write the cases from
the specification, so a case that fails shows a difference between the model and the specification.

Running the cases
-----------------

Every file named ``tests/cases/ref_*.txt`` is run by ``make ref-test``. The driver is built with
Verilator into ``build/ref/`` and is rebuilt only when the content of one of its sources changes.
Each file is reported on its own line, each mismatch below it with the file and line, and the run
ends with a line ``N passed, N failed``. The target fails when a case fails, when a line cannot be
parsed, when no case file exists or when the driver does not finish.

=================== ====================================================================
Target              Purpose
=================== ====================================================================
``ref-test``        runs every case
``ref-mutants``     runs every case against each deliberate fault of the model
``ref-selftest``    checks that the driver rejects bad files and reports every mismatch
``ref-lint``        Verilator ``-Wall`` on model and driver, Yosys ``read_slang`` on the
                    model packages
``ref-smoke-case``  regenerates ``tests/cases/ref_smoke.txt``
=================== ====================================================================

Building the driver takes about 13 s, and the first of ``ref-test``, ``ref-mutants`` and
``ref-selftest`` to run after a source change pays for it. With the driver built and only the
smoke case present, each target took about 1 s (runs of 2026-12-21).

The model and the driver need Verilator, because Icarus 13 cannot compile them. It rejects queues
and class handles inside classes, and a queue passed to a class method crashes its runtime.

File format
-----------

A case file is plain text read line by line. Words are separated by spaces or tabs, and a ``#``
starts a comment that runs to the end of the line. Blank lines are ignored. A line whose first word
begins with ``+`` continues the line above it, so you can spread a long frame over several lines.
The text after the ``+`` is appended to the line above.

A file holds one or more cases. Each case starts with ``case <name>`` and runs on a fresh model
with the reset values of every register, an empty binding table and an empty neighbour table. The
name must be one word and should be unique across all case files, because the mutant run reports
cases by name. A line before the first ``case`` line is an error.

Values are written as follows.

================ ========================================= =================================
Value            Form                                      Example
================ ========================================= =================================
port             decimal, 0 to 7                           ``4``
number           decimal, or hexadecimal after ``0x``      ``1024``, ``0x3ff``
IPv4 address     dotted decimal                            ``100.64.1.23``
Ethernet address six hexadecimal pairs joined by colons    ``02:00:00:00:00:04``
frame            hexadecimal words, see below              ``ffffffffffff 021122334455 0806``
reason           exception name in lower case, no prefix   ``ttl``, ``no_neighbour``
protocol         ``tcp``, ``udp`` or ``icmp``              ``udp``
================ ========================================= =================================

A frame is given from its destination address to its last byte, without preamble and without FCS.
It is one or more words of hexadecimal digits, each with an even number of digits, read in order.
A word ``XX*N`` stands for the byte ``XX`` repeated N times, so ``00*46`` is 46 zero bytes. You must
write every byte of the frame, including padding and any checksum.

Configuration lines
~~~~~~~~~~~~~~~~~~~

These lines set the registers listed in :doc:`processing`. A case sets only the registers it needs,
and the others keep their reset values.

======================================= ==========================================================
Line                                    Effect
======================================= ==========================================================
``ext_addr <a> <ipv4>``                 public address a, 0 to 3
``sub_addr_index <p> <a>``              public address index of subscriber port p
``addr_owner <a> <p>``                  provider port that owns public address a
``port_mac <p> <mac>``                  the engine's own Ethernet address on port p
``port_gateway <p> <ipv4>``             gateway address of subscriber port p
``sub_prefix <p> <ipv4>``               allowed source prefix of subscriber port p
``sub_mask <p> <ipv4>``                 mask of that prefix, for example ``255.255.252.0``
``next_hop_mac <p> <mac>``              next hop Ethernet address of provider port p
``port_range <low> <high>``             external ports the allocator hands out
``timeout <protocol> <epochs>``         idle timeout, held but not used by frame processing
``epoch_length <cycles>``               aging epoch, held but not used by frame processing
``port_down <p> <0|1>``                 port p refuses every frame sent to it (isolated or reset)
======================================= ==========================================================

Neighbour and binding lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================================= ============================================
Line                                                    Effect
======================================================= ============================================
``neighbour <ipv4> <mac>``                              places the address as the host does, moving
                                                        other entries when both candidates are taken
``neighbour_bank <bank> <ipv4> <mac>``                  writes the address into one bank at its own
                                                        index, overwriting that entry
``neighbour_entry <bank> <index> <mac> <tag> <valid>``  writes one entry directly
``neighbour_remove <ipv4>``                             clears the entry that holds the address
``bind <protocol> <ipv4> <port> <sub> <a> <ext port>``  inserts a binding as a host command, which
                                                        must create it with external port
                                                        ``<ext port>``
``unbind <protocol> <ipv4> <port>``                     deletes the binding of that internal key
                                                        as a host command
======================================================= ============================================

The neighbour index of an address comes from ``neighbour_index`` in ``rtl/pkg/h3_tables_pkg.sv``.
With ``neighbour_bank`` you can test bank 1 without computing it. A ``neighbour`` line that cannot
place its address, and a ``bind`` or ``unbind`` that does not do what it says, count as mismatches.
``bind`` counts in the global insert counters and ``unbind`` in ``host_deletes``.

The binding table is the bit-exact table model (``ref/table_model_pkg.sv``). It keeps the internal
port as the external port when that port is free and inside ``port_range``. Otherwise it probes the
port bitmap from a pseudo-random start, and you can only predict the result by running the table
model. Cases should therefore use internal ports that are free and in range, or a range of one
port.

Traffic lines
~~~~~~~~~~~~~

================================================== ==================================================
Line                                               Effect
================================================== ==================================================
``rx <p> [fcs_bad] [aborted] [overflow] <frame>``  port p receives the frame with the status flags
                                                   given
``inject <p> <frame>``                             the host injects the frame for egress port p
================================================== ==================================================

Each frame is processed completely before the next line is read. An insert caused by an outbound
miss completes at once, so a later frame of the same flow hits.

Check lines
~~~~~~~~~~~

======================================================= =============================================
Line                                                    Check
======================================================= =============================================
``expect <p> <frame>``                                  the next output is this frame on egress port p
``expect host <reason> <source port> <frame>``          the next output is this exception frame
``expect none``                                         there is no output waiting
``counter <p> <name> <value>``                          the counter of port p has this value now
``counter global <name> <value>``                       the global counter has this value now
``other_counters_zero``                                 every counter that no ``counter`` line of
                                                        this case has named so far is zero
======================================================= =============================================

The model queues its outputs in the order it produces them, which is the order of the input lines.
Each ``expect`` takes the oldest output. At the end of a case every output must have been taken by
an ``expect``, otherwise the case fails. The engine itself keeps order only within one flow of one
ingress port, so the top-level testbench compares per flow, but a reference case lists outputs in
input order.

An expected frame on a port is the frame as transmitted without its FCS. An expected exception frame
is the received frame exactly, with its trailer and without its FCS.

Counter names are the register names of :doc:`registers` in lower case, for example
``rx_fcs_error``, ``drop_policy``, ``exc_to_box`` or ``inserts_new``. The events that the model
does not predict are listed in :doc:`processing`, and their counters stay at zero in the model.

Example
~~~~~~~

The case below sends an ARP request. It must reach the host as a broadcast, unchanged.

.. code-block:: text

   case arp_request_to_host
   port_mac 0 02:00:5e:00:01:00
   rx 0 ffffffffffff 021122334455 0806
   + 0001080006040001 021122334455 64400117 000000000000 64400001 00*18
   expect host broadcast 0 ffffffffffff 021122334455 0806
   + 0001080006040001 021122334455 64400117 000000000000 64400001 00*18
   counter 0 rx_frames 1
   counter 0 rx_good 1
   counter 0 exc_broadcast 1
   other_counters_zero

``tests/cases/ref_smoke.txt`` is a longer example, with an outbound and an inbound translation, a
zero UDP checksum and a frame with a bad FCS. It is generated by ``tests/ref/gen_smoke.py``, which
computes every checksum over the whole packet.

Deliberate faults
-----------------

The model can be broken on purpose so that each case can be seen to fail. The driver takes
``+fault=<name>`` and ``make ref-mutants`` runs every case file once per fault. A fault is caught
when at least one case fails, and the target fails when any fault is caught by no case. The run
prints the cases that catch each fault, and the last line counts the faults caught and missed.

============================ ==========================================================================
Fault                        What the broken model does
============================ ==========================================================================
``length_bound``             accepts a 1,519-byte frame (1,523 bytes with FCS)
``fcs_as_length``            counts an FCS error as a length error
``broadcast_drop``           drops a broadcast frame as not ours instead of sending it to the host
``options_forward``          treats a header with options as if IHL were 5
``no_hdr_checksum_check``    does not check the IPv4 header checksum
``ttl_before_fragment``      checks TTL before the fragment test
``multicast_ip_forward``     translates frames to 224.0.0.0/4
``no_policy``                does not check subscriber source addresses
``gateway_only``             on a subscriber port treats only the gateway as the box, not the public
                             addresses
``inbound_echo_forward``     does not send an inbound echo request for a public address to the host
``short_tcp``                accepts a TCP packet of 28 to 37 bytes
``icmp_error_other``         reports ICMP errors as ``icmp_other``
``ext_index_by_port``        inserts with public address index p instead of ``sub_addr_index``
``egress_by_port``           sends outbound port p to port 4 + p instead of the address owner
``insert_fail_drop``         drops a frame whose insert failed instead of sending it to the host
``src_mac_ingress``          writes the ingress port's own address as source address
``neighbour_bank0``          reads only bank 0 of the neighbour table
``ttl_keep``                 does not decrement TTL
``fold_no_carry``            drops the end-around carry in checksum updates
``no_pseudo_header``         leaves the address out of the TCP and UDP checksum update
``icmp_checksum_keep``       does not update the ICMP checksum for the identifier
``udp_zero``                 updates a zero UDP checksum like any other
``udp_no_ffff``              sends a UDP checksum that computes to 0x0000 as 0x0000
``no_trim``                  forwards the trailer beyond the IPv4 total length
``no_pad``                   sends a short translated frame without padding it to 60 bytes
``egress_down_ignored``      sends frames to a port that is down
============================ ==========================================================================

A new fault is added to ``fault_t`` in the model and to this table. Faults are never removed.
