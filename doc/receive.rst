Receive path
============

The receive path takes PHY beats on ``rxclk`` and delivers checked flits on
``lclk``. ``rx_capture`` registers the PHY inputs. ``elastic_buffer`` stores
whole flits in eight ``sram_eb`` slices and crosses into ``lclk`` by Gray
pointers. ``rx_flit_check`` reads the buffer one beat a cycle, checks CRC and
sequence, and keeps the beats in a four-entry hold buffer until their verdict is
known. ``rx_demux`` routes each released beat by flit type to one of the two
``rx_egress`` slices, which drive the link-layer ports.

Signals between the receive units
---------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Function
   * - ``capture_valid``, ``capture_sof``, ``capture_data``
     - 1, 1, 512
     - ``rx_capture``
     - ``elastic_buffer``
     - PHY beat one ``rxclk`` cycle after the port
   * - ``half_available``
     - 1
     - ``elastic_buffer``
     - ``rx_flit_check``
     - The half-flit at the read pointer is written and published
   * - ``read_beat``
     - 2
     - ``elastic_buffer``
     - ``rx_flit_check``
     - Position in its flit of the beat at the read pointer
   * - ``read_enable``
     - 1
     - ``rx_flit_check``
     - ``elastic_buffer``
     - Read the beat at the read pointer and advance the pointer
   * - ``read_load``
     - 1
     - ``rx_flit_check``
     - ``elastic_buffer``
     - Load the read register from the SRAM output
   * - ``read_data``, ``read_loss``, ``read_stale``
     - 512, 1, 1
     - ``elastic_buffer``
     - ``rx_flit_check``
     - Read register, the loss flag of its flit, and a beat of a flit admitted before the last link-up
   * - ``beat_load``
     - 1
     - ``rx_flit_check``
     - ``rx_demux``
     - The hold-buffer head is loaded into its egress slice
   * - ``beat_valid``
     - 1
     - ``rx_flit_check``
     - ``rx_demux``
     - The loaded beat is delivered (late in the cycle, from the CRC compare)
   * - ``beat_type``
     - 2
     - ``rx_flit_check``
     - ``rx_demux``
     - Flit type of the head beat (1 io, 2 cache/mem)
   * - ``beat_sof``, ``beat_data``
     - 1, 512
     - ``rx_flit_check``
     - both ``rx_egress``
     - Head beat of the hold buffer
   * - ``beat_ready``
     - 1
     - ``rx_demux``
     - ``rx_flit_check``
     - The egress slice of the head beat can take a beat
   * - ``io_load``, ``io_valid``, ``cm_load``, ``cm_valid``
     - 1 each
     - ``rx_demux``
     - ``rx_egress``
     - ``beat_load`` and ``beat_valid`` of the selected slice
   * - ``io_ready``, ``cm_ready``
     - 1 each
     - ``rx_egress``
     - ``rx_demux``
     - ``in_ready`` of each slice

Capture
-------

``rx_capture`` holds the first registers of the ``phy_rx_*`` paths. The data
register has no load enable and no reset, so it is not clock-gated and its input
sees nothing but the port.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Reset
   * - ``capture_valid``, ``capture_sof``
     - 1, 1
     - rxclk
     - ``rxclk_reset_n``
   * - ``capture_data``
     - 512
     - rxclk
     - none

Elastic buffer
--------------

The buffer holds 64 entries of 512 bits, or 16 flits. Slice ``u_slice{S}``
holds bits 64S+63 to 64S of every entry, and all eight slices share one write
address and one read address. A flit always starts at an entry whose index is a
multiple of 4, so the two low bits of a pointer give the position of a beat in
its flit and the reader needs no framing bit.

Write side
~~~~~~~~~~

The write pointer counts entries. When it sits at a flit boundary, a beat is
written only if ``capture_sof`` is high and the flit slot at the pointer is free
by the synchronized read pointer. Inside a flit every beat is written, whatever
its ``capture_sof``. A beat that is not written is dropped, which drops the rest
of its flit as well, because the following beats arrive at a flit boundary
without ``capture_sof``. The SRAM write inputs come straight from the capture
registers and the pointer register.

