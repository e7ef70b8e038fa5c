Runs
====

One row for each synthesis and layout run that was read. Times are slow
corner, ``func`` mode, in ns, and from run F1 on ``func150`` (6.666 ns);
layout runs before the clock tree use ideal clocks. Routed runs give sign-off's figures on their final DEF, worst over
both modes and all corners, and the DRC column gives the router's markers.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells, utilization
     - record
   * - S1
     - RTL at 8 FFE taps, first full synthesis
     - synthesis
     - -1.92 (ideal clocks)
     -
     -
     -
     -
     - 54,963 cells
     - ``synthesis.rst``
   * - S2
     - S1 with the ``spi_cs_n`` synchronizer bounded
     - synthesis
     -
     -
     -
     -
     -
     - 52,274 cells
     - ``synthesis.rst``
   * - S3
     - RTL at 6 FFE taps, layout platform's views
     - synthesis
     - -0.33 (layout estimate)
     -
     -
     -
     -
     - 48,130 cells, 5,039 registers
     - ``synthesis.rst``
   * - P1
     - S1
     - placement
     - -0.65
     - -9.6
     - -0.67
     -
     -
     - 54,963 cells, 49.8%
     - ``placement.rst``
   * - P2
     - S2
     - placement
     - -0.23
     - -0.66
     - -0.66
     -
     -
     - 49.3%
     - ``placement.rst``
   * - P3
     - S2, decision launch registers held at their pads
     - placement
     - -0.26
     - -0.75
     - -0.62
     -
     -
     - 49.3%
     - ``placement.rst``
   * - P4
     - S3
     - placement
     - -0.24
     - -0.71
     - -0.67
     -
     -
     - 53,600 placed cells, 47.0%
     - ``placement.rst``
   * - S4
     - RTL of commit 7dfed9d (correlator wildcards), CI run
     - synthesis
     - -0.29 (layout estimate)
     -
     -
     -
     -
     - 48,503 cells, 5,107 registers
     - ``synthesis.rst``
   * - P5
     - S4, CI run on a clean checkout of commit 7dfed9d
     - placement
     - -0.27
     - -0.75
     - -0.68
     -
     -
     - 47.0%
     - ``placement.rst``
   * - T1
     - P5
     - clock trees, setup and hold repair
     - +0.387
     - 0
     - +0.100
     -
     -
     - 844 clock buffers, 296 hold buffers
     - ``clock_tree.rst``
   * - G1
     - T1
     - global route, hold repair
     - +0.401
     - 0
     - +0.100
     - 7 tracks on 7 edges
     -
     - 108 more hold buffers
     - ``clock_tree.rst``
   * - P6
     - RTL of 7dfed9d, placement of commit 5da674b (RLS padding, routability-driven), CI run C2
     - placement
     - -0.27
     - -0.71
     - -0.67
     -
     -
     - 47.0%
     - ``clock_tree.rst``
   * - T2
     - P6
     - clock trees, setup and hold repair
     - +0.545
     - 0
     - +0.100
     -
     -
     - 48% after the tree
     - ``clock_tree.rst``
   * - G2
     - T2
     - global route, hold repair
     - +0.642
     - 0
     - +0.100
     - 3 tracks on 3 edges
     -
     -
     - ``clock_tree.rst``
   * - G3
     - RTL of 7dfed9d, read registers held in 40 um pin channels, channel blockages removed after global placement
     - global route
     - +0.634
     - 0
     - +0.101
     - 43 tracks on 29 edges
     -
     -
     - ``routing.rst``
   * - R1
     - G2 with detailed route
     - detailed route
     -
     -
     -
     - 3 tracks on 3 edges
     - 36 (TopVia2, VSS pad stubs)
     -
     - ``routing.rst``
   * - R2
     - R1 with the pad stub vias mended
     - detailed route
     - -0.097 (S5)
     -
     - -0.339 (S5, shift)
     - 3 tracks on 3 edges
     - 0
     - 49 SRAM outputs over 64 fF
     - ``routing.rst``
   * - R4
     - G3
     - detailed route
     -
     -
     -
     - 43 tracks on 29 edges
     - 1, and 214 antenna violations
     -
     - ``routing.rst``
   * - R5
     - 60 um pin channels
     - detailed route
     -
     -
     -
     - 4 tracks on 4 edges
     - 0
     -
     - ``routing.rst``
   * - E1
     - R5, routed ECO in func and shift
     - ECO, final views
     - +0.35 (S6)
     - 0
     - +0.107 (S6)
     -
     - 0
     - 2 SRAM inputs over the slew limit
     - ``routing.rst``
   * - E2
     - E1 with limit repair after hold repair, commit 56ec9b6
     - ECO, final views
     - +0.351 (S7)
     - 0
     - +0.107 (S7)
     -
     - 0
     - electrical clean
     - ``routing.rst``
   * - W1
     - E2 with port pins on Metal5, layout of commit 852f6d8, first fill
     - whole sign-off, stopped in DRC
     - +0.351
     - 0
     - +0.107
     - 4 tracks on 4 edges
     - 515 fill spacing markers (extra rules)
     - 39.9% (own check)
     - ``signoff.rst``
   * - W2
     - W1 with fill spacing kept, commit 6c4d0d5
     - whole sign-off, SIGNOFF PASS
     - +0.351
     - 0
     - +0.107
     - 4 tracks on 4 edges
     - 0
     - 39.9% (own check)
     - ``signoff.rst``
   * - F1
     - RTL of 7dfed9d, 2,240 um die, W2's layout settings
     - global route
     - +0.578
     - 0
     - +0.189
     - 142 tracks on 127 edges
     -
     -
     - ``outline_2240.rst``
   * - F4
     - F1 with blockages behind the stacks and on the pin-channel exits,
       padding, 40% kept back on Metal2 and Metal3
     - global route
     - +0.564
     - 0
     - +0.216
     - 5 tracks on 5 edges
     -
     -
     - ``outline_2240.rst``
   * - F6
     - F4 with upright straps every 50.4 um
     - global route
     - +0.519
     - 0
     - +0.198
     - 2 tracks on 2 edges
     -
     -
     - ``outline_2240.rst``
   * - R6
     - F6, detailed route
     - routed
     -
     -
     -
     -
     - 1 marker, 199 antenna nets before the routed antenna repair
     -
     - ``outline_2240.rst``
   * - F7
     - RTL of 0a0d379 (rows 17 and 18), F6's settings
     - global route
     - +0.575
     - 0
     - +0.209
     - 2 tracks on 2 edges
     - 0 after routing
     - 46,513 cells
     - ``outline_2240.rst``
   * - W3
     - F7, commit c1bfd34
     - whole sign-off, SIGNOFF FAIL (M2Fil.h, a stale pending row)
     - +0.210
     - 0
     - +0.075
     - 2 tracks on 2 edges
     - 1 (Metal2 fill density)
     - 46.3% (own check)
     - ``signoff.rst``
   * - K3
     - F7 with the fill as grounded plates
     - timing only
     - +0.064
     - 0
     - +0.094
     -
     -
     -
     - ``fill_timing.rst``
   * - W4
     - W3 with Metal2 fill bars, commit b9a5db1, clean checkout
     - whole sign-off, SIGNOFF FAIL (M2Fil.a1, the bars)
     - +0.210
     - 0
     - +0.075
     - 2 tracks on 2 edges
     - 21,082 (Metal2 filler width)
     - 46.3% (own check)
     - ``signoff.rst``, ``power_W4.rst``
   * - F8
     - W4's netlist, straps at offset 18.6 um
     - global route
     - +0.478
     - 0
     - +0.201
     - 1 track on 1 edge
     -
     -
     - ``outline_2240.rst``
   * - F9
     - F8, snapshot units padded by one site
     - detailed route, stopped on a TopMetal1 spacing marker at a pad stub
     - +0.548
     - 0
     - +0.198
     - 0
     - 1 (TopMetal1 spacing, VSS)
     -
     - ``outline_2240.rst``
   * - F10
     - F9, straps at offset 12.0 um
     - global route
     - +0.559
     - 0
     - +0.204
     - 2 tracks on 2 edges
     -
     -
     - ``outline_2240.rst``
   * - F11
     - F9, pad stubs kept clear of same-net straps
     - routed
     - +0.548
     - 0
     - +0.199
     - 1 track on 1 edge
     - 0 after routing
     -
     - ``outline_2240.rst``
   * - F12
     - F11, exit blockages 40 um deeper
     - global route
     - +0.482
     - 0
     - +0.176
     - 1 track on 1 edge
     -
     -
     - ``outline_2240.rst``
   * - F13
     - F11, exit blockages 80 um deeper
     - global route
     - +0.561
     - 0
     - +0.221
     - 10 tracks on 10 edges
     -
     -
     - ``outline_2240.rst``
   * - F14
     - F11, routability target 0.80
     - global route
     - +0.456
     - 0
     - +0.222
     - 1 track on 1 edge
     -
     -
     - ``outline_2240.rst``
   * - F15
     - F11, placement density 0.64
     - routed; sign-off slack alone +0.484 setup, +0.090 hold
     - +0.576
     - 0
     - +0.189
     - 0
     - 0 after routing
     -
     - ``outline_2240.rst``
   * - W5
     - F15 with upright Metal2 fill bars, commit 1c2b218, clean checkout
     - whole sign-off, SIGNOFF PASS
     - +0.484
     - 0
     - +0.090
     - 0
     - 0
     - 46.3% (own check)
     - ``signoff.rst``, ``power_W5.rst``
   * - K4
     - W5's layout with the fill as grounded plates
     - timing only
     - +0.362
     - 0
     - +0.098
     -
     -
     -
     - ``fill_timing.rst``
   * - W6
     - W5's layout, commit 08f024f, clean checkout, release 1.0
     - whole sign-off with ``--release``, SIGNOFF PASS
     - +0.484
     - 0
     - +0.090
     - 0
     - 0
     - 46.3% (own check)
     - ``signoff.rst``
   * - K5
     - W5's layout with the fill as grounded plates
     - electrical and clock checks only, both passed
     -
     -
     -
     -
     -
     -
     - ``fill_timing.rst``
   * - D1
     - W6's GDS
     - the kit's antenna rules only, no violation
     -
     -
     -
     -
     - 0
     -
     - ``signoff.rst``
   * - W7
     - W5's layout, commit 3aa2186, clean checkout
     - whole sign-off, SIGNOFF PASS, 17 own steps passed
     - +0.484
     - 0
     - +0.090
     - 0
     - 0
     - 46.3% (own check)
     - ``signoff.rst``
   * - V1
     - release 1.0 layout against the RTL of commit ac5c7c4, ``rtl`` check alone
     - sign-off ``rtl``, 617 of 17,334 points on random cycles
     -
     -
     -
     -
     -
     -
     - ``rtl_proof.rst``
   * - V4
     - RTL of commit 3e7ac0b, correlator written out as full adders
     - synthesis; sign-off ``rtl`` on it, 591 points on random cycles
     - -0.29 (layout estimate)
     -
     -
     -
     -
     - 46,486 cells, 5,136 registers
     - ``rtl_proof.rst``
   * - I1
     - release 1.1 RTL before the gate split, every gate on the core gate branch
     - clock tree stopped (ODB-1200)
     -
     -
     -
     -
     -
     -
     - ``release_1_1.rst``
   * - I2
     - same, only core gates on a branch with its own tree
     - global route, skew 0.743
     - +0.632
     - 0
     - +0.258
     - 1 track on 1 edge
     -
     - 39,926 cells
     - ``release_1_1.rst``
   * - I3
     - I2 with the two widest gates one stage earlier
     - global route, skew 0.500
     - +0.550
     - 0
     - +0.244
     - 0
     -
     -
     - ``release_1_1.rst``
   * - I4
     - I2 with the tree builder balancing gated branches
     - global route, skew 1.144
     - +0.447
     - 0
     - +0.180
     - 3 tracks on 3 edges
     -
     -
     - ``release_1_1.rst``
   * - I5
     - RTL with no gate over 96 flops, gate branch ahead of the fourth stage
     - global route, skew 0.498
     - +0.503
     - 0
     - +0.247
     - 0
     -
     - 40,969 cells
     - ``release_1_1.rst``
   * - I6
     - I5 with the gate branch ahead of the third stage
     - global route, skew 0.528
     - +0.462
     - 0
     - +0.230
     - 2 tracks on 2 edges
     -
     -
     - ``release_1_1.rst``
   * - I7
     - I5 routed, setup repair margin 0.05
     - sign-off slack, clocks, power
     - -0.487
     -
     - +0.057
     -
     -
     - 65.5 mW
     - ``release_1_1.rst``
   * - I8
     - multiplexer branch, setup repair margin 0.7
     - sign-off slack, clocks, power; skew 0.735
     - +0.282
     - 0
     - +0.073
     -
     -
     - 66.1 mW
     - ``release_1_1.rst``
   * - I9
     - tree cells of drive 4 and more
     - sign-off slack, clocks; skew 0.490, clock slew 200 ps
     - +0.533
     - 0
     - +0.088
     - 0
     - 0
     -
     - ``release_1_1.rst``
   * - I10
     - leaf clusters within 100 um
     - sign-off slack, clocks; skew 0.543
     - +0.365
     - 0
     - +0.096
     - 3 tracks on 3 edges
     -
     -
     - ``release_1_1.rst``
   * - I11
     - all release 1.1 RTL and spare cells, density 0.64
     - routed; sign-off slack, clocks, power
     - +0.472
     - 0
     - +0.089
     - 2 tracks on 2 edges
     - 1
     - 66.1 mW
     - ``release_1_1.rst``
   * - I12
     - I11 at densities 0.62 and 0.66
     - global route
     - +0.596, +0.643
     - 0
     - +0.201, +0.231
     - 0 and 3 tracks on 3 edges
     -
     -
     - ``release_1_1.rst``
   * - I13
     - I11 at density 0.62, commit 06ae904
     - routed; 15 sign-off checks pass, skew 0.569
     - +0.416
     - 0
     - +0.070
     - 0
     - 0
     - 40,962 cells, 66.2 mW
     - ``release_1_1.rst``
   * - W8
     - release 1.1, commit 06ae904, clean checkout
     - whole sign-off, SIGNOFF PASS 30 checks; own steps 20 passed, 1 failed (views-check)
     - +0.416
     - 0
     - +0.070
     - 0
     - 0
     - 40,962 cells, 44.6% (own check), 66.2 mW
     - ``signoff.rst``
   * - W9
     - release 1.1, commit 996e001, clean checkout, ``--release``
     - whole sign-off, SIGNOFF PASS 31 checks; own steps 20 passed, 1 failed (views-check)
     - +0.416
     - 0
     - +0.070
     - 0
     - 0
     - 40,962 cells, 66.2 mW
     - ``signoff.rst``
   * - M1
     - RTL of commit 29ab78f, sign-off ``design,bench,mutants``
     - sign-off mutants, 2 of 2 items; RLS survivors 19 and 22 answered by
       a proof (M3) and a unit-bench case (M2)
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - K6
     - release 1.1's layout with the fill as grounded plates, ``make fill-timing`` as a step of sign-off
     - timing only, 24 of 24 setup and hold figures at least 0
     - +0.172
     - 0
     - +0.058 (shift, fast)
     -
     -
     -
     - *Timing with metal fill*
   * - D2, D3
     - release 1.1's GDS, strict antenna deck with 4 and 1 threads
     - the deck ran, its report was not written, failed
     -
     -
     -
     -
     -
     -
     - *Strict antenna deck*
   * - D4
     - release 1.1's GDS, strict antenna deck in the background, ``make antenna-start`` and ``antenna-collect``
     - no marker, passed
     -
     -
     -
     -
     - 0
     -
     - *Strict antenna deck*
   * - D5
     - release 1.1's GDS, the kit's unmodified antenna deck
     - no marker
     -
     -
     -
     -
     - 0
     -
     - *Strict antenna deck*
   * - D6
     - D4 with Ant.b lowered to 50, by hand
     - 4,481 gates over 50, the highest 199.3
     -
     -
     -
     -
     -
     -
     - *Strict antenna deck*
   * - J1
     - release 1.1 placement, gates within 50 um of their flops, 7 groups split
     - clock tree; skew 0.623 (estimate)
     -
     -
     -
     -
     -
     -
     - ``release_1_2.rst``
   * - J2
     - J1, gates ahead of the third trunk stage, ``dec_clk`` inverter ahead of the fifth
     - clock tree; skew 0.417 (estimate)
     -
     -
     -
     -
     -
     -
     - ``release_1_2.rst``
   * - J3
     - J1, gates ahead of the fourth stage
     - clock tree; skew 0.515 (estimate)
     -
     -
     -
     -
     -
     -
     - ``release_1_2.rst``
   * - J4
     - J2 and the balance buffers, SRAM buffers at the macro origin
     - clock tree; insertion 2.481 (estimate)
     -
     -
     -
     -
     -
     -
     - ``release_1_2.rst``
   * - J5
     - J4, SRAM buffers at their pins
     - clock tree; skew 0.304 (estimate)
     - +0.539
     - 0
     - +0.100
     -
     -
     -
     - ``release_1_2.rst``
   * - J6
     - J5 routed, repair on sign-off's wire loads, setup margin 0.31
     - routed; sign-off slack and clocks pass, skew 0.372; final equivalence no answer in 30 min
     - +0.198
     - 0
     - +0.111
     - 0
     - 0
     -
     - ``release_1_2.rst``
   * - J7
     - two-stage register read, 11 groups split, setup margin 0.40
     - routed; sign-off slack and clocks pass, skew 0.309
     - +0.533
     - 0
     - +0.099
     - 0
     - 0
     - 39,849 cells
     - ``release_1_2.rst``
   * - J8
     - J7, balance at 120 ps
     - routed; skew 0.358
     - +0.526
     - 0
     - +0.110
     - 0
     - 0
     -
     - ``release_1_2.rst``
   * - J9
     - J7 without the split
     - routed; skew 0.234, final equivalence proved in 14 s
     - +0.532
     - 0
     - +0.097
     - 0
     - 0
     - 48,934 placed cells
     - ``release_1_2.rst``
   * - C1 to C3
     - W8, J6 and J7 layouts, flow slack against sign-off's
     - calibration; largest setup residual 0.123, 0.163, 0.032
     -
     -
     -
     -
     -
     -
     - ``timing_calibration.rst``
   * - J10
     - J9 with the split taken out of the script, commit 5698782
     - routed; sign-off antenna fails on 8 nets, routing on 1 marker; record run stopped
     - +0.532
     - 0
     - +0.097
     - 0
     - 1
     -
     - ``release_1_2.rst``
   * - C4
     - W10's layout, flow slack against sign-off's
     - calibration; largest setup residual 0.049, hold 0.089
     -
     -
     -
     -
     -
     -
     - ``timing_calibration.rst``
   * - W10
     - release 1.2, commit 85e0ef5, clean checkout
     - whole sign-off, SIGNOFF PASS 30 checks; own steps 26 passed, 0 failed
     - +0.532
     - 0
     - +0.097
     - 0
     - 0
     - 39,823 cells, 66.3 mW
     - ``signoff.rst``
   * - W11
     - release 1.2, commit 1696bbf, clean checkout, ``--release``
     - whole sign-off, SIGNOFF PASS 31 checks (lock, record 20 of 20, faults 13 of 13); own steps 26 passed, 0 failed
     - +0.532
     - 0
     - +0.097
     - 0
     - 0
     - 39,823 cells, 66.3 mW
     - ``signoff.rst``
   * - M4
     - snapshot unit bench with the busy-acknowledge case, RTL of commit 29545ca
     - ``make snapshot-faults``: mutant 99 caught; unit benches 20 passed
     -
     -
     -
     -
     -
     -
     - ``mutants.rst``
   * - W12
     - commit 29545ca (W10's layout), clean checkout, signoff 1.6d
     - whole sign-off, SIGNOFF PASS 31 checks; own steps 26 passed, 0 failed
     - +0.532
     - 0
     - +0.097
     - 0
     - 0
     - 39,823 cells
     - ``signoff.rst``
   * - J12
     - J11 with the routed repairs' hold margin at 0.12 ns
     - routed; sign-off fast hold +0.126, +0.097 with the fill
     - +0.536
     - 0
     - +0.126
     - 0
     - 0
     - 963 more hold buffers
     - ``release_1_2.rst``
   * - C5
     - J12's layout, flow slack against sign-off's
     - calibration; largest setup residual 0.089, hold 0.087
     -
     -
     -
     -
     -
     -
     - ``timing_calibration.rst``
   * - H1
     - J12's layout, abstract cleared by 5 um on TopMetal2
     - ``make views views-check``, passed, 8 planted copies rejected
     -
     -
     -
     -
     -
     -
     - ``views.rst``
   * - W13
     - release 1.2, commit ba9ed12, clean checkout, ``--record``
     - whole sign-off, SIGNOFF PASS 30 checks; own steps 27 passed, 0 failed
     - +0.536
     - 0
     - +0.126
     - 0
     - 0
     - 39,823 cells, 66.5 mW
     - ``signoff.rst``
   * - W14
     - release 1.2, commit 7dc1622, clean checkout, ``--release``
     - whole sign-off, SIGNOFF PASS 31 checks (lock, record 20 of 20, faults 13 of 13); own steps 27 passed, 0 failed
     - +0.536
     - 0
     - +0.126
     - 0
     - 0
     - 39,823 cells, 66.5 mW
     - ``signoff.rst``
   * - E1
     - release 1.3 ECO on release 1.2's final database (two rebuilds of it
       equal), ``make eco-final``
     - spares connected, 23 nets routed again on Metal1 to Metal4; no marker, antenna or wiring fault
     - +0.535
     - 0
     - +0.126
     - 0
     - 0
     - 9 spares used, no cell added or moved
     - ``release_1_3.rst``
   * - E2
     - release 1.3 ECO, ``signoff run signoff/fusilier_eco.toml --record``, and the own steps on the ECO layout
     - whole sign-off of the ECO, SIGNOFF PASS 31 checks; frozen 14 of 14, 26 nets routed again; every own step passed
     - +0.535
     - 0
     - +0.126
     - 0
     - 0
     - 40,393 synthesized cells, 66.5 mW
     - ``release_1_3.rst``
   * - W15
     - releases 1.2 and 1.3, commit 13e996a, clean checkout, ``--release``
     - release 1.2 SIGNOFF PASS 31 checks; the ECO SIGNOFF FAIL on its three planted bench faults (fault copies inherited the sub-make's variables); 54 of 55 steps passed
     - +0.535
     - 0
     - +0.126
     - 0
     - 0
     - 39,823 and 40,393 cells
     - ``signoff.rst``, ``release_1_3.rst``
   * - W16
     - release 1.3, commit 8a26f2a, ``make signoff-eco SIGNOFF_FLAGS=--release`` on W15's build
     - ECO SIGNOFF PASS 32 checks (faults 4 of 4, record 20 of 20); own steps 29 passed, 0 failed
     - +0.535
     - 0
     - +0.126
     - 0
     - 0
     - 40,393 cells, 66.5 mW
     - ``release_1_3.rst``
   * - W17
     - releases 1.2 and 1.3, commit 8a26f2a, clean checkout, ``--release``
     - SIGNOFF PASS for both, 31 and 32 checks (faults 13 of 13 and 4 of 4, record 20 of 20 each); own steps 56 passed, 0 failed
     - +0.535
     - 0
     - +0.126
     - 0
     - 0
     - 39,823 and 40,393 cells, 66.5 mW
     - ``signoff.rst``, ``release_1_3.rst``
   * - F1
     - release 1.3's final layout (W17's build of commit 8a26f2a) timed by
       sign-off's slack check in ``func150``
     - slack check, FAIL: 120 of 11,627 endpoints miss, TNS -5.75 ns
     - -0.299
     - -5.75
     - +0.126
     - 0
     - 0
     - 40,393 cells
     - ``release_1_4.rst``
   * - F2
     - synthesis at 6.666 ns (``func150``), flow unchanged but for the
       constraints
     - final; sign-off slack, clocks, electrical and constraint checks pass
     - +0.261 (+0.208 with fill)
     - 0
     - +0.134
     - 1 track on 1 edge
     - 0
     - 40,727 cells
     - ``release_1_4.rst``
   * - F3
     - F2 with the SRAM read registers at their data pins
     - final; sign-off slack and routing pass
     - +0.160
     - 0
     - +0.109
     - 1 track on 1 edge
     - 0
     - 40,727 cells
     - ``release_1_4.rst``
   * - F4
     - F3 with setup repair priced at 20% of area per 1% of period
     - final; sign-off slack, routing, clocks and electrical pass; fill timing 36 of 36 figures at least 0
     - +0.264 (+0.171 with fill)
     - 0
     - +0.117 (+0.105 with fill)
     - 2 tracks on 2 edges
     - 0
     - 40,727 cells
     - ``release_1_4.rst``
   * - F5
     - F4 with the read registers 20 um from their pins
     - final; routed repair stalled at +0.145 ns of flow slack
     -
     -
     -
     - 1 track on 1 edge
     - 0
     - 40,727 cells
     - ``release_1_4.rst``
   * - F6
     - F5 with setup repair at placement and after the tree aiming at 0.3 ns
     - final; sign-off slack, clocks and electrical pass
     - +0.315
     - 0
     - +0.087
     - 0
     - 0
     - 40,727 cells
     - ``release_1_4.rst``
   * - W18
     - release 1.4, commit 7e22118, ``make signoff SIGNOFF_FLAGS=--record``
     - whole sign-off, SIGNOFF PASS 30 checks (faults 16 of 16), record written; own steps 31 passed, 0 failed
     - +0.315 (+0.223 with fill)
     - 0
     - +0.087 (+0.095 with fill)
     - 0
     - 0
     - 40,701 cells, 66.38 mW
     - ``release_1_4.rst``
   * - W19
     - release 1.4, commit 2fb7512, clean checkout, ``--release``
     - whole sign-off, SIGNOFF PASS 31 checks (lock 3 of 3, record 20 of 20, faults 16 of 16); own steps 31 passed, 0 failed, 42 min
     - +0.315 (+0.223 with fill)
     - 0
     - +0.087 (+0.095 with fill)
     - 0
     - 0
     - 40,701 cells, 66.38 mW
     - ``release_1_4.rst``
   * - N0
     - derivative (``fusilier128``), 42,672 cells, release 1.4's flow
     - global route +0.177; detailed routing stopped after 150 iterations on one Metal2 marker at a tie wire past the inner SRAM
     -
     -
     -
     - 2 tracks on 2 edges
     - 1
     - 42,672 cells
     - ``release_1_5.rst``
   * - N1
     - N0 with the outer SRAMs' tie cells held in their pin channels
     - final; sign-off slack passes
     - +0.007
     - 0
     - +0.111
     - not known (0 at first, taken back)
     - 0
     - 42,672 cells, 52.4% utilization
     - ``release_1_5.rst``
   * - N2
     - N1 with setup repair at placement and after the tree aiming at 0.5 ns
     - final; sign-off slack, routing and electrical pass
     - +0.127
     - 0
     - +0.107
     - 16 tracks on 14 edges, all with free tracks (0 at first, taken back)
     - 0
     - 42,986 cells, 53.5% utilization
     - ``release_1_5.rst``
   * - N3
     - N2 with the tree's skew bounded to 0.2 ns, router on 6 threads
     - detailed route; routed -0.246 before repair, stopped
     -
     -
     -
     - 0
     -
     - 42,986 cells
     - ``release_1_5.rst``
   * - B1
     - base with the bank scope in its names, release 1.4's flow
     - final; sign-off slack passes
     - +0.297
     - 0
     - +0.111
     - 0
     - 0
     - 40,727 cells
     - ``release_1_5.rst``
   * - B2
     - B1 with the tie cells held in the pin channels (the head)
     - final; sign-off slack passes
     - +0.296
     - 0
     - +0.137
     - 0
     - 0
     - 40,727 cells, 46.0% utilization
     - ``release_1_5.rst``
   * - W20
     - release 1.5 base (``fusilier``), commit 3910c3c, its steps of ``make signoff`` with ``--record``
     - whole sign-off, SIGNOFF PASS 30 checks (faults 16 of 16), record written; own steps 27 passed, 0 failed
     - +0.296 (+0.202 with fill)
     - 0
     - +0.137 (+0.125 with fill)
     - 0
     - 0
     - 40,701 cells, 66.70 mW
     - ``release_1_5.rst``
   * - W21
     - release 1.5 derivative (``fusilier128``), commit 097b7e0, ``--record``
     - whole sign-off, SIGNOFF FAIL: GatPoly density 14.6% (GFil.g) and a planted fault in the base's bench only
     - +0.127
     - 0
     - +0.107
     - 0
     - 1 (GFil.g)
     - 42,960 cells, 67.43 mW
     - ``release_1_5.rst``
   * - W23
     - release 1.5 derivative, commit 6861dbc, ``--record``, the fill tile with a 4.0 um GatPoly bar
     - whole sign-off, SIGNOFF PASS 30 checks (faults 16 of 16), record written
     - +0.127
     - 0
     - +0.107
     - 0
     - 0
     - 42,960 cells, 67.43 mW
     - ``release_1_5.rst``
   * - B3
     - release 1.4's synthesis again at its commit 2fb7512
     - synthesis; SHA-256 da008e97..., the head's base netlist without the bank scope in its names
     -
     -
     -
     -
     -
     - 40,701 cells
     - ``release_1_5.rst``
   * - W24
     - release 1.5, both levels, commit 2a6f3e0, ``--release``
     - whole sign-off, SIGNOFF PASS 31 checks for each level; own steps 60 passed, 1 failed: the derivative's core clock skew 0.524 ns against 0.45 ns
     - +0.296 base, +0.127 derivative
     - 0
     - +0.137 base, +0.107 derivative
     - base 0; derivative 16 tracks on 14 edges, all with free tracks
     - 0
     - 40,701 and 42,960 cells
     - ``release_1_5.rst``
   * - N4
     - derivative, tree built again on W24's placement with skew bounds of 0.2, 0.1 and 0.3 ns without ``-no_tree_balance``
     - clock tree; skew 0.348, 0.266 and 0.541 ns by the clock report
     - -0.038, -0.087, -0.068 after the tree's repair
     -
     -
     -
     -
     - 42,960 cells
     - ``release_1_5.rst``
   * - N5
     - derivative with the skew bound of 0.2 ns
     - final; sign-off slack fails
     - -0.232 (flow, after the routed repair)
     -
     - +0.369 (flow)
     - 12 tracks on 12 edges
     - 0
     - 42,960 cells
     - ``release_1_5.rst``
   * - N6
     - derivative with the skew bound of 0.25 ns
     - final; sign-off slack, electrical and clocks pass; skew 0.342 ns
     - +0.119
     - 0
     - +0.098
     - 7 tracks on 6 edges
     - 0
     - 42,960 cells
     - ``release_1_5.rst``
   * - W26
     - release 1.5, both levels, commit e0abd6f, ``--release``; the derivative at the skew bound of 0.25 ns
     - whole sign-off, SIGNOFF PASS 31 checks for each level (record 20 of 20, faults 16 of 16); own steps 61 passed, 0 failed; derivative skew 0.342 ns
     - +0.296 base, +0.119 derivative (+0.202 and +0.049 with fill)
     - 0
     - +0.137 base, +0.098 derivative
     - base 0; derivative 7 tracks on 6 edges, all with free tracks
     - 0
     - 40,701 and 42,960 cells, 66.70 and 67.34 mW
     - ``release_1_5.rst``
   * - E1 to E3
     - release 1.6's RTL with three sets of elastic-buffer thresholds
     - RTL benches
     -
     -
     -
     -
     -
     - E1 fails the crossing probes, E2 the locked bench, E3 passes both
     - ``release_1_6.rst``
   * - S4
     - release 1.6's RTL, one draw
     - synthesis
     -
     -
     -
     -
     -
     - 43,103 cells for the derivative (43,077 by sign-off's count), 40,735
       for the base
     - ``release_1_6.rst``
   * - S5
     - S4 with three draws, the best kept by synthesis's estimate
     - synthesis
     -
     -
     -
     -
     -
     - derivative seed 1, 42,918 cells (42,892); base seed 0, 40,735
     - ``release_1_6.rst``
   * - N7
     - S5, derivative
     - detailed routing stopped on a guide of a removed net (GRT-0234)
     - +0.143 (global route)
     -
     - +0.101 (global route)
     - 1 track on 1 edge
     -
     - 42,918 cells
     - ``release_1_6.rst``
   * - N8, B4
     - S5, guides written again after the hold repair
     - final; sign-off slack fails
     - -0.068 derivative, -0.098 base
     - -0.34, -0.97
     - +0.101, +0.143
     - derivative 2 tracks on 2 edges; base none
     - 0
     - 42,918 and 40,735 cells
     - ``release_1_6.rst``
   * - N10, B5
     - N8 and B4 with the repairs closing every reachable end
     - final; sign-off slack; N10 fails with the fill (-0.032 on chain 2's
       scan link)
     - +0.030 derivative, +0.178 base
     - 0
     - +0.100, +0.110
     - derivative 2 tracks on 2 edges; base none
     - 0
     - 42,918 and 40,735 cells
     - ``release_1_6.rst``
   * - N9
     - N10 with a placement margin of 0.7 ns
     - final; sign-off slack fails
     - -0.005
     -
     - +0.071
     - none
     - 0
     - 42,918 cells
     - ``release_1_6.rst``
   * - N11
     - the derivative's seed-0 netlist with the repairs of N10
     - final; sign-off slack
     - +0.140
     - 0
     - +0.085
     - none
     - 0
     - 43,103 cells, over the goal
     - ``release_1_6.rst``
   * - N12
     - N10 with a buffer of its own on each scan input
     - final; sign-off slack; timing with the fill passes
     - +0.075 (+0.010 with the fill)
     - 0
     - +0.076 (+0.079 with the fill)
     - 3 tracks on 2 edges
     - 0
     - 42,918 cells
     - ``release_1_6.rst``
   * - W27
     - release 1.6, both levels, ``--record``, layouts at commit ac234f7,
       resumed at b77ccb8
     - derivative: whole sign-off, SIGNOFF PASS 30 checks, record written;
       own clock report fails (skew 0.543 ns). Base: sign-off's slack,
       clock and electrical checks only; slack fails
     - +0.075 derivative (+0.010 with fill); -0.016 base
     - 0 derivative; -0.03 base
     - +0.076 derivative; +0.129 base
     - derivative 3 tracks on 2 edges; base none
     - 0
     - 42,892 and 40,735 cells; derivative 66.74 mW
     - ``release_1_6.rst``
   * - CI17
     - ``.ci/run`` on a clean clone of commit b77ccb8, empty home, beside W27
     - CI, 38 passed, 0 failed, 1,017 s
     -
     -
     -
     -
     -
     -
     - ``release_1_6.rst``
   * - CI18
     - ``.ci/run`` on a clean clone of commit b3e1293, empty home
     - CI, 38 passed, 0 failed, 903 s
     -
     -
     -
     -
     -
     -
     - ``release_1_6.rst``
   * - U1
     - W27's routed databases, ECO stage with scan input buffers, lone
       launch registers and late gated groups
     - ECO stage (flow's extraction); the derivative's stopped on a chain
       whose first flop is on the pad's net
     - base +0.042 (flow)
     -
     -
     -
     -
     -
     - ``release_1_6.rst``
   * - U2
     - U1 with early capture groups
     - ECO stage (flow's extraction)
     - base +0.110, derivative +0.005 (flow)
     -
     -
     -
     -
     - core clock skew 0.358 and 0.343 (flow's extraction)
     - ``release_1_6.rst``
   * - U3
     - U2 with the scan input nets left to repair
     - ECO stage (flow's extraction)
     - base +0.110, derivative +0.005 (flow)
     -
     -
     -
     -
     -
     - ``release_1_6.rst``
   * - U4
     - U3 with buf_16 scan input buffers (commit dc8b4f0)
     - ECO stage (flow's extraction)
     - base +0.160, derivative +0.010 (flow)
     -
     -
     -
     -
     -
     - ``release_1_6.rst``
   * - W28
     - release 1.6, both levels, ``--record``, commit dc8b4f0, rebuilt from
       the ECO stage on W27's build
     - both levels: whole sign-off, SIGNOFF PASS 30 checks, records
       written; 64 of 65 steps pass, the derivative's ``views-check``
       fails (0.011 ns)
     - +0.132 base (+0.006 with fill); +0.117 derivative (+0.074 with fill)
     - 0
     - +0.128 base (+0.071 with fill); +0.109 derivative (+0.111 with fill)
     - derivative 3 tracks on 2 edges; base none (W27's global route)
     - 0
     - 40,709 and 42,892 cells; 67.20 and 66.75 mW
     - ``release_1_6.rst``
   * - CI19
     - ``.ci/run`` on a clean clone of commit a041264, empty home
     - CI, 38 passed, 0 failed, 835 s
     -
     -
     -
     -
     -
     -
     - ``release_1_6.rst``
   * - D1
     - release 1.6's and release 1.7's pad ring, macros and grid streamed
       without standard cells, ``flow/gds_check.py``
     - GDS check: old ring Cnt.b at 4 joints and TM2.bR twice; new ring
       clean
     -
     -
     -
     -
     - old 330, new 0 (own check)
     -
     - ``release_1_7.rst``
   * - W29
     - release 1.7, both levels, ``--record``, commit 635b01d, from
       synthesis
     - derivative: whole sign-off, SIGNOFF PASS 30 checks; base: sign-off
       stopped on the lock (W30); 65 of 69 steps pass, the derivative's
       ``fill-timing`` and ``views-check`` fail
     - +0.025 derivative (-0.020 with fill)
     - 0
     - +0.111 derivative (+0.106 with fill)
     - base 3 tracks on 3 edges, derivative 1 track on 1 edge
     - 0
     - 40,709 and 42,892 cells; 46.67% and 53.33%; 66.71 and 67.20 mW
     - ``release_1_7.rst``
   * - T1
     - a second routed setup repair on a copy of W29's derivative ECO
       database
     - ECO stage (flow's extraction)
     - -0.090 to -0.080 (flow)
     - -0.42 to -0.32 (flow)
     -
     -
     -
     -
     - ``release_1_7.rst``
   * - W30
     - the base's sign-off at commit 0ef0e86 on W29's layout, ``--record``
     - whole sign-off, SIGNOFF PASS 30 checks; the steps that read its
       output pass
     - +0.228 (+0.156 with fill)
     - 0
     - +0.111 (+0.096 with fill)
     - (W29)
     - 0
     - 40,709 cells; 66.71 mW
     - ``release_1_7.rst``
   * - CI20
     - ``.ci/run`` on a clean clone of commit 635b01d, empty home
     - CI, 38 passed, 0 failed, 1,190 s (beside W29)
     -
     -
     -
     -
     -
     -
     - ``release_1_7.rst``
   * - CI21
     - ``.ci/run`` on a clean clone of commit affb983, empty home
     - CI, 38 passed, 0 failed, 604 s
     -
     -
     -
     -
     -
     -
     - ``release_1_7.rst``
   * - D2
     - release 1.7's GDS of both levels, ``flow/gds_check.py`` on the four
       pad rows cut out whole
     - GDS check: Pad.d1R at every bond pad, 26 markers a row, nothing else
       counted
     -
     -
     -
     -
     - 104 a level (own check)
     -
     - ``release_1_8.rst``
   * - L1
     - W29's derivative netlist and pads, setup repair rebuilding cones of
       logic on the placement and after the tree
     - ECO stage (flow's extraction)
     - +0.067 (flow; W29 -0.090)
     - 0
     - +0.246 (flow)
     - 2 tracks on 2 edges
     - 0
     - 42,892 cells
     - ``release_1_8.rst``
   * - L2
     - W29's derivative, timing-driven placement over 30% of the ends
     - clock tree
     - +0.063 (placement parasitics)
     -
     - +0.019
     -
     -
     -
     - ``release_1_8.rst``
   * - L3
     - W29's derivative, no register spreading in placement
     - clock tree
     - +0.162 (as W29)
     -
     - +0.103
     -
     -
     -
     - ``release_1_8.rst``
   * - L4
     - W29's derivative, placement timed against the tree's latency
     - clock tree
     - +0.141
     -
     - +0.102
     -
     -
     -
     - ``release_1_8.rst``
   * - L5
     - W29's derivative, tree-stage repair without placing again
     - clock tree
     - +0.162 (as W29)
     -
     - +0.103
     -
     -
     -
     - ``release_1_8.rst``
   * - Y1
     - the derivative synthesized with the base's operator forms
     - synthesis
     - (no operator matched)
     -
     -
     -
     -
     - 42,918 cells by synthesis's count, as W29
     - ``release_1_8.rst``
   * - Q1
     - the derivative with the bond pads moved and cones rebuilt, router on
       6 threads
     - GDS, GDS check, sign-off ``routing`` and ``lvs``
     - -0.091 (flow)
     - -0.15 (flow)
     - +0.341 (flow)
     -
     - 0; GDS check clean
     - 42,892 cells
     - ``release_1_8.rst``
   * - Q2
     - Q1 on 8 threads
     - clock tree
     - +0.090 (as Q1)
     -
     - +0.108
     -
     -
     -
     - ``release_1_8.rst``
   * - Q3
     - Q2 with the repair at high effort
     - final; sign-off ``equiv`` and ``rtl``
     - +0.329 (flow)
     - 0
     - +0.350 (flow)
     - 1 track on 1 edge
     - 0
     - 42,892 cells
     - ``release_1_8.rst``
   * - Q4
     - the base with the bond pads moved, repair as in release 1.7
     - ECO stage
     - +0.043 (flow)
     - 0
     - +0.417 (flow)
     - 1 track on 1 edge
     - 0
     - 40,709 cells
     - ``release_1_8.rst``
   * - Q5
     - Q4 with cones rebuilt and the repair at high effort
     - ECO stage
     - +0.385 (flow)
     - 0
     - +0.404 (flow)
     - none
     - 0
     - 40,709 cells
     - ``release_1_8.rst``
   * - W31
     - release 1.8, both levels, ``--record``, commit 7e5cfd9, from
       synthesis
     - whole sign-off at both levels, SIGNOFF PASS 30 checks each; 65 of
       69 steps pass, three own steps mended and passed after it, the
       derivative's ``views-check`` fails
     - +0.345 base (+0.142 with fill), +0.304 derivative (+0.250 with fill)
     - 0
     - +0.135 base (+0.106 with fill), +0.092 derivative (+0.077 with fill)
     - base none, derivative 1 track on 1 edge
     - 0
     - 40,709 and 42,892 cells; 45.87% and 52.29%; 66.90 and 66.78 mW
     - ``release_1_8.rst``
   * - CI22
     - ``.ci/run`` on a clean clone of commit 6e9adc1, empty home
     - CI, 38 passed, 0 failed, 710 s (beside W31)
     -
     -
     -
     -
     -
     -
     - ``release_1_8.rst``
   * - CI23
     - ``.ci/run`` on a clean clone of commit 7c0e220, empty home
     - CI, 38 passed, 0 failed, 522 s
     -
     -
     -
     -
     -
     -
     - ``release_1_8.rst``
   * - W32
     - the base's sign-off at commit e808c83 on W31's layout, ``--release``
     - whole sign-off, SIGNOFF PASS 31 checks (lock, record 20 of 20,
       faults 17 of 17)
     - (W31)
     - 0
     - (W31)
     - (W31)
     - 0
     - 40,709 cells; 66.90 mW
     - ``release_1_8.rst``
