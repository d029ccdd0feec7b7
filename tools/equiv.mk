# ------------------------------------------------------------------
# equiv.mk  Equivalence of the flow's netlists with the RTL
# ------------------------------------------------------------------

.PHONY: equiv

# The latest layout stage that is up to date: final, else route,
# else place.
equiv_stage = $(notdir $(patsubst %/,%,$(dir $(firstword $(wildcard $(FINAL_DONE) $(ROUTE_DONE)) $(PLACE_DONE)))))

equiv: | $(SYNTH_DONE) $(PLACE_DONE)
	FLOW_DIR=$(FLOW_DIR) EQUIV_THREADS=$(FLOW_THREADS) tools/equiv.sh $(equiv_stage)
