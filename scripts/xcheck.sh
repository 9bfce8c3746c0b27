#!/bin/bash
# Four-state check of the control outputs after reset, on RTL or on netlists (Icarus)
#
#   scripts/xcheck.sh link|top [NETLIST ...]
#
# With netlists, the top's comes first and the link's after it. XCHECK_OUT sets the build
# folder, XCHECK_DEFINES adds bench defines (the bad inputs XCHECK_BAD_RING_RESET,
# XCHECK_BAD_NO_CORE_RESET and XCHECK_BAD_SHORT_RESET) and XCHECK_EXTRA adds source files.
# XCHECK_BAD_X names a register variable below the bench (an RTL register, or a flop's
# IQN in a netlist) into which the bench writes an unknown after bring-up, as a bad input.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-}
shift || true
netlists=("$@")
case $level in
  link) level_define=-DXCHECK_LINK ;;
  top) level_define= ;;
  *) echo "usage: $0 link|top [NETLIST ...]" >&2; exit 2 ;;
esac

flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
mode=$([ ${#netlists[@]} -gt 0 ] && echo netlist || echo rtl)
out=${XCHECK_OUT:-$root/build/ownchecks/xcheck/${level}_$mode}
mkdir -p "$out"
log=$out/xcheck.log
: >"$log"

fail() {
  echo "xcheck $level $mode: FAIL ($*)" | tee -a "$log"
  exit 1
}

for tool in iverilog vvp yosys; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "no netlist $file"
done

# Corrected copy of the platform's 256x64 model, which ORs each write into the old word.
# Its specify block, which Icarus can't parse, holds only zero-delay placeholders.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  -e '/^ *specify/,/^ *endspecify/d' "$platform/verilog/fakeram_256x64.v" >"$out/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x64.v" || fail "fakeram_256x64.v: write not found"
grep -q '| (mem' "$out/fakeram_256x64.v" && fail "fakeram_256x64.v: OR write left"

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

models=("$out/fakeram_256x64.v" "$root/sim/fakeram7_128x64.sv" "$icg_model")

# Cell models from the kit's Liberty, for netlists and for kit cells in RTL. Flops get a 1 ps
# clock-to-output, so that a register behind a longer clock buffer chain never samples the
# new value of an earlier one.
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
yosys -q -l "$out/cells.log" -p "${read_commands} write_verilog -noattr $out/cells_raw.v" \
  || fail "cell models from Liberty"
{ echo '`timescale 1ps / 1ps'; sed 's/\([A-Za-z0-9_]\) <= /\1 <= #1 /' "$out/cells_raw.v"; } >"$out/cells.v"

if [ "$mode" = rtl ]; then
  design=("$out/cells.v" "$root"/rtl/*.sv)
else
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
  design=("$out/cells.v" "$out/physical_cells.v" "$out/icg_cells.v" "${netlists[@]}")
fi

defines=($level_define)
for define in ${XCHECK_DEFINES:-}; do
  defines+=("-D$define")
done
extra=(${XCHECK_EXTRA:-})

# An escaped name ends at white space, so the target is followed by a space.
if [ -n "${XCHECK_BAD_X:-}" ]; then
  printf '`define XCHECK_BAD_X_TARGET %s \n' "$XCHECK_BAD_X" >"$out/bad_x.svh"
  defines+=(-DXCHECK_BAD_X "-I$out")
  echo "bad input: unknown written into $XCHECK_BAD_X" >>"$log"
fi

echo "files: ${design[*]} ${extra[*]}" >>"$log"
# Icarus warns that it makes some always_comb blocks sensitive to whole vectors, which only
# costs time. It skips the concurrent assertions, which the project's bench runs.
iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" -s iqr_xcheck_tb "${defines[@]}" \
  "${design[@]}" "${extra[@]}" "${models[@]}" "$root/tests/xcheck/iqr_xcheck_tb.sv" \
  >"$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile, see $out/compile.log"; }

status=0
timeout "${XCHECK_TIMEOUT:-7200}" vvp -n "$out/xcheck.vvp" >>"$log" 2>&1 || status=$?
grep '^xcheck' "$log"
[ $status -eq 0 ] || fail "simulation exit status $status"
grep -qx 'XCHECK PASS' "$log" || fail "no pass line"
echo "xcheck $level $mode: PASS" | tee -a "$log"
