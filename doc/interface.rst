Interface
=========

Ports
-----

Input and output budgets are counted from the mean clock arrival at the
registers. Every register on a port path is the first or last register of its
path, and no port drives logic in both clock domains.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Budget
     - Function
   * - ``ll_io_tx_valid``, ``ll_io_tx_sof``, ``ll_io_tx_data``
     - 1, 1, 512
     - in
     - north
     - lclk
     - 400 ps
     - CXL.io transmit beat, start of flit on beat 0
   * - ``ll_io_tx_ready``
     - 1
     - out
     - north
     - lclk
     - 400 ps
     - CXL.io transmit beat accepted
   * - ``ll_cm_tx_valid``, ``ll_cm_tx_sof``, ``ll_cm_tx_data``
     - 1, 1, 512
     - in
     - north
     - lclk
     - 400 ps
     - CXL.cache/mem transmit beat
   * - ``ll_cm_tx_ready``
     - 1
     - out
     - north
     - lclk
     - 400 ps
     - CXL.cache/mem transmit beat accepted
   * - ``ll_io_rx_valid``, ``ll_io_rx_sof``, ``ll_io_rx_data``
     - 1, 1, 512
     - out
     - north
     - lclk
     - 400 ps
     - CXL.io receive beat
   * - ``ll_io_rx_ready``
     - 1
     - in
     - north
     - lclk
     - 400 ps
     - CXL.io receive beat taken
   * - ``ll_cm_rx_valid``, ``ll_cm_rx_sof``, ``ll_cm_rx_data``
     - 1, 1, 512
     - out
     - north
     - lclk
     - 400 ps
     - CXL.cache/mem receive beat
   * - ``ll_cm_rx_ready``
     - 1
     - in
     - north
     - lclk
     - 400 ps
     - CXL.cache/mem receive beat taken
   * - ``pt_in``
     - 528
     - in
     - north
     - lclk
     - 450 ps
     - Neighbouring port's transmit flit bus
   * - ``phy_tx_valid``, ``phy_tx_data``
     - 1, 512
     - out
     - south
     - lclk
     - 550 ps
     - Transmit beat to the PHY
   * - ``phy_tx_hold``
     - 1
     - in
     - south
     - lclk
     - 550 ps
     - The PHY asks for one empty flit slot
   * - ``phy_rx_valid``, ``phy_rx_sof``, ``phy_rx_data``
     - 1, 1, 512
     - in
     - south
     - rxclk
     - 500 ps
     - Receive beat from the PHY, start of flit on beat 0
   * - ``phy_link_up``
     - 1
     - in
     - south
     - none
     - asynchronous
     - The PHY link is trained, synchronized into lclk
   * - ``pt_out``
     - 528
     - out
     - south
     - lclk
     - 450 ps
     - ``pt_in`` delayed by exactly two lclk cycles
   * - ``lclk``, ``rxclk``, ``pclk``, ``scan_clk``
     - 1 each
     - in
     - south
     -
     -
     - Clocks
   * - ``lrst_n``, ``rxrst_n``
     - 1 each
     - in
     - south
     - none
     - asynchronous
     - Active-low resets of lclk and rxclk
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - 12, 1, 1, 1, 32
     - in
     - west
     - pclk
     - 4 ns
     - APB3 request
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 32, 1, 1
     - out
     - west
     - pclk
     - 4 ns
     - APB3 response
   * - ``presetn``
     - 1
     - in
     - west
     - none
     - asynchronous
     - Active-low reset of pclk
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - west
     - scan_clk
     - static in each mode
     - Test mode and scan enable
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - west
     - scan_clk
     -
     - Scan chain ends

Link-layer transmit
~~~~~~~~~~~~~~~~~~~

A beat is transferred on a rising ``lclk`` edge with ``valid`` and ``ready``
both high. A flit is four beats, and ``sof`` is high on beat 0 only. Once a
link layer has transferred beat 0, it must offer beats 1 to 3 in the next three
cycles in which ``ready`` is high. ``ready`` may fall after beat 0 and rises
again when the flit is granted.

After a reset, and whenever the link goes down, the ingress discards beats
until one with ``sof`` high. Such beats are accepted (``ready`` high) only while
the link is up. While the link is down ``ready`` is low. A beat with ``sof`` high
in the middle of a flit is taken as data of that flit.

Link-layer receive
~~~~~~~~~~~~~~~~~~

A beat is transferred with ``valid`` and ``ready`` both high. ``sof`` is high on
beat 0. A flit's beats are delivered in order, but the link layer can see gaps
between them, for example while a second half waits for its CRC. If the link
goes down in the middle of a flit, that flit is never completed, and the next
beat delivered is beat 0 of a new flit (``sof`` high). The link layer must then
discard the incomplete flit.

The elastic buffer is read at the line rate, so what a stall of a receive link
layer leaves in it drains only during the PHY's idle beats (4 in 1024 cycles),
and a second stall overflows it sooner.

PHY
~~~

``phy_tx_valid`` is high for every beat of every flit, NOP flits included, and
low during an empty slot and while the link is down. Flits are sent back to
back in 4-cycle slots. ``phy_tx_hold`` is sampled in the cycle in which beat 0
of a slot is, or would be, on ``phy_tx_data``, and empties the slot that
follows. The PHY raises it at most once in 256 slots.

