# Project checks on the routed levels

.PHONY: checks checks-quad checks-top

# The checks read what the flow left in build/ and never start a stage, so
# that a missing layout fails its checks at once instead of starting hours of
# routing. Run final-quad and final-top first.
CHECKS_DIR := $(B)/checks

# Pin each check to 4 threads or fewer
CHECK_THREADS := $(if $(filter 1 2 3 4,$(THREADS)),$(THREADS),4)
STA = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit

# Run one check into its log and result row: $(call run_check,LEVEL,NAME,LIMIT)
# A failing check does not stop make, so that every figure is shown.
run_check = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS) $(PYTHON) scripts/run_check.py --out $(CHECKS_DIR)/$1 \
	--name $2 --limit "$3"

# Chain list of the last stage that wrote one: $(call chain_list,LEVEL)
chain_list = $(lastword $(sort $(wildcard $(B)/$1/reports/[0-9]_scan_chains.txt)))

CLOCK_LIMITS = CORECLK 100/600 ps, RXCLK 80/350 ps skew/insertion
CLOCK_FIGURE = clock report: (?:PASS|FAIL) .*: (CORECLK .*)$$
CLOCK_SUMMARY_FIGURE = clock summary: (?:PASS|FAIL) .*: (CORECLK .*)$$
CLOCK_CORNERS = SS TT FF
SCAN_CHAIN_LIMIT = 250 flops, one level and one clock each
SCAN_FIGURE = scan shift: (?:PASS|FAIL) (\d+ of \d+ chains .*)$$

checks: checks-quad checks-top

# Routed partition
QUAD_ROUTED_DIR := $(QUAD_FINAL)
QUAD_CHAIN_LIST = $(call chain_list,lane_quad)
QUAD_CHECKS = hold_buffers slvt_share $(addprefix clock_report_,$(CLOCK_CORNERS)) clock_report scan_shift floorplan \
	scan_chains
QUAD_TIMING_ENV = TOP=lane_quad PARTITION=none MODE=func TOP_NETLIST=$(QUAD_ROUTED_DIR)/lane_quad.v \
	TOP_SPEF=$(QUAD_ROUTED_DIR)/lane_quad.spef SDC_FILE=constraints/lane_quad_func.sdc

checks-quad: $(addprefix checks-quad-,$(QUAD_CHECKS))
	@$(PYTHON) scripts/check_summary.py --out $(CHECKS_DIR)/lane_quad --level lane_quad $(QUAD_CHECKS)

checks-quad-hold_buffers:
	@$(call run_check,lane_quad,hold_buffers,8% of cell area) -- \
		$(PYTHON) scripts/hold_buffers.py --def $(QUAD_ROUTED_DIR)/lane_quad.def --level partition \
		--settings flow/lane_quad/settings.tcl --csv $(CHECKS_DIR)/lane_quad/hold_buffers.csv \
		--detail $(CHECKS_DIR)/lane_quad/hold_buffers_detail.csv

checks-quad-slvt_share:
	@$(call run_check,lane_quad,slvt_share,32% of cells) -- $(PYTHON) scripts/slvt_share.py $(QUAD_ROUTED_DIR)/lane_quad.def

checks-quad-clock_report_%:
	@$(call run_check,lane_quad,clock_report_$*,$(CLOCK_LIMITS)) --figure '$(CLOCK_FIGURE)' -- \
		env $(QUAD_TIMING_ENV) CORNER=$* REPORT_FILE=$(CHECKS_DIR)/lane_quad/clock_report_$*.csv \
		$(STA) scripts/clock_report.tcl

# Worst of each clock over the corners
checks-quad-clock_report: $(addprefix checks-quad-clock_report_,$(CLOCK_CORNERS))
	@$(call run_check,lane_quad,clock_report,$(CLOCK_LIMITS) at $(CLOCK_CORNERS)) --figure '$(CLOCK_SUMMARY_FIGURE)' -- \
		$(PYTHON) scripts/clock_summary.py --level lane_quad --csv $(CHECKS_DIR)/lane_quad/clock_report.csv \
		$(foreach corner,$(CLOCK_CORNERS),$(corner)=$(CHECKS_DIR)/lane_quad/clock_report_$(corner).csv)

checks-quad-scan_shift:
	@$(call run_check,lane_quad,scan_shift,every chain returns its pattern and SE is 1 on every scan flop at every shift edge) --figure '$(SCAN_FIGURE)' -- \
		env SHIFT_CLOCKS='core_clk rx_clk_*' tests/scan_shift/run.sh $(CHECKS_DIR)/lane_quad/scan_shift lane_quad $(QUAD_ROUTED_DIR)/lane_quad.v $(QUAD_CHAIN_LIST)

