signoff_4
=========

The whole sign-off run on commit 8a712dd (release 1.0: the design,
constraints, flow scripts and sign-off configuration of ``signoff_2``, with
the read-back of the standalone SDC added to ``make signoff``)::

   make signoff SIGNOFF_JOBS=12

It started at 20:46 on the build folder that ``signoff_3`` had rebuilt from
empty on this machine. Every flow stage's key matched its inputs, so
``make gds`` rebuilt nothing and the run read the final database, netlist,
DEF, SPEF and GDS that ``signoff_3`` made; ``make flow-picture-routed`` drew
``runs/layout_routed.png`` again, byte for byte the committed picture. The
sign-off command ran as
``signoff run signoff/cxl_arbmux.toml --out build/signoff/full -j 12 --record``
and took 3,853 s; the ``runs/signoff.csv`` that ``--record`` wrote equals the
committed one of ``signoff_2`` byte for byte. ``make signoff`` ended with
exit status 0. (A first start of the same run on commit 13f8631 was stopped
after 21 minutes, when the read-back check had been committed, so that the
run would cover it.)

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 60 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 126 s
   PASS  bench        16 of 16 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  crossings    13 of 13 items passed, 190 s
   PASS  placement    4 of 4 items passed, 194 s
   PASS  grid         7 of 7 items passed, 265 s
   PASS  lvs          7 of 7 items passed, 478 s
   PASS  macros       11 of 11 items passed, 748 s
   PASS  gatesim      20 of 20 items passed, 863 s
   PASS  rtl          7 of 7 items passed, 917 s
   PASS  power        5 of 5 items passed, 957 s
   PASS  parasitics   3 of 3 items passed, 975 s
   PASS  electrical   19 of 19 items passed, 977 s
   PASS  slack        63 of 63 items passed, 979 s
   PASS  corners      14 of 14 items passed, 979 s
   PASS  mutants      2 of 2 items passed, 1339 s
   PASS  drc          3 of 3 items passed, 1369 s
   PASS  ir           2 of 2 items passed, 1499 s
   PASS  routing      6 of 6 items passed, 1600 s
   PASS  exceptions   3 of 3 items passed, 3833 s
   PASS  clocks       27 of 27 items passed, 3835 s
   PASS  constrained  26 of 26 items passed, 3836 s
   PASS  sdc          32 of 32 items passed, 3853 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_tx_gbps=64 bench_rx_gbps=64 bench_tx_latency_max=4 bench_rx_latency_max=5 synth_cells=45158
     die_area_um2=44102 core_area_um2=42201 cell_area_um2=9954.4 wire_length_um=7.5525e+05 power_mw=157.97
     period_ns=1 setup_slack_ns=0.018939 hold_slack_ns=0.002033 timed_endpoints=78607 exceptions=22
     excepted_endpoints=876 max_delays_ns=6
   SIGNOFF PASS cxl_arbmux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the items
--------------------

Every item figure read off ``report.json`` equals the one that
``runs/signoff_2.rst`` lists for ``signoff_2``:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup, least slack
     - +18.9 ps in func and capture at SS (``u_rx_flit_check.u_flit_crc.running_crc[51]`` to
       ``u_rx_flit_check.hold_deliver[1]``), +131.5 ps at TT and +185.5 ps at FF (``phy_tx_hold`` to
       ``u_vlsm_io.current_state[1]``); shift +803.3 ps at SS
   * - Hold, least slack
     - +2.0 ps at FF in func and capture (``scan_in[14]`` to ``u_rx_capture.capture_data[24]/SI``), +2.6 ps in
       shift at FF; +10.1 ps at TT and +12.2 ps at SS at least
   * - Output ports
     - setup at least +143.2 ps (``ll_cm_tx_ready`` at SS), hold at least +37.2 ps (``pt_out[191]`` at FF)
   * - Slew and capacitance
     - 0 pins over in every mode and corner; worst slew 291.1 ps at SS against 320 ps, worst load 7.83 fF
       against 23.04 fF
   * - Port-register skew
     - ``lclk`` 23.4 ps at SS, 17.9 ps at TT, 15.3 ps at FF against 50 ps; ``rxclk`` 12.2 ps at SS;
       ``scan_clk`` 24.9 ps in shift at SS against 250 ps; ``pclk`` 6.6 ps
   * - Clock slew
     - 36.6 ps at TT against 60 ps
   * - Static IR drop
     - VDD 1.40% (9.83 mV at ``input9276``), VSS 1.63% (11.4 mV at ``sram_clock_buffer_20``) against 2%
   * - DRC, LVS, routing
     - 0 violations judged; no short, 0 of 67,439 nets open, 4,269 ports labelled; 0 router violations
   * - Placement
     - 0 cells unplaced or outside the die, legal, taps within 12.42 um
   * - Power on the workload at TT
     - 158 mW
   * - Equivalence
     - 2,105 outputs, 10,839 registers, their clocks and resets, and 2,264 macro inputs equal to the
       synthesized netlist
   * - Bench on both netlists
     - 20 of 20 items, from three random starts and all ones
   * - Coverage and mutants
     - 99.2% lines, 98.4% branches; 29 of 30 mutants (the survivor as in ``signoff_2``) and 20 of 20
       control mutants

