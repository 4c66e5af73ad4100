# Pirongia-RT build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Kit, build folder and thread counts
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
B := build
# Every layout stage runs at this thread count, in CI, in the recorded runs and in make signoff, so that a figure repeats
THREADS ?= 8
SIGNOFF_CORES ?= $(THREADS)
PYTHON ?= /usr/bin/python3

include tools/tools.mk

# RTL of a level, as its design file lists it: $(call rtl_files,LEVEL)
rtl_files = $(if $(wildcard designs/$1.json),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' designs/$1.json))

QUAD_RTL = $(call rtl_files,lane_quad)
TOP_RTL = $(call rtl_files,retimer_top)
CONSTRAINTS = $(sort $(wildcard constraints/*))

# Rewrite a stamp only when the contents of its inputs change, so that a stage behind it is redone only then
define stamp
	@mkdir -p $(@D)
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(sort $(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: all ci frozen-start macros synth-quad synth-top place-quad views-quad picture-quad place-top bench bench-quad bench-top check-floorplan-quad check-floorplan-top \
	early early-quad early-top eq-synth-quad eq-quad check-floorplan tests signoff clean FORCE

all: views-quad place-top

# Macro views without their placeholder power tables
macros: $(B)/macros/fakeregfile_32x46.lib

$(B)/macros/inputs.sha256: scripts/macro_liberty.py FORCE
	$(stamp)

$(B)/macros/fakeregfile_32x46.lib: $(B)/macros/inputs.sha256
	$(PYTHON) scripts/macro_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib $@

# Synthesis
synth-quad: $(B)/synth/lane_quad/synth.v
synth-top: $(B)/synth/retimer_top/synth.v

$(B)/synth/lane_quad/inputs.sha256: designs/lane_quad.json $(QUAD_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(B)/synth/lane_quad/synth.v: $(B)/synth/lane_quad/inputs.sha256
	$(call synthesize,lane_quad,$(@D),constraints/lane_quad_func.sdc $(QUAD_RTL))

$(B)/synth/retimer_top/inputs.sha256: designs/retimer_top.json $(TOP_RTL) $(CONSTRAINTS) $(B)/macros/fakeregfile_32x46.lib \
		tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(B)/synth/retimer_top/synth.v: $(B)/synth/retimer_top/inputs.sha256
	$(call synthesize,retimer_top,$(@D),constraints/retimer_top_func.sdc $(B)/macros/fakeregfile_32x46.lib $(TOP_RTL))

# Partition layout through placement
QUAD_FLOW = flow/lane_quad/settings.tcl $(sort $(wildcard flow/common/*.tcl)) $(LAYOUT_HOOKS)
QUAD_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(B)/lane_quad REPORTS_DIR=$(B)/lane_quad/reports \
	NETLIST=$(B)/synth/lane_quad/synth.v SDC_FILE=constraints/lane_quad_func.sdc
place-quad: $(B)/lane_quad/3_place.odb

# Stage inputs
$(B)/lane_quad/1_floorplan.sha256: flow/lane_quad/1_floorplan.tcl flow/lane_quad/lane_bands.tcl flow/lane_quad/released_pins.csv $(QUAD_FLOW) \
		$(B)/synth/lane_quad/synth.v $(CONSTRAINTS) tools/tools.mk FORCE
	$(stamp)
$(B)/lane_quad/2_pdn.sha256: flow/lane_quad/2_pdn.tcl $(QUAD_FLOW) $(B)/lane_quad/1_floorplan.odb tools/tools.mk FORCE
	$(stamp)
$(B)/lane_quad/3_place.sha256: flow/lane_quad/3_place.tcl $(QUAD_FLOW) $(B)/lane_quad/2_pdn.odb $(CONSTRAINTS) tools/tools.mk FORCE
	$(stamp)

# Stages
$(B)/lane_quad/1_floorplan.odb $(B)/lane_quad/1_floorplan.def &: $(B)/lane_quad/1_floorplan.sha256
	$(QUAD_ENV) $(call layout_stage,flow/lane_quad/1_floorplan.tcl,$(B)/lane_quad/1_floorplan.log)
$(B)/lane_quad/2_pdn.odb: $(B)/lane_quad/2_pdn.sha256
	$(QUAD_ENV) $(call layout_stage,flow/lane_quad/2_pdn.tcl,$(B)/lane_quad/2_pdn.log)
$(B)/lane_quad/3_place.odb $(B)/lane_quad/3_place.def $(B)/lane_quad/3_place.v &: $(B)/lane_quad/3_place.sha256
	$(QUAD_ENV) $(call layout_stage,flow/lane_quad/3_place.tcl,$(B)/lane_quad/3_place.log)

# Placement-stage partition views for the top, each in a session of its own
QUAD_PLACE_VIEWS := $(addprefix $(B)/lane_quad/views_place/lane_quad,.lef _SS.lib _TT.lib _FF.lib)
views-quad: $(QUAD_PLACE_VIEWS)

$(B)/lane_quad/views_place.sha256: flow/lane_quad/abstract.tcl flow/lane_quad/timing_view.tcl $(QUAD_FLOW) \
		$(B)/lane_quad/3_place.odb $(CONSTRAINTS) tools/tools.mk FORCE
	$(stamp)

$(B)/lane_quad/views_place/lane_quad.lef: $(B)/lane_quad/views_place.sha256
	VIEWS_DIR=$(@D) $(QUAD_ENV) $(call layout_stage,flow/lane_quad/abstract.tcl,$(B)/lane_quad/abstract.log)
$(B)/lane_quad/views_place/lane_quad_%.lib: $(B)/lane_quad/views_place.sha256
	VIEWS_DIR=$(@D) CORNER=$* $(QUAD_ENV) $(call layout_stage,flow/lane_quad/timing_view.tcl,$(B)/lane_quad/view_$*.log)

TOP := $(B)/retimer_top

# With QUAD_ROUTED=1 the top is built on the routed partition's views.
# Without it, as in CI, the top is built on the placed partition's.
ifeq ($(QUAD_ROUTED),1)
QUAD_VIEW_DIR := $(B)/lane_quad/views
QUAD_VIEWS := $(B)/lane_quad/views/routed.done
TOP_PLACE_VIEW_DIR := $(QUAD_VIEW_DIR)
TOP_PLACE_VIEWS := $(QUAD_VIEWS)
TOP_QUAD_GDS := $(B)/lane_quad/final/lane_quad.gds
else
QUAD_VIEW_DIR := $(B)/lane_quad/views_place
QUAD_VIEWS := $(QUAD_PLACE_VIEWS)
TOP_PLACE_VIEW_DIR := $(QUAD_VIEW_DIR)
TOP_PLACE_VIEWS := $(QUAD_VIEWS)
TOP_QUAD_GDS := $(B)/lane_quad/final/lane_quad.gds
endif

# Picture of the placed partition, drawn by OpenROAD
picture-quad: $(B)/lane_quad/reports/3_place.png

$(B)/lane_quad/reports/3_place.png: $(B)/lane_quad/3_place.def flow/common/image.tcl flow/lane_quad/settings.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS_FILE=flow/lane_quad/settings.tcl \
		DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -no_splash -threads $(THREADS) -log $(B)/lane_quad/image.log \
		-exit flow/common/image.tcl

include flow/lane_quad/route.mk

# Top layout through placement
TOP_FLOW = $(LAYOUT_HOOKS) flow/retimer_top/settings.tcl flow/retimer_top/top_procs.tcl flow/retimer_top/strips.json \
	$(sort $(wildcard flow/common/*.tcl))
TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP) REPORTS_DIR=$(TOP)/reports \
	NETLIST=$(B)/synth/retimer_top/synth.v SDC_FILE=constraints/retimer_top_func.sdc \
	QUAD_LEF=$(TOP_PLACE_VIEW_DIR)/lane_quad.lef QUAD_LIB=$(TOP_PLACE_VIEW_DIR)/lane_quad_SS.lib \
	MACRO_LIB=$(B)/macros/fakeregfile_32x46.lib
place-top: $(TOP)/3_place.odb

# Stage inputs
$(TOP)/1_floorplan.sha256: flow/retimer_top/1_floorplan.tcl flow/retimer_top/released_pins.csv $(TOP_FLOW) $(B)/synth/retimer_top/synth.v \
		$(B)/macros/fakeregfile_32x46.lib $(TOP_PLACE_VIEWS) $(CONSTRAINTS) tools/tools.mk FORCE
	$(stamp)
$(TOP)/2_pdn.sha256: flow/retimer_top/2_pdn.tcl $(TOP_FLOW) $(TOP)/1_floorplan.odb tools/tools.mk FORCE
	$(stamp)
$(TOP)/3_place.sha256: flow/retimer_top/3_place.tcl $(TOP_FLOW) $(TOP)/2_pdn.odb $(CONSTRAINTS) tools/tools.mk FORCE
	$(stamp)

# Stages
$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.sha256
	$(TOP_ENV) $(call layout_stage,flow/retimer_top/1_floorplan.tcl,$(TOP)/1_floorplan.log)
$(TOP)/2_pdn.odb: $(TOP)/2_pdn.sha256
	$(TOP_ENV) $(call layout_stage,flow/retimer_top/2_pdn.tcl,$(TOP)/2_pdn.log)
$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/3_place.sha256
	$(TOP_ENV) $(call layout_stage,flow/retimer_top/3_place.tcl,$(TOP)/3_place.log)

include flow/retimer_top/route.mk

# Equivalence of the partition netlists with the RTL
eq-synth-quad: $(B)/eq/lane_quad_synth/passed
eq-quad: $(B)/eq/lane_quad_place/passed

$(B)/eq/lane_quad_synth.sha256: $(B)/synth/lane_quad/synth.v $(QUAD_RTL) tools/equivalence.tcl tools/tools.mk FORCE
	$(stamp)

$(B)/eq/lane_quad_synth/passed: $(B)/eq/lane_quad_synth.sha256
	$(call equivalence,lane_quad,$(B)/synth/lane_quad/synth.v,$(B)/synth/lane_quad/stages,$(@D),$(QUAD_RTL))
	touch $@

$(B)/eq/lane_quad_place.sha256: $(B)/lane_quad/3_place.v $(B)/synth/lane_quad/synth.v $(QUAD_RTL) tools/equivalence.tcl tools/tools.mk FORCE
	$(stamp)

$(B)/eq/lane_quad_place/passed: $(B)/eq/lane_quad_place.sha256
	$(call equivalence,lane_quad,$(B)/lane_quad/3_place.v,$(B)/synth/lane_quad/stages,$(@D),$(QUAD_RTL))
	touch $@

# Floorplan and scan targets of both placed levels
check-floorplan: check-floorplan-quad check-floorplan-top

check-floorplan-quad: $(B)/lane_quad/3_place.def $(B)/lane_quad/1_floorplan.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --def $(B)/lane_quad/3_place.def \
		--floorplan-def $(B)/lane_quad/1_floorplan.def --settings flow/lane_quad/settings.tcl

check-floorplan-top: $(TOP)/3_place.def $(TOP)/1_floorplan.odb $(QUAD_VIEWS)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --def $(TOP)/3_place.def \
		--floorplan-def $(TOP)/1_floorplan.def --settings flow/retimer_top/settings.tcl \
		--strips flow/retimer_top/strips.json --lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
		--lef $(QUAD_VIEW_DIR)/lane_quad.lef

# Unit tests of the RTL outside sign-off, and the own checks against their bad inputs
tests:
	tests/elastic_buffer/run.sh
	tests/block_aligner/run.sh
	tests/review_cases/run.sh
	tests/white_box/run.sh
	tests/lane_restart/run.sh
	tests/checks/run.sh

# Lock, design, bench, mutant and coverage checks
bench: bench-quad bench-top

bench-quad:
	signoff run signoff/lane_quad.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(B)/signoff/bench_quad

bench-top:
	signoff run signoff/retimer_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(B)/signoff/bench_top

# Constraints and taps before routing
# Each level is judged on its placed DEF, the top with the partition views so that paths through the partition are timed too.
early: early-quad early-top

early-quad: $(B)/lane_quad/3_place.def
	signoff run signoff/lane_quad.toml --early $< -j $(SIGNOFF_CORES) --out $(B)/signoff/early_quad

early-top: $(TOP)/3_place.def $(QUAD_VIEWS)
	signoff run signoff/retimer_top.toml --early $< -D quad_views=$(QUAD_VIEW_DIR) -j $(SIGNOFF_CORES) \
		--out $(B)/signoff/early_top

# Release 1.3's top, the start of the top's frozen check, built by make at its own commit from an export of
# that commit into its own folder
FROZEN_COMMIT := 3c578ce
FROZEN_DIR := $(B)/release_1_3
FROZEN_START := $(FROZEN_DIR)/build/retimer_top/final/retimer_top.def
frozen-start: $(FROZEN_START)

$(FROZEN_START):
	rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)
	git archive $(FROZEN_COMMIT) | tar -x -C $(FROZEN_DIR)
	$(MAKE) -C $(FROZEN_DIR) THREADS=$(THREADS) final-quad views-quad-routed
	$(MAKE) -C $(FROZEN_DIR) THREADS=$(THREADS) final-quad-eco views-quad-eco
	$(MAKE) -C $(FROZEN_DIR) THREADS=$(THREADS) QUAD_ROUTED=1 final-top

# Lay out the partition and the top on it from committed files, run the project's checks, gather the
# hand-off views, build the start of the frozen check, and sign off the partition and then the top
signoff:
	$(MAKE) final-quad views-quad-routed checks-quad
	$(MAKE) QUAD_ROUTED=1 final-top views-top checks-top handoff
	$(MAKE) -j 3 QUAD_ROUTED=1 checks-handoff-sdc
	$(MAKE) frozen-start
	signoff run signoff/lane_quad.toml --release -j 5 --out $(B)/signoff/lane_quad
	signoff run signoff/retimer_top_release.toml --release -j 4 --out $(B)/signoff/retimer_top

clean:
	rm -rf $(B)/macros $(B)/synth $(B)/lane_quad $(B)/retimer_top $(B)/eq $(B)/signoff $(B)/checks $(B)/handoff $(B)/handoff_sdc \
		$(FROZEN_DIR)
include scripts/handoff_sdc.mk
include scripts/checks.mk
include scripts/ci.mk
$(HANDOFF)/done: $(HANDOFF_SDC_DONE)
