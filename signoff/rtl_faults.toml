# Cardigan-SEQ sign-off: faults of the own checks on the frozen RTL, shared by both speed grades
#
# The including configuration names its level in [vars] (grade, with eco empty). Every
# command passes both to make, so the faults judge that level whatever GRADE or ECO the
# environment holds.

[[fault]]
name = "xcheck_active_set_unreset"
patch = "tests/faults/active_set_no_reset.patch"
command = "make GRADE=$grade ECO=$eco xcheck"
says = "XCHECK FAIL"

# The clock-gate testbench catches what the main bench can't see at the ports.
[[fault]]
name = "gate_lane2_test_enable"
patch = "tests/faults/gate_lane2_test_enable.patch"
command = "make GRADE=$grade ECO=$eco check-gates"
says = "GATE CHECK FAIL"

[[fault]]
name = "coef_access_no_swap_wait"
patch = "tests/faults/coef_access_no_swap_wait.patch"
command = "make GRADE=$grade ECO=$eco check-gates"
says = "GATE CHECK FAIL"

[[fault]]
name = "ack_sync_falling_edge"
patch = "tests/faults/ack_sync_falling_edge.patch"
fails = "bench"
