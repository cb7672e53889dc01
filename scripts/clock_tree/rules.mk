# Clock trees of each level on its final layout: insertion, skew and slew, one corner a session
STA ?= sta
TIMING_CHECKS := $(BUILD)/timing_checks
CLOCK_CORNERS ?= SS TT FF

# Limits
# Slew is judged at the typical corner and reported at the others. Alone, the group's core_clk tree has the plan's
# 160 ps from its pin, since the trunk and the gate take the rest of the 600 ps to its flops.
clock_limits = CLOCK_SLEW_PS=60 SLEW_CORNERS=TT SKEW_PS=80 TOP_INSERTION_PS=350 BLOCK_INSERTION_PS=600 \
  PORT_SKEW_PS=100 TAP_SPREAD_PS=40 OTHER_INSERTION_PS=350
canrx_group.clock_limits = INSERTION_LIMITS='core_clk 160 can_clk 350'

# Layouts
# The top is read flat, with the group's netlist and SPEF under each copy.
GROUP_LAYOUT ?= $(BUILD)/canrx_group/final
TOP_LAYOUT ?= $(BUILD)/canrx/final
canrx_group.layout = NETLIST=$(GROUP_LAYOUT).v SPEF=$(GROUP_LAYOUT).spef
canrx.layout = NETLIST=$(TOP_LAYOUT).v SPEF=$(TOP_LAYOUT).spef BLOCK=canrx_group BLOCK_NETLIST=$(GROUP_LAYOUT).v \
  BLOCK_SPEF=$(GROUP_LAYOUT).spef BLOCK_CLOCK_PINS='core_clk can_clk' CORE_CLOCK=core_clk \
  TAPS='u_group_gate_*.u_icg u_pair_gate_*.u_icg' TAP_COUNT=8

# Sessions of one level: $(1) level, $(2) folder, $(3) corners, $(4) modes, $(5) settings
# The figures of every session are gathered in the summary. A session that stops fails the check.
clock_sessions = mkdir -p $(2) && rm -f $(2)/clock* && status=0 && \
  for corner in $(3); do \
    for mode in $(4); do \
      name=clock.$${corner}.$$mode; \
      env LEVEL=$(1) CORNER=$$corner MODE=$$mode PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $($(1).level) \
        $(clock_limits) $(5) REPORT=$(2)/$$name.txt \
        $(STA) -no_init -no_splash -exit scripts/clock_tree/clock_tree.tcl > $(2)/$$name.log 2>&1 || status=1; \
      cat $(2)/$$name.txt 2>/dev/null; \
      grep -E "^Error" $(2)/$$name.log | sed "s/^/clock $(1) $$corner $$mode stopped: /"; \
      [ -s $(2)/$$name.txt ] || { echo "clock $(1) $$corner $$mode: no figures"; status=1; }; \
    done; \
  done; \
  cat $(2)/clock.*.txt > $(2)/clock_summary.txt 2>/dev/null; \
  verdict=PASS; [ $$status -eq 0 ] || verdict=FAIL; \
  echo "clock $(1): $$verdict" | tee -a $(2)/clock_summary.txt; \
  [ $$status -eq 0 ]

.PHONY: group-clocks top-clocks clock-check-selftest
group-clocks:
	@$(call clock_sessions,canrx_group,$(TIMING_CHECKS)/canrx_group,$(CLOCK_CORNERS),func shift,$(canrx_group.layout) \
	  $(canrx_group.clock_limits))

top-clocks:
	@$(call clock_sessions,canrx,$(TIMING_CHECKS)/canrx,$(CLOCK_CORNERS),func shift,$(canrx.layout))

# The check must fail the case's core_clk skew, where one flop hangs behind six more buffers than the others, and
# pass its insertion and the can_clk tree.
clock_case = NETLIST=tests/cases/clock_case.v SPEF=tests/cases/clock_case.spef SDC=tests/cases/clock_case.sdc \
  SYNTH_VT=RVT MACROS= INSERTION_LIMITS='core_clk 160 can_clk 350'

clock-check-selftest:
	@mkdir -p $(TIMING_CHECKS)/selftest
	@($(call clock_sessions,clock_case,$(TIMING_CHECKS)/selftest/clock,TT,func,$(clock_case))) \
	  > $(TIMING_CHECKS)/selftest/clock.log 2>&1; status=$$?; \
	  grep -E "^clock" $(TIMING_CHECKS)/selftest/clock.log; \
	  if [ $$status -eq 0 ]; then echo "clock-check-selftest: the check passed a skewed tree"; exit 1; fi; \
	  grep -q "^clock core_clk.skew TT: .* FAIL$$" $(TIMING_CHECKS)/selftest/clock.log || \
	    { echo "clock-check-selftest: no failure of the core_clk skew"; exit 1; }; \
	  for figure in inverted core_clk.insertion can_clk.insertion can_clk.skew slew.func; do \
	    grep -q "^clock $$figure TT: .* PASS$$" $(TIMING_CHECKS)/selftest/clock.log || \
	      { echo "clock-check-selftest: $$figure did not pass"; exit 1; }; \
	  done; \
	  echo "clock-check-selftest: the skewed tree fails as expected"

checks-selftest: clock-check-selftest
