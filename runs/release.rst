Releases
========

Release 1.1
-----------

release-1.1 is one ``make signoff`` on a fresh clone of commit 93fd197, the release commit, with an
empty build folder and the locked limits beside the clone, so that signoff's lock check compares
them: started at 02:25:44 and ended at 06:02:56 UTC on 2026-12-27 (3 h 37 min, ``make exit 0``), on
the project's 15-core machine, with the flows at their fixed thread counts (partition eight, top
six). The recipe is release-1.0's (below).

Both levels rebuilt to the figures of the runs that ``runs/signoff.csv`` records, walk-signoff-5
(build B2's partition) and top-signoff-7 (build B4's top): signoff's record check passed at both
levels (18 of 18 and 19 of 19 items), and every figure that ``runs/signoff.csv`` holds for them
(slacks, areas, wire, power, cell and endpoint counts) equals the recorded one to the digits it keeps. The databases of B2 and B4 were not kept, so the DEF and
netlist files were not compared byte for byte this time.

Sign-off
~~~~~~~~

``signoff run signoff/dlu_walk.toml -j 8``: ``SIGNOFF PASS dlu_walk: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, the lock check passing (``PASS  lock  3 of 3 items
passed``).

* ``setup/func/SS: 0.070588 ns``, ``hold/func/FF`` and ``hold/shift/FF: 0.006522 ns``;
* record passes: 26,003 cells after synthesis, 18,640 um2, 241,725 um of wire, 19.468 mW, 4,015.3 um2
  of cells;
* mutants 29 of 30 and 20 of 20 in control; coverage 100% of lines and branches; bench 15 of 15;
  gatesim 24 of 24.

``signoff run signoff/dlu_top.toml -j 6``: ``SIGNOFF PASS dlu_top: 30 passed; not applicable:
frozen, antenna, rebuilt, faults``, the lock check passing (``PASS  lock  3 of 3 items passed``).

* ``setup/func/SS: 0.030049 ns``, ``req_len[3]`` to ``u_request.u_buffer.slot[1].stored[5]``;
* ``hold/func/FF`` and ``hold/shift/FF: 0.008084 ns``, ``u_directory_stage.stage1_key[7]`` to
  ``stage2_key[7]`` (runs/paths/dlu_top.rst); hold at SS +12.4 ps;
* record passes, 19 of 19 items: 14,221 cells after synthesis, 93,449 um2, 216,219 um of wire,
  91.371 mW, 3,038.4 um2 of cells; levels and goals pass;
* clock-pin slew 46.7 ps, port skew 31.3 ps, skew 139 ps; IR drop 1.26% (8.82 mV); the clock
  network's power 1.97 mW;
* mutants 29 of 30 and 19 of 20 in control; coverage 100%; bench 17 of 17; gatesim 24 of 24.

The top's threshold-voltage stage printed the same lines as in B4 (runs/clocks.rst, section B4):
``clkbuf_leaf_regs_18`` and ``clkbuf_regs_drive_0_2`` to RVT, ``after: setup 30.4 ps, hold 8.1 ps``.

Own checks
~~~~~~~~~~

Each printed one line; the figures are from the same run.

* ``FLOORPLAN PASS`` at both levels (partition core 53.9%, 54 +- 2);
* ``SLVT SHARE PASS``: 8.8% of the partition's 25,899 cells, 4.7% of the top's 17,839, 8.2% of
  121,435 flat (at most 32%);
* ``SCAN SHIFT PASS (48 chains shifted, levels walk top)``: the partition's 8 chains of 584 and 585
  flops, the top's 8 own chains of 574 and 575, two lockup latches on chain 39;
* ``FLAT BIST PASS (21 runs on the final netlists of both levels)``, after a 1,698 s Verilator
  build;
* ``IR MAP PASS``: at 1.25 times peak with both levels added 1.57% on VDD and 1.40% on VSS, both at
  the reorder buffer macro (limit 3.0%); the partition 0.17% and 0.24% from its own pins (limit
  1.5%);
