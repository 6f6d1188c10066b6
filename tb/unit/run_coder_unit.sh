#!/usr/bin/env bash
# Coder unit regression over NUM_STEPS and step tables
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${CODER_UNIT_OUT:-$root/build/coder_unit}"
jobs="${CODER_UNIT_JOBS:-2}"
tiles="${CODER_UNIT_TILES:-48}"
seeds="${CODER_UNIT_SEEDS:-1 2}"
failed=0
runs=0

cd "$root"
for num_steps in ${CODER_UNIT_NUM_STEPS:-3 4 5 6}; do
  work="$out/n$num_steps"
  mkdir -p "$work"

  # Build the bench with the package set to this NUM_STEPS
  sed -E "s/(parameter int NUM_STEPS = )[0-9]+;/\1$num_steps;/" rtl/fbc_pkg.sv > "$work/fbc_pkg.sv"
  sed "s#^rtl/fbc_pkg.sv#$work/fbc_pkg.sv#" tb/unit/fbc_coder_tb.f > "$work/files.f"
  echo "run_coder_unit: building NUM_STEPS $num_steps"
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module fbc_coder_tb -f "$work/files.f" --Mdir "$work/obj" -o sim > "$work/build.log" 2>&1 || {
    echo "run_coder_unit: build failed, see $work/build.log"
    exit 1
  }

  # Run each step table with mixed and noise tiles, and with generated coefficients: up to the
  # largest magnitude (extreme) and below the drain rate (steady)
  for steps in reset alternate lossless random; do
    for seed in $seeds; do
      for kinds in mixed noise extreme steady; do
        case="$work/${steps}_${kinds}_s$seed"
        kind_args=()
        if [ "$kinds" = noise ]; then
          kind_args=(--kinds noise extreme)
        elif [ "$kinds" != mixed ]; then
          kind_args=(--synthetic "$kinds")
        fi
        python3 tb/unit/coder_vectors.py --num-steps "$num_steps" --steps "$steps" --tiles "$tiles" \
          --seed "$seed" "${kind_args[@]}" --out "$case" > "$case.gen.log"
        runs=$((runs + 1))
        if "$work/obj/sim" +vectors="$case" > "$case.log" 2>&1 && grep -q "fbc_coder_tb: PASS" "$case.log"; then
          echo "run_coder_unit: PASS NUM_STEPS $num_steps $steps $kinds seed $seed"
        else
          echo "run_coder_unit: FAIL NUM_STEPS $num_steps $steps $kinds seed $seed, see $case.log"
          failed=$((failed + 1))
        fi
      done
    done
  done

  # Fill the output FIFO as far as the rate controller's bound allows
  # The bound leaves at most 1,919 bits after a group has entered, so 7 whole pairs is the most
  # that a run can reach, and the run fails below it.
  case="$work/fifo_fill"
  python3 tb/unit/coder_vectors.py --num-steps "$num_steps" --steps reset --synthetic fill --tiles 16 \
    --gap-chance 0 --out "$case" > "$case.gen.log"
  runs=$((runs + 1))
  if "$work/obj/sim" +vectors="$case" +min_fill=7 > "$case.log" 2>&1 && grep -q "fbc_coder_tb: PASS" "$case.log"; then
    echo "run_coder_unit: PASS NUM_STEPS $num_steps fifo_fill, $(grep -o 'FIFO fill .*' "$case.log")"
  else
    echo "run_coder_unit: FAIL NUM_STEPS $num_steps fifo_fill, see $case.log"
    failed=$((failed + 1))
  fi

  # Repeat the fill run in the four-state simulator
  runs=$((runs + 1))
  if tools/simulate.sh fbc_coder_tb "$work/files.f" +vectors="$case" +min_fill=7 > "$case.four_state.log" 2>&1 \
      && grep -q "fbc_coder_tb: PASS" "$case.four_state.log"; then
    echo "run_coder_unit: PASS NUM_STEPS $num_steps fifo_fill in four states, $(grep -o 'FIFO fill .*' "$case.four_state.log")"
  else
    echo "run_coder_unit: FAIL NUM_STEPS $num_steps fifo_fill in four states, see $case.four_state.log"
    failed=$((failed + 1))
  fi
done

