Remora-ACC interface
====================

This manual gives everything that is visible at the ports and registers of
Remora-ACC (``remora_acc``) and of its hardened slice (``remora_slice``): the
ports, the data formats bit by bit, the register map, the memory map, the
policer arithmetic, the behaviour of each reset and the outcome wherever two
requests meet on one resource. It is written so that a testbench and a
reference model can be built from it alone. Bit 0 is always the least
significant bit, and multi-word values are given with word 0 holding bits 31:0.

Ports of remora_acc
-------------------

``N`` is the slice index, 0 to 3. Every descriptor, result and punt port is
synchronous to ``clk``. The register port is synchronous to ``reg_clk``.

=====================  =========  =======  ==========================================
port                   direction  width    function
=====================  =========  =======  ==========================================
``clk``                in         1        core clock, 893 MHz (1.120 ns)
``rst_n``              in         1        core reset, active low, asynchronous to ``clk``
``reg_clk``            in         1        register port clock, 100 MHz
``reg_rst_n``          in         1        register port reset, active low
``descN_valid``        in         1        descriptor offered
``descN_data``         in         128      parsed-header descriptor
``descN_ready``        out        1        descriptor accepted when valid and ready
``resN_valid``         out        1        result presented
``resN_desc``          out        128      the descriptor, unchanged
``resN_result``        out        32       classification result
``resN_ready``         in         1        forwarding takes the result
``punt_valid``         out        1        punt record presented
``punt_data``          out        128      punt record
``punt_ready``         in         1        host queue manager takes the record
``rp_req``             in         1        register request (four-phase)
``rp_write``           in         1        1 for a write, 0 for a read
``rp_addr``            in         16       register word address
``rp_wdata``           in         32       write data
``rp_ack``             out        1        register acknowledge (four-phase)
``rp_rdata``           out        32       read data, valid while ``rp_ack`` is high
``scan_en``            in         1        scan shift enable
``test_mode``          in         1        test mode: reset synchronizers bypassed
``scan_in``            in         36       scan chain inputs
``scan_out``           out        36       scan chain outputs
=====================  =========  =======  ==========================================

A transfer on a valid/ready interface takes place at the rising edge of
``clk`` at which both are high. ``valid`` never waits for ``ready``, and data
stays unchanged while ``valid`` is high and ``ready`` is low. ``resN_ready``
and ``punt_ready`` act in the cycle in which they are sampled, so a single
cycle with ready low holds the result for exactly one cycle.

Scan bits 8N to 8N+7 are slice N's chains and bits 32 to 35 the top's. In the
functional mode ``scan_en`` and ``test_mode`` are held low and ``scan_out`` is
not defined.

Ports of remora_slice
---------------------

==================  =========  =====  ================================================
port                direction  width  function
==================  =========  =====  ================================================
``clk``             in         1      core clock
``rst_n``           in         1      core reset, active low, synchronous to ``clk``,
                                      low for at least 2 ``clk`` cycles
``desc_valid``      in         1      descriptor offered
``desc_data``       in         128    descriptor
``desc_ready``      out        1      descriptor accepted
``res_valid``       out        1      result presented
``res_desc``        out        128    the descriptor, unchanged
``res_result``      out        32     result
``res_ready``       in         1      forwarding takes the result
``punt_valid``      out        1      punt beat presented
``punt_data``       out        64     punt beat
``punt_last``       out        1      second beat of a record
``punt_ready``      in         1      merge takes the beat
``punt_drop``       out        1      one record dropped in this cycle (punt queue full)
``tbl_valid``       in         1      table operation beat
``tbl_data``        in         32     table operation beat data
``rbk_valid``       out        1      readback beat
``rbk_data``        out        32     readback beat data
``scan_en``         in         1      scan shift enable
``test_mode``       in         1      test mode
``scan_in``         in         8      scan chain inputs
``scan_out``        out        8      scan chain outputs
==================  =========  =====  ================================================

Every slice input except ``res_ready`` and ``punt_ready`` is registered at the
slice boundary, and every output comes straight from a flip-flop.

Descriptor
----------

The parser delivers one 128-bit descriptor per frame. Fields that the slice
does not use are carried through unchanged.

