r10: release 1.0, both databases from a clean checkout
======================================================

Release 1.0 is commit a050010. In a new clone of that commit, with
``build`` linked to an empty folder,
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` rebuilt the frozen
database from the RTL to GDS (8 minutes at the default 4 threads) and the ECO
database on the kit update's copy (9 minutes at the pinned 4 threads), ran
the sign-off command with its release bars on each, one after the other,
then the project's checks on both layouts and the hand-off views.

The rebuilt layouts equal those of runs r07 and r09 byte for byte. The final
DEF and netlist of the frozen block and the ECO's routed DEF and netlist have
the same SHA-256 digests in those runs and in this rebuild, and a later build
can be compared against the digests below. The GDS files differ only in the
time stamps that the merge writes.

======================= ========================== ====================================================================
Database                File                       SHA-256
======================= ========================== ====================================================================
Frozen, final DEF       ``build/10_final.def``     ``51cf21c93b7cd3530e4b3d548d3ce04b6aea74238a0cc1ff4132c1217699fda4``
Frozen, final netlist   ``build/10_final.v``       ``067c6947ce86ed73cfee0fda9f6e5dd57002e470dd32bae42723f76dbdccdca6``
ECO, routed DEF         ``build/eco/3_route.def``  ``e09108797c9516ddf838f102b029e67f738f3c179579349631d8c2d205e4c758``
ECO, routed netlist     ``build/eco/3_route.v``    ``a94c0a139604346a1007bab98ecd325fe243c477247b607706abaf28e2589d2c``
======================= ========================== ====================================================================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS psaltery_tte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs passed the ``record`` check against ``runs/signoff.csv`` (18 of
18 items each), so the release figures lie within 2% of runs r07 and r09.
They are the same figures.

===== ====== ================== ==================
Mode  Corner Frozen setup/hold  ECO setup/hold
===== ====== ================== ==================
func  SS     +87.2 / +19.0 ps   +22.0 / +20.4 ps
func  TT     +263.1 / +9.4 ps   +255.8 / +9.6 ps
func  FF     +310.9 / +4.3 ps   +302.1 / +2.9 ps
shift SS     +733.6 / +19.0 ps  +753.2 / +20.4 ps
shift TT     +798.8 / +9.4 ps   +811.1 / +9.6 ps
shift FF     +834.4 / +4.3 ps   +842.1 / +2.9 ps
===== ====== ================== ==================

=============================== ===================== =====================
Figure                          Frozen                ECO
=============================== ===================== =====================
IR drop VDD / VSS               1.39% / 1.19%         1.39% / 1.19%
DRC violations (100 windows)    0 (59,551 stock)      0 (59,839 stock)
LVS shorts, opens               0, 0                  0, 0 of 65,837 nets
Power at TT (estimate)          87.9 mW               88.5 mW
Cells                           63,288                63,468
Mutants, all / control          30 of 30, 19 of 20    30 of 30, 19 of 20
=============================== ===================== =====================

The surviving control mutant is the parse tables' served flag stuck at 0, as
in every run since r05. At the release bars the command set the walker
level 2 result gate mutant aside by its rule in both draws.

DRC with other seeds
--------------------

The deck runs on 100 of the die's 500 windows. It ran on the ECO layout
twice more, with ``--only drc --seed 2`` and ``--seed 3`` (commit 5411585,
whose ECO database is the same, byte for byte): 0 violations each, with
59,930 and 59,338 stock-rule markers, against 59,839 in the default draw.
Which windows the three draws share was not worked out, so they cover at
most 300 of the 500.

Project checks and hand-off views
---------------------------------

Every part of ``make signoff`` passed, and its summary ended:

.. code-block:: text

   frozen_database              PASS
   eco_database                 PASS
   frozen_signoff               PASS
   eco_signoff                  PASS
   final_checks                 PASS   (7 parts)
   eco_checks                   PASS   (14 parts)
   handoff                      PASS

The checks of the final layout gave the figures of run r07 again: end
utilization 50.01%, core_clk skew 35.1 ps and insertion 243.4 to 278.5 ps,
the macros 33.8 to 48.3 ps ahead of their registers, scan shift through all
16 chains, and the equivalence proof of the final netlist with the clock
gate copies merged. The checks of the ECO layout gave those of run r09,
each beside its bad-input test. ``make handoff`` wrote the views of both
databases and read them back. On its own views the frozen block times at
+78.8 ps setup at SS and +4.9 ps hold at FF in the functional mode, and the
ECO database at +11.7 and +3.5 ps. These are the flow's figures, as the
final stages report them. The eight broken sets of views each failed.

.. image:: layout.png
