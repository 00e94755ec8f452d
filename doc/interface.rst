Beaulor-MXE interface
=====================

Beaulor-MXE accumulates the outer product of an 8-element row vector and a 24-element column vector of signed 16-bit operands into one of two accumulator tiles of 8 x 24 elements of 32 bits. It takes one command per cycle of the core clock ``clk`` on a valid/ready port, loads and stores slices of the accumulator tiles over 256-bit ports, and has an AHB-Lite register block on the fabric clock ``hclk``. This document gives what is seen at the macro's ports and registers. The figures below hold for the built array, ``COLS_PER_TILE`` = 6 (C in formulas). A design with another C follows the formulas.

Ports
-----

Every input is sampled on the rising edge of its clock. Every output comes from a register clocked by its clock, and no input reaches an output without passing a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low (see Resets)
   * - ``cmd_valid``
     - in
     - 1
     - clk
     - Command valid
   * - ``cmd_ready``
     - out
     - 1
     - clk
     - Command ready
   * - ``cmd_data``
     - in
     - 32
     - clk
     - Command word
   * - ``op_row``
     - in
     - 128
     - clk
     - Row vector, element i in bits [16i+15:16i]
   * - ``op_col``
     - in
     - 384 (64C)
     - clk
     - Column vector, element j in bits [16j+15:16j]
   * - ``ld_data``
     - in
     - 256
     - clk
     - LOAD slice, word w in bits [32w+31:32w]
   * - ``st_valid``
     - out
     - 1
     - clk
     - Store beat valid
   * - ``st_addr``
     - out
     - 8
     - clk
     - Store beat address in the register file
   * - ``st_data``
     - out
     - 256
     - clk
     - Store beat, word w in bits [32w+31:32w]
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - Fabric reset, active low, released on a rising edge of ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 56
     -
     - Scan chain inputs (56)
   * - ``scan_out``
     - out
     - 56
     -
     - Scan chain outputs (56)

In functional mode ``scan_en`` and ``scan_mode`` must be 0 and ``scan_out`` carries no information.

Operands and accumulators
-------------------------

Row element i (0 to 7) of the row vector is ``r(i)`` and column element j (0 to 4C-1) of the column vector is ``c(j)``. Element (i, j) of accumulator tile T (0 or 1) is ``A[T][i][j]``, a signed 32-bit value.

A real MAC with shift s updates every element of its tile::

    A[T][i][j] = sat32(base + round(r(i) * c(j), s))

where ``base`` is 0 when the zero flag is set and ``A[T][i][j]`` otherwise. ``round(x, s)`` is ``floor(x / 2^s + 1/2)``, an arithmetic shift right by s that rounds half up, and equals x for s = 0. ``sat32`` clamps to the range -2^31 to 2^31-1. The product is exact.

A complex MAC treats rows 2p and 2p+1 as the real and imaginary part of row element p, and columns 2q and 2q+1 likewise. For every p and q::

    re = r(2p) * c(2q)   - r(2p+1) * c(2q+1)
    im = r(2p) * c(2q+1) + r(2p+1) * c(2q)
    A[T][2p][2q]   = sat32(base + round(re, s))
    A[T][2p][2q+1] = sat32(base + round(im, s))

Both sums are exact (33 bits) before the shift. Elements in odd rows are not changed by a complex MAC, and the zero flag applies only to the elements that the MAC writes.

An update saturates when the exact value of ``base + round(x, s)`` lies outside the 32-bit range. This sets the sticky flags ``SATURATED`` and ``SAT_ACC0`` or ``SAT_ACC1`` of the tile T that it updates.

The accumulators are not cleared by any reset. Their content after power-up is undefined, so a program starts each tile with a MAC with the zero flag or with LOADs. A reset of ``rst_n`` leaves them as they are, except that the commands accepted before the reset takes effect are cut at one point in their order: each takes its full effect on every element or none, and none takes effect after one that does not.

Slices
------

A LOAD or STORE moves one slice of 8 words. Slices are numbered 0 to 4C-1 in each direction.

.. list-table::
   :header-rows: 1

   * - Direction
     - Slice s
     - Word w (0 to 7)
   * - Row (dir = 0)
     - row i = s / (C/2), part h = s mod (C/2); at C = 6, i = s / 3 and h = s mod 3
     - element (i, 8h + w)
   * - Column (dir = 1)
     - column j = s
     - element (w, j)

