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

.PHONY: signoff picture all synth floorplan pdn scan global_place stitch place cts cts_repair global_route detail_route route_extract route_repair route_slew route_eco route_registers route_clock route_hold route_close final gds views flow-ci ci-flow check-floorplan check-floorplan-bad clean-flow FORCE

all: place

# STAGE INPUTS
# A stage reruns only when the content of its inputs changes: its .md5 file is rewritten only then.
# settings_of prints the named sections of the settings file.
settings_of = awk -v keep='$(1)' 'BEGIN { n = split(keep, names, "|"); for (i = 1; i <= n; i++) want[names[i]] = 1 } /^\# [A-Z ]+$$/ { section = substr($$0, 3) } NF && section in want' $(SETTINGS)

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
$(eval $(call inputs,stitch,$(BUILD)/global_place.odb flow/stitch.tcl,COMMON|SCAN))
$(eval $(call inputs,place,$(BUILD)/stitch.odb flow/place.tcl flow/clock_groups.tcl constraints/teasel_cwe_func.sdc,COMMON|SCAN|PLACEMENT|CLOCK PLAN))
$(eval $(call inputs,cts,$(BUILD)/placed.odb flow/cts.tcl flow/clock_groups.tcl constraints/teasel_cwe_func.sdc,COMMON|SCAN|PLACEMENT|CLOCK PLAN|CLOCK TREE))
$(eval $(call inputs,cts_repair,$(BUILD)/cts.odb flow/cts_repair.tcl constraints/teasel_cwe_func.sdc,COMMON|PLACEMENT|CLOCK PLAN|CLOCK TREE))
$(eval $(call inputs,global_route,$(BUILD)/cts_repaired.odb flow/global_route.tcl constraints/teasel_cwe_func.sdc,COMMON|SCAN|PLACEMENT|CLOCK PLAN|CLOCK TREE|ROUTING))
$(eval $(call inputs,detail_route,$(BUILD)/global_route.odb flow/detail_route.tcl flow/route_common.tcl,COMMON|PLACEMENT|ROUTING|DETAILED ROUTE))
$(eval $(call inputs,route_extract,$(BUILD)/route.odb flow/route_extract.tcl,COMMON|ROUTING))
$(eval $(call inputs,route_repair,$(BUILD)/route.odb $(BUILD)/route.spef flow/route_repair.tcl flow/route_common.tcl constraints/teasel_cwe_func.sdc,COMMON|PLACEMENT|CLOCK TREE|ROUTING|DETAILED ROUTE))
$(eval $(call inputs,route_slew,$(BUILD)/route.odb $(BUILD)/route.spef flow/route_slew.tcl flow/route_common.tcl constraints/teasel_cwe_func.sdc,COMMON|PLACEMENT|CLOCK TREE|ROUTING|DETAILED ROUTE))
$(eval $(call inputs,route_eco,$(BUILD)/route_slew.odb $(BUILD)/route_slew.spef flow/route_eco.tcl flow/route_common.tcl constraints/teasel_cwe_func.sdc,COMMON|PLACEMENT|CLOCK TREE|ROUTING|DETAILED ROUTE))
$(eval $(call inputs,route_registers,$(BUILD)/route_eco.odb $(BUILD)/route_eco.spef flow/route_registers.tcl flow/route_common.tcl constraints/teasel_cwe_func.sdc,COMMON|ROUTING|DETAILED ROUTE))
$(eval $(call inputs,route_clock,$(BUILD)/route_registers.odb $(BUILD)/route_eco.spef flow/route_clock.tcl flow/route_common.tcl constraints/teasel_cwe_func.sdc,COMMON|PLACEMENT|CLOCK TREE|ROUTING|DETAILED ROUTE))
$(eval $(call inputs,route_hold,$(BUILD)/route_clock.odb $(BUILD)/route_clock.spef flow/route_hold.tcl flow/route_common.tcl flow/slew_repair.tcl constraints/teasel_cwe_func.sdc,COMMON|PLACEMENT|CLOCK TREE|ROUTING|DETAILED ROUTE))
$(eval $(call inputs,route_close,$(BUILD)/route_hold.odb $(BUILD)/route_hold.spef $(BUILD)/route_hold_drc.rpt flow/route_close.tcl flow/route_common.tcl flow/slew_repair.tcl constraints/teasel_cwe_func.sdc,COMMON|PLACEMENT|CLOCK TREE|ROUTING|DETAILED ROUTE))
$(eval $(call inputs,final,$(BUILD)/route_close.odb flow/final.tcl flow/route_common.tcl constraints/teasel_cwe_func.sdc,COMMON|ROUTING))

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

