# ------------------------------------------------------------------
# scan.mk  Scan shift simulation of the final netlist
# ------------------------------------------------------------------

.PHONY: scan-shift

scan-shift:
	tools/scan_shift.sh
