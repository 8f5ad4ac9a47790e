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

The picture shows the merged GDS of the routed top `dlu_top` (267.7 x 349.1 um) from release-1.1's
database, metals M2 to M7 only (the supply straps and bump pads on M8 and M9 are left out): the four
`dlu_walk` partitions in two columns, each with its node banks in a band at its outer end, and the
spine between them with the root directory and reorder buffer macros and the top's logic. The
routed partition alone is in runs/routing.rst.

## Targets and results

Every figure below comes from one of the two releases, each one `make signoff` from a clean clone,
which built both levels from RTL to GDS, ran `signoff run` on each (SIGNOFF PASS at `dlu_walk` and
at `dlu_top` in both), wrote the views and ran every own check (runs/release.rst): release-1.1, from
commit 93fd197, which this README describes, and release-1.0, from commit 1b67c31, beside it for
comparison. The rate at `WALKERS` 6 and the four-state reset run are `make check`'s, in CI. Timing
is signoff's: extracted parasitics, propagated clocks, SS for setup and FF for hold, 5% derates and
38 ps setup uncertainty. The node, directory and ROB macros have typical-only timing views, so every
slack, power and IR figure that touches them is an **estimate**. Signoff adds `power.macro_mw` to
each macro's own Liberty power (2.28 mW for a node bank, 4.45 mW for the ROB's register file), so
the power and IR figures count each macro above the specification's 2.0 mW and 1.0 mW and are
higher than the specification's load would give. Own aims are the block's own margins and goals,
beyond the specification's limits.

| Target | Specification (own aim) | release-1.0 | release-1.1 |
|---|---|---|---|
| Rate, workload (mean 4 levels, spread evenly) | at least 1.0 bound per cycle | 1.0000, max latency 61 cycles (bench run `test=workload`); 1.0000 at `WALKERS` 6 (`scripts/rate_check.tcl`, CI) | the same (RTL unchanged) |
| Partition size | about 23,000 cells (limit 46,000) | 23,233 logic cells, 29,892 placed cells with the tree, hold and repair buffers | 23,233 logic cells, 25,899 placed cells |
| Top size | about 13,500 cells (limit 27,000) | 13,397 logic cells (14,221 after synthesis), 21,186 placed cells; 106,329 logic cells over all levels | 13,397 logic cells, 17,839 placed cells; 121,435 placed cells over all levels |
| Setup, func, SS | met at 1.25 ns (+25 ps) | partition +85.3 ps; top +30.9 ps | partition +70.6 ps; top +30.0 ps |
| Hold, FF, func and shift | met (+5 ps) | partition +11.9 ps; top +1.8 ps in func (**short of the aim**), +8.1 ps in shift | partition +6.5 ps; top +8.1 ps in func and in shift |
| Flat timing, both levels' netlists | met in both modes and corners (+25 / +5 ps) | hold +8.1 ps at FF; setup on register paths met, port paths read -6.2 ps against budgets counted over both levels (judged by the top's run) | setup +30.0 ps at SS (the top's `req_len[3]` path); hold +6.5 ps at FF in func and shift (the partition's own path in `u_walk1`); the port paths counted from the top run's reference pins and judged |
| Top `clk` registers' arrival at SS, mean (clock latency check) | none stated (at most 500 ps) | 688 ps (664 to 770 ps) | 452 ps (353 to 495 ps) |
| Partition insertion delay at SS, max (its timing view) | none stated (at most 280 ps) | 376 ps | 256 ps |
| Hold cells, all stages | none stated (partition at most 2,000, top at most 2,100) | partition 4,030; top 4,229 | partition 356; top 1,451 |
| Clock trees | clock-pin slew at most 60 ps (TT), port skew at most 62.5 ps | partition 45.6 ps, skew 82 ps, port skew 32 ps, latency 330 ps; top 35.1 ps, skew 154 ps, port skew 29 ps, latency 682 ps; every clock pin of both levels within 60 ps at SS, TT and FF | partition 34.2 ps, skew 45 ps, port skew 13 ps, latency 280 ps; top 46.7 ps, skew 139 ps, port skew 31 ps, latency 513 ps; every clock pin of both levels within 60 ps at SS, TT and FF (at most 52.6 ps) |
| IR drop | partition 0.4% from its pins, top 2.0% from the bumps | partition 0.34% (2.39 mV); top 1.26% (8.85 mV, VDD at the ROB macro) | partition 0.19% (1.35 mV); top 1.26% (8.82 mV) |
| IR at 1.25 times peak, levels added | at most 3% | 1.58% on VDD and 1.54% on VSS; partition 0.43% from its pins | 1.57% on VDD and 1.40% on VSS (both at the ROB macro); partition 0.24% from its pins |
| Power, workload | none stated (lower than release-1.0) | partition 19.58 mW, clock network 1.06 mW; top 92.56 mW with its four partitions, clock network 2.66 mW (estimates) | partition 19.47 mW, clock network 0.98 mW; top 91.37 mW, clock network 1.97 mW (estimates) |
| Routing, DRC, LVS | signals up to M6 in the partition and M7 at the top; no DRC or LVS error | partition 250,245 um, top 218,774 um; no router marker, drc finds nothing beyond the stock classes, lvs passes at both levels | partition 241,725 um, top 216,219 um; the same |
| Partition outline | 3:2 rectangle at 54 +- 2%, 18,000 to 19,600 um2 | 111.348 x 167.400 um (18,640 um2), 55.6% of the core | the same outline, 53.9% of the core |
| Top outline | 89,000 to 99,000 um2 | 267.678 x 349.110 um, 93,449 um2 | the same |
| Own checks | each passes | all pass: SLVT 7.6% partition, 5.5% top, 7.3% flat; clock slew at most 55.5 ps; views within 3.7 ps of flat timing; scan shift, flat BIST (21 runs), IR maps, clock latency table, both floorplan checks | all pass: SLVT 8.8% partition, 4.7% top, 8.2% flat; clock slew at most 52.6 ps; views within 4.75 ps of flat timing; scan shift, flat BIST (21 runs), IR maps, clock latency table, both floorplan checks |
| Bench | self-checking, twelve runs, under 40 s together | 17 of 17 items at the top, 15 of 15 at the partition | the same (locked bench) |
| Gate-level simulation | every run on the synthesis and final netlists | 24 of 24 at each level | 24 of 24 at each level |
| Mutants | 26 of 30 overall, 14 of 20 in control | partition 29 of 30 and 20 of 20; top 29 of 30 and 19 of 20 | the same |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | the same |
| Four-state reset | no control output unknown after reset | passes (`scripts/icarus_xcheck.sh`, CI) | passes (CI) |

