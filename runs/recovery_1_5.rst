Hold buffers and leakage at the top, release 1.5
================================================

Release 1.5 lays the top out again from the 1.4 RTL, as new base layers, to recover the hold buffers and the leakage that release 1.3 had added. The RTL, ports, pins, outline, clocks, modes, budgets and the tile are those of 1.4. The before figures come from the 1.4 release run (``make signoff`` at 7796de4), the after figures from the 1.5 release run (``make signoff`` at 4d3e92d), and the attempts from the development runs ``top-1.5-a`` to ``top-1.5-f`` (runs/runs.rst), each judged by the flow's own reports and by ``signoff run --only slack`` on its final layout.

Hold buffers of 1.4 by class
----------------------------

``make hold-breakdown`` follows each hold buffer to the endpoints that it serves and names the start of the worst hold path through it at FF. On the 1.4 layout (3,085 buffers) it gives:

.. list-table::
   :header-rows: 1

   * - Class of endpoint
     - Buffers
     - After the tree
     - After global route
     - Worst path from
   * - Queue skid and head registers (``u_queue``)
     - 1,843
     - 1,242
     - 601
     - input port
   * - Staging registers (``g_row[*].u_stage``)
     - 657
     - 365
     - 292
     - queue head register
   * - Tile inputs (292 on ``in_data``)
     - 360
     - 108
     - 252
     - staging register
   * - Scan inputs and enables
     - 190
     - 131
     - 59
     - input port, register
   * - Store collection, register blocks, other
     - 35
     - 34
     - 1
     - register

The clock arrivals at FF, capture less launch, were 81.5 ps on the tile inputs (staging registers to the tiles' registers), 66.3 ps on the staging registers (queue head to staging) and 15.5 to 28.5 ps on the queue registers (the input budgets' reference pin to the queue). The tree stage's placement estimate read these differences within 4 ps of the extracted layout, but the global-route repair read them 4 to 10 ps wider, and the endpoints that it padded ended 11.6 ps above its view on the extracted layout (mean, 1,247 endpoints; 38 ps at most), the tree stage's 4.2 ps (1,143 endpoints). Every hold repair ran before the final trim, which moved the strip's groups by 17 to 41 ps to meet the tiles.

Low-Vt cells and leakage of 1.4
-------------------------------

Of the 2,305 LVT cells that recovery left, 1,835 were repair buffers, 286 port buffers, 141 logic, 43 clock cells. Recovery never tried the 808 cells on port paths. Every other LVT cell that it tried broke the 30 ps setup floor at its own output when swapped alone at SS (the swap cost 18.7 ps on average). Of the 339 SLVT cells, 95 were port buffers and 57 clock trunk and balance cells that the final trim had made faster. Against the 1.2 layout (8.82 uW), repair buffers leaked 2.35 uW more, port buffers 1.03 uW more and the clock cells 0.52 uW more. The SLVT cells alone, a third of a percent of the top's cells, leaked 4.39 uW of its 12.82.

Changes
-------

**Hold repair after the trim, on the routed layout.** A trim before the hold repair after global route was tried first (``top-1.5-a``). On global routes the tiles' trunk read 55 ps slower than extracted (tile registers at 682.0 against 627.4 ps), so every strip group read 0 to 36 ps early, the trim, which only makes cells faster, did nothing, and the global-route repair padded 4,337 buffers. Extracted, the same groups stood 7 to 44 ps late. Hold is therefore no longer repaired before routing. The setup repairs after the tree and after global route may add no hold buffer, and in the detailed route stage (``flow/beaulor_mxe/repair_routed.tcl``) the routed top is extracted, the balance trimmed, the constraints read again so that port budgets count from the trimmed tree, and hold repaired on extracted wires, with the library's delay cells allowed (``top-1.5-b``, ``-c``). The final stage trims again as a check: on the release layout it took 9 steps on group delays and one subtree cell, against 83 steps and 20 cells when the trim ran only there (``top-1.5-b``).

