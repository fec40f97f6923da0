# choshi_grc_b12_eco1, release 3.2: the metal-only change on release 3.1, so far on RTL only. Its copy is
# 3.1's copy with the RTL patch and the bench patch of b12_eco1, as release 1.1's is over release 1.0's.
B12E_DIR     ?= $(BUILD)/b12_eco1
B12E_COPY    := $(B12E_DIR)/src
B12E_PATCHES := b12_eco1/rtl.patch b12_eco1/bench.patch
B12E_RUNS    := +test=read_only
B12E_CONFIG  := signoff/$(TOP)_b12_eco1.toml
B12E_RTL      = $(sort $(wildcard $(B12E_COPY)/rtl/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard $(B12E_COPY)/rtl/*.sv)))

.PHONY: b12-eco1-copy b12-eco1-bench b12-eco1-bench-fault b12-eco1-synth signoff-b12-eco1-function

b12-eco1-copy: $(B12E_COPY)/design.json

$(B12E_COPY)/design.json: $(B12S_COPY)/design.json $(B12E_PATCHES) design.json scripts/eco_design.py
	rm -rf $(B12E_DIR)/scratch && mkdir -p $(B12E_DIR)/scratch $(B12E_COPY)
	cp -r $(B12S_COPY)/rtl $(B12S_COPY)/model $(B12S_COPY)/tb $(B12E_DIR)/scratch/
	for patch in $(B12E_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(B12E_DIR)/scratch < $$patch || exit 1; done
	rsync -rc --delete $(B12E_DIR)/scratch/ $(B12E_COPY)/ --exclude design.json
	rm -rf $(B12E_DIR)/scratch
	python3 scripts/eco_design.py design.json --copy $(B12E_COPY) $(addprefix --run ,$(ECO1_RUNS) $(B12_RUNS) $(B12E_RUNS)) \
	  $(addprefix --file rtl/,$(B12S_NEW)) --sdc $(B12_SDC_DIR)/func.sdc --out $@

# the synthesis of the patched RTL, which the ECO's netlist will be proved equal to
b12-eco1-synth: b12-eco1-copy
	$(MAKE) --no-print-directory synth NUM_BANKS=$(B12_BANKS) SYNTH_DIR=$(B12E_DIR)/synth SYNTH_RTL="$(B12E_RTL)" \
	  SYNTH_SDC=$(B12_SDC_DIR)/func.sdc SYNTH_SDC_FILES="$(B12_SDC)"

# the derivative's runs and the new read-only test, on the patched copy, under the derivative's checkers
B12E_BENCH_RUNS := $(B12_BENCH_RUNS) test=read_only,seed=1 test=read_only,seed=2
B12E_BENCH_DIR  := $(B12E_DIR)/checks/bench
b12-eco1-bench: BENCH_TOP = $(B12_CHECKS_TOP)
b12-eco1-bench: b12-eco1-copy
	@mkdir -p $(B12E_BENCH_DIR)
	@printf '%s\n' $(call b12s_checked_files,$(B12E_COPY),$(B12E_COPY)) > $(B12E_BENCH_DIR)/files.f
	$(call bench_runs,$(B12E_BENCH_DIR)/files.f,$(B12E_BENCH_RUNS),$(B12E_BENCH_DIR))

# Planted cases: 3.2's bench on 3.1's RTL, on a copy of 3.2's RTL without the refusal, and on copies with
# the three faults of a refusal term that is not qualified as the Specification requires: taken without an
# access (the bus parked on HTRANS IDLE at 0x00 with HWRITE high), taken outside IDLE (an access right
# after a refused write), and reaching the state but not the request. Each must fail the read-only test with the message that its
# case names.
B12E_FAULT_DIR := $(B12E_DIR)/checks/faults
B12E_PLANTS    := no_refusal unqualified outside_idle request_high
.PHONY: b12-eco1-planted
b12-eco1-planted: b12-eco1-copy b12-spares-copy
	@rm -rf $(B12E_FAULT_DIR) && mkdir -p $(B12E_FAULT_DIR)/release_3_1
	@printf '%s\n' $(call b12s_files,$(B12S_COPY),$(B12E_COPY)) > $(B12E_FAULT_DIR)/release_3_1/files.f
	@for plant in $(B12E_PLANTS); do \
	  dir=$(B12E_FAULT_DIR)/$$plant; mkdir -p $$dir && cp -r $(B12E_COPY)/rtl $$dir/ || exit 1; \
	  sed -i -f tests/cases/b12_eco1/$$plant.sed $$dir/rtl/grc_ahb_slave.sv; \
	  if cmp -s $(B12E_COPY)/rtl/grc_ahb_slave.sv $$dir/rtl/grc_ahb_slave.sv; then \
	    echo "b12-eco1-planted: tests/cases/b12_eco1/$$plant.sed no longer changes grc_ahb_slave.sv"; exit 1; fi; \
	  printf '%s\n' $(call b12s_files,$(B12E_COPY),$(B12E_COPY)) | sed "s|^$(B12E_COPY)/rtl/|$$dir/rtl/|" > $$dir/files.f; \
	done

b12-eco1-bench-fault: b12-eco1-planted
	@status=0; \
	$(call b12_expect_failure,read-only,$(B12E_FAULT_DIR)/release_3_1/files.f,$(BENCH_TOP),test=read_only,BENCH FAIL: read_only) \
	  || status=1; \
	$(call b12_expect_failure,registers,$(B12E_FAULT_DIR)/release_3_1/files.f,$(BENCH_TOP),test=registers,BENCH FAIL: register) \
	  || status=1; \
	for plant in $(B12E_PLANTS); do \
	  says=$$(sed -n 's/^# expect: //p' tests/cases/b12_eco1/$$plant.sed); \
	  $(call b12_expect_failure,read-only,$(B12E_FAULT_DIR)/$$plant/files.f,$(BENCH_TOP),test=read_only,$$says) \
	    || status=1; \
	done; \
	exit $$status

# lock, design and bench on the patched copy, with mutants
signoff-b12-eco1-function: b12-eco1-copy
	signoff run $(B12E_CONFIG) -j $(SIGNOFF_JOBS) --only $(B12_CI_CHECKS) --out $(B12E_DIR)/signoff/function

# The ECO's draft: the change mapped on 3.1's synthesized netlist onto the spare cells nearest the register
# port, checked against 3.1's final layout. The committed table must equal the one written here, and the
# synthesized netlist with the draft applied must be equal to the synthesis of the patched RTL. The project's
# equivalence job of either netlist against the patched RTL itself ends undecided (b12-eco1-equiv, and the
# run record of release 3.1); sign-off's checks of release 3.2's layout judge that step.
B12E_DRAFT     := b12_eco1/eco_draft.tsv
B12E_DRAFT_DIR := $(B12E_DIR)/draft
.PHONY: b12-eco1-draft b12-eco1-draft-equiv b12-eco1-draft-sim b12-eco1-equiv
b12-eco1-draft: $(B12S_DIR)/synth/$(TOP).synth.v $(B12S_FINAL)/$(TOP).def
	mkdir -p $(B12E_DRAFT_DIR)
	python3 scripts/eco_draft.py $^ --out $(B12E_DRAFT_DIR)/eco_draft.tsv --netlist-out $(B12E_DRAFT_DIR)/patched.v
	@sed 's|$(BUILD)/|build/|g' $(B12E_DRAFT_DIR)/eco_draft.tsv | diff -q - $(B12E_DRAFT) > /dev/null \
	  || { echo "b12-eco1-draft: $(B12E_DRAFT) differs from the draft written from this build"; exit 1; }
	@echo "b12-eco1-draft: $(B12E_DRAFT) equals the draft written from this build"

b12-eco1-equiv: b12-eco1-synth
	$(MAKE) --no-print-directory equiv NUM_BANKS=$(B12_BANKS) SYNTH_DIR=$(B12E_DIR)/synth SYNTH_RTL="$(B12E_RTL)" \
	  SYNTH_SDC=$(B12_SDC_DIR)/func.sdc SYNTH_SDC_FILES="$(B12_SDC)"

b12-eco1-draft-equiv: b12-eco1-draft b12-eco1-synth
	$(MAKE) --no-print-directory equiv-netlists EQUIV_NETLIST=$(B12E_DRAFT_DIR)/patched.v \
	  EQUIV_REFERENCE=$(B12E_DIR)/synth/$(TOP).synth.v EQUIV_DIR=$(B12E_DRAFT_DIR)/equiv

# the draft's netlist under 3.2's bench, from the cell models, and 3.1's synthesized netlist under it, which
# must fail the read-only test
B12E_DRAFT_RUNS := test=read_only test=registers test=unmapped test=errors test=core_reset test=fabric_reset,seed=4
b12_gate_files = -nospecify $(CELL_MODELS) $(B12E_COPY)/rtl/models/fakeregfile_128x64.sv $(1) \
                 $(B12E_COPY)/model/grc_model_pkg.sv $(B12E_COPY)/tb/grc_traffic_pkg.sv $(B12E_COPY)/tb/choshi_grc_tb.sv
b12-eco1-draft-sim: b12-eco1-draft $(CELL_MODELS)
	@mkdir -p $(B12E_DRAFT_DIR)/sim $(B12E_DRAFT_DIR)/sim_3_1
	@printf '%s\n' $(call b12_gate_files,$(B12E_DRAFT_DIR)/patched.v) > $(B12E_DRAFT_DIR)/sim/files.f
	@printf '%s\n' $(call b12_gate_files,$(B12S_DIR)/synth/$(TOP).synth.v) > $(B12E_DRAFT_DIR)/sim_3_1/files.f
	$(call bench_runs,$(B12E_DRAFT_DIR)/sim/files.f,$(B12E_DRAFT_RUNS),$(B12E_DRAFT_DIR)/sim)
	@$(call b12_expect_failure,read-only,$(B12E_DRAFT_DIR)/sim_3_1/files.f,$(BENCH_TOP),test=read_only,BENCH FAIL: read_only)
