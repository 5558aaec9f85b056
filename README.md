# Tundra-ELENC

Tundra-ELENC is the HDR enhancement-layer residual encoder of a video
encoder chip. It predicts the 12-bit HDR layer from the 10-bit base-layer
reconstruction through an eight-piece curve per component, and codes the
residual in 8 x 8 tiles: forward DCT, quantization with rate control, and
the inverse path that gives the reconstruction to the frame writer. The
repository holds two hardened blocks of the same RTL on ASAP7 at 941 ps
(1.0625 GHz at SS), each with seven SRAM macros:

- `tundra_elenc`, released and signed off, carries `LANES = 2` samples per
  cycle, set from the first synthesis: one tile every 32 cycles, one 4K120
  channel.
- `tundra_elenc_x4`, the four-lane derivative, holds one `tundra_elenc`
  with `LANES = 4`: one tile every 16 cycles, 4.25 Gsamples/s, one 8K60
  4:2:2 channel. It gives SIGNOFF PASS in both modes at SS, TT and FF
  (run 18).

![Final routed layout](doc/layout.png)

The picture shows the final routed layout of releases 1.0 and 1.1 (runs 09
and 11): standard cells coloured by the unit that holds them (legend on
the right, units in data-flow order from west to east), clock, repair and
tap cells of the top level in light grey, the SRAM macros in dark grey
with their hatched keep-outs, the reserved M7 channel outlined and hatched
in red, and every block signal wire on M7 in black. No block wire lies in
the channel.

## Release 2.0

Release 2.0 is commit 2c09aa7 and carries both blocks: `tundra_elenc`
with the layout and views of releases 1.0 and 1.1, and the four-lane
derivative `tundra_elenc_x4` with views of its own. Run 21 is its release
run: in one clean checkout of commit 2c09aa7, with `build/` an empty link
to a cache folder and an empty home folder, each block ran `make signoff
THREADS=8 RECORD=1`, then `signoff run ... --release`, then `make
handoff THREADS=8`, each as one command, the two blocks side by side.
Every step exited with status 0: SIGNOFF PASS with nothing pending and
SIGNOFF PASS with `--release` for both blocks, and both blocks' views,
model comparisons and trial chip tops with their selftests built and
passed. The records that the runs wrote equal the committed
`runs/signoff.csv`. The final databases, the reports' figures (all but
the simulation time), the views and the derivative's plain SDC equal
those of run 20, an earlier release run of the same commit in which the
hand-off targets ran one by one (`runs/21_release_2_0_handoff.rst`). Later
commits add records, documents and one CI target
(`mutant-tests-selftest`).

## Targets and results: tundra_elenc

The figures below come from runs 20 and 21, which gave the same figures.
The released block's `make signoff` built the layout from synthesis, gave
SIGNOFF PASS and passed every own check and the models' comparison in
59 min 39 s on 8 threads beside the derivative's run in run 21 (56 min
52 s in run 20), with 11.4 GB as the largest resident set. Its final
database equals release 1.0's byte for byte. The figures equal those of
run 11, the release run of release 1.1 (commit e8ee81f). Release 1.0 is
built from its own commit as before (runs 08 and 09).

