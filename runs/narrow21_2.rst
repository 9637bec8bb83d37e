narrow21_2
==========

Release run of release 2.1: a fresh clone of commit 4712c2d (the SRAM clock
hookup of ``cts21_5``) with ``build`` linked to an empty folder and an empty
``HOME``, one ``make narrow-signoff``, flow threads 7 (flow/narrow.mk). The
flow reached the final database. The session that started it ended while the
sign-off and the last own checks were still running, so release 2.1 has no
SIGNOFF verdict from it. What the log showed by then:

::

   4_cts: setup: wns 18.5 ps, tns 0.0 ps   hold: wns -5.8 ps
   5_1_global_route: setup: wns -3.1 ps, tns -25.5 ps   hold: wns 2.6 ps
   5_2_route: router markers 0; setup -35.6 ps, hold -75.4 ps (before the ECO stages)
   5_3_eco: setup: wns -44.7 ps   hold: wns 5.3 ps; eco: router markers 0
   5_4_eco: setup: wns 18.4 ps, tns 0.0 ps   hold: wns 6.6 ps
   6_final: setup: wns 18.4 ps, tns 0.0 ps   hold: wns 5.4 ps, tns 0.0 ps
   6_final.odb: 65283 cells, SLVT 2.0%, utilization 69.8%
   congestion (placed database): 0 congested gcells
   check_floorplan: pass (its failing copy failed on the die width, as it must)
   FAIL func SS lclk: insertion 197.5 to 316.9 ps, register mean 299.3 ps, skew 91.7 ps, 10115 registers and 16 SRAM pins from lclk
   PASS func FF lclk: insertion 130.5 to 210.0 ps, register mean 198.3 ps, skew 59.0 ps
   PASS func SS rxclk: skew 53.8 ps; PASS func FF rxclk: skew 22.7 ps
   FAIL shift SS lclk: skew 91.7 ps; FAIL capture SS lclk: skew 91.7 ps
   check_clock_tree: FAIL, 9 of 12 trees within 80.0 ps skew and 350.0 ps insertion
   sim_scan_shift: PASS

   sign-off log at the time (signoff 1.6d, -j 8), checks finished so far:
   PASS size, placement, structure, grid, design, crossings, equiv, lvs,
        macros, parasitics, electrical, slack (63 of 63), corners, power,
        rtl, routing, coverage, bench (18 of 18), ir, gatesim (24 of 24), drc,
        mutants
   N/A  lock, frozen, rebuilt, antenna
   not finished: every other check, so no verdict

SRAM clock pins on the final database, func SS::

   u_elastic_buffer.u_slice1.u_ram/rclk at 197.5 ps, -101.9 ps from the register mean
   u_elastic_buffer.u_slice7.u_ram/rclk at 203.5 ps, -95.8 ps from the register mean
   u_elastic_buffer.u_slice0.u_ram/rclk at 211.5 ps, -87.8 ps from the register mean
   the other 13 lclk SRAM pins at 259.7 to 289.2 ps, -39.7 to -10.1 ps from the mean

The lclk skew at the lead is the latest replay SRAM clock
(``u_bank0_slice0`` at 289.2 ps, plus 40 ps) against ``u_slice1``'s read
clock plus 40 ps: 91.7 ps, over the 80 ps limit. The three long stages that
``flow/sram_clocks.tcl`` now aims 0.25 ps per um earlier came out 48 to 62 ps
ahead of their plan.

Cause. The earlier aim was derived from ``narrow21_1``'s check on
``5_2_route.odb`` with ``5_2_route.spef``, where the lclk registers read 215
to 246 ps. On this run the same check on ``5_2_route.odb`` (func only) gave
lclk registers 215.3 to 246.5 ps and a PASS at 59.3 ps, while the final
database, with its own parasitics, puts them at 299.3 ps mean, as the
placement estimate and the global-route report do. The 5_2_route figure of
the lclk register tree is therefore not a routed timing figure, and the
premise of the earlier aim was wrong. With the final parasitics the long
stages behave as the global-route report showed in both runs (about 45 ps
faster than the placement estimate). The next hookup should keep the 40 ps
lead and fit the stage model of ``flow/sram_clocks.tcl`` to the global-route
parasitics, and be judged on a final database.

Not read: the sign-off's verdict, the own checks after ``sim-scan-shift`` in
``make narrow-signoff``, and the views.

The final database is drawn in ``runs/layout_narrow21_final.png``
(``flow/picture.tcl``, clock cells red, spare groups green).
