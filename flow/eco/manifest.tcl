# Base layer manifest

proc stop {message} {
    puts "MANIFEST FAIL: $message"
    exit 1
}

# Take the settings
foreach key {MANIFEST_DATABASE MANIFEST_OUT MANIFEST_RUN MANIFEST_COMMIT} {
    if {![info exists ::env($key)] || ![regexp {^\S+$} $::env($key)]} {
        stop "$key must be set, without spaces"
    }
}
set database $::env(MANIFEST_DATABASE)
set output $::env(MANIFEST_OUT)
if {![file readable $database]} {
    stop "cannot read database $database"
}

# Read the database
puts "reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}

# List every instance
set records {}
set classes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr classes [$master getType]
    lassign [$inst getLocation] x y
    lappend records [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
set records [lsort -index 0 $records]
puts "instances: [llength $records]"
foreach class [lsort [dict keys $classes]] {
    puts [format "  %-18s %7d" $class [dict get $classes $class]]
}

# Write the header and one line an instance
# The header carries no date or path, so the same database always gives the same file.
set header [list "# fde base manifest" generator=flow/eco/manifest.tcl run=$::env(MANIFEST_RUN) \
    commit=$::env(MANIFEST_COMMIT) database_sha256=[lindex [exec sha256sum $database] 0] \
    dbu=[$block getDefUnits] columns=name,master,x,y,orient,status instances=[llength $records]]
foreach class [lsort [dict keys $classes]] {
    lappend header $class=[dict get $classes $class]
}
file mkdir [file dirname $output]
set channel [open $output w]
fconfigure $channel -translation lf -encoding utf-8
puts $channel [join $header]
foreach record $records {
    puts $channel [join $record]
}
close $channel

# Compress without name or time
exec gzip -n -9 -c $output > $output.gz
puts "written $output ([file size $output] bytes, sha256 [lindex [exec sha256sum $output] 0])"
puts "written $output.gz ([file size $output.gz] bytes)"
