.. ======================================================================
.. integration.rst    notes for placing tundra_elenc in the chip
.. ======================================================================

=====================================
Tundra-ELENC integration notes
=====================================

1 Block
=======

Tundra-ELENC is delivered as one hardened macro, ``tundra_elenc``, with an
outline of 196.452 x 130.950 um (25,725.389 um2). The chip places two
copies, one for each encode channel. Both copies are the same GDS,
abstract and timing models, and each has its own clocks, resets, supply
straps, scan ports and reserved M7 channel. Every figure in these notes
comes from the final layout of run 07 and its full sign-off run, unless it
names another run. Release 1.0 (commit 2f77a14) is that layout: runs 08
and 09 rebuilt it from clean checkouts of the commit with the same final
database (SHA-256 ``38d152dc0e949707...``) and the same sign-off figures,
and gave SIGNOFF PASS with ``--release``. Release 1.1 (commit e8ee81f) has
the same layout and new views: the abstract opens the pins (section 2)
and the timing models carry port margins (section 11). Runs 10, 11 and 16
rebuilt the same database.

Both blocks are handed over as ECO 1 on their frozen layouts (release 2.1,
section 15). The ECO adds 75 cells in the APB front end and routes the
nets that they touch, and moves no frozen cell, pin or strap. Figures
that it changes are given in section 15 from run 22. The others are the
frozen layout's.

The four-lane derivative ``tundra_elenc_x4`` has the same ports, pin
edges, clocks and rules in an outline of 210.600 x 140.400 um. It is
signed off (run 18) and handed over with views of its own in release 2.0.
Sections 1 to 13 describe ``tundra_elenc``, and section 14 gives what
differs for the derivative.

Both copies are placed in R0. The outline is not a whole number of M5 or
M7 pitches, so in a mirrored or rotated orientation the pins and the tracks
of the reserved channel leave the chip's tracks. In R0 they stay on them
when the block's origin lies on a multiple of 0.96 um in x (the M5, M7 and
M9 pitches) and of 2.16 um in y (the M4 pitch and the row). Placed one above
the other at the same x, the two copies line up their reserved channels,
so one bus crosses both straight. The copies are then placed 138.24 um
apart in y (64 rows of 2.16 um), which leaves a gap of 7.29 um between
them. The gap carries the lower copy's north pins and the upper copy's
south pins sideways, 144 wires that M4 and M6 hold in 3.9 um. The trial
chip top of section 13 was routed with this spacing.

2 Pins
======

Signal pins are 24 x 84 nm shapes on the die edge, on M4 on the west and
east edges and on M5 on the north and south edges. Each pin is reached
from outside the outline on its own layer. The abstract opens M4 and M5
for 72 nm around each pin, the spacing that the ASAP7 technology LEF asks
of wide metal (it sets ``USEMINSPACING OBS OFF``, so an obstruction counts
as wide), but keeps the block's own wires and vias in that area
obstructed. The pins are grouped on the edges as given in the following
table, with the span that each group takes along its edge.

==========================================  ======  =====  =====  ==================
Ports                                       Edge    Layer  Pins   Span
==========================================  ======  =====  =====  ==================
``src_*``, ``base_*``                       west    M4     96     y 61.056 to 70.296
``coef_*``, ``rec_*``                       east    M4     128    y 60.384 to 72.696
``apb_*``, ``pclk``, ``presetn``,           north   M5     110    x 90.336 to 145.464
``bits_*``, ``core_clk``, ``core_rst_n``
``scan_*``, ``test_mode``                   south   M5     34     x 22.560 to 108.120
==========================================  ======  =====  =====  ==================

The ports themselves, their widths and their protocols are given in the
interface specification, sections 1 and 2. Every input but ``coef_ready``
and ``rec_ready`` is registered at the pin, and every output comes from a
flip-flop.

3 Reserved M7 channel
=====================

