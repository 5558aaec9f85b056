.. ======================================================================
.. spec.rst    Tundra-ELENC block specification and plan
.. ======================================================================

=====================================
Tundra-ELENC block specification
=====================================

1 Design
========

Tundra-ELENC predicts the 12-bit HDR layer of a video frame from the 10-bit
reconstruction of the base layer, and codes the residual in 8 x 8 tiles, one
component at a time. Each component maps the base samples through its own
eight-piece linear curve. The residual between the HDR source and the
prediction is transformed by a separable 8 x 8 DCT, quantized and sent to the
entropy coder as levels. The levels are also dequantized and inverse
transformed, and the reconstruction is sent to the frame writer.

The block is one flat hardened level, ``tundra_elenc``, on ASAP7. It runs at
1.0625 GHz (941 ps) at SS, 0.63 V, 100 C. The datapath carries ``LANES``
samples per cycle. ``LANES`` takes 2 or 4 and was set from the first
synthesis to 2, which came nearest the estimate of 49,000 cells (the run
record of the first synthesis gives the counts). At ``LANES = 2`` the block
takes one tile every 32 cycles, 2.125 Gsamples/s, which carries one 4K120
channel, and the latency bound is five tile periods, 160 cycles. At
``LANES = 4`` the figures are 16 cycles, 4.25 Gsamples/s (one 8K60 4:2:2
channel) and 80 cycles. Ports and SRAM words carry four samples at either
value. The chip holds two blocks, one per encode channel.

The four-lane form is hardened as a derivative, ``tundra_elenc_x4``, whose
top module holds one ``tundra_elenc`` with ``LANES = 4`` and nothing else.
It has the same ports, registers, clocks, modes, macros and limits, in an
outline of its own. Everything in this document holds for both blocks
except where a figure is given for each value of ``LANES``.

The ports, registers and protocol rules are given in the interface
specification. This document gives the arithmetic, which is bit-exact to the
reference model in ``model/``, the pipeline and its latency, the memories,
the clocking and the floorplan.

2 Arithmetic
============

2.1 Notation
------------

``>>`` is an arithmetic right shift, which rounds towards minus infinity.
``clip(x, lo, hi)`` is ``min(max(x, lo), hi)``. ``sat16(x)`` is
``clip(x, -32768, 32767)``. All values are integers. Samples of a tile are
indexed ``[y][x]``, row ``y`` and column ``x``, both 0 to 7.

2.2 Mapping
-----------

Each tile uses the curve that ``CURVE_SEL`` names for its component. A curve
has eight pieces ``k`` = 0 to 7, each with a pivot ``P[k]`` (10 bits,
unsigned), an offset ``O[k]`` (12 bits, unsigned) and a slope ``S[k]`` (10
bits, signed, 6 fraction bits). For a base sample ``b``:

* The piece is the highest ``k`` in 1 to 7 with ``P[k] <= b``, or 0 if there
  is none. Pivots are not required to be in order.
* ``d = b - P[k]``, a signed 11-bit value (negative only for piece 0).
* ``pred = clip(O[k] + ((S[k] * d + 32) >> 6), 0, 4095)``.

The rounding adds one half and truncates, so ties round up.

2.3 Residual
------------

``r[y][x] = src[y][x] - pred[y][x]``, a signed 13-bit value in -4095 to 4095.

2.4 Transform
-------------

The transform constants are the 8-point DCT-II basis scaled by 4096 and
rounded to the nearest integer, ``C[u][x] = round(4096 a(u) cos((2x + 1) u pi
/ 16))`` with ``a(0) = sqrt(1/8)`` and ``a(u) = 1/2`` otherwise. All fit in
12 signed bits. They are given in the following table.

