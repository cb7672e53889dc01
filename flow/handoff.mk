# Hand-off views of both levels, and the full sign-off from a clean build

# The top's own views
# The top is timed from its routed database like a hardened block, so that the chip gets the same kind of abstract
# and Liberty, each corner in a session of its own.
canrx.views_from = final
canrx.views = VIEWS_FROM=final
$(eval $(call views_rules,canrx))

# Constraints for the chip
# The constraints count each port budget from its clock's mean arrival at the registers, through procedures that
# they source from the sign-off installation. The hand-off copy of each mode has those budgets as figures: the
# arrival at each clock's reference pin is measured on the routed level with its SPEF, late at SS for -max and
# early at FF for -min. The copy is then read again where the installation is hidden by a private mount, and every
# port must time as under the original constraints at that corner, within 0.01 ps.
STA ?= sta
SIGNOFF_HOME := /opt/signoff
HANDOFF_MODES := func shift
handoff_sdc_folder = $(BUILD)/$(1)/handoff_sdc
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_folder,$(1))/$(1)_$(mode).sdc)
handoff_env = env LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) $($(1).level)
handoff_timing = $(STA) -no_init -no_splash -exit flow/handoff_timing.tcl
hidden_signoff = env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp unshare -m \
  sh -c 'mount -t tmpfs -o ro none $(SIGNOFF_HOME) && exec "$$$$@"' hidden

