.. ======================================================================
.. 13_x4_first_synthesis.rst    derivative's first synthesis, frozen block
.. ======================================================================

=================================================
Run 13: first synthesis of the derivative
=================================================

1 Run
=====

``tundra_elenc_x4`` holds one ``tundra_elenc`` with ``LANES = 4``. Its
first synthesis (``make DESIGN=tundra_elenc_x4 synth THREADS=8``) used the
RTL of commit cd675dc and the released block's synthesis settings
unchanged: ``flow/config_x4.mk`` includes ``flow/config.mk`` and changes
only the design name, the design JSON and the constraints. It took 3 min
26 s and 476 MB. The cells of each unit, with their submodules, are given
in the following table beside the released block's synthesis at
``LANES = 2`` (run 11's rebuild, the same netlist as release 1.0 but for
source line attributes).

=====================  ==================  ==========  ==========  =========
Instance               Module              LANES = 2   LANES = 4   Area um2
                                           cells       cells       LANES = 4
=====================  ==================  ==========  ==========  =========
u_apb_if               elenc_apb_if               267         267       39.3
u_curve_store          elenc_curve_store         1621        1621     1707.9
u_dct_col              elenc_dct_col             3979        5550      736.0
u_dct_row              elenc_dct_row             4096        5052      674.0
u_dequant              elenc_dequant             3013        5887      736.8
u_idct_col             elenc_idct_col            9311        7146      958.2
u_idct_row             elenc_idct_row            4274        6970      918.9
u_in_buffer            elenc_in_buffer            917         888      679.7
u_level_store          elenc_level_store         1928        1996      838.7
u_mapper               elenc_mapper              4152        7083      908.7
u_quant                elenc_quant               4551        8135     1006.3
u_rate_ctrl            elenc_rate_ctrl           4820        4880      596.7
u_recon                elenc_recon               1261        1444      752.4
u_regs                 elenc_regs                 739         774      105.2
u_tile_ctrl            elenc_tile_ctrl            221         221       24.5
u_transpose_fwd        elenc_transpose           4690        4869      691.8
u_transpose_inv        elenc_transpose           4903        5127      733.1
u_zigzag               elenc_zigzag              5969        5787      979.4
(top level)            tundra_elenc_x4             58         145       14.7
total                                           60770       73842    13102.5
=====================  ==================  ==========  ==========  =========

The derivative has 73,842 cells, 1.51 times the specification's estimate
of 49,000 cells (which was made for four samples per cycle) and 1.22 times
the released block. The cell limit of both blocks is 98,000. ``LANES`` is 4
by definition here, so the count is recorded and nothing was added or
removed to change it.

The six units that double (mapper, forward row and column passes, inverse
row pass, quantizer, dequantizer) grow from 24,065 to 38,677 cells, 1.6
times and not 2, because their control, index pipelines and output
registers do not scale. The inverse column pass shrinks from 9,311 to
7,146 cells: its two-lane form holds extra registers to pair beats and was
never reduced (listed as a weakness since run 04). The reconstruction
grows by 183 cells, since its add and clip are per lane. The zigzag
array, the stores and the control stay within 4%, and the transposition
arrays grow by 179 and 224 cells of write-side lane multiplexing, as the
plan expected.

After the inverse row pass gained its input register (run 14, commit
8976f21) the derivative synthesized to 73,562 cells.

2 The released block after each change
======================================

The released block is judged by the SHA-256 of its final database. Two
changes touched files that its build reads.

* Commit cd675dc changed ``rtl/tundra_elenc.sv`` (a ``LANES = 4`` block at
  the end and one renamed connection) and gave ``elenc_regs`` a
  ``BLOCK_ID`` parameter. The ``LANES = 2`` netlist, synthesized in a
  separate copy, differs from release 1.0's only in source line
  attributes (``diff`` of all lines without attributes is empty), and its
  floorplan database is byte-identical to release 1.0's (95ac9c05...).
* Commit cd6a91a moved the outline and the constraint paths into
  ``flow/settings/tundra_elenc.tcl`` and added the ``DESIGN`` variable to
  the Makefile. A rebuild from floorplan to final in a separate copy, from
  release 1.0's netlist on 8 threads, gave every stage database equal to
  release 1.0's, from ``2_floorplan.odb`` to ``6_final.odb``
  (38d152dc...). The GDS has no reference hash and was not compared.

The later changes to shared files (run 14) are covered by the release run
from a clean checkout in run 16.
