# ------------------------------------------------------------------
# eco_checks.mk  Equivalence, four-state and scan checks of the ECO
# ------------------------------------------------------------------

.PHONY: eco-equiv eco-xcheck eco-scan-shift

# The ECO's synthesized and final netlists against the patched RTL, with
# the spare flops named after the registers that they hold
eco-equiv: $(ECO_FINAL_DONE) $(ECO_SYNTH_DONE)
	FLOW_DIR=$(ECO_DIR) EQUIV_RTL=$(ECO_SRC)/rtl EQUIV_REGISTERS=$(ECO_DIR)/layout/registers.txt \
	    EQUIV_WORK=build/equiv/eco EQUIV_THREADS=$(FLOW_THREADS) \
	    tools/equiv.sh final

eco-xcheck: $(ECO_SRC_DONE)
	XCHECK_ROOT=$(ECO_SRC) XCHECK_OUT=build/xcheck/eco tools/xcheck.sh

# The ECO keeps release 2.0's chains, so the placement's chain report holds
eco-scan-shift: $(ECO_FINAL_DONE)
	SCAN_NETLIST=$(ECO_DIR)/final/brx.v SCAN_CHAINS=$(FLOW_DIR)/place/scan_chains.txt SCAN_OUT=build/scan/eco \
	    tools/scan_shift.sh
