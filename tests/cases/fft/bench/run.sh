#!/bin/bash
# Build and run the fft_engine testbench: run.sh [full|reduced] [test] [seed] [frames]
set -euo pipefail

config=${1:-reduced}
test=${2:-smoke}
seed=${3:-1}

here=$(cd "$(dirname "$0")" && pwd)
fft=$(dirname "$here")
repo=$(cd "$fft/../../.." && pwd)
rtl=${FFT_RTL_DIR:-$fft/rtl}

case "$config" in
  full)    params=(LANES=2 LOG2N=9 DW=16 TW=14 SRAM_MIN_DELAY=64 SCAN_CHAINS=24); frames=${4:-40} ;;
  reduced) params=(LANES=1 LOG2N=4 DW=6 TW=6 SRAM_MIN_DELAY=8 SCAN_CHAINS=4); frames=${4:-48} ;;
  *) echo "run.sh: unknown configuration '$config' (full or reduced)" >&2; exit 2 ;;
esac

work=${FFT_WORK_DIR:-$repo/build/rtl_work/sim_$config}
mkdir -p "$work"

# Generated table must match its generator, and the model must match numpy
python3 "$fft/model/gen_twiddle.py" --check --output "$rtl/fft_twiddle_rom.sv"
declare -A value
for p in "${params[@]}"; do value[${p%%=*}]=${p#*=}; done
python3 "$fft/model/fft_model.py" --log2n "${value[LOG2N]}" --dw "${value[DW]}" --tw "${value[TW]}" --frames 50

# Vectors are generated here for every run and never committed
vectors=$work/vectors_s$seed
python3 "$fft/model/gen_vectors.py" --lanes "${value[LANES]}" --log2n "${value[LOG2N]}" \
  --dw "${value[DW]}" --tw "${value[TW]}" --frames "$frames" --seed "$seed" --output "$vectors"

# The full size takes the DUT's own defaults, as sign-off's runs do. scan_out is
# tied low in the RTL only, so the bench checks it here
defines=("+define+FFT_FRAMES=$frames" "+define+FFT_SCAN_OUT_TIED")
if [ "$config" != full ]; then
  for p in "${params[@]}"; do defines+=("+define+FFT_${p}"); done
fi

sources=()
while read -r file; do sources+=("$rtl/$file"); done < "$fft/rtl/fft_engine.f"
sources+=("$fft/model/ICGx1_ASAP7_75t_R.v" "$fft/model/fakeram7_256x32.v" "$here/fft_tb.sv")

build=$work/obj_f$frames
verilator --binary --timing -j 4 -O2 --top-module fft_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build" -o fft_tb "${defines[@]}" "${sources[@]}" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "BENCH FAIL: build"; exit 1; }

# The full size runs clk_fft at the block's own period, as sign-off does
period=()
if [ "$config" = full ]; then
  ps=$(sed -n 's/^set fft_period \([0-9]*\)$/\1/p' "$fft/constraints/periods_full.tcl")
  [ -n "$ps" ] || { echo "run.sh: no fft_period in $fft/constraints/periods_full.tcl" >&2; exit 2; }
  period=("+period_ns=$(python3 -c "print($ps / 1000)")")
fi

log=$work/${test}_s$seed.log
set +e
# Drop the simulator's own $finish notice, so the log ends with the verdict
"$build/fft_tb" +verilator+quiet "+test=$test" "+seed=$seed" "+vectors=$vectors" "${period[@]}" 2>&1 \
  | sed '/: Verilog \$finish$/d' | tee "$log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log"; then
  echo "run.sh: $config $test seed $seed failed (status $status), log in $log" >&2
  exit 1
fi
