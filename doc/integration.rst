Beaulor-MXE integration notes
=============================

Beaulor-MXE is delivered as one hard macro, ``beaulor_mxe``, which you place once in each DSP core, next to the core's tile register file. Inside it, 16 hardened tiles (``mxe_tile``) stand in four die rows, and a strip along the west edge holds the port registers, the command issue logic, the operand staging, the store collection and the AHB-Lite register block. The behaviour at the ports is specified in Beaulor-MXE interface, and the floorplan and budgets are derived in the design plan. These notes give what you need to place the macro, connect it, time it and test it.

Release 1.8
-----------

Release 1.8 changes no view. The layouts are those of 1.7, and the views built again from them differ from 1.7's only in their dates, build paths and the commit that they name, with the GDS equal shape for shape. The minimum length of ``hresetn`` is now 2 cycles of ``hclk`` plus 4 cycles of ``clk``, with ``htrans`` IDLE while it is low (Resets, below), which is 4 cycles of ``hclk`` at the nominal clocks. A shorter reset can end too early when ``clk`` runs slow against ``hclk``, and accesses to the core-domain registers after it can then return the previous access's value, so check that your reset controller holds ``hresetn`` this long at the slowest ``clk`` that you run.

Release 1.7
-----------

Release 1.7 mends the register handshake: a core reset during a read of ``FLAGS`` or a counter no longer loads the read data again while the register block copies it into ``hrdata``, so the read returns the register's value or 0 and never a mix of the two. Software sees no other change, and ``ID`` still reads 0x4D580306. The top is laid out again from the new RTL, so its base layers are new and the masks of 1.6 cannot be reused, while the tile is rebuilt from unchanged RTL. ``make check-abstract`` shows the LEF's macro size and every pin's layer and shapes to be those of the 1.4 hand-off. Every other view is rebuilt and must be taken as a set. The insertion delay of ``hclk`` is about half that of 1.6 (the tree builder gave its 55 registers three buffers), so rebalance your tree to the figures under Clocks.

Release 1.6
-----------

Release 1.6 lays the tile and the top out again from the 1.4 RTL, with the flow's extraction made the one that sign-off uses, so every view except the LEF abstract is rebuilt and must be taken as a set. ``make check-abstract`` shows the LEF's macro size and every pin's layer and shapes to be those of the 1.4 hand-off. The SPEF of the hand-off now comes from the same extraction as sign-off's, and the tile's Liberty views were written from it. The insertion delays of both clocks changed, so rebalance your tree to those of the release's ``beaulor_mxe_latency.txt``.

Release 1.5
-----------

Release 1.5 is a new layout of the top from the 1.4 RTL, so its base layers are new and the masks of 1.4 cannot be reused. The function, registers, ports, pins and pin order, the outline, clocks, modes, budgets and the tile are those of 1.4. ``make check-abstract`` shows the LEF's macro size and every pin's layer and shapes to be those of the 1.4 hand-off, so a floorplan and routing built for 1.4 take 1.5 unchanged; only its obstructions may differ. Every other view (GDS, Liberty at SS, TT and FF, netlists, SPEF, SDC and the latency and Vt records) is rebuilt from the new layout and must be taken as a set. The SDC of each mode no longer holds the 1.4 exception for a spare flop, because the write-data bit of ``FLAGS`` bit 4 is now an ordinary register under the handshake's exception. The insertion delays of both clocks changed, so rebalance your tree to those of the release's ``beaulor_mxe_latency.txt``.

Release 1.4
-----------

Release 1.4 adds ``FLAGS`` bit 4 ``STALL_WRAP``, which is set when ``STALL_CYCLES`` wraps and is cleared by writing 1, and ``ID`` reads 0x4D580306 (revision 0x03). The change was made in the metal layers alone on the 1.3 layout, so the base layers (every cell, its place and orientation, and the fill) are those of 1.3 and the masks of those layers can be reused. Ports, pins, pin order, outline, clocks, modes, budgets and the tile are unchanged, and the LEF is 1.3's byte for byte. A write to ``FLAGS`` now reads ``hwdata[4]``, which is timed with the other AHB inputs under the same budget. The other views (GDS, Liberty at SS, TT and FF, netlists, SPEF, SDC and the latency and Vt records) are rebuilt from the patched layout and must be taken as a set. The SDC of each mode now includes one more exception, for the spare flop that holds the handshake's new write-data bit (``constraints/beaulor_mxe_eco.sdc``). The mean insertion delays are those of 1.3 at every corner, since the change only moved two spare flops from one leaf of the strip's tree to another.

Release 1.3
-----------

