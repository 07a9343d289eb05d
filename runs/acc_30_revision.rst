Both levels on the second floorplan revision (run 30 and acc_30)
================================================================

The slice and the top were laid out again on the revised floorplan
(specification, Floorplan): every slice pin on the slice's north edge, the
lower row mirrored, strips of 25.92 um with repeater rows, plain channels that
take no top signal, nine port gates beside their ports, and a repeater script
that cuts every slice run along its planned way. The RTL change behind the nine
gates (one gate flip-flop for each slice's descriptor ports and one for its
result ports) comes from review row R20. The flow files are those of the
commit that adds this record; each step below names what changed between the
attempts. The top was laid out on views written from the slice's placement
(``make acc-slice-views``), so its timing is an estimate until the top is laid
out again on the routed slice's views.

Slice (run 30)
--------------

Synthesis is that of the frozen RTL, unchanged. The pins took their groups on
the north edge (results 10.5 to 46.3 um, clock, reset and test 52.4 to
54.3 um, side buses 54.3 to 102.3 um, descriptors 105.5 to 124.7 um), and the
floorplan check passes 54 of 54 on the routed slice.

=============  ===========  ==========  ======================================
stage          setup (ps)   hold (ps)   note
=============  ===========  ==========  ======================================
placement      +76.6 (SS)   +11.0 (SS)  ideal clocks, 50.4% utilization
clock tree     +56.2        +7.5        after repair, placement parasitics
global route   +13.5        +9.9        no overflow
detailed       -            -           0 violations after the sixth pass
=============  ===========  ==========  ======================================

