Layout at the 2,240 um outline
==============================

The die went from 2,340 um with 85 um pad slots to 2,240 um with the 80 um
pad cells abutted. The core shrank from 1,620 x 1,617.84 um to
1,519.68 x 1,515.78 um, and the scripts placed the stacks, regions and grid
by query without other change. We judged each run at global route, on the
netlist of the frozen RTL (runs F1 to F6), then on the RTL with the fixes
of review rows 17 and 18 (run F7). Overflow counts tracks over the capacity
that global route keeps after its reserve for pin access. Every edge listed
had free tracks.

Run F1: the first placement
---------------------------

The stock settings of W2 overflowed on 127 edges::

    [INFO GRT-9010] 136 gcell edges exceed the adjusted capacity by 142 tracks; all have free tracks.
    Vertical 1828.8 439.2  capacity:18 usage:20
    nets: u_core.u_burst.*, u_core.u_training_ram.rdata[*], u_core.u_burst.history[*]

54 of the edges lay in the E pad channel beside the end of the S stack. The
placer had spread burst-controller logic into the S pad channel behind the
DFE bank, and its wires to the training store had to run round the end of
the stack. The rest sat in the centre over the register file and the
profile unit, where the SRAM read words and every setting meet.

Runs F2 to F6
-------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks on edges)
     - slow setup after hold repair (ns)
   * - F1
     - W2's settings at 2,240 um
     - 142 on 127
     - +0.578
   * - F2
     - 20% blockage behind each stack in the pad channel, for global
       placement; placement density 0.68
     - 59 on 48
     - +0.465
   * - F3
     - F2 and one site of padding on the register file
     - 56 on 51
     - +0.638
   * - F4
     - F3 with two sites on the register file and one on the profile unit,
       40% blockage on the exit of each pin channel beside the shorter row,
       placement target 0.85 of the tracks, 40% kept back on Metal2 and
       Metal3
     - 5 on 5
     - +0.564
   * - F5
     - F4 with the exit blockage 60 um deeper
     - 7 on 6
     - +0.444
   * - F6
     - F4 with upright TopMetal1 straps every 50.4 um in place of 25.2 um
     - 2 on 2
     - +0.519

We also read single changes from F3: 45% kept back (43 on 36), a placement
target of 0.85 alone (47 on 37), 40% kept back alone (25 on 20), 45% with
the target of 0.85 (32 on 29), 40% with the target of 0.85 (14 on 12), and
that with F4's padding (6 on 4). F5 gained nothing and was dropped.

After F4 the edges with a capacity of 10 in place of about 20 stood on the
columns of the upright straps, whose via stacks to every rail take Metal2
to Metal4 tracks. The drop of W2 used 0.2% of its 1.6%, so F6 halves the
straps. Its drop and current density are measured in run W3.

Run F7: the fixed RTL
---------------------

The netlist with the recentring lookahead and the new first RLS step has
46,513 cells (48,477 before). At global route::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    Vertical (1036.8, 1548.0) capacity:19 usage:20
    Vertical (1044.0, 1548.0) capacity:10 usage:11
    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow        0.575       0.00      0.209       0.00
    fast        2.198       0.00      0.100       0.00

Both edges lie under the SE corner of the N stack's inner row, where the
FFE bank's read words leave the pin channel's exit and turn past the end of
the shorter row, next to an upright strap. They stay open.

The clock tree of F4 gave a core-clock insertion of 2.300 ns and a skew of
0.438 ns at the slow corner (1.144 and 0.314 ns fast). The earliest sink is
the falling-edge ``dec_clk`` register in front of the decision pads, close
to the clock pad at the SW corner, and the latest the DFE bank's read
registers in the S stack's pin channel at the SE end.

Runs F8 to F15: the last two edges
----------------------------------

F7's two edges had a capacity of 19 and 10 tracks against about 20
elsewhere. The second holds the via stacks of the upright VSS strap at
x = 1,046.4 um, 10 um east of the N inner row's SE corner, where rows start
again after the halo. The FFE bank's read words leave the pin channel's exit
there and turn west past the end of the row. The S stack's exit corner at
x = 1,382.88 um had a column 8.9 um from it as well.

F8 moves the straps by half their spacing (offset 18.6 um in place of
6.0 um), so that the columns next to both corners stand over the macros,
where rows are cut and no stack is dropped, or about 22 um away. The edges
under the N corner cleared, and one edge beside the W inner row's pin edge
went a track over. There the snapshot unit's write and read words pack the
strip in front of its buffer, so F9 pads the three snapshot units by one
site. F9 reached global route with no overflow, but its detailed route
stopped on a TopMetal1 spacing marker on VSS at (1,841.7, 346.9): a shifted
strap stood 1.3 um from the stub of the second S VSS pad. The stub now
either merges with a strap of its own net or keeps 3 um from it, and its
feed point moves from x = 1,863.5 to 1,851.0 um (F11). That small change
gave one edge a track over again, under the N corner.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow after hold repair
     - WNS at global route
   * - F7
     - straps at offset 6.0 um
     - 2 on 2 (N corner)
     - +0.575
   * - F8
     - straps at offset 18.6 um
     - 1 on 1 (W inner row, pin edge)
     - +0.478
   * - F9
     - F8 with the snapshot units padded by one site
     - 0
     - +0.548
   * - F10
     - F9 with the straps at offset 12.0 um
     - 2 on 2 (N exit, centre)
     - +0.559
   * - F11
     - F9 with the stub kept clear of same-net straps
     - 1 on 1 (N corner)
     - +0.548
   * - F12
     - F11 with the exit blockages 40 um deeper toward the centre
     - 1 on 1 (centre)
     - +0.482
   * - F13
     - F11 with the exit blockages 80 um deeper
     - 10 on 10 (centre)
     - +0.561
   * - F14
     - F11 with the placement's routability target at 0.80
     - 1 on 1 (N corner)
     - +0.456
   * - F15
     - F11 with placement density 0.64 in place of 0.68
     - 0
     - +0.576

Deeper exit blockages push the FFE logic into the centre, which then
overflows. A lower routability target left the same edge. F15 spreads the
cells to 0.64 and ends with no overflow after the incremental hold repair,
both with and without the stub change, and detailed routing closes with no
marker and no antenna violation. Sign-off's timing alone (``--only slack``)
on F15 gave a setup slack of +0.484 ns and a hold slack of +0.090 ns, against
+0.210 and +0.075 ns on F7. F15's settings are those of run W5.

Not run on F8 to F14: detailed routing (except F9's, which stopped) and
sign-off. We did not try further offsets or densities.

Detailed routing
----------------

The first detailed route of F6 (run R6) closed with one marker and 199
nets over the antenna ratio, up to 1,289 against 200 on Metal4 and Metal5.
Global route warned that its guides differ in 8,694 places from the routes
built from them, so the repair on global routes had found only 8. The
route stage now checks antennas on its own wires, adds diodes and routes
again (one round: 199 nets, then 0). The marker, a Metal2 spacing between
the tie-high net of ``u_snapshot_ram0`` pin ``A_BM[23]`` and the net on
``A_DOUT[23]`` next to it, stayed through two rounds of routing those nets
anew. On F7 the route closed with no marker and no antenna violation; the
router's wiring check lists one loop on a Metal1 net of the RLS
multipliers.

Not run on F1 to F6: detailed routing except R6, and sign-off.
