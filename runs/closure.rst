Closure
=======

These are the runs that took both levels from their first sign-off (walk-signoff-2, top-signoff-2)
to closure: the partition's buffers and outline, the top's clock tree and margins, the clock-pin
slew, the partition's timing views, the top's IR drop, the raw ``rst_n`` on the handshake outputs
and repair by mode. Timing is in ps, SS for setup and FF for hold, and every figure that touches a
macro is an estimate, since the macros have typical-only views.

The closure review's nine findings, each with what was done and the run that shows it:

.. list-table::
   :header-rows: 1

   * - Finding
     - Done
     - Run
   * - 1. Partition buffers and outline
     - Fixed: gates on a trunk, groups balanced at FF, macros 40 ps early, chains by clock leaf;
       hold buffers at the tree stage 3,293 to 743, core 56.6% to 55.6% (section Partition clock
       tree and hold buffers)
     - walk-signoff-4, release-1.0
   * - 2. Top clock tree
     - Fixed: sized AO21x2 muxes, trunks, partition branches, group balance, every clock-network
       input repaired for slew; skew 214 to 154 ps, port skew 181 to 29 ps, slew 40.2 to 35.1 ps.
       Not done: a branch of their own for the port registers, since the port skew limit bounds
       their offset and run11's 4% offset missed it; the port paths' hold cells come from the
       derates on the unshared clock path (section Top clock tree)
     - top-signoff-4, release-1.0
   * - 3. Clock-gate CLK slew at SS
     - Fixed: every clock pin of both levels within 60 ps at SS, TT and FF in the flat netlists
     - own clock slew check on top-signoff-3 and release-1.0
   * - 4. Margins
     - Partition +85.3 / +11.9 ps; top +30.9 / +1.8 ps after the ECO stages: the top's hold stays
       short of +5 ps on one request port path (section Top port paths)
     - walk-signoff-4, top-signoff-4, release-1.0
   * - 5. Partition views optimistic
     - Fixed: views written one corner a session with early and late arcs, checked against flat
       timing pin by pin (section Partition timing views)
     - own view check on top-signoff-3 and release-1.0
   * - 6. Top IR drop
     - Fixed: V8 under the pads and finger tails; 1.90% to 1.26% (section Top IR drop)
     - top-signoff-3, top-signoff-4, release-1.0
   * - 7. Raw ``rst_n`` on handshake outputs
     - Fixed: two-stage core reset, reviewed (review rows L2 to L5); crossings passes without the
       reset-domain entry (section Core reset and the handshake outputs)
     - top-signoff-3, release-1.0
   * - 8. Repair of paths in neither mode
     - Fixed: repair runs in func and then in shift with the scan flops' SE held, and ``scan_en``
       is freed only around electrical repair
     - walk-signoff-4
   * - 9. Review table behind
     - Fixed: rows 6, 11, 12 and 13 name their runs
     - doc/design_review.rst

Partition clock tree and hold buffers
-------------------------------------

Before (walk-signoff-2): 8,744 of 32,191 placed cells were buffers, 3,293 hold buffers came at the
tree stage and 2,796 at global route, flop skew was 95 ps at SS and 66 ps at FF, and the core was
56.6% used. We read the tree of the 4_1_cts database at SS (own script, each register's clock
arrival grouped by the clock gate above it):

* The tree builder put the 46 clock gates on a tree of their own and balanced it against the
  registers with an estimate of each gated tree's delay. The gated groups' mean arrivals spread
  from 299 to 395 ps, with the registers on the tree itself at 320 ps. Within a group the spread
  was 5 to 15 ps.
* The node macros' clock pins were at the registers' latency, so each of their 552 inputs needed
  about 50 ps of hold in buffers.
* The scan chains were stitched by place, across groups, and most shift paths stepped to a later
  clock.
* With ``scan_en`` free, shift paths were repaired together with functional ones, and repair saw
  paths that exist in neither mode.

Trials on that placement, each read with the same script: the tree builder's ``-balance_levels``
left the spread unchanged (299 to 399 ps), and ``-no_insertion_delay`` put every gate at 206 to
221 ps but left the groups spread by their own depth (299 to 366 ps) and the ungated registers at
214 ps. Neither was kept.

