signoff_3
=========

``make signoff SIGNOFF_JOBS=12`` from an empty build folder on a new build
machine, on commit e28c08b (the design, constraints, flow scripts and sign-off
configuration of release 1.0). Every stage was rebuilt from the committed
files: synthesis, floorplan, placement, clock trees, routing, the ECO with its
complete detailed route, fill and the final database, then the sign-off
command with ``--record`` and the own scripts beside it. A CI run on a clean
clone of the same commit, with an empty HOME, went alongside for the first
34 minutes and ended with exit 0.

Stage times (8 threads; end of each stage's database)::

   start                    14:01
   synthesis                14:11   1_synth.odb
   floorplan                14:12   2_floorplan.odb
   global placement         14:21   3_1_global_place.odb
   detailed placement       14:22   3_2_detail_place.odb
   clock trees              14:36   4_cts.odb
   global route             14:51   5_1_global_route.odb
   detailed route           16:38   5_2_route.odb
   ECO and its route        18:40   5_3_eco.odb
   final database, GDS      18:48   6_final.odb, 6_final.gds

The rebuilt database matches the one that ``signoff_2`` judged in every
figure compared (no byte comparison was made: the old files are gone). The router gave
the same counts of violations per iteration as in ``route_4`` and ``eco_3``,
and the ECO and the flow's final report the same figures::

   5_2_route  DRT-0199 violations 15931, 2113, 1489, 52, 3, 3, 1, 0
   5_3_eco    RSZ-0038 Inserted 27 buffers in 25 nets.
              RSZ-0032 Inserted 41 hold buffers.
              DRT-0199 violations 16012, 2332, 1682, 39, 2, 2, 0
              5_3_eco: setup: wns 18.9 ps, tns 0.0 ps
              5_3_eco: hold: wns -1.0 ps, tns -1.0 ps
   6_final    critical transmit CRC: slack 135.6 ps
              critical replay read to the PHY port: slack 703.1 ps
              critical elastic-buffer read into the receive CRC: slack 117.5 ps

The sign-off command ran as
``signoff run signoff/cxl_arbmux.toml --out build/signoff/full -j 12 --record``
from 18:57. When the session's time was up at 19:49 it had passed 26 checks
and was still in the four clock and constraint checks (exceptions, clocks,
constrained, sdc), which took until 3,746 s in ``signoff_2``; the run was
stopped there, so it gave no verdict and wrote no ``runs/signoff.csv``. The
committed ``runs/signoff.csv`` stays the one of ``signoff_2``.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  design       14 of 14 items passed, 106 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 176 s
   PASS  placement    4 of 4 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  crossings    13 of 13 items passed, 253 s
   PASS  lvs          7 of 7 items passed, 543 s
   PASS  grid         7 of 7 items passed, 552 s
   PASS  parasitics   3 of 3 items passed, 869 s
   PASS  electrical   19 of 19 items passed, 870 s
   PASS  slack        63 of 63 items passed, 873 s
   PASS  corners      14 of 14 items passed, 873 s
   PASS  macros       11 of 11 items passed, 931 s
   PASS  gatesim      20 of 20 items passed, 939 s
   PASS  rtl          7 of 7 items passed, 1055 s
   PASS  power        5 of 5 items passed, 1055 s
   PASS  mutants      2 of 2 items passed, 1188 s
   PASS  drc          3 of 3 items passed, 1426 s
   PASS  ir           2 of 2 items passed, 1612 s
   PASS  routing      6 of 6 items passed, 1920 s
   (stopped before exceptions, clocks, constrained, sdc, goals, faults and record ended)

Own scripts under the same ``make signoff``, all ended::

   make check-clock-tree         check_clock_tree: PASS, 12 of 12 trees within 80.0 ps skew and 350.0 ps insertion
   make check-final              check_floorplan: pass
   make check-slvt-fail          FAIL SLVT share is 100.0%, above 28% (as required)
   make sim-scan-shift           sim_scan_shift: PASS
   make sim-scan-shift-fail      failing chains: 5 (as required)
   make sim-occ-netlist          RESULT: PASS, 84 checks
   make sim-occ-netlist-sdf      RESULT: PASS, 90 checks at SS and at FF; shortest switchover pulse
                                 lclk 0.5065 ns, rxclk 0.5033 ns (SS)
   make sim-occ-netlist-sdf-fail the broken SDF fails (as required)
   make own-checks own-checks-fail  RTL clock-controller simulation 42 checks, four-state reset 17 checks,
                                 model self-test, and their failing copies: pass
   make views                    built
   make views-check              check_views: PASS, 4269 pins compared, tolerance 2.0 ps
   make views-check-fail         FAIL pin ll_io_tx_data[7] layer: LEF M6, DEF M5
                                 FAIL SS ll_io_tx_data[7] setup slack: block 1020.1 ps, model 1040.1 ps (as required)

What this run shows: the committed files rebuild, from an empty build folder
on another machine, the final database that ``signoff_2`` signed off, with the
same router, ECO and critical-path figures, and every own script passes on
it with the scripts of release 1.0. It does not by itself give a verdict: the
verdict of the release stays that of ``signoff_2`` and ``release_1``.
