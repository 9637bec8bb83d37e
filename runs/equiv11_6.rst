equiv11_6
=========

A retry of release 1.1's equivalence check at commit 8c77075, in a fresh
clone with an empty build folder, signoff 1.6d::

   make eco-synth FLOW_THREADS=4
   signoff run signoff/cxl_arbmux_eco.toml --only design,equiv -j 4

::

   ERROR equiv        0 of 1 items passed, 22 s
           error run: files.odb: there is no file build/eco/flow/6_final.odb

The check needs release 1.1's final database, which takes release 1.0's whole
layout and the ECO to rebuild; that was not run. The check did not run, so it
decides nothing about the 140 undecided registers, and the tool row in
``signoff/pending`` stands as ``equiv11_5`` left it.
