# Physical stages of the top prach_top, included by the Makefile.
#
# The partition enters as its abstract (LEF, slow and fast Liberty) and, for the GDS, its layout.
# TOP_NETLIST, ANT_ABSTRACT and ANT_GDS can name other files on the command line.

TOP_NETLIST ?= $(TOP)/synth/synth.v
ANT_ABSTRACT ?= $(ANT)/abstract
ANT_GDS ?= $(ANT)/final/final.gds
TOP_BUILD ?= $(TOP)
export TOP_NETLIST ANT_ABSTRACT ANT_GDS TOP_BUILD

TOP_VIEWS := $(ANT_ABSTRACT)/prach_ant.lef $(ANT_ABSTRACT)/prach_ant_slow.lib
# Every corner's view of the partition, for the stages from the clock tree on
TOP_CORNER_VIEWS := $(ANT_ABSTRACT)/prach_ant_slow.lib $(ANT_ABSTRACT)/prach_ant_fast.lib
TOP_TIMING := $(FLOW_KIT) flow/common/reports.tcl flow/top/corners.tcl flow/top/fences.tcl flow/sdc/prach_top.func.sdc

# The ECO stage's setup and hold as the sign-off times them, in OpenROAD from the stage's DEF: one
# extraction, then one session for each mode and corner
TOP_STAGE_TIMING := $(TOP_BUILD)/eco/timing
TOP_STAGE_CASES := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(TOP_STAGE_TIMING)/$(mode)_$(corner).txt))

.PHONY: floorplan-top grid-top scan-top place-top cts-top groute-top route-top eco-top gds-top picture-top floorplan-report-top
.PHONY: views-top

floorplan-top: $(TOP_BUILD)/floorplan/floorplan.odb
grid-top: $(TOP_BUILD)/grid/grid.odb
scan-top: $(TOP_BUILD)/scan/scan.odb
place-top: $(TOP_BUILD)/place/place.odb
cts-top: $(TOP_BUILD)/cts/cts.odb
groute-top: $(TOP_BUILD)/groute/groute.odb
route-top: $(TOP_BUILD)/route/route.odb
eco-top: $(TOP_BUILD)/eco/eco.odb $(TOP_STAGE_CASES)
gds-top: $(TOP_BUILD)/final/final.gds $(TOP_STAGE_CASES)
views-top: $(TOP_BUILD)/views/prach_top.lef
picture-top: runs/prach_top/placed.png runs/prach_top/routed.png
floorplan-report-top: $(TOP_BUILD)/place/floorplan_report.txt

# The partition's views come from its own flow, which the top's stages do not run; their
# checksums bring the top up to date when they change.
$(TOP_BUILD)/floorplan/inputs.sha256: FORCE | $(TOP_NETLIST)
	$(call checksums,tools/flow.mk $(FLOW_KIT) flow/top/floorplan.tcl flow/top/strips.tcl flow/sdc/prach_top.func.sdc $(TOP_NETLIST) $(TOP_VIEWS))

$(TOP_BUILD)/floorplan/floorplan.odb: $(TOP_BUILD)/floorplan/inputs.sha256
	$(call layout,flow/top/floorplan.tcl,$(TOP_BUILD)/floorplan/floorplan.log)

$(TOP_BUILD)/grid/inputs.sha256: FORCE | $(TOP_BUILD)/floorplan/floorplan.odb
	$(call checksums,tools/flow.mk $(FLOW_KIT) flow/top/grid.tcl $(TOP_BUILD)/floorplan/floorplan.odb)

$(TOP_BUILD)/grid/grid.odb: $(TOP_BUILD)/grid/inputs.sha256
	$(call layout,flow/top/grid.tcl,$(TOP_BUILD)/grid/grid.log)

$(TOP_BUILD)/scan/inputs.sha256: FORCE | $(TOP_BUILD)/grid/grid.odb
	$(call checksums,tools/flow.mk $(FLOW_SCAN) flow/top/scan.tcl $(TOP_BUILD)/grid/grid.odb)

$(TOP_BUILD)/scan/scan.odb: $(TOP_BUILD)/scan/inputs.sha256
	$(call layout,flow/top/scan.tcl,$(TOP_BUILD)/scan/scan.log)

