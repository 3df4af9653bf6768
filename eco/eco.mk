.PHONY: kit-eco eco eco-views eco-signoff eco-checks eco-faults check-frozen-names fault-frozen-names

KIT_ECO ?= build/kit_eco
ECO ?= build/eco
FROZEN ?= $(FLOW)
ECO_CHECKS ?= build/checks/eco

# the mended levels, functional ECOs of each final database (eco/functional.mk)
FIX_FLOW ?= build/fix/flow
FIX_ECO ?= build/fix/eco
FIX_COMPACT ?= build/fix/compact

# updated kit, made from the installed one whenever that or the update changes
kit-eco: $(KIT_ECO)/update.stamp

$(KIT_ECO)/update.stamp: $(KIT)/kit.stamp $(LAYOUT_KIT) eco/kit_update.tcl eco/banned_rule.tcl
	KIT_UPDATE_DIR=$(KIT_ECO) $(OPENROAD) eco/kit_update.tcl > $(KIT_ECO).log 2>&1 || { tail -20 $(KIT_ECO).log; exit 1; }
	sed -n '/^withdrawn masters/,$$p' $(KIT_ECO).log
	touch $@

# ECO on the frozen database
eco: $(ECO)/8_final.gds

$(ECO)/eco.sum: FORCE $(FROZEN)/8_final.odb $(KIT_ECO)/update.stamp
	@$(call fingerprint,$(FROZEN)/8_final.odb $(BACKEND_SCRIPTS) eco/eco.mk eco/scenes.tcl eco/frozen_timing.tcl eco/replace_banned.tcl eco/eco.tcl eco/eco_hold.tcl eco/eco_electrical.tcl eco/eco_legalize.tcl eco/eco_finish.tcl flow/clock_split.tcl flow/far_loads.tcl flow/extract.tcl flow/postroute_route.tcl $(KIT_ECO)/banned_masters.txt $(KIT_ECO)/rcx_patterns.rules)

# Timing of the frozen design and the replacement of the banned cells run on the installed kit,
# where every master of the frozen database has views.
$(ECO)/frozen_timing.txt: $(ECO)/eco.sum
	mkdir -p $(ECO)/logs
	KIT_UPDATE_DIR=$(KIT_ECO) FLOW_DIR=$(ECO) FROZEN_DIR=$(FROZEN) $(OPENROAD) eco/frozen_timing.tcl > $(ECO)/logs/1_frozen_timing.log 2>&1 || { tail -20 $(ECO)/logs/1_frozen_timing.log; exit 1; }
	cat $@

$(ECO)/eco_replaced.odb: $(ECO)/eco.sum
	mkdir -p $(ECO)/logs
	KIT_UPDATE_DIR=$(KIT_ECO) FLOW_DIR=$(ECO) FROZEN_DIR=$(FROZEN) $(OPENROAD) eco/replace_banned.tcl > $(ECO)/logs/1_replace.log 2>&1 || { tail -20 $(ECO)/logs/1_replace.log; exit 1; }

# Detailed route of stage $(1) in sessions of its own, from the pins that stopped the route of stage $(2)
define eco_route
	cat $(3)/$(2)_unroute.txt > $(ECO)/$(1)_unroute.txt 2> /dev/null || true
	for attempt in 1 2 3 4; do \
	  if KIT_DIR=$(KIT_ECO) FLOW_DIR=$(ECO) POSTROUTE_TO=$(1) $(OPENROAD) flow/postroute_route.tcl > $(ECO)/logs/$(1)_route_$$attempt.log 2>&1; then break; fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(ECO)/logs/$(1)_route_$$attempt.log); \
	  if [ -z "$$pins" ] || [ $$attempt = 4 ]; then tail -20 $(ECO)/logs/$(1)_route_$$attempt.log; exit 1; fi; \
	  echo "route attempt $$attempt stopped at $$pins"; echo "$$pins" >> $(ECO)/$(1)_unroute.txt; \
	done
	grep -h "^routed" $(ECO)/logs/$(1)_route_*.log | tail -1
endef

