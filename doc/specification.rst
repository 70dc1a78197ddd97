Psaltery-TTE specification
==========================

Psaltery-TTE terminates VXLAN, GENEVE and NVGRE tunnels on the receive path
of one 400GbE port. Two instances sit on each SmartNIC, one per port, between
the MAC and the inner-header classifier. The block finds the outer headers of
every packet with a six-level programmable walker, looks the tunnel up in a
two-choice exact-match table, and on a hit strips everything up to the inner
Ethernet frame and realigns the 512-bit stream. Misses pass unchanged.

The block is flat, in ASAP7, with one functional clock (``core_clk``,
1.0625 GHz) and a register clock (``reg_clk``, 100 MHz). It holds nine SRAM
macros and about 50,000 placed cells. Ports and registers are given in the
interface description (doc/interface.rst); this page describes how the block
works, and derives its floorplan, clocking and power grid.

Data flow
---------

A packet enters on ``mac_`` at one 64-byte beat per cycle. The capture unit
keeps its first ``HEADER_BYTES`` bytes as the header window and sends every
beat to the delay buffer. The window runs through the walker, which finds the
outer IP header and the tunnel, then through the key and hash units into the
lookup, which reads both termination banks. Each packet leaves the lookup
with one decision, which waits in the decision queue. The realigner takes
decisions in order, reads the packet's beats from the delay buffer, removes
the tunnel headers on a hit and drives ``cls_``.

The window path never stalls. Back-pressure from ``cls_tready`` stops only
the realigner, and the decision queue and the delay buffer absorb what is in
flight. ``mac_tready`` falls early enough that neither can overflow.

Units and cycle budget
----------------------

================================ ============================================================== ======
Unit (module)                    Job                                                            Cycles
================================ ============================================================== ======
capture (``tte_capture``)        Input registers, header window, beat flags, ``mac_tready``     2
walker (``tte_walker``, six      Parse program, one level every two cycles                      12
``tte_walker_level``)
parse tables                     Profiles, level entries and ``CTRL``                           \-
(``tte_parse_tables``)
key (``tte_key``)                Key extraction from the window                                 2
hash (``tte_hash``)              Two bank hashes                                                1
lookup (``tte_lookup``)          Bank reads, compare, bank select, table access and clear       3
decision queue (in               One decision per packet, 32 entries                            1
``tte_realign``)
realigner (``tte_realign``)      Beat select, byte shift, output registers                      3
delay buffer                     Beat FIFO in SRAM with a flop prefetch                         in parallel
(``tte_delay_buffer``)
registers (``tte_regs``,         Register block and the crossing to the core                    \-
``tte_reg_cdc``)
================================ ============================================================== ======

Latency is counted from the cycle in which beat 0 of a packet completes its
handshake on ``mac_`` to the cycle in which the first beat of the same packet
completes its handshake on ``cls_``, with ``cls_tready`` held high and the
beats of the packet arriving back to back. The stages load
2 + 12 + 2 + 1 + 3 + 1 + 3 = 24 registers, so the first output beat
completes its handshake in cycle 25. The limit is 27 cycles, which leaves two
cycles of margin. The figure does not depend on the strip length, because the
delay buffer's prefetch already holds the first beats of the packet when its
decision arrives.

Throughput is one beat per cycle in and out for any mix of packet lengths,
which is 400GbE line rate for 64-byte packets and for 75 bytes and longer. A
miss leaves with as many beats as it came with, and a hit with as many or
fewer.

Header window
-------------

The window holds packet bytes 0 to ``HEADER_BYTES`` - 1. ``HEADER_BYTES`` is
a parameter of ``psaltery_tte`` from 80 to 128 in steps of 8. The window is
formed when beat 1 arrives, or at once for a one-beat packet, so there is one
window per packet, in packet order. With it travel:

- the valid byte count, the smaller of the packet length and ``HEADER_BYTES``;
- the packet length, exact up to 128 bytes and 255 for any longer packet,
  which is known when beat 1 arrives because a packet of three or more beats
  is longer than 128 bytes.

Walker
------

