signoff_2
=========

The whole sign-off run on the final database of the new flow: ``make signoff
SIGNOFF_JOBS=12`` on the scripts of commit d281a82 with the pending list
emptied (committed unchanged as commit 05349e4). Every flow stage's key
matched its inputs, so ``make gds`` rebuilt nothing and the run read the final
database, netlist, DEF, SPEF and GDS of ``eco_3`` (scripts of commit af758cb).
The sign-off command ran as
``signoff run signoff/cxl_arbmux.toml --out build/signoff/full -j 12 --record``
and took 3,746 s; ``runs/signoff.csv`` is the file that ``--record`` wrote.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 69 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  bench        16 of 16 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  crossings    13 of 13 items passed, 194 s
   PASS  lvs          7 of 7 items passed, 462 s
   PASS  grid         7 of 7 items passed, 509 s
   PASS  power        5 of 5 items passed, 816 s
   PASS  macros       11 of 11 items passed, 844 s
   PASS  rtl          7 of 7 items passed, 1017 s
   PASS  parasitics   3 of 3 items passed, 1026 s
   PASS  electrical   19 of 19 items passed, 1026 s
   PASS  corners      14 of 14 items passed, 1029 s
   PASS  slack        63 of 63 items passed, 1030 s
   PASS  gatesim      20 of 20 items passed, 1049 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1444 s
   PASS  drc          3 of 3 items passed, 1512 s
   PASS  routing      6 of 6 items passed, 1575 s
   PASS  exceptions   3 of 3 items passed, 3732 s
   PASS  clocks       27 of 27 items passed, 3735 s
   PASS  constrained  26 of 26 items passed, 3735 s
   PASS  sdc          32 of 32 items passed, 3746 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_tx_gbps=64 bench_rx_gbps=64 bench_tx_latency_max=4 bench_rx_latency_max=5 synth_cells=45158
     die_area_um2=44102 core_area_um2=42201 cell_area_um2=9954.4 wire_length_um=7.5525e+05 power_mw=157.97
     period_ns=1 setup_slack_ns=0.018939 hold_slack_ns=0.002033 timed_endpoints=78607 exceptions=22
     excepted_endpoints=876 max_delays_ns=6
   SIGNOFF PASS cxl_arbmux: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks audits ran side by side at 12 jobs, so the run took 62 minutes
against 135 minutes for the clocks check alone at 6 jobs in ``checks_2``.

Figures of the items
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup, least slack
     - +18.9 ps in func and capture at SS (``u_rx_flit_check.u_flit_crc.running_crc[51]`` to
       ``u_rx_flit_check.hold_deliver[1]``), +131.5 ps at TT and +185.5 ps at FF (``phy_tx_hold`` to
       ``u_vlsm_io.current_state[1]``); shift +803.3 ps at SS (``u_occ_lclk.u_mode_sync`` first to second
       stage)
   * - Hold, least slack
     - +2.0 ps at FF in func and capture (``scan_in[14]`` to ``u_rx_capture.capture_data[24]/SI``), +2.6 ps in
       shift at FF (``u_flit_builder.build_data[8]`` to ``u_rx_flit_check.check_data[31]/SI``); +10.1 ps at TT
       and +12.2 ps at SS at least
   * - Output ports
     - setup at least +143.2 ps (``ll_cm_tx_ready`` at SS), hold at least +37.2 ps (``pt_out[191]`` at FF)
   * - Slew and capacitance
     - 0 pins over in every mode and corner; worst slew 291.1 ps at SS (``u_pass_through.pt_stage1[364]/D``)
       against 320 ps, worst load 7.83 fF against 23.04 fF
   * - Clock-port buffers
     - 0 ports meet logic with no buffer between
   * - Port-register skew
     - ``lclk`` 23.4 ps at SS, 17.9 ps at TT, 15.3 ps at FF against 50 ps; ``rxclk`` 12.2 ps at SS;
       ``scan_clk`` 24.9 ps in shift at SS against 250 ps; ``pclk`` 6.6 ps
   * - Clock slew
     - 36.6 ps at TT against 60 ps (``u_apb_regs.snapshot[87]/CLK``)
   * - Mean clock arrival at SS
     - ``lclk`` 271.6 ps, ``rxclk`` 277.3 ps, ``pclk`` 246.7 ps, ``scan_clk`` 268.0 ps in shift
   * - Static IR drop
     - VDD 1.40% (9.83 mV at ``input9276``), VSS 1.63% (11.4 mV at ``sram_clock_buffer_20``) against 2%
   * - DRC
     - 0 violations judged (258 rules on 90 of 450 windows; 41,636 markers in 16 rules that stock blocks break
       too are not judged by the command); the GDS holds every wire, via and cell of the database
   * - LVS
     - no short, 0 of 67,439 nets open, every port labelled (metal and vias traced to the cells' pins; the kit
       has no LVS deck)
   * - Routing
     - 0 router violations, 755,245 um of signal wire, 665,771 vias, nothing above M7
   * - Placement
     - 63,768 placed cells, utilization 55.3%, die 294.84 x 149.58 um, legal, taps within 12.42 um
   * - Power on the workload at TT
     - 158.0 mW (macros 111.0 mW, internal 88.5 mW, switching 23.3 mW, leakage 2.2 mW, clock 6.8 mW)
   * - Equivalence
     - final netlist equal to the synthesized one at 2,105 outputs, 10,839 registers, their clocks and resets,
       and 2,264 macro inputs (with ``scan_en`` at 0)
   * - Bench on both netlists
     - 20 of 20 items, from three random starts and all ones
   * - Coverage and mutants
     - 99.2% lines, 98.4% branches; 29 of 30 mutants and 20 of 20 control mutants

