# the gated derivative's register-file clocks: the 2.1 rules, and the staging read gates open on the drain's read
# clock enable, every gate's SE on scan_en and its CLK on the tree of clk. B12G_GATE_NETLIST can name
# the final netlist instead.
B12G_GATE_SYNTH       = $(B12G_DIR)/synth/$(TOP).synth.v
B12G_GATE_NETLIST    ?= $(B12G_GATE_SYNTH)
B12G_GATE_FAULTS_DIR  = $(B12G_DIR)/checks/faults/gates
B12G_GATE_CASES_DIR  := tests/cases/gates_b12_gated
B12G_GATE_OPTIONS    := --clock-enable 'u_staging.u_regfile[*].u_macro/rclk=read_clock_enable' \
  --or-of 'read_clock_enable=u_drain.g_ready[0].read_issue,u_drain.g_ready[1].read_issue' \
  --test-enable scan_en --clock clk
B12G_GATE_CHECK       = python3 scripts/check_macro_gates.py $(B12G_GATE_OPTIONS)

B12G_GATE_CASES := rclk-on-clk read-enable-on-ren test-enable-tied test-enable-other test-enable-inverted \
  clock-from-gate clock-from-logic clock-inverted shared-gate enable-and enable-one-issue
B12G_GATE_rclk-on-clk_SAYS       := u_staging\.u_regfile\[7\]\.u_macro rclk: FAIL net clk is driven by input port clk
B12G_GATE_read-enable-on-ren_SAYS := u_staging\.u_regfile\[5\]\.u_macro rclk: FAIL gate u_staging\.u_regfile\[5\]\.u_read_gate\.u_icg ENA is [^ ]*, not the clock enable read_clock_enable
B12G_GATE_test-enable-tied_SAYS  := u_list_store\.u_regfile\[2\]\.u_macro wclk: FAIL gate u_list_store\.u_regfile\[2\]\.u_write_gate\.u_icg SE is tied to 1.b0, not input port scan_en
B12G_GATE_test-enable-other_SAYS := u_staging\.u_regfile\[2\]\.u_macro wclk: FAIL gate u_staging\.u_regfile\[2\]\.u_write_gate\.u_icg SE is input port test_mode, not input port scan_en
B12G_GATE_test-enable-inverted_SAYS := u_staging\.u_regfile\[6\]\.u_macro rclk: FAIL gate u_staging\.u_regfile\[6\]\.u_read_gate\.u_icg SE is input port scan_en inverted
B12G_GATE_clock-from-gate_SAYS   := u_staging\.u_regfile\[8\]\.u_macro wclk: FAIL gate u_staging\.u_regfile\[8\]\.u_write_gate\.u_icg CLK is net [^ ]* from u_staging\.u_regfile\[7\]\.u_read_gate\.u_icg \(ICGx
B12G_GATE_clock-from-logic_SAYS  := u_staging\.u_regfile\[9\]\.u_macro rclk: FAIL gate u_staging\.u_regfile\[9\]\.u_read_gate\.u_icg CLK is net [^ ]* from [^ ]* \(AND2x2_ASAP7_75t_R\) pin Y, not the clock tree
B12G_GATE_clock-inverted_SAYS    := u_list_store\.u_regfile\[3\]\.u_macro rclk: FAIL gate u_list_store\.u_regfile\[3\]\.u_read_gate\.u_icg CLK is input port clk inverted
B12G_GATE_shared-gate_SAYS       := u_staging\.u_regfile\[4\]\.u_macro rclk: FAIL gate u_staging\.u_regfile\[3\]\.u_read_gate\.u_icg also drives
B12G_GATE_enable-and_SAYS        := read_clock_enable: FAIL is net read_clock_enable from [^ ]* \(AND2x
B12G_GATE_enable-one-issue_SAYS  := read_clock_enable: FAIL is the OR .*, not of

.PHONY: b12-gated-gate-check b12-gated-gate-check-faults

b12-gated-gate-check: b12-gated-synth
	$(B12G_GATE_CHECK) $(B12G_GATE_NETLIST)

# every case is a sed script on a copy of the synthesized netlist. The buffered copy carries what the
# layout adds and must pass; the others must fail with their own message.
b12-gated-gate-check-faults: b12-gated-synth
	@rm -rf $(B12G_GATE_FAULTS_DIR) && mkdir -p $(B12G_GATE_FAULTS_DIR)
	@for case in buffered $(B12G_GATE_CASES); do \
	  sed -f $(B12G_GATE_CASES_DIR)/$$case.sed $(B12G_GATE_SYNTH) > $(B12G_GATE_FAULTS_DIR)/$$case.v || exit 1; \
	  if cmp -s $(B12G_GATE_SYNTH) $(B12G_GATE_FAULTS_DIR)/$$case.v; then \
	    echo "b12-gated-gate-check-faults: $(B12G_GATE_CASES_DIR)/$$case.sed no longer changes the netlist"; exit 1; fi; \
	done
	@failed=0; \
	if $(B12G_GATE_CHECK) $(B12G_GATE_FAULTS_DIR)/buffered.v > $(B12G_GATE_FAULTS_DIR)/buffered.log 2>&1; \
	then echo "check-faults: PASS gates_b12_gated/buffered passes with the clock tree and repair buffers"; \
	else echo "check-faults: FAIL gates_b12_gated/buffered fails on the buffered netlist"; tail -n 3 $(B12G_GATE_FAULTS_DIR)/buffered.log; \
	  failed=$$((failed + 1)); fi; \
	$(foreach case,$(B12G_GATE_CASES),scripts/expect_failure.sh gates_b12_gated/$(case) $(B12G_GATE_FAULTS_DIR)/$(case).log \
	  '$(B12G_GATE_$(case)_SAYS)' $(B12G_GATE_CHECK) $(B12G_GATE_FAULTS_DIR)/$(case).v || failed=$$((failed + 1));) \
	echo "b12-gated-gate-check-faults: $$failed of $(words buffered $(B12G_GATE_CASES)) cases failed"; [ $$failed -eq 0 ]
