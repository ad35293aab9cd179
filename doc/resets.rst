Resets
======

The engine has eleven reset domains, one for each clock that runs logic: the eight receive domains
(``rx_clk[7:0]``), the transmit domain (``tx_clk``, shared by the eight transmitters), the core domain
(``core_clk``) and the bridge domain (``usb_clk``). Power-on reset is asserted asynchronously and
released through a two-flop synchronizer in each domain. Every other domain reset is requested from
a core-domain flop and sampled through two flops on the domain's own clock, so it is asserted and
released on a clock edge of that domain. Logic that keeps its state through a domain reset (buffer
pointers, slot counters, toggles) uses the reset as an enable, and it never sees the reset change
between two edges.

Power-on reset
--------------

Power-on reset is asserted while ``rst_button_n`` is low or the PLL is not locked. It resets every
domain and is the only reset that clears the logic that must never jump:

* the Gray-coded buffer pointers and their synchronizers,
* the header slot counters, the event toggles and their synchronizers,
* the divided toggle of each receive clock and the clock monitors,
* the register handshake and the reset control registers,
* the MDIO masters, apart from their list entries.

After power-on every clock monitor starts with its port isolated, so a port joins only after its
receive clock has passed the rejoin windows (see :doc:`budgets`). The core starts with the table
sweep, as after a core reset. Every ``phy_rst_n`` is low during power-on reset and for 10 ms after it,
and each MDIO master then replays its write list as after ``PHY_RESET``.

Domain resets
-------------

Each domain can also be reset alone. A pulse from ``RESET_PULSE`` holds the domain in reset for 64
core cycles, and ``RESET_HOLD`` holds it for as long as its bit is set (see :doc:`registers`).

============ ======================================================================================
Domain       Reset sources besides power-on
============ ======================================================================================
Receive p    ``RESET_PULSE`` bit 8 + p, ``RESET_HOLD`` bit 8 + p, isolation by the clock monitor
Transmit     ``RESET_PULSE`` bit 16, ``RESET_HOLD`` bit 16
Core         ``RESET_PULSE`` bit 0
Bridge       ``RESET_PULSE`` bit 17, loss of ``usb_clk``
============ ======================================================================================

While the logic behind an interface is in reset, the interface accepts nothing. A frame for an egress
whose transmit domain is in reset is refused by the fabric and counted. A receive domain in reset
writes nothing into its ingress buffer. The register handshake holds a request while the core is in
reset and serves it after the release. The bridge holds ``usb_rd_n`` and ``usb_wr_n`` high while it is
in reset, once ``usb_clk`` runs.

The bridge domain has its own clock monitor in the core domain. It watches the top bit of a
divide-by-8 counter on ``usb_clk``, which changes every 4 cycles (67 ns). After 64 core cycles
without a change it holds the bridge in reset, and it releases the bridge once the bit has kept
changing for 1,024 core cycles (10.9 µs on grade 8, 13.7 µs on grade 7). While the clock is
stopped the FIFO pins keep their levels. They go idle at the second edge after it returns, and the
bridge logic enters reset on the third.

Receive domain
~~~~~~~~~~~~~~

================================= =================================================================
Interface                         Effect of a reset of receive domain p alone
================================= =================================================================
RGMII receive pins                Ignored while in reset. After the release, a frame is accepted
                                  only if its RX_CTL rises after the release. A frame already in
                                  progress is ignored and not counted.
Ingress buffer, write side        A frame that was being written is left open. On release the
                                  receive side first closes it with an end word whose status is
                                  ``aborted``. The pointers and slot counters keep their values.
Ingress buffer, core side         Not reset. Complete frames already in the buffer leave normally,
                                  and the closed frame is discarded and counted in ``RX_ABORTED``.
Receive event toggles             Not reset, so no false event is counted.
Egress of port p                  Not affected. The port stays ready unless it is isolated.
================================= =================================================================

Isolation by the clock monitor is a receive reset held until the port rejoins. It also marks the
egress of the port not ready, so frames routed to the port are refused and counted. The core treats
the receive domain as in reset for as long as the port is isolated. When the receive clock has
stopped, the receive logic enters reset only after the clock returns, on its third edge, and the
frame that the clock loss cut is closed with an ``aborted`` end word after the release as above.

Transmit domain
~~~~~~~~~~~~~~~

================================= =================================================================
Interface                         Effect of a transmit reset alone
================================= =================================================================
RGMII transmit pins               A frame being sent is finished with zero padding up to 60 bytes
                                  and an inverted FCS, followed by a full 12-byte gap, so TX_CTL
                                  never falls inside a frame. The frame is counted as ``tx_bad``.
                                  TXC keeps running.
