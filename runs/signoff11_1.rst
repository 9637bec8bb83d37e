signoff11_1
===========

The first whole run of the ECO's sign-off, on commit fc10d22 and the ECO
database of :doc:`eco11_3`::

   make eco-signoff SIGNOFF_JOBS=8

Every stage key matched, so nothing was rebuilt; the run read release 1.0's
final database of the rebuild on this machine and the ECO's final database of
``eco11_3``. The sign-off command
(``signoff run signoff/cxl_arbmux_eco.toml --out build/signoff/eco -j 8
--record``) took about 28 minutes beside the own scripts, and ended::

   PASS  frozen       4 of 4 items passed, 187 s
   FAIL  electrical   18 of 19 items passed, 544 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: ll_cm_tx_sof, ll_io_tx_sof, phy_tx_hold
   FAIL  slack        59 of 63 items passed, 545 s
           fail output_setup/func/SS: -0.009386 ns (at least 0), u_lclk_reset_sync.reset_stage2$_DFF_PN0_/QN to ll_io_tx_ready; 2 of 2105 endpoints miss, by 0.01351 ns in all
           fail output_setup/capture/SS: (the same path)
           fail setup/func/SS: -0.013209 ns (at least 0), phy_tx_hold to u_replay_buffer.replay_ptr[7]$_SDFFE_PN0P_/D; 6 of 24090 endpoints miss, by 0.03481 ns in all
           fail setup/capture/SS: (the same path)
   ERROR equiv        5 of 6 items passed, 1183 s
           error registers: 140 of 10841 registers' next states are undecided: u_flit_builder.u_crc.contribution_reg[0], ... and 135 more
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row cxl_arbmux-eco:record:run: remove the row
   SIGNOFF FAIL cxl_arbmux-eco (not signed off): 26 passed; failed: equiv, slack, electrical, record; not applicable: antenna, rebuilt, levels, faults

The 26 other checks passed, among them bench (18 of 18), rtl, gatesim (24 of
24), lvs, drc, routing, clocks, crossings, mutants and goals (7 of 7). The own
scripts on the ECO database all passed: ``scripts/check_clock_tree.tcl`` (12 of
12 trees, lclk skew 54.1 ps at SS), the floorplan check, the scan shift
simulation (16 chains, 1,508 shifts) and its failing case, the
clock-controller simulations with and without SDF, and the views with their
checks and the SDC read-back, each with its failing case.

Causes
------

- Ports without a buffer, setup at SS: the change list connects new gates to
  a signal's own net. ``phy_tx_hold``, ``ll_io_tx_sof`` and ``ll_cm_tx_sof``
  each drove one buffer beside the port in release 1.0; the new gates sit
  105 to 134 um away, so the port drove a 39.4 fF wire (``phy_tx_hold``: 100.2
  ps and a 132.9 ps slew at the port, against 36.3 ps in release 1.0), which is
  most of the -13.2 ps on ``replay_ptr[7]``.
- Output setup on ``ll_io_tx_ready`` (-9.4 ps): the reset inverter ``_54161_``
  (INVx1) after ``u_lclk_reset_sync.reset_stage2`` took 18 new loads beside
  its 4, and its slew reached 228 ps; release 1.0 had buffered the reset on
  to the new gates' place (``net4073``).
- Equivalence: the undecided registers are the 64 contribution registers of
  each CRC unit and 12 receive-check and egress registers behind them. Their
  cones are the same in the ECO as in release 1.0, but the synthesis of the
  patched RTL builds the XOR trees of 251 inputs with other shared terms (292
  of 488 partial sums of ``contribution_reg[0]`` in common), and the check's
  ABC proof (conflict limit 50,000) cannot decide them.
- Record: the pending row for a missing whole run.

Changes that follow
-------------------

- ``eco/eco.tcl``: a new load of a signal takes the buffered copy of that
  signal whose release 1.0 pin is nearest, if it is at least 10 um nearer than
  the signal's own net, and a new load of an input port always takes the
  port's buffer (run ``eco11_4``).
- ``eco/cone_check.py`` (``make eco-cone-check``, with a failing case) stands
  in for the undecided equivalence points, with a ``tool:`` row in
  ``signoff/pending``.
- ``ECO_HOLD_MARGIN`` goes from 2 to 4 ps, because the hold at FF had got
  thinner (+1.75 ps in the flow's reading against +2.6 ps).
- The pending row for the missing run is removed.
