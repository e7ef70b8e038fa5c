RTL changes after freeze, runs A1 to A4
=======================================

Two functional faults of the design review (rows 17 and 18) were fixed in the
reference model and the RTL after the RTL freeze. Run A1 is the frozen RTL and
model, run through the extended unit benches and the new model sweep. Run A2
is the same set on the fixed RTL and model. Both used seed 1 in the simulator
and two threads. After release 1.1 the register read was split in two stages
for timing (runs A3 and A4, *Register read in two stages*).

Recentring skip at the end of a preamble (row 17)
-------------------------------------------------

The front end recentres its elastic buffers by skipping one group, which drops
four symbols. The permission for a skip is taken in the last cycle of a
group, and the skip drops the pairs that the capture output would have held 3
to 6 cycles later. The permission itself belongs to the match count of that
cycle, whose newest symbol is four cycles old, so a skip drops symbols 7 to 10
after the newest symbol that the correlator has counted.

The wildcards of the correlator cover a skip that drops only symbols before
``n0``. A skip that drops ``n0`` or a header symbol loses the burst, and the
rule that allowed recentring below a match count of 44 could not see it
coming, because the count is near 32 until ``n0`` itself. So every skip
decided in the 10 symbols before ``n0`` broke the burst.

We keep recentring away from the end of the preamble instead of repairing the
burst afterwards, since a skip that starts at preamble symbol 62 or 63 removes
both copies of header bit 0. The burst controller now matches its newest 48
symbols against preamble bits 0 to 47, at ``PRE.THRESH`` less 16, and holds
recentring off for 24 symbols after such a match. Every preamble that the full
count would detect matches 16 symbols ahead of ``n0``. A skip asked for from
preamble symbol 54 on waits until the controller hunts again after the burst.
The rule on the match count was removed. The model's ``find_bursts`` takes the
skip marks and gives the same permission per symbol.

The burst unit bench now stands in for the front end, asks for a skip at
every position from 12 symbols before the preamble to 90 symbols into it, and
checks ``n0``, the node ID and every training reference of each of the 103
bursts::

    A1  recentring sweep: skips asked at preamble symbols -12 to 90, 10 bursts lost, 99 preambles found
    A1  sweep: skip asked at preamble symbol 60, taken at 60: 0 node decisions, 0 training references
    A1  sweep: skip asked at preamble symbol 64, taken at 64: 1 node decisions, 60 training references
    A1  burst_tb: FAIL, 507 errors
    A2  recentring sweep: skips asked at preamble symbols -12 to 90, 0 bursts lost, 103 preambles found
    A2  recentring sweep: skips moved (asked->taken): 54->302 55->303 56->300 ...
    A2  burst_tb: PASS

In A1 the skips asked at 60 to 63 lost the burst, and those at 64 to 69 cut
the header, so the node and training were four symbols off. In A2 the skips
from 54 on were taken 300 to 303 symbols after the preamble start, after the
burst.

The front-end unit bench gained a case that pins the delay the lookahead
relies on: with the fill level above the skip limit, permission in every
cycle but the last of a group gives no skip, and permission in the last cycle
alone gives skips whose mark comes three cycles later. The front end is not
changed, so this case passes in A1 and A2. It was seen to fail on a copy of
the bench that expects a delay of four cycles, and on a copy of the front end
that takes the permission from any cycle of the group.

First RLS iteration after a restart (row 18)
--------------------------------------------

A restart loads ``P`` as ``RLS.PINIT`` times the identity, and the first
iteration scaled it by the input shift of its own capture. That makes
``x^T P0 x`` 4 to 16 for any capture, so the first step removes most of the
error of that one capture. On a closed-eye capture, whose ``|x|`` is small
against the error, the step runs the weights to the limit of Q2.13, and with
one pulse shape on all three apertures the later iterations cannot pull them
back in the directions that the inputs do not span.

The first iteration now scales ``P`` by the input shift of the signal peak,
the OR of the magnitudes of every ``y_i`` that the engine has seen since the
restart. The RTL holds the OR in an 11-bit register that the restart clears,
and takes the shift with the capture, so the 14-cycle schedule is unchanged.
After the restart of a detected burst the peak covers ``y[n0+11]`` to the
capture. The model does the same (``rls_iteration`` takes the peak,
``FusilierModel`` collects it from ``n0 + RLS_PEAK_START``).

