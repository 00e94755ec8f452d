Spare cells
===========

Release 1.3 is a new layout of both levels from the 1.2 RTL, with spare cells placed in the tile and in the top, so that the next change can be made in the metal layers alone. The RTL, the testbench, the floorplan, the pins, the budgets and the limits are those of 1.2. The design plan gives the mix, the placement rules and how a metal-only change uses the spares (Spare cells, Functional ECO).

Before is the 1.2 release run (``make signoff`` at 6470f8a). After is the 1.3 release run (``make signoff`` from a fresh clone with an empty build folder at 471e379), unless a row names another run. The development runs named below were made in a working build with the same settings.

The mix and the count
---------------------

Each group holds a scan flop (SDFHx1), a buffer (BUFx2), four inverters (INVx1), AND3x1, OR3x1, AO22x1, OA22x2, NAND2x1, NOR2x1, a TIELOx1 and a TIEHIx1, all RVT. The top's channel groups have no flop. The counts are read from the final layouts by ``scripts/spare_cells.py``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Tile
     - Top
   * - Groups (complete, with a flop)
     - 20 (20)
     - 54 (42)
   * - Scan flops
     - 20, on ``clk`` leaves
     - 42, 37 on ``clk`` leaves and 5 on ``hclk``
   * - Buffers
     - 20
     - 54
   * - Inverters
     - 80
     - 216
   * - AND, OR, AO, OA, NAND, NOR
     - 20 each
     - 54 each
   * - Ties (low and high)
     - 40
     - 108
   * - All spare cells
     - 280
     - 744
   * - Share of the level's placed function cells
     - 1.42% (19,747 function cells)
     - 1.64% (45,412 function cells)

The macro holds 16 x 280 + 744 = 5,224 spare cells. None of them counts toward the estimate of 430,000 placed cells (``check-cell-total`` reports them apart).

.. image:: ../doc/images/mxe_tile_spares.png
   :alt: The tile with its 20 spare groups highlighted, flops in a colour of their own

.. image:: ../doc/images/beaulor_mxe_spares.png
   :alt: The top with its 54 spare groups highlighted in the strip and the channels

The pictures (``make spare-images``) show the wires hidden and the spares highlighted. In the tile the 20 groups stand on a 5 by 4 lattice over the core. At the top the 30 lattice groups cover the strip, 4 control groups sit among the issue stage's registers near the middle of the strip and 8 among the core and AHB register blocks at its south end, and the 12 channel groups lie in the channels north of the lower three tile rows. The keep-out in the north-east corner holds none.

Reach and fit
-------------

Reach is the Manhattan distance from a register of the level's own logic to the farthest cell of the nearest complete group. Fit maps the 1.2 patch (``eco/patch_1_2.tcl``, 66 gates and 11 registers) onto the top's spares: each patch cell takes a distinct spare of its family within 30 um of the mean of its fan-in in the layout, and each new register a spare flop on its own clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Target
   * - Worst reach
     - 16.4 um (``out_data[8]``)
     - 22.2 um (``u_collect.st_data[168]``)
     - 20 um tile, 30 um top: met
   * - Mean reach
     - 9.3 um
     - 11.3 um
     -
   * - Patch cells fitted
     -
     - 77 of 77 (inverters 34, AND 9, OR 7, OA 7, AO 5, NAND 2, NOR 2, flops 9 on ``clk`` and 2 on ``hclk``)
     - every cell: met
   * - Spares in the keep-out or a tile's halo
     -
     - 0
     - 0: met

``scripts/spare_cells.py`` also fails on a spare input that is on no net, a spare cell of another kind than its name gives, and a spare count other than the flow's (280 and 744). It was seen to fail on each of its bad inputs (``make check-spare-cells-bad-inputs``, in CI). A wider gate of the patch (AND4, OA332 and the like) counts as one spare of its family. Built from the mix's own cells, the 77 cells would take 103 spares, and that decomposition was not fitted.

The first tile layout had the lattice's rows shifted by half a column, and its worst reach was 19.3 um at a corner of the core. The rows are aligned in the released layout, which gives 16.4 um.

Cost
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Spare cell area
     - 26.5 um2
     - 67.3 um2
   * - Utilization after placement, with and without spares
     - 61.4% and 60.9% after placement, 63.7% and 63.1% on the final layout
     - 18.1% and 17.9% of the top's rows on the final layout
   * - Leakage at TT after Vt recovery, and the spares' share
     - 8.86 uW, spares 0.026 uW (0.30%)
     - 12.82 uW own cells, spares 0.068 uW (0.53%)
   * - Power estimate at TT by the timer, and the spares' share (``check-spare-power``)
     - 0.0104 mW of 28.1 mW (0.037%)
     - 0.0190 mW of 18.4 mW (0.10%)
   * - Power at TT, bench workload (sign-off ``power``)
     - 11.16 mW (1.2: 11.12 mW)
     - 209.3 mW with 16 tiles, the top's own cells 30.9 mW (1.2: 207.1 and 29.2 mW)

