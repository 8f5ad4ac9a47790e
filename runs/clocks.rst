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

Against the aims
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - B2
     - Aim for 1.1
   * - Top ``clk`` register arrival at SS, mean
     - 688 ps
     - 446 ps
     - at most 500 ps: met
   * - Partition insertion delay at SS, max
     - 376 ps
     - 248 ps
     - at most 280 ps: met
   * - Hold cells, partition
     - 4,030
     - 356
     - at most 2,000: met
   * - Hold cells, top
     - 4,229
     - 1,089
     - at most 2,100: met
   * - Setup at SS, partition / top / flat
     - +85.3 / +30.9 / +30.9 ps
     - +70.6 / +22.0 / +22.0 ps
     - at least +25 ps: the top misses by 3.0 ps
   * - Hold at FF, partition / top / flat
     - +11.9 / +1.8 / +1.8 ps
     - +6.5 / +1.9 (shift) / +1.9 ps (shift); +5.6 ps in func
     - at least +5 ps: missed in shift by 3.1 ps
   * - Power, partition / top with its partitions
     - 19.58 / 92.56 mW
     - 19.47 / 91.35 mW
     - lower: met; the clock network's part from 1.06 to 0.98 and from 2.66 to 1.96 mW

Open after B2
~~~~~~~~~~~~~

* The top's setup is +22.0 ps on ``req_valid`` to the request buffer's count, a path whose cells
  the threshold-voltage stage had already made SLVT. The request port's window stays the narrowest.
* The top's shift hold is +1.9 ps on the BIST status into the test port's synchronizer, where the
  ``clk`` registers' tree and the ``tck`` tree meet in shift. The routed shift stage repairs hold to
  5 ps, and the threshold-voltage stage times func only.
* The view check fails at the ``rst_n`` pins (SS) on the corrected views, as above. The top of B2
  was balanced on the early views, so the flat timing above includes those few ps, and the top must
  be built again on the corrected views.
* The top's setup and shift hold are each one routing round from their aims. Release 1.1 is not run yet: it needs a clean
  ``make signoff`` from a clone with the locked limits beside it, early in a session.
