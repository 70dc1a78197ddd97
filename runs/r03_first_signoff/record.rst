r03: first routed layout and whole sign-off run
===============================================

Commit 8c05aa8, flow to GDS with ``make gds final_picture`` at 8 threads,
then ``signoff run signoff/psaltery_tte.toml`` in full on a clean copy of
that commit with the layout beside it. The flow took about 4 minutes and the
sign-off run 55 minutes at ``-j 8``.

Result
------

The verdict was ``SIGNOFF FAIL``. Every layout check passed on its items.
Most failures were rows of ``signoff/pending`` that no longer had anything
under them, and three were real.

================================== ==========================================
Figure                             r03
================================== ==========================================
Synthesized cells                  53,219 (21,279 registers)
Placed cells after routing         69,559
Hold buffers                       10,052
Die                                245.700 x 196.560 um, 48,295 um2
Utilization at the end             49.7%
Setup WNS, func, SS / TT / FF      +83.7 / +226.4 / +293.3 ps, TNS 0
Hold WNS, func, SS / TT / FF       +10.1 / +10.1 / +4.8 ps, TNS 0
Setup WNS, shift, SS / TT / FF     +732.8 / +799.3 / +835.3 ps, TNS 0
Hold WNS, shift, SS / TT / FF      +10.1 / +10.1 / +4.8 ps, TNS 0
core_clk skew, insertion at SS     35.0 ps, mean 256.7 ps
Router violations                  0
DRC violations                     0 (60,662 markers in stock-block rules)
LVS                                0 shorts, 0 of 71,934 nets open
Coverage                           100% of lines, 100% of branches
Mutants                            29 of 30 (all), 18 of 20 (control)
================================== ==========================================

Failures and fixes
------------------

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1]
   OPEN  crossings    1 of 2 items passed
           fail unlisted/func: 85 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
           u_core_reset_sync.first_stage (core_clk), ...
   OPEN  gatesim      11 of 24 items passed
           fail synth/test=registers: ... level entry read-back: read 0420 gave 26251469, model has 00000000
           fail final/test=workload: ... ERROR at 6.117 ns, cycle 7: mac_tready not low during core reset

- The register port ignores the byte address's two low bits. They are now
  listed as unread inputs.
- The resets, the handshake levels and the held access and read data are
  now listed as crossings (two reset entries for the functional mode, one
  synchronizer entry, two qualified entries). A crossings run on this layout
  then passed.
- Gate-level simulation of the final netlist failed in every run at cycle 7.
  The bench raises ``scan_en`` inside the core reset so that the clock gates'
  test enables toggle. In the scan netlist that shifts every chain, and
  ``mac_tready`` held scan data. The RTL and the four-state start-up check
  of this netlist in the simulator both showed ``mac_tready`` low in reset.
  The bench now holds its reset-time checks until four cycles after
  ``scan_en`` falls.
- On the synthesized netlist, ``test=registers`` read a level entry that had
  never been written and expected zeros. The specification leaves every field
  but ``VALID`` undefined until written, so the model now tracks which bits
  are defined.
- Power and IR drop were not measured, because their activity run of the
  workload on the final netlist failed in the same way.

Notes from the run
------------------

- Hold buffers: 6,044 hold chains end on a scan input and 4,682 on a data
  input, 3,408 of them on the walker's window copies from level to level.
  Both are direct register-to-register copies whose clocks come from
  different clock gates, so the 5% clock derates on the paths after the
  gates and the 8 ps hold uncertainty exceed the clock-to-output delay at
  FF. A tree with a skew bound of 15 ps instead of 30 gave the same count
  (7,573 against 7,557 at the clock tree stage of r04's netlist).
- The macros are clocked 31.0 to 43.0 ps ahead of their neighbouring
  registers at SS on the extracted layout, inside the 30 to 50 ps of the
  specification's clock plan.

.. image:: layout.png
