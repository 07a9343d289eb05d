Remora-ACC specification
========================

Design
------

Remora-ACC is the attachment-circuit classifier of the carrier access ASIC. For
each frame received on the four 400 Gb/s access port groups the header parser
delivers a 128-bit descriptor. The classifier forms a key from the ingress port
and the frame's VLAN tags or inner MPLS label, looks the key up in a hashed
table of circuits, meters the frame with a color-aware two-rate three-color
marker after RFC 4115, and returns the descriptor unchanged with a 32-bit
result to forwarding. A lookup that misses, or that hits a punt entry, also
produces a punt record for the host queue manager.

The design has two levels. The classifier slice (``remora_slice``) is a
hardened partition that is placed four times (``u_slice0`` to ``u_slice3``),
once for each port group. The top (``remora_acc``) contains the four slices,
the register port target, the table-write engine that loads and reads the
tables of the slices, and the punt merge with its queue. Both levels run on the
core clock ``clk`` at 893 MHz. The register port runs on its own 100 MHz clock
``reg_clk``, which is asynchronous to the core.

Everything that is visible at the ports and registers is given in Remora-ACC
interface, including the time stamp format, the policer arithmetic, the refresh
rule and the behaviour of each reset. This specification describes how the
design is built and derives its sizes and margins.

Throughput
~~~~~~~~~~

A slice accepts one descriptor in every cycle, which is 893 M lookups/s. The
heaviest load that a port group can offer is a stream of 64-byte frames, each
with 20 bytes of preamble and inter-frame gap, or
400 Gb/s / (84 × 8 bit) = 595 M frames/s. The slice is therefore
893 / 595 = 1.5 times faster than the line, and a third of its input slots
(298 M/s) is spare.

Table operations and refresh bubbles take their input slots from this spare
third. A table operation needs at least one register transfer (its CMD write),
and a transfer takes at least four ``reg_clk`` periods, because its acknowledge
crosses a two-stage synchronizer when it rises and again when it falls. A table
operation therefore takes at most one input slot in 40 ns (36 cycles), less
than 3% of the slots, and a refresh bubble takes at most one slot in 256. Both
fit in the spare third with a wide margin. A clear holds the input for 256
consecutive cycles, 257 when a refresh bubble falls inside it, and is intended
for start-up.

Latency
~~~~~~~

A descriptor accepted in cycle ``c`` has its result presented in cycle
``c + 12`` (see the stage table below). The bound is 16 cycles, which leaves a
margin of 4 cycles. The 12 cycles already include the registered slice inputs
and outputs and the SRAM reads. The top adds no register between its ports and
a slice, and none of the margin is spent on the top-level wires from the notch
to the west edge.

Slice pipeline
--------------

A slice is one pipeline that never stalls. Descriptors, table operations from
the top and refresh bubbles share its input slot, and each operation moves
forward one stage per cycle. The descriptor itself waits in the output store,
and only the fields that later stages need (port, tags, pre-color, length, key
and store index) travel with the lookup. All slice inputs except ``res_ready``
and ``punt_ready`` are registered at the slice boundary, and all outputs come
from flip-flops. The top's wires therefore get nearly the whole cycle.

An operation accepted in cycle ``c`` is in stage ``s`` in cycle ``c + s``.

=====  ===================  ===================================================
stage  unit                 work
=====  ===================  ===================================================
0      input                descriptor, table operation or bubble enters the
                            input register at the end of the cycle
1      key builder          port mode read or written, key type chosen, 30-bit
                            key formed, descriptor written to its store entry
2      hashes               one CRC per way, bucket rows addressed, bucket
                            row written or read by a table operation
3      compare              bucket row of each way registered from its macro
4      compare and select   entries compared, first match selected and
                            registered
5      policer              time taken, state bank and configuration read,
                            pending refresh placed in a free slot
6      bank select          eight-way state select and two-way configuration
                            select registered
7      refill               elapsed time multiplied by each rate
8      refill               shift, add and clip at the bursts, bypass
                            candidate chosen
9      update loop          bypass select, bucket compares, color, token
                            subtraction
10     write back           new state written to its bank, result formed
11     output               result written to the store entry, table operation
                            answered on the readback bus
12     output               output register drives ``res_*``
=====  ===================  ===================================================

Key builder
~~~~~~~~~~~

The port mode table holds two bits for each of the 64 ports in flip-flops. In
stage 1 the key builder reads the mode of the descriptor's port and forms the
key type and key by the rules of Remora-ACC interface, Key. A port mode write
takes effect in stage 1, and the lookup in the next slot already uses the new
mode.

Hashes
~~~~~~

The bucket row of each way is an 8-bit CRC of the 32-bit word made of the key
type and the key (Remora-ACC interface, Hashes). The 32 steps of the CRC are
unrolled. Each row bit is then the XOR of a fixed subset of at most 32 input
bits and needs at most five levels of two-input XOR. The rows address the
bucket tables at the end of stage 2. A table operation on a bucket table uses
the macro's single port in the same stage, in the slot that a lookup would
otherwise use.

Compare and select
~~~~~~~~~~~~~~~~~~

Stage 3 registers the 128-bit row of each way as it leaves the macro. In stage
4 each of the four entries (six with three ways) is compared on its valid bit,
key type and key, and a priority select takes the first match in the search
order of Remora-ACC interface, Bucket entry. The selected entry's action,
service ID, policer index, police bit and trust bit are registered for the
policer.

