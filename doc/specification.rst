Dictionary lookup unit
======================

The dictionary lookup unit (DLU) turns a string predicate into a code interval over a sorted
dictionary. A scan cluster sends a key of up to 16 bytes with an operation (prefix, lower bound or
upper bound) and an 8-bit tag. The DLU returns two 24-bit codes [lo, hi) and the tag, in request
order, at a rate of one bound per cycle. The chip carries four DLUs, one per scan cluster.

The dictionary is held as a path-compressed radix trie with 16-way nibble branching. A root
directory of 256 entries, indexed by the first key byte, sits at the top. It either answers the
request itself or names the partition and root node where the walk continues. Each of four walk
partitions holds 1,024 nodes of 128 bits in four SRAM banks, with ``WALKERS`` walk contexts that
contend for the banks and one node evaluator per bank. Results return in order through a 64-slot
reorder buffer (ROB) at the top. Nodes are loaded on a 128-bit valid/ready stream from the chip's
DMA, and configuration sits on AXI4-Lite.

The DLU is built in ASAP7 at 800 MHz. Ports, handshakes and registers are specified in the
interface specification, and what the chip must provide in the integration notes.

Levels and instances
--------------------

We harden the partition once and place it four times in the top.

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 34

   * - Level
     - Module
     - Instances
     - Memories
   * - top
     - ``dlu_top``
     - one
     - ``fakeram_256x64`` (directory, wrapper ``u_directory``) and ``fakeregfile_64x64`` (ROB, wrapper
       ``u_rob_ram``)
   * - partition
     - ``dlu_walk``
     - ``u_walk0`` (NW), ``u_walk1`` (NE), ``u_walk2`` (SW), ``u_walk3`` (SE)
     - four ``fakeram_256x128`` (wrappers ``u_bank0`` to ``u_bank3``)

The 18 macros sit behind wrappers that hold the BIST multiplexer, and each macro's instance in its
wrapper is ``u_macro``. The partition's sizing parameter is ``WALKERS`` (default 8, range 6 to 12).
A hardened block is instantiated without parameters, so ``WALKERS`` is set by its default and never
overridden at the instance.

Operations and results
----------------------

Dictionary strings are distinct byte strings of 1 to 16 bytes, sorted as unsigned bytes with a
proper prefix first. String i in that order has code i, and N is the number of strings (register
``DICT_SIZE``). For a key k we define:

* lb(k), the number of strings below k
* pc(k), the number of strings that start with k, k itself included
* ub(k), the number of strings at or below k

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Operation
     - ``req_op``
     - Result [lo, hi)
   * - prefix
     - 0
     - [lb, lb + pc)
   * - lower bound
     - 1
     - [lb, N)
   * - upper bound
     - 2
     - [0, ub)
   * - reserved
     - 3
     - [0, 0), counted in ``BAD_REQUESTS``

All result arithmetic is 24 bits wide and wraps. Every N in a result is the value of ``DICT_SIZE``
in the cycle the result is written into the ROB.

The key is ``req_key`` with byte 0 in bits 127:120. Nibble i of the key is ``req_key[127-4i -: 4]``,
so a key of L bytes (``req_len`` = L) has 2L nibbles. Key bytes at and beyond ``req_len`` are
ignored. The port carries lengths 0 to 31, and 0 to 16 are valid.

Requests answered at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top answers every request that needs no walk. The cases below are tried in order, and the first
that applies gives the result. F, C, T and W are the first code, count, terminal and walk fields of
the directory entry of key byte 0.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Case
     - Prefix
     - Lower bound
     - Upper bound
     - Counted
   * - ``req_op`` = 3 or ``req_len`` > 16
     - [0, 0)
     - [0, 0)
     - [0, 0)
     - ``BAD_REQUESTS``
   * - ``req_len`` = 0
     - [0, N)
     - [0, N)
     - [0, 0)
     -
   * - ``req_len`` = 1
     - [F, F + C)
     - [F, N)
     - [0, F + T)
     -
   * - ``req_len`` >= 2 and W = 0
     - [F + C, F + C)
     - [F + C, N)
     - [0, F + C)
     -
   * - ``req_len`` >= 2 and W = 1
     - walked
     - walked
     - walked
     -

The first two cases skip the directory read. Every request answered at the top still takes a ROB
slot in request order.

Data formats
------------

Node word
~~~~~~~~~

A node stands for the set of strings that start with the nibbles on the path from the root down to
the end of its label. One node word of 128 bits fills one macro row.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 127:80
     - label, 12 nibbles, first nibble in 127:124
   * - 79:76
     - label length m in nibbles, 0 to 12 (13 to 15 mark a corrupt node)
   * - 75
     - terminal t, set when a dictionary string ends after this label
   * - 74:59
     - child bitmap b, bit n for nibble value n
   * - 58:48
     - child base, a node index in bits 57:48 (bit 58 is ignored)
   * - 47:24
     - first code f of the subtree
   * - 23:0
     - count c of strings in the subtree

A node index has 10 bits. Bits 1:0 select the bank and bits 9:2 the row, so siblings spread over
the four banks. The children of a node are stored contiguously from its base in nibble order, and
the child for nibble n is at ``(base + popcount(b & ((1 << n) - 1))) mod 1024``.

A label longer than 12 nibbles is split into a chain. Every node of the chain but the last holds 12
label nibbles, is not terminal and has exactly one child, for the nibble that follows, so a chain
level consumes 13 key nibbles.

Directory word
~~~~~~~~~~~~~~

