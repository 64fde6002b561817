# Core grid
# In the strip, M1 and M2 rails under the rows with M5 straps up and M6
# straps across, as in the partitions. The M2 rails give the via stacks' V1
# cuts the M2 end-cap that V1.S.3 asks for and halve the rails' resistance.
# M7 straps run up over the whole die, the partitions included, and an M8
# and M9 mesh carries the supply, with the M9 straps as the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
# The M8 and M9 straps stand 10.8 um apart. At 21.6 um the third pass
# dropped 3.3% at the strip's cells and 5.5% at the partitions' centres
# against 1.8% (sign-off's static analysis); M8 and M9 carry no signals, so
# the denser mesh costs no routing.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cuts between M6 and M7, and between M8 and M9, stand closer
# than the kit's via spacing rules allow, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions, joined at their M6 supply pins from the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells umb_bank -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Top macros, whose supply straps are on M4 under the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -halo [lrepeat 4 $macro_halo_um]
add_pdn_connect -grid memories -layers {M4 M5}
