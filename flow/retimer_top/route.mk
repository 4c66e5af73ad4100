# Top layout from the clock tree to GDS

.PHONY: cts-top route-top eco-top final-top picture-top picture-top-hold views-top handoff handoff-commit

TOP_FINAL := $(TOP)/final
TOP_ROUTE_FLOW = $(TOP_FLOW) flow/retimer_top/corner_views.tcl flow/retimer_top/hold_recovery.tcl
# From the clock tree on, the top is timed on the partition views it is built on
TOP_ROUTE_ENV = $(TOP_ENV) SHIFT_SDC_FILE=constraints/retimer_top_shift.sdc QUAD_LEF=$(QUAD_VIEW_DIR)/lane_quad.lef \
	QUAD_LIB=$(QUAD_VIEW_DIR)/lane_quad_SS.lib
cts-top: $(TOP)/4_cts.odb $(TOP)/reports/4_cts.png
route-top: $(TOP)/5_route.odb $(TOP)/reports/5_route.png
eco-top: $(TOP)/5_eco.odb
final-top: $(TOP_FINAL)/retimer_top.gds $(TOP)/reports/6_final.png
picture-top: $(TOP)/reports/3_place.png

# Stage inputs
$(TOP)/4_cts.sha256: flow/retimer_top/4_cts.tcl $(TOP_ROUTE_FLOW) $(TOP)/3_place.odb $(QUAD_VIEWS) \
		$(CONSTRAINTS) tools/tools.mk FORCE
	$(stamp)
$(TOP)/5_route.sha256: flow/retimer_top/5_route.tcl $(TOP_ROUTE_FLOW) $(TOP)/4_cts.odb $(CONSTRAINTS) \
		tools/tools.mk FORCE
	$(stamp)
$(TOP)/5_eco.sha256: flow/retimer_top/5_eco.tcl $(TOP_ROUTE_FLOW) $(TOP)/5_route.odb $(CONSTRAINTS) \
		tools/tools.mk FORCE
	$(stamp)
$(TOP)/6_final.sha256: flow/retimer_top/6_final.tcl $(TOP_ROUTE_FLOW) $(TOP)/5_eco.odb $(CONSTRAINTS) \
		tools/tools.mk FORCE
	$(stamp)

# Stages
$(TOP)/4_cts.odb $(TOP)/4_cts.def &: $(TOP)/4_cts.sha256
	$(TOP_ROUTE_ENV) $(call layout_stage,flow/retimer_top/4_cts.tcl,$(TOP)/4_cts.log)
$(TOP)/5_route.odb $(TOP)/5_route.def &: $(TOP)/5_route.sha256
	$(TOP_ROUTE_ENV) $(call layout_stage,flow/retimer_top/5_route.tcl,$(TOP)/5_route.log)
$(TOP)/5_eco.odb $(TOP)/5_eco.def &: $(TOP)/5_eco.sha256
	$(TOP_ROUTE_ENV) $(call layout_stage,flow/retimer_top/5_eco.tcl,$(TOP)/5_eco.log)
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP_FINAL)/retimer_top.def $(TOP_FINAL)/retimer_top.v \
		$(TOP_FINAL)/retimer_top.spef &: $(TOP)/6_final.sha256
	$(TOP_ROUTE_ENV) $(call layout_stage,flow/retimer_top/6_final.tcl,$(TOP)/6_final.log)

# Kit cells and the partition's layout into the routed top, with the
# platform's layer map. The deskew macro has no layout and stays a black box.
# The LEF paths are absolute, because the reader looks for relative ones
# beside the DEF.
TOP_LEFS = $(QUAD_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(abspath $(QUAD_VIEW_DIR)/lane_quad.lef)
TOP_GDS = $(QUAD_CELL_GDS) $(TOP_QUAD_GDS)

$(TOP_FINAL)/retimer_top.gds: $(TOP_FINAL)/retimer_top.def $(TOP_QUAD_GDS) flow/retimer_top/merge_gds.py
	klayout -zz -r flow/retimer_top/merge_gds.py -rd def_file=$< -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TOP_LEFS)" -rd gds_files="$(TOP_GDS)" -rd black_boxes=fakeregfile_32x46 \
		-rd out_file=$@ 2>&1 | tee $(TOP_FINAL)/gds.log

