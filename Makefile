SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE ci help rsd_tile rsd_top signoff signoff-rsd_tile signoff-rsd_top

# Each level's runs repeat exactly only at a fixed thread count, which its stamps hold. Give
# THREADS_rsd_tile or THREADS_rsd_top to change one.
THREADS_rsd_tile ?= 8
THREADS_rsd_top ?= 12
threads = $(THREADS_$*)
BUILD ?= build
CORNERS := SS TT FF

# build/ may be a link to a cache folder that does not exist yet
$(shell mkdir -p "$$(readlink -f $(BUILD))")

# Yosys's ABC needs both to run unattended.
export TMPDIR ?= /tmp
export TERM ?= xterm

help:
	@echo "make synth-BLOCK floorplan-BLOCK global_place-BLOCK place-BLOCK cts-BLOCK global_route-BLOCK route-BLOCK swap-BLOCK eco-BLOCK final-BLOCK"
	@echo "     gds-BLOCK views-BLOCK picture-BLOCK BLOCK ci signoff"
	@echo "BLOCK: rsd_tile, rsd_top; THREADS_rsd_tile=$(THREADS_rsd_tile) THREADS_rsd_top=$(THREADS_rsd_top) BUILD=$(BUILD)"

# STAMPS
# A stage reruns when the md5 of its inputs changes, never on dates alone: each stamp is
# rewritten only when its content differs.
SETTINGS = tclsh flow/lib/settings.tcl
FLOW_LIB = $(sort $(wildcard flow/lib/*.tcl))
STAGE_TOOLS = echo "openroad $$(openroad -version) threads $(threads)"; md5sum /opt/signoff/sdc.tcl
# Views of the hardened blocks and macros that a level reads, from its setup. From synthesis to
# placement a level reads its blocks' early views, written from their placed databases
# (VIEWS=early in its setup), so that it can be placed while they are routed; from the tree on
# it reads their final views.
MACRO_FILES = $$($(SETTINGS) $* macro_files)
EARLY_MACRO_FILES = $$(VIEWS=early $(SETTINGS) $* macro_files)

define stamp
	@mkdir -p $(dir $@)
	@{ $(2); md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# $(call openroad,LOG,SCRIPT,ENVIRONMENT) runs one session and prints its summary lines.
# Each session's wall time goes to logs/times.txt.
openroad = mkdir -p $(BUILD)/$*/logs; echo "$(1): $*"; start=$$(date +%s); \
  BLOCK=$* BUILD_DIR=$(BUILD)/$* THREADS=$(threads) $(3) \
  openroad -no_init -no_splash -threads $(threads) -exit flow/scripts/$(2).tcl \
  > $(BUILD)/$*/logs/$(1).log 2>&1 || { tail -25 $(BUILD)/$*/logs/$(1).log; exit 1; }; \
  echo "$(1) $$(date -u +%FT%TZ) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$*/logs/times.txt; \
  grep -h "^[0-9a-z_.]*: " $(BUILD)/$*/logs/$(1).log || true

# SYNTHESIS
$(BUILD)/%/stamps/synth: FORCE
	$(call stamp,$$($(SETTINGS) $* rtl) $(EARLY_MACRO_FILES) flow/scripts/synth.tcl flow/lib/kit.tcl flow/lib/settings.tcl \
	  flow/lib/scan_flops.v,yosys -V; $(SETTINGS) $* synth)

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth
	@mkdir -p $(BUILD)/$*/logs
	@echo "synth: $*"
	@BLOCK=$* BUILD_DIR=$(BUILD)/$* VIEWS=early yosys -q -c flow/scripts/synth.tcl -l $(BUILD)/$*/logs/1_synth.log \
	  > /dev/null 2>&1 || { grep -m5 -i "error" $(BUILD)/$*/logs/1_synth.log; exit 1; }
	@cat $(BUILD)/$*/reports/synth_cells.txt

# CONSTRAINTS
$(BUILD)/%/stamps/constraints: $(BUILD)/%/1_synth.v FORCE
	$(call stamp,$< flow/scripts/constraints.tcl constraints/$*.func.sdc constraints/$*.shift.sdc $(FLOW_LIB) $(EARLY_MACRO_FILES), \
	  $(STAGE_TOOLS))

$(BUILD)/%/reports/constraints.txt: $(BUILD)/%/stamps/constraints
	@for mode in func shift; do $(call openroad,constraints.$$mode,constraints,MODE=$$mode VIEWS=early); done
	@grep -h "^constraints\|^check_setup" $(BUILD)/$*/logs/constraints.*.log > $@

# FLOORPLAN
$(BUILD)/%/stamps/floorplan: $(BUILD)/%/1_synth.v FORCE
	$(call stamp,$< flow/scripts/floorplan.tcl flow/$*/floorplan.tcl constraints/$*.func.sdc $(FLOW_LIB) $(EARLY_MACRO_FILES), \
	  $(STAGE_TOOLS); $(SETTINGS) $* floorplan; $(SETTINGS) $* layers)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/floorplan
	@$(call openroad,2_floorplan,floorplan,VIEWS=early)

# PLACEMENT
$(BUILD)/%/stamps/global_place: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,$< flow/scripts/global_place.tcl flow/$*/eco.tcl constraints/$*.func.sdc $(FLOW_LIB) $(EARLY_MACRO_FILES), \
	  $(STAGE_TOOLS); $(SETTINGS) $* global_place; $(SETTINGS) $* layers)

$(BUILD)/%/3_1_global_place.odb: $(BUILD)/%/stamps/global_place
	@$(call openroad,3_1_global_place,global_place,VIEWS=early)

$(BUILD)/%/stamps/place: $(BUILD)/%/3_1_global_place.odb FORCE
	$(call stamp,$< flow/scripts/place.tcl constraints/$*.func.sdc $(FLOW_LIB) $(EARLY_MACRO_FILES), \
	  $(STAGE_TOOLS); $(SETTINGS) $* scan; $(SETTINGS) $* place; $(SETTINGS) $* layers)

$(BUILD)/%/3_place.odb: $(BUILD)/%/stamps/place
	@$(call openroad,3_place,place,VIEWS=early)

# CLOCK TREE
# The tree also reads the clock latency that each hardened block's views stage writes. The
# top's own views write one too, which no level reads.
HARDENED_BLOCKS := rsd_tile
$(BUILD)/%/stamps/cts: $(BUILD)/%/3_place.odb FORCE
	$(call stamp,$< $(foreach block,$(filter-out $*,$(HARDENED_BLOCKS)),$(wildcard $(BUILD)/$(block)/views/*.latency)) flow/scripts/cts.tcl flow/scripts/cts_finish.tcl flow/scripts/cts_repair.tcl flow/$*/clock.tcl constraints/$*.func.sdc $(FLOW_LIB) $(MACRO_FILES), \
	  $(STAGE_TOOLS); $(SETTINGS) $* cts; $(SETTINGS) $* layers)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/stamps/cts
	@$(call openroad,4_cts,cts)

# ROUTING
# Global route with its repairs (a second session repairs hold on the balanced taps, where a
# level asks for it), and the detailed route in a session of its own, which starts from the
# global route's database and its guides.
$(BUILD)/%/stamps/global_route: $(BUILD)/%/4_cts.odb FORCE
	$(call stamp,$< flow/scripts/route.tcl flow/scripts/cts_finish.tcl $(wildcard flow/$*/taps.tcl) constraints/$*.func.sdc $(FLOW_LIB) $(MACRO_FILES), \
	  $(STAGE_TOOLS); $(SETTINGS) $* route; $(SETTINGS) $* layers)

$(BUILD)/%/5_1_global_route.odb: $(BUILD)/%/stamps/global_route
	@$(call openroad,5_1_global_route,route)

$(BUILD)/%/stamps/route: $(BUILD)/%/5_1_global_route.odb FORCE
	$(call stamp,$< flow/scripts/detail_route.tcl $(FLOW_LIB) $(MACRO_FILES), \
	  $(STAGE_TOOLS); $(SETTINGS) $* route; $(SETTINGS) $* layers)

$(BUILD)/%/5_route.odb: $(BUILD)/%/stamps/route
	@$(call openroad,5_route,detail_route)

# THRESHOLD-VOLTAGE SWAPS
# Setup misses on the routed database are mended by swapping cells on their paths to the SLVT
# flavour, which keeps every cell's place and every wire. The first session extracts
# 5_route.CORNER.spef, the second swaps.
SWAP_CORNERS := SS FF

$(BUILD)/%/stamps/swap: $(BUILD)/%/5_route.odb FORCE
	$(call stamp,$< flow/scripts/swap.tcl flow/scripts/eco_extract.tcl constraints/$*.func.sdc \
	  constraints/$*.func.signoff.sdc $(FLOW_LIB) $(MACRO_FILES),$(STAGE_TOOLS); $(SETTINGS) $* swap; $(SETTINGS) $* layers)

$(BUILD)/%/5_swap.odb: $(BUILD)/%/stamps/swap
	@$(call openroad,5_swap.extract,eco_extract,STAGE=5_route CORNERS="$(SWAP_CORNERS)")
	@$(call openroad,5_swap,swap)

# ECO
# Slew, setup and hold on the routed database after the swaps, each corner in a session of its
# own. The sessions write 5_swap.CORNER.spef, 5_eco_N.CORNER.spef and the logs 5_eco.*.log. With
# nothing to fix the stage copies 5_swap.odb.
ECO_SCRIPTS = flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_timing.tcl \
  flow/scripts/eco_repair.tcl flow/scripts/eco_route.tcl flow/scripts/clock_balance.tcl

$(BUILD)/%/stamps/eco: $(BUILD)/%/5_swap.odb FORCE
	$(call stamp,$< $(ECO_SCRIPTS) $(wildcard flow/$*/taps.tcl) constraints/$*.func.sdc constraints/$*.func.signoff.sdc \
	  constraints/$*.shift.sdc $(FLOW_LIB) $(MACRO_FILES),$(STAGE_TOOLS); $(SETTINGS) $* eco; $(SETTINGS) $* route; $(SETTINGS) $* layers)

$(BUILD)/%/5_eco.odb: $(BUILD)/%/stamps/eco
	@$(call openroad,5_eco,eco)

# FILL, NETLIST AND PARASITICS
# The session also writes 6_final.def, 6_final.v and 6_final.CORNER.spef.
$(BUILD)/%/stamps/final: $(BUILD)/%/5_eco.odb FORCE
	$(call stamp,$< flow/scripts/final.tcl constraints/$*.func.sdc $(FLOW_LIB) $(MACRO_FILES), \
	  $(STAGE_TOOLS); $(SETTINGS) $* final; $(SETTINGS) $* layers)

$(BUILD)/%/6_final.odb: $(BUILD)/%/stamps/final
	@$(call openroad,6_final,final)

# GDS
$(BUILD)/%/stamps/gds: $(BUILD)/%/6_final.odb FORCE
	$(call stamp,$< $(BUILD)/$*/6_final.def flow/scripts/gds.tcl flow/scripts/stream.py $(FLOW_LIB) $(MACRO_FILES) \
	  $$($(SETTINGS) $* layout | cut -d' ' -f2-), \
	  klayout -v)

$(BUILD)/%/6_final.gds: $(BUILD)/%/stamps/gds
	@$(call openroad,6_final.gds,gds)

# TIMING REPORTS
# One session for each mode and corner, as sign-off reads them. In func mode scan_en and
# test_mode are held at 0.
TIMING_CORNERS_3_place := SS
# Stages that a level builds with its blocks' early views
VIEWS_2_floorplan := early
VIEWS_3_1_global_place := early
VIEWS_3_place := early
TIMING_CORNERS_4_cts := SS FF
TIMING_CORNERS_6_final := SS FF

define timing_rules
$$(BUILD)/%/stamps/timing_$(1): $$(BUILD)/%/$(1).odb FORCE
	$$(call stamp,$$< $$(wildcard $$(BUILD)/$$*/$(1).*.spef) flow/scripts/timing.tcl flow/scripts/paths.py \
	  constraints/$$*.func.sdc constraints/$$*.shift.sdc $$(FLOW_LIB) $$($(if $(VIEWS_$(1)),EARLY_MACRO_FILES,MACRO_FILES)), \
	  $$(STAGE_TOOLS); $$(SETTINGS) $$* layers)

$$(BUILD)/%/reports/$(1).timing: $$(BUILD)/%/stamps/timing_$(1)
	@for corner in $(TIMING_CORNERS_$(1)); do for mode in func shift; do \
	  $$(call openroad,$(1).$$$$mode.$$$$corner,timing,STAGE=$(1) MODE=$$$$mode CORNER=$$$$corner VIEWS=$(VIEWS_$(1))); done; done
	@grep -h "^$(1)" $$(BUILD)/$$*/logs/$(1).*.*.log > $$@
endef
$(eval $(call timing_rules,3_place))
$(eval $(call timing_rules,4_cts))
$(eval $(call timing_rules,6_final))

# TIMING VIEWS
# Each Liberty comes from a session with its corner alone: with several loaded, every view
# gets the slow corner's clock-to-output. The top's hand-off views also hold its layout,
# netlist, parasitics and SDC (see HAND-OFF SDC).
VIEW_STAGE ?= 6_final
HANDOFF_BLOCKS := rsd_top

$(BUILD)/%/stamps/views: $(BUILD)/%/$(VIEW_STAGE).odb FORCE
	$(call stamp,$< $(wildcard $(BUILD)/$*/$(VIEW_STAGE).*.spef) flow/scripts/views.tcl constraints/$*.func.sdc \
	  $(FLOW_LIB),$(STAGE_TOOLS); echo $(VIEW_STAGE); $(SETTINGS) $* layers; $(SETTINGS) $* views)

$(BUILD)/%/views/done: $(BUILD)/%/stamps/views
	@for corner in $(CORNERS); do $(call openroad,views.$$corner,views,STAGE=$(VIEW_STAGE) CORNER=$$corner); done
	@if [ -f $(BUILD)/$*/views/early/$*.lef ] && ! cmp -s $(BUILD)/$*/views/$*.lef $(BUILD)/$*/views/early/$*.lef; then \
	  echo "views: the abstract of $* from $(VIEW_STAGE) differs from that of its placed database, which the level"; \
	  echo "views: above was placed with; remove $(BUILD)/$*/views/early and build the level above again"; exit 1; fi
	@if [ -n "$(filter $*,$(HANDOFF_BLOCKS))" ]; then \
	  cp $(BUILD)/$*/6_final.gds $(BUILD)/$*/views/$*.gds; \
	  cp $(BUILD)/$*/6_final.v $(BUILD)/$*/views/$*.v; \
	  for corner in $(CORNERS); do cp $(BUILD)/$*/6_final.$$corner.spef $(BUILD)/$*/views/$*.$$corner.spef; done; \
	  echo "views: $* hand-off views in $(BUILD)/$*/views"; \
	fi
	@touch $@

$(foreach block,$(HANDOFF_BLOCKS),$(eval $(BUILD)/$(block)/views/done: $(BUILD)/$(block)/6_final.gds))

# HAND-OFF SDC
# The project's SDC measures its port budgets with the sign-off command's Tcl, which an
# integrator does not have. For each mode and corner a first session resolves every budget on
# the final netlist and its SPEF to a plain delay from the clock port (views/BLOCK.MODE.CORNER.sdc),
# and a second reads that file on the views' netlist and holds every port to the slack that the
# project's SDC gave it.
VIEWS_SDC_THREADS ?= 4
VIEWS_SDC_func = constraints/$*.func.sdc constraints/$*.func.signoff.sdc
VIEWS_SDC_shift = constraints/$*.shift.sdc

$(BUILD)/%/stamps/views_sdc: $(BUILD)/%/views/done FORCE
	$(call stamp,$(BUILD)/$*/6_final.v $(wildcard $(BUILD)/$*/6_final.*.spef) flow/scripts/views_sdc.tcl $(VIEWS_SDC_func) \
	  $(VIEWS_SDC_shift) flow/lib/kit.tcl flow/lib/settings.tcl flow/$*/setup.tcl $(MACRO_FILES),sta -version; md5sum /opt/signoff/sdc.tcl)

$(BUILD)/%/views/sdc.done: $(BUILD)/%/stamps/views_sdc
	@mkdir -p $(BUILD)/$*/logs
	@rm -f $(BUILD)/$*/views/$*.func.sdc $(BUILD)/$*/views/$*.shift.sdc
	@$(foreach mode,func shift,for corner in $(CORNERS); do for part in write check; do \
	  name=views_sdc.$(mode).$$corner.$$part; log=$(BUILD)/$*/logs/$$name.log; echo "$$name: $*"; start=$$(date +%s); \
	  BLOCK=$* BUILD_DIR=$(BUILD)/$* MODE=$(mode) CORNER=$$corner PART=$$part SDC="$(VIEWS_SDC_$(mode))" \
	  sta -no_init -no_splash -threads $(VIEWS_SDC_THREADS) -exit flow/scripts/views_sdc.tcl > $$log 2>&1 \
	  || { grep "^views_sdc" $$log || tail -5 $$log; exit 1; }; \
	  echo "$$name $$(date -u +%FT%TZ) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$*/logs/times.txt; \
	  grep "^views_sdc" $$log; done; done;)
	@touch $@

# Early views of a placed block, which the level above reads from synthesis to placement
$(BUILD)/%/stamps/views_early: $(BUILD)/%/3_place.odb FORCE
	$(call stamp,$< flow/scripts/views.tcl constraints/$*.func.sdc $(FLOW_LIB),$(STAGE_TOOLS); $(SETTINGS) $* layers; $(SETTINGS) $* views)

$(BUILD)/%/views/early/done: $(BUILD)/%/stamps/views_early
	@for corner in $(CORNERS); do \
	  $(call openroad,views_early.$$corner,views,STAGE=3_place CORNER=$$corner VIEWS_DIR=$(BUILD)/$*/views/early); done
	@touch $@

# The top is placed with the tile's early views, clocked and routed with its final ones, and
# its GDS holds the tile's.
$(BUILD)/rsd_top/stamps/synth: $(BUILD)/rsd_tile/views/early/done
$(BUILD)/rsd_top/stamps/cts: $(BUILD)/rsd_tile/views/done
$(BUILD)/rsd_top/stamps/gds: $(BUILD)/rsd_tile/6_final.gds

# LAYOUT PICTURES
# Placement by kind of cell, and the routed layout from the GDS.
$(BUILD)/%/stamps/picture: $(BUILD)/%/3_place.odb FORCE
	$(call stamp,$< flow/scripts/picture.tcl flow/scripts/picture.py,klayout -v)

$(BUILD)/%/reports/3_place.png: $(BUILD)/%/stamps/picture
	@BLOCK=$* BUILD_DIR=$(BUILD)/$* STAGE=3_place VIEWS=early openroad -no_init -no_splash -exit flow/scripts/picture.tcl \
	  > $(BUILD)/$*/logs/picture.log 2>&1 || { tail -5 $(BUILD)/$*/logs/picture.log; exit 1; }
	@grep "^picture" $(BUILD)/$*/logs/picture.log

$(BUILD)/%/stamps/picture_6_final: $(BUILD)/%/6_final.gds FORCE
	$(call stamp,$< flow/scripts/routed_picture.py,klayout -v)

$(BUILD)/%/reports/6_final.png: $(BUILD)/%/stamps/picture_6_final
	@klayout -b -r flow/scripts/routed_picture.py -rd gds=$(BUILD)/$*/6_final.gds -rd png=$@ \
	  > $(BUILD)/$*/logs/picture_6_final.log 2>&1 || { tail -5 $(BUILD)/$*/logs/picture_6_final.log; exit 1; }
	@grep "^picture" $(BUILD)/$*/logs/picture_6_final.log

# OWN CHECKS
# $(call check_rules,STAGE) holds a stage's database to the floorplan and scan targets.
define check_rules
$$(BUILD)/%/stamps/check_$(1): $$(BUILD)/%/$(1).odb FORCE
	$$(call stamp,$$< scripts/check_block.tcl scripts/check_top.tcl flow/lib/settings.tcl flow/lib/scan.tcl, \
	  $$(SETTINGS) $$* floorplan; $$(SETTINGS) $$* place; $$(SETTINGS) $$* layers)

$$(BUILD)/%/reports/check.$(1).txt: $$(BUILD)/%/stamps/check_$(1)
	@BLOCK=$$* BUILD_DIR=$$(BUILD)/$$* STAGE=$(1) VIEWS=$(VIEWS_$(1)) openroad -no_init -no_splash -exit scripts/check_block.tcl \
	  > $$@.log 2>&1 || { grep -v "^\[INFO" $$@.log | tail -20; exit 1; }
	@grep "^check" $$@.log | tee $$@
endef
$(eval $(call check_rules,2_floorplan))
$(eval $(call check_rules,3_1_global_place))
$(eval $(call check_rules,3_place))
$(eval $(call check_rules,4_cts))

# TARGETS
synth-%: $(BUILD)/%/1_synth.v ;
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
global_place-%: $(BUILD)/%/3_1_global_place.odb ;
place-%: $(BUILD)/%/3_place.odb $(BUILD)/%/reports/3_place.timing $(BUILD)/%/reports/check.3_place.txt
	@cat $(BUILD)/$*/reports/3_place.timing
cts-%: $(BUILD)/%/4_cts.odb $(BUILD)/%/reports/4_cts.timing $(BUILD)/%/reports/check.4_cts.txt
	@cat $(BUILD)/$*/reports/4_cts.timing
global_route-%: $(BUILD)/%/5_1_global_route.odb ;
route-%: $(BUILD)/%/5_route.odb ;
swap-%: $(BUILD)/%/5_swap.odb ;
eco-%: $(BUILD)/%/5_eco.odb ;
final-%: $(BUILD)/%/6_final.odb $(BUILD)/%/reports/6_final.timing
	@cat $(BUILD)/$*/reports/6_final.timing
gds-%: $(BUILD)/%/6_final.gds ;
views-%: $(BUILD)/%/views/done ;
handoff-%: $(BUILD)/%/views/sdc.done ;
views_early-%: $(BUILD)/%/views/early/done ;
picture-%: $(BUILD)/%/reports/3_place.png $(BUILD)/%/reports/6_final.png ;
slvt-%: $(BUILD)/%/6_final.odb
	@python3 scripts/vt_share.py $<

rsd_tile: $(BUILD)/rsd_tile/reports/constraints.txt place-rsd_tile cts-rsd_tile final-rsd_tile gds-rsd_tile \
  views-rsd_tile slvt-rsd_tile

# The top builds the tile as far as it needs it: to placement for its own placement, to the
# final views for its tree, to the GDS for its own.
# The hand-off SDC is no input of the top's sign-off, which starts without it.
TOP_BUILT := place-rsd_top cts-rsd_top final-rsd_top gds-rsd_top views-rsd_top picture-rsd_top
rsd_top: $(TOP_BUILT) handoff-rsd_top

# CONTINUOUS INTEGRATION
# Synthesis, floorplan and global placement of the tile, with every check that stops a stage.
ci-flow: $(BUILD)/rsd_tile/reports/constraints.txt $(BUILD)/rsd_tile/reports/check.3_1_global_place.txt

# signoff's verdict is its exit code: PARTIAL passes, FAIL stops make.
SIGNOFF_CORES ?= 3
SIGNOFF_CORES_rsd_top ?= 5
# Mutants are drawn at the top, whose RTL holds the tile's; the tile's own draw is left to make signoff.
FUNCTION_CHECKS_rsd_top ?= lock,design,bench,mutants,coverage
FUNCTION_CHECKS_rsd_tile ?= lock,design,bench
signoff = signoff run signoff/$(1).toml -j $(or $(SIGNOFF_CORES_$(1)),$(SIGNOFF_CORES)) --out $(BUILD)/ci/$(1).$(2) $(3) \
  > $(BUILD)/ci/$(1).$(2).log 2>&1; status=$$?; grep -v "^  *note" $(BUILD)/ci/$(1).$(2).log; exit $$status

ci-function-%: FORCE
	@mkdir -p $(BUILD)/ci
	@$(call signoff,$*,function,--only $(FUNCTION_CHECKS_$*))

ci-early-rsd_tile: ci-flow
	@mkdir -p $(BUILD)/ci
	@$(call signoff,rsd_tile,early,--early $(BUILD)/rsd_tile/3_1_global_place.odb)

# The top's synthesis reads the tile's timing views. CI stops before the tree, so they come
# from the placed tile there.
ci-early-rsd_top: ci-flow
	@$(MAKE) --no-print-directory views-rsd_tile VIEW_STAGE=3_place
	@$(MAKE) --no-print-directory synth-rsd_top
	@mkdir -p $(BUILD)/ci
	@$(call signoff,rsd_top,early,--early $(BUILD)/rsd_top/1_synth.v)

ci: ci-function-rsd_top ci-function-rsd_tile ci-flow ci-early-rsd_tile ci-early-rsd_top reset_x
	@echo "ci: every check passed"

# SIGN-OFF
# Every level is rebuilt to its GDS and judged, and then the project's own checks run. Two
# jobs at a time: the top is placed while the tile is routed, and the tile is judged while the
# top is routed; the top's verdict reads the tile's. A failing verdict does not stop the rest:
# each miss is the next work.
SIGNOFF_JOBS_rsd_tile ?= 3
SIGNOFF_JOBS_rsd_top ?= 11
# SIGNOFF_FLAGS=--record writes each level's figures to runs/signoff.csv as well.
SIGNOFF_FLAGS ?=
signoff-rsd_tile: rsd_tile
	-signoff run signoff/rsd_tile.toml -j $(SIGNOFF_JOBS_rsd_tile) $(SIGNOFF_FLAGS)
signoff-rsd_top: $(TOP_BUILT) signoff-rsd_tile
	-signoff run signoff/rsd_top.toml -j $(SIGNOFF_JOBS_rsd_top) $(SIGNOFF_FLAGS)

signoff:
	$(MAKE) --no-print-directory -j3 signoff-rsd_tile signoff-rsd_top handoff-rsd_top
	$(MAKE) --no-print-directory -k checks

clean-%:
	rm -rf $(BUILD)/$*

# OWN CHECKS OF THE FINAL DESIGN
include scripts/checks.mk
