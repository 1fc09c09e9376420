# SCAN SHIFT
# Point these at earlier stages (4_cts.odb) to check a build before routing.
scan_bank_db ?= $(BUILD)/ncs_bank/6_final.odb
scan_top_db ?= $(BUILD)/ncs_top/6_final.odb

.PHONY: scan-sim reset-sim

scan-sim:
	python3 scripts/scan_shift.py --bank-db $(scan_bank_db) --top-db $(scan_top_db) --out $(BUILD)/sims/scan

# RESET WITH UNKNOWNS
reset-sim:
	python3 scripts/reset_x.py --out $(BUILD)/sims/reset