* ``FLAT TIMING PASS``: setup +30.0 ps at SS (``req_len[3]``, the top's path), hold +6.5 ps at FF in
  func and shift (``u_walk1/command_key[83]`` to ``u_walk1/u_intake.slot[6].stored[113]``, the
  partition's own path), +12.4 ps at SS; the port paths counted from the top run's reference pins;
* ``CLOCK SLEW PASS``: every clock pin of the partition alone and of both levels flat at most
  52.6 ps at SS, TT and FF in both modes (limit 60 ps);
* ``CLOCK LATENCY PASS``: the top's ``clk`` registers arrive at 353 to 495 ps at SS, 452 ps on
  average; the partition's at 236 to 326 ps from its pin;
* ``VIEW CHECK PASS (partition pins at SS, TT, FF within 5.0 ps of flat timing)``: at most 4.75 ps
  (``u_walk2/cmd_key[0]``, input hold at SS); every output within 3.5 ps.

Hold cells and drift
~~~~~~~~~~~~~~~~~~~~

``make clock-analysis CHECK_THREADS=4`` on the release's build folder after the run (not part of
``make signoff``). Hold cells by stage, from ``scripts/hold_census.tcl``:

.. code-block:: text

   walk: 4_cts 313 (+313), 5_1_grt 356 (+43), 6_final 356, all HB4xp67 (36.3 um2)
   top:  4_2_repair 697 (+697), 4_cts 733 (+36), 5_1_grt 957 (+224), 5_3_eco 1451 (+494), 6_final 1451 (148.1 um2)

FF hold slack from the global-route estimate to extraction (``scripts/hold_drift.tcl``, endpoints
within 40 ps in the estimate):

.. code-block:: text

   walk func  6013 endpoints  mean -0.9  p01 -7.2   lowest -10.4  covered by 10 ps 100.0%
   top  func  6765 endpoints  mean +4.3  p01 -15.4  lowest -24.4  covered by 10 ps  96.5%
   top  shift 6330 endpoints  mean +4.0  p01 -15.5  lowest -24.4  covered by 10 ps  96.2%

The top's drift is wider than on B2's top (1st percentile -9.4 ps, lowest -19.2 ps, 99.3% covered,
runs/clocks.rst): its 10 ps global-route margin leaves about 3.5% of the near endpoints to the routed
ECO, which added 494 of the 1,451 hold cells, 371 of them for the routed shift stage's 15 ps. The
cause of the wider drift was not traced.

What is not signed off
~~~~~~~~~~~~~~~~~~~~~~

* Every timing, power and IR figure that touches a macro is an estimate: the macros have
  typical-only timing views.
* The view check's largest difference, 4.75 ps against 5 ps, comes from the flat session, which
  leaves out the partition's part of a net that the top drives into a partition (runs/clocks.rst,
  section Open after B4).

Release 1.0
-----------

release-1.0 is one ``make signoff`` on a fresh clone of commit 1b67c31, the release commit, with an
empty build folder: started at 08:35:59 and ended at 12:29:00 UTC on 2026-12-26 (3 h 53 min, ``make exit 0``), on the
project's 15-core machine, with the flows at their fixed thread counts (partition eight, top six).
The recipe ran the partition to its views and picture; then the partition's sign-off run beside the
top's flow to GDS; then the top's sign-off run beside ``make views`` and the checks that read only the
final databases and netlists; then the checks that read the runs and the views.

The clone had no copy of the locked limits beside it, so signoff's lock check had nothing to compare
in this run (N/A at both levels, with that reason). The limits files of the release commit equal the
locked ones byte for byte, and the lock check passes in the project's own checkout (``signoff run signoff/dlu_top.toml --only lock``, PASS 2 of 2).

