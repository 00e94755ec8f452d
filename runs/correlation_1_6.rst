Flow timing against sign-off, release 1.6
=========================================

Release 1.5's notes gave two gaps between the flow's timing and sign-off's: single strip-to-tile endpoints whose setup the flow read up to 240 ps better, and ``make check-hold-cases``, whose timer session read the top's hold at FF about 19 ps below sign-off. This record compares the two endpoint by endpoint, finds the causes, and gives the figures that the fixes leave.

How the comparison is made
--------------------------

Sign-off writes the slack of every endpoint of each mode and corner in its timing results. The flow's final stage of each level now writes the same for the functional mode, setup at the slow corner (``endpoints_setup_SS.txt``) and hold at the fast one (``endpoints_hold_FF.txt``), from the session that the flow itself times the layout in: the router's timer with both corners loaded, the flow's Liberty and the final parasitics. ``make check-correlation`` (``scripts/correlation.py``) takes the 1,000 worst endpoints of each level and check by sign-off's slack and the difference, flow minus sign-off, at each. A positive difference is the dangerous side, where the flow reads better. The check passes when every one of them is within 10 ps or is listed with its cause in ``signoff/correlation_causes.txt``. It runs in ``make signoff`` on the final layouts, and its bad inputs (``make check-correlation-bad-inputs``, in CI), an endpoint read 15 ps optimistic among them, were seen to fail.

The before and after figures on the 1.5 layouts below come from the flow's final-stage session run by hand on the release layouts of 1.5 (``make signoff`` at 4d3e92d), with the flow's SPEF of that run (before) and with the new extraction of the same layout (after), and compared with that run's sign-off results.

Where the 240 ps came from
--------------------------

The 1.5 figure compared the slack that the final stage records before Vt recovery (``setup_extracted.txt``) with sign-off's slack of the recovered layout. On the release layout those differ by up to 157 ps, at ``u_collect.row_word[73]`` and at tile inputs of the east column, because recovery spends the slack of those paths down to its floor. Compared on the same layout, the flow's final timing read setup at most 28.0 ps better than sign-off (``u_collect.row_word[386]``) and at most 65.6 ps worse (``g_row[2].g_tile[3].u_tile/in_data[50]``), and hold up to 25.9 ps better.

Causes
------

Candidates were taken one at a time in a timer session that first reproduced sign-off's slack of the 1.5 top at every endpoint to 0.0 ps (sign-off's database, Liberty, SPEF and constraints, one corner a session).

.. list-table::
   :header-rows: 1

   * - Candidate
     - Test
     - Finding
   * - Extraction
     - Sign-off's session with the flow's SPEF in place of sign-off's
     - The cause. Setup moved by -65.8 to +28.3 ps, hold by -17.3 to +25.7 ps, the same spread as the flow against sign-off. The flow's SPEF holds 246.7 pF of net capacitance against sign-off's 235.4 pF (median net 9% more), with 1% less resistance.
   * - The flow's timer
     - The flow's timer on the flow's database with sign-off's SPEF, one corner and two corners loaded
     - Within 0.6 ps of sign-off on the worst 1,000 endpoints of the top, apart from output ports and the tile's complex gates below.
   * - Liberty
     - The flow's stock sequential libraries against sign-off's copies, whose clock-gate power conditions are cleared
     - No change at any endpoint of the tile.
   * - SPEF read once for both corners
     - The flow's two-corner session against one corner a session
     - No change: the router's timer reads a SPEF for every corner unless told otherwise.
   * - The tile's timing view
     - The top timed with the views of the release run
     - Both sides read the same views, so no difference at the top. The views were written from the router's extraction of the tile; they now come from the new extraction, as the tile's sign-off reads it.
   * - Port budgets' reference pin
     - Output ports in both timers
     - The router's timer derates the clock arrival at an output budget's reference pin and gives common-path credit only up to the strip root, and sign-off's timer takes the arrival as it stands. The flow reads output ports up to 48 ps worse at setup and 22 ps at hold. Pessimistic, listed as a cause.
   * - Derates, CRPR, clock propagation and the trim's dont_touch cells
     - Path reports of the worst endpoints in both timers, with equal parasitics
     - Equal derates and common-path credit on register paths (8.29 and 8.31 ps on ``partial_sum[389]``). Not tested apart further: with equal parasitics every register endpoint of the top agreed within 0.6 ps at the worst 1,000, which leaves no room for a difference in the clocks.
   * - The flow's set_layer_rc
     - Used by the placement and route estimates only
     - Not in force at the final stage, which reads extracted parasitics.
   * - Corner order
     - The flow's two-corner session with the slow or the fast corner's Liberty loaded first
     - The first corner's Liberty decides which arcs a cell has. The FF file of the RVT SIMPLE cells has non-unate XOR, XNOR and half-adder arcs that the SS file lacks, and with the slow corner first the flow drops them at FF. On the 1.5 top three endpoints read hold up to 4.7 ps optimistic (``u_issue.stream_addr[7]``: 21.4 ps against 16.9). Within the limit, and not fixed (see the attempts dropped).
   * - One reference register for both corners
     - Port paths at FF in the flow's session against sign-off's
     - Sign-off times each corner in a session of its own, so the port budgets' ``at_mean_arrival`` picks a reference register for each corner; the flow's one session picks one register for both. On the 1.6 layout the queue's port paths read hold 2.4 ps optimistic at FF. Within the limit, and inherent to a session that holds both corners.
   * - Complex gates in the tile
     - Delay calculation of one arc in both timers
     - The router's delay calculation adds delay where several inputs of a gate switch together, 10.2 ps at an AO32x1 of ``partial_sum[389]``'s path with the same table, slew, load and parasitics. Sign-off's timer has no such term. The tile's product and accumulator paths read up to 19 ps pessimistic. No setting of the router turns the term off. Listed as a cause.

