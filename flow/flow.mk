# ==============================================================================
# flow.mk
# Flow stages from synthesis to GDS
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
PYTHON_EXE   ?= python3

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
# The detailed router's last iteration (its -droute_end_iter, counted from
# 0). At 64 it runs until it ends by itself. FLOW_DRT_END_ITER=0 stops it
# after its first iteration: a first, dirty route whose markers are counted
# and reported. FLOW_ECO=0 leaves out extraction, ECO and the ECO route, so
# that the final stage fills the detailed route itself. Both are stage
# settings and rerun what they change.
FLOW_DRT_END_ITER ?= 64
FLOW_ECO          ?= 1
# A folder for the router's database after each iteration (drt_iterN.odb),
# empty for none. The snapshots leave the route unchanged, so they are not
# a stage input; each takes about 0.4 GB.
FLOW_DRT_SNAPSHOTS ?=
# A snapshot to take a route up again from, in place of the global route,
# empty for none. It is the stage's input, so it is hashed like one. The
# router then starts its schedule again from the first iteration, working
# incrementally on the wires it finds, so the result differs from an
# unbroken route's. With FLOW_DRT_END_ITER=-1 the router does not run: the
# snapshot's wires are taken as the route and only counted, so that a route
# that a session could not finish still reaches the final views.
FLOW_DRT_RESUME ?=
# Cell terminal names (SE, for one) whose nets the detailed route strips of
# their wires before it starts, empty for none: for a resumed route whose
# earlier run stopped with DRT-1231 on routed pins (detail_route.tcl). A
# stage setting, so it reruns what it changes.
FLOW_DRT_RIPUP_TERMS ?=
ifeq ($(FLOW_DRT_END_ITER),-1)
ifeq ($(FLOW_DRT_RESUME),)
$(error FLOW_DRT_END_ITER=-1 takes a snapshot as the route and needs FLOW_DRT_RESUME)
endif
endif

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_DRT_END_ITER=$(FLOW_DRT_END_ITER) FLOW_DRT_SNAPSHOTS=$(FLOW_DRT_SNAPSHOTS) FLOW_DRT_RIPUP_TERMS="$(FLOW_DRT_RIPUP_TERMS)"

# $(1) stage, $(2) input files, $(3) settings that count as inputs
define flow_inputs
	@mkdir -p $(FLOW_BUILD)/logs
	@{ sha256sum $(2) && echo '$(3)'; } > $(FLOW_BUILD)/$(1).inputs.new
	@cmp -s $(FLOW_BUILD)/$(1).inputs.new $(FLOW_BUILD)/$(1).inputs \
	  && rm $(FLOW_BUILD)/$(1).inputs.new \
	  || mv $(FLOW_BUILD)/$(1).inputs.new $(FLOW_BUILD)/$(1).inputs
endef

# The detailed router keeps every worker of a batch (up to 1,024 clips, each
# with its own grid graph) until the batch ends, so its memory peaks at the
# end of each batch. jemalloc returns the grid graphs' memory to the system
# more fully than the C library's allocator: on the first route of
# flow_route_r7 it held 21.6 GB at 10% of the first iteration, against
# 23.3 GB, and reached pin access sooner. The routing stages need it, from
# Debian's libjemalloc2, and stop without it.
#
# The last batches of the first iteration of flow_route_r8 held 46 GiB
# resident and about 16 GB more in swap, 63 GB of memory and swap in use on
# the machine. The routing stages therefore stop at once on a machine with
# less than FLOW_ROUTE_MEMORY_GB of the two together, rather than hours later.
FLOW_JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
FLOW_ROUTE_MEMORY_GB ?= 64
FLOW_MEMORY_CHECK = awk -v need=$(FLOW_ROUTE_MEMORY_GB) '/^(MemTotal|SwapTotal):/ {kb += $$2} END {gb = kb / 1048576; if (gb < need) {printf "%s: %.1f GB of memory and swap, below the %d GB that detailed routing needs (FLOW_ROUTE_MEMORY_GB)\n", stage, gb, need; exit 1}}'
FLOW_PRELOAD_detail_route = LD_PRELOAD=$(FLOW_JEMALLOC)
FLOW_PRELOAD_eco_route    = LD_PRELOAD=$(FLOW_JEMALLOC)

