Clock trees and hold cells
==========================

This record covers the work towards release 1.1: shorter clock trees at both levels and fewer hold
cells, with the RTL, the locked limits and the testbench unchanged. We first measured where
release-1.0 spends its insertion delay and its hold cells, then put every fix that the tables
justify into one build (B1), judged it at the tree stage and at global route against release-1.0,
and routed it.

The tables come from three scripts, each run on a signoff run's netlist and parasitics or on the
flow's stage databases:

* ``scripts/clock_levels.tcl``: the ``clk`` tree level by level from the port, with the arrivals,
  the cell and wire delay of each level, the sinks by kind and the registers by clock group.
* ``scripts/hold_census.tcl``: the hold cells (``hold*``) that each stage database adds, and each
  chain of hold cells in the final netlist with the clock groups of its launch and capture
  registers.
* ``scripts/hold_drift.tcl``: for each endpoint within 40 ps of a hold miss in a global-route
  database, the change from that stage's estimate to the extracted FF hold slack of the signed-off
  netlist.

Arrivals are late arrivals (``arrival_max``) with the constraints' 5% derates and driving cells, so
they run a few ps above the views' own figures, which are written with the top's BUFx12 on the clock
pin.

Release-1.0
-----------

Insertion delay
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Levels of clock cells
     - Registers, SS mean / max (ps)
     - Registers, FF mean / max (ps)
     - Where the time goes
   * - ``dlu_walk``
     - 12
     - 355.4 / 408.7
     - 216.2 / 256.8
     - the root beside the ``clk`` pin, a trunk and eight feeds with 42 ps of wire into the second
       level, the tree builder's gated trees of three to four levels under ``ICGx1`` gates placed at
       their enable logic, and one to eight delay buffers on every group
   * - ``dlu_top``
     - 24
     - 688.2 / 769.6
     - 414.6 / 498.9
     - four BUFx12 trunk stages and the mux (193 ps to the root at SS), then 5 to 12 delay buffers on
       every register group: the tree builder's own chains (up to 12 BUFx12 in series), which held
       the registers back to its estimate of its macro tree, and the group balance

The partition's view gave 213 to 376 ps at SS (``min_clock_tree_path`` and ``max_clock_tree_path``)
and its ``clk`` pins arrived at 391 ps at the top, so its registers stood at 604 to 767 ps.

Hold cells
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Tree stage
     - Global route
     - Routed ECO
     - Total
     - On SI pins
   * - ``dlu_walk``
     - 743
     - 3,287
     - 0
     - 4,030 BUFx2 (293.8 um2)
     - 2,774
   * - ``dlu_top``
     - 3,190
     - 869 (12 removed)
     - 182
     - 4,229, mostly HB4xp67
     - 3,009

Two causes stand out in the census:

* Most hold cells sit on scan paths (QN to the next flop's SI), and most of those between two flops
  of one clock group. In the partition they are single BUFx2 cells of 15 ps that left a mean slack
  of 30 ps: the paths stood at 10 to 20 ps, under the 20 ps margin of global route. At the top, the
  chains were stitched by place before the tree existed and never ordered by clock leaf, so a
  chain crossed between clock groups at almost every hop (1,433 SI endpoints below 0 at the tree
  stage).
* The partition's hold repair could use only BUFx2, since the dont-use list bars every ``xp`` cell
  and with them the kit's delay cells. One HB4xp67 gives about the delay of two BUFx2 at FF.

The rest are port paths (``cmd_key`` into the partition, ``req_key`` and ``ld_data`` at the top)
and paths between clock groups.

Extraction against the global-route estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_drift.tcl`` on release-1.0's ``5_1_grt.odb`` of each level against its signoff
run, FF, endpoints within 40 ps in the estimate:

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints
     - Mean drift
     - 1st percentile
     - 5th percentile
     - Lowest
     - Within a 10 ps margin
   * - ``dlu_walk``
     - 6,481
     - +0.3 ps
     - -6.9 ps
     - -2.7 ps
     - -13.1 ps
     - 99.9%
   * - ``dlu_top``
     - 5,182
     - +2.2 ps
     - -14.5 ps
     - -6.5 ps
     - -22.7 ps
     - 97.8%

The partition's margin of 20 ps at global route was twice what extraction moves. Func and shift
read the same endpoints in the partition, since its SI pins are timed in func too.

Build B1
--------

Every change below went into one build, B1, on the flow at the commit that adds this record.

Partition (``flow/dlu_walk/cts.tcl`` with the shared ``flow/common/clock_tree.tcl``):

* The tree builder is no longer run. Each clock gate moves to the centre of its registers, which
  hang on BUFx12f leaves of at most 24 registers within 40 um (width plus height). A gate with more
  than two leaves drives them through one BUFx16f beside it. The gates are ``ICGx2`` in LVT.
* The ungated registers hang on leaves the same way, under a register root and drivers of their own.
* The root moves from beside the ``clk`` pin to the centre of the eight gate feeds and the register
  root, so the trunk level goes. The node macros hang on a trunk of their own from the pin, which
  keeps their long wires off the root.
* The FF balance, the 40 ps macro lead and the scan order by clock leaf stay as they were.
* Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67) at the tree stage and at global
  route, and global route repairs hold to 10 ps instead of 20. The routed ECO swaps the cells of
  every path within 10 ps of a miss to RVT (before: within 2 ps).

