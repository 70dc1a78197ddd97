Psaltery-TTE interface
======================

Psaltery-TTE sits between the MAC and the inner-header classifier of one
400GbE receive port. You see it through two AXI4-Stream ports on
``core_clk``, a register port on ``reg_clk``, two resets and the scan ports.
This page gives every port and register, and the outcome wherever two
requests can meet on one address or resource.

Clocks and resets
-----------------

============== ========= =====================================================
Port           Direction Description
============== ========= =====================================================
``core_clk``   in        Stream and table clock, 1.0625 GHz (941 ps)
``core_rst_n`` in        Core reset, active low, asserted asynchronously
``reg_clk``    in        Register clock, 100 MHz, asynchronous to ``core_clk``
``reg_rst_n``  in        Register reset, active low, asserted asynchronously
============== ========= =====================================================

Each reset is sampled by a two-stage synchronizer in its own domain, so a
reset acts two clock edges after the pin falls and ends two edges after it
rises. No handshake on the ports of its domain completes from the third edge
after the pin falls (``mac_`` and ``cls_`` for ``core_rst_n``, the register
port for ``reg_rst_n``). A register access is served if ``reg_req`` is high
at the third ``reg_clk`` edge after ``reg_rst_n`` rises, including a request
raised during the reset and held. Hold each reset low for at least four cycles of its clock, with the
clock running. The register reset also reaches the core half of the register
crossing through its own synchronizer on ``core_clk``, so it acts there two
``core_clk`` edges after ``reg_rst_n`` falls.

MAC stream (west)
-----------------

==================== ========= =============================================================
Port                 Direction Description
==================== ========= =============================================================
``mac_tdata[511:0]`` in        Packet bytes; byte 0 of a beat is ``mac_tdata[7:0]``
``mac_tkeep[63:0]``  in        Byte enables; all ones except on the last beat
``mac_tlast``        in        Last beat of a packet
``mac_tuser``        in        Frame error, read on the last beat only
``mac_tvalid``       in        Beat valid
``mac_tready``       out       Beat accepted when ``mac_tvalid`` and ``mac_tready`` are high
==================== ========= =============================================================

A packet is one or more beats ending with ``mac_tlast``. A packet may start on
any beat. On the last beat ``mac_tkeep`` must be contiguous from bit 0 and
not zero, which gives the packet length. ``mac_tready`` leaves from a
register through a gate that holds it low while the core reset acts. It is low while the core is in reset or clearing the termination
table, and whenever a further packet could overflow the decision queue or
the delay buffer. With ``cls_tready`` held high it never falls once the clear
has ended.

Classifier stream (east)
------------------------

==================== ========= ==========================================================
Port                 Direction Description
==================== ========= ==========================================================
``cls_tdata[511:0]`` out       Packet bytes, inner frame first on a hit
``cls_tkeep[63:0]``  out       Byte enables; all ones except on the last beat
``cls_tlast``        out       Last beat of a packet
``cls_tuser[31:0]``  out       Packet result, see below
``cls_tvalid``       out       Beat valid
``cls_tready``       in        Beat taken when ``cls_tvalid`` and ``cls_tready`` are high
==================== ========= ==========================================================

Every ``cls_`` output leaves from a register, and ``cls_tvalid`` passes a
gate after it that holds it low while the core reset acts. Packets leave in the order in
which they arrived. A miss leaves byte for byte as it came in. A hit leaves
without its first ``inner offset`` bytes, so its first beat starts with the
inner Ethernet header. ``cls_tvalid`` may fall between the beats of a packet.

================ =============== ==============================================
``cls_tuser``    Name            Value
================ =============== ==============================================
[0]              ``ERROR``       MAC frame error, on the last beat only (0 on other beats)
[1]              ``TERMINATED``  1 on a hit
[3:2]            ``TUNNEL``      0 none, 1 VXLAN, 2 GENEVE, 3 NVGRE; 0 on a miss, except with
                                 ``CTRL.MISS_TUNNEL`` set (release 1.3 on)