Policer
~~~~~~~

Each slice meters 512 policers. The configuration of a policer is one row of a
fakeram_256x64 and its state is one row of a fakeregfile_64x64 state bank,
selected by the policer index as given in Remora-ACC interface, Memory map.

In stage 5 the policer index addresses the configuration macros and the state
bank, and the operation takes its time (bits 18:3 of the cycle counter). Stage
6 registers the selected configuration and state. Stage 7 multiplies the
elapsed time (16 bits) by the mantissa of each rate (12 bits). Stage 8 shifts
the 28-bit products by the exponents, drops the six low bits, adds the fills to
the token counts and clips the sums at the bursts. A fill of 2\ :sup:`24` or
more always clips, and the adder saturates instead of carrying the full 37-bit
fill. Stage 9 holds the update loop, and stage 10 writes the new state to its
bank and forms the result.

The time unit is 8 cycles. A state is read at the end of stage 5 and written
back at the end of stage 10, five cycles later, and 8 is the smallest power of
two above 5. A state forwarded from an update in flight is therefore at most
one time unit old, and its refill is either zero or the fill of one unit,
``((mantissa << exponent) + phase) >> 6``, which needs no wide multiplier. The
phase is ``((t - 1) * (mantissa << exponent)) mod 64`` for the update's time
``t``, a product of six bits by six, and is formed in stage 7. The bank read's
refill takes the phase of its own stamp in the same way, in the low six bits of
the adder that sums bucket and fill, so fills add up across updates as
Remora-ACC interface, Policer, Arithmetic gives them.

The update loop is one cycle. Its path starts at the update register and passes
the bypass select, the comparisons of both buckets against the frame length
(``L × 256``), the color decision and the subtraction, and it ends at the
update register again. The two refill cases of a forwarded state and both
bucket comparisons are computed side by side and selected late. The eight-way
bank select sits in stage 6, outside the loop.

State table operations and refreshes are updates like lookups. They pass
through the loop and its bypass, so that each update sees all earlier ones. A
written state takes the time of its own slot.

Bypass
~~~~~~

A lookup reads its state at the end of stage 5, and an earlier update is
written at the end of its own stage 10. An operation that follows another on
the same policer by 1 to 5 cycles therefore reads the bank before that update
has landed. At a distance of 5 the read and the write fall on the same edge,
for which the register file returns undefined data. The bypass keeps the last
10 − 5 = 5 updates (policer index, tc, te and stamp), which are the update
register and four older entries behind it.

In stage 8 a candidate is chosen from the refilled bank read and the matching
older entries, the youngest match first. In stage 9 the loop chooses between
the update register, when it holds the same policer, and that candidate.

Bank select
~~~~~~~~~~~

The memory release withdraws fakeregfile_128x64, on which the policer state was
planned. The state is rebanked on eight fakeregfile_64x64 at the same pipeline
latency. In stage 5 only the bank named by index bits 8:6 is read, at row index
bits 5:0. Stage 6 selects that bank's 64-bit output out of eight and registers
it. The rebanking therefore adds no stage and nothing to the loop. The write in
stage 10 enables only the addressed bank. The build removes the withdrawn macro
from the library set by script, so an instance of it stops synthesis and the
flow at both levels.

Refresh and initialisation
~~~~~~~~~~~~~~~~~~~~~~~~~~

Time stamps are 16 bits of 8-cycle units and wrap after
65,536 × 8 = 524,288 cycles (587 us). The elapsed time of an update can only be
judged if the state was updated less than one wrap earlier, and the design
keeps a deadline of half a wrap (262,144 cycles). A refresh request is raised
once in 256 cycles and refreshes the next policer in turn. The sweep covers the
512 policers in 512 × 256 = 131,072 cycles (147 us), a quarter of the wrap. A
request waits at most 256 cycles for a free stage-5 slot. After that the next
request forces a bubble, which reaches stage 5 five cycles later, so a refresh
is performed within 261 cycles of its request. Two refreshes of one policer are
then at most 131,072 + 261 = 131,333 cycles apart, and the deadline is met with
a margin of about 130,800 cycles.

The cycle counter is 19 bits wide and wraps with the stamps, which are its bits
18:3. A refresh request is raised in each cycle in which bits 7:0 of the
counter are zero, except the first cycle after the reset. Requests thus keep
their rate across the wrap. The slice keeps a count of pending requests, at
most two. A pending refresh takes the first stage-5 slot that holds no policer
operation. When a request is raised while the previous one was still pending at
the end of the cycle before, ``desc_ready`` is low in the request cycle and the
input slot carries a bubble. The decision is made one cycle ahead because
``desc_ready`` comes from a flip-flop. When a bubble and a table operation want
the same slot, the bubble takes it and the table operation takes the next slot.

A bubble is needed only when no stage-5 slot was free for 256 cycles. With a
descriptor offered in each cycle and all lookups policed, bubbles take one slot
in 256 and a slice delivers 996 results per 1,000 cycles. One miss, punt or
unpoliced hit in each 256 cycles leaves the refresh a free slot and restores
one result per cycle.

After a core reset the slice writes all 512 policer states full in its first
64 cycles, eight banks at once through their write ports, and raises
``desc_ready`` when the counter reads 64 (Remora-ACC interface, Policer). A
policer therefore starts with both buckets at their bursts, as RFC 4115
requires. A flag set at the end of the initialisation, not the counter value,
enables ``desc_ready``, so the initialisation is not repeated when the counter
wraps. A table operation that reaches the slice during the initialisation waits
in the table staging until it has ended.

