# Hatchetfish-CANRX implementation flow

THREADS ?= 4
BUILD ?= build
DESIGNS ?= designs
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad
export TMPDIR := /tmp

# Levels: name and short target prefix
LEVELS := canrx_group canrx
canrx_group.prefix := group
canrx.prefix := top

include $(foreach level,$(LEVELS),flow/$(level).mk)

# Rules of the project's own checks
include $(wildcard scripts/*/rules.mk)

STAGES := floorplan pdn scan place

# Levels placed as blocks in the level above, and the views they hand up
HARDENED := canrx_group
view_files = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(1)_$(corner).lib)

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGNS)/$(1).json $(2) 2>/dev/null)
stage_env = LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $($(1).level) $($(1).$(2))

floorplan.scripts = flow/floorplan.tcl flow/load.tcl
pdn.scripts = flow/pdn.tcl flow/load.tcl
scan.scripts = flow/scan.tcl flow/load.tcl
place.scripts = flow/place.tcl flow/load.tcl flow/scan_stitch.tcl
floorplan.upstream = synth.v
pdn.upstream = floorplan.odb
scan.upstream = pdn.odb
place.upstream = scan.odb

.PHONY: FORCE ci ci-flow clean-flow

# Synthesis of one level
define synth_rules
$(BUILD)/$(1)/synth.inputs: FORCE
	@mkdir -p $(BUILD)/$(1)
	@flow/stamp.sh $$@ "$($(1).level) $($(1).synth)" flow/synth.tcl $(DESIGNS)/$(1).json \
	  $$(call design_list,$(1),files)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	env $(call stage_env,$(1),synth) RTL_FILES="$$(call design_list,$(1),files)" \
	  RTL_INCLUDES="$$(call design_list,$(1),inc)" FLOW_HOME=$(FLOW_HOME) \
	  $(YOSYS) -c flow/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth.log; exit 1)
	@grep -A3 "Chip area" $(BUILD)/$(1)/synth_stat.txt

.PHONY: $($(1).prefix)-synth
$($(1).prefix)-synth: $(BUILD)/$(1)/synth.v
endef

# One OpenROAD stage of one level: $(1) level, $(2) stage
define stage_rules
$(BUILD)/$(1)/$(2).inputs: FORCE $(BUILD)/$(1)/$($(2).upstream) $($(1).block_views)
	@flow/stamp.sh $$@ "$($(1).level) $($(1).$(2))" $($(2).scripts) $(wildcard flow/$(1)/$(2).tcl) \
	  $(if $(filter place,$(2)),constraints/$(1)_func.sdc) $($(1).block_views) \
	  $(BUILD)/$(1)/$($(2).upstream)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	env $(call stage_env,$(1),$(2)) $(OPENROAD) -no_init -no_splash -exit flow/$(2).tcl \
	  > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; exit 1)

.PHONY: $($(1).prefix)-$(2)
$($(1).prefix)-$(2): $(BUILD)/$(1)/$(2).odb
endef

# Reports and checks of a placed level
define report_rules
$(BUILD)/$(1)/report.inputs: FORCE $(BUILD)/$(1)/place.odb $($(1).block_views)
	@flow/stamp.sh $$@ "$($(1).level)" flow/report.tcl flow/load.tcl constraints/$(1)_func.sdc \
	  $($(1).block_views) $(BUILD)/$(1)/place.odb

$(BUILD)/$(1)/reports/place.rpt: $(BUILD)/$(1)/report.inputs
	@mkdir -p $(BUILD)/$(1)/reports
	env $(call stage_env,$(1),place) $(OPENROAD) -no_init -no_splash -exit flow/report.tcl \
	  > $(BUILD)/$(1)/report.log 2>&1 || (tail -20 $(BUILD)/$(1)/report.log; exit 1)
	@grep -E "^(wns|tns|hold|utilization|cell utilization|cells|slvt)" $$@

.PHONY: $($(1).prefix)-report $($(1).prefix)-check $($(1).prefix)-early
$($(1).prefix)-report: $(BUILD)/$(1)/reports/place.rpt

$($(1).prefix)-early: $(BUILD)/$(1)/place.odb
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/place.odb

$($(1).prefix)-check: $(BUILD)/$(1)/place.odb
	@for mode in func shift; do \
	  env $(call stage_env,$(1),place) MODE=$$$$mode $(OPENROAD) -no_init -no_splash -exit flow/check.tcl \
	    > $(BUILD)/$(1)/check_$$$$mode.log 2>&1; status=$$$$?; \
	  grep -E "^check" $(BUILD)/$(1)/check_$$$$mode.log; \
	  [ $$$$status -eq 0 ] || exit 1; \
	done
endef

# Views of a hardened level for the level above
# Each corner's Liberty is written in a session of its own, with that corner alone loaded.
define views_rules
$(BUILD)/$(1)/views.inputs: FORCE $(BUILD)/$(1)/$($(1).views_from).odb $($(1).block_views)
	@mkdir -p $(BUILD)/$(1)/views
	@flow/stamp.sh $$@ "$($(1).level) $($(1).views)" flow/views.tcl flow/load.tcl constraints/$(1)_func.sdc \
	  $($(1).block_views) $(BUILD)/$(1)/$($(1).views_from).odb $(if $(filter final,$($(1).views_from)),$(BUILD)/$(1)/final.spef)

$(call view_files,$(1)) &: $(BUILD)/$(1)/views.inputs
	@for corner in SS TT FF; do \
	  echo "views of $(1) at $$$$corner"; \
	  env $(call stage_env,$(1),views) CORNER=$$$$corner $(OPENROAD) -no_init -no_splash -exit flow/views.tcl \
	    > $(BUILD)/$(1)/views_$$$$corner.log 2>&1 || { tail -20 $(BUILD)/$(1)/views_$$$$corner.log; exit 1; }; \
	done

.PHONY: $($(1).prefix)-views
$($(1).prefix)-views: $(call view_files,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(HARDENED),$(eval $(call views_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call report_rules,$(level))))

# The group through global placement, with its constraints and supplies checked
ci-flow: group-check

# Function checks of both levels; the group is tested where it stands in the top's bench
.PHONY: function top-early-synth
function:
	signoff run signoff/canrx.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/function/canrx
	signoff run signoff/canrx_group.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/function/canrx_group

# The top is not placed in CI, so its constraints are judged on the synthesized netlist
top-early-synth: $(BUILD)/canrx/synth.v
	signoff run signoff/canrx.toml --early $(BUILD)/canrx/synth.v --out $(BUILD)/signoff/canrx.early_synth

ci: function ci-flow group-early top-early-synth xcheck checks-selftest targets-selftest

# Floorplan and scan targets of a placed level
define targets_rules
.PHONY: $($(1).prefix)-targets
$($(1).prefix)-targets: $(BUILD)/$(1)/place.odb
	@env $(call stage_env,$(1),floorplan) $($(1).place) TARGETS_FILE=flow/targets/$(1).tcl \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl > $(BUILD)/$(1)/targets.log 2>&1; \
	  status=$$$$?; grep -E "^target" $(BUILD)/$(1)/targets.log || tail -20 $(BUILD)/$(1)/targets.log; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call targets_rules,$(level))))

ci: group-targets

# The target check must reject a targets file with a wrong outline and a wrong side for the links.
.PHONY: targets-selftest
targets-selftest: $(BUILD)/canrx_group/place.odb
	@env $(call stage_env,canrx_group,floorplan) $(canrx_group.place) TARGETS_FILE=tests/cases/targets_bad_group.tcl \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl > $(BUILD)/canrx_group/targets_selftest.log 2>&1; \
	  status=$$?; grep -E "^target" $(BUILD)/canrx_group/targets_selftest.log; \
	  if [ $$status -eq 0 ]; then echo "targets-selftest: the check passed a bad targets file"; exit 1; fi; \
	  for name in aspect_ratio pins/north; do \
	    grep -q "^target $$name: FAIL" $(BUILD)/canrx_group/targets_selftest.log || \
	      { echo "targets-selftest: no failure of $$name"; exit 1; }; \
	  done; \
	  echo "targets-selftest: the bad targets file fails as expected"

# Clock tree, routing and layout of each level
# Each stage reads the database of the one before and the constraints. Hold is repaired in shift mode after the
# functional repair of the tree, and checked on the extracted route in each mode in turn (the top adds a last
# functional pass, flow/canrx.mk), and the last pass writes the final database with its DEF and netlist. Finishing
# extracts and reports them, and the GDS is streamed from the DEF.
LAYOUT_STAGES := cts shift_hold route eco_func eco_shift finish
cts.script = cts
shift_hold.script = shift_hold
route.script = route
eco_func.script = eco
eco_shift.script = eco
eco_setup.script = eco_setup
finish.script = finish
cts.upstream = place.odb
shift_hold.upstream = cts.odb
route.upstream = shift_hold.odb
eco_func.upstream = route.odb
eco_shift.upstream = eco.odb
eco_setup.upstream = shift.odb
finish.upstream = final.odb
cts.constraints = func
shift_hold.constraints = shift
route.constraints = func
eco_func.constraints = func shift
eco_shift.constraints = func shift
eco_setup.constraints = func shift
finish.constraints = func
cts.products = cts.odb
shift_hold.products = shift_hold.odb
route.products = route.odb route.spef
eco_func.products = eco.odb eco.spef
eco_shift.products = final.odb final.spef final.def final.v
eco_setup.products = final.odb final.spef final.def final.v
finish.products = reports/final.rpt

# A level's own script for a stage, where flow/LEVEL/ has one, takes the place of the shared script. LEVEL.STAGE.sources
# names the further files that a stage reads, and every level has its blocks' views as inputs. A level can name its
# own list of stages (LEVEL.layout_stages) and a stage's own products (LEVEL.STAGE.products).
level_stages = $(or $($(1).layout_stages),$(LAYOUT_STAGES))
stage_products = $(or $($(1).$(2).products),$($(2).products))
layout_script = $(or $(wildcard flow/$(1)/$($(2).script).tcl),flow/$($(2).script).tcl)
stream_script = $(or $(wildcard flow/$(1)/stream.py),flow/stream.py)

define layout_rules
$(BUILD)/$(1)/$(2).inputs: FORCE $(BUILD)/$(1)/$($(2).upstream) $($(1).block_views)
	@mkdir -p $(BUILD)/$(1)/reports
	@flow/stamp.sh $$@ "$($(1).level) $($(1).$(2))" $(call layout_script,$(1),$(2)) $($(1).$(2).sources) \
	  flow/load_corners.tcl $(foreach mode,$($(2).constraints),constraints/$(1)_$(mode).sdc) $($(1).block_views) \
	  $(BUILD)/$(1)/$($(2).upstream)

$(addprefix $(BUILD)/$(1)/,$(call stage_products,$(1),$(2))) &: $(BUILD)/$(1)/$(2).inputs
	env $(call stage_env,$(1),$(2)) $(OPENROAD) -no_init -no_splash -exit $(call layout_script,$(1),$(2)) \
	  > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; exit 1)
	@grep -E "^(Clock tree|tree|cts|placed|global_route|repaired|routed|Repair after|Router|final)" $(BUILD)/$(1)/$(2).log \
	  | tee $(if $(filter finish,$(2)),$(BUILD)/$(1)/reports/final.rpt,/dev/null)

.PHONY: $($(1).prefix)-$(2)
$($(1).prefix)-$(2): $(addprefix $(BUILD)/$(1)/,$(call stage_products,$(1),$(2)))
endef

# The GDS of a level holds the GDS of its hardened blocks, which LEVEL.stream_inputs names.
define stream_rules
$(BUILD)/$(1)/stream.inputs: FORCE $(BUILD)/$(1)/final.def $($(1).stream_inputs)
	@flow/stamp.sh $$@ "$($(1).level)" $(call stream_script,$(1)) $(BUILD)/$(1)/final.def $($(1).stream_inputs)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stream.inputs
	env $(call stage_env,$(1),stream) klayout -zz -r $(call stream_script,$(1)) \
	  > $(BUILD)/$(1)/stream.log 2>&1 || (tail -20 $(BUILD)/$(1)/stream.log; exit 1)
	@tail -1 $(BUILD)/$(1)/stream.log

.PHONY: $($(1).prefix)-gds $($(1).prefix)-layout
$($(1).prefix)-gds: $(BUILD)/$(1)/final.gds
$($(1).prefix)-layout: $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/reports/final.rpt
endef

$(foreach level,$(LEVELS),$(foreach stage,$(call level_stages,$(level)),$(eval $(call layout_rules,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call stream_rules,$(level))))

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# Protocol models
.PHONY: model
model:
	$(MAKE) -C model/murphi

# Small copies of the layout pictures that runs/ keeps (ImageMagick)
.PHONY: pictures
pictures:
	convert $(BUILD)/canrx/reports/place.png -resize 1100x -strip -colors 64 runs/canrx_place.png
	convert $(BUILD)/canrx_group/reports/final.png -resize 600x -strip -colors 64 runs/canrx_group_route.png
	convert $(BUILD)/canrx/reports/final.png -resize 1100x -strip -colors 64 runs/canrx_final.png

# The top's final layout with its clock nets alone, the supply mesh and signal wiring hidden (flow/picture.tcl)
.PHONY: top-clock-picture
top-clock-picture:
	env PICTURE_DB=$(BUILD)/canrx/final.odb PICTURE_PNG=$(BUILD)/canrx/reports/clock.png \
	  PICTURE_HIDE='Nets/Power Nets/Ground Nets/Signal Layers/M1 Layers/V1 Layers/M8 Layers/M9 Layers/V7 Layers/V8' \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/canrx/picture.log 2>&1 || \
	  { tail -20 $(BUILD)/canrx/picture.log; exit 1; }
	convert $(BUILD)/canrx/reports/clock.png -resize 1100x -strip -colors 64 runs/canrx_clock.png

# The top's routed database before its ECO passes (flow/picture.tcl)
.PHONY: top-route-picture
top-route-picture:
	env PICTURE_DB=$(BUILD)/canrx/route.odb PICTURE_PNG=$(BUILD)/canrx/reports/route.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/canrx/picture.log 2>&1 || \
	  { tail -20 $(BUILD)/canrx/picture.log; exit 1; }
	convert $(BUILD)/canrx/reports/route.png -resize 1100x -strip -colors 64 runs/canrx_route.png

# ---------------------------------------------------------------------------------------------------------------
# Project checks beside sign-off: scan shift, four-state simulation and SLVT share here, clock trees, flat timing
# and idle power in scripts/*/rules.mk, each with a self-test on a bad input from tests/cases that must fail
CHECKS := $(BUILD)/checks
SLVT_LIMIT_PCT := 25

# Databases that the checks read
# The top is read placed until it is routed. A hardened block's chains are flushed in the database that its views
# for the level above come from.
canrx_group.scan_from = place
canrx_group.slvt_from = final
canrx.scan_from = place
canrx.slvt_from = place

# Shift mode of each level
# In the group both clock pins carry scan_clk, which the top's test muxes select.
canrx_group.scan_shift = --clock core_clk --clock can_clk --high scan_mode --high scan_en
canrx_group.scan_blocks =
canrx.scan_shift = --clock scan_clk --high scan_mode --high scan_en \
  --model tb/models/fakeram_256x128.v --model tb/models/fakeram7_64x256.v
canrx.scan_blocks = canrx_group

# Netlist and chains of level $(1) from $(2), written to folder $(3)
scan_chains = mkdir -p $(3) && env LEVEL=$(1) SCAN_INPUT=$(2) SCAN_OUT=$(3) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(OPENROAD) -no_init -no_splash -exit scripts/scan_shift/chains.tcl > $(3)/chains.log 2>&1 || \
  { tail -20 $(3)/chains.log; exit 1; }
scan_folder = $(CHECKS)/$(1)/scan_$(2)
block_scan_chains = $(call scan_chains,$(1),$(BUILD)/$(1)/$($(1).views_from).odb,$(call \
  scan_folder,$(1),$($(1).views_from)))

define check_rules
.PHONY: $($(1).prefix)-scan-shift $($(1).prefix)-slvt
$($(1).prefix)-scan-shift: $(BUILD)/$(1)/$($(1).scan_from).odb \
  $(foreach block,$($(1).scan_blocks),$(BUILD)/$(block)/$($(block).views_from).odb)
	@$(call scan_chains,$(1),$(BUILD)/$(1)/$($(1).scan_from).odb,$(call scan_folder,$(1),$($(1).scan_from)))
	@$(foreach block,$($(1).scan_blocks),$(call block_scan_chains,$(block));) true
	python3 scripts/scan_shift/shift.py --level $(1) --dir $(call scan_folder,$(1),$($(1).scan_from)) \
	  $(foreach block,$($(1).scan_blocks),--block $(call scan_folder,$(block),$($(block).views_from))) \
	  $($(1).scan_shift) --platform $(PLATFORM_DIR) --threads $(THREADS)

$($(1).prefix)-slvt: $(BUILD)/$(1)/$($(1).slvt_from).odb
	@mkdir -p $(CHECKS)/$(1)
	@env LEVEL=$(1) SLVT_INPUT=$$< SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl > $(CHECKS)/$(1)/slvt.log 2>&1; \
	  status=$$$$?; grep "^slvt" $(CHECKS)/$(1)/slvt.log || tail -20 $(CHECKS)/$(1)/slvt.log; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# Four-state simulation of the top's RTL
XCHECK_SOURCES = $(call design_list,canrx,files) tb/sim/kit_cells.sv $(wildcard tb/models/*.v) \
  scripts/xcheck/canrx_xcheck_tb.sv

.PHONY: xcheck
xcheck:
	scripts/xcheck/xcheck.sh $(CHECKS)/xcheck -- $(XCHECK_SOURCES)

# Self-tests
# The scan check must fail the chain whose middle flop has its scan enable tied low and pass the other, the
# four-state check must find the core_clk outputs unknown without a core reset, and the SLVT check must fail a
# netlist of 75% SLVT. The clock and flat timing checks add their self-tests to checks-selftest from their own
# rules (scripts/clock_tree, scripts/flat_timing); the idle power check has idle-power-selftest
# (scripts/idle_power).
.PHONY: checks-selftest scan-shift-selftest xcheck-selftest slvt-selftest
checks-selftest: scan-shift-selftest xcheck-selftest slvt-selftest

scan-shift-selftest:
	@$(call scan_chains,scan_case,tests/cases/scan_shift_stuck.v,$(CHECKS)/selftest/scan_stuck)
	@python3 scripts/scan_shift/shift.py --level scan_case --dir $(CHECKS)/selftest/scan_stuck --clock core_clk \
	  --high scan_mode --high scan_en --platform $(PLATFORM_DIR) --threads $(THREADS) \
	  > $(CHECKS)/selftest/shift.log 2>&1; status=$$?; cat $(CHECKS)/selftest/shift.log; \
	  if [ $$status -eq 0 ]; then echo "scan-shift-selftest: the check passed a chain that cannot shift"; exit 1; fi; \
	  grep -q "chain 1: .* never returns .*FAIL" $(CHECKS)/selftest/shift.log || \
	    { echo "scan-shift-selftest: no failure of chain 1"; exit 1; }; \
	  grep -q "chain 0: .*PASS" $(CHECKS)/selftest/shift.log || \
	    { echo "scan-shift-selftest: chain 0 did not pass"; exit 1; }; \
	  echo "scan-shift-selftest: the stuck chain fails as expected"

xcheck-selftest:
	@mkdir -p $(CHECKS)/selftest
	@scripts/xcheck/xcheck.sh $(CHECKS)/selftest/xcheck tests/cases/xcheck_no_core_reset.plusargs -- \
	  $(XCHECK_SOURCES) > $(CHECKS)/selftest/xcheck.log 2>&1; status=$$?; head -5 $(CHECKS)/selftest/xcheck.log; \
	  tail -2 $(CHECKS)/selftest/xcheck.log; \
	  if [ $$status -eq 0 ]; then echo "xcheck-selftest: the check passed a design left without core reset"; exit 1; fi; \
	  grep -q "^xcheck: axi_arready is x in core_clk cycle 16 " $(CHECKS)/selftest/xcheck.log || \
	    { echo "xcheck-selftest: axi_arready was not found unknown in core cycle 16"; exit 1; }; \
	  echo "xcheck-selftest: the design without core reset fails as expected"

slvt-selftest:
	@mkdir -p $(CHECKS)/selftest
	@env LEVEL=slvt_case SLVT_INPUT=tests/cases/slvt_heavy.v SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl \
	  > $(CHECKS)/selftest/slvt.log 2>&1; status=$$?; grep "^slvt" $(CHECKS)/selftest/slvt.log; \
	  if [ $$status -eq 0 ]; then echo "slvt-selftest: the check passed a netlist of 75% SLVT"; exit 1; fi; \
	  grep -q "^slvt slvt_case: 3 of 4 .*FAIL" $(CHECKS)/selftest/slvt.log || \
	    { echo "slvt-selftest: no failure at 3 of 4 cells"; exit 1; }; \
	  echo "slvt-selftest: the SLVT-heavy netlist fails as expected"

# Hand-off views and the full sign-off
include flow/handoff.mk

# Layer figures of the top's global route (flow/canrx/wire_rc.tcl), fitted to the extraction of the routed top
# before its ECO passes: route.odb and route.spef of the build, described by WIRE_RC_SOURCE in the file's header
WIRE_RC_SOURCE ?= the extraction of the routed top of $(shell git rev-parse --short HEAD) (route stage, before its ECO passes)
.PHONY: top-wire-rc
top-wire-rc:
	$(OPENROAD) -python -no_splash -exit scripts/wire_rc/lengths.py $(BUILD)/canrx/route.odb \
	  $(BUILD)/canrx/wire_rc_lengths.csv
	python3 scripts/wire_rc/fit.py $(BUILD)/canrx/wire_rc_lengths.csv $(BUILD)/canrx/route.spef flow/canrx/wire_rc.tcl \
	  "$(WIRE_RC_SOURCE)"
