Vt leakage recovery on the routed levels
========================================

Both levels meet the Vt mix straight from the flow, but SLVT and LVT cells carry most of their leakage. ``flow/vt_recovery.tcl`` swaps cells to a higher Vt on the routed database, footprint for footprint, in the final stage of the flow. It runs as the final report hook (``PRE_FINAL_REPORT_TCL``) on ``6_1_fill.odb``, so ``6_final.odb``, DEF, netlist, SPEF and GDS are the recovered design and no later step changes. At the top the hook first sources ``layer_rc.tcl`` through ``PRE_VT_RECOVERY_TCL``.

How it works
------------

The hook extracts the routed design with the flow's extraction rules, reads the SPEF and times both corners that the flow loads (setup at SS with 5% OCV and 30 ps uncertainty, hold at FF with 8 ps). It then takes every SLVT cell to LVT, and then every LVT cell to RVT. Cells are tried in order of setup slack, the most first, in batches of 256, with one incremental timing update for each batch. A batch stands when:

* every swapped cell keeps a setup slack of at least the setup margin,
* the worst setup slack at every corner stays at the margin, or at the starting figure where that is lower,
* the worst hold slack stays at the hold margin (10 ps), or at the starting figure where that is lower,
* no slew, capacitance or fanout limit is newly broken.

Where a batch fails, its cells below the setup margin are put back, and the whole batch if the design still fails. Those cells are tried again in batches an eighth the size, down to single cells. Flops, clock gates, every cell on a clock net, taps, fill, decaps, tie cells and the tiles at the top keep their cells. Cells on paths from input ports or to output ports keep theirs too, because the level above times them against this level's own view.

The hook writes ``reports/.../vt_recovery.rpt`` and the same lines into the final report's log. It also writes ``6_vt_recovery_before.v`` beside ``6_final.v``. Leakage at TT is taken afterwards from these two netlists by ``scripts/vt_mix.py --leakage``, as the Vt mix check does, because the final stage has only the slow and fast corners loaded. Run ``make tile-vt-recovery`` or ``make top-vt-recovery`` to get ``build/<level>/vt_recovery/vt_recovery.rpt`` with both parts.

.. list-table:: Settings (environment of the final stage)
   :header-rows: 1

   * - Variable
     - Tile
     - Top
     - Meaning
   * - ``VT_RECOVERY_SETUP_MARGIN``
     - 10
     - 30
     - Setup slack in ps that every swapped cell must keep
   * - ``VT_RECOVERY_HOLD_MARGIN``
     - 10
     - 10
     - Hold floor in ps, the flow's ``HOLD_SLACK_MARGIN``
   * - ``VT_RECOVERY_BATCH``
     - 256
     - 256
     - Cells in the first batches
   * - ``VT_RECOVERY_PORT_PATHS``
     - keep
     - keep
     - ``free`` lets port paths change too
   * - ``PRE_VT_RECOVERY_TCL``
     - none
     - ``layer_rc.tcl``
     - Hook sourced before recovery

Setup margins
-------------

The flow's own ``SETUP_SLACK_MARGIN`` is 0. The margins above come from a comparison of the flow's slack with sign-off's, endpoint by endpoint, on the databases of the last passing sign-off runs.

On the top (13,852 setup endpoints at SS) the flow reads setup up to 26.2 ps more optimistic than sign-off, all of it on long wires between the strip and the tiles (``g_row[3].g_tile[3].u_tile/in_data[163]``: flow +263.4 ps, sign-off +237.2 ps). The worst endpoint reads +23.6 ps in the flow and +21.6 ps in sign-off. A margin of 30 ps keeps any path that recovery slows at 30 ps in the flow and so above zero in sign-off. Cells on paths already below 30 ps keep their Vt.

