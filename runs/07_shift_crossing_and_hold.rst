.. ======================================================================
.. 07_shift_crossing_and_hold.rst    shift crossing timing and hold repair
.. ======================================================================

=========================================================
Run 07: shift-mode crossing timing and hold repair
=========================================================

1 Run
=====

``make signoff THREADS=8`` ran in a fresh clone of commit d34fa78 with an
empty home folder. Against run 06 the commit changes the constraints of both
modes, the clock tree stage, hold repair and the make dependencies, as given
below. The earlier stages and the RTL are unchanged.

2 Crossings in shift mode
=========================

The shift constraints of run 06 repeated the functional crossing exceptions,
a 941 ps bound and no hold check from ``pclk`` to ``core_clk`` and back. The
hop from each lockup latch of chain 6 into the next scan input was therefore
held to a functional figure and never checked for hold. Sign-off of run 06
gave these lines for the two hops (``timing/shift/FF/sta.tsv``)::

   slack max setup       0.901837  u_apb_if/request_address[6]$_DFF_P_/SI     scan_lockup_6_0/Q
   slack max setup       0.899339  u_regs/acknowledge_read_data[15]$_DFF_P_/SI scan_lockup_6_1/Q
   slack min hold        0.015845  scan_lockup_6_0/D  u_regs/acknowledge$_SDFFE_PN0P_/QN
   slack min hold        0.022416  scan_lockup_6_1/D  u_apb_if/request_strobe[1]$_DFF_P_/QN

Shift mode now times both clocks together, in phase, with an exception only
on the inputs of the three synchronizers' first stages, whose flops are
outside the chains. The functional exceptions now name the registers of each
crossing instead of the two clocks. Timed with the new constraints, the
layout of run 06 passed ``sdc``, ``constrained`` and ``exceptions`` and kept
its functional slack, but missed hold in shift at every corner::

   fail hold/shift/FF: -0.11451 ns (at least 0), u_apb_if/request_address[7]$_DFF_P_/QN
     to u_curve_store/u_curve_ram/u_macro/addr_in[4]; 380 of 19772 endpoints miss

The ``pclk`` tree of run 06 reached its registers at 71 ps at FF and the
curve SRAM's clock pin at 192 ps. After the trees are built, a chain of
BUFx4 at the ``pclk`` root now brings the mean latency of its registers at
FF up to that of ``core_clk``'s: in this run 8 buffers, from 76.8 to 183.2
ps against 182.2 ps (flow estimate). Hold repair then drops the functional
hold exceptions of the held fields and lockups, so those crossings are
repaired as shift mode times them.

3 Hold repair
=============

At FF the SDFHx1 scan input needs 1 to 15 ps of hold (Liberty, data slew 5
to 320 ps, falling data the larger) and the flop gives ``QN`` 27 to 37 ps
after the clock at light load. With 8 ps of hold uncertainty a hop meets
hold unaided when the capture clock is no more than a few ps later than the
launch clock. The chains of run 06 were stitched by location before the
tree existed, and only 2,241 of 9,374 hops stayed on one leaf net. Between
neighbours on one leaf the clock arrival differed by at most 1.8 ps, and on
two leaves by -27.4 to +27.6 ps (95% within 16.1 ps), from
``make scan-hold-report`` on the layout of run 06. Hold repair, with only
BUFx2 available and margins of 15 ps after the tree and 10 ps at global
routing, added one to three buffers to most hops.

Three changes were made together:

- Each chain is ordered again after the tree, leaf by leaf between its
  fixed elements (``flow/scan_reorder.tcl``): 2,200 hops on one leaf before,
  7,167 after, of 9,374.
- Hold repair alone may use the LVT HB delay cells, which the placement
  stages still bar. Repair chose HB4xp67 throughout.
- Both hold margins are 10 ps. The largest gap between the flow's hold
  slack and sign-off's in run 06 was 7 ps, at the SRAM data pins, and 5 ps
  at the scan inputs.

The figures at global routing, from ``make scan-hold-report`` and the
stage's timing report, are given in the following table. Run 06's column is
the global routing database that the clean checkout of run 06 rebuilt after
the outline freeze (commit caab95e), whose stages equal run 06's.

