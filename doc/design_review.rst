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
      wrong base samples, and one that steps               accepted but not delivered, and               exceed 128, checked under the long stalls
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

4 First routed run and the changed layout plan
==============================================

The first full sign-off run on a routed layout (run 04) showed the faults
T1 to T6. The floorplan, power grid and clock sections of the plan were
changed for them and reviewed again in the same way, which gave T7 to T12.
The fixes are in the specification's sections 7 to 9 and in the flow.

====  =========================================  ========  ============================================  ==============================================
ID    Failing case                               Severity  Fix or reason                                 Covered by
====  =========================================  ========  ============================================  ==============================================
T1    Static drop of 7.1% on both rails at       high      M7 straps outside the channel, M8 at 5.4 um   Sign-off ``ir`` check on each routed run;
      ``u_src_ram``. The macros, which draw                and M9 at 10.8 um, each macro with its own    floorplan check: no macro and no M7 supply
      7.86 mW each in the analysis, were fed               M5 and M7 straps, and no macro under the      shape in the channel.
      only sideways on M6.                                 channel (``u_pred_ram`` moved east of it).
T2    44 markers of M6.W.2 and 18 of             high      No M5 to M8 via stacks. Each layer pair is    Sign-off ``drc`` check on each routed run.
      V7.M7.EN.1 on the pads of the M5 to M8               joined where straps cross, V6 cuts at 0.34
      via stacks.                                          x 0.08 um and V7 cuts at 0.078 um.
T3    Clock pin slew of 83.8 ps at TT on 50      medium    The clock pins of each macro get a BUFx8 of   Sign-off ``clocks`` check (slew at TT) and the
      pins, on the leaf nets that also drove               their own, fed from the net above the         own clock check (macros against the mean).
      SRAM clock pins of 25 fF each.                       nearest leaf buffer.
T4    3,544 registers differ from the RTL:       medium    Register arrays are mapped to flip-flops      Sign-off ``rtl`` check; a run on the floorplan
      synthesis widened two-word register                  right after reading, without widening, so     database passed every register.
      arrays into one word, whose bits took                every flip-flop keeps its RTL name.
      other names.
T5    ``scan_out`` unknown in functional mode,   medium    Each ``scan_out`` leaves through an AND       Four-state simulation of the final netlist;
      since a chain ends on a flip-flop                    gate with ``test_mode``.                      scan shift simulation through every chain.
      without reset.
T6    Hold -10.1 ps at FF on three endpoints     medium    Repairs before routing keep margins: nets     Sign-off ``slack`` and ``electrical`` checks.
      and 249 pins over the slew limit after               over 32 loads are split from detailed
      routing, where no repair ran.                        placement on, slew keeps 25% at global
                                                           routing and hold 10 ps. Repair after
                                                           routing failed in incremental routing
                                                           (run 05) and stays open.
T7    The locked goals of 16 cycles per tile     high      No change in the design. ``LANES = 2`` was    Bench run ``workload`` (32 cycles per tile,
      and 80 cycles of latency cannot be met               set by the cell count. The locked limits      105 of latency) and sign-off ``goals``.
      at ``LANES = 2``.                                    are restated at ``LANES = 2``: at most 32
                                                           cycles per tile and 160 of latency.
T8    Clock slew under the 222 clock gates       medium    The 50 pins over the limit were the SRAM      Sign-off ``clocks`` check (slew at TT).
      is not planned.                                      leaves of T3. The tree builder buffers
                                                           below every gate as below the root.
T9    Chains stitched by location alone join     medium    After the tree, each chain is ordered again   Hold cell count and scan-input hold slack in
      flops of different gated branches, and               leaf by leaf, so 7,167 of 9,374 hops stay     run 07; scan shift simulation through every
      hold repair added 10,938 buffers, 8,332              on one leaf. Hold repair may use the HB       chain.
      on scan inputs (run 06).                             delay cells, and both margins are 10 ps.
                                                           Hold cells at global routing fell to about
                                                           1,900, 900 of them on scan inputs.
