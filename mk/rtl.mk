# rtl lint and elaboration

RTL_FILES      := $(sort $(wildcard rtl/*.sv))
RTL_MODELS     := rtl/models/fakeregfile_128x64.sv
RTL_LINT_DIR   := $(BUILD)/rtl_lint
KIT_CELLS      := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_LIBERTY    := $(PLATFORM_DIR)/lib/NLDM

.PHONY: lint lint-verilator lint-elaborate

lint: lint-verilator lint-elaborate

# kit cell models are read as a library and kept out of the warnings
lint-verilator:
	mkdir -p $(RTL_LINT_DIR)
	printf '`verilator_config\nlint_off -file "%s/*"\n' "$(PLATFORM_DIR)/verilog/stdcell" > $(RTL_LINT_DIR)/kit.vlt
	for banks in $(NUM_BANKS) 12; do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $(TOP) \
	    -GNUM_BANKS=$$banks $(RTL_LINT_DIR)/kit.vlt $(RTL_FILES) $(RTL_MODELS) -v $(KIT_CELLS) || exit 1; \
	done

lint-elaborate:
	mkdir -p $(RTL_LINT_DIR)
	yosys -q -l $(RTL_LINT_DIR)/elaborate.log -p "\
	  read_liberty -lib $(KIT_LIBERTY)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_liberty -lib $(KIT_LIBERTY)/fakeregfile_128x64.lib; \
	  read_slang --top $(TOP) -G NUM_BANKS=$(NUM_BANKS) $(RTL_FILES); \
	  hierarchy -check -top $(TOP); \
	  check -assert"
