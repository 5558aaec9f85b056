# Tundra-ELENC

Tundra-ELENC is the HDR enhancement-layer residual encoder of a video
encoder chip. It predicts the 12-bit HDR layer from the 10-bit base-layer
reconstruction through an eight-piece curve per component, and codes the
residual in 8 x 8 tiles: forward DCT, quantization with rate control, and
the inverse path that gives the reconstruction to the frame writer. It is
one flat hardened block, `tundra_elenc`, on ASAP7 at 941 ps (1.0625 GHz at
SS), with seven SRAM macros. The datapath carries `LANES = 2` samples per
cycle, set from the first synthesis, so a tile takes 32 cycles.

![Placed layout](doc/layout.png)

The picture shows the placed design of run 06: macros in grey with their
keep-out channels, cells coloured by unit, and the reserved M7 channel
hatched in red over the middle third of the die.

## Targets and results

The RTL is frozen at commit a5dfe53. The function figures (bench, coverage,
mutants) come from the full sign-off run of run 06, and so do the layout
figures: the routed layout of the clean-checkout `make signoff` of commit
6151c76 after the ECO stage of commit c8df2c6 (runs/06). Run 05 is the
layout before the fanout split and the ECO.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact to the model | every beat | 10 of 10 bench runs pass; 20 of 20 on the two netlists | 06 |
| Throughput, sustained, all levels nonzero | 32 cycles per tile at LANES = 2 (16 at 4) | 32 | bench run `workload` |
| Latency, first input to first reconstructed sample | 160 cycles at LANES = 2 (80 at 4) | 105 | bench run `workload` |
| Coverage, all runs | 90% of lines and branches | 100% and 100%, 3 exclusions with reasons | 06 |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 | 06 |
| Cell count (estimate) | about 49,000 | 60,763 synthesized, 72,744 placed with scan and hold buffers | 06 |
| Outline, fixed at RTL freeze | 1.5 : 1 at 47% | 196.452 x 130.950 um (25,726 um2) at 47.0% | 05, 06 |
| Setup at SS, routed, extracted | >= 0 | +2.8 ps, TNS 0 | 06 |
| Hold at FF, routed, extracted | >= 0 | +3.2 ps | 06 |
| Slew, capacitance | 0.32 ns, Liberty limits | 0 pins over; worst 0.256 ns at SS | 06 |
| Clock pin slew at TT | 60 ps | 31.7 ps, none over | 06 |
| Port registers' clock skew | 47 ps | 8.7 ps | 06 |
| SLVT share | at most 32% | 11.9% | 06, `make vt-share` |
| Routing | no overflow, no violation | 0 overflow, 0 violations, no open or short | 06 |
| No block routing on the reserved M7 tracks | none | none of 1,926 M7 shapes | 06, `make check-m7-channel` |
| LVS (metal traced to every pin) | pass | pass | 06 |
| Static IR drop | at most 3% per rail | 1.24% VDD, 0.96% VSS | 06 |
| DRC | no class of error beyond a stock block's | 0 judged markers | 06 |
| Power, workload at TT | reported | 76.0 mW (54.1 mW in the SRAMs) | 06 |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: every check passes, only the two locked goals are open | 06 |

## Status

Closed:

- Specification with floorplan, power grid and clock sections, interface
  specification, integration notes and review table (`doc/`).
- Bit-exact reference model and test vectors (`model/`, `tests/cases/`).
- RTL of every unit at `LANES = 2`, with the `LANES = 4` form kept in each
  unit (`rtl/`). RTL freeze is declared at commit a5dfe53: from here on an
  RTL change needs a reason from a report, a review finding or a failing
  test, written in its commit. The outline is fixed in `flow/floorplan.tcl`.
- The self-checking testbench (`tb/`), with 100% line and branch coverage.
- Constraints by mode (`constraints/`) and the flow from synthesis to GDS
  (`flow/`): floorplan, power grid, scan swap and stitching, placement, clock
  tree with a buffer for each SRAM's clock pins, global and detailed
  routing, an ECO stage of threshold swaps on the extracted layout, fill and
  GDS. `make handoff-views` writes the abstract with M7 open over the
  reserved channel, Liberty models at SS and FF, netlist, SPEF, SDC and the
  scan chain order; `make handoff` adds the sign-off excerpts and the
  models' slack against sign-off's. The abstract and the models are
  committed in `views/`, and sign-off's rebuilt check holds them to the
  build.
