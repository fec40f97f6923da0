# the grade's register-file clocks: every macro's rclk and wclk on a clock gate of its own, reached through
# buffers only and enabled by the macro's ren_in or wen_in; GATE_NETLIST can name the final netlist instead
GATE_SYNTH       = $(G12_DIR)/synth/$(TOP).synth.v
GATE_NETLIST    ?= $(GATE_SYNTH)
GATE_FAULTS_DIR  = $(G12_DIR)/checks/faults/gates
GATE_CASES      := rclk-on-clk enable-swapped enable-inverted shared-gate
GATE_rclk-on-clk_SAYS    := u_staging\.u_regfile\[5\]\.u_macro rclk: FAIL net clk is driven by input port clk
GATE_enable-swapped_SAYS := u_staging\.u_regfile\[5\]\.u_macro rclk: FAIL gate u_staging\.u_regfile\[5\]\.u_read_gate\.u_icg ENA is
GATE_enable-inverted_SAYS := u_staging\.u_regfile\[5\]\.u_macro rclk: FAIL gate u_staging\.u_regfile\[5\]\.u_read_gate\.u_icg ENA is .* \(from inverted
GATE_shared-gate_SAYS    := u_list_store\.u_regfile\[1\]\.u_macro rclk: FAIL gate u_list_store\.u_regfile\[0\]\.u_read_gate\.u_icg also drives

.PHONY: g1200-gate-check g1200-gate-check-faults

g1200-gate-check: g1200-synth
	python3 scripts/check_macro_gates.py $(GATE_NETLIST)

# every case is a sed script on a copy of the synthesized netlist. The buffered copy stands for the routed
# netlist and must pass; the others must fail with their own message.
g1200-gate-check-faults: g1200-synth
	@rm -rf $(GATE_FAULTS_DIR) && mkdir -p $(GATE_FAULTS_DIR)
	@for case in buffered $(GATE_CASES); do \
	  sed -f tests/cases/gates/$$case.sed $(GATE_SYNTH) > $(GATE_FAULTS_DIR)/$$case.v || exit 1; \
	  if cmp -s $(GATE_SYNTH) $(GATE_FAULTS_DIR)/$$case.v; then \
	    echo "g1200-gate-check-faults: tests/cases/gates/$$case.sed no longer changes the netlist"; exit 1; fi; \
	done
	@failed=0; \
	if python3 scripts/check_macro_gates.py $(GATE_FAULTS_DIR)/buffered.v > $(GATE_FAULTS_DIR)/buffered.log 2>&1; \
	then echo "check-faults: PASS gates/buffered passes with buffers on its clock and enable branches"; \
	else echo "check-faults: FAIL gates/buffered fails on the buffered netlist"; tail -n 3 $(GATE_FAULTS_DIR)/buffered.log; \
	  failed=$$((failed + 1)); fi; \
	$(foreach case,$(GATE_CASES),scripts/expect_failure.sh gates/$(case) $(GATE_FAULTS_DIR)/$(case).log \
	  '$(GATE_$(case)_SAYS)' python3 scripts/check_macro_gates.py $(GATE_FAULTS_DIR)/$(case).v || failed=$$((failed + 1));) \
	echo "g1200-gate-check-faults: $$failed of $(words buffered $(GATE_CASES)) cases failed"; [ $$failed -eq 0 ]
