Sign-off report excerpts
========================

These are the check lines of the whole sign-off runs that the README quotes, as the sign-off command printed them.

Tile, ``signoff run signoff/mxe_tile.toml -j 6 --record`` at commit abacbff::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 10 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  design       14 of 14 items passed, 38 s
    PASS  equiv        5 of 5 items passed, 43 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  lvs          7 of 7 items passed, 71 s
    PASS  parasitics   3 of 3 items passed, 89 s
    PASS  electrical   13 of 13 items passed, 89 s
    PASS  slack        30 of 30 items passed, 89 s
    PASS  corners      11 of 11 items passed, 89 s
    PASS  routing      6 of 6 items passed, 102 s
    PASS  rtl          5 of 5 items passed, 125 s
    PASS  exceptions   3 of 3 items passed, 220 s
    PASS  clocks       10 of 10 items passed, 220 s
    PASS  constrained  19 of 19 items passed, 220 s
    PASS  sdc          20 of 20 items passed, 220 s
    PASS  bench        15 of 15 items passed, 376 s
    PASS  crossings    2 of 2 items passed, 377 s
    PASS  power        3 of 3 items passed, 472 s
    PASS  coverage     3 of 3 items passed, 474 s
    PASS  ir           2 of 2 items passed, 521 s
    PASS  gatesim      24 of 24 items passed, 601 s
    PASS  drc          3 of 3 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 659 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mxe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Top, ``signoff run signoff/beaulor_mxe.toml -j 6 --record`` at commit 26a183b::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 31 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  grid         7 of 7 items passed, 193 s
    PASS  parasitics   3 of 3 items passed, 248 s
    PASS  electrical   13 of 13 items passed, 248 s
    PASS  slack        36 of 36 items passed, 250 s
    PASS  corners      11 of 11 items passed, 253 s
    PASS  crossings    7 of 7 items passed, 285 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  macros       7 of 7 items passed, 420 s
    PASS  clocks       16 of 16 items passed, 546 s
    PASS  constrained  19 of 19 items passed, 547 s
    PASS  exceptions   3 of 3 items passed, 547 s
    PASS  sdc          21 of 21 items passed, 549 s
    PASS  power        4 of 4 items passed, 554 s
    PASS  coverage     3 of 3 items passed, 607 s
    PASS  lvs          7 of 7 items passed, 629 s
    PASS  bench        16 of 16 items passed, 647 s
    PASS  rtl          6 of 6 items passed, 693 s
    PASS  ir           2 of 2 items passed, 829 s
    PASS  routing      6 of 6 items passed, 852 s
    PASS  gatesim      24 of 24 items passed, 895 s
    PASS  mutants      2 of 2 items passed, 1815 s
    PASS  drc          3 of 3 items passed, 2526 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beaulor_mxe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

