# The compact derivative: the frozen RTL on the updated kit in a smaller outline, built by the shared stage rules
# from its own folder, with the settings, macro arrangement and pin order of flow/compact.
.PHONY: compact compact-views compact-early compact-signoff compact-checks

COMPACT ?= build/compact
COMPACT_CHECKS ?= build/checks/compact
COMPACT_THREADS ?= 5
COMPACT_LEVEL := FLOW=$(COMPACT) KIT=$(KIT_ECO) LEVEL_DIR=flow/compact THREADS=$(COMPACT_THREADS) FLOORPLAN_CASE=tests/cases/misplaced_floorplan_compact.tcl
COMPACT_CONFIG := signoff/delphinium_mmu_compact.toml -D compact=$(COMPACT) -D kit=$(KIT_ECO)

compact: compact-8_final compact-views

# any stage or rule of the shared flow on the derivative, as compact-place, compact-route or compact-paths
compact-%: $(KIT_ECO)/update.stamp
	$(MAKE) --no-print-directory $(patsubst 8_final,$(COMPACT)/8_final.gds,$*) $(COMPACT_LEVEL)

# The hand-off views, after the final stage. A phony target takes no pattern rule, so this one has its own: until
# it had, make compact and make compact-signoff wrote no view (runs 036 and 038).
compact-views: compact-8_final
	$(MAKE) --no-print-directory views $(COMPACT_LEVEL)

compact-early: compact-place fix-compact-src
	$(SIGNOFF) run $(COMPACT_CONFIG) -j $(COMPACT_THREADS) --early $(COMPACT)/5_place.odb --out build/signoff/compact-early

# sign-off of the derivative, then its own checks, both run whatever the first gives
COMPACT_SIGNOFF_ARGS ?=

# The level is the mended derivative (eco/functional.mk), built at the derivative's threads once its own final database
# is.
compact-signoff: compact-8_final
	$(MAKE) --no-print-directory fix-compact fix-compact-views THREADS=$(COMPACT_THREADS)
	status=0; \
	$(call signoff_level,$(COMPACT_CONFIG) -D fix=$(FIX_COMPACT),$(COMPACT_SIGNOFF_ARGS),--out build/signoff/compact,$(COMPACT_THREADS)) || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	exit $$status

# The own checks read the mended derivative's database and wires with the updated kit, and the floorplan check the
# derivative's placed database. The banned-cell check keeps the installed kit, from which the rule derives the
# withdrawn masters.
COMPACT_CHECK_SETTINGS := CHECKS=$(COMPACT_CHECKS) CHECK_DB=$(FIX_COMPACT)/8_final.odb CHECK_SYNTH=$(FIX_COMPACT)/1_synth.v \
	CHECK_SPEF_slow=$(FIX_COMPACT)/8_final_slow.spef CHECK_SPEF_fast=$(FIX_COMPACT)/8_final_fast.spef

compact-checks:
	status=0; \
	$(MAKE) --no-print-directory -k compact-check-floorplan compact-check-floorplan-bad || status=1; \
	$(MAKE) --no-print-directory -k -o $(FIX_COMPACT)/8_final.odb check-scan check-skew check-crossing check-slvt check-idle-power $(COMPACT_CHECK_SETTINGS) $(COMPACT_LEVEL) || status=1; \
	$(MAKE) --no-print-directory -o $(FIX_COMPACT)/8_final.odb check-banned $(COMPACT_CHECK_SETTINGS) CHECK_THREADS=$(COMPACT_THREADS) || status=1; \
	exit $$status
