# run
export DESIGN = jorhat_fre
export BUILD_DIR = build/jorhat_fre
# the flow's results repeat exactly only at one thread count
export THREADS = 8

# synthesis
export LANES = 2
# delay target of the logic mapping (ps). a stage has about 750 ps of logic at the slow corner
# after clock-to-output, setup, uncertainty and OCV. with the kit's small cells allowed
# (flow/synth.tcl), whose delay grows faster with the wire load than ABC estimates, 150 ps are
# left for wires: at 650 the trial ended global route at +9.5 ps and 7,354 um2, at 600 at
# +10.1 ps and 7,338 um2.
export ABC_DELAY = 600

# floorplan
# utilization in percent, standard cells with taps and macros over the core
export FP_UTILIZATION = 54
# synthesized cell area grown for scan, clock tree, repair and hold buffers
export FP_GROWTH = 1.25
# core width over height
export FP_ASPECT = 1.5
# fixed core height (um), with the width from the aspect. derived from the routed cell, tap and
# macro area of run route-3 (14,375 um2, 55.2% of 26,041 um2) at 54%: 26,620 um2 at 3:2 is
# 133.2 um, rounded up to 133.92 um, so the core is 200.88 x 133.92 um
export FP_CORE_HEIGHT = 133.92
# die edge to core (um)
export FP_CORE_MARGIN = 2.16
# clear space on each macro's pin side (um)
export FP_CHANNEL = 12
# halo on macro sides without pins (um)
export FP_HALO = 2

# power grid
# bump pitch of one rail and bump pad width (um)
export BUMP_PITCH = 50
export BUMP_PAD = 16
# pitch of the M8 and M9 VDD and VSS pairs, and strap width (um). pairs every 10 um dropped 4.7% on the
# west regfiles fed at the bumps alone, and every 5 um 2.6%. 2 um is the widest strap the layers allow.
export TOP_PITCH = 5
export TOP_WIDTH = 1.8

# placement
export PLACE_DENSITY = 0.55

# clock tree and repair (ps)
# setup margin for the wires that routing adds. the hold margin covers most of the difference between
# the flow's wire estimates and the extracted wires (13 ps at FF on port paths in the first routed run),
# and the post-route repair the rest. at 20 ps, 7,246 of route-4's 8,881 hold buffers sat on scan
# hops that met hold by 11 ps or more.
export SETUP_MARGIN = 10
export HOLD_MARGIN = 10
# slew and capacitance margin of every repair (percent). the first routed run left 53 pins of one
# 95-load net 22% over the slew limit.
export SLEW_MARGIN = 20

# routing
# share of each layer's tracks that global routing holds back for the detailed router
export GRT_ADJUSTMENT = 0.25

# post-route repair on extracted wires (ps). the hold margin is kept for the chip's flat timing, in which
# a block's internal hold reads a few picoseconds worse than alone; route-5 left +2.7 ps at FF. the
# hold repair aims 1 ps above the 5 ps goal of signoff/jorhat_fre.toml: in rel-18 it reached +5.01 ps on
# the extraction before its detailed route, and the new buffers' wires left +4.9 ps (sign-off 4.91).
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 6

# goal of the layout check (scripts/check_layout.tcl): hold buffers in the final database. 1.1 held
# 3,353, four in five on scan hops. With the chains stitched along the built tree and the hold delay
# cells freed, the flow on the 1.0 sources held 657 at the tree stage and 729 after global route; the
# post-route repair added 6 to 10 in earlier runs, and the macros' clock gates stand where the macro
# clock buffers stood. 900 leaves 170 for the gates' latency at the macro data pins.
export HOLD_BUFFERS_MAX = 900

# utilization more than 6 points below FP_UTILIZATION is waived in the layout check (1) or fails it
# (0). The outline is release 1.0's, frozen, and the specification bounds the die at 28,367 um2; the
# small-cell mapping of 1.2 (flow/synth.tcl) took the cells from 8,242 um2 (rel-16) to 7,339 um2
# (rel-18), which leaves 46.8% on the placed database and 48.1% on the routed one, where rel-16 had
# 51.5%. A die sized again for 54% needs a new floorplan and bump map, and is open.
export UTILIZATION_WAIVED = 1
