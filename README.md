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

The picture shows the placed design of run 02: macros in grey with their keep-out
channels, cells coloured by unit, and the reserved M7 channel hatched in
red over the middle third of the die.

## Targets and results

The function figures come from commit 3ddbce1 (`make bench`, `make
mutants`), the placement figures from run 02 on commit 5142adf, and the
routed figures from run 04, also on commit 5142adf, one RTL step behind
the repository. "Not run" means that no run of this repository has
measured the figure yet.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Function, bit-exact to the model | every beat | 10 of 10 bench runs pass | `make bench` |
| Throughput, sustained, all levels nonzero | 32 cycles per tile at LANES = 2 (16 at 4) | 32 | bench run `workload` |
| Latency, first input to first reconstructed sample | 160 cycles at LANES = 2 (80 at 4) | 105 | bench run `workload` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 18 of 20 | runs/04 sign-off run |
| Cell count (estimate) | about 49,000 | 59,903 synthesized | runs/02 |
| Outline | 1.5 : 1 at 47% | 195.642 x 130.410 um at 47.0% | runs/02 |
| Setup at SS, placed, ideal clocks | WNS >= -47 ps | +2.8 ps, TNS 0 | runs/02 |
| Setup at SS, routed, extracted | >= 0 | +4.9 ps | runs/04 |
| Hold at FF, routed, extracted | >= 0 | -10.1 ps, 3 endpoints | runs/04 |
| Slew | 0.32 ns at SS | 249 pins over, worst 0.364 ns | runs/04 |
| SLVT share | at most 32% | 13.4% (placed) | runs/02 |
| Routing | no overflow, no violation | 0 overflow, 0 violations | runs/04 |
| No block routing on the reserved M7 tracks | none | none of 693 M7 shapes | runs/04, `make check-m7-channel` |
| LVS (metal traced to every pin) | pass | pass | runs/04 |
| Static IR drop | at most 3% per rail | 7.1% VDD, 7.2% VSS | runs/04 |
| DRC | no class of error beyond a stock block's | 62 markers in two rules on the power grid | runs/04 |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 20 checks passed, 8 failed | runs/04 |

## Status

Closed:

- Specification, interface specification and review table (`doc/`).
- Bit-exact reference model and test vectors (`model/`, `tests/cases/`).
- RTL of every unit at `LANES = 2`, with the `LANES = 4` form kept in each
  unit (`rtl/`), and the self-checking testbench (`tb/`).
- Constraints by mode (`constraints/`), synthesis, floorplan, power grid,
  scan flip-flop swap and placement (`flow/`), with the floorplan and
  constraint checks that CI runs (`scripts/`).
- Scan stitching, clock tree, routing, fill and GDS as scripted stages,
  and `make signoff`, which rebuilds to GDS and runs the sign-off command
  and the own checks (scan shift, four-state simulation, SLVT share,
  clocks, M7 channel).

Open:

- The locked goals `bench_cycles_per_tile` (16) and `bench_latency_cycles`
  (80) state the `LANES = 4` figures. At `LANES = 2`, chosen by the first
  synthesis (runs/01), the plan's goals are 32 and 160. Both stand in
  `signoff/pending`.
- The routed layout (runs/04) predates the last RTL change. Its sign-off
  run fails slack (hold -10.1 ps at FF), electrical (249 pins over the slew
  limit), clocks (clock pin slew at TT), IR drop (7.1%), DRC (62 markers on
  the power grid), rtl, coverage and record. The scan chains mix gated and free
  clock branches, which cost 11,413 hold buffers.
- The four-state simulation of the stitched netlist shows `scan_out`
  unknown in functional mode, because each chain ends on a flip-flop
  without reset. The clock check finds the level SRAM clock pins 56.4 ps
  from the mean after the clock tree, against 47 ps.
- Coverage does not build: Verilator's coverage build fails on a `fork` in
  the bench. RTL freeze is not declared.
- Mutant survivors: three are masked by their surroundings (a QP input held
  for the whole tile, a queue entry rewritten at the next commitment, a
  flag cleared one beat later with no reader between), and one shows only
  when a clock gate's test pin rises. The fifth, a stuck bit in the
  product of the cost with the upper bits of `ROW_TILES`, survives the
  long rows now in the random case and needs a directed rate-control case.
  The `apb_prdata` check caught the sixth.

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
| `make rebuild` | synthesis to GDS on 8 threads, about 72 minutes |
| `make signoff` | `rebuild`, the full sign-off run and the own checks, with time and peak memory (needs `/usr/bin/time`) |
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
