r20: release 1.3, five databases from a clean clone
===================================================

Release 1.3 is commit 6f2f6db. It adds the metal-only MISS_TUNNEL change on
the compact derivative (level ``psaltery_tte_compact_eco``, run r19) to
release 1.2. The release was cloned into a new folder with ``build``
linked to an empty one and built with an empty ``HOME`` by ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=2 SIGNOFF_CORES=6``, from 16:43:56
to 20:06:26 (3 hours 22 minutes), 34 minutes after the session began.

Side by side
------------

The machine has 15 cores (``nproc``) and 47 GB of memory, with no swap at
the start. One sign-off run of this block at ``-j 8`` had reached 28 GB for
its whole process tree, so the runs went two at a time on 6 cores each
(12 cores), with the project's checks beside them on the rest. The runs
took 68 to 73 minutes each while two went together and 48 minutes for the
last, in three waves: the frozen block and the
ECO from 17:00:49, the grade and the derivative from 18:10 and 18:11, and
the metal-only change from 19:18:40 to 20:06:26, when it ran beside the
grade's last five minutes and then alone. Release 1.2's four runs, one
after the other on 14 cores, took 3 hours 35 minutes; these five took 3
hours 6 minutes.

Beside the release ran the ECO's own record run and checks (run r19) until
17:12 and the metal-only change's DRC draws (``flow/drc_watch.sh``, one to
three runs of 3 cores). The memory in use reached 45.4 GB of 47 GB at
17:10, with two draws and the working build's checks beside the first
wave. The two draws were stopped at 17:15 (they are not counted), and a
24 GB swap file was added to the machine at 17:14 so that a peak could not
end a release run; the memory in use reached 45.5 GB again at 18:18, and
the swap held 1.3 GB when it was read at 18:46 and 19:11 (its peak was
not logged). The load average peaked at 28.
Two runs at a time on 6 cores fit this machine only with that swap or with
nothing beside them.

Databases
---------

=============================== ===============================================
Part                            Result
=============================== ===============================================
Level flows                     PASS, 16:43:58 to 16:53:08, three flows side by
                                side at 4 threads each
Frozen, ECO, grade, derivative  PASS, each database stands (the ECO stages of
                                release 1.0 and of the grade ran here)
Metal-only change               PASS: the patched RTL's synthesis and the ECO
                                stage on the derivative's final database
Release 1.0 digests             PASS: final DEF and netlist, ECO DEF and netlist
                                equal run r10's byte for byte
Grade digests                   PASS: equal run r13's
Derivative digests              PASS: equal run r17's
Metal-only change digests       the DEF and netlist equal run r19's
                                (``runs/r19_compact_eco/digests.sha256``,
                                compared with ``sha256sum -c`` after the run)
