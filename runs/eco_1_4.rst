Release 1.4 metal-only change
=============================

Release 1.4 adds ``FLAGS`` bit 4 ``STALL_WRAP``, a sticky flag set at the edge at which ``STALL_CYCLES`` goes from 0xFFFFFFFF to 0 and cleared by writing 1, and raises the ``ID`` revision to 0x03 (0x4D580306). At 1.0 GHz the counter wraps every 4.29 s, and a monitor that reads it less often could not tell a long stall from a short one. The RTL takes the wrap where the counter's top bit falls, seen by a new register on the ungated clock (``stall_top_q``), so the flag is set one edge after the wrap. The change went into the RTL (commit 6b38dd7) and from there into the routed 1.3 top in the metal layers alone, on the spare cells that release 1.3 placed, the way a block whose base layers are in fabrication takes a change. The tile does not change: its netlist synthesized from the 1.4 RTL is 1.3's, and its GDS is 1.3's.

Before is the 1.3 release run (``make signoff`` at 471e379). After is the ``make signoff`` of release 1.4 from a fresh clone with an empty build folder at commit 7796de4, unless a row names another run. ``make eco-timing``, ``make eco-route-diff`` and ``make check-stall-wrap-patched`` are not part of ``make signoff``; they were run on that run's layouts after it, at the same commit, and run in CI on its own build.

The base
--------

``eco/base`` holds the 1.3 text of the four RTL files that the change touched, and the top's synthesis reads them in place of ``rtl/``. ``make check-eco-base`` compares the rebuilt base with the digests of the 1.3 release run (``eco/base_1_3.sha256``, written by ``scripts/layout_digest.py``). The GDS carries the date of its writing in its library and structure records, so its digest is taken with those dates cleared. In that run, the synthesized netlist, the layout netlist, the layout database, the top's GDS and the tile's GDS all equal 1.3's.

The patch
---------

``eco/map_spares.py`` compares the synthesized 1.3 and 1.4 netlists by simulation from the same biased random values of every register, port and tile output, which finds three new registers (``u_ahb_regs.req_wdata[4]``, ``u_core_regs.flags[4]``, ``u_core_regs.stall_top_q``) and two whose next state changed (``u_ahb_regs.hrdata[8]`` for the ``ID`` revision and ``u_core_regs.rdata[4]`` for the ``FLAGS`` read). The targets' cones in the 1.4 netlist hold 57 nets, each simulated against the 45,387 driven nets of the routed base, and a match was proved by exhaustive evaluation over the joint support. Where several nets of the base qualified, a register's buffer tree among them, the base was timed at SS with its extracted parasitics at each candidate's driver (``eco/tap_slack.tcl``, 98 candidates) and the net with the most setup slack was tapped. The cones were cut at 19 nets of the base, 11 of them taken in the inverse polarity: the address decode that the other ``ID`` bits use, the read data and ``hrdata[8]`` itself, ``req_index`` and ``access_state`` through their inverters, the counters' bit 4 and two gates of the read multiplexer of ``rdata[4]``, the ``FLAGS`` clear, the counter's top bit, and the core reset at the output of a BUFx16f of its buffer tree, with 442 ps of slack where the reset register's own output has 30 ps. That left 16 gates and the port ``hwdata[4]``. Synthesis mapped these onto the spare kinds as 21 cells, and a spare buffer was added for ``hwdata[4]`` beside its pin, since the flow buffers every port.

Each cell took the nearest free spare of its kind to the centre of its connections. The three registers took spare flops of their own clock. ``req_wdata[4]`` sits on an ``hclk`` leaf already. ``flags[4]`` and ``stall_top_q`` must see every ``clk`` edge, and the nearest ``clk`` spare flops sat behind the clock gate of the ``DROP_COUNT`` counter, so their clock pins moved in metal to ``clknet_leaf_0_clk_strip_free_clk``, the leaf of ``FLAGS`` bits 3 to 0. Each of these two reads its scan input through a buffer and an inverter pair of its group, because the ungated leaf arrives later than the gated leaf of the chain's previous flop. The patch is ``eco/patch_1_4.tcl``, and ``make eco-patch`` fails if it is not the one that the current RTL gives.

