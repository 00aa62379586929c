# kauri_sched checks that signoff does not make
# Included by the Makefile, after the back end.

.PHONY: own-checks scan-sim scan-sim-placed xprop-sim clock-tree targets

CHECKS := $(BUILD)/checks
FINAL_DB := $(BUILD)/10_final.odb

# Scan shift through every chain, on the shipped netlist or on the placed one
scan-sim: $(FINAL_DB)
	scripts/scan_shift_sim.py --database $< --out $(CHECKS)/scan_final --threads $(THREADS)

scan-sim-placed: $(BUILD)/6_dplace.odb
	scripts/scan_shift_sim.py --database $< --out $(CHECKS)/scan_placed --threads $(THREADS)

# Four-state RTL run after reset
xprop-sim:
	scripts/xprop_sim.py --out $(CHECKS)/xprop

# Clock tree at SS
# The specification gives no insertion delay and no spread over the whole
# tree, so both are reported only. The adverse skew on the loop's own paths
# is held to the 20 ps skew allowance of the loop budget.
CLOCK_LIMITS ?= clk:-:- pclk:-:-
LOOP_SKEW_LIMIT ?= 20

# The routed database is read with the SS parasitics that the views extract.
clock-tree: $(FINAL_DB) $(FINAL)/kauri_sched_SS.lib
	@mkdir -p $(BUILD)/logs
	DATABASE=$< SPEF=$(FINAL)/kauri_sched_SS.spef CLOCK_LIMITS="$(CLOCK_LIMITS)" LOOP_SKEW_LIMIT=$(LOOP_SKEW_LIMIT) $(OPENROAD) scripts/clock_tree_report.tcl 2>&1 \
	    | tee $(BUILD)/logs/clock_tree.log; test $${PIPESTATUS[0]} -eq 0

# Outline, starting utilization, SLVT share and routing layers
targets: $(FINAL_DB) $(BUILD)/4_scan.odb
	@mkdir -p $(BUILD)/logs
	DATABASE=$(FINAL_DB) START_DATABASE=$(BUILD)/4_scan.odb $(OPENROAD) scripts/check_targets.tcl 2>&1 \
	    | tee $(BUILD)/logs/targets.log; test $${PIPESTATUS[0]} -eq 0

# Every check runs even if an earlier one failed, and the target fails if any did.
own-checks:
	status=0; \
	for check in scan-sim xprop-sim clock-tree targets; do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status
