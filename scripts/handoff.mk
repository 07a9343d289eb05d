HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 3
HANDOFF_SLICE_RESULTS ?= $(if $(wildcard $(SLICE_ECO)/results/6_final.odb),$(SLICE_ECO),$(SLICE))/results
HANDOFF_ACC_RESULTS ?= $(or $(ACC),build/remora_acc)/results
HANDOFF_SLICE_PARASITICS ?= $(or $(SIGNOFF_OUT),build/signoff)/remora_slice/parasitics
HANDOFF_ACC_PARASITICS ?= $(or $(SIGNOFF_OUT),build/signoff)/remora_acc/parasitics
HANDOFF_SLICE_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_64x64
HANDOFF_ACC_MACROS := fakeram_256x64
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_OPENROAD = $(OPENROAD) -exit -no_splash -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-slice handoff-acc handoff-check handoff-check-bad

handoff:
	$(MAKE) --no-print-directory handoff-slice
	$(MAKE) --no-print-directory handoff-acc
	$(MAKE) --no-print-directory handoff-check

# $(call handoff_step,LOG,COMMAND)
handoff_step = $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; \
  echo "handoff: FAIL $(1), log $(HANDOFF_WORK)/$(1).log"; exit 1; }

# Sign-off's parasitics serve where all three corners are there and newer than the database. Otherwise the
# database is extracted here, with the rules that the flow's final report uses.
# $(call handoff_level,DESIGN,RESULTS,PARASITICS,LIBERTY)
define handoff_level
	@for source in $(2)/6_final.odb $(2)/6_final.gds flow/sdc/$(1).sdc; do \
	  [ -f $$source ] || { echo "handoff: FAIL missing source $$source"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)/$(1)
	cp $(2)/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds

	@from=$(3); \
	for kit in SS TT FF; do [ $(3)/$$kit.spef -nt $(2)/6_final.odb ] || from=extracted; done; \
	if [ $$from = extracted ]; then \
	  echo "handoff: $(1) parasitics extracted here, sign-off's in $(3) are missing or older than the database"; \
	  $(call handoff_step,$(1)/extract,HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(HANDOFF_WORK)/$(1)/extracted.spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(HANDOFF_OPENROAD) flow/handoff/extract.tcl); \
	  for corner in slow typical fast; do cp $(HANDOFF_WORK)/$(1)/extracted.spef $(HANDOFF_OUT)/$(1)/$(1)_$$corner.spef; done; \
	else \
	  echo "handoff: $(1) parasitics from sign-off's $(3)"; \
	  cp $(3)/SS.spef $(HANDOFF_OUT)/$(1)/$(1)_slow.spef; \
	  cp $(3)/TT.spef $(HANDOFF_OUT)/$(1)/$(1)_typical.spef; \
	  cp $(3)/FF.spef $(HANDOFF_OUT)/$(1)/$(1)_fast.spef; \
	fi; \
	echo $$from > $(HANDOFF_WORK)/$(1)/parasitics.txt

	@$(call handoff_step,$(1)/netlist,HANDOFF_ODB=$(2)/6_final.odb HANDOFF_DIR=$(HANDOFF_OUT)/$(1) \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl)
	@for mode in func shift; do \
	  $(call handoff_step,$(1)/sdc_$$mode,HANDOFF_MODE=$$mode HANDOFF_ODB=$(2)/6_final.odb HANDOFF_DIR=$(HANDOFF_OUT)/$(1) \
	    HANDOFF_SDC=flow/sdc/$(1).sdc HANDOFF_SPEF='$(HANDOFF_OUT)/$(1)/$(1)_{corner}.spef' \
	    HANDOFF_LIBS='$(4)' PLATFORM_DIR=$(PLATFORM_DIR) $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl); \
	done
	sed '/set_driving_cell/d' flow/sdc/$(1).sdc > $(HANDOFF_WORK)/$(1)/views.sdc
endef

# The slice's timing views and LEF come from make views's own script. A library set that is there already is used
# as it is, not rebuilt for a newer make_libset.py.
handoff-slice:
	@[ -f $(LIBSET)/libset.txt ] || $(MAKE) --no-print-directory libset
	$(call handoff_level,remora_slice,$(HANDOFF_SLICE_RESULTS),$(HANDOFF_SLICE_PARASITICS),$(foreach \
	  macro,$(HANDOFF_SLICE_MACROS),$(LIBSET)/lib/$(macro).lib))
	mkdir -p $(HANDOFF_WORK)/remora_slice/views
	@for corner in slow typical fast; do \
	  $(call handoff_step,remora_slice/views_$$corner,SLICE_CORNER=$$corner SLICE_RESULTS=$(HANDOFF_SLICE_RESULTS) \
	    SLICE_VIEWS=$(HANDOFF_WORK)/remora_slice/views SLICE_SDC=$(HANDOFF_WORK)/remora_slice/views.sdc \
	    SLICE_SPEF=$(HANDOFF_OUT)/remora_slice/remora_slice_$$corner.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    LIBSET_DIR=$(LIBSET) $(HANDOFF_OPENROAD) flow/scripts/views.tcl); \
	done
	mv $(addprefix $(HANDOFF_WORK)/remora_slice/views/,remora_slice.lef $(foreach \
	  corner,slow typical fast,remora_slice_$(corner).lib)) $(HANDOFF_OUT)/remora_slice/
	$(PYTHON) flow/handoff/stamp.py --dir $(HANDOFF_OUT)/remora_slice --design remora_slice \
	  --odb $(HANDOFF_SLICE_RESULTS)/6_final.odb --gds $(HANDOFF_SLICE_RESULTS)/6_final.gds \
	  --sdc flow/sdc/remora_slice.sdc --parasitics $$(cat $(HANDOFF_WORK)/remora_slice/parasitics.txt) \
	  --typical-only $(HANDOFF_SLICE_MACROS) \
	  --lef-note "supply pins cut into abutting segments of 10.8 um (segment_supply_pins.py), as the top reads them"

