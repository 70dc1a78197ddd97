r18: release 1.2, four databases from a clean clone
===================================================

Release 1.2 is commit ab70f01. It adds the compact derivative (runs r16
and r17) to release 1.1. The release was cloned into a new folder with
``build`` linked to an empty one and built with an empty ``HOME`` by
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14``, from 09:32 to
13:35 (4 hours 3 minutes). The four sign-off runs went one after the
other, from 10:00, while the project's checks ran beside the first.

CI's script (``.ci/run``) passed on a clean clone of 695b391 with an empty
``HOME``: 28 of 28 checks in 17 minutes 28 seconds. The three levels'
placements ran side by side at 4 threads each, and so did their early
sign-off runs. Release 1.1's CI had 22 checks in 18 minutes 43 seconds. The
commits after 695b391 move the four simulation checks' bad-input tests onto
one shell function, and each of those tests passed after it (ab70f01).

Databases
---------

=============================== ===============================================
Part                            Result
=============================== ===============================================
Level flows                     PASS, 16 minutes, three flows side by side at
                                4 threads each
Release 1.0 digests             PASS: final DEF and netlist, ECO DEF and netlist
                                equal run r10's byte for byte
Grade digests                   PASS: ECO DEF and netlist equal run r13's
Derivative                      DEF and netlist equal run r17's (SHA-256
                                compared, ``runs/r17_compact_signoff/digests.sha256``)
=============================== ===============================================

Between release 1.1 and this release the flow scripts that all levels share
changed: the floorplan takes the core's size from the build, the scan chain
stage can add spare cells, the grid takes the pitch of its M7 and M8 straps
from the build, and the clock tree stage can take a list of tree buffers and
follows inverter pairs in its tap search. Release 1.0's and the grade's
digests show that none of it moved their layouts.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS psaltery_tte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run passed ``record`` against ``runs/signoff.csv``.

================================ ============== ============== ============== ==============
Figure                           Frozen         ECO            1.2 GHz grade  Derivative
================================ ============== ============== ============== ==============
Setup WNS, func, SS              +87.2 ps       +22.0 ps       +64.5 ps       +99.5 ps
Hold WNS, func, FF               +4.3 ps        +2.9 ps        +5.1 ps        +2.4 ps
IR drop, VDD                     1.39%          1.39%          2.05%          0.91%
Power at TT (estimate)           87.9 mW        88.5 mW        98.3 mW        86.8 mW
Clock power at TT                10.7 mW        10.9 mW        11.1 mW        8.9 mW
Cells                            63,288         63,468         64,059         64,837
DRC violations                   0              0              0              0
Mutants, all / control           29/30, 19/20   29/30, 19/20   28/30, 19/20   29/30, 19/20
Record items                     18 of 18       18 of 18       18 of 18       18 of 18
================================ ============== ============== ============== ==============

The project's checks and views
------------------------------

All five parts passed: ``make final_checks`` (7 parts), ``make
eco_checks`` (14), ``make fast_checks`` (16), ``make compact_checks`` (18,
with the derivative's macro table, floorplan check and four-state start-up)
and ``make handoff handoff_bad_input`` (the views of all four databases
written and read back, and the broken view sets refused).

Mutant draws: in the frozen, ECO and grade runs mutant 11 (walker level 2's
result gate enable held at 1) survived the bench, as in run r14, and in the
grade's run mutant 24 (walker level 1's priority) too, and in the
derivative's run mutant 11 as well. ``make result_gate_check`` and ``make
winner_check`` catch them. Survivor 94, the parse tables' served flag,
survived every draw, and ``make served_check`` catches it.

.. image:: layout.png

The picture is the derivative's final layout, drawn by ``flow/picture.tcl``
from run r17's DEF, which this run rebuilt byte for byte; it was not drawn
again from this run's files.
