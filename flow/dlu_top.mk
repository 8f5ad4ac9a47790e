TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_BUILD := $(TOP_ROOT)/build/dlu_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_THREADS ?= 6
TOP_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
TOP_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
TOP_PLATFORM_DIR := $(TOP_FLOW_HOME)/platforms/asap7
TOP_STAGE := $(TOP_ROOT)/flow/common/stage.sh
TOP_OPENROAD := openroad -exit -no_splash -threads $(TOP_THREADS)

# RTL
# The partitions enter as hard macros, so their own files are left out.
TOP_RTL_DIRS ?= $(TOP_ROOT)/rtl
TOP_RTL_FILES = $(filter-out %/dlu_walk.sv %/dlu_walk_%.sv %/dlu_sram_256x128.sv,\
  $(shell $(TOP_PYTHON) $(TOP_ROOT)/flow/common/rtl_files.py dlu_top $(TOP_RTL_DIRS)))

# CONSTRAINTS
TOP_FUNC_SDC ?= $(TOP_ROOT)/constraints/dlu_top.func.sdc
TOP_SHIFT_SDC ?= $(TOP_ROOT)/constraints/dlu_top.shift.sdc

# PARTITION VIEWS
TOP_WALK_VIEWS ?= $(TOP_ROOT)/build/dlu_walk
TOP_WALK_LEF ?= $(TOP_WALK_VIEWS)/dlu_walk.lef
TOP_WALK_LIB_SLOW ?= $(TOP_WALK_VIEWS)/dlu_walk_SS.lib
TOP_WALK_LIB_FAST ?= $(TOP_WALK_VIEWS)/dlu_walk_FF.lib

# The platform sets DONT_USE_CELLS with '=', so the list is given on make's command line. DFFHQx4 has
# no scan twin, so flops are mapped to DFFHQN and swapped to SDFH in the floorplan stage.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Settings read by the Tcl stages, and hashed with them
TOP_ENV = FLOW_PLATFORM_DIR=$(TOP_PLATFORM_DIR) FLOW_VT_LIST="LVT RVT SLVT" \
  FLOW_MACRO_NAMES="fakeram_256x64 fakeregfile_64x64" FLOW_DONT_USE="$(TOP_DONT_USE)" \
  FLOW_SCRIPTS=$(TOP_ROOT)/flow/common TOP_SCRIPTS=$(TOP_ROOT)/flow/dlu_top TOP_BUILD=$(TOP_BUILD) \
  TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) TOP_WALK_LEF=$(TOP_WALK_LEF) \
  TOP_WALK_LIB_SLOW=$(TOP_WALK_LIB_SLOW) TOP_WALK_LIB_FAST=$(TOP_WALK_LIB_FAST) \
  TOP_POWER_TOML=$(TOP_ROOT)/signoff/dlu_top.power.toml
