# Hirundo-SRL

Hirundo-SRL is the sparse-residency load unit (`srlu`) of a 96-core GPU, one unit in each shader core's load path between the address stage and the L1 data cache. It takes a warp's load of 32 lanes, looks up the residency map for the 64 KB tiles that the lanes touch, sends the resident lanes to the L1, parks undecided lanes in a 64-entry replay queue while the map word is fetched from L2 or a fault goes to the MMU, and on the way back zeroes the data of nonresident lanes and writes a 2-bit status for every lane. It is built flat on ASAP7 with the metal stack cut to seven layers (M1 to M7), at 937.5 ps on `core_clk` and 1,250 ps on the asynchronous `mmu_clk`, with 16 SRAM macros.

![Placed layout: macros in red, cell density from blue (low) to red (high)](runs/srlu_placed.png)

The block is not signed off. It is at the trial-netlist stage: synthesized at full size and placed on its floorplan, not yet routed. The block is one flat level, so there is no timing across a hierarchy.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit-path throughput | 1 warp/cycle | 1.000 warp/cycle | sign-off bench check on 560697a, run `test=workload` |
| Return bandwidth | 136 GB/s | 136.5 GB/s | the same |
| Hit path, request in to L1 request out | 8 cycles | 7 cycles | the same |
| Return path, L1 data in to writeback out | 4 cycles | 3 cycles | the same |
| Placed setup slack, func at SS, ideal clocks (trial target) | -47 ps | -23.2 ps (TNS -154 ps) | place-7 in runs/ |
| Utilization at the floorplan | 46% | 46.0% | place-7 |
| Outline | 3.5:1 | die 574.56 x 164.16 um, core 572.40 x 162.00 um | place-7 |
| SLVT share of instances | 25% | 3.26% synthesized, 13.33% placed | synth-3, place-7 |
| Instances | about 52,000 | 137,055 synthesized (open) | synth-3 |
| Macros | 16 (18,200 um2) | 16 placed | place-7 |
| Grid tracks on M6, M7 | 30% each | 22.1%, 24.4% of the placed grid; routed figure not yet measured | place-7 |
| Scan chains | 16 within 5% | 16 chains of 2,591 to 2,594 flops (0.12%) | place-7 |
| Static IR drop | 3% per rail | not yet measured | |
| Setup and hold at SS and FF in both modes, routed | met | not yet run | |
| Placed netlist equal to the RTL | proved | proved | place-7 |
| Mutants caught (all, control) | 85%, 70% | 86.7%, 90% (six survivors open) | sign-off mutant check on 560697a |

The figures above come from the RTL of commit 560697a. Routing, the clock trees, the GDS and a whole sign-off run have not been done yet.

Closed at commit 560697a: the specification, protocol models, RTL and bench at full size, the bench's figures, the mutant bars, the placed timing within the trial target, and CI. Open: the instance count (`signoff/pending`), six surviving mutants (runs/README.rst, Mutants), and everything from the clock trees on. The outline is not frozen yet.

## Using the repository

The test command, which CI runs, is:

    make test

It runs the sign-off checks of the lock, the design description, the bench and its mutants, then synthesis, the flow through detailed placement with the floorplan checks, the equivalence proof of the placed netlist against the RTL, and the early sign-off of the constraints on the placed design. It prints one line per check and ends with a count of passed and failed checks.

| Command | What it does |
|---|---|
| `make bench` | The bench's runs in Verilator |
| `make model` | The protocol models in Murphi (outside CI; needs Debian's `rumur`) |
| `make tech` | The seven-layer technology files under `build/tech/` |
| `make synth` | Synthesis into `build/synth/` |
| `make layout-ci` | The flow through placement, with its checks and the picture |
| `make equivalence` | The synthesized or placed netlist proved equal to the RTL |
| `make signoff` | Every result from a clean checkout, then the whole sign-off |

`build/` holds every result and is never committed. Stages rerun when the contents of their inputs change, not their dates.

## Tools

The project needs the installed `signoff` command (sign-off is `signoff run signoff/srlu.toml`), OpenROAD-flow-scripts with the ASAP7 platform, Verilator, OpenROAD, KLayout and Tcl. The synthesis, place-and-route, simulation and equivalence tools that the team uses, their versions and the step that each runs are in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `models/` | Simulation models of the four SRAM macros and the clock-gate cell |
| `tb/`, `tests/cases/` | The reference model, the self-checking bench and its cases |
| `model/` | Protocol models of the replay, miss table, invalidate and fault rules |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Flow settings, the seven-layer technology script and the layout hooks |
| `scripts/` | The project's own checks and CI script |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `doc/` | The plan, the interface specification, the design review and integration notes |
| `runs/` | The table of runs and their records |
