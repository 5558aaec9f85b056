.. ======================================================================
.. interface.rst    ports, registers and protocol rules of tundra_elenc
.. ======================================================================

=======================================
Tundra-ELENC interface specification
=======================================

1 Ports
=======

Tundra-ELENC (top module ``tundra_elenc``) has two clock domains. Every port
but ``pclk``, ``presetn`` and the ``apb_`` group belongs to ``core_clk``. The
widths below hold at both values of the ``LANES`` parameter, because ports
and SRAM words always carry four samples. Every input except ``coef_ready``
and ``rec_ready`` is registered at the pin, and every output comes from a
flip-flop. The four-lane derivative ``tundra_elenc_x4`` has the same ports,
registers and rules.

The ports are listed in the following table.

============================  =====  =====  ======  ==========================================
Port                          Dir    Width  Edge    Description
============================  =====  =====  ======  ==========================================
``core_clk``                  in     1      north   core clock, 941 ps
``core_rst_n``                in     1      north   core reset, active low
``pclk``                      in     1      north   APB clock, 10 ns
``presetn``                   in     1      north   APB reset, active low
``src_valid``                 in     1      west    HDR source beat valid
``src_ready``                 out    1      west    HDR source beat accepted
``src_data``                  in     48     west    four 12-bit HDR samples
``base_valid``                in     1      west    base beat valid
``base_ready``                out    1      west    base beat accepted
``base_data``                 in     40     west    four 10-bit base samples
``base_frame_start``          in     1      west    tile sideband, first tile of a frame
``base_row_start``            in     1      west    tile sideband, first tile of a tile row
``base_comp``                 in     2      west    tile sideband, component
``coef_valid``                out    1      east    level beat valid
``coef_ready``                in     1      east    level beat accepted
``coef_data``                 out    64     east    four 16-bit signed levels
``coef_qp``                   out    6      east    QP of the tile
``coef_first``                out    1      east    first beat of a tile
``coef_last``                 out    1      east    last beat of a tile
``coef_frame_start``          out    1      east    beat belongs to a frame's first tile
``rec_valid``                 out    1      east    reconstruction beat valid
``rec_ready``                 in     1      east    reconstruction beat accepted
``rec_data``                  out    48     east    four 12-bit reconstructed samples
``rec_first``                 out    1      east    first beat of a tile
``rec_last``                  out    1      east    last beat of a tile
``rec_frame_start``           out    1      east    beat belongs to a frame's first tile
``bits_valid``                in     1      north   coded-bit count valid
``bits_ready``                out    1      north   coded-bit count accepted
``bits_count``                in     16     north   coded bits of one tile
``apb_psel``                  in     1      north   APB4 PSEL
``apb_penable``               in     1      north   APB4 PENABLE
``apb_pwrite``                in     1      north   APB4 PWRITE
``apb_paddr``                 in     12     north   APB4 PADDR, byte address
``apb_pwdata``                in     32     north   APB4 PWDATA
``apb_pstrb``                 in     4      north   APB4 PSTRB
``apb_pprot``                 in     3      north   APB4 PPROT, ignored
``apb_prdata``                out    32     north   APB4 PRDATA
``apb_pready``                out    1      north   APB4 PREADY
``apb_pslverr``               out    1      north   APB4 PSLVERR
``scan_in``                   in     16     south   scan chain inputs
``scan_out``                  out    16     south   scan chain outputs
``scan_en``                   in     1      south   scan shift enable
``test_mode``                 in     1      south   test mode, holds both resets released
============================  =====  =====  ======  ==========================================

The external delays are those of the specification: 470 ps on ``src_`` and
``rec_``, 375 ps on ``base_``, ``coef_`` and ``bits_``, and 5 ns on ``apb_``
and the scan ports, in both directions of each interface.

2 Streams
=========

2.1 Handshake
-------------

Every stream uses valid and ready. A beat is transferred at a rising edge of
``core_clk`` where both are high. A source must hold a beat, valid included,
until it is transferred. The block raises ``src_ready``, ``base_ready`` and
``bits_ready`` only when it has room for every beat that can arrive before
the source sees them fall, so these readies can stay high for any number of
cycles. ``coef_ready`` and ``rec_ready`` act in the cycle they arrive and may
fall at any edge.

