r17: the compact derivative signed off
======================================

The derivative of run r16 with two changes, built to GDS by ``make
compact_gds`` at 8 threads on the flow of 10d2edc and signed off in full by
``signoff run signoff/psaltery_tte_compact.toml -j 14 --record``:

- Grid. The M7 and M8 straps go from 21.6 um to 10.8 um for each net, which
  feeds every M6 strap twice as often. On release 1.0's grid the derivative
  dropped 1.87% and 1.26% (run r16).
- Clock tree. On the new placement the tree builder chose LVT buffers with
  SLVT inverters. The macro tap search followed buffers only, so the clock
  tree stage stopped. With the search taught to follow inverter pairs, the
  final stage left ``u_delay_buffer/u_data0`` 52.0 ps ahead, outside 30 to
  50 ps, with 35.2 ps of skew and insertion up to 274.4 ps. The derivative's
  tree now keeps to the SLVT buffers (BUFx3 to BUFx24) that release 1.0's
  tree is built from.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 434 s
   PASS  slack        36 of 36 items passed, 532 s
   PASS  mutants      2 of 2 items passed, 1435 s
         note: survivor 94 (control): rtl/tte_parse_tables.v:43: u_parse_tables.served stuck at 0
   PASS  drc          3 of 3 items passed, 1847 s
         note: the deck ran on 83 of the die's 414 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1970 s
   PASS  clocks       16 of 16 items passed, 2296 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS psaltery_tte_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 38 minutes and wrote the derivative's 16 figures to
``runs/signoff.csv``.

======================== ========= ========= =========
Figure                   SS        TT        FF
======================== ========= ========= =========
Setup WNS, func          +99.5 ps  +248.3 ps +305.7 ps
Setup WNS, shift         +763.0 ps +818.7 ps +846.8 ps
Hold WNS, func and shift +18.4 ps  +9.1 ps   +2.4 ps
======================== ========= ========= =========

================================== ==================== ====================
Figure                             Run r16 (old grid)   Run r17
================================== ==================== ====================
Die area                           39,913 um²           39,913 um² (goal at most 40,000)
Static drop, VDD                   1.87% (13.1 mV)      0.91% (6.4 mV)
Static drop, VSS                   1.26% (8.8 mV)       0.86% (6.0 mV)
Power at TT, workload (estimate)   86.4 mW              86.8 mW
Global route, edges over capacity  74 by 76 tracks      50 by 53 tracks
Cells (sign-off's count)           64,310 (flow)        64,837
================================== ==================== ====================

Release 1.0 drops 1.39% and 1.19% (run r09), so the block's own drop is
now below release 1.0's on both rails, and the chip's grid keeps more of the
shared 3%. TNS is 0 in every mode and corner. The bench measured 1,000
accepted beats per 1,000 cycles, a first-beat latency of 25 cycles and 1,000
beats per 1,000 cycles after each stall. The mutant draw caught 30 of 30
(mutants 9 and 11 set aside by rule and redrawn) and 19 of 20 in control
logic. Survivor 94 is the parse tables' served flag, which ``make
served_check`` catches. Coverage is 100% of lines and branches. DRC found
0 violations in 83 windows, LVS 0 shorts and 0 opens, and every placement,
electrical, crossing and constraint check passed with the spare cells in
the layout.

Clock
-----

The project's clock check on the extracted parasitics (``make
compact_checks``) gives a skew of 28.7 ps and an insertion delay of 211.9
to 240.6 ps at SS. Each macro's lead on the registers beside it, after the
clock tree stage's tap search and after the final stage's sizing:

=========================== ============ =========== =====================
Macro                       After tree   Final       Final, extracted
=========================== ============ =========== =====================
``u_delay_buffer/u_data0``  39.9 ps      41.8 ps     41.8 ps
``u_delay_buffer/u_data1``  34.5 ps      40.7 ps     41.0 ps
``u_delay_buffer/u_data2``  28.6 ps      38.8 ps     38.8 ps
``u_delay_buffer/u_data3``  35.9 ps      41.3 ps     41.4 ps
``u_delay_buffer/u_flags``  34.5 ps      37.1 ps     37.1 ps
``u_lookup/u_bank0_key``    33.5 ps      47.6 ps     47.7 ps
``u_lookup/u_bank0_rest``   32.6 ps      40.7 ps     40.7 ps
``u_lookup/u_bank1_key``    35.2 ps      33.1 ps     33.0 ps
``u_lookup/u_bank1_rest``   32.8 ps      36.4 ps     36.4 ps
=========================== ============ =========== =====================

The first two columns are the flow's placement estimates at SS. Every
macro ends inside 30 to 50 ps after the final stage, so the derivative
needs neither a tap move in the final stage nor the ECO stages.
``u_delay_buffer/u_data2`` left the tree stage at 28.6 ps, and the final
stage's sizing brought it in.

==================================== ============= ============= ==============
Figure                               Release 1.0   1.2 GHz grade Derivative
                                     (r07, r09)    (r13)         (r17)
==================================== ============= ============= ==============
Clock power at TT                    10.7 mW       11.1 mW       8.9 mW
Clock gates with their copies        1,681         1,637         1,466
Hold buffers                         2,532 + 180   1,855 + 161   2,806
==================================== ============= ============= ==============

The derivative's shorter tree takes 1.8 mW less clock power than release
1.0's. Its hold buffers all come from the flow, 1,546 of them at the clock
tree stage, since there is no ECO stage after it; the shorter clock wires
put the launching and capturing registers of more paths closer in arrival.

The project's checks
--------------------

``make compact_checks`` passed 17 of its 18 parts on the final layout at
first. The end utilization's bad-input test first runs the floorplan check
on the placed layout, and its make rule did not pass the derivative's
starting utilization, so that check held 58.76% to release 1.0's 46% to 50%
and the test stopped before it broke anything. The rule now passes the
target, and the test then passed (its three broken layouts fail). The other
parts passed, each beside its bad-input test: no banned instance among
64,837 cells, the macros
against the derivative's table, 5.43% SLVT, the end utilization, the clock
targets above, the scan shift through all 16 chains with the 52 spare
flops, the equivalence proof of the final netlist, the floorplan check on
the placed layout (58.8% against 58.8% within 2 points, aspect ratio
1.2499) and the four-state start-up. ``make handoff_compact`` wrote the
views and read them back: 64,846 cells and 1,311 ports in the netlist, an
abstract of 222.966 by 179.010 um, and the three timing models each from a
session of its own corner.

The cell census of the final layout counts 21,286 registers, 1,466 clock
gates with their copies, 32,021 logic cells, 1,054 port buffers, 5,043
repair buffers, 589 clock tree buffers, 2,806 hold buffers, 572 spare cells
and 5,515 taps.

Congestion
----------

.. image:: congestion.png

The picture marks the gcell edges over capacity at the end of the global
routing stage. They lie at the macro pin edges, mostly at the mouths of the
delay buffer channels, as in run r16.

.. image:: layout.png
