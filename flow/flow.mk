# ==============================================================================
# flow.mk
# Synthesis, floorplan and placement targets
# ==============================================================================
# Every stage keeps a hash of its inputs in FLOW_BUILD/STAGE.inputs. The file
# changes only when that hash changes, so a stage reruns when the content of
# one of its inputs changes and never on a touched file alone. Two make runs
# must not share one FLOW_BUILD, because both rewrite these files.

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_TIMEOUT ?= 3h
SCAN_LANES   ?= 16
FLOW_HOME    ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# design.json lists the RTL in compile order. Without it the package is read
# first and the other modules after it.
ifneq ($(wildcard $(FLOW_ROOT)/design.json),)
RTL_FILES ?= $(addprefix $(FLOW_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/design.json'))['files']))"))
else
RTL_FILES ?= $(FLOW_ROOT)/rtl/rsu_pkg.sv $(filter-out %/rsu_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
endif

FLOW_SDC  := $(FLOW_ROOT)/constraints/skipper_rsu.sdc
FLOW_PINS := $(FLOW_ROOT)/flow/skipper_rsu.pins

# Passed on the command line, since the platform's config.mk sets it again.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ------------------------------------------------------------------------------
# Stage rules
# ------------------------------------------------------------------------------
FLOW_ENV = FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS)

# $(1) stage, $(2) input files, $(3) settings that count as inputs
define flow_inputs
	@mkdir -p $(FLOW_BUILD)/logs
	@{ sha256sum $(2) && echo '$(3)'; } > $(FLOW_BUILD)/$(1).inputs.new
	@cmp -s $(FLOW_BUILD)/$(1).inputs.new $(FLOW_BUILD)/$(1).inputs \
	  && rm $(FLOW_BUILD)/$(1).inputs.new \
	  || mv $(FLOW_BUILD)/$(1).inputs.new $(FLOW_BUILD)/$(1).inputs
endef

# $(1) stage script, $(2) input database, $(3) output database
define flow_stage
	$(FLOW_ENV) STAGE_IN=$(2) STAGE_OUT=$(3) timeout $(FLOW_TIMEOUT) \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/logs/$(basename $(notdir $(3))).log $(FLOW_ROOT)/flow/$(1).tcl
endef

.PHONY: synth floorplan place place-ci report picture flow-force
flow-force:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
ORFS_WORK   := $(FLOW_BUILD)/orfs
ORFS_RESULT := $(ORFS_WORK)/results/asap7/skipper_rsu/base

$(FLOW_BUILD)/synth.inputs: flow-force
	$(call flow_inputs,synth,$(RTL_FILES) $(FLOW_ROOT)/flow/config.mk $(FLOW_SDC),SCAN_LANES=$(SCAN_LANES) $(RTL_FILES))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	rm -rf $(ORFS_WORK)
	timeout $(FLOW_TIMEOUT) $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  PROJECT_ROOT=$(FLOW_ROOT) RTL_FILES="$(RTL_FILES)" SCAN_LANES=$(SCAN_LANES) \
	  DONT_USE_CELLS="$(ORFS_DONT_USE)" $(ORFS_RESULT)/1_2_yosys.v
	cp $(ORFS_RESULT)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/skipper_rsu/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt

synth: $(FLOW_BUILD)/synth.v

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------
# The committed pin file is regenerated only on request, since it is the
# order that the compute unit accepts.
.PHONY: pin-order
pin-order:
	tclsh $(FLOW_ROOT)/flow/pin_order.tcl > $(FLOW_PINS)

# ------------------------------------------------------------------------------
# Floorplan, pins, macros, taps, grid and scan flops
# ------------------------------------------------------------------------------
# $(1) stage, $(2) previous stage's output, $(3) output, $(4) other inputs
define flow_step
$(FLOW_BUILD)/$(1).inputs: flow-force $(2)
	$$(call flow_inputs,$(1),$(2) $(FLOW_ROOT)/flow/$(1).tcl $(FLOW_ROOT)/flow/setup.tcl $(FLOW_SDC) $(4),)

$(3): $(FLOW_BUILD)/$(1).inputs $(2)
	$$(call flow_stage,$(1),$(2),$(3))
endef

$(eval $(call flow_step,floorplan,$(FLOW_BUILD)/synth.v,$(FLOW_BUILD)/2_1_floorplan.odb,))
$(eval $(call flow_step,pins,$(FLOW_BUILD)/2_1_floorplan.odb,$(FLOW_BUILD)/2_2_pins.odb,$(FLOW_PINS)))
$(eval $(call flow_step,macros,$(FLOW_BUILD)/2_2_pins.odb,$(FLOW_BUILD)/2_3_macros.odb,))
$(eval $(call flow_step,tapcell,$(FLOW_BUILD)/2_3_macros.odb,$(FLOW_BUILD)/2_4_tapcell.odb,))
$(eval $(call flow_step,pdn,$(FLOW_BUILD)/2_4_tapcell.odb,$(FLOW_BUILD)/2_5_pdn.odb,))
$(eval $(call flow_step,scan_swap,$(FLOW_BUILD)/2_5_pdn.odb,$(FLOW_BUILD)/2_6_scan_swap.odb,))

floorplan: $(FLOW_BUILD)/2_6_scan_swap.odb

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
$(eval $(call flow_step,global_place,$(FLOW_BUILD)/2_6_scan_swap.odb,$(FLOW_BUILD)/3_1_global_place.odb,))
$(eval $(call flow_step,place_checks,$(FLOW_BUILD)/3_1_global_place.odb,$(FLOW_BUILD)/3_1_place_checks.ok,))
$(eval $(call flow_step,legalize,$(FLOW_BUILD)/3_1_global_place.odb,$(FLOW_BUILD)/3_1_legal.odb,$(FLOW_ROOT)/flow/detail_place.tcl))
$(eval $(call flow_step,repair,$(FLOW_BUILD)/3_1_global_place.odb,$(FLOW_BUILD)/3_2_repair.odb,))
$(eval $(call flow_step,detail_place,$(FLOW_BUILD)/3_2_repair.odb,$(FLOW_BUILD)/3_3_detail_place.odb,))

place-ci: $(FLOW_BUILD)/3_1_place_checks.ok $(FLOW_BUILD)/3_1_legal.odb
place: $(FLOW_BUILD)/3_3_detail_place.odb

# ------------------------------------------------------------------------------
# Reports and picture
# ------------------------------------------------------------------------------
$(eval $(call flow_step,report,$(FLOW_BUILD)/3_3_detail_place.odb,$(FLOW_BUILD)/reports/report.done,))
$(FLOW_BUILD)/picture.inputs: flow-force $(FLOW_BUILD)/3_3_detail_place.odb
	$(call flow_inputs,picture,$(FLOW_BUILD)/3_3_detail_place.odb $(FLOW_ROOT)/flow/picture.tcl $(FLOW_ROOT)/flow/picture.py,)

$(FLOW_BUILD)/skipper_rsu.png: $(FLOW_BUILD)/picture.inputs $(FLOW_BUILD)/3_3_detail_place.odb
	$(call flow_stage,picture,$(FLOW_BUILD)/3_3_detail_place.odb,$(FLOW_BUILD)/picture_boxes.csv)
	timeout 20m klayout -zz -r $(FLOW_ROOT)/flow/picture.py \
	  -rd boxes=$(FLOW_BUILD)/picture_boxes.csv -rd png=$@
	test -s $@

report: $(FLOW_BUILD)/reports/report.done
picture: $(FLOW_BUILD)/skipper_rsu.png

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------
.PHONY: check-floorplan
CHECK_PLACED_DB ?= $(FLOW_BUILD)/3_3_detail_place.odb

check-floorplan: $(FLOW_BUILD)/2_6_scan_swap.odb $(CHECK_PLACED_DB)
	FLOW_HOME=$(FLOW_HOME) FLOORPLAN_DB=$(FLOW_BUILD)/2_6_scan_swap.odb PLACED_DB=$(CHECK_PLACED_DB) \
	  timeout 10m openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) $(FLOW_ROOT)/scripts/check_floorplan.tcl
