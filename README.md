# Leie-DEMOD

Leie-DEMOD is the GMSK demodulator partition of a ground-station receiver
chip in IHP SG13G2. It takes four complex 8-bit samples per 140 MHz clock from
the DDC, tracks carrier phase and symbol timing with a data-aided loop, and
runs a sliding-window max-log MAP detector on the four-state phase trellis of
BT 0.25 GMSK. It delivers two 6-bit LLRs per clock (280 Msym/s, 560 Mb/s of
soft bits) to the frame synchronizer. A 32-bit APB slave on its own 50 MHz
clock holds the loop settings and reports lock. The block is hardened flat as
one level, `leie_demod`, with about 36,000 logic cells and eight two-port
SRAM macros (three copies of the metric ring, the forward metrics and the
LLR reorder buffer).

![Routed design](runs/leie_demod_route.png)

*Final layout of the run of record (commit 2d71d77): the front end in the
west band, the four macro strips with their channels, the keep-out in the
northeast corner.*

## Targets

Figures from the run of record, `make signoff THREADS=12` in a clean
checkout of commit 2d71d77 (run record "Clock tree on the Metal5 clock
estimate, and the run of record of commit 2d71d77"; its recorded figures are
in `runs/signoff.csv`). Its build folder came from a clean clone of commit
53a467c, where `make layout THREADS=12` made every stage from synthesis. In
the clean clone, made at commit 06e6544, the digests of synthesis through
detailed routing matched, and `make layout` and `make eco-window` made the
routed ECO, the final database, the GDS and the window-start revision; the
clone was then pulled to 2d71d77, which changes only `signoff/pending` and
documents, before the views and `make signoff`. A whole rebuild of 2d71d77
from an empty build folder has not been run.

| Target | Specification | Measured | Run or check | State |
|---|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.0 | testbench `test=workload` (`bench_symbols_per_clock`), run of record and CI | met |
| Testbench | every run passes on RTL and netlists | every bench, gate-level and RTL item passed in both revisions | sign-off bench and gatesim, run of record | met |
| Coverage | 90% lines and branches | 100% lines and branches in both revisions | sign-off coverage, run of record | met |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% in both revisions (one survivor, number 3, see the Testbench document) | sign-off mutants, run of record | met |
| Equivalence | final netlist equals synthesis and RTL | passed in both revisions; the carry-save ACS, the retimed ACS and the alpha normalization proved equal to the forms they replaced | sign-off equiv and rtl, run of record; `make acs-equivalence` | met |
| Phase loop | 11 cycles at most | 10 cycles | `make loop-cycles`, run of record | met |
| Logic cells | about 31,000 | 36,288 at synthesis (30,562 at freeze); sign-off counts 41,000 cells with buffers and ties | synthesis `cell_count.rpt`, sign-off size | recorded |
| Outline | 1.5:1, long side east-west, die at most 2,448,200 um2 | 1,916.16 x 1,277.64 um (2,448,163 um2), 1.500:1 | sign-off, `make check-floorplan` | met |
| Core clock setup, slow corner | slack 0 or more | +0.181 ns (+0.163 ns in the revision) | sign-off slack, run of record | met |
| Hold, every corner | slack 0 or more | +0.063 ns (+0.062 ns in the revision), fast corner | sign-off slack, run of record | met |
| Port-register window | 3% of the period (0.214 ns) | sign-off's clocks check passes; the project's script: worst -0.164 ns (slow corner) | sign-off clocks and `scripts/clock_groups.tcl`, run of record | met |
| Clock trunks | current within the LEF's density | 42 trunks, none over | `scripts/trunk_current.tcl`, run of record | met |
| Slew, capacitance, ports | Liberty and SDC limits, a buffer at every port | every item passed in both revisions | sign-off electrical, run of record | met |
| IR drop, DRC, LVS, antennas, routing, clocks, crossings | clean, 3% drop per rail | every item passed; IR drop 0.069% (0.83 mV) | sign-off, run of record | met |
| Keep-out, pin edges, scan chains | as specified | floorplan check and scan shift through all eight chains passed on both final layouts | `scripts/check_floorplan.py`, `scripts/scan_shift.py`, run of record | met |
| ECO revision | sign-off at the same targets, equivalence to its RTL, at most 150 cells added and 300 moved or resized | SIGNOFF PASS; 135 added, 0 moved or resized, 13 removed; frozen items and equivalence pass | `make signoff`, run of record; `scripts/eco_count.py` | met |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC by mode, both revisions | made and checked for both revisions | `make views-base`, `make views-eco`, in the checkout of the run of record | met |
| Power (workload) | recorded | 121.97 mW (122.13 mW in the revision) | sign-off power, run of record | recorded |
| Cell area | recorded | 729,284 um2 (731,337 um2 in the revision) | sign-off, run of record | recorded |
| Release 1.0 | both revisions pass the release bars | SIGNOFF PASS for both with `--release`, every figure as in the run of record | `signoff run --release`, commit 2d71d77 | met |

