SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

THREADS = 8
BUILD = build/ttr
LOGS = $(BUILD)/logs
REPORTS = $(BUILD)/reports
STAMPS = $(BUILD)/stamps
OPENROAD = openroad -exit -no_init -threads $(THREADS)
SIGNOFF = signoff run signoff/ttr.toml

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = flow/constraints/ttr_func.sdc flow/constraints/ttr_shift.sdc

# A stage's scripts are its own, the flow/*.tcl files it names, and the SDC
# when it calls read_mode_sdc.
stage_scripts = $(1) $(sort $(filter-out $(1),$(wildcard $(shell grep -ho 'flow/[a-z_]*\.tcl' $(1))))) \
  $(if $(shell grep -l read_mode_sdc $(1)),$(SDC))

# A stage writes its log under $(LOGS), and the last lines are printed when it fails.
stage = mkdir -p $(LOGS) $(REPORTS)/$(1) && { $(2) > $(LOGS)/$(3).log 2>&1 || { tail -n 40 $(LOGS)/$(3).log; exit 1; }; }

.PHONY: picture synth floorplan pdn place early bench mutants check check-sdc check-slvt check-gating check-layout check-faults ci ci-bench ci-mutants ci-early ci-floorplan-check ci-logs clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

# content stamps
# Each stamp lists the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
$(STAMPS)/synth.sha1: flow/synth.tcl design.json $(RTL)
$(STAMPS)/floorplan.sha1: $(call stage_scripts,flow/floorplan.tcl) $(BUILD)/1_synth.v
$(STAMPS)/pdn.sha1: $(call stage_scripts,flow/pdn.tcl) $(BUILD)/2_floorplan.odb
$(STAMPS)/place.sha1: $(call stage_scripts,flow/place.tcl) $(BUILD)/3_pdn.odb
$(STAMPS)/%.sha1: FORCE
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# stages
$(BUILD)/1_synth.v: $(STAMPS)/synth.sha1
	$(call stage,synth,TMPDIR=/tmp yosys -c flow/synth.tcl,1_synth)
	@grep -A5 '^flavour' $(REPORTS)/synth/flavours.txt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha1
	$(call stage,floorplan,$(OPENROAD) flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha1
	$(call stage,pdn,$(OPENROAD) flow/pdn.tcl,3_pdn)

$(BUILD)/4_place.odb: $(STAMPS)/place.sha1
	$(call stage,place,$(OPENROAD) flow/place.tcl,4_place)

# layout picture (doc/placed.png is a copy of this one)
picture: $(BUILD)/4_place.odb
	$(call stage,place,$(OPENROAD) flow/picture.tcl,picture)
	klayout -zz -r scripts/render_layout.py -rd def_file=$(REPORTS)/place/4_place.def -rd png_file=$(REPORTS)/place/placed.png

# sign-off
early: $(BUILD)/4_place.odb
	$(SIGNOFF) --early $< --out build/signoff/early

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

# own checks
check: check-sdc check-slvt check-gating check-layout

check-sdc: $(BUILD)/4_place.odb
	python3 scripts/check_sdc.py $< func shift --log $(LOGS)/check_sdc

check-slvt: $(BUILD)/4_place.odb
	python3 scripts/slvt_share.py $<

check-gating: $(BUILD)/4_place.odb
	python3 scripts/gated_share.py $<

check-layout: $(BUILD)/4_place.odb
	$(call stage,check_layout,DESIGN=$< $(OPENROAD) scripts/check_layout.tcl,check_layout)

# Each check must fail on a netlist made bad on purpose: every cell moved
# to SLVT, and every flop clocked straight from core_clk.
FAULTS = build/faults
check-faults: $(BUILD)/1_synth.v
	@mkdir -p $(FAULTS)
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $< > $(FAULTS)/all_slvt.v
	if python3 scripts/slvt_share.py $(FAULTS)/all_slvt.v > $(FAULTS)/all_slvt.log; then cat $(FAULTS)/all_slvt.log; exit 1; fi
	grep '^FAIL: SLVT' $(FAULTS)/all_slvt.log
	sed -E 's/^(\s*)\.CLK\([^)]*\)/\1.CLK(core_clk)/' $< > $(FAULTS)/ungated.v
	if python3 scripts/gated_share.py $(FAULTS)/ungated.v > $(FAULTS)/ungated.log; then cat $(FAULTS)/ungated.log; exit 1; fi
	grep '^FAIL: .* gated' $(FAULTS)/ungated.log

# CI
# The flow stages run in order. The checks after them only read the built
# files, so they run side by side with those files held as they are (-o).
# Every step is counted, and after a failed stage the later steps count as
# failed without running.
CI_FLOW = ci-bench ci-mutants synth floorplan pdn place
CI_CHECKS = ci-early ci-floorplan-check check-sdc check-slvt check-gating check-layout check-faults
HELD = -o $(BUILD)/1_synth.v -o $(BUILD)/4_place.odb

ci:
	@mkdir -p build/ci; rm -f build/ci/*.status; broken=; \
	for step in $(CI_FLOW); do \
	  if [[ -n "$$broken" && $$step != ci-* ]]; then echo "not run after $$broken" > build/ci/$$step.status; continue; fi; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then echo "ok" > build/ci/$$step.status; \
	  else echo "failed" > build/ci/$$step.status; [[ $$step == ci-* ]] || broken=$$step; fi; \
	  echo "$$step: $$(cat build/ci/$$step.status) ($$((SECONDS - start)) s)"; \
	done; \
	for step in $(CI_CHECKS); do \
	  if [[ -n "$$broken" ]]; then echo "not run after $$broken" > build/ci/$$step.status; continue; fi; \
	  ( if $(MAKE) --no-print-directory $(HELD) $$step > build/ci/$$step.log 2>&1; then echo ok; else echo failed; fi > build/ci/$$step.status ) & \
	done; \
	wait; \
	if [[ -z "$$broken" ]]; then \
	  if $(MAKE) --no-print-directory $(HELD) ci-logs > build/ci/ci-logs.log 2>&1; then echo ok; else echo failed; fi > build/ci/ci-logs.status; \
	else echo "not run after $$broken" > build/ci/ci-logs.status; fi; \
	passed=0; failed=0; \
	for step in $(CI_FLOW) $(CI_CHECKS) ci-logs; do \
	  status=$$(cat build/ci/$$step.status); \
	  if [[ $$status == ok ]]; then passed=$$((passed + 1)); echo "ok   $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step: $$status (build/ci/$$step.log)"; \
	    [[ -f build/ci/$$step.log ]] && tail -n 20 build/ci/$$step.log | sed 's/^/     /'; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff/ci-bench

ci-mutants:
	$(SIGNOFF) --only mutants --out build/signoff/ci-mutants

ci-early: $(BUILD)/4_place.odb
	$(SIGNOFF) --early $< --out build/signoff/ci-early

ci-floorplan-check: $(BUILD)/4_place.odb
	$(call stage,check_floorplan,$(OPENROAD) flow/check_floorplan.tcl,check_floorplan)

# The tools' own messages in every stage log: names that match nothing,
# unconstrained paths, illegal placement and unconnected supplies.
ci-logs: $(BUILD)/4_place.odb
	@! grep -HE "STA-[0-9]+\] .*'[^']*' not found|unconstrained endpoints|(WARNING|ERROR) DPL-|PSM-[0-9]+\].*(nconnected|not connected)|\[ERROR" $(LOGS)/*.log
	@echo "no unmatched names, unconstrained endpoints, placement or supply findings in $(LOGS)"

clean:
	rm -rf $(BUILD) build/signoff build/ci $(FAULTS)
