# STOPPED-event ECO stages of release 1.7, from the 1.6 final database to 8_eco.odb
# Included by the Makefile with VARIANT=1g25_low_power_stop_event, so that B is build/cfr_1g25_low_power_stop_event.
# Synthesis of the patched copy (the equivalence reference), and finish, GDS, views and hand-off files after
# 8_eco.odb, are the Makefile's own rules.

SPARES_START := build/cfr_1g25_low_power_spares
ECO_WORK := $(B)/eco
STOP_EVENT_COMMON := eco/flow/common.tcl $(FLOW_COMMON)

.PHONY: eco-start eco-plan eco-connect eco-connect-equiv eco-route eco-repair
eco-start: $(B)/0_start.odb
eco-plan: $(ECO_WORK)/edits.tcl
eco-connect: $(B)/1_connect.odb
eco-connect-equiv: $(B)/1_connect.proved
eco-route: $(B)/2_route.odb
eco-repair: $(B)/8_eco.odb

# The start: the 1.6 final database, its DEF (which the sign-off command's frozen check reads), its spare record and
# scan chains, copied once the hand-off files equal the 1.6 release record and the DEF, netlist and records equal
# stop_event/start.sha256
$(STAMPS)/start.sum: $(SPARES_START)/9_final.odb $(SPARES_START)/9_final.def $(SPARES_START)/9_final.v \
                     $(SPARES_START)/reports/spare_cells.txt $(SPARES_START)/reports/scan_chains.txt \
                     stop_event/start.sha256 runs/release-digests-1g25-low-power-spares.sha256 FORCE
	$(stamp)

$(B)/0_start.odb: $(STAMPS)/start.sum
	@sha256sum --quiet --strict -c runs/release-digests-1g25-low-power-spares.sha256 || \
	    { echo "eco-start: FAIL, the 1.6 hand-off files differ from runs/release-digests-1g25-low-power-spares.sha256"; \
	      exit 1; }
	@sha256sum --quiet --strict -c stop_event/start.sha256 || \
	    { echo "eco-start: FAIL, $(SPARES_START) is not the release 1.6 layout (stop_event/start.sha256)"; exit 1; }
	@mkdir -p $(B)/reports
	@cp $(SPARES_START)/reports/scan_chains.txt $(B)/reports/scan_chains.txt
	@cp $(SPARES_START)/reports/spare_cells.txt $(B)/reports/spare_cells.txt
	@cp $(SPARES_START)/9_final.def $(B)/0_start.def
	@cp $(SPARES_START)/9_final.v $(B)/0_start.v
	@cp $(SPARES_START)/9_final.odb $@
	@echo "eco-start: copied the release 1.6 layout from $(SPARES_START)"
$(B)/0_start.def $(B)/0_start.v $(B)/reports/scan_chains.txt $(B)/reports/spare_cells.txt: $(B)/0_start.odb

# The spare assignment and the connections to make
$(STAMPS)/plan.sum: $(B)/0_start.odb stop_event/plan_eco.py stop_event/logic/stop_event_patch.v \
                    stop_event/logic/taps.txt FORCE
	$(stamp)

$(ECO_WORK)/edits.tcl: $(STAMPS)/plan.sum
	@mkdir -p $(ECO_WORK) $(LOGS)
	@python3 stop_event/plan_eco.py --netlist $(B)/0_start.v --def $(B)/0_start.def \
	    --spares $(B)/reports/spare_cells.txt --patch stop_event/logic/stop_event_patch.v \
	    --taps stop_event/logic/taps.txt --edits $@ --record $(B)/reports/eco_spares.txt \
	    --names $(ECO_WORK)/register_names.txt > $(LOGS)/eco_plan.log 2>&1 || \
	    { cat $(LOGS)/eco_plan.log; echo "eco-plan: FAIL, see $(LOGS)/eco_plan.log"; exit 1; }
	@grep -E 'plan-eco: (wrote|cut)' $(LOGS)/eco_plan.log
$(B)/reports/eco_spares.txt $(ECO_WORK)/register_names.txt: $(ECO_WORK)/edits.tcl

# Connect, prove, route, time
$(STAMPS)/connect.sum: $(B)/0_start.odb $(ECO_WORK)/edits.tcl stop_event/flow/connect.tcl $(STOP_EVENT_COMMON) FORCE
	$(stamp)

$(B)/1_connect.odb: $(STAMPS)/connect.sum
	$(call layout_stage,1_connect,stop_event/flow/connect.tcl)
$(B)/1_connect.v $(B)/1_connect_nets.txt: $(B)/1_connect.odb

# Prove the connected netlist equal to the patched RTL before routing
$(STAMPS)/connect_equiv.sum: $(B)/1_connect.odb $(B)/1_synth.v FORCE
	$(stamp)

$(B)/1_connect.proved: $(STAMPS)/connect_equiv.sum
	@echo "connect-equiv: $(B)/1_connect.v against the patched RTL"
	@$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(B)/1_connect.v > $(LOGS)/1_connect_equiv.log 2>&1 || \
	    { tail -n 20 $(LOGS)/1_connect_equiv.log; echo "connect-equiv: FAIL, see $(LOGS)/1_connect_equiv.log"; exit 1; }
	@grep '^equiv: PASS' $(LOGS)/1_connect_equiv.log > $@
	@echo "connect-equiv: PASS"

$(STAMPS)/eco_route.sum: $(B)/1_connect.odb $(B)/1_connect.proved eco/flow/route.tcl $(STOP_EVENT_COMMON) FORCE
	$(stamp)

$(B)/2_route.odb: export ROUTE_START := 1_connect
$(B)/2_route.odb: $(STAMPS)/eco_route.sum
	$(call layout_stage,2_route,eco/flow/route.tcl)

$(STAMPS)/eco_repair.sum: $(B)/2_route.odb stop_event/flow/repair.tcl $(SHIFT_SDC) $(STOP_EVENT_COMMON) FORCE
	$(stamp)

$(B)/8_eco.odb: $(STAMPS)/eco_repair.sum
	$(call layout_stage,8_eco,stop_event/flow/repair.tcl)

# The nets whose wires differ from 1.6's, and the layers whose shapes changed
.PHONY: eco-routing
eco-routing: $(B)/9_final.def $(B)/0_start.def
	@python3 scripts/compare_routing.py --before $(B)/0_start.def --after $(B)/9_final.def \
	    --report $(B)/reports/eco_routing.txt

# Every scan flip-flop takes its scan input from the same source as in 1.6, so the chains and their order stand
.PHONY: eco-scan-order
eco-scan-order: $(B)/9_final.v $(B)/0_start.v
	@python3 scripts/compare_scan_order.py --before $(B)/0_start.v --after $(B)/9_final.v