The new tree (flow/dlu_walk/cts.tcl, cts_balance.tcl, grt_balance.tcl):

* One root buffer beside ``clk`` drives the register tree, a trunk to eight feed buffers for the
  gates, grouped by place, and one buffer for each macro. The tree builder's own delay buffers
  are bypassed.
* Delay buffers ahead of each gate and ahead of the register tree bring every group's mean arrival
  to one target. Balanced at SS first, the groups came within 16 ps of each other at SS but 38 ps
  apart at FF, since the branches differ in their share of wire delay, and 261 shift paths still
  needed hold buffers. The balance therefore runs at FF, where hold is judged, on the placement
  estimate (groups within -7.6 to +7.3 ps) and again on the global routes, where the routed clock
  wires had moved the groups by -1 to +19 ps (again within -9.2 to +8.6 ps).
* The macros are clocked 40 ps ahead of the registers at FF (specification, section Clock trees).
* The chains keep their flops and are ordered again after the tree, leaf by leaf in the tree's
  order. Ordered by latency alone, 267 shift paths were under 10 ps of hold at FF; in tree order,
  119, because neighbouring leaves share most of their clock path.
* Repair runs in func, then hold repair again with every scan flop's SE held at 1 (shift). The
  shift pass found nothing left to repair at the tree stage.

First rebuild (walk-run2, commit bc135e5, eight threads): 713 hold buffers at the tree stage and
3,162 at global route, where the 20 ps hold margin still catches the paths between groups. The
final database had 6,462 buffers of 29,695 cells and 55.5% of the core used; the flow's extracted
reports gave setup +76.8 ps at SS (the clock gates' enables, whose gates are clocked early by their
own gated trees) and hold +12.7 ps at FF.

``signoff run signoff/dlu_walk.toml -j 4 --record`` on it (walk-signoff-3) ended in SIGNOFF FAIL
on three checks, 25 passing:

* ir: ``drop/VDD 0.45357 % (at most 0.4), 3.17 mV at clkbuf_u_bank0_u_macro (19.44, 166.05)``.
  The new macro clock buffer and its three delay buffers stood at the core's north edge.
* electrical: ``slew/func/FF: 8 pins over; worst walker[5].u_context.row[4]$_DFF_P_/SE 0.3234 ns
  (at most 0.32)``. The global-route stage's electrical repair now ran under func case analysis,
  which holds ``scan_en`` constant, and the resizer leaves constant nets alone.
* clocks: ``port_skew/func/SS/clk: 0.086532 ns (at most 0.0625)``, one port register that the tree
  builder had hung on a level-2 net, 86 ps ahead of the mean, which the group mean hid; and
  ``slew/func/TT: 72.263 ps (at most 60)`` on 42 pins of two leaf nets in the channel, whose every
  pin was slow, so the tree stage had left them alone.

Fixes for the second rebuild: the macro buffers are BUFx8 and stand 8 um south of the pin; the
electrical repair frees ``scan_en``; every register more than 20 ps ahead of its group gets delay
buffers of its own; a leaf net whose every pin is slow gets a buffer among them.

