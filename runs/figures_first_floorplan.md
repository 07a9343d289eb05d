# Figures of the first floorplan

The README's account of the block at commit `75b1aad`, before the second floorplan revision, kept as it stood. Its runs and commits are those that it names.

## Targets and results

The RTL is frozen at commit `8fb2bed`. Figures come from the runs named, made
on the flow files of the commit that each record names; the records are in
`runs/` and the table of runs in `runs/runs.csv`. Each level has two sets of
figures. The first are the best so far: the slice of run 22 (commit
`9cc96dc`), signed off after four ECO rounds, each started on the one before,
and the top acc_22 on its views (the flow of commit `d0808bc`, its global-route
hook's bracket error mended, as its record says). The second are those of the
layouts that `make signoff` built from a clean checkout of commit `8034467`
(called "make signoff" below): the committed flow's own result, whose sign-off
runs are the latest, with the pending list of commit `f4cf354`, and whose
figures `signoff/pending` and `runs/signoff.csv` give. Run 22 is the one
`SIGNOFF PASS`; no top and so not the block is signed off. A third set is
that of the slice ECO with estimates corrected to the routed parasitics
(commits `b0dbe56` and `9c97fa3`, `runs/eco_b0dbe56.rst`): on the slice of
`make signoff` at `8034467`, two ECO rounds give `SIGNOFF PASS` (setup +9.8 ps
at SS, hold +6.5 ps at FF), whose figures `runs/signoff.csv` now holds for the
slice; `make signoff` runs both rounds from `9c97fa3` on, and has not been run
end to end from a clean checkout since. Only a `SIGNOFF
PASS` of the `signoff` command at every level, with the project's own checks
passing, signs off the block.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput | 1000 lookups per 1000 cycles | 1000 | bench `+test=workload` |
| latency, accepted to presented | at most 16 cycles | 12 | bench `+test=workload` |
| sustained run against the model | bit for bit | matches, 12,000 lookups | bench `+test=workload` |
| testbench | every run passes | 12 of 12 sign-off runs, and `+test=wrap` past the counter wrap | `make ci`, `make bench-wrap` |
| coverage | lines and branches at 90% | 100% and 100% (slice), 100% and 99.7% (top) | run 14, acc_22 |
| mutants | sign-off bars | 100% and 95% of the control draws at the top; 96.7% and 95% at the slice | acc_22, run 22 |
| withdrawn fakeregfile_128x64 | absent from every library set | absent at both levels | `make own-checks` |
| slice cells at first synthesis | about 24,000 (WAYS 2 planned) | 26,904 at WAYS 2, 27,224 at WAYS 3; WAYS = 2 | runs 01, 02 |
| slice outline and utilization | 52% | 159.84 x 131.22 um; 50.4% placed, 54.9% after the fourth ECO round | runs 05, 22 |
| top's fenced region | 52% | 34.72 x 130.95 um, 49.8% placed; 36.0% of the rows outside the macro blockages after routing | acc_22 |
| L die | W = 2H | 573.48 x 286.74 um, 131,552 um2 with the notch obstructed | `make acc-check-floorplan` |
| channels between slices | at most 12 um | 11.88 and 11.92 um, no rows or cells | `make acc-check-floorplan` (43 of 43 on acc_22) |
| SLVT share | at most 25% of cells | 5.1% (slice, run 21), 15.5% (top, acc_22) | `make signoff-own-checks` |
| slice setup and hold, SS / FF, extracted | no negative slack | run 22: setup +16.4 ps at SS, hold +6.4 ps at FF. make signoff: setup -24.7 ps at SS (one endpoint in the policer), hold +0.9 ps at FF. Corrected ECO on that slice: +9.2 / +1.0 ps after round 1, +9.8 / +6.5 ps after round 2 | run 22; make signoff; eco_b0dbe56, eco_9c97fa3 |
| slice slew, capacitance | Liberty | run 22: no pin over its limit at any corner. make signoff: 3 pins over 320 ps at SS, worst 397.1 ps; the same 3 after corrected round 1; none after round 2 | run 22; make signoff; eco_9c97fa3 |
| slice clock slew at every tree pin | 60 ps (SDC) | 55.0 ps at SS, 47.4 ps at FF, func and shift | `scripts/clock_slew.sh` with run 22's SPEF |
| slice DRC, LVS, IR drop, power | sign-off | 0 DRC markers, LVS clean, 0.95% against 1%, 73.4 mW | run 22 |
| slice sign-off | SIGNOFF PASS | run 22: SIGNOFF PASS, 27 checks, after four ECO rounds on the routed slice. make signoff: SIGNOFF OPEN, 25 passed, slack and electrical open, after one ECO round. Corrected ECO, two rounds on make signoff's slice: SIGNOFF PASS, 27 checks, `--record` | run 22; make signoff (`--record`, pending of `f4cf354`); eco_9c97fa3 |
| top routed to GDS | 0 router markers | 0 markers; DRC and LVS pass | acc_22; make signoff |
| top setup and hold, extracted | no negative slack | acc_22: setup at SS -45.9 ps (`res1_ready` to slice 1, 3 endpoints), output setup at SS -42.6 ps (slice 3's `res_result[3]`, 6 endpoints); hold +5.5 ps at FF. make signoff: setup at SS -42.3 ps (`u_gate_slice1/open` to slice 1's `res_ready`, 9 endpoints), output setup -151.7 ps at SS and -58.0 ps at TT (slice 1's results, 16 endpoints); hold +0.8 ps at FF. Judged with the slice views of eco_9c97fa3 (no full run): setup -42.3 ps, output setup -152.9 ps at SS, hold -2.5 ps at FF (`desc3_data[4]`, pending) | acc_22; make signoff; eco_9c97fa3 |
| top slew, capacitance | Liberty | acc_22: 361 pins over 320 ps at SS, worst 0.979 ns, on runs of 200 to 450 um (its views had no limit on slice inputs); 2 pins at 24.26 and 24.14 fF against 23.04 fF. make signoff, with the limit on slice inputs: 445 pins at SS, worst 1.474 ns on slice 2's readback pieces routed in 472 to 488 um; 2 pins at 24.27 and 24.09 fF | acc_22; make signoff |
| top IR drop | at most 2% | 0.67% VDD, 0.77% VSS (acc_22); 0.58% and 0.77% (make signoff) | acc_22; make signoff |
| top power | sign-off | 305.4 mW at TT on the workload, each slice at its own 73.4 mW (acc_22); 305.3 mW (make signoff) | acc_22; make signoff |
| top sign-off | SIGNOFF PASS | acc_22: SIGNOFF OPEN, 27 checks pass (DRC, LVS, IR drop, levels, power, crossings, mutants, coverage among them), slack and electrical open. make signoff: in the run itself SIGNOFF FAIL (`levels`, since its slice failed, and `record`); judged again with the pending list of `f4cf354` and `--record`, SIGNOFF OPEN, 26 pass, slack, electrical and levels open | acc_22; make signoff |
| flat timing across the levels | no negative slack | acc_22 with run 22: func slow setup -240.4 ps, 343 boundary endpoints; func fast -92.2 ps on 2; hold +5.5 ps. make signoff: func slow -259.2 ps at `res1_desc[0]`, 370 endpoints; func fast -115.7 ps on 3; hold passes (22.6 and 0.9 ps). Shift passes at both corners in both | `runs/flat_timing.rst`, `runs/make_signoff_8034467.rst` |
| scan shift, every chain | shifts | 8 slice chains (run 21) and all 36 chains through the routed top of acc_22 | `make signoff-own-checks` |
| four-state reset simulation | no unknown control output | none, on the RTL and on the routed netlists of acc_22 and run 21 | `make signoff-own-checks` |
| `make signoff` from a clean checkout | SIGNOFF PASS at both levels | ran end to end at commit `8034467` (from the clean global route of `cb1fbab`, same inputs) in 4 h 34 min after the slice's 70 min of detailed routing: `SIGNOFF FAIL` at both levels in the run; SIGNOFF OPEN at both once the pending list took its misses (slice: setup -24.7 ps at SS after one ECO round, 3 slew pins; top: slack and electrical). Floorplan and own checks pass; flat timing fails | `runs/make_signoff_8034467.rst` |

## What is closed and what is open

Closed: the specification, the interface manual and the review table, whose
results section says what each run showed; the reference model and its
generated cases; the RTL, frozen; the top-level testbench (twelve sign-off runs
and the counter wrap run, all passing against the model); coverage and
mutants; the project's own checks (four-state reset simulation, scan shift,
SLVT share, clock slew, withdrawn macro, floorplan and top floorplan, flat
timing), each shown to fail on a bad input; both levels routed to GDS from the
committed flow, the slice with its ECO stage and its views written one corner
a session, and a full sign-off run on each level; `make signoff` from a clean
checkout, end to end (4 h 34 min after the slice's detailed routing). The
slice of run 22 is signed off; the slice that `make signoff` builds with one
ECO round is not, and its top is not (both SIGNOFF OPEN with the pending list
of `f4cf354`). At the top, routing, DRC, LVS, crossings, the slices' `levels`, the
workload's power and now the IR drop pass (acc_22): the top's drop fell from
5.5% to 0.77% once the slice's abstract gave its supply straps as segments
(the analysis loads a macro at the centre of each supply pin shape, so each
slice's 73 mW had entered the grid on one column), M8 and M9 carried a strap
of each supply every 5.4 um, and the feed points ran along the straps under
each bump's pad.

Open, each listed in `signoff/pending` with its figure:

- Top, slew and the port budgets on the long runs. The runs between the
  slices' pins and the west edge or the top region are 200 to 450 um, and in
  a channel full of them a wire gathers about 0.25 fF/um, so 200 um of M4
  already reaches the 320 ps limit (review row R18). acc_22 cuts only slice
  2's side buses in the south strip and leaves 361 pins over the limit at SS,
  and misses setup by 45.9 ps on `res1_ready` and by 42.6 ps on slice 3's
  results. acc_23 sends the results of slices 1 and 3 along the north and
  south strips and cuts every long run there (492 repeaters): 144 pins over,
  but slice 1's results miss setup by up to 149.9 ps, where a piece meant to
  be 180 um was routed round the congested top of the vertical channel in
  460 um (`runs/acc_23_route.rst`). Slice 0's punt, table and readback runs
  cross no strip at all. The plain channels leave no place to cut them; a
  repeater island at the channels' crossing, or a register stage on these
  paths, would change the requirements or the plan.
- Top, capacitance: two cells in `u_punt_fifo` drive 24.26 and 24.14 fF
  against 23.04 fF (acc_22), 24.27 and 24.09 fF on the top of `make signoff`.
- Flat timing on acc_22 with the signed slice misses setup by up to 240.4 ps
  at the slow corner on 343 boundary endpoints, and by 92.2 ps at the fast
  corner on slice 2's descriptors, whose port buffer drives about 370 um of
  wire with 1.17 ns of slew at the slice pin. The top's sign-off cannot see
  that slew: the slice's timing views carried no `max_transition` on its
  inputs. The views now take the kit's limit on every input
  (`flow/scripts/view_limits.py`, from the commit after acc_22's sign-off);
  with it, an STA of acc_22 with the flow's SPEF at SS counts 669 pins over
  the limit instead of 361, 308 of them slice inputs (worst
  `u_slice2/tbl_data[6]`, 1.239 ns). The first sign-off to read such views,
  that of the top of `make signoff` (acc_23's flow), counts 445 pins at SS,
  worst 1.474 ns on slice 2's readback pieces routed in 472 to 488 um for a
  way of about 170 um; its flat timing misses by 259.2 ps at SS and 115.7 ps
  at FF. Shift mode passes at both corners in both.
- `make signoff` from a clean checkout (commit `8034467`, from the clean
  global route of `cb1fbab`, whose inputs are the same) ran end to end and
  ends `SIGNOFF FAIL` at both levels; judged again with its misses in the
  pending list, both levels are `SIGNOFF OPEN`. It does not reproduce the
  signed slice:
  its one ECO round on a fresh route ends at -24.7 ps of setup and 3 slew pins
  over the limit, where the slice of record took four rounds, each started on
  the one before; a second round, run apart, ended at -24.07 ps on the same
  path. Its top fails `levels` for that reason, and `record` since its figures
  are not acc_22's (`runs/make_signoff_8034467.rst`; its layout pictures,
  `doc/images/remora_*_routed_make_signoff.png`, are in commit `f06fbb6` and
  no longer in `doc/images`). The slice's miss is closed
  by the corrected ECO (`runs/eco_b0dbe56.rst`): the repair had timed that
  path on the placement estimator, 151 ps better than its SPEF, so it now
  takes the difference as setup uncertainty at each near-critical endpoint,
  and buffers long wires on failing paths and over the slew limit. Two rounds
  on that slice give `SIGNOFF PASS`. The top was not laid out again on the new
  views: judged with them (no full run, DRC and IR left out), it keeps its
  slack and electrical misses and adds a hold miss of 2.5 ps at FF on
  `desc3_data[4]` to slice 3, which its hold repair could not see.
- The top's long runs cannot leave the high-resistance layers within the
  plan's strips and channels: taking 70% of M4 and M5 out of the channels
  overflowed global routing (34,830), and routing the 740 nets that span
  150 um or more on M4 to M7 cut the estimated slew misses from 379 to 293
  but made detours that took the estimated worst setup from -259 to
  -1,079 ps (acc_26, acc_27: `runs/acc_26_long_runs.rst`, which also groups
  the 445 pins by class and layer). Closing them needs wider strips, a
  repeater island or M6 and M7 over the slices: a change of the plan.
- More cuts at the top overflow its global route. One BUFx12f per slice pin on
  the 35 nets that reach several slices (`flow/remora_acc/broadcast.tcl`, not
  in the flow), and slice 0's descriptors cut in the north strip, each failed
  global routing (acc_24, acc_25: `runs/acc_24_grt.rst`); the committed flow
  stays at acc_23's.

Mutant survivors, each read and explained in `tb/README.rst`: at the top, a
bank read enable during reset (no output changes); at the slice, an output
store entry clocked half a cycle early (visible only on `resN_desc` while
`resN_valid` is low, which the interface leaves undefined) and `table_valid`
not cleared by reset (overwritten before it can be read).

