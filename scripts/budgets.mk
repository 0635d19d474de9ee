# Partition port budgets and the top's timing model against flat timing

# Both checks read the routed netlists and parasitics of both levels as they
# stand in the build folder, and rebuild none of them.
BUDGETS ?= $(BUILD)/budgets
PORT_MODEL_OUT ?= $(BUILD)/port_model
PORT_MODEL ?= $(BUILD)/handoff/count_core_CORNER.lib
PORT_MODEL_TOLERANCE ?= 0.05
FLAT_LIBS_SLOW = $(LIB_SLOW) $(SRAM_LIB)
FLAT_LIBS_FAST = $(LIB_FAST) $(SRAM_LIB)

.PHONY: budgets port_model budget_steps-func budget_steps-shift port_model_steps

# Partition budgets in each mode, against the assembled top
budgets:
	$(call check_result,$@,-k budget_steps-func budget_steps-shift)

budget_steps-func budget_steps-shift: budget_steps-%:
	@mkdir -p $(BUDGETS)
	BUDGET_MODE=$* BUDGET_OUT=$(BUDGETS) TOP_LIBS="$(FLAT_LIBS_SLOW)" TOP_LIBS_FAST="$(FLAT_LIBS_FAST)" \
	  $(call layout,scripts/port_budgets.tcl,$(BUDGETS)/$*.log)

# The top's Liberty at ss and ff against flat timing at its ports
port_model:
	$(call check_result,$@,port_model_steps)

port_model_steps:
	@mkdir -p $(PORT_MODEL_OUT)
	MODEL_SLOW=$(subst CORNER,ss_100C_1v60,$(PORT_MODEL)) MODEL_FAST=$(subst CORNER,ff_n40C_1v95,$(PORT_MODEL)) \
	  MODEL_TOLERANCE=$(PORT_MODEL_TOLERANCE) MODEL_OUT=$(PORT_MODEL_OUT) \
	  TOP_LIBS="$(FLAT_LIBS_SLOW)" TOP_LIBS_FAST="$(FLAT_LIBS_FAST)" \
	  $(call layout,scripts/port_model.tcl,$(PORT_MODEL_OUT)/port_model.log)