A third of the M7 tracks, one full-height channel from x 65.456 to 130.928
um, is reserved for the chip's frame-memory bus. It spans 1,023 M7 tracks
(pitch 64 nm, the first at x 65.488 um) and has no block shape on M7, signal
or supply. The M7 channel check showed this on run 07 (2,014 M7 shapes
checked, none in the channel). The abstract leaves M7 open over the channel
and obstructs it elsewhere. The first and last tracks lie 16 nm from the
abstract's M7 obstruction beside the channel, less than the 32 nm spacing
of M7, so 1,021 tracks (x 65.552 to 130.864 um) are usable.

The chip may route vertical M7 wires through the channel, entering and
leaving at the north and south edges. OpenROAD's global router gives no M7
capacity over a block whose M6 is obstructed, and sends such a bus round
the blocks. The bus must therefore be pre-routed or given straight M7
route guides in the channel, as the trial chip top of section 13 does. M6 below and M8 above are obstructed
over the whole outline, so a wire in the channel can make no via inside the
block. Block signals and the doubled M6 supply straps run below the
channel and the M8 supply straps above it. The bus couples to them, which
the chip's extraction sees from the block's layout and not from the
abstract.

4 Power
=======

The supply pins are the block's M9 straps, 18 for VDD and 18 for VSS, each
1.6 um wide at a pitch of 10.8 um and running from y 2.151 to 128.799 um.
VDD straps start at x 5.36 um and VSS straps at x 3.36 um. M8 and M9 carry
the power that the chip delivers, and no block signal uses them.

The static IR drop inside the block was analysed by sign-off with every M9
strap held at the supply over its whole length, at the workload's power of
74.7 mW at TT. The block uses 1.18% of VDD (8.24 mV) and 0.91% of VSS (6.35
mV) of the specification's 3% for each rail. The drops of the levels add,
so where the chip holds each rail to 3% overall, its own drop down to the
block's M9 pins may take the rest, 1.82% on VDD and 2.09% on VSS.

Each strap carries about 6 mA. A strap of 0.4 ohm a square that is fed only
at its ends drops about 24 mV at mid-height, more than the whole budget, so
the chip must join each strap to its own grid along its length, at least
every 40 um.

5 Clocks
========

``core_clk`` and ``pclk`` are asynchronous to each other in the functional
mode. ``pclk`` runs at up to 100 MHz and no faster than ``core_clk``, at
any phase to it, and may stop while no transfer is in flight. The APB
request, its acknowledge and the core's reset state cross
through two-flop synchronizers, and the fields held with the request and
with the acknowledge cross as qualified data. Each crossing is bounded by a
maximum delay of one core period, 941 ps, and has no hold check. The
exceptions name the registers of each crossing (the request and the
acknowledge into their synchronizers, the held request and acknowledge
fields, the core's reset state into its synchronizer, and the scan lockup
latches), so any other path between the clocks is timed as within one clock.
The clocks of each mode are given in the following table.

=======  ============  ========  ==================  =================
Mode     Clock         Period    Setup uncertainty   Hold uncertainty
=======  ============  ========  ==================  =================
func     ``core_clk``  941 ps    28 ps               8 ps
func     ``pclk``      10 ns     300 ps              8 ps
shift    ``core_clk``  10 ns     300 ps              8 ps
shift    ``pclk``      10 ns     300 ps              8 ps
=======  ============  ========  ==================  =================

In ``shift`` mode both clocks come from the tester at 100 MHz, in phase.
Every path between them is then timed as within one clock, setup and hold,
at every corner. Only the inputs of the first stages of the three
synchronizers keep the 941 ps bound with no hold check. The chip must
therefore bring both clocks to the block in phase while the chains shift.

A chain of eight BUFx4 at the ``pclk`` root raises the latency of the
``pclk`` registers close to that of the ``core_clk`` registers, so that
paths between the clocks in shift mode need no more hold delay than paths
within one clock. The delay of the rising edge from each clock pin to the
registers, as the timing models give it, is listed in the following table.
It is nominal, from a sharp edge at the pin.