Top (``flow/dlu_top/cts.tcl``, ``repair.tcl``, ``trunk.tcl``):

* The ``clk`` and ``aclk`` trunks are two BUFx16f stages of up to 90 um instead of four BUFx12 of
  up to 50 um.
* The ``clk_core`` trees are built like the partition's (40 gates on eight feeds, 682 ungated
  registers on leaves under a register root). The tree builder builds the ``aclk`` and ``tck``
  trees only, and its own delay buffers are bypassed.
* The partitions' branches are BUFx16f stages of up to 90 um, with the BUFx12 beside the pin that
  the views are written with.
* After the tree, each chain is stitched again leaf by leaf in tree order, each stretch between
  its lockup latches alone (``order_scan_chains`` in ``flow/common/scan.tcl``, now shared with the
  partition).
* The hold margins stay as they were: 5 ps on the placement estimate, 10 ps at global route, whose
  drift the routed ECO's repair covers.

B1 was routed once. Its partition failed signoff's ``ir`` check on VSS (0.58% against 0.4%, at a
BUFx16f driver of the register tree that stood where a row starts beside a macro's halo, 5.4 um
along the rails from the nearest VSS strap; its VDD strap had been kept). B2 is B1 with every clock
buffer centred on the nearest VSS strap of the core grid on M5, and is the build recorded below. The
top of B1 was stopped in detailed routing, since its partition views were replaced.

Build B2
--------

Partition
~~~~~~~~~

