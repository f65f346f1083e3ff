The bench's ring-read window
============================

The full bench reads registers through the ring while a stream runs, and
starts every event write of a case in the strobe cycle of its expect line;
a write more than one cycle late fails the run. A read is held back when an
event write is due before the read would end. Release 1.4's bench counts
that window in core cycles (``PACKET_CORE_CYCLES`` = 100), while a read
takes a fixed number of ring cycles: at most 17.5 from the call (up to one
to the first falling edge of clk_ring, then nine bytes out and back through
the node's 8-cycle loop). That is at most 98 core cycles at 7.142 ns but
112 at 6.25 ns, where a ring cycle is 6.4 core cycles, so at the grade a
read allowed 100 cycles ahead of a write ends after it (design review,
finding 30).

The change
----------

Commit 90761bf sets the window in time: 17.75 ring cycles at the bench's
own ``ring_period_ns``, in core cycles at ``core_period_ns``, rounded up.
The quarter ring cycle over the read's 17.5 is margin for the core clock's
phase, and keeps the window at exactly 100 cycles at 7.142 ns for every
ring period the bench draws (39.92 to 40.08 ns give 99.2 to 99.6 before
rounding). The bench prints the window it uses. Nothing else in the bench
changed, and the same commit refreshes ``eco/hold.patch`` to the new line
numbers with the same changes, so that the revision's copy still takes it
without offsets. Its copy's bench differs from the patched release 1.3.1
bench by the window alone, and its RTL, model and unit benches are
unchanged (compared with ``diff -r``).

=========  ========================
period     window (core cycles)
=========  ========================
7.142 ns   100
6.4 ns     111 or 112
6.35 ns    112 or 113
6.3 ns     113
6.25 ns    114
6.0 ns     119
=========  ========================

The sign-off command's lock check compares ``tb/bbc_tb.sv`` with the locked
copy and takes no pending row for it ("the lock can't be left open"). With
the revised bench in place every level's sign-off run fails on the lock,
and so does CI's ``--only lock,design,bench``. The tree therefore keeps the
locked bench, and the revision stands as ``tb/read_window.patch``, the
diff of commit 90761bf's bench against it, to be copied into the lock.
Commit 90761bf holds the revised bench together with its refreshed hold
patch. All runs below were made at that commit.

The released levels at 7.142 ns
-------------------------------

Each level's ``signoff run --only`` with its own ``--out`` (lock fails on
the revised bench in every run, as above):

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - bw-bbc
     - bench, gatesim, coverage, mutants of ``bbc``
     - 11 bench runs pass, gatesim 22 of 22; lines 99.435% (1,407 of
       1,415), branches 98.098% (361 of 368), mutants 28 of 30 and 17 of 20,
       the same figures and survivors (28, 29, 100, 101, 105) as release 1.3
   * - bw-bbc8
     - bench, gatesim of ``bbc8``
     - 11 bench runs pass, gatesim 22 of 22
   * - bw-eco1
     - bench, gatesim of ``bbc_eco1``
     - 12 bench runs pass (the hold case included), gatesim 24 of 24

Every run that reads registers prints "regs: reads held back 100 core
cycles before an event write". The bench logs of all three levels equal
those of release 1.4's release runs (``release-7``, ``bbc8-release-5``,
``eco1-release-3``) line for line once that line, the run's wall time and
the checkout's path are taken out, the clock counts and end times
included, so the schedules did not change.

The grade at 6.25 ns
--------------------

The enable run on the RTL, release 1.4's bench against the revised one,
with the bench's seeds 1 to 3 (ring periods 39.964, 40.049 and 40.071 ns;
run bw-sweep):

.. list-table::
   :header-rows: 1

   * - period
     - release 1.4 bench
     - revised bench
   * - 6.0 ns
     - fails, read into the next tick (3 of 3)
     - fails, read into the next tick (3 of 3)
   * - 6.25 ns
     - write 6 and 9 cycles late (seeds 1, 2); read into the next tick
       (seed 3)
     - write on time; read into the next tick (3 of 3)
   * - 6.3 ns
     - write 3 and 2 cycles late (seeds 1, 3); passes (seed 2)
     - write on time; read into the next tick (3 of 3)
   * - 6.35 ns
     - passes (3 of 3)
     - passes (seed 1); read into the next tick (seeds 2, 3)
   * - 6.4 and 7.142 ns
     - passes (3 of 3)
     - passes (3 of 3)

