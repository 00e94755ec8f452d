# Beaulor-MXE

Beaulor-MXE is the fixed-point outer-product engine of a DSP core's matrix coprocessor, hardened as an ASAP7 macro for a 1.0 GHz core clock. Every cycle it multiplies a row vector of 8 and a column vector of 24 signed 16-bit operands and accumulates the 192 shifted, rounded and saturated products into one of two accumulator tiles of 8 x 24 elements of 32 bits, while the other tile drains to the register file over a 256-bit store port. The macro is 16 copies of one hardened tile, `mxe_tile`, under a top level, `beaulor_mxe`, with the command decoder and hazard scoreboard, the operand broadcast, the store collection and an AHB-Lite register block on a 400 MHz fabric clock.

![Routed top level](doc/images/beaulor_mxe.png)

## Status

The tile `mxe_tile` is signed off: its whole run of `signoff run signoff/mxe_tile.toml` ends in SIGNOFF PASS. The top `beaulor_mxe` is signed off too: its whole run of `signoff run signoff/beaulor_mxe.toml` ends in SIGNOFF PASS, with the level check satisfied by the tile's run. The figures come from those two whole runs, on layouts built from commit 26a183b (excerpts in [runs/signoff_excerpts.rst](runs/signoff_excerpts.rst)), except rows that name one of the project's own checks (`make check-all` on the same final layouts). `signoff/pending` lists every open item with its figure. The RTL is frozen at commit fb9dc3b.

| Target | Requirement | Tile (`mxe_tile`) | Top (`beaulor_mxe`) |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +22.9 ps | +21.6 ps |
| Hold at FF (and SS, TT), 8 ps uncertainty | hold slack >= 0 | +10.6 ps (FF) | +9.8 ps |
| Fabric clock 400 MHz, AHB-Lite at 1.1 ns, both modes | setup and hold met | | met in the same runs |
| Flat timing across the hierarchy, extracted (own check) | setup and hold met | | setup +53.2 ps at SS, hold +19.7 ps at FF |
| Sustained rate while a store streams | 1 outer product a cycle | | 192 of 192 MACs a cycle (bench run `test=workload`) |
| Static IR drop, each rail | 1.0% tile, 2.0% top | 0.34%, fed at the 168 M8 crossings of each rail | 1.74%, fed at the bumps |
| Vt mix (own check `check-vt-mix`) | SLVT <= 28%, RVT >= 30% | SLVT 7.7%, RVT 72.4% | SLVT 0.3%, RVT 99.4% |
| Leakage at TT, before any Vt recovery (own check) | reported | 17.1 uW a tile | 2.6 uW own cells, 277 uW with 16 tiles |
| Placed cells (own check `check-cell-total`) | about 430,000 | 19,912 a tile | 58,536 own, 377,128 in all (-12.3%) |
| Tile utilization at the floorplan | 58% | 55.9% (61.0% final) | |
| Channels between tiles | at most 12 um | | 10.8 um |
| Keep-out, 40 x 40 um at the northeast corner | no cells, no signal wire | | clear (floorplan check) |
| Clock skew, insertion delay at SS | bounded | 11.2 ps, 287 ps | 38.7 ps, 741 ps (top's own registers) |
| Scan chains (own scan shift simulation) | every chain shifts, at most 1,000 registers | 3 chains of 817 to 818 | 56 chains, top chains of 48 to 698 |
| Four-state reset (own check) | no control output unknown after reset | | RTL and netlist pass |
| DRC, LVS, routing | no class beyond a stock block's | 0, pass, 0 | 0, pass, 0 |
| Coverage (lines / branches), mutants caught (all and control) | 90% / 90%, 85% and 70% | 100% / 100%, mutants 93% and 90% | 99.8% / 99.3%, mutants 100% and 95% |

COLS_PER_TILE is 6, the largest that the architects accept, because the tile synthesized to half the planned size (runs, trial synthesis). Both levels meet the Vt mix without recovery, so no recovery run was made and only the leakage before it is reported.

### Open items

- `tile_start_utilization` in `signoff/pending`: the tile's core is 55.9% full at the floorplan (61.0% after the tree and repair) against the 58% start of the requirements. The tile's width is the widest that keeps the die near 4:3 with 10.8 um channels and the west strip, and 58% would widen the strip to about 74 um.
- The die is 413.86 x 304.56 um, 1.36 wide to tall rather than exactly 4:3, because the north row needs a channel on both sides (doc/plan.rst, Floorplan).
- The placed total is 12.3% short of the estimate of 430,000 cells at the largest accepted array (C = 6). The design is not padded to reach it.
- No Vt recovery run was made, because both levels meet the Vt mix without one. The leakage after recovery is therefore not reported.
- The hold slack of the tile at FF (+10.6 ps) and of the top (+9.8 ps) leave little margin for a later ECO.
- Mutants that survive and that no port can show are listed with their reasons in tb/README.rst.
- `make signoff` has not yet run end to end from a clean checkout in one command. The passing runs above were made on layouts rebuilt by the same make targets in the build folder, with each whole run started by hand, the tile first.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, commands, timing, holds, registers and resets: what is seen at the macro's boundary |
| [doc/plan.rst](doc/plan.rst) | The design plan: array, pipeline, tile and top structure, clocks and resets, floorplan, power grid, budgets |
| [doc/design_review.rst](doc/design_review.rst) | Review findings on the plan and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration: views, supplies, clocks, scan |
| [runs/runs.rst](runs/runs.rst) | Table of layout runs, with a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building and testing

The project needs the tools named in [tools/README.rst](tools/README.rst), OpenROAD with its flow scripts and the ASAP7 platform (`FLOW_HOME`), Verilator, Python 3.11, and the machine's sign-off command, `signoff`, which judges every level. Make `build/` a link to a roomy folder before the first build.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 17 minutes): model self-test, testbench, coverage and mutants at both levels, the tile through placement with its flow checks, equivalence of the placed tile with the RTL and early sign-off, the top placed with the routed tile's views with its floorplan and flow checks and early sign-off, the scan shift and reset simulations, and every check on its bad input |
| `make signoff` | Rebuilds every level from a clean checkout to GDS and the hand-off views (`make handoff`), runs `signoff` on the tile and then the top, and the project's own checks on the final layouts |
| `make help` | Every stage target of both levels |

Each stage saves its database under `build/` and is redone only when the content of its inputs changes.