.. list-table:: Spares used at the top, by the register that they serve
   :header-rows: 1

   * - Register
     - Spares
     - Kinds
   * - ``u_ahb_regs.req_wdata[4]`` (new, ``hclk``)
     - g34 flop; g38 buffer beside the ``hwdata[4]`` pin, g38 inverter, g34 NOR2 and inverter, g38 AO22
     - SDFHx1, BUFx2, 2 INVx1, NOR2x1, AO22x1
   * - ``u_core_regs.flags[4]`` (new, ``clk``, clock moved)
     - g36 flop; g35 NOR2 (clear term), g01 OA22 (kept or set by the wrap), g36 NOR2 (core reset); g36 buffer and two inverters on the scan input
     - SDFHx1, 2 NOR2x1, OA22x2, BUFx2, 2 INVx1
   * - ``u_core_regs.stall_top_q`` (new, ``clk``, clock moved)
     - g01 flop; g01 inverter, g04 NOR2 (core reset); g01 buffer and two inverters on the scan input
     - SDFHx1, 3 INVx1, NOR2x1, BUFx2
   * - ``u_ahb_regs.hrdata[8]`` (``ID`` bit 8)
     - g35 inverter, g34 AO22, g39 NOR2, g41 inverter
     - 2 INVx1, AO22x1, NOR2x1
   * - ``u_core_regs.rdata[4]`` (``FLAGS`` read)
     - g01 OR3, g41 NOR2, g35 inverter, AND3 and NAND2, g34 NAND2 and inverter, g00 NAND2
     - OR3x1, NOR2x1, 2 INVx1, AND3x1, 3 NAND2x1
   * - In all
     - 31 spares in 9 groups (g00, g01, g04, g34, g35, g36, g38, g39, g41)
     - 3 SDFHx1, 3 BUFx2, 11 INVx1, 6 NOR2x1, 3 NAND2x1, 2 AO22x1, 1 OA22x2, 1 AND3x1, 1 OR3x1; 744 spares before, 713 left

Note that the cut follows the new netlist's structure. ``rdata[4]`` is rebuilt from two gates of its multiplexer in the base and the bit 4 of two counters, in 8 spares, where an OR of its old input with ``FLAGS`` bit 4 at index 0 would have taken two or three.

Applying it
-----------

``eco/apply_spares.tcl`` runs on the routed 1.3 database, through the flow's ``run`` target. It reads the change's exception (``constraints/beaulor_mxe_eco.sdc``: ``req_wdata[4]`` is held across the handshake like the other write-data bits), opens the incremental global route, cuts the 31 spares' pins from their groups' tie nets (53 connections), connects them, moves the D pins of ``hrdata[8]`` and ``rdata[4]`` to their new nets and the two clock pins to their leaf, and checks that every base cell has the master, place and orientation that it had. The wires of the 66 nets whose pins changed (28 of them new) are removed, the global route is closed and the detailed route runs. The script stops on an antenna violation, since a diode would be a new cell, and none was found. Fill stays in place. The final stage writes the database, DEF, SPEF and GDS without Vt recovery or clock trim.

.. image:: ../doc/images/beaulor_mxe_eco_1_4.png
   :alt: The southwest of the strip with the 31 used spares and the rerouted nets highlighted

