readback_1
==========

The first run of the read-back of the standalone SDC
(``scripts/check_sdc_readback.py``), on the final database of ``eco_3`` as
rebuilt by ``signoff_3`` in ``build/flow`` and the views that ``make views``
had built from it in ``build/views``. The script was run directly, with the
same arguments as ``make views-sdc-check`` and ``make views-sdc-check-fail``
give it, in a folder of its own, while another run used the build folder::

   python3 scripts/check_sdc_readback.py --views build/views --db build/flow/6_final.odb --work WORK
   python3 scripts/check_sdc_readback.py --views build/views --db build/flow/6_final.odb --work WORK \
       --bad tests/cases/sdc_bad.txt

Six sessions, two at a time with one thread each, took about 11 minutes: a
block session in ``openroad`` 3 min 45 s, a standalone session in ``sta``
1 min 51 s. The check passed, with every endpoint slack equal::

   func setup: block 26386 endpoints, worst 18.939 ps, TNS 0.000 ps; standalone 26386 endpoints, worst 18.939 ps, TNS 0.000 ps
   func hold: block 26177 endpoints, worst 1.793 ps, TNS 0.000 ps; standalone 26177 endpoints, worst 1.793 ps, TNS 0.000 ps
   func: 52378 endpoint checks compared, all equal
   shift setup: block 6788 endpoints, worst 803.329 ps, TNS 0.000 ps; standalone 6788 endpoints, worst 803.329 ps, TNS 0.000 ps
   shift hold: block 6777 endpoints, worst 2.463 ps, TNS 0.000 ps; standalone 6777 endpoints, worst 2.463 ps, TNS 0.000 ps
   shift: 13565 endpoint checks compared, all equal
   capture setup: block 26388 endpoints, worst 18.939 ps, TNS 0.000 ps; standalone 26388 endpoints, worst 18.939 ps, TNS 0.000 ps
   capture hold: block 26178 endpoints, worst 1.793 ps, TNS 0.000 ps; standalone 26178 endpoints, worst 1.793 ps, TNS 0.000 ps
   capture: 52381 endpoint checks compared, all equal
   tolerance: 1.0 ps
   check_sdc_readback: PASS

The copy of the func file made wrong on purpose (``tests/cases/sdc_bad.txt``)
failed as it must, in 3 min 12 s::

   bad input: 'set_clock_uncertainty -hold 10.0000 lclk' made 'set_clock_uncertainty -hold 5.0000 lclk'
   bad input: 3 lines holding '[get_ports {apb_prdata[0]}]' deleted
   FAIL func hold apb_prdata[0]: timed in the block only
   FAIL func setup apb_prdata[0]: timed in the block only
   FAIL func hold ll_cm_rx_data[0]: block 48.146 ps, standalone 53.146 ps
   ...
   FAIL func: 24169 endpoint slacks outside the tolerance in all
   check_sdc_readback: FAIL, 13 problems

In the summary lines, "endpoints" counts path ends, one for each endpoint
in each path group, so an endpoint that two clocks capture counts twice
(26,386 + 26,177 = 52,563 in func); "endpoint checks compared" counts the
distinct pairs of check and endpoint (52,378 in func), each with its worst
slack, and that is the figure the other documents quote.

The hold figure of 1.793 ps at FF is the flow's reading with OpenSTA, the
same in both sessions; sign-off's slack check gave +2.0 ps on the same
database in ``signoff_2``. The shift file, whose reference pins are chosen
over three corners, gave the same endpoint slacks as the project's shift
constraints to the last digit printed. This run replaces the one-off
comparison of ``views_1``, whose session script was not kept.

Not covered: exceptions compared path by path, and the TT corner.