Release 1.3 is a new layout of both levels from the 1.2 RTL, with spare cells placed in the tile and in the top, so that a later change can be made in the metal layers alone. The function, ports, pins and pin order, clocks, modes, budgets, the outline and the tile placement are those of 1.2, so a floorplan built for 1.2 takes 1.3 unchanged. Every view of the macro (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC and the latency and Vt records) is rebuilt from the new layout and must be taken as a set. The spare cells are counted in the netlists and the Vt record. Each spare flop sits on a clock leaf and a scan chain, so the chains are longer than in 1.2 and the insertion delays differ from 1.2's.

Release 1.2
-----------

Release 1.2 adds two sticky flags to ``FLAGS``: bit 2 ``SAT_ACC0`` and bit 3 ``SAT_ACC1`` are set by a saturating update of accumulator tile 0 or 1, and are cleared by writing 1, as bits 0 and 1 are. ``ID`` reads 0x4D580206 (revision 0x02), so software can tell the releases apart. A write to ``FLAGS`` now reads ``hwdata[3:0]``. Ports, clocks, modes, budgets and the footprint are those of 1.1, and the macro's outline, pins and tile placement have not moved, so a floorplan built for 1.1 takes 1.2 unchanged. The change was made by an ECO on the 1.1 layout, described in the design plan.

Views
-----

``make handoff`` writes every view into ``build/handoff/`` from the signed-off layouts of the top and the tile. ``make check-views`` then reads them all and holds them against each other and against the port budgets (see Checking the views).

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - Layout
     - ``beaulor_mxe.gds``
     - The tile's layout is merged in, so the file is complete
   * - Abstract
     - ``beaulor_mxe.lef``
     - Pins, supply pins, obstructions and the keep-out
   * - Netlist
     - ``beaulor_mxe.v`` and ``mxe_tile.v``
     - A hierarchical set: the top instantiates ``mxe_tile`` 16 times, so read both files
   * - Parasitics
     - ``beaulor_mxe.spef`` and ``mxe_tile.spef``
     - One file per level, for the SS, TT and FF corners alike, because the ASAP7 platform has one set of extraction rules
   * - Timing
     - ``beaulor_mxe_SS.lib``, ``beaulor_mxe_TT.lib``, ``beaulor_mxe_FF.lib``
     - Functional mode, each corner written in a session of its own
   * - Insertion delay
     - ``beaulor_mxe_latency.txt``
     - Mean clock insertion delay of ``clk`` and ``hclk`` at each corner, in ps
   * - Constraints
     - ``beaulor_mxe_func.sdc``, ``beaulor_mxe_shift.sdc``
     - One file per mode, written with every port delay resolved, so each stands alone
   * - Vt mix and leakage
     - ``beaulor_mxe_vt_mix.txt``
     - Copied from the project's Vt mix check on the final netlists
   * - Manifest
     - ``beaulor_mxe_views.txt``
     - The file list, the layouts that the views come from, and the commit

The corners are the ASAP7 SS (0.63 V, 100 C), TT and FF libraries. The timing models are written from the routed top with its extracted parasitics, with the tiles taken from their own timing models of the same corner. They are written from the constraints without their driving cells, because a model would otherwise count the driver's delay into every arc. Use the Liberty files to time the macro in the SoC. For a flat or hierarchical analysis of the macro itself, read both netlists with their SPEF files and the SDC of the mode.

Placement
---------

The die is a rectangle of 406.08 x 304.56 um, the outline (``DIE_AREA``) that ``flow/beaulor_mxe/plan.py`` writes into ``flow/beaulor_mxe/plan.mk`` from a tile of about 77.1 x 64.8 um. The ``SIZE`` in the abstract of the final layout is the figure to place by. Place the macro in R0, or mirrored about the x axis (MX), so that its west edge faces the register file. Any other orientation turns the port edges away from their neighbours.

Ports lie on two edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - West
     - M4
     - ``clk`` at mid-height with ``rst_n``, the command port (``cmd_valid``, ``cmd_ready``, ``cmd_data``), ``op_row``, the four column groups of ``op_col`` each at the height of the die row that uses it with the ``ld_data`` and ``st_data`` words of the same index, ``st_valid`` and ``st_addr``
   * - South
     - M5
     - ``hclk``, ``hresetn``, the AHB-Lite port, ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``

The north and east edges have no pins.

The macro uses M1 to M7 for signals and M8 and M9 for its power grid. The abstract obstructs every layer from M1 to M9 over the whole outline, so you must not route signals or supply straps over the macro. Your router reaches the pins at the two edges only.

Keep-out
^^^^^^^^

A 40 x 40 um area at the northeast corner is kept for the core's process and voltage monitor. It holds no cells and no signal or clock wire on M1 to M7. For the planned die it runs from 366.08 to 406.08 um in x and from 264.56 to 304.56 um in y, which is ``TOP_KEEPOUT`` in ``flow/beaulor_mxe/plan.mk``. The abstract carries it twice: inside the obstruction of the whole outline, and as an obstruction of its own on each of M1 to M7, so it stays blocked if the abstract is ever written without the outline's obstruction. The macro's own M8 and M9 straps cross the keep-out. If you mirror the macro, the keep-out moves with it to the southeast corner, and the monitor must follow.

