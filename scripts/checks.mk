# PROJECT CHECKS
# Reset simulation of the RTL, scan shift through the final netlists, flat timing across the
# hierarchy, the tile's views against it and the read-back of the top's views. Each result file
# holds the check's own lines and is kept only when it passes.
.PHONY: checks reset_x scan_shift flat_sta view_flat check_clock readback

CHECKS ?= $(BUILD)/checks
SCAN_SHIFT_JOBS ?= 4
# Icarus keeps four states but takes minutes on the tile, so the top runs in Verilator.
SCAN_SHIFT_SIMULATOR_rsd_tile ?= icarus
SCAN_SHIFT_SIMULATOR_rsd_top ?= verilator
FLAT_STA_THREADS ?= 4
FLAT_STA_RUNS := $(foreach mode,func shift,$(foreach corner,$(CORNERS),$(mode).$(corner)))
VIEW_FLAT_THREADS ?= 4
RESET_X_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rsd_top.json'))['files']))")

# RESET SIMULATION
$(CHECKS)/stamps/reset_x: FORCE
	$(call stamp,designs/rsd_top.json $(RESET_X_RTL) sim/fakeram7_64x256.sv tb/reset_x_tb.sv scripts/reset_x.sh, \
	  iverilog -V 2>&1 | sed -n 1p; yosys -V)

$(CHECKS)/reset_x.txt: $(CHECKS)/stamps/reset_x
	@echo "reset_x: rsd_top RTL"
	@scripts/reset_x.sh $(CHECKS)/reset_x > $@.log 2>&1 || { grep -v "^PASS" $@.log; exit 1; }
	@mv $@.log $@
	@grep "^reset_x" $@

# SCAN SHIFT
# The top's chains 0 to 31 run through the tiles, so its run also reads the tile's netlist.
scan_shift_inputs = $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/reports/scan_chains.txt \
  $(if $(filter rsd_top,$(1)),$(BUILD)/rsd_tile/6_final.v $(BUILD)/rsd_tile/reports/scan_chains.txt)

$(CHECKS)/stamps/scan_shift.%: FORCE
	$(call stamp,$(wildcard $(call scan_shift_inputs,$*)) tb/scan_shift_tb.sv scripts/scan_shift.py \
	  sim/fakeram7_64x256.sv flow/lib/kit.tcl,echo $(SCAN_SHIFT_SIMULATOR_$*); verilator --version; yosys -V)

$(CHECKS)/scan_shift.%.txt: $(CHECKS)/stamps/scan_shift.%
	@echo "scan_shift: $*"
	@python3 scripts/scan_shift.py $* --build $(BUILD) --out $(CHECKS)/scan_shift.$* --jobs $(SCAN_SHIFT_JOBS) \
	  --simulator $(SCAN_SHIFT_SIMULATOR_$*) > $@.log 2>&1 || { grep -v "^PASS" $@.log | tail -20; exit 1; }
	@mv $@.log $@
	@grep "^scan_shift" $@

# FLAT TIMING
# One sta session for each mode and corner: a session has one corner loaded, and OpenSTA
# cannot drop an SDC once read.
$(CHECKS)/stamps/flat_sta: FORCE
	$(call stamp,$(wildcard $(BUILD)/rsd_tile/6_final.v $(BUILD)/rsd_top/6_final.v $(BUILD)/rsd_t*/6_final.*.spef) \
	  scripts/flat_sta.tcl constraints/rsd_top.func.sdc constraints/rsd_top.shift.sdc flow/lib/kit.tcl, \
	  sta -version; md5sum /opt/signoff/sdc.tcl)

$(CHECKS)/flat_sta/%.txt: $(CHECKS)/stamps/flat_sta
	@mkdir -p $(dir $@)
	@MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) BUILD_ROOT=$(BUILD) OUT=$(CHECKS)/flat_sta \
	  sta -no_init -no_splash -threads $(FLAT_STA_THREADS) -exit scripts/flat_sta.tcl > $@.log 2>&1 \
	  || { grep "^flat_sta" $@.log || tail -5 $@.log; exit 1; }
	@grep "^flat_sta" $@.log > $@
	@grep -v ": worst " $@

# VIEWS AGAINST FLAT TIMING
# Every tile pin's worst setup and hold, timed once with the tile's views and once flat. Each
# mode and corner takes two sta sessions, the view's and then the flat one, which compares.
$(CHECKS)/stamps/view_flat: FORCE
	$(call stamp,$(wildcard $(BUILD)/rsd_tile/6_final.v $(BUILD)/rsd_top/6_final.v $(BUILD)/rsd_t*/6_final.*.spef \
	  $(BUILD)/rsd_tile/views/rsd_tile_*.lib) scripts/view_flat.tcl constraints/rsd_top.func.sdc \
	  constraints/rsd_top.shift.sdc flow/lib/kit.tcl,sta -version; md5sum /opt/signoff/sdc.tcl)

