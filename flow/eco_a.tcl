# Change A: a lane's histogram update is skipped when its pair is at full scale and the pass's copy
# of MODE bit 2 is set

source flow/eco_setup.tcl

# The next value of the spare MODE copy is the copy that the current beat works with: the west copy
# of MODE on an opening sof, the held copy otherwise. In reset it may differ, but no update is made
# then.
set updates [lmap lane {0 1} {eco_register "u_input.upd_valid\[$lane\]"}]
set eco_watch $updates
eco_timing before $eco_watch

set spare_copy [eco_register u_input.spare_enable]
set skip [strong_tap [pin_net $spare_copy D]]

# A lane's full-scale step register loads accept & full_scale in the cycle that its update register
# loads accept & lane_enable_now, both cleared by reset, so
#   update' = update & ~(skip & step')
# which is the update of the patched input stage. The gates stand beside the update register, and
# the full-scale and skip nets are brought to them, the skip net to lane 1 on from lane 0's gates,
# so that its source drives one branch only.
foreach lane {0 1} {
    set update [lindex $updates $lane]
    set step [eco_register "u_input.full_scale_step\[$lane\]"]
    set enable [pin_net $update D]
    set place [midpoint [driver_place $enable] [inst_centre $update]]
    set full_scale [eco_bring [strong_tap [pin_net $step D]] {*}$place "lane $lane full scale"]
    set skip [eco_bring $skip {*}$place "lane $lane skip"]

    set keep [eco_new_net eco_a_keep_$lane]
    set nand [eco_claim nand2 {*}$place "lane $lane: not (skip and full scale)"]
    eco_connect $nand A $skip
    eco_connect $nand B $full_scale
    eco_connect $nand Y $keep

    # The mux's A0 stays on its group's tie, so it passes the update only while keep is high.
    set gated [eco_new_net eco_a_update_$lane]
    set mux [eco_claim mux2 {*}$place "lane $lane: update and keep"]
    eco_connect $mux A1 $enable
    eco_connect $mux S $keep
    eco_connect $mux X $gated
    eco_connect $update D $gated
}

eco_route
