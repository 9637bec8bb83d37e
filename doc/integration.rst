Integration notes
=================

``cxl_arbmux`` is delivered as a flat hard macro that holds one x8 CXL port.
A processor places twelve of them and a memory-expansion controller two. Each
instance takes its own clocks, resets, APB port and test controls, and draws
on the chip's supply grid through its own M7 straps. Every figure on this page
comes from the views that ``make signoff`` built and checked in run
``signoff_2`` from the final database of ``eco_3`` (the database that
``signoff_2`` signed off), with the latency report as of commit 2ca9493,
unless another run is named.

Outline and pins
----------------

The die is 294.84 x 149.58 um (44,102 um2), as derived for the frozen RTL in
Floorplan and clocking, section Outline. The macro is
delivered in R0. Nothing of it is drawn above M7, and the LEF abstract
obstructs M1 to M7 over the whole die, so M8 and M9 are free for the chip's
grid and routing.

.. list-table:: Signal pins (run ``signoff_2``, ``make views-check`` against the routed DEF)
   :header-rows: 1

   * - Edge
     - Layers
     - Inputs
     - Outputs
     - Ports
   * - North
     - M5, M7
     - 1,558
     - 1,030
     - ``ll_*`` (both link layers), ``pt_in``
   * - South
     - M5, M7
     - 522
     - 1,041
     - ``phy_*``, ``pt_out``, ``lclk``, ``rxclk``, ``pclk``, ``scan_clk``, ``lrst_n``, ``rxrst_n``
   * - West
     - M4, M6
     - 66
     - 50
     - ``apb_*``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

No pin is placed on the east edge. Each pin is a rectangle 0.2 um deep from
the die edge, 0.024 um wide on M4 and M5 and 0.032 um wide on M6 and M7. Bit
*k* of every 512-bit bus lies at the same x on the north and south edges,
within 0.42 um (less than the bit pitch of 0.499 um), and ``pt_in[k]`` and
``pt_out[k]`` lie within 0.07 um of each other. The link layers and the PHY
should therefore keep the bit order of the edges. The four clock pins lie
within 0.2 um of the middle of the south edge (x = 147.42 um).

Supply
------

``VDD`` and ``VSS`` are the block's M7 straps, 27 of each, 0.544 um wide at a
pitch of 10.8 um. Each ``VSS`` strap lies 0.544 um west of its ``VDD`` strap,
and all of them run north to south from y = 2.151 um to y = 147.429 um. The
chip's grid should drop onto every strap from M8.

The specification's static IR-drop limit is 2% of the supply on each rail.
The drop of the chip's grid and that of the block's own grid add, so the two
share this limit. With ideal supplies at its M7 pins and the workload of
sign-off's power check at 1.0 GHz, the block's own drop on the routed design
is 1.40% on ``VDD`` and 1.63% on ``VSS`` (run ``signoff_2``, sign-off's ir
check on the final database; 1.43% and 1.63% on the routed database before
the ECO, ``checks_1``). That leaves about 0.37% of the supply on ``VSS`` and
0.60% on ``VDD`` to the chip's grid. The previous grid
read 2.42% and 2.23% (``signoff_1``), at the elastic-buffer SRAMs in the
south band, which now have M5 straps of their own.

Clocks
------

``lclk`` and ``rxclk`` run at 1.0 GHz and may be up to 600 ppm apart. ``pclk``
runs at 100 MHz and ``scan_clk`` at 200 MHz. All four are asynchronous to each
other in functional mode. The clock controllers and the clock trees are inside
the block.

.. list-table:: Clock latency from the pin to the register clock pins, rising edge, without derate (``make views``, commit 2ca9493, final database of ``eco_3``)
   :header-rows: 1

   * - Clock
     - Registers
     - SS min, mean, max
     - TT min, mean, max
     - FF min, mean, max
   * - ``lclk``
     - 10,104
     - 247.3, 279.7, 298.8 ps
     - 192.6, 218.4, 234.1 ps
     - 163.6, 185.8, 200.1 ps
   * - ``rxclk``
     - 563
     - 280.5, 287.3, 295.9 ps
     - 209.9, 216.0, 223.7 ps
     - 170.8, 176.9, 184.2 ps
   * - ``pclk``
     - 152
     - 244.4, 251.6, 256.9 ps
     - 188.0, 193.6, 197.1 ps
     - 157.7, 162.4, 164.8 ps

