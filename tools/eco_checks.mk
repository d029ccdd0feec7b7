# ------------------------------------------------------------------
# eco_checks.mk  Equivalence, four-state and scan checks of the ECO
# ------------------------------------------------------------------

.PHONY: eco-equiv eco-xcheck eco-scan-shift

# The ECO's final netlist and its synthesized netlist against the
# patched RTL
eco-equiv: eco-final
	FLOW_DIR=$(ECO_DIR) EQUIV_RTL=$(ECO_SRC)/rtl EQUIV_LAYOUT_AGAINST=synth \
	    EQUIV_WORK=build/equiv/eco EQUIV_THREADS=$(FLOW_THREADS) \
	    tools/equiv.sh final

eco-xcheck: eco-sources
	XCHECK_ROOT=$(ECO_SRC) XCHECK_OUT=build/xcheck/eco tools/xcheck.sh

eco-scan-shift: eco-final
	SCAN_NETLIST=$(ECO_DIR)/final/brx.v SCAN_CHAINS=$(ECO_DIR)/layout/scan_chains.txt SCAN_OUT=build/scan/eco \
	    tools/scan_shift.sh
