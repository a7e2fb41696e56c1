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

*Final layout of the base of release 1.3 (run of record, commit ce559bc):
the front end in the west band, the four macro strips with their channels,
the keep-out in the northeast corner. The base carries 971 spare cells in
52 pools for a metal-only revision.*

## Releases

| Release | Commit | Run of record | Base verdict | Revision verdict | Setup (base / revision) | Hold (base / revision) | Power |
|---|---|---|---|---|---|---|---|
| 1.0 | 2d71d77 | `make signoff THREADS=12`, stages reused from another clone | SIGNOFF PASS | SIGNOFF PASS (placement ECO) | +0.181 / +0.163 ns | +0.063 / +0.062 ns | 121.97 mW |
| 1.1 | a480fe5 | `make signoff THREADS=12` from an empty build folder | SIGNOFF PASS | not signed off (metal-only ECO stopped) | +0.141 ns / not reached | +0.068 ns / not reached | 123.62 mW |
| 1.2 | 2b39333 | `make signoff THREADS=12` from an empty build folder, one call | SIGNOFF PASS | SIGNOFF OPEN (metal-only ECO: slack, rtl) | +0.203 / -1.838 ns | +0.065 / +0.065 ns | 123.48 mW |
| 1.3 | ce559bc | `make signoff THREADS=12` from an empty build folder, one call | SIGNOFF PASS | SIGNOFF PASS (metal-only ECO) | +0.186 / +0.038 ns | +0.049 / +0.049 ns | 123.85 mW |

Release 1.3 signs off the metal-only window-start revision of the RTL that
keeps the timing-loop integrator `t_freq` at a TIMING_SEED load (release
1.2's RTL; 1.0 and 1.1 cleared it), on a new layout of the base. Its base
carries larger spare pools at the forward ACS, placed after the metric
flops are legalized; the revision changes each of the six metric bits that
the window's floor value sets with one spare `o21ai`; and it renames the
LLR unit's transition flops in place to its own RTL's names (run record
"Release 1.3").

## Targets

Figures from the run of record of release 1.3 (run record "Release 1.3";
figures in `runs/signoff.csv`): one call of `make signoff THREADS=12` in a
clean clone of commit ce559bc from an empty build folder, which built both
layouts, ran every own check and both sign-off runs in 1 h 45 min (beside other runs on the same machine), and exited 0
with every line of its list `pass`. Every database it made, from synthesis to both final layouts, is
byte-identical with those of the development run (run record "Release
1.3"), and its synthesis netlist with release 1.2's.

| Target | Specification | Measured | Run or check | State |
|---|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.0 | testbench `test=workload`, run of record and CI | met |
| Testbench, coverage, mutants, equivalence | every item | every item passed in both revisions; mutants 29 of 30 and 20 of 20 in each | sign-off, run of record | met |
| TIMING_SEED load keeps `t_freq` | Arithmetic Specification, Timing NCO | the acquire run's timing_seed case passes; it fails on the RTL that cleared `t_freq` | testbench, run of record | met |
| Core clock setup, slow corner | slack 0 or more | base +0.186 ns (release 1.2: +0.203 ns), revision +0.038 ns | sign-off slack, run of record | met |
| Hold, every corner | slack 0 or more | base +0.049 ns, revision +0.049 ns, fast corner | sign-off slack, run of record | met |
| Clock-pin slew at the slow corner | tree target 0.15 ns | worst flop pin 0.118 ns | `scripts/clock_groups.tcl`, run of record | met |
| Port-register window | 3% of the period (0.214 ns) | sign-off's clocks check passes; own script: worst port register -0.121 ns | sign-off, `scripts/clock_groups.tcl` | met |
| IR drop, DRC, LVS, antennas, routing, electrical | clean, 3% drop | every item passed in both revisions; IR 0.101% in both | sign-off, run of record | met |
| Spare cells | pools beside every change; each forward ACS metric flop with its update's gates within 40 um | 971 cells in 52 pools; every metric flop has its own o21ai, two nand2 and an inverter within 36.2 um, and lies within 33.8 um of an ACS pool | `scripts/check_floorplan.py` (spare metric update, which fails on release 1.2's base), `scripts/scan_shift.py` | met |
| Metal-only revision | sign-off at the base's targets, nothing added, moved or resized, proved equal to its RTL | SIGNOFF PASS, rtl check included; 0 added, moved, resized or removed, 153 spares used, 180 flops renamed in place | sign-off, `scripts/eco_count.py --metal-only`, `scripts/check_floorplan.py` | met |
| Hand-off views | both revisions | built and checked (`flow/views_check.tcl`) for both from the development run's final databases, byte-identical with the run of record's; the manifests name ce559bc | `make views` | met |

## Status

    SIGNOFF PASS leie_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS leie_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

`signoff run --release` on the run of record's build folder (separate
output folders, after the run) gave `SIGNOFF PASS leie_demod: 30 passed;
not applicable: frozen, rebuilt, levels, faults` and `SIGNOFF PASS
leie_demod_eco: 31 passed; not applicable: rebuilt, levels, faults`.

