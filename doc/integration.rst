Integration notes
=================

The DLU is delivered as one hard block, ``dlu_top``, with its four ``dlu_walk`` partitions merged
in. It contains 18 SRAM macros, full scan and March C- BIST, and the chip places one block per scan
cluster. Ports and registers are specified in the interface specification, and sizes, clocks and
budgets in the specification.

Outline and pins
----------------

The die is 267.678 x 349.110 um in the final databases of top-signoff-2 to release-1.1. Every
signal pin stands on the north or south edge, within the width of the spine between the partition
columns, and is drawn on M5. Signals are routed up to M7 (M6 inside the partitions). M8 and M9 over
the whole block carry the supplies only, and the chip must not route signals there.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 10

   * - Group
     - Edge
     - Layer
     - Pins
   * - ``clk``, ``rst_n``
     - south
     - M5
     - 2
   * - request (``req_*``)
     - south
     - M5
     - 145
   * - result (``res_*``)
     - south
     - M5
     - 58
   * - load stream (``ld_*``)
     - south
     - M5
     - 131
   * - ``aclk``, ``aresetn``
     - north
     - M5
     - 2
   * - AXI4-Lite (``s_axi_*``)
     - north
     - M5
     - 106
   * - ``tck``, ``trst_n``, TAP (``tap_*``)
     - north
     - M5
     - 8
   * - ``test_mode``, ``scan_en``
     - north
     - M5
     - 2
   * - ``scan_in``, ``scan_out``
     - north
     - M5
     - 80

The sides are set by ``flow/dlu_top/pins.tcl`` and the counts are read from the DEF of that database
(336 pins on the south edge between x = 112.4 and 152.0 um, 198 on the north edge between x = 112.4
and 155.2 um). The exact positions are in the delivered LEF. The databases of release-1.0 and release-1.1 keep the sides, layer
and counts; positions must always be taken from the delivered LEF.

Power
-----

The block takes VDD and VSS only from the chip's bumps. Its pins ``VDD`` and ``VSS`` are the bump
pads themselves, on M9.

* 35 pads of 16 x 16 um, 5 columns x 7 rows, on a 50 um pitch centred on the die.
* Pad centres at x = 33.839 + 50i um (i = 0 to 4) and y = 24.555 + 50j um (j = 0 to 6).
* VDD and VSS checkerboarded, VDD where i + j is even, so the south-west pad is VDD. This gives 18
  VDD pads and 17 VSS pads.
* Each pad is a mesh of seven 1.6 um fingers crossed by seven bars, because M9 is limited to 2 um in
  width. The LEF gives every shape.

The pad grid is computed by ``flow/dlu_top/pdn.tcl`` from the die size, and the same stage writes the
IR analysis sources (a 3 x 3 grid of points on each pad) to ``signoff/dlu_top.power.toml``. The chip
places the block so that every pad falls on a bump of its own net.

The block's static IR budget (the specification, section IR drop budget) counts from the bumps. The
drop outside the block, up to the bumps, is the chip's.

The static drop in release-1.1, at 0.7 V (TT) with the activity of the workload run (91.37 mW for the
top with its partitions, 19.47 mW for one partition), from ``scripts/ir_map.py`` (``make ir-map``).
Drops at 1.25 times peak are the peak drops times 1.25, since the grid is resistive. The pictures are
``doc/images/ir_{top,walk,sum}_{VDD,VSS}_{peak,x1p25}.png``. All figures are estimates, since the
macros' power is what their typical-only views and ``power.macro_mw`` give.

.. list-table::
   :header-rows: 1

   * - Map
     - VDD, peak
     - VDD, 1.25 x peak
     - VSS, peak
     - VSS, 1.25 x peak
     - Worst point
   * - ``dlu_top`` from the bumps (limit 2.0% at peak)
     - 8.82 mV, 1.26%
     - 11.02 mV, 1.57%
     - 7.87 mV, 1.12%
     - 9.83 mV, 1.40%
     - ``u_rob_ram.u_macro`` at (133.8, 256.6) um, both rails
   * - ``dlu_walk`` from its own pins (limit 0.4% at peak, 1.5% at 1.25 x peak)
     - 0.97 mV, 0.14%
     - 1.21 mV, 0.17%
     - 1.35 mV, 0.19%
     - 1.69 mV, 0.24%
     - ``clkbuf_root`` at (77.0, 76.4) um (VDD) and (77.0, 76.1) um (VSS), in the partition's own
       frame
   * - Both levels added (limit 3.0% at 1.25 x peak)
     - 8.82 mV, 1.26%
     - 11.02 mV, 1.57%
     - 7.87 mV, 1.12%
     - 9.83 mV, 1.40%
     - ``u_rob_ram.u_macro``, both rails; the worst partition is ``u_walk0`` on VDD (7.55 mV at its
       pins and 1.21 mV inside at 1.25 x peak, 1.25%) and ``u_walk1`` on VSS (7.82 and 1.69 mV,
       1.36%)