## Release 1.1

Release 1.1 is commit 93fd197. `make signoff` ran once on a clean clone of it with the locked limits
beside it (release-1.1, runs/release.rst), started at 02:25:44 and ended at 06:02:56 UTC on
2026-12-27 (3 h 37 min on 15 cores, the partition's flow on eight threads and the top's on six),
and passed:

- `signoff run signoff/dlu_walk.toml`: SIGNOFF PASS, 29 checks, the lock check passing;
- `signoff run signoff/dlu_top.toml`: SIGNOFF PASS, 30 checks, the lock check passing;
- at both levels the record check, against the figures of walk-signoff-5 and top-signoff-7 in
  `runs/signoff.csv`, which every recorded figure equals;
- `make views`, and every own check, each PASS.

Release 1.1 shortens the clock trees at both levels and cuts the hold cells that they and the group
balancing caused, with the RTL, the locked limits and the testbench unchanged (runs/clocks.rst;
Specification, section Clock trees). Both levels build their `clk` trees from the placement: each
clock gate at the centre of its registers on leaves of at most 24, ungated registers under a root of
their own, gate feeds by place, every clock buffer on a supply strap, the top's trunks and partition
branches in two BUFx16f stages, and the scan chains ordered by clock leaf, with no stretch ending on
a synchronizer's first stage at the top. Hold repair may use the kit's delay cells at both levels,
and the partition's global-route margin is 10 ps, measured against what extraction moved on
release-1.0's databases. The partition's views limit each data input's transition to 80 ps. The
top's last stage clocks a register later by flavour alone where a routed path into it cannot close
with its cells, and its routed shift stage keeps 15 ps of hold. Flat timing now counts the port
paths from the reference registers that the top's run and the delivered SDC name, and fails on a
negative slack there.

The own aims of release 1.1, from one clean `make signoff` each:

| Figure | release-1.0 | release-1.1 | Aim for 1.1 |
|---|---|---|---|
| Top `clk` register arrival at SS, mean (clock latency check) | 688 ps | 452 ps (max 495 ps) | at most 500 ps: met |
| Partition insertion delay at SS, max (view) | 376 ps | 256 ps | at most 280 ps: met |
| Hold cells, partition (all stages) | 4,030 | 356 | at most 2,000: met |
| Hold cells, top (all stages) | 4,229 | 1,451 | at most 2,100: met |
| Setup at SS, partition / top / flat | +85.3 / +30.9 / +30.9 ps | +70.6 / +30.0 / +30.0 ps | at least +25 ps: met |
| Hold at FF, partition / top / flat, func and shift | +11.9 / +1.8 / +1.8 ps | +6.5 / +8.1 / +6.5 ps | at least +5 ps: met |
| Power, partition / top with its partitions (estimates) | 19.58 / 92.56 mW | 19.47 / 91.37 mW | lower: met |
| Clock network's power, partition / top | 1.06 / 2.66 mW | 0.98 / 1.97 mW | |
| Placed cells, partition / top | 29,892 / 21,186 | 25,899 / 17,839 | |