The command's notes name what it left out: RTL-to-netlist comparison only with
``scan_en`` at 0 and 224 of 36,894 compare points on random cycles, power
without glitches and with the macros as Liberty and the configuration state
them, DRC on a drawn sample of windows, LVS without device extraction, the
fakeram timing views typical only, and one set of RC rules for the slow and
the fast corner. The surviving mutant is the inverted test enable of the
status-copy clock gate of the APB registers, which no port can show (see the
verification document, section "Mutation check").

The three critical paths of the specification, from the flow's report of the
same database at SS in func and capture (``build/flow/reports/6_final_func.rpt``,
``flow/mode_report.tcl``): transmit CRC +135.6 ps (into
``u_flit_builder.u_crc.contribution_reg[31]``), replay read to the PHY port
+703.1 ps (into ``u_phy_tx_stage.output_data[315]``), elastic-buffer read into
the receive CRC +117.5 ps (into ``u_rx_flit_check.u_flit_crc.contribution_reg[61]``).

Own scripts under the same ``make signoff``
-------------------------------------------

::

   make check-clock-tree         check_clock_tree: PASS, 12 of 12 trees within 80.0 ps skew and 350.0 ps insertion
   make check-final              check_floorplan: pass (63,768 cells, SLVT 1.9%, utilization 55.3%)
   make check-slvt-fail          FAIL SLVT share is 100.0%, above 28% (as required)
   make sim-scan-shift           sim_scan_shift: PASS (16 chains)
   make sim-scan-shift-fail      failing chains: 5 (as required)
   make sim-occ-netlist          RESULT: PASS, 84 checks (rxclk slow and fast)
   make sim-occ-netlist-sdf      RESULT: PASS, 88 checks at SS and at FF
   make sim-occ-netlist-sdf-fail did not fail on delays (see occ_sim_2); Error 1
   make own-checks own-checks-fail  model self-test, RTL clock-controller simulation (42 checks), four-state reset (17 checks), and their failing copies: pass
   make views                    GDS, LEF, netlists, SPEF, SDC of three modes, Liberty at SS, TT and FF
   make views-check              check_views: PASS, 4,269 pins; model port timing within 1.51 ps (SS), 1.40 ps (TT), 1.31 ps (FF)
   make views-check-fail         FAIL pin ll_io_tx_data[7] layer, FAIL SS ll_io_tx_data[7] setup slack (as required)

So ``make signoff`` ended with ``Error 1`` although sign-off passed: the
failing copy of the SDF simulation no longer failed, since the clock-port
buffer gives the unannotated controller a delay of its own. The check was
mended in commit 60c1990 and run again on the same final netlist
(:doc:`occ_sim_2`): SS and FF pass 90 of 90, and the failing copy fails.
