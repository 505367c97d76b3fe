Bielefeld-SRU block specification
=================================

The spill-and-reduce unit (SRU) takes FP32 accumulator fragments from the
tensor lanes of one compute unit and stores them as row-major 64 x 64 tiles in
two tile buffers. In spill mode a fragment overwrites its part of the tile. In
reduce mode each element is added in place to the partial sum that earlier K
slices left there. A drain path reads a completed tile and sends it out as FP32
or BF16. The block is named ``sru`` and is implemented flat in ASAP7, closed at
1.11 GHz (900.9 ps) at the SS corner (0.63 V, 100 C).

The ports, registers and every outcome that you can see at them are given in
the interface description (doc/interface.rst). This document describes how the
block is built, and why.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - contents
   * - fragment ingress
     - ``sru_ingress``, ``sru_ingress_queue``, ``sru_transpose``, ``sru_hazard``
     - input registers, a 16-beat fragment queue, tag decode, buffer
       ownership and error checks, issue control with its own history of the
       operations in flight, bank, word and half generation
   * - crossbars
     - ``sru_xbar_l2b``, ``sru_xbar_b2l``
     - lane-to-bank (16 ingress lanes to 16 banks, with element, word, half and
       operand tag) and bank-to-lane (16 bank read words rotated onto the
       egress lanes)
   * - banks
     - ``sru_bank`` x 16
     - two ``fakeregfile_128x64`` macros, one for each tile buffer, with their
       port registers and the read port shared by the adder lane and the drain
   * - FP32 adder lanes
     - ``sru_add_lane`` x 16, ``sru_fp32_add``
     - read-add-write pipeline with its operand select (forwarding)
   * - drain
     - ``sru_drain``, ``sru_pack``
     - drain sequencer, FP32 or BF16 packing, egress queue
   * - control
     - ``sru_ahb_regs``, ``sru_cdc``
     - AHB-Lite subordinate, control and status registers, crossings between
       ``hclk`` and ``clk``
   * - wrappers
     - ``sru_ram_64x64``, ``sru_ram_128x64``, ``sru_clock_gate``,
       ``sru_sync``, ``sru_reset_sync``
     - the two macros, the ``ICGx1_ASAP7_75t_R`` clock gate, a 2-flop
       synchronizer and the reset synchronizer

The sizing parameter ``LANES`` is the number of FP32 adder lanes. The block is
built with ``LANES = 16``, one adder lane beside each bank, because that brings
the placed instance count nearest the planned 80,000 (runs/cell_budget.rst).
The RTL implements 16 lanes only. The top's ``LANES`` parameter sets the lane
field of the ``ID`` register, and the variant in which each lane serves two
banks over two issue cycles, which 8 lanes would need, is not written.

Tile layout and bank map
------------------------

A tile is 64 rows by 64 columns of FP32 elements, 16 KiB. An ingress beat
carries sixteen elements. Beat ``k`` (0 to 255) carries column
``c = k mod 64`` of the sixteen rows of row group ``g = k div 64`` (rows
``16g`` to ``16g + 15``). The lanes of a beat are swizzled: lane ``l`` holds
row ``16g + (l XOR s)``, where ``s = (c div 2) mod 16``. A row group is
therefore the 64 consecutive beats ``64g`` to ``64g + 63``.

Element ``(r, c)`` is stored in bank ``(c div 2 + r) mod 16``, at word
``2r + (c div 32)``, in half ``c mod 2`` (half 0 is bits 31 to 0). For one
beat the bank of lane ``l`` works out as ``(s + (l XOR s)) mod 16``, which is a
permutation of the lanes, so the sixteen elements of a beat go to sixteen
different banks, one half-word each under the write mask. Bank ``b`` takes
lane ``((b - s) mod 16) XOR s`` of the beat.

A drain beat in FP32 is sixteen columns ``16j`` to ``16j + 15`` of one row
``r`` (``j`` is the column segment). Columns ``2p`` and ``2p + 1`` share a word
in bank ``(8j + p + r) mod 16``, so the beat reads eight consecutive banks
(modulo 16) with whole words at word ``2r + (j div 2)``. A BF16 drain beat is
the half row of columns ``32h`` to ``32h + 31`` and reads all sixteen banks at
word ``2r + h``. In both formats the bank-to-lane crossbar is a rotation of the
sixteen read words by ``(8j + r) mod 16`` (FP32) or ``r mod 16`` (BF16).
Transposition is thus done by address generation and the two crossbars, in one
pass and without a bank conflict.

Each ``fakeregfile_128x64`` holds one bank's share of one tile buffer: 64 rows
of two words, 128 words of 64 bits.

Pipeline
--------

Every operation, spill or reduce, takes the same path through its bank slice
and writes in the same cycle. The cycles are counted from the read issue, the
clock edge at which the macro samples the read address.

.. list-table::
   :header-rows: 1

   * - cycle
     - register that holds the operation in that cycle
   * - -3
     - queue head; the issue decision is made here from the head's tag and the
       issue history
   * - -2
     - lane-to-bank crossbar output, registered at the array entry
   * - -1
     - operand, word, half and operand tag, registered in the bank slice; this
       register drives the macro's read address
   * - 0
     - the macro has sampled the read address (a spill reads nothing); read
       data appears about 218 ps after the edge (typical view)
   * - 1
     - read data register in the slice; the operand select picks read data or
       a forwarded sum here
   * - 2, 3, 4
     - adder stages: align, add, normalize and round; a spill passes the
       adder by a select, so every bit pattern is kept
   * - 5
     - write register: word, data and half mask drive the macro, which writes
       at the edge that ends cycle 5
   * - 6, 7
     - history registers holding the two previous written values

Read issue to write of the sum is five cycles, within the limit of eight. The
pipeline from the issue to the write never stalls. No signal travels back from
a slice to the issue point, so the issue point knows, for every operation in
flight, the cycle in which its value sits in each of the slice's registers.

Operand tag
~~~~~~~~~~~