=====  =====  =====  =====  =====  =====  =====  =====  =====
u      x=0    x=1    x=2    x=3    x=4    x=5    x=6    x=7
=====  =====  =====  =====  =====  =====  =====  =====  =====
0      1448   1448   1448   1448   1448   1448   1448   1448
1      2009   1703   1138   400    -400   -1138  -1703  -2009
2      1892   784    -784   -1892  -1892  -784   784    1892
3      1703   -400   -2009  -1138  1138   2009   400    -1703
4      1448   -1448  -1448  1448   1448   -1448  -1448  1448
5      1138   -2009  400    1703   -1703  -400   2009   -1138
6      784    -1892  1892   -784   -784   1892   -1892  784
7      400    -1138  1703   -2009  2009   -1703  1138   -400
=====  =====  =====  =====  =====  =====  =====  =====  =====

Every pass forms its sums exactly, then rounds and saturates:
``pass(s) = sat16((s + 2048) >> 12)``. The four passes are:

* forward row pass: ``F1[y][u] = pass(sum over x of C[u][x] r[y][x])``
* forward column pass: ``F[v][u] = pass(sum over y of C[v][y] F1[y][u])``
* inverse column pass: ``G1[y][u] = pass(sum over v of C[v][y] D[v][u])``
* inverse row pass: ``G[y][x] = pass(sum over u of C[u][x] G1[y][u])``

The forward passes never saturate, because the row pass output stays within
11,584 and the column pass output within 32,760. The inverse passes can
saturate only for level patterns that no residual produces: for levels
from any residual the inverse column output stays within 12,559 and the
inverse row output within 6,683. The saturation of the forward passes and
the clip of the quantizer below are therefore never active, and the RTL
leaves them out, with an assertion on the input range in their place.

2.5 Quantization
----------------

Every coefficient of a tile uses the tile's QP, 0 to 51. The reciprocal table
holds ``R[qp] = min(65535, round(65536 * 2^(-qp/6)))``. With the dead zone
``DZ`` (``QUANT.DEAD_ZONE``, 0 to 255):

* ``m = min(32767, (|F| * R[qp] + DZ * 256) >> 16)``, where the clip is
  never reached from a residual, since ``|F|`` stays within 32,753
* ``L = -m`` if ``F < 0``, else ``m``

``DZ = 128`` rounds to nearest. The reset value 85 rounds up from about two
thirds of a step. The table is given in the following table.

====  =====  =====  =====  =====  =====  =====
qp    +0     +1     +2     +3     +4     +5
====  =====  =====  =====  =====  =====  =====
0     65535  58386  52016  46341  41285  36781
6     32768  29193  26008  23170  20643  18390
12    16384  14596  13004  11585  10321  9195
18    8192   7298   6502   5793   5161   4598
24    4096   3649   3251   2896   2580   2299
30    2048   1825   1625   1448   1290   1149
36    1024   912    813    724    645    575
42    512    456    406    362    323    287
48    256    228    203    181
====  =====  =====  =====  =====  =====  =====

For rate control the quantizer also forms, for each tile ``t``, the number
of nonzero levels ``nz(t)`` (0 to 64), the sum of magnitudes ``msum(t)``, and
the bit estimate ``est(t) = min(65535, 2 nz(t) + msum(t))``. ``msum`` needs
21 bits.

2.6 Inverse quantization
------------------------

The scale table holds ``Q[qp] = round(64 * 2^(qp/6))``, which is given in the
following table. Each level is dequantized as ``D = sat16((L * Q[qp] + 32)
>> 6)``. The saturation is reached by real residuals, because ``R[qp] *
Q[qp]`` exceeds 2^22 at some QPs (at QP 1 a level of 29,179 gives 32,826
before the clip), and at high QP with a large dead zone.

====  =====  =====  =====  =====  =====  =====
qp    +0     +1     +2     +3     +4     +5
====  =====  =====  =====  =====  =====  =====
0     64     72     81     91     102    114
6     128    144    161    181    203    228
12    256    287    323    362    406    456
18    512    575    645    724    813    912
24    1024   1149   1290   1448   1625   1825
30    2048   2299   2580   2896   3251   3649
36    4096   4598   5161   5793   6502   7298
42    8192   9195   10321  11585  13004  14596
48    16384  18390  20643  23170
====  =====  =====  =====  =====  =====  =====

