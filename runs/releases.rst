Releases
========

Each release names the commit that was released, the clean rebuild that showed the databases come
from the committed files alone, the sign-off runs and the CI run. The excerpts of the release runs are
in ``runs/release_1.0.txt`` to ``runs/release_1.5.txt``.

Release 1.5
-----------

Release 1.5 is commit 4054747. It adds the wide derivative (run 43), revision C laid out anew in a
2:1 outline with its spare cells placed in the flow, with its sign-off, own checks and hand-off; stages
redone by the content of their inputs; and ``make signoff`` running its parts side by side, each
released build at the thread count of its record and its DEF held to ``runs/released_defs.sha256``.
The five released databases stay as they were.

``make signoff`` in a clean clone of 4054747, with an empty build folder, ran uninterrupted in 95.9
minutes and exited 0, with all 30 parts passing: the six builds, the five released DEFs bit for bit
against their records and the record check's failing inputs, the six sign-off runs (at most two at a
time, at -j 4), and every own-check group (``own-checks``, ``eco-checks``, ``grade-checks``,
``wide-checks``, the hand-offs, ``revision-b-checks`` and ``revision-c-checks``). SIGNOFF PASS for the
frozen configuration (28 checks), the ECO (29), the 900 MHz grade (28), revision B's tape-out database
(29), revision C (29) and the wide derivative (28), ``record`` included in each; the clone stood alone,
so no lock was compared. The wide derivative's DEF came out bit for bit as run 43's. Sampled every 30 s
from its 31st minute to its end, the machine's available memory never fell below 18.2 GB; before
that, a third sign-off run beside it (the wide derivative's release run) took it down to 5 GB. Part lines are in ``runs/release_1.5.txt``.

``signoff run --release`` in the project's own checkout, where the lock is compared, gave SIGNOFF
PASS for revision C (30 checks, with the stale_entries test, at a8b9a79 with the layout of release
1.4) and the wide derivative (29 checks, at 4054747); excerpt in ``runs/release_1.5.txt``. CI
(``.ci/run``, which now calls ``make ci`` with its three lanes) passed in a fresh clone of 89f7541
with an empty HOME: 10 passed, 0 failed, in 13.2 minutes (the new step ``ci-wide`` validates the
derivative's configuration and runs its placement, floorplan check and early sign-off). A first run
in this session was spoiled by the processes of a stopped earlier run writing into the same clone,
and is not counted.

Release 1.4
-----------

Release 1.4 is commit 5a326eb. It adds spare cells to revision B's database (run 37, revision B's
tape-out database, which replaces run 36 at the top) and revision C (run 41), a metal-only ECO of it,
with their sign-offs, own checks and hand-offs. The other databases stay as they were.

``make signoff`` from a clean clone of commit 266a867, whose layout stages are those of 5a326eb (the
later commits change the bench's stale_entries test, the own checks, the hand-off script and
documents), rebuilt all five layouts bit for bit (the same final DEFs as runs 31, 32, 33, 37 and 41)
and gave SIGNOFF PASS for the frozen configuration (28 checks), the ECO (29), the 900 MHz grade
(28), revision B's tape-out database (29) and revision C (29), ``record`` included in each; that
clone stood alone, so its runs compared no lock. To land in time, its own checks ran as the same
targets side by side in that clone rather than one after another in the ``signoff`` recipe, which
was stopped after the last sign-off: ``own-checks``, ``eco-checks`` and ``grade-checks`` at 266a867
passed; ``revision-b-checks`` and ``revision-c-checks`` ran after the clone was brought to 4829d30, whose
files differ from 5a326eb only in the lines the equivalence checks print and the default budget of
revision C's failing input (run there with 600 s), and both passed (exit 0): revision B's checks with its full-output proof against revision A's RTL
with only the ID changed, revision C's checks with its proof against revision B's RTL with only the ID
changed (EQUIVALENT, 79 s) and the walk turn held at 1 refused (the designs differ at a bank address
bit after 570 frames, 593 s), the patch proof, the pipeline model's copy and its failing copies,
seeds 2 to 100 all passing on revision C and exactly 50, 89, 90 and 94 failing on revision B, the walk
and stale-entry tests failing where they must.

``signoff run --release`` in the project's own checkout, where the lock is compared, gave SIGNOFF
PASS for revision C (30 checks, at commit 21cb090) and for revision B's tape-out database (30 checks,
at commit 266a867), both on the layouts of release 1.4 and before the stale_entries test was added to
revision C's bench; excerpt in ``runs/release_1.4.txt``. With that test, the sign-off's design, bench,
coverage and mutants on revision C pass with 30 of 30 mutants (``build/signoff/revc_mutants``). CI
(``.ci/run``) passed in a fresh clone of 99e6e54 with an empty HOME: 9 passed, 0 failed, in 15.0
minutes (the new step ``ci-revc`` validates revision C's configuration and runs its bench).

Release 1.3
-----------

Release 1.3 adds revision B (run 36), a functional ECO of the kit-update database that adds CTRL[5],
the 48-bit address check, with its sign-off, own checks and hand-off. The frozen layout, the
kit-update ECO and the 900 MHz grade stay revision A and as they were.

``make signoff`` from a clean checkout of commit 78d9882, whose files differ from 99cb760 only in
documents, rebuilt all four layouts bit for bit (the same final DEFs as runs 31, 32, 33 and 36) and
exited 0 in 126 minutes: SIGNOFF PASS for the frozen configuration (28 checks), the ECO (29), the
900 MHz grade (28) and revision B (29), ``record`` included in each, and every project check of the
four layouts passed, revision B's failing inputs, its two equivalence proofs against its RTL and its
copy of the pipeline model included. That checkout stood alone, so its runs compared no lock.

``signoff run --release`` on revision B in the project's own checkout, where the lock is compared,
gave SIGNOFF PASS, 30 checks (``lock`` and ``record`` included; antenna, rebuilt, levels and faults
not applicable), at commit 99cb760, whose later commits change only documents; excerpt in
``runs/release_1.3.txt``. CI (``.ci/run``) passed in a fresh clone of 78d9882 with an empty HOME:
8 passed, 0 failed, in 13.8 minutes (the new step ``ci-revb`` validates revision B's configuration
and runs its bench).

Release 1.2
-----------

Release 1.2 is commit 0551e88. It adds the 900 MHz grade (run 33), its sign-off, own checks and
hand-off, and leaves the two 850 MHz databases as they were.

``make signoff`` from a clean checkout of commit 504edba, whose files differ from 0551e88 only in the
quoted report lines of the run 33 record, rebuilt all three layouts bit for bit (the same final DEFs
as runs 31, 32 and 33) in 88 minutes, gave SIGNOFF PASS for the frozen configuration (28 checks), the
ECO (29) and the 900 MHz grade (28, ``record`` included in each), and passed every project check on
the three layouts. That checkout stood alone, so its runs compared no lock. A first clean checkout,
of commit b1a0fb2, had stopped in the grade's layout: a rule of the project's make for the grade's
final files replaced the flow's own rule inside the grade's make and started the layout again from
inside itself. Commit 504edba keeps those rules out of it.

``signoff run --release`` in the project's own checkout, where the lock is compared, gave SIGNOFF PASS
for the grade (29 checks, ``lock`` and ``record`` included) and for the two 850 MHz configurations
again (frozen 29, ECO 30), at 0551e88 and, for the ECO, at 5dfb85c, which adds only a log excerpt
under ``tools/``. CI (``.ci/run``) passed in a fresh clone of 037b179 with an empty HOME: 7 passed,
0 failed, in 12.5 minutes.

Release 1.1
-----------

Release 1.1 is commit 801239f. It rebuilt the frozen layout with a clock tree that meets a clock-path
slew limit of 60 ps at every pin of both trees, at every corner and in both modes (run 31), ran the
ECO again on it (run 32), and hands off both modes.

``make signoff`` from a clean checkout of that commit rebuilt both layouts bit for bit (the same final
DEFs as runs 31 and 32) in 69 minutes, gave SIGNOFF PASS for the frozen configuration (28 checks,
``record`` included) and for the ECO (29 checks, ``frozen`` and ``record`` included), and passed every
project check on both layouts, the clock-path slew under the kit's and the kit update's rules and its
failing inputs included. That checkout stood alone, so its runs compared no lock. ``signoff run
--release`` in the project's own checkout then gave SIGNOFF PASS on both configurations: 29 checks
for the frozen one and 30 for the ECO, with only antenna, rebuilt, levels and faults (and frozen, for
the frozen level) not applicable. CI (``.ci/run``) passed in a fresh clone with an empty HOME: 6
passed, 0 failed.

Release 1.0
-----------

Release 1.0 is commit 7891501: the frozen layout (run 24) and the kit-update ECO (run 26), named in
the README by commit 24e352d. A clean checkout of 7891501 rebuilt both layouts with identical final
DEFs, ``make signoff`` gave SIGNOFF PASS for both (frozen 28 checks, ECO 29) and every own check
passed. ``signoff run --release`` gave SIGNOFF PASS for the frozen configuration (29 checks) and the
ECO (30). CI passed with 6 steps.
