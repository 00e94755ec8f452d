Sign-off report excerpts
========================

These are the check lines of the whole sign-off runs of make signoff from a fresh clone at commit 6470f8a, with the locked files beside it, as the sign-off command printed them, copied from the run's log. The top's run reads the layout of the release 1.2 ECO, with a few of its notes on the frozen, equiv and rtl checks.

Tile, ``signoff run signoff/mxe_tile.toml``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  crossings    2 of 2 items passed, 95 s
    PASS  parasitics   3 of 3 items passed, 115 s
    PASS  electrical   13 of 13 items passed, 116 s
    PASS  slack        30 of 30 items passed, 117 s
    PASS  corners      11 of 11 items passed, 118 s
    PASS  equiv        5 of 5 items passed, 127 s
    PASS  rtl          5 of 5 items passed, 141 s
    PASS  bench        15 of 15 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  routing      6 of 6 items passed, 154 s
    PASS  lvs          7 of 7 items passed, 174 s
    PASS  exceptions   3 of 3 items passed, 379 s
    PASS  constrained  19 of 19 items passed, 380 s
    PASS  clocks       10 of 10 items passed, 380 s
    PASS  sdc          20 of 20 items passed, 381 s
    PASS  drc          3 of 3 items passed, 510 s
    PASS  gatesim      24 of 24 items passed, 595 s
    PASS  mutants      2 of 2 items passed, 617 s
    PASS  power        3 of 3 items passed, 765 s
    PASS  ir           2 of 2 items passed, 802 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mxe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top, ``signoff run signoff/beaulor_mxe.toml``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 75 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  crossings    7 of 7 items passed, 163 s
    PASS  equiv        6 of 6 items passed, 177 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 51 more
    PASS  bench        16 of 16 items passed, 181 s
    PASS  parasitics   3 of 3 items passed, 196 s
    PASS  electrical   13 of 13 items passed, 198 s
    PASS  slack        36 of 36 items passed, 201 s
    PASS  corners      11 of 11 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 229 s
    PASS  grid         7 of 7 items passed, 236 s
    PASS  frozen       7 of 7 items passed, 286 s
            note: placement: frozen.except allows 10 changes
            note: clock_tree: frozen.except allows 11 changes
    PASS  macros       7 of 7 items passed, 337 s
    PASS  gatesim      24 of 24 items passed, 431 s
    PASS  power        4 of 4 items passed, 474 s
    PASS  clocks       16 of 16 items passed, 639 s
    PASS  constrained  19 of 19 items passed, 639 s
    PASS  exceptions   3 of 3 items passed, 640 s
    PASS  sdc          21 of 21 items passed, 651 s
    PASS  routing      6 of 6 items passed, 805 s
    PASS  ir           2 of 2 items passed, 839 s
    PASS  mutants      2 of 2 items passed, 1059 s
    PASS  rtl          6 of 6 items passed, 1342 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 51 more
    PASS  lvs          7 of 7 items passed, 1357 s
    PASS  drc          3 of 3 items passed, 2218 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS beaulor_mxe: 31 passed; not applicable: antenna, rebuilt, faults
