#!/bin/sh
# Proves the retimed ACS (RETIMED 1) equal to the base form (RETIMED 0) from the first restart tick
# after a reset on, by k-induction in SymbiYosys, in both directions and for both restart resets
# (the forward and backward ACS both use the retimed form). The miter
# is tests/cases/acs_retime_miter.sv; the clock gate is a plain wire there (see the miter's header).
# A file given on the command line replaces rtl/acs_radix4.sv.
set -eu
cd "$(dirname "$0")/.."

acs=$(realpath "${1:-rtl/acs_radix4.sv}")
work=${ACS_RETIME_WORK:-build/acs_retime_equivalence}
rm -rf "$work"
mkdir -p "$work"
root=$(pwd)

cat > "$work/clock_gate_wire.sv" <<'VERILOG'
module clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gated_clk);
    assign gated_clk = clk;
endmodule
VERILOG

status=0
for backward in 0 1; do
for restart_reset in 0 1; do
    name=backward${backward}_reset$restart_reset
    cat > "$work/$name.sby" <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang --top acs_retime_miter -G BACKWARD=$backward -G RESTART_RESET=$restart_reset leie_demod_pkg.sv clock_gate_wire.sv acs_radix4.sv acs_retime_miter.sv
prep -top acs_retime_miter
async2sync

[files]
$root/rtl/leie_demod_pkg.sv
$root/$work/clock_gate_wire.sv
$acs
$root/tests/cases/acs_retime_miter.sv
SBY
    if (cd "$work" && timeout 900 sby -f "$name.sby" > "$name.log" 2>&1) \
        && grep -q "successful proof by k-induction" "$work/$name.log" \
        && grep -q "DONE (PASS" "$work/$name.log"; then
        echo "acs-retime-equivalence PASS BACKWARD=$backward RESTART_RESET=$restart_reset"
    else
        echo "acs-retime-equivalence FAIL BACKWARD=$backward RESTART_RESET=$restart_reset (see $work/$name.log)"
        status=1
    fi
done
done
exit $status