Output stage
~~~~~~~~~~~~

The output store holds the descriptors of the lookups in flight. An entry is
taken when a descriptor is accepted, the descriptor is written into it in stage
1, and the result is added in stage 11. Each entry holds the descriptor
(128 bits), the result (32 bits) and the key type (2 bits). The punt record
rebuilds its key from the descriptor fields and the key type. Entries are used
in acceptance order, which keeps the results in order.

A lookup holds its entry from acceptance until the output register loads its
result at the end of stage 11. When forwarding is always ready, the lookups in
stages 0 to 11 hold entries at once, 12 in all. Because ``desc_ready`` comes
from a flip-flop, the free-entry decision is made a cycle ahead without the
entry that is freed in that cycle, and it needs one entry more, 13 in all. The
store has 16 entries, the next power of two, and a slice sustains one lookup
per cycle with three entries to spare. When forwarding holds results back the
store fills and ``desc_ready`` falls, while the pipeline itself keeps moving.

In stage 12 the output register drives ``res_valid``, ``res_desc`` and
``res_result``. ``res_ready`` is not registered. In the cycle in which it is
sampled it enables the clock gate of the output register and advances the read
pointer of the store, so a single cycle with ready low holds a result for one
cycle. Up to release 1.1 it drove the register's load enable instead (Clocks,
Changes after release 1.1).

When a result with action 2 is transferred, the slice builds its punt record
(Remora-ACC interface, Punt record) and writes it into the punt queue, which
holds 8 records. A record that finds the queue full is dropped, ``punt_drop``
is high for one cycle, and the sequence number advances all the same.
Forwarding never waits for the punt path. The queue sends each record as two
64-bit beats, and ``punt_ready`` acts in the cycle in which it is sampled, like
``res_ready``, on the clock gate of the beat register.

Top
---

Register target
~~~~~~~~~~~~~~~

The register target has a ``reg_clk`` side and a core side. Every register
port input is first taken into a ``reg_clk`` flip-flop, so the port's 5 ns
budget applies to an ordinary path. The registered request enters the core
domain through a two-stage synchronizer. The registered address, direction and
write data are not synchronized. They are loaded only in ``reg_clk`` cycles in
which ``rp_req`` is high, and the host keeps them unchanged then, so they hold
the present or the last transfer's words whenever the synchronized request can
start an access. The core side performs the access on the register map, or starts the
table-write engine on a CMD write, and raises its acknowledge when the access
has completed. The acknowledge returns through a two-stage synchronizer in the
``reg_clk`` domain and drives ``rp_ack`` from a flip-flop. The core side loads
the read data into its read data register before it raises the acknowledge and
keeps it unchanged until the next read. This register has no reset, so an
acknowledge that is already in the synchronizer at a core reset still returns
its own data. The ``reg_clk`` side copies it into ``rp_rdata`` at the edge at
which ``rp_ack`` rises, and ``rp_rdata`` is therefore stable while ``rp_ack``
is high.

A request that falls before its access has completed was dropped by the host at
a register port reset. The core side marks that access as abandoned, lets it
complete without an acknowledge, and only then starts the next request, so that
the completion of a long access (a table clear takes 256 row slots) cannot
answer a later request with its own read data.

A core reset clears the core side but not the request path. So that a transfer
whose ``rp_ack`` the host has seen is not performed again when the reset ends,
the ``reg_clk`` side marks the present request as acknowledged once ``rp_ack``
has risen for it. If the ``reg_clk`` copy of the core reset asserts while that
mark is set, the request is withheld from the synchronizer until ``rp_req``
falls. The copy asserts within three ``reg_clk`` edges of ``rst_n`` falling,
and the withheld request reaches the core two core cycles later, before the
core's reset of at least 40 ns and four ``reg_clk`` periods ends.

All paths between the two clock domains are constrained to a maximum delay of
one core period (1.120 ns). Held data then settles before the synchronized
qualifier that goes with it, which takes at least one full period of the
receiving clock.

The core side keeps a written flag for each of ADDR, MASK and ROW0 to ROW3, and
a core reset clears them. A command whose registers have not all been written
performs no operation and sets STATUS bit 0 (Remora-ACC interface, Register
map). This keeps a command that is held over a core reset from broadcasting a
zero row into tables that survive the reset.

Table-write engine
~~~~~~~~~~~~~~~~~~

On a CMD write the engine checks the written flags, the mask and the operation,
and then sends the operation to the slices that MASK selects, as five beats on
``tbl_valid`` and ``tbl_data`` in the same cycles for all of them. A slice
takes the operation into its next input slot and answers with four beats on
``rbk_valid`` and ``rbk_data`` when the operation reaches stage 11. For a read,
one slice is selected and its answer is loaded into RDATA0 to RDATA3. The
engine completes the register access when all selected slices have answered,
and it sends a slice no operation before that slice's previous answer has
ended. The buses are 32 bits wide because an operation arrives from the
register port at most once in 40 ns, while its five beats take 5.6 ns.

Punt merge and queue
~~~~~~~~~~~~~~~~~~~~