=============  ====================  ====================
Clock          SS, shortest-longest  FF, shortest-longest
=============  ====================  ====================
``core_clk``   187.8 to 274.9 ps     122.0 to 173.4 ps
``pclk``       296.2 to 317.3 ps     174.4 to 185.5 ps
=============  ====================  ====================

The port budgets of section 7 count from the mean clock arrival at the
block's registers. Sign-off of run 07 measured it with the port's BUFx2
driver and 5% OCV, as given in the following table. The port registers lie
within 15.2 ps of their clock's mean.

=============  ========  ========
Clock          SS        FF
=============  ========  ========
``core_clk``   280.4 ps  164.7 ps
``pclk``       311.6 ps  182.4 ps
=============  ========  ========

6 Resets
========

``core_rst_n`` and ``presetn`` are active low and asynchronous to the
clocks. Each passes a two-flop synchronizer in its own domain inside the
block, and a domain enters and leaves reset at its second clock edge after
the pin changes. The behaviour of each reset alone is given in the
interface specification, section 5. A core reset must restart
the block's neighbours with it, in the sequence that the interface
specification, section 5.1, requires:

#. Hold ``core_rst_n`` low for at least three ``core_clk`` cycles.
#. Reset or flush the frame fetch, the base encoder, the entropy coder and
   the frame writer while ``core_rst_n`` is low.
#. Raise ``core_rst_n``. The first beats offered on ``src_`` and ``base_``
   are beat 0 of a frame's first tile.
#. Rewrite the frame registers over APB before that frame's first tile is
   offered.

The stream ports accept a transfer from the first ``core_clk`` edge after
the core leaves reset. An APB transfer whose setup phase starts before the
second ``pclk`` edge after that may still be refused with ``apb_pslverr``,
with no effect. While the core is in reset, APB transfers complete with
``apb_pslverr``. Hold ``presetn`` low for at least three ``pclk`` cycles with
``pclk`` running. While the APB side is in reset, a transfer that completes
is refused with ``apb_pslverr`` and zero read data. An APB reset alone
leaves the core and every stream running. In test mode both internal resets
are held released.

7 Port timing
=============

The block meets the external delays of the following table at SS and holds
from zero at FF. Each delay holds in both directions of its interface and
counts from the mean clock arrival of section 5. Inputs are taken to be
driven by a BUFx2_ASAP7_75t_L and outputs to load 4 fF.

==========================================  ======  ===============
Ports                                       Edge    External delay
==========================================  ======  ===============
``base_*``                                  west    375 ps
``src_*``                                   west    470 ps
``coef_*``                                  east    375 ps
``rec_*``                                   east    470 ps
``bits_*``                                  north   375 ps
``apb_*``                                   north   5 ns
``scan_*``, ``test_mode`` (shift, 100 MHz)  south   5 ns
==========================================  ======  ===============

These budgets, not the timing models, are what the block's sign-off
guarantees. Section 11 gives how far the models read from it.

8 Reconstruction and the frame writer
=====================================

The frame writer merges ``rec_`` with the base layer through a delay line
that advances by one base beat for each ``rec_`` beat transferred, as the
interface specification, section 2.6, states. The block never holds more
than 128 base beats that it has accepted on ``base_`` and not yet delivered
on ``rec_``, so a delay line of 128 beats never overflows. Without stalls
the difference stays at or below 73 beats (section 4.4 of the block
specification).

The latency from beat 0 of a tile on both inputs to beat 0 of its
reconstruction is 105 ``core_clk`` cycles at ``LANES = 2`` (bench run
``workload`` of run 07), the same for every tile when the inputs keep up
and ``rec_ready`` is high. The block takes one tile every 32 cycles.

9 Scan
======

The block has 16 scan chains of 587 flip-flops each, 9,392 in all, as the
chain file of the final database of run 07 lists them. Chain ``i`` shifts
from ``scan_in[i]`` to ``scan_out[i]``, all on the south edge. The
synchronizer flip-flops are left out of the chains. After the clock tree is
built, each chain is ordered again leaf by leaf, so the order within a chain
follows the clock tree of its own layout. Chain 11 holds the 85 ``pclk``
flip-flops at positions 252 to 336, entered through a lockup latch on
``core_clk`` and left through one on ``pclk``. The scan flip-flops have an
inverting output only, so each chain inverts an odd number of times, and a
bit shifted in at ``scan_in`` leaves ``scan_out`` inverted. The chain file
gives the clock and the parity at every position.

