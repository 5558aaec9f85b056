.. ======================================================================
.. 02_lanes2_placement.rst    LANES = 2 synthesis and placement
.. ======================================================================

==========================================
Run 02: LANES = 2 synthesis and placement
==========================================

1 Run
=====

The RTL of commit 5142adf (``LANES = 2``) was synthesized and placed with
``make place`` on 8 threads: flow synthesis, the floorplan stage (outline,
macros, pins, M7 channel blockage, power grid, taps, swap to SDFH scan
flip-flops), global placement with timing repair, scan stitching and
detailed placement. Timing is at SS in ``func`` mode with ideal clocks,
5% derates, 28 ps of setup uncertainty, the SDFH flip-flops and the clock
gates in place.

2 Size
======

The synthesized cells of each unit are given in the following table.

=====================  ==================  ======  ========
Instance               Module              Cells   Area um2
=====================  ==================  ======  ========
u_apb_if               elenc_apb_if           267      39.3
u_curve_store          elenc_curve_store     1466    1695.7
u_dct_col              elenc_dct_col         3896     499.0
u_dct_row              elenc_dct_row         3877     509.0
u_dequant              elenc_dequant         2943     372.6
u_idct_col             elenc_idct_col        8921    1119.8
u_idct_row             elenc_idct_row        4374     553.5
u_in_buffer            elenc_in_buffer        892     686.1
u_level_store          elenc_level_store     1904     830.7
u_mapper               elenc_mapper          4108     531.7
u_quant                elenc_quant           4684     573.2
u_rate_ctrl            elenc_rate_ctrl       4803     589.7
u_recon                elenc_recon           1233     735.3
u_regs                 elenc_regs             768     105.2
u_tile_ctrl            elenc_tile_ctrl        203      22.2
u_transpose_fwd        elenc_transpose       4735     679.7
u_transpose_inv        elenc_transpose       4935     718.2
u_zigzag               elenc_zigzag          5836     989.9
(top level)            tundra_elenc            58       4.9
total                                       59903   11255.7
=====================  ==================  ======  ========

The total is 59,903 cells, 22% over the estimate of 49,000, against 57%
over at ``LANES = 4``. Most of the gap is the inverse column pass, which
stays at its ``LANES = 4`` size because its five-cycle latency leaves its
partial-sum trees idle half the time, and the transposition and zigzag
arrays, which do not shrink with ``LANES``.

3 Outline and placement
=======================

The floorplan stage sized the die from the synthesized area at 47%
utilization: 195.642 x 130.410 um (25,514 um2), core 191.322 x 126.090 um,
with 8,087 um2 of cells and 3,241 um2 of macros. The placed design has
57,820 cells, 50% utilization and 13.4% SLVT cells.

The figures before and after detailed placement are given in the following
table.

=========================  ================  ==================
Figure                     Global placement  Detailed placement
=========================  ================  ==================
setup WNS at SS, ps        -13.2             +2.8
setup TNS at SS, ps        -174.4            0.0
hold WNS, ideal clocks     not reported      +8.0
=========================  ================  ==================

The worst path after detailed placement runs in the rate control, from the
count pointer to a bit-count history entry:

.. code-block:: text

   Startpoint: u_rate_ctrl/count_pointer[2]$_SDFF_PN0_
   Endpoint: u_rate_ctrl/g_history[15].stored[16]$_SDFF_PP0_
       29   32.9  215.2  152.5  152.5 ^ u_rate_ctrl/count_pointer[2]$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_L)
       16   13.6   76.5   62.4  848.1 ^ u_rate_ctrl/_8841_/Y (XOR2x2_ASAP7_75t_SL)
                             881.3   data arrival time
                             884.1   data required time
                               2.8   slack (MET)

The placed WNS meets the goal of no worse than -47 ps with 49.8 ps to
spare, so no RTL change was needed for long paths at this stage.

4 Not checked
=============

The clock tree is not built here, so the figures use ideal clocks and
only the SS corner is loaded. The SRAM timing views are typical only, and
the SS figures that involve SRAM pins are estimates with a 10% derate on
the macros.
