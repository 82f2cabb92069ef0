# ============================================================================
# grades.mk    speed grades by mode: period and partition budget
# ============================================================================

# Both grades read the functional constraints with the grade's period and
# partition budget, as the sign-off configurations' modes set them.
GRADE_MODES          := func func_1100
GRADE_SDC_func       := func
GRADE_SDC_func_1100  := func
GRADE_SDC_shift      := shift
GRADE_PERIOD_func      := 1000
GRADE_PERIOD_func_1100 := 909
GRADE_PERIOD_shift     := 10000

GRADE_VARS_func      := CLK_PERIOD_PS=1000 PORT_INPUT_MAX_PS=700 PORT_OUTPUT_MAX_PS=800
GRADE_VARS_func_1100 := CLK_PERIOD_PS=909 PORT_INPUT_MAX_PS=609 PORT_OUTPUT_MAX_PS=709
GRADE_VARS_shift     :=

# The layout is built for the faster grade, which bounds the other.
FLOW_GRADE ?= func_1100

# $(1) mode: its constraint file's suffix and its variables
grade_sdc  = $(or $(GRADE_SDC_$(1)),$(1))
grade_vars = $(GRADE_VARS_$(1))
