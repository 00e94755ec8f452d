Beaulor-MXE design plan
=======================

Beaulor-MXE is the outer-product engine of the matrix coprocessor in each DSP core. Every cycle of its 1.0 GHz core clock it multiplies a row vector of eight and a column vector of 24 signed 16-bit operands, 192 products, and adds the shifted, rounded products into one of two accumulator tiles of 8 x 24 elements of 32 bits, with saturation. While one accumulator tile accumulates, the other is drained to the tile register file over a 256-bit store port. It is hardened as an ASAP7 macro and placed eight times in the SoC. The behaviour at the ports and registers is specified in the interface document (doc/interface.rst). This plan gives the structure behind it, the floorplan and clocking, and the budgets from which the constraints are written.

Array
-----

The array is 16 copies of one hardened tile, ``mxe_tile``, in four rows of four, under a top level, ``beaulor_mxe``. The sizing parameter ``COLS_PER_TILE`` (C) is set once in ``mxe_pkg`` and read by both levels, so the tile is instantiated with no parameter override. Tile (k, m) holds accumulator rows 2k and 2k+1 and columns Cm to Cm+C-1 of both accumulator tiles. Die row m holds the tiles of column group m, and tile (k, m) is the k-th tile from the west in that row.

.. list-table::
   :header-rows: 1

   * - Item
     - C = 6 (built)
     - General
   * - Tile
     - 2 rows x 6 columns, 12 multipliers
     - 2 x C
   * - Accumulator registers in a tile
     - 2 x 12 x 32 = 768 bits
     - 2 x 2C x 32
   * - Accumulator tile
     - 8 x 24 elements
     - 8 x 4C
   * - Row and column vector
     - 8 and 24 operands
     - 8 and 4C
   * - Peak rate
     - 192 MACs per cycle
     - 32C
   * - Operand bus at the ports
     - 512 bits
     - 128 + 64C
   * - Slices in each direction
     - 24
     - 4C
   * - Scan chains in a tile
     - 3
     -

C was chosen from the trial synthesis (runs folder, trial synthesis). At C = 4 the tile synthesized to about 12,400 cells, half the first estimate, and 16 tiles would have placed about 230,000 cells. C = 6 comes nearest the planned 430,000. A row slice of 8 words then spans parts of two tiles, so the top aligns the slice's words to the tile's columns and marks the columns that it covers.

Pipeline
--------

Edges count rising edges of ``clk`` from the edge that accepts a command. Nothing after the issue stage stalls. The issue stage admits a command only when nothing downstream can conflict with it, the rule of "A New Method for Asynchronous Pipeline Control", sections 2 and 5, in which the back-propagating acknowledge is dropped and the pipeline is paced at its head.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Where
   * - 0
     - Port registers, two-entry issue queue for the command, operands and load data
     - Top, west strip
   * - 1
     - Issue: hold and drop rules, decode, staging registers that drive each die row
     - Top, west strip
   * - 2
     - Tile input register
     - Tile
   * - 3
     - Multiplier stage 1: radix-4 Booth partial products compressed to carry-save
     - Tile
   * - 4
     - Multiplier stage 2: complex combine, carry-propagate add, shift
     - Tile
   * - 5
     - Accumulator update with rounding and saturation, LOAD write, STORE capture into the tile's output register
     - Tile
   * - 6
     - Store collection register, one per die row
     - Top, west strip
   * - 7
     - Store port register
     - Top, west strip

A MAC that is not held reaches its accumulator 5 cycles after its operands are captured. The core's issue logic allows at most 8, so 3 cycles remain for one more broadcast or multiplier stage if the routed timing needs it. The edge constants stand in ``mxe_pkg``.

Tile
----

The tile registers every input at edge 2. Its payload port carries, for a MAC, the two row operands of its row pair and the C column operands of its group, and for a LOAD the words of the slice that fall in the tile, aligned so that payload word c goes to tile column c (row slice) or word r to tile row r (column slice). A LOAD uses the multiplier's pipeline registers, which it leaves idle, and enters the accumulator adder as an addend with the zero select and no shift, so it needs no registers of its own and can never saturate.

