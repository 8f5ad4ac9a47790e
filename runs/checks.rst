Own checks seen failing
=======================

Each check that the project writes was run once on a deliberately bad input and failed. The bad
inputs were built in the scratch build folder and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``model/dlu_model.py --check``
     - a copy of the cases with bit 24 (first code) of small's partition 0 node 2 flipped; a copy
       without deep.nodes2.hex; a copy with a bad character in workload.req.hex
     - ``check FAILED: 31 errors``; ``deep.nodes2.hex: missing``; ``expected 48 hex digits``
       (exit 1 each)
   * - ``make walk-ci``, unconstrained endpoint
     - the partition SDC without the output delays of bist_done, bist_fail and busy
     - check_setup failure, exit 2
   * - ``make walk-ci``, constraint matching nothing
     - the partition SDC with ``get_ports cmd_credits``
     - error on the empty match while the SDC is read, exit 2
   * - ``make walk-ci``, illegal macro
     - a database with bank 2 moved onto bank 1 and bank 3 moved 10 nm off the site grid
     - overlap and off-grid failures, exit 2
   * - ``make walk-ci``, unconnected supply
     - a database with VDD taken off one macro and one flop
     - supply-pin count failure, exit 2
   * - ``scripts/check_walk_floorplan.tcl``
     - bank 1 turned to MY, bank 3's halo removed, busy moved to the north edge on M5; the database
       from before the track change; one pin moved 16 nm
     - 3 of 9 checks failed; tracks item failed on offsets 12/16 and on the moved pin
   * - ``scripts/check_top_floorplan.tcl``
     - a 14.75 um channel, u_walk1 at R0, req_valid on the north edge and one plain DFFHQN flop;
       u_walk2 shifted 16 nm
     - 5 FAIL lines, exit 1; 256 partition pins off track
   * - ``flow/dlu_top/supplies.tcl``
     - a disconnected VSS pin on the directory macro; a VSS bar drawn into a VDD pad
     - stage stopped, exit 1 (it also caught a real short in the first pad layout)
   * - ``scripts/rate_check.tcl``
     - WALKERS 2, outside the legal range
     - ``FAIL walkers 2: bounds_per_cycle 0.5040 below 1.0 (max latency 119 cycles)``
   * - ``scripts/path_excerpts.py``
     - a run folder whose ``timing/func/SS`` holds no report
     - ``FAIL path excerpts: .../timing/func/SS/setup.rpt is missing``, exit 1

Checks added at closure, each seen failing once:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/view_check.tcl``
     - the partition's views written by the previous abstract stage, on the signed-off builds
     - ``VIEW CHECK FAIL``, 2,609 figures over 5 ps (output hold +14.0 ps, input hold +17.1 ps,
       input setup +20.5 ps at FF)
   * - ``scripts/flat_sim.py``
     - the top's netlist with u_walk1's ``bist_fail[2]`` cut; a node bank model with bit 100
       stuck at 1 in u_walk3.u_bank0
     - ``BIST_FAIL reads 00000040, expected 00000`` and ``FLAT BIST FAIL (2 problems, 1 runs
       passed)``; ``BIST_FAIL reads 00001000`` and ``FLAT BIST FAIL (1 problems, 0 runs passed)``
   * - ``scripts/ir_map.py`` (maps by level)
     - a partition voltage file with one filler at 0.685 V and its report figure at 15.0 mV
     - ``FAIL VDD dlu_walk from its own pins: 2.679% at 1.25 times peak, over 1.5%`` and
       ``IR MAP FAIL (2 problems)``
   * - bench, reset_core checks
     - the previous RTL (ports and core reset together)
     - 835 errors, among them ``req_ready high during the core reset`` and a write answered OKAY
       that never reached ``LOAD_INDEX``
   * - bench, conflict checks
     - scratch copies with the register write a cycle late, the two BIST starts combined by XOR,
       and a ``DICT_SIZE`` write hidden from the bench's model
     - ``LOAD_INDEX read at edge 682 beside a write at edge 682 returns 000000ab``; ``starts from
       CONTROL at edge 15405 and the TAP at edge 15405 gave no BIST``; a wrong bound for tag 62

Checks added for release 1.1, each seen failing once:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/flat_timing.tcl``, port paths counted from the top's reference pins
     - release-1.0's runs with a copy of the constraints whose request inputs have 1,200 ps of
       input delay instead of 810
     - ``FAIL func SS: setup WNS -359.1 ps on 310 port paths``, ``FAIL func FF: setup WNS -188.7 ps
       on 310 port paths`` and ``FLAT TIMING FAIL (2 problems)``. On release-1.0's own constraints
       the same check passes with the top run's figures exactly (setup +30.9 ps, hold +1.8 ps).
   * - ``scripts/hold_drift.tcl``
     - its first version, which started the extracted session in OpenROAD, whose ``read_verilog``
       needs a LEF first
     - ``FAIL extracted func: ORD-2010`` for each extracted session and ``HOLD DRIFT FAIL``
   * - ``scripts/clock_levels.tcl``
     - a copy of the partition's signoff run without its SPEF files
     - ``missing file .../parasitics/FF.spef`` and no ``csv``, ``groups`` or ``end`` result, exit 1
   * - ``scripts/hold_census.tcl``
     - the same copy, and a stage list naming ``4_2_cts``, which no flow writes
     - ``missing file .../4_2_cts.odb`` and the missing SPEF for both census sessions, exit 1

