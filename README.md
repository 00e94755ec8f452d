# Beaulor-MXE

Beaulor-MXE is the fixed-point outer-product engine of a DSP core's matrix coprocessor, hardened as an ASAP7 macro for a 1.0 GHz core clock. Every cycle it multiplies a row vector of 8 and a column vector of 24 signed 16-bit operands and accumulates the 192 shifted, rounded and saturated products into one of two accumulator tiles of 8 x 24 elements of 32 bits, while the other tile drains to the register file over a 256-bit store port. The macro is 16 copies of one hardened tile, `mxe_tile`, under a top level, `beaulor_mxe`, with the command decoder and hazard scoreboard, the operand broadcast, the store collection and an AHB-Lite register block on a 400 MHz fabric clock.

![Routed top level](doc/images/beaulor_mxe.png)

## Status

Release 1.0. Both levels are signed off: one run of `make signoff` from a fresh clone with an empty build folder, at commit 7319b19, rebuilt the tile and the top from RTL to GDS and ended with SIGNOFF PASS for `mxe_tile` and for `beaulor_mxe` (whose level check reads the tile's run), with every check of the project's own passing on the final layouts. The figures below come from that run (excerpts in [runs/signoff_excerpts.rst](runs/signoff_excerpts.rst) and [runs/timing_paths.rst](runs/timing_paths.rst)), except rows that name one of the project's own checks, which ran in the same `make signoff`. `signoff/pending` is empty. The RTL is frozen at commit fb9dc3b.

| Target | Requirement | Tile (`mxe_tile`) | Top (`beaulor_mxe`) |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +15.5 ps | +14.0 ps |
| Hold at FF (and SS, TT), 8 ps uncertainty | hold slack >= 0 | +9.8 ps | +6.3 ps |
| Fabric clock 400 MHz, AHB-Lite at 1.1 ns, both modes | setup and hold met | | met in the same runs |
| Flat timing across the hierarchy, extracted, propagated clocks (own check) | met between registers | | setup +10.1 ps at SS over all paths, hold +9.4 ps at FF between registers (functional), shift hold +13.4 ps |
| Sustained rate while a store streams | 1 outer product a cycle | | 192 of 192 MACs a cycle (bench run `test=workload`) |
| Static IR drop, each rail | 1.0% tile, 2.0% top | 0.34%, fed at the 168 M8 crossings of each rail | 1.70%, fed at the bumps |
| Vt mix after recovery (own check `check-vt-mix`) | SLVT <= 28%, RVT >= 30% | SLVT 2.4%, RVT 84.5% | SLVT 0.6%, RVT 97.7% (own cells) |
| Leakage at TT, before and after Vt recovery (own check) | reported | 19.13 to 8.99 uW a tile | 61.01 to 12.23 uW own cells, 367.1 to 156.1 uW with 16 tiles |
| Power at TT, bench workload | reported | 11.1 mW | 208.1 mW with 16 tiles |
| Placed cells (own check `check-cell-total`) | about 430,000 | 20,149 a tile | 46,871 own, 369,255 in all (-14.1%) |
| Die area | at most 123,700 um2 | 77.112 x 64.8 um | 406.08 x 304.56 um, 123,677 um2, aspect 1.333 |
| Tile start utilization (own floorplan check) | 58% | 57.995% (63.4% after placement repair) | |
| Channels between tiles (own floorplan check) | at most 12 um | | 11.016 um in a row, 10.8 um between rows |
| Keep-out, 40 x 40 um at the northeast corner | no cells, no signal wire | | clear (own floorplan check) |
| Clock skew, insertion delay at SS | bounded | 10.0 ps, 308 ps | 26.8 ps, 752 ps (top's own registers) |
| Scan chains (own scan shift simulation) | every chain shifts, at most 1,000 registers | 3 chains of 817 to 818 | 56 chains, top chains of 48 to 698 |
| Four-state reset (own check) | no control output unknown after reset | | RTL and netlist pass |
| DRC, LVS, routing | no class beyond a stock block's | 0, pass, 0 | 0, pass, 0 |
| Coverage (lines / branches), mutants caught (all and control) | 90% / 90%, 85% and 70% | 100% / 100%, mutants 93% and 90% | 99.8% / 99.3%, mutants 100% and 95% |

COLS_PER_TILE is 6, the largest that the architects accept, because the tile synthesized to half the planned size (runs, trial synthesis). The tile's core is the whole number of sites nearest to 58% of its scan netlist, and the die is 4:3 of the height that four tile rows need (doc/plan.rst, Floorplan).

`make signoff` took 57 minutes on this machine (8 threads, the top's layout on 4): the tile's flow to GDS with recovery, views and picture 2 minutes, its sign-off 6.5, the top's flow, picture and hand-off views 4, its sign-off 20.5, and the project's own checks 23.5, of which the flat timing at four corners and modes took 20.

### Open items

- The placed total is 14.1% short of the estimate of 430,000 cells at the largest accepted array (C = 6). The design is not padded to reach it.
- Hold slack is thin: +9.8 ps in the tile and +6.3 ps at the top at FF, and Vt recovery brings many tile paths to within 10 to 20 ps of the setup limit. A later ECO has little room.
- The top keeps 4,414 hold buffers, almost all on the operand, load and command inputs, whose zero minimum input delay counts from the mean clock arrival while the capturing registers sit behind clock gates and the 5% derates act on a shared trunk of about 300 ps at FF. A faster trunk to the tiles, or port registers clocked ahead of the rest of the strip, was not tried (runs/top_hold_buffers.rst).
- The flat timing check judges the paths between registers. Port paths read up to 23.5 ps short in it, because the flat netlist's mean clock arrival at the port registers takes in the tiles' registers. Sign-off holds the port budgets on the hierarchical view, which the macro's Liberty also gives (runs/outline_58.rst). The figures of the flat check before this release were taken with ideal clocks.
- The top's 29 clock gates are SLVT cells, left as the tree builder chose them.
- The flat check's figure for setup between registers at SS (+547.6 ps) is not the worst such path: the query returns one path group's worst only. Its setup over all paths, +10.1 ps, is quoted instead, and runs/timing_paths.rst holds the flat hold paths only.
- The whole runs in `make signoff` found no locked limits beside the fresh clone, so their lock check was not applicable. The limits in `signoff/` are the locked ones, and a whole tile run in the working checkout passed the lock check.
- Mutants that survive and that no port can show are listed with their reasons in tb/README.rst.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, commands, timing, holds, registers and resets: what is seen at the macro's boundary |
| [doc/plan.rst](doc/plan.rst) | The design plan: array, pipeline, tile and top structure, clocks and resets, floorplan, power grid, budgets |
| [doc/design_review.rst](doc/design_review.rst) | Review findings on the plan and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration: views, supplies, clocks, scan |
| [runs/runs.rst](runs/runs.rst) | Table of layout runs, with a record of each run that decided something |
| [runs/timing_paths.rst](runs/timing_paths.rst) | Worst setup and hold paths of each level, mode and the flat check |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building and testing

The project needs the tools named in [tools/README.rst](tools/README.rst), OpenROAD with its flow scripts and the ASAP7 platform (`FLOW_HOME`), Verilator, Python 3.11, and the machine's sign-off command, `signoff`, which judges every level. Make `build/` a link to a roomy folder before the first build.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 17 minutes): model self-test, testbench, coverage and mutants at both levels, the tile through placement with its flow checks, equivalence of the placed tile with the RTL and early sign-off, the top placed with the routed tile's views with its floorplan and flow checks and early sign-off, the scan shift and reset simulations, and every check on its bad input |
| `make signoff` | Rebuilds every level from a clean checkout to GDS with Vt recovery, the hand-off views (`make handoff`, checked by `make check-views`), runs `signoff` on the tile and then the top, and the project's own checks on the final layouts |
| `make help` | Every stage target of both levels |

Each stage saves its database under `build/` and is redone only when the content of its inputs changes.
