# continuous integration steps, in two lanes that run side by side: the sign-off checks of both releases'
# sources, and the flow through global placement with the project's checks
CI_SIGNOFF_STEPS ?= signoff-function signoff-eco1-function
CI_FLOW_STEPS    ?= gplace equiv-placed early check-floorplan xcheck check-faults check-flow-faults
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
	@{ $(call ci_lane,$(CI_SIGNOFF_STEPS)); } > $(CI_DIR)/signoff.log 2>&1 & \
	{ $(call ci_lane,$(CI_FLOW_STEPS)); } > $(CI_DIR)/flow.log 2>&1; \
	wait; \
	cat $(CI_DIR)/signoff.log $(CI_DIR)/flow.log; \
	total=$(words $(CI_SIGNOFF_STEPS) $(CI_FLOW_STEPS)); \
	passed=$$(cat $(CI_DIR)/*.log | grep -c '^ci: PASS '); \
	failures=$$(cat $(CI_DIR)/*.log | sed -n 's/^ci: FAIL //p' | tr '\n' ' '); \
	[ -z "$$failures" ] || echo "failed: $$failures"; \
	echo "$$passed of $$total passed"; \
	[ $$passed -eq $$total ]
