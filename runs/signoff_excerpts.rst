Sign-off report excerpts
========================

These are the check lines of the whole sign-off runs of make signoff from a fresh clone at commit 471e379, with the locked files beside it, as the sign-off command printed them, copied from the run's log. Both levels carry the spare cells of release 1.3.

Tile, ``signoff run signoff/mxe_tile.toml``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 18 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  design       14 of 14 items passed, 54 s
    PASS  crossings    2 of 2 items passed, 89 s
    PASS  parasitics   3 of 3 items passed, 110 s
    PASS  electrical   13 of 13 items passed, 111 s
    PASS  corners      11 of 11 items passed, 111 s
    PASS  slack        30 of 30 items passed, 111 s
    PASS  equiv        5 of 5 items passed, 130 s
    PASS  bench        15 of 15 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 134 s
    PASS  routing      6 of 6 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 158 s
    PASS  rtl          6 of 6 items passed, 182 s
    PASS  exceptions   3 of 3 items passed, 316 s
    PASS  constrained  19 of 19 items passed, 316 s
    PASS  clocks       10 of 10 items passed, 316 s
    PASS  sdc          20 of 20 items passed, 317 s
    PASS  drc          3 of 3 items passed, 392 s
    PASS  mutants      2 of 2 items passed, 465 s
    PASS  gatesim      24 of 24 items passed, 478 s
    PASS  power        3 of 3 items passed, 674 s
    PASS  ir           2 of 2 items passed, 710 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mxe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top, ``signoff run signoff/beaulor_mxe.toml``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 67 s
    PASS  placement    4 of 4 items passed, 77 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  crossings    7 of 7 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  bench        16 of 16 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 197 s
    PASS  grid         7 of 7 items passed, 326 s
    PASS  parasitics   3 of 3 items passed, 363 s
    PASS  electrical   13 of 13 items passed, 364 s
    PASS  corners      11 of 11 items passed, 368 s
    PASS  slack        36 of 36 items passed, 369 s
    PASS  macros       7 of 7 items passed, 446 s
    PASS  gatesim      24 of 24 items passed, 572 s
    PASS  power        4 of 4 items passed, 740 s
    PASS  routing      6 of 6 items passed, 997 s
    PASS  clocks       16 of 16 items passed, 1090 s
    PASS  exceptions   3 of 3 items passed, 1090 s
    PASS  constrained  19 of 19 items passed, 1091 s
    PASS  sdc          21 of 21 items passed, 1102 s
    PASS  mutants      2 of 2 items passed, 1243 s
    PASS  ir           2 of 2 items passed, 1277 s
    PASS  lvs          7 of 7 items passed, 1721 s
    PASS  rtl          7 of 7 items passed, 2020 s
    PASS  drc          3 of 3 items passed, 3017 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS beaulor_mxe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
