# Equivalence of a routed netlist with RTL, with scan held off and the scan outputs, which the RTL
# ties low and the netlist drives from the chains, left out on both sides:
# $(call equiv_routed,TOP,SOURCES,NETLIST,DIR), where SOURCES is a file naming one source a line
# and DIR a folder behind no link. The checker refuses paths through a link and inputs in its
# working folder, so it runs in DIR with its inputs one folder below.
define equiv_routed
	rm -rf $(4) && mkdir -p $(4)/in
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(KIT_LIBERTY)) --remove-port scan_out -o $(4)/in/ref.v \
	  --findings $(4)/in/findings.txt $$(cat $(2)) > $(4)/ref.log 2>&1
	python3 scripts/equiv/drop_outputs.py $(3) $(4)/in/netlist.v scan_out
	printf '%s\n' "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$$(printf "'%s', " $(KIT_LIBERTY) | sed 's/, $$//')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "budget_wall_s: 900" > $(4)/job.yaml
	cd $(4) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -o 'Verdict: .*' eqcheck.log | cut -c1-200 > verdict.txt; cat verdict.txt; exit $$status
endef
