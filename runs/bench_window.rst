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
locked bench, and the revision stood as ``tb/read_window.patch``, the
diff of commit 90761bf's bench against it, for the lock to take.
Commit 90761bf holds the revised bench together with its refreshed hold
patch. The runs of the next three sections were made at that commit.

The lock has since taken the revised bench. Commit 8bad9d5 copies it from
the lock, with ``eco/hold.patch`` as refreshed in commit 90761bf, and
``tb/read_window.patch`` left the tree; ``signoff lock`` passes (58
locked files, none changed). CI (``.ci/run``) passed on a clean clone of
commit 8bad9d5 with an empty HOME in 740 s, and its bench logs of
``bbc`` (11 runs), ``bbc8`` (11) and ``bbc_eco1`` (12) equal those of runs
bw-bbc, bw-bbc8 and bw-eco1 line for line once the checkout's paths and
the simulator's CPU time are taken out; every run that reads registers
prints the 100-cycle window. The grade's enable run fails there as
before, now as a listed miss with the case as its cause (finding 31).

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

The enable case's read list
---------------------------

The fault (design review, finding 31): the six-channel enable case reads
eight power registers (48 to 4b and 50 to 53) after its third output tick
and writes channel 2's control register 864 core cycles after that tick,
in a second of 1,024 core cycles. At the grade's 6.4 ring cycles a core
cycle a packet takes about 109 to 113 core cycles, so the eighth read
either delays the write or follows it and runs into the next tick,
whatever the bench's window (the runs above).

The change stood as ``tests/enable_reads.patch`` (commit ce5d55f), beside
the case and outside the case folders, since the case folders are locked;
the tree kept release 1.4's case and generator, so sign-off and CI ran on
them as before, and the grade's five enable rows stayed in ``tb/pending``
with the case as their cause until the lock took the patch (section In
the tree: release 1.4.1). The patch, made with
``git diff`` against commit 8bad9d5, changes two files:

- ``model/make_cases.py``: the six-channel enable case reads channel 4's
  power (sidebands 8 and 9, registers 50 to 53) after its fourth output
  tick instead of its third, with a comment at the read list; every other
  read, event, stimulus, expected word, mask and configuration stays. The
  eight-channel case keeps its reads after the third tick, and its event
  list is reflowed onto two lines so that the file keeps its line count
  before the new code and ``eco/hold.patch`` still applies without
  offsets. The generator writes each case to a scratch folder and checks
  its ring schedule before the case takes its place; ``--schedule
  FOLDER...`` checks folders already written.
- ``tests/cases/enable/regs.hex``: the four entries of registers 50 to 53
  now carry tick 4 and the values of the second that ended there. The
  stimulus, expected words, configuration, meta file and every other case
  folder are unchanged; the patched generator writes every case of the
  tree byte for byte but this file (``tests/model_check.sh`` on the
  patched clone).

The check follows the full bench's own loop in core cycles from the first
output tick: a read of tick k starts one cycle after that tick, or when
the packet before it ends, and only when no event is due within the
bench's window; an event write starts at its strobe cycle (plus its
offset in the hold case) or when the packet before it ends, and may start
at most one cycle late; a read must end before the next tick. A packet is
17.5 ring cycles and the window 17.75, the bench's own derivation, both in
core cycles rounded up at the slowest ring period the bench draws
(40.08 ns) and at the shortest core period at which any level runs the
case: 6.25 ns for six channels (the 160 MHz grade), 7.142 ns for eight
(``bbc8`` only). That gives packets of 113 and windows of 114 core cycles
at 6.25 ns, 99 and 100 at 7.142 ns. The check is a model of the bench's
schedule, not a simulation; the runs below are what show the case
passing.

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - result
   * - er-refuse
     - the patched generator with release 1.4's six-channel read list,
       writing into a folder that held release 1.4's case; and
       ``--schedule tests/cases/enable`` on the tree's locked case
     - refused, exit 1, the folder left as it was: "enable: at 6.25 ns
       the second after tick 3 cannot hold its reads and event writes: a
       read ends 66 core cycles after the next tick"
   * - er-refuse
     - the patched generator on every case
     - every case of the tree passes as it stands; least room: enable
       571 core cycles after tick 3 (was -66), enable_ch8 231 after tick
       3 at 7.142 ns, errors 119 after tick 4 at 6.25 ns, the copy's hold
       case 345 after tick 11 at 6.25 ns (checked at the six-channel
       period; only ``bbc_eco1`` runs it, at 7.142 ns). At 6.25 ns the eight-channel
       enable case would be refused (a read 290 cycles past the tick); no
       level runs it there
   * - er-sweep
     - the enable run on the RTL at 6.0, 6.25, 6.3, 6.35 and 7.142 ns and
       on the synthesized and final netlists of release 1.4's grade at
       6.25 ns, seeds 1 to 3 (ring periods 39.964, 40.049, 40.071 ns)
     - all 21 pass, 17 register values checked and 2 event writes each;
       the logs print windows of 119, 114, 113, 112 or 113, and 100 core
       cycles
   * - er-g160
     - ``signoff run signoff/bbc_160mhz.toml --only
       design,bench,gatesim,coverage,mutants``, with the enable rows taken
       out of the clone's ``tb/pending``, on the grade's netlists rebuilt
       by ``make LEVEL=bbc_160mhz synth views`` (database, DEF and GDS
       held to ``runs/release_1.4.sha256``, all three OK)
     - every item passes: design 14 of 14, bench 15 of 15, coverage 3 of
       3 with lines 99.435% and branches 98.098%, gatesim 22 of 22,
       mutants 28 of 30 and 17 of 20 with survivors 28, 29, 100, 101 and
       105; equal to the lower bounds of run g160-ten and to run bw-full
   * - er-bbc
     - the same checks with ``signoff/bbc.toml``, on ``bbc`` rebuilt by
       make and held to ``runs/release_1.3.sha256``
     - every item passes: bench 15 of 15, gatesim 22 of 22, lines 99.435%,
       branches 98.098%, mutants 28 of 30 and 17 of 20 with the same
       survivors, release 1.3's figures
   * - er-eco1
     - ``signoff run signoff/bbc_eco1.toml --only design,bench,gatesim``,
       the hold patch applied to the copy by ``scripts/eco_copy.sh`` as
       make does (no offsets), the revision rebuilt by make
     - every item passes: bench 16 of 16 (12 runs, the hold case
       included), gatesim 24 of 24
   * - er-units
     - ``tests/model_check.sh``, ``tests/units/run.sh``, the ring unit
       bench and ``tests/eco/units.sh`` on the clone
     - all pass: every case folder the model's, the unit benches at four
       and three channels, the ring unit bench's 10 runs at 7.142 and
       6.25 ns, the copy's model writing every released case unchanged
       and the hold case, and its sideband units with the hold