=============================== ===============================================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS psaltery_tte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run passed ``record`` against ``runs/signoff.csv``. Excerpt of the
metal-only change's run:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 336 s      (base_layers, pins, outline: 0 changes)
   PASS  equiv        6 of 6 items passed, 417 s      (against the patched RTL's synthesis)
   PASS  lvs          7 of 7 items passed, 608 s
   PASS  slack        36 of 36 items passed, 873 s
   PASS  rtl          7 of 7 items passed, 1294 s     (against the patched RTL)
   PASS  coverage     3 of 3 items passed, 1603 s     (536 of 536 lines, 242 of 242 branches)
   PASS  drc          3 of 3 items passed, 2708 s
         note: the deck ran on 83 of the die's 414 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2858 s
         note: survivor 94 (control): ../rel19_build/compact_eco/src/rtl/tte_parse_tables.v:45: u_parse_tables.served stuck at 0
   PASS  record       18 of 18 items passed, 0 s

================================ ============ ============ ============ ============ ============
Figure                           Frozen       ECO          1.2 GHz      Derivative   Metal-only
                                                           grade                     change
================================ ============ ============ ============ ============ ============
Setup WNS, func, SS              +87.2 ps     +22.0 ps     +64.5 ps     +99.5 ps     +99.5 ps
Setup WNS, func, TT              +263.1 ps    +255.8 ps    +180.2 ps    +248.3 ps    +249.2 ps
Setup WNS, func, FF              +310.9 ps    +302.1 ps    +216.0 ps    +305.7 ps    +305.5 ps
Hold WNS, func, SS               +19.0 ps     +20.4 ps     +19.6 ps     +18.4 ps     +18.4 ps
Hold WNS, func, TT               +9.4 ps      +9.6 ps      +11.5 ps     +9.1 ps      +9.1 ps
Hold WNS, func, FF               +4.3 ps      +2.9 ps      +5.1 ps      +2.4 ps      +2.4 ps
Setup WNS, shift, SS             +733.6 ps    +753.2 ps    +631.2 ps    +763.0 ps    +763.0 ps
Setup WNS, shift, TT             +798.8 ps    +811.1 ps    +691.6 ps    +818.7 ps    +818.7 ps
Setup WNS, shift, FF             +834.4 ps    +842.1 ps    +727.5 ps    +846.8 ps    +846.8 ps
Hold WNS, shift, SS / TT / FF    as func      as func      as func      as func      as func
IR drop, VDD                     1.39%        1.39%        2.05%        0.91%        0.91%
IR drop, VSS                     1.19%        1.19%        1.61%        0.86%        0.86%
Power at TT (estimate)           87.9 mW      88.5 mW      98.3 mW      86.8 mW      86.8 mW
Clock power at TT                10.7 mW      10.9 mW      11.1 mW      8.9 mW       8.9 mW
Cells                            63,288       63,468       64,059       64,837       64,837
Wire length                      879,309 um   880,331 um   907,766 um   889,320 um   889,787 um
DRC violations                   0            0            0            0            0
Mutants, all / control           30/30, 19/20 30/30, 19/20 29/30, 19/20 30/30, 19/20 30/30, 19/20
Record items                     18 of 18     18 of 18     18 of 18     18 of 18     18 of 18
================================ ============ ============ ============ ============ ============

TNS is 0 in every mode and corner of every level. In each run the
command's draw set mutants 9 and 11 aside by rule and drew others in their
place, so the frozen block, the ECO and the derivative read 30 of 30 where
run r18 read 29 of 30 with mutant 11 surviving; the bench still cannot see
mutant 11, and ``make result_gate_check`` catches it. In the grade's draw
survivor 24 (walker level 1's priority) survived, as in runs r13 and r18,
and ``make winner_check`` catches it. Survivor 94, the parse tables' served
flag, survived every draw, and ``make served_check`` catches it.

The project's checks and views
------------------------------

All six parts passed, from 17:00:49 to 18:17:28: ``make final_checks``,
``eco_checks``, ``fast_checks``, ``compact_checks``, ``compact_eco_checks``
(19 parts: banned cells, macros against the derivative's table, SLVT
share, end utilization, clock targets, scan shift through all 16 chains
with the used flop, equivalence to the patched RTL, the spare census, the
four-state start-up with ``MISS_TUNNEL`` known after the core reset and the
six mutants of the change, each check beside its bad-input test) and
``make handoff handoff_bad_input``: the views of all five databases written
and read back, the metal-only change's abstract equal to the derivative's
byte for byte, and the broken view sets refused.

CI
--

CI's script (``.ci/run``) passed on a clean clone of 03890ea with an empty
``HOME``: 34 of 34 checks in 11 minutes 56 seconds (16:39:45 to 16:51:41),
while the ECO's record run and the first minutes of this release ran
beside it. On a clean clone of d837650, which adds only these records, the
README's figures and ``signoff/pending``, it passed 34 of 34 in 8 minutes
50 seconds (20:38:45 to 20:47:35) with nothing else running. Release 1.2's
CI took 17 minutes 28 seconds. Release 1.3 differs from 03890ea only in the README and in
``runs/signoff.csv``, which CI does not read. On 370a167 the same script
had failed 2 of 33 checks (16:16 to 16:30): the four-state check of the
patched RTL and its bad-input test ran before the background synthesis had
applied the patches; af4f2b2 applies them first.

.. image:: layout.png

The picture is the metal-only change (run r19's, drawn by ``make
GRADE=compact_eco eco_picture`` from the DEF that this run rebuilt byte for
byte): macros in blue, spare groups in grey, the two used groups in orange
and the changed nets' wires in red.
