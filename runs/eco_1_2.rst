Release 1.2 ECO
===============

Release 1.2 adds two sticky flags to ``FLAGS``, ``SAT_ACC0`` (bit 2) and ``SAT_ACC1`` (bit 3), set by a saturating update of accumulator tile 0 or 1, and raises the ``ID`` revision to 0x02 (0x4D580206). The change was made in the RTL (``rtl/mxe_core_regs.sv``, ``mxe_ahb_regs.sv``, ``mxe_pkg.sv``, ``beaulor_mxe.sv``) and then brought into the routed 1.1 top by an ECO, as a taped-out block takes a change. The tile does not change: its netlist synthesized from the 1.2 RTL has the same content hash as 1.1's, so its layout, views and sign-off are those of 1.1.

The delay line that tells the tiles apart follows from the pipeline. A MAC issued at edge I writes at edge I + 4, where each tile registers its saturation. ``saturated_row_q`` and ``saturated_q`` take it at edges I + 5 and I + 6, so the issue stage's accumulator select goes through seven registers (``acc_q``) to meet ``saturated_q``. Each new flag is then set one edge later, 3 cycles after the update, as ``SATURATED`` is.

Before is the 1.1 release run (``make signoff`` at 033937b). After is the ``make signoff`` of release 1.2 from a fresh clone with an empty build folder at commit 6470f8a, unless a row names another run. Its layouts are those of the run at 4322b4b, the commit before, which passed every check but the top's record of its figures (8 more excepted endpoints, the new crossing registers); 6470f8a records them.

The base
--------

The ECO starts from the 1.1 layout, rebuilt by ``make``. ``eco/base`` holds the 1.1 text of the four RTL files that the change touched, and the top's synthesis reads them in place of their 1.2 versions. The synthesized netlist has the same content hash as one built from the 1.1 tree (acdf4c75...), and the rebuilt layout is that of 1.1: 45,073 own cells (165 SLVT, 505 LVT, 44,403 RVT), leakage 46.55 to 8.79 uW across Vt recovery, the same layout picture, and a sign-off slack run on the rebuilt base (``--only slack``, development build) read setup +16.0 ps and hold +7.5 ps, 1.1's figures.

The patch
---------

``eco/derive_patch.py`` reads both synthesized netlists and the cells' functions from the kit's Liberty. It simulates both from the same random values of every register, port and tile output (4 rounds of 2,048 patterns) and compares each register's next state and each output. The new registers and those whose next state differs are the targets: the 11 new registers and 4 changed ones, ``u_core_regs.rdata[2]`` and ``rdata[3]`` (the ``FLAGS`` read), and ``u_ahb_regs.hrdata[8]`` and ``hrdata[9]`` (the ``ID`` revision). No output changed outside registers. The patch holds the targets' fan-in cones from the 1.2 netlist, cut at registers, ports and tile outputs, and is committed as ``eco/patch_1_2.tcl`` with its generator; ``make eco-patch`` fails when it is not the patch of the current RTL.

``eco/apply_patch.tcl`` applies it to the routed 1.1 database in one session:

* The base's extracted parasitics are read, and each 1.1 register that the patch reads drives it through a new BUFx2 on the net of its buffer tree whose driver has the most setup slack. Ports that had no input buffer (``hwdata[2]`` and ``hwdata[3]``) get one beside the pin.
* Fillers are removed, the incremental global route is opened, the cells are created and the changed registers' D pins are moved to the new cones. Gates that then drive nothing are removed: the old read-multiplexer and ``ID`` cells of the four changed registers, 10 in all.
* Each new cell goes to the mean of the pins that it connects, and the legalizer runs with every 1.1 cell locked. Each new register is swapped for its scan twin and takes the clock leaf, scan enable and chain position of the nearest 1.1 register on the same clock: the 9 ``clk`` registers go into chain 49 (698 to 707 registers), the 2 ``hclk`` registers into chain 55 (48 to 50).
* The constraints are read again, so that their crossing exceptions name the new ``req_wdata`` bits, and hold buffers go before patched register pins that miss the flow's 15 ps margin: 4 (two on the new ``hwdata`` inputs, two before ``acc_q[0]``, whose launch in the queue is clocked 130 ps earlier).
* The wires of every net whose pins changed are removed, the global route is closed and the detailed route runs, then fillers. The final stage writes the database, DEF, SPEF and GDS without Vt recovery and clock trim, which would change 1.1 cells.

.. list-table:: Cells of the patch
   :header-rows: 1

   * - Cell
     - Count
     - Role
   * - SDFHx1_ASAP7_75t_R
     - 11
     - ``acc_q[6:0]``, ``flags[3:2]``, ``req_wdata[3:2]``
   * - BUFx2_ASAP7_75t_R
     - 33
     - 27 buffers at the 1.1 registers that the patch reads, 2 input buffers, 4 hold buffers
   * - INVx1_ASAP7_75t_R
     - 33
     - register outputs into the cones (the registers store D at QN inverted), the delay line
   * - Other logic (AND, OR, AO, OA, NAND, NOR; one INVx5 SLVT for the reset)
     - 33
     - the four new and changed D cones, the ``FLAGS`` read bits and the ``ID`` bits
   * - Removed
     - 10
     - 4 AO221x1 and AO32x1, 4 INVx1, 2 OA332x1 of the old cones

