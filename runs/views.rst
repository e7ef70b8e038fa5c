Hand-off views
==============

The views are written from the layout built on this branch, whose flat
timing of the arc below is W8's 13.385 ns, with sign-off's extracted
parasitics (``signoff run signoff/fusilier.toml --only parasitics``, 3 of
3 items passed). The runs below are V1, the measurements on the slow timing model,
V2, ``make views views-check`` at the end of the work, and H1, the
abstract's clearance on TopMetal2 for release 1.2.

Run V1: the slow model's ``spi_miso`` arc
-----------------------------------------

``views-check`` fails on one arc of the slow model::

    spi_miso     spi_sclk  late   rise     13.385    13.396    +0.011
    FAIL 1 of 16 arcs differ from flat timing by more than 0.01 ns, corner slow_1p08V_125C

We measured where the 0.011 ns comes from, in the same session as the
flat timing, with the slow SPEF of the views:

* The check evaluates the arc exactly on an index point. The writer's
  table for this arc has slews of 0, 1.2 and 2.333 ns and loads of 0, 7
  and 10 pF. The model instance sees an ideal input slew and the 10 pF
  board load, so no interpolation or extrapolation is involved.
* The derate step is exact. Flat timing is 13.38535 ns with the
  constraints' derates and 12.74795 ns without them, a ratio of 1.050000,
  and ``flow/views.tcl`` multiplies the writer's late clock-to-output
  tables by the same 1.05.
* The writer's own table, before the derate step, is already 0.01041 ns
  above flat timing without derates, and by the same amount at all nine
  points of the table (below). Scaled by 1.05 this is the 0.011 ns of the
  check.
* The output pad's part of the arc matches. The steps of the table along
  its load axis equal those of flat timing (4.664 ns from 0 to 7 pF, 1.993
  ns from 7 to 10 pF), so the 4 mA pad's delay into the board load is
  carried correctly.
* The excess is not on the flat worst path. With every delay on that path,
  clock-to-output of ``bit_count[0]`` included, fixed to the flat timer's
  value by ``set_assigned_delay``, the writer's table is unchanged at
  +0.01041 ns. At the fast corner, fixing the slews of every pin of the
  path's cells moved both by the same 0.00008 ns.
* The model's constraints do not cause it. Copies without the crossing
  exceptions, without clock uncertainty, without the board loads, or with
  the SPI clock alone gave the same excess (fast corner, +0.00251 ns each
  time). With ideal clocks the slow excess falls to +0.00327 ns on the rise
  arc and to 0 on the fall arc.
* Only the late clock-to-output arcs carry it. In V2 the early arcs of both
  outputs lie within 0.002 ns, while the late arcs are +0.005 to +0.011 ns
  at the slow corner and up to +0.003 ns at the others.
* At the fast corner the excess moves in steps while flat timing moves
  smoothly. When the clock-to-output delay of ``bit_count[0]`` is set to
  1.8 ns and then 2.0 ns, flat timing rises by exactly 0.2 ns, but the
  writer's excess jumps from +0.00251 to +0.00463 ns.

.. list-table:: Slow model, ``spi_sclk`` to ``spi_miso`` late rise, writer's table against flat timing without derates (ns)
   :header-rows: 1

   * - input slew
     - 0 pF
     - 7 pF
     - 10 pF
   * - 0
     - 6.10089 / 6.09048
     - 10.76492 / 10.75451
     - 12.75836 / 12.74795
   * - 1.2
     - 6.12166 / 6.11125
     - 10.78570 / 10.77529
     - 12.77913 / 12.76872
   * - 2.333
     - 6.13500 / 6.12459
     - 10.79903 / 10.78862
     - 12.79247 / 12.78206