Clocks
------

The clock periods are given in the specification, section Clocking.

* ``clk`` is the core clock.
* ``aclk`` is ``clk`` divided by two in the chip, with every rising edge of ``aclk`` on a rising edge
  of ``clk``. The block times the two as synchronous and moves register data between them without
  synchronizers, so the chip must deliver them from one divider as a balanced pair, with the same
  insertion delay at the block's pins. The AXI4-Lite master runs on ``aclk``.
* ``tck`` is asynchronous to both. It is also the scan shift clock.
* ``test_mode`` is static. It is 0 in functional use and 1 for scan, where ``tck`` drives every
  clock tree of the block.

The block's own insertion delay, from each clock pin to its registers, is in the top's Liberty view
at each corner (``dlu_top_SS.lib``, ``dlu_top_TT.lib`` and ``dlu_top_FF.lib`` in ``build/views``).
It is the pair of arcs with ``timing_type`` ``min_clock_tree_path`` and ``max_clock_tree_path`` on
the pins ``clk``, ``aclk`` and ``tck``. The chip's tree must balance its own clock sinks against these
figures. The views are written by ``make views`` from the final database (release-1.1), and their
figures are read from the files and not repeated here.

Port budgets
------------

The input and output delays that the block leaves to the chip, one for each port group, are those
of the specification, section Timing targets. The chip must meet them with its own flops, wires and
clock skew. The constraints count them from the mean clock arrival at the block's port registers,
not from the clock pin, so the block's insertion delay falls within the chip's part of each path.
``rst_n``, ``aresetn`` and ``trst_n`` need no timing beyond their minimum lengths.

Resets
------

``rst_n``, ``aresetn`` and ``trst_n`` are low active. They may be asserted asynchronously and
released in any order, and each must stay low for at least the length below, which the interface
specification, section Resets, also gives.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles, with ``aclk`` running
     - every register clocked by ``clk``, ``DICT_SIZE`` included, but not the macro contents
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - the AXI4-Lite slave's handshake state
   * - ``trst_n``
     - 4 ``tck`` cycles, with ``tck`` running
     - the TAP data register and its start request

Each reset clears only its own domain, so the core keeps running through an AXI4-Lite reset and the
reverse.

``rst_n`` may fall at any time relative to ``clk``. The block closes its cluster, load and AXI4-Lite
ports from its own synchronized reset before its core enters reset, and opens them only after the
core has left it, so none of their outputs changes with the pin and the chip needs no timing on
``rst_n`` beyond its minimum length; ``aclk`` must run while ``rst_n`` is low, because the core takes
its reset through an ``aclk`` flop. The last transfer of each port is taken before the core's
reset starts. A result taken by then has been delivered, and every request still unanswered gives
no result. The specification, section Resets, gives the edges and what becomes of each transfer in
flight.

The cluster and the load stream's source see the reset only as the ports closing, so both must be
reset with ``rst_n`` as well. After a reset of ``rst_n`` alone, software restores the block as
follows, and the cluster must be held, or kept in reset, until it has done so:

#. Write ``CONTROL`` with ``HOLD`` = 1. The reset has cleared ``HOLD``, so requests would otherwise
   be taken with ``DICT_SIZE`` at 0.
#. Reload every target that a load has touched since the last complete load, because a cut load
   leaves some of its entries unknown. If a BIST was pending or running, or ``BIST_START`` may have
   been written shortly before the reset, reload every target.
#. Write ``DICT_SIZE``, ``LOAD_TARGET`` and ``LOAD_INDEX`` again, and then clear ``HOLD``.

``aresetn`` still closes the AXI4-Lite outputs from the pin, so it must reset the chip's AXI4-Lite
master as well, which then abandons its access at the same moment.

``trst_n`` acts only on ``tck`` edges. We expect the chip to drive it low while its TAP controller is
in Test-Logic-Reset and to keep the controller there with ``tck`` running for the minimum length,
for example by clocking TMS high for nine cycles at the start of a test. With ``tck`` parked at
power-up the TAP data register may hold any value. This cannot start BIST, because BIST starts only
on a change of the request from 0 to 1 after ``rst_n``.

Loading and replacing the dictionary
------------------------------------

The macros hold no valid dictionary after power-up or after a BIST, so software loads one before the
first request. The same procedure replaces a dictionary while traffic runs:

#. Write ``CONTROL`` with ``HOLD`` = 1. New requests wait at ``req_ready``.
#. Poll ``STATUS`` until ``DRAINED`` is 1. Every earlier request has then been answered with the old
   dictionary. The cluster must keep taking results meanwhile, since ``DRAINED`` waits for the
   result port to empty.
#. For the directory and each partition in turn, write ``LOAD_TARGET`` and ``LOAD_INDEX``, wait for
   the write response, and send the entries on the load stream with ``ld_last`` on the final beat.
   Wait until the DMA has delivered that beat before writing the next target.
#. Write ``DICT_SIZE`` with the new N.
#. Write ``CONTROL`` with ``HOLD`` = 0. Requests reopen and see the new dictionary.

The load stream carries node and directory words in the formats of the specification, section Data
formats. A single load that changes one target and leaves N alone needs no ``HOLD``, because each
request sees either the old or the new contents as a whole. Requests reopen after every ``ld_last``
beat, so a replacement that spans several loads or changes N needs ``HOLD``. The interface
specification, section Conflicts and ordering, gives the outcome of every write that meets traffic
or a load.

BIST
----

BIST runs March C- on all 18 macros and destroys the dictionary. It leaves every macro at all
zeros, so the dictionary must be loaded again afterwards. We recommend:

#. Write ``CONTROL`` with ``HOLD`` = 1 and ``BIST_START`` = 1 in one write. BIST waits until every
   accepted request has been answered and no load is active.
#. Poll ``STATUS`` until ``BIST_BUSY`` is 0 and ``BIST_DONE`` is 1.
#. Read ``BIST_FAIL``. A set bit names the failing macro.
#. Load the dictionary as above, from step 3, and clear ``HOLD``.

Note that ``HOLD`` and ``BIST_START`` share one register, so a write that starts BIST also writes
``HOLD`` and must carry its wanted value.

Test access
-----------

TAP data register
~~~~~~~~~~~~~~~~~

The chip's IEEE 1149.1 TAP selects the block's 20-bit data register with ``tap_sel`` and drives
``tap_capture``, ``tap_shift`` and ``tap_update`` from its Capture-DR, Shift-DR and Update-DR states.
A capture loads ``BIST_DONE``, ``BIST_BUSY`` and the 18 fail bits, and an update takes bit 0 as the
BIST start request. BIST is started by an update with bit 0 at 1 after one at 0. Capture once more
after ``BIST_DONE`` is first seen, to be sure every fail bit has arrived. ``tap_tdo`` is bit 0 of the
register, gated by ``tap_sel``, and the chip's TAP retimes it to the falling edge of ``tck``. The
layout of the register is in the interface specification, section TAP data register.

Scan
~~~~

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - Chains
     - Count
     - Flops each
     - Content
   * - ``scan_in[31:0]``
     - 32
     - 584 to 585
     - the eight chains of each partition, which pass through the top's ports unchanged
   * - ``scan_in[39:32]``
     - 8
     - 574 to 575
     - the top's own flops, chain 32 in the south and chain 39 in the north. Chain 39 starts with
       the TAP data register (``tck``) and the AXI4-Lite slave (``aclk``) and has two lockup latches
       (``DLLx1``) where it changes clock tree

These lengths come from ``scripts/scan_shift.py`` on the final netlists of walk-signoff-2 and
top-signoff-2 (the run record Own checks seen failing, section Checks of the routed levels), where all
48 chains shifted, the partition's 8 alone and the top's 40. On the netlists of
walk-signoff-4 and top-signoff-3, and again in release-1.0 and release-1.1, all 48 chains shifted
with the same lengths. The netlist
gives each chain's order and polarity, which the tree stage sets anew on every build.

* For scan, ``test_mode`` is 1. ``scan_en`` = 1 shifts and ``scan_en`` = 0 captures, both on
  ``tck``.
* The scan flops have only a QN output, so a chain inverts at every flop.
* In ``test_mode`` the reset synchronizers and the partitions' reset flops are bypassed, so the
  reset pins act directly.
* The macros are disabled while ``scan_en`` is 1, so shifting never writes them.
* The test ports' input and output delays are in the specification, section Timing targets.

Delivered views
---------------

