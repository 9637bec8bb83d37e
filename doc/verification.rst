Verification
============

``cxl_arbmux`` is verified at the top level by one self-checking testbench,
``tb/cxl_arbmux_tb.sv``, and by the Python reference model
``model/cxl_flit.py``. Both were written from :doc:`spec`, :doc:`interface` and
:doc:`units` alone. The bench drives every port of the design at its full size
and default parameters, and judges only what the ports show.

Reference model
---------------

The model uses the Python 3.11 standard library only. It contains:

- the CRC in its serial form and a byte-table form checked against it,
- flit building and parsing in both flit modes (header fields, byte positions,
  CRC and FEC fields, ALMP payload),
- the CRC of a header difference, as used to correct a replayed CRC,
- the weighted round robin and the slot owner rules,
- the transmit header rules, ACK and NAK handling, the replay timer, the
  receive rules with the early release of a latency-optimized first half, and
  the vLSM rules.

``python3 model/cxl_flit.py --self-test`` checks the table CRC against the
serial CRC, the build and parse round trip, the header-difference correction,
the round robin (weights 3:1 give 300 of 400 grants to io, a weight of 0 is
never granted), the header rules and the receive rules. Each of the five
link-protocol rules found by the Murphi models (:doc:`models`) has its own case:
an implicit number dropped before the first explicit SEQ after link-up, ACK 3
sent again after a duplicate, a request for the current state answered without
a move, no own request behind a held request, and crossed requests settled on
the larger state. It then runs two model ends against each other for 1,500
slots without errors, 3,000 slots with 2% of the flits corrupted or lost, and
1,500 slots in which one end comes up one slot late and loses the first flit of
the other, in each flit mode. Both vLSMs at both ends must end in Active and
every payload flit must be delivered once and in order. It exits with 1 on any
failure, and it fails when any one of the five rules is put back as first
written.

``python3 model/cxl_flit.py --write-cases tests/cases`` writes the vectors the
bench reads with ``$readmemh`` at the start of every run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tests/cases/crc_beats.hex``
     - 64 beats (all zeros, all ones, single bits and random) with the CRC of each from all ones
   * - ``tests/cases/flits.hex``
     - 32 flits, 16 in each mode, including ALMP and NOP flits. Each has a control line (header,
       mode, ALMP bytes), the four beats a link layer supplies with random data in the header, CRC
       and FEC fields, and the four beats on the wire

The bench rebuilds every vector with its own CRC and flit functions and fails
on any difference, so the bench and the model cannot drift apart.

Testbench
---------

The bench is one module and three included files. ``tb/cxl_flit_pkg.svh`` holds
the CRC and flit functions, ``tb/cxl_link_partner.svh`` holds the link partner,
a class that follows the transmit, receive and vLSM rules of the far end, and
``tb/cxl_arbmux_tests.svh`` holds the runs.

Release 1.1 verifies its functional ECO with release 1.0's bench and the ECO's
bench patch (``eco/bench.patch``), which changes the bench module and the runs
file. The ECO's design patch (``eco/design.patch``) adds the two new runs to the
run list of ``design.json``. Release 1.0's bench files and run list are
unchanged. The patch adds the runs ``nak_decision`` and ``status_hold``, the
check of the partner's sequence errors in every run, and one injection, the loss
of the design's next NOP that carries a NAK.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``lclk``
     - ``+period_ns`` (1.0 ns)
     - First rising edge at half a period
   * - ``rxclk``
     - ``lclk`` period, or 600 ppm shorter or longer in run ``ppm``
     - Starts 0.37 of a period after ``lclk``, so its edges never meet those of ``lclk``
   * - ``pclk``
     - 10 ``lclk`` periods
     -
   * - ``scan_clk``
     - 5 ``lclk`` periods
     - Toggles while the bench shifts and during the APB accesses in test mode, and is held low otherwise.
       The first rising edge comes half a period after the bench starts it

The three resets fall together 0.1 ``lclk`` period after time 0, so that their
asynchronous assertion acts from any starting state, and stay low for 40
``lclk`` periods. Outputs are judged from the third ``lclk`` edge, and
``pt_out`` from the eighth, when the clock controllers have settled. In the
reset runs each reset is asserted alone, at a time that falls between clock
edges.

Link partner and PHY
~~~~~~~~~~~~~~~~~~~~

The partner starts 8 cycles after the first beat on ``phy_tx_valid`` that
follows ``phy_link_up``. It sends a flit every 4 ``rxclk`` cycles, payload or
NOP, builds headers and CRCs by the transmit rules, answers NAKs with replays,
keeps its own replay timer and never has more than 128 flits unacknowledged.
It receives every flit the design transmits by the receive rules, which gives
the design its ACKs, NAKs and ALMPs. Its receive check starts each link-up
discarding, and a duplicate makes an ACK due. On request it corrupts one bit of
a flit in a chosen field, drops a payload flit from the wire (so that the next
flit shows a sequence gap), drops the NOP that carries its NAK, pauses, holds
back its ALMPs, ignores the design's ACKs, replays as its timer would, comes up
ahead of the design, or injects an ALMP that bypasses its own vLSMs.

Its vLSMs request their targets at link-up, before anything has arrived, so
that the requests of the two ends cross. They answer every legal request and
every request for their current state, and then take the requested state as
their own target. They queue no request while they hold a received request or
owe a status, and of two crossed requests for different states they answer the
larger and ignore the smaller.

