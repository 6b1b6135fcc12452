include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# 983.04 MHz grade
# The grade is main's RTL in release 1.1's outline, pins, floorplan and slice plan. Its flow is the 921.6 MHz flow constrained at 1,017.2 ps from synthesis on, so that timing repair works at the grade's period.
export FUNC_SDC = $(PROJECT_DIR)/constraints/grade_983/func.sdc
export SDC_FILE = $(FUNC_SDC)

# clock tree
# Every gate of a branch's clip loop and loop filter hangs on the tap of the loop stage's gate. At 1,017.2 ps the settings registers missed the loop stage by 21 ps after the tree, because branch 0's settings gate stood west of the centre line and took the other quadrant's tap (r15).
export CLOCK_LOOP_TAP = 1