Pointers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Unit
     - Function
   * - ``write_pointer``
     - 7
     - rxclk
     - entries
     - Next entry to write, bit 6 is the wrap bit
   * - ``write_half_gray``
     - 6
     - rxclk
     - half-flits
     - Gray code of ``write_pointer[6:1]``, updated after the second beat of each half
   * - ``write_flit_gray``
     - 5
     - rxclk
     - flits
     - Gray code of the flit slot after the last admitted flit, updated when beat 0 of a flit is written
   * - ``read_pointer``
     - 7
     - lclk
     - entries
     - Next entry to read, bit 6 is the wrap bit
   * - ``read_flit_gray``
     - 5
     - lclk
     - flits
     - Gray code of ``read_pointer[6:2]``, updated when beat 3 of a flit is read
   * - ``read_flit_seen``
     - 5
     - rxclk
     - flits
     - Binary value of ``read_flit_gray`` after ``u_read_pointer_sync``

The buffer is full for the writer when ``write_pointer[6:2]`` equals
``read_flit_seen`` with its top bit inverted. The read pointer is published
only after the last beat of a flit has been read, so a slot is never
overwritten before its read. On the write side the conversion of the
synchronized pointer to binary is registered, which makes the free-space check
one cycle more cautious and keeps the XOR chain off the SRAM write enable.

A half-flit is available to the reader when the output of
``u_write_pointer_sync`` differs from the Gray code of ``read_pointer[6:1]``.
This compare is not registered, so the first beat of a half is read in the
second full ``lclk`` cycle after the ``rxclk`` edge that writes its last beat.
With ready high, that last beat of a latency-optimized first half is taken by
the link layer at the ninth ``lclk`` edge after its write, which is 6 cycles
beyond a 3-cycle allowance for the crossing.

Loss flags
~~~~~~~~~~

``loss_pending`` is set by an ``rxclk`` reset and by every beat that is not
written while the write side runs. It is cleared when a flit is admitted, and
its value is written
into ``loss_flags`` at the slot of that flit. ``loss_flags`` has 16 bits, one per
flit slot, in flip-flops beside the SRAMs and without reset. A slot flag is
written before the half-flit pointer that covers it is published and is not
written again until the reader has left the slot, so the ``lclk`` register
``sram_loss`` can read it through a plain multiplexer. ``read_loss`` follows the
read register.

While ``rxclk_l_reset_n`` alone is low, ``loss_pending`` is cleared and the
beats that arrive are dropped without setting it. An ``lclk`` reset is a link
reset after which both ends restart from sequence number 0, so nothing lost
under it needs a nak. The ``rxclk`` reset at power-on sets the flag, so the
first flit after power-on carries it and is naked if it is checked with the
link up.

Stale mark
~~~~~~~~~~

The buffer is emptied only by a reset, so flits admitted before a link-down
can still be in it when the link comes up again. The writer therefore also
publishes its admitted flits in ``write_flit_gray``, which reaches ``lclk``
through ``u_write_flit_sync``. While ``link_up`` is low and in the four cycles
after it rises (``link_down_recent``), the read side copies the synchronized
value into ``stale_flit_gray`` and sets ``stale_pending``. Every beat read in
those cycles is marked stale, and so is every beat read while
``stale_pending`` is set and ``read_pointer[6:2]`` has not reached
``stale_flit_gray``. ``stale_pending`` falls when the pointers meet. The mark
is taken into ``sram_stale`` with the read and into ``read_stale`` with the
read register. While ``link_up`` is low both are set, because a beat already
read from the SRAM belongs to a flit admitted before the link-down.

