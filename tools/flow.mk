# Command lines of the tools, included by the Makefile.
#
# Every stage writes under build/<level>/<stage>/. A stage reruns only when the content of one of
# its inputs changes: each has a file of checksums (inputs.sha256), which is rewritten, and so
# newer, only when a checksum differs, and the stage's output depends on that file alone.

# TOOLS
# Each step's tool under the name that the makefiles outside tools/ use
SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff

ANT := build/prach_ant
TOP := build/prach_top
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LIBERTY := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# RTL of each level. The partition's sources can be given on the command line while the RTL is
# being written, for example ANT_SOURCES="rtl/common/*.sv build/scratch/prach_ant.sv".
ANT_SOURCES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/ant/*.sv))
TOP_SOURCES ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/ant/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# Shared parts of the stages
FLOW_KIT := flow/common/kit.tcl tools/layout_hooks.tcl
FLOW_SCAN := $(FLOW_KIT) flow/common/scan.tcl
FLOW_PLACE := $(FLOW_KIT) flow/common/scan.tcl flow/common/reports.tcl
# Every shared script, for the stages of the top (flow/top/top.mk)
FLOW_COMMON := $(FLOW_PLACE)

# $(call checksums,FILES): the recipe of a checksum file, which keeps its date while FILES are the same
define checksums
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# $(call layout,SCRIPT,LOG): one stage in laypnr, with its log beside its output
define layout
	@mkdir -p $(@D)
	$(LAYOUT) -exit -no_splash -threads 4 $(1) 2>&1 | tee $(2); test $${PIPESTATUS[0]} -eq 0
endef

SHELL := /bin/bash
.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:

# SYNTHESIS

$(ANT)/synth/sources.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ANT_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ANT)/synth/inputs.sha256: $(ANT)/synth/sources.txt FORCE
	$(call checksums,tools/flow.mk tools/synth.tcl flow/sdc/prach_ant.func.sdc $(ANT)/synth/sources.txt $(ANT_SOURCES))

$(ANT)/synth/synth.v: $(ANT)/synth/inputs.sha256
	$(SYNTHESIS) tools/synth.tcl top=prach_ant out=$(ANT)/synth/units sdc=flow/sdc/prach_ant.func.sdc files=$(ANT)/synth/sources.txt counts=1 > $(ANT)/synth/units.log 2>&1
	rm -rf $(ANT)/synth/stages
	$(SYNTHESIS) tools/synth.tcl top=prach_ant out=$(ANT)/synth sdc=flow/sdc/prach_ant.func.sdc files=$(ANT)/synth/sources.txt stages=$(ANT)/synth/stages 2>&1 | tee $(ANT)/synth/synth.log; test $${PIPESTATUS[0]} -eq 0

$(TOP)/synth/sources.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(TOP_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The top takes the partition as a hardened block, timed by its slow view once that exists
TOP_BOX_LIB := $(ANT)/abstract/prach_ant_slow.lib

$(TOP)/synth/inputs.sha256: $(TOP)/synth/sources.txt FORCE
	$(call checksums,tools/flow.mk tools/synth.tcl flow/sdc/prach_top.func.sdc $(TOP)/synth/sources.txt $(TOP_SOURCES) $(wildcard $(TOP_BOX_LIB)))

$(TOP)/synth/synth.v: $(TOP)/synth/inputs.sha256
	$(SYNTHESIS) tools/synth.tcl top=prach_top out=$(TOP)/synth/units sdc=flow/sdc/prach_top.func.sdc files=$(TOP)/synth/sources.txt box=prach_ant box_lib=$(TOP_BOX_LIB) counts=1 > $(TOP)/synth/units.log 2>&1
	$(SYNTHESIS) tools/synth.tcl top=prach_top out=$(TOP)/synth sdc=flow/sdc/prach_top.func.sdc files=$(TOP)/synth/sources.txt box=prach_ant box_lib=$(TOP_BOX_LIB) 2>&1 | tee $(TOP)/synth/synth.log; test $${PIPESTATUS[0]} -eq 0

# PARTITION STAGES

$(ANT)/floorplan/inputs.sha256: $(ANT)/synth/synth.v FORCE
	$(call checksums,tools/flow.mk $(FLOW_KIT) flow/ant/floorplan.tcl flow/sdc/prach_ant.func.sdc $(ANT)/synth/synth.v $(ANT)/synth/units/unit_cells.txt)

$(ANT)/floorplan/floorplan.odb: $(ANT)/floorplan/inputs.sha256
	$(call layout,flow/ant/floorplan.tcl,$(ANT)/floorplan/floorplan.log)

$(ANT)/grid/inputs.sha256: $(ANT)/floorplan/floorplan.odb FORCE
	$(call checksums,tools/flow.mk $(FLOW_KIT) flow/ant/grid.tcl $(ANT)/floorplan/floorplan.odb)

$(ANT)/grid/grid.odb: $(ANT)/grid/inputs.sha256
	$(call layout,flow/ant/grid.tcl,$(ANT)/grid/grid.log)

$(ANT)/scan/inputs.sha256: $(ANT)/grid/grid.odb FORCE
	$(call checksums,tools/flow.mk $(FLOW_SCAN) flow/ant/scan.tcl $(ANT)/grid/grid.odb)

$(ANT)/scan/scan.odb: $(ANT)/scan/inputs.sha256
	$(call layout,flow/ant/scan.tcl,$(ANT)/scan/scan.log)

$(ANT)/place/inputs.sha256: $(ANT)/scan/scan.odb FORCE
	$(call checksums,tools/flow.mk $(FLOW_PLACE) flow/ant/place.tcl flow/ant/spares.tcl flow/sdc/prach_ant.func.sdc $(ANT)/scan/scan.odb)

$(ANT)/place/place.odb: $(ANT)/place/inputs.sha256
	$(call layout,flow/ant/place.tcl,$(ANT)/place/place.log)

$(ANT)/cts/inputs.sha256: $(ANT)/place/place.odb FORCE
	$(call checksums,tools/flow.mk $(FLOW_PLACE) flow/ant/cts.tcl flow/sdc/prach_ant.func.sdc $(ANT)/place/place.odb)

$(ANT)/cts/cts.odb: $(ANT)/cts/inputs.sha256
	$(call layout,flow/ant/cts.tcl,$(ANT)/cts/cts.log)

$(ANT)/grt/inputs.sha256: $(ANT)/cts/cts.odb FORCE
	$(call checksums,tools/flow.mk $(FLOW_PLACE) flow/ant/grt.tcl flow/sdc/prach_ant.func.sdc $(ANT)/cts/cts.odb)

$(ANT)/grt/grt.odb: $(ANT)/grt/inputs.sha256
	$(call layout,flow/ant/grt.tcl,$(ANT)/grt/grt.log)

$(ANT)/route/inputs.sha256: $(ANT)/grt/grt.odb FORCE
	$(call checksums,tools/flow.mk $(FLOW_KIT) flow/ant/route.tcl flow/sdc/prach_ant.func.sdc $(ANT)/grt/grt.odb)

$(ANT)/route/route.odb: $(ANT)/route/inputs.sha256
	$(call layout,flow/ant/route.tcl,$(ANT)/route/route.log)

$(ANT)/final/inputs.sha256: $(ANT)/route/route.odb FORCE
	$(call checksums,tools/flow.mk $(FLOW_PLACE) flow/ant/final.tcl flow/sdc/prach_ant.func.sdc $(ANT)/route/route.odb)

$(ANT)/final/final.odb: $(ANT)/final/inputs.sha256
	$(call layout,flow/ant/final.tcl,$(ANT)/final/final.log)

# Hand-off views of the partition: LEF, Liberty of each corner and the netlist, from the routed
# database, or from the placed one with ANT_ABSTRACT_STAGE=place. One session a corner, so that
# no view takes another corner's delays. The slow corner's session also writes the LEF, the
# target, so it comes last. The routed partition's views read its wires as OpenROAD extracts
# them for the sign-off, at nominal, from the routed DEF.
ANT_CORNERS := fast typical slow
ANT_ABSTRACT_STAGE ?= final
export ANT_ABSTRACT_STAGE
ANT_VIEW_WIRES := $(if $(filter final,$(ANT_ABSTRACT_STAGE)),$(ANT)/abstract/timing/nominal.spef)

$(ANT)/abstract/timing/nominal.spef: export STAGE_LEVEL = prach_ant
$(ANT)/abstract/timing/nominal.spef: export STAGE_DEF = $(ANT)/final/final.def
$(ANT)/abstract/timing/nominal.spef: export STAGE_OUT = $(ANT)/abstract/timing
$(ANT)/abstract/timing/nominal.spef: export STAGE_STEP = extract
$(ANT)/abstract/timing/nominal.spef: $(ANT)/final/final.odb flow/common/stage_timing.tcl flow/top/corners.tcl
	@mkdir -p $(@D)
	$(OPENROAD) -exit -no_splash flow/common/stage_timing.tcl > $(@D)/extract.log 2>&1

$(ANT)/abstract/inputs.sha256: $(ANT)/$(ANT_ABSTRACT_STAGE)/$(ANT_ABSTRACT_STAGE).odb $(ANT_VIEW_WIRES) FORCE
	$(call checksums,tools/flow.mk $(FLOW_KIT) tools/view_hooks.tcl flow/common/corner_wires.tcl flow/ant/abstract.tcl flow/sdc/prach_ant.func.sdc $(ANT)/$(ANT_ABSTRACT_STAGE)/$(ANT_ABSTRACT_STAGE).odb $(ANT_VIEW_WIRES))

$(ANT)/abstract/prach_ant.lef: $(ANT)/abstract/inputs.sha256
	@mkdir -p $(@D)
	@rm -f $@
	for corner in $(ANT_CORNERS); do \
	  PRACH_CORNER=$$corner $(LAYOUT) -exit -no_splash -threads 4 flow/ant/abstract.tcl > $(ANT)/abstract/abstract_$$corner.log 2>&1 || exit 1; \
	done

# Pictures of the placed and the routed partition, drawn by OpenROAD from the DEF. The routed
# one leaves out the fillers and the supply straps, so that the cells and signal wires show.
runs/prach_ant/placed.png: $(ANT)/place/place.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEVEL=prach_ant PICTURE_DEF=$(ANT)/place/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(ANT)/place/picture.log 2>&1

runs/prach_ant/routed.png: $(ANT)/final/final.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEVEL=prach_ant PICTURE_DEF=$(ANT)/final/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  PICTURE_HIDE="{Instances/Physical/Fill cell} Nets/Power Nets/Ground" \
	  $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(ANT)/final/picture.log 2>&1

# SIMULATION of one run of the top's bench in four states, with the kit's SRAM and cell models:
# make sim TEST=latency SEED=1. The sign-off runs the same bench in two states.
TEST ?= workload
SEED ?= 1
KIT_MODELS := $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_CELL_MODELS := -v $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v

sim:
	@mkdir -p build/sim
	$(SIMULATOR) sim -nospecify $(TOP_SOURCES) $(KIT_MODELS) $(KIT_CELL_MODELS) tb/prach_tb.sv --top prach_tb \
	  --seed $(SEED) +test=$(TEST) +seed=$(SEED) 2>&1 | tee build/sim/$(TEST).log; test $${PIPESTATUS[0]} -eq 0

# SIGN-OFF

early-ant: $(ANT)/place/place.odb
	$(SIGNOFF) run signoff/prach_ant.toml --early $(ANT)/place/placed.def --out build/signoff/prach_ant.early

early-top: $(TOP)/synth/synth.v
	$(SIGNOFF) run signoff/prach_top.toml --early $(TOP)/synth/synth.v --out build/signoff/prach_top.early

bench:
	$(SIGNOFF) run signoff/prach_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/prach_top.bench

check-layout: $(ANT)/place/place.odb $(TOP)/place/place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash scripts/check_layout.tcl

# POWER

STA ?= sta
VERILATOR ?= verilator
YOSYS ?= yosys
POWER := build/power
POWER_SCRIPTS := $(wildcard scripts/power/*)

$(POWER)/workload.saif: $(ANT)/synth/synth.v $(TOP)/synth/synth.v $(POWER_SCRIPTS) tb/prach_tb.sv
	VERILATOR=$(VERILATOR) YOSYS=$(YOSYS) scripts/power/activity.sh idle workload

power: $(POWER)/workload.saif
	$(STA) -no_init -no_splash -exit scripts/power/power.tcl

power-rtl:
	POWER_SIM=rtl POWER_DIR=$(POWER)/rtl VERILATOR=$(VERILATOR) scripts/power/activity.sh
	POWER_ANT_NETLIST=$(POWER)/rtl/netlist/prach_ant.v POWER_TOP_NETLIST=$(POWER)/rtl/netlist/prach_top.v \
	  POWER_IDLE=$(POWER)/rtl/idle.saif POWER_WORKLOAD=$(POWER)/rtl/workload.saif POWER_REPORT=$(POWER)/rtl/power.txt \
	  $(STA) -no_init -no_splash -exit scripts/power/power.tcl

# MEASUREMENTS OF THE PROJECT'S OWN

# The flat timing script runs one router session for each mode and corner
export ROUTER := $(LAYOUT) -exit -no_splash -threads 1

ANT_SIGNOFF := build/signoff/prach_ant.full
TOP_SIGNOFF := build/signoff/prach_top.full

measure-flat-ant:
	python3 scripts/measure/flat_timing.py --ant-netlist $(ANT_SIGNOFF)/layout/final.v --ant-spef $(ANT_SIGNOFF)/parasitics \
	  --signoff $(ANT_SIGNOFF)/timing --corners slow typical fast --out build/measure/flat_ant

measure-flat:
	python3 scripts/measure/flat_timing.py --top-netlist $(TOP_SIGNOFF)/layout/final.v --top-spef $(TOP_SIGNOFF)/parasitics \
	  --ant-netlist $(ANT_SIGNOFF)/layout/final.v --ant-spef $(ANT_SIGNOFF)/parasitics --out build/measure/flat_top

measure-scan:
	python3 scripts/measure/scan_flush.py --netlist $(ANT)/final/final.v --top prach_ant --out build/measure/scan_ant
	python3 scripts/measure/scan_flush.py --netlist $(TOP)/final/final.v --partition $(ANT)/final/final.v --top prach_top \
	  --out build/measure/scan_top

measure-em:
	python3 scripts/measure/em_check.py --def $(ANT_SIGNOFF)/layout/final.def --ir $(ANT_SIGNOFF)/ir \
	  --spef $(ANT_SIGNOFF)/parasitics/slow_1p08V_125C.spef --out build/measure/em_ant