An operand tag travels beside each operand from the lane-to-bank crossbar to
the write register, in every lane: valid, operation, buffer, word, half and
forward select. Lane 0 also carries the last-slice flag and the row group (the
top two bits of the beat index), and its write stage reports them with each
write. Every lane of one beat writes in the same cycle, so the issue point
counts the landed writes of each buffer and row group from this report. The
tile id and the rest of the beat index stay at the issue point, because no
later stage uses them.

The forward select is 0 for macro read data, 1 for the write register, 2 for
the first history register and 3 for the second. Neither a spill nor a reduce
that takes a forwarded value reads the macro. The write register holds the
32-bit result once and drives it onto both halves of the macro's write data,
and the half mask selects the half that is written.

Hazards and forwarding
~~~~~~~~~~~~~~~~~~~~~~

The hazard key is the buffer and the beat index. A beat index fixes the bank,
word and half of each of its elements, so two operations with one key touch
exactly the same sixteen elements in the same lanes, and two operations with
different keys share no element. This compares the same elements as a per-lane
key of buffer, word and half, at a sixteenth of the cost.

An operation is in flight from its issue until the cycle after its write. A
read that meets a write of the same word at one edge returns the old word, in
the macro and in its model, so a reduce issued ``d`` cycles after an earlier
operation on the same element reads the earlier result from the macro only if
``d >= 7``. For smaller gaps the issue point acts as the table below says,
choosing from the youngest earlier operation with the same key. A spill reads
nothing and never waits: it writes after the earlier operation, in order.

.. list-table::
   :header-rows: 1

   * - gap ``d`` to the youngest earlier operation on the key
     - a reduce
     - forward select
   * - 1 to 3
     - waits at the issue point until ``d = 4``
     - none
   * - 4
     - issues
     - write register
   * - 5
     - issues
     - first history register
   * - 6
     - issues
     - second history register
   * - 7 or more, or none
     - issues
     - macro read data

The earlier operation's value (its sum, or the spilled element) sits in the
write register in its cycle 5, in the first history register in cycle 6 and in
the second in cycle 7. A later reduce reaches its operand select in its cycle 1,
which is the earlier operation's cycle ``d + 1``. The only logic in the
forwarding loop is thus the 4:1 operand select in front of the first adder
stage. Waiting three cycles at gaps 1 to 3 keeps the adder's combinational
output out of the loop. Same-key operations are rare in a workload, since they
come only from two slices of one tile within seven beats of each other.

Later operations on one element therefore follow in issue order, and each is
applied exactly once.

The issue point compares the key of a beat as it enters the head register with
the history that the next cycle will hold, and registers the six results with
the head. While the head waits nothing issues, so the history takes an empty
entry and the registered results age with it. The issue decision is left with
the priority pick of the table above.

Fragment queue and issue
~~~~~~~~~~~~~~~~~~~~~~~~

Beats are taken into an input register at the west edge and pass through a
16-beat fragment queue to the registered queue head. The queue holds beats
while the issue point waits: for a hazard, for a row group that the drain has
not yet released, or behind egress back-pressure that has reached the drain.
``in_ready`` is a register output, so the queue lowers it while it still has
room for the beats that can arrive before the port sees the change.

Four ``fakeregfile_64x64`` macros move only 256 bits a cycle each way and a beat
with its tag is 528 bits, so the macros hold data lanes 8 to 15 (two lanes a
macro, words 0 to 15) and a clock-gated register file beside them holds lanes
0 to 7 and the tag. The queue is bypassed when it is empty and the path is
free, and it reads and writes one whole beat a cycle. The head is a register,
so a pop never drives a macro read address in the same cycle.

The queue stores up to 16 beats, besides the beat in the input register and
the one at the head. ``in_ready`` is set for the next cycle only if the stored
beats after the current edge, with a beat taken at that edge, number at most
15, so a beat taken while ``in_ready`` is high always finds room. While
``cfg_ingress_enable`` is 0, ``in_ready`` stays low. ``QUEUE_EMPTY`` is 1 when
the input register, the store and the head are all empty.

The macros are read one entry ahead of the head, with a registered address and
enable. A fetched entry waits in the macros' output, which holds until the next
read, and a 256-bit skid register takes it when a further fetch lands while the
head waits. Two fetched entries are then ready when the head frees, and the
queue delivers a beat every cycle. The macro read takes a cycle, so when the
head frees in the cycle after the first beat has been stored, it stays empty
for one cycle. The head's input is chosen by whether the store is empty, and
the pop only gates the head's clock.

The issue point decides, for the beat at the head, one of three outcomes:
issue, wait, or drop with an error. The rules are those of the tile buffers
below. The beat map is looked up for the beat entering the head and registered
with it, like the hazard comparison. The decision is made in the head's cycle,
and the crossbar output register takes an issued beat at the end of it.

Tile buffers and ownership
--------------------------

There are two tile buffers, A and B. Each bank has one macro for each buffer.
The ingress side and the drain each keep a context for every buffer.

The fill context of a buffer holds the open tile id, its drain format, the
operation and last-slice flag of the open slice and a map of the slice's beats
that have issued. A slice is 256 beats with one operation and one last-slice
flag, and its beats may come in any order. The slice ends when its 256th beat
issues. The tile closes when the last slice ends. The fill context is then free
at once, and a beat for a new tile may open it.

The drain context of a buffer is opened by the first beat of a tile's last
slice. It holds the tile id, the format, whether the tile has closed, the
number of last-slice writes that have landed in each row group and the number
of row groups that the drain has read. A row group is ready to drain when its
64 last-slice writes have landed and either the last slice is a spill or the
tile has closed with every write landed. A row group of a spilled tile may
therefore drain while later row groups are still being written, while a reduced
tile drains only after its last slice, because the reduce and the drain would
share the macro's read port. Once the drain has read a row group, that row
group is released to the next tile in the same buffer, which starts with a
spill and so uses only the write port. The drain context closes when the drain
has read all four row groups.

The landed counts are kept for each buffer and row group apart from the
context. A row group's count returns to 0 when the drain releases the group,
that is when ``drain_groups_read`` passes it or, for a group that it has not
passed, at ``drain_done``. The next tile writes a row group only after its
release, so the count then belongs to that tile even before its drain context
opens. From ``drain_done`` or an abort until ``drain_groups_read`` reads 0
again, the ingress side takes it as 0.

