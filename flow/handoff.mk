# Hand-off views of both levels, and the full sign-off from a clean build

# The top's own views
# The top is timed from its routed database like a hardened block, so that the level above it gets the same kind
# of abstract and Liberty.
canrx.views_from = final
canrx.views = VIEWS_FROM=final
$(eval $(call views_rules,canrx))

# Hand-off folder of a level: GDS, LEF abstract, Liberty at each corner, netlist, SPEF and the constraints of
# both modes
HANDOFF := $(BUILD)/handoff
handoff_files = $(BUILD)/$(1)/final.gds $(call view_files,$(1)) $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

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
