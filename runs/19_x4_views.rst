.. ======================================================================
.. 19_x4_views.rst    derivative's hand-off views and plain SDC
.. ======================================================================

==========================================
Run 19: hand-off views of the derivative
==========================================

1 Run
=====

The hand-off targets take their names from ``DESIGN``, and
``make DESIGN=tundra_elenc_x4 handoff`` builds the derivative's views. The
targets were first made to work on run 15's final layout, with
``RESULTS`` naming a copy of it and ``HANDOFF_SIGNOFF`` its sign-off run,
in 43 min 41 s on four threads at 3.1 GB. The committed views were then
built on run 18's final layout (SHA-256 ``19c481427bf5de6e...``) with
``make DESIGN=tundra_elenc_x4 views-update``, and ``handoff-compare``,
``handoff-sdc-compare`` and their selftests were run against run 18's
sign-off. Figures are run 18's unless a line names run 15. The release
run (run 20) built the same views from a clean checkout.

The released block's ``make handoff-views`` on its own final database gave
an abstract and timing models equal to the committed ones (``cmp``), and
the other seven hand-off files equal to those of the build before the
change. Its trial top and the trial top's selftest gave the figures of
runs 10 to 12 again.

2 Constraints
=============

The derivative's constraints read the released ones through Tcl
procedures, which another timer does not have. The timer therefore writes
one plain SDC for each mode (``write_sdc``) after reading the flow's own
constraints on the final database, with the SS and FF corners loaded
together, and the file names the derivative's own objects (``u_core/...``).
The port budgets count from the register clock pins that the mean clock
arrival picks, written as ``-reference_pin``. With both corners loaded the
pick is the register nearest the mean at SS and FF together, as given in
the following table.

=====  ==========  ===========================================  ========  ========
Mode   Clock       Reference pin                                SS, ps    FF, ps
=====  ==========  ===========================================  ========  ========
func   core_clk    ``u_core/u_mapper/tile_curve[177]``          +0.265    -0.254
func   pclk        ``u_core/u_apb_if/request_write_data[21]``   -0.656    -0.800
shift  core_clk    ``u_core/u_level_store/qp_table[0][3]``      -0.025    -0.092
shift  pclk        ``u_core/u_apb_if/apb_prdata[8]``            -0.580    +0.330
=====  ==========  ===========================================  ========  ========

The columns give each pin's distance from its clock's mean arrival.