2.7 Reconstruction
------------------

``rec[y][x] = clip(pred[y][x] + G[y][x], 0, 4095)``.

2.8 Zigzag order
----------------

Levels leave in the JPEG zigzag scan over ``[v][u]``, where ``v`` is the
vertical and ``u`` the horizontal frequency. Scan position ``i`` holds the
coefficient ``[v][u]`` of the following table, listed for ``i`` = 0 to 63:

.. code-block:: text

   (0,0) (0,1) (1,0) (2,0) (1,1) (0,2) (0,3) (1,2)
   (2,1) (3,0) (4,0) (3,1) (2,2) (1,3) (0,4) (0,5)
   (1,4) (2,3) (3,2) (4,1) (5,0) (6,0) (5,1) (4,2)
   (3,3) (2,4) (1,5) (0,6) (0,7) (1,6) (2,5) (3,4)
   (4,3) (5,2) (6,1) (7,0) (7,1) (6,2) (5,3) (4,4)
   (3,5) (2,6) (1,7) (2,7) (3,6) (4,5) (5,4) (6,3)
   (7,2) (7,3) (6,4) (5,5) (4,6) (3,7) (4,7) (5,6)
   (6,5) (7,4) (7,5) (6,6) (5,7) (6,7) (7,6) (7,7)

Each pair is ``(v, u)``.

3 Rate control
==============

Rate control is deterministic in tile order, so the RTL and the model agree
whatever the timing of the entropy coder. Tiles are numbered ``n`` from 0
within each frame. The rule reads the frame's captured settings: ``RC_EN``,
``QP_INIT``, ``QP_MIN`` and ``QP_MAX`` (each taken as at most 51),
``ROW_BUDGET`` (unsigned 20 bits) and ``ROW_TILES`` (unsigned 10 bits).

With ``RC_EN`` low, every tile of the frame uses ``QP_INIT``. ``QP_INIT`` is
not clamped to ``QP_MIN`` and ``QP_MAX``, and where ``QP_MIN`` exceeds
``QP_MAX`` the clamp below gives ``QP_MAX``. With ``RC_EN``
high:

* ``QP(0) = QP(1) = QP_INIT``.
* For ``n >= 2``, the cost is ``c(n) = est(n - 2) + k(n)``, where the
  correction ``k(n) = bits(n - 16) - est(n - 16)`` for ``n >= 16`` and 0
  otherwise. ``bits(t)`` is the count that the entropy coder returned for
  tile ``t``.
* The row account is ``A(n) = sat28(B(n) + ROW_BUDGET - ROW_TILES * c(n))``,
  where ``B(n)`` is 0 if tile ``n`` starts a tile row and ``A(n - 1)``
  otherwise, with ``A(1) = 0``. ``sat28`` clips to -2^27 to 2^27 - 1.
* The step is ``+1`` if ``A(n) < 0``, ``-1`` if ``A(n) > ROW_BUDGET``, and
  0 otherwise.
* ``QP(n) = min(max(QP(n - 1) + step, QP_MIN), QP_MAX)``.

So the account grows by one tile's share of the row budget, scaled by
``ROW_TILES``, and shrinks by the cost, and QP rises while the row runs over
its budget. QP(n) depends on the statistics of tiles up to ``n - 2`` and on
the counts of tiles up to ``n - 16``. It is latched when tile ``n``'s first
coefficient enters the quantizer, and travels with the tile to the inverse
quantizer and the level store's QP table. The back end of tile ``n`` does
not start until the count of tile ``n - 16`` has arrived (counted over all
frames since reset), so the count is always there when it is needed. The
tile numbers ``n`` in the rule count within the frame, so corrections use
only counts of the same frame.

4 Pipeline
==========

4.1 Units
---------

The block is built from the units in the following table, one module each.

=======================  =====================================================
Unit                     Function
=======================  =====================================================
``elenc_in_buffer``      input registers, writes ``u_src_ram`` and
                         ``u_base_ram``, pairs the words of one tile
