Sign-off report excerpts
========================

These are the check lines of the whole sign-off runs of make signoff from a fresh clone at commit 7319b19, as the sign-off command printed them (time stamps added by the run's log).

Tile, ``signoff run signoff/mxe_tile.toml``::

    13:29:18 N/A   frozen       the configuration freezes nothing
    13:29:18 N/A   rebuilt      no [[rebuilt]] view is listed
    13:29:18 N/A   lock         there is no ../shared/lock, so nothing was compared
    13:29:22 N/A   macros       the layout holds no macro
    13:29:22 N/A   antenna      the kit has no antenna rules
    13:29:25 PASS  placement    4 of 4 items passed, 7 s
    13:29:30 PASS  grid         7 of 7 items passed, 12 s
    13:29:36 PASS  size         2 of 2 items passed, 18 s
    13:29:38 PASS  structure    6 of 6 items passed, 20 s
    13:30:01 PASS  design       14 of 14 items passed, 44 s
    13:30:03 PASS  crossings    2 of 2 items passed, 45 s
    13:30:09 PASS  equiv        5 of 5 items passed, 51 s
    13:30:14 PASS  parasitics   3 of 3 items passed, 56 s
    13:30:15 PASS  electrical   13 of 13 items passed, 57 s
    13:30:15 PASS  corners      11 of 11 items passed, 57 s
    13:30:15 PASS  slack        30 of 30 items passed, 57 s
    13:30:24 PASS  rtl          5 of 5 items passed, 66 s
    13:30:29 PASS  bench        15 of 15 items passed, 71 s
    13:30:30 PASS  routing      6 of 6 items passed, 72 s
    13:30:32 PASS  lvs          7 of 7 items passed, 74 s
    13:30:45 PASS  coverage     3 of 3 items passed, 87 s
    13:32:01 PASS  exceptions   3 of 3 items passed, 163 s
    13:32:01 PASS  constrained  19 of 19 items passed, 163 s
    13:32:01 PASS  clocks       10 of 10 items passed, 163 s
    13:32:01 PASS  sdc          20 of 20 items passed, 163 s
    13:32:43 PASS  drc          3 of 3 items passed, 205 s
    13:33:05 PASS  mutants      2 of 2 items passed, 227 s
    13:33:27 PASS  gatesim      24 of 24 items passed, 249 s
    13:35:20 PASS  power        3 of 3 items passed, 362 s
    13:35:45 PASS  ir           2 of 2 items passed, 387 s
    13:35:45 N/A   levels       no macro is a hardened block with a gds and no netlist
    13:35:45 N/A   goals        no [[goal]] has a bound
    13:35:45 N/A   faults       no [[fault]] is listed for this run
    13:35:45 PASS  record       19 of 19 items passed, 0 s
    13:35:45 SIGNOFF PASS mxe_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

Top, ``signoff run signoff/beaulor_mxe.toml``::

    13:39:50 N/A   rebuilt      no [[rebuilt]] view is listed
    13:39:50 N/A   lock         there is no ../shared/lock, so nothing was compared
    13:39:50 N/A   frozen       the configuration freezes nothing
    13:40:09 N/A   antenna      the kit has no antenna rules
    13:40:18 PASS  size         2 of 2 items passed, 29 s
    13:40:23 PASS  structure    7 of 7 items passed, 33 s
    13:40:25 PASS  placement    4 of 4 items passed, 35 s
    13:40:40 PASS  design       14 of 14 items passed, 50 s
    13:40:50 PASS  equiv        6 of 6 items passed, 60 s
    13:40:51 PASS  crossings    7 of 7 items passed, 61 s
    13:41:54 PASS  bench        16 of 16 items passed, 124 s
    13:41:55 PASS  parasitics   3 of 3 items passed, 125 s
    13:41:56 PASS  electrical   13 of 13 items passed, 126 s
    13:41:57 PASS  slack        36 of 36 items passed, 127 s
    13:41:57 PASS  corners      11 of 11 items passed, 127 s
    13:42:11 PASS  coverage     3 of 3 items passed, 142 s
    13:42:35 PASS  grid         7 of 7 items passed, 165 s
    13:44:00 PASS  macros       7 of 7 items passed, 250 s
    13:44:49 PASS  gatesim      24 of 24 items passed, 299 s
    13:45:11 PASS  power        4 of 4 items passed, 322 s
    13:46:38 PASS  clocks       16 of 16 items passed, 409 s
    13:46:39 PASS  constrained  19 of 19 items passed, 409 s
    13:46:39 PASS  exceptions   3 of 3 items passed, 410 s
    13:46:45 PASS  sdc          21 of 21 items passed, 415 s
    13:47:02 PASS  routing      6 of 6 items passed, 432 s
    13:48:17 PASS  ir           2 of 2 items passed, 508 s
    13:51:34 PASS  lvs          7 of 7 items passed, 704 s
    13:51:54 PASS  rtl          6 of 6 items passed, 724 s
    13:55:40 PASS  mutants      2 of 2 items passed, 950 s
    14:00:20 PASS  drc          3 of 3 items passed, 1230 s
    14:00:20 PASS  levels       1 of 1 items passed, 0 s
    14:00:20 PASS  goals        3 of 3 items passed, 0 s
    14:00:20 N/A   faults       no [[fault]] is listed for this run
    14:00:20 PASS  record       21 of 21 items passed, 0 s
    14:00:20 SIGNOFF PASS beaulor_mxe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Lock is not applicable in these runs because the clone had no locked limits beside it. The limits in signoff/ are the locked ones, and a whole tile run in the working checkout passed its lock check.
