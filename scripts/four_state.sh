#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/checks/four_state
rtl=rtl
top_netlist=
group_netlist=
patches=()
while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --group-netlist) group_netlist=$2; shift 2 ;;
    --patch) patches+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "four_state: unknown argument $1" >&2; exit 2 ;;
  esac
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
            $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
            $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $top_netlist $group_netlist "${patches[@]}"; do
  [ -f "$file" ] || { echo "four_state: missing $file" >&2; exit 2; }
done
rm -rf "$out"
mkdir -p "$out"

# PATCHED RTL
# Patches are applied to a copy, so that a fault can be shown without
# touching the sources.
if [ ${#patches[@]} -gt 0 ]; then
  cp -r rtl "$out/rtl"
  for file in "${patches[@]}"; do
    patch -s -d "$out" -p1 < "$file"
  done
  rtl=$out/rtl
fi

# SOURCES
sources=(tests/four_state_tb.sv $rtl/jodhpur_pkg.sv $rtl/lib/*.sv)
if [ -n "$group_netlist" ]; then
  sources+=("$group_netlist")
else
  sources+=($rtl/group/*.sv)
fi
if [ -n "$top_netlist" ]; then
  sources+=("$top_netlist")
else
  sources+=($rtl/top/*.sv)
fi

# Zero-delay flops behind a clock gate or mux sample data that other flops
# have already updated in the same time step. The cells' Q outputs get 10 ps
# in a copy of the kit's model to keep every capture on the old value.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.01) (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.01) (Q_N, int_fwire_IQN);/' \
    $cells/sg13g2_stdcell.v > "$out/sg13g2_stdcell.v"
if ! grep -q 'buf #(0.01) (Q, int_fwire_IQ)' "$out/sg13g2_stdcell.v"; then
  echo "four_state: the cell model's flop outputs were not found" >&2
  exit 2
fi

# SIMULATION
# Icarus cannot parse the RTL's concurrent assertions, so they are left out
# as they are in synthesis.
iverilog -g2012 -DFUNCTIONAL -DSYNTHESIS -s four_state_tb -o "$out/four_state.vvp" \
  "${sources[@]}" "$out/sg13g2_stdcell.v" $cells/sg13g2_udp.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  > "$out/compile.log" 2>&1 || { grep -v "sorry:" "$out/compile.log" | tail -20 >&2; echo "four_state: compile failed" >&2; exit 2; }

status=0
timeout 600 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 || status=$?
grep '^four_state:' "$out/run.log" || true
if [ $status -ne 0 ]; then
  echo "four_state: simulation stopped with status $status" >&2
  exit 2
fi
if grep -q '^FOUR_STATE PASS$' "$out/run.log"; then
  echo "FOUR_STATE PASS"
  exit 0
fi
echo "FOUR_STATE FAIL"
exit 1
