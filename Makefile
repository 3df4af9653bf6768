SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp
PLATFORM := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

KIT ?= build/kit
FLOW ?= build/flow
export KIT_DIR := $(KIT)
export FLOW_DIR := $(FLOW)

# A derivative level keeps its settings, macro arrangement and pin order in a folder of its own.
LEVEL_DIR ?=
export LEVEL_SETTINGS := $(if $(LEVEL_DIR),$(LEVEL_DIR)/settings.tcl)
MACRO_SCRIPT := $(or $(LEVEL_DIR),flow)/macros.tcl
export PICTURE_DIR := $(if $(LEVEL_DIR),doc/$(notdir $(LEVEL_DIR)),doc)
PIN_ORDER := $(if $(wildcard $(LEVEL_DIR)/pin_order.cfg),$(LEVEL_DIR)/pin_order.cfg,flow/pin_order.cfg)
LOGS := $(FLOW)/logs
YOSYS := yosys
OPENROAD := openroad -no_init -threads $(THREADS) -exit
SIGNOFF := signoff

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := fakeram_256x64 fakeram7_128x64 fakeram7_64x256
SIM_CELL_MODEL := $(KIT)/verilog/asap7sc7p5t_SEQ_LVT_TT.v

.PHONY: kit synth floorplan pins pdn place flow early picture check-floorplan check-floorplan-bad clean-flow FORCE

# A stage reruns only when the content of one of its inputs changes. The sum is first written under the shell's
# process number, since make signoff's two jobs can reach the same stage's sum from two makes at once.
fingerprint = mkdir -p $(@D); sha256sum $(1) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# run-time copy of the kit
kit: $(KIT)/kit.stamp

