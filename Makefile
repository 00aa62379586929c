# kauri_sched build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan gplace dplace place image check early ci signoff own-checks model synth-sizes clean FORCE

# Empty QUEUE_DEPTH keeps the RTL's own value, which signoff also uses.
QUEUE_DEPTH ?=
THREADS ?= 6
BUILD ?= build/flow

all: place

# Stage stamps
# A stage reruns when the hash of its inputs' content or settings changes, so
# a fresh checkout or a touched file rebuilds nothing.
define stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

OPENROAD := openroad -threads $(THREADS) -no_splash -exit
FLOW_COMMON := flow/config.tcl

# Synthesis
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_VT := LVT
SYNTH_KEEP := request_intake metadata_lookup miss_buffer completion_merge apb_registers parameter_sync
SYNTH_PERIOD_PS := 1250

NETLIST := $(BUILD)/synth/kauri_sched.v

synth: $(NETLIST)

# Only the top and the file list of design.json feed synthesis, so a new
# bench test does not rebuild the layout.
DESIGN_SOURCES := $(shell python3 -c 'import json; design = json.load(open("design.json")); print(design["top"], *design["files"], *design["inc"])')

$(BUILD)/synth/synth.hash: design.json $(RTL_FILES) flow/synth.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(FLOW_COMMON),$(QUEUE_DEPTH) $(SYNTH_VT) $(SYNTH_KEEP) $(SYNTH_PERIOD_PS) $(DESIGN_SOURCES))

$(NETLIST): $(BUILD)/synth/synth.hash
	QUEUE_DEPTH=$(QUEUE_DEPTH) NETLIST=$@ REPORT_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_KEEP="$(SYNTH_KEEP)" SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	@cat $(BUILD)/synth/synth_cells.txt

synth-sizes:
	for depth in 24 32 40 48; do \
	    $(MAKE) synth QUEUE_DEPTH=$$depth BUILD=$(BUILD)/depth$$depth || exit 1; \
	done

# Floorplan
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.hash: $(NETLIST) flow/floorplan.tcl flow/macro_place.tcl flow/pin_place.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	NETLIST=$(NETLIST) OUTPUT_DB=$@ \
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Power grid
pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.hash: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.hash
	INPUT_DB=$(BUILD)/2_floorplan.odb OUTPUT_DB=$@ \
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

# Scan flop replacement
scan: $(BUILD)/4_scan.odb

$(BUILD)/4_scan.hash: $(BUILD)/3_pdn.odb flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/4_scan.odb: $(BUILD)/4_scan.hash
	INPUT_DB=$(BUILD)/3_pdn.odb OUTPUT_DB=$@ \
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/4_scan.log; test $${PIPESTATUS[0]} -eq 0

# Global placement
SDC := constraints/kauri_sched_func.sdc

gplace: $(BUILD)/5_gplace.odb

$(BUILD)/5_gplace.hash: $(BUILD)/4_scan.odb $(SDC) flow/gplace.tcl flow/layer_adjust.tcl flow/pin_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/5_gplace.odb: $(BUILD)/5_gplace.hash
	INPUT_DB=$(BUILD)/4_scan.odb SDC=$(SDC) OUTPUT_DB=$@ \
	$(OPENROAD) flow/gplace.tcl 2>&1 | tee $(BUILD)/logs/5_gplace.log; test $${PIPESTATUS[0]} -eq 0

# Detailed placement
dplace place: $(BUILD)/6_dplace.odb

$(BUILD)/6_dplace.hash: $(BUILD)/5_gplace.odb $(SDC) flow/dplace.tcl flow/layer_adjust.tcl flow/report_timing.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(BUILD)/6_dplace.odb: $(BUILD)/6_dplace.hash
	INPUT_DB=$(BUILD)/5_gplace.odb SDC=$(SDC) OUTPUT_DB=$@ REPORT_DIR=$(BUILD)/reports \
	$(OPENROAD) flow/dplace.tcl 2>&1 | tee $(BUILD)/logs/6_dplace.log; test $${PIPESTATUS[0]} -eq 0

# Placement map, one colour per unit
image: $(BUILD)/6_dplace.odb
	@mkdir -p $(BUILD)/images
	klayout -zz -r scripts/layout_image.py -rd layout=$(BUILD)/6_dplace.def -rd png=$(BUILD)/images/6_dplace.png

# Project checks on a placed database
CHECK_DB ?= $(BUILD)/6_dplace.odb

check: $(CHECK_DB)
	DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl
	DATABASE=$< $(OPENROAD) scripts/vt_share.tcl

early: $(CHECK_DB)
	signoff run signoff/kauri_sched.toml -j $(THREADS) --early $< --out $(BUILD)/early

# Continuous integration
# The bench groups of signoff, the flow through global placement, the
# project's floorplan and scan check and signoff's early check on that
# database. The function checks and the flow share no files, so they run
# side by side on two cores each of the four-core CI machine. Sharing all
# four could let a bench or mutant run wait on placement threads and end on
# its time-out. The function checks end well before global placement does,
# so the early check runs after both parts, on all four cores. It is left
# out only when placement wrote no database, and the flow has then failed.
CI_CORES ?= 4
CI_FUNCTION_CORES ?= 2
CI_FLOW_THREADS ?= 2

.PHONY: ci-function ci-flow

ci:
	status=0; \
	$(MAKE) -j2 ci-function ci-flow || status=1; \
	if [ -f $(BUILD)/5_gplace.odb ]; then \
	    TIMEFORMAT='early check: %0R s'; \
	    time $(MAKE) early CHECK_DB=$(BUILD)/5_gplace.odb THREADS=$(CI_CORES) || status=1; \
	fi; \
	exit $$status

ci-function:
	TIMEFORMAT='function part: %0R s'; time signoff run signoff/kauri_sched.toml -j $(CI_FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out build/ci/function

ci-flow:
	TIMEFORMAT='flow through placement: %0R s'; time $(MAKE) check CHECK_DB=$(BUILD)/5_gplace.odb THREADS=$(CI_FLOW_THREADS)

# Back end and hand-off views
include flow/backend.mk

# ECO revision sources and the project's own proofs
include eco/eco.mk
include eco/layout.mk
include verify.mk
include flow/checks.mk

# Whole sign-off, outside CI
# Both revisions are rebuilt to GDS and their views, then every check of the
# command and the project's own scripts runs on each. Each part runs even if
# an earlier one failed, and the target fails if any did. Each run's figures
# are added to runs/signoff.csv (--record). The ECO revision's sign-off reads
# the synthesis of its RTL (eco-synth), which its layout does not need.
signoff: gds views eco-gds eco-views eco-synth
	status=0; \
	signoff run signoff/kauri_sched.toml -j $(THREADS) --record --out build/signoff/kauri_sched || status=1; \
	$(MAKE) own-checks || status=1; \
	signoff run signoff/kauri_sched_eco.toml -j $(THREADS) --record --out build/signoff/kauri_sched_eco || status=1; \
	$(MAKE) eco-budget eco-scan-sim || status=1; \
	exit $$status

# Protocol models of the metadata side, outside CI
model:
	protocol/check.sh

clean:
	rm -rf $(BUILD)