# The placed DEF is held to the placement limit and the routed one to the
# routed limit, which leaves room for the clock trees and hold buffers
checks-quad-floorplan:
	@$(call run_check,lane_quad,floorplan,placed 64%; routed 73%; pins; layers; chains) \
		--passed '^floorplan check passed$$' \
		--figure '^(?:pass|FAIL): ((?:placed|routed) utilization [\d.]+%)' \
		--figure '^FAIL: ((?!placed utilization|routed utilization).*)$$' -- \
		$(PYTHON) scripts/check_floorplan.py --def $(QUAD_ROUTED_DIR)/lane_quad.def --stage routed \
		--floorplan-def $(B)/lane_quad/1_floorplan.def --placed-def $(B)/lane_quad/3_place.def \
		--settings flow/lane_quad/settings.tcl

checks-quad-scan_chains:
	@$(call run_check,lane_quad,scan_chains,$(SCAN_CHAIN_LIMIT)) -- \
		$(PYTHON) scripts/scan_chains.py --def $(QUAD_ROUTED_DIR)/lane_quad.def --settings flow/lane_quad/settings.tcl \
		--csv $(CHECKS_DIR)/lane_quad/scan_chains.csv --order $(CHECKS_DIR)/lane_quad/scan_order.txt

# Routed top over the routed partitions. Another database of the top can be
# checked by setting TOP_CHECK_DEF, TOP_CHECK_NETLIST and TOP_CHECK_SPEF, with
# ESTIMATED_PARASITICS=1 for a placement estimate.
TOP_ROUTED := $(TOP)/final
TOP_CHECK_DEF = $(TOP_ROUTED)/retimer_top.def
TOP_CHECK_NETLIST = $(TOP_ROUTED)/retimer_top.v
TOP_CHECK_SPEF = $(TOP_ROUTED)/retimer_top.spef
TOP_CHAIN_LIST = $(call chain_list,retimer_top)
TOP_OWN_CHAINS = $(shell sed -n 's/^set top_scan_chains \([0-9]*\)$$/\1/p' flow/retimer_top/settings.tcl)
QUAD_CHAIN_COUNT = $(shell tail -n +2 $(QUAD_CHAIN_LIST) | wc -l)
QUAD_CHAIN_OFFSETS = $(shell for index in 0 1 2 3; do echo $$(($(TOP_OWN_CHAINS) + index * $(QUAD_CHAIN_COUNT))); done)
FLAT_CORNERS = SS TT FF
TOP_CHECKS = $(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),flat_timing_$(mode)_$(corner))) \
	$(addprefix clock_report_,$(CLOCK_CORNERS)) clock_report hold_buffers slvt_share floorplan scan_shift scan_chains \
	four_state $(addprefix mean_arrival_,$(CLOCK_CORNERS))
TOP_TIMING_ENV = TOP=retimer_top PARTITION=lane_quad TOP_NETLIST=$(TOP_CHECK_NETLIST) TOP_SPEF=$(TOP_CHECK_SPEF) \
	PARTITION_NETLIST=$(QUAD_ROUTED_DIR)/lane_quad.v PARTITION_SPEF=$(QUAD_ROUTED_DIR)/lane_quad.spef \
	MACRO_LIBS=$(B)/macros/fakeregfile_32x46.lib

checks-top: $(addprefix checks-top-,$(TOP_CHECKS))
	@$(PYTHON) scripts/check_summary.py --out $(CHECKS_DIR)/retimer_top --level retimer_top $(TOP_CHECKS)

# Flat timing reads the top's hand-off SDC of its mode and corner, whose port
# budgets count from the register that the committed constraints pick when
# the top is timed with the partitions' views, as sign-off and the layout
# flow time it. Read flat, the constraints would pick the register nearest
# the mean arrival over both levels' registers: 5.3 ps later at SS in func.
flat_sdc = $(firstword $(wildcard $(HANDOFF_SDC)/retimer_top/retimer_top_$1_$2.sdc) \
	$(HANDOFF_SDC)/retimer_top/retimer_top_$1.sdc)
checks-top-flat_timing_%: $(HANDOFF_SDC)/retimer_top/func.done $(HANDOFF_SDC)/retimer_top/shift.done
	@$(call run_check,retimer_top,flat_timing_$*,setup and hold WNS >= 0 ps) -- \
		env $(TOP_TIMING_ENV) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		SDC_FILE=$(call flat_sdc,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) \
		REPORT_FILE=$(CHECKS_DIR)/retimer_top/flat_timing_$*.rpt $(STA) scripts/flat_timing.tcl