The released block is frozen as a whole. The derivative's changes to
files that its build reads (the RTL's `LANES = 4` code, the flow's design
selection and settings, and in the derivative's closure the scan enable
tree, the SRAM clock branches and the hold session as settings that the
released block leaves off) were each followed by a rebuild, and its final
database stayed equal to release 1.0's, SHA-256 `38d152dc...`: runs 13
and 16, rebuilds of commits f341d83 and c7565fb (runs 17 and 18), and the
release runs 20 and 21.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact to the model | every beat | 10 of 10 bench runs pass; 20 of 20 on the synthesized and final netlists | 20, 21 |
| Throughput, sustained, all levels nonzero | one tile per 32 cycles at LANES = 2 | 32 cycles per tile | 20, 21, bench run `workload` |
| Latency, first input to first reconstructed sample | five tile periods, 160 cycles at LANES = 2 | 105 cycles | 20, 21, bench run `workload` |
| Coverage, all runs | 90% of lines and branches | 100% and 100%, 3 exclusions with reasons | 20, 21 |
| Mutants | 85% of 30 and 70% of 20 | 28 of 30 and 18 of 20 | 20, 21 |
| Cell count (estimate) | about 49,000 | 60,763 synthesized, 63,380 placed with scan, clock and hold cells | 20, 21 |
| Outline, fixed at RTL freeze | 1.5 : 1 at 47%, at most 25,726 um2 | 196.452 x 130.950 um (25,725 um2), 52.4% placed | 20, 21 |
| Setup at SS, routed, extracted | >= 0 in both modes | +2.9 ps (`func`), +796 ps (`shift`) | 20, 21 |
| Hold at SS, TT and FF, routed, extracted | >= 0 in both modes | +0.7 ps at FF, in `func` and `shift` | 20, 21 |
| Slew, capacitance | 0.32 ns, Liberty limits | 0 pins over; worst 0.267 ns at SS | 20, 21 |
| Clock pin slew at TT | 60 ps | 36.2 ps, none over | 20, 21 |
| Port registers' clock skew | 47 ps | 15.2 ps | 20, 21 |
| SLVT share | at most 32% | 13.7% | 20, 21, `make vt-share` |
| Routing | no overflow, no violation | 0 overflow, 0 violations, no open or short | 20, 21 |
| No block routing on the reserved M7 tracks | none | none of 2,014 M7 shapes lies in the channel | 20, 21, `make check-m7-channel` |
| LVS (metal traced to every pin) | pass | pass | 20, 21 |
| Static IR drop | at most 3% per rail | 1.18% VDD, 0.91% VSS | 20, 21 |
| DRC | no class of error beyond a stock block's | 0 judged markers | 20, 21 |
| Power, workload at TT | reported | 74.7 mW (54.1 mW in the SRAMs) | 20, 21 |
| Hand-off views | equal to the rebuilt ones | equal (`rebuilt` check) | 20, 21 |
| Timing models against sign-off, every signal port | no port better by more than 1 ps | worst -0.2 ps, median 0.2 ps pessimistic, setup at SS (343 ports) and hold at FF (341) | 20, 21, `make handoff-compare` |
| Trial chip top of two copies, routed from the abstract | no violation, every pin reached, M7 only in the channels | 0 violations, 1,984 pins reached, 256 of 256 bus wires in the channels, no wire within spacing of the block's own metal | 12, 20 and 21, `make trial-top` |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, and SIGNOFF PASS with `--release`, nothing pending | 20, 21 |

## Targets and results: tundra_elenc_x4

The derivative's RTL is frozen at commit 8976f21, and its outline is
fixed at 210.600 x 140.400 um (29,568 um2) in
`flow/settings/tundra_elenc_x4.tcl`. Its layout was closed in run 18
(commit c7565fb, 56 minutes to GDS at 15.5 GB, sign-off 15 minutes). The
figures below come from runs 20 and 21, the release runs of release 2.0,
which gave the same figures. In each, `make DESIGN=tundra_elenc_x4 signoff
THREADS=8 RECORD=1` rebuilt the same
final database (SHA-256 `19c481427bf5de6e...`) from a clean checkout and
gave SIGNOFF PASS with nothing pending, and `--release` after it. Run 15
was its first full pass, and run 17 the pass that fixed the scan enable
and the SRAM clocks.

