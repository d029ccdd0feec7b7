# ------------------------------------------------------------------
# libraries.tcl  Technology, cells and SRAMs by timing corner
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

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# Floorplan and placement time setup at SS alone. A stage that repairs
# hold sets timing_corners to {ss ff} before it sources this file. The
# SRAMs have one typical view, which both corners share.
if {![info exists timing_corners]} {
    set timing_corners {ss}
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
    set tag [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
            read_liberty -corner $corner $file
        }
    }
    foreach master $sram_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

# Repairs keep to the cells that synthesis may use. The xp cells are too
# weak for the loads here, and scan flops and clock gates come in only by
# the scan swap and the RTL.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_*
    SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_*
}