The eight registers of each clock controller sit at the pin, and the SRAMs'
clock pins are on buffers of their own, planned 40 ps ahead of the register
mean at SS (floorplan document, section Clocks). Both are left out of the
table. The Liberty models carry the insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin, over every clock sink: their
minimum of ``lclk`` and ``rxclk`` (20.4 and 20.7 ps at SS) is that of the
controllers' own registers. Their ``lclk`` maximum (323.0 ps at SS) is the
read clock of an elastic-buffer SRAM, 43 ps after the register mean of
279.7 ps and later than every register, so in release 1.0 that pin misses
its plan by 83 ps. With the 5% derate of sign-off the register arrivals of ``lclk`` read
259.9 to 313.9 ps at SS (``make check-clock-tree`` under ``make signoff``,
``signoff_2``).

The port budgets given in Interface, section Ports, count from the mean
arrival at the registers. The chip balances a register that exchanges data
with the block when that register's clock arrives the mean latency after the
clock reaches the block's pin. The chip's tree must therefore tap the block's
``lclk`` pin about 280 ps ahead of its own registers at SS (218 ps at TT,
186 ps at FF), and likewise for ``rxclk`` and ``pclk``. In shift, ``scan_clk``
reaches the registers with a mean arrival of 268 ps at SS with sign-off's
derate (``signoff_2``).

Port timing
-----------

The standalone SDC of each mode carries the block's own port budgets. The
Liberty models carry the timing of functional mode as the chip sees it at
the block's pins, against the clock edge at the clock pin. The tables give
the worst bit of each group of ports. A negative setup means that the data may
arrive that long after the clock edge at the pin, and a hold means that the
data must stay that long after it.

.. list-table:: Worst arcs of the timing models, in ps (run ``signoff_2``)
   :header-rows: 1

   * - Ports
     - Clock
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - ``ll_*_tx_data``
     - lclk
     - -0.9
     - 146.8
     - 118.6
   * - ``ll_*_tx_valid``, ``ll_*_tx_sof``
     - lclk
     - 199.3
     - 158.7
     - 115.9
   * - ``ll_*_rx_ready``
     - lclk
     - 114.7
     - 166.8
     - 117.2
   * - ``pt_in``
     - lclk
     - -5.6
     - 202.0
     - 139.8
   * - ``phy_tx_hold``
     - lclk
     - 43.9
     - 144.5
     - 88.7
   * - ``phy_rx_*``
     - rxclk
     - -54.2
     - 189.5
     - 126.4
   * - ``apb_*`` inputs
     - pclk
     - 332.4
     - 174.9
     - 127.0
   * - ``scan_in``
     - clock of the chain
     - -32.3
     - 206.4
     - 138.0

.. list-table:: Clock to output at 5 fF, late, range over the bits, in ps (run ``signoff_2``)
   :header-rows: 1

   * - Ports
     - Clock
     - SS
     - FF
   * - ``ll_*_rx_data``
     - lclk
     - 389.8 to 459.0
     - 241.9 to 274.4
   * - ``ll_*_tx_ready``, ``ll_*_rx_valid``, ``ll_*_rx_sof``
     - lclk
     - 636.1 to 684.3
     - 398.2 to 405.9
   * - ``phy_tx_data``
     - lclk
     - 400.2 to 541.7
     - 245.8 to 319.3
   * - ``phy_tx_valid``
     - lclk
     - 523.8
     - 315.9
   * - ``pt_out``
     - lclk
     - 382.5 to 508.5
     - 236.5 to 308.0
   * - ``apb_prdata``, ``apb_pslverr``
     - pclk
     - 383.5 to 420.4
     - 231.0 to 249.8
   * - ``apb_pready``
     - pclk
     - 629.2
     - 382.3
   * - ``scan_out``
     - clock of the chain
     - 446.6 to 649.6
     - 275.2 to 409.2

The models are written under these conditions, which the chip must keep in
mind:

- They cover functional mode only. ``test_mode``, ``scan_en`` and ``scan_clk``
  carry no arc, and ``VDD`` and ``VSS`` appear as pins without arcs.
- They carry no on-chip-variation derate, because OpenSTA sets derates aside
  while it writes a model. The chip applies its own derate to the arcs.
- No input has a driving cell, because OpenSTA adds a driving cell's delay at
  the pin and the chip's own driver would then be counted twice. Every input
  is written with the transition of ``BUFx4_ASAP7_75t_L`` into 5.76 fF, which
  is 25 ps at SS, 17 ps at TT and 13 ps at FF.
- Output delays are tables over the chip's load. The block's own wire from
  each port buffer to its pin is left out, which makes an output up to 1.5 ps
  early at SS (``make views-check``).
