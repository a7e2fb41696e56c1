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

*Final layout of the base of release 1.2 (run of record, commit 2b39333):
the front end in the west band, the four macro strips with their channels,
the keep-out in the northeast corner. The base carries 715 spare cells in
52 pools for a metal-only revision.*

## Releases

| Release | Commit | Run of record | Base verdict | Revision verdict | Setup (base / revision) | Hold (base / revision) | Power |
|---|---|---|---|---|---|---|---|
| 1.0 | 2d71d77 | `make signoff THREADS=12`, stages reused from another clone | SIGNOFF PASS | SIGNOFF PASS (placement ECO) | +0.181 / +0.163 ns | +0.063 / +0.062 ns | 121.97 mW |
| 1.1 | a480fe5 | `make signoff THREADS=12` from an empty build folder | SIGNOFF PASS | not signed off (metal-only ECO stopped) | +0.141 ns / not reached | +0.068 ns / not reached | 123.62 mW |
| 1.2 | 2b39333 | `make signoff THREADS=12` from an empty build folder, one call | SIGNOFF PASS | SIGNOFF OPEN (metal-only ECO: slack, rtl) | +0.203 / -1.838 ns | +0.065 / +0.065 ns | 123.48 mW |

Release 1.2 keeps the timing-loop integrator `t_freq` at a TIMING_SEED load,
as the Arithmetic and Interface Specifications ask; the RTL of 1.0 and 1.1
cleared it. Its base is signed off. Its metal-only window-start revision is
not, and release 1.0 stays the signed-off release of that revision, with
the RTL that cleared `t_freq`.

## Targets

Figures from the run of record of release 1.2 (run record "Release 1.2";
figures in `runs/signoff.csv`): one call of `make signoff THREADS=12` in a
clean clone of commit 2b39333 from an empty build folder, which built both
layouts, ran every own check and both sign-off runs in 1 h 20 min, and
exited 2 on the revision's open items. Every database it made, from
synthesis to both final layouts, is byte-identical with those of the
development run described in the run record.

| Target | Specification | Measured | Run or check | State |
|---|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.0 | testbench `test=workload`, run of record and CI | met |
| Testbench, coverage, mutants, equivalence | every item | every item passed in the base; mutants 29 of 30 and 20 of 20 | sign-off, run of record | met |
| TIMING_SEED load keeps `t_freq` | Arithmetic Specification, Timing NCO | the acquire run's timing_seed case passes; it fails on the RTL that cleared `t_freq` | testbench, run of record | met |
| Core clock setup, slow corner | slack 0 or more | +0.203 ns (release 1.1: +0.141 ns) | sign-off slack, run of record | met |
| Hold, every corner | slack 0 or more | +0.065 ns, fast corner | sign-off slack, run of record | met |
| Clock-pin slew at the slow corner | tree target 0.15 ns | worst flop pin 0.065 ns | `scripts/clock_groups.tcl`, run of record | met |
| Port-register window | 3% of the period (0.214 ns) | sign-off's clocks check passes; own script: worst port register -0.128 ns | sign-off, `scripts/clock_groups.tcl` | met |
| IR drop, DRC, LVS, antennas, routing, electrical | clean, 3% drop | every item passed; IR 0.071% | sign-off, run of record | met |
| Spare cells | pools beside every change, ACS pools within 40 um | 715 cells in 52 pools, every metric flop within 29.2 um of an ACS pool | `scripts/check_floorplan.py`, `scripts/scan_shift.py` | met |
| Metal-only revision | sign-off at the base's targets, nothing added, moved or resized | 0 added, moved, resized or removed, 157 spares used; setup -1.838 ns; rtl check pairs 36 registers of `u_llr_unit.transition` with nothing (base names kept); ACS loop box over its limit | sign-off, `scripts/eco_count.py --metal-only`, `scripts/check_floorplan.py` | open |
| Hand-off views | both revisions | built and checked for both from the development run's final databases, byte-identical with the run of record's (manifests name e7fdd05, the flow of the layouts) | `make views` | base met; revision carries its open items |

## Status

    SIGNOFF PASS leie_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN leie_demod_eco (not signed off): 28 passed; open: rtl, slack; not applicable: rebuilt, levels, faults, record

`signoff run signoff/leie_demod.toml --release` on the development run's
base (byte-identical with the run of record's) gave `SIGNOFF PASS leie_demod: 30 passed; not applicable: frozen, rebuilt,
levels, faults`.

Closed: a TIMING_SEED load keeps `t_freq`, and a testbench case shows it;
`make signoff` gives a sign-off run `pass` only on a SIGNOFF PASS verdict;
the base of release 1.2 is signed off with every own check passed.

Open (in `signoff/pending`): the metal-only window-start revision. Its
setup misses by 1.838 ns on the forward ACS metric update, because the ACS
pools hold one nand2 and one inverter each and were placed before
placement moved the metric flops, so the revision takes gates from pools
far away; the revision's floorplan check fails on the same loop's box.
Sign-off's rtl check pairs registers by name and finds 36 registers of
`u_llr_unit.transition` without a partner: the revision keeps the base
synthesis's names for them, which differ from the revision's synthesis and
RTL, while their logic on the revision's layout is the base's. Listed
weaknesses carried from earlier releases: mutant survivor 3 and the acquisition ACS's early
leaf behind its gate.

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
shift simulation. `.ci/run` on clean clones of commits 488f25f and 96c976d
(the code of release 1.2) passed with an empty `HOME` in 10 to 15 minutes
on a 15-core machine.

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
record was made with `THREADS=12`. From synthesis to GDS the flow took about
1 h on 15 cores in the run of record of release 1.2, the window-start
revision about 20 minutes, and the two sign-off runs with the own checks
about 20 minutes.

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