Second rebuild (commit 43b8ca4): one register took four delay buffers of its own, the tree stage
added 743 hold buffers and global route 3,287 (the 20 ps hold margin there still catches the paths
between groups, whose on-chip variation is about a tenth of their unshared clock path). ``signoff
run signoff/dlu_walk.toml -j 4 --record`` on it (walk-signoff-4) ends in SIGNOFF PASS, 28 checks,
and wrote the partition's rows of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - walk-signoff-2
     - walk-signoff-4
   * - Setup, func SS
     - +159.2 ps
     - +85.3 ps (a clock gate's enable)
   * - Hold, FF, both modes
     - +6.0 ps
     - +11.9 ps
   * - Clock skew / port skew
     - 91 / 58 ps
     - 82 / 32 ps
   * - Clock-pin slew, TT
     - 51.7 ps
     - 45.6 ps
   * - Hold buffers, tree stage / global route
     - 3,293 / 2,796
     - 743 / 3,287
   * - Placed cells / buffers
     - 32,191 / 8,744
     - 29,892 / 6,659
   * - Core used
     - 56.6%
     - 55.6%
   * - IR drop
     - 0.35%
     - 0.34% (2.39 mV, VDD)
   * - Power, workload
     - 19.5 mW
     - 19.6 mW

None of the 552 node macro inputs is driven by a hold buffer in walk-signoff-4's layout (own query
of the final database), and the address inputs keep 129 ps of setup slack at SS (own timing session
with the run's parasitics).

The outline is unchanged (111.348 x 167.400 um, 18,640 um2, inside the locked goal of 18,000 to
19,600 um2), and 55.6% lies within 54 +- 2. The cells grew 20% from the scan netlist to routing
against the 10% that the floorplan stage allows, so the outline formula still lands above 54%.
Setup fell by 74 ps, since the groups are balanced at FF and spread further at SS; it stays above
the +25 ps aim.

Core reset and the handshake outputs
------------------------------------

The raw ``rst_n`` gated ``req_ready``, ``ld_ready``, ``res_valid`` and the AXI4-Lite slave's
acceptance (design review, row L2). A first change took the ports off the pin and closed them
with the synchronized reset, through AND gates on the three outputs. It would have left the
synchronizer's fan-out tree on three port paths, about 90 ps over their budget on the old layout
(an own estimate at SS), so the ANDs went and the outputs became their own flops. A review of that
specification against the requirements then found that a port could still take a transfer while
the logic behind it was in reset (rows L3 to L5): the AXI4-Lite readys fell one ``aclk`` edge late,
so a write reached ``DICT_SIZE`` inside the reset and was answered OKAY without effect, and the
cluster and load ports took a transfer at the core's start edge.

The RTL now resets the core in two stages (specification, section Resets). The bench's reset_core
run checks the port close, the core's start and end, and the first transfer after it in both
``aclk`` phases, with split AW and W; it failed on the previous RTL with 835 errors. In the
worktree runs of the change: bench 17 of 17, coverage 100% of 735 lines and 331 branches,
icarus-check pass, mutants 29 of 30 and 19 of 20; in the project, bench 17 of 17 (commit 3cf3174).
The early sign-off run on the new synthesis failed exceptions on the ``rst_n``-to-port max delays,
which match no path any more; they were taken out of the constraints with it.

Top IR drop
-----------

The worst drop of top-signoff-2 (1.90%, 13.3 mV, VSS at the reorder buffer macro) was traced in the
grid netlist that OpenROAD writes: about 6 to 8 mV came between the bump pad and the M8 straps,
because the pads, drawn after pdngen, had no V8 cuts and their current ran along the M9 bars to the
nearest strap's vias; about 5.5 mV is in the macro's own M7 to M4 stack. The grid script now cuts
V8 wherever a pad finger crosses an M8 strap of its net, and each finger runs on as a tail towards
the next pad of its column. On top-signoff-2's placement and power, with the grid rebuilt by the
new script and judged by signoff's ir check on that database (not a flow build), the drop fell to
1.26% on VDD (8.85 mV) and 1.13% on VSS (7.9 mV); V8 under the pads alone gave 1.58% and 1.55%.
A KLayout run of the deck's M8, M9 and V8 rules on the supply shapes found no V8 or M8 marker and
no M9.W.5; M9.S.8 (a class that stock blocks break) rose from 318 to 678 markers on the 0.8 um gaps
between fingers of one net.

Sign-off adds ``power.macro_mw`` to each macro's own Liberty power. The kit's views already give
2.28 mW for each RAM at 800 MHz and 4.45 mW for the reorder buffer's register file, so
top-signoff-2 counted each node bank at 4.28 mW, the directory at 3.29 mW and the reorder buffer
at 5.45 mW against the specification's 2.0 mW and 1.0 mW, and the 18 macros at 77.3 mW of the
top's 91.9 mW where the specification counts 34 mW. The power and IR figures are therefore higher
than the specification's load would give; with its figures the same analysis read 0.80% on the old
grid and 0.61% on the new one.

Partition timing views
----------------------

The top read hold from the partition's fast view about 20 ps better than flat timing did on a
partition-output path. One path (``u_walk3/done_lo[8]``) followed step by step in both sessions
showed five causes, none of them parasitics: the clock-to-output arcs held only the latest
arrival, which the top used as the earliest; outputs were timed with the constraints' 10 fF still
in effect and the tables then added each load again; check arcs left out the partition's derates
and were scalars at the driving cell's transition; and the clock port had no transition. The
abstract stage now writes early and late output arcs, times the outputs at each table load with
the parasitics read again, writes setup and hold tables over data transition with the derates in
place, and times the view from the BUFx12 that the top puts beside each partition's clock pin.
``scripts/view_check.tcl`` compares every partition pin's arrival and check slack through the views
with flat timing at SS, TT and FF: on the signed-off builds it read at most 3.7 ps of difference
with the new views and failed the old ones (up to 20.5 ps on input setup, 17.1 ps on input hold,
14.0 ps on output hold at FF).

Flat BIST and scan
------------------

``scripts/flat_sim.py`` builds the top's final netlist with the four partitions' final netlists in
place, the kit's cell models and the bench's macro models (Verilator), and runs the bench's bist
and bist_fault runs and one bist_fault run per macro. On the signed-off builds all 21 runs passed
(about 57 minutes, most of it the build). It failed on a netlist with u_walk1's ``bist_fail[2]``
cut (``BIST_FAIL reads 00000040, expected 00000``) and on a model with a stuck bit that the run did
not expect (``BIST_FAIL reads 00001000``). ``scripts/scan_shift.py`` shares its netlist reading and
shifted all 48 chains.

Top clock tree
--------------

The top's tree was rebuilt from the floorplan (commit c43a144): the test clock muxes swapped by
instance to AO21x2 with a BUFx16f root behind each, ``clk``, ``aclk`` and ``tck`` brought to them by
BUFx12 trunks of at most 50 um a stage, a BUFx12 chain to each partition's ``clk`` pin, the clock
gates moved to the centre of their registers, every group (the ungated registers, each gate's
registers, each partition at the midpoint of its Liberty insertion delay) delayed to the latest,
a leaf buffer for each memory, and a slew repair that covers every clock-network input at 35 ps.
The tree stage's shift hold repair holds the scan flops' SE, so gated registers are timed there too.
On the previous partition views, in a scratch build (run11), this tree gave the following against
top-signoff-2 (sign-off subset ``--only slack,clocks,electrical``):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-2
     - run11
   * - Clock-pin slew, TT
     - 40.2 ps
     - 33.5 ps
   * - Worst clock gate CLK / tree buffer input, SS (own probe)
     - 64.9 / 285.5 ps
     - 30.2 / 125.3 ps
   * - Shift insertion delay
     - 0.728 ns
     - 0.603 ns
   * - Port skew
     - 0.181 ns (shift)
     - 0.071 ns (func SS, over 0.0625)
   * - Setup SS / hold FF
     - +3.4 / +1.8 ps
     - -11.6 / +2.7 ps

Run11 balanced the gates whose registers mostly capture input ports 4% of the period early, to
give their port paths hold without delay cells; that cost the port skew and the setup miss
(``req_valid`` to the request buffer). The committed tree leaves the offset out.

On the rebuilt partition (walk-signoff-4) and the new RTL, the top was built by ``make top-final``
at c43a144 (build B) and, in a scratch build from B's placement, with a 2% offset (B2). A build of
the previous top flow on the same inputs stopped in its tree stage, where the test data register's
tree could not be delayed to the ``clk`` registers' new latency (``64 probes stay at 141.6 ps
against 600.5 ps after 60 buffers``). Flow figures of B (setup SS / hold FF):

