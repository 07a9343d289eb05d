Remora-ACC integration notes
============================

Remora-ACC (``remora_acc``) is delivered as a hard block that contains four
classifier slices, the register port target, the table-write engine and the
punt merge. Its ports and registers are given in Remora-ACC interface, and its
construction in Remora-ACC specification.

Outline and pins
----------------

The block is an L inside a W × H rectangle with W = 2H, H being 326.16 um
(652.32 × 326.16 um, 212,761 um² for the box). The header parser is placed in
the north-east notch, east of x = 391.39 um and north of y = 163.08 um, next to
the descriptor pins. Ports stand 0.24 um apart.

====================================  ===================  ==========================================
interface                             block edge, layer    place
====================================  ===================  ==========================================
results of slices 0 and 1             west edge, M4        y = 247.9 to 325.7 um, from the north-west
                                                           corner down
results of slices 2 and 3             west edge, M4        y = 0.5 to 78.3 um, from the south-west
                                                           corner up
descriptors of slices 0 and 1         notch's west face,   y = 263.3 to 325.7 um, at its north end
                                      M4
descriptors of slices 2 and 3         notch's south face,  x = 398.0 to 460.4 um
                                      M5
scan chain ends of slices 0, 2, 3     south edge, M5       under the west strip and under slices 2
                                                           and 3
slice 1's chain ends, ``clk``,        south edge, M5       from x = 362.2 um east, in that order
``rst_n``, ``scan_en``,
``test_mode``, the top's chain ends,
punt, register port
====================================  ===================  ==========================================

Each group is ordered by the slice pins that it reaches, so that the block's
wires of a group do not cross. The positions, and the clock port's below, are
those of the layout that the clean-checkout ``make signoff`` run of ``8db0c16``
built. The supply pins of the block are its M9 straps.

The block routes signals on M1 to M7. M8 and M9 carry its power mesh, a strap
of each supply every 5.4 um on both layers, which the chip feeds from bumps
over the block: each supply's bumps 50 um apart, VDD and VSS in alternate
columns 25 um apart, on 16 um pads (the block's sign-off feeds the straps under
each pad). The block's static drop is judged against 2% of the supply, the
slices' own against 1%.

Clocks, resets and test
-----------------------

``clk`` is the 893 MHz core clock (1.120 ns) and ``reg_clk`` the 100 MHz
register port clock. The two are asynchronous. In the shift mode both run at
10 ns.

``clk`` enters on the south edge under the top region (x = 368.6 um). A
BUFx24 beside the port drives the top's register tree, which stays in the top
region, and a buffer chain of its own to each slice and each of the nine port
gates. A slice has its clock pin on its north edge, which faces the north strip
in the upper row and the south strip in the lower row. Each chain runs from the
top region along the strips to its pin, with a BUFx16f every 80 um, so no clock
wire crosses a slice or a channel. ``reg_clk`` has a tree of its own in the top
region. Port budgets gives where the block's registers see ``clk``.

After release 1.1 the top's constraints limit the slew on clock paths to 60 ps
(``set_max_transition 60 -clock_path``), as the slice's do, so the
``remora_acc`` constraints of a later hand-off carry that limit. The block's
tree then gets 60 um chain pieces in place of 80 um. No run of record has
built that tree yet.

``rst_n`` and ``reg_rst_n`` are active low and may be asserted and released at
any phase, alone or together. Each must stay low for at least 4 ``reg_clk``
periods (40 ns). After a core reset the slices leave reset from the fifth
rising edge of ``clk`` that finds ``rst_n`` high and write their policer
states in the next 64 cycles, so ``descN_ready`` first rises from the 69th such
edge.

``scan_en`` and ``test_mode`` are held low in the functional mode. The 36 scan
chains are reached through ``scan_in`` and ``scan_out``, and ``test_mode``
bypasses the reset synchronizers so that the tester controls the resets.

The shift mode holds ``scan_en`` and ``test_mode`` high and runs both clocks at
10 ns. Chains 0 to 31 are the slices' (bits 8N to 8N+7 in slice N), 747 flip-flops
each (746 in the eighth of each slice), on ``clk``. Chains 32 to 35 are the
top's, 271 or 272 cells each (acc_33's stitching); chain 35 ends on the
``reg_clk`` flip-flops behind a lockup latch, so ``scan_out[35]`` counts from
``reg_clk`` and every other chain from ``clk``. The scan flip-flops have only
an inverted output, so every stage inverts the shifted bit: a pattern comes out
inverted after an odd number of stages. ``make scan-shift`` (own checks) flushes
every chain of both levels' netlists.

Port budgets
------------

The budgets assume that the parser, forwarding, the host queue manager and the
host drive and sample these ports from flip-flops next to the boundary. A
budget applies to every port of its interface in both directions. Each budget
counts from the mean clock arrival at the block's registers, the slices' among
them, which the block's clock tree puts about 0.89 ns after ``clk`` at the port
at SS (889 ps in the top's sign-off of the clean-checkout ``make signoff`` run
of ``8db0c16``; 665 ps at TT, 533 ps at FF): a chip clock tree that delivers
``clk`` to the block's port that much ahead of its own flip-flops next to the
boundary meets the budgets as stated. The tree step balances the top's
registers and the four slices to that mean and trims each slice and port gate
after legalization: the port gates to 8 ps after the registers' mean, the
slices to 15 ps after it, each plus 2.3 ps for each 80 um piece of its clock
chain (measured on 80 um pieces). In that run every port budget passes (setup
+34.5 ps, hold +6.7 ps) and the port registers stand within 53.3 ps of the mean
at SS (limit 56 ps).