In ``shift`` mode ``test_mode`` and ``scan_en`` are high, both clocks run in
phase at 100 MHz from the tester, and every scan port has 5 ns of the 10 ns
period outside the block. The hops into and out of the lockup latches are
timed for setup and hold as any other scan hop is. Hold is repaired mostly
with the kit's HB4xp67 delay cells. Run 07 has 1,954 hold cells, of which
1,915 are HB4xp67 and the rest BUFx2, and 924 sit on paths into a scan
input. ``scan_en`` also enables every clock gate. Outside test mode every
``scan_out`` is held low by an AND gate with ``test_mode``.

10 Views
========

``make handoff-views`` writes the views to ``build/handoff`` from the
routed, extracted final database, and ``make handoff`` adds the sign-off
excerpts, the comparison of section 11 from the full sign-off run and
the trial chip top of section 13. The
abstract and both timing models are also committed in ``views/``, and
sign-off checks that they equal the ones built. The views are listed in
the following table.

==================================  ===========================================
File                                Content
==================================  ===========================================
``tundra_elenc.gds``                layout; the SRAM macros are instances with
                                    no layout of their own
``tundra_elenc.lef``                abstract: pins, supply pins on M9, M1 to M8
                                    obstructed except M7 over the channel and
                                    M4 and M5 at the signal pins (section 2)
``tundra_elenc_ss.lib``             timing model, SS, 0.63 V, 100 C, ``func``
``tundra_elenc_ff.lib``             timing model, FF, 0.77 V, 0 C, ``func``
``tundra_elenc.v``                  netlist, fillers removed
``tundra_elenc_ss.spef``            parasitics for the SS corner
``tundra_elenc_ff.spef``            parasitics for the FF corner
``tundra_elenc_func.sdc``           constraints of the functional mode
``tundra_elenc_shift.sdc``          constraints of scan shift
``tundra_elenc_scan_chains.txt``    chain order and parity at each position
``signoff/``                        sign-off verdict, excerpts of setup, hold,
                                    IR drop, DRC and LVS, and section 11's table
==================================  ===========================================

ASAP7 has one set of RC rules, so both SPEF files hold the same extraction.
Each timing model was written in an OpenROAD session with its corner alone,
from the functional SDC with its ``set_driving_cell`` left out, because
``write_timing_model`` would count the driver into every arc, the clock
port's too, and was then given the port margins of section 11. The SDC files source the sign-off command's ``sdc.tcl`` for the
mean clock arrival, and are given for the chip's flat timing of the block.

11 Timing models against sign-off
=================================

``write_timing_model`` applies none of the SDC's 5% OCV derates inside the
block, and gives each output one clock-to-output table, from its latest
path, for early and late arrival alike. A plain model therefore reads
better than sign-off. ``make handoff-views`` times each plain model in a
top that holds only the model, with the functional SDC's drivers, loads,
case analysis, uncertainty and 5% derates and with each port's external
delay as sign-off applies it, and compares every signal port with a
session on the layout, setup at SS and hold at FF. Where the plain model
reads better, the port's arcs take the difference and 0.2 ps more:

* an input's setup constraints grow in the SS model and its hold
  constraints in the FF model,
* an output's clock-to-output tables grow in the SS model and shrink in the
  FF model, by the difference over the derate (1.05 late, 0.95 early),
  because the chip's derates scale a model's delay arcs but not its
  constraints.

The plain models read better than sign-off by the amounts in the following
table, in ps, over the 343 signal ports with a setup path and the 341 with
a hold path in ``func`` mode (the other ports are held by case analysis or
unused, with no path on the layout and none in the model). The two reset
inputs are listed apart.