The builds that led there, B1 to B4, with the tool's own lines, are in runs/clocks.rst: B3 failed
signoff's crossings check at the top (a `tck` stretch of the chain order ended on the TAP reset
synchronizer's first stage), and B4, the release's build, keeps stretches off first stages.

## Release 1.0

Release 1.0 is commit 1b67c31. `make signoff` ran once on a clean clone of it (release-1.0,
runs/release.rst), started at 08:35:59 and ended at 12:29:00 UTC on 2026-12-26 (3 h 53 min on
15 cores, the partition's flow on eight threads and the top's on six), and passed:

- `signoff run signoff/dlu_walk.toml`: SIGNOFF PASS, 28 checks, its final DEF and netlist byte for
  byte those of walk-signoff-4;
- `signoff run signoff/dlu_top.toml`: SIGNOFF PASS, 29 checks, its final DEF and netlist byte for
  byte those of top-signoff-4, and the same figures;
- `make views`: every hand-off view in `build/views` (doc/integration.rst, section Delivered views);
- the own checks: flat timing, clock slew, clock latency, IR maps, SLVT share, scan shift, flat BIST
  with the per-macro sweep, the views against flat timing and both floorplan checks, each PASS.

The clone had no copy of the locked limits beside it, so signoff's lock check was N/A in this run,
with that reason; the release commit's limits files equal the locked limits, and the lock check
passes in the project's own checkout.

`signoff/pending` was empty. Signed off: both levels in modes func and shift at SS, TT and FF,
with typical-only macro views. Not signed off in release 1.0: the top's hold at FF was positive but
short of the own +5 ps aim on one request port path (+1.8 ps; +8.1 ps in release 1.1), and every
figure that touches a macro is an estimate.

## RTL freeze

The RTL was frozen at commit 3c1949a, after the first full sign-off of both levels. One change has
been made below the freeze since, with its reason in the Design review document (rows L2 to L5):
the core reset now acts in two stages, so that no handshake output depends on the raw `rst_n` and
no port takes a transfer while the logic behind it is in reset (commit 3cf3174, top only). The
partition's RTL is unchanged.

| Level | Outline | Logic cells | Cells after synthesis | Placed cells (final) | Run |
|---|---|---|---|---|---|
| `dlu_walk` | 111.348 x 167.400 um, core 55.6% used | 23,233 | 26,003 | 29,892 | release-1.0 |
| `dlu_top` | 267.678 x 349.110 um die | 13,397 | 14,221 | 21,186 | release-1.0 |
| `dlu_walk` | 111.348 x 167.400 um, core 53.9% used | 23,233 | 26,003 | 25,899 | release-1.1 |
| `dlu_top` | 267.678 x 349.110 um die | 13,397 | 14,221 | 17,839 | release-1.1 |

## What is closed and what is open

This section describes release 1.1 (commit 93fd197, run release-1.1). Its figures are in the
targets table above.

Closed in release 1.1 (runs/clocks.rst):

- Both levels sign off from one clean `make signoff` beside the locked limits (release-1.1), the
  lock check passing at both, and every own check passes.
- Every own aim of release 1.1 is met: the top's `clk` registers arrive at 452 ps on average at SS
  (688 ps in release 1.0), the partition's insertion delay at SS is at most 256 ps (376 ps), the
  hold cells are 356 in the partition (4,030) and 1,451 at the top (4,229), setup is at least
  +30.0 ps and hold at least +6.5 ps at each level and flat, and power fell at both levels.
- The top's request port paths: hold at FF from +1.8 to +8.1 ps (the top's worst hold is now on
  its own directory stage), setup +30.0 ps, with the top's registers at 452 ps of clock path at SS
  on average instead of 688.
- Flat timing counts the port paths from the reference registers that the top's run and the
  delivered SDC name, and a negative slack there fails it.

Closed in release 1.0 (runs/closure.rst), with the figures of that release:

- Both levels sign off from one clean `make signoff` (release-1.0), and every own check passes.
- The partition's tree: its clock gates hang on a trunk, every group of registers is balanced at
  FF, the node macros are clocked 40 ps ahead, the chains are ordered by clock leaf and repair runs
  mode by mode. Against walk-signoff-2: 2,300 fewer cells, hold buffers at the tree stage from
  3,293 to 743, skew from 91 to 82 ps, port skew from 58 to 32 ps, hold from +6.0 to +11.9 ps, and
  the core at 55.6%, within 54 +- 2.
- The top's clock tree is built from the floorplan (sized mux cells, trunks, partition branches,
  every clock-network input repaired for slew): clock-pin slew 35.1 ps, skew 154 ps, port skew
  29 ps (top-signoff-2: 40.2, 214 and 181 ps), and every clock pin of both levels within 60 ps at
  every corner in the flat netlists.
- The top's request port paths: the routing ECO moves gates that a late path detours through onto
  its line, and a threshold-voltage ECO on the routed, extracted top swaps cells to faster or slower
  flavours of the same layout (264 swaps, no new wires). Setup went from -10.1 to +30.9 ps and hold
  from -0.9 to +1.8 ps (top-signoff-3 against top-signoff-4); the aclk-to-core crossing that flat
  timing read at -0.1 ps of hold now reads +8.5 ps in the top's run.
- The raw `rst_n` reaches only its synchronizer, checked exactly by the bench; crossings passes at
  the top without the former reset-domain entry.
- The top's grid has V8 cuts under the bump pads and finger tails between them: IR drop 1.26%
  (1.90% in top-signoff-2).
- The partition's timing views agree with flat timing within a few ps at SS, TT and FF (view check;
  the views before the closure work differed by up to 20.5 ps).
- `make views` writes every hand-off view; the flat BIST simulation runs the bench's BIST runs, and
  one bist_fault run for each of the 18 macros, on the final netlists of both levels together; the
  IR maps are drawn by level and load (doc/integration.rst).
- The design review's rows 6, 11, 12 and 13 name the runs that covered them.

Open: nothing stands in `signoff/pending`.

Weaknesses:

- The flat session leaves out the partition's part of a net that the top drives into a partition
  (about 0.2 to 0.3 fF), so a weak driver reads a few ps faster flat than with the view. The view
  check's largest difference is 4.75 ps against its 5 ps, on `u_walk2/cmd_key[0]`'s input hold at
  SS; the views' 80 ps input limit bounds how weak such a driver can be (runs/clocks.rst, section
  Open after B4).
- 371 of the top's 1,451 hold cells serve the routed shift stage's 15 ps of margin. A shift-mode
  pass in the threshold-voltage stage could serve those paths without cells; it was not tried.
- The partition's chain order by clock leaf has no guard against a stretch ending on a
  synchronizer's first stage, as the top's has. Release 1.1's partition passes signoff's crossings
  check.
- The partition's setup fell from +85.3 to +70.6 ps with the shorter tree, and its hold at FF from
  +11.9 to +6.5 ps, still above the own aims. Flat timing's worst hold is that partition path
  (`u_walk1/command_key[83]` to an intake slot), at the same +6.5 ps as in the partition's run.
- The request, result and load port registers are not on a clock branch of their own (design
  review finding 2). Their distance from the mean arrival is bounded by the port skew limit
  (62.5 ps; 31.3 ps in release 1.1), and the hold cells on the port paths come from the derates on
  the clock path that the reference register and the capture registers do not share.
- The clock slew check reads 133 ps at SS at the input of the partition's node-bank clock buffer
  (`clkbuf_u_bank0_u_macro/A`), inside the clock network; every clock pin stays within 60 ps, and
  no limit of the specification applies to that pin.
- Signoff's ir check at the top takes the partitions' power from the partition's own run; without
  that run's report it counted the partitions at 0 mW without a warning.
- Every timing, power and IR figure rests on typical-only macro views.
- The core takes its reset through an `aclk` flop of the AXI4-Lite slave that has no reset, so
  `rst_n` resets the core only while `aclk` runs; the chip must keep `aclk` running through
  `rst_n`'s minimum length (doc/integration.rst, section Resets). The four-state reset run starts
  every clock at power-up and does not cover a held `aclk`.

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
| `make signoff` | both levels from synthesis to GDS, their full `signoff run`s, the views and the own checks, side by side where they share no inputs (the top's flow beside the partition's run; the top's run beside the views and the checks that read only the final netlists); fails if any of them fails. About four hours on 15 cores |
| `make views` | every hand-off view into `build/views` from the final databases |
| `make own-checks` | the own checks of flat timing, clock latency and slew, SLVT share, scan shift, flat BIST, IR maps, the views against flat timing and floorplans, after both sign-off runs |
| `make ir-pictures` | the IR map pictures of both sign-off runs into `doc/images` |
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
