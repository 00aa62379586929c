# kauri_sched back end: clock tree, routing, finishing and hand-off views
# Included by the Makefile, after the placement stages.

.PHONY: cts groute droute fix repair reroute finish gds views

FINAL := $(BUILD)/final
CORNERS := SS FF TT
STAGE_TIME = /usr/bin/time -f '%e s, %M kB' -o $(BUILD)/logs/$(basename $(@F)).time

# Clock tree
cts: $(BUILD)/7_cts.odb

SHIFT_SDC := constraints/kauri_sched_shift.sdc

$(BUILD)/7_cts.hash: $(BUILD)/6_dplace.odb $(SDC) $(SHIFT_SDC) flow/cts.tcl flow/clock_balance.tcl flow/shift_hold.tcl flow/report_timing.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.hash
	INPUT_DB=$(BUILD)/6_dplace.odb SDC=$(SDC) OUTPUT_DB=$(BUILD)/7_cts_func.odb REPORT_DIR=$(BUILD)/reports \
	$(STAGE_TIME) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/7_cts.log; test $${PIPESTATUS[0]} -eq 0
	INPUT_DB=$(BUILD)/7_cts_func.odb SHIFT_SDC=$(SHIFT_SDC) OUTPUT_DB=$@ \
	$(OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(BUILD)/logs/7_cts_shift.log; test $${PIPESTATUS[0]} -eq 0

# Global route
groute: $(BUILD)/8_groute.odb

$(BUILD)/8_groute.hash: $(BUILD)/7_cts.odb $(SDC) flow/groute.tcl flow/layer_adjust.tcl flow/report_timing.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/8_groute.odb: $(BUILD)/8_groute.hash
	INPUT_DB=$(BUILD)/7_cts.odb SDC=$(SDC) OUTPUT_DB=$@ REPORT_DIR=$(BUILD)/reports \
	$(STAGE_TIME) $(OPENROAD) flow/groute.tcl 2>&1 | tee $(BUILD)/logs/8_groute.log; test $${PIPESTATUS[0]} -eq 0

# Detailed route
droute: $(BUILD)/9_droute.odb

# DROUTE_END_ITERATION bounds the router's iterations for a trial route whose
# violations go on to sign-off; empty, the route must converge. The router
# counts its iterations from 0 and stops after the one named, so 1 gives two
# (runs/10).
DROUTE_END_ITERATION ?=

$(BUILD)/9_droute.hash: $(BUILD)/8_groute.odb flow/droute.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(DROUTE_END_ITERATION))

$(BUILD)/9_droute.odb: $(BUILD)/9_droute.hash
	INPUT_DB=$(BUILD)/8_groute.odb OUTPUT_DB=$@ REPORT_DIR=$(BUILD)/reports \
	$(if $(DROUTE_END_ITERATION),END_ITERATION=$(DROUTE_END_ITERATION)) \
	$(STAGE_TIME) $(OPENROAD) flow/droute.tcl 2>&1 | tee $(BUILD)/logs/9_droute.log; test $${PIPESTATUS[0]} -eq 0

# Parasitics of the route
$(BUILD)/9_droute.spef.hash: $(BUILD)/9_droute.odb flow/extract.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/reports/9_droute.spef: $(BUILD)/9_droute.spef.hash
	INPUT_DB=$(BUILD)/9_droute.odb SPEF=$@ \
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(BUILD)/logs/9_droute_extract.log; test $${PIPESTATUS[0]} -eq 0

# Timing fixes on the extracted route
# Threshold-voltage swaps only, which leave the placement and the wires as
# routed, so the stage needs no second detailed route (flow/vt_fix.tcl).
fix: $(BUILD)/9_fix.odb

$(BUILD)/9_fix.hash: $(BUILD)/9_droute.odb $(BUILD)/reports/9_droute.spef $(SDC) flow/vt_fix.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/9_fix.odb: $(BUILD)/9_fix.hash
	INPUT_DB=$(BUILD)/9_droute.odb SPEF=$(BUILD)/reports/9_droute.spef SDC=$(SDC) OUTPUT_DB=$@ REPORT_DIR=$(BUILD)/reports \
	$(STAGE_TIME) $(OPENROAD) flow/vt_fix.tcl 2>&1 | tee $(BUILD)/logs/9_fix.log; test $${PIPESTATUS[0]} -eq 0

# Repair on the extracted route
# The flavour swaps leave paths through weak drivers on long wires, drivers
# over the slew and capacitance limits that are SLVT already, and hold misses
# on paths with no cell left to slow. The repair sizes cells for setup,
# buffers for slew, capacitance and hold, and draws the macros' pin stubs
# (flow/route_repair.tcl). Its nets are then routed again with every other
# wire held, in rounds as for the ECO revision.
repair: $(BUILD)/9_repair.odb
reroute: $(BUILD)/9_reroute.odb

REPAIR_SETUP_MARGIN ?= 0
REPAIR_TNS ?= 100
REPAIR_SLEW_MARGIN ?= 5
REPAIR_CAP_MARGIN ?= 5
REPAIR_HOLD_MARGIN ?= 2

$(BUILD)/9_sizing.hash: $(BUILD)/9_fix.odb $(BUILD)/reports/9_droute.spef $(SDC) flow/route_sizing.tcl flow/layer_adjust.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(REPAIR_SETUP_MARGIN) $(REPAIR_TNS))

