Transmit path
=============

The transmit path turns link-layer beats into flits on ``phy_tx_data``. Two
``tx_ingress`` skid buffers take beats from the CXL.io and CXL.cache/mem link
layers. ``tx_arbiter`` counts the 4-cycle flit slots and gives each slot an
owner in the last cycle of the slot before it. ``flit_builder`` writes the
header, runs the beat through ``flit_crc``, writes the CRC into the last beat of
the flit or half-flit and hands every sequenced beat to ``replay_buffer``. The
replay buffer keeps the sequence and acknowledge pointers and resends
unacknowledged flits from its SRAMs. ``phy_tx_stage`` loads new or replayed
beats into the PHY output register.

Slot timing
-----------

Every unit works in the same slot frame. ``slot_beat`` counts 0 to 3 while
``link_up`` is high and is held at 0 while it is low, so the first decision
falls in the fourth cycle after link-up. The decision cycle is the cycle with
``slot_beat`` equal to 3 (``slot_last``). The table gives the cycles of beat *k*
(0 to 3) of the slot decided in cycle *D*.

.. list-table::
   :header-rows: 1

   * - Cycle
     - New flit
     - Replayed flit
   * - *D*
     - Decision. A first beat offered in this cycle is eligible
     - Decision
   * - *D* + 1 + *k*
     - Beat *k* leaves its skid entry into the builder register, header chosen for beat 0
     - SRAM address ``{replay_flit[5:0], k}`` of bank ``replay_flit[6]``
   * - *D* + 2 + *k*
     - CRC contribution registered, beat in the delay register
     - SRAM output into the replay read register
   * - *D* + 3 + *k*
     - CRC closed and inserted, SRAM write of a sequenced beat, PHY register loaded
     - Header and CRC correction, PHY register loaded
   * - *D* + 4 + *k*
     - Beat on ``phy_tx_data``
     - Beat on ``phy_tx_data``

Both kinds of flit reach the wire in cycles *D* + 4 to *D* + 7, so
``phy_tx_valid`` shows whole flits back to back. A slot emptied by
``phy_tx_hold`` leaves ``phy_tx_valid`` low in exactly those four cycles.

In streaming, beat *k* of a granted flit is accepted at the port in cycle
*D* + *k* and is on the wire in cycle *D* + 4 + *k*, so the latency from the last
beat of a half-flit to its CRC beat is 4 cycles. A channel whose first beat
waits for a grant accepts its later beats only from cycle *D* + 1, which keeps
the same 4 cycles.

Pipeline registers
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Register
     - Bits
     - Loaded
   * - ``tx_ingress``
     - ``g_entry[i].data``
     - 512 each, ``SKID_DEPTH`` entries
     - On a kept beat at ``write_ptr``, through its own ``clock_gate``
   * - ``tx_ingress``
     - ``write_ptr``, ``read_ptr``, ``count``, ``beat_index``, ``first_held``, ``ready``
     - 10
     - Every cycle
   * - ``tx_arbiter``
     - ``slot_beat``
     - 2
     - Every cycle
   * - ``tx_arbiter``
     - ``owner_io``, ``owner_cm``, ``owner_almp``, ``owner_nop``, ``owner_replay``, ``slot_held``
     - 6
     - In the decision cycle
   * - ``tx_arbiter``
     - ``turn_cm``, ``used``
     - 5
     - In the cycle after an io or cache/mem grant
   * - ``flit_builder``
     - ``build_data``
     - 512
     - In every cycle of an io, cache/mem, ALMP or NOP slot, through ``u_build_gate``
   * - ``flit_builder``
     - ``build_valid``, ``build_beat``, ``build_sequenced``, ``build_seq``
     - 11
     - Every cycle, ``build_seq`` with beat 0
   * - ``flit_builder``
     - ``delay_data``
     - 512
     - When ``build_valid`` is high, through ``u_delay_gate``
   * - ``flit_builder``
     - ``delay_beat``, ``delay_sequenced``, ``delay_seq``
     - 10
     - Every cycle
   * - ``flit_builder``
     - ``send_explicit``, ``last_ack_number``, ``ack_due``, ``tx_nak_sent``
     - 13
     - With beat 0 of a flit, on ``nak_accepted``, on ``rx_ack_request`` and while the link is down
   * - ``flit_crc``
     - ``contribution_reg``, ``first_reg``, ``crc_valid``
     - 66
     - Every cycle
   * - ``flit_crc``
     - ``running_crc``
     - 64
     - When ``crc_valid`` is high
   * - ``replay_buffer``
     - ``next_seq``, ``ack_ptr``, ``outstanding_full``
     - 21
     - On ``seq_assign``, on an accepted ACK or NAK, every cycle
   * - ``replay_buffer``
     - ``replay_state``, ``replay_ptr``, ``replay_flit``, ``replay_timer``, ``replay_started``
     - 33
     - See the replay sequencer
   * - ``replay_buffer``
     - ``read_pending``, ``read_pending_bank``, ``read_pending_beat``, ``read_beat``, ``replay_beat_valid``
     - 7
     - Every cycle
   * - ``replay_buffer``
     - ``read_data``
     - 512
     - One cycle after each SRAM read, through ``u_read_gate``
   * - ``replay_buffer``
     - ``difference_number``, ``difference_command``
     - 12
     - When beat 0 of a replayed flit is in ``read_data``
   * - ``phy_tx_stage``
     - ``output_data``
     - 512
     - On a new or replayed beat, through ``u_output_gate``
   * - ``phy_tx_stage``
     - ``output_valid``
     - 1
     - Every cycle