The four cycles cover the crossing. ``link_up`` rises at the third ``lclk``
edge after ``phy_link_up`` at the earliest (two in ``u_link_sync``, one in
``apb_regs``). A flit whose beat 0 is on ``phy_rx_*`` before ``phy_link_up``
rises is admitted at the second ``rxclk`` edge, and ``u_write_flit_sync``
shows it at most three ``lclk`` edges later, by the third cycle with
``link_up`` high, which leaves one cycle of margin. The pointer counts admissions, so the mark does not wait
for the half that holds beat 0 to be published, and a gap in ``phy_rx_valid``
inside the flit makes no difference. A flit whose beat 0 reaches the PHY up
to about the cycle in which ``link_up`` rises can be marked stale as well. A
link-down too short for the synchronizer to see is not a link-down at the flit
layer.

Read side
~~~~~~~~~

A read addresses all eight slices with ``read_pointer[5:0]``. The SRAM returns
the word about 230 ps after the edge (253 ps with the 10% derate), and
``read_data`` takes it at the next edge through the clock gate ``u_read_gate``,
whose enable is ``read_load``. The SRAM output holds its word while
``read_enable`` is low. The receive check relies on this to keep a beat in the
SRAM output while the read register is occupied.

Resets
~~~~~~

The write pointer, ``write_half_gray``, ``write_flit_gray`` and
``read_flit_seen`` are held at zero while ``rxclk_reset_n`` or
``rxclk_l_reset_n`` is low, and no SRAM write takes place. The read pointer and ``read_flit_gray`` are held at zero while
``lclk_reset_n`` or ``lclk_rx_reset_n`` is low, and ``half_available`` is
forced low. Because every reset input is held for at least
four cycles of both clocks, every Gray pointer is zero at both ends before
either side is released.

Receive check
-------------

Pipeline
~~~~~~~~

``rx_flit_check`` reads by half-flits in both flit modes. Each beat passes
through four registers on its way to an egress slice: the SRAM output, the read
register, the check register (``check_data``) and one entry of the hold
buffer. The table follows the first beat (F) and the last beat (L) of a
latency-optimized half-flit read in consecutive cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - F
     - L
     - Verdict
   * - -1
     - Read address
     -
     -
   * - 0
     - SRAM output
     - Read address
     -
   * - 1
     - Read register
     - SRAM output
     -
   * - 2
     - Check register, rule decision if beat 0
     - Read register, CRC contribution
     -
   * - 3
     - Hold buffer head, loaded into the egress front register
     - Check register
     - CRC closed and compared, egress valid of F set from the compare
   * - 4
     - On ``ll_*_rx_data`` with valid
     - Hold buffer head, loaded into the egress front register
     - Registered in ``hold_deliver``
   * - 5
     -
     - On ``ll_*_rx_data`` with valid
     -

The read register feeds ``flit_crc`` through an AND mask that sets the CRC field
and the FEC bytes to zero. The mask bits come from ``read_last`` and
``read_index``, which are registered beside the read register. The CRC field
for the compare is taken from ``check_data`` (bits 511:448 after beat 1, bits
463:400 after beat 3), so the compare cycle sees the close of the running CRC,
one 64-bit compare and the egress valid multiplexer.

A standard flit goes through the same registers. Its verdict comes with beat 3
in the check register, when beats 0 to 2 sit in the hold buffer. Beat 0 leaves
in the compare cycle, and the others follow one a cycle.

Flow control
~~~~~~~~~~~~

Every stage advances when the next one has room, and the chain starts at the
hold buffer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Condition
   * - ``hold_pop``
     - ``link_up`` is high, the head has a verdict, or gets it in this cycle, and either needs no egress or its slice has ``in_ready``
   * - ``hold_room``
     - A hold entry is free, the head is popped, or ``link_up`` is low
   * - ``read_advance``
     - The read register holds a beat, and the check register is empty or passes its beat on (``check_free``)
   * - ``read_load``
     - The SRAM output holds a beat, and the read register is empty or passes its beat on
   * - ``read_enable``
     - ``half_available``, and the SRAM output is empty or passes its beat on

The pop decision uses only registered state (the verdict flags of the head,
``crc_valid`` from ``flit_crc``, the candidate bit of the flit and ``in_ready``
of the slice). The CRC compare reaches only the egress valid flops, the hold
buffer flags, ``first_crc_good``, ``half_released`` and ``verdict_good``, so it
stays off the stall chain and off the SRAM read enable.

