Detailed routing and routed ECO
===============================

The route stage starts from the global-route database of the clock-tree
run. It repairs antennas on the global routes with diodes, fills the rows
with plain fill cells (no decap) and routes signals on Metal1 to Metal5.
Two ECO stages then repair the routed database on extracted wires, in
``func`` and then in ``shift``, and the final stage writes the DEF,
database and netlist. The runs below were read in this order. Sign-off
figures come from ``signoff run --only`` on the final DEF of each run.

Run R1: supply pad vias
-----------------------

The first route closed its signal nets with no marker, but the router's
check found 36 on VSS, all on TopVia2 beside the three N and S ground
pads::

    18  Cut Short    net:VSS  TopVia2
    18  Cut Spacing  net:VSS  TopVia2
    (592.35, 347.53) ... (1954.05, 358.23)

Each of these pads reaches the ring through a 12 um TopMetal1 stub and a
12 x 12 um via to the TopMetal2 ring. Where a TopMetal1 strap of the core
grid meets the ring under the stub, the grid has its own via there, and the
two cut arrays overlapped. The grid stage now removes the strap's via where
the stub's via covers it. The supply feed points moved by up to 14.5 um
along their pads, and the sign-off configuration follows them.

Run R2: SRAM outputs, and hold in shift mode
--------------------------------------------

R2 routed with no marker. Sign-off on its DEF, without any routed repair
(run S5):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func, slow
     - -0.097 ns, one endpoint (``u_regs.read_addr[0]`` to ``resp_data[6]``)
   * - hold, shift, slow / typical / fast
     - -0.339 / -0.250 / -0.212 ns, 30 endpoints, ``u_spi.response`` to
       ``u_spi.tx_shift``
   * - capacitance, func, slow
     - 49 SRAM data outputs over 64 fF, worst 127 fF
   * - slew, func, slow
     - 3 SRAM data inputs over 0.595 ns, worst 1.03 ns

In ``shift`` the SPI clock comes from the ``core_clk`` pad through its test
multiplexer, so the response word, launched on the core tree, and the shift
register, on the later SPI tree, form a hold path that ``func`` times as a
bounded crossing. No stage had repaired hold against the ``shift``
constraints.

The output loads came from placement. The read register of
``u_ffe_bank1.A_DOUT[27]`` sat at y = 1665 um, under the inner SRAM, and its
wire ran 170 um round that SRAM to the pin at y = 1836 um. The pin channels
carried a 40% partial blockage, and the legalizer takes such a blockage as
a full one (a test with the blockages removed before legalization passed,
one with them left failed on 283 cells), so no cell could stay in a
channel.

Runs R3 to R5: read registers in the pin channels
-------------------------------------------------

The registers on each outer SRAM's data outputs are now held in its pin
channel by an inclusive region, and the channel blockages are removed after
global placement.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - detailed route
   * - R3
     - regions, blockages kept
     - not reached: legalization failed on 283 cells
     -
   * - R4
     - blockages removed after global placement
     - 43 tracks over on 29 edges, at the N channel's ends
     - 1 marker, 214 antenna violations, 1 wiring fault
   * - R5
     - pin channel 60 um wide in place of 40 um
     - 4 tracks over on 4 edges, all with free tracks
     - no marker, no antenna violation, no wiring fault

With the registers in the channel, every wire of the outer row leaves
through the two ends of the channel, and the 40 um channel ends overflowed.
The 60 um channel gives them half as many tracks again. The four remaining
edges exceed the capacity that global route keeps after its reserve for pin
access by one track each; detailed routing closed on them.

Runs E1 and E2: routed ECO
--------------------------

The router's own routed repair stopped with an internal error (an index one
past its 429 rows) in both of two tries, also with the pads' nets kept from
it, so the ECO stages use the plain commands: fill out, incremental global
route, repair, legalization, incremental detailed route, fill back in.

The router's extraction counts the bond pad's six-layer pin stack as
1.62 pF of wire on every port net, against 0.23 pF at sign-off. Its own
timing of the scan inputs ``adc_data[3:0]`` into the chain heads therefore
reads -2.28 ns at the slow corner where sign-off reads +1.12 ns, and the ECO
stages are judged by sign-off's figures.

E1 repaired limits, setup and hold in ``func`` and hold in ``shift`` (95 and
101 hold buffers). Sign-off (run S6) passed setup and hold everywhere, but
two data inputs of ``u_ffe_bank1`` now broke the slew limit, worst 1.085 ns:
a hold buffer (``sg13g2_buf_1``) had gone in 190 um from the pin. E2 runs
limit repair again after each hold repair.

.. list-table:: Sign-off after E2 (run S7)
   :header-rows: 1

   * - check
     - result
   * - slack
     - 42 of 42 items, worst setup +0.351 ns, worst hold +0.107 ns
   * - electrical
     - 19 of 19 items
   * - clocks
     - 19 of 19 items

Not run on these databases: DRC and LVS, which need the GDS, and the
workload power, drop and function checks, which are in the whole sign-off
run.