TOP_SETTINGS = $(subst ",,$(TOP_ENV)) $(TOP_THREADS)
TOP_COMMON = $(addprefix $(TOP_ROOT)/flow/common/,session.tcl scan.tcl tracks.tcl)

# SYNTHESIS
# The flow's goals depend on each other's files, so they run one at a time under a parallel make too.
TOP_ORFS = $(MAKE) -j 1 --no-print-directory -f $(TOP_FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/dlu_top/config.mk WORK_HOME=$(TOP_BUILD)/orfs \
  TOP_ROOT=$(TOP_ROOT) TOP_RTL_FILES="$(TOP_RTL_FILES)" SDC_FILE=$(TOP_FUNC_SDC) \
  TOP_WALK_LEF=$(TOP_WALK_LEF) TOP_WALK_LIB_SLOW=$(TOP_WALK_LIB_SLOW) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" TMPDIR=/tmp
TOP_YOSYS_RESULT = $(TOP_BUILD)/orfs/results/asap7/dlu_top/base/1_2_yosys.v

.PHONY: top-synth
top-synth:
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_STAGE) top-synth $(TOP_STAMPS) "$(TOP_BUILD)/1_synth.v" \
	  "$(TOP_RTL_FILES) $(TOP_ROOT)/flow/dlu_top/config.mk $(TOP_FUNC_SDC) $(TOP_WALK_LIB_SLOW)" \
	  "$(TOP_DONT_USE)" \
	  sh -c 'rm -rf $(TOP_BUILD)/orfs && $(TOP_ORFS) do-yosys-canonicalize do-yosys && \
	    cp $(TOP_YOSYS_RESULT) $(TOP_BUILD)/1_synth.v && \
	    $(TOP_PYTHON) $(TOP_ROOT)/flow/common/cell_report.py $(TOP_BUILD)/1_synth.v | tee $(TOP_BUILD)/reports/1_synth_cells.txt'

# FLOORPLAN, PINS, TAPS AND POWER GRID
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/1_synth.v $(TOP_FUNC_SDC) $(TOP_WALK_LEF) $(TOP_WALK_LIB_SLOW) \
  $(addprefix $(TOP_ROOT)/flow/dlu_top/,floorplan.tcl pins.tcl pdn.tcl supplies.tcl) $(TOP_COMMON)

.PHONY: top-floorplan
top-floorplan: top-synth
	$(TOP_STAGE) top-floorplan $(TOP_STAMPS) "$(TOP_BUILD)/2_floorplan.odb $(TOP_ROOT)/signoff/dlu_top.power.toml" \
	  "$(TOP_FLOORPLAN_INPUTS)" "$(TOP_SETTINGS)" \
	  sh -c 'env $(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log \
	    $(TOP_ROOT)/flow/dlu_top/floorplan.tcl > /dev/null'

# OPENROAD STAGES
# $(1) stage, $(2) script, $(3) output files, $(4) input files besides the script and the shared procs
define top_stage
@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
@$(TOP_STAGE) $(1) $(TOP_STAMPS) "$(addprefix $(TOP_BUILD)/,$(3))" \
  "$(4) $(TOP_ROOT)/flow/dlu_top/$(2).tcl $(TOP_COMMON)" "$(TOP_SETTINGS)" \
  sh -c 'env $(TOP_ENV) $(TOP_OPENROAD) $(TOP_ROOT)/flow/dlu_top/$(2).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 || \
    { tail -25 $(TOP_BUILD)/logs/$(1).log; exit 1; }'
endef

# PLACEMENT, SCAN AND REPAIR
TOP_PLACE_INPUTS = $(TOP_FUNC_SDC) $(TOP_WALK_LIB_SLOW) \
  $(addprefix $(TOP_ROOT)/flow/dlu_top/,pins.tcl supplies.tcl)

.PHONY: top-global top-scan top-place
top-global: top-floorplan
	$(call top_stage,3_1_global,place,3_1_global.odb,$(TOP_BUILD)/2_floorplan.odb $(TOP_PLACE_INPUTS))

top-scan: top-global
	$(call top_stage,3_2_scan,scan_stitch,3_2_scan.odb,$(TOP_BUILD)/3_1_global.odb $(TOP_PLACE_INPUTS))

top-place: top-scan
	$(call top_stage,3_3_repair,repair,3_place.odb,$(TOP_BUILD)/3_2_scan.odb $(TOP_PLACE_INPUTS) \
	  $(TOP_ROOT)/flow/dlu_top/trunk.tcl)

# CLOCK TREES AND REPAIR
TOP_TIMING_INPUTS = $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_WALK_LIB_SLOW) $(TOP_WALK_LIB_FAST) \
  $(TOP_ROOT)/flow/dlu_top/trunk.tcl

.PHONY: top-cts
top-cts: top-place
	$(call top_stage,4_1_tree,cts,4_1_tree.odb,$(TOP_BUILD)/3_place.odb $(TOP_TIMING_INPUTS) \
	  $(TOP_ROOT)/flow/common/clock_tree.tcl)
	$(call top_stage,4_2_repair,cts_repair,4_2_repair.odb,$(TOP_BUILD)/4_1_tree.odb $(TOP_TIMING_INPUTS))
	$(call top_stage,4_3_shift,cts_shift,4_cts.odb,$(TOP_BUILD)/4_2_repair.odb $(TOP_TIMING_INPUTS) \
	  $(TOP_ROOT)/flow/dlu_top/supplies.tcl)

# ROUTING
.PHONY: top-grt top-route
top-grt: top-cts
	$(call top_stage,5_1_grt,grt,5_1_grt.odb,$(TOP_BUILD)/4_cts.odb $(TOP_TIMING_INPUTS) \
	  $(addprefix $(TOP_ROOT)/flow/dlu_top/,supplies.tcl tracks_check.tcl))