``phy_rx_valid`` marks each beat written to the elastic buffer, and
``phy_rx_sof`` marks beat 0 of a flit. The PHY removes skip ordered sets so that
``phy_rx_valid`` is low for at least 4 cycles in every 1024.

Registers
---------

Registers are 32 bits wide at word addresses. A read of an unmapped address
returns 0 with ``apb_pslverr`` high. A write to an unmapped or read-only
address is ignored and answered with ``apb_pslverr`` high. ``apb_pready`` is high
in every access phase, so every transfer takes two ``pclk`` cycles. The
exception is an access phase that starts while the ``presetn`` synchronizer
releases, which waits two or three cycles with ``apb_pready`` low and is
answered with the reset values.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - 0 ``flit_mode``
     - RW
     - 0
     - 0 standard, 1 latency-optimized. Takes effect only while the link is down
   * - 0x004
     - ``WEIGHT``
     - 3:0 ``io_weight``, 7:4 ``cm_weight``
     - RW
     - 1, 1
     - Arbiter weights. A weight of 0 stops the channel
   * - 0x008
     - ``VLSM_TARGET``
     - 2:0 ``io_target``, 6:4 ``cm_target``
     - RW
     - 1, 1
     - Target states (0 Reset, 1 Active, 2 L1, 3 L2, 4 Disabled). Both ends of a link must be given the same target for a channel, because with different targets each end keeps asking for its own
   * - 0x00C
     - ``STATUS``
     - 2:0 ``io_state``, 6:4 ``cm_state``, 8 ``link_up``, 9 ``replay_active``, 10 ``flit_mode_active``
     - RO
     - 0
     - Snapshot of the lclk state
   * - 0x010
     - ``CRC_ERRORS``
     - 15:0
     - RO, write clears
     - 0
     - Flits that failed a CRC
   * - 0x014
     - ``SEQ_ERRORS``
     - 15:0
     - RO, write clears
     - 0
     - Sequence gaps
   * - 0x018
     - ``DROPS``
     - 15:0
     - RO, write clears
     - 0
     - Flits checked with the loss flag while the link is up (elastic-buffer drops and rxclk resets, the one at power-on included)
   * - 0x01C
     - ``ALMP_ERRORS``
     - 15:0
     - RO, write clears
     - 0
     - ALMPs that the vLSM state did not expect
   * - 0x020
     - ``REPLAYS``
     - 15:0
     - RO, write clears
     - 0
     - Replays started

Counters saturate at 0xFFFF. A write of any value to a counter clears it and
is answered with ``apb_pslverr`` low. ``presetn`` also clears the counters,
through the first transfer after it.
``STATUS`` and the counters are read from a snapshot that is refreshed at least
every 8 ``pclk`` cycles, so a read can return a value up to that old.
``io_state`` and ``cm_state`` never change while a replay is requested or in
progress, apart from link-down. A status ALMP received during a replay shows
in ``STATUS`` only after ``replay_active`` has fallen.

Register fields reach ``lclk`` through a handshake that repeats without end, so
the ``lclk`` copy follows a write within 8 ``pclk`` cycles and is restored after
an ``lclk`` reset without a new write.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both channels eligible at one decision
     - The weighted round robin decides (see the specification's arbitration rules)
   * - A pending ALMP against payload at one decision
     - The ALMP wins
   * - A replay against a pending ALMP or payload
     - The replay wins. No new flit is granted until it ends
   * - A NAK received during a replay
     - The replay restarts from the naked number at the next flit boundary
   * - A NAK that starts a replay, or a replay-timer expiry, in a decision cycle
     - The slot carries a NOP, and the replay starts at the next flit boundary
   * - A status ALMP for the pending target received during a replay
     - The vLSM moves when the replay has ended. A request received after the status is judged against the held target with nothing pending
   * - An ALMP that waited for a replay
     - It takes part in decisions from the second cycle in which no replay is requested or in progress
   * - ``phy_tx_hold`` in a decision cycle with a replay, ALMP or payload waiting
     - The slot is empty, everything waits for the next decision
   * - A nak request and a due ACK in one header
     - NAK wins, except that ``send_explicit`` wins over both
   * - A nak raised just after a NAK header was chosen
     - It is kept and carried by the next header
   * - An APB write to a counter in the same lclk cycle as an increment
     - The counter is cleared and the increment is counted after it, so it reads 1
   * - An APB write to ``CTRL`` while the link is up
     - The register changes at once; ``flit_mode_active`` changes at the next link-down
   * - ``lrst_n`` asserted during a transfer on a link-layer port
     - ``ready`` and ``valid`` fall with the reset, so no transfer completes; the flit in progress is lost
   * - ``presetn`` asserted during an APB transfer
     - ``apb_pready`` falls with the reset, so the transfer does not complete
   * - ``rxrst_n`` asserted during a PHY receive beat
     - The beat and every beat up to the next admitted ``phy_rx_sof`` are dropped
   * - A first beat offered in the decision cycle
     - It is eligible in that decision and, if granted, ``ready`` stays high

Release 1.0 differs in three of these cases. A NAK or timer expiry in a
decision cycle lets one more new flit, or in a running replay the next replayed
flit, take that slot. A status received during a replay moves the vLSM at once.
A nak raised in the cycle after a NAK header was chosen is lost.
