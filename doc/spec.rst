Dunagiri-ARBMUX specification
==============================

Dunagiri-ARBMUX (design ``cxl_arbmux``) is one x8 port of a CXL 3.x controller
hard macro. It contains the flit layer and the ARB/MUX between two link layers
(CXL.io and CXL.cache/mem) and the PHY. Each direction carries 512 bits per
``lclk`` cycle, so one 256-byte flit passes every 4 cycles at 1.0 GHz, or
64 GB/s in each direction.

On transmit, the two link layers feed two skid buffers. A weighted arbiter
picks a whole flit at each flit boundary. The flit builder writes the header
and the CRC and copies each sequenced flit into the replay buffer on its way to
the PHY. On receive, PHY beats cross from ``rxclk`` into ``lclk`` through an
elastic buffer, are checked for CRC and sequence, and are sent by flit type to
the two link layers. Two virtual link state machines (vLSMs) exchange ALMPs
with the link partner. An APB3 register file on ``pclk`` holds the weights, the
flit mode, the vLSM targets, the link status and the error counters. The 528-bit
transmit flit bus of the neighbouring port passes through the block with a fixed
latency of two ``lclk`` cycles.

The block is implemented flat, as one level. Its ports and registers are
specified in :doc:`interface`. The unit boundaries inside the block are in
:doc:`units`. The plan review and its findings are in :doc:`design_review`.

Units
-----

Every unit is one Verilog module in one file under ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``tx_ingress`` (two)
     - lclk
     - Skid buffer of ``SKID_DEPTH`` beats with registered ready
   * - ``tx_arbiter``
     - lclk
     - Choice of replay, ALMP, io, cache/mem or NOP at each flit boundary
   * - ``flit_builder``
     - lclk
     - Beat multiplexer, header and CRC insertion, pipeline registers
   * - ``flit_crc`` (two)
     - lclk
     - CRC contribution of one 512-bit beat and the running CRC
   * - ``replay_buffer``
     - lclk
     - Eight replay SRAMs, sequence and acknowledge pointers, replay sequencer and timer
   * - ``phy_tx_stage``
     - lclk
     - Multiplexer of new and replayed beats, PHY output register
   * - ``rx_capture``
     - rxclk
     - PHY input register
   * - ``elastic_buffer``
     - rxclk, lclk
     - Eight two-clock SRAMs, Gray pointers, loss flags, read register
   * - ``rx_flit_check``
     - lclk
     - CRC and sequence check, hold buffer, early release of a first half, ack and nak requests
   * - ``rx_demux``, ``rx_egress`` (two)
     - lclk
     - Routing by flit type, two-entry output register slices
   * - ``vlsm`` (two), ``almp_ctrl``
     - lclk
     - Virtual link state machines, ALMP transmit queue and receive decode
   * - ``apb_regs``
     - pclk, lclk
     - APB3 slave, registers, configuration and status handshakes
   * - ``pass_through``
     - lclk
     - Two 528-bit pipeline stages without reset
   * - ``occ`` (two), ``clock_gate``, ``clock_mux``, ``sync_cell``, ``reset_sync``
     - several
     - Clock controllers and wrappers around kit cells
   * - ``sram_replay``, ``sram_eb``
     -
     - Wrappers around ``fakeram_256x128`` and ``fakeregfile_64x64``

The main size parameter is ``SKID_DEPTH`` of ``cxl_arbmux`` (1 to 3, default 1).
Throughput does not depend on it. Depth 1 was chosen from the placed cell
counts (52,187 cells at depth 1 and 56,857 at depth 2), and the transmit
pipeline model shows that depth 2 reaches exactly the states of depth 1.

The RTL is frozen as of commit 0fdf3a9, the last commit that changed ``rtl/``.
After the freeze an RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason. At 50% starting utilization
and an aspect ratio of 2 the frozen RTL gives a die of 294.84 x 149.58 um
(44,102 um2) around a core of 290.52 x 145.26 um, as derived in
:doc:`floorplan`.