The spares draw power through their flops' clock pins alone. Their inputs are held low and their outputs drive nothing. The timer's estimate gives each clock its full rate and each gate's enable its default activity, so it is an upper bound for the spare flops behind clock gates.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Tile setup / hold WNS, every corner and mode (sign-off ``slack``)
     - +15.5 / +9.8 ps
     - +14.3 / +11.8 ps
   * - Top setup / hold WNS, every corner and mode (sign-off ``slack``)
     - +16.0 / +7.7 ps
     - +19.0 / +9.8 ps
   * - Flat setup at SS between registers, flat hold at FF (own check)
     - +10.1 / +10.0 ps
     - +10.1 / +11.9 ps
   * - Tile clock insertion at SS (own clock-tree check)
     - 281.4 to 337.2 ps
     - 268.2 to 319.0 ps
   * - Top ``clk`` latency at SS (own clock-tree check)
     - 496.1 to 637.7 ps
     - 491.1 to 629.6 ps
   * - Top clock skew and mean arrival at SS (sign-off ``clocks``)
     - 63.7 ps, 575 ps
     - 62.3 ps, 569 ps

The top's worst setup path runs from a tile's store output to the collection register, and its worst hold path from a row operand input into the queue's skid register::

    Startpoint: g_row[1].g_tile[3].u_tile
    Endpoint: u_collect.row_word[373]$_DFF_P_
                                           1.4940   data required time
                                          -1.4750   data arrival time
                                           0.0190   slack (MET)

    Startpoint: op_row[66] (input port clocked by clk)
    Endpoint: u_queue.skid_row[66]$_DFF_P_

The tile's worst setup path runs from a multiplier's carry-save register to an addend register (``partial_carry[132]`` to ``addend_value[1][149]``). runs/timing_paths.rst gives the paths of every level and mode.

Top hold buffers
----------------

The top needs 3,085 hold buffers against 2,742 in 1.2 and the target of no more than 2,746. Three changes were tried, each on a cause read from the reports. The counts are from ``scripts/hold_buffers.py`` on the routed netlist of each development run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Where most of the increase sits
   * - top-1.3-root
     - First layout. Spare flops on the clock port's net, spare lattice rows shifted
     - 3,177
     - 740 before the tiles' ``in_data`` pins (1.2: 115)
   * - top-1.3-leaf
     - Spare flops on the clock leaf of their nearest register, lattice rows aligned, in both levels
     - 3,826
     - 706 before the staging registers (1.2: 140)
   * - top-1.3-sized
     - Balance chains filled until each group is late, then sized up towards its target
     - 3,085
     - 622 before the staging registers, 292 before ``in_data``
   * - top-1.3-stage20
     - As top-1.3-sized, with the staging registers balanced 20 ps ahead and three balance rounds
     - 4,257
     - 788 before ``in_data``

On the first layout the spare flops on the tile's root net shortened the tile's insertion delay from 286.2 to 235.2 ps at SS, and the hold buffers before the tiles' ``in_data`` pins rose from 115 to 740. With the spare flops on leaves the tile's insertion is 258.2 ps. The count then rose, because the balance stops within half a delay cell, 20 to 50 ps at SS, of each group's target, so the queue's groups and the staging registers at the tree stage were up to 25 ps further apart than their 50 ps plan. Hold repair after the tree and after global route pays for that distance in buffers, and the final trim then brings the groups back to within 5 ps on the extracted layout. Filling each chain until its group is late and sizing it up brought the count to 3,085, and this is the released layout. In 1.2 the same balance had left the queue's operand groups about 12 ps late and the staging registers 4 to 18 ps early, so the queue led them by 20 to 34 ps, not 50, and the staging registers needed 140 buffers. Setting the staging registers 20 ps ahead moved the buffers from their inputs to the tiles' inputs, and the balance rounds did not settle, because every cell added on the strip's root net moves the groups already balanced.

The row stays in ``signoff/pending`` with the best figure, 3,085. What limits it is that hold repair runs on the tree stage's estimate of the clock, before the final trim balances the groups on the extracted layout. A trim after global route and before its hold repair is the next step, and it was not tried.

What was not checked
--------------------

- The fit is an analysis of the 1.2 patch on this layout. No metal-only change was made, routed or signed off on the spares.
- The spare flops capture 0 in functional mode. They shift in every scan test, and the own scan shift simulation passes through them, but their D input is not tested until a change connects it.
- The spare flops behind clock gates clock only when their gate's enable is set. A change that needs an ungated register must move the spare's clock to another leaf, in metal.