The directory has one 64-bit word for each value of key byte 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:62
     - partition of the subtree
   * - 61:52
     - root node index
   * - 51
     - W, set when a string that starts with this byte has two or more bytes
   * - 50
     - T, set when the one-byte string itself is in the dictionary
   * - 49:48
     - zero
   * - 47:24
     - F, the number of strings whose first byte is lower
   * - 23:0
     - C, the number of strings that start with this byte

The root node under an entry covers only the strings of two or more bytes, so its first code is
F + T and its count C - T. The one-byte string exists only as the T bit.

Walk
----

A walk starts in partition ``dir[63:62]`` at node ``dir[61:52]`` with key position p = 2, because
the directory has consumed byte 0. At each node it reads m, the label, t, b, base, f and c. With
r = 2 x ``req_len`` - p key nibbles left, it applies the first rule that holds:

#. If m > 12, the node is corrupt. The walk ends with an error and the result is [0, 0) for every
   operation.
#. The key nibbles from p on are compared with the first min(m, r) label nibbles. At the first
   mismatch, a lower key nibble gives lb = ub = f and a higher one gives lb = ub = f + c, and pc = 0
   in both cases.
#. If r < m, the key ends inside the label, and lb = ub = f, pc = c.
#. If r = m, then lb = f, pc = c and ub = f + t.
#. If r > m, the branch nibble is n = key nibble p + m. When b[n] is set, the walk moves to the
   child for n with p = p + m + 1. When b[n] is clear but a higher bit of b is set, the same index
   formula points at the next higher child. The walk reads it and ends with lb = ub = its first code
   and pc = 0. This is a bound read, and nothing else of that node is used or checked. When no
   higher bit is set, lb = ub = f + c and pc = 0.

Each node read is one level, the bound read included. Every level but the last consumes at least
one nibble, so a walk ends within 32 levels even on a corrupt trie. The partition returns its
result on the done channel, and the top completes it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Walk outcome
     - Partition returns
     - Top writes into the ROB
   * - prefix
     - lo = lb, hi = lb + pc
     - [lo, hi)
   * - lower bound
     - lo = lb, hi = 0
     - [lo, N)
   * - upper bound
     - lo = 0, hi = ub
     - [0, hi)
   * - corrupt, any operation
     - ``done_error`` = 1, lo = hi = 0
     - [0, 0), counted in ``CORRUPT_WALKS``

Example
~~~~~~~

Take the strings "ab", "abc", "abd" and "b" with codes 0 to 3, so N = 4. The directory entry of
"a" (0x61) has W = 1, T = 0, F = 0, C = 3 and root node 0 in partition 0. The entry of "b" (0x62)
has W = 0, T = 1, F = 3, C = 1. Lower bytes have F = 0 and higher bytes F = 4, both with C = 0.
Partition 0 holds four nodes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 16 10 12 12

   * - Node
     - Label
     - m
     - t
     - Bitmap
     - Base
     - First
     - Count
   * - 0
     - 6 2
     - 2
     - 1
     - bit 6
     - 1
     - 0
     - 3
   * - 1
     -
     - 0
     - 0
     - bits 3, 4
     - 2
     - 1
     - 2
   * - 2
     -
     - 0
     - 1
     -
     - 0
     - 1
     - 1
   * - 3
     -
     - 0
     - 1
     -
     - 0
     - 2
     - 1

The key "abc" has the nibbles 6 1 6 2 6 3. Its walk takes three levels:

#. Node 0 at p = 2, r = 4. The label 6 2 matches and r > m. The branch nibble 6 is set in b, so the
   walk moves to node 1 + 0 = 1 with p = 5.
#. Node 1 at p = 5, r = 1. The branch nibble is 3. No bit of b lies below 3, so the walk moves to
   node 2 + 0 = 2 with p = 6.
#. Node 2 at p = 6, r = 0 = m. This gives lb = 1, pc = 1 and ub = 2.

The lower bound of "abc" is therefore [1, 4), the prefix [1, 2) and the upper bound [0, 2). For
"abb" the branch nibble at node 1 is 2, which has no child. The next higher child is node 2, whose
bound read gives lb = 1. For "abe" the branch nibble 5 has no higher child, so lb = 1 + 2 = 3 after
two levels. The key "ba" is answered at the top with lb = F + C = 4.

Top pipeline
------------

A request passes through these stages:

#. A two-entry skid buffer takes the request. ``req_ready`` comes from a flop. It is low while
   ``HOLD`` is set, a load is pending or active, BIST is pending or running, or the buffer cannot
   take another request. Its next value is formed for ``req_valid`` low and for ``req_valid`` high,
   and ``req_valid``, which arrives late from the port, selects one of them at the flop.
#. When the request leaves the skid buffer, it takes the next ROB slot, whose number is its
   sequence number (``seq``), and the directory (``u_directory``) is read by key byte 0.
#. The scheduler sends a walk to its partition if the top holds a command credit for that
   partition. Otherwise the walk waits at the head of the line. A request answered at the top goes
   to the directory path's completion FIFO. A missing credit, a full FIFO or a full ROB stalls the
   pipeline, and nothing is dropped.
#. Completions wait in five completion FIFOs of four entries each, one for each partition and one
   for the directory path. The ROB write arbiter takes the oldest head, measured by its slot's
   distance from the ROB read pointer. A lower bound gets N as hi here, and a completion with
   ``done_error`` is written as [0, 0) and counted.