- `make signoff` from a clean checkout: 1 h 57 min 40 s on 8 threads,
  11.8 GB largest resident set (runs/06). The own checks (scan shift,
  four-state, SLVT share, clocks and utilization, M7 channel) pass, and
  each fails on a bad input (`make own-checks-selftest`,
  `make check-m7-selftest`).

Open:

- The locked goals `bench_cycles_per_tile` (16) and `bench_latency_cycles`
  (80) state the `LANES = 4` figures. At `LANES = 2`, chosen by the first
  synthesis (runs/01), the plan's goals are 32 and 160. Both stand in
  `signoff/pending`, so the block cannot reach SIGNOFF PASS until the
  locked limits are restated or `LANES` changes.
- Repair after routing that adds cells: both attempts at routing repaired
  nets incrementally failed (runs/05), so design rules and hold keep margins
  before routing and the ECO stage only swaps thresholds.
- The final layout of run 06 was finished by the ECO, finish and GDS
  commands on the routed database of the clean-checkout run, not by one
  `make signoff` of the current commit. `make handoff` was run on a copy
  of it (runs/06), not from a clean checkout, and the committed views come
  from that copy.
- The timing models read up to 31 ps of setup and 12 ps of hold better
  than sign-off at the ports compared, because `write_timing_model` applies
  none of the OCV derates (integration notes, section 11).
- Hold repair adds about 10,900 buffers, 8,300 of them on scan inputs,
  whose hold time at FF exceeds a flop's clock-to-output.
- The mutant check still counts four survivors, 28 of 30 and 18 of 20 in
  `build/signoff/mutants` of commit 44e38f6, because its proof does not
  decide them in time. None changes an output of the RTL while `scan_en`
  is low (`tb/README.rst`, section 4). The pointer test in the input
  buffer is equivalent in every mode, and the commitment flag in the rate
  control's queue and the tile-start condition in the quantizer differ
  only while `scan_en` holds the clock gates open. The clock gate's test
  enable differs only in shift mode, and the same fault in the netlist
  fails the scan shift simulation (`make scan-shift-gate-selftest`). That
  selftest has been run on the scan-stitched netlist of placement only,
  not on a final netlist.
- The SRAM views are typical-only ASAP7 models, so paths through them and
  the IR drop are estimates.

## Tools

The project needs the machine's `signoff` command (the sign-off), and
OpenROAD-flow-scripts with OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3 with pytest, GNU make and `jq`. The
ASAP7 platform of the flow is used where it lies; no kit file is copied
into this repository.

## Running

The test command, which CI runs, is:

```
make ci
```

It runs the model's tests and the vector check, the bench, coverage and the
mutant analysis through `signoff`, and the flow through global placement
with the constraint, floorplan and `signoff --early` checks, in about 18
minutes. Other targets:

| Target | What it does |
|---|---|
| `make synth` | flow synthesis, cells by unit in `build/flow/reports/synth_units.txt` |
| `make place` | synthesis to detailed placement |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the same with the mutant analysis |
| `make vectors` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make coverage` | the bench with coverage |
| `make rebuild` | synthesis to GDS on 8 threads, about 85 minutes |
| `make signoff` | `rebuild`, the full sign-off run and the own checks, with time and peak memory (needs `/usr/bin/time`); about 2 hours |
| `make handoff-views` | GDS, abstract, Liberty at SS and FF, netlist, SPEF, SDC and chain order in `build/handoff` |
| `make handoff` | `handoff-views`, the sign-off verdict and excerpts, and the models' slack against sign-off's; fails without a full sign-off run of the same layout |
| `make views-update` | `handoff-views`, then the abstract and the models copied to `views/` |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final layout, and their tests on bad inputs |
| `make layout-picture` | `doc/layout.png` from the placed database |

`build/` holds every generated file and may be a link to a cache folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | RTL, one module per file; `rtl/sim/` holds the SRAM simulation models |
| `tb/` | testbench |
| `model/` | reference model and vector generator |
| `tests/` | model tests and generated vector cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow configuration and stage scripts |
| `scripts/` | checks and report scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `views/` | generated abstract and timing models, committed for the rebuilt check |
| `runs/` | run table and run records |
