Bielefeld-SRU interface
=======================

This is what you see at the ports and registers of ``sru``. It is written so
that a testbench can be built from it alone.

Release 1.8 comes as a base and as an ECO revision of it. The two differ in
``DROPPED``, which the revision holds at 0xFFFF, and in a write to a read-only
register, which the revision refuses with the ``ERROR`` response. Both
behaviours are given below where they differ, and everything else applies to
both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900.9 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low; asserts asynchronously, released inside after
       two ``clk`` edges
   * - ``in_valid``
     - in
     - 1
     - clk
     - ingress beat valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - ingress ready, from a register, and low at once while ``rst_n`` is low
   * - ``in_data``
     - in
     - 512
     - clk
     - sixteen FP32 elements, lane ``l`` in bits ``32l + 31`` to ``32l``
   * - ``in_tag``
     - in
     - 16
     - clk
     - operation, last-slice flag, buffer, format, tile id and beat index
   * - ``out_valid``
     - out
     - 1
     - clk
     - egress beat valid, low at once while ``rst_n`` is low
   * - ``out_ready``
     - in
     - 1
     - clk
     - egress ready
   * - ``out_data``
     - out
     - 512
     - clk
     - sixteen FP32 or thirty-two BF16 elements of one row
   * - ``out_addr``
     - out
     - 16
     - clk
     - tile id, buffer, row, column segment, format and tile boundary flags
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low; asserts asynchronously, released by the fabric
       in step with ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite subordinate inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite subordinate outputs
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - 1 while chains shift; opens every clock gate
   * - ``scan_in[16:0]``
     - in
     - 17
     -
     - chain inputs; chains 0 to 15 are on ``clk``, chain 16 on ``hclk``
   * - ``scan_out[16:0]``
     - out
     - 17
     -
     - chain outputs; tied low in the RTL and connected when chains are
       stitched

Ingress beat
------------

A beat is taken at a rising edge of ``clk`` with ``in_valid`` and
``in_ready`` both high. ``in_data`` and ``in_tag`` must be stable while
``in_valid`` is high and the beat is not taken. ``in_ready`` may be low for
any number of cycles, and the block never takes a beat while ``rst_n`` or its
internal core reset is asserted, or while ``CTRL.INGRESS_EN`` is 0.

.. list-table:: ``in_tag``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``beat``
     - beat index ``k`` in the slice, 0 to 255
   * - 11:8
     - ``tile``
     - tile id
   * - 12
     - ``format``
     - drain format, 0 FP32 and 1 BF16; taken from the beat that opens the
       tile and ignored in the tile's other beats
   * - 13
     - ``buffer``
     - tile buffer, 0 for A and 1 for B
   * - 14
     - ``last``
     - the beat belongs to the tile's last slice
   * - 15
     - ``op``
     - 0 spill (overwrite), 1 reduce (add in place)

Beat ``k`` carries column ``c = k mod 64`` of rows ``16(k div 64)`` to
``16(k div 64) + 15``. Lane ``l`` holds row ``16(k div 64) + (l XOR ((c div 2)
mod 16))``.

A slice is 256 beats with one ``op`` and one ``last``; its beats may come in
any order. A tile is opened by a spill beat into a buffer whose previous tile
has closed, and is closed when the last beat of its last slice is taken. A tile
that is drained has therefore received every element of its last slice, and
every element exactly once in each slice.

.. list-table:: outcome of an ingress beat for buffer ``b`` and row group ``g = beat div 64``
   :header-rows: 1

   * - condition
     - outcome
   * - ``b`` holds a closed tile whose row group ``g`` has not yet been drained
     - the beat waits in the queue; it is checked as below once the row group
       is drained
   * - no open tile in ``b``, ``op`` = spill
     - opens a tile (id and format from this beat) and is applied
   * - no open tile in ``b``, ``op`` = reduce
     - dropped; ``ERROR.EMPTY`` is set
   * - open tile in ``b`` with another tile id
     - dropped; ``ERROR.TILE`` is set
   * - ``beat`` already taken in the open slice
     - dropped; ``ERROR.REPEAT`` is set
   * - ``op`` or ``last`` differs from the first beat of the open slice
     - dropped; ``ERROR.SLICE`` is set
   * - otherwise
     - applied