=================  ==========  =========  ========  ========  ========
Check              Ports       Dir        Least     Median    Most
=================  ==========  =========  ========  ========  ========
Setup at SS        178         in         14.4      16.7      32.1
Setup at SS        163         out        3.2       6.3       6.9
Hold at FF         178         in         3.8       5.4       13.7
Hold at FF         163         out        4.5       12.4      128.2
=================  ==========  =========  ========  ========  ========

An input loses 5% of its internal path and of its register's clock delay,
most at ``coef_ready`` (32.1 ps) and ``rec_ready`` (25.0 ps), whose paths
fan out to wide load enables, and at the ``pclk`` inputs, whose registers
sit behind the root chain of section 5. An output whose earliest path is
much shorter than its latest reads far better for hold: ``src_ready``
(128.2 ps), ``base_ready`` (76.2), ``coef_valid`` (59.5), ``rec_valid``
(37.9) and ``apb_pslverr`` (28.6). Each reset is bounded inside the block
by a maximum delay of one core period from its arrival, which
``write_timing_model`` turns into a setup arc against its own clock's
period, so ``presetn`` read 9,062.5 ps and ``core_rst_n`` 242.8 ps better.

``make handoff-compare`` times the delivered models in the same top and
holds every port to sign-off's own report. Sign-off's report has the worst
path of every port, and the layout session gave the same figure at each.
The result of runs 10 and 11, which built the committed views, is given in
the following table.

==========================================  ===========  ===========
Figure                                      Setup, SS    Hold, FF
==========================================  ===========  ===========
Ports compared                              343          341
Worst difference (model - sign-off)         -0.2 ps      -0.2 ps
Median pessimism                            0.2 ps       0.2 ps
Ports more than 20 ps worse than sign-off   none         none
==========================================  ===========  ===========

The comparison fails where a port reads better than sign-off by more than
1 ps, and ``make handoff-compare-selftest`` shows that it fails on both
plain models. The margins hold under the following conditions:

* The chip times the models with 5% derates on cell delays, as the block's
  sign-off does, and with the clock uncertainty of section 5.
* The SS model is for setup and the FF model for hold. Because an output
  has one table, its arrival in the SS model is the latest path's, so hold
  at SS reads better than the block's, and in the FF model it is moved
  early, so setup at FF reads better by up to the port's FF margin (135 ps
  at ``src_ready``).
* The margins are constants measured with the SDC's BUFx2 drivers and 4 fF
  loads. Another driver or load changes the share of the derate in the
  port's first or last stage, by 5% of the change in that stage's delay.
* The reset arcs hold the bound at the SDC's periods. At another ``pclk``
  or ``core_clk`` period, ``presetn`` or ``core_rst_n`` needs its setup
  constraint moved by the change in period, or the chip keeps the bound
  of section 5 as a maximum delay of its own.

The port budgets of section 7 and the block's sign-off, not the models,
are what the block guarantees at its ports.

12 Estimates
============

The ASAP7 SRAM views (fakeregfile_128x64 and fakeram7_64x256) have typical
timing only, so every path inside the block that starts or ends at an SRAM
was signed off with 10% derates and is an estimate. No port path of run 07
starts or ends at an SRAM (0 of 366 signal ports, searched by
``make handoff``), so the timing models' arcs do not rest on those views.
The IR drop and the power of section 4 rest on the SRAM power assumed by
the specification (2 mW for each 128 x 64 and 4 mW for the 64 x 256) and
are estimates too. The SRAMs have no layout, so DRC and LVS took them as
their LEF pins.

13 Trial chip top
=================

``make trial-top`` routes a chip top that holds two copies of the abstract
as section 1 places them, from the abstract and the ASAP7 technology LEF
alone. The die is 214.692 x 277.830 um, with ``u_channel0`` at (5.760,
4.320) um and ``u_channel1`` at (5.760, 142.560) um, both in R0. Every
signal pin of both copies is joined to a top pin on the same side of the
die. The west and east pins, the upper copy's north pins and the lower
copy's south pins lie on a straight line from their block pins. The lower
copy's north pins run through the gap to the east margin (12.48 um wide)
and the upper copy's south pins to the west margin (5.76 um). A
frame-memory bus of 256 nets, on every fourth usable M7 track of the
channel (x 71.312 to 136.592 um in the top), runs from the north edge to
the south edge across both copies. Signals route on M2 to M7. Because the
global router takes the bus round the blocks (section 3), each bus net
gets one straight M7 guide in the column of its track before detailed
routing.

