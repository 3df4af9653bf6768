.PHONY: cts route postroute finish views signoff release-signoff routed-picture congestion-picture full-signoff full-checks

DESIGN := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
BACKEND_SCRIPTS := $(STAGE_SCRIPTS) flow/corners.tcl flow/constraints/common.sdc flow/constraints/func.sdc
LAYOUT_KIT := $(KIT)/layout.stamp
VIEWS := $(FLOW)/views

# run-time copies of the platform's layout technology and cell layouts
$(LAYOUT_KIT): $(KIT)/kit.stamp
	mkdir -p $(KIT)/klayout $(KIT)/gds
	cp $(PLATFORM)/KLayout/asap7.lyt $(PLATFORM)/KLayout/asap7.lyp $(KIT)/klayout/
	cp $(PLATFORM)/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds $(KIT)/gds/
	cp $(PLATFORM)/rcx_patterns.rules $(KIT)/
	touch $@

# clock tree and timing repair
cts: $(FLOW)/6_cts.odb

$(FLOW)/cts.sum: FORCE $(FLOW)/5_place.odb
	@$(call fingerprint,$(FLOW)/5_place.odb $(BACKEND_SCRIPTS) flow/cts.tcl flow/clock_balance.tcl)

$(FLOW)/6_cts.odb: $(FLOW)/cts.sum
	$(OPENROAD) flow/cts.tcl > $(LOGS)/6_cts.log 2>&1 || { tail -20 $(LOGS)/6_cts.log; exit 1; }
	grep -A3 "^clock tree timing" $(LOGS)/6_cts.log

# global route, antennas and detailed route
route: $(FLOW)/7_route.odb

$(FLOW)/route.sum: FORCE $(FLOW)/6_cts.odb
	@$(call fingerprint,$(FLOW)/6_cts.odb $(BACKEND_SCRIPTS) flow/route.tcl)

$(FLOW)/7_route.odb: $(FLOW)/route.sum
	$(OPENROAD) flow/route.tcl > $(LOGS)/7_route.log 2>&1 || { tail -20 $(LOGS)/7_route.log; exit 1; }
	grep -A3 -E "^(global route timing|routed)" $(LOGS)/7_route.log

# Repair on the extracted wires, with an incremental route of the nets it touches, in three rounds: the second mends
# what the route of the first left, and the third mends hold alone. A detailed route that stops on a pin without
# access point (DRT-1231) is run again from the global route, with the pin named, up to four times. A round starts
# with the pins that stopped the one before.
postroute: $(FLOW)/7_postroute3.odb

define postroute_round
$(FLOW)/$(3).sum: FORCE $(FLOW)/$(1).odb $(LAYOUT_KIT)
	@$$(call fingerprint,$(FLOW)/$(1).odb $(BACKEND_SCRIPTS) flow/extract.tcl flow/postroute.tcl flow/postroute_clock.tcl flow/macro_clock.tcl flow/clock_split.tcl flow/far_loads.tcl flow/postroute_route.tcl $(LAYOUT_KIT))

$(FLOW)/$(2).odb: $(FLOW)/$(3).sum
	EXTRACT_STAGE=$(1) $(OPENROAD) flow/extract.tcl > $(LOGS)/$(1)_extract.log 2>&1 || { tail -20 $(LOGS)/$(1)_extract.log; exit 1; }
	POSTROUTE_FROM=$(1) POSTROUTE_TO=$(2) $(4) $(OPENROAD) flow/postroute.tcl > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
	grep -A3 -E "^(routed|repaired)" $(LOGS)/$(2).log
	cat $(FLOW)/$(1)_unroute.txt > $(FLOW)/$(2)_unroute.txt 2> /dev/null || true
	for attempt in 1 2 3 4; do \
	  if POSTROUTE_TO=$(2) $(OPENROAD) flow/postroute_route.tcl > $(LOGS)/$(2)_route_$$$$attempt.log 2>&1; then break; fi; \
	  pins=$$$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(LOGS)/$(2)_route_$$$$attempt.log); \
	  if [ -z "$$$$pins" ] || [ $$$$attempt = 4 ]; then tail -20 $(LOGS)/$(2)_route_$$$$attempt.log; exit 1; fi; \
	  echo "route attempt $$$$attempt stopped at $$$$pins"; echo "$$$$pins" >> $(FLOW)/$(2)_unroute.txt; \
	done
	grep -h "^routed" $(LOGS)/$(2)_route_*.log | tail -1
endef

$(eval $(call postroute_round,7_route,7_postroute,postroute))
$(eval $(call postroute_round,7_postroute,7_postroute2,postroute2))
$(eval $(call postroute_round,7_postroute2,7_postroute3,postroute3,POSTROUTE_HOLD_ONLY=1))

# fill, final database, parasitics, netlist and GDS
finish: $(FLOW)/8_final.gds

$(FLOW)/finish.sum: FORCE $(FLOW)/7_postroute3.odb $(LAYOUT_KIT)
	@$(call fingerprint,$(FLOW)/7_postroute3.odb $(BACKEND_SCRIPTS) flow/finish.tcl flow/stream.py $(LAYOUT_KIT))

$(FLOW)/8_final.odb: $(FLOW)/finish.sum
	$(OPENROAD) flow/finish.tcl > $(LOGS)/8_finish.log 2>&1 || { tail -20 $(LOGS)/8_finish.log; exit 1; }
	grep -A3 "^final timing" $(LOGS)/8_finish.log

