#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state reset check of rsc_top in Icarus
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/ref/xcheck
bench=$root/tests/xcheck/xcheck_tb.sv
slot_bench=$root/tests/cases/xcheck_slot_tb.sv
standin=$root/tests/cases/xcheck_standin_top.sv
late_standin=$root/tests/cases/xcheck_standin_late.sv

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

# ============================================================================
# Compile and run one configuration
# ============================================================================

# Prints what Icarus rejected, one line per message, with file and line
explain_compile() {
  local log=$1
  echo "xcheck: iverilog could not build the design (full log $log)" >&2
  grep -E 'error|sorry|Unknown module|syntax' "$log" | awk '!seen[$0]++' | head -40 | while IFS= read -r line; do
    case $line in
      *sorry:*)                echo "  unsupported by Icarus: $line" >&2 ;;
      *"Unknown module type"*) echo "  no source or model:    $line" >&2 ;;
      *)                       echo "  $line" >&2 ;;
    esac
  done
}

# simulate NAME BENCH OPTION_OR_FILE...: 0 on pass, 1 on a failed check, 2 if
# it could not be built or run
simulate() {
  local name=$1
  local bench_file=$2
  shift 2
  local log=$work/$name
  rm -f "$log".vvp "$log".*.log

  if ! iverilog -g2012 -s "$(basename "$bench_file" .sv)" -o "$log.vvp" "$@" "$bench_file" >"$log.compile.log" 2>&1; then
    explain_compile "$log.compile.log"
    return 2
  fi
  # Whole-vector sensitivity of always_* processes only adds evaluations, so
  # it is counted; any other limitation is listed because it can change results.
  local sensitivity
  sensitivity=$(grep 'sorry: constant selects in always_' "$log.compile.log" | sort -u | wc -l)
  if [ "$sensitivity" -gt 0 ]; then
    echo "xcheck: $name: $sensitivity always_* selects made sensitive to the whole vector by Icarus"
  fi
  if grep 'sorry:' "$log.compile.log" | grep -vq 'constant selects in always_'; then
    echo "xcheck: $name: Icarus limitations that may change the simulation:"
    grep 'sorry:' "$log.compile.log" | grep -v 'constant selects in always_' | sort -u | sed 's/^/  /'
  fi

  timeout 900 vvp -n "$log.vvp" >"$log.run.log" 2>&1
  local status=$?
  grep '^XCHECK' "$log.run.log" | sed "s/^/xcheck: $name: /"
  if grep -q '^XCHECK PASS' "$log.run.log" && [ "$status" -eq 0 ]; then
    return 0
  fi
  if grep -q '^XCHECK FAIL' "$log.run.log"; then
    return 1
  fi
  echo "xcheck: $name: simulation ended without a verdict (status $status), last lines of $log.run.log:" >&2
  tail -20 "$log.run.log" >&2
  return 2
}

# ============================================================================
# Design under test
# ============================================================================

check_rtl() {
  local packages=()
  local modules=()
  local models=()
  local includes=()
  local directory file

  for directory in rtl/common rtl/part rtl/top; do
    compgen -G "$root/$directory/*.sv" >/dev/null || fail "no RTL in $directory"
    includes+=("-I$root/$directory")
    for file in "$root/$directory"/*.sv; do
      if grep -qE '^[[:space:]]*package[[:space:]]' "$file"; then
        packages+=("$file")
      else
        modules+=("$file")
      fi
    done
  done

  compgen -G "$root/tb/models/fakeram7_*.sv" >/dev/null || fail "no SRAM models tb/models/fakeram7_*.sv"
  [ -f "$root/tb/models/ICGx1_ASAP7_75t_R.sv" ] || fail "no clock-gate model tb/models/ICGx1_ASAP7_75t_R.sv"
  models=("$root"/tb/models/fakeram7_*.sv "$root/tb/models/ICGx1_ASAP7_75t_R.sv")

  # Power-up reset, then a second core reset released with the slot count
  # well into the class map
  local sources=("${includes[@]}" "${packages[@]}" "${modules[@]}" "${models[@]}")
  local run status=0
  for run in rsc_top:"$bench" rsc_top_slot:"$slot_bench"; do
    simulate "${run%%:*}" "${run#*:}" "${sources[@]}"
    case $? in
      0) ;;
      1) echo "xcheck: ${run%%:*}: check failed, see $work/${run%%:*}.run.log" >&2; status=1 ;;
      *) echo "xcheck: ${run%%:*}: could not be simulated" >&2; status=1 ;;
    esac
  done
  [ $status -eq 0 ] || fail "rsc_top did not pass both runs"
  echo "xcheck: PASS"
}

# ============================================================================
# Selftest on the stand-in top
# ============================================================================

selftest() {
  local standin_options=(-DXCHECK_DUT=xcheck_standin_top -DXCHECK_STANDIN)
  local late_options=(-DXCHECK_DUT=xcheck_standin_late -DXCHECK_STANDIN)
  local run name bench_file

  for run in standin:"$bench" standin_slot:"$slot_bench"; do
    name=${run%%:*}
    bench_file=${run#*:}

    simulate "${name}_clean" "$bench_file" "${standin_options[@]}" "$standin"
    [ $? -eq 0 ] || fail "selftest: the clean stand-in did not pass $(basename "$bench_file")"

    simulate "${name}_unreset" "$bench_file" "${standin_options[@]}" -DXCHECK_CASE_UNRESET "$standin"
    [ $? -eq 1 ] || fail "selftest: $(basename "$bench_file") did not catch the stand-in with an unreset cfg_irq"
    grep -q '^XCHECK FAIL cfg_irq' "$work/${name}_unreset.run.log" \
      || fail "selftest: the failure in $(basename "$bench_file") did not name cfg_irq"
  done

  # An unknown 140 cycles after a second core release is seen only by the
  # run that has one
  simulate standin_late "$bench" "${late_options[@]}" "$standin" "$late_standin"
  [ $? -eq 0 ] || fail "selftest: the late stand-in did not pass the power-up run"
  simulate standin_slot_late "$slot_bench" "${late_options[@]}" "$standin" "$late_standin"
  [ $? -eq 1 ] || fail "selftest: the late unknown bank_cmd_valid was not caught"
  grep -q '^XCHECK FAIL bank_cmd_valid .*after the second release' "$work/standin_slot_late.run.log" \
    || fail "selftest: the failure did not name bank_cmd_valid after the second release"

  echo "xcheck: selftest PASS (clean stand-in passes both runs, unreset cfg_irq fails both, a late unknown bank_cmd_valid fails the second)"
}

# ============================================================================
# Main
# ============================================================================

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
mkdir -p "$work" || fail "cannot create $work"

case ${1:-} in
  "")         check_rtl ;;
  --selftest) selftest ;;
  *)          echo "usage: $0 [--selftest]" >&2; exit 2 ;;
esac
