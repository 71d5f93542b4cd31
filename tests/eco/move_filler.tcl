# One filler moved by one site

set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
set output [expr {[info exists ::env(MOVED_DATABASE)] ? $::env(MOVED_DATABASE) : ""}]
if {$database eq "" || ![file readable $database] || $output eq ""} {
    puts "FAIL set CHECK_DATABASE to a readable database and MOVED_DATABASE to the output"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Pick the first plain filler by name
set filler ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    if {$filler eq "" || [string compare [$inst getName] [$filler getName]] < 0} {
        set filler $inst
    }
}
if {$filler eq ""} {
    puts "FAIL no filler in $database"
    exit 1
}

# Move it one site to the right
set site [[$filler getMaster] getSite]
lassign [$filler getLocation] x y
$filler setLocation [expr {$x + [$site getWidth]}] $y
puts "moved [$filler getName] ([[$filler getMaster] getName]) from ($x $y) to ([join [$filler getLocation]])"
write_db $output
puts "written $output"
