Survivors of the mutants check, runs M1 to M4 and release 1.5
=============================================================

Sign-off's ``mutants`` check draws one-bit mutants of the RTL and runs the
locked testbench against each. Two of the survivors are in the RLS engine
and one is in the snapshot unit. Neither the RTL, the draw nor the locked
testbench was changed for them. Mutant 22 is now caught by a new case of
the RLS unit bench, mutant 19 is proved equivalent to the unmutated RTL,
and mutant 99 is caught by a new case of the snapshot unit bench.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - M1
     - ``signoff run signoff/fusilier.toml --only design,bench,mutants``
       on commit 29ab78f, clean tree
     - ``PASS mutants 2 of 2 items passed, 353 s``: 28 of 30 drawn over
       all modules caught, 19 of 20 in control logic; survivors 19, 22 and
       99
   * - M2
     - ``make rls-faults SIM_THREADS=4``, RLS unit bench with the new
       case ``rls_ring_carry.hex``
     - ``9 caught, 0 missed``, mutant 22 among them
   * - M3
     - ``make equiv-mutants``: the equivalence checker, mutated unit against the RTL
     - ``4 as expected, 0 not``: mutant 19 proved equivalent, its control
       found unequal
   * - M4
     - ``make snapshot-faults SIM_THREADS=4`` and ``make unit-benches
       SIM_THREADS=4``, RTL of commit 29545ca, snapshot unit bench with the
       new case
     - ``1 caught, 0 missed``, mutant 99 as ``busy_ack``; unit benches
       ``20 passed, 0 failed``

