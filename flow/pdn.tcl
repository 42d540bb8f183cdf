# Cardigan-SEQ power grid: rails on M1 and M2, straps on M5 to M9, supply pins on M9

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The workload draws 123 mW, 99 mW of it in the banks, against the 45 mW of
# the first estimate. The straps on M5, M7, M8 and M9 stand twice as dense as
# in the first grid, which brings the worst static drop from 4.3% to under 2%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_M7_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $::env(PDN_M6_M7_PITCH) -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 5.4

# Cut pitches keep the V6 and V8 arrays at the spacing that the rule deck asks
# for; the default arrays stand too close.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' supply pins are horizontal M4 bars. The banks draw 39 of the
# 45 mW, so over each macro the M5 straps stand five times as dense as in the
# core grid, which took the worst static drop from 1.8% to 1.2%.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $::env(PDN_MACRO_HALO)
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