The punt merge is a round-robin arbiter over the punt buses of the four slices.
It takes both beats of a record from one slice, fills in the slice index in
bits 39:38 and writes the record into the top queue. Bits 63:55 of either beat
are 0 on every slice's bus (Remora-ACC interface, Punt record), so the merge
writes them as constants and leaves those slice pins unread. The queue holds 256
records in two fakeram_256x64 side by side, one for bits 63:0 and one for bits
127:64, with a shared address. Both macros have a single port. The queue is
written in even cycles and read in odd cycles, and the merge moves one record
in two cycles, 893 / 2 = 446 M records/s for the four slices together. The
queue's output register drives ``punt_valid`` and ``punt_data``, and
``punt_ready`` acts in the cycle in which it is sampled.

Against 4 × 893 M lookups/s the merge carries a punt share of 12.5%, and
against four port groups at 595 M frames/s a share of 18.75%. Bursts are
absorbed by the slice queues. A record reaches the merge four cycles after its
result is transferred (punt capture, queue write, beat register and grant), and
its entry in the slice queue is freed then. In a run of ``n`` consecutive
punting lookups the merge therefore frees no entry in the first four cycles. A
slice that punts alone is then served once in two cycles, so its queue of 8
holds about ``n - (n - 4) / 2`` records and fills after about 12. When all four
slices punt at once each is served once in 8 cycles, a queue holds about
``n - (n - 4) / 8`` records and fills after about 8. The top queue of 256
records covers a host stall of 512 cycles (573 ns) at the full merge rate, and
longer at a lower punt share. A record that cannot be queued is dropped in its
slice, counted in DROP0 to DROP3 and leaves a gap in the sequence numbers.

Memories
--------

=================  ===========  ======  =========  ===  ===================================
macro              size (um)    um²     per slice  top  use
=================  ===========  ======  =========  ===  ===================================
fakeram_256x128    16.72 × 84   1404.5  2          0    bucket table, one per way
fakeram_256x64     16.72 × 42   702.2   2          2    policer configuration (slice), punt
                                                        queue halves (top)
fakeregfile_64x64  8.36 × 28    234.1   8          0    policer state banks
=================  ===========  ======  =========  ===  ===================================

A slice has 12 macros and the top 2, 50 in all. The two fakeram types have one
port that reads or writes in a cycle, and the register file has one read and
one write port. The addresses and bank select bits are given in Remora-ACC
interface, Memory map. Each macro is instantiated through a wrapper module, and
the project has its own simulation model for each. The model of the register
file returns undefined data for a read and a write of one row on the same edge.
The macros' Liberty views are typical-only, and the macro timing figures in
this document are estimates with a 10% derate.

The number of hash ways, ``WAYS``, is the sizing parameter. Two ways are
planned and 2 to 3 are accepted. Each way adds one fakeram_256x128, a CRC and
two entry compares. At two ways a slice has 1,024 entries and holds about 850
circuits, since a key can only go into the four entries of its two buckets. A
third way adds 1,404.5 um² of macro, which is at least 2,700 um² of slice at
52%, raises H from 276 um to about 293 um and brings the block to 54 macros.

Clocks
------

===========  ===========  ============  =============  ====================================
clock        port         func period   shift period   domain
===========  ===========  ============  =============  ====================================
``clk``      ``clk``      1.120 ns      10 ns          slices, table-write engine, punt
                                                       merge, core side of the register
                                                       target
``reg_clk``  ``reg_clk``  10 ns         10 ns          ``reg_clk`` side of the register
                                                       target
===========  ===========  ============  =============  ====================================

The two clocks are asynchronous in the func mode. Clock gating uses integrated
clock-gating cells behind a wrapper module (``clock_gate``), and their test
enable is driven by ``scan_en``, which keeps all flip-flops clocked during
shift.

The clock root of ``clk`` is a BUFx24 beside the ``clk`` port, which stands on
the south edge under the top region. The root drives the register tree, which
the tree builder builds over the top region's registers alone, and a chain of
BUFx16f to the clock pin of each slice and of each port gate. The two queue
macros hang on the register tree, each through a buffer of its own fed like the
nearest leaf buffer. A slice has its clock pin on its north edge, among its
clock, reset and test pins, so the pin faces the north strip in the upper row
(R0) and the south strip in the lower row (MX). Each chain follows the planned
way of a top run from the top region along the strips to its pin, the upper
row's by the arm strip, with a buffer every 80 um, so that no clock wire crosses
a slice or a channel. The balance of the chains against the register tree is
given under Repeaters. ``reg_clk`` enters on the south edge as well, and its
tree stays in the top region.

Inside a slice, a BUFx12 at the clock pin and one more every 40 um drive the
wire to the root of the tree, which the tree builder builds with BUFx12. Each
clock gate is moved to the middle of the registers that it clocks and given the
ICGx4 drive. Each macro is clocked by a BUFx24 of its own at most 8 um from its
clock pins, fed like the nearest leaf buffer, and through a BUFx12 midway when
that leaf is more than 16 um away. A clock net with 8 or more buffer loads whose
estimate passes 44 ps gets a copy of its driver for the farther half of its
loads, because routing strings such loads one after another. Drivers of clock
nets whose pins still read over 50 ps at the tree step, or 45 ps before global
routing, get the BUFx24 drive. The slice's constraints limit the slew on clock
paths to 60 ps (``set_max_transition 60 -clock_path``).

Changes after release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The changes below follow the clean-checkout ``make signoff`` run of ``724dad4``
and are not in its layout. No clean-checkout run has signed them off yet.