``flit_crc`` has no ``scan_en`` port, so its 64-bit ``running_crc`` uses a load
enable instead of a clock gate. Its contribution register loads every cycle and
needs neither.

While ``link_up`` is low, ``build_valid`` and the ``crc_valid`` of the builder's
``flit_crc`` are cleared together, so no beat chosen before a link-down reaches
the PHY register after it, however short the link-down.

Ingress
-------

The ingress ready is ``ready`` ORed with ``grant``, and ``ll_tx_ready`` is that
value ANDed with ``lclk_reset_n``. ``grant`` is high in the cycle after the
decision that gave the channel its slot, so both terms come from registers.
``ready`` is computed as if the current cycle brought no grant. It is high in
the next cycle when the link is up, no first beat is waiting for a grant and the
occupancy after the current cycle and the next pop is below ``SKID_DEPTH``. The
next pop is the registered slot owner outside the last cycle of a slot. A
granted channel pops in each cycle of its slot and always has room, so
``grant`` alone gives the same ingress ready as a grant taken into the register
in the decision cycle. ``first_held`` is registered the same way and cleared by
``grant`` behind the register. A first beat is waiting from the cycle it is
accepted until its channel is granted.

The registers behind ``ll_*_tx_valid`` and ``ll_*_tx_sof`` are formed for each
value of the two inputs, which select last. At ``SKID_DEPTH`` 1 a granted channel
streams one beat a cycle, because the pop of the next cycle is counted.

``beat_index`` counts kept beats modulo 4. A beat accepted at index 0 without
``ll_tx_sof`` is dropped. This discards everything up to the next start of flit
after a reset or link-down. Once granted, a channel pops one beat in each of the
4 slot cycles, so a link layer must offer beats 1 to 3 in the cycles that follow
the grant, as the link-layer transmit rules require.

Arbiter
-------

The owner of the next slot is decided in the decision cycle by the rules of the
specification. ``io_flit_ready`` and ``cm_flit_ready`` come combinationally from
the ingress (a first beat held, or one taken in this cycle). The round-robin
preference is formed from registers alone. Every decision is formed as if
``phy_tx_hold`` were low and for each value of the two flit-ready inputs, which
select among the results last.

``new_allowed`` admits an ALMP or a new io or cache/mem flit. It is low while
``replay_active``, ``replay_request`` or ``outstanding_full`` is high.
``replay_request`` also holds ``replay_ready`` low, so a decision cycle in which
a replay is requested gives a NOP slot. It is combinational from the NAK
compare and the replay timer.

