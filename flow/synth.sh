#!/bin/sh
# =============================================================================
# synth.sh : synthesize parmacety_top for one BEAMS value
# =============================================================================
# usage: flow/synth.sh BEAMS OUT_DIR FILE...

set -eu

beams=$1
out=$2
shift 2
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
    read_verilog -sv $*;
    chparam -set BEAMS $beams parmacety_top;
    script flow/synth.ys;
    tee -q -o $out/stat.txt stat;
    write_json $out/parmacety_top.json"
