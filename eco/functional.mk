# Functional ECOs (doc/eco.rst). A level's changed RTL, the patches of eco/ applied to copies of rtl/ and tb/, is
# synthesized by the release's script on the level's kit, and patched into the final database of the level that it
# starts from, with every placed start cell kept where it is. functional_level writes the build rules of one such
# level, from its sources to its GDS and views:
#   $(1) target prefix, $(2) folder, $(3) start folder, $(4) kit, $(5) kit stamp, $(6) patches, $(7) cell prefix

PATCH_SCRIPTS := $(BACKEND_SCRIPTS) eco/scenes.tcl eco/eco_legalize.tcl eco/patch_apply.tcl flow/postroute_route.tcl
PATCH_FINISH_SCRIPTS := $(BACKEND_SCRIPTS) eco/scenes.tcl eco/eco_legalize.tcl eco/patch_electrical.tcl \
	eco/patch_finish.tcl flow/far_loads.tcl flow/clock_split.tcl flow/extract.tcl flow/postroute_route.tcl

# Detailed route of stage $(2) in folder $(1), in sessions of its own, retried from the pins that stopped it, as the
# ECO's
define patch_route
	for attempt in 1 2 3 4; do \
	  if KIT_DIR=$(3) FLOW_DIR=$(1) POSTROUTE_TO=$(2) $(OPENROAD) flow/postroute_route.tcl > $(1)/logs/$(2)_route_$$attempt.log 2>&1; then break; fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(1)/logs/$(2)_route_$$attempt.log); \
	  if [ -z "$$pins" ] || [ $$attempt = 4 ]; then tail -20 $(1)/logs/$(2)_route_$$attempt.log; exit 1; fi; \
	  echo "route attempt $$attempt stopped at $$pins"; echo "$$pins" >> $(1)/$(2)_unroute.txt; \
	done
	echo "$(2): $$(ls $(1)/logs/$(2)_route_*.log | wc -l) route attempts, $$(grep -h '^routed' $(1)/logs/$(2)_route_*.log | tail -1)" | tee -a $(1)/patch_routes.txt
endef

define functional_level
.PHONY: $(1)-src $(1)-synth $(1)-patch $(1) $(1)-views $(1)-picture

$(1)-src: $(2)/design.json

