Interface
=========

The chip instantiates ``dlu_top``. Its ports, registers and test data register are specified here,
together with the ports of the partition ``dlu_walk``, which is hardened on its own and verified
inside the top. Results, data formats and the walk are defined in the specification.

Ports of dlu_top
----------------

All resets are low active and asynchronous at the pin. Every other port is sampled or driven on the
rising edge of its clock.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - AXI4-Lite slave reset
   * - ``tck``
     - in
     - 1
     -
     - test clock, asynchronous, and the shift clock in ``shift``
   * - ``trst_n``
     - in
     - 1
     - ``tck``
     - TAP data register reset

Request and result
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - the request is taken in this cycle if ``req_valid`` is high
   * - ``req_key``
     - in
     - 128
     - ``clk``
     - key, byte 0 in bits 127:120, bytes at and beyond ``req_len`` ignored
   * - ``req_len``
     - in
     - 5
     - ``clk``
     - key length in bytes, 0 to 16 valid
   * - ``req_op``
     - in
     - 2
     - ``clk``
     - 0 prefix, 1 lower bound, 2 upper bound, 3 reserved
   * - ``req_tag``
     - in
     - 8
     - ``clk``
     - returned unchanged with the result
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - the result is taken in this cycle if ``res_valid`` is high
   * - ``res_lo``
     - out
     - 24
     - ``clk``
     - first code of the result
   * - ``res_hi``
     - out
     - 24
     - ``clk``
     - code after the last code of the result
   * - ``res_tag``
     - out
     - 8
     - ``clk``
     - the request's tag

Results leave in request order, one for every accepted request. The only exception is ``rst_n``,
after which the requests still unanswered give no result (section Resets).

Load stream
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ld_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``ld_ready``
     - out
     - 1
     - ``clk``
     - the beat is taken in this cycle if ``ld_valid`` is high
   * - ``ld_data``
     - in
     - 128
     - ``clk``
     - a node word, or a directory word in bits 63:0
   * - ``ld_last``
     - in
     - 1
     - ``clk``
     - this beat ends the load

