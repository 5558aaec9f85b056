.. ======================================================================
.. 01_first_synthesis.rst    first synthesis and the LANES decision
.. ======================================================================

=====================================
Run 01: first synthesis and LANES
=====================================

1 Run
=====

The first synthesis of the complete RTL at ``LANES = 4`` used the flow's own
Yosys synthesis (``make synth``) with the settings for ASAP7 at this size:
``CORNER = WC``, ``ASAP7_USE_VT = LVT SLVT``, an empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS = -noabc``, ``DFFHQx4`` in the dont-use list, and
``SYNTH_HIERARCHICAL = 1`` so that every unit keeps its module. The RTL was
that of commit a32fe95. The cells of each unit, with their submodules, are
given in the following table, taken from ``synth_stat.txt`` by
``scripts/synth_units.tcl``.

=====================  ==================  ======  ========  ===========
Instance               Module              Cells   Area um2  Scales with
                                                             LANES
=====================  ==================  ======  ========  ===========
u_apb_if               elenc_apb_if           265      40.2  no
u_curve_store          elenc_curve_store     1463    1695.9  no
u_dct_col              elenc_dct_col         5908     775.6  yes
u_dct_row              elenc_dct_row         5538     721.3  yes
u_dequant              elenc_dequant         6490     800.0  yes
u_idct_col             elenc_idct_col        7751    1029.0  yes
u_idct_row             elenc_idct_row        7347     962.5  yes
u_in_buffer            elenc_in_buffer        898     681.5  no
u_level_store          elenc_level_store     1903     830.7  no
u_mapper               elenc_mapper          8041    1016.9  yes
u_quant                elenc_quant           8056     990.4  yes
u_rate_ctrl            elenc_rate_ctrl       4893     598.7  no
u_recon                elenc_recon           1362     749.5  no
u_regs                 elenc_regs             758     105.2  no
u_apb_reset_sync       elenc_sync               4       0.7  no
u_core_reset_sync      elenc_sync               4       0.7  no
u_tile_ctrl            elenc_tile_ctrl        221      24.5  no
u_transpose_fwd        elenc_transpose       4893     700.7  no
u_transpose_inv        elenc_transpose       4980     722.9  no
u_zigzag               elenc_zigzag          5729     969.8  no
(top level)            tundra_elenc           253       3.0  no
total                                       76757   13419.6
=====================  ==================  ======  ========  ===========

The macro areas (3,241 um2) are included in the unit areas of
``u_curve_store``, ``u_in_buffer``, ``u_level_store``, ``u_recon`` and the
top. Of the 76,757 cells, 10,403 are flip-flops, 190 are clock gates and
about 4,980 are buffers.

2 Decision
==========

The specification's estimate is 49,000 cells. The seven lane-parallel units
(mapper, the four transform passes, quantizer and dequantizer) hold 49,131
cells, and halve at ``LANES = 2``, while the transposition and zigzag arrays,
the memories and the control keep their size, because a tile is 64 words in
either case. ``LANES = 2`` therefore comes to about 52,200 cells, 3,200 over
the estimate, against 27,800 over at ``LANES = 4``. ``LANES`` is set to 2.

At ``LANES = 2`` a tile takes 32 cycles, 2.125 Gsamples/s, which carries one
4K120 channel, and the latency bound is five tile periods, 160 cycles. The
locked goals ``bench_cycles_per_tile`` (16) and ``bench_latency_cycles`` (80)
state the ``LANES = 4`` values. They are listed in ``signoff/pending`` with
the values that the plan gives for ``LANES = 2`` (32 and 160).

3 Not checked
=============

The ``LANES = 2`` figure is an estimate from the unit counts. It is replaced
by the synthesis of the ``LANES = 2`` RTL in a later run.
