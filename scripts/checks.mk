# ==============================================================================
# checks.mk
# Scan, reset, clock and floorplan checks of the project
# ==============================================================================

CHECKS_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_BUILD  ?= $(CHECKS_ROOT)/build/checks
CHECKS_FLOW   ?= $(or $(FLOW_BUILD),$(CHECKS_ROOT)/build/flow)
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 45m
FLOW_HOME     ?= /opt/orfs/flow

FINAL_NETLIST ?= $(CHECKS_FLOW)/6_final.v
CHAINS        ?= $(CHECKS_FLOW)/scan_chains.txt
RESET_NETLIST ?= $(CHECKS_FLOW)/synth.v
CTS_DB        ?= $(CHECKS_FLOW)/6_final.odb
FINAL_DB      ?= $(CHECKS_FLOW)/6_final.odb

CELL_MODELS   := $(CHECKS_BUILD)/models/asap7_cells.v

.PHONY: scan-shift reset-sim clock-report check-shift-timing own-checks

# ------------------------------------------------------------------------------
# Simulation models
# ------------------------------------------------------------------------------
$(CELL_MODELS): $(CHECKS_ROOT)/scripts/cell_models.tcl
	tclsh $< $(FLOW_HOME) $@

# Netlist of any flow database, for a simulation before 6_final.v exists
$(CHECKS_BUILD)/netlists/%.v: $(CHECKS_FLOW)/%.odb
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST=$@ timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash \
	  -log $(CHECKS_BUILD)/netlists/$*.log $(CHECKS_ROOT)/scripts/write_netlist.tcl

# ------------------------------------------------------------------------------
# Scan shift and reset simulations
# ------------------------------------------------------------------------------
scan-shift: $(CELL_MODELS) $(FINAL_NETLIST)
	SIM_TIMEOUT=$(CHECK_TIMEOUT) tclsh $(CHECKS_ROOT)/scripts/scan_shift.tcl \
	  $(FINAL_NETLIST) $(CHAINS) $(CELL_MODELS) $(CHECKS_BUILD)/scan_shift

reset-sim: $(CELL_MODELS) $(RESET_NETLIST)
	SIM_TIMEOUT=$(CHECK_TIMEOUT) tclsh $(CHECKS_ROOT)/scripts/reset_sim.tcl \
	  $(RESET_NETLIST) $(CELL_MODELS) $(CHECKS_BUILD)/reset_sim/$(basename $(notdir $(RESET_NETLIST)))

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# One corner per OpenROAD session. Both corners run before the target fails.
clock-report:
	@mkdir -p $(CHECKS_BUILD)/clock_report
	@failed=0; \
	for corner in ss ff; do \
	  rm -f $(CHECKS_BUILD)/clock_report/clock_$$corner.txt; \
	  FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(CHECKS_ROOT) CTS_DB=$(CTS_DB) CORNER=$$corner \
	  REPORT=$(CHECKS_BUILD)/clock_report/clock_$$corner.txt \
	  timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) \
	    -log $(CHECKS_BUILD)/clock_report/clock_$$corner.log $(CHECKS_ROOT)/scripts/clock_report.tcl \
	    > /dev/null 2>&1 || failed=1; \
	  if [ -s $(CHECKS_BUILD)/clock_report/clock_$$corner.txt ]; then cat $(CHECKS_BUILD)/clock_report/clock_$$corner.txt; \
	  else echo "FAIL         clock report         $$corner corner wrote no report, see $(CHECKS_BUILD)/clock_report/clock_$$corner.log"; failed=1; fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Shift mode timing reach
# ------------------------------------------------------------------------------
# Every register endpoint and every SE pin timed in shift mode, on any
# placed database.
SHIFT_DB ?= $(FINAL_DB)

check-shift-timing:
	@mkdir -p $(CHECKS_BUILD)/shift_timing
	FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(CHECKS_ROOT) FLOW_BUILD=$(CHECKS_FLOW) FLOW_THREADS=$(CHECK_THREADS) \
	  SHIFT_DB=$(SHIFT_DB) timeout $(CHECK_TIMEOUT) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) \
	  -log $(CHECKS_BUILD)/shift_timing/check_shift_timing.log $(CHECKS_ROOT)/scripts/check_shift_timing.tcl

# ------------------------------------------------------------------------------
# Every own check on the final design
# ------------------------------------------------------------------------------
# Each check runs even when an earlier one fails.
own-checks:
	@failed=0; \
	$(MAKE) --no-print-directory scan-shift || failed=1; \
	$(MAKE) --no-print-directory reset-sim || failed=1; \
	$(MAKE) --no-print-directory reset-sim RESET_NETLIST=$(FINAL_NETLIST) || failed=1; \
	$(MAKE) --no-print-directory clock-report || failed=1; \
	$(MAKE) --no-print-directory check-shift-timing SHIFT_DB=$(FINAL_DB) || failed=1; \
	CHAINS_REQUIRED=1 $(MAKE) --no-print-directory check-floorplan CHECK_PLACED_DB=$(FINAL_DB) FLOW_THREADS=$(CHECK_THREADS) || failed=1; \
	if [ $$failed = 0 ]; then echo "own checks: every check passes"; else echo "own checks: at least one check failed"; fi; \
	exit $$failed
