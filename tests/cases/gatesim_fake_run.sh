#!/usr/bin/env bash
# Stand-in for a gate-level bench run, for the start runner's bad inputs

kind=$1
seed=${*: -1}
seed=${seed##*+}
echo "run $kind, seed $seed"

# Print what the kind of run asks for
case $kind in
  good)
    echo "BENCH PASS" ;;
  late_error)
    echo "BENCH PASS"
    echo "%Error: fakeregfile_32x46.sv:48: Assertion failed in rx_lane_tb.dut.u_macro: read and write check never armed" ;;
  seed_five)
    if [[ $seed == 5 ]]; then echo "BENCH FAIL at 12.000 ns (rx cycle 17): stand-in failure"; else echo "BENCH PASS"; fi ;;
  crash)
    echo "BENCH PASS"
    exit 134 ;;
esac
echo "- Verilator: \$finish at 8us"