2.2 Tile order
--------------

A tile is an 8 x 8 block of one component. It is carried as 16 beats in
raster order. Beat ``j`` holds row ``j / 2`` and columns ``4 (j mod 2)`` to
``4 (j mod 2) + 3``. Lane ``k`` of a beat (bits ``12k + 11`` to ``12k`` of
``src_data``, ``10k + 9`` to ``10k`` of ``base_data``, ``12k + 11`` to
``12k`` of ``rec_data``) is column ``4 (j mod 2) + k``. The ``src_`` and
``base_`` streams carry the same tiles in the same order. Gaps are allowed
anywhere, inside tiles and between them, and the two streams may run apart
by any number of beats.

The base sideband is sampled on the first beat of each tile (beat 0) and
ignored on the other beats. It is described in the following table.

=====================  ======================================================
Field                  Meaning
=====================  ======================================================
``base_frame_start``   the tile is the first tile of a frame
``base_row_start``     the tile is the first tile of a tile row
``base_comp``          component, which selects the curve (``CURVE_SEL``)
=====================  ======================================================

A frame's first tile is also the first tile of a row, whatever
``base_row_start`` says. The first tile after a core reset is taken as the
first tile of a frame, whatever ``base_frame_start`` says.

2.3 Level output
----------------

``coef_`` carries 16 beats for each tile, in the tile order of the inputs.
Beat ``j`` carries the levels at zigzag scan positions ``4j`` to ``4j + 3``,
position ``4j + k`` in lane ``k`` (bits ``16k + 15`` to ``16k``). ``coef_qp``
is the QP that quantized the tile and is the same on all 16 beats.
``coef_first`` is high on beat 0 and ``coef_last`` on beat 15.
``coef_frame_start`` is high on all beats of a frame's first tile.

2.4 Reconstruction output
-------------------------

``rec_`` carries 16 beats for each tile in raster order, as in 2.2, with the
markers ``rec_first``, ``rec_last`` and ``rec_frame_start`` defined as for
``coef_``.

2.5 Bit-count return
--------------------

The entropy coder returns one count for every tile that it received on
``coef_``, in the same order, on ``bits_``. A count may be returned only
after the last beat of its tile has been transferred on ``coef_``, and at
any time after that. The block takes the count of tile ``g`` (numbered from
0 after each core reset, over all frames) into rate control. It does not
start the back end of tile ``g`` until the count of tile ``g - 16`` has been
transferred, so a coder that holds counts back stalls the block.

2.6 Base beats in flight
------------------------

The frame writer merges ``rec_`` with the base layer through a delay line
that advances by one base beat for each ``rec_`` beat transferred. The
block never holds more than 128 base beats that it has accepted on
``base_`` but not yet delivered on ``rec_``. At every edge, the number of
``base_`` transfers minus the number of ``rec_`` transfers since the last
core reset is at most 128, so a delay line of 128 beats never overflows.
Without stalls the difference stays within the figure given in section 4.4
of the block specification.

3 Registers
===========

3.1 Access rules
----------------

The registers are reached over APB4 in the ``pclk`` domain. ``pclk`` runs
at up to 100 MHz and no faster than ``core_clk``, at any phase to it, and
may stop while no transfer is in flight. Every access that the core serves takes at least
four ``pclk`` cycles, because it crosses to the core domain and back. One
refused because the core is in reset completes in three. ``apb_pready`` is
low until the transfer completes. Addresses are byte addresses of 32-bit
words, and ``apb_paddr[1:0]`` is ignored.

``apb_pslverr`` is raised, and the access has no effect, in these cases:

* an address that is not in the map below;
* a write to a read-only register;
* a write whose ``apb_pstrb`` is not ``4'b1111``;
* any transfer while the core domain is in reset.

A transfer that completes while the APB side is in reset is also refused,
though a write that the core had already seen takes effect (section 5.2).

A read that fails returns zero. ``apb_prdata`` changes only in the cycle in
which a transfer completes, and holds its value between transfers. Around an
APB reset it also changes as section 5.2 gives, and it reads zero while the
APB side is in reset.

