# Checks of every landing

.PHONY: ci ci-partition-lane ci-layout-lane ci-top-lane ci-check-lane

CI_DIR := $(B)/ci
CI_PARTS := place-quad eq-quad place-top check-floorplan tests early-quad early-top bench-top bench-quad

# Cores of the lanes
# The partition's sign-off starts at once beside the layout stages, which
# keep THREADS. Once the levels are placed, the top's sign-off and the checks
# share the layout lane's cores. Three parts at most run at a time, and their
# counts add up to CI_CORES.
CI_CORES ?= 15
positive = $(shell cores=$$(($1)); echo $$((cores > 0 ? cores : 1)))
CI_PARTITION_CORES ?= $(call positive,$(CI_CORES) - $(THREADS))
CI_CHECK_CORES ?= 2
CI_TOP_CORES ?= $(call positive,$(CI_CORES) - $(CI_PARTITION_CORES) - $(CI_CHECK_CORES))

# Cap each tool of the top's sign-off at 8 GB of address space. Its mutant
# check first tries to prove the survivors equal to the RTL, and that proof
# passed 40 GB within ten minutes and has never ended inside its 15-minute
# time-out. Sign-off then counts every survivor, so the verdict and figures
# are those of an uncapped run, and the partition's own proof (21 GB) still
# fits beside it.
CI_TOP_MEMORY_GB ?= 8

# Run one part into its own log and status: $(call ci_part,PART,PARTS NEEDED,COMMAND)
# A part is not run when a part that it needs has failed, and then counts as failed.
define ci_part
@needed=; \
	for part in $2; do \
		[ "$$(cat $(CI_DIR)/$$part.status 2>/dev/null)" = passed ] || needed="$$needed $$part"; \
	done; \
	if [ -n "$$needed" ]; then \
		echo "not run" > $(CI_DIR)/$1.status; \
		echo "ci: $1 not run, it needs$$needed"; \
	else \
		echo "ci: $1 started"; \
		start=$$(date +%s); \
		if ( $3 ) > $(CI_DIR)/$1.log 2>&1 < /dev/null; then status=passed; else status=failed; fi; \
		echo $$(( $$(date +%s) - start )) > $(CI_DIR)/$1.seconds; \
		echo $$status > $(CI_DIR)/$1.status; \
		echo "ci: $1 $$status in $$(cat $(CI_DIR)/$1.seconds) s, log $(CI_DIR)/$1.log"; \
		if [ $$status != passed ]; then tail -n 40 $(CI_DIR)/$1.log | sed 's/^/    /'; fi; \
	fi
endef

# Sub-makes run one job at a time, whatever -j the lanes run under
CI_MAKE = $(MAKE) --no-print-directory -j 1

# Run the lanes side by side, then fail unless every part passed
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@echo "ci: layout at $(THREADS) threads, then top sign-off at $(CI_TOP_CORES) and checks at $(CI_CHECK_CORES);" \
		"partition sign-off at $(CI_PARTITION_CORES) throughout; logs in $(CI_DIR)"
	@$(MAKE) --no-print-directory -j 3 ci-partition-lane ci-top-lane ci-check-lane
	@failed=0; \
	for part in $(CI_PARTS); do \
		status=$$(cat $(CI_DIR)/$$part.status 2>/dev/null || echo "no status"); \
		printf 'ci: %-16s %-8s %5s s\n' $$part "$$status" "$$(cat $(CI_DIR)/$$part.seconds 2>/dev/null || echo -)"; \
		if [ "$$status" != passed ]; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: FAIL, $$failed of $(words $(CI_PARTS)) parts did not pass"; exit 1; fi; \
	echo "ci: PASS, $(words $(CI_PARTS)) parts"

# Partition sign-off, from the start, since its mutant proof alone takes 13 minutes
ci-partition-lane:
	$(call ci_part,bench-quad,,$(CI_MAKE) bench-quad SIGNOFF_CORES=$(CI_PARTITION_CORES))

# Both levels through placement, one stage at a time
ci-layout-lane:
	$(call ci_part,place-quad,,$(CI_MAKE) place-quad)
	$(call ci_part,eq-quad,place-quad,$(CI_MAKE) eq-quad)
	$(call ci_part,place-top,place-quad,$(CI_MAKE) place-top)
	$(call ci_part,check-floorplan,place-quad place-top,$(CI_MAKE) check-floorplan)

# Top sign-off, on the cores that the layout stages leave
ci-top-lane: ci-layout-lane
	$(call ci_part,bench-top,,ulimit -v $$(($(CI_TOP_MEMORY_GB) * 1048576)) && $(CI_MAKE) bench-top SIGNOFF_CORES=$(CI_TOP_CORES))

# Unit tests and the early checks of the placed levels
ci-check-lane: ci-layout-lane
	$(call ci_part,tests,,$(CI_MAKE) tests THREADS=$(CI_CHECK_CORES))
	$(call ci_part,early-quad,place-quad,$(CI_MAKE) early-quad SIGNOFF_CORES=$(CI_CHECK_CORES))
	$(call ci_part,early-top,place-top,$(CI_MAKE) early-top SIGNOFF_CORES=$(CI_CHECK_CORES))
