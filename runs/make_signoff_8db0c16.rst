make signoff from a clean checkout of commit 8db0c16
====================================================

How it was run
--------------

A fresh clone of commit ``8db0c16``, with ``build/`` a link to an empty
folder, and ``make signoff NUM_CORES=10 ACC_CORES=10 SIGNOFF_JOBS=5
SIGNOFF_ACC_JOBS=12 SIGNOFF_RECORD=--record`` from 17:09 to 19:41 on
2026-12-29 (9,120 s). The commit adds to ``83172ec`` 70 ps more setup
uncertainty at the registers behind the slice's descriptor inputs for global
route's setup and hold repair. The RTL holds both mends of ``eb61209`` (the
register target's request path after a core reset, and the policer's fill
remainder). No ECO round ran (``ECO_ROUNDS=0``).

=========================  ======  =============  ==============================================
step                       result  time           what it did
=========================  ======  =============  ==============================================
bench-wrap                 PASS    1 min 36 s     the counter wrap run
signoff-slice-layout       PASS    56 min 16 s    the slice to GDS, the threshold-voltage stage,
                                                  its views
signoff-slice              PASS    12 min 5 s     the slice's sign-off, beside the next step
signoff-acc-layout         PASS    52 min 41 s    the top to GDS
signoff-acc                PASS    28 min 42 s    the top's sign-off
signoff-floorplans         PASS    2 s            both floorplan checks
signoff-own-checks         PASS    5 min 22 s     every own check
signoff-flat-timing        PASS    7 min 21 s     both modes at SS and FF
=========================  ======  =============  ==============================================

``make signoff`` ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS remora_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS remora_acc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The slice
---------

Up to the tree step the slice is that of the run of ``83172ec``. At global
route the setup repair found 18 endpoints within the descriptor inputs' margin,
removed 8 buffers and resized 17 cells, and the hold repair added 571 buffers
(573 before); both worst estimates stayed at +2.84 ps of setup and +6.74 ps of
hold. Detailed routing ended with no violation. The threshold-voltage stage
swapped 11 cells to SLVT and left setup at +16.13 ps and hold at +2.85 ps on
the flow's SPEF. SIGNOFF PASS, 27 checks passed and 7 did not apply:

=======================  ================  ================  ==============
figure                   run of 83172ec    run of 8db0c16    limit
=======================  ================  ================  ==============
setup at SS              +12.4 ps          +16.1 ps          0
hold at FF               +3.6 ps           +2.9 ps           0
worst descriptor hold    +5.0 ps           +4.9 ps           0
least descriptor setup   +50.1 ps          +74.1 ps          0
clock-pin slew at TT     36.9 ps           37.1 ps           60 ps
data-pin slew            281.5 ps at SS    287.6 ps at SS    320 ps
port skew at SS          51.2 ps           51.2 ps           56 ps
IR drop                  0.95%             0.95%             1%
power at TT              73.5 mW           73.5 mW           none
=======================  ================  ================  ==============

Setup at SS is at ``u_policer.stage9_length[1]`` to
``u_policer.read_data[7]``, and hold at FF at the scan input of
``u_input.stage1_descriptor[84]``. The least descriptor setup is the slack
within the slice's own 784 ps budget, now at ``desc_data[100]``.
``desc_data[92]`` reads +99.9 ps of setup (+50.1 ps before) and +14.3 ps of
hold at FF (+45.4 ps). DRC and LVS are clean, lines and branches are covered
in full, and mutants read 29 of 30 and 19 of 20.

The top
-------

The repeater step placed 3,631 repeaters on 1,458 runs, as before, and the
repair at global route swapped 529 cells to SLVT. The flow's final report read
the worst descriptor input at +30.8 ps (``desc2_data[117]``). Its worst setup,
-16.8 ps, is on paths from ``scan_en`` and ``test_mode``, which the flow leaves
free and sign-off holds by case analysis in each mode. SIGNOFF PASS, 28 checks
passed, ``levels`` on the slice's PASS among them:

=======================  ================  ================  ==============
figure                   run of 83172ec    run of 8db0c16    limit
=======================  ================  ================  ==============
setup at SS              -3.4 ps           +24.5 ps          0
hold at FF               +8.4 ps           +8.9 ps           0
data-pin slew            273.3 ps at SS    277.8 ps at SS    320 ps
port skew at SS          55.1 ps           53.7 ps           56 ps
clock-pin slew at TT     27.4 ps           29.2 ps           60 ps
IR drop                  0.80%             0.80%             2%
power at TT              306.0 mW          306.0 mW          none
=======================  ================  ================  ==============

Setup at SS is at ``desc2_data[117]`` into slice 2, hold at FF at
``rp_wdata[26]`` into ``u_reg_target/write_data_in[26]``, and port skew at
``u_gate_desc1``. DRC and LVS are clean, and mutants read 30 of 30 and 19 of
20.

Own checks and flat timing
--------------------------

The own checks pass: reset simulations of the RTL and both final netlists,
scan shift (8 chains of 747 to 748 flip-flops in the slice, 36 at the top),
SLVT share (5.7% and 13.7%), and clock slew with sign-off's parasitics (slice
worst 58.0 ps at SS at ``delaybuf_17_clk/A``, top worst 53.7 ps at SS at
``clkbuf_u_slice0_1/A``, limit 60 ps). Flat timing passes in both modes at
both corners:

.. code-block:: text

   func SS:   setup +16.1 ps at u_slice0/u_policer.read_data[7]$_DFFE_PP_/D, hold +20.3 ps
   func FF:   hold +2.9 ps at u_slice0/u_input.stage1_descriptor[84]$_DFF_P_/SI
   shift SS:  hold +6.7 ps at u_reset_control/u_reg_reset_core_sync/stage1_n$_DFF_P_/SI
   shift FF:  hold +2.9 ps

The testbench runs of both mends pass on this commit, in a second clone with
``make bench-meter bench-reset``: ``meter`` gives 16, 16 and 16 green frames
for policer 77 against the exact RFC 4115 meter, and ``reset_held`` ends its
243 trials with none failed.

Margins
-------

These pass with little room: the top's port skew, 53.7 ps at SS against
56 ps at ``u_gate_desc1``; the slice's hold at FF, +2.9 ps at a scan input;
and the slice's clock slew with sign-off's parasitics (own check), 58.0 ps
against 60 ps at ``delaybuf_17_clk/A``.

Hand-off views
--------------

``make handoff`` in the same clone after the run, on its databases and
sign-off's parasitics, wrote the views of both levels, and its load-back check
passed 22 of 22 (slice timing at SS from its own views: setup +16.1 ps, hold
+16.6 ps in func mode).
