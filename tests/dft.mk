# Scan shift and four-state simulations of the placed database, or of DFT_DB when given

DFT_DB ?= build/flow/3_5_place_dp.odb

.PHONY: scan-sim four-state

scan-sim: $(DFT_DB)
	bash tests/run_scan_shift.sh $(DFT_DB)

four-state: $(DFT_DB)
	bash tests/run_four_state.sh $(DFT_DB)
