# Idle and full-load power of the routed levels at TT, from the gate-level workload run
# The rules read the final netlists and parasitics as they stand and never rebuild a stage, so they name no
# prerequisite; the driver fails on a missing file.
IDLE_POWER := $(BUILD)/idle_power
IDLE_POWER_LIMIT_PCT := 15

idle_power = python3 scripts/idle_power/idle_power.py --platform $(PLATFORM_DIR) --threads $(THREADS) \
  --limit-pct $(IDLE_POWER_LIMIT_PCT) --model tb/models/fakeram_256x128.v --model tb/models/fakeram7_64x256.v

# The group stands at u_group_0 of the top's RTL bench
idle_power_group = $(idle_power) --level canrx_group --design $(DESIGNS)/canrx_group.json \
  --netlist $(BUILD)/canrx_group/final.v --spef $(BUILD)/canrx_group/final.spef \
  --sdc constraints/canrx_group_func.sdc

.PHONY: group-idle-power top-idle-power idle-power-selftest
group-idle-power:
	$(idle_power_group) --windows scripts/idle_power/windows.txt --out $(IDLE_POWER)/canrx_group

top-idle-power:
	$(idle_power) --level canrx --design $(DESIGNS)/canrx.json \
	  --netlist $(BUILD)/canrx/final.v --spef $(BUILD)/canrx/final.spef \
	  --block $(BUILD)/canrx_group/final.v:$(BUILD)/canrx_group/final.spef --sdc constraints/canrx_func.sdc \
	  --macro-lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib --macro-lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	  --windows scripts/idle_power/windows.txt --out $(IDLE_POWER)/canrx

# Self-test
# It reads the routed group, so it runs with make signoff and not in CI. The idle window of this case lies inside the sustained host read, so the check must fail on the idle share alone,
# with the bench passing and the activity annotated.
idle-power-selftest:
	@mkdir -p $(IDLE_POWER)/selftest
	@$(idle_power_group) --windows tests/cases/idle_power_busy_window.txt --out $(IDLE_POWER)/selftest \
	  > $(IDLE_POWER)/selftest.log 2>&1; status=$$?; tail -25 $(IDLE_POWER)/selftest.log; \
	  if [ $$status -eq 0 ]; then echo "idle-power-selftest: the check passed an idle window full of traffic"; exit 1; fi; \
	  grep -q "^idle_power canrx_group: idle .* of full load .*: FAIL$$" $(IDLE_POWER)/selftest.log || \
	    { echo "idle-power-selftest: the check did not fail on the idle share"; exit 1; }; \
	  if grep -q "^idle_power: FAIL:\|annotated .*: FAIL$$" $(IDLE_POWER)/selftest.log; then \
	    echo "idle-power-selftest: the check failed for another reason"; exit 1; fi; \
	  echo "idle-power-selftest: the busy idle window fails as expected"
