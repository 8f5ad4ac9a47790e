Release 1.0
===========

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
--------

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
----------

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
----------------------

* The top's hold at FF is +1.8 ps on one request port path, positive but short of the own +5 ps
  aim (runs/closure.rst, section Top port paths).
* Every timing, power and IR figure that touches a macro is an estimate: the macros have
  typical-only timing views.
