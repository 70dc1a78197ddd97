r19: release 1.3's metal-only change on the compact derivative
==============================================================

The MISS_TUNNEL change (``CTRL[1]``) made in metal alone on the compact
derivative's final routed database, level ``psaltery_tte_compact_eco``.
The derivative was rebuilt by ``make compact_gds`` (its DEF and netlist equal
run r17's digests) and the change by ``make compact_eco_gds`` at commit
370a167: the patches in ``eco/`` applied to copies of the RTL, model and
bench, the patched RTL synthesized on the updated kit as the equivalence
reference, and the ECO stage ``eco/miss_tunnel.tcl`` run on
``build/compact/10_final`` at 8 threads. The stage gave the same DEF and
netlist as its runs in the session before, byte for byte (the digests are
in ``digests.sha256`` of this folder). The first mapping closed timing, so
no second or third choice of groups was needed.

Spare cells used
----------------

The stage takes, for each part of the change, the nearest group that holds
every kind the part needs, measured from the centre of the pins that the
part connects.

===== ============================= ========= =====================================================
Group Centre of its connections     Distance  Cells used, and what each now is
===== ============================= ========= =====================================================
49    (38.7, 157.4) um, beside the  9.6 um    flop (SDFHx1): the ``MISS_TUNNEL`` register, renamed
      parse tables                            ``u_parse_tables/control_miss_tunnel$_DFFE_PP_``;
                                              NOR2: write data bit, core reset as its controlling
                                              input; INVx2: its complement; OAI22: hold or load with
                                              ``PARSE_EN``'s load terms; XOR2 (one input high): the
                                              bit from the flop's QN; AO22: bit 1 of ``CTRL``'s read
                                              word
39    (116.6, 115.7) um, in the     17.3 um   AOI22 (one input on its tie): NOT (terminated OR
      channel east of bank 1                  (looked up AND ``MISS_TUNNEL``)); INVx2: the select;
                                              NAND2: the packet register's bypass term
===== ============================= ========= =====================================================

The flop keeps its clock from the tree (its leaf and clock pin are as in
the derivative), its scan enable on ``scan_en`` and its scan input and
output in its strip's chain; only D and the load of QN changed. Every input
that a rewire freed was tied again (``checks/spare_census.py`` fails on an
open input).

Spares left, by kind (``make spare_census`` on the ECO netlist): NAND2 51,
NOR2 51, INVx2 50, AOI22 51, OAI22 51, XOR2 51, AO22 51, BUFx4 52, flop 51,
459 in all, with the 104 tie cells. No spare buffer was needed for slew or
timing.

Nets changed and rerouted
-------------------------

24 nets changed (``build/compact_eco/reports/changed_nets.txt``): 8 new
nets that the stage names (``miss_tunnel``, ``miss_tunnel_data``,
``miss_tunnel_data_inverted``, ``miss_tunnel_next``,
``miss_tunnel_read_word``, ``miss_tunnel_report``,
``miss_tunnel_report_inverted`` and ``miss_tunnel_bypass``), routed whole,
and 16 nets of the derivative. The 8 of those that lost a pin
(``_024891_``, ``_027496_``, ``_027497_``, ``net7576`` and the four tie
nets of groups 39 and 49) had their wires taken off and were routed again;
the 8 that only gained a pin (``_003137_``, ``_023150_``, ``_054615_``,
``_054654_``, ``_054655_``, ``net4657``, ``net7578`` and
``spare_49_flop_scan``) kept their wires and had the new pin joined.
No other net changed. Compared section by section with the derivative's
DEF, the header, the special nets and every component's master and place
are the same; one component has a new name (the flop), 27 nets differ,
and 3 of those (``clknet_leaf_339_core_clk``, ``net7948`` and
``_000296_``, the flop's clock, scan enable and scan input) differ only in
the flop's new name. The global
route kept the macros as keep-outs 1 um round each, so the new wires leave
the banks where a choice exists; the long nets run along the north strip
above the banks and down the channel east of bank 1 (picture below).

The detailed router ended with 0 violations (2 M2 spacing markers on its
first pass, cleared on the second) and the antenna check found none.

New paths
---------

The stage's own timing (the layout tool's, on its extraction; sign-off
figures are below) gives the worst setup at SS and hold at FF of the paths
through each changed net:

=============================== ========= ============================================== ========= ======================================================
Changed net                     Setup, SS To                                             Hold, FF  To
=============================== ========= ============================================== ========= ======================================================
``_003137_``                    +487.4 ps ``u_lookup/g_table_word[0].word[1]``/D         +31.6 ps  ``u_parse_tables/parse_access_read_data[20]``/SI
``_023150_``                    +157.8 ps ``u_parse_tables/gen_profile[6]...``/ENA       +102.9 ps ``u_parse_tables/control_miss_tunnel``/D
``_024891_``                    +155.1 ps ``u_parse_tables/parse_access_read_data[1]``/D +92.8 ps  ``u_parse_tables/parse_access_read_data[1]``/D
``_027496_``                    +312.8 ps ``u_realign/queue_entry[22].word[1]``/D        +72.4 ps  ``u_realign/queue_entry[3].word[27]``/D
``_027497_``                    +270.1 ps ``u_realign/packet_select[0]``/D               +76.9 ps  ``u_realign/packet_word[0]``/D
``_054615_``                    +490.5 ps ``u_realign/queue_entry[22].word[1]``/D        +86.3 ps  ``u_reg_cdc/lookup_pulse``/D
``_054654_``                    +342.5 ps ``u_parse_tables/control_miss_tunnel``/D       +73.3 ps  ``u_parse_tables/control_miss_tunnel``/D
``_054655_``                    +342.5 ps ``u_parse_tables/control_miss_tunnel``/D       +78.9 ps  ``u_parse_tables/control_miss_tunnel``/D
``miss_tunnel``                 +478.9 ps ``u_realign/queue_entry[22].word[1]``/D        +93.7 ps  ``u_parse_tables/parse_access_read_data[1]``/D
``miss_tunnel_bypass``          +295.3 ps ``u_realign/packet_word[1]``/D                 +113.0 ps ``u_realign/packet_word[2]``/D
``miss_tunnel_data``            +547.3 ps ``u_parse_tables/control_miss_tunnel``/D       +44.4 ps  ``u_parse_tables/control_miss_tunnel``/D
``miss_tunnel_data_inverted``   +547.3 ps ``u_parse_tables/control_miss_tunnel``/D       +44.4 ps  ``u_parse_tables/control_miss_tunnel``/D
``miss_tunnel_next``            +342.5 ps ``u_parse_tables/control_miss_tunnel``/D       +30.3 ps  ``u_parse_tables/control_miss_tunnel``/D
``miss_tunnel_read_word``       +155.1 ps ``u_parse_tables/parse_access_read_data[1]``/D +92.8 ps  ``u_parse_tables/parse_access_read_data[1]``/D
``miss_tunnel_report``          +312.8 ps ``u_realign/queue_entry[22].word[1]``/D        +113.0 ps ``u_realign/packet_word[2]``/D
``miss_tunnel_report_inverted`` +312.8 ps ``u_realign/queue_entry[22].word[1]``/D        +109.9 ps ``u_realign/queue_entry[5].word[2]``/D
``net4657``                     +241.8 ps ``u_realign/packet_select[0]``/D               +108.0 ps ``u_realign/packet_word[0]``/D
``net7576``                     +312.8 ps ``u_realign/queue_entry[22].word[1]``/D        +72.6 ps  ``u_realign/queue_entry[5].word[0]``/D
``net7578``                     +272.4 ps ``u_parse_tables/gen_profile[9]...``/D         +110.8 ps ``u_parse_tables/gen_profile[15]...``/D
``spare_49_flop_scan``          +478.9 ps ``u_realign/queue_entry[22].word[1]``/D        +19.3 ps  ``u_parse_tables/gen_entry[19].match_inverted[17]``/SI
=============================== ========= ============================================== ========= ======================================================

Register names drop their ``$_DFF...`` suffixes here. The tie nets carry no
timed path. The least new setup slack is +155.1 ps and the least new hold
slack +19.3 ps, both above the level's worst (+99.5 ps and +2.4 ps), which
stay on the derivative's own paths. The full stage report is
``build/compact_eco/reports/11_metal_eco.new_paths.rpt``.

The record run
--------------

The release run compares each level's figures with ``runs/signoff.csv`` and
cannot write them, so the level's figures were recorded first, on this
layout, by ``signoff run signoff/psaltery_tte_compact_eco.toml --record
--only lock,design,bench,size,placement,routing,power,parasitics,corners,slack,sdc,constrained,exceptions
-j 14`` (16:15 to 16:43, 27 minutes):

.. code-block:: text

   PASS  design       14 of 14 items passed, 59 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  slack        36 of 36 items passed, 399 s
   PASS  routing      5 of 5 items passed, 626 s
   PASS  power        4 of 4 items passed, 799 s
   PASS  sdc          23 of 23 items passed, 1618 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL psaltery_tte_compact_eco (not signed off): 13 passed; not applicable: record; not run: coverage, mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs, clocks, electrical, rebuilt, levels, goals, faults

This run is partial by design; the level's whole sign-off is the release
run's (run r20).

============================ ========= ========= ========= =====================
Figure                       SS        TT        FF        Derivative (r17)
============================ ========= ========= ========= =====================
Setup WNS, func              +99.5 ps  +249.2 ps +305.5 ps +99.5 / +248.3 /
                                                           +305.7 ps
Setup WNS, shift             +763.0 ps +818.7 ps +846.8 ps the same
Hold WNS, func and shift     +18.4 ps  +9.1 ps   +2.4 ps   the same
============================ ========= ========= ========= =====================

Power at TT on the workload is 86.79 mW (derivative 86.79 mW), with 8.87 mW
of clock and 66.7 mW in the macros. Wire length is 889,787 um, 467 um more
than the derivative's. The bench gave 1,000 accepted beats per 1,000
cycles, a first-beat latency of 25 cycles and 1,000 beats per 1,000 cycles
after a stall, with the MISS_TUNNEL cases inside the twelve runs (design
review M2). The patched RTL synthesizes to 53,359 cells.

Changed windows and DRC draws
-----------------------------

The drc check runs the deck on a draw of 83 of the die's 414 windows (23 by
18, 9.694 by 9.945 um). ``checks/changed_windows.py`` places the 511 wires
and vias of the 24 changed nets that the derivative's layout lacks on that
grid: they touch 35 windows. It then reads the windows that each passing
drc run on this DEF cut. Besides the release run's draw (run r20, seed 0),
``flow/drc_watch.sh`` drew seeds 1 to 30 with ``signoff run
signoff/psaltery_tte_compact_eco.toml --only drc --seed N -j 3``, each with
its own ``--out``, one to three at a time from 16:52 to 20:34. Once a draw
had cut its windows, the watcher stopped it if its cut held no changed
window that a finished passing draw had not already drawn.

