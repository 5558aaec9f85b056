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

The picture shows the placed design: macros in grey with their keep-out
channels, cells coloured by unit, and the reserved M7 channel hatched in
red over the middle third of the die.

## Targets and results

The figures below come from commit the commit that last changed this file unless a row says
otherwise. "Not run" means that no run of this repository has measured the
figure yet.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact to the model | every beat | 10 of 10 bench runs pass | `signoff run --only lock,design,bench` |
| Throughput, sustained, all levels nonzero | 32 cycles per tile at LANES = 2 (16 at 4) | 32 | bench run `workload` |
| Latency, first input to first reconstructed sample | 160 cycles at LANES = 2 (80 at 4) | 105 | bench run `workload` |
| Mutants | 26 of 30 and 14 of 20 caught | MUTANT_RESULT | `make mutants` |
| Cell count (estimate) | about 49,000 | 59,903 synthesized | runs/02 |
| Outline | 1.5 : 1 at 47% | 195.642 x 130.410 um at 47.0% | runs/02 |
| Setup at SS, 941 ps, placed, ideal clocks | WNS >= -47 ps | +2.8 ps, TNS 0 | runs/02 |
| SLVT share | at most 32% | 13.4% (placed) | runs/02 |
| Setup at SS and hold at FF after the clock tree and routing | >= 0 | not run | |
| Static IR drop | at most 3% per rail | not run | |
| No block routing on the reserved M7 tracks | none | blockage in the floorplan; routed check not run | |
| DRC, LVS, antennas, full sign-off | SIGNOFF PASS | not run | |

## Status

Closed:

- Specification, interface specification and review table (`doc/`).
- Bit-exact reference model and test vectors (`model/`, `tests/cases/`).
- RTL of every unit at `LANES = 2`, with the `LANES = 4` form kept in each
  unit (`rtl/`), and the self-checking testbench (`tb/`).
- Constraints by mode (`constraints/`), synthesis, floorplan, power grid,
  scan flip-flop swap and placement (`flow/`), with the floorplan and
  constraint checks that CI runs (`scripts/`).

Open:

- The locked goals `bench_cycles_per_tile` (16) and `bench_latency_cycles`
  (80) state the `LANES = 4` figures. At `LANES = 2`, chosen by the first
  synthesis (runs/01), the plan's goals are 32 and 160. Both stand in
  `signoff/pending`.
- Scan stitching, clock tree, routing, GDS and the full sign-off run are
  in progress and are not signed off. The own checks (scan shift, four-state
  simulation, SLVT share, clock skew and insertion, M7 channel) are written
  in `scripts/` and have not yet run on a routed database.
- Coverage is not yet measured, and RTL freeze is not declared.

The design is not signed off.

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

It runs the model's tests and the vector check, the bench and the mutant
analysis through `signoff`, and the flow through global placement with the
constraint, floorplan and `signoff --early` checks. Other targets:

| Target | What it does |
|---|---|
| `make synth` | flow synthesis, cells by unit in `build/flow/reports/synth_units.txt` |
| `make place` | synthesis to detailed placement |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the same with the mutant analysis |
| `make vectors` | regenerates `tests/cases` from `model/gen_cases.py` |
| `make layout-picture` | `doc/layout.png` from the placed database |

`build/` holds every generated file and may be a link to a cache folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/` | RTL, one module per file; `rtl/sim/` holds the SRAM simulation models |
| `tb/` | testbench |
| `model/` | reference model and vector generator |
| `tests/` | model tests and generated vector cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow configuration and stage scripts |
| `scripts/` | checks and report scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
