Trial synthesis and the array size
==================================

The tile was synthesized at the slow corner with RVT, LVT and SLVT cells and a 1.0 ns clock (30 ps setup uncertainty, 300 ps port delays), once for each accepted value of ``COLS_PER_TILE``, from scratch copies of the package. The synthesis estimate of the layout met the clock in every case.

.. list-table::
   :header-rows: 1

   * - C
     - Tile cells
     - Registers
     - Cell area (um2)
     - 16 tiles
     - Peak rate (MACs per cycle)
   * - 2
     - 6,196
     - 820
     - 754
     - 99,136
     - 64
   * - 4
     - 12,358
     - 1,606
     - 1,499
     - 197,728
     - 128
   * - 6
     - 18,535
     - 2,392
     - 2,261
     - 296,560
     - 192

The tile came out at less than half the 26,000 cells that the plan estimated at C = 4, because the Booth encoders are shared by the columns of a tile row and the accumulator loop needs no hold multiplexer. With the top's own logic (about 14,000 cells) and the growth from scan, the clock tree and timing repair, C = 4 would place about 230,000 cells and C = 6 about 350,000 to 400,000. C = 6 comes nearest the 430,000 placed cells of the requirements, so ``COLS_PER_TILE`` is 6. The rate becomes 192 MACs per cycle, the column vector 24 operands and the accumulator tiles 8 x 24 elements. A tile now has about 2,400 registers, so it gets three scan chains of about 800 registers instead of two.

The placed cell total is measured again at each layout and recorded in the table of runs.
