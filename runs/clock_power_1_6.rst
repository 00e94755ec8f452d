Top clock network power, release 1.5 against 1.4
=================================================

Sign-off's power check reads the top's clock network at TT on the bench workload as 3.45 mW in release 1.4 and 3.56 mW in release 1.5, 106.7 uW more. This record finds where that rise sits. The before figures come from the 1.4 release run (``make signoff`` at 7796de4, the commit that the v1.4 release names), whose signed-off layout is the 1.3 base layers with the 1.4 change in metal (``eco/6_final.def``). The after figures come from the 1.5 release run (``make signoff`` at 4d3e92d), a new layout of the 1.4 RTL (``base/6_final.def``). Nothing was laid out again for this record.

How sign-off counts the clock network
-------------------------------------

Sign-off's power check groups the top's cells in a timer session of the functional mode with propagated clocks. Every instance with an output pin that carries a clock is a clock cell, and the clock figure is the sum of their internal, switching and leakage power from the check's per-instance table. Registers are sequential cells, so the internal power at a flop's clock pin is not in the clock figure. The switching power of a clock net, its wire and the clock pins on it, is charged to the cell that drives it. The tiles are macros and count apart.

``scripts/clock_power.py`` takes the same set of cells from the two runs' grouping logs, sums their rows of the per-instance tables, and sorts them into classes by the signed-off DEF: the trunk, the leaves at the tile pins, the strip root, the balance delays, the clock gates, the buffers that the tree builder put below the strip root, the ungated driver and each gate, and the ``hclk`` tree. A cell that fits none of these (a hold buffer on a clock net, for example) falls into a class of its own. The script fails when a file or row is missing or when the classes do not add up to sign-off's ``clock_power_mw``. It was seen to fail on two altered copies of the 1.5 inputs, one with the figure raised by 0.01 mW and one with a tree buffer's row removed. You can write the tables again with::

    scripts/clock_power.py \
        --run 1.4 REL14/signoff/beaulor_mxe REL14/beaulor_mxe/layout/results/asap7/beaulor_mxe/eco/6_final.def \
        --run 1.5 REL15/signoff/beaulor_mxe REL15/beaulor_mxe/layout/results/asap7/beaulor_mxe/base/6_final.def \
        --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib --table TABLES.rst

where ``REL14`` and ``REL15`` are the build folders of the two release runs.

Cause
-----

The whole rise is in the strip's clock trees. Below the strip root, the ungated driver and the 29 clock gates the tree builder left 233 buffers in 1.4 and 256 in 1.5, and these draw 108.9 uW more, 93.8 uW of internal power and 15.4 uW of switching. Every other class together draws 2.2 uW less. The extra buffers cost mainly internal power, about 3.8 uW of it for each buffer at a register leaf in both runs, while the switching follows the load of flops and wire, which hardly changed.

The builder ran with the same options and buffer list in both releases, and the buffer counts that it gives for each net at the tree stage add up to those of the final layouts (238 and 262 with ``hclk``), so later repairs left their number as it was. The registers behind each gate are the same within two. The trees changed in both directions. The store collection's gate went from 33 buffers to 44, its 1,039 registers spread over 38 leaves of 27 on average against 28 leaves of 37, and the trees of ``g_row[2]``'s payload gate (12 to 22), the skid command gate (1 to 6) and ``g_row[2]``'s control gate (2 to 5) grew too. The ungated registers' tree (13 to 9), ``g_row[3]``'s payload gate (17 to 13) and the head command gate (5 to 1) shrank. What the builder was given had changed. Release 1.5 laid the top out again from the 1.4 RTL, and its placement was repaired without SLVT cells. The setup repair after global placement added 5,705 buffers in 1.5 against 235 in 1.4 (the placement logs of the two runs). Which of these moved the builder's clusters was not isolated.

Before and after
----------------