Each multiplier forms nine radix-4 Booth partial products and compresses them to a carry-save pair in stage 1. In stage 2 the pairs of a complex group are combined by 4:2 compression (real part P00 - P11, imaginary part P01 + P10), added to 33 bits and shifted. The shifted addend and its rounding bit, x[s-1], go to the accumulator stage, where the rounding bit is the carry-in of the 34-bit add. The add of the accumulator (or zero), the addend and the carry-in, the saturation to 32 bits and the write-back form a single-cycle loop, which is the tile's critical path by design.

The tile's store output register captures, at edge 5, the elements of the beat's slice that lie in the tile, and is zero in every other cycle, so the top combines the tiles of a die row by OR. The saturation flag counts only elements that an update writes.

Each accumulator tile's two rows have their own clock gate in every tile, enabled only when the row is written. The input and multiplier registers are gated by their valid bits.

Top
---

The issue queue holds two commands, so ``cmd_ready`` can come from a register and still take a command every cycle. The issue stage keeps the state of the most recently issued STORE (tile, direction, first slice, count and issue edge), which is all that the hold rules of the interface need, because STOREs are serialized. Decode writes one staging register for each die row, with the row's shared fields and the private fields of its four tiles, to limit the fanout of each register to one row of tiles. The STORE sequencer sends one beat's controls a cycle through the same staging registers, beside the MACs and LOADs that are issued meanwhile.

Only the two low payload words differ between the tiles of a die row (their row operands, or the two words of a column slice), so each die row has one shared payload register of 128 bits and a private register of 64 bits for each tile.

Each die row's store return is collected in a 256-bit register at edge 6. Word c of tile k goes to position 2k xor c of that register, so the two words of a column slice land at positions 2k and 2k+1, and the up to six words of a row slice, which come from one tile of the row, at distinct positions. The tiles of a row are merged by a chain of OR stages from the east tile to the west one, so each tile boundary carries one 256-bit return bus. A row slice, which comes from one tile in each of two die rows, is put in order at the store port register at edge 7.

The register block holds ``ID``, ``CTRL`` and ``STATUS`` on ``hclk``. ``FLAGS`` and the counters are held on ``clk`` and reached through one four-phase request and acknowledge handshake with the address and write data held in ``hclk`` registers and the read data held in a ``clk`` register. The core domain loads the read data once for each request, at the edge that raises the acknowledge. The acknowledge has no reset and follows the synchronized request, so a core reset cannot load the read data again while the ``hclk`` side may still be copying it, and the read data stays still until the request falls.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - Case analysis
   * - func
     - 1.0 ns, 30 ps setup and 8 ps hold uncertainty
     - 2.5 ns, 75 ps setup and 8 ps hold uncertainty
     - ``scan_en`` = 0
   * - shift
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1

``clk`` and ``hclk`` are asynchronous. The crossings are these.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``rst_n``
     - input
     - ``clk``
     - Two-register reset synchronizer, then one more register for the logic
   * - ``rst_n`` (``STATUS.CORE_RESET``)
     - input
     - ``hclk``
     - Two-register synchronizer
   * - ``CTRL.ENABLE``
     - ``hclk``
     - ``clk``
     - Two-register synchronizer, quasi-static
   * - Handshake request
     - ``hclk``
     - ``clk``
     - Two-register synchronizer
   * - Handshake acknowledge
     - ``clk``
     - ``hclk``
     - Two-register synchronizer
   * - Address, write data, read data
     - both
     - both
     - Held stable while the handshake is active, qualified by the synchronized request or acknowledge

Both edges of ``rst_n`` are synchronized to ``clk``, so ``cmd_ready`` and ``st_valid`` change only at ``clk`` edges and never in the setup window of the core's or the register file's registers. The synchronizer's second register clears ``cmd_ready`` and ``st_valid``, and a third register resets the rest of the core domain one edge later, so no command is taken while the logic behind the port is in reset. Every register of the core domain has a synchronous reset or none. The accumulators have none. The synchronizer's registers lie on a scan chain, so a tester sets the core reset by shifting and no bypass is needed. ``scan_mode`` is therefore not used inside the macro. A bypass multiplexer was tried first, and synthesis built it with a redundant term that kept ``rst_n`` connected to the core reset when ``scan_mode`` was held low, so the reset crossing could not be proved.

``rst_n`` must stay low for 4 cycles of ``clk``: 2 for the synchronizer, in the worst case 3 with a sampling edge lost to metastability, and 1 for the third register. It must also stay low for 4 cycles of ``hclk``, so that the ``hclk`` synchronizer of ``STATUS.CORE_RESET`` sees it in the worst case. At the nominal clocks this is 10 ns.

