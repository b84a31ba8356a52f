# Physical stages of the top prach_top, included by the Makefile.
#
# The partition enters as its abstract (LEF and slow Liberty). While the partition is not yet
# hardened, TOP_NETLIST and ANT_ABSTRACT can name other files on the command line.

TOP_NETLIST ?= $(TOP)/synth/synth.v
ANT_ABSTRACT ?= $(ANT)/abstract
TOP_BUILD ?= $(TOP)
export TOP_NETLIST ANT_ABSTRACT TOP_BUILD

TOP_VIEWS := $(ANT_ABSTRACT)/prach_ant.lef $(ANT_ABSTRACT)/prach_ant_slow.lib

.PHONY: floorplan-top grid-top scan-top place-top picture-top floorplan-report-top

floorplan-top: $(TOP_BUILD)/floorplan/floorplan.odb
grid-top: $(TOP_BUILD)/grid/grid.odb
scan-top: $(TOP_BUILD)/scan/scan.odb
place-top: $(TOP_BUILD)/place/place.odb
picture-top: runs/prach_top/placed.png
floorplan-report-top: $(TOP_BUILD)/place/floorplan_report.txt

$(TOP_BUILD)/floorplan/inputs.sha256: FORCE | $(TOP_NETLIST) $(TOP_VIEWS)
	$(call checksums,tools/flow.mk flow/top/top.mk $(FLOW_COMMON) flow/top/floorplan.tcl flow/top/strips.tcl flow/sdc/prach_top.func.sdc $(TOP_NETLIST) $(TOP_VIEWS))

$(TOP_BUILD)/floorplan/floorplan.odb: $(TOP_BUILD)/floorplan/inputs.sha256
	$(call laypnr,flow/top/floorplan.tcl,$(TOP_BUILD)/floorplan/floorplan.log)

$(TOP_BUILD)/grid/inputs.sha256: FORCE | $(TOP_BUILD)/floorplan/floorplan.odb
	$(call checksums,tools/flow.mk $(FLOW_COMMON) flow/top/grid.tcl $(TOP_BUILD)/floorplan/floorplan.odb)

$(TOP_BUILD)/grid/grid.odb: $(TOP_BUILD)/grid/inputs.sha256
	$(call laypnr,flow/top/grid.tcl,$(TOP_BUILD)/grid/grid.log)

$(TOP_BUILD)/scan/inputs.sha256: FORCE | $(TOP_BUILD)/grid/grid.odb
	$(call checksums,tools/flow.mk $(FLOW_COMMON) flow/top/scan.tcl $(TOP_BUILD)/grid/grid.odb)

$(TOP_BUILD)/scan/scan.odb: $(TOP_BUILD)/scan/inputs.sha256
	$(call laypnr,flow/top/scan.tcl,$(TOP_BUILD)/scan/scan.log)

$(TOP_BUILD)/place/inputs.sha256: FORCE | $(TOP_BUILD)/scan/scan.odb
	$(call checksums,tools/flow.mk $(FLOW_COMMON) flow/top/place.tcl flow/top/strips.tcl flow/top/scan_stitch.tcl flow/sdc/prach_top.func.sdc $(TOP_BUILD)/scan/scan.odb)

$(TOP_BUILD)/place/place.odb: $(TOP_BUILD)/place/inputs.sha256
	$(call laypnr,flow/top/place.tcl,$(TOP_BUILD)/place/place.log)

# Channel widths, aspect ratio and utilization of both levels, for the design review's record
$(TOP_BUILD)/place/floorplan_report.txt: $(TOP_BUILD)/place/place.odb scripts/floorplan_report.tcl
	REPORT_DB=$(TOP_BUILD)/place/place.odb REPORT_ANT_DEF=$(ANT)/place/placed.def \
	  $(LAYPNR) -exit -no_splash scripts/floorplan_report.tcl 2>&1 | tee $(TOP_BUILD)/place/floorplan_report.log; test $${PIPESTATUS[0]} -eq 0
	sed -n '/^FLOORPLAN/,$$p' $(TOP_BUILD)/place/floorplan_report.log > $@

# Picture of the placed top, drawn by OpenROAD from the DEF
runs/prach_top/placed.png: $(TOP_BUILD)/place/place.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	PICTURE_LEVEL=prach_top PICTURE_DEF=$(TOP_BUILD)/place/placed.def PICTURE_LEFS=$(ANT_ABSTRACT)/prach_ant.lef \
	  PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(TOP_BUILD)/place/picture.log 2>&1