![Derivative's final routed layout](doc/layout_x4.png)

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact to the model | every beat | 10 of 10 bench runs pass; 20 of 20 on the synthesized and final netlists | 20, 21 |
| Throughput, sustained, all levels nonzero | one tile per 16 cycles | 16.00 cycles per tile | 20, 21, bench run `workload` |
| Latency, first input to first reconstructed sample | 80 cycles | 69 cycles | 20, 21, bench run `workload` |
| Late QP never overwrites the forward array | no corrupted beat | every beat matches with the QP three cycles late; the control without the hold fires `write_after_read` | `make late-qp` |
| Coverage, all runs | 90% of lines and branches | 100% and 100% | 20, 21 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; both survivors killed by `make mutant-tests` | 20, 21 |
| Cell count (estimate) | about 49,000, limit 98,000 | 73,842 at first synthesis, 73,555 frozen, 76,080 placed | 13, 20, 21 |
| Outline, fixed at RTL freeze | 1.5 : 1 at 47%, at most 29,569 um2 | 210.600 x 140.400 um (29,568 um2), 52.4% placed | 20, 21 |
| Setup at SS, routed, extracted | >= 0 in both modes | +6.6 ps (`func`), +771 ps (`shift`) | 20, 21 |
| Hold at SS, TT and FF | >= 0 in both modes | +7.8 ps at FF, +8.7 at TT, +9.6 at SS | 20, 21 |
| Slew, capacitance | 0.32 ns, Liberty limits | 0 pins over; worst 0.308 ns at SS (an array select), scan enable 0.129 ns | 20, 21 |
| Clock pin slew at TT | 60 ps | 36.9 ps | 20, 21 |
| Port registers' clock skew | 47 ps | 14.6 ps | 20, 21 |
| Clock arrivals about the mean (own check) | within 47 ps | 40.4 ps, skew 67.1 ps | 20, 21 |
| SLVT share | at most 32% | 13.0% | 20, 21 |
| Routing, DRC, LVS | no violation, pass | 0 overflow, 0 violations, 0 judged DRC markers, LVS pass | 20, 21 |
| No block routing on the reserved M7 tracks | none | none in the channel | 20, 21 |
| Static IR drop | at most 3% per rail | 1.16% | 20, 21 |
| Power, workload at TT | reported | 77.4 mW (54.1 mW in the SRAMs) | 20, 21 |
| Own checks | pass | scan shift through 16 chains of 665 to 666 flip-flops, four-state on both netlists, SLVT share, clocks, M7 channel | 20, 21 |
| Hand-off views | equal to the rebuilt ones | equal (`rebuilt` check) | 20, 21 |
| Timing models against sign-off, every signal port | no port better by more than 1 ps | worst -0.2 ps, median 0.2 ps pessimistic, setup at SS (343 ports) and hold at FF (341) | 19, 20, 21 |
| Plain SDC of each mode against the flow's constraints | same path ends and slacks | 90,080 ends (`func`) and 48,266 (`shift`) at SS and FF, equal | 19, 20, 21, `make handoff-sdc-compare` |
| Trial chip top of two copies, routed from the abstract | no violation, every pin reached, M7 only in the channels | 0 violations, 1,984 pins reached, 256 of 256 bus wires in the channels, no wire within spacing of the block's own metal | 20, 21, `make trial-top` |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, and SIGNOFF PASS with `--release`, nothing pending | 20, 21 |

## Status

Closed, released block `tundra_elenc`:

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
- Sign-off: SIGNOFF PASS of `signoff run signoff/tundra_elenc.toml
  --release` at the one level, `tundra_elenc`, both modes at SS, TT and FF,
  from one clean `make signoff` of commit 2c09aa7 (release 2.0, runs 20
  and 21),
  as of commit e8ee81f (release 1.1, run 11), with nothing in
  `signoff/pending`.
- Own checks on run 11's layout pass (scan shift through 16
  chains of 587 flip-flops, four-state on both netlists, SLVT share,
  clocks, utilization and insertion delay, M7 channel), and each fails on a
  bad input (`make own-checks-selftest`, `make check-m7-selftest`).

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
  pass at 16.00 cycles per tile and 69 cycles of latency; `make late-qp`;
  `make mutant-tests`, which kills the two mutants that the sign-off
  mutant check leaves (a vector case in `tests/mutant_cases` and an APB
  reset testbench in `tests/apb_reset`).
- Sign-off: SIGNOFF PASS in both modes at SS, TT and FF with nothing
  pending, and SIGNOFF PASS with `--release`, from one clean `make
  DESIGN=tundra_elenc_x4 signoff` of commit 2c09aa7 (release 2.0, runs 20
  and 21),
  with the record in `runs/signoff.csv`. The own checks pass and each
  fails on a bad input (run 18).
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

Open, and weaknesses found, derivative:

- The array selects come within 12 ps of the slew limit at SS (0.308 ns).
- Hold at FF has 7.8 ps to spare, setup at SS 6.6 ps. The hold session
  routes every net again, because routing only the changed nets stopped
  with DRT-1231 on an untouched pin (run 17).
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
  of 20), since it runs only the bench's ten runs; `make mutant-tests`
  kills both, and its selftest runs in CI (`tb/README.rst`,
  section 5.2).
- With the QP three cycles late, the held copy of `make late-qp` keeps
  every beat but gives 16.49 cycles per tile, as the loop then has no
  slack; no register may be added in the rate-control loop.
- The inverse column pass is larger at `LANES = 2` (9,311 cells) than at
  `LANES = 4` (7,146), because its two-lane form was never reduced.

Open, and weaknesses found, released block:

