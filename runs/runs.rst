Runs
====

Each row is one run of a level's flow, with the stage that it reached. Slack is at the slow corner with 5% derates and 30 ps setup uncertainty, hold at the fast corner. A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - C
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile-c4-place
     - mxe_tile
     - 4
     - detailed placement
     - +36.7
     - 0
     - -
     - -
     - -
     - 1,916
     - trial_synthesis.rst
   * - tile-c6-signoff
     - mxe_tile
     - 6
     - GDS, whole sign-off
     - +22.9
     - 0
     - +10.6
     - 0
     - 0
     - 2,946
     - tile_first_pass.rst
   * - top-c6-place
     - beaulor_mxe
     - 6
     - detailed placement, first global route
     - +91.4
     - 0
     - -
     - 1,366 over adjusted capacity, none over raw tracks
     - -
     - 5,197
     - top_placement.rst
   * - tile-c6-signoff-2
     - mxe_tile
     - 6
     - GDS, whole sign-off, SIGNOFF PASS
     - +22.9
     - 0
     - +10.6
     - 0
     - 0
     - 2,946
     - tile_first_pass.rst
   * - top-c6-signoff
     - beaulor_mxe
     - 6
     - GDS, whole sign-off, failed ir, crossings, levels
     - +37.5
     - 0
     - +7.8
     - 0
     - 0
     - 6,838
     - top_first_pass.rst
   * - top-c6-signoff-2
     - beaulor_mxe
     - 6
     - GDS, whole sign-off, SIGNOFF PASS
     - +21.6
     - 0
     - +9.8
     - 0
     - 0
     - 7,262
     - top_first_pass.rst
   * - tile-58-signoff
     - mxe_tile
     - 6
     - GDS at the 58% outline with Vt recovery, whole sign-off in make signoff
     - +15.5
     - 0
     - +9.8
     - 0
     - 0
     - 2,957
     - outline_58.rst, vt_recovery.rst
   * - top-58-signoff
     - beaulor_mxe
     - 6
     - GDS on the 406.08 um die, chains by clock gate, hold repair of missed endpoints only, Vt recovery, whole sign-off in make signoff
     - +14.0
     - 0
     - +6.3
     - 0
     - 0
     - 6,052
     - outline_58.rst, top_hold_buffers.rst, vt_recovery.rst
   * - top-clock-dev
     - beaulor_mxe
     - 6
     - GDS with the placed clock trunk and the strip balanced to the tiles, hold margin 10 ps, sign-off of slack, electrical and clocks
     - +20.8
     - 0
     - +0.5
     - 0
     - -
     - -
     - clock_distribution.rst
   * - top-clock-signoff
     - beaulor_mxe
     - 6
     - GDS with the placed clock trunk, the strip balanced to the tiles, the queue 50 ps ahead, the trim on the extracted layout and a hold margin of 15 ps, whole sign-off in make signoff
     - +16.0
     - 0
     - +7.5
     - 0
     - 0
     - 5,910
     - clock_distribution.rst
   * - top-eco-1.2-direct
     - beaulor_mxe
     - 6
     - ECO of release 1.2 on the rebuilt 1.1 top, the patch reading each 1.1 register and port directly, sign-off of slack and electrical (stopped there)
     - -71.3
     - -254.9
     - -
     - 0
     - -
     - -
     - eco_1_2.rst
   * - top-eco-1.2-pins
     - beaulor_mxe
     - 6
     - ECO of release 1.2, the patch reading each 1.1 register through a buffer at its output pin, sign-off without the bench
     - +5.9
     - 0
     - +7.8
     - 0
     - 0
     - 5,920
     - eco_1_2.rst
   * - top-eco-1.2
     - beaulor_mxe
     - 6
     - ECO of release 1.2 with taps at the slackest point of each register's buffer tree and input buffers on the new ports, whole sign-off in make signoff
     - +16.0
     - 0
     - +7.7
     - 0
     - 0
     - 5,920
     - eco_1_2.rst
   * - tile-1.3-root
     - mxe_tile
     - 6
     - routed, sign-off slack and electrical only. Spare cells on the clock port's net, lattice rows shifted by half a column
     - -
     - -
     - -
     - -
     - -
     - -
     - spare_cells.rst
   * - tile-1.3
     - mxe_tile
     - 6
     - whole sign-off, development build. Spare flops on the clock leaf of their nearest register, lattice rows aligned
     - +14.3
     - 0
     - +11.8
     - 0
     - 0
     - 2,968
     - spare_cells.rst
   * - top-1.3-root
     - beaulor_mxe
     - 6
     - routed with tile-1.3-root's views, sign-off slack and electrical only. 3,177 hold buffers
     - -
     - -
     - -
     - -
     - -
     - -
     - spare_cells.rst
   * - top-1.3-leaf
     - beaulor_mxe
     - 6
     - routed with tile-1.3's views. 3,826 hold buffers
     - -
     - -
     - -
     - -
     - -
     - -
     - spare_cells.rst
   * - top-1.3-sized
     - beaulor_mxe
     - 6
     - whole sign-off, development build. Balance chains filled until late and sized up. 3,085 hold buffers
     - +19.0
     - 0
     - +9.8
     - 0
     - 0
     - 6,151
     - spare_cells.rst
   * - top-1.3-stage20
     - beaulor_mxe
     - 6
     - routed. As top-1.3-sized, with the staging registers 20 ps ahead and balance rounds. 4,257 hold buffers
     - -
     - -
     - -
     - -
     - -
     - -
     - spare_cells.rst
   * - top-eco-1.4-hclk
     - beaulor_mxe
     - 6
     - metal-only change of release 1.4 on the rebuilt 1.3 top, stall_top_q on an hclk spare flop moved to clk. The project's timing of the new paths found a clk flop on the hclk scan chain (setup -244.1 ps on its hop into req_index[2]) and no crossing exception yet for the new held bit; sign-off equiv, frozen, structure and crossings passed, slack was stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - eco_1_4.rst
   * - top-eco-1.4-nohold
     - beaulor_mxe
     - 6
     - as top-eco-1.4-hclk, with every new register on a spare flop of its own clock and the crossing exception; sign-off slack and electrical: hold -4.5 ps at FF on the scan hops into the two flops moved to the ungated leaf, 2 of 13,493 endpoints
     - -
     - -
     - -4.5
     - 0
     - -
     - -
     - eco_1_4.rst
   * - top-eco-1.4-buffer
     - beaulor_mxe
     - 6
     - as top-eco-1.4-nohold, with a spare buffer on the scan input of each moved flop; whole sign-off, development build, every check passed but levels (the tile's run predated the RTL change). The reset was read at its register's output
     - +14.7
     - 0
     - +8.1
     - 0
     - 0
     - 6,151
     - eco_1_4.rst
   * - top-eco-1.4
     - beaulor_mxe
     - 6
     - taps at the candidate with the most setup slack, a buffer and an inverter pair on each moved flop's scan input; whole sign-off in make signoff
     - +19.0
     - 0
     - +9.8
     - 0
     - 0
     - 6,151
     - eco_1_4.rst
   * - top-1.5-a
     - beaulor_mxe
     - 6
     - clock trim before the hold repair after global route, hold repaired only there with a 15 ps margin; final
     - -
     - -
     - -
     - -
     - -
     - -
     - recovery_1_5.rst (4,337 hold buffers; the trim found every group early on global routes and made no step)
   * - top-1.5-b
     - beaulor_mxe
     - 6
     - hold repaired on the routed, extracted layout after the trim (margin 5 ps), setup-only repairs before routing; sign-off slack
     - +16.7
     - 0
     - -2.4
     - -
     - -
     - -
     - recovery_1_5.rst (2,471 hold buffers; sign-off hold failed on queue port paths)
   * - top-1.5-c
     - beaulor_mxe
     - 6
     - no hold buffers before routing, delay cells allowed, margin 10 ps; sign-off slack
     - +22.3
     - 0
     - +2.5
     - -
     - -
     - -
     - recovery_1_5.rst (1,181 hold buffers)
   * - top-1.5-d
     - beaulor_mxe
     - 6
     - margin 11 ps, constraints read again after the final trim, port paths in Vt recovery; sign-off slack
     - +21.2
     - 0
     - +2.5
     - -
     - -
     - -
     - recovery_1_5.rst (1,354 hold buffers, leakage 9.80 uW at TT)
   * - top-1.5-e
     - beaulor_mxe
     - 6
     - no SLVT in the repairs before routing or in the trim; sign-off slack
     - +6.9
     - 0
     - +4.7
     - -
     - -
     - -
     - recovery_1_5.rst (1,085 hold buffers, leakage 7.09 uW; setup lost on the queue's clock-gate enables)
   * - top-1.5-f
     - beaulor_mxe
     - 6
     - routed repair to a 20 ps setup margin, SLVT allowed there alone; sign-off slack, size, power
     - +17.0
     - 0
     - +4.7
     - -
     - -
     - -
     - recovery_1_5.rst (1,084 hold buffers, leakage 7.28 uW)
   * - top-1.5-release
     - beaulor_mxe
     - 6
     - make signoff from a fresh clone at 4d3e92d, whole sign-off (a first run at 0c5d914 stopped at check-abstract)
     - +17.2
     - 0
     - +4.1
     - 0
     - 0
     - 5,793
     - recovery_1_5.rst (955 hold buffers, leakage 6.53 uW spares apart)
   * - top-1.6-a
     - beaulor_mxe
     - 6
     - make signoff at 7ad6f2d, the flow's extraction as sign-off's; whole sign-off, own checks up to the spare-cell check
     - +21.6
     - 0
     - +1.3
     - 0
     - 0
     - 5,832
     - correlation_1_6.rst (no hclk spare flop, the 1.4 patch does not fit)
   * - top-1.6-b
     - beaulor_mxe
     - 6
     - final stage with ``CORNERS = fast slow``, sign-off ``slack``
     - +27.6
     - 0
     - -1.5
     - -
     - -
     - -
     - correlation_1_6.rst (dropped)
   * - top-1.6-c
     - beaulor_mxe
     - 6
     - final stage, control spare groups on their block's clock, sign-off ``slack``
     - -27.0
     - -
     - +5.6
     - -
     - -
     - -
     - correlation_1_6.rst (queue gate enable misses setup)
   * - top-1.6-d
     - beaulor_mxe
     - 6
     - final stage, that rule only where the clock differs (flow's reading)
     - -11.7
     - -
     - +5.1
     - -
     - -
     - -
     - correlation_1_6.rst (queue gate enable misses setup)
   * - top-1.6-e
     - beaulor_mxe
     - 6
     - final stage, as top-1.6-d with SLVT gates for the queue's port groups, sign-off ``slack``
     - +26.7
     - 0
     - +6.0
     - -
     - -
     - -
     - correlation_1_6.rst (released)
   * - tile-1.6-release
     - mxe_tile
     - 6
     - make signoff from a fresh clone at 3b6c8a6, whole sign-off (a first run at f731e39 gave the same figures; its flat check then read the constraints before the parasitics)
     - +10.1
     - 0
     - +11.8
     - 0
     - 0
     - 2,968
     - correlation_1_6.rst (leakage 8.57 uW a tile)
   * - top-1.6-release
     - beaulor_mxe
     - 6
     - make signoff from a fresh clone at 3b6c8a6, whole sign-off (a first run at f731e39 gave the same figures)
     - +26.7
     - 0
     - +6.0
     - 0
     - 0
     - 5,841
     - correlation_1_6.rst (835 hold buffers, leakage 6.75 uW spares apart)
   * - top-1.7-a
     - beaulor_mxe
     - 6
     - make signoff from a fresh clone at b51e481, whole sign-off; hold failed at FF (five input paths and a tile's scan input)
     - +13.4
     - 0
     - -1.9
     - 0
     - 0
     - 5,886
     - release_1_7.rst (the first layout of the 1.7 RTL)
   * - top-1.7-b
     - beaulor_mxe
     - 6
     - the flow's 10 ps input hold margin, top rebuilt from synthesis in the first run's build; sign-off slack check alone
     - +25.7
     - 0
     - +6.4
     - -
     - -
     - -
     - release_1_7.rst (985 buffers in the routed repair)
   * - tile-1.7-release
     - mxe_tile
     - 6
     - make signoff from a fresh clone at 04e7a1f, whole sign-off (a first run at 173729a gave the same figures and failed three own checks, mended since)
     - +10.1
     - 0
     - +11.8
     - 0
     - 0
     - 2,968
     - release_1_7.rst (leakage 8.57 uW a tile)
   * - top-1.7-release
     - beaulor_mxe
     - 6
     - make signoff from a fresh clone at 04e7a1f, whole sign-off (a first run at 173729a gave the same figures)
     - +25.7
     - 0
     - +6.4
     - 0
     - 0
     - 5,950
     - release_1_7.rst (1,177 hold buffers, leakage 6.84 uW spares apart)
   * - tile-1.8-release
     - mxe_tile
     - 6
     - make signoff from a fresh clone at 940184a, whole sign-off, layout equal to tile-1.7-release
     - +10.1
     - 0
     - +11.8
     - 0
     - 0
     - 2,968
     - release_1_8.rst
   * - top-1.8-release
     - beaulor_mxe
     - 6
     - make signoff from a fresh clone at 940184a, whole sign-off, layout equal to top-1.7-release
     - +25.7
     - 0
     - +6.4
     - 0
     - 0
     - 5,950
     - release_1_8.rst
