Release 1.7: read data held through a core reset
================================================

Release 1.7 mends a fault of the register handshake and lays the top out again from the new RTL. This record gives the fault and its fix, the testbench that shows it, the first layout's hold miss and its cause, and the figures of the release run.

The fault
---------

A read of a core-domain register raises the request on ``hclk``. Once the request has passed its ``clk`` synchronizer, the core register block loads the read data and raises the acknowledge at one edge, and the ``hclk`` side copies the read data into ``hrdata`` at the edge at which its own synchronizer passes the acknowledge. The acknowledge had a synchronous core reset. The ``hclk`` side sees ``rst_n`` through its own synchronizer, so a core reset could clear the acknowledge while the synchronized request was still high. At the next ``clk`` edge the core domain served the same request again and loaded the read data from its cleared registers, up to one ``clk`` cycle before the ``hclk`` edge that copies it. The ``held_read`` exception (a 1,000 ps bound with hold cut) and sign-off's qualified crossing both rest on the read data being still from before the acknowledge rises until the request falls, so neither timing nor the crossing check could see the fault. A simulation without delays shows only the old value or 0 at ``hrdata``, which the interface allows.

The acknowledge now has no reset and follows the synchronized request (``rtl/mxe_core_regs.sv``, commit b51e481). The read data is loaded once for each request, at the edge that raises the acknowledge, and stays still until the request falls, through a core reset too. The request side (index, write flag and write data) is held on ``hclk``, which ``rst_n`` does not reset, and was not changed.

The testbench
-------------

``tb/read_hold_tb.sv`` (tb/README.rst, Read hold testbench) reads ``STALL_CYCLES`` with a known count of 24 to 56 and drops ``rst_n`` 2.0 to 3.5 ns after the acknowledge rises, in 50 ps steps, four times over, while ``hclk`` drifts against ``clk``. It watches the read data from the rise of the acknowledge until the request falls.

.. list-table::
   :header-rows: 1

   * - RTL
     - Reads
     - Core domain in reset under the request
     - Read data changed
     - Returned the count / 0
   * - 1.6, and the same with ``make check-read-hold-bad``, which puts the acknowledge's reset back
     - 124
     - 107
     - 45, from the count to 0, 6 or 7 ns after the acknowledge, with the request high
     - 79 / 45
   * - 1.7
     - 124
     - 107
     - 0
     - 115 / 9

Sign-off's testbench, coverage and mutant checks passed on the new RTL before any layout (16 of 16 bench items, coverage 3 of 3, mutants 2 of 2).

The first layout
----------------

``make signoff`` from a fresh clone at b51e481 (``top-1.7-a`` in runs.rst) signed the tile off and failed the top on hold alone: -1.9 ps at FF from ``op_col[373]`` into ``u_queue.head_col[373]``, five input paths into the queue and a tile's scan input missing by 8.0 ps in all. Every other check of the top passed, record included.

::

    FAIL  slack        34 of 36 items passed, 114 s
            fail hold/func/FF: -0.001917 ns (at least 0), op_col[373] to u_queue.head_col[373]$_DFF_P_/D; 5 of 13496 endpoints miss, by 0.007995 ns in all

The input budgets count from one register, the one whose clock arrives nearest the mean, and each timing session picks it when it reads the constraints. On this layout the endpoint read +8.0 ps in a timer session that read the constraints before the parasitics, -2.3 ps in the router's timer with the parasitics first and the fast corner alone, and -1.9 ps in sign-off. The last two took ``u_collect.g_stage[1].addr_q[3]`` and ``u_collect.g_stage[4].addr_q[1]`` as the reference, whose clocks differ at FF although both lie near the mean. In the flow, 795 queue inputs were under the routed repair's 11 ps margin before it. After its round its own extraction read hold at +7.9 ps or more everywhere, while the extraction after it, which is sign-off's, still read 304 queue inputs under the margin, the failing ones at +2.3 to +3.1 ps, none of them padded. The final stage's clock trim then made the group of ``u_collect.g_stage[4]``, whose register is sign-off's reference for these inputs, 5.9 ps earlier. Its guard, which times the inputs against the reference register picked before the trim, kept +1.7 ps of hold, and the flow's final record, read afterwards in a session of its own, gave -3.0 ps. The two sessions' reference registers were not compared.

