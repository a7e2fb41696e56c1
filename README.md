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

*Final layout of the run of record: passD (the screened placement, this
repository's flow of commit 9518f86 through the route stage at `THREADS=8`)
through the routed ECO of commit 8950ad9; run record "Pin-row screen routed,
chain ends and delay cells in the routed ECO". The front end in the west
band, the four macro strips with their channels, the keep-out in the
northeast corner.*

## Latest sign-off (supersedes the figures below where they differ)

`make signoff THREADS=12` in a clean checkout of commit f0487dd (the
retimed backward ACS, every stage built from synthesis) ended

    SIGNOFF FAIL leie_demod (not signed off): 27 passed; failed: electrical; open: slack
    SIGNOFF FAIL leie_demod_eco (not signed off): 28 passed; failed: electrical; open: slack

with setup -0.309 ns at the slow corner (-0.337 ns in the revision), hold
+0.062 ns, cell area 733,790 um2 (735,900 um2 in the revision) and
122.23 mW; the revision's ECO added 128 cells and resized 3. Every project
check passed in that run, the port-register window among them (worst
-0.085 ns fast against 0.214 ns), and 75 clock trunks stood within the
current limit. The electrical item failed; its detail was not read before
this page was written, and it stays open in `signoff/pending`. The table
below still gives the earlier run of record (commit 9518f86) and is to be
replaced from this run. `runs/signoff.csv` holds this run's figures.

## Targets

Figures from the run of record, `make signoff` in a clean checkout of
commit 9518f86 (see Status), unless a row says otherwise.

| Target | Specification | Measured | Run or check | State |
|---|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.0 | testbench `test=workload` (`bench_symbols_per_clock`), in CI | met |
| Testbench | every run passes on RTL and netlists | 12 of 12 runs on RTL (both revisions, in CI); gatesim 24 of 24 on each revision's final layout | sign-off bench, gatesim, run of record (9518f86) | met |
| Coverage | 90% lines and branches | 35 of 35 items (both revisions) | sign-off coverage, in CI | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 20 of 20 (2 survivors, see the Testbench document) | sign-off mutants, in CI | met |
| Equivalence | final netlist equals synthesis and RTL | 6 of 6 on each revision's final layout; ACS proof of the carry-save form | sign-off equiv, rtl, run of record (9518f86); `make acs-equivalence` | met |
| Phase loop | 11 cycles at most | 10 cycles | `make loop-cycles` | met |
| Logic cells | about 31,000 | 36,081 with the carry-save ACS (30,562 at freeze) | synthesis, `synth/cell_count.rpt` | recorded |
| Utilization at RTL freeze | 52% | 52.1% at freeze; 54.2% at synthesis with the carry-save ACS; 60% after the tree | `make check-floorplan` | met at synthesis |
| Outline | 1.5:1, long side east-west, die at most 2,448,200 um2 | 1,916.16 x 1,277.64 um die (2,448,160 um2), 1.500:1 | `make check-floorplan` | met |
| Core clock setup, slow corner | slack 0 or more | -0.614 ns, 53 endpoints (TNS -10.34 ns), matched filter `f2_product` to `f3_low`, then the backward ACS loop; -0.612 ns in the revision | sign-off slack, run of record (9518f86) | open |
| Hold, every corner | slack 0 or more | +0.044 ns fast, +0.197 ns slow; +0.047 ns in the revision | sign-off slack, run of record (9518f86) | met |
| Port-register window | 3% of the period (0.214 ns) | sign-off's clocks check passes (0.302 ns against its 0.5 ns, scan chain ends included); the project's script on the final SPEF: worst -0.130 ns slow, -0.082 ns fast (data ports only) | sign-off clocks and `scripts/clock_groups.tcl`, run of record (9518f86) | met |
| Clock-pin slew | 150 ps at typical | 51 ps | sign-off clocks, run of record (9518f86) | met |
| Clock trunks | current within the LEF's density | 66 trunks, none over the limit of a minimum-width wire | `scripts/trunk_current.tcl`, run of record (9518f86) | met |
| Slew, capacitance, ports | Liberty and SDC limits, a buffer at every port | fanout and port buffers pass; slew over on 10 SRAM input pins at the slow corner (up to 0.822 ns against 0.595 ns, `u_ring_acq_second` `A_DIN[3]`) and on the net of `u_llr_unit.alpha_captured[15]` (2.820 ns against 2.507 ns), whose output carries 433.8 fF against 300 fF | sign-off electrical, run of record (9518f86) | open |
| Static IR drop | 3% per rail | 0.080% | sign-off ir, run of record (9518f86) | met |
| DRC, LVS, antennas, routing | clean | clean | sign-off drc, lvs, antenna, routing, run of record (9518f86) | met |
| Keep-out, pin edges, scan chains | as specified | met on the placement (CI) and on both final layouts: the scan shift passes on all eight chains and every pin-row register lies in its fence | `make check-floorplan`, `scripts/check_floorplan.py` and scan shift, run of record (9518f86) | met |
| ECO revision | sign-off at the same targets, equivalence to its RTL, at most 150 cells added and 300 moved or resized | 128 cells added (19 flops, 11 hold cells, 8 diodes, the rest gates and buffers), 1 resized, 12 removed, routed clean; SIGNOFF OPEN leie_demod_eco: equiv, rtl, frozen, antenna, DRC and LVS pass, open only on the base's slack and slew | `make signoff`, run of record (9518f86) | open (base items) |
| Power (workload) | recorded | 123.55 mW (123.72 mW in the revision) | sign-off power, run of record (9518f86) | recorded |
| Cell area | recorded | 745,357 um2 (747,484 um2 in the revision; sign-off's figure) | sign-off, run of record (9518f86) | recorded |

## Status

The design is **not signed off**. RTL freeze was declared at commit afecb98
and fixed the outline, 1,916.16 by 1,277.64 um (2.448 mm2). After freeze the
ACS was changed to a carry-save compare (commit b34d86a), because the
sign-off report of the second full pass put the backward ACS loop 2.919 ns
short; it is proved equal to the frozen ACS by `scripts/acs_equivalence.sh`.

The run of record is `make signoff` in a clean checkout of commit 9518f86,
with a copy of the build folder that the same flow had made (every stage
matched its stamp; `THREADS=8`). It is the first run of the whole target,
both revisions, base first, and every one of the project's own checks
passed in it (loop cycles, reset X, ACS equivalence, scan shift, floorplan,
port-register window, trunk current, and the revision's scan shift,
floorplan and cell count). The command ended

    SIGNOFF OPEN leie_demod (not signed off): 27 passed; open: slack, electrical
    SIGNOFF OPEN leie_demod_eco (not signed off): 28 passed; open: slack, electrical

with setup -0.614 ns (53 endpoints; -0.612 ns in the revision), hold
+0.044 ns (met), cell area 745,357 um2 and DRC, LVS, antennas, routing, IR
drop, clocks, crossings, equivalence and the revision's frozen items
clean. The figures below come from that run unless a row says otherwise,
and `runs/signoff.csv` holds its recorded figures. The stage stamps of that
layout match the flow files of commit 9518f86 (passD itself was built at
commit 1d71896, whose stage files up to routing are the same); it was not
rebuilt from scratch at that commit. Commit c3827aa, after it, changes the
placement stage's scan stitching (chain order only), so the flow at later
commits makes another placement.

Closed: hold, DRC, LVS, antennas and routing, IR drop, clock-pin slew, the
port-register window (sign-off's clocks check and the project's own
script), crossings, load limits at the SRAM outputs, fanout and port
buffers, equivalence, the bench on RTL and netlists, coverage, mutants, the
phase loop, the outline, the pin rows, the clock trunks' current, and the
window-start revision's cell budget (128 added, 1 resized, against 150 and
300) and frozen items.

Open: setup (-0.614 ns; worst in the matched filter, where a path is
launched 0.65 ns after its capture on two branches of the tree and passes
two hold delay cells, then the backward ACS loop at -0.61 ns and paths into
the LLR unit), slew on 10 SRAM input pins (up to 0.822 ns against
0.595 ns) and on the net of one capture flop of the alpha pin row
(2.820 ns against 2.507 ns), whose output also carries 433.8 fF against
300 fF, and release 1.0. Open items stand in
`signoff/pending` with their figures.

After the run of record the routed ECO gained a useful-skew step: each
gated branch that captures failing setup paths is clocked later, by what
the paths it launches can give. On the same route its final stage read
-0.609 ns (TNS -14.870 ns) against -0.836 ns (TNS -24.515 ns), the matched
filter's paths left the top of the list and the backward ACS loop became
the worst; it has not been through sign-off, and the flow at this commit
therefore makes another layout than the run of record's.

The pin-row density screen made the difference. The flow had taken it out
at commit b04b931 on placement and global-route figures alone (-1.239 and
-1.535 ns against -0.262 and -1.358 ns without it); routed, the screened
layout read -1.021 ns on its extraction where the unscreened one read
-2.448 ns, whose router detoured the forward branch metric's nets in the
forward pin row. The previous run of record (`make signoff-base` on commit
1190d67) had ended SIGNOFF OPEN with setup -2.058 ns and hold -0.426 ns.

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
`signoff-eco`). The stage stamps include the thread count: the layout of record
was made with `THREADS=8`, in a checkout of commit 9518f86.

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
