#!/bin/bash
# Scan shift simulation of every chain of a final netlist (Verilator, cells from Liberty)
#
#   scripts/scan_shift.sh link LINK_NETLIST
#   scripts/scan_shift.sh top TOP_NETLIST LINK_NETLIST
#
# SCAN_OUT sets the build folder and SCAN_JOBS the build's threads (4). The chains are traced
# in the netlist first, and the bench then shifts a random pattern through each of them in the
# shift mode.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
shift || true
netlists=("$@")
case $level:${#netlists[@]} in
  link:1) top=iqr_link; level_define=-DSCAN_LINK ;;
  top:2) top=iqr_top; level_define= ;;
  *) echo "usage: $0 link LINK_NETLIST | top TOP_NETLIST LINK_NETLIST" >&2; exit 2 ;;
esac

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
out=${SCAN_OUT:-$root/build/ownchecks/scan/$level}
mkdir -p "$out"
log=$out/scan.log
: >"$log"

fail() {
  echo "scan-shift $level: FAIL ($*)" | tee -a "$log"
  exit 1
}

for tool in yosys sta verilator; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "no netlist $file"
done

# Chains
SCAN_TOP=$top SCAN_NETLISTS="${netlists[*]}" SCAN_CHAINS=$out/chains.svh \
  timeout 1800 sta -no_init -no_splash -threads 1 -exit "$root/tests/scan/trace_chains.tcl" \
  >"$out/trace.log" 2>&1 || true
grep -v '^Warning' "$out/trace.log" | tee -a "$log"
grep -q '^trace: [0-9]* chains' "$out/trace.log" || fail "chain trace, see $out/trace.log"

# Cell models from the kit's Liberty; the clock gate's model is our own.
liberty=()
for vt in LVT RVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    liberty+=("$platform/lib/NLDM/asap7sc7p5t_$name")
  done
done
read_commands=""
for file in "${liberty[@]}"; do
  read_commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$out/cells.log" -p "${read_commands} write_verilog -noattr $out/cells.v" \
  || fail "cell models from Liberty"

# The kit's Liberty gives clock gates as a state table, which read_liberty leaves out. Every
# variant in a netlist takes our model of ICGx1_ASAP7_75t_R, once its table is seen to match.
icg_model=$root/tests/xcheck/icg_asap7_model.sv
icg_table() {
  local vt
  case $1 in
    *_SL) vt=SLVT ;;
    *_L) vt=LVT ;;
    *_R) vt=RVT ;;
    *) return 1 ;;
  esac
  awk -v cell="$1" '
    /^ *cell *\(/ { inside = ($0 ~ "\\(" cell "\\)") }
    inside && /statetable/ { table = 1 }
    inside && table { print }
    inside && table && /;/ { table = 0 }
    inside && /state_function/ { print }' "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" \
    | tr -d ' \\\n'
}

# The SRAMs play no part in shifting, so they stand as empty shells with their ports.
models=("$icg_model" "$root/sim/fakeram7_128x64.sv")
sed -e '/^ *specify/,/^ *endspecify/d' "$platform/verilog/fakeram_256x64.v" >"$out/fakeram_256x64.v"
models+=("$out/fakeram_256x64.v")

# Physical-only cells (taps, fillers, decaps) have no Liberty function and no signal pins.
defined=$(cat "$out/cells.v" "${models[@]}" "${netlists[@]}" | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u)
used=$(grep -ohE '^\s+[A-Za-z_][A-Za-z0-9_]*\s+[^ ]+\s*\(' "${netlists[@]}" | awk '{print $1}' | sort -u)
: >"$out/physical_cells.v"
: >"$out/icg_cells.v"
for cell in $(comm -13 <(echo "$defined") <(echo "$used")); do
  case $cell in
    TAPCELL*|FILLER*|DECAP*) echo "module $cell; endmodule" >>"$out/physical_cells.v" ;;
    ICG*)
      table=$(icg_table "$cell" || true)
      [ -n "$table" ] && [ "$table" = "$(icg_table ICGx1_ASAP7_75t_R)" ] \
        || fail "clock gate $cell: no state table equal to that of ICGx1_ASAP7_75t_R"
      sed -n '/^module/,$p' "$icg_model" | sed "1s/ICGx1_ASAP7_75t_R/$cell/" >>"$out/icg_cells.v"
      ;;
    *) fail "no model for cell $cell" ;;
  esac
done

# Build and shift
rm -rf "$out/obj"
timeout 3600 verilator --binary --timing -j "${SCAN_JOBS:-4}" --top-module iqr_scan_tb $level_define \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique \
  -CFLAGS -O1 -I"$out" --Mdir "$out/obj" -o scan_tb \
  "$out/cells.v" "$out/physical_cells.v" "$out/icg_cells.v" "${models[@]}" "${netlists[@]}" "$root/tests/scan/iqr_scan_tb.sv" \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build, see $out/build.log"; }

status=0
timeout 3600 "$out/obj/scan_tb" +verilator+seed+1 +verilator+rand+reset+2 >"$out/run.log" 2>&1 || status=$?
grep '^scan' "$out/run.log" | tee -a "$log"
grep '^SCAN' "$out/run.log" | tee -a "$log"
[ $status -eq 0 ] || fail "simulation exit status $status"
grep -qx 'SCAN PASS' "$out/run.log" || fail "a chain did not shift its pattern through"
echo "scan-shift $level: PASS" | tee -a "$log"
