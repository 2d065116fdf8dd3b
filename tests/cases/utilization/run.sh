#!/usr/bin/env bash
# Utilization check test
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d /tmp/utilization_case.XXXXXX)
trap 'rm -rf "$work"' EXIT
failures=0

# Write the netlist
{
    echo "module utilization_case (input clk, input d, output q);"
    echo "  wire [1200:0] n;"
    echo "  assign n[0] = d;"
    for i in $(seq 0 199); do
        echo "  DFFHQNx1_ASAP7_75t_L f$i (.CLK(clk), .D(n[$i]), .QN(n[$((i + 1))]));"
    done
    for i in $(seq 200 1199); do
        echo "  INVx1_ASAP7_75t_L g$i (.A(n[$i]), .Y(n[$((i + 1))]));"
    done
    echo "  fakeram_256x64 u_ram (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'd0), .wd_in(64'd0), .rd_out());"
    echo "  assign q = n[1200];"
    echo "endmodule"
} > "$work/cells.v"

# Build one case and check it
check() {
    local name=$1 width=$2 expected=$3 synth=$4
    echo "utilization test: $name, core $width x 45.9 um"
    CASE_DIR=$work CASE_NAME=$name CASE_WIDTH=$width \
        openroad -no_init -no_splash -exit -threads 1 "$here/build.tcl" > "$work/$name.build.log" 2>&1 || {
        echo "utilization test: FAIL, $name did not build"; cat "$work/$name.build.log"; failures=$((failures + 1)); return; }
    UTILIZATION_SYNTH=$synth UTILIZATION_LAYOUT=$work/$name.odb UTILIZATION_TARGET=54 UTILIZATION_TOLERANCE=1 \
        openroad -no_init -no_splash -exit -threads 1 "$root/scripts/check_utilization.tcl" > "$work/$name.log" 2>&1
    local status=$?
    grep '^check_utilization' "$work/$name.log"
    if [ "$expected" = pass ] && [ $status -eq 0 ]; then
        echo "utilization test: $name passes, as it must"
    elif [ "$expected" = fail ] && [ $status -ne 0 ]; then
        echo "utilization test: $name fails, as it must"
    else
        echo "utilization test: FAIL, $name exited with $status"
        failures=$((failures + 1))
    fi
}

# Run the cases
# 22.626 um wide: 116.64 / (1038.5 - 823.7) = 54.3%. 21.6 um wide: 69.5%.
check good 22.626 pass "$work/synth.odb"
check crowded 21.6 fail "$work/synth.odb"
check missing 22.626 fail "$work/absent.odb"

if [ $failures -ne 0 ]; then
    echo "utilization test: FAIL ($failures cases)"
    exit 1
fi
echo "utilization test: PASS"
