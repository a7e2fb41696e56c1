Runs
====

One row per run that decided something. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainties; the stage column says where the run stopped. Each run has a
short record in this folder.

=============================== ================ ======== ========= ============= ======== ========= =============== ==============================================================
Run                             Stage            WNS (ns) TNS (ns)  Hold WNS (ns) Overflow DRC count Cell area (um2) Commit or change
=============================== ================ ======== ========= ============= ======== ========= =============== ==============================================================
synth_mf_taps (MF_TAPS 4, 6, 8) synthesis        n/a      n/a       n/a           n/a      n/a       n/a             501dbd9, see its record
place_first (MF_TAPS 6)         placement        -10.582  -4560.194 not run       17.6%    not run   not recorded    1caedb9, repair_design only
place_timing, first flow        placement        -11.831  -3551.468 not run       17.4%    not run   515,652         501dbd9, MF_TAPS 4, flow unchanged
place_timing, setup repair      placement        -1.193   -233.017  not run       17.4%    not run   512,221         buf_1 out of repair, 0.75 ns slews, repair_timing, shared ties
place_timing, timing-driven     placement        -0.429   -11.269   not run       16.6%    not run   532,051         timing-driven global placement
place_timing, ACS groups        global placement n/a      n/a       not run       n/a      not run   n/a             placement groups for the ACS units, stopped by GPL-0307
place_timing, rebuffer chains   placement        -0.352   -7.122    not run       16.6%    not run   531,978         rebuffer chains removed, second repair (current flow)
clock_tree_routing, tree        clock tree       -0.401   -11.914   -0.127        n/a      not run   593,476         first tree, rebuffer chains removed
clock_tree_routing, grt         global route     -1.659   -233.250  -0.105        0        not run   600,124         trunk rule off, fanout split, no setup repair
clock_tree_routing, routed      detailed route   -2.289   -58.848   -0.151        n/a      0         600,205         extracted, fill, final database and GDS
signoff_first (sign-off)        sign-off         -2.592   -68.3     -0.108        n/a      0         600,205         b945980 layout, kit DRC and LVS clean, see its record
freeze, placement               placement        -0.247   -4.539    not run       n/a      not run   1,257,423 *     afecb98 RTL, 52% outline, see its record
second pass, tree               clock tree       -0.395   -9.447    +0.040        n/a      not run   1,314,653 *     8368e99, gate copies, port and ECO leaves
second pass, grt                global route     -2.272   -310.085  -0.052        0        not run   1,326,690 *     trunk rule kept, clock cells fixed
second pass, routed             detailed route   -2.667   -193.046  -0.379        n/a      0         n/a             OpenRCX extraction before the ECO
second pass, first ECO          sign-off         -3.024   -128.9    -0.172        n/a      14 opens  n/a             8368e99 ECO, trunks opened, stopped
second pass, ECO (sign-off)     sign-off         -2.919   -119.8    -0.003        n/a      0         1,333,167 *     1f7de1e, SIGNOFF OPEN, see its record
closure, groups at 0.55         global route     n/a      n/a       not run       GRT-0116 not run   n/a             frozen netlist, ideal clocks, stopped by overflow
closure, groups at 0.40         global route     -1.471   n/a       not run       0        not run   n/a             frozen netlist, ideal clocks, ACS paths only
closure, spread ACS             placement        -0.620   -23.750   not run       n/a      not run   n/a             b34d86a RTL, calibrated wire load, no ACS groups
closure, placement              placement        -0.734   -31.679   not run       n/a      not run   1,361,450 *     3fa2a1d, carry-save ACS, groups, see its record
closure, tree                   clock tree       -0.916   -48.127   -0.009        n/a      not run   1,423,372 *     94fa6f8, tree saved and repaired apart
closure, first grt              global route     n/a      n/a       n/a           351      not run   n/a             df9083e, stopped by overflow at the S3 pin edge
strips, tree                    clock tree       -0.725   -32.540   +0.031        n/a      not run   1,425,219 *     c226b67, no clock net across a strip
strips, grt                     global route     -1.127   -66.067   +0.038        12       not run   1,434,534 *     c226b67, see its record
strips, routed                  detailed route   -1.118   -41.578   -0.060        n/a      0         1,434,605 *     OpenRCX extraction before the ECO
strips B, grt                   global route     -2.153   -137.444  +0.039        0        not run   n/a             c226b67 less the restart flops' skew
strips, routed (sign-off)       sign-off         -1.470   -64.78    -0.050        n/a      0         703,220         c226b67, before the ECO, scratch configuration, FAIL
strips, routed ECO              ECO routing      n/a      n/a       n/a           n/a      2,402     n/a             c226b67, stopped after six router iterations
routed ECO, no skew             ECO repair       -0.291   n/a       +0.100        n/a      not run   n/a             33e9e27 less the early leaves, stopped before routing
routed ECO, early leaves        ECO repair       -0.038   -0.08     +0.100        n/a      not run   n/a             33e9e27, before routing, see its record
routed ECO A, kept guides       ECO routing      n/a      n/a       n/a           n/a      532       n/a             33e9e27, stopped after ten router iterations
routed ECO B, new global route  final, extracted -2.179   -112.248  -0.176        0        0         1,443,327 *     1190d67, see its record
window-start ECO rehearsal      sign-off         -1.92    -79.45    -0.423        n/a      0         714,104         1190d67 base, revision's ECO, FAIL, see its record
window-start ECO, recorded      sign-off         -1.92    -79.53    -0.423        n/a      0         714,115         1190d67 base, antennas repaired, OPEN, see its record
eco on global route, run 4      ECO global route -1.642   -169.295  +0.029        6        not run   1,441,333 *     38101d2 with a leaf bug, stopped by DRT-0222, see its record
eco on global route, run 5      ECO global route -3.896   -220.812  -0.162        6        not run   1,440,533 *     8752a94, detours after repair, stopped, see its record
grt repair, grtB                global route     -1.762   n/a       +0.040        5        not run   1,447,046 *     c226b67 tree, SPEF setup repair, second global route
grt repair, grtC                global route     -1.987   n/a       not run       n/a      not run   n/a             c226b67 tree, SPEF setup repair, changed nets routed
passD, placement                placement        -1.239   -142.006  not run       n/a      not run   1,391,997 *     1d71896, pin-row screen, corner-scaled estimates
passD, tree                     clock tree       -0.825   -113.138  +0.041        n/a      not run   1,464,481 *     1d71896
passD, grt                      global route     -1.535   -157.085  +0.033        3        not run   1,474,440 *     1d71896, stopped here, see its record
passE, placement                placement        -0.917   -76.422   not run       n/a      not run   1,375,029 *     b04b931, no screen (THREADS=6)
passE, tree                     clock tree       -1.018   -61.873   +0.040        n/a      not run   1,443,673 *     b04b931
passE, grt                      global route     -1.358   -162.587  -0.031        0        not run   1,455,723 *     b04b931, -0.973 ns before hold repair
passE, routed                   detailed route   -2.448   -193.647  -0.076        n/a      0         1,455,788 *     b04b931, OpenRCX extraction, scaled
passE, routed ECO               ECO routing      -1.141   n/a       +0.050        n/a      768       n/a             b04b931, repair before routing, stopped
passG, ring pin order           placement        -1.439   -116.046  not run       n/a      not run   1,390,469 *     27ec341 with scratch RTL, not adopted, see its record
passE ECO A, setup sizing       ECO routing      -1.190   -41.771   +0.050        n/a      11        n/a             early leaves, sizing, kept wiring; stopped at iteration 60
passE ECO B2, whole reroute     final, extracted -4.760   -152.156  -0.057        6        0         n/a             as A, new global route of the block; not kept
passE ECO A3, rounds            ECO routing      -1.190   -41.771   +0.050        n/a      127       n/a             as A, router rounds on the nets left; stopped
passE ECO D, no sizing          final, extracted -3.063   -153.146  +0.009        n/a      0         1,459,333 *     16d94c0, early leaves, slews, hold, see its record
passE ECO D (sign-off)          sign-off         -2.832   -128.3    +0.022        n/a      0         727,946         95a7dc9 make signoff-base, FAIL (clocks), see its record
window ECO on D (sign-off)      sign-off         -2.91    -124.7    +0.022        n/a      0         730,060         95a7dc9 make signoff-eco, FAIL (frozen, clocks)
passH, BM boxes at 45%          placement        -1.829   -123.610  not run       n/a      not run   1,375,836 *     scratch clusters.tcl, branch metric boxes, not adopted
H2, BM boxes at 70%             placement        -1.729   -112.953  not run       n/a      not run   n/a             as passH, denser boxes, not adopted
H3, BM boxes west of the ACS    placement        -1.688   -126.853  not run       n/a      not run   n/a             as passH, boxes beside the ACS boxes, not adopted
passE ECO E                     final, extracted -3.311   -168.388  -0.009        n/a      0         n/a             a5f3af0's ECO order on passE, not kept
passD, routed                   detailed route   -1.021   -24.482   -0.015        n/a      0         n/a             1d71896 flow (pin-row screen), OpenRCX extraction, scaled
passD ECO a5f3af0               final, extracted -0.837   -24.347   +0.047        n/a      0         n/a             chain ends, delay cells in the pin row, no early leaves
passD ECO a5f3af0 (sign-off)    sign-off         -0.614   -10.09    +0.044        n/a      0         745,357         make signoff, FAIL (crossings: chain 1 end), see its record
passD ECO F, setup sizing       final, extracted -2.597   -102.285  +0.037        n/a      0         n/a             as a5f3af0 with repair_timing -setup by sizing, not kept
passD ECO G                     final, extracted -0.836   -24.515   +0.047        n/a      0         n/a             8950ad9, chain 1 end mended
run of record, base (sign-off)   sign-off         -0.614   -10.34    +0.044        n/a      0         745,357         make signoff on 9518f86, passD with ECO G, SIGNOFF OPEN
run of record, revision         sign-off         -0.612   n/a       +0.047        n/a      0         747,484         same run, window-start ECO (128 added, 1 resized), SIGNOFF OPEN
passD ECO S, setup skew         final, extracted -0.748   -17.404   +0.029        n/a      0         n/a             G with scratch useful-skew moves of gated branches, not adopted
passD ECO S2, skew with delays  final, extracted -0.609   -14.870   +0.017        n/a      0         n/a             S with clock buffers in front of the moved gates, taken into the flow
f0487dd base (sign-off)         sign-off         -0.309   n/a       +0.062        n/a      0         733,790         make signoff, clean checkout, retimed backward ACS, FAIL (electrical)
f0487dd revision (sign-off)     sign-off         -0.337   n/a       +0.062        n/a      0         735,900         same run, window-start ECO (128 added, 3 resized), FAIL (electrical)
f0487dd placement, THREADS 12   placement        -1.608   -107.065  not run       n/a      not run   n/a             second clean build of f0487dd, repeats the run of record's
forward retimed, placement      placement        -0.869   -48.579   not run       n/a      not run   n/a             forward ACS retimed alone, not taken on alone
491aa4f placement               placement        -0.220   -6.999    not run       n/a      not run   n/a             forward ACS retimed, alpha by selected differences
c3ed752, tree                   clock tree       -1.075   -61.768   +0.040        n/a      not run   n/a             clean clone, alpha_word still 0.80 ns late
c3ed752, grt                    global route     -2.652   -221.932  -0.048        0        not run   n/a             hold cells on alpha_word paths, stopped, see its record
33b170a, tree                   clock tree       -0.711   -47.178   +0.040        n/a      not run   n/a             same clone from the tree, alpha_word on the free tree
33b170a, grt                    global route     -1.314   -168.149  -0.257        0        not run   n/a             hold cells from the tree stage on gamma, stopped, see its record
33b170a, Metal5 tree repair     global route     -1.193   -99.549   +0.040        0        not run   n/a             clock nets on Metal5 in the tree repair, stopped, see its record
511fc68 flow, routed            sign-off timing  -0.562   -19.3     +0.033        0        not run   n/a             Metal5 repair only on the old tree, see its record
53a467c, tree                   clock tree       -0.558   -20.467   +0.040        n/a      not run   n/a             tree on the Metal5 clock estimate
53a467c, grt                    global route     -0.450   -37.142   +0.020        0        not run   n/a             same clone
53a467c, final                  final            +0.013   0.000     +0.015        0        0         n/a             same clone, routed ECO
2bedacc, signoff-base           sign-off         +0.182   0         +0.063        0        0         729,391         SIGNOFF PASS; own clock_groups failed
06e6544, final                  final            -0.007   -0.007    +0.015        0        0         n/a             ECO leaf masters, same routed database
2d71d77, make signoff           sign-off         +0.181   0         +0.063        0        0         729,284         run of record, both revisions SIGNOFF PASS
2d71d77, release                sign-off         +0.181   0         +0.063        0        0         729,284         --release, both revisions SIGNOFF PASS, release 1.0
spares, 3-row ACS pools         placement        -0.214   -5.969    not run       n/a      not run   n/a             4ae771a to cc2ca5b, forward loop -0.085 ns
spares, one ACS pool            placement        -0.255   -5.353    not run       n/a      not run   n/a             scratch, forward loop -0.001 ns
spares, 1-row pools             placement        -0.265   -7.697    not run       n/a      not run   n/a             scratch, forward loop +0.037 ns
spares, plan of d6a95e6         placement        -0.264   -7.175    not run       n/a      not run   n/a             715 spares, forward loop -0.087 ns
f35cf53, tree                   clock tree       -0.773   -33.740   +0.041        n/a      not run   n/a             slew check, one chain removal
f35cf53, grt                    global route     -0.964   -52.477   +0.041        0        not run   n/a             33-cell rebuffer chain, matched filter
f35cf53, routed                 detailed route   -1.136   -10.653   -0.132        n/a      0         n/a             extracted, before the routed ECO
f35cf53, final                  final            -0.173   -0.657    +0.030        0        0         n/a             routed ECO
d096d46, tree                   clock tree       -0.647   -25.494   +0.041        n/a      not run   n/a             chains removed until none, scratch
d096d46, grt                    global route     -0.475   -40.727   +0.026        0        not run   n/a             scratch; 1.0: -0.450, -37.142
f35cf53 revision, first         final            -1.468   -6.912    +0.030        0        0         n/a             metal-only, nearest pairs first
f35cf53 revision, stand-ins     final            -0.558   -2.185    +0.030        0        0         n/a             stand-in gates, c72b80a
a480fe5 revision, by slack      final            -0.514   -2.416    +0.030        0        0         n/a             critical gates first, f35cf53 base
rel 1.1 record, tree            clock tree       -0.647   -25.494   +0.041        n/a      not run   n/a             empty build folder, same as scratch
rel 1.1 record, grt             global route     -0.475   -40.727   +0.026        0        not run   n/a             byte-identical to the scratch run
rel 1.1 record, routed          detailed route   -0.233   -3.222    -0.107        n/a      0         n/a             extracted, before the routed ECO
rel 1.1 record, final           final            -0.069   -0.132    +0.038        0        0         n/a             routed ECO
rel 1.1 record, sign-off        sign-off         +0.141   0         +0.068        0        0         740,157         base SIGNOFF PASS; revision stopped
rel 1.2 record, placement       placement        -0.120   -1.420    not run       n/a      not run   n/a             47a7661, t_freq kept at a seed load
rel 1.2 record, tree            clock tree       -0.356   -11.076   +0.041        n/a      not run   n/a             empty build folder
rel 1.2 record, grt             global route     -0.510   -37.049   +0.040        0        not run   n/a             1.1: -0.475, -40.727
rel 1.2 record, routed          detailed route   +0.039   0         -0.207        n/a      0         n/a             extracted, before the routed ECO
rel 1.2 record, final           final            +0.039   0         +0.044        0        0         n/a             routed ECO
rel 1.2 record, sign-off        sign-off         +0.203   0         +0.065        0        0         740,863         2b39333, base SIGNOFF PASS
rel 1.2 revision, sign-off      sign-off         -1.838   -2.084    +0.065        0        0         740,863         metal-only, SIGNOFF OPEN (slack, rtl)
1.3 try 1, placement            placement        -0.335   -10.072   not run       n/a      not run   n/a             arrays mapped before memory passes, ACS pools after last legalization
1.3 try 2, placement            placement        -0.258   -5.522    not run       n/a      not run   n/a             same synthesis, ACS pools after first legalization
1.3 try 2, final                final            -0.529   -7.687    -0.061        0        0         n/a             LLR quarter path behind hold cells; synthesis reverted
1.2 base, one-gate patch        final            -0.065   -0.115    +0.045        0        0         n/a             scratch revision on release 1.2's base and pools
rel 1.3 record, placement       placement        -0.387   -3.887    not run       n/a      not run   n/a             ce559bc, new ACS pools, 1.2 synthesis
rel 1.3 record, tree            clock tree       -0.344   -11.407   +0.040        n/a      not run   n/a             empty build folder
rel 1.3 record, grt             global route     -0.488   -31.396   +0.008        0        not run   n/a             1.2: -0.510, -37.049
rel 1.3 record, routed          detailed route   -0.241   -0.762    -0.132        n/a      0         n/a             extracted, before the routed ECO
rel 1.3 record, final           final            -0.010   -0.012    +0.019        0        0         n/a             routed ECO
rel 1.3 record, sign-off        sign-off         +0.186   0         +0.049        0        0         745,120         base SIGNOFF PASS
rel 1.3 revision, final         final            -0.132   -0.216    +0.018        0        0         n/a             metal-only, one o21ai per floor-value bit
rel 1.3 revision, sign-off      sign-off         +0.038   0         +0.049        0        0         745,120         metal-only, SIGNOFF PASS
=============================== ================ ======== ========= ============= ======== ========= =============== ==============================================================

An area marked * is the design area of cells and macros, as OpenROAD reports
it. The first ECO row's hold figure is at the slow corner.
