release_1
=========

The first release run, on the build machine of ``signoff_2`` with its final
database, after commit 60c1990 had strengthened the clock-controller SDF
check (design, constraints, flow scripts and sign-off configuration as in
``signoff_2``)::

   signoff run signoff/cxl_arbmux.toml --release --out build/signoff/release -j 12

It took 3,136 s and ended in **SIGNOFF PASS** with ``release`` true in
``report.json``: 29 checks passed, ``record`` among them (19 of 19 items within
the bars of ``runs/signoff.csv`` as written by ``signoff_2``); frozen,
rebuilt, levels, faults and antenna (the kit has no antenna rules) had
nothing to judge.

The build machine was replaced before its log and report were copied into
this record, so no lines of the tool's output are quoted here; the verdict
and counts above were read off its report on that machine, and the figures
of the run are those of ``signoff_2`` in ``runs/signoff.csv``.