With ready high, beat k of a standard flit whose beat 0 is read in cycle a is
read in cycle a+k and moves into its egress slice at the end of cycle a+6+k.
Six beats are then stored behind the read at any time, against seven places
(the SRAM output, the read register, the check register and four hold
entries), and the hold buffer holds at most three beats. The reader never
waits, and a flit passes every 4 cycles in both modes.

When a link layer holds ready low, its slice fills, the head stays, the hold
buffer fills and the chain stops the reads in the same cycle. No beat inside
the block is lost or reordered. The elastic buffer then fills and its writer
drops whole flits, and the loss flag on the next admitted flit leads to a nak
and a replay.

Hold buffer
~~~~~~~~~~~

The hold buffer is a four-entry FIFO of beats. Each entry is clock-gated through
its own ``clock_gate`` (``g_hold[N].u_hold_gate``) with the push of that entry
as enable. Each entry carries the following flags.

.. list-table::
   :header-rows: 1

   * - Flag
     - Function
   * - ``hold_valid``
     - The entry holds a beat
   * - ``hold_known``
     - The verdict of the beat is known
   * - ``hold_deliver``
     - The beat goes to its link layer
   * - ``hold_sof``
     - Beat 0 of its flit
   * - ``hold_type``
     - Flit type, from the header registers

A verdict arrives in the first cycle that the last beat of a half-flit or flit
spends in the check register (``verdict_now``). At that time every entry
without a verdict belongs to that half-flit or flit, because its later beats
are still behind the check register. The verdict is therefore written into
every such entry and into the check register flags (``check_known``,
``check_deliver``). A head without a verdict is offered to its slice in the
verdict cycle on the candidate bit alone, and only the valid bit of the slice
waits for the compare.

The head beat leaves through an AND-OR multiplexer selected by one-hot copies of
``hold_head``, one for each 128-bit quarter of the beat
(``g_quarter[Q].head_select``). A select bit drives 128 data bits, where a bit
of the binary ``hold_head`` would drive 1024, which keeps its buffer tree short
on the path into the egress data registers. ``hold_head`` itself still selects
the flags.

Rules
~~~~~

The header registers (type, command, number, ALMP bytes 2 to 4, loss flag and
a ``header_live`` bit) are loaded as beat 0 enters the check register.
``header_live`` records ``link_up`` with ``read_stale`` low and falls if the
link goes down before the flit is finished, so a flit written before a
link-down is never checked as a flit of the next link-up. The receive rules are decided while beat 0 is in the check
register, into ``rule_accept``, ``rule_gap``, ``rule_duplicate``,
``rule_first_new`` and ``rule_payload``. The previous flit had its verdict before beat 0 entered the
check register, so the decision sees its effect. Rule 1 enters as
``discarding`` or the loss flag of the flit.

All effects of a flit on the receive state and on the pulses are decided in
the verdict cycle of its last beat. At its end the compare result is registered
once, in ``verdict_good``, and the outcome terms that do not depend on it are
registered beside it in the other ``verdict_*`` flags. The ``stored_*``
registers hold the receive state as it was before that verdict, with
``stored_expected_next`` one above ``stored_expected``. ``rx_expected``,
``rx_last_good``, ``discarding``, ``first_half_sent``, ``rx_nak_request`` and
the pulses are formed from these registers by one select or gate. Each of them
has the value, in the same cycle, that a register loaded at the end of the
verdict cycle would have, so the rules of the next flit and the transmit header
see no difference. The compare ends in ``verdict_good`` alone, and the update
of the receive state is off the path through the CRC close. In
latency-optimized mode the first-half verdict only releases the first half and
stores ``first_crc_good``.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Condition at the final verdict
   * - Accept
     - CRC good (both halves) and ``rule_accept``. ``rx_expected`` advances, ``rx_last_good`` takes the old ``rx_expected``, ``discarding`` and ``first_half_sent`` clear
   * - Nak request
     - Loss flag, a failed CRC or ``rule_gap``. ``discarding`` is set unless the flit is accepted
   * - ``count_crc_error``
     - A failed CRC
   * - ``count_seq_error``
     - CRC good and ``rule_gap``
   * - ``count_drop``
     - Loss flag
   * - ``rx_ack_request``
     - CRC good and ``rule_duplicate`` (explicit SEQ with *d* from 512 to 1023), with or without the loss flag
   * - ``rx_command_valid``
     - CRC good and command ACK or NAK, for every flit type
   * - ``rx_almp_valid``
     - Accepted ALMP flit, with bytes 2 to 4 in ``rx_almp_message``

