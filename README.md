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

*Routed design of the clock-strip pass before the routed ECO (clock tree of
commit c226b67 on the placed database of commit 3fa2a1d; run record "Clock
strips and the run of record"): the front end in the west band, the four
macro strips with their channels, the keep-out in the northeast corner.*

## Status

The design is **not signed off**. RTL freeze was declared at commit afecb98
and fixed the outline, 1,916.16 by 1,277.64 um (2.448 mm2). After freeze the
ACS was changed to a carry-save compare (commit b34d86a), because the
sign-off report of the second full pass put the backward ACS loop 2.919 ns
short; it is proved equal to the frozen ACS by `scripts/acs_equivalence.sh`.

The last sign-off run on a final layout (after its routed ECO) is still
the one of the second full pass (commit 1f7de1e, RTL of afecb98), which ended `SIGNOFF OPEN` with
25 checks passed. This pass (layout of commit c226b67 on the placed
database of commit 3fa2a1d) rebuilt the clock tree so that no clock net
crosses a macro strip, kept each ACS on one clock gate, gave the port
registers leaves within the 3% window and the LLR unit's `alpha_word`
register 0.8 ns of useful skew. It reached detailed routing with no
violation. The routed ECO did not finish routing in the session, so a
sign-off run was made on the routed database before the ECO, with a copy of
the configuration that names that layout. It ended `SIGNOFF FAIL` (26
passed; failed: clocks, only on its stale pending row, and record, a scratch
run; open: slack, electrical) with setup -1.470 ns and hold -0.050 ns, and
DRC, LVS, antennas and IR drop clean. It is not the run of record, which
must be `make signoff` from a clean checkout of the final layout and has not
been made. The figures below of this pass come from that run and the run
record "Clock strips and the run of record", on commit c226b67's scripts.

The window-start revision (the functional ECO) has its specification,
model, RTL and testbench patches, and its function checks pass (bench,
coverage, mutants on the patched RTL, in CI). Its database ECO stage
(`make eco-window`) now adds 128 cells (limit 150) and resizes 1 on a routed
scratch layout of an earlier commit; it has not run on a layout of this
flow, the revision has no sign-off run, and release 1.0 is not made.
Open items stand in `signoff/pending` with their figures.

| Target | Specification | Measured | Run or check | State |
|---|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.0 | testbench `test=workload` (`bench_symbols_per_clock`), in CI | met |
| Testbench | every run passes on RTL and netlists | 12 of 12 runs on RTL (both revisions, in CI); gatesim 24 of 24 on this pass's routed layout before the ECO | sign-off bench, gatesim | met |
| Coverage | 90% lines and branches | 35 of 35 items (both revisions) | sign-off coverage, in CI | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 20 of 20 (2 survivors, see the Testbench document) | sign-off mutants, in CI | met |
| Equivalence | final netlist equals synthesis and RTL | 6 of 6 on this pass's routed layout before the ECO; ACS proof of the carry-save form | sign-off equiv, rtl; `make acs-equivalence` | met before the ECO |
| Phase loop | 11 cycles at most | 10 cycles | `make loop-cycles` | met |
| Logic cells | about 31,000 | 36,081 with the carry-save ACS (30,562 at freeze) | synthesis, `synth/cell_count.rpt` | recorded |
| Utilization at RTL freeze | 52% | 52.1% at freeze; 54.2% at synthesis with the carry-save ACS; 60% after the tree | `make check-floorplan` | met at synthesis |
| Outline | 1.5:1, long side east-west, die at most 2,448,200 um2 | 1,916.16 x 1,277.64 um die (2,448,160 um2), 1.500:1 | `make check-floorplan` | met |
| Core clock setup, slow corner | slack 0 or more | -1.470 ns at sign-off on this pass's routed layout before the routed ECO (147 endpoints; ACS loops -0.851 forward, -0.229 backward, +0.221 acquisition); -2.919 ns on the second pass after its ECO | sign-off slack (scratch configuration); run record "Clock strips and the run of record" | open |
| Hold, every corner | slack 0 or more | -0.050 ns fast, 5 endpoints, at sign-off on this pass's routed layout before the routed ECO, which repairs to 0.10 ns; -0.003 ns on the second pass after its ECO | sign-off slack (scratch configuration) | open |
| Port-register window | 3% of the period (0.214 ns) | worst +0.180 ns slow, -0.181 ns fast on this pass's routed layout (placement parasitics); sign-off's clocks check passes there; the script's extracted mode disagrees and fails | `scripts/clock_groups.tcl`, sign-off clocks | open (own script) |
| Clock-pin slew | 150 ps at typical | passes at sign-off on this pass's routed layout before the ECO (189 ps on 2 flops on the second pass) | sign-off clocks (scratch configuration) | met before the ECO |
| Clock trunks | current within the LEF's density | 0.03 mA against 0.40 mA on a routed scratch layout of the frozen netlist | `scripts/trunk_current.tcl` | not yet run on this pass |
| Slew, capacitance, ports | Liberty and SDC limits, a buffer at every port | this pass before the routed ECO: load, fanout and port buffers pass; slew over on 43 pins at the slow corner (clock-gate test-enable pins up to 3.675 ns, SRAM `A_DIN` 0.714 ns at typical) | sign-off electrical (scratch configuration) | open |
| Static IR drop | 3% per rail | 0.06% on VDD and on VSS (this pass, before the ECO) | sign-off ir (scratch configuration) | met before the ECO |
| DRC, LVS, antennas, routing | clean | clean on this pass's routed layout before the ECO | sign-off drc, lvs, antenna, routing (scratch configuration) | met before the ECO |
| Keep-out, pin edges, scan chains | as specified | met on this pass's placement (CI) | `make check-floorplan`, scan shift simulation | met |
| ECO revision | sign-off at the same targets, equivalence to its RTL, at most 150 cells added and 300 moved or resized | function checks pass; on a routed scratch layout of 0d308f6, 128 cells added (19 flops, 82 gates, 6 buffers, 5 hold cells, 16 diodes) and 1 resized; not run on this pass's layout; no sign-off run | `make eco-function`, `make eco-window` (`scripts/eco_count.py`) | open |
| Power (workload) | recorded | 118.45 mW (this pass, before the ECO) | sign-off power (scratch configuration) | recorded |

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
tests, the proof that the carry-save ACS equals the frozen one, the
phase-loop cycle count, the four-state reset check, the sign-off function
checks of both revisions (`signoff run signoff/leie_demod.toml --only
lock,design,bench,coverage,mutants`, and design, bench, coverage and mutants
of `signoff/leie_demod_eco.toml` on the patched sources), the flow through
placement with the early sign-off run and the floorplan check, and the scan
shift simulation. A clean clone of commit 7370692 took 27 minutes on a 15-core machine.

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
`signoff-eco`).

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