$(BUILD)/stitch.odb: $(BUILD)/stitch.md5
	@$(call run_stage,$(OPENROAD) flow/stitch.tcl,stitch)
	@grep -E '^scan:' $(LOGS)/stitch.log | tail -n 2

$(BUILD)/placed.odb: $(BUILD)/place.md5
	@$(call run_stage,$(OPENROAD) flow/place.tcl,place)
	@grep -E '^(Design area|worst slack|tns)' $(LOGS)/place.log

$(BUILD)/cts.odb: $(BUILD)/cts.md5
	@$(call run_stage,$(OPENROAD) flow/cts.tcl,cts)
	@grep -E '^cts: (clk register|[0-9]+ clock gate)' $(LOGS)/cts.log

$(BUILD)/cts_repaired.odb: $(BUILD)/cts_repair.md5
	@$(call run_stage,$(OPENROAD) flow/cts_repair.tcl,cts_repair)
	@grep -E '^(Design area|worst slack|tns)' $(LOGS)/cts_repair.log

$(BUILD)/global_route.odb: $(BUILD)/global_route.md5
	@$(call run_stage,$(OPENROAD) flow/global_route.tcl,global_route)
	@grep -E '^(Design area|worst slack|tns)|Total overflow|GRT-0101' $(LOGS)/global_route.log | tail -n 6

$(BUILD)/route.odb: $(BUILD)/detail_route.md5
	@$(call run_stage,$(OPENROAD) flow/detail_route.tcl,detail_route)
	@grep -E 'Number of violations|antenna violations' $(LOGS)/detail_route.log | tail -n 2

$(BUILD)/route.spef: $(BUILD)/route_extract.md5
	@$(call run_stage,$(OPENROAD) flow/route_extract.tcl,route_extract)

# The route repair stage (a repair on the extraction, a new global route of every signal net and a
# repair on its estimate) is no longer on the way to the final database: route_eco starts from the
# detailed route. It stays as a target of its own (doc/plan.rst, Implementation flow).
$(BUILD)/route_repaired.odb: $(BUILD)/route_repair.md5
	@$(call run_stage,$(OPENROAD) flow/route_repair.tcl,route_repair)
	@grep -E '^route_repair:|^(worst slack|tns)|Number of violations' $(LOGS)/route_repair.log | tail -n 8

# The route repair stage writes its extraction beside its database.
$(BUILD)/route_repaired.spef: $(BUILD)/route_repaired.odb ;

$(BUILD)/route_slew.odb: $(BUILD)/route_slew.md5
	@$(call run_stage,$(OPENROAD) flow/route_slew.tcl,route_slew)
	@grep -E '^route_slew:|^(worst slack|tns)|Number of violations|RSZ-00' $(LOGS)/route_slew.log | tail -n 16

# The slew stage writes its extraction beside its database.
$(BUILD)/route_slew.spef: $(BUILD)/route_slew.odb ;

$(BUILD)/route_eco.odb: $(BUILD)/route_eco.md5
	@$(call run_stage,$(OPENROAD) flow/route_eco.tcl,route_eco)
	@grep -E '^route_eco:|^(worst slack|tns)|Number of violations' $(LOGS)/route_eco.log | tail -n 16

# The route ECO stage writes its extraction beside its database.
$(BUILD)/route_eco.spef: $(BUILD)/route_eco.odb ;

$(BUILD)/route_registers.odb: $(BUILD)/route_registers.md5
	@$(call run_stage,$(OPENROAD) flow/route_registers.tcl,route_registers)
	@grep -E '^route_registers:' $(LOGS)/route_registers.log | tail -n 12

