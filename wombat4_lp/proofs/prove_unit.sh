#!/bin/sh
# Unit equivalence after gating

# Usage: prove_unit.sh UNIT [GATED_RTL [OUT]]
# Proves that the unit of Wombat-DSA-4LP gives the same outputs in every cycle as Wombat-DSA-4's unit,
# from the same start state, for every input sequence with scan_en low.
set -e
unit=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
gold=$root/build/wombat4/src/rtl
gate=${2:-$root/build/wombat4_lp/src/rtl}
out=${3:-$root/build/wombat4_lp/proofs/$unit}
limit=${PROOF_SECONDS:-1200}

if [ -z "$unit" ]; then
  echo "prove_unit: FAIL no unit given"
  exit 1
fi
for file in "$gold/wombat_$unit.sv" "$gate/wombat_$unit.sv" "$gold/wombat_clock_gate.sv" "$gate/wombat_clock_gate.sv"; do
  if [ ! -f "$file" ]; then
    echo "prove_unit: FAIL $file is missing"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out/gold" "$out/gate"

# Copy both versions without their assertions, which the reader cannot parse
python3 "$here/strip_assertions.py" "$gold/wombat_$unit.sv" "$out/gold/wombat_$unit.sv"
python3 "$here/strip_assertions.py" "$gate/wombat_$unit.sv" "$out/gate/wombat_$unit.sv"
cp "$gold/wombat_clock_gate.sv" "$out/gold/"
cp "$gate/wombat_clock_gate.sv" "$out/gate/"

# Build the miter with every clock as logic, so that each gate keeps its latch
cat > "$out/miter.ys" <<YS
read_slang --top wombat_$unit $root/tests/netlist/sg13g2_slgcp_1.v $out/gold/wombat_clock_gate.sv $out/gold/wombat_$unit.sv
hierarchy -top wombat_$unit
proc
memory
flatten
opt_clean
rename wombat_$unit gold
design -stash gold
read_slang --top wombat_$unit $root/tests/netlist/sg13g2_slgcp_1.v $out/gate/wombat_clock_gate.sv $out/gate/wombat_$unit.sv
hierarchy -top wombat_$unit
proc
memory
flatten
opt_clean
rename wombat_$unit gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
delete -port miter/in_scan_en
cd miter
connect -set in_scan_en 1'b0
cd ..
opt -fast
clk2fflogic
techmap
opt -fast
setundef -undriven -zero
setundef -init -zero
aigmap
opt_clean
write_aiger -zinit $out/miter.aig
YS
echo "prove_unit: $unit: building the miter"
if ! TMPDIR=/tmp yosys -q -l "$out/miter.log" "$out/miter.ys" > /dev/null 2>&1; then
  echo "prove_unit: FAIL $unit: the miter did not build, see $out/miter.log"
  exit 1
fi

# Prove it, and pass only on a proof
echo "prove_unit: $unit: proving, at most $limit s"
set +e
(cd "$out" && timeout "$limit" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" > prove.log 2>&1)
code=$?
set -e
grep -v '^ *[0-9]* :' "$out/prove.log" | grep -E 'i/o =|equivalent|EQUIVALENT|UNDECIDED|asserted' || true
if [ $code -ne 0 ]; then
  echo "prove_unit: FAIL $unit: the prover stopped with code $code, see $out/prove.log"
  exit 1
fi
if grep -q "^Networks are equivalent" "$out/prove.log"; then
  echo "prove_unit: PASS $unit"
  exit 0
fi
echo "prove_unit: FAIL $unit: no proof, see $out/prove.log"
exit 1
