# Step-scale ECO stages of release 1.1, from the 1.0 final database to 8_eco.odb
# Included by the Makefile with VARIANT=step_scale, so that B is build/cfr_step_scale. Synthesis of the patched copy
# (the equivalence reference), and finish, GDS, views and hand-off files after 8_eco.odb, are the Makefile's own rules.

START_DB := build/cfr/9_final.odb
START_CHAINS := build/cfr/reports/scan_chains.txt
PATCH_DIR := $(B)/patch
PATCH_SOURCES := eco/logic/cfr_step_scale_patch.sv
PATCH_SDC := eco/logic/patch.sdc
ECO_COMMON := eco/flow/common.tcl $(FLOW_COMMON)

.PHONY: eco-start patch-synth splice splice-equiv eco-route eco-repair
eco-start: $(B)/0_start.odb
patch-synth: $(PATCH_DIR)/patch.tcl
splice: $(B)/1_splice.odb
splice-equiv: $(B)/1_splice.proved
eco-route: $(B)/2_route.odb
eco-repair: $(B)/8_eco.odb

# The start: the 1.0 final database, its DEF (which the sign-off command's frozen check reads) and its scan chains,
# copied once the netlist and the DEF are shown to be those of release 1.0 (eco/start.sha256)
START_DEF := build/cfr/9_final.def
$(STAMPS)/start.sum: $(START_DB) $(START_DEF) $(START_CHAINS) eco/start.sha256 FORCE
	$(stamp)

$(B)/0_start.odb: $(STAMPS)/start.sum
	@sha256sum --quiet -c eco/start.sha256 || \
	    { echo "eco-start: FAIL, build/cfr is not the release 1.0 layout (eco/start.sha256)"; exit 1; }
	@mkdir -p $(B)/reports
	@cp $(START_CHAINS) $(B)/reports/start_scan_chains.txt
	@cp $(START_DEF) $(B)/0_start.def
	@cp $(START_DB) $@
	@echo "eco-start: copied the release 1.0 layout from build/cfr"

# The patch logic, synthesized alone with the flow's library and settings
$(STAMPS)/patch_synth.sum: $(PATCH_SOURCES) $(PATCH_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(PATCH_DIR)/1_synth.v: $(STAMPS)/patch_synth.sum
	@mkdir -p $(PATCH_DIR)
	@echo "patch-synth: $(PATCH_SOURCES)"
	@BUILD_DIR=$(PATCH_DIR) SDC=$(PATCH_SDC) RTL_INCLUDE= $(SYNTH_RUN) cfr_step_scale_patch $(PATCH_SOURCES) \
	    > $(LOGS)/patch_synth.log 2>&1 || \
	    { tail -n 30 $(LOGS)/patch_synth.log; echo "patch-synth: FAIL, see $(LOGS)/patch_synth.log"; exit 1; }
	@cat $(PATCH_DIR)/reports/synth_units.txt

$(PATCH_DIR)/patch.tcl: $(PATCH_DIR)/1_synth.v $(B)/1_synth.v eco/patch_netlist.py
	@python3 eco/patch_netlist.py --netlist $(PATCH_DIR)/1_synth.v --reference $(B)/1_synth.v --out $@

# Splice, route, repair
$(STAMPS)/splice.sum: $(B)/0_start.odb $(B)/reports/start_scan_chains.txt $(PATCH_DIR)/patch.tcl eco/flow/splice.tcl \
                     eco/logic/taps.tcl $(ECO_COMMON) FORCE
	$(stamp)

$(B)/1_splice.odb: $(STAMPS)/splice.sum
	$(call layout_stage,1_splice,eco/flow/splice.tcl)

# Prove the spliced netlist equal to the patched RTL before routing
$(STAMPS)/splice_equiv.sum: $(B)/1_splice.odb $(B)/1_synth.v FORCE
	$(stamp)

$(B)/1_splice.proved: $(STAMPS)/splice_equiv.sum
	@echo "splice-equiv: $(B)/1_splice.v against the patched RTL"
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(B)/1_splice.v > $(LOGS)/1_splice_equiv.log 2>&1 || \
	    { tail -n 20 $(LOGS)/1_splice_equiv.log; echo "splice-equiv: FAIL, see $(LOGS)/1_splice_equiv.log"; exit 1; }
	@grep '^equiv: PASS' $(LOGS)/1_splice_equiv.log > $@
	@echo "splice-equiv: PASS"

$(STAMPS)/eco_route.sum: $(B)/1_splice.odb $(B)/1_splice.proved eco/flow/route.tcl $(ECO_COMMON) FORCE
	$(stamp)

$(B)/2_route.odb: $(STAMPS)/eco_route.sum
	$(call layout_stage,2_route,eco/flow/route.tcl)

$(STAMPS)/eco_repair.sum: $(B)/2_route.odb eco/flow/repair.tcl constraints/shift.sdc $(ECO_COMMON) FORCE
	$(stamp)

$(B)/8_eco.odb: $(STAMPS)/eco_repair.sum
	$(call layout_stage,8_eco,eco/flow/repair.tcl)
$(B)/1_splice.v $(B)/1_splice_cells.txt $(B)/1_splice_nets.txt: $(B)/1_splice.odb
$(B)/reports/start_scan_chains.txt: $(B)/0_start.odb