The checks of the trial top are given in the following table, with the
result of run 11 (release 1.1), which equals run 10's.

==========  ================================================  ==========================
Check       Passes when                                       Run 11
==========  ================================================  ==========================
drc         the router's report and its last count show no    0 violations
            violation
access      every block pin and top pin is touched by a wire  736 block pins, 1,248 top
            of its net on its own layer, and the log has no   pins, none missed, no
            access warning                                    warning
clearance   no top wire lies closer to a block obstruction    0 wire shapes
            than its spacing (72 nm on M4 to M7, 18 nm on M2
            and M3)
m7          no top wire on M7 lies over a block outside its   286 M7 shapes, 0 outside
            channel
bus         every bus net crosses both blocks on M7 inside    256 of 256
            the channels
metal       no top wire on M4 or M5 lies closer than 24 nm    1,138 wire shapes against
            to the block's own shapes of another net near     1,294 block shapes, 0
            the outline (``make trial-metal``, run 12)        closer
==========  ================================================  ==========================

The detailed router found a planar access point at every one of the 1,392
block pin accesses (``#macroValidPlanarAp = 1392``, ``#macroNoAp = 0``) and
finished with ``Number of violations = 0``, 109,627 um of wire and 646
vias in 5 min 54 s on four threads. ``make trial-top-selftest`` shows that
the checks fail on three bad inputs. The abstract of release 1.0, whose
obstruction covers the pins, routes with no violation in the router's
own count: it puts each access point on the pin's outer edge and runs the
wire 12 nm into the outline, into the obstruction. The clearance check
rejects the 736 such wires. A route stopped after the router's first pass
fails the drc check with 17 violations, and the routed top with one bus
net moved 20 um west fails the access, clearance, m7 and bus checks. The
metal check places the block's M4 and M5 wires and vias within 0.5 um of
its outline, as the final database has them, in both copies, and fails
when they are moved 100 nm west and 96 nm north onto the top's wires (460
shapes too close).

The trial top judges routing only. No DRC deck was run on the top merged
with the block's GDS, and the top was not timed.

14 Four-lane derivative
=======================

14.1 Block
----------

``tundra_elenc_x4`` is a second hardened macro of the same RTL with
``LANES = 4``: one tile every 16 cycles, one 8K60 4:2:2 channel. It has
the ports, protocols, register map, clocks, resets, scan ports and rules
of ``tundra_elenc``, and sections 1 to 13 hold for it except where this
section differs. Its figures come from the final layout of run 18
(SHA-256 ``19c481427bf5de6e...``) and its full sign-off run, and the
release run of release 2.0 rebuilt that layout from a clean checkout.
The differences from the released block are given in the following
table, with their reasons.

==============================  =====================  =====================  ==================================================
Item                            ``tundra_elenc``       ``tundra_elenc_x4``    Reason
==============================  =====================  =====================  ==================================================
Samples per cycle               2                      4                      the derivative's throughput
Tile period, latency            32 and 105 cycles      16 and 69 cycles       four lanes; the inverse row pass registers its
                                                                              selected inputs (one cycle)
``ID`` register                 0x454C0100             0x454C0101             interface specification, section 3.2
Outline                         196.452 x 130.950 um   210.600 x 140.400 um   the same floorplan rule at 73,555 cells
Reserved M7 channel             x 65.456 to 130.928    x 70.192 to 140.400    the middle third of the width in both
Scan chains                     16 x 587               16 x 665 or 666        more registers
Scan enable tree                split by tile, fanout  own tree, dont-touch   no fanout limit in the derivative (run 14), so
                                limit 32                                      the enable got a tree of its own (run 17)
