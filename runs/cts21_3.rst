cts21_3
=======

Third hookup of the SRAM clock pins, on the tree of ``trial21_1``
(``4_1_tree.odb``): every pin on a BUFx4, on the net whose loads with a stage
of 50 ps, 0.7 ps per um and 0.006 ps per um squared put it closest to the
plan, with no limit on distance, and the rxclk pins hung after the root
padding. Checked with ``scripts/check_clock_tree.tcl`` in func, shift and
capture:

::

   FAIL func SS lclk: insertion 219.1 to 340.5 ps, register mean 316.7 ps, skew 89.1 ps, 10115 registers and 16 SRAM pins from lclk
   FAIL func SS rxclk: insertion 225.8 to 346.7 ps, register mean 330.4 ps, skew 80.8 ps, 563 registers and 8 SRAM pins from rxclk
   check_clock_tree: FAIL, 6 of 12 trees within 80.0 ps skew and 350.0 ps insertion

The far pins now came early: the lclk read clocks of the elastic buffer on
the lclk root and trunk at 219 to 252 ps against a plan of 277 ps, and the
rxclk write clocks on the root and the first pad nets at 226 to 239 ps against
290 ps. The quadratic term overstated the long wires. The buffers on the lclk
root and trunk moved the lclk registers 7 ps later, the pad chain followed
them, and the rxclk registers reached 347 ps. The measured stages of this run
(buffer, wire and pin) were 68 ps at 28 um, 101 to 104 ps at 47 to 51 um,
137 ps at 95 um, 163 ps at 119 um and 184 ps at 133 um.

The next hookup (``cts21_4``) keeps the balance stage of commit f5f4b55,
which leaves the register trees as they were, and moves pins afterwards with
a stage of the larger of 45 ps plus 0.82 ps per um and 40 ps plus 1 ps per
um, which fits these stages within 14 ps.
