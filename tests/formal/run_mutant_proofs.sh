#!/usr/bin/env bash
# Proofs for mutants that no port shows
#
# Usage: tests/formal/run_mutant_proofs.sh
# STAGE_PATCH, FIRST_PATCH and TABLE_PATCH replace the mutants given to the FFT stage proof,
# the reset proof of the input unit and the slicer proof, and INPUT_PATCH alters the input
# unit before its proof; tests/cases holds a bad input for each that must fail.
# SKIP_SLICER_PROOF=1 leaves the slicer proof out and says so.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/formal"
build=${BUILD_DIR:-$root/build/formal}
stage_patch=${STAGE_PATCH:-$here/mutant_part_total.patch}
input_patch=${INPUT_PATCH:-}
first_patch=${FIRST_PATCH:-$here/mutant_first_unreset.patch}
table_patch=${TABLE_PATCH:-$here/mutant_table_enable.patch}
steps=${PROOF_STEPS:-24}

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# copy sources into a folder and apply an optional patch to the copy
copy_sources() {
  local dir=$1 patch_file=$2
  shift 2
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  for name in "$@"; do
    cp "$root/rtl/$name" "$dir/rtl/$name"
  done
  if [ -n "$patch_file" ]; then
    echo "applying $patch_file in $dir"
    if ! (cd "$dir" && patch -p0 --quiet --no-backup-if-mismatch < "$patch_file"); then
      echo "the patch $patch_file does not apply"
      return 1
    fi
    for name in "$@"; do
      if ! cmp -s "$root/rtl/$name" "$dir/rtl/$name"; then
        return 0
      fi
    done
    echo "the patch $patch_file changed nothing"
    return 1
  fi
}

# The proofs pass only on yosys's own success line, so that a crash or a time-out fails them.
run_yosys() {
  local name=$1 script=$2
  echo "proving $name, log in $build/$name.log"
  if timeout 600 yosys -q -l "$build/$name.log" -s "$script" > /dev/null 2>&1 \
      && grep -q 'Induction step proven: SUCCESS!' "$build/$name.log"; then
    return 0
  fi
  grep -E 'model found for base case|Reached maximum|ERROR' "$build/$name.log" | head -n 5
  return 1
}

mkdir -p "$build"

# Stage 5 of the odd pipeline multiplies its part sum by the real part of W[32], which is 0,
# so mutant 5 in that part sum must leave every output of the stage unchanged.
stage_files=(rx_fft_twiddle_pkg.sv rx_mult.sv rx_fft_delay.sv rx_fft_index.sv rx_fft_cmul.sv
  rx_fft_butterfly.sv rx_fft_stage.sv)

stage_ok=0
copy_sources "$build/stage_gold" "" "${stage_files[@]}" || stage_ok=1
copy_sources "$build/stage_mutant" "$stage_patch" "${stage_files[@]}" || stage_ok=1

if [ "$stage_ok" -eq 0 ]; then
  read_stage() {
    local dir=$1
    printf 'read_slang --top stage_under_proof -G STAGE=5 -G ODD=1 --ignore-assertions --single-unit'
    for name in "${stage_files[@]}"; do
      printf ' %s' "$dir/rtl/$name"
    done
    printf ' %s\n' "$here/stage_under_proof.sv"
    printf 'proc\nmemory\nflatten\nopt_clean\n'
  }
  {
    read_stage "$build/stage_gold"
    echo "rename stage_under_proof gold"
    echo "design -stash gold"
    read_stage "$build/stage_mutant"
    echo "rename stage_under_proof gate"
    echo "design -stash gate"
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "miter -equiv -flatten -make_outputs gold gate miter"
    echo "hierarchy -top miter"
    # merge the logic that both copies share, which leaves the SAT problem the part sum's cone
    echo "opt_merge"
    echo "opt_clean"
    echo "sat -verify -tempinduct -prove trigger 0 -set-init-zero -maxsteps $steps -show-inputs miter"
  } > "$build/stage.ys"
  run_yosys stage "$build/stage.ys"
  record $? "FFT stage 5 of the odd pair with $(basename "$stage_patch")"