A full sign-off run of this slice as routed, with no ECO round (its layout
copied into the ECO's folder, where the configuration reads it), passed every
check but ``record``, whose figures were those of the earlier slice: setup
+24.7 ps at SS, hold +1.9 ps at FF, cell area 4,895.2 um², 73.18 mW, 0 DRC
markers, LVS clean. This slice and its views are the ones that the top of
acc_31 was laid out and signed off with.

The ECO round stopped three times before it reached routing. Its incremental
global route stopped at the first resized cell with GRT-0703 (no route
segment at a pin's position), with gate cloning and pin swaps allowed or not
and with every port cell kept as it was; holding the port cells also left the
hold repair no load to buffer at ``scan_in[3]`` (RSZ-3009). The round now
sizes the port buffers first, makes its edits with the placement estimate and
the SPEF, and lays the global route again for the whole slice before the
detailed router takes the nets without wires.

Top (acc_30)
------------

Placement put 1,441 port buffers and 18 gate cells beside their ports and
split the top's broadcasts to the slices with 149 branch buffers. Of 1,780
slice runs, 1,295 were cut by 3,214 BUFx12f repeaters; the longest planned way
is 626.5 um. The top floorplan check passes 56 of 56 on the placement (fence
51.2%, channels 11.66 and 11.92 um, strips 25.88 and 25.92 um, every gate
within 2.8 um of its nearest port). Setup with ideal clocks is +108.5 ps at
SS.

Three attempts stopped in the detailed placer (DPL-0036) before the clock
tree stood, each for one cause:

- An inverter that drives the slices' reset stood over slice 3, at the centre
  of its four loads, 39 um from the nearest row. Top cells more than 10 um from
  rows now go beside their driver (``repeaters.tcl``).
- The tree builder's branches to the port gates and to the slices crossed the
  slices and left 45 buffers there. The slices' and gates' clock pins now come
  off the clock net for the tree, and each gets a chain of BUFx16f along its
  planned way (``cts_pre.tcl``, ``cts_post.tcl``).
- The register tree's buffers could not be legalized in the fence: the
  detailed placer keeps every cell that is not in a region's group out of the
  region, and the fence lies between slice 3 and the punt queue with no free
  rows beside it. The region comes off before the tree and is put back,
  exclusive, before fill (``quadrant_rows.tcl``).

Global route and its estimate
-----------------------------

Every global route ended without overflow. The estimate is
``make acc-grt-estimate`` at SS, with the layers' capacitance scaled by 1.35
for the coupling of a full strip.

=====================================  ==========  =========  =========
global route                           pins over   setup SS   hold FF
                                       the limit   (ps)       (ps)
=====================================  ==========  =========  =========
first                                  100         -70.9      +15.4
M2 and M3 at 30% in the strips, the    13          +8.3       +15.0
allowance in every flow estimate,
a BUFx24 clock root
boxes apart (second row's M2           11          +9.6       +15.0
capacity had wrapped round)
strong drivers on every piece          1           +2.2       +15.0
=====================================  ==========  =========  =========

In the first route M2 and M3 carried 58% of the runs' length, and a 110 um
piece on them took 80 to 115 ps a stage at SS against about 55 ps on M4 to M7.
The table engine's read-back multiplexer, in weak AO22x1 cells, drove 30 fF
with 393 ps of slew, because the flow's estimates had the platform's quiet
capacitance and the resizer saw nothing to mend. The clock port's own driver
fed fourteen loads with 362 ps of slew. With M2 and M3 kept to 30% of their
tracks in the strips, the runs' M2 and M3 share fell to 33%. In the second
route the router's M2 capacity read about 20 million, eight times the die's,
where the strip and channel boxes overlapped and their reductions added up;
the boxes now stand 2 um apart. The last misses came from drivers that the
resizer leaves alone on dont_touch nets, a NOR2x1 and port BUFx2 cells among
them, which now become or get a BUFx12f. The one pin left, 331.5 ps at
``repeater_1380/A``, is the end of a 110 um first piece from slice 1's
``res_desc[1]``, whose output drives less than a BUFx12f; slice outputs now
start with a piece 40 um shorter.

Routed with the placed slice's views
------------------------------------

acc_30 went on to GDS from its fourth global route (before the shorter first
piece from slice outputs was added). Detailed routing ended with 0 violations.
The flow's own final report (its SPEF, slow and fast corners, not a sign-off
run, and on the placed slice's views, which carry no insertion delay) reads
setup +54.4 ps at SS, hold +25.5 ps at SS and +3.3 ps at FF, 696 hold cells,
and one pin over the slew limit, ``wire1585/A`` at 336.8 ps, behind a buffer
that the repair at global route added. The slices' clock pins arrive 296 to
393 ps after the clock port at SS, against 317 ps for the top's registers.

Against the first floorplan's top of ``make signoff`` at ``8034467`` (445 pins
over the slew limit at SS in sign-off, setup -42.3 ps and output setup
-152.9 ps), the revision takes the long runs out of the channels and cuts them
where rows are.


Top on the routed slice's views (acc_31)
----------------------------------------

acc_31 is the top laid out from synthesis (with the register target's fix)
on the views of run 30's routed slice, whose GDS it merges, with the shorter
first piece from slice outputs (1,503 runs cut by 3,733 repeaters). The
routed slice's views carry about 350 ps of insertion delay, so the register
tree took 19 delay buffers to meet the slices' registers (706 ps at SS).
Fed ahead of those buffers, the port gates were clocked 370 ps before the
reset control that drives them, and the tree's repair read -118.6 ps at
``u_gate_res1``; their chains were moved behind the buffers and the tree built
again. The global-route estimate with the coupling allowance and the signed
SDC had no pin over the slew limit and -13.3 ps at SS on slice 2's
descriptors (the flow's own SDC copy still counted the registers' latency into
the reset bound, fixed in the SDC since). Detailed routing ended with 0
violations.

Its first sign-off run failed ``structure``, ``equiv``, ``rtl``, ``power`` and
``ir`` on six result bits (31:29 of slices 1 and 3), which each slice ties: the
repeaters had moved the port to the last piece and left the port's name on
the first, so the netlist had two drivers and a loop on each. The six nets were
renamed on the routed database by ``flow/remora_acc/port_net_names.tcl``
(``make acc-port-names``; no wire moved) and the run started again, with the
pending list of this record's commit. The repeater script now leaves such tied
outputs uncut and keeps a moved port's name.

=====================  ==========================================================
sign-off item          acc_31
=====================  ==========================================================
setup, every budget    passes at SS, TT and FF, func and shift
hold                   -15.6 ps at FF (-9.3 TT, -0.2 SS), ``u_gate_punt`` to the
                       scan input of ``u_gate_res2``, 2 endpoints
slew                   13 pins at SS (worst 479.4 ps at ``wire1623/A``, a scan
                       link from the port gates), 1 at TT and FF
port skew              the port gates up to 238 ps from the registers' mean at SS
IR drop                1.43% VDD, 0.63% VSS
LVS, routing, crossings, mutants, coverage, equivalence: pass
=====================  ==========================================================

The run itself, with ``--record``, ended SIGNOFF FAIL: 26 checks passed (DRC,
LVS, IR drop, levels, goals and power among them), slack and electrical were
open under the pending list, and ``clocks`` failed on the port skew, whose
pending row was written while the run went on. A second full run with that
row ended SIGNOFF OPEN: 27 passed (``record`` among them), slack, clocks and
electrical open. ``make handoff`` on run 30 and acc_31 wrote 12 views a level,
and its check passed 22 of 22.

Flat timing (``make flat-timing``, both modes, the top's and run 30's
sign-off netlists and SPEF): func SS setup -23.0 ps at one endpoint inside
slice 1 (its output enable from ``res1_ready``) and hold -0.2 ps at the same
scan link; FF hold -19.6 ps at ``desc3_ready`` and three other handshake
outputs; shift shows the same hold misses and passes setup. The first
floorplan's top missed flat setup by 259.2 ps.

The port skew is fixed in the flow after this run: each gate's chain now
starts at the tap of the register tree's delay chain that brings its clock
pin nearest the registers' mean, which acc_32 (acc_31's synthesis and floorplan
placed and clocked again with the later repeater script) brought within 8 ps
at its clock tree. acc_32 was not routed.