# A hold round on the extracted wires of stage $(1) at corner $(3) alone, routed as stage $(2)
define eco_round
	EXTRACT_STAGE=$(1) KIT_DIR=$(KIT_ECO) FLOW_DIR=$(ECO) $(OPENROAD) flow/extract.tcl > $(ECO)/logs/$(1)_extract.log 2>&1 || { tail -20 $(ECO)/logs/$(1)_extract.log; exit 1; }
	CORNER=$(3) ECO_FROM=$(1) ECO_TO=$(2) KIT_DIR=$(KIT_ECO) FLOW_DIR=$(ECO) $(OPENROAD) eco/eco_hold.tcl > $(ECO)/logs/$(2).log 2>&1 || { tail -20 $(ECO)/logs/$(2).log; exit 1; }
	{ echo "hold round at the $(3) corner alone"; sed -n '/^routed$$/,/violations/p; /^repaired$$/,/violations/p; /^clock slew:/p; /RSZ-0032/p; /^legalized:/p; /^nets rerouted/p' $(ECO)/logs/$(2).log; } >> $(ECO)/eco_hold.txt
	$(call eco_route,$(2),$(1),$(ECO))
endef

# The electrical step on the extracted wires of stage $(1), with the three corners loaded, routed as stage $(2)
define eco_electrical
	EXTRACT_STAGE=$(1) KIT_DIR=$(KIT_ECO) FLOW_DIR=$(ECO) $(OPENROAD) flow/extract.tcl > $(ECO)/logs/$(1)_extract.log 2>&1 || { tail -20 $(ECO)/logs/$(1)_extract.log; exit 1; }
	ECO_FROM=$(1) ECO_TO=$(2) KIT_DIR=$(KIT_ECO) FLOW_DIR=$(ECO) $(OPENROAD) eco/eco_electrical.tcl > $(ECO)/logs/$(2).log 2>&1 || { tail -20 $(ECO)/logs/$(2).log; exit 1; }
	{ echo "electrical step at the three corners"; sed -n '/^extracted$$/,/^  pins over 288/p; /^slew and capacitance repaired/,/^  pins over 288/p; /^hold repaired$$/,/^  pins over 288/p; /RSZ-003[48]/p; /RSZ-0032/p; /^legalized:/p; /^nets rerouted/p' $(ECO)/logs/$(2).log; } >> $(ECO)/eco_hold.txt
	$(call eco_route,$(2),$(1),$(ECO))
endef