=========  ======  =================================================================
bits       field   meaning
=========  ======  =================================================================
5:0        port    ingress port, 0 to 63
6          stag    outer (service) tag present
7          ctag    inner (customer) tag present
8          mpls    MPLS label stack present
10:9       color   pre-color: 0 green, 1 yellow, 2 red, 3 treated as red
15:11      --      not used
29:16      length  frame length in bytes, 0 to 16383
31:30      --      not used
43:32      ovid    outer VLAN ID
55:44      ivid    inner VLAN ID
63:56      --      not used
83:64      label   inner MPLS label
127:84     --      not used
=========  ======  =================================================================

Key
---

Each port has a two-bit mode in the port mode table. The key builder chooses
the key type from the port's mode and the descriptor's flags, in this order:

1. mode 2 (double tag), ``stag`` and ``ctag`` set: double-tag key
2. mode 1 or 2, ``stag`` set: single-tag key
3. mode 3 (MPLS), ``mpls`` set: MPLS key
4. otherwise: port key

=========  ========  ======================================
key type   encoding  key (30 bits, bit 29 first)
=========  ========  ======================================
port       0         ``{port, 24'h000000}``
single     1         ``{port, ovid, 12'h000}``
double     2         ``{port, ovid, ivid}``
MPLS       3         ``{port, 4'h0, label}``
=========  ========  ======================================

Hashes
------

Way ``w`` uses an 8-bit CRC of the 32-bit word ``{key_type, key}``, fed most
significant bit first, with initial value 0, no reflection and no final XOR.
The polynomials are 0x07 for way 0, 0x1D for way 1 and 0x2F for way 2 (built
only when the slice has three ways). The CRC is the bucket row of that way.

One step of the CRC for an input bit ``d`` is
``c = ((c << 1) & 0xFF) ^ (poly if ((c >> 7) ^ d) else 0)``.

Bucket entry
------------

A bucket row is 128 bits: entry 0 in bits 63:0 and entry 1 in bits 127:64.

=======  ========  ============================================================
bits     field     meaning
=======  ========  ============================================================
0        valid     entry in use
2:1      ktype     key type
32:3     key       key
34:33    action    0 L2 VPN, 1 L3 subinterface, 2 punt, 3 drop
47:35    service   service ID
56:48    policer   policer index, 0 to 511
57       police    apply the policer
58       trust     color-aware: honour the descriptor's pre-color
63:59    --        written as 0, ignored
=======  ========  ============================================================

An entry matches when it is valid and its key type and key equal the lookup's.
The entries are searched in the order way 0 entry 0, way 0 entry 1, way 1
entry 0, way 1 entry 1 (and way 2 after way 1), and the first match is the hit.

Result
------

=======  ========  ===========================================================
bits     field     meaning
=======  ========  ===========================================================
0        hit       an entry matched
2:1      action    the entry's action; 2 (punt) on a miss
15:3     service   the entry's service ID; 0 on a miss
17:16    color     0 green, 1 yellow, 2 red
26:18    policer   the entry's policer index; 0 on a miss
27       police    the entry's police bit; 0 on a miss
28       trust     the entry's trust bit; 0 on a miss
31:29    --        0
=======  ========  ===========================================================

The color is the policer's decision when ``police`` is set. Otherwise it is the
pre-color (3 read as 2) when ``trust`` is set, and green when it is not. A miss
is green.

Punt record
-----------

A lookup whose result has action 2 (a punt entry, or a miss) produces one punt
record when its result is transferred to forwarding.

=========  ========  ===========================================================
bits       field     meaning
=========  ========  ===========================================================
29:0       key       the lookup's key
31:30      ktype     the lookup's key type
37:32      port      ingress port
39:38      slice     slice index, filled in by the punt merge; 0 on the slice bus
53:40      length    frame length
55:54      reason    0 miss, 1 punt entry
63:56      --        0
95:64      result    the result as sent to forwarding
111:96     sequence  count of punt records produced by the slice, dropped ones
                     included, before this one (wraps at 16 bits)
127:112    --        0
=========  ========  ===========================================================

On the slice's punt bus a record is two beats: bits 63:0, then bits 127:64 with
``punt_last`` high.

Policer
-------

Each slice has 512 color-aware two-rate three-color markers after RFC 4115,
each with a committed bucket (Tc) and an excess bucket (Te) that are filled
independently.

Time
~~~~

Each slice has a 19-bit cycle counter that reads 0 in the first cycle after its
reset ends, counts every ``clk`` cycle and wraps from 524,287 to 0. The time unit is 8 cycles. The time of an
operation is bits 18:3 of the counter in the cycle in which the operation is
in pipeline stage 5 (the state read), so time stamps are 16 bits wide and wrap
every 524,288 cycles (587 us). The elapsed time of an update is
``(time - stamp) mod 65536`` units. The refresh sweep keeps every stamp within
about a quarter of the wrap of the current time, so the elapsed time is never
ambiguous.

Configuration
~~~~~~~~~~~~~

=======  =====  =====================================================
bits     field  meaning
=======  =====  =====================================================
15:0     cir    committed rate: exponent in 15:12, mantissa in 11:0
31:16    eir    excess rate, same form
47:32    cbs    committed burst in bytes
63:48    ebs    excess burst in bytes
=======  =====  =====================================================

A rate with mantissa ``m`` and exponent ``e`` is ``m * 2**e / 2**14`` bytes per
time unit. One unit of mantissa at exponent 0 is about 54.5 kbit/s, and the
largest rate is about 7.3 Tbit/s.

State
~~~~~

=======  =====  ===========================================================
bits     field  meaning
=======  =====  ===========================================================
23:0     tc     committed tokens in units of 1/256 byte
47:24    te     excess tokens in units of 1/256 byte
63:48    stamp  time of the last update
=======  =====  ===========================================================

Arithmetic
~~~~~~~~~~

Every lookup, refresh and state operation on a policer is an update, taken in
pipeline order. A configuration write or read leaves the state and its stamp
alone. For an update at time ``t`` on a state ``(tc, te, stamp)`` with
configuration ``(cir, eir, cbs, ebs)``:

1. ``d = (t - stamp) mod 65536``
2. ``fill(rate) = (d * r + ((stamp * r) mod 64)) >> 6``, where
   ``r = mantissa(rate) << exponent(rate)``
3. ``tc1 = min(tc + fill(cir), cbs * 256)`` and
   ``te1 = min(te + fill(eir), ebs * 256)``, computed without overflow
4. the operation itself, below, on ``(tc1, te1)``
5. the new stamp is ``t``

For a lookup with frame length ``L`` bytes, ``b = L * 256`` (the bucket
comparisons as in RFC 4115, Figure 1):

- the frame is green if its input color is green and ``tc1 >= b``; then ``tc1 -= b``
- else yellow if its input color is not red and ``te1 >= b``; then ``te1 -= b``
- else red, and neither bucket changes

The fill is the difference of ``(t * r) >> 6`` and ``(stamp * r) >> 6``, so
the part below 1/256 byte carries over in the stamp and successive fills add
up. From a state write or a clip at the burst on, the tokens credited to a
bucket differ from ``r / 64`` per unit of elapsed time by less than 1/256 byte
in all, however often the policer is updated. This is the largest difference
from an RFC 4115 meter in exact arithmetic, and it can fall either way.

The input color is the descriptor's pre-color (3 read as red) when the entry's
trust bit is set, and green otherwise. A refresh and a state read are updates
with no frame. A state write replaces ``(tc, te)`` with the written values, as
written and not clipped, and stamps them with ``t``; the clip applies at the
next update. A state read returns ``(tc1, te1, t)``, which is also written back.

After a core reset each slice writes every policer state to
``tc = te = 0xFFFFFF`` in its first 64 cycles (all eight banks at once, row
``r`` in cycle ``r``, stamp ``r >> 3``), so that the first update clips both
buckets to their bursts: a policer starts full, as RFC 4115 requires. The
configuration survives a core reset. After the host changes a configuration it
must write the policer's state, because the old state was clipped to the old
bursts.

Refresh
~~~~~~~

A refresh request is raised in each cycle in which bits 7:0 of the cycle
counter are zero, except while the counter is below 64 after a reset: the first
request comes at 256, and requests go on across the counter's wrap. The pending
refresh is performed, on the policer named by the refresh pointer, in the first
cycle in which stage 5 holds no policer operation (an empty slot, a miss, a hit
without ``police``, or a table operation on a bucket table or the port modes),
possibly the request cycle itself; the pointer then advances by one and wraps
at 512. If a refresh is still pending at the end of the cycle before a request,
the input stage takes the request cycle's slot for an empty bubble
(``desc_ready`` is low in that cycle), which reaches stage 5 five cycles later.
A bubble goes ahead of a pending table operation. Every policer is therefore
refreshed within 131,333 cycles (512 x 256 + 256 + 5) of its previous refresh,
about a quarter of the wrap. The pointer starts at 0 after a core reset.

Pipeline and timing seen at the ports
-------------------------------------

A descriptor accepted in cycle ``c`` is in stage ``s`` in cycle ``c + s``. Its
result is first presented (``res_valid`` high) in cycle ``c + 12`` when
forwarding has taken every earlier result, so the latency without backpressure
is 12 cycles. Results leave in the order in which descriptors were accepted.

After a core reset ends, ``desc_ready`` stays low while the policer states are
written and first rises in the cycle in which the cycle counter reads 64. It
is then low only in these cycles:

- a table operation takes the input slot (one cycle; 256 cycles for a clear,
  257 when a refresh bubble falls inside it); table operations wait until the
  initialisation has ended
- a refresh bubble takes the input slot
- the output store has no free entry, counting one for each cycle in which
  ``desc_ready`` was high, which happens only when forwarding holds results
  back

With forwarding always ready, no table operations and a descriptor offered in
every cycle, a slice accepts a descriptor in every cycle except refresh
bubbles, which occur only when no lookup in the previous 256 cycles left stage
5 free.

Punt queue and drops
~~~~~~~~~~~~~~~~~~~~

Each slice holds up to 8 punt records. The punt merge takes whole records
round robin and its queue is written on even and read on odd cycles, so, while
``punt_ready`` stays high, ``punt_valid`` carries at most one record every two
cycles. After a cycle with ``punt_ready`` low, two records can follow in
consecutive cycles. With ``punt_ready`` low the top holds 259 records (256 in
its queue and 3 in its registers) besides the 8 of each slice. A record that
finds the slice queue full is dropped, ``punt_drop`` is high for one cycle,
and the sequence number advances all the same, so the host sees the gap.
Forwarding never waits for the punt path.

Register port
-------------

A transfer is four-phase. The host drives ``rp_addr``, ``rp_write`` and
``rp_wdata`` and raises ``rp_req``; the target performs the access and
raises ``rp_ack``, with ``rp_rdata`` valid for a read; the host lowers
``rp_req``; the target lowers ``rp_ack``. The host keeps address, direction and
write data unchanged while ``rp_req`` is high, and starts the next transfer
only after ``rp_ack`` is low. The target samples address, direction and write
data only in ``reg_clk`` cycles in which ``rp_req`` is high. ``rp_addr``,
``rp_write`` and ``rp_wdata`` may change in the ``reg_clk`` cycle in which
``rp_req`` rises. The host lowers ``rp_req`` while ``reg_rst_n`` is low. The
acknowledge of a table command comes when the operation has completed in every
selected slice.

Outside the initialisation after a core reset, the longest time from the rise
of ``rp_req`` to ``rp_ack`` for a table command is the sum of these parts,
where each synchronizer counts one edge more for a first stage that resolves
late:

- one ``reg_clk`` period until the port register takes ``rp_req``
- three core cycles through the request synchronizer
- 26 core cycles in the core: the access register, the five beats, the
  slice's input register and slot choice, one refresh bubble, the eleven
  stages 0 to 10, the four answer beats, and the completion and acknowledge
  registers
- four ``reg_clk`` periods through the acknowledge synchronizer and the
  ``rp_ack`` flip-flop

This is 50 ns and 29 core cycles, 73.6 core cycles in all. A table command is
acknowledged within 74 core cycles of ``rp_req`` rising, a clear within
74 + 255 = 329, because its 256 slots follow one another. A full output store
delays neither, because a table operation needs no store entry.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unlisted addresses read as 0 and ignore writes.

=======  ========  ======  ==========================================================
address  name      access  content
=======  ========  ======  ==========================================================
0x0000   ID        R       0x52414343
0x0001   STATUS    R/W1C   bit 0: a command found a needed register unwritten since
                           the last core reset; bit 1: a command with an empty mask,
                           or a read whose mask does not name exactly one slice;
                           bit 2: an unknown operation or table (6 or 7). Each
                           cause sets its own bit, so an unwritten MASK sets
                           bits 0 and 1. A rejected command leaves RDATA
                           unchanged. Writing 1 clears a bit.
0x0002   ADDR      R/W     bits 8:0 index; bits 18:16 table
0x0003   MASK      R/W     bits 3:0 slice mask
0x0004   CMD       W       bits 1:0 operation: 1 write, 2 read, 3 clear; reads as 0
0x0008   ROW0      R/W     operation data, bits 31:0
0x0009   ROW1      R/W     bits 63:32
0x000A   ROW2      R/W     bits 95:64
0x000B   ROW3      R/W     bits 127:96
0x000C   RDATA0    R       data of the last read, bits 31:0
0x000D   RDATA1    R       bits 63:32
0x000E   RDATA2    R       bits 95:64
0x000F   RDATA3    R       bits 127:96
0x0010   DROP0     R       punt records dropped by slice 0 (wraps at 32 bits)
0x0011   DROP1     R       slice 1
0x0012   DROP2     R       slice 2
0x0013   DROP3     R       slice 3
=======  ========  ======  ==========================================================

Other bits of ADDR, MASK and CMD are ignored and read as 0.

A core reset clears every register above except ID, and clears a written flag
kept for each of ADDR, MASK and ROW0 to ROW3. A command whose needed registers
have not all been written since the last core reset performs no operation,
sets STATUS bit 0 and is acknowledged normally. Write commands need ADDR, MASK
and the ROW words that the table uses; read commands need ADDR and MASK; a
clear needs MASK. The flags stay set after a command, so a row can be written
to several places.

Tables
~~~~~~

=====  =================  ======  =============  ===========================================
table  content            index   row words      macro and bank select
=====  =================  ======  =============  ===========================================
0      bucket way 0       0-255   ROW0 to ROW3   way 0's fakeram_256x128, row = index
1      bucket way 1       0-255   ROW0 to ROW3   way 1's fakeram_256x128, row = index
2      bucket way 2       0-255   ROW0 to ROW3   way 2's table (three-way build only)
3      policer config     0-511   ROW0, ROW1     fakeram_256x64 number index[8], row index[7:0]
4      policer state      0-511   ROW0, ROW1     fakeregfile_64x64 bank index[8:6], row index[5:0]
5      port mode          0-63    ROW0 bits 1:0  flip-flops
=====  =================  ======  =============  ===========================================

Index bits above a table's rows are ignored. In a two-way build an operation on
table 2 is accepted and does nothing, and a read of it returns zeros.

A state write takes tc from ROW0 bits 23:0 and te from ROW1:ROW0 bits 47:24;
the written stamp is the operation's time. A read returns the row in RDATA0 to
RDATA3 (unused words and bits 0); a state read returns ``(tc1, te1, t)`` as
described under Policer. A clear writes zero to every row of every bucket table
in the selected slices and ignores ADDR. A write is broadcast to every slice
that MASK selects; a read must select exactly one.

Memory map
~~~~~~~~~~

==================  ==============  =====  =====================  ===============================
macro               instance        count  address                content
==================  ==============  =====  =====================  ===============================
fakeram_256x128     slice, way w    2      bucket row (hash w)    entry 1 in 127:64, entry 0 in 63:0
fakeram_256x64      slice, config   2      index[7:0]             configuration; macro index[8]
fakeregfile_64x64   slice, state    8      index[5:0]             state; bank index[8:6]
fakeram_256x64      top, punt       2      queue slot             record bits 63:0 and 127:64
==================  ==============  =====  =====================  ===============================

A table operation travels the slice pipeline like a lookup. A port mode is
written in stage 1, a bucket row is written or read in stage 2 (read data in
stage 3), and a policer configuration or state is written or read in stage 5,
the state through the update loop (read data in stage 10). The slice answers
when the operation reaches stage 11.

Slice table bus
~~~~~~~~~~~~~~~

An operation is five beats on ``tbl_valid`` and ``tbl_data`` in consecutive
cycles. The first is the command: bits 1:0 operation, bits 4:2 table,
bits 13:5 index. The next four are ROW0 to ROW3. The slice answers every
operation, once it has completed, with four beats on ``rbk_valid`` and
``rbk_data`` in consecutive cycles: the read data words 0 to 3, or zeros after
a write or clear. The first answer beat is on ``rbk_valid`` in the cycle in
which the operation is in stage 11. The top sends a slice no operation before
the answer to the previous one has ended.

Where requests meet
-------------------

=======================================================  ==================================================
case                                                     outcome
=======================================================  ==================================================
table write or clear and a lookup on the same bucket      ordered by input slot: lookups accepted before the
                                                          operation's slot see the old row, later ones the
                                                          new. Where the slot falls among descriptors offered
                                                          at the same time is free; the order is then fixed.
configuration write and a lookup on the same policer      as above
state write or read and a lookup on the same policer      ordered by input slot, through the update loop and
                                                          its bypass: each update sees every earlier one
refresh and a lookup on the same policer                  ordered at stage 5; a refresh is an update with no
                                                          frame, and the fills before and after it add up to
                                                          the fill without it
state read and write of one bank row in one cycle         never returns undefined data: the bypass covers it
punt queue full                                           the record is dropped, counted and its sequence
                                                          number skipped; forwarding goes on
four slices punting at once                               the merge takes whole records round robin; the
                                                          order between slices is free, each slice's own
                                                          records stay in order
=======================================================  ==================================================

Resets
------

``rst_n`` is sampled through a two-stage synchronizer in the ``clk`` domain,
for assertion as well as release, and ``reg_rst_n`` likewise in the ``reg_clk``
domain. When the synchronized core reset asserts, the top first closes its
ports (a flip-flop gates every ``descN_ready``, ``resN_valid`` and
``punt_valid``, and the ready inputs that the slices see), and the reset
reaches the logic behind them one cycle later (in the slices two cycles later,
because they register their reset input). The ports are closed from the third
rising edge of ``clk`` that finds ``rst_n`` low (one edge later if ``rst_n``
falls within the setup and hold window of the first), and reopen from the
fourth edge that finds it high. ``descN_ready`` first rises from the 69th
rising edge of ``clk`` that finds ``rst_n`` high, because the slices leave
reset from the fifth such edge and their cycle counters read 64 after 64 more.
``rp_ack`` is gated the same way in the ``reg_clk`` domain: it is low from the
third rising edge of ``reg_clk`` that finds ``reg_rst_n`` low. A transfer that
completes before the ports close is seen by both sides and is then lost with
the rest of the pipeline.

=============  ==========================================================  ==============
reset          effect alone                                                minimum length
=============  ==========================================================  ==============
``rst_n``      empties every slice pipeline, output store and punt queue,  4 ``reg_clk``
               the punt merge and its queue; clears the cycle counters,    periods (40
               refresh pointers, sequence numbers, drop counters, the      ns)
               register map and its written flags, and the core side of
               the register port. Bucket tables, policer configuration
               and port modes are kept; policer states are written full
               after the reset ends.
``reg_rst_n``  clears the ``reg_clk`` side of the register port, so        4 ``reg_clk``
               ``rp_ack`` is low; the core starts no new register access   periods (40
               while a ``clk`` copy of it is asserted. Nothing else        ns)
               changes.
=============  ==========================================================  ==============

A table operation cut by a core reset leaves each row, port mode or
configuration that it targets in a slice either old or new, never mixed.

A register transfer in flight at a core reset is not acknowledged while a
``reg_clk`` copy of the core reset is asserted. An acknowledge may still
appear during the first three ``reg_clk`` cycles after ``rst_n`` falls, for an
access that the core completed before the reset; its read data is that
access's, because the read data register keeps its value through a reset.
A transfer whose ``rp_ack`` has risen is never performed again. Once the
``reg_clk`` copy of the core reset asserts, its request is withheld from the
core until ``rp_req`` falls, and ``rp_ack`` stays low until the next transfer
is acknowledged. A transfer that had not been acknowledged and is still
requested when the reset ends is performed then and acknowledged once. A table
command performed so finds its registers cleared and sets STATUS bit 0.

With ``test_mode`` high both synchronizers are bypassed. The ports and
``rp_ack`` then close from the first rising edge of their clock that finds the
reset low and reopen from the second that finds it high, and ``descN_ready``
first rises from the 67th.
