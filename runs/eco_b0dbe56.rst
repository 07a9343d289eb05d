Slice ECO with corrected estimates, on the slice of make signoff (eco_b0dbe56, eco_9c97fa3)
===========================================================================================

Both rounds start from the routed slice that ``make signoff`` built at commit
``8034467`` (``runs/make_signoff_8034467.rst``; its steps through global
routing came from the clean run of ``cb1fbab``, whose inputs are the same),
in a checkout of their own commit with ``build/`` outside it, 8 threads for
the first round and 6 for the second.

Why the ECO missed
------------------

The one ECO round of ``make signoff`` left ``u_policer.stage8_forward_select[3]``
to ``u_policer.stage9_candidate[42]`` at -24.7 ps (sign-off), and a second
round run apart at -24.07 ps. Its log says why: ``repair_timing`` reported
"No setup violations found" on a layout whose SPEF gave -26.84 ps. The repair
times paths on the placement estimator, and a session that read the slice
(OpenSTA with the SS libraries) put that endpoint at +124.3 ps on the
estimator against -26.8 ps on the SPEF. Its last two stages, ``_30003_``
(OAI22x1) and ``_30235_`` (AOI221x1), the largest of their kinds, drive 60 and
68 um of routed wire (12.9 and 14.6 fF, 180 and 231 ps of slew) between cells
22 and 40 um apart. Buffering those wires gains nothing on the estimate.

The change (commit ``b0dbe56``, ``flow/scripts/eco_correction.tcl``)
--------------------------------------------------------------------

- Before the estimator starts, every endpoint within ``ECO_CORRECTION_WINDOW``
  (60 ps) of the setup margin is timed on the SPEF; once it runs, the
  estimate's excess at each such endpoint becomes setup uncertainty on its
  capturing clock pin for the repair only (the pin of a flop takes the
  excess of its worst endpoint), and is removed before the layout is written.
- Outputs on the worst path of an endpoint under the margin, with more than
  ``ECO_LONG_WIRE_SLEW`` (150 ps) of slew and loads over 10 um away, get a
  BUFx6f a fifth of the way along.

Round 1 (eco_b0dbe56)
---------------------

``make eco NUM_CORES=8``: 86 clock pins corrected (up to 150.7 ps, that of
``stage9_candidate[42]``), 6 long wires buffered (``_30003_``, ``_30004_``,
``_30235_``, ``_30310_``, ``place3843``, ``_39097_``), the repair's last
corrected slack +17.1 ps, 446 hold buffers; 791 cells changed and 11,267 nets
routed again. The first detailed route stopped on DRT-1231 at
``u_policer.stage9_length[5]/SI``; the second attempt, with ``net9049`` added
to ``ECO_REROUTE_NETS`` by the Makefile, routed with no marker. About 95
minutes in all.

``signoff run signoff/remora_slice.toml -j 6`` (pending list of ``f4cf354``):

=====================  ===================  ===================
figure                 make signoff         round 1
                       (``8034467``)
=====================  ===================  ===================
setup, SS              -24.7 ps             +9.2 ps
hold, FF               +0.9 ps              +1.0 ps
slew pins over 320 ps  3 (397.1 ps)         3 (397.0 ps)
cell area              5,128.9 um2          5,130.3 um2
power, TT workload     73.3 mW              73.3 mW
IR drop                0.95%                0.95%
DRC, LVS, routing      pass                 pass
=====================  ===================  ===================