``elenc_curve_store``    ``u_curve_ram``, APB curve access, double-buffered
                         curve register for the next tile
``elenc_mapper``         piece select, mapping, writes ``u_pred_ram``, residual
``elenc_dct_row``        forward row pass
``elenc_transpose``      64 x 16-bit register array, instances
                         ``u_transpose_fwd`` and ``u_transpose_inv``
``elenc_dct_col``        forward column pass
``elenc_quant``          quantization, tile statistics
``elenc_zigzag``         double-buffered array, column order in, zigzag out
``elenc_level_store``    ``u_level_ram0`` and ``u_level_ram1``, 16 tile slots,
                         QP table, ``coef_`` port
``elenc_dequant``        inverse quantization
``elenc_idct_col``       inverse column pass
``elenc_idct_row``       inverse row pass
``elenc_recon``          prediction read from ``u_pred_ram``, add and clip,
                         ``u_out_ram``, ``rec_`` port
``elenc_rate_ctrl``      QP of each tile
``elenc_tile_ctrl``      tile issue, slot reservation, hold-off
``elenc_apb_if``         APB4 front end in the ``pclk`` domain
``elenc_regs``           registers and frame capture in the ``core_clk`` domain
=======================  =====================================================

SRAMs sit behind ``elenc_regfile`` (two-port) and ``elenc_sram`` (single
port), clock gates behind ``elenc_clock_gate``, and synchronizers behind
``elenc_sync``.

4.2 Beats
---------

Inside the block a tile is carried as ``64 / LANES`` beats of ``LANES``
values, 32 beats at ``LANES = 2``, and a row or column line as ``8 / LANES``
beats. In raster order beat ``b`` holds row ``b / (8 / LANES)``, and in
column order it holds column ``b / (8 / LANES)``. The input buffer splits
each four-sample SRAM word into ``4 / LANES`` beats, and the output and
level stores gather beats into four-value words, so the ports and the SRAMs
are the same at both values. The zigzag array gives one four-level word
every ``4 / LANES`` cycles.

4.3 Front end and back end
--------------------------

The front end covers the input buffer read, the curve load, mapping, the
residual, the forward row pass and the write of the forward transposition
array. It runs row by row as soon as a word of both streams is in the input
buffer, and waits a cycle whenever either stream is late. A tile enters the
front end when its curve word is read, which is after its base beat 0 is in
the input buffer and before its first sample is mapped.

The back end starts at the first read of the forward transposition array
and runs with a fixed latency and no stall to the writes of the level store
and the output store. ``elenc_tile_ctrl`` starts a tile's back end only when
the forward array holds the whole tile, a slot is free in the level store
and in the output store, and the count of tile ``g - 16`` has arrived. While
the back end cannot start, the front end holds, and ``src_ready`` and
``base_ready`` fall as the input buffer fills. The front end runs at most one
tile ahead of the back end.

The quantizer passes the forward column output, in column order, both to the
zigzag array and to the inverse path, so no transposition is needed between
the forward and inverse column passes. Each transposition array takes the
next tile while the current one is read, by alternating the write direction
between tiles. A read lane therefore selects among 16 fixed positions.

4.4 Latency
-----------

The latency is 105 cycles at ``LANES = 2`` and 69 cycles at ``LANES = 4``,
from the edge at which beat 0 of a tile is transferred on both ``src_`` and
``base_`` to the edge at which beat 0 of its reconstruction is transferred
on ``rec_``, when both inputs offer the tile's beats at the block's rate
(one beat every ``4 / LANES`` cycles) and ``rec_ready`` is high. It is the same for every tile under these
conditions, and the ``base_`` transfers less the ``rec_`` transfers stay
at or below 73 at ``LANES = 2`` and 69 at ``LANES = 4``. Inputs offered
faster wait in the input buffer, which adds to
the latency of later tiles but not to the throughput. The stages are given
in the following table, with the ``LANES = 4`` values for comparison.