``make views`` writes every view into ``build/views`` from the final databases of both levels
(``6_final.odb`` of ``dlu_walk`` and ``dlu_top``), one corner per session. The macros have a typical
timing view only, so every timing figure in the Liberty views and in these notes is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - View
     - Files
     - Use
     - Leaves out or estimates
   * - GDS
     - ``dlu_top.gds``, ``dlu_walk.gds``
     - chip assembly, DRC and LVS. The top's GDS is merged and contains the partitions
     - the 18 memory macros, which have no layout in the platform and stand as empty cells
   * - LEF
     - ``dlu_top.lef``, ``dlu_walk.lef``
     - placement and routing of the chip. The top's LEF carries the bump pads as ``VDD`` and ``VSS``
       pins
     - antenna data. Every routing layer used inside is an obstruction
   * - Liberty, top
     - ``dlu_top_SS.lib``, ``dlu_top_TT.lib``, ``dlu_top_FF.lib``
     - the chip's timing, and the insertion delay (section Clocks)
     - a plain ``write_timing_model`` in mode ``func``, with the partitions timed by their own views.
       Clock-to-output arcs hold only the latest arrival, which a hold check then reads as the
       earliest one. Setup and hold checks are scalars
   * - Liberty, partition
     - ``dlu_walk_SS.lib``, ``dlu_walk_TT.lib``, ``dlu_walk_FF.lib``
     - timing the top with the partitions as blocks
     - mode ``func`` only. It assumes a ``BUFx12`` driving the clock pin. Each data input with checks
       carries ``max_transition : 80`` ps at every corner, inside the check tables' 5 to 160 ps, so
       the top's drivers of these pins are sized to it. Each output has a second, early
       clock-to-output arc labelled with ``sdf_cond`` "early", which other tools may warn about. It
       cannot hold the ``scan_in`` max_delay exception and has no power data
   * - netlist
     - ``dlu_top.v``, ``dlu_walk.v``
     - gate-level simulation and equivalence, after scan stitching and the final repair
     - the top netlist instantiates ``dlu_walk`` by name, so both are needed
   * - SPEF
     - ``dlu_top_SS.spef`` and TT, FF, ``dlu_walk_SS.spef`` and TT, FF
     - parasitics of each level at each corner
     - the three corners are identical, because the flow's extraction has one rule set. V9 has no
       resistance in it
   * - SDC
     - ``dlu_top.func.sdc``, ``dlu_top.shift.sdc``, ``dlu_walk.func.sdc``, ``dlu_walk.shift.sdc``
     - the constraints of each level and mode
     - written by ``write_sdc``, with each port budget's reference register resolved to a fixed
       register, so they do not follow a later change of the tree
   * - IR maps
     - ``doc/images/ir_{top,walk,sum}_{VDD,VSS}_{peak,x1p25}.png``
     - static drop of the top from the bumps, of the partition from its own pins, and of both added,
       at peak power and at 1.25 times peak
     - written by ``scripts/ir_map.py`` from the two sign-off runs (``make ir-pictures``), not by
       ``make views``. The pictures in the repository come from release-1.1's two sign-off runs. The
       summed map adds the top's single voltage at each partition to the partition's worst drop

The partition's views are checked against flat timing by ``scripts/view_check.tcl`` (``make
view-check``), pin by pin at SS, TT and FF, with a tolerance of 5 ps. In release-1.1 every pin agreed within
4.75 ps (the input hold slack at ``u_walk2/cmd_key[0]`` at SS; every output within 3.5 ps). Each view
is written in a session of its own corner, and limits each data input's transition to 80 ps, which
the top's drivers of the partition inputs meet; in release-1.1 the worst of them reads 48.1 ps at SS
(``u_walk2/cmd_key[0]``, signoff's electrical check).

Known weaknesses
----------------

These are the points that remain open or thin in the builds named in the README, section What is
closed and what is open.

* Both levels are signed off (release-1.1). The top's worst setup path is a request port input,
  +30.0 ps at SS (``req_len[3]`` to ``u_request.u_buffer.slot[1].stored[5]``); its worst hold is
  +8.1 ps at FF on its own ``u_directory_stage.stage1_key[7]`` to ``stage2_key[7]``. The port
  budgets count from the reference register's clock arrival, and the capture registers share only
  part of its clock path, so the 5% derates on the rest narrow the port window. A chip that delivers the request port's inputs with less margin
  than the specification's budget takes it from these figures.
* The partition's insertion delay at SS is 136 to 256 ps in its view (213 to 376 ps in release-1.0),
  and the top balances its registers to the partitions' registers.
* Flat timing leaves out the partition's part of a net that the top drives into a partition, so a
  weak driver reads a few ps faster flat than with the view (4.75 ps at ``u_walk2/cmd_key[0]``).
* Signoff's ir check at the top takes each partition's power from the partition's own sign-off
  run. Without that run's report it counted the partitions at 0 mW without a warning.
* Every timing and power figure that touches the macros is an estimate, because their views are
  typical only.
