.. ======================================================================
.. README.rst    table of runs
.. ======================================================================

==========
Run table
==========

Each run that decided something has a record in this folder. The runs are
listed in the following table. Slacks are in ps at SS in ``func`` mode,
hold with ideal clocks unless stated, and area is the placed cell area.

====  =========================  ==========  ========  ======  ======  ========  =====  =========
Run   Subject                    Stage       WNS       TNS     Hold    Overflow  DRC    Area um2
====  =========================  ==========  ========  ======  ======  ========  =====  =========
01    first synthesis, LANES 4   synthesis   n/a       n/a     n/a     n/a       n/a    13,420
02    LANES = 2, placement       detailed    +2.8      0       +8.0    n/a       n/a    11,967
                                 placement
03    curve store for the        RTL         n/a       n/a     n/a     n/a       n/a    n/a
      mutant analysis
04    first pass to GDS          routed,     +4.9      0       -10.1   0         0      see 04
                                 extracted                     at FF
05    new grid, SRAM clocks      routed,     -25.4     -67.1   +2.2    0         0      9,988
                                 extracted                     at FF
06    clean checkout, ECO        routed,     +2.8      0       +3.2    0         0      10,062
                                 extracted                     at FF
07    shift crossing timed,      routed,     +2.9      0       +0.7    0         0      9,416
      hold repair rebuilt        extracted                     at FF
08    release build and          routed,     +2.9      0       +0.7    0         0      9,416
      hand-off, commit 2f77a14   extracted                     at FF
09    release run, commit        routed,     +2.9      0       +0.7    0         0      9,416
      2f77a14                    extracted                     at FF
10    pin access, trial top,     routed,     +2.9      0       +0.7    0         0      9,416
      model margins              extracted                     at FF
11    release run of release     routed,     +2.9      0       +0.7    0         0      9,416
      1.1, commit e8ee81f        extracted                     at FF
12    trial top against the      trial top   n/a       n/a     n/a     0         0      n/a
      block's own metal
13    derivative, first          synthesis   n/a       n/a     n/a     n/a       n/a    13,103
      synthesis, LANES 4
14    derivative, placement      detailed    +27.1     0       +11.2   n/a       n/a    13,897
      and long paths             placement
15    derivative, first full     routed,     +15.8     0       +1.4    0         0      11,333
      pass, commit 1b1b1e6       extracted                     at FF
16    released block rebuilt     routed,     +2.9      0       +0.7    0         0      9,416
      after the derivative,      extracted                     at FF
      commit 1b1b1e6
17    derivative, scan enable,   routed,     +8.6      0       -3.8    0         0      11,370
      SRAM clocks, hold after    extracted                     at FF
      routing, commit f341d83
18    derivative signed off,     routed,     +6.6      0       +7.8    0         0      11,379
      commit c7565fb             extracted                     at FF
19    derivative's views and     routed,     +6.6      0       +7.8    0         0      11,379
      plain SDC                  extracted                     at FF
20    release run of release     routed,     +2.9      0       +0.7    0         0      9,416
      2.0, commit 2c09aa7,       extracted                     at FF
      ``tundra_elenc``
20    the same,                  routed,     +6.6      0       +7.8    0         0      11,379
      ``tundra_elenc_x4``        extracted                     at FF
21    release run of release     routed,     +2.9      0       +0.7    0         0      9,416
      2.0 again, make handoff    extracted                     at FF
      as one command,
      ``tundra_elenc``
21    the same,                  routed,     +6.6      0       +7.8    0         0      11,379
      ``tundra_elenc_x4``        extracted                     at FF
22    ECO 1 on the frozen        routed,     +2.9      0       +0.7    n/a       0      9,423
      layout,                    extracted                     at FF
      ``tundra_elenc``
22    the same,                  routed,     +16.0     0       +8.5    n/a       0      11,387
      ``tundra_elenc_x4``        extracted                     at FF
====  =========================  ==========  ========  ======  ======  ========  =====  =========

Run 01's area is the synthesized area with the macros. Run 02's area is
from the placement report and leaves the macros out. Run 04's DRC column
is the router's own count; the sign-off DRC deck was not reached. From run
05 on the DRC column is the sign-off deck's count of judged markers,
and the area is the sign-off run's cell area without the macros. Runs 13
to 15 are of ``tundra_elenc_x4``. Run 13's area is the synthesized area
with the macros, and run 14's the placement report's with the macros, for
the settings that the derivative keeps (its first placement read -119.1
ps). Run 22's overflow is n/a: the ECO's incremental global route
printed no overflow line and wrote no congestion report.