AXI4-Lite
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``aclk``
     - write byte address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``aclk``
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     - byte strobes, bit i for ``s_axi_wdata[8i+7:8i]``
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``aclk``
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     - always OKAY (2'b00)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``aclk``
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``aclk``
     - read byte address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``aclk``
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     - always OKAY (2'b00)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``aclk``
     - read data handshake

There are no protection ports. Address bits 1:0 are ignored.

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 16 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``tap_sel``
     - in
     - 1
     - ``tck``
     - the chip's TAP has selected this data register
   * - ``tap_capture``
     - in
     - 1
     - ``tck``
     - Capture-DR
   * - ``tap_shift``
     - in
     - 1
     - ``tck``
     - Shift-DR
   * - ``tap_update``
     - in
     - 1
     - ``tck``
     - Update-DR
   * - ``tap_tdi``
     - in
     - 1
     - ``tck``
     - serial data in
   * - ``tap_tdo``
     - out
     - 1
     - ``tck``
     - serial data out
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 puts ``tck`` on every clock tree and bypasses the reset synchronizers and the partitions'
       reset flops
   * - ``scan_en``
     - in
     - 1
     - ``tck`` in ``shift``
     - 1 shifts the scan chains
   * - ``scan_in``
     - in
     - S
     - ``tck`` in ``shift``
     - chain inputs
   * - ``scan_out``
     - out
     - S
     - ``tck`` in ``shift``
     - chain outputs, tied to 0 in the RTL and stitched in the flow

S = 4P + T, with P = 8 and T = 8 (S = 40). P and T are set from the flop counts so that every chain
is within 10% of the longest (the specification, section Sizing).

Handshakes
----------

The request, result and load ports follow the usual valid/ready rules:

* A transfer takes place at a rising ``clk`` edge where valid and ready are both high.
* Once valid is high, valid and its payload stay unchanged until the transfer. Valid never waits for
  ready.
* Ready may rise and fall without a transfer. ``req_ready`` never waits for ``req_valid``;
  ``ld_ready`` rises only for a pending load (section Loads).
* ``req_ready``, ``ld_ready`` and ``res_valid`` come straight from flops, which the port reset
  clears. A transfer can still be taken at the port close, and the three are low at every later
  edge up to and including the end of the core reset. They never change with the ``rst_n`` pin
  itself.

The AXI4-Lite slave follows AXI4-Lite, with these properties:

* It takes AW and W in either order, and holds one write and one read outstanding at a time.
* A write reaches its register in the ``clk`` cycle after the slave holds both AW and W.
  ``s_axi_bvalid`` rises at the ``aclk`` edge after the one that takes the last of AW and W, and
  ``s_axi_rvalid`` at the ``aclk`` edge after the one that takes AR. A write answered OKAY was
  performed.
* A read returns the register's value from the ``clk`` cycle before ``s_axi_rvalid``.
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while the raw ``aresetn`` is low.
  They also follow the port reset through an ``aclk`` flop of the slave. An access can still be
  taken at the slave close, and the readys are low from the next ``aclk`` edge up to and including
  the end of the core reset.
* ``s_axi_bvalid`` and ``s_axi_rvalid`` are gated by the raw ``aresetn``.

Loads
-----

``LOAD_TARGET`` selects the destination and ``LOAD_INDEX`` the first entry. Each accepted beat
writes one entry and then advances ``LOAD_INDEX`` by one, wrapping at 1,024.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``LOAD_TARGET``
     - A beat writes
   * - 0
     - directory entry ``LOAD_INDEX[7:0]`` with ``ld_data[63:0]``, and ``ld_data[127:64]`` is ignored
   * - 1 to 4
     - node ``LOAD_INDEX[9:0]`` of partition 0 to 3 with ``ld_data``, as a node write on that
       partition's command channel
   * - 5 to 7
     - nothing, and the beat is discarded

A load is *pending* from the first cycle in which ``ld_valid`` is high while no load is active, and
*active* from the cycle in which ``ld_ready`` first rises to its beat with ``ld_last``. Every load,
to any target, runs as follows:

#. A pending load closes ``req_ready``.
#. ``ld_ready`` rises once the engine is drained and no BIST is pending or running: at the edge
   after the later of the first edge that samples ``ld_valid`` high and the first edge from which
   the engine is drained.
#. Beats are taken while ``ld_ready`` is high. It may fall during the load while the target
   partition has no command credit.
#. The beat with ``ld_last`` ends the load, and ``ld_ready`` falls. The next beat belongs to a new
   load, which waits for the engine to drain again.
#. Requests reopen unless ``HOLD`` is set, a BIST is pending or another load is pending. When
   nothing else holds it closed and the skid buffer has room, ``req_ready`` rises at the edge that
   takes the ``ld_last`` beat, at the edge at which a write clearing ``HOLD`` reaches ``CONTROL``,
   and at the edge at which ``BIST_DONE`` is set.

The engine is *drained* when ``req_ready`` is held closed (by ``HOLD``, a load or a BIST), the skid
buffer and the directory stage are empty, no ROB slot is allocated, every completion FIFO is empty,
the result stage (port and skid registers) is empty, every partition's ``busy`` is low as seen at
the top after the boundary flops' delay, and no command is in flight to a partition. Every accepted
request has then been answered and taken at the result port, so a load or BIST waits while
``res_ready`` is held low. Between the port close of ``rst_n`` and the start of the core reset, the
port reset also holds ``req_ready`` closed and the ROB discards the results that it holds, so the
engine can be drained although those requests give no result.

Ports of dlu_walk
-----------------

Every functional port is registered on both sides of the boundary, so a value launched by the
sender's output flop at one edge is in the receiver's input flop at the next. The test ports are
plain nets. In ``shift`` the ``clk`` port carries ``tck``.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, or ``tck`` in ``shift``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset, low active, from the top's synchronizer through one top flop. While
       ``test_mode`` = 1 it acts directly, past the partition's reset flop, and follows the top's
       ``rst_n`` pin
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - one-cycle pulse, one command
   * - ``cmd_write``
     - in
     - 1
     - ``clk``
     - 0 walk, 1 node write
   * - ``cmd_key``
     - in
     - 128
     - ``clk``
     - the request's key unchanged for a walk (byte 0 in bits 127:120), the node word for a node
       write
   * - ``cmd_len``
     - in
     - 5
     - ``clk``
     - key length in bytes of a walk, 2 to 16
   * - ``cmd_op``
     - in
     - 2
     - ``clk``
     - operation of a walk, 0 to 2
   * - ``cmd_tag``
     - in
     - 8
     - ``clk``
     - the request's tag
   * - ``cmd_seq``
     - in
     - 6
     - ``clk``
     - the request's ROB slot
   * - ``cmd_node``
     - in
     - 10
     - ``clk``
     - root node of a walk, or the index of a node write
   * - ``cmd_credit``
     - out
     - 1
     - ``clk``
     - one-cycle pulse for each pop of the intake FIFO
   * - ``done_valid``
     - out
     - 1
     - ``clk``
     - one-cycle pulse, one completion
   * - ``done_error``
     - out
     - 1
     - ``clk``
     - the walk met a corrupt node, and lo = hi = 0
   * - ``done_seq``
     - out
     - 6
     - ``clk``
     - the walk's ``cmd_seq``
   * - ``done_op``
     - out
     - 2
     - ``clk``
     - the walk's ``cmd_op``
   * - ``done_tag``
     - out
     - 8
     - ``clk``
     - the walk's ``cmd_tag``
   * - ``done_lo``, ``done_hi``
     - out
     - 24 each
     - ``clk``
     - walk result (the specification, section Walk)
   * - ``done_credit``
     - in
     - 1
     - ``clk``
     - one-cycle pulse for each pop of the top's completion FIFO of this partition
   * - ``bist_start``
     - in
     - 1
     - ``clk``
     - one-cycle pulse, start March C- on the four banks
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - 0 after reset and while BIST runs, 1 after it until the next start; 1 again within 2,568
       cycles of the ``bist_start`` pulse
   * - ``bist_fail``
     - out
     - 4
     - ``clk``
     - bit b set when bank b failed, valid while ``bist_done`` is 1
   * - ``busy``
     - out
     - 1
     - ``clk``
     - registered, high while the input flop, the intake FIFO, a context, the completion FIFO, the
       done output or BIST holds anything
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in ``shift`` and for scan capture, and ``rst_n`` then bypasses the reset flop
   * - ``scan_en``
     - in
     - 1
     - ``tck`` in ``shift``
     - shift enable
   * - ``scan_in``
     - in
     - P
     - ``tck`` in ``shift``
     - chain inputs
   * - ``scan_out``
     - out
     - P
     - ``tck`` in ``shift``
     - chain outputs, tied to 0 in the RTL

For a node write only ``cmd_key`` and ``cmd_node`` matter. The top sends no command while BIST runs
and pulses ``bist_start`` only to an idle partition. After a reset of at least four cycles, ``done_error``,
``done_seq``, ``done_op``, ``done_tag``, ``done_lo`` and ``done_hi`` are 0 until the first completion,
and between completions they keep the values of the last one.

Partition channel
~~~~~~~~~~~~~~~~~

Both directions run on credits, so the boundary flops never drop a transfer.

* Command. The top keeps one credit counter for each partition, 8 after reset. It sends at most one
  command to a partition in a cycle and only while its counter is above 0, and each command takes a
  credit. Walks and node writes enter the intake FIFO in order. The partition pulses ``cmd_credit``
  for one cycle for each pop, which returns a credit.
* Done. The partition keeps a counter, 4 after reset, equal to the depth of the top's completion
  FIFO for it. It sends at most one completion in a cycle and only while its counter is above 0.
  The top pulses ``done_credit`` for one cycle for each pop of that FIFO.

A credit returned in the cycle a transfer takes one leaves the counter unchanged.

Registers
---------

The AXI4-Lite registers have 12-bit byte addresses and 32-bit data. They sit in the ``clk`` domain
and are reset by ``rst_n`` alone. Addresses not listed read 0 and ignore writes, with OKAY.
Unlisted bits read 0 and ignore writes. Byte strobes are honoured, so a write changes only the bytes
whose strobe is set.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 12 52

   * - Addr
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - ``ID``
     - RO
     - 0x444C5501
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``HOLD``, keeps ``req_ready`` closed while 1. Bit 1 ``BIST_START``, a write of 1
       requests BIST, reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``DRAINED``, bit 1 ``LOADING``, bit 2 ``BIST_BUSY``, bit 3 ``BIST_DONE``, bit 4
       ``BIST_FAIL``
   * - 0x00C
     - ``DICT_SIZE``
     - RW
     - 0
     - bits 23:0 N
   * - 0x010
     - ``LOAD_TARGET``
     - RW
     - 0
     - bits 2:0, load destination
   * - 0x014
     - ``LOAD_INDEX``
     - RW
     - 0
     - bits 9:0, next entry to load, advances by one for each accepted beat
   * - 0x018
     - ``BIST_FAIL``
     - RO
     - 0
     - bit 4p + b for bank b of partition p (bits 15:0), bit 16 directory, bit 17 ROB
   * - 0x01C
     - ``BAD_REQUESTS``
     - RO, a write clears
     - 0
     - bits 15:0, requests with ``req_op`` = 3 or ``req_len`` > 16, saturating at 0xFFFF
   * - 0x020
     - ``CORRUPT_WALKS``
     - RO, a write clears
     - 0
     - bits 15:0, walks that met a corrupt node, saturating at 0xFFFF

The ``STATUS`` bits mean the following:

* ``DRAINED`` is 1 while the engine is drained (section Loads).
* ``LOADING`` is 1 from the first edge that samples ``ld_valid`` high up to the edge after the
  ``ld_last`` beat.
* ``BIST_BUSY`` is 1 while BIST runs, from the end of the wait for the drain until every BIST
  controller has finished. It is 0 while a BIST is pending.
* ``BIST_DONE`` is 1 from the end of a BIST until the next start or ``rst_n``.
* ``BIST_FAIL`` is the OR of the ``BIST_FAIL`` register.

Every other bit shows its state in the ``clk`` cycle whose value the read returns.

An accepted BIST start clears ``BIST_DONE`` and the ``BIST_FAIL`` register. A fail bit is set no
later than ``BIST_DONE``. ``BAD_REQUESTS`` and ``CORRUPT_WALKS`` are cleared by any write, whatever
its data and strobes.

TAP data register
-----------------

The TAP data register is a 20-bit shift register in the ``tck`` domain, reset with its start request
flop by ``trst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Captured value
   * - 0
     - ``BIST_DONE``
   * - 1
     - ``BIST_BUSY``
   * - 19:2
     - ``BIST_FAIL`` bits 17:0

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Condition at a ``tck`` edge
     - Action
   * - ``tap_sel`` and ``tap_capture``
     - the register loads the synchronized status above
   * - ``tap_sel`` and ``tap_shift``
     - ``tap_tdi`` enters bit 19 and every bit moves down by one
   * - ``tap_sel`` and ``tap_update``
     - the start request flop takes bit 0

``tap_tdo`` is bit 0 while ``tap_sel`` and the raw ``trst_n`` are high, and 0 otherwise. The
chip's TAP raises at most one of ``tap_capture``, ``tap_shift`` and ``tap_update`` in a cycle. A
change of the start request from 0 to 1 starts BIST once it has passed the synchronizer into
``clk``, so a second BIST from the TAP needs an update with bit 0 at 0 first. Each status bit
crosses into ``tck`` on its own. A capture that first shows ``BIST_DONE`` may therefore lack a fail
bit that is set in the same ``clk`` cycle, and the next capture shows the final value.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 10 8 44 22 16

   * - Reset
     - Clock
     - Clears
     - Ports held off
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - everything clocked by ``clk``: the pipeline, FIFOs, ROB valid bits, credit counters,
       partitions, load state, BIST state and results, counters and every register. Macro contents
       are kept
     - ``req_ready``, ``ld_ready`` and ``res_valid`` after the port close, and the AXI4-Lite
       readys after the slave close, up to and including the end of the core reset
     - 8 ``clk`` cycles, with ``aclk`` running
   * - ``aresetn``
     - ``aclk``
     - the AXI4-Lite slave's handshake state, and an access in progress is dropped
     - AXI4-Lite readys, ``s_axi_bvalid``, ``s_axi_rvalid``, while the pin is low
     - 4 ``aclk`` cycles
   * - ``trst_n``
     - ``tck``
     - the TAP data register and its start request flop
     - ``tap_tdo`` (0), while the pin is low
     - 4 ``tck`` cycles

``rst_n`` acts in two stages while ``test_mode`` = 0. The port close is the first ``clk`` edge at
which the handshake flops take the synchronized reset, and the slave close is the first ``aclk``
edge at or after it. The start of the core reset is two ``clk`` edges after the slave close. Its end
is the first edge at which the core's registers take the reset high again, and it follows the rise
of the pin through the same stages. Every port closes before the start and opens only after the
end. The specification, section Resets, gives the edge counts and what becomes of a transfer not
finished at the start.

A reset clears nothing outside its own row. The resets may be asserted and released in any order.
After ``rst_n`` a request can be taken at the ``clk`` edge after the end of the core reset, a beat
once ``ld_ready`` rises under the load rules, and an AXI4-Lite access at the ``aclk`` edge after the
end. After ``aresetn`` and ``trst_n`` each port takes its first transfer once its reset has passed
the synchronizer. A transfer offered in the first cycle after a reset ends waits for ready in the
usual way.

Conflicts and ordering
----------------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - request and load
     - A request accepted before the load's first beat sees the old dictionary, and one accepted
       after its ``ld_last`` beat sees the new one. None is accepted in between. ``req_ready``
       is low from the first edge that samples ``ld_valid`` high, so a request can still be taken
       at that edge, and the first beat waits until every earlier request has been taken at the
       result port.
   * - request and ``HOLD`` write
     - ``req_ready`` is low from the edge at which the write reaches ``CONTROL``, so a request can
       still be taken at that edge. Every request accepted before it falls is answered normally.
   * - ``HOLD`` and a load
     - The load runs as usual under ``HOLD``, and requests stay closed after its ``ld_last``. This
       holds as well for a ``HOLD`` that reaches ``CONTROL`` in the cycle of the ``ld_last`` beat. A
       ``HOLD`` cleared during a pending or active load takes effect when the load ends.
   * - ``HOLD`` and a BIST
     - BIST runs as usual under ``HOLD``, and requests stay closed after it. A ``HOLD`` cleared
       while a BIST is pending or running takes effect when it ends.
   * - BIST and traffic
     - As for a ``HOLD`` write, ``req_ready`` is low from the edge at which a BIST start reaches
       ``CONTROL``, so a request can still be taken at that edge. BIST waits for the drain, so every
       accepted request is answered first. BIST then owns every macro alone.
   * - BIST and load
     - A pending load waits for a pending or running BIST, and BIST runs first. A BIST start
       during an active load waits for its ``ld_last`` beat. The load is active from the edge at
       which ``ld_ready`` first rises. A start taken at that edge also waits, that is a write that
       reaches ``CONTROL`` at that edge or a TAP request whose change leaves the synchronizer at the
       edge before; a write that reaches ``CONTROL`` earlier runs first.
   * - two BIST starts
     - A start from the TAP, as it leaves the synchronizer, and one from ``CONTROL`` in the same
       ``clk`` cycle give one BIST. A start while BIST is pending or running is ignored and clears
       neither ``BIST_DONE`` nor the ``BIST_FAIL`` register.
   * - ``BIST_START`` and ``HOLD``
     - They share ``CONTROL``, so a write with strobe 0 set writes ``HOLD`` from bit 0 whatever
       bit 1 holds, and a write without strobe 0 starts no BIST. A write of 0x2 therefore starts
       BIST and clears ``HOLD``. Requests stay closed while that BIST is pending or running and
       reopen after it.
   * - node write and walker read
     - They never meet, because a load begins only on a drained engine. A node write at the head of
       the intake FIFO is granted its bank before every walk.
   * - two node writes to one index
     - They are performed in load order, and the later one stays.
   * - directory write and directory read
     - They never meet, for the same reason as node writes.
   * - ROB read and ROB write
     - A slot is read only after its valid bit is set, so never in the cycle it is written. A read
       and a write of different slots in one cycle are free.
   * - completions for the ROB
     - The write arbiter takes the oldest completion FIFO head first. The order of ROB writes is
       free, since results leave in request order.
   * - walks at one bank
     - The oldest walk wins. A losing walk asks again in the next cycle, which changes timing only.
       Beyond the idle latencies of the specification, section Throughput, the time that a walk
       waits for banks, contexts and credits is free; every accepted request is answered.
   * - ``DICT_SIZE`` write and a result that uses N
     - A result written into the ROB in the cycle that the write reaches ``DICT_SIZE`` takes the old
       N, and one written later takes the new N. A request in flight during the write can get
       either, and a request accepted after the write response gets the new N. Software therefore
       changes N under ``HOLD``.
   * - ``LOAD_INDEX`` write and a beat in one cycle
     - The beat is written at the old index. The AXI4-Lite write wins, so ``LOAD_INDEX`` then holds
       the written bytes and the old value in any byte without strobe, without the advance. A write
       in any other cycle of a load moves every later beat.
   * - ``LOAD_TARGET`` write and a beat
     - Each beat uses the target held in the cycle it is accepted. A write in that cycle applies from
       the next beat.
   * - counter clear and count in one cycle
     - The counter reads 1 afterwards, so no event is lost. This holds for a saturated counter too.
   * - AXI4-Lite write and read of one register
     - A read whose AR is taken at the same ``aclk`` edge as the last of the write's AW and W, or at
       a later edge, returns the written value. A read taken at an earlier edge returns the old
       value. The slave gives neither channel priority, so software orders them by the write
       response.
   * - AXI4-Lite write and read of different registers
     - Free. Each channel holds one access, and neither waits for the other.
   * - ``rst_n`` and an AXI4-Lite write in its crossing
     - A write whose AW and W were both taken by the slave close reaches its register before the
       start of the core reset and is answered OKAY, unless ``aresetn`` falls before the response is
       taken, where the ``aresetn`` row applies. The reset then returns the register to its reset
       value, and a write to ``CONTROL`` may already have acted. A write with only AW or only W
       taken by then is completed after the reset and performed.
   * - ``rst_n`` and an AXI4-Lite read
     - A read taken by the slave close returns the register's value from before the start, which
       includes a write taken at the same edge or earlier.
   * - ``aresetn`` and an AXI4-Lite access
     - The access is dropped without a response. A write whose AW and W were both taken has still
       reached its register.
   * - ``rst_n`` and a load or BIST
     - The load or BIST stops. Every beat for the directory taken by the port close is written.
       A beat for a partition taken in the last four cycles before the start may or may not reach
       its node, and earlier ones are written. A BIST, or a ``BIST_START`` written before the
       start, leaves the macros in an unknown state, so the dictionary must be loaded again.
   * - ``trst_n`` and a BIST
     - A running BIST continues, and none is started.