The synthesized and final netlists of release 1.4's grade, with the
revised bench, from a random start, give the same verdict, message and
cycle as the RTL at 6.25, 6.3 and 6.35 ns for every seed.

The window does what it should: no write starts late any more. The run
still fails, now with "regs: read of 53 for tick 3 ran into the next
tick" at core cycle 6234. The enable case reads eight power registers
(48 to 4b and 50 to 53) after its third output tick and writes the
channel's control register 864 core cycles after that tick, in a second
of 1,024 cycles. A read takes about 109 core cycles at 6.25 ns, so seven
reads end at 761 cycles and the eighth would end at about 870, past the
write. It is held back, follows the write (864 to 972) and ends at about
1,081, after the next tick. A window short enough to let the eighth read
go first makes the write late, and a longer one lets the read run into
the next tick, so no window passes at 6.25 ns; the same holds at 6.3 ns
(windows of 100 and 111 to 114 cycles were run at 6.25 ns, and of 100 and
110 to 113 at 6.3 ns, the others from a scratch copy of the bench that
takes the window as a plusarg). At 6.35 ns the eighth read just fits
before the write, and the window's quarter ring cycle of margin (112 or
113 cycles, where 109 passed all three seeds) holds it back for two
seeds. At 7.142 ns the eight reads end
about 100 cycles before the write.

Trial of a case that fits
-------------------------

To show what the grade needs, the model's ``case_enable`` was changed in
a scratch copy, outside the project, to read power registers 50 to 53
after the fourth tick instead of the third, and the case was written to a
scratch folder (run bw-case); its stimulus, expected words, masks and
configuration equal the locked case's, and only the read list differs.
With it the enable run passes at 6.0, 6.25, 6.3, 6.35 and 7.142 ns for
all three seeds with the revised bench, and at 6.0, 6.25 and 6.3 ns with
release 1.4's bench, on the RTL; at 6.25 ns it passes on both netlists
with the revised bench. The case folder is locked and was not changed,
nor was the model. The case change alone passes the grade's enable run
on the RTL with release 1.4's bench, since no read then comes near a
write; the window removes the bench's fault that the crowded second
showed.

Run bw-full took both changes together in a scratch clone of commit
90761bf with the trial case written into its case folder, and ran
``signoff run signoff/bbc_160mhz.toml --only
design,bench,gatesim,coverage,mutants`` on release 1.4's netlists of the
grade. Every bench run and every gate-level run passed at 6.25 ns, from
all four starts; the only failures were the five rows of ``tb/pending``,
under which nothing failed any more. Coverage reached 99.435% of lines
(1,407 of 1,415) and 98.098% of branches (361 of 368), and the mutants 28
of 30 and 17 of 20, with the survivors of ``bbc`` (28, 29, 100, 101 and
105). These are the grade's first coverage and mutant figures with every
run in, and equal the lower bounds of run g160-ten. The lock check could
not run there, and the run is a measurement, not a sign-off. The same
clone with ``signoff/bbc.toml`` (run bw-full-bbc) passed ``bbc``'s bench
and gate-level runs at 7.142 ns with the same coverage and mutant figures
as release 1.3. The trial replaces one line of the model, so
``eco/hold.patch`` of commit 90761bf still applies to it without offsets
(``scripts/eco_copy.sh`` on the clone).

The grade's sign-off run
------------------------

Run bw-g160 (``make LEVEL=bbc_160mhz signoff`` at commit 90761bf, the
layout held to ``runs/release_1.4.sha256`` before the run) gave SIGNOFF
FAIL with 25 checks passed: lock failed on the revised bench; bench,
gatesim, coverage and mutants stayed open on the enable run as above; the
record check passed its 18 figures against ``runs/signoff.csv`` (setup
+0.354 ns, hold +0.108 ns, 1,103,774 um2, 95.81 mW); OWN CHECKS PASS.

Not done
--------

- The grade's coverage and mutant figures from a sign-off run: both need
  the enable run to pass. Run bw-full measured them with the trial case.
- Release 1.4.1 was not made.
- A smaller window, 17.25 ring cycles (109 core cycles at 6.35 ns, where
  it passed all three seeds in the scratch copy), was not kept: it gives
  97 cycles at 7.142 ns, not the 100 of the released levels' schedules.
