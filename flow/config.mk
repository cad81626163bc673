# ============================================================================
# config.mk
# Flow settings of sav, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

DESIGN            = sav
# The top's own default, which sign-off reads from the RTL as well
WINDOW_DEPTH     ?= $(shell sed -n 's/^ *parameter int WINDOW_DEPTH *= *\([0-9][0-9]*\).*/\1/p' rtl/sav.sv)
CLOCK_PERIOD_PS   = 1111
SDC_FUNC          = constraints/sav_func.sdc
SDC_SHIFT         = constraints/sav_shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ABC maps to a delay target below the period, which leaves room for the
# flop overhead at SS (DFFHQNx1 clock to output about 125 ps, setup about
# 40 ps), the 33 ps uncertainty, the 5% derate and placed wires
ABC_MARGIN_PS     = 300
ABC_LOAD_FF       = 3.9
LCU_MAP_FILE      = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

SYNTH_SETTINGS    = DESIGN CLOCK_PERIOD_PS ABC_MARGIN_PS ABC_LOAD_FF LCU_MAP_FILE

# Trial synthesis, one run for each window depth
TRIAL_DEPTHS      = 6 8 10 12

# ----------------------------------------------------------------------------
# Floorplan, power grid, placement and repair
# ----------------------------------------------------------------------------

# Outline, macro band, pin sides, scan chains and routing layers are set in
# flow/settings.tcl, which the stages and the floorplan check share. Each
# stage is redone when its script, a script that it sources or its input
# database changes.
FLOORPLAN_SCRIPT  = flow/floorplan.tcl
PDN_SCRIPT        = flow/pdn.tcl
PLACE_SCRIPT      = flow/place.tcl
DETAIL_SCRIPT     = flow/detail.tcl

# Timing-driven global placement takes about twenty minutes of the stage.
# Continuous integration places without it (0), which keeps every check of
# the floorplan, constraints and chains but not the placed slack.
PLACE_TIMING_DRIVEN ?= 1