#. The ROB (``fakeregfile_64x64`` in ``u_rob_ram``) holds {tag, hi, lo} in bits 55:0 of each slot,
   with bits 63:56 zero. The valid bits are flops. A slot is read only after its valid bit is set, so
   it is never read in the cycle it is written. Slots are read in request order into a four-entry
   output queue, and a read is issued only while the queue has room for it.
#. The output queue feeds a two-entry result stage at the port, a port register and a skid
   register, each behind its own clock gate. ``res_ready`` reaches only this stage. The queue pops
   whenever it holds a result and the skid register is empty, and the port register takes the skid
   register's result first.

Partition pipeline
------------------

Commands from the top enter an eight-entry intake FIFO in order. A command is either a walk or a
node write. One trie level takes four cycles when no other context wants the same bank:

#. Each bank's arbiter grants one request. A node write at the FIFO head goes first, then the oldest
   walk. Age is the order of context allocation, and the FIFO head is the youngest when it starts a
   walk. The address, chip enable and the key window are registered at the bank. The window holds 13
   nibbles from the current position, the operation, the remaining length, the context number and
   the bound-read flag.
#. The macro is read and the node word is registered at the bank's evaluator.
#. The evaluator compares the label, selects the child (masked popcount plus base) and does the
   bound arithmetic. Its result is registered.
#. The context takes the result, shifts its key and either requests its next node in the next
   cycle or retires into the completion FIFO.

A context is allocated in the cycle that its first bank request is granted, straight from the FIFO
head, and freed in the cycle that its last result returns. It stores the remaining key left-aligned,
shifted by m + 1 nibbles a level, so the window is always its top 13 nibbles. A node write goes from
the FIFO head straight to the bank named by its index and takes no context.

Throughput
----------

The rate target is one bound per cycle for walks of four levels on average, with keys spread
evenly over the partitions. Each partition then starts 0.25 walks and makes one node read per
cycle, so each bank is busy a quarter of the time. A context holds a four-level walk for 16 cycles,
so four contexts are busy on average. The eight-entry intake FIFO absorbs bursts, and six contexts
still hold the rate. In general a mean walk depth of D levels keeps D contexts of a partition busy,
so the mean depth must stay well below ``WALKERS``.

On an idle engine with ``res_ready`` held high, the result of a walk that reads L nodes, the bound
read included, is taken 17 + 4L cycles after its request is accepted (33 cycles for four levels),
and the result of a request answered at the top 11 cycles after. Requests accepted in consecutive
cycles keep these latencies, except that each result is taken no earlier than the cycle after the
one before it, as long as no two walks want one bank in the same cycle, no two requests would finish
in the same cycle at their idle latencies, no partition has more than four completions waiting for
the top and no partition holds more than six walks at once. Results leave in order, so a ROB slot
is held for the whole life of its request. At one request per cycle each slot is reused every 64
cycles, and the oldest walk in flight must finish within that time. The rate therefore holds for
walks of up to about 11 levels (17 + 4 x 11 = 61 cycles). A deeper walk stalls requests until it
retires.

Keys that concentrate on one partition lower the rate, since one partition can complete at most
``WALKERS`` walks every 4D cycles.

The ``workload`` case measures the rate. It has N = 2,600 strings and 4,116 walked requests, with
levels uniform over 1 to 7 (588 requests at each level, mean exactly 4.0). Request i goes to
partition i mod 4, so each partition takes 25.0% of the walks, and the partitions hold 975, 988, 996
and 979 nodes. The bench prints ``bounds_per_cycle`` (requests accepted divided by the ``clk``
cycles from the first acceptance to the last, both counted, goal at least 1.0) and
``max_latency_cycles``. A bench cannot override a parameter, so our own rate check
(``scripts/rate_check.tcl``) runs the same workload at ``WALKERS`` 6 and at the chosen value.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - ``WALKERS``
     - Run
     - ``bounds_per_cycle``
     - ``max_latency_cycles``
   * - 8
     - bench run test=workload
     - 1.0000
     - 61
   * - 6
     - rate check (run record Partition size and WALKERS)
     - 1.0000
     - 61

Results leave in order, so a request waits for the deepest walk accepted around it, and most of
the 64 ROB slots are in use at that rate. The ``deep`` case (levels 10 to 16) runs at a lower rate
by design, because its walks pass the 11-level limit above.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - Clock
     - Period
     - Relation
     - Registers
   * - ``clk``
     - 1.25 ns
     - main clock
     - everything except those below
   * - ``aclk``
     - 2.5 ns
     - ``clk`` divided by two in the chip, rising edges aligned, timed as synchronous
     - AXI4-Lite slave
   * - ``tck``
     - 10 ns
     - asynchronous to both
     - TAP test data register and its start request flop

We time two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, ``test_mode`` = 1
switches the test clock muxes (``dlu_clock_mux``) so that ``tck`` drives the ``clk`` and ``aclk``
trees, and every scan flop shifts on ``tck``. At the partition the ``shift`` clock is named ``tck``
and is created on the partition's ``clk`` port.

The configuration registers sit in the ``clk`` domain. The AXI4-Lite slave in ``aclk`` writes and
reads them across a synchronous crossing. The ``aclk`` tree is built to the ``clk`` tree's latency
at the registers where the two meet (a delay at its root), so these bits need no hold buffers. The
``clk`` root is at the die's centre, below the directory.

Clock trees
~~~~~~~~~~~

