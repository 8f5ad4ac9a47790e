Clock trees, routing and sign-off
=================================

Partition
---------

.. image:: ../doc/images/dlu_walk_routed.png
   :alt: routed partition dlu_walk

The picture is release-1.1's routed partition (``make walk-picture``); the section below records the
earlier runs up to walk-signoff-2.

The partition was taken from placement to GDS by the stages in ``flow/dlu_walk.mk`` on eight
threads. Timing in the table is from the flow's own reports, in ps, with both corners loaded and
extracted parasitics at the final stage, where the figures equal those of the sign-off run. The
node macros have a typical-only view, so every slack is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Cells
     - Utilisation
     - func SS setup / hold
     - func FF setup / hold
     - shift SS setup / hold
     - shift FF setup / hold
   * - 4_cts (placement parasitics)
     - 130 s
     - 29,311
     - 55%
     - +195.3 / +18.6
     - +339.7 / +7.7
     - +5206.8 / +18.6
     - +5426.5 / +7.7
   * - 5_1_grt
     - 495 s
     - 32,191
     - 57%
     - +173.8 / +33.7
     - +321.4 / +13.4
     - +4843.9 / +33.7
     - +5096.0 / +13.4
   * - 6_final (extracted)
     - 2,160 s detailed route
     - 32,191
     - 56.6%
     - +159.2 / +37.9
     - +321.2 / +6.0
     - +4856.2 / +37.9
     - +5109.5 / +6.0

Setup TNS is 0 in every report.

* Clock tree. The SRAM clock pins are taken off the clock net before the tree is built and hung
  on it afterwards, one BUFx12 for each pair of banks, so that the macros are clocked at about the
  flops' latency. Clock wires are estimated on M5. Three clock nets whose estimated pin slew was
  above 50 ps at SS got a local buffer. Repair ran with both corners loaded and ``scan_en`` and
  ``test_mode`` free, so shift paths got hold repair too, and added 3,293 hold buffers.
* Global route. No overflow (M2 30%, M3 38%, M4 16%, M5 18%, M6 7%), 297,376 um estimated. Repair
  to a 250 ps slew limit and 20 ps of hold added 72 slew buffers and 2,796 hold buffers. Hold
  extracted after detailed routing came out 15 to 17 ps worse than the global-route estimate,
  which is why the margin there is 20 ps.
* Detailed route. From 11,170 violations to none, 248,548 um of wire and 366,177 vias on M2 to M6.
* ECO. Five hold misses of up to -3.5 ps at FF on the macros' ``wd_in`` pins were mended by moving
  four cells from LVT or SLVT to RVT, which keeps the footprint, so no wire moves. A rerouting ECO
  stopped twice in detailed routing (DRT-1231, a pin without an access point on an untouched
  net), so the stage keeps to threshold-voltage swaps and stops if a miss remains.

