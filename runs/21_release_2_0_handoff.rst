.. ======================================================================
.. 21_release_2_0_handoff.rst    release run of release 2.0, each step
..                               as one command
.. ======================================================================

==========================================================
Run 21: release run of release 2.0, each step one command
==========================================================

1 Run
=====

Run 20 split ``make handoff`` into its targets and left the derivative's
trial top selftest unfinished. Run 21 repeats the release run of release
2.0 (commit 2c09aa7) with every step as one command. It was made in a new
clone of the commit, with ``build/`` an empty link to a cache folder and an
empty home folder, on the machine of run 20 (15 cores, 47 GB). A script
ran the three steps below in order for each block. The two blocks' scripts
ran side by side, each in its own build folders:

1. ``make DESIGN=... signoff THREADS=8 RECORD=1``;
2. ``signoff run signoff/DESIGN.toml --release --out
   build/signoff{,_x4}/release -j 8``;
3. ``make DESIGN=... handoff THREADS=8``, which found the full sign-off
   run of step 1 and built the views, the sign-off excerpts, the models'
   comparison and its selftest, for the derivative the SDC comparison and
   its selftest, and the trial chip top and its selftest.

The only other work on the machine during the three steps was a run of
``make mutant-tests-selftest`` in another checkout (64 s, from 08:56
while the derivative's ``make handoff`` built its views). Every step of
both blocks exited with status 0, and ``git status`` was clean at the end
of each script. The results are given in the following table.

==========================================  ===================================  ===================================
Step                                        ``tundra_elenc``                     ``tundra_elenc_x4``
==========================================  ===================================  ===================================
``make signoff THREADS=8 RECORD=1``         SIGNOFF PASS, 28 passed (``record``  SIGNOFF PASS, 28 passed (``record``
                                            is written, not judged), exit 0      is written, not judged), exit 0
time, largest resident set                  59 min 39 s, 11.4 GB                 1 h 29 min 24 s, 15.7 GB
own checks                                  all pass (no FAIL line in the log)   all pass (no FAIL line in the log)
``signoff run ... --release``               SIGNOFF PASS, 29 passed, nothing     SIGNOFF PASS, 29 passed, nothing
                                            pending (11 min 12 s, 9.3 GB)        pending (12 min 27 s, 11.2 GB)
``make handoff THREADS=8``                  exit 0, 18 min 9 s, 1.8 GB           exit 0, 37 min 37 s, 3.1 GB
models against sign-off                     worst -0.2 ps, median pessimism      worst -0.2 ps, median pessimism
                                            0.2 ps, 343 ports SS setup and 341   0.2 ps, 343 ports SS setup and 341
                                            ports FF hold                        ports FF hold
models' selftest                            both models without margins fail     both models without margins fail
SDC comparison and its selftest             not applicable (the source SDC       pass in both modes, OpenROAD and
                                            is handed over)                      OpenSTA (90,080 and 48,266 ends);
                                                                                 the budget moved by 1 ps fails
trial chip top                              0 violations, 736 block and 1,248    0 violations, 736 block and 1,248
                                            top pins reached, 256 of 256 bus     top pins reached, 256 of 256 bus
                                            wires in the channels, 0 wires       wires in the channels, 0 wires
                                            within spacing of block metal        within spacing of block metal
                                            (109,627 um, 646 vias, 5 min 28 s)   (116,091 um, 782 vias, 6 min 4 s)
trial top selftest                          uncut abstract: 736 clearance        uncut abstract: 736 clearance
                                            misses; first pass: 17 violations;   misses; first pass: 3 violations;
                                            bus net moved: access, clearance,    bus net moved: access, clearance,
                                            m7 and bus fail; block metal         m7 and bus fail; block metal
                                            moved: 460 shapes too close          moved: 438 shapes too close
==========================================  ===================================  ===================================

2 Comparison with run 20
========================

- The final databases have the SHA-256 of run 20: ``38d152dc0e949707...``
  (release 1.0's) and ``19c481427bf5de6e...`` (run 18's).
- The records that the two ``RECORD=1`` runs wrote left the checkout's
  ``runs/signoff.csv`` unchanged, so they equal the committed record.
- Every figure in the reports of both sign-off runs and both ``--release``
  runs equals run 20's, except the simulation time
  (``rtl_simulation_s``). Each pair of ``report.json`` files was compared
  key by key.
- The abstract and the models that ``make handoff`` built equal the
  committed files in ``views/``, byte for byte.
- The derivative's plain SDC of both modes and both blocks' netlists equal
  run 20's, byte for byte.
- Both GDS files differ from run 20's in about 1,100 bytes at the same
  size. KLayout's ``LayoutDiff`` on each pair found the cells and
  geometry equal, so the differing bytes are taken to be the
  structures' time stamps.

The derivative's trial top selftest rejected all four bad inputs on the
final abstract. Run 20 had left it unfinished.

3 CI
====

Commit 4d7f077 adds ``mutant-tests-selftest`` to ``ci-function-x4`` and
changes no file that a block's build reads. A dry run of ``.ci/run`` on a
clean clone of 4d7f077, with an empty home folder and after the release
run had ended, passed in 13 min 44 s (exit 0). In it the selftest reported
the inert patches as survivors and the broken ones as copies that could
not be made.

4 Not checked
=============

No DRC deck was run on either trial top merged with the block's GDS, and
the tops were not timed. The sign-off mutant check of each block counts
its survivors as before: released 28 of 30 and 18 of 20, derivative 29 of
30 and 19 of 20. ``make mutant-tests`` kills the derivative's two.