$(TOP_BUILD)/place/inputs.sha256: FORCE | $(TOP_BUILD)/scan/scan.odb
	$(call checksums,tools/flow.mk $(FLOW_PLACE) flow/top/place.tcl flow/top/strips.tcl flow/top/fences.tcl flow/top/corners.tcl flow/top/scan_stitch.tcl flow/sdc/prach_top.func.sdc $(TOP_BUILD)/scan/scan.odb)

$(TOP_BUILD)/place/place.odb: $(TOP_BUILD)/place/inputs.sha256
	$(call layout,flow/top/place.tcl,$(TOP_BUILD)/place/place.log)

# The clock tree against the partitions' insertion delay, then setup and hold repair
$(TOP_BUILD)/cts/inputs.sha256: FORCE | $(TOP_BUILD)/place/place.odb
	$(call checksums,tools/flow.mk $(TOP_TIMING) flow/top/cts.tcl $(TOP_CORNER_VIEWS) $(TOP_BUILD)/place/place.odb)

$(TOP_BUILD)/cts/cts.odb: $(TOP_BUILD)/cts/inputs.sha256
	$(call layout,flow/top/cts.tcl,$(TOP_BUILD)/cts/cts.log)

# Antenna cells at the partitions' pins, global routes and the timing on them
$(TOP_BUILD)/groute/inputs.sha256: FORCE | $(TOP_BUILD)/cts/cts.odb
	$(call checksums,tools/flow.mk $(TOP_TIMING) flow/top/groute.tcl $(TOP_CORNER_VIEWS) $(TOP_BUILD)/cts/cts.odb)

$(TOP_BUILD)/groute/groute.odb: $(TOP_BUILD)/groute/inputs.sha256
	$(call layout,flow/top/groute.tcl,$(TOP_BUILD)/groute/groute.log)

$(TOP_BUILD)/route/inputs.sha256: FORCE | $(TOP_BUILD)/groute/groute.odb
	$(call checksums,tools/flow.mk $(TOP_TIMING) flow/top/route.tcl $(TOP_CORNER_VIEWS) $(TOP_BUILD)/groute/groute.odb)

$(TOP_BUILD)/route/route.odb: $(TOP_BUILD)/route/inputs.sha256
	$(call layout,flow/top/route.tcl,$(TOP_BUILD)/route/route.log)

# The router violations that the route stage leaves, mended on the routed database
$(TOP_BUILD)/eco/inputs.sha256: FORCE | $(TOP_BUILD)/route/route.odb
	$(call checksums,tools/flow.mk $(TOP_TIMING) flow/top/eco.tcl $(TOP_CORNER_VIEWS) $(TOP_BUILD)/route/route.odb $(TOP_BUILD)/route/drc.rpt)

$(TOP_BUILD)/eco/eco.odb: $(TOP_BUILD)/eco/inputs.sha256
	$(call layout,flow/top/eco.tcl,$(TOP_BUILD)/eco/eco.log)

$(TOP_STAGE_TIMING)/%: export STAGE_LEVEL = prach_top
$(TOP_STAGE_TIMING)/%: export STAGE_DEF = $(TOP_BUILD)/eco/eco.def
$(TOP_STAGE_TIMING)/%: export STAGE_OUT = $(TOP_STAGE_TIMING)

$(TOP_STAGE_TIMING)/nominal.spef: export STAGE_STEP = extract
$(TOP_STAGE_TIMING)/nominal.spef: $(TOP_BUILD)/eco/eco.odb flow/common/stage_timing.tcl flow/top/corners.tcl
	@mkdir -p $(@D)
	$(OPENROAD) -exit -no_splash flow/common/stage_timing.tcl > $(TOP_STAGE_TIMING)/extract.log 2>&1