Clock insertion delay of the final partition, from the ``clk`` port with no driving cell, each
corner in a session of its own, as the timing views see it (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops min / mean / max
     - SRAM clock pins
     - Flop skew
   * - SS
     - 229 / 263 / 324
     - 260 to 270
     - 95
   * - TT
     - 170 / 196 / 246
     - 200 to 210
     - 76
   * - FF
     - 135 / 157 / 201
     - 165 to 174
     - 66

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

The first full run (11:35 database) failed the clock-pin slew at TT (72.4 ps against 60, 22 pins
behind the evaluators' clock gates), the electrical slew limit (up to 342 ps against 320 on
``scan_en`` fan-out and two logic nets), the structure check (``cmd_len[4]`` unread) and the
gate-level bist_fault run (the fault plusarg did not match the netlist's bank names). The tree was
rebuilt with local buffers on the slow clock nets, repair was given a 250 ps slew limit, the
unread bit was listed with its reason (a length of 16 wraps to 15 in four bits) and the models
match a target's levels in order.

The run on the final database with ``--record`` (walk-signoff-2, commit a2ef673) ends in SIGNOFF
PASS: 27 checks pass (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions), and frozen, antenna, rebuilt, levels,
goals and faults have nothing to judge. It wrote ``runs/signoff.csv``. Its figures: setup slack
0.159 ns (func, SS), hold slack 0.006 ns (FF, both modes), clock latency 0.294 ns, clock skew
0.091 ns, port skew 0.058 ns, clock-pin slew 51.7 ps at TT, 19.5 mW in the workload (17.1 mW of it
the macros' stated figure), IR drop 0.35% (2.45 mV), 248,549 um of wire, no router or DRC marker,
23,233 logic cells and 32,191 placed cells at 56.6%.

Weaknesses seen
~~~~~~~~~~~~~~~

* 8,744 of the 32,191 cells are buffers, most of them for hold. With the macros clocked at the
  flops' latency every ``wd_in`` pin needs about 50 ps of hold. Clocking the macros about 150 ps
  early at the clock-gate level met setup in a trial that was not finished.
* The tree builder puts the 46 clock gates on a tree of their own, and the mean insertion delay at
  SS (263 ps) is higher than it needs to be.
* With ``scan_en`` free, the flow's sessions read -34 ps on ``rst_n`` to clock-gate enable paths
  that exist in neither mode. Both sign-off modes pass, but repair upsizes them needlessly.
* Detailed routing takes 36 to 40 minutes of a rebuild.

Top
---

The top is built by the stages in ``flow/dlu_top.mk`` on six threads, on the partition's final
views (LEF, and Liberty for SS, TT and FF each written in a session of its own without a driving
cell on ``clk``).

First sign-off run of the top (top-diag1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final database of 18:15, built by the flow at commit 74e3adf, was given every check of
``signoff run signoff/dlu_top.toml`` but the function checks that CI runs (bench, coverage,
mutants) and drc, in a folder of its own (``--only ... --out build/signoff/top-diag1``). 21
checks passed, among them lvs, routing, grid, ir (1.40%, 9.79 mV), power (91.8 mW, 86.9 mW of it
the macros' stated figures: an estimate), gatesim 24 of 24, equiv, rtl, structure, sdc,
constrained and exceptions. Four failed:

* crossings: the raw ``rst_n`` reaches 50 registers of the AXI4-Lite slave (``u_axi``) through
  its acceptance logic, which the reset scheme does not allow. The gating is the reset rule of the
  specification (no transfer accepted while the ``clk`` registers behind the slave are in reset);
  it is a reset-domain crossing, which signoff does not judge, and is now listed as scheme
  ``other`` with its reason and its residual hazard (top-cross1 on the same database: crossings
  passes).
* slack, setup: -19.6 ps at SS on ``res_ready`` to ``u_reorder.result_valid``, a port path that
  hold repair had given two HB4 delay cells of 125 ps each.
* slack, hold in shift: -10.2 ps (SS) to -10.9 ps (FF) on ``scan_in[37]`` to the chain's first
  flop in partition 0's channel. The tree stage's 60 ps of port hold had been taken out again by
  the electrical repair of the later stages, which sizes delay cells on long nets up to buffers.
* clocks: clock-pin slew 62.6 ps at TT on ``u_reorder.result_valid``, a register 40 um from the
  leaf buffer that the tree builder gave it.

A DRC run on the same GDS (top-drc1, ``--only drc`` with two jobs) was stopped after 53 of its 189
windows, once its markers showed M9.W.5 (maximum M9 width, 2 um) on every 16 um bump pad and on
the 5 um M9 straps, a rule that stock blocks do not break; the other new classes (V6.M7.AUX.2 and
V7.M8.AUX.2, under the grid's via arrays) are among those that signoff does not judge. One
M2.W.1 marker (a 9 nm M2 sliver at 129.44, 153.50 um) was also seen.

Changes for the second build (commits 9f1e95b, 0bee951):

* A shift stage on the routed database (``eco_shift.tcl``): the shift constraints with an own
  extraction, hold repair of the chains to 5 ps and of the scan port paths to 30 ps.
* The ECO holds every delay cell while the electrical repair runs, keeps 20 ps of hold on paths
  launched by a macro (flat timing had read a partition-output path about 10 ps worse than the
  partition's view), leaves the hold cells in during setup repair, and hold repair leaves 20 ps
  of setup.
* The tree stage gives a register more than 15 um from its leaf driver a copy of that driver
  beside it.
* Every M9 shape is slotted: straps are fingers of 1.6 um with 0.8 um between them, and a pad is
  seven fingers joined by a bar at each end.

The clean-checkout run of ``make signoff`` (make-signoff-1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran once in a fresh clone of commit 5434ab6 with an empty build folder, from
19:44 to 22:45, alongside the other runs. It rebuilt the partition from synthesis to GDS and
its timing views; the final netlist and the placed netlist are byte for byte those of
walk-signoff-2, and its sign-off run ends in SIGNOFF PASS (lock is N/A there, since the clone
has no locked copy beside it). The top, rebuilt on those views, gave exactly the figures of
top-signoff-1 (setup -3.07 ps, hold -11.68 ps, 215,780 um of wire, 91.854 mW) and SIGNOFF FAIL on
ir, slack and record (the clone's ``runs/signoff.csv`` had no top row yet). The recipe then
stopped, so the own checks did not run in it; they were run afterwards in the same clone by
``make own-checks``, and the recipe now runs them after a failing top run too (commit f1b2cee).
With the scripts of that commit they gave: flat timing, clock latency, SLVT share, scan shift
(48 chains) and the top floorplan PASS; the partition floorplan FAIL on utilisation (56.6%);
clock slew FAIL on one clock gate at SS in the flat netlists (65.4 ps); and the IR map could not
run, since its test for a file of another corner wanted a cell within 0.5% of the supply and
every cell of that top dropped more (the test now compares the files with the run's own figure).

The signed-off top (top-signoff-2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third build of the top (flow at commit 401d452: meshed M9 pads, the shift stage and ECO
reading their constraints on the extracted layout, gated registers timed in shift) was routed
from the floorplan on six threads in about 70 minutes, 33 of them in detailed routing and 33 in
the ECO's second routing. The flow's shift stage found 38 chain endpoints and 3 scan port paths
short of their margins (worst -12.8 ps) and mended them; the ECO added 11 buffers on long nets,
158 hold cells and 6 boundary hold cells, and ended at +5.0 ps setup and +1.8 ps hold with its own
extraction.

``signoff run signoff/dlu_top.toml -j 6 --record`` on that database (top-signoff-2) ends in
SIGNOFF PASS: 29 checks pass (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals), and frozen,
antenna, rebuilt, faults and record have nothing to judge; it wrote the top's rows of
``runs/signoff.csv``. Its figures:

* setup +3.4 ps at SS in func (``req_key[105]`` to the request buffer, a port path), +1.749 ns in
  shift; hold +1.8 ps at FF in both modes; 20,390 timed endpoints. The worst path of each mode,
  corner and check is in runs/paths/dlu_top.rst.
* clock-pin slew 40.2 ps at TT, skew 0.214 ns, latency 0.728 ns (shift, SS), port skew 0.181 ns.
* IR drop 1.90% (13.3 mV, VSS, at the reorder buffer macro) against 2.0%; 91.9 mW in the
  workload, 86.9 mW of it the macros' stated figures, so both are estimates.
* 215,732 um of wire on M2 to M7, no router marker; drc on 189 of the die's 945 windows finds
  nothing beyond the 18 rules that stock blocks break (166,051 markers there); lvs traces every
  pin.
* 13,388 logic cells, 14,207 after synthesis, 20,651 placed cells; 85.6% of the core with the
  partitions and macros counted.

Weaknesses seen
~~~~~~~~~~~~~~~

* Setup (+3.4 ps) and hold (+1.8 ps) at the top are thin, and flat timing reads hold on a
  partition-output path at +0.4 ps: the partition's fast view gives those outputs about 20 ps
  more hold than the flat netlist does, and the ECO's 20 ps of boundary margin is what is left.
* The IR drop (1.90%) is close to its limit. The meshed pads join their straps through seven
  bars; V8 cuts from the pad's mesh down to the M8 straps under it were not tried.
* The tree stage's shift hold pass cannot see registers behind clock gates (OpenSTA passes no
  edge through an ICG with SE held at 1); only the routed shift stage repairs them.
* One clock gate's clock pin reaches 64.9 ps at SS in the flat netlist (own bar 60 ps at every
  corner): the tree stage mends only the drivers of register clock pins.
* The raw ``rst_n`` closes the AXI4-Lite slave's acceptance asynchronously to ``aclk``; a fall
  of ``rst_n`` inside an ``aclk`` edge's window can leave master and slave disagreeing about that
  one transfer. It is listed as a reset-domain crossing (scheme other), which signoff does not
  judge.