The picture shows the south-west of the strip (``make eco-image``): the used spares in green and the rerouted nets in yellow, among them the clock leaf and the core reset, which run beyond the frame.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (release run at 471e379)
     - 1.4 (release run at 7796de4)
     - 1.4 target
   * - Top cells added, removed, moved, resized (sign-off ``frozen``)
     -
     - 0, 0, 0, 0; ``base_layers``, ports, pins, pin order, outline and clock tree kept, the two moved flops excepted
     - 0 of each: met
   * - Nets rerouted (``frozen``; ``eco/route_diff.py``)
     -
     - 66, 28 of them new, and no other net's wiring changed
     - reported
   * - Metal layers touched, wire pieces added and removed (``eco/route_diff.py``)
     -
     - M1 +134/-108, M2 +461/-327, M3 +370/-223, M4 +201/-120, M5 +127/-90, M6 +53/-47, M7 +10/-10; no supply net changed, no new wire in the keep-out
     - reported
   * - Spares at the top (``check-spare-cells``)
     - 744, all unused
     - 31 used (3 SDFHx1, 3 BUFx2, 11 INVx1, 6 NOR2x1, 3 NAND2x1, 2 AO22x1, 1 OA22x2, 1 AND3x1, 1 OR3x1), 713 left
     - reported
   * - Complete spare groups and the worst reach of a register to one (same check)
     - 42 groups with a flop, 22.2 um
     - 33 left, 37.0 um (``u_queue.skid_ld[37]``, at the south-west corner of the strip)
     - reported
   * - Top setup / hold WNS, every corner and mode (sign-off ``slack``)
     - +19.0 / +9.8 ps
     - +19.0 / +9.8 ps, the same worst paths
     - at least 0: met
   * - The new paths' worst setup / hold slack (``make eco-timing``, the flow's parasitics)
     -
     - setup +489.6 ps into the change (``rdata[4]``) and +614.3 ps out of it at SS; hold +18.1 ps into it (a moved flop's scan input) and +11.9 ps out of it (the chain's next hop) at FF
     - reported
   * - Flat timing (own check)
     - setup +10.1, hold +11.9, shift hold +16.5 ps
     - setup +10.1, hold +11.9, shift hold +16.6 ps
     - passing: met
   * - Tile
     - SIGNOFF PASS, +14.3 / +11.8 ps
     - SIGNOFF PASS, +14.3 / +11.8 ps; its GDS is 1.3's (digest with dates cleared)
     - unchanged: met
   * - Top hold buffers (``scripts/hold_buffers.py``); top ``clk`` spread (own clock-tree check)
     - 3,085; 138.6 ps
     - 3,085; 138.6 ps (491.1 to 629.6 ps)
     - unchanged: met; the pending rows stay
   * - Vt mix, spares included (``check-vt-mix``); leakage at TT (own check)
     - SLVT 0.7%, RVT 94.3%; top own 12.82 uW
     - SLVT 0.7%, RVT 94.3%; 12.82 uW
     - met; reported
   * - Power at TT, bench workload (sign-off ``power``)
     - 209.3 mW
     - 209.3 mW (209.35), clock network 3.45 mW
     - reported
   * - Static IR drop (sign-off ``ir``)
     - 1.71%
     - 1.71% (VSS), 1.60% (VDD)
     - at most 2%: met
   * - Coverage, lines / branches (sign-off ``coverage``)
     - 99.76 / 99.32%
     - 99.76 / 99.32%
     - at least 1.3's: met
   * - DRC, LVS, routing
     - 0, pass, 0
     - 0, pass, 0
     - met
   * - Run time of the change
     -
     - 3.3 minutes from the 1.4 RTL to the patched GDS: synthesis 8 s, the two cuts, the timing of 98 candidate taps, the mapping and the assignment 137 s, the patch check 7 s, application, route, final stage and GDS 46 s. The top's own flow from synthesis to GDS took 5.2 minutes in the same run, and its sign-off 56 minutes, with CI beside it
     - reported

The worst setup path is still the tile's output to the collection register (``g_row[1].g_tile[3].u_tile/out_data[181]`` to ``u_collect.row_word[373]``), and the worst hold path the operand input to the skid register (``op_row[66]`` to ``u_queue.skid_row[66]``), both as in 1.3. The reset path to the tiles keeps its 1.3 slack, since the patch reads the core reset at a BUFx16f of its tree.

