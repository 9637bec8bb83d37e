bench21_2
=========

Function checks of release 2.1's RTL with the link-down repair (``rtl/`` with
``eco/rtl.patch``, ``eco/rtl21.patch`` and ``eco/rtl21_link_down.patch``),
before its layout. The edge bench and its failing designs ran in the CI dry
run ``ci34`` (a fresh clone of commit 4569868, empty ``HOME``, ``bash
.ci/run``, exit 0 after 58 minutes); the bench, coverage and mutation checks
of the narrow configuration ran in the same build folder afterwards.

::

   make edge-bench edge-bench-fail edge-bench-v20-fail edge-bench-v21-fail   (exit 0, in ci34)
   signoff run signoff/cxl_arbmux_narrow.toml --only design,bench,mutants,coverage -j 4
   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
   PASS  coverage     lines 99.57 % (694 of 697), branches 98.81 % (332 of 336)
   PASS  mutants      96.667 % (29 of 30), control mutants 100 % (20 of 20)

.. list-table::
   :header-rows: 1

   * - Case
     - Release 2.1 without ``eco/rtl21_link_down.patch`` (``design_v21.json``)
     - Repaired RTL
   * - ``link_down_mid_flit``
     - ``mid-flit link-down, offset 0, 2 cycles: ll_io_rx delivered the flit begun in cycle 4965 (link-up 1) in cycle 4977``
     - BENCH PASS
   * - ``link_down_egress``
     - ``egress link-down, offset -3, 2 cycles: ll_io_rx delivered beat 3 of flit 32 of link-up 6 in place of beat 1 in cycle 2168``
     - BENCH PASS
   * - ``link_down_transmit``
     - ``transmit link-down, slot phase 0, 1 cycles: phy_tx_valid high for 1 cycles from cycle 874, not whole slots``
     - BENCH PASS
   * - ``timer_decision``, ``status_replay_end``, ``status_request_held``, ``nak_on_number``, ``short_link_down``
     - BENCH PASS
     - BENCH PASS

The surviving mutant is again the inverted test enable of the status-copy
clock gate (``u_apb_regs.u_status_gate``), which ``make sim-snapshot-hold``
kills (passed in ``ci34`` with its failing copy). The sign-off's crossing
check, which must accept the new Gray crossing of ``write_flit_gray``, needs
the final netlist and did not run here.
