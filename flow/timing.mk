# FLAT TIMING OF BOTH LEVELS
# The final databases are the defaults. The top's parasitics can be named for
# each corner, for example flat_top_spef_SS=build/ncs_top/6_final_slow.spef
flat_top_db ?= $(BUILD)/ncs_top/6_final.odb
flat_top_spef ?= $(BUILD)/ncs_top/6_final.spef
flat_top_spef_SS ?= $(flat_top_spef)
flat_top_spef_FF ?= $(flat_top_spef)
flat_bank_db ?= $(BUILD)/ncs_bank/6_final.odb
flat_bank_spef ?= $(BUILD)/ncs_bank/6_final.spef
flat_budgets ?= signoff/ncs_bank_budgets.toml

.PHONY: flat-timing

flat-timing:
	python3 scripts/flat_timing.py --top-db $(flat_top_db) \
	  --top-spef SS=$(flat_top_spef_SS) --top-spef FF=$(flat_top_spef_FF) \
	  --bank-db $(flat_bank_db) --bank-spef $(flat_bank_spef) --budgets $(flat_budgets) --out $(BUILD)/flat

# BANK PORT PATHS
# The bank's own time on every port bit, at each corner in a session of its
# own, for the per-bit budgets of scripts/budgets.py
.PHONY: bank-port-times

bank-port-times:
	@mkdir -p $(BUILD)/ncs_bank/reports
	@for corner in slow fast; do \
	  env FLOW_DIR=flow BLOCK_BUILD=$(BUILD)/ncs_bank BLOCK_RTL= THREADS=$(THREADS) CORNER=$$corner \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/ncs_bank/port_bits.tcl \
	    > $(BUILD)/ncs_bank/reports/port_bits_$$corner.log 2>&1 || exit 1; \
	done
	python3 scripts/budgets.py --measured $(BUILD)/ncs_bank/reports/port_bits_slow.log \
	  $(BUILD)/ncs_bank/reports/port_bits_fast.log