# The routed top with its hold buffers marked, drawn by OpenROAD
picture-top-hold: $(TOP)/reports/hold_buffers.png

$(TOP)/reports/hold_buffers.png: $(TOP_FINAL)/retimer_top.def flow/retimer_top/hold_picture.tcl $(TOP_FLOW)
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(TOP_ROUTE_ENV) DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -no_splash -threads $(THREADS) \
		-log $(TOP)/image_hold_buffers.log -exit flow/retimer_top/hold_picture.tcl

# Pictures of each stage, drawn by OpenROAD
$(TOP)/reports/%.png: $(TOP)/%.def flow/retimer_top/picture.tcl $(TOP_FLOW)
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -no_splash -threads $(THREADS) \
		-log $(TOP)/image_$*.log -exit flow/retimer_top/picture.tcl

# Abstract and timing views of the routed top, each corner in a session of
# its own, on the partition that the top was built on
TOP_VIEWS := $(TOP)/views
views-top: $(TOP_VIEWS)/done

$(TOP_VIEWS).sha256: flow/retimer_top/views.tcl $(TOP_ROUTE_FLOW) $(TOP)/6_final.odb $(TOP_FINAL)/retimer_top.spef \
		$(QUAD_VIEWS) $(CONSTRAINTS) tools/tools.mk FORCE
	$(stamp)

$(TOP_VIEWS)/done: $(TOP_VIEWS).sha256
	$(foreach corner,SS TT FF,CORNER=$(corner) $(TOP_ROUTE_ENV) \
		$(call layout_stage,flow/retimer_top/views.tcl,$(TOP)/views_$(corner).log) &&) true
	touch $@

# Hand-off views of both levels for chip integration
HANDOFF := $(B)/handoff
handoff: $(HANDOFF)/done

# Views of a level as NAME=SOURCE. The committed ones are copied into
# handoff/LEVEL by handoff-commit. The others are too large or out of scope
# for the repository, so only their checksums are committed.
handoff_sources = $(foreach view,$1,$(lastword $(subst =, ,$(view))))
handoff_names = $(foreach view,$1,$(firstword $(subst =, ,$(view))))
HANDOFF_CORNERS := SS TT FF
HANDOFF_REPORTS := hold_buffers.csv scan_chains.csv scan_order.txt clock_report.csv \
	clock_report_SS.csv clock_report_TT.csv clock_report_FF.csv

# The routed partition and the top laid out on it, with their views, GDS and reports
QUAD_COMMITTED = lane_quad.lef=$(B)/lane_quad/views/lane_quad.lef \
	$(foreach corner,$(HANDOFF_CORNERS),lane_quad_$(corner).lib=$(B)/lane_quad/views/lane_quad_$(corner).lib) \
	$(foreach mode,func shift,lane_quad_$(mode).sdc=constraints/lane_quad_$(mode).sdc)
QUAD_REPORTS = $(foreach report,$(HANDOFF_REPORTS),$(report)=$(B)/checks/lane_quad/$(report))
QUAD_CHECKSUMMED = lane_quad.gds=$(QUAD_FINAL)/lane_quad.gds lane_quad.v=$(QUAD_FINAL)/lane_quad.v \
	lane_quad_synth.v=$(B)/synth/lane_quad/synth.v \
	lane_quad.spef=$(QUAD_FINAL)/lane_quad.spef

