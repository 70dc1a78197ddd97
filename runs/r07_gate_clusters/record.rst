r07: clock gates split by cluster, flag macro grid, frozen sign-off
===================================================================

The RTL freeze of ee2bd58, whose delay buffer reads twice in a row while the
prefetch holds three beats, with the flow of 5027729. Against run r05 the
flow gives the delay buffer's flag macro a grid of its own and splits each
clock gate into one copy per placed cluster of its registers. It was built to
GDS with ``make gds final_picture`` at the default 4 threads, and
``signoff run signoff/psaltery_tte.toml --record`` was run in full at ``-j 6``
with ``make final_checks`` beside it.

The RTL change after the freeze has its reason in its commit and in the
design review (R21): the throughput test with terminated traffic of 3d54903
failed on f04d327 in 22 of 133 runs, worst 889 accepted beats per 1000
cycles, because the buffer refused a second read in a row while the prefetch
held three beats, and the realigner's first slot of a packet stripped in beat
1 needs three. On ee2bd58 all 133 runs pass at 1000.

Verdict
-------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1019 s
   PASS  bench        16 of 16 items passed, 2203 s
   PASS  equiv        6 of 6 items passed, 2262 s
   PASS  slack        36 of 36 items passed, 2263 s
   PASS  ir           2 of 2 items passed, 3935 s
   PASS  gatesim      24 of 24 items passed, 4746 s
   PASS  drc          3 of 3 items passed, 5128 s
           note: the deck ran on 100 of the die's 500 windows; --seed draws others
           note: 59551 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5246 s
           note: survivor 94 (control): rtl/tte_parse_tables.v:43: u_parse_tables.served stuck at 0
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS psaltery_tte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing
------

Worst slack of each mode and corner from the sign-off run. TNS is 0
everywhere, since no path fails.

===== ====== ========== =========
Mode  Corner Setup (ps) Hold (ps)
===== ====== ========== =========
func  SS     +87.2      +19.0
func  TT     +263.1     +9.4
func  FF     +310.9     +4.3
shift SS     +733.6     +19.0
shift TT     +798.8     +9.4
shift FF     +834.4     +4.3
===== ====== ========== =========

The worst setup path at SS runs in walker level 2, from
``gen_state.state_inverted[37]`` to ``out_inner_offset[6]``, and the worst
hold path at FF from ``reg_wdata[31]`` to the register block's held write
data. The flow's own figures after extraction were +78.8 ps of setup at SS
and +5.0 ps of hold at FF. The setup slack at SS keeps the 20 ps that the
specification's kit update margin asks of the frozen block.

Hold at its cause
-----------------

