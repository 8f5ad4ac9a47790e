WALK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
WALK_BUILD ?= $(WALK_ROOT)/build/dlu_walk
WALK_STAMPS := $(WALK_BUILD)/stamps
WALK_THREADS ?= 8
WALK_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
WALK_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
WALK_PLATFORM_DIR := $(WALK_FLOW_HOME)/platforms/asap7
WALK_STAGE := $(WALK_ROOT)/flow/common/stage.sh
WALK_OPENROAD := openroad -exit -no_splash -threads $(WALK_THREADS)

# RTL
WALK_RTL_DIRS ?= $(WALK_ROOT)/rtl
WALK_RTL_FILES = $(shell $(WALK_PYTHON) $(WALK_ROOT)/flow/common/rtl_files.py dlu_walk $(WALK_RTL_DIRS))

# CONSTRAINTS
WALK_FUNC_SDC ?= $(WALK_ROOT)/constraints/dlu_walk.func.sdc
WALK_SHIFT_SDC ?= $(WALK_ROOT)/constraints/dlu_walk.shift.sdc

# The platform sets DONT_USE_CELLS with '=', so the list is given on make's command line. DFFHQx4 has
# no scan twin, so flops are mapped to DFFHQN and swapped to SDFH in the floorplan stage.
WALK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Settings read by the Tcl stages, and hashed with them
WALK_SCRIPTS := $(WALK_ROOT)/flow/dlu_walk
WALK_ENV = FLOW_PLATFORM_DIR=$(WALK_PLATFORM_DIR) FLOW_VT_LIST="LVT RVT SLVT" \
  FLOW_MACRO_NAMES=fakeram_256x128 FLOW_DONT_USE="$(WALK_DONT_USE)" \
  FLOW_SCRIPTS=$(WALK_ROOT)/flow/common WALK_SCRIPTS=$(WALK_SCRIPTS) WALK_BUILD=$(WALK_BUILD) \
  WALK_FUNC_SDC=$(WALK_FUNC_SDC) WALK_SHIFT_SDC=$(WALK_SHIFT_SDC)