==========================================  ===========  ===========
Stage                                       LANES = 2    LANES = 4
==========================================  ===========  ===========
pin register, SRAM write and read of a row  3            3
mapping and residual                        5            5
forward row pass                            6            4
forward transposition fill                  32           16
back end, to the inverse row pass output    52           36
prediction add, output SRAM, output         7            5
register and transfer
total                                       105          69
==========================================  ===========  ===========

The bound is five tile periods, 160 cycles at ``LANES = 2`` and 80 cycles
at ``LANES = 4``, so 55 and 11 cycles are spare. The two transposition
fills take half the latency, because each array must hold a whole tile
before its first read. At ``LANES = 4`` the inverse row pass registers its
selected inputs before the products, which adds one cycle to the 68 of the
first four-lane synthesis and gives the phase select of its 256 inputs a
cycle of its own.

4.5 Throughput
--------------

With ``coef_ready``, ``rec_ready`` and ``bits_`` keeping up, and both inputs
offered at the block's rate or faster, the block takes one tile every
``64 / LANES`` cycles, 32 at ``LANES = 2`` and 16 at ``LANES = 4``,
whatever the content of the tiles.

4.6 Rate-control loop
---------------------

QP(g) needs the statistics of tile ``g - 2``, so the loop from the read
start of tile ``g - 2`` through the quantizer's statistics, the trigger and
the QP to the read start of tile ``g`` must fit in two tile periods. Cycles
below count from the edge at which tile ``g`` commits, which is the cycle of
its last row issue.

At ``LANES = 4`` the read of tile ``g - 1`` has started 3 cycles before the
commit, and the read of tile ``g - 2`` 19 cycles before it. The quantizer
takes beat 0 of tile ``g - 1``, and with it QP(g - 1), 4 cycles after that
read start, which is cycle 1. The statistics of tile ``g - 2`` are valid 24
cycles after its read start, in cycle 5. Rate control triggers tile ``g`` in
the cycle after both, cycle 6, and QP(g) is ready 5 cycles later, in cycle
11. Tile ``g`` is whole in the forward array and its read starts in cycle
13, so the loop takes 30 of its 32 cycles and leaves 2. At ``LANES = 2`` the
same loop leaves 11 cycles.

The first row of tile ``g + 1`` issues in cycle 2 and reaches the forward
array 11 cycles later, in cycle 13, the cycle of the read start, which the
array allows. A QP late by more than two cycles would therefore let that row
overwrite a column of tile ``g`` before it is read. At ``LANES = 4`` the
first row of a tile issues only when no earlier tile is still waiting for
its read start and the read of the tile two before the one waiting started
at least 19 cycles earlier (30 cycles of the loop less the 11 from row issue
to the array). The QP of the waiting tile is then due before the row
reaches the array. In sustained operation that read started 21 cycles
earlier, so the condition costs no cycle, and a QP made later by any change
stalls the front end instead of corrupting a tile. No register may be added
in the loop for timing.

5 Memories
==========

The seven macros are ASAP7's fakeregfile_128x64 (two-port, 128 words of 64
bits) and fakeram7_64x256 (single port, 64 words of 256 bits). Every SRAM
output is registered before any logic. The use of each is given in the
following table.

================  ===================  ===========  =============================
Instance          Macro                Used         Content
================  ===================  ===========  =============================
``u_src_ram``     fakeregfile_128x64   128 x 48     HDR source, 8 tile slots
``u_base_ram``    fakeregfile_128x64   128 x 40     base samples, 8 tile slots
``u_pred_ram``    fakeregfile_128x64   128 x 48     prediction, 8 tile slots
``u_level_ram0``  fakeregfile_128x64   128 x 64     levels, tile slots 0 to 7
``u_level_ram1``  fakeregfile_128x64   128 x 64     levels, tile slots 8 to 15
``u_out_ram``     fakeregfile_128x64   128 x 48     reconstruction, 8 tile slots
``u_curve_ram``   fakeram7_64x256      64 x 256     64 curves of 8 pieces
================  ===================  ===========  =============================

