.. ======================================================================
.. integration.rst    notes for placing tundra_elenc in the chip
.. ======================================================================

=====================================
Tundra-ELENC integration notes
=====================================

1 Views
=======

The block is delivered as one hardened macro, ``tundra_elenc``, of 196.452 x
130.950 um. ``make handoff`` writes the views to ``build/handoff`` from the
final database, as listed in the following table.

==============================  ================================================
File                            Content
==============================  ================================================
``6_final.gds``                 layout, without the SRAM macros' own layout
``tundra_elenc.lef``            abstract: pins, and every used layer obstructed
                                except M7 over the reserved channel and M9
``tundra_elenc_ss.lib``         timing model at SS, 0.63 V, 100 C
``tundra_elenc_ff.lib``         timing model at FF
``6_final.v``                   netlist, fillers removed
``6_final.spef``                parasitics of the final layout
``tundra_elenc_func.sdc``       constraints of the functional mode
``tundra_elenc_shift.sdc``      constraints of scan shift
==============================  ================================================

The ASAP7 SRAM views used inside the block (fakeregfile_128x64 and
fakeram7_64x256) have typical timing only, so the block's models are
estimates wherever an SRAM lies on a path. Each model was written in a
session of its own, with the port drivers left out, so that the chip times
the arcs with its own drivers.

2 Clocks and resets
===================

``core_clk`` runs at 941 ps and ``pclk`` at 10 ns, asynchronous to each
other. Both clock pins are on the north edge. The ports of each domain are
timed against the mean clock arrival at its port registers, which lie within
47 ps of each other. Both resets are synchronized inside the block, and the
sequence after a core reset alone is given in the interface specification.

3 Port budgets
==============

The block meets the external delays of the following table at SS. Each
holds in both directions of its interface. Inputs are assumed to be driven
by a BUFx2_ASAP7_75t_L and outputs to load 4 fF.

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

4 Power
=======

The supply pins are the block's M9 straps, 1.6 um wide, one VDD and one VSS
in every 10.8 um of the width, over the full height of the core. The block's
static IR drop is analysed with every M9 strap held at the supply over its
whole length, so the chip must join each strap to its own grid along its
length. Each VDD strap carries about 6 mA, and a strap of 0.4 ohm a square
that is fed only at its ends drops about 24 mV at mid-height, so the chip's
own straps or bumps should meet each block strap at least every 40 um. The
chip's drop adds to the block's.

5 Reserved M7 channel
=====================

The chip's frame-memory bus crosses the block on M7 between x 65.456 and
130.928 um, over the full height. The block has no shape on M7 there, and
the abstract leaves that span open on M7. Elsewhere M7 carries block signals
and supply straps.

6 Scan
======

Sixteen scan chains of 587 flip-flops each shift at 100 MHz from
``scan_in[i]`` to ``scan_out[i]`` on the south edge, with ``test_mode`` and
``scan_en`` high. The chain order and the inversion at each flip-flop are
written to ``scan_chains.txt`` beside the final database. Outside test mode
every ``scan_out`` is low.
