.. ======================================================================
.. design_review.rst    review findings of the plan and their coverage
.. ======================================================================

==============================
Tundra-ELENC design review
==============================

1 Scope
=======

The plan was reviewed against the block implementation specification before
any design work, by reviewers who had no part in it and were given only the
requirements and the plan. A second review of the plan followed. Each
finding below was shown with a failing case. The fix is now part of the
specification (doc/spec.rst) or the interface specification
(doc/interface.rst), and each row names the test or run that covers it.

2 First review
==============

The findings of the first review are listed in the following table.

====  =========================================  ========  ============================================  ==============================================
ID    Failing case                               Severity  Fix or reason                                 Covered by
====  =========================================  ========  ============================================  ==============================================
R1    A tile issued only once complete in the    high      The front end streams row by row from the     Bench run ``workload`` (FIGURE latency_cycles,
      input buffer gave its first reconstructed            first word of both streams. The back end      at most 80) and run ``stalls`` (gaps inside
      sample at cycle 87, over the 80-cycle                starts at the first transposition read.       tiles, every output checked).
      bound.
R2    ``coef_ready`` low for one cycle, seen     high      ``coef_ready`` and ``rec_ready`` drive the    Bench run ``backpressure`` (random ready,
      only through a flip-flop, loses or                   load enables of the output register and a     every beat checked), run ``workload``
      repeats a beat, or halves the rate.                  two-entry skid buffer in the same cycle.      (16 cycles per tile), port budgets of 375
                                                           SRAM read enables sit behind the skid         and 470 ps in sign-off timing.
                                                           buffer.
R3    LANES sized by cell count alone could      high      LANES takes 2 or 4 only. Ports and SRAM       First synthesis record in runs/ with the
      pick 3, which does not divide a row, or              words carry four samples at both values.      cell count by unit and the LANES decision.
      2 against a goal of 16 cycles.                       Goals are 16 and 80 cycles at 4, and 32 and
                                                           160 at 2.
R4    QP formed at tile issue waits for tile     medium    QP(n) is latched when tile n's first          Bench run ``ratectl`` (late and bursty counts,
      n-2's statistics, 26 cycles per tile.                coefficient enters the quantizer, from the    every QP and level against the model).
                                                           statistics of tiles up to n-2 and the
                                                           counts of tiles up to n-16.
R5    Settings and curves written between        medium    Frame registers are captured when a           Bench run ``frames`` (next frame's settings
      frames reached the earlier frame's                   frame's first tile enters the front end.      and an unused curve written while the last
      last tiles held in the input buffer.                 ``STATUS.IDLE`` shows an empty block, and a   tiles are held back).
                                                           curve in use is rewritten only then.
R6    A staging register committed by piece 7    medium    Each APB piece write is a read-modify-write   Bench run ``apb_regs`` (single pieces of
      lost single piece writes and committed               of its curve word.                            several curves in mixed order, read back).
      stale pieces of another curve.
R7    Ready outputs stayed high after the core   medium    Each reset passes a two-flop synchronizer.    Bench runs ``core_reset`` and ``apb_reset``
      reset fell, so a counted beat was                    Readies and valids fall at the edge where     (each reset alone, access in the first cycle
      dropped, and the asynchronous edge                   the domain enters reset, and the discarded    after release), and the four-state
      reached synchronous inputs.                          beats are specified.                          simulation.
R8    The first port budget entry ``"*"``        high      Named entries stand ahead of the ``"*"``      Sign-off's ``sdc`` check in every ``--early``
      bound every port to 375 ps.                          entries in the locked limits.                 run in CI.
R9    ``cells = 98000`` lets twice the           medium    No change. The limit is a ceiling and the     First synthesis record in runs/.
      estimate pass the size check.                        size is held by LANES, set from the first
                                                           synthesis.
====  =========================================  ========  ============================================  ==============================================

3 Second review
===============

The cases of the second review are listed in the following table.

====  =========================================  ========  ============================================  ==============================================
ID    Failing case                               Severity  Fix or reason                                 Covered by
====  =========================================  ========  ============================================  ==============================================
S1    A frame's first tile copied the live       high      All frame registers are captured together     Bench run ``frames`` (short frames, settings
      quantizer settings only when it reached              when the frame's first tile enters the front  of the next frame written as soon as
      the quantizer, after software had                    end. Later stages take the captured set.      ``STATUS.CAPTURED`` is set, while tiles are
      already written the next frame's                     ``STATUS.CAPTURED`` shows when the live       held back).
      values.                                              registers may be rewritten. A first tile
                                                           waits while the previous set is not taken.
S2    After a stall, a frame writer's delay      medium    The delay line advances per ``rec_`` beat.    Bench assertion in every run: ``base_``
      line that steps every cycle merged the               The block holds at most 128 base beats        transfers minus ``rec_`` transfers never
      wrong base samples, and one that steps               accepted but not delivered, and              exceed 128, checked under the long stalls
      per beat could overflow.                             ``base_ready`` enforces it.                   of run ``backpressure``.
S3    After a core reset alone, the HDR stream   medium    A core reset must also restart frame          Bench run ``core_reset`` (drivers restarted
      stayed offset by the beats taken before              fetch, base encoder and entropy coder. The    per the required sequence, outputs checked).
      the reset, and old bit counts shifted                required sequence is in the interface
      rate control.                                        specification, and the first tile after a
                                                           reset starts a frame.
S4    An APB read caught by a core reset         medium    The core's read-data register has no reset    Bench run ``apb_core_reset``.
      returned cleared data without an                     and loads only when a read is served.
      error.
====  =========================================  ========  ============================================  ==============================================