# $(1) level, $(2) mode
define handoff_sdc_rules
$(call handoff_sdc_folder,$(1))/$(1)_$(2).sdc: constraints/$(1)_$(2).sdc flow/handoff_sdc.tcl flow/handoff_timing.tcl \
  $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $($(1).block_views)
	@mkdir -p $(call handoff_sdc_folder,$(1))
	@rm -f $$@
	@for corner in SS FF; do \
	  echo "$(1) $(2): reference arrivals at $$$$corner"; \
	  $(call handoff_env,$(1)) CORNER=$$$$corner SDC=$$< ARRIVALS=$$(@D)/$(2)_$$$$corner.arrivals \
	    FIGURES=$$(@D)/$(2)_$$$$corner.original $(handoff_timing) > $$(@D)/$(2)_$$$$corner.log 2>&1 || \
	    { tail -20 $$(@D)/$(2)_$$$$corner.log; exit 1; }; \
	done
	env SDC=$$< MAX_CORNER=SS MIN_CORNER=FF MAX_ARRIVALS=$$(@D)/$(2)_SS.arrivals MIN_ARRIVALS=$$(@D)/$(2)_FF.arrivals \
	  SDC_OUT=$$@.new tclsh flow/handoff_sdc.tcl
	@for check in SS:max FF:min; do \
	  corner=$$$${check%:*}; \
	  $(hidden_signoff) $(call handoff_env,$(1)) CORNER=$$$$corner SDC=$$@.new FIGURES=$$(@D)/$(2)_$$$$corner.handoff \
	    COMPARE=$$(@D)/$(2)_$$$$corner.original COMPARE_DELAY=$$$${check#*:} $(handoff_timing) \
	    > $$(@D)/$(2)_$$$$corner.check.log 2>&1; status=$$$$?; \
	  grep "^handoff_sdc" $$(@D)/$(2)_$$$$corner.check.log || tail -20 $$(@D)/$(2)_$$$$corner.check.log; \
	  [ $$$$status -eq 0 ] || exit 1; \
	done
	@mv $$@.new $$@
endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# Hand-off folder of a level: GDS, LEF abstract, Liberty at each corner, netlist, SPEF and the constraints of
# both modes
HANDOFF := $(BUILD)/handoff
handoff_files = $(BUILD)/$(1)/final.gds $(call view_files,$(1)) $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef \
  $(call handoff_sdc_files,$(1))

define handoff_rules
.PHONY: $($(1).prefix)-handoff
$($(1).prefix)-handoff: $(call handoff_files,$(1))
	@[ "$($(1).views_from)" = final ] || { echo "$(1): views are taken from $($(1).views_from), not the routed layout"; exit 1; }
	@mkdir -p $(HANDOFF)/$(1)
	cp $$^ $(HANDOFF)/$(1)/
	@cd $(HANDOFF)/$(1) && sha256sum $$(notdir $$^) > SHA256SUMS && ls -l
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
handoff: group-handoff top-handoff

# Full sign-off
# Every level is built to GDS with the group's views taken from its routed layout, the group is signed off before
# the top's sign-off (whose levels check reads the group's run under build/signoff), and the project's own checks
# follow. The group's sign-off runs beside the top's layout, and the own checks beside the top's sign-off, since
# neither reads what the other writes; each side's output is printed once it has ended.
# Each step runs whatever failed before it. The target fails at the end if any step failed or either level's
# verdict is not SIGNOFF PASS, since `signoff run` exits 0 on SIGNOFF OPEN. The two verdicts are printed last.
SIGNOFF_MAKE = $(MAKE) --no-print-directory canrx_group.views_from=final canrx.scan_from=final canrx.slvt_from=final
SIGNOFF_CHECKS = group-scan-shift top-scan-shift xcheck group-slvt top-slvt group-clocks top-clocks flat-timing \
  group-idle-power top-idle-power checks-selftest idle-power-selftest
SIGNOFF_SIDE = $(BUILD)/signoff_side

# Checks that read the top's layout
# After a failed layout each of them, and the top's hand-off, would start the failed stage again through make,
# so they are listed as failed and not run.
SIGNOFF_TOP_CHECKS = top-scan-shift top-slvt top-clocks flat-timing top-idle-power

.PHONY: signoff
signoff:
	@failed=""; rm -rf $(SIGNOFF_SIDE); mkdir -p $(SIGNOFF_SIDE); \
	step() { echo "== $$*"; "$$@" && return 0; failed="$$failed\n  $$*"; return 1; }; \
	side() { out=$(SIGNOFF_SIDE)/$$1; shift; { echo "== $$*"; "$$@" || echo "$$*" >> $(SIGNOFF_SIDE)/failed; } > $$out 2>&1; }; \
	side_end() { wait $$1; cat $(SIGNOFF_SIDE)/$$2; }; \
	step $(SIGNOFF_MAKE) group-layout group-views; \
	side group.out signoff run signoff/canrx_group.toml & group_run=$$!; \
	top_built=1; step $(SIGNOFF_MAKE) top-layout top-views || top_built=0; \
	side_end $$group_run group.out; \
	( for check in $(SIGNOFF_CHECKS); do \
	    case " $(SIGNOFF_TOP_CHECKS) " in *" $$check "*) reads_top=1;; *) reads_top=0;; esac; \
	    if [ $$top_built$$reads_top = 01 ]; then \
	      echo "== $$check: not run, since the top's layout failed" > $(SIGNOFF_SIDE)/check_$$check.out; \
	      echo "$$check (not run)" >> $(SIGNOFF_SIDE)/failed; \
	    else \
	      side check_$$check.out $(SIGNOFF_MAKE) $$check; \
	    fi; \
	  done ) & checks_run=$$!; \
	step sh -c 'signoff run signoff/canrx.toml > $(SIGNOFF_SIDE)/top.out 2>&1; status=$$?; cat $(SIGNOFF_SIDE)/top.out; \
	  exit $$status'; \
	wait $$checks_run; for check in $(SIGNOFF_CHECKS); do cat $(SIGNOFF_SIDE)/check_$$check.out; done; \
	if [ -s $(SIGNOFF_SIDE)/failed ]; then failed="$$failed$$(sed 's/^/\\n  /' $(SIGNOFF_SIDE)/failed | tr -d '\n')"; fi; \
	if [ $$top_built = 1 ]; then step $(SIGNOFF_MAKE) handoff; \
	else step $(SIGNOFF_MAKE) group-handoff; failed="$$failed\n  top-handoff (not run)"; fi; \
	for level in group top; do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_SIDE)/$$level.out 2>/dev/null | tail -1); \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed="$$failed\n  $$level verdict: $${verdict:-none}";; esac; \
	  verdicts="$$verdicts\n$${verdict:-SIGNOFF (no verdict) $$level}"; \
	done; \
	if [ -n "$$failed" ]; then printf "make signoff: failed steps:$$failed\n"; fi; \
	printf '%b\n' "$$verdicts" | sed 1d; \
	[ -z "$$failed" ]