=====================  ================================  =====================
interface              delay outside the block           reference clock
=====================  ================================  =====================
descriptors            500 ps                            ``clk``
results                450 ps                            ``clk``
punt                   560 ps                            ``clk``
register port          5 ns                              ``reg_clk``
=====================  ================================  =====================

Register port
-------------

The register port is four-phase. The host keeps ``rp_addr``, ``rp_write`` and
``rp_wdata`` unchanged while ``rp_req`` is high, because the target does not
synchronize them, and starts the next transfer only after ``rp_ack`` is low.
A table command is acknowledged when every selected slice has completed it.

A core reset keeps the tables and policer configurations but clears the
register map. The host must write ADDR, MASK and the row registers again before
its next command. After it configures a policer, or changes a configuration,
the host must write that policer's state, since the old state was clipped to
the old bursts.

Power
-----

The static IR drop limit of 3% of each rail is shared as 1% inside each slice
and 2% in the top's grid, since the drops add. The mesh is sized with the SRAM
power that the specification assumes, 3.0 mW for each fakeram_256x128, 2.0 mW
for each fakeram_256x64 and 1.2 mW for each fakeregfile_64x64, or 19.6 mW in
each slice, 4.0 mW in the top and 82.4 mW in all.

In the clean-checkout ``make signoff`` run of ``8db0c16`` sign-off puts the
block at 306.0 mW at TT on the workload (bench ``+test=workload``), each slice
at 73.5 mW of it. Both figures are estimates, because the SRAM macros have only
abstract fakeram views. Sign-off takes each instance's power from its Liberty
view on the workload's activity, the fakeram views included, and then adds the
assumed power above to each macro instance. A macro therefore counts with its
view's power plus the assumption:

==========================================  =======  ========  =======
mW at TT on the workload                    slice    top, own  block
==========================================  =======  ========  =======
SRAM macros, from their Liberty views       49.59    5.06      203.40
SRAM macros, assumed power added            19.60    4.00      82.40
logic and clock                             4.36     2.79      20.21
total                                       73.54    11.85     306.02
leakage, within the rows above              1.62     0.35      6.85
==========================================  =======  ========  =======

Logic and clock is the clock, sequential and combinational power, 2.55, 1.57
and 0.23 mW in a slice and 1.97, 0.41 and 0.41 mW in the top. The top's own
column is the top's sign-off less four times the slice's. The static IR
analysis of each level loaded these totals, the assumed macro power included:
73.54 mW in the slice, and 306.02 mW in the top, where each slice enters the
grid as a 73.54 mW macro over its supply pin shapes. It read 0.95% of VDD and
0.91% of VSS in the slice, and 0.77% and 0.80% in the top.

Hand-off views
--------------

``make handoff`` writes the views for chip integration from the final routed
databases of both levels into ``build/handoff``, one folder for
``remora_acc`` and one for ``remora_slice``, whose views are the ones the top
reads. Each folder holds:

=============================  ================================================
file                           view
=============================  ================================================
``DESIGN.gds``                 the final merged GDS
``DESIGN.lef``                 LEF abstract; the slice's supply pins are cut
                               into 10.8 um segments, as the top reads them
``DESIGN_CORNER.lib``          Liberty timing model at the slow, typical and
                               fast corner
``DESIGN.v``                   netlist without supply pins or physical-only
                               cells, for timing
``DESIGN.pg.v``                netlist with supply pins and every cell, for
                               comparison with the layout
``DESIGN_CORNER.spef``         parasitics at each corner
``DESIGN_MODE.sdc``            constraints of the func and shift modes
``MANIFEST.txt``               each view's sha256, commit and source
=============================  ================================================

Every view but the GDS begins with a comment that names its source database
and the commit. The slow and fast Liberty views of both levels are marked as
estimates, in that comment and in ``MANIFEST.txt``: the SRAM macros have a
typical Liberty view only, so the arcs through them carry typical delays at
those corners. The parasitics are sign-off's where all three corners are newer
than the database, and are otherwise extracted with the platform's rules.

The Liberty views are written one corner a session and with ideal input
drive, as ``make views`` writes the slice's. A session with several corners
gives the fast view slow delays, and the clock port's driving cell would add
about 25 ps to every arc.

``make handoff-check``, the last step of ``make handoff``, loads each view
back: the GDS in KLayout, the LEF and the supply netlist in OpenROAD, and the
Liberty view, netlist, SPEF and SDC in OpenSTA at each corner and mode. It
fails on any error or warning, on output that it does not expect, on a driver
with loads but no parasitics, on views that disagree with each other (pins,
outline, the slice's layout inside the top) and on a view that
``MANIFEST.txt`` does not match. Slack is reported, not judged: sign-off
judges it. The sources can be given as ``HANDOFF_SLICE_RESULTS``,
``HANDOFF_ACC_RESULTS``, ``HANDOFF_SLICE_PARASITICS`` and
``HANDOFF_ACC_PARASITICS``, and the output folder as ``HANDOFF_OUT``.

The block is built without the withdrawn fakeregfile_128x64, and no view refers
to it.
