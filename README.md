# Beaulor-MXE

Beaulor-MXE is the fixed-point outer-product engine of a DSP core's matrix coprocessor, hardened as an ASAP7 macro for a 1.0 GHz core clock. Every cycle it multiplies a row vector of 8 and a column vector of 24 signed 16-bit operands and accumulates the 192 shifted, rounded and saturated products into one of two accumulator tiles of 8 x 24 elements of 32 bits, while the other tile drains to the register file over a 256-bit store port. The macro is 16 copies of one hardened tile, `mxe_tile`, under a top level, `beaulor_mxe`, with the command decoder and hazard scoreboard, the operand broadcast, the store collection and an AHB-Lite register block on a 400 MHz fabric clock.

![Routed top level](doc/images/beaulor_mxe.png)

## Status

Release 1.8. Both levels are signed off: one run of `make signoff` from a fresh clone with an empty build folder, at commit 940184a, rebuilt the tile and the top from RTL to GDS and ended with SIGNOFF PASS for `mxe_tile` and for `beaulor_mxe`, with the lock check passing at both levels (the locked limits; the testbench, whose lock is lifted for this release, is not among the locked files) and every check of the project's own passing on the final layouts. The figures below come from that run (excerpts in [runs/signoff_excerpts.rst](runs/signoff_excerpts.rst), the release's record in [runs/release_1_8.rst](runs/release_1_8.rst)), except rows that name one of the project's own checks, which ran in the same `make signoff`. One target of an earlier release is still not met and stands in `signoff/pending`: the top's clock spread (below, and in [runs/clock_distribution.rst](runs/clock_distribution.rst)). The RTL was frozen at commit fb9dc3b; its changes since are the per-tile saturation flags of 1.2 (commit 96eaf57), `STALL_WRAP` with the `ID` revision 0x03 of 1.4 (commit 6b38dd7) and the handshake's acknowledge of 1.7 (commit b51e481). Releases 1.5, 1.6 and 1.8 change no RTL.