A drain context opens in the cycle after the first beat of a tile's last slice
issues. If the buffer's context still holds the previous tile, because the
drain has not finished it, the new tile is held in the fill context and takes
over the drain context at the edge that ends ``drain_done``, so ``drain_open``
stays high between the two tiles. Meanwhile ``held_ready`` tells the drain that
row group 0 of the held tile is ready: its last slice is a spill and the
group's 64 writes have landed. The beat that would close the new tile, the
256th of its last slice, waits at the queue head until its own tile holds the
context. The row groups of a
reduced tile become ready together, once the tile has closed and all four
counts have reached 64. A row group stays ready from then until the drain has
read it, even after the counts of the groups read before it return to 0, and
the drain starts with buffer A after reset. ``drain_ready`` is 0 while ``drain_open`` is 0, and for
the row groups below ``drain_groups_read``. ``A_DRAIN`` (and ``B_DRAIN``) is 1
while the context is open and a row group is ready or has been read.

An abort command makes an abort pending for its buffer. The issue point counts
the buffer's operations from issue until lane 0 reports their write, and the
abort takes effect in the cycle in which that count is 0. Beats for the buffer
wait at the head while the abort is pending. The abort frees the fill context,
closes the drain context, discards a drain context that is held waiting for the
old one to close, clears the counts and pulses ``drain_abort`` for one cycle.
The drain sees the pulse a cycle later, long before any write issued after the
abort can land eight cycles on, so no row-group report of the discarded context
is counted for the next tile.

A beat for row group ``g`` of buffer ``b`` waits at the queue head while
``b`` has a closed tile whose row group ``g`` the drain has not read. In the
cycle of ``drain_done`` the closed tile counts as read whole, although
``drain_groups_read`` already reads 0. Only then are its tile id and beat index
checked. A beat that is not waiting is checked
as follows.

.. list-table::
   :header-rows: 1

   * - fill context of the buffer
     - beat
     - outcome
   * - free
     - spill
     - opens a tile with the beat's tile id and format; issues
   * - free
     - reduce
     - dropped, error *reduce into an empty buffer*
   * - open
     - other tile id
     - dropped, error *wrong tile id*
   * - open, same tile
     - beat already in the slice's map
     - dropped, error *repeated beat*
   * - open, same tile
     - operation or last-slice flag differs from the open slice's
     - dropped, error *slice mismatch*
   * - open, same tile
     - otherwise
     - issues; the slice ends at its 256th beat

The first beat of every slice sets the slice's operation and last-slice flag.
A last-slice flag sent in two consecutive slices therefore closes the tile at
the end of the first of them, and the second opens a new tile only if its beats
are spills; its reduces are dropped as reduces into an empty buffer.

A write to ``ERROR`` that clears every set bit in the cycle in which a beat is
dropped leaves the new bit set and takes the dropped beat's tag into
``ERROR_TAG``, because the register counts as all zero before the new bit is
set.

Drain order
~~~~~~~~~~~

The drain reads one row group at a time, in row order, and within a row in
column segment order. At each row-group boundary it chooses, in this order: the
buffer it is draining, if its tile has closed and its next row group is ready;
the other buffer, if its tile has closed and its next row group is ready; the
buffer it is draining, if its next row group is ready; the other buffer, if its
next row group is ready. While the drain is idle, the buffer it is draining is
the one it drained last (A after reset). It therefore finishes a closed tile
before it overlaps another, and when the tile it overlaps has no ready row group left it turns to
a closed tile in the other buffer and comes back afterwards. Without that turn
a queue head that waits for the closed buffer would stop the beats that the
overlapped tile still needs.

An FP32 row group is 64 drain beats, a BF16 row group 32. Each drain read is
three cycles from the request at the bank's port to registered data, and the
egress queue grants reads only when it has room for every beat in flight, so
back-pressure never loses a beat and the drain's stall is registered.

A read is granted in one cycle and registered at the banks' ports at the end
of it. ``bank_read_word`` carries the word for bank ``n`` in bits ``7n + 6``
to ``7n``, and every bank gets the same word. The data comes back three
cycles after the request, is rotated into the crossbar register, packed, and
written into the egress queue, so a beat reaches the output register six
cycles after its grant. A beat that is sent frees its credit at that edge, and
the credit can be granted again in the next cycle. Seven credits therefore
keep one beat a cycle going, and the queue holds seven beats: the output
register and six slots behind it. ``out_ready`` only selects the next state of
the queue and of the credit count, and the grant sees the count a cycle later.

The next row group is chosen in the cycle in which the last read of the
current one is granted, so row groups follow each other without a gap, within
one buffer or across both. At the end of a tile the next row group of its
buffer is row group 0 of the held tile, if ``held_ready`` is set. That tile has
not closed, so it ranks as an open tile in the order above, and the drain takes
its id and format from the fill context (``held_tile``, ``held_format``).
Tiles spilled back to back into one buffer therefore leave egress at one beat a
cycle. A row group counts as read in
``drain_groups_read`` from the edge at which its last read request is
registered. At the fourth row group the drain pulses ``drain_done`` and sets
``drain_groups_read`` back to 0 at the same edge.

The ingress side closes the context, or hands it to the held tile, at the edge
that ends ``drain_done``. The drain never takes the old context's ready bits
for the new one's: in the cycle of ``drain_done`` they show no row group below
the old tile's last, and in the cycle after they are 0. An abort takes effect
in the cycle in which the drain sees it: no read of that buffer is granted in
that cycle or later, its row group count returns to 0, and a row group in
progress is left unfinished. Reads granted before it are sent, and none of them
carries ``last``. An abort that comes after the tile's last read was granted
leaves that tile whole. Because the abort also discards the held tile, it stops
that tile if the drain has already started its row group 0.

While ``cfg_egress_enable`` is 0 the drain grants no read and starts no row
group. Beats already granted are sent, and a row group in progress resumes
where it stopped. ``drained_count`` takes a tile one cycle after its last beat
is sent.

Arithmetic
----------

