Run 19: release 1.1, clean rebuild and sign-off of both releases
================================================================

Run 19 is ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record``, started on a fresh
clone of commit dfe2464 with an empty build folder and an empty HOME. The clone lay beside the
locked limits, so the lock check was judged. While release 1.0's whole sign-off ran, and before
any step of release 1.1 began, the clone's working tree was brought forward to commit 1acf702.
The commits between change the ECO's cone copy, which read its sources from release 1.0's
synthesized netlist and so gave a netlist that differed from the patched RTL (record 18), and
the ECO's check targets, which rebuilt release 1.0's stages in the ECO's folder. They also add
the mutant proof and its patch in ``tests/cases/mutants``. Release 1.0's later steps read four of
the changed files: ``Makefile``, whose clock report became a macro for both releases,
``checks.mk``, which includes the mutant proof's make file, ``views.mk``, whose key names take a
prefix that is empty for release 1.0, and the model test of the vectors, which now leaves the
mutant patch's folder out of the vectors that it compares. Release 1.0's views were built
before the change, and its layout and sign-off read none of these files.

Verdicts
--------

::

    SIGNOFF PASS rq_decoder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rq_decoder_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``, which wrote the figures of both
configurations into ``runs/signoff.csv`` instead of comparing them. The file is committed from
this run.

Project steps
-------------

(see the README)

The run took (see the README) minutes.

Frozen check
------------

Release 1.1's layout against release 1.0's routed layout, with the goals that record 18 derived
before this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run 19
(see the README)

Release 1.0 and release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Measured by
(see the README)

The figures of release 1.0 are those of run 17, to the last digit, so the clean rebuild repeats.

What was not run or stays open
------------------------------

(see the README)