Both levels build their ``clk`` trees from the placement, without the tree builder. Each clock gate
stands at the centre of its registers, which hang on BUFx12f leaves of at most 24 registers spanning
at most 40 um (width plus height). A gate with more than two leaves drives them through one BUFx16f
beside it, since a gate's own output is slow to drive a spread load. The ungated registers hang on
leaves the same way, under a register root of their own. The gates hang on eight feeds grouped by
place. A register is therefore four cells below the root (feed, gate, driver and leaf), or three
(register root, driver and leaf). Every clock buffer stands on a VSS strap of the core grid, since a
strong clock buffer far along the rails from a strap sets the IR drop.

At the partition a BUFx16f root at the centre of the feeds and the register root drives them, and
the ``clk`` pin drives the wire to it. The node macros hang on a trunk of their own from the pin, with
one buffer below each macro's clock pin, so their long wires stay off the root. Delay buffers ahead
of each gate and of the register root bring every group of registers to one mean arrival. The
groups are balanced at FF, where hold is judged, first on the placement estimate and again on the
global routes. Wire delay does not scale between corners as cell delay does, so the groups spread
further at SS, where setup has room for it. The partition's views give 128 to 248 ps of insertion
delay from the pin at SS and 89 to 155 ps at FF (walk-signoff-5's build), against 213 to 376 ps and
142 to 238 ps with the tree builder's trees.

The node macros are clocked 40 ps ahead of the registers' mean arrival at FF, and further ahead at
SS. The macro's view asks 50 ps of hold at every input, and with the 8 ps hold uncertainty and the
on-chip variation of the two clock branches, a scan flop's clock-to-output at FF (about 48 ps) and a
short wire leave a register-to-macro path about 25 ps short of hold when both are clocked together.
The lead covers that estimate with about 15 ps to spare, so the 552 macro inputs need no delay cells
for the macro's own hold. It costs the register-to-macro paths the same time at setup, and it adds
as much hold margin to the read paths as it takes from them.

At the top the ``clk`` and ``aclk`` ports drive trunks of two BUFx16f stages, at most 90 um apart,
to the test clock muxes at the die's centre. The ``clk`` mux drives a BUFx16f root, which feeds the
register root, the gates' feeds and one branch to each partition: BUFx16f stages at most 90 um apart
and a BUFx12 beside the partition's pin, the cell that the partition's views are written with. A
partition's registers arrive at its pin's arrival plus the insertion delay of the view, whose
midpoint stands for them. Every group of the top's registers is delayed at SS to the latest group,
which is a partition's, so that the flops on either side of the boundary see little skew. The root
arrives at 150 ps at SS and the partitions' pins at 226 ps, which puts the partitions' registers at
354 to 474 ps and the top's ``clk`` registers at 446 ps on average (top-signoff-5's build, clock
latency check), against 688 ps in release 1.0. The tree builder builds only the ``aclk`` and
``tck`` trees, and its own delay buffers are bypassed.

The port budgets count from a reference register at the mean arrival, and the port registers share
only the root with it. The 5% derates on both clock paths below the root therefore narrow each port's
window by about a tenth of the register latency below the root: about 30 ps at SS with the root at
150 ps and the registers at 446 ps, against about 50 ps in release 1.0. The port registers are
balanced with the others and carry no offset from the tree, because an offset only trades setup
against hold within the same window.

Where a routed path into a register still misses the setup aim once its cells are of the fastest
flavour, the top's last stage clocks that register later by flavour alone: its leaf buffer, and then
the buffers above it while each clocks at most 200 registers and no gate, macro or partition, take
the slower flavour of the same layout, one step at a time. A step stays only where every register
below the buffer keeps 10 ps of hold at FF and 30 ps of setup on the paths it launches, or what it
had, after slower flavours on its own hold paths, and never where a port reference register hangs
below. In top-signoff-7's build this moved ``u_request.u_buffer.count[1]``'s leaf and the driver
above it to RVT: the request port path into it went from +12.7 to +34.8 ps in the stage's own
timing (+10.8 ps at the leaf's step, +11.3 ps at the driver's), so the 23 registers of the leaf
arrive about 22 ps later at SS and the 99 others below the driver about 11 ps later. The ``clk``
port skew stays at 31.3 ps at SS against 62.5 ps.

Hold is repaired at FF to 10 ps at the partition's tree stage and to 5 ps at the top's, on the
placement estimate, and to 10 ps at both levels on the global routes. The top's routed shift stage
keeps 15 ps on the register paths in shift, because the functional ECO and the threshold-voltage
stage after it do not time shift: with 5 and 10 ps kept there, the worst shift path came out at
+1.9 and +5.8 ps at FF (builds B2 and B3). On release 1.0's databases,
extraction moved the FF hold slack of the endpoints within 40 ps of the global-route estimate by
-6.9 ps at the first percentile in the partition (-13.1 ps at worst) and by -14.5 ps at the top
(-22.7 ps at worst), so that a 10 ps margin held 99.9% and 97.8% of them. The routed stages mend the
rest. The partition moves the cells of every path within 10 ps of a miss to RVT, and the top's ECO
repairs hold on its own extraction. Hold repair at both levels may use the kit's delay cells
(HB1xp67 to HB4xp67).

The scan chains are stitched by place before the trees are built and ordered again once they stand.
Each stretch of a chain between its ends and its lockup latches keeps its flops and takes them leaf
by leaf in the tree's own order, so that a shift path stays on one leaf or crosses to a neighbouring
branch that shares most of its clock path.