Both levels rebuilt exactly: the final DEF and netlist of each level are byte for byte those of the
databases of walk-signoff-4 and top-signoff-4 (md5). The GDS files were not compared byte for byte.

Sign-off
~~~~~~~~

``signoff run signoff/dlu_walk.toml -j 8``: ``SIGNOFF PASS dlu_walk: 28 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults``.

* ``setup/func/SS: 0.085264 ns``, ``walker[0].u_context.request[0]`` to
  ``walker[7].u_context.u_walk_gate``;
* ``hold/func/FF`` and ``hold/shift/FF: 0.011873 ns``, ``u_intake.head_entry[17]`` to
  ``walker[1].u_context.retire_tag[1]``;
* record passes (the figures of walk-signoff-4): 26,003 cells after synthesis, 18,640 um2,
  250,245 um of wire, 19.58 mW.

``signoff run signoff/dlu_top.toml -j 6``: ``SIGNOFF PASS dlu_top: 29 passed; not applicable: lock,
frozen, antenna, rebuilt, faults``.

* ``setup/func/SS: 0.03089 ns``, ``req_key[121]`` to ``u_request.u_buffer.slot[0].stored[8]``;
* ``hold/func/FF: 0.001786 ns``, ``req_key[10]`` to ``u_request.u_buffer.slot[0].stored[33]``;
* ``hold/shift/FF: 0.008113 ns``, ``partition[0].u_channel.cmd_op[0]`` to
  ``u_bist.u_directory_march.element[2]``;
* record passes, 19 of 19 items (the figures of top-signoff-4); levels and goals pass.

Own checks
~~~~~~~~~~

Each printed one line; the figures are from the same run.

* ``FLOORPLAN PASS`` at both levels (partition core 55.6%, 54 +- 2; the top's partitions, channels,
  spine, pin tracks, port sides and layers);
* ``SLVT SHARE PASS``: 7.6% of the partition's cells, 5.5% of the top's, 7.3% flat (at most 32%);
* ``SCAN SHIFT PASS (48 chains shifted, levels walk top)``: the partition's 8 chains of 584 and 585
  flops, the top's 40 chains from its ports, two lockup latches on chain 39;
* ``FLAT BIST PASS (21 runs on the final netlists of both levels)``: the bench's bist run, both
  bist_fault runs and one stuck bit in each of the 18 macros, four runs side by side after a
  1,235 s Verilator build;
* ``IR MAP PASS``: 1.58% on VDD and 1.54% on VSS with both levels added at 1.25 times peak (limit
  3.0%), partition 0.43% from its own pins (limit 1.5%); every map's worst point is in the
  integration notes, section Power;
* ``FLAT TIMING PASS``: hold +8.1 ps at FF and +13.2 ps at SS in func and shift; setup on register
  paths met (+175.8 ps at FF); the request port's 9 input paths read -6.2 ps at SS against budgets
  counted over both levels' registers, which the check reports and the top's sign-off judges
  (+30.9 ps);
* ``CLOCK SLEW PASS``: every clock pin of the partition alone and of both levels' netlists flat
  at most 55.5 ps at SS, TT and FF in both modes (limit 60 ps);
* ``CLOCK LATENCY PASS (levels walk top flat, func and shift, corners SS TT FF; measured, no
  target)``: the insertion delay table of each clock and group (the top's ``clk`` registers arrive
  late at 664 to 770 ps at SS, 688 ps on average);
* ``VIEW CHECK PASS (partition pins at SS, TT, FF within 5.0 ps of flat timing)``: at most 3.66 ps
  (input hold at ``u_walk0/rst_n`` at SS); every pin other than ``rst_n`` within 0.8 ps.

What is not signed off
~~~~~~~~~~~~~~~~~~~~~~

* The top's hold at FF is +1.8 ps on one request port path, positive but short of the own +5 ps
  aim (runs/closure.rst, section Top port paths).
* Every timing, power and IR figure that touches a macro is an estimate: the macros have
  typical-only timing views.
