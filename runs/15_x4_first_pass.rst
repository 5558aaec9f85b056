.. ======================================================================
.. 15_x4_first_pass.rst    derivative's first pass to GDS and sign-off
.. ======================================================================

==========================================
Run 15: first full pass of the derivative
==========================================

1 Run
=====

The derivative was built from synthesis to GDS with
``make DESIGN=tundra_elenc_x4 rebuild THREADS=8`` at the RTL of commit
8976f21, with the placement settings of run 14, and signed off with
``signoff run signoff/tundra_elenc_x4.toml`` in both modes at SS, TT and
FF. The first attempt stopped at global routing, in the incremental route
after repair::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (350, 124) usage=65535 limit=3400
   Error: global_route.tcl, 63 GRT-0229

The usage of 65535 is an underflow of the router's own count, and the
design had no overflow before the repair (0 on every layer, M2 45.6%). The
derivative's settings now route every net again after repair
(``incremental_repair 0``), and the released block keeps the incremental
route. The second attempt (commit 1b1b1e6, which also fixed the outline)
reached GDS in 39 min 17 s at 13.1 GB, and the sign-off run took 13 min
48 s at 10.9 GB.

Stage by stage, setup and hold at SS and FF from the flow's own reports
are given in the following table.

=========================  =========  =========  ==========================
Stage                      Setup ps   Hold ps    Note
=========================  =========  =========  ==========================
detailed placement         +27.1      +11.2      ideal clocks, 50% used
clock tree and repair      +5.2       +10.0
global routing, repaired   +3.6       +2.0       0 overflow, 570,941 um
detailed routing           -4.7       +1.4       0 violations, extracted
threshold ECO              +15.8      +1.4       extracted
=========================  =========  =========  ==========================

2 Sign-off
==========

The verdict was::

   SIGNOFF FAIL tundra_elenc_x4 (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are given in the following table.

======================================  ==============================================
Check                                   Result
======================================  ==============================================
setup, ``func``, SS / TT / FF           +15.8 / +154.5 / +221.9 ps
setup, ``shift``, SS                    +771.7 ps
hold, both modes, FF / TT / SS          +1.4 / +11.5 / +21.2 ps
slew, SS / TT / FF                      250 / 168 / 185 pins over 0.32 ns, worst
                                        0.55 ns (fails)
clock pin slew at TT                    29.8 ps
port registers' clock skew              21.3 ps of 47 ps
static IR drop                          1.19% VDD, 0.95% VSS
DRC, LVS, routing                       0 violations, pass, 0 opens and shorts
cells, synthesized and placed           73,555 and 76,043, 11,333 um2, 52.3% used
power, workload at TT                   77.2 mW (54.1 mW in the SRAMs)
bench, gate-level                       10 of 10 runs, 20 of 20 on both netlists
throughput and latency                  16.0 cycles per tile, 69 cycles
coverage, mutants                       100% and 100%, 29 of 30 and 19 of 20
record                                  no row yet in ``runs/signoff.csv``
======================================  ==============================================

The slew misses all lie on the scan enable: 247 SE pins (172 in
``u_transpose_inv``, 43 in ``u_recon``, 27 in ``u_zigzag``, 5 in
``u_idct_col``) and the inputs of three buffers that placement's repair
added to its tree, the worst ``place2878/A`` at 0.55 ns. The
derivative has no fanout limit (run 14), and after the clock tree the flow
holds ``scan_en`` at 0, so neither the repair after the tree nor the one
at global routing splits a constant net. The released block's limit of 32
had split it. ``signoff/pending`` lists the item with this figure.

A second sign-off run with ``--record`` on the same database wrote the
derivative's row in ``runs/signoff.csv``.

3 Own checks
============

The own checks ran with ``make DESIGN=tundra_elenc_x4 own-checks`` and
``check-m7-channel`` on the final layout::

   PASS four_state unknown=0 samples=552 from=4_pclk_cycles netlist=1_2_yosys.v
   PASS four_state unknown=0 samples=552 from=4_pclk_cycles netlist=6_final.v
   PASS scan_shift chains=16 flops=10650 length=665..666 out_errors=0/1030 flop_errors=0/170400 netlist=6_final.v
   PASS vt_share slvt=13.1% limit=32% cells=76043 lvt=66108 slvt=9935 rvt=0 design=6_final.odb
   FAIL clocks ... core_clk: 2 sinks more than 47.0 ps from the mean, worst u_core/u_level_store/u_level_ram0/u_macro/rclk at 59.2 ps
   pass  no block shape on M7 in the reserved channel (2,288 M7 shapes checked)

The clocks check fails on two SRAM clock pins, whose buffers the flow
hangs on the register tree after it is built; the core tree's arrivals at
SS spread from 258.0 to 357.5 ps about a mean of 298.3 ps. It is listed
in ``signoff/pending`` under ``x4_clocks``.

4 Outline and RTL freeze
========================

The outline from the floorplan rule for this RTL, 210.600 x 140.400 um
(29,568.24 um2, core 206.280 x 136.080 um), is fixed in the derivative's
settings, and its RTL is frozen at commit 8976f21. The layout picture is
``doc/layout_x4.png``.

5 Not checked
=============

The slew and clock misses were not repaired in this run. The hand-off
views of the derivative were not built.
