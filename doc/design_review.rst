Remora-ACC design review
========================

The plan was read against the requirements before design work began, and
concrete cases were worked through it step by step: area and pin counts against
the floorplan, timing budgets across the boundaries, clocks, resets and the
hazards of the pipeline. Each fault that could be shown with a failing case is
kept below with its severity, the fix now in the specification and the test or
run that covers it. No requirement was relaxed. A later change to the
architecture is to be reviewed the same way before it is built. Rows R19 to R23
come from such a reading of the second floorplan revision, whose cases were
worked by arithmetic from the requirements and the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A state is read at the end of stage 5 and written at the end of stage
       10, so a single update register misses updates 2 to 5 cycles ahead. With
       Tc = 1,500 bytes, two green 1,000-byte frames 3 cycles apart on one
       policer are both marked green, where RFC 4115 marks the second red.
     - high
     - A bypass of the last five updates, the youngest match winning. The
       register file model returns undefined data for a read and a write of
       one row on the same edge, so the bypass must cover that case.
     - ``+test=policer``, frame pairs on one policer at distances 1 to 7,
       bit for bit against the model. A mutant in the bypass compare must be
       caught.
   * - R2
     - With ``res_ready`` registered, one cycle of ready low makes the slice
       advance on the stale value and lose a result, and ready low then high
       repeats one. A registered ``punt_ready`` loses or repeats punt beats.
     - high
     - ``res_ready`` and ``punt_ready`` drive the load enable and the read
       pointer in the cycle in which they are sampled. The path has its own
       budget of 610 ps.
     - ``+test=ready``, random ready on every result port and the punt port,
       including single-cycle drops. The path is reported in flat timing.
   * - R3
     - Punt records backpressured through the in-order store delay forwarding.
       Four slices punting in one cycle delay slice 3 by 6 cycles (latency 18),
       a 5% punt share gives 936 lookups per 1,000 cycles, and a host that
       stalls ``punt_ready`` stops all four slices.
     - high
     - A punt queue of 8 records in each slice after its store. A record that
       finds it full is dropped and counted, and ``desc_ready`` depends only on
       forwarding and the store.
     - ``+test=workload`` with a punt share and the host ready (no drops, 1,000
       lookups per 1,000 cycles, latency at most 16). ``+test=storm`` with the
       host stalled (forwarding goes on, drop counters equal the model's).
   * - R4
     - A 24-bit stamp in 8-cycle units wraps after about 150 ms. A policer idle
       for one wrap plus 5 ms is refilled for 5 ms only, so frames that RFC
       4115 marks green are marked yellow or red. A core reset restarts the
       counter under stamps that survive in the banks.
     - high
     - A refresh sweep passes every policer through the loop every 131,072
       cycles, in free slots and by a forced bubble only at its deadline, with
       16-bit stamps that wrap every 587 us. Every state write takes the time
       of its slot, and the states are initialised after a core reset (R11).
     - ``+test=refresh`` (refresh rate and the state that each refresh
       leaves) and ``tests/test_model.py`` (idle periods longer than the wrap).
   * - R5
     - A host read of a policer 2 cycles after a lookup on it returns the state
       from before the lookup. A host-written old stamp makes the color depend
       on whether the next frame takes its state from the bypass or the bank.
     - medium
     - State reads and writes pass through the update loop and its bypass, and
       a written state takes the time of its slot.
     - ``+test=state``, a state write followed by lookups at distances 1 to 7,
       and a lookup followed by a state read at distances 1 to 7, against the
       model.
   * - R6
     - The core sets the read data and its acknowledge, and ``rst_n`` falls
       alone while the acknowledge is in the ``reg_clk`` synchronizer.
       ``rp_ack`` then rises with ``rp_rdata`` = 0 from logic in reset.
     - medium
     - ``rp_ack`` is held low while a ``reg_clk`` copy of the core reset is
       asserted. A transfer not yet acknowledged and still requested when the
       reset ends is performed then (see R24 for one already acknowledged).
     - ``+test=reset_min`` and ``+test=reset_mid``, a core reset of minimum
       length started in each ``reg_clk`` cycle of a read and of a write. No
       acknowledge during the reset, correct data after it.
   * - R7
     - ``rst_n`` falls at once, but the synchronous resets act two to three
       cycles later. ``descN_ready`` stays high meanwhile, and descriptors are
       accepted and lost.
     - medium
     - The ports are closed when the synchronized reset asserts, before the
       logic behind them enters reset (see R13).
     - ``+test=reset_desc``, ``rst_n`` asserted in mid-traffic at each phase
       of a transfer. No transfer completes after the ports close.
   * - R8
     - Two 84 um bucket tables stacked need 168 um, and a slice at 52% is
       about 126 um tall. Growing the slice to 168 um at the same proportions
       drops its utilization below 30%.
     - high
     - The tables stand side by side (R0 and MY) facing the compare logic,
       and the state banks stand in facing pairs two banks high.
     - The slice floorplan and placement run, with
       ``scripts/check_floorplan.py`` holding macro orientations and
       keep-outs.
   * - R9
     - The quadrant under the notch is 0.4H², about 30,500 um², against about
       3,000 um² of top content, or 10% where the target is 52%.
     - medium
     - The top's rows are a fenced strip sized to 52% (about 46 um wide)
       against ``u_slice3``. The rest of the quadrant carries routing and the
       power grid, with fill and decap only.
     - The top's placement, with the utilization check.
   * - R10
     - The first floorplan put each slice's pins on its east and west edges,
       so the results of the east slices and the buses of the west slices met
       in the channels. The routed top (acc_22, and make signoff at
       ``8034467``) showed the fix below to be wrong: about 860 east-west runs
       of 170 to 450 um shared 24 um of channel and strips with no row to cut
       them, and 445 pins were over the slew limit (R18).
     - high
     - Second floorplan revision: every slice pin on the slice's north edge,
       the lower row mirrored (MX) so that every slice's pins face the strip
       along its die edge, strips of 26 um with repeater rows, and channels
       that carry no slice signal. Global routing gives the channels no
       capacity for top signals.
     - The revised top's global route and its congestion map, its slew
       estimate, and slew and capacitance in sign-off.
   * - R11
     - Policers started with empty buckets after a core reset, but RFC 4115
       starts them full (Tc(0) = CBS, Te(0) = EBS). A 10 Mb/s policer with a
       10,000-byte burst marks conforming 1,500-byte frames red for 1.2 ms
       after the reset.
     - medium
     - The states are written to all ones after a core reset and clipped to
       the configured bursts at every update. The host must write a policer's
       state after it first configures the policer.
     - ``tests/test_model.py`` and ``+test=reset_mid``, results after the
       reset.
   * - R12
     - A table command held over a core reset (``rp_req`` high, the reset
       before the acknowledge) broadcasts a zero row, because the reset
       cleared the row registers, and erases circuits in tables that must
       survive the reset. A reset between row writes mixes zeros with new
       words in the same way.
     - high
     - A written flag for each of ADDR, MASK and ROW0 to ROW3, cleared by a
       core reset. A command with a needed flag missing performs no operation
       and sets STATUS bit 0. A row, port mode or configuration is written in
       one slot, so a table operation cut by a core reset leaves each that it
       targets in a slice either old or new, never mixed.
     - ``+test=reset_cmd``: a minimum-length core reset swept across a table
       write command in quarter ``reg_clk`` steps (every slice keeps the old
       or the new row, and STATUS bit 0 shows a repeated command), and resets
       between row-register writes (no operation, STATUS bit 0).
   * - R13
     - Gating ``descN_ready``, ``resN_valid`` and ``punt_valid`` with the
       asynchronously asserted reset changes synchronous handshake outputs
       between edges. The neighbour's flip-flops can disagree on whether a
       transfer took place and stay corrupted.
     - high
     - The reset assertion is synchronized too. The port outputs are gated by
       a flip-flop, and the logic behind a port enters reset only after its
       gate has closed (one cycle later in the top, two in the slices).
     - ``+test=reset_desc`` (the ports stay closed from the third edge after
       ``rst_n`` falls to the fourth after it rises) and the four-state reset
       simulation ``scripts/reset_sim.py`` (no control output unknown after
       reset, on the RTL and on the synthesized netlists). The gate flip-flops
       are now one for each port group, so that each sits beside its ports.
       An early opening of a gate alone cannot be seen at the ports, because
       the logic behind it is still in reset.
   * - R14
     - The read data register, cleared by a core reset, can still be sampled
       on the ``reg_clk`` side for an acknowledge already in its
       synchronizer.
     - medium
     - The read data register keeps its value through a core reset, and
       ``rp_ack`` is held low once the ``reg_clk`` copy of the core reset
       asserts.
     - ``+test=reset_min``.
   * - R15
     - Refresh requests fall on nonzero multiples of 256 of the cycle counter,
       whose width was not fixed. An RTL with a 19-bit counter skips the
       request at cycle 524,288, and one that starts its initialisation from
       the counter value writes every state full again and lowers
       ``desc_ready`` 587 us after the reset. A model with a wider counter
       then differs in the bubble at the wrap.
     - low
     - The counter is 19 bits. A request is raised whenever bits 7:0 are
       zero, from the end of the initialisation on and across the wrap, and a
       flag set at the end of the initialisation enables ``desc_ready``.
     - ``+test=wrap`` (``make bench-wrap``), policed lookups every cycle
       across the wrap at cycle 524,224: every request carries its bubble,
       the one at the wrap included, ``desc_ready`` falls nowhere else, and
       the refreshed states read back exactly as the model gives them.
   * - R16
     - A configuration write on policer p waits for the input slot in the
       cycle in which a forced refresh bubble is due for p. The order of the
       two is not fixed, so the model and the RTL can refill p at its old or
       its new rate, up to 147 us of fill, until the host writes the state.
     - low
     - The bubble takes the slot and the table operation takes the next one.
     - ``+test=refresh_ops``, configuration, state and bucket writes timed
       from 3 cycles before to 3 cycles after 21 request cycles, with the
       refreshed policer read back and looked up, exact against the model.
   * - R17
     - A refresh performed in its request cycle, followed by one that waits
       256 cycles and then 5 more for the forced bubble to reach stage 5,
       leaves 131,333 cycles between two refreshes of one policer, 5 beyond the
       131,328 that the interface manual states.
     - low
     - None in the design, since the deadline is 262,144 cycles. The
       interface manual now states 131,333 cycles.
     - ``+test=refresh`` checks the bubble in every request cycle of a
       saturated stretch.
   * - R18
     - Found on the routed top (acc_21), not in the first review: the plan
       held that runs of up to 0.9H on M4 to M7 need no repeater. In a
       channel full of parallel runs a wire gathers about 0.25 fF/um, mostly
       coupling, and 199 um of M4 reached 329 ps of slew at the slow corner
       against 320 ps. The real runs were 200 to 450 um, since the results of
       slices 1 and 3 and slice 2's side buses turn through two channels, and
       444 pins were over the limit, the worst at 1.06 ns.
     - high
     - The channels stay plain. The results of slices 1 and 3 run along the
       north and south strips to the west edge's corner quarters, and slice
       2's side buses along the south strip, cut by BUFx12f repeaters in the
       strips into pieces of at most 170 um. M2 and M3 get no capacity in the
       channels and 40% of M2 in those strips. Slice 0's punt, table and
       readback runs cross no strip and stay uncut.
     - The top's sign-off slew and capacitance check, and the flat timing
       check.
   * - R19
     - The strips were sized at their middle (427 wires), but the busiest
       section is the north strip's east end beside the arm strip, where every
       east-bound bus of both upper slices passes: two descriptor buses, two
       punt buses, two readback buses and the table broadcast, about 530
       wires. At 60% of the M4 and M6 tracks that needs 24 to 26 um, and the
       south strip beside the top region is alike.
     - high
     - Both strips are sized at that section to 25.92 um, and the bounding box
       is held to 220,000 um² (H at most about 331 um).
     - The derivation in the specification (Floorplan), and the revised top's
       global route without overflow, its congestion map read at the strips'
       east ends.
   * - R20
     - One gate flip-flop for each slice closed both its descriptor and its
       result ports. In the fenced region it made the run from the slice pin
       to the gate and back to a port about 1,000 um long, 700 to 760 ps
       against about 494 ps for ``res0_valid``.
     - high
     - Each slice has one gate flip-flop for its descriptor ports and one for
       its result ports (nine in all, with punt), each placed beside the
       middle port of its group with the port buffers. The core reset reaches
       each gate on a branch of its own along the strips.
     - Output and input budgets at SS in sign-off, flat timing on the
       handshake ports, and the floorplan check of each gate's distance to its
       ports.
   * - R21
     - A 150 to 159 um M3 leg down the arm strip (about 5.8 kOhm and 38 fF)
       gives 370 to 505 ps of slew against 320 ps. A piece rule for M4 to M7
       alone does not cover it.
     - medium
     - Repeaters stand on every run at most 110 um apart along the planned
       way, whatever layer the router picks, which keeps an M2 or M3 piece
       within the 320 ps limit.
     - Sign-off slew at every corner, and the repeater script's count of runs
       and longest way.
   * - R22
     - An M7 leg over ``u_slice1`` ends in the plain horizontal channel with
       no row for a repeater; carried on over ``u_slice3`` it is at least
       274 um of M7, 380 to 519 ps of slew.
     - medium
     - No top signal crosses a slice. Global routing gives M7 over the slices
       no capacity, and the arm strip carries every leg.
     - The revised top's global route: no top signal wire over a slice.
   * - R23
     - A slice grown to 21,600 um² at its present aspect is 162.2 x 133.2 um,
       which raises H and takes the bounding box over its ceiling.
     - low
     - A slice that must grow grows in width, to about 164 um. The slice stays
       at 159.84 x 131.22 um (20,974 um²).
     - The die-area goals of sign-off at both levels.
   * - R24
     - The host reads ROW0, sees ``rp_ack``, and still holds ``rp_req`` when a
       minimum core reset starts. The core side is cleared, but the request
       path is not, so the core reads ROW0 again when its reset ends. That
       acknowledge reaches ``rp_ack`` after the host has lowered ``rp_req``
       and raised it for a read of ID, which then returns 0. Lines that the
       host drives after lowering ``rp_req`` can also be taken by that access.
     - high
     - The ``reg_clk`` side withholds a request whose acknowledge it has given
       from the core once the core reset is seen, until ``rp_req`` falls. The
       port lines are sampled only while ``rp_req`` is high.
     - ``+test=reset_held`` (``make bench-reset``), a held read, register
       write and table command met by a core reset in each cycle from the
       acknowledge on, with ``rp_req`` lowered in each ``reg_clk`` cycle
       around the reset's end.
   * - R25
     - A fill truncated to 1/256 byte at each update loses the remainder when
       the state is stamped. A policer updated in every unit gets
       ``((m << e) >> 6) / 256`` byte a unit, nothing below about 3.5 Mbit/s,
       and red or refreshed updates lower a circuit's rate.
     - high
     - The fill is ``(t * r) >> 6`` less ``(stamp * r) >> 6``, so the
       remainder carries over in the stamp and fills add up (Remora-ACC
       interface, Policer, Arithmetic). The state format is unchanged.
     - ``+test=meter`` (``make bench-meter``), three phases of 1,000,000
       cycles on one policer and a color-blind circuit below 3.5 Mbit/s,
       against an exact RFC 4115 meter.

Results
-------

The runs named above were made on the RTL of commit ``f3dac67``, the bench runs
by ``signoff run --only bench`` and ``make bench-wrap``. The frozen RTL of commit
``8fb2bed`` differs from it only in when the slice's assertions start.

======  ==============================================================================
id      what the run showed
======  ==============================================================================
R1      ``policer``: 3,475 lookups on pairs and trains at distances 1 to 7, every
        result and accept cycle as the model gives it. The generator counts 734,
        600, 521, 412 and 215 results that a bypass of depth 0 to 4 would change,
        so each depth is exercised. No mutant of the sign-off draws fell in the
        bypass compare, so that part of the row is not shown.
R2      ``ready``: 2,800 lookups and 441 punt records under random ready with
        single-cycle drops, none lost or repeated. The ready paths are timed
        by the flat timing check (see the run table).
R3      ``workload``: 1,000 lookups per 1,000 cycles and at most 12 cycles of
        latency with 349 punt records. ``storm``: 5,200 cycles of back-to-back
        lookups while the host stalls, drop counters equal to the model's.
R4      ``refresh``: 28 request cycles checked over 8,434 cycles of saturated
        lookups, and 104 refill and 12 counter probes exact. ``tests/test_model.py``
        passes its idle periods past the stamp wrap.
R5      ``state``: the written state turns green frames red from the right
        lookup on, and the counted state reads land as the model gives them.
R6      ``reset_min``: 40 resets swept across a read and 40 across a write, no
        acknowledge during a reset, the data right after it.
R7      ``reset_desc``: 8 resets across the phases of a transfer, no transfer
        completes after the ports close.
R8      The slice's floorplan check: both tables side by side (R0 and MY), the
        banks in facing pairs, 50.4% utilization at placement (run 05).
R9      The top floorplan check: the fenced region 34.72 x 130.95 um against
        ``u_slice3`` at 49.8% utilization (acc_22), fill and decap only in the
        rest of the quadrant; 36.0% of the region's rows outside the queue
        macros' keep-outs after routing.
R10     First floorplan: global route of acc_19 and acc_22 without overflow, but
        444 and 361 pins over the slew limit (R18). Second floorplan: acc_30 and
        acc_31 route globally without overflow with the channels closed to top
        signals, and acc_31's estimate with the coupling of a full strip has no
        pin over the slew limit (``runs/acc_30_revision.rst``).
R11     ``reset_mid``: policed results after each reset as the model gives them
        with full buckets.
R12     ``reset_cmd``: 48 resets across a table write command and resets between
        row writes, no slice left with a mixed or zero row.
R13     ``reset_desc`` and the four-state reset simulation: ports closed from the
        third edge and reopened from the fourth, no control output unknown on the
        RTL and on the netlists of both levels.
R14     ``reset_min``: no read data cleared under an acknowledge in flight.
R15     ``wrap``: bubbles at every request from 523,200 to 525,504, the wrap
        included, and the ten refreshed states exact.
R16     ``refresh_ops``: at offset 0 the bubble takes the request cycle and the
        operation the next one. Moved one slot ahead, the configuration writes
        would change one of the two state reads and 7 lookup results, so the
        order is observed.
R17     ``refresh``: a bubble in every request cycle of the saturated stretch.
R18     acc_22, with slice 2's side buses cut in the south strip: 361 pins
        over the slew limit, setup -45.9 ps and output setup -42.6 ps at SS.
        acc_23, with the results of slices 1 and 3 also sent along the north
        and south strips and cut there: 144 pins over, but slice 1's results
        miss setup by up to 149.9 ps, one piece having been routed round the
        congested top of the vertical channel in 460 um. Open.
R19     acc_31's global route: no overflow. Read from its guides, the north
        strip over the east end of ``u_slice1`` uses 52% of its M4 and 45% of its
        M6 tracks, the south strip beside the top region 46% and 48%, the north
        strip's middle 42% and 38%.
R20     acc_31's placement: the nine gates stand 1 to 3 um from the nearest port
        of their group (top floorplan check, 56 of 56). The budgets at SS are
        in the top's sign-off.
R21     acc_31: 1,503 of 1,780 slice runs cut by 3,733 repeaters (acc_30 first:
        1,295 by 3,214), longest planned way 626.5 um; no pin over the slew
        limit in the global-route estimate with the coupling allowance.
R22     The global-route adjustments close M7 over the slices for every acc_30
        and acc_31 route; no top signal wire crosses a slice.
R23     Sign-off die-area goals: the slice at 20,974 um² and the top's bounding
        box at 212,761 um².
R24     ``reset_held`` on the RTL of ``eb61209``: 243 trials (a read, a write and a
        command, 9 reset cycles by 9 lowering points), each next read of ID
        answered once with its own data and no register changed. On the RTL
        before (``438a2e6``) 125 trials fail.
R25     ``meter`` on the RTL of ``eb61209``: 16, 16 and 16 green frames in the
        three phases and 6 a phase on the color-blind circuit, as the exact
        meter gives them. On the RTL before (``438a2e6``) 16, 8 and 8, and 2.
======  ==============================================================================