TOP_COMMITTED = retimer_top.lef=$(TOP_VIEWS)/retimer_top.lef \
	$(foreach corner,$(HANDOFF_CORNERS),retimer_top_$(corner).lib=$(TOP_VIEWS)/retimer_top_$(corner).lib) \
	$(foreach mode,func shift,retimer_top_$(mode).sdc=constraints/retimer_top_$(mode).sdc)
TOP_REPORTS = $(foreach report,$(HANDOFF_REPORTS),$(report)=$(B)/checks/retimer_top/$(report))
TOP_CHECKSUMMED = retimer_top.gds=$(TOP_FINAL)/retimer_top.gds retimer_top.v=$(TOP_FINAL)/retimer_top.v \
	retimer_top_synth.v=$(B)/synth/retimer_top/synth.v \
	retimer_top.spef=$(TOP_FINAL)/retimer_top.spef

# The kit has one set of extraction rules, so one SPEF serves every corner.
# The check reports have no rule here.
# They come from make checks, and the gather fails on one that is missing or
# older than its level's routed layout.
QUAD_HANDOFF_INPUTS = $(QUAD_FINAL)/lane_quad.gds $(QUAD_FINAL)/lane_quad.def $(B)/lane_quad/views/routed.done \
	$(call handoff_sources,$(QUAD_COMMITTED) $(QUAD_REPORTS) $(QUAD_CHECKSUMMED))
TOP_HANDOFF_INPUTS = $(TOP_FINAL)/retimer_top.gds $(TOP_FINAL)/retimer_top.def $(TOP_VIEWS)/done \
	$(call handoff_sources,$(TOP_COMMITTED) $(TOP_REPORTS) $(TOP_CHECKSUMMED))

$(HANDOFF)/done: $(sort $(QUAD_HANDOFF_INPUTS) $(TOP_HANDOFF_INPUTS)) handoff/gather.py
	rm -f $@
	$(PYTHON) handoff/gather.py --out $(HANDOFF)/lane_quad --layout $(QUAD_FINAL)/lane_quad.def \
		$(addprefix --commit ,$(QUAD_COMMITTED)) $(addprefix --report ,$(QUAD_REPORTS)) \
		$(addprefix --checksum ,$(QUAD_CHECKSUMMED))
	$(PYTHON) handoff/gather.py --out $(HANDOFF)/retimer_top --layout $(TOP_FINAL)/retimer_top.def \
		$(addprefix --commit ,$(TOP_COMMITTED)) $(addprefix --report ,$(TOP_REPORTS)) \
		$(addprefix --checksum ,$(TOP_CHECKSUMMED))
	touch $@

# Replace the committed views with those just gathered, after the final run.
# The hand-off SDC of a mode is one file, or one a corner where the corners
# resolve it differently.
HANDOFF_COMMIT_DIR := handoff
handoff-commit: $(HANDOFF)/done
	$(foreach level,lane_quad retimer_top,rm -rf $(HANDOFF_COMMIT_DIR)/$(level) && mkdir -p $(HANDOFF_COMMIT_DIR)/$(level) &&) true
	cp $(addprefix $(HANDOFF)/lane_quad/,$(filter-out %.sdc,$(call handoff_names,$(QUAD_COMMITTED) $(QUAD_REPORTS))) SHA256SUMS) \
		$(HANDOFF)/lane_quad/*.sdc $(HANDOFF_COMMIT_DIR)/lane_quad/
	cp $(addprefix $(HANDOFF)/retimer_top/,$(filter-out %.sdc,$(call handoff_names,$(TOP_COMMITTED) $(TOP_REPORTS))) SHA256SUMS) \
		$(HANDOFF)/retimer_top/*.sdc $(HANDOFF_COMMIT_DIR)/retimer_top/
	@echo "handoff-commit: $$(find $(HANDOFF_COMMIT_DIR)/lane_quad $(HANDOFF_COMMIT_DIR)/retimer_top -type f | wc -l) files in $(HANDOFF_COMMIT_DIR)/"