======================== ============================================================
Draws                    Seeds
======================== ============================================================
Ran to the end, passed   1, 2, 3, 4, 5, 6, 7, 8, 16, 18, 24, and the release run
Stopped after the cut    9, 10, 11, 12, 13, 14, 15, 17, 19, 20, 21, 22, 23, 25, 26, 27,
                         28, 29, 30 (9 and 19 ran about 15 and 19 minutes, until draws
                         that ended beside them had drawn their windows)
======================== ============================================================

Seeds 1 and 2 were first started at 16:52 and 16:58 and stopped at 17:15,
before their end, to free memory for the release run; both were drawn again
from the start, and only the second draws count. Every draw that ran to its
end passed with no violation.

====== ==== ================= ================= =====================================
Column Row  x (um)            y (um)            Drawn by
====== ==== ================= ================= =====================================
12     10   116.330 - 126.024 99.450 - 109.395  seeds 5, 6, 24, release run
12     11   116.330 - 126.024 109.395 - 119.340 seeds 6, 7
13     11   126.024 - 135.718 109.395 - 119.340 seeds 2, 4, 5, 7, 16, 24, release run
3      12   29.083 - 38.777   119.340 - 129.285 seeds 3, 4
11     12   106.636 - 116.330 119.340 - 129.285 not drawn
12     12   116.330 - 126.024 119.340 - 129.285 seeds 16, 24
13     12   126.024 - 135.718 119.340 - 129.285 seeds 2, 8, 16, release run
3      13   29.083 - 38.777   129.285 - 139.230 seeds 1, 6, 8, 18
9      13   87.248 - 96.942   129.285 - 139.230 seeds 8, 24
11     13   106.636 - 116.330 129.285 - 139.230 seed 5
12     13   116.330 - 126.024 129.285 - 139.230 seeds 3, 7, 16, 24
3      14   29.083 - 38.777   139.230 - 149.175 seeds 5, 24, release run
4      14   38.777 - 48.471   139.230 - 149.175 seeds 1, 2, 4, 5, 6, 8, 18
9      14   87.248 - 96.942   139.230 - 149.175 seeds 5, 7, 8, 24
11     14   106.636 - 116.330 139.230 - 149.175 seed 24
12     14   116.330 - 126.024 139.230 - 149.175 seeds 8, 18, 24, release run
3      15   29.083 - 38.777   149.175 - 159.120 seeds 1, 4, 7, 8, 18, release run
9      15   87.248 - 96.942   149.175 - 159.120 seeds 1, 4
11     15   106.636 - 116.330 149.175 - 159.120 not drawn
1      16   9.694 - 19.388    159.120 - 169.065 seeds 1, 3, 4, 5
2      16   19.388 - 29.083   159.120 - 169.065 seeds 1, 3, 4, 7, 8, release run
3      16   29.083 - 38.777   159.120 - 169.065 seed 5
4      16   38.777 - 48.471   159.120 - 169.065 seeds 1, 2, 3, 5, 8
9      16   87.248 - 96.942   159.120 - 169.065 seeds 3, 4, 5, 16, 18
11     16   106.636 - 116.330 159.120 - 169.065 not drawn
1      17   9.694 - 19.388    169.065 - 179.010 seeds 1, 4, 7, 16
3      17   29.083 - 38.777   169.065 - 179.010 seeds 2, 6, 8, release run
4      17   38.777 - 48.471   169.065 - 179.010 seeds 2, 7, release run
5      17   48.471 - 58.165   169.065 - 179.010 seeds 5, 7, 24
6      17   58.165 - 67.859   169.065 - 179.010 seed 7
7      17   67.859 - 77.553   169.065 - 179.010 seed 18
8      17   77.553 - 87.248   169.065 - 179.010 seed 4
9      17   87.248 - 96.942   169.065 - 179.010 seed 8
10     17   96.942 - 106.636  169.065 - 179.010 seed 5
11     17   106.636 - 116.330 169.065 - 179.010 not drawn
====== ==== ================= ================= =====================================

