# ECO revision kauri_sched_eco: synthesis of the patched RTL and the layout ECO on the base final database
# Included by the Makefile, after the back end.

ifndef ECO_SOURCES
include eco/eco.mk
endif

.PHONY: eco-synth eco-layout eco-droute eco-finish eco-gds eco-views eco-budget eco-timing eco-scan-sim

ECO_SYNTH := $(ECO_BUILD)/synth
ECO_FLOW := $(ECO_BUILD)/flow
ECO_FINAL := $(ECO_FLOW)/final
ECO_NETLIST := $(ECO_SYNTH)/kauri_sched.v
ECO_GENERIC_NETLIST := $(ECO_SYNTH)/kauri_sched_generic.v
# The copy's design.json names its files from the project's root for the
# sign-off, so they are taken from the copy's own rtl/ here.
ECO_RTL_FILES = $$(python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[1], "rtl", os.path.basename(name)) for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(ECO_SOURCES))
ECO_BASE_DB ?= $(BUILD)/10_final.odb
ECO_TIME = /usr/bin/time -f '%e s, %M kB' -o $(ECO_FLOW)/logs/$(basename $(@F)).time
ECO_LOG = $(ECO_FLOW)/logs/$(basename $(@F)).log

# Synthesis
# The same script and settings as the base revision, on the patched copy,
# give the netlist that the ECO layout is proved against. The layout patch
# is worked out on a generic netlist of the same copy.
eco-synth: $(ECO_NETLIST) $(ECO_GENERIC_NETLIST)

