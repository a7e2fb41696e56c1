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

*Final layout of the base of release 1.1 (run of record, commit a480fe5):
the front end in the west band, the four macro strips with their channels,
the keep-out in the northeast corner. The base carries 715 spare cells in
52 pools for a metal-only revision.*

## Releases

| Release | Commit | Run of record | Base verdict | Revision verdict | Setup (base / revision) | Hold (base / revision) | Power |
|---|---|---|---|---|---|---|---|
| 1.0 | 2d71d77 | `make signoff THREADS=12`, stages reused from another clone | SIGNOFF PASS | SIGNOFF PASS (placement ECO) | +0.181 / +0.163 ns | +0.063 / +0.062 ns | 121.97 mW |
| 1.1 | a480fe5 | `make signoff THREADS=12` from an empty build folder | SIGNOFF PASS | not signed off (metal-only ECO open) | +0.141 ns / not reached | +0.068 ns / not reached | 123.62 mW |

Release 1.0 stays the signed-off release of the window-start revision and
builds from its commit. Release 1.1 signs off the base with spare cells; its
metal-only revision is open (see Status).

## Targets

Figures from the run of record of release 1.1: `make signoff THREADS=12` in
a clean clone from an empty build folder, started at commit d096d46; before
the revision's stage began the checkout moved to a480fe5, which changes only
the two files that stage reads (run record "Release 1.1"; figures in
`runs/signoff.csv`). Every stage from synthesis to global route of this run
is byte-identical with a second run of the same flow.

| Target | Specification | Measured | Run or check | State |
|---|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.0 | testbench `test=workload`, run of record and CI | met |
| Testbench, coverage, mutants, equivalence | as in release 1.0 | every item passed in the base | sign-off, run of record | met |
| Core clock setup, slow corner | slack 0 or more | +0.141 ns (release 1.0: +0.181 ns) | sign-off slack, run of record | met |
| Hold, every corner | slack 0 or more | +0.068 ns, fast corner | sign-off slack, run of record | met |
| Clock-pin slew at the slow corner | tree target 0.15 ns | worst flop pin 0.139 ns (release 1.0: 0.174 ns) | `scripts/clock_groups.tcl`, run of record | met |
| Port-register window | 3% of the period (0.214 ns) | sign-off's clocks check passes; own script: `clkbuf_eco_acs_west` +0.236 ns, `llr_valid_reg` +0.226 ns | sign-off, `scripts/clock_groups.tcl` | own check failed |
| IR drop, DRC, LVS, antennas, routing, electrical | clean, 3% drop | every item passed; IR 0.075% | sign-off, run of record | met |
| Spare cells | pools beside every change, ACS pools within 40 um | 715 cells in 52 pools, ACS reach 34.2 um; floorplan check and scan shift through all eight chains pass | `scripts/check_floorplan.py`, `scripts/scan_shift.py` | met |
| Cost of the spares | recorded | -0.040 ns setup, +10,873 um2 (1.5%), +1.65 mW against release 1.0 | sign-off, run of record | recorded |
| Metal-only revision | sign-off at the base's targets, nothing added, moved or resized | 0 added, moved, resized or removed, 138 spares used; setup -0.514 ns at best (flow's extraction, development base); one new antenna net in the run of record | `scripts/eco_count.py --metal-only`, run record | open |
| Hand-off views | both revisions | base built and checked (manifest names a480fe5); revision not built | `make views-base` | open for the revision |

## Status

    SIGNOFF PASS leie_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Closed: the base of release 1.1 with spare cells is signed off; the rebuild
difference of release 1.0 is explained and fixed (the tree stage sorted
database handles, so it built other port leaves from the same placement);
the slow-corner clock-pin slew holds the tree's target; the design review
rows are brought to their state.

Open (in `signoff/pending`): the metal-only window-start revision. It stays
metal-only, but missed setup on the forward ACS metric update in three
attempts (best -0.514 ns), because each ACS pool holds one nand2 and one
inverter where a changed metric bit takes an inverter and two nand2, and in
the run of record its routing left one new antenna net, so no revision
database, views or `--release` run exist for 1.1. The project's own
`clock_groups` check fails by 12 and 22 ps on the run of record. Listed
weaknesses carried from release 1.0: mutant survivor 3, the acquisition
ACS's early leaf behind its gate. The metal-only revision's three attempts
ran on a development base (commit f35cf53), not on the run of record's base.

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

    make eco-window     # the revision's metal-only ECO on the routed base's spares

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