Release 1.0 has no ``replay_request`` in ``new_allowed`` or ``replay_ready``.
A NAK or timer expiry in a decision cycle then gives that slot to a new flit
with the next sequence number, or in a running replay to the flit at
``replay_ptr`` instead of the naked one. After a NAK the partner sees a
sequence gap and naks again, so the window is sent twice.

``phy_tx_hold`` arrives late from the middle of the south edge. Inside the
arbiter it reaches only ``slot_held`` and the two grants to other units
(``replay_grant`` and ``almp_taken``). The ``owner_*`` registers take the
decision without the hold, and each ``slot_*`` output is its owner register
ANDed with the inverted ``slot_held`` for the whole slot, so a held slot shows
every ``slot_*`` low. A select on ``phy_tx_hold`` in front of the owner
registers does not survive synthesis, because ABC takes the port to arrive with
the clock and buries it under the decision logic.

``io_grant`` and ``cm_grant`` are ``slot_io`` and ``slot_cm`` in the first cycle
of the slot. The round robin keeps ``turn_cm`` and ``used`` and is updated from
these grants one cycle after the decision, three cycles before it is next read.
A grant to the channel in turn increments ``used`` (saturating at 15), and a
grant to the other channel makes it the turn with ``used`` at 1, which covers
both the one-channel and the two-channel rule. ``almp_taken`` is the ALMP grant
itself, high in the decision cycle.

Builder
-------

The header is chosen combinationally in cycle *D* + 1 from ``send_explicit``,
``rx_nak_request``, ``rx_last_good``, ``last_ack_number``, ``ack_due`` and
``next_seq``, by the header rules of the specification. ``seq_assign`` is high in the same cycle
for an io, cache/mem or ALMP flit and advances ``next_seq`` at its end.
``tx_nak_sent`` is registered and is high in cycle *D* + 2, when the NAK header
is in the builder register. ``last_ack_number`` is 1023 after link-up, so no ACK
is due until ``rx_last_good`` moves or a duplicate arrives. ``ack_due`` is set
by ``rx_ack_request`` and cleared by every header that carries ACK, NOP flits
included. The pulse itself also counts as due, so a header chosen in its cycle
carries the ACK and the flag is not set. The builder register has the CRC field and
the FEC bytes of its beat already cleared (beat 3 bits 511:400, and in
latency-optimized mode beat 1 bits 511:448), so the CRC is inserted with an OR.

CRC
---

``flit_crc`` computes the contribution of a beat from a zero state and the
state term of the running CRC as XOR trees. Their masks are constant functions
of the serial definition. A one at beat bit *j* contributes the polynomial
shifted through 511 - *j* further zero steps, so the data rows are read from one
serial run. A one in state bit *c* reaches bit 63 after 63 - *c* zero steps, so
the state rows are the last 64 points of the run that starts at bit 63. The
contribution tree is 9 levels of XOR2 before logic sharing (10 after a generic
ABC mapping) and is the only wide tree of its stage. ``crc_value`` is the registered contribution XORed with the state term
of ``running_crc``, or with the state term of all ones after a first beat, which
is a constant.

Replay buffer
-------------

The SRAMs hold beat *k* of flit *n* at address ``{n[5:0], k}`` of bank ``n[6]``.
``u_bank{B}_slice{S}`` holds bits 128S+127 to 128S. Writes come from the
builder in cycle *D* + 3 + *k* and reads in cycle *D* + 1 + *k* of a replay slot,
so both share one address multiplexer, selected by ``replay_write``.

.. list-table:: Replay sequencer
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - ``REPLAY_IDLE``
     - No replay. The timer runs while a flit is outstanding
     - A NAK with flits after its number, or a timeout, goes to ``REPLAY_WAIT``
   * - ``REPLAY_WAIT``
     - Replay requested. ``replay_ready`` is high when a flit is outstanding, no builder write is in the decision cycle and ``replay_request`` is low
     - The grant starts the replay at ``ack_ptr`` and goes to ``REPLAY_SEND``, or to ``REPLAY_IDLE`` for a single flit. Nothing outstanding goes to ``REPLAY_IDLE``
   * - ``REPLAY_SEND``
     - Replay in progress. ``replay_ready`` is high unless ``replay_request`` is high
     - The grant of the flit before ``next_seq`` goes to ``REPLAY_IDLE``. A NAK goes to ``REPLAY_WAIT``