The flat path, slow corner, with derates (``report_checks -fields {slew
cap input}``)::

         Cap     Slew    Delay     Time   Description
       0.244    0.000    0.000    0.000 ^ spi_sclk (in)
                0.044    0.001    0.996 ^ u_core.u_spi.bit_count[0]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
       0.020    0.128    0.407    1.402 v u_core.u_spi.bit_count[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
       0.171    0.550    0.672    3.942 ^ u_core.u_spi._326_/X (sg13g2_mux2_2)
                0.746    0.060    4.002 ^ pad_spi_miso/c2p (sg13g2_IOPadOut4mA)
      10.000   14.166    9.384   13.385 ^ pad_spi_miso/pad (sg13g2_IOPadOut4mA)

The excess is therefore made inside the model writer's own search of the
late clock-to-output arrivals, which adds a constant to every table point
that the flat timer does not see on any path. Nothing in the project's
inputs that we changed (index points, derate step, constraints) removes
it, and the writer has no option that bears on it. The tolerance stays at
0.01 ns and ``views-check`` keeps failing on this arc. The arc is
pessimistic, so a top level that reads the model is not misled into a
false pass.

Run V2: views and checks
------------------------

``make views views-check PNR_THREADS=4
VIEWS_SPEF_DIR=build/signoff_parasitics/parasitics`` on the same layout. The abstract now gives each of the 80 bond pads as a pin on
TopMetal2 and keeps the TopMetal2 obstruction 2 um (the layer's minimum
spacing) away from it::

    abstract: 160 pin shapes cut out of the obstructions
    abstract: 80 bond-pad pins on TopMetal2, cleared by 2.0 um
    abstract: 66 port pins, outline and obstructions

Each corner's check:

.. code-block:: text

    slow_1p08V_125C:
    abstract: 66 ports, each with a pin
    abstract: 80 bond-pad pins on TopMetal2, each clear of obstructions by the layer's spacing
    abstract: obstructions on 7 layers, clear of 80 pin shapes, over all other occupied area
    dec_data[0]  core_clk  late   rise      8.003     8.009    +0.007
    spi_miso     spi_sclk  late   rise     13.385    13.396    +0.011
    spi_miso     spi_sclk  late   fall     13.037    13.042    +0.005
    FAIL 1 of 16 arcs differ from flat timing by more than 0.01 ns, corner slow_1p08V_125C

    typ_1p20V_25C:
    all 16 arcs found and within 0.01 ns of flat timing, corner typ_1p20V_25C
    supplies: IOVDD 3.30, IOVSS 0.00, VDD 1.20, VSS 0.00 V, as sg13g2_io_typ_1p2V_3p3V_25C gives

    fast_1p32V_m40C:
    all 16 arcs found and within 0.01 ns of flat timing, corner fast_1p32V_m40C
    supplies: IOVDD 3.60, IOVSS 0.00, VDD 1.32, VSS 0.00 V, as sg13g2_io_fast_1p32V_3p6V_m40C gives

Every planted copy failed with its own line, the new one included::

    views-check rejects a model without the spi_sclk -> spi_miso arcs, as it must
    views-check rejects a model whose clock-to-output arcs lack the derates, as it must
    views-check rejects a model that gives IOVDD the core voltage, as it must
    views-check rejects an abstract without the spi_miso pin, as it must
    views-check rejects an abstract whose obstructions cover the pins, as it must
    views-check rejects an abstract with one Metal5 obstruction left out, as it must
    FAIL the obstructions cover the top-metal bond-pad pins of 1 ports: spi_miso
    views-check rejects an abstract with a TopMetal2 obstruction over the spi_miso bond pad, as it must
    views-check failed at corners: slow_1p08V_125C

A copy with a TopMetal2 obstruction 0.5 um beside the ``spi_miso`` pad,
run once by hand on a fast-corner model, failed as well::

    FAIL the obstructions come within the layer's spacing of the top-metal bond-pad pins of 1 ports: spi_miso

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - W8
     - V2
   * - bond-pad pins on TopMetal2
     - none (TopMetal2 obstructed over the die)
     - 80, obstruction 2 um clear
   * - bond-pad pins on Metal5
     - 80
     - 80
   * - slow ``spi_miso`` late rise, model against flat (ns)
     - 13.396 / 13.385 (+0.011)
     - 13.396 / 13.385 (+0.011)
   * - ``views-check``
     - fails at the slow corner
     - fails at the slow corner, typical and fast pass

Not checked: that a package or top-level router really lands on the new
pins, and the kit's recommended rule TM2.bR (5 um beside wide TopMetal2),
which the 2 um clearance did not meet (mended in run H1).

Run W10: the release 1.2 layout
-------------------------------

On the release 1.2 layout the same arc came out 0.008 ns off flat timing
(12.858 against 12.866 ns), inside the tolerance, and ``views-check``
passed at all three corners with every planted copy rejected. The writer's
excess on late clock-to-output arcs is still there (``dec_data`` +0.007 ns
at slow); the layout moved the arc, the cause was not removed.

Run H1: a 5 um clearance on TopMetal2
-------------------------------------

The abstract had cleared each bond pad's TopMetal2 pin by 2 um, the plain
spacing that the platform's LEF gives the layer. The kit's own technology
LEF carries a spacing table for TopMetal2 that asks 5 um where one shape is
5 um wide or more and the two run side by side for 50 um or more (TM2.bR),
and a 70 um pad beside an obstruction is such a case. The platform's LEF,
which the layout reads, has no table, so ``pin_clearance`` in
``flow/views.tcl`` gives TopMetal2 5 um beside any pin longer than 50 um,
and ``views-check`` judges the obstructions against the same distance. A
new planted copy, with a TopMetal2 obstruction 3 um beside the ``spi_miso``
pad, is rejected.

``make views views-check`` on the release 1.2 layout of run J12
(``release_1_2.rst``), with sign-off's parasitics of the same DEF::

    abstract: 80 bond-pad pins on TopMetal2, cleared by 5.0 um or more
    abstract: 80 bond-pad pins on TopMetal2, each clear of obstructions by its spacing (5 um on TopMetal2)
    spi_miso     spi_sclk  late   rise     12.858    12.866    +0.008
    views-check rejects an abstract with a TopMetal2 obstruction over the spi_miso bond pad, as it must
    views-check rejects an abstract with a TopMetal2 obstruction 3 um beside the spi_miso bond pad, as it must

The first try of the check took the distance from the database's spacing
table, which the platform's LEF leaves empty, so it cleared 2 um and passed
the planted copy. That run is why the distance is now stated in the script.