``changed windows not drawn 4 of 35``. The four windows lie in column 11 (x
106.6 to 116.3 um), over the east edge of bank 1, where changed wires run
north to south beside the bank (see the picture). They hold few signal
wires, so the draw, which weights windows by signal wires,
seldom takes them. The figure is above 0 after 30 seeds, so it stands in
``signoff/pending`` as ``compact_eco_changed_windows`` (design review M1),
and the README says so. The router's own check found 0 violations on the
changed nets, and the drc check passed in every draw; neither is the deck
on those four windows.

The figure above was read at 20:35 by ``checks/changed_windows.py`` with
the same arguments as the Makefile's ``changed_windows`` rule, and again at
20:48 by that rule with its list of runs given on the command line (the
same result), since the release run's folder lies in the release clone's
build, not in the working one: ``make changed_windows DRC_RUNS="<the
drc_seed_N folders, one line> <release build>/signoff/psaltery_tte_compact_eco"``.
The rule's own list holds the draws, run r19's folder and the working
build's own release folder, where one exists.

The project's checks
--------------------

``make compact_eco_checks`` ran on this layout in the working build (16:51
to 17:12): 18 of its 19 parts passed.

========================== ======================================================================
Part                       Result
========================== ======================================================================
banned_cells               PASS: 0 banned instances (and its bad-input test)
vt_share                   PASS: SLVT 5.43% of 64,837 cells (at most 25%), and its bad-input test
end_utilization            PASS: 60.89% at the end, and its bad-input test
clock_targets              PASS: ``core_clk`` insertion 211.9 to 240.6 ps at SS, skew 28.7 ps;
                           the nine macros 33.1 to 47.7 ps ahead of their registers; ``reg_clk``
                           skew 1.8 ps; and its bad-input test
