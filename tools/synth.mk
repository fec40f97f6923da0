# synthesis and equivalence
SYNTH_DIR       := $(BUILD)/synth
EQUIV_DIR       := $(SYNTH_DIR)/equiv
SYNTH_RTL       := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC       := constraints/func.sdc
SYNTH_SDC_FILES := $(SYNTH_SDC) constraints/environment.sdc constraints/crossings.sdc
SYNTH_NETLIST   := $(SYNTH_DIR)/$(TOP).synth.v
EQUIV_NETLIST   ?= $(SYNTH_NETLIST)
EQUIV_BUDGET_S  ?= 3600
# set where the reference's findings name x, such as reads past an end: the x may then take any value
EQUIV_X_ANY     ?=

SYNTH_LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS      := $(foreach vt,RVT LVT SLVT, \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                     $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                   $(SYNTH_LIB_DIR)/fakeregfile_128x64.lib

.PHONY: synth equiv equiv-netlists

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC_FILES)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(NUM_BANKS) $(SYNTH_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SYNTH_SDC) $(SYNTH_DIR)/$(TOP).synth.sdc
	cp $(filter-out $(SYNTH_SDC),$(SYNTH_SDC_FILES)) $(SYNTH_DIR)/
	grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.txt

# The checker refuses paths through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one level below. Scan ports that the flow stitches are taken off both sides.
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) -G NUM_BANKS=$(NUM_BANKS) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?)\bscan_out\b\s*,?\s*/$$1/s; s/,\s*\)\s*;/);/; s/\boutput\s+(\[15:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(SYNTH_LIBS); \
	  echo "mode: replace"; \
	  echo "golden_x: $(if $(EQUIV_X_ANY),dont_care,free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.log || tail -n 20 eqcheck.log; exit $$status; }

# One netlist against another with the same register names, such as an ECO's gates against a synthesis of
# the patched RTL: no stages guide it, and the registers need not pair one to one.
EQUIV_REFERENCE ?=
# the checker's verdict on two netlists that differ, for planted faults that must be caught as such
EQUIV_DIFFERS := Verdict: NOT-EQUIVALENT

equiv-netlists: $(EQUIV_NETLIST) $(EQUIV_REFERENCE)
	@[ -n "$(EQUIV_REFERENCE)" ] || { echo "equiv-netlists: EQUIV_REFERENCE names no netlist"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(EQUIV_REFERENCE) $(EQUIV_DIR)/in/ref.v
	cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v']"; \
	  echo "  - ['in/net.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(SYNTH_LIBS); \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -E 'Verdict' eqcheck.log || tail -n 20 eqcheck.log; exit $$status; }