- In the slice, the output store's result register (162 flip-flops) is clocked
  through four clock gates and the punt queue's beat register (64 flip-flops)
  through two, each gate for one part of the register, and ``res_ready`` or
  ``punt_ready`` drives their enables in place of load enables. The pointers of
  both queues carry one bit more than their index, so their difference is the
  count and a pop only advances the read pointer, and an output store entry's
  ready bit is cleared when the entry is allocated. A ready input then reaches
  only the gates' enables, the read pointer and the valid state behind it.
- In the top, the wide registers that load on an enable are clocked through
  the same ``clock_gate`` wrapper, with ``scan_en`` as test enable: ROW0 to
  ROW3 in the register block, the row read back in the table-write engine
  (RDATA0 to RDATA3), the output and skid registers of the punt queue, and the
  two record halves of the punt merge. They are 622 of the top's 1,068
  flip-flops, on nine gates.
- The top's constraints limit the slew on clock paths to 60 ps
  (``set_max_transition 60 -clock_path``), as the slice's do. The tree builder
  gives the gates a tree of their own beside the registers', and one buffer
  joins the two roots. The top's tree gets a repeater between the clock root
  and that buffer, a buffer at the ``reg_clk`` port, chain pieces of 60 um in
  place of 80 um to the slices and port gates, and copies of the driver on
  register-tree nets with 10 or more buffer loads over 40 um. The port gates
  aim 38 ps and the slices 27 ps after the registers' mean clock arrival at
  the tree step, since routing moves them earlier against the registers (run
  record "Top trials acc_40 and acc_42").

Resets
------

``rst_n`` and ``reg_rst_n`` are each sampled by a two-stage synchronizer in
their own domain, for assertion as well as release. All other flip-flops take
their reset synchronously, since ASAP7 scan flip-flops have no asynchronous
reset. A synchronized assertion also keeps the handshake outputs of the ports
synchronous to their clock, and a neighbour sees them change only at clock
edges.

When the synchronized core reset asserts, gate flip-flops in the top close the
ports. They gate ``descN_ready``, ``resN_valid`` and ``punt_valid``, and the
valid and ready inputs that the slices and the punt queue see. There is one
gate flip-flop for each slice's ports and one for the punt port, so that each
can be placed beside the pins it gates: a single flip-flop reaching ports on
three edges of the L missed setup by 265 ps after placement. A second
flip-flop, one cycle later, resets the core logic of the top and drives the
``rst_n`` input of each slice, which the slice registers at its boundary. The
logic behind the ports therefore enters reset after the ports have closed, one
cycle later in the top and two cycles later in the slices. A transfer either
completes before the ports close and is seen by both sides, or does not take
place. A ``reg_clk`` copy of the core reset, from a two-stage synchronizer in
the ``reg_clk`` domain, holds ``rp_ack`` low. A ``clk`` copy of ``reg_rst_n``
keeps the core from starting a new register access.

A core reset alone empties the slice pipelines and the punt path and clears the
counters, the register map with its written flags, and the core side of the
register target. The bucket tables, policer configurations and port modes are
kept, and the policer states are written full after the reset ends. A register
port reset alone clears the ``reg_clk`` side of the register target and nothing
else. The complete lists are given in Remora-ACC interface, Resets.

``rst_n`` can fall at any phase of ``reg_clk``. The first ``reg_clk`` edge
after the fall can sample it either way, and the two synchronizer stages add
two more edges, so the ``reg_clk`` copy of the core reset is asserted by the
third edge at the latest. One more edge is needed for the flip-flops that the
copy resets. ``rst_n`` must therefore stay low for 4 ``reg_clk`` periods, or
40 ns. In the ``clk`` domain the same count gives three edges to the
synchronized reset, one for the port gate, one for the reset of the top and one
for the boundary register of the slices, 6 × 1.120 = 6.7 ns, which the 40 ns
cover. ``reg_rst_n`` is synchronized in the same way in the ``reg_clk`` domain
and needs the same 4 periods (40 ns). Its ``clk`` copy is asserted within about
3.4 ns. A register acknowledge can still appear in the first three ``reg_clk``
cycles after ``rst_n`` falls, for an access that the core completed before its
reset.

With ``test_mode`` high both synchronizers are bypassed and the tester controls
the resets directly.

Modes and test
--------------

The design has two modes, func and shift, with the clock periods given under
Clocks. In func ``scan_en`` and ``test_mode`` are held low.

The design has full scan with eight chains in each slice and four in the top,
36 in all. Scan bits 8N to 8N+7 belong to slice N and bits 32 to 35 to the top.
The top's chains hold flip-flops of both clocks, and a chain that passes from
one clock to the other has a lockup latch at the crossing. No chain ends on the
first stage of a synchronizer.

Floorplan
---------

The block is an L inside a W × H rectangle with W = 2H. The header parser
occupies the north-east notch, which spans x = 1.2H to 2H and y = 0.5H to H.
This is the floorplan's second revision. The first put each slice's pins on its
east and west edges, so the buses of the west slices and the results of the
east slices met in the channels, and the routed top had 445 pins over the slew
limit on runs of 170 to 450 um with no row to cut them. The revision takes
every slice signal out of the channels.

