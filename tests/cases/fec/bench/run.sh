#!/bin/bash
# Build and run the fec_decoder testbench: run.sh [full|reduced] [test] [seed] [frames] [plusargs...]
set -euo pipefail

config=${1:-reduced}
test=${2:-smoke}
seed=${3:-1}

here=$(cd "$(dirname "$0")" && pwd)
fec=$(dirname "$here")
repo=$(cd "$fec/../../.." && pwd)
rtl=${FEC_RTL_DIR:-$fec/rtl}

case "$config" in
  full)    params=(K=8 G0=247 G1=371 SOFT_BITS=4 MAX_STEPS=256 WORD_BITS=16 SCAN_CHAINS=8) ;;
  reduced) params=(K=5 G0=23 G1=35 SOFT_BITS=3 MAX_STEPS=64 WORD_BITS=8 SCAN_CHAINS=4) ;;
  *) echo "run.sh: unknown configuration '$config' (full or reduced)" >&2; exit 2 ;;
esac
frames=${4:-48}
extra=("${@:5}")

# The workload runs at the configuration's own periods unless they are given
if [ "$test" = workload ] && ! printf '%s\n' "${extra[@]}" | grep -q '^+core_period_ns='; then
  periods=$fec/constraints/periods_$config.tcl
  io_ps=$(awk '$1 == "set" && $2 == "io_period" {print $3}' "$periods")
  core_ps=$(awk '$1 == "set" && $2 == "core_period" {print $3}' "$periods")
  if [ -z "$io_ps" ] || [ -z "$core_ps" ]; then
    echo "run.sh: no io_period or core_period in $periods" >&2
    exit 2
  fi
  extra+=("+io_period_ns=$(awk -v ps="$io_ps" 'BEGIN {print ps / 1000}')"
          "+core_period_ns=$(awk -v ps="$core_ps" 'BEGIN {print ps / 1000}')")
fi

work=${FEC_WORK_DIR:-$repo/build/rtl_work/fec_sim_$config}
mkdir -p "$work"

declare -A value
for p in "${params[@]}"; do value[${p%%=*}]=${p#*=}; done
model_args=(--k "${value[K]}" --g0 "${value[G0]}" --g1 "${value[G1]}" --soft-bits "${value[SOFT_BITS]}"
            --max-steps "${value[MAX_STEPS]}" --word-bits "${value[WORD_BITS]}")

# The model checks its own arithmetic first
python3 "$fec/model/fec_model.py" "${model_args[@]}"

# Vectors are generated here for every run and never committed
vectors=$work/vectors_s${seed}_f$frames
python3 "$fec/model/gen_vectors.py" "${model_args[@]}" --frames "$frames" --seed "$seed" --output "$vectors"

# The full size takes the DUT's own defaults, as a netlist's run would. scan_out is
# tied low in the RTL only, so the bench checks it here. The generators are given
# in octal, as the tables list them.
defines=("+define+FEC_FRAMES=$frames" "+define+FEC_SCAN_OUT_TIED")
if [ "$config" != full ]; then
  for p in "${params[@]}"; do
    case "${p%%=*}" in
      G0|G1) defines+=("+define+FEC_${p%%=*}='o${p#*=}") ;;
      *)     defines+=("+define+FEC_${p}") ;;
    esac
  done
fi

sources=()
while read -r file; do sources+=("$rtl/$file"); done < "$fec/rtl/fec_decoder.f"
sources+=("$fec/model/ICGx1_ASAP7_75t_R.v" "$fec/model/fakeram7_256x32.v" "$here/fec_tb.sv")

build=$work/obj_f$frames
verilator --binary --timing -j 4 -O2 --top-module fec_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build" -o fec_tb "${defines[@]}" "${sources[@]}" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "BENCH FAIL: build"; exit 1; }

log=$work/${test}_s$seed.log
set +e
# Drop the simulator's own $finish notice, so the log ends with the verdict
"$build/fec_tb" +verilator+quiet "+test=$test" "+seed=$seed" "+vectors=$vectors" "${extra[@]}" 2>&1 \
  | sed '/: Verilog \$finish$/d' | tee "$log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log"; then
  echo "run.sh: $config $test seed $seed failed (status $status), log in $log" >&2
  exit 1
fi