| Target | Requirement | Tile (`mxe_tile`) | Top (`beaulor_mxe`) |
|---|---|---|---|
| Core clock 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +10.1 ps | +25.7 ps |
| Hold at FF (and SS, TT), 8 ps uncertainty | hold slack >= 0 | +11.8 ps | +6.4 ps |
| Fabric clock 400 MHz, AHB-Lite at 1.1 ns, both modes | setup and hold met | | met in the same runs |
| Flat timing across the hierarchy, extracted, propagated clocks (own check) | met between registers | | setup +10.2 ps at SS and hold +6.4 ps at FF over all paths, port paths included, and between registers (functional); shift hold +14.1 ps between registers and over all paths |
| Sustained rate while a store streams | 1 outer product a cycle | | 192 of 192 MACs a cycle (bench run `test=workload`) |
| Static IR drop, each rail | 1.0% tile, 2.0% top | 0.30%, fed at the 168 M8 crossings of each rail | 1.70%, fed at the bumps |
| Vt mix after recovery, spares included (own check `check-vt-mix`) | SLVT <= 28%, RVT >= 30% | SLVT 2.1%, RVT 86.2% | SLVT 0.0%, RVT 99.5% (own cells, 6 SLVT and 235 LVT of 44,166) |
| Leakage at TT, before and after Vt recovery (own check) | reported | 15.29 to 8.57 uW a tile, the spares 0.026 uW | 12.20 to 6.91 uW own cells (6.84 uW with the spares apart), the spares 0.068 uW |
| Power at TT, bench workload | reported | 11.1 mW (clock network 1.07 mW) | 207.1 mW with 16 tiles (the top's own cells 28.7 mW, clock network 3.47 mW) |
| Placed cells (own check `check-cell-total`) | about 430,000 | 19,747 a tile and 280 spare cells | 43,422 own and 744 spare cells, 359,374 in all (-16.4%) and 5,224 spare cells apart |
| Spare cells, each level (own check `check-spare-cells`) | 1% to 2% of the placed function cells | 280 (1.42%), 20 groups | 744 (1.74%), 54 groups |
| Reach of every register to a complete spare group (same check) | 20 um tile, 30 um top, as placed and at the top after fitting the 1.4 patch | 16.4 um | 22.4 um as placed; 22.4 um after fitting the 1.4 patch (6 groups broken, 36 complete left) |
| Die area | at most 123,700 um2 | 77.112 x 64.8 um | 406.08 x 304.56 um, 123,677 um2, aspect 1.333 |
| LEF macro size and pin shapes (own check `check-abstract`) | equal to 1.4's | | equal (1,273 pins, digest f51968123630b884) |
| Tile start utilization (own floorplan check) | 58% | 57.995% (63.7% on the final layout, 63.1% without the spares, by `check-cell-total`) | |
| Channels between tiles (own floorplan check) | at most 12 um | | 11.016 um in a row, 10.8 um between rows |
| Keep-out, 40 x 40 um at the northeast corner | no cells, no signal wire | | clear (own floorplan check and `check-spare-cells`) |
| Clock latency at SS (own clock-tree check: the earliest early and the latest late arrival over every register clock pin, 5% derates, extracted parasitics; a tile's registers count as its pin's arrival plus its view's internal latency) | latest at most 650 ps | 267.0 to 316.9 ps (49.8 ps) | 477.8 to 617.3 ps (139.4 ps; 1.6: 138.1) |
| Clock skew and mean arrival at SS (sign-off `clocks`) | registers on port paths within 50 ps of the mean | skew 7.4 ps, mean 291 ps | skew 62.9 ps, mean 550 ps, port registers up to 37 ps from it |
| Hold buffers at the top (own check `check-hold-buffers`) | at most 2,746, 1,500 the aim | | 1,177: 101 after the tree, 91 after global route, 985 on the routed layout (1.6: 835) |
| Scan chains (own scan shift simulation) | every chain shifts, at most 1,000 registers | 3 chains of 824 | 56 chains, top chains of 55 to 705 |
| Four-state reset (own check) | no control output unknown after reset | | RTL and netlist pass |
| DRC, LVS, routing | no class beyond a stock block's | 0, pass, 0 | 0, pass, 0 |
| Coverage (lines / branches), mutants caught (all and control) | 90% / 90%, 85% and 70% | 100% / 100%, mutants 93% and 90% | 99.8% / 99.3%, mutants 100% and 95% |

COLS_PER_TILE is 6, the largest that the architects accept, because the tile synthesized to half the planned size (runs, trial synthesis). The tile's core is the whole number of sites nearest to 58% of its scan netlist, and the die is 4:3 of the height that four tile rows need (doc/plan.rst, Floorplan).

`make signoff` took 119 minutes on this machine for release 1.8 (8 threads, the top's layout on 4), with CI beside it for 16 of them (1.7: 91 minutes). Most of it is the two sign-off runs and the project's own checks, most of them the flat timing at four corners and modes and the 31 flag mutants. The top's flow from synthesis to GDS took under 6 minutes when it was run alone for 1.7 (`top-1.7-b`).

## Changes since 1.7

Release 1.7 is commit 1b426d7 (tag v1.7; its `make signoff` ran at 04e7a1f). Release 1.8 corrects the minimum length of `hresetn`, which was too short for a register handshake that the reset cuts when `clk` runs slow against `hclk`. The RTL, constraints, flow, function, ports, pins, clocks, modes, budgets and layouts are those of 1.7.

- A reset of `hresetn` drops the handshake's request, but the core domain can still serve a request that its synchronizer already holds and raise the acknowledge after the reset has begun. With 2 cycles of `hclk` and `clk` at 2.5 ns or slower, that acknowledge could arrive after the first transfer of the release had raised its own request and end it in its place, so every later access to a core-domain register was ended by the acknowledge of the one before it. At the nominal clocks 2 cycles are long enough.
- `hresetn` must now stay low for at least 2 cycles of `hclk` plus 4 cycles of `clk`, with `htrans` IDLE, which is 4 cycles of `hclk` at the nominal clocks (doc/interface.rst, Resets, and doc/integration.rst). The plan derives it (doc/plan.rst, Clocks, resets and modes), and runs/release_1_8.rst gives the case cycle by cycle.
- The benches keep their 2-cycle pulses of `hresetn`, and their messages and tb/README.rst now give that length instead of calling it the minimum.

| Figure | 1.7 (release run at 04e7a1f) | 1.8 (release run at 940184a) |
|---|---|---|
| Minimum length of `hresetn` | 2 cycles of `hclk` | 2 cycles of `hclk` plus 4 cycles of `clk`, with `htrans` IDLE |
| Layouts (digests of the final DEF files of both levels) | | equal to 1.7's |
| Top setup / hold, tile setup / hold (sign-off `slack`) | +25.7 / +6.4 ps, +10.1 / +11.8 ps | +25.7 / +6.4 ps, +10.1 / +11.8 ps |
| `make signoff`; CI from a fresh clone with an empty HOME, beside it | 91 minutes; 14 minutes | 119 minutes; 16 minutes |

## Changes since 1.6

Release 1.6 is commit aba8519 (tag v1.6; its `make signoff` ran at 3b6c8a6). Release 1.7 mends a fault of the register handshake. A core reset during a read of a core-domain register could clear the acknowledge while the synchronized request was still high, so the core domain loaded the read data again from its cleared registers while the `hclk` side copied it into `hrdata`: the read could return bits of two values, or leave `hrdata` metastable. The function at the ports, `ID`, the registers, ports, pins and pin order, clocks, modes, budgets, die, channels, keep-out and layers are unchanged. The top is laid out again from the new RTL, so its base layers are new and the masks of 1.6 cannot be reused. The tile's RTL is unchanged, and its sign-off figures are those of 1.6.

![The 1.7 top with its hold buffers coloured by the class of their endpoints](doc/images/beaulor_mxe_hold.png)

- The acknowledge has no reset and follows the synchronized request (commit b51e481), so the read data is loaded once for each request and stays still until the request falls, as the `held_read` exception and sign-off's qualified crossing state.
- `tb/read_hold_tb.sv` reads `STALL_CYCLES` with a nonzero count while `rst_n` falls 2.0 to 3.5 ns after the acknowledge rises, in 50 ps steps, four times over, and fails on any change of the read data from the acknowledge's rise to the request's fall. On the 1.6 RTL 45 of its 124 reads changed it; on the 1.7 RTL none did, 107 of them with the core domain in reset under the request. `make check-read-hold` runs it in CI and in `make signoff`, and `make check-read-hold-bad`, in CI, puts the acknowledge's reset back and must fail.
- The first layout of the new RTL missed hold at FF by 1.9 ps at sign-off on five input paths into the queue and a tile's scan input. The input budgets count from the register nearest the mean clock arrival, which each timing session picks for itself, and on that layout three sessions read the worst endpoint at +8.0, -2.3 and -1.9 ps. The flow's constraints now time every input's hold 10 ps tighter than sign-off (commit 173729a), and the layout closed at +6.4 ps (runs/release_1_7.rst).
- `check-correlation` lists one more cause: three stage-row endpoints that the flow read 10.0 to 10.1 ps pessimistic, 9.4 ps of it at one OA332x1 whose inputs switch together, the cause already listed for the tile's complex gates. `hold-margin` leaves the tiles' `scan_en` pins out of sign-off's reading, as the flops' SE pins are, since the flow now pads them and sign-off holds them constant. The spare check finds a patch's register by its name alone where synthesis gave it another kind suffix, so the 1.2 patch still fits now that `u_core_regs.ack` has no reset.
- The interface and the integration notes were corrected where they were wrong (`hwdata[31:5]` are the unread write-data bits, which commands take effect at a core reset, and the figures of earlier releases given as current ones), and the interface now states eight points that it left open, among them the reset bounds, the clock ratios and when `hreadyout` is low.
- The hand-off views were built again from the 1.7 layout in `make signoff` and checked there (`make check-views`, `make check-abstract`). The LEF equals 1.4's. The tree builder gave `hclk`'s 55 registers three buffers, and the mean insertion delay of `hclk` fell from 71.6 to 34.4 ps at SS; doc/integration.rst gives every insertion delay.
- The patch of the 1.2 ECO and the patch and scripts of the 1.4 metal-only change stay in `eco/`. Only the two patches are read now, by the spare check as sample changes to fit on the spares. `eco/apply_spares.tcl`, which makes such a change in metal, runs only for a named change (`make eco`), in neither the build nor CI. The 1.4 change was last made by the `make signoff` at 7796de4 (tag v1.4 on 2c2f831), and the 1.2 ECO by the one at 6470f8a (tag v1.2 on 29a7aa4).

| Figure | 1.6 (release run at 3b6c8a6) | 1.7 (release run at 04e7a1f) | 1.7 target |
|---|---|---|---|
| Read data changed by a core reset during a read (`check-read-hold`) | 45 of 124 reads (on the 1.6 RTL) | 0 of 124 | 0: met |
| Top setup / hold WNS, every corner and mode (sign-off `slack`) | +26.7 / +6.0 ps | +25.7 / +6.4 ps (the first 1.7 layout: +13.4 / -1.9 ps) | at least 0: met |
| Tile setup / hold (sign-off `slack`) | +10.1 / +11.8 ps | +10.1 / +11.8 ps | at least 0: met |
| Flat timing check (own) | setup +10.2, hold +9.3, shift hold +16.4 ps | setup +10.2, hold +6.4, shift hold +14.1 ps | passing: met |
| Top hold buffers (`check-hold-buffers`) | 835 | 1,177 (101 after the tree, 91 after global route, 985 routed) | at most 2,746: met |
| Hold margin needed on the padded endpoints, repair to sign-off (`hold-margin`) | 1.8 ps | 5.0 ps (the flow's readings of inputs include the 10 ps) | at most the 11 ps used: met |
| Flow against sign-off, 1,000 worst endpoints of each level (`check-correlation`) | at most 0.4 ps better at setup, 4.2 ps at hold; 64 beyond 10 ps, all pessimistic and listed | at most 0.4 ps better at setup and 2.4 ps at hold (3.9 ps over all endpoints); 67 beyond 10 ps, all pessimistic and listed (12 at the top, 55 in the tile) | each beyond 10 ps listed: met |
| Top own leakage at TT after recovery, spares apart; top own power; clock network (sign-off `power`) | 6.75 uW; 28.7 mW; 3.78 mW | 6.84 uW; 28.7 mW; 3.47 mW | reported |
| Top `clk` spread at SS (own clock-tree check) | 138.1 ps | 139.4 ps | 50 ps: not met, pending |
| Mean insertion delay at SS, TT, FF (hand-off) | `clk` 523.2, 372.6, 285.6 ps; `hclk` 71.6, 51.1, 39.2 ps | `clk` 523.1, 375.3, 289.4 ps; `hclk` 34.4, 25.2, 19.9 ps | reported |
| Reach of the top's spares, as placed and after fitting the 1.4 patch (`check-spare-cells`) | 28.9 and 28.9 um | 22.4 and 22.4 um | 30 um: met |
| LEF macro size and pin shapes (`check-abstract`) | equal to 1.4's | equal (1,273 pins, digest f51968123630b884) | equal: met |
| Bench at `clk` 0.833 ns, every test; flag mutants; coverage and mutants at the top | 12 of 12; 31 of 31; 99.8 / 99.3%, 100% and 95% | 12 of 12; 31 of 31; 99.8 / 99.3%, 100% and 95% | met |
| Power, IR, Vt mix, die, channels, keep-out, layers, port budgets, DRC, LVS, routing | met | met (207.1 mW, IR 1.70%, top SLVT 0.0%, port skew 37 ps, DRC 0, LVS pass, router 0) | met |
| CI from a fresh clone with an empty HOME, beside a release run | 15 minutes | 14 minutes | at most 30 minutes: met |

## Changes since 1.5

Release 1.5 is commit a28d20f (tag v1.5; its `make signoff` ran at 4d3e92d). Release 1.6 brings the flow's timing in line with sign-off's and sets the testbench's two clocks apart, ahead of a second speed grade at 1.2 GHz. The RTL is that of 1.4, and the function, ports, pins and pin order, clocks, modes, budgets, die, channels, keep-out and layers are unchanged. The new extraction changed the tile's timing views, so both levels were laid out and signed off again; the LEF's macro size and pin shapes are still those of 1.4.

![The 1.6 top with its hold buffers coloured by the class of their endpoints](doc/images/beaulor_mxe_hold_1_6.png)

- The flow now extracts every routed layout as sign-off does: it writes DEF and runs OpenROAD's extraction with the kit's rules and the platform's via resistances on the cut layers (`flow/extraction.tcl`, `flow/rc_extract.tcl`). On the 1.5 top this gives sign-off's SPEF byte for byte. The router's own extraction had read 246.7 pF of net capacitance against sign-off's 235.4 pF, which moved setup by -65.8 to +28.3 ps and hold by -17.3 to +25.7 ps at single endpoints. The routed repair's readings, Vt recovery, the final stage and the tile's timing views use the new extraction (runs/correlation_1_6.rst).
- The 240 ps of the 1.5 notes compared the final stage's record before Vt recovery with sign-off's slack after it; on the same layout the flow read setup at most 28.0 ps better than sign-off. The final stage of each level now records every endpoint's setup at SS and hold at FF in sign-off's functional mode, and `make check-correlation`, in `make signoff`, compares the 1,000 worst endpoints of each level and check with sign-off's and fails on any difference beyond 10 ps that `signoff/correlation_causes.txt` does not explain. Two causes are listed, both on the pessimistic side: the router's timer derates the clock arrival at the output budgets' reference pin (up to 48 ps at setup), and its delay calculation adds delay where several inputs of a tile gate switch together (up to 19 ps).
- `make check-hold-cases` reads the layout as sign-off does: the fast corner's Liberty first, sign-off's own SPEF for each corner, the constraints after the parasitics. Its 19 ps was not found again on the 1.5 release layout; four differences, each tested alone, are given in runs/correlation_1_6.rst. Its three review cases and their bad inputs now run in `make signoff` on the release layouts.
- `make hold-breakdown` times every repair stage in sign-off's functional mode.
- The flat timing check reads the parasitics before the constraints, as sign-off does. It had the review cases' fault: its port budgets took their reference register from clock arrivals without wires, and in a first release run of 1.6 (at f731e39) its functional hold over all paths read -10.0 ps at a scan input into a tile, which sign-off reads at +13.4 ps. It judges paths between registers, whose figures did not change.
- The top's clock network rose 0.11 mW from 1.4 to 1.5 through 23 more buffers in the strip's trees, from the tree builder (runs/clock_power_1_6.rst, written by `scripts/clock_power.py` from sign-off's per-instance power and checked to add up to sign-off's figure). In 1.6 it is 3.78 mW, 0.23 mW above 1.5: the builder left 373 buffers below the strip root against 256, with the same options and buffer list, and which of its changed inputs moved it was not isolated.
- The testbench's `hclk` takes its period, drive and sample margin from its own 2.5 ns setting, every wait that mixes the clocks uses each clock's own period, and a clock check measures both clocks' periods (the `hclk` within 1% of 2.5 ns). `make bench-fast-clock` runs every test on the RTL at a `clk` of 0.833 ns in `make signoff`, its short form runs in CI, and `make check-bench-clock-bad` shows the 1.5 formula (2.09 ns) failing the check. Same-edge trials place a dropped command and a saturating MAC exactly on the edge at which a write clears their flag; the two clear-priority mutants that they alone catch are among the 31 flag mutants, all caught. tb/README.rst lists every change.
- Sign-off's bench cannot set `STALL_WRAP`: its gate simulations run only the main bench, whose runs cannot reach 2^32 stall cycles, and an extra bench runs on the RTL only. The wrap testbench stands in, on the routed top's netlist in `make signoff` (tb/README.rst).
- The AHB register block's spare flops stay on `hclk`, so the 1.4 patch still fits, and the queue's six clock gates that capture the command, operand and load ports are SLVT cells, whose 36 ps of enable setup time against the RVT cell's 59 ps keeps the enable from the command port inside the cycle (runs/correlation_1_6.rst, Laying out 1.6).
- The hand-off views were built again from the 1.6 layouts in `make signoff` and checked there (`make check-views`, 14 views; `make check-abstract`), with the insertion delays that the table of the changes since 1.6 gives.

| Figure | 1.5 (release run at 4d3e92d) | 1.6 (release run at 3b6c8a6) | 1.6 target |
|---|---|---|---|
| Flow against sign-off: the 1,000 worst endpoints of each level, setup at SS and hold at FF (`check-correlation`) | up to 240 ps setup at single strip-to-tile endpoints (a comparison across Vt recovery; 28.0 ps optimistic on one layout); `check-hold-cases` 19 ps below sign-off | the flow reads at most 0.4 ps better at setup and 4.2 ps at hold; 64 endpoints beyond 10 ps, all on the pessimistic side and listed with their cause (9 output ports of the top, up to 37.6 ps; 55 product and accumulator endpoints of the tile, up to 18.8 ps) | at most 10 ps, each endpoint beyond listed with its cause: met |
| `check-hold-cases` on the release layouts, in `make signoff` | development layout only | runs and passes: the removed hold buffer reads -16.3 ps, the SLVT hold buffer 3.6 ps against its 6.0 ps floor, the trim without its guard -0.4 ps of setup, every case caught | met |
| Setup / hold WNS, every corner and mode (sign-off `slack`) | tile +14.3 / +11.8 ps, top +17.2 / +4.1 ps | tile +10.1 / +11.8 ps, top +26.7 / +6.0 ps | at least 0: met. The tile's setup fell by 4.2 ps because Vt recovery, whose floor in the tile is 10 ps, now reads the tile as sign-off does. On the 1.5 layout the flow had read the product and accumulator endpoints among the tile's 1,000 worst setup endpoints 4.5 to 35.5 ps worse than sign-off (runs/correlation_1_6.rst), so recovery stopped at its floor by the flow's reading while sign-off read +14.3 ps; now both read +10.1 ps, and the tile's leakage fell from 8.86 to 8.57 uW |
| Flat timing check (own) | setup +10.1, hold +11.0, shift hold +11.8 ps | setup +10.2, hold +9.3 (over all paths and between registers), shift hold +16.4 ps between registers (+13.0 over all paths) | passing: met. The functional hold figure is a path of the store collection (`u_collect.g_stage[3]` to `g_stage[4]`, `slice_q[4]`), which sign-off also reads at +9.3 ps; 1.5 read +11.0 ps on its own layout |
| Top hold buffers (`check-hold-buffers`); top own leakage at TT after recovery, spares apart | 955; 6.53 uW | 835 (61 after the tree, 75 after global route, 699 routed); 6.75 uW, 11 SLVT and 241 LVT cells, 43,397 own cells against 43,294, among them 114 more clock cells and 120 fewer hold buffers; the 0.22 uW rise was not broken down further | at most 1,500; at most 8.82 uW: met |
| Top own power at TT, bench workload; clock network (sign-off `power`) | 28.5 mW; 3.56 mW | 28.7 mW; 3.78 mW | reported; the rise of 0.11 mW from 1.4 to 1.5 is explained (23 more buffers in the strip's trees), that of 0.23 mW from 1.5 to 1.6 is located (117 more) but its cause not isolated |
| Hold margin needed: the largest fall of hold slack on the padded endpoints from the routed repair to sign-off (`hold-margin`) | 9.1 ps | 1.8 ps | at most the 11 ps used: met |
| LEF macro size and pin shapes (`check-abstract`) | equal to 1.4's | equal (1,273 pins, digest f51968123630b884) | equal: met |
| Bench at `clk` 0.833 ns, `hclk` 2.5 ns, RTL, every test (`bench-fast-clock`) | the bench drives `hclk` at 2.09 ns | 12 of 12 runs pass; `clk` measured 0.834 ns, `hclk` 2.508 to 2.514 ns | passes, `hclk` within 1%: met |
| `STALL_WRAP` in sign-off's bench runs | never set | cannot be: sign-off's gate simulation runs only the main bench, and an extra bench runs on the RTL only (tb/README.rst); the wrap testbench runs on the routed top in `make signoff` | the reason given |
| Same-edge clear of `DROPPED` and of the 1.2 flags | `DROPPED` untested; the 1.2 flags by the `hclk` phase | exact trials in `drops` and `mac`; the clear-priority mutants caught, 31 of 31 flag mutants | met |
| Coverage (lines / branches) and mutants (all and control) at the top (sign-off) | 99.8 / 99.3%; 100% and 95% | 99.8 / 99.3%; 100% and 95% | no fall: met |
| Vt mix, spares, reach, die, channels, keep-out, layers, IR, port budgets, DRC, LVS, routing | met | met (top SLVT 0.0%, reach 28.9 um, IR 1.70%, port skew 39 ps, DRC 0, LVS pass, router 0) | met |
| CI from a fresh clone with an empty HOME, beside a release run | 20 minutes | 15 minutes (899 s, at 3b6c8a6; 703 s beside the first release run, at f731e39) | at most 30 minutes: met |

## Changes since 1.4

Release 1.4 is commit 2c2f831 (tag v1.4; its `make signoff` ran at 7796de4). Release 1.5 lays the top out again from the 1.4 RTL as new base layers, to recover the hold buffers and the leakage that release 1.3 had added. The RTL, function, ports, pins and pin order, clocks, modes, budgets, die, channels, keep-out, layers and the tile are those of 1.4, and the testbench is locked as it landed in 1.4. The 1.3 base and the 1.4 change in metal are no longer stages of the build (they remain at v1.4); the `eco/` tools take the current release as their base.

![The 1.5 top with its hold buffers coloured by the class of their endpoints](doc/images/beaulor_mxe_hold_1_5.png)

- Hold is no longer repaired before routing. On global routes the tiles' clock trunk reads some 50 ps slower than extracted, and every hold repair of 1.4 ran before the final trim moved the strip's groups by 17 to 41 ps. The routed top is now extracted in the detailed route stage, the strip's balance trimmed there, the constraints read again, and hold repaired on extracted wires, with the library's delay cells allowed (doc/plan.rst, Clock distribution).
- The hold margin is 11 ps (15 before), the largest fall of hold slack from the routed repair's view to sign-off over the endpoints that it padded; `make hold-margin` reports it on every layout.
- The top's repairs before routing and the clock trim take no SLVT cell; the routed repair may, on paths under its 20 ps setup margin. Vt recovery swaps the top's port-path cells too, and the final stage reads the constraints again after its trim, as sign-off does.
- The spare assignment of `eco/map_spares.py` takes a spare in a broken group first, then one whose group stays complete, then the group whose loss leaves the least reach. `make check-spare-cells` fits the 1.4 patch onto the layout's spares and judges the reach left.
- `make check-abstract` holds the hand-off LEF's macro size and every pin shape to the record of the 1.4 hand-off (`signoff/beaulor_mxe_abstract_1_4.txt`). It stopped the first release run of 1.5: the 1.4 netlist reads one more AHB input than the 1.3 netlist, and the pin placer slid 458 pins 2.592 um. The top's pins are now placed from the record.
- `make hold-breakdown` tabulates the top's hold buffers by the class of their endpoints and the stage that added them, with the clock arrivals and slack at each repair stage, and the LVT and SLVT cells with the reason that recovery kept each. `make check-hold-buffers` judges the count.

| Figure | 1.4 (release run at 7796de4) | 1.5 (release run at 4d3e92d) | 1.5 target |
|---|---|---|---|
| Top hold buffers (`check-hold-buffers`) | 3,085 | 955 (755 of them on the routed layout, delay cells and buffers counted alike) | at most 2,746, 1,500 the aim: met, the pending row removed |
| Top own leakage at TT after Vt recovery, spares apart (own check) | 12.75 uW, 2,305 LVT and 339 SLVT cells | 6.53 uW, 269 LVT and 13 SLVT cells (runs/recovery_1_5.rst gives their causes) | at most 8.82 uW: met |
| Top own power at TT, bench workload (sign-off `power`) | 30.9 mW, clock network 3.45 mW | 28.5 mW, clock network 3.56 mW | own power not above 1.4's: met; the clock network is 0.11 mW higher |
| Setup / hold WNS, every corner and mode (sign-off `slack`) | top +19.0 / +9.8 ps, tile +14.3 / +11.8 ps | top +17.2 / +4.1 ps, tile +14.3 / +11.8 ps | at least 0: met; the top's hold spends the margin cut from 15 to 11 ps, and its setup the SLVT cells left out |
| Flat timing check (own) | setup +10.1, hold +11.9, shift hold +16.6 ps | setup +10.1 (+9.9 over all paths), hold +11.0, shift hold +11.8 ps | passing: met |
| Top `clk` latest arrival and spread (own clock-tree check) | 629.6 ps; 138.6 ps | 610.9 ps; 137.1 ps | at most 650 ps: met; the spread stays pending |
| Mean `clk` insertion delay of the macro, SS / TT / FF (hand-off record) | 541.0 / 383.3 / 292.5 ps | 522.2 / 371.0 / 283.9 ps (`hclk` 70.5 / 50.5 / 38.8 ps) | reported (doc/integration.rst) |
| Hold margin needed: the largest fall of hold slack on the padded endpoints from the routed repair to sign-off (`hold-margin`) | | 9.1 ps (to the flow's final extraction 1.5 ps) | at most the 11 ps used: met |
| Spares at the top: count, reach as placed, reach after fitting the 1.4 patch (`check-spare-cells`) | 744, 22.2 um; 37.0 um after the change | 744 (1.75%), 22.0 um; 22.0 um after the fit, 6 groups broken | 1% to 2%, at most 30 um both: met |
| LEF macro size and pin shapes (`check-abstract`) | | equal (digest f51968123630b884) | equal to 1.4's: met |
| Vt mix, spares included (`check-vt-mix`) | top 0.7 / 94.3% | top 0.0 / 99.3% | met |
| Die, channels, keep-out, layers, IR, port budgets, DRC, LVS, routing | met | met (IR 1.70%, port skew 41 ps, DRC 0, LVS pass, router 0) | met |
| CI from a fresh clone with an empty HOME, beside a release run | 47 minutes | 20 minutes (1,213 s, at 4d3e92d) | at most 30, 20 the aim: met |

## Changes since 1.3

Release 1.3 is commit 00e774a (tag v1.3; its `make signoff` ran at 471e379). Release 1.4 is a functional change made in the metal layers alone, the way a block whose base layers are already in fabrication takes one: `FLAGS` bit 4 `STALL_WRAP` is a sticky flag set where `STALL_CYCLES` wraps from 0xFFFFFFFF to 0, cleared by writing 1 or by a reset of `rst_n`, and `ID` reads 0x4D580306 (revision 0x03). Ports, clocks, modes, budgets, commands and the other registers are unchanged, and so is the tile, whose GDS is 1.3's.

![The patched region, with the used spares and the rerouted nets highlighted](doc/images/beaulor_mxe_eco_1_4.png)

- `eco/base` keeps the 1.3 text of the four RTL files that the change touched, so `make` rebuilds the 1.3 top from committed files, and `make check-eco-base` shows it to be the 1.3 layout by the digests of its netlists, database and GDS (dates cleared) against the 1.3 release run's.
- `eco/map_spares.py` finds the 3 new and 2 changed registers, cuts their cones from the synthesized 1.4 netlist at 19 nets of the base that compute the same signal (proved by exhaustive evaluation, and where several qualify the one with the most setup slack, timed by `eco/tap_slack.tcl`), maps the remaining 16 gates onto the spare kinds by synthesis, and gives each cell the nearest free spare of its kind. The patch, `eco/patch_1_4.tcl`, uses 31 spares in 9 groups; `make eco-patch` fails if it is not the current RTL's, and on five bad inputs.
- `eco/apply_spares.tcl` cuts the spares' ties, wires them, moves two spare flops' clock pins to the ungated leaf of `FLAGS` bits 3 to 0, and routes the 66 touched nets again with no cell added, removed, moved or resized and the fill in place. `eco/route_diff.py` compares the routed DEFs.
- The top's sign-off takes the synthesized 1.4 netlist with the unused spares as its netlist, so `equiv` proves the patched layout against it and `rtl` against the RTL, and its `frozen` check keeps base layers, ports, pins, pin order, outline and clock tree, with the two moved flops as the only exceptions. The new held write-data bit has the crossing exception of the others (`constraints/beaulor_mxe_eco.sdc`).
- The testbench checks `ID` 0x4D580306 and bit 4 in every `FLAGS` read and write (tb/README.rst lists each changed 1.3 check). A new testbench, `tb/stall_wrap_tb.sv`, brings `STALL_CYCLES` near its end by a deposit on its registers and checks the wrap, the clear, a clear swept across the wrap, both resets and a clear cut by `hresetn`, on the RTL and on the patched layout's netlist. `make flag-mutants` runs 29 mutants, 13 of them of the new logic, all caught.

| Figure | 1.3 (release run at 471e379) | 1.4 (release run at 7796de4) | 1.4 target |
|---|---|---|---|
| Top cells added / removed / moved / resized (sign-off `frozen`) | | 0 / 0 / 0 / 0; base layers, ports, pins, pin order, outline and clock tree kept, the two moved flops excepted | 0 of each, `base_layers` kept: met |
| Spares used at the top, by kind; spares left; reach of the complete groups left (`check-spare-cells`) | 744 spares, reach 22.2 um | 31 used (3 SDFHx1, 3 BUFx2, 11 INVx1, 6 NOR2x1, 3 NAND2x1, 2 AO22x1, OA22x2, AND3x1, OR3x1), 713 left, 33 complete groups, reach 37.0 um | reported |
| Nets rerouted; metal layers touched (`frozen`, `eco/route_diff.py`) | | 66 (28 new), no other net; M1 to M7, no supply net, no wire in the keep-out | reported |
| Top setup / hold WNS, every corner and mode (sign-off `slack`) | +19.0 / +9.8 ps | +19.0 / +9.8 ps, the same paths; the new paths +489.6 ps of setup into the change and +614.3 ps out of it at SS, hold +18.1 and +11.9 ps at FF (`make eco-timing`) | at least 0: met |
| Flat timing check (own) | setup +10.1, hold +11.9, shift hold +16.5 ps | setup +10.1, hold +11.9, shift hold +16.6 ps | passing: met |
| Tile | SIGNOFF PASS, +14.3 / +11.8 ps | SIGNOFF PASS, +14.3 / +11.8 ps, the same GDS (digest with dates cleared) | unchanged: met |
| Top hold buffers; top `clk` spread | 3,085; 138.6 ps | 3,085; 138.6 ps | unchanged: met, the pending rows kept |
| Vt mix, spares included; leakage at TT | met; top own 12.82 uW | SLVT 0.7%, RVT 94.3%; 12.82 uW | met; reported |
| Power at TT, bench workload (sign-off `power`) | 209.3 mW | 209.3 mW | reported |
| The change's run time (from the 1.4 RTL to the patched GDS) against the top's whole flow | | 3.3 minutes against 5.2 minutes for the top's flow from synthesis to GDS; the top's sign-off took 56 minutes | reported |
| Die, channels, keep-out, layers, IR, port budgets, DRC, LVS, routing | met | met (IR 1.71%, DRC 0, LVS pass, router 0) | met |

The change was tried three times before the one released (runs/eco_1_4.rst): a spare flop moved from `hclk` to `clk`, which put a `clk` flop on the `hclk` scan chain; two moved flops whose scan hops missed hold by 4.5 ps; and a patch that read the core reset at its register's weak output, which took the top's setup from +19.0 to +14.7 ps. The mapping now keeps a flop on its own clock, pads a moved flop's scan input with a buffer and an inverter pair, and taps the candidate net with the most setup slack.

## Changes since 1.2

Release 1.2 is commit 29a7aa4 (tag v1.2; its `make signoff` ran at 6470f8a). Release 1.3 is a new base layer: both levels are laid out again from the 1.2 RTL with spare cells designed in, so that the next change can be made in the metal layers alone. The function, ports, pins, clocks, modes, budgets, die, channels, keep-out, layers and limits are unchanged, and so is the testbench (locked as in 1.2).

![The top with its spare groups highlighted](doc/images/beaulor_mxe_spares.png)

- `flow/spare_cells.tcl` places groups of 14 RVT cells after global placement and before the tree: a scan flop, a buffer, four inverters, AND3, OR3, AO22, OA22, NAND2, NOR2 and both ties, inputs tied low, outputs open, gates and ties dont_touch. The tile has 20 groups on a lattice over its core. The top has 30 over the strip, 12 more among the issue, core register and AHB register blocks, and 12 without a flop in the channels. Each spare flop takes the clock leaf of its nearest register and joins a scan chain (doc/plan.rst, Spare cells).
- `scripts/spare_cells.py` checks every register's reach to a complete group, the keep-out and the halos, floating spare inputs and the count by kind on both final layouts, and fits the 1.2 patch onto the top's spares. It runs in `make signoff`, and on a small generated case and nine bad inputs in CI. The placed-cell, Vt and leakage reports count the spares apart, and `check-spare-power` estimates their power.
- The top is built from the current RTL. `eco/base`, the 1.1 layout and the 1.2 ECO stage are gone from the build (they remain at v1.2), and with them the `frozen` entry against the 1.1 layout (doc/plan.rst, Functional ECO). The ECO tools take the current release as their base.
- Sign-off compares each final netlist with its synthesized netlist plus the layout's spare cells (`scripts/spare_netlist.py`), because a spare flop with no counterpart is an undecided point for `equiv`.
- The strip's clock balance fills each delay chain until its group is late and then sizes the chain up to the target, where it stopped within half a delay cell before. This took the top from 3,826 to 3,085 hold buffers (runs/spare_cells.rst).

| Figure | 1.2 (release run at 6470f8a) | 1.3 (release run at 471e379) | 1.3 target |
|---|---|---|---|
| Spare cells, each level | none | tile 280 (1.42%), top 744 (1.64%) | 1% to 2%: met |
| Reach to a complete group (`check-spare-cells`) | | tile 16.4 um, top 22.2 um | 20 and 30 um: met |
| Fit of the 1.2 patch within 30 um (same check) | | 77 of 77 cells | every cell: met |
| Setup / hold WNS, every corner and mode (sign-off `slack`) | tile +15.5 / +9.8 ps, top +16.0 / +7.7 ps | tile +14.3 / +11.8 ps, top +19.0 ps / +9.8 ps | at least 0: met |
| Vt mix, spares included (`check-vt-mix`) | tile SLVT 2.4% / RVT 84.5%, top 0.4% / 98.5% | tile 2.3% / 85.7%, top 0.7% / 94.3% | met |
| Leakage at TT after Vt recovery (own check) | tile 8.99 uW, top own 8.82 uW | tile 8.86 uW (spares 0.026), top own 12.82 uW (spares 0.068) | reported |
| Power at TT, bench workload (sign-off `power`) | 207.1 mW | 209.3 mW, the top's own cells 30.9 mW (1.2: 29.2); the spares about 0.19 mW (16 x 0.0104 + 0.0190) by the timer's estimate (`check-spare-power`) | reported |
| Top hold buffers (`scripts/hold_buffers.py`) | 2,742 + 4 | 3,085 | at most 2,746: not met, pending |
| Top `clk` spread (own clock-tree check) | 141.6 ps | 138.6 ps | pending row measured |
| Tile utilization after placement, with and without spares | 63.4% without | 61.4% and 60.9% | reported |
| DRC, LVS, routing, IR, die area, channels, keep-out | met | met | met |

The top's own leakage after recovery rose from 8.82 to 12.82 uW: Vt recovery left 2,305 LVT cells (5.0%) where 1.2 had 505. Of that, the spares take 0.068 uW.

## Changes since 1.1

Release 1.1 is commit 804c64c (its `make signoff` ran at 033937b). Release 1.2 is a functional change made the way a taped-out block takes one: `FLAGS` bit 2 `SAT_ACC0` and bit 3 `SAT_ACC1` are sticky flags set by a saturating update of accumulator tile 0 or 1, cleared by writing 1, and `ID` reads 0x4D580206 (revision 0x02). Ports, clocks, modes, budgets and commands are unchanged, and so is the tile. The change went into the RTL (commit 96eaf57) and from there into the routed 1.1 top by an ECO, not by a new run from the RTL:

- `eco/base` keeps the 1.1 text of the four RTL files that the change touched, so `make` rebuilds the 1.1 top layout from committed files (same netlist hash, same layout) as the ECO's start.
- `eco/derive_patch.py` finds, by simulating both synthesized netlists from the same random register, port and tile-output values, the 11 new registers and the 4 whose next state changed, and writes their fan-in cones from the 1.2 netlist as the committed patch `eco/patch_1_2.tcl` (66 gates); `make eco-patch` fails if it is not the current RTL's.
- `eco/apply_patch.tcl` applies it to the routed database: 10 old gates swept, 110 cells added (the patch, 27 buffers that read the 1.1 registers at the slackest point of their buffer trees, 2 input buffers, 4 hold buffers on patched ends), placed beside their pins with every 1.1 cell locked, each new register on the clock leaf and scan chain of its nearest neighbour, only the touched nets routed again. Application, route, final stage and GDS take under a minute. The 1.1 layout has no spare cells, so this is not a metal-only change (doc/plan.rst, Functional ECO).
- The top's sign-off reads the patched layout with the synthesized 1.2 RTL as its netlist, and its `frozen` check holds ports, pins, pin order, outline, placement and clock tree to the rebuilt 1.1 layout, with only the 10 removed gates and the 11 new registers excepted.
- The testbench checks the new bits in the runs `mac`, `reset_core`, `reset_fabric` and `ahb` (tb/README.rst lists each changed 1.1 check and its reason), and `make flag-mutants` runs 16 mutants of the new logic, all caught.

![The patched region, the added cells highlighted](doc/images/beaulor_mxe_eco_1_2.png)

| Figure | 1.1 (release run at 033937b) | 1.2 (release run at 6470f8a) | 1.2 target |
|---|---|---|---|
| Top setup / hold WNS, every corner and mode (sign-off `slack`) | +16.0 / +7.5 ps | +16.0 / +7.7 ps | setup >= 0, hold >= +7.5 ps: met |
| Tile | SIGNOFF PASS, +15.5 / +9.8 ps | SIGNOFF PASS, +15.5 / +9.8 ps, the same layout | unchanged: met |
| 1.1 cells moved (`frozen`) | | 0 | 0: met |
| Cells added, removed, resized; nets rerouted (`frozen`) | | 110, 10, 0; 209 | reported |
| Top hold buffers (`scripts/hold_buffers.py`) | 2,742 | 2,742 of 1.1, and 4 on patched nets | not above 1.1's plus the new: met |
| Power at TT, bench workload (sign-off `power`) | 207.1 mW | 207.1 mW, the top's own cells 29.2 mW (1.1: 29.1), clock network 3.32 mW | reported |
| ECO run time against the top's whole flow | | 77 s from the 1.2 RTL to the patched GDS (synthesis 9 s, patch 13 s, application, route, final stage and GDS 54 s), against 5.0 minutes for the top's own flow from synthesis to GDS, Vt recovery included | reported |

The reset path to the tiles went from +28.2 to +21.8 ps, because five new registers joined the clock leaf of the reset register (runs/eco_1_2.rst).

## Changes since 1.0

Release 1.0 is commit 5bf2774 (layouts of commit 7319b19). Release 1.1 changes the top's clock distribution and nothing else of the design: the RTL, the testbench, the tile, the die, the channels, the keep-out, the layers, the IR limits and the port budgets are those of 1.0. runs/clock_distribution.rst gives each cause, each change and the attempts that were dropped; the picture below shows the nets of `clk` over the floorplan.

![Clock nets of clk over the top's floorplan](doc/images/beaulor_mxe_clock.png)

- The top's trunk to the 16 tiles is an H-tree placed by script at its branch points (`flow/beaulor_mxe/clock_trunk.tcl`), with a leaf buffer at each tile's clock pin, on M6 and M7 at twice the spacing.
- Each clock gate's branch in the strip is delayed until its registers meet the tiles' registers (the tile pin's arrival plus the tile's insertion delay from its view, `clock_balance.tcl`); the six queue groups that capture the operand, load and command inputs are 50 ps ahead (`clock_plan.tcl`).
- The final stage trims that balance on the extracted layout by Vt flavour of the clock cells that the script placed (`clock_trim.tcl`).
- The top's clock gates stay ICGx1 RVT; repair had made all 29 ICGx8DC SLVT.
- The top's hold margin in its flow is 15 ps (10 in 1.0).
- The flat timing check takes the worst path between registers over every path group (it took one group's), with a bad input that it fails on, and the clock-tree check prints each tile pin's and each gate's arrivals.

| Figure | 1.0 (release run at 7319b19) | 1.1 (release run at 033937b) | 1.1 target |
|---|---|---|---|
| Top `clk` latency spread at SS over its sinks (own clock-tree check) | 136.0 ps | 140.2 ps | at most 50 ps: not met, pending |
| Top `clk` latest arrival at SS (same check) | 789.9 ps | 636.3 ps | at most 650 ps: met |
| Top hold buffers (`scripts/hold_buffers.py`, routed netlist) | 4,414 | 2,742 | at most 1,500: not met, pending |
| Power at TT, bench workload (sign-off `power`) | 208.1 mW macro, 30.2 mW the top's own | 207.1 mW macro, 29.1 mW the top's own | lower both: met |
| Clock network power (sign-off `power`) | top 3.56 mW, tile 1.04 mW | top 3.32 mW, tile 1.04 mW (the tile is unchanged) | reported |
| Flat hold at FF, port paths | -23.5 ps | +10.0 ps over all paths, ports included, against the flat netlist's mean arrival; sign-off holds the same budgets against the top's own mean (hold +7.5 ps) | met |
| Flat setup at SS between registers, over all path groups | not measured (+547.6 ps was one group's) | +10.1 ps | reported |
| Setup / hold WNS, top, every corner | +14.0 / +6.3 ps | +16.0 / +7.5 ps | setup >= 0, hold >= 6.3 ps: met |
| Setup / hold WNS, tile, every corner | +15.5 / +9.8 ps | +15.5 / +9.8 ps | met |
| The top's worst setup path at SS | the reset to the tiles, +14.0 ps | the command input to a clock gate's enable, +16.0 ps; the reset to the tiles +28.2 ps | no worse: met |
| SLVT clock gates at the top | 29 of 29 | 0 of 29 (ICGx1 RVT) | LVT or RVT: met |
| Mean `clk` arrival at the top's registers (sign-off `clocks`), SS | 752 ps | 575 ps | |
| Clock skew at SS (sign-off `clocks`) | 26.8 ps | 64.0 ps, with the queue 50 ps ahead on purpose | |
| Mean `clk` insertion delay of the macro (hand-off record), SS / TT / FF | 679.0 / 485.4 / 375.0 ps | 546.7 / 387.6 / 295.9 ps | |

The 1.1 column is the `make signoff` run at 033937b; the reset path's slack is read from that run's setup report. The top's own leakage at TT after recovery is 8.79 uW against 12.23 uW in 1.0, with 1,798 fewer placed cells.

### Open items

- No run of the benches uses a `clk` slower than its nominal 1.0 ns, so the fault of 1.7's minimum length of `hresetn` and the new minimum were not simulated by the project. The new minimum rests on the plan's derivation and on the crossings' bounds in the constraints. The benches hold `hresetn` low for 2 cycles of `hclk`, shorter than the new minimum, which at their clocks still lets a cut request's acknowledge arrive in time.
- The top's `clk` spread at SS by the own clock-tree check is 139.4 ps on the 1.7 layout (1.6: 138.1 ps) against the 50 ps target of release 1.1 (`signoff/pending`). The six queue groups that capture the operand, load and command inputs are clocked 50 ps ahead on purpose, and without them the 5% derates on a path of about 600 ps and the tile's own spread inside would still leave about 75 ps.
- The queue's port paths are still the largest class of hold buffers, from the input budgets' minimum delay of 0 at the mean arrival without reconvergence credit. A larger lead of the queue groups was not tried, because sign-off's port skew already uses 37 of its 50 ps at SS. The flow's 10 ps input hold margin adds to them: 1,177 hold buffers against 835 in 1.6.
- The enable of the queue's port-capturing clock gates comes from the command port and leaves about 95 ps for its logic with an RVT gate; the six gates are SLVT cells for that reason (`top-1.6-c` and `top-1.6-d` missed setup there with RVT gates). It is the top's path with the least room to spare, and the first to look at for the 1.2 GHz grade.
- The router's timer reads two classes of endpoint more than 10 ps away from sign-off, both pessimistic, and the check lists them with their causes: output ports, where it derates the clock arrival at the budgets' reference pin (up to 48 ps at setup and 22 ps at hold), and the tile's product and accumulator paths, where its delay calculation adds delay for inputs that switch together (up to 19 ps). No setting of the router removes either. Two smaller optimistic differences remain: the flow's one session holds both corners, so at FF it drops the fast Liberty's own non-unate arcs (up to 4.7 ps of hold on three endpoints of the 1.5 top) and picks one reference register for the port budgets. That choice moved the worst input hold path of the first 1.7 layout between +8.0 and -1.9 ps across three sessions, and it is why the flow times input hold 10 ps tighter than sign-off. The 10 ps comes from that one layout and was not measured over every register near the mean.
- The router's repair after detailed routing still extracts with its own engine between its rounds; the flow's readings after it use sign-off's extraction. On the first 1.7 layout the repair's own extraction read hold at +7.9 ps or more after its round, while sign-off's extraction after it still read 304 queue inputs under the 11 ps margin, and the layout's worst hold at +1.7 ps. On the 1.7 release layout the hold slack of the padded endpoints fell by at most 5.0 ps from the repair's reading to sign-off (1.8 ps in 1.6), counted with the flow's 10 ps input margin. The 5 ps hold margin that 1.6's measurement supported for the speed grade (runs/correlation_1_6.rst) does not hold for input paths.
- Vt recovery keeps its 30 ps setup floor in this release. Over every endpoint of both levels the flow's final timing reads setup at most 0.4 ps better than sign-off, which supports a floor of 1 ps for the speed grade; the measured optimism of hold is at most 4.3 ps (runs/correlation_1_6.rst). On the 1.7 layouts the flow reads setup at most 0.4 ps and hold at most 3.9 ps better than sign-off over every endpoint of both levels.
- The top's clock network was 3.56 mW in 1.5, 3.78 mW in 1.6 and is 3.47 mW in 1.7, with the same options and buffer list. The 1.6 rise sat in the strip's trees, where the builder left 373 buffers against 256; what moves the builder's count from layout to layout was not isolated, and the 1.7 trees were not counted by class.
- Sign-off's bench cannot set `STALL_WRAP` (2^32 stall cycles), so sign-off's gate simulation, coverage and mutants never see the flag set. The wrap testbench on the routed top's netlist and the 31 flag mutants stand in.
- The fit of the 1.4 patch places its cells at the points where the change connected on the 1.3 layout (`tests/cases/spare_cells/patch_1_4_points.txt`), since the patch names nets of that layout; the fit on the 1.7 layout is therefore an estimate. The fit of the 1.2 patch is reported only.
- The next metal-only change will need the 1.7 release kept as its base (doc/plan.rst, Metal-only change). The 1.7 fix itself was made by a new layout of the top, not in metal on 1.6.
- The unused spare flops behind clock gates clock only when their gate is enabled, and capture 0 until a change connects their D input, which no test reaches before then.
- The placed total is 16.4% short of the estimate of 430,000 cells at the largest accepted array (C = 6), spares left out. The design is not padded to reach it.
- Hold slack is thin: +11.8 ps in the tile and +6.4 ps at the top at FF, and Vt recovery brings many tile paths to within 10 to 20 ps of the setup limit.
- The trim changes Vt flavour alone, which can only make a group earlier. Its guard times input paths against the reference register picked before its steps. On the first 1.7 layout the final trim kept +1.7 ps of hold by its guard, and the flow's final record, read afterwards in a session of its own, gave -3.0 ps at the same input paths; the two sessions' reference registers were not compared. The 10 ps input margin covers such a difference, and the guard was not changed.
- The read hold testbench runs on the RTL only; sign-off's `equiv` and `rtl` checks tie the routed top to the RTL.
- The testbench reads the interface's bound on a handshake in progress when `rst_n` falls as 15 `hclk` cycles from the address phase (tb/README.rst), looser than the 5 `hclk` cycles after the fall that the interface now states. It was not tightened in this release.
- Mutants that survive and that no port can show are listed with their reasons in tb/README.rst.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, commands, timing, holds, registers and resets: what is seen at the macro's boundary |
| [doc/plan.rst](doc/plan.rst) | The design plan: array, pipeline, tile and top structure, clocks and resets, floorplan, power grid, budgets |
| [doc/design_review.rst](doc/design_review.rst) | Review findings on the plan and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration: views, supplies, clocks, scan |
| [runs/runs.rst](runs/runs.rst) | Table of layout runs, with a record of each run that decided something |
| [runs/release_1_8.rst](runs/release_1_8.rst) | The release 1.8 record: the minimum length of `hresetn`, the case that it missed, the derivation of the new minimum, and the release run against 1.7 |
| [runs/release_1_7.rst](runs/release_1_7.rst) | The release 1.7 record: the handshake fault and its fix, the read hold testbench before and after, the first layout's hold miss and its cause, the input hold margin, and the release run against 1.6 |
| [runs/correlation_1_6.rst](runs/correlation_1_6.rst) | The release 1.6 comparison of the flow's timing with sign-off's: the method, the causes with their evidence and fixes, before and after by endpoint class, the attempts dropped, the layouts of 1.6, and the setup floor and hold margin that the measured difference supports |
| [runs/clock_power_1_6.rst](runs/clock_power_1_6.rst) | The top's clock network power by class of cell in 1.4, 1.5 and 1.6, written by `scripts/clock_power.py` from sign-off's per-instance power |
| [runs/recovery_1_5.rst](runs/recovery_1_5.rst) | The release 1.5 recovery at the top: the hold buffers and low-Vt cells of 1.4 by class and cause, the changes and the attempts dropped, the hold margin, the pictures of the hold buffers before and after |
| [runs/eco_1_4.rst](runs/eco_1_4.rst) | The release 1.4 change in metal on the 1.3 layout: the change, the base, the patch on the spares with the spare each cell uses, the patched region's picture, the frozen figures, the layers touched, timing before and after, the run time |
| [runs/spare_cells.rst](runs/spare_cells.rst) | The release 1.3 spare cells: the mix and count at each level, their pictures, reach and fit, cost in area, leakage and power, timing before and after, the top's hold buffers |
| [runs/eco_1_2.rst](runs/eco_1_2.rst) | The release 1.2 ECO on the 1.1 layout: the change, the base, the patch by cell type, the patched region's picture, the frozen figures, timing before and after, the run time |
| [runs/clock_distribution.rst](runs/clock_distribution.rst) | The top's clock distribution: causes in 1.0, the trunk, balance and trim, the figures before and after, and the picture of the clock nets |
| [runs/timing_paths.rst](runs/timing_paths.rst) | Worst setup and hold paths of each level, mode and the flat check |
| [tools/README.rst](tools/README.rst) | The synthesis, layout, simulation and equivalence tools, their versions and which step each runs |

## Building and testing

The project needs the tools named in [tools/README.rst](tools/README.rst), OpenROAD with its flow scripts and the ASAP7 platform (`FLOW_HOME`), Verilator, Python 3.11, and the machine's sign-off command, `signoff`, which judges every level. Make `build/` a link to a roomy folder before the first build.

| Command | What it does |
|---|---|
| `make ci` | The test command (16 minutes, 945 s, from a fresh clone at 940184a with an empty HOME, beside the release run of `make signoff`; 1.7: 14 minutes): model self-test, and beside the layout steps the testbench, coverage and mutants at both levels; the tile through placement (spare cells included) with its flow checks, equivalence of the placed tile with the RTL and early sign-off, and the routed tile's views; the top placed with them, its floorplan and flow checks and early sign-off; the scan shift, reset, `STALL_WRAP` and read hold simulations, the read hold bench failing on the acknowledge's old reset, the empty ECO patch of the current RTL, and every check on its bad input, the flow-against-sign-off comparison on small made-up cases among them; the bench at a `clk` of 0.833 ns (short form) and the 1.5 `hclk` formula failing the bench's clock check; 21 flag mutants against the wrap testbench and the spare-cell check on a small case |
| `make signoff` | Rebuilds every level from a clean checkout to GDS with spare cells, hold repair on the routed top and Vt recovery, builds the hand-off views (`make handoff`, checked by `make check-views` and `make check-abstract`) and the pictures, runs `signoff` on the tile and then the top, and the project's own checks on the final layouts: `check-all`, `check-spare-cells`, `check-hold-buffers`, the `STALL_WRAP` bench on the top's netlist, the read hold bench on the RTL, the 31 flag mutants, `hold-breakdown` and `hold-margin`, `check-correlation` (the flow's final timing against sign-off's, both levels), `check-hold-cases` (the review cases) and `bench-fast-clock` (every test on the RTL at a `clk` of 0.833 ns) |
| `make eco` | For a change named by `ECO_PATCH`: maps the change of the current RTL onto the base's spare cells and makes it in metal on the routed top (doc/plan.rst, Metal-only change). With no change named, `make eco-patch` checks that the current RTL gives an empty patch |
| `make flag-mutants` | The 31 mutants of the flag and ID logic of releases 1.2 and 1.4 (two of them, of the clear priority, added in 1.6) against the wrap testbench and the main testbench |
| `make help` | Every stage target of both levels |

Each stage saves its database under `build/` and is redone only when the content of its inputs changes.