The command's notes, as it printed them (long lines cut; the two notes that
the equivalence and macros checks repeat are shown once)::

   the design has 42595 of the 100000 cells planned
   constant outputs that are listed: 16
   unread inputs that are listed: 24
   compared only with scan_en = 0
   outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   16 points in constant functions, or in code that constants switch off, are not counted
   crossings inside fakeregfile_64x64, which takes unrelated clocks, are not seen
   mode shift only shifts scan chains, and was not searched
   an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   listed with a reason, and not verified: other/u_occ_lclk.scan_enable
   structure only: Gray coding, pulse widths and the data's stability are left to the bench
   black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_64x64
   asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   not a full proof: 224 of 36894 compare points rest on 20000 random cycles (...)
   activity comes from a run without cell delays, so glitch power is left out
   the power of fakeregfile_64x64, fakeram_256x128 is only what Liberty and power.macro_mw state,
     if anything, so power and IR drop are estimates
   neither Liberty nor the SDC limits fanout
   paths that touch fakeram_256x128, fakeregfile_64x64 are estimates: the timing views are typical only
   one set of RC rules serves the slow and the fast corner
   all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins,
     unused reads or order of words, or scan mode
   survivor 20 (all): rtl/clock_gate.v:8: u_rx_flit_check.g_hold[0].u_hold_gate.test_enable inverted
     at pin SE of u_apb_regs.u_status_gate.u_icg
   the deck ran on 90 of the die's 450 windows; --seed draws others
   41636 markers lie in 16 rules that stock blocks break too, and are not judged
   static, with ideal supplies: VDD over its 27 pin shapes on M7; VSS over its 27 pin shapes on M7
   nets with a non-default rule were held to the LEF's spacing, not to that rule's
   timed by set_max_delay alone, with no port budget: lrst_n, phy_link_up, presetn, rxrst_n
   the design's flow.sdc names constraints/shift.sdc, constraints/capture.sdc, which the main [[mode]]
     does not list

The "cells planned" note takes the limit ``cells = 100000`` of the limits
file, which that file gives as a ceiling of twice the planned 50,000 placed
cells, as the planned size; the size item reads "42595 cells (at most
1.5e+05), buffers and ties aside; 100000 planned" and passes. The final
database holds 63,768 placed cells with the clock trees and hold buffers. These notes are the sign-off command's statement of what it leaves
out or estimates; none is a failed item.

Own scripts under the same ``make signoff``
-------------------------------------------

::

   make check-clock-tree         check_clock_tree: PASS, 12 of 12 trees within 80.0 ps skew and 350.0 ps insertion
   make check-final              check_floorplan: pass (6_final.odb: 63768 cells, SLVT 1.9%, utilization 55.3%)
   make check-slvt-fail          FAIL SLVT share is 100.0%, above 28% (as required)
   make sim-scan-shift           sim_scan_shift: PASS
   make sim-scan-shift-fail      failing chains: 5 (as required)
   make sim-occ-netlist          RESULT: PASS, 84 checks
   make sim-occ-netlist-sdf      RESULT: PASS, 90 checks at SS and at FF; shortest switchover pulse
                                 lclk 0.5017 ns, rxclk 0.5004 ns at FF
   make sim-occ-netlist-sdf-fail the broken SDF fails (as required)
   make own-checks own-checks-fail  model self-test, RTL clock-controller simulation (42 checks),
                                 four-state reset (17 checks), and their failing copies: pass
   make views                    up to date (built in signoff_3 from the same database)
   make views-check              check_views: PASS, 4269 pins; model port timing within 1.51 ps (SS),
                                 1.40 ps (TT), 1.31 ps (FF); tolerance 2.0 ps
   make views-check-fail         FAIL pin ll_io_tx_data[7] layer, FAIL SS ll_io_tx_data[7] setup slack (as required)
   make views-sdc-check          func: 52378, shift: 13565, capture: 52381 endpoint checks (unique pairs of
                                 check and endpoint) compared, all equal;
                                 check_sdc_readback: PASS
   make views-sdc-check-fail     FAIL func hold ... block ... standalone, FAIL func setup apb_prdata[0]:
                                 timed in the block only (as required)

The three critical paths of the specification, from the flow's report of the
same database at SS (``build/flow/reports/6_final_func.rpt``): transmit CRC
+135.6 ps, replay read to the PHY port +703.1 ps, elastic-buffer read into
the receive CRC +117.5 ps.