The three readings of the worst endpoint span 10.3 ps. Each session's reference lies near the mean by the arrivals that session had when it read the constraints, but the candidates' clocks differ at FF, and a step that moves one group's clock, as the trim does, can also change which register is picked. The flow's constraints now give every input a minimum delay of -10 ps (commit 173729a), so the flow pads input paths with room for another session's choice. Sign-off's modes keep 0, and so do the flow's records of sign-off's functional mode. Laid out again from synthesis with this alone (``top-1.7-b``), the top read +25.7 / +6.4 ps at sign-off's slack check, and the routed repair added 985 buffers where it had added 1,022.

Release run
-----------

``make signoff`` from a fresh clone at 04e7a1f, with an empty build folder, took 91 minutes and ended in SIGNOFF PASS for ``mxe_tile`` (27 checks passed) and ``beaulor_mxe`` (30 passed), with every check of the project's own passing. A run at 173729a had given the same layouts and sign-off figures, and failed three of the project's own checks: the spare check, which could not find the 1.2 patch's register ``u_core_regs.ack$_SDFF_PP0_`` now that the acknowledge has no reset (commit 81321b9); ``check-correlation``, on three stage-row endpoints that the flow read 10.0 to 10.1 ps pessimistic at a complex gate, a cause that is now listed; and ``hold-margin``, which met a padded tile ``scan_en`` pin that sign-off holds constant (both commit 684790e). The layouts of the two runs were compared by the digests of their DEF files.

::

    PASS  slack        36 of 36 items passed, 148 s
    SIGNOFF PASS beaulor_mxe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6 release
     - 1.7 release
   * - Top setup / hold, sign-off
     - +26.7 / +6.0 ps
     - +25.7 / +6.4 ps
   * - Tile setup / hold, sign-off
     - +10.1 / +11.8 ps
     - +10.1 / +11.8 ps
   * - Flat check: setup at SS, hold at FF, shift hold
     - +10.2, +9.3, +16.4 ps
     - +10.2, +6.4, +14.1 ps
   * - Top hold buffers (after the tree, global route, routed)
     - 835 (61, 75, 699)
     - 1,177 (101, 91, 985)
   * - Hold margin needed, repair to sign-off
     - 1.8 ps
     - 5.0 ps
   * - Flow against sign-off over every endpoint: most optimistic setup and hold
     - 0.4 and 4.3 ps
     - 0.4 and 3.9 ps
   * - Top own leakage at TT after recovery, spares apart
     - 6.75 uW
     - 6.84 uW
   * - Top own power; clock network (sign-off power)
     - 28.7 mW; 3.78 mW
     - 28.7 mW; 3.47 mW
   * - Top ``clk`` spread at SS
     - 138.1 ps
     - 139.4 ps
   * - Mean insertion delay at SS: ``clk``, ``hclk``
     - 523.2, 71.6 ps
     - 523.1, 34.4 ps
   * - Top spares' reach, as placed and after fitting the 1.4 patch
     - 28.9 and 28.9 um
     - 22.4 and 22.4 um

The hold buffers rose by 342. On the 1.7 layout 922 of the 1,177 serve paths from the input ports into the queue (``make hold-breakdown``), which the flow now pads 10 ps further. The top's own leakage rose by 0.09 uW, which was not broken down. The insertion delay of ``hclk`` halved with a tree of three buffers for its 55 registers. The tile's RTL, netlist and sign-off figures are those of 1.6, and its layout picture is unchanged.

What was not checked
--------------------

* The read hold testbench runs on the RTL only. The routed top is tied to the RTL by sign-off's ``equiv`` and ``rtl`` checks.
* The change was not made in metal on the 1.6 layout. The top is a new layout, so the masks of 1.6 cannot be reused.
* The -10 ps input margin was derived from one layout's three readings. Whether 10 ps covers every choice that a session can make was not measured over all registers near the mean.
* The final trim's guard was not changed to read the constraints again after its steps, so it still times input paths against the reference register picked before them.