3.2 Register map
----------------

The register map is given in the following table. Reset values hold after a
core reset, because every register sits in the core domain.

==========  =================  ======  ==========================  =====================================
Offset      Name               Access  Reset                       Fields
==========  =================  ======  ==========================  =====================================
``0x000``   ``ID``             RO      see below                   block identifier and version
``0x004``   ``STATUS``         RO      0x00000001                  see 3.3
``0x008``   ``CURVE_SEL``      RW      0x00000000                  curve of each component, see 3.4
``0x00C``   ``QUANT``          RW      0x00000055                  [7:0] ``DEAD_ZONE``
``0x010``   ``RC_QP``          RW      0x00330000                  [5:0] ``QP_INIT``, [13:8] ``QP_MIN``,
                                                                   [21:16] ``QP_MAX``, [31] ``RC_EN``
``0x014``   ``RC_BUDGET``      RW      0x00000000                  [19:0] ``ROW_BUDGET``, bits per tile row
``0x018``   ``RC_ROW_TILES``   RW      0x00000001                  [9:0] ``ROW_TILES``, tiles per tile row
``0x800``   ``CURVE``          RW      none (kept over a core      piece words, see 3.5
                                       reset, see 3.5)
==========  =================  ======  ==========================  =====================================

``ID`` reads 0x454C0100 at ``LANES = 2`` and 0x454C0101 at ``LANES = 4``
(``tundra_elenc_x4``). Bits 31:16 identify the block, bits 15:8 give its
version and bits 7:0 its variant, so software can tell the tile period from
the identifier.

Unused bits of RW registers read as zero and ignore writes. A QP field
written above 51 reads back as written and is used as 51.

3.3 STATUS
----------

The status fields are listed in the following table.

=======  ==============  ============================================================
Bits     Name            Meaning
=======  ==============  ============================================================
0        ``IDLE``        no tile is held anywhere in the block, from ``src_`` and
                         ``base_`` to ``coef_`` and ``rec_``
1        ``CAPTURED``    set when the frame registers are captured for a frame,
                         cleared by any write to a frame register. A write in the
                         capture cycle leaves it clear.
15:8     ``FRAMES``      number of frames captured since reset, modulo 256
=======  ==============  ============================================================

A ``STATUS`` read samples the register at one ``core_clk`` edge between its
setup phase and its completion, and ``IDLE`` shows the block one
``core_clk`` cycle before that edge.

3.4 Frame registers and their capture
-------------------------------------

``CURVE_SEL``, ``QUANT``, ``RC_QP``, ``RC_BUDGET`` and ``RC_ROW_TILES`` are
the frame registers. ``CURVE_SEL`` holds four 6-bit curve numbers, for
components 0 to 3 at bits [5:0], [13:8], [21:16] and [29:24].

The block copies all frame registers into one captured set when a frame's
first tile enters the front end. That tile and every later tile of the frame
use the captured set, and never the live registers. Later stages take the
set from the front end's copy when the frame's first tile reaches them. A
frame's first tile waits at the front end while the previous frame's set
has not yet been taken by every stage, which only happens with frames of
fewer than about five tiles.

Software writes the registers of frame ``F + 1`` once ``STATUS.CAPTURED``
shows that frame ``F`` has been captured. The frame fetch offers frame
``F + 1``'s first tile only after those writes. The block does not wait for
them. A write in the same cycle as a
capture is not seen by that capture. Writes are never refused because of a
frame in flight.

3.5 Curve store
---------------

The 64 curves of eight pieces are held in the curve SRAM, one curve to a
word. Piece ``p`` of curve ``c`` is at offset ``0x800 + 32c + 4p``. A piece
word has the fields of the following table.

=======  ============  =====================================================
Bits     Field         Meaning
=======  ============  =====================================================
9:0      ``PIVOT``     first base value of the piece, unsigned
21:10    ``OFFSET``    prediction at the pivot, unsigned 12 bits
31:22    ``SLOPE``     signed, 6 fraction bits
=======  ============  =====================================================

