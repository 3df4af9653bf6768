# Revision r1: the RTL and testbench patches of eco/ on copies of rtl/ and tb/, r1's synthesis on the updated kit,
# and the functional ECO of the ECO level's final database (doc/eco.rst, section on revision r1).
.PHONY: r1-src r1-synth r1-patch r1-patch-cases

R1 ?= build/r1
R1_DESIGN := $(R1)/design.json
R1_PATCHES := eco/r1_rtl.patch $(wildcard eco/r1_tb.patch)

r1-src: $(R1_DESIGN)

$(R1)/src.sum: FORCE
	@$(call fingerprint,design.json rtl/*.v tb/* $(R1_PATCHES) eco/r1_design.py)

$(R1_DESIGN): $(R1)/src.sum
	rm -rf $(R1)/src; mkdir -p $(R1)/src; cp -r rtl tb $(R1)/src/
	for patch in $(R1_PATCHES); do patch -s -p0 -d $(R1)/src < $$patch; done
	python3 eco/r1_design.py $(R1)/src > $@

# r1's synthesis by the release's script and settings on the updated kit; its netlist is the level's files.synth
r1-synth: $(R1)/1_synth.v

$(R1)/synth.sum: FORCE $(R1_DESIGN) $(KIT_ECO)/update.stamp
	@$(call fingerprint,$(R1_DESIGN) $(R1)/src/rtl/*.v flow/settings.tcl flow/synth.tcl flow/scan_flops.v $(KIT_ECO)/update.stamp)

$(R1)/1_synth.v: $(R1)/synth.sum
	mkdir -p $(R1)/logs
	DESIGN_FILE=$(R1_DESIGN) FLOW_DIR=$(R1) KIT_DIR=$(KIT_ECO) $(YOSYS) -c flow/synth.tcl > $(R1)/logs/1_synth.log 2>&1 || { tail -20 $(R1)/logs/1_synth.log; exit 1; }
	grep -E "Chip area|cells$$" $(R1)/reports/synth_stat.txt | tail -2

# The patch that takes the ECO's final netlist to r1's synthesis, from points matched by name and by proved function
r1-patch: $(R1)/patch/r1_patch.json

$(R1)/patch.sum: FORCE $(ECO)/8_final.odb $(R1)/1_synth.v
	@$(call fingerprint,$(ECO)/8_final.v $(R1)/1_synth.v eco/r1_patch.py $(KIT_ECO)/update.stamp)

$(R1)/patch/r1_patch.json: $(R1)/patch.sum
	mkdir -p $(R1)/logs $(@D)
	python3 eco/r1_patch.py --eco $(ECO)/8_final.v --r1 $(R1)/1_synth.v --liberty '$(KIT_ECO)/lib/*.lib' --out $(@D) \
	  > $(R1)/logs/1_patch.log 2>&1 || { tail -20 $(R1)/logs/1_patch.log; exit 1; }
	sed -n '/^changed points/,/^$$/p; /^patch cells/p; /^reconnections/p; /^removed cells/p' $(@D)/r1_patch_report.txt

# Detailed route of stage $(1) in sessions of its own, retried from the pins that stopped it, as the ECO's
define r1_route
	for attempt in 1 2 3 4; do \
	  if KIT_DIR=$(KIT_ECO) FLOW_DIR=$(R1) POSTROUTE_TO=$(1) $(OPENROAD) flow/postroute_route.tcl > $(R1)/logs/$(1)_route_$$attempt.log 2>&1; then break; fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(R1)/logs/$(1)_route_$$attempt.log); \
	  if [ -z "$$pins" ] || [ $$attempt = 4 ]; then tail -20 $(R1)/logs/$(1)_route_$$attempt.log; exit 1; fi; \
	  echo "route attempt $$attempt stopped at $$pins"; echo "$$pins" >> $(R1)/$(1)_unroute.txt; \
	done
	echo "$(1): $$(ls $(R1)/logs/$(1)_route_*.log | wc -l) route attempts, $$(grep -h '^routed' $(R1)/logs/$(1)_route_*.log | tail -1)" | tee -a $(R1)/r1_routes.txt
endef

R1_PATCH_SCRIPTS := $(BACKEND_SCRIPTS) eco/scenes.tcl eco/eco_legalize.tcl eco/r1_apply.tcl flow/postroute_route.tcl

$(R1)/patch_layout.sum: FORCE $(R1)/patch/r1_patch.json $(ECO)/8_final.odb
	@$(call fingerprint,$(R1)/patch/r1_patch.json $(ECO)/8_final.odb $(R1_PATCH_SCRIPTS))

# The patch is placed with every start cell locked, and its nets are routed.
$(R1)/r1_patch.odb: $(R1)/patch_layout.sum
	mkdir -p $(R1)/reports $(R1)/logs
	rm -f $(R1)/logs/r1_patch_route_*.log $(R1)/r1_patch_unroute.txt $(R1)/r1_routes.txt
	R1_START=$(ECO)/8_final.odb R1_PATCH=$(R1)/patch/r1_patch.json KIT_DIR=$(KIT_ECO) FLOW_DIR=$(R1) $(OPENROAD) eco/r1_apply.tcl > $(R1)/logs/2_apply.log 2>&1 || { tail -20 $(R1)/logs/2_apply.log; exit 1; }
	grep -h "^nets rerouted" $(R1)/logs/2_apply.log >> $(R1)/r1_edits.txt
	$(call r1_route,r1_patch)

R1_FINISH_SCRIPTS := $(BACKEND_SCRIPTS) eco/scenes.tcl eco/eco_legalize.tcl eco/r1_electrical.tcl eco/r1_finish.tcl \
	flow/far_loads.tcl flow/clock_split.tcl flow/extract.tcl flow/postroute_route.tcl

$(R1)/finish.sum: FORCE $(R1)/r1_patch.odb
	@$(call fingerprint,$(R1)/r1_patch.odb $(R1_FINISH_SCRIPTS) $(KIT_ECO)/rcx_patterns.rules)

# The route moves neighbouring wires, so the ECO's electrical step then mends slew, capacitance and hold at every
# corner on the extracted wires, before fill and the final views.
$(R1)/8_final.odb: $(R1)/finish.sum
	rm -f $(R1)/logs/r1_electrical_route_*.log $(R1)/r1_electrical_unroute.txt $(R1)/r1_electrical.txt
	sed -i '/^r1_electrical:/d' $(R1)/r1_routes.txt
	EXTRACT_STAGE=r1_patch KIT_DIR=$(KIT_ECO) FLOW_DIR=$(R1) $(OPENROAD) flow/extract.tcl > $(R1)/logs/r1_patch_extract.log 2>&1 || { tail -20 $(R1)/logs/r1_patch_extract.log; exit 1; }
	ECO_FROM=r1_patch ECO_TO=r1_electrical KIT_DIR=$(KIT_ECO) FLOW_DIR=$(R1) $(OPENROAD) eco/r1_electrical.tcl > $(R1)/logs/3_electrical.log 2>&1 || { tail -20 $(R1)/logs/3_electrical.log; exit 1; }
	{ echo "electrical step at the three corners"; sed -n '/^extracted$$/,/^  pins over 288/p; /^slew and capacitance repaired/,/^  pins over 288/p; /^setup repaired$$/,/^  pins over 288/p; /^hold repaired$$/,/^  pins over 288/p; /RSZ-003[48]/p; /RSZ-0032/p; /^start cells resized/p; /^legalized:/p; /^nets rerouted/p' $(R1)/logs/3_electrical.log; } > $(R1)/r1_electrical.txt
	$(call r1_route,r1_electrical)
	cat $(R1)/r1_routes.txt >> $(R1)/r1_electrical.txt
	KIT_DIR=$(KIT_ECO) FLOW_DIR=$(R1) $(OPENROAD) eco/r1_finish.tcl > $(R1)/logs/4_finish.log 2>&1 || { tail -20 $(R1)/logs/4_finish.log; exit 1; }
	sed -n '/^r1 record/,$$p' $(R1)/logs/4_finish.log

$(R1)/8_final.gds: $(R1)/8_final.odb
	KIT_DIR=$(KIT_ECO) FLOW_DIR=$(R1) klayout -zz -r flow/stream.py > $(R1)/logs/5_stream.log 2>&1 || { tail -20 $(R1)/logs/5_stream.log; rm -f $@; exit 1; }
	if grep -m3 -iE "invalid|not found|unknown|cannot" $(R1)/logs/5_stream.log; then echo "the GDS lost shapes that the DEF names"; rm -f $@; exit 1; fi

.PHONY: r1 r1-patch r1-views r1-signoff r1-checks

r1: $(R1)/8_final.gds

r1-views: $(R1)/8_final.gds
	$(MAKE) --no-print-directory views FLOW=$(R1) KIT=$(KIT_ECO)

# sign-off of r1, then its own checks, both run whatever the first gives
r1-signoff: $(R1)/8_final.gds r1-views
	status=0; \
	$(call signoff_level,signoff/delphinium_mmu_r1.toml,$(R1_SIGNOFF_ARGS),-D r1=$(R1) -D eco=$(ECO) -D kit=$(KIT_ECO) --out build/signoff/r1) || status=1; \
	$(MAKE) --no-print-directory r1-checks || status=1; \
	exit $$status

# The ECO level's own checks on r1, with the ECO's final database as the start whose names r1 keeps
R1_CHECK_SETTINGS := CHECKS=build/checks/r1 CHECK_DB=$(R1)/8_final.odb CHECK_SYNTH=$(R1)/1_synth.v \
	CHECK_SPEF_slow=$(R1)/8_final_slow.spef CHECK_SPEF_fast=$(R1)/8_final_fast.spef

r1-checks:
	status=0; \
	$(MAKE) --no-print-directory -k -o $(R1)/8_final.odb check-scan check-skew check-slvt check-idle-power check-utilization $(R1_CHECK_SETTINGS) KIT_DIR=$(KIT_ECO) || status=1; \
	$(MAKE) --no-print-directory -o $(R1)/8_final.odb check-banned $(R1_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory -o $(R1)/8_final.odb -o $(ECO)/8_final.odb check-frozen-names $(R1_CHECK_SETTINGS) FROZEN=$(ECO) || status=1; \
	exit $$status

# The patch generator on its two spoiled inputs, a renamed register and a patch cell of the wrong function, each of
# which it must refuse. R1_CASE_ECO names the netlist in the ECO's place: CI has no ECO database, and takes r0's
# synthesis on the updated kit, the derivative's, which matches the ECO point for point.
R1_CASE_ECO ?= $(ECO)/8_final.v
R1_CASE_OUT ?= build/r1patch

r1-patch-cases: $(R1)/1_synth.v
	mkdir -p $(R1_CASE_OUT)
	python3 eco/r1_patch.py --eco $(R1_CASE_ECO) --r1 $(R1)/1_synth.v --liberty '$(KIT_ECO)/lib/*.lib' --out $(R1_CASE_OUT) \
	  > $(R1_CASE_OUT).log 2>&1 || { tail -20 $(R1_CASE_OUT).log; exit 1; }
	grep -A40 "^changed points" $(R1_CASE_OUT)/r1_patch_report.txt | grep -E "^changed points|^  register|^  clock_gate|^  output|^  macro_pin"
	ECO_NETLIST=$(R1_CASE_ECO) R1_NETLIST=$(R1)/1_synth.v LIBERTY='$(KIT_ECO)/lib/*.lib' CASES=$(R1_CASE_OUT)/cases sh tests/cases/r1_renamed_register.sh
	ECO_NETLIST=$(R1_CASE_ECO) R1_NETLIST=$(R1)/1_synth.v LIBERTY='$(KIT_ECO)/lib/*.lib' CASES=$(R1_CASE_OUT)/cases sh tests/cases/r1_spoiled_patch.sh $(R1_CASE_OUT)/r1_patch.json

# plan of the routed block with the patch's cells and nets in red
.PHONY: r1-picture
r1-picture: $(R1)/8_final.odb eco/r1_picture.tcl eco/r1_picture.py
	PICTURE_LIST=$(R1)/reports/r1_picture.txt FLOW_DIR=$(R1) KIT_DIR=$(KIT_ECO) $(OPENROAD) eco/r1_picture.tcl > $(R1)/logs/r1_picture.log 2>&1 || { tail -20 $(R1)/logs/r1_picture.log; exit 1; }
	python3 eco/r1_picture.py $(R1)/reports/r1_picture.txt $(R1)/reports/routed_r1.png
