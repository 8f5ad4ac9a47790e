# lachlan-dlu

The dictionary lookup unit (DLU) of our analytics chip turns a string predicate into a code interval
over a sorted dictionary. A scan cluster sends a key of up to 16 bytes with an operation (prefix,
lower bound or upper bound) and a tag, and gets two 24-bit codes back in request order, one bound per
cycle. The dictionary is a path-compressed radix trie with 16-way nibble branching: a 256-entry root
directory at the top level `dlu_top`, and 4,096 nodes of 128 bits in four hardened walk partitions
`dlu_walk`, each with four node banks, eight walker contexts and four node evaluators. Results return
in order through a 64-slot reorder buffer. The block is built in ASAP7 at 800 MHz with 18 SRAM macros,
full scan, March C- BIST on every macro and a TAP test port.

![Routed top dlu_top, merged GDS](doc/images/dlu_top_routed.png)

The picture shows the merged GDS of the routed top `dlu_top` (267.7 x 349.1 um), metals M2 to M7
only (the supply straps and bump pads on M8 and M9 are left out): the four `dlu_walk` partitions
in two columns, each with its node banks in a band at its outer end, and the spine between them
with the root directory and reorder buffer macros and the top's logic. The routed partition alone
is in runs/routing.rst.

## Targets and results