===========  ====================  ===========  ======================================
region       x (um)                y (um)       content
===========  ====================  ===========  ======================================
u_slice0     29.808 to 189.648     169.056 up   slice, R0, pins facing the north strip
u_slice1     201.312 to 361.152    169.056 up   slice, R0, pins facing the north strip
u_slice2     29.808 to 189.648     25.920 up    slice, MX, pins facing the south strip
u_slice3     201.312 to 361.152    25.920 up    slice, MX, pins facing the south strip
north strip  0 to 1.2H             300.276 up   the upper row's buses, repeater rows
south strip  0 to 2H               0 to 25.920  the lower row's buses, repeater rows
west strip   0 to 29.808           between      results turning to the west edge
arm strip    361.152 to 1.2H       0.5H to H    the upper row's side buses going down
top region   361.692 to 395.982    25.920 to    fenced rows at about 52% with the
                                   157.140      register target, table-write
                                                engine, punt merge and its two
                                                macros, reset synchronizers and the
                                                register trees
===========  ====================  ===========  ======================================

The outline follows from the slice and the strips: H = 2 × 131.22 + 11.88 +
2 × 25.92 = 326.16 um (a multiple of two rows), W = 652.32 um, and the bounding
box is 212,761 um² against the ceiling of 220,000 um². 1.2H = 391.39 um holds
two slices, the vertical channel and 29.8 and 30.2 um for the west strip and
the arm strip. The slices' x positions are multiples of 0.432 um, the site
width and the M5 pitch together, so that their north-edge pins fall on the
top's M5 tracks. A slice that must grow grows in width, to at most about
164 um, which 1.2H still holds.

Slice size
~~~~~~~~~~

The standard-cell area of a slice was estimated from about 24,000 cells: about
6,000 scan flip-flops at 0.36 um² and 18,000 other cells at about 0.1 um², or
4,000 um². The first synthesis gave 26,904 cells and 3,700 um², and scan twins,
taps, the tree and repair add about 930 um². The macros add
2 × 16.72 × 84 + 2 × 16.72 × 42 + 8 × 8.36 × 28 = 6,086 um². Utilization is
counted as cells and macros over the region's area, as OpenROAD and sign-off
count it, so at 52% a slice needs 20,612 um². Its outline is 159.84 × 131.22 um
(20,974 um², under the ceiling of 21,600 um²), with the core 0.54 um inside,
so that the M1 and M2 rails stop short of the edge.

Top size
~~~~~~~~

The plan estimated the top at about 13,000 cells. Synthesis gave 5,519 cells
(1,067 flip-flops) and 43,465 um² including the two queue macros (the
synthesis of the clean-checkout ``make signoff`` run of ``8dc8f8e``, its
``synth_stat.txt``; sign-off counts 5,513 cells), by unit:

=====================  =====  ============  ==========================================
unit                   cells  flip-flops    what the flip-flops hold
=====================  =====  ============  ==========================================
``u_registers``        1,712  285           ADDR, MASK, ROW0 to ROW3, STATUS, the
                                            written flags, DROP0 to DROP3
``u_punt_fifo``        1,281  285           two output beats, pointers and count; the
                                            256 records are in the two macros
``u_table_engine``     1,135  185           RDATA0 to RDATA3 (the row read back), the
                                            beat count and each slice's answer state
``u_punt_merge``         702  118           one record from the selected slice, less
                                            the constant bits, and the round-robin state
``u_reg_target``         588  168           the registered request on ``reg_clk``, its
                                            two synchronizers and the read data
resets, gates, glue      101  26            four reset synchronizers, nine port gates
=====================  =====  ============  ==========================================

The function needs no more. The 256-record punt queue, the only large store of
the top, is held in the two macros, so only its pointers and output beats are
flip-flops. The register map holds 17 words, the table-write engine handles one
operation at a time over 32-bit buses, and the merge moves one record in two
cycles, so none of them keeps more than one transfer in flight. The estimate of
13,000 matched a queue of flip-flops or a wider table bus, which this design
does not use. Placement adds the repeaters of the slices' runs (about 3,700
BUFx12f in acc_31), which serve wiring, not function, and are counted apart.

The top's own logic came to about 5,700 cells and 2,225 um² with its two
fakeram_256x64. The floorplan sizes the fenced region at 49% of the top's
synthesized cells and its macros, because the repair buffers that placement
leaves in it join it, and the clock trees and hold buffers come on top. In the
clean-checkout ``make signoff`` run of ``724dad4`` that gave 34.29 um beside
``u_slice3``, as tall as a slice (4,500 um²), at 51.8% after placement and 53.7%
at the end. The rest of the quadrant under the notch holds no logic except the
repeaters on the descriptor path of slices 2 and 3. It carries routing and the
power grid, and its rows hold only fill and decap.

Channels and strips
~~~~~~~~~~~~~~~~~~~

A horizontal channel at y = 0.5H (11.92 um) and a vertical channel at x = 0.6H
(11.66 um) separate the slices. They hold the power grid and no rows or cells,
and global routing gives them no capacity for top signals, so no slice signal
enters them. No top signal wire crosses a slice: the slices close M1 to M6
over themselves, and global routing gives M7 over them no capacity.

