Flat timing of the top with its four slices
===========================================

Sign-off times the top with the slice's Liberty views, so a path that crosses
a slice boundary is only as good as those views. ``scripts/flat_timing.tcl``
closes that gap in OpenSTA. It reads the top's netlist and the slice's netlist,
links ``remora_acc`` with the four copies ``u_slice0`` to ``u_slice3`` as
hierarchy, reads the top's SPEF and then the slice's SPEF once for each copy
(``read_spef -path``), and reads ``flow/sdc/remora_acc.sdc`` in one mode. Each
session loads one corner: the kit's SS or FF Liberty, LVT and SLVT, and the
memory macros from ``build/libset/asap7/lib``.

Running it
----------

``make flat-timing`` runs func mode at the slow and the fast corner, one
``sta`` session each with two threads (``FLAT_MODES="func shift"`` adds shift).
By default it reads the sign-off outputs of both levels, and the files can be
named instead:

======================  ===================================================
variable                default
======================  ===================================================
``FLAT_TOP_NETLIST``    ``build/signoff/remora_acc/layout/final.v``
``FLAT_SLICE_NETLIST``  ``build/signoff/remora_slice/layout/final.v``
``FLAT_TOP_SPEF``       ``build/signoff/remora_acc/parasitics/CORNER.spef``
``FLAT_SLICE_SPEF``     ``build/signoff/remora_slice/parasitics/CORNER.spef``,
                        or four files, one for each slice
``FLAT_CLOCKS``         ``propagated``, or ``ideal``
======================  ===================================================

``CORNER`` is SS or FF. With ``FLAT_INPUTS=estimate`` the netlists and SPEF are
written first from the newest ORFS database of each level
(``write_verilog``, ``estimate_parasitics -placement``), and clocks stay ideal
while the top has no tree. Reports go to ``build/flat/MODE/CORNER``:
``summary.rpt``, ``setup.rpt`` and ``hold.rpt`` (20 worst paths),
``boundary.rpt``, ``annotation.rpt`` and ``check_setup.rpt``.

The check fails when an input file is missing, when the design does not link
or a slice instance is not hierarchy, when a driver with a load has no
parasitics or only some of its loads, when ``check_setup`` reports anything but
unconstrained endpoints, when fewer endpoints are timed than there are
flip-flops or than 50,000, when a boundary group has no path in func mode, or
when any setup or hold slack is negative. A report that the script can't read
stops it with a failure, and the make target passes only on the script's last
line ``flat_timing: PASS MODE CORNER``.

The boundary groups are timed through the slices' own pins: descriptors,
``desc_ready``, ``res_ready`` (into the store enable), results, punt beats
(into the merge), ``punt_ready``, the table bus, the readback bus and the
reset. ``summary.rpt`` gives the worst setup and hold slack of each group for
each slice, and of the endpoints inside each slice.

Findings while it was written
-----------------------------

The first SPEF read left most of the top unannotated (63,464 warnings, 6,885
drivers without parasitics). Both layouts are flat, and the top's names keep
their module path with a slash (``u_reg_target/request_in$_DFF_P_``). The
netlist reader stores that slash escaped, while the SPEF writes it bare. The
script now reads a copy of each SPEF with every bare slash escaped.

Re-reading the top's SPEF after the SDC, as a load set after a read would
need, then left 1,740 drivers partly annotated. OpenSTA joins a slice net that
ends at a port to the top's net at the slice pin, and a later read of the top
replaces the joined network. The top is now read once, then the slices, and
then the SDC. The SDC sets its loads before anything is timed, so the second
read is not needed. The drivers that remain without parasitics (1,742 in the
figures below) are the trees' dummy loads (``clkload*``), whose outputs have no
load.

At first the top's database was only placed and had no clock tree. With clocks
propagated, ``clk`` drove 995 sinks with a slew of 5,024 ps and reached the slices' clock pins
after 2,133 ps, and the SDC's reference register sat behind that:

