Release 1.8: the minimum length of hresetn
==========================================

Release 1.8 corrects the minimum length of ``hresetn`` in the interface, the integration notes and the plan. The RTL, the constraints and the flow are those of 1.7, so the layouts are rebuilt unchanged. This record gives the fault in the documents, the new minimum and the release run.

The fault
---------

``hresetn`` is a synchronous reset of the ``hclk`` logic. The first edge that samples it low drops the handshake's request, ``req``. If the request was raised just before, the core domain's synchronizer may already hold it, so the core domain can still serve it up to 2 ``clk`` edges after the fall of ``req`` reaches the synchronizer, and it then raises the acknowledge. That acknowledge reaches ``ack_seen`` through the two registers of the ``hclk`` synchronizer. A transfer taken after the release raises its own request when it finds ``ack_seen`` at 0, and ends at the first ``hclk`` edge at which ``ack_seen`` is 1. If the late acknowledge reaches the ``hclk`` synchronizer only after the last edge that samples ``hresetn`` low, the new transfer raises its request first and is then ended by the acknowledge of the cut one.

The interface gave a minimum of 2 cycles of ``hclk`` and allowed any ratio of the clocks. Read from the RTL with both clocks at 2.5 ns and the ``clk`` edges 1 ns after the ``hclk`` edges: a read of ``STORE_BEATS`` raises ``req`` at 142.25 ns, ``hresetn`` is sampled low at the next two ``hclk`` edges, and the core domain raises the acknowledge of the cut read at 148.25 ns. A write of ``FLAGS`` in the first cycle after the release raises its request at 152.25 ns, because ``ack_seen`` is still 0, and is ended at 154.75 ns by the acknowledge of the read, before its own request has been served. From there each access to a core-domain register is ended by the acknowledge of the access before it, so a read returns the value of the register accessed before it. With ``clk`` at 6.25 ns and ``hresetn`` low for 4 cycles of ``hclk``, the cut read is served after the new transfer has loaded its index and write flag and before it loads its write data, and so acts as a write of ``FLAGS`` with the old write data. At the nominal clocks one ``hclk`` period of 2.5 ns is longer than two ``clk`` periods, and a 2-cycle reset is long enough.

The plan had stated that the reset's effect on the acknowledge needed no time of its own, because the ``hclk`` side waits for the acknowledge to fall before its next request. That holds only for an acknowledge that has already risen.

The fix
-------

``hresetn`` must now stay low for at least 2 cycles of ``hclk`` plus 4 cycles of ``clk``, with ``htrans`` IDLE, which is 4 cycles of ``hclk`` at the nominal clocks. The plan (Clocks, resets and modes) derives it. The 4 cycles of ``clk`` cover the 2 edges after the fall of ``req`` reaches the synchronizer, the request's crossing, which the constraints bound to 1 cycle of ``clk``, and 1 cycle of margin. The 2 cycles of ``hclk`` cover the cycle up to the first edge that samples the reset and the acknowledge's crossing, bounded to 1 cycle of ``hclk``. The late acknowledge then reaches the ``hclk`` synchronizer before the last edge that samples ``hresetn`` low, and the first transfer after the release waits for it to fall.

.. list-table::
   :header-rows: 1

   * - Document
     - 1.7
     - 1.8
   * - Interface, Resets
     - at least 2 cycles of ``hclk``
     - at least 2 cycles of ``hclk`` plus 4 cycles of ``clk``, with ``htrans`` IDLE
   * - Integration notes, Resets table
     - 2 cycles of ``hclk``
     - 2 cycles of ``hclk`` plus 4 cycles of ``clk`` (4 cycles of ``hclk`` at the nominal clocks)
   * - Plan, Clocks, resets and modes
     - the acknowledge needs no time of its own
     - the derivation above

The benches keep their 2-cycle pulses of ``hresetn``. Their progress messages, one comment in each of two benches and the test list in tb/README.rst now name the length instead of calling it the minimum.

Release run
-----------

``make signoff`` from a fresh clone at 940184a, with an empty build folder, took 119 minutes, with CI from a fresh clone beside it for 16 of them, and ended in SIGNOFF PASS for ``mxe_tile`` (27 checks passed) and ``beaulor_mxe`` (30 passed), with every check of the project's own passing. The final DEF files of both levels, and the layout DEF files that sign-off wrote from them, have the same digests as those of the 1.7 release run at 04e7a1f, so every sign-off figure is 1.7's. The hand-off views differ from the 1.7 run's only in their dates, build paths and the commit that they name: the LEF, Liberty, netlists and SDC are equal byte for byte, the SPEF files apart from their date line, and the GDS shape for shape (KLayout's layout comparison).

::

    PASS  slack        36 of 36 items passed, 181 s
    SIGNOFF PASS beaulor_mxe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.7 release
     - 1.8 release
   * - Top setup / hold, sign-off
     - +25.7 / +6.4 ps
     - +25.7 / +6.4 ps
   * - Tile setup / hold, sign-off
     - +10.1 / +11.8 ps
     - +10.1 / +11.8 ps
   * - Power, top and tile (sign-off power)
     - 207.12 mW, 11.148 mW
     - 207.12 mW, 11.148 mW
   * - Digest of the top's final DEF and of sign-off's layout DEF
     - 62c0d2c114df8573, 02dfb6c092906c97
     - 62c0d2c114df8573, 02dfb6c092906c97
   * - Digest of the tile's final DEF and of sign-off's layout DEF
     - d6fc631c47a78da6, b0d4386309d3a9c7
     - d6fc631c47a78da6, b0d4386309d3a9c7
   * - ``make signoff``; CI beside it
     - 91 minutes; 14 minutes
     - 119 minutes; 16 minutes

The digests are the first 16 hex digits of the SHA-256 of each file.

What was not checked
--------------------

* No run of the benches uses a ``clk`` slower than its nominal 1.0 ns, so neither the fault nor the new minimum was simulated by the project's benches. The account above is read from the RTL, and the minimum rests on the plan's derivation and the crossings' bounds in the constraints.
* The benches hold ``hresetn`` low for 2 cycles of ``hclk``, shorter than the new minimum. At their clocks (``clk`` at 1.0 or 0.833 ns, ``hclk`` at about 2.5 ns) a cut request's acknowledge arrives in time, so they pass, and they test more than the interface promises.