``replay_active`` is high outside ``REPLAY_IDLE``. ``replay_request`` is high in
the cycle of an accepted NAK with flits after its number, or of a timeout, and
takes the sequencer to ``REPLAY_WAIT`` at its end, so it leads
``replay_active`` by one cycle. Each replay grant loads
``replay_flit`` with the flit for the slot (``ack_ptr`` in ``REPLAY_WAIT``,
``replay_ptr`` in ``REPLAY_SEND``) and ``replay_ptr`` with the one after it.
``replay_started`` is high in the cycle after a grant in ``REPLAY_WAIT``, so a
restart after a NAK is counted as a new replay.

A new flit granted in the slot before a replay writes its beats in cycles
*D* - 1 to *D* + 2 of the replay decision, while the replay reads start in
*D* + 1. Its beat 1 is written in cycle *D*, so a write in the decision cycle
marks the flit that has not drained, and the replay waits one slot (a NOP). In a
replay slot no write can occur, so the SRAMs never see a read and a write in
one cycle.

The replay timer counts cycles in which a flit is outstanding and the sequencer
is in ``REPLAY_IDLE``. An accepted ACK or NAK clears it. In the 1024th counted
cycle it requests a replay from ``ack_ptr``.

``outstanding_full`` is registered from ``next_seq`` - ``ack_ptr`` of 128 or
more. It is one cycle behind an ACK, and a new flit is numbered in the cycle
after its decision, so no decision ever sees more than 128 flits outstanding.

CRC correction
--------------

A replayed flit carries SEQ with its own number, so beat 0 of the stored flit is
changed in the header bits. The new header keeps the stored type and reserved
bits, which leaves the difference in 12 bits: the number (``read_data[15:6]``
XOR ``replay_flit``) and the command (``read_data[3:2]``). Beat 0 leaves the
read register XORed with this difference, and the difference is registered.

Because the CRC is linear, the CRC of the replayed flit is the stored CRC XORed
with the CRC, from a zero state, of a message that holds only the header
difference. That message is 2048 bits long for a standard flit and 1024 bits for
the first half of a latency-optimized flit. Each bit of the correction is the
parity of the 12 difference bits under a constant mask, computed like the CRC
masks by one serial run. It is XORed into beat 3 bits 463:400 (standard) or beat
1 bits 511:448 (first half). The second half needs no correction.

The replay read path is the SRAM clock-to-output (218 ps, 240 ps with the 10%
derate), the bank multiplexer into ``read_data``, and in the next cycle one XOR
and the PHY multiplexer into ``output_data``. The 12-input correction tree runs
from ``difference_number`` and ``difference_command`` beside it.

Decisions beyond the specification
----------------------------------

- The first decision after link-up falls in the fourth cycle of link-up.
- A beat without ``sof`` at a flit boundary is accepted and dropped at any time,
  not only after a reset or link-down.
- ``almp_taken`` is high in the decision cycle. ``almp_message`` is read in the
  next cycle, when beat 0 of the ALMP flit enters the builder register.
- ``tx_nak_sent`` is high in the cycle after the header with the NAK was chosen.
  A NAK received in the cycle that ``send_explicit`` is used leaves it set.
- A NAK of ``next_seq`` moves ``ack_ptr`` and sets ``send_explicit`` but
  requests no replay, because nothing is left to resend, and it ends a replay in
  progress. In the cycle in which a new flit takes its number (``seq_assign``),
  the NAK is compared with ``next_seq`` + 1, so a NAK of that flit requests a
  replay from it. Its header was chosen in that cycle without the
  ``send_explicit`` that the NAK sets. A requested replay that finds every flit acknowledged is dropped
  without ``replay_started``.
- A NAK during a replay restarts it at the next decision, counted as a new
  replay. ACKs during a replay move ``ack_ptr`` but do not shorten the replay.
- The replay timer is held at zero while a replay is requested or in progress,
  and an accepted NAK clears it like an ACK.
- The replay SRAMs are written in cycle 3 directly from the CRC insertion, so
  the replay buffer has no write register. On link-down only the pointers are
  cleared.
