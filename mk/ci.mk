# continuous integration steps, in six lanes that run side by side: release 1.2's sign-off checks with its
# flow through global placement, the equivalence proof of that netlist, its early check and floorplan check;
# the flow of the 16-bank RTL without release 1.1's patch through global placement with the project's checks;
# the speed grade's sign-off checks with its flow through placement and its floorplan check; the same for the
# 12-bank derivative; for its release 3.1 with spare cells, with release 3.2's patched bench and its planted
# faults; and for release 3.4 with its clock bench, gate check, path classes and the equivalence proof of its
# synthesis
CI_SIGNOFF_STEPS ?= signoff-function signoff-eco1-function eco1-equiv eco1-early eco1-check-floorplan
CI_FLOW_STEPS    ?= gplace equiv-placed early check-floorplan xcheck xcheck-power-up xcheck-power-up-test-mode check-faults check-flow-faults
CI_GRADE_STEPS   ?= signoff-1200-function g1200-benches g1200-bench-faults g1200-gate-check g1200-gate-check-faults g1200-check-floorplan
CI_B12_STEPS     ?= signoff-b12-function b12-bench b12-bench-16 b12-drain-enable b12-bench-fault b12-check-faults \
                    b12-xcheck-refused b12-check-floorplan b12-early
CI_B12S_STEPS    ?= signoff-b12-spares-function b12-spares-bench b12-spares-check-floorplan b12-spares-check-faults \
                    b12-spares-early b12-eco1-bench b12-eco1-bench-fault
CI_B12G_STEPS    ?= signoff-b12-gated-function b12-gated-bench b12-gated-bench-fault b12-gated-clock-bench \
                    b12-gated-clock-faults b12-gated-duties b12-gated-gate-check b12-gated-gate-check-faults \
                    b12-gated-equiv b12-gated-check-floorplan b12-gated-check-faults b12-gated-classes-placed \
                    b12-gated-classes-fault b12-gated-early
CI_DIR           := $(BUILD)/ci

define ci_lane
for step in $(1); do \
  echo "== $$step"; \
  if $(MAKE) --no-print-directory $$step; then echo "ci: PASS $$step"; else echo "ci: FAIL $$step"; fi; \
done
endef

.PHONY: ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@# what more than one lane reads is built first, so that no two lanes write it at once
	@$(MAKE) --no-print-directory tech eco1-copy g1200-copy b12-copy b12-spares-copy b12-eco1-copy b12-gated-copy > $(CI_DIR)/shared.log 2>&1 \
	  || { cat $(CI_DIR)/shared.log; echo "ci: FAIL shared inputs"; exit 1; }
	@{ $(call ci_lane,$(CI_SIGNOFF_STEPS)); } > $(CI_DIR)/signoff.log 2>&1 & \
	{ $(call ci_lane,$(CI_GRADE_STEPS)); } > $(CI_DIR)/grade.log 2>&1 & \
	{ $(call ci_lane,$(CI_B12_STEPS)); } > $(CI_DIR)/b12.log 2>&1 & \
	{ $(call ci_lane,$(CI_B12S_STEPS)); } > $(CI_DIR)/b12_spares.log 2>&1 & \
	{ $(call ci_lane,$(CI_B12G_STEPS)); } > $(CI_DIR)/b12_gated.log 2>&1 & \
	{ $(call ci_lane,$(CI_FLOW_STEPS)); } > $(CI_DIR)/flow.log 2>&1; \
	wait; \
	cat $(CI_DIR)/signoff.log $(CI_DIR)/flow.log $(CI_DIR)/grade.log $(CI_DIR)/b12.log $(CI_DIR)/b12_spares.log $(CI_DIR)/b12_gated.log; \
	total=$(words $(CI_SIGNOFF_STEPS) $(CI_FLOW_STEPS) $(CI_GRADE_STEPS) $(CI_B12_STEPS) $(CI_B12S_STEPS) $(CI_B12G_STEPS)); \
	passed=$$(cat $(CI_DIR)/*.log | grep -c '^ci: PASS '); \
	failures=$$(cat $(CI_DIR)/*.log | sed -n 's/^ci: FAIL //p' | tr '\n' ' '); \
	[ -z "$$failures" ] || echo "failed: $$failures"; \
	echo "$$passed of $$total passed"; \
	[ $$passed -eq $$total ]
