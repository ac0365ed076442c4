#!/bin/sh
set -e
out=$1
freq=${2:-164}
seed=${3:-1}
rtl=${4:-rtl/canceller/step_schedule.v}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
    read_verilog $rtl
    synth_ecp5 -top step_schedule -nowidelut -run begin:map_gates
    techmap -map +/techmap.v t:\$alu r:Y_WIDTH<=${FLOW_LUT_ALU:?} %i
    synth_ecp5 -top step_schedule -nowidelut -run map_gates: -json $out/step_schedule.json
    tee -q -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/step_schedule.json" --freq "$freq" --seed "$seed" --placer static \
    --report "$out/report.json" --log "$out/nextpnr.log"