The walker has six levels. Each level holds the walk's state (active, header
type, header offset) and its records (outer IP offset and version, tunnel
type, tunnel offset and inner offset). A packet enters level 0 active only if
``CTRL.PARSE_EN`` is 1, with type 0 at offset 0 and no records.

At each level, with type ``t`` at offset ``o``, and ``P`` = ``PROFILE[t]``:

1. The next-header field is the 16 bits at ``o + P.NEXT_FIELD`` and the
   length field the byte at ``o + P.LENGTH_FIELD``. Both lie inside the
   window when all their bytes are below the valid byte count.
2. An entry of the level matches when it is valid,
   ``((t ^ TYPE) & TYPE_MASK) == 0`` and ``((field ^ VALUE) & MASK) == 0``.
   The lowest-numbered matching entry wins. The level hits when it is active,
   both fields lie inside the window and some entry matches.
3. The header length is ``P.LENGTH_BASE + ((length field & P.LENGTH_MASK) <<
   P.LENGTH_SCALE)`` and the next offset ``o`` + header length, held at 255
   if it is larger.
4. If the level is active and ``P.KIND`` is IPv4 or IPv6 and no IP header has
   been recorded, ``o`` and the version are recorded as the outer IP header.
5. If the level hits, ``P.KIND`` is VXLAN, GENEVE or NVGRE, the winning
   entry's ``NEXT_TYPE`` has kind inner, and an outer IP header is recorded,
   the tunnel is recorded: its type (``KIND`` - 2), ``o`` as the tunnel offset
   and the next offset as the inner offset. The walk then ends.
6. If the level hits otherwise, the next level gets type ``NEXT_TYPE`` at the
   next offset. If it does not hit, the walk ends.

A tunnel therefore counts only when the tunnel header's own next-header test
matches into the inner type, so a GRE packet of another protocol to a
terminated address is a miss. A field that lies past the window's valid bytes
never matches, whatever the entry's mask.

Parse program
-------------

The program below covers every stated stack: Ethernet, zero to two VLAN tags
(0x8100 or 0x88A8 outer, 0x8100 inner), IPv4 (with options) or IPv6, then
UDP to VXLAN (port 4789) or GENEVE (port 6081, with options), or GRE to
NVGRE. NVGRE is GRE with the key present and no checksum or sequence number,
version 0 and protocol 0x6558. The GRE flags are tested at one level and the
protocol at the next, so GRE takes two levels with a zero-length first step.

==== ========= ========== ============ =========== ============ =========== ======
Type Name      NEXT_FIELD LENGTH_FIELD LENGTH_MASK LENGTH_SCALE LENGTH_BASE KIND
==== ========= ========== ============ =========== ============ =========== ======
0    Ethernet  12         0            0x00        0            14          plain
1    VLAN      2          0            0x00        0            4           plain
2    IPv4      9          0            0x0F        2            0           IPv4
3    IPv6      6          0            0x00        0            40          IPv6
4    UDP       2          0            0x00        0            8           plain
5    GRE       0          0            0x00        0            0           plain
6    VXLAN     0          0            0x00        0            8           VXLAN
10   GENEVE    2          0            0x3F        2            8           GENEVE
11   NVGRE     2          0            0x00        0            8           NVGRE
15   inner     0          0            0x00        0            0           inner
==== ========= ========== ============ =========== ============ =========== ======

Types 2 and 3 differ in bit 0, as do 10 and 11, so one entry with
``TYPE_MASK`` = 0xE serves both. IPv4's protocol and IPv6's next header are
the high byte of their 16-bit field, so those entries use ``MASK`` = 0xFF00.

