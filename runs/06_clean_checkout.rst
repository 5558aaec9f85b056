.. ======================================================================
.. 06_clean_checkout.rst    make signoff from a clean checkout, and the ECO
.. ======================================================================

=====================================================
Run 06: make signoff from a clean checkout, and ECO
=====================================================

1 Run
=====

``make signoff THREADS=8`` ran in a fresh clone of commit 6151c76 with an
empty home folder. It rebuilt the block from synthesis to GDS, ran the
sign-off command and the own checks, and took 1 h 57 min 40 s of wall
time, with 11.8 GB as the largest resident set of any process (GNU time):
synthesis 6, floorplan and global placement 8, scan stitching and detailed
placement 3, clock tree 8, global routing 7, detailed routing 45, ECO
report, finish and GDS 6 minutes, the sign-off command 32 and the own
checks 3 minutes. Against run 05, the flow split nets over 32 loads from
detailed placement on, kept a 25% slew margin at global routing and put the
output buffer back behind each ``scan_out`` gate.

2 Results of the clean-checkout run
===================================

The sign-off command gave SIGNOFF FAIL. Slew, the port buffers, hold, IR
drop, DRC, clock slew, the RTL comparison, coverage and every other check
passed on their figures, and the remaining failures were pending rows of
run 04 that nothing failed under any more. One setup path missed::

   fail setup/func/SS: -0.003387 ns (at least 0),
     u_transpose_inv/rd_index[3]$_SDFFE_PP0P_/QN to
     u_transpose_inv/rd_data[94]$_DFF_P_/D; 1 of 19778 endpoints miss

The own checks all passed: four-state on the synthesized and the final
netlist, scan shift (16 chains of 587 flip-flops, no error), SLVT share
11.9%, and clocks (core_clk skew 74.3 ps, every register and macro within
42.1 ps of the mean against 47 ps, utilization 55.1% from 47.0%).

3 ECO
=====

The ECO stage of commit c8df2c6 swaps the LVT cells of each failing path
to their SLVT twins, which share outline and pins, so that no net is
routed again. Because pulling the outline freeze into the clone made make
start again from the floorplan, the ECO, finish and GDS stages were run by
their own commands on the routed database of the clean-checkout run. The
outline freeze repeats the computed outline, so the stages before routing
are those of the current flow. The swap gave the following figures on the
extracted layout, in ps.

====================  ============  ============
Figure                Before        After
====================  ============  ============
setup WNS at SS       -3.39         +2.78
setup TNS at SS       -3.39         0
hold WNS at FF        +3.16         +3.16
cells swapped         n/a           8
====================  ============  ============

4 Sign-off of the final layout
==============================

``signoff run --record`` on the final layout took 19 minutes on 12 threads
and ended in SIGNOFF OPEN: every check passed, and only the goals are open,
whose locked figures are those of ``LANES = 4`` (``signoff/pending``). It
wrote ``runs/signoff.csv``. Its main figures are given in the following
table.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
setup WNS at SS                +2.8 ps
hold WNS at FF                 +3.2 ps
slew at SS                     0 pins over, worst 0.256 ns
clock pin slew at TT           31.7 ps
port register skew             8.7 ps against 47 ps
IR drop, VDD / VSS             1.24% / 0.96%
DRC markers judged             0
placed cells                   72,744, utilization 55.1%
power, workload at TT          76.0 mW, 54.1 mW of it in the SRAMs
coverage                       100% of lines and branches
mutants caught                 28 of 30 and 18 of 20
=============================  ==========================================

The own checks and the M7 channel check were run again on this layout and
passed (SLVT share 11.9%, 1,926 M7 shapes and none in the channel). The
hand-off commands wrote the abstract, with M7 open from x 65.456 to
130.928 um, and the Liberty models at SS and FF.

5 Hand-off views
================

The first Liberty models of this layout were written from the functional
SDC as it stands. ``write_timing_model`` counted its BUFx2 driver into every
arc, that of ``core_clk`` too, and the ``set_drive 0`` after the SDC did not
take the driver away. ``make handoff-views`` now writes each model from a
run-time copy of the SDC without ``set_driving_cell``. On a copy of the
final database it took 3 min 46 s and 3 min 2 s in two runs on 4 threads,
and ``make handoff`` with the sign-off excerpts and the comparison of the
models with sign-off took 6 min 28 s and 7 min 5 s, on a shared machine.
Every build gave the same abstract, models and chain file byte for byte. Some arcs of the SS model before and after are given in the
following table, in ps.

====================================================  ============  ============
Arc at SS                                             Driver        No driver
====================================================  ============  ============
``src_data[0]`` setup, rising                         -136.9        -91.2
``rec_data[0]`` clock-to-output, 1.44 fF              391.3         336.0
``core_clk`` longest clock tree path                  326.2         271.0
====================================================  ============  ============

Timed in a top of their own, the new models read better than sign-off at
every port compared, by up to 31 ps of setup at SS and 12 ps of hold at
FF, since ``write_timing_model`` applies none of the SDC's OCV derates.
The integration notes, section 11, give the table. The models were not
changed for it.
