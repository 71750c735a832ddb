#!/usr/bin/env bash
# Proves the sum stage of rtl/arf_complex_multiplier.sv equal to that before 71236e2 for products k1, k2, k3 each in [-2^35, 2^35] (18-bit times 19-bit factors), every 18-bit addend, round select 0 to 3 (shifts 13, 15, 16, 16), and negate, short and valid each 0 and 1
# Usage: multiplier_sum_proof.sh [--mutate] OUT_DIR
# --mutate adds one to the RTL's rounding constant of ROUND_15 (16384) in a copy, which the proof must reject.
set -u

mutate=0
if [ "${1:-}" = --mutate ]; then
  mutate=1
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: $0 [--mutate] OUT_DIR"
  echo "multiplier proof FAIL: missing arguments"
  exit 2
fi
out=$(realpath -m "$1")
time_limit=${PROOF_TIME_LIMIT:-120}
cd "$(dirname "$0")/.."

for tool in yosys yosys-abc timeout; do
  command -v "$tool" >/dev/null || { echo "multiplier proof FAIL: $tool not found"; exit 1; }
done
mkdir -p "$out"
rm -f "$out"/miter.* "$out"/proof.log "$out"/counterexample.log "$out"/arf_complex_multiplier.sv

# Design under proof
rtl=rtl/arf_complex_multiplier.sv
if [ "$mutate" = 1 ]; then
  sed "s/half = 40'sd16384;/half = 40'sd16385;/" "$rtl" > "$out/arf_complex_multiplier.sv"
  if cmp -s "$rtl" "$out/arf_complex_multiplier.sv"; then
    echo "multiplier proof FAIL: rounding constant 40'sd16384 not found in $rtl"
    exit 1
  fi
  rtl=$out/arf_complex_multiplier.sv
  echo "mutation: rounding constant of ROUND_15 is 16385"
fi

# Miter
# The product-stage registers become free inputs, and so do undefined constants, so the proof holds
# for any value that they take. Multipliers and registers must be gone from what is left.
product_wires="w:multiplier.product_k1 w:multiplier.product_k2 w:multiplier.product_k3
  w:multiplier.product_addend_real w:multiplier.product_addend_imag w:multiplier.product_round
  w:multiplier.product_short w:multiplier.product_negate w:multiplier.product_valid"
cat > "$out/miter.ys" <<EOF
read_slang --threads 1 --allow-hierarchical-const $rtl scripts/multiplier_sum_proof.sv --top multiplier_sum_proof
hierarchy -check -top multiplier_sum_proof
select -assert-count 9 $(echo $product_wires)
cutpoint $(echo $product_wires)
setundef -anyseq
opt_clean
select -assert-none t:\$mul t:*ff* t:*dlatch* t:\$mem*
select -assert-count 1 o:miss
tee -q -o $out/miter_stat.txt stat
write_rtlil $out/miter.il
techmap
opt -fast
aigmap
opt_clean
write_aiger $out/miter.aig
EOF
if ! timeout "$time_limit" yosys -q -l "$out/miter.log" -s "$out/miter.ys" > /dev/null 2>&1; then
  grep -E -A 1 '(error|ERROR)' "$out/miter.log"
  echo "multiplier proof FAIL: miter not built"
  exit 1
fi

# One output and no latch, or the miter is not the one above
read -r format variables inputs latches outputs gates < <(head -n 1 "$out/miter.aig")
echo "miter: $inputs inputs, $gates and gates, $outputs output, $latches latches"
if [ "$format" != aig ] || [ "$outputs" != 1 ] || [ "$latches" != 0 ]; then
  echo "multiplier proof FAIL: unexpected miter header: $format $variables $inputs $latches $outputs $gates"
  exit 1
fi

# Proof
# The miss output is constant 0 exactly when the solver finds no input that sets it.
start=$(date +%s)
timeout "$time_limit" yosys-abc -c "read_aiger $out/miter.aig; strash; iprove" > "$out/proof.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)' "$out/proof.log"
if [ "$status" = 124 ]; then
  echo "multiplier proof FAIL: no answer within $time_limit s"
  exit 1
fi
if [ "$status" = 0 ] && grep -q '^UNSATISFIABLE' "$out/proof.log"; then
  echo "multiplier proof PASS: sum stages equal ($seconds s)"
  exit 0
fi

# Counterexample
if grep -q '^SATISFIABLE' "$out/proof.log"; then
  timeout "$time_limit" yosys -q -l "$out/counterexample.log" -p "read_rtlil $out/miter.il; sat -prove miss 0 \
    -show multiplier.product_k1,multiplier.product_k2,multiplier.product_k3,multiplier.product_addend_real \
    -show multiplier.product_addend_imag,multiplier.product_round,multiplier.product_negate,multiplier.product_short \
    -show multiplier.result_real,reference_real,multiplier.result_imag,reference_imag" > /dev/null 2>&1
  awk '/^ +\\[a-z]/ { bits = $NF; value = 0
      for (i = 1; i <= length(bits); i++) value = 2 * value + substr(bits, i, 1)
      if (length(bits) >= 18 && substr(bits, 1, 1) == 1) value -= 2 ^ length(bits)
      printf "  %-36s %d\n", substr($1, 2), value }' "$out/counterexample.log"
  echo "multiplier proof FAIL: sum stages differ ($seconds s)"
  exit 1
fi
tail -n 3 "$out/proof.log"
echo "multiplier proof FAIL: proof undecided, exit $status ($seconds s)"
exit 1