``hresetn`` is released on an ``hclk`` edge by AHB-Lite and is a timed synchronous reset of the ``hclk`` logic, with no synchronizer, so the first transfer after the release is taken. It must stay low for 2 cycles of ``hclk`` plus 4 cycles of ``clk``, with ``htrans`` IDLE. The first edge at which it is sampled low clears every ``hclk`` register and drops the handshake's request. A request that the reset cuts can still be served up to 2 ``clk`` edges after the fall of ``req`` reaches the core domain's synchronizer, because the synchronizer may have taken it at the edge before, and the acknowledge rises at the second edge. That acknowledge must reach the ``hclk`` synchronizer before the last edge at which ``hresetn`` is sampled low, so that the first transfer after the release waits for it to fall instead of taking it as its own answer. The 4 cycles of ``clk`` cover those 2 edges, the crossing of ``req``, bounded to 1 cycle of ``clk``, and 1 cycle of margin. The 2 cycles of ``hclk`` cover the cycle up to the edge that drops the request and the crossing of the acknowledge, bounded to 1 cycle of ``hclk``. At the nominal clocks this is 9 ns, or 4 cycles of ``hclk``.

``ENABLE`` resets to 1, so a reset of ``hresetn`` alone never stops or holds the command stream.

Scan and clock gating
---------------------

Scan is full scan on ASAP7 scan registers, inserted after synthesis: every register is swapped for its scan twin after the floorplan, and chains are stitched by placement after the first global placement. At the top, each chain takes the registers of one clock gate in a row, so that shift paths stay within one gated branch of the clock tree and need no hold buffers. Each tile's chains run between its own scan ports, so no chain crosses between a tile's clock tree and the top's. Each tile has three chains of about 820 registers. The top's ``clk`` registers form chains 48 to 54 and its ``hclk`` registers chain 55. No chain holds more than 1,000 registers. Every clock gate is an ASAP7 integrated clock gate cell behind the ``mxe_clock_gate`` wrapper, with its test enable on ``scan_en``.

Timing budgets
--------------

Every port is registered, so each budget splits a one-cycle path between the macro and its neighbour.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Inside the macro, at 1.0 ns less 30 ps uncertainty
   * - ``cmd_valid``, ``cmd_data`` to port register
     - 500 ps
     - 470 ps for the input buffer, wire and setup
   * - ``cmd_ready`` from its register
     - 500 ps
     - 470 ps for clock-to-output, wire and output buffer
   * - ``op_row``, ``op_col``, ``ld_data`` to port register
     - 380 ps
     - 590 ps
   * - Store port register to ``st_*``
     - 380 ps
     - 590 ps
   * - AHB-Lite inputs and outputs, ``hclk`` at 2.5 ns less 75 ps
     - 1,100 ps
     - 1,325 ps

Between the levels, the top's staging registers drive the tiles' input registers and the tiles' output registers drive the top's collection registers, each in one cycle. The farthest tile's pins lie about 350 um from the west strip. A repeated M6 or M7 wire of that length, with the staging register's clock-to-output and the fanout to four tiles, takes an estimated 350 ps at SS. The tile's constraints give the top 600 ps of each such path and keep 370 ps inside the tile, which only has to reach its first register or leave its last one.

Inside the tile, stage 1 is a Booth select and four levels of 3:2 compression, stage 2 a 4:2 compression, a 33-bit add and a four-level shifter, and the accumulate loop a 34-bit add with saturation and the write-back select. Each fits the 970 ps cycle at SS with room for placement, and the accumulate loop is the closest.

Floorplan
---------