``rx_command``, ``rx_number`` and ``rx_almp_message`` are loaded at the final
verdict of every flit checked with the link up, whatever its CRC, because they
are read only together with ``rx_command_valid`` and ``rx_almp_valid``.

A beat of an io or cache/mem flit is delivered when its flit or half is a
candidate (``header_live`` with ``link_up``, ``rule_accept``, ``rule_payload``)
and the CRC passes. The first half of a latency-optimized flit also needs
``rule_first_new``, and its second half needs ``first_crc_good``.

``first_half_sent`` is the delivered-first-half memory. ``half_released`` is set
when a first half is released. If the flit then ends without being accepted,
because its second half fails or because the elastic buffer is flushed,
``first_half_sent`` is set. While it is set, ``rule_first_new`` is low, so the
replayed flit numbered ``rx_expected`` delivers only its second half.

``rx_nak_request`` is set by a nak and cleared by ``tx_nak_sent``. A nak in the
same cycle as ``tx_nak_sent`` leaves it set. ``stored_nak_request`` is set by
``flit_nak`` and is cleared by ``tx_nak_sent`` only in a cycle without one.

Release 1.0 loads ``stored_nak_request`` with ``rx_nak_request`` ANDed with the
inverted ``tx_nak_sent``. A nak raised in the ``tx_nak_sent`` cycle is then
cleared before any header carries it.

Link down and flush
~~~~~~~~~~~~~~~~~~~

While ``link_up`` is low the elastic buffer is still read and no rule takes
effect. The hold buffer is emptied in every such cycle (``hold_valid``,
``hold_write``, ``hold_head`` and ``head_select`` return to their reset
values), and the beat of the check register enters it and is discarded with
it, so a single cycle of ``link_up`` low leaves no beat of an earlier flit
behind the egress slices. ``rx_expected``,
``rx_last_good``, ``discarding``, ``first_half_sent`` and ``rx_nak_request`` are
held at 0, 1023, 1, 0 and 0. Each link-up therefore starts discarding, and the
first flit accepted is one with an explicit SEQ of 0. Beats already in the egress slices stay there and
are delivered. A loss flag on a flit checked while the link is down is
discarded with the flit and not counted.

While ``lclk_rx_reset_n`` is low (``flush``), the SRAM output and the read
register are emptied, the check register keeps only a beat with a verdict, and
every hold entry without a verdict is marked for drop. Beats with a verdict are
still delivered. When the reset ends, the next beat read is beat 0 of a new
flit.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Gated
     - Function
   * - ``sram_valid``, ``sram_beat``
     - 3
     - no
     - The SRAM output holds a beat, and its position
   * - ``read_valid``, ``read_index``, ``read_first``, ``read_last``
     - 5
     - no
     - The read register holds a beat, its position, CRC restart and CRC close
   * - ``check_data``
     - 512
     - ``u_check_gate``
     - Check register
   * - ``check_valid``, ``check_beat``, ``check_last``, ``check_known``, ``check_deliver``
     - 6
     - no
     - Check register flags
   * - ``g_hold[N].entry_data``
     - 4 x 512
     - ``g_hold[N].u_hold_gate``
     - Hold buffer
   * - ``hold_*`` flags, ``hold_write``, ``hold_head``
     - 28
     - no
     - Hold buffer flags and pointers
   * - ``g_quarter[Q].head_select``
     - 4 x 4
     - no
     - One-hot copies of ``hold_head`` for the data multiplexer
   * - ``header_*``
     - 40
     - no
     - Header of the flit in the check stage
   * - ``rule_*``, ``first_crc_good``, ``half_released``
     - 7
     - no
     - Rule decision and half-flit state
   * - ``stored_expected``, ``stored_expected_next``, ``stored_last_good``, ``stored_discarding``, ``stored_first_half_sent``, ``stored_nak_request``
     - 33
     - no
     - Receive state without the outcome of the previous cycle
   * - ``verdict_*``
     - 9
     - no
     - Compare result and outcome terms of the previous cycle
   * - ``rx_command``, ``rx_number``, ``rx_almp_message``, ``count_drop``
     - 37
     - no
     - Values read with the pulses, and the loss pulse

