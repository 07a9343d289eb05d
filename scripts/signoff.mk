SIGNOFF_JOBS ?= 6
# The top's sign-off runs alone at the end of make signoff, so it may take more cores than the slice's, which runs
# beside the top's layout.
SIGNOFF_ACC_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_OUT := build/signoff
SIGNOFF_LOG := $(SIGNOFF_OUT)/make_signoff
SIGNOFF_STEPS := bench-wrap signoff-slice-layout signoff-slice signoff-acc-layout signoff-acc signoff-floorplans \
  signoff-own-checks signoff-flat-timing
# ECO rounds on the routed slice before its views are written; none by default (ECO_ROUNDS=1 or 2 runs them).
# The slice of the clean-checkout run of f971fed, routed without one, missed hold by 2.4 ps at FF at four write-data
# inputs of a policer state bank. On that slice a round mended it (hold +5.0 ps) but its detailed routing stopped
# twice on DRT-1231 before the third attempt routed clean, so the miss is now held at global route instead
# (grt_repair.tcl), which read +6.5 ps routed on the same placement. A round that stops (detailed routing left with
# violations after its attempts) leaves the routed slice as it was: the step says so in its log and in the
# summary, and the views and sign-off are then those of the slice without it.
ECO_ROUNDS ?= 0
# The threshold-voltage ECO (make eco-vt) runs last on the slice by default: it changes no wire, so it cannot
# stop in routing. The clean-checkout run of 77834b0 left the slice 1.7 ps short of setup at SS on one policer
# path, which it mends (run record "make signoff from a clean checkout of commit 77834b0"). ECO_VT=0 leaves it out.
ECO_VT ?= 1

.PHONY: signoff $(SIGNOFF_STEPS)

# Every step runs even when one before it failed, unless it needs that step's layout. The slice's sign-off runs
# beside the top's layout, which needs only the slice's views. The summary names each step with its result and
# time, and the target fails if any step did.
signoff:
	@mkdir -p $(SIGNOFF_LOG); rm -f $(SIGNOFF_LOG)/summary.txt; start=$$(date +%s); \
	step() { \
	  begin=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$1 > $(SIGNOFF_LOG)/$$1.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$$result $$1 $$(( $$(date +%s) - begin )) s" | tee -a $(SIGNOFF_LOG)/summary.txt; \
	  [ $$result = PASS ]; \
	}; \
	status=0; \
	step bench-wrap || status=1; \
	step signoff-slice-layout || status=1; \
	step signoff-slice & slice=$$!; \
	step signoff-acc-layout || status=1; \
	wait $$slice || status=1; \
	for name in signoff-acc signoff-floorplans signoff-own-checks signoff-flat-timing; do \
	  step $$name || status=1; \
	done; \
	echo "make signoff: $$(( $$(date +%s) - start )) s in all, commit $$(git rev-parse --short HEAD 2>/dev/null)" \
	  | tee -a $(SIGNOFF_LOG)/summary.txt; \
	grep -h '^SIGNOFF ' $(SIGNOFF_LOG)/signoff-slice.log $(SIGNOFF_LOG)/signoff-acc.log 2>/dev/null \
	  | tee -a $(SIGNOFF_LOG)/summary.txt; \
	exit $$status

# slice to GDS, its ECO rounds (ECO_ROUNDS) and its views
# A second ECO round starts on the first one's layout: on the first floorplan, the first round's routing raised three
# long wires over the slew limit by coupling alone, which only the SPEF after it shows (runs/eco_b0dbe56.rst).
signoff-slice-layout:
	$(MAKE) $(SLICE)/results/6_final.odb
	if [ -n "$(filter 1 2,$(ECO_ROUNDS))" ]; then $(MAKE) eco || { rm -f $(SLICE_ECO)/results/6_final.gds; \
	  echo "make signoff: the ECO round stopped; the slice stands as routed without it" \
	  | tee -a $(SIGNOFF_LOG)/summary.txt; }; fi
	$(if $(filter 2,$(ECO_ROUNDS)),$(MAKE) eco ECO_SOURCE=$(SLICE_ECO))
	if [ "$(ECO_VT)" = 1 ]; then \
	  if [ -f $(SLICE_ECO)/results/6_final.gds ]; then $(MAKE) eco-vt ECO_SOURCE=$(SLICE_ECO); \
	  else $(MAKE) eco-vt; fi; fi
	$(MAKE) views

# A level is signed off only by its own PASS line, whatever the exit code. SIGNOFF_RECORD=--record renews the
# figures in runs/signoff.csv, which the check 'record' compares against, for the run of record.
SIGNOFF_RECORD ?=
signoff-slice:
	signoff run signoff/remora_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/remora_slice | tee $(SIGNOFF_OUT)/remora_slice.log
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/remora_slice.log

signoff-acc-layout:
	$(MAKE) $(ACC)/results/6_final.odb

signoff-acc:
	signoff run signoff/remora_acc.toml -j $(SIGNOFF_ACC_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/remora_acc | tee $(SIGNOFF_OUT)/remora_acc.log
	grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/remora_acc.log

# utilization, keep-outs, pin sides, orientations, chains and layers of both levels, channels and the fence
signoff-floorplans:
	@status=0; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) acc-check-floorplan || status=1; \
	exit $$status

# own checks on the signed layouts (the slice's ECO where there is one), clock slew with sign-off's parasitics
signoff-own-checks:
	$(MAKE) own-checks CHECK_SLICE_RESULTS=$(if $(wildcard $(SLICE_ECO)/results/6_final.odb),$(SLICE_ECO),$(SLICE))/results \
	  CLOCK_SLEW_SLICE_SPEF="$(addprefix $(SIGNOFF_OUT)/remora_slice/parasitics/,SS.spef FF.spef)" \
	  CLOCK_SLEW_ACC_SPEF="$(addprefix $(SIGNOFF_OUT)/remora_acc/parasitics/,SS.spef FF.spef)"

# flat timing on both levels' sign-off netlists and parasitics
signoff-flat-timing:
	$(MAKE) flat-timing FLAT_MODES="func shift"
