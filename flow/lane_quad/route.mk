# Partition layout from the clock trees to GDS and views

.PHONY: cts-quad route-quad final-quad views-quad-routed

QUAD_FINAL := $(B)/lane_quad/final
QUAD_ROUTE_ENV = $(QUAD_ENV) SHIFT_SDC_FILE=constraints/lane_quad_shift.sdc
cts-quad: $(B)/lane_quad/4_cts.odb $(B)/lane_quad/reports/4_cts.png
route-quad: $(B)/lane_quad/5_route.odb $(B)/lane_quad/reports/5_route.png
final-quad: $(QUAD_FINAL)/lane_quad.gds $(B)/lane_quad/reports/6_final.png

# Stage inputs
$(B)/lane_quad/4_cts.sha256: flow/lane_quad/4_cts.tcl $(QUAD_FLOW) $(B)/lane_quad/3_place.odb $(CONSTRAINTS) tools/tools.mk FORCE
	$(stamp)
$(B)/lane_quad/5_route.sha256: flow/lane_quad/5_route.tcl $(QUAD_FLOW) $(B)/lane_quad/4_cts.odb $(CONSTRAINTS) tools/tools.mk FORCE
	$(stamp)
$(B)/lane_quad/6_final.sha256: flow/lane_quad/6_final.tcl $(QUAD_FLOW) $(B)/lane_quad/5_route.odb $(CONSTRAINTS) tools/tools.mk FORCE
	$(stamp)

# Stages
$(B)/lane_quad/4_cts.odb $(B)/lane_quad/4_cts.def &: $(B)/lane_quad/4_cts.sha256
	$(QUAD_ROUTE_ENV) $(call layout_stage,flow/lane_quad/4_cts.tcl,$(B)/lane_quad/4_cts.log)
$(B)/lane_quad/5_route.odb $(B)/lane_quad/5_route.def &: $(B)/lane_quad/5_route.sha256
	$(QUAD_ROUTE_ENV) $(call layout_stage,flow/lane_quad/5_route.tcl,$(B)/lane_quad/5_route.log)
$(B)/lane_quad/6_final.odb $(QUAD_FINAL)/lane_quad.def $(QUAD_FINAL)/lane_quad.v $(QUAD_FINAL)/lane_quad.spef &: \
		$(B)/lane_quad/6_final.sha256
	$(QUAD_ROUTE_ENV) $(call layout_stage,flow/lane_quad/6_final.tcl,$(B)/lane_quad/6_final.log)

# Kit cells into the routed layout, with the platform's layer map
QUAD_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
QUAD_CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(QUAD_FINAL)/lane_quad.gds: $(QUAD_FINAL)/lane_quad.def flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd def_file=$< -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(QUAD_LEFS)" -rd gds_files="$(QUAD_CELL_GDS)" -rd out_file=$@ 2>&1 | tee $(QUAD_FINAL)/gds.log

# Pictures of each stage, drawn by OpenROAD
$(B)/lane_quad/reports/%.png: $(B)/lane_quad/%.def flow/common/image.tcl flow/lane_quad/settings.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS_FILE=flow/lane_quad/settings.tcl \
		DEF_FILE=$< IMAGE_FILE=$@ openroad -no_init -no_splash -threads $(THREADS) -log $(B)/lane_quad/image_$*.log \
		-exit flow/common/image.tcl

# Views of the routed partition for the top, each corner in a session of its own. The
# done file holds their checksums, so that the top's stages are redone when a view changes.
views-quad-routed: $(B)/lane_quad/views/routed.done

$(B)/lane_quad/views/routed.sha256: flow/lane_quad/abstract.tcl flow/lane_quad/timing_view.tcl $(QUAD_FLOW) \
		$(B)/lane_quad/6_final.odb $(QUAD_FINAL)/lane_quad.spef $(CONSTRAINTS) tools/tools.mk FORCE
	$(stamp)

$(B)/lane_quad/views/routed.done: $(B)/lane_quad/views/routed.sha256
	VIEW_STAGE=6_final $(QUAD_ENV) $(call layout_stage,flow/lane_quad/abstract.tcl,$(B)/lane_quad/abstract_routed.log)
	CORNER=SS VIEW_STAGE=6_final SPEF_FILE=$(QUAD_FINAL)/lane_quad.spef $(QUAD_ENV) \
		$(call layout_stage,flow/lane_quad/timing_view.tcl,$(B)/lane_quad/view_routed_SS.log)
	CORNER=TT VIEW_STAGE=6_final SPEF_FILE=$(QUAD_FINAL)/lane_quad.spef $(QUAD_ENV) \
		$(call layout_stage,flow/lane_quad/timing_view.tcl,$(B)/lane_quad/view_routed_TT.log)
	CORNER=FF VIEW_STAGE=6_final SPEF_FILE=$(QUAD_FINAL)/lane_quad.spef $(QUAD_ENV) \
		$(call layout_stage,flow/lane_quad/timing_view.tcl,$(B)/lane_quad/view_routed_FF.log)
	cd $(@D) && sha256sum lane_quad.lef lane_quad_SS.lib lane_quad_TT.lib lane_quad_FF.lib > $(@F)