Egress
------

``rx_demux`` is combinational. It passes ``beat_load`` and ``beat_valid`` to the
slice named by ``beat_type`` and returns that slice's ``in_ready`` as
``beat_ready``. NOP and ALMP beats never reach it.

Each ``rx_egress`` is a two-entry register slice. ``in_ready`` is the inverted
``skid_valid`` register. ``in_load`` is decided before the CRC compare, so a
slot can be loaded with ``in_valid`` low and then stays empty.
``ll_rx_ready`` reaches only the two clock-gate enables, ``front_valid`` and
``skid_valid``. The data multiplexer in front of ``front_data`` is selected by
``skid_valid``. ``ll_rx_valid`` is ``front_valid`` ANDed with ``lclk_reset_n``,
so it falls with the asynchronous assertion of the reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Gated
     - Function
   * - ``front_valid``
     - 1
     - no
     - The front entry holds a beat
   * - ``front_sof``, ``front_data``
     - 513
     - ``u_front_gate``
     - Front entry, drives ``ll_rx_sof`` and ``ll_rx_data``
   * - ``skid_valid``
     - 1
     - no
     - The skid entry holds a beat
   * - ``skid_sof``, ``skid_data``
     - 513
     - ``u_skid_gate``
     - Skid entry

The front enable is ``front_open & (skid_valid | in_load)`` with
``front_open = !front_valid | ll_rx_ready``. The skid enable is
``!skid_valid & in_load & !front_open``.

Decisions beyond the specification
----------------------------------

- Flits are read by half-flits in both flit modes.
- A ``phy_rx_sof`` inside an admitted flit is written as data. A beat at a flit
  boundary without ``phy_rx_sof`` is dropped and sets the loss flag.
- Every ``rxclk`` reset sets the loss flag, including the one at power-on. An
  ``lclk`` reset alone clears it, and beats dropped under it do not set it.
- All effects of a latency-optimized flit (nak, counters, commands, ALMP,
  acceptance) are taken at its second-half verdict. The ACK or NAK of a flit is
  reported only when every CRC of the flit passes.
- A sequenced flit with the reserved command 3 is dropped with no nak, no
  counter and no command. A NOP flit with command SEQ gives no command.
- ``count_drop`` and rule 1 act only on flits checked while the link is up.
- On link-down, beats in the egress slices are still delivered, and every beat
  behind them is discarded.
- While ``lclk_rx_reset_n`` is asserted, beats without a verdict are dropped
  and beats with one are delivered. A latency-optimized flit cut off after its
  first half was released sets ``first_half_sent``.
- A nak that comes in the same cycle as ``tx_nak_sent`` keeps
  ``rx_nak_request`` set.

Requirements on other units
---------------------------

- ``flit_crc`` must load its running CRC only in a cycle with ``crc_valid``,
  because the receive check can leave gaps between the beats of a half-flit.
- The crossings into ``lclk`` are the synchronizer inputs from
  ``write_half_gray`` and ``write_flit_gray`` and the path from ``loss_flags`` through the slot
  multiplexer into ``sram_loss``. The crossing into ``rxclk`` is the
  synchronizer input from ``read_flit_gray``. Each needs the one-period
  ``set_max_delay`` bound of the other clock-domain crossings.
- ``link_up`` must be registered and ``lo_mode`` must change only while
  ``link_up`` is low.
