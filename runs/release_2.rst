release_2
=========

The release run on the final database that ``signoff_4`` judged, right after
it, on commit 8a712dd (design, constraints, flow scripts and sign-off
configuration of release 1.0)::

   signoff run signoff/cxl_arbmux.toml --release --out build/signoff/release -j 12

It started at 21:51 and took 4,410 s (a CI run on a clean clone of the same
commit, with an empty HOME and at the lowest priority, shared the machine for
its first 57 minutes and ended with exit 0). It ended in **SIGNOFF PASS** with
``release`` true and nothing under ``not_run`` in ``report.json``: 29 checks
passed, ``record`` among them (19 of 19 items, every figure within its bar of
``runs/signoff.csv`` as ``signoff_4`` wrote it); frozen, rebuilt, levels,
faults and antenna (the kit has no antenna rules) had nothing to judge.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  structure    7 of 7 items passed, 113 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 268 s
   PASS  crossings    13 of 13 items passed, 339 s
   PASS  equiv        6 of 6 items passed, 412 s
   PASS  placement    4 of 4 items passed, 619 s
   PASS  grid         7 of 7 items passed, 706 s
   PASS  lvs          7 of 7 items passed, 753 s
   PASS  gatesim      20 of 20 items passed, 1128 s
   PASS  parasitics   3 of 3 items passed, 1174 s
   PASS  electrical   19 of 19 items passed, 1176 s
   PASS  corners      14 of 14 items passed, 1180 s
   PASS  slack        63 of 63 items passed, 1181 s
   PASS  rtl          7 of 7 items passed, 1198 s
   PASS  power        5 of 5 items passed, 1377 s
   PASS  mutants      2 of 2 items passed, 1823 s
   PASS  macros       11 of 11 items passed, 1824 s
   PASS  drc          3 of 3 items passed, 2020 s
   PASS  ir           2 of 2 items passed, 2335 s
   PASS  routing      6 of 6 items passed, 2443 s
   PASS  exceptions   3 of 3 items passed, 4395 s
   PASS  clocks       27 of 27 items passed, 4397 s
   PASS  constrained  26 of 26 items passed, 4398 s
   PASS  sdc          32 of 32 items passed, 4410 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_tx_gbps=64 bench_rx_gbps=64 bench_tx_latency_max=4 bench_rx_latency_max=5 synth_cells=45158
     die_area_um2=44102 core_area_um2=42201 cell_area_um2=9954.4 wire_length_um=7.5525e+05 power_mw=157.97
     period_ns=1 setup_slack_ns=0.018939 hold_slack_ns=0.002033 timed_endpoints=78607 exceptions=22
     excepted_endpoints=876 max_delays_ns=6
   SIGNOFF PASS cxl_arbmux: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are those of ``signoff_4``. The first release run, ``release_1``,
gave the same verdict on the database of ``signoff_2`` on the previous build
machine; this one is on the database rebuilt from the committed files, with
its log kept.
