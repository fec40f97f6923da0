# release 1.1: functional ECO on release 1.0's final database. The patches go into a copy of the RTL,
# model and bench; release 1.0's sources and layout stay as they are.
ECO1_DIR      := $(BUILD)/eco1
ECO1_COPY     := $(ECO1_DIR)/src
ECO1_PNR      := $(ECO1_DIR)/pnr
ECO1_FINAL    := $(ECO1_DIR)/final
ECO1_PATCHES  := eco/rtl.patch eco/bench.patch
ECO1_RUNS     := +test=unmapped
ECO1_CONFIG   := signoff/$(TOP)_eco1.toml
ECO1_START    := $(BUILD)/final/$(TOP).odb
ECO1_SOURCES   = $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.sv tb/*.sv))
ECO1_RTL       = $(sort $(wildcard $(ECO1_COPY)/rtl/*_pkg.sv)) \
                 $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO1_COPY)/rtl/*.sv)))

.PHONY: eco1-copy eco1-synth eco1 eco1-views eco1-paths signoff-eco1 signoff-eco1-function

# the copy is rewritten in a scratch folder and then synchronized by content, so that files the patches
# leave alone keep their dates
eco1-copy: $(ECO1_COPY)/design.json

$(ECO1_COPY)/design.json: $(ECO1_PATCHES) $(ECO1_SOURCES) design.json scripts/eco_design.py
	rm -rf $(ECO1_DIR)/scratch && mkdir -p $(ECO1_DIR)/scratch $(ECO1_COPY)
	cp -r rtl model tb $(ECO1_DIR)/scratch/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_DIR)/scratch < $$patch || exit 1; done
	rsync -rc --delete $(ECO1_DIR)/scratch/ $(ECO1_COPY)/ --exclude design.json
	rm -rf $(ECO1_DIR)/scratch
	python3 scripts/eco_design.py design.json --copy $(ECO1_COPY) $(addprefix --run ,$(ECO1_RUNS)) --out $@

# synthesis of the patched RTL, which the ECO's netlist is proved equal to
eco1-synth: eco1-copy
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_DIR)/synth SYNTH_RTL="$(ECO1_RTL)"

# the patch on release 1.0's final database, then the timing round on the extracted layout
$(ECO1_PNR)/1_patch.md5: flow/eco1_patch.tcl flow/eco1_place.tcl $(PNR_COMMON) $(ECO1_START) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_PNR)/1_patch.odb: $(ECO1_PNR)/1_patch.md5
	ECO_START=$(ECO1_START) ECO_OUT=$(ECO1_PNR) $(PNR) -log $(ECO1_PNR)/1_patch.log flow/eco1_patch.tcl > /dev/null \
	  || { tail -n 20 $(ECO1_PNR)/1_patch.log; exit 1; }

$(ECO1_PNR)/1_patch.def: $(ECO1_PNR)/1_patch.odb ;

$(ECO1_PNR)/2_round.md5: flow/eco1_round.tcl flow/eco1_place.tcl $(PNR_COMMON) $(ECO1_PNR)/1_patch.odb $(ECO1_PNR)/1_patch.spef FORCE
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_PNR)/2_round.odb: $(ECO1_PNR)/2_round.md5
	ECO_IN=$(ECO1_PNR)/1_patch ECO_OUT=$(ECO1_PNR)/2_round ECO_FINAL=$(ECO1_FINAL) \
	  $(PNR) -log $(ECO1_PNR)/2_round.log flow/eco1_round.tcl > /dev/null || { tail -n 20 $(ECO1_PNR)/2_round.log; exit 1; }

$(ECO1_FINAL)/$(TOP).odb $(ECO1_FINAL)/$(TOP).def $(ECO1_FINAL)/$(TOP).v: $(ECO1_PNR)/2_round.odb ;

$(ECO1_FINAL)/$(TOP).gds: $(ECO1_FINAL)/$(TOP).def flow/merge_gds.py
	$(call merge_gds,$<,$@)

# final timing on sign-off's extraction, and the changed paths before and after at both corners
$(ECO1_PNR)/3_report.log: flow/eco1_report.tcl $(ECO1_FINAL)/$(TOP).odb $(ECO1_FINAL)/$(TOP).spef $(PNR_COMMON)
	FLOW_FINAL=$(ECO1_FINAL) $(PNR) -log $@.new flow/eco1_report.tcl > /dev/null || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

ECO1_PATHS := $(ECO1_DIR)/paths.txt
eco1-paths: $(ECO1_PATHS)

$(ECO1_PATHS): flow/eco1_paths.tcl $(ECO1_FINAL)/$(TOP).odb $(ECO1_FINAL)/$(TOP).spef $(BUILD)/final/$(TOP).spef
	rm -f $@.new
	for stage in release eco; do \
	  if [ $$stage = release ]; then db=$(BUILD)/final/$(TOP); else db=$(ECO1_FINAL)/$(TOP); fi; \
	  PATHS_DB=$$db.odb PATHS_SPEF=$$db.spef PATHS_STAGE=$$stage PATHS_REPORT=$@.new \
	    $(PNR) -log $(ECO1_DIR)/paths_$$stage.log flow/eco1_paths.tcl > /dev/null \
	    || { tail -n 20 $(ECO1_DIR)/paths_$$stage.log; exit 1; }; \
	done
	mv $@.new $@
	cat $@

eco1: $(ECO1_PNR)/3_report.log $(ECO1_FINAL)/$(TOP).gds $(ECO1_PATHS)
	$(MAKE) --no-print-directory $(ECO1_PNR)/2_round.png

ECO1_VIEWS := VIEWS_DIR=$(ECO1_DIR)/views VIEW_FINAL_DIR=$(ECO1_FINAL) VIEW_FINAL_LOG=$(ECO1_PNR)/3_report.log
eco1-views: eco1
	$(MAKE) --no-print-directory views $(ECO1_VIEWS)

# the patched copy's bench alone, as CI runs it
ECO1_CI_CHECKS ?= lock,design,bench
signoff-eco1-function: eco1-copy
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --only $(ECO1_CI_CHECKS) --out $(ECO1_DIR)/signoff/function

# the project's checks on the ECO's layout and patched RTL, then the ECO's whole sign-off

signoff-eco1: eco1-views eco1-synth
	$(MAKE) --no-print-directory check-gds FINAL_GDS=$(ECO1_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory check-vt VT_DESIGN=$(ECO1_FINAL)/$(TOP).v
	mkdir -p $(ECO1_DIR)/checks/scan $(ECO1_DIR)/checks/xcheck
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO1_FINAL)/$(TOP).v SCAN_DIR=$(ECO1_DIR)/checks/scan
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO1_COPY)/rtl XCHECK_DIR=$(ECO1_DIR)/checks/xcheck
	$(MAKE) --no-print-directory check-views-faults $(ECO1_VIEWS) VIEWS_FAULTS_DIR=$(ECO1_DIR)/checks/faults/views
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_DIR)/signoff/$(TOP)_eco1
