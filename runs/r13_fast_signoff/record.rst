r13: the 1.2 GHz grade signed off
=================================

The grade built again on the flow of 92f67ea, which keeps banned masters out
of the macros' clock buffer sizing, then taken through the ECO stages on its
final database (be91177), and signed off with
``signoff run signoff/psaltery_tte_fast.toml --record`` at ``-j 14``. The
figures went into ``runs/signoff.csv`` (b7cb127). ``make fast_checks`` ran
beside it, and ``make handoff_fast`` after it. Two builds of the grade in
separate folders gave the same final DEF and netlist byte for byte.

Verdict
-------

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 833 s
   PASS  mutants      2 of 2 items passed, 928 s
           note: survivor 11 (all): u_walker.u_level2 result gate enable stuck at 1
           note: survivor 24 (all): rtl/tte_walker_level.v:174: '~|extract_match[e-1:0]' stuck at 0, in u_walker.u_level1.winner
           note: survivor 94 (control): rtl/tte_parse_tables.v:43: u_parse_tables.served stuck at 0
   PASS  lvs          7 of 7 items passed, 1293 s
   PASS  drc          3 of 3 items passed, 2549 s
   PASS  ir           2 of 2 items passed, 2837 s
   SIGNOFF PASS psaltery_tte_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===== ====== ========== =========
Mode  Corner Setup (ps) Hold (ps)
===== ====== ========== =========
func  SS     +64.5      +19.6
func  TT     +180.2     +11.5
func  FF     +216.0     +5.1
shift SS     +631.2     +19.6
shift TT     +691.6     +11.5
shift FF     +727.5     +5.1
===== ====== ========== =========

The worst setup path at SS lies in walker level 0, from the extract stage's
registers to ``out_next_field_position[8]``. TNS is 0 in every mode and
corner.

================================ =======================================
Figure                           Value
================================ =======================================
Power at TT, workload at 833 ps  98.3 mW (clock 11.1 mW, macros 75.6 mW)
IR drop VDD / VSS                2.05% (14.4 mV) / 1.61% (11.3 mV)
DRC                              0 (100 windows, 58,170 stock markers)
LVS                              0 shorts, 0 opens of 66,388 nets
Cells (placement check)          64,059, utilization 50.3%
[frozen] against release 1.0     pins, pin order, outline: 0 changes
Latency, beats per kcycle        25 cycles, 1000, 1000 after a stall
Coverage                         100% lines, 100% branches
Mutants                          28 of 30, 19 of 20 in control logic
================================ =======================================

Both rails drop most at the root clock buffer, which runs 13% faster than in
release 1.0 (run r09: 1.39% and 1.19%). The power comes from the bench's
workload at the grade's clock, as its design description gives 0.833 ns.

The project's checks
--------------------

``make fast_checks`` passed all 16 parts: no banned instance among 64,059
cells, the macros where release 1.0's ECO layout has them, SLVT 7.03%, end
utilization 50.30%, the clock targets, the scan shift through all 16
chains, the proof of the ECO netlist against the RTL, and the four-state
start-up, each with its bad-input test.

=============================== ==========================
Clock figure (extracted, SS)    Value
=============================== ==========================
core_clk insertion              204.9 to 235.3 ps
core_clk skew                   30.4 ps
Macro clocks ahead              34.6 to 44.8 ps
=============================== ==========================

Macro clock window
------------------

On the final database the lookup's bank 0 key macro was clocked 51.6 ps
ahead of its 1,376 registers, outside the 30 to 50 ps window. The final
stage sizes each macro's tap and pin buffer, and its best pair gave 50.9 ps
by estimate. BUFx2, the slowest pin buffer, is banned, so the step it gave
is missing. Two fixes were tried:

1. BUFx3 and the delay cells HB1xp67 and HB2xp67 as pin buffers in the
   final stage: the stage chose the same pair, and the layout came out the
   same byte for byte. The change was taken back.
2. The ECO stages on the final database, whose repair moves a macro's tap
   to a tree net within 30 um and sizes against the extraction: the tap
   moved to the tree's root net, 39.1 ps. This is the grade's layout.

============================ =========== ===========
Macro                        Final stage After ECO
============================ =========== ===========
``u_lookup/u_bank0_key``     51.6 ps     39.1 ps
``u_lookup/u_bank0_rest``    32.4 ps     40.3 ps
``u_lookup/u_bank1_rest``    43.8 ps     44.8 ps
============================ =========== ===========

The ECO's repair added 161 hold buffers.

Gate clusters
-------------

Release 1.0 splits each clock gate into one copy per cluster of at most 24
registers. The grade was also built with clusters of at most 48
(``GATE_CLUSTER_LIMIT=48``) on the same flow, through the final stage, and
its power taken by ``signoff run ... --only power``. Both columns count
cells before the ECO stages. The power of the 24 column is this run's,
after them.

=============================== ============ ============
Figure                          24 (chosen)  48
=============================== ============ ============
Clock gates and copies          1,637        1,165
Clock tree buffers              631          663
Hold buffers                    1,855        2,661
Cells without fill              70,165       70,421
Clock power at TT               11.1 mW      9.1 mW
Total power at TT               98.3 mW      96.4 mW
SS setup (flow)                 +35.4 ps     +31.4 ps
=============================== ============ ============

Larger clusters save 2.0 mW of clock power, 2% of the block's power, and
cost 806 more hold buffers, since the common path of two neighbouring
registers ends higher in the tree. The grade keeps clusters of 24: the hold
buffer count stays nearer the design review's estimate of 1,500, and the
clock structure stays release 1.0's. The 48 column was not carried through
the ECO stages or a whole sign-off run.

What is weak
------------

Survivor 24 is new in this draw. In walker level 1's priority logic the OR
of the lower matches is stuck at 0 for entry 7, so entry 7 wins whenever it
matches, and its type is ORed into the true winner's. Only the bench's
random programs make entries of different types match together, and the
default seed at the nominal period never does so at level 1. The testbench
is locked while the grade is built, so the answer is a check of the
project's own (29fc86e): ``make winner_check`` binds a priority check into
every level while the bench runs. It passes on the RTL and fails at level 1
alone on a copy with this fault (11 faults in the random program at
833 ps), where the bench itself reports BENCH PASS. The hold buffers (1,855 and 161 more
in the ECO) stay above the design review's 1,500.

.. image:: layout.png