The bench logs of runs er-bbc and er-eco1 equal those of CI's runs on
commit 8bad9d5 line for line once paths and CPU time are taken out, the
enable run's included: at 7.142 ns the changed read list leaves the
printed schedule, clock counts and end times as they were.

All runs of this section were made on a scratch clone of commit ce5d55f
with ``tests/enable_reads.patch`` applied (``patch -p1``, no offsets) and
the five enable rows taken out of its ``tb/pending``; the lock check was
not part of them, and they are measurements, not a sign-off.

In the tree: release 1.4.1
--------------------------

Once the specification's locked case held the patch's
``tests/cases/enable/regs.hex`` byte for byte, commit a7e2eab applied
``tests/enable_reads.patch`` (no offsets), copied the lock again and took
the patch out of the tree; ``signoff lock`` passes and ``eco/hold.patch``
still applies without offsets. The grade's five enable rows left
``tb/pending``, which is now empty. Two changes go with it:

- ``model/make_cases.py``: a refused case ends the generator with one line,
  "refused, FOLDER left as it was: ...", in place of a traceback; and
  ``--schedule`` refuses a folder without ``meta.txt`` ("no meta.txt, so
  this is not a case folder and its schedule cannot be checked", exit 1)
  and a call with no folder, where ``tests/cases/pins`` had raised a
  traceback.
- ``tests/model_check.sh``: the generator runs the check on every case it
  writes; the committed case folders are checked again with
  ``--schedule`` and each must print its fit; a copy of the enable case
  with release 1.4's read list, written by the test itself under its
  scratch folder, must be refused with the message quoted above; and
  ``--schedule tests/cases/pins`` must be refused. On a7e2eab every
  committed case fits (least room: errors 119 core cycles after tick 4
  at 6.25 ns, enable_ch8 231 after tick 3 at 7.142 ns) and both
  refusals happen with their messages. The check was also seen to refuse
  the eight-channel enable case when its period is set to 6.25 ns ("a
  read ends 290 core cycles after the next tick"), writing nothing to the
  target folder.

CI on a clean clone of a7e2eab with an empty HOME passed in 813 s, with
the grade's bench 15 of 15. The bench logs of ``bbc``, ``bbc8`` and
``bbc_eco1`` in that CI run equal those of runs er-bbc, bw-bbc8 and
er-eco1 line for line (11, 11 and 12 runs) once paths and the simulator's
two time lines are taken out; nothing else differs. The release runs of
all four levels passed (runs/release.rst, section Release 1.4.1): the
grade's bench, gate-level runs, coverage and mutants under the release
bars in run g160-release-2, with the figures of run er-g160.

Not done
--------

- The check is a model of the bench's schedule at the packet's upper
  bound, not a simulation; the runs are what show the cases passing.
- The copy's hold case (six channels, run only by ``bbc_eco1`` at
  7.142 ns) is checked at 6.25 ns by its channel count, which is stricter
  than its level needs.
- The eight-channel enable case would not fit at 6.25 ns; it runs only at
  7.142 ns, and no eight-channel grade exists.
- A smaller window, 17.25 ring cycles (109 core cycles at 6.35 ns, where
  it passed all three seeds in the scratch copy), was not kept: it gives
  97 cycles at 7.142 ns, not the 100 of the released levels' schedules.
