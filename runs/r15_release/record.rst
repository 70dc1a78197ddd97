r15: release 1.1 again, at the commit whose CI passes
=====================================================

Release 1.1 is commit f1d35ba. Run r14 had built b7cb127 with the same
verdicts, but CI failed on a clean checkout of that commit: its grade bench
step (``make GRADE=fast function``) ran before any rule had built the kit
update's copy of the kit, which the grade's corners name, and stopped with
"there is no file build/fast/kit_update/lib/NLDM/...". Commit c76b589 makes
the function rule depend on the kit copy's files when ``KIT`` is
``update``. Commit f1d35ba runs the result gate and winner checks from one
make define; both checks and both bad-input tests passed after it. No input
of any database changed between b7cb127 and f1d35ba.

CI's script (``.ci/run``) passed on a clean clone of f1d35ba with an empty
``HOME``: 22 of 22 checks, in 18 minutes 43 seconds.

The release was then cloned into a new folder with ``build`` linked to an
empty one and built with an empty ``HOME`` by ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=14``, from 04:00 to 06:34 (2 hours
33 minutes).

Databases
---------

=============================== ===============================================
Part                            Result
=============================== ===============================================
Frozen and grade flows          PASS, 12 minutes at 4 threads each
Release 1.0 digests             PASS: final DEF and netlist, ECO DEF and netlist
                                equal run r10's byte for byte
Grade's ECO layout              equal to runs r13's and r14's DEF and netlist
                                byte for byte (SHA-256 compared)
=============================== ===============================================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS psaltery_tte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run passed ``record`` (18 of 18 items) against ``runs/signoff.csv``.
Every timing, power, IR and cell figure equals run r14's.

=============================== ============== ============== ==============
Figure                          Frozen         ECO            1.2 GHz grade
=============================== ============== ============== ==============
Setup WNS, func, SS             +87.2 ps       +22.0 ps       +64.5 ps
Hold WNS, func, FF              +4.3 ps        +2.9 ps        +5.1 ps
IR drop, VDD                    1.39%          1.39%          2.05%
Power at TT (estimate)          87.9 mW        88.5 mW        98.3 mW
Clock power at TT               10.7 mW        10.9 mW        11.1 mW
Cells                           63,288         63,468         64,059
DRC violations (100 windows)    0              0              0
Mutants, all / control          30 / 30,       30 / 30,       29 / 30,
                                19 / 20        19 / 20        19 / 20
=============================== ============== ============== ==============

The mutant draw differs from run r14's in one place. Mutant 11 (walker
level 2's result gate enable held at 1) survived the bench in r14; in this
run the sign-off command set it aside by rule, without proof, and drew
another, which the bench caught. The RTL and the bench are the same, so the
weakness stands as before: the bench cannot see a result gate held open,
and ``make result_gate_check`` catches it. The survivors of this run are 94
(the parse tables' served flag, control draw, as since run r05) and, for
the grade, 24 (walker level 1's entry priority, caught by ``make
winner_check``).

The project's checks and views
------------------------------

All four parts passed: ``make final_checks`` (7 parts), ``make
eco_checks`` (14 parts), ``make fast_checks`` (16 parts, with the grade's
four-state start-up) and ``make handoff handoff_bad_input`` (the views of
all three databases written and read back, and the eight broken view sets
refused).

.. image:: layout.png

The picture is the grade's routed ECO layout of this run, drawn by
``flow/picture.tcl``; it equals run r14's.