Closed: both revisions of release 1.3 are signed off with every own check
passed. The metal-only window-start revision meets setup and is proved
equal to its RTL by sign-off's rtl check. The floorplan check's spare metric
update check fails on release 1.2's base and passes on this one. The
revision's floorplan check passes. Nothing is pending (`signoff/pending`
is empty).

Weaknesses, listed: sign-off's `[frozen]` placement and clock-tree items
skip the LLR unit's transition flops on the revision, which it renames in
place (`except` in `signoff/leie_demod_eco.toml`); `scripts/eco_count.py
--metal-only` pairs each with its base cell by master, place, orientation
and nets instead, and sign-off's own cell figures for the revision count
them as 144 added, 144 removed, 36 moved and 5 resized. The revision's setup margin at sign-off is +0.038 ns.
Carried from earlier releases: mutant survivor 3 and the acquisition ACS's
early leaf behind its gate.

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
tests, the test of `scripts/signoff_verdict.py` on the logs of
`tests/cases/verdict` (`make verdict-test`), the proofs that the carry-save ACS equals the frozen one, that the
retimed ACS equals its base form in both directions and that the alpha
normalization equals the form it replaced (`make acs-equivalence`), the
phase-loop cycle count, the four-state reset check, the sign-off function
checks of both revisions (`signoff run signoff/leie_demod.toml --only
lock,design,bench,coverage,mutants`, and design, bench, coverage and mutants
of `signoff/leie_demod_eco.toml` on the patched sources), the flow through
placement with the early sign-off run and the floorplan check, and the scan
shift simulation. `.ci/run` on a clean clone of commit d873d3a (the code
of release 1.3) passed with an empty `HOME` in 10 minutes on a 15-core
machine, while another layout ran beside it.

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
`signoff-eco`), with the own checks and a `signoff run --record` of each.
It prints its list, `build/own_checks.txt`, with one line for each check:
`pass`, `FAIL`, or for a sign-off run whose verdict is SIGNOFF OPEN, `OPEN`
(`scripts/signoff_verdict.py`; a sign-off run reads `pass` only on SIGNOFF
PASS). A failing check does not stop the others. The target exits 0 only
when every line reads `pass`, so a non-zero exit means that something is
open or failed, and the list says what. A stage that fails stops the target
before its checks. The stage stamps include the thread count: the run of
record was made with `THREADS=12`. In the run of record of release 1.3 the whole target took
1 h 45 min on 15 cores, with hand-off views and a CI run beside it: the
base from synthesis to GDS about 1 h 15 min, the own checks and the
base's sign-off about 10 minutes, the window-start revision about 10
minutes and its checks and sign-off about 10 minutes.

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