The adder is IEEE 754 binary32 addition with round to nearest, ties to even,
and with subnormals flushed: a subnormal operand is taken as a zero of its sign,
and a result below the smallest normal magnitude becomes a zero of the exact
result's sign. An exact zero sum is +0, and -0 only when both operands are -0.
A NaN operand, or the sum of two infinities of opposite sign, gives the quiet
NaN ``0x7FC00000``. An overflow gives an infinity.

Both operands are normal whenever a sum is formed, so a result below the
smallest normal magnitude comes only from an exact cancellation and carries no
rounding error. It makes no difference whether such a result is flushed before
or after rounding.

The adder (``sru_fp32_add``) registers its operands as they enter and has
three stages behind them. The first flushes subnormal operands, orders the two
by exponent and shifts the smaller right, keeping guard, round and sticky bits.
The sticky bit comes from the trailing zeros of both fractions, found beside the
shifter. The second adds or subtracts the magnitudes. The third counts the
leading zeros, normalizes, rounds, and selects a special result, and its output
is combinational. The count sits in the third stage because behind the carry
chain of the second it missed the cycle by 127.6 ps after placement. The sum of operands presented in cycle ``t`` is
therefore valid in cycle ``t + 3`` and is taken by the write register at the
end of that cycle. A spill's element travels through the same stages in the
fields of the larger operand with a zero addend and leaves them unchanged, so
every bit pattern, NaN payloads included, reaches the write register.

A spill stores its element unchanged, so every bit pattern survives, and the
FP32 drain sends stored words unchanged. The BF16 drain rounds each FP32 element
to nearest even on bit 16, flushes a subnormal element to a zero of its sign,
sends an infinity unchanged, and sends a NaN as its top 16 bits with the quiet
bit (bit 6 of the BF16 value) set. A finite element that rounds above the
largest BF16 value gives an infinity.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk``
     - 900.9 ps (1.11 GHz)
     - compute unit clock spine, at the southwest corner
   * - ``hclk``
     - 2.0 ns (500 MHz), asynchronous to ``clk``
     - fabric
   * - both, in ``shift`` mode
     - 10 ns
     - tester

Each reset passes through ``sru_reset_sync`` in its own domain and through a
second one in the other domain. A reset synchronizer asserts asynchronously and
releases after two edges of its clock. Both of its stages are
``DFFASRHQNx1_ASAP7_75t_R`` cells, kept off the scan chains and bypassed by
``test_mode``. The first stage is cleared and the second set, so that the
second stage's inverted output is the synchronized reset with no gate between
the stages. In its own domain the synchronized reset drives the synchronous
resets of the domain's control flip-flops, since the ASAP7 scan flip-flops have
no reset pin. Datapath flip-flops have no reset. The four reset synchronizers,
and the two-flop copies of each reset in the other domain, are in
``sru_resets``, which the top instantiates.

A reset synchronized into the other domain asserts at any point of that
domain's period, and that domain keeps running. It therefore passes through two
more flip-flops of the receiving domain before it reaches the handshake half
that it clears, so that the half is cleared at one edge. Data that crosses is
held in registers without reset, and no handshake starts until both halves have
left reset.

``in_ready`` and ``out_valid`` are gated by the asynchronously asserted core
reset, so they fall as soon as ``rst_n`` does.

The AHB-Lite address phase is captured in registers cleared by ``hresetn``
itself, whose release the fabric times to ``hclk``, and not by the synchronized
fabric reset. A transfer whose address phase ends in the two cycles after
``hresetn`` rises is therefore kept, and its data phase is held with
``ahb_hreadyout`` low until the synchronized reset has ended. While ``hresetn``
is asserted the subordinate accepts no transfer. ``ahb_hreadyout`` is forced
high by ``hresetn`` itself, through a gate from the port, because the data phase
registers clear only at the next edge.

Every crossing between ``hclk`` and ``clk`` is a 2-flop synchronizer behind
``sru_sync``, or a bus held in a register and qualified by a synchronized
request and acknowledge. There are two such buses: configuration and commands
from the fabric to the core, and status from the core to the fabric.

In each handshake the receiving half acknowledges every toggle of the request,
also while it is in reset, and takes the held word only when it is out of
reset. A request that reaches a half in reset is therefore dropped, and the
sending half does not wait for it. Either reset returns the request toggles to
0, and the receiving half can see that as a toggle before its own copy of the
reset arrives. A command therefore carries the value of the toggle that
announced it, and the core applies a command only if the two agree, so that a
toggle moved by a reset applies nothing. After a reset of either domain the
core half leaves reset before the first command of the fabric half reaches it,
as long as the ``hclk`` period is more than 1.4 times the ``clk`` period.

Each half sees the other domain's reset two or three edges late, so the
sending half can still toggle its request in those edges, and the reset then
returns the toggle to 0 as a short pulse. The receiving half may
acknowledge that pulse, and the fabric half may copy the status word that it
announced. That copy is whole, because the held word does not change again
until the handshake restarts. The acknowledges of the pulse and of the return
to 0 can still be on their way back when the sending half leaves reset, and
a half that took one of them for the acknowledge of a new toggle would load
its held word while the other half copies it. A sending half therefore starts
no handshake after its reset until every synchronizer between the two halves
has passed the 0.

The fabric half waits six ``hclk`` edges after it leaves reset. The 0 passes
``u_command_request_sync`` and ``command_ack`` in four ``clk`` edges, which
last less than three ``hclk`` periods at the ratio above, and
``u_command_ack_sync`` in three ``hclk`` edges more. The core half counts six
``hclk`` edges after its reset, seen through a flip-flop that toggles at every
``hclk`` edge and crosses by its own ``sru_sync``. At most two of the edges
counted can come before its reset took hold, because two ``clk`` periods are
shorter than two ``hclk`` periods. The other four take the 0 through
``u_status_request_sync`` and ``status_ack``, and the count sees the last of
them two ``clk`` edges after ``u_status_ack_sync`` has taken the acknowledge
that follows it. When the count ends the acknowledge is 0 and stays 0. Each
synchronizer is allowed one edge to resolve in these counts, and none of them
depends on the length of the reset or on its phase. One toggle at most is then
in flight in each handshake, and a held word does not change from its load
until the other half has taken or dropped it. The waits delay the first command
and the first status word after a reset by about six ``hclk`` cycles.

