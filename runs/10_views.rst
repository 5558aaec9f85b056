.. ======================================================================
.. 10_views.rst    abstract pin access, trial top and model margins
.. ======================================================================

=====================================================
Run 10: abstract pin access, trial top, model margins
=====================================================

1 Layout
========

``make rebuild THREADS=8`` of commit 6281cf7 ran from an empty ``build/``
on a new machine of the same kind (15 cores, 48 GB), which took 31 min
from synthesis to GDS, against about 95 min for run 09. The final database
has the SHA-256 ``38d152dc0e949707...`` of runs 07 to 09. A full sign-off
run on it (``make signoff-full``) gave every figure of run 09 and failed
only ``rebuilt``, because the models built with margins differed from the
committed ones. Its timing reports served the comparison below.

2 Timing models
===============

The plain models of ``write_timing_model`` were timed in a top that holds
only the model, in the functional SDC's environment, at all 366 signal
ports instead of eight. 23 ports have no setup path on the layout or in
the model (``apb_paddr[1:0]`` and ``apb_pprot`` are unused, and the scan
ports and ``test_mode`` are held by case analysis) and 25 no hold path
(the two resets too). Against sign-off's report, the plain models read
better at every other port, as given in the following table, in ps.

=============  =====  ======  ======  ========  ==========================
Check          Dir    Ports   Median  Most      Port of the most
=============  =====  ======  ======  ========  ==========================
Setup at SS    in     178     16.7    32.1      ``coef_ready``
Setup at SS    out    163     6.3     6.9
Hold at FF     in     178     5.4     13.7
Hold at FF     out    163     12.4    128.2     ``src_ready``
Setup at SS    reset  2               9,062.5   ``presetn``
=============  =====  ======  ======  ========  ==========================

``make handoff-views`` now adds the difference and 0.2 ps to each port's
arcs. In the first form an output's tables moved by the measured
difference, and hold at FF still failed at five outputs::

   worst difference: +6.2 ps at src_ready
   FAIL views_ff_hold 5 ports read better than sign-off by more than 1.0 ps: apb_pslverr base_ready coef_valid rec_valid src_ready

The top's 0.95 early derate scales the model's clock-to-output arc, so
128.4 ps taken from the table moved the arrival by only 122.0 ps. An
output's tables now move by the difference over the derate. Then::

   PASS views_ss_setup 343 ports, worst difference -0.2 ps (limit +1.0)
   PASS views_ff_hold 341 ports, worst difference -0.2 ps (limit +1.0)

The median pessimism is 0.2 ps and no port reads more than 20 ps worse
than sign-off. ``make handoff-compare-selftest`` fails both plain models.
Sign-off's report held the worst path of every port, and a session on the
layout gave the same slack at each.

3 Abstract
==========

The abstract was cut back by 72 nm around each signal pin on M4 and M5.
Neighbouring keep-outs merge into one notch 156 nm deep along each pin
group. A listing of the block's own M4 and M5 shapes near the outline
(``scripts/edge_shapes.py``) showed six M4 wires of other port nets inside
the west notch, from x 0.141 um (``base_valid``, ``base_data[15]``,
``[23]``, ``[31]``, ``[34]`` and ``[39]``), which the cut had opened to
the chip.

With every block shape in the keep-outs kept obstructed, the trial top
stopped at the first pin::

   [ERROR DRT-0073] No access point for u_channel0/apb_paddr[10] (tundra_elenc).

The pin's own wire, obstructed, abutted the pin's inner end. A pin's own
net is now left open within its keep-out, and other nets stay obstructed,
0.0033 um2 on M4 and none on M5. No shape of another net lies in an
opening on the final database.

4 Trial top
===========

The trial top of the integration notes, section 13, was routed from the
abstract in 6 min 24 s on four threads::

   #macroValidPlanarAp    = 1392
   #macroNoAp             = 0
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 109627 um.
   PASS drc 0 violations in drc.rpt, 0 in the router's last count
   PASS access 736 block pins and 1248 top pins, 0 without a wire on their layer, 0 access warnings in the log
   PASS clearance 0 wire shapes closer to a block obstruction than its spacing
   PASS m7 286 M7 shapes, 0 over a block outside its channel
   PASS bus 256 of 256 bus nets cross both blocks on M7 inside the channels

The results of the three bad inputs of ``make trial-top-selftest`` are
given in the following table.

==================================  ==========  ================================
Input                               Router      Checks that fail
==================================  ==========  ================================
abstract of release 1.0             0 viol.     clearance (736 wire shapes)
route stopped after the first pass  17 viol.    drc
one bus net moved 20 um west        0 viol.     access, clearance, m7, bus
==================================  ==========  ================================

The router's own count passes the abstract of release 1.0. It places each
access point on the pin's outer edge and runs its wire 12 nm into the
outline, into the obstruction, which it does not count. The global router
gave no M7 capacity over a block whose M6 is obstructed and sent all 256
bus nets round the blocks on M5, so the bus is given straight M7 guides.
No DRC deck was run on the top merged with the block's GDS.