The strips are sized at their busiest section, the north strip over the east end
of ``u_slice1``, beside the arm strip. Every east-bound net of both upper slices
passes there, and slice 1's descriptors enter: two descriptor buses (2 × 130),
two punt buses (2 × 68), two readback buses (2 × 33), the table broadcast to
each slice (2 × 33), slice 1's 16 chain ends and the branches of the clock-free
controls, about 550 nets. M4 and M6 give 20.8 and 15.6 tracks per um, 36.5 in
all. Kept to 60% of them, with M2 left to the repeater rows and short hops, the
section needs 550 / (0.6 × 36.5) = 25.1 um, so the north and south strips are
25.92 um (96 rows) and run at 58% there. The north strip is 25.88 um wide as
built (top floorplan check of the clean-checkout ``make signoff`` run of
``724dad4``), because the upper slices' y position falls on the M4 pitch. The
south strip beside the top region carries the same buses of the lower row. The
arm strip carries the upper row's side buses and slice 1's chain ends down,
about 290 nets on M3, M5 and M7 (64.2 tracks per um), and needs 7.5 um at 60%;
it is as wide as 1.2H leaves it, 30.24 um.

Repeaters
~~~~~~~~~

Every top run from a slice pin follows a planned way from its pin into the
strip that the pin faces, along the strips and down the west strip, the arm
strip, or (lower row) up from the south strip to its far end. A net that the
top drives to several slices (the table broadcast, the slices' reset, scan
enable and test mode) first gets a buffer beside its driver for each slice, so
that each slice's run is a two-pin net, and the net that closes the port gates
gets a branch for each gate. A script finds these nets by query and cuts each
way every 110 um at the nearest point with rows, by a BUFx12f.

The piece follows from the measured wire RC. In a full strip a wire gathers
about 0.23 to 0.25 fF/um, mostly coupling, and the 320 ps slew limit at the
slow corner is reached after about 130 um of M2, 200 um of M4 or M5 and 260 um
of M6 or M7, whatever drives it. A piece of 110 um stays within the limit on
any layer that the router picks, M2 included, with about 15% to spare, and the
pieces are short enough that no leg down the arm strip needs a layer rule.