else
  record 1 "FFT stage 5 of the odd pair with $(basename "$stage_patch")"
fi

# Mutant 25 pushes the symbol queue on fft_first alone, which differs only if fft_first is
# ever high without fft_valid.
input_files=(rx_pkg.sv rx_input_capture.sv rx_input.sv sram_2p_64x64.sv)

input_ok=0
copy_sources "$build/input" "$input_patch" "${input_files[@]}" || input_ok=1

if [ "$input_ok" -eq 0 ]; then
  {
    # leave the buffer's read data free
    echo "read_verilog -sv -lib $here/macro_box.sv"
    printf 'read_slang --top input_under_proof --ignore-assertions --single-unit'
    for name in "${input_files[@]}"; do
      printf ' %s' "$build/input/rtl/$name"
    done
    printf ' %s\n' "$here/input_under_proof.sv"
    echo "proc"
    echo "memory -nomap"
    echo "flatten"
    echo "opt_clean"
    # take both clocks as free inputs
    echo "clk2fflogic"
    echo "opt_clean"
    echo "sat -verify -tempinduct -prove first_alone 0 -set-init-zero -maxsteps $steps -show-inputs input_under_proof"
  } > "$build/input.ys"
  run_yosys input "$build/input.ys"
  record $? "input unit, fft_first only with fft_valid${input_patch:+, with $(basename "$input_patch")}"
else
  record 1 "input unit, fft_first only with fft_valid"
fi

# Mutant 105 keeps fft_first out of the rx reset. With the reset held for two edges or more, as
# the interface document's 40 ns give, the flag can differ only while the units that take it
# are in reset, so the outputs as those units see them must be equal.
first_files=(rx_pkg.sv rx_input_capture.sv rx_input.sv sram_2p_64x64.sv)

first_ok=0
copy_sources "$build/first_gold" "" "${first_files[@]}" || first_ok=1
copy_sources "$build/first_mutant" "$first_patch" "${first_files[@]}" || first_ok=1

if [ "$first_ok" -eq 0 ]; then
  read_first() {
    local dir=$1 name=$2
    echo "read_verilog -sv -lib $here/macro_box.sv"
    printf 'read_slang --top first_under_proof --ignore-assertions --single-unit'
    for file in "${first_files[@]}"; do
      printf ' %s' "$dir/rtl/$file"
    done
    printf ' %s\n' "$here/first_under_proof.sv"
    printf 'proc\nmemory\nflatten\nopt_clean\n'
    # share the buffer's read data between the copies
    echo "expose -input w:u_input.symbuf_rdata"
    echo "delete t:fakeregfile_64x64"
    # compare every register but the flag itself, which strengthens the induction
    echo "expose -dff w:* w:*fft_first* w:*sym_start* %u %d"
    echo "rename first_under_proof $name"
    echo "design -stash $name"
  }
  {
    read_first "$build/first_gold" gold
    read_first "$build/first_mutant" gate
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "miter -equiv -flatten -make_outputs gold gate miter"
    echo "hierarchy -top miter"
    echo "opt_merge"
    echo "opt_clean"
    echo "sat -verify -tempinduct -prove trigger 0 -set-init-zero -maxsteps $steps -show-inputs miter"
  } > "$build/first.ys"
  run_yosys first "$build/first.ys"
  record $? "input unit with $(basename "$first_patch"), reset held two edges"
else
  record 1 "input unit with $(basename "$first_patch"), reset held two edges"
fi

# Mutant 100 enables lane 0's table macro in every cycle. The extra reads change the slicer's
# error and bits only in cycles without a valid tone, which the equalizer and the packer do not
# read, so those outputs are compared with their valid and every other output in every cycle.
skipped=0
if [ "${SKIP_SLICER_PROOF:-0}" = 1 ]; then
  # The slicer proof takes a minute or more, so continuous integration leaves it to make mutant-proofs
  echo "SKIP slicer of lane 0: left out on request (SKIP_SLICER_PROOF=1); make mutant-proofs and make signoff run it"
  skipped=1