Run r05 added 6,760 hold buffers, 5,083 of them at the clock tree stage. The
flow's timer removes common-path pessimism as sign-off's does
(``sta_crpr_enabled`` 1, mode ``same_pin``), so the misses were not
pessimism. ``flow/hold_classes.tcl`` sorts the failing hold ends at FF
before repair by the clock gates of launch and capture. The table gives the
same netlist and grid with the clock structure of r05 (before, rebuilt from
this run's placed database with the clock tree stage of daa0110) and with the
split gates (after). Latencies are below the common point of launch and
capture, means in ps.

=========================== ===== ===== ====== ======= ====== ===== ===== =====
Class                       Ends  Worst Launch Capture Derate CPPR  Data  Hold
                                                                         time
=========================== ===== ===== ====== ======= ====== ===== ===== =====
Different gates, before     1,047 -11.6 103.2  123.2   11.3   7.0   31.4  5.8
Different gates, after      185   -11.6 92.9   115.5   10.4   10.0  30.8  4.5
Input port, before          94    -36.9 155.5  180.3   16.8   0.0   15.8  6.1
Input port, after           119   -33.5 170.4  196.8   18.3   0.0   18.5  5.2
Register to macro, before   64    -9.5  141.8  138.2   14.0   2.7   50.8  50.0
Register to macro, after    139   -9.5  166.4  162.2   16.5   0.1   49.1  50.0
Scan classes, before        66    -11.5
Scan classes, after         49    -11.0
All, before                 1,272 -36.9 108.9  128.2   11.8   6.3   31.2  8.1
All, after                  492   -33.5 134.3  150.3   14.2   4.5   33.0  17.6
=========================== ===== ===== ====== ======= ====== ===== ===== =====

Before, 418 of the misses ran from walker level 2's extract registers to its
result registers, each stage behind its own gate with a subtree of its own
across the level's 640-bit window. With one gate copy for each cluster of at
most about 24 registers, the common path of two neighbours runs down to the
gates, and the different-gate misses fell from 1,047 to 185.

================================ ======== ========
Hold buffers                     Before   After
================================ ======== ========
Clock tree stage                 3,852    1,289
Global route stage               \-       235
Final stage                      \-       1,008
All (r05: 5,083, 0 and 1,677)    \-       2,532
================================ ======== ========

The before column went no further than the tree. The 2,532 remain above the
design review's estimate of 1,500. The arithmetic of what remains: a miss
needs ``Capture - Launch + Uncertainty + Hold - Data`` of delay. The
register-to-macro ends need the macros' 50 ps library hold time against about
49 ps of data path and 4 ps of clock difference, so about 13 ps each. The
input ports reach registers whose clock arrives 196.8 ps after the port's
reference at FF, about 26 ps more than the launch side, and their 18.5 ps of
data path leaves them about 21 ps short. These two classes, 258 ends, take
several delay cells each (a delay cell gives 10 to 20 ps at FF), and so make
most of the buffers at the tree. The rest pads ends that the derates on 90
to 115 ps of latency below the gates still leave a few picoseconds short.
The final stage pads the ends that extraction moves by a few picoseconds.

Layout
------

=================================== =========================== ====================
Figure                              r07                         r05
=================================== =========================== ====================
Synthesized cells                   52,849 (21,286 registers)   52,912
Placed cells                        58,522                      58,630
Cells after routing                 63,288                      66,192
Hold buffers, tree / route / final  1,289 / 235 / 1,008         5,083 / 0 / 1,677
Die                                 245.700 x 196.560 um,       same
                                    48,295 um2 (goal 48,300)
Utilization at the end              50.0%                       49.3%
SLVT share                          7.0% (4,437)                1.0%
Cells that the kit update bans      9,977                       9,704
IR drop, VDD / VSS                  1.39% / 1.19%               2.65% / 2.72%
Power at TT, workload               87.9 mW (66.7 mW macros)    80.7 mW
Router violations, DRC, LVS         0, 0, 0 shorts and opens    same
Mutants, all / control              30 of 30, 19 of 20          29 of 30, 18 of 20
=================================== =========================== ====================

The clock gates' 231 instances became 1,681. The clock targets hold: core_clk
skew 35.1 ps at SS (limit 40), insertion 243.4 to 278.5 ps (limit 300), and
the nine macros 33.8 to 48.2 ps ahead of their neighbouring registers (30 to
50). The SLVT share rose from 1.0% to 7.0%, which the repair took for the
setup paths that the split gates lengthened.

Equivalence of the final netlist
--------------------------------

The sign-off command's equivalence check passed (6 of 6). The project's own
proof of the final netlist against the RTL (``make equivalence
EQUIVALENCE_STAGE=10_final``, run by ``make final_checks``) ended without an
answer after 29 minutes: exit 2, INCONCLUSIVE, with 31,506 registers that the
checker did not pair. It paired the registers of r05's final netlist, whose
clock gates were not copied. The proof of the placed netlist, which CI runs,
comes before the copies and passes. The project's check stays failed and is
listed in ``signoff/pending``.

Notes
-----

- Power rose from 80.7 to 87.9 mW at TT, 7.1 mW of it clock power (10.7
  mW against 3.6 mW): the 1,681 gate copies each drive their own leaf net,
  and the tree now runs down to them. The macros' part is unchanged.
- The project's own checks on the final layout passed but for the proof
  above: end utilization 50.01%, the clock check (skew 35.1 ps, insertion
  278.5 ps, macros 33.8 to 48.3 ps ahead), SLVT share 7.01%, the banned cell
  count (9,977) and the scan shift through the final netlist (16 chains,
  21,286 flops).
- The DRC deck ran on a sample of 100 windows of 500.
- ``runs/signoff.csv`` holds this run's recorded figures.

.. image:: layout.png