view_flat_session = MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) SIDE=$(1) BUILD_ROOT=$(BUILD) \
  OUT=$(CHECKS)/view_flat sta -no_init -no_splash -threads $(VIEW_FLAT_THREADS) -exit scripts/view_flat.tcl

$(CHECKS)/view_flat/%.view.pins: $(CHECKS)/stamps/view_flat
	@mkdir -p $(dir $@)
	@$(call view_flat_session,view) > $(CHECKS)/view_flat/$*.view.log 2>&1 \
	  || { grep "^view_flat" $(CHECKS)/view_flat/$*.view.log || tail -5 $(CHECKS)/view_flat/$*.view.log; exit 1; }
	@grep "^view_flat" $(CHECKS)/view_flat/$*.view.log

$(CHECKS)/view_flat/%.txt: $(CHECKS)/view_flat/%.view.pins
	@$(call view_flat_session,flat) > $@.log 2>&1 \
	  || { grep "^view_flat" $@.log | grep -v ": pin \|: bus " || tail -5 $@.log; exit 1; }
	@grep "^view_flat" $@.log > $@
	@grep -v ": pin \|: bus " $@

# CLOCK TREE TARGETS
# The H-tree's tap spread, the tiles against their port registers, the SRAMs and axi_clk, on
# the final top with its extracted parasitics, at SS and FF.
$(CHECKS)/stamps/check_clock: FORCE
	$(call stamp,$(wildcard $(BUILD)/rsd_top/6_final.odb $(BUILD)/rsd_top/6_final.SS.spef $(BUILD)/rsd_top/6_final.FF.spef \
	  $(BUILD)/rsd_tile/views/*.latency) scripts/check_clock.tcl flow/rsd_top/setup.tcl $(FLOW_LIB),openroad -version)

$(CHECKS)/check_clock.%.txt: $(CHECKS)/stamps/check_clock
	@echo "check_clock: rsd_top $*"
	@BLOCK=rsd_top BUILD_DIR=$(BUILD)/rsd_top STAGE=6_final CORNER=$* SPEF=$(BUILD)/rsd_top/6_final.$*.spef \
	  openroad -no_init -no_splash -exit scripts/check_clock.tcl > $@.log 2>&1 || { grep "^check" $@.log || tail -5 $@.log; exit 1; }
	@grep "^check" $@.log > $@
	@mv $@.log $@.done.log
	@cat $@

# VIEW READ-BACK
# The top's hand-off views as an integrator reads them: the abstract and the Liberty around a
# wrapper in OpenROAD, then the Liberty's port arcs against flat timing of the final netlists,
# one corner a session.
$(CHECKS)/stamps/readback: FORCE
	$(call stamp,$(wildcard $(BUILD)/rsd_top/views/rsd_top.lef $(BUILD)/rsd_top/views/rsd_top_*.lib \
	  $(BUILD)/rsd_tile/6_final.v $(BUILD)/rsd_top/6_final.v $(BUILD)/rsd_t*/6_final.*.spef) \
	  scripts/readback_views.tcl tb/rsd_top_wrapper.v flow/lib/kit.tcl,openroad -version; sta -version)

$(CHECKS)/readback/%.txt: $(CHECKS)/stamps/readback
	@mkdir -p $(dir $@)
	@echo "readback: rsd_top $*"
	@CORNER=$* PART=view BUILD_ROOT=$(BUILD) openroad -no_init -no_splash -exit scripts/readback_views.tcl \
	  > $@.view.log 2>&1 || { grep "^readback" $@.view.log || tail -5 $@.view.log; exit 1; }
	@CORNER=$* PART=flat BUILD_ROOT=$(BUILD) sta -no_init -no_splash -threads $(FLAT_STA_THREADS) -exit \
	  scripts/readback_views.tcl > $@.flat.log 2>&1 || { grep "^readback" $@.flat.log || tail -5 $@.flat.log; exit 1; }
	@grep -h "^readback" $@.view.log $@.flat.log | grep -v ": done$$" > $@
	@cat $@

# TARGETS
check_clock: $(CHECKS)/check_clock.SS.txt $(CHECKS)/check_clock.FF.txt
reset_x: $(CHECKS)/reset_x.txt
scan_shift: $(CHECKS)/scan_shift.rsd_tile.txt $(CHECKS)/scan_shift.rsd_top.txt
scan_shift-%: $(CHECKS)/scan_shift.%.txt ;
flat_sta: $(addprefix $(CHECKS)/flat_sta/,$(addsuffix .txt,$(FLAT_STA_RUNS)))
readback: $(addprefix $(CHECKS)/readback/,$(addsuffix .txt,$(CORNERS)))
view_flat: $(addprefix $(CHECKS)/view_flat/,$(addsuffix .txt,$(FLAT_STA_RUNS)))
checks: reset_x scan_shift flat_sta view_flat check_clock readback
