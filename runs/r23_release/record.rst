r23: release run of 0491013, all five databases signed off
==========================================================

Commit 0491013 (run r22's record, with the derivative's mended layout of
d8ca4ad and the clock gate copy merge of ac672f7) was cloned into a new
folder with ``build`` linked to an empty one and built with an empty
``HOME`` by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=2
SIGNOFF_CORES=6``, from 14:10:32 to 17:36:54 (3 hours 26 minutes), on a
new machine with 15 cores and 47 GB and a 24 GB swap file. Each sign-off
run took 62 to 67 minutes, against about 41 in run r22; CI's script ran
beside the first two from 14:14:52 to 14:37:11, and the project's checks
until 15:32:52.

=============================== ===============================================
Part                            Result
=============================== ===============================================
Level flows                     PASS, 14:10:33 to 14:19:15, four flows side by
                                side at 4 threads each, then the ECO stages
Databases                       PASS, each of the five stands
Digests                         PASS: the ten routed DEF and netlist files equal
                                run r21's records (as of d8ca4ad)
Frozen block                    SIGNOFF PASS, 29 passed, 14:23:46 to 15:26:27
ECO database                    SIGNOFF PASS, 30 passed, 14:23:46 to 15:28:11
1.2 GHz grade                   SIGNOFF PASS, 30 passed, 15:26:27 to 16:33:43
Compact derivative              SIGNOFF PASS, 30 passed, 15:28:11 to 16:30:23
Compact with MISS_TUNNEL        SIGNOFF PASS, 30 passed, 16:30:23 to 17:36:54
Project's checks and views      final, ECO, grade, compact and MISS_TUNNEL
                                checks and the hand-off views PASS, 14:23:46
                                to 15:32:52
=============================== ===============================================

Each passing run passed ``record`` against ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS psaltery_tte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures of this run
-------------------

The five levels' timing, power, cell and wire figures are those of run
r21's records (the ``record`` check compared them); for the derivative
they are its mended layout's, recorded at d8ca4ad. The checks that the
record runs left out gave:

======================== ============ ============ ============ ============ ============
Figure                   Frozen       ECO          1.2 GHz      Derivative   MISS_TUNNEL
                                                   grade
======================== ============ ============ ============ ============ ============
Static drop, VDD         1.39%        1.39%        1.57%        0.92%        1.28%
Static drop, VSS         1.19%        1.19%        1.42%        0.86%        0.89%
core_clk skew (sign-off) 28.8 ps      32.0 ps      25.5 ps      36.7 ps      29.9 ps
DRC violations           0            0            0            0            0
Mutants, all / control   30/30, 19/20 30/30, 19/20 29/30, 19/20 29/30, 19/20 29/30, 19/20
Line, branch coverage    531/531,     531/531,     531/531,     531/531,     536/536,
                         239/239      239/239      239/239      239/239      242/242
======================== ============ ============ ============ ============ ============

Survivor 94 (the parse tables' served flag) survived every draw and
survivor 24 (walker level 1's priority) the grade's, as in run r22;
``make served_check`` and ``make winner_check`` catch them. In the draws of
both compact levels, mutant 11 was not set aside by rule as in
run r22, and survived: walker level 2's result gate held open (``extract_valid`` stuck
at 1 at the enable of ``u_walker.u_level2.u_result_gate.u_icg``), which no
port shows and ``make result_gate_check`` catches. The derivative's
electrical check found a buffer next to every port pin, ``cls_tready``
included, and its project checks' equivalence proof passed after the
merge of the clock gate copies, which run r22 had failed.

The hand-off read-back timed the derivative's views at func setup
+82.6 / +230.6 / +278.5 ps (SS / TT / FF) and hold +21.5 / +11.2 / +4.5 ps,
with 64,611 cells and 1,311 ports in the netlist. The grade's and the
MISS_TUNNEL level's read-back figures equal the integration notes' tables.
The frozen block's func setup read back is +37.1 / +220.6 / +281.2 ps and
its hold at FF +4.4 ps; the ECO database's +10.5 / +226.4 / +282.0 ps and
+3.0 ps.

CI
--

``.ci/run`` on a clean clone of 0491013 with an empty ``HOME`` passed 35 of
35 checks from 14:14:52 to 14:37:11 (22 minutes 19 seconds), beside the
release run's level flows and first sign-off runs. After this record, on a
clean clone of d757c34, it passed 35 of 35 from 18:36:13 to 18:54:31 (18
minutes 18 seconds).

No layout picture is added: the five layouts equal those of run r21's
records, whose pictures stand.
