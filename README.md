# Tundra-ELENC

Tundra-ELENC is the HDR enhancement-layer residual encoder of a video
encoder chip. It predicts the 12-bit HDR layer from the 10-bit base-layer
reconstruction through an eight-piece curve per component, and codes the
residual in 8 x 8 tiles: forward DCT, quantization with rate control, and
the inverse path that gives the reconstruction to the frame writer. The
repository holds two hardened blocks of the same RTL on ASAP7 at 941 ps
(1.0625 GHz at SS), each with seven SRAM macros:

- `tundra_elenc`, the released block, carries `LANES = 2` samples per
  cycle, set from the first synthesis: one tile every 32 cycles, one 4K120
  channel.
- `tundra_elenc_x4`, the four-lane derivative, holds one `tundra_elenc`
  with `LANES = 4`: one tile every 16 cycles, 4.25 Gsamples/s, one 8K60
  4:2:2 channel.

Both blocks are handed over as ECO 1 on their frozen routed databases:
the APB front end now serves or refuses every transfer around its own
reset (interface specification, section 5.2). Each ECO gives SIGNOFF PASS
in both modes at SS, TT and FF, and SIGNOFF PASS with `--release`, with
nothing pending (run 22).

![Final routed layout](doc/layout.png)

The picture shows the final routed layout of the released block with
ECO 1 (run 22): standard cells coloured by the unit that holds them
(legend on the right, units in data-flow order from west to east), clock,
repair, tap and ECO cells of the top level in light grey, the SRAM macros
in dark grey with their hatched keep-outs, the reserved M7 channel
outlined and hatched in red, and every block signal wire on M7 in black.
No block wire lies in the channel.

## Release 2.1

Release 2.1 is commit e43b8b3 and carries ECO 1 of both blocks.
The frozen RTL had a fault in the APB front end: `ready_held` reset to 1,
so a write whose setup phase started at the first `pclk` edge after
`presetn` rose completed OKAY after one access cycle with no effect, and a
transfer offered while the APB side was in reset completed OKAY without
effect. `eco/eco1_apb_reset.patch` mends `rtl/elenc_apb_if.sv` in a copy of
the RTL, and `eco/eco1.tcl` makes the same change on each block's frozen
final database with 75 cells. The frozen flow's extraction, hold session,
threshold swap, fill and GDS stages then close the layout
(`runs/22_eco1.rst`).

The frozen RTL, constraints, flow scripts and settings are unchanged, so
`make` rebuilds each frozen database first: run 22 rebuilt release 1.0's
(SHA-256 `38d152dc...`) and the derivative's of release 2.0
(`19c481427bf5de6e...`) from this repository. Sign-off of the ECOs is
configured in `signoff/tundra_elenc_eco1.toml` and
`signoff/tundra_elenc_x4_eco1.toml`, each with the block's locked limits
and a `[frozen]` table that holds the final layout to its frozen start:
ports, pins, pin order, outline, clock tree, every frozen cell in place
and M8 and M9 unchanged. The frozen configurations
(`signoff/tundra_elenc.toml`, `signoff/tundra_elenc_x4.toml`) now fail the
locked bench's `apb_reset` run, which is the fault, so they are no longer
signed off or run in CI. Releases 1.0, 1.1 and 2.0 remain at commits
2f77a14, e8ee81f and 2c09aa7. No script or patch of an earlier ECO was
retired, since every one still runs in the frozen builds.

