# Metal-only ECO: design rules of the spliced layout

source flow/settings.tcl
set out $::env(ECO_OUT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
set design [expr {[info exists ::env(ECO_CHECK_DEF)] ? $::env(ECO_CHECK_DEF) : "$out/spliced.def"}]
set name [expr {[info exists ::env(ECO_CHECK_NAME)] ? $::env(ECO_CHECK_NAME) : "splice_drc"}]
read_def $design
set block [ord::get_db_block]

# Find the area of the changed wiring
# A branch merges with its base net's metal in the layout, which the scratch design saw as two nets, so
# widths and notches there are checked again on the spliced wiring. The base is checked over the same
# area, the spares in use and the pins of every changed net that it has, so that its own markers can be
# told apart.
set names {}
set channel [open $out/nets.txt r]
foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] >= 2} { lappend names [lindex $words 1] }
}
close $channel
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
set channel [open $out/spares_box.txt r]
foreach line [split [read $channel] \n] {
    if {[llength $line] != 5} continue
    lassign $line spare bx1 by1 bx2 by2
    set x1 [expr {min($x1, $bx1)}]
    set y1 [expr {min($y1, $by1)}]
    set x2 [expr {max($x2, $bx2)}]
    set y2 [expr {max($y2, $by2)}]
}
close $channel
foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {$design eq "$out/spliced.def"} { error "ECO: net $net_name is not in the spliced layout" }
        continue
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
}
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set area [list [expr {int($x1) - $margin}] [expr {int($y1) - $margin}] [expr {int($x2) + $margin}] [expr {int($y2) + $margin}]]
puts "ECO: checking ($area) in database units"

# Run the router's checker there
if {[$block getGCellGrid] eq "NULL"} { odb::dbGCellGrid_create $block }
set grid [$block getGCellGrid]
set die [$block getDieArea]
set step [expr {min(int(30 * [$block getDbUnitsPerMicron] / 7), [$die dx] / 2, [$die dy] / 2)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
file delete -force $out/$name.rpt $out/$name.count
drt::check_drc -box $area -output_file $out/$name.rpt -marker_name eco
set markers [[$block findMarkerCategory eco] getMarkerCount]
puts "ECO: $markers violations in [file tail $design]"
set channel [open $out/$name.count w]
puts $channel $markers
close $channel
