source [file join [file dirname [info script]] settings.tcl]
read_db $::env(INPUT_DB)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails, M5 straps, sparse M6 and M7 straps, and the M8/M9 mesh whose M9 straps are the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# every via joins two neighbouring layers where their straps cross. A stack from M5 to M8 would leave M6 and M7
# pads as tall as the M8 strap, which breaks the deck's M6 width and V7 enclosure rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macros: M5 straps across each bank reach its M4 supply pins, and M6 and M7 straps of their own carry them up to
# the M8 mesh, since the core grid's M6 and M7 straps stop at the halo. The east bank of a pair abuts the west one,
# whose halo removes every strap of the east bank's grid within the halo's width of their common edge, so the east
# banks' M5 and M7 straps start past that halo
set macro_grids [list \
    sram_west R0 $m5_offset $macro_m7_offset \
    sram_east MY $macro_east_m5_offset $macro_east_m7_offset]
foreach {grid orientation m5_start m7_start} $macro_grids {
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $macro_master -orient $orientation \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_start
    add_pdn_stripe -grid $grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $macro_m6_pitch -offset $macro_m6_offset
    add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing $m7_spacing -pitch $macro_m7_pitch -offset $m7_start
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
    add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen

# the platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
