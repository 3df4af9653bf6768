.PHONY: paths

PATH_MODES := func shift
PATH_CORNERS := slow typical fast
PATH_SPEF_slow := $(FLOW)/8_final_slow.spef
PATH_SPEF_typical := $(VIEWS)/$(DESIGN)_typical.spef
PATH_SPEF_fast := $(FLOW)/8_final_fast.spef

paths: $(foreach mode,$(PATH_MODES),$(foreach corner,$(PATH_CORNERS),$(FLOW)/reports/paths_$(mode)_$(corner).rpt))

# As with the views, the reports follow the content of the final database rather than the rules that make it, so that
# the ECO's folder is taken as it stands. The final stage must have run before.
$(FLOW)/reports/paths_database.sum: FORCE
	@$(call fingerprint,$(FLOW)/8_final.odb $(FLOW)/8_final_slow.spef $(FLOW)/8_final_fast.spef)

# One session of mode $(1) at corner $(2) with parasitics $(3). A failed report is kept under another name, so that
# it can be read and is never taken for a current one.
define paths_session
$(FLOW)/reports/paths_$(1)_$(2).rpt: $(FLOW)/reports/paths_database.sum $(3) flow/paths.tcl flow/settings.tcl flow/constraints/$(1).sdc flow/constraints/common.sdc
	mkdir -p $(LOGS)
	rm -f $(FLOW)/reports/paths_$(1)_$(2)_failed.rpt
	MODE=$(1) CORNER=$(2) $(OPENROAD) flow/paths.tcl > $(LOGS)/paths_$(1)_$(2).log 2>&1 || { \
	  mv -f $$@ $(FLOW)/reports/paths_$(1)_$(2)_failed.rpt 2>/dev/null; \
	  grep -E "^(worst|hop|FAIL|Error)" $(LOGS)/paths_$(1)_$(2).log || tail -20 $(LOGS)/paths_$(1)_$(2).log; \
	  exit 1; }
	grep -E "^(worst|hop)" $(LOGS)/paths_$(1)_$(2).log
endef

$(foreach mode,$(PATH_MODES),$(foreach corner,$(PATH_CORNERS),$(eval $(call paths_session,$(mode),$(corner),$(PATH_SPEF_$(corner))))))