Each piece write is a read-modify-write of its curve word, so a single piece
can be written alone and the other seven keep their values. The curve SRAM
has no reset, so software writes every curve that a frame uses before the
frame starts. A tile reads its curve word once, before its first sample is
mapped, and sees the word as it stands in that cycle. Software rewrites a
curve that a frame in flight uses only while ``STATUS.IDLE`` is set, and may
write any other curve at any time.

4 Where requests meet
=====================

The outcome where two requests meet on one address or resource is listed in
the following table.

==================================================  ==============================================
Case                                                Outcome
==================================================  ==============================================
tile curve read and APB access in one cycle         the tile read goes first, APB waits a cycle
tile curve read between the read and the write      the tile sees the word before the write
of an APB read-modify-write
APB write and frame capture in one cycle            the capture takes the value before the write
read and write of one address of a two-port SRAM    never issued, each read address has been written
in one cycle                                        at least one cycle earlier and each slot is
                                                    reused only after its last read
``bits_`` count and tile start in one cycle         the count is seen by the next cycle's check
``coef_ready`` or ``rec_ready`` low on a beat       the beat stays on the pins, the next beats wait
                                                    in a two-entry skid buffer, none is lost or
                                                    repeated
==================================================  ==============================================

5 Resets
========

5.1 Core reset alone
--------------------

``core_rst_n`` passes a two-flop synchronizer in the ``core_clk`` domain.
The core enters reset at the second rising edge of ``core_clk`` after
``core_rst_n`` falls, and leaves it at the second edge after it rises. At
the edge where it enters reset, ``src_ready``, ``base_ready``, ``bits_ready``,
``coef_valid`` and ``rec_valid`` fall, every beat and count accepted before
that edge is discarded, and every register returns to its reset value. The
curve SRAM keeps its content. The APB front end keeps running and answers
every transfer with ``apb_pslverr`` while the core is in reset, as seen
through its synchronizer.

A core reset must restart the neighbours with it. The frame fetch and the
base encoder resume with the first beat of a frame, and the entropy coder
returns no count for a tile sent before the reset. The required sequence is:

#. Hold ``core_rst_n`` low for at least three ``core_clk`` cycles.
#. Reset or flush the frame fetch, the base encoder, the entropy coder and
   the frame writer while ``core_rst_n`` is low.
#. Raise ``core_rst_n``. The first beats offered on ``src_`` and ``base_``
   are beat 0 of a frame's first tile.
#. Rewrite the frame registers before that frame's first tile is offered.

The stream ports accept a transfer from the first ``core_clk`` edge after
the core leaves reset. An APB transfer whose setup phase starts before the
second ``pclk`` edge after that may still be refused with ``apb_pslverr``,
with no effect.

5.2 APB reset alone
-------------------

``presetn`` passes a two-flop synchronizer in the ``pclk`` domain. The APB
side enters reset at the second rising edge of ``pclk`` after ``presetn``
falls, and leaves it at the second edge after it rises. Hold ``presetn`` low
for at least three ``pclk`` cycles with ``pclk`` running.

While the APB side is in reset, ``apb_pready`` is high, ``apb_prdata`` is
zero and the request to the core is low. A transfer that completes then is
refused with ``apb_pslverr`` and zero read data. A request in flight is
dropped: a write that the core had already seen takes effect, even when it
is refused, and any other has none. ``apb_prdata`` may change in the two ``pclk`` cycles after
``presetn`` falls. The core keeps running and no stream is disturbed. A
transfer whose setup phase starts at the first ``pclk`` edge after
``presetn`` rises is served normally.

5.3 APB read caught by a core reset
-----------------------------------

The core's read-data register has no reset and is loaded only when the core
serves a read. An APB read whose acknowledge was already on its way when
the core entered reset therefore returns the data that was read, without
an error.

5.4 Test mode
-------------

While ``test_mode`` is high, both internal resets are held released, so scan
shift reaches every flip-flop. ``scan_en`` selects shift in the scan
flip-flops and enables every clock gate. ``scan_in`` and ``scan_out`` are
stitched after synthesis. In the RTL ``scan_out`` is tied low. In the
layout each ``scan_out`` is gated by ``test_mode``, so it is low whenever
``test_mode`` is low.