# Each check must fail on its own injected fault
probe_dir="$out/n4"
if [ -x "$probe_dir/obj/sim" ] && [ -d "$probe_dir/reset_mixed_s1" ] && [ -d "$probe_dir/reset_noise_s1" ]; then
  while read -r check fault set message; do
    runs=$((runs + 1))
    log="$probe_dir/fault_$check.log"
    # Raise the error limit so that every check that fires is reported, not only the first
    "$probe_dir/obj/sim" +vectors="$probe_dir/$set" +fault="$fault" +verilator+error+limit+1000 > "$log" 2>&1 || true
    if grep -q "$message" "$log"; then
      echo "run_coder_unit: PASS check $check fails with fault $fault ($message)"
    else
      echo "run_coder_unit: FAIL check $check did not report '$message' with fault $fault, see $log"
      failed=$((failed + 1))
    fi
  done <<'PROBES'
output_word word reset_mixed_s1 is [0-9a-f]*, model
decision candidate reset_mixed_s1 chose candidate
word_timing no_drain reset_mixed_s1 missing, due in
fifo_words no_drain reset_mixed_s1 words, more than
fifo_storage no_drain reset_mixed_s1 output FIFO overflow
tile_queue no_drain reset_mixed_s1 more than two blocks
drain_overlap double_drain reset_mixed_s1 drain while the previous pair
tail tail_drain reset_noise_s1 leaves
coefficient_range coef_range reset_mixed_s1 out of range
start_spacing early_start reset_mixed_s1 still being read
candidate_left no_candidate reset_mixed_s1 no candidate left
block_budget over_budget reset_mixed_s1 block passes
busy busy reset_mixed_s1 busy is 0, expected 1
flush flush_collision reset_mixed_s1 flush collides
PROBES
else
  echo "run_coder_unit: FAIL fault probes need the NUM_STEPS 4 build and its seed 1 vectors"
  failed=$((failed + 1))
fi

# A run that stays below the fill floor must fail it
runs=$((runs + 1))
log="$probe_dir/fault_fill_floor.log"
"$probe_dir/obj/sim" +vectors="$probe_dir/reset_mixed_s1" +min_fill=7 > "$log" 2>&1 || true
if grep -q "below the 7 pairs" "$log"; then
  echo "run_coder_unit: PASS check fill_floor fails on reset_mixed_s1 (below the 7 pairs)"
else
  echo "run_coder_unit: FAIL check fill_floor did not report 'below the 7 pairs' on reset_mixed_s1, see $log"
  failed=$((failed + 1))
fi

# The fill run must overflow the FIFO when the bound is that of a 20-word FIFO
# The faulty bound goes into a copy of the RTL and into the vectors alike, so the words agree with
# the model up to the overflow and only the FIFO checks can stop the run.
fault_dir="$out/fill_fault"
rm -rf "$fault_dir"
mkdir -p "$fault_dir/rtl"
cp rtl/*.sv "$fault_dir/rtl/"
cp "$probe_dir/fbc_pkg.sv" "$fault_dir/rtl/fbc_pkg.sv"
sed -i 's/128 \* FIFO_WORDS - 384/128 * (FIFO_WORDS + 4) - 384/' "$fault_dir/rtl/fbc_rate_ctrl.sv"
sed "s#^rtl/#$fault_dir/rtl/#" tb/unit/fbc_coder_tb.f > "$fault_dir/files.f"
runs=$((runs + 1))
log="$fault_dir/fifo_fill.log"
if cmp -s rtl/fbc_rate_ctrl.sv "$fault_dir/rtl/fbc_rate_ctrl.sv"; then
  echo "run_coder_unit: FAIL check fifo_overflow, the fault does not change fbc_rate_ctrl.sv"
  failed=$((failed + 1))
elif ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module fbc_coder_tb \
    -f "$fault_dir/files.f" --Mdir "$fault_dir/obj" -o sim > "$fault_dir/build.log" 2>&1; then
  echo "run_coder_unit: FAIL check fifo_overflow, the faulty copy does not build, see $fault_dir/build.log"
  failed=$((failed + 1))
else
  python3 tb/unit/coder_vectors.py --num-steps 4 --steps reset --synthetic fill --fifo-words 20 --tiles 16 \
    --gap-chance 0 --out "$fault_dir/fifo_fill" > "$fault_dir/fifo_fill.gen.log"
  "$fault_dir/obj/sim" +vectors="$fault_dir/fifo_fill" +min_fill=7 +verilator+error+limit+1000 > "$log" 2>&1 || true
  if grep -q "output FIFO overflow" "$log"; then
    echo "run_coder_unit: PASS check fifo_overflow fails with the bound of a 20-word FIFO (output FIFO overflow)"
  else
    echo "run_coder_unit: FAIL check fifo_overflow did not report 'output FIFO overflow', see $log"
    failed=$((failed + 1))
  fi
fi

echo "run_coder_unit: $((runs - failed)) of $runs runs passed"
[ "$failed" -eq 0 ]