$(FLOW)/8_final.gds: $(FLOW)/8_final.odb
	klayout -zz -r flow/stream.py > $(LOGS)/8_stream.log 2>&1 || { tail -20 $(LOGS)/8_stream.log; rm -f $@; exit 1; }
	if grep -m3 -iE "invalid|not found|unknown|cannot" $(LOGS)/8_stream.log; then echo "the GDS lost shapes that the DEF names"; rm -f $@; exit 1; fi

# congestion of global routing, from the viewer's heat map drawn by a script of ours
congestion-picture: $(PICTURE_DIR)/congestion.png

$(PICTURE_DIR)/congestion.png: $(FLOW)/7_global_route.odb flow/congestion_picture.tcl flow/congestion_png.py
	mkdir -p $(@D)
	xvfb-run -a openroad -gui -no_init -threads $(THREADS) -exit flow/congestion_picture.tcl > $(LOGS)/congestion_picture.log 2>&1 || { tail -20 $(LOGS)/congestion_picture.log; exit 1; }
	python3 flow/congestion_png.py $(FLOW)/reports/7_congestion_map.csv $@

# routed layout picture
routed-picture: $(PICTURE_DIR)/routed.png

$(PICTURE_DIR)/routed.png: $(FLOW)/8_final.odb flow/routed_picture.tcl
	mkdir -p $(@D)
	xvfb-run -a $(OPENROAD) flow/routed_picture.tcl > $(LOGS)/routed_picture.log 2>&1 || { tail -20 $(LOGS)/routed_picture.log; exit 1; }

# hand-off views of the final database in $(FLOW), which the ECO names with a folder of its own
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

# one session of views.tcl for view $(1)
define view_session
	mkdir -p $(LOGS)
	VIEW=$(1) $(OPENROAD) flow/views.tcl > $(LOGS)/9_views_$(1).log 2>&1 || { tail -20 $(LOGS)/9_views_$(1).log; exit 1; }
endef

# The views follow the content of the final database and GDS rather than the finish rules, so that a folder whose
# database another script made, such as the ECO's, is taken as it stands. The final stage must have run before.
$(FLOW)/views.sum: FORCE
	@$(call fingerprint,$(FLOW)/8_final.odb $(FLOW)/8_final.gds)

$(VIEWS)/$(DESIGN).gds: $(FLOW)/views.sum
	mkdir -p $(@D)
	cp $(FLOW)/8_final.gds $@

$(VIEWS)/$(DESIGN).v: $(FLOW)/8_final.v
	mkdir -p $(@D)
	cp $< $@

# ASAP7 has one set of extraction rules, so the typical parasitics are the slow ones.
$(VIEWS)/$(DESIGN)_typical.spef: $(FLOW)/8_final_slow.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.spef: $(FLOW)/8_final_%.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef: $(FLOW)/views.sum flow/views.tcl
	$(call view_session,abstract)

# each Liberty from a session with its own corner alone
$(VIEWS)/$(DESIGN)_%.lib: $(FLOW)/views.sum $(VIEWS)/$(DESIGN)_%.spef flow/views.tcl flow/settings.tcl flow/constraints/func.sdc flow/constraints/common.sdc
	$(call view_session,$*)

$(VIEWS)/$(DESIGN)_%.sdc: $(FLOW)/views.sum $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef flow/views.tcl $(STAGE_SCRIPTS) flow/corners.tcl flow/constraints/%.sdc flow/constraints/common.sdc
	$(call view_session,$*)

# Every level is judged with its own checks: the frozen design, its ECO and revision r1, and beside them the derivative.
# SIGNOFF_ARGS, ECO_SIGNOFF_ARGS, R1_SIGNOFF_ARGS and COMPACT_SIGNOFF_ARGS pass options to each level's run, such as
# --release and --record at a release.
SIGNOFF_ARGS ?=
ECO_SIGNOFF_ARGS ?=
R1_SIGNOFF_ARGS ?=

# One level's sign-off: configuration $(1), options $(2), further options $(3), threads $(4) if not THREADS. signoff
# refuses --release together with --record, so given both, the level is recorded in one run and then judged for
# release in a run of its own.
signoff_level = $(if $(and $(filter --release,$(2)),$(filter --record,$(2))),\
	$(SIGNOFF) run $(1) -j $(or $(4),$(THREADS)) $(filter-out --release,$(2)) $(3) && $(SIGNOFF) run $(1) -j $(or $(4),$(THREADS)) $(filter-out --record,$(2)) $(3),\
	$(SIGNOFF) run $(1) -j $(or $(4),$(THREADS)) $(2) $(3))

# Once the frozen database is built, the mended frozen design and the ECO's database are built side by side, and once
# that is, the mended ECO and r1, which start from it. Each level is judged as soon as it is built.
release-signoff: $(FLOW)/8_final.gds
	$(MAKE) --no-print-directory -k -j3 --output-sync=recurse full-signoff eco-signoff r1-signoff

# The chain runs at THREADS and the derivative at COMPACT_THREADS, each log kept whole.
signoff:
	$(MAKE) --no-print-directory -k -j2 --output-sync=recurse release-signoff compact-signoff
