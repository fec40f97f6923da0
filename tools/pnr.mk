# place and route: each stage is redone when the content of its inputs changes
PNR_DIR     := $(BUILD)/pnr
TECH_DIR    := $(BUILD)/tech
TECH_LEF    := $(TECH_DIR)/asap7_tech_7layer.lef
PNR_THREADS := 8
PNR         := laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_COMMON  := flow/settings.tcl flow/open.tcl flow/design.tcl $(TECH_LEF) $(wildcard constraints/*.sdc)

.PHONY: floorplan gplace place FORCE
FORCE:

floorplan: $(PNR_DIR)/3_pdn.odb
gplace: $(PNR_DIR)/5_gplace.odb
place: $(PNR_DIR)/7_place.odb $(PNR_DIR)/7_place.png

# $(1) stage, $(2) its inputs besides the script and the common files
define pnr_stage
$(PNR_DIR)/$(1).md5: flow/$(1).tcl $(PNR_COMMON) $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum flow/$(1).tcl $(PNR_COMMON) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).md5
	$(PNR) -log $(PNR_DIR)/$(1).log flow/$(1).tcl > /dev/null || { tail -n 20 $(PNR_DIR)/$(1).log; exit 1; }

$(PNR_DIR)/$(1).def: $(PNR_DIR)/$(1).odb ;
endef

$(eval $(call pnr_stage,2_floorplan,$(BUILD)/synth/$(TOP).synth.v))
$(eval $(call pnr_stage,3_pdn,$(PNR_DIR)/2_floorplan.odb))
$(eval $(call pnr_stage,4_scan_swap,$(PNR_DIR)/3_pdn.odb))
$(eval $(call pnr_stage,5_gplace,$(PNR_DIR)/4_scan_swap.odb))
$(eval $(call pnr_stage,6_scan_stitch,$(PNR_DIR)/5_gplace.odb))
$(eval $(call pnr_stage,7_place,$(PNR_DIR)/6_scan_stitch.odb))
