Sign-off report excerpts
========================

These are the check lines of the whole sign-off runs of make signoff from a fresh clone at commit 7796de4, with the locked files beside it, as the sign-off command printed them, copied from the run's log. The tile is the 1.3 layout, rebuilt. The top is the rebuilt 1.3 layout with the 1.4 change made in metal on its spare cells, and its ``frozen`` check compares it with the rebuilt base.

Tile, ``signoff run signoff/mxe_tile.toml``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  crossings    2 of 2 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   13 of 13 items passed, 123 s
    PASS  equiv        5 of 5 items passed, 125 s
    PASS  corners      11 of 11 items passed, 128 s
    PASS  slack        30 of 30 items passed, 128 s
    PASS  bench        15 of 15 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  routing      6 of 6 items passed, 164 s
    PASS  lvs          7 of 7 items passed, 188 s
    PASS  rtl          6 of 6 items passed, 234 s
    PASS  exceptions   3 of 3 items passed, 551 s
    PASS  clocks       10 of 10 items passed, 551 s
    PASS  constrained  19 of 19 items passed, 551 s
    PASS  sdc          20 of 20 items passed, 552 s
    PASS  drc          3 of 3 items passed, 687 s
    PASS  gatesim      24 of 24 items passed, 776 s
    PASS  mutants      2 of 2 items passed, 810 s
    PASS  power        3 of 3 items passed, 1031 s
    PASS  ir           2 of 2 items passed, 1081 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mxe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top, ``signoff run signoff/beaulor_mxe.toml``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 90 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  structure    7 of 7 items passed, 107 s
    PASS  crossings    7 of 7 items passed, 173 s
    PASS  bench        16 of 16 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  parasitics   3 of 3 items passed, 226 s
    PASS  electrical   13 of 13 items passed, 228 s
    PASS  slack        36 of 36 items passed, 231 s
    PASS  corners      11 of 11 items passed, 252 s
    PASS  grid         7 of 7 items passed, 253 s
    PASS  macros       7 of 7 items passed, 347 s
    PASS  frozen       7 of 7 items passed, 355 s
    PASS  gatesim      24 of 24 items passed, 444 s
    PASS  power        4 of 4 items passed, 556 s
    PASS  clocks       16 of 16 items passed, 796 s
    PASS  exceptions   3 of 3 items passed, 796 s
    PASS  constrained  19 of 19 items passed, 796 s
    PASS  sdc          21 of 21 items passed, 810 s
    PASS  routing      6 of 6 items passed, 868 s
    PASS  ir           2 of 2 items passed, 977 s
    PASS  mutants      2 of 2 items passed, 1141 s
    PASS  lvs          7 of 7 items passed, 1575 s
    PASS  rtl          7 of 7 items passed, 1772 s
    PASS  drc          3 of 3 items passed, 3344 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS beaulor_mxe: 31 passed; not applicable: antenna, rebuilt, faults
