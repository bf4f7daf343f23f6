# FUNCTIONAL ECO
# Runs a layout script of an ECO with the router, at the routing threads, as
# $(call run_eco_script,SCRIPT,NAME,VARIABLES) with BUILD the ECO's folder.
define run_eco_script
	@echo "eco $(2)"
	@$(3) FLOW_HOOKS=tools/hooks FLOW_BUILD=$(BUILD) $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS)) \
	$(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(ROUTE_THREADS) --no-guess -log $(BUILD)/logs/$(2).log \
	--run-record $(BUILD)/logs/$(2).run.json $(1) > /dev/null \
	|| { tail -30 $(BUILD)/logs/$(2).log; exit 1; }
endef
