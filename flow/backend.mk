.PHONY: cts route finish views signoff routed-picture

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

# fill, final database, parasitics, netlist and GDS
finish: $(FLOW)/8_final.gds

$(FLOW)/finish.sum: FORCE $(FLOW)/7_route.odb $(LAYOUT_KIT)
	@$(call fingerprint,$(FLOW)/7_route.odb $(BACKEND_SCRIPTS) flow/finish.tcl flow/stream.py $(LAYOUT_KIT))

$(FLOW)/8_final.odb: $(FLOW)/finish.sum
	$(OPENROAD) flow/finish.tcl > $(LOGS)/8_finish.log 2>&1 || { tail -20 $(LOGS)/8_finish.log; exit 1; }
	grep -A3 "^final timing" $(LOGS)/8_finish.log

$(FLOW)/8_final.gds: $(FLOW)/8_final.odb
	klayout -zz -r flow/stream.py > $(LOGS)/8_stream.log 2>&1 || { tail -20 $(LOGS)/8_stream.log; rm -f $@; exit 1; }
	if grep -m3 -iE "invalid|not found|unknown|cannot" $(LOGS)/8_stream.log; then echo "the GDS lost shapes that the DEF names"; rm -f $@; exit 1; fi

# routed layout picture
routed-picture: doc/routed.png

doc/routed.png: $(FLOW)/8_final.odb flow/routed_picture.tcl
	xvfb-run -a $(OPENROAD) flow/routed_picture.tcl > $(LOGS)/routed_picture.log 2>&1 || { tail -20 $(LOGS)/routed_picture.log; exit 1; }

# hand-off views, the Liberty of each corner from a session of its own
views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib

$(VIEWS)/$(DESIGN).lef: $(FLOW)/8_final.gds flow/views.tcl
	mkdir -p $(VIEWS)
	VIEW_CORNER= $(OPENROAD) flow/views.tcl > $(LOGS)/9_views.log 2>&1 || { tail -20 $(LOGS)/9_views.log; exit 1; }

$(VIEWS)/$(DESIGN)_%.lib: $(FLOW)/8_final.odb flow/views.tcl
	mkdir -p $(VIEWS)
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(LOGS)/9_views_$*.log 2>&1 || { tail -20 $(LOGS)/9_views_$*.log; exit 1; }

# the whole sign-off of the final layout, then the project's own checks, both run whatever the first gives
signoff: $(FLOW)/8_final.gds views
	status=0; \
	$(SIGNOFF) run signoff/delphinium_mmu.toml -j $(THREADS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