``make handoff-sdc-compare`` times the final layout once with the flow's
constraints and then with the plain file, each in a session of its own
with both corners loaded, and lists every path end with its check,
startpoint and slack, setup and hold at SS and at FF. The constraints as
the timer holds them are written back out and compared as text. The plain
file is read once by OpenROAD with the database, where every path end
must be the same to 0.001 ps, and once by OpenSTA alone with the Verilog
netlist and no project procedure. OpenSTA orders the netlist's graph apart
from the database's and may keep the other of two paths a few fs apart
(0.003 ps at one clock gate enable in shift mode on run 15's layout), so
there the ends must have the same checks with slacks within 0.01 ps. On
run 18's layout one end in each mode had another startpoint at the same
slack. The results are given in the following
table.

=====  ========  =========  ============================  ==========  ======
Mode   Reader    Path ends  Ends with another startpoint  Largest     Result
                            or slack                      difference
=====  ========  =========  ============================  ==========  ======
func   OpenROAD  90,080     0                             0           PASS
func   OpenSTA   90,080     1                             0.000 ps    PASS
shift  OpenROAD  48,266     0                             0           PASS
shift  OpenSTA   48,266     1                             0.000 ps    PASS
=====  ========  =========  ============================  ==========  ======

The held constraints were the same text in every session. On run 15's
layout they were 2 clocks, 4 uncertainties, 2 case analyses, 374 input delays (370 in shift), 358
output delays, 6 maximum delays and 6 false paths (2 of each in shift),
189 driving cells, 179 loads and the derates. Neither mode has a
generated clock. In a first form, the sessions ran on four threads. At
one shift endpoint the search then kept either of two paths 0.005 ps
apart, from one session to the next, and the comparison failed on
identical files::

   source only: slow max setup u_core/u_quant/product_carry[0][25]$_DFF_P_/D u_core/u_quant/tile_reciprocal[5]$_DFFE_PP_/QN 8998.035
   plain only:  slow max setup u_core/u_quant/product_carry[0][25]$_DFF_P_/D u_core/u_quant/tile_reciprocal[13]$_SDFFCE_PP0P_/QN 8998.030

On one thread both sessions gave 8998.035 ps, as sign-off did, so the
comparison now runs its timer on one thread. ``make
handoff-sdc-compare-selftest`` moves the ``-max`` input delay of
``src_valid`` from 470 to 469 ps in a copy of the functional file, and the
comparison fails on it::

   slack: fast max setup {u_core/u_in_buffer/src_valid_pin$_DFF_P_/D} 349.517 against 348.517
   slack: slow max setup {u_core/u_in_buffer/src_valid_pin$_DFF_P_/D} 262.333 against 261.333
   FAIL sdc_func sta, func mode, tundra_elenc_x4_func.sdc against the source: 90080 path ends at SS and FF, 3 differ in startpoint or slack (largest 1.000 ps), 2 over the limit (slack within 0.010 ps), held constraints differ

On run 15's layout, sign-off read the constraints one corner a session and picked its own
reference pin at each corner (``u_core/u_mapper/product_src[0][2]`` at SS
and ``u_core/u_rate_ctrl/g_history[1].stored[10]`` at FF for
``core_clk``). Against run 15's sign-off report, the plain functional
file gave every internal path the same slack to 0.001 ps and the same
worst slacks where sign-off judges them (setup at SS +15.752 ps, hold at
FF +1.402 ps). Port paths moved by up to 0.123 ps at SS and 0.752 ps at
FF. In shift mode ``scan_en`` holds every clock gate's SE at 1, through
which OpenSTA passes no clock edge, so the registers behind the gates are
untimed in any OpenSTA session with either form of the constraints
(12,067 setup ends against sign-off's 22,327). Sign-off times them.

3 Timing models
===============

The models are written, as the released block's are, one corner a
session from the functional SDC without its ``set_driving_cell``, now the
plain file. The plain models read better than the layout by the amounts
in the following table, in ps, which became the port margins.

=============  =====  ======  ======  ======  ========  =====================
Check          Dir    Ports   Least   Median  Most      Port of the most
=============  =====  ======  ======  ======  ========  =====================
Setup at SS    in     180     14.0    15.3    262.1     ``core_rst_n``
Setup at SS    out    163     3.6     8.0     14.5      ``base_ready``
Hold at FF     in     178     5.2     6.4     13.8      ``apb_pwdata[4]``
Hold at FF     out    163     4.9     13.2    110.1     ``src_ready``
=============  =====  ======  ======  ======  ========  =====================

The setup margin of ``presetn`` (9,092.3 ps) is left out of the first
row. Against run 18's sign-off report, ``make handoff-compare`` gave::

   PASS views_ss_setup 343 ports, worst difference -0.2 ps (limit +1.0)
   PASS views_ff_hold 341 ports, worst difference -0.2 ps (limit +1.0)

The worst difference is at ``bits_valid``, the median pessimism is 0.2 ps
at both corners, and no port reads more than 20 ps worse than sign-off.
On run 15's layout the comparison failed on both models without margins
(``handoff-compare-selftest``), which the release run repeats.

4 Abstract and trial top
========================

The abstract opens M7 over the channel from x 70.192 to 140.400 um, and
M4 and M5 around the 368 signal pins, which lie on the same edges as the
released block's. The figures of this section are run 15's, and the
release run's trial top on run 18's abstract is given in run 20. The trial top places the two copies 69 rows (149.04
um) apart, with a gap of 8.64 um, on a die of 228.840 x 298.080 um, and
takes the channel from the block's width by the floorplan's rule.

Its first route had no violation in the router's count and reached every
pin, but failed the clearance check::

   FAIL clearance 4 wire shapes closer to a block obstruction than its spacing
     M4 of ch0_coef_ready closer than 0.072 um to the obstruction of u_channel0 at x 216.348, y 79.872 um

The block's ``coef_qp[2]`` runs on the M4 tracks beside the
``coef_ready`` and ``coef_data[12]`` pins, 24 nm from them and within 51
nm of the edge. The abstract kept that metal obstructed, merged with the
wide obstruction, from which the chip keeps the wide-metal spacing of 72
nm, so neither pin could be joined. The real wire needs only the minimum
spacing of 24 nm, which the metal check against the block's own shapes
confirmed (0 top wires closer). ``scripts/abstract_access.py`` now writes
kept metal that lies closer than the wide spacing to another pin's end on
the edge as an obstruction of its own width (``DESIGNRULEWIDTH 0.024``),
two rectangles in this abstract and none in the released block's, whose
abstract is unchanged. The clearance check reads that width. The checks
of the second route are given in the following table.

==========  =============================================================
Check       Result
==========  =============================================================
drc         0 violations in the router's report and last count
access      736 block pins and 1,248 top pins, none missed, no warning
clearance   0 wire shapes
m7          271 M7 shapes, none over a block outside its channel
bus         256 of 256 bus nets cross both blocks in the channels
metal       1,271 top wire shapes against 1,232 block shapes, none closer
==========  =============================================================

The router found a planar access point at all 2,784 block pin accesses
and finished with 116,087 um of wire in 7 min 21 s on four threads. The
results of the bad inputs of ``make trial-top-selftest`` are given in the
following table.

====================================  ==========  =================================
Input                                 Router      Checks that fail
====================================  ==========  =================================
abstract before the pin cut           0 viol.     clearance (736 wire shapes)
route stopped after the first pass    5 viol.     drc
one bus net moved 20 um west          0 viol.     access, clearance, m7, bus
block shapes moved onto the wires     n/a         metal (430 shapes)
====================================  ==========  =================================

5 Not done
==========

No DRC deck was run on the trial top merged with the block's GDS, the
top was not timed, and the plain SDC was read by no timer other than
OpenSTA. The plain file has one reference pin a mode, while sign-off picks
one at each corner, so port paths may differ from sign-off's by under
1 ps (0.752 ps at FF on run 15's layout).
