Design review
=============

The plan was reviewed against the requirements before design work, by readers who had no part in it, and again later on the clocking and reset rules. Each row gives a case that failed on the plan as it then stood, the fix now in the specification (doc/interface.rst and doc/plan.rst), and the test or run that covers it. Bench runs are named by their plusargs (``test=hazards``).

The last row comes from release 1.7, which keeps the read data of a core-register read still through a core reset. The rows before it come from release 1.6, which brings the flow's timing in line with sign-off's and sets the testbench's clocks apart. The rows before them come from release 1.5, which lays the top out again from the 1.4 RTL to recover hold buffers and leakage: hold repair after the clock trim on the routed layout, a hold margin derived from the extracted layout, Vt recovery, the abstract kept and the spare assignment. The rows before them come from the release 1.4 change request, which adds ``FLAGS`` bit 4 ``STALL_WRAP`` and raises the ``ID`` revision to 0x03, made in the metal layers alone on the spare cells of the 1.3 layout. The rows on spare cells before them come from the release 1.3 plan, which places spares in both levels so that a later change can be made in the metal layers alone. The rows before them come from the release 1.2 change request, which adds the per-tile saturation flags ``SAT_ACC0`` and ``SAT_ACC1`` and raises the ``ID`` revision to 0x02. Where a mutant of ``scripts/flag_mutants.py`` shows the failing case, it is named in the last column, and the bench runs were seen to catch it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With STORE as a command of its own, every swap of a double-buffered program costs one cycle without a MAC, so 16-slice drains give at most 128 x 16 / 17 = 120.5 MACs per cycle.
     - Serious
     - The combined MAC with STORE command drains one accumulator tile in the same cycle as the next accumulation into the other. The rate is measured over whole swap periods.
     - Bench run ``test=workload`` (``FIGURE macs_per_cycle`` over four swap periods) and the locked goal ``sustained_rate_ratio`` = 1.
   * - A STORE that read at edge 3 while MACs wrote at edge 5 was held 2 cycles at every swap, which gave 108 MACs per cycle. A LOAD after a MAC to its tile was held the same way.
     - Serious
     - MAC update, LOAD write and STORE capture all happen at edge 5 in issue order. The store port is driven at edge 7 + b.
     - Bench run ``test=hazards``: STORE and LOAD in the cycle after the last MAC to the same tile, checked for no hold and for the updated values.
   * - STORE A of 16 slices followed one cycle later by STORE B shared no element, so the element rule admitted B and beats of both were ORed onto ``st_data``.
     - Serious
     - The scoreboard holds every STORE, plain or combined, until the running stream has captured its last beat.
     - Bench run ``test=hazards``: back-to-back and overlapping STOREs of both tiles and of one tile, every beat and the beat count checked.
   * - STORE A of 16 slices, then a MAC to A one cycle later: the MAC waits in the issue queue and updates 18 cycles after its operands were captured, past the 8-cycle bound.
     - Serious
     - Partly fixed. A command is held only when a program reuses a tile that is still draining or asks for more than the store port's bandwidth, which the issue rule requires. A double-buffered program is never held. The interface gives the exact wait of each held command. A drain register in each tile (4,096 flops in all) was not added, because the second accumulator tile serves that purpose and a store queue would still have to hold once the port's bandwidth is exceeded.
     - Bench run ``test=workload`` asserts that ``cmd_ready`` never falls and that every beat arrives at its predicted edge. Bench run ``test=hazards`` checks the issue edge of each held command against the interface's bounds.
   * - ``cmd_ready`` as a synchronously reset register stays high for up to a cycle after ``rst_n`` falls, so the core retires a command at the edge that clears the issue queue.
     - Serious
     - Superseded by the row on asynchronous outputs below. ``cmd_ready`` falls one edge before the core domain is reset, so a command taken at that edge was accepted while the logic ran and has no effect, as the interface states.
     - Bench run ``test=reset_core``: ``rst_n`` asserted at several phases in mid-traffic, with no handshake after the reset reaches ``cmd_ready`` and no store beat valid.
   * - With a synchronizer on ``hresetn``, an AHB write in the first cycle after release is answered OKAY and ignored.
     - Serious
     - The ``hclk`` logic takes ``hresetn`` directly as a timed synchronous reset and holds ``hreadyout`` high and ``hresp`` OKAY while it is low.
     - Bench run ``test=reset_fabric``: a write and read back in the first cycle after ``hresetn`` rises, alone and while ``rst_n`` is low.
   * - Two undefined commands read back the same as one, because only a sticky flag recorded them.
     - Minor
     - ``DROP_COUNT`` counts dropped commands and is read through the same handshake as the other counters.
     - Bench run ``test=drops``.
   * - The column group was written as 64C bits wide, which would put 768 bits on each tile row.
     - Minor
     - A column group holds C columns of 16 bits (16C bits).
     - First global route of the top, use of M6 tracks over each tile row (runs/).
   * - The north tile row is shifted west to the die edge, so the west-edge ports, which span the lower three rows, had no place at its height.
     - Minor
     - Group 3's pins sit at the north end of the span, and its bus rises through the channel below the north row.
     - Floorplan check in CI (pin sides), first global route of the top.
   * - An idle core is held in reset with ``rst_n`` low while software reads a counter. The request crosses to ``clk``, where the handshake is held in reset, and the read waits with ``hreadyout`` low for as long as ``rst_n`` stays low. An AHB-Lite master cannot abandon the transfer.
     - Serious
     - The ``hclk`` side sees ``rst_n`` through a synchronizer (``STATUS.CORE_RESET``). While it is set, accesses to core-domain registers complete within 3 ``hclk`` cycles, reads with 0, and the handshake restarts cleanly afterwards.
     - Bench run ``test=reset_core``: a counter read while ``rst_n`` is held low for a long time, checked for its bound and value.
   * - ``rst_n`` falls about 500 ps before a ``clk`` edge and the synchronizer's asynchronous clear pulls ``cmd_ready`` and ``st_valid`` low in the setup window of the core's flops, so one flop sees a transfer and another none. Static timing does not cover the path from an asynchronous clear.
     - Serious
     - The assertion of ``rst_n`` is synchronized too. ``cmd_ready`` and ``st_valid`` are cleared at a ``clk`` edge, and the rest of the core domain is reset one edge later, with synchronous resets only.
     - Bench run ``test=reset_core``: ``rst_n`` falls at several phases within a cycle, and both outputs are checked to change only at ``clk`` edges.
   * - The tile's supply pins are whole M5 straps. If the tile's IR analysis feeds them along their length and the top's analysis ends at the same pins, the drop along M5 between the M8 connections is counted at neither level (0.9% + 0.4% + 1.9% = 3.2% while both levels pass).
     - Serious
     - The M8 straps of the top cross every tile at the same tile-relative points, which are fixed before the tile is hardened. The tile's IR analysis is fed only at those points, so its 1.0% share includes the M5 straps.
     - The tile's sign-off IR check with ``[power] sources`` at the 84 generated feed points of each rail (runs, tile first pass: 0.54% on VSS), and the top's sign-off IR check fed at the bumps.
   * - The plan did not say what a disabled engine does. If ``hresetn`` alone clears ``ENABLE`` while the core streams MACs, commands are either lost or held for an unbounded time.
     - Serious
     - ``ENABLE`` resets to 1, and ``ENABLE`` = 0 only lowers ``cmd_ready``. Accepted commands and running STOREs complete, also when ``hresetn`` clears the bit.
     - Bench runs ``test=reset_fabric`` (``hresetn`` alone in a stream of MACs) and ``test=ahb`` (``ENABLE`` cleared and set).
   * - A MAC's saturation reaches the flag register 7 edges after its issue, while the issue stage takes a new command every cycle. A tile taken one edge early or late is that of the neighbouring MAC, so with tiles alternating every cycle the other tile's flag is set.
     - Serious
     - The tile of the command at the issue stage passes through a delay line of 7 registers (``ACC_DELAY``) that lines up with the registered saturation.
     - Bench run ``test=mac``: ten back-to-back MACs with tiles alternating every MAC, every second MAC and at random, one saturating at each position. Mutants ``acc_delay_6`` and ``acc_delay_8``.
   * - A MAC on the tile that a MAC with STORE drains is held at the issue stage, with its tile there, until the drain ends. Its saturation must be credited to the tile at the edge where it issues, not where it waits.
     - Minor
     - The delay line samples the issue stage every edge, and only an issued MAC saturates, so the held cycles carry no saturation.
     - Bench run ``test=mac``: a MAC with STORE saturating one tile while the other drains, and a held MAC on the draining tile saturating after the drain.
   * - The 1.1 handshake carried only ``hwdata[1:0]`` to the core domain, so a write of 1 to bit 2 or 3 would not clear ``SAT_ACC0`` or ``SAT_ACC1``, and a write to bit 0 or 1 could clear them if the bits were reused.
     - Serious
     - The handshake's write data is 4 bits wide, and each flag is cleared only by its own bit.
     - Bench run ``test=mac``: each of the four bits cleared alone while the others stay set, writes of 0 and of bits 31 to 4 clearing nothing. Mutants ``wdata_high_bits_from_low``, ``sat_acc0_cleared_by_bit3``, ``sat_acc1_cleared_by_bit2``, ``sat_acc0_clear_ungated`` and ``sat_acc1_clear_ungated``.
   * - A saturation at the edge where software's write clears the flags is lost if the clear takes priority, and software that clears the flags after reading them never learns of it.
     - Serious
     - Each flag is set by its event after the clear is applied, so an event in the same cycle as the clear leaves the flag set.
     - Bench run ``test=mac``: a saturating MAC moved one cycle at a time across a write that clears ``SATURATED`` and the tile's flag, which must agree at every distance. Mutants ``sat_acc0_clear_wins``, ``sat_acc1_clear_wins`` and ``saturated_clear_wins``.
   * - With new flag bits outside the reset term, a core reset would leave ``SAT_ACC0`` or ``SAT_ACC1`` set from before it.
     - Minor
     - All four flags are cleared by the core reset.
     - Bench run ``test=reset_core``: every flag set and saturating MACs in flight when ``rst_n`` falls, ``FLAGS`` read from the first cycle after it. Bench run ``test=reset_fabric``: all four flags kept through ``hresetn``, read and ``SAT_ACC0`` cleared in the first cycle after it. Mutant ``sat_acc_kept_by_reset``.
   * - Software tells 1.2 from 1.1 only by the ``ID`` revision, and the 1.1 testbench built the expected ``ID`` from the RTL package, so a revision left at 0x01 would have passed.
     - Minor
     - The revision is 0x02 and the testbench types in the expected ``ID`` from the register map.
     - Every ``ID`` read in every bench run, 0x4D580206 in ``test=ahb``. Mutant ``id_revision_01``.
   * - A spare group placed by position alone can land in the keep-out in the north-east corner, which the SoC reserves, or in a tile's halo.
     - Serious
     - Group positions in the keep-out are dropped before any cell is created, channel groups sit in the middle of channels at least 5 um high, and the tiles' halos have no rows, so the legalizer cannot put a spare there.
     - ``scripts/spare_cells.py`` on the final top fails on any spare in the keep-out or in a tile's outline with its halo, and its bad input ``spare_cells_keepout`` was seen to fail.
   * - A dont_touch spare flop stops the tree builder, and a spare flop with its clock tied is an unclocked register for the timer.
     - Serious
     - The spare flop is left free of dont_touch and is placed on the clock of the nearest register, so it is an ordinary sink of the tree and an ordinary member of a scan chain.
     - The tree stages of both levels with the spares in place, sign-off's ``clocks`` and ``constrained`` checks, and the scan shift simulation through every chain.
   * - Repair, buffer removal or Vt recovery removes a spare gate whose output drives nothing, or resizes it, so the group no longer holds its kind.
     - Serious
     - Spare gates and ties are dont_touch, and Vt recovery skips dont_touch cells.
     - ``scripts/spare_cells.py`` counts the spares by kind from their cells on the final layout, compares the count with the placement's, and measures the reach to complete groups only. Its bad inputs ``spare_cells_kind`` and ``spare_cells_count`` were seen to fail.
   * - A spare input left without a net floats in silicon and draws current, and no check of the router sees an unconnected pin.
     - Serious
     - Every input of a spare gate and the flop's D are tied to the group's TIELO, and the flop's clock, scan enable and scan input are connected by the flow.
     - ``scripts/spare_cells.py`` fails if an input pin of a spare is on no net in the final DEF, and its bad input ``spare_cells_floating`` was seen to fail. Sign-off's ``structure`` check finds no undriven net.
   * - Spare cells counted as placed cells would move the placed-cell figure toward the 430,000 estimate without any function behind them.
     - Minor
     - Spares are named ``spare_g*`` and every report counts them apart. The placed-cell check compares the function's cells alone with the estimate.
     - ``scripts/cell_total.py`` on both final layouts, which reports the spares in a line of their own.
   * - A spare flop that takes a new register but sits behind a counter's clock gate clocks only when that counter counts, so ``STALL_WRAP`` would miss its set, its clear and the core reset, and ``stall_top_q`` would miss the fall of the counter's top bit.
     - Serious
     - ``eco/map_spares.py`` gives a new register only a spare flop of its own clock, and moves the flop's clock pin in metal to the ungated leaf of the nearest register of that clock when the flop sits behind a gate. The two flops of 1.4 moved to the leaf of ``FLAGS`` bits 3 to 0, and ``frozen`` lists exactly these two as changes of the clock tree.
     - ``make check-stall-wrap-patched``: the wrap testbench on the patched layout's netlist, with the set, the clear swept across the wrap, ``rst_n`` and ``hresetn``. Sign-off's ``equiv`` on the patched layout, which compares clocks and enables.
   * - A used spare keeps one input on its tie, so the gate computes a different function, and no router or DRC check sees it.
     - Serious
     - The patch names every input of each used spare. The application cuts each named pin from the tie net and stops if any input of a used spare is still on a tie.
     - ``make eco-patch`` checks each spare's pins against its kind, and its bad input ``eco_patch_tied_input`` (an input left out) was seen to fail. Sign-off's ``equiv`` would fail on the wrong function.
   * - A used spare with an input left open floats in silicon.
     - Serious
     - The application stops on an open input of a used spare, and inputs are moved from the tie net to a patch net, never only disconnected.
     - ``scripts/spare_cells.py`` on the patched layout finds no spare input on no net (bad input ``spare_cells_floating``), and sign-off's ``structure`` finds no undriven net.
   * - Rerouting the touched nets puts a new wire over the keep-out in the north-east corner, which the SoC reserves.
     - Serious
     - The change lies in the strip at the south-west, and every net whose wiring changed is compared with the base.
     - ``eco/route_diff.py`` (``make eco-route-diff``) fails on a new wire piece in the keep-out or a changed supply net, and its bad input ``eco_route_keepout`` was seen to fail. The hand-off check of the LEF finds the keep-out obstructed on M1 to M7.
   * - A new path misses hold and no spare buffer is near to pad it. In the first application, the two spare flops moved to the ungated leaf missed hold by 4.5 ps on their scan hops from the counter's gated leaf.
     - Serious
     - A flop whose clock moves reads its scan input through the nearest free spare buffer, and the mapping fails if no spare of a needed kind lies within its reach.
     - Sign-off's ``slack`` at every corner and mode, ``make eco-timing`` for the new paths, and the bad input ``eco_patch_far_kind`` (a reach of 4 um) of the mapping.
   * - The rebuilt base differs from the 1.3 layout, so the change is made on a layout whose masks are not the ones in fabrication.
     - Serious
     - ``eco/base`` keeps the 1.3 text of the changed files, and the base's synthesized netlist, layout netlist, database and GDS (dates cleared) are compared with the 1.3 release run's digests.
     - ``make check-eco-base`` in the 1.4 ``make signoff`` and CI, and its bad input ``eco_base_other`` was seen to fail. Release 1.5 takes the 1.3 base out of the build, and the check with it.
   * - A write of 1 to bit 4 whose handshake ``hresetn`` cuts could leave the handshake or the other flags in a wrong state.
     - Minor
     - As for the other flags, such a write may or may not take effect, and ``hresetn`` leaves the core domain's flags alone.
     - The wrap testbench's case with ``hresetn`` at each cycle of the clearing handshake (tb/README.rst), on the RTL and on the patched netlist.
   * - A step after hold repair takes out a hold buffer, and the final trim then makes the capture clock of its strip group later, so the register misses hold at FF on the extracted layout.
     - Serious
     - Hold is repaired once the top is routed, on extracted parasitics and after the strip's balance is trimmed there, to a margin derived from the change of hold slack between the repair and the extracted layout on the repaired paths. No later step removes a cell, and the final trim keeps a step only where every corner's worst setup and hold slack stay at their floors.
     - ``make check-hold-cases``, case ``hold_buffers_removed``: the hold buffers on the worst FF hold path of a strip register are taken out of the timing and its group's last trim step is put back, and FF hold at that register fails. Release 1.5 ran it on the development layout ``top-1.5-d`` (runs/runs.rst) only. Since release 1.6 its session reads the layout as sign-off does and it runs on the release layouts in ``make signoff`` (runs/correlation_1_6.rst).
   * - The hold buffers of a hold path swapped to their SLVT twins, as a Vt step that ignored its hold floor would do, take FF hold below that floor.
     - Minor
     - Hold repair may use the library's RVT delay cells (``HB*xp67``) besides buffers, and no SLVT cell. Vt recovery only raises a cell's threshold, and puts back any batch that leaves the worst hold slack under the hold margin, or under the starting figure where that is lower.
     - ``make check-hold-cases``, case ``hold_buffers_slvt``: the buffers of the worst FF hold path through hold buffers are swapped, and Vt recovery's floor check fails. Its bad input ``hold_cases_floor`` (a floor that no swap reaches) was seen to fail. Release 1.5 ran it on the development layout ``top-1.5-d`` (runs/runs.rst) only. Since release 1.6 its session reads the layout as sign-off does and it runs on the release layouts in ``make signoff`` (runs/correlation_1_6.rst).
   * - The trim of the strip's balance, which runs on the routed top before hold repair, makes one group's chain faster in a single step, so the group's clock arrives early and a path into it misses setup at SS.
     - Serious
     - The trim swaps the chain's cells one flavour step at a time, up to LVT, and keeps a step only where every corner's worst setup slack stays at 0 and its worst hold slack at the hold margin, or at the starting figure where that is lower (``trim_slacks_held``). Hold is then repaired on the trimmed clocks.
     - ``make check-hold-cases``, case ``trim_without_guard``: a group's whole chain swapped to SLVT at once misses setup at SS into the group, and ``trim_slacks_held`` rejects the step. Release 1.5 ran it on the development layout ``top-1.5-d`` (runs/runs.rst) only. Since release 1.6 its session reads the layout as sign-off does and it runs on the release layouts in ``make signoff`` (runs/correlation_1_6.rst).
   * - Laying the top out again moves a pin of its abstract, so the hand-off LEF no longer fits the SoC's floorplan of release 1.4.
     - Serious
     - ``make signoff`` compares the hand-off LEF's macro size and every pin's layer and shapes with the record of the 1.4 hand-off, and fails on any change.
     - ``make check-abstract`` in ``make signoff``. Its bad inputs (``make check-abstract-bad-inputs``, in CI), ``abstract_moved`` among them, were seen to fail, and so did the first 1.5 release run (at 0c5d914): the 1.4 netlist reads ``hwdata[4]``, and the pin placer slid the south group 2.592 um, moving 458 pins. ``flow/beaulor_mxe/pins.tcl`` now places every signal pin at the recorded layer and box.
   * - Giving each cell of a change the nearest free spare breaks up complete groups, and left a register 37.0 um from a complete group after the 1.4 change on the 1.3 base (release 1.4 run), beyond the 30 um limit.
     - Serious
     - The assignment (``eco/map_spares.py``) takes a spare of a group that is not complete first, then one whose group stays complete, then the one whose loss leaves the least reach. The spare check fits the 1.4 patch again on the layout and judges the reach of the complete groups left at 30 um.
     - ``make check-spare-cells`` in ``make signoff`` (reach after the fit). Its bad inputs ``spare_cells_fit_reach`` and ``spare_cells_fit_points`` (``make check-spare-cells-bad-inputs``, in CI) were seen to fail.
   * - At single strip-to-tile endpoints the flow reads setup better than sign-off, so repair and Vt recovery leave a path that sign-off fails. On the 1.5 layout ``g_row[3].g_tile[3].u_tile/in_data[166]`` read +305.9 ps in the flow's final timing against +286.9 ps at sign-off, and 562 of the top's 1,000 worst setup endpoints differed by more than 10 ps.
     - Serious
     - The flow's extraction read about 5% more capacitance than sign-off's with the same rules. The routed repair's readings, Vt recovery and the final stage now extract with sign-off's extraction (``flow/extraction.tcl``). On the 1.5 layout the endpoint then reads +286.7 ps. The differences left beyond 10 ps are pessimistic and listed with their causes (``signoff/correlation_causes.txt``).
     - ``make check-correlation`` in ``make signoff`` on both levels' final layouts (runs/correlation_1_6.rst). Its bad input ``correlation_optimistic`` (an endpoint read 15 ps better) was seen to fail.
   * - The review cases' timer session reads the layout differently from sign-off, so a case can pass or fail on a slack that sign-off does not see. On the 1.5 release layout it read hold at FF +7.2 ps and setup at SS +9.7 ps, against sign-off's +4.1 and +17.2 ps.
     - Serious
     - The session loads the fast corner first, reads sign-off's own SPEF of each corner with ``-corner`` before the constraints, and refuses a SPEF older than the netlist. It then reads +4.12 and +17.17 ps on that layout.
     - ``make check-hold-cases`` in ``make signoff``, and its bad input ``hold_cases_early`` (a SPEF older than the netlist), seen to fail.
   * - The testbench derives ``hclk`` from ``clk``, so at a ``clk`` of 0.833 ns it drives ``hclk`` at 2.09 ns and never simulates the 2.5 ns fabric clock of a faster grade.
     - Serious
     - ``hclk``'s period, drive and margin come from its own 2.5 ns setting, and the bench measures both clocks and checks each against its period within 1%.
     - ``make check-bench-clock-bad`` (in CI) builds the bench with the 1.5 formula and runs ``test=ahb`` at 0.833 ns; the bench fails with ``clock check: hclk period 2.0900 ns measured, 2.5000 ns +-1% expected``. ``make bench-fast-clock`` runs every test at 0.833 ns in ``make signoff``.
   * - A dropped command at the ``clk`` edge at which a write clears ``DROPPED`` loses the flag if the clear takes priority.
     - Minor
     - The event is kept (doc/interface.rst, registers). The bench finds the clear's edge with reads of the same order of clock edges and places the dropped command on it, whatever the ``hclk`` phase.
     - Mutant ``dropped_clear_wins``, caught by ``test=drops`` (``write with the event on the edge of its clear: expected 0x2, seen 0x0``) in ``make flag-mutants``.
   * - The same for ``SATURATED``, ``SAT_ACC0`` and ``SAT_ACC1``, which the 1.5 bench reached only where the ``hclk`` phase put the clear on the event's edge.
     - Minor
     - A saturating MAC is placed exactly on the clear's edge in ``test=mac``.
     - Mutant ``saturation_flags_clear_win``, caught only by that trial (``expected 0x5, seen 0x0``), and ``sat_acc0_clear_wins``, ``sat_acc1_clear_wins`` and ``saturated_clear_wins``, which it also catches.
   * - Sign-off's bench never sets ``STALL_WRAP``, so its gate simulations, coverage and mutants never see the flag set.
     - Minor
     - Not possible in sign-off's runs: the main bench may not reach inside the design, reaching 2^32 stall cycles takes about 60 hours of simulation, and an extra bench counts for coverage and mutants only, where the wrap bench's deposit did not take in sign-off's build (tb/README.rst).
     - The wrap testbench on the RTL in CI and on the routed top's netlist in ``make signoff`` (``make check-stall-wrap``), and the flag mutants of ``make flag-mutants``.
   * - The flat timing check reads the constraints before the parasitics, so the port budgets take their reference register from clock arrivals without wires, and its port paths read against another reference than sign-off's. On the 1.6 layout (``make signoff`` at f731e39) the functional hold at FF over all paths read -10.0 ps, at ``scan_in[11]`` into a tile's scan input, where sign-off reads +13.4 ps at that tile pin.
     - Minor
     - The check judges paths between registers and reports port paths only, since sign-off holds the port budgets. It now reads the parasitics first, as sign-off and the review cases' session do (``scripts/flat_timing.tcl``).
     - The same check on the same layout with the parasitics read first, in the release run of ``make signoff`` at 3b6c8a6: hold over all paths +9.3 ps, equal to the worst path between registers and to sign-off's slack at that endpoint (runs/correlation_1_6.rst).
   * - A core reset during a read of a core-domain register clears the acknowledge while the synchronized request is still high, because the ``hclk`` side sees ``rst_n`` later through its own synchronizer. The core domain then serves the request again and loads the read data from the cleared registers at the ``clk`` edge before the ``hclk`` edge that copies it into ``hrdata``, so a read can return bits of both values or go metastable, and the ``held_read`` exception and the qualified crossing no longer hold. No port-level check sees it in a simulation without delays.
     - Serious
     - The acknowledge has no reset and follows the synchronized request, so the read data is loaded once for each request and stays still until the request falls (rtl/mxe_core_regs.sv).
     - ``make check-read-hold``: reads of a nonzero ``STALL_CYCLES`` with ``rst_n`` falling 2.0 to 3.5 ns after the acknowledge rises, four times over, with the read data watched from the acknowledge's rise to the request's fall. On the 1.6 RTL 45 of 124 reads changed it. ``make check-read-hold-bad`` gives the acknowledge its reset back and must fail.