Egress buffers, read side         The pointers keep their values, and each transmitter keeps the two
                                  words it has already fetched. After the release each transmitter
                                  skips to the next start word, fetched or not, and sends the frames
                                  from there.
Egress buffers, core side         ``port_ready`` falls for all eight ports within three core cycles,
                                  and the fabric refuses frames until it rises, two core cycles
                                  after the release. A transfer already granted completes into the
                                  buffer.
Transmit event toggles            Not reset.
================================= =================================================================

Core domain
~~~~~~~~~~~

A core reset is asserted only after the register access that asked for it has completed and its
response has been handed to the bridge. It is asserted once, for 64 cycles, and
``CORE_RESET_COUNT`` rises by one. The reset control and the register handshake are outside the core
reset, so a request that is still raised cannot start a second reset.

After the release the table is cleared by a sweep of about 2,100 cycles (22.4 µs on grade 8 and
28.0 µs on grade 7). The sweep writes every index row, pool row, activity map word and port bitmap
word in parallel, and the index rows take longest at 2,048. During the sweep both lookup pipelines
answer every request with ``RESULT_SWEEPING``, which a lane treats as a miss, and inserts and table
commands wait. The ``TABLE_READY`` event is raised when the sweep ends. The neighbour table is not
swept. Its entries keep their contents through a core reset, and you must clear or rewrite them if
the addresses behind a port have changed.

================================= =================================================================
Interface                         Effect of a core reset alone
================================= =================================================================
Ingress buffers, core side        Nothing is taken while the reset is asserted. After the release
                                  the buffer drops every frame whose header was published before
                                  the release without counting it in a ``DROP_`` counter, waits for their end words and releases their words,
                                  and then raises ``resync_done``. Until then the lane takes its
                                  release point from the buffer's ``read_count``. If the port is
                                  isolated while such a frame is still open, the resync waits until
                                  the port rejoins and closes it. The receive domains keep writing,
                                  and frames that find the buffer full are counted as usual.
Egress buffers, core side         A frame that was being written is closed with an aborted end
                                  word, so its transmitter sends it with an inverted FCS. Complete
                                  frames already in the buffer are sent. A write is accepted in the
                                  first cycle after the release.
Exception queue                   A frame being written is closed with zero words up to its length
                                  and an aborted end word, and the bridge drops it. The host sink
                                  is not ready until that is done. Complete frames are sent.
Injection queue, core side        A frame being sent to an egress is cut and closed bad there. The
                                  source restarts at the next frame in the queue, and complete
                                  frames after it are sent.
Registers                         Reset values, except the kept registers (see :doc:`registers`).
                                  Counters and events are cleared. The counters miss the events
                                  of the reset cycles (see :doc:`registers`).
Register handshake                Not reset. An access that arrives during the reset is served in
                                  the first cycle after the release.
Clock monitors, reset control     Not reset. Isolated ports stay isolated.
MDIO masters                      Only the list entries are reset, and they read back their
                                  default values. A replay or host access in progress goes on, and
                                  the PHY reset timers keep running. A replay goes on through the
                                  list as it now reads, so the PHYs may get a mix of both lists.
                                  Replay again after a core reset.
Receive and transmit domains      Not reset.
================================= =================================================================

Bridge domain
~~~~~~~~~~~~~

================================= =================================================================
Interface                         Effect of a bridge reset alone
================================= =================================================================
FIFO pins                         ``usb_rd_n`` and ``usb_wr_n`` stay high during the reset once
                                  ``usb_clk`` runs. A message partly received or sent is dropped
                                  (see :doc:`formats`).
Register handshake                Not reset. An access in flight completes in the core, and its
                                  response is discarded.
Injection queue, bridge side      A frame partly written is closed with a bad end word, and the core
                                  side drops it and counts it in ``INJECT_DROPS``.
Exception queue, bridge side      The frame being sent is lost. The bridge skips to the next frame
                                  boundary and sends the complete frames after it.
Core side of both queues          Not reset. Exception frames that find the queue full are dropped
                                  and counted.
================================= =================================================================

First cycle after a release
---------------------------

An access that arrives in the first cycle after a reset ends is handled as follows, and the top-level
tests check each case.

============ ==============================================================================
Domain       Access in the first cycle after the release
============ ==============================================================================
Receive p    A frame whose RX_CTL rises in that cycle is received. If a frame was open, its end
             word is written first, and the new frame follows it.
Transmit     A frame complete in an egress buffer may start in that cycle.
Core         A held or new register access is served. Reads return reset values, a lookup
             gets ``RESULT_SWEEPING``, and an egress buffer accepts a word from the fabric.
Bridge       A byte from the host is read as a type byte.
============ ==============================================================================