## Status

The run of record ended

    SIGNOFF PASS leie_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS leie_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and every one of the project's own checks passed in it (loop cycles, reset
X, the three equivalence proofs, scan shift, floorplan, port-register
window, trunk current, and the revision's scan shift, floorplan and cell
count). The release run, `signoff run --release` on each configuration in
the same checkout (with the run of record's `runs/signoff.csv`, as committed
in 66b1c9e), ended

    SIGNOFF PASS leie_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS leie_demod_eco: 31 passed; not applicable: rebuilt, levels, faults

so release 1.0 is the design and flow of commit 2d71d77; the later commits
add only records and documents.

Closed: every sign-off item of both revisions, release 1.0, and the
project's own checks. `signoff/pending` is empty.

Open: nothing of the sign-off. A whole rebuild of commit 2d71d77 from an empty build
folder has not been run (see Targets). Listed weaknesses: mutant survivor 3
changes a half sum that no branch metric reads (Testbench document); the
flow's own final report lists a repair buffer with nine loads, three antenna
diodes among them, which sign-off counts as capacitance and not as fanout;
two flop clock pins in the LLR unit reach 0.174 ns
of slew at the slow corner (sign-off's limit of 150 ps is at the typical
corner, where they pass); the acquisition ACS's early useful-skew leaf
cannot reach its target behind its clock gate.

What closed setup: the tree stage now estimates clock nets on Metal5's
layer values, where the clock is routed, for the tree builder, its leaf
edits and its repair (commit 53a467c). Before, the tree was balanced on the
platform's clock wire values and kept about 1.1 ns of skew inside the
forward trellis once routed; global route went from -1.193 ns to -0.450 ns
and sign-off from -0.562 ns to +0.181 ns on the same RTL. The routed ECO
then gave its early port leaves weaker buffers so that the port-register
window holds (commit 06e6544), and the window-start ECO script learnt to
map register arrays whose words synthesis widened and to keep copies off
base nets that a later substitution changes (commits 2bedacc and d95eebc).

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d),
which judges every check of the block; only its verdict SIGNOFF PASS counts as
signed off. It also needs Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, GNU make, Python 3 with numpy and pytest, and the
IHP SG13G2 PDK under `$PDK_ROOT`. Nothing of the PDK is copied into this
repository.

## Testing

The test command is

    make ci

which `.ci/run` calls after installing what is missing. It runs the model's
tests, the proofs that the carry-save ACS equals the frozen one, that the
retimed ACS equals its base form in both directions and that the alpha
normalization equals the form it replaced (`make acs-equivalence`), the
phase-loop cycle count, the four-state reset check, the sign-off function
checks of both revisions (`signoff run signoff/leie_demod.toml --only
lock,design,bench,coverage,mutants`, and design, bench, coverage and mutants
of `signoff/leie_demod_eco.toml` on the patched sources), the flow through
placement with the early sign-off run and the floorplan check, and the scan
shift simulation. A clean clone of commit 66b1c9e (the code of commit 2d71d77)
passed with an empty `HOME` in about 15 minutes on a 15-core machine.

## Building

    make place          # synthesis, floorplan, power grid, placement
    make ci-flow        # the same, then signoff --early and the floorplan check
    make eco            # on through clock trees, routing and the routed ECO
    make layout         # the same, then the final database and the GDS
    make signoff-base   # the layout, the own checks and the base's whole sign-off run
    make eco-source     # the window-start revision's sources, patched from eco/
    make eco-function   # its design, bench, coverage and mutants checks
    make views-base     # hand-off views of the base (GDS, LEF, Liberty, SPEF, netlist, SDC)
    make vectors        # regenerate the testbench vectors from the model

    make eco-window     # the revision's database ECO on the routed base

`make signoff` runs both revisions, base first (`signoff-base`, then
`signoff-eco`). The stage stamps include the thread count: the run of record
was made with `THREADS=12`. From synthesis to GDS the flow takes about 1 h
40 min on 15 cores, the window-start revision about 25 minutes, and the two
sign-off runs with the own checks about 35 minutes.

`build/` holds every result and is not kept in the repository. The flow is
described in the Implementation Flow document, and each run that decided
something has a record in `runs/`.

## Documents

The documents are in `doc/` (reStructuredText, with an index).

| Document | Contents |
|---|---|
| Design Plan | units, floorplan, clocking and the derived sizes and margins |
| Interface Specification, Trellis Schedule | ports, registers and behaviour at the ports; the memory offsets and collision proofs |
| Arithmetic Specification | the data path to the bit |
| Clock-domain crossings | the configuration and status crossings and the reset cases |
| Verification, Testbench | the model's scenarios and the testbench runs |
| Scan and Reset Checks | scan as built, the scan shift and reset checks |
| Design Review | the review findings and the tests that cover them |
| Integration Notes | what the chip team needs |
| Implementation Flow | the make-driven Tcl flow |
