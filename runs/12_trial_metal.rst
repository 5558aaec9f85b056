.. ======================================================================
.. 12_trial_metal.rst    trial top wires against the block's own metal
.. ======================================================================

==================================================
Run 12: trial top wires against the block's metal
==================================================

The abstract of release 1.1 keeps other nets' wires in the pin keep-outs
obstructed but leaves each pin's own net open there (run 10), and the
trial top's checks judge the top against the abstract only. A check of
the routed top against the block's real shapes was therefore added to
``make trial-top`` after release 1.1. ``scripts/check_trial_metal.py``
places the M4 and M5 wires and vias within 0.5 um of the outline, as
``scripts/edge_shapes.py`` lists them from the final database, in both
copies, and holds every top wire on M4 and M5 to the 24 nm minimum
spacing from the shapes of any block net other than the one that the top
wire joins.

It ran on the routed trial tops of runs 10 and 11, from the same final
database::

   PASS metal 1138 top wire shapes on M4 and M5 against 1294 block shapes, 0 closer than the minimum spacing to another net

With the block's shapes moved 100 nm west and 96 nm north, onto the top's
wires, it fails, as ``make trial-top-selftest`` now requires::

   FAIL metal 1138 top wire shapes on M4 and M5 against 1294 block shapes, 460 closer than the minimum spacing to another net

``make trial-top`` and ``make trial-top-selftest`` with the check then ran
in run 10's checkout, on its final database, and passed: the trial top
routed again with the router's lines of runs 10 and 11, and every bad
input was rejected. ``make handoff`` with the check was not run again from
a clean checkout.

The check covers only the block's M4 and M5 near its outline, where the
top's wires enter the abstract. It is no DRC deck, and none was run on a
top merged with the block's GDS.
