Control and clocking units
==========================

The control units hold the link state, the ALMP exchange and the register file.
Two ``vlsm`` instances (``u_vlsm_io``, ``u_vlsm_cm``) keep the virtual link state
of each channel, ``almp_ctrl`` carries their messages to and from the flit
layer, and ``apb_regs`` holds the registers on ``pclk`` together with their
``lclk`` copies, the error counters and the link control. The clocking units are
the two clock controllers (``occ``) and the pass-through stages. Every ``lclk``
register uses the synchronous reset ``lclk_reset_n`` and every ``pclk`` register
uses ``pclk_reset_n``, except where this section says otherwise.

Virtual link state machine
--------------------------

Each ``vlsm`` keeps its state (0 Reset, 1 Active, 2 L1, 3 L2, 4 Disabled), a
pending target with a flag for a request that has not been sent yet, and one
answer (a status ALMP with the state it names). All of it returns to Reset and
empty while ``link_up`` is low. The output ``active`` is high in Active and goes
to the arbiter as ``io_active`` or ``cm_active``.

.. list-table:: vLSM registers
   :header-rows: 1

   * - Register
     - Width
     - Function
   * - ``current_state``
     - 3
     - State, read as ``io_state`` or ``cm_state``
   * - ``pending_valid``, ``pending_state``
     - 1, 3
     - A request was made for this target and the partner's status is awaited
   * - ``request_waiting``
     - 1
     - The request for the pending target has not been sent yet
   * - ``status_waiting``, ``answer_state``
     - 1, 3
     - A status ALMP is waiting to be sent
   * - ``answer_moves``
     - 1
     - The state moves to ``answer_state`` when the status has been sent
   * - ``status_held``
     - 1
     - A status for the pending target arrived during a replay and waits to be applied
   * - ``almp_error``
     - 1
     - Pulse for the ALMP error counter

A received ALMP is handled in the cycle it arrives, in the order the flits were
accepted, so it is judged against the state that the earlier messages left. A
status held over a replay (below) counts as applied. While ``status_held`` is
set, a request is judged against ``pending_state`` as the state, with no target
pending.

.. list-table:: Received ALMPs
   :header-rows: 1

   * - Message
     - Condition
     - Action
   * - Request for state S
     - S is a legal transition from the state and a larger target is pending
     - Ignored without an error. The pending target stays
   * - Request for state S
     - No status waiting and S is a legal transition from the state
     - Queue a status for S. With S pending, keep waiting for the partner's status.
       With a smaller target pending, cancel it and withdraw its request if it has
       not been sent. Otherwise move to S when the status has been sent
   * - Request for state S
     - No status waiting and S is the state
     - Queue a status for S without a move. A pending target is kept
   * - Request for state S
     - Otherwise
     - ALMP error, ignored
   * - Status for state S
     - S is the pending target
     - Move to S, clear the pending target and withdraw its request if it has not been sent.
       During a replay this waits in ``status_held``
   * - Status for state S
     - Otherwise
     - ALMP error, ignored

The rows are taken in order, and the first that matches applies. Targets are
compared by their State field (0 Reset to 4 Disabled), so when requests for two
states cross, both ends keep the larger one. A request for an illegal
transition is an error even when it is smaller than the pending target.

The vLSM makes its own request when the register target differs from the state,
the transition is legal, nothing is pending, no status is waiting, no replay is
requested or in progress (``replay_active`` low) and no ALMP arrives for it in
that cycle. A request that arrives during a replay is checked and answered at
once, but its status waits in the vLSM and is sent only after the replay has
ended. A held request is therefore a waiting status, and no own request is made
until that status has been sent. A request that arrives while a status is still
waiting is counted as an error. The partner waits for that status before it asks
again, so this happens only when requests cross on the link. Register targets 5
to 7 are never requested, because no transition leads to them.

