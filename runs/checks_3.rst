checks_3
========

Sign-off's ``slack`` and ``electrical`` checks on the final database of
``eco_3`` (``build/flow``: ECO with slew, hold and setup repair and a complete
detailed route, then ``flow/finish.tcl``; scripts of commit af758cb), in a
folder of its own::

   signoff run signoff/cxl_arbmux.toml --only slack,electrical --out <own folder> -j 6

::

   FAIL  electrical   19 of 20 items passed, 597 s
           fail pending/slew/*: nothing fails under the pending row cxl_arbmux:electrical:slew/*: remove the row
   FAIL  slack        63 of 64 items passed, 600 s
           fail pending/hold/*: nothing fails under the pending row cxl_arbmux:slack:hold/*: remove the row
   figures: period_ns=1 setup_slack_ns=0.018939 hold_slack_ns=0.002033

Every timing and electrical item passes; the two failures are the pending
rows of hold and slew, which are removed.

.. list-table:: Least slack, sign-off's timing of the final database
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +18.9 ps
     - +131.5 ps
     - +185.5 ps
     - +12.2 ps
     - +10.3 ps
     - +2.0 ps
   * - shift
     - +803.3 ps
     - +857.5 ps
     - +887.6 ps
     - +12.8 ps
     - +10.1 ps
     - +2.6 ps
   * - capture
     - +18.9 ps
     - +131.5 ps
     - +185.5 ps
     - +12.2 ps
     - +10.3 ps
     - +2.0 ps

Worst paths, as the items name them::

   setup/func/SS    0.018939 ns  u_rx_flit_check.u_flit_crc.running_crc[51]$_DFFE_PP_/QN to u_rx_flit_check.hold_deliver[1]$_SDFFE_PN0P_/D
   hold/func/FF     0.002033 ns  scan_in[14] to u_rx_capture.capture_data[24]$_DFF_P_/SI
   hold/shift/FF    0.002642 ns  u_flit_builder.build_data[8]$_DFF_P_/QN to u_rx_flit_check.check_data[31]$_DFF_P_/SI
   slew/func/SS     0 pins over; worst u_pass_through.pt_stage1[364]$_DFF_P_/D 0.2911 ns (at most 0.32)
   slew/func/FF     0 pins over; worst _39048_/B1 0.2801 ns (at most 0.32)
   capacitance      0 pins over; worst hold15405/Y 7.83 fF (at most 23.04)

The pass-through input that missed hold before the ECO (``pt_in[515]`` to
``pt_stage1[515]``, -0.4 ps in ``checks_1``) is no longer the worst path;
hold at FF now ends on scan inputs, with 2.0 ps to spare. The ECO's slew
repair took the worst first-stage input from 354.6 ps to 291.1 ps at SS.
The flow's own report of the merged constraints read -1.0 ps at one
endpoint; sign-off reads each mode's constraints at each corner, and the
flow's per-mode reports of the same database (``reports/6_final_*_hold.rpt``)
also read no miss (+1.8 ps at least, in func).

Own scripts on the same database::

   make check-final            check_floorplan: pass; 6_final.odb: 63768 cells, SLVT 1.9%, utilization 55.3%
   make check-clock-tree       check_clock_tree: PASS, 12 of 12 trees within 80.0 ps skew and 350.0 ps insertion
     PASS func SS lclk: insertion 259.9 to 313.9 ps, mean 293.8 ps, skew 54.0 ps, 10104 registers from lclk
     PASS func FF lclk: insertion 172.2 to 210.5 ps, mean 195.6 ps, skew 38.3 ps, 10104 registers from lclk
     PASS func SS rxclk: insertion 294.9 to 311.0 ps, mean 302.0 ps, skew 16.2 ps, 563 registers from rxclk
     PASS shift SS lclk: insertion 255.9 to 309.9 ps, mean 289.8 ps, skew 54.0 ps, 10104 registers from scan_clk

Not run on this database here: the other sign-off checks (DRC, LVS,
routing, antenna, IR, clocks and the rest), the whole run with
``--record``, and the own gate-level simulations, views and view check on
the final netlist.