- The clock-to-output arcs carry the late delay only. A hold check at a chip
  register fed by the block is therefore optimistic, by up to 12.8 ps on the
  data buses, 12.8 ps on ``phy_tx_valid``, 14.4 ps on ``scan_out``, 145.0 ps on
  the link-layer handshakes and 146.0 ps on ``apb_pready`` at FF (180.1 ps at
  TT and 244.2 ps at SS on the link-layer handshakes). Hold into the chip must
  be checked with that margin or on the flat block with its SPEF.
- The asynchronous inputs carry plain setup arcs against the clock of each
  domain they enter. The block's bounds on them, which ignore clock latency,
  and their release without a hold check are in the standalone SDC.
- No arc leads from a reset to an output. A reset forces the handshake
  outputs low through the asynchronous clear of its synchronizer, which static
  timing does not follow.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the registers
   * - func
     - 0
     - 0
     - ``lclk``, ``rxclk``, ``pclk``. ``scan_clk`` is held low
   * - shift
     - 1
     - 1
     - ``scan_clk`` in every domain
   * - capture
     - 1
     - 0
     - two ``lclk`` and two ``rxclk`` pulses from the controllers, ``scan_clk`` in the APB domain

``test_mode`` and ``scan_en`` come from the chip's test controller and are
static within each mode. Each clock controller takes them through its own
synchronizer. The test controller must keep these rules:

- ``scan_en`` changes only while ``scan_clk`` is low.
- No ``scan_clk`` edge comes for 10 ns after ``scan_en`` falls, until both scan
  gates have closed. After that ``scan_clk`` may run during capture, and it
  then clocks only the APB domain.
- ``scan_en`` stays low for at least 10 ns in each capture.
- The first shift edge comes at least 10 ns after ``scan_en`` rises.
- ``test_mode`` changes only while both ``pclk`` and ``scan_clk`` are low,
  because the pclk test multiplexer is not glitch-free.

In capture each controller issues two pulses 1.0 ns apart, on the fifth and
sixth edges of its functional clock after the fall of ``scan_en`` reaches its
synchronizers. The ``scan_en`` net takes up to about 530 ps to get there at
SS on the previous flow's netlist (the routed SDF simulation on the final
netlist puts the pair on the same edges, ``occ_sim_2``), and a metastable first synchronizer stage can also move the pair one edge
later, so counted from the port the pair comes on the fifth and sixth or the
sixth and seventh edges. The two controllers
run independently, so the patterns must mask every path between ``lclk`` and
``rxclk``. There are sixteen chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 13 run on ``lclk``, chain 14 on ``rxclk`` and chain 15 in the APB
domain. They hold 149 to 721 flops each, and every link inverts because the
scan flops have only ``QN`` (``scripts/sim_scan_shift.sh`` on the final
netlist under ``make signoff``, ``signoff_2``).

Resets and asynchronous inputs
------------------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Enters
     - Through
   * - ``phy_link_up``
     - lclk
     - two-flop synchronizer
   * - ``lrst_n``
     - lclk, and rxclk for the elastic-buffer pointers
     - ``reset_sync`` in each domain
   * - ``rxrst_n``
     - rxclk, and lclk for the elastic-buffer pointers
     - ``reset_sync`` in each domain
   * - ``presetn``
     - APB domain
     - ``reset_sync``
   * - ``test_mode``, ``scan_en``
     - each clock controller
     - ``sync_cell``

Each reset is active low, asserted asynchronously and released through its
synchronizer. It must be held low for at least four cycles of both ``lclk``
and ``rxclk``. While a domain is in reset no port of it accepts a transfer.
The ready and valid outputs of the link-layer ports, ``phy_tx_valid`` and
``apb_pready`` fall with the reset of their domain.

A reset of one domain alone does the following:

- ``lrst_n`` is a link reset. All ``lclk`` state is cleared and the link stays
  down until the register fields have been transferred again, which takes no
  write. The controller around the block must take ``phy_link_up`` low, so that
  both ends restart from sequence number 0 at the next link-up. The APB
  registers keep their values, and the pass-through keeps running.
- ``rxrst_n`` flushes the elastic buffer. The next admitted flit carries the
  loss flag, so the receive check naks and discards until the replayed flit
  arrives.
- ``presetn`` returns the registers to their reset values and clears the
  counters. The ``lclk`` side takes the new values at the next transfer, within
  8 ``pclk`` cycles, and the arbiter uses the new weights from its next
  decision.

Pass-through
------------