$(BUILD)/route_clock.odb: $(BUILD)/route_clock.md5
	@$(call run_stage,$(OPENROAD) flow/route_clock.tcl,route_clock)
	@grep -E '^route_clock:|^(worst slack|tns)|Number of violations' $(LOGS)/route_clock.log | tail -n 20

# The clock stage writes its extraction beside its database.
$(BUILD)/route_clock.spef: $(BUILD)/route_clock.odb ;

$(BUILD)/route_hold.odb: $(BUILD)/route_hold.md5
	@$(call run_stage,$(OPENROAD) flow/route_hold.tcl,route_hold)
	@grep -E '^route_hold:|^(worst slack|tns)|Number of violations' $(LOGS)/route_hold.log | tail -n 20

# The hold stage writes its extraction and its router report beside its database.
$(BUILD)/route_hold.spef $(BUILD)/route_hold_drc.rpt: $(BUILD)/route_hold.odb ;

# The closing rounds: each session judges the last route's extraction and router report, and one
# that mends writes route_close_N; the last round only reports. Arguments: the folder, the stage
# that the first round reads and the environment of the sessions.
CLOSE_ROUNDS := 3
define close_rounds
rm -f $(1)/route_close_*; from=$(2); \
for round in $$(seq 1 $$(( $(CLOSE_ROUNDS) + 1 ))); do \
	last=0; if [ $$round -gt $(CLOSE_ROUNDS) ]; then last=1; fi; \
	$(call run_stage,$(3) CLOSE_LAST=$$last CLOSE_FROM=$$from CLOSE_ROUND=$$round $(OPENROAD) flow/route_close.tcl,route_close_$$round); \
	grep -E '^route_close_[0-9]+: ([a-z_0-9]+: setup|closed|not closed|[0-9]+ cells)|Number of violations' $(LOGS)/route_close_$$round.log | tail -n 4; \
	[ -f $(1)/route_close_$$round.odb ] || break; \
	from=route_close_$$round; \
done; \
cp $(1)/$$from.odb $(1)/route_close.odb; cp $(1)/$$from.spef $(1)/route_close.spef
endef

$(BUILD)/route_close.odb: $(BUILD)/route_close.md5
	@$(call close_rounds,$(BUILD),route_hold,)

$(BUILD)/final.odb: $(BUILD)/final.md5
	@$(call run_stage,$(OPENROAD) flow/final.tcl,final)
	@grep -E '^(Design area|worst slack|tns)' $(LOGS)/final.log

