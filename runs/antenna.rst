Strict antenna deck
===================

Sign-off's antenna check reads the router's antenna model. The kit's
KLayout antenna deck measures the drawn layout instead. For every gate it
sums the metal and via area per gate area, layer by layer, and compares the
sums with Ant.b (200 for metal) and Ant.d (20 for vias). A gate whose
finished net holds more than 0.16 um2 of diffusion counts as protected and
is held to Ant.e (20,000) and Ant.f (500) instead. That diffusion is often
the driver's drain, and on many nets only a higher metal joins it, so the
lower metals charge the gate with nothing to discharge them while they are
etched. The kit's deck passes such a net.

The copy
--------

``make antenna-strict`` copies the kit's deck into ``build/antenna/`` on
every run and edits four lines of the copy:

.. list-table::
   :header-rows: 1

   * - kit's deck
     - copy
   * - ``put('has_diode', area(d) > 0.16 ? 1 : 0)``
     - ``put('has_diode', 0)``
   * - ``{ var => eval(layer.to_s) }``
     - ``{ "d" => diode, var => eval(layer.to_s) }``
   * - ``put('#{ratio_name}', area(#{var}) / area)``
     - ``put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)``
   * - ``script_dir = File.expand_path(File.dirname(__FILE__))``
     - ``script_dir`` set to the kit's rule deck folder

A layer's area now counts toward the gate's sum unless the diffusion is
already joined when that layer is connected, and every gate is held to
Ant.b and Ant.d. The last edit lets the copy find the kit's rule values
from the build folder. The target stops unless each edited line occurs
exactly once in the copy and the copy differs from the kit's deck in exactly
four lines, so that a changed deck cannot run unmodified. Nothing of the
deck is kept in the repository.

The check passes when the report database exists, parses, belongs to
``fusilier_chip`` and lists all 31 rule categories of the deck, and when no
marker is a violation. A gate whose cumulative Ant.b ratio is over 200
but at most 220 may stand. Such markers are counted and listed by gate in
``build/antenna/antenna.rpt``, and every other marker is a violation.

Because the deck runs for about half an hour, ``make signoff`` starts it in
the background right after the GDS step (``antenna-start``) and collects it
after its last step (``antenna-collect``). The collector waits for the exit
status file and fails when the run exited with anything but 0, or ended
without writing one.

Bad inputs
----------

A test layout holds two gates of 0.13 x 1.0 um. Each gate's poly is
contacted to a Metal1 plate, and a 2 x 2 um n-diffusion under the diode
recognition layer is joined to the plate only through Via1 and Metal2. The
plates give ratios of 300 and 210. The kit's deck found no marker on it.
The copy marked both gates on Ant.b_Metal1 to Ant.b_TopMetal2 and failed::

    strict antenna deck on TOP: 7 violations, 7 markers with an Ant.b ratio up to 220, 2 gates

    violations, by gate:
         300.0  Ant.b_Metal1, Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2  gate (0.9,0;0.9,1;1.03,1;1.03,0)

    Ant.b ratio up to 220, by gate:
         210.0  Ant.b_Metal1, Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2  gate (0.9,10;0.9,11;1.03,11;1.03,10)
    [antenna] ERROR: 7 antenna violations

Each of the following also failed, with the message given:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - kit's deck with ``>= 0.16`` in the diode test
     - ``the deck copy holds this edit 0 times, not once: put('has_diode', 0)``
   * - kit's deck with ``{ var  =>``
     - ``the deck copy holds this edit 0 times, not once: { "d" => diode, var =>``
   * - kit's deck with one more line holding ``area(#{var})``
     - ``the deck copy differs from the kit's in 5 lines, not 4``
   * - report database cut off after 3,000 bytes
     - ``does not parse: no element found``
   * - report database without the category Ant.i
     - ``lacks the categories Ant.i``
   * - report database of another top cell
     - ``checks cell TOP, not fusilier_chip``
   * - GDS that does not exist, run in the background
     - ``the antenna run exited with '2'``
   * - background run killed before it wrote its status
     - ``the antenna run ended without an exit status``

Runs D2 and D3 are the first two runs on the release 1.1 layout (below),
with a relative report path. KLayout took that path from the layout's
folder, could not write there, and still exited 0::

    ERROR: RuntimeError: Unable to open file: .../layout//build/antenna/antenna.lyrdb (errno=2) in ReportDatabase::save in Executable::cleanup
    antenna deck exit 0 after 1653 s
    [antenna] ERROR: missing report database build/antenna/antenna.lyrdb

Both failed on the missing database. The target now passes absolute paths.

Threads and tiles
-----------------

The deck takes ``-rd threads`` (the kit's DRC runner passes its density
thread count there) and ``-rd run_mode`` (``deep`` or ``flat``), and has
no tiling option. D2 ran with 4 threads and D3 with 1 thread, side by side
on the same GDS:

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - deck run time
     - CPU time per minute
     - peak memory
   * - D2
     - 4
     - 1,653 s
     - 60 s
     - 3.0 GB
   * - D3
     - 1
     - 1,576 s
     - 60 s
     - 2.8 GB

In deep mode the deck kept to one core whatever the thread count. Most of the time goes into 14 net
extractions, one for each layer's ratio and one for the diode, of about 1.5
to 2 min each. A copy with ``tiles(500)`` stops at once on the test layout::

    ERROR: In tiled.drc: 'selected_if': Object cannot be copied here in TilingProcessor::var

With ``--antenna_only`` the kit's DRC runner runs the deck in one process
whatever ``--mp`` gives, so D1's ``--mp=4`` did not divide the work either.
The target keeps ``ANTENNA_THREADS`` at 4, and the run time is taken off
``make signoff`` by running the deck in the background instead.

Run D4: release 1.1
-------------------

D4 is ``make antenna-start`` and, 20 min later, ``make antenna-collect`` on
the GDS of release 1.1 (the layout of K6), with absolute paths. The
background step took 26 min 29 s, 1,588 s of it in the deck, and the
collector waited 6 min 51 s for it. The report database holds all 31
categories and no marker::

    antenna deck exit 0 after 1588 s
    strict antenna deck on fusilier_chip: 0 violations, 0 markers with an Ant.b ratio up to 220, 0 gates

Run D5 ran the kit's unmodified deck with 4 threads on the same GDS, beside
D4. It took 1,687 s and found no marker either.

An empty report only means something if the copy counts on this layout,
so run D6 repeated D4 by hand with Ant.b lowered to 50 (the kit's default
rule values with that one change, given to the copy as
``drc_json_default``). It took 1,351 s and marked 4,481 gates, most of them
first on Metal4:

.. list-table:: Gates of D6 by the first metal over 50
   :header-rows: 1

   * - first metal
     - gates
   * - Metal1
     - 4
   * - Metal2
     - 497
   * - Metal3
     - 1,416
   * - Metal4
     - 2,564

The highest ratio of D6 is 199.3 (two gates), and four more gates lie
above 198.5. In the copy's count the layout thus comes within 0.4% of the
Ant.b limit, and the allowance up to 220 is not used.

Inside a whole ``make signoff`` the deck runs beside the sign-off run and
the steps after it, and the collector waits only when they end sooner than
the deck. That has not been measured, because no whole ``make signoff`` was
run with the new steps.

Not run
-------

- A test of the allowance on a gate without any diffusion on its net. The
  copy reports every gate as unprotected, so a gate that the kit's deck
  marks at 200 also stands in the copy up to 220. On release 1.1 the kit's
  deck has no marker (D5), so no such gate exists there.
- The copy in flat mode (``-rd run_mode=flat``).
- The strict copy on release 1.0's layout. D1 ran only the kit's unmodified
  deck there.