A status for the pending target that arrives while ``replay_active`` or
``replay_request`` is high sets ``status_held`` and changes nothing else, and no
ALMP error is counted for it. ``replay_request`` is included because it is high
in the cycle of the NAK or timer expiry and leads ``replay_active`` by one
cycle. In the first cycle with both low, ``current_state`` takes
``pending_state``, the pending target and its request are cleared and
``status_held`` falls. Until then ``current_state``, ``active`` and STATUS keep
the old state. A request that arrives in that window, the cycle of the move
included, is judged against the held target. A request for a legal transition
from it is answered, and the vLSM moves when that status has been sent after
the replay. A request for the held target is answered without a move, and any
other request counts as an ALMP error. A move on a sent status needs an ALMP grant,
and the arbiter grants no ALMP while a replay is requested or in progress. The
state of a vLSM therefore changes only outside replays, apart from link-down.

Release 1.0 has no ``status_held`` and moves on a matching status at once,
during a replay too. The state, ``io_active`` or ``cm_active`` and STATUS can
then change in the middle of a replay.

ALMP queue
----------

``almp_ctrl`` has a one-message transmit slot (``slot_valid``, ``slot_cm``,
``slot_status``, ``slot_state``). The slot is loaded from the vLSMs only while
no replay is requested or in progress (``replay_active`` low), in this order: io
request, io status, cm request, cm status. A message loaded in the cycle of a
NAK or timer expiry stays in the slot until the replay has ended, because the
arbiter grants no ALMP before then. A request goes ahead of the status of its
own channel, so the partner sees the request while its own target for the same
state is still pending. Both messages of one channel are waiting together only
when the status answers a request for the pending target or for the current
state.

``almp_valid`` is ``slot_valid`` ANDed with the waiting flag of the vLSM that
filled the slot, so a withdrawn request disappears in the cycle after the vLSM
drops it. ``almp_taken`` must come in a cycle in which ``almp_valid`` is high. It
clears the slot and gives the vLSM its sent pulse (``io_request_sent``,
``io_status_sent``, ``cm_request_sent`` or ``cm_status_sent``). ``almp_message``
stays unchanged in the ``almp_taken`` cycle and in the cycle after it, so the
builder can read it when beat 0 of the ALMP flit enters its register. A request
granted in the same cycle as its cancellation is still sent.

The receive side registers each ``rx_almp_valid`` once. A message with a kind
other than 1 or 2, a channel byte other than 0 or 1 or a state byte above 4 is
malformed, reaches no vLSM and is counted as an ALMP error. The registered
malformed pulse and both vLSM error pulses are ORed into ``almp_error``. They
come one and two cycles after the ALMP, and ALMP flits arrive at least four
cycles apart, so no two of them meet.

Registers and handshakes
------------------------

APB slave
~~~~~~~~~

``apb_pready`` comes from a register that is set in the cycle before each
access phase and is ANDed with ``pclk_reset_n``. ``apb_prdata`` and
``apb_pslverr`` are registered at the same time. An access phase that was
already under way when ``presetn`` was released is answered one cycle later
instead of hanging. Writes take effect at the end of the access phase.

.. list-table:: Address decode
   :header-rows: 1

   * - Access
     - ``apb_pslverr``
     - Result
   * - Read of 0x000 to 0x020
     - 0
     - Register value, unused bits 0
   * - Write of 0x000, 0x004 or 0x008
     - 0
     - Register written, unused bits ignored
   * - Write of 0x010 to 0x020
     - 0
     - Counter cleared
   * - Write of 0x00C
     - 1
     - Ignored
   * - Any other address, including one with ``apb_paddr[1:0]`` not zero
     - 1
     - Read returns 0, write ignored

Configuration and status handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``pclk`` side toggles ``request_toggle`` as soon as the previous toggle has
come back through ``ack_toggle``, and in the same cycle copies the register
fields into ``config_hold`` (15 bits) and the pending counter clears into
``clear_hold`` (5 bits). The ``lclk`` side sees the toggle through a
``sync_cell``, loads its copies from ``config_hold``, applies the clears, takes
the snapshot of STATUS and the five counters (89 bits) and returns the toggle
through another ``sync_cell``. When the ``pclk`` side sees it, it loads
``status_copy`` from the snapshot and toggles again. Both buses change only
with their own toggle and are read at least two cycles of the other clock
later, so they cross without a synchronizer. Both 89-bit registers are
clock-gated through ``clock_gate``.