The die is 406.08 x 304.56 um (123,677 um2, aspect 4:3) and is derived from the tile. Every figure below comes from ``flow/mxe_tile/plan.py`` and ``flow/beaulor_mxe/plan.py``, which write the generated plan files of both levels from the synthesized tile.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Tile core
     - 74.952 x 62.64 um
     - The 2,722.8 um2 of the scan netlist (the synthesized 2,544.1 um2 with each flop taken as its scan twin) at 58% start utilization, rounded to the nearest whole site (1,388 sites of 0.054 um), which gives 57.995%
   * - Tile outline
     - 77.112 x 64.80 um
     - Core plus a 1.08 um margin on each side. The height is the lowest multiple of 10.8 um (twice the M8 pitch) at which the north row, its channels and the keep-out still fit a 4:3 die
   * - Tile pitch
     - 88.128 x 75.60 um
     - Tile plus a channel of 11.016 um in a row, the next step of the 0.432 um grid above 10.8 um, and 10.8 um between rows, both under the 12 um limit
   * - Tile rows
     - y from 10.80 um
     - A 10.8 um south margin for the AHB-Lite and scan pins, rows at multiples of 10.8 um
   * - North row
     - x from 10.80 um
     - One channel from the west edge, which its tile 0 needs to reach its west pins
   * - Die height
     - 304.56 um
     - 10.80 + 3 x 75.60 + 64.80 + 2.16 um edge margin
   * - Die width
     - 406.08 um
     - 4:3 of the height, on the 0.432 um grid. The north row, a channel and the keep-out need 10.80 + 341.50 + 11.02 + 40 = 403.31 um of it
   * - Lower three rows
     - x from 62.21 um
     - Flush with the east edge less the 2.16 um margin, on the 0.432 um grid
   * - West strip
     - 55.73 x 231.12 um
     - From the west core edge to half a channel short of the lower rows, under the north row
   * - Keep-out
     - 366.08 to 406.08 um by 264.56 to 304.56 um
     - 40 x 40 um at the northeast corner, 13.8 um east of the north row, no cells and no signal or clock wire on M1 to M7

The north row needs a channel on both sides, to reach its west pins and to clear the keep-out. An earlier outline started it at the west die edge, and the first global route overflowed at its tile 0.

Tile (k, m) stands in die row m at position k. The west strip holds the port registers, the issue queue and stage, the staging registers, the store collection and store port registers and the register block, next to the ports. The north row has no strip of its own, so its column group's operand pins close the span of the west edge at the top of row 2 and its buses rise through the channel below it.

The tiles' pins are on their west edges on M4 (data, with the clock at mid-height) and on their south edges on M5 (reset and scan). The top routes over the tiles on M6 and M7 only. An M6 track pitch of 64 nm gives 1,012 horizontal tracks over a tile row. The busiest place of a row is the boundary west of tile 1, which the private payloads of three tiles (192 bits), the shared payload (128 bits), about 30 control bits, the 256-bit return bus and three saturation flags cross, about 610 wires or 60% of the tracks.

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``clk`` at mid-height, ``rst_n``, the command port, ``op_row``, the four column groups of ``op_col`` each at the height of its die row with the ``ld_data`` and ``st_data`` words of the same index, ``st_valid``, ``st_addr``
   * - South
     - ``hclk``, ``hresetn``, the AHB-Lite port, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``

Power grid and IR drop
----------------------

Static IR drop must stay within 3% of the supply on each rail, shared as 1.0% inside the tile and 2.0% at the top, since the two add.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
   * - mxe_tile
     - M1 and M2 rails, M5 straps 0.12 um wide on a 5.4 um pitch (VDD 2.7 um from the core edge), which are the tile's supply pins
   * - beaulor_mxe
     - M1 and M2 rails in the strip and channels, M8 straps 1.7 um wide on a 5.4 um pitch (VDD 1.35 um above each tile row) and M9 straps 4 um wide on a 10 um pitch over the whole die, joined to each tile's M5 straps where they cross by via stacks of four rows of cuts

The tile rows stand at multiples of 10.8 um, twice the M8 pitch, so the M8 straps cross every tile's M5 straps at the same tile-relative points, 168 for each rail. Those points are written by the tile's plan script and are the only feed points of the tile's IR analysis, so the tile's 1.0% includes the drop along its M5 straps up to the M8 connections. A first grid with M8 straps on a 10.8 um pitch and 1.6 um M9 straps dropped 4.1% at the top, most of it in the tiles' M5 straps between crossings and in the M9 straps next to each bump. The top's analysis feeds each rail at the SoC's flip-chip bumps, on a 50 um grid for each rail, on the M9 strap under each bump.

Clock distribution
------------------