T10   The curve SRAM's pins face east at x       low       No change. The placer is not bound to the     Sign-off ``electrical`` check.
      63.8 um, beyond the west quarter, so                 quarters, and the mapper is placed in front
      the 256-bit word reaches the mapper                  of the pins. In run 05 no slew miss lay on
      over a long path.                                    the curve word.
T11   The block's drop is analysed with every    medium    The integration notes state that the chip     Integration notes, section 4.
      M9 strap ideal. Fed only at its ends, a              must join each M9 strap along its length,
      strap would drop 24 mV alone.                        and that its drop adds to the block's.
T12   The unit areas of the plan's quarters      low       No change. Placement is not bound to the      Placed utilization and routing overflow in the
      range from 21% to 69% local use.                     quarters, so this shows as spill only.         run records.
T13   In shift mode the lockup hops between      high      Shift mode times the two clocks together,     Sign-off ``slack`` in ``shift`` at SS, TT and
      ``core_clk`` and ``pclk`` had no hold                in phase, with an exception only on the       FF, and the lockup hop figures in run 07.
      check and a 941 ps bound, so a latch on              synchronizers' first stages. The functional
      the wrong phase or a dropped one would               exceptions name the crossing registers
      pass sign-off while shift fails.                     instead of the two clocks.
T14   With the clocks in phase, 380 paths from   high      A chain of BUFx4 at the ``pclk`` root brings  Sign-off ``slack`` in ``shift``; own clock
      the APB request registers into the core              its registers' mean latency at FF up to       check (insertion delay and the window about
      missed hold by up to 144 ps, since the               ``core_clk``'s, and hold repair times the     each clock's mean).
      ``pclk`` tree reached its registers 105              other crossings in phase.
      ps before ``core_clk``'s (run 06 layout
      timed with the new constraints).
====  =========================================  ========  ============================================  ==============================================

5 Review of the four-lane derivative
====================================

The plan for the four-lane derivative ``tundra_elenc_x4`` was reviewed
against the specification, the rest of the plan and the released block's
RTL, testbench, constraints and flow, by reading only. It gave three
serious findings, R10 to R12, and three lesser ones, L1 to L3, which are
listed in the following table.