===================================  ============  ============
Figure at global routing             Run 06        Run 07
===================================  ============  ============
hold cells                           10,938        1,954
hold cell area                       797.5 um2     198.3 um2
hold cells leading to a scan input   8,332         924
standard cells                       72,744        63,380
standard cell area                   10,062 um2    9,416 um2
utilization (with macros)            55%           52%
setup WNS at SS (estimate)           +3.7 ps       +2.1 ps
hold WNS at FF (estimate, func)      +10.9 ps      +8.5 ps
routing overflow                     0             0
wirelength                           475,891 um    489,200 um
===================================  ============  ============

On the final layouts, ``make scan-hold-report`` gave the clock skew at FF
between chain neighbours (capture minus launch, from the extracted layout)
that is given in the following table.

==============================  ==================  ==================
Neighbours                      Run 06              Run 07
==============================  ==================  ==================
on one leaf, hops               2,241               7,167
on one leaf, skew               -1.2 to +1.8 ps     -5.1 to +5.1 ps
on two leaves, hops             7,133               2,207
on two leaves, skew             -27.4 to +27.6 ps   -30.0 to +32.6 ps
on two leaves, 95% within       16.1 ps             17.0 ps
hold cells, final layout        10,938              1,954
==============================  ==================  ==================

4 Routing, ECO and sign-off
===========================

Detailed routing ended with no violation. On the extracted layout 12 paths
through the transposition read multiplexers (``rd_index`` to ``rd_data``)
missed setup at SS by up to 17.2 ps, against 3.4 ps in run 06. The ECO
stage then stopped in the timer::

   worst slack max -17.24
   Signal 11 received
    2# sta::PathExpanded::expand(sta::Path const*, bool)

The stage queried the hold slack of one path's pins while the later paths
of the same round were still to be read, and that query had freed them.
Commit 02405e2 reads the pins of every path first. The clone was updated to
it, and because the stages depend on their inputs' content, only the ECO
and the stages after it ran again. The ECO swapped 44 cells to SLVT, and
setup at SS went from -17.2 ps (TNS -72.6 ps) to +2.9 ps.

The sign-off run with ``--record`` gave SIGNOFF FAIL on one check alone,
``rebuilt``, because the committed timing models were still those of run 06.
Every other check passed, and the own checks passed. The main figures are
given in the following table, in ps where not stated.

===============================  =============  =============
Figure                           Run 06         Run 07
===============================  =============  =============
setup WNS, func, SS              +2.8           +2.9
setup WNS, shift, SS             n/a            +795.8
hold WNS, func, FF               +3.2           +0.7
hold WNS, shift, FF              +3.2           +0.7
slew, worst at SS                0.256 ns       0.267 ns
clock pin slew at TT             31.7           36.2
port register skew, core_clk     8.7            15.2
IR drop, VDD / VSS               1.24%, 0.96%   1.18%, 0.91%
placed cells                     72,744         63,380
cell area                        10,062 um2     9,416 um2
utilization                      55.1%          52.4%
SLVT share                       11.9%          13.7%
power at TT                      76.0 mW        74.7 mW
DRC markers judged               0              0
===============================  =============  =============

The lockup hops of the chain that now holds the ``pclk`` flops (chain 11)
gave the following lines in shift mode (``timing/shift/CORNER/sta.tsv``).
The hop from each latch into the next scan input now has a hold check and
half the 10 ns shift period for setup, since the latch opens while its
launching clock is low.

==============================================  =========  =========  =========  =========
Hop                                             Setup SS   Hold SS    Setup FF   Hold FF
==============================================  =========  =========  =========  =========
core_clk flop to ``scan_lockup_11_0``           4,606      60.5       4,655      25.1
``scan_lockup_11_0`` to first ``pclk`` flop     4,524      5,022      4,603      5,009
last ``pclk`` flop to ``scan_lockup_11_1``      4,654      56.2       4,659      22.9
``scan_lockup_11_1`` to next core_clk flop      4,434      5,112      4,575      5,040
==============================================  =========  =========  =========  =========

The worst hold in both modes, +0.7 ps at FF, is a scan hop between two
leaves whose clock arrivals differ by 43 ps (``u_dct_row`` into
``u_transpose_inv``), whose routed parasitics took away the 10 ps that
hold repair left at global routing. The gap between the estimate at global
routing and sign-off is thus 9.3 ps on this hop, against the 7 ps of run 06
from which the margins were set, and the 10 ps margins are just enough. The
flow's own timing of the extracted layout gives the same figure as
sign-off, so the ECO stage sees it.

The clean-checkout ``make signoff`` took 1 h 13 min 47 s up to the stopped
ECO stage, with 11.5 GB as the largest resident set.