WALK_SETTINGS = $(subst ",,$(WALK_ENV)) $(WALK_THREADS)
WALK_COMMON = $(addprefix $(WALK_ROOT)/flow/common/,session.tcl scan.tcl tracks.tcl)
WALK_EXTRACT = $(WALK_ROOT)/flow/common/extract.tcl

# SYNTHESIS
# The flow's goals depend on each other's files, so they run one at a time under a parallel make too.
WALK_ORFS = $(MAKE) -j 1 --no-print-directory -f $(WALK_FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(WALK_ROOT)/flow/dlu_walk/config.mk WORK_HOME=$(WALK_BUILD)/orfs \
  WALK_ROOT=$(WALK_ROOT) WALK_RTL_FILES="$(WALK_RTL_FILES)" SDC_FILE=$(WALK_FUNC_SDC) \
  NUM_CORES=$(WALK_THREADS) DONT_USE_CELLS="$(WALK_DONT_USE)" TMPDIR=/tmp
WALK_YOSYS_RESULT = $(WALK_BUILD)/orfs/results/asap7/dlu_walk/base/1_2_yosys.v

.PHONY: walk-synth
walk-synth:
	@mkdir -p $(WALK_BUILD)/logs $(WALK_BUILD)/reports
	@$(WALK_STAGE) synth $(WALK_STAMPS) "$(WALK_BUILD)/1_synth.v" \
	  "$(WALK_RTL_FILES) $(WALK_ROOT)/flow/dlu_walk/config.mk" "$(WALK_DONT_USE)" \
	  sh -c 'rm -rf $(WALK_BUILD)/orfs && $(WALK_ORFS) do-yosys-canonicalize do-yosys && \
	    cp $(WALK_YOSYS_RESULT) $(WALK_BUILD)/1_synth.v && \
	    $(WALK_PYTHON) $(WALK_ROOT)/flow/common/cell_report.py $(WALK_BUILD)/1_synth.v | tee $(WALK_BUILD)/reports/1_synth_cells.txt'

# OPENROAD STAGES
# $(1) stage, $(2) script, $(3) input file, $(4) output files, $(5) constraints read by the stage
define walk_stage
@$(WALK_STAGE) $(1) $(WALK_STAMPS) "$(addprefix $(WALK_BUILD)/,$(4))" \
  "$(WALK_BUILD)/$(3) $(WALK_SCRIPTS)/$(2).tcl $(WALK_COMMON) $(5)" "$(WALK_SETTINGS)" \
  sh -c '$(WALK_ENV) $(WALK_OPENROAD) $(WALK_SCRIPTS)/$(2).tcl >$(WALK_BUILD)/logs/$(1).log 2>&1 || \
    { tail -25 $(WALK_BUILD)/logs/$(1).log; exit 1; }'
endef

.PHONY: walk-floorplan
walk-floorplan: walk-synth
	$(call walk_stage,2_1_floorplan,floorplan,1_synth.v,2_1_floorplan.odb,$(WALK_FUNC_SDC))
	$(call walk_stage,2_2_macros,macros,2_1_floorplan.odb,2_2_macros.odb)
	$(call walk_stage,2_3_taps,taps,2_2_macros.odb,2_3_taps.odb)
	$(call walk_stage,2_4_pdn,pdn,2_3_taps.odb,2_4_pdn.odb)
	$(call walk_stage,2_5_pins,pins,2_4_pdn.odb,2_floorplan.odb)

.PHONY: walk-global-place
walk-global-place: walk-floorplan
	$(call walk_stage,3_1_global,global_place,2_floorplan.odb,3_1_global.odb,$(WALK_FUNC_SDC))
	$(call walk_stage,3_2_scan,scan_stitch,3_1_global.odb,3_2_scan.odb,$(WALK_FUNC_SDC))

.PHONY: walk-place
walk-place: walk-global-place
	$(call walk_stage,3_3_repair,repair,3_2_scan.odb,3_3_repair.odb,$(WALK_FUNC_SDC))
	$(call walk_stage,3_4_detail,detail_place,3_3_repair.odb,3_place.odb 3_place.v,$(WALK_FUNC_SDC))
	$(call walk_report,3_place,func,$(WALK_FUNC_SDC))
	$(call walk_report,3_place,shift,$(WALK_SHIFT_SDC),scan_en)

# CLOCK TREE
.PHONY: walk-cts
walk-cts: walk-place
	$(call walk_stage,4_1_tree,cts,3_place.odb,4_1_tree.odb,$(WALK_FUNC_SDC) $(WALK_SCRIPTS)/clock_procs.tcl \
	  $(WALK_ROOT)/flow/common/clock_tree.tcl)
	$(call walk_stage,4_1_cts,cts_balance,4_1_tree.odb,4_1_cts.odb,$(WALK_FUNC_SDC) $(WALK_SCRIPTS)/clock_procs.tcl \
	  $(WALK_ROOT)/flow/common/clock_tree.tcl)
	$(call walk_stage,4_2_repair,cts_repair,4_1_cts.odb,4_2_repair.odb,$(WALK_FUNC_SDC) $(WALK_SCRIPTS)/shift_mode.tcl)
	$(call walk_stage,4_3_detail,cts_detail,4_2_repair.odb,4_cts.odb 4_cts.v,$(WALK_FUNC_SDC))
	$(call walk_tree_reports,4_cts,placement)

# ROUTING
.PHONY: walk-global-route walk-route
walk-global-route: walk-cts
	$(call walk_stage,5_1_balance,grt_balance,4_cts.odb,5_1_balance.odb,$(WALK_FUNC_SDC) $(WALK_SCRIPTS)/clock_procs.tcl \
	  $(WALK_ROOT)/flow/common/clock_tree.tcl)
	$(call walk_stage,5_1_grt,global_route,5_1_balance.odb,5_1_grt.odb,$(WALK_FUNC_SDC) $(WALK_SCRIPTS)/shift_mode.tcl)
	$(call walk_tree_reports,5_1_grt,global_routing)

walk-route: walk-global-route
	$(call walk_stage,5_2_route,detail_route,5_1_grt.odb,5_2_route.odb)
	$(call walk_stage,5_3_spef,route_spef,5_2_route.odb,5_2_route.spef,$(WALK_EXTRACT))
	$(call walk_stage,5_4_eco,eco,5_2_route.odb,5_route.odb,$(WALK_BUILD)/5_2_route.spef $(WALK_FUNC_SDC) $(WALK_SCRIPTS)/shift_mode.tcl)

# FINAL
.PHONY: walk-final
walk-final: walk-route
	$(call walk_stage,6_1_final,final,5_route.odb,6_final.odb 6_final.def 6_final.v)
	@$(WALK_STAGE) 6_2_gds $(WALK_STAMPS) "$(WALK_BUILD)/6_final.gds" \
	  "$(WALK_BUILD)/6_final.def $(WALK_GDS_LEFS) $(WALK_GDS_CELLS) $(WALK_FLOW_HOME)/util/def2stream.py" "$(WALK_GDS_EMPTY)" \
	  sh -c '{ $(walk_gds); } >$(WALK_BUILD)/logs/6_2_gds.log 2>&1 || { tail -25 $(WALK_BUILD)/logs/6_2_gds.log; exit 1; }'
	$(call walk_tree_reports,6_final,extraction)

# GDS
# KLayout reads the DEF with the platform's layer map and LEFs, and merges the cells' GDS. The .lyt
# names its LEFs relative to the DEF's folder, so a run-time copy is written for this build. The node
# macros have no layout, so their cells are allowed to stay empty.
WALK_GDS_LEFS = $(WALK_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(WALK_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(WALK_PLATFORM_DIR)/lef/fakeram_256x128.lef
WALK_GDS_CELLS = $(foreach vt,L R SL,$(WALK_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
WALK_GDS_EMPTY = fakeram_.*
define walk_gds
mkdir -p $(WALK_BUILD)/objects && \
$(WALK_PYTHON) $(WALK_FLOW_HOME)/util/generate_klayout_tech.py --template $(WALK_PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(WALK_BUILD)/objects/klayout.lyt --lef-files $(WALK_GDS_LEFS) --reference-dir $(WALK_BUILD) && \
GDS_ALLOW_EMPTY="$(WALK_GDS_EMPTY)" klayout -zz -rd design_name=dlu_walk -rd in_def=$(WALK_BUILD)/6_final.def \
  -rd in_files="$(WALK_GDS_CELLS)" -rd seal_file= -rd out_file=$(WALK_BUILD)/6_final.partial.gds \
  -rd tech_file=$(WALK_BUILD)/objects/klayout.lyt -rd layer_map= -r $(WALK_FLOW_HOME)/util/def2stream.py && \
mv $(WALK_BUILD)/6_final.partial.gds $(WALK_BUILD)/6_final.gds
endef

# REPORTS
# $(1) database stem, $(2) mode, $(3) constraints, $(4) port freed from case analysis, $(5) corner,
# $(6) settings for a database with a clock tree
define walk_report
@$(WALK_STAGE) report_$(1)_$(2)$(if $(5),_$(5)) $(WALK_STAMPS) "$(WALK_BUILD)/reports/$(1).$(2)$(if $(5),.$(5)).rpt" \
  "$(WALK_BUILD)/$(1).odb $(WALK_ROOT)/flow/common/report.tcl $(WALK_EXTRACT) $(WALK_COMMON) $(3)" "$(WALK_SETTINGS) $(4) $(6)" \
  sh -c '$(WALK_ENV) REPORT_CORNER=$(if $(5),$(5),SS) REPORT_DB=$(WALK_BUILD)/$(1).odb REPORT_SDC=$(3) \
    REPORT_FREE_PORT=$(4) $(6) $(WALK_OPENROAD) $(WALK_ROOT)/flow/common/report.tcl \
    >$(WALK_BUILD)/reports/$(1).$(2)$(if $(5),.$(5)).rpt 2>&1 || \
    { tail -25 $(WALK_BUILD)/reports/$(1).$(2)$(if $(5),.$(5)).rpt; exit 1; }'
endef

# Both modes at both corners, with propagated clocks; $(2) is the parasitics source.
WALK_TREE_SETTINGS = REPORT_CLOCK_TREE=1 REPORT_CLOCK_LAYER=M5 REPORT_PARASITICS=$(1)
define walk_tree_reports
$(call walk_report,$(1),func,$(WALK_FUNC_SDC),,SS,$(call WALK_TREE_SETTINGS,$(2)))
$(call walk_report,$(1),func,$(WALK_FUNC_SDC),,FF,$(call WALK_TREE_SETTINGS,$(2)))
$(call walk_report,$(1),shift,$(WALK_SHIFT_SDC),scan_en,SS,$(call WALK_TREE_SETTINGS,$(2)))
$(call walk_report,$(1),shift,$(WALK_SHIFT_SDC),scan_en,FF,$(call WALK_TREE_SETTINGS,$(2)))
endef

# ABSTRACT
# LEF and a timing view for each corner, each view in a session with only its corner loaded. The views
# from the clock tree stage let the top start its own tree before the partition is routed. Both
# targets write the same files under the same stage names, so either one replaces the other's.
WALK_VIEW_CORNERS := SS TT FF

# $(1) database stem, $(2) parasitics source
define walk_abstract
@$(foreach corner,$(WALK_VIEW_CORNERS),$(WALK_STAGE) abstract_$(corner) $(WALK_STAMPS) \
  "$(WALK_BUILD)/dlu_walk_$(corner).lib $(if $(filter SS,$(corner)),$(WALK_BUILD)/dlu_walk.lef)" \
  "$(WALK_BUILD)/$(1).odb $(WALK_SCRIPTS)/abstract.tcl $(WALK_EXTRACT) $(WALK_COMMON) $(WALK_FUNC_SDC)" "$(WALK_SETTINGS) $(2)" \
  sh -c '$(WALK_ENV) ABSTRACT_CORNER=$(corner) ABSTRACT_DB=$(WALK_BUILD)/$(1).odb ABSTRACT_PARASITICS=$(2) \
    $(WALK_OPENROAD) $(WALK_SCRIPTS)/abstract.tcl >$(WALK_BUILD)/logs/abstract_$(corner).log 2>&1 || \
    { tail -25 $(WALK_BUILD)/logs/abstract_$(corner).log; exit 1; }' &&) true
endef

.PHONY: walk-abstract walk-abstract-cts
walk-abstract: walk-final
	$(call walk_abstract,6_final,extraction)

walk-abstract-cts: walk-cts
	$(call walk_abstract,4_cts,placement)

# PICTURES
# The die is drawn with its long side at three times the picture's, where the cells still show, and then
# shrunk. The routed partition is drawn with its signal wires.
# $(1) database stem, $(2) picture name, $(3) nets shown
define walk_picture
@$(WALK_STAGE) picture_$(2) $(WALK_STAMPS) "$(WALK_BUILD)/dlu_walk_$(2).png" \
  "$(WALK_BUILD)/$(1).odb $(WALK_ROOT)/flow/common/picture.tcl $(WALK_ROOT)/flow/common/shrink_png.py" "2025 3 $(3)" \
  sh -c 'QT_QPA_PLATFORM=offscreen PICTURE_DB=$(WALK_BUILD)/$(1).odb PICTURE_NETS=$(3) \
    PICTURE_PNG=$(WALK_BUILD)/logs/picture_$(2)_full.png PICTURE_PIXELS=2025 \
    openroad -no_splash -gui -exit $(WALK_ROOT)/flow/common/picture.tcl >$(WALK_BUILD)/logs/picture_$(2).log 2>&1 && \
    $(WALK_PYTHON) $(WALK_ROOT)/flow/common/shrink_png.py $(WALK_BUILD)/logs/picture_$(2)_full.png \
      $(WALK_BUILD)/dlu_walk_$(2).png 3'
endef

.PHONY: walk-picture walk-placed-picture
walk-picture: walk-final
	$(call walk_picture,6_final,final,1)

walk-placed-picture: walk-place
	$(call walk_picture,3_place,placed,0)

# SIGN-OFF
# A full run in both modes and at every corner, into the default folder that the top's levels check
# reads.
.PHONY: walk-signoff
walk-signoff: walk-final walk-abstract walk-picture
	cd $(WALK_ROOT) && signoff run signoff/dlu_walk.toml -j $(WALK_THREADS)

# CONTINUOUS INTEGRATION
# The constraint, endpoint, macro and supply checks run on the globally placed partition in each
# mode, and the floorplan and scan check on the legalised one.
WALK_CI_DB ?= $(WALK_BUILD)/3_2_scan.odb
WALK_CHECK_DB ?= $(WALK_BUILD)/3_place.odb
define walk_ci_check
$(WALK_ENV) CHECK_MODE=func CHECK_DB=$(WALK_CI_DB) CHECK_SDC=$(WALK_FUNC_SDC) \
  $(WALK_OPENROAD) $(WALK_SCRIPTS)/ci_check.tcl >$(WALK_BUILD)/logs/ci_check_func.log 2>&1; \
  func_status=$$?; grep -E '^(FAIL|  |walk CI)' $(WALK_BUILD)/logs/ci_check_func.log; \
$(WALK_ENV) CHECK_MODE=shift CHECK_DB=$(WALK_CI_DB) CHECK_SDC=$(WALK_SHIFT_SDC) \
  $(WALK_OPENROAD) $(WALK_SCRIPTS)/ci_check.tcl >$(WALK_BUILD)/logs/ci_check_shift.log 2>&1; \
  shift_status=$$?; grep -E '^(FAIL|  |walk CI)' $(WALK_BUILD)/logs/ci_check_shift.log; \
test $$func_status -eq 0 -a $$shift_status -eq 0
endef

define walk_floorplan_check
CHECK_DB=$(WALK_CHECK_DB) openroad -exit -no_splash $(WALK_ROOT)/scripts/check_walk_floorplan.tcl \
  >$(WALK_BUILD)/logs/check_walk_floorplan.log 2>&1; status=$$?; \
  grep -v '^\[INFO ODB' $(WALK_BUILD)/logs/check_walk_floorplan.log; exit $$status
endef

.PHONY: walk-ci walk-ci-check walk-check
walk-ci: walk-place
	@$(walk_ci_check)
	@$(walk_floorplan_check)

walk-ci-check:
	@$(walk_ci_check)

walk-check:
	@$(walk_floorplan_check)

# EARLY SIGN-OFF
.PHONY: walk-early
walk-early: walk-place
	cd $(WALK_ROOT) && signoff run signoff/dlu_walk.toml --early build/dlu_walk/3_place.odb --out build/signoff/early-walk