# $(1) stage script, $(2) input database, $(3) output database
define flow_stage
	$(if $(FLOW_PRELOAD_$(1)),@test -f $(FLOW_JEMALLOC) || { echo "$(1): $(FLOW_JEMALLOC) is missing (Debian package libjemalloc2)"; exit 1; })
	$(if $(FLOW_PRELOAD_$(1)),@$(FLOW_MEMORY_CHECK) stage=$(1) /proc/meminfo)
	$(FLOW_ENV) $(FLOW_PRELOAD_$(1)) STAGE_IN=$(2) STAGE_OUT=$(3) \
	  /usr/bin/time -v -o $(FLOW_BUILD)/logs/$(basename $(notdir $(3))).time timeout $(FLOW_TIMEOUT) \
	  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/logs/$(basename $(notdir $(3))).log $(FLOW_ROOT)/flow/$(1).tcl
endef

.PHONY: synth floorplan place place-ci cts route final gds report picture route-picture flow-force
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
# $(1) stage, $(2) previous stage's output, $(3) output, $(4) other inputs,
# $(5) settings that count as inputs
define flow_step
$(FLOW_BUILD)/$(1).inputs: flow-force $(2)
	$$(call flow_inputs,$(1),$(2) $(FLOW_ROOT)/flow/$(1).tcl $(FLOW_ROOT)/flow/setup.tcl $(FLOW_SDC) $(4),$(5))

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
# Scan chains and clock tree
# ------------------------------------------------------------------------------
BACKEND_TCL := $(FLOW_ROOT)/flow/setup_backend.tcl
SCAN_SDC    := $(FLOW_ROOT)/constraints/skipper_rsu_scan.sdc
SHIFT_SDC   := $(FLOW_ROOT)/constraints/skipper_rsu_shift.sdc

$(eval $(call flow_step,scan_stitch,$(FLOW_BUILD)/3_3_detail_place.odb,$(FLOW_BUILD)/4_1_scan_stitch.odb,$(BACKEND_TCL) $(SCAN_SDC)))
# The scan_en and reset trees (control_trees.tcl) are left out: after them
# the tree stage found no clock arrival at a macro clock pin in two of four
# runs (flow_cts_r13). Run them by hand with this target.
$(eval $(call flow_step,control_trees,$(FLOW_BUILD)/4_1_scan_stitch.odb,$(FLOW_BUILD)/4_2_control_trees.odb,$(BACKEND_TCL) $(SCAN_SDC)))
# The tree stage runs in two sessions: cts_tree builds the tree and puts
# each scan chain's flops on one clock leaf together (rewriting
# scan_chains.txt), and cts repairs on it. In one session, repair_timing
# stopped after the scan hops had been edited in the database.
$(eval $(call flow_step,cts_tree,$(FLOW_BUILD)/4_1_scan_stitch.odb,$(FLOW_BUILD)/4_2_tree.odb,$(BACKEND_TCL) $(SCAN_SDC)))
$(eval $(call flow_step,cts,$(FLOW_BUILD)/4_2_tree.odb,$(FLOW_BUILD)/4_3_cts.odb,$(BACKEND_TCL) $(SCAN_SDC) $(SHIFT_SDC)))

# Clock arrivals at the port registers and macros, after the tree and on
# the final database.
$(FLOW_BUILD)/reports/clock_cts.txt: $(FLOW_BUILD)/4_3_cts.odb $(FLOW_ROOT)/flow/clock_report.tcl
	$(call flow_stage,clock_report,$<,$@)

cts: $(FLOW_BUILD)/4_3_cts.odb $(FLOW_BUILD)/reports/clock_cts.txt

# ------------------------------------------------------------------------------
# Routing and ECO
# ------------------------------------------------------------------------------
$(eval $(call flow_step,global_route,$(FLOW_BUILD)/4_3_cts.odb,$(FLOW_BUILD)/5_1_global_route.odb,$(BACKEND_TCL) $(SCAN_SDC) $(SHIFT_SDC)))
$(eval $(call flow_step,detail_route,$(if $(FLOW_DRT_RESUME),$(FLOW_DRT_RESUME),$(FLOW_BUILD)/5_1_global_route.odb),$(FLOW_BUILD)/5_2_detail_route.odb,$(BACKEND_TCL) $(SCAN_SDC),droute_end_iter=$(FLOW_DRT_END_ITER)$(if $(FLOW_DRT_RIPUP_TERMS), ripup_terms=$(FLOW_DRT_RIPUP_TERMS))))
# Extraction runs in a session of its own, since it drops the router's
# patch wires from the database in memory. The ECO stage repairs on those
# parasitics and routes the changed nets globally; eco_route routes them in
# detail and extracts again.
$(eval $(call flow_step,extract,$(FLOW_BUILD)/5_2_detail_route.odb,$(FLOW_BUILD)/5_2_extract.spef,$(BACKEND_TCL)))
$(eval $(call flow_step,eco,$(FLOW_BUILD)/5_2_detail_route.odb,$(FLOW_BUILD)/5_3_eco.odb,$(FLOW_BUILD)/5_2_extract.spef $(BACKEND_TCL) $(SCAN_SDC) $(SHIFT_SDC)))
# The SPEF is hashed as an input, so it is made before the input list.
$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/5_2_extract.spef
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_extract.spef
$(eval $(call flow_step,eco_route,$(FLOW_BUILD)/5_3_eco.odb,$(FLOW_BUILD)/5_4_eco_route.odb,$(BACKEND_TCL) $(SCAN_SDC)))