The tree builder builds the register tree of the top region alone. Each slice's
clock pin and each port gate's clock pin gets a chain of its own along the same
way, a BUFx16f every 80 um, fed from the clock root, a BUFx24 beside the clock
port, so that no clock wire passes over a slice. The port budgets count from the
mean clock arrival over every register of the block, and the slices hold 96% of
them, so the tree balances to the slices. A slice's registers are clocked at its
pin's arrival plus their mean latency inside the slice, which its views give
(302 ps at SS for run 30). The slices are first padded with BUFx4 at their clock
pins to within 10 ps of the latest, so that every slice's ports count from the
same arrival; then the register tree gets BUFx4 delay buffers ahead of its root
until its mean is within 12 ps of the slices' mean, the last one only if it
brings the registers nearer. Each port gate's chain starts at the delay buffer's
net whose arrival brings the gate nearest that mean, through a BUFx4 of its own
at that tap, so that the gates do not slow the delay buffers (run record "Clock
balance of the top against the slices"). Last, the tree is legalized and
measured again, and each slice or gate that is clocked more than 2 ps ahead of
its target gets buffers in front of its clock pin, one at a time: each step
tries one of each size from BUFx2 to BUFx12f and keeps the one that brings the
pin nearest the target, if any does (run record "Clock trim after
legalization"). The target is the registers' mean plus 2.3 ps for each 80 um
piece of the sink's chain (routing ran the chains faster than the estimate),
plus 8 ps for a port gate (the middle of the port-skew window, which sign-off
judges on the early, derated arrival) or 15 ps for a slice (in the clean run of
``8dc8f8e`` the flat mean stood 37 ps ahead of the top's registers, and a slice
at the mean missed its ready input's setup).

Pins
~~~~

Every signal pin of a slice is on its north edge, on M5, grouped west to east in
stretches: results (162 pins within x = 1.0 to 46.4 um), clock, reset and test
(20, to 54.4 um), punt, table and readback (134, to 102.3 um), and descriptors
(130, 105.5 to 158.9 um). The pin placer packs each group inside its stretch,
and in the clean-checkout ``make signoff`` run of ``724dad4`` the clock pin
stands at x = 52.7 um. In the top the upper row stands R0 and the lower row MX,
so each slice's pins face the strip along its die edge.

The block's ports stand 0.24 um apart. Each group is in the order of the slice
pins that it reaches, so that the runs of a group turn as nested L shapes.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - ports
     - edge
     - place
   * - ``res0_*``, ``res1_*``
     - west, M4
     - 324 ports from the north-west corner down (y = 247.9 to 325.7 um),
       reached west along the north strip and down the west strip
   * - ``res2_*``, ``res3_*``
     - west, M4
     - 324 ports from the south-west corner up (y = 0.5 to 78.3 um), reached
       west along the south strip and up the west strip
   * - ``desc0_*``, ``desc1_*``
     - notch's west face, M4
     - 260 ports from its north end down (y = 263.3 to 325.7 um), to the
       slices west along the north strip
   * - ``desc2_*``, ``desc3_*``
     - notch's south face, M5
     - 260 ports from 2 um east of the top region, down through the quadrant's
       descriptor band to the south strip and west along it
   * - slice chain ends
     - south, M5
     - slice 0's under the west strip, slices 2 and 3 under their own pins,
       slice 1's at the top region's west edge, reached down the arm strip
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, the top's chain ends,
       ``punt_*``, ``reg_clk``, ``reg_rst_n``, ``rp_*``
     - south, M5
     - under the top region, after slice 1's chain ends

The gate flip-flop and AND gates of each group of handshake ports
(``descN_ready`` and ``descN_valid``, ``resN_valid`` and ``resN_ready``,
``punt_valid`` and ``punt_ready``) stand beside the middle port of their group,
with the port buffers. There are nine gates, one for each slice's descriptor
ports, one for its result ports, and one for punt. A gate in the fenced region
would turn a result run of about 275 um into one of about 1,000 um.

Inside a slice
~~~~~~~~~~~~~~

Data flows from east to west along the north side. The input register, key
builder, hashes and table staging sit at the north-east, under the descriptor
pins. The two bucket tables stand side by side at the north, one R0 and one MY,
with the compare logic between them, and the two configuration macros stand
under them. The eight state banks stand in facing pairs, two banks high, around
the policer update logic, with the punt queue and table port above them by
their pins. The output store is at the north-west, under the result pins.
Macros are placed R0 or MY, not R90. The floorplan script finds them by query
and sets their orientations and keep-outs.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

A slice uses M1 to M6 for signals and supplies and has its supply pins on M6.
The top routes signals on M1 to M7. M8 and M9 carry the top's power mesh, which
is fed from bumps given as the top's power sources and reaches the supply pins
of the slices through via stacks. M8 and M9 carry nothing else, so each has a
1.6 um strap of each supply every 5.4 um (the deck allows straps of at most
2 um and wants 1 um between wide ones). M7 has a 0.544 um strap of each supply
every 10.8 um, also over the slices. The bumps of each supply stand 50 um
apart, VDD and VSS in alternate columns 25 um apart, on 16 um pads.

The slices' supply pins are their M6 straps. The static analysis loads a
macro at the centre of each of its supply pin shapes, so the slice's abstract
gives each strap as abutting segments of 10.8 um; given whole, each slice's
73 mW entered the top's grid on one column through its middle, and the top
read 5.5% of drop there (acc_20).

Power
-----

The SRAM power is assumed at 3.0 mW for a fakeram_256x128, 2.0 mW for a
fakeram_256x64 and 1.2 mW for a fakeregfile_64x64. A slice then takes
2 × 3.0 + 2 × 2.0 + 8 × 1.2 = 19.6 mW, the top 2 × 2.0 = 4.0 mW, and the block
4 × 19.6 + 4.0 = 82.4 mW. The standard-cell power comes from the activity of
the sustained testbench run.

The static IR drop limit is 3% of each rail. The drops of the two levels add,
so the limit is shared as 1% inside a slice and 2% in the top.

Timing budgets
--------------

The slow corner is SS at 0.63 V and 100 C, and the fast corner is FF, both with
5% OCV. The setup uncertainty is 35 ps and the hold uncertainty 8 ps. The
budgets below take the setup time (25 ps) and clock-to-output delay (55 ps) of
SDFHx1 at the slow corner from its Liberty view.

.. list-table::
   :header-rows: 1
   :widths: 45 30 15

   * - path
     - arithmetic (ps)
     - budget
   * - ``descN_data`` port to the slice input register
     - 1,120 − 500 − 35 − 25
     - 560 ps
   * - slice ``desc_ready`` flip-flop to the ``descN_ready`` port
     - 1,120 − 500 − 35 − 55
     - 530 ps
   * - ``resN_ready`` port to the output enable of the slice
     - 1,120 − 450 − 35 − 25
     - 610 ps
   * - slice output register to the ``resN_*`` ports
     - 1,120 − 450 − 35 − 55
     - 580 ps
   * - ``punt_ready`` port to the output enable of the queue
     - 1,120 − 560 − 35 − 25
     - 500 ps
   * - punt output register to the ``punt_*`` ports
     - 1,120 − 560 − 35 − 55
     - 470 ps
   * - register port, against ``reg_clk``
     - 10,000 − 5,000 − 35
     - 4.9 ns
   * - any path between ``clk`` and ``reg_clk``
     - maximum delay
     - 1.120 ns
   * - macro read to the first register (estimate)
     - 1,120 − 35 − 240 − 25
     - 820 ps
   * - policer loop, logic and wire
     - 1,120 − 35 − 55 − 25
     - 1,005 ps

The port budgets cover the buffers and up to 0.9H of wire. The macro read takes
218 ps in the typical-only view, or 240 ps with the 10% derate. LVT is the main
threshold voltage, and SLVT is kept to at most 25% of the cells.

Status
------

The RTL was frozen at commit ``8fb2bed`` up to release 1.1. Release 1.2 changes
it in two places (Clocks, Changes after release 1.1): the output registers of
the slice's output store and punt queue load on clock gates, to give the ready
inputs a setup margin that routing cannot take away, and the top's wide
registers are clock gated. Later changes to a level are made as ECOs on its
routed database, and the RTL changes only for a fault that a test shows. Two
such faults changed the register target (Register target) and the policer's
fill (Policer) after release 1.1.

The sizes above were estimates. Synthesis gave 26,904 cells for a slice, and the
outline that follows from it at 52% is 159.84 × 131.22 um (50.4% at placement
and 53.8% at the end in the clean-checkout ``make signoff`` run of ``724dad4``).
With the strips of the second floorplan revision that sets H = 326.16 um and W =
652.32 um. The L covers 170,209 um² of the 212,761 um² bounding box, and the
notch 42,552 um². The top's fenced region runs from x = 361.692 to 395.982 um
and from y = 25.920 to 157.140 um, 4,500 um² at 51.8% after placement in that
run. The macro timing still rests on the typical-only SRAM views, so every
figure that contains a macro path is an estimate.