# CFR engine build

include tools/tools.mk

TOP := cfr
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
MUTANTS ?= 1

# VARIANT=step_scale builds release 1.1, the step-scale ECO on the 1.0 layout, in a build folder of its own from a
# patched copy of the sources (eco/eco.mk). VARIANT=1g25 builds the 1.25 GHz grade of release 1.2: the whole flow
# from a copy of the 1.1 sources with its own clocks (grade/patch), and the grade's layout settings (grade/settings.tcl).
# VARIANT=low_power builds the low-power part of release 1.3: the whole flow from a copy of the 1.1 sources with the
# SRAM clocks gated (low_power/patch), and the part's layout settings (low_power/settings.tcl). VARIANT=1g25_low_power
# builds the low-power 1.25 GHz grade of release 1.4: the grade's copy with the SRAM clocks gated as in 1.3, and its
# own layout settings (grade_low_power/settings.tcl). VARIANT=1g25_low_power_spares builds the spare-cell part of
# release 1.6: the low-power grade's copy and settings, with a field of spare cells (spares/settings.tcl).
# VARIANT=1g25_low_power_stop_event builds release 1.7: a metal-only ECO on the 1.6 routed layout that adds the
# STOPPED event through spare cells, from the 1.6 copy with the change's patches (stop_event/stop_event.mk).
# VARIANT=1g25_low_power_packed builds the packed part of release 1.8: the 1.7 copy with the tone and twiddle tables
# in smaller memories (packed/patch), laid out whole in an outline of its own with the spare field (packed/settings.tcl).
VARIANT ?=
CONSTRAINTS := constraints
FLOW_SETTINGS :=
CTS_DATA :=
SPARE_SETTINGS :=
SPARE_FIELD :=
MACRO_PLAN :=
SYNTH_MACROS :=
HANDOFF_NAME := cfr
ifeq ($(VARIANT),)
BUILD_DIR := build/cfr
DESIGN := design.json
SIGNOFF_NAME := cfr
else ifeq ($(VARIANT),step_scale)
BUILD_DIR := build/cfr_step_scale
DESIGN := $(BUILD_DIR)/src/design.json
SIGNOFF_NAME := cfr_step_scale
else ifeq ($(VARIANT),1g25)
BUILD_DIR := build/cfr_1g25
DESIGN := $(BUILD_DIR)/src/design.json
SIGNOFF_NAME := cfr_1g25
CONSTRAINTS := $(BUILD_DIR)/src/constraints
FLOW_SETTINGS := grade/settings.tcl
HANDOFF_NAME := cfr_1g25
else ifeq ($(VARIANT),low_power)
BUILD_DIR := build/cfr_low_power
DESIGN := $(BUILD_DIR)/src/design.json
SIGNOFF_NAME := cfr_low_power
CONSTRAINTS := $(BUILD_DIR)/src/constraints
FLOW_SETTINGS := low_power/settings.tcl
CTS_DATA := low_power/sram_reference.txt
HANDOFF_NAME := cfr_low_power
else ifeq ($(VARIANT),1g25_low_power)
BUILD_DIR := build/cfr_1g25_low_power
DESIGN := $(BUILD_DIR)/src/design.json
SIGNOFF_NAME := cfr_1g25_low_power
CONSTRAINTS := $(BUILD_DIR)/src/constraints
FLOW_SETTINGS := grade_low_power/settings.tcl
HANDOFF_NAME := cfr_1g25_low_power
else ifeq ($(VARIANT),1g25_low_power_spares)
BUILD_DIR := build/cfr_1g25_low_power_spares
DESIGN := $(BUILD_DIR)/src/design.json
SIGNOFF_NAME := cfr_1g25_low_power_spares
CONSTRAINTS := $(BUILD_DIR)/src/constraints
FLOW_SETTINGS := spares/settings.tcl
SPARE_SETTINGS := grade/settings.tcl grade_low_power/settings.tcl
SPARE_FIELD := flow/spare_field.tcl
HANDOFF_NAME := cfr_1g25_low_power_spares
else ifeq ($(VARIANT),1g25_low_power_stop_event)
BUILD_DIR := build/cfr_1g25_low_power_stop_event
DESIGN := $(BUILD_DIR)/src/design.json
SIGNOFF_NAME := cfr_1g25_low_power_stop_event
CONSTRAINTS := $(BUILD_DIR)/src/constraints
FLOW_SETTINGS := spares/settings.tcl
SPARE_SETTINGS := grade/settings.tcl grade_low_power/settings.tcl
HANDOFF_NAME := cfr_1g25_low_power_stop_event
else ifeq ($(VARIANT),1g25_low_power_packed)
BUILD_DIR := build/cfr_1g25_low_power_packed
DESIGN := $(BUILD_DIR)/src/design.json
SIGNOFF_NAME := cfr_1g25_low_power_packed
CONSTRAINTS := $(BUILD_DIR)/src/constraints
FLOW_SETTINGS := packed/settings.tcl
SPARE_SETTINGS := grade/settings.tcl grade_low_power/settings.tcl spares/settings.tcl
SPARE_FIELD := flow/spare_field.tcl
MACRO_PLAN := packed/macro_plan.tcl
SYNTH_MACROS := fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
HANDOFF_NAME := cfr_1g25_low_power_packed
else
$(error VARIANT must be empty, step_scale, 1g25, low_power, 1g25_low_power, 1g25_low_power_spares, \
    1g25_low_power_stop_event or 1g25_low_power_packed)
endif
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SDC := $(CONSTRAINTS)/func.sdc
SHIFT_SDC := $(CONSTRAINTS)/shift.sdc
export BUILD_DIR PLATFORM_DIR THREADS SDC SHIFT_SDC FLOW_SETTINGS SYNTH_MACROS

B := $(BUILD_DIR)
STAMPS := $(B)/stamps
LOGS := $(B)/logs

# RTL as the design description lists it
design_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["$(1)"] or []))' 2>/dev/null)
RTL_FILES := $(call design_field,files)
RTL_INCLUDE := $(call design_field,inc)
export RTL_INCLUDE

# Stage inputs
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS) $(SPARE_SETTINGS) $(SDC) tools/tools.mk
SYNTH_INPUTS := $(DESIGN) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC)
FLOORPLAN_INPUTS := $(B)/1_synth.v flow/floorplan.tcl flow/macro_plan.tcl $(MACRO_PLAN) flow/scan_swap.tcl flow/pin_order.txt \
                    $(FLOW_COMMON)
POWER_INPUTS := $(B)/2_floorplan.odb flow/power.tcl $(FLOW_COMMON)
GPLACE_INPUTS := $(B)/3_power.odb flow/global_place.tcl flow/clone_registers.tcl flow/scan_stitch.tcl $(SPARE_FIELD) \
                 $(FLOW_COMMON)
PLACE_INPUTS := $(B)/4_gplace.odb flow/place.tcl $(FLOW_COMMON)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan power gplace place test ci tools-check ci-function ci-model ci-tests ci-transform ci-flow \
        ci-checks equiv early floorplan-check clean FORCE

all: gds views

# Renew a stage's stamp only when the content of its inputs or the tools change, so that make redoes the stage
# for a real change and not for a newer date
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(THREADS)'; echo '$(filter-out FORCE,$^)'; \
	   sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a layout stage and keep its log; a script without a folder is one of flow/
