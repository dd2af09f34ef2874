.. ---------------------------------------------------------------------------
.. 34-release-1.6.rst  -  release runs of the selection change
.. ---------------------------------------------------------------------------

============================================
Run 34: Release Runs of the Selection Change
============================================

1. What was run
===============

From fresh clones in the project's work area, with an empty home folder and
``THREADS=8``:

- commit ce7396c: ``make signoff GRADE=900 SIGNOFF_FLAGS=--release`` (900 MHz
  strip, base and change), ``make signoff MEMORY=256x32
  SIGNOFF_FLAGS=--release`` and ``make signoff GRADE=900 OUTLINE=2to1
  SIGNOFF_FLAGS=--release``, started 40 s apart;
- commit 3af7daf: ``make signoff SIGNOFF_FLAGS=--release`` (850 MHz strip).
  Its change's views and record were frozen after that clone was made
  (commit b7a29d4), and the clone was moved to b7a29d4, which changes only
  those four files, while its base was being signed off and before its
  change step began.

With four sign-off commands at once the machine ran out of memory, and the
kernel ended the 900 MHz base's and the 256x32 derivative's sign-off
commands (``Killed``) while every other step of those builds ran on. Both
commands were run again on the same builds in the same clone, one at a
time: ``signoff run signoff/fetch_predictor_256x32.toml --release`` and
``signoff run signoff/fetch_predictor_900.toml --release``.

2. Results
==========

The following table gives the verdicts.

=====================  ========  ================================  =========
Configuration          Commit    Sign-off command                  Minutes
=====================  ========  ================================  =========
850 MHz base           3af7daf   SIGNOFF PASS, 30 checks           about 45
850 MHz change         b7a29d4   SIGNOFF PASS, 31 checks           about 30
900 MHz base           ce7396c   SIGNOFF PASS, 30 checks (again)   about 60
900 MHz change         ce7396c   SIGNOFF PASS, 31 checks           about 25
2:1 derivative         ce7396c   SIGNOFF PASS, 30 checks           about 40
256x32 derivative      ce7396c   SIGNOFF PASS, 30 checks (again)   about 40
=====================  ========  ================================  =========

Each figure equals that of the build of run 33 that was frozen; the README's
table of release 1.6 gives them.

``base-digest-check`` found each rebuilt base equal to the digest frozen in
run 33; ``pins-check`` found the strips' pins equal to release 1.0's
abstract and the 2:1 derivative's equal to its release 1.4 abstract; every
other own sign-off script and the path report's margins passed in each
build whose log is complete (section 3).

3. Not checked
==============

The release runs did not all come from one checkout of one commit (section
1), and the two sign-off commands that ran out of memory were run again on
the same builds rather than in new clones. The 850 MHz strip's
``make signoff`` ended with status 0: its change's own sign-off scripts
and path report passed too (+23.1 ps, loops +114.6 and +106.2 ps, hold
+17.0 ps). No complete ``.ci/run`` of the final
commit ran here (README, open items).