$(2)/src.sum: FORCE
	@$$(call fingerprint,design.json rtl/*.v tb/* $(6) eco/patched_design.py)

$(2)/design.json: $(2)/src.sum
	rm -rf $(2)/src; mkdir -p $(2)/src; cp -r rtl tb $(2)/src/
	for patch in $(6); do patch -s -p0 -d $(2)/src < $$$$patch; done
	python3 eco/patched_design.py $(2)/src > $$@

# the target: synthesis of the patched sources by the release's script and settings
$(1)-synth: $(2)/1_synth.v

$(2)/synth.sum: FORCE $(2)/design.json $(5)
	@$$(call fingerprint,$(2)/design.json $(2)/src/rtl/*.v flow/settings.tcl flow/synth.tcl flow/scan_flops.v $(5))

$(2)/1_synth.v: $(2)/synth.sum
	mkdir -p $(2)/logs
	DESIGN_FILE=$(2)/design.json FLOW_DIR=$(2) KIT_DIR=$(4) $(YOSYS) -c flow/synth.tcl > $(2)/logs/1_synth.log 2>&1 || { tail -20 $(2)/logs/1_synth.log; exit 1; }
	grep -E "Chip area|cells$$$$" $(2)/reports/synth_stat.txt | tail -2

# the patch that takes the start's final netlist to the target, from points matched by name and by proved function
$(1)-patch: $(2)/patch/$(7).json

$(2)/patch.sum: FORCE $(3)/8_final.odb $(2)/1_synth.v
	@$$(call fingerprint,$(3)/8_final.v $(2)/1_synth.v eco/netlist_patch.py $(5))

$(2)/patch/$(7).json: $(2)/patch.sum
	mkdir -p $(2)/logs $$(@D)
	python3 eco/netlist_patch.py --start $(3)/8_final.v --target $(2)/1_synth.v --liberty '$(4)/lib/*.lib' --out $$(@D) --prefix $(7) \
	  > $(2)/logs/1_patch.log 2>&1 || { tail -20 $(2)/logs/1_patch.log; exit 1; }
	sed -n '/^changed points/,/^$$$$/p; /^patch cells/p; /^reconnections/p; /^removed cells/p' $$(@D)/$(7)_report.txt

$(2)/patch_layout.sum: FORCE $(2)/patch/$(7).json $(3)/8_final.odb
	@$$(call fingerprint,$(2)/patch/$(7).json $(3)/8_final.odb $$(PATCH_SCRIPTS))

# The patch is placed with every start cell locked, and its nets are routed.
$(2)/patch.odb: $(2)/patch_layout.sum
	mkdir -p $(2)/reports $(2)/logs
	rm -f $(2)/logs/patch_route_*.log $(2)/patch_unroute.txt $(2)/patch_routes.txt
	PATCH_START=$(3)/8_final.odb PATCH_FILE=$(2)/patch/$(7).json KIT_DIR=$(4) FLOW_DIR=$(2) $$(OPENROAD) eco/patch_apply.tcl > $(2)/logs/2_apply.log 2>&1 || { tail -20 $(2)/logs/2_apply.log; exit 1; }
	grep -h "^nets rerouted" $(2)/logs/2_apply.log >> $(2)/patch_edits.txt
	$$(call patch_route,$(2),patch,$(4))

$(2)/finish.sum: FORCE $(2)/patch.odb
	@$$(call fingerprint,$(2)/patch.odb $$(PATCH_FINISH_SCRIPTS) $(4)/rcx_patterns.rules)

# The route moves neighbouring wires, so the electrical step then mends slew, capacitance, setup and hold at every
# corner on the extracted wires, before fill and the final views.
$(2)/8_final.odb: $(2)/finish.sum
	rm -f $(2)/logs/patch_electrical_route_*.log $(2)/patch_electrical_unroute.txt $(2)/patch_electrical.txt
	sed -i '/^patch_electrical:/d' $(2)/patch_routes.txt
	EXTRACT_STAGE=patch KIT_DIR=$(4) FLOW_DIR=$(2) $$(OPENROAD) flow/extract.tcl > $(2)/logs/patch_extract.log 2>&1 || { tail -20 $(2)/logs/patch_extract.log; exit 1; }
	ECO_FROM=patch ECO_TO=patch_electrical PATCH_PREFIX=$(7) KIT_DIR=$(4) FLOW_DIR=$(2) $$(OPENROAD) eco/patch_electrical.tcl > $(2)/logs/3_electrical.log 2>&1 || { tail -20 $(2)/logs/3_electrical.log; exit 1; }
	{ echo "electrical step at the three corners"; sed -n '/^extracted$$$$/,/^  pins over 288/p; /^slew and capacitance repaired/,/^  pins over 288/p; /^setup repaired$$$$/,/^  pins over 288/p; /^hold repaired$$$$/,/^  pins over 288/p; /RSZ-003[48]/p; /RSZ-0032/p; /^start cells resized/p; /^legalized:/p; /^nets rerouted/p' $(2)/logs/3_electrical.log; } > $(2)/patch_electrical.txt
	$$(call patch_route,$(2),patch_electrical,$(4))
	cat $(2)/patch_routes.txt >> $(2)/patch_electrical.txt
	KIT_DIR=$(4) FLOW_DIR=$(2) $$(OPENROAD) eco/patch_finish.tcl > $(2)/logs/4_finish.log 2>&1 || { tail -20 $(2)/logs/4_finish.log; exit 1; }
	sed -n '/^functional ECO record/,$$$$p' $(2)/logs/4_finish.log

$(2)/8_final.gds: $(2)/8_final.odb
	KIT_DIR=$(4) FLOW_DIR=$(2) klayout -zz -r flow/stream.py > $(2)/logs/5_stream.log 2>&1 || { tail -20 $(2)/logs/5_stream.log; rm -f $$@; exit 1; }
	if grep -m3 -iE "invalid|not found|unknown|cannot" $(2)/logs/5_stream.log; then echo "the GDS lost shapes that the DEF names"; rm -f $$@; exit 1; fi

$(1): $(2)/8_final.gds

$(1)-views: $(2)/8_final.gds
	$$(MAKE) --no-print-directory views FLOW=$(2) KIT=$(4)

# plan of the routed block with the patch's cells in red and its nets in orange
$(1)-picture: $(2)/8_final.odb eco/patch_picture.tcl eco/patch_picture.py
	PICTURE_LIST=$(2)/reports/patch_picture.txt PATCH_PREFIX=$(7) FLOW_DIR=$(2) KIT_DIR=$(4) $$(OPENROAD) eco/patch_picture.tcl > $(2)/logs/patch_picture.log 2>&1 || { tail -20 $(2)/logs/patch_picture.log; exit 1; }
	python3 eco/patch_picture.py $(2)/reports/patch_picture.txt $(2)/reports/routed_$(1).png
endef

# The mend of two RTL faults, eco/fix_rtl.patch, on the final databases of the frozen design, its ECO and the compact
# derivative. Revision r1 carries it in its own patch from the ECO level.
R1 ?= build/r1
R1_PATCHES := eco/r1_rtl.patch eco/r1_tb.patch eco/fix_rtl.patch

$(eval $(call functional_level,r1,$(R1),$(ECO),$(KIT_ECO),$(KIT_ECO)/update.stamp,$(R1_PATCHES),r1_patch))
$(eval $(call functional_level,fix-flow,$(FIX_FLOW),$(FLOW),$(KIT),$(KIT)/kit.stamp,eco/fix_rtl.patch,fix_patch))
$(eval $(call functional_level,fix-eco,$(FIX_ECO),$(ECO),$(KIT_ECO),$(KIT_ECO)/update.stamp,eco/fix_rtl.patch,fix_patch))
$(eval $(call functional_level,fix-compact,$(FIX_COMPACT),$(COMPACT),$(KIT_ECO),$(KIT_ECO)/update.stamp,eco/fix_rtl.patch,fix_patch))

# sign-off of the frozen design's level, the mended frozen database, then its own checks, both run whatever the first
# gives
full-signoff: $(FIX_FLOW)/8_final.gds fix-flow-views
	status=0; \
	$(call signoff_level,signoff/delphinium_mmu.toml,$(SIGNOFF_ARGS),-D fix=$(FIX_FLOW) -D flow=$(FLOW) --out build/signoff/full) || status=1; \
	$(MAKE) --no-print-directory full-checks || status=1; \
	exit $$status

FULL_CHECK_SETTINGS := CHECKS=build/checks/full CHECK_DB=$(FIX_FLOW)/8_final.odb CHECK_SYNTH=$(FIX_FLOW)/1_synth.v \
	CHECK_SPEF_slow=$(FIX_FLOW)/8_final_slow.spef CHECK_SPEF_fast=$(FIX_FLOW)/8_final_fast.spef

full-checks:
	$(MAKE) --no-print-directory -k -o $(FIX_FLOW)/8_final.odb check-scan check-skew check-crossing check-slvt check-idle-power check-utilization $(FULL_CHECK_SETTINGS)

# sign-off of r1, then its own checks, both run whatever the first gives
.PHONY: r1-signoff r1-checks r1-patch-cases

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
	$(MAKE) --no-print-directory -k -o $(R1)/8_final.odb check-scan check-skew check-crossing check-slvt check-idle-power check-utilization $(R1_CHECK_SETTINGS) KIT_DIR=$(KIT_ECO) || status=1; \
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
	python3 eco/netlist_patch.py --start $(R1_CASE_ECO) --target $(R1)/1_synth.v --liberty '$(KIT_ECO)/lib/*.lib' --out $(R1_CASE_OUT) \
	  > $(R1_CASE_OUT).log 2>&1 || { tail -20 $(R1_CASE_OUT).log; exit 1; }
	grep -A40 "^changed points" $(R1_CASE_OUT)/r1_patch_report.txt | grep -E "^changed points|^  register|^  clock_gate|^  output|^  macro_pin"
	ECO_NETLIST=$(R1_CASE_ECO) R1_NETLIST=$(R1)/1_synth.v LIBERTY='$(KIT_ECO)/lib/*.lib' CASES=$(R1_CASE_OUT)/cases sh tests/cases/r1_renamed_register.sh
	ECO_NETLIST=$(R1_CASE_ECO) R1_NETLIST=$(R1)/1_synth.v LIBERTY='$(KIT_ECO)/lib/*.lib' CASES=$(R1_CASE_OUT)/cases sh tests/cases/r1_spoiled_patch.sh $(R1_CASE_OUT)/r1_patch.json
