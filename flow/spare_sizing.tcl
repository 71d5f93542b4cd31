# Spare clusters for the first metal-only ECO

source flow/settings.tcl
source flow/tech/cells.tcl

# Read the database
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : ""}]
if {$database eq "" || ![file readable $database]} {
    puts "SPARES FAIL cannot read database '$database'"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port
proc clock_port {net} {
    upvar #0 clock_gate_cells clock_gate_cells
    for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $clock_gate_cells} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc centre {inst} {
    upvar #0 dbu dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Collect the clusters
# A cluster's clock is that of its flops, and its position is the mean of its cells' centres.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(u_spare_[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] found prefix type]} continue
    lassign [centre $inst] x y
    dict lappend clusters $prefix [list $type $x $y $inst]
}
set summary {}
dict for {prefix members} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    set flops 0
    set xors 0
    set gates 0
    set domain ""
    foreach member $members {
        lassign $member type x y inst
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {$type eq "flop"} {
            incr flops
            set domain [clock_port [[$inst findITerm $scan_clock_pin] getNet]]
        } elseif {$type in {xor2 xnor2}} {
            incr xors
            incr gates
        } elseif {![string match tie* $type]} {
            incr gates
        }
    }
    lappend summary [list $prefix $domain [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $flops $xors $gates]
}
puts "spare clusters: [llength $summary]"

# Find the registers that each change sits beside
proc anchor {pattern} {
    upvar #0 block block
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        puts "SPARES FAIL no register matches $pattern"
        exit 1
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [llength $xs]]
}

# Choose clusters for each change
# Clusters are taken nearest first until the change's flops, XORs and gates are covered, and a cluster
# serves one change only.
set changes {
    {weights-valid interrupt} hclk {^u_regfile\.irq_(enable|status)\[[0-9]+\]$} 2 6 15
    {sequencer change}        clk  {^u_sequencer\.}                            1 0 10
}
set taken {}
set failures 0
foreach {change domain pattern need_flops need_xors need_gates} $changes {
    lassign [anchor $pattern] anchor_x anchor_y anchor_count
    puts [format "%s: %d registers matching %s, centred at %.1f %.1f; needs %d %s flops, %d XORs, %d gates" \
        $change $anchor_count $pattern $anchor_x $anchor_y $need_flops $domain $need_xors $need_gates]
    set ranked {}
    foreach cluster $summary {
        lassign $cluster prefix cluster_domain x y
        if {$prefix in $taken} continue
        lappend ranked [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $cluster]
    }
    set flops 0
    set xors 0
    set gates 0
    foreach item [lsort -real -index 0 $ranked] {
        lassign $item distance cluster
        lassign $cluster prefix cluster_domain x y cluster_flops cluster_xors cluster_gates
        set useful_flops [expr {$cluster_domain eq $domain ? $cluster_flops : 0}]
        if {$flops >= $need_flops && $xors >= $need_xors && $gates >= $need_gates} break
        if {$useful_flops == 0 && $flops < $need_flops && $xors >= $need_xors && $gates >= $need_gates} continue
        incr flops $useful_flops
        incr xors $cluster_xors
        incr gates $cluster_gates
        lappend taken $prefix
        puts [format "  %s  %-4s at %7.1f %7.1f  %6.1f um  flops %d, XORs %d, gates %d" $prefix $cluster_domain $x $y \
            $distance $useful_flops $cluster_xors $cluster_gates]
    }
    if {$flops < $need_flops || $xors < $need_xors || $gates < $need_gates} {
        puts "SPARES FAIL $change is short of spares"
        incr failures
    }
}
if {$failures} { exit 1 }
puts "SPARES PASS both changes fit"
