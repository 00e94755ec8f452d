Tile, first pass to GDS and sign-off
====================================

The tile at ``COLS_PER_TILE`` = 6 was taken from synthesis to a routed GDS and through a whole sign-off run (``signoff run signoff/mxe_tile.toml``, about 10 minutes on 6 threads). The layout flow itself takes about a minute.

.. list-table:: Timing by stage (WNS in ps, TNS 0 unless given)
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Placed, ideal clock
     - +24.7
     - +2.0
     - +193.4
     - -5.4 (TNS -6.9)
   * - After the tree and repair
     - +23.8
     - +17.0
     - +180.7
     - +10.1
   * - Global route
     - +18.2
     - +18.0
     - +183.8
     - +10.5
   * - Sign-off, extracted
     - +22.9
     - +38.1
     - +217.0
     - +10.6

The first whole run failed five checks. Three were mended in the flow:

* ``structure`` and ``equiv``: after stitching, a tie net still carried the name ``scan_out[0]`` and fed a register's D pin. The stitch script now renames such a net.
* ``rtl``: 805 of 2,452 registers did not match. Sign-off's RTL reader numbers the bits of one-bit two-dimensional arrays (``select_first[row][column]``) from the other end than synthesis did. Synthesis now reads arrays bit by bit (``-arrays bits``), which names them alike. A ``[[retimed]]`` entry was tried first and removed, because its random runs differed on ``out_saturated``.
* ``electrical``: a ``scan_out`` port met logic without a buffer. Every ``scan_out`` now gets its own buffer.

The second whole run passed bench, coverage (96.7% of lines, 90.9% of branches), gatesim, equiv, rtl, structure, crossings, slack, clocks, electrical, placement, routing, grid, power, IR, DRC and LVS. Two checks failed:

* ``mutants``: 80% of all mutants and 55% of control mutants caught, against 85% and 70%. The survivors sat in the LOAD write mask, the saturation flag and the reset of in-flight updates. The tile's bench configuration ran only the workload run. It now runs all twelve runs of the testbench, and the mutants are run again.
* ``record``: ``runs/signoff.csv`` had no row for the tile yet.

.. list-table:: Sign-off figures of the second run
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 79.92 x 64.80 um, utilization 61.0%
   * - Placed cells
     - 19,912 (17,606 synthesized, 2,452 registers)
   * - Clock latency, skew, slew at registers
     - 287 ps (SS), 11.2 ps, 36.9 ps (TT)
   * - Port register skew
     - 4.5 ps
   * - Power at TT on the workload
     - 11.3 mW, of which leakage 0.019 mW
   * - Static IR drop
     - 0.54% (VSS), 0.50% (VDD), fed at 84 M5 points for each rail
   * - DRC, router violations
     - 0, 0 (10,790 markers of rules that stock blocks also break)

The third whole run, with all twelve testbench runs in the tile's configuration and the tile's IR analysis fed at the 168 crossings of the top's final M8 grid for each rail, ends in SIGNOFF PASS: mutants 93% of all and 90% of control mutants caught, coverage 100% of the tile's lines and branches, static drop 0.34% (2.4 mV), every other figure as above.

The tile's Vt mix on its final netlist is 7.7% SLVT, 19.9% LVT and 72.4% RVT, so both Vt limits hold before any recovery.