Release 1.1 leaves ``rtl/`` as frozen and makes three functional fixes through
the RTL patch ``eco/rtl.patch``. This specification describes release 1.1.
Where release 1.0 behaves differently, a short note in the section concerned
says how.

Flit format
-----------

A flit is 256 bytes, carried as four 512-bit beats. Beat *k* carries bytes
64k to 64k+63, and byte *n* of a beat sits in bits 8n+7 to 8n. Byte 0 of the
flit is therefore in bits 7:0 of beat 0. The layout follows the 256B flit and
the latency-optimized 256B flit of the Compute Express Link Specification,
Revision 3.0, section 6.2.3. This block carries a 64-bit CRC in both halves of
the latency-optimized flit, so the table below is the binding layout.

.. list-table:: Byte positions
   :header-rows: 1

   * - Field
     - Standard flit
     - Latency-optimized flit
   * - Flit header
     - bytes 0 and 1 (beat 0, bits 15:0)
     - bytes 0 and 1 (beat 0, bits 15:0)
   * - Payload
     - bytes 2 to 241
     - bytes 2 to 119 and 128 to 241
   * - First-half CRC
     - none
     - bytes 120 to 127 (beat 1, bits 511:448)
   * - Flit CRC or second-half CRC
     - bytes 242 to 249 (beat 3, bits 463:400)
     - bytes 242 to 249 (beat 3, bits 463:400)
   * - FEC
     - bytes 250 to 255 (beat 3, bits 511:464), zero
     - bytes 250 to 255 (beat 3, bits 511:464), zero

The builder overwrites the header, the CRC fields and the FEC bytes, whatever
the link layer supplied there. The receiver delivers all four beats as received,
header and CRC included.