====================  ==================  =================
func, slow            clocks propagated   clocks ideal
====================  ==================  =================
worst setup slack     -2008.3 ps          -103.1 ps
worst hold slack      -1328.7 ps          23.4 ps
hold violations       4,041               0
====================  ==================  =================

Estimates therefore run with ideal clocks while the newest database of the top
is from stage 3 or earlier, which the make target decides from its name.

Two more corrections came from the slices' own constraints. The top's SDC
derates only ``fakeram_256x64``, so the script gives every memory macro the
same 10% (the slices' ``fakeram_256x128`` and ``fakeregfile_64x64`` have only a
typical view too). The kit's clock gate carries a conditional falling arc that
disables its default arc once the gate is held open, so the sequential Liberty
is read from a run-time copy without that condition, as sign-off does.

Estimated figures
-----------------

These figures are estimates. The slice came from
``build/remora_slice/base/results/5_1_grt.odb`` (after its tree and global
routing) and the top from ``build/remora_acc/results/4_cts.odb`` (after its
tree, as written at 08:07), both with parasitics from
``estimate_parasitics -placement`` and with clocks propagated. The design linked
with 153,113 leaf cells and 25,030 flip-flops. In func mode 57,105 of 57,141
endpoints are timed. The 36 others are the first ``SI`` pin of each scan chain
(8 in each slice, 4 in the top), behind the false path from ``scan_in``.

==========  ==============================================  ==============================================
session     setup                                           hold
==========  ==============================================  ==============================================
func SS     -1242.6 ps at ``u_slice0`` ``res_desc[70]``,    -431.3 ps at ``u_slice2`` ``beat_valid``,
            TNS -684,008 ps, 1,150 endpoints                TNS -91,852 ps, 715 endpoints
func FF     -983.8 ps, same endpoint,                       -367.9 ps, same endpoint,
            TNS -362,950 ps, 934 endpoints                  TNS -99,450 ps, 1,698 endpoints
==========  ==============================================  ==============================================

Shift mode ran on the inputs before (the slice's ``4_cts.odb`` and the top's
``4_cts.odb`` as written at 07:47). Setup held with 149.6 ps at SS and
466.3 ps at FF, and hold failed by the same table-bus path as in func
(-401.7 ps at SS, -353.6 ps at FF).

Worst slack through the slice pins, func mode at the slow corner, setup / hold
in ps:

============  ===============  ===============  ===============  ===============
group         u_slice0         u_slice1         u_slice2         u_slice3
============  ===============  ===============  ===============  ===============
descriptors   -225.6 / -107.9  -101.5 / 90.6    149.5 / -201.6   13.1 / -81.2
desc_ready    -97.2 / 567.8    381.5 / 163.9    -266.6 / 701.1   294.9 / 235.6
res_ready     -1242.6 / 473.7  -947.2 / 368.4   -477.6 / 101.7   -514.1 / 99.3
results       183.2 / 312.7    214.6 / 257.3    93.7 / 383.5     271.7 / 211.6
punt_beats    -514.2 / 998.9   96.9 / 537.4     -359.3 / 923.3   100.5 / 504.3
punt_ready    430.5 / -223.8   247.3 / 5.8      428.7 / -237.5   433.0 / -133.5
table_bus     953.7 / -213.5   928.3 / -83.3    1058.5 / -431.3  1026.6 / -242.0
readback_bus  -439.2 / 980.2   136.2 / 524.6    -241.0 / 843.5   226.3 / 447.9
reset         966.4 / -160.8   929.9 / -44.7    1058.9 / -246.2  1014.3 / -125.6
============  ===============  ===============  ===============  ===============