The TAP's start request crosses into ``clk``, and the BIST status crosses into ``tck``, through
two-flop synchronizers (``dlu_sync``). The start request is one bit, and the fail bits hold still
while ``BIST_DONE`` is set, so no handshake is needed. Each reset passes a reset synchronizer
(``dlu_reset_sync``).

Timing targets
~~~~~~~~~~~~~~

Setup and hold must be met at SS, 0.63 V, 100 C with 5% OCV, and hold at FF as well. Clock
uncertainty is 38 ps for setup and 8 ps for hold. SLVT cells are at most 32% of the cells. The
timing against these targets comes from the routed design in the next stage. The top's ports have
these budgets, as input and output delay outside the block:

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Ports
     - Clock
     - Outside
     - Left inside
   * - request and result (``req_*``, ``res_*``)
     - ``clk``
     - 810 ps (65%)
     - 440 ps
   * - load stream (``ld_*``)
     - ``clk``
     - 560 ps (45%)
     - 690 ps
   * - AXI4-Lite (``s_axi_*``)
     - ``aclk``
     - 1.1 ns (44%)
     - 1.4 ns
   * - test (``tap_*``, ``scan_*``, ``test_mode``)
     - ``tck``
     - 40% of the period
     - 6 ns

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every functional partition port is a flop on both sides of the boundary. A top output flop drives a
partition input flop, and a partition output flop drives a top input flop. None of the top's port
paths reaches a partition port, because each of them ends at a port register in the spine. A
boundary path is therefore the launching flop's clock-to-output, wire and buffers, and the
capturing flop's setup, and the whole period is shared between the two levels.