[23:4]           ``CONTEXT``     Context ID of the entry that hit; 0 on a miss
[31:24]          ``OFFSET``      Bytes removed (the inner offset); 0 on a miss
================ =============== ==============================================

Bits [31:1] are constant over a packet.

From release 1.3 on, ``CTRL.MISS_TUNNEL`` changes ``TUNNEL`` on a miss. With
the bit set, a packet that was looked up in the termination table and is not
terminated leaves with ``TUNNEL`` equal to the tunnel type of its key. That
covers a packet whose key matched no valid entry and a hit passed as a miss
by the strip rule. ``TERMINATED``, ``CONTEXT`` and ``OFFSET`` are then 0 and
the bytes leave unchanged. A packet that was not looked up keeps ``TUNNEL``
0. That is a packet in which the walker recorded no tunnel, whose key bytes
lie past the window's valid bytes, or that was walked with ``PARSE_EN`` = 0.
A classifier can then tell a tunnelled packet with an unknown VNI from a
packet without a tunnel. With the bit clear, the block behaves exactly as in
release 1.2, and ``TUNNEL`` is 0 on every miss.

Register port (north)
---------------------

=================== ========= ==========================================
Port                Direction Description
=================== ========= ==========================================
``reg_req``         in        Access request, held until acknowledged
``reg_we``          in        1 for a write, 0 for a read
``reg_addr[15:0]``  in        Byte address; bits [1:0] are ignored
``reg_wdata[31:0]`` in        Write data
``reg_ack``         out       One-cycle acknowledge
``reg_rdata[31:0]`` out       Read data, valid while ``reg_ack`` is high
=================== ========= ==========================================

All register signals are sampled on the rising edge of ``reg_clk``. An
access starts when ``reg_req`` rises. Hold ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable and ``reg_req`` high until the cycle in which ``reg_ack``
is high; the access completes in that cycle. You may then drop ``reg_req``,
or keep it high with the next access's address and data. ``reg_ack`` never
rises while ``reg_req`` is low or from the first ``reg_clk`` edge at which the
register reset acts, and rises at most once per access. ``reg_rdata``
leaves from registers, and ``reg_ack`` from a register through a gate that
holds it low while the register reset acts.

Registers in the register block (``ID``, ``STATUS``, ``SCRATCH``) acknowledge
in the cycle after ``reg_req`` rises, whatever the core is doing. Every other
address belongs to the core and is carried across to ``core_clk``. A core
access is acknowledged only once the core has carried it out. From an idle
handshake that is at the fourth ``reg_clk`` edge after the one at which
``reg_req`` is first sampled high, and later while the core waits (see
below). The handshake back from the core then takes two more cycles, so core
accesses can follow each other every six cycles, each acknowledged six
cycles after the previous ``reg_ack``, and a register-block access can be
served in between.

A core read returns the value that the register held when the core carried
out the access. With the core out of reset and no table access waiting, that
is no later than the fourth ``core_clk`` rising edge after the ``reg_clk``
edge at which ``reg_req`` is first sampled high. With ``reg_req`` held high
from the previous access, count from the next ``reg_clk`` edge. The read data is then held
until ``reg_ack``, so an event counted after that edge shows only in the next
read of the counter.

If you drop ``reg_req`` before ``reg_ack``, which the protocol does not
allow, a core access may still run, but it is never acknowledged.

Scan and test
-------------

================== ========= ===============================================
Port               Direction Description
================== ========= ===============================================
``scan_en``        in        Scan shift enable; hold at 0 in functional mode
``scan_in[15:0]``  in        Scan chain inputs
``scan_out[15:0]`` out       Scan chain outputs
================== ========= ===============================================

Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by ``reg_clk``. In
shift mode, ``scan_en`` opens every clock gate and holds the SRAMs disabled.