One round takes 3 ``pclk`` cycles. A write therefore reaches ``lclk`` within 4
``pclk`` cycles (32 ns worst case over 60 writes at random phases in the unit
test), and STATUS and the counters are never more than 3 ``pclk`` cycles old.

.. list-table:: lclk side
   :header-rows: 1

   * - Register
     - Reset
     - Function
   * - ``io_weight``, ``cm_weight``
     - 1, 1
     - Arbiter weights
   * - ``io_target``, ``cm_target``
     - 1, 1
     - vLSM register targets
   * - ``flit_mode_copy``
     - 0
     - ``CTRL.flit_mode``
   * - ``config_valid``
     - 0
     - Set by the first transfer after the lclk reset
   * - ``link_up``
     - 0
     - Synchronized ``phy_link_up`` AND ``config_valid``, registered
   * - ``lo_mode``
     - 0
     - Takes ``flit_mode_copy`` in every cycle in which ``link_up`` is low
   * - ``crc_errors``, ``seq_errors``, ``drops``, ``almp_errors``, ``replays``
     - 0
     - 16-bit saturating counters
   * - ``snapshot``
     - 0
     - STATUS fields and counters for the ``pclk`` side

A counter clear is applied in the ``lclk`` cycle in which the transfer that
carries it arrives. An increment in that cycle counts after the clear, so the
counter reads 1.

Resets
~~~~~~

After an ``lclk`` reset the copies hold their reset values and ``link_up``
stays low until the next transfer arrives. The ``pclk`` side is normally
waiting for an acknowledge at that moment, so the transfer is taken in the
first cycles after the reset is released. While ``lclk`` is in reset no
acknowledge comes back and STATUS keeps its last snapshot.

A ``presetn`` reset returns the registers and ``status_copy`` to their reset
values and sets all five counter clears, so the first transfer after it also
clears the counters. ``config_hold`` and ``clear_hold`` have no reset, because
``lclk`` may be reading them when ``presetn`` is asserted.

Clock controller
----------------

Each ``occ`` contains two ``clock_gate`` cells, one on ``func_clk`` and one on
``scan_clk``, with ``test_enable`` tied low, and an ``OR2x2_ASAP7_75t_L`` that
combines the gated clocks into ``clk_out``. Both enables come straight from
registers on ``func_clk``, because OpenSTA passes no rising edge through an ICG
whose enable is a constant 1. ``test_mode`` and ``scan_en`` enter through one
two-bit ``sync_cell``. The controller has no reset and is not scanned. Its
registers reach known values within four ``func_clk`` cycles of a steady
``test_mode`` and ``scan_en``.

.. list-table:: Controller registers (all on func_clk)
   :header-rows: 1

   * - Register
     - Next value
   * - ``scan_enable``
     - Synchronized ``test_mode`` AND synchronized ``scan_en`` AND NOT ``func_enable``
   * - ``pulse_window[0]``
     - Synchronized ``test_mode`` AND ``scan_enable`` AND NOT synchronized ``scan_en``
   * - ``pulse_window[1]``
     - ``pulse_window[0]``
   * - ``func_enable``
     - (NOT synchronized ``test_mode`` AND NOT ``scan_enable``) OR ``pulse_window[0]`` OR ``pulse_window[1]``

Each gate opens only in the cycle after the other has closed, so the two gated
clocks never overlap at a change of mode. A capture starts only from an open
scan gate, so each fall of ``scan_en`` gives exactly one pair of pulses. The
table below counts ``func_clk`` rising edges from the first one after
``scan_en`` falls.

.. list-table:: Capture waveform
   :header-rows: 1

   * - Edge
     - Register change
     - ``clk_out``
   * - 1
     - First synchronizer stage takes the low ``scan_en``
     - low
   * - 2
     - Synchronized ``scan_en`` falls
     - low
   * - 3
     - ``pulse_window[0]`` rises, ``scan_enable`` falls
     - low
   * - 4
     - ``func_enable`` rises
     - low
   * - 5
     - ``pulse_window`` empty, ``func_enable`` stays high
     - first pulse
   * - 6
     - ``func_enable`` falls
     - second pulse
   * - 7 and later
     -
     - low