The model sweep runs one burst of 8 training words and 16 payload blocks for
seeds 1 to 24 on each committed channel and on six channels with one pulse
shape on all apertures (each aperture pulse of the turbid and the clear
channel), and fails if any weight write reaches ``0x7FFF`` or ``0x8000``::

    A1  turbid                  24        4          4.000          0  seeds [1, 7, 11, 16]
    A1  turbid pulse 1 x3       24        2          4.000         49  seeds [11, 16]
    A1  SWEEP FAIL (17 runs with a weight at the limit of Q2.13 or no burst)
    A2  clear pulse 0 x3        24        0          3.360          0
    A2  SWEEP PASS (0 runs with a weight at the limit of Q2.13 or no burst)

The RLS unit bench gained the vector file ``rls_restart.hex``: twelve
restarts on a channel with one closed-eye pulse on all apertures, 16 captures
that the engine sees but does not take, then 24 iterations from the most
closed-eye symbol. With ``+weight_limit`` a weight at the limit is a miss::

    A1  rls_restart.hex (A1 model): 288 weight writes of 288 checked, 0 misses, 192 weights at the limit
    A2  rls_restart.hex: 288 weight writes of 288 checked, 0 misses, 0 weights at the limit
    A2  BENCH PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - A1
     - A2
   * - burst unit bench
     - fail, 10 of 103 bursts lost
     - pass
   * - front-end unit bench
     - pass
     - pass
   * - RLS unit bench, ``rls_restart.hex``, ``+weight_limit``
     - fail, 192 weights at the limit
     - pass
   * - RLS unit bench, converge, high SNR, stress (each run's own vectors)
     - pass
     - pass
   * - model sweep, seeds 1 to 24, 16 payload blocks (216 runs)
     - fail, 17 at the limit
     - pass, largest weight 3.484
   * - model sweep, seeds 1 to 12, 128 payload blocks (108 runs)
     - fail, 8 at the limit
     - pass, largest weight 3.227
   * - testbench, all 12 runs, cases generated by the run's own model
     - 12 passed
     - 12 passed

Synthesis of the chip at ``FFE_TAPS`` = 6 gave these counts, from the same
script and libraries as the main flow:

.. list-table::
   :header-rows: 1

   * - unit
     - A1 cells
     - A2 cells
     - A1 registers
     - A2 registers
   * - ``u_burst``
     - 2,226
     - 2,553
     - 421
     - 436
   * - ``u_rls``
     - 16,130
     - 16,044
     - 852
     - 866
   * - chip
     - 48,503
     - 46,513
     - 5,107
     - 5,136

The three FFEs, which did not change, came out 770 cells smaller each in A2,
so the chip total moves by more than the change. The burst controller alone,
synthesized as a unit, grew from 2,205 to 2,555 cells, and the RLS engine from
13,966 to 14,311. The new endpoints keep at least 3.1 ns of slack in the
burst controller and at least 0.6 ns in the RLS engine at ideal clocks. The
layout estimate of the chip misses the clock by 0.29 ns in A1 and 0.31 ns in
A2, both on the SPI reset recovery path that layout repairs.

Open points
-----------

* The committed cases and the RLS vector files were made by the A1 model.
  With them the A2 RTL fails the testbench runs ``workload``, ``bursts`` and
  ``common_noise`` (28, 55 and 35 failed checks, weights differ) and the RLS
  unit bench with the high-SNR and stress vectors (513 and 9 misses). With
  cases and vectors generated by the A2 model every run passes, as the
  results table shows.
* The case generator's own bound on FFE drift fails for the workload case
  with the A2 model (8,608 against 8,192, 7,872 with the A1 model). The
  weights settle lower, and the FFE taps make up the gain. No payload
  decision is wrong in either run.
* The largest weight in the A2 sweep is 3.484, within 13% of the limit, in an
  early iteration of a one-pulse-shape channel.
* No testbench case with a skip inside a preamble exists yet, and the model's
  recentring permission is checked against the RTL only through the burst
  unit bench's front-end stand-in, at ``PRE.THRESH`` = 60.
* The sign-off runs, layout and equivalence were not run on the A2 RTL.

Register read in two stages (runs A3 and A4)
--------------------------------------------

The worst ``func`` setup path of release 1.1 is the register file's read,
``u_regs.read_addr[4]`` to ``resp_data[2]``, about 7.0 ns of data at the slow
corner against the period of 7.5 ns (run W8, ``signoff.rst``). In one cycle
the read selected among the taps of the three FFEs, the DFE taps and the
combiner weights, which lie across the die, for an SPI response that has more
than 100 ns to spare before the next frame samples it.

The read now takes two stages. With the request in cycle r, each FFE's taps,
the DFE taps and the weights take their own copy of the address at the end of
r, select and mask their word in r+1 and load it into a word register of
their own at the end of r+1. The other registers are read in r+1 into one more
word. ``resp_data`` and ``resp_valid`` load at the end of r+2 from the word of
the read, and the SPI response word at the end of r+3. The sample cycle r+1 is
the cycle that was read before, so every register returns what it did: a
write's response reads the value after the write, a tap that adapts every
symbol is read in the same cycle, and the datapath reset masks the taps and
weights as before. The response is one core cycle later. Each word register
is behind a clock gate of its own, opened by its group's pending read (six
gates, 98 flops); the address copies and read flags, fewer than eight flops
each, stay on the free-running clock. The SPI slave is unchanged but for a
comment.