On the tile (5,060 endpoints of the 79.92 um layout, timed from ``constraints/mxe_tile.sdc`` with the flow's extraction) the flow is never more than 1.7 ps more optimistic than sign-off, and at every endpoint within 100 ps of failing it is at least 5 ps more pessimistic. A margin of 5 ps would therefore do. The tile uses 10 ps, because that comparison rests on the earlier outline and a direct read of the constraints, and the larger margin costs little:

.. list-table:: Tile margin against leakage at SS (hook figures)
   :header-rows: 1

   * - Setup margin
     - Setup WNS at SS after
     - Leakage at SS after
   * - 5 ps
     - +5.0 ps
     - 74.23 uW
   * - 10 ps
     - +10.0 ps
     - 76.90 uW
   * - 15 ps
     - +15.0 ps
     - 78.70 uW

Hold was not given a guard band. Recovery slows data paths only, so hold slack can only grow. The flow reads hold at FF within 0.3 ps of sign-off at the top (+9.5 ps against +9.8 ps).

Databases and runs
------------------

The figures below come from copies of the main build's routed databases, taken before the next rebuild. The final stage of the stock flow was run on each copy with the settings above (``do-finish do-gds``), and each ``6_final`` database was then timed again in a fresh session from ``6_final.odb`` and ``6_final.spef``.

* Tile: the first routed layout of the 77.1 um outline (``6_final.def`` sha256 ``646c2f1b...``). It has not been signed off.
* Top: the previous layout, which was built against the 79.92 um tile and which the last passing top sign-off read (``6_final.def`` sha256 ``3c6cd0cd...``). The routed tile's views for that layout had already been removed, so its SS and FF models were written again from the handed-off tile netlist and SPEF. The TT model written the same way has the same values as the one that sign-off read.

.. list-table:: Results
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Top before
     - Top after
   * - Logic cells
     - 20,149
     - 20,149
     - 58,536
     - 58,536
   * - SLVT
     - 1,753 (8.7%)
     - 477 (2.4%)
     - 5,360 (9.2%)
     - 314 (0.5%)
   * - LVT
     - 4,158 (20.6%)
     - 2,640 (13.1%)
     - 3,546 (6.1%)
     - 1,272 (2.2%)
   * - RVT
     - 14,238 (70.7%)
     - 17,032 (84.5%)
     - 49,630 (84.8%)
     - 56,950 (97.3%)
   * - Leakage at TT
     - 19.13 uW
     - 8.99 uW
     - 81.37 uW
     - 13.81 uW
   * - Leakage at SS
     - 142.25 uW
     - 76.90 uW
     - 707.49 uW
     - 180.91 uW
   * - Setup WNS at SS
     - +30.6 ps
     - +10.0 ps
     - +23.6 ps
     - +23.6 ps
   * - Hold WNS at FF
     - +10.7 ps
     - +10.7 ps
     - +9.5 ps
     - +9.5 ps
   * - Hold WNS at SS
     - +13.1 ps
     - +13.1 ps
     - +24.6 ps
     - +24.6 ps
   * - Slew, capacitance and fanout violations
     - 0
     - 0
     - 0
     - 0
   * - Static IR drop (flow)
     - 0.44%
     - 0.42%
     - 0.64%
     - 0.57%

Leakage counts each level's own cells, without the tiles at the top. Both levels stay well inside the Vt mix (SLVT at most 28%, RVT at least 30%).

.. list-table:: Cells tried, swapped and undone
   :header-rows: 1

   * - Level and step
     - Eligible
     - Tried
     - Swapped
     - Undone
     - Put back in batches
   * - Tile, SLVT to LVT
     - 1,612
     - 1,612
     - 1,276
     - 336
     - 1,902
   * - Tile, LVT to RVT
     - 5,374
     - 5,374
     - 2,794
     - 2,580
     - 12,719
   * - Top, SLVT to LVT
     - 5,064
     - 5,064
     - 5,046
     - 18
     - 156
   * - Top, LVT to RVT
     - 8,368
     - 8,368
     - 7,320
     - 1,048
     - 7,630

Undone cells were tried and kept their Vt in the end. "Put back" counts every return of a cell within a failed batch, so a cell that was retried can be counted more than once. The LVT to RVT step includes the cells that had just come from SLVT. The tile kept 153 SLVT and LVT cells on port paths, and the top kept 490 on port paths and 29 SLVT clock gates (``ICGx8DC_ASAP7_75t_SL``) of its tree.

The hook took 53 s on the tile (8,346 timing updates) and 12 s on the top (3,661), on 4 threads. The final stage grew from 2 s to 55 s on the tile and from 7 s to 17 s on the top. A fresh session on each ``6_final`` database read the same slack to 0.1 ps.

These lines are from the tile's report::

    floors: setup 10.0 ps at each swapped cell, 10.0 ps over the design, hold 10.0 ps, 0 limit violations
    candidates: 5710 SLVT and LVT cells; kept as they are: port_path 153 physical 5081
    slow: setup 30.6 -> 10.0 ps, hold 13.1 -> 13.1 ps, leakage 142.25 -> 76.90 uW
    Vt mix PASS: SLVT 2.4% (at most 28%), RVT 84.5% (at least 30%)

Open points
-----------

* Neither recovered database has been through sign-off. Recovery moves many paths towards the margin. Of the tile's 5,060 endpoints, 10 were within 40 ps of failing before and 913 after (548 within 20 ps). At the top 2 were within 40 ps before and 235 after.
* The top was recovered on the tile views of the earlier layout. The tile's own recovery changes its timing views, so the top must be rebuilt on the recovered tile's views before its figures count, which the build's dependencies already do.
* Hold at TT and the shift mode are not timed in the hook. Recovery only slows data paths, so neither can get worse than sign-off read before, but it was not checked.
* ``make check-vt-mix`` reads the top's synthesized netlist, which gives 0.3% SLVT. The routed top holds 9.2% SLVT before recovery, because timing repair added SLVT buffers. Both pass, but the check should read ``6_final.v``.
* The last rounds, in batches of 4 and of single cells, give a fifth of the tile's swaps and an eighth of the top's, and most of the timing updates. That is cheap at these sizes, but a slower timer would want a larger last batch.