stage_script = $(if $(findstring /,$(1)),$(1),flow/$(1))
define layout_stage
	@echo "$(1): running $(call stage_script,$(2))"
	@$(PNR_RUN) $(LOGS)/$(1).log $(call stage_script,$(2)) > /dev/null 2>&1 || \
	    { tail -n 30 $(LOGS)/$(1).log; echo "$(1): FAIL, see $(LOGS)/$(1).log"; exit 1; }
	@test -s $@ || { echo "$(1): FAIL, $(call stage_script,$(2)) wrote no $@"; exit 1; }
	@echo "$(1): done"
endef

# Synthesis
synth: $(B)/1_synth.v

$(STAMPS)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(stamp)

$(B)/1_synth.v: $(STAMPS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "synth: FAIL, $(DESIGN) lists no RTL"; exit 1; }
	@echo "synth: $(words $(RTL_FILES)) files"
	@rm -rf $(B)/synth_stages
	@$(SYNTH_RUN) $(TOP) $(RTL_FILES) > $(LOGS)/1_synth.log 2>&1 || \
	    { tail -n 30 $(LOGS)/1_synth.log; echo "synth: FAIL, see $(LOGS)/1_synth.log"; exit 1; }
	@grep -E '$(SYNTH_SUMMARY)' $(LOGS)/1_synth.log || true
	@cat $(B)/reports/synth_units.txt

# Floorplan, power grid, global placement, placement
# Release 1.0 and the grade build these stages; the step-scale ECO starts from the 1.0 final database instead
# (eco/eco.mk), and the STOPPED-event ECO from the 1.6 one (stop_event/stop_event.mk).
ifeq ($(filter step_scale 1g25_low_power_stop_event,$(VARIANT)),)
floorplan: $(B)/2_floorplan.odb
power: $(B)/3_power.odb
gplace: $(B)/4_gplace.odb
place: $(B)/5_place.odb

$(STAMPS)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(stamp)

$(B)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call layout_stage,2_floorplan,floorplan.tcl)

$(STAMPS)/power.sum: $(POWER_INPUTS) FORCE
	$(stamp)

$(B)/3_power.odb: $(STAMPS)/power.sum
	$(call layout_stage,3_power,power.tcl)

$(STAMPS)/gplace.sum: $(GPLACE_INPUTS) FORCE
	$(stamp)

$(B)/4_gplace.odb: $(STAMPS)/gplace.sum
	$(call layout_stage,4_gplace,global_place.tcl)

$(STAMPS)/place.sum: $(PLACE_INPUTS) FORCE
	$(stamp)

$(B)/5_place.odb: $(STAMPS)/place.sum
	$(call layout_stage,5_place,place.tcl)

$(B)/4_gplace.def: $(B)/4_gplace.odb
$(B)/5_place.def $(B)/5_place.v: $(B)/5_place.odb

endif

# Tests and continuous integration
test: ci

# Run every step in two lanes side by side, skip those that need the layout when the flow failed, and count the
# results. Each lane holds about half of the time; the steps of one lane share no build folder with the other's.
CI_LANE_1 := ci-function ci-model ci-tests ci-transform ci-step-scale ci-stop-event ci-spares \
             ci-flow ci-checks equiv early floorplan-check
CI_LANE_2 := ci-grade ci-low-power ci-grade-low-power ci-packed
CI_STEPS := $(CI_LANE_1) $(CI_LANE_2)
CI_AFTER_FLOW := ci-checks equiv early floorplan-check
ci: tools-check
	@bash scripts/ci_lanes.sh build/ci '$(CI_AFTER_FLOW)' '$(CI_LANE_1)' '$(CI_LANE_2)'

tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "tools: FAIL, $$tool is not installed"; exit 1; }; \
	done

# Sign-off of the sources: lock, design.json, the testbench and coverage, with mutants unless MUTANTS=0
comma := ,
SIGNOFF_FUNCTION := lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)
ci-function:
	@echo "ci-function: signoff --only $(SIGNOFF_FUNCTION)"
	@signoff run signoff/cfr.toml --only $(SIGNOFF_FUNCTION) -j $(THREADS) --out build/signoff/ci-function

ci-model:
	@echo "ci-model: tests of the reference model"
	@python3 -m pytest -q -p no:cacheprovider model/; status=$$?; \
	if [ $$status -eq 5 ]; then echo "ci-model: no tests collected under model/"; status=0; fi; exit $$status

ci-tests:
	@echo "ci-tests: tests of the floorplan check and the project checks"
	@python3 -m pytest -q -p no:cacheprovider tests/

ci-transform:
	@echo "ci-transform: transform unit testbench"
	@bash scripts/run_transform_tb.sh

ci-flow: $(B)/5_place.odb

ci-checks: $(B)/5_place.odb
	@echo "ci-checks: constraints, placement and supplies"
	@$(PNR_RUN) $(LOGS)/ci_checks.log flow/ci_checks.tcl > /dev/null 2>&1 || \
	    { tail -n 30 $(LOGS)/ci_checks.log; echo "ci-checks: FAIL, see $(LOGS)/ci_checks.log"; exit 1; }
	@echo "ci-checks: PASS"

# Equivalence of the last netlist of the flow against the RTL
EQUIV_BUDGET ?= 600
EQUIV_NETLIST ?= $(if $(wildcard flow/place.tcl),$(B)/5_place.v,$(B)/1_synth.v)
equiv: $(EQUIV_NETLIST)
	@$(EQUIV_RUN) --top $(TOP) --netlist $(EQUIV_NETLIST) --stages $(B)/synth_stages --work $(B)/equiv \
	    --platform $(PLATFORM_DIR) $(addprefix --include ,$(RTL_INCLUDE)) --remove-port scan_out \
	    --threads $(THREADS) --budget $(EQUIV_BUDGET) --settings '$(FLOW_SETTINGS)' \
	    $(if $(filter 1g25_low_power_stop_event,$(VARIANT)),--rename $(B)/eco/register_names.txt \
	        --rename-from $(B)/1_synth.v) $(RTL_FILES)
ifneq ($(filter 1g25_low_power_spares 1g25_low_power_stop_event,$(VARIANT)),)
	@python3 scripts/check_spares.py unobservable --record $(SPARE_RECORD) --netlist $(EQUIV_NETLIST) \
	    --synth $(B)/1_synth.v --settings '$(FLOW_SETTINGS)' \
	    $(if $(filter 1g25_low_power_stop_event,$(VARIANT)),--eco-record $(ECO_RECORD))
endif

# Constraints and taps on the placed design
EARLY_DEF ?= $(B)/5_place.def
early: $(EARLY_DEF)
	@echo "early: signoff --early $(EARLY_DEF)"
	@signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) -j $(THREADS) --out build/signoff/early_$(SIGNOFF_NAME)

floorplan-check: $(B)/5_place.odb
	@echo "floorplan-check: scripts/check_floorplan.py"
	@python3 scripts/check_floorplan.py --settings '$(FLOW_SETTINGS)'

clean:
	rm -rf $(B)

FORCE:

# ---------------------------------------------------------------------------------------------------------------------
# Project checks beyond sign-off: Vt mix, register fanout, clock tree, scan shift and reset from X

CHECKS_DIR := $(B)/checks
CHECK_DEF ?= $(firstword $(wildcard $(B)/9_final.def) $(B)/5_place.def)
CHECK_NETLIST ?= $(firstword $(wildcard $(B)/9_final.v) $(B)/5_place.v)
CHAIN_LIST := $(B)/reports/scan_chains.txt
CLOCK_DB ?= $(B)/6_cts.odb
CLOCK_SPEF ?=
CLOCK_CORNERS := ss ff