$(BUILD)/reports/9_repair.sizes.txt: $(BUILD)/9_sizing.hash
	INPUT_DB=$(BUILD)/9_fix.odb SPEF=$(BUILD)/reports/9_droute.spef SDC=$(SDC) SIZES=$@ \
	SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) REPAIR_TNS=$(REPAIR_TNS) \
	$(OPENROAD) flow/route_sizing.tcl 2>&1 | tee $(BUILD)/logs/9_sizing.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/9_repair.hash: $(BUILD)/9_fix.odb $(BUILD)/reports/9_droute.spef $(BUILD)/reports/9_repair.sizes.txt $(SDC) flow/route_repair.tcl flow/pin_stubs.tcl flow/layer_adjust.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(REPAIR_SLEW_MARGIN) $(REPAIR_CAP_MARGIN) $(REPAIR_HOLD_MARGIN))

$(BUILD)/9_repair.odb: $(BUILD)/9_repair.hash
	INPUT_DB=$(BUILD)/9_fix.odb SPEF=$(BUILD)/reports/9_droute.spef SDC=$(SDC) SIZES=$(BUILD)/reports/9_repair.sizes.txt \
	SLEW_MARGIN=$(REPAIR_SLEW_MARGIN) CAP_MARGIN=$(REPAIR_CAP_MARGIN) HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) \
	OUTPUT_DB=$@ REPORT_DIR=$(BUILD)/reports \
	$(STAGE_TIME) $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/logs/9_repair.log; test $${PIPESTATUS[0]} -eq 0

# The first round finds the blocked spots, and each later round starts again
# from the repaired database with the nets of the last round's markers
# released as well.
REROUTE_ROUNDS ?= 4
REROUTE_FIRST_ITERATIONS ?= 3
REROUTE_ROUND_ITERATIONS ?= 8

$(BUILD)/9_reroute.hash: $(BUILD)/9_repair.odb flow/eco_route.tcl flow/eco_route_rounds.sh $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(DROUTE_END_ITERATION) $(REROUTE_ROUNDS) $(REROUTE_FIRST_ITERATIONS) $(REROUTE_ROUND_ITERATIONS))

$(BUILD)/9_reroute.odb: $(BUILD)/9_reroute.hash
	INPUT_DB=$(BUILD)/9_repair.odb OUTPUT_DB=$@ REPORT_DIR=$(BUILD)/reports LOG_DIR=$(BUILD)/logs \
	OPENROAD="$(OPENROAD)" ROUNDS=$(REROUTE_ROUNDS) FIRST_ITERATIONS=$(REROUTE_FIRST_ITERATIONS) \
	ROUND_ITERATIONS=$(REROUTE_ROUND_ITERATIONS) END_ITERATION=$(DROUTE_END_ITERATION) \
	$(STAGE_TIME) bash flow/eco_route_rounds.sh 2>&1 | tee $(BUILD)/logs/9_reroute.log; test $${PIPESTATUS[0]} -eq 0

# Fill, final database, DEF, netlist and SDC
# The sign-off reads the database under its hand-off name, a hard link.
finish: $(BUILD)/10_final.odb

$(BUILD)/10_final.hash: $(BUILD)/9_reroute.odb $(SDC) flow/finish.tcl flow/pin_stubs.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/10_final.odb: $(BUILD)/10_final.hash
	INPUT_DB=$(BUILD)/9_reroute.odb SDC=$(SDC) OUTPUT_DB=$@ FINAL_DIR=$(FINAL) \
	$(STAGE_TIME) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/10_final.log; test $${PIPESTATUS[0]} -eq 0
	ln -f $@ $(FINAL)/kauri_sched.odb

# GDS
gds: $(FINAL)/kauri_sched.gds

$(BUILD)/gds.hash: $(BUILD)/10_final.odb design.json scripts/stream_gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(FINAL)/kauri_sched.gds: $(BUILD)/gds.hash
	$(STAGE_TIME) klayout -zz -r scripts/stream_gds.py \
	    -rd def_file=$(FINAL)/kauri_sched.def -rd gds_file=$@ 2>&1 | tee $(BUILD)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

# Hand-off views
# Each corner is written in a session of its own, from the functional SDC
# without its input driving cells. The slow corner also writes the LEF.
VIEWS_SDC := $(BUILD)/views/kauri_sched_views.sdc

views: $(foreach corner,$(CORNERS),$(FINAL)/kauri_sched_$(corner).lib)

# Pattern-rule stamps would count as intermediate files, which make deletes,
# so every run would rebuild the views.
.SECONDARY: $(foreach corner,$(CORNERS),$(BUILD)/views/$(corner).hash)

$(VIEWS_SDC): $(SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(BUILD)/views/%.hash: $(BUILD)/10_final.odb $(VIEWS_SDC) flow/views.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(FINAL)/kauri_sched_%.lib: $(BUILD)/views/%.hash
	INPUT_DB=$(BUILD)/10_final.odb SDC=$(VIEWS_SDC) CORNER=$* FINAL_DIR=$(FINAL) \
	$(STAGE_TIME) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$*.log; test $${PIPESTATUS[0]} -eq 0