.. image:: ../doc/images/beaulor_mxe_eco_1_2.png
   :alt: The west strip around the patched cells, with the 110 added cells highlighted

The picture shows the strip's southwest part with the wires hidden and the 110 added cells highlighted (``make eco-image``, ``eco/eco_image.tcl``): the ``ID`` and ``hrdata`` cells at the south edge by the AHB pins, the ``FLAGS`` read and the new flags higher up, and the taps beside the registers that the patch reads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
     - Target
   * - Top setup / hold WNS over every corner and mode (sign-off ``slack``)
     - +16.0 / +7.5 ps
     - +16.0 / +7.7 ps
     - setup >= 0, hold >= +7.5 ps: met
   * - Tile
     - SIGNOFF PASS, +15.5 / +9.8 ps
     - SIGNOFF PASS, +15.5 / +9.8 ps (same layout)
     - unchanged: met
   * - 1.1 cells moved (``frozen``, ``cells_moved``)
     -
     - 0
     - 0: met
   * - Cells added, removed, resized; nets rerouted (``frozen``)
     -
     - 110, 10, 0; 209
     - reported
   * - Top hold buffers (``scripts/hold_buffers.py``)
     - 2,742
     - 2,742 of 1.1, and 4 on patched nets (``eco_hold*``)
     - not above 1.1's plus the new ones: met
   * - Power at TT, bench workload (sign-off ``power``)
     - 207.1 mW
     - 207.1 mW
     - reported
   * - Run time, from the 1.1 database to the patched GDS
     -
     - 77 s from the 1.2 RTL to the patched GDS: synthesis 9 s, patch 13 s, application, route, final stage and GDS 54 s; the top's own flow from synthesis to GDS, Vt recovery included, took 5.0 minutes in the same run (times from the files' dates, with CI running beside it)
     - reported

The worst setup path is still the command input into a queue clock gate (+16.0 ps). The reset path from ``u_reset_sync.core_rst_n`` to the tiles went from +28.2 to +21.8 ps at SS: 5 of the 9 new ``clk`` registers (``acc_q[5:1]``) joined the clock leaf that also clocks the reset register. The leaf buffer drives 21 pins instead of 16, so the register's clock arrives 4.2 ps later with a slew of 47 instead of 39 ps, and its output 6.4 ps later (sign-off setup reports at SS, the base's from the slack run on the rebuilt base)::

    1.1  16   19.7517    0.0390    0.0695    0.6247 ^ clkbuf_leaf_2_clk_strip_free_clk/Y (BUFx12_ASAP7_75t_R)
    1.1   1    0.5230    0.0278    0.0858    0.7131 v u_reset_sync.core_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    1.2  21   26.1874    0.0466    0.0733    0.6285 ^ clkbuf_leaf_2_clk_strip_free_clk/Y (BUFx12_ASAP7_75t_R)
    1.2   1    0.5230    0.0279    0.0880    0.7195 v u_reset_sync.core_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    1.2                                       0.0218   slack (MET)

Two earlier applications were judged by sign-off runs without the bench on the development build:

* The patch read each 1.1 register at its output pin. ``electrical`` failed on ``port_buffers`` (``hwdata[2]`` and ``hwdata[3]`` met logic with no buffer), and ``slack`` on the reset path, -71.3 ps at SS, because the reset register's weak output (SDFHx1) drove a second, distant load.
* A buffer beside each register at its output pin, and input buffers on the two ports: every check but the bench's passed, with setup +5.9 ps on the same path, the register's output still carrying the buffer's pin and its wire.

Reading each register at the slackest net of its buffer tree moved the reset's extra load onto a branch with 425 ps to spare, and the path came back to +21.8 ps.

The ECO session's own timing, on the placement's wire estimate, gave the patched ends setup slack of at least +584.6 ps at SS and hold slack of at least +22.4 ps at FF (``build/beaulor_mxe/eco/eco.rpt``). The router finished with 0 violations after 3 iterations.

This is not a metal-only change. The 1.1 layout has no spare cells, so the patch takes free sites in the base layers, and the ``frozen`` check keeps placement, not ``base_layers``. A metal-only change would need spare gates and registers placed in the strip before routing, of each kind that such patches use, with inputs tied and kept from the tree builder, a patch mapped onto those spares, and a route that leaves the base layers as they were.

Not checked
-----------

The patch derivation finds changed registers by random simulation, not by proof; sign-off's ``equiv`` then proves the patched layout's netlist against the synthesized 1.2 RTL, and ``rtl`` compares it with the RTL. The same-edge clear of the new flags is tested only where the ``hclk`` phase puts the clear on the event's edge (tb/README.rst).