A metastable first stage can move the pair one edge later. In the other
direction the scan gate opens at the third edge after ``scan_en`` rises, and at
the fourth when coming from func mode, because the functional gate closes
first. The test controller must therefore keep these times:

- ``scan_en`` changes only while ``scan_clk`` is low, and no ``scan_clk`` edge
  comes for 10 ns after ``scan_en`` falls. After that ``scan_clk`` may run
  during the capture, and it then clocks only the pclk domain.
- The first ``scan_clk`` rising edge comes at least 10 ns after ``scan_en``
  rises.
- ``scan_en`` stays low for at least 10 ns in each capture.

For timing, the enable of ``u_scan_gate`` is launched on ``func_clk`` and
checked on ``scan_clk``. It changes only while ``scan_clk`` is held low, so this
path needs an exception with that reason. The ``sync_cell`` inputs
``test_mode`` and ``scan_en`` are asynchronous to ``func_clk``.

Pass-through
------------

``pass_through`` is two 528-bit register stages on ``lclk_root`` with no reset,
so an ``lclk`` reset of this port leaves the neighbour's flits moving. The
stages load in every cycle and therefore have no clock gate.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - ``scripts/sim_occ.sh``
     - Both controllers, with ``rxclk`` 600 ppm slow and then 600 ppm fast at a different phase, through a func stretch,
       shift, five captures with shift between them and back to func. Every high and low pulse is measured. A
       capture must give exactly two functional pulses 1.0 ns apart within 1 ps, every scan pulse of a shift must
       pass, nothing else may pass, and no pulse may be shorter than half the period of its clock. The shortest
       pulses at the twelve switchovers of each controller are reported, and the edges of the second capture are
       listed. ``--bad`` runs the same checks on ``tests/occ/occ_three_pulses.v``, whose gate stays open for three
       cycles, and ``--short-pulse`` on ``tests/occ/occ_short_pulse.v``, whose output mux follows its select 100 ps
       after the ``func_clk`` rise. Both must fail.
   * - ``scripts/sim_four_state.sh``
     - The top from the unknown state in func mode. All resets together, then each alone with the link up, and
       each domain's own reset alone. No ready, valid or sof output, ``phy_tx_valid``, ``apb_pready``,
       ``apb_pslverr`` or ``scan_out`` may be unknown once the reset has acted. ``--drop`` leaves one reset out of
       the first run and must fail for ``lrst_n`` and ``presetn``.
   * - ``scripts/sim_snapshot_hold.sh``
     - The patched bench and RTL of ``build/eco/src`` in Verilator, with ``tests/snapshot/snapshot_hold.sv`` bound
       to the bench, in the ``apb``, ``workload``, ``reset_l`` and ``reset_p`` runs. Each load of ``status_copy``
       is a rising edge of ``pclk_status`` with ``pclk_reset_n`` high, and it must find ``snapshot`` unchanged
       from two ``pclk`` cycles before it to two ``lclk`` cycles after it. A load whose hold meets test mode,
       ``scan_en`` or the ``lclk`` reset is skipped, and a run that checks no load fails. ``--mutant`` inverts the test enable
       of ``u_status_gate`` in a copy of ``apb_regs.v``, so the gate stays open, and must fail.
   * - ``scripts/sim_occ.sh --netlist FILE``
     - The same sequence and checks on a whole netlist in Icarus, with zero delay and the kit's cell models. The
       clocks are watched at both controller outputs and at one ungated register clock pin behind each tree.
       ``--bad`` replaces each functional clock gate with a plain AND2 in a copy of the netlist and must fail.
   * - ``scripts/sim_occ.sh --netlist FILE --sdf SS|FF``
     - The same with the routed delays of one corner, as described below. Each watched point learns its rise and
       fall delay from each clock source in the first func stretch and the first shift, every later rising edge
       must follow a source edge by that delay within 1 ps, and widths are measured from the source edges that
       caused them. Every learned delay must exceed 1 ps, and so must each controller's own delay, from the clock
       pin of the gate that passed the edge to the controller output, since the buffer on each clock port ahead
       of the controller has a delay of its own. Any message of the SDF reader fails the run. ``--break-sdf``
       leaves the cells of ``u_occ_lclk`` out of the SDF and gives one entry a name that does not exist, and must
       fail on both counts.
   * - ``scripts/sim_scan_shift.sh``
     - The sixteen chains of a netlist, traced from each ``scan_in`` through ``SI`` and ``QN``, in shift mode
       (``test_mode`` and ``scan_en`` high, resets held, ``scan_clk`` at 5 ns). A pseudo-random sequence longer
       than twice the longest chain is shifted into every chain, and each ``scan_out`` must give it back after
       exactly the traced length, with the traced polarity and no unknown bit after the flush. ``--break``
       moves one ``SI`` pin of chain 5 in a copy of the netlist so that a flop is skipped, and must fail.