Register map
------------

Unlisted addresses read 0 and ignore writes. Reserved bits read 0 and are
ignored on writes.

============== ==================== ====== ============ ==========================================
Address        Name                 Access Reset        Description
============== ==================== ====== ============ ==========================================
``0x0000``     ``ID``               RO     0x54544501   Block identifier and version
``0x0004``     ``STATUS``           RO     see below    [0] ``CORE_BUSY``: core in reset or clearing the table
``0x0008``     ``SCRATCH``          RW     0            Free for software
``0x0100``     ``CTRL``             RW     0            [0] ``PARSE_EN``: walk packets with the parse program

                                                        [1] ``MISS_TUNNEL``: report the key's tunnel type on a miss
                                                        (release 1.3 on)
``0x0104``     ``PARSE_STATUS``     RW1C   0            [0] ``WRITE_REFUSED``: a parse-table write came while ``PARSE_EN`` was 1
``0x0110``     ``PACKETS``          RO     0            Packets accepted on ``mac_``, not counting those discarded after a core reset
``0x0114``     ``LOOKUPS``          RO     0            Packets looked up in the termination table
``0x0118``     ``TERMINATED``       RO     0            Packets that hit and were stripped
``0x011C``     ``OUT_OF_REACH``     RO     0            Hits passed as misses by the strip rule
``0x0120``     ``DISCARDED``        RO     0            Beats discarded after a core reset
``0x0140``     ``TABLE_DATA0``      RW     0            Entry bits [31:0]
``0x0144``     ``TABLE_DATA1``      RW     0            Entry bits [63:32]
``0x0148``     ``TABLE_DATA2``      RW     0            Entry bits [95:64]
``0x014C``     ``TABLE_DATA3``      RW     0            Entry bits [127:96]
``0x0150``     ``TABLE_DATA4``      RW     0            Entry bits [159:128]
``0x0154``     ``TABLE_DATA5``      RW     0            Entry bits [191:160]
``0x0158``     ``TABLE_ACCESS``     WO     \-           Reads or writes one termination entry
``0x0200``     ``PROFILE[0..15]``   RW     0            Header-type profiles, one word each
``0x0400``     ``ENTRY[l][e][w]``   RW     see below    Level entries: ``0x0400 + 0x40*l + 8*e + 4*w``
============== ==================== ====== ============ ==========================================

Both bits of ``CTRL`` are cleared by a core reset and kept through a
register reset. A write of ``CTRL`` writes both bits and a read returns both,
so write the value of ``PARSE_EN`` that you want to keep when you change
``MISS_TUNNEL``, and the other way round. ``MISS_TUNNEL`` changes no counter.
It exists from release 1.3 on, in the compact derivative's level with
``MISS_TUNNEL`` alone. The other databases (release 1.0's block and its
kit-update ECO, the 1.2 GHz grade and the compact derivative) read
``CTRL[1]`` as 0 and ignore a write to it.

The counters count up by one, wrap at 2\ :sup:`32` and clear on a core reset.
A core reset clears every ``PROFILE`` word and the ``VALID`` bit of every
level entry, and leaves the entry's other fields as they were, so no entry
matches until you write it again.

``STATUS.CORE_BUSY`` is ``core_clk``'s view of the core reset and the table
clear, brought to ``reg_clk`` through a two-stage synchronizer. It reads 1
from a few cycles after ``core_rst_n`` falls until a few cycles after the
table clear ends. The register reset does not reset this synchronizer, so
``STATUS`` gives the core's state from the first access after a register
reset.

``TABLE_ACCESS`` has ``[7:0]`` ``INDEX``, ``[8]`` ``BANK`` and ``[16]`` ``WRITE``.
A write with ``WRITE`` = 1 copies ``TABLE_DATA0`` to ``TABLE_DATA5`` into
entry ``INDEX`` of bank ``BANK``. With ``WRITE`` = 0 it copies that entry
into ``TABLE_DATA0`` to ``TABLE_DATA5``. In both cases ``reg_ack`` rises only
after the entry has been written or read. ``TABLE_ACCESS`` reads 0.

