SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build/flow
LOGS := $(BUILD)/logs
THREADS := 8
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
SETTINGS := flow/settings.tcl

# The RTL list comes from design.json when it names one; SRAM models are simulation only.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("macros/")))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif

.PHONY: picture all synth floorplan pdn scan global_place place flow-ci ci-flow check-floorplan check-floorplan-bad clean-flow FORCE

all: place

# STAGE INPUTS
# A stage reruns only when the content of its inputs changes: its .md5 file is rewritten only then.
# settings_of prints the named sections of the settings file.
settings_of = awk -v keep='$(1)' 'BEGIN { n = split(keep, names, "|"); for (i = 1; i <= n; i++) want[names[i]] = 1 } /^\# [A-Z ]+$$/ { section = substr($$0, 3) } section in want' $(SETTINGS)

define inputs
$(BUILD)/$(1).md5: $(2) FORCE
	@mkdir -p $(LOGS)
	@{ md5sum $(2); $$(call settings_of,$(3)) | md5sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call inputs,synth,$(RTL_FILES) flow/synth.tcl flow/abc_speed.script $(wildcard design.json),COMMON|SYNTHESIS))
$(eval $(call inputs,floorplan,$(BUILD)/synth.v flow/floorplan.tcl,COMMON|FLOORPLAN))
$(eval $(call inputs,pdn,$(BUILD)/floorplan.odb flow/pdn.tcl,COMMON|FLOORPLAN|POWER GRID))
$(eval $(call inputs,scan,$(BUILD)/pdn.odb flow/scan.tcl,COMMON|SYNTHESIS|SCAN))
$(eval $(call inputs,global_place,$(BUILD)/scan.odb flow/global_place.tcl constraints/teasel_cwe_func.sdc,COMMON|PLACEMENT))
$(eval $(call inputs,place,$(BUILD)/global_place.odb flow/place.tcl constraints/teasel_cwe_func.sdc,COMMON|SCAN|PLACEMENT))

# STAGES
run_stage = start=$$(date +%s); \
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 20 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"

$(BUILD)/synth.v: $(BUILD)/synth.md5
	@$(call run_stage,SYNTH_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl,synth)
	@grep -m1 -E 'cells$$' $(BUILD)/synth_stat.txt | awk '{ print "synth: " $$1 " cells" }'

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.md5
	@$(call run_stage,$(OPENROAD) flow/floorplan.tcl,floorplan)
	@grep -E '^(outline|utilization):' $(LOGS)/floorplan.log

$(BUILD)/pdn.odb: $(BUILD)/pdn.md5
	@$(call run_stage,$(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD)/scan.odb: $(BUILD)/scan.md5
	@$(call run_stage,$(OPENROAD) flow/scan.tcl,scan)
	@grep -E '^scan:' $(LOGS)/scan.log

$(BUILD)/global_place.odb: $(BUILD)/global_place.md5
	@$(call run_stage,$(OPENROAD) flow/global_place.tcl,global_place)
	@grep -E '^(worst slack|tns)' $(LOGS)/global_place.log

$(BUILD)/placed.odb: $(BUILD)/place.md5
	@$(call run_stage,$(OPENROAD) flow/place.tcl,place)
	@grep -E '^(Design area|worst slack|tns)' $(LOGS)/place.log

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/placed.odb

# CI
# The CI flow runs through placement, then fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
flow-ci: $(BUILD)/placed.odb
	@$(call run_stage,$(OPENROAD) flow/ci_check.tcl,ci_check)
	@if grep -E 'STA-0(349|35[0-9]|36[0-6]|471)|unconstrained endpoint' $(LOGS)/ci_check.log $(LOGS)/global_place.log $(LOGS)/place.log; then \
		echo "flow-ci: constraint warnings above"; exit 1; fi
	@grep -E '^ci:' $(LOGS)/ci_check.log

ci-flow: flow-ci

check-floorplan: $(BUILD)/placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The wrong pin plan in tests/cases must be refused.
check-floorplan-bad: $(BUILD)/placed.odb
	@if CHECK_SETTINGS="$(SETTINGS) tests/cases/transport_on_south.tcl" $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: the wrong pin plan passed"; exit 1; fi
	@grep -E '^FAIL' $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: refused as expected"

# The README's picture of the placed design.
picture: $(BUILD)/placed.odb
	$(OPENROAD) flow/picture.tcl

clean-flow:
	rm -rf $(BUILD)

-include model/model.mk
