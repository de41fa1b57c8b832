# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rail grid
# The rails join the M7 straps through via stacks. Straps of 0.544 um block
# at most 12 tracks, and VDD and VSS straps alternate at 2.88 um, so a pair
# takes 24 of every 90 tracks. The pitch is set by static drop, which came
# to about 3% at 7.04 um with bumps 50 um apart.
define_pdn_grid -name rails -voltage_domains CORE -pins M7
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M7 -width 0.544 -spacing 2.336 -pitch 5.76 -offset 1.0
add_pdn_connect -grid rails -layers {M1 M2}

# Keep the rail stacks four cuts wide, so that their pads on M3 to M6 leave
# most tracks under an M7 strap open. Their V6 cuts need the same 0.078 um
# pitch as the mesh's.
add_pdn_connect -grid rails -layers {M2 M7} -max_columns 4 -cut_pitch {0.078 0.078}

# M6 mesh
# Each M6 strap lies centred on a rail of its own net and is only 0.288 um
# wide, because a wider one would cover the other net's via stacks on the
# next rail. The mesh is a grid of its own, since M6 runs parallel to the
# rails and cannot join them directly. Pairs repeat every 4.86 um (nine
# rails), which takes at most 16 of every 76 tracks.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M6 -width 0.288 -spacing 2.142 -pitch 4.86 -offset 1.08

# Join the mesh to M7 with one row of four cuts
# Every crossing of an M6 strap with an M7 strap of its net also holds the
# stack of the rail under the strap. A full V6 array there breaks the cut
# spacing against the stack's cuts (84,190 router markers on the first
# routed run), and with no M6 to M7 vias at all the grid generator drops
# every M6 strap that crosses no macro, which raised the estimated drop from
# 4.1% to 10.7%. One row of four cuts at the stack's 0.078 um pitch puts the
# mesh's cuts exactly on the stack's. The few that miss, where a rail ends
# inside an M7 strap, are removed after the grid is built (grid_vias.tcl).
add_pdn_connect -grid mesh -layers {M6 M7} -max_rows 1 -max_columns 4 -cut_pitch {0.078 0.078}

# Register file grid
# The two 64 x 64 register files draw the most current for their footprint
# (8.36 x 28 um, with a read and a write clock), and their supply pins were
# the only nodes over 3% of static drop, 0.9 points above the cells beside
# them. Their M5 straps are 0.408 um wide at a pitch of 1.08 um, which puts
# 882 V4 cuts under the status table's VDD straps where 0.312 um at 1.2 um
# put 540, and 245 V5 cuts where it put 150. With the status table alone
# drawing its 6.8 mW on the floorplan's grid, its own drop was 6.0 mV with
# straps of 0.12 um at 2.4 um, 3.9 mV with 0.312 um at 1.2 um (ir-1) and
# 3.1 mV with these; 0.504 um at 1.392 um gave 3.8 mV, and a pitch of 0.96 um
# left pins unjoined. M6 straps of their own would cut the mesh at the
# macro's edge, so the mesh is left as it is.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
    -orient {R0 R180 MX MY} -halo {1.0 0.54 1.0 0.54}
add_pdn_stripe -grid regfiles -layer M5 -width 0.408 -spacing 0.132 -pitch 1.08 -offset 0.54
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

# Macro grid
# M5 straps over each other macro join its M4 supply pins to the M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo {1.0 0.54 1.0 0.54}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