The checks are made in the order of the table, and a dropped beat changes no
element, no map and no count but ``DROPPED``. Each drop also records the beat's
tag in ``ERROR_TAG`` if that register holds none.

The beat that would close a tile, the 256th of its last slice, also waits while
the buffer's previous tile is still being drained, until that tile's last row
group has been read. This changes only when beats are taken.

A beat that never arrives leaves its tile open, so the tile never closes. If
its last slice is a spill, the row groups that are complete are still sent and
the rest wait; a reduced tile sends nothing. Software sees the open tile in
``STATUS`` and discards it with ``ABORT``.

Egress beat
-----------

A beat is sent at a rising edge of ``clk`` with ``out_valid`` and
``out_ready`` both high. While ``out_valid`` is high and ``out_ready`` low,
``out_data`` and ``out_addr`` hold.

.. list-table:: ``out_addr``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``segment``
     - first column of the beat is ``16 x segment``; in BF16 it is 0 or 2
   * - 7:2
     - ``row``
     - row, 0 to 63
   * - 11:8
     - ``tile``
     - tile id
   * - 12
     - ``format``
     - 0 FP32, 1 BF16
   * - 13
     - ``buffer``
     - 0 A, 1 B
   * - 14
     - ``last``
     - last beat of the tile
   * - 15
     - ``first``
     - first beat of the tile

In FP32 lane ``i`` (bits ``32i + 31`` to ``32i``) of ``out_data`` holds
element ``(row, 16 x segment + i)``, sixteen lanes. In BF16 element ``i``
(bits ``16i + 15`` to ``16i``) holds element ``(row, 16 x segment + i)``,
thirty-two elements. A tile is sent row by row, and within a row in segment
order: 256 beats in FP32, 128 in BF16.

Element values
~~~~~~~~~~~~~~

A spill stores the element unchanged. A reduce stores the IEEE 754 binary32 sum
of the stored element and the beat's element, rounded to nearest even, with
subnormal operands taken as zeros of their sign and a result below the smallest
normal magnitude given as a zero of the exact sum's sign. An exact zero sum is
+0, and -0 only when both operands are -0. A NaN operand, or infinities of
opposite sign, give ``0x7FC00000``.

The FP32 drain sends stored words unchanged. The BF16 drain sends each element
rounded to nearest even at bit 16; a subnormal element becomes a zero of its
sign, an infinity stays, a NaN keeps its top 16 bits with bit 6 set, and a
finite element that rounds past the largest BF16 value gives an infinity.

Order of tiles
~~~~~~~~~~~~~~

A tile becomes ready to drain when its last slice has been written: a row
group at a time if the last slice is a spill, all at once if it is a reduce.
Tiles in one buffer are drained in the order in which they were opened. Between
the two buffers the drain finishes a closed tile before it starts on the
other buffer's open tile, and of two closed tiles it first finishes the one in
the buffer it is draining. While the drain is idle, the buffer it is draining
is the one it drained last (A after reset). If the tile that it is draining is
open and has no ready row group, and the other buffer holds a closed tile, the
drain turns to that tile and comes back afterwards. Beats of two tiles in different buffers
may therefore interleave on egress at row-group boundaries; ``out_addr``
names the tile and buffer of each beat.

