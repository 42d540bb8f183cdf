# Cardigan-SEQ ECO 1: the bank clock gates' faults, shared by every level that carries the
# gates (both ECO 1 levels, the compact derivative and ECO 2); their bench is in
# signoff/bank_gate_bench.toml
#
# The including configuration names its level in [vars]: grade, eco (empty on the
# derivative) and patched_copy, the target that writes the level's patched copy (eco-rtl,
# or eco2-rtl, which runs eco-rtl first and puts ECO 2's patch on top). Every build and
# command passes them to make, so the faults judge that level whatever GRADE or ECO the
# environment holds.

# Faults of the gates, each a change of ECO 1's patch that the level's patched copy is
# written with. The bench check runs design.json's bench alone (no extra bench), so each is
# judged by the bank gates' own check, which runs this bench at the level's core period and
# prints the diagnosis of the first failing bank.
[[fault]]
patch = "tests/faults/bank_gate_enable_high.patch"
build = "make --no-print-directory GRADE=$grade ECO=$eco $patched_copy"
command = "make GRADE=$grade ECO=$eco check-bank-gates"
says = "best fit: a pulse in every cycle"

[[fault]]
patch = "tests/faults/bank_gate_enable_late.patch"
build = "make --no-print-directory GRADE=$grade ECO=$eco $patched_copy"
command = "make GRADE=$grade ECO=$eco check-bank-gates"
says = "best fit: its own ce_in one cycle late"

[[fault]]
patch = "tests/faults/bank_gate_crossed.patch"
build = "make --no-print-directory GRADE=$grade ECO=$eco $patched_copy"
command = "make GRADE=$grade ECO=$eco check-bank-gates"
says = "best fit: the ce_in of lane 0 bank B"

# faults of the own checks on the patched copy of the RTL: each patch goes to rtl/, and
# the level's patched copy is written again on top of it
[[fault]]
name = "xcheck_active_set_unreset"
patch = "tests/faults/active_set_no_reset.patch"
build = "make --no-print-directory GRADE=$grade ECO=$eco $patched_copy"
command = "make GRADE=$grade ECO=$eco xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "ack_sync_falling_edge"
patch = "tests/faults/ack_sync_falling_edge.patch"
build = "make --no-print-directory GRADE=$grade ECO=$eco $patched_copy"
fails = "bench"
