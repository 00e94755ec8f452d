Top, first pass to GDS and sign-off
===================================

The top was taken from placement through scan, the clock tree, routing and GDS with the routed tile's views (SS insertion delay 264 ps mean, TT 185 ps, FF 139 ps), and through one whole sign-off run (47 minutes on 6 threads). The layout flow from the floorplan to GDS takes about 2 minutes.

.. list-table:: Stages of the rebuilt layout
   :header-rows: 1

   * - Stage
     - Cells (no taps or fill)
     - Setup WNS at SS
     - Hold WNS
     - Notes
   * - Synthesis
     - 15,793
     -
     -
     - 4,933 registers, 29 clock gates
   * - Placement
     - 42,162
     - +49.7 ps (ideal clocks)
     - +16.2 ps
     - 71% utilization with the tiles, 37% in the strip
   * - Clock tree
     - 48,618
     - +32.0 ps
     - +10.0 ps
     - 415 clk and 6 hclk buffers, 6,196 hold buffers
   * - Global route
     -
     - +28.0 ps
     - +10.7 ps
     - 4,334 more hold buffers
   * - Detailed route and final
     - 52,954
     -
     -
     - 0 violations

.. list-table:: Runs that decided something
   :header-rows: 1

   * - Run
     - Seen
     - Cause
     - Fix
   * - First clock tree
     - -491.7 ps on scan_out
     - The scan_out bound counted clock latency
     - A bound of one period from the register's clock pin
   * - First clock tree
     - cmd_ready -434 ps
     - rst_n reached cmd_ready through the reset bypass in scan mode
     - scan_mode held low in the flow's SDC, later the bypass removed
   * - First clock tree
     - -462 ps at the hclk registers' scan enables
     - scan_en timed from clk into hclk registers in the flow
     - A false path from scan_en to hclk in the flow's SDC only, since shift mode times it at 10 ns
   * - First global route
     - 25,127 buffers added, overflow from 1,901 to 19,864, route failed
     - The router's crosstalk cures on the nets over the tiles
     - Cures turned off at the repair after global route
   * - Global route
     - rst_n paths -92 ps
     - rst_n's input delay at the mean clock arrival under a latency-free bound
     - A plain input delay on clk
   * - First sign-off timing run
     - -19.7 ps, shift output hold -380 ps
     - Chain 55 (hclk) timed against clk
     - scan_in[55] and scan_out[55] timed against hclk
   * - Whole sign-off run
     - IR 4.11% (VDD) and 3.74% (VSS) against 2.0%
     - Each tile drew its current along 0.12 um M5 straps to M8 crossings 10.8 um apart, and 1.6 um M9 straps carried each bump's current away
     - M8 straps 1.7 um wide on a 5.4 um pitch, M9 straps 4 um wide, four rows of cuts in each M5 to M8 stack: 1.64% and 1.73%
   * - Whole sign-off run
     - 442 crossings without an entry
     - The configuration listed none
     - Entries for the synchronizers, the qualified handshake data, the scan inputs and the reset
   * - Crossings with the entries
     - rst_n reached the 16 tiles' resets and 228 core registers with scan_mode held low
     - Synthesis built the scan-mode reset bypass with a redundant term
     - The bypass was removed from the RTL, since the synchronizer's registers lie on a scan chain

The whole run on the first routed layout passed slack (setup +37.5 ps, hold +7.8 ps), clocks (skew 22.9 ps, port skew 12.9 ps), electrical, placement, routing (0 violations), DRC (0), LVS, power (213.8 mW at TT, 180.9 mW of it in the tiles), the bench and the goals, and failed ir, crossings and levels (the tile's first run had failed), with record in error for want of a row. The second whole run, on the layout rebuilt with the new grid, the crossing entries and the RTL without the reset bypass, ends in SIGNOFF PASS: setup +21.6 ps at SS, hold +9.8 ps, static drop 1.74% (VSS), clock skew 38.7 ps and latency 741 ps at the top's own registers, port skew 15.7 ps, power 214.2 mW at TT on the workload (180.9 mW in the tiles), 0 router and 0 DRC violations on the 261 windows that the deck drew, LVS clean, mutants 100% of all and 95% of control mutants, coverage 99.8% of lines and 99.3% of branches, and the level check satisfied by the tile's passing run.
