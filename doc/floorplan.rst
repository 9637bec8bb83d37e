Floorplan and clocking
======================

``cxl_arbmux`` is placed flat in one core, twice as wide as it is tall. The
512-bit datapaths run as bit slices from the north edge to the south edge, the
replay SRAMs stand in a band across the middle and the elastic-buffer SRAMs in
the south band. The scripts under ``flow/`` find every macro, pin and register
by query, so the numbers below follow from the synthesized netlist and are
recomputed at each run.

Outline
-------

The core is sized for 50% utilization, counting cells, taps and macros, at an
aspect ratio of 2. Cell area is taken after the scan swap, since every
``DFFHQNx1`` (1.08 x 0.27 um) becomes an ``SDFHx1`` (1.35 x 0.27 um).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Replay SRAMs
     - 8 x 16.72 x 84.0 um
     - 11,236 um2
   * - Elastic-buffer SRAMs
     - 8 x 8.36 x 28.0 um
     - 1,873 um2
   * - Standard cells
     - synthesized cells with their scan twins
     - 7,988 um2
   * - Core area
     - (7,988 + 13,108) / 0.50
     - 42,192 um2
   * - Core width
     - square root of 2 x 42,192, rounded up to the 0.054 um site
     - 290.52 um
   * - Core height
     - half the width, rounded up to the 0.27 um row
     - 145.26 um (538 rows)
   * - Die
     - core plus 2.16 um on each side for the pins
     - 294.84 x 149.58 um (44,102 um2)

These are the figures of the frozen RTL (floorplan of run ``place_3``, repeated
for ``cts_2``). After placement with repair the core stands at 51.6%.

Bands
-----

Heights are measured from the bottom of the core and snapped to rows.

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - South
     - 0 to 42.66 um
     - PHY input and output registers in the bottom 6.48 um, eight ``fakeregfile_64x64`` from 6.48 to 34.48 um, the elastic-buffer write and read registers
   * - Middle
     - 42.66 to 126.66 um
     - Eight ``fakeram_256x128``, the replay write and read registers in the channels, the pass-through stages and both CRC trees in the central strip
   * - North
     - 126.66 to 147.96 um
     - Skid buffers, the flit builder, the egress register slices, the APB registers and vLSMs toward the west edge

The gap of 8.18 um between the two SRAM bands leaves 4.18 um of rows once both
halos are taken off, so that logic can cross from west to east.

Bit slices and macros
---------------------

Bits 255:0 of every bus take the west half and bits 511:256 the east half, with
a central strip 40 um wide between them. Each half is (295.60 - 40) / 2 =
127.80 um wide, so the bit pitch is 0.499 um. Bit *k* of every transmit and
receive bus sits at the same x on both edges.

Each replay slice *S* holds bits 128\ *S* + 127 to 128\ *S*, and its two banks
form a pair centred on those bits. The bank 0 macro (``u_bank0_sliceS``) stands
on the west side in MY and the bank 1 macro on the east side in R0, so both pin
edges face a 20 um channel that holds the slice's write and read registers. A
pair is 2 x 16.72 + 20 = 53.44 um wide in a slot of 63.90 um, which leaves
5.23 um at each side of the slot. Slices 0 and 1 are in the west half, 2 and 3
in the east half.

Each elastic-buffer slice *S* (``u_slice{S}``, bits 64\ *S* + 63 to 64\ *S*) is
centred on its bits in a slot of 31.95 um. The west four stand in MY and the
east four in R0, so their pins face the central strip.

Every macro is fixed, in R0 or MY only, and carries a halo of 2 um on each side.
The rows are cut back to the halo, so no cell is placed in it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Ports
     - Spacing
   * - North, bit slices
     - M5, M7
     - ``ll_io_tx_data``, ``ll_cm_tx_data``, ``ll_io_rx_data``, ``ll_cm_rx_data``, four pins for each bit
     - 0.125 um, or 0.250 um on one layer
   * - North, central strip
     - M5, M7
     - ``pt_in[263:0]``, the twelve link-layer handshakes, ``pt_in[527:264]``
     - 0.072 um, or 0.144 um on one layer
   * - South, bit slices
     - M5 (transmit), M7 (receive)
     - ``phy_tx_data``, ``phy_rx_data``
     - 0.499 um on each layer
   * - South, central strip
     - M5, M7
     - ``pt_out[263:0]``, ``phy_tx_valid``, ``phy_tx_hold``, ``phy_link_up``, ``lrst_n``, ``lclk``, ``rxclk``, ``pclk``, ``scan_clk``, ``rxrst_n``, ``phy_rx_valid``, ``phy_rx_sof``, ``pt_out[527:264]``
     - 0.072 um
   * - West
     - M4, M6
     - APB, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 1.15 um

``pt_in[k]`` and ``pt_out[k]`` share one x, so the pass-through runs straight
down the strip. The clock pins sit within 1 um of the middle of the south edge.
Each pin is snapped to the nearest track of its layer.