**Hold margin from the repair's view to sign-off.** ``scripts/hold_margin.py`` takes the endpoints that the routed repair padded and compares their slack after the repair with the final layout's. With a margin of 5 ps (``top-1.5-b``) the flow's final extraction read them at most 3.8 ps lower and sign-off at most 9.3 ps lower, and sign-off failed hold by 2.4 ps on ``op_col[225]`` to ``u_queue.head_col[225]``. With 10 ps (``top-1.5-c``) sign-off passed at +2.5 ps, and the largest fall was 10.4 ps, on a tile input, 9.7 ps on the queue. The margin is 11 ps, against 15 before. On the release layout ``make hold-margin`` reads a largest fall of 9.1 ps to sign-off (765 queue endpoints at most 7.6 ps, 19 tile inputs at most 9.1 ps) and of 1.5 ps to the flow's final extraction, so 11 ps holds.

**Constraints read again after the final trim.** The final stage had kept the input budgets' reference pins chosen before its trim, while sign-off chooses them on the final layout, and recovery's view of setup differed from sign-off's by up to 29 ps. Reading the constraints after the trim brought the flow's worst setup to within 3 ps of sign-off's (``top-1.5-d``).

**Port paths in recovery.** Recovery had kept every port-path cell, because the level above times those paths against this level's view. At the top the port budgets are judged on the final layout and the hand-off views are written after recovery, so recovery now swaps them too (``top-1.5-d``: leakage 9.80 uW, from 14.77).

**No SLVT before routing, none in the trim.** The top's repairs before routing take no SLVT cell and the trim stops at LVT (``top-1.5-e``: 7.09 uW). That cost 16 ps of setup on the queue's clock-gate enables, whose paths start at the command budget's 500 ps, so the routed repair may use SLVT cells up to a setup margin of 20 ps, on the paths that stay under it there (``top-1.5-f``: 7.28 uW, sign-off setup +17.0 ps).

**Spare assignment.** ``eco/map_spares.py`` now gives a change's cell a spare in a group already broken, then one whose group stays complete, and only then breaks the group whose loss leaves the least reach. Fitting the 1.4 patch (31 cells) onto the 1.3 base this way breaks 6 groups instead of 9 and leaves 22.2 um of reach instead of 37.0 um. Six is the least, since the change takes six NOR2 spares and a group holds one. ``make check-spare-cells`` fits the 1.4 patch onto the release layout's spares and judges the reach left.

Dropped and not tried
---------------------

- The trim before the global-route repair (``top-1.5-a``), for the reason above.
- A larger lead of the queue groups. The queue's 765 padded endpoints remain the largest class, from the input budgets' minimum delay of 0 at the mean arrival without reconvergence credit. Sign-off's port skew at SS was 39 ps of its 50 ps limit in 1.4 (41 ps in 1.5), most of it the queue's own lead, so the lead was left at 50 ps.
- A lower per-cell setup floor of recovery. The flow's extraction reads long strip-to-tile paths up to 240 ps better than sign-off at single endpoints (tile inputs, store collection), so the 30 ps floor stays.

Hold buffers of 1.5 by class
----------------------------

On the release layout (955 buffers, 755 of them added on the routed layout):

.. list-table::
   :header-rows: 1

   * - Class of endpoint
     - Buffers
     - After the tree
     - After global route
     - Routed
   * - Queue skid and head registers
     - 636
     - 84
     - 88
     - 464
   * - Staging registers
     - 251
     - 8
     - 3
     - 240
   * - Scan inputs and enables
     - 33
     - 4
     - 7
     - 22
   * - Store collection
     - 24
     - 0
     - 0
     - 24
   * - Tile inputs
     - 10
     - 4
     - 2
     - 4
   * - Other
     - 1
     - 0
     - 0
     - 1