A row slice and a column slice share exactly one element when the column lies in the row slice's range, that is when 8h <= j < 8h+8. Two slices of the same direction share elements only if they are the same slice.

Commands
--------

A command is accepted at a rising edge of ``clk`` at which ``cmd_valid`` and ``cmd_ready`` are both high. ``op_row`` and ``op_col`` are sampled at that edge for a MAC or MAC with STORE, and ``ld_data`` for a LOAD. They are ignored for other commands. While ``cmd_ready`` is low, the core may change the command and its operands, or lower ``cmd_valid``.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
     - Used by
   * - [31:29]
     - opcode: 1 MAC, 2 LOAD, 3 STORE, 4 MAC with STORE; 0, 5, 6 and 7 are undefined
     - all
   * - [28]
     - ``acc``: accumulator tile of the MAC, LOAD or STORE
     - all
   * - [27:24]
     - ``shift``, 0 to 15
     - MAC
   * - [23]
     - ``complex``
     - MAC
   * - [22]
     - ``zero``
     - MAC
   * - [21]
     - ``dir``: 0 row slices, 1 column slices
     - LOAD, STORE
   * - [20:16]
     - ``slice``: the LOAD's slice, or the STORE's first slice
     - LOAD, STORE
   * - [15:11]
     - ``count``: number of slices that the STORE streams, 1 to 4C
     - STORE
   * - [10:8]
     - ignored
     -
   * - [7:0]
     - ``addr``: register file address of the STORE's first beat
     - STORE

A MAC with STORE carries all MAC and STORE fields. Its MAC updates tile ``acc`` and its STORE streams the other tile, ``1 - acc``. Fields that a command does not use are ignored.

.. list-table:: Command effects
   :header-rows: 1

   * - Command
     - Effect
   * - MAC
     - One outer product into tile ``acc`` (real or complex, with ``shift`` and ``zero``)
   * - LOAD
     - Writes the 8 words of ``ld_data`` into slice ``slice`` of direction ``dir`` of tile ``acc``
   * - STORE
     - Streams slices ``slice`` to ``slice + count - 1`` of direction ``dir`` of tile ``acc``, one beat a cycle, beat b to address ``(addr + b) mod 256``
   * - MAC with STORE
     - The MAC into tile ``acc`` and the STORE of tile ``1 - acc``, from one command