$(KIT)/kit.stamp:
	mkdir -p $(KIT)/lef $(KIT)/lib $(KIT)/verilog
	cp $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef $(KIT)/lef/
	cp $(PLATFORM)/setRC.tcl $(PLATFORM)/openRoad/make_tracks.tcl $(KIT)/
	for macro in $(MACROS); do cp $(PLATFORM)/lef/$$macro.lef $(KIT)/lef/; cp $(PLATFORM)/lib/NLDM/$$macro.lib $(KIT)/lib/; done
	for corner in SS TT FF; do \
	  for flavour in LVT RVT SLVT; do \
	    for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120; do \
	      gunzip -c $(PLATFORM)/lib/NLDM/asap7sc7p5t_$${group%_*}_$${flavour}_$${corner}_nldm_$${group#*_}.lib.gz \
	        > $(KIT)/lib/asap7sc7p5t_$${group%_*}_$${flavour}_$${corner}_nldm_$${group#*_}.lib; \
	    done; \
	    cp $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$${flavour}_$${corner}_nldm_220123.lib $(KIT)/lib/; \
	  done; \
	done
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(SIM_CELL_MODEL)
	touch $@

# synthesis
synth: $(FLOW)/1_synth.v

$(FLOW)/synth.sum: FORCE $(KIT)/kit.stamp
	@$(call fingerprint,design.json $(RTL) flow/settings.tcl $(LEVEL_SETTINGS) flow/synth.tcl flow/scan_flops.v $(KIT)/kit.stamp)

$(FLOW)/1_synth.v: $(FLOW)/synth.sum
	mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	grep -E "Chip area|cells$$" $(FLOW)/reports/synth_stat.txt | tail -2

# floorplan, pins, power grid and placement
STAGE_SCRIPTS := flow/settings.tcl flow/setup.tcl $(LEVEL_SETTINGS)

floorplan: $(FLOW)/2_floorplan.odb
pins: $(FLOW)/3_pins.odb
pdn: $(FLOW)/4_pdn.odb
place: $(FLOW)/5_place.odb
flow: place

$(FLOW)/floorplan.sum: FORCE $(FLOW)/1_synth.v
	@$(call fingerprint,$(FLOW)/1_synth.v $(STAGE_SCRIPTS) flow/floorplan.tcl $(MACRO_SCRIPT) $(PIN_ORDER) flow/constraints/func.sdc)

$(FLOW)/2_floorplan.odb: $(FLOW)/floorplan.sum
	mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

$(FLOW)/pins.sum: FORCE $(FLOW)/2_floorplan.odb
	@$(call fingerprint,$(FLOW)/2_floorplan.odb $(STAGE_SCRIPTS) flow/pins.tcl $(PIN_ORDER))

$(FLOW)/3_pins.odb: $(FLOW)/pins.sum
	mkdir -p $(LOGS)
	$(OPENROAD) flow/pins.tcl > $(LOGS)/3_pins.log 2>&1 || { tail -20 $(LOGS)/3_pins.log; exit 1; }

$(FLOW)/pdn.sum: FORCE $(FLOW)/3_pins.odb
	@$(call fingerprint,$(FLOW)/3_pins.odb $(STAGE_SCRIPTS) flow/pdn.tcl)

$(FLOW)/4_pdn.odb: $(FLOW)/pdn.sum
	mkdir -p $(LOGS)
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/4_pdn.log 2>&1 || { tail -20 $(LOGS)/4_pdn.log; exit 1; }

$(FLOW)/place.sum: FORCE $(FLOW)/4_pdn.odb
	@$(call fingerprint,$(FLOW)/4_pdn.odb $(STAGE_SCRIPTS) flow/place.tcl flow/scan_chains.tcl flow/constraints/func.sdc)

$(FLOW)/5_place.odb: $(FLOW)/place.sum
	mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl > $(LOGS)/5_place.log 2>&1 || { tail -20 $(LOGS)/5_place.log; exit 1; }
	grep -A3 "^placed timing" $(LOGS)/5_place.log || true

# judgement of the placed design
early: $(FLOW)/5_place.odb fix-flow-src
	$(SIGNOFF) run signoff/delphinium_mmu.toml -j $(THREADS) --early $(FLOW)/5_place.odb

check-floorplan: $(FLOW)/5_place.odb
	$(OPENROAD) tests/checks/floorplan_scan.tcl > $(LOGS)/check_floorplan.log 2>&1 || { grep -E "^(pass|FAIL|  |core|flavours|scan:|Error)|passed" $(LOGS)/check_floorplan.log; exit 1; }
	grep -E "^(pass|FAIL|  |core|flavours|scan:)|passed" $(LOGS)/check_floorplan.log

# The spoiled case must fail the check on the faults it plants, and on nothing else.
FLOORPLAN_CASE ?= tests/cases/misplaced_floorplan.tcl

check-floorplan-bad: $(FLOW)/5_place.odb
	if CASE=$(FLOORPLAN_CASE) $(OPENROAD) tests/checks/floorplan_scan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "the check passed a spoiled floorplan"; exit 1; \
	fi
	for planted in "FAIL utilization" "FAIL macros" "FAIL pins" "FAIL keep-outs" "FAIL scan"; do \
	  grep -q "^$$planted" $(LOGS)/check_floorplan_bad.log || { echo "the check missed the spoiled case's $${planted#FAIL }"; exit 1; }; \
	done
	@echo "the check failed the spoiled case on its outline, macros, pins, keep-outs and scan chains, as it must"

# The image is drawn by OpenROAD's viewer, which needs a display.
picture: $(PICTURE_DIR)/placed.png

$(PICTURE_DIR)/placed.png: $(FLOW)/5_place.odb flow/picture.tcl
	mkdir -p $(@D)
	xvfb-run -a $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

clean-flow:
	rm -rf $(FLOW)

# stages after placement
-include flow/backend.mk
-include eco/eco.mk
-include flow/compact/compact.mk
-include eco/functional.mk
-include flow/paths.mk

# unit benches, and two mutants of the sign-off draw that only they can see, each on a patched copy of the RTL
FIX_BENCHES := command_crossing walker_reserve
UNIT_BENCHES := $(filter-out $(FIX_BENCHES),$(patsubst tests/unit/%_tb.sv,%,$(wildcard tests/unit/*_tb.sv)))
UNIT_MUTANTS := 4:maintenance 15:descriptor_channel
.PHONY: unit unit-mutants fix-unit

unit: $(KIT)/kit.stamp
	@failed=0; for bench in $(UNIT_BENCHES); do sh tests/unit/run.sh $$bench | tail -n 1 || failed=1; done; exit $$failed

unit-mutants: $(KIT)/kit.stamp
	@for entry in $(UNIT_MUTANTS); do \
	  mutant=$${entry%%:*}; bench=$${entry#*:}; copy=build/unit/mutant_$$mutant; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
	  patch -s -p0 -d $$copy < tests/cases/mutant_$$mutant.patch; \
	  if RTL_DIR=$$copy/rtl UNIT_OUT=$$copy/$$bench sh tests/unit/run.sh $$bench > $$copy/result.log 2>&1; then \
	    echo "the $$bench bench passed mutant $$mutant"; exit 1; \
	  fi; \
	  echo "the $$bench bench fails mutant $$mutant, as it must"; \
	done

# The mend's benches pass on the mended sources of r0 and r1, and each fails on the released RTL by its own checks.
FIX_UNIT_RUNS := $(foreach bench,$(FIX_BENCHES),fix-unit-$(bench)-r0 fix-unit-$(bench)-r1 fix-unit-$(bench)-released)
.PHONY: $(FIX_UNIT_RUNS)

fix-unit: $(KIT)/kit.stamp fix-flow-src r1-src
	$(MAKE) --no-print-directory -k -j6 $(FIX_UNIT_RUNS)

$(filter %-r0,$(FIX_UNIT_RUNS)): fix-unit-%-r0:
	@RTL_DIR=$(FIX_FLOW)/src/rtl UNIT_OUT=build/unit/fix_r0/$* sh tests/unit/run.sh $* | sed -n '$$s/^/mended r0, /p'

$(filter %-r1,$(FIX_UNIT_RUNS)): fix-unit-%-r1:
	@RTL_DIR=$(R1)/src/rtl UNIT_OUT=build/unit/fix_r1/$* sh tests/unit/run.sh $* | sed -n '$$s/^/mended r1, /p'

$(filter %-released,$(FIX_UNIT_RUNS)): fix-unit-%-released:
	@mkdir -p build/unit; rm -f build/unit/released/$*/run.log; \
	UNIT_OUT=build/unit/released/$* sh tests/unit/run.sh $* > build/unit/released_$*.log 2>&1 || true; \
	if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' build/unit/released/$*/run.log 2>/dev/null; then \
	  echo "released r0, $*: fails, as it must ($$(grep -E '^[0-9]+ passed' build/unit/released/$*/run.log | tail -n 1))"; \
	else echo "released r0, $*: does not fail on its checks"; exit 1; fi

# continuous integration: function checks, the flow through placement and the checks of the placed design
CI_THREADS ?= 6
CI_STEPS := ci-function ci-place ci-early ci-floorplan ci-floorplan-bad ci-compact-early ci-compact-floorplan ci-compact-floorplan-bad \
  ci-xcheck ci-xcheck-bad ci-unit ci-unit-mutants ci-fix-unit ci-r1-function ci-r1-patch

.PHONY: ci $(CI_STEPS) model model-faults

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci step $$step: pass"; \
	  else failed=$$((failed + 1)); echo "ci step $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(MAKE) --no-print-directory fix-flow-src
	$(SIGNOFF) run signoff/delphinium_mmu.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/signoff/ci-function

# the released level and the derivative placed side by side
ci-place:
	$(MAKE) --no-print-directory -j2 place compact-place

ci-early: ci-place
	$(MAKE) --no-print-directory early

ci-floorplan: ci-place
	$(MAKE) --no-print-directory check-floorplan

ci-floorplan-bad: ci-place
	$(MAKE) --no-print-directory check-floorplan-bad

ci-compact-early: ci-place
	$(MAKE) --no-print-directory compact-early

ci-compact-floorplan: ci-place
	$(MAKE) --no-print-directory compact-check-floorplan

ci-compact-floorplan-bad: ci-place
	$(MAKE) --no-print-directory compact-check-floorplan-bad

ci-xcheck: fix-flow-src
	bash tests/xcheck/run.sh
	RTL_DIR=$(FIX_FLOW)/src/rtl XCHECK_OUT=build/xcheck_fix bash tests/xcheck/run.sh

ci-unit:
	$(MAKE) --no-print-directory unit

ci-unit-mutants:
	$(MAKE) --no-print-directory unit-mutants

ci-fix-unit:
	$(MAKE) --no-print-directory fix-unit

ci-xcheck-bad:
	bash tests/xcheck/run.sh --expect-fail tests/cases/xcheck_floating_reset.args

# revision r1: its testbench on its RTL, both patched, and the patch generator's spoiled cases on r0's synthesis on the
# updated kit, which stands in for the ECO's netlist
ci-r1-function:
	$(MAKE) --no-print-directory r1-src
	$(SIGNOFF) run signoff/delphinium_mmu_r1.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out build/signoff/ci-r1-function

ci-r1-patch: ci-place
	$(MAKE) --no-print-directory r1-patch-cases R1_CASE_ECO=$(COMPACT)/1_synth.v R1_CASE_OUT=build/r1patch/ci

# protocol models, outside continuous integration
model:
	$(MAKE) --no-print-directory -C model model

model-faults:
	$(MAKE) --no-print-directory -C model model-faults
-include tests/checks/checks.mk
