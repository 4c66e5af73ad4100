# Hand-off SDC of both routed levels

.PHONY: handoff-sdc checks-handoff-sdc

# The committed constraints take their port budgets from the sign-off
# helper, which an integrator's timer does not have. Each corner is resolved
# in a session of its own, as sign-off times it, and make handoff gathers
# the resolved files from $(HANDOFF_SDC)/LEVEL in place of the committed
# ones. Include this file after the routing rules, which define HANDOFF.
HANDOFF_SDC := $(B)/handoff_sdc
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := SS TT FF
HANDOFF_SDC_DONE := $(foreach level,lane_quad retimer_top,$(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_SDC)/$(level)/$(mode).done))
handoff-sdc: $(HANDOFF_SDC_DONE)
$(HANDOFF)/done: export HANDOFF_SDC_DIR := $(HANDOFF_SDC)

# One session for each level, mode and corner, from the final netlist and
# its parasitics: $(call write_handoff_sdc,LEVEL,BLOCK_LIBERTY)
sdc_mode = $(word 1,$(subst ., ,$*))
sdc_corner = $(word 2,$(subst ., ,$*))
write_handoff_sdc = env PLATFORM_DIR=$(PLATFORM_DIR) TOP=$1 MODE=$(sdc_mode) CORNER=$(sdc_corner) \
	TOP_NETLIST=$(call sdc_final,$1)/$1.v TOP_SPEF=$(call sdc_final,$1)/$1.spef MACRO_LIBS="$2" \
	SDC_FILE=constraints/$1_$(sdc_mode).sdc OUTPUT_FILE=$@ $(STA) handoff/write_sdc.tcl > $(@:.sdc=.log) 2>&1 || \
	{ tail -n 5 $(@:.sdc=.log); rm -f $@; exit 1; }

# Final folder of a level
sdc_final = $(B)/$1/final

QUAD_SDC_CORNERS := $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC)/lane_quad/$(mode).$(corner).sdc))
TOP_SDC_CORNERS := $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC)/retimer_top/$(mode).$(corner).sdc))

$(QUAD_SDC_CORNERS): $(HANDOFF_SDC)/lane_quad/%.sdc: handoff/write_sdc.tcl $(QUAD_FINAL)/lane_quad.v \
		$(QUAD_FINAL)/lane_quad.spef constraints/lane_quad_func.sdc constraints/lane_quad_shift.sdc
	@mkdir -p $(@D)
	@echo "handoff sdc: lane_quad $(sdc_mode) $(sdc_corner), log $(@:.sdc=.log)"
	@$(call write_handoff_sdc,lane_quad)

# The top reads the partitions and the deskew macros by their Liberty
$(TOP_SDC_CORNERS): $(HANDOFF_SDC)/retimer_top/%.sdc: handoff/write_sdc.tcl $(TOP)/final/retimer_top.v \
		$(TOP)/final/retimer_top.spef $(B)/lane_quad/views/routed.done $(B)/macros/fakeregfile_32x46.lib \
		constraints/retimer_top_func.sdc constraints/retimer_top_shift.sdc
	@mkdir -p $(@D)
	@echo "handoff sdc: retimer_top $(sdc_mode) $(sdc_corner), log $(@:.sdc=.log)"
	@$(call write_handoff_sdc,retimer_top,$(B)/lane_quad/views/lane_quad_$(sdc_corner).lib $(B)/macros/fakeregfile_32x46.lib)

# Fold the corners of a mode into one file where they resolve alike, and
# keep one file for each corner otherwise
$(HANDOFF_SDC)/%.done: $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC)/%.$(corner).sdc)
	rm -f $@ $(HANDOFF_SDC)/$(*D)/$(*D)_$(*F).sdc $(HANDOFF_SDC)/$(*D)/$(*D)_$(*F)_*.sdc
	@first=$(firstword $^); alike=1; \
	for corner in $(HANDOFF_SDC_CORNERS); do \
		cmp -s <(tail -n +2 $$first) <(tail -n +2 $(HANDOFF_SDC)/$*.$$corner.sdc) || alike=0; \
	done; \
	if [ $$alike = 1 ]; then \
		sed '1s/ at corner [A-Z]*$$/ at corners $(HANDOFF_SDC_CORNERS), which resolve alike/' $$first \
			> $(HANDOFF_SDC)/$(*D)/$(*D)_$(*F).sdc; \
		echo "handoff sdc: $(*D)_$(*F).sdc serves $(HANDOFF_SDC_CORNERS)"; \
	else \
		for corner in $(HANDOFF_SDC_CORNERS); do \
			cp $(HANDOFF_SDC)/$*.$$corner.sdc $(HANDOFF_SDC)/$(*D)/$(*D)_$(*F)_$$corner.sdc; \
		done; \
		echo "handoff sdc: $(*D) $(*F) resolves differently at each corner, one file each"; \
	fi
	touch $@

# Hand-off SDC against the constraints with the budget procedure, on the gathered
# netlist, SPEF and Liberty of each level, mode and corner. Run make handoff
# first. A missing view fails its check.
HANDOFF_SDC_CHECKS := $(foreach level,lane_quad retimer_top,$(foreach mode,$(HANDOFF_SDC_MODES),\
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(level).$(mode).$(corner))))
HANDOFF_SDC_LIMIT = reads alone with no warning; port setup and hold as the constraints give, within 0.1 ps

checks-handoff-sdc: $(addprefix checks-handoff-sdc-,$(HANDOFF_SDC_CHECKS))
	@$(PYTHON) scripts/check_summary.py --out $(CHECKS_DIR)/handoff_sdc --level handoff_sdc $(HANDOFF_SDC_CHECKS)

# Sessions of one check, the reference first
check_level = $(word 1,$(subst ., ,$*))
check_mode = $(word 2,$(subst ., ,$*))
check_corner = $(word 3,$(subst ., ,$*))
check_figures = $(CHECKS_DIR)/handoff_sdc/$(subst .,_,$*).figures
check_env = PLATFORM_DIR=$(PLATFORM_DIR) TOP=$(check_level) MODE=$(check_mode) CORNER=$(check_corner) \
	TOP_NETLIST=$(HANDOFF)/$(check_level)/$(check_level).v TOP_SPEF=$(HANDOFF)/$(check_level)/$(check_level).spef \
	MACRO_LIBS="$(if $(filter retimer_top,$(check_level)),$(HANDOFF)/lane_quad/lane_quad_$(check_corner).lib \
	$(B)/macros/fakeregfile_32x46.lib)" FIGURES_FILE=$(check_figures)
check_handoff_sdc = $(firstword $(wildcard $(HANDOFF)/$(check_level)/$(check_level)_$(check_mode)_$(check_corner).sdc) \
	$(HANDOFF)/$(check_level)/$(check_level)_$(check_mode).sdc)

checks-handoff-sdc-%:
	@mkdir -p $(CHECKS_DIR)/handoff_sdc
	@rm -f $(check_figures) $(check_figures).*
	@$(call run_check,handoff_sdc,reference.$*,constraints with the budget procedure) -- \
		env $(check_env) ROLE=reference SDC_FILE=constraints/$(check_level)_$(check_mode).sdc $(STA) scripts/handoff_sdc.tcl
	@$(call run_check,handoff_sdc,$*,$(HANDOFF_SDC_LIMIT)) --figure '^handoff sdc: (?:PASS|FAIL) \S+ \S+ \S+ (.*)$$' -- \
		env $(check_env) ROLE=handoff SDC_FILE=$(check_handoff_sdc) $(STA) scripts/handoff_sdc.tcl