The extraction is fixed in the flow: the routed repair's readings, Vt recovery and the final stage write DEF and extract with OpenROAD, with the platform's via resistances on the cut layers (``flow/extraction.tcl``, ``flow/rc_extract.tcl``). On the 1.5 top this gives sign-off's SPEF byte for byte. The tile's views are written from the new SPEF. The router's own repair after detailed routing still extracts with its own engine between its rounds.

Tried and dropped: ``CORNERS = fast slow`` at the top, so that the fast corner's own arcs are timed at FF. The layout changed from the tree on (the repair after the tree added 74 hold buffers against 93), the routed repair added 1,017 hold buffers (892 with the slow corner first), and sign-off's ``slack`` read hold at FF -1.5 ps (the flow -0.1 ps). The order stays as it was. Also dropped: the router's extraction options (coupling reach and context depth as sign-off's, a coupling threshold of 0.1 fF, cut resistances on the technology, three older versions of its engine), which moved the capacitance by 1.3% at most, and its sign-off aims, which left the complex-gate term as it was.

The review cases' session
-------------------------

``make check-hold-cases`` times the review cases in a session of its own. Its 19 ps was not found again: on the 1.5 release layout the session of 1.5 read hold at FF +7.2 ps (sign-off +4.1) and setup at SS +9.7 ps (sign-off +17.2). The 19 ps came from a log of a development layout that was being rebuilt while the session read it. Four differences from sign-off, each tested alone, added up to those figures:

- The session read one SPEF once for both corners. In sign-off's timer that leaves the fast corner with other parasitics: at ``g_row[0].g_tile[0].u_tile/in_data[36]`` hold read 7.24 ps against 11.87 ps read per corner (``clk_centre``'s load 78.19 against 79.94 fF).
- It read the flow's SPEF, whose extraction is the one above: 11.87 against 4.12 ps at the same endpoint, sign-off 4.115.
- It read the constraints before the parasitics, so ``at_mean_arrival`` picked the port budgets' reference register from unwired clock arrivals (``payload_q[11]`` at 608.9 ps at SS in place of sign-off's ``slice_q[4]`` at 599.5 ps), 9.4 ps low on every port path at SS.
- It loaded the slow corner first, which drops the fast corner's own arcs, as above.

The session now loads the fast corner first, reads sign-off's own SPEF of each corner with ``-corner`` before the constraints, and refuses a SPEF older than the netlist. On the 1.5 layout it reads setup +17.17 ps and hold +4.12 ps, sign-off's figures, every SS endpoint within 0.04 ps and every FF register endpoint within 0.001 ps; FF port paths differ by up to 1.4 ps, from the one reference register for both corners. The three cases run and pass on the release layouts in ``make signoff``.

Laying out 1.6
--------------

