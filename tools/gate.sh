#!/bin/bash
# Gate-level and RTL runs of the simulator: gate.sh DESIGN BENCH [FILE...]
# DESIGN is a netlist (.v), run with the kit's cell models from X and without its timing, or the
# RTL's file list (.f), run with our models of the kit cells that the RTL instantiates. The bench's
# module is named as its file. GATE_TIMEOUT bounds the run in seconds.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
design=$1
bench=$2
shift 2
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
top=$(basename "$bench" .sv)

case $design in
  *.f)
    sources=(-f "$design" "$root"/tb/cells/*.sv)
    options=(--timescale 1ns/1ps)
    ;;
  *)
    # dff.v repeats the SEQ file's plain flops, so it stays out.
    sources=("$kit"/asap7sc7p5t_*.v "$kit"/empty.v "$design")
    options=(-nospecify --timescale 1ns/1ps)
    ;;
esac

exec timeout --kill-after=30 "${GATE_TIMEOUT:-1800}" \
  poppy sim "${options[@]}" --threads 4 --seed 1 --top "$top" +incdir+"$root"/tb/gate \
  "${sources[@]}" "$root"/tb/macros/*.sv "$@" "$bench"