Lines from the top's sign-off report and the route comparison of the release run::

    PASS  frozen       7 of 7 items passed, 355 s
        base_layers | 0 changes
        clock_tree | 0 changes
        note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 190 s
        registers | 4986 of 4986 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed, 1772 s
        note: not a full proof: 31 of 18748 compare points rest on 20000 random cycles (spare_g02_sdfh, spare_g03_sdfh, spare_g04_sdfh and 28 more)
    PASS  slack        36 of 36 items passed, 231 s
        setup/func/SS | 0.018975 ns (at least 0), g_row[1].g_tile[3].u_tile/out_data[181] to u_collect.row_word[373]$_DFF_P_/D
        hold/func/FF | 0.009786 ns (at least 0), op_row[66] to u_queue.skid_row[66]$_DFF_P_/D
    route_diff: 66 nets routed differently, 28 of them new, 66 of the 66 touched nets and 0 others
    route_diff: supply nets changed: 0
    route_diff: new wire pieces in the keep-out: 0

The 31 points that ``rtl`` leaves to random runs are the unused spare flops, whose D input is tied low and which the RTL does not have; ``equiv`` proves them against the synthesized netlist with the spares.

Attempts
--------

The first mapping let a new register take any spare flop and move it to the register's clock. ``stall_top_q`` then took an ``hclk`` spare flop moved to ``clk``, which left a ``clk`` flop on the ``hclk`` scan chain. The timing of the new paths (``make eco-timing``) showed its scan hop into ``req_index[2]`` at -244.1 ps of setup, and the crossing from the new ``req_wdata[4]`` into ``flags[4]`` timed as a synchronous path, which needs the exception that the other held bits have. A flop now stays on its own clock, and the exception is in ``constraints/beaulor_mxe_eco.sdc``.

The second application passed ``equiv``, ``frozen``, ``structure``, ``crossings`` and ``electrical``, and missed hold by 4.5 ps at FF on two endpoints (``slack``, development build): the scan hops into the two flops moved to the ungated leaf, from the counter's gated leaf. With a spare buffer on each scan input, a whole sign-off of the third application (development build) passed every check but ``levels``, whose tile run predated the RTL change. Its hold WNS was +8.1 ps on the same hop, and its setup WNS +14.7 ps on the core reset to the tiles (1.3: +19.0 ps), because the patch read the reset at the weak output of its register, with a new load 20 um away. This is the cost that the release 1.2 change met on the same path. The mapping now times the base at every candidate tap and takes the one with the most slack, and each moved flop's scan input passes a buffer and an inverter pair. Sign-off ``slack`` on that layout read +19.0 ps and +9.8 ps, 1.3's worst paths.

Not done or not checked
-----------------------

* The cut follows the new netlist's structure, and the residual is mapped for area without the old D input as an operand, so ``rdata[4]`` took 8 spares where an OR onto its old input would take two or three. A rectification against the old D input was not written.
* The spares were assigned by distance alone, without regard to the groups they break: 9 of the 42 flop groups lost a kind, and the worst reach to a complete group rose from 22.2 to 37.0 um at the strip's south-west corner, where the register block lies. A next change there has fewer complete groups at hand.
* The targets are found by random simulation of the two synthesized netlists, not by proof. Each tap is proved, and sign-off's ``equiv`` proves the patched layout against the 1.4 netlist.
* The main testbench cannot set ``STALL_WRAP``, which takes 2^32 stall cycles, and the sign-off bench may not reach inside the DUT, so sign-off's bench, gate simulation, coverage and mutants never see the flag set. The wrap testbench and the 13 new flag mutants cover it outside sign-off, on the RTL and on the patched netlist, where the deposit forces each counter cell's data input across one counter edge rather than writing the cell model's state.
* The reset of ``stall_top_q`` changes no output, because the core reset lasts at least four edges and the counter is cleared at the first, so its mutant cannot be caught and is left out (tb/README.rst).
* Antenna rules: the kit has none, and the application's own ``check_antennas`` found no violation.