Supply grid
-----------

The grid is built by ``flow/pdn.tcl`` at the floorplan. The M7 straps are the
block's supply pins, and nothing is drawn above M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Placement
   * - M1, M2
     - 0.018 um rails
     - 0.54 um
     - On the rows
   * - M5, core
     - 0.12 um, VDD and VSS 0.072 um apart
     - 5.4 um
     - First VSS strap centred 0.3 um from the west core edge, left out over each elastic-buffer SRAM and its halo
   * - M5, elastic-buffer SRAMs
     - 0.12 um, VDD and VSS 0.072 um apart
     - 2.16 um
     - Four pairs on each ``fakeregfile_64x64``, the first VSS strap centred 0.5 um from its west edge
   * - M6
     - 0.288 um, VDD and VSS 0.096 um apart
     - 5.4 um
     - First VSS strap centred 2.25 um above the bottom core edge
   * - M7
     - 0.544 um, VDD and VSS 0.544 um apart
     - 10.8 um
     - First VSS strap centred 2.0 um from the west core edge

The replay SRAMs are joined to the core M5 straps that cross them. The M6
pairs are centred in the core height. With 26 pitches in the 145.26 um core,
the offset is (145.26 - 26 x 5.4 - 0.384) / 2 = 2.24 um, rounded to 2.25 um,
so the outermost rows at both edges lie within about 2.1 um of a pair.

Elastic-buffer SRAMs
~~~~~~~~~~~~~~~~~~~~

Each ``fakeregfile_64x64`` draws about 10 mA from each rail in the workload:
7.0 mW at 0.7 V, of which 5.5 mW comes from its Liberty view and 1.5 mW is
the allowance that the sign-off limits add to each instance. The current
enters the grid through 18 VDD and 19 VSS pins, which run across the macro on
M4. Under the core pitch of 5.4 um an SRAM is crossed by one or two straps of
each rail, so its whole current passes through one or two V4 arrays of two
cuts on each pin and five or ten M5-M6 crossings. With one strap (run
``ir_1``, ``u_slice5``), the drop inside the SRAM's footprint (M4 pin, V4, M5,
V5) was about 10 mV of 16.9 mV, and the M6 path to the nearest M7 pin with its
V6 array took about 7 mV.