=============== ========= ========== ======== ========= ===================================
Rule            TYPE      TYPE_MASK  VALUE    MASK      NEXT_TYPE, levels
=============== ========= ========== ======== ========= ===================================
Ether to VLAN   0         0xF        0x8100   0xFFFF    1, level 0
Ether to QinQ   0         0xF        0x88A8   0xFFFF    1, level 0
Ether to IPv4   0 or 1    0xE        0x0800   0xFFFF    2, levels 0 to 2
Ether to IPv6   0 or 1    0xE        0x86DD   0xFFFF    3, levels 0 to 2
VLAN to VLAN    1         0xF        0x8100   0xFFFF    1, level 1
IP to UDP       2 or 3    0xE        0x1100   0xFF00    4, levels 1 to 3
IP to GRE       2 or 3    0xE        0x2F00   0xFF00    5, levels 1 to 3
UDP to VXLAN    4         0xF        0x12B5   0xFFFF    6, levels 2 to 4
UDP to GENEVE   4         0xF        0x17C1   0xFFFF    10, levels 2 to 4
GRE to NVGRE    5         0xF        0x2000   0xF007    11, levels 2 to 4
VXLAN to inner  6         0xF        0x0800   0x0800    15, levels 3 to 5
GENEVE, NVGRE   10 or 11  0xE        0x6558   0xFFFF    15, levels 3 to 5
to inner
=============== ========= ========== ======== ========= ===================================

Per level this takes 4, 5, 7, 7, 5 and 2 entries in the order of the table,
so each level has at least one entry free. The deepest stack (two tags, IPv6,
UDP, GENEVE) has its last key byte, the VNI's, at byte 76, so every stated
stack fits the smallest window of 80 bytes.

The strip reach below limits the options that a stack can carry and still be
terminated. Options of any length are parsed, but a hit whose inner offset
exceeds 128 bytes passes as a miss.

=================================== =================== ====================================
Stack                               Inner offset        Largest terminated options
=================================== =================== ====================================
Ethernet, IPv4, UDP, VXLAN          50 + IPv4 options   IPv4 options up to 40 bytes (all)
Ethernet, IPv6, UDP, VXLAN          70                  none exist
Ethernet, IPv4, UDP, GENEVE         50 + options        GENEVE options up to 76 bytes
Ethernet, IPv6, UDP, GENEVE         70 + options        GENEVE options up to 56 bytes
Two tags, IPv6, UDP, GENEVE         78 + options        GENEVE options up to 48 bytes
Ethernet, IPv4, GRE, NVGRE          42 + IPv4 options   IPv4 options up to 40 bytes (all)
Two tags, IPv6, GRE, NVGRE          70                  none exist
=================================== =================== ====================================

Each VLAN tag adds 4 bytes to the inner offset. IPv4 options and GENEVE
options together must keep the inner offset at or below 128, and the
tunnel's VNI inside the window.

Key and hashes
--------------

The key stage builds the 156-bit key of the interface description from the
recorded offsets: the destination address at IP offset + 16 (IPv4, 4 bytes)
or + 24 (IPv6, 16 bytes), and the VNI at tunnel offset + 4 (3 bytes). A
packet is looked up only when the walker recorded a tunnel and these bytes
lie inside the window's valid bytes.

Each bank's hash is an 8-bit CRC of the key, shifted in from bit 155 down to
bit 0, with no final inversion:

.. code-block:: text

   hash = 0
   for i = 155 downto 0:
       feedback = bit 7 of hash xor key[i]
       hash = (hash << 1) & 0xFF
       if feedback: hash = hash xor POLY

Bank 0 uses ``POLY`` = 0x07 and bank 1 ``POLY`` = 0x2F. The entry for a
key is placed at index ``hash`` of the chosen bank.

Lookup and decision
-------------------

A packet that is looked up reads index ``hash0`` of bank 0 and ``hash1`` of
bank 1 in the same cycle. An entry hits when its ``VALID`` bit is set and its
``KEY`` equals the packet's key; bank 0 wins a double hit. A packet that is not
looked up takes no SRAM cycle.

A hit terminates the packet only if its inner offset is at most 128 and
below the packet length. Otherwise it passes as a miss and ``OUT_OF_REACH``
counts it. The decision holds the terminated flag, tunnel type, context ID and
inner offset, and enters the decision queue in packet order.

A table access from the register port uses a cycle in which no lookup reads
the SRAMs. A write writes both SRAMs of the bank; a read reads both. After
``core_rst_n`` the lookup writes every entry of both banks invalid, one
index per cycle for 256 cycles, before ``mac_tready`` can rise.

Delay buffer
------------