$(TOP_STAGE_TIMING)/%.txt: export STAGE_STEP = time
$(TOP_STAGE_TIMING)/%.txt: export STAGE_MODE = $(firstword $(subst _, ,$*))
$(TOP_STAGE_TIMING)/%.txt: export STAGE_CORNER = $(lastword $(subst _, ,$*))
$(TOP_STAGE_TIMING)/%.txt: $(TOP_STAGE_TIMING)/nominal.spef $(TOP_TIMING) flow/sdc/prach_top.shift.sdc \
  $(ANT_ABSTRACT)/prach_ant_slow.lib $(ANT_ABSTRACT)/prach_ant_typical.lib $(ANT_ABSTRACT)/prach_ant_fast.lib
	$(OPENROAD) -exit -no_splash flow/common/stage_timing.tcl > $(TOP_STAGE_TIMING)/$*.log 2>&1

# Fill, the GDS merged with the partitions' (where it exists) and the routed timing
$(TOP_BUILD)/final/inputs.sha256: FORCE | $(TOP_BUILD)/eco/eco.odb
	$(call checksums,tools/flow.mk $(TOP_TIMING) flow/top/final.tcl $(TOP_CORNER_VIEWS) $(wildcard $(ANT_GDS)) $(TOP_BUILD)/eco/eco.odb)

$(TOP_BUILD)/final/final.gds: $(TOP_BUILD)/final/inputs.sha256
	$(call layout,flow/top/final.tcl,$(TOP_BUILD)/final/final.log)

# Hand-off views of the routed top for chip integration: Liberty of each corner, each in a
# session of its own, then the SPEF, the LEF abstract and the netlist with the slow corner. The slow
# corner runs last, as its LEF is the target.
TOP_VIEW_CORNERS := fast typical slow
TOP_ALL_VIEWS := $(ANT_ABSTRACT)/prach_ant_slow.lib $(ANT_ABSTRACT)/prach_ant_typical.lib $(ANT_ABSTRACT)/prach_ant_fast.lib

$(TOP_BUILD)/views/inputs.sha256: FORCE | $(TOP_BUILD)/final/final.gds
	$(call checksums,tools/flow.mk $(FLOW_KIT) tools/view_hooks.tcl flow/common/corner_wires.tcl flow/top/corners.tcl flow/top/views.tcl flow/sdc/prach_top.func.sdc $(TOP_ALL_VIEWS) $(TOP_BUILD)/final/final.odb $(TOP_STAGE_TIMING)/nominal.spef)

$(TOP_BUILD)/views/prach_top.lef: $(TOP_BUILD)/views/inputs.sha256
	@mkdir -p $(@D)
	@rm -f $@
	for corner in $(TOP_VIEW_CORNERS); do \
	  PRACH_CORNER=$$corner $(LAYOUT) -exit -no_splash -threads 4 flow/top/views.tcl > $(TOP_BUILD)/views/views_$$corner.log 2>&1 || exit 1; \
	done

# Channel widths, aspect ratio and utilization of both levels, for the design review's record
$(TOP_BUILD)/place/floorplan_report.txt: $(TOP_BUILD)/place/place.odb scripts/floorplan_report.tcl
	REPORT_DB=$(TOP_BUILD)/place/place.odb REPORT_ANT_DEF=$(ANT)/place/placed.def \
	  $(LAYOUT) -exit -no_splash scripts/floorplan_report.tcl 2>&1 | tee $(TOP_BUILD)/place/floorplan_report.log; test $${PIPESTATUS[0]} -eq 0
	sed -n '/^FLOORPLAN/,$$p' $(TOP_BUILD)/place/floorplan_report.log > $@

# Picture of the placed top, drawn by OpenROAD from the DEF
runs/prach_top/placed.png: $(TOP_BUILD)/place/place.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEVEL=prach_top PICTURE_DEF=$(TOP_BUILD)/place/placed.def PICTURE_LEFS=$(ANT_ABSTRACT)/prach_ant.lef \
	  PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(TOP_BUILD)/place/picture.log 2>&1

# Picture of the routed top, without the fillers and the supply straps, so that the cells and
# signal wires show
runs/prach_top/routed.png: $(TOP_BUILD)/final/final.gds flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEVEL=prach_top PICTURE_DEF=$(TOP_BUILD)/final/final.def PICTURE_LEFS=$(ANT_ABSTRACT)/prach_ant.lef \
	  PICTURE_HIDE="{Instances/Physical/Fill cell} Nets/Power Nets/Ground" \
	  PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(TOP_BUILD)/final/picture.log 2>&1