Termination entry
-----------------

An entry is 192 bits, the same in ``TABLE_DATA`` and in the SRAMs.

=========== ============= =========================================================
Bits        Field         Description
=========== ============= =========================================================
[155:0]     ``KEY``       The lookup key, laid out as below
[175:156]   ``CONTEXT``   Context ID returned on ``cls_tuser`` on a hit
[176]       ``VALID``     The entry can hit
[191:177]   \-            Reserved, not stored; reads 0
=========== ============= =========================================================

=========== ================ ======================================================
Key bits    Field            Description
=========== ================ ======================================================
[127:0]     ``DESTINATION``  Outer IP destination; the first address byte in [127:120]
                             for IPv6, and the IPv4 address in [31:0], first byte in
                             [31:24], above 96 zeros
[151:128]   ``VNI``          VXLAN VNI, GENEVE VNI or NVGRE VSID; first byte in [151:144]
[153:152]   ``TUNNEL``       1 VXLAN, 2 GENEVE, 3 NVGRE
[154]       \-               0
[155]       ``IPV6``         1 when the outer header is IPv6
=========== ================ ======================================================

A packet's key hits bank ``b`` when the entry at index ``hash_b(key)`` is valid
and its ``KEY`` equals the packet's key. Bank 0 wins when both banks hit. The
hashes are given in the specification, section Key and hashes. Software
places an entry in either bank at that bank's hash.

Parse program
-------------

A profile describes one header type; a level entry moves the walk from one
header type to the next. The walk and its rules are in the specification,
section Walker.

=========== ===================== ============================================================
Profile     Field                 Description
=========== ===================== ============================================================
[5:0]       ``NEXT_FIELD``        Byte offset, in the header, of the 16-bit next-header field
[11:6]      ``LENGTH_FIELD``      Byte offset, in the header, of the 8-bit length field
[19:12]     ``LENGTH_MASK``       Mask applied to the length field
[21:20]     ``LENGTH_SCALE``      Left shift applied to the masked length field
[28:22]     ``LENGTH_BASE``       Added to the shifted field to give the header length
[31:29]     ``KIND``              0 plain, 1 IPv4, 2 IPv6, 3 VXLAN, 4 GENEVE, 5 NVGRE, 6 inner, 7 plain
=========== ===================== ============================================================

A field is read in network order: the 16-bit next-header field at offset
``o`` is byte ``o`` in bits [15:8] and byte ``o + 1`` in bits [7:0].

=========== =============== ===================================================
Entry word  Bits            Field
=========== =============== ===================================================
0           [15:0]          ``VALUE``: compared with the next-header field
0           [31:16]         ``MASK``: bits of the field that are compared
1           [3:0]           ``TYPE``: header type this entry applies to
1           [7:4]           ``TYPE_MASK``: bits of the type that are compared
1           [11:8]          ``NEXT_TYPE``: header type that follows on a match
1           [31]            ``VALID``
=========== =============== ===================================================

There are six levels (``l`` = 0 to 5) of eight entries (``e`` = 0 to 7).

Where requests meet
-------------------

This section gives the outcome wherever two requests can meet on one address
or resource. Where it says the order is free, the design may resolve either
way and software must not rely on one.

==================================================== ===================================================================
Case                                                 Outcome
==================================================== ===================================================================
A table write and a lookup on one entry              The SRAMs are single-port, so they never share a cycle. A lookup
                                                     whose SRAM read comes before the write's cycle uses the old entry,
                                                     one after it the new entry. Every packet whose first beat is
                                                     accepted after ``reg_ack`` of the ``TABLE_ACCESS`` write uses the
                                                     new entry. For a packet accepted before that, the order is free.