The tables below were written by ``scripts/clock_power.py`` from the two release runs. Power is at TT on the bench workload, in uW.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells 1.4
     - Cells 1.5
     - 1.4 internal / switching / leakage, uW
     - 1.5 internal / switching / leakage, uW
     - Difference, uW
   * - Trunk: root, centre and quadrant drivers
     - 6
     - 6
     - 71.0 / 130.9 / 0.017
     - 71.1 / 128.6 / 0.017
     - -2.2
   * - Leaves at the tile clock pins
     - 16
     - 16
     - 45.3 / 40.0 / 0.012
     - 48.0 / 40.1 / 0.023
     - +2.9
   * - Strip root and ungated driver
     - 2
     - 2
     - 10.5 / 17.6 / 0.001
     - 10.5 / 17.5 / 0.001
     - -0.2
   * - Balance delays before the strip root
     - 7
     - 6
     - 10.1 / 3.0 / 0.001
     - 7.4 / 2.3 / 0.002
     - -3.4
   * - Balance delays before the groups
     - 147
     - 165
     - 219.3 / 72.2 / 0.550
     - 220.1 / 77.3 / 0.082
     - +5.4
   * - Clock gates
     - 29
     - 29
     - 24.8 / 23.9 / 0.007
     - 24.5 / 16.8 / 0.007
     - -7.3
   * - Strip tree buffers driving clock cells
     - 55
     - 63
     - 178.4 / 327.6 / 0.220
     - 212.6 / 365.3 / 0.056
     - +71.7
   * - Strip tree buffers driving registers
     - 178
     - 193
     - 678.4 / 1577.0 / 0.185
     - 738.0 / 1554.7 / 0.128
     - +37.2
   * - hclk tree buffers
     - 5
     - 6
     - 10.1 / 8.7 / 0.002
     - 12.0 / 9.3 / 0.002
     - +2.5
   * - Other cells on clock nets, such as hold buffers
     - 0
     - 0
     - 0.0 / 0.0 / 0.000
     - 0.0 / 0.0 / 0.000
     - +0.0
   * - Sum of the classes
     - 445
     - 486
     - 1247.9 / 2200.8 / 0.995
     - 1344.3 / 2211.9 / 0.320
     - +106.7
   * - Sign-off ``clock_power_mw``
     - 
     - 
     - 3449.7 total
     - 3556.4 total
     - +106.7

Cells by Vt flavour and size:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.4: flavour; size
     - 1.5: flavour; size
   * - Trunk: root, centre and quadrant drivers
     - L 2, R 4; BUFx24 6
     - L 2, R 4; BUFx24 6
   * - Leaves at the tile clock pins
     - L 5, R 11; BUFx6f 16
     - L 11, R 5; BUFx6f 16
   * - Strip root and ungated driver
     - R 2; BUFx12 2
     - R 2; BUFx12 2
   * - Balance delays before the strip root
     - R 7; BUFx3 7
     - L 3, R 3; BUFx2 3, BUFx3 3
   * - Balance delays before the groups
     - SL 57, L 13, R 77; BUFx2 28, BUFx3 119
     - L 85, R 80; BUFx2 55, BUFx3 110
   * - Clock gates
     - R 29; ICGx1 29
     - R 29; ICGx1 29
   * - Strip tree buffers driving clock cells
     - SL 5, L 5, R 45; BUFx4 2, BUFx8 22, BUFx12 31
     - L 12, R 51; BUFx4 1, BUFx8 28, BUFx12 34
   * - Strip tree buffers driving registers
     - SL 2, L 18, R 158; BUFx4 2, BUFx8 43, BUFx12 133
     - L 14, R 179; BUFx8 55, BUFx12 138
   * - hclk tree buffers
     - R 5; BUFx12 5
     - R 6; BUFx12 6
   * - Other cells on clock nets, such as hold buffers
     - none
     - none

The strip's trees by the cell that roots them, listed where the power moved by 5 uW or the buffer count by 3 or more (registers, buffers with the leaves among them, routed wire of the tree's nets, power of the tree's buffers):