.PHONY: checks vt-mix fanout clock-report scan-shift xcheck xcheck-final abstract-check checks-test

checks: vt-mix fanout clock-report scan-shift xcheck xcheck-final abstract-check handoff-sdc-check liberty-check \
        $(if $(filter low_power,$(VARIANT)),sram-arrival) \
        $(if $(filter 1g25_low_power_spares 1g25_low_power_stop_event 1g25_low_power_packed,$(VARIANT)),spare-check) \
        $(if $(filter 1g25_low_power_stop_event,$(VARIANT)),eco-scan-order)

vt-mix: $(CHECK_DEF)
	@python3 scripts/check_vt_mix.py $(CHECK_DEF) --settings '$(FLOW_SETTINGS)'

fanout: $(CHECK_NETLIST)
	@python3 scripts/check_fanout.py $(CHECK_NETLIST) --settings '$(FLOW_SETTINGS)'

# One layout tool session for each corner and mode, so that each reads a single Liberty corner
CLOCK_MODES := func shift
clock-report: $(CLOCK_DB)
	@mkdir -p $(LOGS)
	@failed=""; \
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    echo "clock-report: $(CLOCK_DB) at $$corner in $$mode mode"; \
	    sdc=$(SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	    CLOCK_DB=$(CLOCK_DB) CORNER=$$corner CLOCK_MODE=$$mode SDC=$$sdc SPEF=$(CLOCK_SPEF) \
	    CLOCK_REPORT=$(if $(CLOCK_REPORT_SUFFIX),$(B)/reports/clocks$(CLOCK_REPORT_SUFFIX)_$${mode}_$$corner.txt) \
	        $(PNR_RUN) $(LOGS)/clocks_$${mode}_$$corner.log flow/report_clocks.tcl > /dev/null 2>&1; status=$$?; \
	    grep -E '^(report_clocks: |Group |all |SRAM |ports: |exchange )' $(LOGS)/clocks_$${mode}_$$corner.log || true; \
	    if [ $$status -ne 0 ] || \
	       ! grep -q "^report_clocks: PASS at $$corner in $$mode mode" $(LOGS)/clocks_$${mode}_$$corner.log; then \
	        failed="$$failed $$mode/$$corner"; \
	    fi; \
	done; done; \
	if [ -n "$$failed" ]; then echo "clock-report: FAIL at$$failed, see $(LOGS)/clocks_*.log"; exit 1; fi; \
	echo "clock-report: PASS"

scan-shift: $(CHECK_NETLIST)
	@test -s $(CHAIN_LIST) || { echo "scan-shift: FAIL no chain list $(CHAIN_LIST)"; exit 1; }
	@SIM=$(SIM) bash tools/scan_shift.sh $(CHECK_NETLIST) $(CHAIN_LIST) $(CHECKS_DIR)/scan

# The parts with the STOPPED event must show bit 2 of EVENTS and IRQ_ENABLE in the reset check
XCHECK_EVENTS := $(if $(filter 1g25_low_power_stop_event 1g25_low_power_packed,$(VARIANT)),+stopped_event)

xcheck: $(B)/1_synth.v
	@SIM=$(SIM) bash tools/xcheck.sh $(B)/1_synth.v $(CHECKS_DIR)/xcheck $(XCHECK_EVENTS)

# The final netlist is read as it stands and never remade here, so that the check cannot start a layout run. It
# fails on a missing netlist. scan_out is left out, since each stitched chain ends on a flip-flop that need not have a
# reset.
XCHECK_FINAL_NETLIST ?= $(B)/9_final.v
XCHECK_FINAL_DIR ?= $(CHECKS_DIR)/xcheck_final
xcheck-final:
	@SIM=$(SIM) bash tools/xcheck.sh $(XCHECK_FINAL_NETLIST) $(XCHECK_FINAL_DIR) +scan_chains_stitched $(XCHECK_EVENTS)

# Four-state run of every bench run on the sources, with unknown values traced to the ports, SRAM pins and registers
XPROP_DIR ?= $(CHECKS_DIR)/xprop
.PHONY: xprop
xprop:
	@SIM=$(SIM) THREADS=$(THREADS) bash tools/xprop.sh $(DESIGN) $(XPROP_DIR)

# Compare the abstract with the final DEF, the GDS and the pin order, and those of the grade and the low-power part
# with the 1.1 abstract
ABSTRACT_REFERENCE := $(if $(filter 1g25 low_power,$(VARIANT)),build/cfr_step_scale/cfr.lef,$(if \
    $(filter 1g25_low_power 1g25_low_power_spares 1g25_low_power_stop_event,$(VARIANT)),build/cfr_1g25/cfr.lef))
abstract-check: $(B)/cfr.lef $(B)/9_final.def $(B)/9_final.gds
	@python3 scripts/check_abstract.py --lef $(B)/cfr.lef --def $(B)/9_final.def --gds $(B)/9_final.gds \
	    --pin-order flow/pin_order.txt --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(if $(ABSTRACT_REFERENCE),--same-pins-as $(ABSTRACT_REFERENCE))
ifeq ($(VARIANT),1g25_low_power)
	@cmp $(B)/cfr.lef build/cfr_1g25/cfr.lef && echo "abstract-check: the LEF equals 1.2's byte for byte" || \
	    { echo "abstract-check: FAIL the LEF differs from 1.2's build/cfr_1g25/cfr.lef"; exit 1; }
	@python3 scripts/check_macro_places.py --def $(B)/9_final.def --reference build/cfr_1g25/9_final.def \
	    --settings '$(FLOW_SETTINGS)'
endif
ifeq ($(VARIANT),1g25_low_power_spares)
	@cmp $(B)/cfr.lef build/cfr_1g25_low_power/cfr.lef && echo "abstract-check: the LEF equals 1.4's byte for byte" || \
	    { echo "abstract-check: FAIL the LEF differs from 1.4's build/cfr_1g25_low_power/cfr.lef"; exit 1; }
	@cmp flow/pin_order.txt build/cfr_1g25_low_power/handoff/cfr_1g25_low_power_pin_order.txt && \
	    echo "abstract-check: the pin order equals 1.4's byte for byte" || \
	    { echo "abstract-check: FAIL the pin order differs from 1.4's"; exit 1; }
	@python3 scripts/check_macro_places.py --def $(B)/9_final.def --reference build/cfr_1g25_low_power/9_final.def \
	    --settings '$(FLOW_SETTINGS)'
endif
ifeq ($(VARIANT),1g25_low_power_packed)
	@cmp flow/pin_order.txt $(STOP_EVENT_DIR)/handoff/cfr_1g25_low_power_stop_event_pin_order.txt && \
	    echo "abstract-check: the pin order equals 1.7's byte for byte" || \
	    { echo "abstract-check: FAIL the pin order differs from 1.7's"; exit 1; }
endif
ifeq ($(VARIANT),1g25_low_power_stop_event)
	@cmp $(B)/cfr.lef $(SPARES_DIR)/cfr.lef && echo "abstract-check: the LEF equals 1.6's byte for byte" || \
	    { echo "abstract-check: FAIL the LEF differs from 1.6's $(SPARES_DIR)/cfr.lef"; exit 1; }
	@cmp flow/pin_order.txt $(SPARES_DIR)/handoff/cfr_1g25_low_power_spares_pin_order.txt && \
	    echo "abstract-check: the pin order equals 1.6's byte for byte" || \
	    { echo "abstract-check: FAIL the pin order differs from 1.6's"; exit 1; }
	@python3 scripts/check_macro_places.py --def $(B)/9_final.def --reference $(SPARES_DIR)/9_final.def \
	    --settings '$(FLOW_SETTINGS)'
endif

# The low-power grade's SRAM arrivals and hold cells, register skew and exchange offset beside 1.2's final reports,
# the spare-cell part's beside 1.4's, and the STOPPED-event part's beside 1.6's
SRAM_REPORT_REFERENCE := $(if $(filter 1g25_low_power_spares,$(VARIANT)),build/cfr_1g25_low_power,$(if \
    $(filter 1g25_low_power_stop_event,$(VARIANT)),build/cfr_1g25_low_power_spares,$(if \
    $(filter 1g25_low_power_packed,$(VARIANT)),build/cfr_1g25_low_power_stop_event,build/cfr_1g25)))
SRAM_REPORT_LABEL := $(if $(filter 1g25_low_power_spares,$(VARIANT)),1.4,$(if \
    $(filter 1g25_low_power_stop_event,$(VARIANT)),1.6,$(if $(filter 1g25_low_power_packed,$(VARIANT)),1.7,1.2)))
# The packed part's SRAMs differ from 1.7's, so the report compares those that both have and lists the others
SRAM_REPORT_OPTIONS := $(if $(filter 1g25_low_power_packed,$(VARIANT)),--settings $(FLOW_SETTINGS) \
    --reference-settings spares/settings.tcl --partial)
.PHONY: sram-report
sram-report:
	@python3 scripts/sram_report.py --ss $(B)/reports/clocks_ss.txt --ff $(B)/reports/clocks_ff.txt \
	    --reference-ss $(SRAM_REPORT_REFERENCE)/reports/clocks_ss.txt \
	    --reference-ff $(SRAM_REPORT_REFERENCE)/reports/clocks_ff.txt --label $(SRAM_REPORT_LABEL) \
	    $(SRAM_REPORT_OPTIONS)

# The parts with a spare field
SPARE_VARIANTS := 1g25_low_power_spares 1g25_low_power_stop_event 1g25_low_power_packed

# The spare field against its insertion record on the final layout, and against the ECO's record of the spares
# that it used
SPARE_RECORD := $(B)/reports/spare_cells.txt
ECO_RECORD := $(B)/reports/eco_spares.txt
.PHONY: spare-check
spare-check:
	@python3 scripts/check_spares.py layout --record $(SPARE_RECORD) --def $(B)/9_final.def --netlist $(B)/9_final.v \
	    --chains $(CHAIN_LIST) --settings '$(FLOW_SETTINGS)' \
	    $(if $(filter 1g25_low_power_stop_event,$(VARIANT)),--eco-record $(ECO_RECORD))

# The low-power part's SRAM clock arrivals and hold cells against release 1.1's, from the functional clock reports
SRAM_REFERENCE := low_power/sram_reference.txt
.PHONY: sram-arrival
sram-arrival:
	@test -s $(B)/reports/clocks_ss.txt -a -s $(B)/reports/clocks_ff.txt || \
	    { echo "sram-arrival: FAIL no functional clock reports in $(B)/reports, run make clock-report first"; exit 1; }
	@python3 scripts/sram_reference.py compare --reference $(SRAM_REFERENCE) --ss $(B)/reports/clocks_ss.txt \
	    --ff $(B)/reports/clocks_ff.txt

checks-test:
	@echo "checks-test: tests of the project checks"
	@python3 -m pytest -q tests/test_own_checks.py

# ---------------------------------------------------------------------------------------------------------------------
# Clock tree, routing, final checks, GDS and hand-off views

CTS_INPUTS := $(B)/5_place.odb flow/cts.tcl flow/scan_reorder.tcl $(CTS_DATA) $(FLOW_COMMON)
GROUTE_INPUTS := $(B)/6_cts.odb flow/global_route.tcl $(FLOW_COMMON)
ROUTE_INPUTS := $(B)/7_groute.odb flow/detail_route.tcl $(FLOW_COMMON)
ECO_INPUTS := $(B)/8_route.odb flow/eco.tcl $(SHIFT_SDC) $(FLOW_COMMON)
FINISH_INPUTS := $(B)/8_eco.odb flow/finish.tcl flow/picture.tcl $(FLOW_COMMON)
GDS_INPUTS := $(B)/9_final.def flow/gds.py
VIEWS_INPUTS := $(B)/9_final.odb $(B)/9_final.spef flow/views.tcl flow/corner.tcl flow/settings.tcl $(SDC)

.PHONY: cts groute route eco finish gds views

cts: $(B)/6_cts.odb
groute: $(B)/7_groute.odb
route: $(B)/8_route.odb
eco: $(B)/8_eco.odb
finish: $(B)/9_final.odb
gds: $(B)/9_final.gds
views: $(B)/cfr_ss.lib $(B)/cfr_ff.lib $(B)/cfr.lef

ifeq ($(filter step_scale 1g25_low_power_stop_event,$(VARIANT)),)
$(STAMPS)/cts.sum: $(CTS_INPUTS) FORCE
	$(stamp)

$(B)/6_cts.odb: $(STAMPS)/cts.sum
	$(call layout_stage,6_cts,cts.tcl)

$(STAMPS)/groute.sum: $(GROUTE_INPUTS) FORCE
	$(stamp)

$(B)/7_groute.odb: $(STAMPS)/groute.sum
	$(call layout_stage,7_groute,global_route.tcl)

$(STAMPS)/route.sum: $(ROUTE_INPUTS) FORCE
	$(stamp)

$(B)/8_route.odb: $(STAMPS)/route.sum
	$(call layout_stage,8_route,detail_route.tcl)

$(STAMPS)/eco.sum: $(ECO_INPUTS) FORCE
	$(stamp)

$(B)/8_eco.odb: $(STAMPS)/eco.sum
	$(call layout_stage,8_eco,eco.tcl)

else ifeq ($(VARIANT),step_scale)
include eco/eco.mk
else
include stop_event/stop_event.mk
endif

$(STAMPS)/finish.sum: $(FINISH_INPUTS) FORCE
	$(stamp)

$(B)/9_final.odb: $(STAMPS)/finish.sum
	$(call layout_stage,9_final,finish.tcl)

$(B)/9_final.def $(B)/9_final.v $(B)/9_final.spef: $(B)/9_final.odb

$(STAMPS)/gds.sum: $(GDS_INPUTS) FORCE
	$(stamp)

$(B)/9_final.gds: $(STAMPS)/gds.sum
	@echo "gds: streaming $(B)/9_final.def"
	@python3 flow/gds.py --def $(B)/9_final.def --out $@ --platform $(PLATFORM_DIR) --settings '$(FLOW_SETTINGS)' \
	    > $(LOGS)/9_gds.log 2>&1 || \
	    { tail -n 30 $(LOGS)/9_gds.log; echo "gds: FAIL, see $(LOGS)/9_gds.log"; exit 1; }
	@echo "gds: done"

# One session for each corner, so that each view holds its own corner's delays alone
$(STAMPS)/views.sum: $(VIEWS_INPUTS) FORCE
	$(stamp)

$(B)/cfr_ss.lib $(B)/cfr.lef &: $(STAMPS)/views.sum
	@echo "views: writing the ss view and the abstract"
	@VIEW_CORNER=ss VIEW_LIBRARY=$(HANDOFF_NAME) $(PNR_RUN) $(LOGS)/views_ss.log flow/views.tcl > /dev/null 2>&1 || \
	    { tail -n 30 $(LOGS)/views_ss.log; echo "views: FAIL, see $(LOGS)/views_ss.log"; exit 1; }

$(B)/cfr_ff.lib: $(STAMPS)/views.sum
	@echo "views: writing the ff view"
	@VIEW_CORNER=ff VIEW_LIBRARY=$(HANDOFF_NAME) $(PNR_RUN) $(LOGS)/views_ff.log flow/views.tcl > /dev/null 2>&1 || \
	    { tail -n 30 $(LOGS)/views_ff.log; echo "views: FAIL, see $(LOGS)/views_ff.log"; exit 1; }

# ---------------------------------------------------------------------------------------------------------------------
# Hand-off views and the whole sign-off

HANDOFF := $(B)/handoff
.PHONY: handoff signoff signoff-run

# Hand-off constraints, one session for each mode and corner
# Each resolves the reference registers of the port budgets to their clock arrival at that corner, so that the
# constraints stand alone at the macro's pins.
HANDOFF_SDC_DIR := $(B)/handoff_sdc
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),\
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/cfr_$(mode)_$(corner).sdc))
.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDCS)

