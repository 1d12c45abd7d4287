Bench and mutants
=================

``make test`` ran in a clean clone of commit d7f512a, as continuous integration runs it (``bash .ci/run`` with an empty HOME), and exited 0 after about 33 minutes.
Its signoff run on the sources gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        19 of 19 items passed, 53 s
   OPEN  mutants      1 of 2 items passed, 639 s
           fail all: 60 % (at least 85), 18 of 30 caught (3 others proved equivalent)

The figures of its report, over the twelve runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``bench_core_cycles_per_chip`` (workload)
     - 12.5
     - 12.5
   * - ``bench_max_loop_latency_cycles``
     - 16
     - 20
   * - ``bench_max_rx_latency_ns``
     - 582.0
     - 2000
   * - ``mutants_percent``
     - 60
     - 85
   * - ``control_mutants_percent``
     - 70
     - 70

Throughput sits exactly at its limit, because the chip strobe follows the lanes' chip rate, which the workload's lanes set at nominal.
The bench caught 15 of 30 and 12 of 20 mutants before its register checks after every frame and its slips and CCK trim runs were added (commit dee79bd with the earlier bench).
The survivors change internal precision (correlator and rotator bits), the per-branch trim, which every case still decodes without, and acquisition margins.

Coverage, run alone on the same sources (``signoff run --only coverage``), passed with 98.3% of lines and 96.9% of branches, and has been part of ``make test`` since.

Frozen RTL
----------

The clean-clone rehearsal of ``.ci/run`` on commit 266dd78 (the frozen RTL of 52aa959, empty HOME, 19 min 38 s) ran ``signoff run --only lock,design,bench,coverage,mutants`` with 6 jobs beside the flow:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 69 s
   OPEN  mutants      1 of 2 items passed, 817 s
           fail all: 60 % (at least 85), 18 of 30 caught (3 others proved equivalent)
   figures: bench_core_cycles_per_chip=12.5 bench_loop_latency_cycles=16 bench_rx_latency_ns=511.7

The worst receive latency reads 511.7 ns, as in the whole run on 2753cde, against 582.0 ns on d7f512a. The bench changed in between (2753cde merged its overrun runs), and the cause of the difference was not traced. The RTL change for ``mac_cfg_ready`` leaves every cycle as it was.

Correlator term register and trim cases
---------------------------------------

The correlator's term register (a9bb468) and the trim's reset shift of 7 (d70f9a7) changed what the bench sees, and the tenth pass's signoff read it on 10f654a:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 193 s
   OPEN  mutants      1 of 2 items passed, 1463 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   figures: bench_core_cycles_per_chip=12.5 bench_loop_latency_cycles=18 bench_rx_latency_ns=533.5

The loop reads 18 cycles for the term register, and the receive latency 533.5 ns, one core cycle more than 526.2 ns.
The near-tie CCK case was searched again, because the branch weights at its ties follow the trim, and the ring mutant now sits at the place that takes the sum and gives the result, so the model's ring flips add one after the last chip (3481716).
Both correlator low-bit mutants are caught by it.
The trim reach run, which failed at the reset shift of 8, passes at 7.
At 7 the trim follows more than the bench's steps of 5.0 kHz, so three weakened-trim mutants survived the draw of the new RTL (23 of 30).
The trim limit case (36731a7, appended to ``+test=rates_long``) steps branches 2 and 3 by -10.2 and +10.2 kHz at 11 Mb/s, 95 % of the trim's reach, and catches the CCK history-index mutant (24 of 30).
It does so only near the reach, since at 9.5 kHz, or at 10.2 kHz with two other noise seeds, that mutant still follows.
The Barker sign-position mutant of branch 2 leaves the trim about a tenth of its gain and still follows steps up to 7.2 kHz at 2 Mb/s at 12 dB, and was caught only near 10 dB, where the unmutated design itself misses some seeds, so no case was added for it.
The Barker last-sign mutant of branch 3 toggles its register every cycle, and the trim reads it back at its right value, because the Barker decision always comes five cycles after the symbol's end, so the bench logs with and without it were equal line for line in the three trim runs.

Prover time
-----------

The proof logs of survivors 9, 10, 20, 23 and 30 (``mutants/proofs/proofNUMBER.log``) are empty, and each proof ran as ``prlimit --cpu=20 --core=0 yosys-abc ... dprove``, so each was stopped at its CPU limit and not at a counterexample.
Survivor 19, the inverted write clock, was shown not equivalent (``SATISFIABLE``).
The configuration's ``patience``, which multiplies every tool's time-out, was raised from 3 to 30 in one mutants-only run (``signoff run signoff/drx.toml -j 6 --only mutants --out`` a folder of its own, commit edea080 with only that line changed, 8 min 20 s beside the flow of release 1.1's first run):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 498 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

Every proof of that run again carried ``prlimit --cpu=20`` (and the spread checks ``--cpu=28``), as at patience 3, and the five logs were again empty.
The prover's limit does not follow ``patience``, so the setting cannot give the three survivors that ``make formal`` proves equivalent the time they need, and no new mutant was drawn in their place.
``patience`` stays at 3, the value of release 1.0, and ``make test`` keeps its time.
The mutant row in signoff/pending now gives this as a limit of the tool, with ``make formal`` standing in for the three proofs.
The draw, the design and the bench are unchanged.

The mended RTL of release 1.1 brought a new draw, whose figures and later runs are in the run record Release 1.1, receiver mends and run F (sections Mutants after run F and Before and after).
A mutants-only run on b437386 with signoff 1.6d (537 s at its default jobs) again left every proof log empty under ``prlimit --cpu=20``, and the clean-clone CI rehearsal of 30dc2d2 read:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 767 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

``make formal`` then gained proofs for three more survivors of that draw (95eae3b).
Survivors 90 (the alignment lag loaded on every wait cycle) and 100 (``symbol_first`` forced to 0 where it is already 0) are proved equivalent with no assumption.
Survivor 31 (bit 0 of ``last_positive`` inverted at its write and in its hold path) is proved equivalent given that a Barker decision comes exactly six cycles after the symbol's last chip.
That timing is proved in turn (task barker_decision_timing) from the combiner's chip spacing (task chip_spacing) and from the phase loop's assertion that no symbol or winner arrives while the one before is in its first two stages, which is assumed there and checked only in simulation.
The mutated RTL of each task is written by formal/make_mutants.py from the tool's description of the mutant in mutants.csv, not taken from the tool's own mutated netlist.
Each new task was seen to fail once on a bad input in scratch runs that were not committed: undecided induction, which formal/prove.sh counts as a failure, with the lag loaded as 4, the flag forced to 1 or the decision assumed five cycles after the symbol end (where a bounded check of 12 steps also found a trace), and a trace with the timing assertion changed to five cycles or with the chip threshold lowered and a short alignment wait).
