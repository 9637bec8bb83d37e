bench11_1
=========

The release 1.1 function checks, on commit 69fb2ea (the RTL and bench
patches of ``eco/`` as in eb0e82d), 8 threads, on the build machine of the
session of 2026-12-22:

- ``signoff run signoff/cxl_arbmux_eco.toml --only lock,design,bench,mutants,coverage
  --out build/signoff/eco_function_11 -j 6``: the patched bench on the patched
  RTL;
- ``make eco-bench-v10-fail``: the patched bench on release 1.0's RTL, whose
  two new runs must fail and whose other ten must pass.

Patched RTL (release 1.1)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        18 of 18 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 117 s
         note: survivor 20 (all): .../eco/src/rtl/clock_gate.v:8: u_rx_flit_check.g_hold[0].u_hold_gate.test_enable
               inverted at pin SE of u_apb_regs.u_status_gate.u_icg
   figures: lines 99.25%, branches 98.44%, mutants 96.7% (29 of 30), control mutants 100% (20 of 20)

   nak_decision  INFO partner slots at phase 0: 1 replays, 0 partner sequence errors
                 INFO partner slots at phase 3: 1 replays, 0 partner sequence errors
                 INFO partner slots at phase 2: 1 replays, 0 partner sequence errors
                 INFO partner slots at phase 1: 1 replays, 0 partner sequence errors
                 INFO four damaged design flits: 4 replays, 0 partner sequence errors
   status_hold   INFO replay of 105 flits, 11 STATUS reads with the status held

The surviving mutant is the one of release 1.0 (verification document,
section "Mutation check").

Release 1.0's RTL with the patched bench (``build/eco/bench_v10.log``,
``eco/bench_verdicts.py``)::

   test=nak_decision: fail (expected fail)
      BENCH FAIL cycle 3841: flit 57 decided 0 cycles after the partner's NAK 52 reached the design, a gap at the partner
      BENCH FAIL cycle 4370: counter 020 reads 2, expected 1
      BENCH FAIL cycle 4713: flit 210 decided 0 cycles after the partner's NAK 175 reached the design, a gap at the partner
      BENCH FAIL cycle 10408: no second NAK within 12 cycles of the lost one
      BENCH FAIL cycle 11600: four damaged design flits gave 5 replays and 1 partner sequence errors, not 4 and 0
      BENCH FAIL cycle 11740: partner counted 122 sequence errors, the damaged flits explain 120
   test=status_hold: fail (expected fail)
      BENCH FAIL cycle 2010: STATUS io_state 1 while replay_active is high
   the other ten runs: pass (expected pass)
   bench_verdicts: 12 runs as expected

So the first fault (a new flit granted in the decision cycle of a NAK) shows
as the gap at the partner and the extra replay, the second (a status taken
during a replay) as ``STATUS`` changing while ``replay_active`` is high, and
the third (a NAK request dropped in the cycle of a sent NAK) as the missing
second NAK. Release 1.0's own bench on release 1.0's RTL is unchanged and is
the ``bench`` check of ``make ci`` (``signoff/cxl_arbmux.toml``).

The transmit-pipeline model runs of the same change are in :doc:`model11_1`.
