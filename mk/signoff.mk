# sign-off runs; each run gets its own folder, since a run empties it
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS   ?= 8
SIGNOFF_FLAGS  ?=
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff signoff-function early slack
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

early: $(BUILD)/pnr/5_gplace.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/early

slack:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack,electrical --out $(BUILD)/signoff/slack

signoff: eco views
	$(MAKE) --no-print-directory check-floorplan check-gds check-vt scan-shift xcheck check-views-faults
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)