* tree stage: groups balanced to 663.5 ps at SS (on the previous views, 570 ps); after repair
  -17.0 / -44.2 ps with 3,142 hold buffers. The hold misses were at SS on input ports: the port
  budgets count from the reference register's early arrival, and the capture register's late
  arrival lies about 85 ps later, two thirds of it the 5% derates on 663 ps of unshared clock path.
* global route: -22.0 / -8.7 ps after repair, 869 hold buffers.
* ECO on the extracted layout: -15.2 / -12.5 ps before, -12.6 / -0.1 ps after (``RSZ-0062 Unable
  to repair all setup violations``), 182 hold buffers.

B2 read -12.6 / -3.7 ps at the start of its ECO and was stopped there to free the machine for B's
sign-off.

``signoff run signoff/dlu_top.toml -j 8 --record`` on B (top-signoff-3) ends in SIGNOFF FAIL on
slack alone; 28 checks pass, among them crossings (without the former ``rst_n`` entry), clocks,
ir, drc, lvs, gatesim 24 of 24, levels and goals, and it wrote its figures to
``runs/signoff.csv``:

* ``fail setup/func/SS: -0.010103 ns (at least 0), req_key[108] to
  u_request.u_buffer.slot[1].stored[131]$_DFF_P_/D; 9 of 10072 endpoints miss``