Run 22 was made in the working checkout while the ECO was built, with
each block's layout stages, `make signoff THREADS=8 RECORD=1`, `signoff
run ... --release` and the hand-off targets as separate commands. It was
not repeated as one command from a clean checkout of e43b8b3. Each
sign-off run records the SHA-256 of every file that it read, and the
committed ones among them equal e43b8b3's. No file that the layout stages
read changed after they ran.

Commits after e43b8b3 change the README, the run records,
`tb/README.rst` and the documents in `doc/`, which are handed over as they
stand at the latest commit, and add the QP sweep: the vector case
`tests/mutant_cases/qp_sweep` with its generator, the fault patch
`tests/mutants/quant_reciprocal_42.patch` and two tests in
`scripts/mutant_tests.mk` (`tb/README.rst`, section 6). The Makefile's
synthesis recipe now runs the flow's make with one job, as the release
builds ran it, because under the parallel make of `make ci` the flow's
make started Yosys twice at once on the same files. No RTL, bench,
constraint, flow script, flow setting, view or sign-off file changed, and
the derivative's bench generator, which reads `doc/spec.rst` and
`doc/interface.rst`, still writes the committed bench.

## Targets and results: tundra_elenc

The figures below come from run 22, `make DESIGN=tundra_elenc signoff
THREADS=8 RECORD=1` of the ECO (the ECO's layout stages took 13 minutes on
8 threads and the rest of `make signoff` 20 min 42 s, at most 9.8 GB,
beside the derivative's layout run), then `signoff run
signoff/tundra_elenc_eco1.toml --release` and `make handoff`. The ECO's
final database has the SHA-256 `f1fa281b0a5af80a...`. Against the frozen
layout, sign-off's `frozen` check counts 75 cells added, 0 moved, removed
or resized, and 144 nets routed again.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact to the model | every beat | 10 of 10 bench runs pass; 20 of 20 on the synthesized and final netlists | 22 |
| Throughput, sustained, all levels nonzero | one tile per 32 cycles at LANES = 2 | 32 cycles per tile | 22, bench run `workload` |
| Latency, first input to first reconstructed sample | five tile periods, 160 cycles at LANES = 2 | 105 cycles | 22, bench run `workload` |
| Coverage, all runs | 90% of lines and branches | 100% and 100%, 3 exclusions with reasons | 22 |
| Mutants | 85% of 30 and 70% of 20 | 28 of 30 and 18 of 20 | 22 |
| Cell count (estimate) | about 49,000 | 60,767 synthesized, 63,455 placed with scan, clock, hold and ECO cells | 22 |
| Outline, fixed at RTL freeze | 1.5 : 1 at 47%, at most 25,726 um2 | 196.452 x 130.950 um (25,725 um2), 52.4% placed | 22 |
| Setup at SS, routed, extracted | >= 0 in both modes | +2.9 ps (`func`), +796 ps (`shift`) | 22 |
| Hold at SS, TT and FF, routed, extracted | >= 0 in both modes | +0.7 ps at FF, in `func` and `shift` | 22 |
| Slew, capacitance | 0.32 ns, Liberty limits | 0 pins over; worst 0.267 ns at SS | 22 |
| Clock pin slew at TT | 60 ps | 36.2 ps, none over | 22 |
| Port registers' clock skew | 47 ps | 15.2 ps | 22 |
| SLVT share | at most 32% | 13.7% | 22, `make vt-share` |
| Routing | no overflow, no violation | 0 violations, no open or short | 22 |
| No block routing on the reserved M7 tracks | none | none of 2,014 M7 shapes lies in the channel | 22, `make check-m7-channel` |
| LVS (metal traced to every pin) | pass | pass | 22 |
| Static IR drop | at most 3% per rail | 1.18% VDD, 0.91% VSS | 22 |
| DRC | no class of error beyond a stock block's | 0 judged markers | 22 |
| Power, workload at TT | reported | 74.7 mW (54.1 mW in the SRAMs) | 22 |
| Frozen layout | ports, pins, outline, clock tree and placement unchanged | unchanged; 75 cells added | 22 |
| Hand-off views | equal to the rebuilt ones | equal (`rebuilt` check) | 22 |
| Timing models against sign-off, every signal port | no port better by more than 1 ps | worst -0.2 ps, median 0.2 ps pessimistic, setup at SS (343 ports) and hold at FF (341) | 22, `make handoff-compare` |
| Trial chip top of two copies, routed from the abstract | no violation, every pin reached, M7 only in the channels | 0 violations, 1,984 pins reached, 256 of 256 bus wires in the channels, no wire within spacing of the block's own metal; the selftest rejects all four bad inputs | 22, `make trial-top` |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, and SIGNOFF PASS with `--release`, nothing pending | 22 |

## Targets and results: tundra_elenc_x4

The derivative's RTL is frozen at commit 8976f21, and its outline is
fixed at 210.600 x 140.400 um (29,568 um2) in
`flow/settings/tundra_elenc_x4.tcl`. Its frozen layout was closed in run
18 (commit c7565fb) and released in release 2.0 (runs 20 and 21). The
figures below come from run 22, `make DESIGN=tundra_elenc_x4 signoff
THREADS=8 RECORD=1` of the ECO (the ECO's layout stages took 50 minutes on 8
threads, with the hold session, and the rest of `make signoff` 30 min
57 s at most 11.6 GB), then `signoff run
signoff/tundra_elenc_x4_eco1.toml --release` and the hand-off targets. The
ECO's final database has the SHA-256 `fd4b3f30cb18f6ef...`. Against the
frozen layout, sign-off's `frozen` check counts 92 cells added (the ECO's
75 and 17 delay cells of the hold session), 0 moved, removed or resized,
and 32,883 nets routed again.

![Derivative's final routed layout](doc/layout_x4.png)

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact to the model | every beat | 10 of 10 bench runs pass; 20 of 20 on the synthesized and final netlists | 22 |
| Throughput, sustained, all levels nonzero | one tile per 16 cycles | 16.00 cycles per tile | 22, bench run `workload` |
| Latency, first input to first reconstructed sample | 80 cycles | 69 cycles | 22, bench run `workload` |
| Late QP never overwrites the forward array | no corrupted beat | every beat matches with the QP three cycles late; the control without the hold fires `write_after_read` | `make late-qp` |
| Coverage, all runs | 90% of lines and branches | 100% and 100% | 22 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; survivor 1 killed by `make mutant-tests`, survivor 98 proved equivalent by `make mutant-equiv` | 22 |
| Cell count (estimate) | about 49,000, limit 98,000 | 73,842 at first synthesis, 73,559 in the ECO's netlist, 76,172 placed | 13, 22 |
| Outline, fixed at RTL freeze | 1.5 : 1 at 47%, at most 29,569 um2 | 210.600 x 140.400 um (29,568 um2), 52.5% placed | 22 |
| Setup at SS, routed, extracted | >= 0 in both modes | +16.0 ps (`func`), +770 ps (`shift`) | 22 |
| Hold at SS, TT and FF | >= 0 in both modes | +8.5 ps at FF, +9.0 at TT, +9.7 at SS | 22 |
| Slew, capacitance | 0.32 ns, Liberty limits | 0 pins over; worst 0.313 ns at SS (an array select) | 22 |
| Clock pin slew at TT | 60 ps | 39.4 ps | 22 |
| Port registers' clock skew | 47 ps | 15.2 ps | 22 |
| Clock arrivals about the mean (own check) | within 47 ps | 40.7 ps, skew 68.0 ps | 22 |
| SLVT share | at most 32% | 13.0% | 22 |
| Routing, DRC, LVS | no violation, pass | 0 violations, 0 judged DRC markers, LVS pass | 22 |
| No block routing on the reserved M7 tracks | none | none in the channel | 22 |
| Static IR drop | at most 3% per rail | 1.16% VDD, 0.85% VSS | 22 |
| Power, workload at TT | reported | 77.4 mW (54.1 mW in the SRAMs) | 22 |
| Frozen layout | ports, pins, outline, clock tree and placement unchanged | unchanged; 92 cells added | 22 |
| Own checks | pass | scan shift through 16 chains of 665 to 666 flip-flops, four-state on both netlists, SLVT share, clocks, M7 channel | 22 |
| Hand-off views | equal to the rebuilt ones | equal (`rebuilt` check) | 22 |
| Timing models against sign-off, every signal port | no port better by more than 1 ps | worst -0.2 ps, median 0.2 ps pessimistic, setup at SS (343 ports) and hold at FF (341) | 22 |
| Plain SDC of each mode against the flow's constraints | same path ends and slacks | 90,080 ends (`func`) and 48,266 (`shift`) at SS and FF, equal; the selftest rejects a budget moved by 1 ps | 22, `make handoff-sdc-compare` |
| Trial chip top of two copies, routed from the abstract | no violation, every pin reached, M7 only in the channels | 0 violations, 1,984 pins reached, 256 of 256 bus wires in the channels, no wire within spacing of the block's own metal; the selftest rejects all four bad inputs | 22, `make trial-top` |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, and SIGNOFF PASS with `--release`, nothing pending | 22 |

## Status

Closed, both blocks, ECO 1:

- `eco/`: the RTL patch, applied by make to a copy of the one file that it
  changes, the ECO script on the frozen final database, the splice of the
  ECO's netlist and the ECO's make rules. `design_eco1.json` and
  `design_x4_eco1.json` name the patched file, and
  `signoff/tundra_elenc_eco1.toml` and `signoff/tundra_elenc_x4_eco1.toml`
  configure the ECOs' sign-off with the locked limits and a `[frozen]`
  table.
- The locked bench fails its `apb_reset` run on the frozen RTL and passes
  on the patched RTL, at both `LANES` values. `make apb-reset-test` runs
  the project's own APB reset bench on the patched RTL in CI, and its
  selftest shows it failing on the frozen RTL (`tb/README.rst`,
  section 5.4).
- Sign-off of both ECOs: SIGNOFF PASS with nothing pending, and SIGNOFF
  PASS with `--release` (run 22), with the records in `runs/signoff.csv`.
  The own checks pass. The released block's abstract is unchanged, the
  derivative's gains one M4 obstruction rectangle, and the timing models
  are rebuilt from the ECOs' layouts. All are committed in `views/`.
- The interface specification states the APB reset behaviour
  (section 5.2) and the rules that verification needs on access time,
  `pclk`, `STATUS` sampling, `CAPTURED`, the frame fetch and both resets.
- QP sweep: the generated case `qp_sweep` codes one tile at each QP field
  from 0 to 63, each drawn so that its outputs change when its QP's entry
  of the reciprocal or the scale table takes any other value of the table
  or has one bit inverted. `make mutant-tests` runs it on the patched RTL
  of both blocks, where it passes, and on copies whose reciprocal table
  labels the entry for QP 42 as 41, where it fails on tile 42; the
  selftest reports inert patches as survivors (`tb/README.rst`,
  section 6). Both run in CI.

Closed, released block `tundra_elenc` (frozen at release 1.0, handed over
with ECO 1):

- Specification with floorplan, power grid and clock sections, interface
  specification, integration notes and review table (`doc/`).
- Bit-exact reference model and test vectors (`model/`, `tests/cases/`).
- RTL of every unit at `LANES = 2`, with the `LANES = 4` form kept in each
  unit (`rtl/`). RTL freeze is declared at commit a5dfe53; the outline is
  fixed in `flow/settings/tundra_elenc.tcl`.
- The self-checking testbench (`tb/`), with 100% line and branch coverage.
- Constraints by mode (`constraints/`). In scan shift both clocks are timed
  together in phase, and only the synchronizers' first stages keep a
  crossing exception; the functional exceptions name the crossing
  registers.
- The flow from synthesis to GDS (`flow/`): floorplan, power grid, scan
  swap and stitching, placement, clock trees with a buffer for each SRAM's
  clock pins and a `pclk` root chain that matches `core_clk`'s latency,
  scan chains ordered by clock leaf, hold repair with the kit's delay
  cells, global and detailed routing, an ECO stage of threshold swaps on
  the extracted layout, fill and GDS. Each stage is redone only when the
  content of its inputs changes.
- Hand-off (`make handoff`): GDS, the abstract with M7 open over the
  reserved channel and M4 and M5 open around each signal pin, Liberty
  models at SS and FF with port margins, netlist, SPEF at SS and FF, the
  SDC of both modes, the chain order and the sign-off excerpts. The
  abstract and the models are committed in `views/`, and sign-off's rebuilt
  check holds them to the build. Every signal port of the models is held
  to sign-off's slack, and a trial chip top of two copies with an M7 bus
  through both channels is routed from the abstract (integration notes,
  sections 11 and 13).
- Sign-off of the frozen block: SIGNOFF PASS with `--release` from one
  clean `make signoff` of commit 2c09aa7 (release 2.0, runs 20 and 21),
  with the bench of that commit. With ECO 1: SIGNOFF PASS and SIGNOFF
  PASS with `--release` of `signoff/tundra_elenc_eco1.toml` (run 22), with
  nothing in `signoff/pending`.
- Own checks on the ECO's layout pass (scan shift through 16 chains of
  587 flip-flops, four-state on both netlists, SLVT share, clocks,
  utilization and insertion delay, M7 channel), and each fails on a bad
  input (`make own-checks-selftest`, `make check-m7-selftest`, run 22).

Closed, four-lane derivative `tundra_elenc_x4`:

- Top module `rtl/tundra_elenc_x4.sv` (one `tundra_elenc` with
  `LANES = 4`), `design_x4.json`, `signoff/tundra_elenc_x4.toml` with its
  locked limits, and its own constraints, flow settings and check
  settings, selected by `make DESIGN=tundra_elenc_x4`. The constraints read
  the released files and find every inner object under the instance by
  query; `constraints-selftest` fails on a misnamed register.
- `LANES = 4` changes: the front end holds the next tile's first row until
  the current tile's QP is due before that row reaches the forward array
  (specification, section 4.6), the inverse row pass registers its
  selected inputs (latency 69 cycles), and the derivative reports ID
  0x454C0101.
- The testbench `tb/tundra_elenc_x4_tb.sv`, generated from the locked one
  by `scripts/gen_x4_bench.tcl` and checked against it in CI; all ten runs
  pass on the patched RTL at 16.00 cycles per tile and 69 cycles of
  latency; `make late-qp`; `make mutant-tests`, which kills survivor 1 of
  the sign-off mutant check with a vector case in `tests/mutant_cases`;
  `make mutant-equiv`, which proves survivor 98 equivalent on the patched
  RTL under legal APB traffic with a SymbiYosys miter, and whose selftest
  fails on the frozen RTL (`tb/README.rst`, section 5.2).
- Sign-off of the frozen block: SIGNOFF PASS with `--release` from one
  clean `make DESIGN=tundra_elenc_x4 signoff` of commit 2c09aa7 (release
  2.0, runs 20 and 21). With ECO 1: SIGNOFF PASS and SIGNOFF PASS with
  `--release` of `signoff/tundra_elenc_x4_eco1.toml` (run 22). The own
  checks pass, and each fails on a bad input (runs 18 and 22).
- Hand-off (`make DESIGN=tundra_elenc_x4 handoff`): the views of the
  released block under the derivative's name, with a plain SDC of each
  mode written by the timer and compared end by end with the flow's
  constraints, the abstract and models committed in `views/`, the models'
  comparison with sign-off and the trial chip top, whose selftest rejects
  all four bad inputs on the final abstract (runs 19 to 21, integration
  notes, section 14).
- Closure (runs 17 and 18): the scan enable's tree is built at detailed
  placement for its loads and kept dont-touch; the SRAM clock buffers are
  placed before the tree is built, so the tree builder balances them; an
  ECO session adds hold buffers on the extracted routed layout and routes
  it again, ahead of the threshold swaps. How each class of high-fanout net
  is built, with its worst slew, is in `runs/18_x4_signoff.rst`.

Open, and weaknesses found, ECO 1:

- Release 2.1 has no release run from a clean checkout as one command
  per block (runs 20 and 21 did that for release 2.0). Run 22 signed off
  both ECOs in the working checkout.
- The frozen configurations, `signoff/tundra_elenc.toml` and
  `signoff/tundra_elenc_x4.toml`, fail the locked bench's `apb_reset` run,
  which is the fault that ECO 1 mends. They stay for the frozen builds and
  are no longer signed off or run in CI.
- The netlist that sign-off's `equiv` check compares with each ECO's
  layout is the frozen synthesis with the front end's module from the
  ECO's synthesis. The ECO's own synthesis of the whole released block
  maps three unchanged modules differently (61,005 cells against 60,770),
  and no check compares the layout with that netlist. The `rtl` check
  compares the layout with the patched RTL itself, with the undecided
  points listed below for each block.
- Survivor 98 is proved equivalent only under the miter's assumptions: a
  legal APB master, or one idle while `presetn` is low, `rst_n` from the
  two-flop synchronizer, and the clock gate as its cell model.
- In the derivative's ECO, routing only the changed nets stopped with
  DRT-1231 on an untouched pin, so every net was routed again.
- APB front end, both blocks: with `core_clk` much slower than `pclk`
  (failures were reported from 1.7 times the `pclk` period), an APB reset
  that cuts a transfer can corrupt the next transfer, since the dropped
  request's acknowledge is still on its way when the next request is
  raised. The interface specification, section 3.1, therefore allows
  `pclk` no faster than `core_clk`. No bench in this repository runs
  `pclk` faster than `core_clk`, so neither the failure nor the bound was
  simulated here. A write that the core had already seen when an APB reset
  cut it takes effect even when it is refused (section 5.2).
- The ten runs of the locked bench code at QPs 0 to 41, 50 and 51 only, so
  sign-off's runs, on the RTL and on the synthesized and final netlists,
  read no entry of the quantizer tables for QPs 42 to 49. Only the QP
  sweep reads them, on the patched RTL in `make mutant-tests`; no netlist
  was run on it. Its generator checks each table entry changed alone, to
  another value of the table or by one bit, and no other change
  (`tb/README.rst`, section 6).

Open, and weaknesses found, derivative:

- The array selects come within 7 ps of the slew limit at SS (0.313 ns).
- Hold at FF has 8.5 ps to spare, setup at SS 16.0 ps. The hold
  session routes every net again, because routing only the changed nets
  stopped with DRT-1231 on an untouched pin (run 17).
- The incremental global route after repair stops with GRT-0229 (an edge
  usage of 65535 at the left edge of the east macro column, run 17), so
  the derivative's flow routes every net again after repair.
- The plain SDC has one reference pin a mode, while sign-off picks one at
  each corner, so port paths timed with it may differ from sign-off's by
  under 1 ps. In shift mode OpenSTA leaves the registers behind clock
  gates untimed, whichever form of the constraints it reads (run 19).
- As for the released block, no DRC deck was run on the trial top merged
  with the block's GDS, and the top was not timed.
- The sign-off mutant check still counts two survivors (29 of 30 and 19
  of 20), since it runs only the bench's ten runs and cannot decide
  survivor 98. `make mutant-tests` kills survivor 1 and `make
  mutant-equiv` proves survivor 98 equivalent, both in CI with their
  selftests (`tb/README.rst`, section 5.2).
- With the QP three cycles late, the held copy of `make late-qp` keeps
  every beat but gives 16.49 cycles per tile, as the loop then has no
  slack; no register may be added in the rate-control loop.
- Sign-off's `rtl` check of the derivative's ECO is not a full proof: 13
  of 33,481 compare points rest on 20,000 random cycles in 64 runs, with no
  difference. They are `u_core.u_dct_row.out_data[6]` and `[7]` and
  `u_core.u_quant.beat_magnitude_sum[4]` to `[16]`.
- The inverse column pass is larger at `LANES = 2` (9,311 cells) than at
  `LANES = 4` (7,146), because its two-lane form was never reduced.

Open, and weaknesses found, released block:

- Hold at FF has 0.7 ps to spare, on one scan hop between two leaves of
  different latency (`u_dct_row` to `u_transpose_inv`). The flow's own
  timing of the extracted layout gives the same figure as sign-off.
- Repair after routing that adds cells: both attempts at routing repaired
  nets incrementally failed (runs/05), so design rules and hold keep
  margins before routing and the frozen flow's ECO stage only swaps
  thresholds. ECO 1 adds its cells on the routed layout and routes their
  nets again, which routed clean.
- The comparison of the synthesized netlist with the RTL (sign-off's `rtl`
  check) is not a full proof: 13 of 29,654 compare points rest on 20,000
  random cycles in 64 runs, with no difference. They are registers of the
  inverse column pass, `u_idct_col.g_two.early_carry[0][4]`, `[0][29]`,
  `[0][37]`, `[0][63]`, `[0][89]`, `[0][94]`, `[0][119]`,
  `u_idct_col.g_two.early_carry[1][4]`, `[1][29]`, `[1][89]`, `[1][119]`,
  and `u_idct_col.g_two.early_sum[0][32]` and `early_sum[1][32]`.
- The timing models hold only the checks they are for: the SS model setup
  and the FF model hold. Each output has one clock-to-output table, so the
  FF model reads setup at FF up to 135 ps better than the block
  (`src_ready`), and the SS model hold at SS better. The margins are
  constants measured with the SDC's port drivers and loads, and the reset
  inputs' margins hold at the SDC's clock periods (integration notes,
  section 11).
- The trial chip top's detailed router does not enforce obstruction
  spacing at a block's pins: it routed the old abstract, whose obstruction
  covers the pins, with no violation, and only the project's clearance
  check rejects that route. The 72 nm keep-out rests on the technology
  LEF's wide-metal rule as read here. The trial top's wires were checked
  for spacing against the block's own wires near its pins
  (`make trial-metal`, run 12), but no DRC deck was run on a chip top
  merged with the block's GDS. OpenROAD's global router does not use the
  reserved channel over an obstructed M6, so the trial top guides the bus
  on M7 by script (integration notes, section 13).
- The mutant check counts four survivors (on the patched RTL as on the
  frozen), because its proof does not decide
  them within its time limit. None changes an output of the RTL while
  `scan_en` is low (`tb/README.rst`, section 4). The pointer test in the
  input buffer is equivalent in every mode; the commitment flag in the rate
  control's queue and the tile-start condition in the quantizer differ only
  while `scan_en` holds the clock gates open. The clock gate's test enable
  differs only in shift mode, and the same fault in the netlist fails the
  scan shift simulation (`make scan-shift-gate-selftest`, run on the final
  netlist of run 07).
- By the same cycle count as the rate-control survivor, the second entry
  of the rate control's two-entry committed-tile queue is never used. The
  RTL is frozen and was left as it is.
- The SRAM views are typical-only ASAP7 models, so paths through them, the
  SRAM power and the IR drop are estimates.

## Tools

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts with OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3 with pytest and KLayout's `klayout`
module, GNU make, GNU time, GNU patch, `jq`, and SymbiYosys with Yices.
The ASAP7 platform of the flow is used where it lies; no kit file is
copied into this repository.

## Running

The test command, which CI runs, is:

```
make ci
```

It runs the model's tests and the vector check, for each block's ECO the
bench, coverage and the mutant analysis through `signoff` on the patched
RTL, the derivative's bench generator check and selftest, `make late-qp`,
`make apb-reset-test`, `make mutant-tests` and `make mutant-equiv` with
their selftests, for each frozen block the flow through global placement
with the constraint, floorplan and `signoff --early` checks, the
derivative's constraint selftest, and `signoff --early` on each ECO's
synthesis. A dry run of commit 2c4b688 on a clean clone with an empty
home folder passed in 17 min 1 s, with nothing else running on the
machine.

Every target below builds the released block with ECO 1, and with
`DESIGN=tundra_elenc_x4` the derivative with ECO 1, in folders of their
own (`build/flow_eco1`, `build/signoff_eco1`, `build/checks_eco1`,
`build/handoff_eco1`, and `_x4_eco1` for the derivative). The ECO's
layout stages first make the frozen block's final database in its own
folders (`build/flow`, `build/flow_x4`). With `ECO=` every target builds
the frozen block, whose bench now fails its `apb_reset` run. Other
targets:

| Target | What it does |
|---|---|
| `make synth` | flow synthesis of the patched RTL, cells by unit in `build/flow_eco1/reports/synth_units.txt` |
| `make place ECO=` | the frozen block's synthesis to detailed placement |
| `make eco-rtl` | the copy of the RTL with the ECO's patches |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the same with the mutant analysis |
| `make vectors` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make coverage` | the bench with coverage |
| `make rebuild` | the frozen block from synthesis to its final database, then the ECO's synthesis, script, closing stages and GDS on 8 threads; in run 22 the frozen released block took 45 minutes and its ECO 13 |
| `make signoff` | `rebuild`, the hand-off views, the full sign-off run, the own checks, the sign-off excerpts and the hold report, with time and peak memory; `RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` judges the release bars (the command takes them only in separate runs); 20 min 42 s after `rebuild` for the released block in run 22 |
| `make handoff-views` | GDS, abstract with the pins open, Liberty at SS and FF with port margins, netlist, SPEF, SDC and chain order in `build/handoff` |
| `make handoff` | the layout and the full sign-off run where they are missing, `handoff-views`, the sign-off verdict and excerpts, the models' slack against sign-off's at every signal port (`handoff-compare`, and `handoff-compare-selftest` on the models without margins) and the trial chip top (`trial-top`, `trial-top-selftest`) |
| `make handoff-sdc-compare`, `make handoff-sdc-compare-selftest` | with `DESIGN=tundra_elenc_x4`: the final layout timed with the plain SDC of each mode and with the flow's constraints, in OpenROAD and in OpenSTA alone, every path end compared; the selftest moves one budget by 1 ps |
| `make views-update` | `handoff-views`, then the abstract and the models copied to `views/` |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final layout, and their tests on bad inputs |
| `make scan-hold-report` | hold cells of repair and the clock skew between scan chain neighbours |
| `make layout-picture` | `doc/layout.png` from the final database, `doc/layout_x4.png` for the derivative |
| `make bench-x4-generate`, `make bench-x4-check`, `make bench-x4-selftest` | writes the derivative's bench from the locked one, checks the committed copy, and tests the generator on bad inputs |
| `make late-qp` | the derivative with its QP three cycles late, with and without the read start hold, built with assertions |
| `make mutant-tests`, `make mutant-tests-selftest` | the derivative's sign-off mutant survivor 1 and the reciprocal table fault at QP 42 of both blocks, each patched into a copy of the patched RTL and killed by its own test; the selftest checks that inert patches are reported as survivors |
| `make mutant-equiv`, `make mutant-equiv-selftest` | survivor 98 proved equivalent on the patched RTL by a SymbiYosys miter; the selftest requires the same miter to fail on the frozen RTL |
| `make apb-reset-test`, `make apb-reset-test-selftest` | the APB reset bench of `tests/apb_reset` on the patched RTL, and on the frozen RTL, where it must fail |
| `make constraints-selftest` | the constraint check on a copy of the derivative's constraints with a misnamed register (with `DESIGN=tundra_elenc_x4`) |

`build/` holds every generated file and may be a link to a cache folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | frozen RTL, one module per file; `rtl/sim/` holds the SRAM simulation models |
| `eco/` | ECO 1: the RTL patch, the script on the frozen database, the netlist splice and the make rules |
| `tb/` | testbench, and the derivative's testbench generated from it |
| `model/` | reference model and vector generator |
| `tests/` | model tests, generated vector cases, the late QP patches (`tests/late_qp/`), the mutant tests and proof (`tests/mutants/`, `tests/mutant_cases/`, `tests/mutant_equiv/`) and the APB reset bench (`tests/apb_reset/`) |
| `constraints/` | SDC for the `func` and `shift` modes of each block |
| `flow/` | flow configuration, stage scripts and each block's settings (`flow/settings/`) |
| `scripts/` | checks and report scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `views/` | generated abstract and timing models, committed for the rebuilt check |
| `runs/` | run table and run records |