A command is dropped when its opcode is undefined, when a LOAD's slice is 4C or more, or when a STORE's (or MAC with STORE's) ``count`` is 0 or ``slice + count`` exceeds 4C. A dropped command is accepted like any other, then has no effect at all (a MAC with STORE loses both parts). It sets the sticky flag ``DROPPED`` and adds one to ``DROP_COUNT``.

Pipeline and timing
-------------------

Edges are rising edges of ``clk``, counted from the edge that accepts a command (edge 0). Every command is issued at an edge I, in the order of acceptance and one at a time. A command that is not held is issued at edge 1. Its effect on the accumulators then happens at edge I + 4:

* A MAC or LOAD writes its elements at edge I + 4.
* Beat b of a STORE (b = 0 to count-1) captures its slice at edge I + 4 + b. The capture reads the values held before that edge.
* Beat b is driven at the store port from edge I + 6 + b: ``st_valid`` is high in the cycle that follows that edge, with ``st_addr`` and ``st_data``. ``st_valid`` is low in every cycle that carries no beat, and ``st_addr`` and ``st_data`` then carry no information.

Because every access to the accumulators happens at edge I + 4 and commands are issued in order, every command sees the effect of every command accepted before it. A LOAD or STORE that follows a MAC to the same tile, even in the next cycle, is never held and sees the MAC's update.

At most one STORE streams at a time. A MAC with STORE issues its MAC and its STORE at the same edge.

Holds
-----

A command waits at the issue stage only for a STORE. Let S be the most recently issued STORE (plain or combined), issued at edge I_S with count n_S on tile T_S. The head command is issued at the first edge I at or after its acceptance edge plus one, and after the previous command's issue edge, at which every bound below holds.

.. list-table::
   :header-rows: 1

   * - Command at the head
     - Bound on its issue edge I
   * - STORE, or MAC with STORE (its STORE part)
     - I >= I_S + n_S, so the new stream's first capture follows the last capture of S
   * - MAC, or MAC with STORE (its MAC part), on tile T_S
     - I >= I_S + n_S - 1, so the MAC's write is not earlier than the last capture of S
   * - LOAD of slice L on tile T_S
     - I >= I_S + b, for the largest beat b of S whose slice shares an element with L (no bound if none does)
   * - MAC or LOAD on the other tile, or a dropped command
     - none

A MAC is treated as writing every element of its tile, complex or not. Commands behind a held command wait with it.

The table gives the outcome for each pair of commands, X issued at edge I_X and Y accepted after it. The distance d is I_Y - I_X, at least 1. A MAC with STORE counts as both a MAC on ``acc`` and a STORE on ``1 - acc``, and both rows apply to it.

.. list-table::
   :header-rows: 1

   * - X
     - Y
     - Same tile
     - Other tile
   * - MAC or LOAD
     - MAC or LOAD
     - Not held. Y sees X's update.
     - Not held
   * - MAC or LOAD
     - STORE
     - Not held. Every beat sees X's update.
     - Not held
   * - STORE of n slices
     - MAC
     - Held until d = n - 1. No beat sees Y's update.
     - Not held
   * - STORE of n slices
     - LOAD
     - Held until d = b, b as above. No beat sees Y's data.
     - Not held
   * - STORE of n slices
     - STORE
     - Held until d = n. Y's beats see nothing that was issued after Y.
     - Held until d = n

A LOAD that does not overlap a running STORE of its tile is not held. Its beats that come after edge I_Y + 4 are disjoint from the LOAD's slice, so no beat of the STORE changes. A double-buffered program, in which each MAC with STORE starts a drain of n slices of one tile and at least n MACs then accumulate into the other before the next MAC with STORE, is never held, and each of its MACs updates the accumulators 5 cycles after acceptance.

Command flow control
--------------------

The issue stage holds at most two accepted commands that are not yet issued. ``cmd_ready`` is a register. It is high in the cycle after an edge when, after that edge, at most one command is waiting, the engine is enabled (``CTRL.ENABLE`` as seen by the core domain) and the core domain is out of reset. So one command can be accepted in every cycle while nothing is held, and ``cmd_ready`` falls when a held command and one more wait. Setting ``CTRL.ENABLE`` to 0 only lowers ``cmd_ready``: commands that were accepted, and running STOREs, complete normally. The change reaches ``cmd_ready`` within 3 ``hclk`` cycles plus 4 ``clk`` cycles of the end of the write's data phase.

Register block
--------------

The register block is an AHB-Lite slave on ``hclk`` with a 4 KB window. A transfer is taken in an address phase with ``hsel``, ``htrans[1]`` and ``hready`` high. Registers are 32 bits wide and addressed by ``haddr[11:2]``; every access is treated as a word access whatever ``hsize`` says. ``hresp`` is always OKAY, and ``hreadyout`` is low only in the wait states of a transfer to a core-domain register (0x010 to 0x024). Unmapped addresses read as 0 and ignore writes, with no wait state. Writes to read-only registers are ignored. Bits that the table does not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4D580306
     - Part 0x4D58, revision 0x03, C in bits [7:0]
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - Bit 0 ``ENABLE``: the engine accepts commands
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000001 or 0
     - Bit 0 ``CORE_RESET``: the core domain is in reset, as seen on ``hclk``
   * - 0x010
     - ``FLAGS``
     - RO, W1C
     - 0
     - Bit 0 ``SATURATED``, bit 1 ``DROPPED``, bit 2 ``SAT_ACC0``, bit 3 ``SAT_ACC1``, bit 4 ``STALL_WRAP``, all sticky; writing 1 clears a bit
   * - 0x014
     - ``MAC_COUNT``
     - RO
     - 0
     - MACs issued, MAC with STORE included
   * - 0x018
     - ``LOAD_COUNT``
     - RO
     - 0
     - LOADs issued
   * - 0x01C
     - ``STORE_BEATS``
     - RO
     - 0
     - Beats driven on the store port
   * - 0x020
     - ``DROP_COUNT``
     - RO
     - 0
     - Commands dropped
   * - 0x024
     - ``STALL_CYCLES``
     - RO
     - 0
     - Cycles in which ``cmd_valid`` was high and ``cmd_ready`` low

``ID``, ``CTRL`` and ``STATUS`` are held on ``hclk`` and answer with no wait state. The registers from 0x010 to 0x024 are held on ``clk``. An access to them is carried to the core domain by a request and acknowledge handshake, and ``hreadyout`` is low until the answer returns. A read returns a snapshot of the register taken in the core domain after the request arrived. A write to ``FLAGS`` clears its bits there. The two clocks may run at any ratio up to their nominal frequencies, and ``hclk`` may stop between transfers. At the nominal frequencies an access completes within 12 ``hclk`` cycles. While ``STATUS.CORE_RESET`` is 1 an access to these registers completes within 3 ``hclk`` cycles, reads return 0 and writes are ignored.

Flags and counters are cleared by a reset of ``rst_n``. An event in the same cycle as a write that clears its flag leaves the flag set. A read and a write of ``FLAGS`` that the core domain serves at the same ``clk`` edge act at that edge: the read returns the flags as they were before it, and the write clears them there, so an event at that edge is kept and is seen by the next read. Counters are 32 bits and wrap. ``SATURATED`` is set by any saturating update, ``SAT_ACC0`` and ``SAT_ACC1`` by a saturating update of accumulator tile 0 or 1 alone, and ``DROPPED`` by any dropped command. In a double-buffered program you can therefore tell whether the tile that is being drained or the one that is accumulating saturated. For one update, ``SATURATED`` and the tile's ``SAT_ACC0`` or ``SAT_ACC1`` are set at the same edge. ``STALL_WRAP`` is set by the edge at which ``STALL_CYCLES`` goes from 0xFFFFFFFF to 0, and the counter counts on from 0. At 1.0 GHz the counter wraps every 4.29 s, so a monitor that reads it less often can tell a long stall from a short one by this flag. A counter or flag changes at most 4 cycles after the event that it records. A MAC, LOAD or dropped command is recorded at its issue edge, and a store beat at the edge from which it is driven. ``STALL_CYCLES`` counts only cycles in which the core domain is out of reset.

Resets
------

``rst_n`` resets the core domain. It may fall and rise at any time, and must stay low for at least 4 cycles of ``clk`` and 4 cycles of ``hclk``. It is synchronized to ``clk`` by two registers, in both directions, so every output of the core domain changes only at a rising edge of ``clk``. Let E be the first edge at which the synchronizer's second register holds the reset (2 or 3 edges after ``rst_n`` falls).

* ``cmd_ready`` and ``st_valid`` are low from edge E.
* The rest of the core domain is reset at edge E + 2. A MAC or LOAD that writes at edge E + 2 or earlier takes effect. Every later write is discarded, and so is every store beat that would be driven from edge E on, so a command accepted at edge E has no effect. Flags and counters are cleared.
* After ``rst_n`` rises, the core domain leaves reset at the third or fourth ``clk`` edge, and ``cmd_ready`` rises at that edge when ``ENABLE`` is 1. A command accepted at the first edge at which ``cmd_ready`` is high is executed normally.
* On ``hclk``, ``STATUS.CORE_RESET`` follows ``rst_n`` through a two-register synchronizer. A handshake that is in progress when ``rst_n`` falls completes, with either the register's value or 0, at most 5 ``hclk`` cycles after the fall. The handshake restarts cleanly after the reset.
* The register block on ``hclk`` (``CTRL`` included) is not affected.

``hresetn`` resets the register block on ``hclk``. It is a synchronous reset sampled on ``hclk``, released on a rising edge of ``hclk`` as AHB-Lite requires, and must stay low for at least 2 cycles of ``hclk`` plus 4 cycles of ``clk``, with ``htrans`` IDLE.

* From the first edge at which it is sampled low, ``hreadyout`` is high and ``hresp`` is OKAY, and no transfer is taken.
* ``CTRL`` returns to its reset value, so ``ENABLE`` becomes 1. A write to ``FLAGS`` whose handshake was in progress may or may not take effect.
* The core domain is not affected: accepted commands and running STOREs continue, and counters keep counting.
* A transfer whose address phase is in the first cycle after ``hresetn`` rises is taken normally. At the nominal frequencies a first access to a core-domain register may take up to 4 more ``hclk`` cycles while the previous handshake settles.

Both resets may be asserted together, in any order and overlap.

Scan
----

Scan chains 3t, 3t+1 and 3t+2 run through tile t = 4m + k (see the plan), chains 48 to 54 through the top's ``clk`` registers and chain 55 through its ``hclk`` registers. In shift mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at 100 MHz. ``scan_mode`` is not used inside the macro. The registers of the ``rst_n`` synchronizer lie on a scan chain, so a tester sets the core reset by shifting.
