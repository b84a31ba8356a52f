# Build of mignonette-prach: synthesis, the partition's physical stages and the sign-off runs.
# The tool command lines are in tools/flow.mk; the top's own stages come from flow/top/top.mk.

include tools/flow.mk
-include flow/top/top.mk

.PHONY: all synth-ant floorplan-ant grid-ant scan-ant place-ant cts-ant grt-ant route-ant final-ant
.PHONY: abstract-ant picture-ant signoff-ant synth-top
.PHONY: equiv-ant sim early early-ant early-top bench check-layout power power-rtl ci clean-ant
.PHONY: measure-flat-ant measure-flat measure-scan measure-em equiv-ant-final

all: abstract-ant synth-top

synth-ant: $(ANT)/synth/synth.v
floorplan-ant: $(ANT)/floorplan/floorplan.odb
grid-ant: $(ANT)/grid/grid.odb
scan-ant: $(ANT)/scan/scan.odb
place-ant: $(ANT)/place/place.odb
cts-ant: $(ANT)/cts/cts.odb
grt-ant: $(ANT)/grt/grt.odb
route-ant: $(ANT)/route/route.odb
final-ant: $(ANT)/final/final.odb
abstract-ant: $(ANT)/abstract/prach_ant.lef
picture-ant: runs/prach_ant/placed.png runs/prach_ant/routed.png
synth-top: $(TOP)/synth/synth.v
equiv-ant: $(ANT)/equiv/verdict.txt
equiv-ant-final: $(ANT)/equiv_final/verdict.txt

# The routed partition's whole sign-off, both modes
signoff-ant: $(ANT)/final/final.odb
	$(SIGNOFF) run signoff/prach_ant.toml --out build/signoff/prach_ant.full

# Constraints of both levels held to their limits before routing
early: early-ant early-top

# What continuous integration runs: the bench with coverage and mutants, the partition's
# equivalence, both levels' constraints, and the placed levels against the floorplan targets
ci: bench equiv-ant early check-layout

clean-ant:
	rm -rf $(ANT)
