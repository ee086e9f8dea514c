source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def [setting_from_env PICTURE_DEF $results_dir/final.def]

# The nets that the patch rewired over the cells alone, and the three spare
# sites that it uses.
set net_file [open [setting_from_env PICTURE_NETS $results_dir/patch_nets.txt]]
foreach name [split [string trim [read $net_file]] \n] {
  select -type Net -name $name -highlight 0
}
close $net_file
foreach site {spare_7_0 spare_7_2 spare_7_3} {
  select -type Inst -name ${site}_* -highlight 1
}
set picture [setting_from_env PICTURE $root_dir/runs/patch.png]
save_image -area {840 0 1140 440} -width 1100 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Reset false} -display_option {Misc/Instances/Names false} $picture
exit