The footprint part falls about as 1/*n* for *n* straps of a rail over the
SRAM, while the M6 and V6 part does not depend on *n*. Two straps would leave
about 5 mV in the footprint and about 12 mV in all, at the 12.6 mV that 1.8%
of 0.7 V allows. Four give about 2.5 mV, and about 8 mV in all with the V6
arrays below. Four pairs across 8.36 um give a pitch of 2.09 um, which is
raised to 2.16 um (45 M5 tracks). The macro grid also joins these straps to
the core M6 straps and carries the M6-M7 vias over its own area.

Vias
~~~~

.. list-table::
   :header-rows: 1

   * - Cut
     - Array
     - Cut spacing
     - Deck rule
   * - V4, M4 to M5
     - 1 x 2 cuts of 24 nm, 58 nm pitch
     - 34 nm
     - V4.S.1-2-3, 33 nm
   * - V5, M5 to M6
     - 2 bars of 24 x 288 nm, 58 nm pitch (``M6_M5widePWR1p152``)
     - 34 nm
     - V5.S.1-2-3, 33 nm
   * - V6, M6 to M7
     - 3 x 7 cuts of 32 nm, 80 nm pitch in both directions
     - 48 nm
     - V6.S.1-2-3, 45 nm

The stock V6 array leaves 34 nm between cuts, so every M6-M7 connection, in
the macro grid too, is given a cut pitch of 0.08 by 0.08 um.

Routing tracks
~~~~~~~~~~~~~~

A strap of width *w* on a layer of track pitch *p* and minimum wire width *m*
removes (*w* + *m*) / *p* + 1 tracks: 4 tracks for an M5 strap, 6 for an M6
strap and 10 for an M7 strap.

.. list-table:: Tracks under the grid (run ``ir_1``)
   :header-rows: 1

   * - Layer
     - Where
     - Tracks taken
     - Share
   * - M5
     - Across the core, away from the elastic-buffer SRAMs
     - 432 to 444 of 6,052
     - 7.1 to 7.3%
   * - M5
     - Across the core at the elastic-buffer SRAMs
     - 544 of 6,052
     - 9.0%
   * - M5
     - Over one elastic-buffer SRAM (8.36 um)
     - 32 of 174
     - 18.4%
   * - M6
     - Core height
     - 324 of 2,270
     - 14.3%
   * - M7
     - Core width
     - 540 of 4,539
     - 11.9%

Across the core every layer stays under the 15% that the north-south signals
allow. Over an elastic-buffer SRAM, where M5 and M7 are the only vertical
layers, M5 keeps 142 free tracks and M7 is not reduced.

Keep-outs and taps
------------------

Soft placement keep-outs cover the gaps of the middle band that are narrower
than the 20 um channels: the 5.23 um strips between the outer replay macros and
the core edge, and the 10.46 um gaps between the two pairs of each half. Global
placement leaves them empty, so the bits that pass the macros keep their
routing, and repair buffers can still be legalized into them.

``TAPCELL_ASAP7_75t_L`` is placed every 25 um along each row and at each row
end, within the 30 um rule.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Root
     - Tree
   * - ``lclk``
     - ``u_occ_lclk``, beside the clock pins
     - Trunk to the centre of the registers, four levels of buffers down to taps over the whole core, one leaf driver per group of registers. SRAM clock pins hang on the register tree at an upper level
   * - ``rxclk``
     - ``u_occ_rxclk``
     - South band only
   * - ``pclk``, ``scan_clk`` in test
     - ``u_pclk_mux``
     - West side, APB registers

The specification allows 350 ps of insertion and 80 ps of skew at each lclk
and rxclk register, the clock controller included, in every mode. The lclk
tree is built by hand from the floorplan so that every register sits the same
number of stages below the controller, gated or not, and no stage is there
only to delay a branch. Its budget at SS, with the wires estimated on M5
before routing (run ``cts_4``), is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Delay at SS
   * - Port buffer
     - ``BUFx6f``
     - 19 ps
   * - Controller (clock gate and OR2)
     - ``u_occ_lclk``
     - 37 ps
   * - Trunk driver and the trunk to the centre of the registers
     - ``BUFx16f``
     - 50 ps
   * - Root, driving 4 nodes over the core
     - ``BUFx24``
     - 60 to 70 ps
   * - 4 nodes, driving 16
     - ``BUFx16f``
     - 40 to 45 ps
   * - 16 nodes, driving about 128 taps
     - ``BUFx12f``
     - 30 to 35 ps
   * - Taps, each driving 8 leaf drivers
     - ``BUFx8``
     - 30 to 45 ps
   * - Leaf driver, at most 24 registers within 25 um
     - ``ICGx4`` clone or ``BUFx3``
     - 17 to 38 ps

That is about 285 to 340 ps, which leaves 10 to 25 ps for routing below the
350 ps target. The spread comes mostly from the different wire lengths below
the taps, since each level carries the same load.

The leaf drivers come first. Each RTL clock gate is cloned for every group of
at most 24 of its registers that fits in a 25 um box (half perimeter), split
in halves by location, and each clone is placed at the centre of its group.
The ungated registers get a ``BUFx3`` of their own for each such group
(``lclk_leaf_N``), whose delay matches that of an ``ICGx4`` clone with the same
load. Every clone and the gate it came from are ``ICGx4_ASAP7_75t_SL``. The
levels above are built from the bottom. Each level splits the nodes below it
by location into groups of at most its limit (8 for the taps and the next
level, 4 for the two above), with a buffer at the centre of each group
(``lclk_tree_LEVEL_N``). The last level has a single node. The OR2 of
``u_occ_lclk`` is too weak for the trunk, so a ``BUFx16f``
(``lclk_root_trunk_driver``) beside it drives the trunk to that node. The
enable of each gate reaches all its clones, and repair buffers it like any
other net.

The rxclk and APB trees are smaller and are built by ``clock_tree_synthesis``
from ``rxclk_root`` and from a ``BUFx16f`` beside the pclk mux
(``pclk_root_trunk``), with SLVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``,
and ``BUFx16f`` at the roots) and no non-default rule. Only these two nets are
given to the builder, so it leaves the lclk tree and the port nets alone. Each
clock port has one ``BUFx6f`` beside its pin (``PORT_port_buffer``), which
drives the controller or mux behind it.

Two corrections follow the tree:

- The SRAM clock pins are disconnected before the tree is built, because the
  builder would give them a macro tree of their own. Afterwards each pin gets a
  ``BUFx4`` of its own beside it (``sram_clock_buffer_N``). The buffer hangs on
  the net of the ungated part of its tree whose loads see the clock closest to
  the time that puts the pin 40 ps ahead of the mean register arrival at SS,
  with 90 ps allowed for the buffer and its SRAM pin and 1 ps counted for each
  um between driver and pin. The SRAM inputs need 50 ps of hold, and their
  setup paths are short.
- In shift, ``scan_clk`` reaches all three trees, and every crossing between
  them becomes a hold path of one clock. The rxclk and APB roots are padded
  with ``BUFx2`` buffers (``rxclk_root_pad_buffer_N``,
  ``pclk_root_pad_buffer_N``) until their mean ``scan_clk`` arrival at SS lies
  within 15 ps of the lclk tree's. This raises the rxclk insertion to about
  the lclk insertion.

A register-to-register path at SS has 1,000 ps less 30 ps of setup uncertainty,
about 25 ps of flip-flop setup, about 17 ps of 5% derate on a 340 ps capture
clock and up to 55 ps of skew, or about 870 ps of logic and wire. The flow
estimates clock wires on M5 (19 ohm/um) rather than the platform's 51 ohm/um.

The tree (``4_1_tree.odb``), the corrections (``4_2_balance.odb``) and the
repair (``4_cts.odb``) run in sessions of their own, so that each can be run
again from the one before. Clock latencies are read only with the clocks
propagated before the parasitics are estimated, because clock nets estimated
while their clock is still ideal carry no wire. The SDC is read with
``clock_tree_built`` set, so that the port delays count from the mean arrival of
the built tree, and setup is repaired at SS and hold at FF. Hold is repaired
with a margin of 15 ps, which covers most of the 18 ps that routing took from
hold in ``route_2``.
Hold repair may use the kit's ``HB1xp67`` to ``HB4xp67`` delay cells,
which the platform otherwise keeps out, because each scan hop from ``QN``
straight to ``SI`` needs about one and a plain buffer gives a third of their
delay. Hold buffers are capped at 20% of the instances. After global routing
only setup and slew are repaired, and the last slew, hold and setup misses
are repaired on the routed database with extracted parasitics
(``flow/eco.tcl``), which is then routed again in full from its guides.

Routing
-------

Signals are routed on M2 to M7 and clocks on M5 to M7, whose wires have less
resistance than M4's. The lclk trunk and the three levels above the taps keep
twice the spacing of other wires. They keep the default width, because the
kit allows only rectangles on M2 to M7 and a wider wire breaks that rule
wherever it jogs (``route_3``). Nothing is routed above M7, which carries the
supply pins. Global routing reduces the capacity of each
layer as follows, to leave room for pin access on the lower layers and to keep
detailed routing short.

.. list-table::
   :header-rows: 1

   * - Layer
     - Adjustment
   * - M2
     - 0.5
   * - M3
     - 0.3
   * - M4 to M7
     - 0.15

Detailed routing starts only from a global route without overflow. After
routing, every gap in the rows is filled with ``FILLER_ASAP7_75t_L`` and
``FILLERxp5_ASAP7_75t_L``. No decap cell is used, because decap placed after
routing can break spacing to the wires. The taps stay.

The GDS is streamed by KLayout from the final DEF with the platform's layer
map, with every cell kept as an instance of the kit's cell GDS. The SRAMs have
no GDS and stay empty cells (``GDS_ALLOW_EMPTY`` set to ``fake.*``). The
run-time ``klayout.lyt`` lists its LEFs relative to the folder of the DEF,
because KLayout resolves them from there and would otherwise drop the vias with
only a warning.

Timing modes
------------

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Case analysis
     - Clocks
   * - func
     - ``constraints/func.sdc``
     - ``test_mode`` 0, ``scan_en`` 0, ``scan_clk`` 0
     - ``lclk``, ``rxclk``, ``pclk``
   * - shift
     - ``constraints/shift.sdc``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk`` everywhere. ``lclk`` and ``rxclk`` stop at the controllers' functional gates
   * - capture
     - ``constraints/capture.sdc``
     - ``test_mode`` 1, ``scan_en`` 0
     - ``lclk``, ``rxclk`` through the functional gates, ``scan_clk`` to the APB domain only

``scan_clk`` is held at 0 in func because the test controller keeps it low
while ``scan_en`` is low. The mode files share one file for each interface
(``link_layer.sdc``, ``pass_through.sdc``, ``phy.sdc``, ``apb.sdc``,
``scan.sdc``), one for the asynchronous inputs and one for the crossings.

Every port has a delay in every mode. Where the specification gives no budget,
these apply:

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Budget
   * - Link-layer, PHY and pass-through ports, ``scan_in``, ``scan_out``
     - shift
     - ``scan_clk``
     - 2,000 ps in and out
   * - APB ports
     - shift, capture
     - ``scan_clk``
     - 2,000 ps in and out
   * - ``scan_in[k]``, ``scan_out[k]``
     - func, capture
     - the clock of chain *k*
     - 400 ps in and out
   * - ``phy_link_up``, ``lrst_n``, ``rxrst_n``, ``presetn``
     - all
     - the clock of the domain entered
     - 0, with a bound of 1,000 ps (``presetn`` 5,000 ps) and no hold check

Crossings between ``lclk``, ``rxclk`` and the APB clock (``pclk``, or
``scan_clk`` in capture) are bounded by ``set_max_delay -ignore_clock_latency``
of 1,000 ps with ``set_false_path -hold``. They carry the Gray pointers of the
elastic buffer, its loss flags, the toggle handshake of the register fields and
the status snapshot. The bound stays in capture, where the patterns mask every
path between ``lclk`` and ``rxclk`` because each controller issues its pulses
independently.

The flow itself reads ``constraints/flow.sdc``, in which ``test_mode`` and
``scan_en`` are free. OpenSTA passes no rising edge through an ICG whose enable
is held at 1, so a mode file with ``scan_en`` at 1 leaves every gated register
untimed in the flow's own sessions. The flow file times the functional clocks
and ``scan_clk`` as logically exclusive, since the controllers and the pclk mux
pass only one of them at a time.

Scan
----

After the floorplan every ``DFFHQNx1``, ``x2`` and ``x3`` becomes the
``SDFHx1``, ``x2`` or ``x3`` of the same Vt, with ``SE`` on ``scan_en``. The
registers of the clock controllers, the reset synchronizers (asynchronous
flops, which have no scan twin) and every synchronizer first stage stay plain
and off the chains. After global placement the chains are stitched by
location. ``SDFH`` has only ``QN``, so each link inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Order
   * - 0 to 13
     - ``lclk``
     - The lclk flops sorted by x and cut into 14 strips of equal count, chain 0 at the west edge. Each strip is walked in bands 3 um tall, alternating direction
   * - 14
     - ``rxclk``
     - Bands 3 um tall over the whole core
   * - 15
     - APB domain
     - Bands 3 um tall over the whole core

Each chain starts at ``scan_in[k]`` and ends in a ``BUFx2`` (``scan_out_buffer_k``)
that drives ``scan_out[k]``, which the RTL ties low until then.

Flow
----

Synthesis runs in ORFS. The later stages are plain OpenROAD scripts, each of
which reads the database of the stage before it and writes its own under
``build/flow``. A stage runs again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Database
     - Work
   * - ``synth``
     - ``flow/config.mk``
     - ``orfs/results/.../1_2_yosys.v``
     - Flat synthesis at the slow corner, LVT, no adder map, ``-noabc``, ``DFFHQx4`` kept out
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
     - Core, macros, scan swap, pins, taps, supply grid, keep-outs
   * - (global placement)
     - ``flow/global_place.tcl``
     - ``3_1_global_place.odb``
     - Timing-driven global placement in LVT, chain stitching, checks of constraints, macros and supplies
   * - ``place``
     - ``flow/detail_place.tcl``, ``flow/report.tcl``
     - ``3_2_detail_place.odb``
     - Port buffers, ``repair_design`` in LVT, detailed placement, ``repair_timing`` with SLVT allowed, a report for each mode
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/cts_repair.tcl``
     - ``4_1_tree.odb``, ``4_cts.odb``
     - Trunk drivers, clock trees, port buffers and surplus delay buffers removed, SRAM clock pins hung on the tree, setup and hold repair
   * - ``route``
     - ``flow/global_route.tcl``, ``flow/detail_route.tcl``
     - ``5_1_global_route.odb``, ``5_2_route.odb``
     - Global route (stops on overflow), repair on routed parasitics, detailed route, extraction
   * - ``eco``
     - ``flow/eco_extract.tcl``, ``flow/eco.tcl``, ``flow/net_names.tcl``
     - ``5_3_eco.odb``
     - Clock nets that share a name with their buffer renamed, extraction in a session of its own (extraction drops the router's patches from the wires in memory), slew, hold and setup repair on the extracted wires, new and resized cells legalised one site clear of their neighbours, incremental global route, every wire removed and a complete detailed route from the kept guides (the router's incremental mode stopped on scan pins of untouched nets, runs ``eco_2`` and ``eco_3``), rerouting of the nets that a marker or a pin without access names, until no marker is left
   * - ``gds``
     - ``flow/finish.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.gds``
     - Nets renamed as in ``eco`` (for ``FLOW_ECO=0``), filler cells, final database and DEF, extraction, GDS by KLayout
   * - ``flow-ci``
     - ``scripts/check_floorplan.tcl``
     -
     - Synthesis through global placement, ``signoff run --early``, the floorplan check, and the check on ``tests/cases/flow_settings_m8.mk``, which must fail

Release 1.1 is a functional ECO on the final database of release 1.0. Its
stages write under ``build/eco`` and leave ``build/flow`` as it is.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
     - Work
   * - ``eco-src``, ``eco-synth``
     - ``eco/*.patch``, ``eco/config.mk``
     - ``src/``, ``orfs/results/.../1_2_yosys.v``
     - Patched copy of the RTL and testbench, synthesis of the patched RTL with the settings of ``synth``
   * - ``eco-plan``
     - ``eco/rtl_changes.py``, ``eco/eco_netlist.py``
     - ``flow/eco_plan.tcl``
     - Registers whose next state changes, from both RTL trees; new gates from the patched netlist; every changed and new register input proved equal to the patched netlist by ABC
   * - ``eco-place``
     - ``eco/eco.tcl``
     - ``flow/1_eco_place.odb``
     - New cells and rewired pins by name, each new register an SDFH on the clock leaf and in the chain of the register it is stitched ahead of, each new load of a signal that release 1.0 buffers on to the new cell's place connected to that buffer's copy, fill taken out in 6 um by three rows around each new cell, placement with every start cell locked, incremental global route
   * - ``eco-route``
     - ``eco/boundary_nets.py``, ``eco/eco_route.tcl``
     - ``flow/2_eco_route.odb``
     - Wires removed from the changed nets and from the kept nets with an end on a gcell line on one of their own pins, incremental detailed route
   * - ``eco-repair``
     - ``eco/eco_extract.tcl``, ``eco/eco_repair.tcl``, ``eco/boundary_nets.py``, ``eco/eco_route.tcl``
     - ``flow/3_eco_repair.odb``, ``flow/4_eco_route.odb``
     - Extraction of the routed ECO in a session of its own; a buffer at the centre of the loads of each ECO net with more than 12 loads; slew, setup (50 ps margin, with sizing, pin swaps and cloning, no buffer removal) and hold (4 ps margin) repair on those wires; a resized cell of release 1.0 keeps its new master only where it grows on its own origin into free sites, else it gets its own master back; all fill taken out and the new cells placed with every cell of release 1.0 locked; a route of the nets that the repair changed
   * - ``eco-gds``
     - ``flow/finish.tcl``
     - ``flow/6_final.*``
     - Filler cells, final database and DEF, extraction, GDS, a report for each mode, as in ``gds``

A kept wire is stored in pieces split where the router's workers met. Where a
piece ends on a gcell line on a pin shape of its own net, such as the M2 part
of an SDFH scan pin, an incremental route reads that end as a connection to
the pin. If every access point of the pin lies on the other side of the line,
the router stops with DRT-1231, so those few nets are routed again with the
change.

Both corners are loaded in every session (SS for setup, FF for hold). The SRAMs
have only a typical view, which serves both corners under a 10% derate.

Narrow derivative
-----------------

``cxl_arbmux_narrow`` is release 1.1's RTL, with the repairs of
``eco/rtl21.patch``, on an outline for a processor that
carries twelve ports side by side, so the die width is the figure that counts.
The flow is the one above, run with ``FLOW_DERIVATIVE=narrow``, which takes
``flow/narrow.mk`` on top of the release settings and keeps every stage in
``build/narrow``. The outline replaces the utilization and aspect ratio as
the input of ``flow/floorplan.tcl``.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Die width limit
     - 80% of release 1.0's 294.84 um
     - 235.9 um
   * - Die area limit
     - 80% of release 1.0's 44,102 um2
     - 35,282 um2
   * - Die height
     - release 1.0's height
     - 149.58 um
   * - Core width
     - die width of 235.8 um less 2 x 2.16 um, rounded down to the 0.054 um site
     - 231.444 um (4,286 sites)
   * - Core height
     - 149.58 um less 2 x 2.16 um
     - 145.26 um (538 rows)
   * - Die
     - core plus 2.16 um on each side
     - 235.764 x 149.58 um (35,265.6 um2)
   * - Standard cells
     - release 1.1's synthesized cells with their scan twins
     - 7,989 um2
   * - Utilization at the floorplan
     - (7,989 + 13,108 + taps) / 33,620
     - 63.3%

The 59 um that the outline gives up come out of the middle band. Release 1.0
left 10.46 um between the two replay pairs of each half, 5.23 um between each
outer macro and its neighbour (the core edge or the strip) and 20 um channels.
The banks of neighbouring pairs face each other with their backs, where no
pin lies, so they can stand back to back.

Bands and macros
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - South
     - 0 to 38.88 um
     - PHY registers in the bottom 6.48 um, the eight ``fakeregfile_64x64`` from 6.48 to 34.48 um, the elastic-buffer registers and the receive path up to the demux beside them
   * - Middle
     - 38.88 to 122.88 um
     - The eight ``fakeram_256x128`` in four pairs, the replay registers in the channels, the pass-through and both CRC trees in the central strip
   * - North
     - 122.88 to 145.26 um
     - Skid buffers, arbiter, flit builder, the egress register slices, the APB registers and the vLSMs

The gap between the two SRAM bands shrinks from 8.1 um to 4.32 um, so both
halos meet and the north band gains 3.8 um, which its link-layer registers
need more than the south band needs a row of crossing.

The central strip keeps its 40 um, because it holds both CRC trees and the
540 pass-through and control pins at release 1.0's pitch. Each half is then
(231.444 - 40) / 2 = 95.72 um wide, so the bit pitch is 0.374 um. A pair of
replay banks fills its 47.86 um slot: 2 x 16.72 um of macro, a channel of
14.26 um between the pin edges (10.26 um of rows inside the halos), and
0.12 um between the backs of neighbouring pairs, so that snapping to the site
grid never makes two macros overlap. The outer banks stand at the core edge
and at the strip, with their halos outside the rows. Orientations follow
release 1.0: bank 0 in MY and bank 1 in R0 with the pins facing the channel,
the west elastic-buffer SRAMs in MY and the east ones in R0. Each elastic-buffer
SRAM is centred in a slot of 23.93 um.

No gap between macros is now narrower than a channel, so the floorplan needs
no soft keep-out.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Spacing on one layer
     - Tracks between pins
   * - North, bit slices
     - four pins for each bit on M5 and M7
     - 0.187 um on M5, 0.187 um on M7
     - 3.9 (M5, 0.048 um pitch), 2.9 (M7, 0.064 um pitch)
   * - North, central strip
     - ``pt_in`` and the handshakes
     - 0.144 um
     - as release 1.0
   * - South, bit slices
     - ``phy_tx_data`` on M5, ``phy_rx_data`` on M7
     - 0.374 um
     - 7.8 (M5), 5.8 (M7)
   * - South, central strip
     - ``pt_out``, PHY controls, clocks and resets
     - 0.144 um
     - as release 1.0
   * - West
     - APB, test controls and chain ends on M4 and M6
     - 2.3 um
     - as release 1.0

Edges and order are those of release 1.0, and bit *k* of every data bus still
sits at one x on both edges.

Supply grid
~~~~~~~~~~~

The grid of ``flow/pdn.tcl`` is kept with its pitches and offsets: M5 pairs
every 5.4 um, four M5 pairs of its own over each elastic-buffer SRAM, M6
pairs every 5.4 um and M7 pairs every 10.8 um. Each SRAM keeps the straps
that cross it, so the current of an SRAM reaches the M7 pins through the same
path as in release 1.0, and the narrower core only shortens the M6 runs.
The static IR drop on this grid, with 4 mW for each ``fakeram_256x128`` and
1.5 mW for each ``fakeregfile_64x64`` on top of their Liberty power, is 1.42%
on VDD (9.97 mV) and 1.41% on VSS (9.84 mV), both worst at the input buffers
under the north edge, against 1.40% and 1.63% in release 1.0 (runs
``narrow20_2`` and ``signoff_5``).

Placement
~~~~~~~~~

Global placement runs at a target density of 0.65, as in release 1.0. The
cells take half of the free rows when placed, and the clock trees and the
hold repair add about a quarter to them (10,095 um2 after the trees), so the
densest regions need that room. At 0.75 the placed database routed without
overflow, but the hold buffers then legalized up to 30 um from their place,
HPWL rose by 16% and the global route did not converge (run ``narrow20_1``).
At 0.65 the largest move is 14.5 um, HPWL rises by 9%, and the global route
after the trees ends without overflow, with 34.4% of the tracks used (run
``narrow20_2``).

SRAM clock pins
~~~~~~~~~~~~~~~

On this outline the elastic-buffer SRAMs lie up to 134 um from every early
net of the lclk and rxclk trees, so the balance stage, which takes a net more
than 60 um away only when none is nearer, left the far rxclk write clocks at
up to 384 ps and two lclk read clocks 55 ps after their plan (run
``cts21_1``). ``flow/sram_clocks.tcl`` therefore runs after the balance
stage. Each rxclk pin, and each lclk pin more than 25 ps late, is driven from
a net of its tree through a chain of ``BUFx4`` cells. The chain has one
buffer for every 30 um of the path, placed evenly from the net's driver
towards the pin, and extra buffers near the pin. The net and the number of
buffers are those that put the pin closest to its plan, 40 ps ahead of the
mean register arrival at SS, with a stage taken as 22 ps plus 0.5 ps per um
between buffers and 45 ps plus 0.82 ps per um for the last buffer, which
drives the SRAM pin (run ``cts21_6``). After legalisation each moved pin is
measured on the placement's estimate, and its chain gains or loses extra
buffers, 25 ps each, in up to three rounds. An rxclk chain hangs on a pad net
rather than on the root, which the controller's OR2x2 drives, and no more
than two hang on one net.

Short stages keep the placement's estimate after routing. A single buffer
driving 110 to 133 um of wire did not: it came 15 to 51 ps off the estimate
after global routing, and the final database of run ``narrow21_2`` put the
three far read clocks 88 to 102 ps ahead of the register mean, an lclk skew
at the lead of 91.7 ps at SS. With the chains the same placed database gives
34 to 48 ps ahead of the mean and 60.8 ps after global routing (run
``cts21_6``). On the final database of run ``narrow21_4`` the lclk skew at the
lead is 57.3 ps and the rxclk skew 42.0 ps at SS, with the latest sink at
343.9 ps, and ``make check-clock-tree`` passes every tree.

The buffers on the pad nets slow the pad chain, so the last pad is taken off
while the rxclk mean of ``scan_clk`` at SS runs more than 15 ps past the lclk
tree's.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` places 64 groups on an 8 x 8 grid of targets, 28.9 um
apart in x and 18.2 um in y, after global placement and ahead of every
repair. A target that falls on a macro or its halo moves to the nearest row
with room. Each group is one row of cells, 5.94 um long.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each group
     - Reason
   * - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - The most used gates of release 1.1's change list
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - Polarity fixes
   * - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
     - Two-input selects
   * - ``BUFx4_ASAP7_75t_SL``
     - 1
     - The fanout buffer of release 1.1's repair
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - New registers, as release 1.1 needed two
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - Ties every input of the group, clocks included

Outputs are left open, and no spare flop is in a scan chain. Every cell but
the flops is marked dont_touch, so that repair leaves the groups alone and
``repair_tie_fanout`` does not split their tie nets. The flops stay free of
the mark, because the tree builder stops on a dont_touch flop. All 768 spare
cells take 102.6 um2, 1.2% of the cell area after detailed placement and 1.02%
in the final database, and the farthest cell lies 22.9 um from the centre of
a group (run ``narrow20_2``). The floorplan check
counts them and measures that distance.

Last repairs
~~~~~~~~~~~~

The derivative adds one stage, ``5_4_eco`` (``flow/eco_final.tcl``), after
the flow's ECO. It reads the routed database of ``5_3_eco`` with its
extracted parasitics and makes five kinds of change, the first four found in
the sign-off of run ``narrow20_2`` and the last in the views check of run
``narrow21_4``:

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Rule
   * - Hold repair at a margin of 5 ps
     - ``pt_in[320]`` and ``pt_in[334]`` missed hold at FF by 2.4 ps. The port
       delays count from a register picked at the mean clock arrival when the
       SDC is read, and the flow's ECO reads the SDC before the parasitics, so
       it took these inputs 8 ps later than the sign-off does
     - The parasitics are read first, then the SDC
   * - A buffer for far clock pins
     - The rxclk reset synchronizers sit by their reset pins, 50 um from the
       leaf buffer that the tree gave them, with 66 ps of clock slew at TT
       against 60 ps
     - Register clock pins over 70 ps at SS get a ``BUFx4_ASAP7_75t_SL`` at
       their centre, fed from the leaf buffer's input
   * - Split of slow nets
     - One ``BUFx12f`` drove the SE pins of 48 lclk gate clones along the north
       band, 0.51 ns against 0.32 ns. ``repair_design`` estimates the wire lower
       than the extraction gives it and only added a second ``BUFx12f``
     - A net over the slew limit on the extracted wires has its loads split
       along the rows into groups of at most 12, each behind a
       ``BUFx4_ASAP7_75t_L``
   * - Output buffers moved to their pins
     - ``ll_io_rx_data[319]`` had 997 ohm between its buffer and the pin, which
       the block's timing model lumps into a capacitance, so the model read
       2.3 ps more setup slack than the block
     - Buffers on port nets over 700 ohm (``flow/port_nets.py``) move to the
       free site nearest their pins
   * - Port nets in front of a macro
     - The replay SRAM ``u_bank0_slice0`` starts at the west core edge, so no
       row lies between it and the 34 APB output pins in front of it, and
       their buffers stay beyond the macro's end, 12 to 19 um from the pins.
       ``apb_pslverr`` ran 387 ohm of M3 along the edge, and its model read
       2.02 ps more setup slack than the block at SS, over the views check's
       2.0 ps
     - In a strip between the die edge and a macro that leaves less than
       1 um of row at the west or east core edge, with an output pin in
       front of it, the routing layers under the edge's lowest pin layer are
       obstructed (M2 and M3 under the M4 and M6 pins), and every net with a
       guide there is routed again, so these nets run on M5. The stage stops
       with an error if such a macro stands at the south or north edge

Every other cell is locked, and only the nets of the changed cells are routed
again, by release 1.1's ECO route (``eco/eco_route.tcl``), with the kept wires
that end on a gcell line on their own pin (``eco/boundary_nets.py``). In run
``narrow20_3`` the stage added 16 cells (one clock buffer, nine split
buffers, six hold buffers), moved 10 of the 11 output buffers to within 3.0
to 13.3 um of their pins (``apb_prdata[27]`` found no free site nearer than
its own), and routed 104 nets again with no router marker. The highest port
net resistance fell from 997 to 695 ohm, and the flow's own reading after
the stage is +6.1 ps setup and +5.0 ps hold, with no slew violation. On
release 2.1's ECO database (trial ``eco54_5``) the west strip is 2.27 by
84.0 um, 15 nets are routed again with it, ``apb_pslverr`` falls from 491.6
to 439.0 ohm, and the largest gap of the views check from 2.02 ps to 1.80
ps at SS. Moving more buffers does not help these pins: with the buffers of
all port nets over an Elmore delay of 3.5 ps moved (trial ``eco54_4``), the
APB buffers found no nearer site, and north-edge nets whose buffers moved
without reaching their pins were routed again at a higher resistance.
