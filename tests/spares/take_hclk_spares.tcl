# Spare flops taken by a pretend ECO

# Read the database
set database $::env(CHECK_DATABASE)
set output $::env(TAKEN_DATABASE)
read_db $database
set block [ord::get_db_block]

# Take every hclk spare flop
# Moving D off its tie marks the flop as used, so the floorplan check must find the hclk control
# registers out of reach. The flops are found on the hclk port net, as they are before the tree stage.
set enable [[$block findBTerm scan_en] getNet]
set taken 0
foreach inst [$block getInsts] {
    if {![string match u_spare_*_flop_* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {[lsearch [lmap bterm [$clock getBTerms] {$bterm getName}] hclk] < 0} continue
    set data [$inst findITerm D]
    $data disconnect
    $data connect $enable
    incr taken
}
puts "hclk spare flops taken: $taken"
if {$taken == 0} {
    puts "FAIL no hclk spare flop found in $database"
    exit 1
}
write_db $output
