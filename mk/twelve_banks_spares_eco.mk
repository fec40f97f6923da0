# choshi_grc_b12_eco1, release 3.2's change: 3.1's copy with the RTL patch and the bench patch of b12_eco1,
# as release 1.1's is over release 1.0's. The derivative's later revisions build on this copy. Release 3.2's
# metal-only change on 3.1's final database runs at its own sign-off commit.
B12E_DIR     ?= $(BUILD)/b12_eco1
B12E_COPY    := $(B12E_DIR)/src
B12E_PATCHES := b12_eco1/rtl.patch b12_eco1/bench.patch
B12E_RUNS    := +test=read_only
B12E_CONFIG  := signoff/$(TOP)_b12_eco1.toml
B12E_PNR     := $(B12E_DIR)/pnr
B12E_FINAL   := $(B12E_DIR)/final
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