``clk`` enters at mid-height on the west edge. A root buffer at the pin drives two branches. The trunk to the 16 tiles' clock pins is an H-tree placed at its branch points: a driver in the middle channel, one in the channel between the two rows of each quadrant, and a leaf buffer beside each tile's clock pin, on M6 and M7 with twice the spacing (``flow/beaulor_mxe/clock_trunk.tcl``). The strip's root drives its 29 clock gates and one buffer for its ungated registers; the tree builder builds the tree below each. Each gated group of the strip is then delayed until its registers meet the tiles' registers, that is the tile pin's arrival plus the tile's insertion delay from its Liberty view (``clock_balance.tcl``), so that the registers at both ends of each path between the levels see the same latency. The six queue groups that capture the operand, load and command inputs are balanced 50 ps ahead, because the port budgets' minimum input delay of 0 counts from the mean arrival without reconvergence credit (``clock_plan.tcl``). Their gates' enables come from the command port and must arrive at the gate's clock pin, which sits above the group's whole tree, about 300 ps before the mean arrival that the 500 ps budget counts from. These six gates are therefore SLVT, whose enable setup time at SS is 36 ps against 59 ps for RVT (``pre_cts.tcl``); with RVT gates the enables missed setup by up to 27 ps on two 1.6 layouts. ``hclk`` drives only the register block in the strip. runs/clock_distribution.rst gives the figures.

The tree stage balances on the placement's wire estimate, and neither it nor the global routes read the clock as the routed layout has it: on global routes the tiles' trunk reads some 50 ps slower than extracted, so the strip's groups look early there, and extracted they stand 7 to 44 ps late. Setup is therefore repaired before routing, but hold is not. Once the top is routed, in the detailed route stage (``repair_routed.tcl``), these steps run in order on the extracted layout:

#. Trim the balance by Vt flavour (``clock_trim.tcl``): the tiles' quadrant and leaf drivers, then the strip's root and group delays, are made faster, RVT to LVT, until each group meets its target within 2 ps, while setup and hold keep their worst slack.
#. Read the constraints again, so that the port budgets count from the trimmed tree.
#. Repair hold, and setup up to 20 ps, on extracted wires, then route and extract the changed nets again. Hold buffers may be the library's delay cells (HB1xp67 to HB4xp67), which the platform otherwise bars.

The final stage trims again on its own extraction, as a check, before Vt recovery. The hold margin of the repair is 11 ps. It is the largest fall of hold slack at FF, over the endpoints that the repair padded, from the repair's own view to sign-off's extraction of the final layout (10.4 ps, on a tile input). It covers the final trim, Vt recovery and the difference between the flow's extraction and sign-off's. Input paths get 10 ps more, because their budgets count from the register nearest the mean clock arrival, which each timing session picks for itself by its own arrivals. The candidates' clocks differ at FF, and on one layout three sessions' choices put the worst input hold path 10.3 ps apart. The flow's constraints therefore give every input a minimum delay of -10 ps, and sign-off's modes keep 0. ``scripts/hold_margin.py`` gives that figure for a layout, and ``make hold-breakdown`` tabulates the hold buffers by the class of their endpoints, with the clock arrivals that each repair stage saw. runs/recovery_1_5.rst gives the derivation and the figures.

Vt mix and power
----------------

Synthesis may use RVT, LVT and SLVT cells. Each level must end with SLVT at most 28% of its cells and RVT at least 30%, counted by the project's own script on the final netlist. Recovery to RVT by slack follows timing closure in the final stage of each level's flow (``flow/vt_recovery.tcl``), on the routed database, and leakage at the typical corner is reported before and after it. The multiplier array is near-critical almost everywhere, so recovery swaps in batches in order of slack and keeps 10 ps of setup slack in the tile and 30 ps at the top in the flow's own timing, which reads the strip-to-tile wires better than sign-off.

At the top, SLVT cells are kept out of the repairs before routing and out of the clock trim, and are left only to the repair on the routed layout, for the paths that stay under its 20 ps setup margin there. The top's port paths are recovered too, since its port budgets are judged on the final layout and its hand-off views are written after recovery. Before release 1.5 the top's SLVT cells, a third of a percent of its cells, leaked a fifth of its own power.

Spare cells
-----------

