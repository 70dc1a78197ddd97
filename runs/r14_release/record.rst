r14: release 1.1, three databases from a clean checkout
=======================================================

Release 1.1 is commit b7cb127. It was cloned into a new folder with
``build`` linked to an empty one and built with an empty ``HOME`` by
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14``. The clone was
made at 72d497e, whose tree differs from b7cb127 only in
``runs/signoff.csv``, which lacked the grade's row until run r13 wrote it.
The clone was moved to b7cb127 at 00:15, before any sign-off run had
started, so every sign-off run read b7cb127's files.

The run built the frozen block's flow and the grade's side by side, then
release 1.0's ECO, compared release 1.0's routed DEF and netlists with run
r10's digests, started the project's checks and the hand-off views in the
background, and ran the three sign-off configurations one after the other.

Databases
---------

=============================== ===============================================
Part                            Result
=============================== ===============================================
Frozen and grade flows          PASS, 16 minutes at 4 threads each
Release 1.0 digests             PASS: final DEF and netlist, ECO DEF and netlist
                                equal run r10's byte for byte
Grade's ECO layout              equal to run r13's DEF and netlist byte for byte
=============================== ===============================================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS psaltery_tte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run passed ``record`` (18 of 18 items) against ``runs/signoff.csv``,
so its figures lie within 2% of runs r07, r09 and r13. They are the same
figures. The whole run took 3 hours 16 minutes.

=============================== ============== ============== ==============
Figure                          Frozen         ECO            1.2 GHz grade
=============================== ============== ============== ==============
Setup WNS, func, SS             +87.2 ps       +22.0 ps       +64.5 ps
Hold WNS, func, FF              +4.3 ps        +2.9 ps        +5.1 ps
IR drop, VDD                    1.39%          1.39%          2.05%
Power at TT (estimate)          87.9 mW        88.5 mW        98.3 mW
Cells                           63,288         63,468         64,059
DRC violations (100 windows)    0              0              0
Mutants, all / control          29 / 30,       29 / 30,       28 / 30,
                                19 / 20        19 / 20        19 / 20
=============================== ============== ============== ==============

The surviving mutants are 11 (walker level 2's result gate held open,
caught by ``make result_gate_check``), 94 (the parse tables' served flag,
as since run r05) and, for the grade, 24 (walker level 1's entry priority,
caught by ``make winner_check``).

The project's checks and views
------------------------------

All four parts passed: ``make final_checks`` (7 parts), ``make
eco_checks`` (14 parts), ``make fast_checks`` (16 parts, with the grade's
four-state start-up) and ``make handoff handoff_bad_input`` (the views of
all three databases written and read back, and the eight broken view sets
refused).

.. image:: layout.png

The picture is the grade's routed layout, the same as run r13's.

Later
-----

CI failed on a clean checkout of b7cb127: the grade's bench step ran before
any rule had built the kit update's copy of the kit. Commit c76b589 mends
the rule, and run r15 built release 1.1 again at f1d35ba, where CI passes.
