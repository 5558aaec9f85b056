.. ======================================================================
.. 20_release_2_0.rst    release run of release 2.0, both blocks
.. ======================================================================

==================================
Run 20: release run of release 2.0
==================================

1 Run
=====

Release 2.0 is commit 2c09aa7. Its release run was made in one clean
checkout of the commit, with ``build/`` an empty link to a cache folder
and an empty home folder, on a machine of 15 cores and 47 GB. For each
block, ``make DESIGN=... signoff THREADS=8 RECORD=1`` ran, the two side
by side. Each then ran ``signoff run signoff/DESIGN.toml --release`` with
an output folder of its own, and beside it the targets of ``make handoff``
that follow the views, which ``make signoff`` had built: the sign-off
excerpts, the models' comparison and its selftest, for the derivative the
SDC comparison and its selftest, and the trial chip top and its selftest.
The results are given in the following table.

==========================================  ===================================  ===================================
Step                                        ``tundra_elenc``                     ``tundra_elenc_x4``
==========================================  ===================================  ===================================
``make signoff THREADS=8 RECORD=1``         SIGNOFF PASS, 28 passed (``record``  SIGNOFF PASS, 28 passed (``record``
                                            is written, not judged), exit 0      is written, not judged), exit 0
time, largest resident set                  56 min 52 s, 11.4 GB                 1 h 36 min 21 s, 15.5 GB
own checks                                  all pass                             all pass
models against sign-off                     worst -0.2 ps, both corners          worst -0.2 ps, both corners
``signoff run ... --release``               SIGNOFF PASS, 29 passed, nothing     SIGNOFF PASS, 29 passed, nothing
                                            pending (13 min 31 s, 9.4 GB)        pending (15 min 31 s, 8.9 GB)
models' selftest                            both models without margins fail     both models without margins fail
SDC comparison and its selftest             not applicable (the source SDC       pass in both modes, OpenROAD and
                                            is handed over)                      OpenSTA (90,080 and 48,266 ends);
                                                                                 the moved budget fails
trial chip top                              0 violations, 736 block and 1,248    0 violations, 736 block and 1,248
                                            top pins reached, 256 of 256 bus     top pins reached, 256 of 256 bus
                                            wires in the channels, 0 wires       wires in the channels, 0 wires
                                            within spacing of block metal        within spacing of block metal
                                                                                 (116,091 um, 7 min 41 s)
trial top selftest                          all four bad inputs rejected         not finished when this record
                                                                                 was written
==========================================  ===================================  ===================================

The records that the two ``RECORD=1`` runs wrote left the checkout's
``runs/signoff.csv`` unchanged, so they equal the committed record. The
released block's final database has SHA-256 ``38d152dc0e949707...``,
release 1.0's, and the derivative's ``19c481427bf5de6e...``, run 18's.

The two ``make signoff`` runs shared the machine's 15 cores, so their
times are longer than either alone (run 18 took 56 minutes to GDS on the
derivative). In the first attempt at the released block's hand-off
targets, a ``make handoff`` that the run's script also started rebuilt
the views and the trial top's folders while the targets ran, so those
targets were run again alone (18 min 12 s): the figures above are that
run's. The sign-off and ``--release`` runs were not touched by it.

2 Not checked
=============

The derivative's trial top selftest was still routing its bad inputs when
this record was written, so it is not part of run 20. On run 15's layout
(run 19) it rejected all four. Run 21 made the release run again with
``make handoff`` as one command, and there it rejected all four on the
final abstract.

No DRC deck was run on either trial top merged with the block's GDS, and
the tops were not timed. The sign-off mutant check of each block counts
its survivors as before (released 28 of 30 and 18 of 20, derivative 29 of
30 and 19 of 20); ``make mutant-tests`` kills the derivative's two.
