cts21_1
=======

The clock-tree check now counts the 16 lclk and 8 rxclk SRAM clock pins in
the insertion verdict, and in the skew verdict at their planned lead of 40 ps
ahead of the register mean at SS (scaled by the register mean at FF). Run on
the balanced clock trees (``4_2_balance.odb``) of ``trial21_1``, the first
layout of the repaired RTL, with the hookup of flow/cts_balance.tcl as it
stood at commit f5f4b55, in func mode:

::

   FAIL func SS lclk: insertion 270.3 to 334.2 ps, register mean 309.6 ps, skew 84.2 ps, 10115 registers and 16 SRAM pins from lclk
   FAIL func SS rxclk: insertion 278.4 to 383.6 ps, register mean 311.5 ps, skew 122.4 ps, 563 registers and 8 SRAM pins from rxclk
   sram func SS rxclk: u_elastic_buffer.u_slice0.u_ram/wclk at 383.6 ps, +72.1 ps from the register mean

The hookup picks, for each pin, the tree net whose loads come closest to the
plan less a fixed 90 ps for the buffer and pin, and takes a net more than
60 um away only when none is nearer. Pins far from every early net therefore
hang on late nets. Two lclk read clocks of the elastic buffer reach 325 ps
(15 ps after the register mean), and the three rxclk write clocks farthest
from the rxclk root hang on leaf nets and reach 356 to 384 ps, beyond the
350 ps insertion limit.

A first change measured the stage behind each buffer and moved pins more
than 15 ps off the plan to the net that the measured stage put nearest, for
four rounds, with a BUFx12f for wires over 40 um. It did not converge: the
SRAM buffers on the upper nets moved the lclk register mean by 10 ps between
rounds, and a linear model of 0.5 ps per um underestimated the long wires
(a BUFx12f 122 um from the rxclk root gave a 191 ps stage). The run was
stopped after three rounds, with pins still 45 to 62 ps off the plan.