The verdict was ``SIGNOFF FAIL``: ``slack`` because the pending setup row
had nothing left to cover, ``record`` because the setup figure moved, and
``electrical`` open on the 3 slew pins. The three are the same pins as before:
``_32780_/A`` at 397.0 ps is the far end of ``net4957``, which ``place4966``
(BUFx3) drives over 153 um, 133 of them on M2; its route did not change in the
round, but its capacitance rose with the neighbours routed beside it (116 to
156 ps at the driver, 274 to 397 ps at the pin, on the flow's SPEF). The
round's data slew step sizes only pins over 300 ps on the SPEF that it reads,
and that pin was at 274 ps then.

The top of ``make signoff`` at ``8034467``, its GDS merged again with round
1's slice (``do-gds``) and judged with round 1's views
(``signoff run signoff/remora_acc.toml -j 8``), ended ``SIGNOFF FAIL``:
``levels``, since the slice's own run had not said PASS or OPEN on that GDS,
and with it ``record`` (power 11.9 mW, the top's own logic without the
slices). Slack and electrical stay open: setup at SS -42.2 ps (8 endpoints,
now ``u_slice2/rbk_data[29]`` to ``u_table_engine/read_row[125]``), output
setup -152.5 ps at SS and -58.6 ps at TT (slice 1's results), 446 slew pins
at SS, the same 2 capacitance pins; hold +0.6 ps at FF. The views of round 1
differ from those of ``make signoff`` by up to 44.8 ps in their slow tables.

Round 2 (eco_9c97fa3)
---------------------

Commit ``9c97fa3`` adds: a data pin over ``ECO_DATA_SLEW`` whose driver is
more than ``ECO_SLEW_WIRE_LENGTH`` (50 um) away gets a BUFx6f halfway along
instead of a larger driver. ``make eco ECO_SOURCE=build/remora_slice/base_eco``
on round 1's layout: 51 clock pins corrected (up to 41.2 ps), the two wires
``place4966`` and ``place4972`` buffered (``ecoslew_0``, ``ecoslew_1``), one
clock buffer; 176 cells changed and 3,404 nets routed again.
The detailed route ended with no marker, about 85 minutes for the round; the
flow's final report read +20.6 ps of setup.

``signoff run signoff/remora_slice.toml -j 8 --record``, with the slice's two
pending rows taken out of ``signoff/pending``: ``SIGNOFF PASS remora_slice:
27 passed``. Setup +9.8 ps at SS, hold +6.5 ps at FF, no pin over its slew or
capacitance limit at any corner, cell area 5,143.6 um2, 73.3 mW at TT on the
workload, DRC, LVS, IR drop, crossings, equivalence, coverage and mutants
passing; its figures are now those of ``runs/signoff.csv``. Its layout picture,
``doc/images/remora_slice_routed_eco_9c97fa3.png``, shows the first floorplan
and is no longer in ``doc/images``; commit ``75b1aad`` holds it.

So the slice of ``make signoff``'s flow signs off after two ECO rounds, and
``make signoff`` now runs the second round on the first one's layout
(``scripts/signoff.mk``). That target has not yet been run end to end from a
clean checkout at this commit: the slice steps up to the first ECO round are
those of ``8034467``, and the two rounds ran as two ``make eco`` calls, the
second with ``ECO_SOURCE`` set as the target sets it.

The top with this slice
-----------------------

The top of ``make signoff`` at ``8034467`` was not laid out again with round
2's views. Its GDS was merged again with round 2's slice (``do-gds``) and
judged with round 2's views by ``signoff run signoff/remora_acc.toml --only
parasitics,electrical,slack,corners,levels,power,lvs``, which is no sign-off
run (DRC, IR drop and the RTL checks left out; they passed in the full run of
round 1 on the same top layout).

Result: ``levels`` passes (the slice's own run says PASS on that GDS), and
with it power counts the slices again (305.3 mW at TT on the workload); LVS,
parasitics and corners pass. Slack fails: besides the pending setup (-42.3 ps
at SS, ``u_slice2/rbk_data[29]`` to ``u_table_engine/read_row[125]``) and
output setup (-152.9 ps at SS, -58.9 ps at TT) misses, ``desc3_data[4]`` to
``u_slice3/desc_data[4]`` misses hold by 2.5 ps at FF in func and shift: the
views moved by up to 44.8 ps and the top's hold repair read the old ones. It
stands in ``signoff/pending``. Electrical stays open (445 slew pins at SS,
the same 2 capacitance pins).

Own checks and flat timing were run on round 1 (``make signoff-floorplans
signoff-own-checks signoff-flat-timing`` with round 1's sign-off parasitics):
floorplans, scan shift (8 slice chains, 36 at the top), SLVT share (5.0% and
15.0%), clock slew (58.0 ps at SS, 51.7 ps at FF in the slice) and the reset
simulation pass; flat timing fails in func at SS by 250.0 ps at
``res1_desc[0]`` (332 endpoints) and at FF by 104.9 ps (3), hold passes
(21.4 and 1.0 ps), shift passes. They were not run again on round 2.