A slot is 16 words, one tile. The input buffer holds eight tiles, so it
alone holds input off only when the back end has been blocked for more than
seven tile periods. Input is also held off while 128 base beats are in
flight (interface specification, section 2.6), as in a ``rec_ready`` pause.
The level store holds sixteen tiles, which matches the lag of 16
tiles between a tile and the bit count that rate control needs. The output
store holds eight tiles, enough to ride out a ``rec_ready`` pause of over 200
cycles without stopping the back end at ``LANES = 2``.

6 Clocks and resets
===================

The core domain, clocked by ``core_clk``, holds every unit and every
register except the APB front end, which is clocked by ``pclk``. The APB
front end captures a transfer and passes it to ``elenc_regs`` by a
four-phase request and acknowledge through two-flop synchronizers. Address,
write data and read data are held stable while the request is up, so they
cross as qualified data. A four-phase handshake is used because a toggle
handshake gives a false request when one side alone is reset.

Every flip-flop is reset synchronously, because ASAP7's scan flip-flops have
no asynchronous reset. Each reset input passes a two-flop synchronizer in
its own domain, so a domain enters and leaves reset at a clock edge. The
core's state is also passed to the ``pclk`` domain through a synchronizer,
so that the APB front end answers with ``apb_pslverr`` while the core is in
reset. In test mode both internal resets are held released.