``make walk-abstract walk-picture`` on the flow at commit 2b6477f, then ``signoff run
signoff/dlu_walk.toml -j 7 --record`` (walk-signoff-5): SIGNOFF PASS, 28 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0 (walk-signoff-4)
     - B2 (walk-signoff-5)
   * - View insertion delay at SS, min / max
     - 213.4 / 376.1 ps
     - 128.2 / 247.8 ps
   * - View insertion delay at FF, min / max
     - 141.9 / 238.4 ps
     - 88.9 / 154.9 ps
   * - Registers' late arrival at SS, mean / max (``clock_levels.tcl``)
     - 355.4 / 408.7 ps
     - 302.6 / 325.9 ps
   * - Levels of clock cells
     - 12
     - 8
   * - Hold cells: tree stage / global route / total
     - 743 / 3,287 / 4,030 (293.8 um2)
     - 313 / 43 / 356 HB4xp67 (36.3 um2)
   * - Setup at SS / hold at FF
     - +85.3 / +11.9 ps
     - +70.6 / +6.5 ps
   * - Clock skew / port skew / clock-pin slew
     - 82 / 32 ps / 45.6 ps
     - 45 / 13 ps / 34.2 ps
   * - Clock latency (signoff's figure)
     - 330 ps
     - 280 ps
   * - IR drop
     - 0.34%
     - 0.19% (VDD, at the root)
   * - Placed cells / cell area
     - 29,892 / 4,327 um2
     - 25,899 / 4,015 um2
   * - Power / clock network's part (estimates)
     - 19.58 / 1.06 mW
     - 19.47 / 0.98 mW

The last 356 hold cells are mostly on the command inputs (128 single cells on ``cmd_key``, whose
input delay counts from the mean arrival) and on scan paths where a chain crosses from one intake
slot's gate to the next. The worst hold path runs from a ``command_key`` register on a leaf of the
ungated tree to an intake slot through one inverter. At FF the leaf arrives at 144 ps and the slot's
at 184 ps, 27 ps under and 11 ps over their groups' means, and the path kept +6.5 ps after global
route repaired it to 10 ps.

Top
~~~

``make top-final top-picture`` on the same commit with B2's partition views, then ``signoff run
signoff/dlu_top.toml -j 8 --record`` (top-signoff-5): SIGNOFF PASS, 29 checks, the lock check
passing (3 of 3).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0 (top-signoff-4)
     - B2 (top-signoff-5)
   * - ``clk`` root (mux output buffer), late arrival at SS
     - 192.8 ps
     - 150.1 ps
   * - Partition ``clk`` pins at SS
     - 391.2 ps
     - 225.8 ps
   * - Registers' late arrival at SS, mean / max (clock latency check)
     - 688.2 / 769.6 ps
     - 446.4 / 479.4 ps
   * - Levels of clock cells
     - 24
     - 15
   * - Hold cells: tree stage / global route / ECO / total
     - 3,190 / 869 / 182 / 4,229
     - 801 / 215 / 73 / 1,089 (111.1 um2)
   * - Setup at SS (func)
     - +30.9 ps
     - +22.0 ps, ``req_valid`` to ``u_request.u_buffer.count[1]``
   * - Hold at FF, func / shift
     - +1.8 / +8.1 ps
     - +5.6 / +1.9 ps (``ld_data[0]`` to ``u_load.beat_data[0]``; ``u_bist.status_fail[12]`` to
       ``u_tap.u_status_sync.stage1[14]``)
   * - Clock skew / port skew / clock-pin slew
     - 154 / 29 ps / 35.1 ps
     - 121 / 29 ps / 45.6 ps
   * - IR drop
     - 1.26%
     - 1.26%
   * - Placed cells / wire
     - 21,186 / 218,774 um
     - 17,403 / 216,265 um
   * - Power with the four partitions / clock network's part (estimates)
     - 92.56 / 2.66 mW
     - 91.35 / 1.96 mW

The register groups still pass four to five BUFx4 delay buffers at SS, since every group is
delayed to the partitions' registers (the pins' arrival plus the view's midpoint). The last hold
cells are mostly on the load and request ports' inputs and on paths between the directory stage,
the scheduler's queue and the completion FIFOs.

Flat and own checks
~~~~~~~~~~~~~~~~~~~

On top-signoff-5 and walk-signoff-5: flat timing PASS, now with the port paths counted from the top
run's reference pins and judged (setup +22.0 ps at SS, hold +5.6 ps at FF in func and +1.9 ps in
shift, the top's own paths in each case). Clock slew, clock latency, IR maps, SLVT share, scan shift
through 48 chains, flat BIST (21 runs) and both floorplan checks PASS. The view check FAILS:

.. code-block:: text

   FF: output setup arrival rise  largest difference   -9.28 ps at u_walk3/done_seq[2] (view 367.59, flat 376.87)
   FF: input hold slack           largest difference  +12.88 ps at u_walk2/rst_n (view 105.56, flat 92.68)
   SS: input hold slack           largest difference  +15.79 ps at u_walk2/rst_n (view 236.71, flat 220.92)
   FAIL SS: 2511 figures differ by more than 5.0 ps
   VIEW CHECK FAIL (3 problems, tolerance 5.0 ps, ...)

The likely cause is the change that B2 made at the ``clk`` pin: the root moved from beside the pin
to the centre of the feeds, so the pin drives about 50 um of wire inside the partition. The views are
written with a BUFx12 driving cell on the pin, and the writer takes the delay from the pin to the
nearest load out of every arc as the driving cell's (``flow/dlu_walk/abstract.tcl``, section CLOCK
PORT DRIVE). On walk-signoff-5 at FF that delay reads 12.7 ps with the BUFx12 and 9.8 ps with an ideal
driver on the pin, so about 10 ps of it is the partition's own wire, which the views then leave out.

The writer now takes out only the difference between the two, the driving cell's own part (2.9 ps
at FF, 6.6 ps at SS). Written again from walk-signoff-5's routed partition (``make walk-abstract
views``) and checked against the same flat netlists (``make view-check``):

