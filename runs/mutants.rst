Survivors of the mutants check in the RLS engine, runs M1 to M3
================================================================

Sign-off's ``mutants`` check draws one-bit mutants of the RTL and runs the
locked testbench against each. Two of the survivors are in the RLS engine.
Neither the RTL, the draw nor the locked testbench was changed for them:
mutant 22 is now caught by a new case of the RLS unit bench, and mutant 19
is proved equivalent to the unmutated RTL.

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
     - ``make equiv-mutants``: eqcheck, mutated unit against the RTL
     - ``4 as expected, 0 not``: mutant 19 proved equivalent, its control
       found unequal

The survivors, as ``mutants/mutants.csv`` of M1 gives them (the
``runs/NUMBER.log.cmd`` files repeat each mutant's last bench run with
``+signoff_mutant=NUMBER``)::

  19,all,survived,,"rtl/fusilier_rls_normalize.sv:58: bit 1 of '~lane_in[i]' inverted, in the logic of
    u_core.u_rls.u_normalize.entry_magnitude (Yosys's $not, pin Y, bit 1 of 25)"
  22,all,survived,,"rtl/fusilier_rls_multiplier.sv:20: bit 0 of 'sum + addend' stuck at 0 in 'sum = sum + addend;',
    in the logic of u_core.u_rls.g_multiplier[0].u_multiplier.sum (Yosys's $mux, pin B, bit 0 of 32)"
  99,control,survived,,"rtl/fusilier_snapshot.sv:190: u_core.u_snapshot0.busy_ack stuck at 0 in '!busy_ack',
    in the logic of u_core.u_snapshot0.access_new"

Survivor 99 is outside the RLS engine and is not answered here.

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
(``tools/mutant_synth.tcl``), and proves it with eqcheck against the
unmutated RTL's ``gatesyn ref``: ``fusilier_rls_normalize`` with all its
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

Sign-off's check still lists both mutants as survivors, since it runs only
the locked testbench, and it passes with them.

Commands
--------

::

  signoff run signoff/fusilier.toml --only design,bench,mutants --out build/signoff_mutants
  make rls-vectors
  make unit-benches SIM_THREADS=4
  make rls-faults SIM_THREADS=4
  make equiv-mutants
