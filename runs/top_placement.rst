Top, placement with 16 tile abstracts
=====================================

The top was synthesized with the tiles as black boxes (15,814 cells, 4,933 registers, 2,356 um2) and placed with 16 abstracts of the placed tile. Timing is at SS with 5% derates and 30 ps uncertainty, with ideal clocks and placement-stage tile views, so every figure here is an estimate.

.. list-table:: Runs that decided the placement
   :header-rows: 1

   * - Run
     - Change
     - Worst setup slack
   * - 1
     - No placement constraint on the top's logic
     - -688 ps
   * - 2
     - Registers held in the strip, gates left free
     - -4.1 ns, gates drifted across the die
   * - 3
     - All top cells held in the strip
     - -1.57 ns
   * - 4
     - Repair buffers joined to the strip's group before legalization
     - -7.4 ps
   * - 5
     - Netlist synthesized again after an SDC fix
     - -50.9 ps after legalization
   * - 6
     - Repair after legalization
     - +95.6 ps
   * - 7
     - North row moved one channel from the west edge
     - +75.3 ps, first global route overflowed by 142,067
   * - 8
     - Shared payload register and chained store return in the RTL, M5 to M8 via stacks of three rows of cuts
     - +91.4 ps, routable

In run 3 the repair gave each new buffer the placement group of the cell that it split, and the legalizer then pulled buffers up to 308 um back into the strip. Buffers that lie inside the strip are now added to its group and members outside it released before each legalization. In run 7 the M6 use over tile 0 of a row reached 975 of 1,012 tracks, because every tile had its own 192-bit payload register and its own 192-bit return to the strip. The RTL now shares the row's common payload words and merges the return along the row, and the M5 to M8 via stacks take less of M6. Runs 7 and 8 do not separate the two changes.

.. list-table:: M6 tracks used at the middle of each tile in run 8, of 1,012
   :header-rows: 1

   * - Die row
     - Tile 0
     - Tile 1
     - Tile 2
     - Tile 3
   * - 0
     - 649
     - 474
     - 333
     - 0
   * - 1
     - 667
     - 472
     - 340
     - 0
   * - 2
     - 552
     - 396
     - 278
     - 0
   * - 3
     - 408
     - 413
     - 230
     - 1

The worst path in run 8 runs from a shared payload register of die row 2 over about 330 um and 15 buffers to tile 3's ``in_data`` (+91.4 ps). The placement has 41,452 cells of the top (15,342 from the netlist and 26,110 repair buffers) and 10,572 taps and end caps, at 25.3% utilization of the strip. Hold, the clock tree and detailed routing were not judged in this run.
