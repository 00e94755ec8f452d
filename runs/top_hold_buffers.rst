Top hold buffers
================

The top's layout that passed sign-off at the 79.92 um tile outline held 16,135 hold buffers, 8,543 from the repair after the clock tree and 7,592 from the repair after global route. Its own registers saw 817 ps of insertion delay at SS. This record finds where those buffers sat, why, and what was changed.

Where the buffers were
----------------------

``scripts/hold_buffers.py`` walks from each buffer named ``hold*`` in the routed netlist back through buffers to the launching register, tile or port, and forward to every capturing pin. The largest groups on that layout:

.. list-table:: Hold buffers by path, before
   :header-rows: 1

   * - Buffers
     - From
     - To
   * - 6,000
     - top registers (queue, staging, store collection, core registers)
     - scan inputs (SI) of top registers
   * - 6,650
     - top logic gates (the store merge and the queue's input multiplexers)
     - D inputs of store collection (3,331), queue (2,747) and staging (563) registers
   * - 3,300
     - ports op_col, ld_data, op_row, cmd_data
     - D inputs of the queue's skid and head registers
   * - 180
     - other pairs, none over 104

Two causes stood out in the logs of that run:

* The repair after global route found 600 endpoints with hold violations, worst -13.5 ps. It had them all above the 10 ps margin by its twelfth pass, with 2,680 buffers, and then went on to 7,592 with the worst slack unchanged at +11.1 ps. The layout tool's hold repair by default keeps extra slack at endpoints that already meet the margin.
* The scan stitching ordered each chain by location alone. Consecutive flops then hung on different gated branches of the clock tree (29 clock gates), and every such shift hop was a hold path across branches. Before the first repair, 3,670 endpoints missed hold at FF, worst -91 ps on ``u_core_regs.g_counter[0].low_q[5]/SI``, for a TNS of -46.1 ns.

Clock arrivals at the worst path
--------------------------------

The worst hold path left after repair, at FF in the functional mode, runs from an operand input to a queue register behind a clock gate. Sign-off, on the rebuilt layout:

.. code-block:: text

   Startpoint: op_col[3] (input port clocked by clk)
   Endpoint: u_queue.head_col[3]$_DFF_P_
     0.2959 ^ clkbuf_leaf_20_clk/Y          launch reference, early derate
     0.3853 ^ u_queue.head_ld[149]/CLK      mean arrival taken as the reference pin
     0.3901 v op_col[3] (in)                input delay 0 (budget minimum)
     0.4584 v u_queue.head_col[3]/D         data arrival
     0.3340 ^ clkbuf_leaf_20_clk/Y          capture, late derate
     0.4363 ^ u_queue.head_col[3]/CLK
     0.0080   clock uncertainty
     0.0000   clock reconvergence pessimism
     0.0078   library hold time
     0.0063   slack (MET)

The clock paths share the trunk down to ``clkbuf_leaf_20_clk``, where the 5% derates already put the capture 38 ps after the launch reference. No reconvergence credit applies, because the launch is the input delay's reference pin and not a register. The capture register also sits behind the operand clock gate, 51 ps after the mean arrival that the input budget counts from. An input with the budget's minimum delay of 0 must therefore be about 60 ps slow at FF, and an input buffer alone gives about 20 ps. Those paths keep their hold buffers: they are required by the port budget and the OCV on the shared trunk.

Fix
---

* The chains are now stitched gate by gate (``flow/beaulor_mxe/scan_stitch.tcl``). Each chain takes the flops of one clock gate in a row, gates in order of their mean height, and runs in columns within a gate.
* Both hold repairs of the top run with the layout tool's option that leaves endpoints meeting the margin alone (``tools/top.mk``).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before (79.92 um tile, last sign-off pass)
     - After (77.112 um tile, rebuilt)
   * - Endpoints missing hold before the first repair
     - 3,670, TNS -46.1 ns
     - 1,555, TNS -38.9 ns
   * - Hold buffers after the clock tree
     - 8,543
     - 4,199
   * - Hold buffers after global route
     - 7,592
     - 215
   * - Hold buffers on shift paths (SI)
     - about 6,000
     - 21
   * - Hold buffers from ports to the queue, direct
     - 3,300
     - 3,086
   * - Hold buffers from gates to register D inputs
     - 6,650
     - 1,220, of them 1,141 behind the queue's input multiplexers
   * - Top's own placed cells
     - 58,536
     - 46,871
   * - Hold WNS at FF, sign-off ``slack`` item
     - +9.8 ps
     - +6.3 ps
   * - Top power at TT, sign-off ``power`` item
     - 214 mW
     - see runs/signoff.csv
   * - Mean insertion delay of the strip's registers at SS
     - 806 ps
     - 817 ps

The hold WNS fell from +9.8 to +6.3 ps because the repair no longer keeps slack beyond the 10 ps margin, and detailed routing takes a few ps of it back. The power figure after the change comes from the final sign-off run recorded in runs/signoff.csv.

What is open
------------

The insertion delay did not change. It is set by the trunk to the tiles (tile clock pins at 469 to 495 ps at SS) plus the tile's own 286 ps, because the strip's registers are balanced to the tiles' registers for the staging and store paths. A faster trunk, or registers on the port paths clocked ahead of the rest of the strip, would shorten the shared path that the derates act on and remove most of the remaining input hold buffers. Neither was tried.
