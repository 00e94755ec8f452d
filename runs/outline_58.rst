Closure at the 58% outline
==========================

The tile was first sized as the widest that kept the die near 4:3, which left it at 55.9% start utilization and the die at 413.86 x 304.56 um (126,044 um2). The tile is now sized from the utilization and the die from the tile (doc/plan.rst, Floorplan): a tile of 77.112 x 64.8 um at 57.995% and a die of 406.08 x 304.56 um (123,677 um2, 4:3). Both levels were rebuilt from synthesis to GDS with the Vt recovery stage and signed off again.

What the new outline changed
----------------------------

.. list-table:: Tile, old outline against new, same RTL and settings
   :header-rows: 1

   * - Figure
     - 79.92 um tile
     - 77.112 um tile
   * - Start utilization (own floorplan check)
     - 55.9%
     - 57.995%
   * - Placed utilization after repair
     - 61.0%
     - 63.4%
   * - Hold buffers, after the tree and after global route
     - 532 and 239
     - 823 and 245
   * - Router violations after the last pass
     - 0
     - 0
   * - Setup WNS at SS in the flow, before Vt recovery
     - +22.9 ps (sign-off)
     - +30.6 ps
   * - Setup and hold WNS at sign-off, after Vt recovery
     - no recovery run
     - +15.5 ps and +9.8 ps

The narrower tile placed 2.4 points denser and routed without a violation. No class of violation appeared in the tile: setup, hold, slew, capacitance, DRC and IR all passed in the first whole run at the new outline. Its setup slack at SS fell from +30.6 to +15.5 ps through Vt recovery, which runs to a 10 ps floor (runs/vt_recovery.rst), not through the outline.

At the top, the die lost 7.8 um of width, and the strip gained 2.6 um because the tiles are narrower. The classes that moved are recorded where their causes were found:

.. list-table:: Classes at the top
   :header-rows: 1

   * - Class
     - Seen
     - Cause and fix
   * - Hold buffers
     - 16,135 on the old outline
     - Shift hops across gated branches and repair padding endpoints that met the margin. Chains stitched gate by gate, repair of missed endpoints only, 4,414 left (runs/top_hold_buffers.rst)
   * - Hold slack at FF
     - +9.8 ps to +6.3 ps
     - The repair no longer keeps slack beyond the 10 ps margin, and detailed routing took about 4 ps of it back. It stays met at every corner
   * - Setup slack at SS
     - +21.6 ps to +14.0 ps
     - Vt recovery at the top runs to a 30 ps floor in the flow's own timing, which reads the strip-to-tile wires up to 26 ps better than sign-off
   * - Router violations, DRC, LVS
     - 0 on both outlines
     - none
   * - Flat timing between registers at FF
     - not judged with propagated clocks before (the earlier check ran with ideal clocks)
     - +9.4 ps in the functional mode, +13.4 ps in shift (scripts/flat_timing.tcl)

The sign-off figures of both levels at the new outline stand in runs/signoff.csv and in the README, from the whole runs of make signoff named there.
