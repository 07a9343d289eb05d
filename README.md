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

The figures below come from one run: `make signoff NUM_CORES=10 ACC_CORES=10
SIGNOFF_JOBS=5 SIGNOFF_ACC_JOBS=12 SIGNOFF_RECORD=--record` in a fresh clone of
commit `8db0c16` with `build/` empty (run record "make signoff from a clean
checkout of commit 8db0c16"). It built the slice to GDS with its
threshold-voltage ECO stage, the slice's views, the top to GDS, judged both
levels with `signoff`, and ran the floorplan checks, the own checks and flat
timing. Since that commit only records and documents have changed. The picture
above is that run's routed top, drawn by `make acc-image-routed`, and the one
below is its routed slice as signed off, copied by `make slice-image` from the
threshold-voltage ECO stage's final report and reduced to 1200 pixels wide.

![Routed slice of the same run, as signed off](doc/images/remora_slice_routed.png)

The last column of each table says where a figure was read. Sign-off's figures
and checks are in each level's `report.json` (`build/signoff/remora_slice/` and
`build/signoff/remora_acc/`, with each tool's log beside it), and `signoff help
checks` says what each check judges. The flow's own figures are in each level's
logs (`build/remora_slice/base/logs/`, `build/remora_acc/logs/`). The floorplan
checks, the own checks and flat timing log to `build/signoff/make_signoff/`.
Where a row gives a count from the run's final databases, it was taken with a
short OpenROAD query after the run and is not a figure that any check judges.

### Function

| target | limit | run of `8db0c16` | read from |
|---|---|---|---|
| sustained throughput | 1000 lookups per 1000 cycles | 1000 | bench `+test=workload`, sign-off `bench` and `goals` of the top |
| latency, accepted to presented | at most 16 cycles | 12 | the same run |
| testbench, coverage, mutants | every run passes; sign-off bars | pass at both levels; slice lines and branches 100%, top 99.7% and 99.3%; mutants top 30/30 and 19/20, slice 29/30 and 19/20 | sign-off `bench`, `coverage`, `mutants` of each level |
| register transfer after a core reset, policer fill remainder | the interface (Resets; Policer, Arithmetic) | `reset_held` passes 243 of 243 trials, `meter` gives 16, 16 and 16 green frames | `make bench-reset`, `make bench-meter` in a second clone of `8db0c16` (run record) |
| reset and scan | own checks pass | reset simulation of the RTL and both final netlists, scan shift through 8 and 36 chains | own checks `reset-sim`, `scan-shift` |

### Size and floorplan

| target | limit | run of `8db0c16` | read from |
|---|---|---|---|
| slice outline | at most 21,600 um2 | 159.84 x 131.22 um (20,974 um2) | sign-off `placement`, `goals` of the slice |
| top bounding box | at most 220,000 um2, W = 2H | 652.32 x 326.16 um (212,761 um2) | sign-off `placement`, `goals` of the top |
| placed cells (no fill, decap or tap) | about 109,000 in the block, from 4 x 24,000 a slice and 13,000 for the top (Remora-ACC specification, Slice size and Top size) | slice 32,355, top 10,966, block 4 x 32,355 + 10,966 = 140,386 | sign-off `placed_cells` of each level |
| cells as synthesized, buffers and ties aside | the same estimate | slice 25,504, top 4,164, block 106,180 | sign-off `size` of each level, `all_levels_cells` of the top |
| macros | 12 a slice and 2 in the top, 50 in all (Remora-ACC specification, Memories) | a slice has 2 fakeram_256x128, 2 fakeram_256x64 and 8 fakeregfile_64x64 (6,086 um2), the top 2 fakeram_256x64: 4 x 12 + 2 = 50 | floorplan checks (12 slice macros, 2 queue macros), final databases |
| utilization of the slice (cells, taps and macros over the core) | 52% | placement 50.7%, final 53.1% | flow metrics (`3_5_place_dp.json`), sign-off `utilisation_pct` |
| utilization of the top region (the same, within the fence) | 52% | the flow's final report: 937.6 um2 of cells in the 2,182.5 um2 free of the queue keep-outs (43.0%); the share with taps and macros was not measured on this run | `build/remora_acc/logs/6_report.log` |
| channels between the slices | at most 12 um, no rows or cells | vertical 11.664 um, horizontal 11.916 um, no rows or cells | top floorplan check, `flow/remora_acc/outline.py` |
| floorplans (pins, orientations, strips, channels) | the plan | both checks pass | floorplan checks |
| routing layers | slice M1 to M6, supply pins on M6; top signals M1 to M7, M8 and M9 power only, supply pins on M9 (Remora-ACC specification, Layers and power grid) | no slice net above M6, no top signal net above M7, no top supply net above M9 | sign-off `routing` (`top_layer`, `top_supply_layer`), `flow/scripts/pdn.tcl`, `flow/remora_acc/pdn.tcl` |

The estimate of 109,000 cells counts the logic that synthesis makes, before the
clock trees, hold repair and the top's repeaters, so the synthesized count
(buffers and ties aside) is the one to set against it: 106,180. Of the
slice's 32,355 placed cells, 2,756 are hold buffers, 1,549 clock tree
cells and 426 port buffers. Of the top's 10,966, 3,642 are
repeaters and 149 branch buffers on the slices' ways, 1,462 port
buffers, 721 hold buffers and 279 clock tree cells (final
databases).

### Timing

| target | limit | run of `8db0c16` | read from |
|---|---|---|---|
| core clock | 1120 ps (893 MHz); `reg_clk` 10 ns | `clk` 1120 ps in func and 10 ns in shift at both levels, `reg_clk` 10 ns | `flow/sdc/remora_slice.sdc`, `flow/sdc/remora_acc.sdc`, sign-off `sdc` (`target/clk`) |
| top port budgets, outside the block, from the registers' mean clock arrival | Remora-ACC specification, Timing budgets | descriptors 500 ps, results 450 ps, punt 560 ps, register port 5 ns on `reg_clk`, resets and crossings at most 1120 ps | `flow/sdc/remora_acc.sdc`, sign-off `sdc` and `constrained` of the top |
| slice port budgets, outside the slice | from the top's | descriptor, table and reset inputs, every output and the chain ends 784 ps; `res_ready` and `punt_ready` 700 ps | `flow/sdc/remora_slice.sdc`, sign-off `sdc` of the slice |
| slice setup and hold, extracted | no negative slack | setup +16.1 ps at SS (`u_policer.stage9_length[1]` to `u_policer.read_data[7]`); hold +2.9 ps at FF (11 cells LVT to SLVT by the ECO stage, no wire changed); descriptor inputs at least +74.1 ps within the slice's budget | sign-off `slack` of the slice, the ECO stage's `6_eco_vt.log` |
| slice slew, capacitance, clock slew, port skew | Liberty; 60 ps; 56 ps | no pin over (worst 287.6 ps, 13.8 fF); 37.1 ps; 51.2 ps | sign-off `electrical`, `clocks` of the slice |
| top setup and hold, extracted, port budgets | no negative slack | setup +24.5 ps at SS (`desc2_data[117]` into slice 2); hold +8.9 ps at FF in both modes | sign-off `slack` of the top |
| top slew, capacitance | Liberty | no pin over (worst 277.8 ps, 11.7 fF) | sign-off `electrical` of the top |
| top clock slew, port skew | 60 ps; 56 ps | clock slew 29.2 ps; port skew 53.7 ps at SS (`u_gate_desc1`) | sign-off `clocks` of the top |
| clock slew with sign-off's parasitics, every clock pin | 60 ps in the slice; the top's reported only | slice worst 58.0 ps at SS; top 53.7 ps at SS | own check `clock-slew` |
| flat timing across the levels | no negative slack | passes in both modes at both corners (func SS setup +16.1 ps, func FF hold +2.9 ps, shift SS hold +6.7 ps, shift FF hold +2.9 ps) | `make flat-timing`, its logs in `build/flat/logs/` |
| SLVT share of the standard cells | at most 25% (`SLVT_LIMIT` in `scripts/own_checks.mk`) | slice 5.7%, top 13.7% | own check `slvt-share` on the final databases |

### Power and supply

| target | limit | run of `8db0c16` | read from |
|---|---|---|---|
| slice IR drop | at most 1% | 0.95% VDD, 0.91% VSS | sign-off `ir` of the slice |
| top IR drop | at most 2% | 0.77% VDD, 0.80% VSS | sign-off `ir` of the top |
| power at TT on the workload, an estimate | none | slice 73.5 mW, block 306.0 mW (split below) | sign-off `power` of each level |

Both power figures are estimates, because they rest on the abstract fakeram
views of the SRAM macros. `signoff` sums each instance's power from its Liberty
view on the activity of the bench's `+test=workload` run, with extracted
parasitics at TT, the fakeram views included. It then adds to each macro
instance the power that the specification assumes for it (Remora-ACC
specification, Power: 3.0 mW a fakeram_256x128, 2.0 mW a fakeram_256x64 and
1.2 mW a fakeregfile_64x64, 19.6 mW a slice and 4.0 mW in the top), which the
sign-off limits of each level hold under `[power.macro_mw]`. At the top each
slice counts with the total of the slice's own sign-off. The IR-drop analysis
loads every instance with the same figures, so the drops include the assumed
macro power.

| mW at TT on the workload | slice | top's own instances | block |
|---|---|---|---|
| SRAM macros, from their Liberty views and the assumed power (`macro_power_mw`) | 69.19 | 9.06 | 285.80 |
| logic and clock (clock, sequential, combinational) | 4.36 (2.55, 1.57, 0.23) | 2.79 (1.97, 0.41, 0.41) | 20.21 |
| total | 73.54 | 11.85 | 306.02 |
| internal, switching and leakage, assumed power left out | 51.11, 1.20, 1.62 | 6.50, 1.00, 0.35 | |

The top's own figures are the top's sign-off less four times the slice's. The
split by kind and the clock, sequential and combinational split are sign-off's
figures of each level.

### Sign-off

| target | limit | run of `8db0c16` | read from |
|---|---|---|---|
| DRC, LVS | sign-off | clean at both levels, no router violation | sign-off `drc`, `lvs`, `routing` |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (7 do not apply) | `build/signoff/remora_slice/report.json` |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, `levels` on the slice's PASS among them | `build/signoff/remora_acc/report.json` |
| own checks | pass | pass: clock slew, reset simulation, scan shift, SLVT share, withdrawn macro | `build/signoff/make_signoff/signoff-own-checks.log` |
| hand-off views | load back without error | `make handoff` on this run's build: 22 of 22 checks pass | `make handoff` in the clone of `8db0c16` after the run |

## What is closed and what is open

Both levels are signed off on the layout of `8db0c16`, which the tables above
quote, and `signoff/pending` is empty. Against release 1.1 (the layout of
`724dad4`) the RTL holds two mends, each with a testbench run that fails on
the RTL before the mend (`438a2e6`) and passes on `8db0c16`:

- After a core reset the register target never performs again a transfer
  whose `rp_ack` the host has seen, and it samples the port lines only while
  `rp_req` is high (Remora-ACC interface, Resets). The `reset_held` run of
  `make bench-reset` fails 125 of its 243 trials on the old RTL and none on
  `8db0c16`.
- The policer keeps the fill below 1/256 byte in the phase of the stamp, so
  successive fills add up to the configured rate (Remora-ACC interface,
  Policer, Arithmetic). The `meter` run of `make bench-meter` (three phases of
  1,000,000 cycles against an exact RFC 4115 meter) gives 8 green frames in
  place of 16 in its second and third phases on the old RTL, and 16, 16 and 16
  on `8db0c16`.

Margins that pass with little room in that run: the top's port skew, 53.7 ps
at SS at `u_gate_desc1` against 56 ps; the slice's hold at FF, +2.9 ps at the
scan input of `u_input.stage1_descriptor[84]` (the same in flat timing); and
the slice's clock slew with sign-off's parasitics, 58.0 ps at SS at
`delaybuf_17_clk/A` against 60 ps (own check).

The flow's final report of the top times paths from `scan_en` and
`test_mode`, which the flow leaves free so that shift paths get hold repair
and which sign-off holds by case analysis in each mode. Its worst setup figure
(-16.8 ps in that run) is therefore not sign-off's.

Open:

- The threshold-voltage stage's log says "no driver cell to swap" for a data
  pin whose driver it has already swapped or tried, which is wrong wording.
- The repeater step still skips a cut that finds no row within 10 um of its
  way.

The slice's ECO round (`make eco`, `flow/scripts/eco.tcl` and
`flow/scripts/eco_correction.tcl`) is kept but is not part of `make
signoff` unless `ECO_ROUNDS=1` or `2`, and the signed-off layout did not
need it. It last ran at `f971fed`, on the routed slice of that commit's
clean-checkout run, where its detailed routing stopped twice on DRT-1231
before the third attempt routed clean (run record "Slice clock nets within
their macro band, and clock slew at global route").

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
record; `SIGNOFF_JOBS` and `SIGNOFF_ACC_JOBS` set the cores of the slice's and
the top's sign-off), and writes each step's result and time to
`build/signoff/make_signoff/summary.txt`. It takes two and a half hours or
more.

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
`77834b0`, `67e134c`, `724dad4` (release 1.1), `f971fed`, `b6f0425` and
`83172ec`) are in their run records, which are all in `runs/`.