* ``fail hold/func/FF: -0.000905 ns (at least 0), req_key[122] to
  u_request.u_buffer.slot[0].stored[9]$_DFF_P_/D; 2 of 10044 endpoints miss``
* clock-pin slew 33.8 ps at TT, skew 151 ps, port skew 29 ps, latency 682 ps; IR 1.26% (8.85 mV,
  VDD at the reorder buffer macro); 92.6 mW; 218,978 um of wire; 21,206 placed cells; shift setup
  +1.725 ns and hold +2.1 ps.

Own checks on B with walk-signoff-4: clock slew at every clock pin PASS (both levels and flat,
both modes, SS, TT and FF), which closes ``clock_slew_top``; SLVT 7.6%, 5.2% and 7.2% flat PASS;
scan shift through all 48 chains PASS; both floorplans PASS; clock latency table PASS; IR maps
PASS (1.58% at 1.25 times peak with both levels added, VDD at the reorder buffer macro; partition
0.42% from its pins); the views of ``make views`` against flat timing PASS (at most 3.65 ps, input
hold at ``u_walk0/rst_n`` at SS); flat BIST PASS on the bench's bist run and both bist_fault runs
(``scripts/flat_sim.py`` by hand, without the per-macro sweep); flat timing FAIL, hold -0.1 ps at
FF on ``u_axi.write_data[14]`` to ``u_registers.dict_size[14]``. Flat timing also reads setup
-46.3 ps on the request port paths, where its port budgets count from the mean over both levels'
registers; it reports port paths without judging them.

Weaknesses seen: the input-port paths now bind the top both ways; the tree's latency follows the
partition's SS insertion delay, which the FF balance of the partition raised; the top's chains
still cross clock branches (the partition's tree-order stitching is not used at the top, whose
chains run through the partitions and a lockup latch); the ECO's setup repair left the misses
(``RSZ-0062``).

Top port paths: threshold-voltage ECO and path straightening
------------------------------------------------------------

top-signoff-3 missed on the request port's inputs both ways. The paths there are hold-bound: each
``req_key`` bit runs from the pad through an input buffer and one or two HB4xp67 delay cells
(about 120 ps each at SS) to the two request buffer slots, because the capture registers are
clocked about 58 ps after the port budgets' reference register at FF. At SS the same paths then
had 291 ps of window for 301 ps of delay. The window itself is wide enough: 71 ps at FF against
about 290 ps at SS, for paths that scale by a factor of two to two and a half between the corners.

Two stages were added to the top's flow (commit 670dbfa):

* ``flow/dlu_top/eco_vt.tcl`` (stage 5_4_vt) runs on the routed, extracted database after the
  routing ECO. For each endpoint below +30 ps of setup at SS it tries the cells of its worst path
  from the endpoint back, one flavour faster at a time (RVT to LVT to SLVT); for each endpoint
  below +8 ps of hold at FF, one flavour slower. A swap stays only if the endpoint gains and every
  pin of the cell keeps 10 ps of hold (or 30 ps of setup), or what it had if that was less. The
  three flavours of a cell share one layout, so the routing and the extraction stay valid and the
  stage writes no new wires. The aims are 5 ps above the own aims of +25/+5 ps because the session, with
  both corners loaded, takes one reference register for both; on top-signoff-3's database it read
  -10.0 / -1.1 ps where signoff read -10.1 / -0.9 ps.