# Repair and route, then rounds on the extracted wires at TT and at FF, each with its corner alone. The TT round
# mends clock slew first, and a split leaf clocks its moved sinks earlier, so the FF round comes after it and mends
# the hold that this costs at FF, on wires extracted with the split in place (-7.2 ps at FF in the other order, run 025).
# A leaf whose sinks moved is routed again, which can take a sink left on it over the limit (66.4 ps at one sink in
# run 027), so a second pair of rounds follows on the wires of the first. The rounds read one corner each and mend
# hold alone, so the electrical step comes last and mends slew and capacitance at every corner, then hold behind it.
$(ECO)/8_final.odb: $(ECO)/eco_replaced.odb $(ECO)/frozen_timing.txt
	mkdir -p $(ECO)/reports
	rm -f $(ECO)/logs/*_route_*.log $(ECO)/eco_hold.txt
	KIT_DIR=$(KIT_ECO) FLOW_DIR=$(ECO) $(OPENROAD) eco/eco.tcl > $(ECO)/logs/2_eco.log 2>&1 || { tail -20 $(ECO)/logs/2_eco.log; exit 1; }
	$(call eco_route,eco_route,7_postroute3,$(FROZEN))
	$(call eco_round,eco_route,eco_typical,typical)
	$(call eco_round,eco_typical,eco_fast,fast)
	$(call eco_round,eco_fast,eco_typical2,typical)
	$(call eco_round,eco_typical2,eco_fast2,fast)
	$(call eco_electrical,eco_fast2,eco_electrical)
	KIT_DIR=$(KIT_ECO) FLOW_DIR=$(ECO) $(OPENROAD) eco/eco_finish.tcl > $(ECO)/logs/4_finish.log 2>&1 || { tail -20 $(ECO)/logs/4_finish.log; exit 1; }
	sed -n '/^ECO record/,$$p' $(ECO)/logs/4_finish.log

$(ECO)/8_final.gds: $(ECO)/8_final.odb
	KIT_DIR=$(KIT_ECO) FLOW_DIR=$(ECO) klayout -zz -r flow/stream.py > $(ECO)/logs/5_stream.log 2>&1 || { tail -20 $(ECO)/logs/5_stream.log; rm -f $@; exit 1; }
	if grep -m3 -iE "invalid|not found|unknown|cannot" $(ECO)/logs/5_stream.log; then echo "the GDS lost shapes that the DEF names"; rm -f $@; exit 1; fi

# hand-off views of the ECO, made by the frozen design's rules from the ECO's folder and the updated kit
eco-views: $(ECO)/8_final.gds
	$(MAKE) --no-print-directory views FLOW=$(ECO) KIT=$(KIT_ECO)

# sign-off of the ECO level, the mended ECO database, then its own checks, both run whatever the first gives
eco-signoff: $(FIX_ECO)/8_final.gds fix-eco-views $(FIX_FLOW)/8_final.gds
	status=0; \
	$(call signoff_level,signoff/delphinium_mmu_eco.toml,$(ECO_SIGNOFF_ARGS),-D fix=$(FIX_ECO) -D fixflow=$(FIX_FLOW) -D eco=$(ECO) -D kit=$(KIT_ECO) --out build/signoff/eco) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The bad cases of the ECO's two own checks are planted in the unmended ECO database. The banned-cell check keeps the
# installed kit, from which the rule derives the withdrawn masters.
ECO_CHECK_SETTINGS := CHECKS=$(ECO_CHECKS) CHECK_DB=$(ECO)/8_final.odb CHECK_SYNTH=$(FROZEN)/1_synth.v \
	CHECK_SPEF_slow=$(ECO)/8_final_slow.spef CHECK_SPEF_fast=$(ECO)/8_final_fast.spef

# The checks take the mended ECO database as it stands (-o): remade from here, with the updated kit named, its chain
# would rebuild the frozen stages on that kit. The updated kit reaches only the check sessions, through KIT_DIR. The
# names check compares the mended database with the frozen design's.
FIX_ECO_CHECK_SETTINGS := CHECKS=$(ECO_CHECKS) CHECK_DB=$(FIX_ECO)/8_final.odb CHECK_SYNTH=$(FIX_ECO)/1_synth.v \
	CHECK_SPEF_slow=$(FIX_ECO)/8_final_slow.spef CHECK_SPEF_fast=$(FIX_ECO)/8_final_fast.spef

eco-checks:
	status=0; \
	$(MAKE) --no-print-directory -k -o $(FIX_ECO)/8_final.odb check-scan check-skew check-crossing check-slvt check-idle-power check-utilization $(FIX_ECO_CHECK_SETTINGS) KIT_DIR=$(KIT_ECO) || status=1; \
	$(MAKE) --no-print-directory -o $(FIX_ECO)/8_final.odb check-banned $(FIX_ECO_CHECK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory -o $(FIX_ECO)/8_final.odb -o $(FROZEN)/8_final.odb check-frozen-names $(FIX_ECO_CHECK_SETTINGS) || status=1; \
	exit $$status

check-frozen-names: $(CHECKS)/database.sum $(KIT)/kit.stamp
	$(call session,frozen_names.tcl,$(CHECKS)/frozen_names.log,FROZEN_DB=$(FROZEN)/8_final.odb)

fault-frozen-names:
	$(call expect_failure,check-frozen-names,tests/cases/renamed_register.tcl,^     missing register)

# the ECO's two own checks on their bad cases, planted in the ECO database
eco-faults:
	$(MAKE) --no-print-directory -k -o $(ECO)/8_final.odb fault-banned fault-frozen-names $(ECO_CHECK_SETTINGS)