Flit header
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - Flit type
     - 0 NOP, 1 CXL.io, 2 CXL.cache/mem, 3 ALMP
   * - 3:2
     - Command
     - 0 SEQ (the number is the flit's own sequence number), 1 ACK, 2 NAK, 3 reserved
   * - 5:4
     - Reserved
     - 0
   * - 15:6
     - Number
     - 10-bit sequence number, acknowledged number or naked number

A flit that carries ACK or NAK has an implicit sequence number, which the
receiver takes to be the one it expects. A NOP flit has no sequence number of
its own, carries ACK or NAK, is never stored for replay and is never
acknowledged.

CRC
~~~

The CRC is 64 bits wide, with polynomial 0x42F0E1EBA9EA3693, an initial value
of all ones, no reflection and no final inversion. The covered beats are
processed in order, and the bits of each beat from bit 0 to bit 511. For each
bit *d*: ``feedback = crc[63] ^ d``, then ``crc = crc << 1`` (64 bits), then
``crc ^= polynomial`` if ``feedback`` is 1. Bit *i* of the result is stored in
bit *i* of the CRC field (so ``crc[7:0]`` is byte 242 of a standard flit).

A standard flit's CRC covers beats 0 to 3. A latency-optimized flit's first-half
CRC covers beats 0 and 1, and its second-half CRC covers beats 2 and 3. In every
case the CRC field and the FEC bytes of the covered beats are taken as zero
while the CRC is computed.

Because the CRC is linear, two flits that differ only in the header have CRCs
that differ by the CRC of the header difference computed with an initial value
of zero over the same number of beats. The replay path uses this to correct the
CRC of a replayed flit, whose header differs from the stored one.

ALMP flits
~~~~~~~~~~

An ALMP flit carries one message in bytes 2 to 4. All other payload bytes are
zero.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
     - Values
   * - 2
     - Kind
     - 1 request, 2 status
   * - 3
     - Channel
     - 0 CXL.io, 1 CXL.cache/mem
   * - 4
     - State
     - 0 Reset, 1 Active, 2 L1, 3 L2, 4 Disabled

A NOP flit carries zeros in every payload byte.

Link protocol
-------------

The flit layer runs only while the link is up. The link is up when the
synchronized ``phy_link_up`` is high, the ``lclk`` logic is out of reset and the
register fields have been transferred to ``lclk`` since the last ``lclk``
reset. While the link is down, ``phy_tx_valid`` is low, the transmit sequence
number, the acknowledge pointer and the replay buffer are cleared, the receive
check discards everything, and both vLSMs are in Reset. Flits received before a
link-down never reach a link layer or a vLSM after the next link-up, however
short the link-down. The elastic buffer keeps them, so its writer publishes the
flits it admits, its read side notes that pointer while the link is down and in
the first four cycles after it comes up, and the receive check discards every
flit admitted before the last pointer noted. At each link-up both
ends start with sequence number 0, expect sequence number 0, and have
``last_good`` at 1023. The receive check starts each link-up with
``discarding`` set, because the two ends see link-up at different times and the
partner's first flits can be lost while this end is still down. Only a flit
that carries its number explicitly is then accepted, and the partner's
``send_explicit`` gives its first sequenced flit exactly that.

Sequence numbers are 10 bits and counted modulo 1024. Every io, cache/mem and
ALMP flit takes the next sequence number. At most 128 flits are unacknowledged.

Transmit header rules
~~~~~~~~~~~~~~~~~~~~~

The command of each transmitted header is chosen when its beat 0 enters the
builder, by the first rule that applies.

.. list-table::
   :header-rows: 1

   * - Flit
     - Condition
     - Header
   * - Replayed flit
     - always
     - SEQ with its own number
   * - New sequenced flit
     - ``send_explicit`` set
     - SEQ with its own number, then ``send_explicit`` is cleared
   * - New sequenced flit
     - a nak request from the receive check
     - NAK with the expected number
   * - New sequenced flit
     - ``last_good`` differs from the last number sent in an ACK, or an ACK is due after a duplicate
     - ACK with ``last_good``
   * - New sequenced flit
     - otherwise
     - SEQ with its own number
   * - NOP flit
     - a nak request
     - NAK with the expected number
   * - NOP flit
     - otherwise
     - ACK with ``last_good``

``send_explicit`` is set at link-up and by every NAK received, so that the
partner, which discards every flit with an implicit number after a nak, sees an
explicit number. A nak request is cleared when a header carries it, and a due
ACK when a header, NOP flits included, carries an ACK. A nak raised after the
header that carries the request was chosen stays requested for the next header.

Release 1.0 clears the nak request in the cycle after the NAK header was
chosen even when a new nak is raised in that cycle, so that nak is lost.

Acknowledgement and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

The transmitter keeps ``ack_ptr`` (the oldest unacknowledged number) and
``next_seq``. A number *n* is outstanding when ``(n - ack_ptr) mod 1024`` is less
than ``(next_seq - ack_ptr) mod 1024``. For a NAK, the flit that takes its
number in the cycle in which the NAK is accepted is outstanding too, because its
header was chosen before the NAK could set ``send_explicit``.

- ACK *n* from the partner, with *n* outstanding, sets ``ack_ptr`` to *n* + 1.
  Any other ACK is stale and is ignored.
- NAK *n* from the partner, with *n* outstanding or equal to ``next_seq``, sets
  ``ack_ptr`` to *n*, sets ``send_explicit`` and requests a replay from *n*.
  Any other NAK is stale and is ignored.
- A replay resends every flit from ``ack_ptr`` to ``next_seq`` - 1 in order.
  It starts at the first flit boundary after the flit on the wire and the flits
  already in the builder pipeline have been written into the replay buffer. No
  new flit is granted while a replay is requested or in progress. A NAK that
  arrives during a replay restarts it from the naked number at the next flit
  boundary.
- The replay timer counts ``lclk`` cycles while a flit is outstanding and no
  replay is in progress. It restarts at every accepted ACK or NAK. When it
  reaches 1024 a replay from ``ack_ptr`` is requested.
- A NAK of ``next_seq`` moves ``ack_ptr`` and sets ``send_explicit`` but has
  nothing to resend, so it starts no replay and ends one in progress. A
  requested replay that finds every flit acknowledged is dropped at the end of
  the cycle in which nothing is left outstanding, and a decision in that cycle
  carries a NOP. Each restart
  by a NAK counts as a new replay in ``REPLAYS``. ACKs received during a replay
  do not shorten it.
- A replayed header keeps the stored flit type and reserved bits. The number of
  the last ACK sent is 1023 after link-up.

ACK and NAK fields are taken from every received flit whose CRC passes,
including NOP flits and flits that are discarded.

Receive rules
~~~~~~~~~~~~~

The receive check keeps ``expected`` (the next number it will deliver),
``last_good`` and a ``discarding`` flag. For each flit:

1. A flit whose elastic-buffer loss flag is set requests a nak of
   ``expected`` and sets ``discarding`` before anything else is done with it.
   The loss flag marks the first flit admitted after the elastic buffer dropped
   a flit, or after an ``rxclk`` reset.
2. A flit whose CRC fails requests a nak of ``expected``, sets ``discarding``,
   counts a CRC error and is discarded.
3. A NOP flit with a good CRC is dropped. Its command is used.
4. A sequenced flit with a good CRC and SEQ *n*: with ``d = (n - expected) mod
   1024``, a flit with *d* = 0 is accepted and clears ``discarding``; a flit
   with *d* from 1 to 511 is a sequence gap, which requests a nak of
   ``expected``, sets ``discarding`` and counts a sequence error; a flit with
   *d* from 512 to 1023 is a duplicate. It is dropped and marks an ACK as
   due, because a duplicate shows that the partner has missed an ACK.
5. A sequenced flit with a good CRC and ACK or NAK is accepted, with number
   ``expected``, unless ``discarding`` is set, in which case it is dropped.

A sequenced flit with the reserved command 3 and a good CRC is dropped, with
no nak, no counter and no command report.

An accepted flit sets ``last_good`` to its number and advances ``expected``.
io and cache/mem flits go to their link layer, and ALMP flits to ``almp_ctrl``.
Flits are delivered in sequence order on each port and never twice. A flit held
at one port stalls the other port only once the next beat is for the held port
and that port's two-beat slice is full. An ALMP takes effect when it is checked,
which can be before the flits ahead of it have been taken. It waits only once
more than three beats for one held port, or more than two for each of two held
ports, are ahead of it. A flit that the PHY cuts off at a link-down is never
delivered. The beats up to the next flit boundary are dropped, and the next
admitted flit carries the loss flag.

In latency-optimized mode the first half of a flit is released to its link
layer as soon as the first-half CRC passes and the flit is accepted by the rules
above, without waiting for the second half. If the second half then fails its
CRC, the flit is naked and is not accepted, and the receive check remembers that
the first half of ``expected`` was delivered. When that flit is accepted again
from a replay, its first half is not delivered a second time and only its
second half is. Apart from the early release, every effect of a
latency-optimized flit (its nak, counters, ACK or NAK report, ALMP and
acceptance) happens at the verdict of its second half, and its ACK or NAK is
reported only when both CRCs pass. A standard flit is held until its CRC
passes.

Every ``rxclk`` reset sets the loss flag, the one at power-on included, so the
first flit after power-on is naked and ``DROPS`` reads 1 when ``rxrst_n`` is
released no later than ``lrst_n``. An ``lclk`` reset
alone clears the flag, because the link restarts from sequence number 0
anyway. Loss flags and ``DROPS`` count only flits checked while the link is up.
When the link goes down, beats already in the egress slices are still
delivered and everything behind them is discarded.

Arbitration
-----------

A flit slot is 4 ``lclk`` cycles. While the link is up, slots follow one
another without gaps. The first decision falls in the fourth cycle after
link-up, and a flit decided in cycle *D* is on ``phy_tx_data`` in cycles *D* + 4
to *D* + 7, replayed or new. The slot owner is decided in the last cycle of the
previous slot (the decision cycle), by the first rule that applies:

1. ``phy_tx_hold`` is high in the decision cycle: the slot is empty and
   ``phy_tx_valid`` is low for its 4 cycles.
2. A replay is requested or in progress and its flits are ready: a replayed flit.
3. An ALMP is pending and fewer than 128 flits are unacknowledged: an ALMP flit.
4. One or both channels are eligible and fewer than 128 flits are
   unacknowledged: io or cache/mem by weighted round robin.
5. Otherwise: a NOP flit.

A replay is ready only when no replay-buffer write falls in the decision cycle,
so a replay right after a new flit waits one NOP slot. Rules 3 and 4 apply only
while no replay is requested or in progress. A replay requested in the decision
cycle itself, by a NAK or by the replay timer, already counts as requested but
is not ready, so that slot carries a NOP and the replay starts from ``ack_ptr``
at the next decision. A beat without ``sof`` at a flit boundary of its ingress
is dropped at any time.

Release 1.0 does not count a replay requested in the decision cycle. That slot
then carries one more new flit with the next sequence number, or in a running
replay the flit after the last one replayed instead of the naked one. After a
NAK the partner, which discards everything that follows it, sees a sequence gap
and naks again, so the window is sent twice.

A channel is eligible when its skid buffer holds the first beat of a flit, or
takes one in the decision cycle, its vLSM is Active and its weight is not zero.
The weighted round robin keeps ``turn`` (io or cache/mem) and ``used`` (0 to
15). When only one channel is eligible it is granted, ``used`` is incremented
(saturating at 15) if it is ``turn``, and otherwise ``turn`` becomes that
channel and ``used`` becomes 1. When both are eligible, ``turn`` is granted and
``used`` incremented if ``used`` is less than the weight of ``turn``, and
otherwise the other channel is granted, becomes ``turn`` and ``used`` becomes 1.
With both channels streaming, io and cache/mem therefore get runs of flits in
the ratio of their weights. At link-up ``turn`` is io and ``used`` is 0.

Transmit pipeline
-----------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Beat accepted into the skid buffer
   * - 1
     - Arbiter multiplexer into the builder register, header written into beat 0
   * - 2
     - CRC contribution of the beat registered, beat delayed beside it
   * - 3
     - Running CRC closed, CRC written into the last beat of its flit or half-flit, beat written into the replay buffer
   * - 4
     - PHY output register drives ``phy_tx_data``

The ingress ready is formed from registers only, so no input reaches it
through logic. It is computed from the occupancy after the next pop, which the arbiter's grant makes known one cycle ahead, so a granted
channel streams one beat a cycle at every skid depth. A channel whose first beat
has been accepted and is not granted in that cycle holds ready low until it is
granted, so the other three beats of its flit are accepted only once they can
flow through. The transmit latency is counted from the cycle in which the last
beat of a half-flit is accepted at the port to the cycle in which the beat that
carries its CRC is on ``phy_tx_data``. It is 4 cycles in every case, against the
specification's bound of 6.

The replay buffer holds 128 flits of 4 beats, at address ``{seq[6:0], beat}``.
Each replayed beat goes from the replay SRAM through the replay read register,
the CRC correction and the PHY output register. The correction is the CRC of
the header difference (stored header against the replay header), over 4 beats
for a standard flit and over 2 beats for the first half of a latency-optimized
flit. The second-half CRC needs no correction.

Receive pipeline
----------------

``rx_capture`` registers ``phy_rx_valid``, ``phy_rx_sof`` and ``phy_rx_data`` on
``rxclk``. The elastic buffer is 64 entries of 512 bits, or 16 flits, in eight
``fakeregfile_64x64``. A flit always starts at an entry whose index is a
multiple of 4. The writer admits a flit only at a beat with ``phy_rx_sof`` high
and only when 4 entries are free by the synchronized read pointer. Otherwise it
drops every beat up to the next ``phy_rx_sof``, counts the drop and sets the
loss flag of the next admitted flit. A beat without ``phy_rx_sof`` that would be
beat 0 of a flit is dropped the same way. The write pointer is published to
``lclk`` by half-flits and the read pointer to ``rxclk`` by flits, both Gray
coded and synchronized by two flip-flops.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - Elastic-buffer read address of the half's last beat on lclk
   * - 1
     - Read register
   * - 2
     - CRC contribution registered, sequence number compared
   * - 3
     - CRC closed and compared, first beat of the half loaded into the egress data register
   * - 4
     - Egress valid of the first beat, set from the registered result, second beat loaded
   * - 5
     - Second beat on ``ll_*_rx_data``

The receive latency is counted from the elastic-buffer read of a first half's
last beat to the cycle in which that beat is on the link-layer port. It is 5
cycles, against the specification's bound of 6.

Link state
----------

Each vLSM has the states Reset, Active, L1, L2 and Disabled, and a pending
target. Its register target is the state that software asks for.

.. list-table:: vLSM transitions
   :header-rows: 1

   * - From
     - To
   * - Reset
     - Active, Disabled
   * - Active
     - L1, L2, Disabled
   * - L1
     - Active, Disabled
   * - L2
     - Reset, Disabled
   * - Disabled
     - Reset

- When the register target differs from the state, the transition is legal, no
  target is pending, no received request is held and no status is waiting to
  be sent, the vLSM queues a request ALMP for the target and waits with the
  target pending. It moves to the target when a status ALMP with that state
  arrives for its channel.
- A request ALMP that names a legal transition from the current state queues a
  status ALMP with the same state. The vLSM moves to that state when the status
  has been sent, unless the same target is pending, in which case it still waits
  for the partner's status.
- A request ALMP that names the current state is answered with a status of that
  state, without a move. This happens when a request held over a replay is
  overtaken by the partner's status.
- When requests for two different states cross, the one with the larger State
  field wins at both ends. A received request larger than the pending target
  cancels the target and is answered. A received request for a legal
  transition that is smaller than the pending target is ignored at once,
  neither answered nor counted, and the target stays pending. A request for
  the current state is answered even while a target is pending.
- Any other ALMP (a request for an illegal transition, or a status that matches
  no pending target) is counted as an ALMP error and is otherwise ignored.
- No request or status is queued while a replay is requested or in progress. A
  received request is judged against the state that the ALMPs accepted before
  it leave, a held status counting as applied, and its status waits until the
  replay ends. A request that arrives while a status is still
  waiting counts as an ALMP error.
- A status ALMP for the pending target that arrives while a replay is requested
  or in progress, the cycle of the NAK or timer expiry included, is held and
  counts no ALMP error. The vLSM moves to the target at the end of the first
  cycle in which no replay is requested or in progress, and its state reads the
  old state until then. A request that arrives after the held status is judged
  against the held target with nothing pending. A vLSM therefore changes state
  only while no replay is requested or in progress, apart from link-down.
- ``almp_ctrl`` holds one message. When it is empty it takes the first
  waiting message in the order io request, io status, cache/mem request,
  cache/mem status, so a request always goes ahead of the status of its own
  channel. A malformed ALMP (kind other than 1 or 2, channel
  other than 0 or 1, state above 4) counts as an ALMP error.

At link-up both vLSMs are in Reset with no pending target, and the register
targets reset to Active, so both ends ask for Active without any register
write.

Release 1.0 applies a status for the pending target at once, during a replay
too, so the vLSM state, and with it STATUS and the eligibility of its channel,
can change in the middle of a replay.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``lclk``
     - port, through ``u_occ_lclk``
     - 1.0 ns
     - Transmit, replay, elastic-buffer read, receive check, egress, vLSMs, pass-through
   * - ``rxclk``
     - port, through ``u_occ_rxclk``
     - 1.0 ns, up to 600 ppm from lclk
     - PHY input register, elastic-buffer write
   * - ``pclk``
     - port, through ``u_pclk_mux``
     - 10 ns
     - APB registers
   * - ``scan_clk``
     - port
     - 5 ns
     - every domain in shift, the pclk domain in capture

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - func
     - 0
     - 0
     - lclk, rxclk, pclk
   * - shift
     - 1
     - 1
     - scan_clk at every domain, and lclk and rxclk at the controllers' own registers
   * - capture
     - 1
     - 0
     - lclk and rxclk through the controllers' pulse gates, scan_clk at the pclk domain

Each clock controller passes its functional clock when ``test_mode`` is 0. In
test mode it passes ``scan_clk`` while ``scan_en`` is high. After ``scan_en``
falls, the fall is synchronized into the functional clock by two flip-flops, and
the functional gate is then open for exactly two cycles, which gives two pulses
1.0 ns apart, on the fifth and sixth functional edges after the fall of
``scan_en`` reaches the synchronizers. The ``scan_en`` net takes up to about
530 ps to get there at SS, so counted from the port the pulses can come one
edge later.
The test controller changes ``scan_en`` only while ``scan_clk`` is low, gives
no ``scan_clk`` edge for 10 ns after ``scan_en`` falls (until both scan gates
have closed), keeps ``scan_en`` low for at least 10 ns per capture, and gives
the first shift edge at least 10 ns after ``scan_en`` rises. Between those
times ``scan_clk`` may run, and it then clocks only the pclk domain. The
pclk test multiplexer is not glitch-free, so ``test_mode`` changes only while
both ``pclk`` and ``scan_clk`` are low, and is otherwise static.
Both gates are kit clock-gating cells, so every switchover happens while the
clock being turned off is low and no pulse is shorter than half a period.

Each domain has its own active-low reset input (``lrst_n``, ``rxrst_n``,
``presetn``). Each is asserted asynchronously and released through a two-stage
``reset_sync`` in its own domain. The registers behind it use a synchronous
reset, because no ASAP7 scan flip-flop has an asynchronous one. ``lrst_n`` and
``rxrst_n`` are also brought into the other one's domain through their own
``reset_sync``. Both elastic-buffer pointers are held at zero while either reset
is asserted. Each reset input must be held low for at least four cycles of both
``lclk`` and ``rxclk``.

A reset of one domain alone does the following:

- ``lrst_n``: a link reset. All ``lclk`` state is cleared and the link is down
  until the register fields have been transferred again. The controller around
  the block takes ``phy_link_up`` low, so both ends restart from sequence number
  0 at the next link-up. The pass-through stages have no reset and keep passing
  ``pt_in`` to ``pt_out``.
- ``rxrst_n``: the elastic buffer is flushed and the next admitted flit carries
  the loss flag, so the receive check naks and discards until the replayed flit
  arrives.
- ``presetn``: the registers return to their reset values. The ``lclk`` side
  takes the new values at the next transfer, which completes within 8 ``pclk``
  cycles, and the arbiter uses the new weights from the next decision.

No port accepts a transfer while the logic behind it is in reset. The ready and
valid outputs of the link-layer ports, ``phy_tx_valid`` and ``apb_pready`` are
forced low by the asynchronously asserted reset of their domain.

The registers loaded together in groups of 64 bits or more (skid entries, the
receive hold buffer, the replay registers and the egress slices) are clock-gated
through ``clock_gate``, whose test enable is ``scan_en``.