Figures for the partition come from the run walk-signoff-2 at commit a2ef673 and for the top from
the run top-signoff-2 at commit 401d452 (both `signoff run signoff/NAME.toml --record`, runs/),
and the function figures from commit c863e10 and its CI run. Timing is signoff's: extracted
parasitics, propagated clocks, SS for setup and FF for hold, 5% derates and 38 ps setup
uncertainty. The node, directory and ROB macros have typical-only timing views, so every slack,
power and IR figure that touches them is an **estimate**.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Rate, workload (mean 4 levels, spread evenly) | at least 1.0 bound per cycle | 1.0000, max latency 61 cycles | bench run `test=workload`, both sign-off runs |
| Rate at `WALKERS` 6 | request port still sets the rate | 1.0000, max latency 61 cycles | `scripts/rate_check.tcl` (runs/walkers.rst) |
| `WALKERS` | 6 to 12, nearest 23,000 | 8 | runs/walkers.rst |
| Partition size | about 23,000 cells (limit 46,000) | 23,233 logic cells, 32,191 placed cells with the tree, hold and repair buffers | walk-signoff-2 |
| Top size | about 13,500 cells (limit 27,000) | 13,388 logic cells (14,207 after synthesis with buffers and ties), 20,651 placed cells | top-signoff-2 |
| Setup, func | met at 1.25 ns | partition +0.159 ns, top +0.003 ns at SS (estimate) | walk-signoff-2, top-signoff-2 |
| Hold | met | partition +0.006 ns, top +0.002 ns at FF, func and shift (estimate) | walk-signoff-2, top-signoff-2 |
| Setup, shift (tck 10 ns) | met | partition +5.448 ns, top +1.749 ns at SS | walk-signoff-2, top-signoff-2 |
| Flat timing across the hierarchy | met | met: setup +4.5 ps at SS, hold +0.4 ps at FF (a partition-output path), both modes | `scripts/flat_timing.tcl` on both runs' netlists and SPEF |
| Clock trees | clock-pin slew at most 60 ps (TT) | partition 51.7 ps, skew 0.091 ns, latency 0.294 ns; top 40.2 ps, skew 0.214 ns, latency 0.728 ns | walk-signoff-2, top-signoff-2 |
| Clock slew at every corner (own bar) | the 60 ps bar at SS, TT and FF | partition at most 58.1 ps; the top alone within 60 ps; **miss**: one clock gate's clock pin at 64.9 ps at SS in the flat netlists (57.3 TT, 54.2 FF) | `scripts/clock_slew.tcl` |
| IR drop | partition 0.4% from its pins, top 2.0% from the bumps | partition 0.35% (2.45 mV), top 1.90% (13.3 mV) (estimate) | walk-signoff-2, top-signoff-2 |
| IR at 1.25 times peak, levels added | at most 3% | 2.38% from the bumps, 2.35% at most at a partition's cells with both levels added; partition 0.44% | `scripts/ir_map.py` |
| Power, workload | none stated | partition 19.5 mW, top 91.9 mW with its four partitions (estimates; the macros' stated figures are most of it) | walk-signoff-2, top-signoff-2 |
| Routing, DRC, LVS | signals up to M6 in the partition and M7 at the top; no DRC or LVS error | partition 248,549 um, top 215,732 um; no router marker; drc and lvs pass at both levels | walk-signoff-2, top-signoff-2 |
| Partition outline | 3:2 rectangle at 54%, ports on one long edge | 111.348 x 167.400 um (1.503), 56.6% after routing (a miss), 256 ports on the east edge on M4 and M6 | walk-signoff-2, `scripts/check_walk_floorplan.tcl` |
| Top floorplan | two columns of two partitions about a spine, channels at most 12 um | 267.678 x 349.110 um die, channels 9.768 um, east column MY, south row MX, 5 x 7 bumps at 50 um | top-signoff-2, `scripts/check_top_floorplan.tcl` |
| SLVT share | at most 32% of cells | 7.8% partition, 6.0% top, 7.5% flat | `scripts/slvt_share.py` |
| Scan | every flop a scan flop, chains within 10%, every chain shifts | partition 4,674 scan flops in 8 chains of 584 to 585; top 4,593 in 8 chains of 574 to 575 (one with two lockup latches); all 48 chains shift in the final netlists | `scripts/scan_shift.py`, floorplan checks |
| Bench | self-checking, twelve runs, under 40 s together | 12 of 12 pass at both levels, 5.0 s of simulation at the top | `make bench`, both sign-off runs |
| Gate-level simulation | every run on the synthesis and final netlists | 24 of 24 at both levels | walk-signoff-2, top-signoff-2 |
| Mutants | 26 of 30 overall, 14 of 20 in control | top 29 of 30 and 19 of 20; partition 29 of 30 and 20 of 20 | `make mutants`, CI |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels, no exclusion | `make coverage`, CI |
| Four-state reset | no control output unknown after reset | passes | `scripts/icarus_xcheck.sh` |

## RTL freeze

The RTL is frozen as it stands at commit 3c1949a, the last change to `rtl/` (the top's own eight
scan chains); the freeze is declared with this section, after the full sign-off runs of both levels.
From here on an RTL change needs a reason from a report, a review or a failing test, recorded in
`runs/` or in the table of the Design review document. At freeze:

| Level | Outline | Logic cells | Cells after synthesis | Placed cells (final) | Run |
|---|---|---|---|---|---|
| `dlu_walk` | 111.348 x 167.400 um, core 56.6% used | 23,233 | 26,003 | 32,191 | walk-signoff-2 |
| `dlu_top` | 267.678 x 349.110 um die, 267.678 x 344.790 um core | 13,388 | 14,207 | 20,651 | top-signoff-2 |

## What is closed and what is open

Closed:

- Both levels are routed to GDS and signed off in full, in modes func and shift at SS, TT and FF:
  `dlu_walk` by walk-signoff-2 (27 checks pass) and `dlu_top` by top-signoff-2 (29 checks pass,
  among them drc, lvs, crossings, ir and the levels check on the partition's run), both SIGNOFF
  PASS with `--record`; their figures stand in `runs/signoff.csv` (runs/routing.rst,
  runs/paths/ for the worst paths).
- The function checks of both levels: twelve bench runs, mutants, coverage at 100% and the
  four-state reset run, in CI (`make check`) and in both sign-off runs. The partition also has
  its own bench at its ports (`tb/dlu_walk_tb.sv`).
- The partition's timing views (LEF and one Liberty file for each of SS, TT and FF, each written
  in a session with only its corner loaded and without a driving cell on `clk`).
- Flat timing across the hierarchy, SLVT share, skew and insertion delay, IR maps at 1.25 times
  peak with both levels' drops added, scan shift through all 48 chains, and both floorplan
  checks ran on the final databases and sign-off outputs (runs/checks.rst).
- `make signoff` ran once from a clean checkout (make-signoff-1, commit 5434ab6): it rebuilt the
  partition byte for byte as signed off, and the top exactly as top-signoff-1, which failed ir
  and slack at that commit; both are mended in the flow since (runs/routing.rst).
- RTL freeze is declared (above).

Open (each in `signoff/pending` with its figure):

- `clock_slew_top`: one clock gate's clock pin reaches 64.9 ps at SS in the flat netlists against
  the own 60 ps bar, which the project applies at every corner although its constraints set no
  clock slew limit; signoff's TT check passes (40.2 ps).
- `walk_utilisation`: the partition's core is 56.6% used after routing against 54 +- 2, because
  about 6,100 hold buffers came after the outline was set.

Weaknesses, none of which fails a check:

- The top's margins are thin: setup +3.4 ps, hold +1.8 ps, flat hold +0.4 ps on a
  partition-output path (the partition's fast view gives its outputs about 20 ps more hold than
  the flat netlist), and IR 1.90% against 2.0%.
- A buffer input at the root of the top's register tree reaches 285 ps of slew at SS (within
  Liberty's 320 ps; no bar applies there).
- The raw `rst_n` closes the AXI4-Lite slave's acceptance asynchronously to `aclk`, as the reset
  rules ask; a fall of `rst_n` inside an `aclk` edge's window can leave master and slave
  disagreeing about that one transfer. signoff lists it as a reset-domain crossing (scheme
  other), which it does not judge.
- The tree stage's shift hold pass cannot see registers behind clock gates, so only the routed
  shift stage repairs them; the partition has about 8,700 buffers, mostly for hold.

The README's figures come from commit 401d452's flow and the runs named in the table.

## Use

The test command is `make check` (`.ci/run` calls it). It needs the tools installed on the
project's machine: the `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Tcl and
Python 3.

| Command | Does |
|---|---|
| `make check` | model check; bench, coverage, four-state run and mutants of both levels; partition flow through placement with its checks; the top placed on the partition's clock-tree views with its floorplan check; early sign-off of both levels; rate check |
| `make cases` | regenerates `tests/cases/` from `model/dlu_model.py` |
| `make bench`, `make coverage`, `make mutants` | the function checks of `signoff run` on both levels |
| `make icarus-check` | the four-state reset run of the top |
| `make place` | both levels from synthesis through placement into `build/` |
| `make walk-signoff` | the partition to GDS and its timing views, then its full `signoff run` |
| `make top-signoff` | the top to a merged GDS, then its full `signoff run` |
| `make signoff` | both levels from synthesis to GDS, their full `signoff run`s and the own checks; fails if any of them fails |
| `make own-checks` | the own checks of flat timing, clock latency and slew, SLVT share, scan shift, IR maps and floorplans, after both sign-off runs |
| `make path-excerpts`, `make pictures` | the worst paths of both sign-off runs into `runs/paths/`; the layout pictures |
| `make rate` | the workload at `WALKERS` 6 and 8 |

Each flow stage writes a database under `build/` and is skipped while the content of its inputs is
unchanged. `build/` is a scratch folder and may be a link. A routed partition takes about an hour
on eight threads, most of it in detailed routing.

## Layout

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the partition's own bench, the four-state bench and the macro models |
| `model/`, `tests/cases/` | the reference model and the test inputs it generates |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level |
| `scripts/` | own checks: floorplans, rate, four-state run, flat timing, IR maps, clock and scan checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