top-route: top-grt
	$(call top_stage,5_2_route,drt,5_2_route.odb,$(TOP_BUILD)/5_1_grt.odb $(TOP_ROOT)/flow/dlu_top/tracks_check.tcl)
	$(call top_stage,5_3_shift,eco_shift,5_3_shift.odb,$(TOP_BUILD)/5_2_route.odb $(TOP_TIMING_INPUTS) \
	  $(addprefix $(TOP_ROOT)/flow/dlu_top/,supplies.tcl tracks_check.tcl))
	$(call top_stage,5_3_eco,eco,5_3_eco.odb,$(TOP_BUILD)/5_3_shift.odb $(TOP_TIMING_INPUTS) \
	  $(addprefix $(TOP_ROOT)/flow/dlu_top/,supplies.tcl tracks_check.tcl))
	$(call top_stage,5_4_vt,eco_vt,5_4_vt.odb,$(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.spef $(TOP_TIMING_INPUTS) \
	  $(addprefix $(TOP_ROOT)/flow/dlu_top/,supplies.tcl tracks_check.tcl))

# FINAL DATABASE AND GDS
# The stream takes the kit's cells and the partition's own GDS. The memories have no layout, so their
# empty cells are allowed. The technology file names its LEFs from the DEF's folder, or the stream
# loses its vias. The DEF reader splits a wire whose first or last segment is shorter than half its
# width and dropped two such M2 wires from the stream, so it reads every wire as one joined path.
TOP_WALK_GDS ?= $(TOP_WALK_VIEWS)/6_final.gds
TOP_GDS_FILES = $(foreach vt,L R SL,$(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_WALK_GDS)
TOP_LEFS = $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLATFORM_DIR)/lef/fakeram_256x64.lef $(TOP_PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(TOP_WALK_LEF)

.PHONY: top-final
top-final: top-route
	$(call top_stage,6_final,final,6_final.odb 6_final.def 6_final.v,$(TOP_BUILD)/5_4_vt.odb \
	  $(addprefix $(TOP_ROOT)/flow/dlu_top/,supplies.tcl tracks_check.tcl))
	@$(TOP_STAGE) 6_gds $(TOP_STAMPS) "$(TOP_BUILD)/6_final.gds" \
	  "$(TOP_BUILD)/6_final.def $(TOP_GDS_FILES) $(TOP_LEFS)" "$(TOP_SETTINGS)" \
	  sh -c '$(TOP_PYTHON) $(TOP_FLOW_HOME)/util/generate_klayout_tech.py \
	      --template $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt --output $(TOP_BUILD)/klayout.lyt \
	      --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD) && \
	    sed -i "s#</lefdef>#<joined-paths>true</joined-paths></lefdef>#" $(TOP_BUILD)/klayout.lyt && \
	    GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=dlu_top -rd in_def=$(TOP_BUILD)/6_final.def \
	      -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd layer_map= -rd out_file=$(TOP_BUILD)/6_final.gds \
	      -rd tech_file=$(TOP_BUILD)/klayout.lyt -r $(TOP_FLOW_HOME)/util/def2stream.py \
	      > $(TOP_BUILD)/logs/6_gds.log 2>&1 || { tail -25 $(TOP_BUILD)/logs/6_gds.log; exit 1; }'

# REPORTS
# $(1) mode, $(2) constraints, $(3) port freed from case analysis
define top_report
$(TOP_STAGE) top-report-$(1) $(TOP_STAMPS) "$(TOP_BUILD)/reports/3_place.$(1).rpt" \
  "$(TOP_BUILD)/3_place.odb $(TOP_WALK_LIB_SLOW) $(TOP_ROOT)/flow/common/report.tcl $(TOP_COMMON) $(2)" \
  "$(TOP_SETTINGS) $(3)" \
  sh -c 'env $(TOP_ENV) REPORT_CORNER=SS REPORT_BLOCK_VIEWS=$(TOP_WALK_LIB_SLOW) REPORT_DB=$(TOP_BUILD)/3_place.odb \
    REPORT_SDC=$(2) REPORT_FREE_PORT=$(3) \
    $(TOP_OPENROAD) $(TOP_ROOT)/flow/common/report.tcl > $(TOP_BUILD)/reports/3_place.$(1).rpt 2>&1 || \
    { tail -25 $(TOP_BUILD)/reports/3_place.$(1).rpt; exit 1; }'
endef

.PHONY: top-report
top-report: top-place
	$(call top_report,func,$(TOP_FUNC_SDC))
	$(call top_report,shift,$(TOP_SHIFT_SDC),scan_en)

# CHECK AND PICTURE
.PHONY: top-check
top-check: top-place
	CHECK_DB=$(TOP_BUILD)/3_place.odb openroad -exit -no_splash $(TOP_ROOT)/scripts/check_top_floorplan.tcl \
	  > $(TOP_BUILD)/reports/check_top_floorplan.txt 2>&1 || \
	  { cat $(TOP_BUILD)/reports/check_top_floorplan.txt; exit 1; }
	@grep -E '^(PASS|FAIL|FLOORPLAN)' $(TOP_BUILD)/reports/check_top_floorplan.txt

# Each picture is drawn with its long side at three times the final size, where the cells still show,
# and then shrunk.
# $(1) stage name, $(2) database, $(3) picture, $(4) script
define top_picture
@$(TOP_STAGE) $(1) $(TOP_STAMPS) "$(3)" "$(2) $(4) $(TOP_ROOT)/flow/common/shrink_png.py" "2025 3" \
  sh -c 'QT_QPA_PLATFORM=offscreen PICTURE_DB=$(2) PICTURE_PNG=$(TOP_BUILD)/logs/$(1)_full.png PICTURE_PIXELS=2025 \
    openroad -no_splash -gui -exit $(4) > $(TOP_BUILD)/logs/$(1).log 2>&1 && \
    $(TOP_PYTHON) $(TOP_ROOT)/flow/common/shrink_png.py $(TOP_BUILD)/logs/$(1)_full.png $(3) 3'
endef

.PHONY: top-picture top-picture-placed
top-picture-placed: top-place
	$(call top_picture,picture_placed,$(TOP_BUILD)/3_place.odb,$(TOP_BUILD)/dlu_top_placed.png,$(TOP_ROOT)/flow/common/picture.tcl)

top-picture: top-final
	$(call top_picture,picture_final,$(TOP_BUILD)/6_final.odb,$(TOP_BUILD)/dlu_top_final.png,$(TOP_ROOT)/flow/dlu_top/picture.tcl)

# The README's picture is drawn from the merged GDS, so that the partitions' own cells and wires show.
.PHONY: top-gds-picture
top-gds-picture: top-final
	@$(TOP_STAGE) gds_picture $(TOP_STAMPS) "$(TOP_BUILD)/dlu_top_gds.png" \
	  "$(TOP_BUILD)/6_final.gds $(TOP_ROOT)/flow/common/gds_picture.py $(TOP_ROOT)/flow/common/shrink_png.py" "1350 3" \
	  sh -c 'klayout -zz -rd gds=$(TOP_BUILD)/6_final.gds -rd png=$(TOP_BUILD)/logs/gds_picture_full.png -rd pixels=1350 \
	      -r $(TOP_ROOT)/flow/common/gds_picture.py > $(TOP_BUILD)/logs/gds_picture.log 2>&1 && \
	    $(TOP_PYTHON) $(TOP_ROOT)/flow/common/shrink_png.py $(TOP_BUILD)/logs/gds_picture_full.png $(TOP_BUILD)/dlu_top_gds.png 3'

# SIGN-OFF
# The full run goes to signoff's default folder, where the own checks and the top's levels check read it.
TOP_SIGNOFF_INPUTS = $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/1_synth.v \
  $(wildcard $(TOP_ROOT)/signoff/dlu_top*.toml) $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_RTL_FILES) \
  $(TOP_WALK_LEF) $(TOP_WALK_VIEWS)/dlu_walk_SS.lib $(TOP_WALK_VIEWS)/dlu_walk_TT.lib $(TOP_WALK_LIB_FAST) $(TOP_WALK_GDS)

.PHONY: top-signoff
top-signoff: top-final
	@$(TOP_STAGE) top-signoff $(TOP_STAMPS) "$(TOP_ROOT)/build/signoff/dlu_top/report.json" \
	  "$(TOP_SIGNOFF_INPUTS)" "$(TOP_THREADS)" \
	  sh -c 'cd $(TOP_ROOT) && signoff run signoff/dlu_top.toml -j $(TOP_THREADS) > $(TOP_BUILD)/logs/signoff.log 2>&1; \
	    status=$$?; tail -3 $(TOP_BUILD)/logs/signoff.log; exit $$status'
