# ------------------------------------------------------------------
# libraries.tcl  Technology, cells and SRAMs at the slow corner
# ------------------------------------------------------------------

set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set sram_masters {fakeram7_256x256 fakeram7_64x256 fakeram_256x128}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
}

foreach vt {LVT SLVT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $file
    }
}
foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
}
