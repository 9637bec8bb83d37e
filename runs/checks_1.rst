checks_1
========

Sign-off's ``clocks``, ``electrical`` and ``ir`` checks and the own clock-tree
check on the routed database of ``route_4``, taken through
``flow/finish.tcl`` of commit 7f5d547 (nets renamed, fill, final database,
DEF, netlist, SPEF) and the KLayout stream without the ECO, in a folder of
its own, while the ECO of ``eco_2`` was running::

   signoff run signoff/cxl_arbmux.toml -D layout=build/flow_noeco --only clocks,electrical,ir -j 3
   make check-clock-tree CLOCK_TREE_DB=build/flow_noeco/6_final.odb

The finishing stage reads::

   6_final: setup: wns 16.8 ps, tns 0.0 ps
   6_final: hold: wns -8.2 ps, tns -47.9 ps
   6_final: tree lclk slow: 10104 registers, latency 260.3 to 313.0 ps, mean 293.7, skew 52.7 ps
   6_final: cells 63700, 9947 um2, utilization 55.3%

IR drop
-------

::

   FAIL  ir           2 of 3 items passed, 1346 s
           fail pending/drop/*: nothing fails under the pending row cxl_arbmux:ir:drop/*: remove the row

   VDD  Worstcase IR drop: 9.99e-03 V   Percentage drop  : 1.43 %
   VSS  Worstcase IR drop: 1.14e-02 V   Percentage drop  : 1.63 %

The grid of ``ir_1`` meets the 2% limit after placement and routing (2.42% and
2.23% in ``signoff_1``). The pending row is removed.

Electrical
----------

::

   FAIL  electrical   13 of 20 items passed, 1121 s
           fail pending/port_buffers: nothing fails under the pending row cxl_arbmux:electrical:port_buffers: remove the row
           fail slew/func/SS: 11 pins over; worst u_pass_through.pt_stage1[100]$_DFF_P_/D 0.3546 ns (at most 0.32)
           fail slew/func/FF: 20 pins over; worst _49333_/A 0.3266 ns (at most 0.32)

The port buffers pass, and the tie cells no longer appear (4.75 ns in
``signoff_1``). Slew is still over at 11 pins at SS, among them three
pass-through first-stage inputs (up to 354.6 ps), two placement buffers and two
elastic-buffer read registers, and at 20 pins at FF by at most 6.6 ps; the
same pins miss in shift and capture. Slew is repaired with a 10% margin at
the tree and at global route, but not on the extracted wires: the ECO
repairs hold and setup only. Next change: ``repair_design`` in the ECO, on
the extracted parasitics.

Timing, read from the same sessions
-----------------------------------

The check ``slack`` was not run, but the timing sessions of these checks
wrote their path reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).
The least slack in them:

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
     - +16.8 ps
     - +131.8 ps
     - +185.0 ps
     - +9.3 ps
     - +7.5 ps
     - -0.4 ps
   * - shift
     - +803.3 ps
     - +857.5 ps
     - +887.5 ps
     - +10.0 ps
     - +6.8 ps
     - -1.2 ps
   * - capture
     - +16.8 ps
     - +131.8 ps
     - +185.0 ps
     - +9.3 ps
     - +7.5 ps
     - -0.4 ps

One path misses hold at FF in each mode, from an input port into the
pass-through's first stage (``pt_in[515]`` to ``u_pass_through.pt_stage1[515]``
in func and shift, ``pt_in[199]`` to ``pt_stage1[199]`` in capture's report).
The flow's own timing of the same database reads -8.2 ps at FF, so sign-off
reads 7.8 ps less pessimistically here than the flow; the ECO repairs to a
2 ps margin in the flow's reading.

Clock trees
-----------

``scripts/check_clock_tree.tcl``: PASS, 12 of 12 trees within 80.0 ps skew
and 350.0 ps insertion::

   PASS func SS lclk: insertion 260.3 to 313.0 ps, mean 293.7 ps, skew 52.7 ps, 10104 registers from lclk
   PASS func FF lclk: insertion 172.5 to 209.9 ps, mean 195.5 ps, skew 37.4 ps, 10104 registers from lclk
   PASS func SS rxclk: insertion 295.1 to 311.4 ps, mean 302.3 ps, skew 16.2 ps, 563 registers from rxclk
   PASS shift SS lclk: insertion 256.2 to 308.9 ps, mean 289.7 ps, skew 52.7 ps, 10104 registers from scan_clk
   PASS shift SS rxclk: insertion 288.7 to 304.9 ps, mean 295.8 ps, skew 16.2 ps, 563 registers from scan_clk

Sign-off's ``clocks`` check was still in its first audit session (func at SS,
about 40 minutes a mode on one thread) when the pass ended, and was stopped
with the ECO; it gave no verdict, so the ``clocks`` rows stay as they were.
