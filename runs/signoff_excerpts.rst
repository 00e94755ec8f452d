Sign-off report excerpts
========================

These are the check lines of the whole sign-off runs of make signoff from a fresh clone at commit 940184a, with the locked files beside it, as the sign-off command printed them, copied from the run's log. Both layouts equal those of the 1.7 release run at 04e7a1f (digests of the final DEF files).

Tile, ``signoff run signoff/mxe_tile.toml``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  size         2 of 2 items passed, 28 s
            note: the design has 17822 of the 52000 cells planned
    PASS  structure    6 of 6 items passed, 31 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  crossings    2 of 2 items passed, 66 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
    PASS  equiv        5 of 5 items passed, 80 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2]
    PASS  parasitics   3 of 3 items passed, 114 s
    PASS  electrical   13 of 13 items passed, 114 s
            note: neither Liberty nor the SDC limits fanout
    PASS  corners      11 of 11 items passed, 115 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        30 of 30 items passed, 115 s
    PASS  lvs          7 of 7 items passed, 126 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  routing      6 of 6 items passed, 144 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          6 of 6 items passed, 195 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2]
            note: not a full proof: 19 of 7569 compare points rest on 20000 random cycles (spare_g00_sdfh, spare_g01_sdfh, spare_g02_sdfh and 16 more)
    PASS  coverage     3 of 3 items passed, 273 s
    PASS  bench        15 of 15 items passed, 305 s
            note: tested through a level above, as beaulor_mxe_tb.dut.g_row[0].g_tile[0].u_tile, beaulor_mxe_tb.dut.g_row[0].g_tile[1].u_tile, beaulor_mxe_tb.dut.g_row[0].g_tile[2].u_tile, beaulor_mxe_tb.dut.g_row[0].g_tile[3].u_tile, beaulor_mxe_tb.dut.g_row[1].g_tile[0].u_tile and 11 more
    PASS  drc          3 of 3 items passed, 388 s
            note: the deck ran on 36 of the die's 56 windows; --seed draws others
            note: 10796 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 453 s
            note: survivor 18 (all): rtl/mxe_tile.sv:145: input_load_sel[1] stuck at 0 in 'input_load_sel == SELECT_BITS'(column)', in the logic of load_hit (Yosys's $eq, pin A, bit 1 of 3)
            note: survivor 21 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of element_write
            note: survivor 94 (control): rtl/mxe_tile.sv:352: reset_n_q stuck at 1 in 'reset_n_q & saturated', in the logic of out_saturated
            note: survivor 100 (control): rtl/mxe_tile.sv:189: reset_n_q stuck at 1 in 'if (!reset_n_q) begin', in the logic of partial_store
    PASS  exceptions   3 of 3 items passed, 518 s
    PASS  constrained  19 of 19 items passed, 518 s
    PASS  clocks       10 of 10 items passed, 518 s
    PASS  sdc          20 of 20 items passed, 519 s
    PASS  gatesim      24 of 24 items passed, 542 s
    PASS  power        3 of 3 items passed, 724 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 768 s
            note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 168 points of power.sources
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_macs_per_cycle=192 bench_peak_macs_per_cycle=192 bench_cycles=3792 bench_workload_start_ns=53.5 bench_workload_end_ns=3845.5 synth_cells=17866 die_area_um2=4996.9 core_area_um2=4695 cell_area_um2=2968.5 wire_length_um=1.1633e+05 power_mw=11.148 period_ns=1 setup_slack_ns=0.010143 hold_slack_ns=0.011797 timed_endpoints=10160 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mxe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top, ``signoff run signoff/beaulor_mxe.toml``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 43 s
            note: cells inside mxe_tile are not counted
    PASS  structure    7 of 7 items passed, 46 s
            note: constant outputs that are listed: 1
            note: unread inputs that are listed: 37
    PASS  placement    4 of 4 items passed, 46 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  crossings    7 of 7 items passed, 86 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: static/scan_in
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 114 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 51 more
    PASS  bench        16 of 16 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 180 s
    PASS  electrical   13 of 13 items passed, 180 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 181 s
            note: timed by the project's Liberty views as given, not flat: mxe_tile
    PASS  corners      11 of 11 items passed, 184 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  coverage     3 of 3 items passed, 191 s
    PASS  grid         7 of 7 items passed, 204 s
    PASS  macros       7 of 7 items passed, 373 s
    PASS  gatesim      24 of 24 items passed, 398 s
    PASS  power        4 of 4 items passed, 473 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each mxe_tile counts with the 11.15 mW of its own run
    PASS  clocks       16 of 16 items passed, 585 s
    PASS  constrained  19 of 19 items passed, 585 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  exceptions   3 of 3 items passed, 586 s
    PASS  sdc          21 of 21 items passed, 593 s
    PASS  routing      6 of 6 items passed, 623 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 810 s
            note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 48 points of power.sources
    PASS  lvs          7 of 7 items passed, 1044 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: mxe_tile
    PASS  mutants      2 of 2 items passed, 1299 s
            note: control: set aside by rule, without proof, and redrawn: 97. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 92 (control): rtl/mxe_stage_row.sv:137: u_queue.head_valid stuck at 1 in 'head_valid | stream_busy', in the logic of g_row[2].u_stage.control_enable
    PASS  rtl          7 of 7 items passed, 1302 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 51 more
            note: not a full proof: 33 of 18751 compare points rest on 20000 random cycles (spare_g01_sdfh, spare_g02_sdfh, spare_g03_sdfh and 30 more)
    PASS  drc          3 of 3 items passed, 1834 s
            note: the deck ran on 255 of the die's 1271 windows; --seed draws others
            note: 100804 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_macs_per_cycle=192 bench_peak_macs_per_cycle=192 bench_cycles=3792 bench_workload_start_ns=53.5 bench_workload_end_ns=3845.5 synth_cells=16556 die_area_um2=1.2368e+05 core_area_um2=1.2215e+05 cell_area_um2=5949.9 wire_length_um=1.3344e+06 power_mw=207.12 period_ns=1 setup_slack_ns=0.025653 hold_slack_ns=0.006355 timed_endpoints=27712 exceptions=15 excepted_endpoints=464 max_delays_ns=14.2 sustained_rate_ratio=1
    SIGNOFF PASS beaulor_mxe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
