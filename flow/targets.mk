# SPECIFICATION TARGETS OUTSIDE SIGN-OFF
# The final databases are the defaults. Until the top is routed, name a
# placed one, for example make targets targets_top_db=build/ncs_top/4_cts.odb
targets_bank_db ?= $(BUILD)/ncs_bank/6_final.odb
targets_bank_floorplan_db ?= $(BUILD)/ncs_bank/2_floorplan.odb
targets_top_db ?= $(BUILD)/ncs_top/6_final.odb

.PHONY: targets pin-order

targets:
	python3 scripts/targets.py --bank $(targets_bank_db) --bank-floorplan $(targets_bank_floorplan_db) \
	  --top $(targets_top_db) --facts $(BUILD)/targets

# PIN ORDERS AND BANK BUDGETS
# The top's pins are placed by its floorplan, so that database serves until
# the top is routed.
pin_order_top_db ?= $(firstword $(wildcard $(BUILD)/ncs_top/6_final.odb) $(BUILD)/ncs_top/2_floorplan.odb)
pin_order_bank_db ?= $(BUILD)/ncs_bank/6_final.odb

pin-order:
	python3 scripts/pin_order.py --top $(pin_order_top_db) --bank $(pin_order_bank_db) \
	  --budgets signoff/ncs_bank_budgets.toml --pin-order doc/pin_order.rst --bank-budgets doc/bank_budgets.rst

# METAL SPACING OVER THE WHOLE LAYOUT
# Sign-off's drc reads windows of a die this size, and the flow's deck lets
# gaps at short edges through, so every M1 to M3 gap of both GDS files is
# measured here.
spacing_gds ?= $(BUILD)/ncs_bank/6_final.gds $(BUILD)/ncs_top/6_final.gds

.PHONY: metal-spacing

metal-spacing:
	python3 scripts/metal_spacing.py $(spacing_gds) --threads $(THREADS) --report $(BUILD)/checks/metal_spacing.txt