The new extraction changed the tile's views, so the top was laid out again from its floorplan, and five layouts were made before the release run. Each row gives the top's final reading by the flow and, where it ran, sign-off's ``slack``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup / hold (ps)
     - Outcome
   * - ``top-1.6-a``
     - the new extraction, spares as in 1.5
     - sign-off +21.6 / +1.3, flow +21.7 / +3.7
     - SIGNOFF PASS for both levels, but no spare flop on ``hclk``, so the fit of the 1.4 patch failed (``u_ahb_regs.req_wdata[4]``)
   * - ``top-1.6-b``
     - ``CORNERS = fast slow``
     - sign-off +27.6 / -1.5
     - dropped (see above)
   * - ``top-1.6-c``
     - every control group's spare flop on the nearest of its own block's registers
     - sign-off -27.0 / +5.6
     - the queue's operand gate enable from ``cmd_data[31]`` missed setup; its logic came out six stages deep (two in ``top-1.6-a``)
   * - ``top-1.6-d``
     - that rule only where the nearest register is on another clock
     - flow -11.7 / +5.1
     - the same enable missed setup
   * - ``top-1.6-e``
     - as ``top-1.6-d``, with SLVT clock gates for the queue's six groups that capture the command, operand and load ports
     - sign-off +26.7 / +6.0, flow +26.7 / +6.0
     - released

The enables of the queue's port-capturing gates come from the command port and are checked at the gate's clock pin, which sits above the group's whole tree and 50 ps ahead of the other groups: about 316 ps before the mean arrival that the port's 500 ps budget counts from. With 30 ps of uncertainty and the RVT gate's 59 ps of enable setup time, about 95 ps were left for the logic from the port, and whether the repair had made that logic two or six stages deep decided the outcome (+18.7 ps in 1.5, +21.6 and -27.0 ps in 1.6). The SLVT gate's setup time of 36 ps gives 23 ps more. The six gates are the only SLVT clock gates.

Before and after on the 1.5 layouts
-----------------------------------

Difference flow minus sign-off on the worst 1,000 endpoints by sign-off's slack, ps, least to largest.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Class
     - Before
     - After
   * - Top, setup at SS
     - tile inputs (357)
     - -65.6 to +12.0
     - -0.6 to +0.5
   * -
     - staging registers (203)
     - -21.6 to -2.8
     - -8.6 to +0.5
   * -
     - queue (116)
     - -15.0 to +5.2
     - -0.3 to +0.1
   * -
     - store collection (310)
     - -44.5 to +21.6
     - -0.8 to +0.3
   * -
     - output ports (8)
     - -52.9 to -0.3
     - -47.8 to -0.0
   * -
     - endpoints beyond 10 ps
     - 562
     - 5, output ports
   * - Top, hold at FF
     - tile inputs (62)
     - +6.2 to +9.9
     - -1.4 to +0.0
   * -
     - staging registers (173)
     - -2.0 to +4.7
     - -3.3 to +0.1
   * -
     - queue (706)
     - -0.8 to +6.5
     - -1.9 to +0.0
   * -
     - endpoints beyond 10 ps
     - 0
     - 0
   * - Tile, setup at SS
     - partial products (224)
     - -35.5 to -6.6
     - -18.0 to +0.2
   * -
     - accumulators (384)
     - -20.8 to -4.5
     - -13.2 to -0.2
   * -
     - endpoints beyond 10 ps
     - 322
     - 52, products and accumulators
   * - Tile, hold at FF
     - all (1,000)
     - -1.1 to +4.3
     - -0.1 to +0.1

A strip-to-tile endpoint, ``g_row[3].g_tile[3].u_tile/in_data[166]`` at SS: sign-off +286.9 ps, the flow +305.9 ps before and +286.7 ps after.

On the 1.6 release layouts
--------------------------

