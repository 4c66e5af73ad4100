# Partition of release 1.2: a functional ECO on the routed 1.1 partition before fill

.PHONY: eco-quad final-quad-eco views-quad-eco eco-paths eq-eco-quad

# Release 1.2 partition, which the top is signed off and handed off with
QUAD_ECO := $(B)/lane_quad_eco
QUAD_ECO_FINAL := $(QUAD_ECO)/final
QUAD_ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(QUAD_ECO) REPORTS_DIR=$(QUAD_ECO)/reports \
	NETLIST=$(B)/synth/lane_quad_1_2/synth.v SDC_FILE=constraints/lane_quad_func.sdc \
	SHIFT_SDC_FILE=constraints/lane_quad_shift.sdc
QUAD_ECO_START := $(B)/lane_quad/5_route.odb
eco-quad: $(QUAD_ECO)/5_route.odb
final-quad-eco: $(QUAD_ECO_FINAL)/lane_quad.gds $(QUAD_ECO)/reports/6_final.png $(QUAD_ECO)/reports/eco_cells.png
views-quad-eco: $(QUAD_ECO)/views/routed.done

# Cells whose functions the patch reads, at the typical corner
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
	INVBUF_$(vt)_TT_nldm_220122.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz AO_$(vt)_TT_nldm_211120.lib.gz \
	OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib)))

# Netlist of the start
$(QUAD_ECO)/start.sha256: flow/lane_quad/eco_start.tcl $(QUAD_ECO_START) tools/tools.mk FORCE
	$(stamp)
$(QUAD_ECO)/start.v: $(QUAD_ECO)/start.sha256
	START_DB=$(QUAD_ECO_START) NETLIST_OUT=$@ $(call layout_stage,flow/lane_quad/eco_start.tcl,$(QUAD_ECO)/start.log)

# Patch from the start to the synthesized 1.2 netlist
$(QUAD_ECO)/patch.tcl: $(QUAD_ECO)/start.v $(B)/synth/lane_quad_1_2/synth.v scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --start $(QUAD_ECO)/start.v --new $(B)/synth/lane_quad_1_2/synth.v \
		$(addprefix --lib ,$(ECO_LIBERTY)) --hold scan_en=0 --ignore-port 'scan_out*' --flop SDFHx1_ASAP7_75t_L \
		--tcl $@ --report $(QUAD_ECO)/patch.json 2>&1 | tee $(QUAD_ECO)/patch.log

# The patched routes, then fill, the route check and extraction as in the final stage
$(QUAD_ECO)/5_eco.sha256: flow/lane_quad/5_eco.tcl $(QUAD_FLOW) $(QUAD_ECO_START) $(QUAD_ECO)/patch.tcl $(CONSTRAINTS) \
		tools/tools.mk FORCE
	$(stamp)
$(QUAD_ECO)/6_final.sha256: flow/lane_quad/6_final.tcl $(QUAD_FLOW) $(QUAD_ECO)/5_route.odb $(CONSTRAINTS) tools/tools.mk FORCE
	$(stamp)

$(QUAD_ECO)/5_route.odb $(QUAD_ECO)/5_route.def $(QUAD_ECO)/reports/5_scan_chains.txt &: $(QUAD_ECO)/5_eco.sha256
	START_DB=$(QUAD_ECO_START) PATCH_TCL=$(QUAD_ECO)/patch.tcl $(QUAD_ECO_ENV) \
		$(call layout_stage,flow/lane_quad/5_eco.tcl,$(QUAD_ECO)/5_eco.log)
$(QUAD_ECO)/6_final.odb $(QUAD_ECO_FINAL)/lane_quad.def $(QUAD_ECO_FINAL)/lane_quad.v $(QUAD_ECO_FINAL)/lane_quad.spef &: \
		$(QUAD_ECO)/6_final.sha256
	$(QUAD_ECO_ENV) $(call layout_stage,flow/lane_quad/6_final.tcl,$(QUAD_ECO)/6_final.log)

