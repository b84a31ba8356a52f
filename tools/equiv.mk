# EQUIVALENCE of the layout's netlists with the RTL (tools/equiv_netlist.sh, which says how):
# $(call equiv_netlist,TOP,SOURCES,NETLIST,DIR[,BOX PIN ...]). Only the checker's exit 0 passes: a
# time-out or an undecided proof fails the target.
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 900
EQUIV_ENV = SYNTHESIS='$(SYNTHESIS)' EQUIVALENCE='$(EQUIVALENCE)' KIT_LIBERTY='$(KIT_LIBERTY)' \
  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S)
EQUIV_SCRIPTS := tools/equiv.mk tools/equiv_netlist.sh scripts/equiv/drop_outputs.py scripts/equiv/drop_box_pins.py

define equiv_netlist
	$(EQUIV_ENV) tools/equiv_netlist.sh $(1) $(2) $(3) $(4) $(5)
endef

# The partition's synthesized netlist against its RTL, the SRAMs compared at their pins, with the
# steps of synthesis as hints; it tells a fault of synthesis from one of the layout stages.
ANT_EQUIV = $(realpath build)/prach_ant/equiv

$(ANT)/equiv/verdict.txt: $(ANT)/synth/synth.v
	rm -rf $(ANT_EQUIV) && mkdir -p $(ANT_EQUIV)/in
	$(SYNTHESIS) ref --top prach_ant $(addprefix --lib ,$(KIT_LIBERTY)) -o $(ANT_EQUIV)/in/ref.v \
	  --findings $(ANT_EQUIV)/in/findings.txt --threads $(EQUIV_THREADS) $$(cat $(ANT)/synth/sources.txt) > $(ANT_EQUIV)/ref.log 2>&1
	cp $(ANT)/synth/synth.v $(ANT_EQUIV)/in/synth.v
	cp -r $(ANT)/synth/stages $(ANT_EQUIV)/in/stages
	printf '%s\n' "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/synth.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'prach_ant'" \
	  "verilog_design2_top: 'prach_ant'" \
	  "liberty_files: [$$(printf "'%s', " $(KIT_LIBERTY) | sed 's/, $$//')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "hints: ['in/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" > $(ANT_EQUIV)/job.yaml
	cd $(ANT_EQUIV) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -o 'Verdict: .*' eqcheck.log | cut -c1-200 > verdict.txt; cat verdict.txt; exit $$status

# The placed partition's netlist, the last that the partition's stages to placement write
$(ANT)/equiv_place/verdict.txt: $(ANT)/place/place.odb $(ANT)/synth/sources.txt $(EQUIV_SCRIPTS)
	$(call equiv_netlist,prach_ant,$(ANT)/synth/sources.txt,$(ANT)/place/place.v,$(ANT)/equiv_place)

# The routed partition's netlist
$(ANT)/equiv_final/verdict.txt: $(ANT)/final/final.odb $(ANT)/synth/sources.txt $(EQUIV_SCRIPTS)
	$(call equiv_netlist,prach_ant,$(ANT)/synth/sources.txt,$(ANT)/final/final.v,$(ANT)/equiv_final)

# The placed top's netlist, the four partitions compared at their pins as black boxes on both sides
$(TOP)/equiv_place/verdict.txt: $(TOP)/place/place.odb $(TOP)/synth/sources.txt $(EQUIV_SCRIPTS)
	$(call equiv_netlist,prach_top,$(TOP)/synth/sources.txt,$(TOP)/place/place.v,$(TOP)/equiv_place,prach_ant scan_in)
