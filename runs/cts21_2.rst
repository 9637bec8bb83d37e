cts21_2
=======

Second hookup of the SRAM clock pins, on the tree of ``trial21_1``
(``4_1_tree.odb``): a stage model of 50 ps plus 1 ps per um (BUFx4 up to
40 um) or 65 ps plus 1 ps per um (BUFx12f beyond), one measured correction
round, and the rxclk pins hung after the root padding so that the pad chain
serves as a delay line. Checked with ``scripts/check_clock_tree.tcl`` in func
and shift:

::

   FAIL func SS lclk: insertion 260.0 to 348.6 ps, register mean 326.1 ps, skew 85.1 ps, 10115 registers and 16 SRAM pins from lclk
   PASS func SS rxclk: insertion 278.6 to 336.3 ps, register mean 320.0 ps, skew 59.8 ps, 563 registers and 8 SRAM pins from rxclk
   FAIL shift SS rxclk: insertion 307.1 to 385.7 ps, register mean 369.4 ps, skew 67.4 ps, 563 registers and 8 SRAM pins from scan_clk

The rxclk write clocks came within the plan in func, but six BUFx12f inputs
on the BUFx2 pad nets slowed the pad chain, and in shift the rxclk registers
reached 386 ps against 325 ps before. The lclk registers moved 18 ps later in
func, and a replay SRAM hung on a level-4 net reached 343.6 ps. The
correction round measured in the stage's own view (``constraints/flow.sdc``),
which for these trees differs from the check's func view by up to 18 ps. The
change was not kept.