Power
-----

The supply pins are ``VDD`` and ``VSS``, the macro's M9 straps. They are 4 um wide and run from south to north over the whole die. Each rail has a strap every 10 um, with ``VDD`` centred at x = 5 um plus a multiple of 10 um and ``VSS`` at multiples of 10 um.

The macro is built for flip-chip bumps. Its sign-off IR analysis feeds each rail at the SoC's bumps, one grid of 50 um for each rail, with ``VSS`` offset by half a pitch: ``VDD`` bumps at (25 + 50i, 25 + 50j) um and ``VSS`` bumps at (50 + 50i, 50 + 50j) um, each landing on the M9 strap of its rail. ``flow/beaulor_mxe/plan.py`` writes the exact list into ``flow/beaulor_mxe/bumps.toml`` for the current outline. You must place bumps at these points, or the IR result below does not hold.

The static IR drop limit is 3% of the supply per rail, counted from the bumps to the cells. The macro uses all of it, shared between its levels because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Fed at
   * - Top (``beaulor_mxe``): M8 and M9 grid, strip and channels
     - 2.0%
     - The bumps
   * - Tile (``mxe_tile``): M1, M2 and M5 inside each tile
     - 1.0%
     - The crossings of the top's M8 straps with the tile's M5 straps

No share is left for the SoC. The SoC must therefore hold the nominal supply at the bumps, and any drop in the package, the bumps or the redistribution layer counts against the SoC's own supply budget. On the released layout the analysis gave 1.70% at the top and 0.30% in the tile.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Uncertainty (setup, hold)
     - Drives
   * - ``clk``
     - 1.0 GHz (100 MHz in scan shift)
     - 30 ps, 8 ps
     - The core domain: the strip's registers and the 16 tiles
   * - ``hclk``
     - 400 MHz (100 MHz in scan shift)
     - 75 ps, 8 ps
     - The AHB-Lite register block only

``clk`` and ``hclk`` are asynchronous. Every crossing between them passes a two-register synchronizer or is held stable behind a synchronized handshake inside the macro, so the SoC must not time paths between the two clocks. The models have no arcs from one clock to the other.

Both clocks have their trees inside the macro. Each Liberty gives the insertion delay of each clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path``, and ``beaulor_mxe_latency.txt`` gives the mean insertion delay to the registers at each corner. Balance your tree so that the macro's registers see the clock when your own registers do, that is with the clock pin early by the mean insertion delay. On the released layout the mean insertion delay of ``clk`` is 523.1 ps at SS, 375.3 ps at TT and 289.4 ps at FF, and that of ``hclk`` 34.4, 25.2 and 19.9 ps. The registers that capture the operand, load and command inputs are clocked up to 37 ps ahead of that mean at SS, inside the 50 ps that the port budgets allow.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion and release
     - Minimum length low
   * - ``rst_n``
     - Core (``clk``), seen by ``hclk`` through ``STATUS.CORE_RESET``
     - At any time, in both directions, because it is synchronized to ``clk`` inside
     - 4 cycles of ``clk`` and 4 cycles of ``hclk`` (10 ns at the nominal clocks)
   * - ``hresetn``
     - Fabric (``hclk``)
     - Released on a rising edge of ``hclk``, as AHB-Lite requires
     - 2 cycles of ``hclk`` plus 4 cycles of ``clk`` (4 cycles of ``hclk`` at the nominal clocks)

``rst_n`` is not budgeted as a synchronous input. It is bounded to one period of ``clk`` from the port to its synchronizers, and its hold check is cut, so the models give it setup checks only. ``hresetn`` is timed like the other AHB-Lite inputs. Every output of the core domain changes only at a rising edge of ``clk``, also while ``rst_n`` changes.

Port timing
-----------

Every port is registered inside the macro. The budgets below are the delays outside the macro, measured from the mean clock arrival at the macro's port registers. Every port is timed with a BUFx4_ASAP7_75t_R driver and a 5 fF load, clocks included. The input delay minimum and the output delay minimum are 0 for every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay max
     - Output delay max
   * - ``cmd_valid``, ``cmd_data``
     - ``clk``
     - 500 ps
     -
   * - ``cmd_ready``
     - ``clk``
     -
     - 500 ps
   * - ``op_row``, ``op_col``, ``ld_data``
     - ``clk``
     - 380 ps
     -
   * - ``st_valid``, ``st_addr``, ``st_data``
     - ``clk``
     -
     - 380 ps
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - 1,100 ps
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     -
     - 1,100 ps
   * - Every port in scan shift
     - ``clk`` or ``hclk``
     - 2,000 ps
     - 2,000 ps