$(HANDOFF_SDC_DIR)/cfr_%.sdc: $(B)/9_final.odb $(B)/9_final.spef flow/handoff_sdc.tcl flow/corner.tcl \
                              flow/settings.tcl $(SDC) $(SHIFT_SDC)
	@mkdir -p $(HANDOFF_SDC_DIR) $(LOGS)
	@SDC=$(CONSTRAINTS)/$(word 1,$(subst _, ,$*)).sdc HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_SDC=$@ \
	    $(PNR_RUN) $(LOGS)/handoff_sdc_$*.log flow/handoff_sdc.tcl > /dev/null 2>&1 || \
	    { tail -n 30 $(LOGS)/handoff_sdc_$*.log; echo "handoff-sdc: FAIL, see $(LOGS)/handoff_sdc_$*.log"; exit 1; }
	@grep '^handoff_sdc: wrote' $(LOGS)/handoff_sdc_$*.log

# The files take the name of the part (cfr, or cfr_1g25 for the grade); the cell in them is cfr in every part.
H := $(HANDOFF_NAME)
PIN_ORDER_NAME := $(if $(filter cfr,$(H)),pin_order.txt,$(H)_pin_order.txt)
HANDOFF_FILES := $(H).gds $(H).lef $(H)_ss.lib $(H)_ff.lib $(H).v $(H).spef \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(H)_$(mode)_$(corner).sdc)) \
                 $(PIN_ORDER_NAME)