.. list-table::
   :header-rows: 1

   * - Tree below
     - Registers
     - Buffers (leaves)
     - Tree wire, um
     - Power, uW
     - Difference, uW
   * - ``clk_strip_free``
     - 87 / 86
     - 13 (11) / 9 (7)
     - 759 / 565
     - 133.0 / 102.0
     - -31.1
   * - ``g_row[0].u_stage.u_control_gate.u_cell``
     - 22 / 22
     - 1 (1) / 2 (1)
     - 48 / 108
     - 13.0 / 19.2
     - +6.3
   * - ``g_row[1].u_stage.u_control_gate.u_cell``
     - 22 / 22
     - 1 (1) / 2 (1)
     - 86 / 113
     - 15.9 / 21.5
     - +5.6
   * - ``g_row[1].u_stage.u_payload_gate.u_cell``
     - 387 / 386
     - 13 (11) / 14 (12)
     - 1078 / 1063
     - 222.2 / 227.8
     - +5.6
   * - ``g_row[2].u_stage.u_control_gate.u_cell``
     - 22 / 22
     - 2 (1) / 5 (3)
     - 158 / 197
     - 23.0 / 42.4
     - +19.4
   * - ``g_row[2].u_stage.u_payload_gate.u_cell``
     - 387 / 386
     - 12 (10) / 22 (17)
     - 1081 / 1263
     - 222.3 / 253.6
     - +31.3
   * - ``g_row[3].u_stage.u_control_gate.u_cell``
     - 22 / 22
     - 5 (3) / 6 (4)
     - 272 / 313
     - 46.8 / 52.6
     - +5.8
   * - ``g_row[3].u_stage.u_payload_gate.u_cell``
     - 386 / 386
     - 17 (11) / 13 (11)
     - 1241 / 1096
     - 253.8 / 222.1
     - -31.7
   * - ``u_collect.g_stage[4].u_stage_gate.u_cell``
     - 14 / 14
     - 1 (1) / 2 (1)
     - 34 / 73
     - 9.7 / 16.5
     - +6.8
   * - ``u_collect.u_collect_gate.u_cell``
     - 1037 / 1039
     - 33 (28) / 44 (38)
     - 2147 / 2322
     - 551.3 / 618.1
     - +66.8
   * - ``u_collect.u_port_gate.u_cell``
     - 268 / 268
     - 12 (10) / 13 (11)
     - 1060 / 1172
     - 193.6 / 203.5
     - +9.9
   * - ``u_core_regs.g_counter[1].u_counter_gate.u_cell``
     - 34 / 35
     - 2 (1) / 6 (4)
     - 152 / 155
     - 0.1 / 0.2
     - +0.1
   * - ``u_core_regs.g_counter[4].u_counter_gate.u_cell``
     - 34 / 36
     - 7 (5) / 2 (1)
     - 181 / 144
     - 0.2 / 0.1
     - -0.1
   * - ``u_queue.u_head_cmd_gate.u_cell``
     - 31 / 31
     - 5 (4) / 1 (1)
     - 134 / 95
     - 39.8 / 18.2
     - -21.6
   * - ``u_queue.u_head_operand_gate.u_cell``
     - 515 / 516
     - 18 (14) / 20 (13)
     - 1521 / 1478
     - 308.9 / 316.1
     - +7.2
   * - ``u_queue.u_skid_cmd_gate.u_cell``
     - 32 / 31
     - 1 (1) / 6 (5)
     - 74 / 129
     - 17.3 / 43.0
     - +25.7
   * - ``u_queue.u_skid_operand_gate.u_cell``
     - 516 / 514
     - 17 (14) / 18 (13)
     - 1559 / 1544
     - 300.3 / 306.2
     - +5.9
   * - 15 other trees
     - 
     - 78 / 77
     - 
     - 429.2 / 428.9
     - -0.3

The spare flops are clocked from the leaves of the trees, so their clock pins are part of the leaf rows above. At 0.477 fF a pin, 0.7 V and every ``clk`` edge they draw at most 0.234 uW each:

.. list-table::
   :header-rows: 1

   * - Run
     - Spare flops
     - Driven by
     - Clock pins at every edge, at most uW
   * - 1.4
     - 42
     - Strip tree buffers driving registers 37, hclk tree buffers 5
     - 9.8
   * - 1.5
     - 42
     - Strip tree buffers driving registers 39, hclk tree buffers 3
     - 9.8

Relation to the 1.5 flow changes
--------------------------------

**Clock trim on R and L flavours.** The trim now stops at LVT. Every non-RVT clock cell in either layout is one of its steps. In 1.4 it took 127 steps on the group delays, 7 on the trunk and 37 on subtree cells. In 1.5, over its runs in the routed and the final stage, it took 85 on the group delays, 3 on the strip root's delays, 13 on the trunk and 26 on subtree cells. The trim changes flavours alone, not the number or size of cells. In 1.4 it made 57 delay cells and 7 tree buffers SLVT, in 1.5 none. In their place more cells are LVT, 88 delay cells against 13, 11 tile leaves against 5 and 26 tree buffers against 23. The clock network's leakage fell from 0.995 to 0.320 uW, and the leaves at the tile pins drew 2.9 uW more.

**Balance delays.** The balance at the tree stage, not the trim, decides how many delay cells there are and their sizes. On the new trees it put in 171 cells against 154, more of them BUFx2 (58 against 28), for nearly the same total shortfall (the 30 groups started 267.6 ps short of their targets on average, against 266.1 ps). With LVT in place of SLVT the delay cells averaged 1.80 uW against 1.98 uW, so the 17 more cells cost 2.0 uW in all.

**Hold repair after routing.** No cell other than the clock distribution's own drives a clock net in either layout, so there is no hold buffer and none of the library's delay cells that the routed repair may use. The move of the hold repair changed nothing in the clock figure.

**Vt recovery.** Recovery keeps every cell on a clock net as it is. Its log counts 30 clock cells and 77 cells kept from repair in 1.4, 26 and 101 in 1.5, which are the LVT and SLVT tree buffers and the LVT or SLVT trunk, leaves and delays of the table above.

**Dont-use lists.** The top's repairs before routing take no SLVT cell, and the tree builder takes its RVT buffers from its own list, so the clock cells are touched only through the placement, as described under Cause. The repair on the routed layout may take SLVT cells again, and it left none on the clock network.

**Clock gates.** Their switching fell by 7.1 uW, on the short nets from each gate to the first buffer of its tree, which follow the new trees.

Report lines
------------

Sign-off's report of each run (``report.json``, figures)::

    1.4  "clock_power_mw": 3.449728371794553
    1.5  "clock_power_mw": 3.5564480103082996

The clock tree stage's balance (``flow/beaulor_mxe/clock_balance.tcl``) and the trim (``flow/beaulor_mxe/clock_trim.tcl``)::

    1.4  clock balance: 7 delay cells before the strip's root, 147 before groups
    1.4  clock trim: 0 steps on the strip's root delays, 127 on the groups' delays
    1.4  clock trim: 37 cells of late groups' subtrees made faster
    1.5  clock balance: 6 delay cells before the strip's root, 165 before groups
    1.5  clock trim: 3 steps on the strip's root delays, 76 on the groups' delays      (routed stage)
    1.5  clock trim: 0 steps on the strip's root delays, 9 on the groups' delays       (final stage)

Vt recovery (``flow/vt_recovery.tcl``)::

    1.4  vt_recovery: candidates: 6359 SLVT and LVT cells; kept as they are: port_path 808 physical 17328 dont_touch 77 clock 30
    1.5  vt_recovery: candidates: 5452 SLVT and LVT cells; kept as they are: physical 12830 dont_touch 101 clock 26