* ``flow/dlu_top/eco.tcl`` moves cells before its repair and full reroute (path straightening).
  The worst setup path that no swap could fix, ``req_valid`` to ``u_request.ready`` (-9.3 ps after
  the swaps on top-signoff-3's database), ran from a gate beside the register 47 um up to two gates
  placed with their other inputs and 47 um back. Runs of one to three cells of a late path that each
  drive only the next cell and lengthen the path by more than 20 um against the line between their
  neighbours now move onto that line, where every other input of a moved cell keeps 10 ps of setup
  at 1 ps per um gained. The first rebuild moved only the worst path's cells and left the next
  path through the same last gate 60 um away (-4.3 ps before the swaps, -0.9 ps after); each
  endpoint's late paths (up to 50) are now read before any of its cells moves.

Build C (``make top-final`` at 670dbfa on build B's stages up to 5_3_shift): the routing ECO moved
six cells (``_20607_`` 1.3 um, ``_20610_`` 47.2 um, ``_20614_`` 48.4 um, ``_20612_`` 1.4 um,
``place2536`` 2.3 um, ``_20613_`` 60.4 um), and after its reroute read -8.3 / -4.3 ps. The
threshold-voltage stage:

* ``before: setup -8.2 ps, hold -3.9 ps``; 113 endpoints below 30 ps of setup, 56 below 8 ps of
  hold;
* ``pass 1: 264 swaps``, then ``pass 2: 0 swaps``; ``after: setup 30.2 ps, hold 1.8 ps``;
* swaps by kind, from the stage's log: SDFHx1 LVT to SLVT 77 (capture registers of setup paths,
  whose setup time is shorter) and LVT to RVT 56, HB4xp67 RVT to LVT 72, BUFx2 and BUFx4 LVT to
  RVT 31, BUFx4 SLVT to LVT 14, BUFx2 LVT to SLVT 6, four others;
* hold left below the aim: ``u_request.u_buffer.slot[0].stored[33]`` at 1.8 ps and
  ``slot[0].stored[9]`` at 5.1 ps, whose paths are already of the slowest flavour.

``signoff run signoff/dlu_top.toml -j 7 --record`` on build C (top-signoff-4) ends in SIGNOFF PASS,
29 checks, and wrote its figures to ``runs/signoff.csv``:

* ``pass setup/func/SS: 0.03089 ns (at least 0), req_key[121] to
  u_request.u_buffer.slot[0].stored[8]$_DFF_P_/D``
* ``pass hold/func/FF: 0.001786 ns (at least 0), req_key[10] to
  u_request.u_buffer.slot[0].stored[33]$_DFF_P_/D``
* ``pass hold/shift/FF: 0.008113 ns (at least 0), partition[0].u_channel.cmd_op[0]$_DFF_P_/QN to
  u_bist.u_directory_march.element[2]$_SDFFE_PP0P_/SI``
* ``pass output_setup/func/SS: 0.039308 ns``, ``u_request.ready`` to ``req_ready``; setup at FF
  +201.3 ps on ``req_valid`` to ``u_request.ready``;
* clock-pin slew 35.1 ps at TT, skew 154 ps, port skew 29 ps (0.0625 allowed), latency 682 ps;
  IR 1.26% (8.85 mV, VDD at the reorder buffer macro); 92.6 mW; 218,774 um of wire; 21,186 placed
  cells; no router or DRC marker beyond the stock classes; lvs passes.

Against top-signoff-3: setup -10.1 to +30.9 ps, hold -0.9 to +1.8 ps, shift hold +2.1 to +8.1 ps;
20 fewer placed cells; the other figures within 1%.

Flat timing (``scripts/flat_timing.tcl`` on top-signoff-4 with walk-signoff-4) passes: hold +8.1 ps
at FF in func and shift (``partition[0].u_channel.cmd_op[0]`` to the directory's BIST), +13.2 ps at
SS. The aclk-to-core crossing that read -0.1 ps reads +8.5 ps in the top's sign-off: the swaps
took ``u_registers.dict_size[14]`` and its neighbours to RVT. It reads setup -6.2 ps at SS on 9 port
paths, whose budgets it counts from the mean over both levels' registers; the top's sign-off judges
those paths (+30.9 ps).

What stays short of the aim: hold +1.8 ps at FF on ``req_key[10]`` to
``u_request.u_buffer.slot[0].stored[33]``, a pad, one HB4xp67 and the input buffer, all already of
the slowest flavour; one more delay cell there needs another routing round. The request port's
input paths remain the top's narrowest, since their window is set by the 5% derates on about
660 ps of clock path that the port budgets' reference and the capture registers do not share.