The half period of ``scan_clk`` is 2.5 ns, and a low pulse between a scan pulse
and a functional pulse is held to the smaller of the two half periods. The
switchovers are the change from func to shift, the change back at the end and
two in each capture, twelve in all.

The netlist simulations run on the final netlist under ``make signoff``, and
the scan shift simulation also runs in CI on the netlist of the globally placed
design, where the chains are already stitched. Their cell models are a
run-time copy of the kit's Verilog models, renamed to the L and SL suffixes,
without timing sections, with a 10 ps clock-to-output delay on each flop and
behavioural scan flops, which is enough for a zero-delay shift and keeps a
shift run near two minutes.

Clock controllers with routed delays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The zero-delay cell models have no specify blocks, so no SDF can be annotated
on them. The delay run therefore uses its own copy of the kit models with the
specify blocks kept, made by ``tests/occ/occ_sdf.py``. The SDF is written by
``write_sdf`` in an OpenROAD session (``tests/occ/occ_sdf.tcl``) that reads the
final database, the Liberty files of the one corner, the SPEF and the port
driving cell of the constraints. Icarus takes the larger value of each pair at
SS and the smaller at FF. ``make sim-occ-netlist-sdf`` runs both corners on the
final netlist in about nine minutes, and ``make sim-occ-netlist-sdf-fail`` runs
``--break-sdf``.

The SDF reader of Icarus Verilog 13 cannot take this SDF as written. The table
lists what it cannot annotate and what the run does about it.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit of the reader
     - Handling
   * - Instance names
     - Splits every name at a dot and has no escapes
     - The escaped names of a copy of the netlist are made plain, and the SDF follows
   * - ``TIMESCALE``
     - Ignored. IOPATH values are read in the units of the cell module and INTERCONNECT values in those of the
       bench
     - Values are converted to ns, and the models and the netlist copy are set to 1 ns units
   * - ``COND`` paths
     - Not applied
     - Removed. The unconditional IOPATH that STA writes for the same pins is applied
   * - ``TIMINGCHECK``
     - Not supported
     - Removed. No setup, hold or width check is made, and metastability is not modelled
   * - ``ifnone`` on an edge-sensitive path
     - Not elaborated
     - Removed from the models. It occurs only on the set and reset arcs of ``DFFASRHQNx1``
   * - SRAM macros
     - Their models have no specify block
     - Not annotated
   * - Size
     - Every entry searches the whole scope. A run with the full SDF (116,562 CELL entries) was stopped after
       30 minutes, still annotating
     - Only the cells that the four watched pins depend on are annotated, with the wires into them

The annotated cells are the two controllers, the ``scan_en`` and ``test_mode``
input buffers and the clock tree cells up to the two watched registers, 78
cells in all. Of these, one ``TIELOx1`` has no timing arc and no entry, and any
other cell without an entry stops the run. All other cells run with the
kit models at zero delay, and none of them is behind a watched pin.

Two effects of the simulator remain. A pulse shorter than the delay of the
next cell is swallowed by its path delay, so glitches of a few picoseconds are
caught only by the zero-delay runs. The watched register clock pin shows its
net ahead of the last wire delay into the pin (1.4 ps at SS for the ``lclk``
register, where STA gives 338.7 ps and the run 337.3 ps).

With these delays a fall of ``scan_en`` reaches the synchronizers 526 ps after
the port at SS, by STA. In both corners the ``lclk`` pair therefore came on the sixth and
seventh ``lclk`` edges after ``scan_en`` fell at the port, one later than the
capture waveform counts, and the ``rxclk`` pair on the fifth and sixth.