# The top's timing views read the slice's hand-off views of the same corner.
handoff-acc:
	@[ -f $(LIBSET)/libset.txt ] || $(MAKE) --no-print-directory libset
	@[ -f $(HANDOFF_OUT)/remora_slice/MANIFEST.txt ] || \
	  { echo "handoff: FAIL no slice views in $(HANDOFF_OUT)/remora_slice (make handoff-slice)"; exit 1; }
	$(call handoff_level,remora_acc,$(HANDOFF_ACC_RESULTS),$(HANDOFF_ACC_PARASITICS),$(foreach \
	  macro,$(HANDOFF_ACC_MACROS),$(LIBSET)/lib/$(macro).lib) $(HANDOFF_OUT)/remora_slice/remora_slice_{corner}.lib)
	@for corner in slow typical fast; do \
	  $(call handoff_step,remora_acc/views_$$corner,HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_ACC_RESULTS)/6_final.odb \
	    HANDOFF_DIR=$(HANDOFF_OUT)/remora_acc HANDOFF_VIEW_SDC=$(HANDOFF_WORK)/remora_acc/views.sdc \
	    HANDOFF_SPEF=$(HANDOFF_OUT)/remora_acc/remora_acc_$$corner.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	    HANDOFF_LIBS='$(foreach macro,$(HANDOFF_ACC_MACROS),$(LIBSET)/lib/$(macro).lib) $(HANDOFF_OUT)/remora_slice/remora_slice_{corner}.lib' \
	    $(HANDOFF_OPENROAD) flow/handoff/acc_views.tcl); \
	done
	$(PYTHON) flow/handoff/stamp.py --dir $(HANDOFF_OUT)/remora_acc --design remora_acc \
	  --odb $(HANDOFF_ACC_RESULTS)/6_final.odb --gds $(HANDOFF_ACC_RESULTS)/6_final.gds \
	  --sdc flow/sdc/remora_acc.sdc --parasitics $$(cat $(HANDOFF_WORK)/remora_acc/parasitics.txt) \
	  --typical-only $(HANDOFF_ACC_MACROS) --block $(HANDOFF_OUT)/remora_slice

handoff-check:
	$(PYTHON) flow/handoff/check.py --out $(HANDOFF_OUT) --platform $(PLATFORM_DIR) --libset $(LIBSET) \
	  --threads $(HANDOFF_THREADS)

# The check must fail on the slice's views with a truncated LEF, and again with a net of the slow SPEF renamed.
# Each copy's MANIFEST.txt matches it, so the failure has to come from loading the view.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_CHECK = $(PYTHON) flow/handoff/check.py --platform $(PLATFORM_DIR) --libset $(LIBSET) \
  --threads $(HANDOFF_THREADS) --levels remora_slice

handoff-check-bad:
	$(PYTHON) tests/cases/handoff/spoil.py --truncate-lef $(HANDOFF_OUT) $(HANDOFF_BAD)/truncated_lef
	@log=$(HANDOFF_BAD)/truncated_lef.log; \
	if $(HANDOFF_CHECK) --out $(HANDOFF_BAD)/truncated_lef --only manifest lef > $$log 2>&1; then \
	  cat $$log; echo "FAIL handoff-check passed a truncated LEF"; exit 1; \
	fi; \
	cat $$log; \
	if grep -q '^PASS remora_slice manifest' $$log && grep -q '^FAIL remora_slice LEF: .*ODB-0292' $$log; then \
	  echo "PASS handoff-check fails on a truncated LEF"; \
	else echo "FAIL handoff-check failed, but not on the truncated LEF (log $$log)"; exit 1; fi
	$(PYTHON) tests/cases/handoff/spoil.py --rename-net slow $(HANDOFF_OUT) $(HANDOFF_BAD)/renamed_net
	@log=$(HANDOFF_BAD)/renamed_net.log; \
	if $(HANDOFF_CHECK) --out $(HANDOFF_BAD)/renamed_net --only manifest timing --corners slow --modes func \
	  > $$log 2>&1; then \
	  cat $$log; echo "FAIL handoff-check passed a SPEF with a renamed net"; exit 1; \
	fi; \
	cat $$log; \
	if grep -q '^PASS remora_slice manifest' $$log && \
	  grep -q '^FAIL remora_slice timing func slow: unexpected output: Warning 1650: .* net .*_renamed not found' $$log && \
	  grep -q '^FAIL remora_slice timing func slow: 1 drivers without parasitics' $$log; then \
	  echo "PASS handoff-check fails on a SPEF with a renamed net"; \
	else echo "FAIL handoff-check failed, but not on the renamed net (log $$log)"; exit 1; fi