While ``out_ready`` is high, egress sends a beat every cycle as long as the
next row group in this order has been written, also from one tile to the next
in the same buffer. Spilled tiles streamed into one buffer thus leave at 16
elements a cycle.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two operations on one element (same buffer and beat), any gap
     - applied in the order taken, each exactly once; a reduce within three
       cycles of the previous operation on its element is delayed by up to
       three cycles
   * - beats for A and B in any interleaving
     - independent; each buffer keeps its own tile, slice and map
   * - a beat for a buffer whose tile is draining
     - waits until the drain has read its row group, then opens the next tile
   * - a tile's last beat and the next tile's first beat in the same buffer,
       back to back
     - the new beat waits only for its own row group of the old tile
   * - error bit set by the core in the cycle an ``ERROR`` write clears it
     - the bit stays set
   * - ``ABORT`` of a buffer with operations in flight
     - the abort takes effect once they have written; beats for that buffer
       wait meanwhile
   * - ``ABORT`` of a buffer being drained
     - no further beat of that tile is sent; beats already read are sent, and
       the last of them does not carry ``last``
   * - two AHB writes
     - applied to the core in the order written
   * - in the revision, a write to a read-only register behind a write that is
       held with ``ahb_hreadyout`` low
     - the held write completes with ``OKAY`` and its command is sent as
       usual; the read-only write's address phase is taken when the held write
       ends, and it gets the two-cycle ``ERROR`` response in its own data phase

Registers
---------

AHB-Lite subordinate, word registers at byte offsets in ``ahb_haddr[11:0]``.
Transfers are zero wait state unless stated. A transfer with ``ahb_hsize`` other
than word, or to an offset of 0x020 or above, gets the two-cycle ``ERROR``
response and changes nothing. In the revision so does a write to a read-only
register (RO in the table).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53525510
     - [31:8] 0x535255, [7:0] ``LANES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000003
     - [0] ``INGRESS_EN``, [1] ``EGRESS_EN``
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000021
     - [0] ``CORE_RESET``: core in reset, [1] ``A_FILL``, [2] ``A_DRAIN``,
       [3] ``B_FILL``, [4] ``B_DRAIN``, [5] ``QUEUE_EMPTY``, [6] ``SYNC_BUSY``:
       a configuration transfer to the core is pending
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0
     - [0] ``REPEAT``, [1] ``EMPTY``, [2] ``TILE``, [3] ``SLICE``; sticky,
       write 1 to clear
   * - 0x010
     - ``ERROR_TAG``
     - RO
     - 0
     - [15:0] tag of the first dropped beat since ``ERROR`` was last all zero,
       [16] valid; reads 0 while it holds no tag
   * - 0x014
     - ``ABORT``
     - WO
     - 0
     - [0] discard buffer A's tiles, [1] discard buffer B's tiles; reads 0
   * - 0x018
     - ``DRAINED``
     - RO
     - 0
     - [15:0] tiles fully sent, modulo 2^16
   * - 0x01C
     - ``DROPPED``
     - RO
     - 0
     - [15:0] beats dropped; modulo 2^16 in the base, held at 0xFFFF in the
       revision

Bits that no field names read 0 and are ignored on write.

``A_FILL`` is 1 while buffer A has an open tile and ``A_DRAIN`` while it has a
tile ready or being drained; ``B_FILL`` and ``B_DRAIN`` likewise. ``A_DRAIN``
falls once the tile's last row group has been read, while up to seven of its
beats can still wait on egress. ``DRAINED`` counts the tile when its last beat
is sent.

The core's status reaches the fabric side by a handshake, so ``STATUS``,
``ERROR``, ``ERROR_TAG``, ``DRAINED`` and ``DROPPED`` are at most 20 ``hclk``
cycles old when read. Writes to ``CTRL``, ``ERROR`` and ``ABORT`` reach the core
in the same way, in order. A write to ``CTRL``, ``ERROR`` or ``ABORT`` is held
with ``ahb_hreadyout`` low while the previous such write has not been taken by
the handshake. Other transfers take no wait state for the handshake. A held
write takes at most 5 wait states, and a command reaches the core within 6
``hclk`` plus 5 ``clk`` cycles of its write, counted from the start of its
data phase. These bounds hold at every ``hclk`` period above 1.4 ``clk``
periods, with each synchronizer taking a change one edge late, and apply
outside the first cycles after a reset (Resets). ``CTRL`` takes its new value
at once on the fabric side.