Checks of the routed levels
---------------------------

These scripts measure what signoff does not. Each prints one PASS or FAIL line and exits non-zero
on a miss or on an input it cannot read. Inputs: the partition's final build and its run
walk-signoff-2, and the top's final database of 22:52 (flow at commit 401d452) with its run
top-signoff-2, whose SPEF, voltage files and report they read (``make own-checks``, two threads).

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Seen failing on
   * - ``scripts/flat_timing.tcl``
     - PASS. func SS setup +4.5 ps (``req_key[105]`` to the request buffer), hold +3.9 ps; func FF
       setup +187.9 ps, hold +0.4 ps on ``u_walk3/u_retire.done_lo[8]`` to
       ``partition[3].u_channel.done_lo_in[8]``; shift SS setup +1,749.3 ps, hold +3.9 ps; shift FF
       hold +0.4 ps on the same path. Sign-off alone read top hold +1.8 ps and partition hold
       +6.0 ps. No unannotated driver, unconstrained endpoint or unclocked register pin.
     - a top SPEF with every 50th net removed: 353 drivers unannotated
   * - ``scripts/clock_latency.tcl``
     - PASS (measured, no bar). Mean late latency at SS / FF: partition alone 315.7 / 177.7 ps
       (spread 95.2 / 65.7); top alone, clk registers 539.4 / 310.2, aclk registers 488.4 / 257.4,
       partition clock pins 269.8 / 152.0; flat, partition registers 534.0 to 543.6 / 308.2 to
       315.8, partition macros 536.1 to 545.7 / 320.5 to 328.0
     - the partition's SDC with clk created on ``rst_n``: no sink reached
   * - ``scripts/clock_slew.tcl``
     - FAIL on the flat netlists at SS, func and shift: ``u_directory_stage.u_stage1_gate.u_cell``
       clock pin at 64.9 ps against 60 (57.3 ps at TT, 54.2 at FF). The partition passes at every
       corner (worst 58.1 ps). Worst pin of the whole top network: ``clock_delay_23967/A``, a
       buffer input of the register tree's root, 285.5 ps at SS (no bar there; under Liberty's
       320 ps).
     - the partition netlist with its BUFx12 clock buffers swapped for BUFx2: 22 pins over, worst
       147.6 ps
   * - ``scripts/slvt_share.py``
     - PASS: 7.8% partition (32,191 cells), 6.0% top (20,651), 7.5% flat (149,415)
     - the partition netlist with every RVT cell renamed SLVT: 74.9%
   * - ``scripts/scan_shift.py``
     - PASS: the partition's 8 chains of 584 to 585 flops; at the top 40 chains, its own 8 of 574
       to 575 flops (chain 39 with two lockup latches) and 32 through the partitions, 128 to 139
       bits each after the fill, inverted as expected
     - the partition netlist with the SE pin of the 301st flop of chain 3 tied low: 128 of 128
       bits wrong
   * - ``scripts/ir_map.py``
     - PASS. At 1.25 times peak: the top from the bumps 2.38% (VSS, 16.6 mV at the reorder buffer
       macro; 1.90% at peak), the partition from its own pins 0.44%, the top's drop at each
       partition's pins plus the partition's worst 2.35% at most (``u_walk1``, VSS); limit 3%
     - a partition voltage file with one cell at 0.685 V: 2.679% at 1.25 times peak; the top's
       voltage files of top-diag1 beside the report of top-irtest: ``worst drop 9.79 mV against
       the run's 13.31 mV``
   * - ``scripts/check_walk_floorplan.tcl``
     - FAIL, 1 of 10: utilisation 56.6% of the core after routing against 54 +- 2
     - bank 1 turned MY: negative channel and keep-out failures; a missing database
   * - ``scripts/check_top_floorplan.tcl``
     - PASS on the final top: channels 9.768 um, orientations as planned, 534 ports on their
       edges, signals up to M7, supplies up to M9
     - u_walk1 at R0: orientation and channel failures

Weaknesses: the summed IR map gives each partition copy the top's single voltage for that
instance plus the partition's worst drop; boundary slack is read at the first leaf pins behind
each partition pin; skew is the spread of late latency; the scan shift is zero-delay apart from
10 ps on flop and latch outputs and does not check capture.