``make handshake-reset`` checks this at every edge of a simulation of
``sru_resets`` and ``sru_cdc`` with hundreds of resets of either domain, from a
fifth of a period to 60 periods long, at ``hclk`` periods of 2.0, 1.27 and
10 ns. That simulation has no metastability, so the reference model's timing
of the synchronizers, in which each may take a change one edge late, checks
the counts at every phase and at ratios from 1.4 to 11. The core half keeps two
``clk`` periods of slack and the fabric half two ``hclk`` periods, and a wait of
four edges on the core side or three on the fabric side fails.

Scan replaces every flip-flop but the synchronizers' first stages (the
register ``first_stage`` of each ``sru_sync``) and the reset synchronizers with ``SDFH`` cells after the floorplan, and stitches
chains after global placement, one clock domain a chain: chains 0 to 15 on
``clk``, each over a strip of equal count from west to east, and chain 16 on
``hclk``. A chain runs from its scan input to the nearest flip-flop left,
where one behind another clock gate counts 10 um further away, so that few
scan hops run between two gates' subtrees, whose skew only the tree's limit
bounds and whose hold checks then need delay cells. In ``shift`` mode ``test_mode`` and
``scan_en`` are 1, both clocks run at 10 ns, clock gates are held open and the
reset synchronizers are bypassed. In ``func`` mode both are 0.

The block is flat: it has no hardened partition and so no hierarchy to time
across. Flat timing is the only timing.

Clock gates
~~~~~~~~~~~

Every clock gate is an ``sru_clock_gate`` placed beside the registers that it
clocks, with ``scan_en`` on its test enable, so the gate is held open in
``shift`` and its registers shift on their chains. A gate's enable is the load
condition of its registers, and a gated register loads in exactly the cycles in
which an enable register would. Where the registers have a synchronous reset,
the enable is also forced on while that reset is asserted, so that they see it.
The gates that replace the hold path of a datapath register without reset have
no reset term, so those registers hold during reset. The pipeline gates of the
adder lanes, the banks' read data, the crossbar entry and the fragment queue
also open during reset.

.. list-table::
   :header-rows: 1
   :widths: 14 6 36 44

   * - module
     - gates
     - registers
     - enable
   * - ``sru_add_lane``
     - 144
     - each pipeline stage from the slice register to the second history
       register (9 a lane)
     - valid of the stage before, or reset
   * - ``sru_bank``
     - 16
     - ``bank_read_data``
     - ``drain_fetch``, or reset
   * - ``sru_xbar_l2b``
     - 1
     - array entry register
     - ``issue_valid``, or reset
   * - ``sru_ingress_queue``
     - 16
     - each row of the register file
     - ``store`` at that row's ``write_pointer``, or reset
   * - ``sru_ingress_queue``
     - 2
     - ``skid``; ``head_tag`` and ``head_data``
     - ``macro_to_skid``; ``head_load``; each or reset
   * - ``sru_ingress``
     - 1
     - ``input_data``, ``input_tag``
     - ``take``, or reset
   * - ``sru_bank``
     - 16
     - ``drain_buffer``, ``drain_word``
     - ``bank_read``
   * - ``sru_ingress_queue``
     - 1
     - ``write_pointer``
     - ``store``, or reset
   * - ``sru_ingress``
     - 2
     - ``slice_count[b]`` and ``slice_map[b]``
     - ``issue_here[b]`` or ``abort_fire[b]``, or reset; the map's per-beat
       set and its clear at the slice end stay inside
   * - ``sru_ingress``
     - 2
     - ``fill_tile[b]``, ``fill_format[b]``
     - ``issue_here[b]`` while ``fill_open[b]`` is 0
   * - ``sru_ingress``
     - 2
     - ``drain_tile[b]``, ``drain_format[b]``, ``drain_spill[b]``
     - ``context_open[b]``
   * - ``sru_ingress``
     - 8
     - ``landed[b][g]``
     - a landed last-slice write of row group ``g``, its release or
       ``abort_fire[b]``, or reset
   * - ``sru_ingress``
     - 2
     - ``in_flight[b]``
     - ``issue_here[b]`` or ``landed_here[b]``, or reset
   * - ``sru_ingress``
     - 2
     - ``error_tag``; ``dropped_count``
     - ``drop`` with no tag kept; ``drop``, or reset
   * - ``sru_drain``
     - 6
     - ``slot[i]``
     - ``lane_valid`` with ``write_index`` at ``i``
   * - ``sru_drain``
     - 1
     - ``out_addr``, ``out_data``
     - ``output_free``
   * - ``sru_drain``
     - 1
     - ``bank_read_buffer``, ``bank_read_word``
     - ``grant``
   * - ``sru_drain``
     - 1
     - ``row``
     - a row-group choice, a grant at a row end that does not end the row
       group, or reset
   * - ``sru_drain``
     - 1
     - ``drained_count``
     - ``sent_last``, or reset
   * - ``sru_xbar_b2l``
     - 1
     - ``lane_data``
     - ``load`` (``read_valid[3]`` of the drain)
   * - ``sru_cdc``, ``clk``
     - 2
     - ``status_hold``; ``command_capture`` and ``capture_phase``
     - ``status_sample``; ``command_take``
   * - ``sru_cdc``, ``hclk``
     - 2
     - ``command_hold``; the fabric status registers
     - ``command_send``; ``status_take``, or the fabric link reset

The block has 230 gates, 228 on ``clk`` and 2 on ``hclk``. The 50 gates from
``drain_buffer`` on were added after RTL freeze, for the clock power of enable
registers whose enables are low for most of the workload
(runs/clock_gating.rst). ``out_ready`` reaches the enable of the
output register's gate through ``output_free`` alone, because it is a late
input.