``SYNC_BUSY`` is set by a write to ``CTRL``, ``ERROR`` or ``ABORT`` and at the
end of either reset, and it is cleared when the core has taken the command. It
reads 0 while the core is in reset, since no command is sent then. A read of
``ERROR`` soon after a write that clears bits can still return them, until the
next status word arrives.

Address bits 1:0 are ignored.

In the revision ``DROPPED`` stops at 0xFFFF and stays there until a core reset
clears it, while beats are still dropped, flagged in ``ERROR`` and recorded in
``ERROR_TAG`` as before. After ``hresetn`` alone it reads 0 until the first
status word arrives, as the other status registers do, and 0xFFFF again after
that. ``DRAINED`` counts modulo 2^16 in
both, since you read it as a difference.

A write to a read-only register changes nothing in either version. The base
gives it the ``OKAY`` response. The revision gives it the two-cycle ``ERROR``
response, decided in the address phase as for a bad size or offset, so it
takes no wait state for the command handshake and does not depend on the core
being out of reset. Writes to ``CTRL``, ``ERROR`` and ``ABORT``, and every read,
are answered as in the base.

A write that is held keeps ``ahb_hreadyout`` low, so the address phase of the
transfer behind it is only sampled in the cycle in which the held write ends.
In the revision a read-only write behind it therefore gets its ``ERROR``
response in its own data phase, after the held write has completed with
``OKAY``. A write to ``CTRL``, ``ERROR`` or ``ABORT`` behind the read-only write
is held as usual while the previous command is still in the crossing. If the
manager cancels the transfer behind an ``ERROR`` response by driving IDLE
during the response, as AHB-Lite allows, no transfer is taken.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - core domain
     - fabric domain
   * - ``rst_n`` alone
     - ``in_ready`` and ``out_valid`` fall at once; the queue, every operation
       in flight, both buffers' contexts, the drain, the egress queue, the
       error flags, ``ERROR_TAG`` and both counters are cleared; element values
       in the macros are kept but belong to no tile; a beat being offered is
       not taken
     - keeps running; registers keep their values; ``STATUS.CORE_RESET`` reads
       1; writes to ``ERROR`` and ``ABORT`` are completed and discarded, since
       reset has done their work; ``CTRL`` is sent to the core once it leaves
       reset, before any beat is taken
   * - ``hresetn`` alone
     - keeps running: tiles, traffic, error flags and counters continue; the
       configuration returns to the reset value of ``CTRL`` once the fabric
       side sends it after its reset
     - ``CTRL`` returns to its reset value and is sent to the core; a transfer
       in its data phase is lost; no transfer is accepted while ``hresetn`` is
       low
   * - both
     - as ``rst_n`` alone
     - as ``hresetn`` alone

While the core is in reset, and after either reset until the core's first
status word has arrived, ``ERROR``, ``ERROR_TAG``, ``DRAINED`` and ``DROPPED``
read their reset values, and so does ``STATUS`` apart from ``SYNC_BUSY``. A write to ``ERROR`` or ``ABORT`` that has
completed but has not yet reached the core when either reset asserts may be
lost. ``ahb_hreadyout`` is high, and ``ahb_hresp`` low, from the moment
``hresetn`` falls.

An ingress beat offered in the first cycle after ``rst_n`` rises is taken as
soon as ``in_ready`` is high; ``in_ready`` rises once the core has left reset
and has the configuration, within 12 ``hclk`` plus 6 ``clk`` cycles of the
release of ``rst_n``. An AHB transfer whose address phase ends at the first
``hclk`` edge after ``hresetn`` rises is completed normally, with wait states
until the fabric side has left reset. A write to ``CTRL``, ``ERROR`` or
``ABORT`` there waits six ``hclk`` cycles more, until the command handshake can
start again. In the revision a read-only write there
gets those wait states with ``ahb_hresp`` low, and then the two-cycle ``ERROR``
response.

Scan
----

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) each chain shifts one
bit a clock edge from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 15 are
clocked by ``clk`` and chain 16 by ``hclk``. ASAP7's scan flip-flop has only an
inverted output, so a chain may invert; the chain lengths and inversions are
listed in the build's scan report.