The repairs before routing still add 100 buffers each, the least that their buffer cap allows. Leakage at TT by kind on the release layout: repair buffers 3.60 uW (7.52 in 1.4), registers and clock gates 1.46, logic 0.84, clock tree 0.23, port buffers 0.24 (1.33), clock trunk and balance 0.13 (0.58), hold buffers 0.04, spares 0.07. Of the 269 LVT cells left, 101 are clock trunk and balance cells that the trim made faster (dont_touch), 26 clock tree cells, 18 that the breakdown lists as on a port path, 108 whose swap alone breaks recovery's 30 ps setup floor at their output, 15 whose swap breaks the design's setup floor, and one tie cell. The breakdown lists the 13 SLVT cells (4 port buffers, 9 logic cells from synthesis) as on a port path.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (7796de4)
     - 1.5 (4d3e92d)
   * - Top hold buffers
     - 3,085
     - 955
   * - Own leakage at TT, spares apart
     - 12.75 uW
     - 6.53 uW
   * - LVT / SLVT cells after recovery
     - 2,305 / 339
     - 269 / 13
   * - Own power at TT; clock network
     - 30.9 mW; 3.45 mW
     - 28.5 mW; 3.56 mW
   * - Sign-off setup / hold WNS
     - +19.0 / +9.8 ps
     - +17.2 / +4.1 ps
   * - Flat setup / hold / shift hold
     - +10.1 / +11.9 / +16.6 ps
     - +10.1 / +11.0 / +11.8 ps
   * - Latest ``clk`` arrival; spread
     - 629.6 ps; 138.6 ps
     - 610.9 ps; 137.1 ps
   * - Spare reach as placed; after the 1.4 patch
     - 22.2 um; 37.0 um
     - 22.0 um; 22.0 um

The top's hold WNS falls from +9.8 to +4.1 ps, since the margin is now what sign-off needs and no more, and its setup WNS from +19.0 to +17.2 ps, on the queue's clock-gate enables, since SLVT cells are left out before routing. The clock network's power rises by 0.11 mW; its cause was not analysed. The pending row ``top_hold_buffers`` is removed.

Report lines
------------

From the release run::

    figure: hold_buffers 955 (100 after the tree, 100 after global route, 755 routed; 0 of the earlier stages' removed later)
    figure: hold_margin_needed_ps 9.1
    figure: top_after_leakage_tt_uw 6.60 (own cells, hardened blocks left out, spares included)
    figure: eco_fit_reach_worst_um 22.0 (g_row[1].u_stage.g_shared.shared_q[57]$_DFF_P_ at 39.3 70.6, group spare_g07)
    PASS lef_abstract: the abstract of beaulor_mxe equals signoff/beaulor_mxe_abstract_1_4.txt, 1273 pins, digest f51968123630b884
    SIGNOFF PASS beaulor_mxe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The picture ``doc/images/beaulor_mxe_hold_1_4.png`` shows the 1.4 top with its hold buffers coloured by class (queue skid green, queue head yellow, both cyan, staging magenta, tile inputs red), and ``doc/images/beaulor_mxe_hold_1_5.png`` the 1.5 top from the release run (``doc/images/beaulor_mxe_hold.png`` holds the current release).

.. image:: ../doc/images/beaulor_mxe_hold_1_5.png

What was not checked
--------------------

- The breakdown times each stage in the flow's mode with that stage's constraints file, not in sign-off's functional mode.
- The flow's extraction and sign-off's differ by up to 240 ps of setup at single strip-to-tile endpoints, and the cause was not found.
- ``make check-hold-cases`` ran on ``top-1.5-d`` alone: on the release layout its timer session reads hold at FF about 19 ps below sign-off, so its cases cannot run there.

Release 1.6 found both figures above to be misreadings (runs/correlation_1_6.rst): the 240 ps compared slack before Vt recovery with sign-off's after it, and the 19 ps came from a log of a development layout. On the 1.5 release layout the flow's final timing read setup at most 28.0 ps better than sign-off, and the review cases' session read hold 3.1 ps above it.
- The first release run of 1.5 (at 0c5d914) stopped at ``check-abstract``: 458 pins of the south group had moved 2.592 um, because the 1.4 netlist reads ``hwdata[4]``. The pins are now placed from the 1.4 record (``flow/beaulor_mxe/pins.tcl``), and the second run (at 4d3e92d) passed.
