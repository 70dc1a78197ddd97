Psaltery-TTE design review
==========================

The plan was reviewed by working concrete cases through it, before any
design work (R1 to R16) and again during the first full pass (R17 to
R20). The 1.2 GHz grade's budgets were reviewed before its limits were
fixed (S1 to S4), the compact derivative's plan before its work began
(C1 to C7), and the plan of release 1.3's metal-only change on the
derivative before its work began (M1 to M4). From release 1.4 that level is
laid out by the derivative's flow, so M1 to M4 concern release 1.3 alone. This table keeps each fault that a case showed, how serious it is,
the change made to the plan or the reason for none, and the bench run or
flow run that covers it. Bench runs are named by their plusarg (``+test=...``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Ethernet, IPv6, UDP and GENEVE with 32 bytes of options has an inner
       offset of 102. With the strip bounded by ``HEADER_BYTES`` (96), 6 option
       bytes left ahead of the inner frame with ``TERMINATED`` set.
     - serious
     - The realigner reaches 128 bytes at every ``HEADER_BYTES``. A deeper
       inner offset passes as a miss and is counted.
     - ``test=parse-edges``: GENEVE options giving inner offsets of 94 to 134
       in steps of 4 (standard stacks give offsets of 2 modulo 4), checked
       against the model; 130 and above pass as misses and count.
   * - R2
     - With no entry left at level 3, GRE was taken as NVGRE by its kind. An
       ERSPAN packet (protocol 0x88BE) to a terminated address hit when its
       sequence number matched a VSID, and lost 8 bytes.
     - serious
     - Entries carry a type mask. A tunnel counts only when its own
       next-header test matches into the inner type.
     - ``test=parse-edges``: a GRE packet of another protocol passes as a
       miss. ``test=workload`` loads the parse program for every stated stack
       in 8 entries a level.
   * - R3
     - Back-to-back 64-byte packets keep 20 packets between capture and the
       decision queue, and ``mac_tready`` is registered. A queue under about
       23 entries dropped ``mac_tready`` with no back-pressure.
     - minor
     - The queue has 32 entries, and ``mac_tready`` counts the packets in
       flight.
     - ``test=workload``: ``accepted_beats_per_kcycle`` is 1000 for
       back-to-back 64-byte packets.
   * - R4
     - Under a 64-byte tunnel flood a lookup takes every cycle, a table write
       never finds an idle one, and ``reg_ack`` stays low.
     - minor
     - Packets without a tunnel take no lookup. The interface description
       states that a table access waits for a cycle with no lookup.
     - ``test=registers``: writes during traffic with idle cycles complete, and
       a write waits under a full-rate tunnel flood and completes when it
       pauses.
   * - R5
     - A one-beat 64-byte GENEVE packet with 40 bytes of options has an inner
       offset of 90. The realigner waited for a beat 2 from later packets, and
       packets merged. A 78-byte frame was stripped to nothing.
     - serious
     - A hit needs an inner offset below the packet length and at most 128,
       else it passes as a miss and is counted. The realigner finds packet
       ends from the beat flags.
     - ``test=parse-edges``: inner offsets equal to, one below and one above
       the packet length, in packets of one, two and three beats.
   * - R6
     - The register block saw the core reset 10 to 20 ns late. A write in the
       first ``reg_clk`` cycle after the reset was acknowledged and dropped,
       accesses were accepted during the reset, and a reset between a write
       and its acknowledge ran the write twice.
     - serious
     - Only the core half acknowledges core accesses, and it holds them through
       the reset and the table clear. Its handshake registers are reset by
       ``reg_rst_n`` synchronized to ``core_clk``.
     - ``test=core-reset``: a core reset in mid-access, a write in the first
       ``reg_clk`` cycle after the reset, and a reset between a write and its
       acknowledge, which must run once.
   * - R7
     - After a core reset in mid-packet, beats 6 and 7 of the old packet were
       parsed as a new packet from its payload. On the east side a packet
       stopped without ``cls_tlast``.
     - serious
     - After a core reset the capture discards MAC beats up to and including
       the first ``mac_tlast``. The integration notes require the classifier's
       receive side to share ``core_rst_n``.
     - ``test=core-reset``: a reset in mid-packet on both streams, with the
       tail discarded and the next whole packet correct.
   * - R8
     - A table write waiting for an idle cycle was acknowledged after
       ``reg_rst_n`` had cleared the register side. The acknowledge answered
       the next read, which returned stale data and never ran.
     - serious
     - The core half drops an access it has not run once its request falls,
       and acknowledges only while the request is high. The register side
       starts a request only after it sees the acknowledge low.
     - ``test=register-reset``: a register reset while a table write waits under
       traffic, then a read in the first ``reg_clk`` cycle after it, checking
       its data and that the write did not run.
   * - R9
     - The same case as R3.
     - minor
     - As R3.
     - As R3.
   * - R10
     - Counted from handshake to handshake, the first stripped beat is
       accepted in cycle 25, not 24, so the margin to 27 is two cycles.
     - minor
     - Latency is counted in handshakes.
     - ``test=workload``: ``first_beat_latency_cycles`` over every packet,
       deepest strips included.
   * - R11
     - About 52,000 cells at 96 bytes sent the sizing rule to 80 bytes, which
       with the old strip bound lost two tags, IPv6 and GENEVE with options.
     - minor
     - None. After R1 the strip does not depend on the window, and the
       deepest field of every stated stack ends at byte 77.
     - ``test=parse-edges`` at the chosen ``HEADER_BYTES``, against the
       specification's table of option lengths per stack.
   * - R12
     - The 256x64 is 42.0 um high, not whole rows of 0.27 um, so a stack
       cannot be flush at both ends. The bank stack as sketched left 6.8 um
       to the north-east pair, with rows too short for taps.
     - minor
     - Every gap is at least 14 um or blocked. A group may sit a fraction of a
       row off the core edge. The banks stay 14 um clear of the pair.
     - The CI floorplan check (keep-outs and gaps), and
       ``signoff run --early`` (taps).
   * - R13
     - With R0 and MY only, the south-east pair's read pins lay 47 um from the
       channel mouth, behind 512 write pins.
     - minor
     - MX and R180 are allowed, since the LEF declares X and Y symmetry. The
       south-east pair uses them.
     - The CI floorplan check (macro orientation).
   * - R14
     - A termination write made as the register side saw the core leave reset
       reached the core in the middle of the 256-cycle table clear. It was
       served, acknowledged and then erased by the clear.
     - serious
     - As R6, the core half holds every core access until the clear ends.
     - ``test=core-reset``: a termination write in the first ``reg_clk`` cycle
       after a core reset, read back after the clear, then a packet that must
       hit it.
   * - R15
     - A walker path closed on SLVT adders and XORs loses 6 to 9 ps a cell when
       they become LVT, about 110 ps on two chained 8-bit carries, and the x2
       replacement cells load their drivers two to three times more.
     - serious
     - The frozen block closes with at least 20 ps of setup slack at SS. The
       ECO's frozen table keeps only the outline and the pins, so repair may
       resize and restructure. The frozen design keeps the banned cells,
       because the update arrives after freeze.
     - The frozen block's run record (slack, SLVT share, count of cells the
       update bans) and the ECO run record (slack before and after repair).
   * - R16
     - Every macro input needs 50 ps of hold (55 ps with the derate) against
       about 37 ps of clock-to-output from an LVT scan flop at FF. With the
       macros clocked late on purpose, about 1,500 inputs needed hold buffers.
     - minor
     - The macro clock pins join the register tree 30 to 50 ps early.
     - The clock-tree run record (macro clock arrival against the registers,
       hold buffer count).
   * - R17
     - At a window of 80 bytes, untagged IPv4 with 32 option bytes puts a
       VXLAN header at byte 74 and its VNI at bytes 78 to 80. The walker's
       own fields lie inside the window, but the VNI's last byte does not.
       Read as zero, VNI 0x123456 would look up as 0x123400 and could hit
       another tenant's entry.
     - serious
     - Already handled. A packet is looked up only when the destination and
       all three VNI bytes lie inside the valid bytes, and the
       specification's Parse program section gives the largest options that
       are terminated at each stack.
     - ``test=parse-edges``: VXLAN, GENEVE and NVGRE with 0 to 2 tags at the
       largest terminated options (hit) and one unit more (miss, not looked
       up), with entries for both the full and the cut VNI.
   * - R18
     - Plain Ethernet over GRE (protocol 0x6558, no key) to a terminated
       address carries an inner MAC in the bytes where NVGRE has its VSID.
       An inner multicast destination 01:00:5E matched an NVGRE entry with
       VSID 0x01005E, and 4 bytes too many were stripped.
     - serious
     - Already handled. The parse program tests the GRE flags and version
       (0x2000 under mask 0xF007) at one level and the protocol at the next,
       so GRE without a key, or with a checksum or sequence number, is a
       miss.
     - ``test=parse-edges``: keyless GRE, GRE with checksum, with sequence
       number, of version 1, and with another protocol, all to an installed
       NVGRE entry whose VSID matches, pass as misses; NVGRE hits.
   * - R19
     - A core reset that falls while a table read waits for its SRAM result
       clears the lookup's pipeline. If the core half still counted the
       access as issued, it would wait for that result forever and block
       the register port until a register reset.
     - serious
     - Already handled. The core half keeps only the pending access through
       a core reset, and offers it again once the clear has ended, so an
       access cut short runs again and is acknowledged. The interface
       description's table of meeting requests says so.
     - ``test=core-reset``: a core reset in each core cycle of a table read
       (66 offsets) and of a table write (76 offsets); every access is
       acknowledged and the port serves the next one.
   * - R20
     - Short packets arriving every second cycle under back-pressure each
       became a half word in the delay buffer. Reads, which had every other
       cycle, then returned one beat each, and the packet limit held the
       input at the same half rate, so it never recovered: 128-byte packets
       after a stall ran at 0.54 beats per cycle.
     - serious
     - Fixed in f04d327. A lone beat waits for its partner and is written
       alone only when the memory holds no other word, a write takes the
       cycle over a read, and reads may follow each other.
     - ``test=throughput``: every beat offered in the last 1,000 cycles of
       the window after the sink opens is accepted, in six stall patterns
       (0.544 and 0.845 beats per cycle on the old buffer).
   * - R21
     - After back-pressure, hits of three or more beats stripped in beat 1
       (VXLAN over IPv6, GENEVE with options) lost one slot per packet: the
       buffer refused a second read in a row while the prefetch held three
       beats, and the realigner's first slot of such a packet needs three.
       200-byte packets ran at 0.889 beats per cycle until the input paused.
     - serious
     - Fixed in ee2bd58. A second read in a row is made while the prefetch
       holds at most three beats. The structure of the buffer and the
       realigner is unchanged.
     - ``test=throughput``: each stall pattern with hits stripped in beat 0,
       in beat 1 and at the farthest strip, and a hit and miss mix, at 75 to
       200 bytes, back to back (1,000 beats per 1,000 cycles at the end of
       the window) and at the 75-byte line-rate spacing (the backlog
       drains). 22 of 133 runs failed on f04d327, none on ee2bd58.
   * - S1
     - After the kit update the worst SS path needs 919 ps (run r09), 86 ps
       over 833 ps, and the update bans its SLVT full adders. Near-critical
       paths lie in several walker levels and in both cycles of a level, so a
       third cycle per level would give 25 + 6 = 31 cycles against 27.
     - serious
     - The walker keeps two cycles per level, restructured within them if
       the paths need it. A register stage may go only into a unit outside
       the walker. No RTL change was needed: the flow's repair at the clock
       tree stage closed the 14.7 ps that placement missed by.
     - Run r11: trial placement at 833 ps, worst paths by unit (walker
       level 1's extract stage -14.7 ps, capture -7.0 ps). Run r13: func
       setup at SS +64.5 ps in the grade's sign-off run, and the bench's
       first-beat latency of 25 cycles at 833 ps.
   * - S2
     - Outside delays scaled to the period (336 and 376 ps) would let a
       450 ps input path pass sign-off and miss by 25 ps on the chip, since
       the MAC and the classifier do not get faster.
     - serious
     - The grade keeps the outside delays of 380 ps (MAC) and 425 ps
       (classifier), so the block's own share shrinks by the whole 108 ps.
     - Run r13: the grade's sign-off slack check passes all 36 items with
       the locked port budgets. Run r11: ``cls_tready``'s path, with 380 ps
       inside the block, keeps +176.5 ps at placement.
   * - S3
     - A die area bound alone would let a smaller die or moved pins pass,
       and the grade would no longer drop into release 1.0's place.
     - medium
     - The die area goal is 48,290 to 48,300 um2. The grade's sign-off
       configuration keeps outline, pins and pin order against release
       1.0's ECO layout, and the project's macro check holds the macros to
       it.
     - Run r13: the sign-off ``frozen`` check (3 of 3 items) and the die
       area goal, and the macro placement check of ``make fast_checks``
       with its bad-input test.
   * - S4
     - With the base grade's design description, sign-off would run the
       bench's workload, and so the activity for power and IR, at
       1.0625 GHz, about 2.8 mW low.
     - minor
     - The grade has its own design description, ``design_fast.json``,
       with ``core_clk`` at 0.833 ns as period and target.
     - Run r13: the grade's power figure, 98.3 mW at TT, from the workload
       at 0.833 ns, with its IR drop of 2.05% on VDD and 1.61% on VSS.
   * - C1
     - A core of 220.7 by 176.5 um with the die margins gives a die of
       40,014 um² (40,031 um² on the grid), over the 40,000 um² ceiling.
     - serious
     - The ceiling is on the die, so the core is at most about 38,940 um².
       The outline is derived from the die: 653 rows by 4,081 sites, a die
       of 222.966 by 179.010 um (39,913 um², 1.2456 to 1).
     - Runs r16 and r17: the floorplan check (58.76% against 58.8% within
       2 points, aspect ratio 1.2499) with its bad-input test, and the
       sign-off ``goals`` check of ``die_area_um2``.
   * - C2
     - Spare flops with a tied clock are unclocked registers for timing and
       flops on no chain for the scan check, however they are tied.
     - serious
     - Each spare flop is an SDFHx2 on ``core_clk`` from the tree, with D
       tied low, stitched into the chain of its strip.
     - Runs r16 and r17: the scan shift simulation through all 16 chains
       with the 52 spare flops in them, the sign-off ``constrained`` and
       ``slack`` checks, and the spare count in the cell census.
   * - C3
     - A spare group with MUX2, AOI22 and OAI22 above x1 or BUFx2 names
       cells that the kit lacks or the update bans.
     - serious
     - The group is listed by cell, all LVT: NAND2x2, NOR2x2, INVx2,
       AOI22x1, OAI22x1, XOR2x2, AO22x2 with the group's inverter as a
       multiplexer, BUFx4 and SDFHx2, with TIEHIx1 and TIELOx1.
     - Run r17: the banned cell check on the final layout (0 instances)
       with its bad-input test, and the census's spare cells (572).
   * - C4
     - On the updated kit the grade's final stage left a macro 51.6 ps
       ahead, and only the ECO stages' tap move closed it.
     - serious
     - The derivative closes the window in its own flow. Its tree keeps to
       SLVT buffers, the tap search follows inverter pairs, and the final
       stage's sizing brings every macro into the window, so no ECO stage
       is needed.
     - Run r17: each macro's arrival after the tree and after the final
       stage in its record, and the clock targets check of ``make
       compact_checks`` with its bad-input test.
   * - C5
     - The same power on 17% less area would raise the block's own drop
       to about 1.7% and shrink the chip's share of the 3%.
     - serious
     - The M7 and M8 straps go to a 10.8 um pitch.
     - Run r16 (release 1.0's grid, 1.87% and 1.26%) against run r17, and
       the derivative's section of the integration notes.
   * - C6
     - A missed outline released as signed off cannot pass, since the
       locked goal gives SIGNOFF OPEN at best.
     - minor
     - A missed outline would go to ``signoff/pending`` and the README would
       say that the derivative is not signed off. The derivative met the
       ceiling with its first outline, so this did not arise.
     - The release run's verdict for ``psaltery_tte_compact``.
   * - C7
     - Wrong figures: 581 ``mac_`` pins, 50.3% as release 1.0's final
       utilization, and the ``cls_`` spread.
     - minor
     - The figures are 580 pins, 50.0% (frozen) and 50.4% (ECO), and about
       79 um for the ``cls_`` pins, 0.129 um a pin.
     - Run r16: the floorplan check's pin edges (580 west, 611 east over
       78.4 um, mean 0.128 um).
   * - M1
     - The drc check runs the deck on a draw of about one window in five,
       ranked by a hash of the top's name and the seed and weighted by
       signal wires, so with seed 0 the change's draw is the derivative's,
       which already passed. The changed nets cross windows over the
       termination banks, with few signal wires, and the change could pass
       with its only new geometry never drawn.
     - serious
     - The ECO stage routes the changed nets with the macros as keep-outs
       (1 um round each), so they leave the banks where a choice exists.
       The figure "changed windows not drawn" counts the 10 um windows that
       hold a wire or via of a changed net which the derivative's layout
       lacks and that no passing drc run has drawn; background runs with
       other seeds go on until it is 0 or 30 seeds have been drawn, and a
       figure above 0 then stands in ``signoff/pending``.
     - ``make changed_windows`` (``checks/changed_windows.py``) with its
       bad-input test (``make changed_windows_test``); run r19's record
       lists each changed window with the seeds that drew it. After the
       release run's draw and 30 seeds, 4 of the 35 changed windows, over
       bank 1's east edge, are not drawn, and the item stands in
       ``signoff/pending``.
   * - M2
     - ``design.json`` lists 12 bench runs, the most that the sign-off
       command allows, so a new ``+test=`` run fails the ``design`` check.
     - minor
     - The MISS_TUNNEL cases go into the existing runs, within their time;
       the level's design description keeps the same 12 runs.
     - Run r19: the level's ``design`` (14 of 14) and ``bench`` (16 of 16)
       checks on the patched bench; the bench patch fails 5 runs on the
       unpatched RTL, and ``make miss_tunnel_mutants`` catches each of its
       6 mutants of the change.
   * - M3
     - A CTRL write of 0x3 runs, then ``core_rst_n`` falls before the
       acknowledge crosses back to ``reg_clk``. The write is acknowledged
       and not run again, and the reset clears the bit, so packets accepted
       after ``reg_ack`` take ``MISS_TUNNEL`` = 0, against the plain
       mode-change row.
     - minor
     - The row of requests that meet says "unless a core reset acts before
       that ``reg_ack``, which clears the bit", in the interface
       description.
     - ``test=core-reset``: a core reset in traffic with a CTRL write of
       0x3 in flight at each offset, whose outcome the bench settles by a
       read, and a CTRL access in the first cycle after each reset ends.
   * - M4
     - A chip that takes the change's GDS with the derivative's netlist
       fails LVS at the used flop's D, since only the GDS was streamed.
     - minor
     - ``make handoff`` writes and reads back the level's own views (GDS,
       netlist, SPEF and Liberty per corner, SDC per mode), its abstract
       must equal the derivative's byte for byte, and the integration
       notes say which views change.
     - ``make handoff_compact_eco`` in the release run (run r20).
