.. ======================================================================
.. 05_grid_and_clocks.rst    new power grid, SRAM clocks and full sign-off
.. ======================================================================

=============================================
Run 05: new power grid and SRAM clock buffers
=============================================

1 Run
=====

Run 05 took the RTL of commit a5dfe53, frozen since, with the flow of
commit b00fbe2 from synthesis to GDS on 8 threads: synthesis 5, floorplan
0.5, global placement 6, scan stitching and detailed placement 2, clock
tree 8, global routing 6 and detailed routing 49 minutes. The changes
against run 04 were the power grid of M7 straps outside the reserved
channel with M8 at 5.4 um and M9 at 10.8 um, ``u_pred_ram`` east of the
channel, a BUFx8 for each SRAM's clock pins, ``scan_out`` gated by
``test_mode``, and register arrays mapped to flip-flops without widening
in synthesis.

The new ECO stage crashed in its detailed routing after 25 minutes::

   Error: scan_enable_leaf_net_171 21 pin not visited #guides = 201
   Error: checkConnectivity break, net _00_
   Segmentation fault      openroad -exit -no_init -threads 8 flow/eco.tcl

Its legalization had moved every cell near a new buffer, so 816 routed
nets were torn up, and the router lost the pins of nets whose guides
were not renewed. For this run the routed database was taken unchanged
as the ECO result, and the final database, DEF and GDS were written
from it. A second attempt, with every unchanged cell locked while the new
buffers were legalized, routed the 1,107 touched nets into 990,000
violations at 60% of the first pass and was stopped. The stage now
reports the extracted routed layout and passes it on unchanged.

2 Results
=========

The figures at each stage are given in the following table, in ps. The
final column is the sign-off run.

==============================  ===========  ==============  ===============
Figure                          Clock tree   Global route    Final, extracted
==============================  ===========  ==============  ===============
setup WNS at SS                 +10.5        +4.2            -25.4
setup TNS at SS                 0            0               -67.1
hold WNS at FF                  +12.8        +10.1           +2.2
==============================  ===========  ==============  ===============

Global routing ended with no overflow (19.2% of the resources used) and
detailed routing with no violation. The clock tree stage inserted 10,921
hold buffers, of which 8,329 feed scan inputs.

3 Sign-off
==========

``signoff run --record`` on this layout ended in 32 minutes with SIGNOFF
FAIL: 22 checks passed, 3 failed on figures, and the goals are open. The
misses of run 04 in IR drop, DRC, hold, clock slew, the RTL comparison and
coverage are closed, as the following table shows.

=====================  ========================  ========================
Figure                 Run 04                    Run 05
=====================  ========================  ========================
IR drop, VDD / VSS     7.10% / 7.18%             1.24% / 0.97%
DRC markers judged     62                        0
hold WNS at FF         -10.1 ps                  +2.2 ps
clock pin slew at TT   83.8 ps, 50 pins over     30.4 ps, none over
RTL comparison         3,544 registers differ    all equal
coverage               no build                  100% lines and branches
setup WNS at SS        +4.9 ps                   -25.4 ps, 5 endpoints
slew at SS             249 pins over, 0.364 ns   439 pins over, 0.417 ns
=====================  ========================  ========================

The slew misses lie on select lines of the transposition and zigzag
arrays with 50 to 134 loads, which placement estimates had kept under
the limit (``u_dct_row/place2488``, a BUFx10 with 134 loads, gave
0.417 ns at SS). The worst setup path runs from
``u_transpose_fwd/rd_index[4]`` through two such nets of 78 and 65 loads
into ``rd_data[91]``, whose gated clock branch arrives 52 ps before the
launching flop's. The port-buffer rule also failed on the 16 ``scan_out``
ports, which the new AND gate drove directly.

The own checks on this layout all pass: scan shift (16 chains of 587
flip-flops, no error), four-state on the synthesized and the final
netlist, SLVT share 12.0%, and clocks (core_clk skew 70.7 ps, every
register and macro within 40.6 ps of the mean against 47 ps).

4 Next
======

Split nets over 32 loads from detailed placement on, keep a 25% slew
margin at global routing, put the output buffer back behind the
``scan_out`` gate. Repair after routing stays open.