In the functional mode each crossing is bounded by ``set_max_delay`` of one
core period, 941 ps, which is below the two-flop synchronizer's settling
time in either domain, and has no hold check. The exceptions name the
registers of each crossing (the request and acknowledge, their held fields,
the core's reset state and the scan lockup latches), so any other path
between the clocks is timed as within one clock and fails.

In scan shift both clocks come from the tester in phase at 100 MHz. Every
path between them is then timed as within one clock, setup and hold, except
the inputs of the three synchronizers' first stages, which are outside the
chains and keep the crossing bound. The lockup hops of the chain that passes
the ``pclk`` flops are thereby checked at every corner.

7 Floorplan
===========

The die is a rectangle 1.5 times as wide as tall, sized from synthesis so
that standard cells and macros fill 47% of the core. The core keeps 2.16 um
inside the die edge, a common multiple of the site, the row and the M4
track. The outlines fixed at each block's RTL freeze are given in the
following table.

====================  ====================  ==========  ====================  ====================
Block                 Die um                Area um2    Core um               M7 channel x um
====================  ====================  ==========  ====================  ====================
``tundra_elenc``      196.452 x 130.950     25,726      192.132 x 126.630     65.456 to 130.928
``tundra_elenc_x4``   210.600 x 140.400     29,568      206.280 x 136.080     70.192 to 140.400
====================  ====================  ==========  ====================  ====================

Data flows from west to east. The input buffer, curve store and mapper take
the west quarter, the forward passes and the first transposition the next,
quantization, rate control and the inverse column pass the centre, and the
second transposition, inverse row pass and reconstruction the east quarter.
Every macro stands upright against a core edge and faces its pins toward the
logic that uses it, with a 10 um soft keep-out in front of the pins for hold
and repair buffers. The macros are placed as in the following table.

================  =====================  ===========  ========================
Instance          Place                  Pins face    Used by
================  =====================  ===========  ========================
``u_src_ram``     north-west corner      east         input buffer
``u_base_ram``    south-west corner      east         input buffer
``u_curve_ram``   north edge, west       east         curve store, mapper
``u_pred_ram``    south edge, east of    east         mapper, reconstruction
                  the reserved channel
``u_level_ram0``  north edge, east       east         zigzag, level store
``u_level_ram1``  north-east corner      west         zigzag, level store
``u_out_ram``     south-east corner      west         reconstruction
================  =====================  ===========  ========================

No macro stands under the reserved M7 channel, because a macro there could
not be fed from M8. Ports lie on the edges given in the following table,
each group between the macros of its edge.

==========================================  ======  ======
Ports                                       Edge    Layer
==========================================  ======  ======
``src_*``, ``base_*``                       west    M4
``coef_*``, ``rec_*``                       east    M4
``apb_*``, ``pclk``, ``presetn``            north   M5
``bits_*``, ``core_clk``, ``core_rst_n``    north   M5
``scan_*``, ``test_mode``                   south   M5
==========================================  ======  ======

Signals route on M2 to M7. A third of the M7 tracks, one full-height
channel over the middle third of the die, is reserved for the chip's frame-memory bus. The channel is an M7 routing
blockage, and no block shape, signal or supply, lies on M7 inside it.

8 Power grid
============

The block's supply pins are its M9 straps. The chip feeds them, and the
static drop inside the block is at most 3% on each rail. The grid is given
in the following table.

=====  ==========  ========  =========  ============================================
Layer  Direction   Width     Pitch      Role
=====  ==========  ========  =========  ============================================
M1     horizontal  0.018 um  0.54 um    rails along the rows
M2     horizontal  0.018 um  0.54 um    rails along the rows
M5     vertical    0.120 um  5.40 um    core straps; 2.70 um over macros
M6     horizontal  0.288 um  5.40 um    core straps; 2.70 um under the channel
M7     vertical    0.288 um  10.80 um   core straps outside the channel; 2.70 um
                                        over macros
M8     horizontal  1.600 um  5.40 um    supply straps
M9     vertical    1.600 um  10.80 um   supply straps and block pins
=====  ==========  ========  =========  ============================================

Each pitch holds one VDD and one VSS strap. Current passes from M9 to M8 and
M7, and from M7 down to the rails through M6, M5 and the M2 to M5 via stacks.
Inside the reserved channel M7 carries nothing, so the cells there are fed
sideways on M6, whose straps are doubled there. Each macro has its own M5 and
M7 straps over its M4 supply pins, which M8 feeds from above. The V6 cuts
stand at 0.34 x 0.08 um and the V7 cuts at 0.078 um, so that the cut spacing
rules of the deck hold.

For sign-off the 128 x 64 macros draw 2 mW and the 64 x 256 macro 4 mW, in
addition to the power that their Liberty views give at the workload's
activity.

9 Clock tree and scan
=====================

The ``core_clk`` tree is built on M5 and M6 from the north edge with BUFx4,
BUFx8 and BUFx12f buffers, below the 222 clock gates of the RTL too. The SRAM
clock pins load 25 fF each. They leave the tree while it is built, and each
macro then gets a BUFx8 of its own beside its pins, driven from the net above
the nearest leaf buffer, so the macro is clocked one buffer level after that
net, as the flops of the leaf are.

The ``pclk`` tree serves the APB front end, about 90 registers, and is
three buffers deep. A chain of BUFx4 buffers at its root brings the mean
latency of its registers at FF up to that of ``core_clk``'s, about 180 ps,
so that paths between the clocks in scan shift need no more hold delay than
paths within one clock. In the functional mode the chain costs nothing,
because ``pclk`` is asynchronous and its port budgets count from the mean
arrival of its own registers.

The design has sixteen scan chains of 586 or 587 flip-flops, with their
ports on the south edge. They are stitched by location after global
placement, each running north and back south in its own strip of the core.
Once the clock tree is built, each chain is ordered again leaf by leaf
between its fixed elements, so that most hops from one flop to the next
stay on one leaf net and their scan-input hold check carries no skew
between tree branches. The chain that passes the ``pclk`` flops enters and
leaves them through a lockup latch. Synchronizer flops stay out of the
chains.

Hold is repaired after the clock tree and again at global routing, to a
margin of 10 ps, which covers the largest gap between the flow's estimate
and sign-off's extracted hold slack seen so far (7 ps, at the SRAM data
pins). Hold repair alone may use the kit's LVT delay cells HB1xp67 to
HB4xp67, which the placement stages bar. At FF the SDFHx1 scan input needs
about 1 to 15 ps of hold and the flop gives its output 27 to 37 ps after the
clock, so a hop within one leaf meets hold unaided and a hop between leaves
needs at most one delay cell. Each ``scan_out`` leaves through an AND gate with
``test_mode``, so it is low outside test mode, where the last flop of a chain
has no reset.
