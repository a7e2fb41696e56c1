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

*Final layout of an earlier run of record (commit 9518f86's flow through the
routed ECO of commit 8950ad9; run record "Pin-row screen routed, chain ends
and delay cells in the routed ECO"). The front end in the west band, the
four macro strips with their channels, the keep-out in the northeast corner.
The layouts of the run of record below were not kept, and no later layout
has been pictured.*

## Targets

Figures from the run of record, `make signoff THREADS=12` in a clean
checkout of commit f0487dd, every stage built from synthesis (its recorded
figures are in `runs/signoff.csv`), unless a row says otherwise. Later
commits change the RTL and the flow (see Status) and have not been through
sign-off.

| Target | Specification | Measured | Run or check | State |
|---|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.0 | testbench `test=workload` (`bench_symbols_per_clock`), run of record and CI | met |
| Testbench | every run passes on RTL and netlists | every bench, gate-level and RTL item passed in both revisions | sign-off bench and gatesim, run of record | met |
| Coverage | 90% lines and branches | passed in both revisions; 100% lines and branches, 35 of 35 items on commit 491aa4f | sign-off coverage, run of record and on 491aa4f | met |
| Mutants | 85% of 30, 70% of 20 in control | passed in the run of record; 96.7% and 100% (one survivor, number 3, see the Testbench document) on commit 491aa4f | sign-off mutants, run of record and on 491aa4f | met |
| Equivalence | final netlist equals synthesis and RTL | passed in both revisions; the carry-save ACS, the retimed ACS and the alpha normalization proved equal to the forms they replaced | sign-off equiv and rtl, run of record; `make acs-equivalence` | met |
| Phase loop | 11 cycles at most | 10 cycles | `make loop-cycles`, run of record | met |
| Logic cells | about 31,000 | 36,112 at synthesis (30,562 at freeze; sign-off counts 40,824 cells with buffers and ties); 36,288 on commit 491aa4f | synthesis `cell_count.rpt` | recorded |
| Outline | 1.5:1, long side east-west, die at most 2,448,200 um2 | 1,916.16 x 1,277.64 um (2,448,160 um2), 1.500:1 | sign-off, `make check-floorplan` | met |
| Core clock setup, slow corner | slack 0 or more | -0.309 ns (-0.337 ns in the revision); the flow's own final extraction read -0.479 ns | sign-off slack, run of record | open |
| Hold, every corner | slack 0 or more | +0.062 ns | sign-off slack, run of record | met |
| Port-register window | 3% of the period (0.214 ns) | sign-off's clocks check passes; the project's script: worst -0.085 ns (fast corner) | sign-off clocks and `scripts/clock_groups.tcl`, run of record | met |
| Clock trunks | current within the LEF's density | 75 trunks, none over | `scripts/trunk_current.tcl`, run of record | met |
| Slew, capacitance, ports | Liberty and SDC limits, a buffer at every port | the electrical item failed in both revisions; its detail was not read before the layouts were lost | sign-off electrical, run of record | open |
| IR drop, DRC, LVS, antennas, routing, clocks, crossings | clean, 3% drop per rail | every item passed | sign-off, run of record | met |
| Keep-out, pin edges, scan chains | as specified | floorplan check and scan shift through all eight chains passed on both final layouts | `scripts/check_floorplan.py`, `scripts/scan_shift.py`, run of record | met |
| ECO revision | sign-off at the same targets, equivalence to its RTL, at most 150 cells added and 300 moved or resized | 128 added, 3 resized, 15 removed; frozen items and equivalence pass; SIGNOFF FAIL on the base's setup and electrical items | `make signoff`, run of record | open |
| Power (workload) | recorded | 122.23 mW (122.41 mW in the revision) | sign-off power, run of record | recorded |
| Cell area | recorded | 733,792 um2 (735,902 um2 in the revision) | sign-off, run of record | recorded |
| Release 1.0 | both revisions signed off | not run | | open |

## Status

The design is **not signed off**. The run of record ended

    SIGNOFF FAIL leie_demod (not signed off): 27 passed; failed: electrical; open: slack
    SIGNOFF FAIL leie_demod_eco (not signed off): 28 passed; failed: electrical; open: slack

and every one of the project's own checks passed in it (loop cycles, reset
X, both ACS proofs, scan shift, floorplan, port-register window, trunk
current, and the revision's scan shift, floorplan and cell count).

Closed: hold, DRC, LVS, antennas and routing, IR drop, clock-pin slew, the
port-register window, crossings, equivalence, the bench on RTL and
netlists, coverage, mutants, the phase loop, the outline, the pin rows, the
clock trunks' current, and the window-start revision's cell budget and
frozen items.

Open: setup (-0.309 ns), the electrical item, the window-start revision
(open on the same two items) and release 1.0. They stand in
`signoff/pending` with their figures.

After the run of record, RTL freeze was broken twice more on the sign-off
report's evidence, each change proved equal to the form it replaced: the
forward ACS takes the retimed form of the backward one, and the LLR unit
forms each relative alpha by selecting the winner's clamped difference
(commit 491aa4f). At placement the worst slack went from -1.608 ns to
-0.220 ns. A first pass through the flow (commit c3ed752) lost that at
global route (-2.652 ns), because the `alpha_word` register still hung on a
leaf 0.80 ns late, which made the hold repair put delay cells on its paths;
commit 33b170a takes that leaf away. Its second pass read -1.314 ns at
global route: the tree stage balances and repairs on the platform's clock
wire values, which put the acquisition ACS 0.63 ns after its gamma
registers where global routing puts it level, so hold delay cells went onto
paths that need none and the tree's skews land on setup. Estimating the
clock nets on Metal5 in the tree's repair (now in the flow) took global
route to -1.193 ns (TNS -168 to -100 ns); the worst path is then a
forward gamma register clocked 1.05 ns after the forward metric register,
a skew of the tree itself, whose balancing still uses the platform's
values. None of these commits has been through detailed routing or
sign-off (run record "Retimed forward ACS and alpha normalization by
selected differences").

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
shift simulation. A clean clone of commit f0487dd passed with an empty
`HOME` in about 15 minutes on a 15-core machine.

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
was made with `THREADS=12`, in a clean checkout of commit f0487dd, and took under six
hours on 15 cores.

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