handoff: $(B)/9_final.gds $(B)/cfr_ss.lib $(B)/cfr_ff.lib $(B)/cfr.lef $(HANDOFF_SDCS)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@cp $(B)/9_final.gds $(HANDOFF)/$(H).gds
	@cp $(B)/cfr.lef $(HANDOFF)/$(H).lef
	@cp $(B)/cfr_ss.lib $(HANDOFF)/$(H)_ss.lib
	@cp $(B)/cfr_ff.lib $(HANDOFF)/$(H)_ff.lib
	@cp $(B)/9_final.v $(HANDOFF)/$(H).v
	@cp $(B)/9_final.spef $(HANDOFF)/$(H).spef
	@for sdc in $(HANDOFF_SDCS); do cp $$sdc $(HANDOFF)/$(H)_$${sdc##*/cfr_}; done
	@cp flow/pin_order.txt $(HANDOFF)/$(PIN_ORDER_NAME)
	@python3 scripts/check_handoff_location.py --handoff $(HANDOFF) --build $(B) --files $(HANDOFF_FILES)
	@echo "handoff: $(HANDOFF) holds GDS, LEF, Liberty at ss and ff, netlist, SPEF, SDC of both modes at ss and ff" \
	      "and the pin order"

# Port slacks with each hand-off SDC against the working constraints, each in a session of its own on the final
# netlist with its parasitics
HANDOFF_CHECK_DIR := $(CHECKS_DIR)/handoff_sdc
.PHONY: handoff-sdc-check
handoff-sdc-check: $(HANDOFF_SDCS) $(B)/9_final.v $(B)/9_final.spef flow/port_timing.tcl flow/corner.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR) $(LOGS)
	@failed=""; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    name=$${mode}_$$corner; \
	    for session in working handoff; do \
	        sdc=$(CONSTRAINTS)/$$mode.sdc; [ $$session = handoff ] && sdc=$(HANDOFF_SDC_DIR)/cfr_$$name.sdc; \
	        report=$(HANDOFF_CHECK_DIR)/$${name}_$$session.txt; rm -f $$report; \
	        PORT_CORNER=$$corner PORT_SESSION=$$session PORT_SDC=$$sdc PORT_REPORT=$$report \
	            $(PNR_RUN) $(LOGS)/handoff_check_$${name}_$$session.log flow/port_timing.tcl > /dev/null 2>&1 || \
	            { tail -n 5 $(LOGS)/handoff_check_$${name}_$$session.log; \
	              echo "handoff-sdc-check: $$session session failed at $$name"; }; \
	    done; \
	    python3 scripts/check_handoff_sdc.py --working $(HANDOFF_CHECK_DIR)/$${name}_working.txt \
	        --handoff $(HANDOFF_CHECK_DIR)/$${name}_handoff.txt --sdc $(HANDOFF_SDC_DIR)/cfr_$$name.sdc \
	        --label "$$mode $$corner" || failed="$$failed $$name"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "handoff-sdc-check: FAIL at$$failed"; exit 1; fi; \
	echo "handoff-sdc-check: PASS"

# Timing models against the final layout, each corner in two sessions: the layout flat and the model in a wrapper,
# both under the functional hand-off SDC of that corner
LIBERTY_CHECK_DIR := $(CHECKS_DIR)/liberty
.PHONY: liberty-check
LIBERTY_MODELS ?= $(B)
liberty-check: $(B)/cfr_ss.lib $(B)/cfr_ff.lib $(HANDOFF_SDC_DIR)/cfr_func_ss.sdc $(HANDOFF_SDC_DIR)/cfr_func_ff.sdc \
               $(B)/9_final.v $(B)/9_final.spef flow/port_timing.tcl flow/corner.tcl
	@mkdir -p $(LIBERTY_CHECK_DIR) $(LOGS)
	@python3 scripts/check_liberty.py wrapper $(B)/9_final.v $(LIBERTY_CHECK_DIR)/wrapper.v
	@failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
	    model=$(LIBERTY_MODELS)/cfr_$$corner.lib; \
	    for session in layout model; do \
	        report=$(LIBERTY_CHECK_DIR)/$${corner}_$$session.txt; rm -f $$report; \
	        PORT_CORNER=$$corner PORT_SESSION=$$session PORT_SDC=$(HANDOFF_SDC_DIR)/cfr_func_$$corner.sdc \
	            PORT_MODEL=$$model PORT_WRAPPER=$(LIBERTY_CHECK_DIR)/wrapper.v PORT_REPORT=$$report \
	            $(PNR_RUN) $(LOGS)/liberty_check_$${corner}_$$session.log flow/port_timing.tcl > /dev/null 2>&1 || \
	            { tail -n 5 $(LOGS)/liberty_check_$${corner}_$$session.log; \
	              echo "liberty-check: $$session session failed at $$corner"; }; \
	    done; \
	    python3 scripts/check_liberty.py compare --layout $(LIBERTY_CHECK_DIR)/$${corner}_layout.txt \
	        --model $(LIBERTY_CHECK_DIR)/$${corner}_model.txt --liberty $$model --label $$corner || \
	        failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "liberty-check: FAIL at$$failed"; exit 1; fi; \
	echo "liberty-check: PASS"

