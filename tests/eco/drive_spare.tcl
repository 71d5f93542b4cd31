# Trial ECO on spare cells

source flow/settings.tcl
set base [expr {[info exists ::env(TRIAL_BASE)] ? $::env(TRIAL_BASE) : "build/final/$top.odb"}]
set folder [expr {[info exists ::env(TRIAL_FOLDER)] ? $::env(TRIAL_FOLDER) : "build/eco_trial"}]

# Pick the case
# The floorplan check in ECO mode must pass the inverter and flop cases and fail the outside and chain
# cases, where a spare buf_4 drives a gate without a patch line and a patch flop leaves its chain place.
set case [expr {[info exists ::env(TRIAL_CASE)] ? $::env(TRIAL_CASE) : "inverter"}]
if {$case ni {inverter flop outside chain}} {
    puts "TRIAL FAIL: unknown case '$case'"
    exit 1
}
file mkdir $folder
read_db $base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    upvar #0 dbu dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc pin_name {iterm} {
    return "[string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Move a pin to a net
# Spares other than flops are dont_touch, which stops any edit of their pins, so the flag is lifted for
# the edit and set again.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# Find the nearest spare of a type
proc nearest_spare {pattern x y {clock ""}} {
    upvar #0 block block
    set best NULL
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {$clock ne "" && ![string match *$clock [[[$inst findITerm CLK] getNet] getName]]} continue
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Choose a register file flop fed by a two-input gate
set register NULL
foreach inst [$block getInsts] {
    if {![string match u_regfile.* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    set data_driver [driver [[$inst findITerm D] getNet]]
    if {$data_driver eq "NULL"} continue
    set gate [$data_driver getInst]
    if {[regexp {^sg13g2_(buf|inv|dly|tie|sdf)} [[$gate getMaster] getName]]} continue
    set inputs {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [driver [$iterm getNet]] eq "NULL"} continue
        lappend inputs $iterm
    }
    if {[llength $inputs] >= 2} {
        set register $inst
        break
    }
}
if {$register eq "NULL"} {
    puts "TRIAL FAIL: no register file flop with a two-input gate on D"
    exit 1
}
lassign $inputs first second
lassign [centre $gate] gate_x gate_y
puts "trial gate [$gate getName] ([[$gate getMaster] getName]) feeds [$register getName]"

# Cut a spare inverter into the first input
lassign [nearest_spare u_spare_*_inv_* $gate_x $gate_y] inverter inverter_distance
set source [driver [$first getNet]]
rewire [$inverter findITerm A] [$first getNet]
set inverted [odb::dbNet_create $block trial_invert]
rewire [$inverter findITerm Y] $inverted
rewire $first $inverted
set patch [list "cell trial_invert inv_2 clock=hclk A=@[pin_name $source] Y=trial_invert" "move [pin_name $first] trial_invert"]
set map [list [format "trial_invert %s inv_2 %.1f" [$inverter getName] $inverter_distance]]
puts "[$inverter getName] drives [pin_name $first] from [pin_name $source]"

# Put a spare flop in front of the register
if {$case in {flop chain}} {
    lassign [nearest_spare u_spare_*_flop_* $gate_x $gate_y hclk] flop flop_distance
    set data [$register findITerm D]
    set reset [$register findITerm RESET_B]
    foreach {pin net} [list D $inverted RESET_B [$reset getNet]] {
        rewire [$flop findITerm $pin] $net
    }

    # Keep the flop's output on its scan net, as the ECO stage does
    set held [[$flop findITerm Q] getNet]
    rewire $data $held
    lappend patch "cell trial_hold sdfrbpq_1 clock=hclk D=trial_invert RESET_B=@[pin_name $reset] Q=trial_hold" \
        "move [pin_name $data] trial_hold"
    lappend map [format "trial_hold %s sdfrbpq_1 %.1f" [$flop getName] $flop_distance]
    puts "[$flop getName] drives [pin_name $data]"
}

# Move the spare flop's scan input onto the inverter output
if {$case eq "chain"} {
    rewire [$flop findITerm SCD] $inverted
    puts "[$flop getName]/SCD moved onto trial_invert"
}

# Drive the second input from a spare buffer that the patch leaves out
if {$case eq "outside"} {
    lassign [nearest_spare u_spare_*_buf_* $gate_x $gate_y] buffer
    rewire [$buffer findITerm A] [$second getNet]
    set buffered [odb::dbNet_create $block trial_outside]
    rewire [$buffer findITerm X] $buffered
    rewire $second $buffered
    puts "[$buffer getName] drives [pin_name $second], outside the patch"
}

# Write the layout, patch and map
set name [file join $folder trial_$case]
write_db $name.odb
set handle [open $name.net w]
puts $handle "# Trial patch on spare cells, written by tests/eco/drive_spare.tcl"
puts $handle [join $patch \n]
close $handle
set handle [open $name.map w]
puts $handle [join $map \n]
close $handle
puts "wrote $name.odb, $name.net and $name.map"
