#!/bin/sh
# Proves the alpha normalization of rtl/llr_unit.sv (the winner's clamped difference, selected by
# the win logic) equal to the LLR unit of commit 4d37aff, which took the best alpha first and
# subtracted each state's alpha from it. A file given on the command line replaces
# rtl/llr_unit.sv.
set -eu
cd "$(dirname "$0")/.."

unit=${1:-rtl/llr_unit.sv}
work=${ALPHA_EQUIVALENCE_WORK:-build/alpha_equivalence}
rm -rf "$work"
mkdir -p "$work"

# Reference under its own name
reference=$work/llr_unit_reference.sv
git show 4d37aff:rtl/llr_unit.sv | sed -e 's/^module llr_unit$/module llr_unit_reference/' > "$reference"
grep -q '^module llr_unit_reference$' "$reference"

# The kit clock gate stays a black box, the same cell on both sides
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
test -f "$cells"

# Wires of the same name are matched, registers and ports among them, and every match must be
# proven. equiv_simple looks one step back, so alpha_word is proven through its next state, a
# function of the alpha input alone. The log must show alpha_word, to avoid a pass with nothing
# matched.
log=$work/alpha_equivalence.log
if yosys -q -l "$log" -p "
    read_liberty -lib $cells
    read_slang --top llr_unit_reference --top llr_unit \
        rtl/leie_demod_pkg.sv rtl/clock_gate.sv $unit $reference
    proc
    memory
    equiv_make llr_unit_reference llr_unit equiv
    hierarchy -top equiv
    async2sync
    equiv_simple
    equiv_status -assert
" > /dev/null 2>&1 && grep -q 'prove \$equiv for \\alpha_word ' "$log"; then
    echo "alpha-equivalence PASS"
else
    echo "alpha-equivalence FAIL, see $log"
    exit 1
fi
