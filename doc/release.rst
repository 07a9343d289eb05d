Remora-ACC releases
===================

Release 1.1
-----------

Release 1.1 of Remora-ACC is the commit that adds this section. Its figures
come from one run: ``make signoff NUM_CORES=10 ACC_CORES=10 SIGNOFF_JOBS=6
SIGNOFF_RECORD=--record`` in a fresh clone of commit ``724dad4`` with
``build/`` empty, from 03:36 to 09:19 on 2026-12-27 (run record "make signoff
from a clean checkout of commit 724dad4"). Between ``724dad4`` and this commit
only records and documents changed (README, run records,
``runs/signoff.csv``, ``signoff/pending``, the integration notes, the routed
picture and this page), so nothing that ``make signoff`` builds differs from
that run.

Against release 1.0, the tree step copies the driver of a clock net with 8 or
more buffer loads whose estimate passes 44 ps, for the farther half of its
loads (``5f8f9e1``). That mends the slice's own clock-slew check, the one item
that release 1.0 left open.

Signed off in that run:

- ``remora_slice``: SIGNOFF PASS, 28 checks. Setup +5.7 ps at SS, hold +2.6 ps
  at FF (after the threshold-voltage ECO stage, which swapped 11 cells from
  LVT to SLVT with no wire changed), clock slew 43.2 ps, port skew 28.6 ps, IR
  drop 0.95% VDD and 0.91% VSS, 73.2 mW at TT on the workload, DRC and LVS
  clean, outline 20,974 um² against 21,600.
- ``remora_acc``: SIGNOFF PASS, 29 checks, ``levels`` on the slice's verdict
  among them. Setup +34.5 ps at SS, hold +8.3 ps (func FF) and +6.7 ps (shift
  FF), port skew 53.3 ps at SS against 56 ps, clock slew 34.9 ps, no slew or
  capacitance pin over, DRC and LVS clean, IR drop 1.52% VDD and 1.26% VSS,
  305.7 mW at TT on the workload, bounding box 212,761 um² against 220,000.
- Flat timing across the top and its four slices passes in func and shift
  mode at SS and FF (func SS setup +12.9 ps; func and shift FF hold +2.6 ps).
- The floorplan checks of both levels pass, and so do all the own checks:
  the slice's clock slew (every clock pin within 60 ps, worst 50.1 ps at SS
  with sign-off's parasitics), the reset simulation, scan shift through every
  chain (8 in the slice, 36 in the top), SLVT share (5.2% and 13.1%) and the
  withdrawn-macro check. ``make signoff`` ended with exit status 0.

Open: nothing; ``signoff/pending`` is empty. Margins to watch, which pass:
slice hold +2.6 ps at FF, top port skew 2.7 ps under its limit at SS, and
slice setup +5.7 ps at SS on a ``res_ready`` path that the threshold-voltage
ECO stage does not touch, since it takes only register-to-register paths (in
a scratch layout such a path stayed 0.46 ps short after the stage; run record
"make signoff from a clean checkout of commit 724dad4", Margins).

Hand-off views: ``make handoff`` in a second clone of ``724dad4``, on that
run's databases and sign-off parasitics, wrote the same twelve views a level
as for release 1.0 (below); its load-back check passed 22 of 22.

Release 1.0
-----------

Release 1.0 of Remora-ACC is the commit that added this page (``e1c4874``). Its figures come
from one run: ``make signoff NUM_CORES=10 ACC_CORES=10 SIGNOFF_JOBS=6
SIGNOFF_RECORD=--record`` in a fresh clone of commit ``67e134c`` with
``build/`` empty, from 21:39 on 2026-12-26 to 02:04 on 2026-12-27 (run record
"make signoff from a clean checkout of commit 67e134c"). Between ``67e134c``
and ``e1c4874`` only records and documents changed (README, run records,
``runs/signoff.csv``, ``signoff/pending``, the integration notes and this
page), so nothing that ``make signoff`` builds differs from that run.

Signed off
~~~~~~~~~~

``signoff`` reads SIGNOFF PASS at both levels in that run:

- ``remora_slice``: 28 checks pass. Setup +6.3 ps at SS, hold +0.07 ps at FF
  (after the threshold-voltage ECO stage, which swapped 11 cells from LVT to
  SLVT with no wire changed), clock slew 33.7 ps, port skew 35.9 ps, IR drop
  0.95% VDD and 0.91% VSS, 73.2 mW at TT on the workload, DRC and LVS clean,
  outline 20,974 um² against 21,600.
- ``remora_acc``: 29 checks pass, ``levels`` on the slice's verdict among
  them. Setup +35.4 ps at SS, hold +5.5 ps (shift FF) and +10.0 ps (func FF),
  port skew 55.9 ps at SS against 56 ps, clock slew 34.9 ps, no slew or
  capacitance pin over, DRC and LVS clean, IR drop 1.52% VDD and 1.27% VSS,
  305.7 mW at TT on the workload, bounding box 212,761 um² against 220,000.
- Flat timing across the top and its four slices passes in func and shift
  mode at SS and FF (func SS setup +8.9 ps; shift FF hold +1.5 ps).
- The floorplan checks of both levels pass. Of the own checks, the reset
  simulation, scan shift through every chain (8 in the slice, 36 in the top),
  SLVT share (5.2% and 13.0%) and the withdrawn-macro check pass.

Open
~~~~

``make signoff`` ends in failure on one own check, which stands in
``signoff/pending``:

- Clock slew in the slice: 5 inputs of leaf buffers of the policer's stage-8
  gated clock over the 60 ps clock-path limit of the slice's constraints,
  worst 69.3 ps at SS and 68.4 ps at FF. Routing strung the 13 leaf buffers of
  one net one after another (110 um, 82 vias, about 2 kOhm to the far end),
  where every estimate before routing read 36 to 49 ps. A tree step that
  copies the driver of such a net for the farther half of its loads left
  every clock pin within 60 ps (worst 48.1 ps) and the slice SIGNOFF PASS in
  a scratch trial; it joins the flow after this release, and no
  clean-checkout run has included it.

Margins to watch, which pass: port skew at SS has 0.1 ps to spare and slice
hold at FF 0.07 ps.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` in a second clone of ``67e134c``, on that run's databases and
sign-off parasitics, wrote for ``remora_acc`` and for ``remora_slice`` (the
slice's views being the ones the top was signed off with): GDS, LEF abstract,
Liberty timing models at the slow, typical and fast corners, the Verilog
netlist without and with supplies, SPEF at each corner, the SDC of the func
and shift modes, and a manifest of each view's checksum, commit and source.
Its load-back check passed 22 of 22. The slow and fast Liberty views rest on
the SRAM macros' typical-only models and are marked as estimates. The views
are built, not committed: ``make handoff`` rebuilds them from the routed
databases (Remora-ACC integration notes, Hand-off views).
