r05: scan chains by clock leaf, whole sign-off run
==================================================

The frozen RTL of f04d327 with the flow of 92284bf, which restitches each
scan chain leaf by leaf after the clock tree. It was built to GDS with
``make gds final_picture`` at 6 threads, and ``signoff run
signoff/psaltery_tte.toml --record`` was run in full at ``-j 8`` on a clean
copy of 92284bf with the layout beside it. The flow took about 5 minutes
and the sign-off run 47 minutes.

Verdict
-------

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 100 of the die's 500 windows; --seed draws others
           note: 59376 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PASS psaltery_tte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing
------

Worst slack of each mode and corner from the sign-off run. TNS is 0
everywhere, since no path fails.

===== ====== ========== =========
Mode  Corner Setup (ps) Hold (ps)
===== ====== ========== =========
func  SS     +77.0      +13.0
func  TT     +206.3     +12.3
func  FF     +273.8     +5.0
shift SS     +722.6     +13.0
shift TT     +791.5     +12.3
shift FF     +829.0     +5.0
===== ====== ========== =========

The worst setup path at SS runs from ``mac_tvalid`` to the capture's count
of packets in flight, and the worst hold path at FF from ``reg_wdata[27]``
to the register block's held write data. Both start at input ports. The
flow's own figures after extraction were +68.6 ps of setup at SS and +5.3 ps
of hold at FF. The setup slack at SS keeps the 20 ps that the
specification's kit update margin asks of the frozen block.

Layout
------

=================================== ==============================================
Figure                              r05
=================================== ==============================================
Synthesized cells                   52,912 (21,286 registers)
Placed cells after routing          66,192 (58,630 after detailed placement)
Hold buffers, tree / route / final  5,083 / 0 / 1,677 (12,460 in r04)
Die                                 245.700 x 196.560 um, 48,295 um2
Cell and macro area                 12,556 and 10,500 um2
Utilization at the end              49.3%
SLVT share                          0.98% of cells (647)
Cells that the kit update bans      9,704 (14.7%)
Global route                        49 gcell edges 50 tracks over the adjusted
                                    capacity, every one with free tracks
Router violations                   0
DRC                                 0 violations on 100 of 500 windows
LVS                                 0 shorts, 0 opens
IR drop, VDD / VSS                  2.65% (18.6 mV) / 2.72% (19.0 mV), limit 3%
Power at TT, workload               80.7 mW, 66.7 mW of it the macros'
core_clk skew, insertion at SS      28.9 ps, 239.1 to 268.0 ps
Macros ahead of their registers     30.9 to 44.8 ps at SS
Wire length                         895,759 um
=================================== ==============================================

The project's own checks on the final layout all passed: end utilization
49.31%, the SLVT share and banned cell count above, the clock tree check
(core_clk skew 28.9 ps and insertion up to 268.0 ps against 40 and 300 ps,
reg_clk 2.4 ps and 85.5 ps, every macro 30 to 50 ps early), the scan shift
through the final netlist (16 chains) and the equivalence of the final
netlist to the RTL (exit 0).

Notes
-----

- The restitch cut the leaf changes along the chains from 15,069 to 1,693.
  Hold buffers on scan inputs alone fell from 3,365 to 202 at the clock
  tree stage. Functional hold fixes that used to share a buffer with a scan
  hop now take their own, so the total fell by about half rather than more.
- The worst IR drop lies at the delay buffer's flag macro, with 0.28% left
  to the limit.
- The macros' 66.7 mW is the power report's ``macro_power_mw`` figure. It
  is the sum of two parts, both estimates. The macros' Liberty views give
  each instance about 3.0 mW at TT (2.86 mW internal, 0.13 mW leakage),
  27.2 mW for the nine, and the sign-off command adds the specification's
  ``power.macro_mw`` to each instance, 39.5 mW for the nine. An earlier
  version of this record took the whole 66.7 mW for ``power.macro_mw``.
  The figures were read again on the rebuilt r05 layout with
  ``signoff run signoff/psaltery_tte.toml --only power`` (commit eac11a4,
  same layout as r05):

  .. code-block:: text

     PASS  power    total: 80.72 mW on the run test=workload, mode func, corner TT
     figures: macro_power_mw 66.713, internal_power_mw 33.810,
              switching_power_mw 6.125, leakage_power_mw 1.289
     u_delay_buffer/u_data0/u_macro   fakeram7_64x256  total_w 0.003066
     u_delay_buffer/u_flags/u_macro   fakeram7_64x21   total_w 0.002991
     u_lookup/u_bank0_key/u_macro     fakeram_256x128  total_w 0.002989
- The DRC deck ran on a sample of 100 windows of 500, as the sign-off
  command runs it on a block of this size.

.. image:: layout.png
