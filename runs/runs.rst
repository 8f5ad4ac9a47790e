Runs
====

Every run of the implementation that decided something, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) in mode func unless noted, with 5% OCV, 38 ps setup uncertainty, scan flops and
clock gates, ideal clocks and placement parasitics up to placement, and signoff's own extraction and
propagated clocks for the routed runs, where hold is at FF. The node, directory and ROB macros have
a typical-only timing view, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - walkers
     - 1bc66fc
     - dlu_walk
     - synthesis, WALKERS 6 to 10
     - 
     - 
     - 
     - 
     - 
     - 23,456 logic cells at 8
     - walkers.rst
   * - walk-place-1
     - 60c9b86
     - dlu_walk
     - placement
     - +235.6
     - 0
     - +18.8
     - 
     - 
     - 53.0% of the core
     - placement.rst
   * - top-place-1
     - 68374da
     - dlu_top
     - placement, stand-in abstract
     - +6.2
     - 0
     - +13.7
     - 
     - 
     - 
     - placement.rst
   * - top-floorplan-2
     - 68374da
     - dlu_top
     - floorplan failed (MPL-0005)
     - 
     - 
     - 
     - 
     - 
     - 
     - placement.rst
   * - walk-place-3
     - df312cd
     - dlu_walk
     - placement
     - +241.7
     - 0
     - +18.0
     - 
     - 
     - 53.0% of the core, 24,957 cells, 9.1% SLVT
     - placement.rst
   * - top-place-3
     - df312cd
     - dlu_top
     - placement
     - +34.5
     - 0
     - +13.4
     - 
     - 
     - 
     - placement.rst
   * - top-place-4
     - 79669d3
     - dlu_top
     - placement
     - +33.4
     - 0
     - +13.3
     - 
     - 
     - 15,200 cells, 6.7% SLVT
     - placement.rst
   * - walk-route-1
     - bb4ad70 (flow files as then on disk)
     - dlu_walk
     - GDS, first routed database
     - 
     - 
     - 
     - 0
     - 
     - first sign-off failed clock-pin slew (72.4 ps at TT) and electrical slew
     - routing.rst
   * - walk-signoff-2
     - a2ef673
     - dlu_walk
     - GDS, full sign-off with --record
     - +159.2
     - 0
     - +6.0
     - 0
     - 0
     - 56.6%, 32,191 cells; SIGNOFF PASS
     - routing.rst
   * - top-diag1
     - 74e3adf
     - dlu_top
     - GDS; sign-off without the function checks and drc
     - -19.6
     - -19.6
     - -10.9 (shift)
     - 0
     - 
     - 20,579 cells; crossings, slack, clocks failed
     - routing.rst
   * - top-drc1
     - 74e3adf
     - dlu_top
     - drc alone, stopped after 53 of 189 windows
     - 
     - 
     - 
     - 
     - M9.W.5
     - every M9 bump pad and 5 um strap over the 2 um width limit
     - routing.rst
   * - top-signoff-1
     - 0bee951
     - dlu_top
     - GDS; full sign-off with --record
     - -3.1
     - -3.1
     - -11.7 (shift)
     - 0
     - 0
     - IR 2.90%; SIGNOFF FAIL (ir, slack)
     - routing.rst
   * - top-irtest
     - 401d452 (pads only)
     - dlu_top
     - ir alone, on top-signoff-1's database with meshed pads
     - 
     - 
     - 
     - 
     - 
     - IR 1.90% (13.3 mV), passes 2.0%
     - routing.rst
   * - make-signoff-1
     - 5434ab6
     - both
     - ``make signoff`` in a fresh clone: both levels from synthesis to GDS and sign-off
     - -3.1
     - -3.1
     - -11.7 (shift)
     - 0
     - 0
     - partition identical to walk-signoff-2, PASS; top as top-signoff-1, FAIL (ir, slack, record)
     - routing.rst
   * - top-signoff-2
     - 401d452 (flow), run at 934d8cb
     - dlu_top
     - GDS; full sign-off with --record
     - +3.4
     - 0
     - +1.8
     - 0
     - 0
     - 20,651 cells, IR 1.90%; SIGNOFF PASS
     - routing.rst
   * - walk-run2
     - bc135e5
     - dlu_walk
     - GDS; tree balanced by group at FF, macros 40 ps early, chains in tree order
     - +76.8
     - 0
     - +12.7
     - 0
     - 0
     - 29,695 cells, 6,462 buffers, 55.5%
     - closure.rst
   * - walk-signoff-3
     - bc135e5
     - dlu_walk
     - full sign-off of walk-run2
     - +76.8
     - 0
     - +12.7
     - 0
     - 0
     - SIGNOFF FAIL: ir 0.454%, electrical (SE slew), clocks (port skew, slew)
     - closure.rst
   * - walk-signoff-4
     - 43b8ca4
     - dlu_walk
     - GDS; full sign-off with --record
     - +85.3
     - 0
     - +11.9
     - 0
     - 0
     - 29,892 cells at 55.6%, IR 0.34%, skew 82 ps; SIGNOFF PASS
     - closure.rst
   * - top-signoff-3
     - c43a144
     - dlu_top
     - GDS (build B); full sign-off with --record
     - -10.1
     - -0.1
     - -0.9
     - 0
     - 0
     - 21,206 cells, IR 1.26%, port skew 29 ps; SIGNOFF FAIL (slack)
     - closure.rst
   * - top-C
     - 670dbfa
     - dlu_top
     - GDS (build C): routing ECO with path straightening, threshold-voltage ECO
     - +30.2
     - 0
     - +1.8
     - 0
     - 
     - 6 cells moved, 264 cell flavours swapped (flow sessions' figures)
     - closure.rst
   * - top-signoff-4
     - 670dbfa
     - dlu_top
     - full sign-off of top-C with --record
     - +30.9
     - 0
     - +1.8
     - 0
     - 0
     - 21,186 cells, IR 1.26%, port skew 29 ps; SIGNOFF PASS
     - closure.rst
   * - release-1.0
     - 1b67c31
     - both
     - ``make signoff`` from a clean clone: both levels to GDS, both sign-off runs, views, own checks
     - +85.3 / +30.9
     - 0
     - +11.9 / +1.8
     - 0
     - 0
     - both levels rebuilt byte for byte (DEF, netlists); SIGNOFF PASS at dlu_walk and dlu_top; all ten own checks pass
     - release.rst
   * - walk-B1
     - 2b6477f less the strap placement
     - dlu_walk
     - GDS, clock trees from the placement, hold repair with delay cells and a 10 ps global-route margin
     - +53.2
     - 0
     - +6.0
     - 0
     - 
     - 348 hold cells; SIGNOFF FAIL on ir (VSS 0.58% at a clock driver far from a VSS strap)
     - clocks.rst
   * - walk-signoff-5
     - 2b6477f
     - dlu_walk
     - build B2 to GDS and views, full sign-off with --record
     - +70.6
     - 0
     - +6.5
     - 0
     - 0
     - 25,899 cells, 356 hold cells, view insertion 128 to 248 ps at SS, IR 0.19%; SIGNOFF PASS
     - clocks.rst
   * - top-signoff-5
     - 2b6477f
     - dlu_top
     - build B2 to GDS on walk-signoff-5's views, full sign-off with --record
     - +22.0
     - 0
     - +5.6 (func), +1.9 (shift)
     - 0
     - 0
     - 17,403 cells, 1,089 hold cells, clk registers at 446 ps mean at SS, IR 1.26%; SIGNOFF PASS, lock PASS
     - clocks.rst
   * - top-signoff-6
     - 4930d9c less the stretch-end rule, the later capture above the leaf and the 15 ps shift margin
     - dlu_top
     - build B3 from synthesis on the partition views with the 80 ps input limit, full sign-off
     - +23.4
     - 0
     - +8.0 (func), +5.8 (shift; +1.4 at SS)
     - 0
     - 0
     - 1,080 hold cells; view check PASS within 4.55 ps (rst_n within 0.7 ps); SIGNOFF FAIL on crossings (u_tap_reset.stage1 ahead of a lockup latch)
     - clocks.rst
   * - top-signoff-7
     - 4930d9c
     - dlu_top
     - build B4 from the tree stage, full sign-off with --record
     - +30.0
     - 0
     - +8.1 (func and shift)
     - 0
     - 0
     - 17,839 cells, 1,451 hold cells, clk registers at 452 ps mean at SS, IR 1.26%, 91.37 mW; every own check PASS (view check within 4.75 ps); SIGNOFF PASS, lock PASS
     - clocks.rst
   * - release-1.1
     - 93fd197
     - both
     - ``make signoff`` from a clean clone beside the locked limits: both levels to GDS, both sign-off runs, views, own checks
     - +70.6 / +30.0
     - 0
     - +6.5 / +8.1
     - 0
     - 0
     - every figure of walk-signoff-5 and top-signoff-7 rebuilt (record check at both levels); SIGNOFF PASS at dlu_walk (29 checks) and dlu_top (30), lock PASS at both; all ten own checks pass; 3 h 37 min
     - release.rst
