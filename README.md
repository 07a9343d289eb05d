# Remora-ACC

Remora-ACC is the attachment-circuit classifier of a carrier access ASIC. Four
hardened slices (`remora_slice`), one for each 400 Gb/s access port group,
each classify one parsed-header descriptor per cycle at 893 MHz: a key from
the double tag, single tag, port or MPLS label, two CRC-hashed ways of 256
buckets, and an RFC 4115 color-aware two-rate three-color policer for each of
512 circuits. The top level (`remora_acc`) holds the register port target on
its own 100 MHz clock, a table-write engine that broadcasts entries to the
slices and reads them back, and the punt merge with its 256-record queue
toward the host. The block is an L-shaped partition in ASAP7, laid out with
OpenROAD-flow-scripts on the second revision of its floorplan.

![Routed top with its four slices](doc/images/remora_acc_routed.png)

## Targets and results

The figures below come from the last signed-off layout, release 1.1, and not
from the current commit: `make signoff NUM_CORES=10 ACC_CORES=10
SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record` in a fresh clone of commit `724dad4`
with `build/` empty (run record "make signoff from a clean checkout of commit
724dad4"). It built the slice to GDS with its threshold-voltage ECO stage, the
slice's views, the top to GDS, judged both levels with `signoff`, and ran the
floorplan checks, the own checks and flat timing. The RTL of that commit lacks
the two mends that the next section names, and the latest run of the mended RTL
is given there. The picture above is that run's routed top, drawn by `make
acc-image-routed`, and the one below is its routed slice as signed off. The
threshold-voltage ECO stage's final report drew the slice's picture on its own
result (`build/remora_slice/base_eco`, which `build/remora_slice/signed`
names). The stage changed no wire, so the slice's picture from before the
stage is the same, and `make slice-image` copies it at 1601 pixels wide, here
reduced to 1200.

![Routed slice of the same run, as signed off](doc/images/remora_slice_routed.png)

The last column of each table says where a figure was read. Sign-off's figures
and checks are in each level's `report.json` (`build/signoff/remora_slice/` and
`build/signoff/remora_acc/`, with each tool's log beside it), and `signoff help
checks` says what each check judges. The flow's own figures are in each level's
logs and metrics (`build/remora_slice/base/logs/`, `build/remora_acc/logs/`).
The floorplan checks, the own checks and flat timing log to
`build/signoff/make_signoff/`. Where a row gives a count from the run's final
databases, it was taken with a short OpenROAD query after the run and is not a
figure that any check judges.

### Function

| target | limit | run of `724dad4` | read from |
|---|---|---|---|
| sustained throughput | 1000 lookups per 1000 cycles | 1000 | bench `+test=workload`, sign-off `bench` and `goals` of the top |
| latency, accepted to presented | at most 16 cycles | 12 | the same run |
| testbench, coverage, mutants | every run passes; sign-off bars | pass at both levels; top mutants 30/30 and 19/20, slice 29/30 and 19/20 | sign-off `bench`, `coverage`, `mutants` of each level |
| reset and scan | own checks pass | reset simulation of the RTL and both final netlists, scan shift through 8 and 36 chains | own checks `reset-sim`, `scan-shift` |

### Size and floorplan

| target | limit | run of `724dad4` | read from |
|---|---|---|---|
| slice outline | at most 21,600 um2 | 159.84 x 131.22 um (20,974 um2) | sign-off `placement`, `goals` of the slice |
| top bounding box | at most 220,000 um2, W = 2H | 652.32 x 326.16 um (212,761 um2) | sign-off `placement`, `goals` of the top |
| placed cells (no fill, decap or tap) | about 109,000 in the block, from 4 x 24,000 a slice and 13,000 for the top (Remora-ACC specification, Slice size and Top size) | slice 34,970, top 11,752, block 4 x 34,970 + 11,752 = 151,632 | sign-off `placed_cells` of each level |
| cells as synthesized, buffers and ties aside | the same estimate | slice 25,349, top 5,054, block 106,450 | sign-off `size` of each level, `all_levels_cells` of the top |
| macros | 12 a slice and 2 in the top, 50 in all (Remora-ACC specification, Memories) | a slice has 2 fakeram_256x128, 2 fakeram_256x64 and 8 fakeregfile_64x64 (6,086 um2), the top 2 fakeram_256x64: 4 x 12 + 2 = 50 | floorplan checks (12 slice macros, 2 queue macros), final databases |
| utilization of the slice (cells, taps and macros over the core) | 52% | floorplan 50.3%, placement 50.4%, final 53.8% | flow logs (`2_4_floorplan_pdn.log`) and metrics (`3_5_place_dp.json`, `6_report.json`), sign-off `utilisation_pct` |
| utilization of the top region (the same, within the fence) | 52% | floorplan 49.6%, placement 51.8%, final 53.7% (78.4% with decap) | queries of the floorplan and final databases, top floorplan check at placement |
| channels between the slices | at most 12 um, no rows or cells | vertical 11.664 um, horizontal 11.916 um, no rows or cells | top floorplan check, `flow/remora_acc/outline.py` |
| floorplans (pins, orientations, strips, channels) | the plan | both checks pass (54 and 56 items) | floorplan checks |
| routing layers | slice M1 to M6, supply pins on M6; top signals M1 to M7, M8 and M9 power only, supply pins on M9 (Remora-ACC specification, Layers and power grid) | slice signal wire on M2 to M6, none above M6; top signal wire on M2 to M7, none above M7, supply mesh on M7 to M9; M1 carries pins and rails at both levels | sign-off `routing` (`top_layer`, `top_supply_layer`, wire by layer), `MIN_ROUTING_LAYER` and `MAX_ROUTING_LAYER` in `flow/remora_slice/config.mk` and `flow/remora_acc/config.mk`, `flow/scripts/pdn.tcl`, `flow/remora_acc/pdn.tcl` |

The estimate of 109,000 cells counts the logic that synthesis makes, before the
clock trees, hold repair and the top's repeaters, so the synthesized count
(buffers and ties aside) is the one to set against it: 106,450. After placement
the tree step and global route add 5,937 hold buffers and about 1,400 clock tree
cells to each slice, and the top holds 3,582 repeaters on the slices' ways and
1,437 port buffers (final databases).

The slice reads 47.6% as synthesized, with its tie cells, in the first floorplan
step, 50.3% at the end of the floorplan once its 5,975 flip-flops are scan
flip-flops and 4,079 taps and end caps stand in the rows, and 50.4% after
placement. The 3.4 points from placement to the end are 7,335 cells and 699 um2:
5,937 hold buffers (5,495 in the tree step and 442 at global route, 433 um2 or
2.1 points), the clock tree with its 894 buffers, 462 dummy loads, 15 delay
buffers, 19 macro clock and feed buffers, 3 driver copies, the clock port's
buffer and one split (263 um2 or 1.3 points), and 3 slew repair buffers.
Resizing, mostly the BUFx24 drive given to 23 clock buffers, adds 2 um2. The
counts are from the flow's logs (`4_1_cts.log`, `5_1_grt.log`) and the placed
and final databases.

The top region is 34.29 x 131.22 um (4,500 um2), sized by the floorplan at 49%
of its synthesized cells and its two macros. At the floorplan its members,
macros and taps fill 49.6% of it, 51.8% after placement, and 53.7% at the end.
The 569 cells added after placement, 87 um2, are 387 hold buffers, 164 clock
tree cells (the trees of `clk` and `reg_clk`, the delay and tap buffers, the
chain pieces that pass through the region and 53 dummy loads) and 18 repair
cells.

### Timing

| target | limit | run of `724dad4` | read from |
|---|---|---|---|
| core clock | 1120 ps (893 MHz); `reg_clk` 10 ns | `clk` 1120 ps in func and 10 ns in shift at both levels, `reg_clk` 10 ns | `flow/sdc/remora_slice.sdc`, `flow/sdc/remora_acc.sdc`, sign-off `sdc` (`target/clk`) |
| top port budgets, outside the block, from the registers' mean clock arrival | Remora-ACC specification, Timing budgets | descriptors 500 ps, results 450 ps, punt 560 ps, register port 5 ns on `reg_clk`, resets and crossings at most 1120 ps | `flow/sdc/remora_acc.sdc`, sign-off `sdc` and `constrained` of the top |
| slice port budgets, outside the slice | from the top's | descriptor, table and reset inputs, every output and the chain ends 784 ps; `res_ready` and `punt_ready` 700 ps | `flow/sdc/remora_slice.sdc`, sign-off `sdc` of the slice |
| slice setup and hold, extracted | no negative slack | setup +5.7 ps at SS (`res_ready`); hold +2.6 ps at FF (11 cells LVT to SLVT by the ECO stage, no wire changed) | sign-off `slack` of the slice, the ECO stage's `6_eco_vt.log` |
| slice slew, capacitance, clock slew, port skew | Liberty; 60 ps; 56 ps | no pin over; 43.2 ps; 28.6 ps | sign-off `electrical`, `clocks` of the slice |
| top setup and hold, extracted, port budgets | no negative slack | setup +34.5 ps at SS (`res1_ready` into slice 1); hold +8.3 ps func FF, +6.7 ps shift FF | sign-off `slack` of the top |
| top slew, capacitance | Liberty | no pin over (worst 283.6 ps, 18.9 fF) | sign-off `electrical` of the top |
| top clock slew, port skew | 60 ps; 56 ps | clock slew 34.9 ps; port skew 53.3 ps at SS (`u_gate_desc1`), 39.1 ps at TT, 34.7 ps at FF | sign-off `clocks` of the top |
| clock slew with sign-off's parasitics, every clock pin | 60 ps in the slice; the top's reported only | slice worst 50.1 ps at SS; top 67.3 ps at SS | own check `clock-slew` |
| flat timing across the levels | no negative slack | passes in both modes at both corners (func SS setup +12.9 ps, func FF hold +2.6 ps, shift SS hold +15.7 ps, shift FF hold +2.6 ps) | `make flat-timing`, its logs in `build/flat/logs/` |
| SLVT share of the standard cells | at most 25% (`SLVT_LIMIT` in `scripts/own_checks.mk`) | slice 5.2% (1,824 of 34,970), top 13.1% (1,543 of 11,752) | own check `slvt-share` on the final databases |

### Power and supply

| target | limit | run of `724dad4` | read from |
|---|---|---|---|
| slice IR drop | at most 1% | 0.95% VDD, 0.91% VSS | sign-off `ir` of the slice |
| top IR drop | at most 2% | 1.52% VDD, 1.26% VSS | sign-off `ir` of the top |
| power at TT on the workload, an estimate | none | slice 73.2 mW, block 305.7 mW (split below) | sign-off `power` of each level |

Both power figures are estimates, because they rest on the abstract fakeram
views of the SRAM macros. `signoff` sums each instance's power from its Liberty
view on the activity of the bench's `+test=workload` run, with extracted
parasitics at TT, the fakeram views included. It then adds to each macro
instance the power that the specification assumes for it (Remora-ACC
specification, Power: 3.0 mW a fakeram_256x128, 2.0 mW a fakeram_256x64 and
1.2 mW a fakeregfile_64x64, 19.6 mW a slice and 4.0 mW in the top), which the
sign-off limits of each level hold under `[power.macro_mw]`. The assumed power
comes on top of what the views give, not in its place. At the top each slice
counts with the total of the slice's own sign-off.

| mW at TT on the workload | slice | top, own | block |
|---|---|---|---|
| SRAM macros, from their Liberty views | 49.59 | 5.06 | 203.40 |
| SRAM macros, assumed power that sign-off adds | 19.60 | 4.00 | 82.40 |
| logic and clock (clock, sequential, combinational) | 4.06 (2.25, 1.58, 0.23) | 3.71 (2.23, 1.09, 0.39) | 19.95 |
| total | 73.25 | 12.77, or 305.75 with the four slices | 305.75 |
| leakage, within the rows above | 1.63 (1.55 of it in the macros' views) | 0.33 | 6.84 |

Sign-off's `macro_power_mw` is the first two rows together: 69.19 mW in the
slice, and 302.04 mW at the top, where it holds the four slices too. Its split
by kind leaves the assumed power out. In the slice it gives internal 50.86,
switching 1.16 and leakage 1.63 mW, 53.65 mW in all, and for the top's own
instances 7.26, 1.18 and 0.33 mW. The split between views and assumed power
was read from each sign-off's `power/instances.tsv` and the limits.

The IR-drop analysis loads every instance with the same figures: the slice at
73.25 mW (a state bank at 6.13 mW, of which 4.93 mW from its view), and the top
at 305.75 mW, each slice a 73.25 mW macro over its supply pin shapes and each
queue macro at 4.53 mW (`ir/VDD.log` of each sign-off). The drops above
therefore include the assumed macro power.

### Sign-off

| target | limit | run of `724dad4` | read from |
|---|---|---|---|
| DRC, LVS | sign-off | clean at both levels, no router violation | sign-off `drc`, `lvs`, `routing` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | `build/signoff/remora_slice/report.json` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `build/signoff/remora_acc/report.json` |
| own checks | pass | pass: clock slew, reset simulation, scan shift, SLVT share, withdrawn macro | `build/signoff/make_signoff/signoff-own-checks.log` |
| hand-off views | load back without error | `make handoff` on this run: 22 of 22 checks pass | `make handoff` in a second clone of `724dad4` (run record) |

## What is closed and what is open

The last signed-off layout is that of the clean-checkout run of `724dad4`
(release 1.1, `995ac61`), which the tables above quote. Its RTL lacks two
mends that the current RTL holds, each with a testbench run that fails on the
RTL before the mend (`438a2e6`) and passes on the current commit:

- After a core reset the register target never performs again a transfer
  whose `rp_ack` the host has seen, and it samples the port lines only while
  `rp_req` is high (Remora-ACC interface, Resets). The `reset_held` run of
  `make bench-reset` fails 125 of its 243 trials on the old RTL.
- The policer keeps the fill below 1/256 byte in the phase of the stamp, so
  successive fills add up to the configured rate (Remora-ACC interface,
  Policer, Arithmetic). The `meter` run of `make bench-meter` (three phases of
  1,000,000 cycles against an exact RFC 4115 meter) gives 8 green frames in
  place of 16 in its second and third phases on the old RTL.

No layout of the mended RTL is signed off. The latest clean-checkout `make
signoff` of it is that of `b6f0425` (run record "make signoff from a clean
checkout of commit b6f0425"):

| item | limit | run of `b6f0425` |
|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF FAIL on `slack` alone, 26 checks pass and 7 do not apply |
| slice setup at SS, hold at FF | no negative slack | setup +30.2 ps (`punt_ready`); hold -1.1 ps at `desc_data[126]` into `u_input.stage1_descriptor[126]`, 3 descriptor inputs miss, -1.5 ps in all |
| slice clock slew, data slew, port skew | 60 ps; 320 ps; 56 ps | 36.9 ps at TT; 273.9 ps at SS; 51.4 ps at SS |
| slice IR drop, power at TT | 1%; none | 0.95%; 73.5 mW, an estimate on the fakeram views |
| slice bench, coverage, mutants | sign-off bars | pass; lines and branches 100%; 29 of 30 and 19 of 20, latency 12 cycles |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL on `slack`, `electrical` and `levels` (the slice's verdict), 25 checks pass |
| top setup at SS, hold at FF | no negative slack | setup -4.9 ps at `desc2_data[17]` into `u_slice2/desc_data[17]`; hold +7.0 ps |
| top data slew | 320 ps | 349.9 ps at SS at `repeater_1148/A`, the end of a 201 um piece of a port gate's closing run |
| top clock slew, port skew, IR drop, power at TT | 60 ps; 56 ps; 2%; none | 19.1 ps at TT; 45.3 ps at SS; 1.02%; 306.0 mW, an estimate on the fakeram views |
| top DRC, LVS, bench, mutants | sign-off | clean; pass; 30 of 30 and 19 of 20 |
| floorplan checks, own checks | pass | pass; clock slew with sign-off's parasitics: slice 57.6 ps, top 50.4 ps at SS |
| flat timing | no negative slack | FAIL: func SS setup -4.1 ps at `u_slice2/u_input.stage1_descriptor[17]`; func FF hold +6.5 ps, shift SS hold +0.1 ps, shift FF hold +6.5 ps |

The slice's misses come from global route's estimate, which read those input
paths 7 to 21 ps better than sign-off did. The top's slew miss comes from the
repeater step, which skipped a cut where the way ran just outside the rows of
the east strip. The current commit changes the flow for both, and neither
change has a routed figure yet:

- The slice's hold repair at global route takes the registers behind the
  data inputs with 23 ps of hold uncertainty. From that run's tree step,
  global route's estimate then read the worst twelve descriptor inputs at
  +25.2 to +61.8 ps of hold (+14.0 to +22.5 ps in the run).
- The repeater step cuts at the nearest point with rows within 10 um of the
  way where the way itself has none. From that run's floorplan, the longest
  piece at global placement is 127.7 um (209.0 um in the run).

No clean-checkout run has been made of these changes. The sign-off and
flat-timing misses stand in `signoff/pending` with their figures. A row whose item passes
makes `signoff` fail, so the rows that the changes answer come out before the
next run of record.

Open:

- A clean-checkout `make signoff` of one commit that passes at both levels,
  with flat timing and the own checks, on the mended RTL.
- The top's setup at slice 2's descriptor input, -4.9 ps at SS in the run of
  `b6f0425`, which no change mends yet.
- Thin margins in the run of `b6f0425`, which pass: flat shift-mode hold +0.1
  ps at SS at the punt queue's scan input, slice port skew 51.4 ps against 56
  ps, slice clock slew 57.6 ps against 60 ps (own check), top hold +7.0 ps.
- The threshold-voltage stage's log says "no driver cell to swap" for a data
  pin whose driver it has already swapped or tried, which is wrong wording.
- In top trial acc_40 one repeater piece of 199 um at the north end of the top
  region gave 331 ps of slew at SS (limit 320 ps); acc_42, on the same
  placement, passed at 289.7 ps. The repeater step still skips a cut that
  finds no row within 10 um of its way.

The slice's ECO round (`make eco`, `flow/scripts/eco.tcl` and
`flow/scripts/eco_correction.tcl`) is kept but is not part of `make
signoff` unless `ECO_ROUNDS=1` or `2`. It last ran at `f971fed`, on the
routed slice of that commit's clean-checkout run, where its detailed routing
stopped twice on DRT-1231 before the third attempt routed clean (run record
"Slice clock nets within their macro band, and clock slew at global route").

## Building and testing

The project needs the installed tools: `signoff` (the sign-off command, which
judges everything built here), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout's Python
module, Verilator, Icarus Verilog and Python 3. The test command, which CI
runs, is

    make ci

It runs the model's self-test and checks the generated cases against their
generator, the counter wrap run, the policer meter run and the reset runs
(`make bench-wrap bench-meter bench-reset`), `signoff run --only lock,design,bench` on both levels with
coverage and mutants at the top, the slice flow through global placement and
the top's synthesis, `signoff run --early` on both levels, and the floorplan
checks with their failing inputs.

    make signoff

rebuilds both levels to GDS (the slice with no ECO round unless
`ECO_ROUNDS=1` or `2`; a round that stops leaves the routed slice and says so
in the summary; then the threshold-voltage ECO stage, which also takes paths from input
ports, `ECO_VT=0` to leave it out and `ECO_VT_INPUTS=0` to keep it to
register-to-register paths; and its views),
runs the full sign-off of each level, the floorplan checks, the own checks and
flat timing (`SIGNOFF_RECORD=--record` renews `runs/signoff.csv` for a run of
record), and writes each step's result and time to
`build/signoff/make_signoff/summary.txt`. It takes several hours.

    make handoff

writes the views that chip integration takes (GDS, LEF, Liberty at three
corners, netlists, SPEF and SDC of each mode) for both levels into
`build/handoff/`, and loads each one back.

Other targets: `make synth floorplan place cts route final eco eco-vt views` (slice
stages, results in `build/remora_slice/base/`), `make acc-synth acc-floorplan
acc-place acc-cts acc-grt acc-grt-estimate acc-route acc-final` (top),
`make own-checks`, `make own-checks-fail`, `make flat-timing`, `make
ready-margin` (every path from the slice's ready inputs, with sign-off's slow
parasitics), and `make slice-image acc-image-routed`, which copy the routed pictures into
`doc/images/` (`make signoff` leaves the checkout unchanged). `build/` is
meant to be a link to a folder outside the checkout. Earlier figures (the
first floorplan, run 30 and acc_31, the clean runs of `0324ad1`, `8dc8f8e`,
`77834b0` and `67e134c`) are in their run records, which are all in `runs/`.