else
  # The harness file also holds the squarer with its product left free, so rx_square.sv is not read.
  table_files=(rx_pkg.sv sram_2p_32x46.sv sram_1p_64x21.sv rx_slicer_decide.sv rx_slicer.sv)

  table_ok=0
  copy_sources "$build/table_gold" "" "${table_files[@]}" || table_ok=1
  copy_sources "$build/table_mutant" "$table_patch" "${table_files[@]}" || table_ok=1

  if [ "$table_ok" -eq 0 ]; then
    read_table() {
      local dir=$1 name=$2
      echo "read_verilog -sv -lib $here/word_box.sv"
      printf 'read_slang --top table_under_proof --ignore-assertions --single-unit'
      for file in "${table_files[@]}"; do
        printf ' %s' "$dir/rtl/$file"
      done
      printf ' %s %s %s\n' "$here/proof_mult.sv" "$here/slicer_macros.sv" "$here/table_under_proof.sv"
      echo "expose w:*.u_macro.pins"
      printf 'proc\nmemory\nflatten\nopt_clean\n'
      # Find the registers that the table's read data reach. Selections follow names, so
      # aliases are added at each round until the cone stops growing.
      echo "select -set cone t:proof_word_21 %co* %a"
      for round in $(seq 1 40); do
        echo "select -set cone @cone %co* %a"
      done
      # compare every other register but the mutated enable, which strengthens the proof
      echo "expose -dff w:* @cone %d w:*table_ce_q %d"
      echo "expose -evert t:proof_*"
      echo "rename table_under_proof $name"
      echo "write_json $build/table_$name.json"
    }
    read_table "$build/table_gold" gold > "$build/table_gold.ys"
    read_table "$build/table_mutant" gate > "$build/table_gate.ys"
    {
      echo "read_json $build/gold_only.json"
      echo "read_json $build/gate_only.json"
      echo "read_verilog -sv $build/pair_top.sv"
      echo "hierarchy -top pair_top"
      printf 'flatten\nopt_clean\ntechmap\nopt -fast\ndffunmap\n'
      # start from zeros; the x constants are placeholders of unused memory rows
      echo "setundef -zero -init"
      echo "aigmap"
      echo "opt_clean"
      echo "write_aiger -zinit $build/table.aig"
    } > "$build/table_pair.ys"

    # The sequential proof passes only on ABC's line for a proven equivalence.
    echo "proving table, log in $build/table.log"
    table_status=1
    if yosys -q -l "$build/table_copies.log" -s "$build/table_gold.ys" > /dev/null 2>&1 \
        && yosys -q -l "$build/table_copies.log" -s "$build/table_gate.ys" > /dev/null 2>&1 \
        && python3 "$here/pair_top.py" --gold "$build/table_gold.json" --gate "$build/table_gate.json" \
             --out "$build" \
        && yosys -q -l "$build/table_pair.log" -s "$build/table_pair.ys" > /dev/null 2>&1; then
      timeout 2000 yosys-abc -c "read_aiger $build/table.aig; strash; dprove -T 1800 -v" > "$build/table.log" 2>&1
      if grep -q 'Networks are equivalent' "$build/table.log"; then
        table_status=0
      fi
      grep -E 'Networks are|asserted in frame|Property proved' "$build/table.log" | head -n 3
    else
      echo "the proof could not be built, see $build/table_copies.log and $build/table_pair.log"
    fi
    record $table_status "slicer of lane 0 with $(basename "$table_patch")"
  else
    record 1 "slicer of lane 0 with $(basename "$table_patch")"
  fi

fi

echo "$passed passed, $failed failed, $skipped left out"
[ "$failed" -eq 0 ]