``make check-correlation`` in the release run of ``make signoff`` (at 3b6c8a6; the first release run at f731e39 gave the same report) compared the flow's final records with sign-off's results on the released layouts of both levels. Difference flow minus sign-off, ps, on all common endpoints and on the worst 1,000 by sign-off's slack; classes as the check's report gives them.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Class
     - All endpoints: count, least to largest
     - Worst 1,000: count, least to largest
   * - Top, setup at SS
     - tile inputs
     - 3,536, -0.7 to +0.3
     - 327, -0.5 to +0.3
   * -
     - staging registers
     - 3,328, -8.5 to +0.2
     - 122, -8.5 to +0.1
   * -
     - queue
     - 3,208, -8.0 to +0.2
     - 309, -0.5 to +0.1
   * -
     - store collection
     - 2,770, -10.7 to +0.4
     - 226, -0.5 to +0.4
   * -
     - other top registers
     - 617, -7.8 to +0.1
     - 5, -0.9 to -0.1
   * -
     - output ports
     - 355, -44.4 to +0.0
     - 11, -37.6 to -0.2
   * -
     - endpoints beyond 10 ps
     -
     - 9, all output ports (``st_data``), listed
   * - Top, hold at FF
     - tile inputs
     - 3,536, -0.4 to +4.3
     - 62, -0.0 to +4.2
   * -
     - staging registers
     - 3,328, -10.6 to +4.2
     - 116, -0.5 to +4.1
   * -
     - queue
     - 3,208, -0.8 to +4.2
     - 727, -0.0 to +4.2
   * -
     - store collection
     - 2,770, -9.4 to +4.1
     - 88, -0.1 to +0.0
   * -
     - output ports
     - 355, -26.9 to +0.2
     - none
   * -
     - endpoints beyond 10 ps
     -
     - 0
   * - Tile, setup at SS
     - partial products
     - 1,589, -18.8 to +0.2
     - 238, -18.8 to +0.2
   * -
     - accumulators
     - 1,540, -16.7 to +0.1
     - 370, -16.7 to -0.3
   * -
     - addend register
     - 909, -8.2 to +0.1
     - 390, -8.2 to -0.0
   * -
     - endpoints beyond 10 ps
     -
     - 55, products and accumulators, listed
   * - Tile, hold at FF
     - all
     - 5,080, -17.3 to +3.9
     - 1,000, -0.1 to +0.1

Over every common endpoint, the flow reads setup at most 0.4 ps better than sign-off at the top (``u_collect.st_data[38]``) and 0.2 ps in the tile, and hold at most 4.3 ps better at the top (``g_row[3].g_tile[0].u_tile/scan_in[2]``) and 3.9 ps in the tile. The hold figures at the top come from the two causes within the limit above: the queue's port paths, timed against one reference register for both corners, and the fast corner's own arcs, which the flow's session drops.

The setup floor and the hold margin
-----------------------------------

Vt recovery keeps a setup floor of 30 ps at each swapped cell of the top in this release, as 1.5 did, because the flow's reading could be better than sign-off's. The measured difference now supports a much smaller floor: the flow's final timing, which recovery reads on the same extraction, is at most 0.4 ps better than sign-off's on every setup endpoint of either level, so a floor of 1 ps covers the difference between the two timers.

The hold margin of the routed repair is 11 ps. ``make hold-margin`` in the same run reads the largest fall of hold slack on the 1,237 endpoints that the routed repair padded, from the repair's reading after its last round to sign-off's, as 1.8 ps (9.1 ps in 1.5, when the repair read the router's extraction), and 2.0 ps to the flow's final reading. The margin must also cover an endpoint that the repair left alone because it read it above the margin, where the largest optimism of the flow's hold reading is 4.3 ps. The measured difference therefore supports a margin of 5 ps for the speed grade. Release 1.6 keeps 11 ps.

The flat timing check
---------------------

The project's flat timing check (``scripts/flat_timing.tcl``) read its constraints before the parasitics, the same order as the review cases' session of 1.5, so the port budgets took their reference register from clock arrivals without wires. It judges paths between registers and reports port paths only, but its port figure did not match sign-off's. In the release run at f731e39 it read the functional hold at FF over all paths as -10.0 ps, at the path from ``scan_in[11]`` into ``g_row[0].g_tile[3].u_tile``'s scan input, whose input delay counted from a reference arrival of 266.4 ps; sign-off reads +13.4 ps at that tile pin. The same check on the same layout with the parasitics read first reads +9.3 ps over all paths, the worst path between registers, which sign-off also reads at +9.3 ps (``u_collect.g_stage[4].g_slice.slice_q[4]``). The check now reads the parasitics first, and in the release run at 3b6c8a6 it reads the functional hold at +9.3 ps over all paths and between registers, and the shift hold at +13.0 ps over all paths (+12.5 ps before) and +16.4 ps between registers; its setup figures did not change.
