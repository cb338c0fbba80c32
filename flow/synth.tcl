yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out_dir $::env(BUILD_DIR)

# slow corner views: logic in LVT and RVT, flops in LVT
set logic_libs {}
foreach vt {LVT RVT} {
    lappend logic_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend logic_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend logic_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend logic_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set all_libs [concat $logic_libs \
    $flop_lib \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeregfile_128x64.lib]

# clock gates and macros instantiated in the rtl stay black boxes
foreach lib $all_libs {
    read_liberty -lib $lib
}

read_slang --keep-hierarchy --top jorhat_fre -G LANES=$::env(LANES) {*}$::env(RTL_FILES)
hierarchy -check -top jorhat_fre

# the units instantiated by the top keep their hierarchy, so that equal registers of the lanes
# stay apart. the arithmetic helpers inside a unit are flattened into it, which gave less
# area and shorter paths than full hierarchy.
setattr -mod -set keep_hierarchy 1 jorhat_fre/t:* %M

# register arrays are mapped to flops one element at a time, before synth can widen them. synth
# merges the words of a shift register into wide words and names the flops by the wide word
# (cb_s[1][30] for cb_s[6][6]), which equivalence checking then pairs with the wrong register.
memory_collect
memory_map
opt_clean

# generic gates, no adder cells
synth -top jorhat_fre -flatten -noabc
opt_clean -purge

# register names from the rtl, so that equivalence checking can pair them
yosys rename -wire
splitnets
opt_clean -purge

# flops: DFFHQx4 has no scan twin and the kit has no scan flop with an asynchronous reset
dfflibmap -liberty $flop_lib -dont_use DFFHQx4_* -dont_use DFFLQ* -dont_use DFFASRHQN*
opt_clean -purge

# logic mapped for delay
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set abc_args [list -D $::env(ABC_DELAY) -constr $constraints]
foreach lib $logic_libs {
    lappend abc_args -liberty $lib
}
# The kit's small cells (xp5, xp67, xp75 and x1p5) are allowed: the platform bars every *xp* cell,
# and without them the logic took XNOR2x2 (0.160 um2) where XNOR2xp5 (0.087 um2) serves, a quarter of
# the logic area of rel-16. Trials on the 1.2 sources at 8 threads, against rel-16's 8,242 um2 and
# +10.2 ps at global route: every small cell allowed gave 7,387 um2 at global route with setup
# 3.7 ps short of the 10 ps margin, its worst paths chains of xp33 cells that have no stronger twin
# (that trial routed with no violation); with xp33, xp25 and xp2 still barred, 7,354 um2 and
# +9.5 ps; the same with ABC_DELAY at 600 (flow/config.mk), 7,338 um2 and +10.1 ps. The flow's
# repair keeps every *xp* cell barred, so that it sizes and buffers with the ordinary cells.
foreach pattern {*xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* HB* *DFF* SDF* ICG* DHL* DLL*} {
    lappend abc_args -dont_use $pattern
}
abc {*}$abc_args
opt_clean -purge

# constants and feedthroughs
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

set liberty_args {}
foreach lib $all_libs {
    lappend liberty_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat -top jorhat_fre {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