The pattern follows the clock. The top's tree reaches its own registers at
about 200 ps and the slices' ``clk`` pins at about 172 ps. Inside a slice the
clock passes three port buffers, two delay buffers and the tree, and the
registers see it at 690 to 950 ps. Every input into a slice therefore loses
hold (table bus, reset, ``punt_ready``, descriptors) and every output from a
slice loses setup (readback, punt beats, ``desc_ready``). Slices 0 and 2 are
worst, because the top's clock wire from ``clkbuf_1_0_0_clk`` (49 fF, both
slices on one buffer) reaches their first port buffer after 224 to 281 ps at a
slew of 750 to 850 ps, against 41 ps for ``u_slice3``. The worst hold path::

                21.0    1.7  201.2 ^ u_table_engine/tbl_valid[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                     u_slice2/clk (remora_slice)
               846.4  280.7  453.2 ^ u_slice2/clkbuf_port_0/A (BUFx12_ASAP7_75t_L)
                19.3    0.6  944.2 ^ u_slice2/u_table_port.beat_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            -431.3   slack (VIOLATED)

The slice views that the top's flow reads (``build/remora_acc/slice_views``)
were written from the slice's placement, before its tree, so they carry none of
this latency, and the top's own timing cannot show it.

The port delays move with it. The SDC counts them from the register nearest the
mean clock arrival, and flat that mean takes in the 24,000 registers of the
slices. The run reported ``port delays on clk count from
u_slice3/u_punt_queue.entry[361]$_DFF_P_/CLK``, whose clock arrives at 693 ps,
about 490 ps after the top's registers, which are all that the top's sign-off
counts. The ``res_ready`` setup failures carry that shift, and in ``u_slice0``
also the top's ``res0_ready`` wire, which takes 763 ps at a slew of 2,301 ps
(105 fF on an ``AND2x6``) to reach the slice pin.

Each session took 143 to 175 s with two threads, about 100 s of it to load and
time. Writing the estimated netlist and SPEF took about 20 s for each level.
With the top before its tree and clocks ideal, a session took 77 to 98 s.

Bad input
---------

``make flat-timing-fail FLAT_INPUTS=estimate`` gave ``u_slice2`` a copy of the
slice SPEF whose ``res_valid`` net was multiplied from 5.76 fF to 576 fF. It
ran on the same slice and on the top's ``4_cts.odb`` as written at 08:17, and
the check failed on that net::

    heavy_net: res_valid in build/flat/estimate/remora_slice_5_1_grt.spef from 5.76334 to 576.334 (SPEF units), ...
    flat_timing: results      183.4 / 312.7     214.7 / 257.4     -1674.7 / 383.6   272.3 / 211.6
    flat_timing: FAIL setup slack -1674.7 ps at res2_valid
    flat_timing: FAIL hold slack -429.1 ps at u_slice2/u_table_port.beat_valid$_DFF_P_/D
    PASS flat timing fails on res2_valid with u_slice2's res_valid wire made heavy

The target accepts the failure only when the worst setup slack lies at
``res2_valid``. Once, on the top's placed netlist with clocks propagated, the
same case failed at a reset synchronizer instead (-2102.9 ps), and the target
reported ``FAIL flat timing failed, but not on res2_valid``.

Run by hand, the default inputs stopped at ``flat_timing: FAIL missing
build/signoff/remora_acc/layout/final.v``, and the top's netlist given in place
of the slice's stopped at ``FAIL remora_acc does not link``. A copy of the
top's SPEF with a name map and ``*DIVIDER |``, as sign-off writes it for a
layout with slashes in its names, gave the same figures as the plain file.

Routed layouts
--------------

The check was then run on the routed levels: the top's netlist from its
sign-off run of the acc_17 layout with the top's extracted SPEF from the
flow's final report (the sign-off run had not left its own), and the slice's
netlist and SPEF from its sign-off run of the first ECO layout (run 13). One
RC set serves both corners in this kit, so the one slice SPEF was read at
both. Func mode, two threads, 8 minutes for both corners::

    flat_timing: setup: worst slack -134.7 ps at u_slice2/u_punt_queue.punt_data[37]$_DFFE_PP_/D, TNS -8928.8 ps, 230 violating endpoints
    flat_timing: hold: worst slack 25.8 ps at u_slice0/u_policer.stage9_payload[25]$_DFF_P_/SI, TNS 0.0 ps, 0 violating endpoints
    flat_timing: FAIL setup slack -134.7 ps at u_slice2/u_punt_queue.punt_data[37]$_DFFE_PP_/D
    flat_timing: setup: worst slack 49.5 ps at res1_desc[110], TNS 0.0 ps, 0 violating endpoints
    flat_timing: hold: worst slack 4.2 ps at u_slice3/u_output_store.g_entry[14].descriptor[67]$_DFF_P_/SI, TNS 0.0 ps, 0 violating endpoints
    flat_timing: PASS func fast

Worst setup slack at the slow corner by boundary group and slice, in ps:

=============  ========  ========  ========  ========
group          u_slice0  u_slice1  u_slice2  u_slice3
=============  ========  ========  ========  ========
descriptors    -124.8    73.5      -48.3     85.5
res_ready      -31.6     14.5      45.8      2.4
results        490.7     -121.6    368.3     -25.4
punt_beats     83.9      343.6     -49.8     411.6
punt_ready     -8.4      247.3     -134.7    273.1
table_bus      43.8      408.8     75.8      689.2
=============  ========  ========  ========  ========

Hold is met at both corners, and inside every slice it is the slice's own
4.2 ps at the fast corner. Setup fails on every kind of path across the
boundary at the slow corner. The top's tree clocks the slices' registers 30
to 155 ps after its own (run acc_17), which costs the slices' inputs and, for
slice 1, whose clock took seven padding buffers, its results. The top's own
sign-off times the same ``punt_ready`` path of slice 2 at -25.5 ps with the
views, about 110 ps better than the flat run. The difference was not traced.

The acc_19 top with the third slice round
-----------------------------------------

The check was run again on the acc_19 top: its netlist and SPEF of each
corner from its sign-off run (acc_21), and the slice's netlist and SPEF from
the flow's final report of the third ECO round (run 19), since the slice's
own sign-off run of that layout (run 20) had been stopped before it left its
outputs. Func and shift mode, two threads, 16 minutes in all::

    make flat-timing FLAT_MODES='func shift' FLAT_SLICE_NETLIST=.../6_final.v FLAT_SLICE_SPEF=.../6_final.spef

    flat_timing: linked, 157785 leaf cells
    flat_timing: setup: worst slack -143.0 ps at u_slice2/u_punt_queue.punt_data[37]$_DFFE_PP_/D, TNS -10985.1 ps, 243 violating endpoints
    flat_timing: hold: worst slack 26.2 ps at u_slice0/u_policer.stage9_payload[25]$_DFF_P_/SI, TNS 0.0 ps, 0 violating endpoints
    flat_timing: FAIL setup slack -143.0 ps at u_slice2/u_punt_queue.punt_data[37]$_DFFE_PP_/D
    flat_timing: setup: worst slack 48.3 ps at res3_desc[25], TNS 0.0 ps, 0 violating endpoints
    flat_timing: hold: worst slack 2.5 ps at u_slice0/u_output_store.g_entry[14].descriptor[63]$_DFF_P_/D, TNS 0.0 ps, 0 violating endpoints
    flat_timing: PASS func fast
    flat_timing: PASS shift slow
    flat_timing: PASS shift fast

Worst setup slack at the slow corner by boundary group and slice, in ps:

=============  ========  ========  ========  ========
group          u_slice0  u_slice1  u_slice2  u_slice3
=============  ========  ========  ========  ========
descriptors    -134.8    162.9     -76.6     169.4
res_ready      -26.2     -50.3     28.4      -80.0
results        488.6     44.4      410.0     -68.6
punt_beats     247.5     434.2     -98.9     440.1
punt_ready     24.5      211.7     -143.0    221.0
table_bus      110.5     440.7     136.1     682.8
=============  ========  ========  ========  ========

Slice 1's results, -121.6 ps on acc_17, now pass by 44.4 ps with the BUFx12f
on the slice's outputs, though its clock still takes seven padding buffers;
slice 3's, whose clock took six in acc_19, miss by 68.6 ps. Slice 0's and 2's
descriptors, slice 2's ``punt_ready`` and punt beats, and ``res_ready`` into
three slices still miss, all on channel runs of 200 um or more whose slew is
over the limit. The fast corner passes with 2.5 ps of hold at a slice's own
register, the figure of the flow's final report for that layout alone;
shift mode passes at both corners. The slice SPEF here is the flow's, not sign-off's.

The acc_22 top with the signed slice
-----------------------------------

``make signoff-flat-timing`` (func and shift, two threads, 16 min 30 s in all,
beside other runs) read both levels' sign-off outputs: the top's netlist and
SPEF from acc_22's sign-off run, the slice's from run 22, the slice of record::

    flat_timing: linked, 158077 leaf cells
    flat_timing: setup: worst slack -240.4 ps at u_slice2/u_input.stage1_descriptor[124]$_DFF_P_/D, TNS -26974.4 ps, 343 violating endpoints
    flat_timing: hold: worst slack 26.2 ps at u_slice0/u_policer.stage9_payload[25]$_DFF_P_/SI, TNS 0.0 ps, 0 violating endpoints
    flat_timing: FAIL setup slack -240.4 ps at u_slice2/u_input.stage1_descriptor[124]$_DFF_P_/D
    flat_timing: setup: worst slack -92.2 ps at u_slice2/u_input.stage1_descriptor[124]$_DFF_P_/D, TNS -150.5 ps, 2 violating endpoints
    flat_timing: hold: worst slack 5.5 ps at u_punt_fifo/u_queue_high/u_macro/wd_in[28], TNS 0.0 ps, 0 violating endpoints
    flat_timing: FAIL setup slack -92.2 ps at u_slice2/u_input.stage1_descriptor[124]$_DFF_P_/D
    flat_timing: PASS shift slow
    flat_timing: PASS shift fast

Worst setup slack at the slow corner by boundary group and slice, in ps:

=============  ========  ========  ========  ========
group          u_slice0  u_slice1  u_slice2  u_slice3
=============  ========  ========  ========  ========
descriptors    -113.8    135.0     -240.4    132.4
desc_ready     81.3      396.6     97.4      341.9
res_ready      17.7      -202.3    -39.2     -76.9
results        437.5     8.6       399.8     -55.4
punt_beats     151.1     428.8     63.5      411.3
punt_ready     126.1     189.9     28.2      253.6
table_bus      235.1     455.6     219.1     659.9
=============  ========  ========  ========  ========

Slice 2's punt beats and ``punt_ready``, -98.9 and -143.0 ps on acc_19, pass
with the repeaters in the south strip. Slice 2's descriptors got worse, and
fail at the fast corner too: on the worst path the port's input buffer
(``input290``, a BUFx12f at the notch's south face) drives 92.5 fF to the
slice pin ``u_slice2/desc_data[124]``, where the slew is 1,174.5 ps at FF and
the wire takes 389.8 ps. 92.5 fF is about 370 um of wire, where the way by the
horizontal channel is about 200 um; the route was not traced. The top's own
sign-off cannot see this slew: the slice's timing views, written by
``write_timing_model``, carry no ``max_transition`` on the slice's inputs, so
a slice input pin has no limit at the top. ``flow/scripts/view_limits.py`` now
gives every input of the views the kit's limit of their corner (320 ps). An
STA of acc_22 with the flow's SPEF at SS, reading a slow view so treated,
counted 669 pins over the limit instead of 361: 308 slice inputs, worst
``u_slice2/tbl_data[6]`` at 1,238.9 ps and ``u_slice2/desc_data[124]`` at
1,205.4 ps. ``res_ready`` of slice 1 misses by
202.3 ps here against 45.9 ps with the views in the top's sign-off.

Open
----

Setup fails across the boundary on acc_22 at the slow corner by up to
240.4 ps on 343 endpoints, and at the fast corner by 92.2 ps on 2 (slice 2's
descriptors); shift mode passes at both corners, and hold everywhere. The
slices' views carry no slew limit on their inputs, which leaves the slew of
the top's runs into the slices unjudged by the top's sign-off. Whether the
port delays should count from the mean of all registers, as the flat run does,
or from the top's own, as the top's sign-off does, is not settled. The check
does not judge slew, capacitance or fanout limits.
