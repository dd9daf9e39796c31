# Netlist simulations in test and BIST modes
#
# CI runs scan-sim and four-state on the placed database. The sign-off targets
# scan-sim-final and bist-ring-sim take the final database. DFT_DB names another
# database for any of them, and DFT_OUT the folder for their outputs.

DFT_OUT ?= build/dft
DFT_PLACED_DB = $(or $(DFT_DB),build/flow/3_5_place_dp.odb)
DFT_FINAL_DB = $(or $(DFT_DB),build/flow/final.odb)

.PHONY: scan-sim four-state scan-sim-final bist-ring-sim

scan-sim: $(DFT_PLACED_DB)
	DFT_OUT=$(DFT_OUT) bash tests/run_scan_shift.sh $(DFT_PLACED_DB)

four-state: $(DFT_PLACED_DB)
	FOUR_STATE_OUT=$(DFT_OUT)/four_state bash tests/run_four_state.sh $(DFT_PLACED_DB)

scan-sim-final: $(DFT_FINAL_DB)
	DFT_OUT=$(DFT_OUT) bash tests/run_scan_shift.sh $(DFT_FINAL_DB)

bist-ring-sim: $(DFT_FINAL_DB)
	DFT_OUT=$(DFT_OUT) bash tests/run_bist_ring.sh $(DFT_FINAL_DB)
