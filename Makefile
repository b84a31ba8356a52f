# Build of mignonette-prach: synthesis, the partition's physical stages and the sign-off runs.
# The tool command lines are in tools/flow.mk; the top's own stages come from flow/top/top.mk.

include tools/flow.mk
include tools/bench.mk
include tools/equiv.mk
-include flow/top/top.mk
include flow/handoff.mk
include eco/eco.mk

.PHONY: all synth-ant floorplan-ant grid-ant scan-ant place-ant cts-ant grt-ant route-ant final-ant
.PHONY: abstract-ant picture-ant signoff-ant synth-top
.PHONY: equiv-ant sim early early-ant early-top bench check-layout power power-rtl ci clean-ant
.PHONY: measure-flat-ant measure-flat measure-scan measure-em measure-em-top equiv-ant-final signoff power-final
.PHONY: measure-antenna measure-stage measure-stage-ant-eco check-scripts equiv-ant-place equiv-top-place check-equiv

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
equiv-ant-place: $(ANT)/equiv_place/verdict.txt
equiv-top-place: $(TOP)/equiv_place/verdict.txt

# The routed partition's whole sign-off, both modes
signoff-ant: $(ANT)/final/final.odb
	$(SIGNOFF) run signoff/prach_ant.toml --out build/signoff/prach_ant.full

# The whole sign-off from a clean checkout: the partition to GDS and its views, the top to GDS
# on them, the late change as an ECO on both routed levels with their views, then the sign-off
# runs (each partition before its top, whose run needs the partition's run to have passed on the
# same GDS and RTL), and last the project's own measurements on the signed-off layouts (flat
# timing of both levels, the scan chain flush, current density, antennas in the merged GDS and
# power, before and after the ECO) and the hand-off views of both levels before and after it.
# Every step runs even when an earlier one fails, and the target fails if any did. The sign-off
# runs stand on lines of their own, without a recursive make, so that make -n only prints them.
SIGNOFF_FAILED := build/signoff/failed

signoff:
	$(MAKE) final-ant
	$(MAKE) abstract-ant
	$(MAKE) gds-top picture-top views-top
	$(MAKE) eco-ant eco-ant-views eco-top-change eco-top-views
	@mkdir -p $(dir $(SIGNOFF_FAILED)) && rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/prach_ant.toml --record --out $(ANT_SIGNOFF) || touch $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/prach_ant_eco.toml --record --out $(ECO_ANT_SIGNOFF) || touch $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/prach_top.toml --record --out $(TOP_SIGNOFF) || touch $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/prach_top_eco.toml --record --out $(ECO_TOP_SIGNOFF) || touch $(SIGNOFF_FAILED)
	$(MAKE) -k measure-flat-ant measure-flat measure-scan measure-em measure-em-top measure-antenna power-final \
	  measure-eco handoff handoff-eco || touch $(SIGNOFF_FAILED)
	@test ! -e $(SIGNOFF_FAILED)

# Constraints of both levels held to their limits before routing
early: early-ant early-top

# What continuous integration runs: the bench with coverage and mutants, both levels'
# constraints, the placed levels against the floorplan targets, the proofs that the last
# netlists of its layout equal the RTL with scan held off (the placed and the routed partition,
# and the placed top with its partitions compared at their pins), and the project's own checks
# on their small cases, and each proof seen to fail on a netlist with one fault. The top's
# floorplan reads the partition's views, which come from its routed layout.
ci: bench early abstract-ant check-layout equiv-ant-place equiv-ant-final equiv-top-place check-scripts check-equiv

# The project's own checks on small cases of their own, each seen to pass and to fail
check-scripts:
	bash tests/cases/eco_count/run.sh
	bash tests/cases/stage_agreement/run.sh
	bash tests/cases/em_check/run.sh

# The equivalence proofs of ci, each seen to pass on its netlist and to fail, not equivalent, on a
# copy with one fault (tests/cases/equiv_fault)
check-equiv: equiv-ant-place equiv-ant-final equiv-top-place
	$(EQUIV_ENV) bash tests/cases/equiv_fault/run.sh

# MEASUREMENTS of the routed levels besides those in tools/flow.mk

# Flat timing runs in OpenSTA, whose port-budget helpers are those of the sign-off's timing
# sessions (the layout tool gets a different version of them). The ROUTER setting in
# tools/flow.mk is no longer read.
export FLAT_TIMER := $(STA) -no_init -no_splash -exit

# Power of the routed levels: the bench's idle and workload runs on the final netlists, with the
# extracted wires of the typical corner from both sign-off runs
power-final:
	POWER_DIR=$(POWER)/final POWER_ANT_NETLIST=$(ANT)/final/final.v POWER_TOP_NETLIST=$(TOP)/final/final.v \
	  VERILATOR=$(VERILATOR) YOSYS=$(YOSYS) scripts/power/activity.sh
	POWER_ANT_NETLIST=$(POWER)/final/netlist/prach_ant.v POWER_TOP_NETLIST=$(POWER)/final/netlist/prach_top.v \
	  POWER_IDLE=$(POWER)/final/idle.saif POWER_WORKLOAD=$(POWER)/final/workload.saif \
	  POWER_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef POWER_ANT_SPEF=$(ANT_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  POWER_REPORT=$(POWER)/final/power.txt $(STA) -no_init -no_splash -exit scripts/power/power.tcl

# The ECO stages' own timing against their sign-off runs, mode by mode and corner by corner
measure-stage:
	python3 scripts/measure/stage_agreement.py --stage $(TOP)/eco/timing --signoff $(TOP_SIGNOFF)/report.json \
	  --out build/measure/stage_top/agreement.txt

measure-stage-ant-eco:
	python3 scripts/measure/stage_agreement.py --stage build/prach_ant_eco/timing \
	  --signoff build/signoff/prach_ant_eco.full/report.json --out build/measure/stage_ant_eco/agreement.txt

# Current density of the routed top, as measure-em judges the partition's
measure-em-top:
	python3 scripts/measure/em_check.py --def $(TOP_SIGNOFF)/layout/final.def --ir $(TOP_SIGNOFF)/ir \
	  --spef $(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef --lib $(ANT)/abstract/prach_ant_slow.lib \
	  --macro-lef $(ANT)/abstract/prach_ant.lef --out build/measure/em_top

# Antennas in each level's merged GDS, with the kit's antenna deck made stricter (no credit for a
# diode that only a higher metal joins). The top's takes about ten minutes.
measure-antenna:
	python3 scripts/measure/antenna_strict.py --gds $(ANT)/final/final.gds --top prach_ant --out build/measure/antenna_ant
	python3 scripts/measure/antenna_strict.py --gds $(TOP)/final/final.gds --top prach_top --out build/measure/antenna_top

clean-ant:
	rm -rf $(ANT)
