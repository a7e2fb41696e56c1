#!/bin/sh
# Proves rtl/acs_radix4.sv equal to the add-then-subtract ACS of commit 62d68ef, for both directions and restart resets.
# A file given on the command line replaces rtl/acs_radix4.sv.
set -eu
cd "$(dirname "$0")/.."

acs=${1:-rtl/acs_radix4.sv}
work=${ACS_EQUIVALENCE_WORK:-build/acs_equivalence}
mkdir -p "$work"

# Reference under its own name
reference=$work/acs_radix4_reference.sv
# The reference gets the start_metrics_next input of the present module, unread, so that the ports
# match; the present module is compared in its base form (RETIMED 0, its default). The retimed form
# has its own proof (scripts/acs_retime_equivalence.sh).
git show 62d68ef:rtl/acs_radix4.sv \
    | sed -e 's/^module acs_radix4$/module acs_radix4_reference/' \
          -e 's/^\(    input  logic \[4\*METRIC_BITS-1:0\] start_metrics,\)$/\1\n    input  logic [4*METRIC_BITS-1:0] start_metrics_next,/' > "$reference"
grep -q '^module acs_radix4_reference$' "$reference"
grep -q 'start_metrics_next,$' "$reference"

# The kit clock gate stays a black box, the same cell on both sides
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
test -f "$cells"

# Wires of the same name are matched, registers and ports among them, and every match must be
# proven. equiv_simple looks one step back, so a register is proven through its next state. The
# compare's difference (candidate j minus candidate k) is matched too and serves as the cut point.
# Without it the proof of the next metrics did not finish in half an hour. The log must show the
# metric register, to avoid a pass with nothing matched.
status=0
for backward in 0 1; do
    for restart_reset in 0 1; do
        run="BACKWARD=$backward RESTART_RESET=$restart_reset"
        log=$work/backward${backward}_reset${restart_reset}.log
        if yosys -q -l "$log" -p "
            read_liberty -lib $cells
            read_slang -G BACKWARD=$backward -G RESTART_RESET=$restart_reset \
                --top acs_radix4_reference --top acs_radix4 \
                rtl/leie_demod_pkg.sv rtl/clock_gate.sv $acs $reference
            equiv_make acs_radix4_reference acs_radix4 equiv
            hierarchy -top equiv
            async2sync
            equiv_simple
            equiv_status -assert
        " > /dev/null 2>&1 && grep -q 'prove \$equiv for \\metric_state ' "$log"; then
            echo "acs-equivalence PASS $run"
        else
            echo "acs-equivalence FAIL $run, see $log"
            status=1
        fi
    done
done
exit $status