Some ports are untimed on purpose in functional mode, and the models give them no arcs. ``scan_en`` is held at 0. ``scan_mode`` is not read inside the macro. ``cmd_data[10:8]``, ``haddr[1:0]``, ``hsize``, ``htrans[0]`` and ``hwdata[31:5]`` are not read, and ``hresp`` is tied low (OKAY). ``scan_in`` and ``scan_out`` carry nothing in functional mode and are only bounded there (700 ps from ``scan_in``, one period to ``scan_out``). The models time ``scan_out`` as an ordinary output, because they leave out bounds that end at a port.

Scan and test modes
-------------------

The macro has 56 scan chains, from ``scan_in[55:0]`` to ``scan_out[55:0]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers
   * - 3t to 3t + 2
     - Tile t, where t = 4m + k for the tile at position k of die row m
   * - 48 to 54
     - The top's ``clk`` registers
   * - 55
     - The top's ``hclk`` registers

No chain holds more than 1,000 registers. On the released layout the tile's chains hold 824 registers each and the top's chains between 55 and 705, spare flops included. Set ``scan_en`` to 1 to shift, with both clocks at 100 MHz, and hold it at 0 in functional mode. Every clock gate is open while ``scan_en`` is 1. ``scan_mode`` is not used inside the macro. The core reset synchronizer's registers lie on a chain, so a tester sets the core reset by shifting.

The constraints cover two modes, functional (``beaulor_mxe_func.sdc``, ``scan_en`` at 0) and scan shift (``beaulor_mxe_shift.sdc``, ``scan_en`` at 1). The timing models are of the functional mode. To time scan shift, use the netlists and parasitics with the shift SDC.

Vt mix and leakage
------------------

Each level must have at most 28% SLVT cells and at least 30% RVT cells. ``make check-vt-mix`` counts them with ``scripts/vt_mix.py`` on the final netlists of both levels and reports the leakage of each level's own cells at TT, with the tiles left out of the top's figure. ``make handoff`` runs it on the layouts that it hands off and copies both reports into ``beaulor_mxe_vt_mix.txt``, so the figures there always belong to the delivered views. The macro's leakage is the top's figure plus 16 times the tile's.

On the released layout, after Vt recovery, the tile has 2.1% SLVT and 86.2% RVT cells with 8.57 uW of leakage at TT, and the top's own cells 0.0% SLVT and 99.5% RVT with 6.91 uW, so the macro leaks 144.0 uW at TT in all. The hand-off file ``beaulor_mxe_vt_mix.txt`` holds the figures of the build it comes with.

Checking the views
------------------

``make check-views`` reads every view and fails on a missing or empty file, a line that it cannot parse, or a missing section. It checks the following.

* The abstract's size matches the plan, every signal pin lies on M1 to M7 outside the keep-out, ``VDD`` and ``VSS`` have shapes on M9, and the keep-out is obstructed on each of M1 to M7.
* The abstract, the top module of the netlist and each Liberty have the same ports and directions, with bus bits expanded. The netlist holds 16 tiles whose pins exist in ``mxe_tile.v``, and the layout holds the 16 tiles' merged layout inside the outline.
* Every port has a budget, or is untimed on purpose in the constraints or the sign-off configuration. Every budgeted input has setup and hold checks against one clock, and every budgeted output a clock-to-output arc.
* The models meet the budgets at every corner, with L the mean insertion delay of the port's clock and the port transition that the budget's driver gives: input delay max + setup + L <= period - setup uncertainty, hold - L + hold uncertainty <= input delay min, clock-to-output max - L + output delay max <= period - setup uncertainty, and clock-to-output min - L >= hold uncertainty - output delay min.
* Each SDC is plain SDC, holds the mode's clock periods and case analysis, and gives every budgeted port its delays.
* Both SPEF files name their design and are complete, and the Vt mix file holds the figures of both levels.

The check prints the worst port of each budget at each corner with its margin.

Rebuilding the views
--------------------

Run ``make handoff`` after both levels are routed and signed off, then ``make check-views``. ``make handoff`` reads ``6_final.odb``, ``6_final.gds``, ``6_final.v`` and ``6_final.spef`` of each level and the tile's timing views, runs five sessions of the layout tool (the three corners' models, the abstract with the SS session, and one SDC per mode), runs the Vt mix check, and writes the manifest last. Logs and intermediate constraints go to ``build/handoff-work/``. To build the views from layouts elsewhere, set ``TOP_FINAL``, ``HANDOFF_TILE`` and ``HANDOFF_TILE_VIEWS`` to their folders and ``HANDOFF`` to the output folder. ``HANDOFF_THREADS`` sets the threads of each session, 4 by default.
