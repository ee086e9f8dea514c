source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def [setting_from_env PICTURE_DEF $results_dir/final.def]

# The patch's new nets over the cells alone, and the spare sites it used.
select -type Net -name eco_* -highlight 0
select -type Inst -name spare_7_0_* -highlight 1
select -type Inst -name spare_8_0_* -highlight 1
set picture [setting_from_env PICTURE $root_dir/runs/patch.png]
save_image -area {925 45 1145 180} -width 1100 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Reset false} -display_option {Misc/Instances/Names false} $picture
exit
