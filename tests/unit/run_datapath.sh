#!/bin/sh
# Datapath unit benches under Verilator
# usage: tests/unit/run_datapath.sh [TAPS] [resampler|correlator|sequencer|datapath|interrupts|must_fail|wrap|CASE ...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
taps=${1:-4}
[ $# -gt 0 ] && shift
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
work=$root/build/unit/datapath
build=$work/taps$taps
vectors=$work/vectors
mkdir -p $build

models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rtl="$root/rtl/wombat_clock_gate.sv $root/rtl/wombat_resampler.sv $root/rtl/wombat_reference_bank.sv
  $root/rtl/wombat_reference.sv $root/rtl/wombat_correlator.sv $root/rtl/wombat_peak.sv
  $root/rtl/wombat_sequencer.sv"

build_bench() {
  echo "building $1 at TAPS = $taps"
  parameter=-GTAPS=$taps
  [ $1 = sequencer ] && parameter=
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    $parameter --top-module wombat_$1_tb -Mdir $build/$1 $models $rtl $root/tests/unit/wombat_$1_tb.sv \
    > $build/$1_build.log 2>&1 || { tail -30 $build/$1_build.log; exit 1; }
}

run_bench() {
  log=$build/$2.log
  shift 2
  "$@" > $log 2>&1 || true
  grep -E "^(PASS|FAIL)" $log | tail -12
  grep -q "^PASS" $log || fail=1
}

targets=${*:-resampler correlator sequencer datapath interrupts must_fail}
fail=0
for target in $targets; do
  case $target in
    resampler|correlator|sequencer)
      if [ ! -f $vectors/sequencer.hex ]; then
        echo "writing the model's vectors"
        python3 $root/tests/unit/datapath_vectors.py $vectors
      fi
      build_bench $target
      echo "running $target"
      run_bench $target $target $build/$target/Vwombat_${target}_tb +vectors=$vectors
      ;;
    datapath)
      build_bench datapath
      for name in $(ls $root/tests/cases | grep -v README); do
        echo "running case $name"
        run_bench datapath $name $build/datapath/Vwombat_datapath_tb +case=$root/tests/cases/$name
      done
      ;;
    wrap)
      [ -f $vectors/wrap/stream.hex ] || python3 $root/tests/unit/datapath_vectors.py --wrap $vectors
      [ -x $build/datapath/Vwombat_datapath_tb ] || build_bench datapath
      echo "running the case that wraps the sample count"
      run_bench datapath wrap $build/datapath/Vwombat_datapath_tb +case=$vectors/wrap
      ;;
    must_fail)
      [ -x $build/datapath/Vwombat_datapath_tb ] || build_bench datapath
      echo "running a copy of the workload case with one stream word changed, which must fail"
      rm -rf $work/bad_workload
      cp -r $root/tests/cases/workload $work/bad_workload
      python3 -c "import sys; p = sys.argv[1]; w = open(p).read().split(); w[500] = '%08x' % (int(w[500], 16) ^ 1); open(p, 'w').write(chr(10).join(w) + chr(10))" $work/bad_workload/stream.hex
      $build/datapath/Vwombat_datapath_tb +case=$work/bad_workload > $build/bad_workload.log 2>&1 || true
      if grep -q "^FAIL stream word 500" $build/bad_workload.log; then
        echo "the changed word was caught, as it must be"
      else
        echo "FAIL the changed stream word was not caught"
        fail=1
      fi
      ;;
    interrupts)
      [ -x $build/datapath/Vwombat_datapath_tb ] || build_bench datapath
      for run in "stop workload +interrupt=stop +interrupt_at=60000" \
                 "reset ring_laps +interrupt=reset +interrupt_at=280000" \
                 "stream_reset workload +stream_reset=300 +drain=40" \
                 "slow_drain ring_laps +drain=20"; do
        set -- $run
        label=$1
        name=$2
        shift 2
        echo "running case $name with $*"
        run_bench datapath ${name}_$label $build/datapath/Vwombat_datapath_tb +case=$root/tests/cases/$name "$@"
      done
      ;;
    *)
      [ -x $build/datapath/Vwombat_datapath_tb ] || build_bench datapath
      echo "running case $target"
      run_bench datapath $target $build/datapath/Vwombat_datapath_tb +case=$root/tests/cases/$target
      ;;
  esac
done
exit $fail
