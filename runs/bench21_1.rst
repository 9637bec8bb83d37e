bench21_1
=========

Function checks of the repaired RTL (``rtl/`` with ``eco/rtl.patch`` and
``eco/rtl21.patch``) in the working build, before the layout.

::

   make eco-function-ci
   PASS  bench        18 of 18 items passed, 78 s
   make edge-bench edge-bench-fail edge-bench-v20-fail     (exit 0)
   signoff run signoff/cxl_arbmux_narrow.toml --only design,mutants
   PASS  mutants      96.7% (29 of 30), control mutants 100% (20 of 20)
   make own-checks own-checks-fail                          (exit 0)

.. list-table::
   :header-rows: 1

   * - Case or check
     - Release 2.0's RTL (``design_v20.json``)
     - Repaired RTL
   * - ``status_request_held``
     - ``held status: ALMP_ERRORS reads 1, expected 0``, own request cm Reset sent, no status cm Reset, partner in L2 with Reset pending
     - BENCH PASS
   * - ``nak_on_number``
     - ``nak on number, offset 0: slot decided in cycle 2373 carries new 17, expected replay 16``, then 1 partner sequence error
     - BENCH PASS at NAK offsets -1 to +3
   * - ``short_link_down``
     - ``short link-down, 20 cycles: ll_io_rx delivered a flit of link-up 1 (index 1036) in link-up 2``
     - BENCH PASS for link-downs of 20, 5 and 40 cycles
   * - ``timer_decision``, ``status_replay_end``
     - BENCH PASS
     - BENCH PASS
   * - The patched bench (18 runs)
     -
     - 18 of 18
   * - ``make sim-snapshot-hold`` (``apb``, ``workload``, ``reset_l``, ``reset_p``)
     -
     - PASS, 319, 262, 301 and 116 loads checked, the nearest change 27.5 ns before a load

The snapshot check fails on the status-copy gate held open (``FAIL cycle 805:
snapshot changed 7.50 ns before the status_copy load``, all four runs), and a
copy of the script with the snapshot gate held open instead, run by hand,
fails in all four runs as well (nearest change 5.5 to 15.5 ns before a load,
20 ns required). The one survivor of the mutation check is the status-copy
gate (survivor 20, ``test_enable inverted at pin SE of
u_apb_regs.u_status_gate.u_icg``). No mutant of the repaired lines in
``vlsm.v``, ``replay_buffer.v``, ``elastic_buffer.v`` or ``rx_flit_check.v``
survived this draw.

The status-copy check was first written as an assertion in the patched
bench. The sign-off's design check rejected it (the bench reaches inside the
design at four places), and its mutants check could not build the bench on
the flattened netlist, so the check became an own simulation beside the
bench. Not run: the three new cases on the gate-level netlists (the
sign-off's gate simulation runs the patched bench only), and a NAK in the
numbering cycle in latency-optimized mode.