.. code-block:: text

   SS: output hold arrival rise   largest difference   +3.23 ps at u_walk3/scan_out[3] (view 531.96, flat 528.73)
   SS: input hold slack           largest difference   +6.80 ps at u_walk2/rst_n (view 227.72, flat 220.92)
   FF: output hold arrival rise   largest difference   +2.13 ps at u_walk3/done_lo[13] (view 318.78, flat 316.65)
   FF: input hold slack           largest difference   +3.09 ps at u_walk2/rst_n (view 95.77, flat 92.68)
   FAIL SS: 4 figures differ by more than 5.0 ps
   VIEW CHECK FAIL (1 problems, tolerance 5.0 ps, ...)

Every figure now agrees within 3.3 ps but the four ``rst_n`` pins' input hold slack at SS (6.6 to
6.8 ps). The corrected views give the partition's insertion delay at SS as 136 to 256 ps (248 ps in
B2's views). The top of B2 was not built again on them. This was not seen before routing B2,
since no check compares the views at placement.

Extraction against the global-route estimate on B2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_drift.tcl`` on B2's ``5_1_grt.odb`` of each level against walk-signoff-5 and
top-signoff-5, FF, endpoints within 40 ps in the estimate:

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints (func)
     - Mean drift
     - 1st percentile
     - Lowest
     - Within a 10 ps margin
   * - ``dlu_walk``
     - 6,013
     - -0.9 ps
     - -7.2 ps
     - -10.4 ps
     - 100.0%
   * - ``dlu_top``
     - 6,440
     - +0.4 ps
     - -9.4 ps
     - -19.2 ps
     - 99.3%

The 10 ps margins held on the new trees as on the old ones.

Builds B3 and B4
----------------

B3 and B4 change the top's flow and the partition's view writer only. The partition's layout is
walk-signoff-5's (its flow did not change), and its views were written again from it.

B3
~~

Three fixes, each for one finding on B2:

* **The views' input transition.** The partition's views give each data input with checks a
  ``max_transition`` of 80 ps at every corner (``flow/dlu_walk/abstract.tcl``, section INPUT
  TRANSITION LIMIT). On B2 the reset into the partitions was one OAI21x1 that synthesis shares
  between the four ``rst_n`` pins, at 109 ps (fall) and 211 ps (rise) at SS, beyond the check
  tables' 160 ps. ``rst_n``'s hold arc falls by 29 ps between 80 and 160 ps of transition, and the
  top read that pin's hold 6.7 ps apart from flat timing (the view check's only failure on the
  corrected views). The top's repair now sizes every driver of a partition input to the limit.
* **The routed shift stage's margin.** ``flow/dlu_top/eco_shift.tcl`` keeps 10 ps of hold on the
  register paths instead of 5 ps, since the functional ECO and the threshold-voltage stage after it
  took B2's worst shift path (``u_bist.status_fail[12]`` to ``u_tap.u_status_sync.stage1[14]``)
  from 5 ps to +1.9 ps at FF.
* **A later capture clock.** B2's worst setup path, ``req_valid`` to
  ``u_request.u_buffer.count[1]`` (+22.0 ps), runs 170 um from the port on the die's south edge to
  the request buffer through three repeaters, every cell already of the fastest flavour, into a
  register on the ungated tree, whose group arrives about 20 ps before the mean at SS. The
  threshold-voltage stage (``flow/dlu_top/eco_vt.tcl``, section LATER CAPTURE) now swaps the
  capture register's leaf buffer to a slower flavour of the same layout where the path's cells
  cannot close it, and keeps the swap only if every register on the leaf keeps 10 ps of hold and
  30 ps of setup on the paths it launches (or what it had). A register on the leaf that falls below
  the hold guard gets slower flavours on its own hold path first. Tried on B2's routed ECO
  database, the leaf went to RVT and the endpoint from +22.1 to +32.4 ps, with two hold swaps
  (``core_stage_n`` on the same leaf).

