#!/bin/sh
set -e
out=$1
taps=${2:-24}
freq=${3:-164}
seed=${4:-1}
mkdir -p "$out"

sources="rtl/common/dsp_mult18.v $(echo rtl/canceller/*.v)"
yosys -q -l "$out/yosys.log" -p "
    read_verilog -I rtl/common $sources
    chparam -set TAPS $taps canceller
    synth_ecp5 -top canceller -nowidelut -json $out/canceller.json
    tee -q -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/canceller.json" --freq "$freq" --seed "$seed" --placer static \
    --report "$out/report.json" --log "$out/nextpnr.log"