The partition's constraints give every functional port an input or output delay of 750 ps (60% of
the 1.25 ns period), taken from the mean clock arrival. The outside part carries the top's flop
clock-to-output and up to about 110 um of buffered wire from the spine (a 12 um channel, half the
spine's width and the position along the edge). The partition keeps 500 ps, less 38 ps of
uncertainty, for a port buffer, a short wire and its own flop, which stands beside the port. The two
budgets add up to the period, so each level can meet its own share alone. At placement the partition
used about 154 ps on its worst input and 226 ps on its worst output (placement estimate). Flat
timing across the hierarchy checks the sum on the routed design in the next stage.

The partition's timing views carry a ``max_transition`` of 80 ps on every data input with checks, at
every corner. Their setup and hold tables are timed at transitions from 5 to 160 ps, and the first
cell inside bends the hold arc above 80 ps: ``rst_n``'s falls by 29 ps from 80 to 160 ps. The
top's drivers of partition inputs are therefore sized to 80 ps; the worst is 48 ps at SS
(top-signoff-7's build, signoff's electrical check).

``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` are plain nets at the partition boundary
and never flopped, since a scan flop on them would shift chain data into them. ``test_mode`` is
held by case analysis. In ``shift`` every partition port gets 40% of the ``tck`` period outside
the partition.

Floorplan
---------

Partition
~~~~~~~~~

The outline follows the scan netlist. The core is sized so that the netlist's cell area, grown by
10% for port buffers, repair, tap cells, the clock tree and hold buffers, and the four
``fakeram_256x128`` macros (16.72 x 84 um each) fill it at 54%. It is a 3:2 portrait rectangle with
a 1.08 um margin to the die.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Outline
     - Size
   * - die
     - 111.348 x 167.400 um (aspect 1.503)
   * - core
     - 109.188 x 165.240 um
   * - utilisation after placement
     - 53.0% (placement report)

The plan estimated about 106 x 159 um. The outline grew because the synthesized netlist came out
above the estimate.

The macros stand in one band, 84 um deep, flush with the core's north edge, which is the end away
from the top's centre. They form two facing pairs, and each pair turns its pins toward a channel of
12.008 um between them. The channel holds the pair's two evaluators beside the read-data pins, which
lie in the lower 37 um of each macro's pin edge, the edge of the band nearest the logic. The pairs
stand back to back from the core's west edge.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Bank
     - x (um)
     - y (um)
     - Orientation
   * - ``u_bank0``
     - 1.080
     - 82.320
     - ``MY``
   * - ``u_bank1``
     - 29.808
     - 82.320
     - ``R0``
   * - ``u_bank2``
     - 46.548
     - 82.320
     - ``MY``
   * - ``u_bank3``
     - 75.276
     - 82.320
     - ``R0``

The logic region is the core below the band and a strip of about 17 um east of it. It holds the
contexts, the bank arbiters at the channel mouths, the command intake, the completion FIFO and the
BIST controller. At ``R0`` the ports are on the east edge, which faces the spine, and they sit along
the logic region below the band, alternating between M4 and M6. With ``P`` = 8 the partition has
256 signal ports (240 plus two for each chain).

Top
~~~

The die is 267.678 x 349.110 um. Two columns of two partitions stand either side of a vertical
spine from x = 111.348 um to 156.330 um (44.98 um wide). The east column is mirrored (``MY``) and
the south row flipped (``MX``), so that every partition's ports and logic face the die's centre.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Instance
     - Orientation
     - Origin (um)
     - Macro band
   * - ``u_walk0`` (NW)
     - ``R0``
     - (0, 179.328)
     - north end
   * - ``u_walk1`` (NE)
     - ``MY``
     - (156.330, 179.328)
     - north end
   * - ``u_walk2`` (SW)
     - ``MX``
     - (0, 2.160)
     - south end
   * - ``u_walk3`` (SE)
     - ``R180`` (``MX`` and ``MY``)
     - (156.330, 2.160)
     - south end

A channel of 9.768 um separates the two rows. The core keeps 2.16 um clear of the north and south
edges for the spine's ports, and the height is rounded up to whole rows. The plan estimated a die
of about 257 x 330 um, which grew with the partition.

The directory and ROB macros stand in the spine just north of the die's centre, the ROB above the
directory, both centred in the spine. The clock muxes are fixed at the die's centre below the
directory. The cluster and load port registers sit at the spine's south end, and the AXI4-Lite
slave, the test data register and the BIST controller above the ROB.

The cluster request, result and load ports, with ``clk`` and ``rst_n``, sit on the south edge
within the spine, 336 ports on M5. The AXI4-Lite, TAP, scan and other clock and reset ports sit on
the north edge, 198 ports on M5 with S = 40.

Routing tracks
~~~~~~~~~~~~~~

The kit's horizontal M4 tracks start 12 nm from the origin at a 48 nm pitch, and its M6 tracks 16 nm
from the origin at a 64 nm pitch. A partition flipped in y (``MX``, ``R180``) keeps its pins on the
top's tracks only if its top edge lies at twice each layer's offset modulo that layer's pitch. No
edge meets both 24 nm modulo 48 nm and 32 nm modulo 64 nm, so both levels rebuild the M6 tracks at
a 12 nm offset with the pitch unchanged. The vias to M6 stay where they were, because M5 and M7 are
vertical.

The partition's pins snap to its own tracks. The top derives each partition's origin from the
partition's height. An ``R0`` or ``MY`` copy has its origin on a multiple of 0.192 um, and an ``MX``
or ``R180`` copy has its top edge at 0.024 um modulo 0.192 um.

Layers
~~~~~~

* The partitions route signals and supplies on M1 to M6.
* The top routes signals on M1 to M7.
* M8 and M9 carry supplies only.

Power grid
----------

The partition grid has M1 and M2 rails, M5 vertical and M6 horizontal straps, and a macro grid from
M5 down to the macros' M4 supply pins. The straps leave at least 80% of the M5 and M6 tracks free
over the channels and the logic region, where the crossbar between contexts and banks routes. The
partition's supply pins are on M6.

At the top, the chip's bumps are the only source. They form an array of 5 x 7 at a 50 um pitch,
with a 16 um pad on M9 for each. A pad is VDD where its column and row numbers add up to an even
number, which gives 18 VDD and 17 VSS pads. The pads feed M9 and M8 straps, and M7 straps drop onto
the partitions' M6 pins and onto the spine's own M5 and M6 grid. Each bump feeds the grid over its
pad's area.

IR drop budget
~~~~~~~~~~~~~~

Static IR drop may be at most 3% per rail at 1.25 times peak power, and a partition may take at most
1.5% from its own grid pins. Peak power is that of the workload run, with 2.0 mW for each
``fakeram_256x128`` and 1.0 mW for each smaller macro. We share the drop out as follows:

* A cell in a partition sees the top's drop from the bumps to the partition pins plus the
  partition's own drop, so the two budgets add up to the 3%.
* Bumps of one rail are 50 x sqrt(2) = 71 um apart, so each feeds 5,000 um2, and current spreads
  from them through thin M9. This spreading dominates. The top takes 2.5% and each partition 0.5%,
  well within the 1.5% that a partition may take.
* Static drop scales with current, so at peak power the limits are 2.0% at the top and 0.4% in the
  partition.

Sign-off checks these limits at peak at both levels, and our own IR maps are drawn at peak and at
1.25 times peak. Both come from the routed design in the next stage.

Sizing
------

The cells are counted at the first synthesis, which runs the flow's own synthesis step at SS and
1.25 ns. The count is sign-off's ``logic_cells``, the cells less buffers and ties. ``WALKERS`` is
then set, within 6 to 12, to bring ``dlu_walk`` nearest 23,000 cells. The top's 13,500 is an
estimate that the count corrects.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - ``WALKERS``
     - 6
     - 7
     - 8
     - 9
     - 10
   * - ``dlu_walk`` logic cells
     - 20,212
     - 22,474
     - 23,456
     - 25,244
     - 26,852

These counts come from the run record Partition size and WALKERS. ``WALKERS`` = 8 is nearest the
estimate and is the default.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 18 10 16

   * - Level
     - Estimate
     - Logic cells
     - Flops
     - Clock gates
     - Scan chains
   * - ``dlu_walk``
     - 23,000
     - 23,456 (``WALKERS`` = 8)
     - 4,674
     - 46
     - P = 8 of 584 to 585 flops
   * - ``dlu_top``
     - 13,500
     - 13,100 at the first synthesis, 13,174 on the later RTL
     - 4,459 at the first synthesis, 4,593 now
     - 38 at the first synthesis
     - T = 8 of about 574 flops

The partition's flop count is that of the current RTL, four fewer than in the run record, since the
evaluators' child rank is now four bits wide. Its eight chains are stitched by location after
global placement. The top's first synthesis had 13,918 cells in all. At T = 4 the top's chains
would hold about 1,148 flops each, twice a partition chain, so T = 8, which gives chains of about
574 flops against the partition's 585.

Loads
-----

A load replaces directory entries or nodes from the load stream. Loads are exclusive. The first
``ld_valid`` closes ``req_ready``, and the first beat is taken only when the engine is drained, so
no walk ever meets a node write. Node writes travel to their partition on the command channel and
take its credits. ``CONTROL.HOLD`` keeps requests closed across several loads, so that software can
replace the whole dictionary and ``DICT_SIZE`` before any request sees them. The interface
specification gives the load rules and every ordering case.

Resets
------

Each clock domain has its own reset, low active and asynchronous at the pin. Each passes a two-flop
synchronizer, and every register uses a synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. A clock gate's enable is forced on while its domain is in reset, so that gated
registers see the reset.

``rst_n`` acts in two stages, so that every port closes before the logic behind it enters reset and
opens only after it has left:

#. The synchronizer's output is the port reset. It clears the flops of ``req_ready``, ``ld_ready``
   and ``res_valid``, and the AXI4-Lite slave's ``aclk`` flop that opens its readys.
#. A ``clk`` flop samples the slave's ``aclk`` copy of the port reset, and its output is the core
   reset. Every other register of the ``clk`` domain takes the core reset, the partitions'
   distribution flops included.

The handshake flops are held cleared while either stage is active, and the slave's flop takes the
same condition, so the ports open only after the core has left reset. The extra flop is a pipeline
register of a synchronized signal and needs no synchronizer of its own.

We count ``clk`` edges from the first rising edge after the pin changes. The synchronizer's output
falls just after the second edge, or after the third if it resolves late. The handshake flops take
the port reset at the next edge, the third or the fourth, which we call the port close P. The
slave's flops take it at the first ``aclk`` edge at or after P, which we call the slave close A. The
core reset follows one ``clk`` edge later, and the core's registers take it at the next edge, A + 2,
which is the start of the core reset. The start is therefore P + 2 when P is an ``aclk`` edge and
P + 3 when it is not, which is the fifth to the seventh edge after the pin falls.

The release runs through the same stages. The port reset rises just after the second edge after the
pin rises, or the third, and the slave's copy takes it at the first ``aclk`` edge at or after the
next edge. The end of the core reset, the first edge at which the core's registers take it high
again, comes two ``clk`` edges after that ``aclk`` edge, again the fifth to the seventh edge. The
handshake flops take their usual value at the end, and the slave's flop is set at the end, which is
always an ``aclk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Edge, counted from the first ``clk`` edge after the pin falls
     - P on an ``aclk`` edge
     - P between two
     - Synchronizer late by one edge
   * - Last request, beat or result (P)
     - 3
     - 3
     - 4
   * - Last AXI4-Lite transfer (A)
     - 3
     - 4
     - 4 or 5
   * - Start of the core reset (A + 2)
     - 5
     - 6
     - 6 or 7

The release follows the rise of the pin through the same stages, so the end of the core reset falls
at the edge that the last row gives, counted from the rise. A request can be taken at the first edge after the end, while a beat is taken only
once ``ld_ready`` rises under the load rules. The AXI4-Lite readys are high from the end, so the
first access is taken at the next ``aclk`` edge, two ``clk`` edges after the end.

Neither the pin nor a synchronized reset is gated onto a port. The pin is asynchronous to ``clk``,
and a gate on it could change an output inside the window of the edge at which the partner samples
it, so that the partner and the block disagree about a transfer. A gate on the core reset would put
its buffer tree, which reaches every register of the domain, on the port path, where the port
budgets assume a flop. A ``clk`` flop cannot drive the AXI4-Lite readys either, because it can
change between two ``aclk`` edges and the path to the output would have only 150 ps, half an
``aclk`` period less the 1.1 ns output budget. The slave's flop changes only at ``aclk`` edges,
which are ``clk`` edges too, so the slave and the master see the readys change at the same edge.

The ports therefore behave as usual up to and including their close, so the cluster and load ports
can take a transfer at P and the slave at A. Both lie before the start, so the last transfer of
every port is an ordinary transfer in flight when the core enters reset. The handshake outputs are
low at every later edge up to and including the end. Every register with a reset in the core is
cleared at the start and at every later edge before the end, and the handshake flops from P. The
transfers that are not finished at the start end as follows:

* A request whose result was taken at or before P is done. Every other request gives no result,
  because ``res_valid`` is low after P and the core's start clears the pipeline.
* A result offered at P and not taken is dropped.
* The load stops at the start. A beat for the directory is written at the edge after it is taken, so
  every beat taken by P reaches its entry. A node write reaches its macro five edges after its beat
  is taken, and the partition enters reset two edges after the start, so a beat for a partition
  taken in the last four cycles before the start may or may not reach its node. Every earlier beat
  is written.
* An AXI4-Lite write whose AW and W have both been taken by A reaches its register at the ``clk``
  edge after the slave holds both, before the start, and is answered OKAY. The reset then returns
  the register to its reset value. A write that reached ``CONTROL`` may already have acted, so a
  ``BIST_START`` can have started a BIST that the reset cuts off, and the macros must then be
  treated as unknown.
* An AXI4-Lite write of which only AW or only W was taken by A is completed after the end, when the
  other channel is taken, and performed then.
* An AXI4-Lite read taken by A returns the register's value from before the start, including a write
  taken at the same edge or earlier.

An OKAY therefore always means that the write was performed, unless ``aresetn`` falls before the
response is taken, where the ``aresetn`` rules below apply. Nothing that a transfer in flight
changes outlives the reset, except the macro contents named above.

While ``test_mode`` = 1 the synchronizers are bypassed, and both stages follow the ``rst_n`` pin
directly. The partitions' reset also bypasses the top's distribution flop for each partition and the
partition's reset flop, so the tester controls the reset during capture. ``rst_n`` then acts at the
first ``clk`` edge at which it is low, in the top and in every partition alike, so a low pulse of a
single cycle resets the whole ``clk`` domain at that edge. The port close and the start are then the
same edge, so a port can still take a transfer at it, and the handshake outputs are low at the next
edge and take their usual values again from the first edge at which the pin is high. The edge counts
above and the minimum lengths below apply only while ``test_mode`` = 0.

A reset of one domain alone does the following:

* ``rst_n`` clears everything clocked by ``clk``. That is the pipeline, the FIFOs, the ROB valid
  bits, the credit counters, loads, BIST state and results, the counters and every configuration
  register. The partitions are reset through the top's distribution flop and the partition's reset
  flop. Macro contents are kept.
* ``aresetn`` clears only the AXI4-Lite slave's handshake state, and an access in progress is
  dropped. The core and its registers keep running, because the slave's copy of the port reset,
  from which the core reset is taken, has no reset of its own.
* ``trst_n`` clears the TAP data register and its start request. It starts no BIST, because only a
  change of the request from 0 to 1 does.

``aresetn`` and ``trst_n`` still gate their own domain's outputs from the pin (the AXI4-Lite readys,
``s_axi_bvalid`` and ``s_axi_rvalid``, and ``tap_tdo``), so that these are low from the fall of the
pin until the synchronized reset has cleared the registers behind them. The pin is asynchronous to
``aclk``, so a write offered at the edge at which ``aresetn`` falls may or may not be taken and may
or may not reach its register. This is harmless, because the AXI4-Lite master is reset by the same
``aresetn`` and abandons its access as the pin falls. The chip's TAP controller is held in
Test-Logic-Reset while ``trst_n`` is low, where it neither shifts nor reads ``tap_tdo``.

The minimum lengths in the interface specification, section Resets, follow from what each reset
must clear. The synchronizer may resolve one edge late when the pin falls and on time when it rises,
so the port reset is active for at least one edge fewer than the pin is low in cycles.

* The core's registers need the core reset at three edges. The partition enters reset two flops
  later, so a partition output flop is cleared at the third of those edges and the top takes its
  clean value at the next one. The core reset starts and ends at ``aclk`` edges, so it lasts an even
  number of edges and can be one edge shorter than the port reset when that is odd. A port reset of
  three edges can therefore give a core reset of only two, while one of four always gives four. The
  pin must therefore be low for at least five cycles, and the minimum of 8 ``clk`` cycles, with
  ``aclk`` running since the core reset is taken from the slave's ``aclk`` copy, leaves a margin of
  three. A command cannot reach a partition before it leaves reset, since a request needs at least
  four cycles from the port to the partition's input flop.
* The AXI4-Lite slave and the TAP data register are cleared at one edge of their synchronized
  reset, the third after the pin falls. The pin must stay low until that edge, because before it
  only the raw pin holds their outputs off, so each needs three cycles. The minimum of 4 ``aclk``
  or 4 ``tck`` cycles leaves a margin of one, which covers a synchronizer that resolves late.
  ``trst_n`` counts only cycles in which ``tck`` runs.

BIST
----

Every macro is tested by March C-, that is up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
up(r0), with all-zeros and all-ones data. Each partition has one controller that tests its four
banks in parallel, and the top has one for the directory and the ROB. The wrappers hold the BIST
multiplexer.

BIST starts on a write of 1 to ``CONTROL.BIST_START``, or on a change from 0 to 1 of the TAP's
start request after synchronization into ``clk``. While ``rst_n`` is asserted, the synchronizer and
the flop that holds the previous request follow the request. A stale 1 left in the TAP after
power-up is therefore never seen as a change, and a ``trst_n`` that clears the request is a change
from 1 to 0, which starts nothing. A start while BIST is pending or running is ignored. On a
drained engine with ``HOLD`` clear, BIST keeps ``req_ready`` low for exactly 2,568 cycles, the same
for the first BIST after ``rst_n`` as for any later one, and a start while it runs does not
lengthen it.

Once started, BIST closes ``req_ready`` as a load does and waits until the engine is drained and no
load is active. It then pulses ``bist_start`` to the four partitions and runs the top's controller.
``BIST_BUSY`` is set from then until every controller has finished, so it stays 0 during the wait
for the drain. Then ``BIST_DONE`` is set and ``BIST_FAIL`` gives a bit for each macro, and both hold
until the next start or ``rst_n``. Requests reopen afterwards unless ``HOLD`` is set. BIST leaves
every macro at all zeros, so the dictionary must be loaded again. A load's first beat waits for a
pending or running BIST, and a BIST start waits for an active load to end.

Test
----

We use full scan. Every flop is a scan flop (``SDFH``, with only a QN output, so chains invert),
stitched by location in the flow. The partition has ``P`` chains, the top ``T`` of its own, and
the top's ports carry S = 4P + T chains. The counts are set from the flop counts so that every
chain is within 10% of the longest, which gives P = 8 and T = 8 (section Sizing). ``scan_out`` is tied to 0 in the RTL, and the chains are stitched in the
flow.

* A chain stays within one clock tree. Where a chain must cross to another tree, a lockup latch
  (``DLLx1``) is inserted.
* No chain ends on the first stage of a synchronizer.
* Clock gates are ``dlu_clock_gate`` (``ICGx1``) with the test enable tied to ``scan_en``, so every
  gated flop shifts.
* The memory wrappers keep chip enable low while ``scan_en`` is high, so shifting never writes a
  macro.

Our own scan shift simulation shifts a pattern through every chain of the final netlist. It belongs
to the next stage of the implementation and has not run yet.