``make top-final`` from synthesis on the new views, then ``signoff run signoff/dlu_top.toml -j 8
--record`` (top-signoff-6):

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 65 s
           fail reset/trst_n: trst_n to u_tap_reset.stage1: stage 1 of 2 (u_tap_reset.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_tck, u_tap_reset.stage2
   SIGNOFF FAIL dlu_top (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record

The chain order by clock leaf, added in B2, had ended a ``tck`` stretch on the TAP reset
synchronizer's first stage ahead of a lockup latch; B2's order had not. The first stitching keeps
segments off a first stage, the reordering did not. The rest of top-signoff-6:

* setup +23.4 ps at SS, ``req_valid`` to ``u_request.u_buffer.count[1]``: the path came out of
  the ECO at +12.5 ps, and the leaf swap took it to +23.8 ps in the stage's own timing, short of
  the stage's 30 ps aim with the leaf already RVT;
* hold +8.0 ps at FF in func; in shift +5.8 ps at FF and +1.4 ps at SS on
  ``u_bist.status_fail[15]`` to ``u_tap.u_status_sync.stage1[17]``, repaired to 10 ps in the routed
  shift stage;
* the view check on B3's views and the top run: PASS, every figure within 4.55 ps. The ``rst_n``
  pins' input hold now agrees within 0.7 ps at SS (view 207.64 ps, flat 207.08 ps at
  ``u_walk0/rst_n``); signoff's electrical check reads the worst partition input at 48.1 ps at SS
  against the views' 80 ps;
* 1,080 hold cells; power 91.37 mW.

B4
~~

B3 with three more changes, all in the top's flow:

* **Stretch ends.** After the chains are ordered by leaf, a stretch that ends on a synchronizer's
  first stage takes its last other flop to its end (``flow/dlu_top/cts.tcl``, section SCAN ORDER),
  the rule of the first stitching. In B4 it moved ``u_tap_reset.stage2`` to the end of chain 39's
  ``tck`` stretch, so the first stage now feeds only its second.
* **Later capture above the leaf.** With the leaf at RVT the stage goes on to the buffers above it,
  while a buffer clocks at most 200 registers and no clock gate, macro or partition, with the same
  guards on every register below it, and never where a port reference register hangs below.
* **Shift margin.** The routed shift stage keeps 15 ps, since B3's 10 ps came out at +5.8 ps at FF.

``make top-final`` from the tree stage, then ``signoff run signoff/dlu_top.toml -j 8 --record``
(top-signoff-7): ``SIGNOFF PASS dlu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record``, the lock check passing (9 locked files, 0 missing or changed).

The threshold-voltage stage's log:

.. code-block:: text

   before: setup 6.0 ps, hold 0.5 ps
     clkbuf_leaf_regs_18 BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_R (23 registers): u_request.u_buffer.count[1]$_SDFFE_PN0P_/D 12.7 -> 23.5 ps
     clkbuf_regs_drive_0_2 BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R (122 registers): u_request.u_buffer.count[1]$_SDFFE_PN0P_/D 23.5 -> 34.8 ps
   later capture: 2 swaps
   after: setup 30.4 ps, hold 8.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - B2 (top-signoff-5)
     - B4 (top-signoff-7)
   * - Setup at SS (func)
     - +22.0 ps, ``req_valid`` to ``u_request.u_buffer.count[1]``
     - +30.0 ps, ``req_len[3]`` to ``u_request.u_buffer.slot[1].stored[5]``
   * - Hold at FF, func / shift
     - +5.6 / +1.9 ps
     - +8.1 / +8.1 ps, ``u_directory_stage.stage1_key[7]`` to ``stage2_key[7]`` in both
   * - Hold at SS, func / shift
     - not recorded
     - +12.4 / +12.4 ps
   * - Hold cells: tree stage / global route / routed shift stage and ECO / total
     - 801 / 215 / 73 / 1,089
     - 733 / 224 / 494 / 1,451 (148.1 um2)
   * - Port skew at SS, ``clk`` / clock-pin slew at TT
     - 29 ps / 45.6 ps
     - 31.3 ps / 46.7 ps
   * - IR drop, VDD / VSS
     - 1.26%
     - 1.26% / 1.12%
   * - Cell area / wire
     - 2,996.7 um2 / 216,265 um
     - 3,038.4 um2 / 216,219 um
   * - Power with the four partitions / clock network's part (estimates)
     - 91.35 / 1.96 mW
     - 91.37 / 1.97 mW

The 15 ps shift margin costs hold cells: the routed shift stage found 663 shift endpoints under
15 ps, and the routed stages added 494 hold cells against 123 in B3 (1,080 in all), still under the
2,100 aimed at (``make clock-analysis``, hold census by stage). The chains with the most hold cells
are on the load and request ports' inputs (198 and 248 cells), whose input delay counts from the
reference register, and between the directory stage and the scheduler's queue. The clock network's
power is the sum over the 631 clock buffers and gates in signoff's power run.

Against the aims
----------------

The partition's figures are walk-signoff-5's (B2, unchanged since), the top's and flat timing's
top-signoff-7's (B4) and the own checks on both.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - B2
     - B4
     - Aim for 1.1
   * - Top ``clk`` register arrival at SS, mean (clock latency check)
     - 688 ps
     - 446 ps
     - 452 ps (max 495 ps)
     - at most 500 ps: met
   * - Partition insertion delay at SS, max
     - 376 ps
     - 248 ps
     - 256 ps (views written again with the corrected drive)
     - at most 280 ps: met
   * - Hold cells, partition
     - 4,030
     - 356
     - 356
     - at most 2,000: met
   * - Hold cells, top
     - 4,229
     - 1,089
     - 1,451
     - at most 2,100: met
   * - Setup at SS, partition / top / flat
     - +85.3 / +30.9 / +30.9 ps
     - +70.6 / +22.0 / +22.0 ps
     - +70.6 / +30.0 / +30.0 ps
     - at least +25 ps: met
   * - Hold at FF, partition / top / flat, func and shift
     - +11.9 / +1.8 / +1.8 ps
     - +6.5 / +1.9 / +1.9 ps
     - +6.5 / +8.1 / +6.5 ps
     - at least +5 ps: met
   * - Power, partition / top with its partitions (estimates)
     - 19.58 / 92.56 mW
     - 19.47 / 91.35 mW
     - 19.47 / 91.37 mW
     - lower: met
   * - Clock network's power, partition / top
     - 1.06 / 2.66 mW
     - 0.98 / 1.96 mW
     - 0.98 / 1.97 mW
     - 

The own checks on walk-signoff-5 and top-signoff-7 (``make -k -j 3`` of the layout checks and
``make -k -j 5`` of the run checks, after ``make views``) each PASS: flat timing, clock slew, clock
latency, IR maps, SLVT share (8.8% / 4.7% / 8.2%), scan shift through 48 chains, flat BIST (21
runs), both floorplan checks, and the views against flat timing, whose largest difference is
4.75 ps (``u_walk2/cmd_key[0]``, input hold at SS; section Open after B4).

Flat timing's worst hold, +6.5 ps at FF in both modes, is the partition's own (``u_walk1`` from
``command_key[83]`` to an intake slot), as in walk-signoff-5.

Open after B4
-------------

* Release 1.1 has run since (release-1.1, runs/release.rst): one ``make signoff`` from a clean
  clone of commit 93fd197 beside the locked limits rebuilt B2's partition and B4's top to the
  figures of walk-signoff-5 and top-signoff-7, with SIGNOFF PASS and the lock check passing at both
  levels and every own check passing.
* The top's hold cells rose from 1,089 (B2) to 1,451, 371 of them for the routed shift stage's
  15 ps (against 10 ps in B3). A shift-mode pass in the threshold-voltage stage could serve the
  same paths without cells; it was not tried.
* The flat session leaves out the partition's own wire on a net that the top drives into a
  partition: OpenSTA times the top's driver with the top's parasitics only, so the partition's part
  of the net (0.19 fF on ``rst_n``, about 0.3 fF on ``cmd_key[0]``) is missing from its load. A
  weak driver then reads a few ps faster flat than with the view, whose pin capacitance holds that
  wire: on B3, ``u_walk2/cmd_key[0]``'s INVx1 (RVT) drove 0.9 fF flat and 1.2 fF with the view,
  32.1 against 36.1 ps at SS, and the view check's largest difference was that pin's input hold,
  4.55 ps against the 5 ps allowed (4.75 ps on B4). The views' 80 ps input limit bounds how weak such a driver can
  be; the flat session is not corrected for it.
* The partition's chain order by clock leaf has no guard against a stretch ending on a
  synchronizer's first stage, as the top's now has. walk-signoff-5's layout passes signoff's
  crossings check, and the partition's flow did not change in this release.