Both levels hold spare cells from release 1.3 on, so that a later change can be made in the metal layers alone. Spares are placed in groups, and each group holds one cell of each kind that the design's changes use. The 1.2 patch used scan flops, buffers, inverters and AND, OR, AO, OA, NAND and NOR gates, and a third of its cells were inverters, because every register of ASAP7 gives only QN. A wider spare serves a narrower function when its extra inputs are tied, so the gates are the three- and four-input forms of each kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Use
   * - Scan flop
     - SDFHx1
     - 1
     - A new register. It sits on a clock leaf and a scan chain.
   * - Buffer
     - BUFx2
     - 1
     - A tap or a repeater on a changed net
   * - Inverter
     - INVx1
     - 4
     - The polarity of a register's QN, and the complement of any input
   * - AND, OR
     - AND3x1, OR3x1
     - 1 each
     - Two- and three-input functions, the unused input tied high (AND) or low (OR)
   * - AO, OA
     - AO22x1, OA22x2
     - 1 each
     - A multiplexer or a set and clear term, and AO21 or OA21 with one input tied
   * - NAND, NOR
     - NAND2x1, NOR2x1
     - 1 each
     - Any small function with the inverters
   * - Tie
     - TIELOx1, TIEHIx1
     - 1 each
     - The low tie holds every spare input, the high tie is free for a changed input

Every spare is RVT, so the Vt mix and leakage gain from it. The inputs of each gate and the flop's D are tied low by the group's TIELO, and the outputs are open. The gates and ties are dont_touch, so repair, buffer removal and Vt recovery leave them as placed. The flop is not, because the tree builder stops on a dont_touch sink.

Each spare flop takes the clock leaf of the nearest register of its level, behind that register's clock gate if it has one, and the scan enable. A group placed among a control block's registers stays on their clock: where the nearest register is on another clock, the flop takes the leaf of the nearest of the block's own registers, so the AHB register block keeps its spare flops on ``hclk`` (the 1.6 layout had none there by the nearest register alone, and the 1.4 patch no longer fitted). The stitching after global placement puts each flop on a scan chain like every other flop. It therefore shifts in every scan test, since every clock gate is open while ``scan_en`` is 1, and captures 0 in functional mode. Its clock pin costs clock power, which runs/spare_cells.rst gives. A first layout hung the spare flops on the clock port's net instead, and the tile's insertion delay fell from 286 to 235 ps at SS, which the top's balance then had to follow. The other choice, a flop with its clock tied, costs no clock power, but a later change would then have to route a clock leaf to it, which moves the skew of that leaf, and the new register would not be on a chain until the chain was cut and joined again in metal. With the flop already on a leaf and a chain, a change connects only D and QN. A change that needs a register on another enable, or an ungated one, moves the spare's clock pin to another leaf in metal.

``flow/spare_cells.tcl`` places the groups after global placement and before the clock tree, and finds the level's registers and blocks by query:

- In the tile, 20 groups on a staggered lattice of 5 by 4 over the whole core, which the logic fills.
- At the top, 30 groups on a staggered lattice of 3 by 10 over the strip, 12 among the registers of the issue stage, the core register block with the flags and the AHB register block (4 each, at the mean of each of four bands of their registers), and a group without a flop in the channel north of each tile of the lower three rows. The top has no register in the channels, and a flop there would pull the strip's ungated clock tree out over the array. No group is placed in the keep-out, and the tiles' halos have no rows.

This gives 280 spare cells in the tile and 744 at the top. Spare cells are counted apart from the function's cells in every report, and never toward the placed-cell estimate. ``scripts/spare_cells.py`` checks each final layout: every register of the level must lie within 20 um (tile) or 30 um (top) of a complete group, measured to the group's farthest cell, and at the top it fits the 1.4 patch (31 cells) onto the layout's spares by the assignment rule of the metal-only change below, from the points where that change connected on the 1.3 layout, and holds the reach of the complete groups that the fit leaves to 30 um as well. The 1.2 patch is fitted as a report only.

Metal-only change
-----------------

A functional change after a release is made on the routed top of that release, in the metal layers alone, so that the masks of its base layers can be reused. Release 1.4 was made so on the 1.3 layout: the top was rebuilt from the 1.3 text of the files that the change touched and shown equal to the 1.3 release before the change was made (commit 7796de4). Release 1.5 lays the top out again from the 1.4 RTL as new base layers, so the 1.3 base and the 1.4 change are no longer stages of the build, and the tools below take the current release as their base: with no change named, ``make eco-patch`` must derive an empty patch. The ECO stage (``eco/eco.mk``) runs these steps:

#. Synthesize the changed RTL with the top's settings.
#. Find the targets. The release's and the new synthesized netlists are simulated from the same biased random values of every register, port and tile output, and a register that is new, or whose next state differs, is a target.
#. Cut the targets' cones at the base layout. Each net of a new cone is simulated against every net of the routed base, and where one matches, in either polarity, the match is proved by evaluating both over every value of their joint support (at most 22 registers and ports). The cone stops at the first proved net, so the patch reads signals that the base already computes. A register that the cone reads is taken the same way, from its own output or from any net of its buffer tree. Where several nets qualify, the base is timed at SS with its extracted parasitics (``eco/tap_slack.tcl``), and the net whose driver has the most setup slack is tapped, so that the new load falls on a net that can carry it rather than on a register's weak output.
#. Map the rest onto the spare kinds. Synthesis maps the residual logic for area with every cell but the spare kinds barred, and each port that the patch reads gets a spare buffer beside its pin.
#. Assign the spares. Each mapped cell is placed at the centre of its connections and takes a free spare of its kind within 60 um: first one in a group that is already broken, then one whose group stays complete, and only then one that breaks the group whose loss leaves the least reach of the complete groups to the registers. Distance decides between equals. Release 1.4 took the nearest spare, which broke 9 groups and left 37.0 um of reach; this rule breaks 6 on the same base and leaves 22.2 um. A new register takes a spare flop of the same clock, whose scan chain it then shares. Where it must see every edge and the nearest flops sit behind a clock gate, its clock pin moves in metal to the ungated leaf of the nearest register of that clock, and its scan input is read through a spare buffer and an inverter pair, because the move puts it on a later leaf than the chain's previous flop. ``eco/map_spares.py`` writes the patch (``eco/patch_1_4.tcl``), which is committed, and ``make eco-patch`` fails if it is not the patch of the current RTL or names a cell that is no spare of its kind.
#. Apply it (``eco/apply_spares.tcl``). The tie connections of the used spares are cut, their pins wired to the patch's nets, the changed registers' D pins moved to their new nets and the moved clock pins to their leaves. The wires of every net whose pins changed are removed and routed again by incremental global and detailed routing. The script stops if a cell was added, removed, moved or resized, if a used spare keeps a tie or an open input, or if an antenna violation remains, since a diode would be a new cell. Fill stays as it is. The final stage then writes the reports, database, DEF and GDS without Vt recovery or clock trim, which would change cells.

For a change, sign-off takes the synthesized new netlist with the spares that stay unused as its synthesis, so ``equiv`` proves the patched layout against the new RTL's netlist and ``rtl`` against the RTL. A ``[frozen]`` entry, whose start is the base's final DEF, keeps ``base_layers``, ports, pins, pin order, outline and the clock tree, with the moved spare flops as its only exceptions. ``eco/route_diff.py`` compares the two DEFs net by net and reports the nets and metal layers that the change touched, and fails on a changed supply net or a new wire in the keep-out.

Release 1.2 was made by an ECO that added cells on the 1.1 layout, which had no spares (runs/eco_1_2.rst), and release 1.4 on the spares of the 1.3 layout (runs/eco_1_4.rst). Their patches, ``eco/patch_1_2.tcl`` and ``eco/patch_1_4.tcl``, are kept as the reference patches of the spare-cell fit.

Verification and sign-off
-------------------------

The testbench checks every store beat, ``cmd_ready`` in every cycle, the hold edges of the interface's pair table, the registers and each reset against a predictor that the reference model checks, in twelve runs. The workload run is a double-buffered program over 158 swap periods and gives the activity for power. The sign-off command runs at both levels from ``signoff/mxe_tile.toml`` and ``signoff/beaulor_mxe.toml``, the tile first, since the top's level check reads the tile's run. Flat timing across the hierarchy, the scan shift simulation through every chain, the four-state reset simulation, the Vt mix and leakage, the placed cell total, utilization, skew and insertion delay are the project's own checks (``make check-all``), and so are the spare cells' reach and fit (``make check-spare-cells``).

The RTL is frozen at commit fb9dc3b, the last change that a report asked for (the reset crossing). After the freeze an RTL change needs a reason from a report, a review or a failing test. The changes since then are the release 1.2 change request for per-tile saturation flags and the release 1.4 change request for ``STALL_WRAP`` (commit 6b38dd7). Releases 1.3 and 1.5 change no RTL.
