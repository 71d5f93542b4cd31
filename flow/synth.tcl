# Synthesis

yosys -import
source flow/settings.tcl
source flow/tech/cells.tcl
set out build/synth
file mkdir $out

# Read cells and macros as black boxes
set slow_libs [dict get $corner_libs slow]
foreach lib $slow_libs {
    read_liberty -lib $lib
}

# Read the design
read_slang --top $top --ignore-assertions {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top $top

# Keep macros and synchronizer stages
# Keep every macro even while its read data is unused, and keep synchronizer flops out of register merging.
setattr -set keep 1 t:RM_IHPSG13_*
setattr -set keep 1 w:*.stage1 w:*sync.data_out %u %ci1 t:\$*dff* %i

# Synthesize flat to generic gates
synth -top $top -flatten -booth -extra-map +/choices/kogge-stone.v

# Name set registers after their outputs
# Legalizing a register that sets on reset puts inverters around a resetting flop, after which the flop
# no longer drives its named wire and would keep a generated name.
yosys rename -wire -move-to-cell t:\$_*DFF*_PN1*

# Legalize registers for the scan map
dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_PN0_} x
opt_clean

# Name registers after their outputs
splitnets
yosys rename -wire -move-to-cell t:\$_DFF_*

# Map registers straight to scan flops
techmap -map flow/tech/scan_flops.v
opt -purge

# Map logic for delay
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 10"
close $channel
set dont_use_arguments {}
foreach cell $dont_use_cells {
    lappend dont_use_arguments -dont_use $cell
}
abc -D $core_period_ps -liberty [lindex $slow_libs 0] {*}$dont_use_arguments -script flow/synth.abc -constr $constraints
setundef -zero

# Tie constants and clean up
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
splitnets
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

# Report cells and area
set liberty_arguments {}
foreach lib $slow_libs {
    lappend liberty_arguments -liberty $lib
}
tee -q -o $out/stat.rpt stat {*}$liberty_arguments
tee -q -o $out/stat.json stat -json
tee -q -o $out/check.rpt check

# Count logic cells
# Buffers and ties are left out of the count, since floorplanning removes the mapper's buffers.
set areas {}
foreach lib $slow_libs {
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline -indices {cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
        regexp -start [lindex $match 1] {area\s*:\s*([0-9.]+)} $text -> area
        dict set areas [string range $text {*}$name] $area
    }
}
package require json
set channel [open $out/stat.json r]
set statistics [json::json2dict [read $channel]]
close $channel
set counts [dict get [lindex [dict values [dict get $statistics modules]] 0] num_cells_by_type]
set totals [dict create logic 0 buffer 0 tie 0 macro 0 logic_area 0.0 buffer_area 0.0 macro_area 0.0]
dict for {type count} $counts {
    set area [expr {$count * [dict get $areas $type]}]
    if {[string match RM_IHPSG13_* $type]} {
        set kind macro
    } elseif {[string match sg13g2_buf_* $type]} {
        set kind buffer
    } elseif {[string match sg13g2_tie* $type]} {
        set kind tie
    } else {
        set kind logic
    }
    dict incr totals $kind $count
    if {$kind ne "tie"} { dict set totals ${kind}_area [expr {[dict get $totals ${kind}_area] + $area}] }
}
set channel [open $out/cells.rpt w]
puts $channel [format "logic cells   %7d  (planned about 32000)" [dict get $totals logic]]
puts $channel [format "buffers       %7d" [dict get $totals buffer]]
puts $channel [format "ties          %7d" [dict get $totals tie]]
puts $channel [format "macros        %7d" [dict get $totals macro]]
puts $channel [format "logic area    %10.0f um2" [dict get $totals logic_area]]
puts $channel [format "buffer area   %10.0f um2" [dict get $totals buffer_area]]
puts $channel [format "macro area    %10.0f um2" [dict get $totals macro_area]]
close $channel
puts [exec cat $out/cells.rpt]

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
