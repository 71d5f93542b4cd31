# Base layer manifest check

proc stop {message} {
    puts "MANIFEST FAIL: $message"
    exit 1
}

# Take the settings
set manifest [expr {[info exists ::env(MANIFEST_FILE)] ? $::env(MANIFEST_FILE) : "eco/base/fde_base.manifest.gz"}]
set database [expr {[info exists ::env(MANIFEST_DATABASE)] ? $::env(MANIFEST_DATABASE) : ""}]
if {![file readable $manifest]} {
    stop "cannot read manifest $manifest"
}
if {$database eq "" || ![file readable $database]} {
    stop "cannot read database '$database'"
}

# Read the manifest
# Tcl's gunzip stops quietly at a truncated stream, so gzip tests the file first.
puts "reading $manifest"
if {[catch {
    if {[string match *.gz $manifest]} {
        exec gzip -t $manifest
    }
    set channel [open $manifest r]
    if {[string match *.gz $manifest]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation lf -encoding utf-8
    set text [read $channel]
    close $channel
} message]} {
    stop "cannot read $manifest: [string map {\n " "} [string trim $message]]"
}
set lines [split [string trimright $text \n] \n]
unset text

# Parse the header
set header [lindex $lines 0]
if {![regexp {^# fde base manifest (.*)$} $header -> fields]} {
    stop "$manifest has no manifest header"
}
set info {}
foreach field $fields {
    if {![regexp {^([A-Za-z_0-9]+)=(\S+)$} $field -> key value]} {
        stop "bad header field '$field' in $manifest"
    }
    dict set info $key $value
}
foreach key {generator run commit dbu columns instances} {
    if {![dict exists $info $key]} {
        stop "header of $manifest has no $key"
    }
}
if {[dict get $info columns] ne "name,master,x,y,orient,status"} {
    stop "unknown columns [dict get $info columns] in $manifest"
}
set class_total 0
dict for {key value} $info {
    if {[regexp {^[A-Z][A-Z_0-9]*$} $key]} {
        incr class_total $value
    }
}
if {$class_total != [dict get $info instances]} {
    stop "header of $manifest counts [dict get $info instances] instances but $class_total by master class"
}
puts "manifest of run [dict get $info run] at commit [dict get $info commit], [dict get $info instances] instances"

# Parse one line an instance
# Names must come strictly in order, which also rules out a name listed twice.
set orients {R0 R90 R180 R270 MY MYR90 MX MXR90}
set statuses {NONE UNPLACED SUGGESTED PLACED LOCKED FIRM COVER}
set expected {}
set previous ""
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set record [split $line " "]
    lassign $record name master x y orient status
    if {[llength $record] != 6 || ![string is entier -strict $x] || ![string is entier -strict $y]
            || $orient ni $orients || $status ni $statuses} {
        stop "cannot parse line $number of $manifest: '$line'"
    }
    if {[string compare $name $previous] <= 0} {
        stop "line $number of $manifest is out of order or repeated: $name"
    }
    set previous $name
    dict set expected $name [list $master $x $y $orient $status]
}
if {[dict size $expected] != [dict get $info instances]} {
    stop "$manifest lists [dict size $expected] instances, its header [dict get $info instances]"
}
unset lines

# Read the database
puts "reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
if {[$block getDefUnits] != [dict get $info dbu]} {
    stop "$database has [$block getDefUnits] units per micron, the manifest [dict get $info dbu]"
}

# Compare every instance
set differences {}
set count 0
foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    if {![dict exists $expected $name]} {
        lappend differences [list $name extra "$master at ($x $y) $orient"]
        continue
    }
    lassign [dict get $expected $name] old_master old_x old_y old_orient old_status
    dict unset expected $name
    if {$master ne $old_master} {
        lappend differences [list $name master "$old_master to $master"]
    }
    if {$x != $old_x || $y != $old_y} {
        lappend differences [list $name moved "($old_x $old_y) to ($x $y)"]
    }
    if {$orient ne $old_orient} {
        lappend differences [list $name orientation "$old_orient to $orient"]
    }
    if {$status ne $old_status} {
        lappend differences [list $name status "$old_status to $status"]
    }
}
dict for {name record} $expected {
    lassign $record master x y orient
    lappend differences [list $name missing "$master at ($x $y) $orient"]
}
puts "instances in database: $count"

# Report the first differences by name
set kinds {missing extra moved master orientation status}
set counts [dict create {*}[concat {*}[lmap kind $kinds {list $kind 0}]]]
foreach difference $differences {
    dict incr counts [lindex $difference 1]
}
set differences [lsort -index 0 $differences]
foreach difference [lrange $differences 0 19] {
    lassign $difference name kind detail
    puts [format "  %-11s %s %s" $kind $name $detail]
}
puts "differences: [join [lmap kind $kinds {format "%s %d" $kind [dict get $counts $kind]}] {, }]"
if {[llength $differences] > 0} {
    puts "MANIFEST FAIL: [llength $differences] differences between $database and $manifest"
    exit 1
}
puts "MANIFEST PASS: $database matches $manifest ($count instances)"
