#!/usr/bin/env bash
# ============================================================================
# bench_runs.sh : one testbench run in the four-state simulator
# ============================================================================
# Usage: tools/bench_runs.sh FILES.f BENCH DUT "PLUSARGS" PERIOD_NS
# A random start state given in Verilator's plusargs (+verilator+seed+N)
# becomes the simulator's own random two-state start of DUT.

set -u
files=$1
bench=$2
dut=$3
plusargs=$4
period=$5

initial_state=""
random_seed=$(echo "$plusargs" | sed -n 's/.*+verilator+seed+\([0-9]*\).*/\1/p')
if [ -n "$random_seed" ]; then
  initial_state="--two-state=random:$random_seed --two-state-module $dut"
fi

# shellcheck disable=SC2086
poppy sim -f "$files" --top "$bench" --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 4 $initial_state \
  $(echo "$plusargs" | sed 's/+verilator[^ ]*//g') +period_ns=$period
