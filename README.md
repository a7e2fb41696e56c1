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

*Final layout of commit 1190d67 (the clock-strip pass's routed database
through the routed ECO of that commit; run record "Routed ECO on sign-off's
corner capacitance"): the front end in the west band, the four macro strips
with their channels, the keep-out in the northeast corner.*

## Status

The design is **not signed off**. RTL freeze was declared at commit afecb98
and fixed the outline, 1,916.16 by 1,277.64 um (2.448 mm2). After freeze the
ACS was changed to a carry-save compare (commit b34d86a), because the
sign-off report of the second full pass put the backward ACS loop 2.919 ns
short; it is proved equal to the frozen ACS by `scripts/acs_equivalence.sh`.

The run of record is `make signoff-base` in a clean checkout of commit
1190d67, on the final layout of that commit's routed ECO. It ended
`SIGNOFF OPEN leie_demod (not signed off): 27 passed; open: slack,
electrical` with setup -2.058 ns, hold -0.426 ns, cell area 711,940 um2 and
DRC, LVS, antennas, routing and IR drop clean. The figures below come from
that run unless a row says otherwise. The flow at this commit does not
make that layout again (its placement, global route and routed ECO have
changed since); a checkout of commit 1190d67 does. The window-start revision was made on
the same layout by `make eco-window`, and `signoff run
signoff/leie_demod_eco.toml --record` on it ended `SIGNOFF OPEN
leie_demod_eco (not signed off): 27 passed; open: slack, electrical`, open
only on the base's items. `make signoff` as a whole has not run from a
clean checkout. The hand-off views of both revisions build (`make
views-base`, `make views-eco`) and pass their checks on that layout; they
were not built on the present flow's layout.

Closed: DRC, LVS, antennas and routing, IR drop, clock-pin slew and the
port-register window by sign-off's clocks check, load, fanout and port
buffers, equivalence, the bench on RTL and netlists, coverage, mutants, the
phase loop, the outline and the clock trunks' current.

Open: setup and hold, slew on 8 SRAM data pins, the port-register window by
the project's own 3% script, four pin-row registers outside their fences,
the revision's sign-off on a base that passes, and release 1.0. On the
layout of record the routed ECO had repaired setup to -0.038 ns before
routing, with early clock leaves for the forward branch metric's sample
registers, but its new global route of the whole block took nets of the
forward channel far round with no repair after it, so that layout is slower
than the one before its ECO (-1.470 ns at sign-off).

The present flow now makes a final layout too: passE (commit b04b931's
flow through the route stage, at `THREADS=6`) through the routed ECO of
commit 16d94c0, which keeps the route stage's wiring, gives the forward
branch metric's sample registers early clock leaves and repairs slews and
hold but not setup. `make signoff-base` in a clean checkout of commit
95a7dc9 on that layout ended `SIGNOFF FAIL leie_demod (not signed off): 26
passed; failed: clocks; open: slack, electrical`: setup -2.832 ns (the
forward branch metric, `z0b_q[1]` to `gamma[75]`), hold +0.022 ns (met),
one port register of the configuration crossing
(`u_config_cdc.core_config[33]`, on a leaf of the tree stage) clocked
0.616 ns before the port registers' mean against sign-off's 0.5 ns, and 21 SRAM pin slews (up to 1.662 ns) and one SRAM
output load over; the project's own port-register window script passes
there. Its early leaves launched 0.16 ns earlier instead of 0.80 ns, and
two rerouted nets of the branch metric's cone took 1.45 and 1.04 ns, so
the ECO left setup 0.6 ns worse than its input (run record "Routed ECO
with early sample leaves"). That layout is worse than the layout of record
on setup, electrical and clocks, so the figures below stay those of
commit 1190d67, and `runs/signoff.csv` keeps that run's figures. In the
same clean clone `make signoff-eco` then made the window-start revision on
that layout (129 cells added, 2 resized, routed clean) and ended `SIGNOFF
FAIL leie_demod_eco`: failed frozen (two delay buffers of the reserved
leaf that the exception did not name; fixed in commit d63418d, after
which `--only frozen` passes) and clocks (the base's port skew); equiv,
rtl, gatesim, coverage, DRC, LVS and antennas pass. The two halves of
`make signoff` have so run one after the other from a clean checkout, not
yet as one `make signoff`.
Open items stand in
`signoff/pending` with their figures.

| Target | Specification | Measured | Run or check | State |
|---|---|---|---|---|
| Throughput | 2.0 symbols per clock | 2.0 | testbench `test=workload` (`bench_symbols_per_clock`), in CI | met |
| Testbench | every run passes on RTL and netlists | 12 of 12 runs on RTL (both revisions, in CI); gatesim 24 of 24 on the final layout | sign-off bench, gatesim, run of record (1190d67) | met |
| Coverage | 90% lines and branches | 35 of 35 items (both revisions) | sign-off coverage, in CI | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 20 of 20 (2 survivors, see the Testbench document) | sign-off mutants, in CI | met |
| Equivalence | final netlist equals synthesis and RTL | 6 of 6 on the final layout; ACS proof of the carry-save form | sign-off equiv, rtl, run of record (1190d67); `make acs-equivalence` | met |
| Phase loop | 11 cycles at most | 10 cycles | `make loop-cycles` | met |
| Logic cells | about 31,000 | 36,081 with the carry-save ACS (30,562 at freeze) | synthesis, `synth/cell_count.rpt` | recorded |
| Utilization at RTL freeze | 52% | 52.1% at freeze; 54.2% at synthesis with the carry-save ACS; 60% after the tree | `make check-floorplan` | met at synthesis |
| Outline | 1.5:1, long side east-west, die at most 2,448,200 um2 | 1,916.16 x 1,277.64 um die (2,448,160 um2), 1.500:1 | `make check-floorplan` | met |
| Core clock setup, slow corner | slack 0 or more | -2.058 ns, 118 endpoints, forward ACS loop (the routed ECO had repaired to -0.038 ns before routing; -1.470 ns at sign-off on the layout before the ECO) | sign-off slack, run of record (1190d67); run record "Routed ECO on sign-off's corner capacitance" | open |
| Hold, every corner | slack 0 or more | -0.426 ns slow, -0.162 ns fast, one scan path between two early leaves | sign-off slack, run of record (1190d67) | open |
| Port-register window | 3% of the period (0.214 ns) | sign-off's clocks check passes; the project's script on the final SPEF reads the input stage's port registers up to +0.373 ns slow, +0.165 ns fast | sign-off clocks and `scripts/clock_groups.tcl`, run of record (1190d67) | open (own script) |
| Clock-pin slew | 150 ps at typical | passes | sign-off clocks, run of record (1190d67) | met |
| Clock trunks | current within the LEF's density | 45 trunks, none over 0.40 mA, the limit of a minimum-width wire | `scripts/trunk_current.tcl`, run of record (1190d67) | met |
| Slew, capacitance, ports | Liberty and SDC limits, a buffer at every port | load, fanout and port buffers pass; slew over on 8 SRAM `A_DIN` pins at the slow corner (up to 1.091 ns against 0.595 ns) | sign-off electrical, run of record (1190d67) | open |
| Static IR drop | 3% per rail | 0.065% | sign-off ir, run of record (1190d67) | met |
| DRC, LVS, antennas, routing | clean | clean | sign-off drc, lvs, antenna, routing, run of record (1190d67) | met |
| Keep-out, pin edges, scan chains | as specified | met on the placement (CI) and on the final layout, where the scan shift passes on all eight chains; on the final layout 4 pin-row registers lie outside their fences (up to 93 um from their pins) | `make check-floorplan`, `scripts/check_floorplan.py` and scan shift, run of record (1190d67) | open (pin rows) |
| ECO revision | sign-off at the same targets, equivalence to its RTL, at most 150 cells added and 300 moved or resized | on the layout of 1190d67, 127 cells added (19 flops, 97 gates and buffers, 9 hold cells, 2 diodes) and 3 resized, routed clean; `signoff run --record` ends SIGNOFF OPEN leie_demod_eco: equiv, rtl, frozen, antenna, DRC and LVS pass, open only on the base's slack and slew | `make eco-window`, `signoff run signoff/leie_demod_eco.toml --record`, run record "Window-start ECO rehearsal" | open (base items) |
| Power (workload) | recorded | 119.16 mW | sign-off power, run of record (1190d67) | recorded |
| Cell area | recorded | 711,940 um2 (sign-off's figure) | sign-off, run of record (1190d67) | recorded |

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
shift simulation. A clean clone of commit 95a7dc9 passed with an empty `HOME` in about
20 minutes on a 15-core machine, beside a routing and a sign-off run.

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
