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

Results
-------

The figures below are those of the final layouts (tile 77.112 x 64.8 um, top 406.08 x 304.56 um), from ``make tile-vt-recovery`` and ``make top-vt-recovery`` in the make signoff run named in the README. The setup and hold figures are the hook's own, in the flow's timing. Sign-off read the recovered tile at +15.5 ps setup and +9.8 ps hold, and the recovered top at +14.0 ps and +6.3 ps.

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
     - 46,871
     - 46,871
   * - SLVT
     - 1,753 (8.7%)
     - 477 (2.4%)
     - 3,548 (7.6%)
     - 282 (0.6%)
   * - LVT
     - 4,158 (20.6%)
     - 2,640 (13.1%)
     - 2,970 (6.3%)
     - 814 (1.7%)
   * - RVT
     - 14,238 (70.7%)
     - 17,032 (84.5%)
     - 40,353 (86.1%)
     - 45,775 (97.7%)
   * - Leakage at TT
     - 19.13 uW
     - 8.99 uW
     - 61.01 uW
     - 12.23 uW
   * - Leakage at SS
     - 142.25 uW
     - 76.90 uW
     - 493.19 uW
     - 160.66 uW
   * - Setup WNS at SS
     - +30.6 ps
     - +10.0 ps
     - +24.0 ps
     - +24.0 ps
   * - Hold WNS at FF
     - +10.7 ps
     - +10.7 ps
     - +6.7 ps
     - +6.7 ps
   * - Slew, capacitance and fanout violations
     - 0
     - 0
     - 0
     - 0

Leakage counts each level's own cells, without the tiles at the top. The whole macro (16 tiles and the top's own cells) leaks 367.1 uW at TT before recovery and 156.1 uW after. Both levels stay well inside the Vt mix (SLVT at most 28%, RVT at least 30%). At the top the starting setup slack (+24.0 ps) was already under the 30 ps margin, so the design floor was held at the starting figure, and the hold floor likewise at +6.7 ps.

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
     - 3,278
     - 3,278
     - 3,266
     - 12
     - 159
   * - Top, LVT to RVT
     - 6,003
     - 6,003
     - 5,422
     - 581
     - 4,049

Undone cells were tried and kept their Vt in the end. "Put back" counts every return of a cell within a failed batch, so a cell that was retried can be counted more than once. The LVT to RVT step includes the cells that had just come from SLVT. The tile kept 153 SLVT and LVT cells on port paths, and the top kept 473 on port paths and 29 SLVT clock gates (``ICGx8DC_ASAP7_75t_SL``) of its tree.

The hook took 48 s on the tile (8,346 timing updates) and 11 s on the top (2,045), on 8 and 4 threads.

These lines are from the tile's report::

    floors: setup 10.0 ps at each swapped cell, 10.0 ps over the design, hold 10.0 ps, 0 limit violations
    candidates: 5710 SLVT and LVT cells; kept as they are: port_path 153 physical 5081
    slow: setup 30.6 -> 10.0 ps, hold 13.1 -> 13.1 ps, leakage 142.25 -> 76.90 uW
    Vt mix PASS: SLVT 2.4% (at most 28%), RVT 84.5% (at least 30%)

Open points
-----------

* Recovery moves many paths towards the margin. On a first trial on the tile, 10 endpoints were within 40 ps of failing before and 913 after (548 within 20 ps). That leaves little room for a later ECO.
* Hold at TT and the shift mode are not timed in the hook. Recovery only slows data paths, and sign-off timed both after it.
* The top's 29 clock gates stay SLVT, because the hook leaves every clock cell as the tree builder chose it.
