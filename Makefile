PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

include flow/dlu_walk.mk
include flow/dlu_top.mk
include flow/views.mk

.PHONY: check cases model-check bench mutants coverage icarus-check rate early top-early place pictures signoff

# TEST INPUTS
cases:
	$(PYTHON) model/dlu_model.py --out tests/cases

model-check:
	$(PYTHON) model/dlu_model.py --check tests/cases

# FUNCTION
# The partition is tested where it stands, by the top's bench.
bench:
	$(SIGNOFF) run signoff/dlu_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench-top
	$(SIGNOFF) run signoff/dlu_walk.toml -j $(JOBS) --only lock,design,bench --out build/signoff/bench-walk

mutants:
	$(SIGNOFF) run signoff/dlu_top.toml -j $(JOBS) --only mutants --out build/signoff/mutants-top
	$(SIGNOFF) run signoff/dlu_walk.toml -j $(JOBS) --only mutants --out build/signoff/mutants-walk

coverage:
	$(SIGNOFF) run signoff/dlu_top.toml -j $(JOBS) --only coverage --out build/signoff/coverage-top
	$(SIGNOFF) run signoff/dlu_walk.toml -j $(JOBS) --only coverage --out build/signoff/coverage-walk

# Four-state run of the top from an unknown start: no control output may be unknown after reset.
icarus-check:
	scripts/icarus_xcheck.sh

rate:
	tclsh scripts/rate_check.tcl 6 8

# IMPLEMENTATION THROUGH PLACEMENT
place: walk-place walk-abstract-cts top-place

pictures: walk-picture top-picture top-gds-picture

early: walk-early top-early

top-early: top-place
	$(SIGNOFF) run signoff/dlu_top.toml --early build/dlu_top/3_place.odb --out build/signoff/early-top

# SIGN-OFF
# Both levels to GDS and their full runs. The top is built on the partition's views while the partition's
# run goes on, and its run starts after that one ends, since the top's levels and ir checks read it. The
# views and the checks that read only the final databases and netlists run beside the top's run; the
# checks that read the sign-off runs or the views run last. Each level's flow keeps its own thread count,
# so running side by side changes no result. The own checks run after a failing run too, and make then
# fails.
signoff:
	$(MAKE) walk-abstract walk-picture
	status=0; $(MAKE) -k -j 2 walk-signoff top-final || status=1; \
	  $(MAKE) -k -j 4 top-signoff views $(LAYOUT_CHECKS) || status=1; \
	  $(MAKE) -k -j 5 $(RUN_CHECKS) || status=1; exit $$status

# OWN CHECKS
# Each reads the final databases and netlists (LAYOUT_CHECKS), or also both levels' sign-off runs under
# build/signoff and the views (RUN_CHECKS), and prints one PASS or FAIL line.
CHECK_THREADS ?= 2
LAYOUT_CHECKS := walk-final-floorplan top-final-floorplan slvt-share scan-shift flat-bist
RUN_CHECKS := ir-map clock-slew clock-latency flat-timing view-check
OWN_CHECKS := $(LAYOUT_CHECKS) $(RUN_CHECKS)
.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

walk-final-floorplan:
	openroad -exit -no_splash -threads 1 scripts/check_walk_floorplan.tcl

top-final-floorplan:
	openroad -exit -no_splash -threads 1 scripts/check_top_floorplan.tcl

slvt-share:
	$(PYTHON) scripts/slvt_share.py

scan-shift:
	$(PYTHON) scripts/scan_shift.py

flat-bist:
	$(PYTHON) scripts/flat_sim.py --sweep

ir-map:
	$(PYTHON) scripts/ir_map.py

clock-slew:
	CHECK_THREADS=$(CHECK_THREADS) tclsh scripts/clock_slew.tcl

clock-latency:
	CHECK_THREADS=$(CHECK_THREADS) tclsh scripts/clock_latency.tcl

flat-timing:
	CHECK_THREADS=$(CHECK_THREADS) tclsh scripts/flat_timing.tcl

# CLOCK AND HOLD ANALYSIS
# Tables of both levels' clock trees and hold cells from the sign-off runs and the stage databases of this
# build, and the drift of FF hold slack from each level's global-route estimate to extraction
# (runs/clocks.rst). The top's census is taken in func only.
.PHONY: clock-analysis
clock-analysis:
	CHECK_THREADS=$(CHECK_THREADS) tclsh scripts/clock_levels.tcl
	CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVELS=walk tclsh scripts/hold_census.tcl
	CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVELS=top CHECK_CENSUS_MODES=func tclsh scripts/hold_census.tcl
	CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVEL=walk tclsh scripts/hold_drift.tcl
	CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVEL=top tclsh scripts/hold_drift.tcl

# WORST PATHS
# The first path of each timing report of both levels' full sign-off runs, as committed excerpts.
# The run names go into the excerpts' titles: give those of the runs in build/signoff.
WALK_RUN_NAME ?= walk-signoff-2
TOP_RUN_NAME ?= top-signoff-2
.PHONY: path-excerpts ir-pictures
path-excerpts:
	$(PYTHON) scripts/path_excerpts.py build/signoff/dlu_walk $(WALK_RUN_NAME) runs/paths/dlu_walk.rst
	$(PYTHON) scripts/path_excerpts.py build/signoff/dlu_top $(TOP_RUN_NAME) runs/paths/dlu_top.rst

# IR MAP PICTURES
# The maps of both levels' sign-off runs at peak and at 1.25 times peak, written into doc/images.
ir-pictures:
	$(PYTHON) scripts/ir_map.py --images doc/images --run-names $(WALK_RUN_NAME) $(TOP_RUN_NAME)

# CONTINUOUS INTEGRATION
# Mutant proofs have a time-out, so the function checks run alone; the flow and the rate check share no
# files and run side by side afterwards, each keeping its own order.
.PHONY: check-function check-flow
check: model-check
	$(MAKE) check-function
	$(MAKE) -j 2 check-flow rate

check-function:
	$(MAKE) bench
	$(MAKE) coverage
	$(MAKE) icarus-check
	$(MAKE) mutants

# CI stops at placement. The top is placed on the partition's views from its clock tree stage, so
# routing stays out of CI; make signoff builds both levels to GDS.
check-flow:
	$(MAKE) walk-ci
	$(MAKE) walk-abstract-cts
	$(MAKE) top-place top-check
	$(MAKE) early
