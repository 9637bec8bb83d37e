narrow21_4
==========

Release run of release 2.1: a fresh clone of commit 55abf79 with ``build``
linked to an empty folder and an empty ``HOME``, one ``make
narrow-signoff`` started at 23:44, 14 flow threads (flow/narrow.mk). Its design, constraints,
flow scripts and sign-off configuration are those of commit 58c426f, which
run ``narrow21_3`` built. The later commits change only documents, run
records, the README and ``signoff/pending``. Every stage report up to the
flow's ECO stage repeats ``narrow21_3``'s figures exactly, so the run
repeats at a fixed thread count.

::

   4_cts: setup: wns 0.5 ps, tns 0.0 ps   hold: wns 11.5 ps
   5_1_global_route: setup: wns -9.9 ps, tns -127.6 ps
   5_2_route: router markers 0; setup -15.0 ps, hold -62.0 ps (before the ECO stages)
   5_3_eco: setup: wns 3.4 ps, tns 0.0 ps   hold: wns 5.1 ps
   eco: 22 new or resized cells, 293 nets to route again
   eco: route restarts after DRT-1231: 0
   eco: router markers 0
   6_final: setup: wns 2.1 ps, tns 0.0 ps
   6_final: hold: wns 4.7 ps, tns 0.0 ps
   6_final: cells 63947, 10092 um2, utilization 69.6%
   6_final: tree lclk slow: 10128 registers, latency 272.2 to 329.5 ps, mean 298.0, skew 57.3 ps
   6_final: tree rxclk slow: 568 registers, latency 316.0 to 343.9 ps, mean 324.1, skew 27.9 ps

The project's clock-tree check on the final database counts the 16 lclk and
8 rxclk SRAM clock pins at their 40 ps lead and passes every tree:

::

   PASS func SS lclk: insertion 252.0 to 329.5 ps, register mean 298.0 ps, skew 57.3 ps, 10128 registers and 16 SRAM pins from lclk
   PASS func SS rxclk: insertion 273.0 to 343.9 ps, register mean 324.1 ps, skew 42.0 ps, 568 registers and 8 SRAM pins from rxclk
   PASS shift SS lclk: insertion 247.9 to 325.4 ps, register mean 293.9 ps, skew 57.3 ps, 10128 registers and 16 SRAM pins from scan_clk
   PASS capture FF lclk: insertion 152.8 to 221.5 ps, register mean 197.0 ps, skew 42.2 ps, 10128 registers and 16 SRAM pins from lclk
   check_clock_tree: PASS, 12 of 12 trees within 80.0 ps skew and 350.0 ps insertion

.. list-table::
   :header-rows: 1

   * - Figure at SS, func
     - ``narrow21_2`` (single long stages), final database
     - This run, final database
   * - lclk skew at the 40 ps lead, SRAM pins included
     - 91.7 ps (FAIL)
     - 57.3 ps
   * - rxclk skew at the lead
     - 53.8 ps
     - 42.0 ps
   * - setup, hold (flow's final report)
     - +18.4 ps, +5.4 ps
     - +2.1 ps, +4.7 ps

The sign-off (``signoff run signoff/cxl_arbmux_narrow.toml -j 8 --record``,
signoff 1.6d) ran beside the own checks on the same final database and
netlist:

::

   PASS  crossings    14 of 14 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 415 s
   PASS  slack        63 of 63 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 2325 s
   PASS  mutants      2 of 2 items passed, 2365 s
   PASS  clocks       27 of 27 items passed, 3815 s
   SIGNOFF PASS cxl_arbmux_narrow: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no lock folder beside it, so the lock comparison did not run
there. ``signoff run signoff/cxl_arbmux_narrow.toml --only lock`` in the
working tree at commit 55abf79, whose ``signoff/`` equals the clone's,
passed 3 of 3 (run folder ``lockchk35``). The crossings check passes with
the new Gray pointer ``u_elastic_buffer.write_flit_gray`` (14 items, one
more than ``narrow21_2``'s 13).

Worst slack by mode and corner, from the sign-off's own reports (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +33.7
     - +143.2
     - +202.6
     - +5.9
     - +8.4
     - +4.7
   * - shift
     - +794.1
     - +850.8
     - +882.5
     - +7.2
     - +9.1
     - +4.7
   * - capture
     - +33.7
     - +143.2
     - +202.6
     - +5.9
     - +8.4
     - +4.7

The figures the run wrote to ``runs/signoff.csv`` include 45,419 synthesized
cells, 10,091.7 um2 of cell area, 158.5 mW and 772,754 um of wire. The
pictures ``runs/layout_narrow.png`` (final database),
``runs/layout_narrow_placed.png`` and ``runs/congestion_narrow_placed.png``
(placed database, no congested gcell) are this run's.

Own checks on the final database, each with its failing copy: floorplan
(pass; the 2 um wider copy fails on its width), clock trees (12 of 12; the
late-leaf and late-SRAM copies fail), SLVT share (the all-SLVT copy fails),
scan shift (pass), clock controllers in gate simulation without and with SS
delays (pass), and the edge bench on release 2.0's RTL and without
``eco/rtl21_link_down.patch`` (the expected cases fail).

The views check failed, and ``make narrow-signoff`` ended with exit status 2:

::

   FAIL SS apb_pslverr setup slack: block 9512.5 ps, model 9514.5 ps
   timing SS: 2143 inputs, 2121 outputs; largest difference setup 2.02 ps (apb_pslverr), hold 0.00 ps (phy_rx_data[493])
   check_views: FAIL, 1 problems

The views' SDC readback passed (``check_sdc_readback: PASS``) and the
broken copies of both checks failed. The model takes its load from the chip and leaves out the wire from the
port buffer to the pin, which the check allows for with 2.0 ps. Run
``narrow20_3`` had the same port 0.03 ps inside that tolerance on a 491 ohm
port net, below the 700 ohm from which the last ECO stage moves an output
buffer to its pin, so this is a known weakness that has now failed. The
views of release 2.1 stay open until a layout brings that buffer to its pin
and one ``make narrow-signoff`` ends with exit status 0. The miss stands in
``signoff/pending`` as ``check-views:cxl_arbmux_narrow:apb_pslverr``.

Stage times at 14 threads: synthesis to the tree stage 48 minutes, global
route 17, detailed route 74, the flow's ECO stage with its complete reroute
74, the last ECO stage 44, finishing, GDS and mode reports 12, sign-off 64
minutes. The own checks and the views ran beside and after the sign-off, and
the target ended at 05:44, 6.0 hours after it started.