- Hold at FF has 0.7 ps to spare, on one scan hop between two leaves of
  different latency (`u_dct_row` to `u_transpose_inv`). The flow's own
  timing of the extracted layout gives the same figure as sign-off.
- Repair after routing that adds cells: both attempts at routing repaired
  nets incrementally failed (runs/05), so design rules and hold keep
  margins before routing and the ECO stage only swaps thresholds.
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
- The mutant check counts four survivors, because its proof does not decide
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
module, GNU make, GNU time and `jq`. The ASAP7 platform of the flow is used where it lies; no kit file is
copied into this repository.

## Running

The test command, which CI runs, is:

```
make ci
```

It runs the model's tests and the vector check, for each block the bench,
coverage and the mutant analysis through `signoff`, the derivative's bench
generator check and selftest and `make late-qp`, and for each block the
flow through global placement with the constraint, floorplan and
`signoff --early` checks, the derivative's constraint selftest and
`make mutant-tests` with its selftest. A dry run of commit 4d7f077 on a
clean clone with an empty home folder took 14 minutes (run 21). Every target below builds the released block, and
with `DESIGN=tundra_elenc_x4` the derivative, in folders of its own
(`build/flow_x4`, `build/signoff_x4`, `build/checks_x4`). Other targets:

| Target | What it does |
|---|---|
| `make synth` | flow synthesis, cells by unit in `build/flow/reports/synth_units.txt` |
| `make place` | synthesis to detailed placement |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the same with the mutant analysis |
| `make vectors` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make coverage` | the bench with coverage |
| `make rebuild` | synthesis to GDS on 8 threads, 31 minutes in run 11 (95 in run 09, on a slower machine) |
| `make signoff` | `rebuild`, the hand-off views, the full sign-off run, the own checks, the sign-off excerpts and the hold report, with time and peak memory; `RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` judges the release bars (the command takes them only in separate runs); 56 minutes in run 11 (2 hours 10 minutes in run 09) |
| `make handoff-views` | GDS, abstract with the pins open, Liberty at SS and FF with port margins, netlist, SPEF, SDC and chain order in `build/handoff` |
| `make handoff` | the layout and the full sign-off run where they are missing, `handoff-views`, the sign-off verdict and excerpts, the models' slack against sign-off's at every signal port (`handoff-compare`, and `handoff-compare-selftest` on the models without margins) and the trial chip top (`trial-top`, `trial-top-selftest`) |
| `make handoff-sdc-compare`, `make handoff-sdc-compare-selftest` | with `DESIGN=tundra_elenc_x4`: the final layout timed with the plain SDC of each mode and with the flow's constraints, in OpenROAD and in OpenSTA alone, every path end compared; the selftest moves one budget by 1 ps |
| `make views-update` | `handoff-views`, then the abstract and the models copied to `views/` |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final layout, and their tests on bad inputs |
| `make scan-hold-report` | hold cells of repair and the clock skew between scan chain neighbours |
| `make layout-picture` | `doc/layout.png` from the final database, `doc/layout_x4.png` for the derivative |
| `make bench-x4-generate`, `make bench-x4-check`, `make bench-x4-selftest` | writes the derivative's bench from the locked one, checks the committed copy, and tests the generator on bad inputs |
| `make late-qp` | the derivative with its QP three cycles late, with and without the read start hold, built with assertions |
| `make mutant-tests`, `make mutant-tests-selftest` | the derivative's two sign-off mutant survivors, each patched into a copy of `rtl/` and killed by its own test; the selftest checks that inert patches are reported as survivors |
| `make constraints-selftest` | the constraint check on a copy of the derivative's constraints with a misnamed register (with `DESIGN=tundra_elenc_x4`) |

`build/` holds every generated file and may be a link to a cache folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | RTL, one module per file; `rtl/sim/` holds the SRAM simulation models |
| `tb/` | testbench, and the derivative's testbench generated from it |
| `model/` | reference model and vector generator |
| `tests/` | model tests, generated vector cases, the late QP patches (`tests/late_qp/`), and the mutant tests (`tests/mutants/`, `tests/mutant_cases/`, `tests/apb_reset/`) |
| `constraints/` | SDC for the `func` and `shift` modes of each block |
| `flow/` | flow configuration, stage scripts and each block's settings (`flow/settings/`) |
| `scripts/` | checks and report scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `views/` | generated abstract and timing models, committed for the rebuilt check |
| `runs/` | run table and run records |