====  =========================================  ========  ============================================  ==============================================
ID    Failing case                               Severity  Fix or reason                                 Covered by
====  =========================================  ========  ============================================  ==============================================
R10   At 16 cycles a tile the loop from the      high      No register is added in the loop. At          Derivative bench run ``workload`` (16.00
      read start of tile g - 2 through the                 ``LANES = 4`` the first row of a tile issues  cycles per tile, every level nonzero); make
      statistics, the trigger and the QP to                only when the QP of the tile before it is     ``late-qp`` (QP late by three cycles: every
      the read start of tile g takes 30 of 32              due before that row reaches the forward       beat checked with assertions in force, and
      cycles. One more register makes the QP               array, so a late QP stalls the front end.     the same delay without the hold fires
      late, and the next tile's first row                  The loop is derived in section 4.6 of the     ``write_after_read``); specification,
      overwrites a column still to be read.                specification.                                section 4.6.
R11   The wrapper adds an instance level, so     high      The derivative has its own constraints for    Constraint check on the derivative in CI,
      the crossing registers and synchronizers             each mode, which read the released files      both modes; ``constraints-selftest`` fails
      that the released constraints and checks             and answer every inner query under the core   on a misnamed register; sign-off ``sdc``,
      name match nothing, and the ``pclk`` to              instance with its expected count, and its     ``crossings`` and ``exceptions`` of the
      ``core_clk`` paths would be timed as                 own check settings.                           derivative (run 15).
      one-clock paths.
R12   The freeze guarded only the RTL, while     medium    The released block is frozen as a whole.      Rebuilds with the SHA-256 of the final
      the released block's outline, names and              The derivative has its own settings file,     database against release 1.0's (runs 13 and
      paths sit in shared scripts, and source              configuration and Makefile variables. The     16).
      line attributes move when a line above               released block is judged by the SHA-256 of
      them moves.                                          its final database after every change to a
                                                           file that its build reads.
L1    The plan said the arrays' read selects     low       Plan corrected. The arrays keep their         Cell count by unit at the derivative's first
      drive twice the bits at four lanes.                  storage and read width, and only the write    synthesis (run 13).
                                                           side and the statistics adder grow.
L2    Two four-lane latencies disagreed (68 in   low       The specification states one figure, 69       Derivative bench run ``workload`` (latency
      the stage table, 72 in the budget), and              cycles after the inverse row pass gained a    checked exactly) and ``bench-x4-check``,
      the bench checks the latency exactly.                register (section 4.4), and the base beats    which fails when the generated bench differs
                                                           in flight (69, interface specification        from the generator's output.
                                                           section 2.6). The bench generator takes
                                                           both from there.
L3    The locked pending list holds only the     low       No change. Rows are listed by name under it.  ``signoff lock`` in every CI run.
      row ``*``, which was read as covering
      no item.
====  =========================================  ========  ============================================  ==============================================

6 Closure of the four-lane derivative
=====================================

The derivative's first full pass (run 15) failed sign-off on slew and
the own clocks check, and its closure (runs 17 and 18) found the further
classes below. Each class is listed in the following table with the case
that showed it, its fix and the run or test that covers it.

====  =========================================  ========  ============================================  ==============================================
ID    Failing case                               Severity  Fix or reason                                 Covered by
====  =========================================  ========  ============================================  ==============================================
C1    247 SE pins and three buffers of the       high      The scan enable's tree is built at detailed   Sign-off ``electrical`` at SS, TT and FF
      scan enable over the 0.32 ns slew limit              placement for the loads as placed (at most    (run 18); worst slew of each class of
      at SS, worst 0.55 ns (run 15). Without a             24 pins within 30 um under a BUFx6f, trunks   high-fanout net (``scripts/net_class_slew.tcl``,
      fanout limit, placement's repair left up             whose spans double per level, repeaters       run 18).
      to 75 pins a buffer, and the repairs                 from the port) and set dont-touch, so no
      after the clock tree hold the enable                 later repair changes it.
      constant.
C2    Two SRAM clock pins 59.2 ps after the      medium    The SRAM clock buffers are placed before the  Own clocks check (runs 17 and 18); spread of
      core tree's mean at SS (run 15), because             tree is built, and the tree builder balances  the core tree's arrivals against run 15.
      their buffers were hung on the tree                  them with the register branches.
      after it was built.
C3    Hold at SS, TT and FF missed by up to      high      An ECO session adds hold buffers on the       Sign-off ``slack``, both modes, SS, TT and FF
      10 ps after routing (run 17), on one                 extracted routed layout, with the enable      (run 18).
      scan input and on 30 shift-mode                      free and the crossings in phase, to a
      crossings into ``apb_prdata``, where                 margin of 10 ps, and routes the layout
      global routing had estimated them above              again.
      6 ps.
C4    The incremental route after repair at      medium    The derivative routes every net again after   Reproduction on run 15's saved database
      global routing stops with GRT-0229, an               its repair. The count wraps inside the        (run 17); the setting's reason in the
      edge usage of 65535 at the left edge of              router, which the design's inputs cannot      derivative's settings file.
      the east macro column (run 15).                      mend.
C5    Mutant 1 (dequantizer's lower bound        low       A vector case of the project's own with       ``make mutant-tests`` in CI.
      read as -32704) survived: no case has a              dequantized DC levels from -32752 to -32704
      level from -32768 to -32705.                         at QP 0.
C6    Mutant 98 (``ready_held`` ignored in the   low       On the frozen RTL the mutant served a         ``make mutant-equiv`` in CI, with its
      setup decode) survived: the bench never              setup phase in the last cycle of the APB      selftest on the frozen RTL, where the same
      sets up a transfer in the last cycle of              reset that the RTL completed without          proof fails.
      the APB reset.                                       effect, which was a fault (E1). With ECO 1
                                                           the mutant is equivalent under legal APB
                                                           traffic, proved by a formal miter.
====  =========================================  ========  ============================================  ==============================================

7 Hand-off of the derivative
============================

Building the derivative's views and the release runs of release 2.0
(runs 19 to 21) gave the findings in the following table.

====  =========================================  ========  ============================================  ==============================================
ID    Failing case                               Severity  Fix or reason                                 Covered by
====  =========================================  ========  ============================================  ==============================================
V1    The derivative's constraints call the      high      The timer writes one plain SDC of each mode   ``make handoff-sdc-compare`` in both modes,
      project's Tcl procedures, so no other                from them, naming the derivative's own        read by OpenROAD and by OpenSTA alone; its
      timer can read them as handed over.                  objects, and the final layout is timed with   selftest fails on a budget moved by 1 ps
                                                           both forms and compared end by end.           (run 19).
V2    The comparison failed on identical files   low       The comparison's timer runs on one thread.    ``make handoff-sdc-compare`` (run 19).
      on four threads: the search kept either
      of two paths 0.005 ps apart.
V3    The plain file has one reference pin a     low       Accepted and stated. Each pin lies within     Run 19; integration notes, section 14.6.
      mode, while sign-off picks one at each               0.8 ps of its clock's mean, and port paths
      corner.                                              moved by under 1 ps.
V4    On run 15's layout the trial top could     medium    Kept block metal that lies closer than the    ``make trial-top``, clearance and metal
      not join ``coef_ready`` and                          wide spacing to another pin on the edge is    checks, and ``trial-top-selftest`` (runs 19
      ``coef_data[12]``: a block wire 24 nm                written as an obstruction of its own width    and 20); the released abstract is unchanged.
      beside them was merged into the wide                 (``DESIGNRULEWIDTH 0.024``).
      obstruction, which asks 72 nm.
V5    In shift mode OpenSTA passes no clock      low       Stated as a limit of that timer. Sign-off     Run 19.
      edge through a clock gate whose SE is                times them.
      held at 1, so the registers behind the
      gates are untimed outside sign-off.
V6    In the first release run the hand-off      low       The release run was made again with each      Run 21: every step exit 0, the derivative's
      targets ran one by one beside                        block's ``make signoff``, ``--release`` and   trial top selftest rejected all four bad
      ``--release``; a ``make handoff`` started            ``make handoff`` as one command each, in      inputs, figures and views equal to run 20's.
      beside them rebuilt the folders they                 order, in one script a block.
      read, and the derivative's trial top
      selftest did not finish (run 20).
====  =========================================  ========  ============================================  ==============================================

8 ECO 1
=======

A fault found after release 2.0 in both blocks is listed in the following
table. It is mended by ECO 1 on each block's frozen routed database.

====  =========================================  ========  ============================================  ==============================================
ID    Failing case                               Severity  Fix or reason                                 Covered by
====  =========================================  ========  ============================================  ==============================================
E1    A write whose setup phase starts at the    high      ``ready_held`` resets low, ``apb_pslverr``    Bench run ``apb_reset`` of both blocks, which
      first ``pclk`` edge after ``presetn``                is high and ``apb_prdata`` zero while the     fails on the frozen RTL; ``make
      rises completed OKAY after one access                APB side is in reset, and the read data       apb-reset-test`` and its selftest on the
      cycle with no effect, and a transfer                 register clears in reset (ECO 1, 75 cells     frozen RTL; sign-off of both ECO
      offered while the APB side was in reset              on each block).                               configurations (run 22).
      completed OKAY without effect.
====  =========================================  ========  ============================================  ==============================================
