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
# The core is sized from the synthesized netlist: its cell area times FP_GROWTH, plus the macros and
# the taps, at FP_UTILIZATION and FP_ASPECT, with the height rounded up to its 2.16 um step. The
# growth is that of release 1.2 with the small-cell mapping, from the synthesized cells to the routed
# ones (scan, clock tree, repair, hold buffers): 6,372.9 to 7,339.2 um2 in rel-20, and 7,339.1 in
# rel-18, so 1.152. With 5,477.5 um2 of macros and about 130 um2 of taps, 54% asks for 23,979 um2,
# 126.44 um high at 3:2, which rounds up to 127.44 um: core 191.16 x 127.44 um, die 195.48 x 131.76 um.
# The rounding leaves 1.6% of the area before the next step.
# utilization in percent, standard cells with taps and macros over the core
export FP_UTILIZATION = 54
# synthesized cell area grown to the routed one
export FP_GROWTH = 1.152
# core width over height
export FP_ASPECT = 1.5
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
# routes of the new hold buffers take back up to 1.5 ps: in rel-18 the repair reached +5.01 ps and
# sign-off read +4.91 against the 5 ps goal of signoff/jorhat_fre.toml, and in rel-21 it reached
# +6.6 ps and the extraction after the route +5.1 ps. Aiming at 8 ps keeps 1.5 ps above 6; rel-21's
# extraction had 6 endpoints below 8 ps.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 8

# goal of the layout check (scripts/check_layout.tcl): hold buffers in the final database. 1.1 held
# 3,353, four in five on scan hops. With the chains stitched along the built tree and the hold delay
# cells freed, the flow on the 1.0 sources held 657 at the tree stage and 729 after global route; the
# post-route repair added 6 to 10 in earlier runs, and the macros' clock gates stand where the macro
# clock buffers stood. 900 leaves 170 for the gates' latency at the macro data pins.
export HOLD_BUFFERS_MAX = 900

# utilization held by the layout check (scripts/check_layout.tcl), in percent. The routed database
# must lie between UTILIZATION_MIN and FP_UTILIZATION. Rel-20 grew from 12,593.9 um2 placed to
# 12,948.9 um2 routed (cells, taps and macros), a factor of 0.9726 back from routing to placement, so
# the placed database is held to 52.5 and 54.0 times that factor.
export UTILIZATION_MIN = 52.5
export PLACED_UTILIZATION_MIN = 51.0
export PLACED_UTILIZATION_MAX = 52.5