# Rebuild every result from empty build folders: release 1.0 and its sign-off, then the step-scale ECO of release 1.1
# on the new 1.0 layout and its sign-off, then the 1.25 GHz grade of release 1.2 and the low-power part of release
# 1.3, whose frozen checks read the new 1.1 layout, then the low-power grade of release 1.4, whose frozen check reads
# the new 1.2 layout, then the spare-cell part of release 1.6, whose checks read the new 1.2 and 1.4 layouts, then the
# STOPPED-event ECO of release 1.7 on the new 1.6 layout, once 1.6's hand-off files equal their record, then the
# packed part of release 1.8, whose frozen check reads the new 1.7 layout. Each part runs whatever the others gave. Every step's result goes to build/signoff/state, and the target fails only where a
# failure has no row in signoff/pending.
ECO_DIR := build/cfr_step_scale
STATE_DIR := build/signoff/state
SIGNOFF_CONFIGS := cfr cfr_step_scale cfr_1g25 cfr_low_power cfr_1g25_low_power cfr_1g25_low_power_spares \
                   cfr_1g25_low_power_stop_event cfr_1g25_low_power_packed
record_step = echo "$(2) $(if $(3),$(3),$$result)" >> $(STATE_DIR)/$(1).txt
signoff:
	rm -rf build/cfr $(ECO_DIR) build/cfr_1g25 build/cfr_low_power build/cfr_1g25_low_power $(SPARES_DIR) \
	    $(STOP_EVENT_DIR) $(PACKED_DIR) $(STATE_DIR)
	@mkdir -p $(STATE_DIR)
	@$(MAKE) --no-print-directory handoff && $(MAKE) --no-print-directory signoff-run || \
	    $(MAKE) --no-print-directory signoff-built SIGNOFF_STEP_CONFIG=cfr
	@$(MAKE) --no-print-directory step-scale && $(MAKE) --no-print-directory VARIANT=step_scale signoff-run || \
	    $(MAKE) --no-print-directory signoff-built SIGNOFF_STEP_CONFIG=cfr_step_scale
	@if $(MAKE) --no-print-directory release-digests; then result=PASS; else result=FAIL; fi; \
	    $(call record_step,cfr,release-digests); $(call record_step,cfr_step_scale,release-digests)
	@$(MAKE) --no-print-directory grade && $(MAKE) --no-print-directory VARIANT=1g25 signoff-run || \
	    $(MAKE) --no-print-directory signoff-built SIGNOFF_STEP_CONFIG=cfr_1g25
	@if $(MAKE) --no-print-directory release-digests-1g25; then result=PASS; else result=FAIL; fi; \
	    $(call record_step,cfr_1g25,release-digests)
	@$(MAKE) --no-print-directory low-power && $(MAKE) --no-print-directory VARIANT=low_power signoff-run || \
	    $(MAKE) --no-print-directory signoff-built SIGNOFF_STEP_CONFIG=cfr_low_power
	@if $(MAKE) --no-print-directory release-digests-low-power; then result=PASS; else result=FAIL; fi; \
	    $(call record_step,cfr_low_power,release-digests)
	@$(MAKE) --no-print-directory grade-low-power && $(MAKE) --no-print-directory VARIANT=1g25_low_power signoff-run || \
	    $(MAKE) --no-print-directory signoff-built SIGNOFF_STEP_CONFIG=cfr_1g25_low_power
	@if $(MAKE) --no-print-directory release-digests-1g25-low-power; then result=PASS; else result=FAIL; fi; \
	    $(call record_step,cfr_1g25_low_power,release-digests)
	@$(MAKE) --no-print-directory spares && $(MAKE) --no-print-directory VARIANT=1g25_low_power_spares signoff-run || \
	    $(MAKE) --no-print-directory signoff-built SIGNOFF_STEP_CONFIG=cfr_1g25_low_power_spares
	@if $(MAKE) --no-print-directory release-digests-1g25-low-power-spares; then result=PASS; else result=FAIL; fi; \
	    $(call record_step,cfr_1g25_low_power_spares,release-digests)
	@$(MAKE) --no-print-directory stop-event && \
	    $(MAKE) --no-print-directory VARIANT=1g25_low_power_stop_event signoff-run || \
	    $(MAKE) --no-print-directory signoff-built SIGNOFF_STEP_CONFIG=cfr_1g25_low_power_stop_event
	@if $(MAKE) --no-print-directory release-digests-1g25-low-power-stop-event; then result=PASS; else result=FAIL; fi; \
	    $(call record_step,cfr_1g25_low_power_stop_event,release-digests)
	@$(MAKE) --no-print-directory packed && $(MAKE) --no-print-directory VARIANT=1g25_low_power_packed signoff-run || \
	    $(MAKE) --no-print-directory signoff-built SIGNOFF_STEP_CONFIG=cfr_1g25_low_power_packed
	@if $(MAKE) --no-print-directory release-digests-1g25-low-power-packed; then result=PASS; else result=FAIL; fi; \
	    $(call record_step,cfr_1g25_low_power_packed,release-digests)
	@python3 scripts/signoff_summary.py --state $(STATE_DIR) $(SIGNOFF_CONFIGS)

# A configuration whose build stopped: record the build as failed, unless its sign-off steps ran
.PHONY: signoff-built signoff-summary
signoff-built:
	@mkdir -p $(STATE_DIR)
	@grep -q '^signoff ' $(STATE_DIR)/$(SIGNOFF_STEP_CONFIG).txt 2>/dev/null || \
	    $(call record_step,$(SIGNOFF_STEP_CONFIG),build,FAIL)

signoff-summary:
	@python3 scripts/signoff_summary.py --state $(STATE_DIR) $(SIGNOFF_CONFIGS)

# The rebuilt hand-off files of each part against its release record
.PHONY: release-digests release-digests-1g25 release-digests-low-power release-digests-1g25-low-power \
        release-digests-1g25-low-power-spares release-digests-1g25-low-power-stop-event \
        release-digests-1g25-low-power-packed
define check_digests
	@mkdir -p $(LOGS)
	@sha256sum --strict -c $(1) > $(LOGS)/$(2).log 2>&1; status=$$?; \
	grep -v ': OK$$' $(LOGS)/$(2).log; \
	if [ $$status -ne 0 ]; then echo "$(subst _,-,$(2)): FAIL, see $(LOGS)/$(2).log"; exit 1; fi; \
	echo "$(subst _,-,$(2)): PASS, $$(grep -c ': OK$$' $(LOGS)/$(2).log) files equal to their release records"
endef
release-digests:
	$(call check_digests,runs/release-digests.sha256,release_digests)

release-digests-1g25:
	$(call check_digests,runs/release-digests-1g25.sha256,release_digests_1g25)

release-digests-low-power:
	$(call check_digests,runs/release-digests-low-power.sha256,release_digests_low_power)

release-digests-1g25-low-power:
	$(call check_digests,runs/release-digests-1g25-low-power.sha256,release_digests_1g25_low_power)

release-digests-1g25-low-power-spares:
	$(call check_digests,runs/release-digests-1g25-low-power-spares.sha256,release_digests_1g25_low_power_spares)

