# -----------------------------------------------------------------------------
# apb_reset.mk  APB reset in the core capture cycle
# -----------------------------------------------------------------------------

.PHONY: apb-reset

# presetn falls at 30 points of the clk cycle in which the core side
# captures a write; capture may change only at clk edges.
apb-reset:
	bash tests/apb_reset/run.sh build/apb_reset $(or $(THREADS),4)