FLOW_ROUTED := $(if $(filter 0,$(FLOW_ECO)),$(FLOW_BUILD)/5_2_detail_route.odb,$(FLOW_BUILD)/5_4_eco_route.odb)
route: $(FLOW_ROUTED)

# ------------------------------------------------------------------------------
# Fill, final views and GDS
# ------------------------------------------------------------------------------
$(eval $(call flow_step,final,$(FLOW_ROUTED),$(FLOW_BUILD)/6_final.odb,$(BACKEND_TCL) $(SCAN_SDC),eco=$(FLOW_ECO)))

# The .lyt names its LEF files relative to the DEF's folder, so it is made
# for build/flow and klayout runs there. A DEF read from elsewhere loses every
# via with warnings only, which gds_check.py catches. The SRAM has no GDS and
# stays an empty cell.
ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7
GDS_LEFS   := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
              $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(ASAP7_DIR)/lef/fakeram_256x128.lef
GDS_CELLS  := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
              $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_BUILD)/gds.inputs: flow-force $(FLOW_BUILD)/6_final.odb
	$(call flow_inputs,gds,$(FLOW_BUILD)/6_final.def $(FLOW_ROOT)/flow/gds_check.py $(GDS_LEFS) $(GDS_CELLS),)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/gds.inputs $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(FLOW_BUILD)/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(FLOW_BUILD)
	cd $(FLOW_BUILD) && GDS_ALLOW_EMPTY=fakeram_256x128 \
	  /usr/bin/time -v -o logs/6_final_gds.time timeout $(FLOW_TIMEOUT) \
	  klayout -zz -rd design_name=skipper_rsu -rd in_def=6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=6_final_unchecked.gds -rd tech_file=klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > logs/6_final_gds.log 2>&1
	cd $(FLOW_BUILD) && timeout 30m klayout -zz -rd gds_file=6_final_unchecked.gds -rd def_file=6_final.def \
	  -r $(FLOW_ROOT)/flow/gds_check.py > logs/6_final_gds_check.log 2>&1 \
	  || { cat logs/6_final_gds_check.log; exit 1; }
	cat $(FLOW_BUILD)/logs/6_final_gds_check.log
	mv $(FLOW_BUILD)/6_final_unchecked.gds $@

$(FLOW_BUILD)/reports/clock_final.txt: $(FLOW_BUILD)/6_final.odb $(FLOW_ROOT)/flow/clock_report.tcl
	$(call flow_stage,clock_report,$<,$@)

final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/reports/clock_final.txt
gds: $(FLOW_BUILD)/6_final.gds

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

# Picture of the routed GDS (doc/layout_routed.png is a copy of one)
$(FLOW_BUILD)/skipper_rsu_routed.png: $(FLOW_BUILD)/6_final.gds $(FLOW_ROOT)/flow/route_picture.py
	timeout 20m klayout -zz -r $(FLOW_ROOT)/flow/route_picture.py -rd gds=$< \
	  -rd lyp=$(ASAP7_DIR)/KLayout/asap7.lyp -rd png=$@
	test -s $@

report: $(FLOW_BUILD)/reports/report.done
picture: $(FLOW_BUILD)/skipper_rsu.png
route-picture: $(FLOW_BUILD)/skipper_rsu_routed.png

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------
.PHONY: check-floorplan
CHECK_PLACED_DB ?= $(FLOW_BUILD)/3_3_detail_place.odb

check-floorplan: $(FLOW_BUILD)/2_6_scan_swap.odb $(CHECK_PLACED_DB)
	FLOW_HOME=$(FLOW_HOME) FLOORPLAN_DB=$(FLOW_BUILD)/2_6_scan_swap.odb PLACED_DB=$(CHECK_PLACED_DB) \
	  timeout 10m openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) $(FLOW_ROOT)/scripts/check_floorplan.tcl
