# choshi_grc_b12_eco1, release 3.2: the metal-only change on release 3.1. Its copy is 3.1's copy with the
# RTL patch and the bench patch of b12_eco1, as release 1.1's is over release 1.0's, and its layout is 3.1's
# final database with the change table applied in wires and vias.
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

# the committed table itself, applied to 3.1's synthesis, against the synthesis of the patched RTL
b12-eco1-draft-equiv: b12-eco1-draft b12-eco1-synth
	python3 scripts/eco_draft.py $(B12S_DIR)/synth/$(TOP).synth.v $(B12S_FINAL)/$(TOP).def --out /dev/null \
	  --table $(B12E_DRAFT) --netlist-out $(B12E_DRAFT_DIR)/table.v
	$(MAKE) --no-print-directory equiv-netlists EQUIV_NETLIST=$(B12E_DRAFT_DIR)/table.v \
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

# The floorplan check of 3.2's final layout, with the spare and revision items against 3.1's reference and
# with the ECO's table. The spare pins in the table are judged by it, all other spare pins must still be
# tied and open, and the revision must read 0x02.
B12E_REVISION    := 0x02
B12E_SPARE_FLAGS  = --spares --spares-reference $(B12S_PNR)/6_scan_stitch.def --revision $(B12E_REVISION)
.PHONY: b12-eco1-check-final b12-eco1-check-table-faults
b12-eco1-check-final: $(B12E_FINAL)/$(TOP).def $(B12E_DRAFT)
	python3 scripts/check_floorplan.py $< --outline-def $(B12S_PNR)/4_spares.def \
	  --settings $(FLOW_SETTINGS) --banks $(B12_BANKS) $(B12E_SPARE_FLAGS) --eco-table $(B12E_DRAFT)