release-digests-1g25-low-power-stop-event:
	$(call check_digests,runs/release-digests-1g25-low-power-stop-event.sha256,release_digests_1g25_low_power_stop_event)

release-digests-1g25-low-power-packed:
	$(call check_digests,runs/release-digests-1g25-low-power-packed.sha256,release_digests_1g25_low_power_packed)

# Sign-off of one configuration, then equivalence and every project check, each recorded as a step
SIGNOFF_CHECKS = equiv vt-mix fanout clock-report scan-shift xcheck xcheck-final abstract-check handoff-sdc-check \
    liberty-check $(if $(filter low_power,$(VARIANT)),sram-gating sram-arrival) \
    $(if $(filter 1g25_low_power 1g25_low_power_spares 1g25_low_power_stop_event 1g25_low_power_packed,$(VARIANT)),\
        sram-gating sram-report) \
    $(if $(filter 1g25_low_power_spares 1g25_low_power_stop_event 1g25_low_power_packed,$(VARIANT)),spare-check) \
    $(if $(filter 1g25_low_power_stop_event,$(VARIANT)),eco-scan-order eco-routing)
signoff-run:
	@mkdir -p $(STATE_DIR) $(LOGS); rm -f $(STATE_DIR)/$(SIGNOFF_NAME).txt
	@signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/$(SIGNOFF_NAME) 2>&1 | \
	    tee $(LOGS)/signoff_run.log; \
	result=$$(tail -n 1 $(LOGS)/signoff_run.log | grep -qE '^SIGNOFF (PASS|OPEN)' && echo PASS || echo FAIL); \
	$(call record_step,$(SIGNOFF_NAME),signoff)
	@$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	@mkdir -p $(STATE_DIR); status=0; \
	for step in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$step EQUIV_NETLIST=$(B)/9_final.v CLOCK_DB=$(B)/9_final.odb \
	        CLOCK_SPEF=$(B)/9_final.spef && result=PASS || { result=FAIL; status=1; }; \
	    $(call record_step,$(SIGNOFF_NAME),$$step); \
	done; \
	exit $$status

# The per-SRAM gating check on the part's sign-off run
.PHONY: sram-gating signoff-checks
sram-gating:
	@python3 scripts/check_sram_gating.py --signoff build/signoff/$(SIGNOFF_NAME) --settings '$(FLOW_SETTINGS)'

# Release 1.1: the patched copy of the sources, then the ECO build and its hand-off files
.PHONY: step-scale step-scale-src ci-step-scale
step-scale-src:
	@python3 eco/make_copy.py --out $(ECO_DIR)/src

step-scale: step-scale-src
	@$(MAKE) --no-print-directory handoff
	@$(MAKE) --no-print-directory VARIANT=step_scale handoff

# The step-scale bench cases, from the patched model (eco/cases is committed)
.PHONY: step-scale-cases
step-scale-cases: step-scale-src
	@python3 eco/gen_cases.py --model $(ECO_DIR)/src/model

# The sources of release 1.1 in CI: the patched model's tests, and the lock, design and bench checks of its sign-off
ci-step-scale: step-scale-src
	@echo "ci-step-scale: tests of the patched model, and signoff --only lock,design,bench on the patched copy"
	@python3 -m pytest -q -p no:cacheprovider $(ECO_DIR)/src/model/
	@signoff run signoff/cfr_step_scale.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-step-scale

# Release 1.2, the 1.25 GHz grade: the copy of the 1.1 sources with the grade's clocks, then the whole flow and the
# hand-off files in build/cfr_1g25
GRADE_DIR := build/cfr_1g25
.PHONY: grade grade-src
grade-src:
	@python3 eco/make_copy.py --out $(GRADE_DIR)/src --also-copy constraints --also-patch grade/patch/clocks.patch \
	    --also-patch grade/patch/scan_en.patch \
	    --label grade-src

grade: grade-src
	@$(MAKE) --no-print-directory VARIANT=1g25 handoff

# The grade in CI: the lock and design checks of its configuration, and its constraints read with --early on its own
# global placement
ci-grade: grade-src
	@echo "ci-grade: signoff --only lock,design of the grade, and --early on its global placement"
	@signoff run signoff/cfr_1g25.toml --only lock,design -j $(THREADS) --out build/signoff/ci-grade
	@$(MAKE) --no-print-directory VARIANT=1g25 early EARLY_DEF=$(GRADE_DIR)/4_gplace.def

# The floorplan picture that the README shows, from the DEF of any build folder
PICTURE_DEF ?= $(B)/9_final.def
PICTURE_PNG ?= doc/layout.png
# the ECO's picture draws the cells that it added against its start in their own colour
PICTURE_START ?= $(if $(filter step_scale,$(VARIANT)),$(B)/0_start.def)
.PHONY: picture
picture: $(PICTURE_DEF) scripts/floorplan_picture.py
	@mkdir -p $(LOGS)
	@python3 scripts/floorplan_picture.py --def $(PICTURE_DEF) --platform $(PLATFORM_DIR) --out $(PICTURE_PNG) \
	    --settings '$(FLOW_SETTINGS)' \
	    $(if $(PICTURE_START),--start $(PICTURE_START)) \
	    $(if $(filter $(SPARE_VARIANTS),$(VARIANT)),--spares $(SPARE_RECORD)) \
	    $(if $(filter 1g25_low_power_stop_event,$(VARIANT)),--eco-record $(ECO_RECORD)) \
	    > $(LOGS)/picture.log 2>&1 || \
	    { tail -n 20 $(LOGS)/picture.log; echo "picture: FAIL, see $(LOGS)/picture.log"; exit 1; }
	@echo "picture: wrote $(PICTURE_PNG) from $(PICTURE_DEF)"

# Release 1.3, the low-power part: the copy of the 1.1 sources with the SRAM clocks gated and the clock slew limit
# in its constraints, then the whole flow and the hand-off files in build/cfr_low_power
LOW_POWER_DIR := build/cfr_low_power
.PHONY: low-power low-power-src ci-low-power low-power-reference
low-power-src:
	@python3 eco/make_copy.py --out $(LOW_POWER_DIR)/src --also-copy constraints \
	    --also-patch low_power/patch/sram_gates.patch --also-patch low_power/patch/clock_slew.patch \
	    --also-patch low_power/patch/scan_en.patch \
	    --label low-power-src

low-power: low-power-src
	@$(MAKE) --no-print-directory VARIANT=low_power handoff

# The part in CI: the lock, design and bench checks of its configuration, and its constraints read with --early on
# its own global placement
ci-low-power: low-power-src
	@echo "ci-low-power: signoff --only lock,design,bench of the low-power part, and --early on its global placement"
	@signoff run signoff/cfr_low_power.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-low-power
	@$(MAKE) --no-print-directory VARIANT=low_power early EARLY_DEF=$(LOW_POWER_DIR)/4_gplace.def

# The part's SRAM reference: 1.1's final clock reports, and the 1.0 tree stage's that 1.1 was built on
# Run after make signoff has built 1.0 and 1.1; the output is committed.
low-power-reference:
	@$(MAKE) --no-print-directory VARIANT=step_scale clock-report CLOCK_DB=$(ECO_DIR)/9_final.odb \
	    CLOCK_SPEF=$(ECO_DIR)/9_final.spef CLOCK_MODES=func
	@$(MAKE) --no-print-directory clock-report CLOCK_DB=build/cfr/6_cts.odb CLOCK_MODES=func \
	    CLOCK_REPORT_SUFFIX=_tree
	@python3 scripts/sram_reference.py write --final-ss $(ECO_DIR)/reports/clocks_ss.txt \
	    --final-ff $(ECO_DIR)/reports/clocks_ff.txt --tree-ss build/cfr/reports/clocks_tree_func_ss.txt \
	    --tree-ff build/cfr/reports/clocks_tree_func_ff.txt --out $(SRAM_REFERENCE)

