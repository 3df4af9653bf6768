CHECKS ?= build/checks
CHECK_CASE ?=
CHECK_DB ?= $(FLOW)/8_final.odb
CHECK_SYNTH ?= $(FLOW)/1_synth.v
CHECK_SPEF_slow ?= $(FLOW)/8_final_slow.spef
CHECK_SPEF_fast ?= $(FLOW)/8_final_fast.spef
CHECK_THREADS ?= 3
CHECK_OPENROAD := openroad -no_init -threads $(CHECK_THREADS) -exit
CELL_MODELS := build/checks/cells/cells.v
LOGIC_MODELS := build/checks/cells/logic.v
DROP_PRIMITIVES := awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}'
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
VERDICT := ^(pass|FAIL|note|     |idle |workload |extraction rules)
CASE := $(if $(CHECK_CASE),CASE=$(CHECK_CASE))

.PHONY: own-checks check-scan check-skew check-crossing check-slvt check-idle-power check-utilization check-banned check-faults

own-checks:
	$(MAKE) --no-print-directory -k check-scan check-skew check-crossing check-slvt check-idle-power check-utilization

# The checks rerun when the database they judge changes in name or content.
$(CHECKS)/database.sum: FORCE $(CHECK_DB)
	@$(call fingerprint,$(CHECK_DB))