# Planted tables: each case in tests/cases/b12_eco1_table edits a copy of the change table. A line
# "# floorplan: PATTERN" asks the floorplan check of the final layout to fail with PATTERN, "# apply:
# PATTERN" the ECO stage's checks of the table against release 3.1's database, and "# equivalence: yes" the
# equivalence of the table applied to 3.1's synthesis with the synthesis of the patched RTL.
B12E_TABLE_CASES  := tests/cases/b12_eco1_table
B12E_TABLE_FAULTS := $(B12E_DIR)/checks/faults/table
b12e_table_cases   = $(shell grep -l '^\# $(1): ' $(B12E_TABLE_CASES)/*.sed)
b12e_table_says    = $$(sed -n 's/^\# $(1): //p' $(2))

# $(1) the case, $(2) the planted table
define b12e_plant_table
sed -f $(1) $(B12E_DRAFT) > $(2) && ! cmp -s $(B12E_DRAFT) $(2) \
  || { echo "$(1) leaves $(B12E_DRAFT) unchanged"; false; }
endef

b12-eco1-check-table-faults: $(B12E_FINAL)/$(TOP).def $(B12E_DRAFT)
	@rm -rf $(B12E_TABLE_FAULTS)/floorplan && mkdir -p $(B12E_TABLE_FAULTS)/floorplan
	@failed=0; total=0; \
	for case in $(call b12e_table_cases,floorplan); do \
	  name=$$(basename $$case .sed); table=$(B12E_TABLE_FAULTS)/floorplan/$$name.tsv; total=$$((total + 1)); \
	  $(call b12e_plant_table,$$case,$$table) || { failed=$$((failed + 1)); continue; }; \
	  scripts/expect_failure.sh floorplan/$$name $(B12E_TABLE_FAULTS)/floorplan/$$name.log "$(call b12e_table_says,floorplan,$$case)" \
	    python3 scripts/check_floorplan.py $< --outline-def $(B12S_PNR)/4_spares.def \
	      --banks $(B12_BANKS) $(B12E_SPARE_FLAGS) --eco-table $$table || failed=$$((failed + 1)); \
	done; \
	[ $$total -gt 0 ] || { echo "b12-eco1-check-table-faults: no case in $(B12E_TABLE_CASES) is meant for the floorplan check"; exit 1; }; \
	echo "b12-eco1-check-table-faults: $$failed of $$total cases failed"; [ $$failed -eq 0 ]

# each planted table marked for it must fail the ECO stage's checks against release 3.1's database, before
# anything is changed; B12E_CHECK_DB may name an earlier database of 3.1 whose nets the table also fits
B12E_CHECK_DB ?= $(B12S_FINAL)/$(TOP).odb
B12E_APPLY_ENV = FLOW_VARIANT=$(B12S_SETTINGS) FLOW_VARIANT_BUILD=$(B12S_DIR)
.PHONY: b12-eco1-apply-faults b12-eco1-equiv-faults
b12-eco1-apply-faults: $(B12E_DRAFT)
	@rm -rf $(B12E_TABLE_FAULTS)/apply && mkdir -p $(B12E_TABLE_FAULTS)/apply
	@$(B12E_APPLY_ENV) ECO2_CHECK_ONLY=1 ECO2_START=$(B12E_CHECK_DB) ECO2_TABLE=$(B12E_DRAFT) ECO2_OUT=$(B12E_TABLE_FAULTS)/apply \
	  $(PNR) -log $(B12E_TABLE_FAULTS)/apply/table.log flow/eco2_apply.tcl > /dev/null \
	  || { echo "b12-eco1-apply-faults: the committed table fails the checks"; tail -n 5 $(B12E_TABLE_FAULTS)/apply/table.log; exit 1; }
	@failed=0; total=0; \
	for case in $(call b12e_table_cases,apply); do \
	  name=$$(basename $$case .sed); table=$(B12E_TABLE_FAULTS)/apply/$$name.tsv; total=$$((total + 1)); \
	  $(call b12e_plant_table,$$case,$$table) || { failed=$$((failed + 1)); continue; }; \
	  $(B12E_APPLY_ENV) ECO2_CHECK_ONLY=1 ECO2_START=$(B12E_CHECK_DB) ECO2_TABLE=$$table ECO2_OUT=$(B12E_TABLE_FAULTS)/apply \
	    scripts/expect_failure.sh apply/$$name $(B12E_TABLE_FAULTS)/apply/$$name.log "$(call b12e_table_says,apply,$$case)" \
	      $(PNR) flow/eco2_apply.tcl || failed=$$((failed + 1)); \
	done; \
	[ $$total -gt 0 ] || { echo "b12-eco1-apply-faults: no case in $(B12E_TABLE_CASES) is meant for the ECO stage"; exit 1; }; \
	echo "b12-eco1-apply-faults: $$failed of $$total cases failed"; [ $$failed -eq 0 ]

# the same on 3.1's placed database, which CI builds: the table's cells, pins and nets are already there
.PHONY: b12-eco1-apply-faults-placed
b12-eco1-apply-faults-placed: b12-spares-place
	$(MAKE) --no-print-directory b12-eco1-apply-faults B12E_CHECK_DB=$(B12S_PNR)/7_place.odb

# the committed table against release 3.2's own final database, where its spares already carry the change:
# the check step must refuse it for spares that are in use
.PHONY: b12-eco1-apply-in-use
b12-eco1-apply-in-use: b12-eco1-layout $(B12E_DRAFT)
	@rm -rf $(B12E_TABLE_FAULTS)/in_use && mkdir -p $(B12E_TABLE_FAULTS)/in_use
	@$(B12E_APPLY_ENV) ECO2_CHECK_ONLY=1 ECO2_START=$(B12E_FINAL)/$(TOP).odb ECO2_TABLE=$(B12E_DRAFT) ECO2_OUT=$(B12E_TABLE_FAULTS)/in_use \
	  scripts/expect_failure.sh apply/in_use $(B12E_TABLE_FAULTS)/in_use/apply.log 'eco2: spare_[0-9]+_[a-z0-9_]+ is already used' \
	    $(PNR) flow/eco2_apply.tcl
	@grep -c 'is already used' $(B12E_TABLE_FAULTS)/in_use/apply.log | sed 's/^/b12-eco1-apply-in-use: spares refused as in use: /'

# each planted table marked for it, applied to 3.1's synthesis, must not be equal to the patched RTL's
b12-eco1-equiv-faults: b12-eco1-synth
	@rm -rf $(B12E_TABLE_FAULTS)/equiv && mkdir -p $(B12E_TABLE_FAULTS)/equiv
	@failed=0; total=0; \
	for case in $(call b12e_table_cases,equivalence); do \
	  name=$$(basename $$case .sed); dir=$(B12E_TABLE_FAULTS)/equiv/$$name; mkdir -p $$dir; total=$$((total + 1)); \
	  $(call b12e_plant_table,$$case,$$dir/table.tsv) || { failed=$$((failed + 1)); continue; }; \
	  python3 scripts/eco_draft.py $(B12S_DIR)/synth/$(TOP).synth.v $(B12S_FINAL)/$(TOP).def --out /dev/null \
	    --table $$dir/table.tsv --netlist-out $$dir/table.v > $$dir/apply.log || { failed=$$((failed + 1)); continue; }; \
	  scripts/expect_failure.sh equivalence/$$name $$dir/equiv.log "$(EQUIV_DIFFERS)" \
	    $(MAKE) --no-print-directory equiv-netlists EQUIV_NETLIST=$$dir/table.v \
	      EQUIV_REFERENCE=$(B12E_DIR)/synth/$(TOP).synth.v EQUIV_DIR=$$dir/run || failed=$$((failed + 1)); \
	done; \
	[ $$total -gt 0 ] || { echo "b12-eco1-equiv-faults: no case in $(B12E_TABLE_CASES) is meant for the equivalence"; exit 1; }; \
	echo "b12-eco1-equiv-faults: $$failed of $$total cases failed"; [ $$failed -eq 0 ]

# The ECO on release 3.1's final database. The apply stage checks the table and rewires it; a scratch
# session routes the changed nets with every other net held; their wiring is spliced into the patched DEF,
# from which the final database is read. Each stage is redone when the content of its inputs changes.
B12E_START  := $(B12S_FINAL)/$(TOP).odb
B12E_COMMON := flow/settings.tcl b12/settings.tcl $(B12S_SETTINGS) $(TECH_LEF)
.PHONY: b12-eco1-layout b12-eco1-stages b12-eco1-report b12-eco1-views

# $(1) stage, $(2) its inputs
define b12e_stage_md5
$(B12E_PNR)/$(1).md5: $(2) $(B12E_COMMON) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) $(B12E_COMMON) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call b12e_stage_md5,1_apply,flow/eco2_apply.tcl $(B12E_START) $(B12E_DRAFT)))
$(B12E_PNR)/1_apply.odb: $(B12E_PNR)/1_apply.md5
	$(B12E_APPLY_ENV) ECO2_START=$(B12E_START) ECO2_TABLE=$(B12E_DRAFT) ECO2_OUT=$(B12E_PNR) \
	  $(PNR) -log $(B12E_PNR)/1_apply.log flow/eco2_apply.tcl > /dev/null || { tail -n 20 $(B12E_PNR)/1_apply.log; exit 1; }
$(B12E_PNR)/1_apply.def $(B12E_PNR)/changed_nets.txt $(B12E_PNR)/dont_touch.txt: $(B12E_PNR)/1_apply.odb ;

$(eval $(call b12e_stage_md5,2_route,flow/eco2_route.tcl $(B12E_PNR)/1_apply.def $(B12E_PNR)/changed_nets.txt))
$(B12E_PNR)/2_route.def: $(B12E_PNR)/2_route.md5
	$(B12E_APPLY_ENV) ECO2_DEF=$(B12E_PNR)/1_apply.def ECO2_NETS=$(B12E_PNR)/changed_nets.txt ECO2_OUT=$(B12E_PNR) \
	  $(PNR) -log $(B12E_PNR)/2_route.log flow/eco2_route.tcl > /dev/null || { tail -n 20 $(B12E_PNR)/2_route.log; exit 1; }
	@[ ! -s $(B12E_PNR)/2_route_drc.rpt ] || { echo "b12-eco1: the changed nets' route leaves violations in $(B12E_PNR)/2_route_drc.rpt"; exit 1; }

$(B12E_PNR)/3_splice.def: $(B12E_PNR)/1_apply.def $(B12E_PNR)/2_route.def $(B12E_PNR)/changed_nets.txt scripts/eco_splice.py
	python3 scripts/eco_splice.py $(B12E_PNR)/1_apply.def $(B12E_PNR)/2_route.def --nets $(B12E_PNR)/changed_nets.txt --out $@

$(eval $(call b12e_stage_md5,3_final,flow/eco2_final.tcl $(B12E_PNR)/3_splice.def $(B12E_PNR)/dont_touch.txt))
$(B12E_FINAL)/$(TOP).odb: $(B12E_PNR)/3_final.md5
	$(B12E_APPLY_ENV) ECO2_DEF=$(B12E_PNR)/3_splice.def ECO2_DONT_TOUCH=$(B12E_PNR)/dont_touch.txt ECO2_FINAL=$(B12E_FINAL) \
	  $(PNR) -log $(B12E_PNR)/3_final.log flow/eco2_final.tcl > /dev/null || { tail -n 20 $(B12E_PNR)/3_final.log; exit 1; }
$(B12E_FINAL)/$(TOP).def $(B12E_FINAL)/$(TOP).v: $(B12E_FINAL)/$(TOP).odb ;

$(B12E_FINAL)/$(TOP).gds: $(B12E_FINAL)/$(TOP).def flow/merge_gds.py
	$(call merge_gds,$<,$@)

# the flow's final report on sign-off's extraction, then each mode at each corner with the changed paths
$(B12E_PNR)/4_report.log: flow/eco1_report.tcl $(B12E_FINAL)/$(TOP).odb $(B12E_FINAL)/$(TOP).spef $(B12E_COMMON)
	$(B12E_APPLY_ENV) FLOW_FINAL=$(B12E_FINAL) $(PNR) -log $@.new flow/eco1_report.tcl > /dev/null || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

B12E_PATHS := $(B12E_DIR)/paths.txt
$(B12E_PATHS): flow/eco2_report.tcl $(B12E_FINAL)/$(TOP).odb $(B12E_FINAL)/$(TOP).spef $(B12E_DRAFT) $(B12E_COMMON)
	rm -f $@.new
	for mode in func shift; do for corner in slow typical fast; do \
	  $(B12E_APPLY_ENV) ECO2_FINAL=$(B12E_FINAL) ECO2_TABLE=$(B12E_DRAFT) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    REPORT_OUT=$(B12E_PNR)/5_paths_$${mode}_$$corner.txt $(PNR) -log $(B12E_PNR)/5_paths_$${mode}_$$corner.log \
	    flow/eco2_report.tcl > /dev/null || { tail -n 20 $(B12E_PNR)/5_paths_$${mode}_$$corner.log; exit 1; }; \
	  if [ -s $@.new ]; then tail -n +2 $(B12E_PNR)/5_paths_$${mode}_$$corner.txt; else cat $(B12E_PNR)/5_paths_$${mode}_$$corner.txt; fi >> $@.new; \
	done; done
	mv $@.new $@
	cat $@

b12-eco1-stages: $(B12E_PNR)/4_report.log $(B12E_FINAL)/$(TOP).gds $(B12E_PATHS)

b12-eco1-layout: b12-spares-layout b12-eco1-synth
	$(MAKE) --no-print-directory b12-eco1-stages

B12E_VIEWS := VIEWS_DIR=$(B12E_DIR)/views VIEW_SDC_DIR=$(B12_SDC_DIR) VIEW_FINAL_DIR=$(B12E_FINAL) \
  VIEW_FINAL_LOG=$(B12E_PNR)/4_report.log FLOW_VARIANT=$(B12S_SETTINGS) FLOW_VARIANT_BUILD=$(B12S_DIR)
b12-eco1-views: b12-eco1-layout
	$(MAKE) --no-print-directory views $(B12E_VIEWS)

# the spare and revision cells of 3.2's final layout, each spare marked used or free
B12E_SPARE_LIST := $(B12E_DIR)/views/spare_cells.tsv
.PHONY: b12-eco1-list b12-eco1-bumps b12-eco1-picture signoff-b12-eco1
b12-eco1-list: $(B12E_SPARE_LIST)
$(B12E_SPARE_LIST): $(B12E_FINAL)/$(TOP).def scripts/spare_list.py scripts/design_files.py scripts/spare_checks.py
	mkdir -p $(dir $@)
	python3 scripts/spare_list.py $< --state --out $@

# bumps: release 3.0's, on the same M7 straps
b12-eco1-bumps: $(B12E_FINAL)/$(TOP).def flow/bumps.py
	python3 flow/bumps.py $< --config $(B12E_CONFIG) --origin $(B12_BUMP_ORIGIN)

# the project's checks on 3.2's layout and patched RTL, then its whole sign-off, which also builds release
# 3.1's final layout, the ECO's start and the frozen check's
signoff-b12-eco1: b12-eco1-views
	$(MAKE) --no-print-directory b12-eco1-check-final b12-eco1-check-table-faults b12-eco1-apply-faults \
	  b12-eco1-draft b12-eco1-draft-equiv b12-eco1-equiv-faults b12-eco1-list b12-eco1-picture b12-eco1-masks b12-eco1-masks-fault
	$(MAKE) --no-print-directory check-gds FINAL_GDS=$(B12E_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory check-vt VT_DESIGN=$(B12E_FINAL)/$(TOP).v
	mkdir -p $(B12E_DIR)/checks/scan $(B12E_DIR)/checks/xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(B12E_FINAL)/$(TOP).v SCAN_DIR=$(B12E_DIR)/checks/scan
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(B12E_COPY)/rtl XCHECK_DIR=$(B12E_DIR)/checks/xcheck NUM_BANKS=$(B12_BANKS)
	$(MAKE) --no-print-directory check-views-faults $(B12E_VIEWS) VIEWS_FAULTS_DIR=$(B12E_DIR)/checks/faults/views
	$(MAKE) --no-print-directory b12-eco1-bench b12-eco1-bench-fault
	$(MAKE) --no-print-directory b12-eco1-bumps
	signoff run $(B12E_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B12E_DIR)/signoff/$(TOP)_b12_eco1

# The masks that release 3.2 orders: the GDS layers that differ from release 3.1's, each flattened and compared
# by XOR, with pin labels compared by text and place. The planted case is 3.1's GDS with one rectangle added on
# M7, and its list must be exactly M7 with one differing shape.
B12E_MASKS_FAULT_DIR := $(B12E_FAULT_DIR)/masks
mask_list = $(PYTHON_EXE) scripts/mask_list.py $(1) $(2) --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(3)
.PHONY: b12-eco1-masks b12-eco1-masks-fault

b12-eco1-masks: $(B12S_FINAL)/$(TOP).gds $(B12E_FINAL)/$(TOP).gds scripts/mask_list.py
	$(call mask_list,$(B12S_FINAL)/$(TOP).gds,$(B12E_FINAL)/$(TOP).gds,$(B12E_DIR)/masks.tsv)
	@cat $(B12E_DIR)/masks.tsv

b12-eco1-masks-fault: $(B12S_FINAL)/$(TOP).gds scripts/mask_list.py tests/faults/mask_plant.py
	@rm -rf $(B12E_MASKS_FAULT_DIR) && mkdir -p $(B12E_MASKS_FAULT_DIR)
	$(PYTHON_EXE) tests/faults/mask_plant.py $< --top $(TOP) --out $(B12E_MASKS_FAULT_DIR)/$(TOP).gds
	@$(call mask_list,$<,$(B12E_MASKS_FAULT_DIR)/$(TOP).gds,$(B12E_MASKS_FAULT_DIR)/masks.tsv) \
	  > $(B12E_MASKS_FAULT_DIR)/masks.log 2>&1; status=$$?; cat $(B12E_MASKS_FAULT_DIR)/masks.log; \
	if [ $$status -eq 0 ] && grep -qx 'masks changed: M7' $(B12E_MASKS_FAULT_DIR)/masks.log && \
	  awk -F'\t' '$$6 == "differs" { rows++; m7 = $$1 == "M7" && $$5 == 1 } END { exit !(rows == 1 && m7) }' \
	    $(B12E_MASKS_FAULT_DIR)/masks.tsv; \
	then echo "b12-eco1-masks-fault: PASS the planted M7 rectangle is listed, and nothing else"; \
	else echo "b12-eco1-masks-fault: FAIL the planted GDS should list exactly M7 with 1 differing shape"; exit 1; fi

# pictures of 3.2's final layout: the used spare cells in cyan and the changed nets' wiring in magenta, over
# the whole die and over the register port's corner, where both islands and the registers lie
B12E_CORNER := 0,18,40,52
b12-eco1-picture: $(B12E_FINAL)/$(TOP).def $(B12E_PNR)/changed_nets.txt scripts/draw_spares.py
	$(PYTHON_EXE) scripts/draw_spares.py $< --table $(B12E_DRAFT) --nets $(B12E_PNR)/changed_nets.txt --out $(B12E_DIR)/eco.png
	$(PYTHON_EXE) scripts/draw_spares.py $< --table $(B12E_DRAFT) --nets $(B12E_PNR)/changed_nets.txt \
	  --window $(B12E_CORNER) --width 1400 --out $(B12E_DIR)/eco_corner.png