A table access while a lookup issues every cycle     The access waits for a cycle with no lookup, and ``reg_ack`` waits
                                                     with it. Packets without a tunnel take no lookup, so any pause in
                                                     tunnelled traffic lets it through.
A table read and a table write to ``TABLE_DATA``     Accesses are carried one at a time, in the order of ``reg_req``.
A parse-table write while ``PARSE_EN`` is 1          The write is acknowledged and discarded, and ``WRITE_REFUSED`` is
                                                     set. Reads of the parse tables are served at any time.
A parse-table write just after ``PARSE_EN`` falls    The write waits until no packet that entered the walker with
                                                     ``PARSE_EN`` = 1 is still in it (at most 14 cycles), so every packet
                                                     is walked with one program.
``CTRL.PARSE_EN`` changed during traffic             Each packet takes ``PARSE_EN`` as its window enters the walker. A
                                                     packet walked with ``PARSE_EN`` = 0 finds no tunnel and is a miss.
``CTRL.MISS_TUNNEL`` changed during traffic          From release 1.3 on. Each packet takes ``MISS_TUNNEL`` as its
                                                     decision forms at the lookup's compare stage. Every packet whose
                                                     first beat is accepted after ``reg_ack`` of the ``CTRL`` write uses
                                                     the new value, unless a core reset acts before that ``reg_ack``.
                                                     The reset clears the bit, so those packets see 0 until ``CTRL``
                                                     is written again. For a packet accepted before ``reg_ack``, the
                                                     order is free. ``PARSE_EN`` is taken as the window enters the
                                                     walker and ``MISS_TUNNEL`` at the compare stage, so a write that
                                                     changes both can give such a packet the new value of one and the
                                                     old value of the other.
A core access during a core reset or the table clear The access waits until the clear has ended, then runs. It is never
                                                     acknowledged before it has run, and runs once.
A core access when the core reset ends               Served after the clear, as above. A termination write made in the
                                                     first ``reg_clk`` cycle after ``core_rst_n`` rises is therefore
                                                     kept, and hits.
A register access when the register reset ends       Served if ``reg_req`` is high at the third ``reg_clk`` edge after
                                                     ``reg_rst_n`` rises, including a request raised during the reset
                                                     and held.
A core reset before a core access is acknowledged    An access that ran before the reset is acknowledged and is not run
                                                     again. Its effect on core state is then cleared by the reset. An
                                                     access still running when the reset comes, such as a table read
                                                     waiting for its SRAM result, runs again after the clear and is
                                                     then acknowledged, so the register port never waits for a result
                                                     that the reset lost.
A register reset while a core access waits           The register block forgets the access and never acknowledges it.
                                                     The core drops it unless it has run by the second ``core_clk`` edge
                                                     after ``reg_rst_n`` falls. A table write that was waiting for a
                                                     free cycle, or a write held through a core reset and the table
                                                     clear, that has not run by then does not happen. The next access
                                                     after the reset is answered with its own data.
A register-block register during a core access       ``ID``, ``STATUS`` and ``SCRATCH`` answer at once, whatever the core
                                                     is doing.
``mac_`` or ``cls_`` during a core reset             ``mac_tready`` and ``cls_tvalid`` are low. A packet that was leaving
                                                     on ``cls_`` stops without ``cls_tlast``.
``mac_`` just after a core reset                     After the table clear, beats are accepted and discarded up to and
                                                     including the first beat with ``mac_tlast``. If the reset fell
                                                     between packets, that is the whole next packet.
``cls_`` and ``mac_`` during a register reset        Traffic runs on with the tables as they were.
==================================================== ===================================================================

Integration
-----------

The classifier's receive side must share ``core_rst_n``, because a packet cut
by a core reset has no ``cls_tlast``. Give the block both clocks before either
reset ends. Program the parse tables with ``PARSE_EN`` = 0, then set it. The
parse program for the stated stacks is in the specification, section Parse
program.