# The kit's models come in its RVT flavour only, so the LVT and SLVT ones are renamed copies.
# Its files repeat one set of primitives, which Icarus needs once and ahead of their use.
# Flops and latches get 10 ps from clock to output, so that a clock that passes a few more
# zero-delay gates than its neighbour's cannot shift twice. Like the logic models below, the file is shared by the
# levels and written under a name of its own before it is moved into place.
$(CELL_MODELS): $(KIT)/kit.stamp
	mkdir -p $(@D)
	{ \
	  awk '/^primitive/ {copy = !($$2 in seen); seen[$$2] = 1} copy {print} /^endprimitive/ {copy = 0}' $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v; \
	  for flavour in R L SL; do \
	    for group in AO INVBUF OA SIMPLE SEQ; do \
	      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g; s/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /" $(PLATFORM)/verilog/stdcell/asap7sc7p5t_$${group}_RVT_TT_*.v | $(DROP_PRIMITIVES); \
	    done; \
	  done; \
	} > $@.$$$$ && mv $@.$$$$ $@

# For Verilator, which can't run the kit's flop primitives without delays and is slow with them,
# each sequential cell of the kit takes the behaviour of its family from idle_power_cells.v.
# A cell of a family that the file lacks has no model, and Verilator stops on it. The file is shared by the levels,
# whose checks may run side by side in make signoff, so it is written under a name of its own and then moved.
$(LOGIC_MODELS): $(KIT)/kit.stamp tests/checks/idle_power_cells.v
	mkdir -p $(@D)
	for flavour in R L SL; do \
	  for group in AO INVBUF OA SIMPLE; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(PLATFORM)/verilog/stdcell/asap7sc7p5t_$${group}_RVT_TT_*.v | $(DROP_PRIMITIVES); \
	  done; \
	  for cell in $$(awk '$$1 == "module" {print $$2}' $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v); do \
	    awk -v family=$${cell%%x[0-9]*} -v name=$${cell%_R}_$$flavour '$$1 == "module" && $$2 == family {copy = 1; $$2 = name} copy {print} /^endmodule/ {copy = 0}' \
	      tests/checks/idle_power_cells.v; \
	  done; \
	done > $@.$$$$ && mv $@.$$$$ $@

# netlist and chain trace of the database in folder $(1)
define scan_trace
	mkdir -p $(1)
	$(CASE) CHECK_DB=$(CHECK_DB) CHECK_OUT=$(1) $(CHECK_OPENROAD) tests/checks/scan_shift.tcl > $(1)/trace.log 2>&1 || { tail -5 $(1)/trace.log; exit 1; }
endef

# shift simulation of the netlist in folder $(1) and its judgement
define scan_shift
	iverilog -g2012 -o $(1)/shift.vvp tests/checks/scan_shift_tb.v $(1)/netlist.v sim/macros/*.v $(CELL_MODELS) > $(1)/compile.log 2>&1 || { grep -v sorry $(1)/compile.log | head; exit 1; }
	cd $(1) && vvp -n shift.vvp +cycles=$$(awk '$$1 == "chain" && $$3 > most {most = $$3} END {print 2 * most + 32}' chains.txt) > run.log 2>&1
	python3 tests/checks/scan_shift.py $(1)/chains.txt $(1)/shift.txt | tee $(1)/verdict.log
endef

$(CHECKS)/scan/netlist.v: $(CHECKS)/database.sum
	$(call scan_trace,$(@D))

check-scan: $(CHECKS)/scan/netlist.v $(CELL_MODELS)
	$(call scan_shift,$(CHECKS)/scan)

# script $(2) at the slow and fast corners, each in a session of its own, both run before the verdict in folder $(1)
define corner_sessions
	mkdir -p $(1)
	status=0; \
	$(CASE) CORNER=slow SPEF=$(CHECK_SPEF_slow) CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) tests/checks/$(2) > $(1)/slow.log 2>&1 || status=1; \
	$(CASE) CORNER=fast SPEF=$(CHECK_SPEF_fast) CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) tests/checks/$(2) > $(1)/fast.log 2>&1 || status=1; \
	grep -hE "$(VERDICT)|^(slow|fast|  )|^Error" $(1)/slow.log $(1)/fast.log; \
	exit $$status
endef

check-skew: $(CHECKS)/database.sum
	$(call corner_sessions,$(CHECKS)/skew,skew.tcl)

check-crossing: $(CHECKS)/database.sum
	$(call corner_sessions,$(CHECKS)/crossing,crossing.tcl)

# one OpenROAD session of script $(1), logged to $(2), with settings $(3)
define session
	mkdir -p $(dir $(2))
	$(CASE) $(3) CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) tests/checks/$(1) > $(2) 2>&1 || { grep -E "$(VERDICT)|^Error|cells:|planned|built|synthesized" $(2); exit 1; }
	grep -E "$(VERDICT)|cells:|planned|built|synthesized" $(2)
endef

check-slvt: $(CHECKS)/database.sum
	$(call session,slvt_share.tcl,$(CHECKS)/slvt.log,)

check-utilization: $(CHECKS)/database.sum
	$(call session,utilization.tcl,$(CHECKS)/utilization.log,SYNTH_NETLIST=$(CHECK_SYNTH))

check-banned: $(CHECKS)/database.sum $(KIT)/kit.stamp
	$(call session,banned_cells.tcl,$(CHECKS)/banned.log,)

# The bench runs on the netlist once for each window, which it prints, and again up to the end
# of that window with activity recorded.
define power_windows
	for window in workload idle; do \
	  (cd $(1) && obj/Vidle_power_window +test=$$window +verilator+seed+1 +verilator+rand+reset+2 > $$window-bench.log 2>&1) || { tail -5 $(1)/$$window-bench.log; exit 1; }; \
	  grep -q "^BENCH PASS" $(1)/$$window-bench.log || { echo "FAIL the $$window run of the bench fails on the netlist"; exit 1; }; \
	  begin=$$(awk -v name=$${window}_begin_ns '$$1 == "FIGURE" && $$2 == name {print $$3}' $(1)/$$window-bench.log); \
	  end=$$(awk -v name=$${window}_end_ns '$$1 == "FIGURE" && $$2 == name {print $$3}' $(1)/$$window-bench.log); \
	  [ -n "$$begin" ] && [ -n "$$end" ] || { echo "FAIL the $$window run prints no window"; exit 1; }; \
	  (cd $(1) && rm -f activity.saif && obj/Vidle_power_window +test=$$window +verilator+seed+1 +verilator+rand+reset+2 \
	    +window_begin_ns=$$begin +window_end_ns=$$end > $$window-window.log 2>&1); \
	  grep -q "^WINDOW $$begin $$end" $(1)/$$window-window.log || { echo "FAIL the $$window window was not recorded"; exit 1; }; \
	  python3 tests/checks/idle_power.py $(1)/activity.saif $(1)/$$window.saif $$begin $$end; \
	done
endef

# simulation of the netlist in folder $(1)
define power_sim
	verilator --binary --timing --trace-saif --trace-underscore -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module idle_power_window -Mdir $(1)/obj \
	  tests/checks/idle_power_window.sv $(BENCH) $(1)/netlist.v sim/macros/*.v $(LOGIC_MODELS) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

POWER := $(CHECKS)/power

$(POWER)/netlist.v: $(CHECKS)/scan/netlist.v
	mkdir -p $(@D)
	cp $< $@

$(POWER)/obj/Vidle_power_window: $(POWER)/netlist.v $(LOGIC_MODELS) tests/checks/idle_power_window.sv $(BENCH)
	$(call power_sim,$(POWER))

check-idle-power: $(POWER)/obj/Vidle_power_window $(LAYOUT_KIT)
	$(call power_windows,$(POWER))
	$(call session,idle_power.tcl,$(POWER)/power.log,CHECK_OUT=$(POWER))

# Each check runs on a bad input in a folder of its own and must fail on the fault planted there.
define expect_failure
	mkdir -p $(CHECKS)/faults
	if $(MAKE) --no-print-directory $(1) CHECKS=$(CHECKS)/faults/$(1) CHECK_CASE=$(2) > $(CHECKS)/faults/$(1).log 2>&1; then \
	  echo "$(1) passed the bad input $(2)"; exit 1; \
	fi
	grep -qE "$(3)" $(CHECKS)/faults/$(1).log || { echo "$(1) failed without finding the fault of $(2)"; tail -5 $(CHECKS)/faults/$(1).log; exit 1; }
	echo "$(1) fails on $(2): $$(grep -m1 -E "$(3)" $(CHECKS)/faults/$(1).log)"
endef

.PHONY: fault-scan fault-skew fault-crossing fault-slvt fault-utilization fault-banned fault-idle-power

check-faults:
	$(MAKE) --no-print-directory -k fault-scan fault-skew fault-crossing fault-slvt fault-utilization fault-banned fault-idle-power

fault-scan:
	$(call expect_failure,check-scan,tests/cases/scan_gate_test_enable.tcl,^     chain .* never repeats)

fault-skew:
	$(call expect_failure,check-skew,tests/cases/macro_clock_early.tcl,^FAIL macro clock pin)

fault-crossing:
	$(call expect_failure,check-crossing,tests/cases/crossing_request_late.tcl,^FAIL crossing margin)

fault-slvt:
	$(call expect_failure,check-slvt,tests/cases/slvt_heavy.tcl,^FAIL SLVT share)

fault-utilization:
	$(call expect_failure,check-utilization,tests/cases/outline_moved.tcl,^     die .* differs)

fault-banned:
	$(call expect_failure,check-banned,tests/cases/banned_masters.tcl,^     1 SDFHx1_ASAP7_75t_SL)

fault-idle-power:
	$(call expect_failure,check-idle-power,tests/cases/lookup_gate_open.tcl,^FAIL idle power)