The survivors, as ``mutants/mutants.csv`` of M1 gives them (the
``runs/NUMBER.log.cmd`` files repeat each mutant's last bench run with
``+signoff_mutant=NUMBER``)::

  19,all,survived,,"rtl/fusilier_rls_normalize.sv:58: bit 1 of '~lane_in[i]' inverted, in the logic of
    u_core.u_rls.u_normalize.entry_magnitude (Yosys's $not, pin Y, bit 1 of 25)"
  22,all,survived,,"rtl/fusilier_rls_multiplier.sv:20: bit 0 of 'sum + addend' stuck at 0 in 'sum = sum + addend;',
    in the logic of u_core.u_rls.g_multiplier[0].u_multiplier.sum (Yosys's $mux, pin B, bit 0 of 32)"
  99,control,survived,,"rtl/fusilier_snapshot.sv:190: u_core.u_snapshot0.busy_ack stuck at 0 in '!busy_ack',
    in the logic of u_core.u_snapshot0.access_new"

Survivor 99 is in the snapshot unit's SPI access port, and its answer is
the last section.

Mutant 22: bit 0 of M0's accumulation
-------------------------------------

**Why it survived.** The multipliers sum each row of ``h = P x`` around
their ring: multiplier r forms ``P[r][r] x[r]``, multiplier r + 1 adds its
column in schedule cycle 0, and multiplier r + 2 adds the last column in
cycle 1. The mutant clears bit 0 of M0's sum whenever ``accumulate`` is
high. In cycle 1 that sum is row 1, whose ``h`` keeps bits 12 and up, so
nothing changes. In cycle 0 it is the partial sum of row 2, and M1 adds
column 1 to it: the row sum then drops by one, which moves ``h[2]`` only
where the whole sum lies on a multiple of 2^12 and the partial sum is odd,
which also needs an input at full scale (no normalizing shift). None of
the 2,887 iterations of the nine RLS unit cases meets that (329 are at full
scale), and the locked testbench did not either.

**Test.** The vector generator (``make rls-vectors``) writes a tenth case,
``tests/cases/rls_ring_carry.hex``: 150 iterations, each with an input at
full scale chosen from the model's P so that one row of ``P x`` lies on a
multiple of 2^12 after an odd partial sum (rows 0, 1 and 2: 35, 28 and 32
iterations; row 2 is M0's), with errors of 4,000 to 24,000. The mutant is
kept as ``tests/faults/rls_mutant_m0_sum_bit0.patch`` (a parameter of the
multiplier that is set for instance 0 alone) and is the ``rls-faults``
entry ``mutant_m0_sum_bit0:ring_carry:w_new``. The unmutated RTL passes the
case in ``make unit-benches`` (20 passed, 0 failed). The result lines of
M2::

  caught  mutant_m0_sum_bit0: rls_ring_carry.hex, cycle 119: w_new 10027fff7fff, expected 0ffb7fff7fff
  9 caught, 0 missed

In the mutated copy the bench misses 143 of the 150 weight writes, from the
seventh iteration on, as a copy of the model with the same fault predicts,
and the other nine cases still pass. Run by hand, not in the target: the
same case also fails with bit 0 stuck in M1 (143 misses) or M2 (145), and
``tools/mutant_equiv.sh`` with the patch and ``different`` finds
``fusilier_rls`` unequal at ``w_new[0]`` (exit 1, 19 s).

Mutant 19: bit 1 of the normalizer's entry magnitude
----------------------------------------------------

**Why it survived.** The mutant changes ``entry_magnitude`` of a negative
entry only in bit 1, so the entry's leading bit moves only where no bit
above bit 1 is set, and then among bits 0 and 1. ``shift`` lies in -3 to 21
after both clamps, so ``amount`` is at most 24, and an entry saturates only
where its leading bit plus ``amount`` passes 25: never at leading bit 0 or
1. The output is ``wide[i][26:3]`` either way, so no test can catch the
mutant. Sign-off's own proof of it ran out of its time (the ``dprove`` of
``proofs/proof19.log`` at 20 s of CPU with no answer, the ``pdr`` of
``spread19.log`` at frame 53 after 16 s), so it stayed a survivor.

**Proof.** ``make equiv-mutants`` applies
``tests/mutants/normalize_magnitude_bit1.patch`` to a copy of the RTL,
synthesizes the unit from it with registers kept under their RTL names
(``tools/mutant_synth.tcl``), and proves it with the equivalence checker
against a reference of the unmutated RTL written by synthesis
(``tools/``): ``fusilier_rls_normalize`` with all its
inputs free, and ``fusilier_rls`` from a reset on ``rst_n``, at every
output and register input. The same bit 2 (``normalize_magnitude_bit2``)
does saturate, and must be found unequal. The result lines of M3::

  proved  normalize_magnitude_bit1 in fusilier_rls_normalize: Verdict: EQUIVALENT (exit 0), 78 outputs, 0 register inputs
  proved  normalize_magnitude_bit1 in fusilier_rls: Verdict: EQUIVALENT (exit 0), 50 outputs, 78 register inputs
  differs normalize_magnitude_bit2 in fusilier_rls_normalize, as expected: Verdict: NOT-EQUIVALENT (exit 1), 78 outputs, 0 register inputs
  differs normalize_magnitude_bit2 in fusilier_rls, as expected: Verdict: NOT-EQUIVALENT (exit 1), 50 outputs, 78 register inputs
  4 as expected, 0 not

The whole target took 58 s on 4 threads. The normalizer has no register
and no input that the proof holds, so its proof covers every way the
engine drives it.

Sign-off's check still lists mutants 19 and 22 as survivors, since it runs
only the locked testbench, and it passes with them.

Mutant 99: the busy acknowledge of a snapshot access
----------------------------------------------------

**Why it survived.** The register file holds ``mem_req`` from the command
up to the edge that ends the cycle of ``mem_ack``. A request that meets
``bist_busy`` is answered in the next cycle by the busy acknowledge, with
no SRAM access, and ``!busy_ack`` keeps the request, still held in that
cycle, from being taken a second time. The locked testbench reaches the
unit only through SPI. The register file refuses MEM_CMD while BIST runs,
and an accepted access ends within 6 core cycles, while the next request
is executed at least 26 core cycles later (32 SPI clock edges after a gap
of at least 200 ns). A request therefore never meets BIST in the chip, and
the mutant changes nothing that the locked testbench can see.

The unit bench drives the port directly. We ran the mutated unit with the
request during BIST held as the register file holds it, and with BIST
ending at each cycle around the acknowledge. What the mutant does depends
on the cycle in which ``bist_busy`` falls:

.. list-table::
   :header-rows: 1

   * - ``bist_busy`` falls
     - mutant 99 at the unit's ports
   * - in the first cycle of the request
     - nothing differs, the request is served
   * - in the acknowledge cycle
     - the held request is taken again. An SRAM read or write of the
       refused address follows 2 cycles after the acknowledge, so a refused
       write lands in the SRAM, and a second ``mem_ack`` comes 4 cycles
       after the first. A read presented by then takes that ``mem_ack`` as its own,
       0 to 2 cycles after its request, without an SRAM access and with the
       wrong word
   * - 1 to 4 cycles after the acknowledge
     - a second busy acknowledge in the cycle after the first, while
       ``mem_req`` is already low, and no SRAM access

The bench's existing held request during BIST already failed on the
mutant, as an unnamed line (``held access during BIST: 2 mem_ack cycles
for one held request``), because BIST runs on for 80 cycles there. It
never let BIST end in the acknowledge cycle, so the SRAM access and the
early answer went unseen.

**Test.** A new case of ``tests/unit/snapshot_tb.sv`` runs with the capture
off. In each of its 36 rounds two served writes set two words, BIST starts,
and a read or write of the first word is held while BIST ends 0 to 5
cycles after the request's first cycle. A read of the second word and a
read back of the first follow, each after 1 to 3 idle cycles. A monitor
follows every request up to the start of the next and names its checks:

.. list-table::
   :header-rows: 1

   * - check
     - requires
   * - ``one_ack_per_request``
     - exactly one ``mem_ack`` between a request and the next
   * - ``ack_without_request``
     - no ``mem_ack`` after the request has been answered
   * - ``busy_sram_access``
     - no SRAM read or write for a request that met ``bist_busy`` in its
       first cycle
   * - ``served_request``
     - every other request makes exactly one SRAM access of its own
       address, and is answered after it, within 6 cycles, with the word
       last written there

The last two also fail when the case judged fewer than 30 refused or 108
served requests. The bench still passes on the unmutated RTL, in under a
second. The mutation is kept as ``tests/faults/snapshot_busy_ack.patch``,
and ``make snapshot-faults`` is built as ``regs-faults`` is: the bench
must pass on an unchanged copy of the RTL and fail on the patched copy with
every check that ``SNAPSHOT_FAULTS`` names for the patch, and a patch not
listed fails the target. The result lines of M4::

  pass    unchanged RTL: busy acknowledge: 36 refused and 144 served requests judged
  caught  busy_ack: one_ack_per_request 28, ack_without_request 28, busy_sram_access 10, served_request 25 (BENCH FAIL (92 errors))
  1 caught, 0 missed

and of ``make unit-benches`` in the same tree::

  pass  snapshot_tb
  20 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - snapshot unit bench
     - unmutated RTL
     - mutant 99
   * - before
     - ``BENCH PASS``
     - ``BENCH FAIL (1 errors)``, the unnamed held-request line
   * - after
     - ``BENCH PASS``, 36 refused and 144 served requests judged
     - ``BENCH FAIL (92 errors)``, 91 of them under the four named checks

Run by hand, not in M4: a patch not listed, a listed patch that the bench
passes, a patch that does not compile and a bench that fails on the
unchanged copy each fail the target. Sign-off's check still lists mutant 99
as a survivor, because the locked testbench cannot reach the busy
acknowledge. Sign-off's mutants check was not run again.

Release 1.5: the draws of both levels
-------------------------------------

From release 1.5 sign-off draws the mutants of each level from its own
design, so the numbers move. In the base's draw (record run W20) the
survivors are 18 (mutant 19 above), 21 (mutant 22) and 100 in the control
draw (mutant 99): 28 of 30 and 19 of 20 caught, as in M1. The derivative's
draw (W23) has the same three as 18, 21 and 101, and one more, mutant 23,
which inverts bit 1 of the BIST address at the macro of one 256 x 64
profile bank (``u_ffe_bank2``): 27 of 30 and 19 of 20 caught.

Mutant 23 only permutes the order in which March C- visits that bank's
words, so BIST passes and leaves the same contents, and no port of the chip
shows it. The SRAM wrapper's unit bench writes through the BIST port and
reads through the functional one, and fails on it. The mutation is kept as
``tests/faults/sram_bist_addr_bit1.patch``, and ``make sram-faults`` is
built as ``snapshot-faults`` is, with the unit benches' file list of both
bank sizes::

  pass    unchanged RTL: 4 bank kinds without error
  caught  bist_addr_bit1: sram kind 3: 788 reads checked, 309 errors
  1 caught, 0 missed

A copy of the patch that leaves the address unchanged made the step report
``missed, the bench passes`` and fail. Sign-off's check still lists
mutant 23 as a survivor, since it runs only the derivative's testbench.

Commands
--------

::

  signoff run signoff/fusilier.toml --only design,bench,mutants --out build/signoff_mutants
  make rls-vectors
  make unit-benches SIM_THREADS=4
  make rls-faults SIM_THREADS=4
  make equiv-mutants
  make snapshot-faults SIM_THREADS=4
  make sram-faults SIM_THREADS=4
