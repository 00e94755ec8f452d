Beaulor-MXE integration notes
=============================

Beaulor-MXE is delivered as one hard macro, ``beaulor_mxe``, which the SoC places once in each DSP core, next to the core's tile register file. These notes give what you need to place, connect, time and test it. The behaviour at the ports is specified in the interface document.

Views
-----

``make handoff`` builds every view from a clean checkout into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``beaulor_mxe.gds``, with the 16 tiles' layout merged in
   * - Abstract
     - ``beaulor_mxe.lef``
   * - Netlist
     - ``beaulor_mxe.v`` (top level) and ``mxe_tile.v`` (one tile)
   * - Parasitics
     - ``beaulor_mxe.spef`` and ``mxe_tile.spef``
   * - Timing
     - ``beaulor_mxe_SS.lib``, ``beaulor_mxe_TT.lib``, ``beaulor_mxe_FF.lib``, each written in a session of its own
   * - Constraints
     - ``beaulor_mxe_func.sdc``, ``beaulor_mxe_shift.sdc``

The corners are the ASAP7 SS, TT and FF libraries. Timing at SS includes 5% on-chip variation, hold is also met at FF.

Placement
---------

The macro is 413.86 x 304.56 um and must be placed in R0 or with a mirror that keeps its west edge toward the register file. It uses M1 to M7 for signals and M8 and M9 for power. The 40 x 40 um area at its northeast corner holds no cells and no signal or clock wire on any layer, and is kept for the core's process and voltage monitor. Your M8 and M9 supply straps may cross it. Do not route signals over the macro on M1 to M7.

Ports face the register file on the west edge (command, operand, load and store ports, ``clk`` and ``rst_n``) and the fabric on the south edge (AHB-Lite, ``hclk``, ``hresetn`` and scan). The pin order on each edge follows the die rows, so a group of operand pins lies at the height of the tile row that uses it.

Power
-----

The macro's supply pins are its M9 straps, ``VDD`` and ``VSS``, on a 10 um pitch. Connect them to the flip-chip bumps of each rail on a 50 um grid, as the sign-off analysis assumes. The static IR drop budget of 3% per rail is shared as 2.0% for the top level and 1.0% inside each tile.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Uncertainty (setup, hold)
     - Notes
   * - ``clk``
     - 1.0 GHz
     - 30 ps, 8 ps
     - Core clock, enters at mid-height of the west edge
   * - ``hclk``
     - 400 MHz
     - 75 ps, 8 ps
     - Fabric clock, asynchronous to ``clk``

Both clocks run at 100 MHz in scan shift. ``rst_n`` may be asserted and released at any time and must stay low for at least 4 cycles of ``clk`` and 4 of ``hclk``. ``hresetn`` is released on a rising edge of ``hclk``, as AHB-Lite requires, and must stay low for at least 2 cycles of ``hclk``.

Port timing
-----------

Every port is registered inside the macro. The budgets below are the delay outside the macro, measured from the mean clock arrival at the macro's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``op_row``, ``op_col``, ``ld_data``
     - ``clk``
     - 380 ps
     -
   * - ``st_valid``, ``st_addr``, ``st_data``
     - ``clk``
     -
     - 380 ps
   * - AHB-Lite
     - ``hclk``
     - 1,100 ps
     - 1,100 ps
   * - Every port in scan shift
     - both
     - 2,000 ps
     - 2,000 ps

Each port is timed against a BUFx4 driver and a 5 fF load.

Scan
----

The macro has 56 scan chains from ``scan_in[55:0]`` to ``scan_out[55:0]``: three through each tile (chains 3t to 3t+2 for tile t = 4m + k), seven through the top's ``clk`` registers (48 to 54) and one through its ``hclk`` registers (55). No chain holds more than 1,000 registers. Set ``scan_en`` to 1 to shift and hold it at 0 in functional mode. ``scan_mode`` is not used inside the macro. The core reset synchronizer's registers lie on a scan chain, so the core reset is set by shifting. Every clock gate opens while ``scan_en`` is 1.