$(ECO_SYNTH)/synth.hash: $(ECO_BUILD)/src.done flow/synth.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_SOURCES)/design.json $(ECO_SOURCES)/rtl/*.sv,$(QUEUE_DEPTH) $(SYNTH_VT) $(SYNTH_KEEP) $(SYNTH_PERIOD_PS))

$(ECO_NETLIST): $(ECO_SYNTH)/synth.hash
	QUEUE_DEPTH=$(QUEUE_DEPTH) NETLIST=$@ REPORT_DIR=$(ECO_SYNTH) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_KEEP="$(SYNTH_KEEP)" SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	RTL_FILES="$(ECO_RTL_FILES)" \
	yosys -q -l $(ECO_SYNTH)/synth.log -c flow/synth.tcl
	@cat $(ECO_SYNTH)/synth_cells.txt

$(ECO_SYNTH)/generic.hash: $(ECO_BUILD)/src.done flow/eco_generic.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(ECO_SOURCES)/design.json $(ECO_SOURCES)/rtl/*.sv,$(SYNTH_KEEP))

$(ECO_GENERIC_NETLIST): $(ECO_SYNTH)/generic.hash
	NETLIST=$@ SYNTH_KEEP="$(SYNTH_KEEP)" RTL_FILES="$(ECO_RTL_FILES)" \
	yosys -q -l $(ECO_SYNTH)/generic.log -c flow/eco_generic.tcl

# Patch, placement, repair and incremental global route
# ECO_PATCH_ARGS passes options to flow/eco_patch.py. With "--trial" a patch
# whose endpoint proofs ran without a counterexample but not all to an end is
# still laid out, and the patch report lists the open ones, as
# DROUTE_END_ITERATION gives a trial route. The stage ends with the cell
# budget against the base database.
# Every reused base net is proved with z3 before the patch takes it. Without
# that, the search on the unfixed final route refuted one reuse a round for
# holds_priority and had not closed after 13 rounds (runs/15).
# The patch depends on the netlists and these options only: z3's proofs stop
# at a resource count, and --proof-time (one ABC proof) and --time-limit (the
# whole search) stop a run that takes too long as a failure, not with another
# patch. The removed cells that signoff/kauri_sched_eco.toml lists follow from
# this patch on the base final database.
ECO_PATCH_ARGS ?= --prove-reuses --proof-time 1200 --time-limit 7200

eco-layout: $(ECO_FLOW)/8_eco.odb

$(ECO_FLOW)/8_eco.hash: $(ECO_BASE_DB) $(ECO_GENERIC_NETLIST) $(SDC) flow/eco.tcl flow/eco_patch.py flow/layer_adjust.tcl scripts/eco_budget.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO_PATCH_ARGS))

$(ECO_FLOW)/8_eco.odb: $(ECO_FLOW)/8_eco.hash
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	BASE_DB=$(ECO_BASE_DB) ECO_NETLIST=$(ECO_GENERIC_NETLIST) SDC=$(SDC) OUTPUT_DB=$@ PATCH_ARGS="$(ECO_PATCH_ARGS)" \
	WORK_DIR=$(ECO_FLOW)/patch REPORT_DIR=$(ECO_FLOW)/reports \
	$(ECO_TIME) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_LOG); test $${PIPESTATUS[0]} -eq 0
	BASE_DB=$(ECO_BASE_DB) ECO_DB=$@ REPORT=$(ECO_FLOW)/reports/budget_8_eco.txt \
	$(OPENROAD) scripts/eco_budget.tcl 2>&1 | tee $(ECO_FLOW)/logs/budget_8_eco.log; test $${PIPESTATUS[0]} -eq 0

# Detailed route
# The base's wires are held as they are and the router draws only the nets
# that lost theirs (flow/eco_route.tcl). A plain detailed_route tiles the
# whole die in each of its first iterations even when only the patch's nets
# are open, which took about 45 minutes an iteration and 35 GB here (runs/16).
# With every base wire held, the route ended on 37 M2 shorts after 13
# iterations, where a patch pin can only be reached through a held
# neighbour's wire; releasing the 72 nets named in those markers took a
# second route to 3 violations in seven iterations (runs/17). The route
# therefore runs in rounds (flow/eco_route_rounds.sh): the first, bounded at
# ECO_FIRST_ITERATIONS, finds the blocked spots, and each later round starts
# again from the placed database with the nets of the last round's markers
# released as well. ECO_DROUTE_END_ITERATION bounds the last round as
# DROUTE_END_ITERATION bounds the base.
ECO_DROUTE_END_ITERATION ?= $(DROUTE_END_ITERATION)
ECO_ROUTE_ROUNDS ?= 4
ECO_FIRST_ITERATIONS ?= 3
ECO_ROUND_ITERATIONS ?= 8

eco-droute: $(ECO_FLOW)/9_droute.odb

$(ECO_FLOW)/9_droute.hash: $(ECO_FLOW)/8_eco.odb flow/eco_route.tcl flow/eco_route_rounds.sh $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO_DROUTE_END_ITERATION) $(ECO_ROUTE_ROUNDS) $(ECO_FIRST_ITERATIONS) $(ECO_ROUND_ITERATIONS))

$(ECO_FLOW)/9_droute.odb: $(ECO_FLOW)/9_droute.hash
	INPUT_DB=$(ECO_FLOW)/8_eco.odb OUTPUT_DB=$@ REPORT_DIR=$(ECO_FLOW)/reports LOG_DIR=$(ECO_FLOW)/logs \
	OPENROAD="$(OPENROAD)" ROUNDS=$(ECO_ROUTE_ROUNDS) FIRST_ITERATIONS=$(ECO_FIRST_ITERATIONS) \
	ROUND_ITERATIONS=$(ECO_ROUND_ITERATIONS) END_ITERATION=$(ECO_DROUTE_END_ITERATION) \
	$(ECO_TIME) bash flow/eco_route_rounds.sh 2>&1 | tee $(ECO_LOG); test $${PIPESTATUS[0]} -eq 0

# Fill, final database, DEF, netlist and SDC, as for the base
eco-finish: $(ECO_FLOW)/10_final.odb

$(ECO_FLOW)/10_final.hash: $(ECO_FLOW)/9_droute.odb $(SDC) flow/finish.tcl flow/pin_stubs.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_FLOW)/10_final.odb: $(ECO_FLOW)/10_final.hash
	INPUT_DB=$(ECO_FLOW)/9_droute.odb SDC=$(SDC) OUTPUT_DB=$@ FINAL_DIR=$(ECO_FINAL) \
	$(ECO_TIME) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_LOG); test $${PIPESTATUS[0]} -eq 0
	ln -f $@ $(ECO_FINAL)/kauri_sched.odb

# GDS
eco-gds: $(ECO_FINAL)/kauri_sched.gds

$(ECO_FLOW)/gds.hash: $(ECO_FLOW)/10_final.odb design.json scripts/stream_gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_FINAL)/kauri_sched.gds: $(ECO_FLOW)/gds.hash
	$(ECO_TIME) klayout -zz -r scripts/stream_gds.py \
	    -rd def_file=$(ECO_FINAL)/kauri_sched.def -rd gds_file=$@ 2>&1 | tee $(ECO_LOG); test $${PIPESTATUS[0]} -eq 0

# Hand-off views, as for the base
eco-views: $(foreach corner,$(CORNERS),$(ECO_FINAL)/kauri_sched_$(corner).lib)
.SECONDARY: $(foreach corner,$(CORNERS),$(ECO_FLOW)/views/$(corner).hash)

$(ECO_FLOW)/views/%.hash: $(ECO_FLOW)/10_final.odb $(VIEWS_SDC) flow/views.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(ECO_FINAL)/kauri_sched_%.lib: $(ECO_FLOW)/views/%.hash
	INPUT_DB=$(ECO_FLOW)/10_final.odb SDC=$(VIEWS_SDC) CORNER=$* FINAL_DIR=$(ECO_FINAL) \
	$(ECO_TIME) $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_FLOW)/logs/views_$*.log; test $${PIPESTATUS[0]} -eq 0

# Cells added, resized and moved against the specification's 400
eco-budget: $(ECO_FLOW)/10_final.odb
	BASE_DB=$(ECO_BASE_DB) ECO_DB=$< REPORT=$(ECO_FLOW)/reports/budget.txt \
	$(OPENROAD) scripts/eco_budget.tcl 2>&1 | tee $(ECO_FLOW)/logs/budget.log; test $${PIPESTATUS[0]} -eq 0

# Setup timing at SS on the extracted wiring, of the base and of the ECO
eco-timing: $(ECO_FLOW)/10_final.odb
	@mkdir -p $(ECO_FLOW)/reports/base
	INPUT_DB=$(ECO_BASE_DB) SDC=$(SDC) OUTPUT_DB=10_final.odb REPORT_DIR=$(ECO_FLOW)/reports/base \
	$(OPENROAD) flow/eco_timing.tcl
	INPUT_DB=$< SDC=$(SDC) OUTPUT_DB=10_final.odb REPORT_DIR=$(ECO_FLOW)/reports \
	$(OPENROAD) flow/eco_timing.tcl

# Scan shift through every chain of the ECO layout
# The script traces each chain from its scan_in port in the database, so it
# follows the new registers where the ECO put them.
eco-scan-sim: $(ECO_FLOW)/10_final.odb
	scripts/scan_shift_sim.py --database $< --out $(ECO_FLOW)/checks/scan_final --threads $(THREADS)
