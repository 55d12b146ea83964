# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and thin M5 straps feed the top's own rows, and M8 and M9 carry the
# supply over the whole die. M9 is the top's pin layer.
# M9 runs at half the pitch of M8, so that no point of a partition's M6 strap
# lies more than 2.7 um from a stack of its net. The partitions' current
# crosses that length of 0.288 um M6 on its way up, and at 10.8 um it gave up
# to 37 mV of drop at the table.
# A stack is cut to the overlap of its M9 strap and the partition's pin. At an
# offset of 1.0 straps overlapped the pin ends of lanes 0 and 1 and the table
# by 48 to 104 nm, and their 54 nm M8 pads broke M8.W.2. At offset 0 every
# overlap is the whole strap or 0.4 um. Check again when a partition moves.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Stacked cuts at pdngen's default pitch stand closer than the deck allows on
# V6 and V8, so every stack through them is cut at 0.114 um. M6 runs east and
# may be at most 0.64 um tall, so a stack under a 1.6 um M8 strap keeps to six
# rows of cuts, which leaves its M6 pads 0.62 um tall.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's supply pins are its M6 straps, joined to the M9 straps above
# them by via stacks through M7 and M8. M7 runs north and may be at most
# 0.64 um wide, so a stack under a 0.8 um M9 strap keeps to five columns of
# cuts (M7 pads 0.49 um wide). The wide V6 cuts that pdngen picks on a 0.288 um
# strap stand 34 nm apart, where the deck wants 45, so the stacks take square
# cuts.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {encap_lane tunnel_table}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114 -max_columns 5 \
  -dont_use_vias M7_M6widePWR1p152
