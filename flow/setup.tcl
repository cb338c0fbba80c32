set platform $::env(FLOW_HOME)/platforms/asap7

if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
} else {
    set_thread_count 4
}

suppress_message STA 1212

# corners
define_corners ss ff

# the macros have a typical view only, so both corners read it and the sdc derates it
set lib_dir $platform/lib/NLDM
foreach corner {ss ff} {
    set pvt [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# technology, cells and macros
set lef_dir $platform/lef
set flow_lefs [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_DFFHQNV2X.lef \
    $lef_dir/asap7sc7p5t_DFFHQNH2V2X.lef \
    $lef_dir/asap7sc7p5t_DFFHQNV4X.lef \
    $lef_dir/fakeram_256x64.lef \
    $lef_dir/fakeregfile_128x64.lef]

# a stage starts from the netlist or from the previous stage's database. wire estimates, routing
# layers and cell choices need the loaded technology, so they follow the read.
proc read_design {path} {
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        foreach lef $::flow_lefs {
            read_lef $lef
        }
        read_verilog $path
        link_design jorhat_fre
    }

    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5

    # signals up to M7, M8 and M9 carry power only. the tracks come with the floorplan.
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal M2-M7 -clock M4-M7
    }

    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
}

# hold repair with the kit's hold delay cells freed. HB1xp67 to HB4xp67 are barred with the other
# weak cells (*xp*) for every other purpose; a hold miss of a scan hop or a macro data pin wants
# delay, not drive, and one HB4xp67 (0.102 um2) gives about what three BUFx2 (0.219 um2) do. On the
# tree stage of the 1.0 design the repair inserted 675 cells in this way, against 1,151 BUFx2.
proc repair_hold {args} {
    set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
    unset_dont_use $delay_cells
    repair_timing -hold {*}$args
    set_dont_use $delay_cells
}
