# equivalence
EQUIVALENCE_THREADS := 4
# no answer within 15 minutes fails
EQUIVALENCE_BUDGET := 900
# scan outputs, which only the chains of the netlist drive
EQUIVALENCE_REMOVED_PORTS := scan_out
EQUIVALENCE := EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) \
	EQUIVALENCE_REMOVED_PORTS="$(EQUIVALENCE_REMOVED_PORTS)" python3 tools/eqcheck.py
# this revision's RTL against an earlier release's patched RTL, registers paired by name
REVISION_EQUIVALENCE := python3 tools/revision_eq.py --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET)