# Chip integration balances CORECLK against the mean arrival at the top's
# registers that the integration notes publish (release 1.5, run R31's
# layout: 270, 204 and 168 ps), within 8 ps at each corner
PUBLISHED_CORECLK_MEAN := SS=270 TT=204 FF=168
MEAN_ARRIVAL_TOLERANCE := 8
checks-top-mean_arrival_%: $(HANDOFF_SDC)/retimer_top/func.done
	@$(call run_check,retimer_top,mean_arrival_$*,CORECLK mean within $(MEAN_ARRIVAL_TOLERANCE) ps of the published) -- \
		env CORNER=$* MODE=func CLOCK=CORECLK BUILD_DIR=$(B) HANDOFF_SDC=$(call flat_sdc,func,$*) \
		EXPECTED_PS=$(patsubst $*=%,%,$(filter $*=%,$(PUBLISHED_CORECLK_MEAN))) TOLERANCE_PS=$(MEAN_ARRIVAL_TOLERANCE) \
		$(STA) scripts/mean_arrival.tcl

checks-top-clock_report_%:
	@$(call run_check,retimer_top,clock_report_$*,$(CLOCK_LIMITS)) --figure '$(CLOCK_FIGURE)' -- \
		env $(TOP_TIMING_ENV) MODE=func CORNER=$* SDC_FILE=constraints/retimer_top_func.sdc \
		REPORT_FILE=$(CHECKS_DIR)/retimer_top/clock_report_$*.csv $(STA) scripts/clock_report.tcl

checks-top-clock_report: $(addprefix checks-top-clock_report_,$(CLOCK_CORNERS))
	@$(call run_check,retimer_top,clock_report,$(CLOCK_LIMITS) at $(CLOCK_CORNERS)) --figure '$(CLOCK_SUMMARY_FIGURE)' -- \
		$(PYTHON) scripts/clock_summary.py --level retimer_top --csv $(CHECKS_DIR)/retimer_top/clock_report.csv \
		$(foreach corner,$(CLOCK_CORNERS),$(corner)=$(CHECKS_DIR)/retimer_top/clock_report_$(corner).csv)

checks-top-hold_buffers:
	@$(call run_check,retimer_top,hold_buffers,10% of cell area) -- \
		$(PYTHON) scripts/hold_buffers.py --def $(TOP_CHECK_DEF) --level top --settings flow/retimer_top/settings.tcl \
		--macro-lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef --block-lef $(QUAD_VIEW_DIR)/lane_quad.lef \
		--csv $(CHECKS_DIR)/retimer_top/hold_buffers.csv --detail $(CHECKS_DIR)/retimer_top/hold_buffers_detail.csv

# The partitions are blocks in the top's DEF, so only the top's own cells count
checks-top-slvt_share:
	@$(call run_check,retimer_top,slvt_share,32% of cells) -- $(PYTHON) scripts/slvt_share.py $(TOP_CHECK_DEF)

checks-top-floorplan:
	@$(call run_check,retimer_top,floorplan,strips and level 62% placed; blocks; pins; layers; chains) \
		--passed '^floorplan check passed$$' \
		--figure '^(?:pass|FAIL): (placed utilization [\d.]+%|strip \S+ [\d.]+ um wide, [\d.]+% full)' \
		--figure '^FAIL: ((?!placed utilization|strip ).*)$$' -- \
		$(PYTHON) scripts/check_floorplan.py --def $(TOP)/3_place.def \
		--floorplan-def $(TOP)/1_floorplan.def --settings flow/retimer_top/settings.tcl \
		--strips flow/retimer_top/strips.json --lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
		--lef $(QUAD_VIEW_DIR)/lane_quad.lef

# Each partition's chains sit on the top's scan ports after the top's own
checks-top-scan_shift:
	@$(call run_check,retimer_top,scan_shift,every chain returns its pattern and SE is 1 on every scan flop at every shift edge) --figure '$(SCAN_FIGURE)' -- \
		tests/scan_shift/run.sh $(CHECKS_DIR)/retimer_top/scan_shift retimer_top $(TOP_CHECK_NETLIST) $(TOP_CHAIN_LIST) \
		$(addprefix $(QUAD_CHAIN_LIST)@,$(QUAD_CHAIN_OFFSETS)) \
		-- $(QUAD_ROUTED_DIR)/lane_quad.v models/fakeregfile_32x46.v

# The partition chains are counted from the partition's own list
checks-top-scan_chains: checks-quad-scan_chains
	@$(call run_check,retimer_top,scan_chains,$(SCAN_CHAIN_LIMIT)) -- \
		$(PYTHON) scripts/scan_chains.py --def $(TOP_CHECK_DEF) --settings flow/retimer_top/settings.tcl \
		--lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef --lef $(QUAD_VIEW_DIR)/lane_quad.lef \
		--block-chains lane_quad=$(CHECKS_DIR)/lane_quad/scan_chains.csv \
		--csv $(CHECKS_DIR)/retimer_top/scan_chains.csv --order $(CHECKS_DIR)/retimer_top/scan_order.txt

checks-top-four_state:
	@$(call run_check,retimer_top,four_state,no control output unknown after reset) -- \
		tests/four_state/run.sh $(CHECKS_DIR)/retimer_top/four_state