A group of registers that share one load condition gets a gate when the clock
power that the gate saves exceeds the gate's own. At TT on the workload a free
core register's clock pin and its share of the leaf buffer draw c = 1.54 uW,
and its feedback cell m, which the gate removes, draws almost nothing. A gate
draws g = 4.24 - 0.28 d uW for its own clock pin, its share of the buffer that
drives it and its enable cell, where d is its enable's duty, and the 180 gates
of release 1.5 scatter by s = 1.17 uW about that figure. A group of n registers
saves n((1 - d)c + m) - g, and pays when that exceeds s. The smallest group
that pays is therefore

   n = floor((g + s) / ((1 - d)c + m)) + 1

which is 4 registers at a duty up to 0.13, 5 at 0.28 and 7 at 0.52. A group
whose enable is high nearly all the time pays only by its feedback cells, as
the output register does. Every group of enable registers at or above its
smallest size has a gate. The groups left without one, with their reasons, are
in runs/clock_gating.rst.

The new gates change the clock plan in three figures. The clock reaches 230
gates at the leaf level instead of 180, 17,825 of the 21,082 registers sit
behind a gate instead of 12,056, and the largest new gated groups (the
crossbar's 1,024 lane words and each 528-bit slot) need a subtree of their own
below the gate, so that such a gate stands above the leaf level. The skew and
insertion limits hold for their registers as for every other.

Unit interfaces
---------------

Signals between units are in the ``clk`` domain unless stated. The top
``sru`` connects them.

Ingress to drain (one set for each buffer ``b``, registered in
``sru_ingress``):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``drain_open[b]``
     - 1
     - the buffer has a drain context
   * - ``drain_closed[b]``
     - 1
     - its tile has closed
   * - ``drain_tile[b]``
     - 4
     - tile id
   * - ``drain_format[b]``
     - 1
     - 0 FP32, 1 BF16
   * - ``drain_ready[b]``
     - 4
     - row group ``g`` is ready to drain (bit ``g``)
   * - ``drain_abort[b]``
     - 1
     - pulse: the context is discarded by an abort command
   * - ``held_ready[b]``
     - 1
     - row group 0 of the fill context's tile is ready: its last slice is a
       spill and the group's 64 writes have landed
   * - ``held_tile[b]``, ``held_format[b]``
     - 4, 1
     - tile id and format of the fill context (registers of the fill context,
       not copies)

Drain to ingress, registered in ``sru_drain``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``drain_groups_read[b]``
     - 3
     - row groups of the context read so far (0 to 4); groups below it are
       released
   * - ``drain_done[b]``
     - 1
     - pulse: the fourth row group is read; the ingress side closes the
       context or hands it to the held tile, and the drain sets
       ``drain_groups_read[b]`` back to 0

Drain to each bank ``n``, registered in ``sru_drain``: ``bank_read[n]`` (1),
``bank_read_buffer`` (1, common) and ``bank_read_word[n]`` (7). Each bank
returns ``bank_read_data[n]`` (64), registered in the slice, three cycles after
the request. A bank reads a macro for the drain only in a cycle in which its
adder lane does not read that macro; the ownership rules guarantee this and an
assertion in ``sru_bank`` checks it.

Control to the core, from ``sru_cdc`` in the ``clk`` domain:
``cfg_ingress_enable``, ``cfg_egress_enable`` (levels), ``cmd_abort[1:0]`` and
``cmd_error_clear[3:0]`` (one-cycle pulses). Core to control, sampled by
``sru_cdc``: the status word of the interface description (buffer states,
queue empty, error flags, error tag and the two counters).

Sizes and budgets
-----------------

The budget below was set before the first synthesis and is checked against
each synthesis and placement in runs/. Instances are standard cells without
fill, decap and taps.

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - instances
     - cell area (um2)
   * - FP32 adder lanes (16)
     - 5,000
     - 29,000
     - 5,400
   * - banks (16 slices, port registers and hold buffers)
     - 3,000
     - 12,000
     - 2,000
   * - lane-to-bank crossbar and transpose
     - 900
     - 4,000
     - 800
   * - bank-to-lane crossbar
     - 1,100
     - 5,500
     - 1,100
   * - fragment ingress and queue
     - 5,900
     - 13,000
     - 2,900
   * - drain and packing
     - 4,400
     - 10,000
     - 2,200
   * - control and crossings
     - 300
     - 1,500
     - 300
   * - clock tree
     -
     - 1,000
     - 300
   * - total
     - 20,600
     - 76,000
     - 15,000

The spare cells (Spare cells, below) come on top of this budget, 1,620
instances and 171.8 um2 on spares-10. With the 36 macros (9,925 um2) the core
holds about 25,000 um2 of cells and macros. At 63% that is a core of about
39,700 um2, which at 1.2:1 is about 218 x 182 um.

The RTL is frozen at the RTL of commit ``e2041af``. After freeze an RTL change
needs a reason from a report, a review or a failing test, given in its commit
message. A change of function after freeze is also written as a patch on the
frozen RTL in freeze/, which the checks against the frozen RTL apply. The outline was fixed at freeze from the frozen RTL's scan-inserted
netlist: 12,225.0 um2 of cells (flops counted at the size of their scan
twins), 9,925.0 um2 of macros and 232.9 um2 of taps (7,986, every 25 um of each
row) fill a 1.2:1 core of 206.658 x 171.720 um (636 rows) to 63.07%. The die is
208.818 x 173.880 um, with 1.08 um between core and die edge.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west band
     - ingress pins in lane order, lane 0 at the south; input registers along
       the edge; the four queue macros a little inside, pins facing east, with
       the queue register file and the lane-to-bank crossbar between them and
       the bank array
   * - center and east
     - 16 bank slices in a 4 x 4 array; each slice is two bank macros facing
       each other across a logic column with the port registers and the adder
       lane; the slices' backs abut with a small halo
   * - east band
     - bank-to-lane crossbar, drain sequencer, packing, egress queue and the
       egress pins in lane order
   * - south band
     - AHB-Lite pins, ``hclk``, ``hresetn``, control registers and crossings;
       ``clk`` and ``rst_n`` at the southwest corner
   * - north edge
     - ``test_mode``, ``scan_en``, scan inputs and outputs

The macros block M1 to M4, so over them only M5 to M7 carry signals. Signals
route on M2 to M7. The power grid has rails on M1 and M2 and straps on every
layer from M5 to M9, each joined only to the next: M5 straps (0.12 um, every
5.4 um) cross the macros and reach their M4 power pins, M6 (0.288 um) and M7
(0.544 um) straps repeat every 10.8 um, and M8 and M9 (1.6 um, every 21.6 um)
carry power only and form the block's supply pins on M9.

The core clock tree starts at the southwest corner with a trunk on M7 to the
middle of the bank array and is balanced from there. Its insertion is budgeted
at SS as 70 ps for the trunk, 250 ps for the tree and 50 ps for the leaf level
and clock gates, within the 380 ps that the compute unit balances its blocks
to. A gate that clocks more registers than one leaf buffer drives stands above
the leaf level, and the gate and the subtree below it count within the tree's
250 ps. Skew is at most 60 ps. Clock cells are LVT and RVT buffers and inverters.
The ``hclk`` tree is small and lies in the south.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a late change to the control logic can
be made on the metal and via masks alone. The spares stand in clusters among
the registers that they serve. Every input of a spare is tied low and its
output is left open. The spares, their tie cells and the tie nets are
``dont_touch``, so that no repair, power recovery or ECO of the base changes
them, and each routed stage stops if one has changed.

The plan is built on one change of a few register fields, such as a 16-bit
counter that saturates instead of wrapping, or a new response to a write of
one register. A cluster holds the cells of two such changes.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - logic of the change
     - cells
     - input pins
   * - 16-bit saturation or compare
     - four ``NAND4xp25`` and a ``NOR4xp25``
     - 20
   * - enable gated by it
     - two ``INVx1``, ``AOI21xp5``, ``AOI22xp5``, ``OAI21xp5``, ``OAI22xp5``
     - 16
   * - address decode
     - ``NAND2xp5``, ``NAND3x1``, ``NOR2xp67``, ``NOR3x1``
     - 10
   * - parity or toggle
     - ``XOR2xp5``, ``XNOR2xp5``
     - 4
   * - long wire
     - ``BUFx4f``
     - 1
   * - hold
     - ``HB1xp67``, the delay cell of hold repair
     - 1
   * - constants
     - ``TIEHIx1``, ``TIELOx1``
     - 0
   * - state
     - two ``SDFHx1``, the scan flip-flop of the design, on the region's clock
     - 2 (D)

All spares are RVT. The three-input gates and ``NOR2`` are taken at x1 and
xp67 because their xp33 cells are on the don't-use list. A change uses 19 gates
with 52 input pins, two tie cells and two flip-flops. A cluster of the south
region has the flip-flops of both changes on each clock, ``hclk`` and ``clk``.

Every register must have a free spare of each type within R = 45 um
(Manhattan distance between the centres of register and spare), and the ECO
mapping takes no spare farther away. The path of a change runs from the
registers to the cluster and back, so it crosses at most two wires of length
R. At the fitted signal capacitance of 0.153 fF/um such a wire is 6.9 fF, and
a ``NAND2xp5`` at SS takes 9.6 ps more per fF (68.6 ps at 5.76 fF and 123.7 ps
at 11.52 fF, with a 20 ps input slew), so each wire costs about 66 ps on an
xp5 gate. Two such wires and three gate levels then take about 300 ps with the
flip-flop's own delay and setup, a third of the 900.9 ps period, while a wire
of twice the length would take 130 ps on its own. Where a change needs a
longer wire, the ``BUFx4f`` drives it at 1.6 ps per fF. On the 208.8 x
173.9 um die a cluster reaches a diamond of 2R² = 4,050 um2, a ninth of the
core, so even evenly spread registers would need nine clusters.

The clusters of each region are chosen from the places of its own registers
and macros, which the flow finds by the names of the region's units. The
counts below are those of spares-10.

.. list-table::
   :header-rows: 1
   :widths: 11 45 14 14 16

   * - region
     - units
     - flip-flops
     - clusters
     - spares
   * - core
     - ``u_xbar_l2b``, ``g_slice[*].u_bank`` with the bank macros,
       ``g_slice[*].u_lane``, ``u_drain.u_xbar`` (bank-to-lane crossbar)
     - ``clk``
     - 21
     - 966
   * - west
     - ``u_ingress`` with its queue and the queue macros
     - ``clk``
     - 5
     - 230
   * - east
     - ``u_drain``
     - ``clk``
     - 3
     - 138
   * - south
     - ``u_regs``, ``u_cdc``, ``u_resets``
     - ``hclk`` and ``clk``
     - 2
     - 100

The registers of a region are gathered in 4 um bins, and the bin that brings
most of the registers left within 40 um of its mean place becomes the next
cluster centre, until every register is within 40 um of a centre. The 5 um
left to R hold the cluster's own spread. A centre must lie 10 um clear of
every macro, so that no cluster stands in the 18 um logic column of a bank
slice, which carries every pin of its two macros. A register that no such
centre reaches gets a centre at its own place. The core is covered first, and
the west and east regions then cover only those registers that no core
cluster reaches, because every cluster on the core clock has every type. The
south is covered on its own, since only its clusters have ``hclk``
flip-flops. The count in each region follows from this rule and the placed
registers, so each layout reports it (``4_cts/spares.rpt``).

The spares are made at the end of the clock tree stage, after its repairs, on
the free sites nearest each centre, so that no placed cell moves for them. A
tie cell drives at most 24 input pins, the data nets' fan-out limit, and all
pins of one spare are on one tie net. Each spare flip-flop has D, SI and SE
tied low. The flip-flops of a cluster take their clock from an ungated net of
the built tree near them, with up to four ``BUFx4`` clock buffers in front, so
that it arrives at the median arrival of the registers of that clock. The
clock buffers are named ``spare_clock_<region>_<cluster>_<clock>_<n>`` and are
``dont_touch`` too. Spares made during placement moved their neighbours, and
spare flip-flops given to the tree builder made it cluster every sink anew.
Either way the layout missed the hold-cell limit. In the west band every leaf
net lies behind a gate of the fragment queue, and a flip-flop hung on the
nearest ungated leaf, 53 um away, arrived 36 ps after the latest register
(runs/spare_cells.rst).

The spare flip-flops are on no scan chain. The chains are threaded by place
before the spares exist, and an unused spare holds no logic of the base, so
the chains lose no coverage. A flip-flop that an ECO takes is therefore not
scan-tested, and the ECO's record must say so.

A change is bounded in the nets that it reroutes. A spare with k inputs that a
change takes reroutes at most k + 2 nets: the k nets that its inputs join, the
net of its output and the tie net that it leaves. A tie cell taken as a
constant reroutes one net, and a flip-flop three (D, QN and its tie net),
since its SI and SE stay tied. Every existing net that loses a pin to the
change is rerouted too, and a change moves at most the 16 inputs of one
register field. One planned change therefore changes the pins of at most
52 + 2 x 19 + 2 + 2 x 3 + 16 = 114 nets. To reach a pin between held wires the
router may also free one neighbouring net for each of the 21 spares that a
change takes, so one planned change reroutes at most 135 nets, and a revision
of n planned changes at most 135 n. The ECO revision of release 1.7 is two such
changes, a saturating count and a write response, and its sign-off holds
``nets_rerouted`` to 270.

On spares-10 the 1,434 spares, their 157 tie cells and 29 clock buffers add
1,620 instances and 171.8 um2 of cells, 0.48% of the core area. The outline's
netlist fills 61.87% of the core, and 62.35% with the spares, within the 63.5%
that the frozen outline allows. The routed block has 81,878 instances, 3,122
under the limit of 85,000. With both clocks running the spares draw about
0.26 mW at TT, 0.17 mW in the clock pins of the spare flip-flops and 0.09 mW
in their clock buffers, and their inputs never switch. This is an estimate
from the flow's own timing session, in which the wire that the flip-flops add
to the tree nets they share is booked to the tree's buffers and not counted.

What the models leave out
-------------------------

The two Murphi models check tile-buffer ownership and the read-add-write
pipeline at the smallest size at which requests collide. Their scope and what
writing them decided are given in formal/README.rst.

ECO revision
------------

Release 1.7's ECO revision changes two behaviours of the base, and the
interface description gives both versions. It is made on the base's final
layout on the metal and via masks alone, by connecting spare cells, so both
changes are kept to a few gates:

- ``DROPPED`` holds at 0xFFFF until a core reset clears it. A count that wraps
  reads 0 after 65,536 drops and hides a fault. ``DRAINED`` keeps counting
  modulo 2^16, because it is read as a difference.
- A write to ``ID``, ``STATUS``, ``ERROR_TAG``, ``DRAINED`` or ``DROPPED`` gets
  the ``ERROR`` response and changes nothing, so that software that writes a
  wrong offset sees it. The base answers such a write with ``OKAY``.

.. list-table::
   :header-rows: 1

   * - module
     - base
     - revision
   * - ``sru_ingress``
     - ``u_dropped_gate`` enable ``drop || !rst_n``
     - ``(drop && !(&dropped_count)) || !rst_n``; the adder and the count
       register are unchanged
   * - ``sru_ahb_regs``
     - ``data_error`` loads ``address_error`` when ``ahb_hready`` is high
     - loads ``address_error`` or a write (``ahb_hwrite``) to one of the five
       read-only offsets of ``ahb_haddr[4:2]``

The count stops by closing its clock gate. Note that this makes the enable of
``u_dropped_gate`` differ from the load condition of ``dropped_count`` in the
frozen RTL, which is ``drop`` alone, so the rule of the clock gates section does
not hold for this gate in the revision. The revision's netlist is proved equal
to its own patched RTL, not to the frozen one. The read-only decode feeds the
flag that a bad size or offset already sets, so the data phase, the two-cycle
response and the held write are the base's logic.

The changes stand as patches in eco/: ``rtl.patch``, ``tb.patch`` and
``model.patch``. ``make revision-sources`` copies rtl/, tb/, model/, sim/ and
tests/ into the build folder's ``revision`` folder, applies the patches there
and writes a design.json that lists the copy. The base's sources stay as
frozen. ``make revision-model-tests`` runs the patched model's tests, and
``make revision-bench-base`` runs the patched testbench on the base RTL. The
sign-off configuration of the revision is signoff/sru_eco.toml.

The testbench's new checks carry names, and each must fail on the base RTL.
With ``+keep_going`` a failed named check is reported and the run goes on, so
that ``make revision-bench-base`` sees every one of them fail there, and passes
only if each does and every other check passes.

.. list-table::
   :header-rows: 1

   * - check
     - run
     - case
   * - ``dropped_saturates``
     - ``beat_errors``
     - 65,538 drops back to back, one a cycle, then REPEAT, TILE and EMPTY
       drops after an ``ERROR`` clear; ``DROPPED`` reads 0xFFFF, ``ERROR`` and
       ``ERROR_TAG`` as before
   * - ``dropped_fabric_reset``
     - ``beat_errors``
     - ``hresetn`` alone while beats are dropped at 0xFFFF; ``DROPPED`` reads
       0xFFFF once status arrives
   * - ``dropped_core_reset``
     - ``beat_errors``
     - ``rst_n`` alone in mid-traffic at 0xFFFF; 0 after it, then 37 after 37
       drops
   * - ``read_only_write``
     - ``ahb_regs``
     - a write to each read-only register, idle
   * - ``read_only_write_traffic``
     - ``ahb_regs``
     - a write to each read-only register while tiles and drops go on
   * - ``read_only_write_held``
     - ``ahb_regs``
     - read-only writes behind held ``CTRL`` writes, back to back
   * - ``read_only_write_core_reset``
     - ``core_reset``
     - a write to each read-only register in the first ``hclk`` cycle after
       ``rst_n`` rises, five resets in mid-traffic
   * - ``read_only_write_fabric_reset``
     - ``fabric_reset``
     - the same after ``hresetn`` rises, with wait states before ``ERROR``

The drops run at the fastest rate that the ingress takes them, because the
gate-level runs repeat the bench and the count must pass 65,536.
