#!/bin/bash
# Activity of the bench's idle and workload runs, mapped onto the netlists of both levels as SAIF.
#
# Run from the repository's root:
#   scripts/power/activity.sh [RUN ...]          (default: idle workload)
# Environment, with defaults:
#   POWER_SIM          netlist                         netlist: the bench runs on the netlists and
#                                                      every cell output gets its own toggles;
#                                                      rtl: the bench runs on the RTL and only
#                                                      registers, clock gates and inputs get theirs
#   POWER_ANT_NETLIST  build/prach_ant/synth/synth.v   partition netlist
#   POWER_TOP_NETLIST  build/prach_top/synth/synth.v   top netlist
#   POWER_DIR          build/power                     output folder
#   POWER_SOURCE       .                               folder with the rtl/, tb/ and tests/cases/
#                                                      that the netlists were synthesized from
#   VERILATOR, YOSYS, PYTHON                           the tools, by default from PATH
# The netlists are copied to POWER_DIR/netlist/ first, so that the SAIF files and the netlists
# that power.tcl reads belong together while the flow writes new ones. Writes POWER_DIR/RUN.saif.

set -euo pipefail

sim=${POWER_SIM:-netlist}
ant_netlist=${POWER_ANT_NETLIST:-build/prach_ant/synth/synth.v}
top_netlist=${POWER_TOP_NETLIST:-build/prach_top/synth/synth.v}
out=${POWER_DIR:-build/power}
source=${POWER_SOURCE:-.}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(idle workload)
fi
python=${PYTHON:-python3}
verilator=${VERILATOR:-verilator}
yosys=${YOSYS:-yosys}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
kit_srams=$kit/sg13g2_sram/verilog
sram_models=("$kit_srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit_srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit_srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$kit_srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

for file in "$ant_netlist" "$top_netlist"; do
  if [ ! -r "$file" ]; then
    echo "FAIL missing netlist $file"
    exit 1
  fi
done

# NETLISTS
mkdir -p "$out/netlist"
cp "$ant_netlist" "$out/netlist/prach_ant.v"
cp "$top_netlist" "$out/netlist/prach_top.v"

# BENCH WITH A DUMP OF THE DESIGN
# The design, the kit's SRAM models, a model of the clock gate cell, the bench and a second top
# module that dumps prach_tb.dut. On the netlists, the other cells are modelled from the kit's
# typical Liberty, written under POWER_DIR.
case "$sim" in
  rtl)
    design=("$source"/rtl/common/*.sv "$source"/rtl/ant/*.sv "$source"/rtl/top/*.sv)
    trace=(--trace)
    dump=vcd
    ;;
  netlist)
    "$yosys" -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v"
    design=("$out/netlist/prach_ant.v" "$out/netlist/prach_top.v" "$out/cells.v")
    trace=(--trace-saif --trace-underscore)
    dump=sim.saif
    ;;
  *)
    echo "FAIL POWER_SIM is rtl or netlist, not $sim"
    exit 1
    ;;
esac

"$verilator" --binary --timing "${trace[@]}" -j 4 -Wno-fatal -Wno-MULTITOP -Mdir "$out/obj_$sim" -o power_tb \
  "${design[@]}" "${sram_models[@]}" scripts/power/sg13g2_slgcp_1.sv "$source/tb/prach_tb.sv" \
  scripts/power/power_dump.sv > "$out/build_$sim.log" 2>&1 \
  || { tail -20 "$out/build_$sim.log"; echo "FAIL the bench did not build"; exit 1; }

# RUNS
for run in "${runs[@]}"; do
  "$out/obj_$sim/power_tb" +test="$run" +cases="$source/tests/cases" +dump="$out/$run.$dump" > "$out/$run.log" 2>&1 || true
  if ! grep -q "^BENCH PASS" "$out/$run.log"; then
    tail -5 "$out/$run.log"
    echo "FAIL the bench's $run run did not pass"
    exit 1
  fi
  if [ "$sim" = rtl ]; then
    "$python" scripts/power/activity.py --vcd "$out/$run.vcd" --netlist "$out/netlist/prach_top.v" \
      --netlist "$out/netlist/prach_ant.v" --top prach_top --out "$out/$run.saif"
  else
    start=$(sed -n 's/^POWER dump starts at \([0-9]*\) ps$/\1/p' "$out/$run.log")
    "$python" scripts/power/netlist_activity.py --saif "$out/$run.sim.saif" --start "$start" \
      --netlist "$out/netlist/prach_top.v" --netlist "$out/netlist/prach_ant.v" \
      --cells "$out/cells.v" --cells scripts/power/sg13g2_slgcp_1.sv --top prach_top --out "$out/$run.saif"
  fi
done
