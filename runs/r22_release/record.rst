r22: release run of 7be90c9, four of five databases signed off
================================================================

Commit 7be90c9 (run r21's records) was cloned into a new folder with
``build`` linked to an empty one and built with an empty ``HOME`` by ``make
signoff SIGNOFF_FLAGS=--release SIGNOFF_PARALLEL=2 SIGNOFF_CORES=6``, from
04:37:45 to 06:38:18 (2 hours 1 minute), 1 hour 12 minutes after the
session began. The machine has 15 cores and 47 GB, with a 24 GB swap file;
the memory in use stayed at or below 37 GB.

=============================== ===============================================
Part                            Result
=============================== ===============================================
Level flows                     PASS, 04:37:46 to 04:42:11, four flows side by
                                side at 4 threads each, then the ECO stages
Databases                       PASS, each of the five stands
Digests                         PASS: the ten routed DEF and netlist files equal
                                run r21's (as of 7be90c9)
Frozen block                    SIGNOFF PASS, 29 passed, 04:44:51 to 05:25:29
ECO database                    SIGNOFF PASS, 30 passed, 04:44:51 to 05:25:37
1.2 GHz grade                   SIGNOFF PASS, 30 passed, 05:25:29 to 06:06:12
Compact derivative              SIGNOFF FAIL, 29 passed, failed: electrical,
                                05:25:37 to 06:03:47
Compact with MISS_TUNNEL        SIGNOFF PASS, 30 passed, 06:03:47 to 06:38:18
Project's checks and views      final, ECO, grade and MISS_TUNNEL checks PASS,
                                compact checks FAIL (2 of 18 parts), hand-off
                                views PASS
=============================== ===============================================

Each passing run passed ``record`` against ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS psaltery_tte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL psaltery_tte_compact (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS psaltery_tte_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two faults
--------------

The derivative's ``electrical`` check failed one item:

.. code-block:: text

   fail port_buffers | 1 ports meet logic with no buffer or pad between: cls_tready

The clock tree stage's timing repair had remapped the gate behind
``cls_tready``'s input buffer into an OR2 (``remap9201``) that takes the port
itself. Commit 6fa1864 makes the final stage buffer such a port; only this
port of the five layouts needed it.

The project's compact checks failed their equivalence proof and the merge's
bad-input test, because the clock gate copy merge refused 81 copies of the
realigner's shift and skid gates:

.. code-block:: text

   error: pin ENA of u_realign/u_shift_gate/u_icg_cluster1 is the complement of net8998, but that of u_realign/u_shift_gate/u_icg is _023365_
   FAIL: 81 faults among the clock gate copies, so they cannot be merged

Timing repair had written the copies' enable as NOT OR(NOT _020589_,
_020650_), the same function as the gate's AND(NOT _020650_, _020589_).
Commit ac672f7 lets the merge compare AND and OR forms by De Morgan's rule;
the derivative's proof then passes, and all five layouts merge.

Figures of this run
-------------------

The four passing levels' figures are those of run r21's records (the
``record`` check compared them). The checks that the record runs left out
gave:

======================== ============ ============ ============ ============ ============
Figure                   Frozen       ECO          1.2 GHz      Derivative   MISS_TUNNEL
                                                   grade        (layout of
                                                                7be90c9)
======================== ============ ============ ============ ============ ============
Static drop, VDD         1.39%        1.39%        1.57%        0.92%        1.28%
Static drop, VSS         1.19%        1.19%        1.42%        0.86%        0.89%
core_clk skew (sign-off) 28.8 ps      32.0 ps      25.5 ps      36.7 ps      29.9 ps
DRC violations           0            0            0            0            0
Mutants, all / control   30/30, 19/20 30/30, 19/20 29/30, 19/20 30/30, 19/20 30/30, 19/20
Line, branch coverage    531/531,     531/531,     531/531,     531/531,     536/536,
                         239/239      239/239      239/239      239/239      242/242
======================== ============ ============ ============ ============ ============

Survivor 94 (the parse tables' served flag) survived every draw, and
survivor 24 (walker level 1's priority) the grade's, as in release 1.3;
``make served_check`` and ``make winner_check`` catch them. The level with
``MISS_TUNNEL`` drops most at ``macro_clock_tap8041`` (VDD, 8.94 mV) and at
``clkbuf_1_0_0_core_clk`` (VSS), both near the die's centre.

The derivative's failing layout and the merge were mended after this run,
so the release of these commits is run r23.