# Release 1.4, the low-power 1.25 GHz grade: the grade's copy of the 1.1 sources with the SRAM clocks gated and the
# 80 ps clock slew limit, then the whole flow and the hand-off files in build/cfr_1g25_low_power
GRADE_LOW_POWER_DIR := build/cfr_1g25_low_power
.PHONY: grade-low-power grade-low-power-src ci-grade-low-power
grade-low-power-src:
	@python3 eco/make_copy.py --out $(GRADE_LOW_POWER_DIR)/src --also-copy constraints \
	    --also-patch grade/patch/clocks.patch --also-patch grade/patch/scan_en.patch \
	    --also-patch low_power/patch/sram_gates.patch --also-patch grade_low_power/patch/clock_slew.patch \
	    --label grade-low-power-src

grade-low-power: grade-low-power-src
	@$(MAKE) --no-print-directory VARIANT=1g25_low_power handoff

# The part in CI: the lock, design and bench checks of its configuration, and its constraints read with --early on
# its own global placement
ci-grade-low-power: grade-low-power-src
	@echo "ci-grade-low-power: signoff --only lock,design,bench of the low-power grade, and --early on its global placement"
	@signoff run signoff/cfr_1g25_low_power.toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/ci-grade-low-power
	@$(MAKE) --no-print-directory VARIANT=1g25_low_power early EARLY_DEF=$(GRADE_LOW_POWER_DIR)/4_gplace.def

# Release 1.6, the spare-cell part: the low-power grade's copy of the sources, then the whole flow with the spare
# field and the hand-off files in build/cfr_1g25_low_power_spares
SPARES_DIR := build/cfr_1g25_low_power_spares
.PHONY: spares spares-src ci-spares
spares-src:
	@python3 eco/make_copy.py --out $(SPARES_DIR)/src --also-copy constraints \
	    --also-patch grade/patch/clocks.patch --also-patch grade/patch/scan_en.patch \
	    --also-patch low_power/patch/sram_gates.patch --also-patch grade_low_power/patch/clock_slew.patch \
	    --label spares-src

spares: spares-src
	@$(MAKE) --no-print-directory VARIANT=1g25_low_power_spares handoff

# The part in CI: the lock and design checks of its configuration, and its constraints read with --early on its own
# global placement, which holds the spare field
ci-spares: spares-src
	@echo "ci-spares: signoff --only lock,design of the spare-cell part, and --early on its global placement"
	@signoff run signoff/cfr_1g25_low_power_spares.toml --only lock,design -j $(THREADS) --out build/signoff/ci-spares
	@$(MAKE) --no-print-directory VARIANT=1g25_low_power_spares early EARLY_DEF=$(SPARES_DIR)/4_gplace.def

# Release 1.7, the STOPPED event: the 1.6 copy of the sources with the change's RTL, bench and run-list patches
STOP_EVENT_DIR := build/cfr_1g25_low_power_stop_event
.PHONY: stop-event-src
stop-event-src:
	@python3 eco/make_copy.py --out $(STOP_EVENT_DIR)/src --also-copy constraints \
	    --also-patch grade/patch/clocks.patch --also-patch grade/patch/scan_en.patch \
	    --also-patch low_power/patch/sram_gates.patch --also-patch grade_low_power/patch/clock_slew.patch \
	    --also-patch stop_event/patch/rtl.patch --also-patch stop_event/patch/tb.patch \
	    --also-patch stop_event/patch/design.patch \
	    --label stop-event-src

# The part's sources in CI: the lock, design and bench checks of its configuration. The ECO itself needs the 1.6
# layout, which CI does not build.
.PHONY: ci-stop-event
ci-stop-event: stop-event-src
	@echo "ci-stop-event: signoff --only lock,design,bench of the STOPPED-event part"
	@signoff run signoff/cfr_1g25_low_power_stop_event.toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/ci-stop-event

# The ECO on the 1.6 layout, which make spares or make signoff builds first, then the hand-off files in
# build/cfr_1g25_low_power_stop_event
.PHONY: stop-event
stop-event: stop-event-src
	@$(MAKE) --no-print-directory VARIANT=1g25_low_power_stop_event handoff

# Release 1.8, the packed part: the 1.7 copy of the sources with the tone and twiddle tables packed into smaller
# memories, then the whole flow in an outline of its own and the hand-off files in build/cfr_1g25_low_power_packed
PACKED_DIR := build/cfr_1g25_low_power_packed
.PHONY: packed packed-src
packed-src:
	@python3 eco/make_copy.py --out $(PACKED_DIR)/src --also-copy constraints \
	    --also-patch grade/patch/clocks.patch --also-patch grade/patch/scan_en.patch \
	    --also-patch low_power/patch/sram_gates.patch --also-patch grade_low_power/patch/clock_slew.patch \
	    --also-patch stop_event/patch/rtl.patch --also-patch stop_event/patch/tb.patch \
	    --also-patch stop_event/patch/design.patch \
	    --also-patch packed/patch/rtl.patch --also-patch packed/patch/design.patch \
	    --also-patch packed/patch/constraints.patch \
	    --label packed-src

packed: packed-src
	@$(MAKE) --no-print-directory VARIANT=1g25_low_power_packed handoff

# The part in CI: the lock, design and bench checks of its configuration, its layout to placement with its
# constraints read with --early on its global placement, and the floorplan check of its own outline on the placement
.PHONY: ci-packed
ci-packed: packed-src
	@echo "ci-packed: signoff --only lock,design,bench of the packed part, --early and the floorplan check on its placement"
	@signoff run signoff/cfr_1g25_low_power_packed.toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/ci-packed
	@$(MAKE) --no-print-directory VARIANT=1g25_low_power_packed place
	@$(MAKE) --no-print-directory VARIANT=1g25_low_power_packed early EARLY_DEF=$(PACKED_DIR)/4_gplace.def
	@$(MAKE) --no-print-directory VARIANT=1g25_low_power_packed floorplan-check

# The three hand-made mutants of the STOPPED event proved equal to the 1.7 RTL at the ports, and the same miter seen
# failing on planted faults that the bench catches. Any failure or undecided proof fails the target.
STOP_EVENT_PROOFS ?= build/stop_event_proofs
.PHONY: stop-event-mutants
stop-event-mutants: stop-event-src
	@python3 tests/proofs/stop_event_mutants.py --work $(STOP_EVENT_PROOFS) --jobs 4

# Congestion in front of each macro pin face, read from the global route of the build folder without remaking it
.PHONY: congestion
congestion:
	@test -s $(B)/7_groute.odb || { echo "congestion: FAIL, no $(B)/7_groute.odb"; exit 1; }
	@mkdir -p $(LOGS)
	@$(PNR_RUN) $(LOGS)/congestion.log flow/congestion.tcl > /dev/null 2>&1 || \
	    { tail -n 20 $(LOGS)/congestion.log; echo "congestion: FAIL, see $(LOGS)/congestion.log"; exit 1; }
	@python3 scripts/congestion_faces.py $(B)/reports/congestion_grid.txt --out $(B)/reports/congestion.txt
