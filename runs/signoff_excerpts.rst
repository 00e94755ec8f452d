Sign-off report excerpts
========================

These are the check lines of the whole sign-off runs of make signoff from a fresh clone at commit 033937b, with the locked files beside it, as the sign-off command printed them, copied from the run's log.

Tile, ``signoff run signoff/mxe_tile.toml``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 13 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  crossings    2 of 2 items passed, 48 s
    PASS  equiv        5 of 5 items passed, 56 s
    PASS  electrical   13 of 13 items passed, 60 s
    PASS  parasitics   3 of 3 items passed, 60 s
    PASS  slack        30 of 30 items passed, 61 s
    PASS  corners      11 of 11 items passed, 61 s
    PASS  rtl          5 of 5 items passed, 70 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  bench        15 of 15 items passed, 81 s
    PASS  routing      6 of 6 items passed, 84 s
    PASS  lvs          7 of 7 items passed, 88 s
    PASS  clocks       10 of 10 items passed, 212 s
    PASS  constrained  19 of 19 items passed, 212 s
    PASS  exceptions   3 of 3 items passed, 212 s
    PASS  sdc          20 of 20 items passed, 213 s
    PASS  drc          3 of 3 items passed, 245 s
    PASS  mutants      2 of 2 items passed, 274 s
    PASS  gatesim      24 of 24 items passed, 332 s
    PASS  power        3 of 3 items passed, 466 s
    PASS  ir           2 of 2 items passed, 492 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mxe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top, ``signoff run signoff/beaulor_mxe.toml``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 31 s
    PASS  placement    4 of 4 items passed, 35 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  crossings    7 of 7 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  bench        16 of 16 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  electrical   13 of 13 items passed, 126 s
    PASS  parasitics   3 of 3 items passed, 129 s
    PASS  corners      11 of 11 items passed, 130 s
    PASS  slack        36 of 36 items passed, 132 s
    PASS  grid         7 of 7 items passed, 156 s
    PASS  macros       7 of 7 items passed, 170 s
    PASS  power        4 of 4 items passed, 245 s
    PASS  gatesim      24 of 24 items passed, 335 s
    PASS  clocks       16 of 16 items passed, 475 s
    PASS  constrained  19 of 19 items passed, 475 s
    PASS  exceptions   3 of 3 items passed, 476 s
    PASS  sdc          21 of 21 items passed, 484 s
    PASS  ir           2 of 2 items passed, 493 s
    PASS  routing      6 of 6 items passed, 505 s
    PASS  lvs          7 of 7 items passed, 859 s
    PASS  rtl          6 of 6 items passed, 920 s
    PASS  mutants      2 of 2 items passed, 1022 s
    PASS  drc          3 of 3 items passed, 1482 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS beaulor_mxe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