``pt_in`` reaches ``pt_out`` exactly two ``lclk`` cycles later, through two
528-bit register stages that load in every cycle and have no reset. An
``lrst_n`` of this port therefore leaves the neighbour's flits moving. Both
stages run on this block's ``lclk``, and ``pt_in`` and ``pt_out`` are timed
against it with a budget of 450 ps each. A chip that routes a neighbouring
port's transmit bus through this block adds exactly two cycles to that port's
transmit latency.

Hand-off views
--------------

Every view is rebuilt from the final routed database by ``make views`` and
written under ``build/views``, where nothing is committed. ``VIEWS_DB`` names
the database (``build/flow/6_final.odb`` by default), and its GDS and DEF are
taken from the same folder. ``make views`` never rebuilds the database itself,
which ``make gds`` does. The views took about 15 minutes with ``make -j 2``
under ``make signoff`` (``signoff_2``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
   * - GDS with fill
     - ``cxl_arbmux.gds``
     - a copy of the flow's stream (``make gds``)
   * - LEF abstract
     - ``cxl_arbmux.lef``
     - ``flow/views.tcl``, ``write_abstract_lef -bloat_occupied_layers`` with each obstruction widened to the die
   * - Netlist
     - ``cxl_arbmux.v``
     - ``flow/views.tcl``, without the cells that have no signal pin (9,046 taps and 492,693 fillers)
   * - Physical netlist
     - ``cxl_arbmux_physical.v``
     - ``flow/views.tcl``, every cell, with ``VDD`` and ``VSS`` connections
   * - SPEF
     - ``cxl_arbmux.spef``
     - ``flow/views.tcl``, OpenRCX with the kit's rules
   * - Constraints
     - ``cxl_arbmux_func.sdc``, ``cxl_arbmux_shift.sdc``, ``cxl_arbmux_capture.sdc``
     - ``flow/views_sdc.tcl``
   * - Timing models
     - ``cxl_arbmux_SS.lib``, ``cxl_arbmux_TT.lib``, ``cxl_arbmux_FF.lib``
     - ``flow/views_liberty.tcl``, with the constraints of each model (``cxl_arbmux_model_*.sdc``) and its latency report

ASAP7 has a single extraction rule set, so one SPEF serves the slow and the
fast corner alike. It equals the flow's own extraction apart from its date.

The standalone constraints are made by reading each mode's constraints on
the routed database with the parasitics at SS, TT and FF, and writing them out
with ``write_sdc``, which turns every procedure call of the constraint files
into plain commands. Each port delay
counts from the clock pin of the register nearest the mean arrival at all
three corners (``-reference_pin``), so the file holds for any corner of this
layout. The first line names the script, and the script stops if the file
would contain a ``source`` command or an absolute path.

``make views-sdc-check`` (``scripts/check_sdc_readback.py``, part of
``make signoff``) reads each standalone file back the way a chip team would:
``sta`` with the SS and FF libraries, the delivered netlist
``cxl_arbmux.v`` and ``cxl_arbmux.spef``, and ``cxl_arbmux_MODE.sdc``. Beside
it, ``openroad`` reads the routed database with the project's own
``constraints/MODE.sdc``, as the flow's mode reports do. For setup at SS and
hold at FF, both sessions give the worst slack of every timed endpoint; the
check fails when an endpoint is timed on one side only or when its slack
differs by more than 1 ps. ``make views-sdc-check-fail`` lowers the hold
uncertainty of ``lclk`` by 5 ps and deletes the constraints of the output
``apb_prdata[0]`` in a copy of the func file (``tests/cases/sdc_bad.txt``),
and the check must report both. The check covers the timed endpoints and
their slacks; it does not compare exceptions path by path, nor the TT corner,
which neither session loads.

Each timing model is written in a session that loads only its own corner's
libraries, because with several corners loaded the fast model takes the slow
clock-to-output delays. The SRAMs have only their typical view at every
corner.

``make views-check`` runs ``scripts/check_views.py``, which compares the views
with the routed block. Every pin of the LEF must have the shapes, layer,
direction and edge that the routed DEF gives it, and M1 to M7 must be
obstructed over the whole die. At each corner, the worst setup and hold slack
at every port is then taken twice, on the flat block with its SPEF and on the
model in a wrapper, under the same constraints with every port delay set to 0
against the port's own clock and without derates. The two must agree within 2
ps. Inputs agree exactly, and outputs differ only by the block's own wire from
the port buffer to the pin, so a larger difference means a moved buffer or a
wrong model. The bounds that ignore clock latency are left out on both sides,
clock pins are not compared, and the hold slack of outputs is only reported,
since the model has no early clock-to-output. ``make views-check-fail`` moves
one pin to another layer and shortens one setup arc by 20 ps in copies of the
views (``tests/cases/views_bad.txt``), and the check must report both.
