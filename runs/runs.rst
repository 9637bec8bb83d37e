Runs
====

Each row is a run that decided something. Setup figures are at SS and hold at
FF, from ``constraints/func.sdc``, with ideal clocks up to placement and the
built trees after it. Overflow and DRC count wait for global and detailed
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - :doc:`synth_1`
     - synthesis
     -
     -
     -
     -
     -
     - 7,603 um2 of cells, 52,232 cells
   * - :doc:`floorplan_1`
     - floorplan
     -
     -
     -
     -
     -
     - 50.5% of 43,737 um2
   * - :doc:`place_1`
     - detailed placement with repair
     - -38.8 ps
     - -163 ps
     - -15.9 ps
     - not routed
     - not routed
     - 9,244 um2 of cells, 56,757 cells, 51.7%
   * - :doc:`place_2`
     - detailed placement with repair
     - -47.1 ps
     - -221 ps
     - -15.9 ps
     - not routed
     - not routed
     - 9,258 um2 of cells, 56,857 cells, 51.7%
   * - :doc:`place_skid1`
     - detailed placement with repair, skid depth 1
     - 0.0 ps
     - 0 ps
     - -15.8 ps
     - not routed
     - not routed
     - 52,187 cells, 51.8%
   * - :doc:`place_3`
     - detailed placement with repair, current RTL
     - +18.0 ps
     - 0 ps
     - -15.6 ps
     - not routed
     - not routed
     - 50,071 cells, 51.6%
   * - :doc:`cts_1`
     - clock trees with setup and hold repair
     - 0
     - 0
     - -247.1 ps
     - not routed
     - not routed
     - 10,979 um2 of cells, 77,358 cells, 55.7%
   * - :doc:`route_1`
     - global route with setup repair
     - -24.3 ps
     - -158 ps
     - -147.2 ps
     - 0
     - not routed
     - 10,990 um2 of cells, 77,439 cells, 55.7%
   * - :doc:`cts_2`
     - clock trees with cloned gates, test-clock balance and repair
     - -23.1 ps
     - -178 ps
     - -0.02 ps
     - not routed
     - not routed
     - 9,728 um2 of cells, 58,193 cells, 54.7%
   * - :doc:`cts_3`
     - two trial trees, not repaired
     -
     -
     -
     - not routed
     - not routed
     -
   * - :doc:`route_2`
     - detailed route, extracted
     - 0
     - 0
     - -13.5 ps
     - 0
     - 0
     - 9,755 um2 of cells, 58,266 cells, 54.8%
   * - :doc:`eco_1`
     - hold ECO on the routed database, not taken
     - +1.9 ps
     - 0
     - -4.0 ps
     - 0
     - 186
     - 58,369 cells, 54.8%
   * - :doc:`signoff_1`
     - whole sign-off run on the routed database of route_2
     - +2.2 ps
     - 0
     - -13.5 ps
     - 0
     - 0 (DRC and LVS clean)
     - 58,266 cells, 54.8%
   * - :doc:`cts_4`
     - hand-built lclk tree, trials on the placement of cts_2, then built and repaired in the flow
     - +0.2 ps
     - 0
     - +6.9 ps
     - not routed
     - not routed
     - 9,945 um2 of cells, 63,688 cells, 55.3%
   * - :doc:`occ_sim`
     - clock-controller simulation on the RTL and the final netlist of route_2, zero delay and routed SS and FF delays
     -
     -
     -
     -
     -
     -
   * - :doc:`views_1`
     - hand-off views of the final database of route_2
     -
     -
     -
     -
     -
     -
   * - :doc:`gatesim_reset`
     - gate-level reset test on the final netlist of route_2: bench race found and removed, new held-read case
     -
     -
     -
     -
     -
     -
   * - :doc:`ir_1`
     - supply grid with its own M5 straps over the elastic-buffer SRAMs, judged on the routed design of route_2 with the grid replaced
     -
     -
     -
     -
     -
     - static drop 1.41% VDD, 1.35% VSS (from 2.42% and 2.23%)
   * - :doc:`route_3`
     - detailed route of cts_4, stopped: 330 markers after 6 iterations, 343 of them rectangle-only on the double-width trunk nets; global routes with the spacing-only trunk rule (lclk 290.7 to 354.1 ps) and with clocks on M5 to M7 (289.7 to 344.2 ps, setup +7.0 ps, hold -10.0 ps)
     - +9.2 ps at global route
     - 0
     - -7.0 ps at global route
     - 0
     - 330 (stopped)
     - 63,693 cells, 55.3%
   * - :doc:`route_4`
     - whole flow from the floorplan with the grid of ir_1, the spacing-only trunk rule and clocks on M5 to M7: global route without overflow, detailed route with no marker; the detailed route's SPEF misread the tree's nets (named as their buffers), found and fixed
     - +32.9 ps misread, +16.8 ps re-extracted
     - 0
     - -8.2 ps re-extracted
     - 0
     - 0
     - 63,700 cells, 55.3%
   * - :doc:`eco_2`
     - ECO on route_4: 28 hold buffers; second attempt stopped at 1,049,588 violations (extraction in the same session), third attempt with extraction in its own session started from 74 violations and stopped twice on a pin without access (DRT-1231); stopped with no database
     -
     -
     - +2.0 ps before its route
     -
     - 74, then 293 and 227, stopped
     - 63,728 cells
   * - :doc:`checks_1`
     - sign-off's clocks, electrical and ir checks and the own clock-tree check on route_4's routed database without the ECO
     - +16.8 ps
     - 0
     - -0.4 ps (sign-off's)
     -
     -
     - IR 1.43% VDD, 1.63% VSS; lclk 260.3 to 313.0 ps, skew 52.7 ps
   * - :doc:`checks_2`
     - sign-off's clocks check on route_4's routed database without the ECO
     -
     -
     -
     -
     -
     - every clock item passes; lclk port-register skew 23.1 ps at SS; own scan, clock-controller (SDF at SS and FF) and view checks pass on the same netlist
   * - :doc:`eco_3`
     - ECO on route_4 with slew repair: 27 slew and 41 hold buffers; the incremental detailed route stopped three times on scan pins of untouched nets (DRT-1231) and was stopped in its fourth route; then, with every wire removed, the complete detailed route ended with no marker in 1 h 48 min
     - +18.9 ps
     - 0
     - +2.0 ps before its route, -1.0 ps after it (flow's reading)
     -
     - 0 (complete route: 16,012, 2,332, 1,682, 39, 2, 2, 0)
     - 63,768 cells, 55.3%
   * - :doc:`checks_3`
     - sign-off's slack and electrical checks on the final database of eco_3
     - +18.9 ps
     - 0
     - +2.0 ps (sign-off's)
     -
     -
     - no slew or capacitance miss; worst slew 291.1 ps at SS
   * - :doc:`signoff_2`
     - whole sign-off run with ``--record`` on the final database of eco_3 (``make signoff``): SIGNOFF PASS, 28 checks pass; own scripts pass except the failing copy of the SDF clock-controller simulation, which no longer failed
     - +18.9 ps
     - 0
     - +2.0 ps (sign-off's)
     -
     - 0 (DRC clean, LVS clean)
     - 63,768 cells, 55.3%; IR 1.40% VDD, 1.63% VSS; 158.0 mW
   * - :doc:`occ_sim_2`
     - clock-controller simulation with routed SS and FF delays on the final netlist of eco_3, with the check of each controller's own delay (commit 60c1990)
     -
     -
     -
     -
     -
     - 90 of 90 checks at SS and at FF; the broken SDF fails
   * - :doc:`release_1`
     - release run (``signoff run --release``) on the final database of eco_3 after commit 60c1990: SIGNOFF PASS with the release bars, 29 checks pass, record 19 of 19 within 2% of ``signoff_2``
     - +18.9 ps
     - 0
     - +2.0 ps (sign-off's)
     -
     - 0 (DRC clean, LVS clean)
     - figures of ``signoff_2``
   * - :doc:`signoff_3`
     - ``make signoff`` from an empty build folder on a new machine, commit e28c08b: the final database of eco_3 rebuilt with the same route and ECO figures; own scripts all pass; sign-off stopped at the session's end after 26 checks passed, before the clock and constraint checks (no verdict)
     - +18.9 ps (flow's)
     - 0
     - -1.0 ps after the ECO route (flow's reading, as in eco_3)
     -
     - 0 (complete route: 16,012, 2,332, 1,682, 39, 2, 2, 0); DRC and LVS checks pass
     - as in signoff_2
   * - :doc:`readback_1`
     - standalone SDC of func, shift and capture read back by ``sta`` on the delivered netlist and SPEF of the database rebuilt by signoff_3: every endpoint slack equal to the block's under the project's constraints; the copy made wrong fails
     - +18.9 ps (OpenSTA)
     - 0
     - +1.8 ps (OpenSTA)
     -
     -
     -
   * - :doc:`signoff_4`
     - ``make signoff`` on commit 8a712dd (release 1.0), on the database rebuilt by signoff_3: SIGNOFF PASS, 28 checks pass, every figure as in signoff_2; own scripts all pass, the SDC read-back among them; ``make signoff`` exit 0
     - +18.9 ps
     - 0
     - +2.0 ps (sign-off's)
     -
     - 0 (DRC clean, LVS clean)
     - 63,768 cells, 55.3%
   * - :doc:`release_2`
     - release run (``signoff run --release``) on the database of signoff_4, commit 8a712dd: SIGNOFF PASS with the release bars, 29 checks pass, record 19 of 19
     - +18.9 ps
     - 0
     - +2.0 ps (sign-off's)
     -
     - 0 (DRC clean, LVS clean)
     - figures of ``signoff_4``
   * - :doc:`eco11_1`
     - release 1.1 ECO on release 1.0's final database, commit eb0e82d: change list, placement, route of the 723 changed nets stopped by DRT-1231 on an untouched scan pin
     -
     -
     -
     -
     - no database
     - 459 new cells
   * - :doc:`bench11_1`
     - release 1.1 function checks, commit 69fb2ea: bench 18 of 18, coverage and mutants on the patched RTL; the two new runs fail on release 1.0's RTL and its ten runs pass
     -
     -
     -
     -
     -
     -
   * - :doc:`model11_1`
     - ``make model`` on commit 69fb2ea: every run as ``formal/model.mk`` asks, ``pipe_no_request_block`` finds the first fault
     -
     -
     -
     -
     -
     -
   * - :doc:`eco11_2`
     - release 1.1 ECO (``make eco-gds``, commit eaf12e9): DRT-1231 cause found (a trial with every valid access point, ``-min_access_points 100``, stopped on the same pin and was dropped), 72 kept nets routed with the 723 changed, no restart; frozen check passes
     - -213.8 ps (flow's reading)
     - -4,625 ps
     - +2.2 ps (flow's reading)
     -
     - 0 markers
     - 459 cells added, 0 moved, 928 nets rerouted
   * - :doc:`eco11_3`
     - release 1.1 ECO timing repair on the routed ECO (``make eco-gds``, commit e598a36): ECO cells resized and 12 buffers added, release 1.0 cells restored, route of 336 nets, no restart; frozen check passes
     - -13.6 ps (flow's reading)
     - -49.7 ps
     - +1.8 ps (flow's reading)
     -
     - 0 markers
     - 471 cells added, 0 moved, 0 resized, 1,117 nets rerouted
   * - :doc:`signoff11_1`
     - first whole ECO sign-off (``make eco-signoff``, commit fc10d22) on the database of ``eco11_3``: SIGNOFF FAIL on slack (setup -13.2 ps, output setup -9.4 ps), electrical (3 ports without buffer), equiv (140 CRC and receive-check registers undecided) and the pending row of the run itself; own scripts, views and their checks pass
     - -13.2 ps (sign-off)
     - -34.8 ps
     - +1.75 ps (sign-off)
     -
     - 0 markers
     - 471 cells added, 0 moved, 0 resized, 1,117 nets rerouted
   * - :doc:`signoff_5`
     - release 1.0's whole sign-off again (``make signoff``, commit fc10d22) on this machine's rebuild: SIGNOFF PASS, figures as ``signoff_4``
     - +18.9 ps (sign-off)
     -
     - +2.0 ps (sign-off)
     -
     - 0 markers
     -
   * - :doc:`eco11_4`
     - release 1.1 ECO after ``signoff11_1`` (``make eco-gds``, commit 88035d0): new loads on buffered copies, fanout buffers, pin swaps and cloning, release 1.0 cells on the ECO's paths resized in place, hold margin 4 ps; no restart, no marker; frozen check passes
     - +4.1 ps (flow's reading)
     - 0
     - +7.2 ps (flow's reading)
     -
     - 0 markers
     - 481 cells added, 0 moved, 19 resized, 1,125 nets rerouted
   * - :doc:`signoff11_2`
     - release 1.1's whole sign-off (``make eco-signoff``, commit 21b2f9e) on the database of ``eco11_4``: SIGNOFF OPEN, all checks pass but the equivalence check's 140 undecided registers (``tool:`` row, ``make eco-cone-check`` passes); own scripts and views pass
     - +4.0 ps (sign-off)
     - 0
     - +2.0 ps (sign-off)
     -
     - 0 markers
     - 481 cells added, 0 moved, 19 resized, 1,125 nets rerouted
   * - :doc:`signoff11_3`
     - release 1.1's whole sign-off again (``make eco-signoff``, commit 8c77075) after the repair's net list took in nets of swapped pins: second route redone, database byte for byte as ``eco11_4``; SIGNOFF OPEN as ``signoff11_2``
     - +4.0 ps (sign-off)
     - 0
     - +2.0 ps (sign-off)
     -
     - 0 markers
     - 481 cells added, 0 moved, 19 resized, 1,125 nets rerouted
   * - :doc:`signoff11_4`
     - release 1.1 from an empty build folder (``make eco-signoff`` on a fresh clone of 0ed330a): SIGNOFF OPEN as ``signoff11_3``, of 128 figures only the RTL simulation's wall time differs
     - +4.0 ps (sign-off)
     - 0
     - +2.0 ps (sign-off)
     -
     - 0 markers
     - 481 cells added, 0 moved, 19 resized, 1,125 nets rerouted
   * - :doc:`narrow20_1`
     - ``cxl_arbmux_narrow`` from a clean checkout (commit 3aea5be), placement density 0.75: the placed database routes without overflow, the global route after the trees does not converge; stopped
     - -3.9 ps (after the trees)
     - -9.3 ps
     - -3.5 ps (after the trees)
     - not removed after 61 extra iterations
     -
     - die 235.764 x 149.58 um, 69.5% after the trees
   * - :doc:`narrow20_2`
     - ``cxl_arbmux_narrow`` from a clean checkout (``make narrow-signoff``, commit 1b55ca0), density 0.65: SIGNOFF FAIL on hold at FF (2 endpoints), signal slew (49 pins) and clock slew at TT (4 pins); equivalence, DRC, LVS and IR pass
     - +12.4 ps (sign-off)
     - 0
     - -2.4 ps (sign-off)
     - 0
     - 0 markers
     - die 235.764 x 149.58 um (35,266 um2), 64,122 cells, 69.6%
   * - :doc:`narrow20_3`
     - ``cxl_arbmux_narrow`` from a clean checkout through ``5_3_eco`` (commit 3bba087), then ``make narrow-signoff`` at commit ce1de9f with the last ECO stage: SIGNOFF PASS, every own check passes
     - +12.9 ps (sign-off)
     - 0
     - +5.0 ps (sign-off)
     - 0
     - 0 markers
     - die 235.764 x 149.58 um (35,266 um2), 64,138 cells, 69.6%
   * - :doc:`eco54_1`
     - ``5_4_eco`` trial on ``narrow20_2``'s database, clock limit 50 ps at SS: picked SRAM clock pins and stopped on a net without a driving buffer
     -
     -
     -
     -
     -
     -
   * - :doc:`eco54_2`
     - ``5_4_eco`` trial with ``repair_design`` for slew: 57 SE pins still up to 481 ps
     - +11.7 ps (flow)
     - 0
     - +4.6 ps (flow)
     - 0
     - 0 markers
     -
   * - :doc:`eco54_3`
     - ``5_4_eco`` trial with split nets and port buffers moved, neighbours free: slack, clocks and electrical pass; views check 2.06 ps at ``ll_cm_rx_data[312]``
     - +12.9 ps (sign-off)
     - 0
     - +4.8 ps (sign-off)
     - 0
     - 0 markers
     -
   * - :doc:`equiv11_5`
     - release 1.1's equivalence alone with signoff 1.6d: 140 registers undecided, as before
     -
     -
     -
     -
     -
     -
   * - :doc:`bench21_1`
     - repaired RTL: patched bench 18 of 18, edge bench 5 of 5 (3 new cases fail on release 2.0's RTL), mutants 29 of 30, snapshot-hold check passes and fails on both gate mutants
     -
     -
     -
     -
     -
     -
   * - :doc:`trial21_1`
     - first layout of the repaired RTL, stopped in detailed routing
     - -2.0 ps (global route)
     - -16.0 ps
     - -0.2 ps
     - 0
     -
     -
   * - :doc:`cts21_1`
     - clock-tree check with SRAM pins on ``trial21_1``'s trees: 6 of 12 in func (rxclk write clocks at up to 384 ps); a measured hookup did not converge
     -
     -
     -
     -
     -
     -
   * - :doc:`cts21_2`
     - SRAM hookup with BUFx12f and rxclk pins after the pads: rxclk passes in func, shift rxclk registers at 386 ps
     -
     -
     -
     -
     -
     -
   * - :doc:`cts21_3`
     - SRAM hookup with a quadratic stage model: far pins early, 6 of 12
     -
     -
     -
     -
     -
     -
   * - :doc:`cts21_4`
     - ``flow/sram_clocks.tcl`` after the balance stage: 12 of 12, lclk skew 58.2 ps and rxclk 40.3 ps at SS (placement estimate)
     -
     -
     -
     -
     -
     -
   * - :doc:`narrow21_1`
     - release run of release 2.1 from a clean checkout, stopped in the flow's ECO stage after detailed routing; no sign-off
     - -81.6 ps (routed, before the ECO)
     - -3050.2 ps
     - -26.4 ps
     - 0
     - 0 markers
     - 65,121 cells, utilization 69.7%
   * - :doc:`cts21_5`
     - SRAM hookup with long lclk stages aimed earlier (0.25 ps per um): the three far read clocks 65 to 75 ps ahead of the lclk mean, setup +18.5 ps, hold -5.8 ps at 4_cts (placement estimate)
     -
     -
     -
     -
     -
     -
   * - :doc:`narrow21_2`
     - release run of release 2.1 from a clean checkout of 4712c2d to the final database; own clock-tree check fails (lclk 91.7 ps at SS); sign-off not finished
     - +18.4 ps (flow, final)
     - 0.0 ps
     - +5.4 ps (flow, final)
     - 0
     - 0 markers
     - 65,283 cells, utilization 69.8%
   * - :doc:`equiv11_6`
     - retry of release 1.1's equivalence check at 8c77075: did not run, release 1.1's final database not rebuilt
     -
     -
     -
     -
     -
     -
   * - :doc:`cts21_6`
     - SRAM hookup through BUFx4 chains (58c426f) on ``narrow21_2``'s placed database, judged at the global route: far lclk read clocks 34 to 48 ps ahead of the mean, lclk skew at the lead 60.8 ps, rxclk registers up to 354.9 ps
     - -9.2 ps (global route)
     - -120.6 ps
     - +1.0 ps
     -
     -
     -
   * - :doc:`bench21_2`
     - function checks of release 2.1 with the link-down repair: edge bench 8 of 8, the three link-down cases failing without the repair, bench 18 of 18, mutants 29 of 30 (control 20 of 20)
     -
     -
     -
     -
     -
     -
   * - :doc:`narrow21_3`
     - release run of release 2.1 with the link-down repair and the SRAM chain hookup from a clean checkout of 58c426f; stopped in the last ECO stage when the session landed; lclk skew at the SRAM lead 57.6 ps after the flow's ECO stage
     - +3.4 ps (5_3_eco)
     - 0.0 ps
     - +5.1 ps (5_3_eco)
     - 0
     - 0 markers
     - 63,925 cells, utilization 69.6%
   * - :doc:`narrow21_4`
     - release run of release 2.1 from a clean checkout of 55abf79 (the design and flow of 58c426f): SIGNOFF PASS, 27 checks; clock-tree check 12 of 12 with the SRAM pins, lclk skew at the lead 57.3 ps; views check FAIL on apb_pslverr (2.02 ps against 2.0), so the target ended with exit status 2
     - +33.7 ps
     - 0.0 ps
     - +4.7 ps
     - 0
     - 0 markers
     - 63,947 cells, utilization 69.6%
   * - :doc:`eco54_4`
     - trial of the last ECO stage on narrow21_4's ECO database with output buffers moved by the Elmore delay of their port nets (over 3.5 ps, 111 buffers), not kept: the APB buffers found no nearer site, views check FAIL on apb_pslverr (2.27 ps at SS), ll_io_rx_data[114] routed again at 843 ohm
     - +33.5 ps (5_4_eco)
     - 0.0 ps
     - +4.8 ps (5_4_eco)
     -
     - 0 markers
     - 63,947 cells, utilization 69.6%
   * - :doc:`eco54_5`
     - trial of the last ECO stage of 14edf12 on narrow21_4's ECO database: M2 and M3 obstructed in the west strip in front of the replay SRAM, 15 nets routed again; views check PASS, largest gap 1.80 ps (apb_pslverr, SS); then make narrow-signoff on that build folder (stages up to 5_3_eco kept from narrow21_4): SIGNOFF PASS, 27 checks, exit status 0
     - +33.4 ps (5_4_eco)
     - 0.0 ps
     - +4.7 ps (5_4_eco)
     -
     - 0 markers
     - 63,947 cells, utilization 69.6%
