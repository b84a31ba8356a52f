# Per-occasion floor change, taken as an ECO: the frozen RTL and bench are copied to
# build/eco/src and patched there, and the patched bench runs on the patched RTL.
#
#   make eco-src                              copy and patch
#   make eco-sim TEST=hold SEED=1             one run of the patched bench, four states
#   make eco-sim-all                          every run of the patched bench, one after another
#   make eco-verilate                         build the patched bench in two states (compile check)

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_COPIED := $(shell find rtl tb tests/cases -type f 2>/dev/null)

# Sources of the patched copy, in the order of the frozen ones; read after the copy exists
ECO_SOURCES = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/ant/*.sv)) \
  $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))
ECO_BENCH = $(ECO_SRC)/tb/prach_tb.sv
ECO_CASES = $(ECO_SRC)/tests/cases

# Runs of the patched bench as TEST:SEED: the frozen twelve and the change's two
ECO_RUNS := workload:1 throughput:1 latency:1 idle:1 alignment:1 config:1 fullscale:1 zones:1 \
  backpressure:1 reset:1 random1:2 random2:3 floor:1 hold:1

# One run in four states; $(1) is the test, $(2) the seed. The command line is in tools/bench.mk.
eco_run = $(call bench_run,$(ECO_SOURCES),$(ECO_BENCH),$(1),$(2),+cases=$(ECO_CASES))

.PHONY: eco-src eco-sim eco-sim-all eco-verilate

# COPY AND PATCH
$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	touch $@

eco-src: $(ECO_SRC)/patched

# SIMULATION
eco-sim: $(ECO_SRC)/patched
	@mkdir -p $(ECO)/sim
	$(call eco_run,$(TEST),$(SEED)) 2>&1 | tee $(ECO)/sim/$(TEST).log; test $${PIPESTATUS[0]} -eq 0

# Each run's log is $(ECO)/sim/TEST.log and its verdict a line of $(ECO)/sim/summary.txt
eco-sim-all: $(ECO_SRC)/patched
	@mkdir -p $(ECO)/sim
	@rm -f $(ECO)/sim/summary.txt
	@status=0; \
	for run in $(ECO_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  $(call eco_run,$$test,$$seed) > $(ECO)/sim/$$test.log 2>&1; \
	  if [ $$? -eq 0 ] && tail -5 $(ECO)/sim/$$test.log | grep -q '^BENCH PASS'; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict $$test seed $$seed" | tee -a $(ECO)/sim/summary.txt; \
	done; \
	exit $$status

# Two-state build of the patched bench, as the sign-off builds it, with the clock gate cell
# modelled by the power runs' model
eco-verilate: $(ECO_SRC)/patched
	@mkdir -p $(ECO)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-MULTITOP --build-jobs 1 -Mdir $(ECO)/verilator -o eco_tb \
	  --top-module prach_tb $(ECO_SOURCES) $(KIT_MODELS) scripts/power/sg13g2_slgcp_1.sv $(ECO_BENCH) \
	  > $(ECO)/verilator/build.log 2>&1 || { tail -20 $(ECO)/verilator/build.log; exit 1; }

# PARTITION ECO
# The change on the signed-off partition's routed database, from its spare cells, then its setup
# and hold as the sign-off times them, and the count of changed instances against the frozen
# layout (at most 2% of the standard cells)
ECO_ANT := build/prach_ant_eco
ECO_ANT_TIMING := $(ECO_ANT)/timing
ECO_ANT_CASES := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(ECO_ANT_TIMING)/$(mode)_$(corner).txt))

.PHONY: eco-ant eco-ant-count

eco-ant: $(ECO)/prach_ant/synth/synth.v $(ECO_ANT)/eco.odb $(ECO_ANT_CASES) $(ECO_ANT)/changes.txt $(ECO_ANT)/equiv/verdict.txt

$(ECO_ANT)/eco.odb: export ECO_BUILD = $(ECO_ANT)
$(ECO_ANT)/eco.odb: $(ANT)/final/final.odb flow/ant/eco.tcl flow/ant/spares.tcl $(FLOW_KIT)
	$(call layout,flow/ant/eco.tcl,$(ECO_ANT)/eco.log)

$(ECO_ANT_TIMING)/%: export STAGE_LEVEL = prach_ant
$(ECO_ANT_TIMING)/%: export STAGE_DEF = $(ECO_ANT)/eco.def
$(ECO_ANT_TIMING)/%: export STAGE_OUT = $(ECO_ANT_TIMING)

$(ECO_ANT_TIMING)/nominal.spef: export STAGE_STEP = extract
$(ECO_ANT_TIMING)/nominal.spef: $(ECO_ANT)/eco.odb flow/common/stage_timing.tcl flow/top/corners.tcl
	@mkdir -p $(@D)
	$(OPENROAD) -exit -no_splash flow/common/stage_timing.tcl > $(ECO_ANT_TIMING)/extract.log 2>&1

$(ECO_ANT_TIMING)/%.txt: export STAGE_STEP = time
$(ECO_ANT_TIMING)/%.txt: export STAGE_MODE = $(firstword $(subst _, ,$*))
$(ECO_ANT_TIMING)/%.txt: export STAGE_CORNER = $(lastword $(subst _, ,$*))
$(ECO_ANT_TIMING)/%.txt: $(ECO_ANT_TIMING)/nominal.spef flow/sdc/prach_ant.func.sdc flow/sdc/prach_ant.shift.sdc
	$(OPENROAD) -exit -no_splash flow/common/stage_timing.tcl > $(ECO_ANT_TIMING)/$*.log 2>&1

$(ECO_ANT)/changes.txt: $(ECO_ANT)/eco.odb scripts/eco/count_changes.py
	python3 scripts/eco/count_changes.py --frozen $(ANT)/final/final.def --eco $(ECO_ANT)/eco.def \
	  --max-share 0.02 --out $@.new && mv $@.new $@

$(ECO_ANT)/sources.txt: $(ECO_SRC)/patched
	@mkdir -p $(@D)
	ls $(ECO_SRC)/rtl/common/*.sv $(ECO_SRC)/rtl/ant/*.sv | sort > $@

# The partition's ECO netlist against the patched RTL
$(ECO_ANT)/equiv/verdict.txt: $(ECO_ANT)/eco.odb $(ECO_ANT)/sources.txt $(EQUIV_SCRIPTS)
	$(call equiv_netlist,prach_ant,$(ECO_ANT)/sources.txt,$(ECO_ANT)/eco.v,$(ECO_ANT)/equiv)

# Views of the ECO partition for the top's ECO, as the frozen partition's are written (one corner
# a session, the sign-off's Liberty, the ECO layout's wires as the sign-off extracts them)
ECO_ANT_ABSTRACT := $(ECO_ANT)/abstract

.PHONY: eco-ant-views
eco-ant-views: $(ECO_ANT_ABSTRACT)/prach_ant.lef

$(ECO_ANT_ABSTRACT)/prach_ant.lef: $(ECO_ANT)/eco.odb $(ECO_ANT_TIMING)/nominal.spef flow/ant/abstract.tcl \
  flow/common/corner_wires.tcl tools/view_hooks.tcl flow/sdc/prach_ant.func.sdc $(FLOW_KIT)
	@mkdir -p $(@D)
	@rm -f $@
	for corner in $(ANT_CORNERS); do \
	  PRACH_CORNER=$$corner ABSTRACT_DB=$(ECO_ANT)/eco.odb ABSTRACT_SPEF=$(ECO_ANT_TIMING)/nominal.spef ABSTRACT_OUT=$(@D) \
	    $(LAYOUT) -exit -no_splash -threads 4 flow/ant/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 || exit 1; \
	done

# Synthesis of the patched partition, which the ECO's sign-off takes as its synthesized netlist
$(ECO)/prach_ant/synth/synth.v: $(ECO_ANT)/sources.txt tools/synth.tcl flow/sdc/prach_ant.func.sdc
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(SYNTHESIS) tools/synth.tcl top=prach_ant out=$(@D) sdc=flow/sdc/prach_ant.func.sdc files=$(ECO_ANT)/sources.txt \
	  stages=$(@D)/stages > $(@D)/synth.log 2>&1

# TOP ECO
# The decoder's change on the routed top: synthesis of the patched top (partitions as boxes), the
# cone of the new registers and their clock gate from it, then the ECO stage on the frozen top's
# routed database with the ECO partition's layout merged into the GDS
ECO_TOP := build/prach_top_eco
ECO_TOP_TIMING := $(ECO_TOP)/timing
ECO_TOP_CASES := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(ECO_TOP_TIMING)/$(mode)_$(corner).txt))

.PHONY: eco-top-change

eco-top-change: $(ECO_TOP)/eco.odb $(ECO_TOP_CASES) $(ECO_TOP)/changes.txt

$(ECO_TOP)/sources.txt: $(ECO_SRC)/patched
	@mkdir -p $(@D)
	(ls $(ECO_SRC)/rtl/common/*.sv | sort; ls $(ECO_SRC)/rtl/ant/*.sv | sort; ls $(ECO_SRC)/rtl/top/*.sv | sort) > $@

$(ECO)/prach_top/synth/synth.v: $(ECO_TOP)/sources.txt tools/synth.tcl flow/sdc/prach_top.func.sdc $(TOP_BOX_LIB)
	@mkdir -p $(@D)
	$(SYNTHESIS) tools/synth.tcl top=prach_top out=$(@D) sdc=flow/sdc/prach_top.func.sdc files=$(ECO_TOP)/sources.txt \
	  box=prach_ant box_lib=$(TOP_BOX_LIB) > $(@D)/synth.log 2>&1

$(ECO_TOP)/cone.tcl: $(ECO)/prach_top/synth/synth.v scripts/eco/cone_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco/cone_patch.py --netlist $< --roots 'u_desc.floor_code[*' --gates u_desc.u_gate_floor.u_cell --out $@

$(ECO_TOP)/eco.odb: export ECO_BUILD = $(ECO_TOP)
$(ECO_TOP)/eco.odb: export ANT_ABSTRACT = $(ECO_ANT_ABSTRACT)
$(ECO_TOP)/eco.odb: export ECO_CELLS = $(ECO_TOP)/cone.tcl
$(ECO_TOP)/eco.odb: export ANT_GDS = $(ECO_ANT)/eco.gds
$(ECO_TOP)/eco.odb: $(ECO_TOP)/cone.tcl $(TOP)/final/final.odb $(ECO_ANT)/eco.odb $(ECO_ANT_ABSTRACT)/prach_ant.lef \
  flow/top/eco_change.tcl $(TOP_TIMING)
	$(call layout,flow/top/eco_change.tcl,$(ECO_TOP)/eco.log)

$(ECO_TOP_TIMING)/%: export STAGE_LEVEL = prach_top
$(ECO_TOP_TIMING)/%: export STAGE_DEF = $(ECO_TOP)/eco.def
$(ECO_TOP_TIMING)/%: export STAGE_OUT = $(ECO_TOP_TIMING)
$(ECO_TOP_TIMING)/%: export ANT_ABSTRACT = $(ECO_ANT_ABSTRACT)

$(ECO_TOP_TIMING)/nominal.spef: export STAGE_STEP = extract
$(ECO_TOP_TIMING)/nominal.spef: $(ECO_TOP)/eco.odb flow/common/stage_timing.tcl flow/top/corners.tcl
	@mkdir -p $(@D)
	$(OPENROAD) -exit -no_splash flow/common/stage_timing.tcl > $(ECO_TOP_TIMING)/extract.log 2>&1

$(ECO_TOP_TIMING)/%.txt: export STAGE_STEP = time
$(ECO_TOP_TIMING)/%.txt: export STAGE_MODE = $(firstword $(subst _, ,$*))
$(ECO_TOP_TIMING)/%.txt: export STAGE_CORNER = $(lastword $(subst _, ,$*))
$(ECO_TOP_TIMING)/%.txt: $(ECO_TOP_TIMING)/nominal.spef flow/sdc/prach_top.func.sdc flow/sdc/prach_top.shift.sdc \
  $(ECO_ANT_ABSTRACT)/prach_ant.lef
	$(OPENROAD) -exit -no_splash flow/common/stage_timing.tcl > $(ECO_TOP_TIMING)/$*.log 2>&1

# The top's count has no bound of its own: the 2% bound is the partition's
$(ECO_TOP)/changes.txt: $(ECO_TOP)/eco.odb scripts/eco/count_changes.py
	python3 scripts/eco/count_changes.py --frozen $(TOP)/final/final.def --eco $(ECO_TOP)/eco.def \
	  --max-share 1 --out $@

# Hand-off views of the top after its ECO, written as the frozen top's (flow/top/views.tcl)
ECO_TOP_VIEWS := $(ECO_TOP)/views

.PHONY: eco-top-views
eco-top-views: $(ECO_TOP_VIEWS)/prach_top.lef

$(ECO_TOP_VIEWS)/prach_top.lef: $(ECO_TOP)/eco.odb $(ECO_TOP_TIMING)/nominal.spef $(ECO_ANT_ABSTRACT)/prach_ant.lef \
  flow/top/views.tcl flow/common/corner_wires.tcl tools/view_hooks.tcl flow/top/corners.tcl flow/sdc/prach_top.func.sdc $(FLOW_KIT)
	@mkdir -p $(@D)
	@rm -f $@
	for corner in $(TOP_VIEW_CORNERS); do \
	  PRACH_CORNER=$$corner ANT_ABSTRACT=$(ECO_ANT_ABSTRACT) VIEWS_DB=$(ECO_TOP)/eco.odb VIEWS_SPEF=$(ECO_TOP_TIMING)/nominal.spef \
	    VIEWS_OUT=$(@D) $(LAYOUT) -exit -no_splash -threads 4 flow/top/views.tcl > $(@D)/views_$$corner.log 2>&1 || exit 1; \
	done

# MEASUREMENTS OF THE ECO LEVELS beside their sign-off runs, as those of the frozen levels
ECO_ANT_SIGNOFF := build/signoff/prach_ant_eco.full
ECO_TOP_SIGNOFF := build/signoff/prach_top_eco.full

.PHONY: measure-eco measure-flat-eco measure-em-eco measure-scan-eco power-eco

measure-eco: measure-flat-eco measure-em-eco measure-scan-eco power-eco

measure-flat-eco:
	python3 scripts/measure/flat_timing.py --ant-netlist $(ECO_ANT_SIGNOFF)/layout/final.v --ant-spef $(ECO_ANT_SIGNOFF)/parasitics \
	  --signoff $(ECO_ANT_SIGNOFF)/timing --corners slow typical fast --out build/measure/flat_ant_eco
	python3 scripts/measure/flat_timing.py --top-netlist $(ECO_TOP_SIGNOFF)/layout/final.v --top-spef $(ECO_TOP_SIGNOFF)/parasitics \
	  --ant-netlist $(ECO_ANT_SIGNOFF)/layout/final.v --ant-spef $(ECO_ANT_SIGNOFF)/parasitics --out build/measure/flat_top_eco

measure-em-eco:
	python3 scripts/measure/em_check.py --def $(ECO_ANT_SIGNOFF)/layout/final.def --ir $(ECO_ANT_SIGNOFF)/ir \
	  --spef $(ECO_ANT_SIGNOFF)/parasitics/slow_1p08V_125C.spef --out build/measure/em_ant_eco
	python3 scripts/measure/em_check.py --def $(ECO_TOP_SIGNOFF)/layout/final.def --ir $(ECO_TOP_SIGNOFF)/ir \
	  --spef $(ECO_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef --lib $(ECO_ANT_ABSTRACT)/prach_ant_slow.lib \
	  --macro-lef $(ECO_ANT_ABSTRACT)/prach_ant.lef --out build/measure/em_top_eco

measure-scan-eco:
	python3 scripts/measure/scan_flush.py --netlist $(ECO_ANT)/eco.v --top prach_ant --out build/measure/scan_ant_eco
	python3 scripts/measure/scan_flush.py --netlist $(ECO_TOP)/eco.v --partition $(ECO_ANT)/eco.v --top prach_top \
	  --out build/measure/scan_top_eco

# Power of the ECO levels: the patched bench's idle and workload runs on the ECO netlists
power-eco: $(ECO_SRC)/patched
	POWER_DIR=$(POWER)/eco POWER_SOURCE=$(ECO_SRC) POWER_ANT_NETLIST=$(ECO_ANT)/eco.v POWER_TOP_NETLIST=$(ECO_TOP)/eco.v \
	  VERILATOR=$(VERILATOR) YOSYS=$(YOSYS) scripts/power/activity.sh
	POWER_ANT_NETLIST=$(POWER)/eco/netlist/prach_ant.v POWER_TOP_NETLIST=$(POWER)/eco/netlist/prach_top.v \
	  POWER_IDLE=$(POWER)/eco/idle.saif POWER_WORKLOAD=$(POWER)/eco/workload.saif \
	  POWER_TOP_SPEF=$(ECO_TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef POWER_ANT_SPEF=$(ECO_ANT_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  POWER_REPORT=$(POWER)/eco/power.txt $(STA) -no_init -no_splash -exit scripts/power/power.tcl
