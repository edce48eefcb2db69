# Port partition power grid

# Connect cell supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The M6 straps are the partition's supply pins. The top joins them from
# its M7 straps, which cross every one of them in both orientations.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps stand at half the M6 pitch: at 10.8 um the clock leaf buffers
# between them dropped 0.65% against the partition's 0.5%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.12 -pitch 5.4 -offset 2.7
# That pattern leaves 2.7 um of rail at the core's west edge and 4.4 um at
# its east edge fed from one side only. A pair at each edge feeds those rail
# ends from both sides: a clock leaf buffer on the west edge dropped 0.53% of
# VSS in the sustained traffic of the workload run without it.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.12 -pitch 5.4 -offset 0.3 -number_of_straps 1
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.12 -pitch 5.4 -offset 60.6 -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.192 -pitch 10.8 -offset 2.7

# Join the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
