signoff11_2
===========

The whole sign-off of release 1.1 on commit 21b2f9e::

   make eco-signoff SIGNOFF_JOBS=12

The ECO's stages had been built by ``make eco-gds`` on commit 88035d0
(:doc:`eco11_4`), whose ECO inputs commit 21b2f9e keeps (it changed only the
goals, the pending list, records and the README), and release 1.0's by
``make gds`` on commit 69fb2ea; every stage key matched, so nothing was
rebuilt. ``make eco-picture`` drew ``runs/layout_eco.png``. The sign-off
command (``signoff run signoff/cxl_arbmux_eco.toml --out build/signoff/eco -j
12 --record``) took 1,538 s beside the own scripts, and ended::

   PASS  bench        18 of 18 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  frozen       4 of 4 items passed, 182 s
   PASS  electrical   19 of 19 items passed, 381 s
   PASS  slack        63 of 63 items passed, 384 s
   PASS  rtl          7 of 7 items passed, 450 s
   PASS  gatesim      24 of 24 items passed, 513 s
   PASS  routing      6 of 6 items passed, 736 s
   PASS  mutants      2 of 2 items passed, 774 s
   PASS  drc          3 of 3 items passed, 786 s
   OPEN  equiv        5 of 6 items passed, 974 s
           error registers: 140 of 10841 registers' next states are undecided: u_flit_builder.u_crc.contribution_reg[0], ... and 135 more [open: tool: ...]
   PASS  clocks       27 of 27 items passed, 1533 s
   PASS  sdc          32 of 32 items passed, 1538 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.004034 hold_slack_ns=0.002034 ...
   SIGNOFF OPEN cxl_arbmux-eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN, not PASS: the one item that fails is the
equivalence check's, on the 140 registers that its proof leaves undecided,
which stands in ``signoff/pending`` with a reason starting ``tool:`` (see
:doc:`signoff11_1`). ``make eco-cone-check``, which stands in for it, passed
on this database (10,795 of 10,835 registers of release 1.0 with the same
input cone, the other 40 listed as changed by the patch, 2 new), and its
failing case failed as it must.

Slack from the sign-off's slack check (ns; worst path of each):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, capture
     - +0.004034 (``phy_tx_hold`` to ``replay_flit[5]``)
     - +0.11081
     - +0.16825
     - +0.012676
     - +0.010554
     - +0.002034 (``scan_in[14]`` to ``capture_data[24]`` SI)
   * - shift
     - +0.80333
     - +0.85745
     - +0.88755
     - +0.012881
     - +0.010504
     - +0.006936

Output setup at SS in func and capture: +0.12 ns. Release 1.0's own sign-off
(``signoff_5``) reads setup +0.018939 ns and hold +0.002033 ns; the thinnest
hold, at FF, is the same release 1.0 path in both and did not get thinner.
Goals: cells_moved 0 (at most 0), cells_resized 19 (at most 44), cells_added
481 (at most 503), nets_rerouted 1,125 (at most 1,525).

Own scripts on the ECO database, all passed, and ``make eco-signoff`` ended
with exit status 0: ``scripts/check_clock_tree.tcl`` (12 of 12 trees; lclk
260.0 to 314.1 ps, skew 54.2 ps at SS in func), the floorplan check (64,249
cells, SLVT 2.1%, utilization 55.4%) and its SLVT failing case, the scan
shift simulation on the final netlist (16 chains, 1,508 shifts) and its
failing case, the clock-controller simulations on the final netlist without
and with the routed SDF and its failing case, the CI's own checks and their
failing cases, ``make eco-cone-check`` and its failing case, and the views of
the ECO database (``build/eco/views``) with ``make views-check`` and the SDC
read-back, each with its failing case.