SRAM clock buffers              hung on a leaf         balanced by the tree   run 15 had two SRAM pins 59 ps late
Hold after routing              none added             85 delay cells         run 17's routed hold misses
==============================  =====================  =====================  ==================================================

The RTL's units, the SRAM macros and their wrappers, the constraints'
budgets and exceptions, and every port's edge and layer are the same.

14.2 Pins and outline
---------------------

The pins are grouped on the edges as given in the following table. The
north group spans the reserved channel, as in the released block, and
the abstract opens M4 and M5 for 72 nm around each pin (section 2).

==========================================  ======  =====  =====  ==================
Ports                                       Edge    Layer  Pins   Span
==========================================  ======  =====  =====  ==================
``src_*``, ``base_*``                       west    M4     96     y 65.388 to 74.604
``coef_*``, ``rec_*``                       east    M4     128    y 64.716 to 77.004
``apb_*``, ``pclk``, ``presetn``,           north   M5     110    x 87.660 to 159.660
``bits_*``, ``core_clk``, ``core_rst_n``
``scan_*``, ``test_mode``                   south   M5     34     x 22.572 to 113.772
==========================================  ======  =====  =====  ==================

The reserved M7 channel runs the full height from x 70.192 to 140.400 um
and holds no block shape on M7 (run 18). The supply pins are 19 VDD and
19 VSS straps on M9, 1.6 um wide at a pitch of 10.8 um, from y 2.151 to
138.249 um, VDD from x 5.36 um and VSS from x 3.36 um.

14.3 Port timing, clocks and scan
---------------------------------

The port budgets of section 7 hold unchanged, in both modes, and count
from the mean clock arrival at the block's registers, which run 18's
sign-off measured as given in the following table. The port registers lie
within 14.6 ps of their clock's mean.

=============  ========  ========  ========
Clock          SS        TT        FF
=============  ========  ========  ========
``core_clk``   304.8 ps  223.5 ps  178.1 ps
``pclk``       335.7 ps  247.8 ps  196.2 ps
=============  ========  ========  ========

At SS the ``core_clk`` sinks arrive from 278.1 to 345.2 ps, within 40.4 ps
of the mean, and the seven SRAM clock pins lie among them. Clock pin slew
at TT is 36.9 ps. The ``pclk`` tree is again brought to ``core_clk``'s
latency at FF by a chain at its root, for the shift mode.

The derivative has 16 scan chains of 665 or 666 flip-flops, 10,650 in
all, from ``scan_in[i]`` to ``scan_out[i]`` on the south edge, listed with
their clocks and parity in ``tundra_elenc_x4_scan_chains.txt``. The rules
of section 9 hold.

14.4 Latency and the frame writer
---------------------------------

The latency from beat 0 of a tile on both inputs to beat 0 of its
reconstruction is 69 ``core_clk`` cycles (bench run ``workload`` of run
18), the same for every tile when the inputs keep up and ``rec_ready`` is
high. Without stalls at most 69 base beats are accepted and not yet
delivered, and with stalls at most 128, so the frame writer's delay line
of 128 beats (section 8) serves both blocks.

14.5 Power and SRAMs
--------------------

The workload takes 77.4 mW at TT, 54.1 mW of it in the seven SRAMs
(sign-off of run 18, SRAM power from their Liberty views only). The
static IR drop inside the block is 1.16% (8.1 mV) on the worse rail, with every M9 strap held
at the supply, which leaves the chip 1.84% of the 3% budget. The macros
are the released block's: six ``fakeregfile_128x64``, four in the
corners and two at x 143.370 um (south) and x 161.676 um (north), and one
``fakeram7_64x256`` (the curve store) at x 30.510 um, y 90.720 um, each
with a 10 um keep-out.

14.6 Views
----------