Counted as in the specification (*SPI requests and responses*), the SPI
response word is now written at most 60 ns after the request's 32nd
``spi_sclk`` edge, 7.5 ns later than before, and the next frame's first edge
comes at least 225 ns after that edge: the word is written at least 165 ns
before the edge that samples it, against 172.5 ns before. The cleared
response of a frame without a request already came 60 ns after ``spi_cs_n``
rises, so 165 ns was already the bound of the crossing. The crossing's reason
in ``signoff/fusilier.toml`` and the comments in
``constraints/func/crossings.sdc`` and ``rtl/fusilier_spi.sv`` counted 225 ns
from the request; they now give 165 ns from the write of the word, as the
specification does. The ``response_stable`` assertion of ``make bench-cdc``
now also fails a frame whose first ``spi_sclk`` edge comes less than 165 ns
after the last write of the response word, besides a change between the fall
of ``spi_cs_n`` and that edge.

Run A3 is release 1.1's RTL (commit 29ab78f), run A4 the changed RTL. Both
used seed 1 in the simulator and four threads::

    A3  make unit-benches: 19 passed, 0 failed
    A4  make unit-benches: 19 passed, 0 failed
    A4  signoff run signoff/fusilier.toml --only design,bench
        PASS  design       14 of 14 items passed, 1 s
        PASS  bench        17 of 17 items passed, 103 s
    A3  make bench-cdc: BENCH PASS (fixed), BENCH PASS (resets)
    A4  make bench-cdc: BENCH PASS (fixed), BENCH PASS (resets)
    A4  cdc_response_drop_at_start: response_stable: response written 7.5 ns before the first spi_sclk edge of a frame
    A3  make equiv: Verdict: EQUIVALENT
    A4  make equiv: Verdict: EQUIVALENT

``spi_regs_tb`` and the locked testbench judge the response by its frame, not
by its core cycle, so both pass on either RTL. The shortest time from a write
of the response word to the first edge of a frame in the bench runs of
``make bench-cdc``, measured with the assertion's bound raised:

.. list-table::
   :header-rows: 1

   * - run of the bench
     - A3
     - A4
   * - ``fixed``, 115 frames
     - 232.2 ns
     - 224.8 ns
   * - ``resets``, 354 frames
     - 175.0 ns
     - 175.0 ns

In ``resets`` the shortest is the cleared response after a cut frame, which
the change does not move.

Synthesis with the main flow's script and libraries gave:

.. list-table::
   :header-rows: 1

   * - figure
     - A3
     - A4
   * - cells (synthesis report; sign-off's ``synth_cells``)
     - 40,988; 40,962
     - 39,849; 39,823
   * - registers
     - 5,116
     - 5,242
   * - ``u_regs`` cells, registers
     - 1,701, 260
     - 1,855, 386
   * - ``u_ffe0`` to ``u_ffe2`` cells
     - 12,929
     - 11,848
   * - clock gates, flops behind them
     - 109, 2,988
     - 115, 3,086
   * - longest logic of a read stage, synthesized netlist without wires, slow
     - 2.544 ns (to ``resp_data``)
     - 1.965 ns (to ``other_word``), 1.748 ns (to an FFE word), 0.976 ns
       (to ``resp_data``)

The register file grew by 154 cells and 126 registers. The FFEs, whose RTL
did not change, came out about 360 cells smaller each, as synthesis spent the
slack differently (release 1.1 saw them grow by 300 each for the same
reason), so the chip total moves by more than the change.

Open points:

* Layout and sign-off were not run on A4, so the slack that the split gains on
  the die is not measured. The figures without wires show only the logic of
  each stage; the path was long through its wires across the die.
* The specification's clock tree section counts the 85 gates on ``core_clk``
  of release 1.1's layout; the six new gates raise that to 91.
* A bench that checks the read cycle of a tap that moves every cycle is being
  written elsewhere. A4's sample cycle was checked by hand against A3's
  register file, with both fed the same requests and taps that changed every
  cycle: 57,216 responses, each one cycle later and equal.
