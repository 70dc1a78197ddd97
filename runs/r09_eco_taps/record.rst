r09: kit update ECO with moved macro clock taps, ECO sign-off
==============================================================

The second ECO round on the frozen database of run r07, at commit 19e2d66.
``make eco`` ran its three stages with the kit update's copy of the kit at
the pinned 4 threads in about 8 minutes. Against run r08 the repair stage
moves a macro's clock tap to another net of the tree when no pair of buffer
sizes clocks the macro 33 to 47 ps ahead of its registers. The sign-off
configuration of the ECO was then run in full twice on this database, once
with ``--release`` at ``-j 8`` and once with ``--record`` at ``-j 10``, and
``make eco_checks`` and ``make handoff`` ran on it.

Failing items of r08 and their cause
------------------------------------

Run r08 left three macros clocked too early for the clock plan's 30 to 50 ps,
which the project's clock check on the ECO layout failed:

.. code-block:: text

   u_delay_buffer/u_data1/u_macro   ... 66.9 ps early
   u_lookup/u_bank0_key/u_macro     ... 53.8 ps early
   u_lookup/u_bank1_key/u_macro     ... 56.3 ps early

The tap of ``u_data1`` hangs on ``core_clk`` itself at the south edge and
drives about 280 um of wire to the pin buffer, so its drive sets the arrival.
The frozen layout had slowed it with a ``BUFx2``, which the update bans. The
trial arrivals of every pair of tap and pin sizes on the extraction showed a
gap: ``BUFx3`` and ``BUFx4`` gave 52 to 74 ps ahead and every delay cell (HB1
to HB4) 40 ps or more behind, so no sizing could reach 40 ps.

Fix
---

After sizing, the repair tries each tree net ahead of the clock gates that
passes within 30 um of the tap, with every pair of sizes, on placement
estimates. Each trial adds the estimate's error against the extraction for
the tap as it stands (50.4 ps for ``u_data1``, 15 to 17 ps for the key
banks). The taps moved to ``clknet_0_core_clk`` (``u_data1``),
``clknet_2_1_0_core_clk`` and ``clknet_3_2_0_core_clk`` (the key banks).

======================== ======== ======== ===============================
Macro                    r08      r09      Tap, tap size and pin size
======================== ======== ======== ===============================
``u_data0``              31.6 ps  32.4 ps  unchanged
``u_data1``              67.0 ps  37.6 ps  ``clknet_0``, BUFx3, BUFx3
``u_bank0_key``          53.8 ps  40.9 ps  ``clknet_2_1_0``, BUFx4, BUFx8
``u_bank1_key``          56.3 ps  38.6 ps  ``clknet_3_2_0``, BUFx6f, BUFx8
======================== ======== ======== ===============================

All nine macros lie 32.4 to 41.2 ps ahead at SS on the ECO's extraction.

Flow figures
------------

============================ ========= ========= ======== =========
Stage                        Setup SS  Hold FF   Banned   Router
============================ ========= ========= ======== =========
1_swap                       +9.9 ps   +3.7 ps   0        0
2_repair                     +9.9 ps   +3.7 ps   0        \-
3_route                      +11.7 ps  +3.7 ps   0        0
============================ ========= ========= ======== =========

The repair added 180 hold buffers, and cells went from 63,288 to 63,468.
core_clk skew is 37.4 ps and insertion 244.8 to 282.1 ps at SS.

Sign-off of the ECO database
----------------------------

The first run, with ``--release``, passed every check but ``record``, since
``runs/signoff.csv`` had no row for the ECO configuration yet:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 709 s
   PASS  slack        36 of 36 items passed, 1030 s
   PASS  lvs          7 of 7 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 3370 s
           note: the deck ran on 100 of the die's 500 windows; --seed draws others
           note: 59839 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3485 s
           note: survivor 11 (all): rtl/tte_clock_gate.v:10: u_walker.u_level2.extract_valid stuck at 1 at pin ENA of u_walker.u_level2.u_result_gate.u_icg
           note: survivor 94 (control): rtl/tte_parse_tables.v:43: u_parse_tables.served stuck at 0
   PASS  gatesim      24 of 24 items passed, 3558 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for psaltery_tte_eco: run once with --record, and commit it
   SIGNOFF FAIL psaltery_tte_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The second run, with ``--record``, wrote the ECO's row of
``runs/signoff.csv`` and passed, with the same figures:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2891 s
   PASS  mutants      2 of 2 items passed, 2927 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psaltery_tte_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst slack of each mode and corner on the updated kit:

===== ====== ========== =========
Mode  Corner Setup (ps) Hold (ps)
===== ====== ========== =========
func  SS     +22.0      +20.4
func  TT     +255.8     +9.6
func  FF     +302.1     +2.9
shift SS     +753.2     +20.4
shift TT     +811.1     +9.6
shift FF     +842.1     +2.9
===== ====== ========== =========

TNS is 0 everywhere. The worst setup path at SS is the one of the frozen
block, in walker level 2 from ``gen_state.state_inverted[39]`` to
``out_inner_offset[6]``, now 65.2 ps shorter of slack after the SLVT carry
cells moved to LVT. The worst hold path at FF is still ``reg_wdata[31]`` to
the register block's held write data. Other figures: IR drop VDD 1.39%
(9.75 mV at ``u_data1``) and VSS 1.19% (8.34 mV at ``u_flags``), power 88.5
mW at TT (macros 66.7 mW), DRC 0 on 100 of 500 windows (59,839 stock-rule
markers not judged), LVS 0 shorts and 0 opens of 65,837 nets, [frozen]
logic, pins, pin order and outline unchanged (180 cells added, 9,988
resized, 4,188 moved, 15,375 nets rerouted), clock skew 34.4 ps, clock slew
25.5 ps, latency 25 cycles, 1000 beats per 1000 cycles.

The mutant that holds walker level 2's result gate open survives the
command's bench here, as the README lists; ``make result_gate_check`` in CI
catches it. In run r07 the command had set it aside by its rule.

Project checks on the ECO layout
--------------------------------

``make eco_checks`` passed all 14 parts: no banned instance (0 of 63,468
cells), the nine macros as in the
frozen layout, SLVT 6.91%, end utilization 50.36%, clock targets (skew 37.3
ps, insertion 282.1 ps, macros 32.4 to 41.2 ps ahead), scan shift through
all 16 chains of the ECO netlist, and the equivalence proof of the ECO
netlist with the clock gate copies merged, each beside its bad-input test.

.. image:: layout.png