Every accepted beat goes into the delay buffer with its flags: first, last,
error, and the byte count (1 to 64). The buffer is a FIFO of 64 two-beat
words in four 64x256 SRAMs, with the flags of both beats and a half-word bit
in the 64x21. The SRAMs are single-port, so cycles alternate between writing
and reading. Each write slot writes the beats that arrived since the previous
write slot: two as a full word, or one as a half word, so a lone beat never
waits for a partner. Each read slot reads one word into a small flop prefetch
that feeds the realigner.

Realigner
---------

The realigner takes one decision at a time from the queue and reads the
packet's beats from the prefetch. On a miss it passes every beat unchanged.
On a hit with inner offset ``s`` it drops beats 0 to ``s/64`` - 1 whole, and
shifts the rest down by ``s mod 64`` bytes, so output beat ``k`` holds packet
bytes ``s + 64k`` to ``s + 64k + 63``. It reaches 128 bytes (beats 0 to 2)
whatever ``HEADER_BYTES`` is. It finds the end of every packet from the beat
flags, and computes ``cls_tkeep`` of the last beat from the remaining byte
count. The first output beat of a packet leaves in the cycle after its
decision reaches the realigner's first stage, whatever the strip length.

Back-pressure
-------------

``mac_tready`` is registered. It falls when the packets accepted and not yet
taken from the decision queue, plus two, would exceed 32, or when the delay
buffer could overflow, and while the core is in reset or clearing the table.
At full rate with ``cls_tready`` high about 20 packets are in flight between
capture and the queue, so it never falls then. Under back-pressure nothing
is lost, duplicated or reordered.

Resets
------

A core reset alone clears the core domain, the parse tables, ``CTRL``, the
counters and, by the sweep, the termination table. It drops the packets in
flight. ``mac_tready`` and ``cls_tvalid`` are low during it, and a packet that
was leaving on ``cls_`` is cut without ``cls_tlast``. After the table clear the
capture accepts and discards beats up to and including the first
``mac_tlast``, because the MAC cannot withdraw the rest of a packet that it
had started.

A register reset alone resets the register block and the core half of the
crossing, and leaves traffic running with the tables as they are.

Only control and valid registers are reset, synchronously, from a two-stage
reset synchronizer in each domain, because ASAP7's scan flops have no
asynchronous reset.

Register crossing
-----------------

The register block answers ``ID``, ``STATUS`` and ``SCRATCH`` itself and
carries every other access to the core half by a four-phase handshake: a
request level synchronized into ``core_clk`` by two stages, with address,
write flag and data held stable, and an acknowledge level synchronized back
into ``reg_clk``, with read data held. Only the core half acknowledges a core
access, and it holds the access while the core is in reset or clearing the
table. It drops an access that it has not yet run when its synchronized
request falls, and acknowledges only while the request is high. The register
side starts a new request only once it sees the acknowledge low. The core
half's handshake registers are reset by ``reg_rst_n`` synchronized to
``core_clk``, not by ``core_rst_n``, so an access completed just before a core
reset is not run twice.

Each crossing path and each asynchronous input is bounded by a
``set_max_delay`` of one ``core_clk`` period (0.941 ns).

Scan and clock gating
---------------------

Every valid-qualified stage has a clock gate (``tte_clock_gate``, an ICG cell)
on its data registers, with ``scan_en`` on the test enable. The flow replaces
every flip-flop with a scan flip-flop after the floorplan and stitches 16
chains by location after global placement: chains 0 to 14 on ``core_clk``
and chain 15 on ``reg_clk``, so no chain needs a lockup latch, and no chain
ends on a synchronizer's first stage. In shift mode the SRAM enables are held
off.

Memories
--------

============================= ======================= =========
Use                           Macro                   Instances
============================= ======================= =========
Termination banks, key bits   ``fakeram_256x128``     2
[127:0]
Termination banks, entry bits ``fakeram_256x64``      2
[191:128]
Delay buffer data             ``fakeram7_64x256``     4
Delay buffer flags            ``fakeram7_64x21``      1
============================= ======================= =========

Each macro sits behind a wrapper (``tte_sram_256x128``, ``tte_sram_256x64``,
``tte_sram_64x256``, ``tte_sram_64x21``). The kit's simulation models are
empty or OR each write into the old word, so the project supplies its own
behavioral models. Macro timing rests on typical-only views, so every figure
that involves a macro is an estimate.