In every run except ``workload`` the partner leaves one flit slot empty every
1,016 ``rxclk`` cycles, as the PHY does for its skip ordered sets. In
``workload`` the two clocks have the same period, so no gap is needed and the
flits follow back to back. ``phy_tx_hold``, where a run uses it, is high for 1
to 4 consecutive cycles at a random offset, once in about 1,050 cycles, so some
pulses fall between decision cycles and must be ignored.

Link layers and APB
~~~~~~~~~~~~~~~~~~~

Each transmit driver offers random flits, with random data in the header, CRC
and FEC fields, and keeps ``valid`` high from beat 0 to beat 3. Some runs set
``sof`` on a random middle beat. After a link-down the driver finishes the
beats of its interrupted flit without ``sof``, which the design must discard.
Each receive sink drives ``ready`` at a set percentage per cycle. The APB
master runs two-cycle transfers. It allows up to two wait states only for an
access that starts within 3 ``pclk`` cycles of ``presetn`` rising, because the
register file is still in reset for the setup phase of such an access.

Inputs are driven on the falling edge of their clock and outputs are sampled on
the rising edge, so a sampled value is the one of the cycle that ends there.

Checks
------

.. list-table::
   :header-rows: 1

   * - Where
     - Checked in every cycle or on every flit
   * - ``phy_tx_valid``
     - Low during ``lrst_n`` and from 8 cycles after ``phy_link_up`` falls. While the link is up,
       high in every cycle except whole 4-cycle slots. A slot is empty exactly when
       ``phy_tx_hold`` was high in its decision cycle, 4 cycles before it
   * - Transmitted flit
     - Both CRCs, FEC bytes zero, reserved header bits zero, no command 3. NOP flits carry ACK or
       NAK and zero payload. ALMP flits are well formed with zero bytes beyond byte 4
   * - Sequence and replay
     - A new flit carries the next number. A replayed flit carries SEQ with an outstanding number
       and the payload first sent with it. Replays run in order to ``next_seq`` - 1, restart only
       where a NAK allows it, and no new flit is sent during one unless a NAK of ``next_seq``
       ended it. After every NAK that reaches the design a replay from the naked number follows within 1,200
       cycles. No replay happens in a run that causes none
   * - Header commands
     - The first new sequenced flit after link-up, and the first after the replay of a NAK, carry
       SEQ. A new flit carries ACK only with a number other than the last ACK sent (1023 after
       link-up), or within 200 cycles of a replayed partner flit, which can be a duplicate that
       makes an ACK due. ACK numbers lie between the partner's last acknowledged flit and its last sent flit.
       NAK numbers lie between its acknowledge pointer and its next number. No NAK is sent unless
       the run damages or drops received flits or resets ``rxclk``. At most 128 flits are
       unacknowledged
   * - Arbitration
     - A granted flit had its beat 0 accepted by the decision cycle and its beat 1 after it.
       Payload bytes equal the link layer's. The grant matches the weighted round robin on the
       eligibility seen at the ports, once weights and vLSM states have been stable for 200
       cycles. No channel is granted while stopped. No NOP is sent while a channel is eligible,
       outside replays and receive errors
   * - Transmit latency
     - From the acceptance of the last beat of a half-flit (beat 1 in latency-optimized mode,
       beat 3) to its appearance on ``phy_tx_data``: exactly 4 cycles, as a flit decided in cycle
       *D* is on the wire in cycles *D* + 4 to *D* + 7
   * - Transmit delivery
     - The partner accepts every payload flit once, in order, bit-exact in the payload bytes
   * - ``ll_*_rx_*``
     - Every beat transferred belongs to the next flit the partner sent on that channel, in order,
       ``sof`` on beat 0 only, all bits as sent except a header that is either the one first sent
       or SEQ with the flit's number, and CRC fields valid for the beats delivered. No beat during
       ``lrst_n``, and after a link-down without reset only beats in flight for up to 12 cycles.
       At the end of each run every flit sent has arrived
   * - ``pt_out``
     - Equal to ``pt_in`` two ``lclk`` cycles earlier in every cycle of every run, ``lrst_n``
       included, except in test mode and for 4 cycles after it
   * - Partner sequence errors (release 1.1)
     - The partner's count of sequence gaps equals the number of gaps that damaged design flits
       explain, so it is zero in a run that damages none. See below
   * - APB
     - ``apb_pready`` high in every access phase and low during ``presetn``. Read data and
       ``apb_pslverr`` of every register as specified, and the counters against the errors
       the run caused
   * - Resets
     - ``ll_*_tx_ready``, ``ll_*_rx_valid``, ``phy_tx_valid`` and ``apb_pready`` low 10 ps after
       their reset falls. In ``reset_l`` and ``reset_p`` each of them is seen high just before its
       reset falls between two clock edges, and low 0.05 ``lclk`` period after it
   * - Test mode
     - In a capture the pass-through stages take ``pt_in`` of the fifth ``lclk`` edge after
       ``scan_en`` falls and hold it, which shows pulses on the fifth and sixth edges and none after.
       With ``test_mode`` high, ``scan_en`` low and ``pclk`` running, every APB access has
       ``apb_pready`` high on the second rising ``scan_clk`` edge after ``apb_psel`` rises, and
       ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` change only within 0.5 ``lclk`` period
       after a rising ``scan_clk`` edge

The receive latency is measured from the elastic-buffer read of a first half's
last beat, which the ports do not show. The bench takes that read as the
earliest one the specified crossing allows. The half's last beat is written
on the ``rxclk`` edge after the one that captures it, the half-flit pointer is
published on that edge, and the two synchronizer flip-flops take it on the
next two ``lclk`` edges. The half's first beat can then be read in the
following cycle and its last beat in the cycle after. With *w* the last
``lclk`` edge before the write, the read of the last beat ends at edge *w* + 4,
and a beat taken by the link layer at edge *E* has a latency of *E* - *w* - 4
cycles. Any delay in the crossing beyond this minimum is counted as latency, so
the check fails above 6. It also fails below 5, because the half would then have
been read before the specified crossing could publish it.

The partner counts a sequence gap when a design flit with a good CRC carries SEQ
with a number 1 to 511 ahead of the number it expects. A design flit that the
run damages on its way to the partner makes the partner discard and nak, and the
design's flits already decided before the NAK reaches it can then arrive as gaps.
In release 1.1 the bench explains a gap only while the partner discards after
such a damaged flit, and only when the gap flit was decided before the partner's
first intact NAK since the damage could reach the design's transmit decision.
That decision is 13 cycles after the cycle in which the partner starts the flit
that carries the NAK. A flit damaged after the NAK has reached the design, such
as the first replayed flit, needs the partner's next NAK. Any other gap fails at
once. At the end of the run the partner's count, summed over the link-ups at
which the partner clears it, must equal the number of explained gaps.

Runs
----

Each run is selected with ``+test=NAME``. Every run starts with the vector
check, a reset of all three domains and a link-up with both vLSMs reaching
Active, and ends with all traffic drained and delivered.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks beyond those above
   * - ``workload``
     - Standard mode, both directions streaming on both channels, ``rxclk`` at the ``lclk``
       period, no hold, all ``ready`` high, 6,400 cycles of traffic
     - Exactly 1,000 flits each way in a 4,000-cycle window, all counters zero
   * - ``lo_latency``
     - Latency-optimized mode. Single flits after idle on each side, both channels offering a
       first beat in one cycle, streaming. Then, with only NOPs from the partner around each error:
       a second-half CRC error on each channel, first-half, header and NOP CRC errors. Then three
       partner NAKs and 2,500 cycles of random errors both ways
     - Latency bounds and figures, no first half delivered twice, ``CRC_ERRORS`` 5, ``REPLAYS``
       at least 3
   * - ``errors``
     - Standard mode. Payload flits with the reserved command, then one error at a time: CRC errors
       in the first and second part of the payload, the header, the CRC field and a NOP, and a
       dropped flit. Partner NAKs, one during the replay it caused. A partner pause until 128
       flits are outstanding. One flit whose NAK is lost. 3,000 cycles of random errors both ways
       with holds and ``sof`` on middle beats, then a link-down in the middle of a replay. Then
       the two receive cases of :doc:`models`: the partner sends io flits *n* to *n* + 3, ignores
       the design's ACK *n* + 3 and replays them while the design's io link layer streams, and at a
       link-up the partner comes up first, sends io flit 0 while the design is down and, after the
       design's first flit, io flit 1 with ACK in its header
     - Reserved-command flits dropped with no NAK and no count. ``CRC_ERRORS`` 5, ``SEQ_ERRORS`` 1,
       ``DROPS`` 0. The replay restarts. ``REPLAYS`` between the replays seen and the NAKs sent.
       Outstanding flits peak at exactly 128. The timer replay starts 1,016 to 1,100 cycles after
       the lost flit. No replay carried across the link-down. The first ACK of the design after
       the duplicates is ACK *n* + 3, within 64 cycles of the last one. After the skewed link-up
       the partner's io flits are delivered once and in order, flit 1 never in place of flit 0
   * - ``ppm``
     - ``rxclk`` 600 ppm fast, then 600 ppm slow, with skip gaps and hold requests, streaming
     - In each 4,096-cycle window, flits sent plus held slots fill every slot but one, and the design
       delivers at least 0.99 of the slots. No NAK, no error or drop counted
   * - ``backpressure``
     - Streaming with ``sof`` on middle beats and ``ready`` at 70% and 60%, then io ``ready`` low
       for 700 cycles, cache/mem low for 500 cycles, and 30% on both
     - The elastic buffer overflows (``DROPS`` at least 1) and every flit still arrives once, in
       order. Timer replays are allowed, because a stalled receive path also holds back the
       partner's ACKs
   * - ``vlsm``
     - Link-up with Reset as the register target. The io target walked through every legal
       transition in 18 steps, with a partner request for an illegal transition in each state. The
       partner asks cache/mem into L1. An unsolicited status, a request for an illegal transition
       and three malformed ALMPs (state 6, channel 2, kind 3). A partner request that arrives with
       a NAK. A link-down while a request waits for its status. A link-up with a partner that asks
       for nothing. Active to L2 and L2 to Reset on each channel asked by the partner, and on
       cache/mem by the register target. The three vLSM cases of :doc:`models`, described below
     - The first flit after link-up carries SEQ with an ACK due. Every ALMP sent matches the vLSM
       rules, no request while a status is owed, ``STATUS`` after each step, no grant to a channel
       that is not Active, ``ALMP_ERRORS`` 23, ``replay_active`` read high during a replay, both
       vLSMs Active after the last link-up by the design's own requests. ``ALMP_ERRORS`` 0 after
       the L2 steps and after each of the three cases
   * - ``apb``
     - Every register before link-up, unmapped and read-only addresses, a write and four reads in
       test mode on ``scan_clk`` (5 ns) with ``scan_en`` low and ``pclk`` running, weights 3:1,
       a weight of 0, a counter increment and clear, a ``CTRL`` write in mid-traffic followed by a
       link-down
     - Reset values, ``apb_pslverr``, read-back on ``scan_clk`` and again on ``pclk`` after the
       return to functional mode, a 3:1 flit ratio, no cache/mem flit with weight 0,
       counters cleared by any write, ``flit_mode_active`` changing only across the link-down and
       latency-optimized flits after it
   * - ``reset_l``
     - Shift, capture and shift in test mode with ``scan_clk``, then ``lrst_n`` alone between two
       ``lclk`` edges, then weights 3:1 and streaming.
       ``phy_link_up`` alone taken low twice in the middle of flits, then ``lrst_n`` alone in
       mid-traffic with ``phy_link_up`` taken low. Then ``lrst_n`` twice more, each time with both
       link layers idle and one receive channel holding a flit with ``ready`` low
     - Capture pulses, the handshake outputs low 0.01 period after ``lrst_n`` falls with scan data in their
       registers, outputs forced low, both ``ll_*_tx_ready``, the held ``ll_*_rx_valid`` and
       ``phy_tx_valid`` seen high and then forced low, beats offered from the first cycle after the reset,
       interrupted flits discarded, the 3:1 weights back without a new write, no NAK and every
       counter zero after each link-up
   * - ``reset_rx``
     - ``rxrst_n`` alone in mid-traffic, released in the cycle in which the partner starts a flit
     - Lost flits replayed and delivered once, ``DROPS`` exactly 1, no CRC error
   * - ``reset_p``
     - ``presetn`` alone in mid-traffic, during the access phase of a ``WEIGHT`` write, then a read
       starting in the first ``pclk`` cycle after the release. Then a read of ``WEIGHT`` (written to
       0x22) whose access phase is held through a 5-cycle ``presetn`` pulse
     - ``apb_pready`` high and then forced low, the write lost, the read answered with ``WEIGHT`` at 0x11, and
       the round robin at 1:1 from then on. The held read ends within 4 wait states after the release
       with the reset value 0x11
   * - ``nak_decision`` (release 1.1)
     - Standard mode with ``rxclk`` at the ``lclk`` period and no skip gaps. Four link-ups, each
       one cycle later against the partner's flit slots, so that the partner's slots start at each
       of the four phases of the design's slots. At each phase three cases, described below
     - One replay and no partner sequence error for each damaged design flit, a restart for the
       NAK during a replay, a second NAK within 12 cycles of the lost one. All four phases reached
   * - ``status_hold`` (release 1.1)
     - Standard mode. Io target Reset at link-up and cache/mem streaming, then the case below
     - ``io_state`` unchanged in ``STATUS`` while ``replay_active`` is high, io Active after the
       replay, ``ALMP_ERRORS`` 0

Link-protocol cases
~~~~~~~~~~~~~~~~~~~

Each counterexample of :doc:`models` is driven as a directed case, with the
outcome that :doc:`spec` gives for it. Where the case depends on an order of
events, the run also checks that the order was reached and fails otherwise.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Drives
     - Expected
   * - Implicit number after a skewed link-up
     - ``errors``
     - The partner's vLSMs start in Active and hold their ALMPs. Its io flit 0 (SEQ 0) reaches the
       design 40 cycles before ``phy_link_up`` rises. Io flit 1 follows the design's flit 0 and
       must carry ACK. Two more io flits follow
     - Flit 1 is not delivered as number 0. All four flits are delivered once and in order after
       the partner's replay
   * - Lost ACK and silent duplicates
     - ``errors``
     - Io flits *n* to *n* + 3 from the partner, which ignores ACKs until it has replayed them once.
       The design's io link layer streams throughout
     - The first ACK after the duplicates is ACK *n* + 3 within 64 cycles, no duplicate is
       delivered
   * - Request held over a replay
     - ``vlsm``
     - Io target Reset at link-up and cache/mem streaming. The design's request for io Active is
       corrupted and the partner holds its NAK for 150 cycles. The NAK travels with the partner's
       request io Active, and the partner's status io Active follows the replayed request
     - Status io Active from the design after the replay, both io vLSMs in Active,
       ``ALMP_ERRORS`` 0. The replay must still run 30 cycles after the partner's status.
       Because the design judges the held request when it arrives, the case is repeated with a
       request for io Active injected while both ends are in Active and the partner has Active
       pending. It must be answered with status io Active
   * - Own request queued behind a status
     - ``vlsm``
     - A replay of about 75 flits. The NAK travels with the partner's request io L2, and the
       design's io target is written to L1 once the replay has started
     - Status io L2 and no io request from the design, both io vLSMs in L2, ``ALMP_ERRORS`` 0.
       The replay must still run 100 cycles after the write
   * - Crossed requests for different states
     - ``vlsm``
     - Io target Disabled written before link-up. The partner requests io Active at link-up and
       answers the design's request with status io Disabled
     - No status io Active from the design, both io vLSMs in Disabled, ``ALMP_ERRORS`` 0

The duplicate, skewed link-up and crossed-request cases fail on the RTL as it
was before it followed these rules. The other two passed there already. They
fail on a copy of the RTL that counts a request for the current state as an
ALMP error and starts an own request while a status waits.

Release 1.1 cases
~~~~~~~~~~~~~~~~~

The ECO of release 1.1 corrects three faults of release 1.0's RTL, and each has
a directed case. Two of them show only when a received NAK meets a particular
cycle of the transmit side, which the ports do not show. Their run repeats the
cases at all four phases of the partner's flit slots against the design's, and
checks that each phase was reached.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Drives
     - Expected
   * - NAK in a decision cycle
     - ``nak_decision``
     - Both sides stream on both channels, so that every new design flit after a damaged one
       carries an ACK. One io flit of the design is damaged on its way to the partner, at each
       of the four phases
     - Exactly one replay and ``REPLAYS`` 1 at each phase, 4 replays and no partner sequence
       error in all. A new flit granted in the cycle in which the NAK arrives would carry SEQ and
       show as a gap, and the partner's second NAK would restart the replay
   * - NAK during a running replay
     - ``nak_decision``
     - The partner pauses for 120 cycles after a damaged design flit, so that about 30 flits are
       outstanding. Its NAK starts a replay whose first flit is damaged too
     - The partner's NAK of that flit restarts the replay, and no flit decided after the NAK
       reached the design arrives as a gap
   * - Nak request in the cycle of a sent NAK
     - ``nak_decision``
     - The design sends only NOPs. Two partner io flits in consecutive slots are damaged, and the
       design's NOP that carries the first NAK is lost on the way to the partner
     - A second NAK from the design within 12 cycles of the lost one, ``CRC_ERRORS`` 2, both
       flits delivered after the partner's replay
   * - Status during a replay
     - ``status_hold``
     - The partner pauses and the io target is written to Active. The design's request reaches
       the partner, the next cache/mem flit is damaged, and 100 more flits follow. The partner's
       NAK then starts a replay of about 100 flits, and its status io Active is sent once the
       replay is on the wire. ``STATUS`` is read until ``replay_active`` falls
     - ``io_state`` Reset in every read with ``replay_active`` high, at least one such read ending
       150 cycles or more after the status was sent (a snapshot taken after it arrived), io
       Active within 10 reads after the replay, both io vLSMs Active, ``ALMP_ERRORS`` 0

Every case fails on release 1.0's RTL. At one phase a new io flit is granted in
the NAK's decision cycle and reaches the partner as a gap, which gives 5 replays
and 1 partner sequence error for the four damaged flits, and ``REPLAYS`` 2. At
the same phase the restart of a running replay sends the next replayed flit in
that slot, another gap. At another phase the second nak request is lost, and
the flits come back only with the partner's timer replay. In ``status_hold``
``STATUS`` shows io Active with ``replay_active`` high. Each case passes on a copy
of release 1.0's RTL that carries only its own fix and fails on the copies that
carry only one of the other two.

No run of release 1.0's bench fails on release 1.0's RTL through the
sequence-error check. The runs that damage design flits (``lo_latency``,
``errors`` and ``vlsm``) do so in sessions whose flit slots meet the partner's
at the phases at which a NAK misses the decision cycle, and the partner counts
the same gaps on both RTLs, all explained.

Edge cases
~~~~~~~~~~

The locked bench stays as it is, so the corners next to the repairs of
releases 1.1 and 2.1 have a bench of their own, ``tests/edge/cxl_edge_tb.sv``, which includes
the flit package and the link partner of the patched bench and observes only
ports. The sign-off runs it as an extra bench of ``cxl_arbmux_narrow`` in its
coverage check, and ``make edge-bench`` runs it in CI.

Neither corner shows at the ports, so each run first measures the delay from
a partner flit to the event. Trials at all four slot phases each give a window
of four cycles, in which a replay or an io grant lands at the first decision
after the event, and the windows must overlap in exactly one delay. The corner
trial then places the partner flit so that the event falls on the target
cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Drives
     - Expected
   * - Replay timer expiry in a decision cycle
     - ``timer_decision``
     - Of two io flits of the design the second (13) is lost on the wire, and a partner NOP
       acknowledges the first. An io flit's first beat is taken 2 cycles before the expiry,
       which falls in a decision cycle (1037 cycles after the partner flit)
     - NOP up to and including the expiry's decision, then replay 13, new 14 and NOPs. No
       partner sequence error, every flit accepted in order, ``REPLAYS`` 5 and the other counters
       0, io and cm Active with ``replay_active`` 0 before the expiry and at the end
   * - Status matched as a replay ends
     - ``status_replay_end``
     - io is in L1 with a flit held at its ingress. The design's request for Active reaches the
       partner, then 10 cache/mem flits are lost, and the timer replay resends the request and
       the 10 flits. The partner's status is matched in the decision cycle of the last replayed
       flit (14 cycles after the partner flit), and again one cycle earlier and later
     - The held io flit goes at the next decision. Two more trials, with the match 3 and 4
       cycles after the last replay grant, move the io grant from 4 to 8 cycles after that
       decision. ``STATUS`` shows L1 before the status and Active after, ``ALMP_ERRORS`` 0,
       ``REPLAYS`` 5, no partner sequence error
   * - Request after a status held over a replay
     - ``status_request_held``
     - cm Active, ``VLSM_TARGET`` cm L2, the design's request for L2 sent. The partner stops
       acknowledging until the timer replay of 20 cm flits, and during it sends status cm L2 and
       then request cm Reset, while ``VLSM_TARGET`` is written to cm Reset
     - Status cm Reset sent after the replay and no own request for Reset, ``ALMP_ERRORS`` 0,
       the partner in Reset with nothing pending, ``STATUS`` cm Reset
   * - NAK in the cycle a flit takes its number
     - ``nak_on_number``
     - A timer replay of 8 flits, a partner io flit during it so that the next new flit carries
       an ACK header, and the first replayed flit damaged so that the partner naks the new flit.
       The NAK is placed 1 cycle before, in, and 1 to 3 cycles after the numbering cycle
     - From the numbering cycle on, the first slot after the new flit that is not a NOP is its
       replay, 8 cycles later. One cycle before it, the new flit carries SEQ. No partner
       sequence error in any trial
   * - Short link-down
     - ``short_link_down``
     - The partner streams io flits, each tagged with its link-up, past the wrap of its
       numbering, the io receive port is stalled for the last 14 (ending with SEQ 0), and
       ``phy_link_up`` drops for 20, 5 and 40 cycles
     - After each link-up every flit delivered carries that link-up's tag, in order and once,
       and both vLSMs reach Active
   * - Link-down in the middle of a received flit
     - ``link_down_mid_flit``
     - The partner streams io flits up to the wrap of its numbering and begins the next one,
       which carries SEQ 0 explicitly. ``phy_link_up`` drops for 2 cycles from 1 cycle before
       to 3 cycles after the cycle of its beat 0, and for 1 cycle from that cycle to 3 cycles
       after it. The PHY delivers beats 1 to 3 in the next cycles
     - That flit never reaches ``ll_io_rx`` or ``ll_cm_rx``. The first flit delivered after the
       link-down is the partner's first io flit of the next link-up, and every flit of that
       link-up is delivered in order and once. Both vLSMs reach Active
   * - Link-down with a flit on its way to a link layer
     - ``link_down_egress``
     - A single partner io flit, with ``ll_io_rx`` ready. ``phy_link_up`` drops for 2 and then
       1 cycles, from 8 cycles before to 3 cycles after the cycle in which beat 0 reaches
       ``ll_io_rx`` without a link-down (13 cycles after the partner's beat 0), so always after
       the flit's last beat at the PHY
     - Each beat delivered is the next beat of its flit. After a flit left unfinished the next
       beat has ``sof``, and no beat of the previous link-up is delivered once the design's
       first flit of the next link-up is on ``phy_tx_data``. Every flit of the next link-up
       arrives
   * - Link-down under transmit traffic
     - ``link_down_transmit``
     - Both link layers offer flits back to back. ``phy_link_up`` drops for 1 and then 2 cycles,
       from each of the four cycles of a slot
     - ``phy_tx_valid`` is high only in whole 4-cycle slots, apart from the slot that the
       link-down cuts. The first flit after the link-down has a good CRC and SEQ 0, or is a NOP
       with ACK 1023. Every flit offered after the link-up is sent and accepted in order

The bench checks every flit at ``ll_io_rx`` and ``ll_cm_rx`` against the
partner's payload, in order and never twice, and in the three link-down cases
every beat. Flits that the link layers offered before a link-down can be lost
with it, so in ``link_down_transmit`` a sent flit may follow a later one of
those offered, never an earlier one. All eight runs pass on the RTL of
release 2.1. ``make edge-bench-fail`` shows each case
failing on a wrong design. On release 1.0's RTL ``timer_decision`` fails, with
new flit 14 in the expiry's decision slot and one partner sequence error. On a
copy of release 1.1's RTL whose vLSM takes only a status matched outside a
replay (``tests/edge/status_held_lost.patch``), ``status_replay_end`` fails
with a NOP where the held flit was due. ``make edge-bench-v20-fail`` runs the
bench on release 2.0's RTL (without ``eco/rtl21.patch``), where the three new
cases fail: ``ALMP_ERRORS`` reads 1 after the held status, the slot after the
NAK carries a new flit instead of the replay, and a flit of the previous
link-up is delivered after the link-up.

``make edge-bench-v21-fail`` runs the bench on release 2.1's RTL without
``eco/rtl21_link_down.patch``, where the three link-down cases fail at their
first trial:

.. list-table::
   :header-rows: 1

   * - Run
     - Trial
     - Failure
   * - ``link_down_mid_flit``
     - 2 cycles from the cycle of beat 0 (4965)
     - The flit is delivered on ``ll_io_rx`` in cycle 4977 as the first flit of the next
       link-up, and the partner's vLSMs do not reach Active
   * - ``link_down_egress``
     - 2 cycles from 3 cycles before the delivery of beat 0
     - Beat 3 follows beat 0 on ``ll_io_rx`` in place of beat 1 (cycle 2168)
   * - ``link_down_transmit``
     - 1 cycle at slot phase 0
     - ``phy_tx_valid`` is high alone in cycle 874, outside a slot

Release 1.0's RTL passes ``status_replay_end``. At this corner it moves the
vLSM one cycle early, at the end of the last grant cycle, which no port shows,
because the next decision comes 3 cycles later and ``STATUS`` is a snapshot.
The case therefore checks that the held status is neither lost nor applied
after the next decision, not the exact cycle in which it is applied. A lost
flit is removed on the wire with no trace at the partner.

Mutation check
~~~~~~~~~~~~~~

The following checks answer mutants that survived the sign-off mutation check,
together with the other outputs that a reset forces low. Each was seen to fail on
a copy of the RTL with the mutant put in by hand.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Check
   * - ``vlsm``: Active to L2 never legal in the check of a received request
     - The partner asks for L2 from Active on each channel (``vlsm``)
   * - ``u_pclk_mux``: select stuck at ``pclk``
     - APB accesses on ``scan_clk`` with ``pclk`` running (``apb``)
   * - ``u_pclk_mux``: input of the select inverter stuck at 0, so the APB domain takes ``pclk``
       OR ``scan_clk`` in test mode
     - The same accesses, timed against ``scan_clk`` edges (``apb``)
   * - ``tx_ingress``: ``ll_*_tx_ready`` not forced low by the reset
     - ``ll_*_tx_ready`` seen high and then low within 0.05 period of ``lrst_n`` (``reset_l``)
   * - ``rx_egress``, ``phy_tx_stage``: ``ll_*_rx_valid`` or ``phy_tx_valid`` not forced low
     - The same check on each receive channel in turn (``reset_l``)

With ``pclk`` stopped in test mode the OR of the two clocks is ``scan_clk``
alone, which hid the second ``u_pclk_mux`` mutant. With ``pclk`` running, each
leaked ``pclk`` edge comes 1.25 ns before a ``scan_clk`` edge, and the ``apb``
run reports 8 errors (APB outputs changing 3.75 ns after a rising ``scan_clk``
edge, and ``apb_pready`` already low at the access edge).

A clock gate whose test enable is inverted in the status copy of the APB
registers (``u_apb_regs.u_status_gate``) survives the sign-off's mutation
check. In functional mode the gate is then always open, so ``status_copy``
(``pclk``) loads the 89-bit ``snapshot`` (``lclk``) on every ``pclk`` edge. That
crossing has no synchronizer, and it is safe only because ``snapshot`` is held
from before each load to after it (the qualified crossing entry of
``u_apb_regs.snapshot``). With the gate open, a counter stepping from 0x00FF to
0x0100 can be read as 0x01FF or 0x0000, a value that it never held. A
zero-delay simulation cannot show such a read, and the sign-off's bench sees
only ports, so no bench run fails. ``make sim-snapshot-hold`` checks the hold
inside the design instead (control document, section Verification) and fails
on this mutant, so the own checks kill it while the sign-off still counts it
as surviving. A copy of the check with the test enable of ``u_snapshot_gate``
inverted instead, run by hand, fails as well.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measured as
     - Bound
     - Result
   * - ``tx_gbps``
     - ``workload``
     - New payload flits on ``phy_tx_data`` in a 4,000-cycle window, times 256 bytes, over the
       window at the ``lclk`` period
     - 64.0 at least
     - 64.00
   * - ``rx_gbps``
     - ``workload``
     - Flits completed on both ``ll_*_rx`` ports in the same window
     - 64.0 at least
     - 64.00
   * - ``tx_latency_max``
     - ``lo_latency``
     - Largest transmit latency of the idle-start, two-channel and streaming flits
     - 6
     - 4
   * - ``rx_latency_max``
     - ``lo_latency``
     - Largest receive latency of first halves, as defined above
     - 6
     - 5

Results
-------

The runs below were made with Verilator 5.046 on the RTL of ``design.json``
with the SRAM models under ``models/`` and the kit-cell models under
``tests/models/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Time
     - Result
   * - ``workload``
     - 7,920
     - 0.2 s
     - pass
   * - ``lo_latency``
     - 7,670
     - 0.2 s
     - pass
   * - ``errors``
     - 11,780
     - 0.3 s
     - pass
   * - ``ppm``
     - 10,110
     - 0.3 s
     - pass
   * - ``backpressure``
     - 6,110
     - 0.1 s
     - pass
   * - ``vlsm``
     - 15,820
     - 0.2 s
     - pass
   * - ``apb``
     - 9,745
     - 0.2 s
     - pass
   * - ``reset_l``
     - 9,330
     - 0.2 s
     - pass
   * - ``reset_rx``
     - 3,740
     - 0.1 s
     - pass
   * - ``reset_p``
     - 3,650
     - 0.1 s
     - pass

All ten runs together take about 2 s. Every run also passes when the bench's
variables and the design's registers start at all ones or at random values
(``+verilator+rand+reset+1``, and ``+verilator+rand+reset+2`` with 20 seeds).

Release 1.1's bench was run through the sign-off bench check on release 1.1's
RTL and on release 1.0's RTL. The partner sequence errors are those counted on
release 1.1's RTL, all explained.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Time
     - Partner sequence errors
     - Release 1.1 RTL
     - Release 1.0 RTL
   * - ``workload``
     - 7,920
     - 0.2 s
     - 0
     - pass
     - pass
   * - ``lo_latency``
     - 7,560
     - 0.2 s
     - 37
     - pass
     - pass
   * - ``errors``
     - 11,750
     - 0.1 s
     - 40
     - pass
     - pass
   * - ``ppm``
     - 10,110
     - 0.2 s
     - 0
     - pass
     - pass
   * - ``backpressure``
     - 6,100
     - 0.1 s
     - 0
     - pass
     - pass
   * - ``vlsm``
     - 15,810
     - 0.3 s
     - 130
     - pass
     - pass
   * - ``apb``
     - 9,780
     - 0.1 s
     - 0
     - pass
     - pass
   * - ``reset_l``
     - 9,330
     - 0.2 s
     - 0
     - pass
     - pass
   * - ``reset_rx``
     - 3,740
     - 0.1 s
     - 0
     - pass
     - pass
   * - ``reset_p``
     - 3,650
     - 0.1 s
     - 0
     - pass
     - pass
   * - ``nak_decision``
     - 10,750
     - 0.2 s
     - 124
     - pass
     - fail, 6 errors
   * - ``status_hold``
     - 3,060
     - 0.05 s
     - 104
     - pass
     - fail, 1 error

All twelve runs together take about 2 s. On release 1.1's RTL every run also
passes from all ones and from random values with 20 seeds, as above. The
sign-off mutation and coverage checks on release 1.1's RTL with these runs
catch 29 of 30 mutants over all modules and 20 of 20 in control logic, and
reach 99.25% of the lines and 98.44% of the branches, as in release 1.0. The
survivor is the inverted test enable of a snapshot clock gate (see Mutation
check). The gate-level runs have not been made with release 1.1's bench.

Running
-------

The project's sign-off builds and runs the bench from the repository root:

.. code-block:: sh

   signoff run signoff/cxl_arbmux.toml --only design,bench

For a run of its own, the bench is built with the files of ``design.json``, the
SRAM models, the kit-cell models and ``-Itb``, and run from the repository root:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Itb $(RTL) models/*.v \
       tests/models/asap7_cells.v tests/models/asap7_cells_ctrl.v tb/cxl_arbmux_tb.sv \
       --top-module cxl_arbmux_tb -Mdir build/tb/obj
   build/tb/obj/Vcxl_arbmux_tb +test=workload +period_ns=1

A run passes when its last line is ``BENCH PASS``. The bench stops after 10
failures, and a watchdog ends a run that hangs.

Release 1.1's bench runs on the patched copy that ``make eco-src`` writes, on
release 1.1's RTL and, with the second command, on release 1.0's RTL:

.. code-block:: sh

   make eco-src
   signoff run signoff/cxl_arbmux_eco.toml --only design,bench
   signoff run signoff/cxl_arbmux_eco.toml --only design,bench -D design_json=build/eco/design_v10.json

The edge cases of release 2.0 run in the coverage check of the derivative's
configuration, whose logs are in ``coverage/line1`` of its output folder:

.. code-block:: sh

   make eco-src
   signoff run signoff/cxl_arbmux_narrow.toml --only design,coverage --out build/signoff/edge

Not covered
-----------

- Counter saturation at 0xFFFF, which needs 65,535 errors of one kind.
- An APB write to a counter in the same ``lclk`` cycle as an increment, which
  the ports cannot place.
- The capture pulses of ``rxclk``, which no port shows, and ``scan_out``, whose
  chains exist only in the netlist. The clock controllers have their own
  simulation.
- ``phy_tx_data`` while ``phy_tx_valid`` is low, ``ll_*_rx_data`` and
  ``ll_*_rx_sof`` while ``valid`` is low, and ``apb_pready``, ``apb_prdata``
  and ``apb_pslverr`` outside an access phase, which the specification leaves
  open.
- The exact cycle of a NOP slot at the start of a replay, and the exact choice
  between SEQ and ACK for a new flit, which depend on internal timing. The
  bench checks the numbers these headers carry and the SEQ rules it can place.
- After a link-down without reset, beats that arrive at ``ll_*_rx`` within 12
  cycles are accepted if they continue the expected flits, without checking
  that they were already in the egress slices. The link-down cases likewise
  accept beats of the previous link-up in order until the design's first flit
  of the next link-up is on ``phy_tx_data``, because the ports do not show
  which beats were in the egress slices or when the design saw the link go
  down.
- A partner flit whose beat 0 reaches the PHY port after ``phy_link_up`` has
  risen again, while the design still sees the link down. ``link_down_mid_flit``
  begins its flit no later than the last cycle with ``phy_link_up`` low.
- The link-down cases in latency-optimized mode, on ``ll_cm_rx`` (no partner
  cache/mem flits are sent) and with ``phy_tx_hold`` high.
- A flit cut off on the PHY by a link-down. The partner of every run finishes
  the flit it is sending.
- Gray coding of the elastic buffer's pointers, which the sign-off's crossing
  check does not judge. No assertion checks that one bit changes per step.
- The payload index that the edge bench writes into each partner flit. Its
  ``partner_send`` calls ``tagged_flit`` in a conditional expression, which
  Verilator evaluates for NOP slots too, so the indices skip values. The
  link-down cases count the payload flits actually sent instead.
- A replay-timer expiry in a decision cycle with an ALMP pending or with
  ``phy_tx_hold`` high. ``timer_decision`` covers the expiry with a new flit
  due in that slot.
- A status matched as a replay ends when the replay was started by a NAK, or
  ends by a NAK of ``next_seq`` or by a dropped request, and both edge cases
  in latency-optimized mode.
- In the sequence-error check, a partner NAK that the design loses (in its
  elastic buffer or by an ``rxclk`` reset) or receives late behind a stalled
  receive port. The check would then report a gap as unexplained. The runs that
  damage design flits keep every ``ready`` high and reset no ``rxclk`` domain.

Decisions of the bench
----------------------

The specification leaves the following open, and the bench takes these
positions:

- The partner starts sending 8 cycles after the design's first flit, so that
  the design's receive check is up before the first partner flit arrives.
- On a link-down without reset the partner finishes the flit it is sending, so
  the design never sees a partial flit at the elastic buffer.
  ``link_down_mid_flit`` also lets the partner begin a flit while
  ``phy_link_up`` is low.
- A flit whose last beat reaches the PHY port after ``phy_link_up`` falls is
  never delivered, because the design sees the link go down before it could
  have checked that flit.
- A write to a counter is answered with ``apb_pslverr`` low, because it is not
  ignored.
- After a ``presetn`` alone the counters are not checked against their old
  values, because the specification does not say whether ``presetn`` clears
  them.
- The APB accesses in test mode keep ``scan_en`` low throughout and run
  ``scan_clk`` with it low, while ``pclk`` keeps running. ``test_mode``
  changes only while ``scan_clk`` and ``pclk`` are low, and ``scan_clk`` stays
  low for at least 12 ns after ``test_mode`` rises and before it falls. The
  rising ``scan_clk`` edges come 1.25 ns after those of ``pclk``, so that no
  edge of one clock meets an edge of the other. Because ``scan_en`` never
  changes, the clock controllers keep ``lclk`` and ``rxclk`` stopped for the
  whole episode.
- The 13 cycles from the start of a partner flit to the transmit decision that
  its NAK reaches are the design's receive path with ``rxclk`` at the ``lclk``
  period and no stalled port, as observed. A shorter path would hide a gap
  from the check, and a longer one would fail it.
- Dropping a design flit from the wire is used only for a NOP, because a lost
  sequenced flit is followed by one with an implicit number, which the partner
  would take in its place.
- A request that names the current state of a vLSM is answered, and a request
  from the partner that is smaller than the design's pending target is ignored,
  both judged when the partner sends the request. A request from the design
  within 40 cycles of a partner request on the same channel is taken as a
  crossing and not as a request behind an owed status.