# GDS
# KLayout reads the LEF files relative to the DEF's folder, so the technology file is written there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The same recipe streams the ECO's database from its own folder.
ECO := build/eco
$(BUILD)/final.gds $(ECO)/final.gds: %/final.gds: %/final.odb
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $*/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $* > $(LOGS)/gds.log 2>&1
	@$(call run_stage,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=teasel_cwe -rd in_def=$*/final.def -rd in_files="$(CELL_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$*/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py,gds_merge)
	@if grep -E '\[ERROR\]' $(LOGS)/gds_merge.log; then rm -f $@; exit 1; fi

# HAND-OFF VIEWS
VIEWS := $(BUILD)/views
$(VIEWS)/teasel_cwe_slow.lib: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	@$(call run_stage,VIEW_CORNER=slow $(OPENROAD) flow/views.tcl,views_slow)

$(VIEWS)/teasel_cwe_fast.lib: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	@$(call run_stage,VIEW_CORNER=fast $(OPENROAD) flow/views.tcl,views_fast)

views: $(VIEWS)/teasel_cwe_slow.lib $(VIEWS)/teasel_cwe_fast.lib $(BUILD)/final.gds
	@cp constraints/teasel_cwe_func.sdc constraints/teasel_cwe_shift.sdc $(VIEWS)/
	@cp $(BUILD)/final.gds $(VIEWS)/teasel_cwe.gds
	@$(call run_stage,CHECK_LEF=$(VIEWS)/teasel_cwe.lef $(OPENROAD) scripts/check_floorplan.tcl,check_views)
	@grep -E '^(FAIL|PASS LEF|PASS every port)' $(LOGS)/check_views.log
	@ls $(VIEWS)

# SIGN-OFF
# Rebuilds every stage to GDS and the views, runs the sign-off command and the project's own checks,
# and fails when any of them fails. Each step runs even when an earlier one failed.
signoff: views
	@status=0; \
	signoff run signoff/teasel_cwe.toml > build/signoff.log 2>&1 || status=1; \
	tail -n 1 build/signoff.log; \
	for check in reset-sim scan-flush figures; do \
		$(MAKE) -s $$check DB=$(BUILD)/final.odb > build/$$check.log 2>&1 || { status=1; echo "$$check: FAILED"; }; \
		tail -n 1 build/$$check.log; \
	done; \
	$(MAKE) -s eco-signoff || status=1; \
	exit $$status

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global_place: $(BUILD)/global_place.odb
stitch: $(BUILD)/stitch.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
cts_repair: $(BUILD)/cts_repaired.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/route.odb
route_extract: $(BUILD)/route.spef
route_slew: $(BUILD)/route_slew.odb
route_repair: $(BUILD)/route_repaired.odb
route_eco: $(BUILD)/route_eco.odb
route_registers: $(BUILD)/route_registers.odb
route_clock: $(BUILD)/route_clock.odb
route_hold: $(BUILD)/route_hold.odb
route_close: $(BUILD)/route_close.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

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

# The wrong pin plan and the wrong scan plan in tests/cases must each be refused.
BAD_PLANS := tests/cases/transport_on_south.tcl tests/cases/chains_all_on_clk.tcl
check-floorplan-bad: $(BUILD)/placed.odb
	@for plan in $(BAD_PLANS); do \
		name=$$(basename $$plan .tcl); \
		if CHECK_SETTINGS="$(SETTINGS) $$plan" $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_$$name.log 2>&1; then \
			echo "check-floorplan-bad: $$plan passed"; exit 1; fi; \
		grep -E '^FAIL' $(LOGS)/check_floorplan_$$name.log; \
		echo "check-floorplan-bad: $$plan refused as expected"; \
	done

# The README's picture: the routed design once it exists, else the placed one. OpenROAD writes its
# DEF, and KLayout draws that from the LEF outlines without the supply nets, M8 and M9.
picture: $(BUILD)/placed.odb
	@stage=placed; picture=runs/placed.png; \
	if [ -f $(BUILD)/final.odb ]; then stage=final; picture=runs/routed.png; fi; \
	$(call run_stage,PICTURE_DB=$(BUILD)/$$stage.odb PICTURE_DEF=$(BUILD)/picture.def $(OPENROAD) flow/picture.tcl,picture_def); \
	$(call run_stage,$(PYTHON_EXE) flow/picture.py $(BUILD)/picture.def $$picture $(KLAYOUT_LEFS),picture); \
	echo "picture: $$picture from $$stage.odb, $$(du -k $$picture | cut -f 1) kB"

clean-flow:
	rm -rf $(BUILD)

# ECO FOR THE REVISED PIN PLAN
# The ECO starts from the routed base database and writes build/eco, with its logs there.
ECO_SETTINGS := eco/settings.tcl eco/ports.tcl constraints/teasel_cwe_func.sdc
ECO_VIEWS := $(ECO)/views
ECO_CHECK := CHECK_SETTINGS="$(SETTINGS) eco/settings.tcl"
$(ECO)/eco_placed.odb $(ECO)/eco_routed.odb $(ECO)/eco_hold.odb $(ECO)/route_close.odb $(ECO)/final.odb $(ECO)/final.gds $(ECO_VIEWS)/teasel_cwe_slow.lib $(ECO_VIEWS)/teasel_cwe_fast.lib eco-views check-floorplan-eco check-floorplan-eco-bad eco-signoff: private LOGS := $(ECO)/logs

.PHONY: eco eco-views eco-signoff check-floorplan-eco check-floorplan-eco-bad

$(ECO)/eco_placed.odb: $(BUILD)/final.odb eco/eco_place.tcl $(ECO_SETTINGS) flow/settings.tcl flow/route_common.tcl
	@mkdir -p $(LOGS)
	@$(call run_stage,$(OPENROAD) eco/eco_place.tcl,eco_place)
	@grep -E '^eco:' $(LOGS)/eco_place.log

$(ECO)/eco_routed.odb: $(ECO)/eco_placed.odb eco/eco_route.tcl $(ECO_SETTINGS) flow/route_common.tcl
	@$(call run_stage,$(OPENROAD) eco/eco_route.tcl,eco_route)
	@grep -E '^eco:|Number of violations' $(LOGS)/eco_route.log | tail -n 12

$(ECO)/eco_hold.odb: $(ECO)/eco_routed.odb eco/eco_hold.tcl eco/in_place.tcl $(ECO_SETTINGS) flow/route_common.tcl flow/slew_repair.tcl
	@$(call run_stage,$(OPENROAD) eco/eco_hold.tcl,eco_hold)
	@grep -E '^eco_hold:|Number of violations' $(LOGS)/eco_hold.log | tail -n 12

# The ECO's closing rounds keep the base's placement.
$(ECO)/route_close.odb: $(ECO)/eco_hold.odb flow/route_close.tcl eco/in_place.tcl $(ECO_SETTINGS) flow/route_common.tcl flow/slew_repair.tcl
	@$(call close_rounds,$(ECO),eco_hold,CLOSE_ECO=1)

$(ECO)/final.odb: $(ECO)/route_close.odb flow/final.tcl
	@$(call run_stage,FINAL_BUILD=$(ECO) $(OPENROAD) flow/final.tcl,final)

eco: $(ECO)/final.gds

$(ECO_VIEWS)/teasel_cwe_slow.lib: $(ECO)/final.odb flow/views.tcl
	@mkdir -p $(ECO_VIEWS)
	@$(call run_stage,VIEW_BUILD=$(ECO) VIEW_CORNER=slow $(OPENROAD) flow/views.tcl,views_slow)

$(ECO_VIEWS)/teasel_cwe_fast.lib: $(ECO)/final.odb flow/views.tcl
	@mkdir -p $(ECO_VIEWS)
	@$(call run_stage,VIEW_BUILD=$(ECO) VIEW_CORNER=fast $(OPENROAD) flow/views.tcl,views_fast)

eco-views: $(ECO_VIEWS)/teasel_cwe_slow.lib $(ECO_VIEWS)/teasel_cwe_fast.lib $(ECO)/final.gds
	@cp constraints/teasel_cwe_func.sdc constraints/teasel_cwe_shift.sdc $(ECO_VIEWS)/
	@cp $(ECO)/final.gds $(ECO_VIEWS)/teasel_cwe.gds
	@$(call run_stage,$(ECO_CHECK) CHECK_LEF=$(ECO_VIEWS)/teasel_cwe.lef $(OPENROAD) scripts/check_floorplan.tcl,check_views)
	@grep -E '^(FAIL|PASS LEF|PASS every port)' $(LOGS)/check_views.log
	@ls $(ECO_VIEWS)

check-floorplan-eco: $(ECO)/final.odb
	$(ECO_CHECK) $(OPENROAD) scripts/check_floorplan.tcl

# A revised plan that leaves the B channel on the notch must be refused.
check-floorplan-eco-bad: $(ECO)/final.odb
	@if $(ECO_CHECK:%"=%) tests/cases/write_channel_left_on_notch.tcl" $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-eco-bad: the wrong revised plan passed"; exit 1; fi
	@grep -E '^FAIL' $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-eco-bad: refused as expected"

# The ECO's sign-off runs after the base's, from the signoff target. Each of its steps runs even
# when an earlier one failed.
eco-signoff: eco-views
	@status=0; \
	signoff run signoff/teasel_cwe_eco.toml --out $(ECO)/signoff > $(ECO)/signoff.log 2>&1 || status=1; \
	tail -n 1 $(ECO)/signoff.log; \
	$(MAKE) -s check-floorplan-eco > $(LOGS)/check_floorplan.log 2>&1 || { status=1; echo "check-floorplan-eco: FAILED"; }; \
	tail -n 1 $(LOGS)/check_floorplan.log; \
	exit $$status


-include model/model.mk
-include scripts/checks.mk