$(QUAD_ECO_FINAL)/lane_quad.gds: $(QUAD_ECO_FINAL)/lane_quad.def flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd def_file=$< -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(QUAD_LEFS)" -rd gds_files="$(QUAD_CELL_GDS)" -rd out_file=$@ 2>&1 | tee $(QUAD_ECO_FINAL)/gds.log

$(QUAD_ECO)/reports/%.png: $(QUAD_ECO)/%.def flow/common/image.tcl flow/lane_quad/settings.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS_FILE=flow/lane_quad/settings.tcl \
		DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -no_splash -threads $(THREADS) -log $(QUAD_ECO)/image_$*.log \
		-exit flow/common/image.tcl

# Views of the 1.2 partition, each corner in a session of its own
$(QUAD_ECO)/views/routed.sha256: flow/lane_quad/abstract.tcl flow/lane_quad/timing_view.tcl $(QUAD_FLOW) \
		$(QUAD_ECO)/6_final.odb $(QUAD_ECO_FINAL)/lane_quad.spef $(CONSTRAINTS) tools/tools.mk FORCE
	$(stamp)

$(QUAD_ECO)/views/routed.done: $(QUAD_ECO)/views/routed.sha256
	VIEW_STAGE=6_final $(QUAD_ECO_ENV) $(call layout_stage,flow/lane_quad/abstract.tcl,$(QUAD_ECO)/abstract_routed.log)
	$(foreach corner,SS TT FF,CORNER=$(corner) VIEW_STAGE=6_final SPEF_FILE=$(QUAD_ECO_FINAL)/lane_quad.spef $(QUAD_ECO_ENV) \
		$(call layout_stage,flow/lane_quad/timing_view.tcl,$(QUAD_ECO)/view_routed_$(corner).log) &&) true
	cd $(@D) && sha256sum lane_quad.lef lane_quad_SS.lib lane_quad_TT.lib lane_quad_FF.lib > $(@F)

# Picture of the filled 1.2 partition with the cells that the ECO added
$(QUAD_ECO)/reports/eco_cells.png: $(QUAD_ECO_FINAL)/lane_quad.def flow/lane_quad/eco_picture.tcl flow/lane_quad/settings.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS_FILE=flow/lane_quad/settings.tcl \
		DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -no_splash -threads $(THREADS) -log $(QUAD_ECO)/image_eco_cells.log \
		-exit flow/lane_quad/eco_picture.tcl

# Worst setup and hold paths through the ECO's cells, at the slow and fast corners, for the run record
eco-paths: $(QUAD_ECO_FINAL)/lane_quad.v $(QUAD_ECO_FINAL)/lane_quad.spef
	$(foreach corner,SS FF,env PLATFORM_DIR=$(PLATFORM_DIR) TOP=lane_quad PARTITION=none MODE=func CORNER=$(corner) \
		TOP_NETLIST=$(QUAD_ECO_FINAL)/lane_quad.v TOP_SPEF=$(QUAD_ECO_FINAL)/lane_quad.spef \
		SDC_FILE=constraints/lane_quad_func.sdc REPORT_FILE=$(QUAD_ECO)/reports/eco_paths_$(corner).rpt \
		sta -no_init -no_splash -threads 4 -exit scripts/eco_paths.tcl &&) true

# Equivalence of the 1.2 partition's final netlist with the 1.2 RTL
eq-eco-quad: $(B)/eq/lane_quad_eco/passed

$(B)/eq/lane_quad_eco.sha256: $(QUAD_ECO_FINAL)/lane_quad.v $(B)/synth/lane_quad_1_2/synth.v $(QUAD_RTL_1_2) tools/equivalence.tcl \
		tools/tools.mk FORCE
	$(stamp)

$(B)/eq/lane_quad_eco/passed: $(B)/eq/lane_quad_eco.sha256
	$(call equivalence,lane_quad,$(QUAD_ECO_FINAL)/lane_quad.v,$(B)/synth/lane_quad_1_2/stages,$(@D),$(QUAD_RTL_1_2))
	touch $@