scan_shift                 PASS: 16 chains, 21,338 flops, the used flop among them, each chain
                           shifting its pattern through the routed netlist; the broken copy fails
equivalence                PASS: the ECO netlist equals the patched RTL's synthesis (with
                           ``scan_en`` held at 0), and the gate-copy bad-input test
macro_placement            PASS against the derivative's macro table
macro_placement_bad_input  FAIL: the test's frozen layout, release 1.0's ECO layout
                           (``build/eco/3_route.def``), was not built in this folder; in the
                           release run, which builds it, the test passed (run r20)
spare_census               PASS: 9 used, 459 left, and its bad-input test
four_state                 PASS: CTRL reads known after the resets and ``MISS_TUNNEL`` is known
                           after the core reset, and its bad-input test (``MISS_TUNNEL`` with no
                           reset) fails as it must
miss_tunnel_mutants        PASS: the patched bench catches all 6 hand mutants of the change
========================== ======================================================================

``banned_cells``, ``vt_share`` and ``end_utilization`` also placed the
patched netlist in ``build/compact_eco`` (stages 2 to 6), since their rules
ask for the grade's placed database whatever layout they read. That
placement is used by nothing and changes no result; it is a needless step
of about three minutes.

.. image:: layout.png

The picture (``make GRADE=compact_eco eco_picture``) shows the die with the
macros in blue, the 52 spare groups in grey, the two used groups in orange
and the wires of the 24 changed nets in red.