``make DESIGN=tundra_elenc_x4 handoff-views`` writes the derivative's
views to ``build/handoff_x4`` under its own name
(``tundra_elenc_x4.gds``, ``.lef``, ``_ss.lib``, ``_ff.lib``, ``.v``,
``_ss.spef``, ``_ff.spef``, ``_func.sdc``, ``_shift.sdc`` and
``_scan_chains.txt``), as section 10 gives them for the released block.
The abstract and the models are committed in ``views/``. The constraints
of each mode are one plain SDC file that the timer writes from the
derivative's own constraints. It names the derivative's objects under
``u_core``, needs no procedure of the project, and counts the port
budgets from one register clock pin a mode (``-reference_pin``) that lies
within 0.8 ps of its clock's mean arrival. Timed with it, the final layout
gives every path end and slack of the source constraints (run 19).

The timing models keep the port margins of section 11. Against run 18's
sign-off no signal port reads better than sign-off by more than 0.2 ps,
setup at SS over 343 ports and hold at FF over 341, with a median
pessimism of 0.2 ps (run 19). A trial chip top of two copies, with the
M7 bus through both channels, was routed from the abstract in the release
run with no violation, every one of 1,984 pins reached, all 256 bus wires
in the channels and no wire within spacing of the block's own metal near
its pins (runs 20 and 21). On the final abstract, the trial top's checks
rejected the uncut abstract (736 wires within spacing of an
obstruction), a route stopped after the router's first pass (3
violations), a bus net moved off the channel and the block's metal moved
onto the top's wires (438 shapes too close) (run 21).

15 ECO 1
========

15.1 Change
-----------

ECO 1 makes the APB front end serve or refuse every transfer around its
own reset, as the interface specification, section 5.2, gives it. In the
frozen layout a write whose setup phase started at the first ``pclk``
edge after ``presetn`` rose completed OKAY without effect, and a transfer
offered while the APB side was in reset completed OKAY. The ECO changes
the logic of ``ready_held``, of the 32 read data registers and of the
``apb_prdata`` and ``apb_pslverr`` outputs, ahead of their frozen port
buffers. It adds 66 gates, one inverter and eight buffers of the APB
reset to each block, all in the ``pclk`` domain. In the derivative the
frozen hold session then added 17 delay cells. The ports, pins,
outline, supply straps, clock trees, scan chains and every frozen cell's
place are unchanged, and sign-off's ``frozen`` check holds the final
layout to the frozen one. The derivative's routing was made again for
every net, the released block's for the 144 nets that the ECO touched.

15.2 Figures
------------

The figures of run 22 that the chip reads are given in the following
table. The frozen layouts' figures in sections 1 to 14 otherwise hold.

==================================  ========================  ========================
Figure                              ``tundra_elenc``          ``tundra_elenc_x4``
==================================  ========================  ========================
Final database, SHA-256             ``f1fa281b0a5af80a...``   ``fd4b3f30cb18f6ef...``
Cells placed                        63,455                    76,172
Setup at SS, ``func``               +2.9 ps                   +16.0 ps
Hold at FF                          +0.7 ps                   +8.5 ps
Port registers' clock skew          15.2 ps                   15.2 ps
Static IR drop, worse rail          1.18%                     1.16%
Power, workload at TT               74.7 mW                   77.4 mW
Models against sign-off, worst      -0.2 ps                   -0.2 ps
==================================  ========================  ========================

The released block's abstract is unchanged, since the ECO's cells and
wires lie under the frozen obstructions. The derivative's abstract gains
one M4 obstruction rectangle of 23 x 24 nm at x 0.133 um, y 66.48 um, a
block wire beside a west pin, since every net was routed again. The
timing models are written again from the ECOs' layouts and carry the port
margins of section 11, measured again. The mean clock arrivals of the
released block are within 0.2 ps of section 5's. Those of the derivative
moved by up to 0.4 ps from section 14.3's, to 304.6 ps for ``core_clk``
and 335.3 ps for ``pclk`` at SS, 223.4 and 247.5 ps at TT, and 178.1 and
196.0 ps at FF. The trial chip tops of both ECOs routed from their
abstracts with the results of sections 13 and 14.6, and their selftests
rejected all four bad inputs. With the derivative's block metal moved onto
the top's wires, 440 shapes were too close.
