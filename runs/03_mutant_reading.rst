.. ======================================================================
.. 03_mutant_reading.rst    curve store read differently by Yosys
.. ======================================================================

=============================================
Run 03: the curve store as Yosys reads it
=============================================

1 Symptom
=========

The first ``signoff run --only lock,design,bench,mutants`` on commit 5142adf
passed the bench on the RTL but stopped the mutant check before any mutant
was drawn:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 70 s
           error run: with no mutant on, run test=workload of tundra_elenc_tb does
           not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 4094.762 ns:
           rec_ tile 0 beat 0: data b15206af755a, expected b0e200aef552

Every ``coef_`` beat of the first tile was wrong, and every ``rec_`` beat
was a few codes off, which is what a wrong prediction gives at low QP.

2 Diagnosis
===========

Each unit was read by Yosys with the options that the mutant check uses
(``read_slang --single-unit --compat vcs``, ``proc``, ``flatten``,
``opt_expr -mux_undef``, ``pmuxtree``, ``bwmuxmap``), written out, and
simulated beside its RTL with random inputs for 4,000 cycles. All units
but ``elenc_curve_store`` gave identical outputs. In the curve store, the
curve register stayed zero after piece writes in the Yosys form. The
piece merge was written as a full assignment followed by a dynamic
part-select assignment in one ``always_comb``:

.. code-block:: systemverilog

   ram_write_data = curve;
   ram_write_data[32*access_piece +: 32] = access_write_data;

The flow's synthesis reads the same code correctly: the gate-level
simulation of the synthesized netlist passed every bench run from three
random starts.

3 Fix
=====

The merge and the piece read are written as one multiplexer per piece,
which means the same in both readings. The Yosys form of the new curve
store then matches its RTL in the same random comparison. The gate-level
runs from an all-ones start also failed, because the bench counted output
beats in the first two cycles, before the reset had passed the block's
synchronizer. The bench now judges no beat before the third core cycle.

4 Survivors
===========

With the fix, the check passed its bars with six survivors, and two of them
were answered by better tests in commit 3ddbce1. The four that are left
change no output of the RTL while ``scan_en`` is low. Their reasoning, the
scan shift selftest that answers the clock gate among them, and the run
that gave the figures are in ``tb/README.rst``, section 4.