``scripts/clock_power.py`` on the two runs::

    clock_power: 1.4: classes sum to 3.449728 mW, sign-off's clock_power_mw 3.449728
    clock_power: 1.5: classes sum to 3.556448 mW, sign-off's clock_power_mw 3.556448
    clock_power: 1.4: 0 other cells on clock nets, 42 spare flops on the trees
    clock_power: 1.5: 0 other cells on clock nets, 42 spare flops on the trees
    PASS clock_power: classes equal sign-off's clock network power in both runs, 3.450 and 3.556 mW (+106.7 uW)

Release 1.6
-----------

A first release run of 1.6 (``make signoff`` at c6e7a50) read the top's clock network at 3.78 mW, 334.9 uW above 1.4 and 228.2 uW above 1.5. The rise sits again in the strip's trees: the tree builder left 373 buffers below the strip root, the ungated driver and the gates, against 233 in 1.4 and 256 in 1.5, and more in nearly every tree, small ones included (22 registers of a staging row's control gate took 6 or 7 buffers against 1). The builder's options and buffer list were the same. Its input changed: the tile's views, now written from sign-off's extraction, the queue's six port-enabled gates in SLVT, and the AHB register block's spare flops on ``hclk``. Which of these moved it was not isolated. The tables below were written by ``scripts/clock_power.py`` from the 1.4 release run and that run. The release run at 3b6c8a6, whose layout inputs are those of c6e7a50 (the commits between change documents and the flat timing check alone), gave the same sign-off figures, 3.784643 mW of clock network among them; its build was not passed through the script again, because the 1.4 run's build folder was no longer at hand::

    clock_power: 1.4: classes sum to 3.449728 mW, sign-off's clock_power_mw 3.449728
    clock_power: 1.6: classes sum to 3.784643 mW, sign-off's clock_power_mw 3.784643
    PASS clock_power: classes equal sign-off's clock network power in both runs, 3.450 and 3.785 mW (+334.9 uW)

.. Tables written by scripts/clock_power.py

.. list-table::
   :header-rows: 1

   * - Class
     - Cells 1.4
     - Cells 1.6
     - 1.4 internal / switching / leakage, uW
     - 1.6 internal / switching / leakage, uW
     - Difference, uW
   * - Trunk: root, centre and quadrant drivers
     - 6
     - 6
     - 71.0 / 130.9 / 0.017
     - 70.6 / 125.2 / 0.017
     - -6.1
   * - Leaves at the tile clock pins
     - 16
     - 16
     - 45.3 / 40.0 / 0.012
     - 47.4 / 40.1 / 0.021
     - +2.2
   * - Strip root and ungated driver
     - 2
     - 2
     - 10.5 / 17.6 / 0.001
     - 10.6 / 22.9 / 0.001
     - +5.4
   * - Balance delays before the strip root
     - 7
     - 6
     - 10.1 / 3.0 / 0.001
     - 8.8 / 2.4 / 0.002
     - -1.9
   * - Balance delays before the groups
     - 147
     - 160
     - 219.3 / 72.2 / 0.550
     - 226.4 / 78.2 / 0.101
     - +12.6
   * - Clock gates
     - 29
     - 29
     - 24.8 / 23.9 / 0.007
     - 25.7 / 24.0 / 0.163
     - +1.1
   * - Strip tree buffers driving clock cells
     - 55
     - 87
     - 178.4 / 327.6 / 0.220
     - 285.0 / 434.7 / 0.092
     - +213.6
   * - Strip tree buffers driving registers
     - 178
     - 286
     - 678.4 / 1577.0 / 0.185
     - 893.4 / 1468.0 / 0.168
     - +106.1
   * - hclk tree buffers
     - 5
     - 8
     - 10.1 / 8.7 / 0.002
     - 11.4 / 9.2 / 0.002
     - +1.9
   * - Other cells on clock nets, such as hold buffers
     - 0
     - 0
     - 0.0 / 0.0 / 0.000
     - 0.0 / 0.0 / 0.000
     - +0.0
   * - Sum of the classes
     - 445
     - 600
     - 1247.9 / 2200.8 / 0.995
     - 1579.4 / 2204.7 / 0.568
     - +334.9
   * - Sign-off ``clock_power_mw``
     - 
     - 
     - 3449.7 total
     - 3784.6 total
     - +334.9

.. list-table::
   :header-rows: 1

   * - Class
     - 1.4: flavour; size
     - 1.6: flavour; size
   * - Trunk: root, centre and quadrant drivers
     - L 2, R 4; BUFx24 6
     - L 2, R 4; BUFx24 6
   * - Leaves at the tile clock pins
     - L 5, R 11; BUFx6f 16
     - L 10, R 6; BUFx6f 16
   * - Strip root and ungated driver
     - R 2; BUFx12 2
     - R 2; BUFx12 2
   * - Balance delays before the strip root
     - R 7; BUFx3 7
     - L 2, R 4; BUFx3 6
   * - Balance delays before the groups
     - SL 57, L 13, R 77; BUFx2 28, BUFx3 119
     - L 102, R 58; BUFx2 30, BUFx3 130
   * - Clock gates
     - R 29; ICGx1 29
     - SL 6, R 23; ICGx1 29
   * - Strip tree buffers driving clock cells
     - SL 5, L 5, R 45; BUFx4 2, BUFx8 22, BUFx12 31
     - L 20, R 67; BUFx4 11, BUFx8 29, BUFx12 47
   * - Strip tree buffers driving registers
     - SL 2, L 18, R 158; BUFx4 2, BUFx8 43, BUFx12 133
     - L 30, R 256; BUFx8 201, BUFx12 85
   * - hclk tree buffers
     - R 5; BUFx12 5
     - R 8; BUFx8 7, BUFx12 1
   * - Other cells on clock nets, such as hold buffers
     - none
     - none

.. list-table::
   :header-rows: 1

   * - Tree below
     - Registers
     - Buffers (leaves)
     - Tree wire, um
     - Power, uW
     - Difference, uW
   * - ``clk_strip``
     - 0 / 0
     - 4 (0) / 6 (0)
     - 174 / 185
     - 34.9 / 41.1
     - +6.2
   * - ``clk_strip_free``
     - 87 / 85
     - 13 (11) / 16 (11)
     - 759 / 468
     - 133.0 / 124.2
     - -8.9
   * - ``g_row[0].u_stage.u_control_gate.u_cell``
     - 22 / 22
     - 1 (1) / 6 (4)
     - 48 / 135
     - 13.0 / 43.0
     - +30.0
   * - ``g_row[0].u_stage.u_payload_gate.u_cell``
     - 385 / 386
     - 19 (13) / 29 (23)
     - 1189 / 1198
     - 266.5 / 274.6
     - +8.1
   * - ``g_row[1].u_stage.u_control_gate.u_cell``
     - 22 / 22
     - 1 (1) / 7 (5)
     - 86 / 158
     - 15.9 / 48.5
     - +32.6
   * - ``g_row[1].u_stage.u_payload_gate.u_cell``
     - 387 / 386
     - 13 (11) / 19 (13)
     - 1078 / 989
     - 222.2 / 245.5
     - +23.3
   * - ``g_row[2].u_stage.u_control_gate.u_cell``
     - 22 / 22
     - 2 (1) / 7 (5)
     - 158 / 170
     - 23.0 / 47.9
     - +24.9
   * - ``g_row[2].u_stage.u_payload_gate.u_cell``
     - 387 / 387
     - 12 (10) / 16 (11)
     - 1081 / 1185
     - 222.3 / 250.2
     - +28.0
   * - ``g_row[3].u_stage.u_control_gate.u_cell``
     - 22 / 23
     - 5 (3) / 9 (7)
     - 272 / 308
     - 46.8 / 63.8
     - +16.9
   * - ``g_row[3].u_stage.u_payload_gate.u_cell``
     - 386 / 385
     - 17 (11) / 24 (16)
     - 1241 / 1125
     - 253.8 / 280.9
     - +27.1
   * - ``port hclk``
     - 55 / 55
     - 5 (4) / 8 (7)
     - 109 / 135
     - 18.7 / 20.6
     - +1.9
   * - ``u_collect.g_stage[3].u_stage_gate.u_cell``
     - 15 / 14
     - 1 (1) / 1 (1)
     - 60 / 20
     - 13.1 / 7.6
     - -5.4
   * - ``u_collect.u_collect_gate.u_cell``
     - 1037 / 1040
     - 33 (28) / 56 (47)
     - 2147 / 2169
     - 551.3 / 587.5
     - +36.2
   * - ``u_collect.u_port_gate.u_cell``
     - 268 / 266
     - 12 (10) / 16 (14)
     - 1060 / 1069
     - 193.6 / 192.2
     - -1.4
   * - ``u_core_regs.g_counter[0].u_counter_gate.u_cell``
     - 35 / 35
     - 1 (1) / 7 (6)
     - 97 / 84
     - 18.4 / 37.1
     - +18.6
   * - ``u_core_regs.g_counter[1].u_counter_gate.u_cell``
     - 34 / 35
     - 2 (1) / 9 (7)
     - 152 / 154
     - 0.1 / 0.2
     - +0.1
   * - ``u_core_regs.g_counter[2].u_counter_gate.u_cell``
     - 34 / 34
     - 2 (1) / 8 (6)
     - 131 / 136
     - 22.6 / 45.8
     - +23.2
   * - ``u_core_regs.g_counter[3].u_counter_gate.u_cell``
     - 35 / 35
     - 1 (1) / 9 (8)
     - 84 / 90
     - 0.1 / 0.2
     - +0.1
   * - ``u_core_regs.u_read_gate.u_cell``
     - 32 / 33
     - 1 (1) / 6 (5)
     - 62 / 53
     - 0.0 / 0.1
     - +0.0
   * - ``u_issue.u_beat_gate.u_cell``
     - 14 / 15
     - 1 (1) / 4 (3)
     - 53 / 76
     - 9.4 / 23.9
     - +14.5
   * - ``u_queue.u_head_cmd_gate.u_cell``
     - 31 / 33
     - 5 (4) / 7 (6)
     - 134 / 134
     - 39.8 / 52.0
     - +12.2
   * - ``u_queue.u_head_operand_gate.u_cell``
     - 515 / 513
     - 18 (14) / 25 (21)
     - 1521 / 1465
     - 308.9 / 304.7
     - -4.2
   * - ``u_queue.u_skid_cmd_gate.u_cell``
     - 32 / 31
     - 1 (1) / 8 (7)
     - 74 / 147
     - 17.3 / 46.0
     - +28.6
   * - ``u_queue.u_skid_operand_gate.u_cell``
     - 516 / 517
     - 17 (14) / 23 (19)
     - 1559 / 1530
     - 300.3 / 309.1
     - +8.8
   * - 8 other trees
     - 
     - 51 / 55
     - 
     - 55.4 / 55.5
     - +0.1

.. list-table::
   :header-rows: 1

   * - Run
     - Spare flops
     - Driven by
     - Clock pins at every edge, at most uW
   * - 1.4
     - 42
     - Strip tree buffers driving registers 37, hclk tree buffers 5
     - 9.8
   * - 1.6
     - 42
     - Strip tree buffers driving registers 38, hclk tree buffers 4
     - 9.8

What was not checked
--------------------

- Which input made the tree builder build 23 more buffers in the strip's trees (the 1.4 RTL in place of the 1.3 base layers, the SLVT bar on the placement's repairs, or the new placement as such). No layout was built to separate them.
- Whether repairs resized tree buffers between the tree stage and the final layout. Only their numbers were compared.
- How often each gate opened in the two workload runs. A gate that opens more often draws more in its tree with no change of cells, and the per-tree figures above do not separate the two.
- The spare flops' clock pins are bounded at full rate, not computed.
- The script's failures were seen on altered copies kept in a build folder. No bad input is kept under ``tests/cases``, and no make target runs the script.
