# ============================================================================
# gates.mk : read crossing checked in gate-level simulation
# ============================================================================

.PHONY: check-ovr-read-hold-gates check-ovr-read-hold-gates-bad

READ_HOLD_GATES_OUT      = $(BUILD)/checks/read_hold_gates
READ_HOLD_GATES_THREADS ?= 3
READ_HOLD_GATES_RUN      = $(PYTHON) tests/read_hold_gates/run.py --source $(BUILD)/ovr/src \
                           --partition $(BUILD)/ecr_corr/final.v --threads $(READ_HOLD_GATES_THREADS)

# read_addr steady over the two core edges before every read_hold load, in
# the ovr_irq bench on the change's layout netlist
check-ovr-read-hold-gates:
	$(READ_HOLD_GATES_RUN) --netlist $(BUILD)/ovr/frontage_ecr/ovr.v --out $(READ_HOLD_GATES_OUT)/ovr

# read_hold loading one core edge early, synthesised from a copy of the
# patched design, must trip the monitor
check-ovr-read-hold-gates-bad:
	$(READ_HOLD_GATES_RUN) --fault tests/cases/ovr_faults/early_read_hold.patch --expect-fail \
	  --out $(READ_HOLD_GATES_OUT)/early_read_hold
