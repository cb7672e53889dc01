# Flat timing of the top across the hierarchy, one mode and corner a session
STA ?= sta
TIMING_CHECKS := $(BUILD)/timing_checks

# Sessions as mode/corner/checks
# Setup at SS, hold at SS and FF, in both modes. The top's tree is propagated once it is built; before that,
# FLAT_CLOCKS=ideal with TOP_LAYOUT pointing at a netlist and SPEF of the placed top times it as placement does.
FLAT_SESSIONS ?= func/SS/setup+hold func/FF/hold shift/SS/setup+hold shift/FF/hold
FLAT_CLOCKS ?= propagated
GROUP_LAYOUT ?= $(BUILD)/canrx_group/final
TOP_LAYOUT ?= $(BUILD)/canrx/final
canrx.flat_layout = NETLIST=$(TOP_LAYOUT).v SPEF=$(TOP_LAYOUT).spef BLOCK=canrx_group \
  BLOCK_NETLIST=$(GROUP_LAYOUT).v BLOCK_SPEF=$(GROUP_LAYOUT).spef

# Sessions of one level: $(1) level, $(2) folder, $(3) sessions, $(4) settings
# A mode's flat constraints (constraints/LEVEL_flat_MODE.sdc) are read after the level's own where they exist. The
# figures of every session are gathered in the summary, and a session that stops fails the check.
flat_sessions = mkdir -p $(2) && rm -f $(2)/flat* && status=0 && \
  for session in $(3); do \
    set -- $$(echo $$session | tr /+ '  '); mode=$$1; corner=$$2; shift 2; \
    name=flat.$$mode.$$corner; \
    env LEVEL=$(1) CORNER=$$corner MODE=$$mode CHECKS="$$*" PLATFORM_DIR=$(PLATFORM_DIR) \
      THREADS=$(THREADS) $($(1).level) EXTRA_SDC="$$(ls constraints/$(1)_flat_$$mode.sdc 2>/dev/null)" \
      CLOCKS=$(FLAT_CLOCKS) $(4) REPORT=$(2)/$$name.txt \
      $(STA) -no_init -no_splash -exit scripts/flat_timing/flat_timing.tcl > $(2)/$$name.log 2>&1 || status=1; \
    cat $(2)/$$name.txt 2>/dev/null; \
    grep -E "^Error" $(2)/$$name.log | sed "s/^/flat $(1) $$mode $$corner stopped: /"; \
    [ -s $(2)/$$name.txt ] || { echo "flat $(1) $$mode $$corner: no figures"; status=1; }; \
  done; \
  cat $(2)/flat.*.txt > $(2)/flat_summary.txt 2>/dev/null; \
  verdict=PASS; [ $$status -eq 0 ] || verdict=FAIL; \
  echo "flat $(1): $$verdict" | tee -a $(2)/flat_summary.txt; \
  [ $$status -eq 0 ]

.PHONY: flat-timing flat-timing-selftest
flat-timing:
	@$(call flat_sessions,canrx,$(TIMING_CHECKS)/canrx,$(FLAT_SESSIONS),$(canrx.flat_layout))

# The check must fail hold at the flop of the case's block, whose late clock a top flop on the bare clock meets
# only flat, and pass setup.
flat_case = NETLIST=tests/cases/flat_case.v SPEF=tests/cases/flat_case.spef BLOCK=flat_case_block \
  BLOCK_NETLIST=tests/cases/flat_case_block.v BLOCK_SPEF=tests/cases/flat_case_block.spef \
  SDC=tests/cases/flat_case.sdc SYNTH_VT=RVT MACROS=

flat-timing-selftest:
	@mkdir -p $(TIMING_CHECKS)/selftest
	@($(call flat_sessions,flat_case,$(TIMING_CHECKS)/selftest/flat,func/SS/setup func/FF/hold,$(flat_case))) \
	  > $(TIMING_CHECKS)/selftest/flat.log 2>&1; status=$$?; \
	  grep -E "^(flat|  )" $(TIMING_CHECKS)/selftest/flat.log; \
	  if [ $$status -eq 0 ]; then echo "flat-timing-selftest: the check passed a hold miss inside the block"; exit 1; fi; \
	  grep -q "^flat flat_case func FF hold: worst slack -.* FAIL$$" $(TIMING_CHECKS)/selftest/flat.log || \
	    { echo "flat-timing-selftest: no hold failure at FF"; exit 1; }; \
	  grep -q "^  u_block_0: -[0-9.]* ps at u_block_0/capture/D$$" $(TIMING_CHECKS)/selftest/flat.log || \
	    { echo "flat-timing-selftest: the hold miss is not at the block's flop"; exit 1; }; \
	  grep -q "^flat flat_case func SS setup: .* PASS$$" $(TIMING_CHECKS)/selftest/flat.log || \
	    { echo "flat-timing-selftest: setup did not pass"; exit 1; }; \
	  echo "flat-timing-selftest: the hold miss inside the block fails as expected"

checks-selftest: flat-timing-selftest
